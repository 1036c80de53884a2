// ============================================================================
// taps_tb.sv
// Tap array built with fewer than eight taps: output lines from the newest
// ============================================================================

`timescale 1ns/1ps

module taps_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real CORE_PERIOD = 8.51;
  localparam real RX_PERIOD   = 10.0;
  localparam real TX_PERIOD   = 10.0;
  localparam real RX_OFFSET   = 1.3;
  localparam real TX_OFFSET   = 3.7;
  localparam real RESET_NS    = 200.0;
  localparam real QUIET_NS    = 2000.0;
  localparam real LIMIT_NS    = 100000.0;
  localparam int  LINES       = 12;
  localparam int  BINS        = 4;
  localparam int  PHASE       = 6;

`ifdef GFR_TAPS
  defparam dut.u_core.TAPS = `GFR_TAPS;
  localparam int TAPS = `GFR_TAPS;
`else
  localparam int TAPS = 8;
`endif

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        rx_clk     = 1'b0;
  logic        tx_ref_clk = 1'b0;
  logic        rst_n      = 1'b0;
  logic [15:0] rx_data    = '0;
  logic        rx_valid   = 1'b0;
  logic        rx_sol     = 1'b0;
  logic        tx_ready   = 1'b1;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [3:0]  scan_in    = '0;
  wire         rx_ready;
  wire         tx_clk;
  wire  [15:0] tx_data;
  wire         tx_valid;
  wire         tx_sol;
  wire  [3:0]  scan_out;
  wire  [1:0]  status;

  gfr_chip dut (
    .core_clk   (core_clk),
    .rx_clk     (rx_clk),
    .tx_ref_clk (tx_ref_clk),
    .rst_n      (rst_n),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .rx_sol     (rx_sol),
    .rx_ready   (rx_ready),
    .tx_clk     (tx_clk),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_sol     (tx_sol),
    .tx_ready   (tx_ready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .status     (status)
  );

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(RX_OFFSET);
    forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
  end

  initial begin
    #(TX_OFFSET);
    forever #(TX_PERIOD / 2.0) tx_ref_clk = ~tx_ref_clk;
  end

  // ==========================================================================
  // Stream
  // ==========================================================================

  // Table entry i holds the mask of block index i, taps 0 to 6 - i out of
  // the block. Every weight set of the phase has 1.0 on tap 7 alone, so
  // output line j repeats echo line j bin for bin.
  localparam int STREAM_WORDS = 2 * 8 + 9 * 8 + LINES * (4 + BINS);
  localparam int OUTPUT_WORDS = LINES * (3 + BINS);

  logic [16:0] stream [STREAM_WORDS];
  logic [16:0] expected [OUTPUT_WORDS];

  initial begin
    int          word;
    int          output_word;
    logic [15:0] sample;
    word = 0;
    output_word = 0;
    for (int index = 0; index < 8; index++) begin
      stream[word++] = {1'b1, 4'h3, 8'h00, 4'(index)};
      stream[word++] = {1'b0, 7'd0, 1'b1, 8'((9'd1 << (7 - index)) - 9'd1)};
    end
    for (int pattern = 0; pattern < 8; pattern++) begin
      stream[word++] = {1'b1, 4'h4, 3'd0, 5'(PHASE), 4'(pattern)};
      for (int tap = 0; tap < 8; tap++) stream[word++] = {1'b0, (tap == 7) ? 16'h4000 : 16'h0000};
    end
    for (int line = 0; line < LINES; line++) begin
      stream[word++] = {1'b1, 4'h1, line == 0, 6'd0, 5'(PHASE)};
      stream[word++] = {1'b0, 5'd0, 11'(BINS - 1)};
      stream[word++] = 17'd0;
      stream[word++] = 17'd0;
      expected[output_word++] = {1'b1, 4'hA, line == 0, 11'(BINS - 1)};
      expected[output_word++] = {1'b0, 1'b0, 5'(PHASE), 10'(line)};
      expected[output_word++] = 17'd0;
      for (int b = 0; b < BINS; b++) begin
        sample = 16'($urandom);
        stream[word++] = {1'b0, sample};
        expected[output_word++] = {1'b0, sample};
      end
    end
  end

  // ==========================================================================
  // Receive sender and transmit checker
  // ==========================================================================

  // A word is presented only after an edge with rx_ready high, which the
  // chip's four words of room cover.
  int  sent = 0;
  int  received = 0;
  int  errors = 0;
  real last_word = 0.0;

  always @(posedge rx_clk) begin
    bit ready;
    ready = rx_ready;
    if (rx_valid === 1'b1) sent++;
    #2.0;
    if (rst_n && ready && sent < STREAM_WORDS) begin
      rx_valid = 1'b1;
      {rx_sol, rx_data} = stream[sent];
    end else begin
      rx_valid = 1'b0;
      rx_sol = 1'b0;
      rx_data = '0;
    end
  end

  always @(posedge tx_clk)
    if (rst_n && tx_valid !== 1'b0) begin
      last_word = $realtime;
      if (received >= OUTPUT_WORDS || {tx_sol, tx_data} !== expected[received]) begin
        errors++;
        if (errors <= 12)
          $display("FAIL: output line %0d word %0d: got %b_%h, expected %05h", received / (3 + BINS),
                   received % (3 + BINS), tx_sol, tx_data,
                   (received < OUTPUT_WORDS) ? expected[received] : 17'h0);
      end
      received++;
    end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    wait (sent >= STREAM_WORDS || $realtime > LIMIT_NS);
    while ($realtime - last_word < QUIET_NS && $realtime < LIMIT_NS) #100.0;
    $display("TAPS %0d: %0d receive words sent, %0d of %0d output words received", TAPS, sent, received,
             OUTPUT_WORDS);
    if (received != OUTPUT_WORDS) begin
      $display("FAIL: %0d output words received, %0d expected", received, OUTPUT_WORDS);
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL: TAPS %0d: %0d output words differ from their echo lines", TAPS, errors);
      $fatal(1);
    end
    $display("PASS: TAPS %0d: every output line repeats its echo line", TAPS);
    $finish;
  end

endmodule
