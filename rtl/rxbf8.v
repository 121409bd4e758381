// ============================================================================
// rxbf8.v : eight-lane derivative of the receive beamformer
// ============================================================================

module rxbf8 (
    input  wire               clk,
    input  wire               rst_n,

    input  wire [383:0]       smp_data,
    input  wire               smp_valid,
    input  wire               line_start,

    output wire signed [23:0] beam_data,
    output wire               beam_valid,
    output wire [12:0]        beam_depth,

    input  wire               ring_clk,
    input  wire               ring_rst_n,
    input  wire [7:0]         ring_in_data,
    input  wire               ring_in_valid,
    output wire [7:0]         ring_out_data,
    output wire               ring_out_valid,

    input  wire               scan_mode,
    input  wire               scan_en,
    input  wire [8:0]         scan_in,
    output wire [8:0]         scan_out
);

    rxbf #(
        .LANES (8)
    ) u_rxbf (
        .clk            (clk),
        .rst_n          (rst_n),
        .smp_data       (smp_data),
        .smp_valid      (smp_valid),
        .line_start     (line_start),
        .beam_data      (beam_data),
        .beam_valid     (beam_valid),
        .beam_depth     (beam_depth),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

endmodule
