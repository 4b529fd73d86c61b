// Asynchronous FIFO with Gray-coded pointers and a reset handshake between the two sides.
module async_fifo #(
    parameter WIDTH      = 72,
    parameter DEPTH_LOG2 = 4,
    parameter EARLY_FULL = 0,       // 1 registers the full flag, one entry early
    parameter FREE_LOAD  = 0        // 1 loads rd_data whenever the output is free
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_valid,
    output wire             wr_ready,
    input  wire [WIDTH-1:0] wr_data,

    input  wire             rd_clk,
    input  wire             rd_rst,
    output wire             rd_valid,
    input  wire             rd_ready,
    output reg  [WIDTH-1:0] rd_data
);

    localparam DEPTH   = 1 << DEPTH_LOG2;
    localparam POINTER = DEPTH_LOG2 + 1;

    reg [WIDTH-1:0] memory [0:DEPTH-1];

    reg  [POINTER-1:0] rd_binary;
    reg  [POINTER-1:0] rd_gray;

    // RESET HANDSHAKE
    wire wr_request, wr_acknowledge, wr_clear, wr_hold;
    wire rd_request, rd_acknowledge, rd_clear, rd_hold;

    reset_handshake write_reset (
        .clk                (wr_clk),
        .rst                (wr_rst),
        .remote_request     (rd_request),
        .remote_acknowledge (rd_acknowledge),
        .request            (wr_request),
        .acknowledge        (wr_acknowledge),
        .clear_pointers     (wr_clear),
        .hold               (wr_hold)
    );

    reset_handshake read_reset (
        .clk                (rd_clk),
        .rst                (rd_rst),
        .remote_request     (wr_request),
        .remote_acknowledge (wr_acknowledge),
        .request            (rd_request),
        .acknowledge        (rd_acknowledge),
        .clear_pointers     (rd_clear),
        .hold               (rd_hold)
    );

    // WRITE SIDE
    // Pointers are cleared only through the handshake, never by the
    // asynchronous reset, so the other side is always warned first.
    reg  [POINTER-1:0] wr_binary;
    reg  [POINTER-1:0] wr_gray;
    (* async_reg = "true" *) reg [POINTER-1:0] rd_gray_meta, rd_gray_mid, rd_gray_sync;

    wire [POINTER-1:0] wr_limit  = {~rd_gray_sync[POINTER-1:POINTER-2], rd_gray_sync[POINTER-3:0]};
    wire               wr_accept = wr_valid && wr_ready;
    wire [POINTER-1:0] wr_binary_next = wr_binary + 1'b1;
    wire [POINTER-1:0] wr_gray_next   = wr_binary_next ^ (wr_binary_next >> 1);

    // The early flag is registered from this cycle's pointers and is raised while one entry
    // is still free, so it also covers a write in this cycle. This keeps the compare of the
    // synchronized pointer out of the path behind wr_ready, at the cost of one entry.
    reg  wr_full_early;

    always @(posedge wr_clk)
        wr_full_early <= wr_gray == wr_limit || wr_gray_next == wr_limit;

    wire wr_full = EARLY_FULL ? wr_full_early : wr_gray == wr_limit;

    assign wr_ready = !wr_hold && !wr_full;

    always @(posedge wr_clk) begin
        if (wr_clear) begin
            wr_binary <= {POINTER{1'b0}};
            wr_gray   <= {POINTER{1'b0}};
        end else if (wr_accept) begin
            wr_binary <= wr_binary_next;
            wr_gray   <= wr_gray_next;
        end
    end

    always @(posedge wr_clk) begin
        if (wr_accept)
            memory[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
    end

    always @(posedge wr_clk) begin
        if (wr_hold) begin
            rd_gray_meta <= {POINTER{1'b0}};
            rd_gray_mid  <= {POINTER{1'b0}};
            rd_gray_sync <= {POINTER{1'b0}};
        end else begin
            rd_gray_meta <= rd_gray;
            rd_gray_mid  <= rd_gray_meta;
            rd_gray_sync <= rd_gray_mid;
        end
    end

    // READ SIDE
    reg                rd_loaded;
    (* async_reg = "true" *) reg [POINTER-1:0] wr_gray_meta, wr_gray_mid, wr_gray_sync;

    wire               rd_empty = (rd_gray == wr_gray_sync);
    wire               rd_load  = !rd_hold && !rd_empty && (!rd_loaded || rd_ready);
    wire [POINTER-1:0] rd_binary_next = rd_binary + 1'b1;

    assign rd_valid = rd_loaded && !rd_hold;

    always @(posedge rd_clk) begin
        if (rd_clear) begin
            rd_binary <= {POINTER{1'b0}};
            rd_gray   <= {POINTER{1'b0}};
        end else if (rd_load) begin
            rd_binary <= rd_binary_next;
            rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    always @(posedge rd_clk) begin
        if (rd_hold)
            rd_loaded <= 1'b0;
        else if (rd_load)
            rd_loaded <= 1'b1;
        else if (rd_ready)
            rd_loaded <= 1'b0;
    end

    // With FREE_LOAD the data registers of a wide FIFO take their enable from the consumer side only,
    // so the reset hold and the empty test stay off that high-fanout enable. rd_data then changes
    // while rd_valid is low, which no consumer of rd_data may rely on.
    wire rd_data_load = FREE_LOAD ? (!rd_loaded || rd_ready) : rd_load;

    always @(posedge rd_clk) begin
        if (rd_data_load)
            rd_data <= memory[rd_binary[DEPTH_LOG2-1:0]];
    end

    always @(posedge rd_clk) begin
        if (rd_hold) begin
            wr_gray_meta <= {POINTER{1'b0}};
            wr_gray_mid  <= {POINTER{1'b0}};
            wr_gray_sync <= {POINTER{1'b0}};
        end else begin
            wr_gray_meta <= wr_gray;
            wr_gray_mid  <= wr_gray_meta;
            wr_gray_sync <= wr_gray_mid;
        end
    end

endmodule
