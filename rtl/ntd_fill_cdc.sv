// ============================================================================
// ntd_fill_cdc.sv : fill port input stage and asynchronous beat FIFO
// ============================================================================
module ntd_fill_cdc
  import ntd_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 clk_fill,
  input  logic                 rst_n,
  input  logic                 fill_rst_n,
  input  logic                 rst_core_n,
  input  logic                 rst_fill_n,
  input  logic                 scan_en,

  input  logic                 fill_tvalid,
  output logic                 fill_tready,
  input  logic [FILL_BITS-1:0] fill_tdata,
  input  logic                 fill_tlast,

  output logic                 beat_valid,
  input  logic                 beat_ready,
  output logic [FILL_BITS-1:0] beat_data,
  output logic                 beat_last,
  output logic                 fill_side_reset_n
);

  localparam int DEPTH      = 8;
  localparam int ADDR_BITS  = 3;
  localparam int PTR_BITS   = ADDR_BITS + 1;
  localparam int ENTRY_BITS = FILL_BITS + 1;

  // ==========================================================================
  // Resets across the crossing
  // ==========================================================================
  logic core_reset_fill_n;
  logic write_side_rst_n;
  logic read_side_rst_n;

  ntd_reset_sync u_core_reset_fill (
    .clk        (clk_fill),
    .rst_n      (rst_core_n),
    .rst_sync_n (core_reset_fill_n)
  );

  ntd_reset_sync u_fill_reset_core (
    .clk        (clk_core),
    .rst_n      (rst_fill_n),
    .rst_sync_n (fill_side_reset_n)
  );

  assign write_side_rst_n = fill_rst_n & core_reset_fill_n;
  assign read_side_rst_n  = rst_n & fill_side_reset_n;

  // ==========================================================================
  // Fill domain
  // ==========================================================================
  logic                  tready_q;
  logic                  accept;
  logic                  capture_en;
  logic                  capture_clk;
  logic                  in_valid_q;
  logic                  in_last_q;
  logic [FILL_BITS-1:0]  in_data_q;

  // A core reset alone reaches the port only through tready_q, so tready
  // falls just after a fill edge and the fabric's view of each transfer
  // agrees with the input stage's. tready_q samples the core reset's
  // asynchronous assertion directly, so the port is low from the first fill
  // edge after it. A metastable tready_q has the rest of that fill cycle,
  // less the port budget, to settle. The fill reset is shared with the
  // fabric, so it still pulls tready low at once.
  assign fill_tready = tready_q & fill_rst_n;
  assign accept      = fill_tvalid & fill_tready;
  assign capture_en  = accept;

  // Input stage
  ntd_clock_gate u_capture_gate (
    .clk         (clk_fill),
    .enable      (capture_en),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    in_data_q <= fill_tdata;
    in_last_q <= fill_tlast;
  end

  // Every beat that transfers at the port enters the input stage, also
  // during a core reset, so the packet tracking below counts it. The write
  // pointer is held in reset then, so no such beat reaches the FIFO.
  always_ff @(posedge clk_fill) begin
    if (!fill_rst_n)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= accept;
  end

  // Packet tracking at the port
  logic packet_open_q;
  logic discard_q;
  logic open_next;
  logic write_en;

  assign open_next = in_valid_q ? ~in_last_q : packet_open_q;
  assign write_en  = in_valid_q & ~discard_q;

  // Only the fill reset clears these flags. A core reset empties the FIFO,
  // so the rest of a packet open at the port is dropped up to its tlast.
  always_ff @(posedge clk_fill) begin
    if (!fill_rst_n) begin
      packet_open_q <= 1'b0;
      discard_q     <= 1'b0;
    end else begin
      packet_open_q <= open_next;
      if (!core_reset_fill_n)
        discard_q <= open_next;
      else if (in_valid_q & in_last_q)
        discard_q <= 1'b0;
    end
  end

  // Write pointer
  logic [PTR_BITS-1:0] wr_ptr_q;
  logic [PTR_BITS-1:0] wr_ptr_next;
  logic [PTR_BITS-1:0] wr_gray_q;

  assign wr_ptr_next = wr_ptr_q + PTR_BITS'(write_en);

  always_ff @(posedge clk_fill) begin
    if (!write_side_rst_n) begin
      wr_ptr_q  <= '0;
      wr_gray_q <= '0;
    end else begin
      wr_ptr_q  <= wr_ptr_next;
      wr_gray_q <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  // FIFO entries
  logic [ENTRY_BITS-1:0] entry_data [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_en;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    assign entry_en = write_en & (wr_ptr_q[ADDR_BITS-1:0] == ADDR_BITS'(i));

    ntd_clock_gate u_entry_gate (
      .clk         (clk_fill),
      .enable      (entry_en),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {in_last_q, in_data_q};
    end

    assign entry_data[i] = entry_q;
  end

  // Read pointer seen by the fill domain
  logic [PTR_BITS-1:0] rd_gray_q;
  logic [PTR_BITS-1:0] rd_gray_fill;
  logic [PTR_BITS-1:0] rd_ptr_fill;

  ntd_sync #(
    .WIDTH (PTR_BITS)
  ) u_rd_sync (
    .clk      (clk_fill),
    .async_in (rd_gray_q),
    .sync_out (rd_gray_fill)
  );

  always_comb begin
    for (int b = 0; b < PTR_BITS; b++)
      rd_ptr_fill[b] = ^(rd_gray_fill >> b);
  end

  // Ready for the next cycle
  // The beat in the input stage may still be unknown when tready is decided,
  // so a high tready counts as one more beat to keep the inputs free of logic.
  logic [PTR_BITS-1:0] used_next;
  logic [PTR_BITS:0]   claimed_next;

  assign used_next    = wr_ptr_next - rd_ptr_fill;
  assign claimed_next = {1'b0, used_next} + (PTR_BITS+1)'(tready_q);

  always_ff @(posedge clk_fill) begin
    if (!write_side_rst_n)
      tready_q <= 1'b0;
    else
      tready_q <= (claimed_next < (PTR_BITS+1)'(DEPTH));
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================
  logic [PTR_BITS-1:0]   wr_gray_core;
  logic [PTR_BITS-1:0]   rd_ptr_q;
  logic [PTR_BITS-1:0]   rd_ptr_next;
  logic                  fifo_nonempty;
  logic                  take;
  logic                  out_valid_q;
  logic                  out_en;
  logic                  out_clk;
  logic [ENTRY_BITS-1:0] out_q;

  ntd_sync #(
    .WIDTH (PTR_BITS)
  ) u_wr_sync (
    .clk      (clk_core),
    .async_in (wr_gray_q),
    .sync_out (wr_gray_core)
  );

  assign fifo_nonempty = (rd_gray_q != wr_gray_core);
  assign take          = fifo_nonempty & (~out_valid_q | beat_ready);
  assign rd_ptr_next   = rd_ptr_q + PTR_BITS'(take);

  // Read pointer
  always_ff @(posedge clk_core) begin
    if (!read_side_rst_n) begin
      rd_ptr_q    <= '0;
      rd_gray_q   <= '0;
      out_valid_q <= 1'b0;
    end else begin
      rd_ptr_q    <= rd_ptr_next;
      rd_gray_q   <= rd_ptr_next ^ (rd_ptr_next >> 1);
      out_valid_q <= take | (out_valid_q & ~beat_ready);
    end
  end

  // Output register
  // An entry and the write pointer change at the same fill edge, and the
  // pointer takes two core edges to arrive, so the entry has settled by then.
  assign out_en = take;

  ntd_clock_gate u_out_gate (
    .clk         (clk_core),
    .enable      (out_en),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= entry_data[rd_ptr_q[ADDR_BITS-1:0]];
  end

  assign beat_valid = out_valid_q;
  assign beat_last  = out_q[FILL_BITS];
  assign beat_data  = out_q[FILL_BITS-1:0];

endmodule
