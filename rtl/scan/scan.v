// Line markers to lane rings, closure in sequence order and per-lane taint lists.
module scan #(
    parameter CLOSURE_DELAY = 140800,   // W
    parameter TAINT_HOLD    = 185600,   // H
    parameter BUCKET_DELAY  = 384,
    parameter GLITCH_TICKS  = 128
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [35:0]  now,
    input  wire         time_valid,
    input  wire         acc_ready,

    // MARKERS
    input  wire         marker_valid,
    output wire         marker_ready,
    input  wire         marker_frame,
    input  wire [35:0]  marker_stamp,

    // CONFIGURATION
    input  wire [10:0]  n_cols,
    input  wire [10:0]  n_lines,
    input  wire [14:0]  dwell,
    input  wire [15:0]  offset,
    input  wire [24:0]  line_length,    // n_cols * dwell
    input  wire         enable,
    /* verilator lint_off SYMRSVDWORD */
    input  wire         abort,          // port name fixed by the unit boundary
    /* verilator lint_on SYMRSVDWORD */

    // LINKS
    input  wire [3:0]   taint_valid,
    input  wire [143:0] taint_start,
    input  wire [143:0] taint_end,
    input  wire [3:0]   link_up,

    // LANE RINGS
    output reg          bucket_write,
    output reg  [10:0]  bucket_address,
    output reg  [24:0]  bucket_data,
    output reg          line_write,
    output reg  [10:0]  line_address,
    output reg  [52:0]  line_data,

    // RETIREMENT
    output reg          retire_valid,
    output reg  [15:0]  retire_seq,
    output reg          position_valid,
    output reg  [15:0]  position_seq,
    output reg  [15:0]  position_frame,
    output reg  [19:0]  position_index,
    output reg  [9:0]   position_line,
    output reg  [9:0]   position_column,
    output reg  [3:0]   position_incomplete,

    // STATUS AND COUNTERS
    output reg          active,
    output reg          busy,
    output reg          count_retired,
    output reg          count_frame,
    output reg          count_abort,
    output reg          count_marker_ignored,
    output wire [3:0]   count_taint_merged
);

    localparam [35:0] CLOSURE   = CLOSURE_DELAY;
    localparam [35:0] HOLD_NEXT = TAINT_HOLD + 1;
    localparam [35:0] DUE_DELAY = BUCKET_DELAY;
    localparam [35:0] GLITCH    = GLITCH_TICKS;
    localparam [35:0] SETTLED   = 1024;         // longer than any marker latency
    localparam [35:0] RING_SPAN = 36'd262144;   // 2048 buckets of 128 ticks
    localparam [35:0] FAR_DELAY = DUE_DELAY + RING_SPAN;

    localparam [2:0] MP_IDLE   = 3'd0;
    localparam [2:0] MP_CHECK  = 3'd1;
    localparam [2:0] MP_ACT    = 3'd2;
    localparam [2:0] MP_DIVIDE = 3'd3;
    localparam [2:0] MP_FINAL  = 3'd4;
    localparam [2:0] MP_RING   = 3'd5;

    localparam [1:0] KIND_LINE  = 2'd0;
    localparam [1:0] KIND_FRAME = 2'd1;
    localparam [1:0] KIND_ABORT = 2'd2;

    // Only the sign of a time difference is wanted
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic negative(input [35:0] difference);
        negative = difference[35];
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // INPUT REGISTERS
    reg [35:0] now_q;
    reg [35:0] now_due;          // now - BUCKET_DELAY
    reg [35:0] now_far;          // now - BUCKET_DELAY - RING_SPAN
    reg [35:0] now_hold;         // now - H - 1
    reg [35:0] now_closed;       // now - W
    reg [35:0] last_good_now;
    reg [3:0]  link_up_q;

    always @(posedge clk) begin
        now_q     <= now;
        now_due   <= now - DUE_DELAY;
        now_far   <= now - FAR_DELAY;
        now_hold  <= now - HOLD_NEXT;
        now_closed <= now - CLOSURE;
        link_up_q <= link_up;
        if (time_valid)
            last_good_now <= now;
    end

    // TIME QUALIFIER
    // The time base counts as valid after four steady cycles, so a count that
    // jumped at T0 is never used before its valid flag caught up.
    reg [1:0] valid_run;
    reg       time_ok;
    wire      time_lost = time_ok && !time_valid;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            valid_run <= 2'd0;
            time_ok   <= 1'b0;
        end else if (!time_valid) begin
            valid_run <= 2'd0;
            time_ok   <= 1'b0;
        end else if (valid_run != 2'd3) begin
            valid_run <= valid_run + 2'd1;
        end else begin
            time_ok   <= 1'b1;
        end
    end

    // RING CLEAR AFTER RESET
    reg [11:0] clear_count;
    wire       clear_done = clear_count[11];

    always @(posedge clk or posedge rst) begin
        if (rst)
            clear_count <= 12'd0;
        else if (!clear_done)
            clear_count <= clear_count + 12'd1;
    end

    // ABORT REQUESTS
    reg        enable_q;
    reg        abort_pending;
    reg        abort_flush;
    reg [35:0] abort_time;
    wire       abort_request = abort || (enable_q && !enable);
    wire       abort_take;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            enable_q      <= 1'b0;
            abort_pending <= 1'b0;
            abort_flush   <= 1'b0;
            abort_time    <= 36'd0;
        end else begin
            enable_q <= enable;
            if (abort_take) begin
                abort_pending <= 1'b0;
                abort_flush   <= 1'b0;
            end
            if (time_lost) begin
                abort_pending <= 1'b1;
                abort_flush   <= 1'b1;
                if (!abort_pending || abort_take)
                    abort_time <= last_good_now;
            end else if (abort_request && (!abort_pending || abort_take)) begin
                abort_pending <= 1'b1;
                abort_time    <= now;
            end
        end
    end

    // LINE TABLE
    // Entry {first line of frame, opened columns, start[23:0]}. The start is
    // rebuilt from now on every read, which is exact while the line lies
    // within 2^23 ticks of now.
    (* no_rw_check *) reg [35:0] line_table [0:2047];
    reg         table_write;
    reg  [10:0] table_write_address;
    reg  [35:0] table_write_data;
    reg  [10:0] table_read_address;
    reg  [35:0] table_read_raw;

    always @(posedge clk) begin
        if (table_write)
            line_table[table_write_address] <= table_write_data;
        table_read_raw <= line_table[table_read_address];
    end

    // MARKER PROCESSING
    reg  [2:0]  mp_state;
    reg  [1:0]  mp_kind;
    reg         mp_flush;
    reg  [35:0] mp_marker;
    reg  [35:0] mp_start;        // S for a line, F + offset for a frame or abort

    reg         armed;
    reg         running;
    reg  [10:0] lines_started;
    reg         ended;
    reg  [15:0] line_count;
    reg  [31:0] next_base;
    reg  [35:0] previous_marker;
    reg         previous_known;

    reg  [10:0] last_index;
    reg  [35:0] last_start;
    reg  [35:0] last_end;        // S + line_length
    reg  [35:0] last_limit;      // S + line_length - dwell
    reg  [31:0] last_base;
    reg         last_first;

    reg  [10:0] target_index;
    reg  [25:0] target_start;
    reg  [31:0] target_base;
    reg         target_first;

    reg         decide_accept;
    reg         decide_ignore;
    reg         decide_drop;
    reg         decide_cut;
    reg         decide_zero;
    reg         decide_divide;
    reg  [24:0] decide_dividend;

    reg  [24:0] divide_remainder;
    reg  [23:0] divide_divisor;
    reg  [9:0]  divide_quotient;
    reg  [3:0]  divide_step;

    reg         flush_set;

    wire [10:0] final_columns = (decide_zero && mp_kind != KIND_LINE) ? 11'd0
                              : {1'b0, divide_quotient} + 11'd1;

    wire accept_markers = enable && clear_done && acc_ready && time_ok;

    assign marker_ready = !rst && (mp_state == MP_IDLE) && !abort_pending;
    assign abort_take   = (mp_state == MP_IDLE) && abort_pending;
    wire   marker_take  = marker_valid && marker_ready;

    wire [35:0] since_marker   = mp_marker - previous_marker - GLITCH;
    wire [35:0] past_end       = mp_start - last_end;
    wire [35:0] before_limit   = last_limit - mp_start;
    wire [35:0] from_start     = mp_start - last_start;
    wire [24:0] from_start_one = from_start[24:0] - 25'd1;
    wire        glitch         = previous_known && negative(since_marker);
    wire        room           = armed || (running && lines_started < n_lines);
    wire        frame_ended    = ended || !negative(past_end);
    wire        frame_cut      = running && (lines_started < n_lines || !frame_ended);

    wire [35:0] after_end_now  = now_q - last_end - SETTLED;
    wire [35:0] after_marker   = now_q - previous_marker - SETTLED;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            mp_state        <= MP_IDLE;
            mp_kind         <= KIND_LINE;
            mp_flush        <= 1'b0;
            mp_marker       <= 36'd0;
            mp_start        <= 36'd0;
            armed           <= 1'b0;
            running         <= 1'b0;
            lines_started   <= 11'd0;
            ended           <= 1'b0;
            line_count      <= 16'd0;
            next_base       <= 32'd0;
            previous_marker <= 36'd0;
            previous_known  <= 1'b0;
            last_index      <= 11'd0;
            last_start      <= 36'd0;
            last_end        <= 36'd0;
            last_limit      <= 36'd0;
            last_base       <= 32'd0;
            last_first      <= 1'b0;
            target_index    <= 11'd0;
            target_start    <= 26'd0;
            target_base     <= 32'd0;
            target_first    <= 1'b0;
            decide_accept   <= 1'b0;
            decide_ignore   <= 1'b0;
            decide_drop     <= 1'b0;
            decide_cut      <= 1'b0;
            decide_zero     <= 1'b0;
            decide_divide   <= 1'b0;
            decide_dividend <= 25'd0;
            divide_remainder <= 25'd0;
            divide_divisor  <= 24'd0;
            divide_quotient <= 10'd0;
            divide_step     <= 4'd0;
            flush_set       <= 1'b0;
            count_frame     <= 1'b0;
            count_abort     <= 1'b0;
            count_marker_ignored <= 1'b0;
        end else begin
            count_frame          <= 1'b0;
            count_abort          <= 1'b0;
            count_marker_ignored <= 1'b0;
            flush_set            <= 1'b0;

            // Sticky flags keep long idle times from wrapping the comparisons
            if (running && !negative(after_end_now))
                ended <= 1'b1;
            if (previous_known && !negative(after_marker))
                previous_known <= 1'b0;
            if (time_lost)
                previous_known <= 1'b0;

            case (mp_state)
                MP_IDLE: begin
                    if (abort_take) begin
                        mp_kind  <= KIND_ABORT;
                        mp_flush <= abort_flush;
                        mp_start <= abort_time + {20'd0, offset};
                        mp_state <= MP_CHECK;
                    end else if (marker_take) begin
                        mp_kind   <= marker_frame ? KIND_FRAME : KIND_LINE;
                        mp_flush  <= 1'b0;
                        mp_marker <= marker_stamp;
                        mp_start  <= marker_stamp + {20'd0, offset};
                        mp_state  <= MP_CHECK;
                    end
                end

                MP_CHECK: begin
                    decide_accept <= 1'b0;
                    decide_ignore <= 1'b0;
                    decide_drop   <= 1'b0;
                    decide_cut    <= 1'b0;
                    decide_zero   <= 1'b0;
                    decide_divide <= 1'b0;
                    if (mp_kind == KIND_LINE) begin
                        decide_accept   <= accept_markers && !glitch && room;
                        decide_ignore   <= accept_markers && (glitch || !room);
                        decide_divide   <= !armed && running && !negative(before_limit);
                        decide_dividend <= from_start_one;
                    end else begin
                        decide_drop     <= (mp_kind == KIND_FRAME) && !accept_markers;
                        decide_cut      <= frame_cut;
                        decide_zero     <= negative(from_start);
                        decide_divide   <= !negative(from_start) && negative(mp_start - last_limit);
                        decide_dividend <= from_start[24:0];
                    end
                    mp_state <= MP_ACT;
                end

                MP_ACT: begin
                    mp_state <= MP_IDLE;
                    if (mp_kind == KIND_LINE) begin
                        count_marker_ignored <= decide_ignore;
                        if (decide_accept) begin
                            target_index  <= last_index;
                            target_start  <= last_start[25:0];
                            target_base   <= last_base;
                            target_first  <= last_first;
                            last_index    <= line_count[10:0];
                            last_start    <= mp_start;
                            last_end      <= mp_start + {11'd0, line_length};
                            last_limit    <= mp_start + {11'd0, line_length} - {21'd0, dwell};
                            last_first    <= armed;
                            line_count    <= line_count + 16'd1;
                            lines_started <= armed ? 11'd1 : lines_started + 11'd1;
                            running       <= 1'b1;
                            armed         <= 1'b0;
                            ended         <= 1'b0;
                            previous_marker <= mp_marker;
                            previous_known  <= 1'b1;
                            count_frame   <= armed;
                            mp_state      <= decide_divide ? MP_DIVIDE : MP_RING;
                        end
                    end else if (!decide_drop) begin
                        target_index <= last_index;
                        target_start <= last_start[25:0];
                        target_base  <= last_base;
                        target_first <= last_first;
                        running       <= 1'b0;
                        armed         <= (mp_kind == KIND_FRAME);
                        lines_started <= 11'd0;
                        if (decide_cut) begin
                            count_abort <= 1'b1;
                            if (decide_zero) begin
                                mp_state <= MP_FINAL;
                            end else if (decide_divide) begin
                                mp_state <= MP_DIVIDE;
                            end else begin
                                flush_set <= mp_flush;
                            end
                        end else begin
                            flush_set <= mp_flush;
                        end
                    end
                    divide_remainder <= decide_dividend;
                    divide_divisor   <= {dwell, 9'd0};
                    divide_quotient  <= 10'd0;
                    divide_step      <= 4'd0;
                end

                MP_DIVIDE: begin
                    if (divide_remainder >= {1'b0, divide_divisor}) begin
                        divide_remainder <= divide_remainder - {1'b0, divide_divisor};
                        divide_quotient  <= {divide_quotient[8:0], 1'b1};
                    end else begin
                        divide_quotient  <= {divide_quotient[8:0], 1'b0};
                    end
                    divide_divisor <= divide_divisor >> 1;
                    divide_step    <= divide_step + 4'd1;
                    if (divide_step == 4'd9)
                        mp_state <= MP_FINAL;
                end

                MP_FINAL: begin
                    next_base <= target_base + {21'd0, final_columns};
                    if (mp_kind == KIND_LINE) begin
                        mp_state <= MP_RING;
                    end else begin
                        mp_state  <= MP_IDLE;
                        flush_set <= mp_flush;
                    end
                end

                MP_RING: begin
                    last_base <= next_base;
                    next_base <= next_base + {21'd0, n_cols};
                    mp_state  <= MP_IDLE;
                end

                default: mp_state <= MP_IDLE;
            endcase
        end
    end

    // TABLE AND LINE RING WRITES
    always @(*) begin
        table_write         = 1'b0;
        table_write_address = last_index;
        table_write_data    = {1'b0, n_cols, mp_start[23:0]};
        if (mp_state == MP_ACT && mp_kind == KIND_LINE && decide_accept) begin
            table_write         = 1'b1;
            table_write_address = line_count[10:0];
            table_write_data    = {armed, n_cols, mp_start[23:0]};
        end else if (mp_state == MP_FINAL) begin
            table_write         = 1'b1;
            table_write_address = target_index;
            table_write_data    = {target_first, final_columns, target_start[23:0]};
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            line_write   <= 1'b0;
            line_address <= 11'd0;
            line_data    <= 53'd0;
        end else if (!clear_done) begin
            line_write   <= 1'b1;
            line_address <= clear_count[10:0];
            line_data    <= 53'd0;
        end else if (mp_state == MP_FINAL) begin
            line_write   <= 1'b1;
            line_address <= target_index;
            line_data    <= {target_start, target_base[15:0], final_columns};
        end else if (mp_state == MP_RING) begin
            line_write   <= 1'b1;
            line_address <= last_index;
            line_data    <= {last_start[25:0], next_base[15:0], n_cols};
        end else begin
            line_write   <= 1'b0;
        end
    end

    // TABLE READ PORT
    // The bucket writer has priority. A write to the address being read in
    // the same cycle is bypassed, because the block RAM leaves that read
    // undefined.
    wire        bucket_fetch;
    wire [10:0] bucket_fetch_index;
    wire        sequence_fetch;
    wire [10:0] sequence_fetch_index;

    reg         fetch_bucket_1, fetch_sequence_1;
    reg         fetch_bucket_2, fetch_sequence_2;
    reg         fetch_bucket_3, fetch_sequence_3;
    reg         collide;
    reg  [35:0] collide_data;
    reg  [11:0] fetch_entry;
    reg  [35:0] fetch_reference;
    reg  [23:0] fetch_delta;
    reg  [35:0] fetch_start;
    reg         fetch_first;
    reg  [10:0] fetch_columns;

    wire        fetch_issue_bucket   = bucket_fetch;
    wire        fetch_issue_sequence = sequence_fetch && !bucket_fetch;
    wire [35:0] fetch_raw = collide ? collide_data : table_read_raw;

    always @(*) begin
        table_read_address = fetch_issue_bucket ? bucket_fetch_index : sequence_fetch_index;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            fetch_bucket_1   <= 1'b0;
            fetch_sequence_1 <= 1'b0;
            fetch_bucket_2   <= 1'b0;
            fetch_sequence_2 <= 1'b0;
            fetch_bucket_3   <= 1'b0;
            fetch_sequence_3 <= 1'b0;
        end else begin
            fetch_bucket_1   <= fetch_issue_bucket;
            fetch_sequence_1 <= fetch_issue_sequence;
            fetch_bucket_2   <= fetch_bucket_1;
            fetch_sequence_2 <= fetch_sequence_1;
            fetch_bucket_3   <= fetch_bucket_2;
            fetch_sequence_3 <= fetch_sequence_2;
        end
    end

    always @(posedge clk) begin
        collide      <= table_write && table_write_address == table_read_address;
        collide_data <= table_write_data;

        fetch_entry     <= fetch_raw[35:24];
        fetch_reference <= now_q;
        fetch_delta     <= now_q[23:0] - fetch_raw[23:0];

        fetch_start   <= fetch_reference - {{12{fetch_delta[23]}}, fetch_delta};
        fetch_first   <= fetch_entry[11];
        fetch_columns <= fetch_entry[10:0];
    end

    // BUCKET WRITER
    reg  [35:0] bucket_start;         // b
    reg         bucket_resync;
    reg  [35:0] head_start;           // marker at the FIFO head, plus offset
    reg  [35:0] head_early;           // head_start - 128
    reg         head_fresh;
    reg  [15:0] bucket_line;
    reg         bucket_line_known;
    reg  [35:0] bucket_line_end;
    reg         bucket_line_expired;
    reg  [15:0] bucket_next_index;
    reg         bucket_next_loaded;
    reg         bucket_next_pending;
    reg  [35:0] bucket_next_start;
    reg         time_ok_q;
    reg         clear_done_q;

    // Each range test below is split into sign tests of differences that run
    // in parallel. A zero or magnitude test behind a carry chain here kept the
    // writer's clock enables from meeting 120 MHz.
    wire        bucket_due       = !negative(now_due - bucket_start);
    wire        bucket_far       = bucket_due && !negative(now_far - bucket_start);
    wire [35:0] next_gap         = bucket_next_start - bucket_start;
    wire        next_started     = negative(next_gap) || negative(bucket_next_start + ~bucket_start);
    wire        next_inside      = next_gap[35:7] == 29'd0;
    wire        line_passed      = bucket_line_expired || !negative(bucket_start - bucket_line_end);
    wire        next_exists      = bucket_next_index != line_count;
    wire        head_blocks      = marker_valid && (!head_fresh || negative(head_start - bucket_start)
                                                    || negative(head_early - bucket_start));
    wire        process_blocks   = (mp_state == MP_CHECK || mp_state == MP_ACT) && mp_kind == KIND_LINE;
    wire        bucket_running   = clear_done && time_ok && !bucket_resync;
    wire        bucket_need_line = bucket_running && next_exists && !bucket_next_loaded;

    assign bucket_fetch       = bucket_need_line && !bucket_next_pending;
    assign bucket_fetch_index = bucket_next_index[10:0];

    wire bucket_advance = bucket_running && bucket_next_loaded && next_started;
    wire bucket_emit    = bucket_running && !bucket_need_line && !bucket_advance && bucket_due
                          && !bucket_far && !head_blocks && !process_blocks;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            bucket_start        <= 36'd0;
            bucket_resync       <= 1'b1;
            head_start          <= 36'd0;
            head_early          <= 36'd0;
            head_fresh          <= 1'b0;
            bucket_line         <= 16'd0;
            bucket_line_known   <= 1'b0;
            bucket_line_end     <= 36'd0;
            bucket_line_expired <= 1'b0;
            bucket_next_index   <= 16'd0;
            bucket_next_loaded  <= 1'b0;
            bucket_next_pending <= 1'b0;
            bucket_next_start   <= 36'd0;
            time_ok_q           <= 1'b0;
            clear_done_q        <= 1'b0;
        end else begin
            time_ok_q    <= time_ok;
            clear_done_q <= clear_done;

            // A marker is tested against the bucket from its second cycle at
            // the FIFO head on, and blocks the bucket writer until then.
            head_start <= marker_stamp + {20'd0, offset};
            head_early <= marker_stamp + {20'd0, offset} - 36'd128;
            head_fresh <= marker_valid && !marker_take;

            if (bucket_fetch)
                bucket_next_pending <= 1'b1;
            if (fetch_bucket_3) begin
                bucket_next_pending <= 1'b0;
                bucket_next_loaded  <= 1'b1;
                bucket_next_start   <= fetch_start;
            end

            // Resynchronize after reset, after the time base returns, and
            // after a jump of time past the whole ring
            if ((time_ok && !time_ok_q) || (clear_done && !clear_done_q) || (bucket_running && bucket_far)) begin
                bucket_resync <= 1'b1;
            end else if (bucket_resync && clear_done && time_ok && !bucket_next_pending && !fetch_bucket_3) begin
                bucket_resync       <= 1'b0;
                bucket_start        <= {now_due[35:7], 7'd0};
                bucket_line         <= line_count - 16'd1;
                bucket_line_known   <= 1'b0;
                bucket_next_index   <= line_count;
                bucket_next_loaded  <= 1'b0;
            end else if (bucket_advance) begin
                bucket_line         <= bucket_next_index;
                bucket_line_known   <= 1'b1;
                bucket_line_end     <= bucket_next_start + {11'd0, line_length};
                bucket_line_expired <= 1'b0;
                bucket_next_index   <= bucket_next_index + 16'd1;
                bucket_next_loaded  <= 1'b0;
            end else if (bucket_emit) begin
                bucket_start        <= bucket_start + 36'd128;
                bucket_line_expired <= line_passed;
            end
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            bucket_write   <= 1'b0;
            bucket_address <= 11'd0;
            bucket_data    <= 25'd0;
        end else if (!clear_done) begin
            bucket_write   <= 1'b1;
            bucket_address <= clear_count[10:0];
            bucket_data    <= 25'd0;
        end else begin
            bucket_write   <= bucket_emit;
            bucket_address <= bucket_start[17:7];
            bucket_data    <= {bucket_line_known && !line_passed, bucket_line,
                               bucket_next_loaded && next_inside,
                               (bucket_next_loaded && next_inside) ? bucket_next_start[6:0] : 7'd0};
        end
    end

    // CLOSURE SEQUENCER
    reg  [2:0]  slot;

    reg         current_valid;
    reg  [15:0] current_index;
    reg  [10:0] current_columns;
    reg  [10:0] current_column;
    reg  [35:0] current_end;     // end of the current position
    reg  [31:0] current_seq;
    reg  [15:0] current_frame;
    reg  [9:0]  current_line;
    reg  [19:0] current_line_base;
    reg  [19:0] current_position;
    reg         current_settled;
    reg         current_due_q;

    reg         next_valid;
    reg         next_pending;
    reg         next_loading;
    reg  [15:0] next_index;
    reg  [35:0] next_start;
    reg  [35:0] next_end;
    reg         next_first;
    reg  [10:0] next_columns;
    reg         next_snooped;

    reg         flush_armed;
    reg         flush_wait;      // time base lost, flush not yet set up
    reg  [15:0] flush_end;

    reg         candidate_valid;
    reg         candidate_flush;
    reg  [15:0] candidate_seq;
    reg  [35:0] candidate_start;
    reg  [35:0] candidate_end;
    reg  [15:0] candidate_frame;
    reg  [19:0] candidate_position;
    reg  [9:0]  candidate_line;
    reg  [9:0]  candidate_column;
    reg  [3:0]  candidate_taint;
    wire [3:0]  taint_meet;

    assign sequence_fetch       = !next_valid && !next_pending && !next_loading && (next_index != line_count);
    assign sequence_fetch_index = next_index[10:0];

    wire current_open  = current_valid && current_column < current_columns;
    // The retire decision is taken a cycle ahead of the slot, and dropped if
    // the current line changed in between.
    wire [15:0] flush_left = flush_end - current_index;
    reg         flush_line;
    reg         latch_ready;
    wire latch         = (slot == 3'd0) && latch_ready;
    wire switch_line   = !latch && (!current_valid || !current_open) && next_valid;
    wire write_current = table_write && table_write_address == current_index[10:0];
    wire write_next    = table_write && table_write_address == next_index[10:0];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            slot              <= 3'd0;
            current_valid     <= 1'b0;
            current_index     <= 16'd0;
            current_columns   <= 11'd0;
            current_column    <= 11'd0;
            current_end       <= 36'd0;
            current_seq       <= 32'd0;
            current_frame     <= 16'hFFFF;
            current_line      <= 10'd0;
            current_line_base <= 20'd0;
            current_position  <= 20'd0;
            current_settled   <= 1'b0;
            current_due_q     <= 1'b0;
            flush_line        <= 1'b0;
            latch_ready       <= 1'b0;
            next_valid        <= 1'b0;
            next_pending      <= 1'b0;
            next_loading      <= 1'b0;
            next_index        <= 16'd0;
            next_start        <= 36'd0;
            next_end          <= 36'd0;
            next_first        <= 1'b0;
            next_columns      <= 11'd0;
            next_snooped      <= 1'b0;
            flush_armed       <= 1'b0;
            flush_wait        <= 1'b0;
            flush_end         <= 16'd0;
        end else begin
            slot            <= slot + 3'd1;
            current_settled <= !latch && !switch_line;
            current_due_q   <= !negative(now_closed - current_end);
            flush_line      <= flush_armed && !flush_left[15] && flush_left != 16'd0;
            latch_ready     <= (slot == 3'd7) && current_open && current_settled && !switch_line
                               && ((current_due_q && time_ok && !flush_wait) || flush_line);

            // Prefetch of the next line
            // Column counts written after the read was issued win over the
            // fetched entry.
            if (sequence_fetch && !bucket_fetch) begin
                next_pending <= 1'b1;
                next_snooped <= write_next;
            end else if (write_next) begin
                next_snooped <= 1'b1;
            end
            if (fetch_sequence_3) begin
                next_pending <= 1'b0;
                next_loading <= 1'b1;
                next_start   <= fetch_start;
                next_first   <= fetch_first;
                if (!next_snooped && !write_next)
                    next_columns <= fetch_columns;
            end
            if (next_loading) begin
                next_end     <= next_start + {21'd0, dwell};
                next_loading <= 1'b0;
                next_valid   <= 1'b1;
            end
            if (write_next)
                next_columns <= table_write_data[34:24];

            // Column counts can still shrink while a line is current
            if (write_current && current_valid)
                current_columns <= table_write_data[34:24];

            if (switch_line) begin
                current_valid    <= 1'b1;
                current_index    <= next_index;
                current_columns  <= write_next ? table_write_data[34:24] : next_columns;
                current_column   <= 11'd0;
                current_end      <= next_end;
                next_valid       <= 1'b0;
                next_index       <= next_index + 16'd1;
                if (next_first) begin
                    current_frame     <= current_frame + 16'd1;
                    current_line      <= 10'd0;
                    current_line_base <= 20'd0;
                    current_position  <= 20'd0;
                end else begin
                    current_line      <= current_line + 10'd1;
                    current_line_base <= current_line_base + {9'd0, n_cols};
                    current_position  <= current_line_base + {9'd0, n_cols};
                end
                if (flush_armed && next_index == flush_end)
                    flush_armed <= 1'b0;
            end

            if (latch) begin
                current_column   <= current_column + 11'd1;
                current_end      <= current_end + {21'd0, dwell};
                current_seq      <= current_seq + 32'd1;
                current_position <= current_position + 20'd1;
            end

            if (time_lost)
                flush_wait <= 1'b1;
            if (flush_set) begin
                flush_armed <= 1'b1;
                flush_wait  <= 1'b0;
                flush_end   <= line_count;
            end
        end
    end

    // RETIREMENT
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            candidate_valid     <= 1'b0;
            candidate_flush     <= 1'b0;
            candidate_seq       <= 16'd0;
            candidate_start     <= 36'd0;
            candidate_end       <= 36'd0;
            candidate_frame     <= 16'd0;
            candidate_position  <= 20'd0;
            candidate_line      <= 10'd0;
            candidate_column    <= 10'd0;
            candidate_taint     <= 4'd0;
            retire_valid        <= 1'b0;
            retire_seq          <= 16'd0;
            position_valid      <= 1'b0;
            position_seq        <= 16'd0;
            position_frame      <= 16'd0;
            position_index      <= 20'd0;
            position_line       <= 10'd0;
            position_column     <= 10'd0;
            position_incomplete <= 4'd0;
            count_retired       <= 1'b0;
        end else begin
            retire_valid   <= 1'b0;
            position_valid <= 1'b0;
            count_retired  <= 1'b0;
            candidate_taint <= candidate_taint | taint_meet;

            if (slot == 3'd0) begin
                if (candidate_valid) begin
                    retire_valid        <= 1'b1;
                    retire_seq          <= candidate_seq;
                    position_valid      <= 1'b1;
                    position_seq        <= candidate_seq;
                    position_frame      <= candidate_frame;
                    position_index      <= candidate_position;
                    position_line       <= candidate_line;
                    position_column     <= candidate_column;
                    position_incomplete <= candidate_flush ? 4'hF
                                         : (candidate_taint | taint_meet | ~link_up_q);
                    count_retired       <= 1'b1;
                end
                candidate_valid    <= latch;
                candidate_flush    <= flush_line;
                candidate_seq      <= current_seq[15:0];
                candidate_start    <= current_end - {21'd0, dwell};
                candidate_end      <= current_end;
                candidate_frame    <= current_frame;
                candidate_position <= current_position;
                candidate_line     <= current_line;
                candidate_column   <= current_column[9:0];
                candidate_taint    <= 4'd0;
            end
        end
    end

    // TAINT LISTS
    // Each lane keeps eight windows in distributed RAM. The read port walks
    // the entries once every eight cycles, in step with the retire slots, to
    // drop old windows and to test the candidate position. The newest window
    // is also held in registers so that an overflow merges in one cycle.
    reg [2:0] slot_q;
    always @(posedge clk) slot_q <= slot;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : taint_list
            (* no_rw_check *) reg [71:0] windows [0:7];
            reg  [7:0]  present;
            reg  [2:0]  newest;
            reg  [35:0] newest_start;
            reg  [35:0] newest_end;
            reg         arrive;
            reg  [35:0] arrive_start;
            reg  [35:0] arrive_end;
            reg  [71:0] read_entry;
            reg         read_stale;
            reg         write;
            reg  [2:0]  write_address;
            reg  [71:0] write_data;
            reg  [2:0]  free_slot;
            reg         merged;

            wire [35:0] read_start = read_entry[71:36];
            wire [35:0] read_end   = read_entry[35:0];
            wire        read_valid = present[slot_q] && !read_stale;
            wire        drop       = read_valid && !negative(now_hold - read_end)
                                     && !(write && write_address == slot_q);
            wire        full       = &present;
            // A merged window keeps its oldest start, so the start of a list that stays full would
            // fall behind until its difference wraps. It is clipped to now - H - 1, before which no
            // unretired position can lie. Both starts are compared with that bound alongside the
            // choice between them, so only one carry chain sits in front of the list write.
            wire        arrive_older = negative(arrive_start - newest_start);
            wire        arrive_stale = negative(arrive_start - now_hold);
            wire        newest_stale = negative(newest_start - now_hold);
            wire        union_stale  = arrive_older ? arrive_stale : newest_stale;
            wire [35:0] union_start  = union_stale ? now_hold : arrive_older ? arrive_start : newest_start;
            wire [35:0] union_end    = negative(newest_end - arrive_end) ? arrive_end : newest_end;

            assign taint_meet[lane] = read_valid && candidate_valid
                                      && negative(read_start - candidate_end)
                                      && !negative(read_end - candidate_start);

            integer index;
            always @(*) begin
                free_slot = 3'd0;
                for (index = 7; index >= 0; index = index - 1)
                    if (!present[index])
                        free_slot = index[2:0];
            end

            always @(*) begin
                write         = arrive;
                write_address = full ? newest : free_slot;
                write_data    = full ? {union_start, union_end} : {arrive_start, arrive_end};
            end

            always @(posedge clk) begin
                if (write)
                    windows[write_address] <= write_data;
                read_entry <= windows[slot];
                read_stale <= write && write_address == slot;
            end

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    present      <= 8'd0;
                    newest       <= 3'd0;
                    newest_start <= 36'd0;
                    newest_end   <= 36'd0;
                    arrive       <= 1'b0;
                    arrive_start <= 36'd0;
                    arrive_end   <= 36'd0;
                    merged       <= 1'b0;
                end else begin
                    arrive       <= taint_valid[lane] && time_valid;
                    arrive_start <= taint_start[36*lane +: 36];
                    arrive_end   <= taint_end[36*lane +: 36];
                    merged       <= arrive && full;

                    if (drop)
                        present[slot_q] <= 1'b0;
                    if (write) begin
                        present[write_address] <= 1'b1;
                        newest       <= write_address;
                        newest_start <= write_data[71:36];
                        newest_end   <= write_data[35:0];
                    end
                    if (!time_valid)
                        present <= 8'd0;
                end
            end

            assign count_taint_merged[lane] = merged;
        end
    endgenerate

    // STATUS
    wire sequence_open = current_open || next_valid || next_pending || next_loading
                         || (next_index != line_count);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            active <= 1'b0;
            busy   <= 1'b1;
        end else begin
            active <= armed || (running && !(lines_started == n_lines && ended));
            busy   <= !clear_done || !acc_ready || enable || armed || running || abort_pending
                      || mp_state != MP_IDLE || sequence_open || candidate_valid;
        end
    end

endmodule
