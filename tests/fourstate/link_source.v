// One detector chip for the four-state run: idle blocks, then events, bit by bit on eight pairs.
`timescale 1ps/1ps
module link_source #(
    parameter CHIP     = 0,
    parameter START_PS = 2000000
) (
    input  wire        events_on,
    input  wire        time_known,
    input  wire [63:0] t0_ps,             // simulation time of the last T0 edge on the pin
    input  wire [35:0] late_ticks,        // event time lags the word's pin time by this much
    output reg         pad_clk,
    output reg  [7:0]  pad_data,
    output reg  [31:0] events_sent
);

    localparam [63:0] IDLE_WORD = 64'h0000_00FF_FFFF_00FF;
    localparam [31:0] SYNC      = 32'h1ACF_FC1D;

    // CRC-32C, word fed most significant bit first
    function [31:0] crc_next(input [31:0] crc_in, input [63:0] word);
        integer index;
        reg [31:0] crc;
        reg        feedback;
        begin
            crc = crc_in;
            for (index = 63; index >= 0; index = index - 1) begin
                feedback = crc[31] ^ word[index];
                crc = {crc[30:0], 1'b0};
                if (feedback) crc = crc ^ 32'h1EDC_6F41;
            end
            crc_next = crc;
        end
    endfunction

    // Ticks of 1.5625 ns since T0, taken at the word's last bit
    function [35:0] ticks_now(input [63:0] at_ps);
        reg [63:0] ticks;
        begin
            ticks = ((at_ps - t0_ps) * 2) / 3125;
            ticks_now = ticks[35:0] - late_ticks;
        end
    endfunction

    reg [63:0] word;
    reg [31:0] crc;
    reg [31:0] random_state;
    integer    slot;
    integer    block_word;
    integer    pair;
    integer    bit_ps;

    initial begin
        pad_clk = 1'b0;
        pad_data = 8'd0;
        events_sent = 32'd0;
        crc = 32'd0;
        block_word = 0;
        random_state = 32'h1234_5678 + CHIP;
        #(START_PS + 3000 * CHIP);

        // WORD STREAM
        // Half the payload words are events once the bench allows them, each at a random pixel.
        forever begin
            if (block_word == 255) begin
                word = {SYNC, crc};
                crc = 32'd0;
                block_word = 0;
            end else begin
                random_state = random_state * 32'd1664525 + 32'd1013904223;
                if (events_on && time_known && !random_state[31]) begin
                    word = {2'b01, 4'd0, random_state[21:11], random_state[10:0], ticks_now($time + 64'd16668)};
                    events_sent = events_sent + 32'd1;
                end else
                    word = IDLE_WORD;
                crc = crc_next(crc, word);
                block_word = block_word + 1;
            end

            // Bits alternate 2083 and 2084 ps, so a word takes 16,668 ps, 80 ppm slow. The clock edge
            // sits in the middle of each bit and rises on the first.
            for (slot = 0; slot < 8; slot = slot + 1) begin
                bit_ps = slot[0] ? 2084 : 2083;
                for (pair = 0; pair < 8; pair = pair + 1)
                    pad_data[pair] = word[8 * (7 - slot) + pair];
                #(bit_ps / 2);
                pad_clk = !slot[0];
                #(bit_ps - bit_ps / 2);
            end
        end
    end

endmodule
