// ============================================================================
// async_fifo.sv
// Dual-clock FIFO with Gray-coded pointers
// ============================================================================

module async_fifo #(
  parameter int WIDTH = 17,
  parameter int DEPTH = 32
) (
  input  logic                       scan_en,

  // Write side
  input  logic                       write_clk,
  input  logic                       write_rst_n,
  input  logic                       write_enable,
  input  logic [WIDTH-1:0]           write_data,
  output logic [$clog2(DEPTH):0]     write_free,

  // Read side
  input  logic                       read_clk,
  input  logic                       read_rst_n,
  input  logic                       read_enable,
  output logic                       read_valid,
  output logic [WIDTH-1:0]           read_data
);

  localparam int ADDR = $clog2(DEPTH);

  function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR:0] from_gray(input logic [ADDR:0] value);
    logic [ADDR:0] result;
    result[ADDR] = value[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [ADDR:0] write_bin;
  logic [ADDR:0] write_gray;
  logic [ADDR:0] write_gray_sync;
  logic [ADDR:0] read_bin;
  logic [ADDR:0] read_gray;
  logic [ADDR:0] read_gray_sync;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic          write_accept;
  logic [ADDR:0] write_bin_next;
  logic [ADDR:0] read_bin_seen;

  assign write_accept   = write_enable & (write_free != '0);
  assign write_bin_next = write_bin + {{ADDR{1'b0}}, write_accept};
  assign read_bin_seen  = from_gray(read_gray_sync);

  // The free count includes this cycle's write and uses the synchronized
  // read pointer, so it can only understate the room. Both sides are
  // cleared by rst_n at once, because a stale read pointer at a multiple of
  // twice the depth reads as an empty FIFO.
  logic [ADDR:0] write_used;

  assign write_used = write_bin_next - read_bin_seen;
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
      write_free <= DEPTH[ADDR:0];
    end else begin
      write_bin  <= write_bin_next;
      write_gray <= to_gray(write_bin_next);
      write_free <= (write_used > DEPTH[ADDR:0]) ? '0 : DEPTH[ADDR:0] - write_used;
    end
  end

  synchronizer #(.WIDTH(ADDR + 1)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // --------------------------------------------------------------------------
  // Storage, one clock gate per entry
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_accept && (write_bin[ADDR-1:0] == i[ADDR-1:0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign storage[i] = value;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic          read_accept;
  logic [ADDR:0] read_bin_next;

  assign read_valid    = (read_gray != write_gray_sync);
  assign read_data     = storage[read_bin[ADDR-1:0]];
  assign read_accept   = read_enable & read_valid;
  assign read_bin_next = read_bin + {{ADDR{1'b0}}, read_accept};

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else begin
      read_bin  <= read_bin_next;
      read_gray <= to_gray(read_bin_next);
    end
  end

  synchronizer #(.WIDTH(ADDR + 1)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

endmodule
