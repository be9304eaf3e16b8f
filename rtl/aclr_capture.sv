// Capture registers the sample and TDD ports, counts the valid samples of each
// stream from the core reset and reports trigger edges to the sequencer. Once
// a trigger is taken we write 512 words per stream through port 0, pairing the
// observation with the reference by count. A window slot on a buffer is
// announced a cycle ahead, and a sample due in that cycle waits in a
// two-entry skid buffer.
module aclr_capture (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        stream_clk,
  input  logic        stream_reset_n,

  // sample and TDD ports
  input  logic        obs_valid,
  input  logic [13:0] obs_i,
  input  logic [13:0] obs_q,
  input  logic        ref_valid,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  input  logic        tdd_trigger,
  input  logic        tdd_idle,

  // sequencer
  input  logic        measurement_start,
  input  logic        capture_start,
  input  logic        capture_noise,
  input  logic [11:0] obs_delay,
  output logic        trigger,
  output logic        trigger_idle,
  output logic        done,

  // window slot in the next cycle
  input  logic        cap_obs_slot_notice,
  input  logic        cap_ref_slot_notice,

  // port 0 write requests
  output logic        cap_obs_p0_en,
  output logic        cap_obs_p0_we,
  output logic [8:0]  cap_obs_p0_addr,
  output logic [31:0] cap_obs_p0_wdata,
  output logic        cap_ref_p0_en,
  output logic        cap_ref_p0_we,
  output logic [8:0]  cap_ref_p0_addr,
  output logic [31:0] cap_ref_p0_wdata
);

  localparam int OBS = 0;
  localparam int REF = 1;

  logic        obs_valid_port;
  logic [13:0] obs_i_port;
  logic [13:0] obs_q_port;
  logic        ref_valid_port;
  logic [15:0] ref_i_port;
  logic [15:0] ref_q_port;
  logic        trigger_port;
  logic        trigger_previous;
  logic        idle_port;

  logic [15:0] obs_count;
  logic [15:0] ref_count;

  logic        running;
  logic        noise_held;
  logic        capturing;
  logic        noise;
  logic [9:0]  obs_taken;
  logic [9:0]  ref_taken;
  logic [15:0] obs_target;
  logic [15:0] target_now;
  logic [15:0] obs_lead;
  logic [11:0] delay_used;
  logic        obs_first;
  logic        obs_take;
  logic        ref_take;
  logic        streams_complete;
  logic        drained;

  logic [1:0]  incoming_valid;
  logic [8:0]  incoming_address [2];
  logic [31:0] incoming_data [2];
  logic [1:0]  slot_notice;
  logic [1:0]  skid_count [2];
  logic [8:0]  skid_address [2][2];
  logic [31:0] skid_data [2][2];
  logic [1:0]  request_valid;
  logic [8:0]  request_address [2];
  logic [31:0] request_data [2];

  // port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      trigger_port <= 1'b0;
      idle_port <= 1'b0;
    end else begin
      trigger_port <= tdd_trigger;
      idle_port <= tdd_idle;
    end
  end

  always_ff @(posedge stream_clk) begin
    obs_i_port <= obs_i;
    obs_q_port <= obs_q;
    ref_i_port <= ref_i;
    ref_q_port <= ref_q;
  end

  // trigger edge
  // The previous sample is forced high at START, so a trigger held high
  // across START does not count as an edge.
  always_ff @(posedge clk) begin
    if (!reset_n || measurement_start) begin
      trigger_previous <= 1'b1;
    end else begin
      trigger_previous <= trigger_port;
    end
  end

  assign trigger = trigger_port & ~trigger_previous;
  assign trigger_idle = idle_port;

  // sample counts
  // The stream ports and the counts run on the free clock from the core
  // reset, so that a count names the same sample in every measurement,
  // whatever edge START or ABORT acts on.
  always_ff @(posedge stream_clk) begin
    if (!stream_reset_n) begin
      obs_valid_port <= 1'b0;
      ref_valid_port <= 1'b0;
      obs_count <= '0;
      ref_count <= '0;
    end else begin
      obs_valid_port <= obs_valid;
      ref_valid_port <= ref_valid;
      if (obs_valid_port) begin
        obs_count <= obs_count + 16'd1;
      end
      if (ref_valid_port) begin
        ref_count <= ref_count + 16'd1;
      end
    end
  end

  // sample selection
  assign capturing = capture_start | running;
  assign noise = capture_start ? capture_noise : noise_held;
  assign delay_used = obs_delay < 12'd2 ? 12'd2 : obs_delay;
  assign target_now = ref_count + 16'(delay_used);
  assign obs_lead = obs_count - (running ? obs_target : target_now);
  assign obs_first = noise || !obs_lead[15];
  assign ref_take = capturing && !noise && ref_valid_port && !ref_taken[9];
  assign obs_take = capturing && obs_valid_port && !obs_taken[9] && (obs_taken != 10'd0 || obs_first);
  assign streams_complete = obs_taken[9] && (noise_held || ref_taken[9]);
  assign drained = request_valid == 2'b00 && skid_count[OBS] == 2'd0 && skid_count[REF] == 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n || measurement_start || done) begin
      running <= 1'b0;
      noise_held <= 1'b0;
      obs_taken <= '0;
      ref_taken <= '0;
    end else begin
      if (capture_start) begin
        running <= 1'b1;
        noise_held <= capture_noise;
      end
      if (obs_take) begin
        obs_taken <= obs_taken + 10'd1;
      end
      if (ref_take) begin
        ref_taken <= ref_taken + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_start) begin
      obs_target <= target_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || measurement_start || done) begin
      done <= 1'b0;
    end else begin
      done <= running && streams_complete && drained;
    end
  end

  // buffer words
  assign incoming_valid[OBS] = obs_take;
  assign incoming_address[OBS] = obs_taken[8:0];
  assign incoming_data[OBS] = {obs_i_port, 2'b00, obs_q_port, 2'b00};
  assign incoming_valid[REF] = ref_take;
  assign incoming_address[REF] = ref_taken[8:0];
  assign incoming_data[REF] = {ref_i_port, ref_q_port};
  assign slot_notice[OBS] = cap_obs_slot_notice;
  assign slot_notice[REF] = cap_ref_slot_notice;

  // skid buffers and write requests
  // In a cycle announced as a window slot the request register stays empty
  // and the sample is queued. Otherwise the oldest queued sample goes first.
  for (genvar s = 0; s < 2; s++) begin : g_stream
    always_ff @(posedge clk) begin
      if (!reset_n || measurement_start) begin
        skid_count[s] <= '0;
        request_valid[s] <= 1'b0;
      end else if (slot_notice[s]) begin
        request_valid[s] <= 1'b0;
        if (incoming_valid[s]) begin
          skid_count[s] <= skid_count[s] + 2'd1;
        end
      end else if (skid_count[s] != 2'd0) begin
        request_valid[s] <= 1'b1;
        if (!incoming_valid[s]) begin
          skid_count[s] <= skid_count[s] - 2'd1;
        end
      end else begin
        request_valid[s] <= incoming_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      if (slot_notice[s]) begin
        if (incoming_valid[s] && skid_count[s] == 2'd0) begin
          skid_address[s][0] <= incoming_address[s];
          skid_data[s][0] <= incoming_data[s];
        end
        if (incoming_valid[s] && skid_count[s] == 2'd1) begin
          skid_address[s][1] <= incoming_address[s];
          skid_data[s][1] <= incoming_data[s];
        end
      end else if (skid_count[s] != 2'd0) begin
        request_address[s] <= skid_address[s][0];
        request_data[s] <= skid_data[s][0];
        if (skid_count[s] == 2'd2) begin
          skid_address[s][0] <= skid_address[s][1];
          skid_data[s][0] <= skid_data[s][1];
        end
        if (incoming_valid[s] && skid_count[s] == 2'd1) begin
          skid_address[s][0] <= incoming_address[s];
          skid_data[s][0] <= incoming_data[s];
        end
        if (incoming_valid[s] && skid_count[s] == 2'd2) begin
          skid_address[s][1] <= incoming_address[s];
          skid_data[s][1] <= incoming_data[s];
        end
      end else begin
        request_address[s] <= incoming_address[s];
        request_data[s] <= incoming_data[s];
      end
    end
  end

  assign cap_obs_p0_en = request_valid[OBS];
  assign cap_obs_p0_we = request_valid[OBS];
  assign cap_obs_p0_addr = request_valid[OBS] ? request_address[OBS] : 9'd0;
  assign cap_obs_p0_wdata = request_valid[OBS] ? request_data[OBS] : 32'd0;
  assign cap_ref_p0_en = request_valid[REF];
  assign cap_ref_p0_we = request_valid[REF];
  assign cap_ref_p0_addr = request_valid[REF] ? request_address[REF] : 9'd0;
  assign cap_ref_p0_wdata = request_valid[REF] ? request_data[REF] : 32'd0;

endmodule
