// ==========================================================================
// eq_front_tb.sv : estimator and whitening unit testbench
// ==========================================================================

`timescale 1ns/1ps

module eq_front_tb;

    // ======================================================================
    // Clock, reset and options
    // ======================================================================

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   stall_percent = 0;
    string vector_folder = "build/front/vectors";

    always #4.1665 clk = !clk;

    // ======================================================================
    // Device
    // ======================================================================

    logic        start;
    logic        start_slot;
    logic [3:0]  start_present;
    logic [2:0]  start_tsc;
    logic        done;
    logic        done_modulation;
    logic        busy;
    logic        fr_en;
    logic        fr_write;
    logic [2:0]  fr_buffer;
    logic [7:0]  fr_addr;
    logic [47:0] fr_wdata;
    logic [47:0] fr_rdata;
    logic        param_req;
    logic [5:0]  param_addr;
    logic [63:0] param_wdata;
    logic        param_grant;
    logic        tr_en;
    logic [5:0]  tr_addr;
    logic [63:0] tr_rdata;
    logic [0:0]  bist_fail;

    eq_chest u_dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (start),
        .start_slot      (start_slot),
        .start_present   (start_present),
        .start_tsc       (start_tsc),
        .done            (done),
        .done_modulation (done_modulation),
        .busy            (busy),
        .fr_en           (fr_en),
        .fr_write        (fr_write),
        .fr_buffer       (fr_buffer),
        .fr_addr         (fr_addr),
        .fr_wdata        (fr_wdata),
        .fr_rdata        (fr_rdata),
        .param_req       (param_req),
        .param_addr      (param_addr),
        .param_wdata     (param_wdata),
        .param_grant     (param_grant)
    );

    eq_param_bank u_param_bank (
        .clk        (clk),
        .rst_n      (rst_n),
        .tr_en      (tr_en),
        .tr_addr    (tr_addr),
        .tr_rdata   (tr_rdata),
        .fr_req     (param_req),
        .fr_addr    (param_addr),
        .fr_wdata   (param_wdata),
        .fr_grant   (param_grant),
        .bist_en    (1'b0),
        .bist_men   (1'b0),
        .bist_wen   (1'b0),
        .bist_ren   (1'b0),
        .bist_addr  (9'd0),
        .bist_data  (1'b0),
        .bist_check (1'b0),
        .bist_fail  (bist_fail)
    );

    // ======================================================================
    // Sample bank
    // ======================================================================

    // Three-cycle read latency of the bank's front port: macro output, pin
    // register and select register
    logic [47:0] bank [8][256];
    logic [47:0] read_stage;
    logic [47:0] pin_stage;

    always_ff @(posedge clk) begin
        if (fr_en && fr_write) begin
            bank[fr_buffer][fr_addr] <= fr_wdata;
        end
        read_stage <= bank[fr_buffer][fr_addr];
        pin_stage <= read_stage;
        fr_rdata <= pin_stage;
    end

    // ======================================================================
    // Trellis parameter reads
    // ======================================================================

    // Driven on the falling edge so that the macro model sees settled inputs
    logic readback = 1'b0;
    logic [5:0] readback_addr = '0;

    always @(negedge clk) begin
        if (readback) begin
            tr_en <= 1'b1;
            tr_addr <= readback_addr;
        end else begin
            tr_en <= ($urandom_range(99) < stall_percent);
            tr_addr <= 6'($urandom);
        end
    end

    // ======================================================================
    // Cases
    // ======================================================================

    logic [47:0] samples [1024];
    logic [47:0] expected [1024];
    logic [63:0] params [32];
    logic [15:0] config_words [5];
    logic [7:0]  case_count [1];
    int errors = 0;
    int cycles;
    int block_cycles_max = 0;

    task automatic run_case(input int number);
        int buffer;
        int bursts;
        logic [2:0] tsc;
        logic [3:0] present;
        logic slot;
        logic modulation;
        int model_cycles;

        $readmemh($sformatf("%s/case%0d_config.hex", vector_folder, number), config_words);
        $readmemh($sformatf("%s/case%0d_samples.hex", vector_folder, number), samples);
        $readmemh($sformatf("%s/case%0d_expected.hex", vector_folder, number), expected);
        $readmemh($sformatf("%s/case%0d_params.hex", vector_folder, number), params);
        tsc = config_words[0][2:0];
        present = config_words[1][3:0];
        slot = config_words[2][0];
        modulation = config_words[3][0];
        model_cycles = int'(config_words[4]);

        // Load the block's buffers
        for (int b = 0; b < 4; b++) begin
            for (int address = 0; address < 256; address++) begin
                bank[4 * slot + b][address] = samples[256 * b + address];
            end
        end

        // Run
        @(posedge clk);
        start <= 1'b1;
        start_slot <= slot;
        start_present <= present;
        start_tsc <= tsc;
        @(posedge clk);
        start <= 1'b0;
        cycles = 0;
        while (!done) begin
            @(posedge clk);
            cycles++;
            if (cycles > 200000) begin
                $display("BENCH FAIL case %0d: no done", number);
                $finish;
            end
        end
        bursts = 0;
        for (int b = 0; b < 4; b++) begin
            bursts += int'(present[b]);
        end
        if ((bursts == 4) && (cycles > block_cycles_max)) begin
            block_cycles_max = cycles;
        end

        // The model's cycles hold without stalls, and trellis reads can only
        // add to them.
        if ((stall_percent == 0) ? (cycles != model_cycles) : (cycles < model_cycles)) begin
            $display("case %0d: %0d cycles from start to done, the model gives %0d", number, cycles, model_cycles);
            errors++;
        end

        if (done_modulation !== modulation) begin
            $display("case %0d: modulation %0d, expected %0d", number, done_modulation, modulation);
            errors++;
        end

        // Whitened samples in place
        for (int b = 0; b < 4; b++) begin
            buffer = 4 * slot + b;
            for (int address = 0; address < 156; address++) begin
                if (bank[buffer][address] !== expected[256 * b + address]) begin
                    if (errors < 20) begin
                        $display("case %0d burst %0d symbol %0d: %h, expected %h", number, b, address,
                                 bank[buffer][address], expected[256 * b + address]);
                    end
                    errors++;
                end
            end
        end

        // Parameter words through the trellis port, data two cycles on
        @(posedge clk);
        readback = 1'b1;
        for (int word = 0; word < 32 + 2; word++) begin
            readback_addr = 6'({slot, 5'(word)});
            @(negedge clk);
            if (word >= 2) begin
                if (tr_rdata !== params[word - 2]) begin
                    if (errors < 20) begin
                        $display("case %0d param %0d: %h, expected %h", number, word - 2, tr_rdata, params[word - 2]);
                    end
                    errors++;
                end
            end
            @(posedge clk);
        end
        readback = 1'b0;
        $display("case %0d: %0d cycles, %0d bursts, modulation %0d, errors so far %0d", number, cycles, bursts,
                 done_modulation, errors);
    endtask

    initial begin
        if ($value$plusargs("stall=%d", stall_percent)) begin
            $display("trellis reads on %0d%% of cycles", stall_percent);
        end
        if ($value$plusargs("vectors=%s", vector_folder)) begin
            $display("vectors from %s", vector_folder);
        end
        $readmemh($sformatf("%s/case_count.hex", vector_folder), case_count);
        if ($isunknown(case_count[0]) || case_count[0] == 8'd0) begin
            $display("BENCH FAIL no cases in %s", vector_folder);
            $finish;
        end
        start = 1'b0;
        start_slot = 1'b0;
        start_present = '0;
        start_tsc = '0;
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (5) @(posedge clk);
        for (int number = 0; number < int'(case_count[0]); number++) begin
            run_case(number);
        end
        $display("FIGURE cycles %0d", block_cycles_max);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
