// Bench stand-in for the merge, used only until the real unit exists.
`timescale 1ps/1ps
module merge (
    input  wire         clk,
    input  wire         rst,
    input  wire [3:0]   record_valid,
    input  wire [63:0]  record_seq,
    input  wire [63:0]  record_count,
    input  wire [127:0] record_sum_x,
    input  wire [127:0] record_sum_y,
    input  wire [279:0] record_rings,
    input  wire [3:0]   record_saturated,
    input  wire         position_valid,
    input  wire [15:0]  position_seq,
    input  wire [15:0]  position_frame,
    input  wire [19:0]  position_index,
    input  wire [9:0]   position_line,
    input  wire [9:0]   position_column,
    input  wire [3:0]   position_incomplete,
    input  wire [143:0] descan_x,
    input  wire [143:0] descan_y,
    input  wire signed [17:0] rot_cos,
    input  wire signed [17:0] rot_sin,
    output reg          result_valid,
    output reg  [127:0] result_data,
    output reg  [15:0]  result_frame,
    output reg  [19:0]  result_position,
    output reg          count_misaligned
);

    // INPUT QUEUES
    typedef struct {
        logic [15:0] seq;
        longint      count;
        longint      sum_x;
        longint      sum_y;
        longint      ring [5];
        bit          saturated;
    } record_t;

    typedef struct {
        logic [15:0] seq;
        logic [15:0] frame;
        logic [19:0] index;
        longint      line;
        longint      column;
        logic [3:0]  incomplete;
    } position_t;

    record_t   records [4][$];
    position_t positions [$];

    function automatic longint floor_divide(input longint a, input longint b);
        longint quotient = a / b;
        if ((a % b != 0) && ((a < 0) != (b < 0))) quotient = quotient - 1;
        return quotient;
    endfunction

    function automatic longint coefficient(input logic [143:0] packed_value, input int index);
        return longint'($signed(packed_value[24 * index +: 24]));
    endfunction

    function automatic longint descan(input logic [143:0] d, input longint c, input longint l);
        longint value = (coefficient(d, 0) <<< 20) + ((coefficient(d, 1) * c + coefficient(d, 2) * l) <<< 8)
                        + coefficient(d, 3) * c * c + coefficient(d, 4) * c * l + coefficient(d, 5) * l * l;
        return floor_divide(value + (64'sd1 <<< 19), 64'sd1 <<< 20);
    endfunction

    always @(posedge clk) begin
        result_valid <= 1'b0;
        count_misaligned <= 1'b0;
        if (rst) begin
            for (int lane = 0; lane < 4; lane++) records[lane] = {};
            positions = {};
        end else begin
            for (int lane = 0; lane < 4; lane++)
                if (record_valid[lane]) begin
                    automatic record_t record;
                    record.seq = record_seq[16 * lane +: 16];
                    record.count = longint'(record_count[16 * lane +: 16]);
                    record.sum_x = longint'($signed(record_sum_x[32 * lane +: 32]));
                    record.sum_y = longint'($signed(record_sum_y[32 * lane +: 32]));
                    for (int ring = 0; ring < 5; ring++) record.ring[ring] = longint'(record_rings[70 * lane + 14 * ring +: 14]);
                    record.saturated = record_saturated[lane];
                    records[lane].push_back(record);
                end
            if (position_valid) begin
                automatic position_t position;
                position.seq = position_seq;
                position.frame = position_frame;
                position.index = position_index;
                position.line = longint'(position_line);
                position.column = longint'(position_column);
                position.incomplete = position_incomplete;
                positions.push_back(position);
            end
            if (positions.size() != 0 && records[0].size() != 0 && records[1].size() != 0 &&
                records[2].size() != 0 && records[3].size() != 0) begin
                automatic position_t position = positions.pop_front();
                automatic longint count = 0, sum_x = 0, sum_y = 0, com_x = 0, com_y = 0;
                automatic longint ring [5] = '{0, 0, 0, 0, 0};
                automatic bit saturated = 0, misaligned = 0;
                for (int lane = 0; lane < 4; lane++) begin
                    automatic record_t record = records[lane].pop_front();
                    if (record.seq != position.seq) misaligned = 1;
                    count += record.count;
                    sum_x += record.sum_x;
                    sum_y += record.sum_y;
                    for (int index = 0; index < 5; index++) ring[index] += record.ring[index];
                    if (record.saturated) saturated = 1;
                end
                if (count > 0) begin
                    automatic longint cx = floor_divide(16 * sum_x + count, 2 * count);
                    automatic longint cy = floor_divide(16 * sum_y + count, 2 * count);
                    automatic longint vx = cx - descan(descan_x, position.column, position.line);
                    automatic longint vy = cy - descan(descan_y, position.column, position.line);
                    automatic longint cosine = longint'(rot_cos);
                    automatic longint sine = longint'(rot_sin);
                    com_x = floor_divide(cosine * vx - sine * vy + (64'sd1 <<< 17), 64'sd1 <<< 18);
                    com_y = floor_divide(sine * vx + cosine * vy + (64'sd1 <<< 17), 64'sd1 <<< 18);
                    if (com_x > 524287) begin com_x = 524287; saturated = 1; end
                    if (com_x < -524288) begin com_x = -524288; saturated = 1; end
                    if (com_y > 524287) begin com_y = 524287; saturated = 1; end
                    if (com_y < -524288) begin com_y = -524288; saturated = 1; end
                end
                if (count > 16383) begin count = 16383; saturated = 1; end
                for (int index = 0; index < 5; index++)
                    if (ring[index] > 16383) begin ring[index] = 16383; saturated = 1; end
                result_valid <= 1'b1;
                result_frame <= position.frame;
                result_position <= position.index;
                result_data <= {20'(com_x), 20'(com_y), 14'(count), 14'(ring[0]), 14'(ring[1]), 14'(ring[2]),
                                14'(ring[3]), 14'(ring[4]), 1'b0, saturated, count == 0, (|position.incomplete) || misaligned};
                count_misaligned <= misaligned;
            end
        end
    end

endmodule
