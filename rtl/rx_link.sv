// ============================================================================
// rx_link.sv
// Receive input stage, FIFO and ready generation
// ============================================================================

module rx_link (
  input  logic        scan_en,

  // Receive clock domain
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        core_ready_rx,
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_sol,
  output logic        rx_ready,

  // Core clock domain
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        word_valid,
  output logic        word_sol,
  output logic [15:0] word_data,
  input  logic        word_take,
  output logic        lost_word
);

  // Room kept for the words a sender may still present after rx_ready falls
  localparam int READY_ROOM = 8;

  logic [5:0]  write_free;
  logic        fifo_valid;
  logic [16:0] fifo_data;
  logic        fifo_read;

  // --------------------------------------------------------------------------
  // Receive side
  // --------------------------------------------------------------------------

  logic        input_valid;
  logic        input_sol;
  logic [15:0] input_data;
  logic        ready_seen;
  logic        ready_state;
  logic        lost_toggle;
  logic        ready_next;

  assign ready_next = core_ready_rx & (write_free > 6'(READY_ROOM));

  // Words count only once rx_ready has been high since the reset.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      input_valid <= 1'b0;
      ready_seen  <= 1'b0;
      ready_state <= 1'b0;
      lost_toggle <= 1'b0;
    end else begin
      input_valid <= rx_valid & (ready_state | ready_seen);
      ready_seen  <= ready_seen | ready_state;
      ready_state <= ready_next;
      lost_toggle <= lost_toggle ^ (input_valid & (write_free == '0));
    end
  end

  // rx_ready has only 4.7 ns from the clock pin to its own pin, so the pad is
  // driven by a copy of the ready register that drives nothing else and is
  // placed beside the pad. The copy is a kit cell, because synthesis merges
  // equal registers.
  sg13g2_dfrbpq_2 u_ready_pin (
    .CLK     (rx_clk),
    .D       (ready_next),
    .RESET_B (rx_rst_n),
    .Q       (rx_ready)
  );

  always_ff @(posedge rx_clk) begin
    input_sol  <= rx_sol;
    input_data <= rx_data;
  end

  async_fifo #(.WIDTH(17), .DEPTH(32)) u_fifo (
    .scan_en      (scan_en),
    .write_clk    (rx_clk),
    .write_rst_n  (rx_rst_n),
    .write_enable (input_valid),
    .write_data   ({input_sol, input_data}),
    .write_free   (write_free),
    .read_clk     (core_clk),
    .read_rst_n   (core_rst_n),
    .read_enable  (fifo_read),
    .read_valid   (fifo_valid),
    .read_data    (fifo_data)
  );

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  // Head word register
  assign fifo_read = fifo_valid & (~word_valid | word_take);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= fifo_valid | (word_valid & ~word_take);
    end
  end

  always_ff @(posedge core_clk) begin
    if (fifo_read) begin
      {word_sol, word_data} <= fifo_data;
    end
  end

  // Lost word toggle
  logic lost_sync;
  logic lost_seen;

  synchronizer #(.WIDTH(1)) u_lost_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (lost_toggle),
    .q     (lost_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lost_seen <= 1'b0;
    end else begin
      lost_seen <= lost_sync;
    end
  end

  assign lost_word = lost_sync ^ lost_seen;

endmodule
