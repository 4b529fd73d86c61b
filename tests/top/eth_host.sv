// PHY and host model on RGMII: register requests out, replies and result packets in.
`timescale 1ps/1ps
module eth_host (
    output logic       eth_rxc,
    output logic       eth_rx_ctl,
    output logic [3:0] eth_rxd,
    input  wire        eth_txc,
    input  wire        eth_tx_ctl,
    input  wire  [3:0] eth_txd
);

    // ADDRESSES
    localparam logic [47:0] HOST_MAC   = 48'h02_00_00_00_00_FE;
    localparam logic [47:0] IMAGE_MAC  = 48'h02_00_00_00_00_01;
    localparam logic [47:0] RESULT_MAC = 48'hFF_FF_FF_FF_FF_FF;
    localparam logic [31:0] HOST_IP    = 32'hC0A8_0101;
    localparam logic [31:0] IMAGE_IP   = 32'hC0A8_010A;
    localparam logic [15:0] CONTROL_PORT = 16'd21328;
    localparam logic [15:0] RESULT_SOURCE_PORT = 16'd21329;
    localparam logic [15:0] RESULT_PORT  = 16'd21330;
    localparam logic [15:0] REQUEST_PORT = 16'd21331;
    localparam real   RXC_HALF_PS = 4000.2;           // 125 MHz - 50 ppm, unrelated to the reference

    typedef byte unsigned bytes_t [$];

    int    errors = 0;
    bit    quiet = 1'b0;          // while the bench probes for the first reply after power-up
    string plant = "";            // a check of this model made to fail on purpose
    string last_error = "";

    task automatic fail(input string text);
        errors++;
        last_error = text;
        if (errors <= 50) $display("ERROR %0t ps eth: %s", $time, text);
    endtask

    // CRC-32 OF ETHERNET
    function automatic logic [31:0] fcs_of(input bytes_t data, input int count);
        logic [31:0] crc = 32'hFFFF_FFFF;
        for (int index = 0; index < count; index++) begin
            crc = crc ^ {24'd0, data[index]};
            for (int bit_index = 0; bit_index < 8; bit_index++)
                crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        end
        return ~crc;
    endfunction

    function automatic logic [15:0] ip_checksum(input bytes_t data, input int first);
        logic [31:0] sum = 32'd0;
        for (int index = first; index < first + 20; index += 2)
            sum += {16'd0, data[index], data[index + 1]};
        sum = (sum & 32'hFFFF) + (sum >> 16);
        sum = (sum & 32'hFFFF) + (sum >> 16);
        return ~sum[15:0];
    endfunction

    function automatic void put16(ref bytes_t data, input logic [15:0] value);
        data.push_back(value[15:8]);
        data.push_back(value[7:0]);
    endfunction

    function automatic void put32(ref bytes_t data, input logic [31:0] value);
        put16(data, value[31:16]);
        put16(data, value[15:0]);
    endfunction

    function automatic void put48(ref bytes_t data, input logic [47:0] value);
        put16(data, value[47:32]);
        put32(data, value[31:0]);
    endfunction

    function automatic logic [15:0] get16(input bytes_t data, input int at);
        return {data[at], data[at + 1]};
    endfunction

    function automatic logic [31:0] get32(input bytes_t data, input int at);
        return {data[at], data[at + 1], data[at + 2], data[at + 3]};
    endfunction

    function automatic logic [47:0] get48(input bytes_t data, input int at);
        return {get16(data, at), get32(data, at + 2)};
    endfunction

    // FRAME BUILDING
    // Ethernet, IPv4 and UDP headers around a payload, padded to 60 bytes, FCS appended.
    logic [15:0] ip_identification = 16'd0;

    function automatic bytes_t udp_frame(input bytes_t payload);
        bytes_t frame;
        logic [31:0] fcs;
        int ip_start;
        put48(frame, IMAGE_MAC);
        put48(frame, HOST_MAC);
        put16(frame, 16'h0800);
        ip_start = frame.size();
        put16(frame, 16'h4500);
        put16(frame, 16'(28 + payload.size()));
        put16(frame, ip_identification);
        ip_identification++;
        put16(frame, 16'h4000);
        put16(frame, 16'h4011);
        put16(frame, 16'h0000);
        put32(frame, HOST_IP);
        put32(frame, IMAGE_IP);
        {frame[ip_start + 10], frame[ip_start + 11]} = ip_checksum(frame, ip_start);
        put16(frame, REQUEST_PORT);
        put16(frame, CONTROL_PORT);
        put16(frame, 16'(8 + payload.size()));
        put16(frame, 16'h0000);
        foreach (payload[index]) frame.push_back(payload[index]);
        while (frame.size() < 60) frame.push_back(8'h00);
        fcs = fcs_of(frame, frame.size());
        for (int index = 0; index < 4; index++) frame.push_back(fcs[8 * index +: 8]);
        return frame;
    endfunction

    // RECEIVE CLOCK
    // The PHY launches data 2 ns after each RXC edge, so every edge samples the middle of a nibble.
    // Edge n of RXC is at n x RXC_HALF_PS, rising for odd n.
    initial begin
        eth_rxc = 1'b0;
        eth_rx_ctl = 1'b0;
        eth_rxd = 4'd0;
    end

    longint rxc_edges = 0;
    always begin
        #(longint'(RXC_HALF_PS * real'(rxc_edges + 1)) - longint'(RXC_HALF_PS * real'(rxc_edges)));
        eth_rxc = !eth_rxc;
        rxc_edges++;
    end

    // TRANSMIT TO THE IMAGE
    bytes_t send_queue [$];
    longint send_not_before [$];
    longint send_started [$];      // simulation time of the first preamble nibble, per frame sent

    // A frame starts on a falling edge of RXC, so its first nibble is sampled by the next rising edge.
    always @(negedge eth_rxc) begin : transmit
        static bytes_t current;
        static int     position = 0;
        static int     gap = 12;
        automatic logic [7:0] data = 8'h00;
        automatic logic       valid = 1'b0;
        if (current.size() == 0 && gap >= 12 && send_queue.size() != 0 &&
            send_not_before[0] <= $time) begin
            automatic bytes_t frame = send_queue.pop_front();
            void'(send_not_before.pop_front());
            current = {};
            for (int index = 0; index < 7; index++) current.push_back(8'h55);
            current.push_back(8'hD5);
            foreach (frame[index]) current.push_back(frame[index]);
            position = 0;
            send_started.push_back($time + 2000);
        end
        if (current.size() != 0) begin
            data = current[position];
            valid = 1'b1;
            position++;
            if (position == current.size()) begin
                current = {};
                gap = 0;
            end
        end else if (gap < 12)
            gap++;
        #2000;
        eth_rx_ctl = valid;
        eth_rxd = data[3:0];
        @(posedge eth_rxc);
        #2000;
        eth_rx_ctl = valid;
        eth_rxd = data[7:4];
    end

    // Time of RXC edge n, for a bench that must place a frame on a given edge.
    function automatic longint rxc_edge_time(input longint number);
        return longint'(RXC_HALF_PS * real'(number));
    endfunction

    task automatic queue_frame(input bytes_t frame, input longint not_before);
        send_queue.push_back(frame);
        send_not_before.push_back(not_before);
    endtask

    // RECEIVE FROM THE IMAGE
    // TXC is the 90 degree copy, so both of its edges fall in the middle of a nibble.
    bytes_t received;
    longint received_time [$];   // when each byte of the frame was sampled on the pins
    logic [3:0] low_nibble;
    logic       low_enable;
    bit         in_frame = 1'b0;
    longint     frame_end_time = 0;
    int         frames_received = 0;
    int         tolerated_bad = 0;
    bit         tolerate_bad = 1'b0;     // set while a reset of the eth domain may cut a frame

    always @(posedge eth_txc) begin
        low_nibble <= eth_txd;
        low_enable <= eth_tx_ctl;
    end

    always @(negedge eth_txc) begin
        if (low_enable) begin
            if (!in_frame) begin
                received = {};
                received_time = {};
                if ($time - frame_end_time < 12 * 8000 - 4000 && frames_received != 0)
                    fail($sformatf("inter-frame gap of %0d ps", $time - frame_end_time));
            end
            in_frame = 1'b1;
            if (eth_tx_ctl != low_enable) fail("TX_ER asserted");
            received.push_back({eth_txd, low_nibble});
            received_time.push_back($time);
        end else if (in_frame) begin
            in_frame = 1'b0;
            frame_end_time = $time;
            frames_received++;
            take_frame(received);
        end
    end

    // REPLIES AND RESULTS
    typedef struct {
        int          count;
        logic [31:0] address [32];
        logic [31:0] data [32];
        logic [7:0]  status [32];
        logic [7:0]  resend_status;
        logic [159:0] resend_echo;       // the 20 bytes of a resend reply
        int          size;
        longint      time_ps;
    } reply_t;

    reply_t replies [int];
    int     result_fd = 0;
    int     packet_fd = 0;
    longint results_received = 0;
    longint result_packets = 0;
    longint reply_packets = 0;
    int     part = 0;
    bit     live_sequence_known = 1'b0;
    logic [31:0] live_sequence = 32'd0;

    // Resend packets carry their own sequence number, zero in the first one after power-up or an eth reset
    int     resend_fd = 0;
    int     resend_packet_fd = 0;
    longint resend_results = 0;
    longint resend_packets = 0;
    longint resend_ends = 0;
    bit     resend_sequence_known = 1'b1;
    logic [31:0] resend_sequence = 32'hFFFF_FFFF;

    task automatic open_files(input string directory);
        result_fd = $fopen({directory, "/results.txt"}, "w");
        packet_fd = $fopen({directory, "/packets.txt"}, "w");
        resend_fd = $fopen({directory, "/resend_results.txt"}, "w");
        resend_packet_fd = $fopen({directory, "/resend_packets.txt"}, "w");
        if (result_fd == 0 || packet_fd == 0 || resend_fd == 0 || resend_packet_fd == 0)
            fail({"cannot write in ", directory});
    endtask

    task automatic close_files();
        if (result_fd != 0) $fclose(result_fd);
        if (packet_fd != 0) $fclose(packet_fd);
        if (resend_fd != 0) $fclose(resend_fd);
        if (resend_packet_fd != 0) $fclose(resend_packet_fd);
        result_fd = 0;
        packet_fd = 0;
        resend_fd = 0;
        resend_packet_fd = 0;
    endtask

    task automatic take_frame(input bytes_t frame);
        bytes_t body;
        int length;
        logic [31:0] fcs;
        int ip;
        int udp;
        int payload;
        int udp_length;

        // Preamble, FCS, size
        if (frame.size() < 8 + 64) begin
            bad_frame($sformatf("frame of %0d bytes with preamble, below the minimum", frame.size()));
            return;
        end
        for (int index = 0; index < 7; index++)
            if (frame[index] != 8'h55) begin
                bad_frame("bad preamble");
                return;
            end
        if (frame[7] != 8'hD5) begin
            bad_frame("bad start of frame delimiter");
            return;
        end
        for (int index = 8; index < frame.size(); index++) body.push_back(frame[index]);
        length = body.size() - 4;
        fcs = fcs_of(body, length) ^ (plant == "fcs" ? 32'd1 : 32'd0);
        if ({body[length + 3], body[length + 2], body[length + 1], body[length]} != fcs) begin
            bad_frame("bad FCS");
            return;
        end

        // Ethernet and IPv4
        if (get16(body, 12) != 16'h0800) begin
            fail($sformatf("frame of type %04h, only IPv4 is expected", get16(body, 12)));
            return;
        end
        if (get48(body, 6) != IMAGE_MAC) fail($sformatf("source MAC %012h", get48(body, 6)));
        ip = 14;
        if (body[ip] != 8'h45) fail($sformatf("IPv4 version and header length %02h", body[ip]));
        if (ip_checksum(body, ip) != (plant == "ip_checksum" ? 16'h0001 : 16'h0000)) fail("bad IPv4 header checksum");
        if (body[ip + 9] != 8'd17) fail($sformatf("IP protocol %0d", body[ip + 9]));
        if (get32(body, ip + 12) != IMAGE_IP) fail($sformatf("source IP %08h", get32(body, ip + 12)));
        if (get32(body, ip + 16) != HOST_IP) fail($sformatf("destination IP %08h", get32(body, ip + 16)));
        if ((get16(body, ip + 6) & 16'h3FFF) != 16'h0000) fail("fragmented IPv4 packet");
        udp = ip + 20;
        udp_length = int'(get16(body, udp + 4));
        if (get16(body, ip + 2) != 16'(20 + udp_length)) fail("IPv4 total length does not match UDP length");
        if (udp + udp_length > length) begin
            fail("UDP length beyond the frame");
            return;
        end
        if (get16(body, udp + 6) != 16'h0000) fail("UDP checksum is not zero");
        payload = udp + 8;

        if (get16(body, udp) == RESULT_SOURCE_PORT) begin
            if (get48(body, 0) != RESULT_MAC) fail($sformatf("result packet to MAC %012h", get48(body, 0)));
            if (get16(body, udp + 2) != RESULT_PORT) fail($sformatf("result packet to port %0d", get16(body, udp + 2)));
            take_results(body, payload, udp_length - 8);
        end else if (get16(body, udp) == CONTROL_PORT) begin
            if (get48(body, 0) != HOST_MAC) fail($sformatf("reply to MAC %012h", get48(body, 0)));
            if (get16(body, udp + 2) != REQUEST_PORT) fail($sformatf("reply to port %0d", get16(body, udp + 2)));
            take_reply(body, payload, udp_length - 8);
        end else
            fail($sformatf("UDP packet from port %0d", get16(body, udp)));
    endtask

    task automatic bad_frame(input string text);
        if (tolerate_bad) begin
            tolerated_bad++;
            $display("%0t ps eth: %s, cut by the eth reset", $time, text);
        end else
            fail(text);
    endtask

    task automatic take_results(input bytes_t body, input int at, input int size);
        int count;
        logic [31:0] sequence_number;
        logic [15:0] frame_number;
        logic [31:0] first;
        if (size >= 16 && body[at + 2] == 8'd1) begin
            take_resend(body, at, size);
            return;
        end
        if (size < 32) begin
            fail($sformatf("result packet of %0d bytes", size));
            return;
        end
        if (get16(body, at) != 16'h5052) fail($sformatf("result magic %04h", get16(body, at)));
        if (body[at + 2] != 8'd0) fail($sformatf("result packet type %0d, only live and resend packets are expected",
                                                 body[at + 2]));
        count = int'(body[at + 3]);
        if (count < 1 || count > 88) fail($sformatf("result packet with %0d results", count));
        if (size != 16 + 16 * count) begin
            fail($sformatf("result packet of %0d bytes for %0d results", size, count));
            return;
        end
        sequence_number = get32(body, at + 4);
        if (live_sequence_known && sequence_number != live_sequence + (plant == "result_sequence" ? 32'd2 : 32'd1))
            fail($sformatf("live packet sequence %0d after %0d", sequence_number, live_sequence));
        live_sequence = sequence_number;
        live_sequence_known = 1'b1;
        frame_number = get16(body, at + 8);
        if (get16(body, at + 10) != 16'h0000) fail("result header bytes 10 and 11 are not zero");
        first = get32(body, at + 12);
        result_packets++;
        if (packet_fd != 0)
            $fwrite(packet_fd, "%0d %0d %0d %0d %0d %0d\n", $time, part, sequence_number, frame_number, first, count);
        for (int index = 0; index < count; index++) begin
            logic [127:0] data = 128'd0;
            for (int byte_index = 0; byte_index < 16; byte_index++)
                data = {data[119:0], body[at + 16 + 16 * index + byte_index]};
            // The result's last byte, counted from the frame's first preamble byte
            if (result_fd != 0)
                $fwrite(result_fd, "%0d %0d %0d %032h %0d %0d\n", part, frame_number, first + 32'(index), data, $time,
                        received_time[8 + at + 16 + 16 * index + 15]);
            results_received++;
        end
    endtask

    // A resend packet holds 0 to 88 results. Byte 10 is zero, except in the end packet, which has no results,
    // bit 0 set and bit 1 for a cut, and carries the first position not sent.
    task automatic take_resend(input bytes_t body, input int at, input int size);
        int count = int'(body[at + 3]);
        logic [31:0] sequence_number = get32(body, at + 4);
        logic [15:0] frame_number = get16(body, at + 8);
        logic [7:0]  flags = body[at + 10];
        logic [31:0] first = get32(body, at + 12);
        if (get16(body, at) != 16'h5052) fail($sformatf("resend magic %04h", get16(body, at)));
        if (count > 88) fail($sformatf("resend packet with %0d results", count));
        if (size != 16 + 16 * count) begin
            fail($sformatf("resend packet of %0d bytes for %0d results", size, count));
            return;
        end
        if (resend_sequence_known &&
            sequence_number != resend_sequence + (plant == "resend_sequence" ? 32'd2 : 32'd1))
            fail($sformatf("resend packet sequence %0d after %0d", sequence_number, resend_sequence));
        resend_sequence = sequence_number;
        resend_sequence_known = 1'b1;
        if (count != 0 && flags != 8'd0) fail($sformatf("byte 10 of a resend packet with results is %02h", flags));
        if (count == 0 && (flags & 8'hFD) != 8'h01) fail($sformatf("byte 10 of a resend end packet is %02h", flags));
        if (body[at + 11] != 8'd0) fail("byte 11 of a resend packet is not zero");
        resend_packets++;
        if (resend_packet_fd != 0)
            $fwrite(resend_packet_fd, "%0d %0d %0d %0d %0d %0d\n", $time, sequence_number, frame_number, first, count,
                    flags);
        for (int index = 0; index < count; index++) begin
            logic [127:0] data = 128'd0;
            for (int byte_index = 0; byte_index < 16; byte_index++)
                data = {data[119:0], body[at + 16 + 16 * index + byte_index]};
            if (resend_fd != 0)
                $fwrite(resend_fd, "%0d %0d %032h %0d\n", frame_number, first + 32'(index), data,
                        received_time[8 + at + 16 + 16 * index + 15]);
            resend_results++;
        end
        if (count == 0) resend_ends++;
    endtask

    task automatic take_reply(input bytes_t body, input int at, input int size);
        reply_t reply;
        int tag;
        int opcode;
        if (size < 8) begin
            fail("register reply shorter than its header");
            return;
        end
        if (get16(body, at) != 16'h5053) fail($sformatf("reply magic %04h", get16(body, at)));
        opcode = int'(body[at + 2]);
        tag = int'(body[at + 3]);
        reply.count = int'(get16(body, at + 4));
        reply.resend_status = body[at + 6];
        reply.size = size;
        reply.resend_echo = 160'd0;
        for (int index = 0; index < 20 && index < size; index++)
            reply.resend_echo = {reply.resend_echo[151:0], body[at + index]};
        reply.time_ps = $time;
        if ((opcode & 32'h80) == 0) fail($sformatf("reply opcode %02h without bit 7", opcode));
        if (opcode != 32'h83) begin
            if (reply.count < 1 || reply.count > 32 || size < 8 + 8 * reply.count) begin
                fail($sformatf("reply with %0d entries in %0d bytes", reply.count, size));
                return;
            end
            for (int index = 0; index < reply.count; index++) begin
                logic [31:0] address = get32(body, at + 8 + 8 * index);
                reply.status[index] = address[31:24];
                reply.address[index] = {8'd0, address[23:0]};
                reply.data[index] = get32(body, at + 12 + 8 * index);
            end
        end
        reply_packets++;
        if (replies.exists(tag)) fail($sformatf("second reply with tag %0d", tag));
        replies[tag] = reply;
    endtask

    // REGISTER ACCESS
    // One request at a time. The lock is held by whoever is using the port.
    bit     busy = 1'b0;
    int     next_tag = 1;
    longint reply_timeout = 400_000_000;

    task automatic lock();
        while (busy) #(8000);
        busy = 1'b1;
    endtask

    task automatic unlock();
        busy = 1'b0;
    endtask

    function automatic bytes_t request_payload(input int opcode, input int tag, input int count,
                                               input logic [31:0] address [32], input logic [31:0] data [32]);
        bytes_t payload;
        put16(payload, 16'h5053);
        payload.push_back(8'(opcode));
        payload.push_back(8'(tag));
        put16(payload, 16'(count));
        put16(payload, 16'h0000);
        for (int index = 0; index < count; index++) begin
            put32(payload, address[index]);
            put32(payload, data[index]);
        end
        return payload;
    endfunction

    // Sends a request at or after not_before and waits for its reply. The caller holds the lock.
    task automatic transact(input int opcode, input int count, input logic [31:0] address [32],
                            inout logic [31:0] data [32], output logic [7:0] status [32], output bit ok,
                            input longint not_before = 0, input bit want_reply = 1'b1);
        int tag = next_tag;
        longint deadline;
        next_tag = (next_tag % 255) + 1;
        if (replies.exists(tag)) replies.delete(tag);
        queue_frame(udp_frame(request_payload(opcode, tag, count, address, data)), not_before);
        ok = 1'b0;
        if (!want_reply) return;
        deadline = $time + reply_timeout + (not_before > $time ? not_before - $time : 0);
        while (!replies.exists(tag) && $time < deadline) #(100_000);
        if (!replies.exists(tag)) begin
            if (!quiet) fail($sformatf("no reply to request %0d (opcode %0d, first address %04h)", tag, opcode, address[0]));
            return;
        end
        if (replies[tag].count != count) fail($sformatf("reply %0d with %0d entries for %0d", tag, replies[tag].count, count));
        for (int index = 0; index < count && index < replies[tag].count; index++) begin
            status[index] = replies[tag].status[index];
            if (replies[tag].address[index] != {8'd0, address[index][23:0] ^ (plant == "reply_address" ? 24'd4 : 24'd0)})
                fail($sformatf("reply entry %0d for address %04h, sent %04h", index, replies[tag].address[index], address[index]));
            data[index] = replies[tag].data[index];
        end
        ok = 1'b1;
    endtask

    task automatic write_registers(input int count, input logic [31:0] address [32], input logic [31:0] data [32],
                                   output bit ok);
        logic [7:0]  status [32];
        logic [31:0] echo [32] = data;
        lock();
        transact(2, count, address, echo, status, ok);
        unlock();
        if (ok)
            for (int index = 0; index < count; index++)
                if (status[index] != 8'd0) begin
                    fail($sformatf("write of %04h answered with status %0d", address[index], status[index]));
                    ok = 1'b0;
                end
    endtask

    task automatic read_registers(input int count, input logic [31:0] address [32], output logic [31:0] data [32],
                                  output bit ok);
        logic [7:0] status [32];
        for (int index = 0; index < 32; index++) data[index] = 32'd0;
        lock();
        transact(1, count, address, data, status, ok);
        unlock();
        if (ok)
            for (int index = 0; index < count; index++)
                if (status[index] != 8'd0) begin
                    fail($sformatf("read of %04h answered with status %0d", address[index], status[index]));
                    ok = 1'b0;
                end
    endtask

    // A resend request is 20 bytes. Its reply repeats it with opcode 0x83 and the status in byte 6. sent is the
    // time of the request's first nibble on the pins, answered that of the reply's end.
    task automatic resend_request(input logic [15:0] frame, input logic [31:0] position, input logic [31:0] count,
                                  output logic [7:0] status, output bit ok, output longint sent,
                                  output longint answered);
        bytes_t payload;
        logic [159:0] request = 160'd0;
        logic [159:0] echo;
        int tag;
        int started;
        longint deadline;
        lock();
        tag = next_tag;
        next_tag = (next_tag % 255) + 1;
        if (replies.exists(tag)) replies.delete(tag);
        put16(payload, 16'h5053);
        payload.push_back(8'd3);
        payload.push_back(8'(tag));
        put32(payload, 32'd0);
        put16(payload, frame);
        put16(payload, 16'd0);
        put32(payload, position);
        put32(payload, count);
        foreach (payload[index]) request = {request[151:0], payload[index]};
        started = send_started.size();
        queue_frame(udp_frame(payload), 0);
        ok = 1'b0;
        status = 8'hFF;
        deadline = $time + reply_timeout;
        while (!replies.exists(tag) && $time < deadline) #(100_000);
        sent = send_started.size() > started ? send_started[started] : -1;
        answered = $time;
        if (!replies.exists(tag)) begin
            fail($sformatf("no reply to resend request %0d for frame %0d position %0d count %0d", tag, frame, position,
                           count));
            unlock();
            return;
        end
        answered = replies[tag].time_ps;
        status = replies[tag].resend_status;
        echo = replies[tag].resend_echo;
        echo[8 * 17 +: 8] = 8'h03;
        echo[8 * 13 +: 8] = 8'h00;
        if (plant == "resend_echo") echo[0] = !echo[0];
        if (replies[tag].size != 20 || echo != request)
            fail($sformatf("resend reply %0d does not repeat its request: %040h for %040h", tag,
                           replies[tag].resend_echo, request));
        if (status > 8'd2) fail($sformatf("resend reply %0d with status %0d", tag, status));
        ok = 1'b1;
        unlock();
    endtask

    task automatic write_one(input logic [31:0] address, input logic [31:0] value, output bit ok);
        logic [31:0] addresses [32];
        logic [31:0] values [32];
        addresses[0] = address;
        values[0] = value;
        write_registers(1, addresses, values, ok);
    endtask

    task automatic read_one(input logic [31:0] address, output logic [31:0] value, output bit ok);
        logic [31:0] addresses [32];
        logic [31:0] values [32];
        addresses[0] = address;
        read_registers(1, addresses, values, ok);
        value = values[0];
    endtask

endmodule
