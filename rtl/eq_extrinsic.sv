// ==========================================================================
// eq_extrinsic.sv : LLR memories and decoder streams
// ==========================================================================

module eq_extrinsic (
    input  logic        clk,
    input  logic        rst_n,

    // Trellis extrinsic write
    input  logic        ext_we,
    input  logic        ext_slot,
    input  logic [1:0]  ext_burst,
    input  logic [8:0]  ext_addr,
    input  logic [7:0]  ext_llr,

    // Trellis a priori read
    input  logic        apr_re,
    input  logic        apr_slot,
    input  logic [1:0]  apr_burst,
    input  logic [8:0]  apr_addr,
    output logic [7:0]  apr_llr,
    input  logic [1:0]  apriori_valid,

    // Extrinsic transfer commands
    input  logic        stream_start,
    input  logic        stream_abort,
    input  logic        stream_slot,
    input  logic [8:0]  stream_words,
    input  logic [7:0]  stream_tag,
    output logic        stream_done,

    // Return matching
    input  logic        return_enable,
    input  logic [1:0]  await_valid,
    input  logic [15:0] await_tag,
    input  logic [17:0] await_words,
    output logic        return_started,
    output logic        return_done,
    output logic        return_ok,
    output logic        return_slot,
    output logic        return_discarded,

    // Decoder extrinsic stream
    output logic        dec_ext_valid,
    input  logic        dec_ext_ready,
    output logic [31:0] dec_ext_data,
    output logic        dec_ext_last,
    output logic [7:0]  dec_ext_tag,

    // Decoder a priori stream
    input  logic        dec_apr_valid,
    output logic        dec_apr_ready,
    input  logic [31:0] dec_apr_data,
    input  logic        dec_apr_last,
    input  logic [7:0]  dec_apr_tag,

    // BIST bundle
    input  logic        bist_en,
    input  logic [3:0]  bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_check,
    output logic [3:0]  bist_fail
);

    logic [31:0] ext_dout_q [2];
    logic [31:0] apriori_dout_q [2];
    logic [3:0]  bist_fail_ram;

    logic        bist_en_q;
    logic [3:0]  bist_men_q;
    logic        bist_wen_q;
    logic        bist_ren_q;
    logic [8:0]  bist_addr_q;
    logic        bist_data_q;
    logic        bist_check_q;

    logic        apr_valid_q1;
    logic        apr_slot_q1;
    logic [1:0]  apr_burst_q1;
    logic        apr_valid_q2;
    logic        apr_slot_q2;
    logic [1:0]  apr_burst_q2;
    logic [31:0] apr_word;

    logic        stream_abort_q;
    logic        stream_slot_q;
    logic [8:0]  stream_addr;
    logic [8:0]  stream_left;
    logic [2:0]  stream_credit;
    logic        stream_issue;
    logic        stream_read;
    logic        issue_q1;
    logic        last_q1;
    logic        zero_q1;
    logic        issue_q2;
    logic        last_q2;
    logic        zero_q2;
    logic [31:0] push_data;
    logic        push;
    logic        pop;
    logic [3:0]  skid_valid;
    logic [31:0] skid_data [4];
    logic [3:0]  skid_last;
    logic [3:0]  shift_valid;
    logic [31:0] shift_data [4];
    logic [3:0]  shift_last;
    logic [3:0]  below_valid;
    logic [3:0]  skid_valid_next;
    logic [31:0] skid_data_next [4];
    logic [3:0]  skid_last_next;

    logic        apr_take;
    logic        apr_open;
    logic        apr_open_next;
    logic        word_valid;
    logic [31:0] word_data;
    logic        word_last;
    logic [7:0]  word_tag;
    logic        taking;
    logic        writing;
    logic        writing_slot;
    logic [9:0]  word_count;
    logic        first_word;
    logic        dropped;
    logic        match_0;
    logic        match_1;
    logic        matched;
    logic        storing;
    logic        word_slot;
    logic [9:0]  word_index;
    logic        return_write;
    logic [8:0]  expected_words;

    logic [1:0]  ext_trellis;
    logic [1:0]  ext_stream;
    logic [1:0]  apriori_trellis;
    logic [1:0]  apriori_return;

    // ======================================================================
    // Macro ports
    // ======================================================================

    assign stream_read = stream_issue && !stream_abort_q;
    assign ext_trellis = {ext_we && ext_slot, ext_we && !ext_slot};
    assign ext_stream = {stream_read && stream_slot_q, stream_read && !stream_slot_q};
    assign apriori_trellis = {apr_re && apr_slot, apr_re && !apr_slot};
    assign apriori_return = {return_write && word_slot, return_write && !word_slot};

    // Ownership check
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert ((ext_trellis & ext_stream) == 2'b00);
            assert ((apriori_trellis & apriori_return) == 2'b00);
        end
    end

    generate
        for (genvar t = 0; t < 2; t++) begin : ext_ram
            eq_sram_512x32 u_ram (
                .clk        (clk),
                .rst_n      (rst_n),
                .men        (ext_trellis[t] || ext_stream[t]),
                .wen        (ext_trellis[t]),
                .ren        (ext_stream[t]),
                .addr       (ext_trellis[t] ? ext_addr : stream_addr),
                .din        ({4{ext_llr}}),
                .bm         ({{8{ext_burst == 2'd3}}, {8{ext_burst == 2'd2}}, {8{ext_burst == 2'd1}}, {8{ext_burst == 2'd0}}}),
                .dout_q     (ext_dout_q[t]),
                .bist_en    (bist_en_q),
                .bist_men   (bist_men_q[t]),
                .bist_wen   (bist_wen_q),
                .bist_ren   (bist_ren_q),
                .bist_addr  (bist_addr_q),
                .bist_data  (bist_data_q),
                .bist_check (bist_check_q),
                .bist_fail  (bist_fail_ram[t])
            );
        end

        for (genvar t = 0; t < 2; t++) begin : apriori_ram
            eq_sram_512x32 u_ram (
                .clk        (clk),
                .rst_n      (rst_n),
                .men        (apriori_trellis[t] || apriori_return[t]),
                .wen        (apriori_return[t]),
                .ren        (apriori_trellis[t]),
                .addr       (apriori_return[t] ? word_index[8:0] : apr_addr),
                .din        (word_data),
                .bm         ({32{1'b1}}),
                .dout_q     (apriori_dout_q[t]),
                .bist_en    (bist_en_q),
                .bist_men   (bist_men_q[t + 2]),
                .bist_wen   (bist_wen_q),
                .bist_ren   (bist_ren_q),
                .bist_addr  (bist_addr_q),
                .bist_data  (bist_data_q),
                .bist_check (bist_check_q),
                .bist_fail  (bist_fail_ram[t + 2])
            );
        end
    endgenerate

    // ======================================================================
    // A priori read
    // ======================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apr_valid_q1 <= 1'b0;
            apr_valid_q2 <= 1'b0;
        end else begin
            apr_valid_q1 <= apr_re && apriori_valid[apr_slot];
            apr_valid_q2 <= apr_valid_q1;
        end
    end

    always_ff @(posedge clk) begin
        apr_slot_q1 <= apr_slot;
        apr_burst_q1 <= apr_burst;
        apr_slot_q2 <= apr_slot_q1;
        apr_burst_q2 <= apr_burst_q1;
    end

    assign apr_word = apriori_dout_q[apr_slot_q2];
    assign apr_llr = apr_valid_q2 ? apr_word[8 * apr_burst_q2 +: 8] : 8'd0;

    // ======================================================================
    // Extrinsic stream
    // ======================================================================

    // Read-ahead
    // Reads are issued against a credit of four words, which covers the
    // three cycles from the read to the skid buffer at full rate.
    assign stream_issue = (stream_left != 9'd0) && (stream_credit != 3'd4);
    assign pop = skid_valid[0] && dec_ext_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_abort_q <= 1'b0;
            stream_slot_q <= 1'b0;
            stream_addr <= '0;
            stream_left <= '0;
            stream_credit <= '0;
            dec_ext_tag <= '0;
            stream_done <= 1'b0;
        end else begin
            if (stream_start || stream_abort) begin
                stream_abort_q <= stream_abort;
                stream_slot_q <= stream_slot;
                stream_addr <= '0;
                stream_left <= stream_abort ? 9'd1 : stream_words;
                dec_ext_tag <= stream_tag;
            end else if (stream_issue) begin
                stream_addr <= stream_addr + 9'd1;
                stream_left <= stream_left - 9'd1;
            end
            stream_credit <= stream_credit + {2'b00, stream_issue} - {2'b00, pop};
            stream_done <= pop && skid_last[0];
        end
    end

    // Read pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_q1 <= 1'b0;
            issue_q2 <= 1'b0;
        end else begin
            issue_q1 <= stream_issue;
            issue_q2 <= issue_q1;
        end
    end

    always_ff @(posedge clk) begin
        last_q1 <= (stream_left == 9'd1);
        zero_q1 <= stream_abort_q;
        last_q2 <= last_q1;
        zero_q2 <= zero_q1;
    end

    assign push = issue_q2;
    assign push_data = zero_q2 ? 32'd0 : ext_dout_q[stream_slot_q];

    // Skid buffer
    // Entry 0 is the port, so valid, data and last leave from flops.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            shift_valid[i] = skid_valid[i];
            shift_data[i] = skid_data[i];
            shift_last[i] = skid_last[i];
        end

        if (pop) begin
            for (int i = 0; i < 3; i++) begin
                shift_valid[i] = skid_valid[i + 1];
                shift_data[i] = skid_data[i + 1];
                shift_last[i] = skid_last[i + 1];
            end
            shift_valid[3] = 1'b0;
        end

        below_valid = {shift_valid[2:0], 1'b1};

        for (int i = 0; i < 4; i++) begin
            skid_valid_next[i] = shift_valid[i];
            skid_data_next[i] = shift_data[i];
            skid_last_next[i] = shift_last[i];
            if (push && !shift_valid[i] && below_valid[i]) begin
                skid_valid_next[i] = 1'b1;
                skid_data_next[i] = push_data;
                skid_last_next[i] = last_q2;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= '0;
            skid_last <= '0;
        end else begin
            skid_valid <= skid_valid_next;
            skid_last <= skid_last_next;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            skid_data[i] <= skid_data_next[i];
        end
    end

    assign dec_ext_valid = skid_valid[0];
    assign dec_ext_data = skid_data[0];
    assign dec_ext_last = skid_last[0];

    // ======================================================================
    // Decoder returns
    // ======================================================================

    // Port
    // A return that has begun is taken through its last word even when
    // control stops accepting new ones. A dropped return is not, so that its
    // rest waits while control holds new returns.
    assign apr_take = dec_apr_valid && dec_apr_ready;
    assign apr_open_next = apr_take ? !dec_apr_last : apr_open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apr_open <= 1'b0;
            dec_apr_ready <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            apr_open <= apr_open_next && !dropped;
            dec_apr_ready <= return_enable || (apr_open_next && !dropped);
            word_valid <= apr_take;
        end
    end

    always_ff @(posedge clk) begin
        word_data <= dec_apr_data;
        word_last <= dec_apr_last;
        word_tag <= dec_apr_tag;
    end

    // Tag match on the first word
    // Control drops await_valid at the deadline of a return in progress.
    // Its next word then starts a return whose tag is not awaited.
    assign dropped = taking && writing && !await_valid[writing_slot];
    assign first_word = word_valid && (!taking || dropped);
    assign match_0 = await_valid[0] && (word_tag == await_tag[7:0]);
    assign match_1 = await_valid[1] && (word_tag == await_tag[15:8]);
    assign matched = match_0 || match_1;
    assign word_slot = first_word ? !match_0 : writing_slot;
    assign word_index = first_word ? 10'd0 : word_count;
    assign storing = word_valid && (first_word ? matched : writing);
    assign return_write = storing && !word_index[9];
    assign expected_words = word_slot ? await_words[17:9] : await_words[8:0];

    // Return state
    // The word count stops at 512, so a return of any length too long
    // never compares equal to the expected count.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taking <= 1'b0;
            writing <= 1'b0;
            writing_slot <= 1'b0;
            word_count <= '0;
        end else if (word_valid) begin
            taking <= !word_last;
            writing <= storing;
            writing_slot <= word_slot;
            word_count <= word_index[9] ? word_index : word_index + 10'd1;
        end else if (dropped) begin
            taking <= 1'b0;
            writing <= 1'b0;
        end
    end

    // Events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_started <= 1'b0;
            return_done <= 1'b0;
            return_ok <= 1'b0;
            return_slot <= 1'b0;
            return_discarded <= 1'b0;
        end else begin
            return_started <= first_word && matched;
            return_done <= storing && word_last;
            return_ok <= (word_index + 10'd1 == {1'b0, expected_words});
            return_slot <= word_slot;
            return_discarded <= first_word && !matched;
        end
    end

    // ======================================================================
    // BIST registers
    // ======================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_q <= 1'b0;
            bist_men_q <= '0;
            bist_wen_q <= 1'b0;
            bist_ren_q <= 1'b0;
            bist_check_q <= 1'b0;
            bist_fail <= '0;
        end else begin
            bist_en_q <= bist_en;
            bist_men_q <= bist_men;
            bist_wen_q <= bist_wen;
            bist_ren_q <= bist_ren;
            bist_check_q <= bist_check;
            bist_fail <= bist_fail_ram;
        end
    end

    always_ff @(posedge clk) begin
        bist_addr_q <= bist_addr;
        bist_data_q <= bist_data;
    end

endmodule
