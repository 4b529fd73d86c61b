// Transmit arbiter and frame generator: live results first, then register replies, ARP replies and resends.
module eth_tx (
    input  wire        clk,
    input  wire        rst,

    // ETH REGISTERS
    input  wire [47:0] local_mac,
    input  wire [31:0] local_ip,
    input  wire [47:0] host_mac,
    input  wire [31:0] host_ip,
    input  wire [15:0] host_port,

    // LIVE PACKETS
    input  wire        live_valid,
    input  wire [6:0]  live_count,
    input  wire [15:0] live_frame,
    input  wire [19:0] live_position,
    input  wire [7:0]  live_start,
    output reg         live_done,
    output wire        ring_read,
    output wire [9:0]  ring_read_address,
    input  wire [31:0] ring_read_data,

    // REGISTER REPLIES
    input  wire        reply_valid,
    input  wire        reply_slot,
    input  wire [47:0] reply_mac,
    input  wire [31:0] reply_ip,
    input  wire [15:0] reply_port,
    input  wire [1:0]  reply_opcode,
    input  wire [7:0]  reply_tag,
    input  wire [15:0] reply_entries,
    input  wire [6:0]  reply_words,
    input  wire [1:0]  reply_status,
    output reg         reply_done,
    output wire        slot_read,
    output wire [6:0]  slot_read_address,
    input  wire [31:0] slot_read_data,

    // ARP REPLIES
    input  wire        arp_valid,
    input  wire [47:0] arp_mac,
    input  wire [31:0] arp_ip,
    output reg         arp_done,

    // RESEND PACKETS
    input  wire        resend_valid,
    input  wire [6:0]  resend_count,
    input  wire [15:0] resend_frame,
    input  wire [20:0] resend_position,
    input  wire [1:0]  resend_flags,            // {cut, end}
    input  wire [7:0]  resend_start,
    output reg         resend_done,
    output wire        resend_read,
    output wire [9:0]  resend_read_address,
    input  wire [31:0] resend_read_data,

    output reg         packet_sent,

    // RGMII TRANSMIT
    output reg  [1:0]  tx_ctl_d,
    output reg  [7:0]  txd_d
);

    localparam [2:0] IDLE     = 3'd0;
    localparam [2:0] SELECT   = 3'd1;
    localparam [2:0] PREAMBLE = 3'd2;
    localparam [2:0] HEADER   = 3'd3;
    localparam [2:0] PAYLOAD  = 3'd4;
    localparam [2:0] PAD      = 3'd5;
    localparam [2:0] FCS      = 3'd6;
    localparam [2:0] GAP      = 3'd7;

    localparam [1:0] LIVE   = 2'd0;
    localparam [1:0] REPLY  = 2'd1;
    localparam [1:0] ARP    = 2'd2;
    localparam [1:0] RESEND = 2'd3;

    localparam [15:0] CONTROL_PORT = 16'h5350;
    localparam [15:0] RESULT_PORT  = 16'h5351;
    localparam [5:0]  MIN_LENGTH   = 6'd60;          // frame bytes before the FCS
    localparam [5:0]  GAP_CYCLES   = 6'd10;          // plus idle and select, 12 byte times

    // HEADERS
    // Each kind of frame is laid out left-aligned in 58 bytes and copied into a shift register
    // when it starts, so a register write during the frame cannot mix old and new addresses.
    reg  [15:0] ip_id;
    reg  [31:0] live_sequence;
    reg  [31:0] resend_sequence;

    // Lengths are registered while idle. The sources hold still until their frame is sent.
    reg  [15:0] live_udp;
    reg  [15:0] live_total;
    reg  [15:0] reply_udp;
    reg  [15:0] reply_total;
    reg  [15:0] resend_udp;
    reg  [15:0] resend_total;

    always @(posedge clk) begin
        live_udp     <= {5'd0, live_count, 4'd0} + 16'd24;
        live_total   <= {5'd0, live_count, 4'd0} + 16'd44;
        reply_udp    <= {7'd0, reply_words, 2'd0} + 16'd16;
        reply_total  <= {7'd0, reply_words, 2'd0} + 16'd36;
        resend_udp   <= {5'd0, resend_count, 4'd0} + 16'd24;
        resend_total <= {5'd0, resend_count, 4'd0} + 16'd44;
    end

    wire [463:0] live_header = {
        host_mac, local_mac, 16'h0800,
        8'h45, 8'h00, live_total, ip_id, 16'h4000, 8'h40, 8'h11, 16'h0000, local_ip, host_ip,
        RESULT_PORT, host_port, live_udp, 16'h0000,
        16'h5052, 8'h00, 1'b0, live_count, live_sequence, live_frame, 16'h0000, 12'h000, live_position
    };

    wire [463:0] reply_header = {
        reply_mac, local_mac, 16'h0800,
        8'h45, 8'h00, reply_total, ip_id, 16'h4000, 8'h40, 8'h11, 16'h0000, local_ip, reply_ip,
        CONTROL_PORT, reply_port, reply_udp, 16'h0000,
        16'h5053, 6'b100000, reply_opcode, reply_tag, reply_entries, 6'd0, reply_status, 8'h00,
        64'd0
    };

    wire [463:0] resend_header = {
        host_mac, local_mac, 16'h0800,
        8'h45, 8'h00, resend_total, ip_id, 16'h4000, 8'h40, 8'h11, 16'h0000, local_ip, host_ip,
        RESULT_PORT, host_port, resend_udp, 16'h0000,
        16'h5052, 8'h01, 1'b0, resend_count, resend_sequence, resend_frame, 6'd0, resend_flags, 8'h00,
        11'd0, resend_position
    };

    wire [463:0] arp_header = {
        arp_mac, local_mac, 16'h0806,
        16'h0001, 16'h0800, 8'h06, 8'h04, 16'h0002, local_mac, local_ip, arp_mac, arp_ip,
        128'd0
    };

    // FRAME STATE
    reg  [2:0]   state;
    reg  [1:0]   kind;
    reg  [5:0]   count;
    reg  [5:0]   header_last;
    reg  [463:0] header;
    reg          load_live;                       // one-hot kind, high in SELECT only
    reg          load_reply;
    reg          load_resend;
    reg          load_arp;
    reg          header_shift;                    // high in HEADER
    reg          header_enable;                   // high in SELECT and HEADER
    reg          load_checksum;                   // high while header byte 4 of an IPv4 frame is sent
    reg  [5:0]   length;                          // bytes after the SFD, saturating
    reg          has_payload;
    reg  [5:0]   fetch_count;                     // header byte before the one that reads the first word
    reg  [8:0]   fetch_remaining;
    reg          fetch_more;
    reg  [8:0]   words_left;
    reg          last_word;
    reg  [9:0]   fetch_address;
    reg  [1:0]   byte_in_word;
    reg  [31:0]  payload_word;
    reg  [31:0]  payload_next;
    reg          fetch_pending;
    reg  [95:0]  checksum_words;
    reg  [18:0]  checksum_sum;
    reg  [16:0]  checksum_fold;
    reg  [15:0]  checksum;

    wire is_ip = (kind != ARP);

    // Total length, identification, own address and destination address, summed for the checksum.
    wire [95:0] checksum_source = (kind == LIVE)   ? {live_total, ip_id, local_ip, host_ip} :
                                  (kind == RESEND) ? {resend_total, ip_id, local_ip, host_ip}
                                                   : {reply_total, ip_id, local_ip, reply_ip};

    // PAYLOAD FETCH
    // A word is read four cycles before it is needed. The RAMs answer two cycles after the read,
    // so the next word is always waiting.
    reg fetch;

    always @(posedge clk)
        fetch <= !rst && ((state == HEADER && count == fetch_count && has_payload) ||
                          (state == HEADER && count == header_last && fetch_more) ||
                          (state == PAYLOAD && byte_in_word == 2'd3 && fetch_more));

    assign ring_read         = fetch && kind == LIVE;
    assign ring_read_address = fetch_address;
    assign slot_read         = fetch && kind == REPLY;
    assign slot_read_address = fetch_address[6:0];
    assign resend_read         = fetch && kind == RESEND;
    assign resend_read_address = fetch_address;

    reg fetch_arrived;

    always @(posedge clk) begin
        fetch_pending <= fetch;
        fetch_arrived <= fetch_pending;
        if (fetch_arrived)
            payload_next <= (kind == LIVE) ? ring_read_data : (kind == RESEND) ? resend_read_data : slot_read_data;
    end

    // IP HEADER CHECKSUM
    // The six variable words are added during the preamble, then the sum stays still and the
    // folding registers settle before header byte 0, four cycles before the checksum is loaded.
    always @(posedge clk) begin
        checksum_sum   <= (state == SELECT) ? 19'h0C511 : checksum_sum + {3'd0, checksum_words[95:80]};
        checksum_words <= (state == SELECT) ? checksum_source : {checksum_words[79:0], 16'd0};
        checksum_fold  <= {1'b0, checksum_sum[15:0]} + {14'd0, checksum_sum[18:16]};
        checksum       <= ~(checksum_fold[15:0] + {15'd0, checksum_fold[16]});
    end

    // FRAME SEQUENCER
    reg        a_valid;
    reg        a_data;                            // byte is covered by the FCS
    reg        a_start;
    reg        a_fcs;
    reg  [1:0] a_fcs_index;
    reg  [7:0] a_byte;

    // NEXT FRAME
    // The four valid inputs are pointer compares in other blocks, so they are registered before
    // the choice. A source holds its valid until its done pulse and the gap lasts ten cycles, so the
    // copies are never stale in IDLE. A frame starts one cycle later than its valid.
    reg        live_waiting;
    reg        reply_waiting;
    reg        arp_waiting;
    reg        resend_waiting;
    reg  [1:0] choice;
    wire       start = live_waiting || reply_waiting || arp_waiting || resend_waiting;

    always @(posedge clk) begin
        live_waiting   <= !rst && live_valid;
        reply_waiting  <= !rst && reply_valid;
        arp_waiting    <= !rst && arp_valid;
        resend_waiting <= !rst && resend_valid;
    end

    always @(*) begin
        choice = live_waiting ? LIVE : (reply_waiting ? REPLY : ARP);
        if (!live_waiting && !reply_waiting && !arp_waiting)
            choice = RESEND;
    end

    wire [5:0] length_next = (length == 6'd63) ? length : length + 6'd1;
    wire       short_frame = (length_next < MIN_LENGTH);

    always @(posedge clk) begin
        live_done   <= 1'b0;
        reply_done  <= 1'b0;
        arp_done    <= 1'b0;
        resend_done <= 1'b0;
        packet_sent <= 1'b0;
        a_start     <= 1'b0;
        a_fcs       <= 1'b0;
        if (rst) begin
            state           <= IDLE;
            a_valid         <= 1'b0;
            a_data          <= 1'b0;
            ip_id           <= 16'd0;
            live_sequence   <= 32'd0;
            resend_sequence <= 32'd0;
        end else begin
            case (state)
                // The choice is registered first, so the valid signals of the other units do not steer
                // the header load.
                IDLE: begin
                    a_valid       <= 1'b0;
                    a_data        <= 1'b0;
                    count         <= 6'd0;
                    length        <= 6'd0;
                    byte_in_word  <= 2'd0;
                    kind          <= choice;
                    if (start)
                        state <= SELECT;
                end

                SELECT: begin
                    state <= PREAMBLE;
                    case (kind)
                        LIVE: begin
                            header_last   <= 6'd57;
                            fetch_count   <= 6'd53;
                            has_payload   <= 1'b1;
                            words_left    <= {live_count, 2'd0};
                            last_word     <= 1'b0;
                            fetch_address <= {live_start, 2'd0};
                            ip_id         <= ip_id + 16'd1;
                            live_sequence <= live_sequence + 32'd1;
                        end
                        REPLY: begin
                            header_last   <= 6'd49;
                            fetch_count   <= 6'd45;
                            has_payload   <= 1'b1;
                            words_left    <= {2'd0, reply_words};
                            last_word     <= (reply_words == 7'd1);
                            fetch_address <= {3'd0, reply_slot, 6'd0};
                            ip_id         <= ip_id + 16'd1;
                        end
                        RESEND: begin
                            header_last     <= 6'd57;
                            fetch_count     <= 6'd53;
                            has_payload     <= (resend_count != 7'd0);
                            words_left      <= {resend_count, 2'd0};
                            last_word       <= 1'b0;
                            fetch_address   <= {resend_start, 2'd0};
                            ip_id           <= ip_id + 16'd1;
                            resend_sequence <= resend_sequence + 32'd1;
                        end
                        default: begin
                            header_last   <= 6'd41;
                            fetch_count   <= 6'd37;
                            has_payload   <= 1'b0;
                            words_left    <= 9'd0;
                            last_word     <= 1'b0;
                            fetch_address <= 10'd0;
                        end
                    endcase
                end

                PREAMBLE: begin
                    a_valid <= 1'b1;
                    a_data  <= 1'b0;
                    a_start <= (count == 6'd0);
                    a_byte  <= (count == 6'd7) ? 8'hD5 : 8'h55;
                    if (count == 6'd7) begin
                        count <= 6'd0;
                        state <= HEADER;
                    end else begin
                        count <= count + 6'd1;
                    end
                end

                HEADER: begin
                    a_data <= 1'b1;
                    a_byte <= header[463:456];
                    length <= length_next;
                    count  <= count + 6'd1;
                    if (count == header_last) begin
                        payload_word <= payload_next;
                        count        <= 6'd0;
                        state        <= has_payload ? PAYLOAD : (short_frame ? PAD : FCS);
                    end
                end

                PAYLOAD: begin
                    a_byte       <= payload_word[31:24];
                    payload_word <= {payload_word[23:0], 8'h00};
                    length       <= length_next;
                    byte_in_word <= byte_in_word + 2'd1;
                    if (byte_in_word == 2'd3) begin
                        payload_word <= payload_next;
                        words_left   <= words_left - 9'd1;
                        last_word    <= (words_left == 9'd2);
                        if (last_word)
                            state <= short_frame ? PAD : FCS;
                    end
                end

                PAD: begin
                    a_byte <= 8'h00;
                    length <= length_next;
                    if (!short_frame)
                        state <= FCS;
                end

                FCS: begin
                    a_data      <= 1'b0;
                    a_fcs       <= 1'b1;
                    a_fcs_index <= count[1:0];
                    count       <= count + 6'd1;
                    if (count == 6'd3) begin
                        count       <= 6'd0;
                        state       <= GAP;
                        live_done   <= (kind == LIVE);
                        packet_sent <= (kind == LIVE);
                        reply_done  <= (kind == REPLY);
                        arp_done    <= (kind == ARP);
                        resend_done <= (kind == RESEND);
                    end
                end

                default: begin
                    a_valid <= 1'b0;
                    count   <= count + 6'd1;
                    if (count == GAP_CYCLES - 6'd1)
                        state <= IDLE;
                end
            endcase

            if (state == SELECT) begin
                fetch_remaining <= (kind == LIVE)   ? {live_count, 2'd0} :
                                   (kind == RESEND) ? {resend_count, 2'd0} :
                                   (kind == REPLY)  ? {2'd0, reply_words} : 9'd0;
                fetch_more      <= 1'b0;
            end else if (fetch) begin
                fetch_remaining <= fetch_remaining - 9'd1;
                fetch_more      <= (fetch_remaining != 9'd1);
                fetch_address   <= fetch_address + 10'd1;
            end
        end
    end

    // HEADER LOAD AND SHIFT
    // The load is an AND-OR of one-hot registers and the enable is a register of its own, so the
    // state decode never steers the 464 data or enable inputs through a chain of multiplexers.
    wire idle_start = !rst && state == IDLE && start;

    always @(posedge clk) begin
        load_live     <= idle_start && choice == LIVE;
        load_reply    <= idle_start && choice == REPLY;
        load_resend   <= idle_start && choice == RESEND;
        load_arp      <= idle_start && choice == ARP;
        load_checksum <= !rst && is_ip && state == HEADER && count == 6'd3;
        header_shift  <= !rst && ((state == PREAMBLE && count == 6'd7) ||
                                  (state == HEADER && count != header_last));
        header_enable <= !rst && ((state == PREAMBLE && count == 6'd7) ||
                                  (state == HEADER && count != header_last) || idle_start);
    end

    // The checksum is ORed into its zero field during the shift after header byte 4, so the byte
    // sent is always the top of the register and never depends on the kind or the count.
    always @(posedge clk)
        if (header_enable)
            header <= ({464{load_live}} & live_header) | ({464{load_reply}} & reply_header) |
                      ({464{load_resend}} & resend_header) | ({464{load_arp}} & arp_header) |
                      ({464{header_shift}} & (header << 8)) |
                      ({464{load_checksum}} & {152'd0, checksum, 296'd0});

    // FCS AND OUTPUT REGISTERS
    reg  [31:0] crc;
    wire [31:0] crc_next;

    eth_crc32_byte crc_step (.crc(crc), .data(a_byte), .next(crc_next));

    always @(posedge clk) begin
        if (rst) begin
            tx_ctl_d <= 2'b00;
            txd_d    <= 8'h00;
        end else begin
            tx_ctl_d <= {a_valid, a_valid};
            txd_d    <= a_fcs ? ~crc[8*a_fcs_index +: 8] : a_byte;
        end
        if (a_start)
            crc <= 32'hFFFF_FFFF;
        else if (a_data)
            crc <= crc_next;
    end

endmodule
