// ============================================================================
// rxbf_sync2_set.v : two-flop synchronizer with asynchronous set
// ============================================================================

module rxbf_sync2_set (
    input  wire clk,
    input  wire set_n,
    input  wire d,
    output wire q
);

    reg meta;
    reg sync;

    always @(posedge clk or negedge set_n) begin
        if (!set_n) begin
            meta <= 1'b1;
            sync <= 1'b1;
        end else begin
            meta <= d;
            sync <= meta;
        end
    end

    assign q = sync;

endmodule
