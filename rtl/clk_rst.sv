// ============================================================================
// clk_rst.sv
// Reset synchronizers and transmit clock offsets
// ============================================================================

module clk_rst (
  input  logic core_clk,
  input  logic rx_clk,
  input  logic tx_ref_clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic rx_rst_n,
  output logic tx_rst_n,
  output logic core_ready_rx,
  output logic core_ready_tx,
  output logic tx_clk_out,
  output logic tx_ready_clk
);

  // Stage counts of the transmit clock offsets. One sg13g2_dlygate4sd3_1 in
  // a chain of its own kind is about 0.60 ns at slow (1.08 V, 125 C) and
  // 0.26 ns at fast (1.32 V, -40 C) in the kit Liberty, 5 fF at the end.
  //   line              stages  slow     fast     allowed
  //   forwarded clock   4       2.41 ns  1.03 ns  1.1 ns slow to 3.6 ns fast
  //   tx_ready capture  3       1.81 ns  0.76 ns  0.85 ns slow to 1.55 ns fast
  // The tx_ready line follows the forwarded clock line, so its offset to the
  // forwarded clock is its own delay alone.
  localparam int TX_CLOCK_STAGES = 4;
  localparam int TX_READY_STAGES = 3;

  // Domain resets
  reset_synchronizer u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  reset_synchronizer u_rx_reset (
    .clk        (rx_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rx_rst_n)
  );

  reset_synchronizer_three_stage u_tx_reset (
    .clk        (tx_ref_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (tx_rst_n)
  );

  // Core out of reset, seen from the link domains
  synchronizer #(.WIDTH(1)) u_core_ready_rx_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (core_rst_n),
    .q     (core_ready_rx)
  );

  synchronizer #(.WIDTH(1)) u_core_ready_tx_sync (
    .clk   (tx_ref_clk),
    .rst_n (tx_rst_n),
    .d     (core_rst_n),
    .q     (core_ready_tx)
  );

  // Transmit clock offsets
  delay_line #(.STAGES(TX_CLOCK_STAGES)) u_tx_clock_delay (
    .in  (tx_ref_clk),
    .out (tx_clk_out)
  );

  delay_line #(.STAGES(TX_READY_STAGES)) u_tx_ready_delay (
    .in  (tx_clk_out),
    .out (tx_ready_clk)
  );

endmodule
