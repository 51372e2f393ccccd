// ============================================================================
// ntd_weight_seq.sv : weight and bias row sequencer and broadcast
// ============================================================================
module ntd_weight_seq
  import ntd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                stall,

  input  logic                                group_valid,
  input  logic [NET_BITS-1:0]                 group_net,
  input  logic [LANES-1:0]                    group_member,
  output logic                                group_start,
  input  logic [LANES-1:0]                    feat_ready,

  input  logic [NETWORKS-1:0][SHIFT_BITS-1:0] cfg_hidden_shift,
  input  logic [NETWORKS-1:0][SHIFT_BITS-1:0] cfg_output_shift,
  input  logic                                cfg_wt_write,
  input  logic                                cfg_bias_write,
  input  logic [7:0]                          cfg_wr_addr,
  input  logic [WT_WORD_BITS-1:0]             cfg_wt_data,
  input  logic [31:0]                         cfg_bias_data,

  output logic [LANES-1:0]                    bcast_valid,
  output logic [LANES-1:0]                    bcast_start,
  output logic [LANES-1:0]                    bcast_output,
  output logic [3:0]                          bcast_neuron [LANES],
  output logic [WT_WORD_BITS-1:0]             bcast_weight [LANES],
  output logic [BIAS_BITS-1:0]                bcast_bias   [LANES],
  output logic [SHIFT_BITS-1:0]               bcast_shift  [LANES],
  output logic [LANES-1:0]                    bcast_member
);

  // Arms of the outline, the larger share of lanes in the west
  localparam int ARMS       = 2;
  localparam int WEST_LANES = (LANES + 1) / 2;

  // ==========================================================================
  // Slot sequence
  // ==========================================================================
  // A hidden slot issues the 16 hidden rows of its group, then the 4 output
  // rows of the group evaluated in the slot before, if there was one. When a
  // slot ends with outputs pending and no group ready, a slot of the 4
  // output rows alone follows, so the last group never waits for a new one.
  typedef enum logic [1:0] {
    SLOT_IDLE,
    SLOT_HIDDEN,
    SLOT_OUTPUT
  } slot_state_t;

  slot_state_t         state_q;
  logic [4:0]          row_q;
  logic                current_valid_q;
  logic [NET_BITS-1:0] current_net_q;
  logic                previous_valid_q;
  logic [NET_BITS-1:0] previous_net_q;

  logic                group_ready;
  logic                start_hidden;
  logic                start_output;

  // The lanes' feat_ready is copied here to keep the long wire off the
  // start decision. The copy still shows a lane's last texel for four
  // cycles after that group's start, but the next start comes at least 20
  // cycles later.
  logic [LANES-1:0] feat_ready_q;

  assign group_ready  = group_valid & ((group_member & ~feat_ready_q) == '0);
  assign start_hidden = (state_q == SLOT_IDLE) & group_ready;
  assign start_output = (state_q == SLOT_IDLE) & ~group_ready & current_valid_q;
  assign group_start  = start_hidden & ~stall;

  // ==========================================================================
  // Row issued in this cycle
  // ==========================================================================
  logic                  issue_valid;
  logic                  issue_start;
  logic                  issue_output;
  logic [3:0]            issue_neuron;
  logic [NET_BITS-1:0]   issue_net;
  logic [LANES-1:0]      issue_member;

  always_comb begin
    issue_valid  = 1'b0;
    issue_start  = 1'b0;
    issue_output = 1'b0;
    issue_neuron = '0;
    issue_net    = current_net_q;
    issue_member = '0;

    case (state_q)
      SLOT_IDLE: begin
        if (start_hidden) begin
          issue_valid  = 1'b1;
          issue_start  = 1'b1;
          issue_net    = group_net;
          issue_member = group_member;
        end else if (start_output) begin
          issue_valid  = 1'b1;
          issue_start  = 1'b1;
          issue_output = 1'b1;
        end
      end

      SLOT_HIDDEN: begin
        if (row_q < 5'(HIDDEN)) begin
          issue_valid  = 1'b1;
          issue_neuron = row_q[3:0];
        end else begin
          issue_valid  = previous_valid_q;
          issue_output = 1'b1;
          issue_neuron = 4'(row_q - 5'(HIDDEN));
          issue_net    = previous_net_q;
        end
      end

      SLOT_OUTPUT: begin
        issue_valid  = 1'b1;
        issue_output = 1'b1;
        issue_neuron = row_q[3:0];
        issue_net    = previous_net_q;
      end

      default: begin
        issue_valid = 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // Sequencer registers
  // ==========================================================================
  logic                sequence_en;
  logic                sequence_clk;
  slot_state_t         state_next;
  logic [4:0]          row_next;

  always_comb begin
    state_next = state_q;
    row_next   = row_q;

    case (state_q)
      SLOT_IDLE: begin
        if (start_hidden) begin
          state_next = SLOT_HIDDEN;
          row_next   = 5'd1;
        end else if (start_output) begin
          state_next = SLOT_OUTPUT;
          row_next   = 5'd1;
        end
      end

      SLOT_HIDDEN: begin
        if (row_q == 5'(SLOT_CYCLES - 1))
          state_next = SLOT_IDLE;
        row_next = row_q + 5'd1;
      end

      SLOT_OUTPUT: begin
        if (row_q == 5'(OUTPUTS - 1))
          state_next = SLOT_IDLE;
        row_next = row_q + 5'd1;
      end

      default: begin
        state_next = SLOT_IDLE;
      end
    endcase
  end

  assign sequence_en = ~stall | ~rst_n;

  ntd_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_en),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!rst_n) begin
      state_q          <= SLOT_IDLE;
      row_q            <= '0;
      current_valid_q  <= 1'b0;
      current_net_q    <= '0;
      previous_valid_q <= 1'b0;
      previous_net_q   <= '0;
      feat_ready_q     <= '0;
    end else begin
      feat_ready_q <= feat_ready;
      state_q      <= state_next;
      row_q        <= row_next;
      if (start_hidden | start_output) begin
        previous_valid_q <= current_valid_q;
        previous_net_q   <= current_net_q;
        current_valid_q  <= start_hidden;
      end
      if (start_hidden)
        current_net_q <= group_net;
    end
  end

  // ==========================================================================
  // Weight and bias memories
  // ==========================================================================
  // Configuration writes come only while the block is drained and the
  // sequencer is idle, so they take the port without arbitration.
  logic                    read_row;
  logic [7:0]              row_addr;
  logic [7:0]              memory_addr;
  logic                    weight_sram_en;
  logic                    bias_sram_en;
  logic [WT_WORD_BITS-1:0] weight_rdata;
  logic [31:0]             bias_rdata;

  assign read_row       = issue_valid & ~stall;
  assign row_addr       = {issue_net, issue_output, issue_neuron};
  assign memory_addr    = (cfg_wt_write | cfg_bias_write) ? cfg_wr_addr : row_addr;
  assign weight_sram_en = read_row | cfg_wt_write;
  assign bias_sram_en   = read_row | cfg_bias_write;

  ntd_sram_256x128 u_weight_sram (
    .clk     (clk),
    .enable  (weight_sram_en),
    .scan_en (scan_en),
    .write   (cfg_wt_write),
    .addr    (memory_addr),
    .wdata   (cfg_wt_data),
    .rdata   (weight_rdata)
  );

  ntd_sram_256x32 u_bias_sram (
    .clk     (clk),
    .enable  (bias_sram_en),
    .scan_en (scan_en),
    .write   (cfg_bias_write),
    .addr    (memory_addr),
    .wdata   (cfg_bias_data),
    .rdata   (bias_rdata)
  );

  // ==========================================================================
  // Row control alongside the memory read
  // ==========================================================================
  logic                  read_valid_q;
  logic                  read_start_q;
  logic                  read_output_q;
  logic [3:0]            read_neuron_q;
  logic [NET_BITS-1:0]   read_net_q;
  logic [SHIFT_BITS-1:0] read_shift;
  logic [LANES-1:0]      read_member_q;
  logic                  pin_valid_q;
  logic                  pin_start_q;
  logic                  pin_output_q;
  logic [3:0]            pin_neuron_q;
  logic [SHIFT_BITS-1:0] pin_shift_q;
  logic [LANES-1:0]      pin_member_q;

  always_ff @(posedge sequence_clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      pin_valid_q  <= 1'b0;
    end else begin
      read_valid_q <= issue_valid;
      pin_valid_q  <= read_valid_q;
    end
  end

  // The shifts change only while the block is drained, so they are looked
  // up a stage after the row is issued
  assign read_shift = read_output_q ? cfg_output_shift[read_net_q] : cfg_hidden_shift[read_net_q];

  always_ff @(posedge sequence_clk) begin
    if (!rst_n) begin
      read_start_q  <= 1'b0;
      read_output_q <= 1'b0;
      read_neuron_q <= '0;
      read_net_q    <= '0;
      read_member_q <= '0;
      pin_start_q   <= 1'b0;
      pin_output_q  <= 1'b0;
      pin_neuron_q  <= '0;
      pin_shift_q   <= '0;
      pin_member_q  <= '0;
    end else begin
      read_start_q  <= issue_start;
      read_output_q <= issue_output;
      read_neuron_q <= issue_neuron;
      read_net_q    <= issue_net;
      read_member_q <= issue_member;
      pin_start_q   <= read_start_q;
      pin_output_q  <= read_output_q;
      pin_neuron_q  <= read_neuron_q;
      pin_shift_q   <= read_shift;
      pin_member_q  <= read_member_q;
    end
  end

  // ==========================================================================
  // Read data registered beside the memories
  // ==========================================================================
  logic                    pin_data_en;
  logic                    pin_data_clk;
  logic [WT_WORD_BITS-1:0] pin_weight_q;
  logic [BIAS_BITS-1:0]    pin_bias_q;

  assign pin_data_en = read_valid_q & ~stall;

  ntd_clock_gate u_pin_data_gate (
    .clk         (clk),
    .enable      (pin_data_en),
    .test_enable (scan_en),
    .gated_clk   (pin_data_clk)
  );

  always_ff @(posedge pin_data_clk) begin
    pin_weight_q <= weight_rdata;
    pin_bias_q   <= bias_rdata[BIAS_BITS-1:0];
  end

  // ==========================================================================
  // Broadcast register of each arm
  // ==========================================================================
  logic                    arm_valid_q  [ARMS];
  logic                    arm_start_q  [ARMS];
  logic                    arm_output_q [ARMS];
  logic [3:0]              arm_neuron_q [ARMS];
  logic [SHIFT_BITS-1:0]   arm_shift_q  [ARMS];
  logic [WT_WORD_BITS-1:0] arm_weight_q [ARMS];
  logic [BIAS_BITS-1:0]    arm_bias_q   [ARMS];

  for (genvar arm = 0; arm < ARMS; arm++) begin : g_arm
    logic arm_control_en;
    logic arm_control_clk;
    logic arm_data_en;
    logic arm_data_clk;

    assign arm_control_en = ~stall | ~rst_n;
    assign arm_data_en    = pin_valid_q & ~stall;

    ntd_clock_gate u_arm_control_gate (
      .clk         (clk),
      .enable      (arm_control_en),
      .test_enable (scan_en),
      .gated_clk   (arm_control_clk)
    );

    ntd_clock_gate u_arm_data_gate (
      .clk         (clk),
      .enable      (arm_data_en),
      .test_enable (scan_en),
      .gated_clk   (arm_data_clk)
    );

    logic                    valid_q;
    logic                    start_q;
    logic                    output_q;
    logic [3:0]              neuron_q;
    logic [SHIFT_BITS-1:0]   shift_q;
    logic [WT_WORD_BITS-1:0] weight_q;
    logic [BIAS_BITS-1:0]    bias_q;

    always_ff @(posedge arm_control_clk) begin
      if (!rst_n) begin
        valid_q  <= 1'b0;
        start_q  <= 1'b0;
        output_q <= 1'b0;
        neuron_q <= '0;
        shift_q  <= '0;
      end else begin
        valid_q  <= pin_valid_q;
        start_q  <= pin_start_q;
        output_q <= pin_output_q;
        neuron_q <= pin_neuron_q;
        shift_q  <= pin_shift_q;
      end
    end

    always_ff @(posedge arm_data_clk) begin
      weight_q <= pin_weight_q;
      bias_q   <= pin_bias_q;
    end

    assign arm_valid_q[arm]  = valid_q;
    assign arm_start_q[arm]  = start_q;
    assign arm_output_q[arm] = output_q;
    assign arm_neuron_q[arm] = neuron_q;
    assign arm_shift_q[arm]  = shift_q;
    assign arm_weight_q[arm] = weight_q;
    assign arm_bias_q[arm]   = bias_q;
  end

  // Lanes to arms
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_arm
    localparam int ARM = (lane < WEST_LANES) ? 0 : 1;

    assign bcast_valid[lane]  = arm_valid_q[ARM];
    assign bcast_start[lane]  = arm_start_q[ARM];
    assign bcast_output[lane] = arm_output_q[ARM];
    assign bcast_neuron[lane] = arm_neuron_q[ARM];
    assign bcast_shift[lane]  = arm_shift_q[ARM];
    assign bcast_weight[lane] = arm_weight_q[ARM];
    assign bcast_bias[lane]   = arm_bias_q[ARM];
  end

  // ==========================================================================
  // Group membership of each lane
  // ==========================================================================
  for (genvar lane = 0; lane < LANES; lane++) begin : g_member
    always_ff @(posedge sequence_clk) begin
      if (!rst_n)
        bcast_member[lane] <= 1'b0;
      else
        bcast_member[lane] <= pin_member_q[lane];
    end
  end

endmodule
