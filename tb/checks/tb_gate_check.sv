// ==========================================================================
// tb_gate_check.sv : gated clock stops while its enable is low
// ==========================================================================

module tb_gate_check (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    input  logic gclk
);

    timeunit 1ns;
    timeprecision 1ps;

    logic open;
    int   stray_edges = 0;

    // Enable as the gate holds it through the low phase of clk
    always_latch begin
        if (!clk) begin
            open = enable || test_enable;
        end
    end

    always @(posedge gclk) begin
        if (!open) begin
            stray_edges++;
            if (stray_edges <= 3) begin
                tb_checks::fail("clock gate", $sformatf("%m: gated clock rose with enable and test enable low"));
            end
        end
    end

endmodule
