// ============================================================================
// reset_x_tb.sv
// Four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real CORE_PERIOD  = 8.51;
  localparam real RX_PERIOD    = 10.0;
  localparam real TX_PERIOD    = 10.0;
  localparam real RX_OFFSET    = 1.3;
  localparam real TX_OFFSET    = 3.7;
  localparam real POWER_UP_NS  = 100.0;
  localparam int  RESET_CYCLES = 8;
  localparam real MIN_PULSE_NS = 15.0;
  localparam real SHORT_NS     = 10.0;
  localparam int  RUN_CYCLES   = 400;

  // The pulse is the shortest that the reset rule allows, eight cycles of
  // the slowest clock, so that a synchronizer needing more shows up here.
  localparam real SLOWEST_PERIOD = (RX_PERIOD > TX_PERIOD) ? RX_PERIOD : TX_PERIOD;
  localparam real PULSE_NS       = RESET_CYCLES * SLOWEST_PERIOD;

  string fault;
  bit    no_reset;
  bit    short_reset;
  bit    stray_valid;
  real   pulse;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        rx_clk     = 1'b0;
  logic        tx_ref_clk = 1'b0;
  logic        rst_n      = 1'b1;
  logic [15:0] rx_data    = '0;
  logic        rx_valid   = 1'b0;
  logic        rx_sol     = 1'b0;
  logic        tx_ready   = 1'b1;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [3:0]  scan_in    = '0;
  wire         rx_ready;
  wire         tx_clk;
  wire  [15:0] tx_data;
  wire         tx_valid;
  wire         tx_sol;
  wire  [3:0]  scan_out;
  wire  [1:0]  status;

  gfr_chip dut (
    .core_clk   (core_clk),
    .rx_clk     (rx_clk),
    .tx_ref_clk (tx_ref_clk),
    .rst_n      (rst_n),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .rx_sol     (rx_sol),
    .rx_ready   (rx_ready),
    .tx_clk     (tx_clk),
    .tx_data    (tx_data),
    .tx_valid   (tx_valid),
    .tx_sol     (tx_sol),
    .tx_ready   (tx_ready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .status     (status)
  );

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(RX_OFFSET);
    forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
  end

  initial begin
    #(TX_OFFSET);
    forever #(TX_PERIOD / 2.0) tx_ref_clk = ~tx_ref_clk;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  // status and scan_out are judged in functional mode only, which is the
  // only mode this bench runs.
  localparam int OUTPUTS = 6;

  wire [9:0] control = {scan_out, status, tx_clk, tx_sol, tx_valid, rx_ready};

  string       names [OUTPUTS] = '{"rx_ready", "tx_valid", "tx_sol", "tx_clk", "status[1:0]", "scan_out[3:0]"};
  int          lows [OUTPUTS]  = '{0, 1, 2, 3, 4, 6};
  int          widths [OUTPUTS] = '{1, 1, 1, 1, 2, 4};
  int          unknown_count [OUTPUTS];
  real         first_unknown [OUTPUTS];
  int          samples = 0;
  bit          checking = 1'b0;
  real         check_start;

  function automatic logic [9:0] field(input int index);
    return (control >> lows[index]) & ((10'd1 << widths[index]) - 10'd1);
  endfunction

  function automatic string bits(input int index);
    logic [9:0] value;
    string      text;
    value = field(index);
    text = "";
    for (int i = widths[index] - 1; i >= 0; i--)
      text = {text, $sformatf("%b", value[i])};
    return text;
  endfunction

  // Icarus gives $isunknown of a function call as 1, so the field is
  // copied to a variable first.
  task automatic judge();
    logic [9:0] value;
    samples++;
    for (int i = 0; i < OUTPUTS; i++) begin
      value = field(i);
      if ($isunknown(value)) begin
        if (unknown_count[i] == 0) first_unknown[i] = $realtime;
        unknown_count[i]++;
      end
    end
  endtask

  always @(control) if (checking) judge();

  // tx_data carries a word only at a tx_clk edge with tx_valid high. After a
  // reset every gap-table entry is invalid, so every sample word is 0 until
  // the table is written, and header words are always defined. A transferred
  // word must therefore be known, and between transfers tx_data is free.
  int  transfers = 0;
  int  unknown_words = 0;
  real first_unknown_word;

  always @(posedge tx_clk)
    if (checking && tx_valid === 1'b1) begin
      transfers++;
      if ($isunknown(tx_data)) begin
        if (unknown_words == 0) first_unknown_word = $realtime;
        unknown_words++;
      end
    end

  // ==========================================================================
  // Reset pulse
  // ==========================================================================

  int core_edges = 0;
  int rx_edges   = 0;
  int tx_edges   = 0;

  always @(posedge core_clk) if (rst_n === 1'b0) core_edges++;
  always @(posedge rx_clk) if (rst_n === 1'b0) rx_edges++;
  always @(posedge tx_ref_clk) if (rst_n === 1'b0) tx_edges++;

  // ==========================================================================
  // Run
  // ==========================================================================

  bit failed = 1'b0;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    no_reset = (fault == "no_reset");
    short_reset = (fault == "short_reset");
    stray_valid = (fault == "stray_valid");
    if (fault != "none" && !no_reset && !short_reset && !stray_valid) begin
      $display("FAIL: unknown fault %s", fault);
      $fatal(1);
    end

    // Registers power up unknown with rst_n high and the clocks running
    #(POWER_UP_NS);
    pulse = short_reset ? SHORT_NS : PULSE_NS;
    if (!no_reset) rst_n = 1'b0;
    #(pulse);
    rst_n = 1'b1;

    // Every domain has entered reset before release (transmit at the second
    // tx_ref_clk edge, tx_valid at the falling edge after), and while a
    // domain is still in reset the pins hold fixed levels. Nothing is left
    // to settle after release, so the check starts at the rising edge.
    check_start = $realtime;
    checking = 1'b1;
    judge();

    // A word presented before anything was sent, with tx_data as it stands
    if (stray_valid) force tx_valid = 1'b1;

    repeat (RUN_CYCLES) @(posedge core_clk);
    judge();
    checking = 1'b0;

    // Report
    if (no_reset)
      $display("fault %s, reset pulse not applied", fault);
    else
      $display("fault %s, reset pulse %0.1f ns, rising edges in pulse: core_clk %0d, rx_clk %0d, tx_ref_clk %0d",
               fault, pulse, core_edges, rx_edges, tx_edges);
    $display("checked from %0.3f ns (rst_n release) to %0.3f ns, %0d core cycles, %0d samples",
             check_start, $realtime, RUN_CYCLES, samples);
    if (!no_reset && (pulse < MIN_PULSE_NS || rx_edges < RESET_CYCLES || tx_edges < RESET_CYCLES
                      || core_edges < RESET_CYCLES)) begin
      $display("%-14s FAIL  fewer than %0d rising edges of a clock or shorter than %0.1f ns", "rst_n pulse",
               RESET_CYCLES, MIN_PULSE_NS);
      failed = 1'b1;
    end

    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] == 0)
        $display("%-14s OK    final %s", names[i], bits(i));
      else
        $display("%-14s FAIL  unknown in %0d of %0d samples, first at %0.3f ns, final %s",
                 names[i], unknown_count[i], samples, first_unknown[i], bits(i));
      if (unknown_count[i] != 0) failed = 1'b1;
    end

    if (unknown_words == 0)
      $display("%-14s OK    %0d transfers, free between transfers, final %b", "tx_data[15:0]", transfers, tx_data);
    else begin
      $display("%-14s FAIL  %0d of %0d transfers unknown, first at %0.3f ns",
               "tx_data[15:0]", unknown_words, transfers, first_unknown_word);
      failed = 1'b1;
    end

    if (failed) begin
      $display("FAIL: outputs unknown after reset");
      $fatal(1);
    end
    $display("PASS: control outputs known from rst_n release");
    $finish;
  end

endmodule
