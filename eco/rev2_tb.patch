--- a/tb/bicm_tb.sv
+++ b/tb/bicm_tb.sv
@@ -28,7 +28,10 @@
   localparam logic [15:0] ERROR_STATUS = 16'h8001;
   localparam logic [15:0] ERROR_COUNT = 16'h8002;
   localparam logic [15:0] ID = 16'h8003;
-  localparam logic [31:0] ID_VALUE = 32'h4249_0001;
+  // Revision 2: ID reads 0x42490002, and ENGINE_ENABLE resets to 0 after a
+  // core reset, so no engine takes a codeword until the host enables one.
+  localparam logic [31:0] ID_VALUE = 32'h4249_0002;
+  localparam logic [3:0] ENABLE_RESET = 4'h0;
   localparam logic [3:0] NODE = 4'h1;
   localparam logic [3:0] CMD_WRITE = 4'd1;
   localparam logic [3:0] CMD_READ = 4'd2;
@@ -178,10 +181,13 @@
   string test_name = "";
   int checks = 0;
   int failures = 0;
+  // failures of the test under way, where a run has several
+  int test_failures = 0;
 
   function automatic void fail(string message);
     failures++;
-    if (failures <= FAILURES_SHOWN)
+    test_failures++;
+    if (test_failures <= FAILURES_SHOWN)
       $display("FAIL %s at %0.1f ns: %s", test_name, $realtime, message);
   endfunction
 
@@ -308,11 +314,13 @@
   int frame_bad_cells [FRAMES_MAX];
   int frame_pauses [FRAMES_MAX];
   longint frame_end_cycle [FRAMES_MAX];
+  // beats of the codeword taken at the encoder port
+  int frame_taken [FRAMES_MAX];
 
   int channel_frame [CHANNELS][FRAMES_MAX];
   int channel_length [CHANNELS];
 
-  logic [3:0] engine_mask = 4'hF;
+  logic [3:0] engine_mask = ENABLE_RESET;
   logic [2:0] status_expected = 3'd0;
   int error_count_expected = 0;
   longint last_beat_cycle = 0;
@@ -332,6 +340,7 @@
       frame_bad_cells[f] = 0;
       frame_pauses[f] = 0;
       frame_end_cycle[f] = 0;
+      frame_taken[f] = 0;
     end
     for (int c = 0; c < CHANNELS; c++)
       channel_length[c] = 0;
@@ -358,7 +367,7 @@
       stream_cell[n] = 0;
       stream_last[n] = -1;
     end
-    engine_mask = 4'hF;
+    engine_mask = ENABLE_RESET;
     status_expected = 3'd0;
     error_count_expected = 0;
   endfunction
@@ -650,6 +659,7 @@
 
       progress_cycle = core_cycle;
       last_beat_cycle = core_cycle;
+      frame_taken[f]++;
       if (b == 0) begin
         frame_state[f] = SENDING;
         frame_mask[f] = engine_mask;
@@ -848,6 +858,13 @@
         ring_write(table_addr[i], table_data[i]);
   endtask
 
+  // Revision 2: no engine takes a codeword after a core reset until the
+  // host enables one, which it does once the tables are loaded.
+  task automatic enable_engines(logic [3:0] mask = 4'hF);
+    ring_write(ENGINE_ENABLE, {28'd0, mask});
+    engine_mask = mask;
+  endtask
+
   task automatic check_errors();
     ring_expect(ERROR_STATUS, {29'd0, status_expected});
     ring_expect(ERROR_COUNT, error_count_expected);
@@ -870,13 +887,17 @@
     abort_sending = 1'b0;
   endtask
 
+  // Both resets for length ns from 1 ns on, at the start of a run or of a
+  // later test in the same run.
   task automatic power_up(real length);
+    realtime start;
     #1;
+    start = $realtime;
     core_rst_n = 1'b0;
     ring_rst_n = 1'b0;
     repeat (2) @(posedge ring_clk);
     check_outputs = 1'b1;
-    #(length - ($realtime - 1.0));
+    #(length - ($realtime - start));
     core_rst_n = 1'b1;
     ring_rst_n = 1'b1;
   endtask
@@ -904,7 +925,7 @@
                cell_tready[n], stream_frame[n], stream_cell[n]);
   endfunction
 
-  task automatic finish_run();
+  function automatic void check_unfinished();
     for (int f = 0; f < frame_count; f++) begin
       if (frame_state[f] == SENT || frame_state[f] == EMITTING) begin
         fail($sformatf("%s never finished (%0d of %0d cells)", frame_text(f),
@@ -912,6 +933,10 @@
         break;
       end
     end
+  endfunction
+
+  task automatic finish_run();
+    check_unfinished();
     $display("checks %0d, failures %0d, cells %0d, core cycles %0d", checks, failures,
              total_cells, core_cycle);
     if (failures == 0)
@@ -937,6 +962,49 @@
     end
   end
 
+  // A run may name several tests (+test=first+second). Each later test
+  // starts from a clean bench and powers the block up again.
+  function automatic void restart_bench();
+    for (int f = 0; f < FRAMES_MAX; f++) begin
+      frame_state[f] = PENDING;
+      frame_engine[f] = -1;
+      frame_predicted[f] = -1;
+      frame_emitted[f] = 0;
+      frame_mask[f] = 4'h0;
+      frame_bad_cells[f] = 0;
+      frame_pauses[f] = 0;
+      frame_end_cycle[f] = 0;
+      frame_taken[f] = 0;
+    end
+    for (int c = 0; c < CHANNELS; c++)
+      channel_length[c] = 0;
+    for (int n = 0; n < ENGINES; n++) begin
+      stream_frame[n] = -1;
+      stream_cell[n] = 0;
+      stream_last[n] = -1;
+      stall_left[n] = 0;
+      stalled_last[n] = -1;
+      stalled_start[n] = 1'b0;
+    end
+    table_count = 0;
+    frame_count = 0;
+    split = 0;
+    engine_mask = ENABLE_RESET;
+    status_expected = 3'd0;
+    error_count_expected = 0;
+    ready_percent = 100;
+    ready_pattern = 1'b0;
+    valid_percent = 100;
+    ring_gap_percent = 0;
+    abort_sending = 1'b0;
+    sending_frame = -1;
+    sending_beat = 0;
+    ended_below = 0;
+    overtaken = 0;
+    stray_allowed = 0;
+    progress_cycle = core_cycle;
+  endfunction
+
   // Tests
 
   task automatic run_workload();
@@ -944,6 +1012,7 @@
     power_up(300.0);
     settle();
     load_tables();
+    enable_engines();
     send_frames(0, frame_count - 1);
     wait_frames_done(frame_count);
     report_figure();
@@ -975,6 +1044,7 @@
     power_up(300.0);
     settle();
     load_tables();
+    enable_engines();
     fork
       send_frames(0, frame_count - 1);
       begin
@@ -1009,6 +1079,7 @@
     settle();
     check_errors();
     load_tables();
+    enable_engines();
     check_errors();
     ring_write(ERROR_STATUS, 32'hFFFF_FFFF);
     status_expected = 3'd0;
@@ -1078,7 +1149,7 @@
 
     // registers after power-up
     ring_expect(ID, ID_VALUE);
-    ring_expect(ENGINE_ENABLE, 32'h0000_000F);
+    ring_expect(ENGINE_ENABLE, {28'd0, ENABLE_RESET});
     ring_expect(ERROR_STATUS, 32'd0);
     ring_expect(ERROR_COUNT, 32'd0);
     ring_write(ID, 32'h0000_0000);
@@ -1184,6 +1255,8 @@
         directory = i;
 
     // encoder beat and ring access in the first cycle after the reset
+    // Revision 2: no engine is enabled now, but the directory is checked
+    // before the dispatcher, so this codeword is still dropped (bit 2).
     core_reset_off();
     enc_tvalid = 1'b1;
     enc_tdata = beat_mem[frame_beat_base[split]];
@@ -1195,9 +1268,10 @@
     join
     repeat (64) @(negedge core_clk);
     check_errors();
-    ring_expect(ENGINE_ENABLE, 32'h0000_000F);
+    ring_expect(ENGINE_ENABLE, {28'd0, ENABLE_RESET});
 
     load_directory();
+    enable_engines();
     send_frames(split + 1, frame_count - 1);
     wait_frames_done(frame_count);
     check_errors();
@@ -1241,7 +1315,7 @@
     core_reset_off();
     settle();
     ring_expect(ID, ID_VALUE);
-    ring_expect(ENGINE_ENABLE, 32'h0000_000F);
+    ring_expect(ENGINE_ENABLE, {28'd0, ENABLE_RESET});
   endtask
 
   // A ring reset while a write to word 4000 is under way. The first byte
@@ -1256,6 +1330,7 @@
     power_up(300.0);
     settle();
     load_tables();
+    enable_engines();
     old_value = 32'h0F0F_0F0F;
     ring_write(16'd4000, old_value);
 
@@ -1364,6 +1439,7 @@
     power_up(200.0);
     settle();
     load_tables();
+    enable_engines();
     send_frame(0);
     wait_frames_done(1);
 
@@ -1375,6 +1451,7 @@
     ring_expect(ID, ID_VALUE);
     check_errors();
     load_directory();
+    enable_engines();
     send_frame(1);
     wait_frames_done(2);
 
@@ -1395,6 +1472,7 @@
     core_reset_off();
     settle();
     load_directory();
+    enable_engines();
     send_frame(3);
     wait_frames_done(4);
 
@@ -1404,11 +1482,13 @@
     $display("ring write latency %0d ring cycles, sweep over %0d core cycles", ring_latency, sweep);
     reset_sweep(1, sweep, 1);
     load_directory();
+    enable_engines();
     send_frame(4);
     wait_frames_done(5);
     reset_sweep(2, sweep, 1);
     reset_sweep(3, sweep, 3);
     load_directory();
+    enable_engines();
     send_frame(5);
     wait_frames_done(6);
   endtask
@@ -1419,6 +1499,7 @@
     power_up(300.0);
     settle();
     load_tables();
+    enable_engines();
     send_frames(0, frame_count - 1);
     wait_frames_done(frame_count);
 
@@ -1437,6 +1518,7 @@
     power_up(300.0);
     settle();
     load_tables();
+    enable_engines();
     send_frames(0, frame_count - 1);
     wait_frames_done(frame_count);
   endtask
@@ -1450,6 +1532,7 @@
     power_up(300.0);
     settle();
     load_tables();
+    enable_engines();
     send_frames(0, frame_count - 1);
     wait_frames_done(frame_count);
     check_errors();
@@ -1477,6 +1560,7 @@
     power_up(300.0);
     settle();
     load_tables();
+    enable_engines();
     send_frames(0, frame_count - 1);
     wait_frames_done(frame_count);
   endtask
@@ -1488,39 +1572,294 @@
     power_up(300.0);
     settle();
     load_tables();
+    enable_engines();
     send_frames(0, frame_count - 1);
     wait_frames_done(frame_count);
   endtask
 
+  // Revision 2 reset values
+
+  // A command sent while the core is in reset waits in the node and is done
+  // in the first core cycles after the release, before any other access, so
+  // a read gives the register's value right at the release.
+  logic [31:0] release_data = '0;
+
+  task automatic read_at_core_release(logic [15:0] addr);
+    fork
+      ring_read(addr, release_data);
+      begin
+        #600;
+        core_reset_off();
+      end
+    join
+  endtask
+
+  task automatic write_at_core_release(logic [15:0] addr, logic [31:0] data);
+    fork
+      ring_write(addr, data);
+      begin
+        #600;
+        core_reset_off();
+      end
+    join
+  endtask
+
+  // Releases the ring reset 1 ns after a falling ring edge and returns in
+  // time for a first byte at the third ring edge after it, the first that
+  // the node takes.
+  task automatic ring_release();
+    @(negedge ring_clk);
+    #1;
+    ring_rst_n = 1'b1;
+    repeat (2) @(negedge ring_clk);
+  endtask
+
+  task automatic ring_reset_alone();
+    @(negedge ring_clk);
+    #1;
+    ring_rst_n = 1'b0;
+    #250;
+    ring_release();
+  endtask
+
+  task automatic expect_registers(logic [3:0] enable, string when);
+    logic [31:0] data;
+    ring_read(ENGINE_ENABLE, data);
+    check(data === {28'd0, enable}, $sformatf("ENGINE_ENABLE reads %08h %s, expected %08h",
+                                              data, when, {28'd0, enable}));
+    ring_read(ID, data);
+    check(data === ID_VALUE, $sformatf("ID reads %08h %s, expected %08h", data, when, ID_VALUE));
+  endtask
+
+  task automatic check_at_core_release(logic [15:0] addr, logic [31:0] expected, string when);
+    string name;
+    name = addr == ID ? "ID" : "ENGINE_ENABLE";
+    read_at_core_release(addr);
+    check(release_data === expected,
+          $sformatf("%s reads %08h in the first core cycles %s, expected %08h",
+                    name, release_data, when, expected));
+  endtask
+
+  // ENGINE_ENABLE and ID after each kind of reset: at the first access that
+  // the ring allows, and again once everything has settled. Before each
+  // reset the host writes other enables, so that only the reset can give 0.
+  task automatic run_reset_values();
+    power_up(200.0);
+    repeat (2) @(negedge ring_clk);
+    expect_registers(ENABLE_RESET, "at the first ring access after power-up");
+    settle();
+    expect_registers(ENABLE_RESET, "after power-up");
+
+    // core reset alone
+    ring_write(ENGINE_ENABLE, 32'h0000_000A);
+    core_reset_on();
+    check_at_core_release(ENGINE_ENABLE, {28'd0, ENABLE_RESET}, "after a core reset alone");
+    ring_write(ENGINE_ENABLE, 32'h0000_000A);
+    core_reset_on();
+    check_at_core_release(ID, ID_VALUE, "after a core reset alone");
+    settle();
+    expect_registers(ENABLE_RESET, "after a core reset alone");
+
+    // ring reset alone keeps the enables
+    ring_write(ENGINE_ENABLE, 32'h0000_0005);
+    ring_reset_alone();
+    expect_registers(4'h5, "at the first ring access after a ring reset alone");
+    settle();
+    expect_registers(4'h5, "after a ring reset alone");
+
+    // both resets, released together
+    ring_write(ENGINE_ENABLE, 32'h0000_0006);
+    core_reset_on();
+    ring_rst_n = 1'b0;
+    #200;
+    @(negedge ring_clk);
+    #1;
+    ring_rst_n = 1'b1;
+    core_reset_off();
+    repeat (2) @(negedge ring_clk);
+    expect_registers(ENABLE_RESET, "at the first ring access after both resets");
+    settle();
+    expect_registers(ENABLE_RESET, "after both resets");
+
+    // both resets, the ring released first and the read waiting in the node
+    // for the core's release
+    ring_write(ENGINE_ENABLE, 32'h0000_0009);
+    core_reset_on();
+    ring_rst_n = 1'b0;
+    #200;
+    ring_release();
+    check_at_core_release(ENGINE_ENABLE, {28'd0, ENABLE_RESET}, "after both resets");
+    ring_write(ENGINE_ENABLE, 32'h0000_0009);
+    core_reset_on();
+    ring_rst_n = 1'b0;
+    #200;
+    ring_release();
+    check_at_core_release(ID, ID_VALUE, "after both resets");
+    settle();
+    expect_registers(ENABLE_RESET, "after both resets");
+  endtask
+
+  // Revision 2: a codeword sent while no engine is enabled waits at its first
+  // beat. The block takes only the beats that its input holds (the skid
+  // buffer's two and the first beat in front of the dispatcher), then
+  // enc_tready stays low, no cell leaves, and nothing is dropped or counted
+  // until the host writes ENGINE_ENABLE.
+  localparam int HELD_BEATS = 3;
+  localparam int HOLD_CYCLES = 2000;
+
+  task automatic check_held(int f, string when);
+    int cells;
+    int taken;
+    while (sending_frame != f)
+      @(negedge core_clk);
+    cells = 0;
+    repeat (HOLD_CYCLES) begin
+      @(negedge core_clk);
+      if (cell_tvalid !== 4'b0000)
+        cells++;
+    end
+    taken = frame_taken[f];
+    check(frame_state[f] == SENDING && taken <= HELD_BEATS,
+          $sformatf("%s sent %s with no engine enabled: %0d of %0d beats taken, at most %0d may wait",
+                    frame_text(f), when, taken, frame_beats[f], HELD_BEATS));
+    check(enc_tready === 1'b0,
+          $sformatf("enc_tready %b while %s waits %s with no engine enabled", enc_tready,
+                    frame_text(f), when));
+    check(cells == 0, $sformatf("cells left in %0d cycles %s with no engine enabled", cells, when));
+    ring_expect(ENGINE_ENABLE, {28'd0, ENABLE_RESET});
+    check_errors();
+    check(frame_taken[f] == taken && frame_state[f] == SENDING,
+          $sformatf("%s went on %s before ENGINE_ENABLE was written", frame_text(f), when));
+    if (frame_taken[f] <= HELD_BEATS && cells == 0)
+      $display("%s sent %s: %0d beats taken, then held for %0d cycles and the register reads",
+               frame_text(f), when, frame_taken[f], HOLD_CYCLES);
+  endtask
+
+  // The waiting codeword sees the new enables.
+  task automatic release_held(int f, logic [3:0] mask);
+    enable_engines(mask);
+    frame_mask[f] = mask;
+  endtask
+
+  task automatic run_pre_enable();
+    int directory;
+    load_cases("min_reset");
+    power_up(200.0);
+    settle();
+    directory = -1;
+    for (int i = 0; i < table_count; i++)
+      if (table_addr[i] < 16'd144)
+        directory = i;
+    load_tables();
+
+    // after power-up, once the tables are loaded
+    fork
+      send_frame(0);
+      begin
+        check_held(0, "after power-up");
+        release_held(0, 4'hF);
+      end
+    join
+    wait_frames_done(1);
+    check_errors();
+
+    // After a core reset alone the directory write waits in the node and is
+    // done first thing after the release. The codewords follow its response,
+    // the first moment at which one could reach the dispatcher; the second
+    // waits behind the first, and both leave on the one engine enabled.
+    core_reset_on();
+    write_at_core_release(table_addr[directory], table_data[directory]);
+    fork
+      send_frames(1, 2);
+      begin
+        check_held(1, "after a core reset alone");
+        release_held(1, 4'h4);
+      end
+    join
+    wait_frames_done(3);
+    check_errors();
+
+    // both resets, the ring released first
+    core_reset_on();
+    ring_rst_n = 1'b0;
+    #200;
+    ring_release();
+    write_at_core_release(table_addr[directory], table_data[directory]);
+    fork
+      send_frame(3);
+      begin
+        check_held(3, "after both resets");
+        release_held(3, 4'h2);
+      end
+    join
+    wait_frames_done(4);
+    check_errors();
+
+    // a ring reset alone keeps the enables, so the codeword goes straight on
+    core_reset_on();
+    #200;
+    core_reset_off();
+    settle();
+    load_directory();
+    enable_engines(4'h8);
+    ring_reset_alone();
+    ring_expect(ENGINE_ENABLE, 32'h0000_0008);
+    send_frame(4);
+    wait_frames_done(5);
+    check_errors();
+  endtask
+
   initial begin
+    string tests;
+    string names [$];
+    int from;
     for (int n = 0; n < ENGINES; n++) begin
       stream_end_cycle[n] = 0;
       stream_end_cells[n] = 0;
     end
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
+    if (!$value$plusargs("test=%s", tests))
+      tests = "workload";
     if ($value$plusargs("seed=%d", seed)) begin
       beat_random = beat_random ^ (seed * 32'h9E37_79B9);
       ready_random = ready_random ^ (seed * 32'h85EB_CA6B);
       ring_random = ring_random ^ (seed * 32'hC2B2_AE35);
     end
-    $display("test %s, core period %0.3f ns", test_name, core_period);
+    $display("test %s, core period %0.3f ns", tests, core_period);
 
-    case (test_name)
-      "workload": run_workload();
-      "stress": run_stress();
-      "errors": run_errors();
-      "ring": run_ring();
-      "core_reset": run_core_reset();
-      "ring_reset": run_ring_reset();
-      "min_reset": run_min_reset();
-      "burst": run_burst();
-      "review": run_review();
-      "counts": run_counts();
-      "sweep": run_sweep();
-      "wide_tail": run_wide_tail();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    from = 0;
+    for (int i = 0; i <= tests.len(); i++) begin
+      if (i == tests.len() || tests[i] == 8'h2B) begin
+        names.push_back(tests.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+
+    foreach (names[k]) begin
+      if (k > 0) begin
+        check_unfinished();
+        restart_bench();
+        test_failures = 0;
+        $display("test %s", names[k]);
+      end
+      test_name = names[k];
+      case (test_name)
+        "workload": run_workload();
+        "stress": run_stress();
+        "errors": run_errors();
+        "ring": run_ring();
+        "core_reset": run_core_reset();
+        "ring_reset": run_ring_reset();
+        "min_reset": run_min_reset();
+        "burst": run_burst();
+        "review": run_review();
+        "counts": run_counts();
+        "sweep": run_sweep();
+        "wide_tail": run_wide_tail();
+        "reset_values": run_reset_values();
+        "pre_enable": run_pre_enable();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+    end
     finish_run();
   end
 
