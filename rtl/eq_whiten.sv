// ==========================================================================
// eq_whiten.sv : residual covariance, Cholesky inverse and whitening
// ==========================================================================

module eq_whiten (
    input  logic        clk,
    input  logic        rst_n,

    // Burst command
    input  logic        burst_start,
    input  logic [2:0]  burst_buffer,
    input  logic        burst_present,
    input  logic        burst_modulation,
    input  logic [2:0]  burst_tsc,
    input  logic [25:0] burst_training,
    output logic        burst_done,
    output logic        burst_busy,

    // Estimator accesses, forwarded while idle
    input  logic        est_en,
    input  logic        est_write,
    input  logic [2:0]  est_buffer,
    input  logic [7:0]  est_addr,
    input  logic        est_branch,
    input  logic        est_modulation,
    input  logic [47:0] est_wdata,
    output logic        est_valid,
    output logic [15:0] est_i,
    output logic [15:0] est_q,

    // Sample bank front port
    output logic        fr_en,
    output logic        fr_write,
    output logic [2:0]  fr_buffer,
    output logic [7:0]  fr_addr,
    output logic [47:0] fr_wdata,
    input  logic [47:0] fr_rdata,

    // Parameter bank front port
    output logic        param_req,
    output logic [5:0]  param_addr,
    output logic [63:0] param_wdata,
    input  logic        param_grant
);

    // ======================================================================
    // Encodings
    // ======================================================================

    localparam logic [3:0] PHASE_IDLE         = 4'd0;
    localparam logic [3:0] PHASE_COVARIANCE   = 4'd1;
    localparam logic [3:0] PHASE_DETERMINANT  = 4'd2;
    localparam logic [3:0] PHASE_FLOOR        = 4'd3;
    localparam logic [3:0] PHASE_NORMALIZE    = 4'd4;
    localparam logic [3:0] PHASE_SCALE        = 4'd5;
    localparam logic [3:0] PHASE_COEFFICIENTS = 4'd6;
    localparam logic [3:0] PHASE_WHITEN       = 4'd7;
    localparam logic [3:0] PHASE_PARAM_LOAD   = 4'd8;
    localparam logic [3:0] PHASE_PARAM_WAIT   = 4'd9;
    localparam logic [3:0] PHASE_PARAM_WRITE  = 4'd10;

    localparam logic [2:0] KIND_NONE     = 3'd0;
    localparam logic [2:0] KIND_EST      = 3'd1;
    localparam logic [2:0] KIND_COV_TAP  = 3'd2;
    localparam logic [2:0] KIND_COV_DATA = 3'd3;
    localparam logic [2:0] KIND_WHITEN   = 3'd4;
    localparam logic [2:0] KIND_PARAM    = 3'd5;

    localparam logic [4:0] OP_NONE       = 5'd0;
    localparam logic [4:0] OP_R11        = 5'd1;
    localparam logic [4:0] OP_R22        = 5'd2;
    localparam logic [4:0] OP_X_ADD      = 5'd3;
    localparam logic [4:0] OP_X_SUB      = 5'd4;
    localparam logic [4:0] OP_X_LOAD     = 5'd5;
    localparam logic [4:0] OP_Y_ADD      = 5'd6;
    localparam logic [4:0] OP_Y_SUB      = 5'd7;
    localparam logic [4:0] OP_Y_LOAD     = 5'd8;
    localparam logic [4:0] OP_M10_IM     = 5'd9;
    localparam logic [4:0] OP_DET_SHIFT  = 5'd10;
    localparam logic [4:0] OP_DET_ADD    = 5'd11;
    localparam logic [4:0] OP_DET_SUB    = 5'd12;
    localparam logic [4:0] OP_DET_ADD_HI = 5'd13;
    localparam logic [4:0] OP_DET_SUB_HI = 5'd14;
    localparam logic [4:0] OP_M00        = 5'd15;
    localparam logic [4:0] OP_PRODUCT    = 5'd16;
    localparam logic [4:0] OP_M11        = 5'd17;
    localparam logic [4:0] OP_M10_RE     = 5'd18;

    localparam logic [7:0] RESIDUAL_FIRST = 8'd65;
    localparam logic [4:0] RESIDUAL_COUNT = 5'd22;
    localparam logic [27:0] R11_FLOOR = 28'd32768;

    localparam int DET_SEGMENTS = 6;
    // Segment boundaries, one byte each from bit 0 up. A flat vector
    // rather than an array parameter, which Icarus does not take.
    localparam logic [8 * DET_SEGMENTS + 7:0] DET_BOUNDARY = {8'd58, 8'd46, 8'd35, 8'd25, 8'd16, 8'd8, 8'd0};

    // ======================================================================
    // Declarations
    // ======================================================================

    // Burst
    logic [3:0]  phase;
    logic [2:0]  buffer_q;
    logic        present_q;
    logic        modulation_q;
    logic [2:0]  tsc_q;
    logic [25:0] training_q;
    logic [7:0]  tap_base;
    logic [2:0]  tap_count;
    logic [11:0] gain;

    // Period counters
    logic [2:0]  slot;
    logic [7:0]  index;
    logic [7:0]  index_last;
    logic        period_end;
    logic [4:0]  step;

    // Requests
    logic        req_en;
    logic        req_write;
    logic [2:0]  req_buffer;
    logic [7:0]  req_addr;
    logic [47:0] req_wdata;
    logic [2:0]  req_kind;
    logic        req_branch;
    logic        req_sign;
    logic        req_modulation;
    logic [3:0]  req_angle;
    logic [3:0]  angle_gmsk;
    logic [3:0]  angle_psk8;
    logic [7:0]  whiten_addr;
    logic [7:0]  write_index;
    logic [7:0]  write_addr;
    logic [4:0]  training_index;

    // Read tags
    logic [2:0]  kind1;
    logic [2:0]  kind2;
    logic [2:0]  kind3;
    logic [2:0]  kind4;
    logic [2:0]  kind5;
    logic [2:0]  kind6;
    logic        branch1;
    logic        branch2;
    logic        branch3;
    logic        branch4;
    logic        branch5;
    logic        branch6;
    logic        sign1;
    logic        sign2;
    logic        sign3;
    logic        sign4;
    logic [3:0]  angle1;
    logic [3:0]  angle2;
    logic [3:0]  angle3;
    logic [3:0]  angle4;

    // Derotation
    logic signed [11:0] rotate_in_i;
    logic signed [11:0] rotate_in_q;
    logic signed [15:0] rotate_out_i;
    logic signed [15:0] rotate_out_q;

    // Residual
    logic signed [14:0] predict [4];
    logic signed [11:0] tap_field [4];
    logic signed [11:0] residual_i;
    logic signed [11:0] residual_q;
    logic signed [11:0] e0_i;
    logic signed [11:0] e0_q;
    logic signed [11:0] e1_i;
    logic signed [11:0] e1_q;

    // Whitening operands
    logic signed [15:0] y0_i;
    logic signed [15:0] y0_q;
    logic signed [15:0] y1_i;
    logic signed [15:0] y1_q;

    // Multiplier
    logic signed [12:0] operand_a;
    logic signed [15:0] operand_b;
    logic [4:0]  operation;
    logic signed [12:0] mul_a;
    logic signed [15:0] mul_b;
    logic [4:0]  operation1;
    logic signed [28:0] product;
    logic [4:0]  operation2;
    logic [2:0]  product_index;
    logic        product_valid;

    // Sums and terms
    logic        negate2;
    logic        high2;
    logic        x_load2;
    logic        y_load2;
    (* keep *) logic [8:0] det_low_sum;
    logic [DET_SEGMENTS - 1:1] det_carry;
    (* keep *) logic [11:0] det_high_sum;
    (* keep *) logic [11:0] det_high_carry;
    logic signed [30:0] product_signed;
    logic signed [30:0] x_base;
    logic signed [30:0] y_base;
    (* keep *) logic [15:0] x_low_sum;
    (* keep *) logic [15:0] x_high_sum;
    (* keep *) logic [15:0] x_high_carry;
    (* keep *) logic [15:0] y_low_sum;
    (* keep *) logic [15:0] y_high_sum;
    (* keep *) logic [15:0] y_high_carry;
    logic signed [30:0] x_sum;
    logic signed [30:0] y_sum;
    (* keep *) logic [14:0] r11_low_sum;
    (* keep *) logic [13:0] r11_high_sum;
    (* keep *) logic [13:0] r11_high_carry;
    logic [27:0] r11_sum;
    (* keep *) logic [14:0] r22_low_sum;
    (* keep *) logic [13:0] r22_high_sum;
    (* keep *) logic [13:0] r22_high_carry;
    logic [27:0] r22_sum;
    logic signed [57:0] det_addend;
    logic signed [57:0] det_sum;
    logic [27:0] r11;
    logic [27:0] r22;
    logic signed [30:0] acc_x;
    logic signed [30:0] acc_y;
    logic signed [57:0] det;
    logic [27:0] magnitude_x;
    logic [27:0] magnitude_y;
    logic [27:0] chunk_source;
    logic [27:0] chunk_target;
    logic [11:0] chunk_low;
    logic [13:0] chunk_high;
    logic [1:0]  det_round;
    logic [2:0]  det_part;
    logic        r11_floored;
    logic        det_floored;
    logic        normalize_second;
    logic [4:0]  shift_count;
    logic [11:0] table_mantissa;
    logic [11:0] a_mantissa;
    logic [11:0] b_mantissa;
    logic [2:0]  a_half_shift;
    logic [3:0]  b_half_shift;
    logic [4:0]  scale;
    logic signed [12:0] b_re;
    logic signed [12:0] b_im;
    logic signed [57:0] det_floor;
    logic [11:0] coef_p;
    logic [11:0] m00;
    logic [11:0] m11;
    logic signed [12:0] n10_re;
    logic signed [12:0] n10_im;
    logic [5:0]  s0;
    logic [5:0]  s1;

    // Output rounding
    logic signed [30:0] round_in;
    logic [5:0]  round_shift;
    logic signed [30:0] round_shifted;
    logic signed [31:0] round_sum;
    logic signed [11:0] round_out;
    logic signed [11:0] z0_i;
    logic signed [11:0] z0_q;
    logic signed [11:0] z1_i;
    logic signed [11:0] z1_q;

    // Parameter words
    logic [2:0]  word;
    logic        tap_word;
    logic [63:0] word_data;

    // ======================================================================
    // Burst constants
    // ======================================================================

    assign tap_base = modulation_q ? 8'd161 : 8'd156;
    assign tap_count = modulation_q ? 3'd3 : 3'd5;
    assign gain = modulation_q ? 12'd2896 : 12'd2606;
    assign burst_busy = (phase != PHASE_IDLE);

    // ======================================================================
    // Sequencer
    // ======================================================================

    // Last period index of the two slotted phases
    assign index_last = (phase == PHASE_COVARIANCE) ? 8'd23 : 8'd157 + 8'(tap_count);
    assign period_end = (slot == 3'd7) && (index == index_last);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            slot <= '0;
            index <= '0;
            step <= '0;
            word <= '0;
            det_round <= '0;
            det_part <= '0;
            normalize_second <= 1'b0;
            shift_count <= '0;
            scale <= '0;
            burst_done <= 1'b0;
            param_req <= 1'b0;
        end else begin
            burst_done <= 1'b0;
            case (phase)
                PHASE_IDLE: begin
                    slot <= '0;
                    index <= '0;
                    step <= '0;
                    word <= '0;
                    if (burst_start) begin
                        phase <= burst_present ? PHASE_COVARIANCE : PHASE_PARAM_LOAD;
                    end
                end

                PHASE_COVARIANCE: begin
                    slot <= slot + 3'd1;
                    if (slot == 3'd7) begin
                        index <= index + 8'd1;
                    end
                    if (period_end) begin
                        phase <= PHASE_DETERMINANT;
                        det_round <= '0;
                        det_part <= '0;
                        step <= '0;
                    end
                end

                // Three Horner rounds of a shift and six partial products
                PHASE_DETERMINANT: begin
                    step <= step + 5'd1;
                    if (step < 5'd21) begin
                        if (det_part == 3'd6) begin
                            det_part <= '0;
                            det_round <= det_round + 2'd1;
                        end else begin
                            det_part <= det_part + 3'd1;
                        end
                    end
                    if (step == 5'd22) begin
                        phase <= PHASE_FLOOR;
                    end
                end

                PHASE_FLOOR: begin
                    phase <= PHASE_NORMALIZE;
                    normalize_second <= 1'b0;
                    shift_count <= '0;
                end

                PHASE_NORMALIZE: begin
                    if (det[55:54] == 2'b00) begin
                        shift_count <= shift_count + 5'd1;
                    end else if (!normalize_second) begin
                        normalize_second <= 1'b1;
                        shift_count <= '0;
                    end else begin
                        phase <= PHASE_SCALE;
                        scale <= '0;
                    end
                end

                PHASE_SCALE: begin
                    if (det[27:12] != 16'd0) begin
                        scale <= scale + 5'd1;
                    end else begin
                        phase <= PHASE_COEFFICIENTS;
                        step <= '0;
                    end
                end

                PHASE_COEFFICIENTS: begin
                    step <= step + 5'd1;
                    if (step == 5'd11) begin
                        phase <= PHASE_WHITEN;
                        slot <= '0;
                        index <= '0;
                    end
                end

                PHASE_WHITEN: begin
                    slot <= slot + 3'd1;
                    if (slot == 3'd7) begin
                        index <= index + 8'd1;
                    end
                    if (period_end) begin
                        phase <= PHASE_PARAM_LOAD;
                        word <= '0;
                    end
                end

                // Taps are read back from the sample buffer before their write
                PHASE_PARAM_LOAD: begin
                    if (tap_word) begin
                        phase <= PHASE_PARAM_WAIT;
                    end else begin
                        phase <= PHASE_PARAM_WRITE;
                        param_req <= 1'b1;
                    end
                end

                PHASE_PARAM_WAIT: begin
                    if (kind4 == KIND_PARAM) begin
                        phase <= PHASE_PARAM_WRITE;
                        param_req <= 1'b1;
                    end
                end

                PHASE_PARAM_WRITE: begin
                    if (param_grant) begin
                        param_req <= 1'b0;
                        word <= word + 3'd1;
                        if (word == 3'd7) begin
                            phase <= PHASE_IDLE;
                            burst_done <= 1'b1;
                        end else begin
                            phase <= PHASE_PARAM_LOAD;
                        end
                    end
                end

                default: begin
                    phase <= PHASE_IDLE;
                end
            endcase
        end
    end

    // Burst registers
    always_ff @(posedge clk) begin
        if ((phase == PHASE_IDLE) && burst_start) begin
            buffer_q <= burst_buffer;
            present_q <= burst_present;
            modulation_q <= burst_modulation;
            tsc_q <= burst_tsc;
            training_q <= burst_training;
        end
    end

    // ======================================================================
    // Requests
    // ======================================================================

    assign angle_gmsk = {req_addr[1:0], 2'b00};
    assign angle_psk8 = req_addr[3:0] + {req_addr[2:0], 1'b0};
    // Taps follow symbol 155, with the 8PSK set 5 words further on
    assign whiten_addr = index + ((modulation_q && (index >= 8'd156)) ? 8'd5 : 8'd0);
    assign write_index = index - 8'd2;
    assign write_addr = write_index + ((modulation_q && (write_index >= 8'd156)) ? 8'd5 : 8'd0);
    assign training_index = 5'(index) + 5'd4 - 5'(slot);

    always_comb begin
        req_en = 1'b0;
        req_write = 1'b0;
        req_buffer = buffer_q;
        req_addr = '0;
        req_wdata = {z1_q, z1_i, z0_q, z0_i};
        req_kind = KIND_NONE;
        req_branch = 1'b0;
        req_sign = 1'b0;
        req_modulation = modulation_q;
        case (phase)
            PHASE_IDLE: begin
                req_en = est_en;
                req_write = est_write;
                req_buffer = est_buffer;
                req_addr = est_addr;
                req_wdata = est_wdata;
                req_kind = (est_en && !est_write) ? KIND_EST : KIND_NONE;
                req_branch = est_branch;
                req_modulation = est_modulation;
            end

            // Taps k at slots 0 to L-1, then both branches of symbol 65 + index
            PHASE_COVARIANCE: begin
                if (index < 8'(RESIDUAL_COUNT)) begin
                    if (slot < tap_count) begin
                        req_en = 1'b1;
                        req_addr = tap_base + 8'(slot);
                        req_kind = KIND_COV_TAP;
                        req_branch = (slot == 3'd0);
                        req_sign = training_q[training_index];
                    end else if ((slot == 3'd5) || (slot == 3'd6)) begin
                        req_en = 1'b1;
                        req_addr = RESIDUAL_FIRST + index;
                        req_kind = KIND_COV_DATA;
                        req_branch = slot[1];
                    end
                end
            end

            // Branch 0 at slot 0, branch 1 at slot 2, write-back at slot 4
            PHASE_WHITEN: begin
                if ((slot == 3'd0) || (slot == 3'd2)) begin
                    if (index < 8'd156 + 8'(tap_count)) begin
                        req_en = 1'b1;
                        req_addr = whiten_addr;
                        req_kind = KIND_WHITEN;
                        req_branch = slot[1];
                    end
                end else if (slot == 3'd4) begin
                    if (index >= 8'd2) begin
                        req_en = 1'b1;
                        req_write = 1'b1;
                        req_addr = write_addr;
                    end
                end
            end

            PHASE_PARAM_LOAD: begin
                if (tap_word) begin
                    req_en = 1'b1;
                    req_addr = tap_base + 8'(word) - 8'd1;
                    req_kind = KIND_PARAM;
                end
            end

            PHASE_PARAM_WAIT: begin
                req_wdata = (kind4 == KIND_PARAM) ? fr_rdata : fr_wdata;
            end

            PHASE_PARAM_WRITE: begin
                req_wdata = fr_wdata;
            end

            default: begin
                req_en = 1'b0;
            end
        endcase
    end

    // Taps are stored raw and whitened at angle 0, which scales them by 16
    always_comb begin
        if ((req_kind == KIND_WHITEN) && (index >= 8'd156)) begin
            req_angle = 4'd0;
        end else if (req_modulation) begin
            req_angle = angle_psk8;
        end else begin
            req_angle = angle_gmsk;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fr_en <= 1'b0;
            fr_write <= 1'b0;
        end else begin
            fr_en <= req_en;
            fr_write <= req_write;
        end
    end

    always_ff @(posedge clk) begin
        fr_buffer <= req_buffer;
        fr_addr <= req_addr;
        fr_wdata <= req_wdata;
    end

    // ======================================================================
    // Read tags
    // ======================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kind1 <= KIND_NONE;
            kind2 <= KIND_NONE;
            kind3 <= KIND_NONE;
            kind4 <= KIND_NONE;
            kind5 <= KIND_NONE;
            kind6 <= KIND_NONE;
        end else begin
            kind1 <= req_kind;
            kind2 <= kind1;
            kind3 <= kind2;
            kind4 <= kind3;
            kind5 <= kind4;
            kind6 <= kind5;
        end
    end

    always_ff @(posedge clk) begin
        branch1 <= req_branch;
        branch2 <= branch1;
        branch3 <= branch2;
        branch4 <= branch3;
        branch5 <= branch4;
        branch6 <= branch5;
        sign1 <= req_sign;
        sign2 <= sign1;
        sign3 <= sign2;
        sign4 <= sign3;
        angle1 <= req_angle;
        angle2 <= angle1;
        angle3 <= angle2;
        angle4 <= angle3;
    end

    // ======================================================================
    // Derotation
    // ======================================================================

    assign rotate_in_i = branch4 ? fr_rdata[35:24] : fr_rdata[11:0];
    assign rotate_in_q = branch4 ? fr_rdata[47:36] : fr_rdata[23:12];

    eq_whiten_rotate u_rotate (
        .clk    (clk),
        .in_i   (rotate_in_i),
        .in_q   (rotate_in_q),
        .angle  (angle4),
        .out_i  (rotate_out_i),
        .out_q  (rotate_out_q)
    );

    assign est_valid = (kind6 == KIND_EST);
    assign est_i = rotate_out_i;
    assign est_q = rotate_out_q;

    // ======================================================================
    // Training residual
    // ======================================================================

    assign tap_field[0] = fr_rdata[11:0];
    assign tap_field[1] = fr_rdata[23:12];
    assign tap_field[2] = fr_rdata[35:24];
    assign tap_field[3] = fr_rdata[47:36];

    // Prediction sum over the taps; branch4 marks the first tap
    always_ff @(posedge clk) begin
        if (kind4 == KIND_COV_TAP) begin
            for (int field = 0; field < 4; field++) begin
                predict[field] <= (branch4 ? 15'sd0 : predict[field]) + (15'(tap_field[field]) ^ {15{sign4}}) + 15'(sign4);
            end
        end
    end

    assign residual_i = residual(rotate_out_i, branch6 ? predict[2] : predict[0]);
    assign residual_q = residual(rotate_out_q, branch6 ? predict[3] : predict[1]);

    always_ff @(posedge clk) begin
        if ((kind6 == KIND_COV_DATA) && !branch6) begin
            e0_i <= residual_i;
            e0_q <= residual_q;
        end
        if ((kind6 == KIND_COV_DATA) && branch6) begin
            e1_i <= residual_i;
            e1_q <= residual_q;
        end
        if ((kind6 == KIND_WHITEN) && !branch6) begin
            y0_i <= rotate_out_i;
            y0_q <= rotate_out_q;
        end
        if ((kind6 == KIND_WHITEN) && branch6) begin
            y1_i <= rotate_out_i;
            y1_q <= rotate_out_q;
        end
    end

    // ======================================================================
    // Multiplier operands
    // ======================================================================

    assign magnitude_x = acc_x[30] ? 28'(-acc_x) : 28'(acc_x);
    assign magnitude_y = acc_y[30] ? 28'(-acc_y) : 28'(acc_y);

    // Determinant part order in a round: shift, r11 r22 high and low,
    // re^2 high and low, im^2 high and low
    always_comb begin
        case (det_part)
            3'd1, 3'd2: begin
                chunk_source = r11;
                chunk_target = r22;
            end
            3'd3, 3'd4: begin
                chunk_source = magnitude_x;
                chunk_target = magnitude_x;
            end
            default: begin
                chunk_source = magnitude_y;
                chunk_target = magnitude_y;
            end
        endcase
        case (det_round)
            2'd0: chunk_low = {8'd0, chunk_source[27:24]};
            2'd1: chunk_low = chunk_source[23:12];
            default: chunk_low = chunk_source[11:0];
        endcase
        chunk_high = det_part[0] ? chunk_target[27:14] : chunk_target[13:0];
    end

    assign product_valid = (index >= 8'd1) && ((slot >= 3'd4) ? (index <= 8'd22) : (index >= 8'd2));
    assign product_index = slot + 3'd4;

    always_comb begin
        operand_a = '0;
        operand_b = '0;
        operation = OP_NONE;
        case (phase)
            // Products of residual symbol n at slots 4..7 and 0..3 after it
            PHASE_COVARIANCE: begin
                if (product_valid) begin
                    case (product_index)
                        3'd0: begin
                            operand_a = 13'(e0_i);
                            operand_b = 16'(e0_i);
                            operation = OP_R11;
                        end
                        3'd1: begin
                            operand_a = 13'(e0_q);
                            operand_b = 16'(e0_q);
                            operation = OP_R11;
                        end
                        3'd2: begin
                            operand_a = 13'(e1_i);
                            operand_b = 16'(e0_i);
                            operation = OP_X_ADD;
                        end
                        3'd3: begin
                            operand_a = 13'(e1_q);
                            operand_b = 16'(e0_q);
                            operation = OP_X_ADD;
                        end
                        3'd4: begin
                            operand_a = 13'(e1_q);
                            operand_b = 16'(e0_i);
                            operation = OP_Y_ADD;
                        end
                        3'd5: begin
                            operand_a = 13'(e1_i);
                            operand_b = 16'(e0_q);
                            operation = OP_Y_SUB;
                        end
                        3'd6: begin
                            operand_a = 13'(e1_i);
                            operand_b = 16'(e1_i);
                            operation = OP_R22;
                        end
                        default: begin
                            operand_a = 13'(e1_q);
                            operand_b = 16'(e1_q);
                            operation = OP_R22;
                        end
                    endcase
                end
            end

            PHASE_DETERMINANT: begin
                if (step < 5'd21) begin
                    operand_a = {1'b0, chunk_low};
                    operand_b = {2'b00, chunk_high};
                    case (det_part)
                        3'd0: operation = OP_DET_SHIFT;
                        3'd1: operation = OP_DET_ADD_HI;
                        3'd2: operation = OP_DET_ADD;
                        3'd3, 3'd5: operation = OP_DET_SUB_HI;
                        default: operation = OP_DET_SUB;
                    endcase
                end
            end

            PHASE_COEFFICIENTS: begin
                case (step)
                    5'd0: begin
                        operand_a = {1'b0, a_mantissa};
                        operand_b = {4'd0, gain};
                        operation = OP_M00;
                    end
                    5'd1: begin
                        operand_a = {1'b0, a_mantissa};
                        operand_b = {4'd0, b_mantissa};
                        operation = OP_PRODUCT;
                    end
                    5'd4: begin
                        operand_a = {1'b0, coef_p};
                        operand_b = {4'd0, gain};
                        operation = OP_PRODUCT;
                    end
                    5'd7: begin
                        operand_a = {1'b0, coef_p};
                        operand_b = 16'(signed'(r11[12:0]));
                        operation = OP_M11;
                    end
                    5'd8: begin
                        operand_a = {1'b0, coef_p};
                        operand_b = 16'(b_re);
                        operation = OP_M10_RE;
                    end
                    5'd9: begin
                        operand_a = {1'b0, coef_p};
                        operand_b = 16'(b_im);
                        operation = OP_M10_IM;
                    end
                    default: begin
                        operation = OP_NONE;
                    end
                endcase
            end

            // Products of symbol index - 1 in the next period
            PHASE_WHITEN: begin
                if (index >= 8'd1) begin
                    case (slot)
                        3'd0: begin
                            operand_a = 13'(m00);
                            operand_b = y0_i;
                            operation = OP_X_LOAD;
                        end
                        3'd1: begin
                            operand_a = 13'(m00);
                            operand_b = y0_q;
                            operation = OP_X_LOAD;
                        end
                        3'd2: begin
                            operand_a = n10_re;
                            operand_b = y0_i;
                            operation = OP_X_LOAD;
                        end
                        3'd3: begin
                            operand_a = n10_im;
                            operand_b = y0_q;
                            operation = OP_X_SUB;
                        end
                        3'd4: begin
                            operand_a = n10_re;
                            operand_b = y0_q;
                            operation = OP_Y_LOAD;
                        end
                        3'd5: begin
                            operand_a = n10_im;
                            operand_b = y0_i;
                            operation = OP_Y_ADD;
                        end
                        3'd6: begin
                            operand_a = 13'(m11);
                            operand_b = y1_i;
                            operation = OP_X_ADD;
                        end
                        default: begin
                            operand_a = 13'(m11);
                            operand_b = y1_q;
                            operation = OP_Y_ADD;
                        end
                    endcase
                end
            end

            default: begin
                operation = OP_NONE;
            end
        endcase
    end

    // ======================================================================
    // Multiplier
    // ======================================================================

    // Operand, product and use each take one stage, so the multiplier
    // stands alone between registers.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operation1 <= OP_NONE;
            operation2 <= OP_NONE;
        end else begin
            operation1 <= operation;
            operation2 <= operation1;
        end
    end

    always_ff @(posedge clk) begin
        mul_a <= operand_a;
        mul_b <= operand_b;
        product <= mul_a * mul_b;
    end

    // ======================================================================
    // Accumulators and terms
    // ======================================================================

    // Controls decoded a stage ahead of their use
    always_ff @(posedge clk) begin
        negate2 <= (operation1 == OP_X_SUB) || (operation1 == OP_Y_SUB)
                   || (operation1 == OP_DET_SUB) || (operation1 == OP_DET_SUB_HI);
        high2 <= (operation1 == OP_DET_ADD_HI) || (operation1 == OP_DET_SUB_HI);
        x_load2 <= (operation1 == OP_X_LOAD);
        y_load2 <= (operation1 == OP_Y_LOAD);
    end

    // One adder per accumulator; subtraction inverts the addend and sets
    // the carry in
    assign product_signed = 31'(product) ^ {31{negate2}};
    assign x_base = x_load2 ? 31'sd0 : acc_x;
    assign y_base = y_load2 ? 31'sd0 : acc_y;
    assign det_addend = (high2 ? 58'(product) <<< 14 : 58'(product)) ^ {58{negate2}};

    // Each adder is split into carry-select segments of at most 16 bits.
    // The segment sums are declared keep so that ABC maps each segment on
    // its own. Without it the area script folds the selects back into one
    // ripple carry chain across the whole width.

    // x and y sums
    assign x_low_sum = {1'b0, x_base[14:0]} + {1'b0, product_signed[14:0]} + 16'(negate2);
    assign x_high_sum = x_base[30:15] + product_signed[30:15];
    assign x_high_carry = x_base[30:15] + product_signed[30:15] + 16'd1;
    assign x_sum = {x_low_sum[15] ? x_high_carry : x_high_sum, x_low_sum[14:0]};

    assign y_low_sum = {1'b0, y_base[14:0]} + {1'b0, product_signed[14:0]} + 16'(negate2);
    assign y_high_sum = y_base[30:15] + product_signed[30:15];
    assign y_high_carry = y_base[30:15] + product_signed[30:15] + 16'd1;
    assign y_sum = {y_low_sum[15] ? y_high_carry : y_high_sum, y_low_sum[14:0]};

    // r11 and r22 sums
    assign r11_low_sum = {1'b0, r11[13:0]} + {1'b0, product[13:0]};
    assign r11_high_sum = r11[27:14] + product[27:14];
    assign r11_high_carry = r11[27:14] + product[27:14] + 14'd1;
    assign r11_sum = {r11_low_sum[14] ? r11_high_carry : r11_high_sum, r11_low_sum[13:0]};

    assign r22_low_sum = {1'b0, r22[13:0]} + {1'b0, product[13:0]};
    assign r22_high_sum = r22[27:14] + product[27:14];
    assign r22_high_carry = r22[27:14] + product[27:14] + 14'd1;
    assign r22_sum = {r22_low_sum[14] ? r22_high_carry : r22_high_sum, r22_low_sum[13:0]};

    // Determinant sum in six segments. Each segment is a bit longer than
    // the one below it, so its carry out is ready when the select chain
    // reaches it.
    assign det_low_sum = {1'b0, det[7:0]} + {1'b0, det_addend[7:0]} + 9'(negate2);
    assign det_sum[7:0] = det_low_sum[7:0];
    assign det_carry[1] = det_low_sum[8];

    for (genvar k = 1; k < DET_SEGMENTS - 1; k++) begin : g_det_segment
        localparam int LOW = int'(DET_BOUNDARY[8 * k +: 8]);
        localparam int WIDTH = int'(DET_BOUNDARY[8 * (k + 1) +: 8]) - LOW;
        (* keep *) logic [WIDTH:0] sum_zero;
        (* keep *) logic [WIDTH:0] sum_one;
        logic [WIDTH:0] sum;

        assign sum_zero = {1'b0, det[LOW +: WIDTH]} + {1'b0, det_addend[LOW +: WIDTH]};
        assign sum_one = {1'b0, det[LOW +: WIDTH]} + {1'b0, det_addend[LOW +: WIDTH]} + (WIDTH + 1)'(1);
        assign sum = det_carry[k] ? sum_one : sum_zero;
        assign det_sum[LOW +: WIDTH] = sum[WIDTH - 1:0];
        assign det_carry[k + 1] = sum[WIDTH];
    end

    assign det_high_sum = det[57:46] + det_addend[57:46];
    assign det_high_carry = det[57:46] + det_addend[57:46] + 12'd1;
    assign det_sum[57:46] = det_carry[DET_SEGMENTS - 1] ? det_high_carry : det_high_sum;

    always_ff @(posedge clk) begin
        if ((phase == PHASE_IDLE) && burst_start) begin
            r11 <= '0;
            r22 <= '0;
            acc_x <= '0;
            acc_y <= '0;
        end else if ((phase == PHASE_COVARIANCE) && period_end) begin
            r11_floored <= (r11 < R11_FLOOR);
            if (r11 < R11_FLOOR) begin
                r11 <= R11_FLOOR;
            end
        end else if (phase == PHASE_SCALE) begin
            if (det[27:12] != 16'd0) begin
                r11 <= r11 >> 1;
                acc_x <= acc_x >>> 1;
                acc_y <= acc_y >>> 1;
            end
        end else begin
            case (operation2)
                OP_R11: r11 <= r11_sum;
                OP_R22: r22 <= r22_sum;
                OP_X_ADD, OP_X_SUB, OP_X_LOAD: acc_x <= x_sum;
                OP_Y_ADD, OP_Y_SUB, OP_Y_LOAD: acc_y <= y_sum;
                default: begin
                end
            endcase
        end
    end

    // r11 is floored when the covariance ends, before the determinant
    assign det_floor = 58'({r11, 15'd0});

    always_ff @(posedge clk) begin
        case (phase)
            PHASE_COVARIANCE: begin
                det <= '0;
            end
            PHASE_FLOOR: begin
                det_floored <= (det < det_floor);
                if (det < det_floor) begin
                    det <= det_floor;
                end
            end
            PHASE_NORMALIZE: begin
                if (det[55:54] == 2'b00) begin
                    det <= det <<< 2;
                end else if (!normalize_second) begin
                    det <= {2'b00, r11, 28'd0};
                end else begin
                    det <= {30'd0, r11 | magnitude_x | magnitude_y};
                end
            end
            PHASE_SCALE: begin
                if (det[27:12] != 16'd0) begin
                    det <= det >>> 1;
                end
            end
            default: begin
                case (operation2)
                    OP_DET_SHIFT: det <= det <<< 12;
                    OP_DET_ADD, OP_DET_SUB, OP_DET_ADD_HI, OP_DET_SUB_HI: det <= det_sum;
                    default: det <= det;
                endcase
            end
        endcase
    end

    // Reciprocal square root table
    eq_whiten_rsqrt u_rsqrt (
        .index    (det[55:50]),
        .mantissa (table_mantissa)
    );

    always_ff @(posedge clk) begin
        if ((phase == PHASE_NORMALIZE) && (det[55:54] != 2'b00)) begin
            if (!normalize_second) begin
                b_mantissa <= table_mantissa;
                b_half_shift <= shift_count[3:0];
            end else begin
                a_mantissa <= table_mantissa;
                a_half_shift <= shift_count[2:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        case (operation2)
            OP_M00: m00 <= 12'(product >>> 12);
            OP_PRODUCT: coef_p <= 12'(product >>> 12);
            OP_M11: m11 <= 12'(product >>> 12);
            OP_M10_RE: n10_re <= -13'(product >>> 12);
            OP_M10_IM: n10_im <= -13'(product >>> 12);
            default: begin
            end
        endcase
        if ((phase == PHASE_SCALE) && (det[27:12] == 16'd0)) begin
            b_re <= acc_x[12:0];
            b_im <= acc_y[12:0];
        end
        if ((phase == PHASE_COEFFICIENTS) && (step == 5'd11)) begin
            s0 <= 6'd21 - 6'(a_half_shift);
            s1 <= 6'd36 - 6'(scale) - 6'(a_half_shift) - 6'(b_half_shift);
        end
    end

    // ======================================================================
    // Output rounding
    // ======================================================================

    // Shift at slots 3 and 4 (z0) and 1 and 2 of the next period (z1);
    // increment, halve and saturate one cycle later
    always_comb begin
        round_in = acc_x;
        round_shift = s0;
        if (slot == 3'd1) begin
            round_shift = s1;
        end else if (slot == 3'd2) begin
            round_in = acc_y;
            round_shift = s1;
        end
    end

    always_ff @(posedge clk) begin
        round_shifted <= round_in >>> (round_shift - 6'd1);
    end

    assign round_sum = (32'(round_shifted) + 32'sd1) >>> 1;
    assign round_out = saturate12(round_sum);

    always_ff @(posedge clk) begin
        if (phase == PHASE_WHITEN) begin
            case (slot)
                3'd2: z1_i <= round_out;
                3'd3: z1_q <= round_out;
                3'd4: z0_i <= round_out;
                3'd5: z0_q <= round_out;
                default: begin
                end
            endcase
        end
    end

    // ======================================================================
    // Parameter words
    // ======================================================================

    assign tap_word = present_q && (word != 3'd0) && (word <= tap_count);

    always_comb begin
        word_data = '0;
        case (word)
            3'd0: begin
                word_data = {59'd0, tsc_q, modulation_q, present_q};
            end
            3'd6: begin
                if (present_q) begin
                    word_data = {2'b00, s1, s0, n10_im, n10_re, m11, m00};
                end
            end
            3'd7: begin
                if (present_q) begin
                    word_data = {18'd0, det_floored, r11_floored, scale, b_im, b_re, r11[12:0]};
                end
            end
            default: begin
                word_data = '0;
            end
        endcase
    end

    // A whitened tap read back for a word waits in fr_wdata
    assign param_addr = {buffer_q, word};
    assign param_wdata = tap_word ? {16'd0, fr_wdata} : word_data;

    // ======================================================================
    // Checks
    // ======================================================================

    always_ff @(posedge clk) begin
        if (rst_n) begin
            if (est_en) begin
                assert (phase == PHASE_IDLE);
            end
            if (phase == PHASE_FLOOR) begin
                assert (!det[57]);
            end
            if (phase == PHASE_WHITEN) begin
                assert ((round_shift >= 6'd1) && (round_shift <= 6'd30));
            end
        end
    end

    // ======================================================================
    // Functions
    // ======================================================================

    function automatic logic signed [11:0] saturate12(input logic signed [31:0] value);
        if (value > 32'sd2047) begin
            return 12'sh7ff;
        end else if (value < -32'sd2048) begin
            return 12'sh800;
        end else begin
            return 12'(value);
        end
    endfunction

    function automatic logic signed [11:0] residual(input logic signed [15:0] sample,
                                                    input logic signed [14:0] prediction);
        logic signed [16:0] rounded;
        logic signed [16:0] difference;
        rounded = (17'(sample) + 17'sd8) >>> 4;
        difference = rounded - 17'(prediction);
        if (difference > 17'sd2047) begin
            return 12'sh7ff;
        end else if (difference < -17'sd2048) begin
            return 12'sh800;
        end else begin
            return 12'(difference);
        end
    endfunction

endmodule
