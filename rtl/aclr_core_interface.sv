// Core side of the register crossing. We sample the register block's toggle to
// find the core edges that are also reg_clk edges, and act on a command or a
// window request only at such an edge, so each acts exactly once. A window
// access is judged in one cycle and announced to capture a cycle ahead of its
// port-0 slot. The levels read by the register block change only at these
// edges too.
module aclr_core_interface (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        register_reset_n,

  // register block requests, reg_clk levels
  input  logic        register_toggle,
  input  logic        command_start,
  input  logic        command_abort,
  input  logic        command_load_track,
  input  logic [4:0]  events_clear,
  input  logic        window_request,
  input  logic        window_write,
  input  logic [2:0]  window_target,
  input  logic [8:0]  window_address,
  input  logic [31:0] window_write_data,
  input  logic [3:0]  window_mask,

  // configuration, reg_clk levels
  input  logic [2:0]  config_pair_log2,
  input  logic [2:0]  config_noise_log2,
  input  logic [11:0] config_obs_delay,
  input  logic [8:0]  config_scale_pair,
  input  logic [8:0]  config_scale_noise,
  input  logic [3:0]  config_pshift_pair,
  input  logic [3:0]  config_pshift_noise,
  input  logic [4:0]  config_gain_shift,
  input  logic [4:0]  config_delay_shift,
  input  logic        config_gain_update,
  input  logic        config_delay_update,
  input  logic [17:0] config_gain_init_i,
  input  logic [17:0] config_gain_init_q,
  input  logic [27:0] config_delay_init,
  input  logic [8:0]  config_lower_start,
  input  logic [9:0]  config_lower_length,
  input  logic [8:0]  config_main_start,
  input  logic [9:0]  config_main_length,
  input  logic [8:0]  config_upper_start,
  input  logic [9:0]  config_upper_length,

  // answers to the register block, core_clk levels
  output logic        window_acknowledge,
  output logic        window_granted,
  output logic [31:0] window_read_data,
  output logic        status_busy,
  output logic        status_processing,
  output logic        status_armed,
  output logic [4:0]  events_level,
  output logic [15:0] drop_count_level,
  output logic [7:0]  pair_count_level,
  output logic [7:0]  noise_count_level,
  output logic [15:0] aclr_lower_level,
  output logic [15:0] aclr_upper_level,
  output logic [31:0] reduce_status_level,
  output logic [17:0] track_gain_i_level,
  output logic [17:0] track_gain_q_level,
  output logic [27:0] track_delay_level,

  // sequencer
  output logic        start_command_pulse,
  output logic        abort_command_pulse,
  output logic        load_track_command_pulse,
  input  logic        busy,
  input  logic        processing,
  input  logic        armed,
  input  logic [15:0] drop_count,
  input  logic [7:0]  pair_count,
  input  logic [7:0]  noise_count,
  input  logic        results_load,
  input  logic        done_event,
  input  logic        overrun_event,
  input  logic        saturation_event,
  input  logic        overflow_event,
  input  logic        capture_done_event,

  // reduce results and tracking state
  input  logic [15:0] reduce_aclr_lower,
  input  logic [15:0] reduce_aclr_upper,
  input  logic        reduce_result_valid,
  input  logic        reduce_main_zero,
  input  logic        reduce_lower_zero,
  input  logic        reduce_upper_zero,
  input  logic [17:0] track_gain_i,
  input  logic [17:0] track_gain_q,
  input  logic [27:0] track_delay,

  // shadow configuration
  output logic [2:0]  shadow_pair_log2,
  output logic [2:0]  shadow_noise_log2,
  output logic [11:0] shadow_obs_delay,
  output logic [8:0]  shadow_scale_pair,
  output logic [8:0]  shadow_scale_noise,
  output logic [3:0]  shadow_pshift_pair,
  output logic [3:0]  shadow_pshift_noise,
  output logic [4:0]  shadow_gain_shift,
  output logic [4:0]  shadow_delay_shift,
  output logic        shadow_gain_update,
  output logic        shadow_delay_update,
  output logic [8:0]  shadow_lower_start,
  output logic [9:0]  shadow_lower_length,
  output logic [8:0]  shadow_main_start,
  output logic [9:0]  shadow_main_length,
  output logic [8:0]  shadow_upper_start,
  output logic [9:0]  shadow_upper_length,
  output logic [17:0] load_gain_init_i,
  output logic [17:0] load_gain_init_q,
  output logic [27:0] load_delay_init,

  // window slot, port 0
  output logic        cap_obs_slot_notice,
  output logic        cap_ref_slot_notice,
  output logic [6:0]  slot_enable,
  output logic        slot_write,
  output logic [3:0]  slot_mask,
  output logic [8:0]  slot_address,
  output logic [31:0] slot_write_data,
  input  logic [31:0] slot_read_data
);

  localparam logic [2:0] TARGET_CAP_OBS = 3'd2;
  localparam logic [2:0] TARGET_CAP_REF = 3'd3;

  logic        phase_sample;
  logic        phase_previous;
  logic [1:0]  phase_primed;
  logic        register_edge;
  logic        command_edge;
  logic [4:0]  events_clear_pulse;

  logic        window_new;
  logic        notice_valid;
  logic [6:0]  notice_enable;
  logic        notice_write;
  logic [3:0]  notice_mask;
  logic [8:0]  notice_address;
  logic [31:0] notice_write_data;
  logic [3:0]  read_pending;
  logic [3:0]  write_pending;
  logic        window_answer_pending;
  logic        answer_ready;

  logic [4:0]  events;
  logic [4:0]  event_set;
  logic [4:0]  event_clear;
  logic [15:0] aclr_lower;
  logic [15:0] aclr_upper;
  logic        reduce_status_valid;
  logic        reduce_status_main_zero;
  logic        reduce_status_lower_zero;
  logic        reduce_status_upper_zero;
  logic [31:0] reduce_status_word;

  // phase flag
  // The register toggle flips at every reg_clk edge. Two samples of it
  // differ in the core cycle that ends on a reg_clk edge. After a core reset
  // the flag is trusted once both samples have been taken.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_sample <= 1'b0;
      phase_previous <= 1'b0;
      phase_primed <= '0;
    end else begin
      phase_sample <= register_toggle;
      phase_previous <= phase_sample;
      phase_primed <= {phase_primed[0], 1'b1};
    end
  end

  assign register_edge = phase_primed[1] && (phase_sample != phase_previous);
  assign command_edge = register_edge && register_reset_n;

  // commands
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_command_pulse <= 1'b0;
      abort_command_pulse <= 1'b0;
      load_track_command_pulse <= 1'b0;
      events_clear_pulse <= '0;
    end else begin
      start_command_pulse <= command_edge && command_start && !command_abort && !busy;
      abort_command_pulse <= command_edge && command_abort;
      load_track_command_pulse <= command_edge && command_load_track && !processing;
      events_clear_pulse <= command_edge ? events_clear : 5'd0;
    end
  end

  // shadow configuration
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shadow_pair_log2 <= '0;
      shadow_noise_log2 <= '0;
      shadow_obs_delay <= 12'd2;
      shadow_scale_pair <= 9'h1ff;
      shadow_scale_noise <= 9'h1ff;
      shadow_pshift_pair <= '0;
      shadow_pshift_noise <= '0;
      shadow_gain_shift <= 5'd12;
      shadow_delay_shift <= 5'd12;
      shadow_gain_update <= 1'b0;
      shadow_delay_update <= 1'b0;
      shadow_lower_start <= '0;
      shadow_lower_length <= '0;
      shadow_main_start <= '0;
      shadow_main_length <= '0;
      shadow_upper_start <= '0;
      shadow_upper_length <= '0;
    end else if (start_command_pulse) begin
      shadow_pair_log2 <= config_pair_log2;
      shadow_noise_log2 <= config_noise_log2;
      shadow_obs_delay <= config_obs_delay;
      shadow_scale_pair <= config_scale_pair;
      shadow_scale_noise <= config_scale_noise;
      shadow_pshift_pair <= config_pshift_pair;
      shadow_pshift_noise <= config_pshift_noise;
      shadow_gain_shift <= config_gain_shift;
      shadow_delay_shift <= config_delay_shift;
      shadow_gain_update <= config_gain_update;
      shadow_delay_update <= config_delay_update;
      shadow_lower_start <= config_lower_start;
      shadow_lower_length <= config_lower_length;
      shadow_main_start <= config_main_start;
      shadow_main_length <= config_main_length;
      shadow_upper_start <= config_upper_start;
      shadow_upper_length <= config_upper_length;
    end
  end

  // initial values of LOAD_TRACK
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_gain_init_i <= 18'h10000;
      load_gain_init_q <= '0;
      load_delay_init <= '0;
    end else if (load_track_command_pulse) begin
      load_gain_init_i <= config_gain_init_i;
      load_gain_init_q <= config_gain_init_q;
      load_delay_init <= config_delay_init;
    end
  end

  // window access decision
  // A new request is judged at the reg_clk edge after it rises. It is granted
  // unless the engine is processing, and the grant is announced to capture
  // in the cycle before the slot.
  assign window_new = command_edge && window_request && !window_acknowledge && !window_answer_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      notice_valid <= 1'b0;
      notice_enable <= '0;
      cap_obs_slot_notice <= 1'b0;
      cap_ref_slot_notice <= 1'b0;
    end else begin
      notice_valid <= window_new && !processing;
      notice_enable <= (window_new && !processing) ? 7'(7'd1 << window_target) : 7'd0;
      cap_obs_slot_notice <= window_new && !processing && window_target == TARGET_CAP_OBS;
      cap_ref_slot_notice <= window_new && !processing && window_target == TARGET_CAP_REF;
    end
  end

  always_ff @(posedge clk) begin
    if (window_new) begin
      notice_write <= window_write;
      notice_mask <= window_mask;
      notice_address <= window_address;
      notice_write_data <= window_write_data;
    end
  end

  // port-0 slot
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_enable <= '0;
      slot_write <= 1'b0;
      slot_mask <= '0;
      slot_address <= '0;
      slot_write_data <= '0;
    end else begin
      slot_enable <= notice_enable;
      slot_write <= notice_valid && notice_write;
      slot_mask <= notice_valid ? notice_mask : 4'd0;
      slot_address <= notice_valid ? notice_address : 9'd0;
      slot_write_data <= notice_valid ? notice_write_data : 32'd0;
    end
  end

  // window answer
  // Read data is on slot_read_data three cycles after the slot. A granted
  // write is answered only after the macro has taken it, so a core reset
  // that cancels the slot also cancels the answer and the access ends in
  // SLVERR. The acknowledge is raised at a reg_clk edge and held until the
  // request falls.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= '0;
      write_pending <= '0;
    end else begin
      read_pending <= {read_pending[2:0], notice_valid && !notice_write};
      write_pending <= {write_pending[2:0], notice_valid && notice_write};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_read_data <= '0;
    end else if (read_pending[3]) begin
      window_read_data <= slot_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !register_reset_n) begin
      window_acknowledge <= 1'b0;
      window_granted <= 1'b0;
      window_answer_pending <= 1'b0;
      answer_ready <= 1'b0;
    end else begin
      if (read_pending[3] || write_pending[3]) begin
        answer_ready <= 1'b1;
      end else if (register_edge && answer_ready) begin
        answer_ready <= 1'b0;
      end
      if (window_new && !processing) begin
        window_answer_pending <= 1'b1;
      end else if (register_edge && answer_ready) begin
        window_answer_pending <= 1'b0;
      end
      if (window_new) begin
        window_acknowledge <= processing;
        window_granted <= !processing;
      end else if (register_edge && answer_ready) begin
        window_acknowledge <= 1'b1;
      end else if (command_edge && !window_request) begin
        window_acknowledge <= 1'b0;
      end
    end
  end

  // sticky events
  // An event and a write-1-to-clear on the same edge leave the bit set.
  assign event_set = {capture_done_event, overflow_event, saturation_event, overrun_event, done_event};
  assign event_clear = start_command_pulse ? 5'h1f : events_clear_pulse;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      events <= '0;
    end else begin
      events <= (events & ~event_clear) | event_set;
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (!reset_n || start_command_pulse) begin
      aclr_lower <= '0;
      aclr_upper <= '0;
      reduce_status_valid <= 1'b0;
      reduce_status_main_zero <= 1'b0;
      reduce_status_lower_zero <= 1'b0;
      reduce_status_upper_zero <= 1'b0;
    end else if (results_load) begin
      aclr_lower <= reduce_aclr_lower;
      aclr_upper <= reduce_aclr_upper;
      reduce_status_valid <= reduce_result_valid;
      reduce_status_main_zero <= reduce_main_zero;
      reduce_status_lower_zero <= reduce_lower_zero;
      reduce_status_upper_zero <= reduce_upper_zero;
    end
  end

  // REDUCE_STATUS read word, one term per bit
  assign reduce_status_word = 32'(reduce_status_valid)
                            | (32'(reduce_status_main_zero) << 1)
                            | (32'(reduce_status_lower_zero) << 2)
                            | (32'(reduce_status_upper_zero) << 3);

  // levels for the register block
  // They change only at reg_clk edges, so each is held for a whole reg_clk
  // period.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_busy <= 1'b0;
      status_processing <= 1'b0;
      status_armed <= 1'b0;
      events_level <= '0;
      drop_count_level <= '0;
      pair_count_level <= '0;
      noise_count_level <= '0;
      aclr_lower_level <= '0;
      aclr_upper_level <= '0;
      reduce_status_level <= '0;
      track_gain_i_level <= 18'h10000;
      track_gain_q_level <= '0;
      track_delay_level <= '0;
    end else if (register_edge) begin
      status_busy <= busy;
      status_processing <= processing;
      status_armed <= armed;
      events_level <= events;
      drop_count_level <= drop_count;
      pair_count_level <= pair_count;
      noise_count_level <= noise_count;
      aclr_lower_level <= aclr_lower;
      aclr_upper_level <= aclr_upper;
      reduce_status_level <= reduce_status_word;
      track_gain_i_level <= track_gain_i;
      track_gain_q_level <= track_gain_q;
      track_delay_level <= track_delay;
    end
  end

endmodule
