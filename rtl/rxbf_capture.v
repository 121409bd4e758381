// ============================================================================
// rxbf_capture.v : sample packing and window write buffers
// ============================================================================

module rxbf_capture (
    input  wire         clk,
    input  wire         core_srst_n,
    input  wire         scan_en,

    // Samples of the cluster's eight channels
    input  wire [95:0]  sample_data,
    input  wire         sample_valid,
    input  wire         sample_take,
    input  wire [1:0]   sample_slot,
    input  wire [5:0]   sample_word,

    // Write buffers, channel j of the cluster in bits 48j+47:48j
    input  wire [7:0]   write_grant,
    output wire         buffer_load,
    output reg  [5:0]   buffer_word,
    output reg  [7:0]   buffer_pending,
    output wire [383:0] buffer_data
);

    // A missing sample is stored as 0.
    wire [95:0] sample_value = sample_valid ? sample_data : 96'd0;

    assign buffer_load = sample_take & (sample_slot == 2'd3);

    // ------------------------------------------------------------------------
    // Packing registers, one gated bank per sample slot
    // ------------------------------------------------------------------------

    wire [95:0] packed_slot [0:2];

    genvar slot;
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : g_slot
            wire       slot_clk;
            reg [95:0] samples;

            rxbf_clock_gate u_gate (
                .clk         (clk),
                .enable      (sample_take & (sample_slot == slot)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                samples <= sample_value;
            end

            assign packed_slot[slot] = samples;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Write buffer
    // ------------------------------------------------------------------------

    wire buffer_clk;

    rxbf_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (buffer_load),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    wire [383:0] completed_words;
    reg  [383:0] buffer_words;

    genvar channel;
    generate
        for (channel = 0; channel < 8; channel = channel + 1) begin : g_channel
            assign completed_words[48*channel +: 48] = {sample_value[12*channel +: 12],
                                                        packed_slot[2][12*channel +: 12],
                                                        packed_slot[1][12*channel +: 12],
                                                        packed_slot[0][12*channel +: 12]};
        end
    endgenerate

    always @(posedge buffer_clk) begin
        buffer_words <= completed_words;
        buffer_word  <= sample_word;
    end

    assign buffer_data = buffer_words;

    // A load replaces words still pending, which only a broken program allows.
    always @(posedge clk) begin
        if (!core_srst_n) begin
            buffer_pending <= 8'd0;
        end else begin
            buffer_pending <= (buffer_load ? 8'hFF : buffer_pending) & ~write_grant;
        end
    end

endmodule
