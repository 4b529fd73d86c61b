// SDRAM pins through I/O registers, with the memory clock inverted so that it samples mid-bit.
module sdram_io #(
    parameter READ_FALLING_EDGE = 0,                 // 1 only for pins without delay, as in simulation
    parameter DQ_DELAY_TAPS     = 80                 // DELAYF taps on every DQ input
) (
    input  wire        clk,                          // sdram_clk
    input  wire        rst,
    input  wire        command_cke,
    input  wire [3:0]  command,                      // {cs_n, ras_n, cas_n, we_n}
    input  wire [1:0]  bank,
    input  wire [11:0] address,
    input  wire [3:0]  dqm,
    input  wire [31:0] write_data,
    input  wire        write_enable,
    output wire [31:0] read_data,                    // six cycles after a READ leaves the controller

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [11:0] sdram_a,
    output wire [3:0]  sdram_dqm,
    inout  wire [31:0] sdram_dq
);

    // CLOCK
    ODDRX1F clock_out (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sdram_clk));

    // COMMAND AND ADDRESS
    // Commands and write data pass a fabric register before the I/O registers, so that the DQ
    // drivers, whose enable comes from one fabric register routed to 32 pads, are on a cycle
    // before word 0 and stay on a cycle after word 3. In reset the pins show CKE low with
    // COMMAND INHIBIT and every byte masked. The memory then starts from its power-up sequence
    // again, and the mask drops the rest of a write burst that the reset cuts short.
    localparam [22:0] RESET_PINS = {1'b0, 4'b1111, 2'b00, 12'd0, 4'hF};

    // The power-up values keep the pins defined before the reset reaches these registers.
    /* verilator lint_off PROCASSINIT */
    reg  [22:0] outputs_staged      = RESET_PINS;
    reg         write_enable_staged = 1'b0;
    reg         data_drive          = 1'b0;
    /* verilator lint_on PROCASSINIT */
    reg  [31:0] write_staged;

    // The reset test is written so that an unknown reset in a four-state simulation also
    // gives the reset pins.
    always @(posedge clk) begin
        write_staged <= write_data;
        if (!rst) begin
            outputs_staged      <= {command_cke, command, bank, address, dqm};
            write_enable_staged <= write_enable;
            data_drive          <= write_enable || write_enable_staged;
        end else begin
            outputs_staged      <= RESET_PINS;
            write_enable_staged <= 1'b0;
            data_drive          <= 1'b0;
        end
    end

    wire [22:0] outputs_pin;
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 23; bit_index = bit_index + 1) begin : command_register
            ODDRX1F register (.SCLK(clk), .RST(1'b0), .D0(outputs_staged[bit_index]), .D1(outputs_staged[bit_index]),
                              .Q(outputs_pin[bit_index]));
        end
    endgenerate
    assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} = outputs_pin;

    // DATA AND READ CAPTURE
    // A READ leaves the controller in cycle k and the memory takes it at the falling edge in k+2.
    // Word 0 is valid at the pins from k+4.1 to k+4.75 cycles plus the round trip through the
    // pads and the board. With the board's delays the rising edge at k+5 falls in that window,
    // and the DELAYF taps centre it. With ideal pins only the falling edge at k+4.5 does. Both
    // choices put word 0 on read_data in cycle k+6.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] rise_sample;                         // one of the two is left open
    wire [31:0] fall_sample;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : data_register
            wire data_out;
            wire data_in;
            ODDRX1F write_register (.SCLK(clk), .RST(1'b0), .D0(write_staged[bit_index]), .D1(write_staged[bit_index]),
                                    .Q(data_out));
            assign sdram_dq[bit_index] = data_drive ? data_out : 1'bz;
            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DQ_DELAY_TAPS)) input_delay (
                .A(sdram_dq[bit_index]), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0),
                .Z(data_in), .CFLAG());
            IDDRX1F read_register (.D(data_in), .SCLK(clk), .RST(1'b0), .Q0(rise_sample[bit_index]),
                                   .Q1(fall_sample[bit_index]));
        end
    endgenerate

    generate
        if (READ_FALLING_EDGE != 0) begin : falling_capture
            reg [31:0] fall_delayed;
            always @(posedge clk)
                fall_delayed <= fall_sample;
            assign read_data = fall_delayed;
        end else begin : rising_capture
            assign read_data = rise_sample;
        end
    endgenerate

endmodule
