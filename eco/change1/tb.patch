Stepping B, change 1: the clip_hold run.

The run measures the clip_hold case, whose four pair captures each carry one
clipped observation sample. After each pair capture it reads the tracking
registers and compares them with the model's. On a mismatch it names the set
of held samples for which the model gives the registers read.

--- a/tb/tufa_aclr_tb.sv
+++ b/tb/tufa_aclr_tb.sv
@@ -1421,6 +1421,63 @@
   // every event that the case can raise.
   bit keep_events = 1'b0;
 
+  // Stepping B hold: tracking registers after each pair capture of clip_hold
+  bit          clip_check = 1'b0;
+  int          clip_passes = 0;
+  int          clip_expected_passes = 0;
+  string       clip_expected_held [0:15];
+  logic [31:0] clip_expected_track [0:15][0:2];
+
+  function automatic string clip_track_text(input logic [31:0] gain_i, input logic [31:0] gain_q,
+                                            input logic [31:0] delay);
+    return $sformatf("gain %h %h delay %h", gain_i, gain_q, delay);
+  endfunction
+
+  // Which modelled set of held samples gives these registers after the pass
+  function automatic string clip_held_match(input int pass, input logic [31:0] gain_i, input logic [31:0] gain_q,
+                                            input logic [31:0] delay);
+    int fd;
+    int index;
+    string held;
+    string found;
+    logic [31:0] value_i;
+    logic [31:0] value_q;
+    logic [31:0] value_delay;
+    found = "";
+    fd = $fopen({case_root, "/clip_hold/expected/clip_alternatives.txt"}, "r");
+    if (fd == 0) return "unknown (clip_alternatives.txt missing)";
+    while ($fscanf(fd, "%d %s %h %h %h", index, held, value_i, value_q, value_delay) == 5)
+      if (index == pass && value_i == gain_i && value_q == gain_q && value_delay == delay)
+        found = found == "" ? held : {found, " or ", held};
+    $fclose(fd);
+    return found == "" ? "none of those modelled from the expected start of this capture" : found;
+  endfunction
+
+  task automatic check_clip_pass();
+    logic [31:0] gain_i;
+    logic [31:0] gain_q;
+    logic [31:0] delay;
+    int pass;
+    pass = clip_passes;
+    clip_passes++;
+    reg_read(ADDR_TRACK_GAIN_I, gain_i);
+    reg_read(ADDR_TRACK_GAIN_Q, gain_q);
+    reg_read(ADDR_TRACK_DELAY, delay);
+    if (pass >= clip_expected_passes) begin
+      fail($sformatf("pair capture %0d has no expected tracking", pass));
+    end else if (gain_i !== clip_expected_track[pass][0] || gain_q !== clip_expected_track[pass][1] ||
+                 delay !== clip_expected_track[pass][2]) begin
+      fail($sformatf("pair capture %0d: %s, expected %s with sample %s held; the model gives this with held samples: %s",
+                     pass, clip_track_text(gain_i, gain_q, delay),
+                     clip_track_text(clip_expected_track[pass][0], clip_expected_track[pass][1],
+                                     clip_expected_track[pass][2]),
+                     clip_expected_held[pass], clip_held_match(pass, gain_i, gain_q, delay)));
+    end else begin
+      $display("pair capture %0d: %s, sample %s held", pass, clip_track_text(gain_i, gain_q, delay),
+               clip_expected_held[pass]);
+    end
+  endtask
+
   // mode 0: triggers at the case's counts; 1: stalled at parity 0; 2: parity 1
   task automatic run_case_measurement_body(input int mode, input bit report_cycles);
     longint trigger_at;
@@ -1441,6 +1498,7 @@
       if (keep_events && i == 0) drop_triggers(1, trigger_at + 2000, dropped);
       wait_irq_rise(rises, 40000, $sformatf("capture %0d", i), seen);
       if (!seen) return;
+      if (clip_check && !case_trigger_idle[i]) check_clip_pass();
       cycles = irq_rise_cycle - trigger_at;
       if (report_cycles) begin
         if (case_trigger_idle[i]) begin
@@ -1886,6 +1944,53 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Run: stepping B hold on clipped observation samples
+
+  task automatic load_clip_tracking(output bit ok);
+    int fd;
+    int index;
+    string held;
+    logic [31:0] gain_i;
+    logic [31:0] gain_q;
+    logic [31:0] delay;
+    ok = 1'b1;
+    clip_expected_passes = 0;
+    fd = $fopen({case_root, "/clip_hold/expected/clip_tracking.txt"}, "r");
+    if (fd == 0) begin
+      fail("clip_hold/expected/clip_tracking.txt missing");
+      ok = 1'b0;
+      return;
+    end
+    while (clip_expected_passes < 16 && $fscanf(fd, "%d %s %h %h %h", index, held, gain_i, gain_q, delay) == 5) begin
+      if (index != clip_expected_passes) ok = 1'b0;
+      clip_expected_held[clip_expected_passes] = held;
+      clip_expected_track[clip_expected_passes][0] = gain_i;
+      clip_expected_track[clip_expected_passes][1] = gain_q;
+      clip_expected_track[clip_expected_passes][2] = delay;
+      clip_expected_passes++;
+    end
+    if (!$feof(fd) || clip_expected_passes == 0) ok = 1'b0;
+    $fclose(fd);
+    if (!ok) fail("clip_hold/expected/clip_tracking.txt does not parse");
+  endtask
+
+  task automatic test_clip_hold();
+    bit ok;
+    section = "case clip_hold";
+    prepare_case("clip_hold", ok);
+    if (!ok) return;
+    load_clip_tracking(ok);
+    if (!ok) return;
+    clip_passes = 0;
+    clip_check = 1'b1;
+    run_case_measurement(0, 1'b0);
+    clip_check = 1'b0;
+    if (clip_passes != clip_expected_passes)
+      fail($sformatf("%0d pair captures checked, %0d expected", clip_passes, clip_expected_passes));
+    compare_case(1'b1);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run: registers
 
   task automatic test_registers();
@@ -3864,9 +3969,15 @@
     test_finished = 1'b1;
   end
 
+  initial begin : clip_hold_run
+    wait (selected_test == 11);
+    test_clip_hold();
+    test_finished = 1'b1;
+  end
+
   initial begin : main
-    string run_names [11] = '{"workload", "tracking", "limits", "registers", "collisions", "events", "overrun",
-                              "core_reset", "reg_reset", "both_resets", "completion"};
+    string run_names [12] = '{"workload", "tracking", "limits", "registers", "collisions", "events", "overrun",
+                              "core_reset", "reg_reset", "both_resets", "completion", "clip_hold"};
     string test_name;
     int seed;
     logic [31:0] name_hash;
@@ -3891,7 +4002,7 @@
     section = "power-on reset";
     power_on_reset();
 
-    for (int i = 0; i < 11; i++) if (test_name == run_names[i]) selected_test = i;
+    for (int i = 0; i < 12; i++) if (test_name == run_names[i]) selected_test = i;
     if (selected_test < 0) fail({"unknown test ", test_name});
     else wait (test_finished);
     reg_wait(4);
