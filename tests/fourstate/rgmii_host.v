// PHY and host on RGMII for the four-state run: one request at a time, replies and result packets counted.
`timescale 1ps/1ps
module rgmii_host (
    output reg        eth_rxc,
    output reg        eth_rx_ctl,
    output reg  [3:0] eth_rxd,
    input  wire       eth_txc,
    input  wire       eth_tx_ctl,
    input  wire [3:0] eth_txd
);

    localparam [47:0] HOST_MAC     = 48'h02_00_00_00_00_FE;
    localparam [47:0] IMAGE_MAC    = 48'h02_00_00_00_00_01;
    localparam [31:0] HOST_IP      = 32'hC0A8_0101;
    localparam [31:0] IMAGE_IP     = 32'hC0A8_010A;
    localparam [15:0] CONTROL_PORT = 16'd21328;
    localparam [15:0] RESULT_PORT  = 16'd21330;
    localparam [15:0] REQUEST_PORT = 16'd21331;

    integer errors = 0;
    integer frames_received = 0;
    integer live_packets = 0;
    integer live_results = 0;
    integer resend_packets = 0;
    integer resend_results = 0;
    integer resend_ends = 0;
    integer replies = 0;

    // RECEIVE CLOCK
    // 125 MHz less 50 ppm: every fifth half period is 1 ps longer.
    integer rxc_edges = 0;
    initial begin
        eth_rxc = 1'b0;
        eth_rx_ctl = 1'b0;
        eth_rxd = 4'd0;
    end
    always begin
        #((rxc_edges % 5 == 4) ? 4001 : 4000);
        eth_rxc = !eth_rxc;
        rxc_edges = rxc_edges + 1;
    end

    function [31:0] crc_byte(input [31:0] crc_in, input [7:0] data);
        integer index;
        reg [31:0] crc;
        begin
            crc = crc_in ^ {24'd0, data};
            for (index = 0; index < 8; index = index + 1)
                crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
            crc_byte = crc;
        end
    endfunction

    // TRANSMIT TO THE IMAGE
    reg [7:0] send_buffer [0:127];
    integer   send_length = 0;
    reg       send_pending = 1'b0;
    integer   send_position = 0;
    integer   send_gap = 12;
    reg [7:0] payload [0:31];
    integer   payload_length;
    reg [15:0] ip_identification = 16'd0;

    task put_byte(input [7:0] value);
        begin
            send_buffer[send_length] = value;
            send_length = send_length + 1;
        end
    endtask

    task put16(input [15:0] value);
        begin
            put_byte(value[15:8]);
            put_byte(value[7:0]);
        end
    endtask

    task put32(input [31:0] value);
        begin
            put16(value[31:16]);
            put16(value[15:0]);
        end
    endtask

    // Preamble, Ethernet, IPv4 and UDP headers around the payload, padding, FCS.
    task build_frame;
        integer index;
        reg [31:0] sum;
        reg [31:0] crc;
        begin
            send_length = 0;
            for (index = 0; index < 7; index = index + 1) put_byte(8'h55);
            put_byte(8'hD5);
            put16(IMAGE_MAC[47:32]); put32(IMAGE_MAC[31:0]);
            put16(HOST_MAC[47:32]);  put32(HOST_MAC[31:0]);
            put16(16'h0800);
            put16(16'h4500); put16(28 + payload_length); put16(ip_identification); put16(16'h4000);
            put16(16'h4011); put16(16'h0000); put32(HOST_IP); put32(IMAGE_IP);
            ip_identification = ip_identification + 16'd1;
            sum = 32'd0;
            for (index = 22; index < 42; index = index + 2)
                sum = sum + {send_buffer[index], send_buffer[index + 1]};
            sum = (sum & 32'hFFFF) + (sum >> 16);
            sum = (sum & 32'hFFFF) + (sum >> 16);
            send_buffer[32] = ~sum[15:8];
            send_buffer[33] = ~sum[7:0];
            put16(REQUEST_PORT); put16(CONTROL_PORT); put16(8 + payload_length); put16(16'h0000);
            for (index = 0; index < payload_length; index = index + 1) put_byte(payload[index]);
            while (send_length < 68) put_byte(8'h00);
            crc = 32'hFFFF_FFFF;
            for (index = 8; index < send_length; index = index + 1) crc = crc_byte(crc, send_buffer[index]);
            crc = ~crc;
            put_byte(crc[7:0]); put_byte(crc[15:8]); put_byte(crc[23:16]); put_byte(crc[31:24]);
        end
    endtask

    // A frame starts on a falling edge of RXC, data launched 2 ns after each edge.
    reg [7:0] send_data;
    reg       send_valid;
    always @(negedge eth_rxc) begin
        send_valid = 1'b0;
        send_data = 8'h00;
        if (send_pending && send_gap >= 12) begin
            send_valid = 1'b1;
            send_data = send_buffer[send_position];
            send_position = send_position + 1;
            if (send_position == send_length) begin
                send_pending = 1'b0;
                send_gap = 0;
            end
        end else if (send_gap < 12)
            send_gap = send_gap + 1;
        #2000;
        eth_rx_ctl = send_valid;
        eth_rxd = send_data[3:0];
        @(posedge eth_rxc);
        #2000;
        eth_rxd = send_data[7:4];
    end

    // RECEIVE FROM THE IMAGE
    // TXC is the 90 degree copy, so both of its edges fall in the middle of a nibble.
    reg [7:0]  receive_buffer [0:1599];
    integer    receive_length = 0;
    reg [3:0]  low_nibble;
    reg        low_enable = 1'b0;
    reg        in_frame = 1'b0;

    // The last reply, kept for the task that waits for it
    reg [7:0]  reply_tag;
    reg [7:0]  reply_opcode;
    reg [7:0]  reply_status;
    reg [31:0] reply_data;
    integer    reply_count = 0;

    always @(posedge eth_txc) begin
        low_nibble <= eth_txd;
        low_enable <= eth_tx_ctl;
    end

    always @(negedge eth_txc) begin
        if (low_enable === 1'b1) begin
            if (!in_frame) receive_length = 0;
            in_frame = 1'b1;
            if (receive_length < 1600) receive_buffer[receive_length] = {eth_txd, low_nibble};
            receive_length = receive_length + 1;
        end else if (in_frame) begin
            in_frame = 1'b0;
            frames_received = frames_received + 1;
            take_frame;
        end
    end

    task bad_frame(input [8*40-1:0] text);
        begin
            errors = errors + 1;
            if (errors <= 20) $display("ERROR %0t ps eth: %0s", $time, text);
        end
    endtask

    task take_frame;
        integer index;
        reg [31:0] crc;
        reg [15:0] source_port;
        reg [15:0] destination_port;
        begin
            crc = 32'hFFFF_FFFF;
            for (index = 8; index < receive_length - 4; index = index + 1)
                crc = crc_byte(crc, receive_buffer[index]);
            crc = ~crc;
            if (receive_length < 72 || receive_length > 1600 || receive_buffer[7] !== 8'hD5)
                bad_frame("frame size or preamble");
            else if ({receive_buffer[receive_length - 1], receive_buffer[receive_length - 2],
                      receive_buffer[receive_length - 3], receive_buffer[receive_length - 4]} !== crc)
                bad_frame("bad FCS");
            else if ({receive_buffer[20], receive_buffer[21]} == 16'h0800) begin
                source_port = {receive_buffer[42], receive_buffer[43]};
                destination_port = {receive_buffer[44], receive_buffer[45]};
                if (source_port == CONTROL_PORT && destination_port == REQUEST_PORT) begin
                    reply_opcode = receive_buffer[52];
                    reply_tag = receive_buffer[53];
                    reply_status = reply_opcode == 8'h83 ? receive_buffer[56] : receive_buffer[58];
                    reply_data = {receive_buffer[62], receive_buffer[63], receive_buffer[64], receive_buffer[65]};
                    reply_count = reply_count + 1;
                    replies = replies + 1;
                end else if (destination_port == RESULT_PORT && {receive_buffer[50], receive_buffer[51]} == 16'h5052) begin
                    if (receive_buffer[52] == 8'd0) begin
                        live_packets = live_packets + 1;
                        live_results = live_results + receive_buffer[53];
                    end else if (receive_buffer[53] != 8'd0) begin
                        resend_packets = resend_packets + 1;
                        resend_results = resend_results + receive_buffer[53];
                    end else
                        resend_ends = resend_ends + 1;
                end else
                    bad_frame("unexpected UDP ports or magic");
            end
        end
    endtask

    // REQUESTS
    reg [7:0] next_tag = 8'd1;

    task transact(input [7:0] opcode, input [31:0] address, input [31:0] value, input [31:0] count,
                  output reg ok);
        integer deadline;
        integer seen;
        reg [7:0] tag;
        begin
            tag = next_tag;
            next_tag = next_tag == 8'd255 ? 8'd1 : next_tag + 8'd1;
            payload[0] = 8'h50; payload[1] = 8'h53; payload[2] = opcode; payload[3] = tag;
            if (opcode == 8'd3) begin
                {payload[4], payload[5], payload[6], payload[7]} = 32'd0;
                {payload[8], payload[9], payload[10], payload[11]} = {value[15:0], 16'd0};
                {payload[12], payload[13], payload[14], payload[15]} = address;
                {payload[16], payload[17], payload[18], payload[19]} = count;
                payload_length = 20;
            end else begin
                {payload[4], payload[5], payload[6], payload[7]} = {16'd1, 16'd0};
                {payload[8], payload[9], payload[10], payload[11]} = address;
                {payload[12], payload[13], payload[14], payload[15]} = value;
                payload_length = 16;
            end
            while (send_pending) #8000;
            build_frame;
            send_position = 0;
            seen = reply_count;
            send_pending = 1'b1;
            ok = 1'b0;
            for (deadline = 0; deadline < 4000 && !ok; deadline = deadline + 1) begin
                #100000;
                if (reply_count != seen && reply_tag == tag) ok = reply_opcode == (opcode | 8'h80);
            end
        end
    endtask

    task read_register(input [31:0] address, output reg [31:0] value, output reg ok);
        begin
            transact(8'd1, address, 32'd0, 32'd0, ok);
            value = reply_data;
            ok = ok && reply_status == 8'd0;
        end
    endtask

    task write_register(input [31:0] address, input [31:0] value, output reg ok);
        begin
            transact(8'd2, address, value, 32'd0, ok);
            ok = ok && reply_status == 8'd0 && reply_data == value;
        end
    endtask

    task resend(input [15:0] frame, input [31:0] position, input [31:0] count, output reg [7:0] status,
                output reg ok);
        begin
            transact(8'd3, position, {16'd0, frame}, count, ok);
            status = reply_status;
        end
    endtask

endmodule
