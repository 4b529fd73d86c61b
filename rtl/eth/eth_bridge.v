// Register bridge: request slots, eth-domain registers, entry execution and resend requests.
module eth_bridge (
    input  wire        clk,
    input  wire        rst,
    input  wire        por,                  // power-up reset of the registers

    // ETH REGISTERS
    output wire [47:0] local_mac,
    output reg  [31:0] local_ip,
    output wire [47:0] host_mac,
    output reg  [31:0] host_ip,
    output reg  [15:0] host_port,

    // FROM THE RECEIVER
    output wire        slot_available,
    output reg         slot_index,
    input  wire        rx_write,
    input  wire [6:0]  rx_write_address,
    input  wire [31:0] rx_write_data,
    input  wire        commit,
    input  wire [47:0] commit_mac,
    input  wire [31:0] commit_ip,
    input  wire [15:0] commit_port,
    input  wire [1:0]  commit_opcode,
    input  wire [7:0]  commit_tag,
    input  wire [15:0] commit_entries,

    // CORE CROSSING
    output wire        request_valid,
    input  wire        request_ready,
    output wire [48:0] request_data,         // {write, address, data}
    input  wire        response_valid,
    output wire        response_ready,
    input  wire [34:0] response_data,        // {status, data}

    // RESEND REQUESTS TO THE STORE
    output wire        resend_request_valid,
    input  wire        resend_request_ready,
    output wire [15:0] resend_request_frame,
    output wire [31:0] resend_request_position,
    output reg  [31:0] resend_request_count,
    input  wire        resend_status_valid,
    output wire        resend_status_ready,  // for an accepted request, once its reply has left
    input  wire [1:0]  resend_status,

    // TO THE TRANSMITTER
    output wire        reply_valid,
    output reg         reply_slot,
    output wire [47:0] reply_mac,
    output wire [31:0] reply_ip,
    output wire [15:0] reply_port,
    output wire [1:0]  reply_opcode,
    output wire [7:0]  reply_tag,
    output wire [15:0] reply_entries,
    output wire [6:0]  reply_words,
    output wire [1:0]  reply_status,         // byte 6 of a resend reply
    input  wire        reply_done,
    input  wire        tx_read,
    input  wire [6:0]  tx_read_address,
    output wire [31:0] slot_read_data
);

    localparam [2:0] STATUS_DONE = 3'd0;
    localparam [2:0] STATUS_NONE = 3'd1;

    localparam [3:0] IDLE          = 4'd0;
    localparam [3:0] FETCH_ADDRESS = 4'd1;
    localparam [3:0] FETCH_DATA    = 4'd2;
    localparam [3:0] FETCH_WAIT    = 4'd3;
    localparam [3:0] DECODE        = 4'd4;
    localparam [3:0] EXECUTE       = 4'd5;
    localparam [3:0] CORE_REQUEST  = 4'd6;
    localparam [3:0] CORE_WAIT     = 4'd7;
    localparam [3:0] WRITE_ADDRESS = 4'd8;
    localparam [3:0] WRITE_DATA    = 4'd9;
    localparam [3:0] FINISH        = 4'd10;
    localparam [3:0] RESEND_FETCH  = 4'd11;
    localparam [3:0] RESEND_WAIT   = 4'd12;
    localparam [3:0] RESEND_ISSUE  = 4'd13;
    localparam [3:0] RESEND_STATUS = 4'd14;

    // ETH REGISTERS
    // These reset only at power-up, so an eth soft reset keeps the addresses.
    reg [15:0] local_mac_high;
    reg [31:0] local_mac_low;
    reg [15:0] host_mac_high;
    reg [31:0] host_mac_low;

    assign local_mac = {local_mac_high, local_mac_low};
    assign host_mac  = {host_mac_high, host_mac_low};

    // SLOT HEADERS
    reg [47:0] slot_mac     [0:1];
    reg [31:0] slot_ip      [0:1];
    reg [15:0] slot_port    [0:1];
    reg [1:0]  slot_opcode  [0:1];
    reg [7:0]  slot_tag     [0:1];
    reg [15:0] slot_entries [0:1];
    reg [1:0]  slot_status  [0:1];           // store's answer to a resend request

    always @(posedge clk)
        if (commit) begin
            slot_mac[slot_index]     <= commit_mac;
            slot_ip[slot_index]      <= commit_ip;
            slot_port[slot_index]    <= commit_port;
            slot_opcode[slot_index]  <= commit_opcode;
            slot_tag[slot_index]     <= commit_tag;
            slot_entries[slot_index] <= commit_entries;
        end

    // SLOT ORDER
    // Slots are taken, executed and answered in arrival order, so with two slots each pointer
    // simply alternates.
    reg  [1:0] slots_used;
    reg  [1:0] slots_queued;
    reg  [1:0] slots_answered;
    reg        execute_slot;
    reg  [3:0] state;
    wire       execute_start = (state == IDLE) && (slots_queued != 2'd0);
    wire       execute_end   = (state == FINISH);

    assign slot_available = (slots_used != 2'd2);
    assign reply_valid    = (slots_answered != 2'd0);

    always @(posedge clk) begin
        if (rst) begin
            slots_used     <= 2'd0;
            slots_queued   <= 2'd0;
            slots_answered <= 2'd0;
            slot_index     <= 1'b0;
            execute_slot   <= 1'b0;
            reply_slot     <= 1'b0;
        end else begin
            slots_used     <= slots_used + {1'b0, commit} - {1'b0, reply_done};
            slots_queued   <= slots_queued + {1'b0, commit} - {1'b0, execute_start};
            slots_answered <= slots_answered + {1'b0, execute_end} - {1'b0, reply_done};
            if (commit)
                slot_index <= !slot_index;
            if (execute_end)
                execute_slot <= !execute_slot;
            if (reply_done)
                reply_slot <= !reply_slot;
        end
    end

    assign reply_mac     = slot_mac[reply_slot];
    assign reply_ip      = slot_ip[reply_slot];
    assign reply_port    = slot_port[reply_slot];
    assign reply_opcode  = slot_opcode[reply_slot];
    assign reply_tag     = slot_tag[reply_slot];
    assign reply_entries = slot_entries[reply_slot];
    assign reply_words   = (slot_opcode[reply_slot] == 2'd3) ? 7'd3 : {slot_entries[reply_slot][5:0], 1'b0};
    assign reply_status  = (slot_opcode[reply_slot] == 2'd3) ? slot_status[reply_slot] : 2'd0;

    // SLOT RAM
    // The receiver and the transmitter never wait, so the execution takes the cycles they leave.
    reg        bridge_read;
    reg [6:0]  bridge_read_address;
    reg        bridge_write;
    reg [6:0]  bridge_write_address;
    reg [31:0] bridge_write_data;

    eth_ram #(.WIDTH(32), .DEPTH_LOG2(7)) slot_ram (
        .clk(clk),
        .write(rx_write || bridge_write), .write_address(rx_write ? rx_write_address : bridge_write_address),
        .write_data(rx_write ? rx_write_data : bridge_write_data),
        .read(tx_read || bridge_read), .read_address(tx_read ? tx_read_address : bridge_read_address),
        .read_data(slot_read_data)
    );

    // ENTRY EXECUTION
    reg  [4:0]  entry;
    reg  [4:0]  last_entry;
    reg         entry_write;
    reg  [31:0] entry_address;
    reg  [31:0] entry_data;
    reg  [2:0]  status;
    reg  [31:0] value;
    reg  [31:0] local_value;
    reg  [6:0]  local_write;                // one-hot write enable of the eth registers
    integer     register;
    reg         address_outside;
    reg         address_local;
    reg  [2:0]  local_index;
    reg         resend;
    reg  [2:0]  fetched;                    // reads of the address, data and resend count words in flight
    reg  [2:0]  arrived;

    assign request_valid  = (state == CORE_REQUEST);
    assign request_data   = {entry_write, entry_address[15:0], entry_data};
    assign response_ready = (state == CORE_WAIT);

    always @(*) begin
        bridge_read          = 1'b0;
        bridge_read_address  = {execute_slot, entry, 1'b0};
        bridge_write         = 1'b0;
        bridge_write_address = {execute_slot, entry, 1'b0};
        bridge_write_data    = {5'd0, status, entry_address[23:0]};
        case (state)
            FETCH_ADDRESS: bridge_read = !tx_read;
            FETCH_DATA: begin
                bridge_read         = !tx_read;
                bridge_read_address = {execute_slot, entry, 1'b1};
            end
            RESEND_FETCH: begin
                bridge_read         = !tx_read;
                bridge_read_address = {execute_slot, 6'd2};
            end
            WRITE_ADDRESS: bridge_write = !rx_write;
            WRITE_DATA: begin
                bridge_write         = !rx_write;
                bridge_write_address = {execute_slot, entry, 1'b1};
                bridge_write_data    = value;
            end
            default: ;
        endcase
    end

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE:
                    if (execute_start) begin
                        entry       <= 5'd0;
                        last_entry  <= slot_entries[execute_slot][4:0] - 5'd1;
                        entry_write <= (slot_opcode[execute_slot] == 2'd2);
                        resend      <= (slot_opcode[execute_slot] == 2'd3);
                        state       <= FETCH_ADDRESS;
                    end

                FETCH_ADDRESS:
                    if (!tx_read)
                        state <= FETCH_DATA;

                FETCH_DATA:
                    if (!tx_read)
                        state <= FETCH_WAIT;

                FETCH_WAIT:
                    if (arrived[1])
                        state <= resend ? RESEND_FETCH : DECODE;

                // The eth register is read and its write enable decoded here, a cycle ahead of their
                // use, to keep the multiplexer and the address compare off the paths into EXECUTE.
                DECODE: begin
                    address_outside <= (entry_address[31:16] != 16'd0);
                    address_local   <= (entry_address[15:5] == 11'h008);
                    local_index     <= entry_address[4:2];
                    for (register = 0; register < 7; register = register + 1)
                        local_write[register] <= entry_write && entry_address[31:5] == 27'h8 &&
                                                 entry_address[4:2] == register[2:0];
                    case (entry_address[4:2])
                        3'd0:    local_value <= {16'd0, local_mac_high};
                        3'd1:    local_value <= local_mac_low;
                        3'd2:    local_value <= local_ip;
                        3'd3:    local_value <= {16'd0, host_mac_high};
                        3'd4:    local_value <= host_mac_low;
                        3'd5:    local_value <= host_ip;
                        3'd6:    local_value <= {16'd0, host_port};
                        default: local_value <= 32'd0;
                    endcase
                    state           <= EXECUTE;
                end

                EXECUTE:
                    if (address_outside) begin
                        status <= STATUS_NONE;
                        value  <= entry_write ? entry_data : 32'd0;
                        state  <= WRITE_ADDRESS;
                    end else if (address_local) begin
                        status <= (local_index == 3'd7) ? STATUS_NONE : STATUS_DONE;
                        value  <= entry_write ? entry_data : local_value;
                        state  <= WRITE_ADDRESS;
                    end else begin
                        state <= CORE_REQUEST;
                    end

                CORE_REQUEST:
                    if (request_ready)
                        state <= CORE_WAIT;

                CORE_WAIT:
                    if (response_valid) begin
                        status <= response_data[34:32];
                        value  <= response_data[31:0];
                        state  <= WRITE_ADDRESS;
                    end

                // RESEND REQUEST
                // Words 0 to 2 of the slot hold bytes 8 to 19: the frame, the first position and the
                // count. The request goes to the store once and the reply waits for its status.
                RESEND_FETCH:
                    if (!tx_read)
                        state <= RESEND_WAIT;

                RESEND_WAIT:
                    if (arrived[2])
                        state <= RESEND_ISSUE;

                RESEND_ISSUE:
                    if (resend_request_ready)
                        state <= RESEND_STATUS;

                RESEND_STATUS:
                    if (resend_status_valid) begin
                        slot_status[execute_slot] <= resend_status;
                        state                     <= FINISH;
                    end

                WRITE_ADDRESS:
                    if (!rx_write)
                        state <= WRITE_DATA;

                WRITE_DATA:
                    if (!rx_write) begin
                        entry <= entry + 5'd1;
                        state <= (entry == last_entry) ? FINISH : FETCH_ADDRESS;
                    end

                default:
                    state <= IDLE;
            endcase
        end
    end

    // FETCHED WORDS
    // A word is on the RAM output two cycles after its read and for that cycle only.
    always @(posedge clk) begin
        fetched <= {bridge_read && state == RESEND_FETCH, bridge_read && state == FETCH_DATA,
                    bridge_read && state == FETCH_ADDRESS};
        arrived <= fetched;
        if (arrived[0])
            entry_address <= slot_read_data;
        if (arrived[1])
            entry_data <= slot_read_data;
        if (arrived[2])
            resend_request_count <= slot_read_data;
    end

    // STORE HANDSHAKE
    // A status is taken whenever one comes and used only while one is awaited, so a status that
    // arrives after an eth reset has abandoned its request is dropped. An accepted status is
    // taken only when the reply that carries it has left, because the store starts the resend
    // then and not before. The reply's last FCS byte enters the output register at the same edge.
    reg  reply_owed;
    wire accepted_reply_sent = reply_done && slot_opcode[reply_slot] == 2'd3 && slot_status[reply_slot] == 2'd0;

    always @(posedge clk)
        if (rst)
            reply_owed <= 1'b0;
        else if (state == RESEND_STATUS && resend_status_valid && resend_status == 2'd0)
            reply_owed <= 1'b1;
        else if (accepted_reply_sent)
            reply_owed <= 1'b0;

    assign resend_request_valid    = !rst && state == RESEND_ISSUE;
    assign resend_request_frame    = entry_address[31:16];
    assign resend_request_position = entry_data;
    assign resend_status_ready     = !rst && (reply_owed ? accepted_reply_sent
                                                         : !(state == RESEND_STATUS && resend_status == 2'd0));

    // LOCAL REGISTER WRITES
    always @(posedge clk) begin
        if (por) begin
            local_mac_high <= 16'h0200;
            local_mac_low  <= 32'h0000_0001;
            local_ip       <= 32'hC0A8_010A;
            host_mac_high  <= 16'hFFFF;
            host_mac_low   <= 32'hFFFF_FFFF;
            host_ip        <= 32'hC0A8_0101;
            host_port      <= 16'd21330;
        end else if (!rst && state == EXECUTE) begin
            if (local_write[0]) local_mac_high <= entry_data[15:0];
            if (local_write[1]) local_mac_low  <= entry_data;
            if (local_write[2]) local_ip       <= entry_data;
            if (local_write[3]) host_mac_high  <= entry_data[15:0];
            if (local_write[4]) host_mac_low   <= entry_data;
            if (local_write[5]) host_ip        <= entry_data;
            if (local_write[6]) host_port      <= entry_data[15:0];
        end
    end

endmodule
