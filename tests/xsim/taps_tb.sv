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
  // Stream and receive sender
  // ==========================================================================

  `include "echo_lines.svh"

  // ==========================================================================
  // Transmit checker
  // ==========================================================================

  int  received = 0;
  int  errors = 0;
  real last_word = 0.0;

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
