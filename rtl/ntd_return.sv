// ============================================================================
// ntd_return.sv : result queues and return port register
// ============================================================================
module ntd_return
  import ntd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                scan_en,
  input  logic                stall,
  input  logic                stall_next,

  input  logic [LANES-1:0]    result_valid,
  input  logic [RET_BITS-1:0] result_data [LANES],

  output logic                ret_valid,
  output logic [RET_BITS-1:0] ret_data
);

  // Each lane has a queue of two entries. Results and return beats move
  // only at unheld edges, so a stall changes nothing below. A group brings
  // at most one result per lane, two groups finish at least 4 cycles apart,
  // and any three at least 24 cycles apart (an output-only slot of 4 rows
  // never follows another). At most 2*LANES - 4 results wait when a group
  // finishes, and they leave one per cycle before the next group after it,
  // so no lane ever holds more than two.
  localparam int ENTRIES = 2;

  // ==========================================================================
  // Lane queues
  // ==========================================================================
  logic [LANES-1:0]    write_slot_q;
  logic [LANES-1:0]    read_slot_q;
  logic [ENTRIES-1:0]  entry_valid_q [LANES];
  logic [RET_BITS-1:0] entry_q       [LANES][ENTRIES];
  logic [LANES-1:0]    push;
  logic [LANES-1:0]    nonempty;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    assign push[lane]     = result_valid[lane] & ~stall;
    assign nonempty[lane] = entry_valid_q[lane][read_slot_q[lane]];

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic                entry_en;
      logic                entry_clk;
      logic [RET_BITS-1:0] value_q;

      assign entry_en = push[lane] & (write_slot_q[lane] == 1'(e));

      ntd_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_en),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value_q <= result_data[lane];
      end

      assign entry_q[lane][e] = value_q;
    end
  end

  // ==========================================================================
  // Selection
  // ==========================================================================
  // Lowest lane first. The order of results is free, and the bound above
  // holds for any order.
  logic                take;
  logic [LANES-1:0]    select;
  logic [RET_BITS-1:0] selected_data;

  assign take = (|nonempty) & ~stall;

  always_comb begin
    select        = '0;
    selected_data = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (nonempty[lane]) begin
        select        = LANES'(1) << lane;
        selected_data = entry_q[lane][read_slot_q[lane]];
      end
    end
  end

  // ==========================================================================
  // Queue pointers
  // ==========================================================================
  logic [LANES-1:0] pop;
  logic             pointer_en;
  logic             pointer_clk;
  logic             ret_valid_q;

  assign pop        = take ? select : '0;
  assign pointer_en = ~stall | ~rst_n;

  ntd_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_en),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      write_slot_q <= '0;
      read_slot_q  <= '0;
      ret_valid_q  <= 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        entry_valid_q[lane] <= '0;
    end else begin
      write_slot_q <= write_slot_q ^ push;
      read_slot_q  <= read_slot_q ^ pop;
      ret_valid_q  <= take;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (push[lane] && write_slot_q[lane] == 1'(e))
            entry_valid_q[lane][e] <= 1'b1;
          else if (pop[lane] && read_slot_q[lane] == 1'(e))
            entry_valid_q[lane][e] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Return register beside the pins
  // ==========================================================================
  logic ret_data_en;
  logic ret_data_clk;

  assign ret_data_en = take | ~rst_n;

  ntd_clock_gate u_ret_data_gate (
    .clk         (clk),
    .enable      (ret_data_en),
    .test_enable (scan_en),
    .gated_clk   (ret_data_clk)
  );

  always_ff @(posedge ret_data_clk) begin
    if (!rst_n)
      ret_data <= '0;
    else
      ret_data <= selected_data;
  end

  // ==========================================================================
  // Return valid beside the pin
  // ==========================================================================
  // A beat caught by the stall stays in the register with ret_valid low
  // and is presented once, in the first unheld cycle. The register below
  // holds ret_valid_q AND NOT the stall register, formed from their inputs,
  // so that only the reset gate stands between it and the pin.
  logic beat_q;

  always_ff @(posedge clk) begin
    beat_q <= (stall ? ret_valid_q : take) & ~stall_next & rst_n;
  end

  assign ret_valid = beat_q & port_rst_n;

endmodule
