// Resend requests of the frame store: decision, SDRAM reads with the overtake check, end marker.
module resend_reader #(
    parameter STORE_LOG2       = 21,
    parameter FRAME_TABLE_LOG2 = 9,
    parameter BUFFER_LOG2      = 3
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         store_ready,

    // REQUEST
    // The level is synchronized; the fields are held by the Ethernet side while it is high.
    input  wire         request,
    input  wire         commit,                      // synchronized toggle, flips when an accepted reply has left
    input  wire [15:0]  request_frame,
    input  wire [31:0]  request_position,
    input  wire [31:0]  request_count,
    output reg  [2:0]   answer,                      // {busy, refused, accepted}, held until the level falls
    output reg          freeze,                      // no WRITE is issued while a request is decided

    // WRITER
    input  wire [31:0]  write_position,
    input  wire         segment_valid,
    input  wire [15:0]  segment_frame,
    input  wire [19:0]  segment_first,
    input  wire [31:0]  segment_start,
    input  wire [20:0]  segment_length,
    output reg  [FRAME_TABLE_LOG2-1:0] lookup_index,
    input  wire [88:0]  lookup_entry,

    // CONTROLLER
    output wire         read_request,
    output reg  [20:0]  read_index,
    output reg  [20:0]  read_next_index,
    input  wire         read_issue,
    input  wire         read_result_valid,
    input  wire [127:0] read_result,

    // ITEMS TO THE ETHERNET SIDE
    output wire         item_valid,
    input  wire         item_ready,
    output wire [165:0] item,                        // {end, cut, frame, position, result}

    // STATE AND EVENTS
    output reg          running,
    output reg          accepted_event,
    output reg          refused_event,
    output reg          busy_event,
    output reg          cut_event
);

    localparam [20:0] INDEX_MASK    = (21'd1 << STORE_LOG2) - 21'd1;
    localparam [31:0] STORE_RESULTS = 32'd1 << STORE_LOG2;
    localparam [32:0] FRAME_LIMIT   = 33'h0_0010_0000;   // 2^20 positions
    localparam        BUFFER_DEPTH  = 1 << BUFFER_LOG2;
    localparam [BUFFER_LOG2:0] BUFFER_PLACES = BUFFER_DEPTH;

    localparam [3:0] STATE_IDLE    = 4'd0;
    localparam [3:0] STATE_SETTLE  = 4'd10;
    localparam [3:0] STATE_LOOKUP  = 4'd1;
    localparam [3:0] STATE_TABLE   = 4'd2;
    localparam [3:0] STATE_SELECT  = 4'd3;
    localparam [3:0] STATE_SPAN    = 4'd4;
    localparam [3:0] STATE_COMPARE = 4'd5;
    localparam [3:0] STATE_AGE     = 4'd6;
    localparam [3:0] STATE_DECIDE  = 4'd7;
    localparam [3:0] STATE_ANSWER  = 4'd8;
    localparam [3:0] STATE_GAP     = 4'd9;
    localparam [3:0] STATE_PENDING = 4'd11;
    localparam [3:0] STATE_JUDGE   = 4'd12;

    // DECISION
    reg  [3:0]  state;
    reg  [3:0]  wait_count;
    reg  [15:0] held_frame;
    reg  [31:0] held_position;
    reg  [31:0] held_count;
    reg         commit_before;

    reg         found;
    reg  [19:0] found_first;
    reg  [31:0] found_start;
    reg  [20:0] found_length;

    reg  [32:0] request_end;                         // p + n
    reg  [21:0] segment_end;                         // first + length
    reg  [31:0] offset;                              // p - first
    reg         count_zero;
    reg         beyond_frame;
    reg         below_segment;
    reg         beyond_segment;
    reg  [31:0] start_position;                      // writer position of position p
    reg  [31:0] age;

    wire        table_hit = lookup_entry[20:0] != 21'd0 && lookup_entry[88:73] == held_frame;
    wire        current_hit = segment_valid && segment_frame == held_frame;
    wire        refuse = !found || count_zero || beyond_frame || below_segment || beyond_segment
                         || age > STORE_RESULTS;

    reg         accept;                              // start the reader at this edge

    always @(posedge clk) begin
        accept         <= 1'b0;
        accepted_event <= 1'b0;
        refused_event  <= 1'b0;
        busy_event     <= 1'b0;

        case (state)
            STATE_IDLE:
                if (wait_count != 4'd0)
                    wait_count <= wait_count - 4'd1;
                else if (request) begin
                    held_frame    <= request_frame;
                    held_position <= request_position;
                    held_count    <= request_count;
                    wait_count    <= 4'd1;
                    if (running) begin
                        answer     <= 3'b100;
                        busy_event <= 1'b1;
                        state      <= STATE_ANSWER;
                    end else if (!store_ready) begin
                        answer        <= 3'b010;
                        refused_event <= 1'b1;
                        state         <= STATE_ANSWER;
                    end else begin
                        freeze <= 1'b1;
                        state  <= STATE_SETTLE;
                    end
                end

            // A WRITE decided from a plan made before freeze rose still moves the writer two
            // edges later. From then on the segment, the table and w hold still until the
            // decision, and the table answers two cycles after its address.
            STATE_SETTLE:
                if (wait_count != 4'd0)
                    wait_count <= wait_count - 4'd1;
                else begin
                    lookup_index <= held_frame[FRAME_TABLE_LOG2-1:0];
                    state        <= STATE_LOOKUP;
                end
            STATE_LOOKUP:
                state <= STATE_TABLE;
            STATE_TABLE:
                state <= STATE_SELECT;

            STATE_SELECT: begin
                found        <= current_hit || table_hit;
                found_first  <= current_hit ? segment_first : lookup_entry[72:53];
                found_start  <= current_hit ? segment_start : lookup_entry[52:21];
                found_length <= current_hit ? segment_length : lookup_entry[20:0];
                state        <= STATE_SPAN;
            end

            STATE_SPAN: begin
                request_end <= {1'b0, held_position} + {1'b0, held_count};
                segment_end <= {2'b00, found_first} + {1'b0, found_length};
                offset      <= held_position - {12'd0, found_first};
                count_zero  <= held_count == 32'd0;
                state       <= STATE_COMPARE;
            end

            STATE_COMPARE: begin
                beyond_frame   <= request_end > FRAME_LIMIT;
                below_segment  <= held_position < {12'd0, found_first};
                beyond_segment <= request_end > {11'd0, segment_end};
                start_position <= found_start + offset;
                state          <= STATE_AGE;
            end

            STATE_AGE: begin
                age   <= write_position - start_position;
                state <= STATE_DECIDE;
            end

            STATE_DECIDE: begin
                freeze <= 1'b0;
                state  <= STATE_ANSWER;
                if (refuse) begin
                    answer        <= 3'b010;
                    refused_event <= 1'b1;
                end else begin
                    answer        <= 3'b001;
                    commit_before <= commit;
                    state         <= STATE_PENDING;
                end
            end

            // ACCEPTED, WAITING FOR THE REPLY
            // The commit toggle flips in the eth_clk cycle in which the level falls. The two bits
            // cross in separate synchronizers and can arrive one sdram_clk cycle apart, so the
            // toggle is read three cycles after the fall is seen.
            STATE_PENDING:
                if (!request) begin
                    answer     <= 3'b000;
                    wait_count <= 4'd3;
                    state      <= STATE_JUDGE;
                end

            STATE_JUDGE:
                if (wait_count != 4'd0)
                    wait_count <= wait_count - 4'd1;
                else begin
                    if (commit != commit_before) begin
                        accepted_event <= 1'b1;
                        accept         <= 1'b1;
                    end
                    wait_count <= 4'd7;
                    state      <= STATE_GAP;
                end

            STATE_ANSWER:
                if (!request) begin
                    answer     <= 3'b000;
                    wait_count <= 4'd7;
                    state      <= STATE_GAP;
                end

            // The gap keeps events of one kind far enough apart for their toggle crossings.
            STATE_GAP:
                if (wait_count != 4'd0)
                    wait_count <= wait_count - 4'd1;
                else
                    state <= STATE_IDLE;

            default:
                state <= STATE_IDLE;
        endcase

        if (rst) begin
            state      <= STATE_IDLE;
            wait_count <= 4'd15;
            answer     <= 3'b000;
            freeze     <= 1'b0;
            accept     <= 1'b0;
        end
    end

    // READER
    reg  [15:0] resend_frame;
    reg  [31:0] next_read;                           // writer position of the next result to read
    reg  [20:0] remaining;
    reg  [20:0] drain_position;                      // position of the next item to hand on
    reg         cut;
    reg         overtaken;
    reg         moved;                               // next_read changed at the last edge
    reg  [BUFFER_LOG2:0] in_flight;
    reg  [BUFFER_LOG2:0] buffered;

    reg  [BUFFER_LOG2:0] free;                       // buffer places neither filled nor promised
    reg         reading;                             // running with reads left to issue
    wire        want_read = reading && !moved;

    assign read_request = want_read && !overtaken && free != {(BUFFER_LOG2 + 1){1'b0}};

    // The store index of next_read was replaced once the write of next_read + 2^STORE_LOG2 has
    // been issued. A WRITE moves w two cycles after its decision and the flag takes one more,
    // so a READ decided four cycles after a WRITE, the earliest the bus allows, already sees it.
    always @(posedge clk)
        overtaken <= (write_position - next_read) > STORE_RESULTS;

    wire take_item  = item_valid && item_ready;
    wire drain_data = take_item && buffered != {(BUFFER_LOG2 + 1){1'b0}};
    wire finished   = take_item && buffered == {(BUFFER_LOG2 + 1){1'b0}};

    always @(posedge clk) begin
        cut_event <= 1'b0;
        moved     <= 1'b0;

        if (accept) begin
            running         <= 1'b1;
            reading         <= 1'b1;
            cut             <= 1'b0;
            resend_frame    <= held_frame;
            next_read       <= start_position;
            remaining       <= held_count[20:0];
            drain_position  <= held_position[20:0];
            read_index      <= start_position[20:0] & INDEX_MASK;
            read_next_index <= (start_position[20:0] + 21'd1) & INDEX_MASK;
            moved           <= 1'b1;
        end else begin
            if (read_issue) begin
                next_read       <= next_read + 32'd1;
                remaining       <= remaining - 21'd1;
                reading         <= remaining != 21'd1;
                read_index      <= read_next_index;
                read_next_index <= (read_next_index + 21'd1) & INDEX_MASK;
                moved           <= 1'b1;
            end else if (want_read && overtaken) begin
                remaining <= 21'd0;
                reading   <= 1'b0;
                cut       <= 1'b1;
                cut_event <= 1'b1;
            end
            if (drain_data)
                drain_position <= drain_position + 21'd1;
            if (finished)
                running <= 1'b0;
        end

        if (rst) begin
            running   <= 1'b0;
            reading   <= 1'b0;
            cut       <= 1'b0;
            remaining <= 21'd0;
            cut_event <= 1'b0;
        end
    end

    // READ BUFFER
    // Reads are issued only while the results in flight fit in the buffer, so the buffer never
    // overflows when the Ethernet side stops taking items.
    reg  [127:0] buffer [0:BUFFER_DEPTH-1];
    reg  [BUFFER_LOG2-1:0] buffer_write;
    reg  [BUFFER_LOG2-1:0] buffer_read;

    always @(posedge clk)
        if (read_result_valid)
            buffer[buffer_write] <= read_result;

    always @(posedge clk) begin
        if (rst) begin
            in_flight    <= {(BUFFER_LOG2 + 1){1'b0}};
            buffered     <= {(BUFFER_LOG2 + 1){1'b0}};
            free         <= BUFFER_PLACES;
            buffer_write <= {BUFFER_LOG2{1'b0}};
            buffer_read  <= {BUFFER_LOG2{1'b0}};
        end else begin
            in_flight <= in_flight + {{BUFFER_LOG2{1'b0}}, read_issue}
                                   - {{BUFFER_LOG2{1'b0}}, read_result_valid};
            buffered  <= buffered + {{BUFFER_LOG2{1'b0}}, read_result_valid}
                                  - {{BUFFER_LOG2{1'b0}}, drain_data};
            free      <= free + {{BUFFER_LOG2{1'b0}}, drain_data}
                              - {{BUFFER_LOG2{1'b0}}, read_issue};
            if (read_result_valid)
                buffer_write <= buffer_write + 1'b1;
            if (drain_data)
                buffer_read <= buffer_read + 1'b1;
        end
    end

    // ITEMS
    // The end marker follows the last result once no read is in flight. Its position is the
    // first one not sent.
    wire ending = running && !reading && in_flight == {(BUFFER_LOG2 + 1){1'b0}};

    assign item_valid = buffered != {(BUFFER_LOG2 + 1){1'b0}} || ending;
    assign item = (buffered != {(BUFFER_LOG2 + 1){1'b0}})
                  ? {2'b00, resend_frame, drain_position[19:0], buffer[buffer_read]}
                  : {1'b1, cut, resend_frame, drain_position[19:0], 128'd0};

endmodule
