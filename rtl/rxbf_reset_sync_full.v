// ============================================================================
// rxbf_reset_sync_full.v : fully synchronous reset for macro port logic
// ============================================================================

module rxbf_reset_sync_full (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst_n_out
);

    // Assertion is synchronized as well as release, so that registers that
    // reach a macro's address, data or enable pins never change near an edge
    reg meta;
    reg sync;

    always @(posedge clk) begin
        meta <= rst_n_in;
        sync <= meta;
    end

    assign rst_n_out = sync;

endmodule
