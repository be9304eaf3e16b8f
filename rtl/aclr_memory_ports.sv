// Registered request muxes for the seven SRAM wrappers, and the routing of
// their read data back to the units. Units never share a port in the same
// cycle, so each port is an AND-OR of the requests of the units allowed on
// it, masked by the sequencer's active flags. The window slot has port 0 to
// itself, because capture keeps that cycle free.
module aclr_memory_ports (
  input  logic        clk,
  input  logic        reset_n,

  // active flags
  input  logic        capture_active,
  input  logic        align_read_active,
  input  logic        align_write_active,
  input  logic        transform_active,
  input  logic        accumulate_active,
  input  logic        reduce_active,
  input  logic [1:0]  spectrum_select,

  // window slot
  input  logic [6:0]  slot_enable,
  input  logic        slot_write,
  input  logic [3:0]  slot_mask,
  input  logic [8:0]  slot_address,
  input  logic [31:0] slot_write_data,
  output logic [31:0] slot_read_data,

  // capture
  input  logic        capture_cap_obs_p0_en,
  input  logic        capture_cap_obs_p0_we,
  input  logic [8:0]  capture_cap_obs_p0_addr,
  input  logic [31:0] capture_cap_obs_p0_wdata,
  input  logic        capture_cap_ref_p0_en,
  input  logic        capture_cap_ref_p0_we,
  input  logic [8:0]  capture_cap_ref_p0_addr,
  input  logic [31:0] capture_cap_ref_p0_wdata,

  // align
  input  logic        align_cap_obs_p1_en,
  input  logic [8:0]  align_cap_obs_p1_addr,
  input  logic        align_cap_ref_p1_en,
  input  logic [8:0]  align_cap_ref_p1_addr,
  input  logic        align_window_p1_en,
  input  logic [7:0]  align_window_p1_addr,
  input  logic        align_cap_obs_p0_en,
  input  logic        align_cap_obs_p0_we,
  input  logic [8:0]  align_cap_obs_p0_addr,
  input  logic [31:0] align_cap_obs_p0_wdata,
  input  logic        align_cap_ref_p0_en,
  input  logic        align_cap_ref_p0_we,
  input  logic [8:0]  align_cap_ref_p0_addr,
  input  logic [31:0] align_cap_ref_p0_wdata,

  // transform
  input  logic        transform_buffer_select,
  input  logic        transform_buffer_p1_en,
  input  logic [8:0]  transform_buffer_p1_addr,
  input  logic        transform_buffer_p0_en,
  input  logic        transform_buffer_p0_we,
  input  logic [8:0]  transform_buffer_p0_addr,
  input  logic [31:0] transform_buffer_p0_wdata,
  input  logic        transform_twiddle_p1_en,
  input  logic [7:0]  transform_twiddle_p1_addr,
  output logic [31:0] transform_buffer_p1_rdata,

  // accumulate
  input  logic        accumulate_clear_all,
  input  logic        accumulate_spectrum_p1_en,
  input  logic [8:0]  accumulate_spectrum_p1_addr,
  input  logic        accumulate_spectrum_p0_en,
  input  logic        accumulate_spectrum_p0_we,
  input  logic [8:0]  accumulate_spectrum_p0_addr,
  input  logic [31:0] accumulate_spectrum_p0_wdata,
  output logic [31:0] accumulate_spectrum_p1_rdata,

  // reduce
  input  logic        reduce_spectra_p1_en,
  input  logic [8:0]  reduce_spectra_p1_addr,

  // SRAM wrapper pins, in memory order
  // TWIDDLE, WINDOW, CAP_OBS, CAP_REF, SPEC_RES, SPEC_REF, SPEC_NOISE
  output logic [6:0]  port0_enable,
  output logic [6:0]  port0_write,
  output logic [3:0]  port0_mask [7],
  output logic [8:0]  port0_address [7],
  output logic [31:0] port0_write_data [7],
  input  logic [31:0] port0_read_data [7],
  output logic [6:0]  port1_enable,
  output logic [8:0]  port1_address [7],
  input  logic [31:0] port1_read_data [7]
);

  localparam int TWIDDLE = 0;
  localparam int WINDOW = 1;
  localparam int CAP_OBS = 2;
  localparam int CAP_REF = 3;
  localparam int SPEC_RES = 4;
  localparam int SPEC_REF = 5;
  localparam int SPEC_NOISE = 6;

  logic        capture_obs;
  logic        capture_ref;
  logic        align_obs_write;
  logic        align_ref_write;
  logic        align_obs_read;
  logic        align_ref_read;
  logic        align_window_read;
  logic        transform_obs_write;
  logic        transform_ref_write;
  logic        transform_obs_read;
  logic        transform_ref_read;
  logic        transform_twiddle_read;
  logic [2:0]  accumulate_target;
  logic [2:0]  accumulate_write;
  logic [2:0]  accumulate_read;
  logic        reduce_read;

  logic [6:0]  request0_enable;
  logic [6:0]  request0_write;
  logic [3:0]  request0_mask [7];
  logic [8:0]  request0_address [7];
  logic [31:0] request0_write_data [7];
  logic [6:0]  request1_enable;
  logic [8:0]  request1_address [7];

  logic [6:0]  slot_macro;
  logic [6:0]  slot_face;
  logic [6:0]  slot_data;

  // masked requests
  assign capture_obs = capture_active && capture_cap_obs_p0_en;
  assign capture_ref = capture_active && capture_cap_ref_p0_en;
  assign align_obs_write = align_write_active && align_cap_obs_p0_en;
  assign align_ref_write = align_write_active && align_cap_ref_p0_en;
  assign align_obs_read = align_read_active && align_cap_obs_p1_en;
  assign align_ref_read = align_read_active && align_cap_ref_p1_en;
  assign align_window_read = align_read_active && align_window_p1_en;
  assign transform_obs_write = transform_active && transform_buffer_p0_en && !transform_buffer_select;
  assign transform_ref_write = transform_active && transform_buffer_p0_en && transform_buffer_select;
  assign transform_obs_read = transform_active && transform_buffer_p1_en && !transform_buffer_select;
  assign transform_ref_read = transform_active && transform_buffer_p1_en && transform_buffer_select;
  assign transform_twiddle_read = transform_active && transform_twiddle_p1_en;
  assign reduce_read = reduce_active && reduce_spectra_p1_en;

  // accumulate spectra, all three while clearing
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      accumulate_target[s] = accumulate_clear_all || spectrum_select == 2'(s);
      accumulate_write[s] = accumulate_active && accumulate_spectrum_p0_en && accumulate_target[s];
      accumulate_read[s] = accumulate_active && accumulate_spectrum_p1_en && spectrum_select == 2'(s);
    end
  end

  // port 0 requests
  always_comb begin
    for (int m = 0; m < 7; m++) begin
      request0_enable[m] = slot_enable[m];
      request0_write[m] = slot_enable[m] && slot_write;
      request0_mask[m] = slot_enable[m] ? slot_mask : 4'b1111;
      request0_address[m] = slot_enable[m] ? slot_address : 9'd0;
      request0_write_data[m] = slot_enable[m] ? slot_write_data : 32'd0;
    end

    request0_enable[CAP_OBS] = slot_enable[CAP_OBS] || capture_obs || align_obs_write || transform_obs_write;
    request0_write[CAP_OBS] = (slot_enable[CAP_OBS] && slot_write)
                            || (capture_obs && capture_cap_obs_p0_we)
                            || (align_obs_write && align_cap_obs_p0_we)
                            || (transform_obs_write && transform_buffer_p0_we);
    request0_address[CAP_OBS] = (slot_enable[CAP_OBS] ? slot_address : 9'd0)
                              | (capture_obs ? capture_cap_obs_p0_addr : 9'd0)
                              | (align_obs_write ? align_cap_obs_p0_addr : 9'd0)
                              | (transform_obs_write ? transform_buffer_p0_addr : 9'd0);
    request0_write_data[CAP_OBS] = (slot_enable[CAP_OBS] ? slot_write_data : 32'd0)
                                 | (capture_obs ? capture_cap_obs_p0_wdata : 32'd0)
                                 | (align_obs_write ? align_cap_obs_p0_wdata : 32'd0)
                                 | (transform_obs_write ? transform_buffer_p0_wdata : 32'd0);

    request0_enable[CAP_REF] = slot_enable[CAP_REF] || capture_ref || align_ref_write || transform_ref_write;
    request0_write[CAP_REF] = (slot_enable[CAP_REF] && slot_write)
                            || (capture_ref && capture_cap_ref_p0_we)
                            || (align_ref_write && align_cap_ref_p0_we)
                            || (transform_ref_write && transform_buffer_p0_we);
    request0_address[CAP_REF] = (slot_enable[CAP_REF] ? slot_address : 9'd0)
                              | (capture_ref ? capture_cap_ref_p0_addr : 9'd0)
                              | (align_ref_write ? align_cap_ref_p0_addr : 9'd0)
                              | (transform_ref_write ? transform_buffer_p0_addr : 9'd0);
    request0_write_data[CAP_REF] = (slot_enable[CAP_REF] ? slot_write_data : 32'd0)
                                 | (capture_ref ? capture_cap_ref_p0_wdata : 32'd0)
                                 | (align_ref_write ? align_cap_ref_p0_wdata : 32'd0)
                                 | (transform_ref_write ? transform_buffer_p0_wdata : 32'd0);

    for (int s = 0; s < 3; s++) begin
      request0_enable[SPEC_RES + s] = slot_enable[SPEC_RES + s] || accumulate_write[s];
      request0_write[SPEC_RES + s] = (slot_enable[SPEC_RES + s] && slot_write)
                                   || (accumulate_write[s] && accumulate_spectrum_p0_we);
      request0_address[SPEC_RES + s] = (slot_enable[SPEC_RES + s] ? slot_address : 9'd0)
                                     | (accumulate_write[s] ? accumulate_spectrum_p0_addr : 9'd0);
      request0_write_data[SPEC_RES + s] = (slot_enable[SPEC_RES + s] ? slot_write_data : 32'd0)
                                        | (accumulate_write[s] ? accumulate_spectrum_p0_wdata : 32'd0);
    end
  end

  // port 1 requests
  always_comb begin
    request1_enable[TWIDDLE] = transform_twiddle_read;
    request1_address[TWIDDLE] = transform_twiddle_read ? {1'b0, transform_twiddle_p1_addr} : 9'd0;

    request1_enable[WINDOW] = align_window_read;
    request1_address[WINDOW] = align_window_read ? {1'b0, align_window_p1_addr} : 9'd0;

    request1_enable[CAP_OBS] = align_obs_read || transform_obs_read;
    request1_address[CAP_OBS] = (align_obs_read ? align_cap_obs_p1_addr : 9'd0)
                              | (transform_obs_read ? transform_buffer_p1_addr : 9'd0);

    request1_enable[CAP_REF] = align_ref_read || transform_ref_read;
    request1_address[CAP_REF] = (align_ref_read ? align_cap_ref_p1_addr : 9'd0)
                              | (transform_ref_read ? transform_buffer_p1_addr : 9'd0);

    for (int s = 0; s < 3; s++) begin
      request1_enable[SPEC_RES + s] = accumulate_read[s] || reduce_read;
      request1_address[SPEC_RES + s] = (accumulate_read[s] ? accumulate_spectrum_p1_addr : 9'd0)
                                     | (reduce_read ? reduce_spectra_p1_addr : 9'd0);
    end
  end

  // pin registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port0_enable <= '0;
      port0_write <= '0;
      port1_enable <= '0;
    end else begin
      port0_enable <= request0_enable;
      port0_write <= request0_write;
      port1_enable <= request1_enable;
    end
  end

  always_ff @(posedge clk) begin
    port0_mask <= request0_mask;
    port0_address <= request0_address;
    port0_write_data <= request0_write_data;
    port1_address <= request1_address;
  end

  // read data
  // The slot's memory follows its read through the pin, macro and face
  // stages, three cycles in all.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_macro <= '0;
      slot_face <= '0;
      slot_data <= '0;
    end else begin
      slot_macro <= slot_enable;
      slot_face <= slot_macro;
      slot_data <= slot_face;
    end
  end

  always_comb begin
    slot_read_data = '0;
    for (int m = 0; m < 7; m++) begin
      slot_read_data = slot_read_data | (slot_data[m] ? port0_read_data[m] : 32'd0);
    end
  end

  assign transform_buffer_p1_rdata = transform_buffer_select ? port1_read_data[CAP_REF] : port1_read_data[CAP_OBS];

  always_comb begin
    case (spectrum_select)
      2'd1: accumulate_spectrum_p1_rdata = port1_read_data[SPEC_REF];
      2'd2: accumulate_spectrum_p1_rdata = port1_read_data[SPEC_NOISE];
      default: accumulate_spectrum_p1_rdata = port1_read_data[SPEC_RES];
    endcase
  end

  // port ownership checks
  // Each capture buffer's port 0 has one owner a cycle, and no macro sees a
  // read and a write of one word in one cycle.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert ($onehot0({slot_enable[CAP_OBS], capture_obs, align_obs_write, transform_obs_write}))
        else $error("CAP_OBS port 0 has more than one owner");
      assert ($onehot0({slot_enable[CAP_REF], capture_ref, align_ref_write, transform_ref_write}))
        else $error("CAP_REF port 0 has more than one owner");
      for (int m = 0; m < 7; m++) begin
        assert (!(port0_enable[m] && port0_write[m] && port1_enable[m] && port0_address[m] == port1_address[m]))
          else $error("memory %0d: read and write of word %0d in one cycle", m, port0_address[m]);
      end
    end
  end

endmodule
