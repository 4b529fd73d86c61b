// Simulation model of the ECP5 dynamic input delay with a 128-tap counter.
`timescale 1ps/1ps

module DELAYF #(
    parameter DEL_MODE     = "USER_DEFINED",
    parameter DEL_VALUE    = 0,
    parameter TAP_DELAY_PS = 25            // simulation only, not a vendor parameter
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z,
    output wire CFLAG
);

    // PARAMETER CHECKS
    initial begin
        if (DEL_MODE != "USER_DEFINED")
            $fatal(1, "DELAYF %m: DEL_MODE %0s is not modelled, only USER_DEFINED", DEL_MODE);
        if (DEL_VALUE < 0 || DEL_VALUE > 127)
            $fatal(1, "DELAYF %m: DEL_VALUE %0d is outside 0 to 127", DEL_VALUE);
        if (TAP_DELAY_PS < 0)
            $fatal(1, "DELAYF %m: TAP_DELAY_PS %0d is negative", TAP_DELAY_PS);
    end

    // TAP COUNTER
    localparam [6:0] LOAD_VALUE = DEL_VALUE[6:0];

    reg [6:0] tap;
    reg       move_raised;                 // toggles when MOVE reaches 1
    reg       move_taken;                  // follows move_raised when a fall steps the tap
    real      tap_delay_ps;                // a testbench may set the step of its timing corner

    initial begin
        tap         = LOAD_VALUE;
        move_raised = 1'b0;
        move_taken  = 1'b0;
        tap_delay_ps = TAP_DELAY_PS;
    end

    // Only a fall from a real high steps the tap, so the unknown-to-low change at time zero
    // of a four-state simulation is not taken as a move.
    always @(posedge MOVE) begin
        if (MOVE === 1'b1)
            move_raised <= !move_raised;
    end

    // LOADN is level-sensitive and overrides MOVE. DIRECTION is sampled when MOVE falls.
    always @(negedge MOVE or negedge LOADN) begin
        if (!LOADN) begin
            tap        <= LOAD_VALUE;
            move_taken <= move_raised;
        end else if (move_taken != move_raised) begin
            move_taken <= move_raised;
            if (!DIRECTION && tap != 7'd127)
                tap <= tap + 7'd1;
            else if (DIRECTION && tap != 7'd0)
                tap <= tap - 7'd1;
        end
    end

    assign CFLAG = DIRECTION ? (tap == 7'd0) : (tap == 7'd127);

    // TRANSPORT DELAY
    // Every edge of A is launched as its own timed task, so edges closer together than the
    // delay all arrive. Verilator 5 ignores intra-assignment delays on nonblocking assignments.
    // The value at time zero is launched too, so Z is known even if A never changes.
    task automatic launch(input reg value, input integer delay);
        begin
            /* verilator lint_off ZERODLY */
            #(delay) Z = value;
            /* verilator lint_on ZERODLY */
        end
    endtask

    always begin
        fork
            launch(A, $rtoi(tap * tap_delay_ps + 0.5));
        join_none
        @(A);
    end

endmodule
