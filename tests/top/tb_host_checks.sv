// Frames with one fault each, sent to the host model, which must report every fault with its own message.
`timescale 1ps/1ps
// Header fields of every width go through one byte writer.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
module tb_host_checks;

    typedef byte unsigned bytes_t [$];

    wire       eth_rxc, eth_rx_ctl;
    wire [3:0] eth_rxd;
    logic      eth_txc = 1'b0;
    logic      eth_tx_ctl = 1'b0;
    logic [3:0] eth_txd = 4'd0;

    eth_host host (
        .eth_rxc(eth_rxc), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
        .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd)
    );

    // FRAME BUILDER
    // Written apart from the host model. Each field can be spoilt on its own.
    string fault = "";
    logic [31:0] result_sequence = 32'd0;

    function automatic void put(ref bytes_t data, input logic [63:0] value, input int count);
        for (int index = count - 1; index >= 0; index--) data.push_back(value[8 * index +: 8]);
    endfunction

    function automatic logic [31:0] crc32(input bytes_t data);
        logic [31:0] crc = 32'hFFFF_FFFF;
        foreach (data[index])
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                logic feedback = crc[0] ^ data[index][bit_index];
                crc = crc >> 1;
                if (feedback) crc = crc ^ 32'hEDB8_8320;
            end
        return ~crc;
    endfunction

    function automatic bytes_t frame_of(input bytes_t payload, input bit result);
        bytes_t frame;
        logic [31:0] sum = 32'd0;
        logic [31:0] fcs;
        int udp_length = 8 + payload.size();
        put(frame, 64'h5555_5555_5555_55D5 ^ (fault == "preamble" ? 64'h0100_0000_0000_0000 : 64'd0) ^
                   (fault == "sfd" ? 64'h0000_0000_0000_0001 : 64'd0), 8);
        put(frame, result ? (fault == "result_mac" ? 48'h02_00_00_00_00_FE : 48'hFF_FF_FF_FF_FF_FF) :
                            (fault == "reply_mac" ? 48'h02_00_00_00_00_FD : 48'h02_00_00_00_00_FE), 6);
        put(frame, fault == "source_mac" ? 48'h02_00_00_00_00_09 : 48'h02_00_00_00_00_01, 6);
        put(frame, fault == "type" ? 16'h0806 : 16'h0800, 2);
        put(frame, fault == "ip_version" ? 16'h4600 : 16'h4500, 2);
        put(frame, 20 + udp_length + (fault == "ip_length" ? 1 : 0) + (fault == "udp_length" ? 600 : 0), 2);
        put(frame, 16'h1234, 2);
        put(frame, fault == "fragment" ? 16'h2000 : 16'h4000, 2);
        put(frame, fault == "protocol" ? 16'h4006 : 16'h4011, 2);
        put(frame, 16'h0000, 2);
        put(frame, fault == "source_ip" ? 32'hC0A8_010B : 32'hC0A8_010A, 4);
        put(frame, fault == "destination_ip" ? 32'hC0A8_0102 : 32'hC0A8_0101, 4);
        for (int index = 22; index < 42; index += 2) sum += {16'd0, frame[index], frame[index + 1]};
        sum = (sum & 32'hFFFF) + (sum >> 16);
        sum = (sum & 32'hFFFF) + (sum >> 16);
        sum = ~sum ^ (fault == "ip_checksum" ? 32'd1 : 32'd0);
        frame[32] = sum[15:8];
        frame[33] = sum[7:0];
        put(frame, fault == "other_port" ? 16'd1234 : result ? 16'd21329 : 16'd21328, 2);
        put(frame, result ? (fault == "result_port" ? 16'd21331 : 16'd21330) :
                            (fault == "reply_port" ? 16'd21330 : 16'd21331), 2);
        put(frame, udp_length + (fault == "udp_length" ? 600 : 0), 2);
        put(frame, fault == "udp_checksum" ? 16'h0001 : 16'h0000, 2);
        foreach (payload[index]) frame.push_back(payload[index]);
        while (frame.size() < 8 + 60) frame.push_back(8'h00);
        if (fault == "short") frame = frame[0:47];
        fcs = crc32(frame[8:$]) ^ (fault == "fcs" ? 32'd1 : 32'd0);
        for (int index = 0; index < 4; index++) frame.push_back(fcs[8 * index +: 8]);
        return frame;
    endfunction

    function automatic bytes_t reply_payload(input int tag, input int count, input logic [31:0] address,
                                             input logic [7:0] status);
        bytes_t payload;
        put(payload, fault == "reply_magic" ? 16'h5054 : 16'h5053, 2);
        put(payload, fault == "reply_opcode" ? 8'h01 : 8'h81, 1);
        put(payload, tag, 1);
        put(payload, count, 2);
        put(payload, 16'h0000, 2);
        for (int index = 0; index < count && fault != "reply_short"; index++) begin
            put(payload, {status, address[23:0]} + 32'(4 * index), 4);
            put(payload, 32'h5053_5445, 4);
        end
        if (fault == "reply_short") payload = payload[0:5];
        return payload;
    endfunction

    function automatic bytes_t result_payload(input int count, input int carried);
        bytes_t payload;
        put(payload, fault == "result_magic" ? 16'h5053 : 16'h5052, 2);
        put(payload, fault == "result_type" ? 8'd2 : 8'd0, 1);
        put(payload, count, 1);
        // The host keeps no sequence from a packet it stops reading early.
        put(payload, result_sequence + (fault == "result_sequence" ? 32'd1 : 32'd0), 4);
        if (fault == "result_sequence") result_sequence += 2;
        else if (fault != "result_short" && fault != "result_size") result_sequence++;
        put(payload, 16'd3, 2);
        put(payload, fault == "result_zero" ? 16'h0001 : 16'h0000, 2);
        put(payload, 32'd100, 4);
        for (int index = 0; index < carried; index++) begin
            put(payload, 64'h0123_4567_89AB_CDEF, 8);
            put(payload, 64'(index), 8);
        end
        if (fault == "result_short") payload = payload[0:19];
        return payload;
    endfunction

    // A resend packet with `count` results, or an end packet when count is zero
    logic [31:0] resend_sequence = 32'd0;

    function automatic bytes_t resend_payload(input int count, input int carried);
        bytes_t payload;
        put(payload, 16'h5052, 2);
        put(payload, 8'd1, 1);
        put(payload, count, 1);
        put(payload, resend_sequence + (fault == "resend_sequence" ? 32'd1 : 32'd0), 4);
        if (fault == "resend_sequence") resend_sequence += 2;
        else if (fault != "resend_size") resend_sequence++;
        put(payload, 16'd3, 2);
        if (count == 0) put(payload, fault == "resend_end_flags" ? 16'h0000 : 16'h0100, 2);
        else put(payload, fault == "resend_flags" ? 16'h0100 : 16'h0000, 2);
        put(payload, 32'd100, 4);
        for (int index = 0; index < carried; index++) begin
            put(payload, 64'h0123_4567_89AB_CDEF, 8);
            put(payload, 64'(index), 8);
        end
        return payload;
    endfunction

    function automatic bytes_t resend_reply(input int tag, input logic [7:0] status);
        bytes_t payload;
        put(payload, 16'h5053, 2);
        put(payload, 8'h83, 1);
        put(payload, tag, 1);
        put(payload, 16'h0000, 2);
        put(payload, status, 1);
        put(payload, 8'h00, 1);
        put(payload, fault == "resend_echo" ? 16'd4 : 16'd3, 2);
        put(payload, 16'h0000, 2);
        put(payload, 32'd100, 4);
        put(payload, 32'd20, 4);
        return payload;
    endfunction

    // TRANSMIT PINS
    // TXD changes with the TX clock, and TXC, a quarter period later, samples each nibble in its middle.
    task automatic send(input bytes_t frame, input int gap_bytes = 12);
        foreach (frame[index]) begin
            eth_tx_ctl = 1'b1;
            eth_txd = frame[index][3:0];
            #2000 eth_txc = 1'b1;
            #2000;
            eth_tx_ctl = (fault == "tx_er" && index == 20) ? 1'b0 : 1'b1;
            eth_txd = frame[index][7:4];
            #2000 eth_txc = 1'b0;
            #2000;
        end
        eth_tx_ctl = 1'b0;
        eth_txd = 4'd0;
        repeat (gap_bytes) begin
            #2000 eth_txc = 1'b1;
            #4000 eth_txc = 1'b0;
            #2000;
        end
    endtask

    // CASES
    int failures = 0;
    int cases = 0;

    task automatic expect_message(input string name, input string message, input int errors_before);
        string text = host.last_error;
        bit found = 0;
        cases++;
        for (int index = 0; index + message.len() <= text.len(); index++)
            if (text.substr(index, index + message.len() - 1) == message) found = 1;
        if (message == "") found = host.errors == errors_before;
        else found = found && host.errors > errors_before;
        if (!found) begin
            failures++;
            $display("FAIL %s: expected \"%s\", errors %0d to %0d, last \"%s\"", name, message, errors_before,
                     host.errors, text);
        end else
            $display("ok   %s", name);
    endtask

    task automatic reply_case(input string name, input string message);
        int errors_before = host.errors;
        fault = name;
        host.last_error = "";
        send(frame_of(reply_payload(200 + cases, 1, 32'h0000_0008, 8'd0), 0));
        if (name == "reply_twice") send(frame_of(reply_payload(200 + cases, 1, 32'h0000_0008, 8'd0), 0));
        #20000;
        expect_message(name, message, errors_before);
    endtask

    task automatic result_case(input string name, input string message, input int count = 2, input int carried = 2);
        int errors_before = host.errors;
        fault = name;
        host.last_error = "";
        send(frame_of(result_payload(count, carried), 1), name == "gap" ? 4 : 12);
        if (name == "gap") send(frame_of(result_payload(count, carried), 1));
        #20000;
        expect_message(name, message, errors_before);
    endtask

    task automatic resend_case(input string name, input string message, input int count = 2, input int carried = 2);
        int errors_before = host.errors;
        fault = name;
        host.last_error = "";
        send(frame_of(resend_payload(count, carried), 1));
        #20000;
        expect_message(name, message, errors_before);
    endtask

    // A resend request answered by the bench, with the reply spoilt in one field
    task automatic resend_request_case(input string name, input string message, input logic [7:0] status,
                                       input bit answered_by_bench = 1'b1);
        int errors_before = host.errors;
        int tag = host.next_tag;
        logic [7:0] answer;
        longint sent;
        longint answered;
        bit ok;
        fault = name;
        host.last_error = "";
        host.reply_timeout = 30_000_000;
        if (answered_by_bench)
            fork
                #5_000_000 send(frame_of(resend_reply(tag, status), 0));
            join_none
        host.resend_request(16'd3, 32'd100, 32'd20, answer, ok, sent, answered);
        expect_message(name, message, errors_before);
    endtask

    // A register access whose reply the bench makes up, spoilt in one field.
    task automatic access_case(input string name, input string message, input int count, input logic [31:0] address,
                               input logic [7:0] status, input bit answer = 1'b1);
        int errors_before = host.errors;
        int tag = host.next_tag;
        logic [31:0] value;
        bit ok;
        fault = "";
        host.last_error = "";
        host.reply_timeout = 30_000_000;
        if (answer)
            fork
                #5_000_000 send(frame_of(reply_payload(tag, count, address, status), 0));
            join_none
        host.read_one(32'h0000_0000, value, ok);
        expect_message(name, message, errors_before);
    endtask

    initial begin
        #100_000;
        reply_case("good_reply", "");
        result_case("good_result", "");
        reply_case("short", "below the minimum");
        reply_case("preamble", "bad preamble");
        reply_case("sfd", "bad start of frame delimiter");
        reply_case("fcs", "bad FCS");
        reply_case("type", "only IPv4 is expected");
        reply_case("source_mac", "source MAC");
        reply_case("ip_version", "IPv4 version and header length");
        reply_case("ip_checksum", "bad IPv4 header checksum");
        reply_case("protocol", "IP protocol");
        reply_case("source_ip", "source IP");
        reply_case("destination_ip", "destination IP");
        reply_case("fragment", "fragmented IPv4 packet");
        reply_case("ip_length", "IPv4 total length does not match");
        reply_case("udp_length", "UDP length beyond the frame");
        reply_case("udp_checksum", "UDP checksum is not zero");
        reply_case("reply_mac", "reply to MAC");
        reply_case("reply_port", "reply to port");
        reply_case("other_port", "UDP packet from port");
        reply_case("reply_short", "shorter than its header");
        reply_case("reply_magic", "reply magic");
        reply_case("reply_opcode", "without bit 7");
        reply_case("reply_twice", "second reply with tag");
        reply_case("tx_er", "TX_ER asserted");
        result_case("result_mac", "result packet to MAC");
        result_case("result_port", "result packet to port");
        result_case("result_short", "result packet of 20 bytes");
        result_case("result_magic", "result magic");
        result_case("result_type", "result packet type 2");
        result_case("result_count", "result packet with 89 results", 89, 89);
        result_case("result_size", "bytes for 3 results", 3, 2);
        result_case("result_zero", "bytes 10 and 11");
        result_case("result_sequence", "live packet sequence");
        result_case("gap", "inter-frame gap");
        resend_case("resend_good", "");
        resend_case("resend_end_good", "", 0, 0);
        resend_case("resend_sequence", "resend packet sequence");
        resend_case("resend_flags", "byte 10 of a resend packet with results");
        resend_case("resend_end_flags", "byte 10 of a resend end packet", 0, 0);
        resend_case("resend_size", "resend packet of 32 bytes for 2 results", 2, 1);
        resend_case("resend_count", "resend packet with 89 results", 89, 89);
        begin
            automatic int errors_before = host.errors;
            fault = "reply_entries";
            host.last_error = "";
            send(frame_of(reply_payload(250, 40, 32'h0000_0008, 8'd0), 0));
            #20000;
            expect_message("reply_entries", "reply with 40 entries", errors_before);
        end
        access_case("access_good", "", 1, 32'h0000_0000, 8'd0);
        access_case("access_address", "reply entry 0 for address", 1, 32'h0000_0004, 8'd0);
        access_case("access_count", "entries for 1", 2, 32'h0000_0000, 8'd0);
        access_case("access_status", "answered with status 1", 1, 32'h0000_0000, 8'd1);
        access_case("access_range", "answered with status 4", 1, 32'h0000_0000, 8'd4);
        access_case("access_timeout", "no reply to request", 1, 32'h0000_0000, 8'd0, 1'b0);
        resend_request_case("resend_reply_good", "", 8'd1);
        resend_request_case("resend_echo", "does not repeat its request", 8'd0);
        resend_request_case("resend_status", "with status 3", 8'd3);
        resend_request_case("resend_timeout", "no reply to resend request", 8'd0, 1'b0);
        $display("RESULT %s: %0d of %0d cases", failures == 0 ? "PASS" : "FAIL", cases - failures, cases);
        $finish;
    end

endmodule
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on WIDTHEXPAND */
