Revision 1's register values: ENGINE_ENABLE resets to 0xF and ID reads 0x42490001.

--- a/rtl/bicm_tables.v
+++ b/rtl/bicm_tables.v
@@ -35,8 +35,7 @@
     output reg  [143:0]           dir_valid
 );
 
-    // Revision 2: ENGINE_ENABLE resets to 0 and ID reads 0x42490002
-    localparam [31:0] ID_VALUE = 32'h4249_0002;
+    localparam [31:0] ID_VALUE = 32'h4249_0001;
 
     localparam [3:0] RING_IDLE     = 4'd0;
     localparam [3:0] RING_DIVIDE   = 4'd1;
@@ -481,7 +480,7 @@
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            engine_enable <= 4'h0;
+            engine_enable <= 4'hF;
             error_status  <= 3'd0;
             error_count   <= 16'd0;
             dir_valid     <= 144'd0;
