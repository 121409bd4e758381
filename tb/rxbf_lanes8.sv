// ============================================================================
// rxbf_lanes8.sv : testbench configuration with the design at eight lanes
// ============================================================================

// The testbench builds the design with its own parameters, so this
// configuration sets LANES on the instance. DUT_LANES = 8 must be given to
// the testbench as well, or its runs fail on the lane count that CONFIG
// reports.
config rxbf_lanes8;
    design rxbf_tb;
    instance rxbf_tb.dut use #(.LANES(8));
endconfig
