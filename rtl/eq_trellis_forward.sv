// ==========================================================================
// eq_trellis_forward.sv : forward state metrics and their ACS
// ==========================================================================

module eq_trellis_forward (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               modulation,
    input  logic               init,
    input  logic [5:0]         start_state,
    input  logic               read_valid,
    input  logic [2:0]         read_k,
    input  logic               read_first,
    input  logic               slot_valid,
    input  logic [2:0]         slot_k,
    input  logic [1:0]         slot_c,
    input  logic               slot_first,
    input  logic               slot_last,
    input  logic [16*13-1:0]   weight,
    output logic               word_write,
    output logic               word_tail,
    output logic [3:0]         word_index,
    output logic [63:0]        word,
    output logic [95:0]        row_metrics
);

    localparam logic signed [11:0] EXCLUDED = -12'sd1024;
    localparam logic signed [12:0] METRIC_MAX = 13'sd2047;
    localparam logic signed [12:0] METRIC_MIN = -13'sd2048;

    logic signed [11:0] metric [64];
    logic               transposed;
    logic [63:0]        written;
    logic signed [11:0] row [8];
    logic signed [11:0] row_q [8];
    logic [31:0]        spill_q;
    logic [3:0]         tail_index;

    logic signed [12:0] branch [2][8];
    logic signed [12:0] pair [2][4];
    logic signed [12:0] best [2][4];
    logic signed [12:0] best_q [2][4];
    logic signed [12:0] level [2][2];
    logic signed [12:0] reference;
    logic signed [12:0] reference_q;
    logic signed [11:0] normalized [2][4];

    logic               valid_q1;
    logic               valid_q2;
    logic [2:0]         k_q1;
    logic [2:0]         k_q2;
    logic [1:0]         c_q1;
    logic [1:0]         c_q2;
    logic               first_q1;
    logic               first_q2;
    logic               last_q1;
    logic               last_q2;
    logic               last_q3;

    function automatic logic signed [12:0] maximum(logic signed [12:0] a, logic signed [12:0] b);
        return (a > b) ? a : b;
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
            last_q1 <= 1'b0;
            last_q2 <= 1'b0;
            last_q3 <= 1'b0;
        end else begin
            valid_q1 <= slot_valid;
            valid_q2 <= valid_q1;
            last_q1 <= slot_valid && slot_last;
            last_q2 <= last_q1;
            last_q3 <= last_q2;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            k_q1 <= '0;
            k_q2 <= '0;
            c_q1 <= '0;
            c_q2 <= '0;
            first_q1 <= '0;
            first_q2 <= '0;
        end else begin
            k_q1 <= slot_k;
            k_q2 <= k_q1;
            c_q1 <= slot_c;
            c_q2 <= c_q1;
            first_q1 <= slot_first;
            first_q2 <= first_q1;
        end
    end

    // Predecessor row
    // A step writes its results over the entries that it has finished
    // reading, so 8PSK metrics alternate between state order and its
    // transpose. GMSK reads all 16 states before its first write.
    always_comb begin
        for (int p = 0; p < 8; p++) begin
            row[p] = '0;
            for (int k = 0; k < 8; k++) begin
                if ((read_k == 3'(k)) && !(modulation && transposed)) begin
                    row[p] = row[p] | metric[{3'(k), 3'(p)}];
                end
                if ((read_k == 3'(k)) && modulation && transposed) begin
                    row[p] = row[p] | metric[{3'(p), 3'(k)}];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (read_valid) begin
            for (int p = 0; p < 8; p++) begin
                row_q[p] <= row[p];
            end
        end
    end

    // Compares over the lanes of a group
    // The row less the branch costs is formed and registered in the top,
    // where the backward recursion shares the subtractors.
    always_comb begin
        for (int g = 0; g < 2; g++) begin
            for (int p = 0; p < 8; p++) begin
                branch[g][p] = signed'(weight[(8 * g + p) * 13 +: 13]);
            end
            for (int q = 0; q < 4; q++) begin
                pair[g][q] = maximum(branch[g][2 * q], branch[g][2 * q + 1]);
            end
            level[g][0] = maximum(pair[g][0], pair[g][1]);
            level[g][1] = maximum(pair[g][2], pair[g][3]);
            for (int q = 0; q < 4; q++) begin
                best[g][q] = modulation ? maximum(level[g][0], level[g][1]) : pair[g][q];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < 2; g++) begin
            for (int q = 0; q < 4; q++) begin
                best_q[g][q] <= best[g][q];
            end
        end
    end

    // Normalization to state 0
    // State 0 is produced by group 0 in the first slot of every step, so
    // that slot normalizes against its own result.
    assign reference = first_q2 ? best_q[0][0] : reference_q;

    always_ff @(posedge clk) begin
        if (valid_q2 && first_q2) begin
            reference_q <= best_q[0][0];
        end
    end

    always_comb begin
        for (int g = 0; g < 2; g++) begin
            for (int q = 0; q < 4; q++) begin
                normalized[g][q] = saturate(14'(best_q[g][q]) - 14'(reference));
            end
        end
    end

    // Metric store
    // An 8PSK group result is copied to all four of its outputs, so entry e
    // takes output e mod 4 of group e[0] or e[3].
    for (genvar e = 0; e < 64; e++) begin : g_entry
        logic write_row;
        logic write_column;

        assign write_row = modulation && !transposed && (k_q2 == 3'(e >> 3)) && (c_q2 == 2'(e >> 1));
        assign write_column = modulation ? transposed && (k_q2 == 3'(e)) && (c_q2 == 2'(e >> 4))
                                         : (e < 16) && (k_q2[0] == 1'(e >> 2));

        always_ff @(posedge clk) begin
            if (init) begin
                metric[e] <= (6'(e) == start_state) ? 12'sd0 : EXCLUDED;
            end else if (valid_q2 && write_row) begin
                metric[e] <= normalized[e & 1][e & 3];
            end else if (valid_q2 && write_column) begin
                metric[e] <= normalized[(e >> 3) & 1][e & 3];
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
        if (rst_n && read_valid) begin
            for (int p = 0; p < 8; p++) begin
                if (modulation && transposed) begin
                    assert (!written[{3'(p), read_k}]);
                end else begin
                    assert (!written[{read_k, 3'(p)}]);
                end
            end
        end
    end

    // Metrics entering the step, to forward_ram
    // Rows 2j and 2j + 1 fill words 3j to 3j + 2. The upper third of row 2j
    // waits in spill_q for row 2j + 1, whose last word goes out a cycle later.
    for (genvar p = 0; p < 8; p++) begin : g_row
        assign row_metrics[12 * p +: 12] = row_q[p];
    end

    assign word_write = (slot_valid && (slot_c == 2'd0)) || word_tail;
    assign word_index = word_tail ? tail_index : 4'({slot_k[2:1], 1'b0}) + 4'(slot_k[2:1]) + 4'(slot_k[0]);

    always_comb begin
        if (word_tail) begin
            word = row_metrics[95:32];
        end else if (slot_k[0]) begin
            word = {row_metrics[31:0], spill_q};
        end else begin
            word = row_metrics[63:0];
        end
    end

    always_ff @(posedge clk) begin
        if (slot_valid && (slot_c == 2'd0) && !slot_k[0]) begin
            spill_q <= row_metrics[95:64];
        end
        tail_index <= word_index + 4'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_tail <= 1'b0;
        end else begin
            word_tail <= slot_valid && (slot_c == 2'd0) && slot_k[0];
        end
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
            if (read_valid && read_first) begin
                steps_issued <= steps_issued + 8'd1;
            end
            if (last_q2) begin
                steps_written <= steps_written + 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && read_valid) begin
            assert (steps_written == (read_first ? steps_issued : steps_issued - 8'd1));
        end
    end

endmodule
