// ============================================================================
// ntd.sv : neural texture decoder top level
// ============================================================================
module ntd
  import ntd_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 clk_fill,
  input  logic                 rst_core_n,
  input  logic                 rst_fill_n,

  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out,

  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [REQ_BITS-1:0]  req_data,

  output logic                 ret_valid,
  input  logic                 ret_ready,
  output logic [RET_BITS-1:0]  ret_data,

  input  logic                 fill_tvalid,
  output logic                 fill_tready,
  input  logic [FILL_BITS-1:0] fill_tdata,
  input  logic                 fill_tlast
);

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // ==========================================================================
  // Resets and stall
  // ==========================================================================
  logic             rst_n;
  logic             port_rst_n;
  logic             fill_rst_n;
  logic             fetch_conflict;
  logic             stall_next;
  logic             stall_front_q;
  logic             stall_fetch_q;
  logic             stall_weight_q;
  logic [LANES-1:0] stall_lane_q;
  logic             stall_ret_q;

  ntd_ctrl u_ctrl (
    .clk_core       (clk_core),
    .clk_fill       (clk_fill),
    .rst_core_n     (rst_core_n),
    .rst_fill_n     (rst_fill_n),
    .ret_ready      (ret_ready),
    .fetch_conflict (fetch_conflict),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .fill_rst_n     (fill_rst_n),
    .stall_next     (stall_next),
    .stall_front_q  (stall_front_q),
    .stall_fetch_q  (stall_fetch_q),
    .stall_weight_q (stall_weight_q),
    .stall_lane_q   (stall_lane_q),
    .stall_ret_q    (stall_ret_q)
  );

  // ==========================================================================
  // Fill crossing and configuration
  // ==========================================================================
  logic                                beat_valid;
  logic                                beat_ready;
  logic [FILL_BITS-1:0]                beat_data;
  logic                                beat_last;
  logic                                fill_side_reset_n;

  logic                                cfg_stop;
  logic                                drained;
  logic                                cfg_idx_valid;
  logic [2:0]                          cfg_idx_sram;
  logic [7:0]                          cfg_idx_addr;
  logic [31:0]                         cfg_idx_data;
  logic                                cfg_idx_accept;
  logic                                cfg_cb_write;
  logic [2:0]                          cfg_cb_sram;
  logic [7:0]                          cfg_cb_addr;
  logic [CB_WORD_BITS-1:0]             cfg_cb_data;
  logic                                cfg_wt_write;
  logic                                cfg_bias_write;
  logic [7:0]                          cfg_wr_addr;
  logic [WT_WORD_BITS-1:0]             cfg_wt_data;
  logic [31:0]                         cfg_bias_data;
  logic [NETWORKS-1:0][SHIFT_BITS-1:0] cfg_hidden_shift;
  logic [NETWORKS-1:0][SHIFT_BITS-1:0] cfg_output_shift;

  ntd_fill_cdc u_fill_cdc (
    .clk_core          (clk_core),
    .clk_fill          (clk_fill),
    .rst_n             (rst_n),
    .fill_rst_n        (fill_rst_n),
    .rst_core_n        (rst_core_n),
    .rst_fill_n        (rst_fill_n),
    .scan_en           (scan_en),
    .fill_tvalid       (fill_tvalid),
    .fill_tready       (fill_tready),
    .fill_tdata        (fill_tdata),
    .fill_tlast        (fill_tlast),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .fill_side_reset_n (fill_side_reset_n)
  );

  ntd_cfg u_cfg (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fill_side_reset_n (fill_side_reset_n),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .cfg_stop          (cfg_stop),
    .drained           (drained),
    .cfg_idx_valid     (cfg_idx_valid),
    .cfg_idx_sram      (cfg_idx_sram),
    .cfg_idx_addr      (cfg_idx_addr),
    .cfg_idx_data      (cfg_idx_data),
    .cfg_idx_accept    (cfg_idx_accept),
    .cfg_cb_write      (cfg_cb_write),
    .cfg_cb_sram       (cfg_cb_sram),
    .cfg_cb_addr       (cfg_cb_addr),
    .cfg_cb_data       (cfg_cb_data),
    .cfg_wt_write      (cfg_wt_write),
    .cfg_bias_write    (cfg_bias_write),
    .cfg_wr_addr       (cfg_wr_addr),
    .cfg_wt_data       (cfg_wt_data),
    .cfg_bias_data     (cfg_bias_data),
    .cfg_hidden_shift  (cfg_hidden_shift),
    .cfg_output_shift  (cfg_output_shift)
  );

  // ==========================================================================
  // Scheduler
  // ==========================================================================
  logic                    slot_valid;
  logic                    slot_write;
  logic [4*COORD_BITS-1:0] slot_coord;
  logic [TAG_BITS-1:0]     slot_tag;
  logic [LANE_ID_BITS-1:0] slot_lane;
  logic [2:0]              slot_wr_sram;
  logic [7:0]              slot_wr_addr;
  logic [31:0]             slot_wr_data;

  logic [LANES-1:0]        land_free;
  logic [LANES-1:0]        land_load;
  logic                    group_valid;
  logic [NET_BITS-1:0]     group_net;
  logic [LANES-1:0]        group_member;
  logic                    group_start;

  ntd_sched u_sched (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .stall          (stall_front_q),
    .stall_next     (stall_next),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .slot_valid     (slot_valid),
    .slot_write     (slot_write),
    .slot_coord     (slot_coord),
    .slot_tag       (slot_tag),
    .slot_lane      (slot_lane),
    .slot_wr_sram   (slot_wr_sram),
    .slot_wr_addr   (slot_wr_addr),
    .slot_wr_data   (slot_wr_data),
    .land_free      (land_free),
    .land_load      (land_load),
    .group_valid    (group_valid),
    .group_net      (group_net),
    .group_member   (group_member),
    .group_start    (group_start),
    .ret_beat       (ret_valid),
    .cfg_stop       (cfg_stop),
    .drained        (drained),
    .cfg_idx_valid  (cfg_idx_valid),
    .cfg_idx_sram   (cfg_idx_sram),
    .cfg_idx_addr   (cfg_idx_addr),
    .cfg_idx_data   (cfg_idx_data),
    .cfg_idx_accept (cfg_idx_accept)
  );

  // ==========================================================================
  // Fetch path
  // ==========================================================================
  logic [7:0][7:0]              index_addr;
  logic                         e1_valid;
  logic [7:0][1:0]              e1_corner_bank;
  logic [7:0]                   e1_bank_half;
  logic                         e2_valid;
  logic [TAG_BITS-1:0]          e2_tag;
  logic [LANE_ID_BITS-1:0]      e2_lane;
  logic [7:0][7:0]              e3_weight;
  logic [7:0][INDEX_BITS-1:0]   e2_index;
  logic                         e2_conflict;
  logic [7:0]                   cb_read_en;
  logic [7:0][7:0]              cb_read_addr;
  logic                         round_issue;
  logic                         round_repeat;
  logic [7:0]                   round_served;
  logic [7:0][1:0]              e3_corner_bank;
  logic [7:0][CB_WORD_BITS-1:0] land_word;
  logic [7:0][7:0]              land_weight;
  logic [TAG_BITS-1:0]          land_tag;

  ntd_addr u_addr (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .stall          (stall_front_q),
    .slot_valid     (slot_valid),
    .slot_coord     (slot_coord),
    .slot_tag       (slot_tag),
    .slot_lane      (slot_lane),
    .index_addr     (index_addr),
    .e1_valid       (e1_valid),
    .e1_corner_bank (e1_corner_bank),
    .e1_bank_half   (e1_bank_half),
    .e2_valid       (e2_valid),
    .e2_tag         (e2_tag),
    .e2_lane        (e2_lane),
    .e3_weight      (e3_weight)
  );

  ntd_index_fetch u_index_fetch (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .stall          (stall_front_q),
    .slot_valid     (slot_valid),
    .slot_write     (slot_write),
    .slot_wr_sram   (slot_wr_sram),
    .slot_wr_addr   (slot_wr_addr),
    .slot_wr_data   (slot_wr_data),
    .index_addr     (index_addr),
    .e1_valid       (e1_valid),
    .e1_corner_bank (e1_corner_bank),
    .e1_bank_half   (e1_bank_half),
    .e2_index       (e2_index),
    .e2_conflict    (e2_conflict)
  );

  ntd_bank_arb u_bank_arb (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .stall          (stall_fetch_q),
    .e2_valid       (e2_valid),
    .e2_index       (e2_index),
    .e2_conflict    (e2_conflict),
    .cb_read_en     (cb_read_en),
    .cb_read_addr   (cb_read_addr),
    .round_issue    (round_issue),
    .round_repeat   (round_repeat),
    .round_served   (round_served),
    .e3_corner_bank (e3_corner_bank),
    .fetch_conflict (fetch_conflict)
  );

  ntd_cb_fetch u_cb_fetch (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .stall          (stall_fetch_q),
    .cfg_cb_write   (cfg_cb_write),
    .cfg_cb_sram    (cfg_cb_sram),
    .cfg_cb_addr    (cfg_cb_addr),
    .cfg_cb_data    (cfg_cb_data),
    .cb_read_en     (cb_read_en),
    .cb_read_addr   (cb_read_addr),
    .round_issue    (round_issue),
    .round_repeat   (round_repeat),
    .round_served   (round_served),
    .e3_corner_bank (e3_corner_bank),
    .e2_valid       (e2_valid),
    .e2_tag         (e2_tag),
    .e2_lane        (e2_lane),
    .e3_weight      (e3_weight),
    .land_load      (land_load),
    .land_word      (land_word),
    .land_weight    (land_weight),
    .land_tag       (land_tag)
  );

  // ==========================================================================
  // Weight sequencer and broadcast
  // ==========================================================================
  logic [LANES-1:0]        feat_ready;
  logic [LANES-1:0]        bcast_valid;
  logic [LANES-1:0]        bcast_start;
  logic [LANES-1:0]        bcast_output;
  logic [LANES-1:0]        bcast_member;
  logic [3:0]              bcast_neuron [LANES];
  logic [WT_WORD_BITS-1:0] bcast_weight [LANES];
  logic [BIAS_BITS-1:0]    bcast_bias   [LANES];
  logic [SHIFT_BITS-1:0]   bcast_shift  [LANES];

  ntd_weight_seq u_weight_seq (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .stall            (stall_weight_q),
    .group_valid      (group_valid),
    .group_net        (group_net),
    .group_member     (group_member),
    .group_start      (group_start),
    .feat_ready       (feat_ready),
    .cfg_hidden_shift (cfg_hidden_shift),
    .cfg_output_shift (cfg_output_shift),
    .cfg_wt_write     (cfg_wt_write),
    .cfg_bias_write   (cfg_bias_write),
    .cfg_wr_addr      (cfg_wr_addr),
    .cfg_wt_data      (cfg_wt_data),
    .cfg_bias_data    (cfg_bias_data),
    .bcast_valid      (bcast_valid),
    .bcast_start      (bcast_start),
    .bcast_output     (bcast_output),
    .bcast_neuron     (bcast_neuron),
    .bcast_weight     (bcast_weight),
    .bcast_bias       (bcast_bias),
    .bcast_shift      (bcast_shift),
    .bcast_member     (bcast_member)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [LANES-1:0]    result_valid;
  logic [RET_BITS-1:0] result_data [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ntd_lane u_lane (
      .clk          (clk_core),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .stall        (stall_lane_q[lane]),
      .land_load    (land_load[lane]),
      .land_word    (land_word),
      .land_weight  (land_weight),
      .land_tag     (land_tag),
      .land_free    (land_free[lane]),
      .feat_ready   (feat_ready[lane]),
      .bcast_valid  (bcast_valid[lane]),
      .bcast_start  (bcast_start[lane]),
      .bcast_member (bcast_member[lane]),
      .bcast_output (bcast_output[lane]),
      .bcast_neuron (bcast_neuron[lane]),
      .bcast_weight (bcast_weight[lane]),
      .bcast_bias   (bcast_bias[lane]),
      .bcast_shift  (bcast_shift[lane]),
      .result_valid (result_valid[lane]),
      .result_data  (result_data[lane])
    );
  end

  // ==========================================================================
  // Return port
  // ==========================================================================
  ntd_return u_return (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .port_rst_n   (port_rst_n),
    .scan_en      (scan_en),
    .stall        (stall_ret_q),
    .stall_next   (stall_next),
    .result_valid (result_valid),
    .result_data  (result_data),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data)
  );

endmodule
