// ==========================================================================
// RM_IHPSG13_1P_512x32_c2_bm_bist.v : kit 512x32 SRAM with an optional BIST fault
// ==========================================================================

module RM_IHPSG13_1P_512x32_c2_bm_bist (
    input              A_CLK,
    input              A_MEN,
    input              A_WEN,
    input              A_REN,
    input  [8:0]       A_ADDR,
    input  [31:0]      A_DIN,
    input              A_DLY,
    output [31:0]      A_DOUT,
    input  [31:0]      A_BM,
    input              A_BIST_CLK,
    input              A_BIST_EN,
    input              A_BIST_MEN,
    input              A_BIST_WEN,
    input              A_BIST_REN,
    input  [8:0]       A_BIST_ADDR,
    input  [31:0]      A_BIST_DIN,
    input  [31:0]      A_BIST_BM
);

    // With +bist_fault, BIST number k since power-up (k = 0, 1, ...) finds
    // bit 4k of the top word stuck at 1, or no fault once 4k is past the
    // word. The walk puts the only fault of a BIST into each compare slice
    // of the wrapper in turn. Functional reads are never changed.
    localparam [8:0] FAULT_ADDRESS = 9'd511;

    wire [31:0] core_dout;
    reg  [31:0] fault_mask;
    reg         fault_enable;
    reg         fault_read;
    reg         bist_armed;
    integer     bist_count;

    initial begin
        fault_enable = $test$plusargs("bist_fault");
        fault_mask = 32'd0;
        fault_read = 1'b0;
        bist_armed = 1'b0;
        bist_count = 0;
    end

    // A BIST is counted at its first write, so that an enable that is high
    // from a random start before reset does not count as a BIST.
    always @(posedge A_BIST_EN) begin
        bist_armed = 1'b1;
    end

    always @(negedge A_BIST_EN) begin
        bist_armed = 1'b0;
    end

    // Kit core
    SRAM_1P_behavioral_bm_bist #(
        .P_DATA_WIDTH (32),
        .P_ADDR_WIDTH (9)
    ) i_SRAM_1P_behavioral_bm_bist (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DLY       (A_DLY),
        .A_DIN       (A_DIN),
        .A_DOUT      (core_dout),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM)
    );

    // Fault of this BIST, and the address of the last BIST read
    always @(posedge A_BIST_CLK) begin
        if (A_BIST_EN && A_BIST_MEN && A_BIST_WEN && bist_armed) begin
            fault_mask = (4 * bist_count < 32) ? (32'd1 << (4 * bist_count)) : 32'd0;
            bist_count = bist_count + 1;
            bist_armed = 1'b0;
        end
        if (A_BIST_EN && A_BIST_MEN && A_BIST_REN) begin
            fault_read <= (A_BIST_ADDR == FAULT_ADDRESS);
        end
    end

    // Enable rule of the datasheet
    // Both memory enables must be low at the clock edges on each side of an
    // A_BIST_EN change. The first edge only records the pins, and a fall is
    // judged only after a rise, because a random start can leave A_BIST_EN
    // high until reset.
    reg         rule_started;
    reg         rule_rose;
    reg         bist_en_last;
    reg         enable_last;

    initial begin
        rule_started = 1'b0;
        rule_rose = 1'b0;
        bist_en_last = 1'b0;
        enable_last = 1'b0;
    end

    always @(posedge A_CLK) begin
        if (rule_started && (A_BIST_EN !== bist_en_last) && (A_BIST_EN === 1'b1 || rule_rose)) begin
            if (A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0 || enable_last !== 1'b0) begin
                $display("BENCH FAIL %0t %m: memory enable high next to an A_BIST_EN change", $time);
            end
            if (A_BIST_EN === 1'b1) begin
                rule_rose = 1'b1;
            end
        end
        rule_started = 1'b1;
        bist_en_last = A_BIST_EN;
        enable_last = A_MEN | A_BIST_MEN;
    end

    assign A_DOUT = (fault_enable && A_BIST_EN && fault_read) ? (core_dout | fault_mask) : core_dout;

endmodule
