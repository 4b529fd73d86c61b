// Directed bench of the SDRAM model: one command sequence per plusarg, driven straight onto the pins.
`timescale 1ps/1ps
module tb_model_checks #(
    parameter integer REFRESH_PS = 7812500
);

    localparam [3:0] LOAD_MODE = 4'b0000;
    localparam [3:0] REFRESH   = 4'b0001;
    localparam [3:0] PRECHARGE = 4'b0010;
    localparam [3:0] ACTIVE    = 4'b0011;
    localparam [3:0] WRITE     = 4'b0100;
    localparam [3:0] READ      = 4'b0101;
    localparam [3:0] TERMINATE = 4'b0110;
    localparam [3:0] NOP       = 4'b0111;
    localparam [11:0] MODE     = 12'h022;
    localparam [11:0] ALL      = 12'h400;
    localparam [11:0] AUTO     = 12'h400;

    // CLOCK
    integer period = 10000;
    reg     clk    = 1'b0;
    longint edge_count = 0;

    initial begin
        if ($value$plusargs("period=%d", period)) ;
        forever begin
            #(period / 2) clk = 1'b1;
            #(period - period / 2) clk = 1'b0;
        end
    end

    always @(posedge clk)
        edge_count <= edge_count + 1;

    // PINS
    reg         cke   = 1'b1;
    reg  [3:0]  command = 4'b1111;
    reg  [1:0]  ba    = 2'd0;
    reg  [11:0] a     = 12'd0;
    reg  [3:0]  dqm   = 4'd0;
    reg  [31:0] dq_out = 32'd0;
    reg         dq_enable = 1'b0;
    wire [31:0] dq;

    assign dq = dq_enable ? dq_out : 32'bz;

    sdram_model #(.T_REFRESH(REFRESH_PS)) memory (
        .clk(clk), .cke(cke), .cs_n(command[3]), .ras_n(command[2]), .cas_n(command[1]), .we_n(command[0]),
        .ba(ba), .a(a), .dqm(dqm), .dq(dq)
    );

    // COMMANDS
    // Pins change on the falling edge, half a period before the rising edge that samples them.
    task automatic issue(input [3:0] code, input [1:0] bank, input [11:0] address);
        @(negedge clk);
        command = code;
        ba      = bank;
        a       = address;
    endtask

    task automatic nop(input integer cycles);
        repeat (cycles) issue(NOP, 2'd0, 12'd0);
    endtask

    // Gaps after PRECHARGE ALL and AUTO REFRESH follow the clock period, so that +period can change it.
    task automatic refresh();
        issue(REFRESH, 2'd0, 12'd0);
        nop((70000 + period - 1) / period - 1);
    endtask

    task automatic initialize(input integer wait_cycles, input integer refreshes);
        nop(wait_cycles);
        issue(PRECHARGE, 2'd0, ALL);
        nop((20000 + period - 1) / period - 1);
        repeat (refreshes) refresh();
        issue(LOAD_MODE, 2'd0, MODE);
        nop(1);
    endtask

    // WRITE AND READ BURSTS
    task automatic write_burst(input [1:0] bank, input [8:0] column, input [127:0] data, input [15:0] mask,
                               input auto_precharge);
        integer element;
        for (element = 0; element < 4; element = element + 1) begin
            if (element == 0)
                issue(WRITE, bank, {1'b0, auto_precharge, 1'b0, column});
            else
                issue(NOP, 2'd0, 12'd0);
            dq_out    = data[127 - 32*element -: 32];
            dqm       = mask[15 - 4*element -: 4];
            dq_enable = 1'b1;
        end
        @(negedge clk);
        command   = NOP;
        dq_enable = 1'b0;
        dqm       = 4'd0;
    endtask

    // Expected read words by the edge that samples them, checked at that edge plus capture_offset.
    reg  [31:0] expect_data  [0:15];
    reg  [3:0]  expect_mask  [0:15];
    reg         expect_valid [0:15];
    integer     capture_offset = 0;
    integer     words_checked  = 0;
    bit         four_state     = 1'b1;

    initial begin : clear_expectations
        integer slot;
        for (slot = 0; slot < 16; slot = slot + 1)
            expect_valid[slot] = 1'b0;
        if ($value$plusargs("capture_offset=%d", capture_offset)) ;
`ifdef VERILATOR
        four_state = 1'b0;
`endif
    end

    always @(posedge clk) begin : capture
        longint edge_now;
        integer lane_index;
        reg [31:0] seen;
        edge_now = edge_count + 1;
        if (expect_valid[edge_now % 16]) begin
            expect_valid[edge_now % 16] = 1'b0;
            if (capture_offset != 0)
                #(capture_offset);
            seen = dq;
            for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin
                if (expect_mask[edge_now % 16][lane_index]) begin
                    if (four_state && seen[8*lane_index +: 8] !== 8'bzzzzzzzz)
                        $fatal(1, "tb: masked byte %0d drives %h at edge %0d", lane_index,
                               seen[8*lane_index +: 8], edge_now);
                end else if (seen[8*lane_index +: 8] !== expect_data[edge_now % 16][8*lane_index +: 8]) begin
                    $fatal(1, "tb: read data differs at edge %0d: %h, expected %h", edge_now, seen,
                           expect_data[edge_now % 16]);
                end
            end
            words_checked = words_checked + 1;
        end
    end

    task automatic read_burst(input [1:0] bank, input [8:0] column, input [127:0] data, input [15:0] read_mask,
                              input auto_precharge);
        integer element;
        longint read_edge;
        issue(READ, bank, {1'b0, auto_precharge, 1'b0, column});
        dqm       = read_mask[15:12];
        read_edge = edge_count + 1;
        for (element = 0; element < 4; element = element + 1) begin
            expect_data[(read_edge + 2 + element) % 16]  = data[127 - 32*element -: 32];
            expect_mask[(read_edge + 2 + element) % 16]  = read_mask[15 - 4*element -: 4];
            expect_valid[(read_edge + 2 + element) % 16] = 1'b1;
        end
        for (element = 1; element < 4; element = element + 1) begin
            issue(NOP, 2'd0, 12'd0);
            dqm = read_mask[15 - 4*element -: 4];
        end
        @(negedge clk);
        command = NOP;
        dqm     = 4'd0;
    endtask

    // GOOD SEQUENCE
    localparam [127:0] DATA_A = 128'h01234567_89abcdef_fedcba98_76543210;
    localparam [127:0] DATA_B = 128'hdeadbeef_0badf00d_cafef00d_13572468;
    localparam [127:0] DATA_C = 128'h11111111_22222222_33333333_44444444;

    task automatic good();
        integer round;
        initialize(10001, 8);

        // two banks, writes with and without masks
        issue(ACTIVE, 2'd0, 12'd5);
        nop(1);
        issue(ACTIVE, 2'd1, 12'd4095);
        nop(1);
        write_burst(2'd0, 9'd0, DATA_A, 16'h0000, 1'b0);
        write_burst(2'd1, 9'd8, DATA_B, 16'h0000, 1'b0);
        write_burst(2'd0, 9'd4, DATA_C, 16'h0000, 1'b0);
        write_burst(2'd0, 9'd0, DATA_B, 16'h8421, 1'b0);

        // seamless reads, partial masks, read with auto precharge
        read_burst(2'd0, 9'd0, 128'h01adbeef_0babf00d_cafeba0d_13572410, 16'h0000, 1'b0);
        read_burst(2'd0, 9'd4, DATA_C, 16'h0f00, 1'b0);
        read_burst(2'd1, 9'd8, DATA_B, 16'h0000, 1'b1);
        nop(4);
        issue(PRECHARGE, 2'd0, 12'd0);
        nop(1);
        refresh();

        // row change, write with auto precharge, turnaround from read to write
        issue(ACTIVE, 2'd2, 12'd77);
        nop(1);
        write_burst(2'd2, 9'd508, DATA_A, 16'h0000, 1'b1);
        nop(4);
        issue(ACTIVE, 2'd2, 12'd77);
        nop(1);
        read_burst(2'd2, 9'd508, DATA_A, 16'h0000, 1'b0);
        nop(2);
        write_burst(2'd2, 9'd12, DATA_C, 16'h0000, 1'b0);
        nop(1);
        issue(PRECHARGE, 2'd0, ALL);
        nop(1);

        // refresh every 7.5 us over 60 us with a read in each interval
        for (round = 0; round < 8; round = round + 1) begin
            refresh();
            issue(ACTIVE, 2'd1, 12'd4095);
            nop(1);
            read_burst(2'd1, 9'd8, DATA_B, 16'h0000, 1'b1);
            nop(730);
        end
        refresh();

        // controller reset with CKE high: the refresh interval lapses, then the whole power-up sequence
        @(negedge clk);
        command = 4'b1111;
        nop(800);
        initialize(0, 8);
        issue(ACTIVE, 2'd2, 12'd9);
        nop(1);
        write_burst(2'd2, 9'd40, DATA_B, 16'h0000, 1'b1);
        nop(4);
        issue(ACTIVE, 2'd2, 12'd9);
        nop(1);
        read_burst(2'd2, 9'd40, DATA_B, 16'h0000, 1'b1);
        nop(4);
        refresh();

        // controller reset: CKE low, then the whole power-up sequence again
        @(negedge clk);
        cke = 1'b0;
        nop(50);
        @(negedge clk);
        cke = 1'b1;
        initialize(10001, 8);
        issue(ACTIVE, 2'd3, 12'd1);
        nop(1);
        write_burst(2'd3, 9'd0, DATA_C, 16'h0000, 1'b0);
        read_burst(2'd3, 9'd0, DATA_C, 16'h0000, 1'b0);
        nop(3);
        issue(PRECHARGE, 2'd0, ALL);
        nop(1);
        refresh();
        nop(10);
        if (words_checked != 56)
            $fatal(1, "tb: %0d read words checked, 56 expected", words_checked);
        $display("PASS good sequence, %0d read words checked, %0d beats, %0d refreshes, longest interval %0d ps, %0d lapse",
                 words_checked, memory.beat_count, memory.refresh_count, memory.refresh_interval_max, memory.lapses);
        $finish;
    endtask

    // BAD SEQUENCES
    reg [8*40-1:0] name;

    task automatic open_row(input [1:0] bank, input [11:0] row);
        issue(ACTIVE, bank, row);
        nop(2);
    endtask

    initial begin
        if (!$value$plusargs("case=%s", name)) begin
            $display("FATAL: no +case");
            $finish;
        end
        case (name)
            "good": good();
            "capture_late": begin
                initialize(10001, 8);
                open_row(2'd0, 12'd3);
                write_burst(2'd0, 9'd0, DATA_A, 16'h0000, 1'b0);
                read_burst(2'd0, 9'd0, DATA_A, 16'h0000, 1'b0);
                nop(5);
            end
            "power_up_wait": initialize(5000, 8);
            "short_sequence": initialize(10001, 2);
            "not_initialized": begin
                nop(10001);
                issue(PRECHARGE, 2'd0, ALL);
                nop(1);
                refresh();
                issue(ACTIVE, 2'd0, 12'd0);
            end
            "trcd": begin
                initialize(10001, 8);
                issue(ACTIVE, 2'd0, 12'd1);
                issue(READ, 2'd0, 12'd0);
            end
            "trp": begin
                initialize(10001, 8);
                open_row(2'd0, 12'd1);
                nop(3);
                issue(PRECHARGE, 2'd0, 12'd0);
                issue(ACTIVE, 2'd0, 12'd1);
            end
            "tras_min": begin
                initialize(10001, 8);
                open_row(2'd0, 12'd1);
                issue(PRECHARGE, 2'd0, 12'd0);
            end
            "tras_max": begin
                initialize(10001, 8);
                open_row(2'd0, 12'd1);
                nop(10100);
            end
            "trc": begin
                // At 7.5 ns, tRAS (6 cycles) and tRP (3 cycles) are met while tRC is not
                initialize(13400, 8);
                issue(ACTIVE, 2'd0, 12'd1);
                nop(5);
                issue(PRECHARGE, 2'd0, 12'd0);
                nop(2);
                issue(ACTIVE, 2'd0, 12'd1);
            end
            "trrd": begin
                initialize(10001, 8);
                issue(ACTIVE, 2'd0, 12'd1);
                issue(ACTIVE, 2'd1, 12'd1);
            end
            "twr": begin
                initialize(10001, 8);
                open_row(2'd0, 12'd1);
                nop(3);
                issue(WRITE, 2'd0, 12'd0);
                dq_out    = 32'h5a5a5a5a;
                dq_enable = 1'b1;
                nop(3);
                issue(PRECHARGE, 2'd0, 12'd0);
                dq_enable = 1'b0;
            end
            "trfc": begin
                initialize(10001, 8);
                issue(REFRESH, 2'd0, 12'd0);
                nop(2);
                issue(ACTIVE, 2'd0, 12'd1);
            end
            "tmrd": begin
                initialize(10001, 8);
                issue(LOAD_MODE, 2'd0, MODE);
                issue(ACTIVE, 2'd0, 12'd1);
            end
            "refresh_late": begin
                initialize(10001, 8);
                nop(790);
                issue(ACTIVE, 2'd0, 12'd1);
            end
            "refresh_late_read": begin
                initialize(10001, 8);
                open_row(2'd0, 12'd1);
                write_burst(2'd0, 9'd0, DATA_A, 16'h0000, 1'b0);
                nop(790);
                issue(READ, 2'd0, 12'd0);
            end
            "lapse_short_sequence": begin
                initialize(10001, 8);
                nop(790);
                initialize(0, 2);
            end
            "unwritten_after_lapse": begin
                initialize(10001, 8);
                open_row(2'd0, 12'd1);
                write_burst(2'd0, 9'd0, DATA_A, 16'h0000, 1'b0);
                issue(PRECHARGE, 2'd0, ALL);
                nop(800);
                initialize(0, 8);
                open_row(2'd0, 12'd1);
                read_burst(2'd0, 9'd0, DATA_A, 16'h0000, 1'b0);
                nop(4);
            end
            "closed_bank": begin
                initialize(10001, 8);
                open_row(2'd0, 12'd1);
                issue(READ, 2'd2, 12'd0);
            end
            "open_bank": begin
                initialize(10001, 8);
                open_row(2'd0, 12'd1);
                nop(8);
                issue(ACTIVE, 2'd0, 12'd2);
            end
            "refresh_open": begin
                initialize(10001, 8);
                open_row(2'd1, 12'd1);
                nop(8);
                issue(REFRESH, 2'd0, 12'd0);
            end
            "mode_open": begin
                initialize(10001, 8);
                open_row(2'd1, 12'd1);
                nop(8);
                issue(LOAD_MODE, 2'd0, MODE);
            end
            "read_cut_by_read": begin
                initialize(10001, 8);
                open_row(2'd0, 12'd1);
                write_burst(2'd0, 9'd0, DATA_A, 16'h0000, 1'b0);
                write_burst(2'd0, 9'd4, DATA_A, 16'h0000, 1'b0);
                issue(READ, 2'd0, 12'd0);
                nop(1);
                issue(READ, 2'd0, 12'd4);
            end
            "read_cut_by_precharge": begin
                initialize(10001, 8);
                open_row(2'd0, 12'd1);
                write_burst(2'd0, 9'd0, DATA_A, 16'h0000, 1'b0);
                nop(3);
                issue(READ, 2'd0, 12'd0);
                nop(2);
                issue(PRECHARGE, 2'd0, 12'd0);
            end
            "write_cut_by_precharge": begin
                initialize(10001, 8);
                open_row(2'd0, 12'd1);
                nop(3);
                issue(WRITE, 2'd0, 12'd0);
                dq_out    = 32'h5a5a5a5a;
                dq_enable = 1'b1;
                nop(1);
                issue(PRECHARGE, 2'd0, ALL);
            end
            "write_into_read": begin
                initialize(10001, 8);
                open_row(2'd0, 12'd1);
                write_burst(2'd0, 9'd0, DATA_A, 16'h0000, 1'b0);
                read_burst(2'd0, 9'd0, DATA_A, 16'h0000, 1'b0);
                issue(WRITE, 2'd0, 12'd4);
            end
            "terminate": begin
                initialize(10001, 8);
                open_row(2'd0, 12'd1);
                write_burst(2'd0, 9'd0, DATA_A, 16'h0000, 1'b0);
                issue(READ, 2'd0, 12'd0);
                issue(TERMINATE, 2'd0, 12'd0);
            end
            "unwritten": begin
                initialize(10001, 8);
                open_row(2'd0, 12'd1);
                write_burst(2'd0, 9'd0, DATA_A, 16'h0000, 1'b0);
                read_burst(2'd0, 9'd4, DATA_A, 16'h0000, 1'b0);
                nop(4);
            end
            "unwritten_masked_write": begin
                initialize(10001, 8);
                open_row(2'd0, 12'd1);
                write_burst(2'd0, 9'd0, DATA_A, 16'h0100, 1'b0);
                read_burst(2'd0, 9'd0, DATA_A, 16'h0000, 1'b0);
                nop(4);
            end
            "unwritten_after_reset": begin
                initialize(10001, 8);
                open_row(2'd0, 12'd1);
                write_burst(2'd0, 9'd0, DATA_A, 16'h0000, 1'b0);
                issue(PRECHARGE, 2'd0, ALL);
                nop(1);
                @(negedge clk);
                cke = 1'b0;
                nop(20);
                @(negedge clk);
                cke = 1'b1;
                initialize(10001, 8);
                open_row(2'd0, 12'd1);
                read_burst(2'd0, 9'd0, DATA_A, 16'h0000, 1'b0);
                nop(4);
            end
            "setup": begin
                initialize(10001, 8);
                @(negedge clk);
                #(period / 2 - 1000);
                a = 12'd1;
                nop(2);
            end
            "hold": begin
                initialize(10001, 8);
                @(posedge clk);
                #500;
                ba = 2'd3;
                nop(2);
            end
            "dq_setup": begin
                initialize(10001, 8);
                open_row(2'd0, 12'd1);
                issue(WRITE, 2'd0, 12'd0);
                #(period / 2 - 1000);
                dq_out    = 32'h12345678;
                dq_enable = 1'b1;
                nop(4);
            end
            "dq_hold": begin
                initialize(10001, 8);
                open_row(2'd0, 12'd1);
                issue(WRITE, 2'd0, 12'd0);
                dq_out    = 32'h12345678;
                dq_enable = 1'b1;
                @(posedge clk);
                #300;
                dq_out    = 32'h87654321;
                nop(4);
            end
            "contention": begin
                initialize(10001, 8);
                open_row(2'd0, 12'd1);
                write_burst(2'd0, 9'd0, DATA_A, 16'h0000, 1'b0);
                issue(READ, 2'd0, 12'd0);
                nop(1);
                @(negedge clk);
                dq_out    = 32'hffffffff;
                dq_enable = 1'b1;
                nop(4);
            end
            "cke": begin
                initialize(10001, 8);
                @(negedge clk);
                command = ACTIVE;
                cke     = 1'b0;
                nop(2);
            end
            "mode": begin
                nop(10001);
                issue(PRECHARGE, 2'd0, ALL);
                nop(1);
                repeat (8) refresh();
                issue(LOAD_MODE, 2'd0, 12'h012);
                nop(2);
            end
            "unknown": begin
                initialize(10001, 8);
                @(negedge clk);
                command = 4'bx111;
                nop(2);
            end
            default: begin
                $display("FATAL: unknown case %0s", name);
                $finish;
            end
        endcase
        nop(4);
        $display("END of case %0s without an error from the model", name);
        $finish;
    end

endmodule
