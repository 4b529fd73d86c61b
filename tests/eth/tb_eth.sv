// Testbench of the Ethernet unit with a pin-level PHY model, a core register model and a result source.
`timescale 1ps/1ps
module tb_eth;

    localparam integer ETH_HALF     = 4000;
    localparam integer RX_QUARTER   = 1999;        // PHY clock 500 ppm fast
    localparam integer CORE_HIGH    = 5556;
    localparam integer CORE_LOW     = 5555;
    localparam integer PHY_RESET    = 200;

    // FILES
    reg [8*512-1:0] directory;
    integer frames_file;
    integer results_file;
    integer events_file;
    integer status_file;
    integer items_file;
    integer log_file;

    initial begin
        if (!$value$plusargs("dir=%s", directory)) begin
            $display("FATAL: no +dir");
            $finish;
        end
        frames_file  = $fopen({directory, "/frames.txt"}, "r");
        results_file = $fopen({directory, "/results.txt"}, "r");
        events_file  = $fopen({directory, "/events.txt"}, "r");
        status_file  = $fopen({directory, "/store_status.txt"}, "r");
        items_file   = $fopen({directory, "/store_items.txt"}, "r");
        log_file     = $fopen({directory, "/log.txt"}, "w");
        if (frames_file == 0 || results_file == 0 || events_file == 0 || status_file == 0 || items_file == 0 ||
            log_file == 0) begin
            $display("FATAL: cannot open the stimulus or log files in %0s", directory);
            $finish;
        end
    end

    // CLOCKS
    reg eth_clk     = 1'b0;
    reg eth_txc_clk = 1'b0;
    reg core_clk    = 1'b0;
    reg eth_rxc     = 1'b0;

    always #ETH_HALF eth_clk = !eth_clk;
    initial begin
        #2000;
        forever #ETH_HALF eth_txc_clk = !eth_txc_clk;
    end
    initial forever begin
        #CORE_HIGH core_clk = 1'b1;
        #CORE_LOW  core_clk = 1'b0;
    end

    // RESETS
    reg  board_reset  = 1'b1;
    reg  eth_soft     = 1'b0;
    reg  core_soft    = 1'b0;
    wire eth_por;
    wire eth_rst;
    wire eth_rx_rst;
    wire core_rst;

    reset_sync eth_power_reset (.clk(eth_clk), .rst_in(board_reset), .rst(eth_por));
    reset_sync eth_reset (.clk(eth_clk), .rst_in(eth_por || eth_soft), .rst(eth_rst));
    reset_sync eth_rx_reset (.clk(eth_rxc), .rst_in(eth_rst), .rst(eth_rx_rst));
    reset_sync core_reset (.clk(core_clk), .rst_in(board_reset || core_soft), .rst(core_rst));

    initial begin
        #100000;
        board_reset = 1'b0;
    end

    // DEVICE UNDER TEST
    wire [1:0]   rx_ctl_q;
    wire [7:0]   rxd_q;
    wire [1:0]   tx_ctl_d;
    wire [7:0]   txd_d;
    wire         eth_txc;
    wire         eth_tx_ctl;
    wire [3:0]   eth_txd;
    reg          eth_rx_ctl = 1'b0;
    reg  [3:0]   eth_rxd    = 4'd0;
    wire         mdc;
    wire         mdio;
    wire         phy_rst_n;

    reg          result_valid    = 1'b0;
    reg  [127:0] result_data     = 128'd0;
    reg  [15:0]  result_frame    = 16'd0;
    reg  [19:0]  result_position = 20'd0;
    wire         count_result_dropped;

    wire         reg_valid;
    reg          reg_ready = 1'b0;
    wire         reg_write;
    wire [15:0]  reg_address;
    wire [31:0]  reg_wdata;
    reg          reg_resp_valid  = 1'b0;
    reg  [31:0]  reg_resp_data   = 32'd0;
    reg  [1:0]   reg_resp_status = 2'd0;

    wire         count_packet_sent;
    wire         count_fcs_error;
    wire         count_request_dropped;

    wire         resend_request_valid;
    reg          resend_request_ready = 1'b0;
    wire [15:0]  resend_request_frame;
    wire [31:0]  resend_request_position;
    wire [31:0]  resend_request_count;
    reg          resend_status_valid  = 1'b0;
    wire         resend_status_ready;
    reg  [1:0]   resend_status        = 2'd0;
    reg          resend_valid         = 1'b0;
    wire         resend_ready;
    reg  [165:0] resend_data          = 166'd0;

    rgmii_io rgmii (
        .eth_tx_clk(eth_clk), .eth_txc_clk(eth_txc_clk), .eth_rx_clk(eth_rxc),
        .tx_ctl_d(tx_ctl_d), .txd_d(txd_d), .rx_ctl_q(rx_ctl_q), .rxd_q(rxd_q),
        .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd)
    );

    eth_top #(.PHY_RESET_CYCLES(PHY_RESET)) dut (
        .eth_clk(eth_clk), .eth_rst(eth_rst), .eth_por(eth_por), .eth_rx_clk(eth_rxc), .eth_rx_rst(eth_rx_rst),
        .rx_ctl_q(rx_ctl_q), .rxd_q(rxd_q), .tx_ctl_d(tx_ctl_d), .txd_d(txd_d),
        .mdc(mdc), .mdio(mdio), .phy_rst_n(phy_rst_n),
        .core_clk(core_clk), .core_rst(core_rst),
        .result_valid(result_valid), .result_data(result_data), .result_frame(result_frame),
        .result_position(result_position), .count_result_dropped(count_result_dropped),
        .reg_valid(reg_valid), .reg_ready(reg_ready), .reg_write(reg_write), .reg_address(reg_address),
        .reg_wdata(reg_wdata), .reg_resp_valid(reg_resp_valid), .reg_resp_data(reg_resp_data),
        .reg_resp_status(reg_resp_status),
        .count_packet_sent(count_packet_sent), .count_fcs_error(count_fcs_error),
        .count_request_dropped(count_request_dropped),
        .resend_request_valid(resend_request_valid), .resend_request_ready(resend_request_ready),
        .resend_request_frame(resend_request_frame), .resend_request_position(resend_request_position),
        .resend_request_count(resend_request_count), .resend_status_valid(resend_status_valid),
        .resend_status_ready(resend_status_ready), .resend_status(resend_status),
        .resend_valid(resend_valid), .resend_ready(resend_ready), .resend_data(resend_data)
    );

    // PHY RECEIVE MODEL
    // Each byte is put on the pins a quarter period before the clock edge that samples it.
    task automatic send_byte(input data_valid, input data_error, input [7:0] value);
        begin
            eth_rxd    = value[3:0];
            eth_rx_ctl = data_valid;
            #RX_QUARTER eth_rxc = 1'b1;
            #RX_QUARTER;
            eth_rxd    = value[7:4];
            eth_rx_ctl = data_valid ^ data_error;
            #RX_QUARTER eth_rxc = 1'b0;
            #RX_QUARTER;
        end
    endtask

    reg [7:0] frame_bytes [0:2047];
    integer   frame_time_ns;
    integer   frame_flags;
    integer   frame_length;
    integer   frame_number;
    integer   idle_bytes;
    integer   byte_index;
    integer   scan_status;
    reg       frames_done = 1'b0;
    reg [7:0] scanned_byte;

    initial begin
        frame_number = 0;
        idle_bytes   = 12;
        forever begin
            scan_status = $fscanf(frames_file, "%d %d %d", frame_time_ns, frame_flags, frame_length);
            if (scan_status != 3) begin
                frames_done = 1'b1;
                forever send_byte(1'b0, 1'b0, 8'h00);
            end
            for (byte_index = 0; byte_index < frame_length; byte_index = byte_index + 1) begin
                scan_status = $fscanf(frames_file, "%h", scanned_byte);
                frame_bytes[byte_index] = scanned_byte;
            end

            // Flag 1 starts the preamble, once the frame is due, so that RX_DV reaches the unit in
            // its first cycle out of the next reset.
            if (frame_flags[0]) begin
                while (!(eth_rx_reset.chain == 3'b110 && idle_bytes >= 12 && $time >= 64'd1000 * frame_time_ns)) begin
                    send_byte(1'b0, 1'b0, 8'h00);
                    idle_bytes = idle_bytes + 1;
                end
            end else begin
                while ($time < 64'd1000 * frame_time_ns || idle_bytes < 12) begin
                    send_byte(1'b0, 1'b0, 8'h00);
                    idle_bytes = idle_bytes + 1;
                end
            end

            $fwrite(log_file, "RXSTART %0d %0d\n", $time, frame_number);
            for (byte_index = 0; byte_index < 7; byte_index = byte_index + 1)
                send_byte(1'b1, 1'b0, 8'h55);
            send_byte(1'b1, 1'b0, 8'hD5);
            // Flag 2 raises RX_ER on byte 20.
            for (byte_index = 0; byte_index < frame_length; byte_index = byte_index + 1)
                send_byte(1'b1, frame_flags[1] && byte_index == 20, frame_bytes[byte_index]);
            $fwrite(log_file, "RXEND %0d %0d\n", $time, frame_number);
            frame_number = frame_number + 1;
            idle_bytes   = 0;
        end
    end

    // PHY TRANSMIT CAPTURE
    reg [7:0] capture [0:4095];
    integer   capture_length = 0;
    integer   capture_gap    = 0;
    reg       capture_enable;
    reg [3:0] capture_low;
    reg       capture_active = 1'b0;
    reg [63:0] capture_start;
    integer   capture_index;
    integer   frames_sent = 0;

    always @(posedge eth_txc) begin
        capture_enable = eth_tx_ctl;
        capture_low    = eth_txd;
    end

    always @(negedge eth_txc) begin
        if (capture_enable !== 1'b0 && capture_enable !== 1'b1)
            $fwrite(log_file, "XSTATE %0d tx_ctl\n", $time);
        if (capture_enable) begin
            if (!capture_active) begin
                capture_active = 1'b1;
                capture_length = 0;
                capture_start  = $time;
            end
            if (eth_tx_ctl !== capture_enable)
                $fwrite(log_file, "TXERROR %0d\n", $time);
            if (capture_length < 4096)
                capture[capture_length] = {eth_txd, capture_low};
            capture_length = capture_length + 1;
        end else begin
            if (capture_active) begin
                $fwrite(log_file, "TX %0d %0d %0d %0d", capture_start, $time, capture_gap, capture_length);
                for (capture_index = 0; capture_index < capture_length && capture_index < 4096;
                     capture_index = capture_index + 1)
                    $fwrite(log_file, " %02x", capture[capture_index]);
                $fwrite(log_file, "\n");
                frames_sent    = frames_sent + 1;
                capture_active = 1'b0;
                capture_gap    = 0;
            end
            capture_gap = capture_gap + 1;
        end
    end

    // RESULT SOURCE
    // Flag 1 offers the result in the first core cycle after the core reset ends, that is with the
    // edge that clears the last stage of the reset synchronizer. Flag 2 offers it at its time but no
    // sooner than eight core cycles after the result before, the merge's fastest rate.
    integer    result_time_ns;
    integer    result_flags;
    reg [31:0] result_word [0:3];
    reg [15:0] next_frame;
    reg [19:0] next_position;
    reg        result_pending = 1'b0;
    reg        results_done   = 1'b0;
    reg        core_rst_seen  = 1'b1;
    integer    core_cycle     = 0;
    integer    offer_cycle    = 0;

    task automatic read_result;
        begin
            scan_status = $fscanf(results_file, "%d %d %h %h %h %h %h %h", result_time_ns, result_flags,
                                  next_frame, next_position, result_word[0], result_word[1], result_word[2],
                                  result_word[3]);
            result_pending = (scan_status == 8);
            results_done   = (scan_status != 8);
        end
    endtask

    initial read_result;

    always @(posedge core_clk) begin
        core_cycle    <= core_cycle + 1;
        core_rst_seen <= core_rst;
        result_valid  <= 1'b0;
        if (result_pending && (result_flags[0] ? (core_reset.chain == 3'b100)
                                               : ($time >= 64'd1000 * result_time_ns &&
                                                  (!result_flags[1] || core_cycle + 1 >= offer_cycle + 8)))) begin
            offer_cycle     <= core_cycle + 1;
            result_valid    <= 1'b1;
            result_frame    <= next_frame;
            result_position <= next_position;
            result_data     <= {result_word[0], result_word[1], result_word[2], result_word[3]};
            $fwrite(log_file, "OFFER %0d %0d %0d %0d\n", $time, core_cycle + 1, next_frame, next_position);
            read_result;
        end
    end

    // A drop pulse belongs to the result offered in the cycle before it.
    always @(posedge core_clk)
        if (count_result_dropped === 1'b1)
            $fwrite(log_file, "DROP %0d %0d\n", $time, core_cycle);
        else if (count_result_dropped !== 1'b0 && !core_rst)
            $fwrite(log_file, "XSTATE %0d count_result_dropped\n", $time);

    // CORE REGISTER MODEL
    // Addresses 0x04 to 0xFC are plain storage, 0x00 is read only, 0x180 to 0x1FC refuse writes as
    // busy and every other address does not exist. Ready and latency follow a pseudo-random sequence.
    reg  [31:0] core_registers [0:63];
    reg  [15:0] random_state = 16'hACE1;
    reg         core_busy    = 1'b0;
    integer     core_delay;
    reg         access_write;
    reg  [15:0] access_address;
    reg  [31:0] access_data;
    reg  [63:0] access_time;
    integer     register_index;

    initial
        for (register_index = 0; register_index < 64; register_index = register_index + 1)
            core_registers[register_index] = {16'hC0DE, 16'(register_index * 4)};

    always @(posedge core_clk) begin
        random_state   <= {random_state[14:0], random_state[15] ^ random_state[13] ^ random_state[12] ^ random_state[10]};
        reg_resp_valid <= 1'b0;
        if (reg_valid !== 1'b0 && reg_valid !== 1'b1 && !core_rst)
            $fwrite(log_file, "XSTATE %0d reg_valid\n", $time);
        if (!core_busy) begin
            reg_ready <= random_state[1:0] != 2'b00;
            if (reg_valid && reg_ready) begin
                core_busy      <= 1'b1;
                reg_ready      <= 1'b0;
                core_delay     <= 1 + random_state[4:2];
                access_write   <= reg_write;
                access_address <= reg_address & 16'hFFFC;
                access_data    <= reg_wdata;
                access_time    <= $time;
            end
        end else if (core_delay != 0) begin
            core_delay <= core_delay - 1;
        end else begin
            core_busy       <= 1'b0;
            reg_resp_valid  <= 1'b1;
            reg_resp_status <= 2'd0;
            reg_resp_data   <= access_write ? access_data : 32'd0;
            if (access_address == 16'h0000) begin
                if (access_write)
                    reg_resp_status <= 2'd3;
                else
                    reg_resp_data <= 32'h5053_5445;
            end else if (access_address < 16'h0100) begin
                if (access_write)
                    core_registers[access_address[7:2]] <= access_data;
                else
                    reg_resp_data <= core_registers[access_address[7:2]];
            end else if (access_address >= 16'h0180 && access_address < 16'h0200) begin
                if (access_write)
                    reg_resp_status <= 2'd2;
                else
                    reg_resp_data <= 32'h0B05_0000 | {16'd0, access_address};
            end else begin
                reg_resp_status <= 2'd1;
            end
            $fwrite(log_file, "REG %0d %0d %0d %0d %0d\n", access_time, $time, access_write, access_address,
                    access_data);
        end
    end

    // FRAME STORE STAND-IN
    // The eth side of the SDRAM unit. A request is taken with a pseudo-random ready, never while the
    // store is held in reset or the last request waits for its status to be taken, and is answered
    // in order from the next line of the status file after that line's delay. An eth reset drops the
    // answers still queued, as the crossing would, except those whose line asks to keep them: these
    // come after the reset, as a status that the store decided after the crossing restarted would.
    reg  [15:0] store_random        = 16'h1D0F;
    integer     store_reset_left    = 0;
    reg         store_reset_request = 1'b0;
    integer     store_reset_cycles  = 0;
    reg         store_eth_rst       = 1'b1;
    integer     request_index       = 0;
    integer     answer_request [0:63];
    integer     answer_delay   [0:63];
    reg  [1:0]  answer_status  [0:63];
    reg         answer_keep    [0:63];
    reg         answer_dropped [0:63];
    integer     answer_head         = 0;
    integer     answer_tail         = 0;
    integer     answer_slot;
    integer     status_fields;
    integer     next_delay;
    integer     next_status;
    integer     next_keep;

    always @(posedge eth_clk) begin
        store_random  <= {store_random[14:0], store_random[15] ^ store_random[13] ^ store_random[12] ^ store_random[10]};
        store_eth_rst <= eth_rst;
        resend_request_ready <= !eth_rst && store_reset_left == 0 && answer_tail == answer_head &&
                                !resend_status_valid && store_random[2:1] != 2'b00;

        if (resend_request_valid === 1'b1 && resend_request_ready) begin
            $fwrite(log_file, "RREQ %0d %0d %0d %0d %0d %0d\n", $time, request_index, eth_rst, resend_request_frame,
                    resend_request_position, resend_request_count);
            status_fields = $fscanf(status_file, "%d %d %d", next_delay, next_status, next_keep);
            if (status_fields == 3) begin
                answer_request[answer_tail % 64] = request_index;
                answer_delay[answer_tail % 64]   = next_delay;
                answer_status[answer_tail % 64]  = 2'(next_status);
                answer_keep[answer_tail % 64]    = next_keep != 0;
                answer_dropped[answer_tail % 64] = 1'b0;
                answer_tail = answer_tail + 1;
            end else
                $fwrite(log_file, "RNOSTATUS %0d %0d\n", $time, request_index);
            request_index = request_index + 1;
        end else if (resend_request_ready && resend_request_valid !== 1'b0 && resend_request_valid !== 1'b1 && !eth_rst)
            $fwrite(log_file, "XSTATE %0d resend_request_valid\n", $time);

        if (resend_status_valid && resend_status_ready === 1'b1) begin
            $fwrite(log_file, "RSTATUS %0d %0d %0d %0d\n", $time, answer_request[answer_head % 64], eth_rst,
                    resend_status);
            resend_status_valid <= 1'b0;
            answer_head = answer_head + 1;
        end else if (resend_status_valid && resend_status_ready !== 1'b0)
            $fwrite(log_file, "XSTATE %0d resend_status_ready\n", $time);

        if (eth_rst) begin
            for (answer_slot = answer_head; answer_slot < answer_tail; answer_slot = answer_slot + 1)
                if (!answer_keep[answer_slot % 64] && !answer_dropped[answer_slot % 64]) begin
                    $fwrite(log_file, "RSTATUSDROP %0d %0d\n", $time, answer_request[answer_slot % 64]);
                    answer_dropped[answer_slot % 64] = 1'b1;
                end
            if (resend_status_valid && !answer_keep[answer_head % 64])
                resend_status_valid <= 1'b0;
        end else begin
            while (answer_head < answer_tail && answer_dropped[answer_head % 64] && !resend_status_valid)
                answer_head = answer_head + 1;
            if (answer_head < answer_tail && !resend_status_valid) begin
                if (answer_delay[answer_head % 64] > 0)
                    answer_delay[answer_head % 64] = answer_delay[answer_head % 64] - 1;
                else begin
                    resend_status_valid <= 1'b1;
                    resend_status       <= answer_status[answer_head % 64];
                    $fwrite(log_file, "ROFFER %0d %0d %0d\n", $time, answer_request[answer_head % 64],
                            answer_status[answer_head % 64]);
                end
            end
        end

        if (store_reset_left > 0)
            store_reset_left <= store_reset_left - 1;
        else if (store_reset_request) begin
            store_reset_left <= store_reset_cycles;
            $fwrite(log_file, "STORERESET %0d %0d\n", $time, store_reset_cycles);
        end
    end

    // Items are offered in file order, each from its time on and once the one before has been taken.
    // Flag bit 0 is the end marker, bit 1 the cut bit. The stand-in keeps offering through an eth reset.
    integer    item_time_ns;
    integer    item_flags;
    reg [15:0] item_frame;
    reg [19:0] item_position;
    reg [31:0] item_word [0:3];
    reg        item_pending = 1'b0;
    reg        items_done   = 1'b0;
    reg [63:0] item_offered;
    integer    item_fields;

    task automatic read_item;
        begin
            item_fields = $fscanf(items_file, "%d %d %h %h %h %h %h %h", item_time_ns, item_flags, item_frame,
                                  item_position, item_word[0], item_word[1], item_word[2], item_word[3]);
            item_pending = (item_fields == 8);
            items_done   = (item_fields != 8);
        end
    endtask

    initial read_item;

    always @(posedge eth_clk) begin
        if (resend_valid && resend_ready === 1'b1) begin
            $fwrite(log_file, "RITEM %0d %0d %0d %0d %0d %0d %0d\n", $time, item_offered, eth_rst, resend_data[165],
                    resend_data[164], resend_data[163:148], resend_data[147:128]);
            resend_valid <= 1'b0;
        end else if (resend_valid && resend_ready !== 1'b0 && !eth_rst)
            $fwrite(log_file, "XSTATE %0d resend_ready\n", $time);

        // An item waiting when the eth reset ends must be taken at the first edge after it.
        if (store_eth_rst && !eth_rst && resend_valid)
            $fwrite(log_file, "RFIRST %0d %0d\n", $time, resend_ready === 1'b1);

        if ((!resend_valid || resend_ready === 1'b1) && item_pending && $time >= 64'd1000 * item_time_ns) begin
            resend_valid <= 1'b1;
            resend_data  <= {item_flags[0] ? 1'b1 : 1'b0, item_flags[1] ? 1'b1 : 1'b0, item_frame, item_position,
                             item_word[0], item_word[1], item_word[2], item_word[3]};
            item_offered <= $time;
            read_item;
        end
    end

    // MONITORS
    integer packet_pulses  = 0;
    integer fcs_pulses     = 0;
    integer drop_pulses    = 0;
    reg     rx_rst_seen    = 1'b1;
    reg     phy_rst_n_seen = 1'b0;

    always @(posedge core_clk) begin
        if (count_packet_sent === 1'b1) begin
            packet_pulses = packet_pulses + 1;
            $fwrite(log_file, "PULSE %0d packet\n", $time);
        end
        if (count_fcs_error === 1'b1) begin
            fcs_pulses = fcs_pulses + 1;
            $fwrite(log_file, "PULSE %0d fcs\n", $time);
        end
        if (count_request_dropped === 1'b1) begin
            drop_pulses = drop_pulses + 1;
            $fwrite(log_file, "PULSE %0d request\n", $time);
        end
        if (!core_rst && ((count_packet_sent !== 1'b0 && count_packet_sent !== 1'b1) ||
                          (count_fcs_error !== 1'b0 && count_fcs_error !== 1'b1) ||
                          (count_request_dropped !== 1'b0 && count_request_dropped !== 1'b1)))
            $fwrite(log_file, "XSTATE %0d counter pulse\n", $time);
    end

    // Reset edges are logged when they happen, since the reset asserts between clock edges.
    always @(posedge eth_rst)
        $fwrite(log_file, "ETHRESET %0d\n", $time);
    always @(negedge eth_rst)
        $fwrite(log_file, "ETHRELEASE %0d\n", $time);

    always @(posedge eth_clk) begin
        if (phy_rst_n !== phy_rst_n_seen)
            $fwrite(log_file, "PHYRESET %0d %0d\n", $time, phy_rst_n);
        phy_rst_n_seen <= phy_rst_n;
        if (mdc !== 1'b0)
            $fwrite(log_file, "MDC %0d\n", $time);
    end

`ifndef VERILATOR
    always @(mdio)
        if (mdio !== 1'bz)
            $fwrite(log_file, "MDIO %0d\n", $time);
`endif

    always @(negedge eth_por)
        $fwrite(log_file, "PORRELEASE %0d\n", $time);

    always @(posedge core_clk)
        if (core_rst !== core_rst_seen)
            $fwrite(log_file, "CORERESET %0d %0d\n", $time, core_rst);

    // The unit samples RX_DV together with the end of its receive reset.
    always @(posedge eth_rxc) begin
        if (rx_rst_seen && !eth_rx_rst)
            $fwrite(log_file, "FIRST %0d %0d\n", $time, rx_ctl_q[0]);
        rx_rst_seen <= eth_rx_rst;
    end

    // EVENTS
    // 1 eth soft reset, 2 core soft reset, 3 end of the run, 4 frame store reset (no requests taken);
    // the number is the length in cycles.
    integer event_time_ns;
    integer event_kind;
    integer event_cycles;
    integer wait_index;

    initial begin
        forever begin
            scan_status = $fscanf(events_file, "%d %d %d", event_time_ns, event_kind, event_cycles);
            if (scan_status != 3) begin
                $display("FATAL: events file ends without an end event");
                $fwrite(log_file, "FATAL no end event\n");
                $finish;
            end
            while ($time < 64'd1000 * event_time_ns)
                @(posedge eth_clk);
            // Soft reset requests change between clock edges, so that no simulator sees a race.
            if (event_kind == 1) begin
                #1000 eth_soft = 1'b1;
                for (wait_index = 0; wait_index < event_cycles; wait_index = wait_index + 1)
                    @(posedge eth_clk);
                #1000 eth_soft = 1'b0;
            end else if (event_kind == 4) begin
                #1000 store_reset_cycles  = event_cycles;
                store_reset_request = 1'b1;
                @(posedge eth_clk);
                #1000 store_reset_request = 1'b0;
            end else if (event_kind == 2) begin
                @(posedge core_clk);
                #1000 core_soft = 1'b1;
                for (wait_index = 0; wait_index < event_cycles; wait_index = wait_index + 1)
                    @(posedge core_clk);
                #1000 core_soft = 1'b0;
            end else begin
                $fwrite(log_file, "COUNT %0d %0d %0d\n", packet_pulses, fcs_pulses, drop_pulses);
                $fwrite(log_file, "STATE %0d %0d %0d\n", frames_done, results_done, frames_sent);
                $fwrite(log_file, "STORE %0d %0d %0d\n", request_index, items_done, resend_valid);
                $fwrite(log_file, "END %0d\n", $time);
                $fclose(log_file);
                $finish;
            end
        end
    end

endmodule
