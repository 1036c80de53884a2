// ============================================================================
// gfr_chip_tb.sv
// Self-checking top-level testbench of the GFR chip
// ============================================================================

`timescale 1ns/1ps

module gfr_chip_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int  CASE_DEPTH       = 65536;
  localparam real RX_PERIOD        = 10.0;
  localparam real TX_PERIOD        = 9.99;
  localparam real TIME_LIMIT_NS    = 20.0e6;
  localparam real STALL_LIMIT_NS   = 200.0e3;
  localparam real QUIET_NS         = 1500.0;
  localparam int  REPORT_LIMIT     = 12;

  // The receive domain is taken to be in reset from the fourth edge of
  // rx_clk after rst_n falls, which allows for a two-stage assertion
  // synchronizer. The transmit pins may still carry a word of the old
  // stream at the first two tx_clk edges, and none from the third.
  localparam int  RESET_EDGES      = 4;
  localparam int  TX_RESET_EDGES   = 3;

  string       test_name;
  string       case_dir;
  string       random_case;
  int unsigned seed;
  real         core_period = 0.0;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        rx_clk     = 1'b0;
  logic        tx_ref_clk = 1'b0;
  bit          core_run   = 1'b1;
  bit          rx_run     = 1'b1;
  bit          tx_run     = 1'b1;

  logic        rst_n      = 1'b0;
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

  // Clock generators, paused at low level
  initial begin
    wait (core_period > 0.0);
    forever begin
      #(core_period / 2.0);
      if (core_clk) core_clk = 1'b0;
      else if (core_run) core_clk = 1'b1;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(RX_PERIOD / 2.0);
      if (rx_clk) rx_clk = 1'b0;
      else if (rx_run) rx_clk = 1'b1;
    end
  end

  initial begin
    #3.7;
    forever begin
      #(TX_PERIOD / 2.0);
      if (tx_ref_clk) tx_ref_clk = 1'b0;
      else if (tx_run) tx_ref_clk = 1'b1;
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int  error_count = 0;
  real last_progress = 0.0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= REPORT_LIMIT) $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count == REPORT_LIMIT) $display("ERROR further errors are counted only");
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycles);
    if (error_count == 0) begin
      $display("test %s: %0d output words and %0d status readings checked", test_name, words_checked, status_checks);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    forever begin
      #10000;
      if ($realtime > TIME_LIMIT_NS) begin
        fail("watchdog: simulation time limit reached");
        finish_run();
      end
      if ($realtime - last_progress > STALL_LIMIT_NS) begin
        fail($sformatf("watchdog: no progress for %0.0f ns (sent %0d words, checked %0d of %0d expected)",
                       $realtime - last_progress, send_index, expect_index, expect_words.size()));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [17:0] file_words [0:CASE_DEPTH-1];
  logic [16:0] case_rx [$];
  logic [16:0] case_tx [$];
  logic [16:0] next_rx [$];
  logic [16:0] next_tx [$];
  logic [16:0] made_rx [$];
  logic [16:0] made_tx [$];

  task automatic read_hex(input string path, ref logic [16:0] words [$]);
    int handle;
    int index;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open case file %s", path));
      finish_run();
    end
    $fclose(handle);
    for (int i = 0; i < CASE_DEPTH; i++) file_words[i] = 18'h20000;
    $readmemh(path, file_words);
    words.delete();
    index = 0;
    while (index < CASE_DEPTH && !file_words[index][17]) begin
      words.push_back(file_words[index][16:0]);
      index++;
    end
    if (index == 0) begin
      fail($sformatf("case file %s holds no words", path));
      finish_run();
    end
  endtask

  // The generator names the fed readings in a comment line of the receive
  // file. Without it they are taken from the expected headers.
  task automatic read_readings(input string path, ref logic [16:0] expected [$]);
    int          handle;
    string       line;
    logic [11:0] temperature;
    logic [11:0] supply;
    bit          named;
    named = 0;
    handle = $fopen(path, "r");
    while (handle != 0 && !$feof(handle)) begin
      if ($fgets(line, handle) == 0) break;
      if (line.len() < 2 || line.substr(0, 1) != "//") break;
      if ($sscanf(line, "// monitor readings: temperature_code 0x%h, supply_code 0x%h", temperature, supply) == 2) begin
        temperature_reading = temperature;
        supply_reading = supply;
        named = 1;
      end
    end
    if (handle != 0) $fclose(handle);
    if (!named)
      for (int i = 0; i + 2 < expected.size(); i++)
        if (expected[i][16] && expected[i + 2][14]) begin
          if (expected[i + 2][15]) supply_reading = expected[i + 2][11:0];
          else temperature_reading = expected[i + 2][11:0];
        end
    ts_monitor_feed::temperature_code = temperature_reading;
    ts_monitor_feed::supply_code = supply_reading;
  endtask

  task automatic read_case(input string name, input bit second);
    if (second) begin
      read_hex({case_dir, "/", name, ".rx.hex"}, next_rx);
      read_hex({case_dir, "/", name, ".tx.hex"}, next_tx);
    end else begin
      read_hex({case_dir, "/", name, ".rx.hex"}, case_rx);
      read_hex({case_dir, "/", name, ".tx.hex"}, case_tx);
      read_readings({case_dir, "/", name, ".rx.hex"}, case_tx);
    end
  endtask

  // ==========================================================================
  // Stream decoding
  // ==========================================================================

  // Each receive word is decoded once before sending, so that the sender
  // knows which words change the link error flag or the monitor alarm.
  localparam int INFO_FLAG        = 0;
  localparam int INFO_ERROR       = 1;
  localparam int INFO_CLEAR       = 2;
  localparam int INFO_MONITOR     = 3;
  localparam int INFO_PACKET      = 4;
  localparam int INFO_ALTERNATE   = 5;
  localparam int INFO_ALARM_KNOWN = 6;
  localparam int INFO_ALARM       = 7;
  localparam int INFO_ALARM_CLEAR = 8;

  // A conversion with its interval takes at most (40 + interval + 16) core
  // cycles here. A register write can wait in the receive FIFO behind at
  // most about 40 words, so a setting that stands for N words is in force
  // for at least (N - 40) core cycles.
  localparam int CONVERSION_CYCLES = 56;
  localparam int BACKLOG_WORDS     = 40;

  logic [15:0] send_info [$];
  int          send_lines [$];
  int          echo_start [$];
  int          echo_bins [$];

  function automatic bit outside(input logic [11:0] reading, input logic [15:0] high, input logic [15:0] low);
    return reading > high[11:0] || reading < low[11:0];
  endfunction

  task automatic decode_stream(ref logic [16:0] words [$]);
    bit          seen_sol;
    bit          packet_done;
    int          packet_type;
    int          count;
    int          length;
    logic [15:0] address;
    bit          flag;
    bit          monitor_on;
    bit          alternate;
    int          lines;
    logic [15:0] info;
    logic [15:0] registers [1:6];
    bit          temperature_out;
    bit          supply_out;
    bit          violation;
    int          run_temperature;
    int          run_supply;
    int          run_false;
    bit          alarm_due;
    bit          alarm_maybe;
    real         pair_conversions;
    int          needed;
    int          needed_pair;
    bit          quick;

    send_info.delete();
    send_lines.delete();
    echo_start.delete();
    echo_bins.delete();
    seen_sol = 0;
    packet_done = 1;
    packet_type = 0;
    count = 0;
    length = 0;
    address = 0;
    flag = 0;
    monitor_on = 0;
    alternate = 0;
    lines = 0;
    registers[1] = 16'h0000;
    registers[2] = 16'h0000;
    registers[3] = 16'h0FFF;
    registers[4] = 16'h0000;
    registers[5] = 16'h0FFF;
    registers[6] = 16'h0000;
    run_temperature = 0;
    run_supply = 0;
    run_false = 0;
    alarm_due = 0;
    alarm_maybe = 0;

    foreach (words[i]) begin
      info = '0;

      // Packet framing
      if (words[i][16]) begin
        if (seen_sol && !packet_done && packet_type >= 1 && packet_type <= 4) begin
          info[INFO_ERROR] = 1;
          if (packet_type == 1 && count >= 4) lines++;
        end
        seen_sol = 1;
        packet_type = int'(words[i][15:12]);
        address = words[i][15:0];
        count = 1;
        packet_done = 0;
        length = (packet_type == 4) ? 9 : 2;
        if (packet_type < 1 || packet_type > 4) info[INFO_ERROR] = 1;
        if (packet_type != 1) info[INFO_PACKET] = 1;
        if (packet_type == 1) echo_start.push_back(i);
      end else if (!seen_sol || packet_type < 1 || packet_type > 4) begin
        // discarded without an error
      end else if (packet_done) begin
        info[INFO_ERROR] = 1;
      end else begin
        count++;
        if (packet_type == 1 && count == 2) begin
          length = 5 + int'(words[i][10:0]);
          echo_bins.push_back(length - 4);
        end
        if (count == length) begin
          packet_done = 1;
          if (packet_type == 1) lines++;
          if (packet_type == 2 && address[7:0] == 8'h00) begin
            if (words[i][1]) info[INFO_CLEAR] = 1;
            if (words[i][0]) info[INFO_ALARM_CLEAR] = 1;
          end
          if (packet_type == 2 && address[7:0] >= 8'h01 && address[7:0] <= 8'h06)
            registers[address[2:0]] = words[i][15:0];
        end
      end

      // Link error flag
      if (info[INFO_ERROR]) flag = 1;
      else if (info[INFO_CLEAR]) flag = 0;
      info[INFO_FLAG] = flag;

      // Monitor alarm: known high once one channel has stood outside its
      // limits for the conversion in flight and two readings of its own,
      // known low once no violating setting has stood since the last
      // CLEAR with a conversion still in flight. Two readings of one
      // channel take two conversions, or up to four once the channels
      // alternate, as either channel may come first.
      if (registers[1][0]) monitor_on = 1;
      if (registers[1][1:0] == 2'b11) alternate = 1;
      temperature_out = registers[1][0] && outside(temperature_reading, registers[3], registers[4]);
      supply_out = registers[1][1:0] == 2'b11 && outside(supply_reading, registers[5], registers[6]);
      violation = temperature_out || supply_out;
      pair_conversions = alternate ? 5.0 : 3.0;
      needed = BACKLOG_WORDS + int'((2.0 * (CONVERSION_CYCLES + registers[2]) * core_period + 400.0) / core_period);
      needed_pair = BACKLOG_WORDS
                    + int'((pair_conversions * (CONVERSION_CYCLES + registers[2]) * core_period + 400.0) / core_period);
      quick = pair_conversions * (CONVERSION_CYCLES + registers[2]) * core_period + 400.0 < QUIET_NS;
      run_temperature = temperature_out ? run_temperature + 1 : 0;
      run_supply = supply_out ? run_supply + 1 : 0;
      run_false = violation ? 0 : run_false + 1;
      if (info[INFO_ALARM_CLEAR]) begin
        alarm_due = 0;
        alarm_maybe = violation || run_false < needed;
      end
      if (violation) alarm_maybe = 1;
      if (run_temperature >= needed_pair || run_supply >= needed_pair) alarm_due = 1;
      if (alarm_due || (violation && quick)) begin
        info[INFO_ALARM_KNOWN] = 1;
        info[INFO_ALARM] = 1;
      end else if (!alarm_maybe) info[INFO_ALARM_KNOWN] = 1;

      info[INFO_MONITOR] = monitor_on;
      info[INFO_ALTERNATE] = alternate;
      send_info.push_back(info);
      send_lines.push_back(lines);
    end
  endtask

  // A CLEAR of the link error flag is placed after every malformed packet,
  // so that each one is seen to raise status[1]. It goes only in front of
  // a sol that ends no packet early, and it changes no output word.
  task automatic insert_link_clears(ref logic [16:0] words [$]);
    logic [16:0] result [$];
    bit          seen_sol;
    bit          packet_done;
    int          packet_type;
    int          count;
    int          length;
    bit          flag;
    seen_sol = 0;
    packet_done = 1;
    packet_type = 0;
    count = 0;
    length = 0;
    flag = 0;
    foreach (words[i]) begin
      if (words[i][16]) begin
        if (seen_sol && !packet_done && packet_type >= 1 && packet_type <= 4) flag = 1;
        else if (flag && seen_sol) begin
          result.push_back({1'b1, 4'h2, 12'h000});
          result.push_back({1'b0, 16'h0002});
          flag = 0;
        end
        seen_sol = 1;
        packet_type = int'(words[i][15:12]);
        count = 1;
        packet_done = 0;
        length = (packet_type == 4) ? 9 : 2;
        if (packet_type < 1 || packet_type > 4) flag = 1;
      end else if (!seen_sol || packet_type < 1 || packet_type > 4) begin
      end else if (packet_done) flag = 1;
      else begin
        count++;
        if (packet_type == 1 && count == 2) length = 5 + int'(words[i][10:0]);
        if (count == length) packet_done = 1;
      end
      result.push_back(words[i]);
    end
    words = result;
  endtask

  // ==========================================================================
  // Receive sender
  // ==========================================================================

  logic [16:0] send_words [$];
  int          send_index = 0;
  int          send_stop = 0;
  bit          send_active = 1'b0;
  bit          send_abort = 1'b0;
  bit          send_ignore_ready = 1'b0;
  int          gap_percent = 0;
  int          gap_longest = 0;
  int          gap_left = 0;
  int          allowance = -1;
  int          abort_allowance = -1;
  bit          ready_opened = 1'b0;
  bit          ready_low_seen = 1'b0;
  real         ready_low_since = -1.0;
  real         last_take_time = 0.0;
  int          last_take_edge = 0;
  int          rx_edges = 0;
  real         rx_edge_time = 0.0;
  int          rx_edge_at_fall = 0;
  int          rx_edge_at_rise = 0;
  bit          link_error_possible = 1'b0;
  bit          alarm_possible = 1'b0;
  bit          packet_event = 1'b0;
  real         echo_take_time [$];

  task automatic take_word();
    logic [15:0] info;
    last_progress = $realtime;
    last_take_time = $realtime;
    last_take_edge = rx_edges;
    if (echo_take_time.size() < echo_start.size() && send_index == echo_start[echo_take_time.size()])
      echo_take_time.push_back($realtime);
    if (send_index < send_info.size()) begin
      info = send_info[send_index];
      if (info[INFO_ERROR]) link_error_possible = 1;
      if (info[INFO_MONITOR]) alarm_possible = 1;
      if (info[INFO_PACKET]) packet_event = 1;
    end
    send_index++;
    if (gap_percent > 0 && $urandom_range(99, 0) < gap_percent) gap_left = $urandom_range(gap_longest, 1);
  endtask

  initial begin : receive_sender
    bit ready;
    bit present;
    forever begin
      @(posedge rx_clk);
      rx_edges++;
      rx_edge_time = $realtime;
      ready = rx_ready;

      // rx_ready must stay low from shortly after rst_n falls until the
      // receive domain has left reset.
      if (checks_armed && rx_edges - rx_edge_at_fall >= RESET_EDGES && (!rst_n || rx_edges - rx_edge_at_rise <= 2) && ready)
        fail("rx_ready high while the receive domain is in reset");

      // transfer at this edge
      if (rx_valid && send_active) begin
        if (send_abort) send_index++;
        else if (ready_opened || (ready && ready_low_seen && rst_n)) take_word();
      end

      if (!ready) begin
        ready_low_seen = 1;
        if (ready_low_since < 0) ready_low_since = $realtime;
      end else ready_low_since = -1;
      if (ready && ready_low_seen && rst_n) ready_opened = 1;

      // The sender reacts to rx_ready low within 0 to 4 cycles, counted
      // from the first edge at which it sees ready low.
      if (ready_opened) begin
        if (ready) allowance = -1;
        else if (allowance < 0) allowance = $urandom_range(4, 0);
        else if (allowance > 0) allowance--;
      end
      if (send_abort) begin
        if (abort_allowance < 0) abort_allowance = $urandom_range(4, 0);
        else if (abort_allowance > 0) abort_allowance--;
      end

      // word for the next edge
      present = 0;
      if (send_active) begin
        if (send_abort) begin
          if (abort_allowance > 0 && send_index < send_words.size()) present = 1;
          else begin
            send_active = 0;
            send_abort = 0;
          end
        end else if (send_index >= send_words.size()) send_active = 0;
        else if (send_index >= send_stop) present = 0;
        else if (!ready_opened) present = 1;
        else if (gap_left > 0) gap_left--;
        else if (send_ignore_ready) present = 1;
        else if (allowance == 0) present = 0;
        else present = 1;
      end

      #2.0;
      if (present) begin
        rx_valid = 1'b1;
        {rx_sol, rx_data} = send_words[send_index];
      end else begin
        rx_valid = 1'b0;
        rx_sol = 1'($urandom);
        rx_data = 16'($urandom);
      end
    end
  end

  task automatic start_stream(ref logic [16:0] words [$]);
    send_words = words;
    decode_stream(send_words);
    echo_take_time.delete();
    send_index = 0;
    send_stop = send_words.size();
    send_abort = 0;
    send_ignore_ready = 0;
    gap_left = 0;
    abort_allowance = -1;
    send_active = 1;
    last_progress = $realtime;
  endtask

  task automatic request_abort();
    if (send_active) begin
      abort_allowance = -1;
      send_abort = 1;
    end
  endtask

  task automatic abort_stream();
    request_abort();
    wait (!send_active);
  endtask

  function automatic bit ready_stuck(input real span);
    return ready_low_since >= 0 && $realtime - ready_low_since > span;
  endfunction

  // ==========================================================================
  // Transmit receiver and checker
  // ==========================================================================

  localparam int MODE_IGNORE  = 0;
  localparam int MODE_COMPARE = 1;

  logic [16:0] expect_words [$];
  logic [16:0] pending_words [$];
  bit          pending_switch = 1'b0;
  int          expect_index = 0;
  int          expect_mode = 0;
  int          expect_line = -1;
  int          expect_position = 0;
  bit          monitor_relaxed = 1'b0;
  bit          monitor_alternate = 1'b0;
  bit          reading_seen = 1'b0;
  logic [11:0] temperature_reading;
  logic [11:0] supply_reading;
  int          words_checked = 0;
  real         last_word_time = 0.0;
  real         line_time [$];
  int          line_bins [$];
  int          tx_edges = 0;
  int          tx_edge_at_fall = 0;
  int          tx_edge_at_rise = 0;
  int          tx_low_edges = 0;
  int          first_word_edge = -1;
  int          restart_edge = -1;
  int          restart_word_edge = -1;
  logic [16:0] restart_words [$];
  int          restart_word_edges [$];
  bit          checks_armed = 1'b0;
  int          stall_mode = 0;
  int          stall_left = 0;
  int          stall_percent = 0;
  int          stall_shortest = 0;
  int          stall_longest = 0;
  bit          tx_hold = 1'b0;
  bit          tx_force = 1'b0;
  bit          reading_timed = 1'b0;
  int          header_edge = 0;
  int          reading_taken = -1;
  bit          reading_channel = 1'b0;
  int          reading_youngest = -1;

  function automatic logic [15:0] reading_word(input bit channel);
    return {channel, 1'b1, 2'b00, channel ? supply_reading : temperature_reading};
  endfunction

  // With the monitor feed following the core edge count, a reading names
  // the core edge after which the monitor took it. The header fields can
  // take it from the fourth edge after that one: the monitor takes the
  // feed at the next edge, the chip registers the value at the second and
  // records it at the third. Word 0 enters the transmit FIFO seven edges
  // after the header fields are taken, and the FIFO's synchronizer, send
  // stage and output register take over three tx_ref_clk periods more, so
  // at least three core edges. A reading is thus at least 14 edges old at
  // the edge count where tx_clk samples word 0; the bound leaves two edges
  // of margin for the clock crossing.
  localparam int READING_AGE_CYCLES = 12;

  task automatic check_reading_age(input logic [16:0] word);
    int age;
    int taken;
    if (word[16] || word[13:12] != 2'b00 || (!word[14] && word[15:0] != 16'h0000)) begin
      fail($sformatf("output line %0d word 2: got %05h, not a reading word", expect_line, word));
      return;
    end
    if (!word[14]) begin
      if (reading_taken >= 0)
        fail($sformatf("output line %0d word 2: no reading, after a line carried the one taken at core edge %0d",
                       expect_line, reading_taken));
      return;
    end

    age = int'(12'(12'(header_edge) - word[11:0]));
    taken = header_edge - age;
    if (reading_youngest < 0 || age < reading_youngest) reading_youngest = age;
    if (age < READING_AGE_CYCLES)
      fail($sformatf("output line %0d word 2: reading %03h taken at core edge %0d, %0d edges before its first word at edge %0d, %s %0d",
                     expect_line, word[11:0], taken, age, header_edge, "after the header fields were taken, at least",
                     READING_AGE_CYCLES));
    else if (taken < reading_taken)
      fail($sformatf("output line %0d word 2: reading taken at core edge %0d, older than the previous line's at %0d",
                     expect_line, taken, reading_taken));
    else if (taken > reading_taken && word[15] != (reading_taken >= 0 && !reading_channel))
      fail($sformatf("output line %0d word 2: new reading of channel %0d, expected the channels to alternate from temperature",
                     expect_line, word[15]));
    reading_taken = taken;
    reading_channel = word[15];
  endtask

  task automatic check_word(input logic [16:0] word);
    logic [16:0] expected;
    bit          good;
    if (expect_index >= expect_words.size()) begin
      fail($sformatf("unexpected output word %05h after the %0d expected words", word, expect_words.size()));
      expect_index++;
      return;
    end
    expected = expect_words[expect_index];
    if (expected[16]) begin
      expect_line++;
      expect_position = 0;
      line_time.push_back($realtime);
      line_bins.push_back(int'(expected[10:0]) + 1);
    end else expect_position++;

    if (expect_position == 0) header_edge = core_edges;
    good = (word == expected);

    // Monitor reading in header word 2
    if (!good && monitor_relaxed && expect_position == 2 && !word[16] && expected[14]) begin
      if (word[15:0] == 16'h0000 && !reading_seen) good = 1;
      if (monitor_alternate && (word[15:0] == reading_word(1'b0) || word[15:0] == reading_word(1'b1))) good = 1;
    end
    if (expect_position == 2 && word[14] && !word[16]) reading_seen = 1;

    if (reading_timed && expect_position == 2) check_reading_age(word);
    else if (!good)
      fail($sformatf("output line %0d word %0d: got %05h, expected %05h", expect_line, expect_position, word, expected));
    words_checked++;
    expect_index++;
  endtask

  initial begin : transmit_receiver
    logic [16:0] word;
    forever begin
      @(posedge tx_clk);
      tx_edges++;
      tx_low_edges = tx_ready ? 0 : tx_low_edges + 1;

      // Words that left before the transmit domain entered reset still
      // belong to the stream before the reset.
      if (pending_switch && tx_edges - tx_edge_at_fall >= TX_RESET_EDGES) begin
        expect_words = pending_words;
        expect_index = 0;
        expect_line = -1;
        expect_position = 0;
        monitor_relaxed = 0;
        line_time.delete();
        line_bins.delete();
        pending_switch = 0;
      end

      if (checks_armed) begin
        if (tx_edges - tx_edge_at_fall >= TX_RESET_EDGES && (!rst_n || tx_edges - tx_edge_at_rise <= 2) && tx_valid)
          fail($sformatf("tx_valid high while the transmit domain is in reset, tx_clk edge %0d after rst_n fell",
                         tx_edges - tx_edge_at_fall));
        // Words may still leave at the edge where tx_ready is first low
        // and at the four edges after it.
        if (tx_valid && tx_low_edges > 5)
          fail($sformatf("word sent %0d tx_clk cycles after tx_ready fell", tx_low_edges - 1));
      end

      // After a pulse that tx_ref_clk missed, the transmit domain is in reset
      // from the second to the third edge after the restart, so the word
      // sampled at the third edge was launched in reset.
      if (restart_edge >= 0) begin
        if (tx_edges - restart_edge == 3 && tx_valid)
          fail("tx_valid high at the third tx_clk edge after the transmit clock restarted");
        if (tx_edges - restart_edge > 3 && tx_valid && restart_word_edge < 0)
          restart_word_edge = tx_edges - restart_edge;
        if (tx_edges - restart_edge < TX_RESET_EDGES && tx_valid) begin
          restart_words.push_back({tx_sol, tx_data});
          restart_word_edges.push_back(tx_edges - restart_edge);
        end
      end

      if (tx_valid && checks_armed) begin
        word = {tx_sol, tx_data};
        last_word_time = $realtime;
        last_progress = $realtime;
        if (first_word_edge < 0) first_word_edge = tx_edges;
        if (expect_mode == MODE_COMPARE) check_word(word);
      end
    end
  end

  // Receiver's ready, launched 3 ns after the forwarded clock edge
  initial begin : transmit_ready
    bit low;
    forever begin
      @(posedge tx_clk);
      low = 0;
      if (stall_left > 0) begin
        stall_left--;
        low = 1;
      end else if (stall_mode != 0 && $urandom_range(999, 0) < stall_percent) begin
        stall_left = $urandom_range(stall_longest, stall_shortest);
        low = 1;
      end
      if (stall_mode == 2 && packet_event && stall_left == 0) begin
        stall_left = $urandom_range(stall_longest, stall_shortest);
        low = 1;
      end
      packet_event = 0;
      #3.0;
      tx_ready = tx_force || !(low || tx_hold);
    end
  end

  task automatic expect_stream(ref logic [16:0] words [$], input bit relaxed);
    expect_words = words;
    expect_index = 0;
    expect_line = -1;
    expect_position = 0;
    expect_mode = MODE_COMPARE;
    monitor_relaxed = relaxed;
    line_time.delete();
    line_bins.delete();
  endtask

  task automatic wait_expected();
    wait (!pending_switch && expect_index >= expect_words.size());
  endtask

  // ==========================================================================
  // Output timing against the forwarded clock
  // ==========================================================================

  real tx_rise_time = -1.0e9;
  real valid_change_time = -1.0e9;
  real data_change_time = -1.0e9;
  real rst_rise_time = -1.0e9;
  real rst_fall_time = 0.0;
  bit  timing_armed = 1'b0;

  always @(posedge tx_clk) begin
    if (timing_armed && $realtime - valid_change_time < TX_PERIOD / 4.0)
      fail($sformatf("tx_valid changed %0.3f ns before a tx_clk rising edge", $realtime - valid_change_time));
    if (timing_armed && rst_n && $realtime - rst_rise_time > 100.0 && $realtime - data_change_time < TX_PERIOD / 4.0)
      fail($sformatf("tx_data or tx_sol changed %0.3f ns before a tx_clk rising edge", $realtime - data_change_time));
    tx_rise_time = $realtime;
  end

  always @(tx_valid) begin
    if (timing_armed && $realtime - tx_rise_time < TX_PERIOD / 4.0)
      fail($sformatf("tx_valid changed %0.3f ns after a tx_clk rising edge", $realtime - tx_rise_time));
    valid_change_time = $realtime;
  end

  always @(tx_data or tx_sol) begin
    if (timing_armed && rst_n && $realtime - rst_rise_time > 100.0 && $realtime - tx_rise_time < TX_PERIOD / 4.0)
      fail($sformatf("tx_data or tx_sol changed %0.3f ns after a tx_clk rising edge", $realtime - tx_rise_time));
    data_change_time = $realtime;
  end

  // The transmit pins are launched at falling edges of tx_ref_clk and are
  // undefined from power-on until the first one. From the first tx_clk
  // rising edge after it, no word may leave while rst_n has been low since
  // power-on, and the pins change only at falling edges.
  real tx_fall_time = -1.0;
  bit  power_on_reset = 1'b1;

  always @(negedge tx_ref_clk) tx_fall_time = $realtime;

  always @(posedge tx_clk)
    if (power_on_reset && tx_fall_time >= 0.0 && tx_valid !== 1'b0)
      fail($sformatf("tx_valid %b at a tx_clk edge with rst_n low since power-on", tx_valid));

  always @(tx_valid or tx_sol or tx_data)
    if (tx_fall_time >= 0.0 && $realtime != tx_fall_time)
      fail($sformatf("transmit pins changed %0.3f ns after a falling edge of tx_ref_clk", $realtime - tx_fall_time));

  // ==========================================================================
  // Status pins and reset bookkeeping
  // ==========================================================================

  int  core_cycles = 0;
  bit  count_cycles = 1'b0;
  int  core_edges = 0;
  real core_edge_time = 0.0;

  always @(posedge core_clk) if (count_cycles) core_cycles++;

  always @(posedge core_clk) begin
    core_edges++;
    core_edge_time = $realtime;
  end

  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
    rx_edge_at_fall = rx_edges;
    tx_edge_at_fall = tx_edges;
    ready_opened = 0;
    ready_low_seen = 0;
    allowance = -1;
  end

  always @(posedge rst_n) begin
    power_on_reset = 0;
    rst_rise_time = $realtime;
    rx_edge_at_rise = rx_edges;
    tx_edge_at_rise = tx_edges;
    link_error_possible = 0;
    alarm_possible = 0;
    reading_seen = 0;
    if (checks_armed && tx_run && $realtime - rst_fall_time > 5.0 * TX_PERIOD
        && tx_edges - tx_edge_at_fall < int'(($realtime - rst_fall_time) / TX_PERIOD) - 1)
      fail("tx_clk did not run during reset");
  end

  // Status polling
  initial begin : status_watch
    forever begin
      #20.0;
      if (checks_armed) begin
        if (!rst_n && $realtime - rst_fall_time > 60.0 && status != 2'b00)
          fail($sformatf("status %b during reset", status));
        if (rst_n && status[1] && !link_error_possible)
          fail("status[1] set with no malformed packet or lost word sent");
        if (rst_n && status[0] && !alarm_possible)
          fail("status[0] set with the monitor never enabled");
      end
    end
  end

  int status_checks = 0;
  int alarm_rises = 0;
  int alarm_rise_edge = -1;

  // Core edge after which the alarm pin rose
  always @(posedge status[0]) begin
    alarm_rises++;
    alarm_rise_edge = core_edges;
  end

  task automatic check_status(input int bit_index, input bit expected, input string what);
    status_checks++;
    if (status[bit_index] !== expected)
      fail($sformatf("status[%0d] is %b, expected %b %s", bit_index, status[bit_index], expected, what));
  endtask

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================

  task automatic reset_chip(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    last_progress = $realtime;
  endtask

  // Quiet link in both directions
  task automatic drain();
    tx_force = 1;
    wait (!send_active || send_index >= send_stop);
    do #100.0; while ($realtime - last_word_time < QUIET_NS || $realtime - last_take_time < QUIET_NS);
    tx_force = 0;
    last_progress = $realtime;
  endtask

  // Expected status after a word
  task automatic check_after(input int index, input string when);
    logic [15:0] info;
    info = '0;
    info[INFO_ALARM_KNOWN] = 1;
    if (index >= 0) info = send_info[index];
    check_status(1, info[INFO_FLAG], when);
    if (info[INFO_ALARM_KNOWN]) check_status(0, info[INFO_ALARM], when);
  endtask

  function automatic bit pause_at(input int index);
    bit flag_before;
    flag_before = (index == 0) ? 1'b0 : send_info[index - 1][INFO_FLAG];
    return flag_before != send_info[index][INFO_FLAG] || send_info[index][INFO_ALARM_CLEAR];
  endfunction

  // Sends the loaded stream, pausing around every word that raises or
  // clears a status flag to read the status pins before and after it.
  task automatic send_checked(input bit pause);
    int next;
    if (!pause) begin
      wait (!send_active);
      return;
    end
    next = 0;
    forever begin
      while (next < send_info.size() && !pause_at(next)) next++;
      if (next >= send_info.size()) begin
        send_stop = send_words.size();
        wait (!send_active);
        return;
      end
      send_stop = next;
      drain();
      check_after(next - 1, $sformatf("before receive word %0d", next));
      send_stop = next + 1;
      drain();
      check_after(next, $sformatf("after receive word %0d (%05h)", next, send_words[next]));
      next++;
    end
  endtask

  task automatic finish_stream();
    wait_expected();
    drain();
    if (expect_index != expect_words.size())
      fail($sformatf("%0d output words received, %0d expected", expect_index, expect_words.size()));
  endtask

  task automatic run_case(input string name, input bit pause, input bit clears);
    read_case(name, 0);
    if (clears) insert_link_clears(case_rx);
    expect_stream(case_tx, 1'b1);
    start_stream(case_rx);
    monitor_alternate = send_info[send_info.size() - 1][INFO_ALTERNATE];
    send_checked(pause);
    finish_stream();
    check_after(send_info.size() - 1, "at the end of the stream");
  endtask

  task automatic set_traffic(input int gaps, input int longest_gap, input int stalls,
                             input int stall_per_mille, input int shortest, input int longest);
    gap_percent = gaps;
    gap_longest = longest_gap;
    stall_mode = stalls;
    stall_percent = stall_per_mille;
    stall_shortest = shortest;
    stall_longest = longest;
  endtask

  // ==========================================================================
  // Generated streams
  // ==========================================================================

  // After a reset every table entry is invalid, so every bin of a generated
  // line misses and its samples are zero.
  int made_block = 0;
  bit made_miss = 1'b0;

  task automatic make_clear();
    made_rx.delete();
    made_tx.delete();
  endtask

  task automatic make_clear_lines();
    made_samples.delete();
    made_offset.delete();
    made_block = 0;
    made_miss = 0;
  endtask

  task automatic make_register(input logic [7:0] address, input logic [15:0] value);
    made_rx.push_back({1'b1, 4'h2, 4'h0, address});
    made_rx.push_back({1'b0, value});
  endtask

  task automatic make_line(input int phase, input int bin_count, input bit block_start, input logic [15:0] reading);
    if (block_start) made_block = 0;
    made_rx.push_back({1'b1, 4'h1, block_start, 6'd0, 5'(phase)});
    made_rx.push_back({1'b0, 5'd0, 11'(bin_count - 1)});
    made_rx.push_back({1'b0, 16'(bin_count / 2)});
    made_rx.push_back({1'b0, 16'(bin_count / 4)});
    for (int b = 0; b < bin_count; b++) made_rx.push_back({1'b0, 16'($urandom)});
    made_tx.push_back({1'b1, 4'hA, made_block == 0, 11'(bin_count - 1)});
    made_tx.push_back({1'b0, made_miss, 5'(phase), 10'(made_block)});
    made_tx.push_back({1'b0, reading});
    for (int b = 0; b < bin_count; b++) made_tx.push_back(17'd0);
    made_block++;
    made_miss = 1;
  endtask

  task automatic send_made();
    logic [16:0] words [$];
    words = made_rx;
    foreach (made_tx[i]) expect_words.push_back(made_tx[i]);
    start_stream(words);
    wait (!send_active);
    make_clear();
  endtask

  // Weighted lines have no blind bins and one length within a block, so
  // only the block masks occur. Table entry i holds the mask of block index
  // i (taps 0 to 6 - i out of the block), and the bench works out each
  // output sample from the stored samples and weights.
  localparam int MADE_PHASES = 32;

  logic [15:0] made_weights [MADE_PHASES][8][8];
  logic [15:0] made_samples [$];
  int          made_offset [$];

  task automatic make_block_table();
    for (int index = 0; index < 8; index++) begin
      made_rx.push_back({1'b1, 4'h3, 8'h00, 4'(index)});
      made_rx.push_back({1'b0, 7'd0, 1'b1, 8'((9'd1 << (7 - index)) - 9'd1)});
    end
  endtask

  // Weight sets of one phase: random, or 1.0 on tap 7 alone
  task automatic make_weights(input int phase, input bit newest_only);
    for (int pattern = 0; pattern < 8; pattern++) begin
      made_rx.push_back({1'b1, 4'h4, 3'd0, 5'(phase), 4'(pattern)});
      for (int tap = 0; tap < 8; tap++) begin
        if (newest_only) made_weights[phase][pattern][tap] = (tap == 7) ? 16'h4000 : 16'h0000;
        else made_weights[phase][pattern][tap] = 16'($urandom_range(16'h4000, 0) - 16'h1800);
        made_rx.push_back({1'b0, made_weights[phase][pattern][tap]});
      end
    end
  endtask

  function automatic logic [7:0] round_saturate(input longint sum);
    longint rounded;
    rounded = (sum + 8192) >>> 14;
    if (rounded > 127) return 8'h7F;
    if (rounded < -128) return 8'h80;
    return 8'(rounded);
  endfunction

  task automatic make_weighted_line(input int phase, input int bin_count, input bit block_start);
    int          line;
    int          pattern;
    logic [15:0] sample;
    logic [15:0] weight;
    longint      sum_i;
    longint      sum_q;
    if (block_start) made_block = 0;
    line = made_offset.size();
    made_offset.push_back(made_samples.size());
    made_rx.push_back({1'b1, 4'h1, block_start, 6'd0, 5'(phase)});
    made_rx.push_back({1'b0, 5'd0, 11'(bin_count - 1)});
    made_rx.push_back(17'd0);
    made_rx.push_back(17'd0);
    for (int b = 0; b < bin_count; b++) begin
      sample = 16'($urandom);
      made_samples.push_back(sample);
      made_rx.push_back({1'b0, sample});
    end

    made_tx.push_back({1'b1, 4'hA, made_block == 0, 11'(bin_count - 1)});
    made_tx.push_back({1'b0, made_miss, 5'(phase), 10'(made_block)});
    made_tx.push_back(17'd0);
    pattern = (made_block < 7) ? made_block : 7;
    for (int b = 0; b < bin_count; b++) begin
      sum_i = 0;
      sum_q = 0;
      for (int tap = 7 - pattern; tap < 8; tap++) begin
        sample = made_samples[made_offset[line - 7 + tap] + b];
        weight = made_weights[phase][pattern][tap];
        sum_i += longint'($signed(sample[15:8])) * longint'($signed(weight));
        sum_q += longint'($signed(sample[7:0])) * longint'($signed(weight));
      end
      made_tx.push_back({1'b0, round_saturate(sum_i), round_saturate(sum_q)});
    end
    made_block++;
  endtask

  // ==========================================================================
  // Monitor schedule
  // ==========================================================================

  // The own monitor sequences judge each reading by status[0] between two
  // conversions. The bench sees only the pins, so it follows a conversion
  // schedule learnt from the core edges after which the alarm rises:
  // reading j of a run of conversions would raise it after core edge
  // schedule_base + j * schedule_period.
  localparam int          MONITOR_INTERVAL   = 100;
  localparam logic [11:0] TEMPERATURE_INSIDE = 12'h5A3;
  localparam logic [11:0] TEMPERATURE_ABOVE  = 12'h7A3;
  localparam logic [11:0] TEMPERATURE_BELOW  = 12'h3A3;
  localparam logic [11:0] SUPPLY_INSIDE      = 12'h9C4;
  localparam logic [11:0] SUPPLY_ABOVE       = 12'hA40;
  localparam logic [11:0] SUPPLY_BELOW       = 12'h8C4;
  localparam int          CLEAR_BEFORE       = 0;
  localparam int          CLEAR_MET          = 1;
  localparam int          CLEAR_AFTER        = 2;

  int schedule_base = 0;
  int schedule_period = 0;
  int schedule_offset = 0;
  int clear_offset = 0;
  bit clear_offset_found = 1'b0;

  function automatic int reading_edge(input int reading);
    return schedule_base + reading * schedule_period;
  endfunction

  // First reading whose mid-interval point before it is still ahead
  function automatic int next_reading();
    int reading;
    reading = (core_edges - schedule_base) / schedule_period;
    while (reading_edge(reading) - schedule_period / 2 <= core_edges + 4) reading++;
    return reading;
  endfunction

  // Alternating from idle, the even readings are of temperature
  function automatic int next_temperature_reading();
    int reading;
    reading = next_reading();
    return reading + reading % 2;
  endfunction

  task automatic wait_edge(input int cycle);
    wait (core_edges >= cycle);
    last_progress = $realtime;
  endtask

  task automatic before_reading(input int reading);
    wait_edge(reading_edge(reading) - schedule_period / 2);
  endtask

  task automatic check_reading(input int reading, input bit expected, input string what);
    wait_edge(reading_edge(reading) + schedule_period / 4);
    #1.0;
    check_status(0, expected, what);
  endtask

  task automatic feed(input logic [11:0] temperature, input logic [11:0] supply);
    ts_monitor_feed::temperature_code = temperature;
    ts_monitor_feed::supply_code = supply;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    make_register(address, value);
    send_made();
  endtask

  task automatic send_clear();
    write_register(8'h00, 16'h0001);
  endtask

  task automatic write_limits();
    make_register(8'h03, 16'h0700);
    make_register(8'h04, 16'h0400);
    make_register(8'h05, 16'h0A00);
    make_register(8'h06, 16'h0900);
    make_register(8'h02, 16'(MONITOR_INTERVAL));
  endtask

  // Receive edge inside core cycle `cycle` (after that core edge and
  // before the next), negative if none falls there. Both clocks run
  // unpaused at fixed periods.
  function automatic real receive_edge_in(input int cycle);
    real from;
    real next;
    from = core_edge_time + (cycle - core_edges) * core_period;
    next = rx_edge_time + RX_PERIOD * $ceil((from - rx_edge_time) / RX_PERIOD);
    return (next < from + core_period) ? next : -1.0;
  endfunction

  function automatic bit placeable(input int reading, input int offset);
    return receive_edge_in(reading_edge(reading) + offset) >= 0.0;
  endfunction

  // Register write timed to a core cycle. Started 5 ns after a receive
  // edge, the packet's header is taken at the second edge and its data
  // word at the third, and the receive link registers each word before
  // its FIFO, so the FIFO's write pointer moves at the fourth edge. That
  // edge is put inside core cycle `cycle`, from which the write reaches the
  // registers a fixed number of cycles later.
  task automatic write_timed(input logic [7:0] address, input logic [15:0] value, input int cycle);
    real         moves;
    int          take;
    logic [16:0] words [$];
    moves = receive_edge_in(cycle);
    if (moves < 0.0 || moves - 35.0 < $realtime + 1.0) begin
      fail($sformatf("no receive edge left to place a write in core cycle %0d", cycle));
      return;
    end
    #(moves - 35.0 - $realtime);
    take = rx_edges + 3;
    make_clear();
    make_register(address, value);
    words = made_rx;
    make_clear();
    start_stream(words);
    wait (!send_active);
    if (last_take_edge != take)
      fail($sformatf("timed write taken at receive edge %0d, planned for edge %0d", last_take_edge, take));
  endtask

  // Period and phase from two rises of the alarm with readings outside,
  // the monitor having been enabled from idle at core edge `enabled`. A
  // CLEAR between them lets the second rise show, a whole number of
  // conversions after the first.
  task automatic measure_schedule(input int enabled);
    int lowest;
    int highest;
    int rises;
    int first;
    int gap;
    int count;
    lowest = 40 + MONITOR_INTERVAL;
    highest = 48 + MONITOR_INTERVAL;
    rises = alarm_rises;
    wait (alarm_rises > rises || core_edges > enabled + 8 * highest);
    if (alarm_rises == rises) begin
      fail("no alarm within eight conversions of readings outside the limits");
      finish_run();
    end
    first = alarm_rise_edge;
    wait_edge(first + lowest / 2);
    send_clear();
    rises = alarm_rises;
    wait (alarm_rises > rises || core_edges > first + 8 * highest);
    if (alarm_rises == rises) begin
      fail("no alarm within eight conversions of readings outside the limits after a CLEAR");
      finish_run();
    end
    gap = alarm_rise_edge - first;
    count = (2 * gap + (lowest + highest) / 2) / (lowest + highest);
    if (count < 1 || gap % count != 0 || gap / count < lowest || gap / count > highest) begin
      fail($sformatf("alarms %0d core cycles apart, not a whole number of conversions of %0d to %0d cycles",
                     gap, lowest, highest));
      finish_run();
    end
    schedule_period = gap / count;
    schedule_offset = (alarm_rise_edge - enabled) % schedule_period;
    schedule_base = enabled + schedule_offset;
    last_progress = $realtime;
    $display("conversion schedule: %0d core cycles a conversion, alarms %0d conversions apart, first reading %0d %s",
             schedule_period, count, schedule_offset, "core cycles after the enabling write");
  endtask

  function automatic string clear_outcome(input int outcome);
    case (outcome)
      CLEAR_BEFORE: return "no alarm from the second reading outside, an alarm from the third";
      CLEAR_MET:    return "the alarm set by the second reading outside";
      default:      return "no alarm from the second or the third reading outside";
    endcase
  endfunction

  task automatic check_outcome(input int outcome, input int expected, input string what);
    status_checks++;
    if (outcome != expected)
      fail($sformatf("%s: %s, expected %s", what, clear_outcome(outcome), clear_outcome(expected)));
  endtask

  // A CLEAR placed `offset` core cycles from the schedule edge of the
  // second of two temperature readings above the high limit, after a
  // CLEAR between readings. A CLEAR before that reading completes leaves
  // the alarm to the third reading, one in its cycle leaves the alarm
  // set, and one after it leaves no alarm from either.
  task automatic clear_trial(input int offset, output int outcome);
    int first;
    first = next_reading();
    while (!placeable(first + 1, offset)) first++;
    before_reading(first);
    send_clear();
    check_reading(first, 1'b0, "after one temperature reading above its high limit");
    write_timed(8'h00, 16'h0001, reading_edge(first + 1) + offset);
    wait_edge(reading_edge(first + 1) + schedule_period / 4);
    #1.0;
    if (status[0]) begin
      outcome = CLEAR_MET;
      if (alarm_rise_edge != reading_edge(first + 1))
        fail($sformatf("alarm rose after core edge %0d, off the conversion schedule (%0d)",
                       alarm_rise_edge, reading_edge(first + 1)));
    end else begin
      wait_edge(reading_edge(first + 2) + schedule_period / 4);
      #1.0;
      outcome = status[0] ? CLEAR_BEFORE : CLEAR_AFTER;
    end
    $display("CLEAR at offset %0d from the second reading outside: %s", offset, clear_outcome(outcome));
  endtask

  // The one core cycle in which a CLEAR meets the completing second
  // reading outside, searched between offsets that must fall before and
  // after it
  task automatic find_clear_timing();
    int low;
    int high;
    int middle;
    int outcome;

    // Bounds
    low = -48;
    high = 8;
    clear_trial(low, outcome);
    check_outcome(outcome, CLEAR_BEFORE, $sformatf("CLEAR %0d core cycles ahead of the second reading outside", -low));
    if (outcome != CLEAR_BEFORE) return;
    clear_trial(high, outcome);
    check_outcome(outcome, CLEAR_AFTER, $sformatf("CLEAR %0d core cycles after the second reading outside", high));
    if (outcome != CLEAR_AFTER) return;

    // Bisection
    while (high - low > 1) begin
      middle = (low + high) / 2;
      clear_trial(middle, outcome);
      if (outcome == CLEAR_MET) break;
      if (outcome == CLEAR_BEFORE) low = middle;
      else high = middle;
    end
    status_checks++;
    if (outcome != CLEAR_MET) begin
      fail($sformatf("no CLEAR timing kept the alarm set: at offset %0d it came before the second %s, at %0d after it",
                     low, "reading outside", high));
      return;
    end
    clear_offset = middle;
    clear_offset_found = 1;

    // Neighbours, and the same cycle at another clock phase
    clear_trial(middle - 1, outcome);
    check_outcome(outcome, CLEAR_BEFORE, "CLEAR one core cycle before the completing one");
    clear_trial(middle + 1, outcome);
    check_outcome(outcome, CLEAR_AFTER, "CLEAR one core cycle after the completing one");
    clear_trial(middle, outcome);
    check_outcome(outcome, CLEAR_MET, "CLEAR in the completing core cycle, repeated");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // The first stream starts during this reset, so that its first word is
  // presented before rx_ready rises.
  task automatic power_on();
    rst_n = 1'b0;
    fork
      begin
        #200.0;
        rst_n = 1'b1;
        count_cycles = 1;
        #1.0;
        checks_armed = 1;
        #50.0;
        timing_armed = 1;
      end
    join_none
  endtask

  task automatic run_workload();
    int  first;
    int  last;
    int  bin_count;
    real span;
    set_traffic(0, 1, 0, 0, 1, 1);
    run_case("workload", 0, 0);

    // Lines 4 to 10, timed from the header of line 4 to the header of line
    // 11, so that pipeline fill and the last line's drain are left out.
    first = 4;
    last = 11;
    if (line_time.size() < 12) begin
      first = line_time.size() / 3;
      last = line_time.size() - 1;
    end
    if (last <= first) begin
      fail("workload has too few lines to measure throughput");
      return;
    end
    bin_count = 0;
    for (int l = first; l < last; l++) bin_count += line_bins[l];
    span = line_time[last] - line_time[first];
    $display("FIGURE throughput_msps %0.2f", 1000.0 * bin_count / span);
    $display("FIGURE steady_start_ns %0.1f", line_time[first]);
    $display("FIGURE steady_end_ns %0.1f", line_time[last]);
  endtask

  task automatic run_malformed();
    int start;
    set_traffic(15, 4, 0, 0, 1, 1);
    run_case("malformed", 1, 1);

    // Lost word: the chip stops taking words with tx_ready held low, and
    // words sent past rx_ready must overflow the receive FIFO.
    if (send_info[send_info.size() - 1][INFO_FLAG]) begin
      make_clear();
      make_register(8'h00, 16'h0002);
      start_stream(made_rx);
      wait (!send_active);
      drain();
      check_status(1, 1'b0, "after CLEAR of the link error flag");
    end
    expect_mode = MODE_IGNORE;
    tx_hold = 1;
    make_clear();
    for (int l = 0; l < 60; l++) make_line(l % 4, 32, l == 0, 16'h0000);
    start_stream(made_rx);
    while (send_active && !ready_stuck(2000.0)) #100.0;
    if (!send_active) fail("rx_ready never stayed low with tx_ready held low");
    check_status(1, 1'b0, "before any word was sent past rx_ready");
    start = send_index;
    link_error_possible = 1;
    send_ignore_ready = 1;
    send_stop = start + 64;
    wait (!send_active || send_index >= send_stop);
    #1000.0;
    check_status(1, 1'b1, "after words were sent past rx_ready into a full receive FIFO");
    if (rx_ready) fail("rx_ready high with the receive FIFO overflowing");
    send_ignore_ready = 0;
    abort_stream();

    // Clean stream after a reset
    rst_n = 1'b0;
    #100.0;
    tx_hold = 0;
    rst_n = 1'b1;
    #500.0;
    check_status(1, 1'b0, "after reset");
    run_case("reset_b", 1, 0);
  endtask

  task automatic run_monitor();
    real         start;
    logic [11:0] temperature;
    logic [11:0] supply;
    set_traffic(10, 4, 0, 0, 1, 1);

    run_case("monitor", 1, 0);
    temperature = temperature_reading;
    supply = supply_reading;

    // Own sequence after a reset, timed so that every check is unambiguous.
    // A conversion takes about 0.35 us, and with an interval of 1,024
    // cycles the next one starts about 9.1 us after the first.
    reset_chip(100.0);
    #300.0;
    expect_stream(made_tx, 1'b0);
    made_block = 0;
    made_miss = 0;
    make_clear();
    make_line(1, 8, 1'b1, 16'h0000);
    send_made();
    wait_expected();

    make_register(8'h02, 16'd1024);
    make_register(8'h01, 16'h0003);
    send_made();
    start = $realtime;
    #(4000.0);
    make_line(2, 8, 1'b0, reading_word(1'b0));
    send_made();
    wait_expected();
    check_status(0, 1'b0, "with readings inside the reset limits");
    if ($realtime < start + 13000.0) #(start + 13000.0 - $realtime);
    make_line(3, 8, 1'b0, reading_word(1'b1));
    send_made();
    wait_expected();
    make_register(8'h01, 16'h0000);
    make_register(8'h02, 16'd20);
    send_made();

    // The interval of 1,024 cycles that follows the last conversion may
    // still run, so the next start is awaited past its end.
    #10000.0;
    check_status(0, 1'b0, "after alternating conversions inside the limits");

    // An alarm on each limit, each cleared after the monitor is stopped.
    // The alarm takes two successive readings of the channel outside the
    // limit. With an interval of 20 cycles a conversion takes at most
    // 0.58 us, and after the switch to alternation the second supply
    // reading can end the fifth conversion, so each setting stands 4 us.
    for (int limit = 3; limit <= 6; limit++) begin
      logic [11:0] value;
      logic [11:0] rest;
      bit          above;
      bit          supply_limit;
      supply_limit = (limit >= 5);
      above = (limit == 3 || limit == 5);
      value = supply_limit ? supply : temperature;
      if ((above && value == 12'h000) || (!above && value == 12'hFFF)) continue;
      rest = above ? 12'hFFF : 12'h000;
      make_register(8'(limit), {4'h0, above ? value - 12'd1 : value + 12'd1});
      if (supply_limit) begin
        make_register(8'h01, 16'h0001);
        send_made();
        #3000.0;
        check_status(0, 1'b0, $sformatf("with limit %0d violated by supply only, converting temperature only", limit));
        make_register(8'h01, 16'h0003);
      end else make_register(8'h01, 16'h0001);
      send_made();
      #4000.0;
      check_status(0, 1'b1, $sformatf("after two readings with register %0d set to %03h against reading %03h", limit,
                                      above ? value - 12'd1 : value + 12'd1, value));
      make_register(8'h01, 16'h0000);
      send_made();
      #1000.0;
      check_status(0, 1'b1, "before CLEAR");
      make_register(8'(limit), {4'h0, rest});
      make_register(8'h00, 16'h0001);
      send_made();
      #1000.0;
      check_status(0, 1'b0, "after CLEAR of the monitor alarm");
    end
    drain();
    if (expect_index != expect_words.size())
      fail($sformatf("%0d output words received, %0d expected", expect_index, expect_words.size()));
  endtask

  // Temperature alone: single readings, pairs, CLEAR and a limit write
  // between readings
  task automatic check_temperature_pairs();
    int first;

    // Single readings outside
    first = next_reading();
    before_reading(first);
    feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
    send_clear();
    check_reading(first, 1'b0, "after a single temperature reading above its high limit");
    before_reading(first + 1);
    feed(TEMPERATURE_INSIDE, SUPPLY_INSIDE);
    check_reading(first + 1, 1'b0, "after a temperature reading inside its limits");
    before_reading(first + 2);
    feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
    check_reading(first + 2, 1'b0, "after temperature readings outside, inside and outside");
    before_reading(first + 3);
    feed(TEMPERATURE_BELOW, SUPPLY_INSIDE);
    check_reading(first + 3, 1'b1, "after a temperature reading above the high limit and one below the low limit");

    // CLEAR between two readings outside
    before_reading(first + 4);
    feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
    send_clear();
    check_reading(first + 4, 1'b0, "after one temperature reading above its high limit");
    before_reading(first + 5);
    send_clear();
    check_reading(first + 5, 1'b0, "after a second reading outside with a CLEAR between the two");
    check_reading(first + 6, 1'b1, "after the next reading outside");

    // Limit write between two readings outside
    before_reading(first + 7);
    send_clear();
    check_reading(first + 7, 1'b0, "after one temperature reading above its high limit");
    before_reading(first + 8);
    write_register(8'h03, 16'h0780);
    check_reading(first + 8, 1'b1, "after a second reading above a high limit rewritten between the two");
    before_reading(first + 9);
    write_register(8'h03, 16'h0700);
  endtask

  // CLEAR in the core cycle of a completing second reading outside, then
  // in that of the third: setting wins each time, the second time only
  // because the completing reading kept its own bit through the first
  task automatic check_clear_met();
    int first;
    first = next_reading();
    while (!placeable(first + 1, clear_offset) || !placeable(first + 2, clear_offset)) first++;
    before_reading(first);
    send_clear();
    check_reading(first, 1'b0, "after one temperature reading above its high limit");
    write_timed(8'h00, 16'h0001, reading_edge(first + 1) + clear_offset);
    check_reading(first + 1, 1'b1, "with a CLEAR in the core cycle in which the second reading outside completes");
    write_timed(8'h00, 16'h0001, reading_edge(first + 2) + clear_offset);
    check_reading(first + 2, 1'b1,
                  "with a CLEAR in the core cycle of the third reading outside, the second having kept its bit");
    before_reading(first + 3);
    send_clear();
    check_reading(first + 3, 1'b0, "after one reading outside with a CLEAR between it and the last");
    check_reading(first + 4, 1'b1, "after the next reading outside");
  endtask

  // Limit writes in the second reading's conversion and in its completing
  // cycle. The conversion takes 40 cycles in the monitor, so a write 20
  // cycles ahead of the completing one lands inside it.
  task automatic check_limit_meeting();
    int    first;
    int    offset;
    string when;

    // Raised above the second reading
    for (int pass = 0; pass < 2; pass++) begin
      offset = (pass == 0) ? clear_offset - 20 : clear_offset;
      when = (pass == 0) ? "during its conversion" : "in its completing core cycle";
      first = next_reading();
      while (!placeable(first + 1, offset)) first++;
      before_reading(first);
      feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
      send_clear();
      check_reading(first, 1'b0, "after one temperature reading above its high limit");
      write_timed(8'h03, 16'h07FF, reading_edge(first + 1) + offset);
      check_reading(first + 1, 1'b1, {"after a second reading above the high limit, raised above it ", when});
      before_reading(first + 2);
      write_register(8'h03, 16'h0700);
    end

    // Lowered below the second reading
    first = next_reading();
    while (!placeable(first + 1, clear_offset - 20)) first++;
    before_reading(first);
    send_clear();
    check_reading(first, 1'b0, "after one temperature reading above its high limit");
    before_reading(first + 1);
    feed(12'h6A3, SUPPLY_INSIDE);
    write_timed(8'h03, 16'h0600, reading_edge(first + 1) + clear_offset - 20);
    check_reading(first + 1, 1'b0, "after a reading inside the high limit, lowered below it during its conversion");
    check_reading(first + 2, 1'b0, "after the first reading above the lowered high limit");
    check_reading(first + 3, 1'b1, "after the second reading above the lowered high limit");
    before_reading(first + 4);
    feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
    write_register(8'h03, 16'h0700);
  endtask

  // Alternating channels, each with a bit of its own
  task automatic check_alternating_pairs();
    int first;

    // Temperature pair around supply
    first = next_temperature_reading();
    before_reading(first);
    feed(TEMPERATURE_ABOVE, SUPPLY_ABOVE);
    send_clear();
    check_reading(first, 1'b0, "after one temperature reading outside, alternating");
    check_reading(first + 1, 1'b0, "after the first supply reading outside");
    check_reading(first + 2, 1'b1, "at the second temperature reading outside, a supply reading outside between");

    // Supply pair around temperature
    before_reading(first + 3);
    feed(TEMPERATURE_INSIDE, SUPPLY_BELOW);
    send_clear();
    check_reading(first + 3, 1'b0, "after one supply reading below its low limit");
    check_reading(first + 4, 1'b0, "after a temperature reading inside its limits");
    check_reading(first + 5, 1'b1, "at the second supply reading below its low limit, a temperature reading between");

    // Temperature outside, inside, outside
    before_reading(first + 6);
    feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
    send_clear();
    check_reading(first + 6, 1'b0, "after one temperature reading outside, alternating");
    before_reading(first + 8);
    feed(TEMPERATURE_INSIDE, SUPPLY_INSIDE);
    check_reading(first + 8, 1'b0, "after a temperature reading inside its limits, alternating");
    before_reading(first + 10);
    feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
    check_reading(first + 10, 1'b0, "after temperature readings outside, inside and outside, alternating");
    check_reading(first + 12, 1'b1, "at the next temperature reading outside");
  endtask

  // CLEAR met by a completing reading clears the other channel's bit, and
  // the completing reading sets its own even when no alarm follows
  task automatic check_clear_met_alternating();
    int first;
    first = next_temperature_reading();
    while (!placeable(first + 2, clear_offset) || !placeable(first + 3, clear_offset)) first += 2;
    before_reading(first);
    feed(TEMPERATURE_ABOVE, SUPPLY_ABOVE);
    send_clear();
    check_reading(first, 1'b0, "after one temperature reading outside, alternating");
    check_reading(first + 1, 1'b0, "after the first supply reading outside");
    write_timed(8'h00, 16'h0001, reading_edge(first + 2) + clear_offset);
    check_reading(first + 2, 1'b1, "with a CLEAR in the core cycle of the second temperature reading outside");
    write_timed(8'h00, 16'h0001, reading_edge(first + 3) + clear_offset);
    check_reading(first + 3, 1'b0,
                  "with a CLEAR in the core cycle of the second supply reading outside, its bit cleared by the CLEAR before");
    check_reading(first + 4, 1'b0, "after the next temperature reading outside, whose bit the last CLEAR cleared");
    check_reading(first + 5, 1'b1, "after the next supply reading outside, whose bit the reading met by the CLEAR set");
  endtask

  // Both bits set, then a reset in the conversion of the next reading
  task automatic check_reset_in_conversion();
    int first;
    int enabled;
    int rises;
    int conversion;
    first = next_temperature_reading();
    before_reading(first);
    feed(TEMPERATURE_ABOVE, SUPPLY_ABOVE);
    send_clear();
    check_reading(first, 1'b0, "after one temperature reading outside, alternating");
    check_reading(first + 1, 1'b0, "after the first supply reading outside");

    // Reset and restart
    wait_edge(reading_edge(first + 2) - 24);
    $display("reset in the conversion of a temperature reading at %0.3f ns", $realtime);
    reset_chip(100.0);
    #300.0;

    write_limits();
    make_register(8'h01, 16'h0003);
    send_made();
    enabled = core_edges;
    rises = alarm_rises;
    wait (alarm_rises > rises || core_edges > enabled + 6 * schedule_period);
    last_progress = $realtime;
    status_checks++;
    if (alarm_rises == rises) fail("no alarm within six conversions outside the limits after a reset");
    else begin
      conversion = (alarm_rise_edge - enabled) / schedule_period;
      if (conversion != 2)
        fail($sformatf("alarm at conversion %0d after a reset in mid-conversion, expected at conversion 2, %s",
                       conversion, "the second temperature reading"));
    end
  endtask

  // Reset in the interval between two temperature readings outside. The
  // reset clears both bits, so of the next two readings outside only the
  // second sets the alarm. It is asserted a quarter conversion after the
  // first reading, well before the interval of MONITOR_INTERVAL cycles
  // ends, so that no conversion is running.
  task automatic check_reset_between_readings();
    int first;
    first = next_reading();
    before_reading(first);
    feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
    send_clear();
    check_reading(first, 1'b0, "after one temperature reading above its high limit");

    // Reset and restart
    if (core_edges >= reading_edge(first) + MONITOR_INTERVAL)
      fail($sformatf("reset at core edge %0d, past the interval after the reading at core edge %0d",
                     core_edges, reading_edge(first)));
    $display("reset between two temperature readings at %0.3f ns", $realtime);
    reset_chip(100.0);
    #300.0;

    write_limits();
    make_register(8'h01, 16'h0001);
    send_made();
    schedule_base = core_edges + schedule_offset;
    check_reading(0, 1'b0, "at the first temperature reading above its high limit after a reset between two such readings");
    check_reading(1, 1'b1, "at the second temperature reading above its high limit after a reset between two such readings");
  endtask

  // Conversions paused through MONITOR_CONTROL bit 0. The write is sent
  // in the interval after a reading, so no conversion is running when it
  // lands, and the pause outlasts the interval, so that the monitor is
  // idle when conversions are resumed.
  task automatic pause_conversions();
    write_register(8'h01, 16'h0000);
    wait_edge(core_edges + 3 * schedule_period);
  endtask

  // Conversions resumed from idle start at once, so reading j after the
  // resume follows the enabling write as reading j followed the write that
  // enabled the monitor when the schedule was measured. The two writes
  // reach the registers a few core cycles apart at most, well inside the
  // quarter conversion by which check_reading stays clear of a reading.
  task automatic resume_conversions(input logic [15:0] control);
    write_register(8'h01, control);
    schedule_base = core_edges + schedule_offset;
  endtask

  // CLEAR in mid-conversion of the second of two temperature readings
  // outside (section 10.2, first row; ECO1-R8). The CLEAR acts at once
  // and clears the temperature bit, so the completing reading outside
  // sets the bit again without an alarm, and the third reading outside
  // sets the alarm. A conversion starts at least 40 core cycles ahead of
  // the schedule edge at which it completes (section 7.4), and a write
  // placed in a core cycle acts in the registers a fixed number of cycles
  // later (6 here, as find_clear_timing meets the completing cycle at
  // offset -6). Writes placed 40 and 26 cycles ahead of the schedule edge
  // therefore act inside the conversion, near its start and in its
  // middle, for any such delay up to 25 cycles; none depends on the
  // offset that find_clear_timing finds.
  task automatic check_clear_mid_conversion();
    int first;
    int offset;
    for (int pass = 0; pass < 2; pass++) begin
      offset = (pass == 0) ? -40 : -26;
      first = next_reading();
      while (!placeable(first + 1, offset)) first++;
      before_reading(first);
      feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
      send_clear();
      check_reading(first, 1'b0, "after one temperature reading above its high limit");
      write_timed(8'h00, 16'h0001, reading_edge(first + 1) + offset);
      if (clear_offset_found)
        $display("CLEAR in mid-conversion, %0d core cycles before the completing one", clear_offset - offset);
      check_reading(first + 1, 1'b0,
                    $sformatf("after a second temperature reading above its high limit with a CLEAR placed %0d %s",
                              -offset, "core cycles ahead of it, in its conversion"));
      check_reading(first + 2, 1'b1,
                    "at the third temperature reading above its high limit, the second having set its bit after the CLEAR");
    end
  endtask

  // CLEAR writes with bit 0 at 0 (ECO1-R12): neither channel bit nor the
  // alarm flag changes (section 10.1, CLEAR write with bit 0 at 0). The
  // temperature bit is kept through a write of 0x0006, which clears the
  // link error and gap-miss flags only, and the alarm flag through writes
  // of 0x0006 and 0x0000 followed by readings inside the limits, which set
  // no alarm of their own.
  task automatic check_clear_without_alarm_bit();
    int first;
    first = next_reading();
    before_reading(first);
    feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
    send_clear();
    check_reading(first, 1'b0, "after one temperature reading above its high limit");
    before_reading(first + 1);
    write_register(8'h00, 16'h0006);
    check_reading(first + 1, 1'b1,
                  "after a second temperature reading above its high limit, a CLEAR of 0x0006 (bit 0 at 0) between the two");
    before_reading(first + 2);
    feed(TEMPERATURE_INSIDE, SUPPLY_INSIDE);
    write_register(8'h00, 16'h0006);
    check_reading(first + 2, 1'b1,
                  "after a CLEAR of 0x0006 (bit 0 at 0) with the alarm set, then a temperature reading inside its limits");
    before_reading(first + 3);
    write_register(8'h00, 16'h0000);
    check_reading(first + 3, 1'b1,
                  "after a CLEAR of 0x0000 with the alarm set, then a temperature reading inside its limits");
    before_reading(first + 4);
    feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
  endtask

  // The supply bit kept through a CLEAR write of 0x0000 between two supply
  // readings outside, a temperature reading inside between them
  // (ECO1-R12)
  task automatic check_clear_without_alarm_bit_supply();
    int first;
    first = next_temperature_reading();
    before_reading(first);
    feed(TEMPERATURE_INSIDE, SUPPLY_ABOVE);
    send_clear();
    check_reading(first, 1'b0, "after a temperature reading inside its limits, alternating");
    check_reading(first + 1, 1'b0, "after one supply reading above its high limit");
    before_reading(first + 2);
    write_register(8'h00, 16'h0000);
    check_reading(first + 2, 1'b0, "after a CLEAR of 0x0000 and a temperature reading inside its limits");
    check_reading(first + 3, 1'b1,
                  "at the second supply reading above its high limit, a CLEAR of 0x0000 (bit 0 at 0) between the two");
  endtask

  // Temperature only, paused and resumed (ECO1-R10): the temperature bit
  // set by one reading outside before the pause is kept through it, so the
  // first reading after the resume, also outside, sets the alarm (section
  // 10.1, conversions paused). While paused, with the bit set and a
  // reading outside waiting, no conversion may raise the alarm.
  task automatic check_pause_temperature();
    int first;
    first = next_reading();
    before_reading(first);
    feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
    send_clear();
    check_reading(first, 1'b0, "after one temperature reading above its high limit");
    pause_conversions();
    check_status(0, 1'b0, "while conversions are paused after one temperature reading above its high limit");
    resume_conversions(16'h0001);
    check_reading(0, 1'b1,
                  "at the first temperature reading after a pause, above its high limit as the last one before the pause");
  endtask

  // Alternating, paused and resumed (ECO1-R10): the supply bit set before
  // the pause is kept through it and through the temperature reading that
  // comes first after the resume, so the first supply reading after the
  // resume, also outside, sets the alarm.
  task automatic check_pause_alternating();
    int first;
    first = next_temperature_reading();
    before_reading(first);
    feed(TEMPERATURE_INSIDE, SUPPLY_ABOVE);
    send_clear();
    check_reading(first, 1'b0, "after a temperature reading inside its limits, alternating");
    check_reading(first + 1, 1'b0, "after one supply reading above its high limit");
    pause_conversions();
    check_status(0, 1'b0, "while alternating conversions are paused after one supply reading above its high limit");
    resume_conversions(16'h0003);
    check_reading(0, 1'b0, "after the first temperature reading after a pause, inside its limits");
    check_reading(1, 1'b1,
                  "at the first supply reading after a pause, above its high limit as the last one before the pause");
  endtask

  // A stretch of temperature-only conversions (ECO1-R11): the supply bit
  // set by one supply reading outside is kept until supply is read again,
  // so the first supply reading after alternation is turned back on, also
  // outside, sets the alarm (section 10.1, temperature only). Which
  // channel comes first after the switch back is not stated, so the alarm
  // is checked after the second reading, by which one supply reading has
  // completed, and no earlier. The conversions run on without a pause, so
  // the schedule holds throughout.
  task automatic check_temperature_only();
    int first;
    first = next_temperature_reading();
    before_reading(first);
    feed(TEMPERATURE_INSIDE, SUPPLY_ABOVE);
    send_clear();
    check_reading(first, 1'b0, "after a temperature reading inside its limits, alternating");
    check_reading(first + 1, 1'b0, "after one supply reading above its high limit");
    write_register(8'h01, 16'h0001);
    for (int reading = first + 2; reading <= first + 4; reading++)
      check_reading(reading, 1'b0, "after a temperature-only reading inside its limits, the supply bit set");
    before_reading(first + 5);
    write_register(8'h01, 16'h0003);
    check_reading(first + 6, 1'b1,
                  {"after two readings with alternation turned back on, the first supply reading above its high limit ",
                   "as the last one before the temperature-only stretch"});
  endtask

  // Monitor alarm on two successive readings of a channel outside its
  // limits, with its meeting cases
  task automatic run_monitor_pairs();
    int enabled;
    set_traffic(0, 1, 0, 0, 1, 1);
    make_clear();
    expect_stream(made_tx, 1'b0);
    #500.0;

    // Temperature only
    feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
    write_limits();
    make_register(8'h01, 16'h0001);
    send_made();
    enabled = core_edges;
    measure_schedule(enabled);

    check_temperature_pairs();
    find_clear_timing();
    if (clear_offset_found) begin
      $display("a CLEAR meets a completing reading at offset %0d", clear_offset);
      check_clear_met();
      check_limit_meeting();
    end
    check_clear_mid_conversion();
    check_clear_without_alarm_bit();
    check_pause_temperature();
    check_reset_between_readings();

    // Alternation restarts from idle, temperature first
    write_register(8'h01, 16'h0000);
    wait_edge(core_edges + 2 * schedule_period);
    feed(TEMPERATURE_ABOVE, SUPPLY_ABOVE);
    make_register(8'h00, 16'h0001);
    make_register(8'h01, 16'h0003);
    send_made();
    enabled = core_edges;
    measure_schedule(enabled);

    check_alternating_pairs();
    if (clear_offset_found) check_clear_met_alternating();
    check_clear_without_alarm_bit_supply();
    check_pause_alternating();
    check_temperature_only();

    // Alternation restarts from idle, temperature first
    pause_conversions();
    resume_conversions(16'h0003);
    check_reset_in_conversion();

    drain();
    if (expect_index != expect_words.size())
      fail($sformatf("%0d output words received, %0d expected", expect_index, expect_words.size()));
  endtask

  // Mid-line reset trigger
  task automatic wait_mid_line(input bit transmit_side);
    int line;
    int target;
    if (!transmit_side) begin
      line = (echo_start.size() > 2) ? 2 : echo_start.size() - 1;
      target = echo_start[line] + 4 + echo_bins[line] / 2;
      wait (send_index >= target || !send_active);
    end else begin
      int count;
      count = 0;
      target = -1;
      foreach (expect_words[i]) if (expect_words[i][16]) begin
        if (count == 1 || target < 0) target = i + 3 + int'(expect_words[i][10:0]) / 2;
        count++;
      end
      wait (expect_index >= target);
    end
    #($urandom_range(9000, 0) / 1000.0);
  endtask

  // Leading words without sol are discarded by the chip and change no
  // output. Dropping them puts a packet header in the first cycle in which
  // rx_ready is high, where its loss would show.
  task automatic start_after_reset(input bit header_first);
    logic [16:0] words [$];
    pending_words = next_tx;
    pending_switch = 1;
    wait (!send_active);
    words = next_rx;
    while (header_first && words.size() > 0 && !words[0][16]) void'(words.pop_front());
    start_stream(words);
  endtask

  task automatic reset_pulse(input real low_ns, input bit transmit_side);
    reset_chip(100.0);
    #200.0;
    expect_stream(case_tx, 1'b0);
    start_stream(case_rx);
    wait_mid_line(transmit_side);
    $display("reset of %0.0f ns in mid-line on the %s side at %0.3f ns", low_ns,
             transmit_side ? "transmit" : "receive", $realtime);
    rst_n = 1'b0;
    request_abort();
    #(low_ns);
    rst_n = 1'b1;
    start_after_reset(low_ns > 50.0);
    send_checked(1);
    finish_stream();
    check_after(send_info.size() - 1, "at the end of the stream after the reset");
  endtask

  task automatic run_reset_pulses();
    set_traffic(10, 3, 0, 0, 1, 1);
    read_case("reset_a", 0);
    read_case("reset_b", 1);
    reset_pulse(100.0, 0);
    reset_pulse(15.0, 0);
    reset_pulse(100.0, 1);
    reset_pulse(15.0, 1);
  endtask

  // Port polling while domains are apart
  task automatic check_apart(input real span, input bit ready_low, input string domain);
    real end_time;
    end_time = $realtime + span;
    while ($realtime < end_time) begin
      #20.0;
      if (ready_low && rx_ready) fail($sformatf("rx_ready high while the %s domain is in reset", domain));
      if (tx_valid) fail($sformatf("tx_valid high while the %s domain is in reset", domain));
      if (status != 2'b00) fail($sformatf("status %b while the %s domain is in reset", status, domain));
      last_progress = $realtime;
    end
  endtask

  task automatic reset_apart(input int domain);
    string name;
    name = (domain == 0) ? "core" : (domain == 1) ? "receive" : "transmit";
    reset_chip(100.0);
    #200.0;
    expect_stream(case_tx, 1'b0);
    start_stream(case_rx);
    wait_mid_line(domain == 2);
    $display("reset with the %s clock paused across the release at %0.3f ns", name, $realtime);
    rst_n = 1'b0;
    request_abort();
    #150.0;
    case (domain)
      0: core_run = 0;
      1: rx_run = 0;
      default: tx_run = 0;
    endcase
    #50.0;
    rst_n = 1'b1;
    start_after_reset(1'b1);
    if (domain == 2) begin
      int resume_edge;
      bit waiting;
      // Transmit FIFO fill while the clock is paused
      check_apart(3000.0, 1'b0, name);
      while (send_active && !ready_stuck(1000.0)) check_apart(500.0, 1'b0, name);
      waiting = (send_index > 0 && send_lines[send_index - 1] > 0);
      first_word_edge = -1;
      resume_edge = tx_edges;
      tx_run = 1;
      if (waiting) begin
        wait (first_word_edge >= 0);
        $display("transmit clock resumed with %0d lines taken, first word at tx_clk edge %0d",
                 send_lines[send_index - 1], first_word_edge - resume_edge);
        if (first_word_edge - resume_edge > 8)
          fail($sformatf("first waiting word left at tx_clk edge %0d after the clock resumed", first_word_edge - resume_edge));
      end
    end else begin
      check_apart(2000.0, 1'b1, name);
      if (domain == 0) core_run = 1;
      else rx_run = 1;
    end
    send_checked(1);
    finish_stream();
    check_after(send_info.size() - 1, "at the end of the stream after the reset");
  endtask

  // Transmit clock stopped for the whole pulse, either in mid-line or before
  // any word has left since the last reset. Words sampled at the first two
  // edges after the restart were launched before the transmit domain's
  // reset, so they are held to the old stream, and every later word to the
  // new one.
  task automatic reset_transmit_stopped(input real low_ns, input bit mid_line);
    logic [16:0] none [$];
    string       place;
    place = mid_line ? "in mid-line" : "before any output";
    reset_chip(100.0);
    #200.0;
    if (mid_line) begin
      expect_stream(case_tx, 1'b0);
      start_stream(case_rx);
      wait_mid_line(1'b1);
    end else expect_stream(none, 1'b0);
    $display("reset of %0.0f ns with the transmit clock stopped %s at %0.3f ns", low_ns, place, $realtime);
    tx_run = 0;
    #(3.0 * TX_PERIOD);
    rst_n = 1'b0;
    request_abort();
    #(low_ns);
    rst_n = 1'b1;
    start_after_reset(low_ns > 50.0);

    // Core takes the new stream with the transmit clock still stopped
    #3000.0;
    while (send_active && !ready_stuck(1000.0)) #500.0;
    last_progress = $realtime;
    $display("transmit clock restarted at %0.3f ns with %0d lines taken", $realtime,
             (send_index > 0) ? send_lines[send_index - 1] : 0);
    restart_word_edge = -1;
    restart_edge = tx_edges;
    tx_run = 1;

    send_checked(1);
    finish_stream();
    check_after(send_info.size() - 1, "at the end of the stream after the reset");
    $display("first word of the new stream at tx_clk edge %0d after the restart", restart_word_edge);
    restart_edge = -1;
  endtask

  task automatic run_reset_domains();
    set_traffic(10, 3, 0, 0, 1, 1);
    read_case("reset_a", 0);
    read_case("reset_b", 1);
    reset_apart(0);
    reset_apart(1);
    reset_apart(2);
    reset_transmit_stopped(100.0, 1'b1);
    reset_transmit_stopped(15.0, 1'b1);
    reset_transmit_stopped(100.0, 1'b0);
    reset_transmit_stopped(15.0, 1'b0);
  endtask

  // Transmit reset with tx_ref_clk stopped after 63 words of a 200-bin line
  // have left at the pins. The transmit FIFO's six-bit read pointer then
  // stands at 64, which reads as 0, with words of the line still in the
  // FIFO, and the core refills the FIFO with a new stream while the clock
  // is stopped. After the restart only old-stream words may leave at the
  // first two tx_clk edges, then the new stream once, complete and in
  // order.
  localparam int  RESTART_BINS  = 200;
  localparam int  RESTART_WORDS = 63;
  localparam real RESTART_WAIT  = 30000.0;

  task automatic run_tx_restart();
    logic [16:0] words [$];
    set_traffic(0, 1, 0, 0, 1, 1);
    reset_chip(100.0);
    #200.0;

    // New stream: table, weights and three lines of 16 bins
    make_clear();
    make_clear_lines();
    make_block_table();
    make_weights(1, 1'b0);
    make_weights(2, 1'b0);
    for (int line = 0; line < 3; line++) make_weighted_line(1 + line % 2, 16, line == 0);
    next_rx = made_rx;
    next_tx = made_tx;

    // Old stream, every bin a miss
    make_clear();
    make_clear_lines();
    make_line(4, RESTART_BINS, 1'b1, 16'h0000);
    expect_stream(made_tx, 1'b0);
    words = made_rx;
    make_clear();
    start_stream(words);

    // Clock stopped low, so the next word stays on the pins
    wait (expect_index >= RESTART_WORDS);
    tx_run = 0;
    #(TX_PERIOD);
    $display("transmit clock stopped after %0d words of a %0d-bin line at %0.3f ns", expect_index, RESTART_BINS,
             $realtime);

    // Reset and new stream with the clock stopped
    rst_n = 1'b0;
    request_abort();
    #100.0;
    rst_n = 1'b1;
    start_after_reset(1'b1);
    wait (!send_active);
    while ($realtime - rst_rise_time < RESTART_WAIT) begin
      #1000.0;
      last_progress = $realtime;
    end

    // Restart
    restart_words.delete();
    restart_word_edges.delete();
    restart_word_edge = -1;
    restart_edge = tx_edges;
    tx_run = 1;
    $display("transmit clock restarted at %0.3f ns with %0d lines taken", $realtime,
             (send_index > 0) ? send_lines[send_index - 1] : 0);
    finish_stream();
    restart_edge = -1;
    foreach (restart_words[i])
      if (restart_words[i][16])
        fail($sformatf("transmit restart: word %05h with tx_sol at tx_clk edge %0d after the restart, %s",
                       restart_words[i], restart_word_edges[i], "before the transmit domain was reset"));
    $display("transmit restart: %0d words at the first two tx_clk edges, first new-stream word at edge %0d",
             restart_words.size(), restart_word_edge);
  endtask

  // Echo lines of N bins sent back to back at the full receive rate. The
  // core spends N + 3 cycles on a window, so the output keeps pace with
  // the input for every N: rx_ready stays high while the lines arrive, and
  // the output line period equals the input period of 4 + N receive
  // cycles. The first lines of each length are left out of the period, as
  // the pipeline fills; the slack covers the latency's spread over the
  // clock crossings, well below what one extra core cycle a line adds up to.
  localparam int  RATE_LENGTHS [5] = '{1, 2, 3, 8, 16};
  localparam int  RATE_LINES      = 64;
  localparam int  RATE_SKIP_LINES = 8;
  localparam real RATE_SLACK_NS   = 30.0;

  bit rate_watch = 1'b0;
  int rate_ready_lows = 0;

  always @(posedge rx_clk) if (rate_watch && !rx_ready) rate_ready_lows++;

  task automatic run_issue_rate();
    int  first;
    int  last;
    int  length;
    int  from;
    real nominal;
    real output_span;
    real input_span;
    logic [16:0] words [$];
    set_traffic(0, 1, 0, 0, 1, 1);
    reset_chip(100.0);
    #200.0;

    // One block of back-to-back lines for each length
    make_clear();
    make_clear_lines();
    make_block_table();
    for (int phase = 0; phase < 3; phase++) make_weights(phase, 1'b0);
    foreach (RATE_LENGTHS[i])
      for (int line = 0; line < RATE_LINES; line++) make_weighted_line(line % 3, RATE_LENGTHS[i], line == 0);
    expect_stream(made_tx, 1'b0);
    words = made_rx;
    make_clear();
    start_stream(words);

    // Table and weights ahead of the lines, so that no packet waits for a window
    send_stop = echo_start[0];
    drain();

    first = 0;
    while (first < echo_start.size()) begin
      length = echo_bins[first];
      last = first;
      while (last + 1 < echo_start.size() && echo_bins[last + 1] == length) last++;

      // One length, back to back
      rate_ready_lows = 0;
      rate_watch = 1;
      send_stop = (last + 1 < echo_start.size()) ? echo_start[last + 1] : send_words.size();
      wait (send_index >= send_stop);
      rate_watch = 0;
      drain();

      // Periods over the lines after the fill
      from = first + RATE_SKIP_LINES;
      if (line_time.size() <= last || echo_take_time.size() <= last) begin
        fail($sformatf("issue rate: %0d output lines for %0d echo lines of %0d bins each", line_time.size() - first,
                       last - first + 1, length));
        return;
      end
      nominal = (last - from) * (length + 4) * RX_PERIOD;
      output_span = line_time[last] - line_time[from];
      input_span = echo_take_time[last] - echo_take_time[from];
      $display("%0d-bin lines: output every %0.2f ns, input every %0.2f ns (nominal %0.2f), rx_ready low at %0d edges",
               length, output_span / (last - from), input_span / (last - from), nominal / (last - from),
               rate_ready_lows);
      if (rate_ready_lows > 0)
        fail($sformatf("issue rate: rx_ready low at %0d receive edges while %0d-bin lines were sent back to back",
                       rate_ready_lows, length));
      if (output_span > nominal + RATE_SLACK_NS || output_span < nominal - RATE_SLACK_NS)
        fail($sformatf("issue rate: %0d-bin lines left every %0.2f ns, against %0.2f ns at the receive link",
                       length, output_span / (last - from), nominal / (last - from)));
      first = last + 1;
    end
    finish_stream();
  endtask

  // Twelve lines of four bins with 1.0 on tap 7 alone in every weight set,
  // so each output line repeats its newest line. Built with fewer than
  // eight taps, the array must still hold the newest lines.
  task automatic run_taps_newest();
    logic [16:0] words [$];
    set_traffic(10, 3, 0, 0, 1, 1);
    reset_chip(100.0);
    #200.0;
    make_clear();
    make_clear_lines();
    make_block_table();
    make_weights(6, 1'b1);
    for (int line = 0; line < 12; line++) make_weighted_line(6, 4, line == 0);
    expect_stream(made_tx, 1'b0);
    words = made_rx;
    make_clear();
    start_stream(words);
    finish_stream();
  endtask

  // One-bin echo lines at the full receive rate start their windows five
  // or six core cycles apart, within the framer's slot delay, while the
  // monitor converts every 60 core cycles or so, alternating channels. Each
  // header is checked exactly except word 2, which must carry a reading
  // taken before the line started, no older than the previous line's.
  localparam int AGE_LINES          = 320;
  localparam int AGE_INTERVAL       = 16;

  bit feed_counts = 1'b0;

  always @(negedge core_clk) if (feed_counts) feed(12'(core_edges), 12'(core_edges));

  task automatic run_reading_age();
    logic [16:0] words [$];
    set_traffic(0, 1, 0, 0, 1, 1);
    reset_chip(100.0);
    #200.0;

    // Monitor enabled ahead of the lines
    feed_counts = 1;
    make_clear();
    make_clear_lines();
    make_register(8'h02, 16'(AGE_INTERVAL));
    make_register(8'h01, 16'h0003);
    for (int line = 0; line < AGE_LINES; line++) make_line(line % 32, 1, line % 16 == 0, 16'h0000);
    expect_stream(made_tx, 1'b0);
    words = made_rx;
    make_clear();

    reading_timed = 1;
    reading_taken = -1;
    reading_youngest = -1;
    start_stream(words);
    finish_stream();
    reading_timed = 0;
    feed_counts = 0;
    feed(temperature_reading, supply_reading);

    if (reading_taken < 0) fail("no output line carried a monitor reading");
    $display("monitor readings in headers: the youngest was taken %0d core edges before its line's first word, %s %0d",
             reading_youngest, "the bound is", READING_AGE_CYCLES);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload":      run_workload();
      "backpressure":  begin set_traffic(20, 8, 1, 30, 1, 60); run_case("backpressure", 1, 0); end
      "midstream":     begin set_traffic(10, 4, 0, 0, 1, 1); run_case("midstream", 1, 0); end
      "midstream_bp":  begin set_traffic(10, 4, 2, 2, 150, 600); run_case("midstream", 1, 0); end
      "gapmiss":       begin set_traffic(15, 6, 0, 0, 1, 1); run_case("gapmiss", 1, 0); end
      "malformed":     run_malformed();
      "blocks":        begin set_traffic(15, 6, 1, 10, 1, 20); run_case("blocks", 1, 0); end
      "monitor":       run_monitor();
      "monitor_pairs": run_monitor_pairs();
      "reset_pulses":  run_reset_pulses();
      "reset_domains": run_reset_domains();
      "tx_restart":    run_tx_restart();
      "issue_rate":    run_issue_rate();
      "taps_newest":   run_taps_newest();
      "reading_age":   run_reading_age();
      "random": begin
        set_traffic($urandom_range(40, 0), $urandom_range(12, 1), 1, $urandom_range(60, 1), 1, $urandom_range(200, 2));
        run_case(random_case, 1, 0);
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : main_sequence
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.51;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("case=%s", random_case)) random_case = "blocks";
    void'($urandom(seed));
    scan_in = 4'($urandom);
    temperature_reading = 12'h5A3;
    supply_reading = 12'h9C4;
    ts_monitor_feed::temperature_code = temperature_reading;
    ts_monitor_feed::supply_code = supply_reading;
    $display("test %s, seed %0d, core_clk %0.3f ns, rx_clk %0.3f ns, tx_ref_clk %0.3f ns",
             test_name, seed, core_period, RX_PERIOD, TX_PERIOD);

    power_on();

    // A run may chain tests with '+', each after the one before it
    begin
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == "+") begin
          run_test(test_name.substr(start, i - 1));
          start = i + 1;
        end
    end

    finish_run();
  end

endmodule
