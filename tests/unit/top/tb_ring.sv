// Unit testbench of the ring node, the clock crossing and the table memory

`timescale 1ns/1ps

module tb_ring;

    localparam int ENGINES = 4;
    localparam int WORDS = 5120;
    localparam logic [31:0] ID_VALUE = 32'h4249_0004;
    localparam logic [31:0] ENABLE_RESET = 32'h0000_0000;

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    always #4.386 core_clk = !core_clk;

    initial begin
        #3.3;
        forever #25 ring_clk = !ring_clk;
    end

    // Design under test, wired as in the top level
    wire          core_reset_n;
    wire          ring_reset_n;
    logic         ring_in_valid = 1'b0;
    logic [7:0]   ring_in_data = 8'd0;
    wire          ring_out_valid;
    wire  [7:0]   ring_out_data;
    wire          cmd_valid;
    wire          cmd_write;
    wire  [15:0]  cmd_addr;
    wire  [31:0]  cmd_wdata;
    wire          cmd_done;
    wire  [31:0]  cmd_rdata;
    wire          acc_req;
    wire          acc_write;
    wire  [15:0]  acc_addr;
    wire  [31:0]  acc_wdata;
    wire          acc_done;
    wire  [31:0]  acc_rdata;

    logic [ENGINES-1:0]   copy_req;
    logic [8*ENGINES-1:0] copy_mode;
    wire                  tbl_valid;
    wire  [ENGINES-1:0]   tbl_hit;
    wire                  tbl_kind;
    wire  [3:0]           tbl_index;
    wire  [159:0]         tbl_data;
    wire  [ENGINES-1:0]   tbl_done_hit;
    logic                 err_pulse = 1'b0;
    logic [2:0]           err_pulse_kind = 3'd0;
    wire                  err_event;
    wire  [2:0]           err_kind;
    wire  [3:0]           engine_enable;
    wire  [143:0]         dir_valid;

    bicm_reset_sync u_core_rst_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_reset_n)
    );

    bicm_reset_sync u_ring_rst_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (1'b0),
        .rst_n_out (ring_reset_n)
    );

    bicm_ring #(
        .RING_NODE (4'h1)
    ) u_ring (
        .clk            (ring_clk),
        .rst_n          (ring_reset_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .cmd_valid      (cmd_valid),
        .cmd_write      (cmd_write),
        .cmd_addr       (cmd_addr),
        .cmd_wdata      (cmd_wdata),
        .cmd_done       (cmd_done),
        .cmd_rdata      (cmd_rdata)
    );

    bicm_ring_cdc u_ring_cdc (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_reset_n),
        .core_rst_n_port (core_rst_n),
        .cmd_valid       (cmd_valid),
        .cmd_write       (cmd_write),
        .cmd_addr        (cmd_addr),
        .cmd_wdata       (cmd_wdata),
        .cmd_done        (cmd_done),
        .cmd_rdata       (cmd_rdata),
        .core_clk        (core_clk),
        .core_rst_n      (core_reset_n),
        .ring_rst_n_port (ring_rst_n),
        .acc_req         (acc_req),
        .acc_write       (acc_write),
        .acc_addr        (acc_addr),
        .acc_wdata       (acc_wdata),
        .acc_done        (acc_done),
        .acc_rdata       (acc_rdata)
    );

    // A write to ERROR_STATUS or ERROR_COUNT can be met by an error in the
    // same cycle, taken from the register write strobe inside the tables.
    bit  meet_register_write = 0;
    assign err_event = err_pulse || (meet_register_write && u_tables.ring_wr_reg);
    assign err_kind  = err_pulse ? err_pulse_kind : 3'b010;

    bicm_tables #(
        .ENGINES (ENGINES)
    ) u_tables (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .acc_req       (acc_req),
        .acc_write     (acc_write),
        .acc_addr      (acc_addr),
        .acc_wdata     (acc_wdata),
        .acc_done      (acc_done),
        .acc_rdata     (acc_rdata),
        .copy_req      (copy_req),
        .copy_mode     (copy_mode),
        .tbl_valid     (tbl_valid),
        .tbl_hit       (tbl_hit),
        .tbl_kind      (tbl_kind),
        .tbl_index     (tbl_index),
        .tbl_data      (tbl_data),
        .tbl_done_hit  (tbl_done_hit),
        .err_event     (err_event),
        .err_kind      (err_kind),
        .engine_enable (engine_enable),
        .dir_valid     (dir_valid)
    );

    // Bookkeeping
    int errors = 0;
    int checks = 0;

    task automatic fail(input string text);
        errors++;
        $display("ERROR at %0t: %s", $time, text);
    endtask

    task automatic expect_true(input bit condition, input string text);
        checks++;
        if (!condition)
            fail(text);
    endtask

    logic [31:0] shadow [WORDS];
    bit          shadow_known [WORDS];

    // Ring output monitor
    typedef struct {
        logic [7:0] bytes [7];
        time        start;
    } packet_t;

    packet_t     out_packets [$];
    logic [7:0]  out_bytes [7];
    int          out_count = 0;
    time         out_start;
    logic [7:0]  last_in_data;
    bit          last_in_valid = 0;
    bit          expect_forward = 0;
    int          forward_errors = 0;

    always @(posedge ring_clk) begin
        if (expect_forward && ring_reset_n && last_in_valid && !ring_out_valid) begin
            checks++;
            fail("a byte for another node was not forwarded");
        end
        if (!ring_reset_n) begin
            out_count = 0;
        end else if (ring_out_valid) begin
            if (expect_forward) begin
                checks++;
                if (!(last_in_valid && ring_out_data == last_in_data)) begin
                    forward_errors++;
                    fail($sformatf("forwarded byte %h, expected %h one cycle after it came in",
                                   ring_out_data, last_in_data));
                end
            end
            if (out_count == 0)
                out_start = $time;
            out_bytes[out_count] = ring_out_data;
            out_count++;
            if (out_count == 7) begin
                packet_t packet;
                packet.bytes = out_bytes;
                packet.start = out_start;
                out_packets.push_back(packet);
                out_count = 0;
            end
        end
        last_in_valid = ring_in_valid;
        last_in_data = ring_in_data;
    end

    // Host
    int gap_percent = 0;

    // The host drives the ring on the falling edge, away from the sampling
    // edge of the node.
    task automatic put_byte(input logic [7:0] value);
        while ($urandom_range(99) < gap_percent) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            @(posedge ring_clk);
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = value;
        @(posedge ring_clk);
    endtask

    task automatic send_packet(input logic [3:0] node, input logic [3:0] cmd,
                               input logic [15:0] addr, input logic [31:0] data);
        put_byte({node, cmd});
        put_byte(addr[15:8]);
        put_byte(addr[7:0]);
        put_byte(data[31:24]);
        put_byte(data[23:16]);
        put_byte(data[15:8]);
        put_byte(data[7:0]);
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
    endtask

    // Waits for the next response packet, or gives up after limit ring cycles.
    time response_start;

    task automatic wait_response(input int limit, output bit got, output logic [3:0] code,
                                 output logic [15:0] addr, output logic [31:0] data);
        int waited = 0;
        got = 0;
        while (out_packets.size() == 0 && waited < limit) begin
            @(posedge ring_clk);
            waited++;
        end
        if (out_packets.size() > 0) begin
            packet_t packet = out_packets.pop_front();
            got = 1;
            response_start = packet.start;
            expect_true(packet.bytes[0][7:4] == 4'h1,
                        $sformatf("response from node %0d", packet.bytes[0][7:4]));
            code = packet.bytes[0][3:0];
            addr = {packet.bytes[1], packet.bytes[2]};
            data = {packet.bytes[3], packet.bytes[4], packet.bytes[5], packet.bytes[6]};
        end
    endtask

    task automatic ring_write(input logic [15:0] addr, input logic [31:0] data);
        bit got;
        logic [3:0] code;
        logic [15:0] raddr;
        logic [31:0] rdata;
        send_packet(4'h1, 4'd1, addr, data);
        wait_response(200, got, code, raddr, rdata);
        expect_true(got && code == 4'd9 && raddr == addr && rdata == data,
                    $sformatf("write %h: response %0d code %0d addr %h data %h", addr, got, code, raddr, rdata));
        if (addr < WORDS) begin
            shadow[addr] = data;
            shadow_known[addr] = 1;
        end
    endtask

    task automatic ring_read(input logic [15:0] addr, output logic [31:0] value);
        bit got;
        logic [3:0] code;
        logic [15:0] raddr;
        send_packet(4'h1, 4'd2, addr, 32'hdead_beef);
        wait_response(200, got, code, raddr, value);
        expect_true(got && code == 4'd10 && raddr == addr,
                    $sformatf("read %h: response %0d code %0d addr %h", addr, got, code, raddr));
    endtask

    task automatic expect_read(input logic [15:0] addr, input logic [31:0] want, input string what);
        logic [31:0] value;
        ring_read(addr, value);
        expect_true(value === want, $sformatf("%s: read %h gave %h, expected %h", what, addr, value, want));
    endtask

    function automatic logic [31:0] table_value(int word);
        logic [31:0] value = shadow[word];
        if (word < 144)
            value[31] = dir_valid[word];
        return value;
    endfunction

    // Engines asking for copies
    // Each engine raises copy_req from a flop and drops it one cycle after
    // tbl_done_hit, as the engine's output register does.
    bit          copy_want [ENGINES];
    logic [7:0]  copy_want_mode [ENGINES];
    bit          copy_inner [ENGINES];
    int          copy_done_count [ENGINES];
    logic [31:0] got_order [ENGINES][64];
    logic [31:0] got_points [ENGINES][64];
    int          got_order_groups [ENGINES];
    int          got_points_groups [ENGINES];
    int          serve_log [$];
    int          broadcast_owner = -1;
    bit          last_broadcast = 0;
    int          last_broadcast_engine = -1;

    // Checks start once the reset synchronizer has a known value, which in
    // four-state simulation is the first clock edge.
    always @(posedge core_clk or negedge core_reset_n) begin
        if (core_reset_n !== 1'b1) begin
            copy_req <= '0;
            for (int e = 0; e < ENGINES; e++)
                copy_inner[e] = 0;
            broadcast_owner = -1;
            last_broadcast = 0;
        end else begin
            expect_true($countones(tbl_hit) <= 1, "tbl_hit is not one-hot");
            expect_true($countones(tbl_done_hit) <= 1, "tbl_done_hit is not one-hot");
            expect_true(tbl_hit == '0 || tbl_valid, "tbl_hit without tbl_valid");
            for (int e = 0; e < ENGINES; e++) begin
                if (tbl_hit[e]) begin
                    expect_true(copy_inner[e], $sformatf("broadcast for engine %0d, which asked for none", e));
                    if (broadcast_owner < 0) begin
                        broadcast_owner = e;
                        serve_log.push_back(e);
                        got_order_groups[e] = 0;
                        got_points_groups[e] = 0;
                    end
                    expect_true(broadcast_owner == e, $sformatf("copy for engine %0d inside the copy for %0d",
                                                                e, broadcast_owner));
                    if (!tbl_kind) begin
                        expect_true(tbl_index == got_order_groups[e] && got_points_groups[e] == 0,
                                    $sformatf("engine %0d order group %0d out of turn", e, tbl_index));
                        for (int j = 0; j < 5; j++)
                            got_order[e][5 * tbl_index + j] = tbl_data[32 * j +: 32];
                        got_order_groups[e]++;
                    end else begin
                        expect_true(tbl_index == got_points_groups[e],
                                    $sformatf("engine %0d points group %0d out of turn", e, tbl_index));
                        for (int j = 0; j < 5; j++)
                            got_points[e][5 * tbl_index + j] = tbl_data[32 * j +: 32];
                        got_points_groups[e]++;
                    end
                end
                if (tbl_done_hit[e]) begin
                    expect_true(broadcast_owner == e && last_broadcast && last_broadcast_engine == e,
                                $sformatf("tbl_done_hit for engine %0d not right after its last group", e));
                    copy_inner[e] = 0;
                    copy_done_count[e]++;
                    broadcast_owner = -1;
                end
                if (copy_want[e] && !copy_inner[e] && !copy_req[e]) begin
                    copy_inner[e] = 1;
                    copy_want[e] = 0;
                    copy_mode[8 * e +: 8] <= copy_want_mode[e];
                end
                copy_req[e] <= copy_inner[e];
            end
            if (acc_req && u_tables.copy_state != 0)
                ring_waits_copy++;
            if (u_tables.copy_pending != 0 && u_tables.ring_state != 0)
                copy_waits_ring++;
            last_broadcast = tbl_valid;
            last_broadcast_engine = -1;
            for (int e = 0; e < ENGINES; e++)
                if (tbl_hit[e])
                    last_broadcast_engine = e;
        end
    end

    function automatic int order_words(int mode);
        return (mode >= 72) ? 12 : 45;
    endfunction

    function automatic int points_words(int mode);
        int entries [6] = '{1, 4, 16, 64, 8, 16};
        return (3 * entries[mode % 6] + 3) / 4;
    endfunction

    task automatic check_copy(input int engine, input int mode, input string what);
        int order_base = int'(shadow[mode][12:0]);
        int points_base = int'(shadow[mode][25:13]);
        int want_order = (mode >= 72) ? 3 : 9;
        int want_points = (points_words(mode) + 4) / 5;
        int bad = 0;
        expect_true(got_order_groups[engine] == want_order,
                    $sformatf("%s: %0d order groups, expected %0d", what, got_order_groups[engine], want_order));
        expect_true(got_points_groups[engine] == want_points,
                    $sformatf("%s: %0d points groups, expected %0d", what, got_points_groups[engine], want_points));
        for (int k = 0; k < order_words(mode); k++)
            if (got_order[engine][k] !== shadow[order_base + k])
                bad++;
        for (int k = 0; k < points_words(mode); k++)
            if (got_points[engine][k] !== shadow[points_base + k])
                bad++;
        expect_true(bad == 0, $sformatf("%s: %0d table words differ (order base %0d, points base %0d)",
                                        what, bad, order_base, points_base));
    endtask

    task automatic request_copy(input int engine, input int mode);
        copy_want_mode[engine] = mode[7:0];
        copy_want[engine] = 1;
    endtask

    task automatic wait_copies(input int limit);
        int waited = 0;
        bit busy = 1;
        while (busy && waited < limit) begin
            @(posedge core_clk);
            waited++;
            busy = 0;
            for (int e = 0; e < ENGINES; e++)
                busy = busy || copy_want[e] || copy_inner[e] || copy_req[e];
        end
        expect_true(!busy, "copies did not finish");
    endtask

    // Table contents
    task automatic load_mode(input int mode, input int order_base, input int points_base);
        for (int k = 0; k < order_words(mode); k++)
            ring_write(16'(order_base + k), $urandom());
        for (int k = 0; k < points_words(mode); k++)
            ring_write(16'(points_base + k), $urandom());
        ring_write(16'(mode), {1'b1, 5'd0, 13'(points_base), 13'(order_base)});
    endtask

    task automatic pulse_error(input logic [2:0] kind);
        @(negedge core_clk);
        err_pulse = 1'b1;
        err_pulse_kind = kind;
        @(negedge core_clk);
        err_pulse = 1'b0;
    endtask

    // Resets
    // A reset is asserted at an arbitrary time and held for the minimum
    // length, 200 ns.
    task automatic ring_reset_pulse();
        ring_rst_n = 1'b0;
        #200;
        ring_rst_n = 1'b1;
    endtask

    task automatic core_reset_pulse();
        core_rst_n = 1'b0;
        #200;
        core_rst_n = 1'b1;
    endtask

    // Two ring edges after the release the node is out of reset, and the
    // byte for the third edge is the first one taken. The host puts it out on
    // the falling edge before that one.
    task automatic after_ring_release();
        @(posedge ring_clk);
        @(posedge ring_clk);
    endtask

    logic [15:0] unused_addresses [5] = '{16'h8004, 16'h8FFF, 16'h1400, 16'h7FFF, 16'hFFFF};
    int          saw_old = 0;
    int          replays = 0;
    int          ring_cut_done = 0;
    int          ring_cut_lost = 0;
    int          ring_cut_answered = 0;
    int          saw_new = 0;
    int          ring_waits_copy = 0;
    int          copy_waits_ring = 0;
    time         reset_released;
    time         last_ring_start = 0;

    always @(posedge ring_clk)
        if (u_ring_cdc.ring_start)
            last_ring_start = $time;
    logic [31:0] value;
    bit          got;
    logic [3:0]  code;
    logic [15:0] raddr;
    logic [31:0] rdata;

    initial begin
        for (int w = 0; w < WORDS; w++) begin
            shadow[w] = 'x;
            shadow_known[w] = 0;
        end
        #77;
        core_rst_n = 1'b1;
        #31;
        ring_rst_n = 1'b1;
        after_ring_release();

        // Registers
        expect_read(16'h8003, ID_VALUE, "ID");
        ring_write(16'h8003, 32'h1234_5678);
        expect_read(16'h8003, ID_VALUE, "ID after a write");
        expect_read(16'h8000, ENABLE_RESET, "ENGINE_ENABLE reset");
        expect_true(engine_enable == ENABLE_RESET[3:0], "engine_enable port after reset");
        ring_write(16'h8000, 32'hFFFF_FFF5);
        expect_read(16'h8000, 32'h0000_0005, "ENGINE_ENABLE");
        expect_true(engine_enable == 4'h5, "engine_enable port");
        ring_write(16'h8000, 32'h0000_000F);
        expect_read(16'h8001, 32'd0, "ERROR_STATUS reset");
        expect_read(16'h8002, 32'd0, "ERROR_COUNT reset");
        pulse_error(3'b001);
        pulse_error(3'b100);
        pulse_error(3'b100);
        expect_read(16'h8001, 32'd5, "ERROR_STATUS sticky bits");
        expect_read(16'h8002, 32'd3, "ERROR_COUNT");
        ring_write(16'h8001, 32'd1);
        expect_read(16'h8001, 32'd4, "ERROR_STATUS after clearing bit 0");
        ring_write(16'h8001, 32'hFFFF_FFFF);
        expect_read(16'h8001, 32'd0, "ERROR_STATUS after clearing all");
        ring_write(16'h8002, 32'd77);
        expect_read(16'h8002, 32'd0, "ERROR_COUNT after a write");
        meet_register_write = 1;
        ring_write(16'h8001, 32'd2);
        ring_write(16'h8002, 32'd0);
        meet_register_write = 0;
        expect_read(16'h8001, 32'd2, "ERROR_STATUS bit cleared and set in one cycle");
        expect_read(16'h8002, 32'd1, "ERROR_COUNT written and counted in one cycle");
        @(negedge core_clk);
        err_pulse = 1'b1;
        err_pulse_kind = 3'b010;
        repeat (65540) @(negedge core_clk);
        err_pulse = 1'b0;
        expect_read(16'h8002, 32'h0000_FFFF, "ERROR_COUNT saturates");
        ring_write(16'h8002, 32'd0);
        ring_write(16'h8001, 32'd7);
        foreach (unused_addresses[i]) begin
            ring_write(unused_addresses[i], 32'hA5A5_A5A5);
            expect_read(unused_addresses[i], 32'd0, "unused address");
        end
        send_packet(4'h1, 4'd5, 16'h0042, 32'h1111_2222);
        wait_response(20, got, code, raddr, rdata);
        expect_true(got && code == 4'd15 && raddr == 16'h0042 && rdata == 32'd0,
                    $sformatf("unknown command: response %0d code %0d data %h", got, code, rdata));

        // Table words across every SRAM, with gaps inside the packets
        gap_percent = 30;
        for (int n = 0; n < 200; n++) begin
            int word;
            word = (n < 10) ? WORDS - 1 - n : 144 + $urandom_range(WORDS - 145);
            ring_write(16'(word), $urandom());
        end
        for (int word = 0; word < WORDS; word++)
            if (shadow_known[word])
                expect_read(16'(word), shadow[word], "table word");
        gap_percent = 0;

        // Directory valid flops
        ring_write(16'd17, 32'h8123_4567);
        expect_true(dir_valid[17] && dir_valid[16] == 0 && dir_valid[18] == 0, "directory valid 17 set");
        expect_read(16'd17, 32'h8123_4567, "directory word 17");
        ring_write(16'd143, 32'h8000_0001);
        expect_true(dir_valid[143], "directory valid 143 set");
        ring_write(16'd17, 32'h0123_4567);
        expect_true(!dir_valid[17], "directory valid 17 cleared");
        expect_read(16'd17, 32'h0123_4567, "directory word 17 invalid");
        ring_write(16'd143, 32'h0000_0001);

        // Copies, the first with both tables starting in SRAM 3
        load_mode(3, 1003, 1203);
        load_mode(90, 2004, 2502);
        load_mode(5, 3001, 4100);
        load_mode(76, 4500, 4996);
        request_copy(2, 3);
        wait_copies(500);
        check_copy(2, 3, "copy of mode 3 from SRAM 3");
        expect_true(serve_log.size() == 1 && serve_log[0] == 2, "copy served to engine 2");
        serve_log.delete();
        request_copy(3, 90);
        request_copy(1, 5);
        request_copy(0, 76);
        request_copy(2, 3);
        wait_copies(1000);
        check_copy(0, 76, "copy of mode 76");
        check_copy(1, 5, "copy of mode 5");
        check_copy(2, 3, "copy of mode 3 again");
        check_copy(3, 90, "copy of mode 90");
        expect_true(serve_log.size() == 4 && serve_log[0] == 0 && serve_log[1] == 1
                    && serve_log[2] == 2 && serve_log[3] == 3,
                    $sformatf("copies served in order %p", serve_log));
        serve_log.delete();

        // A ring write into a table while it is being copied
        for (int step = 0; step < 16; step++) begin
            logic [31:0] old_value;
            logic [31:0] new_value;
            int word;
            word = 1003 + 2 * step;
            old_value = shadow[word];
            new_value = ~old_value;
            fork
                ring_write(16'(word), new_value);
                begin
                    @(posedge cmd_valid);
                    repeat (step * 2) @(posedge core_clk);
                    request_copy(1, 3);
                end
            join
            wait_copies(500);
            shadow[word] = old_value;
            if (got_order[1][word - 1003] === new_value) begin
                shadow[word] = new_value;
                saw_new++;
            end else begin
                saw_old++;
            end
            check_copy(1, 3, $sformatf("copy against a ring write, step %0d", step));
            shadow[word] = new_value;
        end
        $display("atomic     copies with the old word %0d, with the new word %0d", saw_old, saw_new);
        $display("atomic     cycles a ring access waited for a copy %0d, a copy for a ring access %0d",
                 ring_waits_copy, copy_waits_ring);
        expect_true(saw_old > 0 && saw_new > 0, "copies did not see both orders against the ring write");
        expect_true(ring_waits_copy > 0 && copy_waits_ring > 0, "ring accesses and copies never met");

        // Ring reset alone while a write is pending, in each core cycle of
        // the transfer, with a copy running in the core. An access follows
        // in the first cycle after the reset.
        for (int word = 2600; word < 2640; word++)
            ring_write(16'(word), $urandom());
        for (int delay = 0; delay < 130; delay++) begin
            int word;
            logic [31:0] old_value;
            logic [31:0] new_value;
            word = 2600 + (delay % 40);
            old_value = shadow[word];
            new_value = $urandom();
            out_packets.delete();
            send_packet(4'h1, 4'd1, 16'(word), new_value);
            repeat (delay) @(posedge core_clk);
            fork
                ring_reset_pulse();
                begin
                    request_copy(3, 90);
                    wait_copies(500);
                end
            join
            shadow[word] = old_value;
            check_copy(3, 90, $sformatf("copy under a ring reset, delay %0d", delay));
            after_ring_release();
            if (out_packets.size() == 1) begin
                wait_response(1, got, code, raddr, rdata);
                expect_true(code == 4'd9 && raddr == word && rdata == new_value,
                            $sformatf("response before a ring reset, delay %0d", delay));
                shadow[word] = new_value;
                ring_cut_answered++;
            end
            expect_true(out_packets.size() == 0,
                        $sformatf("%0d responses to a write cut by a ring reset, delay %0d", out_packets.size(), delay));
            ring_read(16'(word), value);
            expect_true(value == old_value || value == new_value,
                        $sformatf("word after a ring reset at delay %0d: %h, neither %h nor %h",
                                  delay, value, old_value, new_value));
            expect_true(shadow[word] == old_value || value == new_value, "write answered but not performed");
            if (value == new_value)
                ring_cut_done++;
            else
                ring_cut_lost++;
            shadow[word] = value;
            expect_true(out_packets.size() == 0, "extra response after a ring reset");
        end

        $display("resets     ring resets after a write: %0d without effect, %0d performed, %0d of these answered",
                 ring_cut_lost, ring_cut_done, ring_cut_answered);
        expect_true(ring_cut_lost > 0 && ring_cut_done > ring_cut_answered && ring_cut_answered > 0,
                    "ring resets did not cut writes both before and after the core access");

        // Core reset alone while a write or a read is pending. The command is
        // done again after the reset and answered once.
        ring_write(16'd130, 32'h0000_1234);
        for (int delay = 0; delay < 120; delay++) begin
            int word;
            logic [31:0] new_value;
            bit is_read;
            is_read = delay % 2;
            word = 130;
            new_value = shadow[word] ^ 32'h0000_0F0F;
            out_packets.delete();
            if (is_read)
                send_packet(4'h1, 4'd2, 16'(word), 32'd0);
            else
                send_packet(4'h1, 4'd1, 16'(word), new_value | 32'h8000_0000);
            repeat (delay) @(posedge core_clk);
            core_reset_pulse();
            reset_released = $time;
            wait_response(400, got, code, raddr, rdata);
            expect_true(got && raddr == word, $sformatf("no response after a core reset, delay %0d", delay));
            if (is_read) begin
                logic [31:0] want;
                want = shadow[word];
                want[31] = 1'b0;
                expect_true(code == 4'd10 && rdata == want,
                            $sformatf("read across a core reset, delay %0d: %h, expected %h", delay, rdata, want));
            end else begin
                shadow[word] = new_value | 32'h8000_0000;
                expect_true(code == 4'd9, "write response after a core reset");
                // The write is in the valid flop only if the ring half
                // started it, first or again, after the core reset.
                expect_true(dir_valid[word] == (last_ring_start > reset_released),
                            $sformatf("valid flop %0d with the last start at %0t and the release at %0t, delay %0d",
                                      dir_valid[word], last_ring_start, reset_released, delay));
                if (last_ring_start > reset_released)
                    replays++;
            end
            repeat (50) @(posedge ring_clk);
            expect_true(out_packets.size() == 0, $sformatf("second response after a core reset, delay %0d", delay));
            if (!is_read)
                ring_write(16'(word), shadow[word] & 32'h7FFF_FFFF);
        end

        $display("resets     core resets that replayed a write: %0d of 60", replays);
        expect_true(replays > 0 && replays < 60, "core resets did not both cut and miss writes");

        // Core reset: registers back to reset values, tables kept, and a copy
        // and a ring access in the first cycle after it ends
        ring_write(16'h8000, 32'd3);
        ring_write(16'd3, shadow[3] | 32'h8000_0000);
        pulse_error(3'b001);
        @(posedge ring_clk);
        fork
            begin
                core_reset_pulse();
                @(posedge core_reset_n);
                request_copy(0, 3);
            end
            send_packet(4'h1, 4'd2, 16'd3, 32'd0);
        join
        wait_response(400, got, code, raddr, rdata);
        expect_true(got && code == 4'd10 && rdata == (shadow[3] & 32'h7FFF_FFFF),
                    $sformatf("read sent through a core reset gave %h", rdata));
        wait_copies(500);
        check_copy(0, 3, "copy in the first cycle after a core reset");
        expect_true(dir_valid == '0, "directory valid flops after a core reset");
        expect_read(16'h8000, ENABLE_RESET, "ENGINE_ENABLE after a core reset");
        expect_read(16'h8001, 32'd0, "ERROR_STATUS after a core reset");
        expect_read(16'h8002, 32'd0, "ERROR_COUNT after a core reset");
        expect_read(16'd1003, shadow[1003], "table word kept over a core reset");

        // Ring reset: then a write in the first cycle after it ends
        ring_reset_pulse();
        after_ring_release();
        ring_write(16'd1005, 32'hCAFE_F00D);
        expect_read(16'd1005, 32'hCAFE_F00D, "write in the first cycle after a ring reset");

        // Forwarding, also while the core is in reset
        expect_forward = 1;
        gap_percent = 40;
        for (int n = 0; n < 20; n++)
            send_packet(4'(2 + n % 14), 4'(n), 16'($urandom()), $urandom());
        core_rst_n = 1'b0;
        for (int n = 0; n < 10; n++)
            send_packet(4'h7, 4'd2, 16'($urandom()), $urandom());
        core_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);
        expect_forward = 0;
        gap_percent = 0;
        expect_true(out_packets.size() == 30, $sformatf("%0d forwarded packets, expected 30", out_packets.size()));
        out_packets.delete();

        // A packet for this node while a command is open is dropped
        repeat (10) @(posedge ring_clk);
        send_packet(4'h1, 4'd1, 16'd1006, 32'h1111_1111);
        send_packet(4'h1, 4'd1, 16'd1007, 32'h2222_2222);
        wait_response(200, got, code, raddr, rdata);
        expect_true(got && raddr == 16'd1006, "first of two packets answered");
        wait_response(200, got, code, raddr, rdata);
        expect_true(!got, "second packet while the first was open answered");
        shadow[1006] = 32'h1111_1111;
        expect_read(16'd1006, 32'h1111_1111, "first packet performed");
        expect_read(16'd1007, shadow[1007], "second packet dropped");

        $display("%0d checks, %0d errors", checks, errors);
        if (errors != 0)
            $fatal(1, "tb_ring FAILED");
        $display("tb_ring PASSED");
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "tb_ring timed out");
    end

endmodule
