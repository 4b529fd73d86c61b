// Smoke test of the synthesized netlist at its pins, for comparison with the bit-exact model.
`timescale 1ps/1ps
// The escaped name ends at white space, so every use of the macro is followed by a space.
`ifndef TIME_COUNT
`define TIME_COUNT dut.\timebase.count
`endif
module tb_netlist;

    localparam real    TICK_PS   = 1562.5;
    localparam longint TIME_MASK = (64'd1 << 36) - 1;
    localparam longint SETUP     = 30720;           // ticks from T0 to the scene's origin, 48 us
    localparam longint US        = 1_000_000;

    localparam logic [31:0] ID           = 32'h0000;
    localparam logic [31:0] VERSION      = 32'h0004;
    localparam logic [31:0] STATUS       = 32'h0008;
    localparam logic [31:0] COMMAND      = 32'h000C;
    localparam logic [31:0] SCAN_CONTROL = 32'h0010;
    localparam logic [31:0] MASK_ADDRESS = 32'h00C0;
    localparam logic [31:0] MASK_DATA    = 32'h00C4;
    localparam logic [31:0] T0_LOAD_LOW  = 32'h0180;
    localparam logic [31:0] T0_LOAD_HIGH = 32'h0184;

    // CLOCK AND BOARD RESET
    logic ref_clk = 1'b0;
    logic reset_n = 1'b0;
    always #12500 ref_clk = !ref_clk;

    // DESIGN
    wire        chip_clk [4];
    wire [7:0]  chip_data [4];
    wire        t0_p;
    logic       line_marker = 1'b0;
    logic       frame_marker = 1'b0;
    wire [3:0]  led;
    wire        eth_txc, eth_tx_ctl, eth_rxc, eth_rx_ctl;
    wire [3:0]  eth_txd, eth_rxd;
    wire        eth_mdc, eth_rst_n;
    tri         eth_mdio;
    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [11:0] sdram_a;
    wire [3:0]  sdram_dqm;
    tri  [31:0] sdram_dq;

    // The netlist has no parameters left, so its SDRAM read capture is the board's rising-edge one,
    // which the ideal pins of this bench cannot meet. The scene therefore asks for no resend.
    pothos_stem_top dut (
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

    chip_driver #(.CHIP(0)) chip0 (.pad_clk(chip_clk[0]), .pad_data(chip_data[0]));
    chip_driver #(.CHIP(1)) chip1 (.pad_clk(chip_clk[1]), .pad_data(chip_data[1]));
    chip_driver #(.CHIP(2)) chip2 (.pad_clk(chip_clk[2]), .pad_data(chip_data[2]));
    chip_driver #(.CHIP(3)) chip3 (.pad_clk(chip_clk[3]), .pad_data(chip_data[3]));

    eth_host host (
        .eth_rxc(eth_rxc), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
        .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd)
    );

    sdram_model memory (
        .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
        .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
    );

    // BENCH STATE
    int     errors = 0;
    string  out_dir = ".";
    longint origin_sim = -1;
    longint origin_tick = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 50) $display("ERROR %0t ps: %s", $time, text);
    endtask

    function automatic longint wrap(input longint value);
        return value & TIME_MASK;
    endfunction

    // SCENE FILES
    typedef struct {
        logic [31:0] address;
        logic [31:0] value;
    } write_t;

    longint origin = -1;
    longint end_ps = -1;
    write_t writes [$];
    longint line_rises [$];
    longint frame_rises [$];
    bit     chip_dead [4];
    int     expected_results = 0;
    int     ring4_results = 0;              // expected results whose ring 4 count is not zero
    bit     segmented_mode = 0;

    function automatic bit read_scene(input string directory);
        int fd;
        string key;
        string kind;
        string line;
        longint value;
        longint pin_ps;
        bit ok = 1;

        fd = $fopen({directory, "/timing.txt"}, "r");
        if (fd == 0) return 0;
        while ($fgets(line, fd) != 0)
            if ($sscanf(line, "%s %d", key, value) == 2 && key == "origin") origin = value;
            else if ($sscanf(line, "%s %d", key, value) == 2 && key == "end_ps") end_ps = value;
        $fclose(fd);

        fd = $fopen({directory, "/regs.txt"}, "r");
        if (fd == 0) return 0;
        while ($fgets(line, fd) != 0) begin
            write_t write;
            if ($sscanf(line, "%h %h", write.address, write.value) == 2) writes.push_back(write);
            else ok = 0;
        end
        $fclose(fd);

        // Stops need the command latency that only the RTL bench measures, so a scene here has none.
        fd = $fopen({directory, "/markers.txt"}, "r");
        if (fd == 0) return 0;
        while ($fgets(line, fd) != 0)
            if ($sscanf(line, "%d %s %d", pin_ps, kind, value) == 3 && (kind == "line" || kind == "frame")) begin
                if (kind == "frame") frame_rises.push_back(pin_ps);
                else line_rises.push_back(pin_ps);
            end else
                ok = 0;
        $fclose(fd);

        fd = $fopen({directory, "/link.txt"}, "r");
        if (fd == 0) return 0;
        while ($fgets(line, fd) != 0) ok = 0;
        $fclose(fd);

        fd = $fopen({directory, "/expected_results.txt"}, "r");
        if (fd == 0) return 0;
        while ($fgets(line, fd) != 0) begin
            longint seq, frame, position;
            logic [127:0] result;
            expected_results++;
            if ($sscanf(line, "%d %d %d %h", seq, frame, position, result) == 4 && result[17:4] != 14'd0)
                ring4_results++;
        end
        $fclose(fd);
        foreach (writes[index])
            if (writes[index].address == 32'h003C) segmented_mode = writes[index].value[0];
        return ok && origin >= 0 && end_ps >= 0 && origin % 4 == 0;
    endfunction

    // REGISTER ACCESS
    task automatic write_one(input logic [31:0] address, input logic [31:0] value);
        bit ok;
        host.write_one(address, value, ok);
        if (!ok) fail($sformatf("write of %08h to %04h failed", value, address));
    endtask

    task automatic read_one(input logic [31:0] address, output logic [31:0] value);
        bit ok;
        host.read_one(address, value, ok);
        if (!ok) fail($sformatf("read of %04h failed", address));
    endtask

    task automatic write_list(input write_t list [$]);
        logic [31:0] addresses [32];
        logic [31:0] values [32];
        int count = 0;
        bit ok;
        for (int index = 0; index <= list.size(); index++) begin
            if (index < list.size()) begin
                addresses[count] = list[index].address;
                values[count] = list[index].value;
                count++;
            end
            if (count == 32 || (index == list.size() && count != 0)) begin
                host.write_registers(count, addresses, values, ok);
                if (!ok) fail($sformatf("write request ending at entry %0d failed", index));
                count = 0;
            end
        end
    endtask

    task automatic read_list(input logic [31:0] addresses_in [$], output logic [31:0] values_out [$]);
        logic [31:0] addresses [32];
        logic [31:0] values [32];
        int count = 0;
        bit ok;
        values_out = {};
        for (int index = 0; index <= addresses_in.size(); index++) begin
            if (index < addresses_in.size()) begin
                addresses[count] = addresses_in[index];
                count++;
            end
            if (count == 32 || (index == addresses_in.size() && count != 0)) begin
                host.read_registers(count, addresses, values, ok);
                if (!ok) fail($sformatf("read request starting at %04h failed", addresses[0]));
                for (int entry = 0; entry < count; entry++) values_out.push_back(values[entry]);
                count = 0;
            end
        end
    endtask

    // CONFIGURATION
    // Mask words that stay zero, the value after power-up, are left out. MASK_ADDRESS is written again
    // before a word that follows a skipped one.
    task automatic configure(output logic [31:0] scan_control);
        write_t kept [$];
        write_t write;
        logic [31:0] addresses [$];
        logic [31:0] expected [$];
        logic [31:0] values [$];
        logic [12:0] pointer = 13'd0;
        bit pointer_right = 1;
        scan_control = 32'd1;
        foreach (writes[index]) begin
            write = writes[index];
            if (write.address == SCAN_CONTROL) scan_control = write.value;
            else if (write.address == T0_LOAD_LOW || write.address == T0_LOAD_HIGH) ;
            else if (write.address == MASK_ADDRESS) begin
                pointer = write.value[12:0];
                pointer_right = 0;
            end else if (write.address == MASK_DATA) begin
                if (write.value != 32'd0) begin
                    if (!pointer_right) begin
                        kept.push_back('{MASK_ADDRESS, {19'd0, pointer}});
                        pointer_right = 1;
                    end
                    kept.push_back(write);
                end else
                    pointer_right = 0;
                pointer++;
            end else begin
                kept.push_back(write);
                if (write.address >= 32'h0014 && write.address <= 32'h00BC) begin
                    addresses.push_back(write.address);
                    expected.push_back(write.value);
                end
            end
        end
        write_list(kept);
        read_list(addresses, values);
        foreach (addresses[index])
            if (index >= values.size() || values[index] != expected[index])
                fail($sformatf("register %04h does not read back %08h", addresses[index], expected[index]));
    endtask

    // TIME ORIGIN
    // T0 loads origin - setup. The origin is placed from one change of the time base count, the only
    // net inside the netlist that the bench reads.
    task automatic start_time();
        longint t0_load = wrap(origin - SETUP);
        longint count;
        longint edge_time;
        longint ahead;
        write_t list [$];
        list.push_back('{T0_LOAD_LOW, t0_load[31:0]});
        list.push_back('{T0_LOAD_HIGH, {28'd0, t0_load[35:32]}});
        list.push_back('{COMMAND, 32'h0000_0001});
        write_list(list);
        #(2 * US);
        @(`TIME_COUNT );
        edge_time = $time;
        #1;
        count = longint'(`TIME_COUNT );
        ahead = ((origin >> 2) - count) & ((64'd1 << 34) - 1);
        if (ahead == 0 || ahead > (SETUP >> 2)) begin
            fail($sformatf("time base count %0d after T0 is not before origin %0d", count, origin));
            return;
        end
        origin_tick = origin;
        origin_sim = edge_time + ahead * 6250;
        $display("%0t ps: origin tick %0d at %0d ps", $time, origin_tick, origin_sim);
    endtask

    // MARKERS
    // A pulse is 32 ticks long, or half the gap to the next rise on the same pin when that is shorter.
    task automatic drive_markers(input bit frame);
        longint rises [$] = frame ? frame_rises : line_rises;
        foreach (rises[index]) begin
            longint rise = origin_sim + rises[index];
            longint fall = rise + longint'(32 * TICK_PS);
            if (index + 1 < rises.size() && rises[index + 1] - rises[index] < longint'(34 * TICK_PS))
                fall = rise + (rises[index + 1] - rises[index]) / 2;
            if (rise < $time) begin
                fail($sformatf("marker at %0d ps is already past", rise));
                continue;
            end
            #(rise - $time);
            if (frame) frame_marker = 1'b1;
            else line_marker = 1'b1;
            #(fall - $time);
            if (frame) frame_marker = 1'b0;
            else line_marker = 1'b0;
        end
    endtask

    // READOUT
    task automatic read_counters();
        logic [31:0] addresses [$];
        logic [31:0] values [$];
        int fd;
        for (int chip = 0; chip < 4; chip++)
            for (int counter = 0; counter < 13; counter++) begin
                addresses.push_back(32'h0200 + 32'(128 * chip + 8 * counter));
                addresses.push_back(32'h0204 + 32'(128 * chip + 8 * counter));
            end
        for (int counter = 0; counter < 15; counter++) begin
            addresses.push_back(32'h0400 + 32'(8 * counter));
            addresses.push_back(32'h0404 + 32'(8 * counter));
        end
        read_list(addresses, values);
        fd = $fopen({out_dir, "/counters.txt"}, "w");
        if (fd == 0) begin
            fail("cannot write counters.txt");
            return;
        end
        for (int index = 0; index + 1 < values.size() && index + 1 < addresses.size(); index += 2)
            $fwrite(fd, "%04h %0d\n", addresses[index][15:0], {values[index + 1][15:0], values[index]});
        $fclose(fd);
    endtask

    // Buffer fills are not visible in the netlist and are written as zero.
    task automatic finish(input string verdict);
        int fd;
        int total = errors + host.errors + chip0.errors + chip1.errors + chip2.errors + chip3.errors;
        host.close_files();
        fd = $fopen({out_dir, "/summary.txt"}, "w");
        if (fd != 0) begin
            $fwrite(fd, "end %s\n", verdict);
            $fwrite(fd, "errors %0d\n", total);
            $fwrite(fd, "results %0d\n", host.results_received);
            $fwrite(fd, "result_packets %0d\n", host.result_packets);
            $fwrite(fd, "reply_packets %0d\n", host.reply_packets);
            $fwrite(fd, "cut_frames %0d\n", host.tolerated_bad);
            $fwrite(fd, "reset none 0 0\n");
            $fwrite(fd, "frame_offset 0\n");
            $fwrite(fd, "origin_ps %0d -1\n", origin_sim);
            $fwrite(fd, "burst_fill 0 0 0 0\n");
            $fwrite(fd, "report_fill 0 0 0 0\n");
            $fwrite(fd, "result_fill 0\n");
            $fwrite(fd, "marker_fill 0\n");
            $fwrite(fd, "sim_time_ps %0d\n", $time);
            $fwrite(fd, "sdram_model %0d %0d %0d %0d\n", memory.initializations, memory.refresh_count,
                    memory.refresh_interval_max, memory.lapses);
            $fclose(fd);
        end
        $display("RESULT %s: %0d errors, %0d results in %0d packets, %0d us simulated",
                 verdict == "complete" && total == 0 ? "PASS" : "FAIL", total, host.results_received,
                 host.result_packets, $time / US);
        $finish;
    endtask

    // Progress for the log
    initial
        forever begin
            #(100 * US);
            $display("at %0d us: links %b, %0d results", $time / US, led, host.results_received);
        end

    initial begin
        automatic longint limit_us = 2000;
        void'($value$plusargs("limit_us=%d", limit_us));
        #(limit_us * US);
        fail($sformatf("simulation time limit of %0d us reached", limit_us));
        finish("timeout");
    end

    // MAIN SEQUENCE
    initial begin
        string directory;
        logic [31:0] value;
        logic [31:0] scan_control;
        bit ok;

        void'($value$plusargs("out=%s", out_dir));
        if (!$value$plusargs("vectors=%s", directory) || !read_scene(directory)) begin
            fail("no readable scene in +vectors=");
            finish("error");
        end
        host.open_files(out_dir);

        // POWER-UP
        chip0.load({directory, "/chip0.txt"}, 0);
        chip1.load({directory, "/chip1.txt"}, 0);
        chip2.load({directory, "/chip2.txt"}, 0);
        chip3.load({directory, "/chip3.txt"}, 0);
        chip0.begin_idle(2 * US);
        chip1.begin_idle(2 * US + 3100);
        chip2.begin_idle(2 * US + 7300);
        chip3.begin_idle(2 * US + 11900);
        #(1 * US);
        reset_n = 1'b1;

        host.reply_timeout = 50 * US;
        host.quiet = 1'b1;
        ok = 0;
        for (int attempt = 0; attempt < 40 && !ok; attempt++) host.read_one(ID, value, ok);
        host.quiet = 1'b0;
        host.reply_timeout = 400 * US;
        if (!ok || value != 32'h5053_5445) begin
            fail("no ID read after power-up");
            finish("error");
        end
        read_one(VERSION, value);
        if (value != 32'h0001_0001) fail($sformatf("VERSION reads %08h", value));
        for (int attempt = 0; attempt < 200; attempt++) begin
            read_one(STATUS, value);
            if (value[3:0] == 4'hF && value[6] && !value[7]) break;
            #(20 * US);
        end
        if (value[3:0] != 4'hF || !value[6] || value[7]) begin
            fail($sformatf("links, PLLs or clearing not ready, STATUS %08h", value));
            finish("error");
        end
        $display("%0t ps: links up", $time);

        // SCENE
        write_one(SCAN_CONTROL, 32'd0);
        configure(scan_control);
        start_time();
        if (errors != 0) finish("error");
        chip0.load({directory, "/chip0.txt"}, chip_dead[0]);
        chip1.load({directory, "/chip1.txt"}, chip_dead[1]);
        chip2.load({directory, "/chip2.txt"}, chip_dead[2]);
        chip3.load({directory, "/chip3.txt"}, chip_dead[3]);
        chip0.start_file(origin_sim);
        chip1.start_file(origin_sim);
        chip2.start_file(origin_sim);
        chip3.start_file(origin_sim);
        write_one(COMMAND, 32'h0000_0004);
        for (int attempt = 0; attempt < 50; attempt++) begin
            read_one(STATUS, value);
            if (!value[7]) break;
            #(2 * US);
        end
        write_one(SCAN_CONTROL, scan_control);
        if ($time > origin_sim) fail($sformatf("setup ran %0d ns past the origin", ($time - origin_sim) / 1000));
        fork
            drive_markers(0);
            drive_markers(1);
        join_none

        if (origin_sim + end_ps > $time) #(origin_sim + end_ps - $time);
        for (longint waited = 0; host.results_received < longint'(expected_results) && waited < 130 * US;
             waited += US)
            #(1 * US);
        read_counters();
        // The smoke scene runs with the segmented-detector mode on, so that ring 4 reaches the checked results.
        if (!segmented_mode || ring4_results == 0)
            fail($sformatf("the scene has the segmented-detector mode %s and %0d results with a ring 4 count",
                           segmented_mode ? "on" : "off", ring4_results));
        finish("complete");
    end

endmodule
