--- design.json
+++ design.json
@@ -47,7 +47,7 @@
       "+test=reset_apb",
       "+test=subword",
       "+test=contention",
-      "+test=mapping",
+      "+test=mapping,lock",
       "+test=pressure",
       "+test=random +seed=1",
       "+test=random +seed=2",
