// ============================================================================
// ntd_sched.sv : request acceptance, lane and group assignment
// ============================================================================
module ntd_sched
  import ntd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    scan_en,
  input  logic                    stall,
  input  logic                    stall_next,

  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [REQ_BITS-1:0]     req_data,

  output logic                    slot_valid,
  output logic                    slot_write,
  output logic [4*COORD_BITS-1:0] slot_coord,
  output logic [TAG_BITS-1:0]     slot_tag,
  output logic [LANE_ID_BITS-1:0] slot_lane,
  output logic [2:0]              slot_wr_sram,
  output logic [7:0]              slot_wr_addr,
  output logic [31:0]             slot_wr_data,

  input  logic [LANES-1:0]        land_free,
  input  logic [LANES-1:0]        land_load,

  output logic                    group_valid,
  output logic [NET_BITS-1:0]     group_net,
  output logic [LANES-1:0]        group_member,
  input  logic                    group_start,

  input  logic                    ret_beat,

  input  logic                    cfg_stop,
  output logic                    drained,
  input  logic                    cfg_idx_valid,
  input  logic [2:0]              cfg_idx_sram,
  input  logic [7:0]              cfg_idx_addr,
  input  logic [31:0]             cfg_idx_data,
  output logic                    cfg_idx_accept
);

  // Every group waiting for its slot holds at least one texel that has not
  // started, and a lane holds at most two of those (landing buffer and
  // pending features), so the queue never needs more than 2*LANES entries.
  localparam int QUEUE_DEPTH      = 2 * LANES;
  localparam int OUTSTANDING_BITS = $clog2(8 * LANES + 1);

  // ==========================================================================
  // Registered state
  // ==========================================================================
  logic                        req_ready_q;
  logic [NET_BITS-1:0]         slot_net_q;
  logic [LANES-1:0]            reserved_q;
  logic [LANES-1:0]            land_free_q;
  logic [LANES-1:0]            land_load_q;
  logic [OUTSTANDING_BITS-1:0] outstanding_q;
  logic [QUEUE_DEPTH-1:0]      queue_valid_q;
  logic [NET_BITS-1:0]         queue_net_q    [QUEUE_DEPTH];
  logic [LANES-1:0]            queue_member_q [QUEUE_DEPTH];

  logic                        accept;
  logic                        place;

  assign req_ready = req_ready_q & port_rst_n;
  assign accept    = req_valid & req_ready;

  // The request in E0 is placed at the edge that moves it on. Its lane
  // leaves before that edge, so the address unit takes it into E1.
  assign place     = slot_valid & ~stall;

  // ==========================================================================
  // Lanes open to each queued group
  // ==========================================================================
  // A lane may join a group only if it belongs to neither that group nor a
  // later one, so every lane receives its texels in group order.
  logic [LANES-1:0] free_lanes;
  logic [LANES-1:0] later_members [QUEUE_DEPTH];
  logic [LANES-1:0] open_lanes    [QUEUE_DEPTH];
  logic             joinable      [QUEUE_DEPTH];

  // The lanes' land_free is copied here to keep the long wire off the
  // placement logic. The copy trails by one unheld edge, so a lane stays
  // reserved until the edge after its landing load.
  assign free_lanes = land_free_q & ~reserved_q;

  always_comb begin
    for (int g = QUEUE_DEPTH - 1; g >= 0; g--) begin
      if (g == QUEUE_DEPTH - 1)
        later_members[g] = queue_member_q[g];
      else
        later_members[g] = queue_member_q[g] | later_members[g+1];
    end

    for (int g = 0; g < QUEUE_DEPTH; g++) begin
      open_lanes[g] = free_lanes & ~later_members[g];
      joinable[g]   = queue_valid_q[g] & (queue_net_q[g] == slot_net_q) & (|open_lanes[g]);
    end

    // The head group closes at the edge where its slot starts
    joinable[0] = joinable[0] & ~group_start;
  end

  // ==========================================================================
  // Placement
  // ==========================================================================
  logic                   join_found;
  logic [QUEUE_DEPTH-1:0] join_group;
  logic [LANES-1:0]       join_lane;
  logic [QUEUE_DEPTH-1:0] tail_select;
  logic [LANES-1:0]       new_lane;
  logic [LANES-1:0]       lane_select;

  always_comb begin
    join_found = 1'b0;
    join_group = '0;
    join_lane  = '0;
    for (int g = 0; g < QUEUE_DEPTH; g++) begin
      if (!join_found && joinable[g]) begin
        join_found    = 1'b1;
        join_group[g] = 1'b1;
        for (int lane = LANES - 1; lane >= 0; lane--) begin
          if (open_lanes[g][lane])
            join_lane = LANES'(1) << lane;
        end
      end
    end

    for (int g = 0; g < QUEUE_DEPTH; g++) begin
      if (g == 0)
        tail_select[g] = ~queue_valid_q[g];
      else
        tail_select[g] = ~queue_valid_q[g] & queue_valid_q[g-1];
    end

    new_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (free_lanes[lane])
        new_lane = LANES'(1) << lane;
    end

    lane_select = join_found ? join_lane : new_lane;

    slot_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_select[lane])
        slot_lane = LANE_ID_BITS'(lane);
    end
  end

  // ==========================================================================
  // Group queue
  // ==========================================================================
  // Oldest group first
  logic [QUEUE_DEPTH-1:0] added_valid;
  logic [NET_BITS-1:0]    added_net    [QUEUE_DEPTH];
  logic [LANES-1:0]       added_member [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_valid_next;
  logic [NET_BITS-1:0]    queue_net_next    [QUEUE_DEPTH];
  logic [LANES-1:0]       queue_member_next [QUEUE_DEPTH];

  always_comb begin
    for (int g = 0; g < QUEUE_DEPTH; g++) begin
      logic opened;

      opened          = place & ~join_found & tail_select[g];
      added_valid[g]  = queue_valid_q[g] | opened;
      added_net[g]    = opened ? slot_net_q : queue_net_q[g];
      added_member[g] = queue_member_q[g];
      if (place && (join_group[g] || opened))
        added_member[g] = queue_member_q[g] | lane_select;
    end

    for (int g = 0; g < QUEUE_DEPTH; g++) begin
      if (!group_start) begin
        queue_valid_next[g]  = added_valid[g];
        queue_net_next[g]    = added_net[g];
        queue_member_next[g] = added_member[g];
      end else if (g < QUEUE_DEPTH - 1) begin
        queue_valid_next[g]  = added_valid[g+1];
        queue_net_next[g]    = added_net[g+1];
        queue_member_next[g] = added_member[g+1];
      end else begin
        queue_valid_next[g]  = 1'b0;
        queue_net_next[g]    = '0;
        queue_member_next[g] = '0;
      end
    end
  end

  assign group_valid  = queue_valid_q[0];
  assign group_net    = queue_net_q[0];
  assign group_member = queue_member_q[0];

  // ==========================================================================
  // Index write slots
  // ==========================================================================
  // A write enters only in a cycle with req_ready low, so no request can
  // transfer at the same edge, and only at an unheld edge.
  logic inject;

  assign inject         = cfg_idx_valid & ~req_ready_q & ~stall & rst_n;
  assign cfg_idx_accept = inject;

  // ==========================================================================
  // Ready for the next cycle
  // ==========================================================================
  // Any network can be placed while a free lane is left for it, because a
  // new group can always be opened on that lane. The request in E0 and one
  // accepted now each still need a lane of their own.
  logic [2:0] free_count;
  logic [2:0] lanes_needed;
  logic       write_waiting;
  logic       ready_next;

  always_comb begin
    free_count = '0;
    for (int lane = 0; lane < LANES; lane++)
      free_count = free_count + 3'(free_lanes[lane]);
  end

  assign lanes_needed  = 3'd1 + 3'(slot_valid) + 3'(accept);
  assign write_waiting = cfg_idx_valid & ~inject;
  assign ready_next    = (free_count >= lanes_needed) & ~cfg_stop & ~write_waiting & ~stall_next & rst_n;

  always_ff @(posedge clk) begin
    req_ready_q <= ready_next;
  end

  // ==========================================================================
  // Outstanding requests
  // ==========================================================================
  // A request counts from the edge that moves it out of E0 to its return
  // beat, which keeps the counter off the request input. Drained also needs
  // E0 empty and req_ready low, so that no request can transfer at the edge.
  logic [OUTSTANDING_BITS-1:0] outstanding_next;

  assign outstanding_next = outstanding_q + OUTSTANDING_BITS'(slot_valid) - OUTSTANDING_BITS'(ret_beat);
  assign drained          = (outstanding_q == '0) & ~slot_valid & ~req_ready_q;

  // ==========================================================================
  // Control registers
  // ==========================================================================
  // Every change happens at an unheld edge. The lanes hold land_free
  // during a stall as well.
  logic state_en;
  logic state_clk;

  assign state_en = ~stall | ~rst_n;

  ntd_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_en),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      reserved_q    <= '0;
      land_free_q   <= '0;
      land_load_q   <= '0;
      outstanding_q <= '0;
      queue_valid_q <= '0;
      slot_valid    <= 1'b0;
      slot_write    <= 1'b0;
      for (int g = 0; g < QUEUE_DEPTH; g++) begin
        queue_net_q[g]    <= '0;
        queue_member_q[g] <= '0;
      end
    end else begin
      reserved_q    <= (reserved_q & ~land_load_q) | (place ? lane_select : '0);
      land_free_q   <= land_free;
      land_load_q   <= land_load;
      outstanding_q <= outstanding_next;
      queue_valid_q <= queue_valid_next;
      slot_valid    <= accept;
      slot_write    <= inject;
      for (int g = 0; g < QUEUE_DEPTH; g++) begin
        queue_net_q[g]    <= queue_net_next[g];
        queue_member_q[g] <= queue_member_next[g];
      end
    end
  end

  // ==========================================================================
  // Request slot payload
  // ==========================================================================
  logic request_en;
  logic request_clk;

  assign request_en = accept;

  ntd_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_en),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    slot_coord <= req_data[63:0];
    slot_tag   <= req_data[71:64];
    slot_net_q <= req_data[74:72];
  end

  // ==========================================================================
  // Index write slot payload
  // ==========================================================================
  logic index_write_en;
  logic index_write_clk;

  assign index_write_en = inject;

  ntd_clock_gate u_index_write_gate (
    .clk         (clk),
    .enable      (index_write_en),
    .test_enable (scan_en),
    .gated_clk   (index_write_clk)
  );

  always_ff @(posedge index_write_clk) begin
    slot_wr_sram <= cfg_idx_sram;
    slot_wr_addr <= cfg_idx_addr;
    slot_wr_data <= cfg_idx_data;
  end

endmodule
