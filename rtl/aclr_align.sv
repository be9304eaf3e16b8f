// Align pass of a pair capture and window pass of a noise capture. The
// reference is delayed by the Farrow interpolator, scaled by the tracked
// complex gain and subtracted from the observation, and the windowed residual
// and aligned reference are written back in place. The residual drives
// delayed-LMS updates of the gain and delay accumulators, whose loop latencies
// follow from the stage plan below.
module aclr_align #(
  parameter int FARROW_ORDER = 2
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic        noise_mode,
  input  logic [4:0]  gain_shift,
  input  logic [4:0]  delay_shift,
  input  logic        gain_update,
  input  logic        delay_update,
  input  logic        load_track,
  input  logic [17:0] gain_init_i,
  input  logic [17:0] gain_init_q,
  input  logic [27:0] delay_init,
  input  logic [31:0] cap_obs_p1_rdata,
  input  logic [31:0] cap_ref_p1_rdata,
  input  logic [31:0] window_p1_rdata,
  output logic        done,
  output logic [17:0] track_gain_i,
  output logic [17:0] track_gain_q,
  output logic [27:0] track_delay,
  output logic        cap_obs_p1_en,
  output logic [8:0]  cap_obs_p1_addr,
  output logic        cap_ref_p1_en,
  output logic [8:0]  cap_ref_p1_addr,
  output logic        window_p1_en,
  output logic [7:0]  window_p1_addr,
  output logic        cap_obs_p0_en,
  output logic        cap_obs_p0_we,
  output logic [8:0]  cap_obs_p0_addr,
  output logic [31:0] cap_obs_p0_wdata,
  output logic        cap_ref_p0_en,
  output logic        cap_ref_p0_we,
  output logic [8:0]  cap_ref_p0_addr,
  output logic [31:0] cap_ref_p0_wdata
);

  localparam int ORDER = FARROW_ORDER;
  localparam int NEWEST_TAP = ORDER / 2;
  localparam int SLOTS = ORDER + 512;

  // Stages, in cycles from the read request of a sample's newest tap. The
  // delay loop runs from the mu register through 3 * ORDER Horner cycles,
  // three for the gain, one for the subtraction, four for the gradient and one
  // for the accumulator, which makes 3 * ORDER + 10. The gain loop starts at
  // the gain register instead and takes 10.
  localparam int ENTRY_STAGE = ORDER + 3;
  localparam int GAIN_STAGE = ENTRY_STAGE + 3 * ORDER;
  localparam int SUBTRACT_STAGE = GAIN_STAGE + 3;
  localparam int OBSERVATION_READ_STAGE = SUBTRACT_STAGE - 4;
  localparam int PRODUCT_STAGE = SUBTRACT_STAGE + 1;
  localparam int WRITE_STAGE = PRODUCT_STAGE + 3;
  localparam int ENABLE_DELAY = SUBTRACT_STAGE - ENTRY_STAGE - 1;

  localparam logic signed [31:0] GAIN_ONE = 32'sh4000_0000;

  // tracking state
  logic signed [31:0] gain_acc_i;
  logic signed [31:0] gain_acc_q;
  logic signed [27:0] delay_acc;
  logic signed [17:0] gain_i;
  logic signed [17:0] gain_q;
  logic signed [15:0] mu;

  // pass constants
  logic               noise_pass;
  logic               offset_odd;
  logic signed [3:0]  low_bound;
  logic signed [3:0]  high_bound;
  logic signed [4:0]  low_bound_negated;
  logic signed [3:0]  high_bound_inverted;
  logic signed [4:0]  offset_next;
  logic signed [3:0]  low_bound_next;
  logic signed [3:0]  high_bound_next;

  // read sequencing
  logic               pass_clear;
  logic               reading;
  logic [9:0]         slot_count;
  logic signed [10:0] reference_address;
  logic               reference_in_range;
  logic               reference_pending [3];
  logic               token [WRITE_STAGE + 1];

  // interpolator
  logic               taps_valid;
  logic signed [15:0] interpolated_i;
  logic signed [15:0] interpolated_q;
  logic signed [17:0] derivative_i;
  logic signed [17:0] derivative_q;
  logic               entry_enable;
  logic               update_enable [ENABLE_DELAY];

  // complex gain
  logic signed [33:0] gain_product_ii;
  logic signed [33:0] gain_product_qq;
  logic signed [33:0] gain_product_iq;
  logic signed [33:0] gain_product_qi;
  logic signed [35:0] slope_product_ii;
  logic signed [35:0] slope_product_qq;
  logic signed [35:0] slope_product_iq;
  logic signed [35:0] slope_product_qi;
  logic signed [34:0] aligned_sum_i;
  logic signed [34:0] aligned_sum_q;
  logic signed [36:0] slope_sum_i;
  logic signed [36:0] slope_sum_q;
  logic signed [15:0] aligned_clipped_i;
  logic signed [15:0] aligned_clipped_q;
  logic signed [17:0] slope_clipped_i;
  logic signed [17:0] slope_clipped_q;
  logic signed [15:0] aligned_i;
  logic signed [15:0] aligned_q;
  logic signed [17:0] slope_i;
  logic signed [17:0] slope_q;

  // subtraction
  logic signed [15:0] subtract_obs_i;
  logic signed [15:0] subtract_obs_q;
  logic               subtract_update_enable;
  logic signed [15:0] regressor_i [4];
  logic signed [15:0] regressor_q [4];
  logic               window_odd [4];
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [15:0] difference_clipped_i;
  logic signed [15:0] difference_clipped_q;
  logic signed [15:0] residual_i;
  logic signed [15:0] residual_q;
  logic signed [15:0] aligned_held_i;
  logic signed [15:0] aligned_held_q;
  logic signed [17:0] slope_held_i;
  logic signed [17:0] slope_held_q;
  logic [15:0]        window_coefficient;
  logic               product_update_enable [4];

  // window and gradient products
  logic signed [32:0] residual_windowed_i;
  logic signed [32:0] residual_windowed_q;
  logic signed [32:0] aligned_windowed_i;
  logic signed [32:0] aligned_windowed_q;
  logic signed [31:0] gradient_product_ii;
  logic signed [31:0] gradient_product_qq;
  logic signed [31:0] gradient_product_qi;
  logic signed [31:0] gradient_product_iq;
  logic signed [33:0] delay_product_i;
  logic signed [33:0] delay_product_q;
  logic signed [32:0] gain_gradient_i;
  logic signed [32:0] gain_gradient_q;
  logic signed [34:0] delay_gradient;

  // accumulate
  logic               gain_step_enable;
  logic               delay_step_enable;
  logic signed [32:0] gain_step_i;
  logic signed [32:0] gain_step_q;
  logic signed [34:0] delay_step;
  logic               delay_step_valid;
  logic signed [33:0] gain_sum_i;
  logic signed [33:0] gain_sum_q;
  logic signed [31:0] gain_next_i;
  logic signed [31:0] gain_next_q;
  logic signed [35:0] delay_sum;
  logic signed [35:0] delay_margin;
  logic signed [4:0]  delay_bound_term;
  logic               delay_clamp;
  logic signed [27:0] delay_next;

  assign pass_clear = start || load_track;

  // Offset and limits of a pass starting now
  assign offset_next = $signed({delay_acc[27], delay_acc[27:24]}) + $signed({4'b0, delay_acc[23]});
  assign low_bound_next = (offset_next == -5'sd8) ? -4'sd8 : 4'(offset_next - 5'sd1);
  assign high_bound_next = (offset_next == 5'sd8) ? 4'sd7 : offset_next[3:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      noise_pass <= 1'b0;
      offset_odd <= 1'b0;
      low_bound <= -4'sd1;
      high_bound <= 4'sd0;
      low_bound_negated <= 5'sd1;
      high_bound_inverted <= -4'sd1;
    end else if (start) begin
      noise_pass <= noise_mode;
      offset_odd <= offset_next[0];
      low_bound <= low_bound_next;
      high_bound <= high_bound_next;
      low_bound_negated <= -5'(low_bound_next);
      high_bound_inverted <= ~high_bound_next;
    end
  end

  // Gain and mu seen by the datapath, one cycle behind the accumulators. The
  // accumulator stays within one sample of D, so bit 24 of delay_acc - (D << 24)
  // is the only bit the subtraction changes.
  always_ff @(posedge clk) begin
    gain_i <= gain_acc_i[31:14];
    gain_q <= gain_acc_q[31:14];
    mu <= {delay_acc[24] ^ offset_odd, delay_acc[23:9]};
  end

  // reference reads, ORDER slots ahead of the first sample
  assign reference_in_range = (reference_address[10:9] == 2'b00) && !noise_pass;

  always_ff @(posedge clk) begin
    if (!reset_n || load_track) begin
      reading <= 1'b0;
      slot_count <= 10'd0;
      reference_address <= 11'sd0;
    end else if (start) begin
      reading <= 1'b1;
      slot_count <= 10'd0;
      reference_address <= 11'(NEWEST_TAP - ORDER) - 11'(offset_next);
    end else if (reading) begin
      reading <= slot_count != 10'(SLOTS - 1);
      slot_count <= slot_count + 10'd1;
      reference_address <= reference_address + 11'sd1;
    end
  end

  // Sample tokens and read flags. START and LOAD_TRACK also clear them, so a
  // pass cut short by an abort leaves nothing behind in the pipeline.
  always_ff @(posedge clk) begin
    if (!reset_n || pass_clear) begin
      cap_ref_p1_en <= 1'b0;
      cap_ref_p1_addr <= 9'd0;
      for (int stage = 0; stage <= WRITE_STAGE; stage++) begin
        token[stage] <= 1'b0;
      end
      for (int stage = 0; stage < 3; stage++) begin
        reference_pending[stage] <= 1'b0;
      end
    end else begin
      cap_ref_p1_en <= reading && reference_in_range;
      cap_ref_p1_addr <= (reading && reference_in_range) ? reference_address[8:0] : 9'd0;
      token[0] <= reading && (slot_count >= 10'(ORDER));
      for (int stage = 1; stage <= WRITE_STAGE; stage++) begin
        token[stage] <= token[stage - 1];
      end
      reference_pending[0] <= cap_ref_p1_en;
      reference_pending[1] <= reference_pending[0];
      reference_pending[2] <= reference_pending[1];
    end
  end

  // interpolation
  aclr_farrow #(
    .ORDER(ORDER)
  ) u_farrow (
    .clk(clk),
    .reference_word(cap_ref_p1_rdata),
    .reference_valid(reference_pending[2]),
    .mu(mu),
    .taps_valid(taps_valid),
    .interpolated_i(interpolated_i),
    .interpolated_q(interpolated_q),
    .derivative_i(derivative_i),
    .derivative_q(derivative_q)
  );

  assign entry_enable = token[ENTRY_STAGE] && taps_valid && !noise_pass;

  always_ff @(posedge clk) begin
    if (!reset_n || pass_clear) begin
      for (int stage = 0; stage < ENABLE_DELAY; stage++) begin
        update_enable[stage] <= 1'b0;
      end
    end else begin
      update_enable[0] <= entry_enable;
      for (int stage = 1; stage < ENABLE_DELAY; stage++) begin
        update_enable[stage] <= update_enable[stage - 1];
      end
    end
  end

  // complex gain on the value and the derivative
  pipelined_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(16)
  ) u_gain_ii (
    .clk(clk),
    .a(gain_i),
    .b(interpolated_i),
    .product(gain_product_ii)
  );

  pipelined_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(16)
  ) u_gain_qq (
    .clk(clk),
    .a(gain_q),
    .b(interpolated_q),
    .product(gain_product_qq)
  );

  pipelined_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(16)
  ) u_gain_iq (
    .clk(clk),
    .a(gain_i),
    .b(interpolated_q),
    .product(gain_product_iq)
  );

  pipelined_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(16)
  ) u_gain_qi (
    .clk(clk),
    .a(gain_q),
    .b(interpolated_i),
    .product(gain_product_qi)
  );

  pipelined_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(18)
  ) u_slope_ii (
    .clk(clk),
    .a(gain_i),
    .b(derivative_i),
    .product(slope_product_ii)
  );

  pipelined_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(18)
  ) u_slope_qq (
    .clk(clk),
    .a(gain_q),
    .b(derivative_q),
    .product(slope_product_qq)
  );

  pipelined_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(18)
  ) u_slope_iq (
    .clk(clk),
    .a(gain_i),
    .b(derivative_q),
    .product(slope_product_iq)
  );

  pipelined_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(18)
  ) u_slope_qi (
    .clk(clk),
    .a(gain_q),
    .b(derivative_i),
    .product(slope_product_qi)
  );

  assign aligned_sum_i = 35'(gain_product_ii) - 35'(gain_product_qq);
  assign aligned_sum_q = 35'(gain_product_iq) + 35'(gain_product_qi);
  assign slope_sum_i = 37'(slope_product_ii) - 37'(slope_product_qq);
  assign slope_sum_q = 37'(slope_product_iq) + 37'(slope_product_qi);

  aclr_align_saturate #(
    .IN_WIDTH(19),
    .OUT_WIDTH(16)
  ) u_aligned_clip_i (
    .value(aligned_sum_i[34:16]),
    .clipped(aligned_clipped_i)
  );

  aclr_align_saturate #(
    .IN_WIDTH(19),
    .OUT_WIDTH(16)
  ) u_aligned_clip_q (
    .value(aligned_sum_q[34:16]),
    .clipped(aligned_clipped_q)
  );

  aclr_align_saturate #(
    .IN_WIDTH(21),
    .OUT_WIDTH(18)
  ) u_slope_clip_i (
    .value(slope_sum_i[36:16]),
    .clipped(slope_clipped_i)
  );

  aclr_align_saturate #(
    .IN_WIDTH(21),
    .OUT_WIDTH(18)
  ) u_slope_clip_q (
    .value(slope_sum_q[36:16]),
    .clipped(slope_clipped_q)
  );

  always_ff @(posedge clk) begin
    aligned_i <= aligned_clipped_i;
    aligned_q <= aligned_clipped_q;
    slope_i <= slope_clipped_i;
    slope_q <= slope_clipped_q;
  end

  // regressor, held for the gradient products
  always_ff @(posedge clk) begin
    regressor_i[0] <= interpolated_i;
    regressor_q[0] <= interpolated_q;
    for (int stage = 1; stage < 4; stage++) begin
      regressor_i[stage] <= regressor_i[stage - 1];
      regressor_q[stage] <= regressor_q[stage - 1];
    end
  end

  // observation and window reads
  always_ff @(posedge clk) begin
    if (!reset_n || pass_clear) begin
      cap_obs_p1_en <= 1'b0;
      cap_obs_p1_addr <= 9'd0;
      window_p1_en <= 1'b0;
      window_p1_addr <= 8'd0;
    end else begin
      cap_obs_p1_en <= token[OBSERVATION_READ_STAGE - 1];
      if (!token[OBSERVATION_READ_STAGE - 1]) begin
        cap_obs_p1_addr <= 9'd0;
      end else if (cap_obs_p1_en) begin
        cap_obs_p1_addr <= cap_obs_p1_addr + 9'd1;
      end
      window_p1_en <= cap_obs_p1_en;
      window_p1_addr <= cap_obs_p1_addr[8:1];
    end
  end

  always_ff @(posedge clk) begin
    window_odd[0] <= cap_obs_p1_addr[0];
    for (int stage = 1; stage < 4; stage++) begin
      window_odd[stage] <= window_odd[stage - 1];
    end
  end

  // subtraction
  always_ff @(posedge clk) begin
    subtract_obs_i <= cap_obs_p1_rdata[31:16];
    subtract_obs_q <= cap_obs_p1_rdata[15:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n || pass_clear) begin
      subtract_update_enable <= 1'b0;
    end else begin
      subtract_update_enable <= update_enable[ENABLE_DELAY - 1];
    end
  end

  assign difference_i = noise_pass ? 17'(subtract_obs_i) : 17'(subtract_obs_i) - 17'(aligned_i);
  assign difference_q = noise_pass ? 17'(subtract_obs_q) : 17'(subtract_obs_q) - 17'(aligned_q);

  aclr_align_saturate #(
    .IN_WIDTH(17),
    .OUT_WIDTH(16)
  ) u_residual_clip_i (
    .value(difference_i),
    .clipped(difference_clipped_i)
  );

  aclr_align_saturate #(
    .IN_WIDTH(17),
    .OUT_WIDTH(16)
  ) u_residual_clip_q (
    .value(difference_q),
    .clipped(difference_clipped_q)
  );

  always_ff @(posedge clk) begin
    residual_i <= difference_clipped_i;
    residual_q <= difference_clipped_q;
    aligned_held_i <= aligned_i;
    aligned_held_q <= aligned_q;
    slope_held_i <= slope_i;
    slope_held_q <= slope_q;
    window_coefficient <= window_odd[3] ? window_p1_rdata[31:16] : window_p1_rdata[15:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n || pass_clear) begin
      for (int stage = 0; stage < 4; stage++) begin
        product_update_enable[stage] <= 1'b0;
      end
    end else begin
      product_update_enable[0] <= subtract_update_enable;
      for (int stage = 1; stage < 4; stage++) begin
        product_update_enable[stage] <= product_update_enable[stage - 1];
      end
    end
  end

  // window
  pipelined_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(17)
  ) u_window_residual_i (
    .clk(clk),
    .a(residual_i),
    .b({1'b0, window_coefficient}),
    .product(residual_windowed_i)
  );

  pipelined_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(17)
  ) u_window_residual_q (
    .clk(clk),
    .a(residual_q),
    .b({1'b0, window_coefficient}),
    .product(residual_windowed_q)
  );

  pipelined_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(17)
  ) u_window_aligned_i (
    .clk(clk),
    .a(aligned_held_i),
    .b({1'b0, window_coefficient}),
    .product(aligned_windowed_i)
  );

  pipelined_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(17)
  ) u_window_aligned_q (
    .clk(clk),
    .a(aligned_held_q),
    .b({1'b0, window_coefficient}),
    .product(aligned_windowed_q)
  );

  // gradient products
  pipelined_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_gradient_ii (
    .clk(clk),
    .a(residual_i),
    .b(regressor_i[3]),
    .product(gradient_product_ii)
  );

  pipelined_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_gradient_qq (
    .clk(clk),
    .a(residual_q),
    .b(regressor_q[3]),
    .product(gradient_product_qq)
  );

  pipelined_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_gradient_qi (
    .clk(clk),
    .a(residual_q),
    .b(regressor_i[3]),
    .product(gradient_product_qi)
  );

  pipelined_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_gradient_iq (
    .clk(clk),
    .a(residual_i),
    .b(regressor_q[3]),
    .product(gradient_product_iq)
  );

  pipelined_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(16)
  ) u_delay_i (
    .clk(clk),
    .a(slope_held_i),
    .b(residual_i),
    .product(delay_product_i)
  );

  pipelined_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(16)
  ) u_delay_q (
    .clk(clk),
    .a(slope_held_q),
    .b(residual_q),
    .product(delay_product_q)
  );

  always_ff @(posedge clk) begin
    gain_gradient_i <= 33'(gradient_product_ii) + 33'(gradient_product_qq);
    gain_gradient_q <= 33'(gradient_product_qi) - 33'(gradient_product_iq);
    delay_gradient <= 35'(delay_product_i) + 35'(delay_product_q);
  end

  // in-place writes
  always_ff @(posedge clk) begin
    if (!reset_n || pass_clear) begin
      cap_obs_p0_en <= 1'b0;
      cap_obs_p0_we <= 1'b0;
      cap_obs_p0_addr <= 9'd0;
      cap_obs_p0_wdata <= 32'd0;
      cap_ref_p0_en <= 1'b0;
      cap_ref_p0_we <= 1'b0;
      cap_ref_p0_addr <= 9'd0;
      cap_ref_p0_wdata <= 32'd0;
      done <= 1'b0;
    end else begin
      cap_obs_p0_en <= token[WRITE_STAGE - 1];
      cap_obs_p0_we <= token[WRITE_STAGE - 1];
      if (!token[WRITE_STAGE - 1]) begin
        cap_obs_p0_addr <= 9'd0;
      end else if (cap_obs_p0_en) begin
        cap_obs_p0_addr <= cap_obs_p0_addr + 9'd1;
      end
      cap_obs_p0_wdata <= token[WRITE_STAGE - 1] ? {residual_windowed_i[31:16], residual_windowed_q[31:16]} : 32'd0;
      cap_ref_p0_en <= token[WRITE_STAGE - 1] && !noise_pass;
      cap_ref_p0_we <= token[WRITE_STAGE - 1] && !noise_pass;
      if (!token[WRITE_STAGE - 1] || noise_pass) begin
        cap_ref_p0_addr <= 9'd0;
      end else if (cap_ref_p0_en) begin
        cap_ref_p0_addr <= cap_ref_p0_addr + 9'd1;
      end
      cap_ref_p0_wdata <= (token[WRITE_STAGE - 1] && !noise_pass) ? {aligned_windowed_i[31:16], aligned_windowed_q[31:16]} : 32'd0;
      done <= cap_obs_p0_en && (cap_obs_p0_addr == 9'd511);
    end
  end

  // step sizes
  assign gain_step_enable = product_update_enable[3] && gain_update;
  assign delay_step_enable = product_update_enable[3] && delay_update;

  always_ff @(posedge clk) begin
    if (!reset_n || pass_clear) begin
      gain_step_i <= 33'sd0;
      gain_step_q <= 33'sd0;
      delay_step <= 35'sd0;
      delay_step_valid <= 1'b0;
    end else begin
      gain_step_i <= gain_step_enable ? gain_gradient_i >>> gain_shift : 33'sd0;
      gain_step_q <= gain_step_enable ? gain_gradient_q >>> gain_shift : 33'sd0;
      delay_step <= delay_step_enable ? delay_gradient >>> delay_shift : 35'sd0;
      delay_step_valid <= delay_step_enable;
    end
  end

  // Gain accumulate with saturation
  assign gain_sum_i = 34'(gain_acc_i) + 34'(gain_step_i);
  assign gain_sum_q = 34'(gain_acc_q) + 34'(gain_step_q);

  aclr_align_saturate #(
    .IN_WIDTH(34),
    .OUT_WIDTH(32)
  ) u_gain_clip_i (
    .value(gain_sum_i),
    .clipped(gain_next_i)
  );

  aclr_align_saturate #(
    .IN_WIDTH(34),
    .OUT_WIDTH(32)
  ) u_gain_clip_q (
    .value(gain_sum_q),
    .clipped(gain_next_q)
  );

  // Within a pass the accumulator stays between the limits, so a positive step
  // can only cross the upper limit and a negative step only the lower one. The
  // margin is the sum less the limit on that side, formed in one carry-save
  // add beside the sum: acc + step - low, or acc + step - high - 1. Outside a
  // pass the limits are stale (LOAD_TRACK may have moved the accumulator), so
  // only a real step may clamp.
  assign delay_bound_term = delay_step[34] ? low_bound_negated : 5'(high_bound_inverted);
  assign delay_sum = 36'(delay_acc) + 36'(delay_step);
  assign delay_margin = 36'(delay_acc) + 36'(delay_step) + 36'($signed({delay_bound_term, 24'd0}));
  assign delay_clamp = delay_step_valid && (delay_margin[35] ^ ~delay_step[34]);

  always_comb begin
    if (!delay_clamp) begin
      delay_next = delay_sum[27:0];
    end else if (delay_step[34]) begin
      delay_next = {low_bound, 24'h000000};
    end else begin
      delay_next = {high_bound, 24'hFFFFFF};
    end
  end

  // accumulators and snapshots
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gain_acc_i <= GAIN_ONE;
      gain_acc_q <= 32'sd0;
      delay_acc <= 28'sd0;
      track_gain_i <= GAIN_ONE[31:14];
      track_gain_q <= 18'd0;
      track_delay <= 28'd0;
    end else if (load_track) begin
      gain_acc_i <= {gain_init_i, 14'd0};
      gain_acc_q <= {gain_init_q, 14'd0};
      delay_acc <= delay_init;
      track_gain_i <= gain_init_i;
      track_gain_q <= gain_init_q;
      track_delay <= delay_init;
    end else if (!start) begin
      gain_acc_i <= gain_next_i;
      gain_acc_q <= gain_next_q;
      delay_acc <= delay_next;
      if (done && !noise_pass) begin
        track_gain_i <= gain_next_i[31:14];
        track_gain_q <= gain_next_q[31:14];
        track_delay <= delay_next;
      end
    end
  end

endmodule
