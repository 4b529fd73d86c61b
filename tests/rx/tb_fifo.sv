// Randomized two-clock test of async_fifo and commit_fifo with resets of either side in mid-traffic.
`timescale 1ns/1ps
module tb_fifo;

    parameter COMMIT = 0;
    parameter DEPTH_LOG2 = 4;
    parameter EARLY_FULL = 0;

    // CLOCKS AND RESETS
    reg wr_clk = 0, rd_clk = 0;
    reg wr_rst = 1, rd_rst = 1;
    real wr_half = 4.17, rd_half = 5.55;
    always #(wr_half) wr_clk = ~wr_clk;
    always #(rd_half) rd_clk = ~rd_clk;

    reg         wr_valid = 0;
    wire        wr_ready;
    reg  [31:0] wr_data = 0;
    reg         wr_commit = 0, wr_rollback = 0;
    wire        rd_valid;
    reg         rd_ready = 0;
    wire [31:0] rd_data;

    generate
        if (COMMIT) begin : dut_select
            commit_fifo #(.WIDTH(32), .DEPTH_LOG2(DEPTH_LOG2)) dut (
                .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid), .wr_ready(wr_ready),
                .wr_data(wr_data), .wr_commit(wr_commit), .wr_rollback(wr_rollback),
                .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid), .rd_ready(rd_ready),
                .rd_data(rd_data));
        end else begin : dut_select
            async_fifo #(.WIDTH(32), .DEPTH_LOG2(DEPTH_LOG2), .EARLY_FULL(EARLY_FULL)) dut (
                .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_valid(wr_valid), .wr_ready(wr_ready),
                .wr_data(wr_data),
                .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_valid(rd_valid), .rd_ready(rd_ready),
                .rd_data(rd_data));
        end
    endgenerate

    // SCOREBOARD
    // Values are unique and increasing. Every value the reader may see is
    // queued here once it is written (plain) or committed (commit mode).
    int unsigned expected [$];
    int unsigned pending [$];
    int errors = 0;
    int received = 0;
    int skipped = 0;
    int unsigned must_arrive [$]; // first writes after a reset
    int unsigned counter = 1;
    int group_left = 0;
    bit wr_rst_last = 1;
    bit first_after_reset = 0;
    bit stop_writing = 0;
    int unsigned drop_limit = 0;  // values below this may be lost to a reset
    int unsigned first_value = 0;

    // WRITER
    always @(posedge wr_clk) begin
        wr_commit   <= 0;
        wr_rollback <= 0;
        if (wr_rst) begin
            wr_valid <= 0;
            pending.delete();
            first_after_reset = 1;
        end else begin
            if (wr_valid && wr_ready) begin
                if (COMMIT) pending.push_back(wr_data);
                else expected.push_back(wr_data);
                if (first_after_reset) begin
                    if (COMMIT) first_value = wr_data;
                    else must_arrive.push_back(wr_data);
                    first_after_reset = 0;
                end
                counter++;
                group_left--;
            end
            if (COMMIT && group_left <= 0 && pending.size() > 0) begin
`ifdef PLANT_ROLLBACK
                wr_commit <= 1;
                pending.delete();
`else
                if ($urandom_range(0, 3) == 0) begin
                    wr_rollback <= 1;
                    pending.delete();
                    first_value = 0;
                end else begin
                    wr_commit <= 1;
                    if (first_value != 0) must_arrive.push_back(first_value);
                    first_value = 0;
                    while (pending.size() > 0) expected.push_back(pending.pop_front());
                end
`endif
                group_left = $urandom_range(1, 12);
            end
            if (group_left <= 0) group_left = $urandom_range(1, 12);
            wr_valid <= !stop_writing && ($urandom_range(0, 3) != 0);
            wr_data  <= counter;
        end
    end

    // READER
    always @(posedge rd_clk) begin
        rd_ready <= ($urandom_range(0, 4) != 0);
        if (!rd_rst && rd_valid && rd_ready) begin
            received++;
            if (expected.size() == 0) begin
                errors++;
                $display("ERROR: read %0d with nothing expected", rd_data);
            end else if (rd_data != expected[0]) begin
                while (expected.size() > 0 && expected[0] != rd_data) begin
                    if (expected[0] >= drop_limit) begin
                        errors++;
                        $display("ERROR: value %0d lost without a reset", expected[0]);
                    end
                    void'(expected.pop_front());
                    skipped++;
                end
                if (expected.size() == 0) begin
                    errors++;
                    $display("ERROR: read %0d never written", rd_data);
                end else void'(expected.pop_front());
            end else void'(expected.pop_front());
            while (must_arrive.size() > 0 && must_arrive[0] < rd_data) begin
                errors++;
                $display("ERROR: first write %0d after a reset was lost", must_arrive[0]);
                void'(must_arrive.pop_front());
            end
            if (must_arrive.size() > 0 && must_arrive[0] == rd_data) void'(must_arrive.pop_front());
        end
    end

    // SEQUENCE
    task automatic reset_pulse(input bit write_side, input int cycles);
        drop_limit = 32'hffff_ffff;
        if (write_side) begin
            @(posedge wr_clk); #0.3 wr_rst = 1;
            repeat (cycles) @(posedge wr_clk);
            #0.3 wr_rst = 0;
            repeat (40) @(posedge wr_clk);
            drop_limit = counter;
        end else begin
            // A read-side reset drops everything queued, including the first
            // write after an earlier write-side reset.
            must_arrive.delete();
            @(posedge rd_clk); #0.3 rd_rst = 1;
            repeat (cycles) @(posedge rd_clk);
            #0.3 rd_rst = 0;
            repeat (40) @(posedge wr_clk);
            drop_limit = counter;
        end
    endtask

`ifdef PLANT_FAULT
    // The read side never clears its pointers.
    initial begin
        #500;
        force dut_select.dut.rd_clear = 1'b0;
    end
`endif

    initial begin
        if ($test$plusargs("slow_writer")) wr_half = 7.1;
        repeat (5) @(posedge rd_clk);
        #0.3 wr_rst = 0;
        repeat (3) @(posedge rd_clk);
        #0.3 rd_rst = 0;
        repeat (4000) @(posedge wr_clk);
        for (int round = 0; round < 40; round++) begin
            repeat ($urandom_range(20, 300)) @(posedge wr_clk);
            reset_pulse(round % 2, $urandom_range(1, 6));
            if (round % 5 == 4) begin
                wr_half = 3.0 + $urandom_range(0, 500) / 100.0;
                rd_half = 3.0 + $urandom_range(0, 500) / 100.0;
            end
        end
        repeat (2000) @(posedge wr_clk);
        stop_writing = 1;
        repeat (200) @(posedge rd_clk);
        if (must_arrive.size() != 0) begin
            errors++;
            $display("ERROR: %0d first writes after resets never arrived", must_arrive.size());
        end
        if (received < 1000) begin
            errors++;
            $display("ERROR: only %0d words received", received);
        end
        $display("fifo commit=%0d: %0d received, %0d dropped at resets, %0d errors", COMMIT, received, skipped, errors);
        if (errors == 0) $display("RESULT PASS");
        else $display("RESULT FAIL");
        $finish;
    end

endmodule
