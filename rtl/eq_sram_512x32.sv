// ==========================================================================
// eq_sram_512x32.sv : 512x32 single-port SRAM with BIST port
// ==========================================================================

module eq_sram_512x32 (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          men,
    input  logic          wen,
    input  logic          ren,
    input  logic [8:0]    addr,
    input  logic [31:0]   din,
    input  logic [31:0]   bm,
    output logic [31:0]   dout_q,
    input  logic          bist_en,
    input  logic          bist_men,
    input  logic          bist_wen,
    input  logic          bist_ren,
    input  logic [8:0]    bist_addr,
    input  logic          bist_data,
    input  logic          bist_check,
    output logic          bist_fail
);

    logic [31:0] macro_dout;
    logic        check_q;
    logic        data_q;
    logic [3:0]  bist_mismatch;
    logic bist_en_q;
    logic enable_q;

    // Macro
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({32{bist_data}}),
        .A_BIST_BM   ({32{1'b1}})
    );

    // Pin register
    // The 6.4 ns read of this macro leaves no room for logic, so A_DOUT
    // drives only this register, which the floorplan places at the macro's
    // pin edge. The output port is the register itself, as in the other
    // wrappers.
    always_ff @(posedge clk) begin
        dout_q <= macro_dout;
    end

    // BIST compare
    // The compare reads the pin register a byte at a time, so the fault
    // bit comes three cycles after the check.
    always_ff @(posedge clk) begin
        check_q <= bist_check;
        data_q <= bist_data;
        for (int slice = 0; slice < 4; slice++) begin
            bist_mismatch[slice] <= check_q && (dout_q[8*slice +: 8] != {8{data_q}});
        end
        bist_fail <= |bist_mismatch;
    end

    // Enable change rule
    // The macro needs both enables low for a cycle on each side of a
    // BIST enable change, and no timing arc checks it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_q <= 1'b0;
            enable_q <= 1'b0;
        end else begin
            bist_en_q <= bist_en;
            enable_q <= men | bist_men;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && (bist_en != bist_en_q)) begin
            assert (!(men || bist_men || enable_q));
        end
    end

endmodule
