// ==========================================================================
// tb_decoder.sv : decoder stand-in and extrinsic stream checker
// ==========================================================================

module tb_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ext_valid,
    output logic        ext_ready,
    input  logic [31:0] ext_data,
    input  logic        ext_last,
    input  logic [7:0]  ext_tag,
    output logic        apr_valid,
    input  logic        apr_ready,
    output logic [31:0] apr_data,
    output logic        apr_last,
    output logic [7:0]  apr_tag
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int MAX_BLOCKS   = 16;
    localparam int MAX_PASSES   = 4;
    localparam int MAX_WORDS    = 348;
    localparam int QUEUE_DEPTH  = 8;
    localparam int MAX_REPORTED = 3;

    localparam int READY_ALWAYS  = 0;
    localparam int READY_RANDOM  = 1;
    localparam int READY_STRETCH = 2;

    localparam int RETURN_ANSWER = 0;
    localparam int RETURN_SILENT = 1;
    localparam realtime DRIVE_NS = 1.0;

    int          errors = 0;
    longint      cycle = 0;
    logic [31:0] random_state = 32'h6d2b_79f5;

    // ----------------------------------------------------------------------
    // Case description
    // ----------------------------------------------------------------------
    string       case_directory = "";
    int          block_total = 0;
    logic [31:0] block_word [MAX_BLOCKS] = '{default: '1};

    // ----------------------------------------------------------------------
    // Block state
    // ----------------------------------------------------------------------
    bit     armed            [MAX_BLOCKS] = '{default: 1'b0};
    int     tag_count        [MAX_BLOCKS] = '{default: 0};
    int     return_mode      [MAX_BLOCKS] = '{default: RETURN_ANSWER};
    int     received         [MAX_BLOCKS] = '{default: 0};
    int     return_length    [MAX_BLOCKS] = '{default: 0};
    int     expected_pass    [MAX_BLOCKS][MAX_PASSES] = '{default: '{0, 1, 2, 3}};
    longint first_word_cycle [MAX_BLOCKS][MAX_PASSES] = '{default: '{default: -1}};
    longint return_end_cycle [MAX_BLOCKS][MAX_PASSES] = '{default: '{default: -1}};
    longint final_word_cycle [MAX_BLOCKS][MAX_PASSES] = '{default: '{default: -1}};
    int     transfer_order   [MAX_BLOCKS][MAX_PASSES] = '{default: '{default: -1}};
    longint return_first     [MAX_BLOCKS][MAX_PASSES] = '{default: '{default: -1}};
    longint return_last      [MAX_BLOCKS][MAX_PASSES] = '{default: '{default: -1}};

    // Answers of one block: passes answered, and per pass a fixed delay
    // (-1 for the stream policy) and one word held back to a given cycle
    int     answer_passes    [MAX_BLOCKS] = '{default: MAX_PASSES};
    int     answer_delay     [MAX_BLOCKS][MAX_PASSES] = '{default: '{default: -1}};
    int     answer_pause_at  [MAX_BLOCKS][MAX_PASSES] = '{default: '{default: 0}};
    int     answer_pause     [MAX_BLOCKS][MAX_PASSES] = '{default: '{default: 0}};

    // ----------------------------------------------------------------------
    // Stream policies
    // ----------------------------------------------------------------------
    int ready_mode = READY_ALWAYS;
    int ready_percent = 100;
    int return_delay_min = 0;
    int return_delay_max = 0;
    int pair_wait = 0;
    int apr_gap_percent = 0;

    // ----------------------------------------------------------------------
    // Transfer in progress
    // ----------------------------------------------------------------------
    bit          in_transfer = 1'b0;
    bit          transfer_checked = 1'b0;
    bit          transfer_abort = 1'b0;
    int          transfer_block = -1;
    int          transfer_pass = 0;
    int          transfer_length = 0;
    int          transfer_words = 0;
    int          transfer_mismatches = 0;
    logic [7:0]  transfer_tag = '0;
    longint      offer_cycle = -1;
    logic [32:0] expected_word [MAX_WORDS];
    int          transfers_seen = 0;

    bit          held = 1'b0;
    logic [31:0] held_data = '0;
    logic        held_last = 1'b0;
    logic [7:0]  held_tag = '0;

    bit          abort_expected = 1'b0;
    logic [7:0]  abort_tag = '0;
    int          aborts_seen = 0;
    longint      abort_cycle = -1;
    longint      abort_offered = -1;

    int          stretch_left = 0;
    bit          stretch_high = 1'b1;

    // Holds of dec_ext_ready
    // The last word of the transfer with hold_tag waits until hold_until_ns,
    // and every word waits until stall_until_ns.
    bit          hold_armed = 1'b0;
    logic [7:0]  hold_tag = '0;
    realtime     hold_until_ns = 0.0;
    realtime     hold_taken_ns = -1.0;
    realtime     stall_until_ns = 0.0;

    // ----------------------------------------------------------------------
    // Return queue and return in progress
    // ----------------------------------------------------------------------
    int          queue_size = 0;
    int          queue_block    [QUEUE_DEPTH];
    int          queue_pass     [QUEUE_DEPTH];
    logic [7:0]  queue_tag      [QUEUE_DEPTH];
    int          queue_words    [QUEUE_DEPTH];
    bit          queue_ends     [QUEUE_DEPTH];
    longint      queue_due      [QUEUE_DEPTH];
    int          queue_pause_at [QUEUE_DEPTH];
    int          queue_pause    [QUEUE_DEPTH];
    bit          queue_follow   [QUEUE_DEPTH];

    bit          return_busy = 1'b0;
    int          return_words = 0;
    longint      return_start_cycle = -1;
    longint      return_last_cycle = -1;
    int          returns_sent = 0;
    int          returns_out_of_order = 0;
    logic [32:0] return_word [MAX_WORDS];

    function automatic void fail(input string message);
        errors++;
        $display("BENCH FAIL [decoder] %0.1f ns: %s", $realtime, message);
    endfunction

    function automatic int unsigned random_below(input int unsigned limit);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state % limit;
    endfunction

    // ----------------------------------------------------------------------
    // Block descriptor fields
    // ----------------------------------------------------------------------
    function automatic logic block_slot(input int n);
        return block_word[n][0];
    endfunction

    function automatic logic block_mod(input int n);
        return block_word[n][1];
    endfunction

    function automatic logic [2:0] block_tsc(input int n);
        return block_word[n][4:2];
    endfunction

    function automatic int block_iterations(input int n);
        return int'(block_word[n][6:5]);
    endfunction

    function automatic logic [3:0] block_present(input int n);
        return block_word[n][10:7];
    endfunction

    function automatic int block_transfers(input int n);
        return int'(block_word[n][13:11]);
    endfunction

    // An overrun ends a block after the pass in work
    function automatic void limit_transfers(input int n, input int count);
        if (count < block_transfers(n)) begin
            block_word[n][13:11] = 3'(count);
        end
    endfunction

    function automatic int block_length(input int n);
        return block_mod(n) ? 348 : 116;
    endfunction

    function automatic logic [7:0] block_tag(input int n, input int pass);
        return {1'b0, 4'(tag_count[n]), 2'(pass), block_slot(n)};
    endfunction

    // ----------------------------------------------------------------------
    // Case files
    // ----------------------------------------------------------------------
    function automatic bit file_exists(input string path);
        int handle;

        handle = $fopen(path, "r");
        if (handle == 0) begin
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    function automatic void load_case(input string directory);
        string path;

        case_directory = directory;
        path = {directory, "blocks.hex"};
        block_total = 0;
        if (!file_exists(path)) begin
            fail($sformatf("case file %s is missing", path));
            return;
        end
        $readmemh(path, block_word);
        foreach (block_word[n]) begin
            if (block_word[n][31:14] == '0 && block_total == n) begin
                block_total++;
            end
        end
        for (int n = 0; n < block_total; n++) begin
            $display("case block %0d: timeslot %0d, %s, TSC %0d, iterations %0d, present 0x%1x, transfers %0d",
                     n, block_slot(n), block_mod(n) ? "8PSK" : "GMSK", block_tsc(n),
                     block_iterations(n), block_present(n), block_transfers(n));
        end
    endfunction

    // Bit 32 marks a word that the file did not fill.
    function automatic bit load_words(input string path, input int length, output logic [32:0] words [MAX_WORDS]);
        int count;

        foreach (words[i]) begin
            words[i] = {1'b1, 32'h0};
        end
        if (!file_exists(path)) begin
            fail($sformatf("case file %s is missing", path));
            return 1'b0;
        end
        $readmemh(path, words);
        count = 0;
        foreach (words[i]) begin
            if (!words[i][32]) begin
                count++;
            end
        end
        if (count != length) begin
            fail($sformatf("case file %s holds %0d words, expected %0d", path, count, length));
            return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic string ext_path(input int n, input int pass);
        return $sformatf("%sext_%0d_%0d.hex", case_directory, n, pass);
    endfunction

    function automatic string apr_path(input int n, input int pass);
        return $sformatf("%sapr_%0d_%0d.hex", case_directory, n, pass);
    endfunction

    // ----------------------------------------------------------------------
    // Set-up from the top
    // ----------------------------------------------------------------------
    function automatic void arm(input int n, input int count, input int mode);
        armed[n] = 1'b1;
        tag_count[n] = count;
        return_mode[n] = mode;
        received[n] = 0;
    endfunction

    function automatic void expect_abort(input logic [7:0] tag);
        abort_expected = 1'b1;
        abort_tag = tag;
    endfunction

    function automatic void hold_last_word(input logic [7:0] tag, input realtime until_ns);
        hold_armed = 1'b1;
        hold_tag = tag;
        hold_until_ns = until_ns;
        hold_taken_ns = -1.0;
    endfunction

    // A block of -1 sends a counting pattern. A return that does not end
    // leaves dec_apr_last low on its final word. Word pause_at waits so that
    // it is taken pause cycles after the first word, and a follower starts
    // in the cycle after the last word of the return before it.
    function automatic void queue_return(input int n, input int pass, input logic [7:0] tag,
                                         input int delay, input int words, input bit ends,
                                         input int pause_at = 0, input int pause = 0,
                                         input bit follow = 1'b0);
        if (queue_size == QUEUE_DEPTH) begin
            fail("return queue overflow");
            return;
        end
        queue_block[queue_size] = n;
        queue_pass[queue_size] = pass;
        queue_tag[queue_size] = tag;
        queue_words[queue_size] = words;
        queue_ends[queue_size] = ends;
        queue_due[queue_size] = cycle + longint'(delay);
        queue_pause_at[queue_size] = pause_at;
        queue_pause[queue_size] = pause;
        queue_follow[queue_size] = follow;
        queue_size++;
    endfunction

    // ----------------------------------------------------------------------
    // Extrinsic stream
    // ----------------------------------------------------------------------
    function automatic int find_block(input logic [7:0] tag);
        int found;

        found = -1;
        for (int n = 0; n < block_total; n++) begin
            if (armed[n] && block_slot(n) == tag[0] && 4'(tag_count[n]) == tag[6:3]) begin
                if (found < 0 || received[n] < block_transfers(n)) begin
                    found = n;
                end
            end
        end
        return found;
    endfunction

    function automatic void start_transfer();
        int n;
        int pass;

        in_transfer = 1'b1;
        transfer_tag = ext_tag;
        transfer_words = 0;
        transfer_mismatches = 0;
        transfer_checked = 1'b0;
        transfer_block = -1;
        transfer_abort = ext_tag[7];
        transfer_length = 0;
        pass = int'(ext_tag[2:1]);
        transfer_pass = pass;

        if (ext_tag[7]) begin
            transfer_length = 1;
            abort_offered = offer_cycle;
            if (!abort_expected) begin
                fail($sformatf("abort transfer with tag 0x%02x where none was expected", ext_tag));
            end else if (ext_tag !== abort_tag) begin
                fail($sformatf("abort transfer carries tag 0x%02x, expected 0x%02x", ext_tag, abort_tag));
            end
            abort_expected = 1'b0;
            return;
        end

        n = find_block(ext_tag);
        if (n < 0) begin
            fail($sformatf("unexpected transfer with tag 0x%02x (timeslot %0d, pass %0d, block count %0d): no block in work has this tag",
                           ext_tag, ext_tag[0], pass, ext_tag[6:3]));
            return;
        end

        transfer_block = n;
        transfer_length = block_length(n);
        if (received[n] >= block_transfers(n)) begin
            fail($sformatf("block %0d gave an extra transfer (tag 0x%02x) after its %0d expected transfers",
                           n, ext_tag, block_transfers(n)));
            return;
        end
        if (pass != received[n]) begin
            fail($sformatf("block %0d: transfer for pass %0d arrived, pass %0d was expected next",
                           n, pass, received[n]));
        end
        if (pass < block_transfers(n)) begin
            transfer_checked = load_words(ext_path(n, expected_pass[n][pass]), transfer_length, expected_word);
            first_word_cycle[n][pass] = offer_cycle;
        end
    endfunction

    function automatic void end_transfer();
        int n;
        int delay;

        n = transfer_block;
        transfers_seen++;
        if (transfer_length > 0 && transfer_words != transfer_length) begin
            fail($sformatf("transfer with tag 0x%02x ended after %0d words, expected %0d",
                           transfer_tag, transfer_words, transfer_length));
        end
        if (transfer_mismatches > MAX_REPORTED) begin
            fail($sformatf("transfer with tag 0x%02x: %0d of %0d words differ from %s in all",
                           transfer_tag, transfer_mismatches, transfer_length,
                           ext_path(n, expected_pass[n][transfer_pass])));
        end

        if (hold_armed && transfer_tag == hold_tag) begin
            hold_armed = 1'b0;
            hold_taken_ns = $realtime;
        end
        if (transfer_abort) begin
            aborts_seen++;
            abort_cycle = cycle;
        end else if (n >= 0) begin
            received[n] = transfer_pass + 1;
            final_word_cycle[n][transfer_pass] = cycle;
            transfer_order[n][transfer_pass] = transfers_seen;
            $display("transfer block %0d pass %0d tag 0x%02x: %0d words, %0d mismatches, cycles %0d to %0d",
                     n, transfer_pass, transfer_tag, transfer_words, transfer_mismatches,
                     first_word_cycle[n][transfer_pass], cycle);
            if (transfer_pass < block_iterations(n) && transfer_pass < answer_passes[n]
                && return_mode[n] == RETURN_ANSWER) begin
                delay = answer_delay[n][transfer_pass];
                if (delay < 0) begin
                    delay = return_delay_min + int'(random_below(return_delay_max - return_delay_min + 1));
                end
                queue_return(n, transfer_pass, transfer_tag, delay,
                             (return_length[n] > 0) ? return_length[n] : block_length(n), 1'b1,
                             answer_pause_at[n][transfer_pass], answer_pause[n][transfer_pass]);
            end
        end
        in_transfer = 1'b0;
        offer_cycle = -1;
    endfunction

    function automatic void take_word();
        if (!in_transfer) begin
            start_transfer();
        end else if (ext_tag !== transfer_tag) begin
            fail($sformatf("dec_ext_tag changed from 0x%02x to 0x%02x at word %0d of a transfer",
                           transfer_tag, ext_tag, transfer_words));
        end

        if (transfer_abort && ext_data !== 32'h0) begin
            fail($sformatf("abort transfer carries data 0x%08x, expected 0", ext_data));
        end
        if (transfer_checked && transfer_words < transfer_length) begin
            if (ext_data !== expected_word[transfer_words][31:0]) begin
                if (transfer_mismatches < MAX_REPORTED) begin
                    fail($sformatf("block %0d pass %0d word %0d: dec_ext_data 0x%08x, model 0x%08x",
                                   transfer_block, transfer_pass, transfer_words, ext_data,
                                   expected_word[transfer_words][31:0]));
                end
                transfer_mismatches++;
            end
        end

        transfer_words++;
        if (ext_last) begin
            end_transfer();
        end else if (transfer_length > 0 && transfer_words == transfer_length) begin
            fail($sformatf("transfer with tag 0x%02x: dec_ext_last low on word %0d, its final word",
                           transfer_tag, transfer_words - 1));
        end
    endfunction

    function automatic logic next_ready();
        if ($realtime < stall_until_ns) begin
            return 1'b0;
        end
        if (hold_armed && in_transfer && transfer_tag == hold_tag
            && transfer_words == transfer_length - 1 && $realtime < hold_until_ns) begin
            return 1'b0;
        end
        case (ready_mode)
            READY_RANDOM: begin
                return random_below(100) < ready_percent;
            end
            READY_STRETCH: begin
                if (stretch_left == 0) begin
                    stretch_high = !stretch_high;
                    stretch_left = stretch_high ? 20 + int'(random_below(300)) : 20 + int'(random_below(600));
                end
                stretch_left--;
                return stretch_high;
            end
            default: begin
                return 1'b1;
            end
        endcase
    endfunction

    initial begin
        ext_ready = 1'b0;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst_n) begin
            if (in_transfer) begin
                $display("note: transfer with tag 0x%02x cut by rst_core_n after %0d words",
                         transfer_tag, transfer_words);
            end
            in_transfer = 1'b0;
            held = 1'b0;
            offer_cycle = -1;
        end else begin
            if (held) begin
                if (!ext_valid) begin
                    fail($sformatf("dec_ext_valid fell before ready took the word (tag 0x%02x)", held_tag));
                end else if (ext_data !== held_data || ext_last !== held_last || ext_tag !== held_tag) begin
                    fail($sformatf("dec_ext_ outputs changed while the word waited for dec_ext_ready (tag 0x%02x)",
                                   held_tag));
                end
            end
            if (ext_valid && !in_transfer && offer_cycle < 0) begin
                offer_cycle = cycle;
            end
            if (ext_valid && ext_ready) begin
                take_word();
            end
            held = ext_valid && !ext_ready;
            held_data = ext_data;
            held_last = ext_last;
            held_tag = ext_tag;
        end
        ext_ready <= #DRIVE_NS next_ready();
    end

    // ----------------------------------------------------------------------
    // A priori stream
    // ----------------------------------------------------------------------
    // With pair_wait set, returns wait until all queued ones are due, or
    // until the oldest has waited pair_wait cycles more, and the latest
    // return that is due goes first.
    function automatic int pick_due();
        int chosen;

        chosen = -1;
        if (pair_wait > 0 && queue_size > 0 && cycle < queue_due[0] + longint'(pair_wait)) begin
            for (int i = 0; i < queue_size; i++) begin
                if (queue_due[i] > cycle) begin
                    return -1;
                end
            end
            if (queue_size == 1) begin
                return -1;
            end
        end
        for (int i = 0; i < queue_size; i++) begin
            if (queue_due[i] <= cycle) begin
                chosen = i;
                if (pair_wait == 0) begin
                    break;
                end
            end
        end
        if (chosen > 0) begin
            returns_out_of_order++;
        end
        return chosen;
    endfunction

    task automatic send_return(input int n, input int pass, input logic [7:0] tag, input int words,
                               input bit ends, input int pause_at, input int pause, input bit follow);
        int length;

        if (n >= 0) begin
            length = block_length(n);
            if (!load_words(apr_path(n, pass), length, return_word)) begin
                return;
            end
        end else begin
            length = words;
            foreach (return_word[i]) begin
                return_word[i] = {1'b0, 32'(i * 32'h0101_0101 + 32'h0403_0201)};
            end
        end

        return_busy = 1'b1;
        return_words = 0;
        for (int i = 0; i < words; i++) begin
            if (i > 0 && i == pause_at && pause > 0) begin
                apr_valid <= #DRIVE_NS 1'b0;
                apr_last <= #DRIVE_NS 1'b0;
                while (rst_n && cycle < return_start_cycle + longint'(pause) - 1) begin
                    @(posedge clk);
                end
                if (!rst_n) begin
                    break;
                end
            end else if (i > 0 && apr_gap_percent > 0 && random_below(100) < apr_gap_percent) begin
                apr_valid <= #DRIVE_NS 1'b0;
                apr_last <= #DRIVE_NS 1'b0;
                repeat (1 + random_below(4)) @(posedge clk);
                if (!rst_n) begin
                    break;
                end
            end
            apr_valid <= #DRIVE_NS 1'b1;
            apr_data <= #DRIVE_NS return_word[i][31:0];
            apr_last <= #DRIVE_NS ends && (i == words - 1);
            apr_tag <= #DRIVE_NS tag;
            do begin
                @(posedge clk);
            end while (rst_n && !apr_ready);
            if (!rst_n) begin
                break;
            end
            if (return_words == 0) begin
                if (follow && cycle != return_last_cycle + 1) begin
                    fail($sformatf("return tag 0x%02x began in cycle %0d, not in the cycle after the last word (%0d) of the one before",
                                   tag, cycle, return_last_cycle));
                end
                return_start_cycle = cycle;
                if (n >= 0) begin
                    return_first[n][pass] = cycle;
                end
            end
            return_last_cycle = cycle;
            if (n >= 0) begin
                return_last[n][pass] = cycle;
            end
            return_words++;
        end
        apr_valid <= #DRIVE_NS 1'b0;
        apr_last <= #DRIVE_NS 1'b0;

        if (rst_n) begin
            returns_sent++;
            if (n >= 0 && words == length) begin
                return_end_cycle[n][pass] = cycle;
            end
            $display("return tag 0x%02x: %0d of %0d words sent, cycle %0d", tag, return_words, length, cycle);
        end
        return_busy = 1'b0;
    endtask

    task automatic send_entry(input int chosen);
        int         n;
        int         pass;
        int         words;
        bit         ends;
        int         pause_at;
        int         pause;
        bit         follow;
        logic [7:0] tag;

        n = queue_block[chosen];
        pass = queue_pass[chosen];
        tag = queue_tag[chosen];
        words = queue_words[chosen];
        ends = queue_ends[chosen];
        pause_at = queue_pause_at[chosen];
        pause = queue_pause[chosen];
        follow = queue_follow[chosen];
        for (int i = chosen; i < queue_size - 1; i++) begin
            queue_block[i] = queue_block[i + 1];
            queue_pass[i] = queue_pass[i + 1];
            queue_tag[i] = queue_tag[i + 1];
            queue_words[i] = queue_words[i + 1];
            queue_ends[i] = queue_ends[i + 1];
            queue_due[i] = queue_due[i + 1];
            queue_pause_at[i] = queue_pause_at[i + 1];
            queue_pause[i] = queue_pause[i + 1];
            queue_follow[i] = queue_follow[i + 1];
        end
        queue_size--;
        send_return(n, pass, tag, words, ends, pause_at, pause, follow);
    endtask

    initial begin
        int chosen;

        apr_valid = 1'b0;
        apr_data = '0;
        apr_last = 1'b0;
        apr_tag = '0;
        forever begin
            @(posedge clk);
            if (!rst_n) begin
                queue_size = 0;
                continue;
            end
            chosen = pick_due();
            if (chosen < 0) begin
                continue;
            end
            send_entry(chosen);
            while (rst_n && queue_size > 0 && queue_follow[0]) begin
                send_entry(0);
            end
        end
    end

endmodule
