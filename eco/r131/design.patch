--- a/design.json
+++ b/design.json
@@ -51,7 +51,7 @@
       "+test=idle",
       "+test=credits",
       "+test=clip",
-      "+test=culls,winding",
+      "+test=culls,winding,keep_zero",
       "+test=fpspecial",
       "+test=ahb",
       "+test=reset",
