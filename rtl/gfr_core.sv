// ============================================================================
// gfr_core.sv
// Core logic of the GFR chip
// ============================================================================

module gfr_core #(
  parameter int TAPS = 8
) (
  input  logic        core_clk,
  input  logic        rx_clk,
  input  logic        tx_ref_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // Chains are stitched to these ports after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_sol,
  output logic        rx_ready,
  output logic        tx_clk,
  output logic [15:0] tx_data,
  output logic        tx_valid,
  output logic        tx_sol,
  input  logic        tx_ready,
  output logic [1:0]  status,
  output logic        monitor_rst_n,
  output logic        monitor_start,
  output logic        monitor_sel,
  input  logic        monitor_done,
  input  logic [11:0] monitor_value
);

  // With fewer than eight taps the oldest are absent, and their lines are
  // never read
  localparam logic [7:0] TAP_PRESENT = 8'(8'hFF << (8 - TAPS));

  assign scan_out = '0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_rst_n;
  logic rx_rst_n;
  logic tx_rst_n;
  logic core_ready_rx;
  logic core_ready_tx;
  logic tx_ready_clk;

  clk_rst u_clk_rst (
    .core_clk      (core_clk),
    .rx_clk        (rx_clk),
    .tx_ref_clk    (tx_ref_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .core_rst_n    (core_rst_n),
    .rx_rst_n      (rx_rst_n),
    .tx_rst_n      (tx_rst_n),
    .core_ready_rx (core_ready_rx),
    .core_ready_tx (core_ready_tx),
    .tx_clk_out    (tx_clk),
    .tx_ready_clk  (tx_ready_clk)
  );

  // ==========================================================================
  // Receive link and parser
  // ==========================================================================

  logic        word_valid;
  logic        word_sol;
  logic [15:0] word_data;
  logic        word_take;
  logic        lost_word;

  rx_link u_rx_link (
    .scan_en       (scan_en),
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .core_ready_rx (core_ready_rx),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_sol        (rx_sol),
    .rx_ready      (rx_ready),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .word_valid    (word_valid),
    .word_sol      (word_sol),
    .word_data     (word_data),
    .word_take     (word_take),
    .lost_word     (lost_word)
  );

  logic         slot_free;
  logic         windows_caught_up;
  logic         line_start;
  logic [4:0]   line_phase;
  logic         line_block_start;
  logic [10:0]  line_length_m1;
  logic [10:0]  line_blind_first;
  logic [11:0]  line_blind_count;
  logic         sample_valid;
  logic [10:0]  sample_bin;
  logic [15:0]  sample_data;
  logic         line_end;
  logic         line_cut;
  logic         table_write;
  logic [3:0]   table_index;
  logic         table_valid;
  logic [7:0]   table_mask;
  logic         weight_write;
  logic [8:0]   weight_set;
  logic [127:0] weight_data;
  logic         reg_write;
  logic [7:0]   reg_address;
  logic [15:0]  reg_data;
  logic         link_error;

  rx_parser u_rx_parser (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .word_valid        (word_valid),
    .word_sol          (word_sol),
    .word_data         (word_data),
    .word_take         (word_take),
    .slot_free         (slot_free),
    .windows_caught_up (windows_caught_up),
    .line_start        (line_start),
    .line_phase        (line_phase),
    .line_block_start  (line_block_start),
    .line_length_m1    (line_length_m1),
    .line_blind_first  (line_blind_first),
    .line_blind_count  (line_blind_count),
    .sample_valid      (sample_valid),
    .sample_bin        (sample_bin),
    .sample_data       (sample_data),
    .line_end          (line_end),
    .line_cut          (line_cut),
    .table_write       (table_write),
    .table_index       (table_index),
    .table_valid       (table_valid),
    .table_mask        (table_mask),
    .weight_write      (weight_write),
    .weight_set        (weight_set),
    .weight_data       (weight_data),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_data          (reg_data),
    .link_error        (link_error)
  );

  // ==========================================================================
  // Registers and monitor sequencing
  // ==========================================================================

  logic        gap_miss;
  logic        alarm;
  logic        alarm_clear;
  logic        gap_miss_flag;
  logic        monitor_enable;
  logic        monitor_alternate;
  logic [15:0] monitor_interval;
  logic [11:0] temperature_high;
  logic [11:0] temperature_low;
  logic [11:0] supply_high;
  logic [11:0] supply_low;

  cfg_regs u_cfg_regs (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_data          (reg_data),
    .link_error        (link_error),
    .lost_word         (lost_word),
    .alarm             (alarm),
    .gap_miss          (gap_miss),
    .status            (status),
    .alarm_clear       (alarm_clear),
    .gap_miss_flag     (gap_miss_flag),
    .monitor_enable    (monitor_enable),
    .monitor_alternate (monitor_alternate),
    .monitor_interval  (monitor_interval),
    .temperature_high  (temperature_high),
    .temperature_low   (temperature_low),
    .supply_high       (supply_high),
    .supply_low        (supply_low)
  );

  logic [11:0] reading_value;
  logic        reading_channel;
  logic        reading_present;

  sensor_if u_sensor_if (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .monitor_enable    (monitor_enable),
    .monitor_alternate (monitor_alternate),
    .monitor_interval  (monitor_interval),
    .temperature_high  (temperature_high),
    .temperature_low   (temperature_low),
    .supply_high       (supply_high),
    .supply_low        (supply_low),
    .alarm_clear       (alarm_clear),
    .monitor_rst_n     (monitor_rst_n),
    .monitor_start     (monitor_start),
    .monitor_sel       (monitor_sel),
    .monitor_done      (monitor_done),
    .monitor_value     (monitor_value),
    .reading_value     (reading_value),
    .reading_channel   (reading_channel),
    .reading_present   (reading_present),
    .alarm             (alarm)
  );

  // ==========================================================================
  // Window sequencing
  // ==========================================================================

  logic [3:0]  write_slot;
  logic [3:0]  window_slot;
  logic [10:0] newest_length_m1;
  logic [4:0]  newest_phase;
  logic [9:0]  newest_block_index;
  logic        newest_block_first;
  logic [5:0]  fifo_free;
  logic        fifo_write;
  logic [16:0] fifo_data;
  logic        step_valid;
  logic        step_header;
  logic [10:0] step_index;
  logic        step_first;
  logic [3:0]  step_slot;
  logic        issue_read;
  logic [10:0] issue_bin;
  logic [3:0]  issue_slot;

  window_control u_window_control (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .line_start        (line_start),
    .line_end          (line_end),
    .slot_free         (slot_free),
    .windows_caught_up (windows_caught_up),
    .write_slot        (write_slot),
    .window_slot       (window_slot),
    .newest_length_m1  (newest_length_m1),
    .fifo_free         (fifo_free),
    .fifo_write        (fifo_write),
    .step_valid        (step_valid),
    .step_header       (step_header),
    .step_index        (step_index),
    .step_first        (step_first),
    .step_slot         (step_slot),
    .issue_read        (issue_read),
    .issue_bin         (issue_bin),
    .issue_slot        (issue_slot)
  );

  // ==========================================================================
  // Gap pattern
  // ==========================================================================

  logic       bin_valid;
  logic       bin_header;
  logic [1:0] bin_index;
  logic       bin_first;
  logic [3:0] bin_slot;
  logic [7:0] bin_blind;
  logic       bin_miss;
  logic [8:0] bin_set;

  gap_pattern u_gap_pattern (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .write_slot         (write_slot),
    .line_start         (line_start),
    .line_phase         (line_phase),
    .line_block_start   (line_block_start),
    .line_length_m1     (line_length_m1),
    .line_blind_first   (line_blind_first),
    .line_blind_count   (line_blind_count),
    .line_end           (line_end),
    .line_cut           (line_cut),
    .table_write        (table_write),
    .table_index        (table_index),
    .table_valid        (table_valid),
    .table_mask         (table_mask),
    .window_slot        (window_slot),
    .newest_length_m1   (newest_length_m1),
    .newest_phase       (newest_phase),
    .newest_block_index (newest_block_index),
    .newest_block_first (newest_block_first),
    .step_valid         (step_valid),
    .step_header        (step_header),
    .step_index         (step_index),
    .step_first         (step_first),
    .step_slot          (step_slot),
    .bin_valid          (bin_valid),
    .bin_header         (bin_header),
    .bin_index          (bin_index),
    .bin_first          (bin_first),
    .bin_slot           (bin_slot),
    .bin_blind          (bin_blind),
    .bin_miss           (bin_miss),
    .bin_set            (bin_set),
    .gap_miss           (gap_miss)
  );

  // ==========================================================================
  // Line and weight memories
  // ==========================================================================

  logic [143:0] slot_samples;
  logic [127:0] weights;

  corner_turn u_corner_turn (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_bin   (sample_bin),
    .sample_data  (sample_data),
    .write_slot   (write_slot),
    .issue_read   (issue_read),
    .issue_bin    (issue_bin),
    .issue_slot   (issue_slot),
    .tap_present  (TAP_PRESENT),
    .slot_samples (slot_samples)
  );

  weight_store u_weight_store (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .weight_write (weight_write),
    .weight_set   (weight_set),
    .weight_data  (weight_data),
    .bin_valid    (bin_valid),
    .bin_header   (bin_header),
    .bin_first    (bin_first),
    .bin_set      (bin_set),
    .weights      (weights)
  );

  // ==========================================================================
  // Tap array and framer
  // ==========================================================================

  logic [15:0] sample;

  tap_array #(
    .TAPS (TAPS)
  ) u_tap_array (
    .clk          (core_clk),
    .bin_slot     (bin_slot),
    .bin_blind    (bin_blind),
    .bin_miss     (bin_miss),
    .slot_samples (slot_samples),
    .weights      (weights),
    .result       (sample)
  );

  framer u_framer (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .bin_valid          (bin_valid),
    .bin_header         (bin_header),
    .bin_index          (bin_index),
    .newest_length_m1   (newest_length_m1),
    .newest_phase       (newest_phase),
    .newest_block_index (newest_block_index),
    .newest_block_first (newest_block_first),
    .gap_miss_flag      (gap_miss_flag),
    .reading_value      (reading_value),
    .reading_channel    (reading_channel),
    .reading_present    (reading_present),
    .sample             (sample),
    .fifo_write         (fifo_write),
    .fifo_data          (fifo_data)
  );

  // ==========================================================================
  // Transmit link
  // ==========================================================================

  tx_link u_tx_link (
    .scan_en       (scan_en),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fifo_write    (fifo_write),
    .fifo_data     (fifo_data),
    .fifo_free     (fifo_free),
    .tx_ref_clk    (tx_ref_clk),
    .tx_rst_n      (tx_rst_n),
    .tx_ready_clk  (tx_ready_clk),
    .core_ready_tx (core_ready_tx),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_sol        (tx_sol),
    .tx_ready      (tx_ready)
  );

endmodule
