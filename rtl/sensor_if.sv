// ============================================================================
// sensor_if.sv
// Monitor conversion sequencing and alarm check
// ============================================================================

module sensor_if (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Settings
  input  logic        monitor_enable,
  input  logic        monitor_alternate,
  input  logic [15:0] monitor_interval,
  input  logic [11:0] temperature_high,
  input  logic [11:0] temperature_low,
  input  logic [11:0] supply_high,
  input  logic [11:0] supply_low,

  // CLEAR of the alarm
  input  logic        alarm_clear,

  // Monitor macro
  output logic        monitor_rst_n,
  output logic        monitor_start,
  output logic        monitor_sel,
  input  logic        monitor_done,
  input  logic [11:0] monitor_value,

  // Latest reading
  output logic [11:0] reading_value,
  output logic        reading_channel,
  output logic        reading_present,
  output logic        alarm
);

  assign monitor_rst_n = core_rst_n;

  // The macro's outputs arrive 3.0 ns after its clock, so they go straight
  // into registers.
  logic        done_capture;
  logic [11:0] value_capture;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_capture <= 1'b0;
    end else begin
      done_capture <= monitor_done;
    end
  end

  always_ff @(posedge core_clk) begin
    value_capture <= monitor_value;
  end

  // --------------------------------------------------------------------------
  // Conversion sequence
  // --------------------------------------------------------------------------

  logic        converting;
  logic        next_channel;
  logic [11:0] limit_high;
  logic [11:0] limit_low;
  logic [15:0] wait_count;
  logic        start;
  logic        channel;
  logic        finish;

  assign channel = monitor_alternate & next_channel;
  assign start   = ~converting & (wait_count == '0) & monitor_enable;
  assign finish  = converting & done_capture;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      converting      <= 1'b0;
      next_channel    <= 1'b0;
      wait_count      <= '0;
      monitor_start   <= 1'b0;
      monitor_sel     <= 1'b0;
      reading_channel <= 1'b0;
      reading_present <= 1'b0;
    end else begin
      monitor_start <= start;

      if (start) begin
        converting  <= 1'b1;
        monitor_sel <= channel;
      end else if (finish) begin
        converting      <= 1'b0;
        next_channel    <= ~monitor_sel;
        wait_count      <= monitor_interval;
        reading_channel <= monitor_sel;
        reading_present <= 1'b1;
      end else if (wait_count != '0) begin
        wait_count <= wait_count - 16'd1;
      end else if (~converting & ~monitor_enable) begin
        next_channel <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Alarm check
  // --------------------------------------------------------------------------

  // The alarm is left unregistered, so that it sets the alarm flag at the
  // edge at which the reading updates its channel's bit. A CLEAR in that
  // cycle then keeps both the alarm and the reading's own bit.
  logic outside;
  logic temperature_outside;
  logic supply_outside;

  assign outside = (value_capture > limit_high) | (value_capture < limit_low);
  assign alarm   = finish & outside & (monitor_sel ? supply_outside : temperature_outside);

  // Latest reading outside, per channel
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      temperature_outside <= 1'b0;
      supply_outside      <= 1'b0;
    end else begin
      if (finish & ~monitor_sel) temperature_outside <= outside;
      else if (alarm_clear)      temperature_outside <= 1'b0;

      if (finish & monitor_sel) supply_outside <= outside;
      else if (alarm_clear)     supply_outside <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Limits and reading
  // --------------------------------------------------------------------------

  // The limits are taken at the start, so a conversion that is running when
  // a limit register is written finishes with the old limits.
  logic limit_clk;
  logic reading_clk;

  clock_gate u_limit_gate (
    .clk         (core_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    limit_high <= channel ? supply_high : temperature_high;
    limit_low  <= channel ? supply_low  : temperature_low;
  end

  // Also open during reset, so that a simulator that sees no reset edge at
  // time zero still clears the reading.
  clock_gate u_reading_gate (
    .clk         (core_clk),
    .enable      (finish | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (reading_clk)
  );

  always_ff @(posedge reading_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reading_value <= '0;
    end else begin
      reading_value <= value_capture;
    end
  end

endmodule
