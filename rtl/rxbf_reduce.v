// ============================================================================
// rxbf_reduce.v : cluster sums, reduction switch and beam output
// ============================================================================

module rxbf_reduce #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                core_rst_n,
    input  wire                core_srst_n,
    input  wire                scan_en,

    input  wire [LANES*35-1:0] lane_sum,
    input  wire [LANES-1:0]    lane_sum_valid,
    input  wire                sum_token,
    input  wire                total_token,
    input  wire                out_token,
    input  wire [12:0]         out_depth,
    input  wire [4:0]          out_shift,

    output reg  signed [23:0]  beam_data,
    output reg                 beam_valid,
    output reg  [12:0]         beam_depth
);

    localparam LANES_PER_CLUSTER = LANES / 4;
    localparam TOTAL_W           = 38;

    // ------------------------------------------------------------------------
    // Cluster sums
    // ------------------------------------------------------------------------

    // One register per cluster, placed at the switch, so that the wire from
    // each cluster has a cycle of its own.
    wire [139:0] cluster_input;
    reg  [139:0] cluster_sum;

    genvar cluster;
    generate
        for (cluster = 0; cluster < 4; cluster = cluster + 1) begin : g_cluster
            if (LANES_PER_CLUSTER == 2) begin : g_pair
                assign cluster_input[35*cluster +: 35] = lane_sum[70*cluster +: 35] +
                                                         lane_sum[70*cluster+35 +: 35];
            end else begin : g_single
                assign cluster_input[35*cluster +: 35] = lane_sum[35*cluster +: 35];
            end
        end
    endgenerate

    wire cluster_clk;

    rxbf_clock_gate u_cluster_gate (
        .clk         (clk),
        .enable      (sum_token),
        .test_enable (scan_en),
        .gated_clk   (cluster_clk)
    );

    always @(posedge cluster_clk) begin
        cluster_sum <= cluster_input;
    end

    // ------------------------------------------------------------------------
    // Reduction switch and rounding
    // ------------------------------------------------------------------------

    function [TOTAL_W-1:0] widen;
        input [34:0] value;
        begin
            widen = {{(TOTAL_W-35){value[34]}}, value};
        end
    endfunction

    wire [TOTAL_W-1:0] round_bias = (out_shift == 5'd0) ? {TOTAL_W{1'b0}} :
                                    ({{(TOTAL_W-1){1'b0}}, 1'b1} << (out_shift - 5'd1));

    reg signed [TOTAL_W-1:0] total;

    // The total loads one cycle after the cluster sums.
    wire total_clk;

    rxbf_clock_gate u_total_gate (
        .clk         (clk),
        .enable      (total_token),
        .test_enable (scan_en),
        .gated_clk   (total_clk)
    );

    always @(posedge total_clk) begin
        total <= widen(cluster_sum[34:0]) + widen(cluster_sum[69:35]) +
                 widen(cluster_sum[104:70]) + widen(cluster_sum[139:105]) + round_bias;
    end

    // ------------------------------------------------------------------------
    // Shift, saturation and output registers
    // ------------------------------------------------------------------------

    wire signed [TOTAL_W-1:0] shifted = total >>> out_shift;

    wire above = ~shifted[TOTAL_W-1] & (|shifted[TOTAL_W-2:23]);
    wire below =  shifted[TOTAL_W-1] & ~(&shifted[TOTAL_W-2:23]);

    wire [23:0] saturated = above ? 24'h7FFFFF :
                            below ? 24'h800000 :
                            shifted[23:0];

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            beam_valid <= 1'b0;
            beam_data  <= 24'd0;
            beam_depth <= 13'd0;
        end else begin
            beam_valid <= out_token;
            beam_data  <= out_token ? saturated : 24'd0;
            beam_depth <= out_token ? out_depth : 13'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // The checks below start once the core reset has acted. Their registers
    // are cleared only by the synchronous reset, which a test-mode reset made
    // with the clocks stopped never applies. The flag feeds the assertions
    // alone, so synthesis removes it.
    reg reset_seen;

    initial reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!core_srst_n) begin
            reset_seen <= 1'b1;
        end
    end

    // Every lane completes its sum in the cycle the output schedule expects.
    always @(posedge clk) begin
        if (reset_seen && core_srst_n) begin
            assert (lane_sum_valid == {LANES{sum_token}});
        end
    end

endmodule
