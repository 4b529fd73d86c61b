// Training, retrain and link state of one detector link, run on core_clk.
module rx_train #(
    parameter        DEAD_CYCLES     = 64,
    parameter        MIN_EYE         = 19,      // narrowest eye with margin against drift at short taps
    parameter        SEARCH_STEPS    = 4,       // tap offsets searched either side of the stored taps
    parameter        SEARCH_STEP     = 2,       // taps between searched offsets
    parameter        POWERUP_PASSES  = 3,       // failed passes before the power-up training sweeps again
    parameter [35:0] WINDOW_BEFORE   = 36'd140800,
    parameter [35:0] RELOCK_BEFORE   = 36'd141440,
    parameter [35:0] BLOCK_BEFORE    = 36'd128000
) (
    input  wire        clk,
    input  wire        rst,               // power-up reset of the training state
    input  wire        core_rst,
    input  wire [35:0] now,
    input  wire        retrain_request,

    input  wire        report_valid,
    output wire        report_ready,
    input  wire [75:0] report_data,

    input  wire        rx_activity,       // synchronized, toggles while rx_clk runs
    input  wire        rx_locked,         // synchronized

    output reg         command_toggle,
    output reg         command_search,
    output reg         command_measure,
    output reg         command_align,
    output reg  [31:0] command_offsets,

    output reg         eclk_stop,
    output reg         clkdiv_rst,
    output reg  [7:0]  delay_loadn,
    output reg  [7:0]  delay_move,
    output wire [7:0]  delay_direction,
    output reg         rx_reset_request,

    output reg         link_up,
    output reg  [35:0] link_down_stamp,
    output reg  [35:0] link_up_stamp,
    output wire        taint_valid,
    output reg  [35:0] taint_start,
    output reg  [35:0] taint_end,
    output reg         count_crc_error,
    output reg         count_link_down,
    output reg         count_overflow
);

    localparam [1:0] REPORT_BLOCK   = 2'd0;
    localparam [1:0] REPORT_LOCK    = 2'd1;
    localparam [1:0] REPORT_FAIL    = 2'd2;
    localparam [1:0] REPORT_MEASURE = 2'd3;

    localparam [1:0] LOCK_BOUNDARY  = 2'd0;
    localparam [1:0] LOCK_SHIFT     = 2'd1;

    localparam [1:0] BLOCK_GOOD     = 2'd0;
    localparam [1:0] BLOCK_OVERFLOW = 2'd2;

    localparam [4:0] S_STOP          = 5'd0;
    localparam [4:0] S_DIVIDER       = 5'd1;
    localparam [4:0] S_CLOCK         = 5'd2;
    localparam [4:0] S_RELEASE       = 5'd3;
    localparam [4:0] S_SETTLE        = 5'd4;
    localparam [4:0] S_LOAD          = 5'd5;
    localparam [4:0] S_LOAD_GAP      = 5'd6;
    localparam [4:0] S_STEP_HIGH     = 5'd7;
    localparam [4:0] S_STEP_LOW      = 5'd8;
    localparam [4:0] S_MEASURE       = 5'd9;
    localparam [4:0] S_MEASURE_WAIT  = 5'd10;
    localparam [4:0] S_SWEEP_MOVE    = 5'd11;
    localparam [4:0] S_SWEEP_GAP     = 5'd12;
    localparam [4:0] S_SWEEP_DONE    = 5'd13;
    localparam [4:0] S_CANDIDATE     = 5'd14;
    localparam [4:0] S_SEARCH        = 5'd15;
    localparam [4:0] S_SEARCH_WAIT   = 5'd16;
    localparam [4:0] S_UP            = 5'd17;
    localparam [4:0] S_SWEEP_BASE    = 5'd18;
    localparam [4:0] S_SWEEP_APPLY   = 5'd19;
    localparam [4:0] S_ALIGN         = 5'd20;
    localparam [4:0] S_ALIGN_WAIT    = 5'd21;
    localparam [4:0] S_NEXT          = 5'd22;

    localparam [3:0] LAST_DELTA = 4'd2 * SEARCH_STEPS[3:0];

    // Taps only ever increase after a load, so the direction stays fixed.
    assign delay_direction = 8'h00;

    // DEAD CLOCK DETECTOR
    reg       activity_last;
    reg [7:0] quiet_cycles;
    wire      clock_dead = quiet_cycles >= DEAD_CYCLES[7:0];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            activity_last <= 1'b0;
            quiet_cycles  <= 8'd0;
        end else begin
            activity_last <= rx_activity;
            if (rx_activity != activity_last)
                quiet_cycles <= 8'd0;
            else if (!clock_dead)
                quiet_cycles <= quiet_cycles + 8'd1;
        end
    end

    // REPORTS
    // A report is registered before use. A bad block report is taken only
    // when the taint output is free, so its window can leave in the next cycle.
    wire        incoming_bad  = report_valid && report_data[75:74] == REPORT_BLOCK && report_data[73:72] != BLOCK_GOOD;
    reg         taint_busy;
    assign      report_ready  = !(incoming_bad && taint_busy);

    reg         report_take;
    reg  [75:0] report_held;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            report_take <= 1'b0;
            report_held <= 76'd0;
        end else begin
            report_take <= report_valid && report_ready;
            if (report_valid && report_ready)
                report_held <= report_data;
        end
    end

    wire [1:0]  report_kind   = report_held[75:74];
    wire [1:0]  report_status = report_held[73:72];
    wire [35:0] report_first  = report_held[71:36];
    wire [35:0] report_last   = report_held[35:0];
    wire        bad_block     = report_kind == REPORT_BLOCK && report_status != BLOCK_GOOD;

    // TRAINING STATE
    reg  [4:0]  state;
    reg  [4:0]  after_taps;          // state entered once the taps are loaded
    reg  [12:0] timer;
    reg  [2:0]  activity_edges;
    reg         full_training;
    reg         trained;             // locked once since the power-up reset
    reg         eyes_held;           // previous_half holds the eyes of the sweep before
    reg  [1:0]  failed_passes;
    reg  [6:0]  step;
    reg  [6:0]  sweep_tap;
    reg  [3:0]  delta_index;
    reg  signed [5:0] delta;
    reg  [2:0]  shift;
    reg         locked_seen;
    reg         final_try;           // the offset chosen from this pass's probes
    reg         probe_locked;        // some probe of this pass locked
    reg  signed [5:0] lock_low;      // lowest and highest offset that locked
    reg  signed [5:0] lock_high;

    reg  [6:0]  target_tap  [0:7];
    reg  [6:0]  stored_tap  [0:7];
    reg  [2:0]  base_offset [0:7];
    reg  [2:0]  relative_kept [0:7];
    reg  [2:0]  relative_min;
    reg  [2:0]  scan_pair;

    reg  [6:0]  run_start   [0:7];
    reg  [7:0]  run_length  [0:7];
    reg  [2:0]  run_rotation[0:7];
    reg  [6:0]  best_start  [0:7];
    reg  [7:0]  best_length [0:7];
    reg  [2:0]  best_rotation[0:7];
    reg  [6:0]  previous_half [0:7];  // half eye of each pair in the sweep before

    // CANDIDATE ARITHMETIC
    // Offsets run 0, +STEP, -STEP, +2 STEP, -2 STEP and so on, clamped to the
    // delay range. The offset steps in its own register beside delta_index,
    // so only one adder lies between it and the target taps.
    wire signed [5:0] delta_next = delta[5] || delta == 6'sd0 ? SEARCH_STEP[5:0] - delta : -delta;

    // PROBES
    // Once offset 0 has failed, the other offsets are only probed. A probe
    // that finds the boundary reports it and stays down, so no block is
    // accepted. The pass then tries one more offset, the middle of those
    // that locked, or the outer offset when they reach one end of the grid
    // only, because the eye may go on past it. Stopping at the first probe
    // that locks would leave a narrow eye at its edge after a drift.
    localparam signed [5:0] GRID_EDGE = SEARCH_STEP * SEARCH_STEPS;

    wire probing = delta_index != 4'd0 && !final_try;
    wire boundary_report = report_take && report_kind == REPORT_LOCK && report_status == LOCK_BOUNDARY
                           && state == S_SEARCH_WAIT;
    wire probe_lock = boundary_report && probing;

    // The range of locked offsets is registered first and judged in S_NEXT,
    // to keep its compares out of the state decision.
    wire signed [5:0] lock_middle = (lock_low + lock_high) >>> 1;
    wire signed [5:0] chosen      = lock_low == -GRID_EDGE && lock_high != GRID_EDGE ? -GRID_EDGE :
                                    lock_high == GRID_EDGE && lock_low != -GRID_EDGE ? GRID_EDGE :
                                    lock_middle;

    // Probes that lock on both sides of the stored taps end the pass early,
    // since the eye then still holds the stored taps with room either way.
    wire both_sides = probe_locked && lock_low < 6'sd0 && lock_high > 6'sd0;

    reg [8:0] shifted_tap;
    reg [6:0] delta_tap [0:7];
    reg [2:0] relative  [0:7];
    reg [7:0] eye_ok;
    reg [7:0] half_step;
    reg [7:0] sweeps_agree;          // half eyes of the last two sweeps within 3 taps

    always @(*) begin
        for (int pair = 0; pair < 8; pair = pair + 1) begin
            shifted_tap = {2'b00, stored_tap[pair]} + {{3{delta[5]}}, delta};
            if (shifted_tap[8])
                delta_tap[pair] = 7'd0;
            else if (shifted_tap[7])
                delta_tap[pair] = 7'd127;
            else
                delta_tap[pair] = shifted_tap[6:0];
            relative[pair] = best_rotation[pair] - best_rotation[0] + 3'd4;
            eye_ok[pair] = best_length[pair] >= MIN_EYE[7:0];
            half_step = {1'b0, best_length[pair][7:1]} - {1'b0, previous_half[pair]};
            sweeps_agree[pair] = half_step[7:2] == 6'd0 || (half_step[7:2] == 6'h3f && half_step[1:0] != 2'd0);
        end
    end

    // EYE CENTRES
    // A run that starts at tap 0 or lasts to tap 127 is cut by the delay
    // range, so its middle is not the centre of its eye. Its centre is set
    // half the widest whole run of any pair from its inner edge. The widest
    // run is found one pair per cycle in S_SWEEP_BASE, and the centres are
    // then set one pair per cycle in S_SWEEP_APPLY.
    reg  [7:0] eye_width;
    reg  [7:0] eye_larger_half;     // eye_width minus its lower half

    // One pair's run is registered with its cut flags. scan_pair runs one
    // pair ahead of pick_pair, so both states see a new pair every cycle.
    reg  [2:0] pick_pair;
    reg  [6:0] pick_start;
    reg  [7:0] pick_length;
    reg        pick_cut_low;
    reg        pick_cut_high;

    always @(posedge clk) begin
        pick_pair     <= scan_pair;
        pick_start    <= best_start[scan_pair];
        pick_length   <= best_length[scan_pair];
        pick_cut_low  <= best_start[scan_pair] == 7'd0;
        pick_cut_high <= {1'b0, best_start[scan_pair]} + best_length[scan_pair] == 8'd128;
    end

    wire [2:0] pick_relative = relative_kept[pick_pair];
    wire       pick_cut      = pick_cut_low || pick_cut_high;
    wire       pick_narrow   = eye_width > pick_length;
    wire [8:0] centre_low    = {1'b0, pick_length} - {1'b0, eye_larger_half};
    wire [8:0] centre_high   = {2'b00, pick_start} + {2'b00, eye_width[7:1]};
    reg  [6:0] centre;

    always @(*) begin
        if (pick_cut_low && !pick_cut_high && pick_narrow)
            centre = centre_low[8] ? 7'd0 : centre_low[7] ? 7'd127 : centre_low[6:0];
        else if (pick_cut_high && !pick_cut_low && pick_narrow)
            centre = centre_high[8:7] != 2'd0 ? 7'd127 : centre_high[6:0];
        else
            centre = pick_start + pick_length[7:1];
    end

    // Both checks are registered, so the sweep is judged in the second cycle
    // of S_SWEEP_DONE, after the last run update.
    reg sweep_eyes_ok;
    reg sweep_agrees;

    always @(posedge clk) begin
        sweep_eyes_ok <= &eye_ok;
        sweep_agrees  <= &sweeps_agree;
    end

    // Runs of one steady rotation per pair, kept while the sweep goes on.
    wire measure_report = report_take && report_kind == REPORT_MEASURE && state == S_MEASURE_WAIT;

    always @(posedge clk) begin
        if (state == S_LOAD && after_taps == S_MEASURE) begin
            for (int pair = 0; pair < 8; pair = pair + 1) begin
                run_length[pair]  <= 8'd0;
                best_length[pair] <= 8'd0;
            end
        end else if (measure_report) begin
            for (int pair = 0; pair < 8; pair = pair + 1) begin
                if (!report_held[4*pair+3])
                    run_length[pair] <= 8'd0;
                else if (run_length[pair] != 8'd0 && run_rotation[pair] == report_held[4*pair +: 3]) begin
                    run_length[pair] <= run_length[pair] + 8'd1;
                    if (run_length[pair] >= best_length[pair]) begin
                        best_length[pair]   <= run_length[pair] + 8'd1;
                        best_start[pair]    <= run_start[pair];
                        best_rotation[pair] <= run_rotation[pair];
                    end
                end else begin
                    run_length[pair]   <= 8'd1;
                    run_start[pair]    <= sweep_tap;
                    run_rotation[pair] <= report_held[4*pair +: 3];
                    if (best_length[pair] == 8'd0) begin
                        best_length[pair]   <= 8'd1;
                        best_start[pair]    <= sweep_tap;
                        best_rotation[pair] <= report_held[4*pair +: 3];
                    end
                end
            end
        end
    end

    // PENDING LINK WINDOWS
    reg        down_pending;
    reg [35:0] down_stamp_pending;
    reg        up_pending;
    reg [35:0] up_stamp_pending;
    reg        going_down;           // set in the cycle the link is declared down
    reg        going_up;
    reg        link_up_raise;          // from the taint output, the relock window has gone out

    // CONTROLLER
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state            <= S_STOP;
            after_taps       <= S_MEASURE;
            timer            <= 13'd0;
            activity_edges   <= 3'd0;
            full_training    <= 1'b1;
            trained          <= 1'b0;
            eyes_held        <= 1'b0;
            failed_passes    <= 2'd0;
            step             <= 7'd0;
            sweep_tap        <= 7'd0;
            delta_index      <= 4'd0;
            delta            <= 6'sd0;
            shift            <= 3'd0;
            locked_seen      <= 1'b0;
            final_try        <= 1'b0;
            probe_locked     <= 1'b0;
            lock_low         <= 6'sd0;
            lock_high        <= 6'sd0;
            command_toggle   <= 1'b0;
            command_search   <= 1'b0;
            command_measure  <= 1'b0;
            command_align    <= 1'b0;
            command_offsets  <= 32'd0;
            eclk_stop        <= 1'b1;
            clkdiv_rst       <= 1'b1;
            delay_loadn      <= 8'h00;
            delay_move       <= 8'h00;
            rx_reset_request <= 1'b1;
            link_up          <= 1'b0;
            link_down_stamp  <= 36'd0;
            link_up_stamp    <= 36'd0;
            going_down       <= 1'b0;
            going_up         <= 1'b0;
            relative_min     <= 3'd7;
            eye_width        <= 8'd0;
            eye_larger_half  <= 8'd0;
            scan_pair        <= 3'd0;
            for (int pair = 0; pair < 8; pair = pair + 1) begin
                target_tap[pair]    <= 7'd0;
                stored_tap[pair]    <= 7'd0;
                base_offset[pair]   <= 3'd0;
                relative_kept[pair] <= 3'd0;
                previous_half[pair] <= 7'd0;
            end
        end else begin
            timer      <= timer + 13'd1;
            going_down <= 1'b0;
            going_up   <= 1'b0;

            case (state)
                // CLOCK RESTART
                // The divider leaves reset while the edge clock is stopped, so
                // the divided clock and the IDDRX2F words start from the same
                // edge clock cycle once the stop is released.
                S_STOP: begin
                    eclk_stop        <= 1'b1;
                    clkdiv_rst       <= 1'b1;
                    rx_reset_request <= 1'b1;
                    delay_move       <= 8'h00;
                    delay_loadn      <= 8'hff;
                    if (timer == 13'd0) begin
                        command_toggle  <= ~command_toggle;
                        command_search  <= 1'b0;
                        command_measure <= 1'b0;
                        command_align   <= 1'b0;
                    end
                    if (timer == 13'd31) begin
                        state <= S_DIVIDER;
                        timer <= 13'd0;
                    end
                end

                S_DIVIDER: begin
                    clkdiv_rst <= 1'b0;
                    if (timer == 13'd31) begin
                        state <= S_CLOCK;
                        timer <= 13'd0;
                    end
                end

                S_CLOCK: begin
                    eclk_stop <= 1'b0;
                    if (timer == 13'd31) begin
                        state          <= S_RELEASE;
                        timer          <= 13'd0;
                        activity_edges <= 3'd0;
                    end
                end

                S_RELEASE: begin
                    rx_reset_request <= 1'b0;
                    if (rx_activity != activity_last && activity_edges != 3'd7)
                        activity_edges <= activity_edges + 3'd1;
                    if (activity_edges == 3'd4) begin
                        state <= S_SETTLE;
                        timer <= 13'd0;
                    end else if (timer == 13'd4095) begin
                        state <= S_STOP;
                        timer <= 13'd0;
                    end
                end

                S_SETTLE: begin
                    if (timer == 13'd127) begin
                        timer        <= 13'd0;
                        step         <= 7'd0;
                        delta_index  <= 4'd0;
                        delta        <= 6'sd0;
                        final_try    <= 1'b0;
                        probe_locked <= 1'b0;
                        state        <= S_LOAD;
                        if (full_training) begin
                            after_taps <= S_MEASURE;
                            sweep_tap  <= 7'd0;
                            for (int pair = 0; pair < 8; pair = pair + 1)
                                target_tap[pair] <= 7'd0;
                        end else begin
                            after_taps <= S_ALIGN;
                            for (int pair = 0; pair < 8; pair = pair + 1)
                                target_tap[pair] <= stored_tap[pair];
                        end
                    end
                end

                // TAP LOAD
                // A load returns every delay to tap 0, then each pair gets one
                // move per step until it reaches its target.
                S_LOAD: begin
                    delay_loadn <= 8'h00;
                    if (timer == 13'd3) begin
                        state <= S_LOAD_GAP;
                        timer <= 13'd0;
                        step  <= 7'd0;
                    end
                end

                S_LOAD_GAP: begin
                    delay_loadn <= 8'hff;
                    if (timer == 13'd3) begin
                        state <= S_STEP_HIGH;
                        timer <= 13'd0;
                    end
                end

                S_STEP_HIGH: begin
                    for (int pair = 0; pair < 8; pair = pair + 1)
                        delay_move[pair] <= step < target_tap[pair];
                    if (timer == 13'd1) begin
                        state <= S_STEP_LOW;
                        timer <= 13'd0;
                    end
                end

                S_STEP_LOW: begin
                    delay_move <= 8'h00;
                    if (timer == 13'd1) begin
                        timer <= 13'd0;
                        step  <= step + 7'd1;
                        if (step == 7'd126)
                            state <= after_taps;
                        else
                            state <= S_STEP_HIGH;
                    end
                end

                // POWER-UP SWEEP
                S_MEASURE: begin
                    if (timer == 13'd15) begin
                        command_toggle  <= ~command_toggle;
                        command_search  <= 1'b0;
                        command_measure <= 1'b1;
                        command_align   <= 1'b0;
                        state           <= S_MEASURE_WAIT;
                        timer           <= 13'd0;
                    end
                end

                S_MEASURE_WAIT: begin
                    if (measure_report) begin
                        timer <= 13'd0;
                        state <= sweep_tap == 7'd127 ? S_SWEEP_DONE : S_SWEEP_MOVE;
                    end else if (timer == 13'd2047 || clock_dead) begin
                        state <= S_STOP;
                        timer <= 13'd0;
                    end
                end

                S_SWEEP_MOVE: begin
                    delay_move <= 8'hff;
                    if (timer == 13'd1) begin
                        state <= S_SWEEP_GAP;
                        timer <= 13'd0;
                    end
                end

                S_SWEEP_GAP: begin
                    delay_move <= 8'h00;
                    if (timer == 13'd1) begin
                        sweep_tap <= sweep_tap + 7'd1;
                        state     <= S_MEASURE;
                        timer     <= 13'd0;
                    end
                end

                // A pair that comes back in the middle of a sweep shows only
                // part of its eye, so the sweep repeats until two in a row
                // agree on every eye width. Widths are compared, not centres,
                // because two eyes one bit apart can be equally long. A sweep
                // with any pair below MIN_EYE is refused and the training
                // starts again from the clock restart, with the link still down.
                S_SWEEP_DONE: begin
                    relative_min    <= 3'd7;
                    eye_width       <= 8'd0;
                    eye_larger_half <= 8'd0;
                    scan_pair       <= timer == 13'd1 ? 3'd1 : 3'd0;
                    if (timer == 13'd1) begin
                        timer     <= 13'd0;
                        eyes_held <= sweep_eyes_ok;
                        if (sweep_eyes_ok) begin
                            for (int pair = 0; pair < 8; pair = pair + 1) begin
                                previous_half[pair] <= best_length[pair][7:1];
                                relative_kept[pair] <= relative[pair];
                            end
                            if (eyes_held && sweep_agrees)
                                state <= S_SWEEP_BASE;
                            else begin
                                sweep_tap <= 7'd0;
                                state     <= S_LOAD;
                            end
                        end else
                            state <= S_STOP;
                    end
                end

                // Each pair's phase is taken within four bits of pair 0, then
                // all are moved down so the smallest offset is zero.

                S_SWEEP_BASE: begin
                    if (pick_relative < relative_min)
                        relative_min <= pick_relative;
                    if (!pick_cut && pick_length > eye_width) begin
                        eye_width       <= pick_length;
                        eye_larger_half <= pick_length - {1'b0, pick_length[7:1]};
                    end
                    scan_pair <= scan_pair + 3'd1;
                    if (pick_pair == 3'd7)
                        state <= S_SWEEP_APPLY;
                end

                S_SWEEP_APPLY: begin
                    base_offset[pick_pair] <= pick_relative - relative_min;
                    stored_tap[pick_pair]  <= centre;
                    scan_pair              <= scan_pair + 3'd1;
                    if (pick_pair == 3'd7) begin
                        full_training <= 1'b0;
                        failed_passes <= 2'd0;
                        state         <= S_CANDIDATE;
                    end
                end

                // CANDIDATE SEARCH
                // Every tap offset gets the common shift from the sync pattern
                // and then one boundary search at that shift. A pass without a
                // lock restarts the clocks and starts again. Only a power-up
                // training that never locked goes back to the sweep. The taps
                // that lock are not stored, so the stored centres cannot walk
                // away when a fault happens to clear during an outer offset.
                S_CANDIDATE: begin
                    for (int pair = 0; pair < 8; pair = pair + 1)
                        target_tap[pair] <= delta_tap[pair];
                    after_taps <= S_ALIGN;
                    state      <= S_LOAD;
                    timer      <= 13'd0;
                end

                S_ALIGN: begin
                    if (timer == 13'd15) begin
                        command_toggle  <= ~command_toggle;
                        command_search  <= 1'b0;
                        command_measure <= 1'b0;
                        command_align   <= 1'b1;
                        for (int pair = 0; pair < 8; pair = pair + 1)
                            command_offsets[4*pair +: 4] <= {1'b0, base_offset[pair]};
                        state <= S_ALIGN_WAIT;
                        timer <= 13'd0;
                    end
                end

                S_SEARCH: begin
                    if (timer == 13'd15) begin
                        command_toggle  <= ~command_toggle;
                        command_search  <= 1'b1;
                        command_measure <= 1'b0;
                        command_align   <= probing;  // with search set, a probe
                        for (int pair = 0; pair < 8; pair = pair + 1)
                            command_offsets[4*pair +: 4] <= {1'b0, base_offset[pair]} + {1'b0, shift};
                        state <= S_SEARCH_WAIT;
                        timer <= 13'd0;
                    end
                end

                S_ALIGN_WAIT, S_SEARCH_WAIT: begin
                    if (report_take && report_kind == REPORT_LOCK && report_status == LOCK_SHIFT
                            && state == S_ALIGN_WAIT) begin
                        shift <= report_held[2:0];
                        state <= S_SEARCH;
                        timer <= 13'd0;
                    end else if (boundary_report && !probing) begin
                        trained       <= 1'b1;
                        failed_passes <= 2'd0;
                        link_up_stamp <= report_last;
                        going_up      <= 1'b1;
                        locked_seen   <= 1'b0;
                        state         <= S_UP;
                        timer         <= 13'd0;
                    end else if (probe_lock || (report_take && report_kind == REPORT_FAIL)) begin
                        timer <= 13'd0;
                        state <= S_NEXT;
                        if (probe_lock) begin
                            probe_locked <= 1'b1;
                            if (!probe_locked || delta < lock_low)
                                lock_low <= delta;
                            if (!probe_locked || delta > lock_high)
                                lock_high <= delta;
                        end
                    end else if (timer == 13'd8191 || clock_dead) begin
                        state <= S_STOP;
                        timer <= 13'd0;
                    end
                end

                S_NEXT: begin
                    timer <= 13'd0;
                    if (!final_try && delta_index != LAST_DELTA && !both_sides) begin
                        delta_index <= delta_index + 4'd1;
                        delta       <= delta_next;
                        state       <= S_CANDIDATE;
                    end else if (!final_try && probe_locked) begin
                        final_try <= 1'b1;
                        delta     <= chosen;
                        state     <= S_CANDIDATE;
                    end else begin
                        if (!trained && failed_passes == POWERUP_PASSES[1:0] - 2'd1) begin
                            full_training <= 1'b1;
                            eyes_held     <= 1'b0;
                        end else
                            failed_passes <= failed_passes + 2'd1;
                        state <= S_STOP;
                    end
                end

                // LINK UP
                S_UP: begin
                    if (link_up_raise)
                        link_up <= 1'b1;
                    if (rx_locked)
                        locked_seen <= 1'b1;
                    if (clock_dead || retrain_request || (locked_seen && !rx_locked)) begin
                        link_up         <= 1'b0;
                        link_down_stamp <= now;
                        going_down      <= 1'b1;
                        state           <= S_STOP;
                        timer           <= 13'd0;
                    end
                end

                default: begin
                    state <= S_STOP;
                    timer <= 13'd0;
                end
            endcase
        end
    end

    // TAINT OUTPUT
    // At most one window every four cycles. Link windows go first and a bad
    // block report waits in the report FIFO meanwhile.
    reg [1:0] taint_gap;
    reg       taint_pulse;

    // The level rises only RAISE_DELAY cycles after the relock window has left, because the scan
    // unit needs one pass of its taint list to see a new window. A position that retires between
    // the two is then covered by the window, not missed by both.
    localparam [4:0] RAISE_DELAY = 5'd16;
    reg [4:0] raise_timer;
    reg       raise_armed;

    assign taint_valid = taint_pulse && !core_rst;

    always @(*) taint_busy = taint_gap != 2'd0 || down_pending || up_pending || going_down || going_up
                             || report_take;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            taint_gap          <= 2'd0;
            taint_pulse        <= 1'b0;
            taint_start        <= 36'd0;
            taint_end          <= 36'd0;
            down_pending       <= 1'b0;
            down_stamp_pending <= 36'd0;
            up_pending         <= 1'b0;
            up_stamp_pending   <= 36'd0;
            count_crc_error    <= 1'b0;
            count_link_down    <= 1'b0;
            count_overflow     <= 1'b0;
            raise_timer        <= 5'd0;
            raise_armed        <= 1'b0;
            link_up_raise      <= 1'b0;
        end else begin
            taint_pulse     <= 1'b0;
            link_up_raise   <= 1'b0;

            if (raise_armed) begin
                if (raise_timer == 5'd0) begin
                    raise_armed   <= 1'b0;
                    link_up_raise <= 1'b1;
                end else begin
                    raise_timer <= raise_timer - 5'd1;
                end
            end
            if (going_down)
                raise_armed <= 1'b0;
            count_crc_error <= 1'b0;
            count_overflow  <= 1'b0;
            count_link_down <= going_down;

            if (taint_gap != 2'd0)
                taint_gap <= taint_gap - 2'd1;

            if (going_down) begin
                down_pending       <= 1'b1;
                down_stamp_pending <= link_down_stamp;
            end
            if (going_up) begin
                up_pending       <= 1'b1;
                up_stamp_pending <= link_up_stamp;
            end

            if (taint_gap == 2'd0 && !(report_take && bad_block)) begin
                if (down_pending) begin
                    down_pending <= 1'b0;
                    taint_pulse  <= 1'b1;
                    taint_start  <= down_stamp_pending - WINDOW_BEFORE;
                    taint_end    <= down_stamp_pending;
                    taint_gap    <= 2'd3;
                end else if (up_pending) begin
                    up_pending  <= 1'b0;
                    taint_pulse <= 1'b1;
                    taint_start <= up_stamp_pending - RELOCK_BEFORE;
                    taint_end   <= up_stamp_pending;
                    taint_gap   <= 2'd3;
                    raise_armed <= 1'b1;
                    raise_timer <= RAISE_DELAY;
                end
            end

            if (report_take && bad_block) begin
                taint_pulse     <= 1'b1;
                taint_start     <= report_first - BLOCK_BEFORE;
                taint_end       <= report_last;
                taint_gap       <= 2'd3;
                count_overflow  <= report_status == BLOCK_OVERFLOW;
                count_crc_error <= report_status != BLOCK_OVERFLOW;
            end
        end
    end

endmodule
