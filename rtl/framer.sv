// ============================================================================
// framer.sv
// Output line headers and the transmit FIFO write port
// ============================================================================

module framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bin_valid,
  input  logic        bin_header,
  input  logic [1:0]  bin_index,
  input  logic [10:0] newest_length_m1,
  input  logic [4:0]  newest_phase,
  input  logic [9:0]  newest_block_index,
  input  logic        newest_block_first,
  input  logic        gap_miss_flag,
  input  logic [11:0] reading_value,
  input  logic        reading_channel,
  input  logic        reading_present,
  input  logic [15:0] sample,
  output logic        fifo_write,
  output logic [16:0] fifo_data
);

  localparam int DELAY    = 6;
  localparam int HANDOVER = 4;

  localparam logic [3:0] OUTPUT_TYPE = 4'hA;

  // ==========================================================================
  // Header fields
  // ==========================================================================

  // Taken when the first header slot leaves the gap-pattern unit. The miss
  // flag then holds every miss of earlier windows and none of this one.
  logic [10:0] length_m1;
  logic [4:0]  phase;
  logic [9:0]  block_index;
  logic        block_first;
  logic        miss_flag;
  logic [11:0] reading;
  logic        channel;
  logic        present;

  always_ff @(posedge clk) begin
    if (bin_valid && bin_header && bin_index == 2'd0) begin
      length_m1   <= newest_length_m1;
      phase       <= newest_phase;
      block_index <= newest_block_index;
      block_first <= newest_block_first;
      miss_flag   <= gap_miss_flag;
      reading     <= reading_value;
      channel     <= reading_channel;
      present     <= reading_present;
    end
  end

  // ==========================================================================
  // Slot delay to the FIFO write
  // ==========================================================================

  logic       valid_stage  [1:DELAY];
  logic       header_stage [1:DELAY];
  logic [1:0] index_stage  [1:DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= DELAY; stage++) begin
        valid_stage[stage]  <= 1'b0;
        header_stage[stage] <= 1'b0;
        index_stage[stage]  <= '0;
      end
    end else begin
      valid_stage[1]  <= bin_valid;
      header_stage[1] <= bin_header;
      index_stage[1]  <= bin_index;
      for (int stage = 2; stage <= DELAY; stage++) begin
        valid_stage[stage]  <= valid_stage[stage - 1];
        header_stage[stage] <= header_stage[stage - 1];
        index_stage[stage]  <= index_stage[stage - 1];
      end
    end
  end

  // Windows can follow four cycles apart, less than the slot delay, so the
  // fields move to a second set halfway, before the next window takes them
  logic [10:0] word_length_m1;
  logic [4:0]  word_phase;
  logic [9:0]  word_block_index;
  logic        word_block_first;
  logic        word_miss_flag;
  logic [11:0] word_reading;
  logic        word_channel;
  logic        word_present;

  always_ff @(posedge clk) begin
    if (valid_stage[HANDOVER] && header_stage[HANDOVER] && index_stage[HANDOVER] == 2'd0) begin
      word_length_m1   <= length_m1;
      word_phase       <= phase;
      word_block_index <= block_index;
      word_block_first <= block_first;
      word_miss_flag   <= miss_flag;
      word_reading     <= reading;
      word_channel     <= channel;
      word_present     <= present;
    end
  end

  // ==========================================================================
  // FIFO write
  // ==========================================================================

  logic [15:0] header_word;
  logic        header_slot;
  logic        start_of_line;
  logic [15:0] header_data;

  always_comb begin
    case (index_stage[DELAY])
      2'd0:    header_word = {OUTPUT_TYPE, word_block_first, word_length_m1};
      2'd1:    header_word = {word_miss_flag, word_phase, word_block_index};
      default: header_word = {word_channel, word_present, 2'b00, word_reading};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write    <= 1'b0;
      header_slot   <= 1'b0;
      start_of_line <= 1'b0;
    end else begin
      fifo_write    <= valid_stage[DELAY];
      header_slot   <= header_stage[DELAY];
      start_of_line <= valid_stage[DELAY] & header_stage[DELAY] & (index_stage[DELAY] == 2'd0);
    end
  end

  always_ff @(posedge clk)
    header_data <= header_word;

  assign fifo_data = {start_of_line, header_slot ? header_data : sample};

endmodule
