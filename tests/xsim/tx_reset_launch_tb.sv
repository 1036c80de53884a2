// ============================================================================
// tx_reset_launch_tb.sv
// Four-state check of a reset that meets the launch of a header word
// ============================================================================

`timescale 1ns/1ps

module tx_reset_launch_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real CORE_PERIOD = 8.51;
  localparam real RX_PERIOD   = 10.0;
  localparam real TX_PERIOD   = 10.0;
  localparam real RX_OFFSET   = 1.3;
  localparam real TX_OFFSET   = 3.7;
  localparam real RESET_NS    = 200.0;
  localparam real HOLD_NS     = 100.0;
  localparam real LIMIT_NS    = 100000.0;
  localparam int  LINES       = 12;
  localparam int  BINS        = 4;
  localparam int  PHASE       = 6;
  localparam int  TAPS        = 8;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        rx_clk     = 1'b0;
  logic        tx_ref_clk = 1'b0;
  logic        rst_n;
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

  // As in taps_tb.sv, every output line repeats its echo line, and the lines
  // leave back to back once the tap array is full
  `include "echo_lines.svh"

  // ==========================================================================
  // Reset at the launch of a header word
  // ==========================================================================

  // After each rising edge of tx_ref_clk the send stage is read. The first
  // time it holds a header word (send_valid 1, start-of-line 1) right after
  // the last word of a line (send_valid 1, start-of-line 0 at the edge
  // before), rst_n falls 1 ps before the falling edge that launches it. A
  // reset inside that edge's setup and hold window leaves send_valid
  // unknown at the edge in silicon, which zero-delay simulation cannot show,
  // so send_valid is set unknown together with rst_n, by assignment, since
  // Icarus's $deposit turns an unknown into 0. The transmit reset
  // synchronizer then clears it 100 ps later through the kit's cells.
  bit          armed     = 1'b1;
  bit          fired     = 1'b0;
  bit          last_word = 1'b0;
  int          fire_line = -1;
  real         fire_time = 0.0;
  logic [15:0] launched;

  always @(posedge tx_ref_clk) begin
    bit word_then;
    bit header_now;
    #0.5;
    word_then  = last_word;
    header_now = (dut.u_core.u_tx_link.send_valid === 1'b1) && (dut.u_core.u_tx_link.send_sol === 1'b1)
                 && (dut.u_core.u_tx_link.send_data[15:12] === 4'hA);
    last_word  = (dut.u_core.u_tx_link.send_valid === 1'b1) && (dut.u_core.u_tx_link.send_sol === 1'b0);
    if (armed && rst_n && header_now && word_then) begin
      armed     = 1'b0;
      launched  = dut.u_core.u_tx_link.send_data;
      #(TX_PERIOD / 2.0 - 0.5 - 0.001);
      fired     = 1'b1;
      fire_time = $realtime;
      rst_n     = 1'b0;
      dut.u_core.u_tx_link.send_valid = 1'bx;
    end
  end

  // ==========================================================================
  // Transmit checker
  // ==========================================================================

  // From the release of the power-on reset, every word before the reset
  // must be its line's word, and every word that may leave (tx_valid not
  // 0) must carry a known tx_sol. The header
  // word launched at the reset's edge may leave or not, but if it may
  // leave, tx_sol must be 1 and tx_data its header: the line before it had
  // ended, and a low tx_sol would add the header to that line.
  int  received      = 0;
  int  errors        = 0;
  int  launch_checks = 0;
  bit  released      = 1'b0;

  always @(posedge rst_n) released = 1'b1;

  always @(posedge tx_clk) begin
    if (released && tx_valid !== 1'b0 && tx_sol !== 1'b0 && tx_sol !== 1'b1) begin
      errors++;
      if (errors <= 12)
        $display("FAIL: tx_valid %b with tx_sol %b, tx_data %h at %0.3f ns", tx_valid, tx_sol, tx_data, $realtime);
    end
    if (!fired && rst_n && tx_valid !== 1'b0) begin
      if (tx_valid !== 1'b1 || received >= OUTPUT_WORDS || {tx_sol, tx_data} !== expected[received]) begin
        errors++;
        if (errors <= 12)
          $display("FAIL: before the reset, output word %0d: got %b %b_%h, expected 1 %05h", received, tx_valid,
                   tx_sol, tx_data, (received < OUTPUT_WORDS) ? expected[received] : 17'h0);
      end
      received++;
    end else if (fired && tx_valid !== 1'b0 && tx_data === launched) begin
      launch_checks++;
      if (tx_sol !== 1'b1) begin
        errors++;
        $display("FAIL: header word %h launched at the reset's edge leaves with tx_valid %b and tx_sol %b (%0.3f ns)",
                 tx_data, tx_valid, tx_sol, $realtime);
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    wait (fired || $realtime > LIMIT_NS);
    if (!fired) begin
      $display("FAIL: no header word followed the last word of a line in the send stage");
      $fatal(1);
    end
    #(HOLD_NS);
    $display("reset at %0.3f ns, 1 ps before the falling edge that launches header %h of output line %0d",
             fire_time, launched, received / (3 + BINS));
    $display("%0d output words before the reset, %0d tx_clk edges at which the header word may leave",
             received, launch_checks);
    if (received % (3 + BINS) != 0 || received == 0) begin
      $display("FAIL: %0d words before the reset do not end a whole line", received);
      errors++;
    end
    if (launch_checks == 0) begin
      $display("FAIL: the header word launched at the reset's edge was never seen at the pins");
      errors++;
    end
    if (errors != 0) begin
      $display("FAIL: %0d transmit words broke the framing", errors);
      $fatal(1);
    end
    $display("PASS: the header word launched at the reset's edge leaves whole or not at all");
    $finish;
  end

endmodule
