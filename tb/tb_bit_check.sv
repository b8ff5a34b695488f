// ==========================================================================
// tb_bit_check.sv : hard decisions of pass 0 against the data bits
// ==========================================================================

module tb_bit_check (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ext_valid,
    input  logic        ext_ready,
    input  logic [31:0] ext_data,
    input  logic        ext_last,
    input  logic [7:0]  ext_tag
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int MAX_WATCHED = 4;
    localparam int MAX_LLRS    = 348;

    // A clean block at 35 dB decides every bit right. The limit leaves room
    // for a rounding change, far below the half of the bits that a wrong
    // bit rule gives.
    localparam int ERROR_LIMIT = 2;

    // ----------------------------------------------------------------------
    // Watched blocks
    // ----------------------------------------------------------------------
    int                    watched = 0;
    int                    watch_block  [MAX_WATCHED];
    logic [7:0]            watch_tag    [MAX_WATCHED];
    int                    watch_length [MAX_WATCHED];
    bit                    judged       [MAX_WATCHED] = '{default: 1'b0};
    logic [MAX_LLRS - 1:0] data_bits    [MAX_WATCHED][4];

    // ----------------------------------------------------------------------
    // Transfer in progress
    // ----------------------------------------------------------------------
    bit in_transfer = 1'b0;
    int current = -1;
    int word_index = 0;
    int disagreements = 0;
    int llr_of_word [MAX_LLRS];

    // Bit j of line b of bits_N.hex is the data bit of LLR j of burst b.
    function automatic void watch(input int n, input logic [7:0] tag, input int length,
                                  input string directory);
        string                 path;
        int                    handle;
        logic [MAX_LLRS - 1:0] loaded [4];

        if (watched == MAX_WATCHED) begin
            tb_checks::fail("bits", "too many watched blocks");
            return;
        end
        path = $sformatf("%sbits_%0d.hex", directory, n);
        handle = $fopen(path, "r");
        if (handle == 0) begin
            tb_checks::fail("bits", $sformatf("case file %s is missing", path));
            return;
        end
        $fclose(handle);

        foreach (loaded[b]) begin
            loaded[b] = 'x;
        end
        $readmemh(path, loaded);
        foreach (loaded[b]) begin
            if ($isunknown(loaded[b])) begin
                tb_checks::fail("bits", $sformatf("%s holds no bits for burst %0d", path, b));
                return;
            end
            data_bits[watched][b] = loaded[b];
        end
        watch_block[watched] = n;
        watch_tag[watched] = tag;
        watch_length[watched] = length;
        watched++;
    endfunction

    function automatic void expect_judged(input string label);
        for (int i = 0; i < watched; i++) begin
            if (!judged[i]) begin
                tb_checks::fail("bits", $sformatf("%s: no pass-0 transfer of block %0d (tag 0x%02x) was judged",
                                                  label, watch_block[i], watch_tag[i]));
            end
        end
    endfunction

    // ----------------------------------------------------------------------
    // Decisions
    // ----------------------------------------------------------------------
    function automatic void start_transfer();
        in_transfer = 1'b1;
        word_index = 0;
        disagreements = 0;
        current = -1;
        for (int i = 0; i < watched; i++) begin
            if (!judged[i] && ext_tag == watch_tag[i]) begin
                current = i;
            end
        end
        if (current >= 0) begin
            for (int j = 0; j < watch_length[current]; j++) begin
                llr_of_word[(49 * j) % watch_length[current]] = j;
            end
        end
    endfunction

    // A zero LLR decides nothing and counts as a disagreement.
    function automatic void judge_word();
        int                j;
        logic signed [7:0] llr;
        logic              decided;

        if (word_index >= watch_length[current]) begin
            return;
        end
        j = llr_of_word[word_index];
        for (int b = 0; b < 4; b++) begin
            llr = ext_data[8 * b +: 8];
            decided = llr < 0;
            if (llr == 0 || decided != data_bits[current][b][j]) begin
                disagreements++;
            end
        end
    endfunction

    function automatic void end_transfer();
        int total;

        in_transfer = 1'b0;
        if (current < 0) begin
            return;
        end
        judged[current] = 1'b1;
        total = 4 * watch_length[current];
        if (word_index != watch_length[current]) begin
            tb_checks::fail("bits", $sformatf("block %0d: pass-0 transfer of %0d words, expected %0d",
                                              watch_block[current], word_index, watch_length[current]));
        end
        $display("bits block %0d tag 0x%02x: %0d of %0d hard decisions of pass 0 differ from the data bits, limit %0d",
                 watch_block[current], watch_tag[current], disagreements, total, ERROR_LIMIT);
        if (disagreements > ERROR_LIMIT) begin
            tb_checks::fail("bits", $sformatf("block %0d: %0d of %0d hard decisions of pass 0 differ from the data bits, more than %0d",
                                              watch_block[current], disagreements, total, ERROR_LIMIT));
        end
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            in_transfer = 1'b0;
        end else if (ext_valid && ext_ready) begin
            if (!in_transfer) begin
                start_transfer();
            end
            if (current >= 0) begin
                judge_word();
            end
            word_index++;
            if (ext_last) begin
                end_transfer();
            end
        end
    end

endmodule
