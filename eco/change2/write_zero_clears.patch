Deliberate test bug for the limits run, not a change to apply.

Stepping B change 2 with the register block sending a clear for every write
to REDUCE_STATUS with byte 0 strobed, whatever bit 4 holds, so a write of 0
clears clamp_seen.

--- a/rtl/aclr_core_interface.sv
+++ b/rtl/aclr_core_interface.sv
@@ -15,6 +15,7 @@
   input  logic        command_abort,
   input  logic        command_load_track,
   input  logic [4:0]  events_clear,
+  input  logic        reduce_status_clear,
   input  logic        window_request,
   input  logic        window_write,
   input  logic [2:0]  window_target,
@@ -86,6 +87,8 @@
   input  logic        reduce_main_zero,
   input  logic        reduce_lower_zero,
   input  logic        reduce_upper_zero,
+  input  logic        reduce_clamp_strobe_lower,
+  input  logic        reduce_clamp_strobe_upper,
   input  logic [17:0] track_gain_i,
   input  logic [17:0] track_gain_q,
   input  logic [27:0] track_delay,
@@ -154,6 +157,9 @@
   logic        reduce_status_main_zero;
   logic        reduce_status_lower_zero;
   logic        reduce_status_upper_zero;
+  logic        clamp_pending;
+  logic        clamp_seen_clear;
+  logic        reduce_status_clamp_seen;
   logic [31:0] reduce_status_word;
 
   // phase flag
@@ -374,11 +380,34 @@
     end
   end
 
+  // Stepping B clamp flag. The reduce strobes come from behind its clock
+  // gate and pulse well before the results, so clamp_pending holds them until
+  // the results edge sets the sticky bit. START clears clamp_pending but not
+  // the bit, and a write-1-to-clear on the setting edge loses, as for EVENTS.
+  assign clamp_seen_clear = command_edge && reduce_status_clear;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n || start_command_pulse) begin
+      clamp_pending <= 1'b0;
+    end else if (reduce_clamp_strobe_lower || reduce_clamp_strobe_upper) begin
+      clamp_pending <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      reduce_status_clamp_seen <= 1'b0;
+    end else begin
+      reduce_status_clamp_seen <= (reduce_status_clamp_seen && !clamp_seen_clear) || (results_load && clamp_pending);
+    end
+  end
+
   // REDUCE_STATUS read word, one term per bit
   assign reduce_status_word = 32'(reduce_status_valid)
                             | (32'(reduce_status_main_zero) << 1)
                             | (32'(reduce_status_lower_zero) << 2)
-                            | (32'(reduce_status_upper_zero) << 3);
+                            | (32'(reduce_status_upper_zero) << 3)
+                            | (32'(reduce_status_clamp_seen) << 4);
 
   // levels for the register block
   // They change only at reg_clk edges, so each is held for a whole reg_clk
--- a/rtl/aclr_registers.sv
+++ b/rtl/aclr_registers.sv
@@ -34,6 +34,7 @@
   output logic        command_abort,
   output logic        command_load_track,
   output logic [4:0]  events_clear,
+  output logic        reduce_status_clear,
   output logic        window_request,
   output logic        window_write,
   output logic [2:0]  window_target,
@@ -263,6 +264,7 @@
       command_abort <= 1'b0;
       command_load_track <= 1'b0;
       events_clear <= '0;
+      reduce_status_clear <= 1'b0;
       command_wait <= 1'b0;
       window_request <= 1'b0;
     end else begin
@@ -302,6 +304,10 @@
             state <= COMMAND;
             events_clear <= write_strobe[0] ? write_data[4:0] : 5'd0;
             command_wait <= 1'b1;
+          end else if (register_index == ADDRESS_REDUCE_STATUS) begin
+            state <= COMMAND;
+            reduce_status_clear <= write_strobe[0];
+            command_wait <= 1'b1;
           end else begin
             state <= WRITE_RESPONSE;
             s_axil_bvalid <= 1'b1;
@@ -339,6 +345,7 @@
           command_abort <= 1'b0;
           command_load_track <= 1'b0;
           events_clear <= '0;
+          reduce_status_clear <= 1'b0;
           command_wait <= 1'b0;
           if (!core_reset_n || !command_wait) begin
             state <= WRITE_RESPONSE;
--- a/rtl/tufa_aclr.sv
+++ b/rtl/tufa_aclr.sv
@@ -76,6 +76,7 @@
   logic        command_abort;
   logic        command_load_track;
   logic [4:0]  events_clear;
+  logic        reduce_status_clear;
   logic        window_request;
   logic        window_write;
   logic [2:0]  window_target;
@@ -350,6 +351,7 @@
     .command_abort(command_abort),
     .command_load_track(command_load_track),
     .events_clear(events_clear),
+    .reduce_status_clear(reduce_status_clear),
     .window_request(window_request),
     .window_write(window_write),
     .window_target(window_target),
@@ -404,6 +406,7 @@
     .command_abort(command_abort),
     .command_load_track(command_load_track),
     .events_clear(events_clear),
+    .reduce_status_clear(reduce_status_clear),
     .window_request(window_request),
     .window_write(window_write),
     .window_target(window_target),
@@ -467,6 +470,8 @@
     .reduce_main_zero(reduce_main_zero),
     .reduce_lower_zero(reduce_lower_zero),
     .reduce_upper_zero(reduce_upper_zero),
+    .reduce_clamp_strobe_lower(reduce_clamp_strobe_lower),
+    .reduce_clamp_strobe_upper(reduce_clamp_strobe_upper),
     .track_gain_i(track_gain_i),
     .track_gain_q(track_gain_q),
     .track_delay(track_delay),
