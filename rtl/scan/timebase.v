// Time base of 4 ticks per time_clk cycle, T0 output and marker stamps for the core.
module timebase #(
    parameter MARKER_DELAY = 2,     // cycles from the capture edge of a sample to its edge test
    parameter T0_CYCLES    = 4,     // width of the T0 pulse
    parameter T0_LOAD_STEP = 8,     // cycles from the request to the load, time_valid low meanwhile
    parameter T0_VALID_STEP = 16    // cycles from the request until time_valid returns
) (
    input  wire         clk,        // time_clk
    input  wire         rst,
    input  wire         t0_request, // toggle, core_clk domain
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [35:0]  t0_load,    // quasi-static, core_clk domain, bits 1:0 ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [1:0]   line_q,     // IDDRX1F Q0 rising, Q1 falling
    input  wire [1:0]   frame_q,
    output reg  [1:0]   t0_out_d,   // ODDRX1F D0, D1
    output reg  [33:0]  time_gray,
    output reg          time_valid,

    // MARKERS TO THE CORE
    input  wire         core_clk,
    input  wire         core_rst,
    output wire         marker_valid,
    input  wire         marker_ready,
    output wire         marker_frame,
    output wire [35:0]  marker_stamp
);

    // T0 REQUEST
    // Neither the synchronizer nor the last seen level is reset, so a toggle
    // made while this domain was in reset is absorbed instead of firing late,
    // and a toggle in the first cycle after reset is still seen.
    wire request_level;
    /* verilator lint_off PROCASSINIT */
    reg  request_seen = 1'b0;       // power-up value, never reset
    /* verilator lint_on PROCASSINIT */

    sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) request_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (t0_request),
        .q   (request_level)
    );

    always @(posedge clk)
        request_seen <= request_level;

    wire request = request_level != request_seen;

    // T0 SEQUENCE
    // time_valid falls before the count jumps and rises after it, so the core
    // never takes a jumped count for a valid one.
    reg  [4:0] step;
    reg  [4:0] step_next;
    reg  [2:0] pulse_left;
    reg        running;
    reg        load;                // step == T0_LOAD_STEP, registered as it enables all 34 count bits

    always @(*) begin
        step_next = step;
        if (step != 5'd0)
            step_next = (step == T0_VALID_STEP[4:0]) ? 5'd0 : step + 5'd1;
        else if (request)
            step_next = 5'd1;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            step       <= 5'd0;
            load       <= 1'b0;
            pulse_left <= 3'd0;
            running    <= 1'b0;
            time_valid <= 1'b0;
            t0_out_d   <= 2'b00;
        end else begin
            step <= step_next;
            load <= step_next == T0_LOAD_STEP[4:0];

            if (request && step == 5'd0)
                time_valid <= 1'b0;
            if (step == T0_VALID_STEP[4:0])
                time_valid <= 1'b1;

            if (load) begin
                running    <= 1'b1;
                pulse_left <= T0_CYCLES[2:0];
            end else if (pulse_left != 3'd0) begin
                pulse_left <= pulse_left - 3'd1;
            end
            t0_out_d <= (load || pulse_left > 3'd1) ? 2'b11 : 2'b00;
        end
    end

    // COUNT
    // The count holds through a reset, so the core sees time_valid fall
    // before it could see time run backwards.
    /* verilator lint_off PROCASSINIT */
    reg [33:0] count = 34'd0;       // power-up value, never reset
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk) begin
        if (load)
            count <= t0_load[35:2];
        else if (running)
            count <= count + 34'd1;
        time_gray <= count ^ (count >> 1);
    end

    // MARKER SAMPLES
    reg [1:0]  line_sample;
    reg [1:0]  frame_sample;
    reg        line_last;
    reg        frame_last;
    reg [33:0] sample_count [0:MARKER_DELAY-1];

    integer stage;
    always @(posedge clk) begin
        line_sample     <= line_q;
        frame_sample    <= frame_q;
        sample_count[0] <= count;
        for (stage = 1; stage < MARKER_DELAY; stage = stage + 1)
            sample_count[stage] <= sample_count[stage-1];
    end

    // A pin high at reset is not a marker until it has been seen low
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            line_last  <= 1'b1;
            frame_last <= 1'b1;
        end else begin
            line_last  <= line_sample[1];
            frame_last <= frame_sample[1];
        end
    end

    wire [33:0] sample_time = sample_count[MARKER_DELAY-1];
    wire line_rise_early  = !line_last && line_sample[0];
    wire line_rise_late   = !line_sample[0] && line_sample[1];
    wire frame_rise_early = !frame_last && frame_sample[0];
    wire frame_rise_late  = !frame_sample[0] && frame_sample[1];
    wire line_edge  = (line_rise_early || line_rise_late) && time_valid;
    wire frame_edge = (frame_rise_early || frame_rise_late) && time_valid;
    wire [36:0] line_marker  = {1'b0, sample_time, !line_rise_early, 1'b0};
    wire [36:0] frame_marker = {1'b1, sample_time, !frame_rise_early, 1'b0};

    // MARKER STAGING
    // Two markers can meet in one cycle. They enter a four-entry queue in time
    // order, the frame marker first on equal stamps. Room is judged before
    // this cycle's write to the FIFO, so the queue never waits on its ready
    // flag. Markers that find no room are dropped, which only a pin toggling
    // every few cycles against a full FIFO can cause.
    wire        line_first  = line_edge && frame_edge && line_rise_early && !frame_rise_early;
    reg         first_valid, second_valid;
    reg  [36:0] first_entry, second_entry;

    always @(posedge clk) begin
        first_entry  <= (frame_edge && !line_first) ? frame_marker : line_marker;
        second_entry <= line_first ? frame_marker : line_marker;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            first_valid  <= 1'b0;
            second_valid <= 1'b0;
        end else begin
            first_valid  <= line_edge || frame_edge;
            second_valid <= line_edge && frame_edge;
        end
    end

    // MARKER QUEUE
    // Every free entry loads a staged marker in every cycle, so that its enable
    // is a register. The FIFO's valid and the room and free flags are registered
    // from the next state, with the FIFO's accept as the last term, because the
    // accept comes from the FIFO's full flag late in the cycle.
    reg  [36:0] queue [0:3];
    reg  [1:0]  queue_write;
    reg  [1:0]  queue_read;
    reg  [2:0]  queue_count;
    reg  [3:0]  queue_free;
    reg         queue_valid;             // queue_count != 0
    reg         room_first;              // queue_count <= 3
    reg         room_second;             // queue_count <= 2
    wire        fifo_ready;
    wire        take_first  = first_valid && room_first;
    wire        take_second = second_valid && room_second;
    wire        queue_pop   = queue_valid && fifo_ready;
    wire [2:0]  count_taken = queue_count + {2'd0, take_first} + {2'd0, take_second};
    wire [2:0]  count_next  = queue_pop ? count_taken - 3'd1 : count_taken;
    wire [1:0]  queue_second = queue_write + 2'd1;

    integer entry;
    integer flag;
    always @(posedge clk)
        for (entry = 0; entry < 4; entry = entry + 1)
            if (queue_free[entry])
                queue[entry] <= (queue_write == entry[1:0]) ? first_entry : second_entry;

    always @(posedge clk or posedge rst) begin
        if (rst)
            queue_free <= 4'b1111;
        else
            for (flag = 0; flag < 4; flag = flag + 1)
                if (queue_free[flag])
                    queue_free[flag] <= !((take_first && queue_write == flag[1:0]) ||
                                          (take_second && queue_second == flag[1:0]));
                else
                    queue_free[flag] <= queue_pop && queue_read == flag[1:0];
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            queue_count <= 3'd0;
            queue_valid <= 1'b0;
            room_first  <= 1'b1;
            room_second <= 1'b1;
        end else begin
            queue_write <= queue_write + {1'b0, take_first} + {1'b0, take_second};
            if (queue_pop)
                queue_read <= queue_read + 2'd1;
            queue_count <= count_next;
            queue_valid <= queue_pop ? count_taken > 3'd1 : count_taken != 3'd0;
            room_first  <= queue_pop ? count_taken <= 3'd4 : count_taken <= 3'd3;
            room_second <= queue_pop ? count_taken <= 3'd3 : count_taken <= 3'd2;
        end
    end

    // MARKER FIFO
    // The FIFO's ready flag is combinational in its write reset, so that reset
    // comes from a local flip-flop rather than from the reset tree, one cycle
    // after rst falls. No marker is queued that early, because markers wait for
    // time_valid, which needs a T0.
    reg fifo_rst;
    always @(posedge clk or posedge rst)
        if (rst)
            fifo_rst <= 1'b1;
        else
            fifo_rst <= 1'b0;

    async_fifo #(.WIDTH(37), .DEPTH_LOG2(4)) marker_fifo (
        .wr_clk   (clk),
        .wr_rst   (fifo_rst),
        .wr_valid (queue_valid),
        .wr_ready (fifo_ready),
        .wr_data  (queue[queue_read]),
        .rd_clk   (core_clk),
        .rd_rst   (core_rst),
        .rd_valid (marker_valid),
        .rd_ready (marker_ready),
        .rd_data  ({marker_frame, marker_stamp})
    );

endmodule
