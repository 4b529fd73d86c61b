// Register file, command pulses and event counters of the core domain.
module ctrl (
    input  wire         clk,
    input  wire         rst,                 // power-up reset only, registers keep values over soft resets

    // REGISTER BUS
    input  wire         reg_valid,
    output wire         reg_ready,
    input  wire         reg_write,
    input  wire [15:0]  reg_address,         // byte address, bits 1:0 ignored
    input  wire [31:0]  reg_wdata,
    output reg          reg_resp_valid,
    output reg  [31:0]  reg_resp_data,
    output reg  [2:0]   reg_resp_status,

    // CONFIGURATION
    output reg          scan_enable,
    output reg  [10:0]  n_cols,
    output reg  [10:0]  n_lines,
    output reg  [14:0]  dwell,
    output reg  [15:0]  offset,
    output reg  [24:0]  line_length,         // n_cols * dwell
    output reg  [12:0]  center_x,
    output reg  [12:0]  center_y,
    output reg  signed [17:0] a11,
    output reg  signed [17:0] a12,
    output reg  signed [17:0] a21,
    output reg  signed [17:0] a22,
    output reg          segmented_mode,
    output reg  [159:0] ring_inner,          // 5 x 32, ring 4 in bits 159:128
    output reg  [159:0] ring_outer,
    output reg  [143:0] descan_x,            // 6 x 24 signed, d0 in the low bits
    output reg  [143:0] descan_y,
    output reg  signed [17:0] rot_cos,
    output reg  signed [17:0] rot_sin,
    output reg  [11:0]  chip_orient,         // 4 x 3
    output reg  [47:0]  chip_offset_x,       // 4 x 12
    output reg  [47:0]  chip_offset_y,
    output reg  [35:0]  t0_load,
    output reg  [3:0]   mask_write,
    output reg  [10:0]  mask_address,
    output reg  [31:0]  mask_data,

    // COMMANDS
    output reg          t0_toggle,
    output reg          scan_abort,
    output reg  [3:0]   retrain,
    output reg          core_soft_reset,
    output reg          eth_soft_reset,
    output reg          sdram_soft_reset,

    // STATUS
    input  wire [3:0]   link_up,
    input  wire         scan_active,
    input  wire         scan_busy,
    input  wire         pll_locked,
    input  wire         clear_running,
    input  wire         time_valid,
    input  wire [143:0] link_down_stamp,     // 4 x 36
    input  wire [143:0] link_up_stamp,

    // FRAME STORE
    output reg          store_hold,          // holds every SDRAM write, a diagnostic
    input  wire         store_ready,
    input  wire         resend_busy,
    input  wire [31:0]  store_write_position,
    input  wire [31:0]  store_oldest,

    // COUNTER PULSES
    input  wire [51:0]  lane_count,          // bit 13 k + n, counter n of lane k
    input  wire [14:0]  global_count         // counter n at 0x0400 + 8 n
);

    localparam LANE_COUNTERS   = 13;
    localparam GLOBAL_COUNTERS = 15;

    localparam [2:0] STATUS_DONE     = 3'd0;
    localparam [2:0] STATUS_NONE     = 3'd1;
    localparam [2:0] STATUS_BUSY     = 3'd2;
    localparam [2:0] STATUS_READONLY = 3'd3;
    localparam [2:0] STATUS_RANGE    = 3'd4;

    // ACCESS PIPELINE
    // One access at a time: the bus is ready again once the response has left.
    reg         busy;
    reg         pending;
    reg         selecting;
    reg         settling;                    // counter read takes two more cycles
    reg         holding;
    reg         pending_write;
    reg [15:0]  pending_address;
    reg [31:0]  pending_wdata;

    assign reg_ready = !busy && !rst;

    // COUNTERS
    // Lane k counter n sits at index 16 k + n and global counter n at 64 + n, so the index is a
    // plain bit field of the address. Values lag their pulses by up to 136 cycles, and by up to
    // 272 cycles just after a clear or a power-up reset.
    reg         clear_counters;
    reg  [15:0] counter_high_latch;
    wire [47:0] counter_selected;
    reg  [127:0] counter_pulse;

    integer lane_index;
    always @(*) begin
        counter_pulse = 128'd0;
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
            counter_pulse[16*lane_index +: LANE_COUNTERS] = lane_count[LANE_COUNTERS*lane_index +: LANE_COUNTERS];
        counter_pulse[64 +: GLOBAL_COUNTERS] = global_count;
    end

    // COUNTER ADDRESS
    // Lane k counter n at 0x0200 + 0x80 k + 8 n, globals from 0x0400.
    reg        counter_hit;
    reg [6:0]  counter_index;
    always @(*) begin
        counter_hit   = 1'b0;
        counter_index = 7'd0;
        if (pending_address[15:9] == 7'b0000_001 && pending_address[6:3] < LANE_COUNTERS) begin
            counter_hit   = 1'b1;
            counter_index = {1'b0, pending_address[8:7], pending_address[6:3]};
        end else if (pending_address[15:7] == 9'b0000_0100_0 && pending_address[6:3] < GLOBAL_COUNTERS) begin
            counter_hit   = 1'b1;
            counter_index = {3'b100, pending_address[6:3]};
        end
    end

    // The pulses come from all over the die, so they are registered once before the prescalers.
    // The cycle this adds stays inside the 136-cycle bound.
    reg [127:0] counter_pulse_held;
    always @(posedge clk)
        counter_pulse_held <= counter_pulse;

    counter_bank #(.COUNTERS(128), .WIDTH(48)) counters (
        .clk(clk), .rst(rst), .clear(clear_counters), .pulse(counter_pulse_held),
        .read_index(counter_index), .read_value(counter_selected)
    );

    reg  [12:0] mask_pointer;                 // chip and word of the next MASK_DATA write
    wire [12:0] mask_next = mask_pointer + 13'd1;

    // STAMPS
    // Down stamps of chips 0 to 3, then up stamps, in the order of their addresses.
    wire [31:0] stamp_low  [0:7];
    wire [3:0]  stamp_high [0:7];
    reg  [3:0]  stamp_high_latch [0:7];       // bits 35:32, taken with each low-word read

    genvar stamp_slot;
    generate
        for (stamp_slot = 0; stamp_slot < 4; stamp_slot = stamp_slot + 1) begin : stamp_words
            assign stamp_low[stamp_slot]      = link_down_stamp[36*stamp_slot +: 32];
            assign stamp_high[stamp_slot]     = link_down_stamp[36*stamp_slot + 32 +: 4];
            assign stamp_low[stamp_slot + 4]  = link_up_stamp[36*stamp_slot +: 32];
            assign stamp_high[stamp_slot + 4] = link_up_stamp[36*stamp_slot + 32 +: 4];
        end
    endgenerate

    // READ MUX, FIRST LEVEL
    // The map is cut into blocks of 16 words. Each block picks its word by address bits 5:2, so
    // every mux here is a plain 16:1 over the same four address bits. Part selects are written out
    // with constant bounds, because an index scaled by 24 or 36 is synthesized as a multiplier.
    wire [3:0] word        = pending_address[5:2];
    wire [2:0] stamp_index = word[3:1];
    reg  [31:0] scan_value;                   // 0x0000
    reg  [31:0] ring_value;                   // 0x0040
    reg  [31:0] chip_value;                   // 0x0080
    reg  [31:0] mask_value;                   // 0x00C0
    reg  [31:0] stamp_value;                  // 0x0140
    reg  [31:0] store_value;                  // 0x0180

    always @(*) begin
        case (word)
            4'd0:    scan_value = 32'h5053_5445;
            4'd1:    scan_value = 32'h0001_0001;
            4'd2:    scan_value = {21'd0, resend_busy, store_ready, time_valid, clear_running, pll_locked, scan_busy, scan_active, link_up};
            4'd3:    scan_value = 32'd0;
            4'd4:    scan_value = {31'd0, scan_enable};
            4'd5:    scan_value = {21'd0, n_cols};
            4'd6:    scan_value = {21'd0, n_lines};
            4'd7:    scan_value = {17'd0, dwell};
            4'd8:    scan_value = {16'd0, offset};
            4'd9:    scan_value = {19'd0, center_x};
            4'd10:   scan_value = {19'd0, center_y};
            4'd11:   scan_value = {{14{a11[17]}}, a11};
            4'd12:   scan_value = {{14{a12[17]}}, a12};
            4'd13:   scan_value = {{14{a21[17]}}, a21};
            4'd14:   scan_value = {{14{a22[17]}}, a22};
            default: scan_value = {31'd0, segmented_mode};
        endcase

        case (word)
            4'd0:    ring_value = ring_inner[31:0];
            4'd1:    ring_value = ring_inner[63:32];
            4'd2:    ring_value = ring_inner[95:64];
            4'd3:    ring_value = ring_inner[127:96];
            4'd4:    ring_value = ring_outer[31:0];
            4'd5:    ring_value = ring_outer[63:32];
            4'd6:    ring_value = ring_outer[95:64];
            4'd7:    ring_value = ring_outer[127:96];
            4'd8:    ring_value = sign_extend_24(descan_x[23:0]);
            4'd9:    ring_value = sign_extend_24(descan_x[47:24]);
            4'd10:   ring_value = sign_extend_24(descan_x[71:48]);
            4'd11:   ring_value = sign_extend_24(descan_x[95:72]);
            4'd12:   ring_value = sign_extend_24(descan_x[119:96]);
            4'd13:   ring_value = sign_extend_24(descan_x[143:120]);
            4'd14:   ring_value = sign_extend_24(descan_y[23:0]);
            default: ring_value = sign_extend_24(descan_y[47:24]);
        endcase

        case (word)
            4'd0:    chip_value = sign_extend_24(descan_y[71:48]);
            4'd1:    chip_value = sign_extend_24(descan_y[95:72]);
            4'd2:    chip_value = sign_extend_24(descan_y[119:96]);
            4'd3:    chip_value = sign_extend_24(descan_y[143:120]);
            4'd4:    chip_value = {{14{rot_cos[17]}}, rot_cos};
            4'd5:    chip_value = {{14{rot_sin[17]}}, rot_sin};
            4'd6:    chip_value = ring_inner[159:128];
            4'd7:    chip_value = ring_outer[159:128];
            4'd8:    chip_value = {29'd0, chip_orient[2:0]};
            4'd9:    chip_value = {29'd0, chip_orient[5:3]};
            4'd10:   chip_value = {29'd0, chip_orient[8:6]};
            4'd11:   chip_value = {29'd0, chip_orient[11:9]};
            4'd12:   chip_value = {4'd0, chip_offset_y[11:0], 4'd0, chip_offset_x[11:0]};
            4'd13:   chip_value = {4'd0, chip_offset_y[23:12], 4'd0, chip_offset_x[23:12]};
            4'd14:   chip_value = {4'd0, chip_offset_y[35:24], 4'd0, chip_offset_x[35:24]};
            default: chip_value = {4'd0, chip_offset_y[47:36], 4'd0, chip_offset_x[47:36]};
        endcase

        case (word)
            4'd0:    mask_value = {19'd0, mask_pointer};
            4'd1:    mask_value = mask_data;
            default: mask_value = 32'd0;
        endcase

        if (word[0])
            stamp_value = {28'd0, stamp_high_latch[stamp_index]};
        else
            stamp_value = stamp_low[stamp_index];

        case (word)
            4'd0:    store_value = t0_load[31:0];
            4'd1:    store_value = {28'd0, t0_load[35:32]};
            4'd2:    store_value = store_write_position;
            4'd3:    store_value = store_oldest;
            4'd4:    store_value = {31'd0, store_hold};
            default: store_value = 32'd0;
        endcase
    end
    function automatic [31:0] sign_extend_24(input [23:0] value);
        sign_extend_24 = {{8{value[23]}}, value};
    endfunction

    // WORD DECODE
    // Blocks 0 to 2 and the stamps have no holes, block 3 holds two words and block 6 five.
    wire [2:0] block      = pending_address[8:6];
    wire       low_page   = pending_address[15:9] == 7'd0;
    wire       word_mapped = low_page && (block == 3'd0 || block == 3'd1 || block == 3'd2 || block == 3'd5 ||
                                          (block == 3'd3 && word < 4'd2) || (block == 3'd6 && word < 4'd5));
    wire       word_read_only = low_page && ((block == 3'd0 && word < 4'd3) || block == 3'd5 ||
                                             (block == 3'd6 && (word == 4'd2 || word == 4'd3)));

    // Registered at edge 1 and steady until the response, because the address does not change.
    reg [31:0] scan_value_held;
    reg [31:0] ring_value_held;
    reg [31:0] chip_value_held;
    reg [31:0] mask_value_held;
    reg [31:0] stamp_value_held;
    reg [31:0] store_value_held;
    reg [5:0]  block_select;                  // scan, ring, chip, mask, stamp, store
    reg        counter_select;
    reg        read_hit_held;
    reg        writable_held;
    reg        configuration_word;
    reg        range_refused;

    always @(posedge clk)
        if (selecting) begin
            scan_value_held    <= scan_value;
            ring_value_held    <= ring_value;
            chip_value_held    <= chip_value;
            mask_value_held    <= mask_value;
            stamp_value_held   <= stamp_value;
            store_value_held   <= store_value;
            block_select       <= {6{low_page}} & {block == 3'd6, block == 3'd5, block == 3'd3, block == 3'd2,
                                                   block == 3'd1, block == 3'd0};
            counter_select     <= counter_hit;
            read_hit_held      <= word_mapped || counter_hit;
            writable_held      <= word_mapped && !word_read_only;
            configuration_word <= (pending_address >= 16'h0014 && pending_address <= 16'h00C4);

            // Range checks on the whole written value, so that a value with bits above the field set
            // is refused instead of being cut to the field.
            range_refused <= ((pending_address == 16'h0014 || pending_address == 16'h0018) &&
                              (pending_wdata == 32'd0 || pending_wdata > 32'd1024)) ||
                             (pending_address == 16'h001C && (pending_wdata < 32'd128 || pending_wdata > 32'd32000)) ||
                             (pending_address == 16'h0020 && pending_wdata[31:16] != 16'd0);
        end

    // ARRAY WRITE SELECTS
    // The words of the register arrays are decoded in the settling cycle, so that the write enables
    // of these registers come from flip-flops and do not wait for the compares of the whole map.
    reg [4:0]  ring_inner_select;
    reg [4:0]  ring_outer_select;
    reg [3:0]  orient_select;
    reg [3:0]  chip_offset_select;
    reg [5:0]  descan_x_select;
    reg [5:0]  descan_y_select;
    integer    select_slot;

    always @(posedge clk)
        if (settling) begin
            for (select_slot = 0; select_slot < 4; select_slot = select_slot + 1) begin
                ring_inner_select[select_slot]  <= pending_address == 16'h0040 + 16'(4 * select_slot);
                ring_outer_select[select_slot]  <= pending_address == 16'h0050 + 16'(4 * select_slot);
                orient_select[select_slot]      <= pending_address == 16'h00A0 + 16'(4 * select_slot);
                chip_offset_select[select_slot] <= pending_address == 16'h00B0 + 16'(4 * select_slot);
            end
            ring_inner_select[4] <= pending_address == 16'h0098;
            ring_outer_select[4] <= pending_address == 16'h009C;
            for (select_slot = 0; select_slot < 6; select_slot = select_slot + 1) begin
                descan_x_select[select_slot] <= pending_address == 16'h0060 + 16'(4 * select_slot);
                descan_y_select[select_slot] <= pending_address == 16'h0078 + 16'(4 * select_slot);
            end
        end

    // READ MUX, SECOND LEVEL
    wire [31:0] counter_value = pending_address[2] ? {16'd0, counter_high_latch} : counter_selected[31:0];

    reg [31:0] read_value_held;
    reg        refused_held;
    reg        counter_low_held;
    reg [15:0] counter_high_held;

    always @(posedge clk)
        if (holding) begin
            read_value_held   <= ({32{block_select[0]}} & scan_value_held) | ({32{block_select[1]}} & ring_value_held) |
                                 ({32{block_select[2]}} & chip_value_held) | ({32{block_select[3]}} & mask_value_held) |
                                 ({32{block_select[4]}} & stamp_value_held) | ({32{block_select[5]}} & store_value_held) |
                                 ({32{counter_select}} & counter_value);
            refused_held      <= configuration_word && scan_busy;
            counter_low_held  <= counter_select && !pending_address[2];
            counter_high_held <= counter_selected[47:32];
        end

    // ACCESS
    integer write_slot;
    always @(posedge clk) begin
        scan_abort       <= 1'b0;
        retrain          <= 4'd0;
        core_soft_reset  <= 1'b0;
        eth_soft_reset   <= 1'b0;
        sdram_soft_reset <= 1'b0;
        clear_counters   <= 1'b0;
        mask_write       <= 4'd0;
        reg_resp_valid   <= 1'b0;
        line_length      <= n_cols * dwell;

        if (rst) begin
            busy            <= 1'b0;
            pending         <= 1'b0;
            selecting       <= 1'b0;
            settling        <= 1'b0;
            holding         <= 1'b0;
            scan_enable     <= 1'b0;
            n_cols          <= 11'd256;
            n_lines         <= 11'd256;
            dwell           <= 15'd128;
            offset          <= 16'd0;
            center_x        <= 13'd2048;
            center_y        <= 13'd2048;
            a11             <= 18'sd65536;
            a12             <= 18'sd0;
            a21             <= 18'sd0;
            a22             <= 18'sd65536;
            segmented_mode  <= 1'b0;
            ring_inner      <= 160'd0;
            ring_outer      <= 160'd0;
            descan_x        <= 144'd0;
            descan_y        <= 144'd0;
            rot_cos         <= 18'sd65536;
            rot_sin         <= 18'sd0;
            chip_orient     <= 12'd0;
            chip_offset_x   <= 48'd0;
            chip_offset_y   <= 48'd0;
            t0_load         <= 36'd0;
            store_hold      <= 1'b0;
            t0_toggle       <= 1'b0;
            mask_pointer    <= 13'd0;
            mask_address    <= 11'd0;
            mask_data       <= 32'd0;
            counter_high_latch <= 16'd0;
            for (write_slot = 0; write_slot < 8; write_slot = write_slot + 1)
                stamp_high_latch[write_slot] <= 4'd0;
            reg_resp_data   <= 32'd0;
            reg_resp_status <= STATUS_DONE;
        end else begin
            selecting <= 1'b0;
            if (reg_valid && !busy) begin
                busy            <= 1'b1;
                selecting       <= 1'b1;
                pending_write   <= reg_write;
                pending_address <= reg_address & 16'hFFFC;
                pending_wdata   <= reg_wdata;
            end

            // A stamp's high bits are latched with the low word, from the same sample.
            if (selecting && !pending_write && low_page && block == 3'd5 && !word[0])
                stamp_high_latch[stamp_index] <= stamp_high[stamp_index];

            settling <= selecting;
            holding  <= settling;
            if (holding)
                pending <= 1'b1;

            if (pending) begin
                pending         <= 1'b0;
                busy            <= 1'b0;
                reg_resp_valid  <= 1'b1;
                reg_resp_status <= STATUS_DONE;
                reg_resp_data   <= pending_write ? pending_wdata : read_value_held;

                if (!pending_write) begin
                    if (!read_hit_held)
                        reg_resp_status <= STATUS_NONE;
                    if (counter_low_held)
                        counter_high_latch <= counter_high_held;
                end else if (!read_hit_held) begin
                    reg_resp_status <= STATUS_NONE;
                end else if (!writable_held) begin
                    reg_resp_status <= STATUS_READONLY;
                end else if (refused_held) begin
                    reg_resp_status <= STATUS_BUSY;
                end else if (range_refused) begin
                    reg_resp_status <= STATUS_RANGE;
                end else begin
                    case (pending_address)
                        16'h000C: begin
                            if (pending_wdata[0]) t0_toggle <= !t0_toggle;
                            scan_abort       <= pending_wdata[1];
                            clear_counters   <= pending_wdata[2];
                            retrain          <= pending_wdata[7:4];
                            core_soft_reset  <= pending_wdata[8];
                            eth_soft_reset   <= pending_wdata[9];
                            sdram_soft_reset <= pending_wdata[10];
                        end
                        16'h0010: begin
                            scan_enable <= pending_wdata[0];
                            if (scan_enable && !pending_wdata[0])
                                scan_abort <= 1'b1;
                        end
                        16'h0014: n_cols   <= pending_wdata[10:0];
                        16'h0018: n_lines  <= pending_wdata[10:0];
                        16'h001C: dwell    <= pending_wdata[14:0];
                        16'h0020: offset   <= pending_wdata[15:0];
                        16'h0024: center_x <= pending_wdata[12:0];
                        16'h0028: center_y <= pending_wdata[12:0];
                        16'h002C: a11      <= pending_wdata[17:0];
                        16'h0030: a12      <= pending_wdata[17:0];
                        16'h0034: a21      <= pending_wdata[17:0];
                        16'h0038: a22      <= pending_wdata[17:0];
                        16'h003C: segmented_mode <= pending_wdata[0];
                        16'h0090: rot_cos  <= pending_wdata[17:0];
                        16'h0094: rot_sin  <= pending_wdata[17:0];
                        16'h00C0: mask_pointer <= pending_wdata[12:0];
                        16'h00C4: begin
                            mask_write[mask_pointer[12:11]] <= 1'b1;
                            mask_address <= mask_pointer[10:0];
                            mask_data    <= pending_wdata;
                            mask_pointer <= mask_next;
                        end
                        16'h0180: t0_load[31:0]  <= pending_wdata;
                        16'h0184: t0_load[35:32] <= pending_wdata[3:0];
                        16'h0190: store_hold     <= pending_wdata[0];
                        default: ;
                    endcase

                    for (write_slot = 0; write_slot < 5; write_slot = write_slot + 1) begin
                        if (ring_inner_select[write_slot]) ring_inner[32*write_slot +: 32] <= pending_wdata;
                        if (ring_outer_select[write_slot]) ring_outer[32*write_slot +: 32] <= pending_wdata;
                    end
                    for (write_slot = 0; write_slot < 4; write_slot = write_slot + 1) begin
                        if (orient_select[write_slot]) chip_orient[3*write_slot +: 3] <= pending_wdata[2:0];
                        if (chip_offset_select[write_slot]) begin
                            chip_offset_x[12*write_slot +: 12] <= pending_wdata[11:0];
                            chip_offset_y[12*write_slot +: 12] <= pending_wdata[27:16];
                        end
                    end
                    for (write_slot = 0; write_slot < 6; write_slot = write_slot + 1) begin
                        if (descan_x_select[write_slot]) descan_x[24*write_slot +: 24] <= pending_wdata[23:0];
                        if (descan_y_select[write_slot]) descan_y[24*write_slot +: 24] <= pending_wdata[23:0];
                    end
                end
            end
        end
    end

endmodule
