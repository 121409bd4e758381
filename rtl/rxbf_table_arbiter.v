// ============================================================================
// rxbf_table_arbiter.v : round-robin pick over 32 fetch requests
// ============================================================================

module rxbf_table_arbiter (
    input  wire        clk,
    input  wire        core_srst_n,
    input  wire        enable,
    input  wire [31:0] request,
    output wire [31:0] grant
);

    // Kogge-Stone prefix OR, five levels of two-input gates
    function [31:0] prefix_or;
        input [31:0] value;
        integer span;
        integer position;
        begin
            prefix_or = value;
            for (span = 1; span < 32; span = span * 2) begin
                for (position = 31; position >= span; position = position - 1) begin
                    prefix_or[position] = prefix_or[position] | prefix_or[position - span];
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Search from the channel after the last grant
    // ------------------------------------------------------------------------

    reg  [31:0] after_last;

    wire [31:0] masked_request = request & after_last;
    wire [31:0] masked_prefix  = prefix_or(masked_request);
    wire [31:0] request_prefix = prefix_or(request);
    wire        use_masked     = masked_prefix[31];
    wire [31:0] chosen_prefix  = use_masked ? masked_prefix : request_prefix;
    wire [31:0] beyond_chosen  = {chosen_prefix[30:0], 1'b0};

    assign grant = enable ? (chosen_prefix & ~beyond_chosen) : 32'd0;

    // ------------------------------------------------------------------------
    // Pointer
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!core_srst_n) begin
            after_last <= 32'd0;
        end else if (enable && chosen_prefix[31]) begin
            after_last <= beyond_chosen;
        end
    end

endmodule
