// ==========================================================================
// eq_trellis.sv : sliding-window max-log-MAP trellis engine
// ==========================================================================

module eq_trellis #(
    parameter int LANES = 16
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic        start_slot,
    input  logic [1:0]  start_burst,
    input  logic        start_modulation,
    input  logic        start_apriori,
    input  logic        start_present,
    output logic        done,
    output logic        busy,

    output logic        tr_en,
    output logic [2:0]  tr_buffer,
    output logic [7:0]  tr_addr,
    input  logic [47:0] tr_rdata,

    output logic        param_en,
    output logic [5:0]  param_addr,
    input  logic [63:0] param_rdata,

    output logic        ext_we,
    output logic        ext_slot,
    output logic [1:0]  ext_burst,
    output logic [8:0]  ext_addr,
    output logic [7:0]  ext_llr,

    output logic        apr_re,
    output logic        apr_slot,
    output logic [1:0]  apr_burst,
    output logic [8:0]  apr_addr,
    input  logic [7:0]  apr_llr,

    input  logic        bist_en,
    input  logic [1:0]  bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic        bist_data,
    input  logic        bist_check,
    output logic [1:0]  bist_fail
);

    // ======================================================================
    // Constants
    // ======================================================================

    localparam int GROUPS = 2;
    localparam int GAP = 5;
    localparam logic FORWARD = 1'b0;
    localparam logic BACKWARD = 1'b1;

    // Training bits next to each half-burst, nearest first: t0..t3, t25..t22
    function automatic logic [3:0] training_head(logic [2:0] code);
        case (code)
            3'd0, 3'd1: return 4'b0100;
            3'd2, 3'd3, 3'd5: return 4'b0010;
            3'd4: return 4'b1000;
            3'd6: return 4'b0101;
            default: return 4'b0111;
        endcase
    endfunction

    function automatic logic [3:0] training_tail(logic [2:0] code);
        case (code)
            3'd0, 3'd1: return 4'b0111;
            3'd2, 3'd3: return 4'b1110;
            3'd4: return 4'b1011;
            3'd5: return 4'b1010;
            3'd6: return 4'b1111;
            default: return 4'b1100;
        endcase
    endfunction

    // Deinterleaved word (49 j) mod M of the first step of a window
    function automatic logic [8:0] first_position(logic psk, logic rec, logic [2:0] window);
        if (!psk) begin
            case ({rec, window[0]})
                2'b00: return 9'd9;
                2'b01: return 9'd58;
                2'b10: return 9'd85;
                default: return 9'd98;
            endcase
        end
        case ({rec, window})
            4'h0: return 9'd27;
            4'h1: return 9'd72;
            4'h2: return 9'd117;
            4'h3: return 9'd174;
            4'h4: return 9'd129;
            4'h5: return 9'd84;
            4'h8: return 9'd33;
            4'h9: return 9'd78;
            4'ha: return 9'd255;
            4'hb: return 9'd168;
            4'hc: return 9'd123;
            default: return 9'd294;
        endcase
    endfunction

    typedef enum logic [2:0] {
        IDLE,
        LOAD,
        PREPARE,
        ERASE,
        SETUP,
        RUN,
        DRAIN,
        FINISH
    } state_t;

    // ======================================================================
    // Declarations
    // ======================================================================

    state_t             state;
    logic [5:0]         counter;
    logic               pass_slot;
    logic [1:0]         pass_burst;
    logic               modulation;
    logic               apriori;
    logic [2:0]         tsc;
    logic [8:0]         llr_count;

    // Taps, rotated taps and lane table
    logic signed [11:0] tap [3][4];
    logic signed [12:0] rotated [3][4];
    logic signed [13:0] lane_table [2][4][4];

    // Segments
    logic [2:0]         segment;
    logic [2:0]         window_count;
    logic               forward_active;
    logic               backward_active;
    logic [2:0]         forward_window;
    logic [2:0]         backward_window;
    logic               forward_half;
    logic               backward_half;
    logic [5:0]         forward_t;
    logic [5:0]         backward_t;
    logic [5:0]         forward_first;
    logic [5:0]         backward_first;
    logic [5:0]         backward_last;
    logic [5:0]         forward_remaining;
    logic [5:0]         backward_remaining;
    logic [2:0]         forward_wait;
    logic [2:0]         backward_wait;
    logic               forward_init;
    logic               backward_init;
    logic               backward_tail;
    logic [5:0]         start_state;
    logic [3:0]         training_near;

    // Scheduler and issue stage
    logic               issuing;
    logic               current;
    logic [4:0]         slot_count;
    logic               last_slot;
    logic               pick_valid;
    logic               pick;
    logic               can_forward;
    logic               can_backward;
    logic               run_done;

    // Slot pipeline, stages 1 to 4
    logic [3:0]         slot_valid;
    logic [3:0]         slot_rec;
    logic               slot_half;
    logic [2:0]         slot_k [5];
    logic [1:0]         slot_c [4];
    logic [3:0]         slot_first;
    logic [3:0]         slot_last;
    logic [3:0]         slot_llr;
    logic [7:0]         slot_base [4];

    // Samples and a priori
    logic signed [11:0] sample [2][4];
    logic               sample_pending [3];
    logic               sample_rec [3];
    logic signed [7:0]  apriori_next [2][3];
    logic signed [7:0]  apriori_now [2][3];
    logic [8:0]         position_next [2];
    logic [8:0]         position_now [2];
    logic               fetch_busy;
    logic               fetch_rec;
    logic               fetch_read;
    logic [1:0]         fetch_index;
    logic [1:0]         fetch_left;
    logic [8:0]         fetch_address;
    logic [1:0]         fetch_return;
    logic               fetch_return_rec [2];
    logic               fetch_return_read [2];
    logic [1:0]         fetch_return_index [2];

    // Group stage and lanes
    logic signed [14:0] group_field [GROUPS][4];
    logic signed [14:0] group_field_q [GROUPS][4];
    logic [8:0]         group_cost [GROUPS];
    logic [8:0]         lane_cost [GROUPS][8];

    // Forward metric memories
    logic               forward_write;
    logic               forward_tail;
    logic [3:0]         forward_word;
    logic [7:0]         forward_address;
    logic [7:0]         forward_tail_address;
    logic [63:0]        forward_data;
    logic               alpha_read;
    logic [1:0]         alpha_slot;
    logic [7:0]         alpha_address;
    logic               alpha_extra;
    logic               alpha_return;
    logic [1:0]         alpha_return_slot;
    logic               alpha_load;
    logic [1:0]         alpha_load_slot;
    logic [63:0]        alpha_buffer [3];
    logic               forward_ram;
    logic               backward_ram;
    logic               ram_men [2];
    logic               ram_wen [2];
    logic               ram_ren [2];
    logic [7:0]         ram_addr [2];
    logic [63:0]        ram_dout [2];

    // LLR output
    logic               llr_valid;
    logic [3*14-1:0]    max_zero;
    logic [3*14-1:0]    max_one;
    logic signed [7:0]  extrinsic_apriori [3];
    logic [8:0]         extrinsic_position;
    logic signed [7:0]  extrinsic;
    logic [1:0]         write_left;
    logic [1:0]         write_index;
    logic [8:0]         write_position;

    // BIST bundle
    logic               bist_en_q;
    logic [1:0]         bist_men_q;
    logic               bist_wen_q;
    logic               bist_ren_q;
    logic [7:0]         bist_addr_q;
    logic               bist_data_q;
    logic               bist_check_q;
    logic [1:0]         ram_bist_fail;

    // ======================================================================
    // Helpers
    // ======================================================================

    function automatic logic [8:0] wrap_add(logic [8:0] position, logic [8:0] step, logic [8:0] count);
        logic [9:0] sum;
        sum = 10'(position) + 10'(step);
        if (sum >= 10'(count)) begin
            sum = sum - 10'(count);
        end
        return 9'(sum);
    endfunction

    function automatic logic [8:0] wrap_sub(logic [8:0] position, logic [8:0] step, logic [8:0] count);
        logic [9:0] difference;
        difference = 10'(position) - 10'(step);
        if (difference[9]) begin
            difference = difference + 10'(count);
        end
        return 9'(difference);
    endfunction

    function automatic logic data_step(logic [5:0] t);
        return t <= 6'd57;
    endfunction

    function automatic logic [7:0] sample_index(logic psk, logic half, logic [5:0] t);
        if (half) begin
            return 8'd87 + 8'(t);
        end
        return (psk ? 8'd62 : 8'd64) - 8'(t);
    endfunction

    // Symbol term: tap times exp(j pi index / 4), odd indices on the rotated tap
    function automatic logic signed [13:0] term(logic signed [12:0] base_i, logic signed [12:0] base_q,
                                                logic [1:0] quarter, logic imaginary);
        logic signed [13:0] value_i;
        logic signed [13:0] value_q;
        case (quarter)
            2'd0: begin
                value_i = 14'(base_i);
                value_q = 14'(base_q);
            end
            2'd1: begin
                value_i = -14'(base_q);
                value_q = 14'(base_i);
            end
            2'd2: begin
                value_i = -14'(base_i);
                value_q = -14'(base_q);
            end
            default: begin
                value_i = 14'(base_q);
                value_q = -14'(base_i);
            end
        endcase
        return imaginary ? value_q : value_i;
    endfunction

    // ======================================================================
    // Pass control
    // ======================================================================

    assign busy = (state != IDLE);
    assign done = (state == FINISH);
    assign llr_count = modulation ? 9'd348 : 9'd116;
    assign window_count = modulation ? 3'd6 : 3'd2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            counter <= '0;
            segment <= '0;
            pass_slot <= 1'b0;
            pass_burst <= '0;
            modulation <= 1'b0;
            apriori <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        pass_slot <= start_slot;
                        pass_burst <= start_burst;
                        modulation <= start_modulation;
                        apriori <= start_apriori;
                        counter <= '0;
                        if (start_present) begin
                            state <= LOAD;
                        end else begin
                            state <= ERASE;
                        end
                    end
                end
                LOAD: begin
                    counter <= counter + 6'd1;
                    if (counter == 6'd7) begin
                        counter <= '0;
                        state <= PREPARE;
                    end
                end
                PREPARE: begin
                    counter <= counter + 6'd1;
                    if (counter == 6'd27) begin
                        counter <= '0;
                        segment <= '0;
                        state <= SETUP;
                    end
                end
                ERASE: begin
                    if (wrap_add(write_position, 9'd49, llr_count) == 9'd0) begin
                        state <= FINISH;
                    end
                end
                SETUP: begin
                    counter <= counter + 6'd1;
                    if (counter == 6'd9) begin
                        counter <= '0;
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (run_done) begin
                        counter <= '0;
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    counter <= counter + 6'd1;
                    if ((counter >= 6'd13) && (write_left == 2'd0)) begin
                        counter <= '0;
                        if (segment == window_count) begin
                            state <= FINISH;
                        end else begin
                            segment <= segment + 3'd1;
                            state <= SETUP;
                        end
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ======================================================================
    // Parameters, rotated taps and lane table
    // ======================================================================

    assign param_en = (state == LOAD) && (counter < 6'd6);
    assign param_addr = {pass_slot, pass_burst, counter[2:0]};

    always_ff @(posedge clk) begin
        if ((state == LOAD) && (counter == 6'd2)) begin
            tsc <= param_rdata[4:2];
        end
        for (int k = 0; k < 3; k++) begin
            if ((state == LOAD) && (counter == 6'(k + 3))) begin
                for (int f = 0; f < 4; f++) begin
                    tap[k][f] <= signed'(param_rdata[12 * f +: 12]);
                end
            end
        end
    end

    // One rotated field a cycle: 181 a / 256 with a = I - Q or I + Q, in two
    // steps. The sum a is registered in the cycle whose counter selects the
    // field (counter 0 to 11), and 181 a / 256 is written in the next
    // (counter 1 to 12); the lane table first reads the rotated taps at
    // counter 16. In one cycle the path from the counter through the tap
    // multiplexer, the sum and the product was 7.6 ns of logic at the slow
    // corner (run r12), in a period of 8.33 ns.
    logic [1:0]         rotate_tap;
    logic [1:0]         rotate_field;
    logic signed [12:0] rotate_input;
    logic signed [12:0] rotate_sum;
    logic [1:0]         rotate_tap_q;
    logic [1:0]         rotate_field_q;
    logic signed [20:0] rotate_product;

    assign rotate_tap = 2'(counter[3:2]);
    assign rotate_field = counter[1:0];

    always_comb begin
        logic signed [11:0] value_i;
        logic signed [11:0] value_q;
        value_i = tap[rotate_tap][{rotate_field[1], 1'b0}];
        value_q = tap[rotate_tap][{rotate_field[1], 1'b1}];
        if (rotate_field[0]) begin
            rotate_input = 13'(value_i) + 13'(value_q);
        end else begin
            rotate_input = 13'(value_i) - 13'(value_q);
        end
    end

    always_ff @(posedge clk) begin
        if (state == PREPARE) begin
            rotate_sum <= rotate_input;
            rotate_tap_q <= rotate_tap;
            rotate_field_q <= rotate_field;
        end
    end

    assign rotate_product = (21'(rotate_sum) <<< 7) + (21'(rotate_sum) <<< 5) + (21'(rotate_sum) <<< 4)
                          + (21'(rotate_sum) <<< 2) + 21'(rotate_sum);

    // GMSK has no rotated taps and keeps taps 3 and 4 in rotated[0] and [1]
    always_ff @(posedge clk) begin
        for (int k = 0; k < 2; k++) begin
            if ((state == LOAD) && (counter == 6'(k + 6))) begin
                for (int f = 0; f < 4; f++) begin
                    rotated[k][f] <= 13'(signed'(param_rdata[12 * f +: 12]));
                end
            end
        end
        if ((state == PREPARE) && (counter >= 6'd1) && (counter <= 6'd12) && modulation) begin
            rotated[rotate_tap_q][rotate_field_q] <= 13'(rotate_product >>> 8);
        end
    end

    // Lane table entry: half and lane from the counter, after the rotated taps
    logic               table_half;
    logic [2:0]         table_lane;
    logic signed [13:0] table_entry [4];

    assign table_half = counter[3];
    assign table_lane = counter[2:0];

    always_comb begin
        for (int f = 0; f < 4; f++) begin
            logic signed [13:0] sum;
            logic signed [11:0] view2;
            logic signed [12:0] view3;
            logic signed [12:0] view4;
            logic signed [12:0] base_i;
            logic signed [12:0] base_q;
            int b;
            b = f >> 1;
            view2 = '0;
            view3 = '0;
            view4 = '0;
            base_i = '0;
            base_q = '0;
            if (modulation) begin
                if (table_lane[0]) begin
                    base_i = table_half ? rotated[2][2 * b] : rotated[0][2 * b];
                    base_q = table_half ? rotated[2][2 * b + 1] : rotated[0][2 * b + 1];
                end else begin
                    base_i = 13'(table_half ? tap[2][2 * b] : tap[0][2 * b]);
                    base_q = 13'(table_half ? tap[2][2 * b + 1] : tap[0][2 * b + 1]);
                end
                sum = term(base_i, base_q, table_lane[2:1], f[0]);
            end else begin
                view2 = tap[2][f];
                view3 = table_half ? rotated[0][f] : 13'(tap[1][f]);
                view4 = table_half ? rotated[1][f] : 13'(tap[0][f]);
                sum = table_lane[2] ? -14'(view2) : 14'(view2);
                sum = table_lane[1] ? sum - 14'(view3) : sum + 14'(view3);
                sum = table_lane[0] ? sum - 14'(view4) : sum + 14'(view4);
            end
            table_entry[f] = sum;
        end
    end

    always_ff @(posedge clk) begin
        if ((state == PREPARE) && (counter >= 6'd12) && !table_lane[2]) begin
            for (int f = 0; f < 4; f++) begin
                lane_table[table_half][table_lane[1:0]][f] <= table_entry[f];
            end
        end
    end

    // ======================================================================
    // Segments and windows
    // ======================================================================

    assign forward_window = segment;
    assign backward_window = segment - 3'd1;
    assign forward_half = modulation ? (forward_window >= 3'd3) : forward_window[0];
    assign backward_half = modulation ? (backward_window >= 3'd3) : backward_window[0];
    assign forward_ram = forward_window[0];
    assign backward_ram = backward_window[0];

    function automatic logic [5:0] window_first(logic psk, logic [2:0] window);
        if (!psk) begin
            return 6'd0;
        end
        case (window)
            3'd1, 3'd4: return 6'd21;
            3'd2, 3'd5: return 6'd42;
            default: return 6'd0;
        endcase
    endfunction

    function automatic logic [5:0] window_last(logic psk, logic [2:0] window);
        if (!psk) begin
            return 6'd60;
        end
        case (window)
            3'd0, 3'd3: return 6'd20;
            3'd1, 3'd4: return 6'd41;
            default: return 6'd60;
        endcase
    endfunction

    assign training_near = forward_half ? training_tail(tsc) : training_head(tsc);
    assign start_state = modulation
        ? {training_near[0], 2'b00, training_near[1], 2'b00}
        : {2'b00, training_near[0], training_near[1], training_near[2], training_near[3]};

    assign forward_init = (state == SETUP) && (counter == 6'd0) && forward_active
                          && (window_first(modulation, forward_window) == 6'd0);
    assign backward_init = (state == SETUP) && (counter == 6'd0) && backward_active;
    assign backward_tail = (window_last(modulation, backward_window) == 6'd60);

    assign forward_active = (segment != window_count);
    assign backward_active = (segment != 3'd0);

    // ======================================================================
    // Scheduler
    // ======================================================================

    assign last_slot = issuing && (slot_count == (modulation ? 5'd31 : 5'd1));

    always_comb begin
        logic finish_forward;
        logic finish_backward;
        finish_forward = last_slot && (current == FORWARD);
        finish_backward = last_slot && (current == BACKWARD);
        can_forward = forward_active && !finish_forward && (forward_wait <= 3'd1)
                      && (forward_remaining != 6'd0);
        can_backward = backward_active && !finish_backward && (backward_wait <= 3'd1)
                       && (backward_remaining != 6'd0);
        pick_valid = (state == RUN) && (!issuing || last_slot) && (can_forward || can_backward);
        if (current == FORWARD) begin
            pick = can_backward ? BACKWARD : FORWARD;
        end else begin
            pick = can_forward ? FORWARD : BACKWARD;
        end
        run_done = !issuing && (forward_remaining == 6'd0) && (backward_remaining == 6'd0);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            current <= FORWARD;
            slot_count <= '0;
            forward_wait <= '0;
            backward_wait <= '0;
            forward_remaining <= '0;
            backward_remaining <= '0;
            forward_t <= '0;
            backward_t <= '0;
            forward_first <= '0;
            backward_first <= '0;
            backward_last <= '0;
        end else if ((state == SETUP) && (counter == 6'd0)) begin
            issuing <= 1'b0;
            current <= BACKWARD;
            forward_wait <= '0;
            backward_wait <= '0;
            forward_t <= window_first(modulation, forward_window);
            forward_first <= window_first(modulation, forward_window);
            forward_remaining <= (segment != window_count)
                ? window_last(modulation, forward_window) - window_first(modulation, forward_window) + 6'd1
                : 6'd0;
            backward_first <= window_first(modulation, backward_window);
            backward_last <= window_last(modulation, backward_window);
            if (window_last(modulation, backward_window) == 6'd60) begin
                backward_t <= 6'd60;
                backward_remaining <= (segment != 3'd0)
                    ? 6'd61 - window_first(modulation, backward_window)
                    : 6'd0;
            end else begin
                backward_t <= window_last(modulation, backward_window) + 6'd6;
                backward_remaining <= (segment != 3'd0) ? 6'd27 : 6'd0;
            end
        end else begin
            if (forward_wait != 3'd0) begin
                forward_wait <= forward_wait - 3'd1;
            end
            if (backward_wait != 3'd0) begin
                backward_wait <= backward_wait - 3'd1;
            end
            if (issuing) begin
                slot_count <= slot_count + 5'd1;
            end
            if (last_slot) begin
                issuing <= 1'b0;
                if (current == FORWARD) begin
                    forward_wait <= 3'(GAP - 1);
                    forward_remaining <= forward_remaining - 6'd1;
                    forward_t <= forward_t + 6'd1;
                end else begin
                    backward_wait <= 3'(GAP - 1);
                    backward_remaining <= backward_remaining - 6'd1;
                    backward_t <= backward_t - 6'd1;
                end
            end
            if (pick_valid) begin
                issuing <= 1'b1;
                current <= pick;
                slot_count <= '0;
            end
        end
    end

    // ======================================================================
    // Slot pipeline
    // ======================================================================

    logic               issue_half;
    logic [5:0]         issue_t;
    logic [5:0]         issue_offset;
    logic [2:0]         issue_k;
    logic [1:0]         issue_c;

    assign issue_half = (current == FORWARD) ? forward_half : backward_half;
    assign issue_t = (current == FORWARD) ? forward_t : backward_t;
    assign issue_offset = issue_t - ((current == FORWARD) ? forward_first : backward_first);
    assign issue_k = modulation ? slot_count[4:2] : {2'b00, slot_count[0]};
    assign issue_c = modulation ? slot_count[1:0] : 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= '0;
            slot_llr <= '0;
            slot_last <= '0;
            slot_first <= '0;
        end else begin
            slot_valid <= {slot_valid[2:0], issuing};
            slot_first <= {slot_first[2:0], issuing && (slot_count == 5'd0)};
            slot_last <= {slot_last[2:0], last_slot};
            slot_llr <= {slot_llr[2:0], issuing && (current == BACKWARD) && (backward_t <= backward_last)
                                        && data_step(backward_t)};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_rec <= '0;
            slot_half <= 1'b0;
            for (int s = 0; s < 5; s++) begin
                slot_k[s] <= '0;
            end
            for (int s = 0; s < 4; s++) begin
                slot_c[s] <= '0;
                slot_base[s] <= '0;
            end
        end else begin
            slot_rec <= {slot_rec[2:0], current};
            slot_half <= issue_half;
            slot_k[0] <= issue_k;
            slot_c[0] <= issue_c;
            slot_base[0] <= modulation ? 8'({issue_offset, 3'b000}) + 8'({issue_offset, 2'b00})
                                       : 8'({issue_offset, 1'b0}) + 8'(issue_offset);
            for (int s = 1; s < 4; s++) begin
                slot_c[s] <= slot_c[s - 1];
                slot_base[s] <= slot_base[s - 1];
            end
            for (int s = 1; s < 5; s++) begin
                slot_k[s] <= slot_k[s - 1];
            end
        end
    end

    // ======================================================================
    // Sample and a priori fetch
    // ======================================================================

    // Sample of a recursion's next step, read after the last slot of its
    // step or during setup; the group stage holds the old one until then.
    logic               sample_request;
    logic               sample_request_rec;
    logic [7:0]         sample_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_request <= 1'b0;
            sample_request_rec <= 1'b0;
        end else begin
            sample_request <= 1'b0;
            if ((state == SETUP) && (counter == 6'd1) && forward_active) begin
                sample_request <= 1'b1;
                sample_request_rec <= FORWARD;
            end else if ((state == SETUP) && (counter == 6'd2) && backward_active) begin
                sample_request <= 1'b1;
                sample_request_rec <= BACKWARD;
            end else if (last_slot) begin
                sample_request <= (current == FORWARD) ? (forward_remaining != 6'd1)
                                                       : (backward_remaining != 6'd1);
                sample_request_rec <= current;
            end
        end
    end

    assign sample_address = (sample_request_rec == FORWARD)
        ? sample_index(modulation, forward_half, forward_t)
        : sample_index(modulation, backward_half, backward_t);

    assign tr_en = sample_request;
    assign tr_buffer = {pass_slot, pass_burst};
    assign tr_addr = sample_address;

    // Read data arrives three cycles after tr_en. A recursion's next step
    // can issue five cycles after its last slot, so the load lands in the
    // last cycle before that issue.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 3; s++) begin
                sample_pending[s] <= 1'b0;
                sample_rec[s] <= 1'b0;
            end
        end else begin
            sample_pending[0] <= sample_request;
            sample_rec[0] <= sample_request_rec;
            for (int s = 1; s < 3; s++) begin
                sample_pending[s] <= sample_pending[s - 1];
                sample_rec[s] <= sample_rec[s - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (sample_pending[2]) begin
            for (int f = 0; f < 4; f++) begin
                sample[sample_rec[2]][f] <= signed'(tr_rdata[12 * f +: 12]);
            end
        end
    end

    // Sample load between steps
    always_ff @(posedge clk) begin
        if (rst_n && issuing) begin
            assert (!(sample_request && (sample_request_rec == current)));
            for (int s = 0; s < 3; s++) begin
                assert (!(sample_pending[s] && (sample_rec[s] == current)));
            end
        end
    end

    // A priori of a recursion's following step, fetched at the first slot of
    // each step into a staging set that the next first slot takes over.
    logic               fetch_start;
    logic               fetch_start_rec;
    logic [5:0]         fetch_t;
    logic               fetch_half;
    logic               fetch_setup;
    logic [8:0]         delta;

    assign delta = modulation ? 9'd147 : 9'd49;

    function automatic logic [8:0] advance(logic [8:0] position, logic rec, logic half,
                                           logic [8:0] step, logic [8:0] count);
        // Forward steps in the second half and backward steps in the first
        // half move to higher j.
        if (rec == half) begin
            return wrap_sub(position, step, count);
        end
        return wrap_add(position, step, count);
    endfunction

    always_comb begin
        fetch_setup = (state == SETUP) && ((counter == 6'd1 && forward_active) || (counter == 6'd5 && backward_active));
        fetch_start_rec = (state == SETUP) ? (counter == 6'd5) : current;
        fetch_start = fetch_setup
                      || (issuing && (slot_count == 5'd0)
                          && ((current == FORWARD) ? (forward_remaining != 6'd1) : (backward_remaining != 6'd1)));
        if (fetch_start_rec == FORWARD) begin
            fetch_half = forward_half;
            fetch_t = fetch_setup ? forward_t : forward_t + 6'd1;
        end else begin
            fetch_half = backward_half;
            fetch_t = fetch_setup ? backward_t : backward_t - 6'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_busy <= 1'b0;
            fetch_rec <= 1'b0;
            fetch_read <= 1'b0;
            fetch_left <= '0;
            fetch_index <= '0;
        end else begin
            if (fetch_start) begin
                fetch_busy <= 1'b1;
                fetch_rec <= fetch_start_rec;
                fetch_read <= apriori && data_step(fetch_t);
                fetch_left <= modulation ? 2'd2 : 2'd0;
                fetch_index <= '0;
            end else if (fetch_busy) begin
                fetch_left <= fetch_left - 2'd1;
                fetch_index <= fetch_index + 2'd1;
                if (fetch_left == 2'd0) begin
                    fetch_busy <= 1'b0;
                end
            end
        end
    end

    // Running deinterleaved positions
    always_ff @(posedge clk) begin
        if ((state == SETUP) && (counter == 6'd0)) begin
            position_next[FORWARD] <= first_position(modulation, FORWARD, forward_window);
            position_next[BACKWARD] <= first_position(modulation, BACKWARD, backward_window);
        end else if (issuing && (slot_count == 5'd0)) begin
            position_now[current] <= position_next[current];
            for (int i = 0; i < 3; i++) begin
                apriori_now[current][i] <= apriori_next[current][i];
            end
            position_next[current] <= advance(position_next[current], current, issue_half,
                                              delta, llr_count);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_address <= '0;
        end else if (fetch_start) begin
            fetch_address <= fetch_setup ? position_next[fetch_start_rec]
                                         : advance(position_next[fetch_start_rec], fetch_start_rec, fetch_half,
                                                   delta, llr_count);
        end else if (fetch_busy) begin
            fetch_address <= wrap_add(fetch_address, 9'd49, llr_count);
        end
    end

    assign apr_re = fetch_busy && fetch_read;
    assign apr_slot = pass_slot;
    assign apr_burst = pass_burst;
    assign apr_addr = fetch_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_return <= '0;
            for (int s = 0; s < 2; s++) begin
                fetch_return_rec[s] <= 1'b0;
                fetch_return_read[s] <= 1'b0;
                fetch_return_index[s] <= '0;
            end
        end else begin
            fetch_return <= {fetch_return[0], fetch_busy};
            fetch_return_rec[0] <= fetch_rec;
            fetch_return_read[0] <= fetch_read;
            fetch_return_index[0] <= fetch_index;
            fetch_return_rec[1] <= fetch_return_rec[0];
            fetch_return_read[1] <= fetch_return_read[0];
            fetch_return_index[1] <= fetch_return_index[0];
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_return[1]) begin
            apriori_next[fetch_return_rec[1]][fetch_return_index[1]] <=
                fetch_return_read[1] ? signed'(apr_llr) : 8'sd0;
        end
    end

    // ======================================================================
    // Group stage
    // ======================================================================

    always_comb begin
        logic signed [12:0] head_i;
        logic signed [12:0] head_q;
        logic signed [12:0] next_i;
        logic signed [12:0] next_q;
        logic [2:0]         head_index;
        logic [2:0]         next_index;
        for (int g = 0; g < GROUPS; g++) begin
            head_index = modulation ? {issue_c, 1'(g)} : {1'(g), 2'b00};
            next_index = modulation ? issue_k : {issue_k[0], 2'b00};
            for (int b = 0; b < 2; b++) begin
                if (head_index[0]) begin
                    head_i = issue_half ? rotated[0][2 * b] : rotated[2][2 * b];
                    head_q = issue_half ? rotated[0][2 * b + 1] : rotated[2][2 * b + 1];
                end else if (issue_half) begin
                    head_i = 13'(tap[0][2 * b]);
                    head_q = 13'(tap[0][2 * b + 1]);
                end else begin
                    head_i = modulation ? 13'(tap[2][2 * b]) : rotated[1][2 * b];
                    head_q = modulation ? 13'(tap[2][2 * b + 1]) : rotated[1][2 * b + 1];
                end
                if (next_index[0]) begin
                    next_i = rotated[1][2 * b];
                    next_q = rotated[1][2 * b + 1];
                end else if (issue_half || modulation) begin
                    next_i = 13'(tap[1][2 * b]);
                    next_q = 13'(tap[1][2 * b + 1]);
                end else begin
                    next_i = rotated[0][2 * b];
                    next_q = rotated[0][2 * b + 1];
                end
                for (int part = 0; part < 2; part++) begin
                    logic               head_keep;
                    logic               next_keep;
                    logic signed [14:0] head_field;
                    logic signed [14:0] next_field;
                    head_keep = (part == 0) ? (head_index[2] ^ head_index[1]) : head_index[2];
                    next_keep = (part == 0) ? (next_index[2] ^ next_index[1]) : next_index[2];
                    head_field = 15'((head_index[1] ^ 1'(part)) ? head_q : head_i);
                    next_field = 15'((next_index[1] ^ 1'(part)) ? next_q : next_i);
                    group_field[g][2 * b + part] = 15'(sample[current][2 * b + part])
                        + (head_keep ? head_field : ~head_field) + (next_keep ? next_field : ~next_field)
                        + 15'(!head_keep) + 15'(!next_keep);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < GROUPS; g++) begin
            for (int f = 0; f < 4; f++) begin
                group_field_q[g][f] <= group_field[g][f];
            end
        end
    end

    // A priori cost of each group's bits, on the third stage
    always_comb begin
        logic [2:0] bits;
        logic [8:0] sum;
        for (int g = 0; g < GROUPS; g++) begin
            if (modulation) begin
                case ({slot_c[2], 1'(g)})
                    3'd0: bits = 3'b111;
                    3'd1: bits = 3'b110;
                    3'd2: bits = 3'b010;
                    3'd3: bits = 3'b000;
                    3'd4: bits = 3'b100;
                    3'd5: bits = 3'b101;
                    3'd6: bits = 3'b001;
                    default: bits = 3'b011;
                endcase
            end else begin
                bits = {2'b00, 1'(g)};
            end
            sum = '0;
            for (int i = 0; i < 3; i++) begin
                if (modulation || (i == 0)) begin
                    logic signed [7:0] value;
                    value = apriori_now[slot_rec[2]][i];
                    if (bits[i] && !value[7]) begin
                        sum = sum + 9'(value);
                    end else if (!bits[i] && value[7]) begin
                        sum = sum + 9'(-10'(value));
                    end
                end
            end
            group_cost[g] = sum;
        end
    end

    // ======================================================================
    // Lanes
    // ======================================================================

    // Lanes 4 to 7 use the negated entry of lane p - 4 (8PSK) or 7 - p (GMSK)
    logic signed [13:0] lane_entry [8][4];

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            for (int f = 0; f < 4; f++) begin
                if (p < 4) begin
                    lane_entry[p][f] = lane_table[slot_half][p][f];
                end else begin
                    lane_entry[p][f] = modulation ? lane_table[slot_half][p - 4][f]
                                                  : lane_table[slot_half][7 - p][f];
                end
            end
        end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        for (genvar p = 0; p < 8; p++) begin : g_lane
            eq_trellis_lane #(
                .NEGATE (p >= 4)
            ) u_lane (
                .clk          (clk),
                .group_i0     (group_field_q[g][0]),
                .group_q0     (group_field_q[g][1]),
                .group_i1     (group_field_q[g][2]),
                .group_q1     (group_field_q[g][3]),
                .lane_i0      (lane_entry[p][0]),
                .lane_q0      (lane_entry[p][1]),
                .lane_i1      (lane_entry[p][2]),
                .lane_q1      (lane_entry[p][3]),
                .apriori_cost (group_cost[g]),
                .cost         (lane_cost[g][p])
            );
        end
    end

    // ======================================================================
    // Recursions
    // ======================================================================

    // Branch weights, shared by the two recursions
    logic [95:0]        row_metrics;
    logic [16*12-1:0]   successor_metrics;
    logic [16*13-1:0]   weight_flat;

    always_ff @(posedge clk) begin
        for (int g = 0; g < GROUPS; g++) begin
            for (int p = 0; p < 8; p++) begin
                logic signed [11:0] metric;
                metric = (slot_rec[3] == BACKWARD) ? signed'(successor_metrics[(8 * g + p) * 12 +: 12])
                                                   : signed'(row_metrics[12 * p +: 12]);
                weight_flat[(8 * g + p) * 13 +: 13] <= 13'(metric) - 13'(lane_cost[g][p]);
            end
        end
    end

    eq_trellis_forward u_forward (
        .clk         (clk),
        .rst_n       (rst_n),
        .modulation  (modulation),
        .init        (forward_init),
        .start_state (start_state),
        .read_valid  (slot_valid[2] && (slot_rec[2] == FORWARD)),
        .read_k      (slot_k[2]),
        .read_first  (slot_first[2]),
        .slot_valid  (slot_valid[3] && (slot_rec[3] == FORWARD)),
        .slot_k      (slot_k[3]),
        .slot_c      (slot_c[3]),
        .slot_first  (slot_first[3]),
        .slot_last   (slot_last[3]),
        .weight      (weight_flat),
        .word_write  (forward_write),
        .word_tail   (forward_tail),
        .word_index  (forward_word),
        .word        (forward_data),
        .row_metrics (row_metrics)
    );

    logic [95:0] alpha_row;

    assign alpha_row = slot_k[4][0] ? {alpha_buffer[2], alpha_buffer[1][63:32]}
                                    : {alpha_buffer[1][31:0], alpha_buffer[0]};

    eq_trellis_backward u_backward (
        .clk               (clk),
        .rst_n             (rst_n),
        .modulation        (modulation),
        .init              (backward_init),
        .init_tail         (backward_tail),
        .slot_valid        (slot_valid[3] && (slot_rec[3] == BACKWARD)),
        .slot_k            (slot_k[3]),
        .slot_c            (slot_c[3]),
        .slot_first        (slot_first[3]),
        .slot_last         (slot_last[3]),
        .slot_llr          (slot_llr[3]),
        .weight            (weight_flat),
        .alpha_row         (alpha_row),
        .llr_valid         (llr_valid),
        .max_zero          (max_zero),
        .max_one           (max_one),
        .successor_metrics (successor_metrics)
    );

    // ======================================================================
    // Forward metric memories
    // ======================================================================

    // Metrics entering each forward step, from the fourth stage on
    always_ff @(posedge clk) begin
        forward_tail_address <= forward_address + 8'd1;
    end

    assign forward_address = forward_tail ? forward_tail_address : slot_base[3] + 8'(forward_word);

    // Forward metrics of the backward step, read a block pair ahead. The
    // second word of a pair is read in the slot after the first, so that it
    // passes the pin register and still reaches the buffer by the first use
    // of the pair.
    always_comb begin
        alpha_read = 1'b0;
        alpha_slot = 2'd0;
        if (slot_valid[0] && slot_llr[0] && (slot_rec[0] == BACKWARD)) begin
            if (modulation) begin
                if (slot_k[0][0]) begin
                    alpha_read = (slot_c[0] == 2'd0);
                    alpha_slot = 2'd2;
                end else begin
                    alpha_read = (slot_c[0] == 2'd0) || (slot_c[0] == 2'd1);
                    alpha_slot = {1'b0, slot_c[0][0]};
                end
            end else begin
                alpha_read = 1'b1;
                alpha_slot = {1'b0, slot_k[0][0]};
            end
        end
        if (alpha_extra) begin
            alpha_read = 1'b1;
            alpha_slot = 2'd2;
        end
        alpha_address = slot_base[0] + 8'({slot_k[0][2:1], 1'b0}) + 8'(slot_k[0][2:1]) + 8'(alpha_slot);
        if (alpha_extra) begin
            alpha_address = slot_base[1] + 8'd2;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alpha_extra <= 1'b0;
            alpha_return <= 1'b0;
            alpha_return_slot <= '0;
            alpha_load <= 1'b0;
            alpha_load_slot <= '0;
        end else begin
            alpha_extra <= !modulation && slot_valid[0] && slot_llr[0] && (slot_rec[0] == BACKWARD)
                           && slot_k[0][0];
            alpha_return <= alpha_read;
            alpha_return_slot <= alpha_slot;
            alpha_load <= alpha_return;
            alpha_load_slot <= alpha_return_slot;
        end
    end

    // The word is in the pin register of its macro two cycles after the
    // read, and the select between the two macros runs in that cycle.
    always_ff @(posedge clk) begin
        if (alpha_load) begin
            alpha_buffer[alpha_load_slot] <= ram_dout[backward_ram];
        end
    end

    for (genvar m = 0; m < 2; m++) begin : g_ram
        logic write_here;
        logic read_here;

        assign write_here = forward_write && (forward_ram == 1'(m));
        assign read_here = alpha_read && (backward_ram == 1'(m));
        assign ram_men[m] = write_here || read_here;
        assign ram_wen[m] = write_here;
        assign ram_ren[m] = read_here;
        assign ram_addr[m] = write_here ? forward_address : alpha_address;

        always_ff @(posedge clk) begin
            if (rst_n) begin
                assert (!(write_here && read_here));
            end
        end

        eq_sram_256x64 u_forward_ram (
            .clk        (clk),
            .rst_n      (rst_n),
            .men        (ram_men[m]),
            .wen        (ram_wen[m]),
            .ren        (ram_ren[m]),
            .addr       (ram_addr[m]),
            .din        (forward_data),
            .bm         ({64{1'b1}}),
            .dout_q     (ram_dout[m]),
            .bist_en    (bist_en_q),
            .bist_men   (bist_men_q[m]),
            .bist_wen   (bist_wen_q),
            .bist_ren   (bist_ren_q),
            .bist_addr  (bist_addr_q),
            .bist_data  (bist_data_q),
            .bist_check (bist_check_q),
            .bist_fail  (ram_bist_fail[m])
        );
    end

    // ======================================================================
    // Extrinsic output
    // ======================================================================

    // Bits and position of a backward step, held from its last slot
    always_ff @(posedge clk) begin
        if (slot_valid[2] && slot_last[2] && (slot_rec[2] == BACKWARD)) begin
            for (int i = 0; i < 3; i++) begin
                extrinsic_apriori[i] <= apriori_now[BACKWARD][i];
            end
            extrinsic_position <= position_now[BACKWARD];
        end
    end

    // One LLR a cycle from the held bit maxima, a cycle ahead of its write
    // The maxima and a priori inputs stay until the next backward step
    // reaches its third stage, which is after the last of the three writes.
    logic [1:0]         extrinsic_index;

    assign extrinsic_index = llr_valid ? 2'd0 : write_index + 2'd1;

    always_ff @(posedge clk) begin
        logic signed [13:0] zero;
        logic signed [13:0] one;
        logic signed [7:0]  prior;
        logic signed [15:0] value;
        case (extrinsic_index)
            2'd0: begin
                zero = signed'(max_zero[13:0]);
                one = signed'(max_one[13:0]);
                prior = extrinsic_apriori[0];
            end
            2'd1: begin
                zero = signed'(max_zero[27:14]);
                one = signed'(max_one[27:14]);
                prior = extrinsic_apriori[1];
            end
            default: begin
                zero = signed'(max_zero[41:28]);
                one = signed'(max_one[41:28]);
                prior = extrinsic_apriori[2];
            end
        endcase
        value = 16'(zero) - 16'(one) - 16'(prior);
        if (value > 16'sd127) begin
            extrinsic <= 8'sd127;
        end else if (value < -16'sd127) begin
            extrinsic <= -8'sd127;
        end else begin
            extrinsic <= 8'(value);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_left <= '0;
            write_index <= '0;
            write_position <= '0;
        end else begin
            if (state == IDLE) begin
                write_position <= '0;
            end else if (state == ERASE) begin
                write_position <= wrap_add(write_position, 9'd49, llr_count);
            end else if (llr_valid) begin
                write_left <= modulation ? 2'd3 : 2'd1;
                write_index <= '0;
                write_position <= extrinsic_position;
            end else if (write_left != 2'd0) begin
                write_left <= write_left - 2'd1;
                write_index <= write_index + 2'd1;
                write_position <= wrap_add(write_position, 9'd49, llr_count);
            end
        end
    end

    assign ext_we = (state == ERASE) || (write_left != 2'd0);
    assign ext_slot = pass_slot;
    assign ext_burst = pass_burst;
    assign ext_addr = write_position;
    assign ext_llr = (state == ERASE) ? 8'd0 : extrinsic;

    // ======================================================================
    // BIST bundle
    // ======================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_q <= 1'b0;
            bist_men_q <= '0;
            bist_wen_q <= 1'b0;
            bist_ren_q <= 1'b0;
            bist_addr_q <= '0;
            bist_data_q <= 1'b0;
            bist_check_q <= 1'b0;
            bist_fail <= '0;
        end else begin
            bist_en_q <= bist_en;
            bist_men_q <= bist_men;
            bist_wen_q <= bist_wen;
            bist_ren_q <= bist_ren;
            bist_addr_q <= bist_addr[7:0];
            bist_data_q <= bist_data;
            bist_check_q <= bist_check;
            bist_fail <= ram_bist_fail;
        end
    end

    // ======================================================================
    // Hazard checks
    // ======================================================================

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (LANES == GROUPS * 8);
        end
    end

    // Forward words in use
    // Each buffer word keeps the address that it was read from. A backward
    // slot that takes an LLR checks that its row holds the words of its K
    // pair, each loaded from a pin register two cycles after its read.
    logic [1:0]         ram_read_q [2];
    logic [7:0]         alpha_return_address;
    logic [7:0]         alpha_load_address;
    logic [7:0]         alpha_tag [3];
    logic               alpha_tag_valid [3];
    logic               alpha_use;
    logic [7:0]         alpha_use_base;

    always_ff @(posedge clk) begin
        for (int m = 0; m < 2; m++) begin
            ram_read_q[m] <= {ram_read_q[m][0], ram_ren[m]};
        end
        alpha_return_address <= alpha_address;
        alpha_load_address <= alpha_return_address;
        alpha_use_base <= slot_base[3];
        if (alpha_load) begin
            alpha_tag[alpha_load_slot] <= alpha_load_address;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alpha_use <= 1'b0;
            for (int w = 0; w < 3; w++) begin
                alpha_tag_valid[w] <= 1'b0;
            end
        end else begin
            alpha_use <= slot_valid[3] && slot_llr[3] && (slot_rec[3] == BACKWARD);
            if ((state == SETUP) && (counter == 6'd0)) begin
                for (int w = 0; w < 3; w++) begin
                    alpha_tag_valid[w] <= 1'b0;
                end
            end else if (alpha_load) begin
                alpha_tag_valid[alpha_load_slot] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        logic [7:0] row_address;
        logic [1:0] low;
        row_address = alpha_use_base + 8'({slot_k[4][2:1], 1'b0}) + 8'(slot_k[4][2:1]);
        low = slot_k[4][0] ? 2'd1 : 2'd0;
        if (rst_n && alpha_load) begin
            assert (ram_read_q[backward_ram][1]);
        end
        if (rst_n && alpha_use) begin
            assert (alpha_tag_valid[low] && alpha_tag_valid[low + 2'd1]
                    && (alpha_tag[low] == row_address + 8'(low))
                    && (alpha_tag[low + 2'd1] == row_address + 8'(low) + 8'd1));
        end
    end

    // Inputs of the extrinsic LLRs held while they are computed
    logic [3*14-1:0]    max_zero_q;
    logic [3*14-1:0]    max_one_q;
    logic [23:0]        apriori_q;

    always_ff @(posedge clk) begin
        max_zero_q <= max_zero;
        max_one_q <= max_one;
        apriori_q <= {extrinsic_apriori[2], extrinsic_apriori[1], extrinsic_apriori[0]};
        if (rst_n && !llr_valid && (state != ERASE) && (write_left > 2'd1)) begin
            assert ((max_zero == max_zero_q) && (max_one == max_one_q)
                    && ({extrinsic_apriori[2], extrinsic_apriori[1], extrinsic_apriori[0]} == apriori_q));
        end
    end

endmodule
