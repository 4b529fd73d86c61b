// Record memory of the accumulator bank, one write and one registered read port.
module acc_ram #(
    parameter WIDTH      = 151,
    parameter DEPTH_LOG2 = 11
) (
    input  wire                  clk,

    input  wire                  write,
    input  wire [DEPTH_LOG2-1:0] write_address,
    input  wire [WIDTH-1:0]      write_data,

    input  wire                  read,
    input  wire [DEPTH_LOG2-1:0] read_address,
    output reg  [WIDTH-1:0]      read_data
);

    // A read and a write of one address in the same cycle give undefined read
    // data in the block RAM. The bank forwards the write in that case, so the
    // attribute keeps synthesis from adding collision logic.
    (* no_rw_check *)
    reg [WIDTH-1:0] memory [0:(1 << DEPTH_LOG2) - 1];

    always @(posedge clk) begin
        if (write)
            memory[write_address] <= write_data;
    end

`ifdef ACC_COLLISION_JUNK
    // Simulation only: a colliding read returns random data, as the block RAM may.
    /* verilator lint_off UNUSEDSIGNAL */
    reg [32*((WIDTH + 31) / 32)-1:0] junk;      // drawn in whole words
    /* verilator lint_on UNUSEDSIGNAL */
    integer word;

    always @(posedge clk)
        for (word = 0; word < (WIDTH + 31) / 32; word = word + 1)
            junk[32*word +: 32] <= $random;

    always @(posedge clk) begin
        if (read && write && read_address == write_address)
            read_data <= junk[WIDTH-1:0];
        else if (read)
            read_data <= memory[read_address];
    end
`else
    always @(posedge clk) begin
        if (read)
            read_data <= memory[read_address];
    end
`endif

endmodule
