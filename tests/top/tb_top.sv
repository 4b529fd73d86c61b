// Self-checking testbench of the whole image, driven at its pins and compared with the bit-exact model.
`timescale 1ps/1ps
`ifndef TIME_COUNT
`define TIME_COUNT dut.timebase.count
`endif
module tb_top #(
    parameter STORE_LOG2              = 21,
    parameter SDRAM_READ_FALLING_EDGE = 0
);

    localparam real    TICK_PS   = 1562.5;
    localparam longint TIME_MASK = (64'd1 << 36) - 1;
    localparam longint SETUP     = 30720;           // ticks from T0 to the scene's origin, 48 us
    localparam longint US        = 1_000_000;

    // REGISTER MAP
    localparam logic [31:0] ID           = 32'h0000;
    localparam logic [31:0] VERSION      = 32'h0004;
    localparam logic [31:0] STATUS       = 32'h0008;
    localparam logic [31:0] COMMAND      = 32'h000C;
    localparam logic [31:0] SCAN_CONTROL = 32'h0010;
    localparam logic [31:0] MASK_ADDRESS = 32'h00C0;
    localparam logic [31:0] MASK_DATA    = 32'h00C4;
    localparam logic [31:0] T0_LOAD_LOW  = 32'h0180;
    localparam logic [31:0] T0_LOAD_HIGH = 32'h0184;
    localparam logic [31:0] LINK_DOWN_STAMP = 32'h0140;
    localparam logic [31:0] LINK_UP_STAMP   = 32'h0160;
    localparam logic [31:0] STORE_WRITE_POSITION = 32'h0188;
    localparam logic [31:0] STORE_OLDEST         = 32'h018C;
    localparam logic [31:0] STORE_CONTROL        = 32'h0190;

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

    pothos_stem_top #(.STORE_LOG2(STORE_LOG2), .SDRAM_READ_FALLING_EDGE(SDRAM_READ_FALLING_EDGE)) dut (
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

    // DETECTOR CHIPS AND HOST
    chip_driver #(.CHIP(0)) chip0 (.pad_clk(chip_clk[0]), .pad_data(chip_data[0]));
    chip_driver #(.CHIP(1)) chip1 (.pad_clk(chip_clk[1]), .pad_data(chip_data[1]));
    chip_driver #(.CHIP(2)) chip2 (.pad_clk(chip_clk[2]), .pad_data(chip_data[2]));
    chip_driver #(.CHIP(3)) chip3 (.pad_clk(chip_clk[3]), .pad_data(chip_data[3]));

    eth_host host (
        .eth_rxc(eth_rxc), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
        .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd)
    );

    // SDRAM
    // The model stops the simulation with $fatal on every timing or protocol rule that it sees at its pins.
    // The board between them delays every pin as the I/O timing budget does at the corner of +sdram_corner.
    wire        memory_clk, memory_cke, memory_cs_n, memory_ras_n, memory_cas_n, memory_we_n;
    wire [1:0]  memory_ba;
    wire [11:0] memory_a;
    wire [3:0]  memory_dqm;
    tri  [31:0] memory_dq;
    wire [31:0] sdram_dq_out;

    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : sdram_dq_pin
        assign sdram_dq_out[bit_index] = dut.sdram.data_register[bit_index].data_out;

        // The corner's delay step, and a tap setting other than the build's, go into every DQ delay cell
        // once the cells have loaded their own.
        initial begin
            #1;
            dut.sdram.data_register[bit_index].input_delay.tap_delay_ps = board.tap_step;
            if (board.tap_override >= 0) dut.sdram.data_register[bit_index].input_delay.tap = 7'(board.tap_override);
        end
    end

    sdram_board #(.READ_FALLING_EDGE(SDRAM_READ_FALLING_EDGE)) board (
        .fpga_clock(dut.sdram_clk_int), .fpga_memory_clock(sdram_clk),
        .fpga_control({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm}),
        .fpga_dq_out(sdram_dq_out), .fpga_dq_enable(dut.sdram.data_drive), .fpga_dq(sdram_dq),
        .dq_taps(dut.sdram.data_register[0].input_delay.tap),
        .memory_clock(memory_clk),
        .memory_control({memory_cke, memory_cs_n, memory_ras_n, memory_cas_n, memory_we_n, memory_ba, memory_a,
                         memory_dqm}),
        .memory_dq(memory_dq), .memory_drive(memory.drive), .memory_reading(memory.active_current),
        .memory_access(memory.T_AC), .memory_hold(memory.T_OH)
    );

    sdram_model memory (
        .clk(memory_clk), .cke(memory_cke), .cs_n(memory_cs_n), .ras_n(memory_ras_n), .cas_n(memory_cas_n),
        .we_n(memory_we_n), .ba(memory_ba), .a(memory_a), .dqm(memory_dqm), .dq(memory_dq)
    );

    // Board errors count as the bench's
    int board_errors = 0;
    always @(board.errors)
        while (board_errors < board.errors) begin
            board_errors++;
            fail(board.message);
        end

    // WORD MODE
    // Long runs can inject the words behind the IDDRX2F. rx_clk and the IDDRX2F outputs of each chip are
    // forced from its driver, the pins stay quiet, and the delay line taps have no effect.
`ifdef WORD_INJECT
    localparam bit WORD_MODE = 1'b1;

    // The drivers' own variables are forced in, because Verilator does not follow an element of an
    // unpacked net array on the right of a force.
    initial begin
        force dut.path[0].rx_clk = chip0.word_clk;
        force dut.path[0].rx_bits = chip0.word_bits;
        force dut.path[1].rx_clk = chip1.word_clk;
        force dut.path[1].rx_bits = chip1.word_bits;
        force dut.path[2].rx_clk = chip2.word_clk;
        force dut.path[2].rx_bits = chip2.word_bits;
        force dut.path[3].rx_clk = chip3.word_clk;
        force dut.path[3].rx_bits = chip3.word_bits;
    end
`else
    localparam bit WORD_MODE = 1'b0;
`endif

    // BENCH STATE
    int     errors = 0;
    string  plant = "";             // a check made to fail on purpose
    bit     stop_on_error = 0;
    bit     range_checks = 0;         // scan size registers written at and beyond their bounds
    string  out_dir;
    int     summary_fd = 0;
    int     part = 0;
    longint origin_sim = 0;        // simulation time of the scene's origin tick
    longint origin_of_part [2] = '{-1, -1};
    longint origin_tick = 0;
    bit     scene_running = 0;
    bit     finished = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 50) $display("ERROR %0t ps: %s", $time, text);
    endtask

    function automatic longint wrap(input longint value);
        return value & TIME_MASK;
    endfunction

    // Ticks from the origin to a stamp, for stamps within half the wrap after it.
    function automatic longint after_origin(input longint stamp);
        longint delta = wrap(stamp - origin_tick);
        if (delta >= (64'd1 << 35)) delta -= (64'd1 << 36);
        return delta;
    endfunction

    // SCENE FILES
    typedef struct {
        longint pin_ps;
        string  kind;
        longint stamp;
        longint earliest;
        longint latest;
    } marker_t;

    typedef struct {
        logic [31:0] address;
        logic [31:0] value;
    } write_t;

    // A write of the scene at a time after the origin. Status -1 is written again and again until it is taken.
    typedef struct {
        longint      pin_ps;
        logic [31:0] address;
        logic [31:0] value;
        int          status;
        longint      earliest;
        longint      latest;
    } host_write_t;

    typedef struct {
        string    directory;
        longint   origin;
        longint   end_ps;
        string    scenario;
        write_t   writes [$];
        marker_t  markers [$];
        bit       chip_dead_at_end [4];
        int       expected_results;
        host_write_t host_writes [$];
    } scene_t;

    function automatic bit read_scene(input string directory, output scene_t scene);
        int fd;
        int code;
        string key;
        longint value;
        string line;
        bit ok = 1;
        scene.directory = directory;
        scene.origin = -1;
        scene.end_ps = -1;
        scene.expected_results = 0;
        for (int chip = 0; chip < 4; chip++) scene.chip_dead_at_end[chip] = 0;

        fd = $fopen({directory, "/timing.txt"}, "r");
        if (fd == 0) begin
            $display("ERROR cannot open %s/timing.txt", directory);
            return 0;
        end
        while ($fgets(line, fd) != 0) begin
            string text;
            code = $sscanf(line, "%s %d", key, value);
            if (code == 2 && key == "origin") scene.origin = value;
            else if (code == 2 && key == "end_ps") scene.end_ps = value;
            else if (code == 2 && key == "end_stamp") ;
            else if ($sscanf(line, "scenario %s", text) == 1) scene.scenario = text;
            else begin
                $display("ERROR unparsed line in %s/timing.txt: %s", directory, line);
                ok = 0;
            end
        end
        $fclose(fd);
        if (scene.origin < 0 || scene.end_ps < 0 || scene.origin % 4 != 0) begin
            $display("ERROR %s/timing.txt lacks the origin or the end, or the origin is not a multiple of 4", directory);
            ok = 0;
        end

        fd = $fopen({directory, "/regs.txt"}, "r");
        if (fd == 0) begin
            $display("ERROR cannot open %s/regs.txt", directory);
            return 0;
        end
        while ($fgets(line, fd) != 0) begin
            write_t write;
            if ($sscanf(line, "%h %h", write.address, write.value) != 2) begin
                $display("ERROR unparsed line in %s/regs.txt: %s", directory, line);
                ok = 0;
            end else
                scene.writes.push_back(write);
        end
        $fclose(fd);

        fd = $fopen({directory, "/markers.txt"}, "r");
        if (fd == 0) begin
            $display("ERROR cannot open %s/markers.txt", directory);
            return 0;
        end
        while ($fgets(line, fd) != 0) begin
            marker_t marker;
            code = $sscanf(line, "%d %s %d", marker.pin_ps, marker.kind, marker.stamp);
            if (code == 3 && marker.kind == "stop")
                code = $sscanf(line, "%d %s %d %d %d", marker.pin_ps, marker.kind, marker.stamp, marker.earliest,
                               marker.latest);
            if ((marker.kind == "stop" && code == 5) || ((marker.kind == "line" || marker.kind == "frame") && code == 3))
                scene.markers.push_back(marker);
            else begin
                $display("ERROR unparsed line in %s/markers.txt: %s", directory, line);
                ok = 0;
            end
        end
        $fclose(fd);

        fd = $fopen({directory, "/link.txt"}, "r");
        if (fd == 0) begin
            $display("ERROR cannot open %s/link.txt", directory);
            return 0;
        end
        while ($fgets(line, fd) != 0) begin
            int chip;
            string kind;
            if ($sscanf(line, "%d %s %d", chip, kind, value) != 3 || chip < 0 || chip > 3 ||
                (kind != "down" && kind != "up")) begin
                $display("ERROR unparsed line in %s/link.txt: %s", directory, line);
                ok = 0;
            end else
                scene.chip_dead_at_end[chip] = (kind == "down");
        end
        $fclose(fd);

        fd = $fopen({directory, "/writes.txt"}, "r");
        if (fd != 0) begin
            while ($fgets(line, fd) != 0) begin
                host_write_t write;
                string  status_text;
                longint stamp;
                if ($sscanf(line, "%d %d %h %h %s %d %d", write.pin_ps, stamp, write.address, write.value, status_text,
                            write.earliest, write.latest) != 7 ||
                    (status_text != "first" && status_text.atoi() == 0 && status_text != "0")) begin
                    $display("ERROR unparsed line in %s/writes.txt: %s", directory, line);
                    ok = 0;
                end else begin
                    write.status = status_text == "first" ? -1 : status_text.atoi();
                    scene.host_writes.push_back(write);
                end
            end
            $fclose(fd);
        end

        fd = $fopen({directory, "/expected_results.txt"}, "r");
        if (fd == 0) begin
            $display("ERROR cannot open %s/expected_results.txt", directory);
            return 0;
        end
        while ($fgets(line, fd) != 0) scene.expected_results++;
        $fclose(fd);
        return ok;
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

    // Writes in order, up to 32 to a request.
    task automatic write_list(input write_t writes [$]);
        logic [31:0] addresses [32];
        logic [31:0] values [32];
        int count = 0;
        bit ok;
        for (int index = 0; index <= writes.size(); index++) begin
            if (index < writes.size()) begin
                addresses[count] = writes[index].address;
                values[count] = writes[index].value;
                count++;
            end
            if (count == 32 || (index == writes.size() && count != 0)) begin
                host.write_registers(count, addresses, values, ok);
                if (!ok) fail($sformatf("write request ending at entry %0d failed", index));
                count = 0;
            end
        end
    endtask

    // Reads in order, up to 32 to a request. A counter's low word is read just before its high word.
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
    // Mask words are written only where they differ from what the mask holds, zero after power-up, so that
    // a scene without masked pixels does not spend 8,192 writes on them. MASK_ADDRESS is rewritten before
    // each word that follows a skipped one.
    logic [31:0] mask_shadow [logic [12:0]];
    bit full_mask = 0;

    task automatic configure(input scene_t scene, output logic [31:0] scan_control);
        write_t writes [$];
        write_t kept;
        logic [12:0] pointer = 13'd0;
        bit pointer_right = 1;
        scan_control = 32'd1;
        foreach (scene.writes[index]) begin
            write_t write = scene.writes[index];
            if (write.address == SCAN_CONTROL) begin
                scan_control = write.value;
                continue;
            end
            if (write.address == T0_LOAD_LOW || write.address == T0_LOAD_HIGH) continue;
            if (write.address == MASK_ADDRESS) begin
                pointer = write.value[12:0];
                pointer_right = 0;
                continue;
            end
            if (write.address == MASK_DATA) begin
                if (write.value != (mask_shadow.exists(pointer) ? mask_shadow[pointer] : 32'd0) || full_mask) begin
                    if (!pointer_right) begin
                        kept.address = MASK_ADDRESS;
                        kept.value = {19'd0, pointer};
                        writes.push_back(kept);
                        pointer_right = 1;
                    end
                    writes.push_back(write);
                    mask_shadow[pointer] = write.value;
                end else
                    pointer_right = 0;
                pointer++;
                continue;
            end
            writes.push_back(write);
        end
        write_list(writes);
        check_configuration(writes);
    endtask

    // Every configuration register reads back what was written.
    task automatic check_configuration(input write_t writes [$]);
        logic [31:0] addresses [$];
        logic [31:0] expected [$];
        logic [31:0] values [$];
        foreach (writes[index])
            if (writes[index].address >= 32'h0014 && writes[index].address <= 32'h00BC) begin
                addresses.push_back(writes[index].address);
                expected.push_back(writes[index].value);
            end
        read_list(addresses, values);
        foreach (addresses[index])
            if (index < values.size() && values[index] != (expected[index] ^ (plant == "readback" ? 32'd1 : 32'd0)))
                fail($sformatf("register %04h reads %08h after a write of %08h", addresses[index], values[index],
                               expected[index]));
    endtask

    // TIME ORIGIN
    task automatic send_t0(input longint t0_load, input logic [31:0] command);
        write_t writes [$];
        write_t write;
        write.address = T0_LOAD_LOW;
        write.value = t0_load[31:0];
        writes.push_back(write);
        write.address = T0_LOAD_HIGH;
        write.value = {28'd0, t0_load[35:32]};
        writes.push_back(write);
        write.address = COMMAND;
        write.value = command;
        writes.push_back(write);
        write_list(writes);
    endtask

    // T0 loads origin - setup, so tick origin comes setup ticks after T0 and the chips have time to line up.
    // The origin is placed from one reading of the time base count, which is the only use of its inside.
    task automatic start_time(input scene_t scene, input longint setup);
        longint t0_load = wrap(scene.origin - setup);
        longint count;
        longint edge_time;
        longint ahead;
        send_t0(t0_load, 32'h0000_0001);
        for (int wait_step = 0; wait_step < 200 && dut.time_valid !== 1'b1; wait_step++) #(100_000);
        if (dut.time_valid !== 1'b1 || plant == "time_valid") begin
            fail("the time base did not become valid within 20 us of T0");
            return;
        end
        repeat (4) @(posedge dut.time_clk);
        #1;
        edge_time = $time - 1;
        count = longint'(`TIME_COUNT);
        ahead = ((scene.origin >> 2) - count) & ((64'd1 << 34) - 1);
        if (ahead == 0 || ahead > (setup >> 2) || plant == "origin_count") begin
            fail($sformatf("time base count %0d after T0 is not before origin %0d", count, scene.origin));
            return;
        end
        origin_tick = scene.origin;
        origin_sim = edge_time + ahead * 6250;
        origin_of_part[part] = origin_sim;
        $display("%0t ps: origin tick %0d at %0d ps", $time, origin_tick, origin_sim);
    endtask

    // MARKERS
    longint line_rises [$];
    longint frame_rises [$];
    marker_t expected_markers [$];
    marker_t stops [$];

    // Rising edges are kept in time order, so a marker added by a reset finds its place.
    task automatic add_rise(input bit frame, input longint rise);
        int index;
        if (frame) begin
            for (index = frame_rises.size(); index > 0 && frame_rises[index - 1] > rise; index--) ;
            frame_rises.insert(index, rise);
        end else begin
            for (index = line_rises.size(); index > 0 && line_rises[index - 1] > rise; index--) ;
            line_rises.insert(index, rise);
        end
    endtask

    // A pulse is 32 ticks long, or half the gap to the next rise on the same pin when that is shorter.
    task automatic pulse_pin(input bit frame, input longint rise, input longint next_rise);
        longint fall = rise + longint'(32 * TICK_PS);
        if (next_rise > rise && next_rise - rise < longint'(34 * TICK_PS)) fall = rise + (next_rise - rise) / 2;
        #(rise - $time);
        if (frame) frame_marker = 1'b1;
        else line_marker = 1'b1;
        #(fall - $time);
        if (frame) frame_marker = 1'b0;
        else line_marker = 1'b0;
    endtask

    task automatic drive_markers(input bit frame);
        while (1) begin
            longint rise;
            longint next_rise;
            if (frame) begin
                while (frame_rises.size() == 0) #(100_000);
                rise = frame_rises.pop_front();
                next_rise = frame_rises.size() != 0 ? frame_rises[0] : -1;
            end else begin
                while (line_rises.size() == 0) #(100_000);
                rise = line_rises.pop_front();
                next_rise = line_rises.size() != 0 ? line_rises[0] : -1;
            end
            if (rise < $time) begin
                fail($sformatf("marker at %0d ps is already past", rise));
                continue;
            end
            pulse_pin(frame, rise, next_rise);
        end
    endtask

    initial begin
        fork
            drive_markers(0);
            drive_markers(1);
        join_none
    end

    // Marker stamps seen by the scan unit follow markers.txt.
    bit check_markers = 0;
    always @(posedge dut.core_clk)
        if (check_markers && dut.marker_valid && dut.marker_ready) begin
            if (expected_markers.size() == 0)
                fail($sformatf("marker with stamp %0d that the scene does not have", dut.marker_stamp));
            else begin
                automatic marker_t marker = expected_markers.pop_front();
                if (longint'(dut.marker_stamp) != wrap(marker.stamp + (plant == "marker_stamp" ? 4 : 0)) ||
                    dut.marker_frame != (marker.kind == "frame"))
                    fail($sformatf("%s marker stamped %0d (frame %0d), expected %0d", marker.kind, dut.marker_stamp,
                                   dut.marker_frame, marker.stamp));
            end
        end

    // STOPS
    // A stop is the abort command. Its request goes out so that the command acts in the middle of the
    // stamp window that the scene allows, using the latency measured on the SCAN_CONTROL write.
    longint command_latency = -1;
    longint abort_now [$];

    always @(posedge dut.core_clk)
        if (scene_running && dut.scan_abort) abort_now.push_back(longint'(dut.now));

    task automatic send_stop(input marker_t stop);
        longint middle = (after_origin(stop.earliest) + after_origin(stop.latest)) / 2;
        longint act = origin_sim + longint'(real'(middle) * TICK_PS);
        longint send = act - command_latency;
        logic [31:0] addresses [32];
        logic [31:0] data [32];
        logic [7:0]  status [32];
        int earlier_count;
        bit ok;
        if (send - 40 * US > $time) #(send - 40 * US - $time);
        host.lock();
        if (send < $time + 10 * US) fail("no time left to place a stop");
        addresses[0] = COMMAND;
        data[0] = 32'h0000_0002;
        earlier_count = abort_now.size();
        host.transact(2, 1, addresses, data, status, ok, send);
        host.unlock();
        if (!ok || status[0] != 8'd0) fail("stop command not answered");
        if (abort_now.size() == earlier_count || plant == "stop_reach") fail("stop command did not reach the scan unit");
        else begin
            longint seen = abort_now[$];
            if (after_origin(seen) < after_origin(stop.earliest) || after_origin(seen) > after_origin(stop.latest) ||
                plant == "stop_window")
                fail($sformatf("stop acted at %0d, outside %0d to %0d", seen, stop.earliest, stop.latest));
            else
                $display("%0t ps: stop acted at %0d (window %0d to %0d)", $time, seen, stop.earliest, stop.latest);
        end
    endtask

    // LINK EVENTS
    // Each change of a link LED once a scene runs is followed by a read of the stamp that goes with it.
    typedef struct {
        int     chip;
        string  kind;
        longint stamp;
        int     part;
    } link_event_t;

    link_event_t link_events [$];
    bit watch_links = 0;

    task automatic read_stamp(input int chip, input bit up);
        logic [31:0] addresses [$];
        logic [31:0] values [$];
        link_event_t link_event;
        logic [31:0] base = (up ? LINK_UP_STAMP : LINK_DOWN_STAMP) + 32'(8 * chip);
        addresses.push_back(base);
        addresses.push_back(base + 4);
        read_list(addresses, values);
        link_event.chip = chip;
        link_event.kind = up ? "up" : "down";
        link_event.stamp = values.size() == 2 ? longint'({values[1][3:0], values[0]}) : -1;
        link_event.part = part;
        link_events.push_back(link_event);
        $display("%0t ps: chip %0d link %s, stamp %0d", $time, chip, link_event.kind, link_event.stamp);
    endtask

    for (genvar chip = 0; chip < 4; chip++) begin : link_watch
        always @(led[chip])
            if (watch_links) begin
                automatic bit up = led[chip];
                $display("%0t ps: link %0d %s", $time, chip, up ? "up" : "down");
                fork
                    read_stamp(chip, up);
                join_none
            end
    end

    // FRAME STORE
    // store.txt holds what the checker needs to rebuild the store: every result offered to it in order, its
    // ready level, the SDRAM reset, each read of the writer position, each hold and each resend request.
    typedef struct {
        longint at_ps;              // after the origin
        string  kind;               // resend, hold, read or reset_resend
        longint frame;              // the value written for a hold
        longint position;
        longint count;
        string  outcome;            // what the scene means the answer to be
    } store_action_t;

    store_action_t store_actions [$];
    int     store_fd = 0;
    longint merged = 0;             // results offered to the store since power-up
    bit     actions_done = 1;
    int     resends_accepted = 0;
    longint resends_stopped = 0;    // accepted resends that an SDRAM reset stopped before their end packet
    longint stop_act [$];           // when each stop of the running part acts

    always @(posedge dut.core_clk)
        if (dut.result_valid) begin
            if (store_fd != 0)
                $fwrite(store_fd, "merge %0d %0d %0d %0d\n", $time, merged, dut.result_frame, dut.result_position);
            merged++;
        end

    always @(dut.store_ready)
        if (store_fd != 0) $fwrite(store_fd, "ready %0d %0d %0d\n", $time, dut.store_ready, merged);

    always @(dut.sdram_rst)
        if (store_fd != 0) $fwrite(store_fd, "sdram_reset %0d %0d %0d\n", $time, dut.sdram_rst, merged);

    always @(dut.store_hold)
        if (store_fd != 0) $fwrite(store_fd, "store_hold %0d %0d %0d\n", $time, dut.store_hold, merged);

    function automatic bit read_actions(input string file_name);
        int fd = $fopen(file_name, "r");
        string line;
        bit ok = 1;
        if (fd == 0) begin
            $display("ERROR cannot open %s", file_name);
            return 0;
        end
        while ($fgets(line, fd) != 0) begin
            store_action_t action;
            if ($sscanf(line, "%d %s %d %d %d %s", action.at_ps, action.kind, action.frame, action.position,
                        action.count, action.outcome) != 6 ||
                (action.kind != "resend" && action.kind != "hold" && action.kind != "read" &&
                 action.kind != "reset_resend")) begin
                $display("ERROR unparsed line in %s: %s", file_name, line);
                ok = 0;
            end else
                store_actions.push_back(action);
        end
        $fclose(fd);
        return ok;
    endfunction

    // Writer position, oldest position and STATUS in one request. The value is sampled between the two times.
    task automatic read_store(input string why);
        logic [31:0] addresses [$];
        logic [31:0] values [$];
        longint sent = $time;
        addresses = '{STORE_WRITE_POSITION, STORE_OLDEST, STATUS};
        read_list(addresses, values);
        if (values.size() == 3 && store_fd != 0)
            $fwrite(store_fd, "read %0d %0d %0d %0d %08h %s\n", sent, $time, values[0], values[1], values[2], why);
    endtask

    task automatic send_resend(input int index, input store_action_t action);
        logic [7:0] status;
        bit     ok;
        longint sent;
        longint answered;
        host.resend_request(16'(action.frame), 32'(action.position), 32'(action.count), status, ok, sent, answered);
        if (!ok) begin
            fail($sformatf("resend request %0d was not answered", index));
            return;
        end
        if (status == 8'd0) resends_accepted++;
        if (store_fd != 0)
            $fwrite(store_fd, "request %0d %0d %0d %0d %0d %0d %0d %s\n", index, sent, answered, action.frame,
                    action.position, action.count, status, action.outcome);
    endtask

    // Actions keep clear of the 40 us of quiet port before a stop, so that its command latency is the measured one.
    task automatic wait_for_stops();
        bit near = 1;
        while (near) begin
            near = 0;
            foreach (stop_act[index])
                if ($time > stop_act[index] - 60 * US && $time < stop_act[index] + 10 * US) near = 1;
            if (near) #(1 * US);
        end
    endtask

    task automatic run_actions();
        foreach (store_actions[index]) begin
            automatic store_action_t action = store_actions[index];
            automatic longint at = origin_sim + action.at_ps;
            if (action.kind == "reset_resend") continue;
            if (at > $time) #(at - $time);
            wait_for_stops();
            after_end_reads();
            if (action.kind == "hold") begin
                longint sent = $time;
                write_one(STORE_CONTROL, 32'(action.frame));
                if (store_fd != 0) $fwrite(store_fd, "hold %0d %0d %0d\n", sent, $time, action.frame);
            end else if (action.kind == "read")
                read_store("action");
            else begin
                // Only a request meant to meet a running resend goes before the last one has ended
                if (action.outcome != "busy")
                    for (int step = 0; step < 3000 && host.resend_ends + resends_stopped < longint'(resends_accepted);
                         step++)
                        #(1 * US);
                after_end_reads();
                read_store("before");
                send_resend(index, action);
                after_end_reads();
                read_store("after");
            end
        end
        actions_done = 1;
    endtask

    // Every end packet is followed by a read of the writer position, which bounds the cut from above. The
    // action runner lets these reads go first, since the host's lock is not fair.
    int end_reads = 0;

    always @(host.resend_ends)
        if (scene_running) begin
            end_reads++;
            fork
                begin
                    read_store("end");
                    end_reads--;
                end
            join_none
        end

    task automatic after_end_reads();
        while (end_reads != 0) #(100_000);
    endtask

    // The reset scene's request waits at the store's port when the SDRAM reset ends.
    bit sdram_release_watch = 0;

    always @(posedge dut.sdram_clk_int)
        if (sdram_release_watch && !dut.sdram_rst) begin
            sdram_release_watch = 0;
            if (!dut.resend_request_valid || plant == "reset_request")
                fail("no resend request waited at the store in the first cycle after the SDRAM reset");
            else if (store_fd != 0)
                $fwrite(store_fd, "first_cycle %0d\n", $time);
        end

    // No request is taken once the store's side has been in reset for longer than its synchronizer.
    int sdram_reset_cycles = 0;

    always @(posedge dut.eth_tx_clk) begin
        if (dut.resend_request_valid && dut.resend_request_ready && (sdram_reset_cycles > 4 || plant == "reset_take"))
            fail("the store took a resend request during the SDRAM reset");
        sdram_reset_cycles = dut.sdram_rst ? sdram_reset_cycles + 1 : 0;
    end

    // RESETS IN TRAFFIC
    // A port must not take a transfer while its domain is in reset.
    for (genvar chip = 0; chip < 4; chip++) begin : reset_watch
        always @(posedge dut.core_clk)
            if ((dut.core_rst ^ (plant == "reset_port")) && dut.path[chip].event_valid && dut.path[chip].event_ready)
                fail($sformatf("lane %0d took an event during the core reset", chip));
    end

    always @(posedge dut.core_clk) begin
        if ((dut.core_rst ^ (plant == "marker_port")) && dut.marker_valid && dut.marker_ready)
            fail("the scan unit took a marker during the core reset");
        if ((dut.core_rst ^ (plant == "result_port")) && dut.result_valid) fail("a result was offered during the core reset");
    end

    string  reset_domain = "";
    longint reset_at = -1;          // pin time of the reset in the first part
    longint second_origin = 0;      // tick origin of the second part
    longint reset_time = -1;        // simulation time of the reset
    longint reset_released = -1;
    bit     markers_forbidden = 0;

    always @(posedge dut.core_clk)
        if (markers_forbidden && dut.marker_valid && dut.marker_ready)
            fail($sformatf("marker stamped %0d while the time base had not seen T0 since its reset", dut.marker_stamp));

    longint valid_fell = -1;
    always @(negedge dut.time_valid) valid_fell = $time;

    task automatic inject_reset();
        wait (scene_running);
        #(origin_sim + reset_at - $time);
        reset_time = $time;
        $display("%0t ps: reset of %s", $time, reset_domain);
        if (reset_domain == "core") begin
            check_markers = 0;
            write_one(COMMAND, 32'h0000_0100);
            reset_released = $time;
        end else if (reset_domain == "sdram") begin
            int request = -1;
            foreach (store_actions[index])
                if (store_actions[index].kind == "reset_resend") request = index;
            // With a request to place, the reset is held by a force from its rise until the request waits at
            // the store's port, and released just after an sdram_clk edge.
            if (request >= 0)
                fork
                    begin
                        @(posedge dut.sdram_rst);
                        force dut.sdram_rst = 1'b1;
                    end
                join_none
            read_store("reset");
            write_one(COMMAND, 32'h0000_0400);

            // A resend that runs now ends without its end packet
            if (host.resend_ends + resends_stopped < longint'(resends_accepted))
                resends_stopped = longint'(resends_accepted) - host.resend_ends;
            if (request >= 0) begin
                for (int step = 0; step < 100 && dut.sdram_rst !== 1'b1; step++) #(100_000);
                if (dut.sdram_rst !== 1'b1) fail("COMMAND bit 10 did not reset the SDRAM domain");
                fork
                    send_resend(request, store_actions[request]);
                join_none
                for (int step = 0; step < 400 && dut.resend_request_valid !== 1'b1; step++) #(100_000);
                repeat (8) @(posedge dut.sdram_clk_int);
                sdram_release_watch = 1;
                #1 release dut.sdram_rst;
            end
            reset_released = $time;
        end else if (reset_domain == "time") begin
            longint release_edge;
            check_markers = 0;
            @(posedge dut.time_clk);
            release_edge = $time + 160 * 6250;
            force dut.time_rst = 1'b1;
            // A line marker that the IDDRX1F samples just before the release, so the time base sees it in its
            // first cycle out of reset. It must not be stamped.
            #(release_edge - 6250 - longint'(TICK_PS) - $time);
            line_marker = 1'b1;
            #(release_edge - $time + 1);
            release dut.time_rst;
            reset_released = $time;
            #(longint'(32 * TICK_PS));
            line_marker = 1'b0;
            #(1 * US);
            markers_forbidden = 1;
        end else if (reset_domain == "t0") begin
            // T0 while the scan runs, loading a time ahead of the first part's. The reset is timed from the fall
            // of time_valid, where the core aborts the frame, since the write takes a few microseconds.
            check_markers = 0;
            send_t0(wrap(second_origin - 4 * SETUP), plant == "t0_reset" ? 32'd0 : 32'h0000_0001);
            for (int step = 0; step < 200 && dut.time_valid !== 1'b1; step++) #(100_000);
            if (dut.time_valid !== 1'b1 || valid_fell < reset_time)
                fail("the T0 of the reset did not restart the time base");
            else
                reset_time = valid_fell;
            reset_released = $time;
        end else if (reset_domain == "eth") begin
            longint rxc_edge = longint'(real'($time) / 4000.2) + 400;
            if (rxc_edge % 2 == 0) rxc_edge++;
            host.tolerate_bad = 1'b1;
            host.live_sequence_known = 1'b0;
            host.resend_sequence_known = 1'b0;
            force dut.eth_rst = 1'b1;
            force dut.eth_rx_rst = 1'b1;
            // The eth_clk side leaves reset first, as the receive reset follows it through its own
            // synchronizer. The read request's first nibble is sampled one RXC period before the receive
            // reset ends, so the unit sees it in its first cycle out of reset.
            fork
                first_cycle_read(host.rxc_edge_time(rxc_edge - 3));
            join_none
            #(host.rxc_edge_time(rxc_edge) - $time - 200_000);
            @(posedge dut.eth_tx_clk);
            #1 release dut.eth_rst;
            #(host.rxc_edge_time(rxc_edge) - $time + 1);
            release dut.eth_rx_rst;
            reset_released = $time;
            #(20 * US);
            host.tolerate_bad = 1'b0;
        end else if (reset_domain.len() == 3 && reset_domain.substr(0, 1) == "rx") begin
            int chip = reset_domain.substr(2, 2).atoi();
            case (chip)
                0: force dut.path[0].rx_reset_request = 1'b1;
                1: force dut.path[1].rx_reset_request = 1'b1;
                2: force dut.path[2].rx_reset_request = 1'b1;
                default: force dut.path[3].rx_reset_request = 1'b1;
            endcase
            #(2 * US);
            case (chip)
                0: release dut.path[0].rx_reset_request;
                1: release dut.path[1].rx_reset_request;
                2: release dut.path[2].rx_reset_request;
                default: release dut.path[3].rx_reset_request;
            endcase
            reset_released = $time;
        end else
            fail({"unknown reset domain ", reset_domain});
    endtask

    task automatic first_cycle_read(input longint not_before);
        logic [31:0] addresses [32];
        logic [31:0] data [32];
        logic [7:0]  status [32];
        bit ok;
        host.lock();
        addresses[0] = ID;
        data[0] = 32'd0;
        host.transact(1, 1, addresses, data, status, ok, not_before);
        host.unlock();
        if (!ok || data[0] != 32'h5053_5445 || plant == "first_cycle_read")
            fail("the read in the first cycle after the eth reset was not answered");
    endtask

    // RESENDS CUT BY AN ETH RESET
    // +resend_cuts=kind:point,... places an eth reset on a resend request once the live results have all
    // arrived. The kind is clock (eth_rst held by the bench) or soft (a COMMAND bit 9 pulse at the register
    // file's output). The point is where the reset meets the request: before (received, not yet offered to
    // the store), crossing (offered, no status back), accepted (status back, reply not sent), reply (reply
    // on the wire) or last_byte (one byte time before the host has the whole reply). A cut request must either get its reply and run, or leave no reply and no resend packet.
    // A second request, placed so that its first nibble is sampled in the last receive cycle of the reset,
    // must then be served. After a last_byte cut it goes once the cut resend has ended.
    string  resend_cuts = "";
    bit     cuts_done = 1;
    bit     cut_watch = 0;
    longint cut_valid = -1;             // first eth_tx_clk edge with the request offered to the store
    longint cut_status = -1;            // first edge with the accepted status back
    longint cut_reply = -1;             // first edge with a frame leaving after the status
    longint cut_reset = -1;             // rise of eth_rst
    bit     next_queued = 0;            // the request after the reset is out and the receive reset has ended
    int     next_request_tag = 0;
    longint next_request_sent = -1;

    always @(posedge dut.eth_tx_clk)
        if (cut_watch) begin
            if (cut_valid < 0 && dut.resend_request_valid) cut_valid = $time;
            if (cut_status < 0 && dut.resend_status_valid && dut.resend_status == 2'd0) cut_status = $time;
        end

    always @(posedge eth_tx_ctl)
        if (cut_watch && cut_status >= 0 && cut_reply < 0) cut_reply = $time;

    always @(posedge dut.eth_rst)
        if (cut_watch && cut_reset < 0) cut_reset = $time;

    // A resend request queued for the pins at or after not_before, without waiting for its reply
    task automatic queue_resend(input int frame, input int position, input int count, input longint not_before,
                                output int tag);
        byte unsigned payload [$];
        logic [159:0] request;
        tag = host.next_tag;
        host.next_tag = (host.next_tag % 255) + 1;
        if (host.replies.exists(tag)) host.replies.delete(tag);
        request = {16'h5053, 8'h03, 8'(tag), 32'd0, 16'(frame), 16'd0, 32'(position), 32'(count)};
        for (int index = 19; index >= 0; index--) payload.push_back(request[8 * index +: 8]);
        host.queue_frame(host.udp_frame(payload), not_before);
    endtask

    task automatic await_reply(input int tag, input longint limit, output bit ok, output logic [7:0] status,
                               output longint answered);
        longint deadline = $time + limit;
        while (!host.replies.exists(tag) && $time < deadline) #(100_000);
        ok = host.replies.exists(tag);
        status = ok ? host.replies[tag].resend_status : 8'hFF;
        answered = ok ? host.replies[tag].time_ps : -1;
    endtask

    task automatic wait_resends_end(input longint limit);
        longint waited = 0;
        while (host.resend_ends + resends_stopped < longint'(resends_accepted) && waited < limit) begin
            #(100_000);
            waited += 100_000;
        end
    endtask

    function automatic string cut_phase(input longint reset);
        if (cut_valid < 0 || reset <= cut_valid) return "before";
        if (cut_status < 0 || reset <= cut_status) return "crossing";
        if (cut_reply < 0 || reset <= cut_reply) return "accepted";
        return "reply";
    endfunction

    // One core_clk edge sees the pulse, the first after the call
    task automatic soft_pulse();
        force dut.eth_soft_reset = 1'b1;
        @(posedge dut.core_clk);
        #1 release dut.eth_soft_reset;
    endtask

    // After a soft reset the receive reset follows eth_rst through three flops on RXC, so it ends on the third
    // rising edge after eth_rst falls. The request's first nibble goes out on the falling edge after the first
    // of them.
    task automatic first_cycle_resend(input int frame, input int position, input int count);
        longint fall;
        longint first;
        longint release_edge;
        @(negedge dut.eth_rst);
        fall = $time;
        first = host.rxc_edges + 1;
        if (first % 2 == 0) first++;
        release_edge = first + 4;
        next_request_sent = host.rxc_edge_time(first + 1) + 2000;
        queue_resend(frame, position, count, host.rxc_edge_time(first + 1), next_request_tag);
        @(negedge dut.eth_rx_rst);
        if ($time < host.rxc_edge_time(release_edge) - 1000 || $time > host.rxc_edge_time(release_edge) + 3000 ||
            plant == "cut_first_cycle")
            fail($sformatf("receive reset ended at %0d ps, the request was placed for the edge at %0d ps", $time,
                           host.rxc_edge_time(release_edge)));
        next_queued = 1;
    endtask

    task automatic log_request(input int index, input longint sent, input longint answered, input int frame,
                               input int position, input int count, input logic [7:0] status, input string outcome);
        if (store_fd != 0)
            $fwrite(store_fd, "request %0d %0d %0d %0d %0d %0d %0d %s\n", index, sent, answered, frame, position,
                    count, status, outcome);
    endtask

    task automatic run_cuts(input int expected_results);
        string   kinds [$];
        string   points [$];
        string   item = "";
        longint  frame_end_offset = 72 * 8000;      // preamble, 60 bytes and the FCS at one byte per 8 ns
        longint  offset_valid, offset_status, offset_reply;
        longint  soft_latency;
        int      frame = 0;
        int      position = 0;
        int      count = 20;
        int      tag;
        bit      ok;
        logic [7:0] status;
        longint  sent, answered, started;
        int      sent_index;

        for (int index = 0; index <= resend_cuts.len(); index++)
            if (index == resend_cuts.len() || resend_cuts[index] == ",") begin
                int colon = -1;
                for (int at = 0; at < item.len(); at++) if (item[at] == ":") colon = at;
                if (colon < 0) fail({"resend cut without a kind: ", item});
                else begin
                    kinds.push_back(item.substr(0, colon - 1));
                    points.push_back(item.substr(colon + 1, item.len() - 1));
                end
                item = "";
            end else
                item = {item, resend_cuts.substr(index, index)};
        foreach (kinds[index])
            if ((kinds[index] != "clock" && kinds[index] != "soft") ||
                (points[index] != "before" && points[index] != "crossing" && points[index] != "accepted" &&
                 points[index] != "reply" && points[index] != "last_byte"))
                fail($sformatf("resend cut %s:%s is not a kind and point the bench knows", kinds[index], points[index]));

        // Live results first, so that no cut drops one
        for (int step = 0; step < 3000 && host.results_received - part_results_start < longint'(expected_results);
             step++)
            #(1 * US);
        #(20 * US);

        // Calibration request, not cut: offsets of its steps from its first nibble on the pins
        after_end_reads();
        read_store("before");
        host.lock();
        cut_valid = -1;
        cut_status = -1;
        cut_reply = -1;
        cut_watch = 1;
        sent_index = host.send_started.size();
        queue_resend(frame, position, count, 0, tag);
        await_reply(tag, 200 * US, ok, status, answered);
        cut_watch = 0;
        sent = host.send_started.size() > sent_index ? host.send_started[sent_index] : -1;
        if (!ok || status != 8'd0 || cut_valid < 0 || cut_status < 0 || sent < 0) begin
            fail("the calibration resend request was not accepted");
            host.unlock();
            cuts_done = 1;
            return;
        end
        resends_accepted++;
        log_request(200, sent, answered, frame, position, count, status, "accepted");
        offset_valid = cut_valid - sent;
        offset_status = cut_status - sent;
        offset_reply = answered - sent;
        $display("%0t ps: resend request steps after its first nibble: offered %0d ps, accepted %0d ps, reply end %0d ps",
                 $time, offset_valid, offset_status, offset_reply);
        host.unlock();
        wait_resends_end(500 * US);
        after_end_reads();
        read_store("after");

        // Soft reset latency from the register file's output to eth_rst, with nothing in flight
        host.lock();
        host.tolerate_bad = 1'b1;
        host.live_sequence_known = 1'b0;
        host.resend_sequence_known = 1'b0;
        cut_reset = -1;
        cut_watch = 1;
        started = $time;
        soft_pulse();
        wait (cut_reset >= 0);
        soft_latency = cut_reset - started;
        cut_watch = 0;
        @(negedge dut.eth_rx_rst);
        #(2 * US);
        host.unlock();
        $display("%0t ps: soft reset latency %0d ps", $time, soft_latency);

        foreach (kinds[index]) begin
            automatic longint cut_at;
            automatic int     later_tag;
            automatic int     cut_position = 100 + 60 * index;
            automatic int     later_position = cut_position + 30;
            automatic longint ends_before, results_before;
            automatic bit     cut_ok, later_ok;
            automatic logic [7:0] cut_answer, later_answer;
            automatic longint cut_sent, later_sent, cut_answered, later_answered;
            automatic string  phase;
            automatic longint cut_results, cut_ends;
            automatic longint cut_released = -1;

            after_end_reads();
            read_store("before");
            host.lock();
            host.tolerate_bad = 1'b1;
            host.resend_sequence_known = 1'b0;
            ends_before = host.resend_ends;
            results_before = host.resend_results;
            cut_valid = -1;
            cut_status = -1;
            cut_reply = -1;
            cut_reset = -1;
            cut_watch = 1;
            sent_index = host.send_started.size();
            queue_resend(frame, cut_position, count, 0, tag);
            while (host.send_started.size() == sent_index) #(1000);
            cut_sent = host.send_started[sent_index];
            case (points[index])
                "before":   cut_at = cut_sent + (frame_end_offset + offset_valid) / 2;
                "crossing": cut_at = cut_sent + (offset_valid + offset_status) / 2;
                "accepted": cut_at = cut_sent + offset_status + 16_000;
                "reply":    cut_at = cut_sent + offset_reply - 300_000;
                default:    cut_at = cut_sent + offset_reply - 8_000;
            endcase
            if (kinds[index] == "soft") cut_at -= soft_latency;
            if (cut_at > $time) #(cut_at - $time);
            next_queued = 0;
            if (kinds[index] == "soft") begin
                fork
                    first_cycle_resend(frame, later_position, count);
                join_none
                soft_pulse();
                wait (cut_reset >= 0);
            end else begin
                // Both resets are held by the bench, as in the reset_eth scene, and the receive reset is released
                // just after the RXC edge that samples the request's second nibble.
                automatic longint release_edge = host.rxc_edges + 250;
                if (release_edge % 2 == 0) release_edge++;
                if (cut_reset < 0) cut_reset = $time;
                force dut.eth_rst = 1'b1;
                force dut.eth_rx_rst = 1'b1;
                next_request_sent = host.rxc_edge_time(release_edge - 3) + 2000;
                if (points[index] != "last_byte")
                    queue_resend(frame, later_position, count, host.rxc_edge_time(release_edge - 3),
                                 next_request_tag);
                #(host.rxc_edge_time(release_edge) - $time - 200_000);
                @(posedge dut.eth_tx_clk);
                #1 release dut.eth_rst;
                #(host.rxc_edge_time(release_edge) - $time + 1);
                release dut.eth_rx_rst;
                cut_released = $time;
                next_queued = 1;
            end
            phase = cut_phase(cut_reset);
            cut_watch = 0;
            wait (next_queued);
            if (cut_released < 0) cut_released = $time;
            later_tag = next_request_tag;
            later_sent = next_request_sent;
            $display("%0t ps: cut %0d, %s reset %0d ps after the request's first nibble, %s", $time, index,
                     kinds[index], cut_reset - cut_sent, phase);

            // The cut request: a reply that left before the reset, or none. An answered resend runs, but the
            // reset may drop its queued packets, so the next request may find it running or ended.
            await_reply(tag, 50 * US, cut_ok, cut_answer, cut_answered);
            if (cut_ok && cut_answer == 8'd0) resends_accepted++;
            if (points[index] == "last_byte") begin
                // The next request waits until the cut resend has ended, so that its answer is certain
                host.unlock();
                wait_resends_end(500 * US);
                after_end_reads();
                read_store("between");
                host.lock();
                sent_index = host.send_started.size();
                queue_resend(frame, later_position, count, 0, later_tag);
                while (host.send_started.size() == sent_index) #(1000);
                later_sent = host.send_started[sent_index];
            end
            await_reply(later_tag, 200 * US, later_ok, later_answer, later_answered);
            if (!later_ok || !(later_answer == 8'd0 || (later_answer == 8'd2 && cut_ok && cut_answer == 8'd0)))
                fail($sformatf("cut %0d (%s reset, %s): the request in the first cycle after the reset was answered %0d",
                               index, kinds[index], phase, later_ok ? int'(later_answer) : -1));
            else if (later_answer == 8'd0)
                resends_accepted++;
            host.unlock();
            wait_resends_end(500 * US);
            if (host.resend_ends + resends_stopped < longint'(resends_accepted) && cut_ok && cut_answer == 8'd0)
                resends_stopped++;      // its end packet went with the reset
            after_end_reads();

            // Whatever the next request does not account for came from the cut request
            cut_results = host.resend_results - results_before - (later_ok && later_answer == 8'd0 ? longint'(count) : 0);
            cut_ends = host.resend_ends - ends_before - longint'(later_ok && later_answer == 8'd0);
            if (cut_ok)
                log_request(210 + index, cut_sent, cut_answered, frame, cut_position, count, cut_answer,
                            cut_answer != 8'd0 ? "busy" : cut_results < longint'(count) ? "gap" : "accepted");
            if (later_ok)
                log_request(220 + index, later_sent, later_answered, frame, later_position, count, later_answer,
                            later_answer == 8'd2 ? "busy" : "accepted");
            read_store("after");
            if (kinds.size() == 1 && reset_domain == "") begin
                // The scene's only eth reset, for the store checker's rule on resends that lose packets
                reset_domain = "eth";
                reset_time = cut_reset;
                reset_released = cut_released;
            end

            if (phase != (points[index] == "last_byte" ? "reply" : points[index]) || plant == "cut_point")
                fail($sformatf("cut %0d (%s reset) meant for %s landed %s: offered %0d, status %0d, reply %0d, reset %0d ps",
                               index, kinds[index], points[index], phase, cut_valid, cut_status, cut_reply, cut_reset));
            if (cut_ok && cut_answer == 8'd0 ? cut_results < 0 || cut_results > longint'(count) || cut_ends < 0 || cut_ends > 1
                                             : cut_results != 0 || cut_ends != 0 || plant == "cut_packets")
                fail($sformatf("cut %0d (%s reset, %s): %0d resent results and %0d end packets from the cut request, which %s",
                               index, kinds[index], phase, cut_results, cut_ends,
                               cut_ok ? $sformatf("was answered %0d", cut_answer) : "had no reply"));
            $display("%0t ps: cut %0d, %s reset %s: cut request %s, next request answered %0d",
                     $time, index, kinds[index], phase, cut_ok ? $sformatf("answered %0d", cut_answer) : "dropped",
                     later_ok ? int'(later_answer) : -1);
            #(20 * US);
            host.tolerate_bad = 1'b0;
        end
        cuts_done = 1;
    endtask

    // HOST WRITES DURING A SCENE
    // The core's register bus is watched so that each access of the scene can be placed in core time. A write
    // repeated until it is taken goes out in requests of 32 entries, back to back, and must be taken in the
    // first request after busy falls, every entry before the fall refused with status 2 and every later one
    // taken, with busy falling inside the model's band.
    localparam int  REPEAT_ENTRIES = 32;
    localparam longint TAKE_LIMIT_US = 4;     // from the fall of busy to the entry that is taken
    localparam longint DECISION_LAG_PS = 12 * 11111;  // busy level to a response, in core_clk cycles
    logic [15:0] bus_address;
    bit          bus_write;
    longint      busy_fall_tick = -1;
    longint      busy_fall_ps = -1;
    longint      taken_tick = -1;
    longint      taken_ps = -1;
    longint      refused_after_fall = 0;
    logic [31:0] watched_address = 32'hFFFF_FFFF;
    bit          scan_busy_last = 1'b0;
    bit          host_writes_done = 1;
    longint      repeat_taken_ps = -1;
    int          host_write_reports = 0;

    always @(posedge dut.core_clk) begin
        if (dut.reg_valid && dut.reg_ready) begin
            bus_address = dut.reg_address;
            bus_write = dut.reg_write;
        end
        if (dut.reg_resp_valid && bus_write && {bus_address[15:2], 2'b00} == watched_address[15:0]) begin
            if (dut.reg_resp_status == 3'd0 && taken_tick < 0) begin
                taken_tick = 4 * longint'(`TIME_COUNT);
                taken_ps = $time;
            end
            // A refusal decided on the busy level of the last few cycles may leave after the fall.
            if (dut.reg_resp_status != 3'd0 && busy_fall_tick >= 0 && $time - busy_fall_ps > DECISION_LAG_PS)
                refused_after_fall++;
        end
        if (scan_busy_last && !dut.scan_busy && watched_address != 32'hFFFF_FFFF && busy_fall_tick < 0) begin
            busy_fall_tick = 4 * longint'(`TIME_COUNT);
            busy_fall_ps = $time;
        end
        scan_busy_last <= dut.scan_busy;
    end

    // Ticks of a stamp from the origin, for a count read from the time base
    function automatic longint tick_after_origin(input longint tick);
        return after_origin(wrap(tick));
    endfunction

    // Writes of one time go out as the entries of one request.
    task automatic host_write_once(input host_write_t writes [$], input int first);
        logic [31:0] addresses [32];
        logic [31:0] data [32];
        logic [7:0]  status [32];
        longint send = origin_sim + writes[0].pin_ps - command_latency;
        bit ok;
        if (send > $time) #(send - $time);
        foreach (writes[entry]) begin
            addresses[entry] = writes[entry].address;
            data[entry] = writes[entry].value;
        end
        host.lock();
        host.transact(2, writes.size(), addresses, data, status, ok);
        host.unlock();
        if (!ok) begin
            fail($sformatf("scene write %0d to %04h not answered", first, writes[0].address));
            return;
        end
        foreach (writes[entry])
            if (int'(status[entry]) != writes[entry].status || plant == "write_status")
                fail($sformatf("scene write %0d of %08h to %04h answered %0d, expected %0d", first + entry,
                               writes[entry].value, writes[entry].address, status[entry], writes[entry].status));
            else
                $display("%0t ps: scene write %0d of %08h to %04h answered %0d", $time, first + entry,
                         writes[entry].value, writes[entry].address, status[entry]);
        host_write_reports += writes.size();
    endtask

    task automatic host_write_repeated(input host_write_t write, input int index);
        logic [31:0] addresses [32];
        logic [31:0] data [32];
        logic [7:0]  status [32];
        longint send = origin_sim + write.pin_ps - command_latency;
        longint give_up;
        int requests = 0;
        int refused = 0;
        bit taken = 0;
        bit ok;
        if (send > $time) #(send - $time);
        // The registers of one switch after the first go out once busy has fallen, and are taken at once.
        if (repeat_taken_ps >= 0 && $time - repeat_taken_ps < 50 * US && !dut.scan_busy) begin
            for (int entry = 0; entry < REPEAT_ENTRIES; entry++) begin
                addresses[entry] = write.address;
                data[entry] = write.value;
            end
            host.lock();
            host.transact(2, REPEAT_ENTRIES, addresses, data, status, ok);
            host.unlock();
            for (int entry = 0; entry < REPEAT_ENTRIES && ok; entry++)
                if (status[entry] != 8'd0) ok = 0;
            if (!ok) fail($sformatf("repeated scene write %0d after the switch's first was not taken at once", index));
            repeat_taken_ps = $time;
            return;
        end
        watched_address = write.address;
        busy_fall_tick = -1;
        taken_tick = -1;
        refused_after_fall = 0;
        give_up = origin_sim + longint'(real'(after_origin(write.latest)) * TICK_PS) + 100 * US;
        while (!taken && $time < give_up) begin
            for (int entry = 0; entry < REPEAT_ENTRIES; entry++) begin
                addresses[entry] = write.address;
                data[entry] = write.value;
            end
            host.lock();
            host.transact(2, REPEAT_ENTRIES, addresses, data, status, ok);
            host.unlock();
            requests++;
            if (!ok) begin
                fail($sformatf("repeated scene write %0d not answered", index));
                return;
            end
            for (int entry = 0; entry < REPEAT_ENTRIES; entry++) begin
                if (status[entry] == 8'd0) taken = 1;
                else if (taken || status[entry] != 8'd2 || plant == "write_refused")
                    fail($sformatf("repeated scene write %0d: entry %0d of request %0d answered %0d", index, entry,
                                   requests, status[entry]));
                else refused++;
            end
        end
        #(1 * US);
        watched_address = 32'hFFFF_FFFF;
        if (!taken) begin
            fail($sformatf("repeated scene write %0d of %08h to %04h never taken", index, write.value, write.address));
            return;
        end
        if (busy_fall_tick < 0 || taken_tick < 0) begin
            fail($sformatf("repeated scene write %0d: busy fall or taken entry not seen on the core bus", index));
            return;
        end
        if (tick_after_origin(busy_fall_tick) < after_origin(write.earliest) - 64 ||
            tick_after_origin(busy_fall_tick) > after_origin(write.latest) + 64 || plant == "busy_band")
            fail($sformatf("busy fell at tick %0d after the origin, outside the model's band %0d to %0d",
                           tick_after_origin(busy_fall_tick), after_origin(write.earliest), after_origin(write.latest)));
        if (refused_after_fall != 0 || taken_ps - busy_fall_ps > TAKE_LIMIT_US * US || plant == "take_late")
            fail($sformatf("repeated scene write %0d taken %0d ns after busy fell, %0d refused after the fall", index,
                           (taken_ps - busy_fall_ps) / 1000, refused_after_fall));
        $display("%0t ps: scene write %0d of %08h to %04h refused %0d times in %0d requests, taken %0d ns after busy fell",
                 $time, index, write.value, write.address, refused, requests, (taken_ps - busy_fall_ps) / 1000);
        repeat_taken_ps = $time;
        host_write_reports++;
        if (out_dir != "") begin
            int fd = $fopen({out_dir, "/host_writes.txt"}, "a");
            if (fd != 0) begin
                $fwrite(fd, "taken %0d %04h %0d %0d %0d %0d\n", index, write.address, refused, requests,
                        (taken_ps - busy_fall_ps) / 1000, tick_after_origin(busy_fall_tick));
                $fclose(fd);
            end
        end
    endtask

    task automatic run_host_writes(input scene_t scene);
        int index = 0;
        host_writes_done = 0;
        while (index < scene.host_writes.size()) begin
            if (scene.host_writes[index].status < 0) begin
                host_write_repeated(scene.host_writes[index], index);
                index++;
            end else begin
                host_write_t group [$];
                int first = index;
                while (index < scene.host_writes.size() && scene.host_writes[index].status >= 0 && group.size() < 32 &&
                       scene.host_writes[index].pin_ps == scene.host_writes[first].pin_ps)
                    group.push_back(scene.host_writes[index++]);
                host_write_once(group, first);
            end
        end
        host_writes_done = 1;
    endtask

    // RING 4 OF THE EXPECTED RESULTS
    // A scene can require that the model gives ring 4 counts (mode on), none (mode off), or a ring 4 clamped
    // at 16,383 with the saturated flag, so that a scene cannot pass without showing its point.
    task automatic check_ring4_expectation(input string directory, input string wanted);
        int fd = $fopen({directory, "/expected_results.txt"}, "r");
        string line;
        int nonzero = 0;
        int clamped = 0;
        int total = 0;
        int first_frame = 0;          // counted in the first frame, which a switch runs with the mode off
        if (fd == 0) begin
            fail({"cannot open the expected results in ", directory});
            return;
        end
        while ($fgets(line, fd) != 0) begin
            longint seq, frame, position;
            logic [127:0] result;
            if ($sscanf(line, "%d %d %d %h", seq, frame, position, result) != 4) continue;
            total++;
            if (result[17:4] != 14'd0) nonzero++;
            if (result[17:4] != 14'd0 && frame == 0) first_frame++;
            if (result[17:4] == 14'd16383 && result[2]) clamped++;
        end
        $fclose(fd);
        $display("ring 4 in %s: %0d of %0d results counted, %0d clamped", directory, nonzero, total, clamped);
        if ((wanted == "nonzero" && nonzero == 0) || (wanted == "zero" && nonzero != 0) ||
            (wanted == "clamped" && clamped == 0) || total == 0 ||
            (wanted == "switch" && (first_frame != 0 || nonzero == 0)) ||
            (wanted != "nonzero" && wanted != "zero" && wanted != "clamped" && wanted != "switch"))
            fail($sformatf("ring 4 expectation %s not met by the scene: %0d of %0d results counted, %0d clamped",
                           wanted, nonzero, total, clamped));
    endtask

    // RANGE CHECKS
    // Writes at each bound of the scan size registers and one past it, before the scan starts and once while
    // it runs. The last write taken restores the scene's value, so the scan must run with it.
    task automatic range_write(input logic [31:0] address, input logic [31:0] value, input int expected,
                               input logic [31:0] readback);
        logic [31:0] addresses [32];
        logic [31:0] data [32];
        logic [7:0]  status [32];
        logic [31:0] value_read;
        bit ok;
        host.lock();
        addresses[0] = address;
        data[0] = value;
        host.transact(2, 1, addresses, data, status, ok);
        host.unlock();
        if (!ok || int'(status[0]) != expected || plant == "range_status")
            fail($sformatf("write of %08h to %04h answered %0d, expected %0d", value, address, status[0], expected));
        read_one(address, value_read);
        if (value_read != readback)
            fail($sformatf("register %04h reads %08h after a write of %08h, expected %08h", address, value_read, value,
                           readback));
        host_write_reports++;
    endtask

    logic [31:0] range_address [4] = '{32'h0014, 32'h0018, 32'h001C, 32'h0020};
    longint      range_low [4] = '{1, 1, 128, 0};
    longint      range_high [4] = '{1024, 1024, 32000, 65535};

    task automatic range_checks_idle(input scene_t scene);
        for (int register = 0; register < 4; register++) begin
            logic [31:0] kept = 32'd0;
            foreach (scene.writes[index])
                if (scene.writes[index].address == range_address[register]) kept = scene.writes[index].value;
            range_write(range_address[register], 32'(range_low[register]), 0, 32'(range_low[register]));
            range_write(range_address[register], 32'(range_high[register]), 0, 32'(range_high[register]));
            range_write(range_address[register], kept, 0, kept);
            range_write(range_address[register], 32'(range_low[register] - 1), 4, kept);
            range_write(range_address[register], 32'(range_high[register] + 1), 4, kept);
        end
    endtask

    task automatic range_checks_busy(input scene_t scene);
        #(20 * US);
        for (int register = 0; register < 4; register++) begin
            logic [31:0] kept = 32'd0;
            foreach (scene.writes[index])
                if (scene.writes[index].address == range_address[register]) kept = scene.writes[index].value;
            range_write(range_address[register], 32'(range_high[register] + 1), 2, kept);
            range_write(range_address[register], 32'(range_low[register]), 2, kept);
        end
    endtask

    // SCENE PART
    // Scan off, configuration while the scan is idle, T0, counters cleared, scan on, all before the origin.
    // Positions left open by a reset keep the scan busy until the new time base has closed them, so then
    // T0 comes first and the configuration after.
    longint enable_time = -1;
    logic   enable_last = 1'b0;
    always @(posedge dut.core_clk) begin
        if (dut.scan_enable !== enable_last) enable_time = $time;
        enable_last <= dut.scan_enable;
    end

    longint part_results_start = 0;
    longint resend_wait_us = 2000;  // longest wait for the last resend after the scene's end

    task automatic run_part(input scene_t scene, input longint cut_ps);
        logic [31:0] scan_control;
        logic [31:0] status;
        longint end_time;
        longint waited;
        longint setup;
        bit configured = 0;

        write_one(SCAN_CONTROL, 32'd0);
        read_one(STATUS, status);

        // The positions that a time reset closed have all retired before the first part's drop count is read
        if (part == 1 && $test$plusargs("dropped_before_t0")) begin
            for (int attempt = 0; attempt < 100 && status[5]; attempt++) begin
                #(2 * US);
                read_one(STATUS, status);
            end
            read_dropped("counters_reset.txt");
        end
        if (!status[5] && plant != "scan_busy") begin
            configure(scene, scan_control);
            configured = 1;
            if (range_checks && part == 0) range_checks_idle(scene);
        end
        setup = configured ? SETUP : 4 * SETUP;
        start_time(scene, setup);
        if (errors != 0) return;
        markers_forbidden = 0;

        chip0.load({scene.directory, "/chip0.txt"}, scene.chip_dead_at_end[0]);
        chip1.load({scene.directory, "/chip1.txt"}, scene.chip_dead_at_end[1]);
        chip2.load({scene.directory, "/chip2.txt"}, scene.chip_dead_at_end[2]);
        chip3.load({scene.directory, "/chip3.txt"}, scene.chip_dead_at_end[3]);
        chip0.start_file(origin_sim);
        chip1.start_file(origin_sim);
        chip2.start_file(origin_sim);
        chip3.start_file(origin_sim);
        if (cut_ps >= 0) begin
            chip0.cut_file(origin_sim + cut_ps);
            chip1.cut_file(origin_sim + cut_ps);
            chip2.cut_file(origin_sim + cut_ps);
            chip3.cut_file(origin_sim + cut_ps);
        end

        if (!configured) begin
            for (int attempt = 0; attempt < 100 && status[5]; attempt++) begin
                #(2 * US);
                read_one(STATUS, status);
            end
            if (status[5] || plant == "scan_busy") fail("the scan stayed busy after T0");
            configure(scene, scan_control);
        end
        write_one(COMMAND, 32'h0000_0004);
        for (int attempt = 0; attempt < 50; attempt++) begin
            read_one(STATUS, status);
            if (!status[7]) break;
            #(2 * US);
        end
        if (status[7] || plant == "counter_clear") fail("the counter clear did not finish");

        // Scan control written as a lone entry, and its latency from the pins taken for the stops
        begin
            int started = host.send_started.size();
            longint sent;
            write_one(SCAN_CONTROL, scan_control);
            sent = host.send_started[started];
            if (dut.scan_enable !== scan_control[0] || plant == "scan_enable") fail("SCAN_CONTROL did not reach the scan unit");
            command_latency = enable_time - sent;
            $display("%0t ps: command latency %0d ps", $time, command_latency);
        end
        if ($time > origin_sim || plant == "setup_overrun")
            fail($sformatf("setup ran %0d ns past the origin", ($time - origin_sim) / 1000));
        part_results_start = host.results_received;

        expected_markers = {};
        stops = {};
        stop_act = {};
        foreach (scene.markers[index]) begin
            marker_t marker = scene.markers[index];
            if (cut_ps >= 0 && marker.pin_ps > cut_ps) continue;
            if (marker.kind == "stop") begin
                stops.push_back(marker);
                stop_act.push_back(origin_sim + longint'(real'((after_origin(marker.earliest) +
                                                               after_origin(marker.latest)) / 2) * TICK_PS));
            end
            else begin
                expected_markers.push_back(marker);
                add_rise(marker.kind == "frame", origin_sim + marker.pin_ps);
            end
        end
        check_markers = 1;
        scene_running = 1;
        if (plant == "markers_forbidden") markers_forbidden = 1;
        watch_links = 1;
        foreach (stops[index]) begin
            automatic marker_t stop = stops[index];
            fork
                send_stop(stop);
            join_none
        end
        if (scene.host_writes.size() != 0)
            fork
                run_host_writes(scene);
            join_none
        if (range_checks && part == 0)
            fork
                range_checks_busy(scene);
            join_none
        if (part == 0 && store_actions.size() != 0) begin
            actions_done = 0;
            fork
                run_actions();
            join_none
        end
        if (part == 0 && resend_cuts != "") begin
            if (store_actions.size() != 0) fail("a scene has either store actions or resend cuts");
            cuts_done = 0;
            fork
                run_cuts(scene.expected_results);
            join_none
        end

        end_time = origin_sim + (cut_ps >= 0 ? cut_ps : scene.end_ps);
        if (end_time > $time) #(end_time - $time);
        while (!host_writes_done && cut_ps < 0) #(1 * US);

        // Results drain within the packet flush time
        waited = 0;
        while (cut_ps < 0 && host.results_received - part_results_start < longint'(scene.expected_results) &&
               waited < 130 * US) begin
            #(1 * US);
            waited += US;
        end

        // Store actions, and the resends that they started, end before the readout
        waited = 0;
        void'($value$plusargs("resend_wait_us=%d", resend_wait_us));
        while (cut_ps < 0 && (!actions_done || !cuts_done || host.resend_ends + resends_stopped < longint'(resends_accepted)) &&
               waited < resend_wait_us * US) begin
            #(1 * US);
            waited += US;
        end
    endtask

    // READOUT
    task automatic read_counters(input string file_name);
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
        fd = $fopen({out_dir, "/", file_name}, "w");
        if (fd == 0) begin
            fail({"cannot write ", file_name});
            return;
        end
        for (int index = 0; index + 1 < values.size() && index + 1 < addresses.size(); index += 2)
            $fwrite(fd, "%04h %0d\n", addresses[index][15:0], {values[index + 1][15:0], values[index]});
        $fclose(fd);
    endtask

    task automatic read_dropped(input string file_name);
        logic [31:0] addresses [$];
        logic [31:0] values [$];
        int fd;
        addresses = '{32'h0420, 32'h0424};
        read_list(addresses, values);
        fd = 0;
        if (values.size() == 2) fd = $fopen({out_dir, "/", file_name}, "w");
        if (fd == 0) begin
            fail({"cannot read counter 0420 into ", file_name});
            return;
        end
        $fwrite(fd, "0420 %0d\n", {values[1][15:0], values[0]});
        $fclose(fd);
    endtask

    task automatic read_final_stamps();
        logic [31:0] addresses [$];
        logic [31:0] values [$];
        int fd;
        for (int chip = 0; chip < 4; chip++) begin
            addresses.push_back(LINK_DOWN_STAMP + 32'(8 * chip));
            addresses.push_back(LINK_DOWN_STAMP + 32'(8 * chip + 4));
            addresses.push_back(LINK_UP_STAMP + 32'(8 * chip));
            addresses.push_back(LINK_UP_STAMP + 32'(8 * chip + 4));
        end
        read_list(addresses, values);
        fd = $fopen({out_dir, "/stamps.txt"}, "w");
        for (int chip = 0; chip < 4 && 4 * chip + 3 < values.size(); chip++)
            $fwrite(fd, "%0d %0d %0d\n", chip, {values[4 * chip + 1][3:0], values[4 * chip]},
                    {values[4 * chip + 3][3:0], values[4 * chip + 2]});
        $fclose(fd);
    endtask

    task automatic write_links();
        int fd = $fopen({out_dir, "/links_measured.txt"}, "w");
        foreach (link_events[index])
            $fwrite(fd, "%0d %0d %s %0d\n", link_events[index].part, link_events[index].chip, link_events[index].kind,
                    link_events[index].stamp);
        $fclose(fd);
    endtask

    // CROSSING FILL LEVELS
    // The highest fill of each burst buffer and crossing FIFO, read from its own pointers while neither side
    // is held in reset. The burst buffer count includes the words of a block that is not committed yet.
    int burst_fill [4] = '{0, 0, 0, 0};
    int report_fill [4] = '{0, 0, 0, 0};
    int result_fill = 0;
    int marker_fill = 0;

    for (genvar chip = 0; chip < 4; chip++) begin : fill_watch
        always @(posedge dut.path[chip].rx_clk) begin
            automatic logic [10:0] burst = dut.path[chip].link.burst_buffer.wr_binary -
                                           dut.path[chip].link.burst_buffer.rd_binary;
            automatic logic [4:0] report = dut.path[chip].link.report_fifo.wr_binary -
                                           dut.path[chip].link.report_fifo.rd_binary;
            if (!dut.path[chip].link.burst_buffer.wr_hold && !dut.path[chip].link.burst_buffer.rd_hold &&
                int'(burst) > burst_fill[chip])
                burst_fill[chip] = int'(burst);
            if (!dut.path[chip].link.report_fifo.wr_hold && !dut.path[chip].link.report_fifo.rd_hold &&
                int'(report) > report_fill[chip])
                report_fill[chip] = int'(report);

            // The specification bounds the fill well below the depth, so a report that waits on
            // a full FIFO is a fault even though the register in front folds windows
            if (dut.path[chip].link.report_write_valid && !dut.core_rst &&
                (!dut.path[chip].link.report_write_ready || plant == "report_lost"))
                fail($sformatf("chip %0d held a link report at a full FIFO", chip));
        end
    end

    always @(posedge dut.core_clk) begin
        automatic logic [4:0] result = dut.eth.result_fifo.wr_binary - dut.eth.result_fifo.rd_binary;
        automatic logic [4:0] marker = dut.timebase.marker_fifo.wr_binary - dut.timebase.marker_fifo.rd_binary;
        if (!dut.eth.result_fifo.wr_hold && !dut.eth.result_fifo.rd_hold && int'(result) > result_fill)
            result_fill = int'(result);
        if (!dut.timebase.marker_fifo.wr_hold && !dut.timebase.marker_fifo.rd_hold && int'(marker) > marker_fill)
            marker_fill = int'(marker);
    end

    // SUMMARY
    task automatic finish(input string verdict);
        int total = total_errors();
        if (finished) return;
        finished = 1;
        host.close_files();
        summary_fd = $fopen({out_dir, "/summary.txt"}, "w");
        if (summary_fd != 0) begin
            $fwrite(summary_fd, "end %s\n", verdict);
            $fwrite(summary_fd, "errors %0d\n", total);
            $fwrite(summary_fd, "results %0d\n", host.results_received);
            $fwrite(summary_fd, "result_packets %0d\n", host.result_packets);
            $fwrite(summary_fd, "reply_packets %0d\n", host.reply_packets);
            $fwrite(summary_fd, "cut_frames %0d\n", host.tolerated_bad);
            $fwrite(summary_fd, "reset %s %0d %0d\n", reset_domain == "" ? "none" : reset_domain, reset_time,
                    reset_released);
            $fwrite(summary_fd, "frame_offset %0d\n", frame_offset);
            $fwrite(summary_fd, "origin_ps %0d %0d\n", origin_of_part[0], origin_of_part[1]);
            $fwrite(summary_fd, "burst_fill %0d %0d %0d %0d\n", burst_fill[0], burst_fill[1], burst_fill[2],
                    burst_fill[3]);
            $fwrite(summary_fd, "report_fill %0d %0d %0d %0d\n", report_fill[0], report_fill[1], report_fill[2],
                    report_fill[3]);
            $fwrite(summary_fd, "result_fill %0d\n", result_fill);
            $fwrite(summary_fd, "marker_fill %0d\n", marker_fill);
            $fwrite(summary_fd, "sim_time_ps %0d\n", $time);
            $fwrite(summary_fd, "sdram_model %0d %0d %0d %0d\n", memory.initializations, memory.refresh_count,
                    memory.refresh_interval_max, memory.beat_count);
            $fwrite(summary_fd, "merged %0d\n", merged);
            $fwrite(summary_fd, "host_writes %0d\n", host_write_reports);
            $fwrite(summary_fd, "resends %0d %0d %0d %0d\n", host.resend_packets, host.resend_results, host.resend_ends,
                    resends_stopped);
            $fclose(summary_fd);
        end
        if (store_fd != 0) $fclose(store_fd);
        store_fd = 0;
        $display("sdram model: %0d power-up sequences, %0d refreshes, longest interval %0d ps, %0d data words",
                 memory.initializations, memory.refresh_count, memory.refresh_interval_max, memory.beat_count);
        $display("RESULT %s: %0d errors, %0d results in %0d packets", total == 0 && verdict == "complete" ? "PASS" : "FAIL",
                 total, host.results_received, host.result_packets);
        $finish;
    endtask

    function automatic int total_errors();
        return errors + host.errors + chip0.errors + chip1.errors + chip2.errors + chip3.errors;
    endfunction

    initial begin
        #1;
        while (!stop_on_error || total_errors() == 0) #(1 * US);
        finish("error");
    end

`ifdef TRACE
    initial begin
        string  trace_file;
        automatic longint trace_from_us = 0;
        if ($value$plusargs("trace=%s", trace_file)) begin
            void'($value$plusargs("trace_from_us=%d", trace_from_us));
            #(trace_from_us * US);
            $dumpfile(trace_file);
            $dumpvars(0, tb_top);
        end
    end
`endif

    // TIME LIMIT
    initial begin
        automatic longint limit_us = 4000;
        void'($value$plusargs("limit_us=%d", limit_us));
        #(limit_us * US);
        fail($sformatf("simulation time limit of %0d us reached", limit_us));
        finish("timeout");
    end

    // MAIN SEQUENCE
    longint frame_offset = 0;

    initial begin
        scene_t scene_a;
        scene_t scene_b;
        string  directory_a;
        automatic string  directory_b = "";
        automatic longint reset_ns = -1;
        string  actions_file;
        bit     two_parts;
        logic [31:0] value;

        if (!$value$plusargs("out=%s", out_dir)) out_dir = ".";
        store_fd = $fopen({out_dir, "/store.txt"}, "w");
        if (store_fd == 0) fail("cannot write store.txt");
        if ($value$plusargs("store_actions=%s", actions_file) && !read_actions(actions_file)) begin
            fail({"cannot read the store actions in ", actions_file});
            finish("error");
        end
        if (!$value$plusargs("vectors=%s", directory_a)) begin
            fail("no +vectors= folder");
            finish("error");
        end
        void'($value$plusargs("vectors_b=%s", directory_b));
        void'($value$plusargs("reset=%s", reset_domain));
        void'($value$plusargs("resend_cuts=%s", resend_cuts));
        void'($value$plusargs("reset_at_ns=%d", reset_ns));
        full_mask = $test$plusargs("full_mask");
        range_checks = $test$plusargs("range_checks");
        void'($value$plusargs("plant=%s", plant));
        host.plant = plant;
        stop_on_error = plant != "" || $test$plusargs("stop_on_error");
        chip0.plant_idle_crc = plant == "idle_crc";
        if (plant == "line_up") chip1.max_stretch = 0.0;
        chip2.plant_late_edge = plant == "late_edge";
        two_parts = directory_b != "";
        if (reset_domain != "") begin
            if (reset_ns < 0) fail("a reset needs +reset_at_ns=");
            reset_at = reset_ns * 1000;
        end
        if (!read_scene(directory_a, scene_a)) begin
            fail({"cannot read the scene in ", directory_a});
            finish("error");
        end
        if (two_parts && !read_scene(directory_b, scene_b)) begin
            fail({"cannot read the scene in ", directory_b});
            finish("error");
        end
        if (two_parts) second_origin = scene_b.origin;
        host.open_files(out_dir);
        begin
            string ring4_wanted;
            if ($value$plusargs("ring4=%s", ring4_wanted)) begin
                check_ring4_expectation(directory_a, ring4_wanted);
                if (two_parts) check_ring4_expectation(directory_b, ring4_wanted);
            end
        end

        // Power-up: idle blocks on every link while the PLLs lock and the links train
        chip0.word_mode = WORD_MODE;
        chip1.word_mode = WORD_MODE;
        chip2.word_mode = WORD_MODE;
        chip3.word_mode = WORD_MODE;
        chip0.load({directory_a, "/chip0.txt"}, 0);
        chip1.load({directory_a, "/chip1.txt"}, 0);
        chip2.load({directory_a, "/chip2.txt"}, 0);
        chip3.load({directory_a, "/chip3.txt"}, 0);
        chip0.begin_idle(2 * US);
        chip1.begin_idle(2 * US + 3100);
        chip2.begin_idle(2 * US + 7300);
        chip3.begin_idle(2 * US + 11900);
        #(1 * US);
        reset_n = 1'b1;

        // Register path up
        begin
            automatic bit ok = 0;
            host.reply_timeout = 50 * US;
            host.quiet = 1'b1;
            for (int attempt = 0; attempt < 40 && !ok; attempt++) host.read_one(ID, value, ok);
            host.quiet = 1'b0;
            host.reply_timeout = 400 * US;
            if (!ok || plant == "power_up_reply") begin
                fail("no reply to register reads within 2 ms of power-up");
                finish("error");
            end
        end
        if (value != 32'h5053_5445) fail($sformatf("ID reads %08h", value));
        read_one(VERSION, value);
        if (value != 32'h0001_0001) fail($sformatf("VERSION reads %08h", value));

        // Links trained, PLLs locked, slots cleared
        for (int attempt = 0; attempt < 200; attempt++) begin
            read_one(STATUS, value);
            if (value[3:0] == 4'hF && value[6] && !value[7]) break;
            #(20 * US);
        end
        if (value[3:0] != 4'hF || !value[6] || value[7] || plant == "links_ready") begin
            fail($sformatf("links, PLLs or clearing not ready, STATUS %08h", value));
            finish("error");
        end
        $display("%0t ps: links up, STATUS %08h", $time, value);

        part = 0;
        host.part = 0;
        if (reset_domain != "") fork inject_reset(); join_none
        run_part(scene_a, two_parts ? reset_at + 20 * US : -1);
        if (two_parts) begin
            // Part A ends in the reset. The second scene gets its own T0 and cleared counters, and its frames
            // follow those that the first part started.
            #(110 * US);
            scene_running = 0;
            check_markers = 0;
            read_counters("counters_a.txt");
            read_one(32'h0408, value);
            frame_offset = (reset_domain == "core") ? 0 : longint'(value);
            part = 1;
            host.part = 1;
            run_part(scene_b, -1);
        end
        scene_running = 0;
        check_markers = 0;
        if (expected_markers.size() != 0 || plant == "markers_missing")
            fail($sformatf("%0d markers never reached the scan unit", expected_markers.size()));

        if (range_checks && host_write_reports < 28)
            fail($sformatf("%0d of the 28 range-check writes ran", host_write_reports));
        read_store("final");
        read_counters("counters.txt");
        read_final_stamps();
        write_links();
        finish("complete");
    end

endmodule
