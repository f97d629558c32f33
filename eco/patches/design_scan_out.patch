--- a/design.json
+++ b/design.json
@@ -28,8 +28,8 @@
   "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
   "bench": {
     "top": "trento_cse_tb",
-    "files": ["tb/cse_tb_pkg.sv", "tb/trento_cse_tb.sv"],
-    "inc": ["tb"],
+    "files": ["build/eco_scan_out/src/tb/cse_tb_pkg.sv", "build/eco_scan_out/src/tb/trento_cse_tb.sv"],
+    "inc": ["build/eco_scan_out/src/tb"],
     "data": ["tests/cases"],
     "seconds": 40,
     "timescale": "1ns/1ps",
