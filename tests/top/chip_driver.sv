// Bit-level driver of one detector chip link: forwarded clock and eight data pairs.
`timescale 1ps/1ps
module chip_driver #(
    parameter int CHIP = 0
) (
    output logic       pad_clk,
    output logic [7:0] pad_data
);

    localparam longint WORDS_PER_BLOCK = 256;
    localparam logic [63:0] IDLE_WORD  = 64'h0000_00FF_FFFF_00FF;
    localparam logic [31:0] SYNC       = 32'h1ACF_FC1D;
    localparam real    WORD_PS         = 1.0e6 / 60.0;

    // PAIR SKEW
    // Fixed per chip, at most 0.6 UI (1250 ps) either way, relative to the clock edge in the bit centre.
    function automatic int skew_of(input int chip, input int pair);
        int table_0 [8] = '{0, 400, -300, 800, -800, 1250, -1250, 200};
        int table_1 [8] = '{-600, 0, 1000, -1000, 300, -200, 600, 1250};
        int table_2 [8] = '{1250, -1250, 0, 500, -500, 900, -900, 100};
        int table_3 [8] = '{200, -700, 700, -100, 1100, -1100, 0, 450};
        case (chip)
            0: return table_0[pair];
            1: return table_1[pair];
            2: return table_2[pair];
            default: return table_3[pair];
        endcase
    endfunction

    // TIMELINE
    // Every word that goes on the wire, with the pin time at which its last bit ends.
    longint      word_end [$];
    logic [63:0] word_value [$];
    longint      gap_limit = longint'(2.0 * WORD_PS);

    // SCENE WORDS
    longint      file_end [];
    logic [63:0] file_word [];
    longint      file_count = 0;
    longint      file_next = 0;
    longint      file_origin = 0;    // simulation time of pin time zero of the file
    longint      file_cut = -1;      // stop taking file words at the block that starts after this time
    bit          file_active = 0;
    bit          stop_after_file = 0;
    bit          stopped = 0;

    // IDLE BLOCKS
    function automatic logic [31:0] crc32c_words(input int count, input logic [63:0] word);
        logic [31:0] crc = 32'd0;
        for (int index = 0; index < count; index++)
            for (int bit_index = 63; bit_index >= 0; bit_index--) begin
                logic feedback = crc[31] ^ word[bit_index];
                crc = {crc[30:0], 1'b0};
                if (feedback) crc = crc ^ 32'h1EDC_6F41;
            end
        return crc;
    endfunction

    logic [63:0] idle_crc_word = {SYNC, crc32c_words(255, IDLE_WORD)};
    bit          plant_idle_crc = 0;
    bit          plant_late_edge = 0;
    real         max_stretch = 0.06;     // largest period change when lining up with a scene
    real         idle_period = WORD_PS;
    longint      sync_target = -1;   // end of the last idle word before the file begins
    bit          sync_pending = 0;
    int          errors = 0;
    real         last_stretch = 0.0;

    // FILE LOADING
    // A chip file that holds an all-idle block must show the same CRC word as ours.
    task automatic load(input string path, input bit stop_at_end);
        int fd;
        int code;
        longint end_ps;
        logic [63:0] value;
        longint ends [$];
        logic [63:0] words [$];
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $display("ERROR chip %0d: cannot open %s", CHIP, path);
            errors++;
            return;
        end
        forever begin
            code = $fscanf(fd, "%d %h\n", end_ps, value);
            if (code != 2) break;
            ends.push_back(end_ps);
            words.push_back(value);
        end
        if (!$feof(fd)) begin
            $display("ERROR chip %0d: unparsed line after word %0d of %s", CHIP, ends.size(), path);
            errors++;
        end
        $fclose(fd);
        file_count = longint'(ends.size());
        file_end = new[int'(file_count)];
        file_word = new[int'(file_count)];
        foreach (ends[index]) begin
            file_end[index] = ends[index];
            file_word[index] = words[index];
        end
        file_next = 0;
        file_cut = -1;
        stop_after_file = stop_at_end;
        if (file_count < WORDS_PER_BLOCK) begin
            $display("ERROR chip %0d: %s holds %0d words, less than one block", CHIP, path, file_count);
            errors++;
            return;
        end
        for (longint block = 0; block + WORDS_PER_BLOCK <= file_count; block += WORDS_PER_BLOCK) begin
            bit all_idle = 1;
            for (longint index = block; index < block + 255; index++)
                if (file_word[index] != IDLE_WORD) all_idle = 0;
            if (all_idle) begin
                if (file_word[block + 255] != (idle_crc_word ^ {63'd0, plant_idle_crc})) begin
                    $display("ERROR chip %0d: idle block CRC word %016h in the file, %016h here", CHIP,
                             file_word[block + 255], idle_crc_word);
                    errors++;
                end
                break;
            end
        end
        idle_period = real'(file_end[WORDS_PER_BLOCK] - file_end[0]) / real'(WORDS_PER_BLOCK);
    endtask

    // The file starts at the next block boundary that can be reached with whole idle blocks.
    task automatic start_file(input longint origin_ps);
        file_origin = origin_ps;
        sync_target = origin_ps + file_end[0] - longint'(real'(file_end[1] - file_end[0]));
        sync_pending = 1;
    endtask

    task automatic cut_file(input longint at_ps);
        file_cut = at_ps;
    endtask

    function automatic longint last_end();
        return word_end.size() == 0 ? longint'($time) : word_end[$];
    endfunction

    task automatic push_word(input longint end_ps, input logic [63:0] value);
        word_end.push_back(end_ps);
        word_value.push_back(value);
    endtask

    task automatic push_idle_block(input real period);
        longint base = last_end();
        for (int index = 1; index <= 255; index++)
            push_word(base + longint'(period * index), IDLE_WORD);
        push_word(base + longint'(period * 256), idle_crc_word);
    endtask

    // MASTER
    // Keeps about two blocks of words ahead of the pins.
    task automatic run_master();
        longint lookahead = longint'(2.5 * WORDS_PER_BLOCK * WORD_PS);
        while (!stopped) begin
            longint ahead = last_end() - longint'($time);
            if (ahead > lookahead) begin
                #(ahead - lookahead + 1);
                continue;
            end
            if (file_active) begin
                longint limit = last_end() + lookahead;
                while (file_next < file_count && word_end[$] < limit) begin
                    push_word(file_origin + file_end[file_next], file_word[file_next]);
                    file_next++;
                    if (file_cut >= 0 && file_word[file_next - 1][63:32] == SYNC && word_end[$] > file_cut)
                        file_next = file_count;
                end
                if (file_next >= file_count) begin
                    file_active = 0;
                    if (stop_after_file && file_cut < 0) stopped = 1;
                end
            end else if (sync_pending) begin
                longint remaining = sync_target - last_end();
                real    exact = real'(remaining) / (WORDS_PER_BLOCK * idle_period);
                longint blocks = longint'($floor(exact));
                real    period;
                // The block count with the smaller period change, either side of the exact fit
                if (blocks < 1) blocks = 1;
                else if (exact / real'(blocks) - 1.0 > 1.0 - exact / real'(blocks + 1)) blocks++;
                period = real'(remaining) / real'(blocks * WORDS_PER_BLOCK);
                last_stretch = period / idle_period - 1.0;
                if (remaining <= 0 || last_stretch > max_stretch || last_stretch < -max_stretch) begin
                    $display("ERROR chip %0d: cannot line up with the scene, %0d ps left for %0d blocks", CHIP,
                             remaining, blocks);
                    errors++;
                    stopped = 1;
                    break;
                end
                for (longint block = 0; block < blocks; block++) push_idle_block(period);
                word_end[$] = sync_target;
                sync_pending = 0;
                file_active = 1;
            end else
                push_idle_block(idle_period);
        end
    endtask

    // PINS
    // Bits of a word are spread evenly from the end of the previous word, except after a gap of more
    // than two word times, where the clock has stopped and the word takes one nominal word time.
    task automatic run_pin(input int pin);
        longint index = 0;
        longint previous = 0;
        logic   level = 1'b0;
        longint skew = (pin < 8) ? longint'(skew_of(CHIP, pin)) : 0;
        forever begin
            longint finish;
            longint start;
            real    slot;
            while (index >= longint'(word_end.size())) #(2000);
            finish = word_end[index];
            start = (index == 0 || finish - previous > gap_limit) ? finish - longint'(WORD_PS) : previous;
            slot = real'(finish - start) / 8.0;
            for (int bit_slot = 0; bit_slot < 8; bit_slot++) begin
                logic   value;
                longint at;
                if (pin == 8) begin
                    value = (bit_slot % 2 == 0);
                    at = start + longint'(slot * (real'(bit_slot) + 0.5));
                end else begin
                    value = word_value[index][8 * (7 - bit_slot) + pin];
                    at = start + longint'(slot * real'(bit_slot)) + skew;
                    if (plant_late_edge && file_active) at -= longint'(WORD_PS);
                end
                if (value != level) begin
                    if (at < $time) begin
                        if (errors < 5) $display("ERROR chip %0d pin %0d: edge at %0d ps is already past", CHIP, pin, at);
                        errors++;
                        at = $time;
                    end
                    #(at - $time);
                    if (pin == 8) pad_clk = value;
                    else pad_data[pin] = value;
                    level = value;
                end
            end
            previous = finish;
            index++;
        end
    endtask

    // WORDS BEHIND THE IDDRX2F
    // Word mode skips the pins, the edge clock and the delay lines. Each word becomes two nibbles per
    // pair on rx_clk, Q0 oldest, and rx_clk runs at half the word period, so a word period change or a
    // gap on the pins shows up in rx_clk as it would behind the divider. Each nibble is taken on the
    // rising edge three quarters of a word after its last bit, about the delay of the IDDRX2F and its
    // output register, so the arrival stamps stay within the guard band of the pin times.
    task automatic run_words();
        longint index = 0;
        longint previous = 0;
        forever begin
            longint finish;
            longint start;
            real    quarter;
            while (index >= longint'(word_end.size())) #(2000);
            finish = word_end[index];
            start = (index == 0 || finish - previous > gap_limit) ? finish - longint'(WORD_PS) : previous;
            quarter = real'(finish - start) / 4.0;
            for (int half = 0; half < 2; half++) begin
                longint rise = start + longint'(quarter * real'(2 * half + 5));
                longint fall = rise - longint'(quarter);
                if (fall < $time) begin
                    if (errors < 5) $display("ERROR chip %0d: word edge at %0d ps is already past", CHIP, fall);
                    errors++;
                    fall = $time;
                end
                #(fall - $time);
                word_clk = 1'b0;
                for (int pair = 0; pair < 8; pair++)
                    for (int slot = 0; slot < 4; slot++)
                        word_bits[4 * pair + slot] = word_value[index][8 * (7 - 4 * half - slot) + pair];
                #(rise - $time);
                word_clk = 1'b1;
            end
            previous = finish;
            index++;
        end
    endtask

    bit          word_mode = 0;
    logic        word_clk;           // rx_clk and the IDDRX2F outputs in word mode
    logic [31:0] word_bits;

    initial begin
        pad_clk = 1'b0;
        pad_data = 8'd0;
        word_clk = 1'b0;
        word_bits = 32'd0;
    end

    // Words begin once the bench has loaded a file, so the first edge is never in the past.
    task automatic begin_idle(input longint at_ps);
        push_word(at_ps, IDLE_WORD);
        for (int index = 1; index < 255; index++) push_word(at_ps + longint'(idle_period * index), IDLE_WORD);
        push_word(at_ps + longint'(idle_period * 255), idle_crc_word);
        fork
            run_master();
        join_none
        if (word_mode)
            fork
                run_words();
            join_none
        else
            fork
                run_pin(0);
                run_pin(1);
                run_pin(2);
                run_pin(3);
                run_pin(4);
                run_pin(5);
                run_pin(6);
                run_pin(7);
                run_pin(8);
            join_none
    endtask

endmodule
