// ============================================================================
// ntd_window_monitor.sv : times of the workload's sustained window
// ============================================================================
// Bound into the design beside the workload run. It prints the time of the
// last fill beat ahead of the first request, the first accepted request and
// the last result, for the power window of sign-off.
module ntd_window_monitor (
  input logic clk_core,
  input logic clk_fill,
  input logic req_valid,
  input logic req_ready,
  input logic ret_valid,
  input logic ret_ready,
  input logic fill_tvalid,
  input logic fill_tready
);

  realtime last_beat_ns    = -1.0;
  realtime config_end_ns   = -1.0;
  realtime first_accept_ns = -1.0;
  realtime last_result_ns  = -1.0;
  int      results         = 0;
  int      beats           = 0;

  // Fill beats
  always @(posedge clk_fill) begin
    if (fill_tvalid === 1'b1 && fill_tready === 1'b1) begin
      beats++;
      last_beat_ns = $realtime;
    end
  end

  // Requests and results
  always @(posedge clk_core) begin
    if (req_valid === 1'b1 && req_ready === 1'b1 && first_accept_ns < 0.0) begin
      first_accept_ns = $realtime;
      config_end_ns   = last_beat_ns;
    end
    if (ret_valid === 1'b1 && ret_ready === 1'b1) begin
      results++;
      last_result_ns = $realtime;
    end
  end

  final begin
    $display("WINDOW config_end_ns %0.3f", config_end_ns);
    $display("WINDOW first_accept_ns %0.3f", first_accept_ns);
    $display("WINDOW last_result_ns %0.3f", last_result_ns);
    $display("WINDOW results %0d", results);
    $display("WINDOW fill_beats %0d", beats);
  end

endmodule

bind ntd ntd_window_monitor u_window_monitor (.*);
