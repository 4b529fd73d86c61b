// Event lane: mask, time to position, geometry and rings, one event per cycle.
module lane (
    input  wire               clk,
    input  wire               rst,
    output wire               ready,            // low while the bucket ring is cleared after reset

    // EVENTS FROM RX
    input  wire               event_valid,
    output wire               event_ready,
    // Kind, detector flags and time bits 35:26 are not used here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]        event_word,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire               event_late,
    input  wire               event_early,

    // RING WRITES FROM SCAN
    input  wire               bucket_write,
    input  wire [10:0]        bucket_address,
    input  wire [24:0]        bucket_data,
    input  wire               line_write,
    input  wire [10:0]        line_address,
    input  wire [52:0]        line_data,

    // CONFIGURATION
    input  wire [14:0]        dwell,
    input  wire [24:0]        line_length,
    input  wire [2:0]         orient,
    input  wire [11:0]        offset_x,
    input  wire [11:0]        offset_y,
    input  wire [12:0]        center_x,
    input  wire [12:0]        center_y,
    input  wire signed [17:0] a11,
    input  wire signed [17:0] a12,
    input  wire signed [17:0] a21,
    input  wire signed [17:0] a22,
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
    input  wire               segmented_mode,
    input  wire               mask_write,
    input  wire [10:0]        mask_address,
    input  wire [31:0]        mask_data,

    // BINS TO ACC
    output reg                bin_valid,
    input  wire               bin_ready,
    output reg  [15:0]        bin_seq,
    output reg  signed [21:0] bin_x,
    output reg  signed [21:0] bin_y,
    output reg  [4:0]         bin_ring,

    // COUNTER PULSES
    output reg                count_late,
    output reg                count_early,
    output reg                count_masked,
    output reg                count_outside
);

    localparam DEPTH = 11;                   // stage where every result meets

    // FLOW CONTROL
    // Every stage moves on one enable. The output keeps a second register so
    // that the enable comes from a flop and bin_ready never reaches the rx.
    reg             skid_valid;
    reg             accepting;
    reg [DEPTH:1]   valid;
    wire            advance = !skid_valid;
    wire            busy;
    wire            take = event_valid && event_ready;

    assign event_ready = advance && accepting && !rst;

    always @(posedge clk) begin
        if (rst) begin
            accepting <= 1'b0;
            valid     <= {DEPTH{1'b0}};
        end else begin
            accepting <= ready && !busy;
            if (advance)
                valid <= {valid[DEPTH-1:1], take};
        end
    end

    // EVENT FIELDS
    wire [25:0] event_time = event_word[25:0];   // modulo 2^26
    wire [10:0] event_x    = event_word[46:36];
    wire [10:0] event_y    = event_word[57:47];

    // MASK
    wire masked_3;

    lane_mask mask (
        .clk          (clk),
        .rst          (rst),
        .advance      (advance),
        .mask_write   (mask_write),
        .mask_address (mask_address),
        .mask_data    (mask_data),
        .pixel_x      (event_x[10:3]),
        .pixel_y      (event_y[10:3]),
        .masked       (masked_3)
    );

    // TIME TO POSITION
    wire        outside_11;
    wire [15:0] seq_11;

    lane_position position (
        .clk            (clk),
        .rst            (rst),
        .advance        (advance),
        .idle           (!accepting && valid == {DEPTH{1'b0}}),
        .ready          (ready),
        .busy           (busy),
        .bucket_write   (bucket_write),
        .bucket_address (bucket_address),
        .bucket_data    (bucket_data),
        .line_write     (line_write),
        .line_address   (line_address),
        .line_data      (line_data),
        .dwell          (dwell),
        .line_length    (line_length),
        .event_time     (event_time),
        .outside        (outside_11),
        .seq            (seq_11)
    );

    // GEOMETRY
    wire signed [21:0] x_5, y_5;

    lane_geometry geometry (
        .clk         (clk),
        .advance     (advance),
        .orient      (orient),
        .offset_x    (offset_x),
        .offset_y    (offset_y),
        .center_x    (center_x),
        .center_y    (center_y),
        .a11         (a11),
        .a12         (a12),
        .a21         (a21),
        .a22         (a22),
        .x           (event_x),
        .y           (event_y),
        .corrected_x (x_5),
        .corrected_y (y_5)
    );

    wire [4:0] ring_8;

    lane_ring_classifier rings (
        .clk         (clk),
        .advance     (advance),
        .ring_inner0 (ring_inner0),
        .ring_inner1 (ring_inner1),
        .ring_inner2 (ring_inner2),
        .ring_inner3 (ring_inner3),
        .ring_inner4 (ring_inner4),
        .ring_outer0 (ring_outer0),
        .ring_outer1 (ring_outer1),
        .ring_outer2 (ring_outer2),
        .ring_outer3 (ring_outer3),
        .ring_outer4 (ring_outer4),
        .segmented_mode (segmented_mode),
        .radial_x    (x_5[21:6]),
        .radial_y    (y_5[21:6]),
        .ring        (ring_8)
    );

    // ALIGNMENT TO STAGE 11
    reg [DEPTH:1]   late, early;
    reg [DEPTH:4]   masked;
    reg [43:0]      coordinate [6:11];        // {X, Y}
    reg [4:0]       ring [9:11];
    integer         stage;

    always @(posedge clk) begin
        if (advance) begin
            late           <= {late[DEPTH-1:1], event_late};
            early          <= {early[DEPTH-1:1], event_early};
            masked         <= {masked[DEPTH-1:4], masked_3};
            coordinate[6]  <= {x_5, y_5};
            ring[9]        <= ring_8;
            for (stage = 7; stage <= 11; stage = stage + 1)
                coordinate[stage] <= coordinate[stage - 1];
            for (stage = 10; stage <= 11; stage = stage + 1)
                ring[stage] <= ring[stage - 1];
        end
    end

    // DROPS
    // One reason per event, in the order too late, early, masked, outside.
    wire last       = valid[DEPTH];
    wire drop_late  = late[DEPTH];
    wire drop_early = !drop_late && early[DEPTH];
    wire drop_mask  = !drop_late && !early[DEPTH] && masked[DEPTH];
    wire drop_out   = !drop_late && !early[DEPTH] && !masked[DEPTH] && outside_11;
    wire keep       = last && !(late[DEPTH] || early[DEPTH] || masked[DEPTH] || outside_11);
    wire push       = advance && keep;

    always @(posedge clk) begin
        if (rst) begin
            count_late    <= 1'b0;
            count_early   <= 1'b0;
            count_masked  <= 1'b0;
            count_outside <= 1'b0;
        end else begin
            count_late    <= advance && last && drop_late;
            count_early   <= advance && last && drop_early;
            count_masked  <= advance && last && drop_mask;
            count_outside <= advance && last && drop_out;
        end
    end

    // OUTPUT AND SKID
    reg [15:0] skid_seq;
    reg [43:0] skid_coordinate;
    reg [4:0]  skid_ring;

    always @(posedge clk) begin
        if (rst) begin
            bin_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (skid_valid) begin
            if (bin_ready) begin
                {bin_seq, bin_x, bin_y, bin_ring} <= {skid_seq, skid_coordinate, skid_ring};
                skid_valid <= 1'b0;
            end
        end else if (!bin_valid || bin_ready) begin
            bin_valid <= push;
            if (push)
                {bin_seq, bin_x, bin_y, bin_ring} <= {seq_11, coordinate[DEPTH], ring[DEPTH]};
        end else if (push) begin
            {skid_seq, skid_coordinate, skid_ring} <= {seq_11, coordinate[DEPTH], ring[DEPTH]};
            skid_valid <= 1'b1;
        end
    end

endmodule
