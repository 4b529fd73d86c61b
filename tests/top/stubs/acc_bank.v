// Bench stand-in for an accumulator bank, used only until the real unit exists.
`timescale 1ps/1ps
module acc_bank (
    input  wire        clk,
    input  wire        rst,
    input  wire        bin_valid,
    output wire        bin_ready,
    input  wire [15:0] bin_seq,
    input  wire [21:0] bin_x,
    input  wire [21:0] bin_y,
    input  wire [4:0]  bin_ring,
    input  wire        retire_valid,
    input  wire [15:0] retire_seq,
    output reg         record_valid,
    output reg  [15:0] record_seq,
    output reg  [15:0] record_count,
    output reg  [31:0] record_sum_x,
    output reg  [31:0] record_sum_y,
    output reg  [13:0] record_ring0,
    output reg  [13:0] record_ring1,
    output reg  [13:0] record_ring2,
    output reg  [13:0] record_ring3,
    output reg  [13:0] record_ring4,
    output reg         record_saturated,
    output reg         ready,
    output reg         count_binned,
    output reg         count_closed,
    output reg         count_overrun
);

    // SLOTS
    longint     slot_count [0:2047];
    longint     slot_x [0:2047];
    longint     slot_y [0:2047];
    longint     slot_ring [0:2047][0:4];
    bit         slot_saturated [0:2047];
    reg  [15:0] oldest;
    reg  [11:0] clearing;

    assign bin_ready = ready;

    function automatic longint clamp(input longint value, input longint low, input longint high,
                                     inout bit saturated);
        if (value < low) begin saturated = 1; return low; end
        if (value > high) begin saturated = 1; return high; end
        return value;
    endfunction

    always @(posedge clk) begin
        record_valid <= 1'b0;
        count_binned <= 1'b0;
        count_closed <= 1'b0;
        count_overrun <= 1'b0;
        if (rst) begin
            ready <= 1'b0;
            clearing <= 12'd0;
            oldest <= 16'd0;
        end else if (!ready) begin
            slot_count[clearing[10:0]] = 0;
            slot_x[clearing[10:0]] = 0;
            slot_y[clearing[10:0]] = 0;
            for (int ring = 0; ring < 5; ring++) slot_ring[clearing[10:0]][ring] = 0;
            slot_saturated[clearing[10:0]] = 0;
            clearing <= clearing + 12'd1;
            if (clearing == 12'd2047) ready <= 1'b1;
        end else begin
            if (bin_valid) begin
                automatic logic [15:0] distance = bin_seq - oldest;
                automatic int slot = int'(bin_seq[10:0]);
                if (distance[15]) count_closed <= 1'b1;
                else if (distance >= 16'd2048) count_overrun <= 1'b1;
                else begin
                    automatic bit saturated = slot_saturated[slot];
                    count_binned <= 1'b1;
                    slot_count[slot] = clamp(slot_count[slot] + 1, 0, 65535, saturated);
                    slot_x[slot] = clamp(slot_x[slot] + longint'($signed(bin_x)), -(64'sd1 <<< 31), (64'sd1 <<< 31) - 1, saturated);
                    slot_y[slot] = clamp(slot_y[slot] + longint'($signed(bin_y)), -(64'sd1 <<< 31), (64'sd1 <<< 31) - 1, saturated);
                    for (int ring = 0; ring < 5; ring++)
                        if (bin_ring[ring]) slot_ring[slot][ring] = clamp(slot_ring[slot][ring] + 1, 0, 16383, saturated);
                    slot_saturated[slot] = saturated;
                end
            end
            if (retire_valid) begin
                automatic int slot = int'(retire_seq[10:0]);
                record_valid <= 1'b1;
                record_seq <= retire_seq;
                record_count <= 16'(slot_count[slot]);
                record_sum_x <= 32'(slot_x[slot]);
                record_sum_y <= 32'(slot_y[slot]);
                record_ring0 <= 14'(slot_ring[slot][0]);
                record_ring1 <= 14'(slot_ring[slot][1]);
                record_ring2 <= 14'(slot_ring[slot][2]);
                record_ring3 <= 14'(slot_ring[slot][3]);
                record_ring4 <= 14'(slot_ring[slot][4]);
                record_saturated <= slot_saturated[slot];
                slot_count[slot] = 0;
                slot_x[slot] = 0;
                slot_y[slot] = 0;
                for (int ring = 0; ring < 5; ring++) slot_ring[slot][ring] = 0;
                slot_saturated[slot] = 0;
                oldest <= retire_seq + 16'd1;
            end
        end
    end

endmodule
