// Per-pair check that the received byte is a steady rotation of the idle byte 0x1D.
module rx_phase_monitor #(
    parameter SAMPLES = 64
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        start,
    input  wire        probe_valid,
    input  wire [63:0] probe_bytes,   // pair p on bits 8p+7:8p, newest bit in bit 0
    output reg         done,
    output reg  [31:0] result         // pair p on bits 4p+3:4p, {steady, rotation}
);

    localparam [7:0] IDLE_BYTE = 8'h1d;

    // ROTATION MATCH
    // Rotation k means the idle byte starts k bits back, so k is the bit
    // offset that frames the pair's byte.
    reg [7:0] matched;
    reg [2:0] rotation [0:7];
    reg [7:0] pair_byte;

    always @(*) begin
        for (int pair = 0; pair < 8; pair = pair + 1) begin
            pair_byte      = probe_bytes[8*pair +: 8];
            matched[pair]  = 1'b0;
            rotation[pair] = 3'd0;
            for (int shift = 0; shift < 8; shift = shift + 1)
                if (((pair_byte >> shift) | (pair_byte << (8 - shift))) == IDLE_BYTE) begin
                    matched[pair]  = 1'b1;
                    rotation[pair] = shift[2:0];
                end
        end
    end

    // The match is registered before the tally to keep the compare of every
    // rotation out of the tally's enable path.
    reg       sample_valid;
    reg [7:0] sample_matched;
    reg [2:0] sample_rotation [0:7];

    always @(posedge clk or posedge rst) begin
        if (rst)
            sample_valid <= 1'b0;
        else
            sample_valid <= probe_valid;
    end

    always @(posedge clk) begin
        sample_matched <= matched;
        for (int pair = 0; pair < 8; pair = pair + 1)
            sample_rotation[pair] <= rotation[pair];
    end

    // TALLY
    // Two bytes per window may differ from the pair's rotation, because the
    // CRC word of a block straddles two bytes at any rotation but zero. The
    // rotation is taken from two bytes in a row that agree, since one of
    // those straddled bytes can match the idle byte at a wrong rotation, and
    // taken from it alone it made every later byte a miss.
    reg [7:0]  last_matched;
    reg [2:0]  last_rotation [0:7];
    reg        running;
    reg        finishing;
    reg [6:0]  remaining;
    reg [7:0]  seen;
    reg [1:0]  misses [0:7];
    reg [2:0]  first_rotation [0:7];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            running   <= 1'b0;
            finishing <= 1'b0;
            remaining <= 7'd0;
            seen      <= 8'd0;
            done      <= 1'b0;
            result    <= 32'd0;
            last_matched <= 8'd0;
            for (int pair = 0; pair < 8; pair = pair + 1) begin
                misses[pair]         <= 2'd0;
                first_rotation[pair] <= 3'd0;
                last_rotation[pair]  <= 3'd0;
            end
        end else begin
            done      <= finishing;
            finishing <= 1'b0;
            if (start) begin
                running      <= 1'b1;
                remaining    <= SAMPLES[6:0];
                seen         <= 8'd0;
                last_matched <= 8'd0;
                for (int pair = 0; pair < 8; pair = pair + 1)
                    misses[pair] <= 2'd0;
            end else if (running && sample_valid) begin
                remaining    <= remaining - 7'd1;
                last_matched <= sample_matched;
                for (int pair = 0; pair < 8; pair = pair + 1) begin
                    last_rotation[pair] <= sample_rotation[pair];
                    if (!seen[pair]) begin
                        if (sample_matched[pair] && last_matched[pair]
                            && sample_rotation[pair] == last_rotation[pair]) begin
                            seen[pair]           <= 1'b1;
                            first_rotation[pair] <= sample_rotation[pair];
                        end else if (!sample_matched[pair] && misses[pair] != 2'd3)
                            misses[pair] <= misses[pair] + 2'd1;
                    end else if ((!sample_matched[pair] || sample_rotation[pair] != first_rotation[pair])
                                 && misses[pair] != 2'd3)
                        misses[pair] <= misses[pair] + 2'd1;
                end
                if (remaining == 7'd1) begin
                    running   <= 1'b0;
                    finishing <= 1'b1;
                end
            end

            if (finishing)
                for (int pair = 0; pair < 8; pair = pair + 1)
                    result[4*pair +: 4] <= {seen[pair] && misses[pair] != 2'd3,
                                            first_rotation[pair]};
        end
    end

endmodule
