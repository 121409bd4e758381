// ============================================================================
// rxbf_input_reg.v : pin registers for samples and line start
// ============================================================================

module rxbf_input_reg (
    input  wire         clk,
    input  wire [383:0] smp_data,
    input  wire         smp_valid,
    input  wire         line_start,
    output reg  [383:0] smp_data_q,
    output reg          smp_valid_q,
    output reg          line_start_q
);

    // No reset, because everything behind these registers ignores them until
    // a line has been started with CONTROL.enable set.
    always @(posedge clk) begin
        smp_data_q   <= smp_data;
        smp_valid_q  <= smp_valid;
        line_start_q <= line_start;
    end

endmodule
