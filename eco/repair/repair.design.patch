--- design.json
+++ design.json
@@ -22,6 +22,7 @@
     "rtl/l1_host_port.sv",
     "rtl/l1_reset_bypass.sv",
     "rtl/l1_reset_stage.sv",
+    "rtl/l1_reset_register.sv",
     "rtl/l1_reset_sync.sv",
     "rtl/l1_cluster.sv"
   ],
@@ -51,7 +52,9 @@
       "+test=pressure",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=random +seed=3"
+      "+test=random +seed=3",
+      "+test=apb_rereset",
+      "+test=test_reset"
     ]
   },
   "spec": "doc/interface.rst",
--- designs/l1_tile.json
+++ designs/l1_tile.json
@@ -39,6 +39,7 @@
       "rtl/l1_host_port.sv",
       "rtl/l1_reset_bypass.sv",
       "rtl/l1_reset_stage.sv",
+      "rtl/l1_reset_register.sv",
       "rtl/l1_reset_sync.sv",
       "rtl/l1_cluster.sv",
       "tb/l1_ref_model.sv",
@@ -61,7 +62,9 @@
       "+test=pressure",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=random +seed=3"
+      "+test=random +seed=3",
+      "+test=apb_rereset",
+      "+test=test_reset"
     ]
   },
   "spec": "doc/plan.rst",
