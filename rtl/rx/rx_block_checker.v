// Block boundary search, block check, event marking and burst buffer control.
module rx_block_checker #(
    parameter signed [36:0] LATE_LIMIT  = 37'sd128000,
    parameter signed [36:0] EARLY_LIMIT = 37'sd640
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        command_valid,
    input  wire        command_search,  // 1 search for the boundary, 0 stay down
    input  wire        command_align,   // find the common shift, or with command_search a probe
    input  wire        align_valid,
    input  wire [7:0]  align_match,
    input  wire        in_valid,
    input  wire [63:0] in_word,
    input  wire [35:0] in_stamp,
    input  wire        in_crc_word,
    input  wire        in_full,
    output reg         fifo_valid,
    output reg  [65:0] fifo_data,       // {late, early, word}
    output reg         fifo_commit,
    output reg         fifo_rollback,
    input  wire        fifo_ready,
    output reg         report_valid,
    output reg  [75:0] report_data,     // {kind, status, first stamp, last stamp}
    output wire        locked
);

    localparam [63:0] IDLE = 64'h0000_00ff_ffff_00ff;

    localparam [1:0] MODE_DOWN   = 2'd0;
    localparam [1:0] MODE_SEARCH = 2'd1;
    localparam [1:0] MODE_LOCKED = 2'd2;
    localparam [1:0] MODE_ALIGN  = 2'd3;

    localparam [1:0] REPORT_BLOCK = 2'd0;
    localparam [1:0] REPORT_LOCK  = 2'd1;
    localparam [1:0] REPORT_FAIL  = 2'd2;

    localparam [1:0] BLOCK_GOOD     = 2'd0;
    localparam [1:0] BLOCK_CRC      = 2'd1;
    localparam [1:0] BLOCK_OVERFLOW = 2'd2;
    localparam [1:0] BLOCK_LOST     = 2'd3;

    localparam [1:0] LOCK_BOUNDARY  = 2'd0;
    localparam [1:0] LOCK_SHIFT     = 2'd1;

    // The first matches after a command come from words assembled with the
    // old offsets, so they are skipped. A sync word then shows within 256.
    localparam [9:0] ALIGN_SKIP  = 10'd4;
    localparam [9:0] ALIGN_WORDS = 10'd263;

    // STAGE A: DECODE AND LATENESS DIFFERENCE
    reg        valid_a;
    reg [63:0] word_a;
    reg [35:0] stamp_a;
    reg        crc_word_a;
    reg        full_a;
    reg [35:0] lateness_a;

    always @(posedge clk or posedge rst) begin
        if (rst)
            valid_a <= 1'b0;
        else
            valid_a <= in_valid && !command_valid;
    end

    always @(posedge clk) begin
        word_a     <= in_word;
        stamp_a    <= in_stamp;
        crc_word_a <= in_crc_word;
        full_a     <= in_full;
        lateness_a <= in_stamp - in_word[35:0];
    end

    wire is_event = word_a[63:62] == 2'b01;
    wire is_idle  = word_a == IDLE;
    wire late     = $signed({lateness_a[35], lateness_a}) > LATE_LIMIT;
    wire early    = $signed({lateness_a[35], lateness_a}) < EARLY_LIMIT;

    // STAGE B: BLOCK STATE
    reg [1:0]  mode;
    reg [9:0]  armed_words;         // words seen since the search started
    reg        first_seen;
    reg [8:0]  since_first;
    reg [7:0]  position;
    reg [35:0] first_stamp;
    reg [2:0]  failures;            // consecutive failed blocks
    reg        overflow;
    reg        probe;               // report the boundary and stay down

    assign locked = mode == MODE_LOCKED;

    // SHIFT SEARCH
    wire       align_found = armed_words >= ALIGN_SKIP && align_match != 8'd0;
    reg  [2:0] align_shift;

    always @(*) begin
        align_shift = 3'd0;
        for (int shift = 7; shift >= 0; shift = shift - 1)
            if (align_match[shift])
                align_shift = shift[2:0];
    end

    // REPORT AND BUFFER DATA
    // The data registers load on every word, only the valid pulses decide.
    wire [1:0] block_status = !crc_word_a ? (failures == 3'd3 ? BLOCK_LOST : BLOCK_CRC) :
                              overflow    ? BLOCK_OVERFLOW : BLOCK_GOOD;

    always @(posedge clk) begin
        if (mode == MODE_ALIGN) begin
            if (align_valid)
                report_data <= align_found ? {REPORT_LOCK, LOCK_SHIFT, 69'd0, align_shift} : {REPORT_FAIL, 2'd0, 72'd0};
        end else if (valid_a) begin
            fifo_data <= {is_event && late, is_event && early, word_a};
            if (mode == MODE_LOCKED)
                report_data <= {REPORT_BLOCK, block_status, first_stamp, stamp_a};
            else if (crc_word_a && first_seen)
                report_data <= {REPORT_LOCK, LOCK_BOUNDARY, 36'd0, stamp_a};
            else
                report_data <= {REPORT_FAIL, 2'd0, 72'd0};
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            mode          <= MODE_DOWN;
            armed_words   <= 10'd0;
            first_seen    <= 1'b0;
            since_first   <= 9'd0;
            position      <= 8'd0;
            first_stamp   <= 36'd0;
            failures      <= 3'd0;
            overflow      <= 1'b0;
            probe         <= 1'b0;
            fifo_valid    <= 1'b0;
            fifo_commit   <= 1'b0;
            fifo_rollback <= 1'b0;
            report_valid  <= 1'b0;
        end else begin
            fifo_valid    <= 1'b0;
            fifo_commit   <= 1'b0;
            fifo_rollback <= 1'b0;
            report_valid  <= 1'b0;

            if (fifo_valid && !fifo_ready)
                overflow <= 1'b1;

            if (command_valid) begin
                mode          <= command_search ? MODE_SEARCH : command_align ? MODE_ALIGN : MODE_DOWN;
                probe         <= command_search && command_align;
                armed_words   <= 10'd0;
                first_seen    <= 1'b0;
                since_first   <= 9'd0;
                fifo_rollback <= 1'b1;
            end else if (mode == MODE_ALIGN) begin
                if (align_valid) begin
                    armed_words <= armed_words + 10'd1;
                    if (align_found || armed_words == ALIGN_WORDS) begin
                        mode         <= MODE_DOWN;
                        report_valid <= 1'b1;
                    end
                end
            end else if (valid_a) begin
                case (mode)
                    MODE_SEARCH: begin
                        armed_words <= armed_words + 10'd1;
                        if (first_seen) begin
                            since_first <= since_first + 9'd1;
                            if (since_first == 9'd255) begin
                                report_valid <= 1'b1;
                                if (crc_word_a && probe)
                                    mode <= MODE_DOWN;
                                else if (crc_word_a) begin
                                    mode     <= MODE_LOCKED;
                                    position <= 8'd0;
                                    failures <= 3'd0;
                                end else
                                    mode <= MODE_DOWN;
                            end
                        end else if (crc_word_a && full_a) begin
                            first_seen  <= 1'b1;
                            since_first <= 9'd0;
                        end else if (armed_words == 10'd510) begin
                            mode         <= MODE_DOWN;
                            report_valid <= 1'b1;
                        end
                    end

                    MODE_LOCKED: begin
                        position <= position + 8'd1;
                        if (position == 8'd0) begin
                            first_stamp <= stamp_a;
                            overflow    <= 1'b0;
                        end
                        if (position != 8'd255)
                            fifo_valid <= is_event || !is_idle;
                        else begin
                            report_valid <= 1'b1;
                            if (!crc_word_a) begin
                                fifo_rollback <= 1'b1;
                                failures      <= failures + 3'd1;
                                if (failures == 3'd3)
                                    mode <= MODE_DOWN;
                            end else if (overflow)
                                fifo_rollback <= 1'b1;
                            else begin
                                fifo_commit <= 1'b1;
                                failures    <= 3'd0;
                            end
                        end
                    end

                    default: ;
                endcase
            end
        end
    end

endmodule
