// ============================================================================
// rxbf_test_mode_tb.sv : test-mode resets and capture pulses
// ============================================================================

`timescale 1ns/1ps

// RXBF8 = 1 selects the eight-lane top. Only rxbf8's design descriptions
// list its file, so the other branch must stay unelaborated.
module rxbf_test_mode_tb #(
    parameter bit RXBF8 = 1'b0
);

    // Capture pulses run at the shift rate of 25 MHz, and every reset change
    // keeps 20 ns from the clock edges on either side
    localparam real HALF_PERIOD    = 20.0;
    localparam real RESET_DISTANCE = 20.0;
    localparam int  RESET_PULSES   = 8;
    localparam int  CAPTURE_PULSES = 32;

    // ========================================================================
    // Ports and design
    // ========================================================================

    logic clk        = 1'b0;
    logic ring_clk   = 1'b0;
    logic rst_n      = 1'b1;
    logic ring_rst_n = 1'b1;

    wire [23:0] beam_data;
    wire        beam_valid;
    wire [12:0] beam_depth;
    wire [7:0]  ring_out_data;
    wire        ring_out_valid;
    wire [8:0]  scan_out;

    generate
        if (RXBF8) begin : g_rxbf8
            rxbf8 dut (
                .clk            (clk),
                .rst_n          (rst_n),
                .smp_data       (384'd0),
                .smp_valid      (1'b0),
                .line_start     (1'b0),
                .beam_data      (beam_data),
                .beam_valid     (beam_valid),
                .beam_depth     (beam_depth),
                .ring_clk       (ring_clk),
                .ring_rst_n     (ring_rst_n),
                .ring_in_data   (8'd0),
                .ring_in_valid  (1'b0),
                .ring_out_data  (ring_out_data),
                .ring_out_valid (ring_out_valid),
                .scan_mode      (1'b1),
                .scan_en        (1'b0),
                .scan_in        (9'd0),
                .scan_out       (scan_out)
            );
        end else begin : g_rxbf
            rxbf dut (
                .clk            (clk),
                .rst_n          (rst_n),
                .smp_data       (384'd0),
                .smp_valid      (1'b0),
                .line_start     (1'b0),
                .beam_data      (beam_data),
                .beam_valid     (beam_valid),
                .beam_depth     (beam_depth),
                .ring_clk       (ring_clk),
                .ring_rst_n     (ring_rst_n),
                .ring_in_data   (8'd0),
                .ring_in_valid  (1'b0),
                .ring_out_data  (ring_out_data),
                .ring_out_valid (ring_out_valid),
                .scan_mode      (1'b1),
                .scan_en        (1'b0),
                .scan_in        (9'd0),
                .scan_out       (scan_out)
            );
        end
    endgenerate

    // ========================================================================
    // Checks
    // ========================================================================

    int errors = 0;
    int checks = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 20)
            $display("ERROR at %0.3f ns: %s", $realtime, text);
    endfunction

    // The beam registers hold their reset values from the assertion of
    // rst_n until the first clk edge after its release. The ring node sends
    // nothing after its reset, because no frame arrives.
    function automatic void check_ports(string phase, bit beam_cleared);
        checks++;

        if ($isunknown({beam_data, beam_valid, beam_depth}))
            fail($sformatf("%s: beam outputs unknown (valid %b, data %h, depth %h)",
                           phase, beam_valid, beam_data, beam_depth));
        if ($isunknown({ring_out_data, ring_out_valid}))
            fail($sformatf("%s: ring outputs unknown (valid %b, data %h)", phase, ring_out_valid, ring_out_data));
        if ($isunknown(scan_out))
            fail($sformatf("%s: scan_out unknown (%b)", phase, scan_out));

        if (beam_cleared && (beam_valid !== 1'b0 || beam_data !== 24'd0 || beam_depth !== 13'd0))
            fail($sformatf("%s: beam outputs not at their reset values (valid %b, data %h, depth %h)",
                           phase, beam_valid, beam_data, beam_depth));
        if (beam_valid === 1'b0 && (beam_data !== 24'd0 || beam_depth !== 13'd0))
            fail($sformatf("%s: beam data %h and depth %h without beam_valid", phase, beam_data, beam_depth));
        if (ring_out_valid !== 1'b0 || ring_out_data !== 8'd0)
            fail($sformatf("%s: ring output not idle (valid %b, data %h)", phase, ring_out_valid, ring_out_data));
    endfunction

    // ========================================================================
    // Test protocol
    // ========================================================================

    task automatic set_resets(logic level);
        rst_n      = level;
        ring_rst_n = level;
        #RESET_DISTANCE;
    endtask

    // Both clocks rise together, and the ports are checked at their fall
    task automatic pulse_clocks(int count, string phase);
        repeat (count) begin
            clk      = 1'b1;
            ring_clk = 1'b1;
            #HALF_PERIOD;
            clk      = 1'b0;
            ring_clk = 1'b0;
            check_ports(phase, !rst_n);
            #HALF_PERIOD;
        end
    endtask

    initial begin
        bit capture_in_reset;

        capture_in_reset = $test$plusargs("capture_in_reset");
        #RESET_DISTANCE;

        // Resets with the clocks stopped
        set_resets(1'b0);
        check_ports("reset", 1'b1);

        if (capture_in_reset)
            pulse_clocks(RESET_PULSES, "capture in reset");

        set_resets(1'b1);
        check_ports("released", 1'b1);

        // Capture
        pulse_clocks(CAPTURE_PULSES, "capture");

        $display("Checked the ports %0d times, %0d capture pulses%s", checks, CAPTURE_PULSES,
                 capture_in_reset ? $sformatf(" after %0d in reset", RESET_PULSES) : "");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
