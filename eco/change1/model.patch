Stepping B, change 1: the model holds the gain and delay updates of a clipped
observation sample, and make_cases writes the clip_hold case.

The fullscale case has clipped samples in both pair captures, so its expected
tracking, spectra and events change with this patch. Every other case stays
the same.

--- a/model/aclr_model.py
+++ b/model/aclr_model.py
@@ -2,6 +2,7 @@
 """Bit-exact reference model of tufa_aclr, with readers and writers for test-case folders."""
 
 import argparse
+import copy
 import pathlib
 import sys
 
@@ -107,6 +108,10 @@
 RESET_GAIN_ACC = 1 << 30
 RESET_DELAY_ACC = 0
 
+# Stepping B: an observation code this close to either end of the range holds the update
+CLIP_HIGH = 32256
+CLIP_LOW = -32257
+
 
 # Integer helpers
 
@@ -134,6 +139,11 @@
     return signed(word >> 16, 16), signed(word, 16)
 
 
+def clipped(value):
+    """True for a 16-bit observation code in the top or bottom 512 codes of the range."""
+    return value >= CLIP_HIGH or value <= CLIP_LOW
+
+
 def bitreverse9(a):
     return int(f"{a:09b}"[::-1], 2)
 
@@ -301,6 +311,7 @@
         self.reduce_status = 0
         self.reduce_detail = None
         self.history = []
+        self.forced_holds = None
 
     # Register access
 
@@ -432,12 +443,14 @@
             raise ValueError(f"{what} samples {first} to {first + SAMPLES - 1} are outside the stream of {len(stream)}")
         return stream[first:first + SAMPLES]
 
-    def _pair_capture(self, r0, obs_stream, ref_stream):
+    def _load_pair(self, r0, obs_stream, ref_stream):
         reference = self._take(ref_stream, r0, "reference")
         observation = self._take(obs_stream, r0 + self.obs_delay, "observation")
         self.memories["cap_ref"] = [pack(i, q) for i, q in reference]
         self.memories["cap_obs"] = [pack(i << 2, q << 2) for i, q in observation]
 
+    def _pair_capture(self, r0, obs_stream, ref_stream):
+        self._load_pair(r0, obs_stream, ref_stream)
         self._align_pass()
 
         schedule = self._field(SCALE, 0, 9)
@@ -451,6 +464,17 @@
         self.pair_count += 1
         self.events |= EVENT_CAPTURE_DONE
 
+    def align_tracking(self, r0, obs_stream, ref_stream, held):
+        """Tracking registers after the align pass of a pair capture at r0 with exactly
+        the updates of the samples in held skipped. The engine itself is not changed."""
+        trial = copy.copy(self)
+        trial.memories = dict(self.memories)
+        trial.history = []
+        trial.forced_holds = set(held)
+        trial._load_pair(r0, obs_stream, ref_stream)
+        trial._align_pass()
+        return trial.read(TRACK_GAIN_I), trial.read(TRACK_GAIN_Q), trial.read(TRACK_DELAY)
+
     def _noise_capture(self, c0, obs_stream):
         observation = self._take(obs_stream, c0, "observation")
         self.memories["cap_obs"] = [pack(i << 2, q << 2) for i, q in observation]
@@ -490,6 +514,7 @@
         reference_energy = 0
         obs_out = [0] * SAMPLES
         ref_out = [0] * SAMPLES
+        held = []
 
         def apply_gain(m):
             step = gain_steps[m]
@@ -555,12 +580,18 @@
                 residual_energy += e_i * e_i + e_q * e_q
                 reference_energy += a_i * a_i + a_q * a_q
 
-            # Delayed-LMS steps
-            if enable and gain_update:
+            # Delayed-LMS steps, none for a clipped observation sample
+            if self.forced_holds is None:
+                hold = clipped(o_i) or clipped(o_q)
+            else:
+                hold = n in self.forced_holds
+            if enable and hold:
+                held.append(n)
+            if enable and gain_update and not hold:
                 dg_i = e_i * y_i + e_q * y_q
                 dg_q = e_q * y_i - e_i * y_q
                 gain_steps[n] = (dg_i >> gain_shift, dg_q >> gain_shift)
-            if enable and delay_update:
+            if enable and delay_update and not hold:
                 delay_steps[n] = (e_i * ad_i + e_q * ad_q) >> delay_shift
 
         # Updates still in the loop land before the pass ends
@@ -582,6 +613,8 @@
             "delay": self.delay_acc / (1 << 24),
             "residual_power": residual_energy / (SAMPLES // 2) / (1 << 30),
             "reference_power": reference_energy / (SAMPLES // 2) / (1 << 30),
+            "held": held,
+            "track": tuple(self.read(address) for address in (TRACK_GAIN_I, TRACK_GAIN_Q, TRACK_DELAY)),
         })
 
     def _reduce(self):
@@ -650,8 +683,11 @@
     return signed(word >> 16, 16), signed(word, 16)
 
 
-def run_case(folder, farrow_order=FARROW_ORDER):
-    """Run a case folder's configuration, tables, streams and triggers; return the engine."""
+def run_case(folder, farrow_order=FARROW_ORDER, before_trigger=None):
+    """Run a case folder's configuration, tables, streams and triggers; return the engine.
+
+    before_trigger(engine, kind, count, obs_stream, ref_stream) is called ahead of each trigger.
+    """
     folder = pathlib.Path(folder)
     engine = Engine(farrow_order)
     twiddle = read_hex(folder / "twiddle.hex", 8)
@@ -666,6 +702,8 @@
     obs_stream = [decode_obs(w) for w in read_hex(folder / "obs_stream.hex", 7)]
     ref_stream = [decode_ref(w) for w in read_hex(folder / "ref_stream.hex", 8)]
     for kind, count in read_triggers(folder / "triggers.txt"):
+        if before_trigger is not None:
+            before_trigger(engine, kind, count, obs_stream, ref_stream)
         engine.trigger(kind, count, obs_stream, ref_stream)
     if engine.busy:
         raise ValueError(f"{folder}: the triggers do not complete the measurement")
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -32,6 +32,20 @@
 
 GENERATED_LINE = "Generated by model/make_cases.py; rerun it instead of editing these files."
 
+# Stepping B hold: one clipped observation sample in each pair capture of the
+# clip_hold case, as (capture sample, component, port value), and probes one
+# step short of the limit, which must not hold. Port value v is the code 4v.
+CLIPPED_SAMPLES = (
+    (200, "i", 8064),
+    (300, "q", -8065),
+    (1, "q", -8192),
+    (510, "i", 8191),
+)
+UNCLIPPED_PROBES = (
+    (0, 420, "q", -8064),
+    (1, 60, "i", 8063),
+)
+
 
 def q16(value):
     return int(round(value * 65536)) & 0x3FFFF
@@ -121,6 +135,65 @@
     return quantize(reference * 32768, 16), quantize(observation, 14), counts
 
 
+def clip_observation(streams, kinds, obs_delay):
+    """Set the clipped samples and the probes of the clip_hold case in the observation stream."""
+    reference, observation, counts = streams
+    pair_counts = [c for k, c in zip(kinds, counts) if k == "pair"]
+    component = {"i": 0, "q": 1}
+
+    def place(capture, n, which, value):
+        index = pair_counts[capture] + max(2, obs_delay) + n
+        sample = list(observation[index])
+        sample[component[which]] = value
+        observation[index] = tuple(sample)
+
+    for capture, (n, which, value) in enumerate(CLIPPED_SAMPLES):
+        for neighbour in range(n - 8, n + 9):
+            if neighbour != n and 0 <= neighbour < model.SAMPLES:
+                index = pair_counts[capture] + max(2, obs_delay) + neighbour
+                if max(abs(v) for v in observation[index]) >= 4096:
+                    raise ValueError(f"capture {capture}: sample {neighbour} is not well inside the range")
+        place(capture, n, which, value)
+    for capture, n, which, value in UNCLIPPED_PROBES:
+        place(capture, n, which, value)
+    return reference, observation, counts
+
+
+def held_label(samples):
+    return "+".join(str(n) for n in sorted(samples)) or "none"
+
+
+def hold_alternatives(engine, count, obs_stream, ref_stream):
+    """Tracking registers after a pair capture's align pass for other sets of held samples:
+    none, each enabled sample within 16 of a clipped one alone, and the clipped samples
+    with each other enabled sample."""
+    offset = (engine.delay_acc + (1 << 23)) >> 24
+    taps = model.FARROW_TAPS[engine.farrow_order]
+    enabled = [n for n in range(model.SAMPLES) if all(0 <= n - offset - k < model.SAMPLES for k in taps)]
+    clipped = [n for n in enabled if any(model.clipped(v << 2) for v in obs_stream[count + engine.obs_delay + n])]
+    sets = [()] + [(n,) for n in enabled if any(abs(n - m) <= 16 for m in clipped)]
+    sets += [tuple(sorted(set(clipped) | {n})) for n in enabled if n not in clipped]
+    return [(held_label(held), engine.align_tracking(count, obs_stream, ref_stream, held)) for held in sets]
+
+
+def write_hold_files(expected, engine, alternatives):
+    """The clip_hold case's tracking after each pair capture, and the alternatives for diagnosis."""
+    lines = []
+    for index, entry in enumerate(engine.history):
+        expected_track = entry["track"]
+        held = held_label(entry["held"])
+        if len(entry["held"]) != 1 or entry["held"][0] != CLIPPED_SAMPLES[index][0]:
+            raise ValueError(f"pass {index} holds {held}, not sample {CLIPPED_SAMPLES[index][0]} alone")
+        same = [label for label, track in alternatives[index] if track == expected_track and label != held]
+        if same:
+            raise ValueError(f"pass {index}: holding {', '.join(same)} gives the same tracking as holding {held}")
+        lines.append(f"{index} {held} " + " ".join(f"{v:08X}" for v in expected_track) + "\n")
+    (expected / "clip_tracking.txt").write_text("".join(lines))
+    (expected / "clip_alternatives.txt").write_text("".join(
+        f"{index} {label} " + " ".join(f"{v:08X}" for v in track) + "\n"
+        for index, rows in enumerate(alternatives) for label, track in rows))
+
+
 def twiddle_table():
     k = np.arange(model.TABLE_WORDS)
     cosine = np.round(32767 * np.cos(2 * np.pi * k / model.SAMPLES)).astype(int)
@@ -278,7 +351,23 @@
             kinds=kinds,
             config=standard_config(1, 0, 12, step=step, load=load),
             streams=lambda kinds=kinds: make_streams(kinds, 12, loud, constant(true_gain), constant(12.3),
                                          0.0, 200.0, seed=27))
+
+    kinds = ["pair"] * 4 + ["noise"]
+    cases["clip_hold"] = dict(
+        description="4 pair captures and 1 noise capture of the workload transmitter, tracking loaded near the true "
+                    "values, step shifts of 2 and 3 so that every sample's update shows in the tracking registers. "
+                    "Each pair capture has exactly one observation sample within 1/64 of full scale (codes +32256, "
+                    "-32260, -32768 and +32764 at samples 200, 300, 1 and 510), whose gain and delay updates are "
+                    "held, and the first two also have a sample one step short of the limit (-32256, +32252), which "
+                    "must not hold. expected/clip_tracking.txt gives the tracking registers after each pair capture, "
+                    "and expected/clip_alternatives.txt gives them for other sets of held samples.",
+        kinds=kinds,
+        config=standard_config(2, 0, 12, step=step_word(2, 3), load=(0.78 + 0.28j, 0.25)),
+        holds=True,
+        streams=lambda kinds=kinds: clip_observation(
+            make_streams(kinds, 12, band, constant(true_gain), constant(12.3), distortion, noise_lsb, seed=27),
+            kinds, 12))
     return cases
 
 
@@ -271,11 +360,20 @@
     (folder / "config.txt").write_text("".join(f"{a:04X} {d:08X}\n" for a, d in definition["config"]))
     (folder / "triggers.txt").write_text("".join(f"{k} {c}\n" for k, c in zip(kinds, counts)))
 
-    engine = model.run_case(folder, farrow_order)
+    alternatives = []
+    hook = None
+    if definition.get("holds"):
+        def hook(engine, kind, count, obs_stream, ref_stream):
+            if kind == "pair":
+                alternatives.append(hold_alternatives(engine, count, obs_stream, ref_stream))
+
+    engine = model.run_case(folder, farrow_order, before_trigger=hook)
     expected = folder / "expected"
     expected.mkdir()
     for name, text in model.expected_files(engine).items():
         (expected / name).write_text(text)
+    if definition.get("holds"):
+        write_hold_files(expected, engine, alternatives)
 
     cycles = cycle_estimate(kinds, counts, obs_delay)
     (folder / "README.txt").write_text(
