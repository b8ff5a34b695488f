// ==========================================================================
// mbist_gate_miter.sv : BIST controller behind its gate and ungated
// ==========================================================================

module mbist_gate_miter #(
    parameter bit ENABLE_START = 1'b1
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       start,
    input  logic       test_scan_en,
    input  logic [7:0] sample_bist_fail,
    input  logic       param_bist_fail,
    input  logic [1:0] forward_bist_fail,
    input  logic [3:0] extrinsic_bist_fail
);

    // ======================================================================
    // Clock gates
    // ======================================================================

    // Latch open while clk is low, as in sg13g2_slgcp_1
    logic gated_enable;
    logic gated_latch;
    logic open_latch;
    logic gated_clk;
    logic open_clk;
    logic gated_running;
    logic gated_done;

    assign gated_enable = (ENABLE_START && start) || gated_running || gated_done;

    always_latch begin
        if (!clk) begin
            gated_latch = gated_enable || test_scan_en;
            open_latch = 1'b1;
        end
    end

    assign gated_clk = clk && gated_latch;
    assign open_clk = clk && open_latch;

    // ======================================================================
    // Controllers
    // ======================================================================

    logic [14:0] gated_result;
    logic        gated_sample_en;
    logic [7:0]  gated_sample_men;
    logic        gated_sample_wen;
    logic        gated_sample_ren;
    logic [8:0]  gated_sample_addr;
    logic        gated_sample_data;
    logic        gated_sample_check;
    logic        gated_param_en;
    logic        gated_param_men;
    logic        gated_param_wen;
    logic        gated_param_ren;
    logic [8:0]  gated_param_addr;
    logic        gated_param_data;
    logic        gated_param_check;
    logic        gated_forward_en;
    logic [1:0]  gated_forward_men;
    logic        gated_forward_wen;
    logic        gated_forward_ren;
    logic [8:0]  gated_forward_addr;
    logic        gated_forward_data;
    logic        gated_forward_check;
    logic        gated_extrinsic_en;
    logic [3:0]  gated_extrinsic_men;
    logic        gated_extrinsic_wen;
    logic        gated_extrinsic_ren;
    logic [8:0]  gated_extrinsic_addr;
    logic        gated_extrinsic_data;
    logic        gated_extrinsic_check;

    eq_mbist u_gated (
        .clk                  (gated_clk),
        .rst_n                (rst_n),
        .start                (start),
        .running              (gated_running),
        .done                 (gated_done),
        .result               (gated_result),
        .sample_bist_en       (gated_sample_en),
        .sample_bist_men      (gated_sample_men),
        .sample_bist_wen      (gated_sample_wen),
        .sample_bist_ren      (gated_sample_ren),
        .sample_bist_addr     (gated_sample_addr),
        .sample_bist_data     (gated_sample_data),
        .sample_bist_check    (gated_sample_check),
        .sample_bist_fail     (sample_bist_fail),
        .param_bist_en        (gated_param_en),
        .param_bist_men       (gated_param_men),
        .param_bist_wen       (gated_param_wen),
        .param_bist_ren       (gated_param_ren),
        .param_bist_addr      (gated_param_addr),
        .param_bist_data      (gated_param_data),
        .param_bist_check     (gated_param_check),
        .param_bist_fail      (param_bist_fail),
        .forward_bist_en      (gated_forward_en),
        .forward_bist_men     (gated_forward_men),
        .forward_bist_wen     (gated_forward_wen),
        .forward_bist_ren     (gated_forward_ren),
        .forward_bist_addr    (gated_forward_addr),
        .forward_bist_data    (gated_forward_data),
        .forward_bist_check   (gated_forward_check),
        .forward_bist_fail    (forward_bist_fail),
        .extrinsic_bist_en    (gated_extrinsic_en),
        .extrinsic_bist_men   (gated_extrinsic_men),
        .extrinsic_bist_wen   (gated_extrinsic_wen),
        .extrinsic_bist_ren   (gated_extrinsic_ren),
        .extrinsic_bist_addr  (gated_extrinsic_addr),
        .extrinsic_bist_data  (gated_extrinsic_data),
        .extrinsic_bist_check (gated_extrinsic_check),
        .extrinsic_bist_fail  (extrinsic_bist_fail)
    );

    logic        open_running;
    logic        open_done;
    logic [14:0] open_result;
    logic        open_sample_en;
    logic [7:0]  open_sample_men;
    logic        open_sample_wen;
    logic        open_sample_ren;
    logic [8:0]  open_sample_addr;
    logic        open_sample_data;
    logic        open_sample_check;
    logic        open_param_en;
    logic        open_param_men;
    logic        open_param_wen;
    logic        open_param_ren;
    logic [8:0]  open_param_addr;
    logic        open_param_data;
    logic        open_param_check;
    logic        open_forward_en;
    logic [1:0]  open_forward_men;
    logic        open_forward_wen;
    logic        open_forward_ren;
    logic [8:0]  open_forward_addr;
    logic        open_forward_data;
    logic        open_forward_check;
    logic        open_extrinsic_en;
    logic [3:0]  open_extrinsic_men;
    logic        open_extrinsic_wen;
    logic        open_extrinsic_ren;
    logic [8:0]  open_extrinsic_addr;
    logic        open_extrinsic_data;
    logic        open_extrinsic_check;

    eq_mbist u_open (
        .clk                  (open_clk),
        .rst_n                (rst_n),
        .start                (start),
        .running              (open_running),
        .done                 (open_done),
        .result               (open_result),
        .sample_bist_en       (open_sample_en),
        .sample_bist_men      (open_sample_men),
        .sample_bist_wen      (open_sample_wen),
        .sample_bist_ren      (open_sample_ren),
        .sample_bist_addr     (open_sample_addr),
        .sample_bist_data     (open_sample_data),
        .sample_bist_check    (open_sample_check),
        .sample_bist_fail     (sample_bist_fail),
        .param_bist_en        (open_param_en),
        .param_bist_men       (open_param_men),
        .param_bist_wen       (open_param_wen),
        .param_bist_ren       (open_param_ren),
        .param_bist_addr      (open_param_addr),
        .param_bist_data      (open_param_data),
        .param_bist_check     (open_param_check),
        .param_bist_fail      (param_bist_fail),
        .forward_bist_en      (open_forward_en),
        .forward_bist_men     (open_forward_men),
        .forward_bist_wen     (open_forward_wen),
        .forward_bist_ren     (open_forward_ren),
        .forward_bist_addr    (open_forward_addr),
        .forward_bist_data    (open_forward_data),
        .forward_bist_check   (open_forward_check),
        .forward_bist_fail    (forward_bist_fail),
        .extrinsic_bist_en    (open_extrinsic_en),
        .extrinsic_bist_men   (open_extrinsic_men),
        .extrinsic_bist_wen   (open_extrinsic_wen),
        .extrinsic_bist_ren   (open_extrinsic_ren),
        .extrinsic_bist_addr  (open_extrinsic_addr),
        .extrinsic_bist_data  (open_extrinsic_data),
        .extrinsic_bist_check (open_extrinsic_check),
        .extrinsic_bist_fail  (extrinsic_bist_fail)
    );

    // ======================================================================
    // Outputs compared
    // ======================================================================

    logic [47:0] gated_control;
    logic [47:0] open_control;
    logic [39:0] gated_address;
    logic [39:0] open_address;
    logic        any_enable;

    assign gated_control = {gated_running, gated_done, gated_result,
                            gated_sample_en, gated_sample_men, gated_sample_wen, gated_sample_ren, gated_sample_check,
                            gated_param_en, gated_param_men, gated_param_wen, gated_param_ren, gated_param_check,
                            gated_forward_en, gated_forward_men, gated_forward_wen, gated_forward_ren,
                            gated_forward_check,
                            gated_extrinsic_en, gated_extrinsic_men, gated_extrinsic_wen, gated_extrinsic_ren,
                            gated_extrinsic_check};
    assign open_control = {open_running, open_done, open_result,
                           open_sample_en, open_sample_men, open_sample_wen, open_sample_ren, open_sample_check,
                           open_param_en, open_param_men, open_param_wen, open_param_ren, open_param_check,
                           open_forward_en, open_forward_men, open_forward_wen, open_forward_ren,
                           open_forward_check,
                           open_extrinsic_en, open_extrinsic_men, open_extrinsic_wen, open_extrinsic_ren,
                           open_extrinsic_check};
    assign gated_address = {gated_sample_addr, gated_sample_data, gated_param_addr, gated_param_data,
                            gated_forward_addr, gated_forward_data, gated_extrinsic_addr, gated_extrinsic_data};
    assign open_address = {open_sample_addr, open_sample_data, open_param_addr, open_param_data,
                           open_forward_addr, open_forward_data, open_extrinsic_addr, open_extrinsic_data};
    assign any_enable = gated_sample_en || gated_param_en || gated_forward_en || gated_extrinsic_en;

`ifdef FORMAL
    // Every control output is equal in every cycle. The address and data
    // bits may differ only while the BIST enable is low: a core reset in a
    // BIST leaves the gated copy's unreset address register behind. The
    // units register these bits once more on their way to the macros' BIST
    // pins and compares, which act only while that enable is high.
    initial assume (!rst_n);

    always @* begin
        assert (gated_control == open_control);
        if (any_enable) begin
            assert (gated_address == open_address);
        end
    end
`endif

endmodule
