// ============================================================================
// tx_link.sv
// Transmit FIFO, output registers and ready capture
// ============================================================================

module tx_link (
  input  logic        scan_en,

  // Core clock domain
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fifo_write,
  input  logic [16:0] fifo_data,
  output logic [5:0]  fifo_free,

  // Transmit clock domain
  input  logic        tx_ref_clk,
  input  logic        tx_rst_n,
  input  logic        tx_ready_clk,
  input  logic        core_ready_tx,
  output logic [15:0] tx_data,
  output logic        tx_valid,
  output logic        tx_sol,
  input  logic        tx_ready
);

  logic        fifo_valid;
  logic [16:0] fifo_head;
  logic        send;

  async_fifo #(.WIDTH(17), .DEPTH(32)) u_fifo (
    .scan_en      (scan_en),
    .write_clk    (core_clk),
    .write_rst_n  (core_rst_n),
    .write_enable (fifo_write),
    .write_data   (fifo_data),
    .write_free   (fifo_free),
    .read_clk     (tx_ref_clk),
    .read_rst_n   (tx_rst_n),
    .read_enable  (send),
    .read_valid   (fifo_valid),
    .read_data    (fifo_head)
  );

  // --------------------------------------------------------------------------
  // Ready capture
  // --------------------------------------------------------------------------

  // tx_ready is timed against the forwarded clock, so its first register runs
  // on the delayed tx_ready_clk branch and the second on tx_ref_clk. The first
  // has no reset, because its clock is too late for the reset's removal check
  // and the second register holds the reset value meanwhile.
  logic ready_capture;
  logic ready_core;

  always_ff @(posedge tx_ready_clk) begin
    ready_capture <= tx_ready;
  end

  always_ff @(posedge tx_ref_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      ready_core <= 1'b0;
    end else begin
      ready_core <= ready_capture;
    end
  end

  // --------------------------------------------------------------------------
  // Send stage and output registers
  // --------------------------------------------------------------------------

  logic        send_valid;
  logic        send_sol;
  logic [15:0] send_data;

  assign send = fifo_valid & ready_core & core_ready_tx;

  always_ff @(posedge tx_ref_clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= send;
    end
  end

  // send_sol is the word's start-of-line bit while a word is sent and 0
  // otherwise. It changes only at rising edges, and tx_rst_n does not clear
  // it: a reset that meets the falling edge launching a header word may
  // leave tx_valid either way, but never changes tx_sol's input.
  always_ff @(posedge tx_ref_clk) begin
    send_sol <= send & fifo_head[16];
    if (send) begin
      send_data <= fifo_head[15:0];
    end
  end

  // Launched on the falling edge beside the pads, with no reset of their own
  // because a clear at once would move tx_valid into the receiver's sampling
  // window. tx_rst_n clears send_valid as soon as rst_n falls, and tx_valid
  // follows at the next falling edge. tx_sol and tx_data take only registers
  // that change at rising edges, so a word that leaves is whole. They are
  // undefined from power-on until the first falling edge of tx_ref_clk.
  always_ff @(negedge tx_ref_clk) begin
    tx_valid <= send_valid;
    tx_sol   <= send_sol;
    tx_data  <= send_data;
  end

endmodule
