// ============================================================================
// rxbf_reset_x_probe.v : counts unknown cycles of one output port
// ============================================================================

`timescale 1ns/1ps

module rxbf_reset_x_probe #(
    parameter NAME   = "output",
    parameter WIDTH  = 1,
    parameter SETTLE = 8,
    parameter CYCLES = 400
) (
    input  wire             clock,
    input  wire             released,
    input  wire [WIDTH-1:0] value,
    output reg              done   = 1'b0,
    output reg              failed = 1'b0
);

    integer            cycle   = 0;
    integer            unknown = 0;
    integer            first   = -1;
    integer            known   = -1;
    reg    [WIDTH-1:0] first_value;

    // Read at the falling edge, half a period after the outputs change. An
    // X or Z in any bit makes the reduction unknown.
    always @(negedge clock) begin
        if (released && !done) begin
            cycle = cycle + 1;
            if (^value === 1'bx) begin
                known = -1;
                if (cycle > SETTLE) begin
                    unknown = unknown + 1;
                    if (first < 0) begin
                        first = cycle;
                        first_value = value;
                    end
                end
            end else if (known < 0) begin
                known = cycle;
            end

            if (cycle == SETTLE + CYCLES) begin
                done   = 1'b1;
                failed = unknown > 0;
                if (failed)
                    $display("FAIL %0s: unknown in %0d of %0d cycles, first in cycle %0d after release as %b",
                             NAME, unknown, CYCLES, first, first_value);
                else
                    $display("PASS %0s: known from cycle %0d after release, checked from cycle %0d for %0d cycles",
                             NAME, known, SETTLE + 1, CYCLES);
            end
        end
    end

endmodule
