// ==========================================================================
// tb_apriori_check.sv : no return word written after its deadline
// ==========================================================================

module tb_apriori_check (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        apr_valid,
    input  logic        apr_ready,
    input  logic        apr_last,
    input  logic        return_started,
    input  logic [23:0] dec_timeout,
    input  logic [1:0]  apriori_write
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int MAX_REPORTED = 3;

    // return_started follows the port's first word by two cycles
    localparam int START_CYCLES = 2;

    longint cycle = 0;
    bit     open = 1'b0;
    longint first_cycle = -1;
    longint deadline = -1;
    bit     taken = 1'b0;
    bit     taken_first = 1'b0;
    longint taken_cycle = -1;
    int     late_writes = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            open = 1'b0;
            taken = 1'b0;
            deadline = -1;
        end else begin
            // Deadline of an awaited return
            if (return_started && first_cycle == cycle - START_CYCLES) begin
                deadline = first_cycle + longint'(dec_timeout);
            end

            // The bank writes a word in the cycle after the port took it.
            // The first word is always in time and comes before its deadline
            // is known, so it is not judged.
            if ((|apriori_write) && taken && !taken_first
                && (deadline < 0 || taken_cycle > deadline)) begin
                late_writes++;
                if (late_writes <= MAX_REPORTED) begin
                    if (deadline < 0) begin
                        tb_checks::fail("apriori", $sformatf("apriori_ram written with word %0d of a return that no block awaits",
                                                             taken_cycle - first_cycle));
                    end else begin
                        tb_checks::fail("apriori", $sformatf("apriori_ram written with a word taken in cycle m + %0d, after the deadline m + %0d of its return",
                                                             taken_cycle - first_cycle, deadline - first_cycle));
                    end
                end
            end

            // Words after the deadline begin a return that is not awaited
            if (open && deadline >= 0 && cycle > deadline) begin
                open = 1'b0;
            end

            // Port
            taken = apr_valid && apr_ready;
            if (taken) begin
                taken_first = !open;
                if (!open) begin
                    first_cycle = cycle;
                    deadline = -1;
                end
                taken_cycle = cycle;
                open = !apr_last;
            end
        end
        cycle++;
    end

endmodule
