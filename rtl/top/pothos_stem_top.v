// Top level of the 4D-STEM center-of-mass processor.
module pothos_stem_top #(
    parameter STORE_LOG2              = 21,         // frame store size in results; benches may shrink it
    parameter SDRAM_READ_FALLING_EDGE = 0           // 1 only in simulation with ideal pins
) (
    // DETECTOR LINKS
    input  wire        chip0_clk_p,
    input  wire [7:0]  chip0_data_p,
    input  wire        chip1_clk_p,
    input  wire [7:0]  chip1_data_p,
    input  wire        chip2_clk_p,
    input  wire [7:0]  chip2_data_p,
    input  wire        chip3_clk_p,
    input  wire [7:0]  chip3_data_p,

    // CLOCK, RESET, TIMING
    input  wire        ref_clk,
    input  wire        reset_n,
    output wire        t0_p,
    input  wire        line_marker,
    input  wire        frame_marker,
    output wire [3:0]  led,

    // ETHERNET
    output wire        eth_txc,
    output wire        eth_tx_ctl,
    output wire [3:0]  eth_txd,
    input  wire        eth_rxc,
    input  wire        eth_rx_ctl,
    input  wire [3:0]  eth_rxd,
    output wire        eth_mdc,
    inout  wire        eth_mdio,
    output wire        eth_rst_n,

    // SDRAM
    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [11:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq
);

    // CLOCKS AND POWER-UP RESETS
    wire core_clk;
    wire time_clk;
    wire sdram_clk_int;
    wire eth_tx_clk;
    wire eth_txc_clk;
    wire eth_rx_clk = eth_rxc;
    wire pll_locked;
    wire core_por;
    wire time_por;
    wire sdram_por;
    wire eth_por;

    clocks clocks (
        .ref_clk(ref_clk), .reset_n(reset_n),
        .core_clk(core_clk), .time_clk(time_clk), .sdram_clk_int(sdram_clk_int),
        .eth_tx_clk(eth_tx_clk), .eth_txc_clk(eth_txc_clk), .locked(pll_locked),
        .core_por(core_por), .time_por(time_por), .sdram_por(sdram_por), .eth_por(eth_por)
    );

    // SOFT RESETS
    // A soft reset command is stretched to 16 cycles of its own domain before it joins the power-up reset.
    wire core_soft_reset;
    wire eth_soft_reset;
    wire sdram_soft_reset;

    reg [3:0] core_soft_count;
    always @(posedge core_clk)
        if (core_por)
            core_soft_count <= 4'd0;
        else if (core_soft_reset)
            core_soft_count <= 4'd15;
        else if (core_soft_count != 4'd0)
            core_soft_count <= core_soft_count - 4'd1;

    wire core_rst_request = core_por || core_soft_count != 4'd0;
    wire core_rst;
    reset_sync core_reset (.clk(core_clk), .rst_in(core_rst_request), .rst(core_rst));

    reg eth_soft_toggle;
    reg sdram_soft_toggle;
    always @(posedge core_clk)
        if (core_por) begin
            eth_soft_toggle   <= 1'b0;
            sdram_soft_toggle <= 1'b0;
        end else begin
            eth_soft_toggle   <= eth_soft_toggle ^ eth_soft_reset;
            sdram_soft_toggle <= sdram_soft_toggle ^ sdram_soft_reset;
        end

    wire eth_soft_toggle_sync;
    wire sdram_soft_toggle_sync;
    sync_bit eth_soft_sync   (.clk(eth_tx_clk),    .rst(eth_por), .d(eth_soft_toggle),   .q(eth_soft_toggle_sync));
    sync_bit sdram_soft_sync (.clk(sdram_clk_int), .rst(sdram_por), .d(sdram_soft_toggle), .q(sdram_soft_toggle_sync));

    reg       eth_soft_seen;
    reg [3:0] eth_soft_count;
    always @(posedge eth_tx_clk) begin
        eth_soft_seen <= eth_soft_toggle_sync;
        if (eth_por)
            eth_soft_count <= 4'd0;
        else if (eth_soft_seen != eth_soft_toggle_sync)
            eth_soft_count <= 4'd15;
        else if (eth_soft_count != 4'd0)
            eth_soft_count <= eth_soft_count - 4'd1;
    end
    wire eth_rst;
    reset_sync eth_reset (.clk(eth_tx_clk), .rst_in(eth_por || eth_soft_count != 4'd0), .rst(eth_rst));

    wire eth_rx_rst;
    reset_sync eth_rx_reset (.clk(eth_rx_clk), .rst_in(eth_rst), .rst(eth_rx_rst));

    reg       sdram_soft_seen;
    reg [3:0] sdram_soft_count;
    always @(posedge sdram_clk_int) begin
        sdram_soft_seen <= sdram_soft_toggle_sync;
        if (sdram_por)
            sdram_soft_count <= 4'd0;
        else if (sdram_soft_seen != sdram_soft_toggle_sync)
            sdram_soft_count <= 4'd15;
        else if (sdram_soft_count != 4'd0)
            sdram_soft_count <= sdram_soft_count - 4'd1;
    end
    wire sdram_rst;
    reset_sync sdram_reset (.clk(sdram_clk_int), .rst_in(sdram_por || sdram_soft_count != 4'd0), .rst(sdram_rst));

    wire time_rst = time_por;

    // CONFIGURATION AND CONTROL
    wire         reg_valid;
    wire         reg_ready;
    wire         reg_write;
    wire [15:0]  reg_address;
    wire [31:0]  reg_wdata;
    wire         reg_resp_valid;
    wire [31:0]  reg_resp_data;
    wire [2:0]   reg_resp_status;

    wire         scan_enable;
    wire [10:0]  n_cols;
    wire [10:0]  n_lines;
    wire [14:0]  dwell;
    wire [15:0]  offset;
    wire [24:0]  line_length;
    wire [12:0]  center_x;
    wire [12:0]  center_y;
    wire signed [17:0] a11;
    wire signed [17:0] a12;
    wire signed [17:0] a21;
    wire signed [17:0] a22;
    wire [159:0] ring_inner;
    wire [159:0] ring_outer;
    wire         segmented_mode;
    wire [143:0] descan_x;
    wire [143:0] descan_y;
    wire signed [17:0] rot_cos;
    wire signed [17:0] rot_sin;
    wire [11:0]  chip_orient;
    wire [47:0]  chip_offset_x;
    wire [47:0]  chip_offset_y;
    wire [35:0]  t0_load;
    wire [3:0]   mask_write;
    wire [10:0]  mask_address;
    wire [31:0]  mask_data;
    wire         t0_toggle;
    wire         scan_abort;
    wire [3:0]   retrain;

    wire [3:0]   link_up;
    wire         scan_active;
    wire         scan_busy;
    wire         time_valid;
    wire [143:0] link_down_stamp;
    wire [143:0] link_up_stamp;
    wire [51:0]  lane_count;
    wire [14:0]  global_count;
    wire         store_hold;
    wire         store_ready;
    wire         resend_busy;
    wire [31:0]  store_write_position;
    wire [31:0]  store_oldest;
    wire         acc_ready_all;

    ctrl ctrl (
        .clk(core_clk), .rst(core_por),
        .reg_valid(reg_valid), .reg_ready(reg_ready), .reg_write(reg_write), .reg_address(reg_address),
        .reg_wdata(reg_wdata), .reg_resp_valid(reg_resp_valid), .reg_resp_data(reg_resp_data),
        .reg_resp_status(reg_resp_status),
        .scan_enable(scan_enable), .n_cols(n_cols), .n_lines(n_lines), .dwell(dwell), .offset(offset),
        .line_length(line_length), .center_x(center_x), .center_y(center_y),
        .a11(a11), .a12(a12), .a21(a21), .a22(a22), .ring_inner(ring_inner), .ring_outer(ring_outer),
        .segmented_mode(segmented_mode),
        .descan_x(descan_x), .descan_y(descan_y), .rot_cos(rot_cos), .rot_sin(rot_sin),
        .chip_orient(chip_orient), .chip_offset_x(chip_offset_x), .chip_offset_y(chip_offset_y),
        .t0_load(t0_load), .mask_write(mask_write), .mask_address(mask_address), .mask_data(mask_data),
        .t0_toggle(t0_toggle), .scan_abort(scan_abort), .retrain(retrain),
        .core_soft_reset(core_soft_reset), .eth_soft_reset(eth_soft_reset), .sdram_soft_reset(sdram_soft_reset),
        .link_up(link_up), .scan_active(scan_active), .scan_busy(scan_busy), .pll_locked(pll_locked),
        .clear_running(!acc_ready_all), .time_valid(time_valid),
        .link_down_stamp(link_down_stamp), .link_up_stamp(link_up_stamp),
        .store_hold(store_hold), .store_ready(store_ready), .resend_busy(resend_busy),
        .store_write_position(store_write_position), .store_oldest(store_oldest),
        .lane_count(lane_count), .global_count(global_count)
    );

    // LANE CONFIGURATION
    // The lanes take their configuration and mask writes through one register stage, so that the
    // register file's own registers are not pulled towards the lanes and away from its decode and
    // read mux. Configuration registers change only while the scan is idle, and a write that could
    // start it lands five cycles later, so the lanes seeing a write one cycle after the scan does
    // is harmless.
    reg  [3:0]   lane_mask_write;
    reg  [10:0]  lane_mask_address;
    reg  [31:0]  lane_mask_data;
    reg  [14:0]  lane_dwell;
    reg  [24:0]  lane_line_length;
    reg  [11:0]  lane_orient;
    reg  [47:0]  lane_offset_x;
    reg  [47:0]  lane_offset_y;
    reg  [12:0]  lane_center_x;
    reg  [12:0]  lane_center_y;
    reg  signed [17:0] lane_a11;
    reg  signed [17:0] lane_a12;
    reg  signed [17:0] lane_a21;
    reg  signed [17:0] lane_a22;
    reg  [159:0] lane_ring_inner;
    reg  [159:0] lane_ring_outer;
    reg          lane_segmented_mode;

    always @(posedge core_clk) begin
        lane_mask_write   <= mask_write;
        lane_mask_address <= mask_address;
        lane_mask_data    <= mask_data;
        lane_dwell        <= dwell;
        lane_line_length  <= line_length;
        lane_orient       <= chip_orient;
        lane_offset_x     <= chip_offset_x;
        lane_offset_y     <= chip_offset_y;
        lane_center_x     <= center_x;
        lane_center_y     <= center_y;
        lane_a11          <= a11;
        lane_a12          <= a12;
        lane_a21          <= a21;
        lane_a22          <= a22;
        lane_ring_inner   <= ring_inner;
        lane_ring_outer   <= ring_outer;
        lane_segmented_mode <= segmented_mode;
    end

    assign led = link_up;

    // TIME BASE AND MARKERS
    wire [1:0]  line_q;
    wire [1:0]  frame_q;
    wire [1:0]  t0_d;
    wire [33:0] time_gray;
    wire [35:0] now;
    wire        marker_valid;
    wire        marker_ready;
    wire        marker_frame;
    wire [35:0] marker_stamp;

    IDDRX1F line_marker_in  (.D(line_marker),  .SCLK(time_clk), .RST(1'b0), .Q0(line_q[0]),  .Q1(line_q[1]));
    IDDRX1F frame_marker_in (.D(frame_marker), .SCLK(time_clk), .RST(1'b0), .Q0(frame_q[0]), .Q1(frame_q[1]));
    ODDRX1F t0_out (.SCLK(time_clk), .RST(1'b0), .D0(t0_d[0]), .D1(t0_d[1]), .Q(t0_p));

    wire time_valid_time;

    timebase timebase (
        .clk(time_clk), .rst(time_rst),
        .t0_request(t0_toggle), .t0_load(t0_load),
        .line_q(line_q), .frame_q(frame_q), .t0_out_d(t0_d),
        .time_gray(time_gray), .time_valid(time_valid_time),
        .core_clk(core_clk), .core_rst(core_rst),
        .marker_valid(marker_valid), .marker_ready(marker_ready),
        .marker_frame(marker_frame), .marker_stamp(marker_stamp)
    );

    // CORE TIME
    // The time base crosses as a Gray count of time_clk cycles, four ticks each.
    wire [33:0] time_count_core;
    gray_sync #(.WIDTH(34)) time_to_core (
        .clk(core_clk), .rst(core_rst), .gray_in(time_gray), .gray_out(), .binary_out(time_count_core)
    );
    assign now = {time_count_core, 2'b00};

    sync_bit time_valid_to_core (.clk(core_clk), .rst(core_por), .d(time_valid_time), .q(time_valid));

    // RECEIVE PATHS, LANES AND ACCUMULATOR BANKS
    wire [3:0]  chip_clk_pad  = {chip3_clk_p, chip2_clk_p, chip1_clk_p, chip0_clk_p};
    wire [31:0] chip_data_pad = {chip3_data_p, chip2_data_p, chip1_data_p, chip0_data_p};

    wire [3:0]   taint_valid;
    wire [143:0] taint_start;
    wire [143:0] taint_end;

    wire         bucket_write;
    wire [10:0]  bucket_address;
    wire [24:0]  bucket_data;
    wire         line_write;
    wire [10:0]  line_address;
    wire [52:0]  line_data;
    wire         retire_valid;
    wire [15:0]  retire_seq;

    wire [3:0]   record_valid;
    wire [63:0]  record_seq;
    wire [63:0]  record_count;
    wire [127:0] record_sum_x;
    wire [127:0] record_sum_y;
    wire [279:0] record_rings;
    wire [3:0]   record_saturated;
    wire [3:0]   acc_ready;
    wire [3:0]   lane_ready;

    // The scan waits until every lane has cleared its bucket ring and every bank its slots.
    assign acc_ready_all = &acc_ready && &lane_ready;

    // Ring writes and retire commands cross half the die, so they are registered twice on the way.
    reg         bucket_write_stage [0:1];
    reg  [10:0] bucket_address_stage [0:1];
    reg  [24:0] bucket_data_stage [0:1];
    reg         line_write_stage [0:1];
    reg  [10:0] line_address_stage [0:1];
    reg  [52:0] line_data_stage [0:1];
    reg         retire_valid_stage [0:1];
    reg  [15:0] retire_seq_stage [0:1];

    always @(posedge core_clk) begin
        bucket_write_stage[0]   <= bucket_write && !core_rst;
        bucket_address_stage[0] <= bucket_address;
        bucket_data_stage[0]    <= bucket_data;
        line_write_stage[0]     <= line_write && !core_rst;
        line_address_stage[0]   <= line_address;
        line_data_stage[0]      <= line_data;
        retire_valid_stage[0]   <= retire_valid && !core_rst;
        retire_seq_stage[0]     <= retire_seq;
        bucket_write_stage[1]   <= bucket_write_stage[0] && !core_rst;
        bucket_address_stage[1] <= bucket_address_stage[0];
        bucket_data_stage[1]    <= bucket_data_stage[0];
        line_write_stage[1]     <= line_write_stage[0] && !core_rst;
        line_address_stage[1]   <= line_address_stage[0];
        line_data_stage[1]      <= line_data_stage[0];
        retire_valid_stage[1]   <= retire_valid_stage[0] && !core_rst;
        retire_seq_stage[1]     <= retire_seq_stage[0];
    end

    genvar chip;
    generate
        for (chip = 0; chip < 4; chip = chip + 1) begin : path
            wire        rx_clk;
            wire        rx_rst;
            wire [31:0] rx_bits;
            wire        eclk_stop;
            wire        clkdiv_rst;
            wire [7:0]  delay_loadn;
            wire [7:0]  delay_move;
            wire [7:0]  delay_direction;
            wire [7:0]  delay_cflag;
            wire        rx_reset_request;

            rx_phy phy (
                .pad_clk(chip_clk_pad[chip]), .pad_data(chip_data_pad[8*chip +: 8]),
                .eclk_stop(eclk_stop), .clkdiv_rst(clkdiv_rst),
                .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
                .rx_clk(rx_clk), .rx_bits(rx_bits), .delay_cflag(delay_cflag)
            );

            reset_sync rx_reset (.clk(rx_clk), .rst_in(rx_reset_request), .rst(rx_rst));

            wire        event_valid;
            wire        event_ready;
            wire [63:0] event_word;
            wire        event_late;
            wire        event_early;

            rx_link link (
                .rx_clk(rx_clk), .rx_rst(rx_rst), .rx_bits(rx_bits), .time_gray(time_gray),
                .core_clk(core_clk), .core_rst(core_rst), .train_rst(core_por), .now(now),
                .retrain_request(retrain[chip]),
                .eclk_stop(eclk_stop), .clkdiv_rst(clkdiv_rst),
                .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
                .delay_cflag(delay_cflag), .rx_reset_request(rx_reset_request),
                .event_valid(event_valid), .event_ready(event_ready), .event_word(event_word),
                .event_late(event_late), .event_early(event_early),
                .taint_valid(taint_valid[chip]), .taint_start(taint_start[36*chip +: 36]),
                .taint_end(taint_end[36*chip +: 36]),
                .link_up(link_up[chip]),
                .link_down_stamp(link_down_stamp[36*chip +: 36]), .link_up_stamp(link_up_stamp[36*chip +: 36]),
                .count_crc_error(lane_count[13*chip + 8]), .count_malformed(lane_count[13*chip + 9]),
                .count_link_down(lane_count[13*chip + 10]), .count_event(lane_count[13*chip + 0]),
                .count_overflow(lane_count[13*chip + 12])
            );

            wire        bin_valid;
            wire        bin_ready;
            wire [15:0] bin_seq;
            wire [21:0] bin_x;
            wire [21:0] bin_y;
            wire [4:0]  bin_ring;

            lane lane (
                .clk(core_clk), .rst(core_rst), .ready(lane_ready[chip]),
                .event_valid(event_valid), .event_ready(event_ready), .event_word(event_word),
                .event_late(event_late), .event_early(event_early),
                .bucket_write(bucket_write_stage[1]), .bucket_address(bucket_address_stage[1]),
                .bucket_data(bucket_data_stage[1]),
                .line_write(line_write_stage[1]), .line_address(line_address_stage[1]),
                .line_data(line_data_stage[1]),
                .dwell(lane_dwell), .line_length(lane_line_length), .orient(lane_orient[3*chip +: 3]),
                .offset_x(lane_offset_x[12*chip +: 12]), .offset_y(lane_offset_y[12*chip +: 12]),
                .center_x(lane_center_x), .center_y(lane_center_y),
                .a11(lane_a11), .a12(lane_a12), .a21(lane_a21), .a22(lane_a22),
                .ring_inner0(lane_ring_inner[31:0]), .ring_inner1(lane_ring_inner[63:32]),
                .ring_inner2(lane_ring_inner[95:64]), .ring_inner3(lane_ring_inner[127:96]),
                .ring_inner4(lane_ring_inner[159:128]),
                .ring_outer0(lane_ring_outer[31:0]), .ring_outer1(lane_ring_outer[63:32]),
                .ring_outer2(lane_ring_outer[95:64]), .ring_outer3(lane_ring_outer[127:96]),
                .ring_outer4(lane_ring_outer[159:128]), .segmented_mode(lane_segmented_mode),
                .mask_write(lane_mask_write[chip]), .mask_address(lane_mask_address), .mask_data(lane_mask_data),
                .bin_valid(bin_valid), .bin_ready(bin_ready), .bin_seq(bin_seq), .bin_x(bin_x), .bin_y(bin_y),
                .bin_ring(bin_ring),
                .count_late(lane_count[13*chip + 1]), .count_early(lane_count[13*chip + 2]),
                .count_masked(lane_count[13*chip + 3]), .count_outside(lane_count[13*chip + 4])
            );

            acc_bank acc (
                .clk(core_clk), .rst(core_rst),
                .bin_valid(bin_valid), .bin_ready(bin_ready), .bin_seq(bin_seq), .bin_x(bin_x), .bin_y(bin_y),
                .bin_ring(bin_ring),
                .retire_valid(retire_valid_stage[1]), .retire_seq(retire_seq_stage[1]),
                .record_valid(record_valid[chip]), .record_seq(record_seq[16*chip +: 16]),
                .record_count(record_count[16*chip +: 16]), .record_sum_x(record_sum_x[32*chip +: 32]),
                .record_sum_y(record_sum_y[32*chip +: 32]), .record_ring0(record_rings[70*chip +: 14]),
                .record_ring1(record_rings[70*chip + 14 +: 14]), .record_ring2(record_rings[70*chip + 28 +: 14]),
                .record_ring3(record_rings[70*chip + 42 +: 14]), .record_ring4(record_rings[70*chip + 56 +: 14]),
                .record_saturated(record_saturated[chip]),
                .ready(acc_ready[chip]),
                .count_binned(lane_count[13*chip + 5]), .count_closed(lane_count[13*chip + 6]),
                .count_overrun(lane_count[13*chip + 7])
            );
        end
    endgenerate

    // SCAN TIMING AND CLOSURE
    wire        position_valid;
    wire [15:0] position_seq;
    wire [15:0] position_frame;
    wire [19:0] position_index;
    wire [9:0]  position_line;
    wire [9:0]  position_column;
    wire [3:0]  position_incomplete;

    scan scan (
        .clk(core_clk), .rst(core_rst), .now(now), .time_valid(time_valid), .acc_ready(acc_ready_all),
        .marker_valid(marker_valid), .marker_ready(marker_ready), .marker_frame(marker_frame),
        .marker_stamp(marker_stamp),
        .n_cols(n_cols), .n_lines(n_lines), .dwell(dwell), .offset(offset), .line_length(line_length),
        .enable(scan_enable), .abort(scan_abort),
        .taint_valid(taint_valid), .taint_start(taint_start), .taint_end(taint_end), .link_up(link_up),
        .bucket_write(bucket_write), .bucket_address(bucket_address), .bucket_data(bucket_data),
        .line_write(line_write), .line_address(line_address), .line_data(line_data),
        .retire_valid(retire_valid), .retire_seq(retire_seq),
        .position_valid(position_valid), .position_seq(position_seq), .position_frame(position_frame),
        .position_index(position_index), .position_line(position_line), .position_column(position_column),
        .position_incomplete(position_incomplete),
        .active(scan_active), .busy(scan_busy),
        .count_retired(global_count[0]), .count_frame(global_count[1]), .count_abort(global_count[2]),
        .count_marker_ignored(global_count[3]), .count_taint_merged({lane_count[50], lane_count[37],
                                                                     lane_count[24], lane_count[11]})
    );

    // MERGE
    // Records travel from both halves of the die to the middle through two register stages.
    reg [3:0]   record_valid_stage [0:1];
    reg [63:0]  record_seq_stage [0:1];
    reg [63:0]  record_count_stage [0:1];
    reg [127:0] record_sum_x_stage [0:1];
    reg [127:0] record_sum_y_stage [0:1];
    reg [279:0] record_rings_stage [0:1];
    reg [3:0]   record_saturated_stage [0:1];

    always @(posedge core_clk) begin
        record_valid_stage[0]     <= core_rst ? 4'd0 : record_valid;
        record_seq_stage[0]       <= record_seq;
        record_count_stage[0]     <= record_count;
        record_sum_x_stage[0]     <= record_sum_x;
        record_sum_y_stage[0]     <= record_sum_y;
        record_rings_stage[0]     <= record_rings;
        record_saturated_stage[0] <= record_saturated;
        record_valid_stage[1]     <= core_rst ? 4'd0 : record_valid_stage[0];
        record_seq_stage[1]       <= record_seq_stage[0];
        record_count_stage[1]     <= record_count_stage[0];
        record_sum_x_stage[1]     <= record_sum_x_stage[0];
        record_sum_y_stage[1]     <= record_sum_y_stage[0];
        record_rings_stage[1]     <= record_rings_stage[0];
        record_saturated_stage[1] <= record_saturated_stage[0];
    end

    wire         result_valid;
    wire [127:0] result_data;
    wire [15:0]  result_frame;
    wire [19:0]  result_position;

    merge merge (
        .clk(core_clk), .rst(core_rst),
        .record_valid(record_valid_stage[1]), .record_seq(record_seq_stage[1]),
        .record_count(record_count_stage[1]), .record_sum_x(record_sum_x_stage[1]),
        .record_sum_y(record_sum_y_stage[1]), .record_rings(record_rings_stage[1]),
        .record_saturated(record_saturated_stage[1]),
        .position_valid(position_valid), .position_seq(position_seq), .position_frame(position_frame),
        .position_index(position_index), .position_line(position_line), .position_column(position_column),
        .position_incomplete(position_incomplete),
        .descan_x(descan_x), .descan_y(descan_y), .rot_cos(rot_cos), .rot_sin(rot_sin),
        .result_valid(result_valid), .result_data(result_data), .result_frame(result_frame),
        .result_position(result_position), .count_misaligned(global_count[8])
    );

    // ETHERNET
    wire [1:0] rx_ctl_q;
    wire [7:0] rxd_q;
    wire [1:0] tx_ctl_d;
    wire [7:0] txd_d;

    wire         resend_request_valid;
    wire         resend_request_ready;
    wire [15:0]  resend_request_frame;
    wire [31:0]  resend_request_position;
    wire [31:0]  resend_request_count;
    wire         resend_status_valid;
    wire         resend_status_ready;
    wire [1:0]   resend_status;
    wire         resend_valid;
    wire         resend_ready;
    wire [165:0] resend_data;

    rgmii_io rgmii (
        .eth_tx_clk(eth_tx_clk), .eth_txc_clk(eth_txc_clk), .eth_rx_clk(eth_rx_clk),
        .tx_ctl_d(tx_ctl_d), .txd_d(txd_d), .rx_ctl_q(rx_ctl_q), .rxd_q(rxd_q),
        .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd)
    );

    eth_top eth (
        .eth_clk(eth_tx_clk), .eth_rst(eth_rst), .eth_por(eth_por), .eth_rx_clk(eth_rx_clk), .eth_rx_rst(eth_rx_rst),
        .rx_ctl_q(rx_ctl_q), .rxd_q(rxd_q), .tx_ctl_d(tx_ctl_d), .txd_d(txd_d),
        .core_clk(core_clk), .core_rst(core_rst),
        .result_valid(result_valid), .result_data(result_data), .result_frame(result_frame),
        .result_position(result_position), .count_result_dropped(global_count[4]),
        .count_packet_sent(global_count[5]), .count_fcs_error(global_count[6]), .count_request_dropped(global_count[7]),
        .reg_valid(reg_valid), .reg_ready(reg_ready), .reg_write(reg_write), .reg_address(reg_address),
        .reg_wdata(reg_wdata), .reg_resp_valid(reg_resp_valid), .reg_resp_data(reg_resp_data),
        .reg_resp_status(reg_resp_status),
        .resend_request_valid(resend_request_valid), .resend_request_ready(resend_request_ready),
        .resend_request_frame(resend_request_frame), .resend_request_position(resend_request_position),
        .resend_request_count(resend_request_count), .resend_status_valid(resend_status_valid),
        .resend_status_ready(resend_status_ready), .resend_status(resend_status),
        .resend_valid(resend_valid), .resend_ready(resend_ready), .resend_data(resend_data),
        .mdc(eth_mdc), .mdio(eth_mdio), .phy_rst_n(eth_rst_n)
    );

    // SDRAM FRAME STORE
    wire        sdram_command_cke;
    wire [3:0]  sdram_command;
    wire [1:0]  sdram_bank;
    wire [11:0] sdram_address;
    wire [3:0]  sdram_mask;
    wire [31:0] sdram_write_data;
    wire        sdram_write_enable;
    wire [31:0] sdram_read_data;

    sdram_unit #(.STORE_LOG2(STORE_LOG2)) store (
        .sdram_clk(sdram_clk_int), .sdram_rst(sdram_rst), .core_clk(core_clk), .core_rst(core_rst),
        .eth_clk(eth_tx_clk), .eth_rst(eth_rst),
        .result_valid(result_valid), .result_data(result_data), .result_frame(result_frame),
        .result_position(result_position), .count_result_dropped(global_count[9]),
        .store_hold(store_hold), .store_write_position(store_write_position), .store_oldest(store_oldest),
        .store_ready(store_ready), .resend_busy(resend_busy),
        .count_resend_accepted(global_count[10]), .count_resend_refused(global_count[11]),
        .count_resend_busy(global_count[12]), .count_resend_cut(global_count[13]),
        .count_refresh_late(global_count[14]),
        .resend_request_valid(resend_request_valid), .resend_request_ready(resend_request_ready),
        .resend_request_frame(resend_request_frame), .resend_request_position(resend_request_position),
        .resend_request_count(resend_request_count), .resend_status_valid(resend_status_valid),
        .resend_status_ready(resend_status_ready), .resend_status(resend_status),
        .resend_valid(resend_valid), .resend_ready(resend_ready), .resend_data(resend_data),
        .command_cke(sdram_command_cke), .command(sdram_command), .bank(sdram_bank), .address(sdram_address),
        .dqm(sdram_mask), .write_data(sdram_write_data), .write_enable(sdram_write_enable),
        .read_data(sdram_read_data)
    );

    sdram_io #(.READ_FALLING_EDGE(SDRAM_READ_FALLING_EDGE)) sdram (
        .clk(sdram_clk_int), .rst(sdram_rst),
        .command_cke(sdram_command_cke), .command(sdram_command), .bank(sdram_bank), .address(sdram_address),
        .dqm(sdram_mask), .write_data(sdram_write_data), .write_enable(sdram_write_enable),
        .read_data(sdram_read_data),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
    );

endmodule
