// ============================================================================
// rxbf_multiply.v : signed by unsigned multiply to carry-save form
// ============================================================================

module rxbf_multiply (
    input  wire [15:0] sample,
    input  wire [15:0] weight,
    output wire [31:0] product_sum,
    output wire [31:0] product_carry
);

    // Every partial product carries its sign bit inverted, and this constant
    // adds -(2^17 + 2^19 + ... + 2^33) mod 2^32, so no row is sign-extended.
    localparam [31:0] SIGN_CORRECTION = 32'h5556_0000;

    function [63:0] carry_save;
        input [31:0] a;
        input [31:0] b;
        input [31:0] c;
        begin
            carry_save = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Radix-4 partial products
    // ------------------------------------------------------------------------

    // The weight is unsigned, so two zero bits on top give nine digits, and
    // the last one is 0 or +1.
    wire [18:0] booth_bits  = {2'b00, weight, 1'b0};
    wire [16:0] sample_wide = {sample[15], sample};

    wire [31:0] row      [0:8];
    wire [7:0]  negative;

    genvar digit;
    generate
        for (digit = 0; digit < 9; digit = digit + 1) begin : g_digit
            wire [2:0]  code      = booth_bits[2*digit +: 3];
            wire        single    = code[1] ^ code[0];
            wire        double    = (code[2] & ~code[1] & ~code[0]) | (~code[2] & code[1] & code[0]);
            wire [16:0] magnitude = single ? sample_wide :
                                    double ? {sample, 1'b0} :
                                    17'd0;
            wire [16:0] selected  = magnitude ^ {17{code[2]}};
            wire [31:0] shifted   = {14'd0, ~selected[16], selected} << (2 * digit);

            if (digit < 8) begin : g_negative
                assign negative[digit] = code[2];
            end

            // The +1 that completes the previous digit's negation sits in the
            // two free bits below this row.
            if (digit == 0) begin : g_first
                assign row[digit] = shifted;
            end else begin : g_next
                assign row[digit] = shifted | ({31'd0, negative[digit-1]} << (2 * digit - 2));
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Reduction tree, ten rows to two in five levels
    // ------------------------------------------------------------------------

    wire [63:0] level1_a = carry_save(row[0], row[1], row[2]);
    wire [63:0] level1_b = carry_save(row[3], row[4], row[5]);
    wire [63:0] level1_c = carry_save(row[6], row[7], row[8]);

    wire [63:0] level2_a = carry_save(level1_a[31:0],  level1_a[63:32], level1_b[31:0]);
    wire [63:0] level2_b = carry_save(level1_b[63:32], level1_c[31:0],  level1_c[63:32]);

    wire [63:0] level3   = carry_save(level2_a[31:0],  level2_a[63:32], level2_b[31:0]);

    wire [63:0] level4   = carry_save(level3[31:0],    level3[63:32],   level2_b[63:32]);

    wire [63:0] level5   = carry_save(level4[31:0],    level4[63:32],   SIGN_CORRECTION);

    assign product_sum   = level5[31:0];
    assign product_carry = level5[63:32];

endmodule
