// ============================================================================
// rxbf_ring_node.v : ring frame receive, forward and response
// ============================================================================

module rxbf_ring_node #(
    parameter       LANES     = 8,
    parameter [5:0] RING_NODE = 6'h05
) (
    input  wire        ring_clk,
    input  wire        ring_rst_n_s,

    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_valid,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_valid,

    input  wire        core_reset_flag,
    input  wire        reply_arrived,
    input  wire [31:0] reply_data,
    output wire        request_issue,
    output wire        request_read,
    output wire [10:0] request_addr,
    output wire [31:0] request_data
);

    // ------------------------------------------------------------------------
    // Codes
    // ------------------------------------------------------------------------

    localparam [1:0] CMD_WRITE         = 2'b01;
    localparam [1:0] CMD_READ          = 2'b10;
    localparam [1:0] CMD_RESPONSE      = 2'b11;

    localparam [1:0] STATUS_OK         = 2'd0;
    localparam [1:0] STATUS_CORE_RESET = 2'd1;
    localparam [1:0] STATUS_UNMAPPED   = 2'd2;
    localparam [1:0] STATUS_BUSY       = 2'd3;

    localparam [1:0] ROUTE_LIVE        = 2'd0;
    localparam [1:0] ROUTE_FIFO        = 2'd1;
    localparam [1:0] ROUTE_REQUEST     = 2'd2;

    localparam [2:0] STATE_IDLE        = 3'd0;
    localparam [2:0] STATE_COLLECT     = 3'd1;
    localparam [2:0] STATE_DISPATCH    = 3'd2;
    localparam [2:0] STATE_WAIT        = 3'd3;
    localparam [2:0] STATE_READY       = 3'd4;
    localparam [2:0] STATE_SEND        = 3'd5;

    localparam [7:0]  LANE_COUNT       = LANES[7:0];
    localparam [31:0] CONFIG_VALUE     = {8'd0, 8'd16, 8'd32, LANE_COUNT};

    // ------------------------------------------------------------------------
    // Input stage
    // ------------------------------------------------------------------------

    // The input flops sample through reset, so that the first edge after
    // release can tell a new frame from the tail of one that began in reset
    reg [7:0] in_data;
    reg       in_valid;
    reg       in_valid_prev;
    reg       listening;

    always @(posedge ring_clk) begin
        in_data       <= ring_in_data;
        in_valid      <= ring_in_valid;
        in_valid_prev <= in_valid;
    end

    always @(posedge ring_clk or negedge ring_rst_n_s) begin
        if (!ring_rst_n_s)
            listening <= 1'b0;
        else
            listening <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Frame tracking
    // ------------------------------------------------------------------------

    reg       frame_open;
    reg [2:0] frame_index;
    reg [1:0] frame_route;
    reg       frame_busy;
    reg       frame_read;
    reg [2:0] state;

    wire frame_first = listening & in_valid & ~in_valid_prev;
    wire frame_next  = in_valid & frame_open;
    wire byte_here   = frame_first | frame_next;

    wire [2:0] byte_index = frame_first ? 3'd0 : frame_index;

    // Header decode
    wire header_ours = (in_data[5:0] == RING_NODE) &&
                       (in_data[7:6] == CMD_WRITE || in_data[7:6] == CMD_READ);
    wire pending     = state != STATE_IDLE;
    wire take        = frame_first & header_ours & ~pending;

    // Output arbitration
    reg  out_valid;
    reg  draining;
    wire fifo_filled;
    wire [8:0] fifo_head;

    wire live_next   = frame_next & (frame_route == ROUTE_LIVE);
    wire sending     = state == STATE_SEND;
    wire out_free    = ~out_valid & ~sending & ~draining & ~live_next;
    wire start_drain = out_free & fifo_filled;
    wire start_send  = out_free & ~fifo_filled & (state == STATE_READY);
    wire start_live  = out_free & ~fifo_filled & ~start_send & frame_first & ~take;

    reg [1:0] route;
    always @(*) begin
        if (!frame_first)
            route = frame_route;
        else if (take)
            route = ROUTE_REQUEST;
        else if (start_live)
            route = ROUTE_LIVE;
        else
            route = ROUTE_FIFO;
    end

    wire busy_now = frame_first ? header_ours : frame_busy;
    wire read_now = frame_first ? in_data[7]  : frame_read;

    always @(posedge ring_clk or negedge ring_rst_n_s) begin
        if (!ring_rst_n_s) begin
            frame_open  <= 1'b0;
            frame_index <= 3'd0;
            frame_route <= ROUTE_LIVE;
            frame_busy  <= 1'b0;
            frame_read  <= 1'b0;
        end else begin
            frame_open  <= byte_here && byte_index != 3'd7;
            frame_index <= byte_index + 3'd1;
            if (frame_first) begin
                frame_route <= route;
                frame_busy  <= busy_now;
                frame_read  <= read_now;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pass-through bytes
    // ------------------------------------------------------------------------

    // A request that meets a pending one is turned into its busy response on
    // the way through, so it needs no buffer of its own
    reg [7:0] pass_byte;
    always @(*) begin
        pass_byte = in_data;
        if (busy_now) begin
            case (byte_index)
                3'd0:    pass_byte = {CMD_RESPONSE, RING_NODE};
                3'd1:    pass_byte = {6'd0, STATUS_BUSY};
                3'd2,
                3'd3:    pass_byte = in_data;
                default: pass_byte = read_now ? 8'd0 : in_data;
            endcase
        end
    end

    wire live_byte  = byte_here & (route == ROUTE_LIVE);
    wire fifo_push  = byte_here & (route == ROUTE_FIFO);
    wire drain_more = draining & fifo_filled & ~fifo_head[8];
    wire fifo_pop   = start_drain | drain_more;

    rxbf_ring_fifo u_fifo (
        .ring_clk     (ring_clk),
        .ring_rst_n_s (ring_rst_n_s),
        .push         (fifo_push),
        .push_data    ({byte_index == 3'd0, pass_byte}),
        .pop          (fifo_pop),
        .head         (fifo_head),
        .filled       (fifo_filled)
    );

    always @(posedge ring_clk or negedge ring_rst_n_s) begin
        if (!ring_rst_n_s)
            draining <= 1'b0;
        else
            draining <= fifo_pop;
    end

    // ------------------------------------------------------------------------
    // Request and response
    // ------------------------------------------------------------------------

    reg        held_read;
    reg [15:0] held_addr;
    reg [31:0] held_data;
    reg [1:0]  status;
    reg [2:0]  send_index;

    wire collect = byte_here & (route == ROUTE_REQUEST);

    // Address map
    wire addr_config   = held_addr == 16'h0000;
    wire addr_register = held_addr[15:4] == 12'h000 &&
                         ((held_addr[3:0] >= 4'h1 && held_addr[3:0] <= 4'h5) ||
                          (held_addr[3:0] >= 4'h8 && held_addr[3:0] <= 4'hD));
    wire addr_table    = held_addr[15:9] == 7'h08 || held_addr[15:9] == 7'h10;
    wire addr_core     = addr_register | addr_table;

    wire dispatch = state == STATE_DISPATCH;
    wire issue    = dispatch & addr_core & ~core_reset_flag;

    // Held request, kept stable while the core works on it
    always @(posedge ring_clk) begin
        if (collect) begin
            case (byte_index)
                3'd0: held_read        <= in_data[7];
                3'd2: held_addr[15:8]  <= in_data;
                3'd3: held_addr[7:0]   <= in_data;
                3'd4: held_data[31:24] <= in_data;
                3'd5: held_data[23:16] <= in_data;
                3'd6: held_data[15:8]  <= in_data;
                3'd7: held_data[7:0]   <= in_data;
                default: ;
            endcase
        end else if (dispatch && addr_config && held_read) begin
            held_data <= CONFIG_VALUE;
        end else if (state == STATE_WAIT && reply_arrived && held_read) begin
            held_data <= reply_data;
        end
    end

    // A set core reset indicator wins over a reply, because the reply may be
    // the acknowledge toggle falling in that reset
    always @(posedge ring_clk) begin
        if (dispatch) begin
            if (addr_config)
                status <= STATUS_OK;
            else if (!addr_core)
                status <= STATUS_UNMAPPED;
            else if (core_reset_flag)
                status <= STATUS_CORE_RESET;
            else
                status <= STATUS_OK;
        end else if (state == STATE_WAIT && core_reset_flag) begin
            status <= STATUS_CORE_RESET;
        end
    end

    // Request state
    always @(posedge ring_clk or negedge ring_rst_n_s) begin
        if (!ring_rst_n_s) begin
            state      <= STATE_IDLE;
            send_index <= 3'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (take)
                        state <= STATE_COLLECT;
                end
                STATE_COLLECT: begin
                    if (!frame_next)
                        state <= STATE_IDLE;
                    else if (byte_index == 3'd7)
                        state <= STATE_DISPATCH;
                end
                STATE_DISPATCH: begin
                    state <= issue ? STATE_WAIT : STATE_READY;
                end
                STATE_WAIT: begin
                    if (core_reset_flag || reply_arrived)
                        state <= STATE_READY;
                end
                STATE_READY: begin
                    if (start_send) begin
                        state      <= STATE_SEND;
                        send_index <= 3'd1;
                    end
                end
                default: begin // STATE_SEND
                    send_index <= send_index + 3'd1;
                    if (send_index == 3'd7)
                        state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Response bytes
    wire [2:0] response_index = sending ? send_index : 3'd0;
    wire       response_blank = held_read && status != STATUS_OK;

    reg [7:0] response_byte;
    always @(*) begin
        case (response_index)
            3'd0:    response_byte = {CMD_RESPONSE, RING_NODE};
            3'd1:    response_byte = {6'd0, status};
            3'd2:    response_byte = held_addr[15:8];
            3'd3:    response_byte = held_addr[7:0];
            3'd4:    response_byte = response_blank ? 8'd0 : held_data[31:24];
            3'd5:    response_byte = response_blank ? 8'd0 : held_data[23:16];
            3'd6:    response_byte = response_blank ? 8'd0 : held_data[15:8];
            default: response_byte = response_blank ? 8'd0 : held_data[7:0];
        endcase
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    reg [7:0] out_data;

    always @(posedge ring_clk or negedge ring_rst_n_s) begin
        if (!ring_rst_n_s) begin
            out_data  <= 8'd0;
            out_valid <= 1'b0;
        end else if (live_byte) begin
            out_data  <= pass_byte;
            out_valid <= 1'b1;
        end else if (start_send || sending) begin
            out_data  <= response_byte;
            out_valid <= 1'b1;
        end else if (fifo_pop) begin
            out_data  <= fifo_head[7:0];
            out_valid <= 1'b1;
        end else begin
            out_data  <= 8'd0;
            out_valid <= 1'b0;
        end
    end

    assign ring_out_data  = out_data;
    assign ring_out_valid = out_valid;

    assign request_issue  = issue;
    assign request_read   = held_read;
    assign request_addr   = {held_addr[13:12], held_addr[8:0]};
    assign request_data   = held_data;

endmodule
