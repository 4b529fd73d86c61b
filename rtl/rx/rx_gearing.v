// Bit history per pair, word assembly at the selected bit offsets and arrival stamp.
module rx_gearing #(
    parameter [35:0] STAMP_ADJUST = 36'd0 // ticks added to the sampled time base
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [31:0] rx_bits,
    input  wire [31:0] offsets,      // 4 bits per pair, newer bits skipped before the word
    input  wire [33:0] time_count,   // time_clk cycles, already in this domain
    output reg         word_valid,
    output reg  [63:0] word,
    output reg  [35:0] stamp,
    output reg         probe_valid,  // same strobe, bytes at offset zero
    output reg  [63:0] probe_bytes,
    output reg         align_valid,  // one cycle after word_valid
    output reg  [7:0]  align_match   // bit s: the sync pattern sits at common shift s
);

    // BIT HISTORY
    // Bit 0 of each history is the newest. IDDRX2F Q0 is the oldest bit of
    // its nibble, so it lands at index 3.
    reg [23:0] history [0:7];
    reg        strobe;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int pair = 0; pair < 8; pair = pair + 1)
                history[pair] <= 24'd0;
            strobe <= 1'b0;
        end else begin
            for (int pair = 0; pair < 8; pair = pair + 1)
                history[pair] <= {history[pair][19:0], rx_bits[4*pair+0], rx_bits[4*pair+1],
                                  rx_bits[4*pair+2], rx_bits[4*pair+3]};
            strobe <= ~strobe;
        end
    end

    // WORD ASSEMBLY
    // Pair p carries word bits 56+p down to p, most significant first.
    reg [63:0] assembled;
    reg [63:0] offset_zero;
    reg [7:0]  pair_byte;

    always @(*) begin
        assembled   = 64'd0;
        offset_zero = 64'd0;
        for (int pair = 0; pair < 8; pair = pair + 1) begin
            pair_byte = history[pair][{1'b0, offsets[4*pair +: 4]} +: 8];
            for (int position = 0; position < 8; position = position + 1)
                assembled[8*position + pair] = pair_byte[position];
            offset_zero[8*pair +: 8] = history[pair][7:0];
        end
    end

    // WORD AND STAMP
    // The adjusted time is formed in two registered halves every cycle, so
    // it is two cycles older than the word, which the adjust accounts for.
    wire [35:0] time_now = {time_count, 2'b00};
    reg  [18:0] adjusted_low;
    reg  [17:0] time_high;
    reg  [35:0] time_adjusted;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            adjusted_low  <= 19'd0;
            time_high     <= 18'd0;
            time_adjusted <= 36'd0;
        end else begin
            adjusted_low  <= {1'b0, time_now[17:0]} + {1'b0, STAMP_ADJUST[17:0]};
            time_high     <= time_now[35:18];
            time_adjusted <= {time_high + STAMP_ADJUST[35:18] + {17'd0, adjusted_low[18]}, adjusted_low[17:0]};
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            word_valid  <= 1'b0;
            word        <= 64'd0;
            stamp       <= 36'd0;
            probe_valid <= 1'b0;
            probe_bytes <= 64'd0;
        end else begin
            word_valid  <= strobe;
            probe_valid <= strobe;
            if (strobe) begin
                word        <= assembled;
                stamp       <= time_adjusted;
                probe_bytes <= offset_zero;
            end
        end
    end

    // SYNC PATTERN AT EVERY SHIFT
    // A common shift s takes every pair s bits further back, so row i of the
    // shifted word is row i + s of the last two words. Rows 8 to 15 come from
    // the word before, which must have been assembled with the same offsets.
    localparam [31:0] SYNC = 32'h1acffc1d;

    reg  [55:0]  previous_rows;
    wire [119:0] rows = {previous_rows, word};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            previous_rows <= 56'd0;
            align_valid   <= 1'b0;
            align_match   <= 8'd0;
        end else begin
            if (strobe)
                previous_rows <= word[55:0];
            align_valid <= word_valid;
            for (int shift = 0; shift < 8; shift = shift + 1)
                align_match[shift] <= rows[8*shift + 32 +: 32] == SYNC;
        end
    end

endmodule
