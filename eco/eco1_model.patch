diff -ruN base/model/gfr_model.py work/model/gfr_model.py
--- base/model/gfr_model.py	2026-12-25 01:47:43.000000000 +0000
+++ work/model/gfr_model.py	2026-12-25 03:57:37.890773487 +0000
@@ -43,6 +43,11 @@
 # programmed interval. Not specified, so a generous bound is taken.
 SEQUENCE_MARGIN = 64
 
+# Conversions after a change that surely give two readings of each channel
+# with the new settings when the channels alternate. The first of them may
+# be the one that was running at the change.
+ALARM_CONVERSIONS = 5
+
 
 class ModelError(Exception):
     """The stream makes an output depend on undefined or unspecified state."""
@@ -168,8 +173,10 @@
     """Readings and alarm that every legal timing of a stream allows.
 
     The stream fixes only a lower bound on the core cycles between two of
-    its points, so the model keeps the set of values that each header word
-    and the alarm can take and refuses a stream that leaves them open.
+    its points, so the model keeps the set of values that each header word,
+    the alarm and each channel's outside bit can take, and refuses a stream
+    that leaves a header word open. The alarm is set by a reading outside
+    its channel's limits when the channel's previous reading was outside too.
     """
 
     def __init__(self, temperature_code, supply_code):
@@ -180,6 +187,7 @@
         self.mark = 0
         self.latest = {0}
         self.alarm = {False}
+        self.outside = [{False}, {False}]
         self.running = set()
         self.clear_log = []
 
@@ -207,17 +215,18 @@
         channels = (0, 1) if self.alternate() else (0,)
         return {self.reading(channel) for channel in channels}
 
-    def settle_cycles(self):
+    def settle_cycles(self, conversions=3):
         interval = max(self.old_interval, self.registers[REG_MONITOR_INTERVAL])
-        return 3 * (CONVERSION_CYCLES + interval + SEQUENCE_MARGIN)
+        return conversions * (CONVERSION_CYCLES + interval + SEQUENCE_MARGIN)
 
     def state_at(self, position):
         # position None stands for the end of a run, with unbounded time
         if position is None:
-            settled = True
+            settled = repeated = True
         else:
             elapsed = max(0, position - self.mark - FIFO_SLACK_WORDS)
             settled = elapsed >= self.settle_cycles()
+            repeated = elapsed >= self.settle_cycles(ALARM_CONVERSIONS)
         new = self.producible()
 
         if settled and self.enabled():
@@ -227,25 +236,59 @@
         else:
             latest = self.latest | {word for word, _ in self.running | new}
 
-        may = any(alarming for _, alarming in self.running | new)
-        must = settled and any(alarming for _, alarming in new)
+        # Each channel's bit from the readings of the settings in force, the
+        # reading of the conversion that was running at the mark, and the bit
+        # before them
+        outside = []
+        may = must = False
+        ending = set()
+        ending_pulse = False
+        for channel in (0, 1):
+            fresh = {out for word, out in new if word >> 15 == channel}
+            late = {out for word, out in self.running if word >> 15 == channel}
+            before = self.outside[channel]
+
+            if settled and fresh:
+                outside.append(set(fresh))
+            else:
+                outside.append(before | late | fresh)
+
+            second = True in late and True in before
+            if True in fresh or second:
+                may = True
+            if fresh == {True} and (repeated or (settled and not self.alternate())
+                                    or (settled and before == {True} and late <= {True})):
+                must = True
+
+            # A reading may also complete in the cycle of the change itself
+            if True in fresh or (not settled and True in late):
+                ending.add(channel)
+            if True in fresh or (not settled and second):
+                ending_pulse = True
+
         if self.alarm == {True} or must:
             alarm = {True}
         elif may:
             alarm = self.alarm | {True}
         else:
             alarm = set(self.alarm)
-        return latest, alarm, settled
+        return latest, alarm, outside, settled, ending, ending_pulse
 
     def change(self, position, address=None, value=0, clear=False):
-        latest, alarm, settled = self.state_at(position)
+        latest, alarm, outside, settled, ending, ending_pulse = self.state_at(position)
         running = self.producible()
         if not settled:
             running |= self.running
         if clear:
             self.clear_log.append((position, alarm))
+
+            # A reading that completes in the cycle of the CLEAR keeps its own
+            # bit, and the alarm if it is the second outside reading.
+            alarm = {False, True} if ending_pulse else {False}
+            outside = [{False, True} if channel in ending else {False} for channel in (0, 1)]
         self.latest = latest
-        self.alarm = {False} if clear else alarm
+        self.alarm = alarm
+        self.outside = outside
         self.running = running
         self.mark = position
         self.old_interval = self.registers[REG_MONITOR_INTERVAL]
@@ -253,7 +296,7 @@
             self.registers[address] = value
 
     def header_word(self, position, line_number):
-        latest, _, _ = self.state_at(position)
+        latest = self.state_at(position)[0]
         readings = latest - {0}
         if len(readings) > 1:
             raise ModelError(
@@ -262,7 +305,7 @@
         return readings.pop() if readings else 0
 
     def final_alarm(self):
-        _, alarm, _ = self.state_at(None)
+        alarm = self.state_at(None)[1]
         return alarm.pop() if len(alarm) == 1 else None
 
 
diff -ruN base/model/test_model.py work/model/test_model.py
--- base/model/test_model.py	2026-12-25 01:47:43.000000000 +0000
+++ work/model/test_model.py	2026-12-25 03:55:12.408475673 +0000
@@ -227,6 +227,64 @@
     assert result.monitor_alarm is True
 
 
+def monitor_padding(count):
+    words = []
+    for n in range(count):
+        words += register_packet(0x80 + (n & 0x7F), n)
+    return words
+
+
+def test_monitor_alarm():
+    # 200 packets stand for three conversions, 300 for five
+    short = monitor_padding(200)
+    long = monitor_padding(300)
+    clear = register_packet(0x00, 0x0001)
+    stop = register_packet(0x01, 0x0000)
+    alternate = register_packet(0x01, 0x0003)
+    supply = register_packet(0x06, 0x0500) + alternate
+
+    # Two successive temperature readings below the low limit
+    words = register_packet(0x04, 0x0200) + register_packet(0x01, 0x0001) + short + clear
+    model = GfrModel(temperature_code=0x123, supply_code=0x456)
+    result = model.run(words)
+    assert result.alarm_at_clears[0][1] == {True}
+
+    # A reading that completes with the CLEAR keeps its bit and may keep the alarm
+    assert model.monitor.alarm == {False, True}
+    assert model.monitor.outside == [{False, True}, {False}]
+
+    # Alternating, one supply reading is certain and leaves the alarm open
+    words = supply + short + stop + short + clear
+    result = GfrModel(temperature_code=0x123, supply_code=0x456).run(words)
+    assert result.alarm_at_clears[0][1] == {False, True}
+
+    # Two supply readings with temperature readings between them
+    words = supply + long + stop + short
+    model = GfrModel(temperature_code=0x123, supply_code=0x456)
+    result = model.run(words)
+    assert result.monitor_alarm is True
+    assert model.monitor.outside == [{False}, {True}]
+
+    # A limit write keeps the bits, a CLEAR clears them with the alarm
+    words += register_packet(0x06, 0x0000)
+    model = GfrModel(temperature_code=0x123, supply_code=0x456)
+    model.run(words)
+    assert model.monitor.outside == [{False}, {True}]
+    words += clear
+    model = GfrModel(temperature_code=0x123, supply_code=0x456)
+    result = model.run(words)
+    assert model.monitor.outside == [{False}, {False}]
+    assert result.monitor_alarm is False
+
+    # The supply bit holds while the monitor is stopped, unless cleared
+    words = supply + short + stop + short + alternate + short + clear
+    result = GfrModel(temperature_code=0x123, supply_code=0x456).run(words)
+    assert result.alarm_at_clears[0][1] == {True}
+    words = supply + short + stop + short + clear + alternate + short + clear
+    result = GfrModel(temperature_code=0x123, supply_code=0x456).run(words)
+    assert result.alarm_at_clears[1][1] == {False, True}
+
+
 # ---------------------------------------------------------------------------
 # Runner
 # ---------------------------------------------------------------------------
