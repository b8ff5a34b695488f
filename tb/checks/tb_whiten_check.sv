// ==========================================================================
// tb_whiten_check.sv : whitening writes against the model's words
// ==========================================================================

module tb_whiten_check (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        burst_start,
    input  logic [2:0]  burst_buffer,
    input  logic        burst_present,
    input  logic        burst_modulation,
    input  logic        burst_done,
    input  logic        fr_en,
    input  logic        fr_write,
    input  logic [7:0]  fr_addr,
    input  logic [47:0] fr_wdata,
    input  logic        param_req,
    input  logic [5:0]  param_addr,
    input  logic [63:0] param_wdata,
    input  logic        param_grant
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int MAX_BLOCKS   = 16;
    localparam int SYMBOLS      = 156;
    localparam int WORDS        = 8;
    localparam int MAX_REPORTED = 3;

    // Residual window of the covariance, whose symbols are read twice more
    localparam int RESIDUAL_FIRST = 65;
    localparam int RESIDUAL_LAST  = 86;

    // ----------------------------------------------------------------------
    // Case files
    // ----------------------------------------------------------------------
    string       case_directory = "";
    int          block_total = 0;
    logic [31:0] block_word [MAX_BLOCKS] = '{default: '1};
    logic [63:0] param_expected [MAX_BLOCKS][4][WORDS];
    logic [47:0] white_expected [MAX_BLOCKS][4][SYMBOLS];

    function automatic void fail(input string message);
        tb_checks::fail("whiten", message);
    endfunction

    function automatic bit file_exists(input string path);
        int handle;

        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    function automatic bit block_slot(input int n);
        return block_word[n][0];
    endfunction

    function automatic bit block_mod(input int n);
        return block_word[n][1];
    endfunction

    function automatic logic [3:0] block_present(input int n);
        return block_word[n][10:7];
    endfunction

    function automatic void load_param(input int n, input int b);
        string       path;
        logic [64:0] words [WORDS];

        path = $sformatf("%sparam_%0d_%0d.hex", case_directory, n, b);
        foreach (words[w]) begin
            words[w] = {1'b1, 64'h0};
        end
        if (!file_exists(path)) begin
            fail($sformatf("case file %s is missing", path));
            return;
        end
        $readmemh(path, words);
        foreach (words[w]) begin
            if (words[w][64]) begin
                fail($sformatf("case file %s holds fewer than %0d words", path, WORDS));
            end
            param_expected[n][b][w] = words[w][63:0];
        end
    endfunction

    function automatic void load_white(input int n, input int b);
        string       path;
        logic [48:0] words [SYMBOLS];

        path = $sformatf("%swhite_%0d_%0d.hex", case_directory, n, b);
        foreach (words[a]) begin
            words[a] = {1'b1, 48'h0};
        end
        if (!file_exists(path)) begin
            fail($sformatf("case file %s is missing", path));
            return;
        end
        $readmemh(path, words);
        foreach (words[a]) begin
            if (words[a][48]) begin
                fail($sformatf("case file %s holds fewer than %0d words", path, SYMBOLS));
            end
            white_expected[n][b][a] = words[a][47:0];
        end
    endfunction

    initial begin
        string test_name;
        string case_root;
        string path;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("cases=%s", case_root)) begin
            case_root = "tests/cases";
        end
        case_directory = {case_root, "/", test_name, "/"};
        path = {case_directory, "blocks.hex"};
        if (file_exists(path)) begin
            $readmemh(path, block_word);
        end
        foreach (block_word[n]) begin
            if (block_word[n][31:14] == '0 && block_total == n) begin
                block_total++;
            end
        end
        for (int n = 0; n < block_total; n++) begin
            for (int b = 0; b < 4; b++) begin
                load_param(n, b);
                if (block_present(n)[b]) begin
                    load_white(n, b);
                end
            end
        end
    end

    // ----------------------------------------------------------------------
    // Burst in work
    // ----------------------------------------------------------------------
    // Each whitening of a timeslot's burst 0 begins the next block of that
    // timeslot in the case.
    int          next_block [2] = '{0, 0};
    bit          in_burst = 1'b0;
    int          block = -1;
    logic [2:0]  buffer;
    bit          present;
    bit          modulation;
    int          reads [SYMBOLS];
    int          writes [SYMBOLS];
    int          accesses;
    int          grants;
    int          reported;

    bit          held = 1'b0;
    logic [5:0]  held_addr;
    logic [63:0] held_wdata;

    function automatic void report(input string message);
        reported++;
        if (reported <= MAX_REPORTED) begin
            fail(message);
        end
    endfunction

    function automatic int find_block(input bit slot, input int first);
        for (int n = first; n < block_total; n++) begin
            if (block_slot(n) == slot) begin
                return n;
            end
        end
        return -1;
    endfunction

    function automatic void begin_burst();
        buffer = burst_buffer;
        present = burst_present;
        modulation = burst_modulation;
        if (buffer[1:0] == 2'd0) begin
            block = find_block(buffer[2], next_block[buffer[2]]);
            next_block[buffer[2]] = (block < 0) ? block_total : block + 1;
        end
        in_burst = 1'b1;
        accesses = 0;
        grants = 0;
        reported = 0;
        foreach (reads[a]) begin
            reads[a] = 0;
            writes[a] = 0;
        end
        if (block < 0) begin
            report($sformatf("buffer %0d is whitened, but the case holds no further block of timeslot %0d",
                             buffer, buffer[2]));
        end else if (present != block_present(block)[buffer[1:0]] || modulation != block_mod(block)) begin
            report($sformatf("buffer %0d of block %0d starts with present %0d and modulation %0d, expected %0d and %0d",
                             buffer, block, present, modulation, block_present(block)[buffer[1:0]],
                             block_mod(block)));
        end
    endfunction

    function automatic void sample_write(input logic [7:0] address, input logic [47:0] data);
        int tap_base;
        int tap_count;
        int tap;

        tap_base = modulation ? 161 : 156;
        tap_count = modulation ? 3 : 5;
        if (address < SYMBOLS) begin
            writes[address]++;
            if (reads[address] < 2) begin
                report($sformatf("buffer %0d symbol %0d written after %0d reads, before both branches were read",
                                 buffer, address, reads[address]));
            end
            if (block >= 0 && data !== white_expected[block][buffer[1:0]][address]) begin
                report($sformatf("block %0d buffer %0d symbol %0d written as %h, expected %h", block, buffer,
                                 address, data, white_expected[block][buffer[1:0]][address]));
            end
        end else begin
            tap = int'(address) - tap_base;
            if (tap < 0 || tap >= tap_count) begin
                report($sformatf("buffer %0d written at address %0d, outside the symbols and the taps",
                                 buffer, address));
            end else if (block >= 0 && data !== param_expected[block][buffer[1:0]][1 + tap][47:0]) begin
                report($sformatf("block %0d buffer %0d tap %0d written as %h, expected %h", block, buffer, tap,
                                 data, param_expected[block][buffer[1:0]][1 + tap][47:0]));
            end
        end
    endfunction

    function automatic void parameter_write(input logic [5:0] address, input logic [63:0] data);
        if (grants >= WORDS) begin
            report($sformatf("buffer %0d: parameter write %0d to word %0d, beyond the eight words of a burst",
                             buffer, grants + 1, address));
        end else if (address != {buffer, 3'(grants)}) begin
            report($sformatf("buffer %0d: parameter write %0d went to word %0d, expected %0d",
                             buffer, grants + 1, address, {buffer, 3'(grants)}));
        end else if (block >= 0 && data !== param_expected[block][buffer[1:0]][grants]) begin
            report($sformatf("block %0d buffer %0d parameter word %0d written as %h, expected %h", block,
                             buffer, grants, data, param_expected[block][buffer[1:0]][grants]));
        end
        grants++;
    endfunction

    function automatic void end_burst();
        in_burst = 1'b0;
        $display("whiten check: block %0d buffer %0d, %0d sample accesses and %0d parameter writes compared",
                 block, buffer, accesses, grants);
        if (grants != WORDS) begin
            report($sformatf("buffer %0d: %0d parameter writes, expected %0d", buffer, grants, WORDS));
        end
        if (!present) begin
            if (accesses != 0) begin
                report($sformatf("buffer %0d of a missing burst: %0d sample accesses, expected none",
                                 buffer, accesses));
            end
            return;
        end
        for (int a = 0; a < SYMBOLS; a++) begin
            if (writes[a] != 1) begin
                report($sformatf("buffer %0d symbol %0d written %0d times, expected once", buffer, a, writes[a]));
            end
            if (reads[a] != ((a >= RESIDUAL_FIRST && a <= RESIDUAL_LAST) ? 4 : 2)) begin
                report($sformatf("buffer %0d symbol %0d read %0d times, expected %0d", buffer, a, reads[a],
                                 (a >= RESIDUAL_FIRST && a <= RESIDUAL_LAST) ? 4 : 2));
            end
        end
    endfunction

    // ----------------------------------------------------------------------
    // Checks
    // ----------------------------------------------------------------------
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_burst = 1'b0;
            held = 1'b0;
        end else begin
            // A request that was not granted must stay, unchanged
            if (held && (!param_req || param_addr != held_addr || param_wdata !== held_wdata)) begin
                fail($sformatf("parameter request for word %0d changed before its grant", held_addr));
            end
            held = param_req && !param_grant;
            held_addr = param_addr;
            held_wdata = param_wdata;

            if (in_burst) begin
                if (fr_en) begin
                    accesses++;
                    if (fr_write) begin
                        sample_write(fr_addr, fr_wdata);
                    end else if (fr_addr < SYMBOLS) begin
                        reads[fr_addr]++;
                    end
                end
                if (param_req && param_grant) begin
                    parameter_write(param_addr, param_wdata);
                end
                if (burst_done) begin
                    end_burst();
                end
            end else if (param_req && param_grant) begin
                fail($sformatf("parameter word %0d written while no burst is whitened", param_addr));
            end

            if (burst_start) begin
                if (in_burst) begin
                    fail($sformatf("whitening of buffer %0d started while buffer %0d is in work", burst_buffer, buffer));
                end
                begin_burst();
            end
        end
    end

endmodule
