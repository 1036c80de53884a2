// ============================================================================
// tap_array.sv
// Weighted sum across the window taps, rounded to 8 bits
// ============================================================================

module tap_array #(
  parameter int TAPS = 8
) (
  input  logic         clk,
  input  logic [3:0]   bin_slot,
  input  logic [7:0]   bin_blind,
  input  logic         bin_miss,
  input  logic [143:0] slot_samples,
  input  logic [127:0] weights,
  output logic [15:0]  result
);

  localparam int SLOTS        = 9;
  localparam int PRODUCT_BITS = 24;
  localparam int SUM_BITS     = 27;
  localparam int FIRST_TAP    = 8 - TAPS;

  // Slot of tap k is (newest + 2 + k) mod 9, because tap k holds line w - 7 + k
  function automatic logic [3:0] tap_slot(input logic [3:0] newest, input int tap);
    logic [4:0] position;
    position = 5'(newest) + 5'(tap + 2);
    if (position >= 5'(SLOTS))
      position = position - 5'(SLOTS);
    return 4'(position);
  endfunction

  // ==========================================================================
  // Control delay to the operand stage
  // ==========================================================================

  logic [3:0] slot_stage [1:2];
  logic [7:0] blind_stage [1:3];
  logic       miss_stage [1:6];

  always_ff @(posedge clk) begin
    slot_stage[1]  <= bin_slot;
    slot_stage[2]  <= slot_stage[1];
    blind_stage[1] <= bin_blind;
    miss_stage[1]  <= bin_miss;
    for (int stage = 2; stage <= 3; stage++)
      blind_stage[stage] <= blind_stage[stage - 1];
    for (int stage = 2; stage <= 6; stage++)
      miss_stage[stage] <= miss_stage[stage - 1];
  end

  // ==========================================================================
  // Line-to-tap select and blind taps
  // ==========================================================================

  // With fewer than eight taps the array holds the newest lines, taps
  // FIRST_TAP to 7
  logic signed [7:0] operand_i [FIRST_TAP:7];
  logic signed [7:0] operand_q [FIRST_TAP:7];

  for (genvar tap = FIRST_TAP; tap < 8; tap++) begin : gen_operand
    logic [SLOTS-1:0] source;
    logic [15:0]      sample;

    // One-hot source slot, decoded a cycle early to keep the wide select shallow
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < SLOTS; slot++)
        source[slot] <= tap_slot(slot_stage[2], tap) == 4'(slot);
    end

    always_comb begin
      sample = '0;
      for (int slot = 0; slot < SLOTS; slot++)
        sample = sample | (slot_samples[16 * slot +: 16] & {16{source[slot]}});
    end

    always_ff @(posedge clk) begin
      if (blind_stage[3][tap]) begin
        operand_i[tap] <= '0;
        operand_q[tap] <= '0;
      end else begin
        operand_i[tap] <= sample[15:8];
        operand_q[tap] <= sample[7:0];
      end
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  logic signed [PRODUCT_BITS-1:0] product_i [FIRST_TAP:7];
  logic signed [PRODUCT_BITS-1:0] product_q [FIRST_TAP:7];

  for (genvar tap = FIRST_TAP; tap < 8; tap++) begin : gen_product
    logic signed [15:0] weight;

    assign weight = weights[16 * tap +: 16];

    always_ff @(posedge clk) begin
      product_i[tap] <= operand_i[tap] * weight;
      product_q[tap] <= operand_q[tap] * weight;
    end
  end

  // ==========================================================================
  // Adder trees
  // ==========================================================================

  logic signed [SUM_BITS-1:0] total_i;
  logic signed [SUM_BITS-1:0] total_q;
  logic signed [SUM_BITS-1:0] sum_i;
  logic signed [SUM_BITS-1:0] sum_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int tap = FIRST_TAP; tap < 8; tap++) begin
      total_i = total_i + SUM_BITS'(product_i[tap]);
      total_q = total_q + SUM_BITS'(product_q[tap]);
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================

  function automatic logic [7:0] round_saturate(input logic signed [SUM_BITS-1:0] sum);
    logic signed [SUM_BITS-15:0] rounded;
    rounded = (SUM_BITS-14)'((sum + SUM_BITS'(8192)) >>> 14);
    if (rounded > 127)
      return 8'h7f;
    else if (rounded < -128)
      return 8'h80;
    else
      return rounded[7:0];
  endfunction

  always_ff @(posedge clk) begin
    if (miss_stage[6])
      result <= '0;
    else
      result <= {round_saturate(sum_i), round_saturate(sum_q)};
  end

endmodule
