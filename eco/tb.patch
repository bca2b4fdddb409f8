--- a/tb/csb_tb_pkg.sv
+++ b/tb/csb_tb_pkg.sv
@@ -18,8 +18,8 @@
     localparam int HYPOTHESES_MAX = 64;
 
     // release values, the only lines that a release patch of the bench changes
-    localparam logic [31:0] BLOCK_ID = 32'h43534201;
-    localparam int REFRESH_GAP_RESET = 0;
+    localparam logic [31:0] BLOCK_ID = 32'h43534202;
+    localparam int REFRESH_GAP_RESET = 3;
 
     // station 0
     localparam int REG_ID = 'h0000;
