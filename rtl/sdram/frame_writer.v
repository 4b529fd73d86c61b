// Writer position, segment being written and frame table of the frame store.
module frame_writer #(
    parameter STORE_LOG2       = 21,
    parameter FRAME_TABLE_LOG2 = 9,
    parameter [31:0] FIRST_POSITION = 32'd0        // writer position after a reset, moved only by testbenches
) (
    input  wire         clk,
    input  wire         rst,
    output reg          table_cleared,

    // RESULTS FROM THE CROSSING
    input  wire         fifo_valid,
    output wire         fifo_ready,
    input  wire [163:0] fifo_data,                   // {frame, position, result}

    // HEAD RESULT
    output reg          head_valid,
    output wire [127:0] head_result,
    input  wire         issue,                       // its WRITE command is in the command register

    output reg  [31:0]  position,                    // w, results written since the reset
    output reg  [20:0]  write_index,
    output reg  [20:0]  write_next_index,

    // SEGMENT BEING WRITTEN
    output reg          segment_valid,
    output reg  [15:0]  segment_frame,
    output reg  [19:0]  segment_first,
    output reg  [31:0]  segment_start,               // writer position of its first result
    output reg  [20:0]  segment_length,

    // TABLE LOOKUP
    input  wire [FRAME_TABLE_LOG2-1:0] lookup_index,
    output reg  [88:0]  lookup_entry                 // {frame, first, start, length}, two cycles later
);

    localparam        TABLE_DEPTH = 1 << FRAME_TABLE_LOG2;
    localparam [20:0] INDEX_MASK  = (21'd1 << STORE_LOG2) - 21'd1;

    // HEAD
    // The head waits in its own register, so the FIFO's read side never sees the controller's
    // decision. It is refilled two cycles after its WRITE, well before the next one can go.
    reg  [15:0] head_frame;
    reg  [19:0] head_position;
    reg  [127:0] head_data;

    assign fifo_ready  = !head_valid;
    assign head_result = head_data;

    always @(posedge clk) begin
        if (rst)
            head_valid <= 1'b0;
        else if (issue)
            head_valid <= 1'b0;
        else if (fifo_valid && !head_valid)
            head_valid <= 1'b1;
        if (fifo_valid && !head_valid)
            {head_frame, head_position, head_data} <= fifo_data;
    end

    // SEGMENTS
    // The comparison is registered. The head is refilled a cycle after the segment moves and
    // its WRITE lands at least three cycles later, so the flag has settled by then.
    reg  [20:0] segment_next;                        // position that continues the segment
    reg         continues;

    always @(posedge clk)
        continues <= segment_valid && head_frame == segment_frame && {1'b0, head_position} == segment_next;

    always @(posedge clk) begin
        if (rst) begin
            position         <= FIRST_POSITION;
            write_index      <= FIRST_POSITION[20:0] & INDEX_MASK;
            write_next_index <= (FIRST_POSITION[20:0] + 21'd1) & INDEX_MASK;
            segment_valid    <= 1'b0;
            segment_frame    <= 16'd0;
            segment_first    <= 20'd0;
            segment_start    <= FIRST_POSITION;
            segment_length   <= 21'd0;
            segment_next     <= 21'd0;
        end else if (issue) begin
            position         <= position + 32'd1;
            write_index      <= write_next_index;
            write_next_index <= (write_next_index + 21'd1) & INDEX_MASK;
            segment_next     <= {1'b0, head_position} + 21'd1;
            if (continues)
                segment_length <= segment_length + 21'd1;
            else begin
                segment_valid  <= 1'b1;
                segment_frame  <= head_frame;
                segment_first  <= head_position;
                segment_start  <= position;
                segment_length <= 21'd1;
            end
        end
    end

    // FRAME TABLE
    // A segment that ends goes to the entry of its frame number. A length of zero marks an
    // empty entry, and every entry is cleared after a reset before the store takes results.
    (* no_rw_check *)
    reg  [88:0] entries [0:TABLE_DEPTH-1];
    reg  [88:0] entry_read;
    reg  [FRAME_TABLE_LOG2:0] clear_index;

    wire        clearing    = !table_cleared;
    wire        table_write = clearing || (issue && !continues && segment_valid);
    wire [FRAME_TABLE_LOG2-1:0] table_address =
        clearing ? clear_index[FRAME_TABLE_LOG2-1:0] : segment_frame[FRAME_TABLE_LOG2-1:0];
    wire [88:0] table_data = clearing ? 89'd0
                                      : {segment_frame, segment_first, segment_start, segment_length};

    always @(posedge clk) begin
        if (rst) begin
            clear_index   <= {(FRAME_TABLE_LOG2 + 1){1'b0}};
            table_cleared <= 1'b0;
        end else if (clearing) begin
            clear_index <= clear_index + 1'b1;
            if (clear_index == TABLE_DEPTH - 1)
                table_cleared <= 1'b1;
        end
    end

    // The block RAM output feeds a fabric register with no logic in between, because its
    // clock-to-output time leaves no room for more.
    always @(posedge clk) begin
        if (table_write)
            entries[table_address] <= table_data;
        entry_read   <= entries[lookup_index];
        lookup_entry <= entry_read;
    end

endmodule
