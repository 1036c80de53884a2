// ============================================================================
// reset_synchronizer_three_stage.sv
// Asynchronous assert, release at the third edge
// ============================================================================

module reset_synchronizer_three_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Every stage is cleared by the pin reset at once, so the domain is in
  // reset while rst_n is low, with its clock running or stopped
  sg13g2_dfrbp_1 u_stage1 (
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (rst_n),
    .Q       (stage1),
    .Q_N     ()
  );

  sg13g2_dfrbp_1 u_stage2 (
    .CLK     (clk),
    .D       (stage1),
    .RESET_B (rst_n),
    .Q       (stage2),
    .Q_N     ()
  );

  sg13g2_dfrbp_1 u_stage3 (
    .CLK     (clk),
    .D       (stage2),
    .RESET_B (rst_n),
    .Q       (stage3),
    .Q_N     ()
  );

  // Scan shift takes the pin reset directly
  sg13g2_mux2_1 u_bypass (
    .A0 (stage3),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_sync)
  );

endmodule
