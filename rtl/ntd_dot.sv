// ============================================================================
// ntd_dot.sv : sixteen Booth products, bias, carry-save tree and adder
// ============================================================================
module ntd_dot (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  product_en,
  input  logic                  compress_en,
  input  logic                  total_en,
  input  logic [15:0][3:0][2:0] digits,
  input  logic [4:0]            negative_count,
  input  logic [127:0]          weights,
  input  logic [23:0]           bias,
  output logic [24:0]           total
);

  // Exact sum of the bias and sixteen products
  localparam int TOTAL_BITS = 25;

  // Each product leaves the first stage offset by 2^15 and without the
  // negate bit of its top digit. The offset also takes out 85 * 2^9 for the
  // inverted sign bits of the Booth rows.
  localparam logic [15:0] PRODUCT_OFFSET = 16'(32768 - 85 * 512);

  // Sixteen product offsets and the bias sign, taken back in the tree
  localparam logic [TOTAL_BITS-1:0] TOTAL_OFFSET = TOTAL_BITS'(-(16 * 32768) - (1 << 23));

  // ==========================================================================
  // Products
  // ==========================================================================
  logic              product_clk;
  logic [15:0][15:0] product_next;
  logic [15:0][15:0] product_q;
  logic [23:0]       bias_q;
  logic [4:0]        negative_count_q;

  for (genvar i = 0; i < 16; i++) begin : g_product
    logic [3:0][9:0]  rows;
    logic [3:0][15:0] terms;
    logic [1:0][15:0] reduced;

    ntd_booth_mul u_booth (
      .multiplicand ({weights[8*i+7], weights[8*i +: 8]}),
      .digits       (digits[i]),
      .rows         (rows)
    );

    // The top digit's negate bit is the operand's sign, counted per group
    // and added once in the tree below instead
    assign terms[0] = 16'(rows[0]) + PRODUCT_OFFSET;
    assign terms[1] = 16'({rows[1], 1'b0, digits[i][0][2]});
    assign terms[2] = 16'({rows[2], 1'b0, digits[i][1][2], 2'd0});
    assign terms[3] = 16'({rows[3], 1'b0, digits[i][2][2], 4'd0});

    ntd_csa_tree #(
      .ROWS     (4),
      .OUT_ROWS (2),
      .WIDTH    (16)
    ) u_tree (
      .rows    (terms),
      .reduced (reduced)
    );

    assign product_next[i] = reduced[0] + reduced[1];
  end

  ntd_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_en),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_q        <= product_next;
    bias_q           <= bias;
    negative_count_q <= negative_count;
  end

  // ==========================================================================
  // Carry-save tree, first four levels
  // ==========================================================================
  logic                        compress_clk;
  logic [17:0][TOTAL_BITS-1:0] terms;
  logic [3:0][TOTAL_BITS-1:0]  partial_next;
  logic [3:0][TOTAL_BITS-1:0]  partial_q;

  for (genvar i = 0; i < 16; i++) begin : g_term
    assign terms[i] = TOTAL_BITS'(product_q[i]);
  end

  // Bias with its sign bit inverted, and the offsets with the top negate bits
  assign terms[16] = TOTAL_BITS'({~bias_q[23], bias_q[22:0]});
  assign terms[17] = TOTAL_OFFSET + TOTAL_BITS'({negative_count_q, 6'd0});

  ntd_csa_tree #(
    .ROWS     (18),
    .OUT_ROWS (4),
    .WIDTH    (TOTAL_BITS)
  ) u_partial_tree (
    .rows    (terms),
    .reduced (partial_next)
  );

  ntd_clock_gate u_compress_gate (
    .clk         (clk),
    .enable      (compress_en),
    .test_enable (scan_en),
    .gated_clk   (compress_clk)
  );

  always_ff @(posedge compress_clk) begin
    partial_q <= partial_next;
  end

  // ==========================================================================
  // Last levels and adder
  // ==========================================================================
  logic                       total_clk;
  logic [1:0][TOTAL_BITS-1:0] final_rows;
  logic [TOTAL_BITS-1:0]      total_q;

  ntd_csa_tree #(
    .ROWS     (4),
    .OUT_ROWS (2),
    .WIDTH    (TOTAL_BITS)
  ) u_final_tree (
    .rows    (partial_q),
    .reduced (final_rows)
  );

  ntd_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (total_en),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_q <= final_rows[0] + final_rows[1];
  end

  assign total = total_q;

endmodule
