// Self-checking testbench of the event lane against the reference outcomes.
`timescale 1ns / 1ps

module tb_lane #(
    parameter PIPELINE   = 13,             // events that a reset may lose in flight
    parameter MAX_OPS    = 1 << 17,
    parameter MAX_EVENTS = 1 << 16,
    parameter TIMEOUT    = 5000000         // cycles
);

    localparam OP_CONFIG = 1, OP_EVENT = 2, OP_BUCKET = 3, OP_LINE = 4, OP_MASK = 5;
    localparam OP_DRAIN = 6, OP_RESET = 7, OP_WAIT_READY = 8, OP_IDLE = 9;
    localparam OP_STALL = 10, OP_GAP = 11, OP_FULL_RATE = 12;

    localparam BIN = 0, LATE = 1, EARLY = 2, MASKED = 3, OUTSIDE = 4;

    // DUT
    reg               clk = 1'b0;
    reg               rst = 1'b1;
    wire              ready;
    reg               event_valid = 1'b0;
    wire              event_ready;
    reg  [63:0]       event_word = 64'd0;
    reg               event_late = 1'b0;
    reg               event_early = 1'b0;
    reg               bucket_write = 1'b0;
    reg  [10:0]       bucket_address = 11'd0;
    reg  [24:0]       bucket_data = 25'd0;
    reg               line_write = 1'b0;
    reg  [10:0]       line_address = 11'd0;
    reg  [52:0]       line_data = 53'd0;
    reg  [14:0]       dwell = 15'd128;
    reg  [24:0]       line_length = 25'd0;
    reg  [2:0]        orient = 3'd0;
    reg  [11:0]       offset_x = 12'd0;
    reg  [11:0]       offset_y = 12'd0;
    reg  [12:0]       center_x = 13'd0;
    reg  [12:0]       center_y = 13'd0;
    reg  signed [17:0] a11 = 18'sd0, a12 = 18'sd0, a21 = 18'sd0, a22 = 18'sd0;
    reg  [31:0]       ring_inner [0:4];
    reg  [31:0]       ring_outer [0:4];
    reg               segmented_mode = 1'b0;
    reg               mask_write = 1'b0;
    reg  [10:0]       mask_address = 11'd0;
    reg  [31:0]       mask_data = 32'd0;
    wire              bin_valid;
    reg               bin_ready = 1'b1;
    wire [15:0]       bin_seq;
    wire signed [21:0] bin_x, bin_y;
    wire [4:0]        bin_ring;
    wire              count_late, count_early, count_masked, count_outside;

    lane dut (
        .clk(clk), .rst(rst), .ready(ready),
        .event_valid(event_valid), .event_ready(event_ready), .event_word(event_word),
        .event_late(event_late), .event_early(event_early),
        .bucket_write(bucket_write), .bucket_address(bucket_address), .bucket_data(bucket_data),
        .line_write(line_write), .line_address(line_address), .line_data(line_data),
        .dwell(dwell), .line_length(line_length), .orient(orient), .offset_x(offset_x), .offset_y(offset_y),
        .center_x(center_x), .center_y(center_y), .a11(a11), .a12(a12), .a21(a21), .a22(a22),
        .ring_inner0(ring_inner[0]), .ring_inner1(ring_inner[1]), .ring_inner2(ring_inner[2]),
        .ring_inner3(ring_inner[3]), .ring_inner4(ring_inner[4]), .ring_outer0(ring_outer[0]),
        .ring_outer1(ring_outer[1]), .ring_outer2(ring_outer[2]), .ring_outer3(ring_outer[3]),
        .ring_outer4(ring_outer[4]), .segmented_mode(segmented_mode),
        .mask_write(mask_write), .mask_address(mask_address), .mask_data(mask_data),
        .bin_valid(bin_valid), .bin_ready(bin_ready), .bin_seq(bin_seq), .bin_x(bin_x), .bin_y(bin_y),
        .bin_ring(bin_ring),
        .count_late(count_late), .count_early(count_early), .count_masked(count_masked),
        .count_outside(count_outside)
    );

    always #5 clk = !clk;

    // STIMULUS AND EXPECTED OUTCOMES
    reg  [7:0]  op_code [0:MAX_OPS-1];
    reg  [63:0] op_a [0:MAX_OPS-1];
    reg  [63:0] op_b [0:MAX_OPS-1];
    reg         op_hold [0:MAX_OPS-1];     // write held until ready
    reg  [2:0]  expect_kind [0:MAX_EVENTS-1];
    reg  [15:0] expect_seq [0:MAX_EVENTS-1];
    reg  [21:0] expect_x [0:MAX_EVENTS-1];
    reg  [21:0] expect_y [0:MAX_EVENTS-1];
    reg  [4:0]  expect_ring [0:MAX_EVENTS-1];
    integer     op_count, event_count;
    integer     cycle = 0;

    reg [8*512-1:0] case_name;
    reg [8*512-1:0] ops_file, expect_file;
    integer      seed;

    task automatic load_files;
        integer handle, fields;
        reg [63:0] f0, f1, f2, f3, f4;
        begin
            op_count = 0;
            handle = $fopen(ops_file, "r");
            if (handle == 0) fail("cannot open the operation file");
            while (!$feof(handle)) begin
                fields = $fscanf(handle, "%h %h %h %h\n", f0, f1, f2, f3);
                if (fields == 4) begin
                    if (op_count >= MAX_OPS) fail("operation file too long");
                    op_code[op_count] = f0[7:0];
                    op_a[op_count] = f1;
                    op_b[op_count] = f2;
                    op_hold[op_count] = f3[0];
                    op_count = op_count + 1;
                end else if (fields > 0) fail("unparsed operation line");
            end
            $fclose(handle);

            event_count = 0;
            handle = $fopen(expect_file, "r");
            if (handle == 0) fail("cannot open the expected file");
            while (!$feof(handle)) begin
                fields = $fscanf(handle, "%h %h %h %h %h\n", f0, f1, f2, f3, f4);
                if (fields == 5) begin
                    if (event_count >= MAX_EVENTS) fail("expected file too long");
                    expect_kind[event_count] = f0[2:0];
                    expect_seq[event_count] = f1[15:0];
                    expect_x[event_count] = f2[21:0];
                    expect_y[event_count] = f3[21:0];
                    expect_ring[event_count] = f4[4:0];
                    event_count = event_count + 1;
                end else if (fields > 0) fail("unparsed expected line");
            end
            $fclose(handle);
            if (op_count == 0 || event_count == 0) fail("empty case");
        end
    endtask

    task automatic fail(input [8*80-1:0] why);
        begin
            $display("FAIL %0s: %0s (cycle %0d)", case_name, why, cycle);
            $fatal(1);
        end
    endtask

    // OBSERVATION AND DRIVE
    // One clocked block both samples the DUT and drives it, so every sample is
    // the value before the edge and no two processes race. Events leave the
    // lane in order. For the current reset segment the block keeps the next
    // expected bin and the count of each outcome.
    integer segment_start = 0;         // first event of the segment
    integer accepted = 0;              // events taken in the segment
    integer next_bin = 0;
    integer observed [0:4];
    integer total [0:4];               // over all segments
    integer stall_percent = 0, gap_percent = 0;
    reg     full_rate = 1'b0;
    reg     taken_once = 1'b0;
    integer refused = 0;
    integer pc = 0;
    integer hold = 0;                  // cycles left in a reset or idle
    integer waited = 0;
    integer lost, index;
    reg     started = 1'b0;
    reg     again;
    reg     finished = 1'b0;

    localparam RUN = 0, IN_RESET = 1, FINAL = 2, DONE = 3;
    integer state = RUN;

    function automatic integer seen;
        input dummy;
        begin
            seen = observed[0] + observed[1] + observed[2] + observed[3] + observed[4];
        end
    endfunction

    // Counts of each kind among the first n events of the segment must equal what was seen.
    task automatic check_prefix(input integer n, input [8*40-1:0] where);
        integer kind, event_index;
        integer wanted [0:4];
        begin
            for (kind = 0; kind < 5; kind = kind + 1) wanted[kind] = 0;
            for (event_index = segment_start; event_index < segment_start + n; event_index = event_index + 1)
                wanted[expect_kind[event_index]] = wanted[expect_kind[event_index]] + 1;
            for (kind = 0; kind < 5; kind = kind + 1)
                if (wanted[kind] != observed[kind]) begin
                    $display("  %0s: kind %0d seen %0d, expected %0d over %0d events", where, kind,
                             observed[kind], wanted[kind], n);
                    fail("outcome counts differ from the reference");
                end
        end
    endtask

    task automatic new_segment;
        integer kind;
        begin
            segment_start = segment_start + accepted;
            accepted = 0;
            next_bin = segment_start;
            for (kind = 0; kind < 5; kind = kind + 1) begin
                total[kind] = total[kind] + observed[kind];
                observed[kind] = 0;
            end
        end
    endtask

    task automatic monitor;
        integer pulses;
        begin
            pulses = {31'd0, count_late} + {31'd0, count_early} + {31'd0, count_masked} + {31'd0, count_outside};
            if (pulses > 1) fail("more than one counter pulse in a cycle");
            if (count_late)    observed[LATE]    = observed[LATE] + 1;
            if (count_early)   observed[EARLY]   = observed[EARLY] + 1;
            if (count_masked)  observed[MASKED]  = observed[MASKED] + 1;
            if (count_outside) observed[OUTSIDE] = observed[OUTSIDE] + 1;

            // The accumulator takes nothing while it is in reset.
            if (!rst && bin_valid && bin_ready) begin
                while (next_bin < event_count && expect_kind[next_bin] != BIN)
                    next_bin = next_bin + 1;
                if (next_bin >= event_count) fail("bin beyond the expected events");
                if (bin_seq !== expect_seq[next_bin] || bin_x !== expect_x[next_bin] ||
                    bin_y !== expect_y[next_bin] || bin_ring !== expect_ring[next_bin]) begin
                    $display("  event %0d: got seq %h x %h y %h ring %h, expected %h %h %h %h", next_bin,
                             bin_seq, bin_x, bin_y, bin_ring, expect_seq[next_bin], expect_x[next_bin],
                             expect_y[next_bin], expect_ring[next_bin]);
                    fail("bin differs from the reference");
                end
                observed[BIN] = observed[BIN] + 1;
                next_bin = next_bin + 1;
            end

            if ((rst || !ready) && event_ready) fail("event_ready high in reset or while clearing");
            if (started && !rst && ((^{event_ready, bin_valid, ready, count_late, count_early,
                                       count_masked, count_outside}) === 1'bx))
                fail("unknown control output after reset");
            if (full_rate && taken_once && event_valid && !event_ready) refused = refused + 1;
        end
    endtask

    initial begin
        if (!$value$plusargs("case=%s", case_name)) case_name = "lane";
        if (!$value$plusargs("ops=%s", ops_file)) ops_file = "lane.ops";
        if (!$value$plusargs("expect=%s", expect_file)) expect_file = "lane.expect";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        index = $urandom(seed);
        for (index = 0; index < 5; index = index + 1) begin
            ring_inner[index] = 32'd0;
            ring_outer[index] = 32'd0;
        end
        for (index = 0; index < 5; index = index + 1) begin
            observed[index] = 0;
            total[index] = 0;
        end
        load_files;
        hold = 4;
        state = IN_RESET;
    end

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (cycle > TIMEOUT) fail("time-out");
        monitor;

        bin_ready    <= ($urandom % 100) >= stall_percent;
        bucket_write <= 1'b0;
        line_write   <= 1'b0;
        mask_write   <= 1'b0;

        // The event offered before this edge moves on when it was taken.
        if (event_valid && event_ready) begin
            event_valid <= 1'b0;
            accepted = accepted + 1;
            taken_once = 1'b1;
        end

        case (state)
            IN_RESET: begin
                hold = hold - 1;
                if (hold <= 0) begin
                    rst <= 1'b0;
                    started = 1'b1;
                    state = RUN;
                end
            end

            RUN: begin
                again = 1'b1;
                while (again) begin
                    again = 1'b0;
                    if (pc >= op_count) begin
                        state = FINAL;
                        waited = 0;
                        stall_percent = 0;
                    end else if (event_valid && !event_ready) begin
                        // wait for the offered event
                    end else begin
                        case (op_code[pc])
                            OP_CONFIG: begin
                                case (op_a[pc])
                                    0:  dwell       <= op_b[pc][14:0];
                                    1:  line_length <= op_b[pc][24:0];
                                    2:  orient      <= op_b[pc][2:0];
                                    3:  offset_x    <= op_b[pc][11:0];
                                    4:  offset_y    <= op_b[pc][11:0];
                                    5:  center_x    <= op_b[pc][12:0];
                                    6:  center_y    <= op_b[pc][12:0];
                                    7:  a11         <= op_b[pc][17:0];
                                    8:  a12         <= op_b[pc][17:0];
                                    9:  a21         <= op_b[pc][17:0];
                                    10: a22         <= op_b[pc][17:0];
                                    11: ring_inner[0] <= op_b[pc][31:0];
                                    12: ring_inner[1] <= op_b[pc][31:0];
                                    13: ring_inner[2] <= op_b[pc][31:0];
                                    14: ring_inner[3] <= op_b[pc][31:0];
                                    15: ring_outer[0] <= op_b[pc][31:0];
                                    16: ring_outer[1] <= op_b[pc][31:0];
                                    17: ring_outer[2] <= op_b[pc][31:0];
                                    18: ring_outer[3] <= op_b[pc][31:0];
                                    19: ring_inner[4] <= op_b[pc][31:0];
                                    20: ring_outer[4] <= op_b[pc][31:0];
                                    21: segmented_mode <= op_b[pc][0];
                                    default: fail("unknown configuration field");
                                endcase
                                pc = pc + 1;
                            end

                            OP_EVENT: begin
                                if (($urandom % 100) >= gap_percent) begin
                                    event_valid <= 1'b1;
                                    event_word  <= op_a[pc];
                                    event_late  <= op_b[pc][1];
                                    event_early <= op_b[pc][0];
                                    pc = pc + 1;
                                end
                            end

                            OP_BUCKET: begin
                                if (op_hold[pc] && bucket_write && ready) begin
                                    pc = pc + 1;
                                end else begin
                                    bucket_write   <= 1'b1;
                                    bucket_address <= op_a[pc][10:0];
                                    bucket_data    <= op_b[pc][24:0];
                                    if (!op_hold[pc]) pc = pc + 1;
                                end
                            end

                            OP_LINE: begin
                                if (op_hold[pc] && line_write && ready) begin
                                    pc = pc + 1;
                                end else begin
                                    line_write   <= 1'b1;
                                    line_address <= op_a[pc][10:0];
                                    line_data    <= op_b[pc][52:0];
                                    if (!op_hold[pc]) pc = pc + 1;
                                end
                            end

                            OP_MASK: begin
                                mask_write   <= 1'b1;
                                mask_address <= op_a[pc][10:0];
                                mask_data    <= op_b[pc][31:0];
                                pc = pc + 1;
                            end

                            OP_DRAIN: begin
                                if (event_valid) begin
                                    // offered event still to be counted
                                end else if (seen(0) >= accepted) begin
                                    check_prefix(accepted, "drain");
                                    waited = 0;
                                    pc = pc + 1;
                                end else begin
                                    waited = waited + 1;
                                    if (waited > 100000) fail("drain did not finish");
                                end
                            end

                            OP_RESET: begin
                                if (!rst) begin
                                    rst <= 1'b1;
                                    hold = op_a[pc];
                                end else begin
                                    // First edge in reset: pulses of the last cycle
                                    // before it still count, bins do not.
                                    if (hold == op_a[pc]) begin
                                        lost = accepted - seen(0);
                                        if (lost < 0 || lost > PIPELINE) fail("events lost in reset out of range");
                                        $display("  reset at cycle %0d drops %0d events in flight", cycle, lost);
                                        check_prefix(seen(0), "reset");
                                        new_segment;
                                    end
                                    hold = hold - 1;
                                    if (hold <= 0) begin
                                        // The next operation goes out with the release.
                                        rst <= 1'b0;
                                        pc = pc + 1;
                                        again = 1'b1;
                                    end
                                end
                            end

                            OP_WAIT_READY: if (ready) pc = pc + 1;

                            OP_IDLE: begin
                                hold = hold + 1;
                                if (hold >= op_a[pc]) begin
                                    hold = 0;
                                    pc = pc + 1;
                                end
                            end

                            OP_STALL: begin
                                stall_percent = op_a[pc];
                                pc = pc + 1;
                            end

                            OP_GAP: begin
                                gap_percent = op_a[pc];
                                pc = pc + 1;
                            end

                            OP_FULL_RATE: begin
                                full_rate = op_a[pc][0];
                                pc = pc + 1;
                            end

                            default: fail("unknown operation");
                        endcase
                    end
                end
            end

            FINAL: begin
                if (!event_valid && seen(0) >= accepted) begin
                    waited = waited + 1;
                    if (waited > 20) begin
                        check_prefix(accepted, "end");
                        if (segment_start + accepted != event_count)
                            fail("not every expected event was offered");
                        if (full_rate && refused != 0) begin
                            $display("  %0d refused cycles", refused);
                            fail("lane refused events at full rate");
                        end
                        new_segment;
                        $display("PASS %0s: %0d events, %0d binned, %0d late, %0d early, %0d masked, %0d outside, %0d cycles",
                                 case_name, event_count, total[BIN], total[LATE], total[EARLY],
                                 total[MASKED], total[OUTSIDE], cycle);
                        state = DONE;
                        $finish;
                    end
                end else begin
                    waited = 0;
                    hold = hold + 1;
                    if (hold > 100000) fail("final drain did not finish");
                end
            end

            default: ;
        endcase
    end

endmodule
