// ============================================================================
// ntd_ctrl.sv : reset synchronizers and regional stall registers
// ============================================================================
module ntd_ctrl
  import ntd_pkg::*;
(
  input  logic             clk_core,
  input  logic             clk_fill,
  input  logic             rst_core_n,
  input  logic             rst_fill_n,

  input  logic             ret_ready,
  input  logic             fetch_conflict,

  output logic             rst_n,
  output logic             port_rst_n,
  output logic             fill_rst_n,

  output logic             stall_next,
  output logic             stall_front_q,
  output logic             stall_fetch_q,
  output logic             stall_weight_q,
  output logic [LANES-1:0] stall_lane_q,
  output logic             stall_ret_q
);

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================
  ntd_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .rst_sync_n (rst_n)
  );

  // A copy of its own gates req_ready and ret_valid, so the port paths
  // stay clear of the core reset's large load. It may release one edge
  // apart from rst_n, which is harmless because the port registers stay
  // low until rst_n releases.
  ntd_reset_sync u_port_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .rst_sync_n (port_rst_n)
  );

  ntd_reset_sync u_fill_reset (
    .clk        (clk_fill),
    .rst_n      (rst_fill_n),
    .rst_sync_n (fill_rst_n)
  );

  // ==========================================================================
  // Stall registers
  // ==========================================================================
  // One copy per region to limit the fan-out of each. The copies stay low
  // in reset, so every bank takes its reset value at the next edge.
  assign stall_next = ~ret_ready | fetch_conflict;

  always_ff @(posedge clk_core) begin
    stall_front_q  <= stall_next & rst_n;
    stall_fetch_q  <= stall_next & rst_n;
    stall_weight_q <= stall_next & rst_n;
    stall_ret_q    <= stall_next & rst_n;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_stall
    always_ff @(posedge clk_core) begin
      stall_lane_q[lane] <= stall_next & rst_n;
    end
  end

endmodule
