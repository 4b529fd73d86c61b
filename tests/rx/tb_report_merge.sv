// Randomized test of rx_report_merge against a report FIFO that stalls for long periods.
`timescale 1ns/1ps
module tb_report_merge;

    parameter int  REPORTS   = 20000;
    localparam longint WRAP  = 64'd1 << 36;

    localparam [1:0] REPORT_BLOCK   = 2'd0;
    localparam [1:0] REPORT_LOCK    = 2'd1;
    localparam [1:0] REPORT_FAIL    = 2'd2;
    localparam [1:0] REPORT_MEASURE = 2'd3;
    localparam [1:0] BLOCK_OVERFLOW = 2'd2;

    // CLOCK AND RESET
    reg clk = 1'b0;
    reg rst = 1'b1;
    always #4.17 clk = ~clk;

    // DUT
    reg         in_valid = 1'b0;
    reg  [75:0] in_data  = 76'd0;
    wire        out_valid;
    reg         out_ready = 1'b0;
    wire [75:0] out_data;

    rx_report_merge dut (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (in_valid),
        .in_data   (in_data),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data)
    );

    function automatic bit failed_block(input [75:0] data);
        return data[75:74] == REPORT_BLOCK && data[73:72] != 2'd0;
    endfunction

    // Signed difference of two 36-bit stamps.
    function automatic longint difference(input longint a, input longint b);
        longint delta = (a - b) % WRAP;
        if (delta < 0) delta += WRAP;
        if (delta >= WRAP / 2) delta -= WRAP;
        return delta;
    endfunction

    // LOGS
    // Failed-block windows and other reports are kept apart, each in the
    // order seen, with the cycle of the transfer.
    longint window_in_first [$];
    longint window_in_last  [$];
    longint window_in_cycle [$];
    int     window_in_status [$];
    longint window_out_first [$];
    longint window_out_last  [$];
    longint window_out_cycle [$];
    int     window_out_status [$];
    logic [75:0] other_in [$];
    longint      other_in_cycle [$];
    bit          other_in_may_lose [$];
    logic [75:0] other_out [$];
    longint      other_out_cycle [$];

    int     errors = 0;
    longint cycle = 0;
    longint stall_cycles = 0;
    longint longest_stall = 0;
    longint stall_run = 0;

    // LOSSES THE RULE ALLOWS
    // A good-block report gives way to any report that arrives while it waits,
    // and a lock, fail or measure report to a failed-block report. A report
    // that finds the register holding one it does not outrank may be dropped,
    // except that a good-block report never keeps out another. A report waits
    // in the register from the cycle after it arrives until the FIFO is ready.
    longint last_ready = -1;
    int     good_waiting = -1;          // the last input, when it was a good-block report
    int     other_waiting = -1;         // the last lock, fail or measure report

    function automatic bit good_block(input [75:0] data);
        return data[75:74] == REPORT_BLOCK && data[73:72] == 2'd0;
    endfunction

    task automatic fail(input string text);
        errors++;
        if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, text);
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst) begin
            if (out_ready) last_ready = cycle;
            if (in_valid) begin
                if (good_waiting >= 0 && last_ready <= other_in_cycle[good_waiting])
                    other_in_may_lose[good_waiting] = 1'b1;
                if (!good_block(in_data) && other_waiting >= 0) begin
                    if (last_ready <= other_in_cycle[other_waiting]) other_in_may_lose[other_waiting] = 1'b1;
                    other_waiting = -1;
                end
                good_waiting = -1;
                if (failed_block(in_data)) begin
                    window_in_first.push_back(in_data[71:36]);
                    window_in_last.push_back(in_data[35:0]);
                    window_in_cycle.push_back(cycle);
                    window_in_status.push_back(in_data[73:72]);
                end else begin
                    other_in.push_back(in_data);
                    other_in_cycle.push_back(cycle);
                    other_in_may_lose.push_back(out_valid && !out_ready && (good_block(in_data) || !good_block(out_data)));
                    if (good_block(in_data)) good_waiting = other_in.size() - 1;
                    else other_waiting = other_in.size() - 1;
                end
            end
            if (out_valid && out_ready) begin
                if (failed_block(out_data)) begin
                    window_out_first.push_back(out_data[71:36]);
                    window_out_last.push_back(out_data[35:0]);
                    window_out_cycle.push_back(cycle);
                    window_out_status.push_back(out_data[73:72]);
                end else begin
                    other_out.push_back(out_data);
                    other_out_cycle.push_back(cycle);
                end
            end
            if (!out_ready) begin
                stall_cycles++;
                stall_run++;
                if (stall_run > longest_stall) longest_stall = stall_run;
            end else
                stall_run = 0;
        end
    end

    // FIFO READY
    // Phases of a free FIFO, a randomly ready one and long stalls.
    initial begin
        int length;
        int mode;
        @(negedge rst);
        forever begin
            mode = $urandom_range(0, 9);
            if (mode < 4) begin
                length = $urandom_range(20, 400);
                repeat (length) @(posedge clk) out_ready <= 1'b1;
            end else if (mode < 8) begin
                length = $urandom_range(20, 2000);
                repeat (length) @(posedge clk) out_ready <= ($urandom_range(0, 3) != 0);
            end else begin
                length = $urandom_range(100, 6000);
                repeat (length) @(posedge clk) out_ready <= 1'b0;
            end
        end
    end

    // REPORT SOURCE
    // Stamps advance with rx_clk and wrap in mid-run. Block windows follow
    // each other in arrival order, as the block checker sends them.
    longint stamp = WRAP - 64'd3_000_000;
    always @(posedge clk) stamp <= (stamp + 5 + $urandom_range(0, 1)) % WRAP;

    initial begin
        int gap;
        int roll;
        longint first;
        longint previous_last;
        int seed;
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
        previous_last = stamp;
        repeat (10) @(posedge clk);
        rst <= 1'b0;
        repeat (5) @(posedge clk);
        for (int count = 0; count < REPORTS; count++) begin
            gap = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 600) : $urandom_range(1, 6);
            repeat (gap - 1) @(posedge clk);
            roll = $urandom_range(0, 99);

            // Fail and measure reports carry their number in bits the block
            // checker leaves at zero, so that no two reports are equal.
            if (roll < 45) begin
                first = (previous_last + 1 + $urandom_range(0, 300)) % WRAP;
                if (difference(first, stamp) > 0) first = stamp;
                in_data <= {REPORT_BLOCK, 2'($urandom_range(1, 3)), first[35:0], stamp[35:0]};
                previous_last = stamp;
            end else if (roll < 75)
                in_data <= {REPORT_BLOCK, 2'd0, 36'($urandom), stamp[35:0]};
            else if (roll < 85)
                in_data <= {REPORT_LOCK, 2'd0, 36'd0, stamp[35:0]};
            else if (roll < 92)
                in_data <= {REPORT_FAIL, 2'd0, 40'd0, 32'(count)};
            else
                in_data <= {REPORT_MEASURE, 2'd0, 40'(count), 32'($urandom)};
            in_valid <= 1'b1;
            @(posedge clk);
            in_valid <= 1'b0;
            in_data  <= 76'($urandom);
        end

        // Drain with the FIFO free.
        wait (out_ready);
        repeat (200) @(posedge clk);
        force out_ready = 1'b1;
        repeat (200) @(posedge clk);
        report();
        $finish;
    end

    // CHECKS
    task automatic report();
        int next = 0;
        int merged = 0;
        int widest = 1;
        int lost = 0;

        // Every failed-block window leaves inside an output window, and each
        // output window is exactly the span of a run of consecutive input
        // windows: earliest first stamp, latest last stamp.
        for (int out = 0; out < window_out_first.size(); out++) begin
            int run_end;
            if (next >= window_in_first.size()) begin
                fail($sformatf("output window %0d [%0d, %0d] matches no input window", out,
                               window_out_first[out], window_out_last[out]));
                break;
            end
            if (window_out_first[out] != window_in_first[next]) begin
                fail($sformatf("output window %0d starts at %0d, the earliest merged window starts at %0d",
                               out, window_out_first[out], window_in_first[next]));
                break;
            end
            run_end = next;
            while (run_end < window_in_first.size() && window_out_last[out] != window_in_last[run_end]
                   && difference(window_out_last[out], window_in_last[run_end]) > 0)
                run_end++;
            if (run_end >= window_in_first.size() || window_out_last[out] != window_in_last[run_end]) begin
                fail($sformatf("output window %0d [%0d, %0d] does not end at the last stamp of a merged window",
                               out, window_out_first[out], window_out_last[out]));
                break;
            end
            // A fold counts as a CRC error once any of its blocks failed its CRC.
            if (window_out_status[out] == 0)
                fail($sformatf("output window %0d has the good-block status", out));
            if (window_out_status[out] == BLOCK_OVERFLOW)
                for (int index = next; index <= run_end; index++)
                    if (window_in_status[index] != BLOCK_OVERFLOW) begin
                        fail($sformatf("output window %0d counts as an overflow but folds a CRC failure", out));
                        break;
                    end
            for (int index = next; index <= run_end; index++) begin
                if (difference(window_in_first[index], window_out_first[out]) < 0 ||
                    difference(window_out_last[out], window_in_last[index]) < 0)
                    fail($sformatf("input window %0d [%0d, %0d] not covered by output window %0d [%0d, %0d]",
                                   index, window_in_first[index], window_in_last[index], out,
                                   window_out_first[out], window_out_last[out]));
            end
            if (window_out_cycle[out] < window_in_cycle[run_end])
                fail($sformatf("output window %0d left before its last input", out));
            if (run_end > next) merged++;
            if (run_end - next + 1 > widest) widest = run_end - next + 1;
            next = run_end + 1;
        end
        if (next < window_in_first.size())
            fail($sformatf("%0d failed-block windows never left, the first [%0d, %0d]", window_in_first.size() - next,
                           window_in_first[next], window_in_last[next]));

        // Other reports leave unchanged and in order. Every input report is
        // different, so each output has exactly one source.
        begin
            int source = other_in.size() - 1;
            for (int out = other_out.size() - 1; out >= 0; out--) begin
                while (source >= 0 && (other_in[source] != other_out[out]
                                       || other_in_cycle[source] > other_out_cycle[out])) begin
                    lost++;
                    if (!other_in_may_lose[source])
                        fail($sformatf("report %019h of cycle %0d lost where the rule keeps it", other_in[source],
                                       other_in_cycle[source]));
                    source--;
                end
                if (source < 0) begin
                    fail($sformatf("report %019h was never sent, or left out of order", other_out[out]));
                    break;
                end
                source--;
            end
            for (; source >= 0; source--) begin
                lost++;
                if (!other_in_may_lose[source])
                    fail($sformatf("report %019h of cycle %0d lost where the rule keeps it", other_in[source],
                                   other_in_cycle[source]));
            end
        end

        $display("failed-block windows in %0d, out %0d, merged outputs %0d, widest merge %0d windows",
                 window_in_first.size(), window_out_first.size(), merged, widest);
        $display("other reports in %0d, out %0d, lost %0d", other_in.size(), other_out.size(), lost);
        $display("FIFO stalled %0d of %0d cycles, longest stall %0d cycles", stall_cycles, cycle, longest_stall);
        if (merged == 0 || widest < 3) fail("too few merges exercised");
        if (errors == 0) $display("RESULT PASS");
        else $display("RESULT FAIL (%0d errors)", errors);
    endtask

endmodule
