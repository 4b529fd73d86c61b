// Bench stand-in for the Ethernet unit, used only until the real unit answers register requests.
`timescale 1ps/1ps
// Header fields of many widths go through one byte writer, and the bus process is a plain task loop.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off INITIALDLY */
module eth_top #(
    parameter PHY_RESET_CYCLES = 1250000,
    parameter FLUSH_CYCLES     = 12500
) (
    input  wire         eth_clk,
    input  wire         eth_rst,
    input  wire         eth_por,
    input  wire         eth_rx_clk,
    input  wire         eth_rx_rst,
    input  wire [1:0]   rx_ctl_q,
    input  wire [7:0]   rxd_q,
    output reg  [1:0]   tx_ctl_d,
    output reg  [7:0]   txd_d,
    output wire         mdc,
    inout  wire         mdio,
    output wire         phy_rst_n,
    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         result_valid,
    input  wire [127:0] result_data,
    input  wire [15:0]  result_frame,
    input  wire [19:0]  result_position,
    output reg          count_result_dropped,
    output reg          reg_valid,
    input  wire         reg_ready,
    output reg          reg_write,
    output reg  [15:0]  reg_address,
    output reg  [31:0]  reg_wdata,
    input  wire         reg_resp_valid,
    input  wire [31:0]  reg_resp_data,
    input  wire [2:0]   reg_resp_status,
    output reg          count_packet_sent,
    output reg          count_fcs_error,
    output reg          count_request_dropped
);

    typedef byte unsigned bytes_t [$];

    assign mdc = 1'b0;
    assign mdio = 1'bz;
    assign phy_rst_n = 1'b1;

    localparam logic [47:0] LOCAL_MAC = 48'h02_00_00_00_00_01;
    localparam logic [31:0] LOCAL_IP  = 32'hC0A8_010A;

    function automatic logic [31:0] crc_of(input bytes_t data, input int count);
        logic [31:0] crc = 32'hFFFF_FFFF;
        for (int index = 0; index < count; index++) begin
            crc = crc ^ {24'd0, data[index]};
            for (int bit_index = 0; bit_index < 8; bit_index++)
                crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        end
        return ~crc;
    endfunction

    function automatic void put(ref bytes_t data, input logic [63:0] value, input int count);
        for (int index = count - 1; index >= 0; index--) data.push_back(value[8 * index +: 8]);
    endfunction

    // RECEIVE
    bytes_t rx_frame;
    bytes_t rx_frames [$];
    always @(posedge eth_rx_clk)
        if (eth_rx_rst) rx_frame = {};
        else if (rx_ctl_q[0]) rx_frame.push_back(rxd_q);
        else if (rx_frame.size() != 0) begin
            rx_frames.push_back(rx_frame);
            rx_frame = {};
        end

    // REQUESTS
    typedef struct {
        bytes_t      header;     // reply addresses
        int          opcode;
        int          tag;
        int          count;
        logic [31:0] address [32];
        logic [31:0] data [32];
        logic [7:0]  status [32];
    } request_t;

    request_t requests [$];
    request_t answered [$];
    bytes_t   tx_frames [$];

    always @(posedge eth_clk)
        if (rx_frames.size() != 0) begin
            automatic bytes_t frame = rx_frames.pop_front();
            automatic bytes_t body;
            automatic int     length;
            automatic logic [31:0] fcs;
            automatic request_t request;
            automatic int at;
            if (frame.size() > 8) begin
                for (int index = 8; index < frame.size(); index++) body.push_back(frame[index]);
                length = body.size() - 4;
                fcs = crc_of(body, length);
                if ({body[length + 3], body[length + 2], body[length + 1], body[length]} != fcs) count_fcs_error <= 1'b1;
                else if ({body[12], body[13]} == 16'h0800 && body[23] == 8'd17 &&
                         {body[30], body[31], body[32], body[33]} == LOCAL_IP && {body[36], body[37]} == 16'd21328) begin
                    at = 42;
                    request.header = {};
                    put(request.header, {body[6], body[7], body[8], body[9], body[10], body[11]}, 6);
                    put(request.header, {body[26], body[27], body[28], body[29]}, 4);
                    put(request.header, {body[34], body[35]}, 2);
                    request.opcode = body[at + 2];
                    request.tag = body[at + 3];
                    request.count = {body[at + 4], body[at + 5]};
                    for (int index = 0; index < request.count; index++) begin
                        request.address[index] = {body[at + 8 + 8 * index], body[at + 9 + 8 * index],
                                                  body[at + 10 + 8 * index], body[at + 11 + 8 * index]};
                        request.data[index] = {body[at + 12 + 8 * index], body[at + 13 + 8 * index],
                                               body[at + 14 + 8 * index], body[at + 15 + 8 * index]};
                    end
                    requests.push_back(request);
                end
            end
        end else begin
            count_fcs_error <= 1'b0;
            count_request_dropped <= 1'b0;
        end

    // REGISTER BUS
    initial begin
        reg_valid = 1'b0;
        forever begin
            @(posedge core_clk);
            if (requests.size() != 0) begin
                automatic request_t request = requests.pop_front();
                for (int index = 0; index < request.count; index++) begin
                    reg_valid <= 1'b1;
                    reg_write <= request.opcode == 2;
                    reg_address <= request.address[index][15:0];
                    reg_wdata <= request.data[index];
                    @(posedge core_clk);
                    while (!reg_ready) @(posedge core_clk);
                    reg_valid <= 1'b0;
                    while (!reg_resp_valid) @(posedge core_clk);
                    request.status[index] = {5'd0, reg_resp_status};
                    request.data[index] = reg_resp_data;
                end
                answered.push_back(request);
            end
        end
    end

    // REPLIES
    function automatic bytes_t udp_frame(input logic [47:0] mac, input logic [31:0] ip, input logic [15:0] source,
                                         input logic [15:0] port, input bytes_t payload);
        bytes_t frame;
        logic [31:0] sum = 0;
        logic [31:0] fcs;
        put(frame, mac, 6);
        put(frame, LOCAL_MAC, 6);
        put(frame, 16'h0800, 2);
        put(frame, 16'h4500, 2);
        put(frame, 28 + payload.size(), 2);
        put(frame, 0, 2);
        put(frame, 16'h4000, 2);
        put(frame, 16'h4011, 2);
        put(frame, 0, 2);
        put(frame, LOCAL_IP, 4);
        put(frame, ip, 4);
        for (int index = 14; index < 34; index += 2) sum += {frame[index], frame[index + 1]};
        sum = (sum & 32'hFFFF) + (sum >> 16);
        sum = (sum & 32'hFFFF) + (sum >> 16);
        frame[24] = ~sum[15:8];
        frame[25] = ~sum[7:0];
        put(frame, source, 2);
        put(frame, port, 2);
        put(frame, 8 + payload.size(), 2);
        put(frame, 0, 2);
        foreach (payload[index]) frame.push_back(payload[index]);
        while (frame.size() < 60) frame.push_back(0);
        fcs = crc_of(frame, frame.size());
        for (int index = 0; index < 4; index++) frame.push_back(fcs[8 * index +: 8]);
        return frame;
    endfunction

    always @(posedge eth_clk)
        if (answered.size() != 0) begin
            automatic request_t request = answered.pop_front();
            automatic bytes_t payload;
            put(payload, 16'h5053, 2);
            put(payload, request.opcode | 8'h80, 1);
            put(payload, request.tag, 1);
            put(payload, request.count, 2);
            put(payload, 0, 2);
            for (int index = 0; index < request.count; index++) begin
                put(payload, {request.status[index], request.address[index][23:0]}, 4);
                put(payload, request.data[index], 4);
            end
            tx_frames.push_back(udp_frame({request.header[0], request.header[1], request.header[2], request.header[3],
                                           request.header[4], request.header[5]},
                                          {request.header[6], request.header[7], request.header[8], request.header[9]},
                                          16'd21328, {request.header[10], request.header[11]}, payload));
        end

    // RESULTS
    logic [163:0] results [$];
    always @(posedge core_clk) begin
        count_result_dropped <= 1'b0;
        if (result_valid && !core_rst) begin
            if (eth_rst) count_result_dropped <= 1'b1;
            else results.push_back({result_frame, result_position, result_data});
        end
    end

    logic [163:0] packet [$];
    int           packet_age = 0;
    logic [31:0]  live_sequence = 0;

    task automatic send_packet();
        bytes_t payload;
        put(payload, 16'h5052, 2);
        put(payload, 0, 1);
        put(payload, packet.size(), 1);
        put(payload, live_sequence, 4);
        live_sequence++;
        put(payload, packet[0][163:148], 2);
        put(payload, 0, 2);
        put(payload, packet[0][147:128], 4);
        foreach (packet[index]) begin
            put(payload, packet[index][127:64], 8);
            put(payload, packet[index][63:0], 8);
        end
        tx_frames.push_back(udp_frame(48'hFFFF_FFFF_FFFF, 32'hC0A8_0101, 16'd21329, 16'd21330, payload));
        packet = {};
    endtask

    always @(posedge eth_clk) begin
        count_packet_sent <= 1'b0;
        if (packet.size() != 0) packet_age++;
        if (results.size() != 0) begin
            automatic logic [163:0] result = results.pop_front();
            if (packet.size() != 0 && (result[163:148] != packet[$][163:148] || result[147:128] != packet[$][147:128] + 1)) begin
                send_packet();
                count_packet_sent <= 1'b1;
            end
            if (packet.size() == 0) packet_age = 0;
            packet.push_back(result);
        end
        if (packet.size() == 88 || (packet.size() != 0 && packet_age >= FLUSH_CYCLES)) begin
            send_packet();
            count_packet_sent <= 1'b1;
        end
    end

    // TRANSMIT
    bytes_t current;
    int     position = 0;
    int     gap = 12;
    always @(posedge eth_clk) begin
        tx_ctl_d <= 2'b00;
        txd_d <= 8'h00;
        if (current.size() == 0 && gap >= 12 && tx_frames.size() != 0) begin
            automatic bytes_t frame = tx_frames.pop_front();
            current = {};
            for (int index = 0; index < 7; index++) current.push_back(8'h55);
            current.push_back(8'hD5);
            foreach (frame[index]) current.push_back(frame[index]);
            position = 0;
        end
        if (current.size() != 0) begin
            tx_ctl_d <= 2'b11;
            txd_d <= {current[position][7:4], current[position][3:0]};
            position++;
            if (position == current.size()) begin
                current = {};
                gap = 0;
            end
        end else if (gap < 12)
            gap++;
    end

endmodule
/* verilator lint_on INITIALDLY */
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on WIDTHEXPAND */
