// Bit-level testbench of one receive link that times every retrain against the 1 ms limit.
`timescale 1ps/1ps
module tb_retrain;

    localparam real    TICK_PS  = 1562.5;
    localparam longint US       = 1000000;
    localparam longint LIMIT    = 1000 * US;
    localparam [63:0]  IDLE     = 64'h0000_00ff_ffff_00ff;

    // CLOCKS
    reg core_clk = 1'b0;
    reg time_clk = 1'b1;
    always #5556 core_clk = ~core_clk;
    always #3125 time_clk = ~time_clk;

    // TIME BASE
    reg [33:0] time_count;
    reg [33:0] time_gray;

    always @(posedge time_clk) begin
        time_count <= time_count + 34'd1;
        time_gray  <= (time_count + 34'd1) ^ ((time_count + 34'd1) >> 1);
    end

    // RESETS
    reg  train_rst = 1'b1;
    reg  core_rst  = 1'b1;
    wire rx_reset_request;
    wire rx_rst;

    // DUT
    reg         pad_clk = 1'b0;
    reg  [7:0]  pad_data = 8'd0;
    wire        rx_clk;
    wire [31:0] rx_bits;
    wire        eclk_stop, clkdiv_rst;
    wire [7:0]  delay_loadn, delay_move, delay_direction, delay_cflag;
    wire [33:0] now_count;
    wire [35:0] now = {now_count, 2'b00};

    wire        event_valid;
    wire [63:0] event_word;
    wire        event_late, event_early;
    wire        taint_valid;
    wire [35:0] taint_start, taint_end;
    wire        link_up;
    wire [35:0] link_down_stamp, link_up_stamp;
    wire        count_crc_error, count_malformed, count_link_down, count_event, count_overflow;
    reg         retrain_request = 1'b0;

    rx_phy phy (
        .pad_clk(pad_clk), .pad_data(pad_data), .eclk_stop(eclk_stop), .clkdiv_rst(clkdiv_rst),
        .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
        .rx_clk(rx_clk), .rx_bits(rx_bits), .delay_cflag(delay_cflag)
    );

    reset_sync rx_reset (.clk(rx_clk), .rst_in(rx_reset_request), .rst(rx_rst));

    gray_sync #(.WIDTH(34)) now_sync (
        .clk(core_clk), .rst(core_rst), .gray_in(time_gray), .gray_out(), .binary_out(now_count)
    );

    rx_link link (
        .rx_clk(rx_clk), .rx_rst(rx_rst), .rx_bits(rx_bits), .time_gray(time_gray),
        .core_clk(core_clk), .core_rst(core_rst), .train_rst(train_rst), .now(now),
        .retrain_request(retrain_request),
        .eclk_stop(eclk_stop), .clkdiv_rst(clkdiv_rst), .delay_loadn(delay_loadn),
        .delay_move(delay_move), .delay_direction(delay_direction), .delay_cflag(delay_cflag),
        .rx_reset_request(rx_reset_request),
        .event_valid(event_valid), .event_ready(1'b1), .event_word(event_word),
        .event_late(event_late), .event_early(event_early),
        .taint_valid(taint_valid), .taint_start(taint_start), .taint_end(taint_end),
        .link_up(link_up), .link_down_stamp(link_down_stamp), .link_up_stamp(link_up_stamp),
        .count_crc_error(count_crc_error), .count_malformed(count_malformed),
        .count_link_down(count_link_down), .count_event(count_event), .count_overflow(count_overflow)
    );

    int errors = 0;
    task automatic fail(input string text);
        errors++;
        if (errors <= 20) $display("ERROR %0t ps: %s", $time, text);
    endtask

    // LINK HISTORY
    longint down_time [$];
    longint up_time [$];
    reg     link_up_last = 1'b0;
    int     crc_errors = 0;
    longint phase_time = 0;
    string  phase_name = "start";

    always @(posedge core_clk) begin
        link_up_last <= link_up;
        if (count_crc_error) crc_errors++;
        if (link_up && !link_up_last) begin
            $display("%0t ps: link up, %0.1f us into phase %s", $time, real'($time - phase_time) / 1.0e6,
                     phase_name);
            up_time.push_back($time);
        end
        if (!link_up && link_up_last) begin
            $display("%0t ps: link down", $time);
            down_time.push_back($time);
        end
    end

    // SWEEP MONITOR
    // Every judged power-up sweep is logged with each pair's longest steady
    // run, read from the training controller in the cycle that judges it
    // (S_SWEEP_DONE, second cycle). A power-up lock with no sweep seen fails
    // the run, so a renamed state cannot leave the monitor silent.
    localparam [4:0] SWEEP_DONE = 5'd13;
    int sweeps = 0;
    int sweeps_refused = 0;
    int narrowest_low = 1000;             // over the sweeps of the current phase
    int narrowest_high = -1;

    always @(posedge core_clk) begin
        if (link.train.state == SWEEP_DONE && link.train.timer == 13'd1) begin
            automatic int narrowest = 1000;
            automatic string widths = "";
            for (int pair = 0; pair < 8; pair++) begin
                widths = {widths, $sformatf(" %0d", link.train.best_length[pair])};
                if (int'(link.train.best_length[pair]) < narrowest) narrowest = link.train.best_length[pair];
            end
            sweeps++;
            if (!link.train.sweep_eyes_ok) sweeps_refused++;
            if (narrowest < narrowest_low) narrowest_low = narrowest;
            if (narrowest > narrowest_high) narrowest_high = narrowest;
            $display("%0t ps: sweep %0d %s, runs in taps%s, narrowest %0d", $time, sweeps,
                     link.train.sweep_eyes_ok ? "accepted" : "refused", widths, narrowest);
        end
    end

    // DELAY STEP
    // A stream may set the tap step of a timing corner. It is copied into
    // every delay cell after the cells have set their own at time zero.
    real tap_ps = 25.0;

    for (genvar pair = 0; pair < 8; pair++) begin : tap_step
        initial begin
            #1;
            forever begin
                phy.lane[pair].delay.tap_delay_ps = tap_ps;
                @(tap_ps);
            end
        end
    end

    // BIT DRIVER
    int  skew [0:7];
    int  jitter [0:7];
    int  clock_phase, launch_base;
    bit  clock_level = 1'b0;
    bit  pair_forced [0:7];
    bit  pair_value [0:7];
    int  last_ui = 2083;

    task automatic launch_data(input int pair, input bit value, input int delay);
        #(delay) pad_data[pair] = value;
    endtask

    task automatic launch_clock(input bit value, input int delay);
        #(delay) pad_clk = value;
    endtask

    task automatic send_bit(input logic [7:0] bits, input int ui);
        clock_level = !clock_level;
        fork
            launch_clock(clock_level, launch_base + clock_phase);
        join_none
        for (int pair = 0; pair < 8; pair++) begin
            automatic int p = pair;
            automatic int delay = launch_base + skew[pair] + $urandom_range(0, 2 * jitter[pair]) - jitter[pair];
            automatic bit v = pair_forced[pair] ? pair_value[pair] : bits[pair];
            fork
                launch_data(p, v, delay);
            join_none
        end
        #(ui);
    endtask

    task automatic send_word(input logic [63:0] word, input int ui);
        last_ui = ui;
        for (int slot = 7; slot >= 0; slot--) send_bit(word[8*slot +: 8], ui);
    endtask

    // FAULT LOG
    // Each measured fault has its start, the moment it cleared and a name.
    longint fault_time [$];
    longint clear_time [$];
    string  fault_name [$];
    bit     from_onset [$];        // the limit runs from the start of the fault
    longint plant_time = -1;

    // PHASE EXPECTATIONS
    // Counts at the start of the current phase, for the checks that cover a whole phase.
    int     phase_downs = 0;
    int     phase_ups = 0;
    int     phase_crc = 0;
    int     phase_sweeps = 0;
    int     phase_refused = 0;
    int     link_checks = 0;           // down and steady expectations
    bit     down_expected = 1'b0;      // the last expectation was a link that stays down

    // TRAFFIC
    // Event blocks kept from the stream and sent again in turn while a
    // retrain runs, since a retrain must lock under any traffic.
    logic [63:0] traffic [$];
    int          replay = 0;
    bit          recording = 1'b0;

    // STREAM READER
    initial begin
        int fd;
        string line, stream_path;
        longint start_count;
        int finished;

        finished = 0;
        if (!$value$plusargs("stream=%s", stream_path)) stream_path = "stream.txt";
        fd = $fopen(stream_path, "r");
        if (fd == 0) begin
            $display("ERROR cannot open %s", stream_path);
            $display("RESULT FAIL");
            $finish;
        end
        for (int pair = 0; pair < 8; pair++) begin
            pair_forced[pair] = 1'b0;
            pair_value[pair] = 1'b0;
        end

        while ($fgets(line, fd) != 0 && !finished) begin
            automatic byte kind = line.getc(0);
            if (kind == "T") begin
                void'($sscanf(line, "T %d", start_count));
                time_count = start_count[33:0];
                time_gray  = time_count ^ (time_count >> 1);
                fork
                    begin
                        #200000;
                        train_rst = 1'b0;
                        core_rst  = 1'b0;
                    end
                join_none
            end else if (kind == "S") begin
                int common;
                void'($sscanf(line, "S %d %d %d %d %d %d %d %d %d %d %d", skew[0], skew[1], skew[2], skew[3],
                              skew[4], skew[5], skew[6], skew[7], clock_phase, launch_base, common));
                for (int pair = 0; pair < 8; pair++) jitter[pair] = common;
            end else if (kind == "R") begin
                longint unsigned word;
                int count, ui;
                void'($sscanf(line, "R %d %h %d", count, word, ui));
                for (int index = 0; index < count; index++) send_word(word, ui);
            end else if (kind == "W") begin
                longint unsigned word;
                int ui;
                void'($sscanf(line, "W %h %d", word, ui));
                if (recording) traffic.push_back(word);
                else send_word(word, ui);
            end else if (kind == "!") begin
                string verb, argument, extra;
                void'($sscanf(line, "! %s %s %s", verb, argument, extra));
                if (verb == "phase") begin
                    phase_name = line.substr(8, line.len() - 2);
                    phase_time = $time;
                    phase_downs = down_time.size();
                    phase_ups = up_time.size();
                    phase_crc = crc_errors;
                    phase_sweeps = sweeps;
                    phase_refused = sweeps_refused;
                    narrowest_low = 1000;
                    narrowest_high = -1;
                    $display("%0t ps: phase %s", $time, phase_name);
                end
                else if (verb == "gap") begin
                    longint gap;
                    void'($sscanf(argument, "%d", gap));
                    #(gap);
                end else if (verb == "slip") begin
                    // Extra bit times move the word boundary against the clock edges.
                    int bits;
                    void'($sscanf(argument, "%d", bits));
                    for (int index = 0; index < bits; index++) send_bit(8'h00, last_ui);
                end else if (verb == "skew") begin
                    int pair, value;
                    void'($sscanf(argument, "%d", pair));
                    void'($sscanf(extra, "%d", value));
                    skew[pair] = value;
                end else if (verb == "tap") begin
                    void'($sscanf(argument, "%f", tap_ps));
                    $display("%0t ps: delay step %0.1f ps", $time, tap_ps);
                end else if (verb == "jitter") begin
                    // Peak jitter either way, for one pair or for all when no pair is named.
                    int value, pair;
                    void'($sscanf(argument, "%d", value));
                    if ($sscanf(extra, "%d", pair) == 1) jitter[pair] = value;
                    else for (int index = 0; index < 8; index++) jitter[index] = value;
                end else if (verb == "pair") begin
                    int pair;
                    void'($sscanf(argument, "%d", pair));
                    if (extra == "release")
                        pair_forced[pair] = 1'b0;
                    else begin
                        pair_forced[pair] = 1'b1;
                        pair_value[pair] = (extra == "1");
                    end
                end else if (verb == "retrain") begin
                    fork
                        begin
                            @(posedge core_clk) #100 retrain_request = 1'b1;
                            @(posedge core_clk) #100 retrain_request = 1'b0;
                        end
                    join_none
                end else if (verb == "fault") begin
                    fault_time.push_back($time);
                    clear_time.push_back($time);
                    fault_name.push_back(argument);
                    from_onset.push_back(extra == "onset");
                end else if (verb == "clear") begin
                    if (clear_time.size() == 0) fail("clear without a fault");
                    else clear_time[clear_time.size() - 1] = $time;
                end else if (verb == "traffic_begin") begin
                    recording = 1'b1;
                end else if (verb == "traffic_end") begin
                    recording = 1'b0;
                    if (traffic.size() == 0 || traffic.size() % 256 != 0) fail("traffic is not whole blocks");
                end else if (verb == "wait_up" || verb == "wait_up_traffic") begin
                    // Idle blocks until the link has been down and is up again,
                    // so the run moves on as soon as a training or retrain has locked.
                    int blocks;
                    longint unsigned check;
                    bit was_down;
                    was_down = 1'b0;
                    void'($sscanf(argument, "%d", blocks));
                    void'($sscanf(extra, "%h", check));
                    for (int block = 0; block < blocks; block++) begin
                        if (!link_up) was_down = 1'b1;
                        if (was_down && link_up) break;
                        if (verb == "wait_up_traffic") begin
                            for (int index = 0; index < 256; index++) send_word(traffic[replay + index], last_ui);
                            replay = (replay + 256) % traffic.size();
                        end else begin
                            for (int index = 0; index < 255; index++) send_word(IDLE, last_ui);
                            send_word(check, last_ui);
                        end
                    end
                end else if (verb == "plant") begin
                    plant_time = $time;
                end else if (verb == "expect") begin
                    int figure;
                    void'($sscanf(extra, "%d", figure));
                    if (argument == "up") begin
                        down_expected = 1'b0;
                        if (!link_up) fail("link not up where the stream expects it");
                    end else if (argument == "down") begin
                        // Down now and never up in this phase.
                        down_expected = 1'b1;
                        link_checks++;
                        if (link_up || up_time.size() != phase_ups)
                            fail($sformatf("link up in phase %s, which expects it down", phase_name));
                    end else if (argument == "steady") begin
                        // Up now, with no link-down and no failed block in this phase.
                        down_expected = 1'b0;
                        link_checks++;
                        if (!link_up || down_time.size() != phase_downs || crc_errors != phase_crc)
                            fail($sformatf("link not steady in phase %s: up %0d, %0d link downs, %0d failed blocks",
                                           phase_name, link_up, down_time.size() - phase_downs,
                                           crc_errors - phase_crc));
                    end else if (argument == "refused") begin
                        // At least this many sweeps judged in this phase, every one refused.
                        if (sweeps - phase_sweeps < figure || sweeps_refused - phase_refused != sweeps - phase_sweeps)
                            fail($sformatf("phase %s: %0d sweeps, %0d refused, expected at least %0d, all refused",
                                           phase_name, sweeps - phase_sweeps, sweeps_refused - phase_refused, figure));
                    end else if (argument == "narrowest") begin
                        // Every sweep of this phase found this run on its narrowest pair.
                        if (sweeps == phase_sweeps || narrowest_low != figure || narrowest_high != figure)
                            fail($sformatf("phase %s: narrowest run %0d to %0d taps over %0d sweeps, expected %0d",
                                           phase_name, narrowest_low, narrowest_high, sweeps - phase_sweeps, figure));
                    end else
                        fail($sformatf("unknown expectation %s", argument));
                end else if (verb == "end")
                    finished = 1;
            end
        end
        report();
        $finish;
    end

    // CHECKS
    // Each fault must bring the link down and the link must lock again within
    // 1 ms of detection, or of the moment the fault cleared if that is later.
    task automatic report();
        real worst = 0.0;
        real worst_clear = 0.0;         // from detection, clearing or onset, as the case says
        int  locked = 0;

        if (up_time.size() == 0 && down_expected) begin
            $display("link never up, as the stream expects");
        end else if (up_time.size() == 0 || (down_time.size() > 0 && down_time[0] < up_time[0])) begin
            fail("power-up training never locked");
        end else begin
            $display("power-up lock %0.1f us after train_rst", real'(up_time[0] - 200000) / 1.0e6);
            if (sweeps == 0) fail("power-up lock without a sweep seen by the sweep monitor");
            foreach (down_time[index])
                if (fault_time.size() == 0 || down_time[index] < fault_time[0])
                    fail($sformatf("link down at %0.1f us before any fault", real'(down_time[index]) / 1.0e6));
        end

        foreach (fault_time[index]) begin
            longint detection = -1, lock = -1, start;
            longint limit = index + 1 < fault_time.size() ? fault_time[index + 1] : 64'h7fff_ffff_ffff_ffff;
            foreach (down_time[down])
                if (detection < 0 && down_time[down] >= fault_time[index] && down_time[down] < limit)
                    detection = down_time[down];
            if (detection < 0) begin
                fail($sformatf("fault %0d (%s) never brought the link down", index, fault_name[index]));
                continue;
            end
            foreach (up_time[up])
                if (lock < 0 && up_time[up] > detection) lock = up_time[up];
            start = clear_time[index] > detection ? clear_time[index] : detection;
            if (from_onset[index]) start = fault_time[index];
            if (lock < 0 || lock > limit) begin
                fail($sformatf("fault %0d (%s): no lock within %0.1f us of detection", index, fault_name[index],
                               real'(($time < limit ? $time : limit) - detection) / 1.0e6));
                continue;
            end
            $display("TIMING %s fault %0d: detected %0.2f us after the fault, lock %0.1f us after detection, %0.1f us after the fault cleared, %0.1f us after the fault",
                     fault_name[index], index, real'(detection - fault_time[index]) / 1.0e6,
                     real'(lock - detection) / 1.0e6, real'(lock - start) / 1.0e6,
                     real'(lock - fault_time[index]) / 1.0e6);
            locked++;
            if (real'(lock - detection) / 1.0e6 > worst) worst = real'(lock - detection) / 1.0e6;
            if (real'(lock - start) / 1.0e6 > worst_clear) worst_clear = real'(lock - start) / 1.0e6;
            if (lock - start > LIMIT)
                fail($sformatf("fault %0d (%s): lock %0.1f us after its reference point, over 1 ms", index,
                               fault_name[index], real'(lock - start) / 1.0e6));
        end
        if (fault_time.size() == 0 && link_checks == 0) fail("the stream has no fault and no down or steady check");
        $display("sweeps %0d, refused %0d", sweeps, sweeps_refused);
        if (plant_time >= 0) $display("planted unmarked fault at %0.1f us", real'(plant_time) / 1.0e6);
        $display("faults %0d, link downs %0d, locks %0d", fault_time.size(), down_time.size(), up_time.size());
        if (locked > 0)
            $display("worst lock %0.1f us after detection, %0.1f us after the reference point", worst, worst_clear);
        if (errors == 0) $display("RESULT PASS");
        else $display("RESULT FAIL (%0d errors)", errors);
    endtask

endmodule
