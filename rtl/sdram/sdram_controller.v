// SDR SDRAM controller of the frame store with four open rows and two clients.
module sdram_controller #(
    parameter INIT_CYCLES    = 20000,                // NOP cycles of the power-up wait
    parameter REFRESH_CYCLES = 750,                  // refresh request interval
    parameter BATCH_BURSTS   = 8                     // bursts of one client before the other's turn
) (
    input  wire         clk,
    input  wire         rst,

    output reg          initialized,
    output reg          refresh_late,                // pulse when an interval passes 781 cycles

    // WRITE CLIENT
    input  wire         write_request,
    input  wire [20:0]  write_index,
    input  wire [20:0]  write_next_index,
    input  wire [127:0] write_result,
    output reg          write_issue,                 // with the WRITE in the command register

    // READ CLIENT
    input  wire         read_request,
    input  wire [20:0]  read_index,
    input  wire [20:0]  read_next_index,
    output reg          read_issue,                  // with the READ in the command register
    output reg          read_result_valid,
    output reg  [127:0] read_result,

    // I/O REGISTERS
    output reg          command_cke,
    output reg  [3:0]   command,                     // {cs_n, ras_n, cas_n, we_n}
    output reg  [1:0]   bank,
    output reg  [11:0]  address,
    output reg  [3:0]   dqm,
    output reg  [31:0]  write_data,
    output reg          write_enable,
    input  wire [31:0]  read_data
);

    // TIMING IN CYCLES OF 10 NS
    localparam [2:0] T_RCD               = 3'd2;
    localparam [2:0] T_RP                = 3'd2;
    localparam [2:0] T_RAS               = 3'd5;
    localparam [2:0] T_RC                = 3'd7;
    localparam [2:0] T_RRD               = 3'd2;
    localparam [2:0] T_RFC               = 3'd7;
    localparam [2:0] T_MRD               = 3'd2;
    localparam [2:0] BURST               = 3'd4;
    localparam [2:0] COLUMN_TO_PRECHARGE = 3'd5;     // last write word plus tWR, or the whole read burst
    localparam [3:0] READ_TO_WRITE       = 4'd8;     // the memory has left DQ before we drive it
    localparam [9:0] REFRESH_LIMIT       = 10'd782;  // first interval above 7.8125 us
    localparam [9:0] REFRESH_DUE         = REFRESH_CYCLES;
    localparam       READ_LATENCY        = 6;        // READ in the command register to word 0 on read_data
    localparam [11:0] MODE_REGISTER      = 12'h022;  // burst length 4, sequential, CAS latency 2

    localparam [3:0] COMMAND_INHIBIT   = 4'b1111;
    localparam [3:0] COMMAND_NOP       = 4'b0111;
    localparam [3:0] COMMAND_ACTIVE    = 4'b0011;
    localparam [3:0] COMMAND_READ      = 4'b0101;
    localparam [3:0] COMMAND_WRITE     = 4'b0100;
    localparam [3:0] COMMAND_PRECHARGE = 4'b0010;
    localparam [3:0] COMMAND_REFRESH   = 4'b0001;
    localparam [3:0] COMMAND_MODE      = 4'b0000;

    localparam [2:0] STEP_WAIT      = 3'd0;
    localparam [2:0] STEP_PRECHARGE = 3'd1;
    localparam [2:0] STEP_REFRESH   = 3'd2;
    localparam [2:0] STEP_MODE      = 3'd3;
    localparam [2:0] STEP_MODE_WAIT = 3'd4;
    localparam [2:0] STEP_RUN       = 3'd5;

    localparam [2:0] DO_NOTHING       = 3'd0;
    localparam [2:0] DO_READ          = 3'd1;
    localparam [2:0] DO_WRITE         = 3'd2;
    localparam [2:0] DO_ACTIVATE      = 3'd3;
    localparam [2:0] DO_PRECHARGE     = 3'd4;
    localparam [2:0] DO_PRECHARGE_ALL = 3'd5;
    localparam [2:0] DO_REFRESH       = 3'd6;
    localparam [2:0] DO_MODE          = 3'd7;

    // BANK AND COMMAND STATE
    // Every timer counts cycles since the decision of its command and stops at 7, the longest
    // figure it serves.
    reg  [3:0]  bank_open;
    reg  [11:0] bank_row [0:3];
    reg  [2:0]  since_activate [0:3];
    reg  [2:0]  since_precharge [0:3];
    reg  [2:0]  since_column [0:3];
    reg  [2:0]  since_any_activate;
    reg  [2:0]  since_any_column;
    reg         last_column_read;
    reg  [2:0]  since_refresh;
    reg  [2:0]  since_mode;
    reg  [9:0]  refresh_timer;                       // cycles since the last REFRESH

    reg  [2:0]  step;
    reg  [19:0] delay;
    reg  [3:0]  refreshes_left;

    // PLAN
    // The decision reads registers only. Each flag is computed a cycle ahead from the state,
    // so its timer thresholds are one less than the figures. The state moves two edges after a
    // decision (the command register, then the state), and the clients move at the same edge,
    // so after a row command the decision waits two quiet cycles until the plan has caught up.
    // That costs no bandwidth, since PRECHARGE to ACTIVATE, ACTIVATE to READ or WRITE and
    // ACTIVATE to ACTIVATE all need two cycles anyway. After a READ or WRITE only the next READ,
    // WRITE, refresh and power-up commands wait, and row commands to its bank. A READ or WRITE
    // changes no row, so a row for the next burst can be opened between two bursts without
    // delaying either.
    wire [3:0] precharge_soon;
    wire [3:0] activate_soon;
    wire [3:0] rested_soon;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank_checks
            assign precharge_soon[b] = bank_open[b] && since_activate[b] >= T_RAS - 3'd1
                                       && since_column[b] >= COLUMN_TO_PRECHARGE - 3'd1;
            assign activate_soon[b]  = !bank_open[b] && since_precharge[b] >= T_RP - 3'd1
                                       && since_activate[b] >= T_RC - 3'd1
                                       && since_any_activate >= T_RRD - 3'd1 && since_refresh >= T_RFC - 3'd1;
            assign rested_soon[b]    = !bank_open[b] && since_precharge[b] >= T_RP - 3'd1;
        end
    endgenerate

    wire refresh_done_soon = since_refresh >= T_RFC - 3'd1;
    wire refresh_due_soon  = refresh_timer >= REFRESH_DUE - 10'd1;
    wire rested_all_soon   = &rested_soon && refresh_done_soon;

    // Power-up sequence and refresh. They take the bus whenever they plan a command, and a
    // refresh that waits for its banks to close holds every other command back.
    reg         owner_read;
    reg         plan_special;
    reg  [2:0]  plan_special_command;

    always @(posedge clk) begin
        plan_special         <= 1'b1;
        plan_special_command <= DO_NOTHING;
        case (step)
            STEP_PRECHARGE:
                if (refresh_done_soon)
                    plan_special_command <= DO_PRECHARGE_ALL;
            STEP_REFRESH:
                if (rested_all_soon)
                    plan_special_command <= DO_REFRESH;
            STEP_MODE:
                if (refresh_done_soon)
                    plan_special_command <= DO_MODE;
            STEP_RUN:
                if (!refresh_due_soon)
                    plan_special <= 1'b0;
                else if (bank_open != 4'd0) begin
                    if (&(precharge_soon | ~bank_open))
                        plan_special_command <= DO_PRECHARGE_ALL;
                end else if (rested_all_soon)
                    plan_special_command <= DO_REFRESH;
            default:
                plan_special_command <= DO_NOTHING;
        endcase
    end

    // Clients, 0 writes and 1 reads. The owner keeps the bus for BATCH_BURSTS bursts while the
    // other client waits, so that row changes and bus turnarounds are paid once per batch
    // instead of once per burst.
    wire        client_want [0:1];
    wire [20:0] client_index [0:1];
    wire [20:0] client_next [0:1];

    assign client_want[0]  = write_request;
    assign client_want[1]  = read_request;
    assign client_index[0] = write_index;
    assign client_index[1] = read_index;
    assign client_next[0]  = write_next_index;
    assign client_next[1]  = read_next_index;

    wire        column_ready [0:1];                  // READ or WRITE of the head may go
    wire        row_ready [0:1];                     // a row command for the head or the next burst
    wire [1:0]  row_bank [0:1];
    wire [11:0] row_address [0:1];
    wire        row_precharge [0:1];
    wire        lend_ready [0:1];                    // the head row command, when this client waits
    wire        head_precharge [0:1];

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : client_plan
            wire [1:0]  head_bank  = client_index[c][8:7];
            wire [11:0] head_row   = client_index[c][20:9];
            wire [1:0]  next_bank  = client_next[c][8:7];
            wire [11:0] next_row   = client_next[c][20:9];
            wire [3:0]  head_match;
            wire [3:0]  next_match;
            for (b = 0; b < 4; b = b + 1) begin : row_match
                assign head_match[b] = bank_open[b] && bank_row[b] == head_row;
                assign next_match[b] = bank_open[b] && bank_row[b] == next_row;
            end
            wire        head_hit   = head_match[head_bank];
            wire        next_hit   = next_match[next_bank];
            wire [3:0]  spacing    = (c == 0 && last_column_read) ? READ_TO_WRITE - 4'd1 : {1'b0, BURST} - 4'd1;
            wire        head_ready = client_want[c] && !head_hit
                                     && (precharge_soon[head_bank] || activate_soon[head_bank]);
            wire        next_ready = client_want[c] && next_bank != head_bank && !next_hit
                                     && (precharge_soon[next_bank] || activate_soon[next_bank]);

            // The other client's head is prepared while this one is served, but never in a
            // bank that this one uses now or next.
            wire [1:0]  peer_head_bank = client_index[1-c][8:7];
            wire [1:0]  peer_next_bank = client_next[1-c][8:7];
            wire        peer_clear     = head_bank != peer_head_bank
                                         && !(client_want[1-c] && head_bank == peer_next_bank);

            assign column_ready[c]   = client_want[c] && head_hit && since_activate[head_bank] >= T_RCD - 3'd1
                                       && {1'b0, since_any_column} >= spacing;
            assign row_ready[c]      = head_ready || next_ready;
            assign row_bank[c]       = head_ready ? head_bank : next_bank;
            assign row_address[c]    = head_ready ? head_row : next_row;
            assign row_precharge[c]  = head_ready ? bank_open[head_bank] : bank_open[next_bank];
            assign lend_ready[c]     = head_ready && peer_clear;
            assign head_precharge[c] = bank_open[head_bank];
        end
    endgenerate

    wire serve = owner_read ? (client_want[1] || !client_want[0]) : (client_want[1] && !client_want[0]);

    reg         plan_read;                           // the served client reads
    reg         plan_other_wants;
    reg         plan_column;
    reg  [1:0]  plan_column_bank;
    reg  [6:0]  plan_column_address;
    reg         plan_row;
    reg         plan_row_precharge;
    reg  [1:0]  plan_row_bank;
    reg  [11:0] plan_row_address;
    reg         plan_lend;
    reg         plan_lend_precharge;
    reg  [1:0]  plan_lend_bank;
    reg  [11:0] plan_lend_address;

    always @(posedge clk) begin
        plan_read           <= serve;
        plan_other_wants    <= client_want[!serve];
        plan_column         <= column_ready[serve];
        plan_column_bank    <= client_index[serve][8:7];
        plan_column_address <= client_index[serve][6:0];
        plan_row            <= row_ready[serve];
        plan_row_precharge  <= row_precharge[serve];
        plan_row_bank       <= row_bank[serve];
        plan_row_address    <= row_address[serve];
        plan_lend           <= lend_ready[!serve];
        plan_lend_precharge <= head_precharge[!serve];
        plan_lend_bank      <= client_index[!serve][8:7];
        plan_lend_address   <= client_index[!serve][20:9];
    end

    // DECISION
    reg  [3:0]  batch_count;
    reg  [1:0]  quiet;                               // no decision
    reg  [1:0]  quiet_column;                        // no READ, WRITE, refresh or power-up command
    reg  [2:0]  decision;
    reg  [1:0]  decision_bank;
    reg  [11:0] decision_address;
    reg  [1:0]  column_bank;                         // bank of the last READ or WRITE

    // A row command in the two cycles after a READ or WRITE comes from a plan that has not seen
    // it, so it must not touch that bank, whose precharge timer the plan still shows as old.
    wire        row_clear  = quiet_column == 2'd0 || plan_row_bank != column_bank;
    wire        lend_clear = quiet_column == 2'd0 || plan_lend_bank != column_bank;

    always @(*) begin
        decision         = DO_NOTHING;
        decision_bank    = plan_column_bank;
        decision_address = {3'b000, plan_column_address, 2'b00};
        if (quiet != 2'd0)
            decision = DO_NOTHING;
        else if (plan_special) begin
            if (quiet_column == 2'd0) begin
                decision         = plan_special_command;
                decision_bank    = 2'd0;
                decision_address = (plan_special_command == DO_MODE) ? MODE_REGISTER : 12'h400;
            end
        end else if (plan_column && quiet_column == 2'd0)
            decision = plan_read ? DO_READ : DO_WRITE;
        else if (plan_row && row_clear) begin
            decision         = plan_row_precharge ? DO_PRECHARGE : DO_ACTIVATE;
            decision_bank    = plan_row_bank;
            decision_address = plan_row_precharge ? 12'd0 : plan_row_address;
        end else if (plan_lend && lend_clear) begin
            decision         = plan_lend_precharge ? DO_PRECHARGE : DO_ACTIVATE;
            decision_bank    = plan_lend_bank;
            decision_address = plan_lend_precharge ? 12'd0 : plan_lend_address;
        end
    end

    // COMMAND REGISTERS
    reg  [2:0]  decided;                             // the decision of the last cycle
    reg  [1:0]  decided_bank;
    reg  [11:0] decided_row;
    reg         decided_read;

    always @(posedge clk) begin
        decided      <= rst ? DO_NOTHING : decision;
        decided_bank <= decision_bank;
        decided_row  <= decision_address;
        decided_read <= plan_read;
        write_issue  <= !rst && decision == DO_WRITE;
        read_issue   <= !rst && decision == DO_READ;
    end

    always @(posedge clk) begin
        if (rst) begin
            quiet        <= 2'd0;
            quiet_column <= 2'd0;
        end else if (decision == DO_READ || decision == DO_WRITE) begin
            quiet_column <= 2'd2;
            column_bank  <= decision_bank;
        end else if (decision != DO_NOTHING) begin
            quiet        <= 2'd2;
            quiet_column <= 2'd2;
        end else begin
            if (quiet != 2'd0)
                quiet <= quiet - 2'd1;
            if (quiet_column != 2'd0)
                quiet_column <= quiet_column - 2'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            command_cke <= 1'b1;
            command     <= COMMAND_INHIBIT;
            dqm         <= 4'hF;
        end else begin
            command_cke <= 1'b1;
            if (initialized)
                dqm <= 4'h0;
            case (decision)
                DO_READ:          command <= COMMAND_READ;
                DO_WRITE:         command <= COMMAND_WRITE;
                DO_ACTIVATE:      command <= COMMAND_ACTIVE;
                DO_PRECHARGE:     command <= COMMAND_PRECHARGE;
                DO_PRECHARGE_ALL: command <= COMMAND_PRECHARGE;
                DO_REFRESH:       command <= COMMAND_REFRESH;
                DO_MODE:          command <= COMMAND_MODE;
                default:          command <= COMMAND_NOP;
            endcase
        end
    end

    // Bank and address matter only with a command, and the I/O registers show neither in reset.
    always @(posedge clk) begin
        bank    <= decision_bank;
        address <= decision_address;
    end

    // STATE AND TIMERS
    // The state takes the decision a cycle late, so a timer restarts at two to count from the
    // decision.
    integer index;
    always @(posedge clk) begin
        for (index = 0; index < 4; index = index + 1) begin
            if (since_activate[index] != 3'd7)
                since_activate[index] <= since_activate[index] + 3'd1;
            if (since_precharge[index] != 3'd7)
                since_precharge[index] <= since_precharge[index] + 3'd1;
            if (since_column[index] != 3'd7)
                since_column[index] <= since_column[index] + 3'd1;
        end
        if (since_any_activate != 3'd7)
            since_any_activate <= since_any_activate + 3'd1;
        if (since_any_column != 3'd7)
            since_any_column <= since_any_column + 3'd1;
        if (since_refresh != 3'd7)
            since_refresh <= since_refresh + 3'd1;
        if (since_mode != 3'd7)
            since_mode <= since_mode + 3'd1;
        if (refresh_timer != 10'd1023)
            refresh_timer <= refresh_timer + 10'd1;

        case (decided)
            DO_READ, DO_WRITE: begin
                since_column[decided_bank] <= 3'd2;
                since_any_column           <= 3'd2;
                last_column_read           <= decided == DO_READ;
            end
            DO_ACTIVATE: begin
                bank_open[decided_bank]      <= 1'b1;
                bank_row[decided_bank]       <= decided_row;
                since_activate[decided_bank] <= 3'd2;
                since_any_activate           <= 3'd2;
            end
            DO_PRECHARGE: begin
                bank_open[decided_bank]       <= 1'b0;
                since_precharge[decided_bank] <= 3'd2;
            end
            DO_PRECHARGE_ALL: begin
                for (index = 0; index < 4; index = index + 1)
                    since_precharge[index] <= 3'd2;
                bank_open <= 4'd0;
            end
            DO_REFRESH: begin
                since_refresh <= 3'd2;
                refresh_timer <= 10'd2;
            end
            DO_MODE:
                since_mode <= 3'd2;
            default: ;
        endcase

        // Timers start expired after a reset, since the memory restarts from its power-up wait.
        if (rst) begin
            for (index = 0; index < 4; index = index + 1) begin
                since_activate[index]  <= 3'd7;
                since_precharge[index] <= 3'd7;
                since_column[index]    <= 3'd7;
            end
            bank_open          <= 4'd0;
            since_any_activate <= 3'd7;
            since_any_column   <= 3'd7;
            last_column_read   <= 1'b0;
            since_refresh      <= 3'd7;
            since_mode         <= 3'd7;
            refresh_timer      <= 10'd0;
        end
    end

    // POWER-UP SEQUENCE
    always @(posedge clk) begin
        if (rst) begin
            step           <= STEP_WAIT;
            delay          <= INIT_CYCLES - 1;
            refreshes_left <= 4'd8;
            initialized    <= 1'b0;
        end else begin
            case (step)
                STEP_WAIT:
                    if (delay == 20'd0)
                        step <= STEP_PRECHARGE;
                    else
                        delay <= delay - 20'd1;
                STEP_PRECHARGE:
                    if (decided == DO_PRECHARGE_ALL)
                        step <= STEP_REFRESH;
                STEP_REFRESH:
                    if (decided == DO_REFRESH) begin
                        refreshes_left <= refreshes_left - 4'd1;
                        if (refreshes_left == 4'd1)
                            step <= STEP_MODE;
                    end
                STEP_MODE:
                    if (decided == DO_MODE)
                        step <= STEP_MODE_WAIT;
                STEP_MODE_WAIT:
                    if (since_mode >= T_MRD) begin
                        step        <= STEP_RUN;
                        initialized <= 1'b1;
                    end
                default:
                    step <= step;
            endcase
        end
    end

    // REFRESH INTERVAL CHECK
    always @(posedge clk) begin
        if (rst)
            refresh_late <= 1'b0;
        else
            refresh_late <= step == STEP_RUN && refresh_timer == REFRESH_LIMIT;
    end

    // CLIENT TURNS
    always @(posedge clk) begin
        if (rst) begin
            owner_read  <= 1'b0;
            batch_count <= 4'd0;
        end else if (decided == DO_READ || decided == DO_WRITE) begin
            if (decided_read != owner_read) begin
                owner_read  <= decided_read;
                batch_count <= 4'd1;
            end else if (batch_count >= BATCH_BURSTS - 1 && plan_other_wants) begin
                owner_read  <= !owner_read;
                batch_count <= 4'd0;
            end else if (batch_count < BATCH_BURSTS - 1)
                batch_count <= batch_count + 4'd1;
        end
    end

    // WRITE WORDS
    // The head result is loaded while no burst runs, so word 0 is in place when a WRITE decision
    // lands and the other three words follow it without a path from the decision to the data.
    reg [95:0] write_rest;
    reg [1:0]  words_left;

    always @(posedge clk) begin
        if (rst) begin
            write_enable <= 1'b0;
            words_left   <= 2'd0;
        end else if (decision == DO_WRITE) begin
            write_enable <= 1'b1;
            words_left   <= 2'd3;
        end else if (words_left != 2'd0)
            words_left <= words_left - 2'd1;
        else
            write_enable <= 1'b0;
    end

    always @(posedge clk) begin
        if (words_left != 2'd0) begin
            write_data <= write_rest[95:64];
            write_rest <= {write_rest[63:0], 32'd0};
        end else begin
            write_data <= write_result[127:96];
            write_rest <= write_result[95:0];
        end
    end

    // READ WORDS
    reg [READ_LATENCY+3:0] read_pipe;                // bit j: a READ was in the command register j cycles ago

    always @(posedge clk) begin
        if (rst)
            read_pipe <= {(READ_LATENCY + 4){1'b0}};
        else
            read_pipe <= {read_pipe[READ_LATENCY+2:0], decision == DO_READ};
    end

    always @(posedge clk) begin
        if (|read_pipe[READ_LATENCY+3:READ_LATENCY])
            read_result <= {read_result[95:0], read_data};
        read_result_valid <= !rst && read_pipe[READ_LATENCY+3];
    end

endmodule
