// Self-checking bench for the merge, driven by a stimulus file and checked against expected results.
`timescale 1ns / 1ps

module tb_merge;

    localparam MAX_EVENTS  = 65536;
    localparam MAX_RESULTS = 16384;
    localparam MAX_RESETS  = 16;
    localparam BOOT_RESET  = 5;                 // cycles of reset before any stimulus
    localparam DRAIN       = 300;

    // CLOCK AND DUT
    reg clk = 1'b0;
    always #5 clk = !clk;

    reg                rst = 1'b1;
    reg  [3:0]         record_valid = 4'd0;
    reg  [63:0]        record_seq = 64'd0;
    reg  [63:0]        record_count = 64'd0;
    reg  [127:0]       record_sum_x = 128'd0;
    reg  [127:0]       record_sum_y = 128'd0;
    reg  [279:0]       record_rings = 280'd0;
    reg  [3:0]         record_saturated = 4'd0;
    reg                position_valid = 1'b0;
    reg  [15:0]        position_seq = 16'd0;
    reg  [15:0]        position_frame = 16'd0;
    reg  [19:0]        position_index = 20'd0;
    reg  [9:0]         position_line = 10'd0;
    reg  [9:0]         position_column = 10'd0;
    reg  [3:0]         position_incomplete = 4'd0;
    reg  [143:0]       descan_x = 144'd0;
    reg  [143:0]       descan_y = 144'd0;
    reg  signed [17:0] rot_cos = 18'sd65536;
    reg  signed [17:0] rot_sin = 18'sd0;

    wire               result_valid;
    wire [127:0]       result_data;
    wire [15:0]        result_frame;
    wire [19:0]        result_position;
    wire               count_misaligned;

    merge dut (
        .clk                 (clk),
        .rst                 (rst),
        .record_valid        (record_valid),
        .record_seq          (record_seq),
        .record_count        (record_count),
        .record_sum_x        (record_sum_x),
        .record_sum_y        (record_sum_y),
        .record_rings        (record_rings),
        .record_saturated    (record_saturated),
        .position_valid      (position_valid),
        .position_seq        (position_seq),
        .position_frame      (position_frame),
        .position_index      (position_index),
        .position_line       (position_line),
        .position_column     (position_column),
        .position_incomplete (position_incomplete),
        .descan_x            (descan_x),
        .descan_y            (descan_y),
        .rot_cos             (rot_cos),
        .rot_sin             (rot_sin),
        .result_valid        (result_valid),
        .result_data         (result_data),
        .result_frame        (result_frame),
        .result_position     (result_position),
        .count_misaligned    (count_misaligned)
    );

    // STIMULUS
    reg [3:0]   event_kind       [0:MAX_EVENTS-1];
    reg [31:0]  event_cycle      [0:MAX_EVENTS-1];
    reg [1:0]   event_lane       [0:MAX_EVENTS-1];
    reg [15:0]  event_seq        [0:MAX_EVENTS-1];
    reg [15:0]  event_frame      [0:MAX_EVENTS-1];
    reg [19:0]  event_index      [0:MAX_EVENTS-1];
    reg [9:0]   event_line       [0:MAX_EVENTS-1];
    reg [9:0]   event_column     [0:MAX_EVENTS-1];
    reg [3:0]   event_incomplete [0:MAX_EVENTS-1];
    reg [15:0]  event_count      [0:MAX_EVENTS-1];
    reg [31:0]  event_sum_x      [0:MAX_EVENTS-1];
    reg [31:0]  event_sum_y      [0:MAX_EVENTS-1];
    reg [69:0]  event_rings      [0:MAX_EVENTS-1];
    reg         event_saturated  [0:MAX_EVENTS-1];
    reg [31:0]  reset_start      [0:MAX_RESETS-1];
    reg [31:0]  reset_length     [0:MAX_RESETS-1];

    reg [127:0] expect_data      [0:MAX_RESULTS-1];
    reg [15:0]  expect_frame     [0:MAX_RESULTS-1];
    reg [19:0]  expect_position  [0:MAX_RESULTS-1];
    reg [31:0]  expect_ready     [0:MAX_RESULTS-1];

    integer     events = 0;
    integer     resets = 0;
    integer     results_expected = 0;
    integer     misaligned_expected = 0;
    integer     latency_bound = 0;
    integer     end_cycle = 0;

    reg [8*256-1:0] case_name;
    reg [8*256-1:0] stim_file;
    reg [8*256-1:0] expect_file;

    task automatic load;
        integer     handle, code, k;
        reg [31:0]  kind, cycle, value;
        reg [31:0]  word [0:13];
        begin
            handle = $fopen(stim_file, "r");
            if (handle == 0) begin
                $display("FAIL %0s: cannot open stimulus", case_name);
                $fatal(1);
            end
            while (!$feof(handle)) begin
                code = $fscanf(handle, "%h %h", kind, cycle);
                if (code == 2) begin
                    case (kind)
                        0: begin
                            for (k = 0; k < 14; k = k + 1)
                                code = $fscanf(handle, "%h", word[k]);
                            for (k = 0; k < 6; k = k + 1) begin
                                descan_x[24 * k +: 24] = word[k][23:0];
                                descan_y[24 * k +: 24] = word[6 + k][23:0];
                            end
                            rot_cos = word[12][17:0];
                            rot_sin = word[13][17:0];
                        end
                        1: begin
                            event_kind[events]  = 4'd1;
                            event_cycle[events] = cycle;
                            code = $fscanf(handle, "%h %h %h %h %h %h", event_seq[events], event_frame[events],
                                           event_index[events], event_line[events], event_column[events],
                                           event_incomplete[events]);
                            events = events + 1;
                        end
                        2: begin
                            event_kind[events]  = 4'd2;
                            event_cycle[events] = cycle;
                            code = $fscanf(handle, "%h", value);
                            event_lane[events] = value[1:0];
                            code = $fscanf(handle, "%h %h %h %h", event_seq[events], event_count[events],
                                           event_sum_x[events], event_sum_y[events]);
                            for (k = 0; k < 5; k = k + 1) begin
                                code = $fscanf(handle, "%h", value);
                                event_rings[events][14 * k +: 14] = value[13:0];
                            end
                            code = $fscanf(handle, "%h", value);
                            event_saturated[events] = value[0];
                            events = events + 1;
                        end
                        3: begin
                            code = $fscanf(handle, "%h", value);
                            reset_start[resets]  = cycle;
                            reset_length[resets] = value;
                            resets = resets + 1;
                        end
                        default: end_cycle = cycle;
                    endcase
                end
            end
            $fclose(handle);

            handle = $fopen(expect_file, "r");
            if (handle == 0) begin
                $display("FAIL %0s: cannot open expected results", case_name);
                $fatal(1);
            end
            while (!$feof(handle)) begin
                code = $fscanf(handle, "%h", kind);
                if (code == 1) begin
                    if (kind == 1) begin
                        code = $fscanf(handle, "%h %h %h %h", expect_data[results_expected],
                                       expect_frame[results_expected], expect_position[results_expected],
                                       expect_ready[results_expected]);
                        results_expected = results_expected + 1;
                    end else begin
                        code = $fscanf(handle, "%h %h %h", misaligned_expected, latency_bound, value);
                        if (value != results_expected) begin
                            $display("FAIL %0s: expected file lists %0d results, counted %0d", case_name,
                                     value, results_expected);
                            $fatal(1);
                        end
                    end
                end
            end
            $fclose(handle);
        end
    endtask

    function automatic in_reset(input integer cycle);
        integer k;
        begin
            in_reset = cycle < BOOT_RESET;
            for (k = 0; k < resets; k = k + 1)
                if (cycle >= reset_start[k] && cycle < reset_start[k] + reset_length[k])
                    in_reset = 1'b1;
        end
    endfunction

    // DRIVE
    // Inputs for edge number `edges` are set on the falling edge before it.
    integer edges = 0;
    integer next_event = 0;
    reg [1:0] lane_of;

    always @(posedge clk)
        edges <= edges + 1;

    always @(negedge clk) begin
        rst            = in_reset(edges);
        record_valid   = 4'd0;
        position_valid = 1'b0;
        while (next_event < events && event_cycle[next_event] == edges) begin
            if (event_kind[next_event] == 4'd1) begin
                position_valid      = 1'b1;
                position_seq        = event_seq[next_event];
                position_frame      = event_frame[next_event];
                position_index      = event_index[next_event];
                position_line       = event_line[next_event];
                position_column     = event_column[next_event];
                position_incomplete = event_incomplete[next_event];
            end else begin
                lane_of = event_lane[next_event];
                record_valid[lane_of]             = 1'b1;
                record_seq[16 * lane_of +: 16]    = event_seq[next_event];
                record_count[16 * lane_of +: 16]  = event_count[next_event];
                record_sum_x[32 * lane_of +: 32]  = event_sum_x[next_event];
                record_sum_y[32 * lane_of +: 32]  = event_sum_y[next_event];
                record_rings[70 * lane_of +: 70]  = event_rings[next_event];
                record_saturated[lane_of]         = event_saturated[next_event];
            end
            next_event = next_event + 1;
        end
    end

    // CHECK
    // Outputs seen on a falling edge come from the rising edge just before it.
    integer seen = 0;
    integer errors = 0;
    integer misaligned_seen = 0;
    integer latency = 0;
    integer latency_max = 0;
    integer last_edge;

    // Every kind of error is printed the first time it is seen.
    reg [8*64-1:0] kinds [0:15];
    integer        kinds_seen = 0;

    task automatic error(input [8*64-1:0] message);
        integer k;
        reg     known;
        begin
            errors = errors + 1;
            known  = 1'b0;
            for (k = 0; k < kinds_seen; k = k + 1)
                if (kinds[k] == message)
                    known = 1'b1;
            if (!known && kinds_seen < 16) begin
                kinds[kinds_seen] = message;
                kinds_seen = kinds_seen + 1;
                $display("  edge %0d: %0s", last_edge, message);
            end
        end
    endtask

    always @(negedge clk) begin
        last_edge = edges - 1;
        if (last_edge >= 0) begin
            if (result_valid === 1'bx || count_misaligned === 1'bx)
                error("unknown control output");
            if (in_reset(last_edge) && (result_valid !== 1'b0 || count_misaligned !== 1'b0))
                error("output active in reset");
            if (count_misaligned === 1'b1)
                misaligned_seen = misaligned_seen + 1;
            if (result_valid === 1'b1) begin
                if (seen >= results_expected) begin
                    error("result beyond the expected ones");
                end else begin
                    if (result_data !== expect_data[seen] && errors < 4)
                        $display("  result %0d data %h, expected %h", seen, result_data, expect_data[seen]);
                    if (result_data !== expect_data[seen])
                        error("result data differs");
                    if (result_frame !== expect_frame[seen] || result_position !== expect_position[seen])
                        error("result frame or position differs");
                    latency = last_edge - expect_ready[seen];
                    if (latency > latency_max)
                        latency_max = latency;
                    if (latency_bound != 0 && latency > latency_bound)
                        error("result later than the latency bound");
                end
                seen = seen + 1;
            end
        end
    end

    // RUN
    initial begin
        if (!$value$plusargs("case=%s", case_name))
            case_name = "unnamed";
        if (!$value$plusargs("stim=%s", stim_file) || !$value$plusargs("expect=%s", expect_file)) begin
            $display("FAIL %0s: +stim and +expect are required", case_name);
            $fatal(1);
        end
        load();
        if (events == 0 || end_cycle == 0) begin
            $display("FAIL %0s: empty stimulus", case_name);
            $fatal(1);
        end
        wait (edges >= end_cycle + DRAIN);
        @(negedge clk);
        if (seen != results_expected)
            error("number of results differs");
        if (misaligned_seen != misaligned_expected)
            error("misalignment count differs");
        if (errors == 0) begin
            $display("PASS %0s: %0d results, %0d misaligned, latency up to %0d cycles", case_name, seen,
                     misaligned_seen, latency_max);
            $finish;
        end else begin
            $display("FAIL %0s: %0d errors, %0d of %0d results, %0d of %0d misaligned, latency up to %0d",
                     case_name, errors, seen, results_expected, misaligned_seen, misaligned_expected,
                     latency_max);
            $fatal(1);
        end
    end

endmodule
