// ============================================================================
// ntd_cb_fetch.sv : codebook banks, corner capture and lane landing
// ============================================================================
// Two sets of eight corner registers sit beside the codebook banks. The
// landing set (land_word) is written only at unheld edges, when the request
// in E3 moves to E4 and the one before it loads its lane. The capture set is
// written only at the held edges of a conflict. At each of those edges it
// takes the words that the previous round left on the bank outputs, before
// the banks sample the next round. Conflict rounds therefore never write the
// landing set, and a request waiting there for its lane keeps its words.
//
// Request Z is accepted at edge 0 and request A at edge 1. A has two distinct
// indices in codebook bank 0, and Z has no conflict.
//
//   edge | Z                        | A
//   -----+--------------------------+------------------------------------
//   3    | banks sample Z's rows    | indices registered (E2)
//   4    | landing set takes Z      | first round sampled, stall set
//   5    | held, Z stays            | capture set takes the first round,
//        |                          | bank 0 samples the second row
//   6    | Z loads its lane         | landing set takes bank 0's output
//        |                          | and the capture set
//   7    |                          | A loads its lane
//
// Each further distinct index in one bank adds one more held edge like edge
// 5. The banks of both grids run their rounds side by side, so the held
// edges of a request are the largest count of distinct indices in any of its
// banks, less one.
module ntd_cb_fetch
  import ntd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         stall,

  // Codebook writes while drained
  input  logic                         cfg_cb_write,
  input  logic [2:0]                   cfg_cb_sram,
  input  logic [7:0]                   cfg_cb_addr,
  input  logic [CB_WORD_BITS-1:0]      cfg_cb_data,

  // From the bank arbiter
  input  logic [7:0]                   cb_read_en,
  input  logic [7:0][7:0]              cb_read_addr,
  input  logic                         round_issue,
  input  logic                         round_repeat,
  input  logic [7:0]                   round_served,
  input  logic [7:0][1:0]              e3_corner_bank,

  // E2 request and E3 weights
  input  logic                         e2_valid,
  input  logic [TAG_BITS-1:0]          e2_tag,
  input  logic [LANE_ID_BITS-1:0]      e2_lane,
  input  logic [7:0][7:0]              e3_weight,

  // Lane landing, E5
  output logic [LANES-1:0]             land_load,
  output logic [7:0][CB_WORD_BITS-1:0] land_word,
  output logic [7:0][7:0]              land_weight,
  output logic [TAG_BITS-1:0]          land_tag
);

  // --------------------------------------------------------------------------
  // Codebook banks, sampled at E3 and in conflict rounds
  // --------------------------------------------------------------------------
  logic [7:0]                    bank_write;
  logic [7:0]                    bank_en;
  logic [7:0][7:0]               bank_addr;
  logic [7:0][CB_WORD_BITS-1:0]  bank_rdata;

  // The banks get no edge in reset. The reset stays out of the address
  // select, because its net is slow.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign bank_write[b] = cfg_cb_write & (cfg_cb_sram == 3'(b));
    assign bank_en[b]    = rst_n & (bank_write[b] | cb_read_en[b]);
    assign bank_addr[b]  = bank_write[b] ? cfg_cb_addr : cb_read_addr[b];

    ntd_sram_256x64 u_sram (
      .clk     (clk),
      .enable  (bank_en[b]),
      .scan_en (scan_en),
      .write   (bank_write[b]),
      .addr    (bank_addr[b]),
      .wdata   (cfg_cb_data),
      .rdata   (bank_rdata[b])
    );
  end

  // --------------------------------------------------------------------------
  // Bank output of each corner
  // --------------------------------------------------------------------------
  logic [7:0][CB_WORD_BITS-1:0] corner_rdata;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < 4; k++) begin
        corner_rdata[4*g+k] = bank_rdata[4*g + int'(e3_corner_bank[4*g+k])];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Corners whose word is on its bank output
  // --------------------------------------------------------------------------
  logic [7:0] direct;
  logic       direct_en;
  logic       direct_clk;

  assign direct_en = round_issue | ~rst_n;

  ntd_clock_gate u_direct_gate (
    .clk         (clk),
    .enable      (direct_en),
    .test_enable (scan_en),
    .gated_clk   (direct_clk)
  );

  always_ff @(posedge direct_clk) begin
    if (!rst_n) begin
      direct <= '0;
    end else begin
      direct <= round_served;
    end
  end

  // --------------------------------------------------------------------------
  // Capture set
  // --------------------------------------------------------------------------
  logic [7:0][CB_WORD_BITS-1:0] capture_word;
  logic [7:0]                   capture_en;
  logic [7:0]                   capture_clk;

  for (genvar c = 0; c < 8; c++) begin : g_capture
    assign capture_en[c] = round_repeat & direct[c];

    ntd_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_en[c]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[c])
    );

    logic [CB_WORD_BITS-1:0] word;

    always_ff @(posedge capture_clk[c]) begin
      word <= corner_rdata[c];
    end

    assign capture_word[c] = word;
  end

  // --------------------------------------------------------------------------
  // Stage valid bits
  // --------------------------------------------------------------------------
  logic e3_valid;
  logic e4_valid;
  logic valid_en;
  logic valid_clk;

  assign valid_en = ~stall | ~rst_n;

  ntd_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (valid_en),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
    end
  end

  // --------------------------------------------------------------------------
  // E3 request
  // --------------------------------------------------------------------------
  logic [TAG_BITS-1:0]     e3_tag;
  logic [LANE_ID_BITS-1:0] e3_lane;
  logic                    e3_en;
  logic                    e3_clk;

  assign e3_en = ~stall & e2_valid;

  ntd_clock_gate u_e3_gate (
    .clk         (clk),
    .enable      (e3_en),
    .test_enable (scan_en),
    .gated_clk   (e3_clk)
  );

  always_ff @(posedge e3_clk) begin
    e3_tag  <= e2_tag;
    e3_lane <= e2_lane;
  end

  // --------------------------------------------------------------------------
  // Landing set, E4
  // --------------------------------------------------------------------------
  logic [LANE_ID_BITS-1:0] e4_lane;
  logic                    e4_en;
  logic                    e4_clk;

  assign e4_en = ~stall & e3_valid;

  ntd_clock_gate u_e4_gate (
    .clk         (clk),
    .enable      (e4_en),
    .test_enable (scan_en),
    .gated_clk   (e4_clk)
  );

  always_ff @(posedge e4_clk) begin
    for (int c = 0; c < 8; c++) begin
      land_word[c] <= direct[c] ? corner_rdata[c] : capture_word[c];
    end
    land_weight <= e3_weight;
    land_tag    <= e3_tag;
    e4_lane     <= e3_lane;
  end

  // --------------------------------------------------------------------------
  // Lane load
  // --------------------------------------------------------------------------
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      land_load[l] = e4_valid & ~stall & (e4_lane == LANE_ID_BITS'(l));
    end
  end

endmodule
