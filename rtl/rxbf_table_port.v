// ============================================================================
// rxbf_table_port.v : fetch schedule and port registers of one table
// ============================================================================

module rxbf_table_port (
    input  wire        clk,
    input  wire        core_srst_n,
    input  wire        scan_en,
    input  wire        fetch_enable,
    input  wire        line_begin,
    input  wire [4:0]  line_offset,
    input  wire [1:0]  slot,
    input  wire [31:0] want,
    input  wire [95:0] want_index,
    input  wire        ring_take,
    input  wire        ring_access,
    input  wire        ring_write,
    input  wire [7:0]  ring_index,
    output reg         sram_enable,
    output reg         sram_write,
    output reg  [7:0]  sram_address,
    input  wire [47:0] sram_read_data,
    output reg  [47:0] read_data,
    output wire        fill_valid,
    output wire [4:0]  fill_channel,
    output wire        stale
);

    // ------------------------------------------------------------------------
    // Request and grant
    // ------------------------------------------------------------------------

    reg  [31:0] busy;
    wire [31:0] grant;

    // Slot 2 is skipped so that a grant never reaches the port in the ring slot
    wire arbiter_enable = fetch_enable && !line_begin && (slot != 2'd2);

    rxbf_table_arbiter u_arbiter (
        .clk         (clk),
        .core_srst_n (core_srst_n),
        .enable      (arbiter_enable),
        .request     (want & ~busy),
        .grant       (grant)
    );

    reg  [31:0] grant_onehot;
    reg         grant_valid;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            grant_onehot <= 32'd0;
            grant_valid  <= 1'b0;
        end else begin
            grant_onehot <= grant;
            grant_valid  <= |grant;
        end
    end

    // ------------------------------------------------------------------------
    // Entry address
    // ------------------------------------------------------------------------

    reg [4:0] grant_channel;
    reg [2:0] grant_index;
    integer   channel;

    always @(*) begin
        grant_channel = 5'd0;
        grant_index   = 3'd0;
        for (channel = 0; channel < 32; channel = channel + 1) begin
            if (grant_onehot[channel]) begin
                grant_channel = grant_channel | channel[4:0];
                grant_index   = grant_index | want_index[3*channel +: 3];
            end
        end
    end

    wire [4:0] grant_position = grant_channel - line_offset;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    reg       port_fetch;
    reg       port_live;
    reg [4:0] port_channel;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            sram_enable  <= 1'b0;
            sram_write   <= 1'b0;
            port_fetch   <= 1'b0;
        end else if (slot == 2'd3) begin
            sram_enable  <= ring_take;
            sram_write   <= ring_take && ring_write;
            port_fetch   <= 1'b0;
        end else begin
            sram_enable  <= grant_valid;
            sram_write   <= 1'b0;
            port_fetch   <= grant_valid;
        end
    end

    // Address and fetch fields load only for a used slot. In an idle slot
    // the macro's enable is low and the fetch bit is clear, and nothing
    // reads them.
    wire address_clk;

    rxbf_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (!core_srst_n | ring_take | grant_valid),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always @(posedge address_clk) begin
        if (!core_srst_n) begin
            sram_address <= 8'd0;
            port_live    <= 1'b0;
            port_channel <= 5'd0;
        end else if (slot == 2'd3) begin
            sram_address <= ring_index;
            port_live    <= 1'b0;
            port_channel <= 5'd0;
        end else begin
            sram_address <= {grant_position, grant_index};
            port_live    <= !line_begin;
            port_channel <= grant_channel;
        end
    end

    // ------------------------------------------------------------------------
    // Macro access and read register
    // ------------------------------------------------------------------------

    reg       access_fetch;
    reg       access_live;
    reg [4:0] access_channel;
    reg       return_fetch;
    reg       return_live;
    reg [4:0] return_channel;

    // A line start clears the live bit of every fetch in flight, so that its
    // data is dropped at return and counted as stale.
    always @(posedge clk) begin
        if (!core_srst_n) begin
            access_fetch   <= 1'b0;
            access_live    <= 1'b0;
            access_channel <= 5'd0;
            return_fetch   <= 1'b0;
            return_live    <= 1'b0;
            return_channel <= 5'd0;
        end else begin
            access_fetch   <= port_fetch;
            access_live    <= port_live && !line_begin;
            access_channel <= port_channel;
            return_fetch   <= access_fetch;
            return_live    <= access_live && !line_begin;
            return_channel <= access_channel;
        end
    end

    // The read data arrives two cycles after its slot, so this clock follows
    // the access stage and not the slot.
    wire read_clk;

    rxbf_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (access_fetch | ring_access),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_data <= sram_read_data;
    end

    // ------------------------------------------------------------------------
    // Return to the channel states
    // ------------------------------------------------------------------------

    assign fill_valid   = return_fetch && return_live && !line_begin;
    assign fill_channel = return_channel;
    assign stale        = return_fetch && !(return_live && !line_begin);

    // ------------------------------------------------------------------------
    // Fetches in flight
    // ------------------------------------------------------------------------

    reg [31:0] fill_onehot;

    always @(*) begin
        fill_onehot = 32'd0;
        fill_onehot[return_channel] = fill_valid;
    end

    wire busy_clk;

    rxbf_clock_gate u_busy_gate (
        .clk         (clk),
        .enable      (!core_srst_n | line_begin | (|want) | fill_valid),
        .test_enable (scan_en),
        .gated_clk   (busy_clk)
    );

    always @(posedge busy_clk) begin
        if (!core_srst_n) begin
            busy <= 32'd0;
        end else if (line_begin) begin
            busy <= 32'd0;
        end else begin
            busy <= (busy | grant) & ~fill_onehot;
        end
    end

endmodule
