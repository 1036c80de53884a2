// ============================================================================
// echo_lines.svh
// Receive stream of echo lines and its sender, for the benches in tests/xsim
// ============================================================================
// Included inside a bench module that declares LINES, BINS and PHASE, the
// chip's receive pins (rx_clk, rx_ready, rx_valid, rx_sol, rx_data) and
// rst_n. It loads the gap-pattern table and the weights so that every
// output line repeats its echo line, and gives the bench STREAM_WORDS,
// OUTPUT_WORDS, stream, expected and the count of words sent, sent.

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

  // A word is presented only after an edge with rx_ready high, which the
  // chip's four words of room cover.
  int sent = 0;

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
