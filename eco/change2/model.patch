Stepping B, change 2: the model keeps clamp_seen beside REDUCE_STATUS.

The engine sets it when reduce clamps the lower or upper channel, START
leaves it, and a write with bit 4 set in byte 0 of REDUCE_STATUS clears it.
reduce_spectra still returns bits 3:0 only, so the reduce points keep their
values. The cases clamp, overflow, steps_both, steps_delay and steps_gain
clamp a channel, so their expected REDUCE_STATUS gains bit 4. Every other
file of every case stays the same.


--- a/model/aclr_model.py
+++ b/model/aclr_model.py
@@ -75,6 +75,9 @@
 EVENT_OVERFLOW = 1 << 3
 EVENT_CAPTURE_DONE = 1 << 4
 
+# Stepping B: sticky REDUCE_STATUS bit, set by a clamped channel, cleared by writing 1
+REDUCE_CLAMP_SEEN = 1 << 4
+
 # Farrow subfilters: tap offsets and rows c0 .. cN, times 2^14
 # The design's setting of the top's FARROW_ORDER parameter
 FARROW_ORDER = 2
@@ -302,6 +305,7 @@
         self.noise_count = 0
         self.aclr_lower = 0
         self.aclr_upper = 0
+        self.clamp_seen = False
         self.reduce_status = 0
         self.reduce_detail = None
         self.history = []
@@ -329,6 +333,8 @@
                 self.load_track()
         elif address == EVENTS:
             self.events &= ~(data & byte_mask & 0x1F)
+        elif address == REDUCE_STATUS and data & byte_mask & REDUCE_CLAMP_SEEN:
+            self.clamp_seen = False
 
     def read(self, address):
         for name, (base, words) in WINDOWS.items():
@@ -345,7 +351,7 @@
             CAPTURE_COUNT: (self.noise_count << 8) | self.pair_count,
             ACLR_LOWER: self.aclr_lower & 0xFFFFFFFF,
             ACLR_UPPER: self.aclr_upper & 0xFFFFFFFF,
-            REDUCE_STATUS: self.reduce_status,
+            REDUCE_STATUS: self.reduce_status | (REDUCE_CLAMP_SEEN if self.clamp_seen else 0),
             TRACK_GAIN_I: gain_i & 0xFFFFFFFF,
             TRACK_GAIN_Q: gain_q & 0xFFFFFFFF,
             TRACK_DELAY: delay & 0xFFFFFFFF,
@@ -589,6 +595,8 @@
             self._field(SCALE, 0, 9), self._field(SCALE, 16, 9),
             self._field(PSHIFT, 0, 4), self._field(PSHIFT, 8, 4),
             self.pair_log2, self.noise_log2)
+        if self.reduce_detail["clamp_lower"] or self.reduce_detail["clamp_upper"]:
+            self.clamp_seen = True
         self.events |= EVENT_DONE
         self.busy = False
 
--- a/model/test_aclr_model.py
+++ b/model/test_aclr_model.py
@@ -157,6 +157,24 @@
     assert results[0] == results[1]
 
 
+def test_clamp_seen_is_sticky():
+    engine = model.run_case(CASES / "clamp")
+    assert engine.reduce_detail["clamp_lower"] and not engine.reduce_detail["clamp_upper"]
+    assert engine.read(model.REDUCE_STATUS) == 0x1D
+    for data, strobe in ((0, 0xF), (0x0F, 0xF), (0xFFFFFFEF, 0xF), (0x10, 0xE)):
+        engine.write(model.REDUCE_STATUS, data, strobe)
+    assert engine.read(model.REDUCE_STATUS) == 0x1D
+    engine.write(model.COMMAND, model.COMMAND_START)
+    assert engine.read(model.REDUCE_STATUS) == 0x10
+    engine.write(model.COMMAND, model.COMMAND_ABORT)
+    engine.write(model.REDUCE_STATUS, 0x10)
+    assert engine.read(model.REDUCE_STATUS) == 0
+
+    # The empty upper range reads upper_zero without a clamp
+    engine = model.run_case(CASES / "main_zero")
+    assert engine.read(model.REDUCE_STATUS) == 0x03
+
+
 # Whole cases
 
 def test_tracking_case_converges():
