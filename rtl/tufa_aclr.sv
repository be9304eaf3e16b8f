// Top level of the ACLR estimator: reset synchronizers for both domains, the
// register block on reg_clk, and on core_clk the sequencer, the core side of
// the crossing, the five datapath units behind their own clock gates, the
// memory ports and the seven SRAM wrappers.
module tufa_aclr #(
  parameter int FARROW_ORDER = 2
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        reg_clk,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,

  // observation samples
  input  logic        obs_valid,
  input  logic [13:0] obs_i,
  input  logic [13:0] obs_q,

  // reference samples
  input  logic        ref_valid,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,

  // TDD controller
  input  logic        tdd_trigger,
  input  logic        tdd_idle,

  // AXI4-Lite
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [13:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [13:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // interrupt
  output logic        done_irq,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int TWIDDLE = 0;
  localparam int WINDOW = 1;
  localparam int CAP_OBS = 2;
  localparam int CAP_REF = 3;
  localparam int SPEC_RES = 4;
  localparam int SPEC_REF = 5;
  localparam int SPEC_NOISE = 6;

  // resets
  logic        core_reset_n;
  logic        core_register_reset_n;
  logic        reg_reset_n;
  logic        reg_core_reset_n;
  logic        unit_reset_n;
  logic        test_enable;

  // register block to core
  logic        register_toggle;
  logic        command_start;
  logic        command_abort;
  logic        command_load_track;
  logic [4:0]  events_clear;
  logic        window_request;
  logic        window_write;
  logic [2:0]  window_target;
  logic [8:0]  window_address;
  logic [31:0] window_write_data;
  logic [3:0]  window_mask;
  logic [2:0]  config_pair_log2;
  logic [2:0]  config_noise_log2;
  logic [11:0] config_obs_delay;
  logic [8:0]  config_scale_pair;
  logic [8:0]  config_scale_noise;
  logic [3:0]  config_pshift_pair;
  logic [3:0]  config_pshift_noise;
  logic [4:0]  config_gain_shift;
  logic [4:0]  config_delay_shift;
  logic        config_gain_update;
  logic        config_delay_update;
  logic [17:0] config_gain_init_i;
  logic [17:0] config_gain_init_q;
  logic [27:0] config_delay_init;
  logic [8:0]  config_lower_start;
  logic [9:0]  config_lower_length;
  logic [8:0]  config_main_start;
  logic [9:0]  config_main_length;
  logic [8:0]  config_upper_start;
  logic [9:0]  config_upper_length;

  // core to register block
  logic        window_acknowledge;
  logic        window_granted;
  logic [31:0] window_read_data;
  logic        status_busy;
  logic        status_processing;
  logic        status_armed;
  logic [4:0]  events_level;
  logic [15:0] drop_count_level;
  logic [7:0]  pair_count_level;
  logic [7:0]  noise_count_level;
  logic [15:0] aclr_lower_level;
  logic [15:0] aclr_upper_level;
  logic [31:0] reduce_status_level;
  logic [17:0] track_gain_i_level;
  logic [17:0] track_gain_q_level;
  logic [27:0] track_delay_level;

  // shadow configuration
  logic [2:0]  shadow_pair_log2;
  logic [2:0]  shadow_noise_log2;
  logic [11:0] shadow_obs_delay;
  logic [8:0]  shadow_scale_pair;
  logic [8:0]  shadow_scale_noise;
  logic [3:0]  shadow_pshift_pair;
  logic [3:0]  shadow_pshift_noise;
  logic [4:0]  shadow_gain_shift;
  logic [4:0]  shadow_delay_shift;
  logic        shadow_gain_update;
  logic        shadow_delay_update;
  logic [8:0]  shadow_lower_start;
  logic [9:0]  shadow_lower_length;
  logic [8:0]  shadow_main_start;
  logic [9:0]  shadow_main_length;
  logic [8:0]  shadow_upper_start;
  logic [9:0]  shadow_upper_length;
  logic [17:0] load_gain_init_i;
  logic [17:0] load_gain_init_q;
  logic [27:0] load_delay_init;

  // sequencer
  logic        start_command_pulse;
  logic        abort_command_pulse;
  logic        load_track_command_pulse;
  logic        busy;
  logic        processing;
  logic        armed;
  logic [15:0] drop_count;
  logic [7:0]  pair_count;
  logic [7:0]  noise_count;
  logic        results_load;
  logic        done_event;
  logic        overrun_event;
  logic        saturation_event;
  logic        overflow_event;
  logic        capture_done_event;
  logic        flush;
  logic        noise_kind;
  logic        capture_active;
  logic        align_clock_enable;
  logic        align_read_active;
  logic        align_write_active;
  logic        transform_active;
  logic        accumulate_active;
  logic        reduce_active;

  // gated clocks
  logic        capture_clk;
  logic        align_clk;
  logic        transform_clk;
  logic        accumulate_clk;
  logic        reduce_clk;

  // window slot
  logic        cap_obs_slot_notice;
  logic        cap_ref_slot_notice;
  logic [6:0]  slot_enable;
  logic        slot_write;
  logic [3:0]  slot_mask;
  logic [8:0]  slot_address;
  logic [31:0] slot_write_data;
  logic [31:0] slot_read_data;

  // capture
  logic        measurement_start;
  logic        capture_start;
  logic        capture_noise;
  logic        trigger;
  logic        trigger_idle;
  logic        capture_done;
  logic        capture_cap_obs_p0_en;
  logic        capture_cap_obs_p0_we;
  logic [8:0]  capture_cap_obs_p0_addr;
  logic [31:0] capture_cap_obs_p0_wdata;
  logic        capture_cap_ref_p0_en;
  logic        capture_cap_ref_p0_we;
  logic [8:0]  capture_cap_ref_p0_addr;
  logic [31:0] capture_cap_ref_p0_wdata;

  // align
  logic        align_start;
  logic        align_noise_mode;
  logic        align_load_track;
  logic        align_done;
  logic [17:0] track_gain_i;
  logic [17:0] track_gain_q;
  logic [27:0] track_delay;
  logic        align_cap_obs_p1_en;
  logic [8:0]  align_cap_obs_p1_addr;
  logic        align_cap_ref_p1_en;
  logic [8:0]  align_cap_ref_p1_addr;
  logic        align_window_p1_en;
  logic [7:0]  align_window_p1_addr;
  logic        align_cap_obs_p0_en;
  logic        align_cap_obs_p0_we;
  logic [8:0]  align_cap_obs_p0_addr;
  logic [31:0] align_cap_obs_p0_wdata;
  logic        align_cap_ref_p0_en;
  logic        align_cap_ref_p0_we;
  logic [8:0]  align_cap_ref_p0_addr;
  logic [31:0] align_cap_ref_p0_wdata;

  // transform
  logic        transform_start;
  logic        transform_buffer_select;
  logic [8:0]  transform_schedule;
  logic        transform_buffer_select_out;
  logic        transform_buffer_p1_en;
  logic [8:0]  transform_buffer_p1_addr;
  logic        transform_buffer_p0_en;
  logic        transform_buffer_p0_we;
  logic [8:0]  transform_buffer_p0_addr;
  logic [31:0] transform_buffer_p0_wdata;
  logic        transform_twiddle_p1_en;
  logic [7:0]  transform_twiddle_p1_addr;
  logic [31:0] transform_buffer_p1_rdata;
  logic        transform_result_valid;
  logic [8:0]  transform_result_address;
  logic [31:0] transform_result_data;
  logic        transform_saturation;
  logic        transform_done;

  // accumulate
  logic        accumulate_clear_start;
  logic [1:0]  spectrum_select;
  logic [3:0]  accumulate_pshift;
  logic        accumulate_clear_all;
  logic        accumulate_spectrum_p1_en;
  logic [8:0]  accumulate_spectrum_p1_addr;
  logic        accumulate_spectrum_p0_en;
  logic        accumulate_spectrum_p0_we;
  logic [8:0]  accumulate_spectrum_p0_addr;
  logic [31:0] accumulate_spectrum_p0_wdata;
  logic [31:0] accumulate_spectrum_p1_rdata;
  logic        accumulate_overflow;
  logic        accumulate_clear_done;
  logic        accumulate_done;

  // reduce
  logic        reduce_start;
  logic        reduce_spectra_p1_en;
  logic [8:0]  reduce_spectra_p1_addr;
  logic [15:0] reduce_aclr_lower;
  logic [15:0] reduce_aclr_upper;
  logic        reduce_result_valid;
  logic        reduce_main_zero;
  logic        reduce_lower_zero;
  logic        reduce_upper_zero;
  logic        reduce_clamp_strobe_lower;
  logic        reduce_clamp_strobe_upper;
  logic        reduce_done;

  // SRAM pins
  logic [6:0]  port0_enable;
  logic [6:0]  port0_write;
  logic [3:0]  port0_mask [7];
  logic [8:0]  port0_address [7];
  logic [31:0] port0_write_data [7];
  logic [31:0] port0_read_data [7];
  logic [6:0]  port1_enable;
  logic [8:0]  port1_address [7];
  logic [31:0] port1_read_data [7];

  assign test_enable = scan_en | test_mode;
  assign scan_out = '0;

  // reset synchronizers, each domain's own reset and its view of the other
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .test_mode(test_mode),
    .reset_n_in(core_rst_n),
    .reset_n_out(core_reset_n)
  );

  reset_sync u_core_register_reset_sync (
    .clk(core_clk),
    .test_mode(test_mode),
    .reset_n_in(reg_rst_n),
    .reset_n_out(core_register_reset_n)
  );

  reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .test_mode(test_mode),
    .reset_n_in(reg_rst_n),
    .reset_n_out(reg_reset_n)
  );

  reset_sync u_reg_core_reset_sync (
    .clk(reg_clk),
    .test_mode(test_mode),
    .reset_n_in(core_rst_n),
    .reset_n_out(reg_core_reset_n)
  );

  // ABORT gives the units other than align one cycle of reset. Align only
  // clears its pass, since a reset would also clear the tracking state.
  assign unit_reset_n = core_reset_n && !flush;

  // register block
  aclr_registers u_registers (
    .clk(reg_clk),
    .reset_n(reg_reset_n),
    .core_reset_n(reg_core_reset_n),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .done_irq(done_irq),
    .register_toggle(register_toggle),
    .command_start(command_start),
    .command_abort(command_abort),
    .command_load_track(command_load_track),
    .events_clear(events_clear),
    .window_request(window_request),
    .window_write(window_write),
    .window_target(window_target),
    .window_address(window_address),
    .window_write_data(window_write_data),
    .window_mask(window_mask),
    .config_pair_log2(config_pair_log2),
    .config_noise_log2(config_noise_log2),
    .config_obs_delay(config_obs_delay),
    .config_scale_pair(config_scale_pair),
    .config_scale_noise(config_scale_noise),
    .config_pshift_pair(config_pshift_pair),
    .config_pshift_noise(config_pshift_noise),
    .config_gain_shift(config_gain_shift),
    .config_delay_shift(config_delay_shift),
    .config_gain_update(config_gain_update),
    .config_delay_update(config_delay_update),
    .config_gain_init_i(config_gain_init_i),
    .config_gain_init_q(config_gain_init_q),
    .config_delay_init(config_delay_init),
    .config_lower_start(config_lower_start),
    .config_lower_length(config_lower_length),
    .config_main_start(config_main_start),
    .config_main_length(config_main_length),
    .config_upper_start(config_upper_start),
    .config_upper_length(config_upper_length),
    .window_acknowledge(window_acknowledge),
    .window_granted(window_granted),
    .window_read_data(window_read_data),
    .status_busy(status_busy),
    .status_processing(status_processing),
    .status_armed(status_armed),
    .events_level(events_level),
    .drop_count_level(drop_count_level),
    .pair_count_level(pair_count_level),
    .noise_count_level(noise_count_level),
    .aclr_lower_level(aclr_lower_level),
    .aclr_upper_level(aclr_upper_level),
    .reduce_status_level(reduce_status_level),
    .track_gain_i_level(track_gain_i_level),
    .track_gain_q_level(track_gain_q_level),
    .track_delay_level(track_delay_level)
  );

  // core side of the crossing
  aclr_core_interface u_core_interface (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .register_reset_n(core_register_reset_n),
    .register_toggle(register_toggle),
    .command_start(command_start),
    .command_abort(command_abort),
    .command_load_track(command_load_track),
    .events_clear(events_clear),
    .window_request(window_request),
    .window_write(window_write),
    .window_target(window_target),
    .window_address(window_address),
    .window_write_data(window_write_data),
    .window_mask(window_mask),
    .config_pair_log2(config_pair_log2),
    .config_noise_log2(config_noise_log2),
    .config_obs_delay(config_obs_delay),
    .config_scale_pair(config_scale_pair),
    .config_scale_noise(config_scale_noise),
    .config_pshift_pair(config_pshift_pair),
    .config_pshift_noise(config_pshift_noise),
    .config_gain_shift(config_gain_shift),
    .config_delay_shift(config_delay_shift),
    .config_gain_update(config_gain_update),
    .config_delay_update(config_delay_update),
    .config_gain_init_i(config_gain_init_i),
    .config_gain_init_q(config_gain_init_q),
    .config_delay_init(config_delay_init),
    .config_lower_start(config_lower_start),
    .config_lower_length(config_lower_length),
    .config_main_start(config_main_start),
    .config_main_length(config_main_length),
    .config_upper_start(config_upper_start),
    .config_upper_length(config_upper_length),
    .window_acknowledge(window_acknowledge),
    .window_granted(window_granted),
    .window_read_data(window_read_data),
    .status_busy(status_busy),
    .status_processing(status_processing),
    .status_armed(status_armed),
    .events_level(events_level),
    .drop_count_level(drop_count_level),
    .pair_count_level(pair_count_level),
    .noise_count_level(noise_count_level),
    .aclr_lower_level(aclr_lower_level),
    .aclr_upper_level(aclr_upper_level),
    .reduce_status_level(reduce_status_level),
    .track_gain_i_level(track_gain_i_level),
    .track_gain_q_level(track_gain_q_level),
    .track_delay_level(track_delay_level),
    .start_command_pulse(start_command_pulse),
    .abort_command_pulse(abort_command_pulse),
    .load_track_command_pulse(load_track_command_pulse),
    .busy(busy),
    .processing(processing),
    .armed(armed),
    .drop_count(drop_count),
    .pair_count(pair_count),
    .noise_count(noise_count),
    .results_load(results_load),
    .done_event(done_event),
    .overrun_event(overrun_event),
    .saturation_event(saturation_event),
    .overflow_event(overflow_event),
    .capture_done_event(capture_done_event),
    .reduce_aclr_lower(reduce_aclr_lower),
    .reduce_aclr_upper(reduce_aclr_upper),
    .reduce_result_valid(reduce_result_valid),
    .reduce_main_zero(reduce_main_zero),
    .reduce_lower_zero(reduce_lower_zero),
    .reduce_upper_zero(reduce_upper_zero),
    .track_gain_i(track_gain_i),
    .track_gain_q(track_gain_q),
    .track_delay(track_delay),
    .shadow_pair_log2(shadow_pair_log2),
    .shadow_noise_log2(shadow_noise_log2),
    .shadow_obs_delay(shadow_obs_delay),
    .shadow_scale_pair(shadow_scale_pair),
    .shadow_scale_noise(shadow_scale_noise),
    .shadow_pshift_pair(shadow_pshift_pair),
    .shadow_pshift_noise(shadow_pshift_noise),
    .shadow_gain_shift(shadow_gain_shift),
    .shadow_delay_shift(shadow_delay_shift),
    .shadow_gain_update(shadow_gain_update),
    .shadow_delay_update(shadow_delay_update),
    .shadow_lower_start(shadow_lower_start),
    .shadow_lower_length(shadow_lower_length),
    .shadow_main_start(shadow_main_start),
    .shadow_main_length(shadow_main_length),
    .shadow_upper_start(shadow_upper_start),
    .shadow_upper_length(shadow_upper_length),
    .load_gain_init_i(load_gain_init_i),
    .load_gain_init_q(load_gain_init_q),
    .load_delay_init(load_delay_init),
    .cap_obs_slot_notice(cap_obs_slot_notice),
    .cap_ref_slot_notice(cap_ref_slot_notice),
    .slot_enable(slot_enable),
    .slot_write(slot_write),
    .slot_mask(slot_mask),
    .slot_address(slot_address),
    .slot_write_data(slot_write_data),
    .slot_read_data(slot_read_data)
  );

  // sequencer
  aclr_sequencer u_sequencer (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .start_command(start_command_pulse),
    .abort_command(abort_command_pulse),
    .load_track_command(load_track_command_pulse),
    .pair_log2(shadow_pair_log2),
    .noise_log2(shadow_noise_log2),
    .trigger(trigger),
    .trigger_idle(trigger_idle),
    .capture_done(capture_done),
    .measurement_start(measurement_start),
    .capture_start(capture_start),
    .capture_noise(capture_noise),
    .align_done(align_done),
    .align_start(align_start),
    .align_noise_mode(align_noise_mode),
    .align_load_track(align_load_track),
    .transform_done(transform_done),
    .transform_saturation(transform_saturation),
    .accumulate_done(accumulate_done),
    .accumulate_clear_done(accumulate_clear_done),
    .accumulate_overflow(accumulate_overflow),
    .transform_start(transform_start),
    .transform_buffer_select(transform_buffer_select),
    .accumulate_clear_start(accumulate_clear_start),
    .spectrum_select(spectrum_select),
    .noise_kind(noise_kind),
    .reduce_done(reduce_done),
    .reduce_start(reduce_start),
    .results_load(results_load),
    .flush(flush),
    .capture_active(capture_active),
    .align_clock_enable(align_clock_enable),
    .align_read_active(align_read_active),
    .align_write_active(align_write_active),
    .transform_active(transform_active),
    .accumulate_active(accumulate_active),
    .reduce_active(reduce_active),
    .busy(busy),
    .processing(processing),
    .armed(armed),
    .drop_count(drop_count),
    .pair_count(pair_count),
    .noise_count(noise_count),
    .done_event(done_event),
    .overrun_event(overrun_event),
    .saturation_event(saturation_event),
    .overflow_event(overflow_event),
    .capture_done_event(capture_done_event)
  );

  // clock gates
  clock_gate u_capture_clock_gate (
    .clk(core_clk),
    .enable(capture_active || flush || !core_reset_n),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  clock_gate u_align_clock_gate (
    .clk(core_clk),
    .enable(align_clock_enable || !core_reset_n),
    .test_enable(test_enable),
    .gated_clk(align_clk)
  );

  clock_gate u_transform_clock_gate (
    .clk(core_clk),
    .enable(transform_active || flush || !core_reset_n),
    .test_enable(test_enable),
    .gated_clk(transform_clk)
  );

  clock_gate u_accumulate_clock_gate (
    .clk(core_clk),
    .enable(accumulate_active || flush || !core_reset_n),
    .test_enable(test_enable),
    .gated_clk(accumulate_clk)
  );

  clock_gate u_reduce_clock_gate (
    .clk(core_clk),
    .enable(reduce_active || flush || !core_reset_n),
    .test_enable(test_enable),
    .gated_clk(reduce_clk)
  );

  // datapath units
  aclr_capture u_capture (
    .clk(capture_clk),
    .reset_n(unit_reset_n),
    .stream_clk(core_clk),
    .stream_reset_n(core_reset_n),
    .obs_valid(obs_valid),
    .obs_i(obs_i),
    .obs_q(obs_q),
    .ref_valid(ref_valid),
    .ref_i(ref_i),
    .ref_q(ref_q),
    .tdd_trigger(tdd_trigger),
    .tdd_idle(tdd_idle),
    .measurement_start(measurement_start),
    .capture_start(capture_start),
    .capture_noise(capture_noise),
    .obs_delay(shadow_obs_delay),
    .trigger(trigger),
    .trigger_idle(trigger_idle),
    .done(capture_done),
    .cap_obs_slot_notice(cap_obs_slot_notice),
    .cap_ref_slot_notice(cap_ref_slot_notice),
    .cap_obs_p0_en(capture_cap_obs_p0_en),
    .cap_obs_p0_we(capture_cap_obs_p0_we),
    .cap_obs_p0_addr(capture_cap_obs_p0_addr),
    .cap_obs_p0_wdata(capture_cap_obs_p0_wdata),
    .cap_ref_p0_en(capture_cap_ref_p0_en),
    .cap_ref_p0_we(capture_cap_ref_p0_we),
    .cap_ref_p0_addr(capture_cap_ref_p0_addr),
    .cap_ref_p0_wdata(capture_cap_ref_p0_wdata)
  );

  aclr_align #(
    .FARROW_ORDER(FARROW_ORDER)
  ) u_align (
    .clk(align_clk),
    .reset_n(core_reset_n),
    .start(align_start),
    .abort(flush),
    .noise_mode(align_noise_mode),
    .gain_shift(shadow_gain_shift),
    .delay_shift(shadow_delay_shift),
    .gain_update(shadow_gain_update),
    .delay_update(shadow_delay_update),
    .load_track(align_load_track),
    .gain_init_i(load_gain_init_i),
    .gain_init_q(load_gain_init_q),
    .delay_init(load_delay_init),
    .cap_obs_p1_rdata(port1_read_data[CAP_OBS]),
    .cap_ref_p1_rdata(port1_read_data[CAP_REF]),
    .window_p1_rdata(port1_read_data[WINDOW]),
    .done(align_done),
    .track_gain_i(track_gain_i),
    .track_gain_q(track_gain_q),
    .track_delay(track_delay),
    .cap_obs_p1_en(align_cap_obs_p1_en),
    .cap_obs_p1_addr(align_cap_obs_p1_addr),
    .cap_ref_p1_en(align_cap_ref_p1_en),
    .cap_ref_p1_addr(align_cap_ref_p1_addr),
    .window_p1_en(align_window_p1_en),
    .window_p1_addr(align_window_p1_addr),
    .cap_obs_p0_en(align_cap_obs_p0_en),
    .cap_obs_p0_we(align_cap_obs_p0_we),
    .cap_obs_p0_addr(align_cap_obs_p0_addr),
    .cap_obs_p0_wdata(align_cap_obs_p0_wdata),
    .cap_ref_p0_en(align_cap_ref_p0_en),
    .cap_ref_p0_we(align_cap_ref_p0_we),
    .cap_ref_p0_addr(align_cap_ref_p0_addr),
    .cap_ref_p0_wdata(align_cap_ref_p0_wdata)
  );

  assign transform_schedule = noise_kind ? shadow_scale_noise : shadow_scale_pair;

  aclr_transform u_transform (
    .clk(transform_clk),
    .reset_n(unit_reset_n),
    .start(transform_start),
    .buffer_select(transform_buffer_select),
    .schedule(transform_schedule),
    .buffer_p1_rdata(transform_buffer_p1_rdata),
    .twiddle_p1_rdata(port1_read_data[TWIDDLE]),
    .buffer_select_out(transform_buffer_select_out),
    .buffer_p1_en(transform_buffer_p1_en),
    .buffer_p1_addr(transform_buffer_p1_addr),
    .buffer_p0_en(transform_buffer_p0_en),
    .buffer_p0_we(transform_buffer_p0_we),
    .buffer_p0_addr(transform_buffer_p0_addr),
    .buffer_p0_wdata(transform_buffer_p0_wdata),
    .twiddle_p1_en(transform_twiddle_p1_en),
    .twiddle_p1_addr(transform_twiddle_p1_addr),
    .result_valid(transform_result_valid),
    .result_address(transform_result_address),
    .result_data(transform_result_data),
    .saturation(transform_saturation),
    .done(transform_done)
  );

  assign accumulate_pshift = noise_kind ? shadow_pshift_noise : shadow_pshift_pair;

  aclr_accumulate u_accumulate (
    .clk(accumulate_clk),
    .reset_n(unit_reset_n),
    .clear_start(accumulate_clear_start),
    .spectrum_select(spectrum_select),
    .pshift(accumulate_pshift),
    .result_valid(transform_result_valid),
    .result_address(transform_result_address),
    .result_data(transform_result_data),
    .transform_done(transform_done),
    .spectrum_p1_rdata(accumulate_spectrum_p1_rdata),
    .clear_all(accumulate_clear_all),
    .spectrum_p1_en(accumulate_spectrum_p1_en),
    .spectrum_p1_addr(accumulate_spectrum_p1_addr),
    .spectrum_p0_en(accumulate_spectrum_p0_en),
    .spectrum_p0_we(accumulate_spectrum_p0_we),
    .spectrum_p0_addr(accumulate_spectrum_p0_addr),
    .spectrum_p0_wdata(accumulate_spectrum_p0_wdata),
    .overflow(accumulate_overflow),
    .clear_done(accumulate_clear_done),
    .done(accumulate_done)
  );

  aclr_reduce u_reduce (
    .clk(reduce_clk),
    .reset_n(unit_reset_n),
    .start(reduce_start),
    .lower_start(shadow_lower_start),
    .lower_length(shadow_lower_length),
    .main_start(shadow_main_start),
    .main_length(shadow_main_length),
    .upper_start(shadow_upper_start),
    .upper_length(shadow_upper_length),
    .scale_pair(shadow_scale_pair),
    .scale_noise(shadow_scale_noise),
    .pshift_pair(shadow_pshift_pair),
    .pshift_noise(shadow_pshift_noise),
    .pair_log2(shadow_pair_log2),
    .noise_log2(shadow_noise_log2),
    .spec_res_p1_rdata(port1_read_data[SPEC_RES]),
    .spec_ref_p1_rdata(port1_read_data[SPEC_REF]),
    .spec_noise_p1_rdata(port1_read_data[SPEC_NOISE]),
    .spectra_p1_en(reduce_spectra_p1_en),
    .spectra_p1_addr(reduce_spectra_p1_addr),
    .aclr_lower(reduce_aclr_lower),
    .aclr_upper(reduce_aclr_upper),
    .result_valid(reduce_result_valid),
    .main_zero(reduce_main_zero),
    .lower_zero(reduce_lower_zero),
    .upper_zero(reduce_upper_zero),
    .clamp_strobe_lower(reduce_clamp_strobe_lower),
    .clamp_strobe_upper(reduce_clamp_strobe_upper),
    .done(reduce_done)
  );

  // memory ports
  aclr_memory_ports u_memory_ports (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .capture_active(capture_active),
    .align_read_active(align_read_active),
    .align_write_active(align_write_active),
    .transform_active(transform_active),
    .accumulate_active(accumulate_active),
    .reduce_active(reduce_active),
    .spectrum_select(spectrum_select),
    .slot_enable(slot_enable),
    .slot_write(slot_write),
    .slot_mask(slot_mask),
    .slot_address(slot_address),
    .slot_write_data(slot_write_data),
    .slot_read_data(slot_read_data),
    .capture_cap_obs_p0_en(capture_cap_obs_p0_en),
    .capture_cap_obs_p0_we(capture_cap_obs_p0_we),
    .capture_cap_obs_p0_addr(capture_cap_obs_p0_addr),
    .capture_cap_obs_p0_wdata(capture_cap_obs_p0_wdata),
    .capture_cap_ref_p0_en(capture_cap_ref_p0_en),
    .capture_cap_ref_p0_we(capture_cap_ref_p0_we),
    .capture_cap_ref_p0_addr(capture_cap_ref_p0_addr),
    .capture_cap_ref_p0_wdata(capture_cap_ref_p0_wdata),
    .align_cap_obs_p1_en(align_cap_obs_p1_en),
    .align_cap_obs_p1_addr(align_cap_obs_p1_addr),
    .align_cap_ref_p1_en(align_cap_ref_p1_en),
    .align_cap_ref_p1_addr(align_cap_ref_p1_addr),
    .align_window_p1_en(align_window_p1_en),
    .align_window_p1_addr(align_window_p1_addr),
    .align_cap_obs_p0_en(align_cap_obs_p0_en),
    .align_cap_obs_p0_we(align_cap_obs_p0_we),
    .align_cap_obs_p0_addr(align_cap_obs_p0_addr),
    .align_cap_obs_p0_wdata(align_cap_obs_p0_wdata),
    .align_cap_ref_p0_en(align_cap_ref_p0_en),
    .align_cap_ref_p0_we(align_cap_ref_p0_we),
    .align_cap_ref_p0_addr(align_cap_ref_p0_addr),
    .align_cap_ref_p0_wdata(align_cap_ref_p0_wdata),
    .transform_buffer_select(transform_buffer_select_out),
    .transform_buffer_p1_en(transform_buffer_p1_en),
    .transform_buffer_p1_addr(transform_buffer_p1_addr),
    .transform_buffer_p0_en(transform_buffer_p0_en),
    .transform_buffer_p0_we(transform_buffer_p0_we),
    .transform_buffer_p0_addr(transform_buffer_p0_addr),
    .transform_buffer_p0_wdata(transform_buffer_p0_wdata),
    .transform_twiddle_p1_en(transform_twiddle_p1_en),
    .transform_twiddle_p1_addr(transform_twiddle_p1_addr),
    .transform_buffer_p1_rdata(transform_buffer_p1_rdata),
    .accumulate_clear_all(accumulate_clear_all),
    .accumulate_spectrum_p1_en(accumulate_spectrum_p1_en),
    .accumulate_spectrum_p1_addr(accumulate_spectrum_p1_addr),
    .accumulate_spectrum_p0_en(accumulate_spectrum_p0_en),
    .accumulate_spectrum_p0_we(accumulate_spectrum_p0_we),
    .accumulate_spectrum_p0_addr(accumulate_spectrum_p0_addr),
    .accumulate_spectrum_p0_wdata(accumulate_spectrum_p0_wdata),
    .accumulate_spectrum_p1_rdata(accumulate_spectrum_p1_rdata),
    .reduce_spectra_p1_en(reduce_spectra_p1_en),
    .reduce_spectra_p1_addr(reduce_spectra_p1_addr),
    .port0_enable(port0_enable),
    .port0_write(port0_write),
    .port0_mask(port0_mask),
    .port0_address(port0_address),
    .port0_write_data(port0_write_data),
    .port0_read_data(port0_read_data),
    .port1_enable(port1_enable),
    .port1_address(port1_address),
    .port1_read_data(port1_read_data)
  );

  // memories
  sram_256x32 u_twiddle (
    .clk(core_clk),
    .port0_enable(port0_enable[TWIDDLE]),
    .port0_write(port0_write[TWIDDLE]),
    .port0_mask(port0_mask[TWIDDLE]),
    .port0_address(port0_address[TWIDDLE][7:0]),
    .port0_write_data(port0_write_data[TWIDDLE]),
    .port0_read_data(port0_read_data[TWIDDLE]),
    .port1_enable(port1_enable[TWIDDLE]),
    .port1_address(port1_address[TWIDDLE][7:0]),
    .port1_read_data(port1_read_data[TWIDDLE])
  );

  sram_256x32 u_window (
    .clk(core_clk),
    .port0_enable(port0_enable[WINDOW]),
    .port0_write(port0_write[WINDOW]),
    .port0_mask(port0_mask[WINDOW]),
    .port0_address(port0_address[WINDOW][7:0]),
    .port0_write_data(port0_write_data[WINDOW]),
    .port0_read_data(port0_read_data[WINDOW]),
    .port1_enable(port1_enable[WINDOW]),
    .port1_address(port1_address[WINDOW][7:0]),
    .port1_read_data(port1_read_data[WINDOW])
  );

  sram_512x32 u_cap_obs (
    .clk(core_clk),
    .port0_enable(port0_enable[CAP_OBS]),
    .port0_write(port0_write[CAP_OBS]),
    .port0_mask(port0_mask[CAP_OBS]),
    .port0_address(port0_address[CAP_OBS]),
    .port0_write_data(port0_write_data[CAP_OBS]),
    .port0_read_data(port0_read_data[CAP_OBS]),
    .port1_enable(port1_enable[CAP_OBS]),
    .port1_address(port1_address[CAP_OBS]),
    .port1_read_data(port1_read_data[CAP_OBS])
  );

  sram_512x32 u_cap_ref (
    .clk(core_clk),
    .port0_enable(port0_enable[CAP_REF]),
    .port0_write(port0_write[CAP_REF]),
    .port0_mask(port0_mask[CAP_REF]),
    .port0_address(port0_address[CAP_REF]),
    .port0_write_data(port0_write_data[CAP_REF]),
    .port0_read_data(port0_read_data[CAP_REF]),
    .port1_enable(port1_enable[CAP_REF]),
    .port1_address(port1_address[CAP_REF]),
    .port1_read_data(port1_read_data[CAP_REF])
  );

  sram_512x32 u_spec_res (
    .clk(core_clk),
    .port0_enable(port0_enable[SPEC_RES]),
    .port0_write(port0_write[SPEC_RES]),
    .port0_mask(port0_mask[SPEC_RES]),
    .port0_address(port0_address[SPEC_RES]),
    .port0_write_data(port0_write_data[SPEC_RES]),
    .port0_read_data(port0_read_data[SPEC_RES]),
    .port1_enable(port1_enable[SPEC_RES]),
    .port1_address(port1_address[SPEC_RES]),
    .port1_read_data(port1_read_data[SPEC_RES])
  );

  sram_512x32 u_spec_ref (
    .clk(core_clk),
    .port0_enable(port0_enable[SPEC_REF]),
    .port0_write(port0_write[SPEC_REF]),
    .port0_mask(port0_mask[SPEC_REF]),
    .port0_address(port0_address[SPEC_REF]),
    .port0_write_data(port0_write_data[SPEC_REF]),
    .port0_read_data(port0_read_data[SPEC_REF]),
    .port1_enable(port1_enable[SPEC_REF]),
    .port1_address(port1_address[SPEC_REF]),
    .port1_read_data(port1_read_data[SPEC_REF])
  );

  sram_512x32 u_spec_noise (
    .clk(core_clk),
    .port0_enable(port0_enable[SPEC_NOISE]),
    .port0_write(port0_write[SPEC_NOISE]),
    .port0_mask(port0_mask[SPEC_NOISE]),
    .port0_address(port0_address[SPEC_NOISE]),
    .port0_write_data(port0_write_data[SPEC_NOISE]),
    .port0_read_data(port0_read_data[SPEC_NOISE]),
    .port1_enable(port1_enable[SPEC_NOISE]),
    .port1_address(port1_address[SPEC_NOISE]),
    .port1_read_data(port1_read_data[SPEC_NOISE])
  );

endmodule
