// ============================================================================
// ntd_addr.sv : bilinear corners, index addresses and weights
// ============================================================================
module ntd_addr
  import ntd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         stall,

  // E0 slot
  input  logic                         slot_valid,
  input  logic [4*COORD_BITS-1:0]      slot_coord,
  input  logic [TAG_BITS-1:0]          slot_tag,
  input  logic [LANE_ID_BITS-1:0]      slot_lane,

  // Index bank read addresses, sampled at E1
  output logic [7:0][7:0]              index_addr,

  // E1 index selects
  output logic                         e1_valid,
  output logic [7:0]                   e1_bank_half,
  output logic [7:0][1:0]              e1_corner_bank,

  // E2 request
  output logic                         e2_valid,
  output logic [TAG_BITS-1:0]          e2_tag,
  output logic [LANE_ID_BITS-1:0]      e2_lane,

  // E3 bilinear weights, 4 * grid + corner
  output logic [7:0][7:0]              e3_weight
);

  // --------------------------------------------------------------------------
  // Window position
  // --------------------------------------------------------------------------
  logic [1:0][5:0]    column;
  logic [1:0][4:0]    row;
  logic [1:0][7:0]    frac_u;
  logic [1:0][7:0]    frac_v;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      column[g] = slot_coord[32*g+8  +: 6];
      row[g]    = slot_coord[32*g+24 +: 5];
      frac_u[g] = slot_coord[32*g    +: 8];
      frac_v[g] = slot_coord[32*g+16 +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Column and row pairs by parity
  // --------------------------------------------------------------------------
  // Bank parity p of a grid holds the footprint column whose bit 0 is p.
  // The even one is column + 1 when the column is odd, so it carries into
  // bits 5:1. The same holds for rows.
  logic [1:0][1:0][4:0] column_pair;
  logic [1:0][1:0][3:0] row_pair;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      column_pair[g][0] = column[g][5:1] + 5'(column[g][0]);
      column_pair[g][1] = column[g][5:1];
      row_pair[g][0]    = row[g][4:1] + 4'(row[g][0]);
      row_pair[g][1]    = row[g][4:1];
    end
  end

  // --------------------------------------------------------------------------
  // Weight factors
  // --------------------------------------------------------------------------
  // E1 registers each fraction and its complement (255 less the fraction),
  // which keeps the inverters and their fanout out of the multipliers.
  logic [1:0][1:0][7:0] factor_u;
  logic [1:0][1:0][7:0] factor_v;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      factor_u[g][0] = ~frac_u[g];
      factor_u[g][1] = frac_u[g];
      factor_v[g][0] = ~frac_v[g];
      factor_v[g][1] = frac_v[g];
    end
  end

  // --------------------------------------------------------------------------
  // Index bank addresses and selects
  // --------------------------------------------------------------------------
  logic [7:0]         bank_half;
  logic [7:0][1:0]    corner_bank;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int b = 0; b < 4; b++) begin
        index_addr[4*g+b] = {row_pair[g][b/2], column_pair[g][b%2][4:1]};
        bank_half[4*g+b]  = column_pair[g][b%2][0];
      end

      for (int k = 0; k < 4; k++) begin
        corner_bank[4*g+k][0] = column[g][0] ^ k[0];
        corner_bank[4*g+k][1] = row[g][0] ^ k[1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  logic valid_en;
  logic valid_clk;
  logic e1_en;
  logic e1_clk;
  logic e2_en;
  logic e2_clk;
  logic e3_en;
  logic e3_clk;

  assign valid_en = ~stall | ~rst_n;
  assign e1_en    = ~stall & slot_valid;
  assign e2_en    = ~stall & e1_valid;
  assign e3_en    = ~stall & e2_valid;

  ntd_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (valid_en),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  ntd_clock_gate u_e1_gate (
    .clk         (clk),
    .enable      (e1_en),
    .test_enable (scan_en),
    .gated_clk   (e1_clk)
  );

  ntd_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (e2_en),
    .test_enable (scan_en),
    .gated_clk   (e2_clk)
  );

  ntd_clock_gate u_e3_gate (
    .clk         (clk),
    .enable      (e3_en),
    .test_enable (scan_en),
    .gated_clk   (e3_clk)
  );

  // --------------------------------------------------------------------------
  // Stage valid bits
  // --------------------------------------------------------------------------
  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
    end else begin
      e1_valid <= slot_valid;
      e2_valid <= e1_valid;
    end
  end

  // --------------------------------------------------------------------------
  // E1 register
  // --------------------------------------------------------------------------
  logic [TAG_BITS-1:0]     e1_tag;
  logic [LANE_ID_BITS-1:0] e1_lane;
  logic [1:0][1:0][7:0]    e1_factor_u;
  logic [1:0][1:0][7:0]    e1_factor_v;

  always_ff @(posedge e1_clk) begin
    e1_tag         <= slot_tag;
    e1_lane        <= slot_lane;
    e1_factor_u    <= factor_u;
    e1_factor_v    <= factor_v;
    e1_bank_half   <= bank_half;
    e1_corner_bank <= corner_bank;
  end

  // --------------------------------------------------------------------------
  // Weight partial products
  // --------------------------------------------------------------------------
  // Each weight is the high byte of an 8 x 8 product, too deep for one cycle
  // at the slow corner. The product is split by the halves of its second
  // factor, which E2 registers and E3 adds.
  logic [7:0][11:0] part_high;
  logic [7:0][11:0] part_low;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < 4; k++) begin
        part_high[4*g+k] = e1_factor_u[g][k%2] * e1_factor_v[g][k/2][7:4];
        part_low[4*g+k]  = e1_factor_u[g][k%2] * e1_factor_v[g][k/2][3:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // E2 register
  // --------------------------------------------------------------------------
  logic [7:0][11:0] e2_part_high;
  logic [7:0][11:0] e2_part_low;

  always_ff @(posedge e2_clk) begin
    e2_tag       <= e1_tag;
    e2_lane      <= e1_lane;
    e2_part_high <= part_high;
    e2_part_low  <= part_low;
  end

  // --------------------------------------------------------------------------
  // Bilinear weights
  // --------------------------------------------------------------------------
  logic [7:0][15:0] product;
  logic [7:0][7:0]  weight;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      product[c] = {e2_part_high[c], 4'b0000} + 16'(e2_part_low[c]);
      weight[c]  = product[c][15:8];
    end
  end

  // --------------------------------------------------------------------------
  // E3 register
  // --------------------------------------------------------------------------
  always_ff @(posedge e3_clk) begin
    e3_weight <= weight;
  end

endmodule
