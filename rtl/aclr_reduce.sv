// Channel powers and ACLR from the three spectra. Three passes read the
// main, lower and upper ranges, one bin of all three spectra per cycle, into
// two 41-bit sums. After a channel pass we bring the residual and noise sums
// to the coarser scale and subtract them with a clamp at zero. The log and dB
// units then work on that power beside the next pass.
module aclr_reduce (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic [8:0]  lower_start,
  input  logic [9:0]  lower_length,
  input  logic [8:0]  main_start,
  input  logic [9:0]  main_length,
  input  logic [8:0]  upper_start,
  input  logic [9:0]  upper_length,
  input  logic [8:0]  scale_pair,
  input  logic [8:0]  scale_noise,
  input  logic [3:0]  pshift_pair,
  input  logic [3:0]  pshift_noise,
  input  logic [2:0]  pair_log2,
  input  logic [2:0]  noise_log2,
  input  logic [31:0] spec_res_p1_rdata,
  input  logic [31:0] spec_ref_p1_rdata,
  input  logic [31:0] spec_noise_p1_rdata,
  output logic        spectra_p1_en,
  output logic [8:0]  spectra_p1_addr,
  output logic [15:0] aclr_lower,
  output logic [15:0] aclr_upper,
  output logic        result_valid,
  output logic        main_zero,
  output logic        lower_zero,
  output logic        upper_zero,
  output logic        clamp_strobe_lower,
  output logic        clamp_strobe_upper,
  output logic        done
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    ALIGN,
    SUBTRACT,
    SETTLE,
    HANDOFF,
    FINISH
  } phase_t;

  typedef enum logic [1:0] {
    POST_IDLE,
    POST_LOG,
    POST_DECIBEL
  } post_phase_t;

  localparam logic [1:0] CHANNEL_MAIN = 2'd0;
  localparam logic [1:0] CHANNEL_LOWER = 2'd1;
  localparam logic [1:0] CHANNEL_UPPER = 2'd2;

  phase_t             phase;
  logic [1:0]         channel;
  logic               pass_load;
  logic [1:0]         load_channel;
  logic [8:0]         load_start;
  logic [9:0]         load_length;
  logic [9:0]         load_count;
  logic               drained;

  logic [8:0]         read_address;
  logic [9:0]         read_remaining;
  logic [2:0]         read_pending;
  logic [31:0]        data_signal;
  logic [31:0]        data_noise;

  logic [40:0]        sum_signal;
  logic [40:0]        sum_noise;
  logic [40:0]        addend_signal;
  logic [40:0]        total_signal;
  logic [40:0]        total_noise;
  logic [2:0]         carry_out_signal;
  logic [2:0]         carry_out_noise;
  logic               carry_top_signal;
  logic [2:0]         carry_signal;
  logic [2:0]         carry_noise;
  logic               no_borrow;
  logic               clamp;
  logic [5:0]         align_remaining;

  logic signed [6:0]  exponent_pair;
  logic signed [6:0]  exponent_noise;
  logic signed [7:0]  exponent_spread;
  logic               noise_finer;
  logic signed [6:0]  exponent_max;
  logic [5:0]         exponent_gap;

  post_phase_t        post_phase;
  logic [1:0]         post_channel;
  logic               log_start;
  logic               log_done;
  logic signed [23:0] log_result;
  logic               log_zero;
  logic signed [6:0]  level_exponent;
  logic signed [24:0] log_level;
  logic signed [24:0] level_main;
  logic               decibel_start;
  logic               decibel_done;
  logic signed [15:0] decibel_value;
  logic               main_is_zero;
  logic               lower_is_zero;
  logic               upper_is_zero;
  logic [15:0]        lower_value;
  logic               results_write;

  // 2 * popcount(scale) + pshift - log2 of the capture count
  function automatic logic signed [6:0] spectrum_exponent(
    input logic [8:0] scale,
    input logic [3:0] pshift,
    input logic [2:0] count_log2
  );
    logic [3:0] halvings;
    halvings = '0;
    for (int s = 0; s < 9; s++) begin
      halvings = halvings + {3'd0, scale[s]};
    end
    spectrum_exponent = signed'({2'd0, halvings, 1'b0}) + signed'({3'd0, pshift}) - signed'({4'd0, count_log2});
  endfunction

  // exponents
  always_ff @(posedge clk) begin
    if (start) begin
      exponent_pair <= spectrum_exponent(scale_pair, pshift_pair, pair_log2);
      exponent_noise <= spectrum_exponent(scale_noise, pshift_noise, noise_log2);
    end
  end

  assign exponent_spread = 8'(exponent_pair) - 8'(exponent_noise);
  assign noise_finer = exponent_spread > 8'sd0;
  assign exponent_max = noise_finer ? exponent_pair : exponent_noise;
  assign exponent_gap = noise_finer ? exponent_spread[5:0] : 6'(-exponent_spread);

  // pass selection
  assign pass_load = start || (phase == HANDOFF && post_phase == POST_IDLE && channel != CHANNEL_UPPER);
  assign load_channel = start ? CHANNEL_MAIN : channel + 2'd1;

  always_comb begin
    case (load_channel)
      CHANNEL_MAIN: begin
        load_start = main_start;
        load_length = main_length;
      end
      CHANNEL_LOWER: begin
        load_start = lower_start;
        load_length = lower_length;
      end
      default: begin
        load_start = upper_start;
        load_length = upper_length;
      end
    endcase
  end

  assign load_count = load_length[9] ? 10'd512 : load_length;

  // sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= IDLE;
      channel <= CHANNEL_MAIN;
    end else if (pass_load) begin
      phase <= READ;
      channel <= load_channel;
    end else begin
      case (phase)
        READ: begin
          if (drained && channel == CHANNEL_MAIN) begin
            phase <= HANDOFF;
          end else if (drained) begin
            phase <= ALIGN;
          end
        end
        ALIGN: begin
          if (align_remaining == 6'd0) begin
            phase <= SUBTRACT;
          end
        end
        SUBTRACT: begin
          phase <= SETTLE;
        end
        SETTLE: begin
          if (carry_signal == 3'd0) begin
            phase <= HANDOFF;
          end
        end
        HANDOFF: begin
          if (post_phase == POST_IDLE) begin
            phase <= FINISH;
          end
        end
        FINISH: begin
          if (results_write) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // read requests
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spectra_p1_en <= 1'b0;
      read_pending <= 3'd0;
    end else begin
      if (pass_load) begin
        spectra_p1_en <= load_count != 10'd0;
      end else if (spectra_p1_en) begin
        spectra_p1_en <= read_remaining != 10'd1;
      end
      read_pending <= start ? 3'd0 : {read_pending[1:0], spectra_p1_en};
    end
  end

  always_ff @(posedge clk) begin
    if (pass_load) begin
      read_address <= load_start;
      read_remaining <= load_count;
    end else if (spectra_p1_en) begin
      read_address <= read_address + 9'd1;
      read_remaining <= read_remaining - 10'd1;
    end
  end

  assign spectra_p1_addr = spectra_p1_en ? read_address : 9'd0;

  // read data, on rdata three cycles after the request
  assign data_signal = !read_pending[2] ? 32'd0 : (channel == CHANNEL_MAIN) ? spec_ref_p1_rdata : spec_res_p1_rdata;
  assign data_noise = read_pending[2] ? spec_noise_p1_rdata : 32'd0;

  // Both sums add through segmented adders with the segment carries held in
  // registers, so a sum is final only once its carries are clear. The pass
  // waits for that, and so does the subtraction, which reuses the residual
  // adder and watches its top carry for the sign.
  assign addend_signal = (phase == SUBTRACT) ? ~sum_noise : {9'd0, data_signal};
  assign drained = !spectra_p1_en && read_pending == 3'd0 && carry_signal == 3'd0 && carry_noise == 3'd0;
  assign clamp = phase == SETTLE && carry_signal == 3'd0 && !no_borrow;

  aclr_segmented_adder u_signal_adder (
    .a          (sum_signal),
    .b          (addend_signal),
    .carry_in   (phase == SUBTRACT),
    .carry_held (carry_signal),
    .sum        (total_signal),
    .carry_out  (carry_out_signal),
    .carry_top  (carry_top_signal)
  );

  aclr_segmented_adder u_noise_adder (
    .a          (sum_noise),
    .b          ({9'd0, data_noise}),
    .carry_in   (1'b0),
    .carry_held (carry_noise),
    .sum        (total_noise),
    .carry_out  (carry_out_noise),
    .carry_top  ()
  );

  always_ff @(posedge clk) begin
    if (pass_load) begin
      sum_signal <= '0;
      sum_noise <= '0;
      carry_signal <= 3'd0;
      carry_noise <= 3'd0;
    end else begin
      case (phase)
        READ: begin
          sum_signal <= total_signal;
          sum_noise <= total_noise;
          carry_signal <= carry_out_signal;
          carry_noise <= carry_out_noise;
          align_remaining <= exponent_gap;
        end

        ALIGN: begin
          if (align_remaining != 6'd0) begin
            if (noise_finer) begin
              sum_noise <= sum_noise >> 1;
            end else begin
              sum_signal <= sum_signal >> 1;
            end
            align_remaining <= align_remaining - 6'd1;
          end
        end

        SUBTRACT: begin
          sum_signal <= total_signal;
          carry_signal <= carry_out_signal;
          no_borrow <= carry_top_signal;
        end

        SETTLE: begin
          if (clamp) begin
            sum_signal <= '0;
          end else begin
            sum_signal <= total_signal;
          end
          carry_signal <= carry_out_signal;
          no_borrow <= no_borrow || carry_top_signal;
        end

        default: begin
        end
      endcase
    end
  end

  // clamp strobes
  // Keep the names of these two registers. They are the tap points of a
  // planned metal-only change.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clamp_strobe_lower <= 1'b0;
      clamp_strobe_upper <= 1'b0;
    end else begin
      clamp_strobe_lower <= clamp && channel == CHANNEL_LOWER && !start;
      clamp_strobe_upper <= clamp && channel == CHANNEL_UPPER && !start;
    end
  end

  // log and dB
  assign log_start = phase == HANDOFF && post_phase == POST_IDLE && !start;

  aclr_log2 u_log2 (
    .clk     (clk),
    .reset_n (reset_n),
    .clear   (start),
    .start   (log_start),
    .value   (sum_signal),
    .done    (log_done),
    .result  (log_result),
    .zero    (log_zero)
  );

  assign level_exponent = (post_channel == CHANNEL_MAIN) ? exponent_pair : exponent_max;
  assign log_level = {{log_result[23], log_result[23:16]} + {{2{level_exponent[6]}}, level_exponent}, log_result[15:0]};
  assign decibel_start = post_phase == POST_LOG && log_done && post_channel != CHANNEL_MAIN;

  // The log result and level_main stay put while the dB unit reads them.
  aclr_decibel u_decibel (
    .clk        (clk),
    .reset_n    (reset_n),
    .clear      (start),
    .start      (decibel_start),
    .minuend    (level_main),
    .subtrahend (log_level),
    .done       (decibel_done),
    .value      (decibel_value)
  );

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      post_phase <= POST_IDLE;
    end else begin
      case (post_phase)
        POST_IDLE: begin
          if (log_start) begin
            post_phase <= POST_LOG;
          end
        end
        POST_LOG: begin
          if (decibel_start) begin
            post_phase <= POST_DECIBEL;
          end else if (log_done) begin
            post_phase <= POST_IDLE;
          end
        end
        POST_DECIBEL: begin
          if (decibel_done) begin
            post_phase <= POST_IDLE;
          end
        end
        default: begin
          post_phase <= POST_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (log_start) begin
      post_channel <= channel;
    end

    if (post_phase == POST_LOG && log_done) begin
      case (post_channel)
        CHANNEL_MAIN: begin
          level_main <= log_level;
          main_is_zero <= log_zero;
        end
        CHANNEL_LOWER: begin
          lower_is_zero <= log_zero;
        end
        default: begin
          upper_is_zero <= log_zero;
        end
      endcase
    end

    if (post_phase == POST_DECIBEL && decibel_done && post_channel == CHANNEL_LOWER) begin
      lower_value <= decibel_value;
    end
  end

  // results
  // The upper channel's dB value is the last one formed, so it is taken
  // straight from the dB unit, which holds it until its next start.
  assign results_write = phase == FINISH && post_phase == POST_IDLE && !start;

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      aclr_lower <= '0;
      aclr_upper <= '0;
      result_valid <= 1'b0;
      main_zero <= 1'b0;
      lower_zero <= 1'b0;
      upper_zero <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= results_write;
      if (results_write) begin
        result_valid <= 1'b1;
        main_zero <= main_is_zero;
        lower_zero <= !main_is_zero && lower_is_zero;
        upper_zero <= !main_is_zero && upper_is_zero;
        if (main_is_zero) begin
          aclr_lower <= 16'h8000;
          aclr_upper <= 16'h8000;
        end else begin
          aclr_lower <= lower_is_zero ? 16'h7fff : lower_value;
          aclr_upper <= upper_is_zero ? 16'h7fff : decibel_value;
        end
      end
    end
  end

endmodule
