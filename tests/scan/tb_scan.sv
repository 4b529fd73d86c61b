// Drives the scan unit from a stimulus file and logs everything it does.
`timescale 1ns/1ps
module tb_scan;

    // STIMULUS CODES
    localparam CONFIG     = 1;
    localparam ENABLE     = 2;
    localparam ABORT      = 3;
    localparam SET_NOW    = 4;
    localparam TIME_VALID = 5;
    localparam ACC_READY  = 6;
    localparam RESET      = 7;
    localparam MARKER     = 8;
    localparam TAINT      = 9;
    localparam LINK       = 10;
    localparam FINISH     = 12;
    localparam PROBE      = 13;

    // LOG CODES
    localparam LOG_BUCKET   = 1;
    localparam LOG_LINE     = 2;
    localparam LOG_RETIRE   = 3;
    localparam LOG_POSITION = 4;
    localparam LOG_COUNT    = 5;
    localparam LOG_STATUS   = 6;
    localparam LOG_POP      = 7;
    localparam LOG_PROBE    = 8;
    localparam LOG_READY    = 9;
    localparam LOG_MERGED   = 10;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg [35:0] now = 36'd0;
    reg time_valid = 1'b0;
    reg acc_ready = 1'b0;

    reg         marker_valid = 1'b0;
    wire        marker_ready;
    reg         marker_frame = 1'b0;
    reg  [35:0] marker_stamp = 36'd0;

    reg  [10:0] n_cols = 11'd16;
    reg  [10:0] n_lines = 11'd16;
    reg  [14:0] dwell = 15'd128;
    reg  [15:0] offset = 16'd0;
    reg  [24:0] line_length = 25'd2048;
    reg         enable = 1'b0;
    reg         abort = 1'b0;

    reg  [3:0]   taint_valid = 4'd0;
    reg  [143:0] taint_start = 144'd0;
    reg  [143:0] taint_end = 144'd0;
    reg  [3:0]   link_up = 4'hF;

    wire        bucket_write;
    wire [10:0] bucket_address;
    wire [24:0] bucket_data;
    wire        line_write;
    wire [10:0] line_address;
    wire [52:0] line_data;
    wire        retire_valid;
    wire [15:0] retire_seq;
    wire        position_valid;
    wire [15:0] position_seq;
    wire [15:0] position_frame;
    wire [19:0] position_index;
    wire [9:0]  position_line;
    wire [9:0]  position_column;
    wire [3:0]  position_incomplete;
    wire        active;
    wire        busy;
    wire        count_retired;
    wire        count_frame;
    wire        count_abort;
    wire        count_marker_ignored;
    wire [3:0]  count_taint_merged;

    scan dut (
        .clk(clk), .rst(rst), .now(now), .time_valid(time_valid), .acc_ready(acc_ready),
        .marker_valid(marker_valid), .marker_ready(marker_ready),
        .marker_frame(marker_frame), .marker_stamp(marker_stamp),
        .n_cols(n_cols), .n_lines(n_lines), .dwell(dwell), .offset(offset),
        .line_length(line_length), .enable(enable), .abort(abort),
        .taint_valid(taint_valid), .taint_start(taint_start), .taint_end(taint_end),
        .link_up(link_up),
        .bucket_write(bucket_write), .bucket_address(bucket_address), .bucket_data(bucket_data),
        .line_write(line_write), .line_address(line_address), .line_data(line_data),
        .retire_valid(retire_valid), .retire_seq(retire_seq),
        .position_valid(position_valid), .position_seq(position_seq),
        .position_frame(position_frame), .position_index(position_index),
        .position_line(position_line), .position_column(position_column),
        .position_incomplete(position_incomplete),
        .active(active), .busy(busy),
        .count_retired(count_retired), .count_frame(count_frame), .count_abort(count_abort),
        .count_marker_ignored(count_marker_ignored), .count_taint_merged(count_taint_merged)
    );

    // MARKER QUEUE
    reg [36:0] queue [0:4095];
    integer queue_head = 0;
    integer queue_tail = 0;

    // STIMULUS
    integer stim_file, log_file, scanned;
    // Stimulus arguments are wide enough for any field; most use fewer bits
    /* verilator lint_off UNUSEDSIGNAL */
    reg [63:0] next_cycle, code, arg_a, arg_b, arg_c, arg_d;
    /* verilator lint_on UNUSEDSIGNAL */
    reg        have_event;
    reg [63:0] cycle = 0;
    reg [63:0] finish_cycle = 64'hFFFF_FFFF_FFFF_FFFF;
    reg [63:0] reset_until = 0;
    reg [35:0] now_base = 36'd0;
    reg [63:0] rate_cycle = 0;
    reg        frozen = 1'b0;
    reg        last_active = 1'b0;
    reg        last_busy = 1'b0;
    reg [2047:0] stim_name, log_name;
    reg        rst_released_last = 1'b1;
    reg        probe_pending = 1'b0;

    // Lines starting with # are comments
    string text;
    task automatic read_event;
        begin
            have_event = 1'b0;
            while (!have_event && !$feof(stim_file)) begin
                scanned = $fgets(text, stim_file);
                if (scanned > 0 && text.substr(0, 0) != "#") begin
                    scanned = $sscanf(text, "%d %d %d %d %d %d", next_cycle, code, arg_a, arg_b, arg_c, arg_d);
                    if (scanned != 6) begin
                        $display("tb_scan: unreadable stimulus line");
                        $fatal(1);
                    end
                    have_event = 1'b1;
                end
            end
        end
    endtask

    task automatic apply_event;
        begin
            case (code)
                CONFIG: begin
                    n_cols      = arg_a[10:0];
                    n_lines     = arg_b[10:0];
                    dwell       = arg_c[14:0];
                    offset      = arg_d[15:0];
                    line_length = arg_a[24:0] * arg_c[24:0];
                end
                ENABLE:     enable = arg_a[0];
                ABORT:      abort = 1'b1;
                SET_NOW: begin
                    now_base   = arg_a[35:0];
                    rate_cycle = cycle;
                    frozen     = arg_b[0];
                end
                TIME_VALID: time_valid = arg_a[0];
                ACC_READY:  acc_ready = arg_a[0];
                RESET: begin
                    rst = 1'b1;
                    reset_until = cycle + arg_a;
                    queue_head = queue_tail;
                end
                MARKER: begin
                    queue[queue_tail % 4096] = {arg_a[0], arg_b[35:0]};
                    queue_tail = queue_tail + 1;
                end
                TAINT: begin
                    taint_valid[arg_a[1:0]] = 1'b1;
                    taint_start[36*arg_a[1:0] +: 36] = arg_b[35:0];
                    taint_end[36*arg_a[1:0] +: 36] = arg_c[35:0];
                end
                LINK:   link_up[arg_a[1:0]] = arg_b[0];
                FINISH: finish_cycle = cycle;
                PROBE:  probe_pending = 1'b1;
                default: begin
                    $display("tb_scan: unknown stimulus code %0d", code);
                    $fatal(1);
                end
            endcase
        end
    endtask

    // Four ticks per 160 MHz cycle seen from a 90 MHz clock
    function automatic [35:0] now_at(input [63:0] at);
        reg [63:0] elapsed;
        begin
            elapsed = at - rate_cycle;
            if (frozen)
                now_at = now_base;
            else
                now_at = now_base + 36'(((elapsed * 16) / 9) * 4);
        end
    endfunction

    initial begin
        if (!$value$plusargs("stim=%s", stim_name)) begin
            $display("tb_scan: no +stim= given");
            $fatal(1);
        end
        if (!$value$plusargs("log=%s", log_name)) begin
            $display("tb_scan: no +log= given");
            $fatal(1);
        end
        stim_file = $fopen(stim_name, "r");
        if (stim_file == 0) begin
            $display("tb_scan: cannot open stimulus");
            $fatal(1);
        end
        log_file = $fopen(log_name, "w");
        if (log_file == 0) begin
            $display("tb_scan: cannot open log");
            $fatal(1);
        end
        read_event();

        forever begin
            // Inputs for this cycle are set half a period before its rising edge
            abort = 1'b0;
            taint_valid = 4'd0;
            if (cycle >= reset_until)
                rst = 1'b0;
            while (have_event && next_cycle == cycle) begin
                apply_event();
                read_event();
            end
            if (have_event && next_cycle < cycle) begin
                $display("tb_scan: stimulus out of order at cycle %0d", cycle);
                $fatal(1);
            end
            now = now_at(cycle);
            marker_valid = (queue_head != queue_tail);
            {marker_frame, marker_stamp} = queue[queue_head % 4096];
            #1;
            if (marker_valid && marker_ready) begin
                $fwrite(log_file, "%0d %0d %0d %0d %0d %0d %0d\n", cycle, now, LOG_POP, marker_frame, marker_stamp, 0, 0);
                queue_head = queue_head + 1;
            end
            if (!rst && cycle >= 1 && rst_released_last)
                $fwrite(log_file, "%0d %0d %0d %0d %0d %0d %0d\n", cycle, now, LOG_READY, marker_ready, 0, 0, 0);
            #4 clk = 1'b1;
            #1;

            // Outputs registered at this edge are logged against this cycle
            if (bucket_write)
                $fwrite(log_file, "%0d %0d %0d %0d %0d %0d %0d\n", cycle, now, LOG_BUCKET, bucket_address, bucket_data, 0, 0);
            if (line_write)
                $fwrite(log_file, "%0d %0d %0d %0d %0d %0d %0d\n", cycle, now, LOG_LINE, line_address, line_data, 0, 0);
            if (retire_valid)
                $fwrite(log_file, "%0d %0d %0d %0d %0d %0d %0d\n", cycle, now, LOG_RETIRE, retire_seq, 0, 0, 0);
            if (position_valid)
                $fwrite(log_file, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", cycle, now, LOG_POSITION,
                        position_seq, position_frame, position_index, position_line, position_column,
                        position_incomplete, 0);
            if (count_retired || count_frame || count_abort || count_marker_ignored || |count_taint_merged)
                $fwrite(log_file, "%0d %0d %0d %0d %0d %0d %0d\n", cycle, now, LOG_COUNT,
                        {count_taint_merged, count_marker_ignored, count_abort, count_frame, count_retired}, 0, 0, 0);
            // The merged window as stored, read from inside the taint list
            if (count_taint_merged[0])
                $fwrite(log_file, "%0d %0d %0d %0d %0d %0d %0d\n", cycle, now, LOG_MERGED, 0,
                        dut.taint_list[0].newest_start, dut.taint_list[0].newest_end, 0);
            if (count_taint_merged[1])
                $fwrite(log_file, "%0d %0d %0d %0d %0d %0d %0d\n", cycle, now, LOG_MERGED, 1,
                        dut.taint_list[1].newest_start, dut.taint_list[1].newest_end, 0);
            if (count_taint_merged[2])
                $fwrite(log_file, "%0d %0d %0d %0d %0d %0d %0d\n", cycle, now, LOG_MERGED, 2,
                        dut.taint_list[2].newest_start, dut.taint_list[2].newest_end, 0);
            if (count_taint_merged[3])
                $fwrite(log_file, "%0d %0d %0d %0d %0d %0d %0d\n", cycle, now, LOG_MERGED, 3,
                        dut.taint_list[3].newest_start, dut.taint_list[3].newest_end, 0);
            if (active != last_active || busy != last_busy)
                $fwrite(log_file, "%0d %0d %0d %0d %0d %0d %0d\n", cycle, now, LOG_STATUS, active, busy, 0, 0);
            if (probe_pending)
                $fwrite(log_file, "%0d %0d %0d %0d %0d %0d %0d\n", cycle, now, LOG_PROBE, active, busy, 0, 0);
            probe_pending = 1'b0;
            last_active = active;
            last_busy = busy;
            rst_released_last = rst;

            if (cycle >= finish_cycle) begin
                $fclose(log_file);
                $finish;
            end
            #4 clk = 1'b0;
            cycle = cycle + 1;
        end
    end

endmodule
