// Frame receiver with FCS check, ARP and IPv4/UDP filters, and request capture into the slot RAM.
module eth_frame_rx (
    input  wire        clk,
    input  wire        rst,
    input  wire        byte_valid,
    input  wire [10:0] byte_data,          // {first, last, error, data}
    input  wire [47:0] local_mac,
    input  wire [31:0] local_ip,

    // REQUEST SLOTS
    input  wire        slot_available,
    input  wire        slot_index,
    output reg         slot_write,
    output reg  [6:0]  slot_write_address,
    output reg  [31:0] slot_write_data,
    output reg         commit,
    output reg  [47:0] commit_mac,
    output reg  [31:0] commit_ip,
    output reg  [15:0] commit_port,
    output reg  [1:0]  commit_opcode,
    output reg  [7:0]  commit_tag,
    output reg  [15:0] commit_entries,

    // ARP REQUEST
    output reg         arp_valid,
    output reg  [47:0] arp_mac,
    output reg  [31:0] arp_ip,
    input  wire        arp_done,

    // COUNTER EVENTS
    output reg         fcs_error,
    output reg         request_dropped
);

    localparam [31:0] CRC_RESIDUE  = 32'hDEBB_20E3;
    localparam [15:0] CONTROL_PORT = 16'h5350;

    wire       in_first = byte_data[10];
    wire       in_last  = byte_data[9];
    wire       in_error = byte_data[8];
    wire [7:0] in_byte  = byte_data[7:0];

    // BYTE STAGE
    reg  [31:0] crc;
    wire [31:0] crc_next;
    reg  [47:0] recent;                     // last six bytes, newest in 7:0
    reg  [10:0] next_index;
    reg  [10:0] byte_index;                 // index of the byte in recent[7:0]
    reg         arrived;
    reg         byte_first;
    reg         byte_last;
    reg         byte_error;
    reg         payload_word_end;           // byte ends a slot word (payload bytes 8 to 263)

    eth_crc32_byte crc_step (.crc(in_first ? 32'hFFFF_FFFF : crc), .data(in_byte), .next(crc_next));

    always @(posedge clk) begin
        arrived <= byte_valid && !rst;
        if (rst) begin
            next_index <= 11'd0;
        end else if (byte_valid) begin
            recent     <= {recent[39:0], in_byte};
            crc        <= crc_next;
            byte_index <= in_first ? 11'd0 : next_index;
            next_index <= in_first ? 11'd1 : (next_index == 11'h7FF ? next_index : next_index + 11'd1);
            byte_first <= in_first;
            byte_last  <= in_last;
            byte_error <= in_error;
            payload_word_end <= !in_first && next_index[1:0] == 2'd1 && next_index >= 11'd53 &&
                                next_index <= 11'd305;
        end
    end

    // COMPARES
    // Wide compares are made on the bytes that recent is about to hold, and the field stage only
    // stores the flags. The own-MAC compare in one piece had seven LUT levels after its decode.
    reg         mac_high_match;         // recent[23:0] equals bits 47:24 of the own MAC
    reg         mac_low_match;
    reg         mac_ones_match;
    reg         ip_high_match;          // recent[15:0] equals bits 31:16 of the own IP
    reg         ip_low_match;
    reg         type_arp_match;
    reg         type_ip_match;
    reg         arp_head_match;
    reg         arp_operation_match;
    reg         fragment_match;
    reg         port_match;
    reg         magic_match;
    reg         checksum_word;          // byte_index odd, 15 to 33
    reg         checksum_first;         // byte_index 15

    wire [31:0] recent_next = {recent[23:0], in_byte};

    always @(posedge clk)
        if (byte_valid) begin
            mac_high_match      <= (recent_next[23:0] == local_mac[47:24]);
            mac_low_match       <= (recent_next[23:0] == local_mac[23:0]);
            mac_ones_match      <= (recent_next[23:0] == 24'hFF_FFFF);
            ip_high_match       <= (recent_next[15:0] == local_ip[31:16]);
            ip_low_match        <= (recent_next[15:0] == local_ip[15:0]);
            type_arp_match      <= (recent_next[15:0] == 16'h0806);
            type_ip_match       <= (recent_next[15:0] == 16'h0800);
            arp_head_match      <= (recent_next == 32'h0001_0800);
            arp_operation_match <= (recent_next == 32'h0604_0001);
            fragment_match      <= (recent_next[13:0] == 14'd0);
            port_match          <= (recent_next[15:0] == CONTROL_PORT);
            magic_match         <= (recent_next[15:0] == 16'h5053);
            checksum_word       <= !in_first && next_index[0] && next_index >= 11'd15 && next_index <= 11'd33;
            checksum_first      <= !in_first && next_index == 11'd15;
        end

    // FIELD STAGE
    reg        in_frame;
    reg        mac_local_high;
    reg        mac_broadcast_high;
    reg        mac_local;
    reg        mac_broadcast;
    reg        type_arp;
    reg        type_ip;
    reg        arp_head_ok;
    reg        arp_operation_ok;
    reg        arp_target_high;
    reg        arp_target_ok;
    reg [47:0] arp_sender_mac;
    reg [31:0] arp_sender_ip;
    reg [47:0] arp_sender_mac_q;
    reg [31:0] arp_sender_ip_q;
    reg        ip_version_ok;
    reg [15:0] ip_total;
    reg [16:0] ip_end;                      // frame length the IP total length asks for, with FCS
    reg        ip_fragment_ok;
    reg        ip_udp;
    reg [19:0] ip_sum;
    reg        ip_checksum_ok;
    reg [47:0] source_mac;
    reg [31:0] source_ip;
    reg        ip_destination_high;
    reg        ip_destination_ok;
    reg [15:0] source_port;
    reg        port_ok;
    reg [15:0] udp_length;
    reg [15:0] udp_expected;                // IP total length minus the IP header
    reg        udp_length_ok;
    reg        magic_ok;
    reg [7:0]  opcode;
    reg [7:0]  tag;
    reg [15:0] entries;
    reg        entries_ok;
    reg        resend_ok;
    reg [15:0] udp_entries;                 // UDP length that the number of entries asks for
    reg        format_ok;
    reg        slot_claimed;
    reg        slot_claim_index;

    wire [5:0]  slot_word = byte_index[7:2] - 6'd13;   // (byte_index - 50) / 4 at the end of a word

    // The folded sum is at most 0x1000E, so the checksum holds exactly when it is 0xFFFF.
    wire [16:0] sum_fold       = {1'b0, ip_sum[15:0]} + {13'd0, ip_sum[19:16]};

    always @(posedge clk) begin
        slot_write <= 1'b0;
        if (rst) begin
            in_frame     <= 1'b0;
            slot_claimed <= 1'b0;
        end else if (arrived) begin
            if (byte_first) begin
                in_frame          <= 1'b1;
                mac_local         <= 1'b0;
                mac_broadcast     <= 1'b0;
                type_arp          <= 1'b0;
                type_ip           <= 1'b0;
                arp_head_ok       <= 1'b0;
                arp_operation_ok  <= 1'b0;
                arp_target_ok     <= 1'b0;
                ip_version_ok     <= 1'b0;
                ip_fragment_ok    <= 1'b0;
                ip_udp            <= 1'b0;
                ip_checksum_ok    <= 1'b0;
                ip_destination_ok <= 1'b0;
                port_ok           <= 1'b0;
                udp_length_ok     <= 1'b0;
                magic_ok          <= 1'b0;
                format_ok         <= 1'b0;
                slot_claimed      <= 1'b0;
            end
            if (byte_last)
                in_frame <= 1'b0;

            case (byte_index)
                11'd2: begin
                    mac_local_high     <= mac_high_match;
                    mac_broadcast_high <= mac_ones_match;
                end
                11'd5: begin
                    mac_local     <= mac_local_high && mac_low_match;
                    mac_broadcast <= mac_broadcast_high && mac_ones_match;
                end
                11'd11: source_mac <= recent;
                11'd13: begin
                    type_arp <= type_arp_match;
                    type_ip  <= type_ip_match;
                end
                11'd17: begin
                    arp_head_ok   <= arp_head_match;
                    ip_version_ok <= (recent[31:24] == 8'h45);
                    ip_total      <= recent[15:0];
                end
                11'd18: begin
                    ip_end       <= {1'b0, ip_total} + 17'd18;
                    udp_expected <= ip_total - 16'd20;
                end
                11'd21: begin
                    arp_operation_ok <= arp_operation_match;
                    ip_fragment_ok   <= fragment_match;
                end
                11'd23: ip_udp <= (recent[7:0] == 8'h11);
                11'd27: arp_sender_mac <= recent;
                11'd29: source_ip <= recent[31:0];
                11'd31: begin
                    arp_sender_ip       <= recent[31:0];
                    ip_destination_high <= ip_high_match;
                end
                11'd33: ip_destination_ok <= ip_destination_high && ip_low_match;
                11'd34: ip_checksum_ok <= (sum_fold == 17'h0FFFF);
                11'd35: source_port <= recent[15:0];
                11'd37: port_ok <= port_match;
                11'd39: begin
                    udp_length      <= recent[15:0];
                    arp_target_high <= ip_high_match;
                end
                11'd40: udp_length_ok <= (udp_length == udp_expected);
                11'd41: arp_target_ok <= arp_target_high && ip_low_match;
                11'd42: begin
                    slot_claimed     <= slot_available;
                    slot_claim_index <= slot_index;
                end
                11'd43: magic_ok <= magic_match;
                11'd44: opcode <= recent[7:0];
                11'd45: tag <= recent[7:0];
                11'd47: entries <= recent[15:0];
                11'd48: begin
                    entries_ok  <= (opcode == 8'd1 || opcode == 8'd2) && entries != 16'd0 && entries <= 16'd32;
                    resend_ok   <= (opcode == 8'd3);
                    udp_entries <= {entries[12:0], 3'b000} + 16'd16;
                end
                11'd49: format_ok <= (entries_ok && udp_length == udp_entries) ||
                                     (resend_ok && udp_length == 16'd28);
                default: ;
            endcase

            // Header checksum over bytes 14 to 33, one 16-bit word per odd index.
            if (checksum_word)
                ip_sum <= (checksum_first ? 20'd0 : ip_sum) + {4'd0, recent[15:0]};

            // The word test is made a byte ahead because the write enable fans out to 39 registers.
            if (payload_word_end && slot_claimed) begin
                slot_write         <= 1'b1;
                slot_write_address <= {slot_claim_index, slot_word};
                slot_write_data    <= recent[31:0];
            end
        end
    end

    // END OF FRAME
    reg        end_valid;
    reg        end_good;
    reg        end_truncated;
    reg [10:0] end_length;

    always @(posedge clk) begin
        end_valid     <= 1'b0;
        end_truncated <= 1'b0;
        if (!rst && arrived) begin
            if (byte_first && in_frame)
                end_truncated <= 1'b1;
            if (byte_last) begin
                end_valid  <= 1'b1;
                end_good   <= (crc == CRC_RESIDUE) && !byte_error;
                end_length <= byte_index + 11'd1;
            end
        end
    end

    wire arp_match = type_arp && (mac_local || mac_broadcast) && arp_head_ok && arp_operation_ok && arp_target_ok;
    wire ip_match  = type_ip && mac_local && ip_version_ok && ip_fragment_ok && ip_udp && ip_checksum_ok &&
                     ip_destination_ok && port_ok && udp_length_ok && ip_total >= 16'd28;

    // DECISION
    // The flags are copied in the cycle after the last byte, before the next frame can clear them,
    // and acted on one cycle later.
    reg decide;
    reg decide_good;
    reg decide_long;
    reg decide_arp;
    reg decide_ip;
    reg decide_length;
    reg decide_request;
    reg decide_truncated;

    always @(posedge clk) begin
        decide           <= end_valid && !rst;
        decide_truncated <= end_truncated && !rst;
        decide_good      <= end_good;
        decide_long      <= (end_length >= 11'd64);
        decide_arp       <= arp_match;
        decide_ip        <= ip_match;
        decide_length    <= (ip_end <= {6'd0, end_length});
        decide_request   <= magic_ok && format_ok && slot_claimed;
        commit_mac       <= source_mac;
        commit_ip        <= source_ip;
        commit_port      <= source_port;
        commit_opcode    <= opcode[1:0];
        commit_tag       <= tag;
        commit_entries   <= entries;
        arp_sender_mac_q <= arp_sender_mac;
        arp_sender_ip_q  <= arp_sender_ip;
    end

    always @(posedge clk) begin
        commit          <= 1'b0;
        fcs_error       <= 1'b0;
        request_dropped <= 1'b0;
        if (rst) begin
            arp_valid <= 1'b0;
        end else begin
            if (arp_done)
                arp_valid <= 1'b0;

            if (decide_truncated || (decide && !decide_good))
                fcs_error <= 1'b1;

            if (decide && decide_good && decide_long) begin
                if (decide_arp && !arp_valid) begin
                    arp_valid <= 1'b1;
                    arp_mac   <= arp_sender_mac_q;
                    arp_ip    <= arp_sender_ip_q;
                end
                if (decide_ip && decide_length) begin
                    if (decide_request)
                        commit <= 1'b1;
                    else
                        request_dropped <= 1'b1;
                end
            end
        end
    end

endmodule
