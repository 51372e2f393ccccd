// ============================================================================
// ntd_booth_encode.sv : radix-4 Booth digits of an 8-bit multiplier
// ============================================================================
module ntd_booth_encode (
  input  logic [7:0]      multiplier,
  output logic [3:0][2:0] digits
);

  // Each digit is {negate, two, one}: the multiplicand taken once or twice,
  // then negated. Digit 3 negates exactly when the multiplier is negative.
  logic [8:0] extended;

  assign extended = {multiplier, 1'b0};

  for (genvar k = 0; k < 4; k++) begin : g_digit
    logic [2:0] bits;

    assign bits         = extended[2*k+2:2*k];
    assign digits[k][0] = bits[1] ^ bits[0];
    assign digits[k][1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    assign digits[k][2] = bits[2];
  end

endmodule
