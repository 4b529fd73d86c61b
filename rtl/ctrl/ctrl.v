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
    output reg  [1:0]   reg_resp_status,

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
    output reg  [127:0] ring_inner,          // 4 x 32
    output reg  [127:0] ring_outer,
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

    localparam [1:0] STATUS_DONE     = 2'd0;
    localparam [1:0] STATUS_NONE     = 2'd1;
    localparam [1:0] STATUS_BUSY     = 2'd2;
    localparam [1:0] STATUS_READONLY = 2'd3;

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
    reg        counter_high;
    reg [6:0]  counter_index;
    always @(*) begin
        counter_hit   = 1'b0;
        counter_high  = pending_address[2];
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

    // CONFIGURATION WRITE
    wire configuration_address = (pending_address >= 16'h0014 && pending_address <= 16'h00C4);

    // DECODE REGISTERS
    // The address is stable from the accept cycle on, so the read mux and the write checks are
    // registered in the settling cycle and used one cycle later.
    reg [31:0] read_value_held;
    reg        read_hit_held;
    reg        array_write_hit_held;
    reg        refused_held;
    reg        counter_low_held;
    reg [15:0] counter_high_held;

    // ARRAY WRITE SELECTS
    // The words of the register arrays are decoded in the settling cycle, so that the write enables
    // of these registers come from flip-flops and do not wait for the compares of the whole map.
    reg [3:0]  ring_inner_select;
    reg [3:0]  ring_outer_select;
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
            for (select_slot = 0; select_slot < 6; select_slot = select_slot + 1) begin
                descan_x_select[select_slot] <= pending_address == 16'h0060 + 16'(4 * select_slot);
                descan_y_select[select_slot] <= pending_address == 16'h0078 + 16'(4 * select_slot);
            end
        end

    // READ MUX
    reg [31:0] read_value;
    reg        read_hit;
    reg        array_write_hit;
    integer    slot;
    integer    write_slot;
    always @(*) begin
        read_hit        = 1'b1;
        read_value      = 32'd0;
        array_write_hit = 1'b0;
        for (slot = 0; slot < 4; slot = slot + 1)
            if (pending_address == 16'h0040 + 16'(4 * slot) || pending_address == 16'h0050 + 16'(4 * slot) ||
                pending_address == 16'h00A0 + 16'(4 * slot) || pending_address == 16'h00B0 + 16'(4 * slot))
                array_write_hit = 1'b1;
        for (slot = 0; slot < 6; slot = slot + 1)
            if (pending_address == 16'h0060 + 16'(4 * slot) || pending_address == 16'h0078 + 16'(4 * slot))
                array_write_hit = 1'b1;
        case (pending_address)
            16'h0000: read_value = 32'h5053_5445;
            16'h0004: read_value = 32'h0001_0000;
            16'h0008: read_value = {21'd0, resend_busy, store_ready, time_valid, clear_running, pll_locked, scan_busy, scan_active, link_up};
            16'h000C: read_value = 32'd0;
            16'h0010: read_value = {31'd0, scan_enable};
            16'h0014: read_value = {21'd0, n_cols};
            16'h0018: read_value = {21'd0, n_lines};
            16'h001C: read_value = {17'd0, dwell};
            16'h0020: read_value = {16'd0, offset};
            16'h0024: read_value = {19'd0, center_x};
            16'h0028: read_value = {19'd0, center_y};
            16'h002C: read_value = {{14{a11[17]}}, a11};
            16'h0030: read_value = {{14{a12[17]}}, a12};
            16'h0034: read_value = {{14{a21[17]}}, a21};
            16'h0038: read_value = {{14{a22[17]}}, a22};
            16'h0090: read_value = {{14{rot_cos[17]}}, rot_cos};
            16'h0094: read_value = {{14{rot_sin[17]}}, rot_sin};
            16'h00C0: read_value = {19'd0, mask_pointer};
            16'h00C4: read_value = mask_data;
            16'h0180: read_value = t0_load[31:0];
            16'h0184: read_value = {28'd0, t0_load[35:32]};
            16'h0188: read_value = store_write_position;
            16'h018C: read_value = store_oldest;
            16'h0190: read_value = {31'd0, store_hold};
            default: begin
                read_hit = 1'b0;
                for (slot = 0; slot < 4; slot = slot + 1) begin
                    if (pending_address == 16'h0040 + 16'(4 * slot)) begin read_hit = 1'b1; read_value = ring_inner[32*slot +: 32]; end
                    if (pending_address == 16'h0050 + 16'(4 * slot)) begin read_hit = 1'b1; read_value = ring_outer[32*slot +: 32]; end
                    if (pending_address == 16'h00A0 + 16'(4 * slot)) begin read_hit = 1'b1; read_value = {29'd0, chip_orient[3*slot +: 3]}; end
                    if (pending_address == 16'h00B0 + 16'(4 * slot)) begin
                        read_hit   = 1'b1;
                        read_value = {4'd0, chip_offset_y[12*slot +: 12], 4'd0, chip_offset_x[12*slot +: 12]};
                    end
                    if (pending_address == 16'h0140 + 16'(8 * slot)) begin read_hit = 1'b1; read_value = link_down_stamp[36*slot +: 32]; end
                    if (pending_address == 16'h0144 + 16'(8 * slot)) begin read_hit = 1'b1; read_value = {28'd0, link_down_stamp[36*slot + 32 +: 4]}; end
                    if (pending_address == 16'h0160 + 16'(8 * slot)) begin read_hit = 1'b1; read_value = link_up_stamp[36*slot +: 32]; end
                    if (pending_address == 16'h0164 + 16'(8 * slot)) begin read_hit = 1'b1; read_value = {28'd0, link_up_stamp[36*slot + 32 +: 4]}; end
                end
                for (slot = 0; slot < 6; slot = slot + 1) begin
                    if (pending_address == 16'h0060 + 16'(4 * slot)) begin read_hit = 1'b1; read_value = sign_extend_24(descan_x[24*slot +: 24]); end
                    if (pending_address == 16'h0078 + 16'(4 * slot)) begin read_hit = 1'b1; read_value = sign_extend_24(descan_y[24*slot +: 24]); end
                end
                if (counter_hit) begin
                    read_hit   = 1'b1;
                    read_value = counter_high ? {16'd0, counter_high_latch} : counter_selected[31:0];
                end
            end
        endcase
    end
    function automatic [31:0] sign_extend_24(input [23:0] value);
        sign_extend_24 = {{8{value[23]}}, value};
    endfunction

    // ACCESS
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
            ring_inner      <= 128'd0;
            ring_outer      <= 128'd0;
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

            settling <= selecting;
            holding  <= settling;
            if (holding) begin
                read_value_held      <= read_value;
                read_hit_held        <= read_hit;
                array_write_hit_held <= array_write_hit;
                refused_held         <= configuration_address && scan_busy && (read_hit || array_write_hit);
                counter_low_held     <= counter_hit && !counter_high;
                counter_high_held    <= counter_selected[47:32];
                pending              <= 1'b1;
            end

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
                end else if (refused_held) begin
                    reg_resp_status <= STATUS_BUSY;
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
                        default: begin
                            if (array_write_hit_held)
                                ;
                            else if (read_hit_held)
                                reg_resp_status <= STATUS_READONLY;
                            else
                                reg_resp_status <= STATUS_NONE;
                        end
                    endcase

                    for (write_slot = 0; write_slot < 4; write_slot = write_slot + 1) begin
                        if (ring_inner_select[write_slot]) ring_inner[32*write_slot +: 32] <= pending_wdata;
                        if (ring_outer_select[write_slot]) ring_outer[32*write_slot +: 32] <= pending_wdata;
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
