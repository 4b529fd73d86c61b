// Four-state run of the whole image with traffic and each domain's reset, failing on unknown outputs.
`timescale 1ps/1ps
module tb_fourstate;

    parameter STOP_US = 2000;              // simulation time limit
    parameter PART    = 0;                 // 0 results, resend, rx and eth resets; 1 core, time and sdram resets

    localparam [31:0] ID           = 32'h0000;
    localparam [31:0] STATUS       = 32'h0008;
    localparam [31:0] COMMAND      = 32'h000C;
    localparam [31:0] SCAN_CONTROL = 32'h0010;
    localparam [31:0] N_COLS       = 32'h0014;
    localparam [31:0] N_LINES      = 32'h0018;
    localparam [31:0] DETECTOR_MODE = 32'h003C;
    localparam [31:0] RING_INNER4  = 32'h0098;
    localparam [31:0] RING_OUTER4  = 32'h009C;
    localparam [31:0] T0_LOAD_HIGH = 32'h0184;
    localparam [31:0] STORE_WRITE_POSITION = 32'h0188;

    localparam integer COLUMNS    = 32;
    localparam integer LINES      = 32;
    localparam integer LINE_PS    = COLUMNS * 200000 + 1000000;    // 200 ns dwell, 1 us flyback

    // CLOCK AND BOARD RESET
    reg ref_clk = 1'b0;
    reg reset_n = 1'b0;
    always #12500 ref_clk = !ref_clk;

    // DESIGN
    wire        chip_clk [0:3];
    wire [7:0]  chip_data [0:3];
    wire        t0_p;
    reg         line_marker = 1'b0;
    reg         frame_marker = 1'b0;
    wire [3:0]  led;
    wire        eth_txc, eth_tx_ctl, eth_rxc, eth_rx_ctl, eth_mdc, eth_rst_n;
    wire [3:0]  eth_txd, eth_rxd;
    tri1        eth_mdio;                   // the pin's pull-up
    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [11:0] sdram_a;
    wire [3:0]  sdram_dqm;
    tri  [31:0] sdram_dq;

    pothos_stem_top #(.SDRAM_READ_FALLING_EDGE(1)) dut (
        .chip0_clk_p(chip_clk[0]), .chip0_data_p(chip_data[0]),
        .chip1_clk_p(chip_clk[1]), .chip1_data_p(chip_data[1]),
        .chip2_clk_p(chip_clk[2]), .chip2_data_p(chip_data[2]),
        .chip3_clk_p(chip_clk[3]), .chip3_data_p(chip_data[3]),
        .ref_clk(ref_clk), .reset_n(reset_n), .t0_p(t0_p),
        .line_marker(line_marker), .frame_marker(frame_marker), .led(led),
        .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd),
        .eth_rxc(eth_rxc), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
        .eth_mdc(eth_mdc), .eth_mdio(eth_mdio), .eth_rst_n(eth_rst_n),
        .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
        .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
        .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
    );

    sdram_model memory (
        .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
        .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
    );

    rgmii_host host (
        .eth_rxc(eth_rxc), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
        .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd)
    );

    // DETECTOR CHIPS
    reg  [3:0]  events_on = 4'd0;
    reg         time_known = 1'b0;
    reg  [63:0] t0_ps = 64'd0;
    reg  [35:0] late_ticks = 36'd0;
    wire [31:0] events_sent [0:3];

    genvar chip;
    generate
        for (chip = 0; chip < 4; chip = chip + 1) begin : detector
            link_source #(.CHIP(chip)) source (
                .events_on(events_on[chip]), .time_known(time_known), .t0_ps(t0_ps), .late_ticks(late_ticks),
                .pad_clk(chip_clk[chip]), .pad_data(chip_data[chip]), .events_sent(events_sent[chip])
            );
        end
    endgenerate

    // The detector's time counters restart at every T0 that the image sends.
    always @(posedge t0_p) begin
        t0_ps = $time;
        time_known = 1'b1;
    end

    // OUTPUT CHECKS
    // Each group of outputs is checked while the reset of its own domain is low. A change on any
    // output of a group is judged 1 ps later, after the other outputs of the same edge have settled.
    integer errors = 0;
    integer unknown_outputs = 0;
    integer checks [0:4];
    reg [8*200-1:0] phase = "power-up";

    // Icarus 13 gave $isunknown true on known concatenations here, so the reduction is used.
    function unknown(input [63:0] value);
        unknown = ^value === 1'bx;
    endfunction

    task report(input [8*40-1:0] group, input [63:0] value);
        begin
            unknown_outputs = unknown_outputs + 1;
            if (unknown_outputs <= 20)
                $display("ERROR %0t ps: unknown %0s output %b in phase %0s", $time, group, value, phase);
        end
    endtask

    wire eth_armed   = dut.eth_rst === 1'b0;
    wire sdram_armed = dut.sdram_rst === 1'b0;
    wire time_armed  = dut.time_rst === 1'b0;
    wire core_armed  = dut.core_rst === 1'b0;

    wire [4:0]  eth_controls   = {eth_txc, eth_tx_ctl, eth_mdc, eth_mdio, eth_rst_n};
    wire [9:0]  sdram_controls = {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                                  sdram_dqm};
    wire        dq_enable      = dut.sdram.data_drive;
    wire        sdram_command  = sdram_cs_n === 1'b0 && {sdram_ras_n, sdram_cas_n, sdram_we_n} !== 3'b111;

    initial begin
        checks[0] = 0; checks[1] = 0; checks[2] = 0; checks[3] = 0; checks[4] = 0;
    end

    always @(eth_controls or eth_armed) begin
        #1;
        if (eth_armed) begin
            checks[0] = checks[0] + 1;
            if (unknown(eth_controls)) report("eth control", eth_controls);
        end
    end

    always @(sdram_controls or dq_enable or sdram_armed) begin
        #1;
        if (sdram_armed) begin
            checks[1] = checks[1] + 1;
            if (unknown({sdram_controls, dq_enable})) report("SDRAM control", {sdram_controls, dq_enable});
        end
    end

    always @(t0_p or time_armed) begin
        #1;
        if (time_armed) begin
            checks[2] = checks[2] + 1;
            if (unknown(t0_p)) report("T0", t0_p);
        end
    end

    always @(led or core_armed) begin
        #1;
        if (core_armed) begin
            checks[3] = checks[3] + 1;
            if (unknown(led)) report("LED", led);
        end
    end

    // Data where its qualifier is asserted: TXD on both TXC edges while TX_CTL is high, the SDRAM address
    // with every command, DQ on every memory clock edge. DQ may float but never be driven unknown.
    integer idle_txd_unknown = 0;
    always @(posedge eth_txc or negedge eth_txc)
        if (eth_armed && eth_tx_ctl === 1'b1) begin
            checks[4] = checks[4] + 1;
            if (unknown(eth_txd)) report("TXD", eth_txd);
        end else if (eth_armed && unknown(eth_txd))
            idle_txd_unknown = idle_txd_unknown + 1;

    always @(posedge sdram_clk)
        if (sdram_armed) begin
            if (sdram_command && unknown({sdram_ba, sdram_a})) report("SDRAM address", {sdram_ba, sdram_a});
            if (dq_enable === 1'b1 && unknown(sdram_dq)) report("driven DQ", sdram_dq);
        end

    // An unknown DQ line while the image does not drive shows a clash with the memory.
    integer dq_bit;
    always @(posedge sdram_clk)
        if (sdram_armed && dq_enable === 1'b0)
            for (dq_bit = 0; dq_bit < 32; dq_bit = dq_bit + 1)
                if (sdram_dq[dq_bit] === 1'bx) report("DQ line", sdram_dq);

    // TRAFFIC SEEN ON THE PINS
    // Ring 4 of every result, which counts every event with the mode on and these bounds
    integer ring4_results = 0;
    integer ring4_unknown = 0;
    always @(posedge dut.core_clk)
        if (dut.result_valid === 1'b1) begin
            if (unknown(dut.result_data[63:0]) || unknown(dut.result_data[127:64])) ring4_unknown = ring4_unknown + 1;
            else if (dut.result_data[17:4] != 14'd0) ring4_results = ring4_results + 1;
        end

    integer sdram_writes = 0;
    integer sdram_reads = 0;
    always @(posedge sdram_clk)
        if (sdram_cke === 1'b1 && {sdram_cs_n, sdram_ras_n, sdram_cas_n} === 3'b010) begin
            if (sdram_we_n === 1'b0) sdram_writes = sdram_writes + 1;
            else sdram_reads = sdram_reads + 1;
        end

    // BENCH STEPS
    task fail(input [8*100-1:0] text);
        begin
            errors = errors + 1;
            $display("ERROR %0t ps: %0s", $time, text);
        end
    endtask

    reg [31:0] value;
    reg        ok;
    reg [7:0]  status;

    task write_register(input [31:0] address, input [31:0] data);
        begin
            host.write_register(address, data, ok);
            if (!ok) fail("register write not answered or refused");
        end
    endtask

    task read_register(input [31:0] address);
        begin
            host.read_register(address, value, ok);
            if (!ok) fail("register read not answered");
        end
    endtask

    // A frame marker, then one line marker a line, each pulse 50 ns high. A restart cuts the frame
    // short after the current line.
    reg restart_frame = 1'b0;
    task run_frame;
        integer line;
        begin
            restart_frame = 1'b0;
            frame_marker = 1'b1;
            #50000;
            frame_marker = 1'b0;
            #450000;
            for (line = 0; line < LINES && !restart_frame; line = line + 1) begin
                line_marker = 1'b1;
                #50000;
                line_marker = 1'b0;
                #(LINE_PS - 50000);
            end
        end
    endtask

    // Frames follow each other while the bench wants them.
    reg frames_wanted = 1'b0;
    initial
        forever begin
            wait (frames_wanted);
            run_frame;
        end

    // Phases in the order of the run, with the figures seen in each
    integer live_at_start;
    integer writes_at_start;

    // Waits up to limit_us for a live packet and an SDRAM write in the phase.
    task traffic_check(input [8*40-1:0] name, input integer limit_us);
        integer waited;
        begin
            for (waited = 0; waited < limit_us && (host.live_packets == live_at_start || sdram_writes == writes_at_start);
                 waited = waited + 1)
                #1000000;
            if (host.live_packets == live_at_start) fail({"no live result packet in ", name});
            if (sdram_writes == writes_at_start) fail({"no SDRAM write in ", name});
            $display("PHASE %0s: ends at %0d us, %0d live packets, %0d SDRAM writes", name, $time / 1000000,
                     host.live_packets - live_at_start, sdram_writes - writes_at_start);
            $fflush;
        end
    endtask

    task start_phase(input [8*40-1:0] name);
        begin
            phase = name;
            live_at_start = host.live_packets;
            writes_at_start = sdram_writes;
        end
    endtask

    integer attempt;
    integer down_us;

    // Progress for the log, which is read while a long run goes on
    initial
        forever begin
            #50000000;
            $display("at %0d us: %0d live packets, %0d SDRAM writes, links %b, phase %0s", $time / 1000000,
                     host.live_packets, sdram_writes, led, phase);
            $fflush;
        end

    initial begin
        #1000000;
        reset_n = 1'b1;

        // POWER-UP
        // The register path answers once the PLLs lock, and the image is configured once the slot clear
        // is over. The scan starts during training, and the first events are 150 us late, so their
        // positions are still open when the links come up and results leave soon after.
        ok = 1'b0;
        for (attempt = 0; attempt < 20 && !ok; attempt = attempt + 1) begin
            #5000000;
            host.read_register(ID, value, ok);
        end
        if (!ok || value !== 32'h5053_5445) fail("ID not read after power-up");
        value = 32'hFFFF_FFFF;
        for (attempt = 0; attempt < 20 && (value[7] || value[5]); attempt = attempt + 1) begin
            read_register(STATUS);
            if (value[7] || value[5]) #5000000;
        end
        write_register(N_COLS, COLUMNS);
        write_register(N_LINES, LINES);
        write_register(DETECTOR_MODE, 32'd1);
        write_register(RING_INNER4, 32'd0);
        write_register(RING_OUTER4, 32'hFFFF_FFFF);
        write_register(SCAN_CONTROL, 32'd1);
        write_register(COMMAND, 32'd1);
        late_ticks = 36'd96000;
        frames_wanted = 1'b1;
        while (led !== 4'hF && $time < 64'd600_000_000) #1000000;
        if (led !== 4'hF) fail("links not up 600 us after power-up");
        $display("PHASE links up at %0d us", $time / 1000000);
        $fflush;
        events_on = 4'hF;

        // REGISTER WRITE AND READ, RESULTS
        write_register(T0_LOAD_HIGH, 32'd5);
        read_register(T0_LOAD_HIGH);
        if (ok && value !== 32'd5) fail("T0_LOAD_HIGH does not read back");
        write_register(T0_LOAD_HIGH, 32'd0);
        live_at_start = 0;
        writes_at_start = 0;
        traffic_check(phase, 200);

        if (PART == 0) begin
            // FRAME STORE AND RESEND
            start_phase("resend");
            value = 32'd0;
            for (attempt = 0; attempt < 20 && value < 32'd32; attempt = attempt + 1) begin
                read_register(STORE_WRITE_POSITION);
                if (value < 32'd32) #5000000;
            end
            host.resend(16'd0, 32'd0, 32'd16, status, ok);
            if (!ok || status != 8'd0) fail("resend of frame 0 positions 0 to 15 not accepted");
            for (attempt = 0; attempt < 200 && host.resend_ends == 0; attempt = attempt + 1) #1000000;
            if (host.resend_ends != 1 || host.resend_results != 16) fail("resend packets missing");
            traffic_check(phase, 50);

            // RX RESET OF CHIP 1
            // The chip streams on through the reset, and its link must train again.
            start_phase("rx reset of chip 1");
            force dut.path[1].rx_reset_request = 1'b1;
            #2000000;
            release dut.path[1].rx_reset_request;
            for (attempt = 0; attempt < 50 && led[1] !== 1'b0; attempt = attempt + 1) #1000000;
            if (led[1] !== 1'b0) fail("chip 1 link not down 50 us after its rx reset");
            down_us = $time / 1000000;
            for (attempt = 0; attempt < 300 && led[1] !== 1'b1; attempt = attempt + 1) #1000000;
            if (led !== 4'hF) fail("chip 1 not relocked 300 us after its rx reset");
            $display("PHASE chip 1 link down at %0d us, up at %0d us", down_us, $time / 1000000);
            traffic_check(phase, 50);

            // ETH RESET
            // Released just after an edge of each clock, and a register read follows at once.
            start_phase("eth reset");
            // The reset waits for a gap on the wire, because the host model fails a frame that the reset cuts.
            while (eth_tx_ctl !== 1'b0) @(posedge eth_txc);
            force dut.eth_rst = 1'b1;
            force dut.eth_rx_rst = 1'b1;
            #1000000;
            @(posedge dut.eth_tx_clk) #100;
            release dut.eth_rst;
            @(posedge dut.eth_rx_clk) #100;
            release dut.eth_rx_rst;
            read_register(ID);
            if (ok && value !== 32'h5053_5445) fail("ID read after the eth reset is wrong");
            traffic_check(phase, 50);
        end else begin
            // CORE RESET
            // The frame is aborted and every slot cleared. Events now lag by 2 us, and the next frame
            // marker arms a new frame.
            start_phase("core reset");
            write_register(COMMAND, 32'h100);
            late_ticks = 36'd1280;
            #25000000;
            read_register(STATUS);
            if (ok && (value[7] || value[3:0] != 4'hF)) fail("slots still clearing or links down 25 us after the core reset");
            restart_frame = 1'b1;
            #10000000;
            $display("PHASE core reset: ends at %0d us", $time / 1000000);

            // TIME RESET
            // The time base stops until the next T0, which closes every position still open.
            start_phase("time reset");
            @(posedge dut.time_clk) #100;
            force dut.time_rst = 1'b1;
            repeat (160) @(posedge dut.time_clk);
            #100;
            release dut.time_rst;
            #2000000;
            time_known = 1'b0;
            write_register(COMMAND, 32'd1);
            #5000000;
            read_register(STATUS);
            if (ok && !value[8]) fail("time base not valid after the new T0");
            restart_frame = 1'b1;
            traffic_check(phase, 30);

            // SDRAM RESET
            // The store refuses results until the memory has run its power-up sequence again, which
            // takes longer than the run goes on.
            start_phase("sdram reset");
            write_register(COMMAND, 32'h400);
            #20000000;
            read_register(STATUS);
            if (ok && value[9]) fail("store still ready 20 us after the sdram reset");
            $display("PHASE sdram reset: ends at %0d us", $time / 1000000);
        end

        // Positions with events close about 220 us after the first events, so the run waits for the first
        // result that carries a ring 4 count.
        for (attempt = 0; attempt < 100 && ring4_results == 0; attempt = attempt + 1) #1000000;

        // FINAL FIGURES
        frames_wanted = 1'b0;
        $display("SUMMARY %0d live packets (%0d results), %0d resend packets, %0d end packets, %0d replies",
                 host.live_packets, host.live_results, host.resend_packets, host.resend_ends, host.replies);
        $display("SUMMARY %0d SDRAM writes, %0d reads; checks eth %0d, SDRAM %0d, T0 %0d, LED %0d, TXD %0d",
                 sdram_writes, sdram_reads, checks[0], checks[1], checks[2], checks[3], checks[4]);
        $display("SUMMARY events sent %0d %0d %0d %0d", events_sent[0], events_sent[1], events_sent[2],
                 events_sent[3]);
        $display("NOTE TXD unknown while TX_CTL is low in %0d samples", idle_txd_unknown);
        if (checks[0] == 0 || checks[1] == 0 || checks[2] == 0 || checks[3] == 0 || checks[4] == 0)
            fail("an output group was never checked");
        if (events_sent[0] == 0 || events_sent[1] == 0 || events_sent[2] == 0 || events_sent[3] == 0)
            fail("a chip sent no events");
        if (host.errors != 0) fail("the host saw bad frames");
        $display("SUMMARY %0d results with ring 4 counts, %0d with unknown bits", ring4_results, ring4_unknown);
        if (ring4_results == 0) fail("no result carried a ring 4 count");
        finish;
    end

    task finish;
        begin
            if (unknown_outputs != 0) fail("unknown outputs");
            $display("RESULT %s: %0d unknown outputs, %0d errors, %0d us simulated",
                     errors == 0 ? "PASS" : "FAIL", unknown_outputs, errors, $time / 1000000);
            $finish;
        end
    endtask

    initial begin
        #(64'd1000000 * STOP_US);
        fail("simulation time limit");
        finish;
    end

endmodule
