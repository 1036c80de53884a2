diff -ruN base/tb/gfr_chip_tb.sv work/tb/gfr_chip_tb.sv
--- base/tb/gfr_chip_tb.sv	2026-12-25 05:26:02.492568117 +0000
+++ work/tb/gfr_chip_tb.sv	2026-12-25 05:34:16.584448119 +0000
@@ -268,12 +268,17 @@
     int          lines;
     logic [15:0] info;
     logic [15:0] registers [1:6];
+    bit          temperature_out;
+    bit          supply_out;
     bit          violation;
-    int          run_true;
+    int          run_temperature;
+    int          run_supply;
     int          run_false;
     bit          alarm_due;
     bit          alarm_maybe;
+    real         pair_conversions;
     int          needed;
+    int          needed_pair;
     bit          quick;
 
     send_info.delete();
@@ -296,7 +301,8 @@
     registers[4] = 16'h0000;
     registers[5] = 16'h0FFF;
     registers[6] = 16'h0000;
-    run_true = 0;
+    run_temperature = 0;
+    run_supply = 0;
     run_false = 0;
     alarm_due = 0;
     alarm_maybe = 0;
@@ -346,28 +352,31 @@
       else if (info[INFO_CLEAR]) flag = 0;
       info[INFO_FLAG] = flag;
 
-      // Monitor alarm: known high once a violating setting has stood long
-      // enough for two conversions, known low once no violating setting
-      // has stood since the last CLEAR with a conversion still in flight.
+      // Monitor alarm: known high once one channel has stood outside its
+      // limits for the conversion in flight and two readings of its own,
+      // known low once no violating setting has stood since the last
+      // CLEAR with a conversion still in flight. Two readings of one
+      // channel take two conversions, or up to four once the channels
+      // alternate, as either channel may come first.
       if (registers[1][0]) monitor_on = 1;
       if (registers[1][1:0] == 2'b11) alternate = 1;
-      violation = registers[1][0] && (outside(temperature_reading, registers[3], registers[4])
-                  || (registers[1][1] && outside(supply_reading, registers[5], registers[6])));
+      temperature_out = registers[1][0] && outside(temperature_reading, registers[3], registers[4]);
+      supply_out = registers[1][1:0] == 2'b11 && outside(supply_reading, registers[5], registers[6]);
+      violation = temperature_out || supply_out;
+      pair_conversions = alternate ? 5.0 : 3.0;
       needed = BACKLOG_WORDS + int'((2.0 * (CONVERSION_CYCLES + registers[2]) * core_period + 400.0) / core_period);
-      quick = 2.0 * (CONVERSION_CYCLES + registers[2]) * core_period + 400.0 < QUIET_NS;
-      if (violation) begin
-        run_true++;
-        run_false = 0;
-      end else begin
-        run_false++;
-        run_true = 0;
-      end
+      needed_pair = BACKLOG_WORDS
+                    + int'((pair_conversions * (CONVERSION_CYCLES + registers[2]) * core_period + 400.0) / core_period);
+      quick = pair_conversions * (CONVERSION_CYCLES + registers[2]) * core_period + 400.0 < QUIET_NS;
+      run_temperature = temperature_out ? run_temperature + 1 : 0;
+      run_supply = supply_out ? run_supply + 1 : 0;
+      run_false = violation ? 0 : run_false + 1;
       if (info[INFO_ALARM_CLEAR]) begin
         alarm_due = 0;
         alarm_maybe = violation || run_false < needed;
       end
       if (violation) alarm_maybe = 1;
-      if (run_true >= needed) alarm_due = 1;
+      if (run_temperature >= needed_pair || run_supply >= needed_pair) alarm_due = 1;
       if (alarm_due || (violation && quick)) begin
         info[INFO_ALARM_KNOWN] = 1;
         info[INFO_ALARM] = 1;
@@ -442,7 +451,9 @@
   bit          ready_low_seen = 1'b0;
   real         ready_low_since = -1.0;
   real         last_take_time = 0.0;
+  int          last_take_edge = 0;
   int          rx_edges = 0;
+  real         rx_edge_time = 0.0;
   int          rx_edge_at_fall = 0;
   int          rx_edge_at_rise = 0;
   bit          link_error_possible = 1'b0;
@@ -453,6 +464,7 @@
     logic [15:0] info;
     last_progress = $realtime;
     last_take_time = $realtime;
+    last_take_edge = rx_edges;
     if (send_index < send_info.size()) begin
       info = send_info[send_index];
       if (info[INFO_ERROR]) link_error_possible = 1;
@@ -469,6 +481,7 @@
     forever begin
       @(posedge rx_clk);
       rx_edges++;
+      rx_edge_time = $realtime;
       ready = rx_ready;
 
       // rx_ready must stay low from shortly after rst_n falls until the
@@ -755,11 +768,18 @@
   // Status pins and reset bookkeeping
   // ==========================================================================
 
-  int core_cycles = 0;
-  bit count_cycles = 1'b0;
+  int  core_cycles = 0;
+  bit  count_cycles = 1'b0;
+  int  core_edges = 0;
+  real core_edge_time = 0.0;
 
   always @(posedge core_clk) if (count_cycles) core_cycles++;
 
+  always @(posedge core_clk) begin
+    core_edges++;
+    core_edge_time = $realtime;
+  end
+
   always @(negedge rst_n) begin
     rst_fall_time = $realtime;
     rx_edge_at_fall = rx_edges;
@@ -797,6 +817,14 @@
   end
 
   int status_checks = 0;
+  int alarm_rises = 0;
+  int alarm_rise_edge = -1;
+
+  // Core edge after which the alarm pin rose
+  always @(posedge status[0]) begin
+    alarm_rises++;
+    alarm_rise_edge = core_edges;
+  end
 
   task automatic check_status(input int bit_index, input bit expected, input string what);
     status_checks++;
@@ -938,6 +966,260 @@
   endtask
 
   // ==========================================================================
+  // Monitor schedule
+  // ==========================================================================
+
+  // The own monitor sequences judge each reading by status[0] between two
+  // conversions. The bench sees only the pins, so it follows a conversion
+  // schedule learnt from the core edges after which the alarm rises:
+  // reading j of a run of conversions would raise it after core edge
+  // schedule_base + j * schedule_period.
+  localparam int          MONITOR_INTERVAL   = 100;
+  localparam logic [11:0] TEMPERATURE_INSIDE = 12'h5A3;
+  localparam logic [11:0] TEMPERATURE_ABOVE  = 12'h7A3;
+  localparam logic [11:0] TEMPERATURE_BELOW  = 12'h3A3;
+  localparam logic [11:0] SUPPLY_INSIDE      = 12'h9C4;
+  localparam logic [11:0] SUPPLY_ABOVE       = 12'hA40;
+  localparam logic [11:0] SUPPLY_BELOW       = 12'h8C4;
+  localparam int          CLEAR_BEFORE       = 0;
+  localparam int          CLEAR_MET          = 1;
+  localparam int          CLEAR_AFTER        = 2;
+
+  int schedule_base = 0;
+  int schedule_period = 0;
+  int schedule_offset = 0;
+  int clear_offset = 0;
+  bit clear_offset_found = 1'b0;
+
+  function automatic int reading_edge(input int reading);
+    return schedule_base + reading * schedule_period;
+  endfunction
+
+  // First reading whose mid-interval point before it is still ahead
+  function automatic int next_reading();
+    int reading;
+    reading = (core_edges - schedule_base) / schedule_period;
+    while (reading_edge(reading) - schedule_period / 2 <= core_edges + 4) reading++;
+    return reading;
+  endfunction
+
+  // Alternating from idle, the even readings are of temperature
+  function automatic int next_temperature_reading();
+    int reading;
+    reading = next_reading();
+    return reading + reading % 2;
+  endfunction
+
+  task automatic wait_edge(input int cycle);
+    wait (core_edges >= cycle);
+    last_progress = $realtime;
+  endtask
+
+  task automatic before_reading(input int reading);
+    wait_edge(reading_edge(reading) - schedule_period / 2);
+  endtask
+
+  task automatic check_reading(input int reading, input bit expected, input string what);
+    wait_edge(reading_edge(reading) + schedule_period / 4);
+    #1.0;
+    check_status(0, expected, what);
+  endtask
+
+  task automatic feed(input logic [11:0] temperature, input logic [11:0] supply);
+    ts_monitor_feed::temperature_code = temperature;
+    ts_monitor_feed::supply_code = supply;
+  endtask
+
+  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
+    make_register(address, value);
+    send_made();
+  endtask
+
+  task automatic send_clear();
+    write_register(8'h00, 16'h0001);
+  endtask
+
+  task automatic write_limits();
+    make_register(8'h03, 16'h0700);
+    make_register(8'h04, 16'h0400);
+    make_register(8'h05, 16'h0A00);
+    make_register(8'h06, 16'h0900);
+    make_register(8'h02, 16'(MONITOR_INTERVAL));
+  endtask
+
+  // Receive edge inside core cycle `cycle` (after that core edge and
+  // before the next), negative if none falls there. Both clocks run
+  // unpaused at fixed periods.
+  function automatic real receive_edge_in(input int cycle);
+    real from;
+    real next;
+    from = core_edge_time + (cycle - core_edges) * core_period;
+    next = rx_edge_time + RX_PERIOD * $ceil((from - rx_edge_time) / RX_PERIOD);
+    return (next < from + core_period) ? next : -1.0;
+  endfunction
+
+  function automatic bit placeable(input int reading, input int offset);
+    return receive_edge_in(reading_edge(reading) + offset) >= 0.0;
+  endfunction
+
+  // Register write timed to a core cycle. Started 5 ns after a receive
+  // edge, the packet's header is taken at the second edge and its data
+  // word at the third, and the receive link registers each word before
+  // its FIFO, so the FIFO's write pointer moves at the fourth edge. That
+  // edge is put inside core cycle `cycle`, from which the write reaches the
+  // registers a fixed number of cycles later.
+  task automatic write_timed(input logic [7:0] address, input logic [15:0] value, input int cycle);
+    real         moves;
+    int          take;
+    logic [16:0] words [$];
+    moves = receive_edge_in(cycle);
+    if (moves < 0.0 || moves - 35.0 < $realtime + 1.0) begin
+      fail($sformatf("no receive edge left to place a write in core cycle %0d", cycle));
+      return;
+    end
+    #(moves - 35.0 - $realtime);
+    take = rx_edges + 3;
+    make_clear();
+    make_register(address, value);
+    words = made_rx;
+    make_clear();
+    start_stream(words);
+    wait (!send_active);
+    if (last_take_edge != take)
+      fail($sformatf("timed write taken at receive edge %0d, planned for edge %0d", last_take_edge, take));
+  endtask
+
+  // Period and phase from two rises of the alarm with readings outside,
+  // the monitor having been enabled from idle at core edge `enabled`. A
+  // CLEAR between them lets the second rise show, a whole number of
+  // conversions after the first.
+  task automatic measure_schedule(input int enabled);
+    int lowest;
+    int highest;
+    int rises;
+    int first;
+    int gap;
+    int count;
+    lowest = 40 + MONITOR_INTERVAL;
+    highest = 48 + MONITOR_INTERVAL;
+    rises = alarm_rises;
+    wait (alarm_rises > rises || core_edges > enabled + 8 * highest);
+    if (alarm_rises == rises) begin
+      fail("no alarm within eight conversions of readings outside the limits");
+      finish_run();
+    end
+    first = alarm_rise_edge;
+    wait_edge(first + lowest / 2);
+    send_clear();
+    rises = alarm_rises;
+    wait (alarm_rises > rises || core_edges > first + 8 * highest);
+    if (alarm_rises == rises) begin
+      fail("no alarm within eight conversions of readings outside the limits after a CLEAR");
+      finish_run();
+    end
+    gap = alarm_rise_edge - first;
+    count = (2 * gap + (lowest + highest) / 2) / (lowest + highest);
+    if (count < 1 || gap % count != 0 || gap / count < lowest || gap / count > highest) begin
+      fail($sformatf("alarms %0d core cycles apart, not a whole number of conversions of %0d to %0d cycles",
+                     gap, lowest, highest));
+      finish_run();
+    end
+    schedule_period = gap / count;
+    schedule_offset = (alarm_rise_edge - enabled) % schedule_period;
+    schedule_base = enabled + schedule_offset;
+    last_progress = $realtime;
+    $display("conversion schedule: %0d core cycles a conversion, alarms %0d conversions apart, first reading %0d %s",
+             schedule_period, count, schedule_offset, "core cycles after the enabling write");
+  endtask
+
+  function automatic string clear_outcome(input int outcome);
+    case (outcome)
+      CLEAR_BEFORE: return "no alarm from the second reading outside, an alarm from the third";
+      CLEAR_MET:    return "the alarm set by the second reading outside";
+      default:      return "no alarm from the second or the third reading outside";
+    endcase
+  endfunction
+
+  task automatic check_outcome(input int outcome, input int expected, input string what);
+    status_checks++;
+    if (outcome != expected)
+      fail($sformatf("%s: %s, expected %s", what, clear_outcome(outcome), clear_outcome(expected)));
+  endtask
+
+  // A CLEAR placed `offset` core cycles from the schedule edge of the
+  // second of two temperature readings above the high limit, after a
+  // CLEAR between readings. A CLEAR before that reading completes leaves
+  // the alarm to the third reading, one in its cycle leaves the alarm
+  // set, and one after it leaves no alarm from either.
+  task automatic clear_trial(input int offset, output int outcome);
+    int first;
+    first = next_reading();
+    while (!placeable(first + 1, offset)) first++;
+    before_reading(first);
+    send_clear();
+    check_reading(first, 1'b0, "after one temperature reading above its high limit");
+    write_timed(8'h00, 16'h0001, reading_edge(first + 1) + offset);
+    wait_edge(reading_edge(first + 1) + schedule_period / 4);
+    #1.0;
+    if (status[0]) begin
+      outcome = CLEAR_MET;
+      if (alarm_rise_edge != reading_edge(first + 1))
+        fail($sformatf("alarm rose after core edge %0d, off the conversion schedule (%0d)",
+                       alarm_rise_edge, reading_edge(first + 1)));
+    end else begin
+      wait_edge(reading_edge(first + 2) + schedule_period / 4);
+      #1.0;
+      outcome = status[0] ? CLEAR_BEFORE : CLEAR_AFTER;
+    end
+    $display("CLEAR at offset %0d from the second reading outside: %s", offset, clear_outcome(outcome));
+  endtask
+
+  // The one core cycle in which a CLEAR meets the completing second
+  // reading outside, searched between offsets that must fall before and
+  // after it
+  task automatic find_clear_timing();
+    int low;
+    int high;
+    int middle;
+    int outcome;
+
+    // Bounds
+    low = -48;
+    high = 8;
+    clear_trial(low, outcome);
+    check_outcome(outcome, CLEAR_BEFORE, $sformatf("CLEAR %0d core cycles ahead of the second reading outside", -low));
+    if (outcome != CLEAR_BEFORE) return;
+    clear_trial(high, outcome);
+    check_outcome(outcome, CLEAR_AFTER, $sformatf("CLEAR %0d core cycles after the second reading outside", high));
+    if (outcome != CLEAR_AFTER) return;
+
+    // Bisection
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      clear_trial(middle, outcome);
+      if (outcome == CLEAR_MET) break;
+      if (outcome == CLEAR_BEFORE) low = middle;
+      else high = middle;
+    end
+    status_checks++;
+    if (outcome != CLEAR_MET) begin
+      fail($sformatf("no CLEAR timing kept the alarm set: at offset %0d it came before the second %s, at %0d after it",
+                     low, "reading outside", high));
+      return;
+    end
+    clear_offset = middle;
+    clear_offset_found = 1;
+
+    // Neighbours, and the same cycle at another clock phase
+    clear_trial(middle - 1, outcome);
+    check_outcome(outcome, CLEAR_BEFORE, "CLEAR one core cycle before the completing one");
+    clear_trial(middle + 1, outcome);
+    check_outcome(outcome, CLEAR_AFTER, "CLEAR one core cycle after the completing one");
+    clear_trial(middle, outcome);
+    check_outcome(outcome, CLEAR_MET, "CLEAR in the completing core cycle, repeated");
+  endtask
+
+  // ==========================================================================
   // Runs
   // ==========================================================================
 
@@ -1075,7 +1357,11 @@
     #10000.0;
     check_status(0, 1'b0, "after alternating conversions inside the limits");
 
-    // One alarm per limit, each cleared after the monitor is stopped
+    // An alarm on each limit, each cleared after the monitor is stopped.
+    // The alarm takes two successive readings of the channel outside the
+    // limit. With an interval of 20 cycles a conversion takes at most
+    // 0.58 us, and after the switch to alternation the second supply
+    // reading can end the fifth conversion, so each setting stands 4 us.
     for (int limit = 3; limit <= 6; limit++) begin
       logic [11:0] value;
       logic [11:0] rest;
@@ -1095,8 +1381,8 @@
         make_register(8'h01, 16'h0003);
       end else make_register(8'h01, 16'h0001);
       send_made();
-      #3000.0;
-      check_status(0, 1'b1, $sformatf("with register %0d set to %03h against reading %03h", limit,
+      #4000.0;
+      check_status(0, 1'b1, $sformatf("after two readings with register %0d set to %03h against reading %03h", limit,
                                       above ? value - 12'd1 : value + 12'd1, value));
       make_register(8'h01, 16'h0000);
       send_made();
@@ -1113,6 +1399,451 @@
       fail($sformatf("%0d output words received, %0d expected", expect_index, expect_words.size()));
   endtask
 
+  // Temperature alone: single readings, pairs, CLEAR and a limit write
+  // between readings
+  task automatic check_temperature_pairs();
+    int first;
+
+    // Single readings outside
+    first = next_reading();
+    before_reading(first);
+    feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
+    send_clear();
+    check_reading(first, 1'b0, "after a single temperature reading above its high limit");
+    before_reading(first + 1);
+    feed(TEMPERATURE_INSIDE, SUPPLY_INSIDE);
+    check_reading(first + 1, 1'b0, "after a temperature reading inside its limits");
+    before_reading(first + 2);
+    feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
+    check_reading(first + 2, 1'b0, "after temperature readings outside, inside and outside");
+    before_reading(first + 3);
+    feed(TEMPERATURE_BELOW, SUPPLY_INSIDE);
+    check_reading(first + 3, 1'b1, "after a temperature reading above the high limit and one below the low limit");
+
+    // CLEAR between two readings outside
+    before_reading(first + 4);
+    feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
+    send_clear();
+    check_reading(first + 4, 1'b0, "after one temperature reading above its high limit");
+    before_reading(first + 5);
+    send_clear();
+    check_reading(first + 5, 1'b0, "after a second reading outside with a CLEAR between the two");
+    check_reading(first + 6, 1'b1, "after the next reading outside");
+
+    // Limit write between two readings outside
+    before_reading(first + 7);
+    send_clear();
+    check_reading(first + 7, 1'b0, "after one temperature reading above its high limit");
+    before_reading(first + 8);
+    write_register(8'h03, 16'h0780);
+    check_reading(first + 8, 1'b1, "after a second reading above a high limit rewritten between the two");
+    before_reading(first + 9);
+    write_register(8'h03, 16'h0700);
+  endtask
+
+  // CLEAR in the core cycle of a completing second reading outside, then
+  // in that of the third: setting wins each time, the second time only
+  // because the completing reading kept its own bit through the first
+  task automatic check_clear_met();
+    int first;
+    first = next_reading();
+    while (!placeable(first + 1, clear_offset) || !placeable(first + 2, clear_offset)) first++;
+    before_reading(first);
+    send_clear();
+    check_reading(first, 1'b0, "after one temperature reading above its high limit");
+    write_timed(8'h00, 16'h0001, reading_edge(first + 1) + clear_offset);
+    check_reading(first + 1, 1'b1, "with a CLEAR in the core cycle in which the second reading outside completes");
+    write_timed(8'h00, 16'h0001, reading_edge(first + 2) + clear_offset);
+    check_reading(first + 2, 1'b1,
+                  "with a CLEAR in the core cycle of the third reading outside, the second having kept its bit");
+    before_reading(first + 3);
+    send_clear();
+    check_reading(first + 3, 1'b0, "after one reading outside with a CLEAR between it and the last");
+    check_reading(first + 4, 1'b1, "after the next reading outside");
+  endtask
+
+  // Limit writes in the second reading's conversion and in its completing
+  // cycle. The conversion takes 40 cycles in the monitor, so a write 20
+  // cycles ahead of the completing one lands inside it.
+  task automatic check_limit_meeting();
+    int    first;
+    int    offset;
+    string when;
+
+    // Raised above the second reading
+    for (int pass = 0; pass < 2; pass++) begin
+      offset = (pass == 0) ? clear_offset - 20 : clear_offset;
+      when = (pass == 0) ? "during its conversion" : "in its completing core cycle";
+      first = next_reading();
+      while (!placeable(first + 1, offset)) first++;
+      before_reading(first);
+      feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
+      send_clear();
+      check_reading(first, 1'b0, "after one temperature reading above its high limit");
+      write_timed(8'h03, 16'h07FF, reading_edge(first + 1) + offset);
+      check_reading(first + 1, 1'b1, {"after a second reading above the high limit, raised above it ", when});
+      before_reading(first + 2);
+      write_register(8'h03, 16'h0700);
+    end
+
+    // Lowered below the second reading
+    first = next_reading();
+    while (!placeable(first + 1, clear_offset - 20)) first++;
+    before_reading(first);
+    send_clear();
+    check_reading(first, 1'b0, "after one temperature reading above its high limit");
+    before_reading(first + 1);
+    feed(12'h6A3, SUPPLY_INSIDE);
+    write_timed(8'h03, 16'h0600, reading_edge(first + 1) + clear_offset - 20);
+    check_reading(first + 1, 1'b0, "after a reading inside the high limit, lowered below it during its conversion");
+    check_reading(first + 2, 1'b0, "after the first reading above the lowered high limit");
+    check_reading(first + 3, 1'b1, "after the second reading above the lowered high limit");
+    before_reading(first + 4);
+    feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
+    write_register(8'h03, 16'h0700);
+  endtask
+
+  // Alternating channels, each with a bit of its own
+  task automatic check_alternating_pairs();
+    int first;
+
+    // Temperature pair around supply
+    first = next_temperature_reading();
+    before_reading(first);
+    feed(TEMPERATURE_ABOVE, SUPPLY_ABOVE);
+    send_clear();
+    check_reading(first, 1'b0, "after one temperature reading outside, alternating");
+    check_reading(first + 1, 1'b0, "after the first supply reading outside");
+    check_reading(first + 2, 1'b1, "at the second temperature reading outside, a supply reading outside between");
+
+    // Supply pair around temperature
+    before_reading(first + 3);
+    feed(TEMPERATURE_INSIDE, SUPPLY_BELOW);
+    send_clear();
+    check_reading(first + 3, 1'b0, "after one supply reading below its low limit");
+    check_reading(first + 4, 1'b0, "after a temperature reading inside its limits");
+    check_reading(first + 5, 1'b1, "at the second supply reading below its low limit, a temperature reading between");
+
+    // Temperature outside, inside, outside
+    before_reading(first + 6);
+    feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
+    send_clear();
+    check_reading(first + 6, 1'b0, "after one temperature reading outside, alternating");
+    before_reading(first + 8);
+    feed(TEMPERATURE_INSIDE, SUPPLY_INSIDE);
+    check_reading(first + 8, 1'b0, "after a temperature reading inside its limits, alternating");
+    before_reading(first + 10);
+    feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
+    check_reading(first + 10, 1'b0, "after temperature readings outside, inside and outside, alternating");
+    check_reading(first + 12, 1'b1, "at the next temperature reading outside");
+  endtask
+
+  // CLEAR met by a completing reading clears the other channel's bit, and
+  // the completing reading sets its own even when no alarm follows
+  task automatic check_clear_met_alternating();
+    int first;
+    first = next_temperature_reading();
+    while (!placeable(first + 2, clear_offset) || !placeable(first + 3, clear_offset)) first += 2;
+    before_reading(first);
+    feed(TEMPERATURE_ABOVE, SUPPLY_ABOVE);
+    send_clear();
+    check_reading(first, 1'b0, "after one temperature reading outside, alternating");
+    check_reading(first + 1, 1'b0, "after the first supply reading outside");
+    write_timed(8'h00, 16'h0001, reading_edge(first + 2) + clear_offset);
+    check_reading(first + 2, 1'b1, "with a CLEAR in the core cycle of the second temperature reading outside");
+    write_timed(8'h00, 16'h0001, reading_edge(first + 3) + clear_offset);
+    check_reading(first + 3, 1'b0,
+                  "with a CLEAR in the core cycle of the second supply reading outside, its bit cleared by the CLEAR before");
+    check_reading(first + 4, 1'b0, "after the next temperature reading outside, whose bit the last CLEAR cleared");
+    check_reading(first + 5, 1'b1, "after the next supply reading outside, whose bit the reading met by the CLEAR set");
+  endtask
+
+  // Both bits set, then a reset in the conversion of the next reading
+  task automatic check_reset_in_conversion();
+    int first;
+    int enabled;
+    int rises;
+    int conversion;
+    first = next_temperature_reading();
+    before_reading(first);
+    feed(TEMPERATURE_ABOVE, SUPPLY_ABOVE);
+    send_clear();
+    check_reading(first, 1'b0, "after one temperature reading outside, alternating");
+    check_reading(first + 1, 1'b0, "after the first supply reading outside");
+
+    // Reset and restart
+    wait_edge(reading_edge(first + 2) - 24);
+    $display("reset in the conversion of a temperature reading at %0.3f ns", $realtime);
+    reset_chip(100.0);
+    #300.0;
+
+    write_limits();
+    make_register(8'h01, 16'h0003);
+    send_made();
+    enabled = core_edges;
+    rises = alarm_rises;
+    wait (alarm_rises > rises || core_edges > enabled + 6 * schedule_period);
+    last_progress = $realtime;
+    status_checks++;
+    if (alarm_rises == rises) fail("no alarm within six conversions outside the limits after a reset");
+    else begin
+      conversion = (alarm_rise_edge - enabled) / schedule_period;
+      if (conversion != 2)
+        fail($sformatf("alarm at conversion %0d after a reset in mid-conversion, expected at conversion 2, %s",
+                       conversion, "the second temperature reading"));
+    end
+  endtask
+
+  // Reset in the interval between two temperature readings outside. The
+  // reset clears both bits, so of the next two readings outside only the
+  // second sets the alarm. It is asserted a quarter conversion after the
+  // first reading, well before the interval of MONITOR_INTERVAL cycles
+  // ends, so that no conversion is running.
+  task automatic check_reset_between_readings();
+    int first;
+    first = next_reading();
+    before_reading(first);
+    feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
+    send_clear();
+    check_reading(first, 1'b0, "after one temperature reading above its high limit");
+
+    // Reset and restart
+    if (core_edges >= reading_edge(first) + MONITOR_INTERVAL)
+      fail($sformatf("reset at core edge %0d, past the interval after the reading at core edge %0d",
+                     core_edges, reading_edge(first)));
+    $display("reset between two temperature readings at %0.3f ns", $realtime);
+    reset_chip(100.0);
+    #300.0;
+
+    write_limits();
+    make_register(8'h01, 16'h0001);
+    send_made();
+    schedule_base = core_edges + schedule_offset;
+    check_reading(0, 1'b0, "at the first temperature reading above its high limit after a reset between two such readings");
+    check_reading(1, 1'b1, "at the second temperature reading above its high limit after a reset between two such readings");
+  endtask
+
+  // Conversions paused through MONITOR_CONTROL bit 0. The write is sent
+  // in the interval after a reading, so no conversion is running when it
+  // lands, and the pause outlasts the interval, so that the monitor is
+  // idle when conversions are resumed.
+  task automatic pause_conversions();
+    write_register(8'h01, 16'h0000);
+    wait_edge(core_edges + 3 * schedule_period);
+  endtask
+
+  // Conversions resumed from idle start at once, so reading j after the
+  // resume follows the enabling write as reading j followed the write that
+  // enabled the monitor when the schedule was measured. The two writes
+  // reach the registers a few core cycles apart at most, well inside the
+  // quarter conversion by which check_reading stays clear of a reading.
+  task automatic resume_conversions(input logic [15:0] control);
+    write_register(8'h01, control);
+    schedule_base = core_edges + schedule_offset;
+  endtask
+
+  // CLEAR in mid-conversion of the second of two temperature readings
+  // outside (section 10.2, first row; ECO1-R8). The CLEAR acts at once
+  // and clears the temperature bit, so the completing reading outside
+  // sets the bit again without an alarm, and the third reading outside
+  // sets the alarm. A conversion starts at least 40 core cycles ahead of
+  // the schedule edge at which it completes (section 7.4), and a write
+  // placed in a core cycle acts in the registers a fixed number of cycles
+  // later (6 here, as find_clear_timing meets the completing cycle at
+  // offset -6). Writes placed 40 and 26 cycles ahead of the schedule edge
+  // therefore act inside the conversion, near its start and in its
+  // middle, for any such delay up to 25 cycles; none depends on the
+  // offset that find_clear_timing finds.
+  task automatic check_clear_mid_conversion();
+    int first;
+    int offset;
+    for (int pass = 0; pass < 2; pass++) begin
+      offset = (pass == 0) ? -40 : -26;
+      first = next_reading();
+      while (!placeable(first + 1, offset)) first++;
+      before_reading(first);
+      feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
+      send_clear();
+      check_reading(first, 1'b0, "after one temperature reading above its high limit");
+      write_timed(8'h00, 16'h0001, reading_edge(first + 1) + offset);
+      if (clear_offset_found)
+        $display("CLEAR in mid-conversion, %0d core cycles before the completing one", clear_offset - offset);
+      check_reading(first + 1, 1'b0,
+                    $sformatf("after a second temperature reading above its high limit with a CLEAR placed %0d %s",
+                              -offset, "core cycles ahead of it, in its conversion"));
+      check_reading(first + 2, 1'b1,
+                    "at the third temperature reading above its high limit, the second having set its bit after the CLEAR");
+    end
+  endtask
+
+  // CLEAR writes with bit 0 at 0 (ECO1-R12): neither channel bit nor the
+  // alarm flag changes (section 10.1, CLEAR write with bit 0 at 0). The
+  // temperature bit is kept through a write of 0x0006, which clears the
+  // link error and gap-miss flags only, and the alarm flag through writes
+  // of 0x0006 and 0x0000 followed by readings inside the limits, which set
+  // no alarm of their own.
+  task automatic check_clear_without_alarm_bit();
+    int first;
+    first = next_reading();
+    before_reading(first);
+    feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
+    send_clear();
+    check_reading(first, 1'b0, "after one temperature reading above its high limit");
+    before_reading(first + 1);
+    write_register(8'h00, 16'h0006);
+    check_reading(first + 1, 1'b1,
+                  "after a second temperature reading above its high limit, a CLEAR of 0x0006 (bit 0 at 0) between the two");
+    before_reading(first + 2);
+    feed(TEMPERATURE_INSIDE, SUPPLY_INSIDE);
+    write_register(8'h00, 16'h0006);
+    check_reading(first + 2, 1'b1,
+                  "after a CLEAR of 0x0006 (bit 0 at 0) with the alarm set, then a temperature reading inside its limits");
+    before_reading(first + 3);
+    write_register(8'h00, 16'h0000);
+    check_reading(first + 3, 1'b1,
+                  "after a CLEAR of 0x0000 with the alarm set, then a temperature reading inside its limits");
+    before_reading(first + 4);
+    feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
+  endtask
+
+  // The supply bit kept through a CLEAR write of 0x0000 between two supply
+  // readings outside, a temperature reading inside between them
+  // (ECO1-R12)
+  task automatic check_clear_without_alarm_bit_supply();
+    int first;
+    first = next_temperature_reading();
+    before_reading(first);
+    feed(TEMPERATURE_INSIDE, SUPPLY_ABOVE);
+    send_clear();
+    check_reading(first, 1'b0, "after a temperature reading inside its limits, alternating");
+    check_reading(first + 1, 1'b0, "after one supply reading above its high limit");
+    before_reading(first + 2);
+    write_register(8'h00, 16'h0000);
+    check_reading(first + 2, 1'b0, "after a CLEAR of 0x0000 and a temperature reading inside its limits");
+    check_reading(first + 3, 1'b1,
+                  "at the second supply reading above its high limit, a CLEAR of 0x0000 (bit 0 at 0) between the two");
+  endtask
+
+  // Temperature only, paused and resumed (ECO1-R10): the temperature bit
+  // set by one reading outside before the pause is kept through it, so the
+  // first reading after the resume, also outside, sets the alarm (section
+  // 10.1, conversions paused). While paused, with the bit set and a
+  // reading outside waiting, no conversion may raise the alarm.
+  task automatic check_pause_temperature();
+    int first;
+    first = next_reading();
+    before_reading(first);
+    feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
+    send_clear();
+    check_reading(first, 1'b0, "after one temperature reading above its high limit");
+    pause_conversions();
+    check_status(0, 1'b0, "while conversions are paused after one temperature reading above its high limit");
+    resume_conversions(16'h0001);
+    check_reading(0, 1'b1,
+                  "at the first temperature reading after a pause, above its high limit as the last one before the pause");
+  endtask
+
+  // Alternating, paused and resumed (ECO1-R10): the supply bit set before
+  // the pause is kept through it and through the temperature reading that
+  // comes first after the resume, so the first supply reading after the
+  // resume, also outside, sets the alarm.
+  task automatic check_pause_alternating();
+    int first;
+    first = next_temperature_reading();
+    before_reading(first);
+    feed(TEMPERATURE_INSIDE, SUPPLY_ABOVE);
+    send_clear();
+    check_reading(first, 1'b0, "after a temperature reading inside its limits, alternating");
+    check_reading(first + 1, 1'b0, "after one supply reading above its high limit");
+    pause_conversions();
+    check_status(0, 1'b0, "while alternating conversions are paused after one supply reading above its high limit");
+    resume_conversions(16'h0003);
+    check_reading(0, 1'b0, "after the first temperature reading after a pause, inside its limits");
+    check_reading(1, 1'b1,
+                  "at the first supply reading after a pause, above its high limit as the last one before the pause");
+  endtask
+
+  // A stretch of temperature-only conversions (ECO1-R11): the supply bit
+  // set by one supply reading outside is kept until supply is read again,
+  // so the first supply reading after alternation is turned back on, also
+  // outside, sets the alarm (section 10.1, temperature only). Which
+  // channel comes first after the switch back is not stated, so the alarm
+  // is checked after the second reading, by which one supply reading has
+  // completed, and no earlier. The conversions run on without a pause, so
+  // the schedule holds throughout.
+  task automatic check_temperature_only();
+    int first;
+    first = next_temperature_reading();
+    before_reading(first);
+    feed(TEMPERATURE_INSIDE, SUPPLY_ABOVE);
+    send_clear();
+    check_reading(first, 1'b0, "after a temperature reading inside its limits, alternating");
+    check_reading(first + 1, 1'b0, "after one supply reading above its high limit");
+    write_register(8'h01, 16'h0001);
+    for (int reading = first + 2; reading <= first + 4; reading++)
+      check_reading(reading, 1'b0, "after a temperature-only reading inside its limits, the supply bit set");
+    before_reading(first + 5);
+    write_register(8'h01, 16'h0003);
+    check_reading(first + 6, 1'b1,
+                  {"after two readings with alternation turned back on, the first supply reading above its high limit ",
+                   "as the last one before the temperature-only stretch"});
+  endtask
+
+  // Monitor alarm on two successive readings of a channel outside its
+  // limits, with its meeting cases
+  task automatic run_monitor_pairs();
+    int enabled;
+    set_traffic(0, 1, 0, 0, 1, 1);
+    make_clear();
+    expect_stream(made_tx, 1'b0);
+    #500.0;
+
+    // Temperature only
+    feed(TEMPERATURE_ABOVE, SUPPLY_INSIDE);
+    write_limits();
+    make_register(8'h01, 16'h0001);
+    send_made();
+    enabled = core_edges;
+    measure_schedule(enabled);
+
+    check_temperature_pairs();
+    find_clear_timing();
+    if (clear_offset_found) begin
+      $display("a CLEAR meets a completing reading at offset %0d", clear_offset);
+      check_clear_met();
+      check_limit_meeting();
+    end
+    check_clear_mid_conversion();
+    check_clear_without_alarm_bit();
+    check_pause_temperature();
+    check_reset_between_readings();
+
+    // Alternation restarts from idle, temperature first
+    write_register(8'h01, 16'h0000);
+    wait_edge(core_edges + 2 * schedule_period);
+    feed(TEMPERATURE_ABOVE, SUPPLY_ABOVE);
+    make_register(8'h00, 16'h0001);
+    make_register(8'h01, 16'h0003);
+    send_made();
+    enabled = core_edges;
+    measure_schedule(enabled);
+
+    check_alternating_pairs();
+    if (clear_offset_found) check_clear_met_alternating();
+    check_clear_without_alarm_bit_supply();
+    check_pause_alternating();
+    check_temperature_only();
+
+    // Alternation restarts from idle, temperature first
+    pause_conversions();
+    resume_conversions(16'h0003);
+    check_reset_in_conversion();
+
+    drain();
+    if (expect_index != expect_words.size())
+      fail($sformatf("%0d output words received, %0d expected", expect_index, expect_words.size()));
+  endtask
+
   // Mid-line reset trigger
   task automatic wait_mid_line(input bit transmit_side);
     int line;
@@ -1316,6 +2047,7 @@
       "malformed":     run_malformed();
       "blocks":        begin set_traffic(15, 6, 1, 10, 1, 20); run_case("blocks", 1, 0); end
       "monitor":       run_monitor();
+      "monitor_pairs": run_monitor_pairs();
       "reset_pulses":  run_reset_pulses();
       "reset_domains": run_reset_domains();
       "random": begin
--- base/design.json	2026-12-25 05:26:02.495408136 +0000
+++ work/design.json	2026-12-25 05:26:02.514731452 +0000
@@ -69,6 +69,7 @@
       "+test=malformed",
       "+test=blocks",
       "+test=monitor",
+      "+test=monitor_pairs",
       "+test=reset_pulses",
       "+test=reset_domains",
       "+test=random +seed=7"
--- base/model/gen_cases.py	2026-12-25 05:26:02.497909670 +0000
+++ work/model/gen_cases.py	2026-12-25 05:26:02.514907592 +0000
@@ -478,6 +478,7 @@
     length = 64
     interval = 0x0010
     settle = 3 * (CONVERSION_CYCLES + interval + SEQUENCE_MARGIN) + FIFO_SLACK_WORDS
+    pairs = 5 * (CONVERSION_CYCLES + interval + SEQUENCE_MARGIN) + FIFO_SLACK_WORDS
 
     for _ in range(2):
         build.line(phase, length, 10, 6)
@@ -491,10 +492,12 @@
     for _ in range(3):
         build.line(phase, length, 20, 6)
 
-    # Alternating long enough for a supply reading, which is above its
+    # Alternating long enough for two supply readings, which are above its
     # high limit, then back to temperature until that reading is the latest.
+    # The second supply reading can end the fifth conversion after the
+    # change, counting the one that was running.
     build.register(REG_MONITOR_CONTROL, 0x0003)
-    build.padding(settle + 8)
+    build.padding(pairs + 8)
     build.register(REG_MONITOR_CONTROL, 0x0001)
     build.padding(settle + 8)
     for _ in range(2):
diff -ruN base/tests/cases/monitor.rx.hex work/tests/cases/monitor.rx.hex
--- base/tests/cases/monitor.rx.hex	2026-12-25 05:26:02.500748456 +0000
+++ work/tests/cases/monitor.rx.hex	2026-12-25 05:26:02.515185622 +0000
@@ -1,6 +1,6 @@
 // generated by model/gen_cases.py; do not edit
 // monitor readings: temperature_code 0x5a3, supply_code 0x9c4
-// status[0] is high when rx entry 1474 is sent
+// status[0] is high when rx entry 1714 is sent
 13000
 0017f
 13001
@@ -862,6 +862,246 @@
 00194
 120cb
 00196
+120cc
+00198
+120cd
+0019a
+120ce
+0019c
+120cf
+0019e
+120d0
+001a0
+120d1
+001a2
+120d2
+001a4
+120d3
+001a6
+120d4
+001a8
+120d5
+001aa
+120d6
+001ac
+120d7
+001ae
+120d8
+001b0
+120d9
+001b2
+120da
+001b4
+120db
+001b6
+120dc
+001b8
+120dd
+001ba
+120de
+001bc
+120df
+001be
+120e0
+001c0
+120e1
+001c2
+120e2
+001c4
+120e3
+001c6
+120e4
+001c8
+120e5
+001ca
+120e6
+001cc
+120e7
+001ce
+120e8
+001d0
+120e9
+001d2
+120ea
+001d4
+120eb
+001d6
+120ec
+001d8
+120ed
+001da
+120ee
+001dc
+120ef
+001de
+120f0
+001e0
+120f1
+001e2
+120f2
+001e4
+120f3
+001e6
+120f4
+001e8
+120f5
+001ea
+120f6
+001ec
+120f7
+001ee
+120f8
+001f0
+120f9
+001f2
+120fa
+001f4
+120fb
+001f6
+120fc
+001f8
+120fd
+001fa
+120fe
+001fc
+120ff
+001fe
+12080
+00200
+12081
+00202
+12082
+00204
+12083
+00206
+12084
+00208
+12085
+0020a
+12086
+0020c
+12087
+0020e
+12088
+00210
+12089
+00212
+1208a
+00214
+1208b
+00216
+1208c
+00218
+1208d
+0021a
+1208e
+0021c
+1208f
+0021e
+12090
+00220
+12091
+00222
+12092
+00224
+12093
+00226
+12094
+00228
+12095
+0022a
+12096
+0022c
+12097
+0022e
+12098
+00230
+12099
+00232
+1209a
+00234
+1209b
+00236
+1209c
+00238
+1209d
+0023a
+1209e
+0023c
+1209f
+0023e
+120a0
+00240
+120a1
+00242
+120a2
+00244
+120a3
+00246
+120a4
+00248
+120a5
+0024a
+120a6
+0024c
+120a7
+0024e
+120a8
+00250
+120a9
+00252
+120aa
+00254
+120ab
+00256
+120ac
+00258
+120ad
+0025a
+120ae
+0025c
+120af
+0025e
+120b0
+00260
+120b1
+00262
+120b2
+00264
+120b3
+00266
+120b4
+00268
+120b5
+0026a
+120b6
+0026c
+120b7
+0026e
+120b8
+00270
+120b9
+00272
+120ba
+00274
+120bb
+00276
+120bc
+00278
+120bd
+0027a
+120be
+0027c
+120bf
+0027e
+120c0
+00280
+120c1
+00282
+120c2
+00284
+120c3
+00286
 12001
 00001
 12080
diff -ruN base/tests/cases/monitor.tx.hex work/tests/cases/monitor.tx.hex
--- base/tests/cases/monitor.tx.hex	2026-12-25 05:26:02.500793050 +0000
+++ work/tests/cases/monitor.tx.hex	2026-12-25 05:26:02.515438546 +0000
@@ -1,6 +1,6 @@
 // generated by model/gen_cases.py; do not edit
 // monitor readings: temperature_code 0x5a3, supply_code 0x9c4
-// status[0] is high when rx entry 1474 is sent
+// status[0] is high when rx entry 1714 is sent
 // final link error 0, gap miss 0, monitor alarm 0
 1a83f
 00800
