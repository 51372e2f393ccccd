// ============================================================================
// ntd_booth_mul.sv : radix-4 Booth partial products from encoded digits
// ============================================================================
module ntd_booth_mul (
  input  logic [8:0]      multiplicand,
  input  logic [3:0][2:0] digits,
  output logic [3:0][9:0] rows
);

  // Row k carries digit k times the multiplicand in ones' complement with its
  // sign bit inverted, so no row needs sign extension. The product is the sum
  // of (rows[k] + negate[k]) * 4^k, less 85 * 2^9 for the inverted sign bits.
  logic [9:0] single;
  logic [9:0] double;

  assign single = {multiplicand[8], multiplicand};
  assign double = {multiplicand, 1'b0};

  for (genvar k = 0; k < 4; k++) begin : g_row
    logic [9:0] magnitude;
    logic [9:0] value;

    assign magnitude = ({10{digits[k][0]}} & single) | ({10{digits[k][1]}} & double);
    assign value     = magnitude ^ {10{digits[k][2]}};
    assign rows[k]   = {~value[9], value[8:0]};
  end

endmodule
