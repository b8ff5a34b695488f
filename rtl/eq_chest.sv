// ==========================================================================
// eq_chest.sv : training correlation, modulation decision, taps
// ==========================================================================

module eq_chest (
    input  logic        clk,
    input  logic        rst_n,

    // Control
    input  logic        start,
    input  logic        start_slot,
    input  logic [3:0]  start_present,
    input  logic [2:0]  start_tsc,
    output logic        done,
    output logic        done_modulation,
    output logic        busy,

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

    localparam logic [2:0] PHASE_IDLE         = 3'd0;
    localparam logic [2:0] PHASE_SELECT       = 3'd1;
    localparam logic [2:0] PHASE_READ         = 3'd2;
    localparam logic [2:0] PHASE_WAIT         = 3'd3;
    localparam logic [2:0] PHASE_TAP          = 3'd4;
    localparam logic [2:0] PHASE_WHITEN_START = 3'd5;
    localparam logic [2:0] PHASE_WHITEN_WAIT  = 3'd6;
    localparam logic [2:0] PHASE_DONE         = 3'd7;

    localparam logic [7:0] WINDOW_FIRST = 8'd66;
    localparam logic [7:0] TAP_FIRST    = 8'd156;

    // ======================================================================
    // Declarations
    // ======================================================================

    logic [2:0]  phase;
    logic        slot_q;
    logic [3:0]  present_q;
    logic [2:0]  tsc_q;
    logic [25:0] training;
    logic [2:0]  burst;
    logic        hypothesis;
    logic [2:0]  lag;
    logic        branch;
    logic [3:0]  issue_count;
    logic [3:0]  return_count;
    logic [1:0]  step;
    logic        modulation_q;

    // Correlation
    logic        est_en;
    logic        est_write;
    logic [7:0]  est_addr;
    logic [47:0] est_wdata;
    logic        est_valid;
    logic signed [15:0] est_i;
    logic signed [15:0] est_q;
    logic        window_sign;
    logic signed [19:0] sum_i;
    logic signed [19:0] sum_q;

    // Taps and energy
    logic signed [11:0] tap_i;
    logic signed [11:0] tap_q;
    logic signed [11:0] hold_i;
    logic signed [11:0] hold_q;
    logic signed [8:0]  coarse_i;
    logic signed [8:0]  coarse_q;
    logic signed [17:0] square;
    logic [23:0] energy [2];

    // Whitening command
    logic        burst_start;
    logic        burst_done;
    logic        burst_busy;

    // ======================================================================
    // Sequencer
    // ======================================================================

    assign busy = (phase != PHASE_IDLE);
    assign done_modulation = modulation_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            slot_q <= 1'b0;
            present_q <= '0;
            tsc_q <= '0;
            burst <= '0;
            hypothesis <= 1'b0;
            lag <= '0;
            branch <= 1'b0;
            issue_count <= '0;
            step <= '0;
            modulation_q <= 1'b0;
            burst_start <= 1'b0;
            done <= 1'b0;
        end else begin
            burst_start <= 1'b0;
            done <= 1'b0;
            case (phase)
                PHASE_IDLE: begin
                    if (start) begin
                        phase <= PHASE_SELECT;
                        slot_q <= start_slot;
                        present_q <= start_present;
                        tsc_q <= start_tsc;
                        burst <= '0;
                        hypothesis <= 1'b0;
                        lag <= '0;
                        branch <= 1'b0;
                    end
                end

                // Skip missing bursts, decide after the last one
                PHASE_SELECT: begin
                    issue_count <= '0;
                    if (burst == 3'd4) begin
                        phase <= PHASE_WHITEN_START;
                        burst <= '0;
                        modulation_q <= (energy[1] > energy[0]);
                    end else if (present_q[burst[1:0]]) begin
                        phase <= PHASE_READ;
                    end else begin
                        burst <= burst + 3'd1;
                    end
                end

                PHASE_READ: begin
                    issue_count <= issue_count + 4'd1;
                    if (issue_count == 4'd15) begin
                        phase <= PHASE_WAIT;
                    end
                end

                PHASE_WAIT: begin
                    if (est_valid && (return_count == 4'd15)) begin
                        phase <= PHASE_TAP;
                        step <= '0;
                    end
                end

                // Round, square both parts, then store or hold
                PHASE_TAP: begin
                    step <= step + 2'd1;
                    if (step == 2'd3) begin
                        issue_count <= '0;
                        phase <= PHASE_READ;
                        branch <= !branch;
                        if (branch) begin
                            if (lag != 3'd4) begin
                                lag <= lag + 3'd1;
                            end else begin
                                lag <= '0;
                                hypothesis <= !hypothesis;
                                if (hypothesis) begin
                                    burst <= burst + 3'd1;
                                    phase <= PHASE_SELECT;
                                end
                            end
                        end
                    end
                end

                PHASE_WHITEN_START: begin
                    burst_start <= 1'b1;
                    phase <= PHASE_WHITEN_WAIT;
                end

                PHASE_WHITEN_WAIT: begin
                    if (burst_done) begin
                        if (burst == 3'd3) begin
                            phase <= PHASE_DONE;
                        end else begin
                            burst <= burst + 3'd1;
                            phase <= PHASE_WHITEN_START;
                        end
                    end
                end

                default: begin
                    done <= 1'b1;
                    phase <= PHASE_IDLE;
                end
            endcase
        end
    end

    eq_chest_training u_training (
        .tsc  (tsc_q),
        .bits (training)
    );

    // ======================================================================
    // Sample accesses
    // ======================================================================

    // Window of lag k: symbols 66 + k to 81 + k; taps at 156 + 5 hypothesis + k
    always_comb begin
        est_en = 1'b0;
        est_write = 1'b0;
        est_addr = WINDOW_FIRST + 8'(lag) + 8'(issue_count);
        est_wdata = {tap_q, tap_i, hold_q, hold_i};
        if (phase == PHASE_READ) begin
            est_en = 1'b1;
        end else if ((phase == PHASE_TAP) && (step == 2'd3) && branch) begin
            est_en = 1'b1;
            est_write = 1'b1;
            est_addr = TAP_FIRST + (hypothesis ? 8'd5 : 8'd0) + 8'(lag);
        end
    end

    // ======================================================================
    // Correlation
    // ======================================================================

    assign window_sign = training[5'd5 + 5'(return_count)];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_count <= '0;
        end else if (est_valid) begin
            return_count <= return_count + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (est_valid) begin
            sum_i <= ((return_count == 4'd0) ? 20'sd0 : sum_i) + (20'(est_i) ^ {20{window_sign}}) + 20'(window_sign);
            sum_q <= ((return_count == 4'd0) ? 20'sd0 : sum_q) + (20'(est_q) ^ {20{window_sign}}) + 20'(window_sign);
        end
    end

    // ======================================================================
    // Taps and energy
    // ======================================================================

    // The decision uses the taps without their 3 low bits
    assign coarse_i = 9'(tap_i >>> 3);
    assign coarse_q = 9'(tap_q >>> 3);

    always_ff @(posedge clk) begin
        if (phase == PHASE_TAP) begin
            case (step)
                2'd0: begin
                    tap_i <= round_tap(sum_i);
                    tap_q <= round_tap(sum_q);
                end
                2'd1: begin
                    square <= coarse_i * coarse_i;
                end
                2'd2: begin
                    square <= coarse_q * coarse_q;
                end
                default: begin
                    if (!branch) begin
                        hold_i <= tap_i;
                        hold_q <= tap_q;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            energy[0] <= '0;
            energy[1] <= '0;
        end else if ((phase == PHASE_IDLE) && start) begin
            energy[0] <= '0;
            energy[1] <= '0;
        end else if ((phase == PHASE_TAP) && (step != 2'd0) && (step != 2'd1)) begin
            energy[hypothesis] <= energy[hypothesis] + 24'(square);
        end
    end

    // ======================================================================
    // Whitening
    // ======================================================================

    eq_whiten u_whiten (
        .clk              (clk),
        .rst_n            (rst_n),
        .burst_start      (burst_start),
        .burst_buffer     ({slot_q, burst[1:0]}),
        .burst_present    (present_q[burst[1:0]]),
        .burst_modulation (modulation_q),
        .burst_tsc        (tsc_q),
        .burst_training   (training),
        .burst_done       (burst_done),
        .burst_busy       (burst_busy),
        .est_en           (est_en),
        .est_write        (est_write),
        .est_buffer       ({slot_q, burst[1:0]}),
        .est_addr         (est_addr),
        .est_branch       (branch),
        .est_modulation   (hypothesis),
        .est_wdata        (est_wdata),
        .est_valid        (est_valid),
        .est_i            (est_i),
        .est_q            (est_q),
        .fr_en            (fr_en),
        .fr_write         (fr_write),
        .fr_buffer        (fr_buffer),
        .fr_addr          (fr_addr),
        .fr_wdata         (fr_wdata),
        .fr_rdata         (fr_rdata),
        .param_req        (param_req),
        .param_addr       (param_addr),
        .param_wdata      (param_wdata),
        .param_grant      (param_grant)
    );

    // ======================================================================
    // Checks
    // ======================================================================

    always_ff @(posedge clk) begin
        if (rst_n && burst_start) begin
            assert (!burst_busy);
        end
    end

    function automatic logic signed [11:0] round_tap(input logic signed [19:0] value);
        logic signed [20:0] rounded;
        rounded = (21'(value) + 21'sd128) >>> 8;
        if (rounded > 21'sd2047) begin
            return 12'sh7ff;
        end else if (rounded < -21'sd2048) begin
            return 12'sh800;
        end else begin
            return 12'(rounded);
        end
    endfunction

endmodule
