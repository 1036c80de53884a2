// ============================================================================
// cfg_regs.sv
// Configuration registers and sticky status flags
// ============================================================================

module cfg_regs (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Register write from the parser
  input  logic        reg_write,
  input  logic [7:0]  reg_address,
  input  logic [15:0] reg_data,

  // Flag events
  input  logic        link_error,
  input  logic        lost_word,
  input  logic        alarm,
  input  logic        gap_miss,

  // Status and settings
  output logic [1:0]  status,
  output logic        alarm_clear,
  output logic        gap_miss_flag,
  output logic        monitor_enable,
  output logic        monitor_alternate,
  output logic [15:0] monitor_interval,
  output logic [11:0] temperature_high,
  output logic [11:0] temperature_low,
  output logic [11:0] supply_high,
  output logic [11:0] supply_low
);

  localparam logic [7:0] ADDR_CLEAR            = 8'h00;
  localparam logic [7:0] ADDR_MONITOR_CONTROL  = 8'h01;
  localparam logic [7:0] ADDR_MONITOR_INTERVAL = 8'h02;
  localparam logic [7:0] ADDR_TEMPERATURE_HIGH = 8'h03;
  localparam logic [7:0] ADDR_TEMPERATURE_LOW  = 8'h04;
  localparam logic [7:0] ADDR_SUPPLY_HIGH      = 8'h05;
  localparam logic [7:0] ADDR_SUPPLY_LOW       = 8'h06;

  logic [2:0] clear;
  logic       alarm_flag;
  logic       link_error_flag;

  // Sticky flags, a set in the same cycle as its clear wins
  assign clear = (reg_write & (reg_address == ADDR_CLEAR)) ? reg_data[2:0] : 3'b000;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      alarm_flag      <= 1'b0;
      link_error_flag <= 1'b0;
      gap_miss_flag   <= 1'b0;
    end else begin
      alarm_flag      <= alarm | (alarm_flag & ~clear[0]);
      link_error_flag <= link_error | lost_word | (link_error_flag & ~clear[1]);
      gap_miss_flag   <= gap_miss | (gap_miss_flag & ~clear[2]);
    end
  end

  assign status      = {link_error_flag, alarm_flag};
  assign alarm_clear = clear[0];

  // Monitor control
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      monitor_enable    <= 1'b0;
      monitor_alternate <= 1'b0;
    end else if (reg_write & (reg_address == ADDR_MONITOR_CONTROL)) begin
      monitor_enable    <= reg_data[0];
      monitor_alternate <= reg_data[1];
    end
  end

  // --------------------------------------------------------------------------
  // Interval and limits, one clock gate each
  // --------------------------------------------------------------------------

  // The gates also open during reset, so that a simulator that sees no reset
  // edge at time zero still loads the reset values.
  logic in_reset;
  logic interval_clk;
  logic temperature_high_clk;
  logic temperature_low_clk;
  logic supply_high_clk;
  logic supply_low_clk;

  assign in_reset = ~core_rst_n;

  clock_gate u_interval_gate (
    .clk         (core_clk),
    .enable      (in_reset | (reg_write & (reg_address == ADDR_MONITOR_INTERVAL))),
    .test_enable (scan_en),
    .gated_clk   (interval_clk)
  );

  clock_gate u_temperature_high_gate (
    .clk         (core_clk),
    .enable      (in_reset | (reg_write & (reg_address == ADDR_TEMPERATURE_HIGH))),
    .test_enable (scan_en),
    .gated_clk   (temperature_high_clk)
  );

  clock_gate u_temperature_low_gate (
    .clk         (core_clk),
    .enable      (in_reset | (reg_write & (reg_address == ADDR_TEMPERATURE_LOW))),
    .test_enable (scan_en),
    .gated_clk   (temperature_low_clk)
  );

  clock_gate u_supply_high_gate (
    .clk         (core_clk),
    .enable      (in_reset | (reg_write & (reg_address == ADDR_SUPPLY_HIGH))),
    .test_enable (scan_en),
    .gated_clk   (supply_high_clk)
  );

  clock_gate u_supply_low_gate (
    .clk         (core_clk),
    .enable      (in_reset | (reg_write & (reg_address == ADDR_SUPPLY_LOW))),
    .test_enable (scan_en),
    .gated_clk   (supply_low_clk)
  );

  always_ff @(posedge interval_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      monitor_interval <= 16'h0000;
    end else begin
      monitor_interval <= reg_data;
    end
  end

  always_ff @(posedge temperature_high_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      temperature_high <= 12'hFFF;
    end else begin
      temperature_high <= reg_data[11:0];
    end
  end

  always_ff @(posedge temperature_low_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      temperature_low <= 12'h000;
    end else begin
      temperature_low <= reg_data[11:0];
    end
  end

  always_ff @(posedge supply_high_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      supply_high <= 12'hFFF;
    end else begin
      supply_high <= reg_data[11:0];
    end
  end

  always_ff @(posedge supply_low_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      supply_low <= 12'h000;
    end else begin
      supply_low <= reg_data[11:0];
    end
  end

endmodule
