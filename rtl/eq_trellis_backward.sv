// ==========================================================================
// eq_trellis_backward.sv : backward state metrics and LLR trees
// ==========================================================================

module eq_trellis_backward (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               modulation,
    input  logic               init,
    input  logic               init_tail,
    input  logic               slot_valid,
    input  logic [2:0]         slot_k,
    input  logic [1:0]         slot_c,
    input  logic               slot_first,
    input  logic               slot_last,
    input  logic               slot_llr,
    input  logic [16*13-1:0]   weight,
    input  logic [95:0]        alpha_row,
    output logic               llr_valid,
    output logic [3*14-1:0]    max_zero,
    output logic [3*14-1:0]    max_one,
    output logic [16*12-1:0]   successor_metrics
);

    localparam logic signed [11:0] EXCLUDED = -12'sd1024;
    localparam logic signed [12:0] METRIC_MAX = 13'sd2047;
    localparam logic signed [12:0] METRIC_MIN = -13'sd2048;
    localparam logic signed [13:0] FLOOR = -14'sd8192;


    logic signed [11:0] metric [64];
    logic               transposed;
    logic [63:0]        written;

    logic signed [11:0] successor [2][8];
    logic signed [12:0] weight_q [2][8];
    logic signed [12:0] merged [8];
    logic signed [12:0] running [8];
    logic signed [12:0] running_q [8];
    logic signed [12:0] reference;
    logic signed [12:0] reference_q;
    logic signed [11:0] normalized [8];

    logic signed [13:0] total [2][8];
    logic signed [13:0] pair [2][4];
    logic signed [13:0] pair_q [2][4];
    logic signed [13:0] group_best [2];
    logic signed [13:0] group_best_q [2];
    logic signed [13:0] zero_q [3];
    logic signed [13:0] one_q [3];
    logic [2:0]         group_bits [2];

    logic               valid_q1;
    logic               valid_q2;
    logic               llr_q1;
    logic               llr_q2;
    logic               llr_q3;
    logic               last_q1;
    logic               last_q2;
    logic               last_q3;
    logic [2:0]         k_q1;
    logic [2:0]         k_q2;
    logic [1:0]         c_q1;
    logic [1:0]         c_q2;
    logic [1:0]         c_q3;
    logic               first_q1;
    logic               first_q2;
    logic               first_q3;

    function automatic logic signed [12:0] maximum(logic signed [12:0] a, logic signed [12:0] b);
        return (a > b) ? a : b;
    endfunction

    function automatic logic signed [13:0] maximum_wide(logic signed [13:0] a, logic signed [13:0] b);
        return (a > b) ? a : b;
    endfunction

    // Bits d(3s), d(3s+1), d(3s+2) of an 8PSK symbol, bit 0 first
    function automatic logic [2:0] gray_bits(logic [2:0] index);
        case (index)
            3'd0: return 3'b111;
            3'd1: return 3'b110;
            3'd2: return 3'b010;
            3'd3: return 3'b000;
            3'd4: return 3'b100;
            3'd5: return 3'b101;
            3'd6: return 3'b001;
            default: return 3'b011;
        endcase
    endfunction

    function automatic logic signed [11:0] saturate(logic signed [13:0] value);
        if (value > 14'(METRIC_MAX)) begin
            return 12'(METRIC_MAX);
        end
        if (value < 14'(METRIC_MIN)) begin
            return 12'(METRIC_MIN);
        end
        return 12'(value);
    endfunction

    // Slot pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q1 <= 1'b0;
            valid_q2 <= 1'b0;
            llr_q1 <= 1'b0;
            llr_q2 <= 1'b0;
            llr_q3 <= 1'b0;
            last_q1 <= 1'b0;
            last_q2 <= 1'b0;
            last_q3 <= 1'b0;
            llr_valid <= 1'b0;
        end else begin
            valid_q1 <= slot_valid;
            valid_q2 <= valid_q1;
            llr_q1 <= slot_valid && slot_llr;
            llr_q2 <= llr_q1;
            llr_q3 <= llr_q2;
            last_q1 <= slot_valid && slot_last;
            last_q2 <= last_q1;
            last_q3 <= last_q2;
            llr_valid <= llr_q3 && last_q3;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            k_q1 <= '0;
            k_q2 <= '0;
            c_q1 <= '0;
            c_q2 <= '0;
            c_q3 <= '0;
            first_q1 <= '0;
            first_q2 <= '0;
            first_q3 <= '0;
        end else begin
            k_q1 <= slot_k;
            k_q2 <= k_q1;
            c_q1 <= slot_c;
            c_q2 <= c_q1;
            c_q3 <= c_q2;
            first_q1 <= slot_first;
            first_q2 <= first_q1;
            first_q3 <= first_q2;
        end
    end

    // Successor metrics
    // A step writes its results over the entries that it has finished
    // reading, so 8PSK metrics alternate between state order and its
    // transpose. GMSK reads all 16 states before its first write.
    always_comb begin
        for (int g = 0; g < 2; g++) begin
            logic signed [11:0] selected;
            selected = '0;
            for (int c = 0; c < 4; c++) begin
                for (int k = 0; k < 8; k++) begin
                    if ((slot_c == 2'(c)) && (slot_k == 3'(k)) && !transposed) begin
                        selected = selected | metric[{2'(c), 1'(g), 3'(k)}];
                    end
                    if ((slot_c == 2'(c)) && (slot_k == 3'(k)) && transposed) begin
                        selected = selected | metric[{3'(k), 2'(c), 1'(g)}];
                    end
                end
            end
            for (int p = 0; p < 8; p++) begin
                successor[g][p] = modulation ? selected : metric[{2'b00, 1'(g), slot_k[0], 2'(p >> 1)}];
            end
        end
    end

    // Successors less branch costs, registered in the top
    for (genvar g = 0; g < 2; g++) begin : g_weight
        for (genvar p = 0; p < 8; p++) begin : g_lane
            assign successor_metrics[(8 * g + p) * 12 +: 12] = successor[g][p];
            assign weight_q[g][p] = signed'(weight[(8 * g + p) * 13 +: 13]);
        end
    end

    // Running maximum over the successors of one K
    always_comb begin
        for (int p = 0; p < 8; p++) begin
            merged[p] = maximum(weight_q[0][p], weight_q[1][p]);
            if (modulation && (c_q1 != 2'd0)) begin
                running[p] = maximum(merged[p], running_q[p]);
            end else begin
                running[p] = merged[p];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 8; p++) begin
            running_q[p] <= running[p];
        end
    end

    // Normalization to state 0, which completes with K = 0
    assign reference = (k_q2 == 3'd0) ? running_q[0] : reference_q;

    always_ff @(posedge clk) begin
        if (valid_q2 && (k_q2 == 3'd0)) begin
            reference_q <= running_q[0];
        end
    end

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            normalized[p] = saturate(14'(running_q[p]) - 14'(reference));
        end
    end

    // Metric store
    for (genvar e = 0; e < 64; e++) begin : g_entry
        logic write_row;
        logic write_column;

        assign write_row = (modulation ? transposed && (c_q2 == 2'd3) : (e < 16)) && (k_q2 == 3'(e >> 3));
        assign write_column = modulation && !transposed && (k_q2 == 3'(e)) && (c_q2 == 2'd3);

        always_ff @(posedge clk) begin
            if (init) begin
                if (init_tail && (modulation ? (e != 0) : (e > 1))) begin
                    metric[e] <= EXCLUDED;
                end else begin
                    metric[e] <= 12'sd0;
                end
            end else if (valid_q2 && write_row) begin
                metric[e] <= normalized[e & 7];
            end else if (valid_q2 && write_column) begin
                metric[e] <= normalized[e >> 3];
            end
        end

        // Entries written by the current step
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                written[e] <= 1'b0;
            end else if (init || last_q3) begin
                written[e] <= 1'b0;
            end else if (valid_q2 && (write_row || write_column)) begin
                written[e] <= 1'b1;
            end
        end

        always_ff @(posedge clk) begin
            if (rst_n && last_q3 && (modulation || (e < 16))) begin
                assert (written[e]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transposed <= 1'b0;
        end else if (init) begin
            transposed <= 1'b0;
        end else if (last_q2 && modulation) begin
            transposed <= !transposed;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && slot_valid) begin
            for (int g = 0; g < 2; g++) begin
                for (int q = 0; q < 4; q++) begin
                    if (!modulation) begin
                        assert (!written[{2'b00, 1'(g), slot_k[0], 2'(q)}]);
                    end else if (transposed) begin
                        assert (!written[{slot_k, slot_c, 1'(g)}]);
                    end else begin
                        assert (!written[{slot_c, 1'(g), slot_k}]);
                    end
                end
            end
        end
    end

    // LLR trees
    always_comb begin
        for (int g = 0; g < 2; g++) begin
            for (int p = 0; p < 8; p++) begin
                total[g][p] = 14'(weight_q[g][p]) + 14'(signed'(alpha_row[12 * p +: 12]));
            end
            for (int q = 0; q < 4; q++) begin
                pair[g][q] = maximum_wide(total[g][2 * q], total[g][2 * q + 1]);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < 2; g++) begin
            for (int q = 0; q < 4; q++) begin
                pair_q[g][q] <= pair[g][q];
            end
        end
    end

    always_comb begin
        for (int g = 0; g < 2; g++) begin
            group_best[g] = maximum_wide(maximum_wide(pair_q[g][0], pair_q[g][1]),
                                         maximum_wide(pair_q[g][2], pair_q[g][3]));
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < 2; g++) begin
            group_best_q[g] <= group_best[g];
        end
    end

    // Bit maxima of the step
    always_comb begin
        for (int g = 0; g < 2; g++) begin
            if (modulation) begin
                group_bits[g] = gray_bits({c_q3, 1'(g)});
            end else begin
                group_bits[g] = {2'b00, 1'(g)};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (llr_q3) begin
            for (int i = 0; i < 3; i++) begin
                logic signed [13:0] zero_next;
                logic signed [13:0] one_next;
                zero_next = first_q3 ? FLOOR : zero_q[i];
                one_next = first_q3 ? FLOOR : one_q[i];
                for (int g = 0; g < 2; g++) begin
                    if (group_bits[g][i]) begin
                        one_next = maximum_wide(one_next, group_best_q[g]);
                    end else begin
                        zero_next = maximum_wide(zero_next, group_best_q[g]);
                    end
                end
                zero_q[i] <= zero_next;
                one_q[i] <= one_next;
            end
        end
    end

    for (genvar i = 0; i < 3; i++) begin : g_bit
        assign max_zero[14 * i +: 14] = zero_q[i];
        assign max_one[14 * i +: 14] = one_q[i];
    end

    // A step reads only the metrics that its predecessor wrote
    logic [7:0] steps_issued;
    logic [7:0] steps_written;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            steps_issued <= '0;
            steps_written <= '0;
        end else if (init) begin
            steps_issued <= '0;
            steps_written <= '0;
        end else begin
            if (slot_valid && slot_first) begin
                steps_issued <= steps_issued + 8'd1;
            end
            if (last_q2) begin
                steps_written <= steps_written + 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && slot_valid) begin
            assert (steps_written == (slot_first ? steps_issued : steps_issued - 8'd1));
        end
    end

endmodule
