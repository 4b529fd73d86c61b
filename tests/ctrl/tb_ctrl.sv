// Testbench of the register file: runs an operation file against a timeline and logs every port event by cycle.
`timescale 1ns / 1ps

module tb_ctrl #(
    parameter MAX_OPS      = 1 << 16,
    parameter MAX_SEGMENTS = 1 << 18,
    parameter MAX_CYCLES   = 400000,
    parameter WAIT_LIMIT   = 5000,         // cycles a handshake or a drain may take
    parameter POWER_UP     = 8              // cycles of reset at the start
);

    localparam OP_ACCESS = 1, OP_IDLE = 2, OP_UNTIL = 3, OP_QUIET = 4, OP_STATUS = 5, OP_STAMPS = 6,
               OP_PRELOAD = 7, OP_FINISH = 8, OP_STORE = 9;
    localparam GROUPS = 5;                  // pulses are totalled per chip and for the globals

    // DUT
    reg          clk = 1'b1;
    reg          rst = 1'b1;
    reg          reg_valid = 1'b0;
    wire         reg_ready;
    reg          reg_write = 1'b0;
    reg  [15:0]  reg_address = 16'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire         reg_resp_valid;
    wire [31:0]  reg_resp_data;
    wire [2:0]   reg_resp_status;

    wire         scan_enable;
    wire [10:0]  n_cols, n_lines;
    wire [14:0]  dwell;
    wire [15:0]  offset;
    wire [24:0]  line_length;
    wire [12:0]  center_x, center_y;
    wire signed [17:0] a11, a12, a21, a22;
    wire         segmented_mode;
    wire [159:0] ring_inner, ring_outer;
    wire [143:0] descan_x, descan_y;
    wire signed [17:0] rot_cos, rot_sin;
    wire [11:0]  chip_orient;
    wire [47:0]  chip_offset_x, chip_offset_y;
    wire [35:0]  t0_load;
    wire [3:0]   mask_write;
    wire [10:0]  mask_address;
    wire [31:0]  mask_data;
    wire         store_hold;

    wire         t0_toggle, scan_abort;
    wire [3:0]   retrain;
    wire         core_soft_reset, eth_soft_reset, sdram_soft_reset;

    reg  [3:0]   link_up = 4'd0;
    reg          scan_active = 1'b0;
    reg          scan_busy = 1'b0;
    reg          pll_locked = 1'b0;
    reg          clear_running = 1'b0;
    reg          time_valid = 1'b0;
    reg  [143:0] link_down_stamp = 144'd0;
    reg  [143:0] link_up_stamp = 144'd0;
    reg          store_ready = 1'b0;
    reg          resend_busy = 1'b0;
    reg  [31:0]  store_write_position = 32'd0;
    reg  [31:0]  store_oldest = 32'd0;
    // The pulse inputs start unknown and are set at the first falling edge, so that the combinational
    // logic behind them is evaluated once in Icarus.
    reg  [51:0]  lane_count;
    reg  [14:0]  global_count;

    ctrl dut (
        .clk(clk), .rst(rst),
        .reg_valid(reg_valid), .reg_ready(reg_ready), .reg_write(reg_write), .reg_address(reg_address),
        .reg_wdata(reg_wdata), .reg_resp_valid(reg_resp_valid), .reg_resp_data(reg_resp_data),
        .reg_resp_status(reg_resp_status),
        .scan_enable(scan_enable), .n_cols(n_cols), .n_lines(n_lines), .dwell(dwell), .offset(offset),
        .line_length(line_length), .center_x(center_x), .center_y(center_y),
        .a11(a11), .a12(a12), .a21(a21), .a22(a22), .segmented_mode(segmented_mode),
        .ring_inner(ring_inner), .ring_outer(ring_outer),
        .descan_x(descan_x), .descan_y(descan_y), .rot_cos(rot_cos), .rot_sin(rot_sin),
        .chip_orient(chip_orient), .chip_offset_x(chip_offset_x), .chip_offset_y(chip_offset_y),
        .t0_load(t0_load), .mask_write(mask_write), .mask_address(mask_address), .mask_data(mask_data),
        .store_hold(store_hold),
        .t0_toggle(t0_toggle), .scan_abort(scan_abort), .retrain(retrain),
        .core_soft_reset(core_soft_reset), .eth_soft_reset(eth_soft_reset), .sdram_soft_reset(sdram_soft_reset),
        .link_up(link_up), .scan_active(scan_active), .scan_busy(scan_busy), .pll_locked(pll_locked),
        .clear_running(clear_running), .time_valid(time_valid),
        .link_down_stamp(link_down_stamp), .link_up_stamp(link_up_stamp),
        .store_ready(store_ready), .resend_busy(resend_busy), .store_write_position(store_write_position),
        .store_oldest(store_oldest),
        .lane_count(lane_count), .global_count(global_count)
    );

    always #5 clk = !clk;

    // FILES
    reg [8*512-1:0] ops_file, timeline_file, log_file;
    integer      log = 0;
    integer      cycle = 0;

    reg [7:0]  op_code [0:MAX_OPS-1];
    reg [63:0] op_a [0:MAX_OPS-1];
    reg [63:0] op_b [0:MAX_OPS-1];
    reg [63:0] op_c [0:MAX_OPS-1];
    integer    op_count = 0;

    reg [31:0] pulse_start [0:MAX_SEGMENTS-1];
    reg [31:0] pulse_length [0:MAX_SEGMENTS-1];
    reg [51:0] pulse_lane [0:MAX_SEGMENTS-1];
    reg [14:0] pulse_global [0:MAX_SEGMENTS-1];
    integer    pulse_segments = 0;
    reg [31:0] reset_start [0:255];
    reg [31:0] reset_length [0:255];
    integer    reset_segments = 0;

    task automatic stop_with(input [8*40-1:0] why);
        begin
            if (log != 0) begin
                $fdisplay(log, "X %0d %0s", cycle, why);
                $fclose(log);
            end
            $fatal(1, "tb_ctrl: %0s at cycle %0d", why, cycle);
        end
    endtask

    task automatic load_ops;
        integer handle, fields;
        reg [63:0] f0, f1, f2, f3;
        begin
            handle = $fopen(ops_file, "r");
            if (handle == 0) stop_with("cannot open the operation file");
            while (!$feof(handle)) begin
                fields = $fscanf(handle, "%h %h %h %h\n", f0, f1, f2, f3);
                if (fields != 4 && $feof(handle)) break;
                if (fields != 4) stop_with("unreadable operation line");
                if (op_count >= MAX_OPS) stop_with("operation file too long");
                op_code[op_count] = f0[7:0];
                op_a[op_count]    = f1;
                op_b[op_count]    = f2;
                op_c[op_count]    = f3;
                op_count = op_count + 1;
            end
            $fclose(handle);
            if (op_count == 0 || op_code[op_count-1] != OP_FINISH) stop_with("operation file without finish");
        end
    endtask

    task automatic load_timeline;
        integer handle, fields;
        reg [63:0] kind, start, length, lane, global_bits;
        begin
            handle = $fopen(timeline_file, "r");
            if (handle == 0) stop_with("cannot open the timeline file");
            while (!$feof(handle)) begin
                fields = $fscanf(handle, "%h %h %h %h %h\n", kind, start, length, lane, global_bits);
                if (fields != 5 && $feof(handle)) break;
                if (fields != 5) stop_with("unreadable timeline line");
                if (kind == 1) begin
                    if (pulse_segments >= MAX_SEGMENTS) stop_with("timeline too long");
                    if (pulse_segments > 0 && start < pulse_start[pulse_segments-1] + pulse_length[pulse_segments-1])
                        stop_with("pulse segments overlap");
                    pulse_start[pulse_segments]  = start[31:0];
                    pulse_length[pulse_segments] = length[31:0];
                    pulse_lane[pulse_segments]   = lane[51:0];
                    pulse_global[pulse_segments] = global_bits[14:0];
                    pulse_segments = pulse_segments + 1;
                end else if (kind == 2) begin
                    if (reset_segments >= 256) stop_with("too many resets");
                    reset_start[reset_segments]  = start[31:0];
                    reset_length[reset_segments] = length[31:0];
                    reset_segments = reset_segments + 1;
                end else
                    stop_with("unknown timeline entry");
            end
            $fclose(handle);
        end
    endtask

    // OBSERVED STATE
    wire [1023:0] configuration = {
        scan_enable, n_cols, n_lines, dwell, offset, line_length, center_x, center_y,
        a11, a12, a21, a22, ring_inner, ring_outer, descan_x, descan_y, rot_cos, rot_sin,
        chip_orient, chip_offset_x, chip_offset_y, t0_load, store_hold, segmented_mode};
    reg  [1023:0] last_configuration;
    reg           last_toggle;
    reg  [31:0]   driven [0:GROUPS-1];

    task automatic log_configuration;
        begin
            $fdisplay(log, "C %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", cycle,
                      scan_enable, n_cols, n_lines, dwell, offset, line_length, center_x, center_y,
                      a11, a12, a21, a22, ring_inner, ring_outer, descan_x, descan_y, rot_cos, rot_sin,
                      chip_orient, chip_offset_x, chip_offset_y, t0_load, store_hold, segmented_mode);
        end
    endtask

    // MAIN LOOP
    // Inputs change at the falling edge and outputs are read there, so the log holds for each rising edge n
    // the inputs it sampled and the outputs it produced.
    integer    op_index = 0;
    integer    wait_count = 0;
    integer    idle_left = 0;
    integer    outstanding = 0;
    integer    segment = 0;
    integer    reset_index = 0;
    integer    bit_index;
    reg        in_access = 1'b0;
    reg        in_idle = 1'b0;
    reg        in_until = 1'b0;
    reg        in_quiet = 1'b0;
    reg        fetch;
    reg        accept_next = 1'b0;
    reg        rst_next;
    reg [51:0] lane_next;
    reg [14:0] global_next;

    initial begin
        if (!$value$plusargs("ops=%s", ops_file)) ops_file = "ops.txt";
        if (!$value$plusargs("timeline=%s", timeline_file)) timeline_file = "timeline.txt";
        if (!$value$plusargs("log=%s", log_file)) log_file = "ctrl.log";
        log = $fopen(log_file, "w");
        if (log == 0) stop_with("cannot open the log");
        load_ops;
        load_timeline;
        for (bit_index = 0; bit_index < GROUPS; bit_index = bit_index + 1)
            driven[bit_index] = 0;
        last_toggle = 1'b0;

        forever begin
            @(negedge clk);

            // OUTPUTS OF EDGE cycle
            if (cycle > 0) begin
                if (accept_next) begin
                    $fdisplay(log, "H %0d %0d %h %h", cycle, reg_write, reg_address, reg_wdata);
                    if (!rst)
                        outstanding = outstanding + 1;
                    in_access = 1'b0;
                end
                if (reg_resp_valid) begin
                    $fdisplay(log, "D %0d %0d %h", cycle, reg_resp_status, reg_resp_data);
                    outstanding = outstanding - 1;
                end
                if (configuration !== last_configuration) begin
                    log_configuration;
                    last_configuration = configuration;
                end
                if (scan_abort !== 1'b0 || retrain !== 4'd0 || core_soft_reset !== 1'b0 || eth_soft_reset !== 1'b0 ||
                    sdram_soft_reset !== 1'b0 || mask_write !== 4'd0 || t0_toggle !== last_toggle)
                    $fdisplay(log, "P %0d %h %h %h %h %h %h %h %h %h", cycle, t0_toggle, scan_abort, retrain,
                              core_soft_reset, eth_soft_reset, sdram_soft_reset, mask_write, mask_address, mask_data);
                last_toggle = t0_toggle;
            end

            if (cycle >= MAX_CYCLES) stop_with("cycle limit");

            // TIMELINE FOR EDGE cycle + 1
            rst_next = (cycle + 1 <= POWER_UP);
            while (reset_index < reset_segments && cycle + 1 >= reset_start[reset_index] + reset_length[reset_index])
                reset_index = reset_index + 1;
            if (reset_index < reset_segments && cycle + 1 >= reset_start[reset_index])
                rst_next = 1'b1;

            while (segment < pulse_segments && cycle + 1 >= pulse_start[segment] + pulse_length[segment])
                segment = segment + 1;
            lane_next   = 52'd0;
            global_next = 15'd0;
            if (segment < pulse_segments && cycle + 1 >= pulse_start[segment]) begin
                lane_next   = pulse_lane[segment];
                global_next = pulse_global[segment];
            end
            if (rst_next)
                outstanding = 0;

            // OPERATIONS
            fetch = !in_access && !in_idle && !in_until && !in_quiet;
            if (in_access) begin
                wait_count = wait_count + 1;
                if (wait_count > WAIT_LIMIT) stop_with("handshake time-out");
            end
            if (in_idle) begin
                idle_left = idle_left - 1;
                if (idle_left <= 0) begin
                    in_idle = 1'b0;
                    fetch   = 1'b1;
                end
            end
            if (in_until && cycle + 1 >= op_a[op_index - 1]) begin
                in_until = 1'b0;
                fetch    = 1'b1;
            end
            if (in_quiet) begin
                if (outstanding <= 0) begin
                    idle_left = idle_left - 1;
                    if (idle_left < 0) begin
                        in_quiet = 1'b0;
                        fetch    = 1'b1;
                    end
                end else begin
                    wait_count = wait_count + 1;
                    if (wait_count > WAIT_LIMIT) stop_with("response time-out");
                end
            end
            if (fetch)
                reg_valid = 1'b0;

            while (fetch) begin
                if (op_index >= op_count) stop_with("ran past the last operation");
                case (op_code[op_index])
                    OP_ACCESS: begin
                        reg_valid   = 1'b1;
                        reg_write   = op_a[op_index][0];
                        reg_address = op_b[op_index][15:0];
                        reg_wdata   = op_c[op_index][31:0];
                        in_access   = 1'b1;
                        wait_count  = 0;
                        fetch       = 1'b0;
                    end
                    OP_IDLE: begin
                        if (op_a[op_index] > 0) begin
                            idle_left = op_a[op_index];
                            in_idle   = 1'b1;
                            fetch     = 1'b0;
                        end
                    end
                    OP_UNTIL: begin
                        if (cycle + 1 > op_a[op_index]) stop_with("operation behind its schedule");
                        if (cycle + 1 < op_a[op_index]) begin
                            in_until = 1'b1;
                            fetch    = 1'b0;
                        end
                    end
                    OP_QUIET: begin
                        idle_left  = op_a[op_index];
                        wait_count = 0;
                        in_quiet   = 1'b1;
                        fetch      = 1'b0;
                    end
                    OP_STATUS: begin
                        {resend_busy, store_ready, time_valid, clear_running, pll_locked, scan_busy, scan_active,
                         link_up} = op_a[op_index][10:0];
                        $fdisplay(log, "S %0d %h", cycle + 1, op_a[op_index][10:0]);
                    end
                    OP_STORE: begin
                        store_write_position = op_b[op_index][31:0];
                        store_oldest         = op_c[op_index][31:0];
                        $fdisplay(log, "W %0d %h %h", cycle + 1, op_b[op_index][31:0], op_c[op_index][31:0]);
                    end
                    OP_STAMPS: begin
                        link_down_stamp[36*op_a[op_index][1:0] +: 36] = op_b[op_index][35:0];
                        link_up_stamp[36*op_a[op_index][1:0] +: 36]   = op_c[op_index][35:0];
                        $fdisplay(log, "K %0d %0d %h %h", cycle + 1, op_a[op_index][1:0], op_b[op_index][35:0],
                                  op_c[op_index][35:0]);
                    end
                    OP_PRELOAD: begin
`ifdef PRELOAD
                        dut.counters.memory[op_c[op_index][6:0]] = op_b[op_index][47:0];
                        $fdisplay(log, "L %0d %0d %h", cycle + 1, op_a[op_index][6:0], op_b[op_index][47:0]);
`else
                        stop_with("preload needs the PRELOAD build");
`endif
                    end
                    OP_FINISH: begin
                        if (outstanding != 0) stop_with("finish with accesses outstanding");
                        $fwrite(log, "E");
                        for (bit_index = 0; bit_index < GROUPS; bit_index = bit_index + 1)
                            $fwrite(log, " %0d", driven[bit_index]);
                        $fwrite(log, "\n");
                        $fdisplay(log, "F %0d", cycle);
                        $fclose(log);
                        $finish;
                    end
                    default: stop_with("unknown operation");
                endcase
                op_index = op_index + 1;
            end

            // DRIVE EDGE cycle + 1
            if (rst_next !== rst) begin
                rst = rst_next;
                #1;
                $fdisplay(log, "R %0d %0d %0d %0d", cycle + 1, rst, reg_valid, reg_ready);
            end
            lane_count   = lane_next;
            global_count = global_next;
            if (lane_next != 52'd0 || global_next != 15'd0) begin
                driven[0] = driven[0] + $countones(lane_next[12:0]);
                driven[1] = driven[1] + $countones(lane_next[25:13]);
                driven[2] = driven[2] + $countones(lane_next[38:26]);
                driven[3] = driven[3] + $countones(lane_next[51:39]);
                driven[4] = driven[4] + $countones(global_next);
            end
            #1;
            accept_next = reg_valid && reg_ready;

            @(posedge clk);
            cycle = cycle + 1;
        end
    end

endmodule
