// ============================================================================
// rxbf_window.v : sample window SRAM and its port schedule
// ============================================================================

module rxbf_window (
    input  wire         clk,
    input  wire         core_srst_n,
    input  wire         scan_en,

    // Read of the lane's current channel
    input  wire         read_request,
    input  wire [7:0]   read_address,
    output wire         port_read,
    output reg  [47:0]  read_data,

    // Write buffer of the window's four channels
    input  wire         buffer_load,
    input  wire [5:0]   sample_word,
    input  wire [5:0]   buffer_word,
    input  wire [3:0]   buffer_pending,
    input  wire [191:0] buffer_data,
    output wire [3:0]   write_grant
);

    // ------------------------------------------------------------------------
    // Port owner
    // ------------------------------------------------------------------------

    // A batch that loads at the next edge replaces the pending words, so its
    // first channel can already take the cycle.
    wire [3:0] write_candidates = buffer_load ? 4'b1111 : buffer_pending;
    wire [3:0] write_lowest     = write_candidates & ~(write_candidates - 4'd1);
    wire [5:0] write_word       = buffer_load ? sample_word : buffer_word;
    wire       write_wanted     = |write_candidates;

    reg [1:0] write_channel;

    always @(*) begin
        case (write_lowest)
            4'b0010: write_channel = 2'd1;
            4'b0100: write_channel = 2'd2;
            4'b1000: write_channel = 2'd3;
            default: write_channel = 2'd0;
        endcase
    end

    assign write_grant = read_request ? 4'd0 : write_lowest;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    reg       port_enable;
    reg       port_write;
    reg [7:0] port_address;
    reg [1:0] write_select;

    // The clock also runs in the cycle after the last access, so that the
    // macro's enable falls instead of repeating that access.
    wire port_clk;

    rxbf_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (!core_srst_n | read_request | write_wanted | port_enable),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        if (!core_srst_n) begin
            port_enable <= 1'b0;
            port_write  <= 1'b0;
        end else begin
            port_enable <= read_request | write_wanted;
            port_write  <= ~read_request;
        end
    end

    always @(posedge port_clk) begin
        port_address <= read_request ? read_address : {write_channel, write_word};
        write_select <= write_channel;
    end

    assign port_read = port_enable & ~port_write;

    // Write data comes from the buffer through the select, not from a register
    // at the pins, which keeps hold buffers off the data inputs.
    wire [47:0] write_data = buffer_data[48*write_select +: 48];

    // ------------------------------------------------------------------------
    // Macro and read data register
    // ------------------------------------------------------------------------

    wire [47:0] macro_data;

    rxbf_sram_256x48 u_sram (
        .clk        (clk),
        .enable     (port_enable),
        .write      (port_write),
        .address    (port_address),
        .write_data (write_data),
        .read_data  (macro_data)
    );

    reg access_read;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            access_read <= 1'b0;
        end else begin
            access_read <= port_read;
        end
    end

    wire read_clk;

    rxbf_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (access_read),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_data <= macro_data;
    end

endmodule
