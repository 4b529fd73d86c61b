// Core side of the register bridge: one register bus access per request taken from the crossing.
module eth_bridge_core (
    input  wire        clk,
    input  wire        rst,

    // CROSSING
    input  wire        request_valid,
    output wire        request_ready,
    input  wire [48:0] request_data,         // {write, address, data}
    output reg         response_valid,
    input  wire        response_ready,
    output reg  [34:0] response_data,        // {status, data}

    // REGISTER BUS
    output reg         reg_valid,
    input  wire        reg_ready,
    output reg         reg_write,
    output reg  [15:0] reg_address,
    output reg  [31:0] reg_wdata,
    input  wire        reg_resp_valid,
    input  wire [31:0] reg_resp_data,
    input  wire [2:0]  reg_resp_status
);

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] ACCESS  = 2'd1;
    localparam [1:0] WAIT    = 2'd2;
    localparam [1:0] RESPOND = 2'd3;

    reg [1:0] state;

    assign request_ready = (state == IDLE);

    // A response that arrives outside WAIT belongs to an access from before a reset and is ignored.
    always @(posedge clk) begin
        if (rst) begin
            state          <= IDLE;
            reg_valid      <= 1'b0;
            response_valid <= 1'b0;
        end else begin
            case (state)
                IDLE:
                    if (request_valid) begin
                        reg_valid   <= 1'b1;
                        reg_write   <= request_data[48];
                        reg_address <= request_data[47:32];
                        reg_wdata   <= request_data[31:0];
                        state       <= ACCESS;
                    end
                ACCESS:
                    if (reg_ready) begin
                        reg_valid <= 1'b0;
                        state     <= WAIT;
                    end
                WAIT:
                    if (reg_resp_valid) begin
                        response_valid <= 1'b1;
                        response_data  <= {reg_resp_status, reg_resp_data};
                        state          <= RESPOND;
                    end
                default:
                    if (response_ready) begin
                        response_valid <= 1'b0;
                        state          <= IDLE;
                    end
            endcase
        end
    end

endmodule
