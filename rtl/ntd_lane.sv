// ============================================================================
// ntd_lane.sv : lane interpolator, dot product and activation
// ============================================================================
module ntd_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             stall,
  input  logic             land_load,
  input  logic [7:0][63:0] land_word,
  input  logic [7:0][7:0]  land_weight,
  input  logic [7:0]       land_tag,
  output logic             land_free,
  output logic             feat_ready,
  input  logic             bcast_valid,
  input  logic             bcast_start,
  input  logic             bcast_member,
  input  logic             bcast_output,
  input  logic [3:0]       bcast_neuron,
  input  logic [127:0]     bcast_weight,
  input  logic [23:0]      bcast_bias,
  input  logic [4:0]       bcast_shift,
  output logic             result_valid,
  output logic [39:0]      result_data
);

  logic             start;
  logic             take;
  logic [15:0][7:0] pending_features;
  logic [7:0]       pending_tag;

  // A slot starts on its first valid row. Only a member takes its features.
  assign start = bcast_valid & bcast_start;
  assign take  = start & bcast_member;

  // ==========================================================================
  // Interpolator
  // ==========================================================================
  ntd_interp u_interp (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .stall            (stall),
    .land_load        (land_load),
    .land_word        (land_word),
    .land_weight      (land_weight),
    .land_tag         (land_tag),
    .take             (take),
    .land_free        (land_free),
    .feat_ready       (feat_ready),
    .pending_features (pending_features),
    .pending_tag      (pending_tag)
  );

  // ==========================================================================
  // Control
  // ==========================================================================
  logic       control_en;
  logic       control_clk;
  logic       capture_valid_q;
  logic       product_valid_q;
  logic       compress_valid_q;
  logic       total_valid_q;
  logic       round_valid_q;
  logic       working_member_q;
  logic       previous_member_q;
  logic       result_valid_q;
  logic       capture_output_q;
  logic [3:0] capture_neuron_q;
  logic       round_output_q;
  logic [3:0] round_neuron_q;
  logic       member;
  logic       product_valid;

  // Hidden rows belong to the working group, output rows to the previous one
  assign member        = capture_output_q ? previous_member_q : working_member_q;
  assign product_valid = capture_valid_q & member;

  assign control_en = ~stall | ~rst_n;

  ntd_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_en),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      capture_valid_q   <= 1'b0;
      product_valid_q   <= 1'b0;
      compress_valid_q  <= 1'b0;
      total_valid_q     <= 1'b0;
      round_valid_q     <= 1'b0;
      working_member_q  <= 1'b0;
      previous_member_q <= 1'b0;
      result_valid_q    <= 1'b0;
    end else begin
      capture_valid_q  <= bcast_valid;
      product_valid_q  <= product_valid;
      compress_valid_q <= product_valid_q;
      total_valid_q    <= compress_valid_q;
      round_valid_q    <= total_valid_q;

      if (start) begin
        working_member_q  <= bcast_member;
        previous_member_q <= working_member_q;
      end

      result_valid_q <= round_valid_q & round_output_q & (round_neuron_q[1:0] == 2'd3);
    end
  end

  // A beat held by the stall is presented again after it, so count it only
  // in unstalled cycles
  assign result_valid = result_valid_q & ~stall;

  // ==========================================================================
  // Activations
  // ==========================================================================
  logic [7:0]       activation;
  logic [15:0]      hidden_write;
  logic [15:0][6:0] hidden;
  logic [15:0][6:0] hidden_next;

  for (genvar n = 0; n < 16; n++) begin : g_hidden
    logic       hidden_en;
    logic       hidden_clk;
    logic [6:0] hidden_neuron_q;

    assign hidden_write[n] = round_valid_q & ~round_output_q & (round_neuron_q == 4'(n));
    assign hidden_en       = hidden_write[n] & ~stall;

    ntd_clock_gate u_hidden_gate (
      .clk         (clk),
      .enable      (hidden_en),
      .test_enable (scan_en),
      .gated_clk   (hidden_clk)
    );

    always_ff @(posedge hidden_clk) begin
      hidden_neuron_q <= activation[6:0];
    end

    assign hidden[n] = hidden_neuron_q;
  end

  // Hidden row 15 is written at the same edge as the next slot start, so a
  // start takes neuron 15 from the write instead of the register
  always_comb begin
    hidden_next     = hidden;
    hidden_next[15] = hidden_write[15] ? activation[6:0] : hidden[15];
  end

  // ==========================================================================
  // Operands of the dot product, held as Booth digits
  // ==========================================================================
  logic                  operand_en;
  logic                  operand_clk;
  logic                  operands_current;
  logic                  advance_en;
  logic                  advance_clk;
  logic [15:0][7:0]      operand_next;
  logic [15:0][3:0][2:0] digits_next;
  logic [15:0][3:0][2:0] digits_q;
  logic [7:0]            working_tag_q;
  logic [4:0]            negative_count;
  logic [4:0]            negative_count_q;
  logic [15:0][6:0]      previous_hidden_q;
  logic [7:0]            previous_tag_q;

  // Features for the hidden rows of a new group, activations for output rows
  for (genvar i = 0; i < 16; i++) begin : g_operand
    logic [6:0] activation_in;

    assign activation_in   = bcast_start ? hidden_next[i] : previous_hidden_q[i];
    assign operand_next[i] = bcast_output ? {1'b0, activation_in} : pending_features[i];

    ntd_booth_encode u_encode (
      .multiplier (operand_next[i]),
      .digits     (digits_next[i])
    );
  end

  // Negative features, for the top Booth digits of the dot product
  always_comb begin
    negative_count = 5'd0;
    for (int i = 0; i < 16; i++)
      negative_count = negative_count + 5'(pending_features[i][7]);
  end

  // An output row right after another one would load the same activations
  // again, since they move only at a slot start, so it keeps the operands
  assign operands_current = capture_valid_q & capture_output_q & ~bcast_start;
  assign operand_en       = (take | (bcast_valid & bcast_output & ~operands_current)) & ~stall;
  assign advance_en       = start & ~stall;

  ntd_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_en),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  ntd_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance_en),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  always_ff @(posedge operand_clk) begin
    digits_q <= digits_next;
  end

  // Tag and sign count follow a member group's features
  always_ff @(posedge advance_clk) begin
    previous_hidden_q <= hidden_next;
    previous_tag_q    <= working_tag_q;
    if (bcast_member) begin
      working_tag_q    <= pending_tag;
      negative_count_q <= negative_count;
    end
  end

  // ==========================================================================
  // Row capture
  // ==========================================================================
  logic         capture_en;
  logic         capture_clk;
  logic [127:0] capture_weight_q;
  logic [23:0]  capture_bias_q;
  logic [4:0]   capture_shift_q;

  assign capture_en = bcast_valid & ~stall;

  ntd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_en),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_weight_q <= bcast_weight;
    capture_bias_q   <= bcast_bias;
    capture_shift_q  <= bcast_shift;
    capture_output_q <= bcast_output;
    capture_neuron_q <= bcast_neuron;
  end

  // ==========================================================================
  // Dot product
  // ==========================================================================
  logic        product_en;
  logic        compress_en;
  logic        total_en;
  logic        round_en;
  logic        product_clk;
  logic        compress_clk;
  logic        total_clk;
  logic        round_clk;
  logic [24:0] total;
  logic        product_output_q;
  logic [3:0]  product_neuron_q;
  logic [4:0]  product_shift_q;
  logic        compress_output_q;
  logic [3:0]  compress_neuron_q;
  logic [4:0]  compress_shift_q;
  logic        total_output_q;
  logic [3:0]  total_neuron_q;
  logic [4:0]  total_shift_q;

  assign product_en  = product_valid & ~stall;
  assign compress_en = product_valid_q & ~stall;
  assign total_en    = compress_valid_q & ~stall;
  assign round_en    = total_valid_q & ~stall;

  // Activations are never negative, so output rows need no sign correction
  ntd_dot u_dot (
    .clk            (clk),
    .scan_en        (scan_en),
    .product_en     (product_en),
    .compress_en    (compress_en),
    .total_en       (total_en),
    .digits         (digits_q),
    .negative_count (capture_output_q ? 5'd0 : negative_count_q),
    .weights        (capture_weight_q),
    .bias           (capture_bias_q),
    .total          (total)
  );

  // Row details follow the dot product's stages
  ntd_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_en),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  ntd_clock_gate u_compress_gate (
    .clk         (clk),
    .enable      (compress_en),
    .test_enable (scan_en),
    .gated_clk   (compress_clk)
  );

  ntd_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (total_en),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  ntd_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (round_en),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge product_clk) begin
    product_output_q <= capture_output_q;
    product_neuron_q <= capture_neuron_q;
    product_shift_q  <= capture_shift_q;
  end

  always_ff @(posedge compress_clk) begin
    compress_output_q <= product_output_q;
    compress_neuron_q <= product_neuron_q;
    compress_shift_q  <= product_shift_q;
  end

  always_ff @(posedge total_clk) begin
    total_output_q <= compress_output_q;
    total_neuron_q <= compress_neuron_q;
    total_shift_q  <= compress_shift_q;
  end

  always_ff @(posedge round_clk) begin
    round_output_q <= total_output_q;
    round_neuron_q <= total_neuron_q;
  end

  // ==========================================================================
  // Activation
  // ==========================================================================
  ntd_activate u_activate (
    .clk              (clk),
    .scan_en          (scan_en),
    .round_en         (round_en),
    .total            (total),
    .shift            (total_shift_q),
    .output_row       (total_output_q),
    .round_output_row (round_output_q),
    .result           (activation)
  );

  // ==========================================================================
  // Result
  // ==========================================================================
  logic            output_tag_en;
  logic            output_tag_clk;
  logic [7:0]      output_tag_q;
  logic [7:0]      result_tag;
  logic [3:0][7:0] color;

  // The tag is taken when output row 3 enters the dot product, before the
  // next slot start can move it, and joins the colour with row 3's write
  assign output_tag_en = product_en & capture_output_q & (capture_neuron_q[1:0] == 2'd3);

  ntd_clock_gate u_output_tag_gate (
    .clk         (clk),
    .enable      (output_tag_en),
    .test_enable (scan_en),
    .gated_clk   (output_tag_clk)
  );

  always_ff @(posedge output_tag_clk) begin
    output_tag_q <= previous_tag_q;
  end

  for (genvar m = 0; m < 4; m++) begin : g_color
    logic       color_en;
    logic       color_clk;
    logic [7:0] color_byte_q;

    assign color_en = round_valid_q & round_output_q & (round_neuron_q[1:0] == 2'(m)) & ~stall;

    ntd_clock_gate u_color_gate (
      .clk         (clk),
      .enable      (color_en),
      .test_enable (scan_en),
      .gated_clk   (color_clk)
    );

    always_ff @(posedge color_clk) begin
      color_byte_q <= activation;
    end

    assign color[m] = color_byte_q;

    if (m == 3) begin : g_tag
      logic [7:0] result_tag_q;

      always_ff @(posedge color_clk) begin
        result_tag_q <= output_tag_q;
      end

      assign result_tag = result_tag_q;
    end
  end

  assign result_data = {result_tag, color[3], color[2], color[1], color[0]};

endmodule
