// ==========================================================================
// tb_eq_trellis.sv : trellis unit bench against model vectors
// ==========================================================================

`timescale 1ns / 1ps

module tb_eq_trellis;

    localparam int CASES = 18;
    localparam int CASE_LINES = 5 + 156 + 8 + 512 + 512;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        start = 1'b0;
    logic        start_slot = 1'b0;
    logic [1:0]  start_burst = '0;
    logic        start_modulation = 1'b0;
    logic        start_apriori = 1'b0;
    logic        start_present = 1'b0;
    logic        done;
    logic        busy;
    logic        tr_en;
    logic [2:0]  tr_buffer;
    logic [7:0]  tr_addr;
    logic [47:0] tr_rdata;
    logic        param_en;
    logic [5:0]  param_addr;
    logic [63:0] param_rdata;
    logic        ext_we;
    logic        ext_slot;
    logic [1:0]  ext_burst;
    logic [8:0]  ext_addr;
    logic [7:0]  ext_llr;
    logic        apr_re;
    logic        apr_slot;
    logic [1:0]  apr_burst;
    logic [8:0]  apr_addr;
    logic [7:0]  apr_llr;
    logic [1:0]  bist_fail;

    logic [63:0] vectors [CASES * CASE_LINES];
    logic [47:0] sample_mem [8][256];
    logic [63:0] param_mem [64];
    logic [7:0]  apriori_mem [512];
    logic [7:0]  expected [512];
    logic [7:0]  written [512];
    int          write_count [512];

    // Memory models
    // The sample bank returns a read three cycles after tr_en (macro, pin
    // register, select register), the others two. +sample_latency=N moves
    // the sample read to N cycles (2 to 4), which the bench must reject.
    int          sample_latency = 3;
    logic [47:0] tr_stage [4];
    logic [63:0] param_stage;
    logic [7:0]  apr_stage;
    logic        apr_wrong_target;

    always #4.1667 clk = ~clk;

    eq_trellis dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .start            (start),
        .start_slot       (start_slot),
        .start_burst      (start_burst),
        .start_modulation (start_modulation),
        .start_apriori    (start_apriori),
        .start_present    (start_present),
        .done             (done),
        .busy             (busy),
        .tr_en            (tr_en),
        .tr_buffer        (tr_buffer),
        .tr_addr          (tr_addr),
        .tr_rdata         (tr_rdata),
        .param_en         (param_en),
        .param_addr       (param_addr),
        .param_rdata      (param_rdata),
        .ext_we           (ext_we),
        .ext_slot         (ext_slot),
        .ext_burst        (ext_burst),
        .ext_addr         (ext_addr),
        .ext_llr          (ext_llr),
        .apr_re           (apr_re),
        .apr_slot         (apr_slot),
        .apr_burst        (apr_burst),
        .apr_addr         (apr_addr),
        .apr_llr          (apr_llr),
        .bist_en          (1'b0),
        .bist_men         (2'b00),
        .bist_wen         (1'b0),
        .bist_ren         (1'b0),
        .bist_addr        (9'd0),
        .bist_data        (1'b0),
        .bist_check       (1'b0),
        .bist_fail        (bist_fail)
    );

    always_ff @(posedge clk) begin
        tr_stage[0] <= tr_en ? sample_mem[tr_buffer][tr_addr] : 48'hx;
        for (int s = 1; s < 4; s++) begin
            tr_stage[s] <= tr_stage[s - 1];
        end
        param_stage <= param_en ? param_mem[param_addr] : 64'hx;
        param_rdata <= param_stage;
        apr_stage <= apr_re ? apriori_mem[apr_addr] : 8'hx;
        apr_llr <= apr_stage;
    end

    assign tr_rdata = tr_stage[sample_latency - 1];

    always_ff @(posedge clk) begin
        if (ext_we) begin
            written[ext_addr] <= ext_llr;
            write_count[ext_addr] <= write_count[ext_addr] + 1;
        end
    end

    always_ff @(posedge clk) begin
        if ((ext_we && ((ext_slot != start_slot) || (ext_burst != start_burst)))
            || (apr_re && ((apr_slot != start_slot) || (apr_burst != start_burst)))
            || (tr_en && (tr_buffer != {start_slot, start_burst}))) begin
            apr_wrong_target <= 1'b1;
        end
    end

    initial begin
        int errors;
        int cycles;
        int base;
        int count;
        errors = 0;
        apr_wrong_target = 1'b0;
        if ($value$plusargs("sample_latency=%d", sample_latency)) begin
            $display("sample reads valid %0d cycles after tr_en", sample_latency);
        end
        if (sample_latency < 2 || sample_latency > 4) begin
            $display("BENCH FAIL sample_latency %0d outside 2 to 4", sample_latency);
            $finish;
        end
        $readmemh("build/trellis/trellis_cases.hex", vectors);
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);

        // The last run repeats case 1 after a reset in the middle of a pass
        for (int run = 0; run <= CASES; run++) begin
            int case_errors;
            int n;
            n = (run == CASES) ? 1 : run;
            base = n * CASE_LINES;
            start_modulation = vectors[base][0];
            start_present = vectors[base + 1][0];
            start_apriori = vectors[base + 2][0];
            start_slot = vectors[base + 3][0];
            start_burst = vectors[base + 4][1:0];
            count = start_modulation ? 348 : 116;
            for (int b = 0; b < 8; b++) begin
                for (int a = 0; a < 256; a++) begin
                    sample_mem[b][a] = 48'hx;
                end
            end
            for (int a = 0; a < 156; a++) begin
                sample_mem[{start_slot, start_burst}][a] = vectors[base + 5 + a][47:0];
            end
            for (int a = 0; a < 64; a++) begin
                param_mem[a] = 64'hx;
            end
            for (int w = 0; w < 8; w++) begin
                param_mem[{start_slot, start_burst, 3'(w)}] = vectors[base + 161 + w];
            end
            for (int a = 0; a < 512; a++) begin
                apriori_mem[a] = (a < count) ? vectors[base + 169 + a][7:0] : 8'hx;
                expected[a] = vectors[base + 681 + a][7:0];
                write_count[a] = 0;
            end

            if (run == CASES) begin
                @(posedge clk);
                start <= 1'b1;
                @(posedge clk);
                start <= 1'b0;
                repeat (3000) @(posedge clk);
                rst_n <= 1'b0;
                repeat (2) @(posedge clk);
                rst_n <= 1'b1;
                if (busy) begin
                    $display("busy after reset");
                    errors++;
                end
                for (int a = 0; a < 512; a++) begin
                    write_count[a] = 0;
                end
            end

            @(posedge clk);
            start <= 1'b1;
            @(posedge clk);
            start <= 1'b0;
            cycles = 1;
            while (!done) begin
                @(posedge clk);
                cycles++;
                if (cycles > 20000) begin
                    $display("BENCH FAIL case %0d: no done", n);
                    $finish;
                end
            end
            @(posedge clk);

            case_errors = 0;
            for (int a = 0; a < count; a++) begin
                if ((write_count[a] != 1) || (written[a] != expected[a])) begin
                    if (case_errors < 8) begin
                        $display("case %0d word %0d: got %0d (%0d writes), expected %0d", n, a,
                                 $signed(written[a]), write_count[a], $signed(expected[a]));
                    end
                    case_errors++;
                end
            end
            $display("case %0d modulation %0d present %0d apriori %0d: %0d cycles, %0d mismatches",
                     n, start_modulation, start_present, start_apriori, cycles, case_errors);
            errors += case_errors;
        end

        if (apr_wrong_target) begin
            $display("wrong slot or burst on a port");
            errors++;
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d mismatches", errors);
        end
        $finish;
    end

endmodule
