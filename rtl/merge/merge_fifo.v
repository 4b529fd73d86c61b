// Input queue of the merge in distributed RAM, with its head held in a register.
module merge_fifo #(
    parameter WIDTH      = 167,
    parameter DEPTH_LOG2 = 4
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             push,               // no ready, dropped when full
    input  wire [WIDTH-1:0] push_data,

    input  wire             pop,
    input  wire             hide,               // head_valid low in the next cycle
    input  wire             blank,              // head reads as zero in the next cycle
    output reg              head_valid,
    output reg  [WIDTH-1:0] head
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg [WIDTH-1:0]    memory [0:DEPTH-1];
    reg [DEPTH_LOG2:0] write_pointer;
    reg [DEPTH_LOG2:0] read_pointer;

    wire [DEPTH_LOG2:0] used = write_pointer - read_pointer;
    wire                full = used[DEPTH_LOG2];
    wire                take = push && !full;

    // POINTERS
    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= {(DEPTH_LOG2 + 1){1'b0}};
            read_pointer  <= {(DEPTH_LOG2 + 1){1'b0}};
        end else begin
            if (take)
                write_pointer <= write_pointer + 1'b1;
            if (pop)
                read_pointer <= read_pointer + 1'b1;
        end
    end

    always @(posedge clk) begin
        if (take)
            memory[write_pointer[DEPTH_LOG2-1:0]] <= push_data;
    end

    // HEAD
    // The head register samples the entry at the read pointer every cycle, so
    // in the cycle after a pop it still shows the entry that was popped.
    always @(posedge clk) begin
        if (rst)
            head_valid <= 1'b0;
        else
            head_valid <= write_pointer != read_pointer && !hide;
    end

    always @(posedge clk) begin
        if (blank)
            head <= {WIDTH{1'b0}};
        else
            head <= memory[read_pointer[DEPTH_LOG2-1:0]];
    end

endmodule
