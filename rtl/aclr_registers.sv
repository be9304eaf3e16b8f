// AXI4-Lite slave and configuration registers in the reg_clk domain. We take
// one transaction at a time, writes first. Commands and event clears are held
// toward the core for one reg_clk period, and a window access is passed on as
// a request level that stays high until the core acknowledges it. Anything
// that needs the core gets SLVERR while the core reset is seen here.
module aclr_registers (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        core_reset_n,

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
  output logic        done_irq,

  // requests to the core, reg_clk levels
  output logic        register_toggle,
  output logic        command_start,
  output logic        command_abort,
  output logic        command_load_track,
  output logic [4:0]  events_clear,
  output logic        window_request,
  output logic        window_write,
  output logic [2:0]  window_target,
  output logic [8:0]  window_address,
  output logic [31:0] window_write_data,
  output logic [3:0]  window_mask,

  // configuration
  output logic [2:0]  config_pair_log2,
  output logic [2:0]  config_noise_log2,
  output logic [11:0] config_obs_delay,
  output logic [8:0]  config_scale_pair,
  output logic [8:0]  config_scale_noise,
  output logic [3:0]  config_pshift_pair,
  output logic [3:0]  config_pshift_noise,
  output logic [4:0]  config_gain_shift,
  output logic [4:0]  config_delay_shift,
  output logic        config_gain_update,
  output logic        config_delay_update,
  output logic [17:0] config_gain_init_i,
  output logic [17:0] config_gain_init_q,
  output logic [27:0] config_delay_init,
  output logic [8:0]  config_lower_start,
  output logic [9:0]  config_lower_length,
  output logic [8:0]  config_main_start,
  output logic [9:0]  config_main_length,
  output logic [8:0]  config_upper_start,
  output logic [9:0]  config_upper_length,

  // core answers and status, core_clk levels
  input  logic        window_acknowledge,
  input  logic        window_granted,
  input  logic [31:0] window_read_data,
  input  logic        status_busy,
  input  logic        status_processing,
  input  logic        status_armed,
  input  logic [4:0]  events_level,
  input  logic [15:0] drop_count_level,
  input  logic [7:0]  pair_count_level,
  input  logic [7:0]  noise_count_level,
  input  logic [15:0] aclr_lower_level,
  input  logic [15:0] aclr_upper_level,
  input  logic [31:0] reduce_status_level,
  input  logic [17:0] track_gain_i_level,
  input  logic [17:0] track_gain_q_level,
  input  logic [27:0] track_delay_level
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    COMMAND,
    WINDOW,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_type;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [31:0] IDENTITY = 32'h41434c52;

  // register word addresses, byte address bits 9:2
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_EVENTS = 8'h03;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] ADDRESS_DROP_COUNT = 8'h05;
  localparam logic [7:0] ADDRESS_CAPTURE_COUNT = 8'h06;
  localparam logic [7:0] ADDRESS_CAPTURES = 8'h08;
  localparam logic [7:0] ADDRESS_OBS_DELAY = 8'h09;
  localparam logic [7:0] ADDRESS_SCALE = 8'h0a;
  localparam logic [7:0] ADDRESS_PSHIFT = 8'h0b;
  localparam logic [7:0] ADDRESS_STEP = 8'h0c;
  localparam logic [7:0] ADDRESS_GAIN_INIT_I = 8'h0d;
  localparam logic [7:0] ADDRESS_GAIN_INIT_Q = 8'h0e;
  localparam logic [7:0] ADDRESS_DELAY_INIT = 8'h0f;
  localparam logic [7:0] ADDRESS_LOWER_RANGE = 8'h10;
  localparam logic [7:0] ADDRESS_MAIN_RANGE = 8'h11;
  localparam logic [7:0] ADDRESS_UPPER_RANGE = 8'h12;
  localparam logic [7:0] ADDRESS_ACLR_LOWER = 8'h14;
  localparam logic [7:0] ADDRESS_ACLR_UPPER = 8'h15;
  localparam logic [7:0] ADDRESS_REDUCE_STATUS = 8'h16;
  localparam logic [7:0] ADDRESS_TRACK_GAIN_I = 8'h18;
  localparam logic [7:0] ADDRESS_TRACK_GAIN_Q = 8'h19;
  localparam logic [7:0] ADDRESS_TRACK_DELAY = 8'h1a;

  // field masks and reset values
  localparam logic [31:0] MASK_IRQ_ENABLE = 32'h0000_001f;
  localparam logic [31:0] MASK_CAPTURES = 32'h0000_0707;
  localparam logic [31:0] MASK_OBS_DELAY = 32'h0000_0fff;
  localparam logic [31:0] MASK_SCALE = 32'h01ff_01ff;
  localparam logic [31:0] MASK_PSHIFT = 32'h0000_0f0f;
  localparam logic [31:0] MASK_STEP = 32'h0003_1f1f;
  localparam logic [31:0] MASK_GAIN_INIT = 32'h0003_ffff;
  localparam logic [31:0] MASK_DELAY_INIT = 32'h0fff_ffff;
  localparam logic [31:0] MASK_RANGE = 32'h03ff_01ff;

  localparam logic [31:0] RESET_OBS_DELAY = 32'h0000_0002;
  localparam logic [31:0] RESET_SCALE = 32'h01ff_01ff;
  localparam logic [31:0] RESET_STEP = 32'h0000_0c0c;
  localparam logic [31:0] RESET_GAIN_INIT_I = 32'h0001_0000;

  state_type   state;
  logic [13:0] address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        command_wait;

  logic        register_space;
  logic [7:0]  register_index;
  logic        register_local;
  logic        register_core;
  logic        register_known;
  logic        window_space;
  logic [2:0]  window_index;
  logic        address_aligned;
  logic        address_core;
  logic        address_known;
  logic [31:0] strobe_mask;
  logic [31:0] local_read_data;
  logic [31:0] core_read_data;

  logic [31:0] irq_enable_word;
  logic [31:0] captures_word;
  logic [31:0] obs_delay_word;
  logic [31:0] scale_word;
  logic [31:0] pshift_word;
  logic [31:0] step_word;
  logic [31:0] gain_init_i_word;
  logic [31:0] gain_init_q_word;
  logic [31:0] delay_init_word;
  logic [31:0] lower_range_word;
  logic [31:0] main_range_word;
  logic [31:0] upper_range_word;

  // address decode
  assign address_aligned = address[1:0] == 2'b00;
  assign register_space = address[13:10] == 4'h0;
  assign register_index = address[9:2];

  always_comb begin
    case (register_index)
      ADDRESS_ID,
      ADDRESS_IRQ_ENABLE,
      ADDRESS_CAPTURES,
      ADDRESS_OBS_DELAY,
      ADDRESS_SCALE,
      ADDRESS_PSHIFT,
      ADDRESS_STEP,
      ADDRESS_GAIN_INIT_I,
      ADDRESS_GAIN_INIT_Q,
      ADDRESS_DELAY_INIT,
      ADDRESS_LOWER_RANGE,
      ADDRESS_MAIN_RANGE,
      ADDRESS_UPPER_RANGE: begin
        register_local = 1'b1;
        register_core = 1'b0;
      end
      ADDRESS_COMMAND,
      ADDRESS_STATUS,
      ADDRESS_EVENTS,
      ADDRESS_DROP_COUNT,
      ADDRESS_CAPTURE_COUNT,
      ADDRESS_ACLR_LOWER,
      ADDRESS_ACLR_UPPER,
      ADDRESS_REDUCE_STATUS,
      ADDRESS_TRACK_GAIN_I,
      ADDRESS_TRACK_GAIN_Q,
      ADDRESS_TRACK_DELAY: begin
        register_local = 1'b0;
        register_core = 1'b1;
      end
      default: begin
        register_local = 1'b0;
        register_core = 1'b0;
      end
    endcase
  end

  assign register_known = register_local || register_core;

  // Windows sit at 0x400 (TWIDDLE), 0x800 (WINDOW) and from 0x1000 in
  // steps of 0x800 (CAP_OBS to SPEC_NOISE).
  always_comb begin
    window_space = 1'b1;
    window_index = 3'd0;
    case (address[13:10])
      4'h1: window_index = 3'd0;
      4'h2: window_index = 3'd1;
      4'h4, 4'h5: window_index = 3'd2;
      4'h6, 4'h7: window_index = 3'd3;
      4'h8, 4'h9: window_index = 3'd4;
      4'ha, 4'hb: window_index = 3'd5;
      4'hc, 4'hd: window_index = 3'd6;
      default: window_space = 1'b0;
    endcase
  end

  assign address_known = address_aligned && ((register_space && register_known) || window_space);
  assign address_core = window_space || register_core;

  // byte strobes
  assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  function automatic logic [31:0] merged(input logic [31:0] old_word, input logic [31:0] new_word,
                                         input logic [31:0] byte_mask, input logic [31:0] field_mask);
    return ((old_word & ~byte_mask) | (new_word & byte_mask)) & field_mask;
  endfunction

  // transaction state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
      s_axil_rdata <= '0;
      command_start <= 1'b0;
      command_abort <= 1'b0;
      command_load_track <= 1'b0;
      events_clear <= '0;
      command_wait <= 1'b0;
      window_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axil_awvalid && s_axil_wvalid) begin
            state <= WRITE_ACCEPT;
            s_axil_awready <= 1'b1;
            s_axil_wready <= 1'b1;
          end else if (s_axil_arvalid) begin
            state <= READ_ACCEPT;
            s_axil_arready <= 1'b1;
          end
        end

        WRITE_ACCEPT: begin
          s_axil_awready <= 1'b0;
          s_axil_wready <= 1'b0;
          if (!address_known) begin
            state <= WRITE_RESPONSE;
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= DECERR;
          end else if (address_core && !core_reset_n) begin
            state <= WRITE_RESPONSE;
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= SLVERR;
          end else if (window_space) begin
            state <= WINDOW;
            window_request <= !window_acknowledge;
          end else if (register_index == ADDRESS_COMMAND) begin
            state <= COMMAND;
            command_start <= write_strobe[0] && write_data[0];
            command_abort <= write_strobe[0] && write_data[1];
            command_load_track <= write_strobe[0] && write_data[2];
            command_wait <= 1'b1;
          end else if (register_index == ADDRESS_EVENTS) begin
            state <= COMMAND;
            events_clear <= write_strobe[0] ? write_data[4:0] : 5'd0;
            command_wait <= 1'b1;
          end else begin
            state <= WRITE_RESPONSE;
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= OKAY;
          end
        end

        READ_ACCEPT: begin
          s_axil_arready <= 1'b0;
          if (!address_known) begin
            state <= READ_RESPONSE;
            s_axil_rvalid <= 1'b1;
            s_axil_rresp <= DECERR;
            s_axil_rdata <= '0;
          end else if (address_core && !core_reset_n) begin
            state <= READ_RESPONSE;
            s_axil_rvalid <= 1'b1;
            s_axil_rresp <= SLVERR;
            s_axil_rdata <= '0;
          end else if (window_space) begin
            state <= WINDOW;
            window_request <= !window_acknowledge;
          end else begin
            state <= READ_RESPONSE;
            s_axil_rvalid <= 1'b1;
            s_axil_rresp <= OKAY;
            s_axil_rdata <= register_core ? core_read_data : local_read_data;
          end
        end

        // The command is held for one reg_clk period, and the response
        // follows one period later, after the core has acted on it.
        COMMAND: begin
          command_start <= 1'b0;
          command_abort <= 1'b0;
          command_load_track <= 1'b0;
          events_clear <= '0;
          command_wait <= 1'b0;
          if (!core_reset_n || !command_wait) begin
            state <= WRITE_RESPONSE;
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= core_reset_n ? OKAY : SLVERR;
          end
        end

        // The request rises once the acknowledge of the previous access has
        // fallen, and falls when the acknowledge answers it.
        WINDOW: begin
          if (!core_reset_n || (window_request && window_acknowledge)) begin
            window_request <= 1'b0;
            if (window_write) begin
              state <= WRITE_RESPONSE;
              s_axil_bvalid <= 1'b1;
              s_axil_bresp <= (core_reset_n && window_granted) ? OKAY : SLVERR;
            end else begin
              state <= READ_RESPONSE;
              s_axil_rvalid <= 1'b1;
              s_axil_rresp <= (core_reset_n && window_granted) ? OKAY : SLVERR;
              s_axil_rdata <= (core_reset_n && window_granted) ? window_read_data : 32'd0;
            end
          end else if (!window_request && !window_acknowledge) begin
            window_request <= 1'b1;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            state <= IDLE;
            s_axil_bvalid <= 1'b0;
          end
        end

        READ_RESPONSE: begin
          if (s_axil_rready) begin
            state <= IDLE;
            s_axil_rvalid <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // transaction address and data, taken while the master holds them valid
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      address <= (s_axil_awvalid && s_axil_wvalid) ? s_axil_awaddr : s_axil_araddr;
      write_data <= s_axil_wdata;
      write_strobe <= (s_axil_awvalid && s_axil_wvalid) ? s_axil_wstrb : 4'd0;
    end
  end

  // window request payload
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_write <= 1'b0;
      window_target <= '0;
      window_address <= '0;
      window_write_data <= '0;
      window_mask <= '0;
    end else if ((state == WRITE_ACCEPT || state == READ_ACCEPT) && window_space) begin
      window_write <= state == WRITE_ACCEPT;
      window_target <= window_index;
      window_address <= {window_index >= 3'd2 && address[10], address[9:2]};
      window_write_data <= write_data;
      window_mask <= write_strobe;
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_enable_word <= '0;
      captures_word <= '0;
      obs_delay_word <= RESET_OBS_DELAY;
      scale_word <= RESET_SCALE;
      pshift_word <= '0;
      step_word <= RESET_STEP;
      gain_init_i_word <= RESET_GAIN_INIT_I;
      gain_init_q_word <= '0;
      delay_init_word <= '0;
      lower_range_word <= '0;
      main_range_word <= '0;
      upper_range_word <= '0;
    end else if (state == WRITE_ACCEPT && address_known && register_space && register_local) begin
      case (register_index)
        ADDRESS_IRQ_ENABLE: irq_enable_word <= merged(irq_enable_word, write_data, strobe_mask, MASK_IRQ_ENABLE);
        ADDRESS_CAPTURES: captures_word <= merged(captures_word, write_data, strobe_mask, MASK_CAPTURES);
        ADDRESS_OBS_DELAY: obs_delay_word <= merged(obs_delay_word, write_data, strobe_mask, MASK_OBS_DELAY);
        ADDRESS_SCALE: scale_word <= merged(scale_word, write_data, strobe_mask, MASK_SCALE);
        ADDRESS_PSHIFT: pshift_word <= merged(pshift_word, write_data, strobe_mask, MASK_PSHIFT);
        ADDRESS_STEP: step_word <= merged(step_word, write_data, strobe_mask, MASK_STEP);
        ADDRESS_GAIN_INIT_I: gain_init_i_word <= merged(gain_init_i_word, write_data, strobe_mask, MASK_GAIN_INIT);
        ADDRESS_GAIN_INIT_Q: gain_init_q_word <= merged(gain_init_q_word, write_data, strobe_mask, MASK_GAIN_INIT);
        ADDRESS_DELAY_INIT: delay_init_word <= merged(delay_init_word, write_data, strobe_mask, MASK_DELAY_INIT);
        ADDRESS_LOWER_RANGE: lower_range_word <= merged(lower_range_word, write_data, strobe_mask, MASK_RANGE);
        ADDRESS_MAIN_RANGE: main_range_word <= merged(main_range_word, write_data, strobe_mask, MASK_RANGE);
        ADDRESS_UPPER_RANGE: upper_range_word <= merged(upper_range_word, write_data, strobe_mask, MASK_RANGE);
        default: begin
        end
      endcase
    end
  end

  assign config_pair_log2 = captures_word[2:0];
  assign config_noise_log2 = captures_word[10:8];
  assign config_obs_delay = obs_delay_word[11:0];
  assign config_scale_pair = scale_word[8:0];
  assign config_scale_noise = scale_word[24:16];
  assign config_pshift_pair = pshift_word[3:0];
  assign config_pshift_noise = pshift_word[11:8];
  assign config_gain_shift = step_word[4:0];
  assign config_delay_shift = step_word[12:8];
  assign config_gain_update = step_word[16];
  assign config_delay_update = step_word[17];
  assign config_gain_init_i = gain_init_i_word[17:0];
  assign config_gain_init_q = gain_init_q_word[17:0];
  assign config_delay_init = delay_init_word[27:0];
  assign config_lower_start = lower_range_word[8:0];
  assign config_lower_length = lower_range_word[25:16];
  assign config_main_start = main_range_word[8:0];
  assign config_main_length = main_range_word[25:16];
  assign config_upper_start = upper_range_word[8:0];
  assign config_upper_length = upper_range_word[25:16];

  // read data
  always_comb begin
    case (register_index)
      ADDRESS_ID: local_read_data = IDENTITY;
      ADDRESS_IRQ_ENABLE: local_read_data = irq_enable_word;
      ADDRESS_CAPTURES: local_read_data = captures_word;
      ADDRESS_OBS_DELAY: local_read_data = obs_delay_word;
      ADDRESS_SCALE: local_read_data = scale_word;
      ADDRESS_PSHIFT: local_read_data = pshift_word;
      ADDRESS_STEP: local_read_data = step_word;
      ADDRESS_GAIN_INIT_I: local_read_data = gain_init_i_word;
      ADDRESS_GAIN_INIT_Q: local_read_data = gain_init_q_word;
      ADDRESS_DELAY_INIT: local_read_data = delay_init_word;
      ADDRESS_LOWER_RANGE: local_read_data = lower_range_word;
      ADDRESS_MAIN_RANGE: local_read_data = main_range_word;
      ADDRESS_UPPER_RANGE: local_read_data = upper_range_word;
      default: local_read_data = '0;
    endcase
  end

  always_comb begin
    case (register_index)
      ADDRESS_STATUS: core_read_data = {29'd0, status_armed, status_processing, status_busy};
      ADDRESS_EVENTS: core_read_data = {27'd0, events_level};
      ADDRESS_DROP_COUNT: core_read_data = {16'd0, drop_count_level};
      ADDRESS_CAPTURE_COUNT: core_read_data = {16'd0, noise_count_level, pair_count_level};
      ADDRESS_ACLR_LOWER: core_read_data = 32'(signed'(aclr_lower_level));
      ADDRESS_ACLR_UPPER: core_read_data = 32'(signed'(aclr_upper_level));
      ADDRESS_REDUCE_STATUS: core_read_data = reduce_status_level;
      ADDRESS_TRACK_GAIN_I: core_read_data = 32'(signed'(track_gain_i_level));
      ADDRESS_TRACK_GAIN_Q: core_read_data = 32'(signed'(track_gain_q_level));
      ADDRESS_TRACK_DELAY: core_read_data = 32'(signed'(track_delay_level));
      default: core_read_data = '0;
    endcase
  end

  // phase toggle for the core
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      register_toggle <= 1'b0;
    end else begin
      register_toggle <= !register_toggle;
    end
  end

  // interrupt
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_irq <= 1'b0;
    end else begin
      done_irq <= |(events_level & irq_enable_word[4:0]);
    end
  end

endmodule
