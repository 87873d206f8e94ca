Revision 3's testbench: the engine wait run, the wait bit in the pre-enable run's expected status, the wait bit kept through writes of data bit 3 to ENGINE_ENABLE in the ring run, and ID 0x42490003.

--- a/tb/bicm_tb.sv
+++ b/tb/bicm_tb.sv
@@ -28,10 +28,12 @@
   localparam logic [15:0] ERROR_STATUS = 16'h8001;
   localparam logic [15:0] ERROR_COUNT = 16'h8002;
   localparam logic [15:0] ID = 16'h8003;
-  // Revision 2: ID reads 0x42490002, and ENGINE_ENABLE resets to 0 after a
+  // Revision 3: ID reads 0x42490003, and ENGINE_ENABLE resets to 0 after a
   // core reset, so no engine takes a codeword until the host enables one.
-  localparam logic [31:0] ID_VALUE = 32'h4249_0002;
+  // ERROR_STATUS bit 3 records a codeword that waited for that.
+  localparam logic [31:0] ID_VALUE = 32'h4249_0003;
   localparam logic [3:0] ENABLE_RESET = 4'h0;
+  localparam logic [3:0] STATUS_WAIT = 4'b1000;
   localparam logic [3:0] NODE = 4'h1;
   localparam logic [3:0] CMD_WRITE = 4'd1;
   localparam logic [3:0] CMD_READ = 4'd2;
@@ -321,7 +323,7 @@
   int channel_length [CHANNELS];
 
   logic [3:0] engine_mask = ENABLE_RESET;
-  logic [2:0] status_expected = 3'd0;
+  logic [3:0] status_expected = 4'd0;
   int error_count_expected = 0;
   longint last_beat_cycle = 0;
   longint progress_cycle = 0;
@@ -866,7 +868,7 @@
   endtask
 
   task automatic check_errors();
-    ring_expect(ERROR_STATUS, {29'd0, status_expected});
+    ring_expect(ERROR_STATUS, {28'd0, status_expected});
     ring_expect(ERROR_COUNT, error_count_expected);
   endtask
 
@@ -1113,7 +1115,7 @@
     send_illegal(65540);
     repeat (64) @(negedge core_clk);
     ring_expect(ERROR_COUNT, 32'h0000_FFFF);
-    ring_expect(ERROR_STATUS, {29'd0, status_expected});
+    ring_expect(ERROR_STATUS, {28'd0, status_expected});
     ring_write(ERROR_COUNT, 32'd1);
     ring_expect(ERROR_COUNT, 32'd0);
   endtask
@@ -1228,6 +1230,10 @@
     wait_frames_done(frame_count);
     ring_write(ENGINE_ENABLE, 32'h0000_000F);
     engine_mask = 4'hF;
+    // The hold set ERROR_STATUS bit 3, and writes with data bit 3 to
+    // another register must leave it.
+    status_expected = status_expected | STATUS_WAIT;
+    ring_expect(ERROR_STATUS, {28'd0, STATUS_WAIT}, {28'd0, STATUS_WAIT});
     for (int i = 0; i < table_count; i++)
       ring_expect(table_addr[i], table_data[i]);
   endtask
@@ -1703,7 +1709,8 @@
   // beat. The block takes only the beats that its input holds (the skid
   // buffer's two and the first beat in front of the dispatcher), then
   // enc_tready stays low, no cell leaves, and nothing is dropped or counted
-  // until the host writes ENGINE_ENABLE.
+  // until the host writes ENGINE_ENABLE. From revision 3 the wait sets
+  // ERROR_STATUS bit 3.
   localparam int HELD_BEATS = 3;
   localparam int HOLD_CYCLES = 2000;
 
@@ -1727,6 +1734,7 @@
                     frame_text(f), when));
     check(cells == 0, $sformatf("cells left in %0d cycles %s with no engine enabled", cells, when));
     ring_expect(ENGINE_ENABLE, {28'd0, ENABLE_RESET});
+    status_expected = status_expected | STATUS_WAIT;
     check_errors();
     check(frame_taken[f] == taken && frame_state[f] == SENDING,
           $sformatf("%s went on %s before ENGINE_ENABLE was written", frame_text(f), when));
@@ -1809,6 +1817,242 @@
     check_errors();
   endtask
 
+  // Revision 3: engine wait
+
+  // Stalls at the encoder port until the first beats of one codeword are
+  // taken, counted at the rising edge
+  localparam int WATCH_BEATS = 4;
+  bit watch_on = 1'b0;
+  int watch_taken = 0;
+  int watch_stalls = 0;
+
+  always @(posedge core_clk)
+    if (watch_on && enc_tvalid === 1'b1) begin
+      if (enc_tready === 1'b1)
+        watch_taken++;
+      else
+        watch_stalls++;
+      if (watch_taken == WATCH_BEATS)
+        watch_on = 1'b0;
+    end
+
+  task automatic send_watched(int f, output int stalls);
+    watch_taken = 0;
+    watch_stalls = 0;
+    watch_on = 1'b1;
+    send_frame(f);
+    check(!watch_on, $sformatf("%s: its first %0d beats were not all seen", frame_text(f), WATCH_BEATS));
+    watch_on = 1'b0;
+    stalls = watch_stalls;
+  endtask
+
+  task automatic disable_engines();
+    ring_write(ENGINE_ENABLE, 32'd0);
+    engine_mask = 4'h0;
+  endtask
+
+  task automatic clear_wait();
+    ring_write(ERROR_STATUS, {28'd0, STATUS_WAIT});
+    status_expected = status_expected & ~STATUS_WAIT;
+  endtask
+
+  // The first beat reaches the dispatcher two cycles after it is taken.
+  task automatic wait_at_head(int f);
+    while (frame_taken[f] == 0 && !abort_sending)
+      @(negedge core_clk);
+    repeat (2) @(negedge core_clk);
+  endtask
+
+  // The clocks come back to the same phase after a whole number of periods
+  // of each (109.65 us at 8.772 ns), so trials started that far apart see a
+  // ring write reach the registers in the same core cycle after its first
+  // byte.
+  realtime phase_zero = 0.0;
+  realtime phase_repeat = 0.0;
+
+  task automatic phase_lock(bit first);
+    longint core_ps;
+    longint ring_ps;
+    longint common;
+    longint rest;
+    realtime next;
+    if (first) begin
+      core_ps = longint'(core_period * 1000.0);
+      ring_ps = 50000;
+      common = core_ps;
+      while (ring_ps % common != 0) begin
+        rest = ring_ps % common;
+        ring_ps = common;
+        common = rest;
+      end
+      phase_repeat = 50.0 * real'(core_ps / common);
+
+      // a ring edge at least 1 ns from every core edge
+      do
+        @(negedge ring_clk);
+      while ($realtime - core_fall_time < 1.0 || $realtime - core_fall_time > core_period - 1.0 ||
+             $realtime - core_fall_time > core_period / 2.0 - 1.0 &&
+             $realtime - core_fall_time < core_period / 2.0 + 1.0);
+      phase_zero = $realtime;
+    end else begin
+      next = phase_zero;
+      while (next < $realtime + 2.0)
+        next += phase_repeat;
+      #(next - $realtime - 1.0);
+      @(negedge ring_clk);
+    end
+    #1;
+  endtask
+
+  // A codeword that meets ENGINE_ENABLE at 0 for d cycles at the head of the
+  // dispatcher leaves d cycles late, which shows as d more stalls at the
+  // encoder port than a codeword sent with an engine enabled. The first beat
+  // is sent d - 1 and then d cycles later than in a first trial that waited
+  // d cycles, so that it reaches the head in the cycle of the enable write
+  // and in the next. The last trial writes 0 instead, with the first beat
+  // at the head in the cycle of the write, so that it leaves on the old
+  // enables while ENGINE_ENABLE already reads 0. Bit 3 must follow the
+  // delay in each trial.
+  task automatic check_wait_edge(int first, int base);
+    int offset;
+    int stalls;
+    int delay;
+    int wait_first;
+    int expected;
+    bit enabling;
+    logic [31:0] status;
+    for (int trial = 0; trial < 4; trial++) begin
+      int f;
+      f = first + trial;
+      enabling = trial < 3;
+      if (enabling)
+        disable_engines();
+      else
+        enable_engines();
+      clear_wait();
+      check_errors();
+      offset = trial == 0 ? 0 : enabling ? wait_first - 2 + trial : wait_first - 1;
+      phase_lock(trial == 0);
+      fork
+        begin
+          if (enabling)
+            enable_engines();
+          else
+            disable_engines();
+        end
+        begin
+          wait (ring_in_valid === 1'b1);
+          repeat (offset) @(negedge core_clk);
+          send_watched(f, stalls);
+        end
+      join
+      frame_mask[f] = 4'hF;
+      wait_frames_done(f + 1);
+
+      delay = stalls - base;
+      if (trial == 0) begin
+        wait_first = delay;
+        check(delay >= 2, $sformatf("%s, sent with the enable write, waited only %0d cycles",
+                                    frame_text(f), delay));
+      end else begin
+        expected = enabling ? 2 - trial : 0;
+        check(delay == expected, $sformatf("%s waited %0d cycles, %0d expected one phase repeat after a wait of %0d",
+                                           frame_text(f), delay, expected, wait_first));
+      end
+      ring_read(ERROR_STATUS, status);
+      $display("engine wait: %s sent %0d cycles into the write of %0d to ENGINE_ENABLE, cycles of wait: %0d, ERROR_STATUS %h",
+               frame_text(f), offset, enabling ? 15 : 0, delay, status);
+      check(status[3] === (delay > 0),
+            $sformatf("ERROR_STATUS %h after %s waited %0d cycles with ENGINE_ENABLE at 0",
+                      status, frame_text(f), delay));
+      if (delay > 0)
+        status_expected = status_expected | STATUS_WAIT;
+      check_errors();
+    end
+  endtask
+
+  task automatic run_engine_wait();
+    int base;
+    load_cases("engine_wait");
+    power_up(300.0);
+    settle();
+    ring_expect(ID, ID_VALUE);
+    check_errors();
+    load_tables();
+
+    // a codeword dispatched with an engine enabled
+    enable_engines();
+    send_watched(0, base);
+    wait_frames_done(1);
+    check_errors();
+    $display("engine wait: stalls at the encoder port for a free dispatch: %0d", base);
+
+    // A one-beat codeword is dispatched and dropped for its length, and the
+    // empty head after it is no wait, also once every engine is disabled.
+    send_frame(1);
+    wait_frames_done(2);
+    disable_engines();
+    repeat (64) @(negedge core_clk);
+    check_errors();
+
+    // A codeword that fails the directory check never reaches the
+    // dispatcher, so it sets bit 2 alone.
+    send_frame(2);
+    repeat (64) @(negedge core_clk);
+    check_errors();
+
+    // A waiting codeword sets bit 3, which a read sent as its first beat is
+    // taken already sees. A clear while it waits leaves the bit set, bits 2:0
+    // clear alone, and the bit stays set after the codeword has left.
+    fork
+      send_frame(3);
+      begin
+        while (frame_taken[3] == 0)
+          @(negedge core_clk);
+        status_expected = status_expected | STATUS_WAIT;
+        check_errors();
+        ring_write(ERROR_STATUS, {28'd0, STATUS_WAIT});
+        check_errors();
+        ring_write(ERROR_STATUS, 32'h0000_0007);
+        status_expected = STATUS_WAIT;
+        check_errors();
+        release_held(3, 4'h1);
+      end
+    join
+    wait_frames_done(4);
+    check_errors();
+    ring_write(ERROR_STATUS, 32'hFFFF_FFF7);
+    check_errors();
+    clear_wait();
+    check_errors();
+    repeat (200) @(negedge core_clk);
+    check_errors();
+
+    // a core reset alone in the middle of a wait
+    disable_engines();
+    fork
+      send_frame(4);
+      begin
+        wait_at_head(4);
+        status_expected = status_expected | STATUS_WAIT;
+        check_errors();
+        core_reset_on();
+      end
+    join
+    enc_tvalid = 1'b0;
+    enc_tlast = 1'b0;
+    read_at_core_release(ERROR_STATUS);
+    check(release_data === 32'd0,
+          $sformatf("ERROR_STATUS reads %08h in the first core cycles after a core reset in a wait",
+                    release_data));
+    settle();
+    check_errors();
+
+    load_directory();
+    check_wait_edge(5, base);
+    check_errors();
+  endtask
+
   initial begin
     string tests;
     string names [$];
@@ -1857,6 +2101,7 @@
         "wide_tail": run_wide_tail();
         "reset_values": run_reset_values();
         "pre_enable": run_pre_enable();
+        "engine_wait": run_engine_wait();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
