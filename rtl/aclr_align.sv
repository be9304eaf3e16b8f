// Align pass of a pair capture and window pass of a noise capture. In a pair
// capture a sample enters every two cycles: the Farrow interpolator delays
// the reference, the tracked complex gain scales it, and the result is
// subtracted from the observation, with I and Q taking turns on each shared
// multiplier. The windowed residual and aligned reference are written back in
// place, and the residual drives delayed-LMS updates of the gain and delay. A
// noise capture windows the observation alone, one sample a cycle.
module aclr_align #(
  parameter int FARROW_ORDER = 2
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic        abort,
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
  localparam int HORNER_CYCLES = 3 * ORDER;

  // Stages, in cycles from the read request of a sample's newest tap. A
  // sample's token is high in the first of its two cycles at each stage. The
  // sample takes mu and the gain at ENTRY, and its update reaches the
  // accumulators at GRADIENT + 2 and the coefficient registers a cycle later,
  // so the first take to see it comes 3 * ORDER + 14 cycles after its own.
  localparam int ENTRY = ORDER + 3;
  localparam int HORNER_OUT = ENTRY + HORNER_CYCLES;
  localparam int SUBTRACT = HORNER_OUT + 4;
  localparam int OBSERVATION_READ = SUBTRACT - 4;
  localparam int RESIDUAL = SUBTRACT + 1;
  localparam int GRADIENT_OPERAND = RESIDUAL + 1;
  localparam int GRADIENT = GRADIENT_OPERAND + 4;
  localparam int CAP_OBS_WRITE = GRADIENT_OPERAND + 3;
  localparam int CAP_REF_WRITE = RESIDUAL + 3;
  localparam int TOKENS = GRADIENT;

  // The gain is carried in stages that each hold a sample for two cycles,
  // the last one from HORNER_OUT.
  localparam int GAIN_STAGES = (HORNER_CYCLES + 1) / 2;
  localparam int MU_DELAY = 3 * (ORDER - 1);
  localparam int ENABLE_DELAY = SUBTRACT - ENTRY - 1;
  localparam int REGRESSOR_DELAY = GRADIENT_OPERAND - HORNER_OUT - 1;

  localparam logic signed [31:0] GAIN_ONE = 32'sh4000_0000;

  // tracking state
  logic signed [31:0] gain_acc_i;
  logic signed [31:0] gain_acc_q;
  logic signed [27:0] delay_acc;
  logic signed [17:0] gain_coefficient_i;
  logic signed [17:0] gain_coefficient_q;
  logic signed [15:0] mu_coefficient;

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
  logic               read_slot;
  logic               read_wait;
  logic               last_slot;
  logic [9:0]         slot_count;
  logic signed [10:0] reference_address;
  logic               reference_in_range;
  logic [3:0]         reference_pending;
  logic [TOKENS-1:0]  token;

  // values of each sample, taken once at entry
  logic signed [15:0] sample_mu;
  logic signed [17:0] sample_gain_i;
  logic signed [17:0] sample_gain_q;
  logic               sample_enable;
  logic signed [15:0] mu_line [MU_DELAY + 1];
  logic signed [15:0] step_mu [ORDER];
  logic signed [17:0] gain_line_i [GAIN_STAGES + 1];
  logic signed [17:0] gain_line_q [GAIN_STAGES + 1];
  logic [ENABLE_DELAY:1] update_enable;

  // interpolator
  logic               taps_valid;
  logic signed [15:0] interpolated;
  logic signed [17:0] derivative;
  logic signed [15:0] regressor [REGRESSOR_DELAY + 1];

  // complex gain
  logic signed [17:0] gain_operand_i;
  logic signed [17:0] gain_operand_q;
  logic signed [33:0] value_real;
  logic signed [33:0] value_imag;
  logic signed [35:0] slope_real;
  logic signed [35:0] slope_imag;
  logic signed [33:0] value_real_held;
  logic signed [33:0] value_imag_held;
  logic signed [35:0] slope_real_held;
  logic signed [35:0] slope_imag_held;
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
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [15:0] difference_clipped_i;
  logic signed [15:0] difference_clipped_q;
  logic signed [15:0] residual_i;
  logic signed [15:0] residual_q;
  logic signed [17:0] slope_held_q;
  logic               window_request;
  logic [8:0]         window_sample;
  logic [3:0]         window_odd;
  logic [2:0]         window_fresh;
  logic [15:0]        window_coefficient;
  logic [3:0]         product_update_enable;

  // window products
  logic               window_aligned;
  logic signed [15:0] window_operand_i;
  logic signed [15:0] window_operand_q;
  logic signed [32:0] windowed_i;
  logic signed [32:0] windowed_q;

  // gradient products
  logic               gradient_in_phase;
  logic signed [15:0] gradient_error;
  logic signed [15:0] gradient_regressor;
  logic signed [15:0] gradient_regressor_cross;
  logic signed [17:0] gradient_slope;
  logic signed [31:0] gradient_product;
  logic signed [31:0] gradient_product_cross;
  logic signed [33:0] delay_product;
  logic signed [31:0] gradient_product_held;
  logic signed [31:0] gradient_product_cross_held;
  logic signed [33:0] delay_product_held;
  logic signed [32:0] gain_gradient_i;
  logic signed [32:0] gain_gradient_q;
  logic signed [34:0] delay_gradient;
  logic               gain_gradient_valid;
  logic               delay_gradient_valid;

  // accumulate
  logic signed [32:0] gain_step_i;
  logic signed [32:0] gain_step_q;
  logic signed [34:0] delay_step;
  logic               gain_step_valid;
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
  logic [1:0]         write_finish;

  assign pass_clear = start || abort || load_track;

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

  // Coefficient registers, one cycle behind the accumulators. The
  // accumulator stays within one sample of D, so bit 24 of
  // delay_acc - (D << 24) is the only bit the subtraction changes.
  always_ff @(posedge clk) begin
    gain_coefficient_i <= gain_acc_i[31:14];
    gain_coefficient_q <= gain_acc_q[31:14];
    mu_coefficient <= {delay_acc[24] ^ offset_odd, delay_acc[23:9]};
  end

  // Read slots. A pair pass reads one reference word every two cycles, ORDER
  // slots ahead of the first sample. A noise pass has one slot a cycle and
  // reads no reference.
  assign read_slot = reading && (noise_pass || !read_wait);
  assign last_slot = slot_count == (noise_pass ? 10'd511 : 10'(ORDER + 511));
  assign reference_in_range = (reference_address[10:9] == 2'b00) && !noise_pass;

  always_ff @(posedge clk) begin
    if (!reset_n || abort || load_track) begin
      reading <= 1'b0;
      read_wait <= 1'b0;
      slot_count <= 10'd0;
      reference_address <= 11'sd0;
    end else if (start) begin
      reading <= 1'b1;
      read_wait <= 1'b0;
      slot_count <= 10'd0;
      reference_address <= 11'(NEWEST_TAP - ORDER) - 11'(offset_next);
    end else if (reading) begin
      read_wait <= !read_wait;
      if (read_slot) begin
        reading <= !last_slot;
        slot_count <= slot_count + 10'd1;
        reference_address <= reference_address + 11'sd1;
      end
    end
  end

  // sample tokens and read flags
  always_ff @(posedge clk) begin
    if (!reset_n || pass_clear) begin
      cap_ref_p1_en <= 1'b0;
      for (int stage = 0; stage < TOKENS; stage++) begin
        token[stage] <= 1'b0;
      end
      for (int stage = 0; stage < 4; stage++) begin
        reference_pending[stage] <= 1'b0;
      end
    end else begin
      cap_ref_p1_en <= read_slot && reference_in_range;
      token[0] <= read_slot && (noise_pass || slot_count >= 10'(ORDER));
      for (int stage = 1; stage < TOKENS; stage++) begin
        token[stage] <= token[stage - 1];
      end
      reference_pending[0] <= cap_ref_p1_en;
      for (int stage = 1; stage < 4; stage++) begin
        reference_pending[stage] <= reference_pending[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_slot) begin
      cap_ref_p1_addr <= reference_address[8:0];
    end
  end

  // take mu, the gain and the update enable
  always_ff @(posedge clk) begin
    if (!reset_n || pass_clear) begin
      sample_enable <= 1'b0;
    end else if (token[ENTRY - 1]) begin
      sample_enable <= taps_valid && !noise_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (token[ENTRY - 1]) begin
      sample_mu <= mu_coefficient;
      sample_gain_i <= gain_coefficient_i;
      sample_gain_q <= gain_coefficient_q;
    end
  end

  // mu of each Horner step
  assign mu_line[0] = sample_mu;

  always_ff @(posedge clk) begin
    for (int delay = 1; delay <= MU_DELAY; delay++) begin
      mu_line[delay] <= mu_line[delay - 1];
    end
  end

  for (genvar i = 0; i < ORDER; i++) begin : horner_mu
    assign step_mu[i] = mu_line[3 * i];
  end

  // gain, carried to the complex gain multiply
  assign gain_line_i[0] = sample_gain_i;
  assign gain_line_q[0] = sample_gain_q;

  always_ff @(posedge clk) begin
    for (int stage = 1; stage <= GAIN_STAGES; stage++) begin
      if (token[HORNER_OUT - 2 * (GAIN_STAGES - stage) - 1]) begin
        gain_line_i[stage] <= gain_line_i[stage - 1];
        gain_line_q[stage] <= gain_line_q[stage - 1];
      end
    end
  end

  assign gain_operand_i = gain_line_i[GAIN_STAGES];
  assign gain_operand_q = gain_line_q[GAIN_STAGES];

  // update enable, carried to the subtraction
  always_ff @(posedge clk) begin
    if (!reset_n || pass_clear) begin
      update_enable <= '0;
    end else begin
      update_enable[1] <= sample_enable;
      for (int stage = 2; stage <= ENABLE_DELAY; stage++) begin
        update_enable[stage] <= update_enable[stage - 1];
      end
    end
  end

  // interpolation
  aclr_farrow #(
    .ORDER(ORDER)
  ) u_farrow (
    .clk(clk),
    .reference_word(cap_ref_p1_rdata),
    .reference_valid_i(reference_pending[2]),
    .reference_valid_q(reference_pending[3]),
    .step_mu(step_mu),
    .taps_valid(taps_valid),
    .interpolated(interpolated),
    .derivative(derivative)
  );

  // complex gain on the value and the derivative, I products first
  pipelined_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(16)
  ) u_value_real (
    .clk(clk),
    .a(gain_operand_i),
    .b(interpolated),
    .product(value_real)
  );

  pipelined_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(16)
  ) u_value_imag (
    .clk(clk),
    .a(gain_operand_q),
    .b(interpolated),
    .product(value_imag)
  );

  pipelined_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(18)
  ) u_slope_real (
    .clk(clk),
    .a(gain_operand_i),
    .b(derivative),
    .product(slope_real)
  );

  pipelined_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(18)
  ) u_slope_imag (
    .clk(clk),
    .a(gain_operand_q),
    .b(derivative),
    .product(slope_imag)
  );

  always_ff @(posedge clk) begin
    value_real_held <= value_real;
    value_imag_held <= value_imag;
    slope_real_held <= slope_real;
    slope_imag_held <= slope_imag;
  end

  // held I products with the Q products
  assign aligned_sum_i = 35'(value_real_held) - 35'(value_imag);
  assign aligned_sum_q = 35'(value_real) + 35'(value_imag_held);
  assign slope_sum_i = 37'(slope_real_held) - 37'(slope_imag);
  assign slope_sum_q = 37'(slope_real) + 37'(slope_imag_held);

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
    if (token[SUBTRACT - 1]) begin
      aligned_i <= aligned_clipped_i;
      aligned_q <= aligned_clipped_q;
      slope_i <= slope_clipped_i;
      slope_q <= slope_clipped_q;
    end
  end

  // regressor, I then Q, held for the gradient products
  assign regressor[0] = interpolated;

  always_ff @(posedge clk) begin
    for (int delay = 1; delay <= REGRESSOR_DELAY; delay++) begin
      regressor[delay] <= regressor[delay - 1];
    end
  end

  // observation and window reads
  // A noise pass reads the window a cycle later than a pair pass, where the
  // coefficient also serves the aligned product a cycle earlier.
  assign window_request = noise_pass ? token[OBSERVATION_READ + 1] : token[OBSERVATION_READ];

  always_ff @(posedge clk) begin
    if (!reset_n || pass_clear) begin
      cap_obs_p1_en <= 1'b0;
      cap_obs_p1_addr <= 9'd0;
      window_p1_en <= 1'b0;
      window_sample <= 9'd0;
      window_fresh <= '0;
    end else begin
      cap_obs_p1_en <= token[OBSERVATION_READ - 1];
      cap_obs_p1_addr <= cap_obs_p1_addr + 9'(cap_obs_p1_en);
      window_p1_en <= window_request;
      window_sample <= window_sample + 9'(window_request);
      window_fresh <= {window_fresh[1:0], window_p1_en};
    end
  end

  always_ff @(posedge clk) begin
    if (window_request) begin
      window_p1_addr <= window_sample[8:1];
      window_odd[0] <= window_sample[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 1; stage < 4; stage++) begin
      window_odd[stage] <= window_odd[stage - 1];
    end
  end

  // subtraction
  always_ff @(posedge clk) begin
    if (token[SUBTRACT - 1]) begin
      subtract_obs_i <= cap_obs_p1_rdata[31:16];
      subtract_obs_q <= cap_obs_p1_rdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || pass_clear) begin
      subtract_update_enable <= 1'b0;
    end else if (token[SUBTRACT - 1]) begin
      subtract_update_enable <= update_enable[ENABLE_DELAY];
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

  // The window coefficient is taken only in the cycle in which the face flop
  // holds a fresh word, and kept for the second cycle of a pair-pass sample.
  // The macro's output is undefined again from the next rising edge.
  always_ff @(posedge clk) begin
    if (token[RESIDUAL - 1]) begin
      residual_i <= difference_clipped_i;
      residual_q <= difference_clipped_q;
    end
    slope_held_q <= slope_q;
    if (window_fresh[2]) begin
      window_coefficient <= window_odd[3] ? window_p1_rdata[31:16] : window_p1_rdata[15:0];
    end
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

  // window, aligned reference then residual
  assign window_aligned = token[RESIDUAL - 1] && !noise_pass;

  always_ff @(posedge clk) begin
    window_operand_i <= window_aligned ? aligned_i : residual_i;
    window_operand_q <= window_aligned ? aligned_q : residual_q;
  end

  pipelined_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(17)
  ) u_window_i (
    .clk(clk),
    .a(window_operand_i),
    .b({1'b0, window_coefficient}),
    .product(windowed_i)
  );

  pipelined_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(17)
  ) u_window_q (
    .clk(clk),
    .a(window_operand_q),
    .b({1'b0, window_coefficient}),
    .product(windowed_q)
  );

  // gradient operands, I then Q
  assign gradient_in_phase = token[GRADIENT_OPERAND - 1];

  always_ff @(posedge clk) begin
    gradient_error <= gradient_in_phase ? residual_i : residual_q;
    gradient_regressor <= regressor[REGRESSOR_DELAY];
    gradient_regressor_cross <= gradient_in_phase ? regressor[REGRESSOR_DELAY - 1] : gradient_regressor;
    gradient_slope <= gradient_in_phase ? slope_i : slope_held_q;
  end

  // e_i y_i, then e_q y_q
  pipelined_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_gradient (
    .clk(clk),
    .a(gradient_error),
    .b(gradient_regressor),
    .product(gradient_product)
  );

  // e_i y_q, then e_q y_i
  pipelined_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_gradient_cross (
    .clk(clk),
    .a(gradient_error),
    .b(gradient_regressor_cross),
    .product(gradient_product_cross)
  );

  // e_i ad_i, then e_q ad_q
  pipelined_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(16)
  ) u_delay (
    .clk(clk),
    .a(gradient_slope),
    .b(gradient_error),
    .product(delay_product)
  );

  always_ff @(posedge clk) begin
    gradient_product_held <= gradient_product;
    gradient_product_cross_held <= gradient_product_cross;
    delay_product_held <= delay_product;
  end

  always_ff @(posedge clk) begin
    if (token[GRADIENT - 1]) begin
      gain_gradient_i <= 33'(gradient_product_held) + 33'(gradient_product);
      gain_gradient_q <= 33'(gradient_product_cross) - 33'(gradient_product_cross_held);
      delay_gradient <= 35'(delay_product_held) + 35'(delay_product);
    end
  end

  // in-place writes
  always_ff @(posedge clk) begin
    if (!reset_n || pass_clear) begin
      cap_obs_p0_en <= 1'b0;
      cap_obs_p0_addr <= 9'd0;
      cap_ref_p0_en <= 1'b0;
      cap_ref_p0_addr <= 9'd0;
      write_finish[0] <= 1'b0;
      write_finish[1] <= 1'b0;
      done <= 1'b0;
    end else begin
      cap_obs_p0_en <= token[CAP_OBS_WRITE - 1];
      cap_obs_p0_addr <= cap_obs_p0_addr + 9'(cap_obs_p0_en);
      cap_ref_p0_en <= token[CAP_REF_WRITE - 1] && !noise_pass;
      cap_ref_p0_addr <= cap_ref_p0_addr + 9'(cap_ref_p0_en);
      write_finish[0] <= cap_obs_p0_en && (cap_obs_p0_addr == 9'd511);
      write_finish[1] <= write_finish[0];
      done <= write_finish[1];
    end
  end

  assign cap_obs_p0_we = cap_obs_p0_en;
  assign cap_ref_p0_we = cap_ref_p0_en;

  always_ff @(posedge clk) begin
    if (token[CAP_OBS_WRITE - 1]) begin
      cap_obs_p0_wdata <= {windowed_i[31:16], windowed_q[31:16]};
    end
    if (token[CAP_REF_WRITE - 1]) begin
      cap_ref_p0_wdata <= {windowed_i[31:16], windowed_q[31:16]};
    end
  end

  // step sizes
  always_ff @(posedge clk) begin
    if (!reset_n || pass_clear) begin
      gain_gradient_valid <= 1'b0;
      delay_gradient_valid <= 1'b0;
      gain_step_valid <= 1'b0;
      delay_step_valid <= 1'b0;
    end else begin
      gain_gradient_valid <= token[GRADIENT - 1] && product_update_enable[3] && gain_update;
      delay_gradient_valid <= token[GRADIENT - 1] && product_update_enable[3] && delay_update;
      gain_step_valid <= gain_gradient_valid;
      delay_step_valid <= delay_gradient_valid;
    end
  end

  always_ff @(posedge clk) begin
    gain_step_i <= gain_gradient_i >>> gain_shift;
    gain_step_q <= gain_gradient_q >>> gain_shift;
    delay_step <= delay_gradient >>> delay_shift;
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
  // add beside the sum: acc + step - low, or acc + step - high - 1.
  assign delay_bound_term = delay_step[34] ? low_bound_negated : 5'(high_bound_inverted);
  assign delay_sum = 36'(delay_acc) + 36'(delay_step);
  assign delay_margin = 36'(delay_acc) + 36'(delay_step) + 36'($signed({delay_bound_term, 24'd0}));
  assign delay_clamp = delay_margin[35] ^ ~delay_step[34];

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
    end else begin
      if (gain_step_valid) begin
        gain_acc_i <= gain_next_i;
        gain_acc_q <= gain_next_q;
      end
      if (delay_step_valid) begin
        delay_acc <= delay_next;
      end
      if (done && !noise_pass) begin
        track_gain_i <= gain_acc_i[31:14];
        track_gain_q <= gain_acc_q[31:14];
        track_delay <= delay_acc;
      end
    end
  end

`ifndef SYNTHESIS
  // Every stage of a sample must see the mu and gain that the sample took at
  // entry. The sample in a stage is found from the tokens alone.
  logic signed [15:0] entry_mu [512];
  logic signed [17:0] entry_gain_i [512];
  logic signed [17:0] entry_gain_q [512];
  int                 issued;
  int                 token_sample [TOKENS];

  always_ff @(posedge clk) begin
    if (!reset_n || pass_clear) begin
      issued <= 0;
    end else if (read_slot && (noise_pass || slot_count >= 10'(ORDER))) begin
      issued <= issued + 1;
    end
    token_sample[0] <= issued;
    for (int stage = 1; stage < TOKENS; stage++) begin
      token_sample[stage] <= token_sample[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && !noise_pass && token[ENTRY - 1]) begin
      entry_mu[token_sample[ENTRY - 1] % 512] <= mu_coefficient;
      entry_gain_i[token_sample[ENTRY - 1] % 512] <= gain_coefficient_i;
      entry_gain_q[token_sample[ENTRY - 1] % 512] <= gain_coefficient_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && !noise_pass) begin
      for (int i = 0; i < ORDER; i++) begin
        for (int half = 0; half < 2; half++) begin
          if (token[ENTRY + 3 * i + half]) begin
            assert (step_mu[i] == entry_mu[token_sample[ENTRY + 3 * i + half] % 512])
              else $error("align: Horner step %0d used mu %0d for sample %0d, which took %0d",
                          i, step_mu[i], token_sample[ENTRY + 3 * i + half],
                          entry_mu[token_sample[ENTRY + 3 * i + half] % 512]);
          end
        end
      end
      for (int half = 0; half < 2; half++) begin
        if (token[HORNER_OUT + half]) begin
          assert (gain_operand_i == entry_gain_i[token_sample[HORNER_OUT + half] % 512]
                  && gain_operand_q == entry_gain_q[token_sample[HORNER_OUT + half] % 512])
            else $error("align: complex gain used (%0d, %0d) for sample %0d, which took (%0d, %0d)",
                        gain_operand_i, gain_operand_q, token_sample[HORNER_OUT + half],
                        entry_gain_i[token_sample[HORNER_OUT + half] % 512],
                        entry_gain_q[token_sample[HORNER_OUT + half] % 512]);
        end
      end
    end
  end
`endif

endmodule
