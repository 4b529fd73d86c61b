// Accumulator bank: 2048 saturating position records, forwarded read-modify-write and retirement.
module acc_bank (
    input  wire               clk,
    input  wire               rst,

    // BINS FROM LANE
    input  wire               bin_valid,
    output wire               bin_ready,
    input  wire [15:0]        bin_seq,
    input  wire signed [21:0] bin_x,
    input  wire signed [21:0] bin_y,
    input  wire [4:0]         bin_ring,

    // RETIRE FROM SCAN
    input  wire               retire_valid,
    input  wire [15:0]        retire_seq,

    // RECORDS TO MERGE
    output reg                record_valid,
    output reg  [15:0]        record_seq,
    output reg  [15:0]        record_count,
    output reg  [31:0]        record_sum_x,
    output reg  [31:0]        record_sum_y,
    output reg  [13:0]        record_ring0,
    output reg  [13:0]        record_ring1,
    output reg  [13:0]        record_ring2,
    output reg  [13:0]        record_ring3,
    output reg  [13:0]        record_ring4,
    output reg                record_saturated,

    output reg                ready,                // low while the slots are cleared

    // COUNTER PULSES
    output reg                count_binned,
    output reg                count_closed,
    output reg                count_overrun
);

    // Record layout in memory: saturated, ring4 .. ring0, sum_y, sum_x, count.
    localparam WIDTH = 151;

    // A: WINDOW CHECK, RETIRE FIRST
    reg  [15:0] pointer;                            // oldest unretired sequence number
    reg         clearing;
    reg  [10:0] clear_slot;

    wire        retire_take = retire_valid && ready;
    assign      bin_ready   = ready && !retire_valid && !rst;
    wire        bin_take    = bin_valid && bin_ready;
    // Only the top five bits decide the window.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] distance    = bin_seq - pointer;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        closed      = distance[15];
    wire        overrun     = !distance[15] && distance[14:11] != 4'd0;
    wire        bin_enter   = bin_take && !closed && !overrun;

    always @(posedge clk) begin
        if (rst) begin
            pointer       <= 16'd0;
            count_binned  <= 1'b0;
            count_closed  <= 1'b0;
            count_overrun <= 1'b0;
        end else begin
            if (retire_take)
                pointer <= retire_seq + 16'd1;
            count_binned  <= bin_enter;
            count_closed  <= bin_take && closed;
            count_overrun <= bin_take && overrun;
        end
    end

    // CLEAR AFTER RESET
    always @(posedge clk) begin
        if (rst) begin
            clearing   <= 1'b1;
            clear_slot <= 11'd0;
            ready      <= 1'b0;
        end else begin
            if (clearing) begin
                clear_slot <= clear_slot + 11'd1;
                if (&clear_slot)
                    clearing <= 1'b0;
            end
            ready <= !clearing;
        end
    end

    // R1: READ ADDRESS
    reg         r1_valid, r1_retire;
    reg  [10:0] r1_slot;
    reg  [15:0] r1_seq;
    reg  [21:0] r1_x, r1_y;
    reg  [4:0]  r1_ring;

    always @(posedge clk) begin
        if (rst)
            r1_valid <= 1'b0;
        else
            r1_valid <= retire_take || bin_enter;
        r1_retire <= retire_take;
        r1_slot   <= retire_take ? retire_seq[10:0] : bin_seq[10:0];
        r1_seq    <= retire_seq;
        r1_x      <= bin_x;
        r1_y      <= bin_y;
        r1_ring   <= bin_ring;
    end

    // R2: MEMORY ARRAY, FORWARD SELECTION
    reg         r2_valid, r2_retire;
    reg  [10:0] r2_slot;
    reg  [15:0] r2_seq;
    reg  [21:0] r2_x, r2_y;
    reg  [4:0]  r2_ring;
    wire [WIDTH-1:0] r2_read;

    reg         m_valid, m_retire;
    reg  [10:0] m_slot;
    reg  [15:0] m_seq;
    reg  signed [21:0] m_x, m_y;
    reg  [4:0]  m_ring;
    reg  [WIDTH-1:0] m_fallback;       // forward from W+1 or W+2, else the read data

    // The select of the youngest forward drives every bit of the operand, so it is kept twice.
    // The copies differ only in their power-up value, which stops synthesis from merging them.
    /* verilator lint_off PROCASSINIT */
    reg         m_from_w_sums  = 1'b0;
    reg         m_from_w_other = 1'b1;
    /* verilator lint_on PROCASSINIT */

    reg         w_valid, w1_valid;
    reg  [10:0] w_slot, w1_slot;
    reg  [WIDTH-1:0] w_data, w1_data;

    always @(posedge clk) begin
        if (rst)
            r2_valid <= 1'b0;
        else
            r2_valid <= r1_valid;
        r2_retire <= r1_retire;
        r2_slot   <= r1_slot;
        r2_seq    <= r1_seq;
        r2_x      <= r1_x;
        r2_y      <= r1_y;
        r2_ring   <= r1_ring;
    end

    // M: MODIFY WITH FORWARDING
    // The read address was taken at the edge that wrote W+2, so the writes in
    // W, W+1 and W+2 are not in the read data. Only the forward from W closes
    // a loop within one cycle. The forwards from W+1 and W+2 are chosen one
    // stage early from the registers that move into W+1 and W+2, so M keeps a
    // single 2:1 mux in the loop.
    wire r2_from_w  = m_valid && m_slot == r2_slot;
    wire r2_from_w1 = w_valid && w_slot == r2_slot;
    wire r2_from_w2 = w1_valid && w1_slot == r2_slot;

    always @(posedge clk) begin
        if (rst) begin
            m_valid        <= 1'b0;
            m_from_w_sums  <= 1'b0;
            m_from_w_other <= 1'b0;
        end else begin
            m_valid        <= r2_valid;
            m_from_w_sums  <= r2_from_w;
            m_from_w_other <= r2_from_w;
        end
        m_retire   <= r2_retire;
        m_slot     <= r2_slot;
        m_seq      <= r2_seq;
        m_x        <= r2_x;
        m_y        <= r2_y;
        m_ring     <= r2_ring;
        m_fallback <= r2_from_w1 ? w_data : r2_from_w2 ? w1_data : r2_read;
    end

    wire [63:0]      operand_sums    = m_from_w_sums  ? w_data[79:16]  : m_fallback[79:16];
    wire [70:0]      operand_rings   = m_from_w_other ? w_data[150:80] : m_fallback[150:80];
    wire [15:0]      operand_count   = m_from_w_other ? w_data[15:0]   : m_fallback[15:0];
    wire [WIDTH-1:0] operand = {operand_rings, operand_sums, operand_count};

    wire [15:0] count   = operand[15:0];
    wire [31:0] sum_x   = operand[47:16];
    wire [31:0] sum_y   = operand[79:48];
    wire [13:0] ring0   = operand[93:80];
    wire [13:0] ring1   = operand[107:94];
    wire [13:0] ring2   = operand[121:108];
    wire [13:0] ring3   = operand[135:122];
    wire [13:0] ring4   = operand[149:136];
    wire        sticky  = operand[150];

    // Count and rings
    wire        count_full = &count;
    wire [15:0] count_next = count + {15'd0, !count_full};
    wire [4:0]  ring_full  = {&ring4, &ring3, &ring2, &ring1, &ring0};
    wire [4:0]  ring_step  = m_ring & ~ring_full;
    wire [13:0] ring0_next = ring0 + {13'd0, ring_step[0]};
    wire [13:0] ring1_next = ring1 + {13'd0, ring_step[1]};
    wire [13:0] ring2_next = ring2 + {13'd0, ring_step[2]};
    wire [13:0] ring3_next = ring3 + {13'd0, ring_step[3]};
    wire [13:0] ring4_next = ring4 + {13'd0, ring_step[4]};

    // Sums, saturating per event
    wire [32:0] wide_x     = {sum_x[31], sum_x} + {{11{m_x[21]}}, m_x};
    wire [32:0] wide_y     = {sum_y[31], sum_y} + {{11{m_y[21]}}, m_y};
    wire        x_high     = wide_x[32:31] == 2'b01;
    wire        x_low      = wide_x[32:31] == 2'b10;
    wire        y_high     = wide_y[32:31] == 2'b01;
    wire        y_low      = wide_y[32:31] == 2'b10;
    wire [31:0] sum_x_next = x_high ? 32'h7FFF_FFFF : x_low ? 32'h8000_0000 : wide_x[31:0];
    wire [31:0] sum_y_next = y_high ? 32'h7FFF_FFFF : y_low ? 32'h8000_0000 : wide_y[31:0];

    wire        sticky_next = sticky || count_full || x_high || x_low || y_high || y_low ||
                              (m_ring & ring_full) != 5'd0;

    wire [WIDTH-1:0] result = {sticky_next, ring4_next, ring3_next, ring2_next, ring1_next, ring0_next,
                               sum_y_next, sum_x_next, count_next};

    // A retire and a clear both write zero.
    wire        m_event = m_valid && !m_retire;

    // W: WRITE, W+1 AND W+2 HELD FOR FORWARDING
    always @(posedge clk) begin
        if (rst) begin
            w_valid  <= 1'b0;
            w1_valid <= 1'b0;
        end else begin
            w_valid  <= m_valid || clearing;
            w1_valid <= w_valid;
        end
        w_slot  <= clearing ? clear_slot : m_slot;
        w_data  <= m_event ? result : {WIDTH{1'b0}};
        w1_slot <= w_slot;
        w1_data <= w_data;
    end

    acc_ram #(.WIDTH(WIDTH), .DEPTH_LOG2(11)) ram (
        .clk(clk),
        .write(w_valid), .write_address(w_slot), .write_data(w_data),
        .read(r1_valid), .read_address(r1_slot), .read_data(r2_read)
    );

    // RECORD OUT
    always @(posedge clk) begin
        if (rst)
            record_valid <= 1'b0;
        else
            record_valid <= m_valid && m_retire;
        record_seq       <= m_seq;
        record_count     <= count;
        record_sum_x     <= sum_x;
        record_sum_y     <= sum_y;
        record_ring0     <= ring0;
        record_ring1     <= ring1;
        record_ring2     <= ring2;
        record_ring3     <= ring3;
        record_ring4     <= ring4;
        record_saturated <= sticky;
    end

endmodule
