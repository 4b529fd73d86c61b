// Board between the FPGA's SDRAM pins and the memory, with the pad and trace delays of one timing corner.
`timescale 1ps/1ps

module sdram_board #(
    parameter READ_FALLING_EDGE = 0,               // capture edge that sdram_io is built with
    parameter integer CAPTURE_SETUP = 310,         // IDDRX1F, ps
    parameter integer CAPTURE_HOLD  = 200
) (
    // FPGA SIDE
    input  wire        fpga_clock,                 // sdram_clk inside the FPGA
    input  wire        fpga_memory_clock,          // ODDRX1F of the memory clock
    input  wire [22:0] fpga_control,               // {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm}
    input  wire [31:0] fpga_dq_out,                // DQ ODDRX1F outputs ahead of the drivers
    input  wire        fpga_dq_enable,             // DQ output enable register
    inout  wire [31:0] fpga_dq,
    input  wire [6:0]  dq_taps,                    // DELAYF tap of the DQ inputs

    // MEMORY SIDE
    output logic        memory_clock,
    output logic [22:0] memory_control,
    inout  wire  [31:0] memory_dq,
    input  wire  [35:0] memory_drive,              // the model's DQ drivers, {byte enables, data}
    input  wire  [3:0]  memory_reading,            // bytes with a read element due at the next edge
    input  int          memory_access,             // tAC and tOH of the model, ps
    input  int          memory_hold
);

    // CORNER
    // +sdram_corner picks the figures of the I/O timing budget in the SDRAM unit note. The memory
    // clock moves by the duty cycle error and the other outputs by the pin skew, both in the sense
    // that narrows the read window at that corner. Read data come later at the slow corner and
    // earlier at the fast one.
    string corner = "slow";
    int    output_delay = 0;                       // ODDRX1F and LVCMOS33 output buffer
    int    enable_delay = 0;                       // DQ enable register to the pad
    int    input_delay = 0;                        // LVCMOS33 input buffer
    int    trace_delay = 0;                        // each way
    int    pin_skew = 0;                           // other outputs against the memory clock
    int    duty_error = 0;                         // memory clock, from the falling edge of sdram_clk
    real   tap_step = 25.0;                        // DELAYF, nominal
    int    tap_override = -1;                      // +sdram_dq_taps, loaded in place of DQ_DELAY_TAPS

    int    errors = 0;
    string message = "";

    task automatic report(input string text);
        message = {"sdram board: ", text};
        errors++;
    endtask

    initial begin
        void'($value$plusargs("sdram_corner=%s", corner));
        void'($value$plusargs("sdram_dq_taps=%d", tap_override));
        case (corner)
            "slow": begin
                output_delay = 2930; enable_delay = 8100; input_delay = 970; trace_delay = 600;
                pin_skew = 700; duty_error = 200; tap_step = 32.5;
            end
            "fast": begin
                output_delay = 1610; enable_delay = 3300; input_delay = 530; trace_delay = 300;
                pin_skew = -700; duty_error = -200; tap_step = 17.5;
            end
            "ideal": ;
            default: report($sformatf("unknown corner %0s, not slow, fast or ideal", corner));
        endcase
        if (tap_override > 127) report($sformatf("+sdram_dq_taps=%0d is outside 0 to 127", tap_override));
        $display("sdram board: %0s corner, DQ delay step %.1f ps%0s", corner, tap_step,
                 tap_override >= 0 ? $sformatf(", %0d taps loaded", tap_override) : "");
    end

    // DELAY LINES
    // Each change is launched as its own timed process, so that changes closer together than the
    // delay all arrive. Verilator takes the value of a delayed nonblocking assignment when it lands.
    logic [31:0] dq_at_memory = 32'd0;
    logic        enable_at_pads = 1'b0;            // FPGA drivers on at its own pads
    logic        enable_at_memory = 1'b0;
    logic [35:0] drive_at_fpga = 36'd0;            // the memory's data after the trace and input buffer
    logic [3:0]  memory_at_pads = 4'd0;            // the memory's drivers reach the FPGA pads

    task automatic send_clock(input logic value, input int delay);
        #(delay) memory_clock = value;
    endtask

    task automatic send_control(input logic [22:0] value, input int delay);
        #(delay) memory_control = value;
    endtask

    task automatic send_data(input logic [31:0] value, input int delay);
        #(delay) dq_at_memory = value;
    endtask

    task automatic send_enable(input logic value, input int pad_delay, input int delay);
        #(pad_delay) enable_at_pads = value;
        #(delay) enable_at_memory = value;
    endtask

    task automatic return_data(input logic [35:0] value, input int pad_delay, input int delay);
        #(pad_delay) memory_at_pads = value[35:32];
        #(delay) drive_at_fpga = value;
    endtask

    always begin
        fork send_clock(fpga_memory_clock, output_delay + trace_delay + duty_error); join_none
        @(fpga_memory_clock);
    end

    always begin
        fork send_control(fpga_control, output_delay + trace_delay + pin_skew); join_none
        @(fpga_control);
    end

    always begin
        fork send_data(fpga_dq_out, output_delay + trace_delay + pin_skew); join_none
        @(fpga_dq_out);
    end

    always begin
        fork send_enable(fpga_dq_enable, enable_delay, trace_delay); join_none
        @(fpga_dq_enable);
    end

    always begin
        fork return_data(memory_drive, trace_delay, input_delay); join_none
        @(memory_drive);
    end

    assign memory_dq = enable_at_memory ? dq_at_memory : 32'bz;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : fpga_byte
            assign fpga_dq[8*lane +: 8] = drive_at_fpga[32+lane] ? drive_at_fpga[8*lane +: 8] : 8'bzzzzzzzz;
        end
    endgenerate

    // BUS TURNAROUND
    always @(enable_at_memory or memory_drive[35:32])
        if (enable_at_memory && memory_drive[35:32] != 4'd0)
            report("bus contention at the memory pins, the FPGA drives DQ while the memory does");

    always @(enable_at_pads or memory_at_pads)
        if (enable_at_pads && memory_at_pads != 4'd0)
            report("bus contention at the FPGA pins, the memory's data arrives while the FPGA drives DQ");

    // READ WINDOW
    // A read element is valid at the memory pins from tAC after one edge to tOH after the next.
    // The model knows its next element only when its own edge process has run, so the window is
    // scheduled 1 ps after the edge. The window then travels the path of the data up to the
    // IDDRX1F: trace, input buffer and the DELAYF taps at this corner's step.
    logic valid_at_memory = 1'b0;
    logic valid_at_register = 1'b0;

    task automatic mark_memory(input logic value, input int delay);
        #(delay) valid_at_memory = value;
    endtask

    task automatic mark_register(input logic value, input int delay);
        #(delay) valid_at_register = value;
    endtask

    always @(posedge memory_clock) begin
        #1;
        fork
            mark_memory(1'b0, memory_hold - 1);
            mark_memory(memory_reading != 4'd0, memory_access - 1);
        join_none
    end

    always begin
        fork mark_register(valid_at_memory, trace_delay + input_delay + $rtoi(dq_taps * tap_step + 0.5)); join_none
        @(valid_at_memory);
    end

    // CAPTURE CHECK
    // Every element must meet exactly one capture edge with the IDDRX1F's setup and hold inside its
    // window. An element that meets none has been sampled outside it.
    time    element_start = 0;
    bit     element_seen = 1'b0;
    bit     element_taken = 1'b0;
    time    taken_at = 0;
    longint words_captured = 0;
    longint least_setup = -1;
    longint least_hold = -1;

    task automatic capture();
        longint setup;
        if (!valid_at_register) return;
        setup = $time - element_start;
        if (element_taken)
            report($sformatf("a second capture edge at %0t ps inside one read element", $time));
        if (setup < longint'(CAPTURE_SETUP))
            report($sformatf("DQ setup at the IDDRX1F is %0d ps before the capture edge at %0t ps, %0d ps needed",
                             setup, $time, CAPTURE_SETUP));
        if (least_setup < 0 || setup < least_setup) least_setup = setup;
        element_taken = 1'b1;
        taken_at      = $time;
        words_captured++;
    endtask

    generate
        if (READ_FALLING_EDGE != 0) begin : falling_capture
            always @(negedge fpga_clock) capture();
        end else begin : rising_capture
            always @(posedge fpga_clock) capture();
        end
    endgenerate

    always @(valid_at_register) begin
        if (valid_at_register) begin
            element_start = $time;
            element_seen  = 1'b1;
            element_taken = 1'b0;
        end else if (element_seen) begin
            if (!element_taken)
                report($sformatf("no capture edge inside the read element valid at the IDDRX1F from %0t to %0t ps",
                                 element_start, $time));
            else begin
                if ($time - taken_at < longint'(CAPTURE_HOLD))
                    report($sformatf("DQ hold at the IDDRX1F is %0d ps after the capture edge at %0t ps, %0d ps needed",
                                     $time - taken_at, taken_at, CAPTURE_HOLD));
                if (least_hold < 0 || $time - taken_at < least_hold) least_hold = $time - taken_at;
            end
        end
    end

    final
        if (words_captured == 0)
            $display("sdram board: %0s corner, %0d taps, no read words", corner, dq_taps);
        else
            $display("sdram board: %0s corner, %0d taps, %0d read words captured, least setup %0d ps, least hold %0d ps",
                     corner, dq_taps, words_captured, least_setup, least_hold);

endmodule
