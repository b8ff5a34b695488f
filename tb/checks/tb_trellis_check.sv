// ==========================================================================
// tb_trellis_check.sv : sample register of each recursion between steps
// ==========================================================================

module tb_trellis_check #(
    parameter int READ_LATENCY = 2
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               tr_en,
    input  logic               request_rec,
    input  logic [47:0]        tr_rdata,
    input  logic               issuing,
    input  logic               current,
    input  logic signed [11:0] sample [2][4]
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int MAX_REPORTED = 3;

    // A step is a run of issue cycles of one recursion, since the scheduler
    // keeps a gap after every step. The word read for a step must reach the
    // recursion's register after the last issue cycle of its previous step
    // and before its own first one, and stay there for the whole step.
    longint      cycle = 0;
    longint      due [2];
    longint      loaded [2];
    longint      last_issue [2];
    int          requests [2];
    bit          waiting [2];
    bit          known [2];
    logic [47:0] word [2];
    bit          was_issuing [2];
    int          reported = 0;

    function automatic void fail(input string message);
        reported++;
        if (reported <= MAX_REPORTED) begin
            tb_checks::fail("trellis sample", message);
        end
    endfunction

    function automatic string name(input int r);
        return (r == 0) ? "forward" : "backward";
    endfunction

    function automatic logic [47:0] held(input int r);
        return {sample[r][3], sample[r][2], sample[r][1], sample[r][0]};
    endfunction

    function automatic void clear();
        for (int r = 0; r < 2; r++) begin
            waiting[r] = 1'b0;
            known[r] = 1'b0;
            requests[r] = 0;
            last_issue[r] = -1;
            loaded[r] = -1;
            was_issuing[r] = 1'b0;
        end
    endfunction

    initial begin
        clear();
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear();
        end else begin
            for (int r = 0; r < 2; r++) begin
                if (issuing && current == 1'(r)) begin
                    if (!was_issuing[r]) begin
                        if (requests[r] != 1) begin
                            fail($sformatf("%s step starts after %0d sample reads since its previous step, expected 1",
                                           name(r), requests[r]));
                        end
                        if (waiting[r] || !known[r]) begin
                            fail($sformatf("%s step starts before its sample word has arrived", name(r)));
                        end else if (loaded[r] < last_issue[r]) begin
                            fail($sformatf("%s sample word arrived in cycle %0d, before the last issue of the previous step in cycle %0d",
                                           name(r), loaded[r], last_issue[r]));
                        end
                        requests[r] = 0;
                    end
                    if (known[r] && !waiting[r] && held(r) !== word[r]) begin
                        fail($sformatf("%s step reads sample %h, but the word read for it is %h",
                                       name(r), held(r), word[r]));
                    end
                    last_issue[r] = cycle;
                    was_issuing[r] = 1'b1;
                end else begin
                    was_issuing[r] = 1'b0;
                end
            end

            // Read data is valid READ_LATENCY cycles after the read, and the
            // register takes it at the end of that cycle.
            for (int r = 0; r < 2; r++) begin
                if (waiting[r] && cycle == due[r]) begin
                    word[r] = tr_rdata;
                    waiting[r] = 1'b0;
                    known[r] = 1'b1;
                    loaded[r] = cycle;
                end
            end

            if (tr_en) begin
                if (waiting[request_rec]) begin
                    fail($sformatf("second %s sample read while the first is in flight", name(request_rec)));
                end
                if (was_issuing[request_rec]) begin
                    fail($sformatf("%s sample read in the cycle of an issue of its own step", name(request_rec)));
                end
                requests[request_rec]++;
                due[request_rec] = cycle + READ_LATENCY;
                waiting[request_rec] = 1'b1;
            end
            cycle++;
        end
    end

endmodule
