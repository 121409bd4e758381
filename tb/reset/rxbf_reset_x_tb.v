// ============================================================================
// rxbf_reset_x_tb.v : no unknown output after both resets
// ============================================================================

`timescale 1ns/1ps

module rxbf_reset_x_tb;

    localparam CLK_HALF_PERIOD  = 3.675;
    localparam RING_HALF_PERIOD = 50.0;
    localparam RING_PHASE       = 13.0;
    localparam RESET_START      = 100.0;
    localparam RESET_LENGTH     = 500.0;

    // Each domain is checked from the edge after its reset synchronizer's
    // two flops, for a few hundred core cycles
    localparam SETTLE_CYCLES    = 2;
    localparam CORE_CYCLES      = 400;
    localparam RING_CYCLES      = 40;

    reg clk        = 1'b0;
    reg ring_clk   = 1'b0;
    reg rst_n      = 1'b1;
    reg ring_rst_n = 1'b1;
    reg released   = 1'b0;

    wire [23:0] beam_data;
    wire        beam_valid;
    wire [12:0] beam_depth;
    wire [7:0]  ring_out_data;
    wire        ring_out_valid;
    wire [8:0]  scan_out;

    always #CLK_HALF_PERIOD clk = ~clk;

    initial begin
        #RING_PHASE;
        forever #RING_HALF_PERIOD ring_clk = ~ring_clk;
    end

    `DESIGN_TOP dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .smp_data       (384'd0),
        .smp_valid      (1'b0),
        .line_start     (1'b0),
        .beam_data      (beam_data),
        .beam_valid     (beam_valid),
        .beam_depth     (beam_depth),
        .ring_in_data   (8'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .scan_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (9'd0),
        .scan_out       (scan_out)
    );

    // Both clocks run on the unknown state first; then both resets are
    // asserted together for their minimum length and released
    initial begin
        #RESET_START;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #RESET_LENGTH;
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        released   = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Probes
    // ------------------------------------------------------------------------

    wire [6:0] done;
    wire [6:0] failed;

    rxbf_reset_x_probe #(.NAME("beam_valid"), .WIDTH(1), .SETTLE(SETTLE_CYCLES), .CYCLES(CORE_CYCLES))
        u_beam_valid (.clock(clk), .released(released), .value(beam_valid), .done(done[0]), .failed(failed[0]));

    rxbf_reset_x_probe #(.NAME("beam_depth"), .WIDTH(13), .SETTLE(SETTLE_CYCLES), .CYCLES(CORE_CYCLES))
        u_beam_depth (.clock(clk), .released(released), .value(beam_depth), .done(done[1]), .failed(failed[1]));

    rxbf_reset_x_probe #(.NAME("beam_data"), .WIDTH(24), .SETTLE(SETTLE_CYCLES), .CYCLES(CORE_CYCLES))
        u_beam_data (.clock(clk), .released(released), .value(beam_data), .done(done[2]), .failed(failed[2]));

    rxbf_reset_x_probe #(.NAME("scan_out[7:0]"), .WIDTH(8), .SETTLE(SETTLE_CYCLES), .CYCLES(CORE_CYCLES))
        u_scan_out_core (.clock(clk), .released(released), .value(scan_out[7:0]), .done(done[3]), .failed(failed[3]));

    rxbf_reset_x_probe #(.NAME("ring_out_valid"), .WIDTH(1), .SETTLE(SETTLE_CYCLES), .CYCLES(RING_CYCLES))
        u_ring_out_valid (.clock(ring_clk), .released(released), .value(ring_out_valid), .done(done[4]), .failed(failed[4]));

    rxbf_reset_x_probe #(.NAME("ring_out_data"), .WIDTH(8), .SETTLE(SETTLE_CYCLES), .CYCLES(RING_CYCLES))
        u_ring_out_data (.clock(ring_clk), .released(released), .value(ring_out_data), .done(done[5]), .failed(failed[5]));

    rxbf_reset_x_probe #(.NAME("scan_out[8]"), .WIDTH(1), .SETTLE(SETTLE_CYCLES), .CYCLES(RING_CYCLES))
        u_scan_out_ring (.clock(ring_clk), .released(released), .value(scan_out[8]), .done(done[6]), .failed(failed[6]));

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    integer probe;
    integer unknown_outputs;

    initial begin
        wait (&done);
        unknown_outputs = 0;
        for (probe = 0; probe < 7; probe = probe + 1)
            unknown_outputs = unknown_outputs + failed[probe];
        if (unknown_outputs > 0)
            $error("reset X: FAIL, %0d of 7 outputs unknown after the resets settled", unknown_outputs);
        else
            $display("reset X: PASS, 7 outputs known after the resets settled");
        $finish;
    end

endmodule
