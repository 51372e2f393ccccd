// ============================================================================
// ntd_reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================
module ntd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic stage1_qn;
  logic stage2_qn;

  // The cells have only QN, so the stages alternate between set and
  // reset. Every stage takes its in-reset value at once when rst_n falls.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (rst_n),
    .RESETN (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .SETN   (1'b1),
    .RESETN (rst_n),
    .QN     (stage2_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage3 (
    .CLK    (clk),
    .D      (stage2_qn),
    .SETN   (rst_n),
    .RESETN (1'b1),
    .QN     (rst_sync_n)
  );

endmodule
