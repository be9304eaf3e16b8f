Deliberate test bug for the clip_hold run, not a change to apply.

Stepping B change 1 with the limit read as |x| >= 32256, which also holds the
code -32256, one step short of the bottom 512 codes.

--- a/rtl/aclr_align.sv
+++ b/rtl/aclr_align.sv
@@ -161,6 +161,8 @@
   logic [3:0]         window_odd;
   logic [2:0]         window_fresh;
   logic [15:0]        window_coefficient;
+  logic               observation_clipped;
+  logic [1:0]         clipped_stage;
   logic [3:0]         product_update_enable;
 
   // window products
@@ -514,6 +516,18 @@
     end
   end
 
+  // Stepping B hold. A code in the top or bottom 512 of the range has bits
+  // 14:9 all unlike its sign. The two flops line the result up with
+  // product_update_enable[1], so the AND drops exactly the clipped sample's
+  // update. They need no reset because the enable beside them has one.
+  assign observation_clipped = (subtract_obs_i >= 16'sd32256) || (subtract_obs_i <= -16'sd32256) ||
+                               (subtract_obs_q >= 16'sd32256) || (subtract_obs_q <= -16'sd32256);
+
+  always_ff @(posedge clk) begin
+    clipped_stage[0] <= observation_clipped;
+    clipped_stage[1] <= clipped_stage[0];
+  end
+
   always_ff @(posedge clk) begin
     if (!reset_n || pass_clear) begin
       subtract_update_enable <= 1'b0;
@@ -562,9 +576,9 @@
       end
     end else begin
       product_update_enable[0] <= subtract_update_enable;
-      for (int stage = 1; stage < 4; stage++) begin
-        product_update_enable[stage] <= product_update_enable[stage - 1];
-      end
+      product_update_enable[1] <= product_update_enable[0];
+      product_update_enable[2] <= product_update_enable[1] && !clipped_stage[1];
+      product_update_enable[3] <= product_update_enable[2];
     end
   end
 
