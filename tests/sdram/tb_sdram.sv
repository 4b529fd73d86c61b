// Testbench of the SDRAM unit with its I/O registers and the SDRAM model, driven by three command files.
`timescale 1ps/1ps
module tb_sdram #(
    parameter integer STORE_LOG2 = 21,
    parameter [31:0]  FIRST_POSITION = 32'd0
);

    localparam integer SDRAM_HALF = 5000;
    localparam integer ETH_HALF   = 4000;
    localparam integer CORE_HIGH  = 5556;
    localparam integer CORE_LOW   = 5555;
    localparam integer DRIVE      = 100;         // inputs change this long after the clock edge

    // OPERATIONS
    localparam integer OP_END           = 0;
    localparam integer OP_AT            = 1;
    localparam integer OP_READY         = 2;
    localparam integer OP_SETTLE        = 3;
    localparam integer OP_RUN           = 4;
    localparam integer OP_HOLD          = 5;
    localparam integer OP_CORE_RESET    = 6;
    localparam integer OP_SIGNAL        = 7;
    localparam integer OP_WAIT          = 8;
    localparam integer OP_MEASURE_START = 9;
    localparam integer OP_MEASURE_STOP  = 10;
    localparam integer OP_DELAY         = 12;
    localparam integer OP_REQUEST       = 20;
    localparam integer OP_READY_MODE    = 21;
    localparam integer OP_WAIT_ENDS     = 22;
    localparam integer OP_ETH_RESET     = 23;
    localparam integer OP_AFTER_SDRAM   = 24;
    localparam integer OP_WAIT_STATUSES = 25;
    localparam integer OP_WAIT_IDLE     = 26;
    localparam integer OP_REPLY_DELAY   = 27;
    localparam integer OP_SDRAM_RESET   = 30;
    localparam integer OP_SDRAM_ASSERT  = 31;
    localparam integer OP_SDRAM_RELEASE = 32;

    // FILES
    reg [8*512-1:0] directory;
    integer core_file, eth_file, sdram_file, log_file;
    longint limit_us = 5000;

    initial begin
        if (!$value$plusargs("dir=%s", directory)) begin
            $display("FATAL: no +dir");
            $finish;
        end
        if ($value$plusargs("limit_us=%d", limit_us)) ;
        core_file  = $fopen({directory, "/core.txt"}, "r");
        eth_file   = $fopen({directory, "/eth.txt"}, "r");
        sdram_file = $fopen({directory, "/sdram.txt"}, "r");
        log_file   = $fopen({directory, "/log.txt"}, "w");
        if (core_file == 0 || eth_file == 0 || sdram_file == 0 || log_file == 0) begin
            $display("FATAL: cannot open the command or log files in %0s", directory);
            $finish;
        end
    end

    // CLOCKS AT UNRELATED PHASES
    reg sdram_clk = 1'b0;
    reg eth_clk   = 1'b0;
    reg core_clk  = 1'b0;

    initial forever #SDRAM_HALF sdram_clk = !sdram_clk;
    initial begin
        #1300;
        forever #ETH_HALF eth_clk = !eth_clk;
    end
    initial begin
        #2700;
        forever begin
            #CORE_HIGH core_clk = 1'b1;
            #CORE_LOW  core_clk = 1'b0;
        end
    end

    // RESETS
    reg  board_reset   = 1'b1;
    reg  core_request  = 1'b0;
    reg  sdram_request = 1'b0;
    reg  eth_request   = 1'b0;
    wire core_rst, sdram_rst, eth_rst;

    reset_sync core_reset (.clk(core_clk), .rst_in(board_reset || core_request), .rst(core_rst));
    reset_sync sdram_reset (.clk(sdram_clk), .rst_in(board_reset || sdram_request), .rst(sdram_rst));
    reset_sync eth_reset (.clk(eth_clk), .rst_in(board_reset || eth_request), .rst(eth_rst));

    initial begin
        #1000000;
        board_reset = 1'b0;
    end

    // DEVICE UNDER TEST
    reg          result_valid    = 1'b0;
    reg  [127:0] result_data     = 128'd0;
    reg  [15:0]  result_frame    = 16'd0;
    reg  [19:0]  result_position = 20'd0;
    reg          store_hold      = 1'b0;
    wire         count_result_dropped;
    wire [31:0]  store_write_position;
    wire [31:0]  store_oldest;
    wire         store_ready;
    wire         resend_busy;
    wire         count_resend_accepted, count_resend_refused, count_resend_busy, count_resend_cut;
    wire         count_refresh_late;

    reg          request_valid    = 1'b0;
    wire         request_ready;
    reg  [15:0]  request_frame    = 16'd0;
    reg  [31:0]  request_position = 32'd0;
    reg  [31:0]  request_count    = 32'd0;
    wire         status_valid;
    wire         status_ready;
    wire [1:0]   status;
    wire         resend_valid;
    reg          resend_ready     = 1'b1;
    wire [165:0] resend_data;

    wire         command_cke;
    wire [3:0]   command;
    wire [1:0]   bank;
    wire [11:0]  address;
    wire [3:0]   dqm;
    wire [31:0]  write_data;
    wire         write_enable;
    wire [31:0]  read_data;

    wire         pin_clk, pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n;
    wire [1:0]   pin_ba;
    wire [11:0]  pin_a;
    wire [3:0]   pin_dqm;
    wire [31:0]  pin_dq;

    sdram_unit #(.STORE_LOG2(STORE_LOG2), .FIRST_POSITION(FIRST_POSITION)) dut (
        .sdram_clk(sdram_clk), .sdram_rst(sdram_rst), .core_clk(core_clk), .core_rst(core_rst),
        .result_valid(result_valid), .result_data(result_data), .result_frame(result_frame),
        .result_position(result_position), .count_result_dropped(count_result_dropped),
        .store_hold(store_hold), .store_write_position(store_write_position), .store_oldest(store_oldest),
        .store_ready(store_ready), .resend_busy(resend_busy),
        .count_resend_accepted(count_resend_accepted), .count_resend_refused(count_resend_refused),
        .count_resend_busy(count_resend_busy), .count_resend_cut(count_resend_cut),
        .count_refresh_late(count_refresh_late),
        .eth_clk(eth_clk), .eth_rst(eth_rst),
        .resend_request_valid(request_valid), .resend_request_ready(request_ready),
        .resend_request_frame(request_frame), .resend_request_position(request_position),
        .resend_request_count(request_count),
        .resend_status_valid(status_valid), .resend_status_ready(status_ready), .resend_status(status),
        .resend_valid(resend_valid), .resend_ready(resend_ready), .resend_data(resend_data),
        .command_cke(command_cke), .command(command), .bank(bank), .address(address), .dqm(dqm),
        .write_data(write_data), .write_enable(write_enable), .read_data(read_data)
    );

    // The testbench has ideal pins, so the read capture uses the falling edge as the I/O file prescribes for them.
    sdram_io #(.READ_FALLING_EDGE(1)) pins (
        .clk(sdram_clk), .rst(sdram_rst), .command_cke(command_cke), .command(command), .bank(bank),
        .address(address), .dqm(dqm), .write_data(write_data), .write_enable(write_enable), .read_data(read_data),
        .sdram_clk(pin_clk), .sdram_cke(pin_cke), .sdram_cs_n(pin_cs_n), .sdram_ras_n(pin_ras_n),
        .sdram_cas_n(pin_cas_n), .sdram_we_n(pin_we_n), .sdram_ba(pin_ba), .sdram_a(pin_a), .sdram_dqm(pin_dqm),
        .sdram_dq(pin_dq)
    );

    sdram_model memory (
        .clk(pin_clk), .cke(pin_cke), .cs_n(pin_cs_n), .ras_n(pin_ras_n), .cas_n(pin_cas_n), .we_n(pin_we_n),
        .ba(pin_ba), .a(pin_a), .dqm(pin_dqm), .dq(pin_dq)
    );

    // RESULT DATA
    function automatic [31:0] data_word(input [31:0] seed, input [31:0] frame, input [31:0] position,
                                        input [31:0] index);
        reg [31:0] x;
        x = seed * 32'h9E3779B1 + frame * 32'h85EBCA77 + position * 32'hC2B2AE3D + index * 32'h27D4EB2F +
            32'h165667B1;
        x = x ^ (x >> 15);
        x = x * 32'h2C1B3C6D;
        x = x ^ (x >> 12);
        x = x * 32'h297A2D39;
        x = x ^ (x >> 15);
        return x;
    endfunction

    // SHARED FLAGS BETWEEN THE COMMAND THREADS
    reg [63:0] flags = 64'd0;
    reg        core_done  = 1'b0;
    reg        eth_done   = 1'b0;
    reg        sdram_done = 1'b0;

    task automatic error(input string message);
        $fwrite(log_file, "E %0d %0s\n", $time, message);
    endtask

    // CORE THREAD
    reg        run_logging = 1'b1;
    reg [31:0] run_seed = 32'd0;

    initial begin : core_thread
        longint c_op, c1, c2, c3, c4, c5, c6;
        longint index;
        longint stable_since;
        reg [31:0] last_position;
        integer c_scan;
        @(negedge board_reset);
        forever begin
            c_scan = $fscanf(core_file, "%d %d %d %d %d %d %d\n", c_op, c1, c2, c3, c4, c5, c6);
            if (c_scan != 7) begin
                error("core command file ends without END");
                c_op = OP_END;
            end
            case (c_op)
                OP_END: begin
                    core_done = 1'b1;
                    disable core_thread;
                end
                OP_AT: begin
                    while ($time < c1 * 1000) @(posedge core_clk);
                    #DRIVE;
                end
                OP_DELAY: begin
                    repeat (c1) @(posedge core_clk);
                    #DRIVE;
                end
                OP_READY: begin
                    while (!store_ready) @(posedge core_clk);
                    #DRIVE;
                end
                OP_SETTLE: begin
                    // Stable for 3 us, then one line with the writer position and its neighbours
                    last_position = store_write_position;
                    stable_since  = $time;
                    while ($time - stable_since < 3000000) begin
                        @(posedge core_clk);
                        if (store_write_position != last_position || core_rst) begin
                            last_position = store_write_position;
                            stable_since  = $time;
                        end
                    end
                    $fwrite(log_file, "T %0d %0d %0d %0d %0d\n", $time, store_write_position, store_oldest,
                            store_ready, resend_busy);
                    #DRIVE;
                end
                OP_RUN: begin
                    // count, spacing, frame, first position, seed, logging
                    // logging 0: one line for the run, results unknown; 1: a line per result;
                    // 2: one line for the run, every result offered at its spacing
                    run_logging = (c6 == 1);
                    run_seed    = c5;
                    if (!run_logging)
                        $fwrite(log_file, "U %0d %0d %0d %0d %0d %0d %0d\n", $time, c1, c3, c4, c5, c2, c6);
                    for (index = 0; index < c1; index = index + 1) begin
                        result_valid    = 1'b1;
                        result_frame    = c3;
                        result_position = c4 + index;
                        result_data     = {data_word(c5, c3, c4 + index, 0), data_word(c5, c3, c4 + index, 1),
                                           data_word(c5, c3, c4 + index, 2), data_word(c5, c3, c4 + index, 3)};
                        @(posedge core_clk);
                        #DRIVE;
                        result_valid = 1'b0;
                        if (c2 > 1)
                            repeat (c2 - 1) @(posedge core_clk);
                        if (c2 > 1)
                            #DRIVE;
                    end
                    if (!run_logging)
                        $fwrite(log_file, "V %0d\n", $time);
                    run_logging = 1'b1;
                end
                OP_HOLD: begin
                    store_hold = c1[0];
                    $fwrite(log_file, "H %0d %0d\n", $time, c1);
                    @(posedge core_clk);
                    #DRIVE;
                end
                OP_CORE_RESET: begin
                    // cycles, and optionally a result every c2 cycles of frame c3 while the reset is requested
                    core_request = 1'b1;
                    for (index = 0; index < c1; index = index + 1) begin
                        if (c2 != 0 && index % c2 == 0) begin
                            result_valid    = 1'b1;
                            result_frame    = c3;
                            result_position = index / c2;
                            result_data     = {data_word(c4, c3, index / c2, 0), data_word(c4, c3, index / c2, 1),
                                               data_word(c4, c3, index / c2, 2), data_word(c4, c3, index / c2, 3)};
                            run_seed        = c4;
                        end
                        @(posedge core_clk);
                        #DRIVE;
                        result_valid = 1'b0;
                    end
                    core_request = 1'b0;
                    @(negedge core_rst);
                    #DRIVE;
                end
                OP_SIGNAL:
                    flags[c1] = 1'b1;
                OP_WAIT: begin
                    while (!flags[c1]) @(posedge core_clk);
                    #DRIVE;
                end
                default:
                    error("unknown core command");
            endcase
        end
    end

    // ETHERNET THREAD
    // An accepted status is taken when its reply has left, reply_delay eth_clk cycles after it came.
    integer reply_delay   = 0;
    integer status_age    = 0;

    always @(posedge eth_clk)
        status_age <= status_valid ? status_age + 1 : 0;

    assign status_ready = !(status_valid && status == 2'd0) || status_age >= reply_delay;

    integer ready_mode    = 0;                  // 0 always, 1 never, 2 random
    integer ready_percent = 100;
    integer ends_seen     = 0;
    integer statuses_seen = 0;

    always @(posedge eth_clk) begin
        #DRIVE;
        case (ready_mode)
            0: resend_ready = 1'b1;
            1: resend_ready = 1'b0;
            default: resend_ready = ($urandom % 100) < ready_percent;
        endcase
    end

    initial begin : eth_thread
        longint e_op, e1, e2, e3, e4, e5, e6;
        integer e_scan;
        integer status_target;
        longint idle_since;
        @(negedge board_reset);
        forever begin
            e_scan = $fscanf(eth_file, "%d %d %d %d %d %d %d\n", e_op, e1, e2, e3, e4, e5, e6);
            if (e_scan != 7) begin
                error("eth command file ends without END");
                e_op = OP_END;
            end
            case (e_op)
                OP_END: begin
                    eth_done = 1'b1;
                    disable eth_thread;
                end
                OP_AT: begin
                    while ($time < e1 * 1000) @(posedge eth_clk);
                    #DRIVE;
                end
                OP_DELAY: begin
                    repeat (e1) @(posedge eth_clk);
                    #DRIVE;
                end
                OP_SIGNAL:
                    flags[e1] = 1'b1;
                OP_WAIT: begin
                    while (!flags[e1]) @(posedge eth_clk);
                    #DRIVE;
                end
                OP_REQUEST: begin
                    // frame, position, count, wait for the status
                    status_target    = statuses_seen + 1;
                    request_valid    = 1'b1;
                    request_frame    = e1;
                    request_position = e2;
                    request_count    = e3;
                    @(posedge eth_clk);
                    while (!request_ready) @(posedge eth_clk);
                    #DRIVE;
                    request_valid = 1'b0;
                    if (e4 != 0) begin
                        while (statuses_seen < status_target) @(posedge eth_clk);
                        #DRIVE;
                    end
                end
                OP_READY_MODE: begin
                    ready_mode    = e1;
                    ready_percent = e2;
                end
                OP_WAIT_ENDS: begin
                    while (ends_seen < e1) @(posedge eth_clk);
                    #DRIVE;
                end
                OP_REPLY_DELAY:
                    reply_delay = e1;
                OP_WAIT_STATUSES: begin
                    while (statuses_seen < e1) @(posedge eth_clk);
                    #DRIVE;
                end
                OP_ETH_RESET: begin
                    @(posedge eth_clk);
                    #DRIVE;
                    eth_request = 1'b1;
                    repeat (e1) @(posedge eth_clk);
                    eth_request = 1'b0;
                    @(negedge eth_rst);
                    #DRIVE;
                end
                OP_WAIT_IDLE: begin
                    // resend_busy low for 2 us in a row
                    idle_since = $time;
                    while ($time - idle_since < 2000000) begin
                        @(posedge eth_clk);
                        if (resend_busy || resend_valid)
                            idle_since = $time;
                    end
                    #DRIVE;
                end
                OP_AFTER_SDRAM: begin
                    @(negedge sdram_rst);
                    @(posedge eth_clk);
                    #DRIVE;
                end
                default:
                    error("unknown eth command");
            endcase
        end
    end

    // SDRAM THREAD
    initial begin : sdram_thread
        longint s_op, s1, s2, s3, s4, s5, s6;
        integer s_scan;
        @(negedge board_reset);
        forever begin
            s_scan = $fscanf(sdram_file, "%d %d %d %d %d %d %d\n", s_op, s1, s2, s3, s4, s5, s6);
            if (s_scan != 7) begin
                error("sdram command file ends without END");
                s_op = OP_END;
            end
            case (s_op)
                OP_END: begin
                    sdram_done = 1'b1;
                    disable sdram_thread;
                end
                OP_AT: begin
                    while ($time < s1 * 1000) @(posedge sdram_clk);
                    #DRIVE;
                end
                OP_DELAY: begin
                    repeat (s1) @(posedge sdram_clk);
                    #DRIVE;
                end
                OP_SIGNAL:
                    flags[s1] = 1'b1;
                OP_WAIT:
                    while (!flags[s1]) @(posedge sdram_clk);
                OP_MEASURE_START:
                    $fwrite(log_file, "M 0 %0d %0d %0d %0d\n", $time, memory.cycle_count, memory.beat_count,
                            memory.refresh_count);
                OP_MEASURE_STOP:
                    $fwrite(log_file, "M 1 %0d %0d %0d %0d\n", $time, memory.cycle_count, memory.beat_count,
                            memory.refresh_count);
                OP_SDRAM_ASSERT: begin
                    @(posedge sdram_clk);
                    #DRIVE;
                    sdram_request = 1'b1;
                end
                OP_SDRAM_RELEASE: begin
                    @(posedge sdram_clk);
                    #DRIVE;
                    sdram_request = 1'b0;
                end
                OP_SDRAM_RESET: begin
                    // Asserted just after an sdram_clk edge, as the soft reset through its sync_bit is
                    @(posedge sdram_clk);
                    #DRIVE;
                    sdram_request = 1'b1;
                    repeat (s1) @(posedge sdram_clk);
                    #DRIVE;
                    sdram_request = 1'b0;
                end
                default:
                    error("unknown sdram command");
            endcase
        end
    end

    // CORE MONITOR
    reg [31:0] seen_position = 32'hFFFFFFFF;
    reg [31:0] seen_oldest   = 32'hFFFFFFFF;
    reg        seen_ready    = 1'b0;
    reg        seen_busy     = 1'b0;
    reg        seen_core_rst = 1'b1;

    always @(posedge core_clk) begin
        if (result_valid && run_logging)
            $fwrite(log_file, "R %0d %0d %0d %0d %0d\n", $time, result_frame, result_position, run_seed, core_rst);
        if (result_valid && !run_logging && core_rst)
            $fwrite(log_file, "K %0d\n", $time);
        if (count_result_dropped)
            $fwrite(log_file, "D %0d\n", $time);
        if (count_resend_accepted)
            $fwrite(log_file, "C accepted %0d\n", $time);
        if (count_resend_refused)
            $fwrite(log_file, "C refused %0d\n", $time);
        if (count_resend_busy)
            $fwrite(log_file, "C busy %0d\n", $time);
        if (count_resend_cut)
            $fwrite(log_file, "C cut %0d\n", $time);
        if (count_refresh_late)
            $fwrite(log_file, "C refresh_late %0d\n", $time);
        if (store_write_position != seen_position || store_oldest != seen_oldest) begin
            $fwrite(log_file, "W %0d %0d %0d %0d\n", $time, store_write_position, store_oldest, core_rst);
            seen_position = store_write_position;
            seen_oldest   = store_oldest;
        end
        if (store_ready != seen_ready) begin
            $fwrite(log_file, "Y %0d %0d\n", $time, store_ready);
            seen_ready = store_ready;
        end
        if (resend_busy != seen_busy) begin
            $fwrite(log_file, "B %0d %0d\n", $time, resend_busy);
            seen_busy = resend_busy;
        end
        if (core_rst != seen_core_rst) begin
            $fwrite(log_file, "X core %0d %0d\n", $time, core_rst);
            seen_core_rst = core_rst;
        end
    end

    // SDRAM MONITOR
    reg seen_sdram_rst = 1'b1;

    always @(posedge sdram_clk) begin
        if (sdram_rst != seen_sdram_rst) begin
            $fwrite(log_file, "X sdram %0d %0d\n", $time, sdram_rst);
            seen_sdram_rst = sdram_rst;
        end
    end

    // ETHERNET MONITOR
    // Ready must be low while eth_rst is high, and from eight eth_clk cycles after sdram_rst rises until it falls.
    reg     seen_eth_rst = 1'b1;
    integer sdram_reset_cycles = 0;
    reg     eth_ready_reported   = 1'b0;
    reg     sdram_ready_reported = 1'b0;

    always @(posedge eth_clk) begin
        if (request_valid && request_ready)
            $fwrite(log_file, "Q %0d %0d %0d %0d\n", $time, request_frame, request_position, request_count);
        // The unit takes no status in a cycle with eth_rst high
        if (status_valid && status_ready && !eth_rst) begin
            $fwrite(log_file, "S %0d %0d\n", $time, status);
            statuses_seen = statuses_seen + 1;
        end
        if (resend_valid && resend_ready) begin
            $fwrite(log_file, "I %0d %0d %0d %0d %0d %h\n", $time, resend_data[165], resend_data[164],
                    resend_data[163:148], resend_data[147:128], resend_data[127:0]);
            if (resend_data[165])
                ends_seen = ends_seen + 1;
        end
        if (eth_rst != seen_eth_rst) begin
            $fwrite(log_file, "X eth %0d %0d\n", $time, eth_rst);
            seen_eth_rst = eth_rst;
        end
        // one line per reset
        if (eth_rst && request_ready && !eth_ready_reported) begin
            error("resend_request_ready high while eth_rst is high");
            eth_ready_reported = 1'b1;
        end
        if (!eth_rst)
            eth_ready_reported = 1'b0;
        sdram_reset_cycles = sdram_rst ? sdram_reset_cycles + 1 : 0;
        if (sdram_reset_cycles > 8 && request_ready && !sdram_ready_reported) begin
            error("resend_request_ready high while sdram_rst is high");
            sdram_ready_reported = 1'b1;
        end
        if (!sdram_rst)
            sdram_ready_reported = 1'b0;
    end

    // END OF RUN
    initial begin
        @(negedge board_reset);
        wait (core_done && eth_done && sdram_done);
        #20000000;
        $fwrite(log_file, "Z %0d %0d %0d %0d %0d %0d %0d %0d\n", $time, memory.cycle_count, memory.beat_count,
                memory.refresh_count, memory.refresh_interval_max, memory.initializations, statuses_seen,
                memory.lapses);
        $fclose(log_file);
        $finish;
    end

    initial begin
        #1;
        #(limit_us * 1000000);
        $fwrite(log_file, "E %0d time limit of %0d us reached\n", $time, limit_us);
        $fclose(log_file);
        $finish;
    end

endmodule
