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
@@ -43,9 +44,9 @@
       "+test=workload",
       "+test=remote",
       "+test=latency",
-      "+test=reset_clk",
+      "+test=reset_clk,apb_rereset",
       "+test=reset_apb",
-      "+test=subword",
+      "+test=test_reset,subword",
       "+test=contention",
       "+test=mapping,lock",
       "+test=pressure",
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
@@ -53,9 +54,9 @@
       "+test=workload",
       "+test=remote",
       "+test=latency",
-      "+test=reset_clk",
+      "+test=reset_clk,apb_rereset",
       "+test=reset_apb",
-      "+test=subword",
+      "+test=test_reset,subword",
       "+test=contention",
       "+test=mapping",
       "+test=pressure",
