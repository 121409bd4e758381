// ============================================================================
// rxbf_ring_cdc.v : request and reply crossing between ring and core
// ============================================================================

module rxbf_ring_cdc (
    // Ring side
    input  wire        ring_clk,
    input  wire        ring_rst_n_s,
    input  wire        request_issue,
    input  wire        request_read,
    input  wire [10:0] request_addr,
    input  wire [31:0] request_data,
    output wire        core_reset_flag,
    output wire        reply_arrived,
    output wire [31:0] reply_data,

    // Core side
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        core_srst_n,
    input  wire        scan_en,
    output wire        access_start,
    output wire        access_write,
    output wire [10:0] access_addr,
    output wire [31:0] access_data,
    input  wire        access_done,
    input  wire [31:0] access_rdata
);

    reg request_toggle;
    reg ack_toggle;

    // ------------------------------------------------------------------------
    // Ring side
    // ------------------------------------------------------------------------

    always @(posedge ring_clk or negedge ring_rst_n_s) begin
        if (!ring_rst_n_s)
            request_toggle <= 1'b0;
        else if (request_issue)
            request_toggle <= ~request_toggle;
    end

    // Core reset indicator, held low at once by the core reset
    wire      core_ready_sync;
    reg [1:0] core_ready_hold;

    rxbf_sync2 u_core_reset_sync (
        .clk   (ring_clk),
        .rst_n (core_rst_n),
        .d     (1'b1),
        .q     (core_ready_sync)
    );

    // A ring reset leaves these flops alone, since they tell only the core's
    // state, and the node takes no request for eight cycles after it
    always @(posedge ring_clk) begin
        core_ready_hold <= {core_ready_hold[0], core_ready_sync};
    end

    assign core_reset_flag = ~core_ready_hold[1];

    // Acknowledge toggle from the core
    wire      ack_sync;
    reg [1:0] ack_delay;
    reg       ack_seen;

    // The toggle chains have no reset, so that a reset of the receiving side
    // leaves them full and its reference copies the toggle at once
    rxbf_sync2 u_ack_sync (
        .clk   (ring_clk),
        .rst_n (1'b1),
        .d     (ack_toggle),
        .q     (ack_sync)
    );

    // The two flops after the synchronizer keep the toggle behind the reset
    // indicator, whose first stages are cleared without waiting for an edge
    always @(posedge ring_clk) begin
        ack_delay <= {ack_delay[0], ack_sync};
    end

    always @(posedge ring_clk or negedge ring_rst_n_s) begin
        if (!ring_rst_n_s)
            ack_seen <= 1'b0;
        else
            ack_seen <= ack_delay[1];
    end

    // The node takes a reply only while it waits for one, and a set core
    // reset indicator wins there
    assign reply_arrived = ack_delay[1] ^ ack_seen;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    // Everything here that leads to the table port is reset synchronously,
    // so that a core reset never moves a table request near a clock edge

    // Ring reset indicator, held low at once by the ring reset
    wire      ring_ready_sync;
    reg [1:0] ring_ready_hold;

    rxbf_sync2 u_ring_reset_sync (
        .clk   (clk),
        .rst_n (ring_rst_n_s),
        .d     (1'b1),
        .q     (ring_ready_sync)
    );

    always @(posedge clk) begin
        if (!core_srst_n)
            ring_ready_hold <= 2'b00;
        else
            ring_ready_hold <= {ring_ready_hold[0], ring_ready_sync};
    end

    wire ring_reset_flag = ~ring_ready_hold[1];

    // Request toggle from the ring
    wire      request_sync;
    reg [1:0] request_delay;
    reg       request_seen;
    reg       start;

    rxbf_sync2 u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (request_toggle),
        .q     (request_sync)
    );

    always @(posedge clk) begin
        request_delay <= {request_delay[0], request_sync};
    end

    wire request_accept = (request_delay[1] ^ request_seen) & ~ring_reset_flag;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            request_seen <= 1'b0;
            start        <= 1'b0;
        end else begin
            request_seen <= request_delay[1];
            start        <= request_accept;
        end
    end

    // Captured request, loaded only on a synchronized toggle
    reg        captured_write;
    reg [10:0] captured_addr;
    reg [31:0] captured_data;
    wire       captured_clk;

    rxbf_clock_gate u_captured_gate (
        .clk         (clk),
        .enable      (request_accept),
        .test_enable (scan_en),
        .gated_clk   (captured_clk)
    );

    always @(posedge captured_clk) begin
        captured_write <= ~request_read;
        captured_addr  <= request_addr;
        captured_data  <= request_data;
    end

    // Acknowledge toggle and held reply
    reg [31:0] reply_hold;
    wire       reply_clk;

    always @(posedge clk) begin
        if (!core_srst_n)
            ack_toggle <= 1'b0;
        else if (access_done)
            ack_toggle <= ~ack_toggle;
    end

    rxbf_clock_gate u_reply_gate (
        .clk         (clk),
        .enable      (access_done),
        .test_enable (scan_en),
        .gated_clk   (reply_clk)
    );

    always @(posedge reply_clk) begin
        reply_hold <= access_rdata;
    end

    assign access_start = start;
    assign access_write = captured_write;
    assign access_addr  = captured_addr;
    assign access_data  = captured_data;
    assign reply_data   = reply_hold;

endmodule
