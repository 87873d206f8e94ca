// Unit testbench of bicm_enc_rx and bicm_dispatch with modelled engines

`timescale 1ns/1ps

module tb_stream;

    `include "bicm_desc.vh"

    localparam int ENGINES = 4;
    localparam int KIND_GOOD = 0;
    localparam int KIND_SIDEBAND = 1;
    localparam int KIND_DIR = 2;
    localparam int KIND_SHORT = 3;
    localparam int KIND_LONG = 4;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4 clk = !clk;

    // Encoder port
    logic         enc_tvalid;
    wire          enc_tready;
    logic [63:0]  enc_tdata;
    logic         enc_tlast;
    logic [13:0]  enc_tuser;
    logic [143:0] dir_valid;
    logic [3:0]   engine_enable;

    wire          rx_valid;
    wire          rx_ready;
    wire  [63:0]  rx_data;
    wire          rx_first;
    wire          rx_last;
    wire  [106:0] rx_desc;
    wire          rx_drop;
    wire          err_event;
    wire  [2:0]   err_kind;

    wire  [ENGINES-1:0] eng_ready;
    wire  [ENGINES-1:0] frame_done;
    wire  [ENGINES-1:0] beat_credit;
    wire  [ENGINES-1:0] beat_valid;
    wire  [63:0]        beat_data;
    wire                beat_first;
    wire                beat_last;
    wire  [106:0]       beat_desc;
    wire                beat_drop;
    wire  [3:0]         beat_count;

    bicm_enc_rx u_enc_rx (
        .clk        (clk),
        .rst_n      (rst_n),
        .enc_tvalid (enc_tvalid),
        .enc_tready (enc_tready),
        .enc_tdata  (enc_tdata),
        .enc_tlast  (enc_tlast),
        .enc_tuser  (enc_tuser),
        .dir_valid  (dir_valid),
        .rx_valid   (rx_valid),
        .rx_ready   (rx_ready),
        .rx_data    (rx_data),
        .rx_first   (rx_first),
        .rx_last    (rx_last),
        .rx_desc    (rx_desc),
        .rx_drop    (rx_drop),
        .err_event  (err_event),
        .err_kind   (err_kind)
    );

    bicm_dispatch #(
        .ENGINES (ENGINES)
    ) u_dispatch (
        .clk           (clk),
        .rst_n         (rst_n),
        .rx_valid      (rx_valid),
        .rx_ready      (rx_ready),
        .rx_data       (rx_data),
        .rx_first      (rx_first),
        .rx_last       (rx_last),
        .rx_desc       (rx_desc),
        .rx_drop       (rx_drop),
        .engine_enable (engine_enable),
        .eng_ready     (eng_ready),
        .frame_done    (frame_done),
        .beat_credit   (beat_credit),
        .beat_valid    (beat_valid),
        .beat_data     (beat_data),
        .beat_first    (beat_first),
        .beat_last     (beat_last),
        .beat_desc     (beat_desc),
        .beat_drop     (beat_drop),
        .beat_count    (beat_count)
    );

    // Bookkeeping
    int errors = 0;
    int checks = 0;
    longint cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string text);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, text);
    endtask

    task automatic expect_true(input bit condition, input string text);
        checks++;
        if (!condition)
            fail(text);
    endtask

    logic [106:0] desc_table [0:143];

    typedef struct {
        int kind;
        int mode;
        int channel;
        int count;
        int beats_sent;
        int engine;
        longint first_seen;
        bit seen;
    } codeword_t;

    codeword_t expected [int];
    int next_id = 1;
    int channel_count [48];
    int error_queue [$];
    int engine_log [$];
    int count_log [$];

    function automatic int mode_of(int len16k, int rate, int cons);
        return len16k * 72 + rate * 6 + cons;
    endfunction

    function automatic logic [63:0] pattern(int id, int index);
        return {id[15:0], index[15:0], id[15:0] ^ 16'h5a5a, index[15:0] ^ 16'hc3c3};
    endfunction

    // Encoder driver
    typedef struct packed {
        logic [63:0] data;
        logic        last;
        logic [13:0] user;
    } enc_beat_t;

    enc_beat_t encoder_queue [$];
    int gap_percent = 0;
    int accepted_beats = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            enc_tvalid <= 1'b0;
        end else begin
            if (enc_tvalid && enc_tready)
                accepted_beats <= accepted_beats + 1;
            if (!enc_tvalid || enc_tready) begin
                if (encoder_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
                    enc_beat_t beat;
                    beat = encoder_queue.pop_front();
                    enc_tvalid <= 1'b1;
                    enc_tdata  <= beat.data;
                    enc_tlast  <= beat.last;
                    enc_tuser  <= beat.user;
                end else begin
                    enc_tvalid <= 1'b0;
                end
            end
        end
    end

    // A codeword of the given kind; beats is the number sent for the
    // length cases and ignored otherwise.
    task automatic send(input int kind, input int len16k, input int rate, input int cons,
                        input int channel, input int beats, output int id);
        codeword_t word;
        int nbeats = len16k ? 254 : 1013;
        int sent;
        int mode;
        logic [13:0] user;

        id = next_id++;
        mode = mode_of(len16k, rate, cons);
        user = {len16k[0], cons[2:0], rate[3:0], channel[5:0]};
        sent = (kind == KIND_SHORT || kind == KIND_LONG) ? beats : nbeats;

        word.kind = kind;
        word.mode = mode;
        word.channel = channel;
        word.count = -1;
        word.beats_sent = sent;
        word.engine = -1;
        word.first_seen = -1;
        word.seen = 0;

        case (kind)
            KIND_GOOD: begin
                word.count = channel_count[channel] % 16;
                channel_count[channel]++;
            end
            KIND_SIDEBAND: error_queue.push_back(1);
            KIND_DIR: error_queue.push_back(4);
            default: error_queue.push_back(2);
        endcase
        expected[id] = word;

        for (int index = 0; index < sent; index++) begin
            enc_beat_t beat;
            beat.data = pattern(id, index);
            beat.last = (index == sent - 1);
            beat.user = (index == 0) ? user : ~user;
            encoder_queue.push_back(beat);
        end
    endtask

    // Error events
    always @(posedge clk) begin
        if (rst_n && err_event) begin
            int want;
            if (error_queue.size() == 0) begin
                fail($sformatf("unexpected error event, kind %b", err_kind));
            end else begin
                want = error_queue.pop_front();
                expect_true(err_kind == want[2:0],
                            $sformatf("error kind %b, expected %b", err_kind, want[2:0]));
            end
        end
    end

    // Modelled engines
    // Each has an 8-beat FIFO, a write side that takes one beat a cycle and
    // then spends pass2_cycles before it commits, two buffers, and a read
    // side that frees its buffer a few cycles before frame_done. While
    // stall_out is set the frame stays on the read side after its buffer is
    // freed, as behind a stalled cell stream.
    typedef struct packed {
        logic [63:0]  data;
        logic         first;
        logic         last;
        logic         drop;
        logic [3:0]   count;
        logic [106:0] desc;
    } engine_beat_t;

    typedef struct {
        int id;
        int channel;
        int count;
    } frame_t;

    engine_beat_t fifo [ENGINES][$];
    frame_t       committed [ENGINES][$];
    int  write_state [ENGINES];
    int  write_timer [ENGINES];
    int  current_id [ENGINES];
    int  current_index [ENGINES];
    int  current_channel [ENGINES];
    int  buffers_used [ENGINES];
    bit  hold [ENGINES];
    bit  reading [ENGINES];
    int  read_timer [ENGINES];
    bit  stall_out [ENGINES];
    int  pass2_cycles [ENGINES];
    int  frame_cycles [ENGINES];
    int  pop_gap_percent = 0;
    int  in_flight [int];
    longint done_time [int];
    int  full_and_ready = 0;
    logic [ENGINES-1:0] ready_q;
    logic [ENGINES-1:0] done_q;
    logic [ENGINES-1:0] credit_q;

    assign eng_ready   = ready_q;
    assign frame_done  = done_q;
    assign beat_credit = credit_q;

    function automatic int flight_key(int channel, int count);
        return channel * 16 + count;
    endfunction

    task automatic codeword_end(input int engine, input engine_beat_t beat);
        int id = current_id[engine];
        codeword_t word;
        if (!expected.exists(id)) begin
            fail($sformatf("engine %0d ended unknown codeword %0d", engine, id));
            return;
        end
        word = expected[id];
        expected[id].seen = 1;
        case (word.kind)
            KIND_GOOD: begin
                expect_true(!beat.drop, $sformatf("codeword %0d dropped, expected good", id));
                expect_true(current_index[engine] == 1013 || current_index[engine] == 254,
                            $sformatf("codeword %0d ended after %0d beats", id, current_index[engine]));
                if (word.channel == 5)
                    count_log.push_back(int'(beat.count));
                expect_true(beat.count == word.count[3:0],
                            $sformatf("codeword %0d channel %0d count %0d, expected %0d",
                                      id, word.channel, beat.count, word.count));
            end
            KIND_SHORT: begin
                expect_true(beat.drop, $sformatf("short codeword %0d not dropped", id));
                expect_true(current_index[engine] == word.beats_sent,
                            $sformatf("short codeword %0d gave %0d beats of %0d", id, current_index[engine], word.beats_sent));
            end
            KIND_LONG: begin
                expect_true(beat.drop, $sformatf("long codeword %0d not dropped", id));
                expect_true(current_index[engine] == ((word.mode >= 72) ? 255 : 1014),
                            $sformatf("long codeword %0d gave %0d beats", id, current_index[engine]));
            end
            default: fail($sformatf("codeword %0d of kind %0d reached engine %0d", id, word.kind, engine));
        endcase
    endtask

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q  <= '0;
            done_q   <= '0;
            credit_q <= '0;
            for (int e = 0; e < ENGINES; e++) begin
                fifo[e].delete();
                committed[e].delete();
                write_state[e] = 0;
                buffers_used[e] = 0;
                hold[e] = 0;
                reading[e] = 0;
            end
        end else begin
            for (int e = 0; e < ENGINES; e++) begin
                bit popped;
                bit done_now;
                engine_beat_t head;
                popped = 0;
                done_now = 0;

                // Write side
                if (write_state[e] == 2) begin
                    write_timer[e]--;
                    if (write_timer[e] <= 0) begin
                        frame_t frame;
                        frame.id = current_id[e];
                        frame.channel = current_channel[e];
                        frame.count = expected[current_id[e]].count;
                        committed[e].push_back(frame);
                        in_flight[flight_key(frame.channel, frame.count)]++;
                        expect_true(committed[e].size() <= 2,
                                    $sformatf("engine %0d holds %0d frames in flight", e, committed[e].size()));
                        write_state[e] = 0;
                    end
                end else if (fifo[e].size() > 0 && $urandom_range(99) >= pop_gap_percent) begin
                    head = fifo[e][0];
                    if (write_state[e] == 0) begin
                        if (!head.first) begin
                            fail($sformatf("engine %0d: codeword starts without first", e));
                            void'(fifo[e].pop_front());
                            popped = 1;
                        end else if (buffers_used[e] < 2) begin
                            buffers_used[e]++;
                            write_state[e] = 1;
                            current_id[e] = int'(head.data[63:48]);
                            current_index[e] = 0;
                            current_channel[e] = int'(head.desc[DESC_CHANNEL +: DESC_CHANNEL_W]);
                        end
                    end
                    if (write_state[e] == 1) begin
                        head = fifo[e].pop_front();
                        popped = 1;
                        if (current_index[e] > 0 && head.first)
                            fail($sformatf("engine %0d: first beat inside codeword %0d", e, current_id[e]));
                        if (head.first) begin
                            int id;
                            id = current_id[e];
                            if (expected.exists(id)) begin
                                logic [106:0] want;
                                want = desc_table[expected[id].mode];
                                want[DESC_CHANNEL +: DESC_CHANNEL_W] = expected[id].channel[5:0];
                                expect_true(head.desc == want,
                                            $sformatf("codeword %0d mode %0d descriptor %h, expected %h",
                                                      id, expected[id].mode, head.desc, want));
                            end
                        end
                        // The drop beat after an overlong codeword carries no data.
                        if (!(head.last && expected.exists(current_id[e]) && expected[current_id[e]].kind == KIND_LONG))
                            expect_true(head.data == pattern(current_id[e], current_index[e]),
                                        $sformatf("engine %0d codeword %0d beat %0d data %h",
                                                  e, current_id[e], current_index[e], head.data));
                        current_index[e]++;
                        if (head.last) begin
                            hold[e] = 0;
                            codeword_end(e, head);
                            if (head.drop) begin
                                buffers_used[e]--;
                                write_state[e] = 0;
                            end else begin
                                write_state[e] = 2;
                                write_timer[e] = pass2_cycles[e];
                            end
                        end
                    end
                end

                // Read side
                if (!reading[e] && committed[e].size() > 0) begin
                    reading[e] = 1;
                    read_timer[e] = frame_cycles[e];
                end else if (reading[e]) begin
                    if (read_timer[e] > 0) begin
                        read_timer[e]--;
                        if (read_timer[e] == 3)
                            buffers_used[e]--;
                    end else if (!stall_out[e]) begin
                        frame_t frame;
                        frame = committed[e].pop_front();
                        in_flight[flight_key(frame.channel, frame.count)]--;
                        done_time[frame.id] = cycle;
                        reading[e] = 0;
                        done_now = 1;
                    end
                end

                // Arrivals
                if (beat_valid[e]) begin
                    engine_beat_t beat;
                    beat.data = beat_data;
                    beat.first = beat_first;
                    beat.last = beat_last;
                    beat.drop = beat_drop;
                    beat.count = beat_count;
                    beat.desc = beat_desc;
                    fifo[e].push_back(beat);
                    expect_true(fifo[e].size() <= 8, $sformatf("engine %0d FIFO overflow", e));
                    if (beat_first) begin
                        int id;
                        id = int'(beat_data[63:48]);
                        hold[e] = 1;
                        engine_log.push_back(e);
                        if (expected.exists(id)) begin
                            expected[id].engine = e;
                            expected[id].first_seen = cycle;
                            if (expected[id].kind == KIND_GOOD) begin
                                int key;
                                key = flight_key(expected[id].channel, expected[id].count);
                                expect_true(!in_flight.exists(key) || in_flight[key] == 0,
                                            $sformatf("codeword %0d dispatched while channel %0d count %0d is in flight",
                                                      id, expected[id].channel, expected[id].count));
                            end
                        end
                    end
                end

                ready_q[e]  <= (write_state[e] == 0) && (buffers_used[e] < 2) && !hold[e];
                if (ready_q[e] && committed[e].size() == 2)
                    full_and_ready++;
                done_q[e]   <= done_now;
                credit_q[e] <= popped;
            end
        end
    end

    // Phases
    function automatic bit quiet();
        bit idle = (encoder_queue.size() == 0) && !enc_tvalid && !rx_valid;
        for (int e = 0; e < ENGINES; e++)
            idle = idle && fifo[e].size() == 0 && write_state[e] == 0 && committed[e].size() == 0;
        return idle;
    endfunction

    task automatic wait_quiet(input int limit, input string phase);
        int waited = 0;
        while (!quiet() && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        repeat (20) @(posedge clk);
        expect_true(quiet(), $sformatf("%s did not drain in %0d cycles", phase, limit));
    endtask

    task automatic expect_engines(input int want [$], input string phase);
        string got = "";
        string text = "";
        foreach (engine_log[i]) got = {got, $sformatf(" %0d", engine_log[i])};
        foreach (want[i]) text = {text, $sformatf(" %0d", want[i])};
        expect_true(engine_log.size() == want.size(), $sformatf("%s engines%s, expected%s", phase, got, text));
        if (engine_log.size() == want.size())
            foreach (want[i])
                expect_true(engine_log[i] == want[i], $sformatf("%s engines%s, expected%s", phase, got, text));
        $display("%-10s engines%s", phase, got);
        engine_log.delete();
    endtask

    task automatic set_engines(input int pass2, input int frame);
        for (int e = 0; e < ENGINES; e++) begin
            pass2_cycles[e] = pass2;
            frame_cycles[e] = frame;
            stall_out[e] = 0;
        end
    endtask

    int id;
    int ids [$];
    int want [$];
    longint mark;
    int low_cycles = 0;
    int low_base;
    int beats_base;

    always @(posedge clk) if (rst_n && !enc_tready && enc_tvalid) low_cycles <= low_cycles + 1;

    initial begin
        string desc_file;
        if (!$value$plusargs("desc=%s", desc_file))
            $fatal(1, "no +desc= file");
        $readmemh(desc_file, desc_table);

        enc_tvalid = 0;
        dir_valid = {144{1'b1}};
        engine_enable = 4'hF;
        set_engines(20, 40);
        repeat (5) @(posedge clk);
        rst_n = 1;
        repeat (5) @(posedge clk);

        // Descriptor of every mode, two beats in a cycle apart
        for (int mode = 0; mode < 144; mode++)
            send(KIND_GOOD, mode / 72, (mode % 72) / 6, mode % 6, mode % 48, 0, id);
        wait_quiet(400000, "modes");
        engine_log.delete();

        // Dispatch order with busy write sides
        set_engines(600, 50);
        repeat (5) send(KIND_GOOD, 1, 4, 1, 3, 0, id);
        wait_quiet(20000, "order");
        want = {0, 1, 2, 3, 0};
        expect_engines(want, "order");

        // Enabled engines only, and the stall while both are busy
        engine_enable = 4'b1010;
        low_base = low_cycles;
        repeat (4) send(KIND_GOOD, 1, 6, 2, 4, 0, id);
        wait_quiet(20000, "enable");
        want = {1, 3, 1, 3};
        expect_engines(want, "enable");
        expect_true(low_cycles - low_base > 200,
                    $sformatf("stream held %0d cycles while no engine was free", low_cycles - low_base));

        // Nothing enabled: the stream stops at the skid buffer
        engine_enable = 4'b0000;
        set_engines(20, 40);
        beats_base = accepted_beats;
        send(KIND_GOOD, 1, 2, 3, 6, 0, id);
        repeat (600) @(posedge clk);
        expect_true(engine_log.size() == 0, "a codeword was dispatched with no engine enabled");
        expect_true(accepted_beats - beats_base <= 3 && !enc_tready,
                    $sformatf("%0d beats taken with no engine enabled", accepted_beats - beats_base));
        engine_enable = 4'b0100;
        wait_quiet(5000, "disabled");
        want = {2};
        expect_engines(want, "disabled");
        engine_enable = 4'hF;

        // Drops use no count: the six good codewords of channel 5 get six
        // consecutive counts
        dir_valid[mode_of(1, 3, 2)] = 1'b0;
        count_log.delete();
        send(KIND_GOOD,     1, 7, 1, 5, 0, id);
        send(KIND_SHORT,    1, 7, 1, 5, 100, id);
        send(KIND_GOOD,     1, 7, 1, 5, 0, id);
        send(KIND_SIDEBAND, 1, 12, 1, 5, 0, id);
        send(KIND_SIDEBAND, 1, 7, 6, 5, 0, id);
        send(KIND_SIDEBAND, 1, 7, 1, 48, 0, id);
        send(KIND_GOOD,     1, 7, 1, 5, 0, id);
        send(KIND_DIR,      1, 3, 2, 5, 0, id);
        send(KIND_GOOD,     1, 7, 1, 5, 0, id);
        send(KIND_LONG,     1, 7, 1, 5, 300, id);
        send(KIND_GOOD,     1, 7, 1, 5, 0, id);
        send(KIND_SHORT,    1, 7, 1, 5, 1, id);
        send(KIND_LONG,     1, 7, 1, 5, 255, id);
        send(KIND_GOOD,     1, 7, 1, 5, 0, id);
        send(KIND_SHORT,    0, 4, 3, 5, 1012, id);
        wait_quiet(40000, "drops");
        expect_true(count_log.size() == 6, $sformatf("%0d good codewords of channel 5", count_log.size()));
        foreach (count_log[n])
            expect_true(count_log[n] == (count_log[0] + n) % 16, $sformatf("channel 5 counts %p", count_log));
        $display("drops      channel 5 counts %p", count_log);
        expect_true(error_queue.size() == 0, $sformatf("%0d error events missing", error_queue.size()));
        dir_valid[mode_of(1, 3, 2)] = 1'b1;
        engine_log.delete();

        // Count backstop: engine 0 keeps its frames while the others run
        set_engines(10, 30);
        stall_out[0] = 1;
        ids.delete();
        for (int n = 0; n < 20; n++) begin
            send(KIND_GOOD, 1, 9, 0, 9, 0, id);
            ids.push_back(id);
        end
        repeat (8000) @(posedge clk);
        begin
            int stuck [$];
            int waiting;
            waiting = -1;
            foreach (ids[n])
                if (expected[ids[n]].engine == 0)
                    stuck.push_back(n);
            foreach (ids[n])
                if (waiting < 0 && expected[ids[n]].first_seen < 0)
                    waiting = n;
            $display("backstop   codewords on engine 0:%p, first waiting: %0d", stuck, waiting);
            expect_true(stuck.size() >= 1 && stuck[0] == 0, "first codeword of channel 9 did not go to engine 0");
            expect_true(waiting == 16, $sformatf("codeword %0d waits, expected the 17th (index 16)", waiting));
            expect_true(ready_q[3:1] != 3'b000, "no other engine was free while the codeword waited");
            mark = cycle;
            stall_out[0] = 0;
            wait_quiet(40000, "backstop");
            expect_true(done_time[ids[0]] >= mark, "held frame left before the stall ended");
            expect_true(expected[ids[16]].first_seen > done_time[ids[0]],
                        "codeword with the count in flight went before that frame left");
        end
        engine_log.delete();

        // Random traffic
        set_engines(40, 60);
        gap_percent = 20;
        pop_gap_percent = 15;
        for (int n = 0; n < 400; n++) begin
            int pick;
            int channel;
            int rate;
            int cons;
            pick = $urandom_range(99);
            channel = (n % 7 == 0) ? 47 : $urandom_range(3);
            rate = $urandom_range(11);
            cons = $urandom_range(5);
            if (pick < 70)
                send(KIND_GOOD, 1, rate, cons, channel, 0, id);
            else if (pick < 78)
                send(KIND_SHORT, 1, rate, cons, channel, 1 + $urandom_range(252), id);
            else if (pick < 86)
                send(KIND_LONG, 1, rate, cons, channel, 255 + $urandom_range(20), id);
            else if (pick < 93)
                send(KIND_SIDEBAND, 1, 12 + $urandom_range(3), cons, channel, 0, id);
            else
                send(KIND_GOOD, 0, rate, cons, channel, 0, id);
            if (n % 50 == 10)
                stall_out[$urandom_range(3)] = 1;
            if (n % 50 == 30)
                for (int e = 0; e < ENGINES; e++)
                    stall_out[e] = 0;
        end
        mark = cycle;
        while (encoder_queue.size() > 0 && cycle - mark < 2000000) begin
            @(posedge clk);
            if ((cycle % 3000) == 0)
                engine_enable = 4'(1 + $urandom_range(14));
            if ((cycle % 1000) == 0)
                stall_out[$urandom_range(3)] = $urandom_range(1);
        end
        engine_enable = 4'hF;
        for (int e = 0; e < ENGINES; e++)
            stall_out[e] = 0;
        wait_quiet(400000, "random");

        // Every codeword accounted for
        foreach (expected[key]) begin
            bit reaches;
            reaches = expected[key].kind == KIND_GOOD || expected[key].kind == KIND_SHORT
                       || expected[key].kind == KIND_LONG;
            expect_true(expected[key].seen == reaches,
                        $sformatf("codeword %0d kind %0d seen %0d", key, expected[key].kind, expected[key].seen));
        end
        expect_true(error_queue.size() == 0, $sformatf("%0d error events missing", error_queue.size()));

        begin
            int kinds [5] = '{0, 0, 0, 0, 0};
            foreach (expected[key]) kinds[expected[key].kind]++;
            $display("codewords  good %0d, sideband %0d, directory %0d, short %0d, long %0d",
                     kinds[0], kinds[1], kinds[2], kinds[3], kinds[4]);
            $display("tags       cycles with an engine ready and two frames in flight: %0d", full_and_ready);
        end
        $display("%0d checks, %0d errors", checks, errors);
        if (errors != 0)
            $fatal(1, "tb_stream FAILED");
        $display("tb_stream PASSED");
        $finish;
    end

    initial begin
        #100ms;
        $fatal(1, "tb_stream timed out");
    end

endmodule
