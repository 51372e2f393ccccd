// ============================================================================
// ntd_interp.sv : landing buffer and bilinear feature interpolator
// ============================================================================
module ntd_interp (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             stall,
  input  logic             land_load,
  input  logic [7:0][63:0] land_word,
  input  logic [7:0][7:0]  land_weight,
  input  logic [7:0]       land_tag,
  input  logic             take,
  output logic             land_free,
  output logic             feat_ready,
  output logic [15:0][7:0] pending_features,
  output logic [7:0]       pending_tag
);

  // Sum of four signed products, plus two's complement headroom
  localparam int SUM_BITS = 18;

  // 85 * 2^9 subtracted for the inverted sign bits of the Booth rows
  localparam logic [SUM_BITS-1:0] ROW_OFFSET = SUM_BITS'(-(85 * 512));

  // ==========================================================================
  // Control
  // ==========================================================================
  logic       control_en;
  logic       control_clk;
  logic       land_free_q;
  logic       busy_q;
  logic [2:0] count_q;
  logic       word_valid_q;
  logic [2:0] word_index_q;
  logic       sum_valid_q;
  logic [2:0] sum_index_q;
  logic       feat_ready_q;
  logic       read;
  logic       grid_low_done;
  logic       grid_high_done;

  // A texel starts only when the pending features are free, then reads one
  // landing word per cycle, grid 0 corners 0 to 3 and grid 1 corners 0 to 3
  assign read           = ~land_free_q & ((count_q != 3'd0) | ~busy_q);
  assign grid_low_done  = sum_valid_q & (sum_index_q == 3'd3);
  assign grid_high_done = sum_valid_q & (sum_index_q == 3'd7);

  assign control_en = ~stall | ~rst_n;

  ntd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_en),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      land_free_q  <= 1'b1;
      busy_q       <= 1'b0;
      count_q      <= 3'd0;
      word_valid_q <= 1'b0;
      word_index_q <= 3'd0;
      sum_valid_q  <= 1'b0;
      sum_index_q  <= 3'd0;
      feat_ready_q <= 1'b0;
    end else begin
      if (land_load)
        land_free_q <= 1'b0;
      else if (read && count_q == 3'd7)
        land_free_q <= 1'b1;

      if (read && count_q == 3'd0)
        busy_q <= 1'b1;
      else if (take)
        busy_q <= 1'b0;

      if (read)
        count_q <= count_q + 3'd1;

      word_valid_q <= read;
      word_index_q <= count_q;
      sum_valid_q  <= word_valid_q;
      sum_index_q  <= word_index_q;

      if (grid_high_done)
        feat_ready_q <= 1'b1;
      else if (take)
        feat_ready_q <= 1'b0;
    end
  end

  assign land_free  = land_free_q;
  assign feat_ready = feat_ready_q;

  // ==========================================================================
  // Landing buffer
  // ==========================================================================
  logic             landing_en;
  logic             landing_clk;
  logic [7:0][63:0] landing_word_q;
  logic [7:0][7:0]  landing_weight_q;
  logic [7:0]       landing_tag_q;

  assign landing_en = land_load & ~stall;

  ntd_clock_gate u_landing_gate (
    .clk         (clk),
    .enable      (landing_en),
    .test_enable (scan_en),
    .gated_clk   (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing_word_q   <= land_word;
    landing_weight_q <= land_weight;
    landing_tag_q    <= land_tag;
  end

  // ==========================================================================
  // Word register, features held as Booth digits
  // ==========================================================================
  logic                 word_en;
  logic                 word_clk;
  logic [7:0][3:0][2:0] digits_next;
  logic [7:0][2:0]      negative_next;
  logic [7:0][3:0][2:0] digits_q;
  logic [7:0][2:0]      negative_q;
  logic [7:0]           weight_q;

  for (genvar j = 0; j < 8; j++) begin : g_encode
    ntd_booth_encode u_encode (
      .multiplier (landing_word_q[count_q][8*j +: 8]),
      .digits     (digits_next[j])
    );

    // Negative corner features of this grid, for the top Booth digits
    always_comb begin
      negative_next[j] = 3'd0;
      for (int c = 0; c < 4; c++)
        negative_next[j] = negative_next[j] + 3'(landing_word_q[{count_q[2], 2'(c)}][8*j+7]);
    end
  end

  assign word_en = read & ~stall;

  ntd_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_en),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    digits_q   <= digits_next;
    negative_q <= negative_next;
    weight_q   <= landing_weight_q[count_q];
  end

  // ==========================================================================
  // Products and carry-save accumulation
  // ==========================================================================
  logic                     sum_en;
  logic                     sum_clk;
  logic                     first;
  logic [7:0][SUM_BITS-1:0] sum_next;
  logic [7:0][SUM_BITS-1:0] carry_next;
  logic [7:0][SUM_BITS-1:0] sum_q;
  logic [7:0][SUM_BITS-1:0] carry_q;

  // Corner 0 of each grid starts a new sum
  assign first = (word_index_q[1:0] == 2'd0);

  for (genvar j = 0; j < 8; j++) begin : g_feature
    logic [3:0][9:0]          rows;
    logic [5:0][SUM_BITS-1:0] terms;
    logic [1:0][SUM_BITS-1:0] reduced;

    ntd_booth_mul u_booth (
      .multiplicand ({1'b0, weight_q}),
      .digits       (digits_q[j]),
      .rows         (rows)
    );

    // The negate bits of the four top digits enter once, as the start of
    // the sum, to keep every column at six rows. The running sum is ready
    // early, so it goes first.
    assign terms[0] = first ? SUM_BITS'({negative_q[j], 6'd0}) : sum_q[j];
    assign terms[1] = first ? '0 : carry_q[j];
    assign terms[2] = SUM_BITS'(rows[0]) + ROW_OFFSET;
    assign terms[3] = SUM_BITS'({rows[1], 1'b0, digits_q[j][0][2]});
    assign terms[4] = SUM_BITS'({rows[2], 1'b0, digits_q[j][1][2], 2'd0});
    assign terms[5] = SUM_BITS'({rows[3], 1'b0, digits_q[j][2][2], 4'd0});

    ntd_csa_tree #(
      .ROWS     (6),
      .OUT_ROWS (2),
      .WIDTH    (SUM_BITS)
    ) u_tree (
      .rows    (terms),
      .reduced (reduced)
    );

    assign sum_next[j]   = reduced[0];
    assign carry_next[j] = reduced[1];
  end

  assign sum_en = word_valid_q & ~stall;

  ntd_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_en),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q   <= sum_next;
    carry_q <= carry_next;
  end

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================
  logic [7:0][7:0] rounded;

  for (genvar j = 0; j < 8; j++) begin : g_round
    logic [SUM_BITS-1:0] total;
    logic [9:0]          quotient;
    logic                increment;
    logic [10:0]         result;

    // Round half to even by 8 bits
    assign total     = sum_q[j] + carry_q[j];
    assign quotient  = total[SUM_BITS-1:8];
    assign increment = total[7] & ((|total[6:0]) | quotient[0]);
    assign result    = {quotient[9], quotient} + 11'(increment);

    // Saturate to INT8
    always_comb begin
      if (!result[10] && result[9:7] != 3'b000)
        rounded[j] = 8'sd127;
      else if (result[10] && result[9:7] != 3'b111)
        rounded[j] = -8'sd128;
      else
        rounded[j] = result[7:0];
    end
  end

  // ==========================================================================
  // Pending features
  // ==========================================================================
  logic            pending_low_en;
  logic            pending_low_clk;
  logic            pending_high_en;
  logic            pending_high_clk;
  logic [7:0][7:0] pending_low_q;
  logic [7:0][7:0] pending_high_q;
  logic [7:0]      pending_tag_q;

  assign pending_low_en  = grid_low_done & ~stall;
  assign pending_high_en = grid_high_done & ~stall;

  ntd_clock_gate u_pending_low_gate (
    .clk         (clk),
    .enable      (pending_low_en),
    .test_enable (scan_en),
    .gated_clk   (pending_low_clk)
  );

  ntd_clock_gate u_pending_high_gate (
    .clk         (clk),
    .enable      (pending_high_en),
    .test_enable (scan_en),
    .gated_clk   (pending_high_clk)
  );

  // The landing tag is still in place when grid 0 completes
  always_ff @(posedge pending_low_clk) begin
    pending_low_q <= rounded;
    pending_tag_q <= landing_tag_q;
  end

  always_ff @(posedge pending_high_clk) begin
    pending_high_q <= rounded;
  end

  assign pending_features = {pending_high_q, pending_low_q};
  assign pending_tag      = pending_tag_q;

endmodule
