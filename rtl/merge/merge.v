// Merge of the four lane records of each retired position into one 16-byte result.
module merge #(
    parameter FIFO_DEPTH_LOG2 = 4
) (
    input  wire               clk,
    input  wire               rst,

    // RECORDS FROM THE ACCUMULATOR BANKS
    input  wire [3:0]         record_valid,
    input  wire [63:0]        record_seq,
    input  wire [63:0]        record_count,
    input  wire [127:0]       record_sum_x,
    input  wire [127:0]       record_sum_y,
    input  wire [279:0]       record_rings,
    input  wire [3:0]         record_saturated,

    // POSITIONS FROM SCAN
    input  wire               position_valid,
    input  wire [15:0]        position_seq,
    input  wire [15:0]        position_frame,
    input  wire [19:0]        position_index,
    input  wire [9:0]         position_line,
    input  wire [9:0]         position_column,
    input  wire [3:0]         position_incomplete,

    // CONFIGURATION
    input  wire [143:0]       descan_x,
    input  wire [143:0]       descan_y,
    input  wire signed [17:0] rot_cos,
    input  wire signed [17:0] rot_sin,

    // RESULTS
    output reg                result_valid,
    output reg  [127:0]       result_data,
    output reg  [15:0]        result_frame,
    output reg  [19:0]        result_position,
    output reg                count_misaligned
);

    localparam RECORD   = 167;
    localparam POSITION = 76;
    localparam [17:0] LIMIT = 18'd16383;        // count and ring clamp

    // SLOT PHASE
    // A position is taken only in phase 0, so every later step of the merge
    // runs at a fixed phase and a new position can enter every eight cycles.
    reg [2:0] phase;
    reg [6:0] slot_valid;                         // a position in each slot

    always @(posedge clk) begin
        if (rst)
            phase <= 3'd0;
        else
            phase <= phase + 3'd1;
    end

    // QUEUES
    wire [3:0]          record_head_valid;
    wire [RECORD-1:0]   record_head [0:3];
    wire                position_head_valid;
    wire [POSITION-1:0] position_head;

    reg                 decide;                   // all five heads valid, phase 0 only
    wire [3:0]          record_pop;
    wire [3:0]          record_blank;
    wire                position_pop;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : records
            merge_fifo #(.WIDTH(RECORD), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) queue (
                .clk        (clk),
                .rst        (rst),
                .push       (record_valid[lane]),
                .push_data  ({record_seq[16 * lane +: 16], record_count[16 * lane +: 16],
                              record_sum_x[32 * lane +: 32], record_sum_y[32 * lane +: 32],
                              record_rings[70 * lane +: 70], record_saturated[lane]}),
                .pop        (record_pop[lane]),
                .hide       (decide),
                .blank      (record_blank[lane]),
                .head_valid (record_head_valid[lane]),
                .head       (record_head[lane])
            );
        end
    endgenerate

    merge_fifo #(.WIDTH(POSITION), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) positions (
        .clk        (clk),
        .rst        (rst),
        .push       (position_valid),
        .push_data  ({position_seq, position_frame, position_index, position_line, position_column,
                      position_incomplete}),
        .pop        (position_pop),
        .hide       (decide),
        .blank      (1'b0),
        .head_valid (position_head_valid),
        .head       (position_head)
    );

    // HEAD FIELDS
    wire [15:0]        head_seq     [0:3];
    wire [15:0]        head_count   [0:3];
    wire signed [31:0] head_sum_x   [0:3];
    wire signed [31:0] head_sum_y   [0:3];
    wire [13:0]        head_ring    [0:3][0:4];
    wire [3:0]         head_saturated;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : fields
            assign head_seq[lane]       = record_head[lane][166:151];
            assign head_count[lane]     = record_head[lane][150:135];
            assign head_sum_x[lane]     = record_head[lane][134:103];
            assign head_sum_y[lane]     = record_head[lane][102:71];
            assign head_ring[lane][0]   = record_head[lane][14:1];
            assign head_ring[lane][1]   = record_head[lane][28:15];
            assign head_ring[lane][2]   = record_head[lane][42:29];
            assign head_ring[lane][3]   = record_head[lane][56:43];
            assign head_ring[lane][4]   = record_head[lane][70:57];
            assign head_saturated[lane] = record_head[lane][0];
        end
    endgenerate

    wire [15:0] head_position_seq = position_head[75:60];

    // ALIGNMENT
    // Heads that disagree are a design fault. A record behind the position is
    // dropped alone. A record ahead of it stays queued and its lane counts as
    // zero in this result, which is flagged incomplete. The comparison is
    // registered in phase 7 and acted on in phase 0, because a head that is
    // valid stays unchanged until it is popped.
    wire [3:0] behind_now;
    wire [3:0] ahead_now;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : align
            wire [15:0] distance = head_seq[lane] - head_position_seq;
            assign behind_now[lane] = distance[15];
            assign ahead_now[lane]  = !distance[15] && distance != 16'd0;
        end
    endgenerate

    reg [3:0] behind;
    reg [3:0] ahead;

    always @(posedge clk) begin
        if (rst)
            decide <= 1'b0;
        else
            decide <= phase == 3'd7 && &record_head_valid && position_head_valid;
        behind <= behind_now;
        ahead  <= ahead_now;
    end

    wire drop = |behind;
    wire emit = decide && !drop;

    assign record_pop   = {4{decide}} & (drop ? behind : ~ahead);
    assign record_blank = {4{emit}} & ahead;
    assign position_pop = emit;

    reg missing;                                  // a lane was left out

    always @(posedge clk) begin
        if (rst)
            count_misaligned <= 1'b0;
        else
            count_misaligned <= decide && (drop || |ahead);
    end

    always @(posedge clk) begin
        if (phase == 3'd0)
            missing <= |ahead;
    end

    // SUMS
    reg        [16:0] count_pair [0:1];
    reg signed [32:0] sum_x_pair [0:1];
    reg signed [32:0] sum_y_pair [0:1];
    reg        [14:0] ring_pair  [0:1][0:4];
    reg               lane_saturated;
    reg               incomplete_first;
    reg        [15:0] frame_first;
    reg        [19:0] index_first;
    reg        [9:0]  line_first;
    reg        [9:0]  column_first;

    always @(posedge clk) begin
        if (phase == 3'd1) begin
            for (integer pair = 0; pair < 2; pair = pair + 1) begin
                count_pair[pair] <= head_count[2 * pair] + head_count[2 * pair + 1];
                sum_x_pair[pair] <= head_sum_x[2 * pair] + head_sum_x[2 * pair + 1];
                sum_y_pair[pair] <= head_sum_y[2 * pair] + head_sum_y[2 * pair + 1];
                for (integer ring = 0; ring < 5; ring = ring + 1)
                    ring_pair[pair][ring] <= head_ring[2 * pair][ring] + head_ring[2 * pair + 1][ring];
            end
            lane_saturated   <= |head_saturated;
            incomplete_first <= |position_head[3:0] || missing;
            frame_first      <= position_head[59:44];
            index_first      <= position_head[43:24];
            line_first       <= position_head[23:14];
            column_first     <= position_head[13:4];
        end
    end

    reg        [17:0] count_total;
    reg signed [33:0] sum_x_total;
    reg signed [33:0] sum_y_total;
    reg        [15:0] ring_total [0:4];

    always @(posedge clk) begin
        if (phase == 3'd2) begin
            count_total <= count_pair[0] + count_pair[1];
            sum_x_total <= sum_x_pair[0] + sum_x_pair[1];
            sum_y_total <= sum_y_pair[0] + sum_y_pair[1];
            for (integer ring = 0; ring < 5; ring = ring + 1)
                ring_total[ring] <= ring_pair[0][ring] + ring_pair[1][ring];
        end
    end

    // DIVIDENDS AND CLAMPS
    // floor((16 S + N) / 2N) equals floor((8 S + floor(N / 2)) / N).
    reg signed [37:0] dividend_x, dividend_y;
    reg        [17:0] divisor;
    reg        [13:0] count_clamped;
    reg        [13:0] ring_clamped [0:4];
    reg               empty_first;
    reg               saturated_first;
    reg               ring_over;

    always @(*) begin
        ring_over = 1'b0;
        for (integer ring = 0; ring < 5; ring = ring + 1)
            ring_over = ring_over || ring_total[ring] > LIMIT[15:0];
    end

    always @(posedge clk) begin
        if (phase == 3'd3) begin
            dividend_x      <= $signed({sum_x_total, 3'b000}) + $signed({20'd0, count_total[17:1]});
            dividend_y      <= $signed({sum_y_total, 3'b000}) + $signed({20'd0, count_total[17:1]});
            divisor         <= count_total;
            count_clamped   <= count_total > LIMIT ? LIMIT[13:0] : count_total[13:0];
            for (integer ring = 0; ring < 5; ring = ring + 1)
                ring_clamped[ring] <= ring_total[ring] > LIMIT[15:0] ? LIMIT[13:0] : ring_total[ring][13:0];
            empty_first     <= count_total == 18'd0;
            saturated_first <= lane_saturated || count_total > LIMIT || ring_over;
        end
    end

    // SLOTS
    // Slot 0 sums, slots 1 to 5 divide, slot 6 rotates. Position data and
    // flags move one slot at the end of every phase 7.
    wire advance = phase == 3'd7;

    always @(posedge clk) begin
        if (rst)
            slot_valid <= 7'd0;
        else if (advance)
            slot_valid <= {slot_valid[5:0], 1'b0};
        else if (phase == 3'd0 && emit)
            slot_valid[0] <= 1'b1;
    end

    reg [15:0] frame      [1:6];
    reg [19:0] index      [1:6];
    reg [13:0] count      [1:6];
    reg [69:0] rings      [1:6];
    reg [2:0]  flags      [1:6];                  // saturated, empty, incomplete
    reg [9:0]  line       [1:5];
    reg [9:0]  column     [1:5];

    always @(posedge clk) begin
        if (advance) begin
            frame[1]  <= frame_first;
            index[1]  <= index_first;
            count[1]  <= count_clamped;
            rings[1]  <= {ring_clamped[0], ring_clamped[1], ring_clamped[2], ring_clamped[3],
                          ring_clamped[4]};
            flags[1]  <= {saturated_first, empty_first, incomplete_first};
            line[1]   <= line_first;
            column[1] <= column_first;
            for (integer slot = 2; slot <= 6; slot = slot + 1) begin
                frame[slot] <= frame[slot - 1];
                index[slot] <= index[slot - 1];
                count[slot] <= count[slot - 1];
                rings[slot] <= rings[slot - 1];
                flags[slot] <= flags[slot - 1];
            end
            for (integer slot = 2; slot <= 5; slot = slot + 1) begin
                line[slot]   <= line[slot - 1];
                column[slot] <= column[slot - 1];
            end
        end
    end

    // CONFIGURATION
    reg [143:0]       descan_x_held, descan_y_held;
    reg signed [17:0] rot_cos_held, rot_sin_held;

    always @(posedge clk) begin
        descan_x_held <= descan_x;
        descan_y_held <= descan_y;
        rot_cos_held  <= rot_cos;
        rot_sin_held  <= rot_sin;
    end

    // DIVISION
    wire signed [37:0] center_x, center_y;

    merge_divider divide_x (
        .clk      (clk),
        .phase    (phase),
        .dividend (dividend_x),
        .divisor  (divisor),
        .quotient (center_x)
    );

    merge_divider divide_y (
        .clk      (clk),
        .phase    (phase),
        .dividend (dividend_y),
        .divisor  (divisor),
        .quotient (center_y)
    );

    // DESCAN
    wire signed [26:0] offset_x, offset_y;

    merge_descan descan_of_x (
        .clk          (clk),
        .column       (column[5]),
        .line         (line[5]),
        .coefficients (descan_x_held),
        .descan       (offset_x)
    );

    merge_descan descan_of_y (
        .clk          (clk),
        .column       (column[5]),
        .line         (line[5]),
        .coefficients (descan_y_held),
        .descan       (offset_y)
    );

    // ROTATION
    wire signed [19:0] com_x, com_y;
    wire               clamped_x, clamped_y;

    merge_rotate rotate (
        .clk       (clk),
        .phase     (phase),
        .center_x  (center_x),
        .center_y  (center_y),
        .descan_x  (offset_x),
        .descan_y  (offset_y),
        .rot_cos   (rot_cos_held),
        .rot_sin   (rot_sin_held),
        .com_x     (com_x),
        .com_y     (com_y),
        .clamped_x (clamped_x),
        .clamped_y (clamped_y)
    );

    // RESULT
    wire        empty     = flags[6][1];
    wire        saturated = flags[6][2] || (!empty && (clamped_x || clamped_y));
    wire [19:0] out_x     = empty ? 20'd0 : com_x;
    wire [19:0] out_y     = empty ? 20'd0 : com_y;

    always @(posedge clk) begin
        if (rst)
            result_valid <= 1'b0;
        else
            result_valid <= advance && slot_valid[6];
    end

    always @(posedge clk) begin
        if (advance) begin
            result_data     <= {out_x, out_y, count[6], rings[6], 1'b0, saturated, empty, flags[6][0]};
            result_frame    <= frame[6];
            result_position <= index[6];
        end
    end

endmodule
