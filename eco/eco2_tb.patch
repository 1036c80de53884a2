diff -ruN base/tb/gfr_chip_tb.sv work/tb/gfr_chip_tb.sv
--- base/tb/gfr_chip_tb.sv	2026-12-26 01:07:03.039590342 +0000
+++ work/tb/gfr_chip_tb.sv	2026-12-26 03:57:16.052273223 +0000
@@ -19,10 +19,12 @@
   localparam real QUIET_NS         = 1500.0;
   localparam int  REPORT_LIMIT     = 12;
 
-  // A link domain is taken to be in reset from the fourth edge of its clock
-  // after rst_n falls, which allows for a two-stage assertion synchronizer
-  // and the forwarding delay of tx_clk.
+  // The receive domain is taken to be in reset from the fourth edge of
+  // rx_clk after rst_n falls, which allows for a two-stage assertion
+  // synchronizer. The transmit pins may still carry a word of the old
+  // stream at the first two tx_clk edges, and none from the third.
   localparam int  RESET_EDGES      = 4;
+  localparam int  TX_RESET_EDGES   = 3;
 
   string       test_name;
   string       case_dir;
@@ -459,12 +461,15 @@
   bit          link_error_possible = 1'b0;
   bit          alarm_possible = 1'b0;
   bit          packet_event = 1'b0;
+  real         echo_take_time [$];
 
   task automatic take_word();
     logic [15:0] info;
     last_progress = $realtime;
     last_take_time = $realtime;
     last_take_edge = rx_edges;
+    if (echo_take_time.size() < echo_start.size() && send_index == echo_start[echo_take_time.size()])
+      echo_take_time.push_back($realtime);
     if (send_index < send_info.size()) begin
       info = send_info[send_index];
       if (info[INFO_ERROR]) link_error_possible = 1;
@@ -546,6 +551,7 @@
   task automatic start_stream(ref logic [16:0] words [$]);
     send_words = words;
     decode_stream(send_words);
+    echo_take_time.delete();
     send_index = 0;
     send_stop = send_words.size();
     send_abort = 0;
@@ -602,6 +608,8 @@
   int          first_word_edge = -1;
   int          restart_edge = -1;
   int          restart_word_edge = -1;
+  logic [16:0] restart_words [$];
+  int          restart_word_edges [$];
   bit          checks_armed = 1'b0;
   int          stall_mode = 0;
   int          stall_left = 0;
@@ -610,11 +618,59 @@
   int          stall_longest = 0;
   bit          tx_hold = 1'b0;
   bit          tx_force = 1'b0;
+  bit          reading_timed = 1'b0;
+  int          header_edge = 0;
+  int          reading_taken = -1;
+  bit          reading_channel = 1'b0;
+  int          reading_youngest = -1;
 
   function automatic logic [15:0] reading_word(input bit channel);
     return {channel, 1'b1, 2'b00, channel ? supply_reading : temperature_reading};
   endfunction
 
+  // With the monitor feed following the core edge count, a reading names
+  // the core edge after which the monitor took it. The header fields can
+  // take it from the fourth edge after that one: the monitor takes the
+  // feed at the next edge, the chip registers the value at the second and
+  // records it at the third. Word 0 enters the transmit FIFO seven edges
+  // after the header fields are taken, and the FIFO's synchronizer, send
+  // stage and output register take over three tx_ref_clk periods more, so
+  // at least three core edges. A reading is thus at least 14 edges old at
+  // the edge count where tx_clk samples word 0; the bound leaves two edges
+  // of margin for the clock crossing.
+  localparam int READING_AGE_CYCLES = 12;
+
+  task automatic check_reading_age(input logic [16:0] word);
+    int age;
+    int taken;
+    if (word[16] || word[13:12] != 2'b00 || (!word[14] && word[15:0] != 16'h0000)) begin
+      fail($sformatf("output line %0d word 2: got %05h, not a reading word", expect_line, word));
+      return;
+    end
+    if (!word[14]) begin
+      if (reading_taken >= 0)
+        fail($sformatf("output line %0d word 2: no reading, after a line carried the one taken at core edge %0d",
+                       expect_line, reading_taken));
+      return;
+    end
+
+    age = int'(12'(12'(header_edge) - word[11:0]));
+    taken = header_edge - age;
+    if (reading_youngest < 0 || age < reading_youngest) reading_youngest = age;
+    if (age < READING_AGE_CYCLES)
+      fail($sformatf("output line %0d word 2: reading %03h taken at core edge %0d, %0d edges before its first word at edge %0d, %s %0d",
+                     expect_line, word[11:0], taken, age, header_edge, "after the header fields were taken, at least",
+                     READING_AGE_CYCLES));
+    else if (taken < reading_taken)
+      fail($sformatf("output line %0d word 2: reading taken at core edge %0d, older than the previous line's at %0d",
+                     expect_line, taken, reading_taken));
+    else if (taken > reading_taken && word[15] != (reading_taken >= 0 && !reading_channel))
+      fail($sformatf("output line %0d word 2: new reading of channel %0d, expected the channels to alternate from temperature",
+                     expect_line, word[15]));
+    reading_taken = taken;
+    reading_channel = word[15];
+  endtask
+
   task automatic check_word(input logic [16:0] word);
     logic [16:0] expected;
     bit          good;
@@ -631,6 +687,7 @@
       line_bins.push_back(int'(expected[10:0]) + 1);
     end else expect_position++;
 
+    if (expect_position == 0) header_edge = core_edges;
     good = (word == expected);
 
     // Monitor reading in header word 2
@@ -640,7 +697,8 @@
     end
     if (expect_position == 2 && word[14] && !word[16]) reading_seen = 1;
 
-    if (!good)
+    if (reading_timed && expect_position == 2) check_reading_age(word);
+    else if (!good)
       fail($sformatf("output line %0d word %0d: got %05h, expected %05h", expect_line, expect_position, word, expected));
     words_checked++;
     expect_index++;
@@ -655,7 +713,7 @@
 
       // Words that left before the transmit domain entered reset still
       // belong to the stream before the reset.
-      if (pending_switch && tx_edges - tx_edge_at_fall >= RESET_EDGES) begin
+      if (pending_switch && tx_edges - tx_edge_at_fall >= TX_RESET_EDGES) begin
         expect_words = pending_words;
         expect_index = 0;
         expect_line = -1;
@@ -667,8 +725,9 @@
       end
 
       if (checks_armed) begin
-        if (tx_edges - tx_edge_at_fall >= RESET_EDGES && (!rst_n || tx_edges - tx_edge_at_rise <= 2) && tx_valid)
-          fail("tx_valid high while the transmit domain is in reset");
+        if (tx_edges - tx_edge_at_fall >= TX_RESET_EDGES && (!rst_n || tx_edges - tx_edge_at_rise <= 2) && tx_valid)
+          fail($sformatf("tx_valid high while the transmit domain is in reset, tx_clk edge %0d after rst_n fell",
+                         tx_edges - tx_edge_at_fall));
         // Words may still leave at the edge where tx_ready is first low
         // and at the four edges after it.
         if (tx_valid && tx_low_edges > 5)
@@ -683,6 +742,10 @@
           fail("tx_valid high at the third tx_clk edge after the transmit clock restarted");
         if (tx_edges - restart_edge > 3 && tx_valid && restart_word_edge < 0)
           restart_word_edge = tx_edges - restart_edge;
+        if (tx_edges - restart_edge < TX_RESET_EDGES && tx_valid) begin
+          restart_words.push_back({tx_sol, tx_data});
+          restart_word_edges.push_back(tx_edges - restart_edge);
+        end
       end
 
       if (tx_valid && checks_armed) begin
@@ -764,6 +827,23 @@
     data_change_time = $realtime;
   end
 
+  // The transmit pins are launched at falling edges of tx_ref_clk and are
+  // undefined from power-on until the first one. From the first tx_clk
+  // rising edge after it, no word may leave while rst_n has been low since
+  // power-on, and the pins change only at falling edges.
+  real tx_fall_time = -1.0;
+  bit  power_on_reset = 1'b1;
+
+  always @(negedge tx_ref_clk) tx_fall_time = $realtime;
+
+  always @(posedge tx_clk)
+    if (power_on_reset && tx_fall_time >= 0.0 && tx_valid !== 1'b0)
+      fail($sformatf("tx_valid %b at a tx_clk edge with rst_n low since power-on", tx_valid));
+
+  always @(tx_valid or tx_sol or tx_data)
+    if (tx_fall_time >= 0.0 && $realtime != tx_fall_time)
+      fail($sformatf("transmit pins changed %0.3f ns after a falling edge of tx_ref_clk", $realtime - tx_fall_time));
+
   // ==========================================================================
   // Status pins and reset bookkeeping
   // ==========================================================================
@@ -790,6 +870,7 @@
   end
 
   always @(posedge rst_n) begin
+    power_on_reset = 0;
     rst_rise_time = $realtime;
     rx_edge_at_rise = rx_edges;
     tx_edge_at_rise = tx_edges;
@@ -936,6 +1017,13 @@
     made_tx.delete();
   endtask
 
+  task automatic make_clear_lines();
+    made_samples.delete();
+    made_offset.delete();
+    made_block = 0;
+    made_miss = 0;
+  endtask
+
   task automatic make_register(input logic [7:0] address, input logic [15:0] value);
     made_rx.push_back({1'b1, 4'h2, 4'h0, address});
     made_rx.push_back({1'b0, value});
@@ -965,6 +1053,81 @@
     make_clear();
   endtask
 
+  // Weighted lines have no blind bins and one length within a block, so
+  // only the block masks occur. Table entry i holds the mask of block index
+  // i (taps 0 to 6 - i out of the block), and the bench works out each
+  // output sample from the stored samples and weights.
+  localparam int MADE_PHASES = 32;
+
+  logic [15:0] made_weights [MADE_PHASES][8][8];
+  logic [15:0] made_samples [$];
+  int          made_offset [$];
+
+  task automatic make_block_table();
+    for (int index = 0; index < 8; index++) begin
+      made_rx.push_back({1'b1, 4'h3, 8'h00, 4'(index)});
+      made_rx.push_back({1'b0, 7'd0, 1'b1, 8'((9'd1 << (7 - index)) - 9'd1)});
+    end
+  endtask
+
+  // Weight sets of one phase: random, or 1.0 on tap 7 alone
+  task automatic make_weights(input int phase, input bit newest_only);
+    for (int pattern = 0; pattern < 8; pattern++) begin
+      made_rx.push_back({1'b1, 4'h4, 3'd0, 5'(phase), 4'(pattern)});
+      for (int tap = 0; tap < 8; tap++) begin
+        if (newest_only) made_weights[phase][pattern][tap] = (tap == 7) ? 16'h4000 : 16'h0000;
+        else made_weights[phase][pattern][tap] = 16'($urandom_range(16'h4000, 0) - 16'h1800);
+        made_rx.push_back({1'b0, made_weights[phase][pattern][tap]});
+      end
+    end
+  endtask
+
+  function automatic logic [7:0] round_saturate(input longint sum);
+    longint rounded;
+    rounded = (sum + 8192) >>> 14;
+    if (rounded > 127) return 8'h7F;
+    if (rounded < -128) return 8'h80;
+    return 8'(rounded);
+  endfunction
+
+  task automatic make_weighted_line(input int phase, input int bin_count, input bit block_start);
+    int          line;
+    int          pattern;
+    logic [15:0] sample;
+    logic [15:0] weight;
+    longint      sum_i;
+    longint      sum_q;
+    if (block_start) made_block = 0;
+    line = made_offset.size();
+    made_offset.push_back(made_samples.size());
+    made_rx.push_back({1'b1, 4'h1, block_start, 6'd0, 5'(phase)});
+    made_rx.push_back({1'b0, 5'd0, 11'(bin_count - 1)});
+    made_rx.push_back(17'd0);
+    made_rx.push_back(17'd0);
+    for (int b = 0; b < bin_count; b++) begin
+      sample = 16'($urandom);
+      made_samples.push_back(sample);
+      made_rx.push_back({1'b0, sample});
+    end
+
+    made_tx.push_back({1'b1, 4'hA, made_block == 0, 11'(bin_count - 1)});
+    made_tx.push_back({1'b0, made_miss, 5'(phase), 10'(made_block)});
+    made_tx.push_back(17'd0);
+    pattern = (made_block < 7) ? made_block : 7;
+    for (int b = 0; b < bin_count; b++) begin
+      sum_i = 0;
+      sum_q = 0;
+      for (int tap = 7 - pattern; tap < 8; tap++) begin
+        sample = made_samples[made_offset[line - 7 + tap] + b];
+        weight = made_weights[phase][pattern][tap];
+        sum_i += longint'($signed(sample[15:8])) * longint'($signed(weight));
+        sum_q += longint'($signed(sample[7:0])) * longint'($signed(weight));
+      end
+      made_tx.push_back({1'b0, round_saturate(sum_i), round_saturate(sum_q)});
+    end
+    made_block++;
+  endtask
+
   // ==========================================================================
   // Monitor schedule
   // ==========================================================================
@@ -2021,24 +2184,228 @@
     reset_transmit_stopped(15.0, 1'b0);
   endtask
 
-  initial begin : main_sequence
-    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.51;
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if (!$value$plusargs("seed=%d", seed)) seed = 1;
-    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
-    if (!$value$plusargs("case=%s", random_case)) random_case = "blocks";
-    void'($urandom(seed));
-    scan_in = 4'($urandom);
-    temperature_reading = 12'h5A3;
-    supply_reading = 12'h9C4;
-    ts_monitor_feed::temperature_code = temperature_reading;
-    ts_monitor_feed::supply_code = supply_reading;
-    $display("test %s, seed %0d, core_clk %0.3f ns, rx_clk %0.3f ns, tx_ref_clk %0.3f ns",
-             test_name, seed, core_period, RX_PERIOD, TX_PERIOD);
+  // Transmit reset with tx_ref_clk stopped after 63 words of a 200-bin line
+  // have left at the pins. The transmit FIFO's six-bit read pointer then
+  // stands at 64, which reads as 0, with words of the line still in the
+  // FIFO, and the core refills the FIFO with a new stream while the clock
+  // is stopped. After the restart only old-stream words may leave at the
+  // first two tx_clk edges, then the new stream once, complete and in
+  // order.
+  localparam int  RESTART_BINS  = 200;
+  localparam int  RESTART_WORDS = 63;
+  localparam real RESTART_WAIT  = 30000.0;
 
-    power_on();
+  task automatic run_tx_restart();
+    logic [16:0] words [$];
+    set_traffic(0, 1, 0, 0, 1, 1);
+    reset_chip(100.0);
+    #200.0;
+
+    // New stream: table, weights and three lines of 16 bins
+    make_clear();
+    make_clear_lines();
+    make_block_table();
+    make_weights(1, 1'b0);
+    make_weights(2, 1'b0);
+    for (int line = 0; line < 3; line++) make_weighted_line(1 + line % 2, 16, line == 0);
+    next_rx = made_rx;
+    next_tx = made_tx;
+
+    // Old stream, every bin a miss
+    make_clear();
+    make_clear_lines();
+    make_line(4, RESTART_BINS, 1'b1, 16'h0000);
+    expect_stream(made_tx, 1'b0);
+    words = made_rx;
+    make_clear();
+    start_stream(words);
+
+    // Clock stopped low, so the next word stays on the pins
+    wait (expect_index >= RESTART_WORDS);
+    tx_run = 0;
+    #(TX_PERIOD);
+    $display("transmit clock stopped after %0d words of a %0d-bin line at %0.3f ns", expect_index, RESTART_BINS,
+             $realtime);
+
+    // Reset and new stream with the clock stopped
+    rst_n = 1'b0;
+    request_abort();
+    #100.0;
+    rst_n = 1'b1;
+    start_after_reset(1'b1);
+    wait (!send_active);
+    while ($realtime - rst_rise_time < RESTART_WAIT) begin
+      #1000.0;
+      last_progress = $realtime;
+    end
+
+    // Restart
+    restart_words.delete();
+    restart_word_edges.delete();
+    restart_word_edge = -1;
+    restart_edge = tx_edges;
+    tx_run = 1;
+    $display("transmit clock restarted at %0.3f ns with %0d lines taken", $realtime,
+             (send_index > 0) ? send_lines[send_index - 1] : 0);
+    finish_stream();
+    restart_edge = -1;
+    foreach (restart_words[i])
+      if (restart_words[i][16])
+        fail($sformatf("transmit restart: word %05h with tx_sol at tx_clk edge %0d after the restart, %s",
+                       restart_words[i], restart_word_edges[i], "before the transmit domain was reset"));
+    $display("transmit restart: %0d words at the first two tx_clk edges, first new-stream word at edge %0d",
+             restart_words.size(), restart_word_edge);
+  endtask
+
+  // Echo lines of N bins sent back to back at the full receive rate. The
+  // core spends N + 3 cycles on a window, so the output keeps pace with
+  // the input for every N: rx_ready stays high while the lines arrive, and
+  // the output line period equals the input period of 4 + N receive
+  // cycles. The first lines of each length are left out of the period, as
+  // the pipeline fills; the slack covers the latency's spread over the
+  // clock crossings, well below what one extra core cycle a line adds up to.
+  localparam int  RATE_LENGTHS [5] = '{1, 2, 3, 8, 16};
+  localparam int  RATE_LINES      = 64;
+  localparam int  RATE_SKIP_LINES = 8;
+  localparam real RATE_SLACK_NS   = 30.0;
+
+  bit rate_watch = 1'b0;
+  int rate_ready_lows = 0;
+
+  always @(posedge rx_clk) if (rate_watch && !rx_ready) rate_ready_lows++;
+
+  task automatic run_issue_rate();
+    int  first;
+    int  last;
+    int  length;
+    int  from;
+    real nominal;
+    real output_span;
+    real input_span;
+    logic [16:0] words [$];
+    set_traffic(0, 1, 0, 0, 1, 1);
+    reset_chip(100.0);
+    #200.0;
+
+    // One block of back-to-back lines for each length
+    make_clear();
+    make_clear_lines();
+    make_block_table();
+    for (int phase = 0; phase < 3; phase++) make_weights(phase, 1'b0);
+    foreach (RATE_LENGTHS[i])
+      for (int line = 0; line < RATE_LINES; line++) make_weighted_line(line % 3, RATE_LENGTHS[i], line == 0);
+    expect_stream(made_tx, 1'b0);
+    words = made_rx;
+    make_clear();
+    start_stream(words);
+
+    // Table and weights ahead of the lines, so that no packet waits for a window
+    send_stop = echo_start[0];
+    drain();
+
+    first = 0;
+    while (first < echo_start.size()) begin
+      length = echo_bins[first];
+      last = first;
+      while (last + 1 < echo_start.size() && echo_bins[last + 1] == length) last++;
+
+      // One length, back to back
+      rate_ready_lows = 0;
+      rate_watch = 1;
+      send_stop = (last + 1 < echo_start.size()) ? echo_start[last + 1] : send_words.size();
+      wait (send_index >= send_stop);
+      rate_watch = 0;
+      drain();
+
+      // Periods over the lines after the fill
+      from = first + RATE_SKIP_LINES;
+      if (line_time.size() <= last || echo_take_time.size() <= last) begin
+        fail($sformatf("issue rate: %0d output lines for %0d echo lines of %0d bins each", line_time.size() - first,
+                       last - first + 1, length));
+        return;
+      end
+      nominal = (last - from) * (length + 4) * RX_PERIOD;
+      output_span = line_time[last] - line_time[from];
+      input_span = echo_take_time[last] - echo_take_time[from];
+      $display("%0d-bin lines: output every %0.2f ns, input every %0.2f ns (nominal %0.2f), rx_ready low at %0d edges",
+               length, output_span / (last - from), input_span / (last - from), nominal / (last - from),
+               rate_ready_lows);
+      if (rate_ready_lows > 0)
+        fail($sformatf("issue rate: rx_ready low at %0d receive edges while %0d-bin lines were sent back to back",
+                       rate_ready_lows, length));
+      if (output_span > nominal + RATE_SLACK_NS || output_span < nominal - RATE_SLACK_NS)
+        fail($sformatf("issue rate: %0d-bin lines left every %0.2f ns, against %0.2f ns at the receive link",
+                       length, output_span / (last - from), nominal / (last - from)));
+      first = last + 1;
+    end
+    finish_stream();
+  endtask
+
+  // Twelve lines of four bins with 1.0 on tap 7 alone in every weight set,
+  // so each output line repeats its newest line. Built with fewer than
+  // eight taps, the array must still hold the newest lines.
+  task automatic run_taps_newest();
+    logic [16:0] words [$];
+    set_traffic(10, 3, 0, 0, 1, 1);
+    reset_chip(100.0);
+    #200.0;
+    make_clear();
+    make_clear_lines();
+    make_block_table();
+    make_weights(6, 1'b1);
+    for (int line = 0; line < 12; line++) make_weighted_line(6, 4, line == 0);
+    expect_stream(made_tx, 1'b0);
+    words = made_rx;
+    make_clear();
+    start_stream(words);
+    finish_stream();
+  endtask
 
-    case (test_name)
+  // One-bin echo lines at the full receive rate start their windows five
+  // or six core cycles apart, within the framer's slot delay, while the
+  // monitor converts every 60 core cycles or so, alternating channels. Each
+  // header is checked exactly except word 2, which must carry a reading
+  // taken before the line started, no older than the previous line's.
+  localparam int AGE_LINES          = 320;
+  localparam int AGE_INTERVAL       = 16;
+
+  bit feed_counts = 1'b0;
+
+  always @(negedge core_clk) if (feed_counts) feed(12'(core_edges), 12'(core_edges));
+
+  task automatic run_reading_age();
+    logic [16:0] words [$];
+    set_traffic(0, 1, 0, 0, 1, 1);
+    reset_chip(100.0);
+    #200.0;
+
+    // Monitor enabled ahead of the lines
+    feed_counts = 1;
+    make_clear();
+    make_clear_lines();
+    make_register(8'h02, 16'(AGE_INTERVAL));
+    make_register(8'h01, 16'h0003);
+    for (int line = 0; line < AGE_LINES; line++) make_line(line % 32, 1, line % 16 == 0, 16'h0000);
+    expect_stream(made_tx, 1'b0);
+    words = made_rx;
+    make_clear();
+
+    reading_timed = 1;
+    reading_taken = -1;
+    reading_youngest = -1;
+    start_stream(words);
+    finish_stream();
+    reading_timed = 0;
+    feed_counts = 0;
+    feed(temperature_reading, supply_reading);
+
+    if (reading_taken < 0) fail("no output line carried a monitor reading");
+    $display("monitor readings in headers: the youngest was taken %0d core edges before its line's first word, %s %0d",
+             reading_youngest, "the bound is", READING_AGE_CYCLES);
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
       "workload":      run_workload();
       "backpressure":  begin set_traffic(20, 8, 1, 30, 1, 60); run_case("backpressure", 1, 0); end
       "midstream":     begin set_traffic(10, 4, 0, 0, 1, 1); run_case("midstream", 1, 0); end
@@ -2050,12 +2417,45 @@
       "monitor_pairs": run_monitor_pairs();
       "reset_pulses":  run_reset_pulses();
       "reset_domains": run_reset_domains();
+      "tx_restart":    run_tx_restart();
+      "issue_rate":    run_issue_rate();
+      "taps_newest":   run_taps_newest();
+      "reading_age":   run_reading_age();
       "random": begin
         set_traffic($urandom_range(40, 0), $urandom_range(12, 1), 1, $urandom_range(60, 1), 1, $urandom_range(200, 2));
         run_case(random_case, 1, 0);
       end
-      default: fail($sformatf("unknown test %s", test_name));
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  initial begin : main_sequence
+    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.51;
+    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
+    if (!$value$plusargs("case=%s", random_case)) random_case = "blocks";
+    void'($urandom(seed));
+    scan_in = 4'($urandom);
+    temperature_reading = 12'h5A3;
+    supply_reading = 12'h9C4;
+    ts_monitor_feed::temperature_code = temperature_reading;
+    ts_monitor_feed::supply_code = supply_reading;
+    $display("test %s, seed %0d, core_clk %0.3f ns, rx_clk %0.3f ns, tx_ref_clk %0.3f ns",
+             test_name, seed, core_period, RX_PERIOD, TX_PERIOD);
+
+    power_on();
+
+    // A run may chain tests with '+', each after the one before it
+    begin
+      int start;
+      start = 0;
+      for (int i = 0; i <= test_name.len(); i++)
+        if (i == test_name.len() || test_name[i] == "+") begin
+          run_test(test_name.substr(start, i - 1));
+          start = i + 1;
+        end
+    end
 
     finish_run();
   end
diff -ruN base/tests/xsim/run_xsim.sh work/tests/xsim/run_xsim.sh
--- base/tests/xsim/run_xsim.sh	1970-01-01 00:00:00.000000000 +0000
+++ work/tests/xsim/run_xsim.sh	2026-12-26 02:48:57.593863384 +0000
@@ -0,0 +1,87 @@
+#!/bin/bash
+# ===========================================================================
+# run_xsim.sh
+# Four-state RTL runs of the benches in tests/xsim with the kit's cells
+# ===========================================================================
+# Usage: tests/xsim/run_xsim.sh (tx_power_on | taps [--taps N]) [--monitor FILE] [--work DIR]
+#   tx_power_on  transmit pins from one power-up state, rst_n low from power-on
+#   taps         output lines with 1.0 on tap 7, gfr_core built with TAPS = N
+# Reads the tree that holds it (design.json, tb/, tests/), from the folder
+# that design.json's paths count from. Exits non-zero when the bench does
+# not end with PASS.
+set -u -o pipefail
+
+tree=$(cd "$(dirname "$0")/../.." && pwd)
+
+bench=""
+taps=""
+monitor=views/ts_monitor/ts_monitor.v
+work=build/xsim_checks
+
+while [ $# -gt 0 ]; do
+    case $1 in
+        tx_power_on|taps) bench=$1; shift ;;
+        --taps)           taps=$2; shift 2 ;;
+        --monitor)        monitor=$2; shift 2 ;;
+        --work)           work=$2; shift 2 ;;
+        *) echo "run_xsim.sh: unknown argument $1" >&2; exit 2 ;;
+    esac
+done
+
+fail() {
+    echo "FAIL: $*"
+    exit 1
+}
+
+[ -n "$bench" ] || fail "give tx_power_on or taps"
+[ -z "$taps" ] || [ "$bench" = taps ] || fail "--taps applies to the taps bench only"
+
+libs=$PDK_ROOT/ihp-sg13g2/libs.ref
+cells=$libs/sg13g2_stdcell/verilog/sg13g2_stdcell.v
+sram=$libs/sg13g2_sram/verilog
+models=("$libs/sg13g2_stdcell/verilog/sg13g2_udp.v" "$libs/sg13g2_io/verilog/sg13g2_io.v"
+        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
+source_file=$tree/tests/xsim/${bench}_tb.sv
+feed=$tree/tb/ts_monitor_feed.sv
+
+for file in "$cells" "${models[@]}" "$monitor" "$feed" "$source_file" "$tree/design.json"; do
+    [ -f "$file" ] || fail "missing $file"
+done
+mkdir -p "$work"
+
+# Flop and latch outputs get 100 ps in a run-time copy of the cell models,
+# so that no capture in Icarus depends on the order of delta cycles
+cell_models=$work/sg13g2_stdcell_q_delay.v
+awk '/^module /   { sequential = ($2 ~ /^sg13g2_(s?df|dl[hl])/) }
+     sequential && /^[ \t]*buf \(Q(_N)?,/ { sub(/buf \(/, "buf #0.1 (") }
+     { print }' "$cells" > "$cell_models"
+[ "$(grep -c 'buf #0.1 (Q' "$cell_models")" -gt 0 ] || fail "no flop output in $cells took the delay"
+
+# RTL list of the tree, the monitor's port stub replaced by its model
+mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
+                          "$tree/design.json") \
+    || fail "cannot read the file list of design.json"
+mapfile -t design < <(printf '%s\n' "${design[@]}" | grep -v '/\?rtl/ts_monitor\.sv$')
+
+defines=()
+label=$bench
+if [ -n "$taps" ]; then
+    defines=(-DGFR_TAPS="$taps")
+    label=${bench}_$taps
+fi
+
+# The kit's models carry edge-sensitive ifnone paths, which Icarus skips
+# with a sorry; only those messages are let by
+compile_log=$work/compile_$label.log
+iverilog -g2012 "${defines[@]}" -o "$work/$label.vvp" -s "${bench}_tb" \
+    "$feed" "$source_file" "${design[@]}" "$monitor" "$cell_models" "${models[@]}" \
+    > "$compile_log" 2>&1 || { tail -n 20 "$compile_log"; fail "iverilog did not compile $source_file"; }
+other=$(grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$compile_log")
+[ -z "$other" ] || { echo "$other" | head -n 20; fail "iverilog reported the above for $source_file"; }
+
+run_log=$work/$label.log
+vvp -n "$work/$label.vvp" 2>&1 | tee "$run_log"
+status=$?
+if [ "$status" -ne 0 ] || ! grep -q '^PASS:' "$run_log"; then
+    fail "$label, see $run_log"
+fi
diff -ruN base/tests/xsim/taps_tb.sv work/tests/xsim/taps_tb.sv
--- base/tests/xsim/taps_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ work/tests/xsim/taps_tb.sv	2026-12-26 02:48:57.589882810 +0000
@@ -0,0 +1,194 @@
+// ============================================================================
+// taps_tb.sv
+// Tap array built with fewer than eight taps: output lines from the newest
+// ============================================================================
+
+`timescale 1ns/1ps
+
+module taps_tb;
+
+  // ==========================================================================
+  // Run settings
+  // ==========================================================================
+
+  localparam real CORE_PERIOD = 8.51;
+  localparam real RX_PERIOD   = 10.0;
+  localparam real TX_PERIOD   = 10.0;
+  localparam real RX_OFFSET   = 1.3;
+  localparam real TX_OFFSET   = 3.7;
+  localparam real RESET_NS    = 200.0;
+  localparam real QUIET_NS    = 2000.0;
+  localparam real LIMIT_NS    = 100000.0;
+  localparam int  LINES       = 12;
+  localparam int  BINS        = 4;
+  localparam int  PHASE       = 6;
+
+`ifdef GFR_TAPS
+  defparam dut.u_core.TAPS = `GFR_TAPS;
+  localparam int TAPS = `GFR_TAPS;
+`else
+  localparam int TAPS = 8;
+`endif
+
+  // ==========================================================================
+  // Clocks and pins
+  // ==========================================================================
+
+  logic        core_clk   = 1'b0;
+  logic        rx_clk     = 1'b0;
+  logic        tx_ref_clk = 1'b0;
+  logic        rst_n      = 1'b0;
+  logic [15:0] rx_data    = '0;
+  logic        rx_valid   = 1'b0;
+  logic        rx_sol     = 1'b0;
+  logic        tx_ready   = 1'b1;
+  logic        test_mode  = 1'b0;
+  logic        scan_en    = 1'b0;
+  logic [3:0]  scan_in    = '0;
+  wire         rx_ready;
+  wire         tx_clk;
+  wire  [15:0] tx_data;
+  wire         tx_valid;
+  wire         tx_sol;
+  wire  [3:0]  scan_out;
+  wire  [1:0]  status;
+
+  gfr_chip dut (
+    .core_clk   (core_clk),
+    .rx_clk     (rx_clk),
+    .tx_ref_clk (tx_ref_clk),
+    .rst_n      (rst_n),
+    .rx_data    (rx_data),
+    .rx_valid   (rx_valid),
+    .rx_sol     (rx_sol),
+    .rx_ready   (rx_ready),
+    .tx_clk     (tx_clk),
+    .tx_data    (tx_data),
+    .tx_valid   (tx_valid),
+    .tx_sol     (tx_sol),
+    .tx_ready   (tx_ready),
+    .test_mode  (test_mode),
+    .scan_en    (scan_en),
+    .scan_in    (scan_in),
+    .scan_out   (scan_out),
+    .status     (status)
+  );
+
+  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
+
+  initial begin
+    #(RX_OFFSET);
+    forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
+  end
+
+  initial begin
+    #(TX_OFFSET);
+    forever #(TX_PERIOD / 2.0) tx_ref_clk = ~tx_ref_clk;
+  end
+
+  // ==========================================================================
+  // Stream
+  // ==========================================================================
+
+  // Table entry i holds the mask of block index i, taps 0 to 6 - i out of
+  // the block. Every weight set of the phase has 1.0 on tap 7 alone, so
+  // output line j repeats echo line j bin for bin.
+  localparam int STREAM_WORDS = 2 * 8 + 9 * 8 + LINES * (4 + BINS);
+  localparam int OUTPUT_WORDS = LINES * (3 + BINS);
+
+  logic [16:0] stream [STREAM_WORDS];
+  logic [16:0] expected [OUTPUT_WORDS];
+
+  initial begin
+    int          word;
+    int          output_word;
+    logic [15:0] sample;
+    word = 0;
+    output_word = 0;
+    for (int index = 0; index < 8; index++) begin
+      stream[word++] = {1'b1, 4'h3, 8'h00, 4'(index)};
+      stream[word++] = {1'b0, 7'd0, 1'b1, 8'((9'd1 << (7 - index)) - 9'd1)};
+    end
+    for (int pattern = 0; pattern < 8; pattern++) begin
+      stream[word++] = {1'b1, 4'h4, 3'd0, 5'(PHASE), 4'(pattern)};
+      for (int tap = 0; tap < 8; tap++) stream[word++] = {1'b0, (tap == 7) ? 16'h4000 : 16'h0000};
+    end
+    for (int line = 0; line < LINES; line++) begin
+      stream[word++] = {1'b1, 4'h1, line == 0, 6'd0, 5'(PHASE)};
+      stream[word++] = {1'b0, 5'd0, 11'(BINS - 1)};
+      stream[word++] = 17'd0;
+      stream[word++] = 17'd0;
+      expected[output_word++] = {1'b1, 4'hA, line == 0, 11'(BINS - 1)};
+      expected[output_word++] = {1'b0, 1'b0, 5'(PHASE), 10'(line)};
+      expected[output_word++] = 17'd0;
+      for (int b = 0; b < BINS; b++) begin
+        sample = 16'($urandom);
+        stream[word++] = {1'b0, sample};
+        expected[output_word++] = {1'b0, sample};
+      end
+    end
+  end
+
+  // ==========================================================================
+  // Receive sender and transmit checker
+  // ==========================================================================
+
+  // A word is presented only after an edge with rx_ready high, which the
+  // chip's four words of room cover.
+  int  sent = 0;
+  int  received = 0;
+  int  errors = 0;
+  real last_word = 0.0;
+
+  always @(posedge rx_clk) begin
+    bit ready;
+    ready = rx_ready;
+    if (rx_valid === 1'b1) sent++;
+    #2.0;
+    if (rst_n && ready && sent < STREAM_WORDS) begin
+      rx_valid = 1'b1;
+      {rx_sol, rx_data} = stream[sent];
+    end else begin
+      rx_valid = 1'b0;
+      rx_sol = 1'b0;
+      rx_data = '0;
+    end
+  end
+
+  always @(posedge tx_clk)
+    if (rst_n && tx_valid !== 1'b0) begin
+      last_word = $realtime;
+      if (received >= OUTPUT_WORDS || {tx_sol, tx_data} !== expected[received]) begin
+        errors++;
+        if (errors <= 12)
+          $display("FAIL: output line %0d word %0d: got %b_%h, expected %05h", received / (3 + BINS),
+                   received % (3 + BINS), tx_sol, tx_data,
+                   (received < OUTPUT_WORDS) ? expected[received] : 17'h0);
+      end
+      received++;
+    end
+
+  // ==========================================================================
+  // Run
+  // ==========================================================================
+
+  initial begin
+    #(RESET_NS);
+    rst_n = 1'b1;
+    wait (sent >= STREAM_WORDS || $realtime > LIMIT_NS);
+    while ($realtime - last_word < QUIET_NS && $realtime < LIMIT_NS) #100.0;
+    $display("TAPS %0d: %0d receive words sent, %0d of %0d output words received", TAPS, sent, received,
+             OUTPUT_WORDS);
+    if (received != OUTPUT_WORDS) begin
+      $display("FAIL: %0d output words received, %0d expected", received, OUTPUT_WORDS);
+      errors++;
+    end
+    if (errors != 0) begin
+      $display("FAIL: TAPS %0d: %0d output words differ from their echo lines", TAPS, errors);
+      $fatal(1);
+    end
+    $display("PASS: TAPS %0d: every output line repeats its echo line", TAPS);
+    $finish;
+  end
+
+endmodule
diff -ruN base/tests/xsim/tx_power_on_tb.sv work/tests/xsim/tx_power_on_tb.sv
--- base/tests/xsim/tx_power_on_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ work/tests/xsim/tx_power_on_tb.sv	2026-12-26 02:48:57.590078247 +0000
@@ -0,0 +1,168 @@
+// ============================================================================
+// tx_power_on_tb.sv
+// Four-state check of the transmit pins from power-on
+// ============================================================================
+
+`timescale 1ns/1ps
+
+module tx_power_on_tb;
+
+  // ==========================================================================
+  // Run settings
+  // ==========================================================================
+
+  localparam real CORE_PERIOD = 8.51;
+  localparam real RX_PERIOD   = 10.0;
+  localparam real TX_PERIOD   = 10.0;
+  localparam real RX_OFFSET   = 1.3;
+  localparam real TX_OFFSET   = 3.7;
+  localparam real RESET_NS    = 200.0;
+  localparam real RUN_NS      = 3000.0;
+
+  // ==========================================================================
+  // Clocks and pins
+  // ==========================================================================
+
+  logic        core_clk   = 1'b0;
+  logic        rx_clk     = 1'b0;
+  logic        tx_ref_clk = 1'b0;
+  logic        rst_n;
+  logic [15:0] rx_data    = '0;
+  logic        rx_valid   = 1'b0;
+  logic        rx_sol     = 1'b0;
+  logic        tx_ready   = 1'b1;
+  logic        test_mode  = 1'b0;
+  logic        scan_en    = 1'b0;
+  logic [3:0]  scan_in    = '0;
+  wire         rx_ready;
+  wire         tx_clk;
+  wire  [15:0] tx_data;
+  wire         tx_valid;
+  wire         tx_sol;
+  wire  [3:0]  scan_out;
+  wire  [1:0]  status;
+
+  gfr_chip dut (
+    .core_clk   (core_clk),
+    .rx_clk     (rx_clk),
+    .tx_ref_clk (tx_ref_clk),
+    .rst_n      (rst_n),
+    .rx_data    (rx_data),
+    .rx_valid   (rx_valid),
+    .rx_sol     (rx_sol),
+    .rx_ready   (rx_ready),
+    .tx_clk     (tx_clk),
+    .tx_data    (tx_data),
+    .tx_valid   (tx_valid),
+    .tx_sol     (tx_sol),
+    .tx_ready   (tx_ready),
+    .test_mode  (test_mode),
+    .scan_en    (scan_en),
+    .scan_in    (scan_in),
+    .scan_out   (scan_out),
+    .status     (status)
+  );
+
+  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
+
+  initial begin
+    #(RX_OFFSET);
+    forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
+  end
+
+  initial begin
+    #(TX_OFFSET);
+    forever #(TX_PERIOD / 2.0) tx_ref_clk = ~tx_ref_clk;
+  end
+
+  // ==========================================================================
+  // Power-up state
+  // ==========================================================================
+
+  // One legal power-up state in which the transmit domain would send at
+  // once: its reset synchronizer released, tx_ready and the core seen ready,
+  // a word in the send stage and on the pins, and the FIFO's synchronized
+  // write pointer one ahead of its read pointer. Every other register
+  // starts unknown. The kit's flip-flops hold their state in a primitive,
+  // so those are set through the primitive's output net.
+  initial begin
+    $deposit(dut.u_core.u_clk_rst.u_tx_reset.u_stage2.int_fwire_IQ, 1'b1);
+    $deposit(dut.u_core.u_clk_rst.u_tx_reset.u_stage3.int_fwire_IQ, 1'b1);
+    $deposit(dut.u_core.u_clk_rst.u_core_ready_tx_sync.bit_sync[0].u_stage1.int_fwire_IQ, 1'b1);
+    $deposit(dut.u_core.u_clk_rst.u_core_ready_tx_sync.bit_sync[0].u_stage2.int_fwire_IQ, 1'b1);
+    $deposit(dut.u_core.u_tx_link.ready_core, 1'b1);
+    $deposit(dut.u_core.u_tx_link.send_valid, 1'b1);
+    $deposit(dut.u_core.u_tx_link.send_sol, 1'b1);
+    $deposit(dut.u_core.u_tx_link.tx_valid, 1'b1);
+    $deposit(dut.u_core.u_tx_link.tx_sol, 1'b1);
+    $deposit(dut.u_core.u_tx_link.u_fifo.read_bin, 6'd0);
+    $deposit(dut.u_core.u_tx_link.u_fifo.read_gray, 6'd0);
+    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[0].u_stage1.int_fwire_IQ, 1'b1);
+    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[0].u_stage2.int_fwire_IQ, 1'b1);
+    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[1].u_stage1.int_fwire_IQ, 1'b0);
+    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[1].u_stage2.int_fwire_IQ, 1'b0);
+    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[2].u_stage1.int_fwire_IQ, 1'b0);
+    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[2].u_stage2.int_fwire_IQ, 1'b0);
+    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[3].u_stage1.int_fwire_IQ, 1'b0);
+    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[3].u_stage2.int_fwire_IQ, 1'b0);
+    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[4].u_stage1.int_fwire_IQ, 1'b0);
+    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[4].u_stage2.int_fwire_IQ, 1'b0);
+    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[5].u_stage1.int_fwire_IQ, 1'b0);
+    $deposit(dut.u_core.u_tx_link.u_fifo.u_write_pointer_sync.bit_sync[5].u_stage2.int_fwire_IQ, 1'b0);
+
+    // rst_n settles low just after the state, so that every asynchronous
+    // reset sees its falling edge
+    #0.001;
+    rst_n = 1'b0;
+  end
+
+  // ==========================================================================
+  // Transmit pins
+  // ==========================================================================
+
+  // The pins are undefined until the first falling edge of tx_ref_clk, so
+  // the check starts at the first tx_clk rising edge after it. Nothing is
+  // sent, so no word may leave at any edge from there, in reset or after.
+  real first_fall = -1.0;
+  int  edges = 0;
+  int  early_words = 0;
+  int  reset_words = 0;
+  int  later_words = 0;
+  bit  failed = 1'b0;
+
+  always @(negedge tx_ref_clk) if (first_fall < 0.0) first_fall = $realtime;
+
+  always @(posedge tx_clk) begin
+    edges++;
+    if (first_fall < 0.0) begin
+      if (tx_valid !== 1'b0) early_words++;
+    end else if (tx_valid !== 1'b0) begin
+      if (rst_n === 1'b0) reset_words++;
+      else later_words++;
+      failed = 1'b1;
+      if (reset_words + later_words <= 8)
+        $display("FAIL: tx_valid %b tx_sol %b tx_data %h at tx_clk edge %0d (%0.3f ns), %s", tx_valid, tx_sol,
+                 tx_data, edges, $realtime, (rst_n === 1'b0) ? "rst_n low since power-on" : "no word sent");
+    end
+  end
+
+  // ==========================================================================
+  // Run
+  // ==========================================================================
+
+  initial begin
+    #(RESET_NS);
+    rst_n = 1'b1;
+    #(RUN_NS);
+    $display("first falling edge of tx_ref_clk at %0.3f ns, %0d tx_clk edges before the check", first_fall,
+             early_words);
+    $display("words with rst_n low since power-on: %0d, after its release: %0d", reset_words, later_words);
+    if (failed) begin
+      $display("FAIL: a word left the transmit pins from the power-up state");
+      $fatal(1);
+    end
+    $display("PASS: no word from the power-up state");
+    $finish;
+  end
+
+endmodule
--- base/design.json	2026-12-26 01:07:03.041070758 +0000
+++ work/design.json	2026-12-26 03:57:16.057320367 +0000
@@ -65,13 +65,13 @@
       "+test=backpressure",
       "+test=midstream",
       "+test=midstream_bp",
-      "+test=gapmiss",
+      "+test=gapmiss+taps_newest",
       "+test=malformed",
-      "+test=blocks",
+      "+test=blocks+issue_rate",
       "+test=monitor",
-      "+test=monitor_pairs",
+      "+test=monitor_pairs+reading_age",
       "+test=reset_pulses",
-      "+test=reset_domains",
+      "+test=reset_domains+tx_restart",
       "+test=random +seed=7"
     ]
   },
