Stepping B, change 2: clamp_seen in the limits run.

No new run is added, because change 1 takes the twelfth run that the bench
may have. The clamp and overflow cases of the limits run set clamp_seen. Each
limit case now writes REDUCE_STATUS with bit 4 clear or without byte 0 and
expects no change, then expects START and ABORT to keep clamp_seen while bits
3:0 clear, and clears it by write-1-to-clear while idle. After the clamp case
the run sets the bit once more, checks that a register reset and the whole
small case leave it, and that a core reset clears it.


--- a/tb/tufa_aclr_tb.sv
+++ b/tb/tufa_aclr_tb.sv
@@ -50,6 +50,8 @@
   localparam logic [31:0] EVENT_OVERFLOW     = 32'h08;
   localparam logic [31:0] EVENT_CAPTURE_DONE = 32'h10;
 
+  localparam logic [31:0] REDUCE_CLAMP_SEEN = 32'h10;
+
   localparam logic [31:0] STATUS_BUSY       = 32'h1;
   localparam logic [31:0] STATUS_PROCESSING = 32'h2;
   localparam logic [31:0] STATUS_ARMED      = 32'h4;
@@ -1713,6 +1715,9 @@
   // ---------------------------------------------------------------------------
   // Run: limits
 
+  // REDUCE_STATUS after START: the sticky clamp_seen bit alone
+  logic [31:0] clamp_seen_expected = 32'h0;
+
   // Registers that a measurement leaves behind, read with the engine idle.
   task automatic expect_idle_registers(input logic [31:0] events, input string what);
     reg_expect(ADDR_EVENTS, events, {what, ": EVENTS"});
@@ -1726,14 +1731,14 @@
 
   // Long after reduce has finished, so that no unit clock runs for it, each
   // set event is cleared alone by write-1-to-clear. Writes of 0, writes
-  // without the byte strobe and writes to the read-only REDUCE_STATUS must
-  // leave every status bit as it was, and only START clears REDUCE_STATUS.
+  // without the byte strobe and writes to REDUCE_STATUS without bit 4 must
+  // leave every status bit as it was. START clears REDUCE_STATUS but for the
+  // sticky clamp_seen, which then goes by its own write-1-to-clear.
   task automatic check_event_clears(input string name);
     logic [31:0] events;
     logic [31:0] event_bit;
     int set_bits [$];
     int pick;
-    access_t access;
 
     section = {name, ": event clears while idle"};
     reg_wait(random_range(100, 300));
@@ -1747,11 +1752,10 @@
     reg_write(ADDR_EVENTS, 32'h0);
     reg_write(ADDR_EVENTS, 32'hFFFF_FFFF, 4'b1110);
     reg_write(ADDR_EVENTS, 32'hFFFF_FFE0);
-    for (int b = 0; b <= 4; b++) begin
-      axi_write(ADDR_REDUCE_STATUS, b == 4 ? 32'hFFFF_FFFF : 32'(1) << b, 4'hF, access);
-      if (access.resp != RESP_OKAY && access.resp != RESP_SLVERR)
-        fail($sformatf("write to REDUCE_STATUS answered %b", access.resp));
-    end
+    reg_write(ADDR_REDUCE_STATUS, 32'h0);
+    reg_write(ADDR_REDUCE_STATUS, 32'h0000_000F);
+    reg_write(ADDR_REDUCE_STATUS, 32'hFFFF_FFEF);
+    reg_write(ADDR_REDUCE_STATUS, 32'hFFFF_FFFF, 4'b1110);
     expect_idle_registers(events, "after writes that clear nothing");
     check_irq_follows("after writes that clear nothing");
 
@@ -1769,15 +1773,51 @@
     end
     if (done_irq) fail("done_irq high with every event cleared");
 
+    clamp_seen_expected = expected_result["REDUCE_STATUS"] & REDUCE_CLAMP_SEEN;
     reg_write(ADDR_COMMAND, COMMAND_START);
     wait_status(STATUS_BUSY, STATUS_BUSY, 20, "START after the clears");
     expect_results_cleared("after START");
     reg_write(ADDR_COMMAND, COMMAND_ABORT);
     wait_status(32'h7, 32'h0, 20, "ABORT after the clears");
     expect_results_cleared("after ABORT");
+    if (clamp_seen_expected != 0) begin
+      reg_write(ADDR_REDUCE_STATUS, REDUCE_CLAMP_SEEN);
+      clamp_seen_expected = 32'h0;
+      expect_results_cleared("after clearing clamp_seen");
+      $display("%s: clamp_seen kept by START and ABORT, cleared by write-1-to-clear while idle", name);
+    end
     reg_write(ADDR_IRQ_ENABLE, 32'h0);
   endtask
 
+  // The clamp case again sets clamp_seen after its clear. A register reset
+  // and the whole small case after it must leave the bit, while bits 3:0
+  // follow the small case. A core reset clears it.
+  task automatic check_clamp_seen();
+    bit ok;
+
+    section = "clamp_seen over a second measurement";
+    for (int i = 0; i < case_config_lines; i++) reg_write(case_config_addr[i], case_config_data[i]);
+    run_case_measurement(0, 1'b0);
+    compare_case(1'b0);
+    if ((expected_result["REDUCE_STATUS"] & REDUCE_CLAMP_SEEN) == 0) fail("the clamp case does not set clamp_seen");
+
+    reg_reset_pulse(RESET_MINIMUM);
+    reg_wait(4);
+    reg_expect(ADDR_REDUCE_STATUS, expected_result["REDUCE_STATUS"], "after a register reset: REDUCE_STATUS");
+
+    prepare_case("small", ok);
+    if (!ok) return;
+    if (expected_result["REDUCE_STATUS"] & REDUCE_CLAMP_SEEN) fail("the small case sets clamp_seen");
+    expected_result["REDUCE_STATUS"] |= REDUCE_CLAMP_SEEN;
+    run_case_measurement(0, 1'b0);
+    compare_case(1'b0);
+    $display("clamp_seen kept by a register reset and by the small case after the clamp case");
+
+    core_reset_pulse(RESET_MINIMUM);
+    reg_wait(4);
+    check_core_cleared("after a core reset with clamp_seen set");
+  endtask
+
   // One reduce point: silent captures, with the spectrum words written while
   // the engine waits for the noise trigger, so reduce sees those words alone.
   task automatic reduce_point(ref logic [13:0] window_addr [$], ref logic [31:0] window_data [$],
@@ -1879,6 +1919,7 @@
       end
       run_case(names[i], 0, 1'b1, 1'b1);
       check_event_clears(names[i]);
+      if (names[i] == "clamp") check_clamp_seen();
     end
     keep_events = 1'b0;
     report_capture_cycles();
@@ -2673,7 +2714,7 @@
   task automatic expect_results_cleared(input string what);
     reg_expect(ADDR_ACLR_LOWER, 32'h0, {what, ": ACLR_LOWER"});
     reg_expect(ADDR_ACLR_UPPER, 32'h0, {what, ": ACLR_UPPER"});
-    reg_expect(ADDR_REDUCE_STATUS, 32'h0, {what, ": REDUCE_STATUS"});
+    reg_expect(ADDR_REDUCE_STATUS, clamp_seen_expected, {what, ": REDUCE_STATUS"});
   endtask
 
   task automatic expect_case_results(input string what);
