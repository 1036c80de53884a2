// ============================================================================
// sram_access_check.sv
// SRAM read rule and enable levels, beside the chip
// ============================================================================

`timescale 1ns/1ps

`ifndef SRAM_ACCESS_CHIP
`define SRAM_ACCESS_CHIP sram_access_tb.dut
`endif

`define SRAM_ACCESS_CORE   `SRAM_ACCESS_CHIP.u_core
`define SRAM_ACCESS_SLICES `SRAM_ACCESS_CORE.u_corner_turn
`define SRAM_ACCESS_WEIGHT `SRAM_ACCESS_CORE.u_weight_store
`define SRAM_ACCESS_PINS(wrapper) {wrapper.select, wrapper.write_enable, wrapper.read_enable, wrapper.memory_enable}

module sram_access_check;

  localparam int SRAMS        = 11;
  localparam int FIRST_WEIGHT = 9;
  localparam int PINS         = 4;

  string sram_names [SRAMS] = '{
    "u_core.u_corner_turn.u_slice_0.u_sram", "u_core.u_corner_turn.u_slice_1.u_sram",
    "u_core.u_corner_turn.u_slice_2.u_sram", "u_core.u_corner_turn.u_slice_3.u_sram",
    "u_core.u_corner_turn.u_slice_4.u_sram", "u_core.u_corner_turn.u_slice_5.u_sram",
    "u_core.u_corner_turn.u_slice_6.u_sram", "u_core.u_corner_turn.u_slice_7.u_sram",
    "u_core.u_corner_turn.u_slice_8.u_sram", "u_core.u_weight_store.u_sram_0",
    "u_core.u_weight_store.u_sram_1"
  };
  string pin_names [PINS] = '{"select", "write_enable", "read_enable", "memory_enable"};

  // ==========================================================================
  // Wrapper pins
  // ==========================================================================

  function automatic logic [PINS-1:0] enables(input int index);
    case (index)
      0:  return `SRAM_ACCESS_PINS(`SRAM_ACCESS_SLICES.u_slice_0.u_sram);
      1:  return `SRAM_ACCESS_PINS(`SRAM_ACCESS_SLICES.u_slice_1.u_sram);
      2:  return `SRAM_ACCESS_PINS(`SRAM_ACCESS_SLICES.u_slice_2.u_sram);
      3:  return `SRAM_ACCESS_PINS(`SRAM_ACCESS_SLICES.u_slice_3.u_sram);
      4:  return `SRAM_ACCESS_PINS(`SRAM_ACCESS_SLICES.u_slice_4.u_sram);
      5:  return `SRAM_ACCESS_PINS(`SRAM_ACCESS_SLICES.u_slice_5.u_sram);
      6:  return `SRAM_ACCESS_PINS(`SRAM_ACCESS_SLICES.u_slice_6.u_sram);
      7:  return `SRAM_ACCESS_PINS(`SRAM_ACCESS_SLICES.u_slice_7.u_sram);
      8:  return `SRAM_ACCESS_PINS(`SRAM_ACCESS_SLICES.u_slice_8.u_sram);
      9:  return `SRAM_ACCESS_PINS(`SRAM_ACCESS_WEIGHT.u_sram_0);
      default: return `SRAM_ACCESS_PINS(`SRAM_ACCESS_WEIGHT.u_sram_1);
    endcase
  endfunction

  function automatic logic [8:0] weight_address(input int index);
    return (index == 0) ? `SRAM_ACCESS_WEIGHT.u_sram_0.address : `SRAM_ACCESS_WEIGHT.u_sram_1.address;
  endfunction

  // ==========================================================================
  // Violation records
  // ==========================================================================

  localparam int REPEATED  = 0;
  localparam int STRAY     = 1;
  localparam int WRONG_SET = 2;
  localparam int MISSED    = 3;
  localparam int UNKNOWN   = 4;
  localparam int KINDS     = 5;

  string kind_text [KINDS] = '{
    "weight read at a bin that is neither the first of its window nor of a new set",
    "weight read with no bin due",
    "weight read of another set than its bin's",
    "no weight read at the first bin of a window or of a new set",
    "SRAM enable unknown"
  };

  int    kind_count [KINDS];
  bit    unknown_at [SRAMS];
  real   kind_time [KINDS];
  string kind_place [KINDS];

  task automatic record(input int kind, input string place);
    if (kind_count[kind] == 0) begin
      kind_time[kind]  = $realtime;
      kind_place[kind] = place;
    end
    kind_count[kind]++;
  endtask

  // ==========================================================================
  // Bins due at the weight SRAM pins
  // ==========================================================================

  // A bin leaves the gap-pattern unit at edge 0, loads the weight request
  // registers at edge 1 and the SRAM pins at edge 2, and is read at edge 3.
  // Sampled before each edge, it is due two edges after it was first seen.
  localparam int DEPTH = 2;

  bit         stage_valid [DEPTH];
  bit         stage_first [DEPTH];
  logic [8:0] stage_set [DEPTH];
  bit         window_open = 1'b0;
  bit         read_before [2];
  logic [8:0] last_read_set [2];

  bit armed        = 1'b0;
  int edges        = 0;
  int reads        = 0;
  int start_reads  = 0;
  int change_reads = 0;

  // ==========================================================================
  // Checks at every core clock edge
  // ==========================================================================

  always @(posedge `SRAM_ACCESS_CORE.core_clk) begin
    logic [PINS-1:0] pins;
    logic            in_reset;
    logic            bin_valid;
    logic            bin_header;
    logic [8:0]      bin_set;
    logic [8:0]      address;
    bit              due_valid;
    bit              due_first;
    logic [8:0]      due_set;
    bit              read;
    bit              new_set;
    string           unknown_pins;

    in_reset = (`SRAM_ACCESS_CORE.core_rst_n !== 1'b1);
    if (`SRAM_ACCESS_CORE.core_rst_n === 1'b0) armed = 1'b1;

    if (armed) begin
      edges++;

      // Enable levels
      for (int index = 0; index < SRAMS; index++) begin
        pins = enables(index);
        if ($isunknown(pins)) begin
          unknown_pins = "";
          for (int pin = PINS - 1; pin >= 0; pin--)
            if ($isunknown(pins[pin]))
              unknown_pins = {unknown_pins, " ", pin_names[PINS - 1 - pin], "=", $sformatf("%b", pins[pin])};
          record(UNKNOWN, {sram_names[index], unknown_pins});
          unknown_at[index] = 1'b1;
        end
      end

      // A reset clears the request registers, so no bin in flight is read
      if (in_reset)
        for (int stage = 0; stage < DEPTH; stage++) stage_valid[stage] = 1'b0;

      due_valid = stage_valid[DEPTH - 1];
      due_first = stage_first[DEPTH - 1];
      due_set   = stage_set[DEPTH - 1];

      // Read rule at each weight SRAM
      for (int index = 0; index < 2; index++) begin
        pins    = enables(FIRST_WEIGHT + index);
        address = weight_address(index);
        read    = (pins[0] === 1'b1 && pins[1] === 1'b1);
        new_set = !read_before[index] || (due_set !== last_read_set[index]);
        if (read) begin
          reads++;
          if (!due_valid)
            record(STRAY, $sformatf("%s address 0x%03h", sram_names[FIRST_WEIGHT + index], address));
          else if (address !== due_set)
            record(WRONG_SET, $sformatf("%s address 0x%03h, set 0x%03h", sram_names[FIRST_WEIGHT + index],
                                        address, due_set));
          else if (!due_first && !new_set)
            record(REPEATED, $sformatf("%s set 0x%03h", sram_names[FIRST_WEIGHT + index], due_set));
          else if (due_first)
            start_reads++;
          else
            change_reads++;
          read_before[index]   = 1'b1;
          last_read_set[index] = address;
        end else if (due_valid && (due_first || new_set))
          record(MISSED, $sformatf("%s set 0x%03h, first of its window %0d", sram_names[FIRST_WEIGHT + index],
                                   due_set, due_first));
      end

      // Bin now at the gap-pattern outputs
      bin_valid  = `SRAM_ACCESS_CORE.bin_valid;
      bin_header = `SRAM_ACCESS_CORE.bin_header;
      bin_set    = `SRAM_ACCESS_CORE.bin_set;
      for (int stage = DEPTH - 1; stage > 0; stage--) begin
        stage_valid[stage] = stage_valid[stage - 1];
        stage_first[stage] = stage_first[stage - 1];
        stage_set[stage]   = stage_set[stage - 1];
      end
      stage_valid[0] = !in_reset && bin_valid === 1'b1 && bin_header === 1'b0;
      stage_first[0] = window_open;
      stage_set[0]   = bin_set;

      // Every window starts with its header slots
      if (!in_reset && bin_valid === 1'b1) window_open = (bin_header === 1'b1);
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  task automatic report(output bit failed);
    failed = 1'b0;
    $display("sram_access: %0d weight reads checked, %0d at window starts, %0d at set changes",
             reads, start_reads, change_reads);
    for (int kind = 0; kind < KINDS; kind++)
      if (kind_count[kind] > 0) begin
        $display("FAIL sram_access: %s at %0.3f ns, %s, %0d times", kind_text[kind], kind_time[kind],
                 kind_place[kind], kind_count[kind]);
        failed = 1'b1;
      end
    if (kind_count[UNKNOWN] > 0)
      for (int index = 0; index < SRAMS; index++)
        if (unknown_at[index]) $display("sram_access: enable unknown at %s", sram_names[index]);
    if (edges == 0) begin
      $display("FAIL sram_access: the core reset was never seen asserted, no clock edge checked");
      failed = 1'b1;
    end
    if (start_reads == 0 || change_reads == 0) begin
      $display("FAIL sram_access: too few weight reads checked, %0d at window starts and %0d at set changes",
               start_reads, change_reads);
      failed = 1'b1;
    end
    if (!failed)
      $display("PASS sram_access: %0d weight reads, %0d clock edges checked", reads, edges);
  endtask

endmodule

// ============================================================================
// Power-up, reset, one case and a mid-line reset
// ============================================================================

module sram_access_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int  CASE_DEPTH   = 65536;
  localparam real CORE_PERIOD  = 8.51;
  localparam real RX_PERIOD    = 10.0;
  localparam real TX_PERIOD    = 9.99;
  localparam real POWER_UP_NS  = 100.0;
  localparam real RESET_NS     = 80.0;
  localparam real PULSE_NS     = 100.0;
  localparam real QUIET_NS     = 1500.0;
  localparam real STALL_NS     = 50.0e3;
  localparam int  AFTER_CYCLES = 300;

  string case_dir;
  string case_name;
  int    seed;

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

  sram_access_check u_check ();

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
  end

  initial begin
    #3.7;
    forever #(TX_PERIOD / 2.0) tx_ref_clk = ~tx_ref_clk;
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  // Bit 17 marks the words past the end of a file
  logic [17:0] rx_words [0:CASE_DEPTH-1];
  logic [17:0] tx_words [0:CASE_DEPTH-1];
  int          rx_count = 0;
  int          tx_count = 0;

  task automatic read_case(input string name);
    int handle;
    foreach (rx_words[i]) rx_words[i] = 18'h20000;
    foreach (tx_words[i]) tx_words[i] = 18'h20000;
    handle = $fopen({case_dir, "/", name, ".rx.hex"}, "r");
    if (handle == 0) $fatal(1, "FAIL sram_access_tb: cannot open %s/%s.rx.hex", case_dir, name);
    $fclose(handle);
    $readmemh({case_dir, "/", name, ".rx.hex"}, rx_words);
    $readmemh({case_dir, "/", name, ".tx.hex"}, tx_words);
    while (rx_count < CASE_DEPTH && !rx_words[rx_count][17]) rx_count++;
    while (tx_count < CASE_DEPTH && !tx_words[tx_count][17]) tx_count++;
    if (rx_count == 0 || tx_count == 0) $fatal(1, "FAIL sram_access_tb: the %s case holds no words", name);
  endtask

  // ==========================================================================
  // Receive sender
  // ==========================================================================

  // Words go out from inside the reset, and once rx_ready has opened the
  // sender stops 0 to 4 edges after it falls.
  int  send_index     = 0;
  int  send_stop      = 0;
  bit  ready_low_seen = 1'b0;
  bit  ready_opened   = 1'b0;
  int  allowance      = -1;
  real last_progress  = 0.0;

  initial begin : receive_sender
    bit ready;
    bit present;
    forever begin
      @(posedge rx_clk);
      ready = rx_ready;

      if (rx_valid && (ready_opened || (ready && ready_low_seen && rst_n))) begin
        send_index++;
        last_progress = $realtime;
      end

      if (!ready) ready_low_seen = 1;
      if (ready && ready_low_seen && rst_n) ready_opened = 1;
      if (ready_opened) begin
        if (ready) allowance = -1;
        else if (allowance < 0) allowance = $urandom_range(4, 0);
        else if (allowance > 0) allowance--;
      end

      present = send_index < send_stop && !(ready_opened && allowance == 0);
      #2.0;
      if (present) begin
        rx_valid = 1'b1;
        {rx_sol, rx_data} = rx_words[send_index][16:0];
      end else begin
        rx_valid = 1'b0;
        rx_sol = 1'($urandom);
        rx_data = 16'($urandom);
      end
    end
  end

  // ==========================================================================
  // Transmit checker
  // ==========================================================================

  // Header word 2 is not compared where it carries a monitor reading,
  // because the package feed cannot be set from Icarus.
  int expect_index = 0;
  int position     = 0;
  int errors       = 0;
  bit comparing    = 1'b0;

  always @(posedge tx_clk) begin
    logic [16:0] word;
    logic [16:0] expected;
    if (comparing && tx_valid === 1'b1) begin
      word = {tx_sol, tx_data};
      last_progress = $realtime;
      if (expect_index >= tx_count) begin
        errors++;
        if (errors <= 10) $display("ERROR at %0.3f ns: output word %05h past the expected end", $realtime, word);
      end else begin
        expected = tx_words[expect_index][16:0];
        position = expected[16] ? 0 : position + 1;
        if (word !== expected && !(position == 2 && expected[14])) begin
          errors++;
          if (errors <= 10)
            $display("ERROR at %0.3f ns: output word %0d is %05h, expected %05h", $realtime, expect_index, word, expected);
        end
      end
      expect_index++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic pulse_reset(input real low_ns);
    rst_n = 1'b0;
    send_stop = send_index;
    ready_opened = 1'b0;
    ready_low_seen = 1'b0;
    allowance = -1;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic send_case();
    send_index = 0;
    send_stop = rx_count;
    last_progress = $realtime;
  endtask

  initial begin : main_sequence
    bit failed;
    int target;
    int lines;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("case=%s", case_name)) case_name = "gapmiss";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    read_case(case_name);
    $display("sram_access_tb: case %s, %0d receive and %0d transmit words", case_name, rx_count, tx_count);

    // Every register starts unknown, with rst_n high and the clocks running
    #(POWER_UP_NS);
    rst_n = 1'b0;
    send_case();
    #(RESET_NS);
    rst_n = 1'b1;
    comparing = 1'b1;

    wait (expect_index >= tx_count);
    #(QUIET_NS);
    comparing = 1'b0;
    $display("sram_access_tb: %0d of %0d output words compared at %0.3f ns, %0d differ",
             expect_index, tx_count, $realtime, errors);

    // The case again, cut by a reset in the middle of its sixth line
    pulse_reset(PULSE_NS);
    #200.0;
    send_case();
    target = 0;
    lines = 0;
    for (int i = 0; i < rx_count && target == 0; i++)
      if (rx_words[i][16] && rx_words[i][15:12] == 4'h1) begin
        lines++;
        if (lines == 6) target = i + 4 + int'(rx_words[i + 1][10:0]) / 2;
      end
    wait (send_index >= target);
    #3.3;
    $display("sram_access_tb: reset of %0.0f ns in mid-line at %0.3f ns", PULSE_NS, $realtime);
    pulse_reset(PULSE_NS);
    repeat (AFTER_CYCLES) @(posedge core_clk);

    if (errors > 0 || expect_index != tx_count)
      $display("FAIL sram_access_tb: %0d output words differ, %0d of %0d received", errors, expect_index, tx_count);
    u_check.report(failed);
    $finish;
  end

  // Watchdog
  initial begin
    forever begin
      #10000.0;
      if ($realtime - last_progress > STALL_NS) begin
        $display("FAIL sram_access_tb: no progress for %0.0f ns, %0d words sent, %0d output words", STALL_NS,
                 send_index, expect_index);
        $finish;
      end
    end
  end

endmodule
