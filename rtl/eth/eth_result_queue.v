// Result queue in block RAM between the result crossing and the packetizer.
module eth_result_queue #(
    parameter WIDTH      = 164,
    parameter DEPTH_LOG2 = 11
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    localparam [DEPTH_LOG2:0] DEPTH = 1 << DEPTH_LOG2;

    reg  [DEPTH_LOG2-1:0] write_index;
    reg  [DEPTH_LOG2-1:0] read_index;
    reg  [DEPTH_LOG2:0]   level;                     // results in the RAM
    reg                   stored;                    // level above zero
    reg                   full;                      // level at DEPTH
    reg                   fetching;                  // read issued, data in the RAM output register

    // A read is issued only while the output is empty, so the RAM enable comes from registers alone.
    // The packetizer takes a result every five cycles at most and a read needs three.
    wire                  push = in_valid && in_ready;
    wire                  pop  = stored && !fetching && !out_valid;
    wire [DEPTH_LOG2:0]   level_next = level + {{DEPTH_LOG2{1'b0}}, push} - {{DEPTH_LOG2{1'b0}}, pop};

    // The flags are decoded from the level before the update and not from level_next, to keep the
    // crossing's valid out of the carry chain.
    wire                  level_one  = (level == 1);
    wire                  level_last = (level == DEPTH - 1);

    // POINTERS AND FLAGS
    always @(posedge clk) begin
        if (rst) begin
            write_index <= {DEPTH_LOG2{1'b0}};
            read_index  <= {DEPTH_LOG2{1'b0}};
            level       <= {(DEPTH_LOG2 + 1){1'b0}};
            stored      <= 1'b0;
            full        <= 1'b0;
            in_ready    <= 1'b0;
            fetching    <= 1'b0;
            out_valid   <= 1'b0;
        end else begin
            if (push)
                write_index <= write_index + 1'b1;
            if (pop)
                read_index <= read_index + 1'b1;
            level    <= level_next;
            stored   <= push || (stored && !(level_one && pop));
            full     <= !pop && (full || (level_last && push));
            in_ready <= pop || !(full || (level_last && push));
            fetching <= pop;
            if (fetching)
                out_valid <= 1'b1;
            else if (out_ready)
                out_valid <= 1'b0;
        end
    end

    // STORAGE
    // An entry is read at the earliest in the cycle after its write, as the level flag lags the write.
    eth_ram #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) storage (
        .clk(clk),
        .write(push), .write_address(write_index), .write_data(in_data),
        .read(pop), .read_address(read_index), .read_data(out_data)
    );

endmodule
