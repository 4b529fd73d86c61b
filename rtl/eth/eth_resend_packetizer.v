// Resend packetizer: gathers resent results into packets and turns the store's end marker into an end packet.
module eth_resend_packetizer #(
    parameter PACKET_RESULTS = 88,
    parameter FLUSH_CYCLES   = 12500                 // 100 us of eth_clk
) (
    input  wire         clk,
    input  wire         rst,

    // ITEMS FROM THE STORE
    input  wire         item_valid,
    output wire         item_ready,
    input  wire [165:0] item_data,                   // {end, cut, frame, position, result}

    // PACKETS TO THE TRANSMITTER
    output wire         resend_valid,
    output wire [6:0]   resend_count,
    output wire [15:0]  resend_frame,
    output wire [20:0]  resend_position,
    output wire [1:0]   resend_flags,                // {cut, end}
    output wire [7:0]   resend_start,
    input  wire         resend_done,
    input  wire         buffer_read,
    input  wire [9:0]   buffer_read_address,
    output wire [31:0]  buffer_read_data
);

    localparam [6:0] FULL_COUNT = PACKET_RESULTS;

    // PACKET QUEUE
    reg  [53:0] queue [0:7];                         // {flags, count, frame, position, start}
    reg  [3:0]  queue_write;
    reg  [3:0]  queue_read;
    wire [53:0] queue_head = queue[queue_read[2:0]];
    reg         push;
    reg  [53:0] push_data;

    assign resend_valid    = (queue_write != queue_read);
    assign resend_flags    = queue_head[53:52];
    assign resend_count    = queue_head[51:45];
    assign resend_frame    = queue_head[44:29];
    assign resend_position = queue_head[28:8];
    assign resend_start    = queue_head[7:0];

    always @(posedge clk)
        if (push)
            queue[queue_write[2:0]] <= push_data;

    // OPEN PACKET
    reg         open;
    reg  [15:0] open_frame;
    reg  [19:0] open_first;
    reg  [20:0] open_next;                           // position that would follow, never wraps
    reg  [6:0]  open_count;
    reg  [7:0]  open_start;
    reg  [13:0] timer;
    reg         expired;                         // only while open

    reg  [8:0]  write_index;                         // results, with a wrap bit
    reg  [7:0]  write_slot;
    reg  [8:0]  free_index;
    reg  [1:0]  write_word;
    reg         writing;
    reg  [127:0] held;

    // ROOM
    // The flags are a cycle late. The end marker can push two packets in consecutive cycles, so the
    // queue keeps room for three pushes in flight.
    reg         queue_room;
    reg         take_room;

    always @(posedge clk) begin
        queue_room <= (queue_write - queue_read) <= 4'd4;
        take_room  <= (queue_write - queue_read) <= 4'd4 && (write_index - free_index) != 9'd256;
    end

    // CANDIDATE
    // The next item waits in a register while it is compared with the open packet, as in the live
    // packetizer. The store waits on item_ready, so nothing is dropped here.
    reg         candidate_loaded;
    reg         candidate_compared;
    reg         candidate_result;                  // compared and not the end marker
    reg         candidate_differs;
    reg         candidate_fills;
    reg [165:0] candidate;

    wire        candidate_end  = candidate[165];
    wire        candidate_cut  = candidate[164];
    wire [15:0] in_frame       = candidate[163:148];
    wire [19:0] in_position    = candidate[147:128];
    wire        marker         = candidate_compared && candidate_end;

    // The marker's position has 20 bits. A resend that was not cut has sent at least one result, so
    // position 0 there can only be 2^20, the end of a range that reached the last position.
    wire [20:0] end_position   = {!candidate_cut && in_position == 20'd0, in_position};

    // An open packet is closed by its timer or by the end marker. The marker itself becomes an end
    // packet once nothing is open.
    wire        close    = open && queue_room && (expired || marker);
    wire        end_take = marker && !open && queue_room;
    wire        mismatch = open && candidate_differs;
    wire        take     = candidate_result && !writing && take_room && !expired;

    assign item_ready = !rst && !candidate_loaded;

    always @(posedge clk) begin
        if (rst) begin
            candidate_loaded   <= 1'b0;
            candidate_compared <= 1'b0;
            candidate_result   <= 1'b0;
        end else begin
            if (item_valid && item_ready) begin
                candidate        <= item_data;
                candidate_loaded <= 1'b1;
            end
            if (candidate_loaded && !candidate_compared) begin
                candidate_differs  <= (in_frame != open_frame) || ({1'b0, in_position} != open_next);
                candidate_fills    <= (open_count == FULL_COUNT - 7'd1);
                candidate_compared <= 1'b1;
                candidate_result   <= !candidate_end;
            end
            if (take || end_take) begin
                candidate_loaded   <= 1'b0;
                candidate_compared <= 1'b0;
                candidate_result   <= 1'b0;
            end
        end
    end

    // PACKETS
    always @(posedge clk) begin
        push <= 1'b0;
        if (rst) begin
            open        <= 1'b0;
            queue_write <= 4'd0;
            queue_read  <= 4'd0;
            write_index <= 9'd0;
            free_index  <= 9'd0;
            writing     <= 1'b0;
            write_word  <= 2'd0;
            timer       <= 14'd0;
            expired     <= 1'b0;
        end else begin
            if (push)
                queue_write <= queue_write + 4'd1;

            if (resend_done) begin
                queue_read <= queue_read + 4'd1;
                free_index <= free_index + {2'd0, resend_count};
            end

            if (open && !expired) begin
                timer   <= timer + 14'd1;
                expired <= (timer == FLUSH_CYCLES - 2);
            end

            if (writing) begin
                write_word <= write_word + 2'd1;
                if (write_word == 2'd3)
                    writing <= 1'b0;
            end

            // Take, close and end take never coincide. Take goes first to keep the packet
            // registers' enables short.
            if (take) begin
                held        <= candidate[127:0];
                write_slot  <= write_index[7:0];
                writing     <= 1'b1;
                write_word  <= 2'd0;
                write_index <= write_index + 9'd1;
                open_next   <= {1'b0, in_position} + 21'd1;
                if (!open || mismatch) begin
                    push       <= mismatch;
                    push_data  <= {2'b00, open_count, open_frame, 1'b0, open_first, open_start};
                    open       <= 1'b1;
                    open_frame <= in_frame;
                    open_first <= in_position;
                    open_start <= write_index[7:0];
                    open_count <= 7'd1;
                    timer      <= 14'd0;
                    expired    <= 1'b0;
                end else if (candidate_fills) begin
                    push      <= 1'b1;
                    push_data <= {2'b00, FULL_COUNT, open_frame, 1'b0, open_first, open_start};
                    open      <= 1'b0;
                    expired   <= 1'b0;
                end else begin
                    open_count <= open_count + 7'd1;
                end
            end else if (close) begin
                push      <= 1'b1;
                push_data <= {2'b00, open_count, open_frame, 1'b0, open_first, open_start};
                open      <= 1'b0;
                expired   <= 1'b0;
            end else if (end_take) begin
                push      <= 1'b1;
                push_data <= {candidate_cut, 1'b1, 7'd0, in_frame, end_position, write_index[7:0]};
            end
        end
    end

    // BUFFER
    // A ring of 256 results, so one packet can be sent while the next fills. A packet is queued
    // before its last result is written, which is safe because the transmitter reads the payload
    // only after the preamble and header.
    reg  [31:0] buffer_write_data;
    always @(*)
        case (write_word)
            2'd0:    buffer_write_data = held[127:96];
            2'd1:    buffer_write_data = held[95:64];
            2'd2:    buffer_write_data = held[63:32];
            default: buffer_write_data = held[31:0];
        endcase

    eth_ram #(.WIDTH(32), .DEPTH_LOG2(10)) buffer (
        .clk(clk),
        .write(writing), .write_address({write_slot, write_word}), .write_data(buffer_write_data),
        .read(buffer_read), .read_address(buffer_read_address), .read_data(buffer_read_data)
    );

endmodule
