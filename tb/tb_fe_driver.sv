// ==========================================================================
// tb_fe_driver.sv : receive front-end burst driver
// ==========================================================================

module tb_fe_driver #(
    // Inputs of a timed netlist change later, behind its clock tree.
    parameter real DRIVE_NS = 1.0
) (
    input  logic        clk,
    input  logic        rst_n,
    output logic        valid,
    input  logic        ready,
    output logic [47:0] data,
    output logic        burst_start,
    output logic        slot,
    output logic [1:0]  burst_index
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int BURST_WORDS = 156;
    localparam int STALL_LIMIT = 5000;

    int          errors = 0;
    int          gap_percent = 0;
    logic [31:0] random_state = 32'h2545_f491;
    int          words_taken = 0;
    bit          sending = 1'b0;
    int          bursts_sent = 0;
    realtime     start_taken_ns = -1.0;
    logic [48:0] burst_word [BURST_WORDS];

    initial begin
        valid = 1'b0;
        data = '0;
        burst_start = 1'b0;
        slot = 1'b0;
        burst_index = '0;
    end

    function automatic void fail(input string message);
        errors++;
        $display("BENCH FAIL [front end] %0.1f ns: %s", $realtime, message);
    endfunction

    function automatic int unsigned random_below(input int unsigned limit);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state % limit;
    endfunction

    // ----------------------------------------------------------------------
    // Burst file
    // ----------------------------------------------------------------------
    // Bit 48 marks a word that the file did not fill.
    function automatic bit load_burst(input string path);
        int handle;
        int count;

        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("case file %s is missing", path));
            return 1'b0;
        end
        $fclose(handle);

        foreach (burst_word[i]) begin
            burst_word[i] = {1'b1, 48'h0};
        end
        $readmemh(path, burst_word);
        count = 0;
        foreach (burst_word[i]) begin
            if (!burst_word[i][48]) begin
                count++;
            end
        end
        if (count != BURST_WORDS) begin
            fail($sformatf("case file %s holds %0d words, expected %0d", path, count, BURST_WORDS));
            return 1'b0;
        end
        return 1'b1;
    endfunction

    // ----------------------------------------------------------------------
    // Send one burst
    // ----------------------------------------------------------------------
    // Words beyond the file repeat its last word. The first word is offered
    // at the next rising edge. A reset of clk_fe cuts the burst.
    task automatic send_burst(
        input  string      path,
        input  logic       slot_value,
        input  logic [1:0] index_value,
        input  int         length,
        output bit         cut
    );
        int waited;

        cut = 1'b0;
        words_taken = 0;
        if (!load_burst(path)) begin
            cut = 1'b1;
            return;
        end
        sending = 1'b1;

        @(posedge clk);
        for (int i = 0; i < length; i++) begin
            if (i > 0 && gap_percent > 0 && random_below(100) < gap_percent) begin
                valid <= #DRIVE_NS 1'b0;
                burst_start <= #DRIVE_NS 1'b0;
                repeat (1 + random_below(6)) @(posedge clk);
                if (!rst_n) begin
                    cut = 1'b1;
                    break;
                end
            end

            valid <= #DRIVE_NS 1'b1;
            data <= #DRIVE_NS burst_word[(i < BURST_WORDS) ? i : BURST_WORDS - 1][47:0];
            burst_start <= #DRIVE_NS (i == 0);
            slot <= #DRIVE_NS slot_value;
            burst_index <= #DRIVE_NS index_value;

            waited = 0;
            do begin
                @(posedge clk);
                waited++;
            end while (rst_n && !ready && waited < STALL_LIMIT);
            if (!rst_n) begin
                cut = 1'b1;
                break;
            end
            if (!ready) begin
                fail($sformatf("fe_ready stayed low for %0d clk_fe cycles at word %0d of %s",
                               STALL_LIMIT, i, path));
                cut = 1'b1;
                break;
            end
            if (i == 0) begin
                start_taken_ns = $realtime;
            end
            words_taken++;
        end

        valid <= #DRIVE_NS 1'b0;
        burst_start <= #DRIVE_NS 1'b0;
        sending = 1'b0;
        bursts_sent++;
    endtask

endmodule
