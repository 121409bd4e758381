// ============================================================================
// rxbf_scan_shift_tb.v : shift test through every scan chain
// ============================================================================

`timescale 1ns/1ps

module rxbf_scan_shift_tb;

    localparam CHAINS         = 9;
    localparam HALF_PERIOD    = 20.0;
    localparam PATTERN_LENGTH = 52;

    reg        clk      = 1'b0;
    reg        ring_clk = 1'b0;
    reg  [8:0] scan_in  = 9'd0;
    wire [8:0] scan_out;

    always #HALF_PERIOD clk      = ~clk;
    always #HALF_PERIOD ring_clk = ~ring_clk;

    `DESIGN_TOP dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .smp_data       (384'd0),
        .smp_valid      (1'b0),
        .line_start     (1'b0),
        .beam_data      (),
        .beam_valid     (),
        .beam_depth     (),
        .ring_in_data   (8'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (),
        .ring_out_valid (),
        .scan_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Pattern bit i of chain k: a walking one, the chain's number, alternating
    // bits and a walking zero, so that a chain one flop short or long, stuck,
    // or fed from another chain shows a mismatch
    function pattern_bit(input integer chain, input integer i);
        begin
            if (i < 8)
                pattern_bit = 1'b0;
            else if (i == 8)
                pattern_bit = 1'b1;
            else if (i < 16)
                pattern_bit = 1'b0;
            else if (i < 20)
                pattern_bit = chain[i - 16];
            else if (i < 36)
                pattern_bit = i[0];
            else if (i == 44)
                pattern_bit = 1'b0;
            else
                pattern_bit = 1'b1;
        end
    endfunction

    integer length [0:CHAINS-1];
    integer cycle;
    integer chain;
    integer longest;
    integer errors [0:CHAINS-1];
    integer first_error [0:CHAINS-1];
    integer failed;
    reg     expected;

    // Each negedge drives the next bit and reads the bit that entered the
    // chain exactly its length in cycles earlier. Both clocks run in phase,
    // so chain 8 on ring_clk is served at the same edges.
    initial begin
        // Chain lengths come from the chain list, in a file written for the run
        `SCAN_CHAIN_LENGTHS

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            errors[chain] = 0;
            first_error[chain] = -1;
            if (length[chain] > longest)
                longest = length[chain];
        end

        for (cycle = 0; cycle < longest + PATTERN_LENGTH; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain] && cycle < length[chain] + PATTERN_LENGTH) begin
                    expected = pattern_bit(chain, cycle - length[chain]);
                    if (scan_out[chain] !== expected) begin
                        errors[chain] = errors[chain] + 1;
                        if (first_error[chain] < 0)
                            first_error[chain] = cycle - length[chain];
                    end
                end
                scan_in[chain] = cycle < PATTERN_LENGTH ? pattern_bit(chain, cycle) : 1'b0;
            end
        end

        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (errors[chain] == 0) begin
                $display("scan chain %0d: PASS, %0d flops, %0d bits out after %0d cycles",
                         chain, length[chain], PATTERN_LENGTH, length[chain]);
            end else begin
                failed = failed + 1;
                $display("scan chain %0d: FAIL, %0d flops, %0d of %0d bits wrong, first at bit %0d",
                         chain, length[chain], errors[chain], PATTERN_LENGTH, first_error[chain]);
            end
        end
        if (failed == 0)
            $display("scan shift: PASS, %0d chains", CHAINS);
        else
            $error("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule
