// Testbench of the accumulator bank: drives an operation file and logs every port event by cycle.
`timescale 1ns / 1ps

module tb_acc #(
    parameter MAX_OPS = 1 << 20,
    parameter QUEUE   = 1 << 20,
    parameter TIMEOUT = 4000000,           // cycles
    parameter READY_LIMIT = 4096           // cycles a wait for ready may take
);

    localparam OP_PUSH = 1, OP_CYCLE = 2, OP_IDLE = 3, OP_RESET = 4, OP_WAIT_READY = 5, OP_DRAIN = 6;

    // DUT
    reg               clk = 1'b0;
    reg               rst = 1'b1;
    reg               bin_valid = 1'b0;
    wire              bin_ready;
    reg  [15:0]       bin_seq = 16'd0;
    reg  [21:0]       bin_x = 22'd0;
    reg  [21:0]       bin_y = 22'd0;
    reg  [4:0]        bin_ring = 5'd0;
    reg               retire_valid = 1'b0;
    reg  [15:0]       retire_seq = 16'd0;
    wire              record_valid;
    wire [15:0]       record_seq, record_count;
    wire [31:0]       record_sum_x, record_sum_y;
    wire [13:0]       record_ring0, record_ring1, record_ring2, record_ring3, record_ring4;
    wire              record_saturated;
    wire              ready;
    wire              count_binned, count_closed, count_overrun;

    acc_bank dut (
        .clk(clk), .rst(rst),
        .bin_valid(bin_valid), .bin_ready(bin_ready), .bin_seq(bin_seq), .bin_x(bin_x), .bin_y(bin_y),
        .bin_ring(bin_ring),
        .retire_valid(retire_valid), .retire_seq(retire_seq),
        .record_valid(record_valid), .record_seq(record_seq), .record_count(record_count),
        .record_sum_x(record_sum_x), .record_sum_y(record_sum_y), .record_ring0(record_ring0),
        .record_ring1(record_ring1), .record_ring2(record_ring2), .record_ring3(record_ring3),
        .record_ring4(record_ring4), .record_saturated(record_saturated), .ready(ready),
        .count_binned(count_binned), .count_closed(count_closed), .count_overrun(count_overrun)
    );

    always #5 clk = !clk;

    // OPERATIONS
    reg  [7:0]  op_code [0:MAX_OPS-1];
    reg  [31:0] op_a [0:MAX_OPS-1];
    reg  [31:0] op_b [0:MAX_OPS-1];
    reg  [31:0] op_c [0:MAX_OPS-1];
    reg  [31:0] op_d [0:MAX_OPS-1];
    integer     op_count;

    reg [8*512-1:0] case_name, ops_file, log_file; // long enough for deep checkouts
    integer      log;
    integer      cycle = 0;

    task automatic fail(input [8*60-1:0] why);
        begin
            if (log != 0) begin
                $fdisplay(log, "Z %0s", why);
                $fclose(log);
            end
            $display("FAIL %0s: %0s (cycle %0d)", case_name, why, cycle);
            $fatal(1);
        end
    endtask

    task automatic load_ops;
        integer handle, fields;
        reg [31:0] f0, f1, f2, f3, f4;
        begin
            op_count = 0;
            handle = $fopen(ops_file, "r");
            if (handle == 0) fail("cannot open the operation file");
            while (!$feof(handle)) begin
                fields = $fscanf(handle, "%h %h %h %h %h\n", f0, f1, f2, f3, f4);
                if (fields == 5) begin
                    if (op_count >= MAX_OPS) fail("operation file too long");
                    if (f0 < OP_PUSH || f0 > OP_DRAIN) fail("unknown operation");
                    op_code[op_count] = f0[7:0];
                    op_a[op_count] = f1;
                    op_b[op_count] = f2;
                    op_c[op_count] = f3;
                    op_d[op_count] = f4;
                    op_count = op_count + 1;
                end else if (fields != 0 || !$feof(handle)) begin
                    fail("unparsed operation line");
                end
            end
            $fclose(handle);
            if (op_count == 0) fail("empty operation file");
        end
    endtask

    // OFFER QUEUE
    reg  [15:0] queue_seq [0:QUEUE-1];
    reg  [21:0] queue_x [0:QUEUE-1];
    reg  [21:0] queue_y [0:QUEUE-1];
    reg  [4:0]  queue_ring [0:QUEUE-1];
    integer     head = 0, tail = 0;              // queue position = event index

    // OBSERVATION AND DRIVE
    // One clocked block samples the DUT before each edge and drives the next
    // cycle, so no two processes race. Cycle n ends at the n-th edge.
    integer pc = 0;
    integer hold = 0;
    reg     in_op = 1'b0;
    reg     finishing = 1'b0;
    integer tail_cycles = 0;
    reg [4:0] levels, last_levels;
    reg     again;

    task automatic observe;
        begin
            // Cycle 1 ends at the first edge, before which the DUT has seen no reset.
            levels = {rst, ready, bin_ready, retire_valid, bin_valid};
            if (cycle == 2 || (cycle > 2 && levels !== last_levels))
                $fdisplay(log, "G %0d %b %b %b %b %b", cycle, rst, ready, bin_ready, retire_valid, bin_valid);
            last_levels = levels;

            if ((^{record_valid, ready, bin_ready, count_binned, count_closed, count_overrun}) === 1'bx &&
                cycle >= 2)
                fail("unknown control output");

            if (record_valid && (^{record_seq, record_count, record_sum_x, record_sum_y, record_ring0,
                                   record_ring1, record_ring2, record_ring3, record_ring4, record_saturated}) === 1'bx)
                fail("unknown record data");
            if (record_valid)
                $fdisplay(log, "V %0d %h %h %h %h %h %h %h %h %h %b", cycle, record_seq, record_count,
                          record_sum_x, record_sum_y, record_ring0, record_ring1, record_ring2,
                          record_ring3, record_ring4, record_saturated);
            if (count_binned)  $fdisplay(log, "P %0d 0", cycle);
            if (count_closed)  $fdisplay(log, "P %0d 1", cycle);
            if (count_overrun) $fdisplay(log, "P %0d 2", cycle);

            if (retire_valid) $fdisplay(log, "T %0d %h", cycle, retire_seq);
            if (bin_valid && bin_ready) begin
                $fdisplay(log, "A %0d %0d %h %h %h %h", cycle, head, bin_seq, bin_x, bin_y, bin_ring);
                head = head + 1;
            end
        end
    endtask

    task automatic push(input integer index);
        begin
            if (tail >= QUEUE) fail("offer queue full");
            queue_seq[tail]  = op_a[index][15:0];
            queue_x[tail]    = op_b[index][21:0];
            queue_y[tail]    = op_c[index][21:0];
            queue_ring[tail] = op_d[index][4:0];
            tail = tail + 1;
        end
    endtask

    initial begin
        log = 0;
        if (!$value$plusargs("case=%s", case_name)) case_name = "acc";
        if (!$value$plusargs("ops=%s", ops_file)) fail("no +ops file given");
        if (!$value$plusargs("log=%s", log_file)) fail("no +log file given");
        log = $fopen(log_file, "w");
        if (log == 0) fail("cannot open the log file");
        load_ops;
        last_levels = 5'd0;
    end

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (cycle > TIMEOUT) fail("time-out");
        observe;

        // Operations run until one of them takes the next cycle.
        retire_valid <= 1'b0;
        again = 1'b1;
        while (again) begin
            again = 1'b0;
            if (pc >= op_count) begin
                // Final drain: everything offered is taken, then the pipeline empties.
                if (!finishing) begin
                    finishing = 1'b1;
                    tail_cycles = 0;
                end
                if (head == tail && !rst) tail_cycles = tail_cycles + 1;
                if (tail_cycles > 16) begin
                    $fdisplay(log, "F %0d", cycle);
                    $fclose(log);
                    $display("DONE %0s: %0d cycles, %0d events offered", case_name, cycle, tail);
                    $finish;
                end
            end else begin
                case (op_code[pc])
                    OP_PUSH: begin
                        push(pc);
                        pc = pc + 1;
                        again = 1'b1;
                    end

                    OP_CYCLE: begin
                        retire_valid <= op_a[pc][0];
                        retire_seq   <= op_b[pc][15:0];
                        pc = pc + 1;
                    end

                    OP_IDLE: begin
                        if (!in_op) begin
                            in_op = 1'b1;
                            hold = op_a[pc];
                        end
                        hold = hold - 1;
                        if (hold <= 0) begin
                            in_op = 1'b0;
                            pc = pc + 1;
                        end
                    end

                    // The core's sources restart with the reset, so what they
                    // offered is dropped, unless op_b asks to keep offering it.
                    OP_RESET: begin
                        if (!in_op) begin
                            in_op = 1'b1;
                            hold = op_a[pc];
                            rst <= 1'b1;
                            if (op_b[pc] == 0) begin
                                if (tail > head) $fdisplay(log, "D %0d %0d %0d", cycle, head, tail);
                                head = tail;
                            end
                        end
                        hold = hold - 1;
                        if (hold <= 0) begin
                            in_op = 1'b0;
                            rst <= 1'b0;
                            pc = pc + 1;
                        end
                    end

                    OP_WAIT_READY: begin
                        if (!in_op) begin
                            in_op = 1'b1;
                            hold = 0;
                        end
                        hold = hold + 1;
                        if (ready && !rst) begin
                            in_op = 1'b0;
                            pc = pc + 1;
                            again = 1'b1;
                        end else if (hold > READY_LIMIT) begin
                            fail("ready did not rise while waiting");
                        end
                    end

                    OP_DRAIN: begin
                        if (!in_op && head == tail) begin
                            in_op = 1'b1;
                            hold = op_a[pc];
                        end
                        if (in_op) begin
                            hold = hold - 1;
                            if (hold <= 0) begin
                                in_op = 1'b0;
                                pc = pc + 1;
                            end
                        end
                    end

                    default: fail("unknown operation");
                endcase
            end
        end

        // Offer the head of the queue in the next cycle.
        if (head < tail) begin
            bin_valid <= 1'b1;
            bin_seq   <= queue_seq[head];
            bin_x     <= queue_x[head];
            bin_y     <= queue_y[head];
            bin_ring  <= queue_ring[head];
        end else begin
            bin_valid <= 1'b0;
        end
    end

endmodule
