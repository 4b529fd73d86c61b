// Simulation model of the 32-bit SDR SDRAM of the frame store, stopping on every rule it can see at its pins.
`timescale 1ps/1ps

module sdram_model #(
    // TIMING, PS
    parameter integer T_AC      = 6000,
    parameter integer T_OH      = 2500,
    parameter integer T_LZ      = 1000,          // model's own figure
    parameter integer T_HZ      = 6000,          // model's own figure
    parameter integer T_IS      = 1500,
    parameter integer T_IH      = 800,
    parameter integer T_RCD     = 20000,
    parameter integer T_RP      = 20000,
    parameter integer T_RAS_MIN = 45000,
    parameter integer T_RAS_MAX = 100000000,
    parameter integer T_RC      = 70000,
    parameter integer T_RRD     = 15000,
    parameter integer T_WR      = 15000,
    parameter integer T_RFC     = 70000,
    parameter integer T_REFRESH = 7812500,
    parameter integer T_POWER_UP = 100000000,
    // CYCLES AND COUNTS
    parameter integer T_MRD_CYCLES   = 2,
    parameter integer INIT_REFRESHES = 8
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [11:0] a,
    input  wire [3:0]  dqm,
    inout  wire [31:0] dq
);

    localparam integer WORDS = 1 << 23;         // 4 banks x 4096 rows x 512 columns

    // COMMANDS {cs_n, ras_n, cas_n, we_n}
    localparam [3:0] CMD_LOAD_MODE = 4'b0000;
    localparam [3:0] CMD_REFRESH   = 4'b0001;
    localparam [3:0] CMD_PRECHARGE = 4'b0010;
    localparam [3:0] CMD_ACTIVE    = 4'b0011;
    localparam [3:0] CMD_WRITE     = 4'b0100;
    localparam [3:0] CMD_READ      = 4'b0101;
    localparam [3:0] CMD_TERMINATE = 4'b0110;
    localparam [3:0] CMD_NOP       = 4'b0111;

    // STATISTICS, READ BY TESTBENCHES
    longint unsigned cycle_count   = 0;          // edges since the last initialization
    longint unsigned beat_count    = 0;          // read and write data words on the bus
    longint unsigned refresh_count = 0;
    longint unsigned refresh_interval_max = 0;   // ps, after initialization
    longint unsigned initializations = 0;
    longint unsigned lapses = 0;                 // late refreshes followed by a new power-up sequence

    // ERRORS
    task automatic fail(input string rule, input string detail);
        $fatal(1, "sdram_model %m at %0t ps: %0s: %0s", $time, rule, detail);
    endtask

    initial begin
        if (!(T_LZ <= T_OH && T_OH <= T_AC && T_AC <= T_HZ))
            $fatal(1, "sdram_model %m: output times must satisfy T_LZ <= T_OH <= T_AC <= T_HZ");
        if (INIT_REFRESHES < 1 || T_MRD_CYCLES < 1)
            $fatal(1, "sdram_model %m: INIT_REFRESHES and T_MRD_CYCLES must be at least 1");
    end

    function automatic string command_name(input [3:0] command);
        case (command)
            CMD_LOAD_MODE: return "LOAD MODE REGISTER";
            CMD_REFRESH:   return "AUTO REFRESH";
            CMD_PRECHARGE: return "PRECHARGE";
            CMD_ACTIVE:    return "ACTIVE";
            CMD_WRITE:     return "WRITE";
            CMD_READ:      return "READ";
            CMD_TERMINATE: return "BURST TERMINATE";
            CMD_NOP:       return "NOP";
            default:       return "COMMAND INHIBIT";
        endcase
    endfunction

    // STORAGE
    // A word counts as written only when its epoch matches the current one, so a new power-up forgets the
    // contents without clearing 8 M entries.
    bit [31:0] memory      [0:WORDS-1];
    bit [11:0] word_epoch  [0:WORDS-1];
    bit [3:0]  word_bytes  [0:WORDS-1];
    bit [11:0] epoch = 12'd1;

    // POWER-UP AND MODE
    bit     clock_seen      = 1'b0;
    bit     cke_previous    = 1'b0;
    bit     power_started   = 1'b0;
    time    power_start     = 0;
    bit     initialized     = 1'b0;
    integer init_refreshes  = 0;
    integer burst_length    = 4;
    integer write_length    = 4;
    integer cas_latency     = 2;
    bit     mode_seen       = 1'b0;
    longint mode_edge       = 0;
    bit     refresh_seen    = 1'b0;
    time    refresh_time    = 0;
    bit     refresh_lapse   = 1'b0;
    time    lapse_time      = 0;
    time    refresh_time_before_lapse = 0;
    integer lapse_refreshes = 0;
    longint edge_index      = 0;
    time    edge_time       = 0;
    time    previous_edge   = 0;

    // BANKS
    // bank_known is clear from power-up until the bank is precharged.
    bit  bank_known       [0:3];
    bit  bank_open        [0:3];
    bit  [11:0] bank_row  [0:3];
    bit  activate_seen    [0:3];
    time activate_time    [0:3];
    bit  precharge_seen   [0:3];
    time precharge_time   [0:3];
    bit  written_since    [0:3];
    time write_data_time  [0:3];
    bit  auto_pending     [0:3];
    bit  auto_after_read  [0:3];
    longint auto_edge     [0:3];
    bit  auto_timed       [0:3];
    time auto_time        [0:3];

    // BURSTS
    bit     burst_active     = 1'b0;
    bit     burst_is_read    = 1'b0;
    integer burst_bank       = 0;
    longint burst_start      = 0;
    integer burst_span       = 0;
    longint read_last_edge   = -1;
    bit     write_active     = 1'b0;
    integer write_bank       = 0;
    bit [22:0] write_base    = 0;
    integer write_element    = 0;
    bit     write_auto       = 1'b0;

    // Read elements by the edge at which the controller samples them, modulo 16.
    bit        read_slot_valid [0:15];
    bit [22:0] read_slot_word  [0:15];
    bit [3:0]  dqm_history     [0:3];
    bit [3:0]  active_current  = 4'd0;

    // PIN DRIVE
    // drive holds {enable per byte, value} in one variable so that the bus never shows half an update.
    logic [35:0] drive = 36'd0;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : output_byte
            assign dq[8*lane +: 8] = drive[32+lane] ? drive[8*lane +: 8] : 8'bzzzzzzzz;
        end
    endgenerate

    integer index;
    initial begin
        for (index = 0; index < 4; index = index + 1) begin
            bank_known[index]      = 1'b0;
            bank_open[index]       = 1'b0;
            bank_row[index]        = 12'd0;
            activate_seen[index]   = 1'b0;
            activate_time[index]   = 0;
            precharge_seen[index]  = 1'b0;
            precharge_time[index]  = 0;
            written_since[index]   = 1'b0;
            write_data_time[index] = 0;
            auto_pending[index]    = 1'b0;
            auto_after_read[index] = 1'b0;
            auto_edge[index]       = 0;
            auto_timed[index]      = 1'b0;
            auto_time[index]       = 0;
            dqm_history[index]     = 4'd0;
        end
        for (index = 0; index < 16; index = index + 1) begin
            read_slot_valid[index] = 1'b0;
            read_slot_word[index]  = 23'd0;
        end
    end

    // INPUT SETUP AND HOLD
    // Command, address and mask inputs are checked at every rising edge, dq only at write data edges.
    time input_change   = 0;
    time dq_change      = 0;
    bit  write_edge_seen = 1'b0;
    time write_edge_time = 0;

    always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
        if (clock_seen && $time - edge_time < T_IH)
            fail("tIH", $sformatf("command or address input changed %0d ps after the clock edge at %0t ps",
                                  $time - edge_time, edge_time));
        input_change = $time;
    end

    always @(dq) begin
        if (drive[35:32] == 4'd0) begin
            if (write_edge_seen && $time - write_edge_time < T_IH)
                fail("tIH", $sformatf("dq changed %0d ps after the write data edge at %0t ps",
                                      $time - write_edge_time, write_edge_time));
            dq_change = $time;
        end
    end

    // BUS CONTENTION
    // The bus is read back 1 ps after every change while the model drives it. Icarus shows a second driver
    // as X, Verilator as the OR of both drivers, so a second driver with the same value goes unseen.
    int unsigned contention_tick = 0;

    always @(dq or drive)
        contention_tick <= #1 contention_tick + 1;

    always @(contention_tick) begin : contention_check
        integer lane_index;
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
            if (drive[32+lane_index] && dq[8*lane_index +: 8] !== drive[8*lane_index +: 8])
                fail("bus contention", $sformatf("byte %0d reads back %h while the model drives %h",
                                                 lane_index, dq[8*lane_index +: 8], drive[8*lane_index +: 8]));
    end

    // HELPERS
    function automatic bit all_banks_idle();
        integer bank;
        all_banks_idle = 1'b1;
        for (bank = 0; bank < 4; bank = bank + 1)
            if (!bank_known[bank] || bank_open[bank] || auto_pending[bank])
                all_banks_idle = 1'b0;
    endfunction

    task automatic check_precharged(input string command);
        integer bank;
        for (bank = 0; bank < 4; bank = bank + 1)
            if (precharge_seen[bank] && $time - precharge_time[bank] < T_RP)
                fail("tRP", $sformatf("%0s %0d ps after the precharge of bank %0d", command,
                                      $time - precharge_time[bank], bank));
    endtask

    task automatic lose_state();
        integer bank;
        initialized    = 1'b0;
        mode_seen      = 1'b0;
        refresh_seen   = 1'b0;
        init_refreshes = 0;
        power_started  = 1'b0;
        burst_active   = 1'b0;
        write_active   = 1'b0;
        read_last_edge = -1;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            bank_known[bank]     = 1'b0;
            bank_open[bank]      = 1'b0;
            activate_seen[bank]  = 1'b0;
            precharge_seen[bank] = 1'b0;
            written_since[bank]  = 1'b0;
            auto_pending[bank]   = 1'b0;
        end
        for (bank = 0; bank < 16; bank = bank + 1)
            read_slot_valid[bank] = 1'b0;
        refresh_lapse = 1'b0;
        forget_contents();
    endtask

    task automatic forget_contents();
        integer word_index;
        epoch = epoch + 12'd1;
        if (epoch == 12'd0) begin
            for (word_index = 0; word_index < WORDS; word_index = word_index + 1)
                word_epoch[word_index] = 12'd0;
            epoch = 12'd1;
        end
    endtask

    task automatic close_bank(input integer bank, input string reason);
        if (activate_seen[bank] && $time - activate_time[bank] < T_RAS_MIN)
            fail("tRAS min", $sformatf("%0s of bank %0d %0d ps after its ACTIVE", reason, bank,
                                       $time - activate_time[bank]));
        bank_open[bank]      = 1'b0;
        bank_known[bank]     = 1'b1;
        auto_pending[bank]   = 1'b0;
        precharge_seen[bank] = 1'b1;
        precharge_time[bank] = $time;
    endtask

    function automatic bit [22:0] burst_word(input bit [22:0] base, input integer element, input integer length);
        bit [8:0] column;
        bit [8:0] mask;
        mask   = length - 1;
        column = (base[8:0] & ~mask) | ((base[8:0] + element) & mask);
        return {base[22:9], column};
    endfunction

    // COMMAND DECODE
    task automatic decode(input [3:0] command);
        integer bank;
        integer other;
        string  name;
        bit [22:0] base;
        integer element;
        name = command_name(command);

        // Timing after refresh and mode register
        if (!power_started || $time - power_start < T_POWER_UP)
            fail("power-up wait", $sformatf("%0s %0d ps after the clock ran with CKE high, %0d ps needed", name,
                                            power_started ? $time - power_start : 0, T_POWER_UP));
        if (refresh_seen && $time - refresh_time < T_RFC)
            fail("tRFC", $sformatf("%0s %0d ps after AUTO REFRESH", name, $time - refresh_time));
        if (mode_seen && edge_index - mode_edge < T_MRD_CYCLES)
            fail("tMRD", $sformatf("%0s %0d cycles after LOAD MODE REGISTER", name, edge_index - mode_edge));
        if (!initialized && (command == CMD_ACTIVE || command == CMD_READ || command == CMD_WRITE ||
                             command == CMD_TERMINATE))
            fail("not initialized", $sformatf("%0s before the mode register is loaded", name));
        if (refresh_lapse && (command == CMD_ACTIVE || command == CMD_READ || command == CMD_WRITE))
            fail("refresh interval", $sformatf("%0s after the interval from the AUTO REFRESH at %0t ps passed %0d ps at %0t ps, with no power-up sequence since",
                                               name, refresh_time_before_lapse, T_REFRESH, lapse_time));

        case (command)
            CMD_ACTIVE: begin
                bank = ba;
                if (bank_open[bank] || auto_pending[bank])
                    fail("activate of an open bank", $sformatf("ACTIVE to bank %0d, row %0d open", bank,
                                                               bank_row[bank]));
                if (precharge_seen[bank] && $time - precharge_time[bank] < T_RP)
                    fail("tRP", $sformatf("ACTIVE to bank %0d %0d ps after its precharge", bank,
                                          $time - precharge_time[bank]));
                if (activate_seen[bank] && $time - activate_time[bank] < T_RC)
                    fail("tRC", $sformatf("ACTIVE to bank %0d %0d ps after its last ACTIVE", bank,
                                          $time - activate_time[bank]));
                for (other = 0; other < 4; other = other + 1)
                    if (other != bank && activate_seen[other] && $time - activate_time[other] < T_RRD)
                        fail("tRRD", $sformatf("ACTIVE to bank %0d %0d ps after ACTIVE to bank %0d", bank,
                                               $time - activate_time[other], other));
                bank_open[bank]     = 1'b1;
                bank_row[bank]      = a;
                activate_seen[bank] = 1'b1;
                activate_time[bank] = $time;
                written_since[bank] = 1'b0;
            end

            CMD_READ, CMD_WRITE: begin
                bank = ba;
                if (!bank_open[bank])
                    fail("closed bank", $sformatf("%0s to bank %0d, which has no open row", name, bank));
                if (auto_pending[bank])
                    fail("burst interrupted", $sformatf("%0s to bank %0d while its auto precharge is pending",
                                                        name, bank));
                if ($time - activate_time[bank] < T_RCD)
                    fail("tRCD", $sformatf("%0s to bank %0d %0d ps after its ACTIVE", name, bank,
                                           $time - activate_time[bank]));
                if (burst_active && edge_index < burst_start + burst_span)
                    fail("burst interrupted", $sformatf("%0s %0d cycles into the %0s burst of bank %0d", name,
                                                        edge_index - burst_start,
                                                        burst_is_read ? "read" : "write", burst_bank));
                if (command == CMD_WRITE && edge_index <= read_last_edge)
                    fail("burst interrupted", $sformatf("WRITE while read data is due up to %0d cycles later",
                                                        read_last_edge - edge_index));

                base = {ba, bank_row[bank], a[8:0]};
                burst_active  = 1'b1;
                burst_is_read = (command == CMD_READ);
                burst_bank    = bank;
                burst_start   = edge_index;
                if (command == CMD_READ) begin
                    burst_span = burst_length;
                    for (element = 0; element < burst_length; element = element + 1) begin
                        read_slot_valid[(edge_index + cas_latency + element) % 16] = 1'b1;
                        read_slot_word[(edge_index + cas_latency + element) % 16]  =
                            burst_word(base, element, burst_length);
                    end
                    read_last_edge = edge_index + cas_latency + burst_length - 1;
                    if (a[10]) begin
                        auto_pending[bank]    = 1'b1;
                        auto_after_read[bank] = 1'b1;
                        auto_edge[bank]       = edge_index + burst_length;
                    end
                end else begin
                    burst_span    = write_length;
                    write_active  = 1'b1;
                    write_bank    = bank;
                    write_base    = base;
                    write_element = 0;
                    write_auto    = a[10];
                    if (a[10]) begin
                        auto_pending[bank]    = 1'b1;
                        auto_after_read[bank] = 1'b0;
                        auto_timed[bank]      = 1'b0;
                    end
                end
            end

            CMD_TERMINATE: begin
                if ((burst_active && edge_index < burst_start + burst_span) || edge_index <= read_last_edge)
                    fail("burst interrupted", "BURST TERMINATE during a burst");
            end

            CMD_PRECHARGE: begin
                for (bank = 0; bank < 4; bank = bank + 1) begin
                    if (a[10] || bank == ba) begin
                        if (auto_pending[bank])
                            fail("burst interrupted", $sformatf("PRECHARGE to bank %0d while its auto precharge is pending",
                                                                bank));
                        if (burst_active && burst_bank == bank && edge_index < burst_start + burst_span)
                            fail("burst interrupted", $sformatf("PRECHARGE %0d cycles into the %0s burst of bank %0d",
                                                                edge_index - burst_start,
                                                                burst_is_read ? "read" : "write", bank));
                        if (bank_open[bank] && written_since[bank] && $time - write_data_time[bank] < T_WR)
                            fail("tWR", $sformatf("PRECHARGE of bank %0d %0d ps after its last write data", bank,
                                                  $time - write_data_time[bank]));
                        if (bank_open[bank] || !bank_known[bank])
                            close_bank(bank, "PRECHARGE");
                    end
                end
            end

            CMD_REFRESH: begin
                if (!all_banks_idle())
                    fail("refresh with a bank open", "AUTO REFRESH while a bank is open or not yet precharged");
                check_precharged("AUTO REFRESH");
                if (initialized && refresh_seen && !refresh_lapse && $time - refresh_time > refresh_interval_max)
                    refresh_interval_max = $time - refresh_time;
                if (!initialized)
                    init_refreshes = init_refreshes + 1;
                if (refresh_lapse)
                    lapse_refreshes = lapse_refreshes + 1;
                refresh_seen  = 1'b1;
                refresh_time  = $time;
                refresh_count = refresh_count + 1;
            end

            CMD_LOAD_MODE: begin
                if (!all_banks_idle())
                    fail("mode register with a bank open", "LOAD MODE REGISTER while a bank is open or not yet precharged");
                check_precharged("LOAD MODE REGISTER");
                if (!initialized && init_refreshes < INIT_REFRESHES)
                    fail("power-up sequence", $sformatf("LOAD MODE REGISTER after %0d of %0d AUTO REFRESH commands",
                                                        init_refreshes, INIT_REFRESHES));
                if (refresh_lapse && lapse_refreshes < INIT_REFRESHES)
                    fail("power-up sequence", $sformatf("LOAD MODE REGISTER after %0d of %0d AUTO REFRESH commands since the refresh interval lapsed",
                                                        lapse_refreshes, INIT_REFRESHES));
                if (ba != 2'd0 || a[11:10] != 2'd0 || a[8:7] != 2'd0)
                    fail("mode", $sformatf("reserved bits set, BA %0d A %h", ba, a));
                if (a[3])
                    fail("mode", "interleaved bursts are not modelled");
                case (a[2:0])
                    3'd0: burst_length = 1;
                    3'd1: burst_length = 2;
                    3'd2: burst_length = 4;
                    3'd3: burst_length = 8;
                    default: fail("mode", $sformatf("burst length code %0d is not modelled", a[2:0]));
                endcase
                if (a[6:4] != 3'd2 && a[6:4] != 3'd3)
                    fail("mode", $sformatf("CAS latency code %0d is not modelled", a[6:4]));
                cas_latency  = a[6:4];
                write_length = a[9] ? 1 : burst_length;
                if (!initialized) begin
                    cycle_count     = 0;
                    initializations = initializations + 1;
                end
                if (refresh_lapse) begin
                    refresh_lapse = 1'b0;
                    lapses        = lapses + 1;
                    forget_contents();
                end
                initialized = 1'b1;
                mode_seen   = 1'b1;
                mode_edge   = edge_index;
            end

            default: ;
        endcase
    endtask

    // TRACE
    // +sdram_trace prints every command taken, for debugging a failing sequence.
    bit trace = 1'b0;
    initial trace = $test$plusargs("sdram_trace");

    // CLOCK EDGE
    always @(posedge clk) begin : clock_edge
        bit [3:0]  command;
        bit [3:0]  active_next;
        bit [3:0]  turn_on;
        bit [31:0] data_next;
        bit [31:0] garbage;
        logic [35:0] state;
        bit [22:0] word;
        integer bank;
        integer lane_index;

        previous_edge = edge_time;
        edge_time     = $time;
        edge_index    = edge_index + 1;
        if (clock_seen && edge_time - previous_edge <= T_HZ)
            fail("clock", $sformatf("period of %0d ps is not above T_HZ", edge_time - previous_edge));

        // Setup of command, address and mask
        if (clock_seen && $time - input_change < T_IS)
            fail("tIS", $sformatf("command or address input changed %0d ps before the clock edge",
                                  $time - input_change));
        if ($isunknown(cke))
            fail("unknown input", "CKE is unknown");
        if (cke_previous && ($isunknown(cs_n) || (!cs_n && $isunknown({ras_n, cas_n, we_n, ba, a, dqm}))))
            fail("unknown input", $sformatf("command %b%b%b%b, BA %b, A %b, DQM %b", cs_n, ras_n, cas_n, we_n,
                                            ba, a, dqm));
        clock_seen = 1'b1;
        command    = cs_n ? 4'b1111 : {cs_n, ras_n, cas_n, we_n};

        // Internal auto precharge
        for (bank = 0; bank < 4; bank = bank + 1) begin
            if (auto_pending[bank] && ((auto_after_read[bank] && edge_index >= auto_edge[bank]) ||
                                       (!auto_after_read[bank] && auto_timed[bank] && $time >= auto_time[bank])))
                close_bank(bank, "auto precharge");
        end

        // Refresh interval and row open time
        // A lapse is an error at the next ACTIVE, READ or WRITE, unless a whole power-up sequence comes first,
        // as after a controller reset that keeps CKE high. The contents are then lost.
        if (initialized && !refresh_lapse && $time - refresh_time > T_REFRESH) begin
            refresh_lapse   = 1'b1;
            lapse_time      = $time;
            lapse_refreshes = 0;
            refresh_time_before_lapse = refresh_time;
        end
        for (bank = 0; bank < 4; bank = bank + 1)
            if (bank_open[bank] && $time - activate_time[bank] > T_RAS_MAX)
                fail("tRAS max", $sformatf("bank %0d open for %0d ps", bank, $time - activate_time[bank]));

        // Command, taken when CKE was high at the previous edge
        if (cke_previous && command != 4'b1111 && command != CMD_NOP) begin
            if (!cke)
                fail("CKE", $sformatf("%0s at the edge where CKE falls; power-down and self refresh are not modelled",
                                      command_name(command)));
            if (trace)
                $display("sdram_model %0t ps edge %0d: %0s BA %0d A %h DQM %h", $time, edge_index,
                         command_name(command), ba, a, dqm);
            decode(command);
        end

        // Write data
        if (write_active) begin
            if ($time - dq_change < T_IS)
                fail("tIS", $sformatf("dq changed %0d ps before the write data edge", $time - dq_change));
            word = burst_word(write_base, write_element, write_length);
            for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin
                if (!dqm[lane_index]) begin
                    if ($isunknown(dq[8*lane_index +: 8]))
                        fail("write data unknown", $sformatf("byte %0d of the word at bank %0d row %0d column %0d",
                                                             lane_index, word[22:21], word[20:9], word[8:0]));
                    memory[word][8*lane_index +: 8] = dq[8*lane_index +: 8];
                    if (word_epoch[word] != epoch) begin
                        word_epoch[word] = epoch;
                        word_bytes[word] = 4'd0;
                    end
                    word_bytes[word][lane_index] = 1'b1;
                end
            end
            if (dqm != 4'hF)
                beat_count = beat_count + 1;
            write_edge_seen         = 1'b1;
            write_edge_time         = $time;
            written_since[write_bank]   = 1'b1;
            write_data_time[write_bank] = $time;
            write_element = write_element + 1;
            if (write_element == write_length) begin
                write_active = 1'b0;
                if (write_auto) begin
                    auto_timed[write_bank] = 1'b1;
                    auto_time[write_bank]  = $time + T_WR;
                end
            end
        end

        // Read data for the next edge. DQM has a latency of two cycles on reads.
        dqm_history[edge_index % 4] = dqm;
        active_next = 4'd0;
        data_next   = 32'd0;
        if (read_slot_valid[(edge_index + 1) % 16]) begin
            word        = read_slot_word[(edge_index + 1) % 16];
            active_next = ~dqm_history[(edge_index + 3) % 4];
            data_next   = memory[word];
            for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
                if (active_next[lane_index] && !(word_epoch[word] == epoch && word_bytes[word][lane_index]))
                    fail("unwritten read", $sformatf("byte %0d of bank %0d row %0d column %0d was never written",
                                                     lane_index, word[22:21], word[20:9], word[8:0]));
            if (active_next != 4'd0)
                beat_count = beat_count + 1;
        end
        read_slot_valid[edge_index % 16] = 1'b0;

        // Output schedule of this cycle: turn-on, end of the old data, new data, turn-off
        if (active_current != 4'd0 || active_next != 4'd0) begin
            turn_on = active_next & ~active_current;
            state   = drive;
            garbage = $urandom;
            for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
                if (turn_on[lane_index]) begin
                    state[32+lane_index]       = 1'b1;
                    state[8*lane_index +: 8]   = garbage[8*lane_index +: 8];
                end
            drive <= #(T_LZ) state;
            garbage = $urandom;
            for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
                if (active_current[lane_index])
                    state[8*lane_index +: 8] = garbage[8*lane_index +: 8];
            drive <= #(T_OH) state;
            for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
                if (active_next[lane_index])
                    state[8*lane_index +: 8] = data_next[8*lane_index +: 8];
            drive <= #(T_AC) state;
            for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
                if (active_current[lane_index] && !active_next[lane_index])
                    state[32+lane_index] = 1'b0;
            drive <= #(T_HZ) state;
        end
        active_current = active_next;

        // CKE low after the power-up sequence has begun is taken as a controller reset
        if (!cke && (initialized || init_refreshes != 0 || power_started))
            lose_state();
        if (cke && !power_started) begin
            power_started = 1'b1;
            power_start   = $time;
        end
        cke_previous = cke;
        if (initialized)
            cycle_count = cycle_count + 1;
    end

endmodule
