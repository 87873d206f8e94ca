Revision 3: ERROR_STATUS bit 3 is set by a codeword that waits at the dispatcher with every engine disabled, and ID reads 0x42490003.

--- a/rtl/bicm.v
+++ b/rtl/bicm.v
@@ -107,6 +107,7 @@
     wire [2:0]   err_kind;
     wire [143:0] dir_valid;
     wire [3:0]   engine_enable;
+    wire         engine_wait;
 
     bicm_enc_rx u_enc_rx (
         .clk        (core_clock),
@@ -155,6 +156,7 @@
         .eng_ready     (eng_ready),
         .frame_done    (frame_done),
         .beat_credit   (beat_credit),
+        .engine_wait   (engine_wait),
         .beat_valid    (beat_valid),
         .beat_data     (beat_data),
         .beat_first    (beat_first),
@@ -271,6 +273,7 @@
         .tbl_done_hit  (tbl_done_hit),
         .err_event     (err_event),
         .err_kind      (err_kind),
+        .engine_wait   (engine_wait),
         .engine_enable (engine_enable),
         .dir_valid     (dir_valid)
     );
--- a/rtl/bicm_dispatch.v
+++ b/rtl/bicm_dispatch.v
@@ -24,6 +24,7 @@
     input  wire [ENGINES-1:0]   eng_ready,
     input  wire [ENGINES-1:0]   frame_done,
     input  wire [ENGINES-1:0]   beat_credit,
+    output wire                 engine_wait,
 
     output reg  [ENGINES-1:0]   beat_valid,
     output reg  [63:0]          beat_data,
@@ -121,6 +122,9 @@
 
     assign rx_ready = sending && has_credit;
 
+    // A first beat at the head with every engine disabled, for ERROR_STATUS bit 3
+    assign engine_wait = !sending && rx_valid && rx_first && (engine_enable == 4'h0);
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             sending <= 1'b0;
--- a/rtl/bicm_tables.v
+++ b/rtl/bicm_tables.v
@@ -31,12 +31,13 @@
 
     input  wire                   err_event,
     input  wire [2:0]             err_kind,
+    input  wire                   engine_wait,
     output reg  [3:0]             engine_enable,
     output reg  [143:0]           dir_valid
 );
 
-    // Revision 2: ENGINE_ENABLE resets to 0 and ID reads 0x42490002
-    localparam [31:0] ID_VALUE = 32'h4249_0002;
+    // Revision 3: ERROR_STATUS bit 3 records an engine wait, and ID reads 0x42490003
+    localparam [31:0] ID_VALUE = 32'h4249_0003;
 
     localparam [3:0] RING_IDLE     = 4'd0;
     localparam [3:0] RING_DIVIDE   = 4'd1;
@@ -475,25 +476,27 @@
     end
 
     // Ring registers
-    reg  [2:0]  error_status;
+    reg  [3:0]  error_status;
     reg  [15:0] error_count;
-    wire        count_clear = ring_wr_reg && (ring_addr_q[1:0] == 2'd2);
+    wire        status_write = ring_wr_reg && (ring_addr_q[1:0] == 2'd1);
+    wire        count_clear  = ring_wr_reg && (ring_addr_q[1:0] == 2'd2);
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             engine_enable <= 4'h0;
-            error_status  <= 3'd0;
+            error_status  <= 4'd0;
             error_count   <= 16'd0;
             dir_valid     <= 144'd0;
         end else begin
             if (ring_wr_reg && ring_addr_q[1:0] == 2'd0)
                 engine_enable <= ring_wdata_q[3:0];
 
-            // A new error wins over a clear in the same cycle.
-            if (ring_wr_reg && ring_addr_q[1:0] == 2'd1)
-                error_status <= (error_status & ~ring_wdata_q[2:0]) | (err_event ? err_kind : 3'd0);
+            // A new error or wait wins over a clear in the same cycle.
+            if (status_write)
+                error_status[2:0] <= (error_status[2:0] & ~ring_wdata_q[2:0]) | (err_event ? err_kind : 3'd0);
             else if (err_event)
-                error_status <= error_status | err_kind;
+                error_status[2:0] <= error_status[2:0] | err_kind;
+            error_status[3] <= engine_wait || (error_status[3] && !(status_write && ring_wdata_q[3]));
 
             if (count_clear)
                 error_count <= {15'd0, err_event};
@@ -518,7 +521,7 @@
         end else if (ring_reg) begin
             case (ring_addr_q[1:0])
                 2'd0:    read_value = {28'd0, engine_enable};
-                2'd1:    read_value = {29'd0, error_status};
+                2'd1:    read_value = {28'd0, error_status};
                 2'd2:    read_value = {16'd0, error_count};
                 default: read_value = ID_VALUE;
             endcase
