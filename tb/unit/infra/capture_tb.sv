// ==========================================================================
// capture_tb.sv : unit testbench of capture and sample bank
// ==========================================================================

`timescale 1ns / 1ps

module capture_tb;

    // ======================================================================
    // Clocks and resets
    // ======================================================================

    logic clk_fe = 1'b0;
    logic clk_core = 1'b0;
    logic rst_fe_raw = 1'b0;
    logic rst_core_raw = 1'b0;
    logic rst_fe_n;
    logic rst_core_n;

    // The slow-core run makes the FIFO fill, which never happens at 120 MHz
    real core_half = 4.1665;

    initial begin
        if ($test$plusargs("slowcore")) core_half = 61.0;
    end

    always #19.2305 clk_fe = !clk_fe;
    always #(core_half) clk_core = !clk_core;

    eq_reset_sync u_fe_reset (
        .clk        (clk_fe),
        .rst_n      (rst_fe_raw),
        .test_mode  (1'b0),
        .rst_n_sync (rst_fe_n)
    );

    eq_reset_sync u_core_reset (
        .clk        (clk_core),
        .rst_n      (rst_core_raw),
        .test_mode  (1'b0),
        .rst_n_sync (rst_core_n)
    );

    // ======================================================================
    // Design
    // ======================================================================

    logic        fe_valid = 1'b0;
    logic        fe_ready;
    logic [47:0] fe_data = '0;
    logic        fe_burst_start = 1'b0;
    logic        fe_slot = 1'b0;
    logic [1:0]  fe_burst_index = '0;
    logic        enable = 1'b1;
    logic        quiesce = 1'b0;
    logic [7:0]  buffer_empty = 8'hff;
    logic        cap_write;
    logic [2:0]  cap_buffer;
    logic [7:0]  cap_addr;
    logic [47:0] cap_data;
    logic        capture_started;
    logic        capture_done;
    logic        capture_lost;
    logic        capture_overrun;
    logic [2:0]  event_buffer;
    logic [2:0]  lost_buffer;
    logic        fr_en = 1'b0;
    logic [2:0]  fr_buffer = '0;
    logic [7:0]  fr_addr = '0;
    logic [47:0] fr_rdata;
    logic [47:0] tr_rdata;
    logic [7:0]  bist_fail;

    eq_capture dut (.*);

    eq_sample_bank u_bank (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .cap_write  (cap_write),
        .cap_buffer (cap_buffer),
        .cap_addr   (cap_addr),
        .cap_data   (cap_data),
        .fr_en      (fr_en),
        .fr_write   (1'b0),
        .fr_buffer  (fr_buffer),
        .fr_addr    (fr_addr),
        .fr_wdata   (48'd0),
        .fr_rdata   (fr_rdata),
        .tr_en      (1'b0),
        .tr_buffer  (3'd0),
        .tr_addr    (8'd0),
        .tr_rdata   (tr_rdata),
        .bist_en    (1'b0),
        .bist_men   (8'd0),
        .bist_wen   (1'b0),
        .bist_ren   (1'b0),
        .bist_addr  (9'd0),
        .bist_data  (1'b0),
        .bist_check (1'b0),
        .bist_fail  (bist_fail)
    );

    // ======================================================================
    // Scoreboard
    // ======================================================================

    int          errors = 0;
    int          started [8];
    int          done [8];
    int          lost [8];
    int          overruns [2];
    int          checked = 0;
    logic [47:0] expected [8][156];
    int          pending [$];
    bit          hold_readback = 0;

    task automatic fail(input string text);
        errors++;
        $display("BENCH FAIL %0t %s", $time, text);
    endtask

    task automatic clear_counts();
        for (int b = 0; b < 8; b++) begin
            started[b] = 0;
            done[b] = 0;
            lost[b] = 0;
        end
        overruns[0] = 0;
        overruns[1] = 0;
    endtask

    // Control stand-in: buffer states from the events
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            buffer_empty <= 8'hff;
        end else begin
            // A lost burst and a new one for the same buffer can meet in
            // one cycle, and the new one then owns the buffer.
            if (capture_lost) begin
                lost[lost_buffer]++;
                buffer_empty[lost_buffer] <= 1'b1;
            end
            if (capture_started) begin
                if (!buffer_empty[event_buffer] && !(capture_lost && lost_buffer == event_buffer)) begin
                    fail("start into a busy buffer");
                end
                started[event_buffer]++;
                buffer_empty[event_buffer] <= 1'b0;
            end
            if (capture_done) begin
                done[event_buffer]++;
                pending.push_back(int'(event_buffer));
            end
            if (capture_overrun) begin
                overruns[event_buffer[2]]++;
            end
        end
    end

    // Read back every captured buffer through the front port, then free it.
    // Read data is valid three cycles after the read.
    localparam int READ_LATENCY = 3;

    initial begin
        forever begin
            @(posedge clk_core);
            if (pending.size() != 0 && !hold_readback) begin
                int b;
                b = pending.pop_front();
                for (int a = 0; a < 156 + READ_LATENCY; a++) begin
                    fr_en <= (a < 156);
                    fr_buffer <= 3'(b);
                    fr_addr <= 8'(a);
                    @(posedge clk_core);
                    if (a >= READ_LATENCY && fr_rdata !== expected[b][a - READ_LATENCY]) begin
                        fail($sformatf("buffer %0d word %0d is %h, expected %h", b, a - READ_LATENCY, fr_rdata,
                                       expected[b][a - READ_LATENCY]));
                    end
                end
                fr_en <= 1'b0;
                checked++;
                buffer_empty[b] <= 1'b1;
            end
        end
    end

    // Gray pointers move one bit at a time, except when cleared
    logic [3:0] wr_gray_last = '0;
    logic [3:0] rd_gray_last = '0;

    always @(posedge clk_fe) begin
        if (dut.wr_gray != wr_gray_last && dut.wr_gray != 4'd0 && $countones(dut.wr_gray ^ wr_gray_last) != 1) begin
            fail("wr_gray moved more than one bit");
        end
        wr_gray_last <= dut.wr_gray;
    end

    always @(posedge clk_core) begin
        if (dut.rd_gray != rd_gray_last && dut.rd_gray != 4'd0 && $countones(dut.rd_gray ^ rd_gray_last) != 1) begin
            fail("rd_gray moved more than one bit");
        end
        rd_gray_last <= dut.rd_gray;
    end

    // Every word popped is the oldest word pushed since the last clear.
    // Handshakes are sampled at falling edges, where they are settled.
    logic [51:0] fifo_model [$];

    always @(negedge clk_fe) begin
        if (!rst_fe_n || dut.core_request_fe) begin
            fifo_model.delete();
        end else if (fe_valid && fe_ready) begin
            fifo_model.push_back({fe_burst_index, fe_slot, fe_burst_start, fe_data});
            if (fifo_model.size() > 8) fail("more than eight words in the FIFO");
        end
    end

    always @(negedge clk_core) begin
        if (!rst_core_n || dut.fe_request_core) begin
            fifo_model.delete();
        end else if (dut.pop) begin
            if (fifo_model.size() == 0) begin
                fail("pop of a word never written");
            end else if (dut.fifo_word[dut.rd_ptr[2:0]] != fifo_model.pop_front()) begin
                fail("FIFO word out of order");
            end
        end
    end

    // Sample bank writes stay inside a burst
    always @(posedge clk_core) begin
        if (cap_write && cap_addr > 8'd155) fail("write beyond symbol 155");
    end

    // ======================================================================
    // Front end
    // ======================================================================

    int stall_cycles = 0;

    // One word, held until it is taken
    // Inputs change and fe_ready is sampled at falling edges, half a cycle
    // away from the edge that takes the word.
    task automatic send_word(input logic [47:0] data, input logic start, input logic slot,
                             input logic [1:0] index, input int gap);
        logic ready;
        if (gap != 0) begin
            fe_valid = 1'b0;
            repeat (gap) @(negedge clk_fe);
        end
        fe_valid = 1'b1;
        fe_data = data;
        fe_burst_start = start;
        fe_slot = slot;
        fe_burst_index = index;
        do begin
            ready = fe_ready;
            @(negedge clk_fe);
            if (!ready) stall_cycles++;
        end while (!ready);
    endtask

    // Burst of length words; keep stores the words that must be captured
    task automatic send_burst(input logic slot, input logic [1:0] index, input int length,
                              input bit keep, input int max_gap);
        int buffer;
        buffer = 4 * slot + index;
        @(negedge clk_fe);
        for (int s = 0; s < length; s++) begin
            logic [47:0] data;
            data = {$urandom, $urandom};
            if (keep && s < 156) expected[buffer][s] = data;
            send_word(data, s == 0, slot, index, max_gap == 0 ? 0 : $urandom_range(max_gap));
        end
        fe_valid = 1'b0;
    endtask

    task automatic wait_idle();
        repeat (40) @(posedge clk_fe);
        while (pending.size() != 0) @(posedge clk_fe);
        repeat (4) @(posedge clk_fe);
    endtask

    task automatic expect_counts(input string name, input int b, input int n_started, input int n_done,
                                 input int n_lost);
        if (started[b] != n_started || done[b] != n_done || lost[b] != n_lost) begin
            fail($sformatf("%s: buffer %0d started %0d done %0d lost %0d, expected %0d %0d %0d", name, b,
                           started[b], done[b], lost[b], n_started, n_done, n_lost));
        end
    endtask

    // ======================================================================
    // Runs
    // ======================================================================

    string test;

    task automatic run_stream();
        int stalls_before;

        // Full rate: after the first word, no stall
        clear_counts();
        stalls_before = stall_cycles;
        for (int b = 0; b < 8; b++) begin
            send_burst(b[2], b[1:0], 157, 1, 0);
        end
        if (stall_cycles - stalls_before > 2) fail($sformatf("full-rate stream stalled %0d cycles", stall_cycles - stalls_before));
        wait_idle();
        for (int b = 0; b < 8; b++) expect_counts("stream", b, 1, 1, 0);
        $display("FIGURE stream_stall_cycles %0d", stall_cycles - stalls_before);

        // Random gaps
        clear_counts();
        for (int b = 0; b < 8; b++) begin
            send_burst(b[2], b[1:0], 156 + (b % 2), 1, 3);
        end
        wait_idle();
        for (int b = 0; b < 8; b++) expect_counts("gaps", b, 1, 1, 0);
    endtask

    task automatic run_rules();
        // Words stalls_before a burst start are discarded
        clear_counts();
        for (int s = 0; s < 5; s++) send_word(48'hdead, 1'b0, 1'b0, 2'd0, 0);
        send_burst(1'b0, 2'd0, 157, 1, 0);
        wait_idle();
        expect_counts("leading words", 0, 1, 1, 0);

        // Early burst start: the first burst is lost, the second captured
        clear_counts();
        send_burst(1'b0, 2'd1, 80, 0, 0);
        send_burst(1'b0, 2'd1, 157, 1, 0);
        wait_idle();
        expect_counts("early start", 1, 2, 1, 1);

        // Busy buffer: overrun, dropped whole
        clear_counts();
        hold_readback = 1;
        send_burst(1'b1, 2'd2, 156, 1, 0);
        repeat (20) @(posedge clk_fe);
        send_burst(1'b1, 2'd2, 157, 0, 0);
        repeat (20) @(posedge clk_fe);
        if (overruns[1] != 1 || started[6] != 1) fail($sformatf("overrun: %0d overruns", overruns[1]));
        hold_readback = 0;
        wait_idle();

        // Enable clear at the burst start: taken and discarded
        clear_counts();
        enable = 1'b0;
        send_burst(1'b0, 2'd3, 157, 0, 0);
        enable = 1'b1;
        send_burst(1'b1, 2'd3, 157, 1, 0);
        wait_idle();
        expect_counts("enable", 3, 0, 0, 0);
        expect_counts("enable", 7, 1, 1, 0);

        // Quiesce in mid-burst: lost, ready low
        clear_counts();
        fork
            send_burst(1'b0, 2'd2, 157, 0, 0);
            begin
                repeat (60) @(posedge clk_fe);
                @(posedge clk_core);
                quiesce <= 1'b1;
                enable <= 1'b0;
                repeat (10) @(posedge clk_fe);
                if (fe_ready) fail("fe_ready high in quiesce");
                repeat (20) @(posedge clk_fe);
                @(posedge clk_core);
                quiesce <= 1'b0;
                enable <= 1'b1;
            end
        join
        send_burst(1'b0, 2'd2, 157, 1, 0);
        wait_idle();
        expect_counts("quiesce", 2, 2, 1, 1);
    endtask

    // A reset of one side in mid-burst, then a burst offered in the first
    // cycle after it ends. A glitch shorter than the minimum reset width is
    // only checked for recovery: the burst is offered 20 cycles later.
    task automatic run_reset(input bit core_side, input int hold_ns, input int delay);
        bit ready_fell;
        clear_counts();
        fork
            send_burst(1'b1, 2'd1, 157, 0, 0);
        join_none
        repeat (70) @(posedge clk_fe);
        #3;
        if (core_side) rst_core_raw = 1'b0;
        else rst_fe_raw = 1'b0;
        #(hold_ns);
        if (core_side) rst_core_raw = 1'b1;
        else rst_fe_raw = 1'b1;
        disable fork;
        fe_valid = 1'b0;
        repeat (delay) @(posedge clk_fe);

        // Offered at once, taken once both sides are out of reset
        ready_fell = (delay != 0);
        fork
            send_burst(1'b1, 2'd1, 157, 1, 0);
            repeat (10) begin
                @(negedge clk_fe);
                if (!fe_ready) ready_fell = 1;
            end
        join
        if (!ready_fell) fail("fe_ready stayed high through the reset");
        wait_idle();
        expect_counts(core_side ? "core reset" : "fe reset", 5, 2, 1, core_side ? 0 : 1);
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test)) test = "stream";
        clear_counts();
        #100;
        rst_fe_raw = 1'b1;
        rst_core_raw = 1'b1;
        repeat (20) @(posedge clk_fe);

        case (test)
            "stream": run_stream();
            "slowcore": begin
                clear_counts();
                for (int b = 0; b < 4; b++) send_burst(1'b1, b[1:0], 157, 1, 0);
                wait_idle();
                for (int b = 4; b < 8; b++) expect_counts("slow core", b, 1, 1, 0);
                if (stall_cycles == 0) fail("the FIFO never filled");
                $display("FIGURE slow_core_stall_cycles %0d", stall_cycles);
            end
            "rules": run_rules();
            "resets": begin
                run_reset(1'b0, 300, 0);
                run_reset(1'b1, 200, 0);
                run_reset(1'b1, 160, 0);
                run_reset(1'b0, 1, 0);
                run_reset(1'b1, 2, 20);
                run_stream();
            end
            default: fail("unknown test");
        endcase

        $display("checked %0d buffers", checked);
        if (checked == 0) fail("nothing checked");
        if (errors == 0) $display("BENCH PASS");
        $finish;
    end

    initial begin
        #5ms;
        fail("watchdog");
        $finish;
    end

endmodule
