// ============================================================================
// ntd_bank_arb.sv : codebook bank arbiter, merges and conflict rounds
// ============================================================================
module ntd_bank_arb
  import ntd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         stall,

  // E2 request
  input  logic                         e2_valid,
  input  logic [7:0][INDEX_BITS-1:0]   e2_index,
  input  logic                         e2_conflict,

  // Codebook bank reads, sampled at the end of this cycle
  output logic [7:0]                   cb_read_en,
  output logic [7:0][7:0]              cb_read_addr,

  // Round of the request in arbitration
  output logic                         round_issue,
  output logic                         round_repeat,
  output logic [7:0]                   round_served,
  output logic [7:0][1:0]              e3_corner_bank,

  // Another round is needed after this one
  output logic                         fetch_conflict
);

  // --------------------------------------------------------------------------
  // Round source
  // --------------------------------------------------------------------------
  // A new request starts only at an unheld edge. Its later rounds run while
  // the registered stall holds the rest of the block, and read the copy of
  // its indices kept here. Bank rows do not depend on the stall, since a
  // bank that is not issued gets no edge.
  logic                        busy;
  logic [1:0]                  rounds_left;
  logic [7:0]                  pending;
  logic [7:0][1:0]             held_bank;
  logic [7:0][INDEX_BITS-3:0]  held_row;
  logic [7:0][INDEX_BITS-1:0]  held_index;
  logic                        round_fresh;
  logic [7:0][INDEX_BITS-1:0]  source_index;
  logic [7:0]                  source_pending;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      held_index[c] = {held_row[c], held_bank[c]};
    end
  end

  assign round_fresh    = e2_valid & ~stall & ~busy;
  assign round_issue    = round_fresh | busy;
  assign round_repeat   = busy;
  assign source_index   = busy ? held_index : e2_index;
  assign source_pending = busy ? pending : 8'hff;

  // --------------------------------------------------------------------------
  // Bank leaders
  // --------------------------------------------------------------------------
  // The lowest pending corner of each bank sets the bank's row. Corners
  // equal to the leader merge into its read.
  function automatic logic [7:0] leader_hit(logic [7:0] pending_mask,
                                            logic [7:0][INDEX_BITS-1:0] index);
    logic [7:0] hit;
    hit = '0;
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < 4; k++) begin
        if (pending_mask[4*g+k]) begin
          hit[4*g + int'(index[4*g+k][1:0])] = 1'b1;
        end
      end
    end
    return hit;
  endfunction

  function automatic logic [7:0][7:0] leader_row(logic [7:0] pending_mask,
                                                 logic [7:0][INDEX_BITS-1:0] index);
    logic [7:0][7:0] row;
    row = '0;
    for (int g = 0; g < 2; g++) begin
      for (int k = 3; k >= 0; k--) begin
        if (pending_mask[4*g+k]) begin
          row[4*g + int'(index[4*g+k][1:0])] = index[4*g+k][INDEX_BITS-1:2];
        end
      end
    end
    return row;
  endfunction

  function automatic logic [7:0] served_mask(logic [7:0] pending_mask,
                                             logic [7:0][INDEX_BITS-1:0] index,
                                             logic [7:0][7:0] row);
    logic [7:0] served;
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < 4; k++) begin
        served[4*g+k] = pending_mask[4*g+k]
                      & (index[4*g+k][INDEX_BITS-1:2] == row[4*g + int'(index[4*g+k][1:0])]);
      end
    end
    return served;
  endfunction

  // --------------------------------------------------------------------------
  // This round
  // --------------------------------------------------------------------------
  logic [7:0]       bank_hit;
  logic [7:0][7:0]  bank_row;
  logic [7:0]       remaining;

  assign bank_hit     = leader_hit(source_pending, source_index);
  assign bank_row     = leader_row(source_pending, source_index);
  assign round_served = served_mask(source_pending, source_index, bank_row);
  assign remaining    = source_pending & ~round_served;
  assign cb_read_en   = bank_hit & {8{round_issue}};
  assign cb_read_addr = bank_row;

  // --------------------------------------------------------------------------
  // Round count
  // --------------------------------------------------------------------------
  // A request needs as many rounds as the most distinct rows that one bank
  // holds among its corners. Three or four corners of a grid that share a
  // bank with pairwise different rows need three or four rounds. The rounds
  // beyond the second are counted down in a register, so that fetch_conflict
  // leaves from registers in every round.
  logic [1:0][3:0][3:0] apart;
  logic                 three_rounds;
  logic                 four_rounds;

  always_comb begin
    three_rounds = 1'b0;
    four_rounds  = 1'b0;
    for (int g = 0; g < 2; g++) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          apart[g][i][j] = (e2_index[4*g+i][1:0] == e2_index[4*g+j][1:0])
                         & (e2_index[4*g+i][INDEX_BITS-1:2] != e2_index[4*g+j][INDEX_BITS-1:2]);
        end
      end

      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          for (int k = j + 1; k < 4; k++) begin
            if (apart[g][i][j] && apart[g][i][k] && apart[g][j][k]) begin
              three_rounds = 1'b1;
            end
          end
        end
      end

      if (apart[g][0][1] && apart[g][0][2] && apart[g][0][3] &&
          apart[g][1][2] && apart[g][1][3] && apart[g][2][3]) begin
        four_rounds = 1'b1;
      end
    end
  end

  assign fetch_conflict = (round_fresh & e2_conflict) | (busy & (rounds_left != 2'd0));

  // --------------------------------------------------------------------------
  // Round state
  // --------------------------------------------------------------------------
  // Only busy needs a reset. Pending corners and the count are read only
  // while busy, and are written at every edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= fetch_conflict;
    end
  end

  always_ff @(posedge clk) begin
    pending <= remaining;
    if (busy) begin
      rounds_left <= rounds_left - 2'd1;
    end else begin
      rounds_left <= {four_rounds, three_rounds & ~four_rounds};
    end
  end

  // --------------------------------------------------------------------------
  // Held indices
  // --------------------------------------------------------------------------
  // Bank bits follow every new request into E3. Row bits are kept only when
  // a conflict needs them for later rounds.
  logic held_bank_en;
  logic held_bank_clk;
  logic held_row_en;
  logic held_row_clk;

  assign held_bank_en = round_fresh;
  assign held_row_en  = round_fresh & e2_conflict;

  ntd_clock_gate u_held_bank_gate (
    .clk         (clk),
    .enable      (held_bank_en),
    .test_enable (scan_en),
    .gated_clk   (held_bank_clk)
  );

  ntd_clock_gate u_held_row_gate (
    .clk         (clk),
    .enable      (held_row_en),
    .test_enable (scan_en),
    .gated_clk   (held_row_clk)
  );

  always_ff @(posedge held_bank_clk) begin
    for (int c = 0; c < 8; c++) begin
      held_bank[c] <= e2_index[c][1:0];
    end
  end

  always_ff @(posedge held_row_clk) begin
    for (int c = 0; c < 8; c++) begin
      held_row[c] <= e2_index[c][INDEX_BITS-1:2];
    end
  end

  assign e3_corner_bank = held_bank;

endmodule
