// Launch and capture flip-flop pair whose capture clock can be gated in the fabric.
module hold_pair #(
    parameter GATED_CAPTURE = 1
) (
    input  wire        clk,
    input  wire        gate,
    input  wire [15:0] d,
    output wire [15:0] shift_out,
    output wire        q
);

    // The gated clock leaves the global network through a LUT and reaches the
    // capture flop on fabric routing, so its edge comes nanoseconds after the
    // launch flop's edge while the data path between the two stays short.
    wire capture_clk = GATED_CAPTURE ? (clk & gate) : clk;

    reg launch;
    reg capture;

    always @(posedge clk) launch <= d[0];
    always @(posedge capture_clk) capture <= launch;

    assign q = capture;

    // SHIFT REGISTER
    // Sixteen more flops on clk, so that nextpnr promotes it to a global clock
    // as it does every clock of the full design.
    reg [15:0] shift;

    always @(posedge clk) shift <= d ^ {shift[14:0], shift[15]};

    assign shift_out = shift;

endmodule
