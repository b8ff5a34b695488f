// ==========================================================================
// mbist_tb.sv : unit testbench of the memory BIST on all macros
// ==========================================================================

`timescale 1ns / 1ps

module mbist_tb;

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
    // Controller
    // ======================================================================

    logic        start = 1'b0;
    logic        running;
    logic        done;
    logic [14:0] result;

    logic        sample_bist_en;
    logic [7:0]  sample_bist_men;
    logic        sample_bist_wen;
    logic        sample_bist_ren;
    logic [8:0]  sample_bist_addr;
    logic        sample_bist_data;
    logic        sample_bist_check;
    logic [7:0]  sample_bist_fail;
    logic        param_bist_en;
    logic        param_bist_men;
    logic        param_bist_wen;
    logic        param_bist_ren;
    logic [8:0]  param_bist_addr;
    logic        param_bist_data;
    logic        param_bist_check;
    logic        param_bist_fail;
    logic        forward_bist_en;
    logic [1:0]  forward_bist_men;
    logic        forward_bist_wen;
    logic        forward_bist_ren;
    logic [8:0]  forward_bist_addr;
    logic        forward_bist_data;
    logic        forward_bist_check;
    logic [1:0]  forward_bist_fail;
    logic        extrinsic_bist_en;
    logic [3:0]  extrinsic_bist_men;
    logic        extrinsic_bist_wen;
    logic        extrinsic_bist_ren;
    logic [8:0]  extrinsic_bist_addr;
    logic        extrinsic_bist_data;
    logic        extrinsic_bist_check;
    logic [3:0]  extrinsic_bist_fail;

    eq_mbist dut (.*);

    // ======================================================================
    // Units with their macros, functional ports idle
    // ======================================================================

    logic [47:0] sample_rdata [2];
    logic [7:0]  apr_llr;
    logic        unused_bits [12];
    logic [31:0] ext_data;
    logic [7:0]  ext_tag;

    eq_sample_bank u_sample (
        .clk        (clk),
        .rst_n      (rst_n),
        .cap_write  (1'b0),
        .cap_buffer (3'd0),
        .cap_addr   (8'd0),
        .cap_data   (48'd0),
        .fr_en      (1'b0),
        .fr_write   (1'b0),
        .fr_buffer  (3'd0),
        .fr_addr    (8'd0),
        .fr_wdata   (48'd0),
        .fr_rdata   (sample_rdata[0]),
        .tr_en      (1'b0),
        .tr_buffer  (3'd0),
        .tr_addr    (8'd0),
        .tr_rdata   (sample_rdata[1]),
        .bist_en    (sample_bist_en),
        .bist_men   (sample_bist_men),
        .bist_wen   (sample_bist_wen),
        .bist_ren   (sample_bist_ren),
        .bist_addr  (sample_bist_addr),
        .bist_data  (sample_bist_data),
        .bist_check (sample_bist_check),
        .bist_fail  (sample_bist_fail)
    );

    eq_extrinsic u_extrinsic (
        .clk              (clk),
        .rst_n            (rst_n),
        .ext_we           (1'b0),
        .ext_slot         (1'b0),
        .ext_burst        (2'd0),
        .ext_addr         (9'd0),
        .ext_llr          (8'd0),
        .apr_re           (1'b0),
        .apr_slot         (1'b0),
        .apr_burst        (2'd0),
        .apr_addr         (9'd0),
        .apr_llr          (apr_llr),
        .apriori_valid    (2'b00),
        .stream_start     (1'b0),
        .stream_abort     (1'b0),
        .stream_slot      (1'b0),
        .stream_words     (9'd0),
        .stream_tag       (8'd0),
        .stream_done      (unused_bits[0]),
        .return_enable    (1'b0),
        .await_valid      (2'b00),
        .await_tag        (16'd0),
        .await_words      (18'd0),
        .return_started   (unused_bits[1]),
        .return_done      (unused_bits[2]),
        .return_ok        (unused_bits[3]),
        .return_slot      (unused_bits[4]),
        .return_discarded (unused_bits[5]),
        .dec_ext_valid    (unused_bits[6]),
        .dec_ext_ready    (1'b0),
        .dec_ext_data     (ext_data),
        .dec_ext_last     (unused_bits[7]),
        .dec_ext_tag      (ext_tag),
        .dec_apr_valid    (1'b0),
        .dec_apr_ready    (unused_bits[8]),
        .dec_apr_data     (32'd0),
        .dec_apr_last     (1'b0),
        .dec_apr_tag      (8'd0),
        .bist_en          (extrinsic_bist_en),
        .bist_men         (extrinsic_bist_men),
        .bist_wen         (extrinsic_bist_wen),
        .bist_ren         (extrinsic_bist_ren),
        .bist_addr        (extrinsic_bist_addr),
        .bist_data        (extrinsic_bist_data),
        .bist_check       (extrinsic_bist_check),
        .bist_fail        (extrinsic_bist_fail)
    );

    // Parameter bank as it stands, forward metric macros behind the register
    // stages of the trellis
    logic [63:0] param_rdata;
    logic        param_grant;

    eq_param_bank u_param (
        .clk        (clk),
        .rst_n      (rst_n),
        .tr_en      (1'b0),
        .tr_addr    (6'd0),
        .tr_rdata   (param_rdata),
        .fr_req     (1'b0),
        .fr_addr    (6'd0),
        .fr_wdata   (64'd0),
        .fr_grant   (param_grant),
        .bist_en    (param_bist_en),
        .bist_men   (param_bist_men),
        .bist_wen   (param_bist_wen),
        .bist_ren   (param_bist_ren),
        .bist_addr  (param_bist_addr),
        .bist_data  (param_bist_data),
        .bist_check (param_bist_check),
        .bist_fail  (param_bist_fail)
    );

    logic       forward_en_q;
    logic [1:0] forward_men_q;
    logic       forward_wen_q;
    logic       forward_ren_q;
    logic [7:0] forward_addr_q;
    logic       forward_data_q;
    logic       forward_check_q;
    logic [1:0] forward_fail_ram;
    logic [63:0] forward_dout [2];

    always @(posedge clk) begin
        forward_en_q <= rst_n && forward_bist_en;
        forward_men_q <= rst_n ? forward_bist_men : 2'b00;
        forward_wen_q <= forward_bist_wen;
        forward_ren_q <= forward_bist_ren;
        forward_addr_q <= forward_bist_addr[7:0];
        forward_data_q <= forward_bist_data;
        forward_check_q <= rst_n && forward_bist_check;
        forward_bist_fail <= rst_n ? forward_fail_ram : 2'b00;
    end

    for (genvar i = 0; i < 2; i++) begin : forward_ram
        eq_sram_256x64 u_ram (
            .clk        (clk),
            .rst_n      (rst_n),
            .men        (1'b0),
            .wen        (1'b0),
            .ren        (1'b0),
            .addr       (8'd0),
            .din        (64'd0),
            .bm         (64'd0),
            .dout_q     (forward_dout[i]),
            .bist_en    (forward_en_q),
            .bist_men   (forward_men_q[i]),
            .bist_wen   (forward_wen_q),
            .bist_ren   (forward_ren_q),
            .bist_addr  (forward_addr_q),
            .bist_data  (forward_data_q),
            .bist_check (forward_check_q),
            .bist_fail  (forward_fail_ram[i])
        );
    end

    // ======================================================================
    // Runs
    // ======================================================================

    int errors = 0;

    task automatic fail(input string text);
        errors++;
        $display("BENCH FAIL %0t %s", $time, text);
    endtask

    // Enables low on both sides of every bist_en change, seen at the
    // controller, on top of the wrappers' own assertions
    logic en_last = 1'b0;
    logic any_men_last = 1'b0;
    logic any_men;

    assign any_men = |{sample_bist_men, param_bist_men, forward_bist_men, extrinsic_bist_men};

    always @(posedge clk) begin
        if (sample_bist_en != en_last && (any_men || any_men_last)) fail("enable rule broken");
        en_last <= sample_bist_en;
        any_men_last <= any_men;
    end

    initial begin
        logic [14:0] expected;
        int cycles;

        // With +bist_fault the macro models put one stuck bit into every
        // macro of BIST 0 and 1, so both runs must report all fifteen.
        expected = $test$plusargs("bist_fault") ? 15'h7FFF : 15'd0;

        #50;
        rst_raw = 1'b1;
        repeat (5) @(posedge clk);

        // Two runs, to show that a start clears the result
        for (int run = 0; run < 2; run++) begin
            @(negedge clk);
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
            if (!running) fail("not running after start");
            cycles = 1;
            while (!done && cycles < 100000) begin
                @(posedge clk);
                cycles++;
            end
            @(negedge clk);
            if (!done && cycles >= 100000) fail("BIST did not finish");
            if (result !== expected) fail($sformatf("result %b, expected %b", result, expected));
            @(negedge clk);
            if (running) fail("still running after done");
            $display("FIGURE bist_cycles %0d", cycles);
        end

        if (errors == 0) $display("BENCH PASS");
        $finish;
    end

    initial begin
        #5ms;
        fail("watchdog");
        $finish;
    end

endmodule
