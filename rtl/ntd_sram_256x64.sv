// ============================================================================
// ntd_sram_256x64.sv : 256x64 single-port SRAM with its clock gate
// ============================================================================
module ntd_sram_256x64 (
  input  logic         clk,
  input  logic         enable,
  input  logic         scan_en,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic sram_clk;

  // A held stage gets no edge, so the read data stays like a held register
  ntd_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (sram_clk),
    .ce_in   (1'b1),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
