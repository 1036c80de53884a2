diff -ruN base/rtl/async_fifo.sv work/rtl/async_fifo.sv
--- base/rtl/async_fifo.sv	2026-12-26 01:07:03.020712324 +0000
+++ work/rtl/async_fifo.sv	2026-12-26 01:08:43.463193417 +0000
@@ -59,9 +59,9 @@
   assign read_bin_seen  = from_gray(read_gray_sync);
 
   // The free count includes this cycle's write and uses the synchronized
-  // read pointer, so it can only understate the room. A read pointer left
-  // over from before a reset of this side alone reads as more than full and
-  // gives no room until the read side has been reset too.
+  // read pointer, so it can only understate the room. Both sides are
+  // cleared by rst_n at once, because a stale read pointer at a multiple of
+  // twice the depth reads as an empty FIFO.
   logic [ADDR:0] write_used;
 
   assign write_used = write_bin_next - read_bin_seen;
diff -ruN base/rtl/clk_rst.sv work/rtl/clk_rst.sv
--- base/rtl/clk_rst.sv	2026-12-26 01:07:03.020880920 +0000
+++ work/rtl/clk_rst.sv	2026-12-26 01:08:34.476523803 +0000
@@ -44,7 +44,7 @@
     .rst_n_sync (rx_rst_n)
   );
 
-  reset_synchronizer_sync_assert u_tx_reset (
+  reset_synchronizer_three_stage u_tx_reset (
     .clk        (tx_ref_clk),
     .rst_n      (rst_n),
     .test_mode  (test_mode),
diff -ruN base/rtl/framer.sv work/rtl/framer.sv
--- base/rtl/framer.sv	2026-12-26 01:07:03.021079462 +0000
+++ work/rtl/framer.sv	2026-12-26 01:09:08.134601329 +0000
@@ -22,7 +22,8 @@
   output logic [16:0] fifo_data
 );
 
-  localparam int DELAY = 6;
+  localparam int DELAY    = 6;
+  localparam int HANDOVER = 4;
 
   localparam logic [3:0] OUTPUT_TYPE = 4'hA;
 
@@ -81,6 +82,30 @@
     end
   end
 
+  // Windows can follow four cycles apart, less than the slot delay, so the
+  // fields move to a second set halfway, before the next window takes them
+  logic [10:0] word_length_m1;
+  logic [4:0]  word_phase;
+  logic [9:0]  word_block_index;
+  logic        word_block_first;
+  logic        word_miss_flag;
+  logic [11:0] word_reading;
+  logic        word_channel;
+  logic        word_present;
+
+  always_ff @(posedge clk) begin
+    if (valid_stage[HANDOVER] && header_stage[HANDOVER] && index_stage[HANDOVER] == 2'd0) begin
+      word_length_m1   <= length_m1;
+      word_phase       <= phase;
+      word_block_index <= block_index;
+      word_block_first <= block_first;
+      word_miss_flag   <= miss_flag;
+      word_reading     <= reading;
+      word_channel     <= channel;
+      word_present     <= present;
+    end
+  end
+
   // ==========================================================================
   // FIFO write
   // ==========================================================================
@@ -92,9 +117,9 @@
 
   always_comb begin
     case (index_stage[DELAY])
-      2'd0:    header_word = {OUTPUT_TYPE, block_first, length_m1};
-      2'd1:    header_word = {miss_flag, phase, block_index};
-      default: header_word = {channel, present, 2'b00, reading};
+      2'd0:    header_word = {OUTPUT_TYPE, word_block_first, word_length_m1};
+      2'd1:    header_word = {word_miss_flag, word_phase, word_block_index};
+      default: header_word = {word_channel, word_present, 2'b00, word_reading};
     endcase
   end
 
diff -ruN base/rtl/gfr_core.sv work/rtl/gfr_core.sv
--- base/rtl/gfr_core.sv	2026-12-26 01:07:03.032764674 +0000
+++ work/rtl/gfr_core.sv	2026-12-26 01:09:17.773538141 +0000
@@ -34,8 +34,9 @@
   input  logic [11:0] monitor_value
 );
 
-  // Taps from TAPS up are absent, and their lines are never read
-  localparam logic [7:0] TAP_PRESENT = 8'((9'd1 << TAPS) - 9'd1);
+  // With fewer than eight taps the oldest are absent, and their lines are
+  // never read
+  localparam logic [7:0] TAP_PRESENT = 8'(8'hFF << (8 - TAPS));
 
   assign scan_out = '0;
 
diff -ruN base/rtl/reset_synchronizer_sync_assert.sv work/rtl/reset_synchronizer_sync_assert.sv
--- base/rtl/reset_synchronizer_sync_assert.sv	2026-12-26 01:07:03.021619124 +0000
+++ work/rtl/reset_synchronizer_sync_assert.sv	1970-01-01 00:00:00.000000000 +0000
@@ -1,53 +0,0 @@
-// ============================================================================
-// reset_synchronizer_sync_assert.sv
-// Reset asserted and released at clock edges
-// ============================================================================
-
-module reset_synchronizer_sync_assert (
-  input  logic clk,
-  input  logic rst_n,
-  input  logic test_mode,
-  output logic rst_n_sync
-);
-
-  logic stage1;
-  logic stage2;
-  logic stage3;
-
-  // The pin reset clears the first stage at once, so a pulse is remembered
-  // even while the clock is stopped. The domain sees it only through the two
-  // plain stages behind, at its clock edges. The kit has no flip-flop without
-  // reset, hence RESET_B tied on those.
-  sg13g2_dfrbp_1 u_stage1 (
-    .CLK     (clk),
-    .D       (1'b1),
-    .RESET_B (rst_n),
-    .Q       (stage1),
-    .Q_N     ()
-  );
-
-  sg13g2_dfrbp_1 u_stage2 (
-    .CLK     (clk),
-    .D       (stage1),
-    .RESET_B (1'b1),
-    .Q       (stage2),
-    .Q_N     ()
-  );
-
-  sg13g2_dfrbp_1 u_stage3 (
-    .CLK     (clk),
-    .D       (stage2),
-    .RESET_B (1'b1),
-    .Q       (stage3),
-    .Q_N     ()
-  );
-
-  // Scan shift takes the pin reset directly
-  sg13g2_mux2_1 u_bypass (
-    .A0 (stage3),
-    .A1 (rst_n),
-    .S  (test_mode),
-    .X  (rst_n_sync)
-  );
-
-endmodule
diff -ruN base/rtl/reset_synchronizer_three_stage.sv work/rtl/reset_synchronizer_three_stage.sv
--- base/rtl/reset_synchronizer_three_stage.sv	1970-01-01 00:00:00.000000000 +0000
+++ work/rtl/reset_synchronizer_three_stage.sv	2026-12-26 01:08:34.473178140 +0000
@@ -0,0 +1,51 @@
+// ============================================================================
+// reset_synchronizer_three_stage.sv
+// Asynchronous assert, release at the third edge
+// ============================================================================
+
+module reset_synchronizer_three_stage (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic test_mode,
+  output logic rst_n_sync
+);
+
+  logic stage1;
+  logic stage2;
+  logic stage3;
+
+  // Every stage is cleared by the pin reset at once, so the domain is in
+  // reset while rst_n is low, with its clock running or stopped
+  sg13g2_dfrbp_1 u_stage1 (
+    .CLK     (clk),
+    .D       (1'b1),
+    .RESET_B (rst_n),
+    .Q       (stage1),
+    .Q_N     ()
+  );
+
+  sg13g2_dfrbp_1 u_stage2 (
+    .CLK     (clk),
+    .D       (stage1),
+    .RESET_B (rst_n),
+    .Q       (stage2),
+    .Q_N     ()
+  );
+
+  sg13g2_dfrbp_1 u_stage3 (
+    .CLK     (clk),
+    .D       (stage2),
+    .RESET_B (rst_n),
+    .Q       (stage3),
+    .Q_N     ()
+  );
+
+  // Scan shift takes the pin reset directly
+  sg13g2_mux2_1 u_bypass (
+    .A0 (stage3),
+    .A1 (rst_n),
+    .S  (test_mode),
+    .X  (rst_n_sync)
+  );
+
+endmodule
diff -ruN base/rtl/rx_parser.sv work/rtl/rx_parser.sv
--- base/rtl/rx_parser.sv	2026-12-26 01:07:03.021922533 +0000
+++ work/rtl/rx_parser.sv	2026-12-26 02:43:21.109933091 +0000
@@ -62,8 +62,6 @@
     IDLE,
     ECHO_HEADER,
     SAMPLES,
-    CLOSE,
-    SETTLE,
     COLLECT,
     HOLD
   } state_t;
@@ -124,14 +122,15 @@
   // Packet state
   // --------------------------------------------------------------------------
 
-  // No word is taken in CLOSE, the line_end cycle, or in SETTLE, which gives
-  // slot_free and windows_caught_up two cycles to count the line before they
-  // are used again.
+  // The next packet's first word can be taken in the line_end cycle, so a
+  // line costs one core cycle a word. lines_started has counted the line
+  // since its line_start, so slot_free and windows_caught_up already hold it.
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       state        <= DISCARD;
       first_line   <= 1'b1;
       line_start   <= 1'b0;
+      line_end     <= 1'b0;
       sample_valid <= 1'b0;
       table_write  <= 1'b0;
       weight_write <= 1'b0;
@@ -139,6 +138,7 @@
       link_error   <= 1'b0;
     end else begin
       line_start   <= 1'b0;
+      line_end     <= 1'b0;
       sample_valid <= 1'b0;
       table_write  <= 1'b0;
       weight_write <= 1'b0;
@@ -179,24 +179,18 @@
 
         SAMPLES: begin
           if (head_sol) begin
-            state      <= CLOSE;
+            state      <= IDLE;
+            line_end   <= 1'b1;
             link_error <= 1'b1;
           end else if (head_body) begin
             sample_valid <= 1'b1;
             if (last_sample) begin
-              state <= CLOSE;
+              state    <= IDLE;
+              line_end <= 1'b1;
             end
           end
         end
 
-        CLOSE: begin
-          state <= SETTLE;
-        end
-
-        SETTLE: begin
-          state <= IDLE;
-        end
-
         COLLECT: begin
           if (head_sol) begin
             state      <= IDLE;
@@ -292,7 +286,6 @@
   // Output fields
   // --------------------------------------------------------------------------
 
-  assign line_end         = (state == CLOSE);
   assign line_phase       = header_field[4:0];
   assign line_block_start = header_block | first_line;
   assign line_length_m1   = payload[0][10:0];
diff -ruN base/rtl/tap_array.sv work/rtl/tap_array.sv
--- base/rtl/tap_array.sv	2026-12-26 01:07:03.022210533 +0000
+++ work/rtl/tap_array.sv	2026-12-26 01:09:17.773862719 +0000
@@ -18,6 +18,7 @@
   localparam int SLOTS        = 9;
   localparam int PRODUCT_BITS = 24;
   localparam int SUM_BITS     = 27;
+  localparam int FIRST_TAP    = 8 - TAPS;
 
   // Slot of tap k is (newest + 2 + k) mod 9, because tap k holds line w - 7 + k
   function automatic logic [3:0] tap_slot(input logic [3:0] newest, input int tap);
@@ -51,10 +52,12 @@
   // Line-to-tap select and blind taps
   // ==========================================================================
 
-  logic signed [7:0] operand_i [TAPS];
-  logic signed [7:0] operand_q [TAPS];
+  // With fewer than eight taps the array holds the newest lines, taps
+  // FIRST_TAP to 7
+  logic signed [7:0] operand_i [FIRST_TAP:7];
+  logic signed [7:0] operand_q [FIRST_TAP:7];
 
-  for (genvar tap = 0; tap < TAPS; tap++) begin : gen_operand
+  for (genvar tap = FIRST_TAP; tap < 8; tap++) begin : gen_operand
     logic [SLOTS-1:0] source;
     logic [15:0]      sample;
 
@@ -85,10 +88,10 @@
   // Products
   // ==========================================================================
 
-  logic signed [PRODUCT_BITS-1:0] product_i [TAPS];
-  logic signed [PRODUCT_BITS-1:0] product_q [TAPS];
+  logic signed [PRODUCT_BITS-1:0] product_i [FIRST_TAP:7];
+  logic signed [PRODUCT_BITS-1:0] product_q [FIRST_TAP:7];
 
-  for (genvar tap = 0; tap < TAPS; tap++) begin : gen_product
+  for (genvar tap = FIRST_TAP; tap < 8; tap++) begin : gen_product
     logic signed [15:0] weight;
 
     assign weight = weights[16 * tap +: 16];
@@ -111,7 +114,7 @@
   always_comb begin
     total_i = '0;
     total_q = '0;
-    for (int tap = 0; tap < TAPS; tap++) begin
+    for (int tap = FIRST_TAP; tap < 8; tap++) begin
       total_i = total_i + SUM_BITS'(product_i[tap]);
       total_q = total_q + SUM_BITS'(product_q[tap]);
     end
diff -ruN base/rtl/tx_link.sv work/rtl/tx_link.sv
--- base/rtl/tx_link.sv	2026-12-26 01:07:03.022387244 +0000
+++ work/rtl/tx_link.sv	2026-12-26 01:08:37.616219057 +0000
@@ -89,9 +89,11 @@
     end
   end
 
-  // Launched on the falling edge beside the pads. They take no reset of their
-  // own: tx_rst_n clears send_valid at a rising edge, and tx_valid follows at
-  // the next falling edge, so it never changes inside the sampling window.
+  // Launched on the falling edge beside the pads, with no reset of their own
+  // because a clear at once would move tx_valid into the receiver's sampling
+  // window. tx_rst_n clears send_valid as soon as rst_n falls, and tx_valid
+  // follows at the next falling edge. They are undefined from power-on until
+  // the first falling edge of tx_ref_clk.
   always_ff @(negedge tx_ref_clk) begin
     tx_valid <= send_valid;
     tx_sol   <= send_valid & send_sol;
diff -ruN base/rtl/window_control.sv work/rtl/window_control.sv
--- base/rtl/window_control.sv	2026-12-26 01:07:03.022563926 +0000
+++ work/rtl/window_control.sv	2026-12-26 02:45:28.607584477 +0000
@@ -37,20 +37,26 @@
   // ==========================================================================
 
   // Counts wrap at 16. Lines run at most two ahead of the windows, so the
-  // differences below stay exact.
+  // differences below stay exact. A window is started at its first header
+  // slot and done once its last bin has left the issue pipeline, and the
+  // next window may start in the cycle after its last bin.
   logic [3:0] lines_started;
   logic [3:0] lines_complete;
+  logic [3:0] windows_started;
   logic [3:0] windows_done;
   logic [3:0] lines_ahead;
+  logic       window_start;
+  logic       window_end;
   logic       window_done;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      lines_started  <= '0;
-      lines_complete <= '0;
-      windows_done   <= '0;
-      write_slot     <= '0;
-      window_slot    <= '0;
+      lines_started   <= '0;
+      lines_complete  <= '0;
+      windows_started <= '0;
+      windows_done    <= '0;
+      write_slot      <= '0;
+      window_slot     <= '0;
     end else begin
       if (line_start)
         lines_started <= lines_started + 4'd1;
@@ -58,18 +64,15 @@
         lines_complete <= lines_complete + 4'd1;
         write_slot     <= next_slot(write_slot);
       end
-      if (window_done) begin
+      if (window_start)
+        windows_started <= windows_started + 4'd1;
+      if (window_end)
+        window_slot <= next_slot(window_slot);
+      if (window_done)
         windows_done <= windows_done + 4'd1;
-        window_slot  <= next_slot(window_slot);
-      end
     end
   end
 
-  // The slot of line L was last read by window L - 2
-  assign lines_ahead       = lines_started - windows_done;
-  assign slot_free         = lines_ahead <= 4'd1;
-  assign windows_caught_up = lines_ahead == 4'd0;
-
   // ==========================================================================
   // Transmit credit
   // ==========================================================================
@@ -89,29 +92,26 @@
   // Window sequence
   // ==========================================================================
 
-  logic        busy;
   logic        active;
   logic        in_header;
   logic [1:0]  header_count;
   logic [10:0] bin;
   logic [10:0] length_m1;
-  logic        start;
   logic        last_bin;
 
-  assign start    = ~busy & (lines_complete != windows_done);
-  assign step     = active & (fifo_free > 6'(in_flight));
-  assign last_bin = ~in_header & (bin == length_m1);
+  assign step         = active & (fifo_free > 6'(in_flight));
+  assign last_bin     = ~in_header & (bin == length_m1);
+  assign window_end   = step & last_bin;
+  assign window_start = (lines_complete != windows_started) & (~active | window_end);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      busy         <= 1'b0;
       active       <= 1'b0;
       in_header    <= 1'b0;
       header_count <= '0;
       bin          <= '0;
     end else begin
-      if (start) begin
-        busy         <= 1'b1;
+      if (window_start) begin
         active       <= 1'b1;
         in_header    <= 1'b1;
         header_count <= '0;
@@ -125,13 +125,25 @@
           active <= ~last_bin;
         end
       end
-      if (window_done)
-        busy <= 1'b0;
     end
   end
 
+  // The slot of line L was last read by window L - 2, whose reads are all
+  // issued two cycles after its last bin. The line's first sample write
+  // comes at least five cycles after the parser sees the slot free, so the
+  // slot is free from the cycle after that last bin. Held packets wait for
+  // the window to be done.
+  logic [3:0] windows_ended;
+
+  assign windows_ended     = windows_started - 4'(active);
+  assign slot_free         = (lines_started - windows_ended) <= 4'd1;
+  assign lines_ahead       = lines_started - windows_done;
+  assign windows_caught_up = lines_ahead == 4'd0;
+
+  // window_slot moves on after the last bin, so the length is taken in the
+  // header slots
   always_ff @(posedge clk) begin
-    if (start)
+    if (step & in_header)
       length_m1 <= newest_length_m1;
   end
 
@@ -167,8 +179,7 @@
   // ==========================================================================
 
   // A window is done once its last bin has loaded the weight request
-  // registers, two cycles after its line read. The miss flag of its last bin
-  // is also set by then, which the next header samples.
+  // registers, two cycles after its line read. Its slot is free from then.
   logic [2:0] last_stage;
 
   always_ff @(posedge clk or negedge rst_n) begin
--- base/design.json	2026-12-26 01:07:03.041070758 +0000
+++ work/design.json	2026-12-26 01:08:34.480847341 +0000
@@ -3,7 +3,7 @@
   "files": [
     "rtl/synchronizer.sv",
     "rtl/reset_synchronizer.sv",
-    "rtl/reset_synchronizer_sync_assert.sv",
+    "rtl/reset_synchronizer_three_stage.sv",
     "rtl/clock_gate.sv",
     "rtl/delay_line.sv",
     "rtl/sram_512x64.sv",
