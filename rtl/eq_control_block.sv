// ==========================================================================
// eq_control_block.sv : radio block state of one timeslot
// ==========================================================================

module eq_control_block #(
    parameter logic SLOT = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,

    // Settings, read at block start or timer start
    input  logic [1:0]  iterations,
    input  logic [2:0]  tsc,
    input  logic [23:0] dec_timeout,
    input  logic [23:0] block_wait,

    // Buffers of this timeslot
    input  logic [3:0]  captured_free,
    input  logic        capture_done,
    input  logic        overrun,
    input  logic        inhibit,
    input  logic        drop,

    // Block start
    output logic [2:0]  start_erasures,
    output logic        active,
    output logic [3:0]  present,
    output logic [2:0]  block_tsc,

    // Estimator and whitening
    output logic        front_request,
    input  logic        front_grant,
    input  logic        front_done,
    input  logic        front_modulation,

    // Trellis
    output logic        trellis_request,
    input  logic        trellis_grant,
    input  logic        pass_done,

    // Extrinsic transfer
    output logic        stream_request,
    input  logic        stream_grant,
    input  logic        stream_done,

    // Decoder return
    output logic        await_valid,
    input  logic        return_started,
    input  logic        return_done,
    input  logic        return_ok,
    output logic        returning,
    output logic        stalled,

    // Pass state
    output logic [1:0]  pass,
    output logic        final_pass,
    output logic        modulation,
    output logic        apriori_valid,
    output logic [7:0]  tag,
    output logic [8:0]  words,
    output logic        finish,
    output logic        timeout
);

    typedef enum logic [2:0] {
        IDLE       = 3'd0,
        FRONT_WAIT = 3'd1,
        FRONT      = 3'd2,
        READY      = 3'd3,
        PASS       = 3'd4,
        SEND_WAIT  = 3'd5,
        SEND       = 3'd6,
        AWAIT      = 3'd7
    } block_state_t;

    block_state_t state;
    logic [1:0]   last_pass;
    logic [3:0]   block_count;
    logic [3:0]   block_number;
    logic         cut;
    logic         ended;
    logic [23:0]  wait_timer;
    logic [23:0]  return_timer;
    logic         return_active;
    logic         return_expired;
    logic [2:0]   missing;
    logic         start;

    // Block start
    // Every captured burst reloads the wait, so a timer at zero with
    // captured bursts means BLOCK_WAIT has passed since the last of them.
    assign start = (state == IDLE) && !inhibit && (|captured_free)
                 && (captured_free[3] || (wait_timer == 24'd0) || cut);

    assign missing = 3'd4 - 3'({2'd0, captured_free[0]} + {2'd0, captured_free[1]}
                             + {2'd0, captured_free[2]} + {2'd0, captured_free[3]});
    assign start_erasures = start ? missing : 3'd0;

    // Waiting for the rest of the block
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_timer <= '0;
        end else if (capture_done) begin
            wait_timer <= block_wait;
        end else if (wait_timer != 24'd0) begin
            wait_timer <= wait_timer - 24'd1;
        end
    end

    // Overrun cut
    // A cut block starts no further pass. An overrun that finds the
    // timeslot idle starts the block at once, with its first pass only.
    // The overrun arrives a cycle after its burst start was framed, so one
    // framed in the cycle of a block end belongs to the ended block.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cut <= 1'b0;
            ended <= 1'b0;
        end else begin
            ended <= finish;
            if (drop || finish) begin
                cut <= 1'b0;
            end else if (overrun && !ended) begin
                cut <= 1'b1;
            end
        end
    end

    // Decoder wait
    // One timer covers the wait for the first word of the return and then
    // the return itself. A return that starts in the cycle of the time-out
    // still counts.
    assign return_expired = (state == AWAIT) && !return_active && !return_started
                          && (return_timer == 24'd0);

    // Stalled return
    // The timer is loaded with return_started, a cycle after the LLR bank
    // matched the first word, so the first late word reaches the bank at a
    // count of one. The block ends in that cycle as on a time-out. With
    // DEC_TIMEOUT at zero that cycle is the one of return_started itself,
    // in which the value is loaded.
    assign stalled = (state == AWAIT) && !return_done
                   && ((return_active && (return_timer[23:1] == 23'd0))
                       || (return_started && (dec_timeout == 24'd0)));

    assign timeout = return_expired || stalled;
    assign returning = return_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_timer <= '0;
            return_active <= 1'b0;
        end else begin
            if (((state == SEND) && stream_done) || ((state == AWAIT) && return_started)) begin
                return_timer <= dec_timeout;
            end else if (return_timer != 24'd0) begin
                return_timer <= return_timer - 24'd1;
            end

            if ((state != AWAIT) || return_done || stalled) begin
                return_active <= 1'b0;
            end else if (return_started) begin
                return_active <= 1'b1;
            end
        end
    end

    // Block state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            pass <= '0;
            last_pass <= '0;
            present <= '0;
            block_tsc <= '0;
            block_count <= '0;
            block_number <= '0;
            modulation <= 1'b0;
            apriori_valid <= 1'b0;
        end else if (drop) begin
            state <= IDLE;
            present <= '0;
            apriori_valid <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= FRONT_WAIT;
                        pass <= 2'd0;
                        last_pass <= iterations;
                        present <= captured_free;
                        block_tsc <= tsc;
                        block_number <= block_count;
                        block_count <= block_count + 4'd1;
                        apriori_valid <= 1'b0;
                    end
                end

                FRONT_WAIT: begin
                    if (front_grant) begin
                        state <= FRONT;
                    end
                end

                FRONT: begin
                    if (front_done) begin
                        state <= READY;
                        modulation <= front_modulation;
                    end
                end

                READY: begin
                    if (cut && (pass != 2'd0)) begin
                        state <= IDLE;
                        present <= '0;
                    end else if (trellis_grant) begin
                        state <= PASS;
                    end
                end

                PASS: begin
                    if (pass_done) begin
                        state <= SEND_WAIT;
                    end
                end

                SEND_WAIT: begin
                    if (stream_grant) begin
                        state <= SEND;
                        apriori_valid <= 1'b0;
                    end
                end

                SEND: begin
                    if (stream_done) begin
                        if (final_pass) begin
                            state <= IDLE;
                            present <= '0;
                        end else begin
                            state <= AWAIT;
                        end
                    end
                end

                AWAIT: begin
                    if (timeout) begin
                        state <= IDLE;
                        present <= '0;
                    end else if (return_done) begin
                        apriori_valid <= return_ok;
                        if (cut) begin
                            state <= IDLE;
                            present <= '0;
                        end else begin
                            state <= READY;
                            pass <= pass + 2'd1;
                        end
                    end
                end
            endcase
        end
    end

    // Block end
    always_comb begin
        finish = 1'b0;
        if (!drop) begin
            case (state)
                READY:   finish = cut && (pass != 2'd0);
                SEND:    finish = stream_done && final_pass;
                AWAIT:   finish = timeout || (return_done && cut);
                default: finish = 1'b0;
            endcase
        end
    end

    // Outputs
    assign active = (state != IDLE);
    assign front_request = (state == FRONT_WAIT);
    assign trellis_request = (state == READY) && !(cut && (pass != 2'd0));
    assign stream_request = (state == SEND_WAIT);
    assign final_pass = (pass == last_pass);
    assign tag = {1'b0, block_number, pass, SLOT};
    assign words = modulation ? 9'd348 : 9'd116;

    // Awaited tag
    // The LLR bank matches a first word a cycle before return_started
    // reaches the block, so the wait must close in the cycle in which it
    // ends. Otherwise a first word in that cycle would be written.
    assign await_valid = (state == AWAIT) && !timeout && !return_done;

    // Hazards
    always_ff @(posedge clk) begin
        if (rst_n) begin
            if (front_done) begin
                assert (state == FRONT);
            end
            if (pass_done) begin
                assert (state == PASS);
            end
            if (stream_done) begin
                assert (state == SEND);
            end
        end
    end

endmodule
