// ============================================================================
// rxbf_input_reg.v : pin registers for samples and line start
// ============================================================================

module rxbf_input_reg (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [383:0] smp_data,
    input  wire         smp_valid,
    input  wire         line_start,
    output reg  [383:0] smp_data_q,
    output reg          smp_valid_q,
    output reg          line_start_q
);

    // No reset, because everything behind these registers ignores them until
    // a line has been started with CONTROL.enable set.

    // Sample data
    wire data_clk;

    rxbf_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (smp_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    // A missing sample leaves the previous one here. Capture reads the data
    // only while smp_valid_q is set.
    always @(posedge data_clk) begin
        smp_data_q <= smp_data;
    end

    // Valid and line start
    always @(posedge clk) begin
        smp_valid_q  <= smp_valid;
        line_start_q <= line_start;
    end

endmodule
