// Receive link of one detector chip, from the IDDRX2F words to the event stream on core_clk.
module rx_link #(
    parameter [35:0] STAMP_ADJUST = 36'd32
) (
    // RX_CLK SIDE
    input  wire        rx_clk,
    input  wire        rx_rst,
    input  wire [31:0] rx_bits,
    input  wire [33:0] time_gray,

    // CORE_CLK SIDE
    input  wire        core_clk,
    input  wire        core_rst,
    input  wire        train_rst,           // power-up reset of the training state
    input  wire [35:0] now,
    input  wire        retrain_request,

    output wire        eclk_stop,
    output wire        clkdiv_rst,
    output wire [7:0]  delay_loadn,
    output wire [7:0]  delay_move,
    output wire [7:0]  delay_direction,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  delay_cflag,         // taps are counted from a load, the flag is not needed
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        rx_reset_request,

    output wire        event_valid,
    input  wire        event_ready,
    output wire [63:0] event_word,
    output wire        event_late,
    output wire        event_early,

    output wire        taint_valid,
    output wire [35:0] taint_start,
    output wire [35:0] taint_end,

    output wire        link_up,
    output wire [35:0] link_down_stamp,
    output wire [35:0] link_up_stamp,

    output wire        count_crc_error,
    output wire        count_malformed,
    output wire        count_link_down,
    output wire        count_event,
    output wire        count_overflow
);

    // TIME BASE
    wire [33:0] time_count;

    /* verilator lint_off PINCONNECTEMPTY */
    gray_sync #(.WIDTH(34), .STAGES(2)) time_sync (
        .clk        (rx_clk),
        .rst        (rx_rst),
        .gray_in    (time_gray),
        .gray_out   (),
        .binary_out (time_count)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // COMMANDS FROM THE TRAINING CONTROLLER
    // The command fields are held by the controller for many cycles after
    // the toggle, so they are sampled directly when the toggle arrives.
    wire        command_toggle;
    wire        command_search;
    wire        command_measure;
    wire        command_align;
    wire [31:0] command_offsets;
    wire        command_toggle_sync;
    reg         command_toggle_seen;
    reg         command_pulse;
    reg         command_pulse_search;
    reg         command_pulse_align;
    reg         measure_start;
    reg  [31:0] offsets;

    sync_bit #(.STAGES(3)) command_sync (
        .clk (rx_clk),
        .rst (rx_rst),
        .d   (command_toggle),
        .q   (command_toggle_sync)
    );

    always @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst) begin
            command_toggle_seen  <= 1'b0;
            command_pulse        <= 1'b0;
            command_pulse_search <= 1'b0;
            command_pulse_align  <= 1'b0;
            measure_start        <= 1'b0;
            offsets              <= 32'd0;
        end else begin
            command_toggle_seen  <= command_toggle_sync;
            command_pulse        <= 1'b0;
            measure_start        <= 1'b0;
            if (command_toggle_sync != command_toggle_seen) begin
                command_pulse        <= 1'b1;
                command_pulse_search <= command_search;
                command_pulse_align  <= command_align;
                measure_start        <= command_measure;
                offsets              <= command_offsets;
            end
        end
    end

    // GEARING
    wire        word_valid;
    wire [63:0] word;
    wire [35:0] stamp;
    wire        probe_valid;
    wire [63:0] probe_bytes;
    wire        align_valid;
    wire [7:0]  align_match;

    rx_gearing #(.STAMP_ADJUST(STAMP_ADJUST)) gearing (
        .clk         (rx_clk),
        .rst         (rx_rst),
        .rx_bits     (rx_bits),
        .offsets     (offsets),
        .time_count  (time_count),
        .word_valid  (word_valid),
        .word        (word),
        .stamp       (stamp),
        .probe_valid (probe_valid),
        .probe_bytes (probe_bytes),
        .align_valid (align_valid),
        .align_match (align_match)
    );

    // SLIDING-WINDOW CRC
    wire        checked_valid;
    wire [63:0] checked_word;
    wire [35:0] checked_stamp;
    wire        checked_crc_word;
    wire        checked_full;

    rx_crc_window crc_window (
        .clk          (rx_clk),
        .rst          (rx_rst),
        .clear        (command_pulse),
        .in_valid     (word_valid),
        .in_word      (word),
        .in_stamp     (stamp),
        .out_valid    (checked_valid),
        .out_word     (checked_word),
        .out_stamp    (checked_stamp),
        .out_crc_word (checked_crc_word),
        .out_full     (checked_full)
    );

    // BLOCK CHECKER
    wire        buffer_valid;
    wire        buffer_ready;
    wire [65:0] buffer_data;
    wire        buffer_commit;
    wire        buffer_rollback;
    wire        block_report_valid;
    wire [75:0] block_report_data;
    wire        rx_locked;

    rx_block_checker block_checker (
        .clk            (rx_clk),
        .rst            (rx_rst),
        .command_valid  (command_pulse),
        .command_search (command_pulse_search),
        .command_align  (command_pulse_align),
        .align_valid    (align_valid),
        .align_match    (align_match),
        .in_valid       (checked_valid),
        .in_word        (checked_word),
        .in_stamp       (checked_stamp),
        .in_crc_word    (checked_crc_word),
        .in_full        (checked_full),
        .fifo_valid     (buffer_valid),
        .fifo_data      (buffer_data),
        .fifo_commit    (buffer_commit),
        .fifo_rollback  (buffer_rollback),
        .fifo_ready     (buffer_ready),
        .report_valid   (block_report_valid),
        .report_data    (block_report_data),
        .locked         (rx_locked)
    );

    // PHASE MONITOR
    wire        measure_done;
    wire [31:0] measure_result;

    rx_phase_monitor monitor (
        .clk         (rx_clk),
        .rst         (rx_rst),
        .start       (measure_start),
        .probe_valid (probe_valid),
        .probe_bytes (probe_bytes),
        .done        (measure_done),
        .result      (measure_result)
    );

    // REPORTS TO CORE_CLK
    // The core side takes a report within a few cycles, so the FIFO holds one or two. Should it
    // ever fill, the register in front folds failed-block windows so that no window is lost.
    wire        report_write_valid;
    wire        report_write_ready;
    wire [75:0] report_write_data;
    wire        report_valid;
    wire        report_ready;
    wire [75:0] report_data;

    rx_report_merge report_register (
        .clk       (rx_clk),
        .rst       (rx_rst),
        .in_valid  (measure_done || block_report_valid),
        .in_data   (measure_done ? {2'd3, 2'd0, 40'd0, measure_result} : block_report_data),
        .out_valid (report_write_valid),
        .out_ready (report_write_ready),
        .out_data  (report_write_data)
    );

    async_fifo #(.WIDTH(76), .DEPTH_LOG2(4), .EARLY_FULL(1)) report_fifo (
        .wr_clk   (rx_clk),
        .wr_rst   (rx_rst),
        .wr_valid (report_write_valid),
        .wr_ready (report_write_ready),
        .wr_data  (report_write_data),
        .rd_clk   (core_clk),
        .rd_rst   (train_rst),
        .rd_valid (report_valid),
        .rd_ready (report_ready),
        .rd_data  (report_data)
    );

    // BURST BUFFER
    wire        buffered_valid;
    wire        buffered_ready;
    wire [65:0] buffered_data;

    commit_fifo #(.WIDTH(66), .DEPTH_LOG2(10)) burst_buffer (
        .wr_clk      (rx_clk),
        .wr_rst      (rx_rst),
        .wr_valid    (buffer_valid),
        .wr_ready    (buffer_ready),
        .wr_data     (buffer_data),
        .wr_commit   (buffer_commit),
        .wr_rollback (buffer_rollback),
        .rd_clk      (core_clk),
        .rd_rst      (core_rst),
        .rd_valid    (buffered_valid),
        .rd_ready    (buffered_ready),
        .rd_data     (buffered_data)
    );

    // EVENT STREAM
    // Malformed words travel through the buffer only to be counted here.
    // The buffer's block RAM output feeds only this register, so its read enable starts from
    // flip-flops instead of waiting for the lane's answer to the word just read. That path
    // crossed the die and missed core_clk on one seed of the third place and route.
    reg        slice_valid;
    reg [65:0] slice_data;
    wire       slice_event = slice_data[63:62] == 2'b01;
    wire       slice_taken = slice_event ? event_ready : 1'b1;

    assign buffered_ready = !slice_valid || slice_taken;

    always @(posedge core_clk or posedge core_rst) begin
        if (core_rst)
            slice_valid <= 1'b0;
        else if (buffered_ready)
            slice_valid <= buffered_valid;
    end

    always @(posedge core_clk)
        if (buffered_ready && buffered_valid)
            slice_data <= buffered_data;

    assign event_valid     = slice_valid && slice_event;
    assign event_word      = slice_data[63:0];
    assign event_late      = slice_data[65];
    assign event_early     = slice_data[64];
    assign count_event     = event_valid && event_ready;
    assign count_malformed = slice_valid && !slice_event;

    // RX_CLK ACTIVITY AND LOCK STATUS
    reg [3:0] activity_count;
    wire      activity_sync;
    wire      locked_sync;

    always @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst)
            activity_count <= 4'd0;
        else
            activity_count <= activity_count + 4'd1;
    end

    sync_bit activity_sync_bit (
        .clk (core_clk),
        .rst (train_rst),
        .d   (activity_count[3]),
        .q   (activity_sync)
    );

    sync_bit locked_sync_bit (
        .clk (core_clk),
        .rst (train_rst),
        .d   (rx_locked),
        .q   (locked_sync)
    );

    // TRAINING CONTROLLER
    rx_train train (
        .clk              (core_clk),
        .rst              (train_rst),
        .core_rst         (core_rst),
        .now              (now),
        .retrain_request  (retrain_request),
        .report_valid     (report_valid),
        .report_ready     (report_ready),
        .report_data      (report_data),
        .rx_activity      (activity_sync),
        .rx_locked        (locked_sync),
        .command_toggle   (command_toggle),
        .command_search   (command_search),
        .command_measure  (command_measure),
        .command_align    (command_align),
        .command_offsets  (command_offsets),
        .eclk_stop        (eclk_stop),
        .clkdiv_rst       (clkdiv_rst),
        .delay_loadn      (delay_loadn),
        .delay_move       (delay_move),
        .delay_direction  (delay_direction),
        .rx_reset_request (rx_reset_request),
        .link_up          (link_up),
        .link_down_stamp  (link_down_stamp),
        .link_up_stamp    (link_up_stamp),
        .taint_valid      (taint_valid),
        .taint_start      (taint_start),
        .taint_end        (taint_end),
        .count_crc_error  (count_crc_error),
        .count_link_down  (count_link_down),
        .count_overflow   (count_overflow)
    );

endmodule
