// ============================================================================
// tx_power_on_tb.sv
// Four-state check of the transmit pins from power-on
// ============================================================================

`timescale 1ns/1ps

module tx_power_on_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real CORE_PERIOD = 8.51;
  localparam real RX_PERIOD   = 10.0;
  localparam real TX_PERIOD   = 10.0;
  localparam real RX_OFFSET   = 1.3;
  localparam real TX_OFFSET   = 3.7;
  localparam real RESET_NS    = 200.0;
  localparam real RUN_NS      = 3000.0;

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
  // Power-up state
  // ==========================================================================

  // One legal power-up state in which the transmit domain would send at
  // once: its reset synchronizer released, tx_ready and the core seen ready,
  // a word in the send stage and on the pins, and the FIFO's synchronized
  // write pointer one ahead of its read pointer. Every other register
  // starts unknown. The kit's flip-flops hold their state in a primitive,
  // so those are set through the primitive's output net.
  initial begin
    $deposit(dut.u_core.u_clk_rst.u_tx_reset.u_stage2.int_fwire_IQ, 1'b1);
    $deposit(dut.u_core.u_clk_rst.u_tx_reset.u_stage3.int_fwire_IQ, 1'b1);
    $deposit(dut.u_core.u_clk_rst.u_core_ready_tx_sync.bit_sync[0].u_stage1.int_fwire_IQ, 1'b1);
    $deposit(dut.u_core.u_clk_rst.u_core_ready_tx_sync.bit_sync[0].u_stage2.int_fwire_IQ, 1'b1);
    $deposit(dut.u_core.u_tx_link.ready_core, 1'b1);
    $deposit(dut.u_core.u_tx_link.send_valid, 1'b1);
    $deposit(dut.u_core.u_tx_link.send_sol, 1'b1);
    $deposit(dut.u_core.u_tx_link.tx_valid, 1'b1);
    $deposit(dut.u_core.u_tx_link.tx_sol, 1'b1);
    $deposit(dut.u_core.u_tx_link.u_fifo.read_bin, 6'd0);
    $deposit(dut.u_core.u_tx_link.u_fifo.read_gray, 6'd0);
    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[0].u_stage1.int_fwire_IQ, 1'b1);
    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[0].u_stage2.int_fwire_IQ, 1'b1);
    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[1].u_stage1.int_fwire_IQ, 1'b0);
    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[1].u_stage2.int_fwire_IQ, 1'b0);
    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[2].u_stage1.int_fwire_IQ, 1'b0);
    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[2].u_stage2.int_fwire_IQ, 1'b0);
    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[3].u_stage1.int_fwire_IQ, 1'b0);
    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[3].u_stage2.int_fwire_IQ, 1'b0);
    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[4].u_stage1.int_fwire_IQ, 1'b0);
    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[4].u_stage2.int_fwire_IQ, 1'b0);
    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[5].u_stage1.int_fwire_IQ, 1'b0);
    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[5].u_stage2.int_fwire_IQ, 1'b0);

    // rst_n settles low just after the state, so that every asynchronous
    // reset sees its falling edge
    #0.001;
    rst_n = 1'b0;
  end

  // ==========================================================================
  // Transmit pins
  // ==========================================================================

  // The pins are undefined until the first falling edge of tx_ref_clk, so
  // the check starts at the first tx_clk rising edge after it. Nothing is
  // sent, so no word may leave at any edge from there, in reset or after.
  real first_fall = -1.0;
  int  edges = 0;
  int  early_words = 0;
  int  reset_words = 0;
  int  later_words = 0;
  bit  failed = 1'b0;

  always @(negedge tx_ref_clk) if (first_fall < 0.0) first_fall = $realtime;

  always @(posedge tx_clk) begin
    edges++;
    if (first_fall < 0.0) begin
      if (tx_valid !== 1'b0) early_words++;
    end else if (tx_valid !== 1'b0) begin
      if (rst_n === 1'b0) reset_words++;
      else later_words++;
      failed = 1'b1;
      if (reset_words + later_words <= 8)
        $display("FAIL: tx_valid %b tx_sol %b tx_data %h at tx_clk edge %0d (%0.3f ns), %s", tx_valid, tx_sol,
                 tx_data, edges, $realtime, (rst_n === 1'b0) ? "rst_n low since power-on" : "no word sent");
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    #(RUN_NS);
    $display("first falling edge of tx_ref_clk at %0.3f ns, %0d tx_clk edges before the check", first_fall,
             early_words);
    $display("words with rst_n low since power-on: %0d, after its release: %0d", reset_words, later_words);
    if (failed) begin
      $display("FAIL: a word left the transmit pins from the power-up state");
      $fatal(1);
    end
    $display("PASS: no word from the power-up state");
    $finish;
  end

endmodule
