// ============================================================================
// rxbf_error_flag_check.sv : error flag against both error counts per cycle
// ============================================================================

`timescale 1ns/1ps

// The flag must equal a nonzero valid or position error count in every clk
// cycle outside the core reset. It is bound into the register block, so it
// runs on the RTL alone.
module rxbf_error_flag_check (
    input wire        clk,
    input wire        core_rst_n,
    input wire        error_flag,
    input wire [15:0] valid_error_count,
    input wire [15:0] position_error_count
);

    always @(posedge clk)
        if (core_rst_n === 1'b1)
            assert (error_flag === (valid_error_count != 16'd0 || position_error_count != 16'd0))
            else $error("error flag %b with %0d valid and %0d position errors", error_flag,
                        valid_error_count, position_error_count);

endmodule

bind rxbf_regs rxbf_error_flag_check error_flag_check (.*);
