// ==========================================================================
// bist_final_tb.sv : memory BIST on the timed final netlist
// ==========================================================================

`timescale 1ns/1ps

module bist_final_tb;

    // ----------------------------------------------------------------------
    // Register map
    // ----------------------------------------------------------------------
    localparam logic [11:0] ID_ADDRESS          = 12'h000;
    localparam logic [11:0] CTRL_ADDRESS        = 12'h004;
    localparam logic [11:0] TSC_ADDRESS         = 12'h00c;
    localparam logic [11:0] STATUS_ADDRESS      = 12'h018;
    localparam logic [11:0] IRQ_STATUS_ADDRESS  = 12'h01c;
    localparam logic [11:0] IRQ_ENABLE_ADDRESS  = 12'h020;
    localparam logic [11:0] OVERRUNS_ADDRESS    = 12'h024;
    localparam logic [11:0] BIST_RESULT_ADDRESS = 12'h030;

    localparam logic [31:0] ID_VALUE        = 32'h4245_5131;
    localparam logic [31:0] CTRL_ENABLE     = 32'h1;
    localparam logic [31:0] CTRL_BIST_START = 32'h2;
    localparam int          IRQ_BIST        = 4;

    // ----------------------------------------------------------------------
    // Clocks and limits
    // ----------------------------------------------------------------------
    localparam real CORE_PERIOD_NS = 8.333;
    localparam real FE_PERIOD_NS   = 38.461;
    localparam real APB_PERIOD_NS  = 20.0;

    // Inputs change a quarter period after their port clock edge, which is
    // after the clock tree's insertion delay and inside every port budget.
    localparam real APB_DRIVE_NS = APB_PERIOD_NS / 4.0;
    localparam real FE_DRIVE_NS  = FE_PERIOD_NS / 4.0;

    // March C- from start to done, quiesce of an idle block, request flops
    // and the pin synchronizer
    localparam int BIST_CYCLES       = 15_243;
    localparam int QUIESCE_CYCLES    = 4;
    localparam int BIST_SLACK_CYCLES = 8;
    localparam int PIN_SYNC_CYCLES   = 2;
    localparam int BIST_LIMIT        = 40_000;
    localparam int WATCHDOG_CYCLES   = 120_000;

    // Burst of the functional check after BIST: timeslot 1, index 2
    localparam int BURST_WORDS = 156;
    localparam int RAM_WORDS   = 256;

    // ----------------------------------------------------------------------
    // Design
    // ----------------------------------------------------------------------
    logic        clk_core = 1'b0;
    logic        clk_fe = 1'b0;
    logic        clk_apb = 1'b0;
    logic        rst_core_n = 1'b1;
    logic        rst_fe_n = 1'b1;
    logic        rst_apb_n = 1'b1;

    logic        fe_valid;
    logic        fe_ready;
    logic [47:0] fe_data;
    logic        fe_burst_start;
    logic        fe_slot;
    logic [1:0]  fe_burst_index;

    logic        dec_ext_valid;
    logic [31:0] dec_ext_data;
    logic        dec_ext_last;
    logic [7:0]  dec_ext_tag;
    logic        dec_apr_ready;

    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [11:0] apb_paddr;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        apb_irq;

    logic [7:0]  test_scan_out;
    logic        test_bist_en = 1'b0;
    logic        test_bist_done;
    logic        test_bist_fail;

    bhaktapur_eq dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .clk_fe         (clk_fe),
        .rst_fe_n       (rst_fe_n),
        .clk_apb        (clk_apb),
        .rst_apb_n      (rst_apb_n),
        .fe_valid       (fe_valid),
        .fe_ready       (fe_ready),
        .fe_data        (fe_data),
        .fe_burst_start (fe_burst_start),
        .fe_slot        (fe_slot),
        .fe_burst_index (fe_burst_index),
        .dec_ext_valid  (dec_ext_valid),
        .dec_ext_ready  (1'b1),
        .dec_ext_data   (dec_ext_data),
        .dec_ext_last   (dec_ext_last),
        .dec_ext_tag    (dec_ext_tag),
        .dec_apr_valid  (1'b0),
        .dec_apr_ready  (dec_apr_ready),
        .dec_apr_data   (32'd0),
        .dec_apr_last   (1'b0),
        .dec_apr_tag    (8'd0),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .apb_irq        (apb_irq),
        .test_mode      (1'b0),
        .test_scan_en   (1'b0),
        .test_scan_in   (8'd0),
        .test_scan_out  (test_scan_out),
        .test_bist_en   (test_bist_en),
        .test_bist_done (test_bist_done),
        .test_bist_fail (test_bist_fail)
    );

    tb_apb_master #(.DRIVE_NS(APB_DRIVE_NS)) u_apb (
        .clk     (clk_apb),
        .rst_n   (rst_apb_n),
        .psel    (apb_psel),
        .penable (apb_penable),
        .pwrite  (apb_pwrite),
        .paddr   (apb_paddr),
        .pwdata  (apb_pwdata),
        .prdata  (apb_prdata),
        .pready  (apb_pready),
        .pslverr (apb_pslverr)
    );

    tb_fe_driver #(.DRIVE_NS(FE_DRIVE_NS)) u_fe (
        .clk         (clk_fe),
        .rst_n       (rst_fe_n),
        .valid       (fe_valid),
        .ready       (fe_ready),
        .data        (fe_data),
        .burst_start (fe_burst_start),
        .slot        (fe_slot),
        .burst_index (fe_burst_index)
    );

    // The sample SRAM of the functional check and the macro with the stuck
    // bit, inside the kit's model
    `define BURST_RAM dut.\u_sample_bank/sample_ram[6].u_ram/u_macro .i_SRAM_1P_behavioral_bm_bist
`ifdef STUCK_BIT
    `define STUCK_RAM dut.\u_sample_bank/sample_ram[5].u_ram/u_macro .i_SRAM_1P_behavioral_bm_bist
    localparam logic [14:0] STUCK_RESULT = 15'h1 << 5;
`endif

    // ----------------------------------------------------------------------
    // Clocks
    // ----------------------------------------------------------------------
    always #(CORE_PERIOD_NS / 2.0) clk_core = !clk_core;

    // The other two clocks start at odd offsets to keep all three apart.
    initial begin
        #3.7;
        forever #(FE_PERIOD_NS / 2.0) clk_fe = !clk_fe;
    end

    initial begin
        #1.3;
        forever #(APB_PERIOD_NS / 2.0) clk_apb = !clk_apb;
    end

    longint cycle = 0;

    always @(posedge clk_core) cycle <= cycle + 1;

    // ----------------------------------------------------------------------
    // Reporting
    // ----------------------------------------------------------------------
    string corner = "unknown";
    string netlist = "unknown";
    string test_name = "clean";
    int    errors = 0;

    function automatic void fail(input string message);
        errors++;
        $display("BIST_FINAL FAIL [%s] %0.1f ns: %s", test_name, $realtime, message);
    endfunction

    function automatic void figure(input string message);
        $display("BIST_FINAL %s %s: %s", corner, test_name, message);
    endfunction

    function automatic int total_errors();
        return errors + u_apb.errors + u_fe.errors;
    endfunction

    task automatic end_run(input string reason);
        if (reason != "") begin
            fail(reason);
        end
        if (total_errors() == 0) begin
            $display("BIST_FINAL PASS %s %s on %s", corner, test_name, netlist);
        end else begin
            $display("BIST_FINAL FAIL %s %s: %0d errors", corner, test_name, total_errors());
        end
        $finish;
    endtask

    initial begin : watchdog
        repeat (WATCHDOG_CYCLES) @(posedge clk_core);
        end_run($sformatf("watchdog: run not finished after %0d clk_core cycles", WATCHDOG_CYCLES));
    end

    // ----------------------------------------------------------------------
    // Register access
    // ----------------------------------------------------------------------
    task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] unused;
        logic        error;
        logic        abandoned;

        u_apb.access(1'b1, address, value, unused, error, abandoned);
        if (error || abandoned) begin
            fail($sformatf("write of 0x%08x to 0x%03x: apb_pslverr %0d, abandoned %0d", value, address,
                           error, abandoned));
        end
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
        logic error;
        logic abandoned;

        u_apb.access(1'b0, address, '0, value, error, abandoned);
        if (error || abandoned) begin
            fail($sformatf("read of 0x%03x: apb_pslverr %0d, abandoned %0d", address, error, abandoned));
        end
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                   input logic [31:0] mask, input string label);
        logic [31:0] value;

        apb_read(address, value);
        if ((value & mask) !== (expected & mask)) begin
            fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x",
                           label, address, value, expected, mask));
        end
    endtask

    // ----------------------------------------------------------------------
    // Power-up
    // ----------------------------------------------------------------------
    // Resets start high for 1 ns, so that power-up gives them a falling
    // edge. Each is released a quarter period after an edge of its clock.
    task automatic power_up();
        #1;
        rst_core_n = 1'b0;
        rst_fe_n = 1'b0;
        rst_apb_n = 1'b0;
        repeat (6) @(posedge clk_apb);
        rst_apb_n <= #APB_DRIVE_NS 1'b1;
        repeat (3) @(posedge clk_fe);
        rst_fe_n <= #FE_DRIVE_NS 1'b1;
        repeat (10) @(posedge clk_core);
        rst_core_n <= #(CORE_PERIOD_NS / 4.0) 1'b1;
        repeat (4) @(posedge clk_apb);
        expect_register(ID_ADDRESS, ID_VALUE, 32'hffff_ffff, "ID after reset");
        expect_register(BIST_RESULT_ADDRESS, 32'h0, 32'hffff_ffff, "BIST_RESULT after reset");
        if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0) begin
            fail($sformatf("after reset: test_bist_done %b, test_bist_fail %b, expected 0 and 0",
                           test_bist_done, test_bist_fail));
        end
    endtask

    // ----------------------------------------------------------------------
    // BIST
    // ----------------------------------------------------------------------
    logic [14:0] expected_result = '0;
    longint      done_cycle;

    task automatic wait_done(input string label);
        int waited;

        waited = 0;
        while (test_bist_done !== 1'b1 && waited < BIST_LIMIT) begin
            @(posedge clk_core);
            waited++;
        end
        if (test_bist_done !== 1'b1) begin
            fail($sformatf("%s: test_bist_done not set within %0d clk_core cycles", label, BIST_LIMIT));
            done_cycle = -1;
        end else begin
            done_cycle = cycle;
        end
    endtask

    // The request reaches the core between first and last.
    task automatic check_length(input longint first, input longint last, input string label);
        longint shortest;
        longint longest;

        shortest = done_cycle - last;
        longest = done_cycle - first;
        if (done_cycle < 0) begin
            return;
        end
        figure($sformatf("%s: test_bist_done %0d to %0d clk_core cycles after the request", label,
                         shortest, longest));
        if (longest < longint'(BIST_CYCLES + QUIESCE_CYCLES)) begin
            fail($sformatf("%s: BIST ended %0d cycles after the request, shorter than %0d", label, longest,
                           BIST_CYCLES + QUIESCE_CYCLES));
        end
        if (shortest > longint'(BIST_CYCLES + QUIESCE_CYCLES + BIST_SLACK_CYCLES)) begin
            fail($sformatf("%s: BIST ended %0d cycles after the request, longer than %0d", label, shortest,
                           BIST_CYCLES + QUIESCE_CYCLES + BIST_SLACK_CYCLES));
        end
    endtask

    task automatic check_result(input string label);
        logic [31:0] result;
        logic [31:0] status;

        apb_read(BIST_RESULT_ADDRESS, result);
        apb_read(STATUS_ADDRESS, status);
        figure($sformatf("%s: BIST_RESULT 0x%04x, STATUS 0x%02x, test_bist_done %b, test_bist_fail %b", label,
                         result, status, test_bist_done, test_bist_fail));
        if (result !== 32'(expected_result)) begin
            fail($sformatf("%s: BIST_RESULT reads 0x%04x, expected 0x%04x", label, result, expected_result));
        end
        if ((status & 32'hf) !== (32'h4 | (32'(|expected_result) << 3))) begin
            fail($sformatf("%s: STATUS reads 0x%02x, expected done with fail %b", label, status,
                           |expected_result));
        end
        if (test_bist_fail !== |expected_result) begin
            fail($sformatf("%s: test_bist_fail is %b, expected %b", label, test_bist_fail, |expected_result));
        end
        expect_register(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_BIST, 32'hffff_ffff, label);
        apb_write(IRQ_STATUS_ADDRESS, 32'h3f);
    endtask

    task automatic pin_bist();
        longint request;
        int     waited;

        @(posedge clk_core);
        #(CORE_PERIOD_NS * 0.6);
        test_bist_en = 1'b1;
        request = cycle;
        waited = 0;
        while (test_bist_done !== 1'b0 && waited < 100) begin
            @(posedge clk_core);
            waited++;
        end
        if (test_bist_done !== 1'b0) begin
            fail("pin BIST: test_bist_done still high 100 cycles after test_bist_en rose");
        end
        expect_register(STATUS_ADDRESS, 32'h2, 32'hf, "pin BIST running");
        wait_done("pin BIST");
        check_length(request + PIN_SYNC_CYCLES, request + PIN_SYNC_CYCLES, "pin BIST");
        test_bist_en = 1'b0;
        repeat (20) @(posedge clk_core);
        if (test_bist_done !== 1'b1) begin
            fail("pin BIST: test_bist_done fell with test_bist_en");
        end
        check_result("pin BIST");
    endtask

    task automatic register_bist();
        longint request;
        longint taken;

        apb_write(IRQ_ENABLE_ADDRESS, 32'h1 << IRQ_BIST);
        request = cycle;
        apb_write(CTRL_ADDRESS, CTRL_BIST_START);
        taken = cycle;
        expect_register(STATUS_ADDRESS, 32'h2, 32'hf, "register BIST running");
        if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0) begin
            fail($sformatf("register BIST running: test_bist_done %b, test_bist_fail %b, expected both cleared",
                           test_bist_done, test_bist_fail));
        end
        wait_done("register BIST");
        check_length(request, taken, "register BIST");
        repeat (12) @(posedge clk_apb);
        if (apb_irq !== 1'b1) begin
            fail("register BIST: apb_irq low after BIST with IRQ_ENABLE.4");
        end
        check_result("register BIST");
        apb_write(IRQ_ENABLE_ADDRESS, 32'h0);
    endtask

    // ----------------------------------------------------------------------
    // Functional check after BIST
    // ----------------------------------------------------------------------
    // One burst through capture into sample_ram[6]. March C- leaves every
    // word at 0, so the words past the burst must still read 0.
    task automatic clean_burst(input string path);
        logic [47:0] words [BURST_WORDS];
        logic [47:0] stored;
        bit          cut;
        int          wrong;

        $readmemh(path, words);
        apb_write(TSC_ADDRESS, 32'h25);
        expect_register(TSC_ADDRESS, 32'h25, 32'hffff_ffff, "TSC after BIST");
        apb_write(CTRL_ADDRESS, CTRL_ENABLE);
        u_fe.send_burst(path, 1'b1, 2'd2, BURST_WORDS, cut);
        if (cut) begin
            fail("functional check: burst was cut");
        end
        repeat (40) @(posedge clk_core);
        expect_register(STATUS_ADDRESS, 32'h5 | (32'(|expected_result) << 3), 32'hf,
                        "functional check: busy with a captured burst");
        expect_register(OVERRUNS_ADDRESS, 32'h0, 32'hffff_ffff, "functional check");

        wrong = 0;
        for (int address = 0; address < RAM_WORDS; address++) begin
            stored = `BURST_RAM.memory[address];
            if (stored !== ((address < BURST_WORDS) ? words[address] : 48'h0)) begin
                if (wrong < 5) begin
                    fail($sformatf("functional check: sample_ram[6] word %0d holds 0x%012x, expected 0x%012x",
                                   address, stored, (address < BURST_WORDS) ? words[address] : 48'h0));
                end
                wrong++;
            end
        end
        figure($sformatf("functional check: %0d of %0d words of sample_ram[6] as expected, %0d words taken",
                         RAM_WORDS - wrong, RAM_WORDS, u_fe.words_taken));
        if (wrong > 0) begin
            fail($sformatf("functional check: %0d words of sample_ram[6] wrong", wrong));
        end
    endtask

    // ----------------------------------------------------------------------
    // Main
    // ----------------------------------------------------------------------
    string burst_path;
    logic [31:0] forced_result;

    initial begin : main
        void'($value$plusargs("corner=%s", corner));
        void'($value$plusargs("netlist=%s", netlist));
        if (!$value$plusargs("burst=%s", burst_path)) begin
            burst_path = "tests/cases/bist/burst_1_0.hex";
        end

`ifdef STUCK_BIT
        // Word 200 bit 17 of sample_ram[5] reads 1.
        test_name = "stuck";
        `STUCK_RAM.stuck_enable = 1'b1;
        `STUCK_RAM.stuck_address = 200;
        `STUCK_RAM.stuck_bit = 17;
        `STUCK_RAM.stuck_value = 1'b1;
        expected_result = STUCK_RESULT;
`endif
        // A wrong expectation, for the bench's own self-test
        if ($value$plusargs("expect_result=%h", forced_result)) begin
            expected_result = forced_result[14:0];
        end
        $display("run %s, %s corner, netlist %s, expected BIST_RESULT 0x%04x", test_name, corner, netlist,
                 expected_result);

        power_up();
        pin_bist();
`ifndef STUCK_BIT
        register_bist();
`endif
        clean_burst(burst_path);
        end_run("");
    end

endmodule
