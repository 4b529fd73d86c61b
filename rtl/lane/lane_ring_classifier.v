// Annular ring classification on the squared radius in eighth pixels.
module lane_ring_classifier (
    input  wire               clk,
    input  wire               advance,

    input  wire [31:0]        ring_inner0,
    input  wire [31:0]        ring_inner1,
    input  wire [31:0]        ring_inner2,
    input  wire [31:0]        ring_inner3,
    input  wire [31:0]        ring_inner4,
    input  wire [31:0]        ring_outer0,
    input  wire [31:0]        ring_outer1,
    input  wire [31:0]        ring_outer2,
    input  wire [31:0]        ring_outer3,
    input  wire [31:0]        ring_outer4,
    input  wire               segmented_mode,   // ring 4 counts only in this mode

    input  wire signed [15:0] radial_x,    // eighth pixels, X >> 6
    input  wire signed [15:0] radial_y,
    output reg  [4:0]         ring         // three advances later
);

    // SQUARES
    // Each square is at most 2^30, so the sum fits 32 bits unsigned.
    reg [31:0] square_x, square_y;
    reg [31:0] radius2;

    always @(posedge clk) begin
        if (advance) begin
            square_x <= radial_x * radial_x;
            square_y <= radial_y * radial_y;
            radius2  <= square_x + square_y;
        end
    end

    // BOUNDS
    always @(posedge clk) begin
        if (advance) begin
            ring[0] <= radius2 >= ring_inner0 && radius2 < ring_outer0;
            ring[1] <= radius2 >= ring_inner1 && radius2 < ring_outer1;
            ring[2] <= radius2 >= ring_inner2 && radius2 < ring_outer2;
            ring[3] <= radius2 >= ring_inner3 && radius2 < ring_outer3;
            ring[4] <= radius2 >= ring_inner4 && radius2 < ring_outer4 && segmented_mode;
        end
    end

endmodule
