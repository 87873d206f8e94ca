// Write-side unit testbench: eng_write and eng_buffer against the model's buffer images

`timescale 1ns / 1ps

module tb_write;

    localparam BEATS_MAX  = 1 << 15;
    localparam DESC_MAX   = 64;
    localparam IMAGE_MAX  = 64 * 1024;

    // Cycle limits of the specification on a stream without gaps: pass 2,
    // and the write side from the first beat to the commit at 64,800 and at
    // 16,200 bits
    localparam PASS2_LIMIT     = 1500;
    localparam WRITE_LIMIT     = 2520;
    localparam WRITE_LIMIT_16K = 800;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.386 clk = ~clk;

    // DUT
    logic         in_valid = 1'b0;
    logic         in_ready;
    logic [63:0]  in_data = '0;
    logic         in_first = 1'b0;
    logic         in_last = 1'b0;
    logic [106:0] in_desc = '0;
    logic         in_drop = 1'b0;
    logic [3:0]   in_count = '0;
    logic         w_idle;
    logic         w_alloc, w_have, w_free;
    logic         w_en, w_we;
    logic [9:0]   w_addr;
    logic [63:0]  w_wdata, w_wmask;
    logic         w_rvalid;
    logic [63:0]  w_rdata;
    logic         w_commit, w_abort;
    logic [106:0] w_commit_desc;
    logic [3:0]   w_commit_count;
    logic         r_avail;
    logic [106:0] r_desc;
    logic [3:0]   r_count;
    logic         r_take = 1'b0;
    logic         r_en = 1'b0;
    logic [9:0]   r_addr = '0;
    logic         r_rvalid;
    logic [63:0]  r_rdata;
    logic         r_release = 1'b0;

    eng_write u_write (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
        .in_valid (in_valid), .in_ready (in_ready), .in_data (in_data),
        .in_first (in_first), .in_last (in_last), .in_desc (in_desc),
        .in_drop (in_drop), .in_count (in_count),
        .w_idle (w_idle),
        .w_alloc (w_alloc), .w_have (w_have),
        .w_en (w_en), .w_we (w_we), .w_addr (w_addr), .w_wdata (w_wdata), .w_wmask (w_wmask),
        .w_rvalid (w_rvalid), .w_rdata (w_rdata),
        .w_commit (w_commit), .w_commit_desc (w_commit_desc), .w_commit_count (w_commit_count),
        .w_abort (w_abort)
    );

    eng_buffer u_buffer (
        .clk (clk), .rst_n (rst_n),
        .w_alloc (w_alloc), .w_have (w_have), .w_free (w_free),
        .w_en (w_en), .w_we (w_we), .w_addr (w_addr), .w_wdata (w_wdata), .w_wmask (w_wmask),
        .w_rvalid (w_rvalid), .w_rdata (w_rdata),
        .w_commit (w_commit), .w_commit_desc (w_commit_desc), .w_commit_count (w_commit_count),
        .w_abort (w_abort),
        .r_avail (r_avail), .r_desc (r_desc), .r_count (r_count), .r_take (r_take),
        .r_en (r_en), .r_addr (r_addr), .r_rvalid (r_rvalid), .r_rdata (r_rdata),
        .r_release (r_release)
    );

    // Vectors
    logic [79:0]  beats  [0:BEATS_MAX-1];
    logic [107:0] descs  [0:DESC_MAX-1];
    logic [23:0]  commits[0:DESC_MAX-1];
    logic [127:0] image  [0:IMAGE_MAX-1];
    logic [31:0]  counts [0:3];
    string        dir;

    int errors = 0;
    int beat_total, desc_total, commit_total, abort_total;

    initial begin
        if (!$value$plusargs("dir=%s", dir)) dir = "build/unit_write";
        $readmemh({dir, "/beats.hex"}, beats);
        $readmemh({dir, "/desc.hex"}, descs);
        $readmemh({dir, "/commits.hex"}, commits);
        $readmemh({dir, "/image.hex"}, image);
        $readmemh({dir, "/counts.hex"}, counts);
        beat_total   = counts[0];
        desc_total   = counts[1];
        commit_total = counts[2];
        abort_total  = counts[3];
    end

    // Beat driver. Stimulus changes on the falling edge, and the handshake
    // is taken from flops that sample on the rising edge. As in the engine, a
    // codeword's first beat waits until the write side is idle, and its
    // descriptor then holds until the next first beat. Between the commit and
    // that beat the descriptor is replaced by a wrong one, which the write
    // side must no longer read.
    int desc_index = -1;
    bit driver_done = 0;
    logic accepted_q = 1'b0;

    always @(posedge clk) accepted_q <= in_valid && in_ready;

    logic w_commit_q = 1'b0;
    logic w_abort_q = 1'b0;

    always @(posedge clk) begin
        w_commit_q <= w_commit;
        w_abort_q  <= w_abort;
    end

    always @(negedge clk) begin
        if (w_commit_q || w_abort_q) in_desc = ~in_desc;
    end

    initial begin
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        for (int b = 0; b < beat_total; b++) begin
            logic [7:0] gap;
            logic [7:0] flags;
            gap   = beats[b][79:72];
            flags = beats[b][71:64];
            if (gap != 0) begin
                in_valid = 1'b0;
                repeat (gap) @(negedge clk);
            end
            if (flags[6]) begin
                in_valid = 1'b0;
                do @(negedge clk); while (!w_idle);
                repeat (2) @(negedge clk);
                desc_index++;
                in_desc = descs[desc_index][106:0];
            end
            in_valid = 1'b1;
            in_data  = beats[b][63:0];
            in_first = flags[6];
            in_last  = flags[5];
            in_drop  = flags[4];
            in_count = flags[3:0];
            do @(negedge clk); while (!accepted_q);
        end
        in_valid = 1'b0;
        driver_done = 1;
    end

    // Read side: takes each committed buffer, reads all 1024 words and
    // compares them with the model's image on its care mask
    logic [63:0] read_words [0:1023];
    int read_total = 0;
    bit reader_done = 0;

    always @(posedge clk) begin
        if (r_rvalid) begin
            read_words[read_total % 1024] <= r_rdata;
            read_total <= read_total + 1;
        end
    end

    initial begin
        wait (rst_n);
        for (int n = 0; n < commit_total; n++) begin
            int index;
            int word_errors;
            int base;
            logic [3:0] count;
            index = commits[n][15:8];
            count = commits[n][7:4];
            do @(negedge clk); while (!r_avail);
            // Let the write side catch up now and then, so it stalls on a
            // missing free buffer.
            if (n % 3 == 1) repeat (3000) @(negedge clk);
            if (r_desc !== descs[index][106:0]) begin
                $error("commit %0d: descriptor %h, expected %h", n, r_desc, descs[index][106:0]);
                errors++;
            end
            if (r_count !== count) begin
                $error("commit %0d: count %0d, expected %0d", n, r_count, count);
                errors++;
            end
            base = read_total;
            r_take = 1'b1;
            @(negedge clk);
            r_take = 1'b0;
            for (int a = 0; a < 1024; a++) begin
                r_en   = 1'b1;
                r_addr = a[9:0];
                @(negedge clk);
            end
            r_en = 1'b0;
            while (read_total < base + 1024) @(negedge clk);
            word_errors = 0;
            for (int a = 0; a < 1024; a++) begin
                logic [63:0] want;
                logic [63:0] mask;
                mask = image[1024 * n + a][127:64];
                want = image[1024 * n + a][63:0];
                if (((read_words[a] ^ want) & mask) != 0) begin
                    if (word_errors < 5)
                        $error("commit %0d (codeword %0d) word %0d: %h, expected %h on mask %h",
                               n, index, a, read_words[a], want, mask);
                    word_errors++;
                end
            end
            if (word_errors != 0) begin
                $error("commit %0d: %0d words differ", n, word_errors);
                errors += word_errors;
            end
            r_release = 1'b1;
            @(negedge clk);
            r_release = 1'b0;
        end
        reader_done = 1;
    end

    // Read latency: exactly three cycles after the request on both ports
    logic [2:0] w_request_history = '0;
    logic [2:0] r_request_history = '0;

    always @(posedge clk) begin
        w_request_history <= {w_request_history[1:0], w_have && w_en && !w_we};
        r_request_history <= {r_request_history[1:0], r_en};
        if (rst_n && (w_rvalid !== w_request_history[2])) begin
            $error("w_rvalid %b, read request three cycles earlier %b", w_rvalid, w_request_history[2]);
            errors++;
        end
        if (rst_n && (r_rvalid !== r_request_history[2])) begin
            $error("r_rvalid %b, read request three cycles earlier %b", r_rvalid, r_request_history[2]);
            errors++;
        end
        if (w_commit && w_abort) begin
            $error("w_commit and w_abort together");
            errors++;
        end
        if (u_write.extract && u_write.load_pop == 2'd3) begin
            $error("pass 2 loader pops three queue words at once");
            errors++;
        end
        if (u_write.queue_count > u_write.QUEUE_DEPTH) begin
            $error("write queue holds %0d words", u_write.queue_count);
            errors++;
        end
        if (w_en && !w_have) begin
            $error("write-side access without a buffer");
            errors++;
        end
    end

    // Cycle figures per codeword
    int cycle = 0;
    int first_cycle, last_cycle, pass2_cycle, stall_cycles;
    int commits_seen = 0;
    int alloc_wait = 0;
    int aborts_seen = 0;
    int cw_seen = -1;
    bit in_pass2_q = 0;

    function automatic string mode_name(logic [106:0] d);
        int len16k = d[13];
        int rate = d[9:6];
        string name;
        name = $sformatf("%s rate %0d/15", len16k ? "16200" : "64800", rate + 2);
        if (d[14]) name = $sformatf("%s type B Q %0d", name, d[26:20]);
        else name = $sformatf("%s type A", name);
        while (name.len() < 30) name = {name, " "};
        return name;
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (in_valid && in_ready) begin
            if (in_first) begin
                first_cycle = cycle;
                stall_cycles = 0;
                pass2_cycle = -1;
                cw_seen++;
            end
            if (in_last) last_cycle = cycle;
        end
        if (in_valid && !in_ready && u_write.phase == 3'd2) stall_cycles++;
        in_pass2_q <= (u_write.phase == 3'd4);
        if (u_buffer.alloc_pending) alloc_wait++;
        if (u_write.phase == 3'd4 && !in_pass2_q) pass2_cycle = cycle;
        if (w_abort) begin
            $display("codeword %2d  dropped, buffer returned", cw_seen);
            aborts_seen++;
        end
        if (w_commit) begin
            int pass1;
            int pass2;
            int gapped;
            int hold;
            int limit;
            gapped = commits[commits_seen][3:0];
            hold = commits[commits_seen][23:16];
            pass1 = (pass2_cycle < 0 ? cycle : pass2_cycle) - first_cycle;
            pass2 = pass2_cycle < 0 ? 0 : cycle - pass2_cycle;
            $display("codeword %2d  %s  stream %5d  stalls %3d  pass1 %5d  pass2 %5d  total %5d%s",
                     cw_seen, mode_name(w_commit_desc), last_cycle - first_cycle + 1, stall_cycles,
                     pass1, pass2, cycle - first_cycle, gapped ? "  (gaps)" : "");
            limit = w_commit_desc[13] ? WRITE_LIMIT_16K : WRITE_LIMIT;
            if (!gapped && (stall_cycles > hold || pass2 > PASS2_LIMIT || cycle - first_cycle > limit)) begin
                $error("codeword %0d over its limits: stalls %0d of %0d, pass 2 %0d of %0d, write side %0d of %0d",
                       cw_seen, stall_cycles, hold, pass2, PASS2_LIMIT, cycle - first_cycle, limit);
                errors++;
            end
            commits_seen++;
        end
    end

    initial begin
        wait (driver_done && reader_done);
        repeat (50) @(posedge clk);
        if (commits_seen != commit_total) begin
            $error("%0d commits, expected %0d", commits_seen, commit_total);
            errors++;
        end
        if (aborts_seen != abort_total) begin
            $error("%0d aborts, expected %0d", aborts_seen, abort_total);
            errors++;
        end
        // The late reader must have held the write side without a buffer.
        if (alloc_wait == 0) begin
            $error("the write side never waited for a free buffer");
            errors++;
        end
        $display("cycles waiting for a free buffer: %0d", alloc_wait);
        if (!w_idle || !w_free || r_avail || u_buffer.free_q != 2'b11) begin
            $error("not idle at the end: w_idle %b w_free %b r_avail %b", w_idle, w_free, r_avail);
            errors++;
        end
        if (errors == 0) $display("PASS: %0d codewords, %0d commits, %0d aborts", desc_total,
                                  commits_seen, aborts_seen);
        else $fatal(1, "FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #50ms;
        $error("timeout");
        $finish;
    end

endmodule
