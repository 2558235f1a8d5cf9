--- a/design.json
+++ b/design.json
@@ -33,7 +33,7 @@
   ],
   "inc": [],
   "clocks": [
-    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
+    {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833},
     {"port": "fab_clk", "period_ns": 2.5, "target_ns": 2.5}
   ],
   "reset": {"port": "core_rst_n", "active": "low", "sync": false},
