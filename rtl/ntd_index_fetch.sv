// ============================================================================
// ntd_index_fetch.sv : index banks, index writes and corner indices
// ============================================================================
module ntd_index_fetch
  import ntd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         stall,

  // E0 slot
  input  logic                         slot_valid,
  input  logic                         slot_write,
  input  logic [2:0]                   slot_wr_sram,
  input  logic [7:0]                   slot_wr_addr,
  input  logic [31:0]                  slot_wr_data,

  // From the address unit
  input  logic [7:0][7:0]              index_addr,
  input  logic                         e1_valid,
  input  logic [7:0]                   e1_bank_half,
  input  logic [7:0][1:0]              e1_corner_bank,

  // E2 indices, 4 * grid + corner
  output logic [7:0][INDEX_BITS-1:0]   e2_index,
  output logic                         e2_conflict
);

  // --------------------------------------------------------------------------
  // Index banks, sampled at E1
  // --------------------------------------------------------------------------
  // A write slot takes the edge at which a request in its place would have
  // read, so it moves and holds with the pipeline. The banks get no edge in
  // reset, which drops a write that has not reached its edge yet. The reset
  // stays out of the address select, because its net is slow.
  logic [7:0]       bank_write;
  logic [7:0]       bank_en;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][31:0] bank_rdata;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign bank_write[b] = slot_write & (slot_wr_sram == 3'(b));
    assign bank_en[b]    = rst_n & ~stall & (slot_valid | bank_write[b]);
    assign bank_addr[b]  = bank_write[b] ? slot_wr_addr : index_addr[b];

    ntd_sram_256x32 u_sram (
      .clk     (clk),
      .enable  (bank_en[b]),
      .scan_en (scan_en),
      .write   (bank_write[b]),
      .addr    (bank_addr[b]),
      .wdata   (slot_wr_data),
      .rdata   (bank_rdata[b])
    );
  end

  // --------------------------------------------------------------------------
  // Index of each bank and each corner
  // --------------------------------------------------------------------------
  logic [7:0][INDEX_BITS-1:0]  bank_index;
  logic [7:0][INDEX_BITS-1:0]  corner_index;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_index[b] = e1_bank_half[b] ? bank_rdata[b][25:16] : bank_rdata[b][9:0];
    end

    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < 4; k++) begin
        corner_index[4*g+k] = bank_index[4*g + int'(e1_corner_bank[4*g+k])];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Codebook bank conflict
  // --------------------------------------------------------------------------
  // Two corners of a grid in one codebook bank with different rows need a
  // second round. The four corners of a grid come from its four index banks,
  // so the banks are compared before the corner select. The flag is
  // registered with the indices, and fetch_conflict leaves from registers.
  logic conflict;

  always_comb begin
    conflict = 1'b0;
    for (int g = 0; g < 2; g++) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          if (bank_index[4*g+i][1:0] == bank_index[4*g+j][1:0] &&
              bank_index[4*g+i][INDEX_BITS-1:2] != bank_index[4*g+j][INDEX_BITS-1:2]) begin
            conflict = 1'b1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // E2 register
  // --------------------------------------------------------------------------
  logic index_en;
  logic index_clk;

  assign index_en = ~stall & e1_valid;

  ntd_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_en),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    e2_index    <= corner_index;
    e2_conflict <= conflict;
  end

endmodule
