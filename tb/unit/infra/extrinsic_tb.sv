// ==========================================================================
// extrinsic_tb.sv : unit testbench of the LLR memories and streams
// ==========================================================================

`timescale 1ns / 1ps

module extrinsic_tb;

    logic clk = 1'b0;
    logic rst_raw = 1'b0;
    logic rst_n;

    always #4.1665 clk = !clk;

    eq_reset_sync u_reset (
        .clk        (clk),
        .rst_n      (rst_raw),
        .test_mode  (1'b0),
        .rst_n_sync (rst_n)
    );

    // ======================================================================
    // Design
    // ======================================================================

    logic        ext_we = 1'b0;
    logic        ext_slot = 1'b0;
    logic [1:0]  ext_burst = '0;
    logic [8:0]  ext_addr = '0;
    logic [7:0]  ext_llr = '0;
    logic        apr_re = 1'b0;
    logic        apr_slot = 1'b0;
    logic [1:0]  apr_burst = '0;
    logic [8:0]  apr_addr = '0;
    logic [7:0]  apr_llr;
    logic [1:0]  apriori_valid = 2'b11;
    logic        stream_start = 1'b0;
    logic        stream_abort = 1'b0;
    logic        stream_slot = 1'b0;
    logic [8:0]  stream_words = '0;
    logic [7:0]  stream_tag = '0;
    logic        stream_done;
    logic        return_enable = 1'b1;
    logic [1:0]  await_valid = '0;
    logic [15:0] await_tag = '0;
    logic [17:0] await_words = '0;
    logic        return_started;
    logic        return_done;
    logic        return_ok;
    logic        return_slot;
    logic        return_discarded;
    logic        dec_ext_valid;
    logic        dec_ext_ready = 1'b0;
    logic [31:0] dec_ext_data;
    logic        dec_ext_last;
    logic [7:0]  dec_ext_tag;
    logic        dec_apr_valid = 1'b0;
    logic        dec_apr_ready;
    logic [31:0] dec_apr_data = '0;
    logic        dec_apr_last = 1'b0;
    logic [7:0]  dec_apr_tag = '0;
    logic [3:0]  bist_fail;

    eq_extrinsic dut (
        .bist_en    (1'b0),
        .bist_men   (4'd0),
        .bist_wen   (1'b0),
        .bist_ren   (1'b0),
        .bist_addr  (9'd0),
        .bist_data  (1'b0),
        .bist_check (1'b0),
        .*
    );

    // ======================================================================
    // Checks
    // ======================================================================

    int          errors = 0;
    int          ready_percent = 100;
    logic [31:0] ext_image [2][512];
    logic [31:0] apr_image [2][512];
    logic [31:0] received [$];
    logic        received_last [$];
    int          done_count = 0;
    int          started_count = 0;
    int          discarded_count = 0;
    int          returns_done = 0;
    int          returns_ok = 0;

    task automatic fail(input string text);
        errors++;
        $display("BENCH FAIL %0t %s", $time, text);
    endtask

    // Decoder side of the extrinsic stream
    logic        held_valid = 1'b0;
    logic [31:0] held_data;
    logic        held_last;

    always @(posedge clk) begin
        if (rst_n) begin
            if (held_valid && (!dec_ext_valid || dec_ext_data != held_data || dec_ext_last != held_last)) begin
                fail("extrinsic word changed before it was taken");
            end
            if (dec_ext_valid && dec_ext_ready) begin
                received.push_back(dec_ext_data);
                received_last.push_back(dec_ext_last);
            end
            held_valid <= dec_ext_valid && !dec_ext_ready;
            held_data <= dec_ext_data;
            held_last <= dec_ext_last;
            if (stream_done) done_count++;
            if (return_started) started_count++;
            if (return_discarded) discarded_count++;
            if (return_done) begin
                returns_done++;
                if (return_ok) returns_ok++;
            end
        end else begin
            held_valid <= 1'b0;
            if (dec_ext_valid || dec_apr_ready) fail("stream port active in reset");
        end
    end

    always @(negedge clk) begin
        dec_ext_ready <= ($urandom_range(99) < ready_percent);
    end

    // ======================================================================
    // Stimulus
    // ======================================================================

    // Trellis writes of one timeslot, burst by burst
    task automatic fill_ext(input logic slot, input int words);
        for (int b = 0; b < 4; b++) begin
            for (int a = 0; a < words; a++) begin
                logic [7:0] llr;
                llr = 8'($urandom);
                ext_image[slot][a][8 * b +: 8] = llr;
                @(negedge clk);
                ext_we = 1'b1;
                ext_slot = slot;
                ext_burst = 2'(b);
                ext_addr = 9'(a);
                ext_llr = llr;
            end
        end
        @(negedge clk);
        ext_we = 1'b0;
    endtask

    task automatic command(input bit abort, input logic slot, input int words, input logic [7:0] tag);
        @(negedge clk);
        stream_start = !abort;
        stream_abort = abort;
        stream_slot = slot;
        stream_words = 9'(words);
        stream_tag = tag;
        @(negedge clk);
        stream_start = 1'b0;
        stream_abort = 1'b0;
    endtask

    task automatic expect_transfer(input logic slot, input int words, input logic [7:0] tag, input bit zero);
        int cycles;
        cycles = 0;
        while (received.size() < words && cycles < 20 * words + 100) begin
            @(posedge clk);
            cycles++;
            if (dec_ext_valid && dec_ext_tag != tag) fail("wrong tag");
        end
        repeat (3) @(posedge clk);
        if (received.size() != words) fail($sformatf("%0d words received, expected %0d", received.size(), words));
        for (int a = 0; a < received.size(); a++) begin
            logic [31:0] want;
            want = zero ? 32'd0 : ext_image[slot][a];
            if (received[a] != want) fail($sformatf("word %0d is %h, expected %h", a, received[a], want));
            if (received_last[a] != (a == words - 1)) fail($sformatf("last wrong at word %0d", a));
        end
        if (done_count != 1) fail("stream_done not pulsed once");
        received.delete();
        received_last.delete();
        done_count = 0;
    endtask

    // Decoder return with random gaps
    task automatic send_return(input logic [7:0] tag, input int words, output logic [31:0] data []);
        data = new [words];
        for (int a = 0; a < words; a++) begin
            data[a] = $urandom;
            @(negedge clk);
            dec_apr_valid = ($urandom_range(3) != 0);
            while (!dec_apr_valid) begin
                @(negedge clk);
                dec_apr_valid = 1'b1;
            end
            dec_apr_data = data[a];
            dec_apr_last = (a == words - 1);
            dec_apr_tag = tag;
            while (!dec_apr_ready) @(negedge clk);
            @(posedge clk);
        end
        @(negedge clk);
        dec_apr_valid = 1'b0;
        repeat (4) @(posedge clk);
    endtask

    // Words first to first + count - 1 of a return, without gaps
    task automatic send_part(input logic [7:0] tag, input logic [31:0] data [], input int first, input int count,
                             input bit last);
        for (int a = first; a < first + count; a++) begin
            @(negedge clk);
            dec_apr_valid = 1'b1;
            dec_apr_data = data[a];
            dec_apr_last = last && (a == first + count - 1);
            dec_apr_tag = tag;
            while (!dec_apr_ready) @(negedge clk);
            @(posedge clk);
        end
        @(negedge clk);
        dec_apr_valid = 1'b0;
        repeat (4) @(posedge clk);
    endtask

    // A return dropped by await_valid after its first 30 words
    task automatic run_drop(input logic slot, input logic [7:0] tag, input bit hold);
        logic [31:0] data [];
        int started_before;
        int done_before;
        int discarded_before;
        data = new [116];
        foreach (data[a]) data[a] = $urandom;
        started_before = started_count;
        done_before = returns_done;
        discarded_before = discarded_count;
        await_valid[slot] = 1'b1;
        await_tag[8 * slot +: 8] = tag;
        await_words[9 * slot +: 9] = 9'd116;
        send_part(tag, data, 0, 30, 1'b0);
        for (int a = 0; a < 30; a++) apr_image[slot][a] = data[a];
        return_enable = !hold;
        @(negedge clk);
        await_valid[slot] = 1'b0;
        repeat (20) begin
            @(negedge clk);
            if (dec_apr_ready == hold) fail($sformatf("dec_apr_ready %0d after the drop", dec_apr_ready));
        end
        return_enable = 1'b1;
        send_part(tag, data, 30, 86, 1'b1);
        if (started_count != started_before + 1) fail("dropped return not started once");
        if (returns_done != done_before) fail("dropped return ended as awaited");
        if (discarded_count != discarded_before + 1) fail("rest of the dropped return not discarded once");
        check_apriori(slot, 116, 1);
    endtask

    // Trellis a priori read of every byte, two cycles of latency
    task automatic check_apriori(input logic slot, input int words, input bit valid);
        for (int i = 0; i < 4 * words + 2; i++) begin
            @(negedge clk);
            if (i >= 2) begin
                int j;
                logic [7:0] want;
                j = i - 2;
                want = valid ? apr_image[slot][j / 4][8 * (j % 4) +: 8] : 8'd0;
                if (apr_llr != want) fail($sformatf("a priori word %0d byte %0d is %h, expected %h", j / 4, j % 4, apr_llr, want));
            end
            apr_re = (i < 4 * words);
            apr_slot = slot;
            apr_addr = 9'(i / 4);
            apr_burst = 2'(i % 4);
        end
        apr_re = 1'b0;
    endtask

    task automatic run_return(input logic slot, input logic [7:0] tag, input int words, input int sent,
                              input bit expect_ok);
        logic [31:0] data [];
        int done_before;
        int ok_before;
        done_before = returns_done;
        ok_before = returns_ok;
        await_valid[slot] = 1'b1;
        await_tag[8 * slot +: 8] = tag;
        await_words[9 * slot +: 9] = 9'(words);
        send_return(tag, sent, data);
        if (returns_done != done_before + 1) fail("return_done missing");
        if ((returns_ok - ok_before) != int'(expect_ok)) fail("return result wrong");
        for (int a = 0; a < sent && a < 512; a++) apr_image[slot][a] = data[a];
        await_valid[slot] = 1'b0;
    endtask

    // ======================================================================
    // Runs
    // ======================================================================

    string test;

    initial begin
        logic [31:0] scratch [];
        if (!$value$plusargs("test=%s", test)) test = "streams";
        #50;
        rst_raw = 1'b1;
        repeat (5) @(posedge clk);

        case (test)
            "streams": begin
                int first;
                int last;

                // Full rate: one word a cycle
                ready_percent = 100;
                fill_ext(1'b0, 348);
                command(1'b0, 1'b0, 348, 8'h12);
                first = -1;
                for (int c = 0; c < 500; c++) begin
                    @(posedge clk);
                    if (dec_ext_valid && first < 0) first = c;
                    if (dec_ext_valid && dec_ext_last) last = c;
                end
                $display("FIGURE ext_stream_cycles %0d", last - first + 1);
                if (last - first + 1 != 348) fail("extrinsic stream below full rate");
                expect_transfer(1'b0, 348, 8'h12, 0);

                // Random ready, both timeslots, GMSK length
                ready_percent = 40;
                fill_ext(1'b1, 116);
                command(1'b0, 1'b1, 116, 8'h2b);
                expect_transfer(1'b1, 116, 8'h2b, 0);
                ready_percent = 70;
                command(1'b0, 1'b0, 348, 8'h34);
                expect_transfer(1'b0, 348, 8'h34, 0);

                // Abort transfer
                command(1'b1, 1'b0, 348, 8'hb5);
                expect_transfer(1'b0, 1, 8'hb5, 1);
            end

            "returns": begin
                // Matching return, then the trellis reads it
                run_return(1'b1, 8'h0b, 116, 116, 1);
                check_apriori(1'b1, 116, 1);
                apriori_valid = 2'b01;
                check_apriori(1'b1, 8, 0);
                apriori_valid = 2'b11;
                run_return(1'b0, 8'h1c, 348, 348, 1);
                check_apriori(1'b0, 348, 1);

                // Short and long returns
                run_return(1'b0, 8'h1e, 348, 300, 0);
                run_return(1'b1, 8'h0d, 116, 117, 0);
                if (started_count != 4) fail("return_started count");

                // Tag not awaited: taken, discarded, nothing written
                await_valid = 2'b01;
                await_tag = 16'h0010;
                send_return(8'h33, 20, scratch);
                await_valid = 2'b00;
                send_return(8'h10, 20, scratch);
                if (discarded_count != 2) fail("return not discarded");
                if (started_count != 4) fail("discarded return started");
                check_apriori(1'b1, 116, 1);

                // A return in progress is taken to its end after control
                // stops accepting new ones
                await_valid = 2'b10;
                await_tag = 16'h2500;
                await_words = {9'd40, 9'd0};
                fork
                    send_return(8'h25, 40, scratch);
                    begin
                        repeat (20) @(posedge clk);
                        return_enable = 1'b0;
                    end
                join
                if (returns_ok != 3) fail("return cut by return_enable");
                repeat (3) @(posedge clk);
                if (dec_apr_ready) fail("dec_apr_ready high with returns disabled");
                return_enable = 1'b1;
            end

            "drops": begin
                // The rest is taken and discarded, or waits while new
                // returns are held
                run_return(1'b0, 8'h21, 116, 116, 1);
                run_return(1'b1, 8'h31, 116, 116, 1);
                run_drop(1'b0, 8'h23, 1'b0);
                run_drop(1'b1, 8'h33, 1'b1);
            end

            "reset": begin
                // Reset in mid-stream and mid-return, then an access at once
                ready_percent = 50;
                fill_ext(1'b1, 348);
                await_valid = 2'b01;
                await_tag = 16'h0044;
                await_words = {9'd0, 9'd348};
                fork
                    command(1'b0, 1'b1, 348, 8'h45);
                    send_return(8'h44, 60, scratch);
                join_none
                repeat (40) @(posedge clk);
                #1;
                rst_raw = 1'b0;
                #30;
                rst_raw = 1'b1;
                disable fork;
                dec_apr_valid = 1'b0;
                received.delete();
                received_last.delete();
                done_count = 0;
                returns_done = 0;
                returns_ok = 0;
                @(posedge rst_n);
                if (dec_ext_valid) fail("extrinsic word offered after reset");
                run_return(1'b0, 8'h44, 116, 116, 1);
                check_apriori(1'b0, 116, 1);
                command(1'b0, 1'b1, 348, 8'h46);
                expect_transfer(1'b1, 348, 8'h46, 0);
            end

            default: fail("unknown test");
        endcase

        if (errors == 0) $display("BENCH PASS");
        $finish;
    end

    initial begin
        #2ms;
        fail("watchdog");
        $finish;
    end

endmodule
