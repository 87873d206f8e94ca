--- a/rtl/bicm_tables.v
+++ b/rtl/bicm_tables.v
@@ -35,7 +35,8 @@
     output reg  [143:0]           dir_valid
 );
 
-    localparam [31:0] ID_VALUE = 32'h4249_0001;
+    // Revision 2: ENGINE_ENABLE resets to 0 and ID reads 0x42490002
+    localparam [31:0] ID_VALUE = 32'h4249_0002;
 
     localparam [3:0] RING_IDLE     = 4'd0;
     localparam [3:0] RING_DIVIDE   = 4'd1;
@@ -480,7 +481,7 @@
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            engine_enable <= 4'hF;
+            engine_enable <= 4'h0;
             error_status  <= 3'd0;
             error_count   <= 16'd0;
             dir_valid     <= 144'd0;
