// The sequencer runs a measurement from START to the done event. It clears the
// spectra and waits armed, and for each accepted trigger it runs capture, the
// align or window pass and one or two transforms with their accumulation,
// then reduce once both capture counts are complete. It also keeps the active
// flag of every unit for the clock gates and the memory ports.
module aclr_sequencer (
  input  logic        clk,
  input  logic        reset_n,

  // commands, one cycle each
  input  logic        start_command,
  input  logic        abort_command,
  input  logic        load_track_command,

  // capture counts from the shadow configuration
  input  logic [2:0]  pair_log2,
  input  logic [2:0]  noise_log2,

  // capture
  input  logic        trigger,
  input  logic        trigger_idle,
  input  logic        capture_done,
  output logic        measurement_start,
  output logic        capture_start,
  output logic        capture_noise,

  // align
  input  logic        align_done,
  output logic        align_start,
  output logic        align_noise_mode,
  output logic        align_load_track,

  // transform and accumulate
  input  logic        transform_done,
  input  logic        transform_saturation,
  input  logic        accumulate_done,
  input  logic        accumulate_clear_done,
  input  logic        accumulate_overflow,
  output logic        transform_start,
  output logic        transform_buffer_select,
  output logic        accumulate_clear_start,
  output logic [1:0]  spectrum_select,
  output logic        noise_kind,

  // reduce
  input  logic        reduce_done,
  output logic        reduce_start,
  output logic        results_load,

  // unit flags
  output logic        flush,
  output logic        capture_active,
  output logic        align_clock_enable,
  output logic        align_read_active,
  output logic        align_write_active,
  output logic        transform_active,
  output logic        accumulate_active,
  output logic        reduce_active,

  // status and counts
  output logic        busy,
  output logic        processing,
  output logic        armed,
  output logic [15:0] drop_count,
  output logic [7:0]  pair_count,
  output logic [7:0]  noise_count,

  // event pulses
  output logic        done_event,
  output logic        overrun_event,
  output logic        saturation_event,
  output logic        overflow_event,
  output logic        capture_done_event
);

  typedef enum logic [3:0] {
    IDLE,
    CLEAR,
    ARMED,
    CAPTURE,
    ALIGN,
    TRANSFORM_OBS,
    TRANSFORM_REF,
    REDUCE,
    COMPLETE
  } state_type;

  localparam logic [1:0] SPECTRUM_RES = 2'd0;
  localparam logic [1:0] SPECTRUM_REF = 2'd1;
  localparam logic [1:0] SPECTRUM_NOISE = 2'd2;

  // A LOAD_TRACK reaches align within this many cycles, which covers the
  // clip and the snapshot update inside align.
  localparam int LOAD_CYCLES = 4;

  state_type   state;
  logic        trigger_enable;
  logic        pair_complete;
  logic        noise_complete;
  logic        trigger_complete;
  logic        trigger_accept;
  logic        trigger_drop;
  logic        capture_finish;
  logic        pair_last;
  logic        noise_last;

  logic        transform_running;
  logic        transform_done_delayed;
  logic        accumulate_running;
  logic        accumulate_done_delayed;
  logic        accumulate_finish;
  logic        reduce_running;
  logic        reduce_done_delayed;
  logic        align_running;
  logic        align_done_delayed;
  logic [2:0]  load_window;

  // capture counts
  assign pair_complete = pair_count == 8'(9'd1 << pair_log2);
  assign noise_complete = noise_count == 8'(9'd1 << noise_log2);
  assign pair_last = pair_count + 8'd1 == 8'(9'd1 << pair_log2);
  assign noise_last = noise_count + 8'd1 == 8'(9'd1 << noise_log2);

  // triggers
  // The TDD port registers keep their last values while capture's clock is
  // gated, so triggers are looked at only from the cycle after START.
  assign trigger_complete = trigger_idle ? noise_complete : pair_complete;
  assign trigger_accept = trigger && trigger_enable && state == ARMED && !trigger_complete;
  assign trigger_drop = trigger && trigger_enable && processing;

  assign accumulate_finish = accumulate_done && (state == TRANSFORM_REF || (state == TRANSFORM_OBS && noise_kind));
  assign capture_finish = accumulate_finish;

  // state
  always_ff @(posedge clk) begin
    if (!reset_n || abort_command) begin
      state <= IDLE;
      trigger_enable <= 1'b0;
      noise_kind <= 1'b0;
      transform_buffer_select <= 1'b0;
      spectrum_select <= SPECTRUM_RES;
    end else begin
      trigger_enable <= state != IDLE;
      case (state)
        IDLE: begin
          if (start_command) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          if (accumulate_clear_done) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (trigger_accept) begin
            state <= CAPTURE;
            noise_kind <= trigger_idle;
          end
        end
        CAPTURE: begin
          if (capture_done) begin
            state <= ALIGN;
          end
        end
        ALIGN: begin
          if (align_done) begin
            state <= TRANSFORM_OBS;
            transform_buffer_select <= 1'b0;
            spectrum_select <= noise_kind ? SPECTRUM_NOISE : SPECTRUM_RES;
          end
        end
        TRANSFORM_OBS: begin
          if (accumulate_done && !noise_kind) begin
            state <= TRANSFORM_REF;
            transform_buffer_select <= 1'b1;
            spectrum_select <= SPECTRUM_REF;
          end else if (accumulate_done) begin
            state <= (noise_last && pair_complete) ? REDUCE : ARMED;
          end
        end
        TRANSFORM_REF: begin
          if (accumulate_done) begin
            state <= (pair_last && noise_complete) ? REDUCE : ARMED;
          end
        end
        REDUCE: begin
          if (reduce_done) begin
            state <= COMPLETE;
          end
        end
        COMPLETE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign armed = state == ARMED;
  assign processing = busy && !armed;

  // unit start pulses
  always_ff @(posedge clk) begin
    if (!reset_n || abort_command) begin
      measurement_start <= 1'b0;
      accumulate_clear_start <= 1'b0;
      capture_start <= 1'b0;
      capture_noise <= 1'b0;
      align_start <= 1'b0;
      align_noise_mode <= 1'b0;
      transform_start <= 1'b0;
      reduce_start <= 1'b0;
      results_load <= 1'b0;
    end else begin
      measurement_start <= state == IDLE && start_command;
      accumulate_clear_start <= state == IDLE && start_command;
      capture_start <= trigger_accept;
      capture_noise <= trigger_idle;
      align_start <= state == CAPTURE && capture_done;
      align_noise_mode <= noise_kind;
      transform_start <= (state == ALIGN && align_done) || (state == TRANSFORM_OBS && accumulate_done && !noise_kind);
      reduce_start <= capture_finish && (noise_kind ? noise_last && pair_complete : pair_last && noise_complete);
      results_load <= state == REDUCE && reduce_done;
    end
  end

  // unit activity
  // A flag rises with the start pulse and falls two cycles after the done
  // pulse, so the unit's clock runs until the cycle after its done.
  always_ff @(posedge clk) begin
    if (!reset_n || abort_command) begin
      transform_running <= 1'b0;
      accumulate_running <= 1'b0;
      reduce_running <= 1'b0;
    end else begin
      transform_running <= (state == ALIGN && align_done) || (state == TRANSFORM_OBS && accumulate_done && !noise_kind) || (transform_running && !transform_done);
      accumulate_running <= (state == IDLE && start_command) || (state == ALIGN && align_done) || (accumulate_running && !(accumulate_done || accumulate_clear_done)) || (state == TRANSFORM_OBS && accumulate_done && !noise_kind);
      reduce_running <= (capture_finish && (noise_kind ? noise_last && pair_complete : pair_last && noise_complete)) || (reduce_running && !reduce_done);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || abort_command) begin
      transform_done_delayed <= 1'b0;
      accumulate_done_delayed <= 1'b0;
      reduce_done_delayed <= 1'b0;
    end else begin
      transform_done_delayed <= transform_running && transform_done;
      accumulate_done_delayed <= accumulate_running && (accumulate_done || accumulate_clear_done);
      reduce_done_delayed <= reduce_running && reduce_done;
    end
  end

  assign capture_active = busy;
  assign transform_active = transform_running || transform_done_delayed;
  assign accumulate_active = accumulate_running || accumulate_done_delayed;
  assign reduce_active = reduce_running || reduce_done_delayed;

  // abort flush
  // ABORT clears the sequencer at once and gives capture, transform,
  // accumulate and reduce one cycle of reset with their clocks running.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush <= 1'b0;
    end else begin
      flush <= abort_command && busy;
    end
  end

  // align
  // ABORT stops an align pass at once through the flush cycle, which clears
  // the pass but not the tracking state, so align's clock runs in that cycle.
  always_ff @(posedge clk) begin
    if (!reset_n || abort_command) begin
      align_running <= 1'b0;
      align_done_delayed <= 1'b0;
    end else begin
      align_running <= (state == CAPTURE && capture_done) || (align_running && !align_done);
      align_done_delayed <= align_running && align_done;
    end
  end

  assign align_read_active = align_running || align_done_delayed;
  assign align_write_active = state == ALIGN;

  // LOAD_TRACK
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      align_load_track <= 1'b0;
      load_window <= '0;
    end else begin
      align_load_track <= load_track_command;
      if (load_track_command) begin
        load_window <= 3'(LOAD_CYCLES);
      end else if (load_window != 3'd0) begin
        load_window <= load_window - 3'd1;
      end
    end
  end

  assign align_clock_enable = align_read_active || flush || load_window != 3'd0;

  // counts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_count <= '0;
      pair_count <= '0;
      noise_count <= '0;
    end else if (state == IDLE && start_command) begin
      drop_count <= '0;
      pair_count <= '0;
      noise_count <= '0;
    end else begin
      if (trigger_drop && drop_count != 16'hffff) begin
        drop_count <= drop_count + 16'd1;
      end
      if (capture_finish && !abort_command && !noise_kind) begin
        pair_count <= pair_count + 8'd1;
      end
      if (capture_finish && !abort_command && noise_kind) begin
        noise_count <= noise_count + 8'd1;
      end
    end
  end

  // event pulses
  always_ff @(posedge clk) begin
    if (!reset_n || abort_command) begin
      done_event <= 1'b0;
      overrun_event <= 1'b0;
      saturation_event <= 1'b0;
      overflow_event <= 1'b0;
      capture_done_event <= 1'b0;
    end else begin
      done_event <= state == COMPLETE;
      overrun_event <= trigger_drop;
      saturation_event <= transform_active && transform_saturation;
      overflow_event <= accumulate_active && accumulate_overflow;
      capture_done_event <= capture_finish;
    end
  end

endmodule
