// Ethernet unit with the RGMII MAC, ARP, IPv4/UDP, the register bridge, the result packets and resends.

// The reset nets are asserted asynchronously by reset_sync. The crossing blocks use them as
// asynchronous resets and the unit's own registers as synchronous ones, which is intended.
/* verilator lint_off SYNCASYNCNET */
module eth_top #(
    parameter PHY_RESET_CYCLES = 1250000,           // 10 ms of eth_clk
    parameter FLUSH_CYCLES     = 12500,             // 100 us of eth_clk
    parameter QUEUE_LOG2       = 11                 // result queue of 2,048 in block RAM
) (
    input  wire         eth_clk,
    input  wire         eth_rst,
    input  wire         eth_por,                    // power-up reset, eth_clk domain
    input  wire         eth_rx_clk,
    input  wire         eth_rx_rst,

    // RGMII THROUGH THE DDR REGISTERS
    input  wire [1:0]   rx_ctl_q,                   // {RX_DV xor RX_ER, RX_DV}
    input  wire [7:0]   rxd_q,                      // bits 3:0 from the rising edge
    output wire [1:0]   tx_ctl_d,
    output wire [7:0]   txd_d,                      // bits 3:0 in the first half

    // PHY MANAGEMENT
    output wire         mdc,
    inout  wire         mdio,
    output wire         phy_rst_n,

    // RESULTS FROM THE CORE
    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         result_valid,
    input  wire [127:0] result_data,
    input  wire [15:0]  result_frame,
    input  wire [19:0]  result_position,
    output reg          count_result_dropped,

    // REGISTER BUS, CORE SIDE
    output wire         reg_valid,
    input  wire         reg_ready,
    output wire         reg_write,
    output wire [15:0]  reg_address,
    output wire [31:0]  reg_wdata,
    input  wire         reg_resp_valid,
    input  wire [31:0]  reg_resp_data,
    input  wire [2:0]   reg_resp_status,

    // ETH COUNTER PULSES, CORE DOMAIN
    output wire         count_packet_sent,
    output wire         count_fcs_error,
    output wire         count_request_dropped,

    // RESEND PORTS OF THE STORE, ETH DOMAIN
    output wire         resend_request_valid,
    input  wire         resend_request_ready,
    output wire [15:0]  resend_request_frame,
    output wire [31:0]  resend_request_position,
    output wire [31:0]  resend_request_count,
    input  wire         resend_status_valid,
    output wire         resend_status_ready,
    input  wire [1:0]   resend_status,
    input  wire         resend_valid,
    output wire         resend_ready,
    input  wire [165:0] resend_data                 // {end, cut, frame, position, result}
);

    // PHY MANAGEMENT
    // The management interface stays idle. The PHY leaves reset a fixed time after power-up.
    reg [20:0] phy_reset_count;
    reg        phy_reset_done;

    always @(posedge eth_clk) begin
        if (eth_por) begin
            phy_reset_count <= 21'd0;
            phy_reset_done  <= 1'b0;
        end else if (!phy_reset_done) begin
            phy_reset_count <= phy_reset_count + 21'd1;
            if (phy_reset_count == PHY_RESET_CYCLES - 1)
                phy_reset_done <= 1'b1;
        end
    end

    assign phy_rst_n = phy_reset_done;
    assign mdc       = 1'b0;
    assign mdio      = 1'bz;

    // CORE-SIDE RESET
    // The core side of every crossing follows the eth reset, never the core reset, so a core reset
    // neither loses queued results nor cuts a register access short.
    wire core_side_rst;
    reset_sync core_side_reset (.clk(core_clk), .rst_in(eth_rst), .rst(core_side_rst));

    // RECEIVE FRONT END
    wire        rx_byte_valid;
    wire        rx_byte_ready;
    wire [10:0] rx_byte_data;
    wire        rx_fifo_valid;
    wire [10:0] rx_fifo_data;

    eth_rgmii_rx rgmii_rx (
        .clk(eth_rx_clk), .rst(eth_rx_rst), .rx_ctl_q(rx_ctl_q), .rxd_q(rxd_q),
        .byte_valid(rx_byte_valid), .byte_ready(rx_byte_ready), .byte_data(rx_byte_data)
    );

    async_fifo #(.WIDTH(11), .DEPTH_LOG2(4)) rx_fifo (
        .wr_clk(eth_rx_clk), .wr_rst(eth_rx_rst),
        .wr_valid(rx_byte_valid), .wr_ready(rx_byte_ready), .wr_data(rx_byte_data),
        .rd_clk(eth_clk), .rd_rst(eth_rst),
        .rd_valid(rx_fifo_valid), .rd_ready(1'b1), .rd_data(rx_fifo_data)
    );

    // FRAME RECEIVE
    wire [47:0] local_mac;
    wire [31:0] local_ip;
    wire [47:0] host_mac;
    wire [31:0] host_ip;
    wire [15:0] host_port;

    wire        slot_available;
    wire        slot_index;
    wire        slot_write;
    wire [6:0]  slot_write_address;
    wire [31:0] slot_write_data;
    wire        commit;
    wire [47:0] commit_mac;
    wire [31:0] commit_ip;
    wire [15:0] commit_port;
    wire [1:0]  commit_opcode;
    wire [7:0]  commit_tag;
    wire [15:0] commit_entries;
    wire        arp_valid;
    wire [47:0] arp_mac;
    wire [31:0] arp_ip;
    wire        arp_done;
    wire        fcs_error;
    wire        request_dropped;

    eth_frame_rx frame_rx (
        .clk(eth_clk), .rst(eth_rst), .byte_valid(rx_fifo_valid), .byte_data(rx_fifo_data),
        .local_mac(local_mac), .local_ip(local_ip),
        .slot_available(slot_available), .slot_index(slot_index),
        .slot_write(slot_write), .slot_write_address(slot_write_address), .slot_write_data(slot_write_data),
        .commit(commit), .commit_mac(commit_mac), .commit_ip(commit_ip), .commit_port(commit_port),
        .commit_opcode(commit_opcode), .commit_tag(commit_tag), .commit_entries(commit_entries),
        .arp_valid(arp_valid), .arp_mac(arp_mac), .arp_ip(arp_ip), .arp_done(arp_done),
        .fcs_error(fcs_error), .request_dropped(request_dropped)
    );

    // REGISTER BRIDGE
    wire        request_valid;
    wire        request_ready;
    wire [48:0] request_data;
    wire        response_valid;
    wire        response_ready;
    wire [34:0] response_data;

    wire        reply_valid;
    wire        reply_slot;
    wire [47:0] reply_mac;
    wire [31:0] reply_ip;
    wire [15:0] reply_port;
    wire [1:0]  reply_opcode;
    wire [7:0]  reply_tag;
    wire [15:0] reply_entries;
    wire [6:0]  reply_words;
    wire [1:0]  reply_status;
    wire        reply_done;
    wire        slot_read;
    wire [6:0]  slot_read_address;
    wire [31:0] slot_read_data;

    eth_bridge bridge (
        .clk(eth_clk), .rst(eth_rst), .por(eth_por),
        .local_mac(local_mac), .local_ip(local_ip), .host_mac(host_mac), .host_ip(host_ip), .host_port(host_port),
        .slot_available(slot_available), .slot_index(slot_index),
        .rx_write(slot_write), .rx_write_address(slot_write_address), .rx_write_data(slot_write_data),
        .commit(commit), .commit_mac(commit_mac), .commit_ip(commit_ip), .commit_port(commit_port),
        .commit_opcode(commit_opcode), .commit_tag(commit_tag), .commit_entries(commit_entries),
        .request_valid(request_valid), .request_ready(request_ready), .request_data(request_data),
        .response_valid(response_valid), .response_ready(response_ready), .response_data(response_data),
        .resend_request_valid(resend_request_valid), .resend_request_ready(resend_request_ready),
        .resend_request_frame(resend_request_frame), .resend_request_position(resend_request_position),
        .resend_request_count(resend_request_count), .resend_status_valid(resend_status_valid),
        .resend_status_ready(resend_status_ready), .resend_status(resend_status),
        .reply_valid(reply_valid), .reply_slot(reply_slot), .reply_mac(reply_mac), .reply_ip(reply_ip),
        .reply_port(reply_port), .reply_opcode(reply_opcode), .reply_tag(reply_tag),
        .reply_entries(reply_entries), .reply_words(reply_words), .reply_status(reply_status),
        .reply_done(reply_done),
        .tx_read(slot_read), .tx_read_address(slot_read_address), .slot_read_data(slot_read_data)
    );

    wire        core_request_valid;
    wire        core_request_ready;
    wire [48:0] core_request_data;
    wire        core_response_valid;
    wire        core_response_ready;
    wire [34:0] core_response_data;

    async_fifo #(.WIDTH(49), .DEPTH_LOG2(2)) request_fifo (
        .wr_clk(eth_clk), .wr_rst(eth_rst),
        .wr_valid(request_valid), .wr_ready(request_ready), .wr_data(request_data),
        .rd_clk(core_clk), .rd_rst(core_side_rst),
        .rd_valid(core_request_valid), .rd_ready(core_request_ready), .rd_data(core_request_data)
    );

    async_fifo #(.WIDTH(35), .DEPTH_LOG2(2)) response_fifo (
        .wr_clk(core_clk), .wr_rst(core_side_rst),
        .wr_valid(core_response_valid), .wr_ready(core_response_ready), .wr_data(core_response_data),
        .rd_clk(eth_clk), .rd_rst(eth_rst),
        .rd_valid(response_valid), .rd_ready(response_ready), .rd_data(response_data)
    );

    eth_bridge_core bridge_core (
        .clk(core_clk), .rst(core_side_rst),
        .request_valid(core_request_valid), .request_ready(core_request_ready), .request_data(core_request_data),
        .response_valid(core_response_valid), .response_ready(core_response_ready),
        .response_data(core_response_data),
        .reg_valid(reg_valid), .reg_ready(reg_ready), .reg_write(reg_write), .reg_address(reg_address),
        .reg_wdata(reg_wdata), .reg_resp_valid(reg_resp_valid), .reg_resp_data(reg_resp_data),
        .reg_resp_status(reg_resp_status)
    );

    // RESULT CROSSING AND QUEUE
    // A result that the crossing cannot take, because the eth side is in reset or the queue behind
    // it is full, is counted here. Results already queued when the eth reset starts are lost with
    // the packets. The queue holds every position that a time-base loss can flush at once, so it
    // never fills while the eth side runs.
    wire         result_accept = result_valid && !core_rst;
    wire         result_fifo_ready;
    wire         queue_valid;
    wire         queue_ready;
    wire [163:0] queue_data;
    wire         packet_result_valid;
    wire         packet_result_ready;
    wire [163:0] packet_result_data;

    always @(posedge core_clk)
        count_result_dropped <= result_accept && !result_fifo_ready;

    wire         crossing_valid;
    wire [163:0] crossing_data;
    reg          stage_valid;
    reg  [163:0] stage_data;

    async_fifo #(.WIDTH(164), .DEPTH_LOG2(4), .FREE_LOAD(1)) result_fifo (
        .wr_clk(core_clk), .wr_rst(core_side_rst),
        .wr_valid(result_accept), .wr_ready(result_fifo_ready),
        .wr_data({result_frame, result_position, result_data}),
        .rd_clk(eth_clk), .rd_rst(eth_rst),
        .rd_valid(crossing_valid), .rd_ready(!stage_valid), .rd_data(crossing_data)
    );

    // STAGE TO THE QUEUE
    // The queue's write enable and the stage's data enable come from registers, so the reset hold of
    // the crossing stays off the nets that span the die to the queue's block RAMs. The stage takes one
    // result every two cycles at most, far above the result rate.
    always @(posedge eth_clk) begin
        if (eth_rst)
            stage_valid <= 1'b0;
        else if (!stage_valid)
            stage_valid <= crossing_valid;
        else if (queue_ready)
            stage_valid <= 1'b0;
    end

    always @(posedge eth_clk)
        if (!stage_valid)
            stage_data <= crossing_data;

    assign queue_valid = stage_valid;
    assign queue_data  = stage_data;

    eth_result_queue #(.WIDTH(164), .DEPTH_LOG2(QUEUE_LOG2)) result_queue (
        .clk(eth_clk), .rst(eth_rst),
        .in_valid(queue_valid), .in_ready(queue_ready), .in_data(queue_data),
        .out_valid(packet_result_valid), .out_ready(packet_result_ready), .out_data(packet_result_data)
    );

    // PACKETS AND TRANSMIT
    wire        live_valid;
    wire [6:0]  live_count;
    wire [15:0] live_frame;
    wire [19:0] live_position;
    wire [7:0]  live_start;
    wire        live_done;
    wire        ring_read;
    wire [9:0]  ring_read_address;
    wire [31:0] ring_read_data;
    wire        packet_sent;

    wire        resend_packet_valid;
    wire [6:0]  resend_packet_count;
    wire [15:0] resend_packet_frame;
    wire [20:0] resend_packet_position;
    wire [1:0]  resend_packet_flags;
    wire [7:0]  resend_packet_start;
    wire        resend_packet_done;
    wire        resend_buffer_read;
    wire [9:0]  resend_buffer_read_address;
    wire [31:0] resend_buffer_read_data;

    eth_packetizer #(.FLUSH_CYCLES(FLUSH_CYCLES)) packetizer (
        .clk(eth_clk), .rst(eth_rst),
        .result_valid(packet_result_valid), .result_ready(packet_result_ready), .result_data(packet_result_data),
        .live_valid(live_valid), .live_count(live_count), .live_frame(live_frame),
        .live_position(live_position), .live_start(live_start), .live_done(live_done),
        .ring_read(ring_read), .ring_read_address(ring_read_address), .ring_read_data(ring_read_data)
    );

    eth_resend_packetizer #(.FLUSH_CYCLES(FLUSH_CYCLES)) resend_packetizer (
        .clk(eth_clk), .rst(eth_rst),
        .item_valid(resend_valid), .item_ready(resend_ready), .item_data(resend_data),
        .resend_valid(resend_packet_valid), .resend_count(resend_packet_count), .resend_frame(resend_packet_frame),
        .resend_position(resend_packet_position), .resend_flags(resend_packet_flags),
        .resend_start(resend_packet_start), .resend_done(resend_packet_done),
        .buffer_read(resend_buffer_read), .buffer_read_address(resend_buffer_read_address),
        .buffer_read_data(resend_buffer_read_data)
    );

    eth_tx tx (
        .clk(eth_clk), .rst(eth_rst),
        .local_mac(local_mac), .local_ip(local_ip), .host_mac(host_mac), .host_ip(host_ip), .host_port(host_port),
        .live_valid(live_valid), .live_count(live_count), .live_frame(live_frame), .live_position(live_position),
        .live_start(live_start), .live_done(live_done),
        .ring_read(ring_read), .ring_read_address(ring_read_address), .ring_read_data(ring_read_data),
        .reply_valid(reply_valid), .reply_slot(reply_slot), .reply_mac(reply_mac), .reply_ip(reply_ip),
        .reply_port(reply_port), .reply_opcode(reply_opcode), .reply_tag(reply_tag),
        .reply_entries(reply_entries), .reply_words(reply_words), .reply_status(reply_status),
        .reply_done(reply_done),
        .slot_read(slot_read), .slot_read_address(slot_read_address), .slot_read_data(slot_read_data),
        .arp_valid(arp_valid), .arp_mac(arp_mac), .arp_ip(arp_ip), .arp_done(arp_done),
        .resend_valid(resend_packet_valid), .resend_count(resend_packet_count), .resend_frame(resend_packet_frame),
        .resend_position(resend_packet_position), .resend_flags(resend_packet_flags),
        .resend_start(resend_packet_start), .resend_done(resend_packet_done),
        .resend_read(resend_buffer_read), .resend_read_address(resend_buffer_read_address),
        .resend_read_data(resend_buffer_read_data),
        .packet_sent(packet_sent),
        .tx_ctl_d(tx_ctl_d), .txd_d(txd_d)
    );

    // COUNTER EVENTS
    // Each event flips a toggle that crosses to the core. Events are at least a minimum frame
    // apart, far more than the synchronizer needs. Both ends reset with the eth reset.
    reg  [2:0] event_toggle;
    wire [2:0] event_sync;
    reg  [2:0] event_seen;

    always @(posedge eth_clk)
        if (eth_rst)
            event_toggle <= 3'd0;
        else
            event_toggle <= event_toggle ^ {request_dropped, fcs_error, packet_sent};

    genvar event_index;
    generate
        for (event_index = 0; event_index < 3; event_index = event_index + 1) begin : event_crossing
            sync_bit event_sync_bit (.clk(core_clk), .rst(core_side_rst), .d(event_toggle[event_index]),
                                     .q(event_sync[event_index]));
        end
    endgenerate

    reg  [2:0] event_pulse;

    always @(posedge core_clk)
        if (core_side_rst) begin
            event_seen  <= 3'd0;
            event_pulse <= 3'd0;
        end else begin
            event_seen  <= event_sync;
            event_pulse <= event_sync ^ event_seen;
        end

    assign count_packet_sent     = event_pulse[0];
    assign count_fcs_error       = event_pulse[1];
    assign count_request_dropped = event_pulse[2];

endmodule
/* verilator lint_on SYNCASYNCNET */
