// ============================================================================
// ntd_cfg.sv : fill packet decoder and configuration write sequencer
// ============================================================================
module ntd_cfg
  import ntd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 fill_side_reset_n,

  input  logic                                 beat_valid,
  output logic                                 beat_ready,
  input  logic [FILL_BITS-1:0]                 beat_data,
  input  logic                                 beat_last,

  output logic                                 cfg_stop,
  input  logic                                 drained,

  output logic                                 cfg_idx_valid,
  output logic [2:0]                           cfg_idx_sram,
  output logic [7:0]                           cfg_idx_addr,
  output logic [31:0]                          cfg_idx_data,
  input  logic                                 cfg_idx_accept,

  output logic                                 cfg_cb_write,
  output logic [2:0]                           cfg_cb_sram,
  output logic [7:0]                           cfg_cb_addr,
  output logic [CB_WORD_BITS-1:0]              cfg_cb_data,

  output logic                                 cfg_wt_write,
  output logic                                 cfg_bias_write,
  output logic [7:0]                           cfg_wr_addr,
  output logic [WT_WORD_BITS-1:0]              cfg_wt_data,
  output logic [31:0]                          cfg_bias_data,

  output logic [NETWORKS-1:0][SHIFT_BITS-1:0]  cfg_hidden_shift,
  output logic [NETWORKS-1:0][SHIFT_BITS-1:0]  cfg_output_shift
);

  // Packet types
  localparam logic [3:0] TYPE_INDEX    = 4'd1;
  localparam logic [3:0] TYPE_CODEBOOK = 4'd2;
  localparam logic [3:0] TYPE_WEIGHT   = 4'd3;
  localparam logic [3:0] TYPE_BIAS     = 4'd4;
  localparam logic [3:0] TYPE_SHIFT    = 4'd5;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    STOP    = 2'd1,
    PAYLOAD = 2'd2
  } state_t;

  logic ctrl_rst_n;

  assign ctrl_rst_n = rst_n & fill_side_reset_n;

  // ==========================================================================
  // Header fields
  // ==========================================================================
  logic [3:0] header_type;
  logic [2:0] header_target;
  logic [7:0] header_start;
  logic [8:0] header_length;
  logic       header_drain;

  assign header_type   = beat_data[3:0];
  assign header_target = beat_data[6:4];
  assign header_start  = beat_data[15:8];
  assign header_length = beat_data[24:16];
  assign header_drain  = (header_type >= TYPE_CODEBOOK) & (header_type <= TYPE_SHIFT);

  // ==========================================================================
  // Beat handshake
  // ==========================================================================
  state_t     state_q;
  logic [1:0] settle_q;
  logic       stop_q;
  logic       idx_valid_q;
  logic       cb_write_q;
  logic       wt_write_q;
  logic       bias_write_q;

  logic       is_index_q;
  logic       is_codebook_q;
  logic       is_weight_q;
  logic       is_bias_q;
  logic       is_shift_q;
  logic [2:0] target_q;
  logic [7:0] addr_q;
  logic [8:0] remaining_q;

  logic       taken;
  logic       header_taken;
  logic       apply;
  logic       addr_step;

  // One beat at a time, and none while an index write waits for its slot
  assign beat_ready   = (state_q != STOP) & ~idx_valid_q;
  assign taken        = beat_valid & beat_ready;
  assign header_taken = taken & (state_q == IDLE);
  assign apply        = taken & (state_q == PAYLOAD) & (remaining_q != '0);
  assign addr_step    = cb_write_q | wt_write_q | bias_write_q | (idx_valid_q & cfg_idx_accept);

  // ==========================================================================
  // Packet state
  // ==========================================================================
  // A request can still be accepted in the first cycle of the stop, and the
  // scheduler may count it an edge later, so drained is read only from the
  // third cycle of the stop.
  always_ff @(posedge clk) begin
    if (!ctrl_rst_n) begin
      state_q  <= IDLE;
      stop_q   <= 1'b0;
      settle_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (header_taken & ~beat_last) begin
            state_q  <= header_drain ? STOP : PAYLOAD;
            stop_q   <= header_drain;
            settle_q <= '0;
          end
        end

        STOP: begin
          if (settle_q != 2'd2)
            settle_q <= settle_q + 2'd1;
          else if (drained)
            state_q <= PAYLOAD;
        end

        // Payload
        default: begin
          if (taken & beat_last) begin
            state_q <= IDLE;
            stop_q  <= 1'b0;
          end
        end
      endcase
    end
  end

  // Packet registers
  logic packet_en;
  logic packet_clk;

  assign packet_en = header_taken | apply | addr_step;

  ntd_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (packet_en),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (header_taken) begin
      is_index_q    <= (header_type == TYPE_INDEX);
      is_codebook_q <= (header_type == TYPE_CODEBOOK);
      is_weight_q   <= (header_type == TYPE_WEIGHT);
      is_bias_q     <= (header_type == TYPE_BIAS);
      is_shift_q    <= (header_type == TYPE_SHIFT);
      target_q      <= header_target;
      addr_q        <= header_start;
      remaining_q   <= header_length;
    end else begin
      if (apply)
        remaining_q <= remaining_q - 9'd1;
      if (addr_step)
        addr_q <= addr_q + 8'd1;
    end
  end

  // ==========================================================================
  // Writes
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!ctrl_rst_n) begin
      idx_valid_q  <= 1'b0;
      cb_write_q   <= 1'b0;
      wt_write_q   <= 1'b0;
      bias_write_q <= 1'b0;
    end else begin
      idx_valid_q  <= (apply & is_index_q) | (idx_valid_q & ~cfg_idx_accept);
      cb_write_q   <= apply & is_codebook_q;
      wt_write_q   <= apply & is_weight_q;
      bias_write_q <= apply & is_bias_q;
    end
  end

  // Write data
  logic                    data_en;
  logic                    data_clk;
  logic [FILL_BITS-1:0]    data_q;

  assign data_en = apply & ~is_shift_q;

  ntd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_en),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= beat_data;
  end

  // Shift registers
  // Only the core reset clears the shifts. A fill reset keeps what earlier
  // packets applied.
  logic                               shift_en;
  logic                               shift_clk;
  logic [NETWORKS-1:0][SHIFT_BITS-1:0] hidden_shift_q;
  logic [NETWORKS-1:0][SHIFT_BITS-1:0] output_shift_q;

  assign shift_en = (apply & is_shift_q) | ~rst_n;

  ntd_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_en),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    for (int n = 0; n < NETWORKS; n++) begin
      if (!rst_n) begin
        hidden_shift_q[n] <= '0;
        output_shift_q[n] <= '0;
      end else begin
        hidden_shift_q[n] <= beat_data[16*n +: SHIFT_BITS];
        output_shift_q[n] <= beat_data[16*n+8 +: SHIFT_BITS];
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  assign cfg_stop         = stop_q;

  assign cfg_idx_valid    = idx_valid_q;
  assign cfg_idx_sram     = target_q;
  assign cfg_idx_addr     = addr_q;
  assign cfg_idx_data     = data_q[31:0];

  assign cfg_cb_write     = cb_write_q;
  assign cfg_cb_sram      = target_q;
  assign cfg_cb_addr      = addr_q;
  assign cfg_cb_data      = data_q[CB_WORD_BITS-1:0];

  assign cfg_wt_write     = wt_write_q;
  assign cfg_bias_write   = bias_write_q;
  assign cfg_wr_addr      = addr_q;
  assign cfg_wt_data      = data_q[WT_WORD_BITS-1:0];
  assign cfg_bias_data    = data_q[31:0];

  assign cfg_hidden_shift = hidden_shift_q;
  assign cfg_output_shift = output_shift_q;

endmodule
