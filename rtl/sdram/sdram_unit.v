// Frame store in the SDR SDRAM, with its crossings from the core and to the Ethernet unit.

// The reset nets are asserted asynchronously by reset_sync. The crossing blocks use them as
// asynchronous resets and the unit's own registers as synchronous ones, which is intended.
/* verilator lint_off SYNCASYNCNET */
module sdram_unit #(
    parameter STORE_LOG2       = 21,                 // store size in results
    parameter INIT_CYCLES      = 20000,              // 200 us of NOP at 100 MHz
    parameter REFRESH_CYCLES   = 750,
    parameter FRAME_TABLE_LOG2 = 9,
    parameter [31:0] FIRST_POSITION = 32'd0          // writer position after a reset, moved only by testbenches
) (
    input  wire         sdram_clk,
    input  wire         sdram_rst,
    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         eth_clk,
    input  wire         eth_rst,

    // RESULTS FROM THE MERGE
    input  wire         result_valid,
    input  wire [127:0] result_data,
    input  wire [15:0]  result_frame,
    input  wire [19:0]  result_position,
    output reg          count_result_dropped,

    // CORE STATUS AND COUNTERS
    input  wire         store_hold,
    output reg  [31:0]  store_write_position,
    output reg  [31:0]  store_oldest,
    output wire         store_ready,
    output wire         resend_busy,
    output reg          count_resend_accepted,
    output reg          count_resend_refused,
    output reg          count_resend_busy,
    output reg          count_resend_cut,
    output reg          count_refresh_late,

    // RESENDS WITH THE ETHERNET UNIT
    input  wire         resend_request_valid,
    output wire         resend_request_ready,
    input  wire [15:0]  resend_request_frame,
    input  wire [31:0]  resend_request_position,
    input  wire [31:0]  resend_request_count,
    output wire         resend_status_valid,
    input  wire         resend_status_ready,         // status delivered, for an accepted one its reply has left
    output wire [1:0]   resend_status,               // 0 accepted, 1 refused, 2 busy
    output wire         resend_valid,
    input  wire         resend_ready,
    output wire [165:0] resend_data,                 // {end, cut, frame, position, result}

    // SDRAM I/O REGISTERS
    output wire         command_cke,
    output wire [3:0]   command,                     // {cs_n, ras_n, cas_n, we_n}
    output wire [1:0]   bank,
    output wire [11:0]  address,
    output wire [3:0]   dqm,
    output wire [31:0]  write_data,
    output wire         write_enable,
    input  wire [31:0]  read_data
);

    localparam [31:0] STORE_RESULTS = 32'd1 << STORE_LOG2;

    // SDRAM DOMAIN LEVELS
    // alive is low exactly while the SDRAM side is in reset. It changes at the same edge as the
    // event toggles and ahead of the writer position, so the far sides can mask what a reset
    // does to those crossings.
    reg  alive;
    reg  ready;
    wire initialized;
    wire table_cleared;

    always @(posedge sdram_clk) begin
        if (sdram_rst) begin
            alive <= 1'b0;
            ready <= 1'b0;
        end else begin
            alive <= 1'b1;
            ready <= initialized && table_cleared;
        end
    end

    // CORE SIDE: RESULT INTAKE
    wire         ready_core;
    wire         alive_core;
    reg          intake_valid;
    reg          intake_hold;
    reg  [163:0] intake_data;                        // {frame, position, result}
    wire         result_fifo_ready;
    wire         intake_write = intake_valid && ready_core && !intake_hold;

    always @(posedge core_clk) begin
        intake_valid <= result_valid && !core_rst;
        intake_hold  <= store_hold;
        intake_data  <= {result_frame, result_position, result_data};
    end

    always @(posedge core_clk) begin
        if (core_rst)
            count_result_dropped <= 1'b0;
        else
            count_result_dropped <= intake_valid && !(intake_write && result_fifo_ready);
    end

    // The synchronizers toward the core are not reset with it, so that they show the SDRAM
    // side's state in the first cycle after a core reset.
    sync_bit ready_to_core (.clk(core_clk), .rst(1'b0), .d(ready), .q(ready_core));
    sync_bit alive_to_core (.clk(core_clk), .rst(1'b0), .d(alive), .q(alive_core));

    assign store_ready = ready_core;

    // RESULT CROSSING
    wire         fifo_valid;
    wire         fifo_ready;
    wire [163:0] fifo_data;
    wire         write_issue;

    // The crossing is reset with the first core reset only. A later core reset leaves the results
    // already taken to be written, and a result in the first cycle after it finds the crossing
    // ready instead of in the middle of its reset handshake.
    /* verilator lint_off PROCASSINIT */
    reg  core_started = 1'b0;
    /* verilator lint_on PROCASSINIT */
    wire result_fifo_rst;

    always @(posedge core_clk)
        if (!core_rst)
            core_started <= 1'b1;

    reset_sync result_fifo_reset (.clk(core_clk), .rst_in(core_rst && !core_started), .rst(result_fifo_rst));

    async_fifo #(.WIDTH(164), .DEPTH_LOG2(4)) result_fifo (
        .wr_clk   (core_clk),
        .wr_rst   (result_fifo_rst),
        .wr_valid (intake_write),
        .wr_ready (result_fifo_ready),
        .wr_data  (intake_data),
        .rd_clk   (sdram_clk),
        .rd_rst   (sdram_rst),
        .rd_valid (fifo_valid),
        .rd_ready (fifo_ready),
        .rd_data  (fifo_data)
    );

    wire hold_sdram;
    sync_bit hold_to_sdram (.clk(sdram_clk), .rst(sdram_rst), .d(store_hold), .q(hold_sdram));

    // WRITER
    wire [31:0] write_position;
    wire [20:0] write_index;
    wire [20:0] write_next_index;
    wire        segment_valid;
    wire [15:0] segment_frame;
    wire [19:0] segment_first;
    wire [31:0] segment_start;
    wire [20:0] segment_length;
    wire [FRAME_TABLE_LOG2-1:0] lookup_index;
    wire [88:0] lookup_entry;
    wire        freeze;
    wire        head_valid;
    wire [127:0] head_result;

    frame_writer #(.STORE_LOG2(STORE_LOG2), .FRAME_TABLE_LOG2(FRAME_TABLE_LOG2), .FIRST_POSITION(FIRST_POSITION))
    writer (
        .clk              (sdram_clk),
        .rst              (sdram_rst),
        .table_cleared    (table_cleared),
        .fifo_valid       (fifo_valid),
        .fifo_ready       (fifo_ready),
        .fifo_data        (fifo_data),
        .head_valid       (head_valid),
        .head_result      (head_result),
        .issue            (write_issue),
        .position         (write_position),
        .write_index      (write_index),
        .write_next_index (write_next_index),
        .segment_valid    (segment_valid),
        .segment_frame    (segment_frame),
        .segment_first    (segment_first),
        .segment_start    (segment_start),
        .segment_length   (segment_length),
        .lookup_index     (lookup_index),
        .lookup_entry     (lookup_entry)
    );

    // CONTROLLER
    wire         write_request = head_valid && ready && !hold_sdram && !freeze;
    wire         read_request;
    wire [20:0]  read_index;
    wire [20:0]  read_next_index;
    wire         read_issue;
    wire         read_result_valid;
    wire [127:0] read_result;
    wire         refresh_late;

    sdram_controller #(.INIT_CYCLES(INIT_CYCLES), .REFRESH_CYCLES(REFRESH_CYCLES)) controller (
        .clk               (sdram_clk),
        .rst               (sdram_rst),
        .initialized       (initialized),
        .refresh_late      (refresh_late),
        .write_request     (write_request),
        .write_index       (write_index),
        .write_next_index  (write_next_index),
        .write_result      (head_result),
        .write_issue       (write_issue),
        .read_request      (read_request),
        .read_index        (read_index),
        .read_next_index   (read_next_index),
        .read_issue        (read_issue),
        .read_result_valid (read_result_valid),
        .read_result       (read_result),
        .command_cke       (command_cke),
        .command           (command),
        .bank              (bank),
        .address           (address),
        .dqm               (dqm),
        .write_data        (write_data),
        .write_enable      (write_enable),
        .read_data         (read_data)
    );

    // READER
    wire         request_sdram;
    wire         commit_sdram;
    wire [2:0]   answer;
    wire         item_valid;
    wire         item_ready;
    wire [165:0] item;
    wire         running;
    wire         accepted_event;
    wire         refused_event;
    wire         busy_event;
    wire         cut_event;
    reg  [15:0]  request_frame;
    reg  [31:0]  request_position;
    reg  [31:0]  request_count;

    resend_reader #(.STORE_LOG2(STORE_LOG2), .FRAME_TABLE_LOG2(FRAME_TABLE_LOG2)) reader (
        .clk               (sdram_clk),
        .rst               (sdram_rst),
        .store_ready       (ready),
        .request           (request_sdram),
        .commit            (commit_sdram),
        .request_frame     (request_frame),
        .request_position  (request_position),
        .request_count     (request_count),
        .answer            (answer),
        .freeze            (freeze),
        .write_position    (write_position),
        .segment_valid     (segment_valid),
        .segment_frame     (segment_frame),
        .segment_first     (segment_first),
        .segment_start     (segment_start),
        .segment_length    (segment_length),
        .lookup_index      (lookup_index),
        .lookup_entry      (lookup_entry),
        .read_request      (read_request),
        .read_index        (read_index),
        .read_next_index   (read_next_index),
        .read_issue        (read_issue),
        .read_result_valid (read_result_valid),
        .read_result       (read_result),
        .item_valid        (item_valid),
        .item_ready        (item_ready),
        .item              (item),
        .running           (running),
        .accepted_event    (accepted_event),
        .refused_event     (refused_event),
        .busy_event        (busy_event),
        .cut_event         (cut_event)
    );

    // RESEND ITEM CROSSING
    async_fifo #(.WIDTH(166), .DEPTH_LOG2(4)) item_fifo (
        .wr_clk   (sdram_clk),
        .wr_rst   (sdram_rst),
        .wr_valid (item_valid),
        .wr_ready (item_ready),
        .wr_data  (item),
        .rd_clk   (eth_clk),
        .rd_rst   (eth_rst),
        .rd_valid (resend_valid),
        .rd_ready (resend_ready),
        .rd_data  (resend_data)
    );

    // WRITER POSITION TO THE CORE
    // The Gray code jumps to zero at a reset of the SDRAM side. The binary value takes one stage
    // more than alive, so a value sampled in that jump is replaced by zero before it is shown.
    reg  [31:0] position_gray;
    wire [31:0] position_core;

    always @(posedge sdram_clk)
        position_gray <= write_position ^ (write_position >> 1);

    gray_sync #(.WIDTH(32), .STAGES(2)) position_gray_sync (
        .clk        (core_clk),
        .rst        (1'b0),
        .gray_in    (position_gray),
        .gray_out   (),
        .binary_out (position_core)
    );

    // The store is full once 2^STORE_LOG2 results have been written since the SDRAM reset. The flag
    // stays set across the wrap of w, so the oldest position is w - 2^STORE_LOG2 modulo 2^32 from then
    // on. It keeps its value over a core reset, because the store keeps its contents.
    reg store_full;

    always @(posedge core_clk) begin
        if (!alive_core)
            store_full <= FIRST_POSITION >= STORE_RESULTS;
        else if (position_core >= STORE_RESULTS)
            store_full <= 1'b1;
    end

    always @(posedge core_clk) begin
        if (!alive_core) begin
            store_write_position <= 32'd0;
            store_oldest         <= 32'd0;
        end else begin
            store_write_position <= position_core;
            store_oldest         <= (store_full || position_core >= STORE_RESULTS) ? position_core - STORE_RESULTS
                                                                                  : 32'd0;
        end
    end

    sync_bit busy_to_core (.clk(core_clk), .rst(1'b0), .d(running), .q(resend_busy));

    // EVENT COUNTS TO THE CORE
    // Each event flips a toggle. A reset of the SDRAM side clears the toggles, and the change
    // that this makes is masked by alive on the core side. As above, the synchronizers are not
    // reset with the core, so a core reset never shows a stale toggle as an event.
    reg  [4:0] event_toggle;                         // {refresh late, cut, busy, refused, accepted}
    wire [4:0] event_sync;
    reg  [4:0] event_seen;
    reg  [4:0] event_last;

    always @(posedge sdram_clk) begin
        if (sdram_rst)
            event_toggle <= 5'd0;
        else
            event_toggle <= event_toggle ^ {refresh_late, cut_event, busy_event, refused_event, accepted_event};
    end

    genvar event_index;
    generate
        for (event_index = 0; event_index < 5; event_index = event_index + 1) begin : event_crossing
            sync_bit event_to_core (.clk(core_clk), .rst(1'b0), .d(event_toggle[event_index]),
                                    .q(event_sync[event_index]));
        end
    endgenerate

    always @(posedge core_clk) begin
        event_seen <= event_sync;
        event_last <= event_seen;
    end

    always @(posedge core_clk) begin
        if (core_rst || !alive_core)
            {count_refresh_late, count_resend_cut, count_resend_busy, count_resend_refused,
             count_resend_accepted} <= 5'd0;
        else
            {count_refresh_late, count_resend_cut, count_resend_busy, count_resend_refused,
             count_resend_accepted} <= event_seen ^ event_last;
    end

    // ETHERNET SIDE: REQUEST HANDSHAKE
    // One request at a time. Its fields are held while the level is high, and the SDRAM side
    // answers on one of three lines. A request that meets an SDRAM reset stays high and is
    // decided again after it, so every request gets exactly one status.
    //
    // An accepted request keeps its level high until the Ethernet unit takes the status, which it
    // does once the reply has left. The commit toggle flips in that same cycle and the level falls.
    // The store starts the resend only when it finds the toggle flipped after the fall, so an eth
    // reset before the reply has left drops the level without the flip and the resend never runs.
    localparam [2:0] ETH_IDLE    = 3'd0;
    localparam [2:0] ETH_RAISE   = 3'd1;
    localparam [2:0] ETH_WAIT    = 3'd2;
    localparam [2:0] ETH_STATUS  = 3'd3;
    localparam [2:0] ETH_RELEASE = 3'd4;

    wire       alive_eth;
    wire [2:0] answer_eth;
    reg  [2:0] eth_state;
    reg  [3:0] eth_settle;
    reg        request_level;
    reg        status_valid;
    reg  [1:0] status;

    // The toggle has only its power-up value and keeps it over an eth reset, so a reset can never
    // look like a commit. The store compares it with its own copy, never with a fixed value.
    /* verilator lint_off PROCASSINIT */
    reg        commit_toggle = 1'b0;
    /* verilator lint_on PROCASSINIT */

    sync_bit alive_to_eth (.clk(eth_clk), .rst(eth_rst), .d(alive), .q(alive_eth));
    sync_bit request_to_sdram (.clk(sdram_clk), .rst(sdram_rst), .d(request_level), .q(request_sdram));
    sync_bit commit_to_sdram (.clk(sdram_clk), .rst(sdram_rst), .d(commit_toggle), .q(commit_sdram));

    generate
        for (event_index = 0; event_index < 3; event_index = event_index + 1) begin : answer_crossing
            sync_bit answer_to_eth (.clk(eth_clk), .rst(eth_rst), .d(answer[event_index]),
                                    .q(answer_eth[event_index]));
        end
    endgenerate

    assign resend_request_ready = eth_state == ETH_IDLE && alive_eth && !eth_rst;
    assign resend_status_valid  = status_valid;
    assign resend_status        = status;

    wire delivered = eth_state == ETH_STATUS && resend_status_ready;

    always @(posedge eth_clk)
        if (!eth_rst && delivered && status == 2'd0 && request_level)
            commit_toggle <= !commit_toggle;

    always @(posedge eth_clk) begin
        if (eth_rst) begin
            eth_state     <= ETH_RELEASE;
            eth_settle    <= 4'd15;
            request_level <= 1'b0;
            status_valid  <= 1'b0;
            status        <= 2'd0;
        end else begin
            case (eth_state)
                ETH_IDLE:
                    if (resend_request_valid && resend_request_ready) begin
                        request_frame    <= resend_request_frame;
                        request_position <= resend_request_position;
                        request_count    <= resend_request_count;
                        eth_state        <= ETH_RAISE;
                    end
                ETH_RAISE: begin
                    request_level <= 1'b1;
                    eth_state     <= ETH_WAIT;
                end
                ETH_WAIT:
                    if (answer_eth != 3'b000) begin
                        status        <= answer_eth[0] ? 2'd0 : answer_eth[1] ? 2'd1 : 2'd2;
                        status_valid  <= 1'b1;
                        request_level <= answer_eth[0];
                        eth_state     <= ETH_STATUS;
                    end

                // An SDRAM reset has already dropped the accepted request, so its level falls at once
                // and the store does not decide it a second time.
                ETH_STATUS: begin
                    if (!alive_eth)
                        request_level <= 1'b0;
                    if (resend_status_ready) begin
                        status_valid  <= 1'b0;
                        request_level <= 1'b0;
                        eth_settle    <= 4'd3;
                        eth_state     <= ETH_RELEASE;
                    end
                end
                ETH_RELEASE:
                    if (eth_settle != 4'd0)
                        eth_settle <= eth_settle - 4'd1;
                    else if (answer_eth == 3'b000)
                        eth_state <= ETH_IDLE;
                default:
                    eth_state <= ETH_RELEASE;
            endcase
        end
    end

endmodule
/* verilator lint_on SYNCASYNCNET */
