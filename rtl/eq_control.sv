// ==========================================================================
// eq_control.sv : registers, APB slave and pass sequencer
// ==========================================================================

module eq_control (
    // APB side
    input  logic        clk_apb,
    input  logic        rst_apb_n,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        apb_irq,

    // Core side
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bist_pin,
    output logic        test_bist_done,
    output logic        test_bist_fail,
    output logic        bist_active,

    // Capture
    output logic        capture_enable,
    output logic        capture_quiesce,
    output logic [7:0]  buffer_empty,
    input  logic        capture_started,
    input  logic        capture_done,
    input  logic        capture_lost,
    input  logic        capture_overrun,
    input  logic [2:0]  event_buffer,
    input  logic [2:0]  lost_buffer,

    // Estimator and whitening
    output logic        front_start,
    output logic        front_slot,
    output logic [3:0]  front_present,
    output logic [2:0]  front_tsc,
    input  logic        front_done,
    input  logic        front_modulation,
    input  logic        front_busy,

    // Trellis burst passes
    output logic        tr_start,
    output logic        tr_slot,
    output logic [1:0]  tr_burst,
    output logic        tr_modulation,
    output logic        tr_present,
    output logic        tr_apriori,
    input  logic        tr_done,
    input  logic        tr_busy,

    // Extrinsic transfers
    output logic        stream_start,
    output logic        stream_abort,
    output logic        stream_slot,
    output logic [8:0]  stream_words,
    output logic [7:0]  stream_tag,
    input  logic        stream_done,

    // Decoder returns
    output logic [1:0]  apriori_valid,
    output logic        return_enable,
    output logic [1:0]  await_valid,
    output logic [15:0] await_tag,
    output logic [17:0] await_words,
    input  logic        return_started,
    input  logic        return_done,
    input  logic        return_ok,
    input  logic        return_slot,
    input  logic        return_discarded,

    // Memory BIST
    output logic        bist_start,
    input  logic        bist_done,
    input  logic [14:0] bist_result
);

    typedef enum logic [2:0] {
        EMPTY      = 3'd0,
        CAPTURING  = 3'd1,
        CAPTURED   = 3'd2,
        ESTIMATED  = 3'd3,
        EQUALIZING = 3'd4,
        DONE       = 3'd5
    } buffer_state_t;

    typedef enum logic [1:0] {
        BIST_IDLE    = 2'd0,
        BIST_QUIESCE = 2'd1,
        BIST_RUN     = 2'd2,
        BIST_TAIL    = 2'd3
    } bist_state_t;

    localparam int QUIESCE_CYCLES = 4;
    localparam int TAIL_CYCLES    = 4;

    // Handshake between the domains
    logic        request;
    logic        hold_write;
    logic [3:0]  hold_index;
    logic [23:0] hold_wdata;
    logic        core_acknowledge;
    logic        core_ready;
    logic        core_irq;
    logic [31:0] core_rdata;

    // Settings
    logic        ctrl_enable;
    logic        bist_write;
    logic [1:0]  iterations;
    logic [5:0]  tsc;
    logic [23:0] dec_timeout;
    logic [23:0] block_wait;

    // Status and events
    logic [5:0]  status;
    logic [14:0] bist_result_q;
    logic [23:0] pass_cycles;
    logic [1:0]  event_block_done;
    logic [1:0]  event_timeouts;
    logic        event_bist_done;
    logic        event_discard;
    logic [2:0]  event_erasures;

    // Buffers
    buffer_state_t buffer_state [8];
    logic [7:0]  buffer_captured_free;

    // Blocks
    logic [2:0]  block_erasures [2];
    logic [1:0]  block_active;
    logic [3:0]  block_present [2];
    logic [2:0]  block_tsc [2];
    logic [1:0]  front_request;
    logic [1:0]  front_grant;
    logic [1:0]  block_front_done;
    logic [1:0]  trellis_request;
    logic [1:0]  trellis_grant;
    logic [1:0]  pass_done;
    logic [1:0]  stream_request;
    logic [1:0]  stream_grant;
    logic [1:0]  block_stream_done;
    logic [1:0]  block_return_started;
    logic [1:0]  block_return_done;
    logic [1:0]  block_pass [2];
    logic [1:0]  final_pass;
    logic [1:0]  modulation;
    logic [7:0]  block_tag [2];
    logic [8:0]  block_words [2];
    logic [1:0]  finish;
    logic [1:0]  timeout;
    logic [1:0]  capture_done_slot;
    logic [1:0]  overrun_slot;

    // Shared units
    logic        quiesce;
    logic        drop;
    logic        front_running;
    logic        front_pick;
    logic        trellis_running;
    logic        trellis_waiting;
    logic        trellis_pick;
    logic        trellis_issue;
    logic [23:0] burst_cycles;
    logic        stream_running;
    logic        stream_is_abort;
    logic        stream_pick;
    logic        stream_older;
    logic [1:0]  abort_pending;
    logic        abort_first;
    logic        abort_slot;
    logic [6:0]  abort_tag [2];
    logic [1:0]  return_busy;
    logic [1:0]  stalled;

    // BIST
    bist_state_t bist_state;
    logic [2:0]  bist_count;
    logic        bist_pin_q;
    logic        bist_request;
    logic        bist_status_running;
    logic        quiet;

    // ======================================================================
    // Register access
    // ======================================================================

    eq_control_apb u_apb (
        .clk              (clk_apb),
        .rst_n            (rst_apb_n),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .apb_irq          (apb_irq),
        .request          (request),
        .hold_write       (hold_write),
        .hold_index       (hold_index),
        .hold_wdata       (hold_wdata),
        .core_acknowledge (core_acknowledge),
        .core_ready       (core_ready),
        .core_irq         (core_irq),
        .core_rdata       (core_rdata)
    );

    eq_control_regs u_regs (
        .clk              (clk),
        .rst_n            (rst_n),
        .request          (request),
        .hold_write       (hold_write),
        .hold_index       (hold_index),
        .hold_wdata       (hold_wdata),
        .core_acknowledge (core_acknowledge),
        .core_ready       (core_ready),
        .core_irq         (core_irq),
        .core_rdata       (core_rdata),
        .ctrl_enable      (ctrl_enable),
        .bist_write       (bist_write),
        .iterations       (iterations),
        .tsc              (tsc),
        .dec_timeout      (dec_timeout),
        .block_wait       (block_wait),
        .status           (status),
        .bist_result      (bist_result_q),
        .pass_cycles      (pass_cycles),
        .event_block_done (event_block_done),
        .event_overrun    (capture_overrun),
        .event_timeouts   (event_timeouts),
        .event_bist_done  (event_bist_done),
        .event_discard    (event_discard),
        .event_erasures   (event_erasures)
    );

    // ======================================================================
    // Sample buffers
    // ======================================================================

    // Buffer owners
    // A burst start for the buffer still in capture loses the old burst and
    // starts the new one in the same cycle, so the start takes priority.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < 8; b++) begin
                buffer_state[b] <= EMPTY;
            end
        end else begin
            for (int b = 0; b < 8; b++) begin
                if (drop) begin
                    buffer_state[b] <= EMPTY;
                end else if (block_present[b / 4][b % 4]) begin
                    if (finish[b / 4]) begin
                        buffer_state[b] <= EMPTY;
                    end else if (block_front_done[b / 4]) begin
                        buffer_state[b] <= ESTIMATED;
                    end else if (trellis_grant[b / 4] && (block_pass[b / 4] == 2'd0)) begin
                        buffer_state[b] <= EQUALIZING;
                    end else if (pass_done[b / 4] && final_pass[b / 4]) begin
                        buffer_state[b] <= DONE;
                    end
                end else begin
                    if (capture_started && (event_buffer == 3'(b))) begin
                        buffer_state[b] <= CAPTURING;
                    end else if (capture_done && (event_buffer == 3'(b))) begin
                        buffer_state[b] <= CAPTURED;
                    end else if (capture_lost && (lost_buffer == 3'(b))) begin
                        buffer_state[b] <= EMPTY;
                    end
                end
            end
        end
    end

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            buffer_empty[b] = (buffer_state[b] == EMPTY);
            buffer_captured_free[b] = (buffer_state[b] == CAPTURED) && !block_present[b / 4][b % 4];
        end
    end

    assign capture_enable = ctrl_enable && !quiesce;
    assign capture_quiesce = quiesce;
    assign capture_done_slot = {capture_done && event_buffer[2], capture_done && !event_buffer[2]};
    assign overrun_slot = {capture_overrun && event_buffer[2], capture_overrun && !event_buffer[2]};

    // ======================================================================
    // Radio blocks
    // ======================================================================

    generate
        for (genvar t = 0; t < 2; t++) begin : block
            eq_control_block #(
                .SLOT (1'(t))
            ) u_block (
                .clk              (clk),
                .rst_n            (rst_n),
                .iterations       (iterations),
                .tsc              (tsc[3 * t +: 3]),
                .dec_timeout      (dec_timeout),
                .block_wait       (block_wait),
                .captured_free    (buffer_captured_free[4 * t +: 4]),
                .capture_done     (capture_done_slot[t]),
                .overrun          (overrun_slot[t]),
                .inhibit          (quiesce),
                .drop             (drop),
                .start_erasures   (block_erasures[t]),
                .active           (block_active[t]),
                .present          (block_present[t]),
                .block_tsc        (block_tsc[t]),
                .front_request    (front_request[t]),
                .front_grant      (front_grant[t]),
                .front_done       (block_front_done[t]),
                .front_modulation (front_modulation),
                .trellis_request  (trellis_request[t]),
                .trellis_grant    (trellis_grant[t]),
                .pass_done        (pass_done[t]),
                .stream_request   (stream_request[t]),
                .stream_grant     (stream_grant[t]),
                .stream_done      (block_stream_done[t]),
                .await_valid      (await_valid[t]),
                .return_started   (block_return_started[t]),
                .return_done      (block_return_done[t]),
                .return_ok        (return_ok),
                .returning        (return_busy[t]),
                .stalled          (stalled[t]),
                .pass             (block_pass[t]),
                .final_pass       (final_pass[t]),
                .modulation       (modulation[t]),
                .apriori_valid    (apriori_valid[t]),
                .tag              (block_tag[t]),
                .words            (block_words[t]),
                .finish           (finish[t]),
                .timeout          (timeout[t])
            );
        end
    endgenerate

    assign await_tag = {block_tag[1], block_tag[0]};
    assign await_words = {block_words[1], block_words[0]};

    // Request order
    // The estimator and the trellis are only ever busy with the block of
    // the other timeslot, so at most one request waits for either. Requests
    // that rise in the same cycle go to timeslot 0.
    assign front_pick = !front_request[0];
    assign trellis_pick = !trellis_request[0];

    // A waiting abort holds every stream grant, so both timeslots can wait
    // for the stream. The older request goes first.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_older <= 1'b0;
        end else if (stream_request != 2'b11) begin
            stream_older <= stream_request[1];
        end
    end

    assign stream_pick = (stream_request == 2'b11) ? stream_older : stream_request[1];

    // ======================================================================
    // Estimator and whitening
    // ======================================================================

    assign front_grant[0] = !quiesce && !front_running && front_request[0];
    assign front_grant[1] = !quiesce && !front_running && front_request[1] && front_pick;
    assign block_front_done = {front_done && front_slot, front_done && !front_slot};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_running <= 1'b0;
            front_start <= 1'b0;
            front_slot <= 1'b0;
            front_present <= '0;
            front_tsc <= '0;
        end else begin
            front_start <= |front_grant;
            if (|front_grant) begin
                front_running <= 1'b1;
                front_slot <= front_pick;
                front_present <= block_present[front_pick];
                front_tsc <= block_tsc[front_pick];
            end else if (front_done) begin
                front_running <= 1'b0;
            end
        end
    end

    // ======================================================================
    // Trellis passes
    // ======================================================================

    // A block pass runs the four bursts of the timeslot in order. Under a
    // quiesce the burst in work finishes and the rest of the pass is left.
    assign trellis_grant[0] = !quiesce && !trellis_running && trellis_request[0];
    assign trellis_grant[1] = !quiesce && !trellis_running && trellis_request[1] && trellis_pick;
    assign trellis_issue = trellis_running && !trellis_waiting && !tr_start && !quiesce;
    assign pass_done = {tr_done && (tr_burst == 2'd3) && tr_slot,
                        tr_done && (tr_burst == 2'd3) && !tr_slot};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trellis_running <= 1'b0;
            trellis_waiting <= 1'b0;
            tr_start <= 1'b0;
            tr_slot <= 1'b0;
            tr_burst <= '0;
            tr_modulation <= 1'b0;
            tr_present <= 1'b0;
            tr_apriori <= 1'b0;
        end else begin
            tr_start <= trellis_issue;

            if (|trellis_grant) begin
                trellis_running <= 1'b1;
                tr_slot <= trellis_pick;
                tr_burst <= 2'd0;
            end else if (trellis_issue) begin
                trellis_waiting <= 1'b1;
                tr_modulation <= modulation[tr_slot];
                tr_present <= block_present[tr_slot][tr_burst];
                tr_apriori <= apriori_valid[tr_slot];
            end else if (tr_done) begin
                trellis_waiting <= 1'b0;
                if ((tr_burst == 2'd3) || quiesce) begin
                    trellis_running <= 1'b0;
                end else begin
                    tr_burst <= tr_burst + 2'd1;
                end
            end else if (quiesce && !trellis_waiting && !tr_start) begin
                trellis_running <= 1'b0;
            end
        end
    end

    // Cycles of the last burst pass
    // Counted from the cycle of tr_start to the cycle of tr_done, for bursts
    // that are present.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_cycles <= '0;
            pass_cycles <= '0;
        end else begin
            if (trellis_issue) begin
                burst_cycles <= '0;
            end else if (burst_cycles != 24'hFFFFFF) begin
                burst_cycles <= burst_cycles + 24'd1;
            end

            if (tr_done && tr_present) begin
                pass_cycles <= burst_cycles;
            end
        end
    end

    // ======================================================================
    // Extrinsic transfers and returns
    // ======================================================================

    // Awaited returns in progress
    assign block_return_started = {return_started && return_slot, return_started && !return_slot};
    assign block_return_done = {return_done && return_slot, return_done && !return_slot};

    // Stalled returns
    // A return that has started and not ended DEC_TIMEOUT cycles later is
    // dropped and its block ends. The awaited tag is kept for the abort
    // transfer, because the timeslot can start its next block before the
    // abort leaves. The abort waits for a transfer in progress and goes
    // ahead of waiting ones, the older of two aborts first.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abort_pending <= '0;
            abort_first <= 1'b0;
        end else begin
            for (int t = 0; t < 2; t++) begin
                if (stalled[t]) begin
                    abort_pending[t] <= 1'b1;
                end else if (stream_abort && (stream_slot == 1'(t))) begin
                    abort_pending[t] <= 1'b0;
                end
            end

            if (abort_pending == 2'b00) begin
                abort_first <= !stalled[0];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int t = 0; t < 2; t++) begin
            if (stalled[t]) begin
                abort_tag[t] <= block_tag[t][6:0];
            end
        end
    end

    assign abort_slot = (abort_pending == 2'b11) ? abort_first : abort_pending[1];

    assign stream_grant[0] = !quiesce && !stream_running && !(|abort_pending) && stream_request[0] && !stream_pick;
    assign stream_grant[1] = !quiesce && !stream_running && !(|abort_pending) && stream_request[1] && stream_pick;
    assign block_stream_done = {stream_done && !stream_is_abort && stream_slot,
                                stream_done && !stream_is_abort && !stream_slot};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_running <= 1'b0;
            stream_is_abort <= 1'b0;
            stream_start <= 1'b0;
            stream_abort <= 1'b0;
            stream_slot <= 1'b0;
            stream_words <= '0;
            stream_tag <= '0;
        end else begin
            stream_start <= 1'b0;
            stream_abort <= 1'b0;

            if ((|abort_pending) && !stream_running) begin
                stream_abort <= 1'b1;
                stream_running <= 1'b1;
                stream_is_abort <= 1'b1;
                stream_slot <= abort_slot;
                stream_words <= 9'd1;
                stream_tag <= {1'b1, abort_tag[abort_slot]};
            end else if (|stream_grant) begin
                stream_start <= 1'b1;
                stream_running <= 1'b1;
                stream_is_abort <= 1'b0;
                stream_slot <= stream_pick;
                stream_words <= block_words[stream_pick];
                stream_tag <= block_tag[stream_pick];
            end else if (stream_done) begin
                stream_running <= 1'b0;
            end
        end
    end

    assign return_enable = !quiesce;

    // ======================================================================
    // Memory BIST
    // ======================================================================

    // Start requests
    // The pin is synchronized at the top. A pin held high through a core
    // reset counts as a rising edge when the reset ends.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_pin_q <= 1'b0;
        end else begin
            bist_pin_q <= bist_pin;
        end
    end

    assign bist_request = bist_write || (bist_pin && !bist_pin_q);

    // Quiesce
    // The block waits for the units to finish their current work and for
    // the capture to see the quiesce before the macros change owner.
    assign quiet = (bist_count == 3'(QUIESCE_CYCLES))
                 && !front_running && !front_busy
                 && !trellis_running && !tr_busy
                 && !stream_running && !(|abort_pending)
                 && !(|return_busy);

    assign quiesce = (bist_state != BIST_IDLE);
    assign drop = (bist_state == BIST_QUIESCE) && quiet;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_state <= BIST_IDLE;
            bist_count <= '0;
            bist_start <= 1'b0;
            bist_status_running <= 1'b0;
            test_bist_done <= 1'b0;
            test_bist_fail <= 1'b0;
            bist_result_q <= '0;
        end else begin
            bist_start <= drop;

            case (bist_state)
                BIST_IDLE: begin
                    if (bist_request) begin
                        bist_state <= BIST_QUIESCE;
                        bist_count <= '0;
                        bist_status_running <= 1'b1;
                        test_bist_done <= 1'b0;
                        test_bist_fail <= 1'b0;
                    end
                end

                BIST_QUIESCE: begin
                    if (bist_count != 3'(QUIESCE_CYCLES)) begin
                        bist_count <= bist_count + 3'd1;
                    end
                    if (drop) begin
                        bist_state <= BIST_RUN;
                    end
                end

                BIST_RUN: begin
                    if (bist_done) begin
                        bist_state <= BIST_TAIL;
                        bist_count <= '0;
                        bist_status_running <= 1'b0;
                        test_bist_done <= 1'b1;
                        test_bist_fail <= |bist_result;
                        bist_result_q <= bist_result;
                    end
                end

                BIST_TAIL: begin
                    bist_count <= bist_count + 3'd1;
                    if (bist_count == 3'(TAIL_CYCLES - 1)) begin
                        bist_state <= BIST_IDLE;
                    end
                end
            endcase
        end
    end

    // Unit clocks stay on from the BIST start until the bundle registers of
    // every unit have taken the final idle values.
    assign bist_active = (bist_state == BIST_RUN) || (bist_state == BIST_TAIL);
    assign event_bist_done = (bist_state == BIST_RUN) && bist_done;

    // ======================================================================
    // Status and events
    // ======================================================================

    assign status = {modulation[1],
                     modulation[0],
                     test_bist_fail,
                     test_bist_done,
                     bist_status_running,
                     (|(~buffer_empty)) || (|block_active) || stream_running || (|return_busy)};

    assign event_block_done = finish;
    assign event_timeouts = {timeout[1] && timeout[0], timeout[1] ^ timeout[0]};
    assign event_discard = return_discarded || (return_done && !return_ok);
    assign event_erasures = block_erasures[0] + block_erasures[1];

    // ======================================================================
    // Hazards
    // ======================================================================

    always_ff @(posedge clk) begin
        if (rst_n) begin
            if (capture_started) begin
                assert ((buffer_state[event_buffer] == EMPTY)
                        || (capture_lost && (lost_buffer == event_buffer)));
            end
            if (capture_done) begin
                assert (buffer_state[event_buffer] == CAPTURING);
            end
            if (front_done) begin
                assert (front_running);
            end
            if (tr_done) begin
                assert (trellis_waiting);
            end
            if (stream_done) begin
                assert (stream_running);
            end
            assert (!(front_grant[0] && front_grant[1]));
            assert (!(trellis_grant[0] && trellis_grant[1]));
            assert (!(stream_grant[0] && stream_grant[1]));
            if (bist_done) begin
                assert (bist_state == BIST_RUN);
            end
        end
    end

endmodule
