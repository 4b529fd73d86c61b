// Block RAM of the ECP5 in the modes that synth_ecp5 gives this design, for netlist simulation only.
`timescale 1ps/1ps
module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter GSR = "ENABLED";
    parameter INIT_DATA = "STATIC";
    parameter [319:0] INITVAL_00 = 320'h0;
    parameter [319:0] INITVAL_01 = 320'h0;
    parameter [319:0] INITVAL_02 = 320'h0;
    parameter [319:0] INITVAL_03 = 320'h0;
    parameter [319:0] INITVAL_04 = 320'h0;
    parameter [319:0] INITVAL_05 = 320'h0;
    parameter [319:0] INITVAL_06 = 320'h0;
    parameter [319:0] INITVAL_07 = 320'h0;
    parameter [319:0] INITVAL_08 = 320'h0;
    parameter [319:0] INITVAL_09 = 320'h0;
    parameter [319:0] INITVAL_0A = 320'h0;
    parameter [319:0] INITVAL_0B = 320'h0;
    parameter [319:0] INITVAL_0C = 320'h0;
    parameter [319:0] INITVAL_0D = 320'h0;
    parameter [319:0] INITVAL_0E = 320'h0;
    parameter [319:0] INITVAL_0F = 320'h0;
    parameter [319:0] INITVAL_10 = 320'h0;
    parameter [319:0] INITVAL_11 = 320'h0;
    parameter [319:0] INITVAL_12 = 320'h0;
    parameter [319:0] INITVAL_13 = 320'h0;
    parameter [319:0] INITVAL_14 = 320'h0;
    parameter [319:0] INITVAL_15 = 320'h0;
    parameter [319:0] INITVAL_16 = 320'h0;
    parameter [319:0] INITVAL_17 = 320'h0;
    parameter [319:0] INITVAL_18 = 320'h0;
    parameter [319:0] INITVAL_19 = 320'h0;
    parameter [319:0] INITVAL_1A = 320'h0;
    parameter [319:0] INITVAL_1B = 320'h0;
    parameter [319:0] INITVAL_1C = 320'h0;
    parameter [319:0] INITVAL_1D = 320'h0;
    parameter [319:0] INITVAL_1E = 320'h0;
    parameter [319:0] INITVAL_1F = 320'h0;
    parameter [319:0] INITVAL_20 = 320'h0;
    parameter [319:0] INITVAL_21 = 320'h0;
    parameter [319:0] INITVAL_22 = 320'h0;
    parameter [319:0] INITVAL_23 = 320'h0;
    parameter [319:0] INITVAL_24 = 320'h0;
    parameter [319:0] INITVAL_25 = 320'h0;
    parameter [319:0] INITVAL_26 = 320'h0;
    parameter [319:0] INITVAL_27 = 320'h0;
    parameter [319:0] INITVAL_28 = 320'h0;
    parameter [319:0] INITVAL_29 = 320'h0;
    parameter [319:0] INITVAL_2A = 320'h0;
    parameter [319:0] INITVAL_2B = 320'h0;
    parameter [319:0] INITVAL_2C = 320'h0;
    parameter [319:0] INITVAL_2D = 320'h0;
    parameter [319:0] INITVAL_2E = 320'h0;
    parameter [319:0] INITVAL_2F = 320'h0;
    parameter [319:0] INITVAL_30 = 320'h0;
    parameter [319:0] INITVAL_31 = 320'h0;
    parameter [319:0] INITVAL_32 = 320'h0;
    parameter [319:0] INITVAL_33 = 320'h0;
    parameter [319:0] INITVAL_34 = 320'h0;
    parameter [319:0] INITVAL_35 = 320'h0;
    parameter [319:0] INITVAL_36 = 320'h0;
    parameter [319:0] INITVAL_37 = 320'h0;
    parameter [319:0] INITVAL_38 = 320'h0;
    parameter [319:0] INITVAL_39 = 320'h0;
    parameter [319:0] INITVAL_3A = 320'h0;
    parameter [319:0] INITVAL_3B = 320'h0;
    parameter [319:0] INITVAL_3C = 320'h0;
    parameter [319:0] INITVAL_3D = 320'h0;
    parameter [319:0] INITVAL_3E = 320'h0;
    parameter [319:0] INITVAL_3F = 320'h0;

    // SUPPORTED MODES
    // Both ports of one width (9, 18, or 36 as a write port A and a read port B), no output register,
    // chip select decode 0 and clocks not inverted. Anything else stops the simulation.
    /* verilator lint_off WIDTHEXPAND */
    initial begin
        if (DATA_WIDTH_A != DATA_WIDTH_B || (DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18 && DATA_WIDTH_A != 36) ||
            REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000" ||
            CLKAMUX != "CLKA" || CLKBMUX != "CLKB" || (RESETMODE != "SYNC" && RESETMODE != "ASYNC"))
            $fatal(1, "DP16KD %m: mode not modelled (widths %0d and %0d)", DATA_WIDTH_A, DATA_WIDTH_B);
    end
    /* verilator lint_on WIDTHEXPAND */

    localparam WIDE = DATA_WIDTH_A == 36;

    wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        select_a = {CSA2, CSA1, CSA0} == 3'b000;
    wire        select_b = {CSB2, CSB1, CSB0} == 3'b000;

    // STORAGE
    // 2048 bytes of 9 bits. A word of 18 bits covers bytes 2w and 2w+1, a word of 36 bits bytes 4w to 4w+3,
    // lowest data bits in the lowest byte, as the INITVAL slots of 18 bits are laid out.
    reg [8:0] memory [0:2047];

    function [319:0] slice(input [7:0] index);
        case (index)
                8'h00: slice = INITVAL_00;
                8'h01: slice = INITVAL_01;
                8'h02: slice = INITVAL_02;
                8'h03: slice = INITVAL_03;
                8'h04: slice = INITVAL_04;
                8'h05: slice = INITVAL_05;
                8'h06: slice = INITVAL_06;
                8'h07: slice = INITVAL_07;
                8'h08: slice = INITVAL_08;
                8'h09: slice = INITVAL_09;
                8'h0A: slice = INITVAL_0A;
                8'h0B: slice = INITVAL_0B;
                8'h0C: slice = INITVAL_0C;
                8'h0D: slice = INITVAL_0D;
                8'h0E: slice = INITVAL_0E;
                8'h0F: slice = INITVAL_0F;
                8'h10: slice = INITVAL_10;
                8'h11: slice = INITVAL_11;
                8'h12: slice = INITVAL_12;
                8'h13: slice = INITVAL_13;
                8'h14: slice = INITVAL_14;
                8'h15: slice = INITVAL_15;
                8'h16: slice = INITVAL_16;
                8'h17: slice = INITVAL_17;
                8'h18: slice = INITVAL_18;
                8'h19: slice = INITVAL_19;
                8'h1A: slice = INITVAL_1A;
                8'h1B: slice = INITVAL_1B;
                8'h1C: slice = INITVAL_1C;
                8'h1D: slice = INITVAL_1D;
                8'h1E: slice = INITVAL_1E;
                8'h1F: slice = INITVAL_1F;
                8'h20: slice = INITVAL_20;
                8'h21: slice = INITVAL_21;
                8'h22: slice = INITVAL_22;
                8'h23: slice = INITVAL_23;
                8'h24: slice = INITVAL_24;
                8'h25: slice = INITVAL_25;
                8'h26: slice = INITVAL_26;
                8'h27: slice = INITVAL_27;
                8'h28: slice = INITVAL_28;
                8'h29: slice = INITVAL_29;
                8'h2A: slice = INITVAL_2A;
                8'h2B: slice = INITVAL_2B;
                8'h2C: slice = INITVAL_2C;
                8'h2D: slice = INITVAL_2D;
                8'h2E: slice = INITVAL_2E;
                8'h2F: slice = INITVAL_2F;
                8'h30: slice = INITVAL_30;
                8'h31: slice = INITVAL_31;
                8'h32: slice = INITVAL_32;
                8'h33: slice = INITVAL_33;
                8'h34: slice = INITVAL_34;
                8'h35: slice = INITVAL_35;
                8'h36: slice = INITVAL_36;
                8'h37: slice = INITVAL_37;
                8'h38: slice = INITVAL_38;
                8'h39: slice = INITVAL_39;
                8'h3A: slice = INITVAL_3A;
                8'h3B: slice = INITVAL_3B;
                8'h3C: slice = INITVAL_3C;
                8'h3D: slice = INITVAL_3D;
                8'h3E: slice = INITVAL_3E;
                8'h3F: slice = INITVAL_3F;
            default: slice = 320'h0;
        endcase
    endfunction

    integer word;
    reg [319:0] initial_slice;
    initial
        for (word = 0; word < 1024; word = word + 1) begin
            initial_slice = slice(word[11:4]);
            memory[2 * word]     = initial_slice[20 * (word % 16) +: 9];
            memory[2 * word + 1] = initial_slice[20 * (word % 16) + 9 +: 9];
        end

    // Byte addresses and byte enables of one access
    function [10:0] first_byte(input [13:0] address);
        case (DATA_WIDTH_A)
            9:       first_byte = address[13:3];
            18:      first_byte = {address[13:4], 1'b0};
            default: first_byte = {address[13:5], 2'b00};
        endcase
    endfunction

    function [35:0] read_word(input [10:0] base);
        case (DATA_WIDTH_A)
            9:       read_word = {27'd0, memory[base]};
            18:      read_word = {18'd0, memory[base + 11'd1], memory[base]};
            default: read_word = {memory[base + 11'd3], memory[base + 11'd2], memory[base + 11'd1], memory[base]};
        endcase
    endfunction

    // PORT A
    // In the 36-bit mode port A only writes, with DIA in the low and DIB in the high half and the byte
    // enables on ADA[3:0]. Otherwise the 18-bit mode takes its byte enables on ADA[1:0].
    reg  [17:0] out_a = 18'd0;
    reg  [17:0] out_b = 18'd0;
    reg  [17:0] out_wide = 18'd0;                  // low half of a 36-bit read on port B
    wire [10:0] base_a = first_byte(ada);
    wire [10:0] base_b = first_byte(adb);
    reg  [35:0] old_a;
    reg  [35:0] old_b;

    always @(posedge CLKA or posedge RSTA) begin
        if (RSTA && RESETMODE == "ASYNC")
            out_a <= 18'd0;
        else if (CLKA) begin
            old_a = read_word(base_a);
            if (CEA && select_a && WEA) begin
                if (WIDE) begin
                    if (ada[0]) memory[base_a]         <= dia[8:0];
                    if (ada[1]) memory[base_a + 11'd1] <= dia[17:9];
                    if (ada[2]) memory[base_a + 11'd2] <= dib[8:0];
                    if (ada[3]) memory[base_a + 11'd3] <= dib[17:9];
                end else if (DATA_WIDTH_A == 18) begin
                    if (ada[0]) memory[base_a]         <= dia[8:0];
                    if (ada[1]) memory[base_a + 11'd1] <= dia[17:9];
                end else
                    memory[base_a] <= dia[8:0];
            end
            if (!WIDE) begin
                if (RSTA)
                    out_a <= 18'd0;
                else if (CEA && select_a) begin
                    if (!WEA)
                        out_a <= old_a[17:0];
                    else if (WRITEMODE_A == "READBEFOREWRITE")
                        out_a <= old_a[17:0];
                    else if (WRITEMODE_A == "WRITETHROUGH")
                        out_a <= dia;
                end
            end
        end
    end

    // PORT B
    always @(posedge CLKB or posedge RSTB) begin
        if (RSTB && RESETMODE == "ASYNC") begin
            out_b    <= 18'd0;
            out_wide <= 18'd0;
        end else if (CLKB) begin
            old_b = read_word(base_b);
            if (!WIDE && CEB && select_b && WEB) begin
                if (DATA_WIDTH_B == 18) begin
                    if (adb[0]) memory[base_b]         <= dib[8:0];
                    if (adb[1]) memory[base_b + 11'd1] <= dib[17:9];
                end else
                    memory[base_b] <= dib[8:0];
            end
            if (RSTB) begin
                out_b    <= 18'd0;
                out_wide <= 18'd0;
            end else if (CEB && select_b) begin
                if (WIDE) begin
                    out_wide <= old_b[17:0];
                    out_b    <= old_b[35:18];
                end else if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
                    out_b <= old_b[17:0];
                else if (WRITEMODE_B == "WRITETHROUGH")
                    out_b <= dib;
            end
        end
    end

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? out_wide : out_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
