// ============================================================================
// ntd_bank_reset_tb.sv : codebook write cut by a core reset
// ============================================================================
module ntd_bank_reset_tb;

  import ntd_pkg::*;

  localparam real CORE_PERIOD  = 0.68;
  localparam real FILL_PERIOD  = 1.25;
  localparam int  RESET_CYCLES = 12;
  localparam real WATCHDOG_NS  = 20000.0;

  localparam logic [63:0] OLD_WORD = 64'h0000_0000_4030_2010;
  localparam logic [63:0] NEW_WORD = 64'h0000_0000_7870_6050;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================
  logic                 clk_core    = 1'b0;
  logic                 clk_fill    = 1'b0;
  logic                 rst_core_n  = 1'b1;
  logic                 rst_fill_n  = 1'b1;
  logic                 scan_en     = 1'b0;
  logic [7:0]           scan_in     = '0;
  logic [7:0]           scan_out;
  logic                 req_valid   = 1'b0;
  logic                 req_ready;
  logic [REQ_BITS-1:0]  req_data    = 'x;
  logic                 ret_valid;
  logic                 ret_ready   = 1'b1;
  logic [RET_BITS-1:0]  ret_data;
  logic                 fill_tvalid = 1'b0;
  logic                 fill_tready;
  logic [FILL_BITS-1:0] fill_tdata  = 'x;
  logic                 fill_tlast  = 1'bx;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(FILL_PERIOD / 2) clk_fill = ~clk_fill;

  ntd dut (.*);

  int core_cycle = 0;

  always @(posedge clk_core)
    core_cycle++;

  // ==========================================================================
  // Fill stream
  // ==========================================================================
  typedef struct {
    logic [FILL_BITS-1:0] data;
    bit                   last;
  } beat_t;

  beat_t fill_queue [$];

  function automatic void add_packet(int kind, int target, int start, logic [FILL_BITS-1:0] words [$]);
    beat_t header;
    header.data        = '0;
    header.data[3:0]   = 4'(kind);
    header.data[7:4]   = 4'(target);
    header.data[15:8]  = 8'(start);
    header.data[24:16] = 9'(words.size());
    header.last        = (words.size() == 0);
    fill_queue.push_back(header);
    foreach (words[i]) begin
      beat_t payload;
      payload.data = words[i];
      payload.last = (i == words.size() - 1);
      fill_queue.push_back(payload);
    end
  endfunction

  // Hidden neuron n passes feature n, and output m passes hidden value m
  function automatic void add_network();
    logic [FILL_BITS-1:0] weights [$];
    logic [FILL_BITS-1:0] biases  [$];
    for (int row = 0; row < 20; row++) begin
      logic [FILL_BITS-1:0] word = '0;
      word[8 * (row % 16) +: 8] = 8'd1;
      weights.push_back(word);
      biases.push_back('0);
    end
    add_packet(3, 0, 0, weights);
    add_packet(4, 0, 0, biases);
  endfunction

  function automatic void add_word(int kind, int target, logic [63:0] value);
    logic [FILL_BITS-1:0] words [$];
    words.push_back(FILL_BITS'(value));
    add_packet(kind, target, 0, words);
  endfunction

  bit      fill_moved = 1'b0;
  realtime last_payload_time;

  always @(posedge clk_fill) begin
    fill_moved = fill_tvalid && fill_tready === 1'b1;
    if (fill_moved && fill_tlast)
      last_payload_time = $realtime;
  end

  always @(negedge clk_fill) begin
    if (fill_moved) begin
      void'(fill_queue.pop_front());
      fill_moved = 1'b0;
    end
    if (fill_queue.size() > 0) begin
      fill_tvalid <= 1'b1;
      fill_tdata  <= fill_queue[0].data;
      fill_tlast  <= fill_queue[0].last;
    end else begin
      fill_tvalid <= 1'b0;
      fill_tdata  <= 'x;
      fill_tlast  <= 1'bx;
    end
  end

  // ==========================================================================
  // Requests and results
  // ==========================================================================
  logic [RET_BITS-1:0] result;
  int                  result_cycle;

  task automatic request(logic [7:0] tag);
    @(negedge clk_core);
    req_valid <= 1'b1;
    req_data  <= {21'd0, 3'd0, tag, 64'd0};
    do
      @(posedge clk_core);
    while (req_ready !== 1'b1);
    $display("%0.2f ns request with tag %h accepted at core edge %0d", $realtime, tag, core_cycle);
    @(negedge clk_core);
    req_valid <= 1'b0;
    req_data  <= 'x;
    do
      @(posedge clk_core);
    while (ret_valid !== 1'b1);
    result       = ret_data;
    result_cycle = core_cycle;
    $display("%0.2f ns result %h at core edge %0d", $realtime, result, result_cycle);
  endtask

  // Coordinates of 0 put all of w0 on the corner that reads entry 0
  function automatic logic [31:0] expected(logic [63:0] word);
    logic [31:0] colour;
    for (int m = 0; m < 4; m++) begin
      int sum      = 254 * int'(word[8 * m +: 8]);
      int quotient = sum >>> 8;
      int rest     = sum - quotient * 256;
      if (rest > 128 || (rest == 128 && quotient % 2 == 1))
        quotient++;
      colour[8 * m +: 8] = 8'(quotient);
    end
    return colour;
  endfunction

  task automatic core_cycles_wait(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic fill_drained();
    while (fill_queue.size() > 0)
      @(negedge clk_fill);
    core_cycles_wait(40);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [RET_BITS-1:0] first_result;
  logic [RET_BITS-1:0] second_result;
  int                  reset_cycle;

  initial begin
    // Both resets from the unknown start
    #0.1;
    rst_core_n = 1'b0;
    rst_fill_n = 1'b0;
    core_cycles_wait(RESET_CYCLES);
    rst_core_n = 1'b1;
    rst_fill_n = 1'b1;
    core_cycles_wait(10);

    // Network, indices and the old codebook words
    add_network();
    for (int sram = 0; sram < 8; sram++)
      add_word(1, sram, '0);
    add_word(2, 0, OLD_WORD);
    add_word(2, 4, '0);
    fill_drained();

    request(8'h11);
    first_result = result;

    // The core reset falls in the cycle after the codebook payload beat is
    // applied, before the bank edge that would write it
    add_word(2, 0, NEW_WORD);
    @(posedge dut.cfg_cb_write);
    #(CORE_PERIOD / 4);
    rst_core_n  = 1'b0;
    reset_cycle = core_cycle;
    $display("%0.2f ns codebook payload beat taken at the fill port at %0.2f ns", $realtime, last_payload_time);
    $display("%0.2f ns core reset asserted after core edge %0d, write pending to bank %0d address %0d",
             $realtime, reset_cycle, dut.cfg_cb_sram, dut.cfg_cb_addr);
    core_cycles_wait(RESET_CYCLES);
    rst_core_n = 1'b1;
    $display("%0.2f ns core reset released at core edge %0d", $realtime, core_cycle);

    request(8'h22);
    second_result = result;

    $display("old word gives %h, new word gives %h", expected(OLD_WORD), expected(NEW_WORD));
    if (first_result[39:32] !== 8'h11 || first_result[31:0] !== expected(OLD_WORD))
      $display("CASE ERROR first result %h, not the old word", first_result);
    else if (second_result[39:32] !== 8'h22)
      $display("CASE ERROR second result %h has the wrong tag", second_result);
    else if (second_result[31:0] === expected(OLD_WORD))
      $display("CASE OLD second result %h from the old word", second_result);
    else if (second_result[31:0] === expected(NEW_WORD))
      $display("CASE NEW second result %h from the new word", second_result);
    else
      $display("CASE ERROR second result %h from neither word", second_result);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("CASE ERROR watchdog, no end after %0.0f ns", WATCHDOG_NS);
    $fatal(1, "watchdog");
  end

endmodule
