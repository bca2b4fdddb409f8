--- a/rtl/csb_bcast_registers.v
+++ b/rtl/csb_bcast_registers.v
@@ -97,7 +97,7 @@
 
     always @(posedge gap_clk) begin
         if (!reset_n) begin
-            refresh_gap <= 8'd0;
+            refresh_gap <= 8'd3;
         end else begin
             refresh_gap <= refresh_gap_next;
         end
--- a/rtl/csb_top_regs.v
+++ b/rtl/csb_top_regs.v
@@ -13,7 +13,7 @@
     output reg  [7:0]   drops_clear
 );
 
-    localparam [31:0] BLOCK_ID = 32'h43534201;
+    localparam [31:0] BLOCK_ID = 32'h43534202;
 
     // address decode
     wire start = access_valid && !access_done;
