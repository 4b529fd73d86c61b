// Report register in front of the report FIFO that folds failed-block windows instead of losing them.
module rx_report_merge (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [75:0] in_data,        // {kind, status, first stamp, last stamp}
    output wire        out_valid,
    input  wire        out_ready,
    output wire [75:0] out_data
);

    localparam [1:0] REPORT_BLOCK   = 2'd0;
    localparam [1:0] BLOCK_GOOD     = 2'd0;
    localparam [1:0] BLOCK_OVERFLOW = 2'd2;

    reg        held_valid;
    reg [75:0] held;

    wire held_leaves = held_valid && out_ready;
    wire held_open   = !held_valid || held_leaves;
    wire held_bad    = held[75:74] == REPORT_BLOCK && held[73:72] != BLOCK_GOOD;
    wire held_good   = held[75:74] == REPORT_BLOCK && held[73:72] == BLOCK_GOOD;
    wire in_bad      = in_data[75:74] == REPORT_BLOCK && in_data[73:72] != BLOCK_GOOD;

    // A folded window keeps the older first stamp and takes the newer last stamp. It counts as
    // an overflow only when both blocks failed for a full buffer.
    wire [1:0] merged_status = in_data[73:72] != BLOCK_OVERFLOW ? in_data[73:72] : held[73:72];

    assign out_valid = held_valid;
    assign out_data  = held;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            held_valid <= 1'b0;
            held       <= 76'd0;
        end else begin
            if (held_leaves)
                held_valid <= 1'b0;

            // NEW REPORT
            // Failed-block windows rank above lock, fail and measure reports, and those above
            // good-block reports, which the training controller does not read. A report that
            // meets a held one of higher rank is dropped; the controller's time-outs recover
            // a lost lock, fail or measure report.
            if (in_valid) begin
                if (held_open || held_good || (in_bad && !held_bad)) begin
                    held_valid <= 1'b1;
                    held       <= in_data;
                end else if (held_bad && in_bad) begin
                    held[73:72] <= merged_status;
                    held[35:0]  <= in_data[35:0];
                end
            end
        end
    end

endmodule
