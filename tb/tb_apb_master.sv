// ==========================================================================
// tb_apb_master.sv : APB4 master for the testbench
// ==========================================================================

module tb_apb_master #(
    // Inputs of a timed netlist change later, behind its clock tree.
    parameter real DRIVE_NS = 1.0
) (
    input  logic        clk,
    input  logic        rst_n,
    output logic        psel,
    output logic        penable,
    output logic        pwrite,
    output logic [11:0] paddr,
    output logic [31:0] pwdata,
    input  logic [31:0] prdata,
    input  logic        pready,
    input  logic        pslverr
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int TIMEOUT_CYCLES = 200;

    int errors = 0;
    int accesses = 0;
    int longest_wait = 0;

    initial begin
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = '0;
        pwdata = '0;
    end

    function automatic void fail(input string message);
        errors++;
        $display("BENCH FAIL [apb] %0.1f ns: %s", $realtime, message);
    endfunction

    // ----------------------------------------------------------------------
    // One access
    // ----------------------------------------------------------------------
    // The setup phase is driven at the next rising edge, so a caller that
    // forks this task beside a reset release puts the access in the first
    // cycle after the reset ends. A reset during the access abandons it.
    task automatic access(
        input  logic        write,
        input  logic [11:0] address,
        input  logic [31:0] write_data,
        output logic [31:0] read_data,
        output logic        error,
        output logic        abandoned
    );
        int waited;

        read_data = '0;
        error = 1'b0;
        abandoned = 1'b0;
        waited = 0;

        @(posedge clk);
        psel <= #DRIVE_NS 1'b1;
        penable <= #DRIVE_NS 1'b0;
        pwrite <= #DRIVE_NS write;
        paddr <= #DRIVE_NS address;
        pwdata <= #DRIVE_NS write_data;

        @(posedge clk);
        if (!rst_n) begin
            abandoned = 1'b1;
        end else begin
            penable <= #DRIVE_NS 1'b1;
            forever begin
                @(posedge clk);
                if (!rst_n) begin
                    abandoned = 1'b1;
                    break;
                end
                if (pready) begin
                    read_data = prdata;
                    error = pslverr;
                    break;
                end
                waited++;
                if (waited == TIMEOUT_CYCLES) begin
                    fail($sformatf("access to 0x%03x (pwrite %0d): apb_pready stayed low for %0d clk_apb cycles",
                                   address, write, TIMEOUT_CYCLES));
                    abandoned = 1'b1;
                    break;
                end
            end
        end

        psel <= #DRIVE_NS 1'b0;
        penable <= #DRIVE_NS 1'b0;
        accesses++;
        if (waited > longest_wait) begin
            longest_wait = waited;
        end
    endtask

endmodule
