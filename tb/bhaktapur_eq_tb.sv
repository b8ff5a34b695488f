// ==========================================================================
// bhaktapur_eq_tb.sv : Bhaktapur-EQ top-level self-checking testbench
// ==========================================================================

module bhaktapur_eq_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ----------------------------------------------------------------------
    // Register map
    // ----------------------------------------------------------------------
    localparam logic [11:0] ID_ADDRESS          = 12'h000;
    localparam logic [11:0] CTRL_ADDRESS        = 12'h004;
    localparam logic [11:0] ITERATIONS_ADDRESS  = 12'h008;
    localparam logic [11:0] TSC_ADDRESS         = 12'h00c;
    localparam logic [11:0] DEC_TIMEOUT_ADDRESS = 12'h010;
    localparam logic [11:0] BLOCK_WAIT_ADDRESS  = 12'h014;
    localparam logic [11:0] STATUS_ADDRESS      = 12'h018;
    localparam logic [11:0] IRQ_STATUS_ADDRESS  = 12'h01c;
    localparam logic [11:0] IRQ_ENABLE_ADDRESS  = 12'h020;
    localparam logic [11:0] OVERRUNS_ADDRESS    = 12'h024;
    localparam logic [11:0] TIMEOUTS_ADDRESS    = 12'h028;
    localparam logic [11:0] DISCARDS_ADDRESS    = 12'h02c;
    localparam logic [11:0] BIST_RESULT_ADDRESS = 12'h030;
    localparam logic [11:0] PASS_CYCLES_ADDRESS = 12'h034;
    localparam logic [11:0] ERASURES_ADDRESS    = 12'h038;
    localparam int          REGISTER_COUNT      = 15;

    localparam logic [31:0] ID_VALUE            = 32'h4245_5131;
    localparam logic [31:0] ITERATIONS_RESET    = 32'd3;
    localparam logic [31:0] DEC_TIMEOUT_RESET   = 32'd300000;
    localparam logic [31:0] BLOCK_WAIT_RESET    = 32'd700000;

    localparam logic [31:0] CTRL_ENABLE         = 32'h1;
    localparam logic [31:0] CTRL_BIST_START     = 32'h2;

    localparam int IRQ_OVERRUN  = 2;
    localparam int IRQ_TIMEOUT  = 3;
    localparam int IRQ_BIST     = 4;
    localparam int IRQ_DISCARD  = 5;

    // ----------------------------------------------------------------------
    // Clocks and limits
    // ----------------------------------------------------------------------
    localparam real FE_PERIOD_NS  = 38.461;
    localparam real APB_PERIOD_NS = 20.0;
    localparam real FOREVER_NS    = 1.0e12;

    localparam int     WATCHDOG_CYCLES = 2_000_000;
    localparam int     ERROR_LIMIT     = 20;
    localparam int     PASS_LIMIT_8PSK = 80_000;
    localparam int     PASS_LIMIT_GMSK = 30_000;
    localparam int     BURST_PASS_8PSK = 9_063;
    localparam int     BURST_PASS_GMSK = 1_203;
    localparam int     BIST_LIMIT      = 600_000;

    // BIST run from start to done, quiesce of an idle block, flops of the
    // request edge, start pulse and result, and the pin synchronizer
    localparam int     BIST_CYCLES       = 15_243;
    localparam int     QUIESCE_CYCLES    = 4;
    localparam int     BIST_SLACK_CYCLES = 8;
    localparam int     PIN_SYNC_CYCLES   = 2;

    // Estimation and whitening at the ports: the pass-0 latency less the
    // pass-1 latency is the model's front cycles plus this hand-over, which
    // moves by one cycle with the phase at which the last sample word
    // crosses from clk_fe.
    localparam int     FRONT_HANDOVER_CYCLES = 8;

    // Inputs of the block change 1 ns after the clock edge, because clock
    // gates and muxes inside it put its flip-flops a delta cycle behind
    // the port clock.
    localparam realtime DRIVE_NS        = 1.0;

    // ----------------------------------------------------------------------
    // Design ports
    // ----------------------------------------------------------------------
    logic        clk_core;
    logic        rst_core_n;
    logic        clk_fe;
    logic        rst_fe_n;
    logic        clk_apb;
    logic        rst_apb_n;

    logic        fe_valid;
    logic        fe_ready;
    logic [47:0] fe_data;
    logic        fe_burst_start;
    logic        fe_slot;
    logic [1:0]  fe_burst_index;

    logic        dec_ext_valid;
    logic        dec_ext_ready;
    logic [31:0] dec_ext_data;
    logic        dec_ext_last;
    logic [7:0]  dec_ext_tag;
    logic        dec_apr_valid;
    logic        dec_apr_ready;
    logic [31:0] dec_apr_data;
    logic        dec_apr_last;
    logic [7:0]  dec_apr_tag;

    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [11:0] apb_paddr;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        apb_irq;

    logic        test_mode;
    logic        test_scan_en;
    logic [7:0]  test_scan_in;
    logic [7:0]  test_scan_out;
    logic        test_bist_en;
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
        .dec_ext_ready  (dec_ext_ready),
        .dec_ext_data   (dec_ext_data),
        .dec_ext_last   (dec_ext_last),
        .dec_ext_tag    (dec_ext_tag),
        .dec_apr_valid  (dec_apr_valid),
        .dec_apr_ready  (dec_apr_ready),
        .dec_apr_data   (dec_apr_data),
        .dec_apr_last   (dec_apr_last),
        .dec_apr_tag    (dec_apr_tag),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_paddr      (apb_paddr),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .apb_irq        (apb_irq),
        .test_mode      (test_mode),
        .test_scan_en   (test_scan_en),
        .test_scan_in   (test_scan_in),
        .test_scan_out  (test_scan_out),
        .test_bist_en   (test_bist_en),
        .test_bist_done (test_bist_done),
        .test_bist_fail (test_bist_fail)
    );

    tb_apb_master u_apb (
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

    tb_fe_driver u_fe (
        .clk         (clk_fe),
        .rst_n       (rst_fe_n),
        .valid       (fe_valid),
        .ready       (fe_ready),
        .data        (fe_data),
        .burst_start (fe_burst_start),
        .slot        (fe_slot),
        .burst_index (fe_burst_index)
    );

    tb_decoder u_decoder (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .ext_valid (dec_ext_valid),
        .ext_ready (dec_ext_ready),
        .ext_data  (dec_ext_data),
        .ext_last  (dec_ext_last),
        .ext_tag   (dec_ext_tag),
        .apr_valid (dec_apr_valid),
        .apr_ready (dec_apr_ready),
        .apr_data  (dec_apr_data),
        .apr_last  (dec_apr_last),
        .apr_tag   (dec_apr_tag)
    );

    tb_bit_check u_bit_check (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .ext_valid (dec_ext_valid),
        .ext_ready (dec_ext_ready),
        .ext_data  (dec_ext_data),
        .ext_last  (dec_ext_last),
        .ext_tag   (dec_ext_tag)
    );

    tb_reset_checker u_reset_checker (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .clk_fe         (clk_fe),
        .rst_fe_n       (rst_fe_n),
        .clk_apb        (clk_apb),
        .rst_apb_n      (rst_apb_n),
        .fe_ready       (fe_ready),
        .dec_ext_valid  (dec_ext_valid),
        .dec_apr_ready  (dec_apr_ready),
        .apb_irq        (apb_irq),
        .test_bist_done (test_bist_done),
        .test_bist_fail (test_bist_fail)
    );

    // ----------------------------------------------------------------------
    // Clocks
    // ----------------------------------------------------------------------
    real core_period_ns = 8.333;

    initial begin
        clk_core = 1'b0;
        void'($value$plusargs("period_ns=%f", core_period_ns));
        forever begin
            #(core_period_ns / 2.0);
            clk_core = ~clk_core;
        end
    end

    // The other two clocks start at odd offsets to keep all three apart.
    initial begin
        clk_fe = 1'b0;
        #3.7;
        forever begin
            #(FE_PERIOD_NS / 2.0);
            clk_fe = ~clk_fe;
        end
    end

    initial begin
        clk_apb = 1'b0;
        #1.3;
        forever begin
            #(APB_PERIOD_NS / 2.0);
            clk_apb = ~clk_apb;
        end
    end

    // ----------------------------------------------------------------------
    // Reporting
    // ----------------------------------------------------------------------
    string test_name = "";
    string case_root = "";
    string case_directory = "";
    int    seed = 1;
    int    errors = 0;

    function automatic void fail(input string message);
        errors++;
        $display("BENCH FAIL [%s] %0.1f ns: %s", test_name, $realtime, message);
    endfunction

    function automatic void note(input string message);
        $display("note [%s] %0.1f ns: %s", test_name, $realtime, message);
    endfunction

    function automatic int total_errors();
        return errors + u_apb.errors + u_fe.errors + u_decoder.errors + u_reset_checker.errors
               + tb_checks::failures;
    endfunction

    function automatic void end_run(input string reason);
        int total;

        total = total_errors();
        $display("run %s: %0d transfers, %0d returns, %0d APB accesses, %0d reset checks",
                 test_name, u_decoder.transfers_seen, u_decoder.returns_sent, u_apb.accesses,
                 u_reset_checker.checks);
        if (reason != "") begin
            $display("BENCH FAIL [%s] %0.1f ns: %s", test_name, $realtime, reason);
        end
        if (total == 0 && reason == "") begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in run %s", total, test_name);
        end
        $finish;
    endfunction

    initial begin : watchdog
        repeat (WATCHDOG_CYCLES) @(posedge clk_core);
        end_run($sformatf("watchdog: run not finished after %0d clk_core cycles", WATCHDOG_CYCLES));
    end

    initial begin : error_limit
        forever begin
            repeat (256) @(posedge clk_core);
            if (total_errors() >= ERROR_LIMIT) begin
                end_run($sformatf("stopped after %0d errors", total_errors()));
            end
        end
    end

    function automatic string register_name(input logic [11:0] address);
        case ({address[11:2], 2'b00})
            ID_ADDRESS:          return "ID";
            CTRL_ADDRESS:        return "CTRL";
            ITERATIONS_ADDRESS:  return "ITERATIONS";
            TSC_ADDRESS:         return "TSC";
            DEC_TIMEOUT_ADDRESS: return "DEC_TIMEOUT";
            BLOCK_WAIT_ADDRESS:  return "BLOCK_WAIT";
            STATUS_ADDRESS:      return "STATUS";
            IRQ_STATUS_ADDRESS:  return "IRQ_STATUS";
            IRQ_ENABLE_ADDRESS:  return "IRQ_ENABLE";
            OVERRUNS_ADDRESS:    return "OVERRUNS";
            TIMEOUTS_ADDRESS:    return "TIMEOUTS";
            DISCARDS_ADDRESS:    return "DISCARDS";
            BIST_RESULT_ADDRESS: return "BIST_RESULT";
            PASS_CYCLES_ADDRESS: return "PASS_CYCLES";
            ERASURES_ADDRESS:    return "ERASURES";
            default:             return $sformatf("address 0x%03x", address);
        endcase
    endfunction

    // ----------------------------------------------------------------------
    // Register access
    // ----------------------------------------------------------------------
    task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] unused;
        logic        error;
        logic        abandoned;

        u_apb.access(1'b1, address, value, unused, error, abandoned);
        if (abandoned) begin
            fail($sformatf("write of 0x%08x to %s was abandoned", value, register_name(address)));
        end else if (error) begin
            fail($sformatf("write of 0x%08x to %s completed with apb_pslverr", value, register_name(address)));
        end
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
        logic error;
        logic abandoned;

        u_apb.access(1'b0, address, '0, value, error, abandoned);
        if (abandoned) begin
            fail($sformatf("read of %s was abandoned", register_name(address)));
        end else if (error) begin
            fail($sformatf("read of %s completed with apb_pslverr", register_name(address)));
        end
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                   input logic [31:0] mask, input string label);
        logic [31:0] value;

        apb_read(address, value);
        if ((value & mask) !== (expected & mask)) begin
            fail($sformatf("%s: %s reads 0x%08x, expected 0x%08x under mask 0x%08x",
                           label, register_name(address), value, expected, mask));
        end
    endtask

    task automatic expect_error_access(input logic write, input logic [11:0] address, input string label);
        logic [31:0] value;
        logic        error;
        logic        abandoned;
        string       kind;

        kind = "read";
        if (write) begin
            kind = "write";
        end
        u_apb.access(write, address, 32'hffff_ffff, value, error, abandoned);
        if (abandoned) begin
            fail($sformatf("%s: %s of %s was abandoned", label, kind, register_name(address)));
        end else if (!error) begin
            fail($sformatf("%s: %s of %s completed without apb_pslverr", label, kind,
                           register_name(address)));
        end else if (!write && value !== 32'h0) begin
            fail($sformatf("%s: failed read of %s returned 0x%08x, expected 0", label,
                           register_name(address), value));
        end
    endtask

    function automatic logic [31:0] reset_value(input logic [11:0] address);
        case (address)
            ID_ADDRESS:          return ID_VALUE;
            ITERATIONS_ADDRESS:  return ITERATIONS_RESET;
            DEC_TIMEOUT_ADDRESS: return DEC_TIMEOUT_RESET;
            BLOCK_WAIT_ADDRESS:  return BLOCK_WAIT_RESET;
            default:             return 32'h0;
        endcase
    endfunction

    task automatic expect_reset_values(input string label);
        for (int i = 0; i < REGISTER_COUNT; i++) begin
            expect_register(12'(4 * i), reset_value(12'(4 * i)), 32'hffff_ffff, label);
        end
    endtask

    // Waits a few clk_apb cycles for the interrupt to cross, then compares.
    task automatic expect_irq_pin(input logic expected, input string label);
        int waited;

        waited = 0;
        while (apb_irq !== expected && waited < 12) begin
            @(posedge clk_apb);
            waited++;
        end
        if (apb_irq !== expected) begin
            fail($sformatf("%s: apb_irq is %0d, expected %0d", label, apb_irq, expected));
        end
    endtask

    task automatic check_irq_pin(input string label);
        logic [31:0] status;
        logic [31:0] enable;

        apb_read(IRQ_STATUS_ADDRESS, status);
        apb_read(IRQ_ENABLE_ADDRESS, enable);
        expect_irq_pin(|(status[5:0] & enable[5:0]), label);
    endtask

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------
    // Resets start high for 1 ns, so that power-up gives them a falling
    // edge. Each is released 1 ns after a rising edge of its own clock.
    task automatic assert_all_resets();
        rst_core_n = 1'b1;
        rst_fe_n = 1'b1;
        rst_apb_n = 1'b1;
        #1;
        rst_core_n = 1'b0;
        rst_fe_n = 1'b0;
        rst_apb_n = 1'b0;
    endtask

    task automatic release_core();
        @(posedge clk_core);
        rst_core_n <= #DRIVE_NS 1'b1;
    endtask

    task automatic release_fe();
        @(posedge clk_fe);
        rst_fe_n <= #DRIVE_NS 1'b1;
    endtask

    task automatic release_apb();
        @(posedge clk_apb);
        rst_apb_n <= #DRIVE_NS 1'b1;
    endtask

    task automatic power_up();
        assert_all_resets();
        repeat (6) @(posedge clk_apb);
        release_apb();
        repeat (3) @(posedge clk_fe);
        release_fe();
        repeat (10) @(posedge clk_core);
        release_core();
        repeat (4) @(posedge clk_apb);
    endtask

    // ----------------------------------------------------------------------
    // Case blocks
    // ----------------------------------------------------------------------
    int          slot_blocks [2] = '{0, 0};
    logic [31:0] tsc_register = '0;
    logic [3:0]  long_bursts = 4'h0;
    logic [5:0]  irq_expected = '0;

    // With +bist_fault, BIST k finds bit 4k of the top word of each macro
    // stuck at 1 wherever the macro is wider than 4k.
    localparam int BIST_WALK_COUNT = 16;

    bit          bist_fault_walk = 1'b0;
    int          bist_count = 0;
    logic [14:0] bist_result = '0;
    longint      bist_done_cycle = -1;
    longint      request_cycle;
    longint      taken_cycle;

    always @(negedge rst_core_n) begin
        bist_result = '0;
    end

    function automatic int slot_of(input int n);
        return int'(u_decoder.block_slot(n));
    endfunction

    function automatic int erasures_of(input int n);
        logic [3:0] present;

        present = u_decoder.block_present(n);
        return 4 - (int'(present[0]) + int'(present[1]) + int'(present[2]) + int'(present[3]));
    endfunction

    function automatic int pass_limit(input int n);
        return u_decoder.block_mod(n) ? PASS_LIMIT_8PSK : PASS_LIMIT_GMSK;
    endfunction

    function automatic string burst_path(input int n, input int burst);
        return $sformatf("%sburst_%0d_%0d.hex", case_directory, n, burst);
    endfunction

    function automatic bit require_blocks(input int count);
        if (u_decoder.block_total < count) begin
            fail($sformatf("case %s holds %0d blocks, the run needs %0d", case_directory,
                           u_decoder.block_total, count));
            return 1'b0;
        end
        return 1'b1;
    endfunction

    task automatic configure_block(input int n);
        int slot;

        slot = slot_of(n);
        tsc_register[4 * slot +: 3] = u_decoder.block_tsc(n);
        apb_write(TSC_ADDRESS, tsc_register);
        apb_write(ITERATIONS_ADDRESS, 32'(u_decoder.block_iterations(n)));
    endtask

    // A block is armed, and takes the next block count of its timeslot,
    // when the last of its bursts starts.
    task automatic send_block(input int n, input logic [3:0] bursts, input int mode);
        int last;
        bit cut;

        last = 0;
        for (int b = 0; b < 4; b++) begin
            if (bursts[b]) begin
                last = b;
            end
        end
        for (int b = 0; b < 4; b++) begin
            if (bursts[b]) begin
                if (b == last) begin
                    u_decoder.arm(n, slot_blocks[slot_of(n)], mode);
                    slot_blocks[slot_of(n)]++;
                end
                u_fe.send_burst(burst_path(n, b), 1'(slot_of(n)), 2'(b), long_bursts[b] ? 157 : 156, cut);
                if (cut) begin
                    fail($sformatf("burst %0d of block %0d was cut", b, n));
                end
            end
        end
    endtask

    task automatic wait_transfers(input int n, input int count, input int limit, input string label);
        int waited;

        waited = 0;
        while (u_decoder.received[n] < count && waited < limit) begin
            @(posedge clk_core);
            waited++;
        end
        if (u_decoder.received[n] < count) begin
            fail($sformatf("%s: block %0d gave %0d of %0d transfers within %0d clk_core cycles",
                           label, n, u_decoder.received[n], count, limit));
        end
    endtask

    task automatic wait_irq(input int bit_index, input int limit, input string label);
        logic [31:0] status;
        int          polls;

        polls = 0;
        status = '0;
        while (!status[bit_index] && polls < limit) begin
            apb_read(IRQ_STATUS_ADDRESS, status);
            polls++;
        end
        if (!status[bit_index]) begin
            fail($sformatf("%s: IRQ_STATUS bit %0d not set after %0d polls", label, bit_index, limit));
        end
    endtask

    task automatic wait_block_end(input int n, input string label);
        wait_transfers(n, u_decoder.block_transfers(n),
                       pass_limit(n) * u_decoder.block_transfers(n) + 20_000, label);
        wait_irq(slot_of(n), 200, label);
        irq_expected[slot_of(n)] = 1'b1;
    endtask

    task automatic wait_bist_done(input string label);
        int waited;

        waited = 0;
        while (!test_bist_done && waited < BIST_LIMIT) begin
            @(posedge clk_core);
            waited++;
        end
        if (!test_bist_done) begin
            fail($sformatf("%s: test_bist_done not set within %0d clk_core cycles", label, BIST_LIMIT));
        end else begin
            bist_done_cycle = u_decoder.cycle;
            note($sformatf("%s: BIST done after %0d clk_core cycles", label, waited));
        end
    endtask

    // Macros by BIST_RESULT bit: 8 sample_ram 256x48, param_ram 64x64,
    // 2 forward_ram 256x64, 2 ext_ram and 2 apriori_ram 512x32
    function automatic logic [14:0] expected_faults(input int k);
        logic [14:0] faults;

        faults = '0;
        if (bist_fault_walk) begin
            faults[7:0] = (4 * k < 48) ? 8'hff : 8'h00;
            faults[10:8] = (4 * k < 64) ? 3'h7 : 3'h0;
            faults[14:11] = (4 * k < 32) ? 4'hf : 4'h0;
        end
        return faults;
    endfunction

    task automatic check_bist_result(input logic [31:0] irq_status, input string label);
        bist_result = expected_faults(bist_count);
        bist_count++;
        if (test_bist_fail !== |bist_result) begin
            fail($sformatf("%s: test_bist_fail is %0d after BIST, expected %0d", label, test_bist_fail,
                           |bist_result));
        end
        expect_register(BIST_RESULT_ADDRESS, 32'(bist_result), 32'hffff_ffff, label);
        expect_register(STATUS_ADDRESS, 32'h4 | (32'(|bist_result) << 3), 32'hf, label);
        expect_register(IRQ_STATUS_ADDRESS, irq_status, 32'hffff_ffff, label);
    endtask

    // The start request reaches the core between first_cycle and last_cycle.
    // A BIST started while the block is idle quiesces in exactly 4 cycles.
    task automatic check_bist_length(input longint first_cycle, input longint last_cycle, input bit idle,
                                     input string label);
        longint shortest;
        longint longest;

        shortest = bist_done_cycle - last_cycle;
        longest = bist_done_cycle - first_cycle;
        if (bist_done_cycle < 0) begin
            fail($sformatf("%s: test_bist_done did not rise", label));
        end else if (longest < longint'(BIST_CYCLES + QUIESCE_CYCLES)) begin
            fail($sformatf("%s: BIST ended %0d to %0d cycles after its start, shorter than %0d",
                           label, shortest, longest, BIST_CYCLES + QUIESCE_CYCLES));
        end else if (idle && shortest > longint'(BIST_CYCLES + QUIESCE_CYCLES + BIST_SLACK_CYCLES)) begin
            fail($sformatf("%s: BIST ended %0d to %0d cycles after its start, longer than %0d",
                           label, shortest, longest, BIST_CYCLES + QUIESCE_CYCLES + BIST_SLACK_CYCLES));
        end else begin
            note($sformatf("%s: BIST ended %0d to %0d cycles after its start", label, shortest, longest));
        end
    endtask

    // The trellis schedule is fixed, so every burst pass of a present
    // burst takes exactly the cycles of its modulation.
    task automatic expect_pass_cycles(input int n, input string label);
        expect_register(PASS_CYCLES_ADDRESS, u_decoder.block_mod(n) ? BURST_PASS_8PSK : BURST_PASS_GMSK,
                        32'hffff_ffff, label);
    endtask

    task automatic pin_bist(input string label);
        int waited;

        @(posedge clk_core);
        #(core_period_ns * 0.6);
        bist_done_cycle = -1;
        test_bist_en = 1'b1;
        request_cycle = u_decoder.cycle;
        waited = 0;
        while (test_bist_done && waited < 100) begin
            @(posedge clk_core);
            waited++;
        end
        if (test_bist_done) begin
            fail($sformatf("%s: test_bist_done still high 100 cycles after test_bist_en rose", label));
        end
        wait_bist_done(label);
        test_bist_en = 1'b0;
        check_bist_length(request_cycle + PIN_SYNC_CYCLES, request_cycle + PIN_SYNC_CYCLES, 1'b1, label);
        check_bist_result(32'h1 << IRQ_BIST, label);
        clear_irq();
    endtask

    task automatic clear_irq();
        apb_write(IRQ_STATUS_ADDRESS, 32'h3f);
        irq_expected = '0;
    endtask

    task automatic check_counters(input int overruns, input int timeouts, input int discards,
                                  input int erasures, input string label);
        if (overruns >= 0) begin
            expect_register(OVERRUNS_ADDRESS, 32'(overruns), 32'hffff_ffff, label);
        end
        if (timeouts >= 0) begin
            expect_register(TIMEOUTS_ADDRESS, 32'(timeouts), 32'hffff_ffff, label);
        end
        if (discards >= 0) begin
            expect_register(DISCARDS_ADDRESS, 32'(discards), 32'hffff_ffff, label);
        end
        if (erasures >= 0) begin
            expect_register(ERASURES_ADDRESS, 32'(erasures), 32'hffff_ffff, label);
        end
    endtask

    // STATUS: idle, no BIST state, and the modulation of each timeslot run.
    task automatic check_end_state(input logic [1:0] slots_run, input logic [1:0] modulation,
                                   input string label);
        expect_register(STATUS_ADDRESS, {26'h0, modulation, 4'h0}, {26'h0, slots_run, 4'h1}, label);
        expect_register(IRQ_STATUS_ADDRESS, {26'h0, irq_expected}, 32'hffff_ffff, label);
        expect_register(BIST_RESULT_ADDRESS, 32'(bist_result), 32'hffff_ffff, label);
        if (test_bist_fail !== |bist_result) begin
            fail($sformatf("%s: test_bist_fail is %0d, expected %0d", label, test_bist_fail, |bist_result));
        end
        check_irq_pin(label);
    endtask

    task automatic check_no_traffic(input int cycles);
        repeat (cycles) @(posedge clk_core);
        if (u_decoder.in_transfer) begin
            fail($sformatf("a transfer with tag 0x%02x is still open", u_decoder.transfer_tag));
        end
        if (u_decoder.abort_expected) begin
            fail($sformatf("no abort transfer with tag 0x%02x appeared", u_decoder.abort_tag));
        end
        if (u_decoder.queue_size != 0 || u_decoder.return_busy) begin
            fail("returns are still waiting for dec_apr_ready");
        end
    endtask

    task automatic start_block(input int n, input int mode);
        configure_block(n);
        apb_write(CTRL_ADDRESS, CTRL_ENABLE);
        send_block(n, 4'hf, mode);
    endtask

    task automatic wait_returns(input int limit, input string label);
        int waited;

        waited = 0;
        while ((u_decoder.queue_size != 0 || u_decoder.return_busy) && waited < limit) begin
            @(posedge clk_core);
            waited++;
        end
        if (u_decoder.queue_size != 0 || u_decoder.return_busy) begin
            fail($sformatf("%s: returns not taken within %0d clk_core cycles", label, limit));
        end
    endtask

    task automatic wait_aborts(input int count, input int limit, input string label);
        int waited;

        waited = 0;
        while (u_decoder.aborts_seen < count && waited < limit) begin
            @(posedge clk_core);
            waited++;
        end
        if (u_decoder.aborts_seen != count) begin
            fail($sformatf("%s: %0d abort transfers within %0d clk_core cycles, expected %0d", label,
                           u_decoder.aborts_seen, limit, count));
        end
    endtask

    // The front of block n, seen as the latency of pass 0 from the last
    // sample word less that of pass 1 from the end of the return
    task automatic check_front_cycles(input int n, input longint last_word_cycle);
        logic [31:0] model_cycles [u_decoder.MAX_BLOCKS];
        longint      front;
        string       path;

        path = {u_decoder.case_directory, "front.hex"};
        foreach (model_cycles[b]) begin
            model_cycles[b] = '1;
        end
        $readmemh(path, model_cycles);
        if (model_cycles[n] == '1) begin
            fail($sformatf("no front cycles of block %0d in %s", n, path));
            return;
        end
        if (u_decoder.first_word_cycle[n][0] < 0 || u_decoder.first_word_cycle[n][1] < 0
            || u_decoder.return_end_cycle[n][0] < 0) begin
            fail($sformatf("passes 0 and 1 of block %0d were not seen, so its front cannot be measured", n));
            return;
        end
        front = (u_decoder.first_word_cycle[n][0] - last_word_cycle)
                - (u_decoder.first_word_cycle[n][1] - u_decoder.return_end_cycle[n][0]);
        $display("FIGURE front_cycles %0d", front);
        if (front < longint'(model_cycles[n]) + FRONT_HANDOVER_CYCLES - 1
            || front > longint'(model_cycles[n]) + FRONT_HANDOVER_CYCLES + 1) begin
            fail($sformatf("block %0d: estimation and whitening took %0d cycles at the ports, expected %0d of the model and %0d to %0d more",
                           n, front, model_cycles[n], FRONT_HANDOVER_CYCLES - 1, FRONT_HANDOVER_CYCLES + 1));
        end
    endtask

    // ----------------------------------------------------------------------
    // Run: workload
    // ----------------------------------------------------------------------
    task automatic run_workload();
        longint span;
        longint total;
        longint last_word_cycle;
        int     passes;
        int     figure;
        logic [31:0] pass_cycles;

        if (!require_blocks(1)) return;
        power_up();
        apb_write(IRQ_ENABLE_ADDRESS, 32'h3f);
        start_block(0, u_decoder.RETURN_ANSWER);
        last_word_cycle = u_decoder.cycle;

        wait_transfers(0, 1, pass_limit(0) + 20_000, "workload pass 0");
        expect_register(STATUS_ADDRESS, 32'h1, 32'h1, "workload while block 0 is in work");
        wait_block_end(0, "workload");
        check_front_cycles(0, last_word_cycle);

        total = 0;
        passes = u_decoder.block_iterations(0);
        for (int p = 0; p < passes; p++) begin
            span = u_decoder.first_word_cycle[0][p + 1] - u_decoder.return_end_cycle[0][p];
            if (u_decoder.first_word_cycle[0][p + 1] < 0 || u_decoder.return_end_cycle[0][p] < 0) begin
                fail($sformatf("pass %0d or its return was not seen, so pass_cycles cannot be measured", p + 1));
            end
            $display("pass %0d: %0d cycles from return %0d to transfer %0d", p + 1, span, p, p + 1);
            total += span;
        end
        if (passes > 0) begin
            figure = int'((total + 2 * passes) / (4 * passes));
            $display("FIGURE pass_cycles %0d", figure);
            apb_read(PASS_CYCLES_ADDRESS, pass_cycles);
            $display("PASS_CYCLES register %0d", pass_cycles);
            if (pass_cycles == 0 || pass_cycles > 32'(figure + figure / 4) || pass_cycles < 32'(figure - figure / 4)) begin
                fail($sformatf("PASS_CYCLES reads %0d, more than 25%% away from the %0d cycles measured at the ports",
                               pass_cycles, figure));
            end
        end

        expect_pass_cycles(0, "workload end");
        check_counters(0, 0, 0, erasures_of(0), "workload end");
        check_end_state(2'(1 << slot_of(0)), 2'(u_decoder.block_mod(0)) << slot_of(0), "workload end");
    endtask

    // ----------------------------------------------------------------------
    // Run: gmsk
    // ----------------------------------------------------------------------
    // The first 20 words of burst 2 go ahead of the block and are lost at
    // the start of burst 0. Bursts 1 and 3 carry a 157th word, which must
    // be discarded. The return of pass 0 is one word short, so pass 1 runs
    // without a priori input and must repeat the words of pass 0. Blocks 1
    // and 2 then run pass 0 alone, and their hard decisions are judged
    // against the data bits of the case.
    task automatic run_gmsk();
        bit cut;

        if (!require_blocks(3)) return;
        power_up();
        apb_write(IRQ_ENABLE_ADDRESS, 32'h3);
        apb_write(CTRL_ADDRESS, CTRL_ENABLE);
        u_fe.send_burst(burst_path(0, 2), 1'(slot_of(0)), 2'd2, 20, cut);
        long_bursts = 4'b1010;
        u_decoder.return_length[0] = u_decoder.block_length(0) - 1;
        u_decoder.expected_pass[0][1] = 0;
        start_block(0, u_decoder.RETURN_ANSWER);
        long_bursts = 4'b0000;
        wait_block_end(0, "gmsk");
        irq_expected[IRQ_DISCARD] = 1'b1;

        // Clean blocks on both timeslots
        for (int n = 1; n < 3; n++) begin
            configure_block(n);
            send_block(n, 4'hf, u_decoder.RETURN_ANSWER);
            u_bit_check.watch(n, u_decoder.block_tag(n, 0), u_decoder.block_length(n), case_directory);
        end
        for (int n = 1; n < 3; n++) begin
            wait_block_end(n, $sformatf("gmsk block %0d", n));
        end
        u_bit_check.expect_judged("gmsk end");

        expect_pass_cycles(0, "gmsk end");
        check_counters(0, 0, 1, erasures_of(0), "gmsk end");
        check_end_state(2'b11, 2'b00, "gmsk end");
    endtask

    // ----------------------------------------------------------------------
    // Run: two_slots
    // ----------------------------------------------------------------------
    localparam int      TWO_SLOTS_TIMEOUT    = 150;
    localparam int      TWO_SLOTS_BLOCK_WAIT = 500;
    localparam int      TRANSFER_HOLD        = 2_300;
    localparam int      ABORT_HOLD           = 5_000;
    localparam int      QUEUE_GAP            = 10;

    task automatic wait_offer(input logic [7:0] tag, input bit last, input int limit, input string label);
        int waited;

        waited = 0;
        while (!(dec_ext_valid && dec_ext_tag == tag && (dec_ext_last || !last)) && waited < limit) begin
            @(posedge clk_core);
            waited++;
        end
        if (!(dec_ext_valid && dec_ext_tag == tag && (dec_ext_last || !last))) begin
            fail($sformatf("%s: no word with tag 0x%02x offered within %0d clk_core cycles", label, tag, limit));
        end
    endtask

    // Block 2 of timeslot 0 awaits its return, whose deadline passes while
    // block 3's transfer is held, so the abort waits. The return ends after
    // its deadline but before the abort can leave.
    task automatic abort_behind_transfer(input int waiting, input int holder);
        longint deadline;
        int     aborts;

        aborts = u_decoder.aborts_seen;
        u_decoder.answer_delay[waiting][0] = 1;
        u_decoder.answer_pause_at[waiting][0] = 3;
        u_decoder.answer_pause[waiting][0] = TWO_SLOTS_TIMEOUT + 20;
        configure_block(waiting);
        send_block(waiting, u_decoder.block_present(waiting), u_decoder.RETURN_ANSWER);
        u_decoder.hold_last_word(u_decoder.block_tag(waiting, 0), FOREVER_NS);
        u_decoder.expect_abort(u_decoder.block_tag(waiting, 0) | 8'h80);
        repeat (20) @(posedge clk_core);
        configure_block(holder);
        send_block(holder, u_decoder.block_present(holder), u_decoder.RETURN_ANSWER);

        // hold the waiting block's last word until the other pass has ended
        wait_offer(u_decoder.block_tag(waiting, 0), 1'b1, PASS_LIMIT_GMSK, "two_slots block 2 transfer");
        repeat (TRANSFER_HOLD) @(posedge clk_core);
        u_decoder.hold_until_ns = 0.0;
        wait_transfers(waiting, 1, 100, "two_slots block 2 transfer");
        u_decoder.hold_last_word(u_decoder.block_tag(holder, 0), FOREVER_NS);
        wait_returns(2 * TWO_SLOTS_TIMEOUT + 400, "two_slots block 2 return");

        deadline = u_decoder.return_first[waiting][0] + longint'(TWO_SLOTS_TIMEOUT);
        if (u_decoder.first_word_cycle[holder][0] < 0 || u_decoder.first_word_cycle[holder][0] >= deadline) begin
            fail($sformatf("two_slots: block 3's transfer was offered in cycle %0d, not before the deadline of block 2's return in cycle %0d",
                           u_decoder.first_word_cycle[holder][0], deadline));
        end
        if (u_decoder.return_last[waiting][0] <= deadline || u_decoder.received[holder] != 0) begin
            fail("two_slots: block 2's return did not end between its deadline and the end of block 3's held transfer");
        end
        u_decoder.hold_until_ns = 0.0;
        wait_transfers(holder, 1, 200, "two_slots block 3 transfer");
        wait_aborts(aborts + 1, 200, "two_slots block 2 abort");
        wait_irq(slot_of(waiting), 200, "two_slots block 2 end");
        irq_expected[slot_of(waiting)] = 1'b1;
        wait_block_end(holder, "two_slots block 3");

        expect_register(TIMEOUTS_ADDRESS, 32'h1, 32'hffff_ffff,
                        "two_slots: block 2, whose return ended after its deadline but before the abort left, must end as on a time-out");
        expect_register(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_TIMEOUT, 32'h1 << IRQ_TIMEOUT,
                        "two_slots: the dropped return of block 2 must set IRQ_STATUS.3");
        expect_register(DISCARDS_ADDRESS, 32'h1, 32'hffff_ffff,
                        "two_slots: the words of block 2's return from its deadline on must be discarded once");
        expect_register(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_DISCARD, 32'h1 << IRQ_DISCARD,
                        "two_slots: the discarded end of block 2's return must set IRQ_STATUS.5");
    endtask

    // Block 4 of timeslot 0 awaits its return, which stalls, and its abort
    // word is held. Timeslot 1's block 6 ends its pass and then timeslot
    // 0's block 5, whose burst waited for block 4 to end.
    task automatic transfers_behind_abort(input int waiting, input int later, input int earlier);
        int aborts;
        int first;
        int second;

        aborts = u_decoder.aborts_seen;
        u_decoder.answer_delay[waiting][0] = 1;
        u_decoder.answer_pause_at[waiting][0] = 3;
        u_decoder.answer_pause[waiting][0] = TWO_SLOTS_TIMEOUT + 20;
        configure_block(waiting);
        send_block(waiting, u_decoder.block_present(waiting), u_decoder.RETURN_ANSWER);
        u_decoder.expect_abort(u_decoder.block_tag(waiting, 0) | 8'h80);
        repeat (20) @(posedge clk_core);
        configure_block(later);
        send_block(later, u_decoder.block_present(later), u_decoder.RETURN_ANSWER);
        tsc_register[4 * slot_of(earlier) +: 3] = u_decoder.block_tsc(earlier);
        apb_write(TSC_ADDRESS, tsc_register);
        send_block(earlier, u_decoder.block_present(earlier), u_decoder.RETURN_ANSWER);

        wait_transfers(waiting, 1, PASS_LIMIT_GMSK, "two_slots block 4 transfer");
        u_decoder.stall_until_ns = FOREVER_NS;
        wait_offer(u_decoder.block_tag(waiting, 0) | 8'h80, 1'b1, 2 * TWO_SLOTS_TIMEOUT + 100, "two_slots block 4 abort");
        repeat (ABORT_HOLD) @(posedge clk_core);
        u_decoder.stall_until_ns = 0.0;
        wait_aborts(aborts + 1, 100, "two_slots block 4 abort");
        wait_transfers(earlier, 1, 400, "two_slots block 6 transfer");
        wait_transfers(later, 1, 400, "two_slots block 5 transfer");

        if (u_decoder.transfer_order[earlier][0] > u_decoder.transfer_order[later][0]) begin
            fail($sformatf("two_slots: behind the held abort, timeslot %0d's transfer (tag 0x%02x) left before timeslot %0d's (tag 0x%02x), whose pass ended first",
                           slot_of(later), u_decoder.block_tag(later, 0), slot_of(earlier), u_decoder.block_tag(earlier, 0)));
            first = later;
            second = earlier;
        end else begin
            first = earlier;
            second = later;
        end
        if (u_decoder.first_word_cycle[first][0] > u_decoder.abort_cycle + QUEUE_GAP
            || u_decoder.first_word_cycle[second][0] > u_decoder.final_word_cycle[first][0] + QUEUE_GAP) begin
            fail($sformatf("two_slots: the transfers of blocks 5 and 6 did not both wait behind the held abort (abort taken in cycle %0d, transfers offered in cycles %0d and %0d)",
                           u_decoder.abort_cycle, u_decoder.first_word_cycle[first][0], u_decoder.first_word_cycle[second][0]));
        end
        wait_block_end(earlier, "two_slots block 6");
        wait_block_end(later, "two_slots block 5");
        wait_returns(2 * TWO_SLOTS_TIMEOUT + 400, "two_slots block 4 return");
    endtask

    task automatic run_two_slots();
        bit cut;
        int erasures;

        if (!require_blocks(7)) return;
        if (slot_of(0) == slot_of(1) || u_decoder.block_iterations(0) != u_decoder.block_iterations(1)) begin
            fail("case two_slots needs its blocks in different timeslots with equal iterations");
            return;
        end
        if (slot_of(2) != 0 || slot_of(3) != 1 || slot_of(4) != 0 || slot_of(5) != 0 || slot_of(6) != 1
            || u_decoder.block_iterations(2) != 1 || u_decoder.block_iterations(4) != 1
            || u_decoder.block_iterations(5) != u_decoder.block_iterations(6)) begin
            fail("case two_slots: blocks 2 to 6 do not match the abort sequences of the run");
            return;
        end
        erasures = 0;
        for (int n = 0; n < 7; n++) begin
            erasures += erasures_of(n);
        end
        power_up();
        u_decoder.ready_mode = u_decoder.READY_STRETCH;
        u_decoder.return_delay_min = 2_000;
        u_decoder.return_delay_max = 4_000;
        u_decoder.pair_wait = 9_000;

        tsc_register[4 * slot_of(0) +: 3] = u_decoder.block_tsc(0);
        tsc_register[4 * slot_of(1) +: 3] = u_decoder.block_tsc(1);
        apb_write(TSC_ADDRESS, tsc_register);
        apb_write(ITERATIONS_ADDRESS, 32'(u_decoder.block_iterations(0)));
        apb_write(IRQ_ENABLE_ADDRESS, 32'h3);
        apb_write(CTRL_ADDRESS, CTRL_ENABLE);

        for (int b = 0; b < 4; b++) begin
            for (int n = 0; n < 2; n++) begin
                if (b == 3) begin
                    u_decoder.arm(n, slot_blocks[slot_of(n)], u_decoder.RETURN_ANSWER);
                    slot_blocks[slot_of(n)]++;
                end
                u_fe.send_burst(burst_path(n, b), 1'(slot_of(n)), 2'(b), 156, cut);
            end
        end

        wait_block_end(0, "two_slots block 0");
        wait_block_end(1, "two_slots block 1");
        if (u_decoder.returns_out_of_order == 0) begin
            fail("two_slots: no return was answered ahead of an earlier one");
        end
        check_counters(0, 0, 0, erasures_of(0) + erasures_of(1), "two_slots blocks 0 and 1");
        check_end_state(2'b11, 2'((2'(u_decoder.block_mod(0)) << slot_of(0)) | (2'(u_decoder.block_mod(1)) << slot_of(1))),
                        "two_slots blocks 0 and 1");

        // single bursts on quiet streams
        clear_irq();
        u_decoder.ready_mode = u_decoder.READY_ALWAYS;
        u_decoder.return_delay_min = 0;
        u_decoder.return_delay_max = 0;
        u_decoder.pair_wait = 0;
        apb_write(DEC_TIMEOUT_ADDRESS, 32'(TWO_SLOTS_TIMEOUT));
        apb_write(BLOCK_WAIT_ADDRESS, 32'(TWO_SLOTS_BLOCK_WAIT));
        abort_behind_transfer(2, 3);
        transfers_behind_abort(4, 5, 6);
        irq_expected[IRQ_TIMEOUT] = 1'b1;
        irq_expected[IRQ_DISCARD] = 1'b1;

        check_counters(0, 2, 2, erasures, "two_slots end");
        check_end_state(2'b11, 2'b00, "two_slots end");
    endtask

    // ----------------------------------------------------------------------
    // Run: stalls
    // ----------------------------------------------------------------------
    localparam int STALLS_TIMEOUT = 300;
    localparam int ABORT_CYCLES   = 8;

    // Blocks 2 to 4 leave their transfer's timer at DEC_TIMEOUT 300 and
    // load the return's timer with 0, so the deadline is the cycle m of the
    // first word. A return of two or more words is dropped at m, and a
    // return of one word ends in time with the wrong length.
    task automatic return_at_zero(input int n, input int words);
        logic [7:0]  tag;
        string       label;
        int          aborts;
        logic [31:0] timeouts;
        logic [31:0] discards;
        longint      sent;
        longint      first;
        longint      span;

        label = $sformatf("stalls block %0d", n);
        aborts = u_decoder.aborts_seen;
        apb_read(TIMEOUTS_ADDRESS, timeouts);
        apb_read(DISCARDS_ADDRESS, discards);
        clear_irq();
        apb_write(DEC_TIMEOUT_ADDRESS, 32'(STALLS_TIMEOUT));
        configure_block(n);
        send_block(n, u_decoder.block_present(n), u_decoder.RETURN_SILENT);
        tag = u_decoder.block_tag(n, 0);
        wait_transfers(n, 1, pass_limit(n) + 20_000, label);

        // The write completes once the core holds the new value.
        apb_write(DEC_TIMEOUT_ADDRESS, 32'h0);
        if (words > 1) begin
            u_decoder.expect_abort(tag | 8'h80);
        end
        u_decoder.queue_return(n, 0, tag, 0, words, 1'b1);
        wait_returns(1_000, label);

        sent = u_decoder.final_word_cycle[n][0];
        first = u_decoder.return_first[n][0];
        span = u_decoder.return_last[n][0] - first;
        note($sformatf("%s: transfer ended in cycle %0d, %0d-word return taken in cycles %0d to %0d",
                       label, sent, words, first, first + span));
        if (span != longint'(words - 1)) begin
            fail($sformatf("stalls: the return of block %0d took %0d cycles for %0d words, not one word a cycle",
                           n, span + 1, words));
        end

        if (words > 1) begin
            wait_aborts(aborts + 1, 200, label);
            wait_irq(slot_of(n), 200, label);
            irq_expected[slot_of(n)] = 1'b1;
            if (u_decoder.aborts_seen > aborts) begin
                note($sformatf("%s: abort 0x%02x offered in cycle m + %0d", label, tag | 8'h80,
                               u_decoder.abort_offered - first));
                if (u_decoder.abort_offered != first + ABORT_CYCLES) begin
                    fail($sformatf("stalls: with DEC_TIMEOUT 0 the abort of block %0d was offered in cycle m + %0d, not m + %0d (m = %0d, the first word of its %0d-word return)",
                                   n, u_decoder.abort_offered - first, ABORT_CYCLES, first, words));
                end
            end
            expect_register(TIMEOUTS_ADDRESS, timeouts + 32'd1, 32'hffff_ffff,
                            $sformatf("stalls: a return of %0d words with DEC_TIMEOUT 0 must end block %0d as on a time-out", words, n));
            expect_register(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_TIMEOUT, 32'h1 << IRQ_TIMEOUT,
                            $sformatf("stalls: the dropped return of block %0d must set IRQ_STATUS.3", n));
            irq_expected[IRQ_TIMEOUT] = 1'b1;
        end else begin
            wait_block_end(n, label);
            expect_register(TIMEOUTS_ADDRESS, timeouts, 32'hffff_ffff,
                            $sformatf("stalls: a one-word return with DEC_TIMEOUT 0 must end in time (block %0d)", n));
        end
        expect_register(DISCARDS_ADDRESS, discards + 32'd1, 32'hffff_ffff,
                        $sformatf("stalls: the return of block %0d must be counted once in DISCARDS", n));
        expect_register(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_DISCARD, 32'h1 << IRQ_DISCARD,
                        $sformatf("stalls: the return of block %0d must set IRQ_STATUS.5", n));
        irq_expected[IRQ_DISCARD] = 1'b1;
        check_end_state(2'(1 << slot_of(n)), 2'b00, label);
    endtask

    task automatic run_stalls();
        int     last;
        int     erasures;
        longint span;

        if (!require_blocks(5)) return;
        if (slot_of(1) != slot_of(0) || u_decoder.block_iterations(1) != 2 || u_decoder.block_transfers(1) != 2) begin
            fail("case stalls: block 1 must follow block 0 in its timeslot and await two returns");
            return;
        end
        for (int n = 2; n < 5; n++) begin
            if (slot_of(n) != slot_of(0) || u_decoder.block_mod(n) || u_decoder.block_iterations(n) != 1
                || u_decoder.block_transfers(n) != ((n == 4) ? 2 : 1)) begin
                fail("case stalls: blocks 2 to 4 must be GMSK blocks of block 0's timeslot with one iteration, and only block 4 may give pass 1");
                return;
            end
        end
        power_up();
        u_fe.gap_percent = 30;
        u_decoder.ready_mode = u_decoder.READY_RANDOM;
        u_decoder.ready_percent = 50;
        u_decoder.apr_gap_percent = 30;
        u_decoder.return_delay_max = 200;
        apb_write(IRQ_ENABLE_ADDRESS, 32'h3);
        start_block(0, u_decoder.RETURN_ANSWER);
        wait_block_end(0, "stalls");
        expect_pass_cycles(0, "stalls block 0");
        check_counters(0, 0, 0, erasures_of(0), "stalls block 0");
        check_end_state(2'(1 << slot_of(0)), 2'(u_decoder.block_mod(0)) << slot_of(0), "stalls block 0");
        clear_irq();

        // Block 1 on quiet streams under DEC_TIMEOUT 300. The last word of
        // pass 0's return comes 300 cycles after its first, in time, and
        // that of pass 1 one cycle later, after the deadline.
        u_fe.gap_percent = 0;
        u_decoder.ready_mode = u_decoder.READY_ALWAYS;
        u_decoder.apr_gap_percent = 0;
        u_decoder.return_delay_max = 0;
        apb_write(DEC_TIMEOUT_ADDRESS, 32'(STALLS_TIMEOUT));
        last = u_decoder.block_length(1) - 1;
        u_decoder.answer_pause_at[1][0] = last;
        u_decoder.answer_pause[1][0] = STALLS_TIMEOUT;
        u_decoder.answer_pause_at[1][1] = last;
        u_decoder.answer_pause[1][1] = STALLS_TIMEOUT + 1;
        configure_block(1);
        send_block(1, u_decoder.block_present(1), u_decoder.RETURN_ANSWER);
        u_decoder.expect_abort(u_decoder.block_tag(1, 1) | 8'h80);
        wait_block_end(1, "stalls block 1");
        wait_returns(2_000, "stalls block 1");
        wait_aborts(1, 2_000, "stalls block 1");

        span = u_decoder.return_last[1][0] - u_decoder.return_first[1][0];
        if (span != longint'(STALLS_TIMEOUT)) begin
            fail($sformatf("stalls: the return of block 1 pass 0 took %0d cycles from its first word to its last, not %0d",
                           span, STALLS_TIMEOUT));
        end
        span = u_decoder.return_last[1][1] - u_decoder.return_first[1][1];
        if (span < longint'(STALLS_TIMEOUT + 1)) begin
            fail($sformatf("stalls: the return of block 1 pass 1 ended %0d cycles after its first word, within the deadline",
                           span));
        end
        expect_register(TIMEOUTS_ADDRESS, 32'h1, 32'hffff_ffff,
                        "stalls: a return that ends after its deadline must end block 1 as on a time-out");
        expect_register(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_TIMEOUT, 32'h1 << IRQ_TIMEOUT,
                        "stalls: the dropped return of block 1 must set IRQ_STATUS.3");
        expect_register(DISCARDS_ADDRESS, 32'h1, 32'hffff_ffff,
                        "stalls: the words of block 1's return from its deadline on must be discarded once");
        expect_register(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_DISCARD, 32'h1 << IRQ_DISCARD,
                        "stalls: the discarded end of block 1's return must set IRQ_STATUS.5");
        if (u_decoder.abort_offered != u_decoder.return_first[1][1] + longint'(STALLS_TIMEOUT + ABORT_CYCLES)) begin
            fail($sformatf("stalls: the abort of block 1 was offered %0d cycles after the first word of its return, not %0d",
                           u_decoder.abort_offered - u_decoder.return_first[1][1], STALLS_TIMEOUT + ABORT_CYCLES));
        end
        irq_expected[IRQ_TIMEOUT] = 1'b1;
        irq_expected[IRQ_DISCARD] = 1'b1;
        check_counters(0, 1, 1, erasures_of(0) + erasures_of(1), "stalls block 1");
        check_end_state(2'(1 << slot_of(1)), 2'(u_decoder.block_mod(1)) << slot_of(1), "stalls block 1");

        // Returns under DEC_TIMEOUT 0
        return_at_zero(2, 2);
        return_at_zero(3, u_decoder.block_length(3));
        return_at_zero(4, 1);
        erasures = 0;
        for (int n = 0; n < 5; n++) begin
            erasures += erasures_of(n);
        end
        check_counters(0, 3, 4, erasures, "stalls end");
    endtask

    // ----------------------------------------------------------------------
    // Run: registers
    // ----------------------------------------------------------------------
    task automatic check_rw(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
        apb_write(address, value);
        expect_register(address, value & mask, 32'hffff_ffff, "read back");
    endtask

    task automatic run_registers();
        logic [11:0] read_only [8];
        logic [11:0] unmapped [6];
        logic [11:0] aliases [4];
        int          waited;

        read_only = '{ID_ADDRESS, STATUS_ADDRESS, OVERRUNS_ADDRESS, TIMEOUTS_ADDRESS,
                      DISCARDS_ADDRESS, BIST_RESULT_ADDRESS, PASS_CYCLES_ADDRESS, ERASURES_ADDRESS};
        unmapped = '{12'h03c, 12'h040, 12'h07c, 12'h100, 12'h800, 12'hffc};
        aliases = '{12'h808, 12'h048, 12'h408, 12'h088};

        // access while the core is in reset
        assert_all_resets();
        repeat (6) @(posedge clk_apb);
        release_apb();
        release_fe();
        repeat (6) @(posedge clk_apb);
        expect_error_access(1'b0, ID_ADDRESS, "in rst_core_n");
        expect_error_access(1'b1, ITERATIONS_ADDRESS, "in rst_core_n");
        release_core();
        repeat (4) @(posedge clk_apb);

        // reset values and ID
        expect_reset_values("after reset");
        expect_register(12'h003, ID_VALUE, 32'hffff_ffff, "byte address 0x003");
        expect_register(12'h00a, ITERATIONS_RESET, 32'hffff_ffff, "byte address 0x00a");

        // RW fields
        check_rw(CTRL_ADDRESS, 32'hffff_fffd, 32'h1);
        check_rw(CTRL_ADDRESS, 32'h0, 32'h1);
        check_rw(ITERATIONS_ADDRESS, 32'hffff_ffff, 32'h3);
        check_rw(ITERATIONS_ADDRESS, 32'hffff_fffe, 32'h3);
        check_rw(ITERATIONS_ADDRESS, 32'h1, 32'h3);
        check_rw(TSC_ADDRESS, 32'hffff_ffff, 32'h77);
        check_rw(TSC_ADDRESS, 32'h0000_0053, 32'h77);
        check_rw(TSC_ADDRESS, 32'h8888_8825, 32'h77);
        check_rw(DEC_TIMEOUT_ADDRESS, 32'hffff_ffff, 32'hff_ffff);
        check_rw(DEC_TIMEOUT_ADDRESS, 32'h5a5a_5a5a, 32'hff_ffff);
        check_rw(BLOCK_WAIT_ADDRESS, 32'hffff_ffff, 32'hff_ffff);
        check_rw(BLOCK_WAIT_ADDRESS, 32'ha5a5_a5a5, 32'hff_ffff);
        check_rw(IRQ_ENABLE_ADDRESS, 32'hffff_ffff, 32'h3f);
        check_rw(IRQ_ENABLE_ADDRESS, 32'hffff_ffea, 32'h3f);
        check_rw(IRQ_ENABLE_ADDRESS, 32'h0000_0015, 32'h3f);

        // each RW register keeps its own value
        expect_register(CTRL_ADDRESS, 32'h0, 32'hffff_ffff, "after RW writes");
        expect_register(ITERATIONS_ADDRESS, 32'h1, 32'hffff_ffff, "after RW writes");
        expect_register(TSC_ADDRESS, 32'h25, 32'hffff_ffff, "after RW writes");
        expect_register(DEC_TIMEOUT_ADDRESS, 32'h5a_5a5a, 32'hffff_ffff, "after RW writes");
        expect_register(BLOCK_WAIT_ADDRESS, 32'ha5_a5a5, 32'hffff_ffff, "after RW writes");
        expect_register(IRQ_ENABLE_ADDRESS, 32'h15, 32'hffff_ffff, "after RW writes");
        apb_write(ITERATIONS_ADDRESS, ITERATIONS_RESET);
        apb_write(TSC_ADDRESS, 32'h0);
        apb_write(DEC_TIMEOUT_ADDRESS, DEC_TIMEOUT_RESET);
        apb_write(BLOCK_WAIT_ADDRESS, BLOCK_WAIT_RESET);
        apb_write(IRQ_ENABLE_ADDRESS, 32'h0);

        // RO registers ignore writes
        foreach (read_only[i]) begin
            apb_write(read_only[i], 32'hffff_ffff);
        end
        expect_reset_values("after writes to RO registers");

        // unmapped addresses
        foreach (unmapped[i]) begin
            expect_error_access(1'b0, unmapped[i], "unmapped");
            expect_error_access(1'b1, unmapped[i], "unmapped");
        end
        foreach (aliases[i]) begin
            expect_error_access(1'b1, aliases[i], "unmapped");
        end
        expect_reset_values("after writes to unmapped addresses");

        // W1C and apb_irq, from a return that no block awaits
        u_decoder.queue_return(-1, 0, 8'h00, 0, 116, 1'b1);
        waited = 0;
        while ((u_decoder.returns_sent == 0 || u_decoder.return_busy) && waited < 2_000) begin
            @(posedge clk_core);
            waited++;
        end
        if (u_decoder.returns_sent == 0) begin
            fail($sformatf("a return that no block awaits was not taken within 2000 cycles (%0d of 116 words)",
                           u_decoder.return_words));
        end
        expect_register(DISCARDS_ADDRESS, 32'h1, 32'hffff_ffff, "after a return that no block awaits");
        expect_register(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_DISCARD, 32'hffff_ffff,
                        "after a return that no block awaits");
        repeat (8) @(posedge clk_apb);
        expect_irq_pin(1'b0, "discard with IRQ_ENABLE 0");
        apb_write(IRQ_ENABLE_ADDRESS, 32'h1 << IRQ_DISCARD);
        expect_irq_pin(1'b1, "discard with IRQ_ENABLE.5");
        apb_write(IRQ_STATUS_ADDRESS, 32'h1f);
        expect_register(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_DISCARD, 32'hffff_ffff, "W1C of other bits");
        expect_irq_pin(1'b1, "W1C of other bits");
        apb_write(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_DISCARD);
        expect_register(IRQ_STATUS_ADDRESS, 32'h0, 32'hffff_ffff, "W1C of bit 5");
        expect_irq_pin(1'b0, "W1C of bit 5");
        expect_register(DISCARDS_ADDRESS, 32'h1, 32'hffff_ffff, "W1C of bit 5");

        // W1S BIST_START
        apb_write(IRQ_ENABLE_ADDRESS, 32'h1 << IRQ_BIST);
        bist_done_cycle = -1;
        request_cycle = u_decoder.cycle;
        apb_write(CTRL_ADDRESS, CTRL_BIST_START);
        taken_cycle = u_decoder.cycle;
        expect_register(STATUS_ADDRESS, 32'h2, 32'hf, "BIST started by CTRL.BIST_START");
        expect_register(CTRL_ADDRESS, 32'h0, 32'hffff_ffff, "BIST started by CTRL.BIST_START");
        if (test_bist_done !== 1'b0) begin
            fail("test_bist_done high while the BIST runs");
        end
        wait_bist_done("register BIST");
        check_bist_length(request_cycle, taken_cycle, 1'b1, "register BIST");
        check_bist_result(32'h1 << IRQ_BIST, "register BIST");
        expect_irq_pin(1'b1, "BIST done with IRQ_ENABLE.4");
        apb_write(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_BIST);
        expect_irq_pin(1'b0, "W1C of bit 4");

        // only rst_core_n clears registers and counters
        apb_write(ITERATIONS_ADDRESS, 32'h1);
        apb_write(TSC_ADDRESS, 32'h35);
        apb_write(IRQ_ENABLE_ADDRESS, 32'h3f);
        @(posedge clk_core);
        #(core_period_ns * 0.4);
        rst_core_n = 1'b0;
        repeat (40) @(posedge clk_core);
        release_core();
        repeat (4) @(posedge clk_apb);
        if (test_bist_done !== 1'b0) begin
            fail("test_bist_done still high after rst_core_n");
        end
        expect_reset_values("after rst_core_n");
        check_no_traffic(100);
    endtask

    // ----------------------------------------------------------------------
    // Run: reset_core
    // ----------------------------------------------------------------------
    task automatic run_reset_core();
        logic [31:0] value;
        logic        error;
        logic        abandoned;
        bit          cut;
        int          interrupted;
        int          waited;

        if (!require_blocks(2)) return;
        power_up();
        apb_write(IRQ_ENABLE_ADDRESS, 32'h3f);
        start_block(0, u_decoder.RETURN_ANSWER);

        // reset in the middle of the next pass
        interrupted = u_decoder.block_transfers(0);
        if (interrupted > 0) begin
            wait_transfers(0, interrupted, pass_limit(0) * interrupted + 20_000, "reset_core block 0");
            waited = 0;
            while (u_decoder.return_end_cycle[0][interrupted - 1] < 0 && waited < 5_000) begin
                @(posedge clk_core);
                waited++;
            end
            if (u_decoder.return_end_cycle[0][interrupted - 1] < 0) begin
                fail($sformatf("reset_core: the return of pass %0d was not taken within 5000 cycles", interrupted - 1));
            end
        end
        repeat (pass_limit(0) / 8) @(posedge clk_core);
        expect_register(STATUS_ADDRESS, 32'h1, 32'h1, "before rst_core_n");
        note($sformatf("rst_core_n asserted during pass %0d of block 0", interrupted));

        // rst_core_n during a STATUS read
        fork
            begin
                u_apb.access(1'b0, STATUS_ADDRESS, '0, value, error, abandoned);
                if (abandoned || !error || value !== 32'h0) begin
                    fail($sformatf("STATUS read in flight at rst_core_n: apb_pslverr %0d, data 0x%08x, expected an error and 0",
                                   error, value));
                end
            end
            begin
                repeat (3) @(posedge clk_apb);
                #(APB_PERIOD_NS * 0.4);
                rst_core_n = 1'b0;
                u_decoder.armed[0] = 1'b0;
                slot_blocks = '{0, 0};
                tsc_register = '0;
            end
        join

        repeat (3) @(posedge clk_apb);
        expect_error_access(1'b0, CTRL_ADDRESS, "in rst_core_n");
        repeat (20) @(posedge clk_core);

        // first cycle after the reset: an APB read and a burst, which is
        // discarded because CTRL.ENABLE is clear
        fork
            release_core();
            begin
                @(posedge rst_core_n);
                u_apb.access(1'b0, CTRL_ADDRESS, '0, value, error, abandoned);
                if (error || abandoned || value !== 32'h0) begin
                    fail($sformatf("first access after rst_core_n: CTRL reads 0x%08x with apb_pslverr %0d, expected 0 without error",
                                   value, error));
                end
            end
            begin
                @(posedge rst_core_n);
                u_fe.send_burst(burst_path(1, 0), 1'(slot_of(1)), 2'd0, 156, cut);
                if (cut) begin
                    fail("burst 0 of block 1, offered in the first cycle after rst_core_n, was not taken");
                end
            end
        join

        expect_reset_values("after rst_core_n in mid-pass");
        start_block(1, u_decoder.RETURN_ANSWER);
        wait_block_end(1, "reset_core block 1");
        check_counters(0, 0, 0, erasures_of(1), "reset_core end");
        check_end_state(2'(1 << slot_of(1)), 2'(u_decoder.block_mod(1)) << slot_of(1), "reset_core end");
    endtask

    // ----------------------------------------------------------------------
    // Run: reset_fe
    // ----------------------------------------------------------------------
    task automatic run_reset_fe();
        bit cut;
        int waited;
        int other_slot;

        if (!require_blocks(2)) return;
        if (u_decoder.block_present(0) != 4'h7) begin
            fail($sformatf("case reset_fe: block 0 has present mask 0x%1x, the run loses burst 3",
                           u_decoder.block_present(0)));
        end
        if (slot_of(0) != slot_of(1) && u_decoder.block_iterations(0) != u_decoder.block_iterations(1)) begin
            fail("case reset_fe: blocks in different timeslots need equal iterations");
        end
        power_up();
        apb_write(BLOCK_WAIT_ADDRESS, 32'd20_000);
        apb_write(IRQ_ENABLE_ADDRESS, 32'h3);
        tsc_register[4 * slot_of(1) +: 3] = u_decoder.block_tsc(1);
        configure_block(0);
        apb_write(CTRL_ADDRESS, CTRL_ENABLE);

        // bursts 0 to 2, then rst_fe_n in burst 3
        send_block(0, 4'b0111, u_decoder.RETURN_ANSWER);
        fork
            u_fe.send_burst(burst_path(0, 3), 1'(slot_of(0)), 2'd3, 156, cut);
            begin
                waited = 0;
                while (u_fe.words_taken < 80 && waited < 2_000) begin
                    @(posedge clk_fe);
                    waited++;
                end
                #(FE_PERIOD_NS * 0.3);
                rst_fe_n = 1'b0;
            end
        join
        if (!cut) begin
            fail("burst 3 of block 0 ended before rst_fe_n was asserted");
        end
        note($sformatf("rst_fe_n asserted after %0d words of burst 3", u_fe.words_taken));
        repeat (12) @(posedge clk_fe);

        // first cycle after the reset: the start of a new burst
        if (slot_of(1) != slot_of(0)) begin
            fork
                release_fe();
                u_fe.send_burst(burst_path(1, 0), 1'(slot_of(1)), 2'd0, 156, cut);
            join
            if (cut) begin
                fail("burst 0 of block 1, offered in the first cycle after rst_fe_n, was cut");
            end
            send_block(1, 4'b1110, u_decoder.RETURN_ANSWER);
            wait_block_end(1, "reset_fe block 1");
            wait_block_end(0, "reset_fe block 0");
        end else begin
            other_slot = 1 - slot_of(0);
            fork
                release_fe();
                u_fe.send_burst(burst_path(1, 0), 1'(other_slot), 2'd0, 1, cut);
            join
            if (cut) begin
                fail("the burst start offered in the first cycle after rst_fe_n was not taken");
            end
            wait_block_end(0, "reset_fe block 0");
            configure_block(1);
            send_block(1, 4'hf, u_decoder.RETURN_ANSWER);
            wait_block_end(1, "reset_fe block 1");
        end

        check_counters(0, 0, 0, erasures_of(0) + erasures_of(1), "reset_fe end");
        check_end_state(2'((1 << slot_of(0)) | (1 << slot_of(1))),
                        2'((2'(u_decoder.block_mod(0)) << slot_of(0)) | (2'(u_decoder.block_mod(1)) << slot_of(1))),
                        "reset_fe end");
    endtask

    // ----------------------------------------------------------------------
    // Run: reset_apb
    // ----------------------------------------------------------------------
    task automatic run_reset_apb();
        logic [31:0] value;
        logic        error;
        logic        abandoned;
        logic [31:0] unused;

        if (!require_blocks(1)) return;
        power_up();
        apb_write(DEC_TIMEOUT_ADDRESS, 32'd250_000);
        apb_write(BLOCK_WAIT_ADDRESS, 32'd650_000);
        apb_write(IRQ_ENABLE_ADDRESS, 32'h15);
        start_block(0, u_decoder.RETURN_ANSWER);
        wait_transfers(0, 1, pass_limit(0) + 20_000, "reset_apb pass 0");
        repeat (3_000) @(posedge clk_core);

        // rst_apb_n during a write of IRQ_ENABLE
        fork
            u_apb.access(1'b1, IRQ_ENABLE_ADDRESS, 32'h2a, unused, error, abandoned);
            begin
                repeat (3) @(posedge clk_apb);
                #(APB_PERIOD_NS * 0.35);
                rst_apb_n = 1'b0;
            end
        join
        if (!abandoned) begin
            fail("the IRQ_ENABLE write completed before rst_apb_n fell, so no access was in flight");
        end
        repeat (10) @(posedge clk_apb);

        fork
            release_apb();
            u_apb.access(1'b0, ID_ADDRESS, '0, value, error, abandoned);
        join
        if (error || abandoned || value !== ID_VALUE) begin
            fail($sformatf("first access after rst_apb_n: ID reads 0x%08x with apb_pslverr %0d", value, error));
        end

        apb_read(IRQ_ENABLE_ADDRESS, value);
        if (value !== 32'h15 && value !== 32'h2a) begin
            fail($sformatf("IRQ_ENABLE reads 0x%08x after the write cut by rst_apb_n, expected 0x15 or 0x2a", value));
        end
        note($sformatf("IRQ_ENABLE after the cut write: 0x%02x", value));
        expect_register(CTRL_ADDRESS, CTRL_ENABLE, 32'hffff_ffff, "after rst_apb_n");
        expect_register(ITERATIONS_ADDRESS, 32'(u_decoder.block_iterations(0)), 32'hffff_ffff, "after rst_apb_n");
        expect_register(TSC_ADDRESS, tsc_register, 32'hffff_ffff, "after rst_apb_n");
        expect_register(DEC_TIMEOUT_ADDRESS, 32'd250_000, 32'hffff_ffff, "after rst_apb_n");
        expect_register(BLOCK_WAIT_ADDRESS, 32'd650_000, 32'hffff_ffff, "after rst_apb_n");

        wait_block_end(0, "reset_apb");
        check_counters(0, 0, 0, erasures_of(0), "reset_apb end");
        check_end_state(2'(1 << slot_of(0)), 2'(u_decoder.block_mod(0)) << slot_of(0), "reset_apb end");
    endtask

    // ----------------------------------------------------------------------
    // Run: overrun
    // ----------------------------------------------------------------------
    localparam int OVERRUN_TIMEOUT    = 200;
    localparam int OVERRUN_BLOCK_WAIT = 1_000;
    localparam int CHAIN_FIRST        = 2;
    localparam int CHAIN_BLOCKS       = 6;
    localparam int CHAIN_ROUNDS       = 4;
    localparam int CHAIN_LIMIT        = 12_000;

    // Release offsets, in clk_core cycles from the first edge after the
    // burst start is taken, at which the framing meets the block end
    localparam int END_OFFSET_TIMEOUT = -198;
    localparam int END_OFFSET_PASS    = 3;

    longint core_edge_ps   = 0;
    longint core_period_ps = 0;

    function automatic longint to_ps(input realtime value);
        return longint'(value * 1000.0);
    endfunction

    always @(posedge clk_core) begin
        core_period_ps = to_ps($realtime) - core_edge_ps;
        core_edge_ps = to_ps($realtime);
    end

    // The held last word is released so that it is taken offset clk_core
    // cycles after the first clk_core edge that follows the clk_fe edge at
    // which the burst start is taken. The driver offers its first word
    // after the next clk_fe edge and the FIFO is empty, so that edge is
    // known ahead.
    task automatic frame_burst(input int n, input int index, input int offset, output bit overrun);
        longint fe_period_ps;
        longint fe_edge_ps;
        longint take_ps;
        longint first_ps;
        longint release_ps;
        int     lead;
        bit     cut;
        logic [31:0] counted;
        logic [31:0] recounted;

        apb_read(OVERRUNS_ADDRESS, counted);
        @(posedge clk_fe);
        fe_edge_ps = to_ps($realtime);
        @(posedge clk_fe);
        fe_period_ps = to_ps($realtime) - fe_edge_ps;
        fe_edge_ps = to_ps($realtime);
        lead = (offset < 0) ? int'((-offset + 2) * core_period_ps / fe_period_ps) + 1 : 0;
        take_ps = fe_edge_ps + (lead + 2) * fe_period_ps;
        while ((take_ps - core_edge_ps) % core_period_ps == 0) begin
            lead++;
            take_ps += fe_period_ps;
        end
        first_ps = core_edge_ps + ((take_ps - core_edge_ps) / core_period_ps + 1) * core_period_ps;
        release_ps = first_ps + offset * core_period_ps;
        u_decoder.hold_until_ns = real'(release_ps - core_period_ps - core_period_ps / 2) / 1000.0;

        u_decoder.arm(n, slot_blocks[slot_of(n)], u_decoder.RETURN_ANSWER);
        slot_blocks[slot_of(n)]++;
        repeat (lead) @(posedge clk_fe);
        u_fe.send_burst(burst_path(n, index), 1'(slot_of(n)), 2'(index), 156, cut);
        if (to_ps(u_fe.start_taken_ns) != take_ps || to_ps(u_decoder.hold_taken_ns) != release_ps) begin
            fail($sformatf("overrun: burst start taken at %0d ps and held word at %0d ps, planned %0d and %0d",
                           to_ps(u_fe.start_taken_ns), to_ps(u_decoder.hold_taken_ns), take_ps, release_ps));
        end

        apb_read(OVERRUNS_ADDRESS, recounted);
        overrun = (recounted != counted);
        if (recounted != counted && recounted != counted + 1) begin
            fail($sformatf("overrun: OVERRUNS went from %0d to %0d for one burst", counted, recounted));
        end
        note($sformatf("burst %0d of block %0d at offset %0d: %s", index, n, offset,
                       overrun ? "overrun" : "captured"));
        if (overrun) begin
            u_fe.send_burst(burst_path(n, index), 1'(slot_of(n)), 2'(index), 156, cut);
        end
    endtask

    // Each chain block holds one burst, and the next block's burst waits in
    // another buffer. The last word of a block's final transfer is held,
    // and a burst start for its own buffer is framed around its end, as a
    // pass end or a time-out. The next block must run all its passes
    // whether the burst is counted as an overrun or captured.
    task automatic run_chain(output int overruns, output int timeouts);
        int         offset;
        int         guess;
        int         held;
        int         block;
        int         index;
        bit         overrun;
        bit         outcome [CHAIN_ROUNDS];
        int         tried [CHAIN_ROUNDS];
        logic [3:0] present;
        int         waited;

        overruns = 0;
        timeouts = 0;
        for (int n = CHAIN_FIRST; n < CHAIN_FIRST + CHAIN_BLOCKS; n++) begin
            u_decoder.answer_passes[n] = u_decoder.block_transfers(n) - 1;
        end
        apb_write(DEC_TIMEOUT_ADDRESS, 32'(OVERRUN_TIMEOUT));
        apb_write(BLOCK_WAIT_ADDRESS, 32'(OVERRUN_BLOCK_WAIT));
        configure_block(CHAIN_FIRST);
        send_block(CHAIN_FIRST, u_decoder.block_present(CHAIN_FIRST), u_decoder.RETURN_ANSWER);
        send_block(CHAIN_FIRST + 1, u_decoder.block_present(CHAIN_FIRST + 1), u_decoder.RETURN_ANSWER);

        for (int r = 0; r < CHAIN_ROUNDS; r++) begin
            block = CHAIN_FIRST + r;
            held = u_decoder.block_transfers(block) - 1;
            u_decoder.hold_last_word(u_decoder.block_tag(block, held), FOREVER_NS);
            configure_block(block + 1);

            waited = 0;
            while (!(dec_ext_valid && dec_ext_last && dec_ext_tag == u_decoder.block_tag(block, held))
                   && waited < CHAIN_LIMIT) begin
                @(posedge clk_core);
                waited++;
            end
            if (waited == CHAIN_LIMIT) begin
                fail($sformatf("overrun: block %0d gave %0d of its %0d transfers after a burst start met the end of block %0d",
                               block, u_decoder.received[block], held + 1, block - 1));
                return;
            end

            // Both rounds of a kind first try the offset of the block end,
            // then move by one toward the other outcome.
            if (u_decoder.block_iterations(block) > held) begin
                guess = END_OFFSET_TIMEOUT;
                timeouts++;
            end else begin
                guess = END_OFFSET_PASS;
            end
            offset = guess;
            if (r % 2 == 1) begin
                offset = outcome[r - 1] ? tried[r - 1] - 1 : tried[r - 1] + 1;
            end
            present = u_decoder.block_present(block);
            index = 0;
            for (int b = 0; b < 4; b++) begin
                if (present[b]) begin
                    index = b;
                end
            end
            frame_burst(block + 2, index, offset, overrun);
            outcome[r] = overrun;
            tried[r] = offset;
            overruns += int'(overrun);
            if (r % 2 == 1 && outcome[r] == outcome[r - 1]) begin
                fail($sformatf("overrun: offsets %0d and %0d both gave %s, so neither was framed in the cycle of the block end",
                               tried[r - 1], offset, overrun ? "an overrun" : "a capture"));
            end
        end

        // the last two blocks run freely
        block = CHAIN_FIRST + CHAIN_ROUNDS;
        wait_transfers(block, 1, 2 * PASS_LIMIT_GMSK, $sformatf("overrun block %0d pass 0", block));
        configure_block(block + 1);
        wait_block_end(block, $sformatf("overrun block %0d", block));
        wait_block_end(block + 1, $sformatf("overrun block %0d", block + 1));
    endtask

    task automatic run_overrun();
        bit     cut;
        longint wait_start;
        int     overruns;
        int     timeouts;
        int     erasures;

        if (!require_blocks(CHAIN_FIRST + CHAIN_BLOCKS)) return;
        if (slot_of(0) != slot_of(1)) begin
            fail("case overrun needs both blocks in one timeslot");
            return;
        end
        power_up();
        apb_write(DEC_TIMEOUT_ADDRESS, 32'd30_000);
        apb_write(IRQ_ENABLE_ADDRESS, 32'h3f);
        start_block(0, u_decoder.RETURN_SILENT);
        wait_transfers(0, 1, pass_limit(0) + 20_000, "overrun block 0 pass 0");
        wait_start = u_decoder.cycle;

        // burst 0 of block 1 while block 0 waits for the decoder
        u_fe.send_burst(burst_path(1, 0), 1'(slot_of(1)), 2'd0, 156, cut);
        expect_register(OVERRUNS_ADDRESS, 32'h1, 32'hffff_ffff, "after the dropped burst");
        expect_register(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_OVERRUN, 32'h1 << IRQ_OVERRUN, "after the dropped burst");

        wait_irq(slot_of(0), 2_000, "overrun block 0 end");
        note($sformatf("block 0 ended about %0d cycles after its transfer", u_decoder.cycle - wait_start));
        expect_register(TIMEOUTS_ADDRESS, 32'h1, 32'hffff_ffff, "after block 0 ended");
        expect_register(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_TIMEOUT, 32'h1 << IRQ_TIMEOUT, "after block 0 ended");
        clear_irq();

        // block 1 without burst 0
        configure_block(1);
        send_block(1, 4'b1110, u_decoder.RETURN_SILENT);
        wait_transfers(1, 1, pass_limit(1) + 20_000, "overrun block 1 pass 0");
        u_decoder.queue_return(0, 0, u_decoder.block_tag(0, 0), 0, u_decoder.block_length(0), 1'b1);
        u_decoder.queue_return(1, 0, u_decoder.block_tag(1, 0), 1, u_decoder.block_length(1), 1'b1);
        wait_block_end(1, "overrun block 1");
        irq_expected[IRQ_DISCARD] = 1'b1;

        check_counters(1, 1, 1, erasures_of(1), "overrun blocks 0 and 1");
        check_end_state(2'(1 << slot_of(1)), 2'(u_decoder.block_mod(1)) << slot_of(1), "overrun blocks 0 and 1");

        clear_irq();
        run_chain(overruns, timeouts);
        erasures = erasures_of(1);
        for (int n = CHAIN_FIRST; n < CHAIN_FIRST + CHAIN_BLOCKS; n++) begin
            erasures += erasures_of(n);
        end
        irq_expected[IRQ_OVERRUN] = (overruns > 0);
        irq_expected[IRQ_TIMEOUT] = (timeouts > 0);
        check_counters(1 + overruns, 1 + timeouts, 1, erasures, "overrun end");
        check_end_state(2'(1 << slot_of(1)), 2'b00, "overrun end");
    endtask

    // ----------------------------------------------------------------------
    // Run: bist
    // ----------------------------------------------------------------------
    task automatic run_bist();
        int waited;

        if (!require_blocks(2)) return;
        power_up();
        apb_write(IRQ_ENABLE_ADDRESS, 32'h1 << IRQ_BIST);
        u_decoder.ready_mode = u_decoder.READY_RANDOM;
        u_decoder.ready_percent = 50;
        start_block(0, u_decoder.RETURN_SILENT);

        // CTRL.BIST_START after 100 words of the pass 0 transfer
        waited = 0;
        while (!(u_decoder.in_transfer && u_decoder.transfer_words >= 100) && waited < pass_limit(0) + 20_000) begin
            @(posedge clk_core);
            waited++;
        end
        if (!u_decoder.in_transfer) begin
            fail("bist: block 0 pass 0 transfer did not reach 100 words");
        end
        bist_done_cycle = -1;
        request_cycle = u_decoder.cycle;
        apb_write(CTRL_ADDRESS, CTRL_ENABLE | CTRL_BIST_START);
        taken_cycle = u_decoder.cycle;
        note($sformatf("BIST requested at word %0d of the transfer", u_decoder.transfer_words));
        wait_transfers(0, 1, 5_000, "bist transfer in progress at the BIST start");
        u_decoder.ready_mode = u_decoder.READY_ALWAYS;

        expect_register(STATUS_ADDRESS, 32'h2, 32'h2, "BIST from CTRL.BIST_START");
        repeat (2) @(posedge clk_fe);
        if (fe_ready !== 1'b0 || dec_apr_ready !== 1'b0) begin
            fail($sformatf("fe_ready %0d, dec_apr_ready %0d while the BIST runs, expected both low",
                           fe_ready, dec_apr_ready));
        end
        wait_bist_done("register BIST");
        check_bist_length(request_cycle, taken_cycle, 1'b0, "BIST in a transfer");
        check_bist_result(32'h1 << IRQ_BIST, "register BIST");
        expect_irq_pin(1'b1, "BIST done with IRQ_ENABLE.4");
        clear_irq();

        // second BIST from the pin while idle
        pin_bist("pin BIST");

        // clean block
        start_block(1, u_decoder.RETURN_ANSWER);
        wait_block_end(1, "bist block 1");
        check_counters(0, 0, 0, erasures_of(1), "bist end");
        check_end_state(2'(1 << slot_of(1)), 2'(u_decoder.block_mod(1)) << slot_of(1), "bist end");
    endtask

    // ----------------------------------------------------------------------
    // Run: bist_return
    // ----------------------------------------------------------------------
    localparam int BIST_RETURN_TIMEOUT = 20_000;

    task automatic run_bist_return();
        int waited;

        if (!require_blocks(2)) return;
        if (u_decoder.block_iterations(0) == 0) begin
            fail("case bist_return: block 0 needs a return after pass 0");
            return;
        end
        power_up();
        apb_write(DEC_TIMEOUT_ADDRESS, 32'(BIST_RETURN_TIMEOUT));
        apb_write(IRQ_ENABLE_ADDRESS, 32'h1 << IRQ_BIST);
        start_block(0, u_decoder.RETURN_SILENT);
        wait_transfers(0, 1, pass_limit(0) + 20_000, "bist_return block 0 pass 0");

        // 100 words of the return, then silence
        u_decoder.queue_return(0, 0, u_decoder.block_tag(0, 0), 0, 100, 1'b0);
        waited = 0;
        while ((u_decoder.returns_sent == 0 || u_decoder.return_busy) && waited < 5_000) begin
            @(posedge clk_core);
            waited++;
        end
        if (u_decoder.return_words != 100) begin
            fail($sformatf("bist_return: %0d of the first 100 return words were taken", u_decoder.return_words));
        end
        u_decoder.expect_abort(u_decoder.block_tag(0, 0) | 8'h80);
        bist_done_cycle = -1;
        request_cycle = u_decoder.cycle;
        apb_write(CTRL_ADDRESS, CTRL_ENABLE | CTRL_BIST_START);
        taken_cycle = u_decoder.cycle;

        waited = 0;
        while (u_decoder.aborts_seen == 0 && waited < BIST_RETURN_TIMEOUT + 20_000) begin
            @(posedge clk_core);
            waited++;
        end
        if (u_decoder.aborts_seen == 0) begin
            fail($sformatf("no abort transfer within %0d cycles of the BIST request", BIST_RETURN_TIMEOUT + 20_000));
        end else begin
            note($sformatf("abort transfer %0d cycles after the first return word",
                           u_decoder.abort_cycle - u_decoder.return_start_cycle));
            if (u_decoder.abort_cycle - u_decoder.return_start_cycle < longint'(BIST_RETURN_TIMEOUT)) begin
                fail($sformatf("abort transfer %0d cycles after the first return word, before DEC_TIMEOUT (%0d)",
                               u_decoder.abort_cycle - u_decoder.return_start_cycle, BIST_RETURN_TIMEOUT));
            end
        end

        wait_bist_done("BIST during a return");
        check_bist_length(request_cycle, taken_cycle, 1'b0, "BIST during a return");
        check_bist_result((32'h1 << IRQ_BIST) | (32'h1 << IRQ_TIMEOUT) | (32'h1 << slot_of(0)), "BIST during a return");
        clear_irq();

        // the rest of the fault walk from the pin
        if (bist_fault_walk) begin
            while (bist_count < BIST_WALK_COUNT) begin
                pin_bist($sformatf("fault walk BIST %0d", bist_count));
            end
        end

        start_block(1, u_decoder.RETURN_ANSWER);
        wait_block_end(1, "bist_return block 1");
        check_counters(0, 1, 0, erasures_of(1), "bist_return end");
        check_end_state(2'(1 << slot_of(1)), 2'(u_decoder.block_mod(1)) << slot_of(1), "bist_return end");
    endtask

    // ----------------------------------------------------------------------
    // Run: edges
    // ----------------------------------------------------------------------
    localparam int EDGES_TIMEOUT = 300;

    task automatic run_edges();
        bit         cut;
        logic [1:0] slots;
        logic [1:0] modulation;
        int         erasures;
        longint     offset;

        if (!require_blocks(4)) return;
        if (slot_of(1) != 1 || u_decoder.block_iterations(1) == 0) begin
            fail("case edges: block 1 must be in timeslot 1 and await a return after pass 0");
            return;
        end
        if (u_decoder.block_iterations(2) == 0 || u_decoder.block_iterations(3) != 2
            || u_decoder.block_transfers(3) != 2) begin
            fail("case edges: block 2 must await a return, block 3 two returns of which the second is late");
            return;
        end
        power_up();
        apb_write(IRQ_ENABLE_ADDRESS, 32'h3);
        slots = '0;
        modulation = '0;
        erasures = 0;
        for (int n = 0; n < u_decoder.block_total; n++) begin
            // Block 3 under DEC_TIMEOUT 300: the return of pass 0 begins in
            // the last cycle that still counts, that of pass 1 one cycle later
            if (n == 3) begin
                clear_irq();
                apb_write(DEC_TIMEOUT_ADDRESS, 32'(EDGES_TIMEOUT));
                u_decoder.answer_delay[n][0] = EDGES_TIMEOUT - 1;
                u_decoder.answer_delay[n][1] = EDGES_TIMEOUT;
                configure_block(n);
                send_block(n, u_decoder.block_present(n), u_decoder.RETURN_ANSWER);
            end else begin
                start_block(n, u_decoder.RETURN_ANSWER);
            end

            // Block 2: a second return of pass 0 from the cycle after the
            // last word of the first, with other words
            if (n == 2) begin
                wait_transfers(n, 1, pass_limit(n) + 20_000, "edges block 2 pass 0");
                u_decoder.queue_return(-1, 0, u_decoder.block_tag(n, 0), 0, u_decoder.block_length(n), 1'b1,
                                       0, 0, 1'b1);
            end

            // Block 1 is cut by a second burst 0 before its pass 0 ends
            if (n == 1) begin
                u_decoder.limit_transfers(n, 1);
                u_fe.send_burst(burst_path(n, 0), 1'(slot_of(n)), 2'd0, 156, cut);
                if (u_decoder.received[n] != 0) begin
                    fail("edges: block 1 gave a transfer before the overrun burst ended");
                end
                expect_register(OVERRUNS_ADDRESS, 32'h1, 32'hffff_ffff, "edges overrun of timeslot 1");
                irq_expected[IRQ_OVERRUN] = 1'b1;
            end

            wait_block_end(n, $sformatf("edges block %0d", n));
            slots[slot_of(n)] = 1'b1;
            modulation[slot_of(n)] = u_decoder.block_mod(n);
            erasures += erasures_of(n);

            if (n == 2) begin
                wait_returns(1_000, "edges block 2");
                expect_register(DISCARDS_ADDRESS, 32'h1, 32'hffff_ffff,
                                "edges: a second return with pass 0's tag, begun in the cycle after the first one ended, must be discarded");
                expect_register(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_DISCARD, 32'h1 << IRQ_DISCARD,
                                "edges: the discarded second return of block 2 must set IRQ_STATUS.5");
                apb_write(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_DISCARD);
            end

            if (n == 3) begin
                wait_returns(2_000, "edges block 3");
                offset = u_decoder.return_first[n][0] - u_decoder.final_word_cycle[n][0];
                if (offset != longint'(EDGES_TIMEOUT)) begin
                    fail($sformatf("edges: the return of block 3 pass 0 began %0d cycles after its transfer, not %0d",
                                   offset, EDGES_TIMEOUT));
                end
                offset = u_decoder.return_first[n][1] - u_decoder.final_word_cycle[n][1];
                if (offset != longint'(EDGES_TIMEOUT + 1)) begin
                    fail($sformatf("edges: the return of block 3 pass 1 began %0d cycles after its transfer, not %0d",
                                   offset, EDGES_TIMEOUT + 1));
                end
                expect_register(TIMEOUTS_ADDRESS, 32'h1, 32'hffff_ffff,
                                "edges: block 3 must end on the time-out of pass 1");
                expect_register(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_TIMEOUT, 32'h1 << IRQ_TIMEOUT,
                                "edges: the time-out of block 3 must set IRQ_STATUS.3");
                expect_register(DISCARDS_ADDRESS, 32'h2, 32'hffff_ffff,
                                "edges: a return whose first word comes one cycle after the time-out must be discarded");
                expect_register(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_DISCARD, 32'h1 << IRQ_DISCARD,
                                "edges: the late return of block 3 must set IRQ_STATUS.5");
                irq_expected[IRQ_TIMEOUT] = 1'b1;
                irq_expected[IRQ_DISCARD] = 1'b1;
            end
        end
        check_counters(1, 1, 2, erasures, "edges end");
        check_end_state(slots, modulation, "edges end");
    endtask

    // ----------------------------------------------------------------------
    // Main
    // ----------------------------------------------------------------------
    initial begin : main
        rst_core_n = 1'b1;
        rst_fe_n = 1'b1;
        rst_apb_n = 1'b1;
        test_mode = 1'b0;
        test_scan_en = 1'b0;
        test_scan_in = '0;
        test_bist_en = 1'b0;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        void'($value$plusargs("seed=%d", seed));
        bist_fault_walk = $test$plusargs("bist_fault");
        u_fe.random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
        u_decoder.random_state = 32'h6d2b_79f5 ^ (32'(seed) * 32'h85eb_ca6b);
        if (!$value$plusargs("cases=%s", case_root)) begin
            case_root = "tests/cases";
        end
        case_directory = {case_root, "/", test_name, "/"};
        $display("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period_ns);

        if (test_name != "registers") begin
            u_decoder.load_case(case_directory);
        end

        case (test_name)
            "workload":    run_workload();
            "gmsk":        run_gmsk();
            "two_slots":   run_two_slots();
            "stalls":      run_stalls();
            "registers":   run_registers();
            "reset_core":  run_reset_core();
            "reset_fe":    run_reset_fe();
            "reset_apb":   run_reset_apb();
            "overrun":     run_overrun();
            "bist":        run_bist();
            "bist_return": run_bist_return();
            "edges":       run_edges();
            default:       fail($sformatf("unknown run +test=%s", test_name));
        endcase

        check_no_traffic(2_000);
        end_run("");
    end

endmodule
