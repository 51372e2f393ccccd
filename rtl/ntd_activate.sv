// ============================================================================
// ntd_activate.sv : ReLU, rounding shift and saturation of one neuron
// ============================================================================
module ntd_activate (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        round_en,
  input  logic [24:0] total,
  input  logic [4:0]  shift,
  input  logic        output_row,
  input  logic        round_output_row,
  output logic [7:0]  result
);

  // ==========================================================================
  // Shift and the bits shifted out
  // ==========================================================================
  logic [24:0] value;
  logic [24:0] quotient;
  logic [24:0] half_mask;
  logic        half;
  logic        rest;
  logic        over_limit;

  // ReLU on hidden rows, signed rounding on output rows
  assign value = (!output_row && total[24]) ? '0 : total;

  assign quotient  = $signed(value) >>> shift;
  assign half_mask = (25'd1 << shift) >> 1;
  assign half      = |(value & half_mask);
  assign rest      = |(value & (half_mask - 25'd1));

  // Hidden rows saturate at 128 and above, output rows at 256 and above
  assign over_limit = output_row ? (quotient[23:8] != '0) : (quotient[23:7] != '0);

  logic       round_clk;
  logic [7:0] quotient_q;
  logic       half_q;
  logic       rest_q;
  logic       over_limit_q;
  logic       negative_q;

  ntd_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (round_en),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    quotient_q   <= quotient[7:0];
    half_q       <= half;
    rest_q       <= rest;
    over_limit_q <= over_limit;
    negative_q   <= quotient[24];
  end

  // ==========================================================================
  // Round half to even and saturate
  // ==========================================================================
  logic       increment;
  logic [8:0] rounded;

  assign increment = half_q & (rest_q | quotient_q[0]);
  assign rounded   = round_output_row ? ({1'b0, quotient_q} + 9'(increment))
                                      : ({2'b00, quotient_q[6:0]} + 9'(increment));

  // Hidden rows give 0 to 127, output rows 0 to 255
  always_comb begin
    if (negative_q)
      result = 8'd0;
    else if (round_output_row && (over_limit_q || rounded[8]))
      result = 8'd255;
    else if (!round_output_row && (over_limit_q || rounded[7]))
      result = 8'd127;
    else
      result = rounded[7:0];
  end

endmodule
