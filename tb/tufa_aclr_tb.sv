// Self-checking top-level testbench of tufa_aclr; +test=NAME selects a run.
`timescale 1ns/1ps

module tufa_aclr_tb;

  // register map
  localparam logic [13:0] ADDR_ID            = 14'h000;
  localparam logic [13:0] ADDR_COMMAND       = 14'h004;
  localparam logic [13:0] ADDR_STATUS        = 14'h008;
  localparam logic [13:0] ADDR_EVENTS        = 14'h00C;
  localparam logic [13:0] ADDR_IRQ_ENABLE    = 14'h010;
  localparam logic [13:0] ADDR_DROP_COUNT    = 14'h014;
  localparam logic [13:0] ADDR_CAPTURE_COUNT = 14'h018;
  localparam logic [13:0] ADDR_CAPTURES      = 14'h020;
  localparam logic [13:0] ADDR_OBS_DELAY     = 14'h024;
  localparam logic [13:0] ADDR_SCALE         = 14'h028;
  localparam logic [13:0] ADDR_PSHIFT        = 14'h02C;
  localparam logic [13:0] ADDR_STEP          = 14'h030;
  localparam logic [13:0] ADDR_GAIN_INIT_I   = 14'h034;
  localparam logic [13:0] ADDR_GAIN_INIT_Q   = 14'h038;
  localparam logic [13:0] ADDR_DELAY_INIT    = 14'h03C;
  localparam logic [13:0] ADDR_LOWER_RANGE   = 14'h040;
  localparam logic [13:0] ADDR_MAIN_RANGE    = 14'h044;
  localparam logic [13:0] ADDR_UPPER_RANGE   = 14'h048;
  localparam logic [13:0] ADDR_ACLR_LOWER    = 14'h050;
  localparam logic [13:0] ADDR_ACLR_UPPER    = 14'h054;
  localparam logic [13:0] ADDR_REDUCE_STATUS = 14'h058;
  localparam logic [13:0] ADDR_TRACK_GAIN_I  = 14'h060;
  localparam logic [13:0] ADDR_TRACK_GAIN_Q  = 14'h064;
  localparam logic [13:0] ADDR_TRACK_DELAY   = 14'h068;
  localparam logic [13:0] BASE_TWIDDLE       = 14'h0400;
  localparam logic [13:0] BASE_WINDOW        = 14'h0800;
  localparam logic [13:0] BASE_CAP_OBS       = 14'h1000;
  localparam logic [13:0] BASE_CAP_REF       = 14'h1800;
  localparam logic [13:0] BASE_SPEC_RES      = 14'h2000;
  localparam logic [13:0] BASE_SPEC_REF      = 14'h2800;
  localparam logic [13:0] BASE_SPEC_NOISE    = 14'h3000;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [31:0] COMMAND_START      = 32'h1;
  localparam logic [31:0] COMMAND_ABORT      = 32'h2;
  localparam logic [31:0] COMMAND_LOAD_TRACK = 32'h4;

  localparam logic [31:0] EVENT_DONE         = 32'h01;
  localparam logic [31:0] EVENT_OVERRUN      = 32'h02;
  localparam logic [31:0] EVENT_SATURATION   = 32'h04;
  localparam logic [31:0] EVENT_OVERFLOW     = 32'h08;
  localparam logic [31:0] EVENT_CAPTURE_DONE = 32'h10;

  localparam logic [31:0] STATUS_BUSY       = 32'h1;
  localparam logic [31:0] STATUS_PROCESSING = 32'h2;
  localparam logic [31:0] STATUS_ARMED      = 32'h4;

  localparam logic [31:0] ID_VALUE = 32'h4143_4C52;
  localparam logic [31:0] GAIN_ONE = 32'h0001_0000;

  localparam int  STREAM_DEPTH       = 131072;
  localparam int  CONFIG_REGISTERS   = 12;
  localparam int  RESET_MINIMUM      = 16;
  localparam int  PAIR_LIMIT         = 12500;
  localparam int  NOISE_LIMIT        = 7000;
  localparam int  ABORT_WINDOW_FIRST = 20;
  localparam int  ABORT_WINDOW_LAST  = 10;
  localparam int  ABORT_IN_TRANSFORM [4] = '{2400, 5501, 7202, 10503};
  localparam int  ABORT_IN_ALIGN [2]     = '{1000, 1600};
  localparam int  RESET_QUIET        = 8;

  typedef struct {
    bit          write;
    logic [13:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [1:0]  resp;
    logic [31:0] rdata;
    longint      accept_edge;
    longint      response_edge;
    bit          aborted;
  } access_t;

  typedef enum int {
    OUTCOME_NORMAL,
    OUTCOME_REFUSED,
    OUTCOME_IN_FLIGHT,
    OUTCOME_EITHER
  } outcome_t;

  // ports
  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        obs_valid = 1'b0;
  logic [13:0] obs_i = '0;
  logic [13:0] obs_q = '0;
  logic        ref_valid = 1'b0;
  logic [15:0] ref_i = '0;
  logic [15:0] ref_q = '0;
  logic        tdd_trigger = 1'b0;
  logic        tdd_idle = 1'b0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [13:0] s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [13:0] s_axil_araddr = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        done_irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  tufa_aclr dut (
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .obs_valid      (obs_valid),
    .obs_i          (obs_i),
    .obs_q          (obs_q),
    .ref_valid      (ref_valid),
    .ref_i          (ref_i),
    .ref_q          (ref_q),
    .tdd_trigger    (tdd_trigger),
    .tdd_idle       (tdd_idle),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .done_irq       (done_irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Reporting

  int     error_count = 0;
  string  first_error = "";
  string  section = "setup";
  longint core_cycle = 0;
  longint reg_edge = 0;

  string failure_queue [$];

  function automatic void fail(input string message);
    failure_queue.push_back({section, ": ", message});
  endfunction

  function automatic void report_failures();
    while (failure_queue.size() > 0) begin
      if (error_count == 0) first_error = failure_queue[0];
      error_count++;
      if (error_count <= 40) $display("ERROR cycle %0d: %s", core_cycle, failure_queue[0]);
      void'(failure_queue.pop_front());
    end
  endfunction

  always @(negedge core_clk) report_failures();

  function automatic void finish_run();
    report_failures();
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers: own generators, so a run repeats from its +seed alone

  logic [31:0] random_state = 32'h2545_f491;
  logic [31:0] garbage_state = 32'h9e37_79b9;

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(next_random() % span);
  endfunction

  function automatic logic [31:0] next_garbage();
    garbage_state = garbage_state ^ (garbage_state << 13);
    garbage_state = garbage_state ^ (garbage_state >> 17);
    garbage_state = garbage_state ^ (garbage_state << 5);
    return garbage_state;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks: reg_clk toggles on every core_clk rising edge, so its rising edges
  // sit on core_clk rising edges. Both change in one statement.

  real period_ns = 10.85;
  bit  core_reset_seen [0:1023];
  bit  reg_reset_seen [0:1023];
  longint reg_edge_core_cycle [0:1023];

  initial begin : clocks
    for (int i = 0; i < 1024; i++) begin
      core_reset_seen[i] = 1'b1;
      reg_reset_seen[i] = 1'b1;
      reg_edge_core_cycle[i] = 0;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_cycle = core_cycle + 1;
      if (!reg_clk) begin
        reg_edge = reg_edge + 1;
        core_reset_seen[int'(reg_edge % 1024)] = !core_rst_n;
        reg_reset_seen[int'(reg_edge % 1024)] = !reg_rst_n;
        reg_edge_core_cycle[int'(reg_edge % 1024)] = core_cycle;
      end
      {core_clk, reg_clk} = {1'b1, ~reg_clk};
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  function automatic bit core_reset_at(input longint edge_index);
    if (edge_index < 1) return 1'b1;
    return core_reset_seen[int'(edge_index % 1024)];
  endfunction

  function automatic bit reg_reset_at(input longint edge_index);
    if (edge_index < 1) return 1'b1;
    return reg_reset_seen[int'(edge_index % 1024)];
  endfunction

  function automatic longint edge_cycle(input longint edge_index);
    return reg_edge_core_cycle[int'(edge_index % 1024)];
  endfunction

  // ---------------------------------------------------------------------------
  // Timing points. Every input changes at a core_clk falling edge. A drive
  // point is a falling edge just after a reg_clk rising edge, a sample point
  // the falling edge half a core cycle before the next reg_clk rising edge.

  realtime last_drive_time = -1.0;

  task automatic to_drive();
    do @(negedge core_clk); while (reg_clk !== 1'b1);
    last_drive_time = $realtime;
  endtask

  task automatic to_sample();
    do @(negedge core_clk); while (reg_clk !== 1'b0);
  endtask

  task automatic align_drive();
    if ($realtime != last_drive_time) to_drive();
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic reg_wait(input int cycles);
    align_drive();
    repeat (cycles) to_drive();
  endtask

  task automatic wait_until_cycle(input longint cycle);
    while (core_cycle < cycle) @(negedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Sample streams and trigger

  logic [31:0] obs_memory [0:STREAM_DEPTH-1];
  logic [31:0] ref_memory [0:STREAM_DEPTH-1];
  int          obs_length = 0;
  int          ref_length = 0;
  bit          use_case_streams = 1'b0;
  logic [31:0] stream_salt = 32'h0;

  bit     streams_on = 1'b0;
  int     obs_count = 0;
  int     ref_count = 0;
  int     obs_stall = -1;
  int     ref_stall = -1;
  int     obs_pattern = 0;
  int     ref_pattern = 0;
  bit     auto_trigger_pending = 1'b0;
  bit     auto_trigger_idle = 1'b0;
  int     auto_trigger_count = 0;
  longint trigger_edge = -100;
  longint trigger_drop_at = 0;
  int     triggers_fired = 0;

  // The core counts the valid samples of each stream from its reset, and
  // START does not clear the counts. The totals follow those counts: the
  // streams are silent while the core reset or its release may be in the
  // synchronizer, and START finds both totals equal (see equalize_streams),
  // so the bench's own sample indices pair as the core's counts do.
  int     obs_total = 0;
  int     ref_total = 0;
  longint core_reset_drive = -1000;
  int     obs_fill = 0;
  int     ref_fill = 0;
  int     obs_skip = 0;
  int     ref_skip = 0;
  bit     auto_trigger_by_total = 1'b0;
  int     trigger_ref_first = -1;
  int     trigger_obs_beside = -1;

  // Synthetic streams, periodic in 512 samples and indexed by the totals.
  bit          synthetic_streams = 1'b0;
  bit          synthetic_quiet = 1'b0;
  logic [31:0] synthetic_ref_table [0:511];
  logic [27:0] synthetic_obs_table [0:511];

  function automatic logic [31:0] synthetic_ref(input int total);
    return synthetic_ref_table[total % 512];
  endfunction

  function automatic logic [27:0] synthetic_obs(input int total);
    if (synthetic_quiet) return '0;
    return synthetic_obs_table[total % 512];
  endfunction

  function automatic logic [27:0] obs_sample(input int count);
    logic [31:0] word;
    if (use_case_streams) begin
      if (count < obs_length) return obs_memory[count][27:0];
      return '0;
    end
    word = mix(stream_salt + 32'(2 * count + 1));
    return word[27:0];
  endfunction

  function automatic logic [31:0] ref_sample(input int count);
    if (use_case_streams) begin
      if (count < ref_length) return ref_memory[count];
      return '0;
    end
    return mix(stream_salt + 32'(2 * count));
  endfunction

  function automatic logic [31:0] obs_word(input int count);
    logic [27:0] sample;
    sample = obs_sample(count);
    return {sample[27:14], 2'b00, sample[13:0], 2'b00};
  endfunction

  function automatic void drive_streams();
    bit obs_held;
    bit ref_held;
    bit silent;
    bit skipping;
    bit trigger_before;
    int reached;
    int obs_driven;
    logic [31:0] garbage;

    // the core reset and its release
    if (!core_rst_n) begin
      core_reset_drive = core_cycle;
      obs_total = 0;
      ref_total = 0;
    end
    silent = core_cycle < core_reset_drive + RESET_QUIET;

    // observation
    skipping = streams_on && !silent && obs_skip > 0;
    if (skipping) obs_skip--;
    obs_held = silent || skipping || (obs_stall >= 0 && obs_count >= obs_stall);
    garbage = next_garbage();
    obs_driven = -1;
    if (streams_on && !obs_held && obs_pattern != 2) begin
      obs_valid = 1'b1;
      {obs_i, obs_q} = synthetic_streams ? synthetic_obs(obs_total) : obs_sample(obs_count);
      obs_driven = obs_total;
      obs_count++;
      obs_total++;
    end else if (!streams_on && !silent && obs_fill > 0 && core_cycle % 2 == 0) begin
      obs_valid = 1'b1;
      {obs_i, obs_q} = garbage[27:0];
      obs_driven = obs_total;
      obs_fill--;
      obs_total++;
    end else begin
      obs_valid = 1'b0;
      {obs_i, obs_q} = garbage[27:0];
    end
    if (streams_on && !obs_held) obs_pattern = (obs_pattern + 1) % 3;

    // reference
    skipping = streams_on && !silent && ref_skip > 0;
    if (skipping) ref_skip--;
    ref_held = silent || skipping || (ref_stall >= 0 && ref_count >= ref_stall);
    garbage = next_garbage();
    if (streams_on && !ref_held && ref_pattern != 2) begin
      ref_valid = 1'b1;
      {ref_i, ref_q} = synthetic_streams ? synthetic_ref(ref_total) : ref_sample(ref_count);
      ref_count++;
      ref_total++;
    end else if (!streams_on && !silent && ref_fill > 0 && core_cycle % 2 == 0) begin
      ref_valid = 1'b1;
      {ref_i, ref_q} = garbage;
      ref_fill--;
      ref_total++;
    end else begin
      ref_valid = 1'b0;
      {ref_i, ref_q} = garbage;
    end
    if (streams_on && !ref_held) ref_pattern = (ref_pattern + 1) % 3;

    // first reference sample after the trigger edge, and the observation
    // sample beside it
    if (ref_valid && trigger_ref_first < 0 && core_cycle + 1 > trigger_edge) begin
      trigger_ref_first = ref_total - 1;
      trigger_obs_beside = obs_driven;
    end

    // trigger
    trigger_before = tdd_trigger;
    if (tdd_trigger && core_cycle >= trigger_drop_at) tdd_trigger = 1'b0;
    if (auto_trigger_pending) begin
      if (auto_trigger_by_total) reached = auto_trigger_idle ? obs_total : ref_total;
      else reached = auto_trigger_idle ? obs_count : ref_count;
      if (reached > auto_trigger_count) begin
        fail($sformatf("sample %0d passed before the engine was armed for its %s trigger",
                       auto_trigger_count, auto_trigger_idle ? "noise" : "pair"));
        auto_trigger_pending = 1'b0;
      end else if (reached == auto_trigger_count && !trigger_before) begin
        tdd_trigger = 1'b1;
        tdd_idle = auto_trigger_idle;
        trigger_edge = core_cycle + 1;
        trigger_drop_at = core_cycle + 1 + longint'(next_garbage() % 4);
        trigger_ref_first = -1;
        trigger_obs_beside = -1;
        triggers_fired++;
        auto_trigger_pending = 1'b0;
      end
    end
    if (core_cycle + 1 != trigger_edge) tdd_idle = next_garbage() % 2 == 0;
  endfunction

  always begin : stream_driver
    @(negedge core_clk);
    #0.001;
    drive_streams();
  end

  // Called at a falling edge; the trigger edge is the next rising edge.
  function automatic longint fire_trigger(input bit idle, input int width);
    if (tdd_trigger) fail("trigger requested while the previous pulse is still high");
    tdd_trigger = 1'b1;
    tdd_idle = idle;
    trigger_edge = core_cycle + 1;
    trigger_drop_at = core_cycle + width;
    trigger_ref_first = -1;
    trigger_obs_beside = -1;
    triggers_fired++;
    return trigger_edge;
  endfunction

  task automatic wait_trigger_low();
    @(negedge core_clk);
    while (tdd_trigger) @(negedge core_clk);
  endtask

  task automatic stop_streams();
    streams_on = 1'b0;
    obs_stall = -1;
    ref_stall = -1;
    obs_skip = 0;
    ref_skip = 0;
    auto_trigger_pending = 1'b0;
    auto_trigger_by_total = 1'b0;
    synthetic_streams = 1'b0;
    synthetic_quiet = 1'b0;
  endtask

  // With the streams stopped, the stream behind gets filler samples until
  // both totals are equal, so that a START that follows finds equal counts
  // in the core however the last streams ended.
  task automatic equalize_streams();
    int difference;
    int waited;
    difference = ref_total - obs_total;
    obs_fill = difference > 0 ? difference : 0;
    ref_fill = difference < 0 ? -difference : 0;
    waited = 0;
    while ((obs_fill > 0 || ref_fill > 0) && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (obs_fill > 0 || ref_fill > 0 || obs_total != ref_total)
      fail($sformatf("stream totals not equalized: observation %0d, reference %0d", obs_total, ref_total));
    core_wait(4);
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite master

  task automatic clear_master();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic write_engine_body(input logic [13:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                   output access_t access, input bit start_now);
    bit finished;
    bit skip_wait;
    bit response_seen;
    bit handshake_aw;
    bit handshake_w;
    bit handshake_b;
    logic [1:0] response;
    int waited;

    access.write = 1'b1;
    access.addr = addr;
    access.data = data;
    access.strb = strb;
    access.resp = 2'b01;
    access.rdata = '0;
    access.accept_edge = -1;
    access.response_edge = -1;
    access.aborted = 1'b0;
    finished = 1'b0;
    skip_wait = 1'b0;
    response_seen = 1'b0;
    waited = 0;

    if (!start_now) align_drive();
    if (!reg_rst_n) begin
      access.aborted = 1'b1;
      return;
    end
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;

    // started at a sample point: judge this edge too, after the inputs settle
    if (reg_clk == 1'b0) begin
      #0.002;
      skip_wait = 1'b1;
    end

    while (!finished) begin
      if (!skip_wait) to_sample();
      skip_wait = 1'b0;
      handshake_aw = s_axil_awvalid && s_axil_awready;
      handshake_w = s_axil_wvalid && s_axil_wready;
      handshake_b = s_axil_bvalid && s_axil_bready;
      response = s_axil_bresp;
      if (s_axil_bvalid && !response_seen) begin
        response_seen = 1'b1;
        access.response_edge = reg_edge;
      end
      to_drive();
      if (!reg_rst_n) begin
        clear_master();
        access.aborted = 1'b1;
        return;
      end
      if (handshake_aw) begin
        s_axil_awvalid = 1'b0;
        access.accept_edge = reg_edge;
      end
      if (handshake_w) s_axil_wvalid = 1'b0;
      if (handshake_b) begin
        s_axil_bready = 1'b0;
        access.resp = response;
        finished = 1'b1;
      end
      waited++;
      if (waited > 4000) begin
        fail($sformatf("write to %h got no response", addr));
        clear_master();
        access.aborted = 1'b1;
        return;
      end
    end
    s_axil_awaddr = 14'(next_garbage());
    s_axil_wdata = next_garbage();
    s_axil_wstrb = 4'(next_garbage());
  endtask

  task automatic read_engine_body(input logic [13:0] addr, output access_t access, input bit start_now);
    bit finished;
    bit skip_wait;
    bit response_seen;
    bit handshake_ar;
    bit handshake_r;
    logic [1:0] response;
    logic [31:0] data;
    int waited;

    access.write = 1'b0;
    access.addr = addr;
    access.data = '0;
    access.strb = '0;
    access.resp = 2'b01;
    access.rdata = '0;
    access.accept_edge = -1;
    access.response_edge = -1;
    access.aborted = 1'b0;
    finished = 1'b0;
    skip_wait = 1'b0;
    response_seen = 1'b0;
    waited = 0;

    if (!start_now) align_drive();
    if (!reg_rst_n) begin
      access.aborted = 1'b1;
      return;
    end
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    if (reg_clk == 1'b0) begin
      #0.002;
      skip_wait = 1'b1;
    end

    while (!finished) begin
      if (!skip_wait) to_sample();
      skip_wait = 1'b0;
      handshake_ar = s_axil_arvalid && s_axil_arready;
      handshake_r = s_axil_rvalid && s_axil_rready;
      response = s_axil_rresp;
      data = s_axil_rdata;
      if (s_axil_rvalid && !response_seen) begin
        response_seen = 1'b1;
        access.response_edge = reg_edge;
      end
      to_drive();
      if (!reg_rst_n) begin
        clear_master();
        access.aborted = 1'b1;
        return;
      end
      if (handshake_ar) begin
        s_axil_arvalid = 1'b0;
        access.accept_edge = reg_edge;
      end
      if (handshake_r) begin
        s_axil_rready = 1'b0;
        access.resp = response;
        access.rdata = data;
        finished = 1'b1;
      end
      waited++;
      if (waited > 4000) begin
        fail($sformatf("read of %h got no response", addr));
        clear_master();
        access.aborted = 1'b1;
        return;
      end
    end
    s_axil_araddr = 14'(next_garbage());
  endtask


  // Each channel runs in one process; callers post a request and wait, which
  // keeps the generated model small.
  bit          write_request = 1'b0;
  logic [13:0] write_request_addr = '0;
  logic [31:0] write_request_data = '0;
  logic [3:0]  write_request_strb = '0;
  bit          write_request_now = 1'b0;
  access_t     write_result;
  bit          read_request = 1'b0;
  logic [13:0] read_request_addr = '0;
  bit          read_request_now = 1'b0;
  access_t     read_result;

  always begin : write_engine
    wait (write_request);
    write_engine_body(write_request_addr, write_request_data, write_request_strb, write_result, write_request_now);
    write_request = 1'b0;
  end

  always begin : read_engine
    wait (read_request);
    read_engine_body(read_request_addr, read_result, read_request_now);
    read_request = 1'b0;
  end

  // A posted access runs while the caller goes on; finish waits for it.
  task automatic axi_write_post(input logic [13:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input bit start_now = 1'b0);
    write_request_addr = addr;
    write_request_data = data;
    write_request_strb = strb;
    write_request_now = start_now;
    write_request = 1'b1;
  endtask

  task automatic axi_write_finish(output access_t access);
    wait (!write_request);
    access = write_result;
  endtask

  task automatic axi_read_post(input logic [13:0] addr, input bit start_now = 1'b0);
    read_request_addr = addr;
    read_request_now = start_now;
    read_request = 1'b1;
  endtask

  task automatic axi_read_finish(output access_t access);
    wait (!read_request);
    access = read_result;
  endtask

  task automatic axi_write(input logic [13:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output access_t access, input bit start_now = 1'b0);
    axi_write_post(addr, data, strb, start_now);
    axi_write_finish(access);
  endtask

  task automatic axi_read(input logic [13:0] addr, output access_t access, input bit start_now = 1'b0);
    axi_read_post(addr, start_now);
    axi_read_finish(access);
  endtask

  // ---------------------------------------------------------------------------
  // Interface monitors

  bit          monitor_write_open = 1'b0;
  bit          monitor_read_open = 1'b0;
  bit          held_b = 1'b0;
  bit          held_r = 1'b0;
  logic [1:0]  held_bresp = '0;
  logic [1:0]  held_rresp = '0;
  logic [31:0] held_rdata = '0;

  function automatic void clear_monitor();
    monitor_write_open = 1'b0;
    monitor_read_open = 1'b0;
    held_b = 1'b0;
    held_r = 1'b0;
  endfunction

  function automatic void check_axi();
    bit in_reset;
    bit ready_in_reset;
    bit reset_near;
    bit handshake_aw;
    bit handshake_w;
    bit handshake_ar;
    bit handshake_b;
    bit handshake_r;

    // Registered outputs are reset two edges after the reset is first seen;
    // a ready taken from the synchronizer may rise one edge earlier on release.
    in_reset = reg_edge >= 3 && reg_reset_at(reg_edge - 2);
    ready_in_reset = in_reset && reg_reset_at(reg_edge - 1);
    reset_near = reg_reset_at(reg_edge) || reg_reset_at(reg_edge - 1) || !reg_rst_n;
    if (in_reset && (s_axil_bvalid || s_axil_rvalid))
      fail("a response valid is high while the register reset is in effect");
    if (in_reset && done_irq) fail("done_irq is high while the register reset is in effect");
    if (ready_in_reset && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail("an AXI ready is high while the register reset is in effect");
    if (ready_in_reset || reset_near || reg_edge < 3) begin
      clear_monitor();
      return;
    end

    handshake_aw = s_axil_awvalid && s_axil_awready;
    handshake_w = s_axil_wvalid && s_axil_wready;
    handshake_ar = s_axil_arvalid && s_axil_arready;
    handshake_b = s_axil_bvalid && s_axil_bready;
    handshake_r = s_axil_rvalid && s_axil_rready;

    if (handshake_aw != handshake_w) fail("AW and W were not accepted on the same edge");
    if (handshake_ar && handshake_aw) fail("a write and a read were accepted on the same edge");
    if (handshake_ar && s_axil_awvalid && s_axil_wvalid && !handshake_aw)
      fail("a read was accepted while a write was waiting");
    if (s_axil_bvalid && !monitor_write_open) fail("BVALID without an accepted write");
    if (s_axil_rvalid && !monitor_read_open) fail("RVALID without an accepted read");
    if ((handshake_aw || handshake_ar) &&
        ((monitor_write_open && !handshake_b) || (monitor_read_open && !handshake_r)))
      fail("a transaction was accepted before the previous response was taken");
    if (held_b && !(s_axil_bvalid && s_axil_bresp == held_bresp))
      fail("the write response changed before it was taken");
    if (held_r && !(s_axil_rvalid && s_axil_rresp == held_rresp && s_axil_rdata == held_rdata))
      fail("the read response changed before it was taken");

    held_b = s_axil_bvalid && !s_axil_bready;
    held_bresp = s_axil_bresp;
    held_r = s_axil_rvalid && !s_axil_rready;
    held_rresp = s_axil_rresp;
    held_rdata = s_axil_rdata;
    if (handshake_b) monitor_write_open = 1'b0;
    if (handshake_r) monitor_read_open = 1'b0;
    if (handshake_aw) monitor_write_open = 1'b1;
    if (handshake_ar) monitor_read_open = 1'b1;
  endfunction

  int     irq_rises = 0;
  longint irq_rise_cycle = 0;
  bit     irq_before = 1'b0;

  // Runs just after the falling edge, once an access started there has settled.
  always begin : monitors
    @(negedge core_clk);
    #0.003;
    if (!reg_clk) check_axi();
    if (done_irq && !irq_before) begin
      irq_rises++;
      irq_rise_cycle = core_cycle;
    end
    irq_before = done_irq;
  end

  longint watchdog_limit = 2_000_000;

  always @(negedge core_clk) begin : watchdog
    if (core_cycle > watchdog_limit) begin
      fail($sformatf("watchdog: no end after %0d core cycles", watchdog_limit));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Register helpers

  function automatic logic [13:0] config_address(input int index);
    case (index)
      0:       return ADDR_IRQ_ENABLE;
      1:       return ADDR_CAPTURES;
      2:       return ADDR_OBS_DELAY;
      3:       return ADDR_SCALE;
      4:       return ADDR_PSHIFT;
      5:       return ADDR_STEP;
      6:       return ADDR_GAIN_INIT_I;
      7:       return ADDR_GAIN_INIT_Q;
      8:       return ADDR_DELAY_INIT;
      9:       return ADDR_LOWER_RANGE;
      10:      return ADDR_MAIN_RANGE;
      default: return ADDR_UPPER_RANGE;
    endcase
  endfunction

  function automatic logic [31:0] config_mask(input int index);
    case (index)
      0:       return 32'h0000_001F;
      1:       return 32'h0000_0707;
      2:       return 32'h0000_0FFF;
      3:       return 32'h01FF_01FF;
      4:       return 32'h0000_0F0F;
      5:       return 32'h0003_1F1F;
      6, 7:    return 32'h0003_FFFF;
      8:       return 32'h0FFF_FFFF;
      default: return 32'h03FF_01FF;
    endcase
  endfunction

  function automatic logic [31:0] config_default(input int index);
    case (index)
      2:       return 32'h0000_0002;
      3:       return 32'h01FF_01FF;
      5:       return 32'h0000_0C0C;
      6:       return GAIN_ONE;
      default: return 32'h0;
    endcase
  endfunction

  function automatic int config_index(input logic [13:0] addr);
    for (int i = 0; i < CONFIG_REGISTERS; i++) if (config_address(i) == addr) return i;
    return -1;
  endfunction

  function automatic bit needs_core(input logic [13:0] addr);
    if (addr >= 14'h0400) return 1'b1;
    return addr == ADDR_COMMAND || addr == ADDR_STATUS || addr == ADDR_EVENTS ||
           addr == ADDR_DROP_COUNT || addr == ADDR_CAPTURE_COUNT || addr == ADDR_ACLR_LOWER ||
           addr == ADDR_ACLR_UPPER || addr == ADDR_REDUCE_STATUS || addr == ADDR_TRACK_GAIN_I ||
           addr == ADDR_TRACK_GAIN_Q || addr == ADDR_TRACK_DELAY;
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  logic [31:0] config_shadow [0:CONFIG_REGISTERS-1];
  int          obs_delay_now = 2;

  function automatic void shadow_write(input logic [13:0] addr, input logic [31:0] data, input logic [3:0] strb);
    int index;
    logic [31:0] lanes;
    index = config_index(addr);
    if (index < 0) return;
    lanes = strobe_mask(strb) & config_mask(index);
    config_shadow[index] = (config_shadow[index] & ~lanes) | (data & lanes);
    if (index == 2) obs_delay_now = config_shadow[2] < 2 ? 2 : int'(config_shadow[2]);
  endfunction

  function automatic void shadow_defaults();
    for (int i = 0; i < CONFIG_REGISTERS; i++) config_shadow[i] = config_default(i);
    obs_delay_now = 2;
  endfunction

  // Register accesses with their checks run in one process as well.
  bit          operation_request = 1'b0;
  bit          operation_write = 1'b0;
  logic [13:0] operation_addr = '0;
  logic [31:0] operation_data = '0;
  logic [3:0]  operation_strb = '0;
  bit          operation_compare = 1'b0;
  logic [31:0] operation_expected = '0;
  logic [1:0]  operation_response = '0;
  string       operation_what = "";
  logic [31:0] operation_result = '0;

  always begin : register_engine
    access_t access;
    wait (operation_request);
    if (operation_write) write_engine_body(operation_addr, operation_data, operation_strb, access, 1'b0);
    else read_engine_body(operation_addr, access, 1'b0);
    operation_result = access.rdata;
    if (access.aborted)
      fail($sformatf("%s: %s %h aborted", operation_what, operation_write ? "write to" : "read of", operation_addr));
    else if (access.resp != operation_response)
      fail($sformatf("%s: %s %h answered %b, expected %b", operation_what, operation_write ? "write to" : "read of",
                     operation_addr, access.resp, operation_response));
    else if (operation_write && access.resp == RESP_OKAY)
      shadow_write(operation_addr, operation_data, operation_strb);
    else if (operation_compare && access.rdata !== operation_expected)
      fail($sformatf("%s (%h) read %h, expected %h", operation_what, operation_addr, access.rdata, operation_expected));
    operation_request = 1'b0;
  end

  task automatic register_operation(input bit write, input logic [13:0] addr, input logic [31:0] data,
                                    input logic [3:0] strb, input bit compare, input logic [31:0] expected,
                                    input logic [1:0] response, input string what, output logic [31:0] result);
    operation_write = write;
    operation_addr = addr;
    operation_data = data;
    operation_strb = strb;
    operation_compare = compare;
    operation_expected = expected;
    operation_response = response;
    operation_what = what;
    operation_request = 1'b1;
    wait (!operation_request);
    result = operation_result;
  endtask

  task automatic reg_write(input logic [13:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    logic [31:0] unused;
    register_operation(1'b1, addr, data, strb, 1'b0, '0, RESP_OKAY, "register write", unused);
  endtask

  task automatic reg_read(input logic [13:0] addr, output logic [31:0] data);
    register_operation(1'b0, addr, '0, '0, 1'b0, '0, RESP_OKAY, "register read", data);
  endtask

  task automatic reg_expect(input logic [13:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] unused;
    register_operation(1'b0, addr, '0, '0, 1'b1, expected, RESP_OKAY, what, unused);
  endtask

  task automatic write_expect_response(input logic [13:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                       input logic [1:0] expected, input string what);
    logic [31:0] unused;
    register_operation(1'b1, addr, data, strb, 1'b0, '0, expected, what, unused);
  endtask

  task automatic read_expect_response(input logic [13:0] addr, input logic [1:0] expected, input string what,
                                      output logic [31:0] data);
    register_operation(1'b0, addr, '0, '0, 1'b0, '0, expected, what, data);
  endtask

  task automatic wait_status_body(input logic [31:0] mask, input logic [31:0] value, input int polls, input string what);
    logic [31:0] status;
    for (int i = 0; i < polls; i++) begin
      reg_read(ADDR_STATUS, status);
      if ((status & mask) == value) return;
      reg_wait(4);
    end
    fail($sformatf("STATUS did not reach %h under mask %h (%s), last %h", value, mask, what, status));
  endtask

  task automatic wait_event(input logic [31:0] event_bit, input int polls, input string what);
    logic [31:0] events;
    for (int i = 0; i < polls; i++) begin
      reg_read(ADDR_EVENTS, events);
      if ((events & event_bit) != 0) return;
      reg_wait(16);
    end
    fail($sformatf("event %h did not arrive (%s)", event_bit, what));
  endtask

  task automatic check_config_registers(input string what);
    for (int i = 0; i < CONFIG_REGISTERS; i++)
      reg_expect(config_address(i), config_shadow[i], {what, " configuration"});
  endtask

  task automatic check_core_cleared(input string what);
    reg_expect(ADDR_COMMAND, 32'h0, {what, ": COMMAND"});
    reg_expect(ADDR_STATUS, 32'h0, {what, ": STATUS"});
    reg_expect(ADDR_EVENTS, 32'h0, {what, ": EVENTS"});
    reg_expect(ADDR_DROP_COUNT, 32'h0, {what, ": DROP_COUNT"});
    reg_expect(ADDR_CAPTURE_COUNT, 32'h0, {what, ": CAPTURE_COUNT"});
    reg_expect(ADDR_ACLR_LOWER, 32'h0, {what, ": ACLR_LOWER"});
    reg_expect(ADDR_ACLR_UPPER, 32'h0, {what, ": ACLR_UPPER"});
    reg_expect(ADDR_REDUCE_STATUS, 32'h0, {what, ": REDUCE_STATUS"});
    reg_expect(ADDR_TRACK_GAIN_I, GAIN_ONE, {what, ": TRACK_GAIN_I"});
    reg_expect(ADDR_TRACK_GAIN_Q, 32'h0, {what, ": TRACK_GAIN_Q"});
    reg_expect(ADDR_TRACK_DELAY, 32'h0, {what, ": TRACK_DELAY"});
  endtask

  function automatic logic [31:0] sign_extend_gain(input logic [31:0] value);
    return {{14{value[17]}}, value[17:0]};
  endfunction

  function automatic logic [31:0] sign_extend_delay(input logic [31:0] value);
    return {{4{value[27]}}, value[27:0]};
  endfunction

  task automatic check_tracking(input logic [31:0] gain_i, input logic [31:0] gain_q, input logic [31:0] delay,
                                input string what);
    reg_expect(ADDR_TRACK_GAIN_I, sign_extend_gain(gain_i), {what, ": TRACK_GAIN_I"});
    reg_expect(ADDR_TRACK_GAIN_Q, sign_extend_gain(gain_q), {what, ": TRACK_GAIN_Q"});
    reg_expect(ADDR_TRACK_DELAY, sign_extend_delay(delay), {what, ": TRACK_DELAY"});
  endtask

  task automatic load_tracking(input logic [31:0] gain_i, input logic [31:0] gain_q, input logic [31:0] delay);
    reg_write(ADDR_GAIN_INIT_I, gain_i);
    reg_write(ADDR_GAIN_INIT_Q, gain_q);
    reg_write(ADDR_DELAY_INIT, delay);
    reg_write(ADDR_COMMAND, COMMAND_LOAD_TRACK);
  endtask

  // The irq has to follow EVENTS AND IRQ_ENABLE within three reg_clk cycles.
  task automatic check_irq_follows(input string what);
    logic [31:0] events;
    logic [31:0] enables;
    reg_read(ADDR_IRQ_ENABLE, enables);
    reg_read(ADDR_EVENTS, events);
    reg_wait(4);
    if (done_irq !== ((events & enables & 32'h1F) != 0))
      fail($sformatf("%s: done_irq %b with EVENTS %h and IRQ_ENABLE %h", what, done_irq, events, enables));
  endtask

  // ---------------------------------------------------------------------------
  // Resets, driven at falling edges

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    clear_master();
    core_wait(RESET_MINIMUM + 4);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    shadow_defaults();
    reg_wait(4);
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_rst_n = 1'b0;
    core_wait(cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input int cycles);
    reg_rst_n = 1'b0;
    clear_master();
    shadow_defaults();
    core_wait(cycles);
    reg_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(input int cycles);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    clear_master();
    shadow_defaults();
    core_wait(cycles);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // A reset pulse that runs beside the caller: kind 0 core, 1 register, 2 both.
  bit reset_request = 1'b0;
  int reset_kind = 0;
  int reset_delay = 0;
  int reset_length = 0;

  always begin : reset_service
    wait (reset_request);
    core_wait(reset_delay);
    if (reset_kind == 0) core_reset_pulse(reset_length);
    else if (reset_kind == 1) reg_reset_pulse(reset_length);
    else both_reset_pulse(reset_length);
    reset_request = 1'b0;
  end

  task automatic post_reset(input int kind, input int delay, input int length);
    reset_kind = kind;
    reset_delay = delay;
    reset_length = length;
    reset_request = 1'b1;
  endtask

  task automatic finish_reset();
    wait (!reset_request);
  endtask

  // Outcome of an access across a core reset, per the interface's reset table.
  function automatic outcome_t core_reset_outcome(input access_t access);
    if (!needs_core(access.addr)) return OUTCOME_NORMAL;
    if (core_reset_at(access.accept_edge - 2)) return OUTCOME_REFUSED;
    for (longint e = access.accept_edge - 1; e <= access.response_edge - 3; e++)
      if (core_reset_at(e)) return OUTCOME_IN_FLIGHT;
    if (core_reset_at(access.response_edge - 2)) return OUTCOME_EITHER;
    return OUTCOME_NORMAL;
  endfunction

  function automatic string reset_edges(input longint first, input longint last);
    string text;
    text = "core_rst_n low at reg edges";
    for (longint e = first; e <= last; e++) if (core_reset_at(e)) text = {text, $sformatf(" %0d", e)};
    return text;
  endfunction

  function automatic void check_reset_response(input access_t access, input outcome_t outcome, input string what);
    case (outcome)
      OUTCOME_NORMAL:
        if (access.resp != RESP_OKAY)
          fail($sformatf("%s: %s %h accepted at edge %0d answered %b, expected OKAY", what,
                         access.write ? "write" : "read", access.addr, access.accept_edge, access.resp));
      OUTCOME_REFUSED, OUTCOME_IN_FLIGHT:
        if (access.resp != RESP_SLVERR)
          fail($sformatf("%s: %s %h accepted at edge %0d answered %b, expected SLVERR", what,
                         access.write ? "write" : "read", access.addr, access.accept_edge, access.resp));
      default:
        if (access.resp != RESP_SLVERR && access.resp != RESP_OKAY)
          fail($sformatf("%s: %s %h answered %b", what, access.write ? "write" : "read", access.addr, access.resp));
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Cases from the model

  string       case_root = "tests/cases";
  string       case_name = "";
  int          case_triggers = 0;
  bit          case_trigger_idle [0:255];
  int          case_trigger_count [0:255];
  logic [31:0] case_twiddle [0:255];
  logic [31:0] case_window [0:255];
  int          case_config_lines = 0;
  logic [13:0] case_config_addr [0:255];
  logic [31:0] case_config_data [0:255];
  logic [31:0] expected_spec_res [0:511];
  logic [31:0] expected_spec_ref [0:511];
  logic [31:0] expected_spec_noise [0:511];
  logic [31:0] expected_cap_obs [0:511];
  logic [31:0] expected_cap_ref [0:511];
  logic [31:0] expected_result [string];
  int          case_obs_delay = 2;
  int          expected_drops = 0;
  longint      pair_cycles_max = 0;
  longint      noise_cycles_max = 0;
  longint      measure_start_cycle = 0;
  longint      measure_end_cycle = 0;

  function automatic int count_lines(input string path);
    int fd;
    int lines;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    lines = 0;
    while ($fgets(text, fd) != 0) if (text.len() > 1) lines++;
    $fclose(fd);
    return lines;
  endfunction

  task automatic load_case_body(input string name, output bit ok);
    string folder;
    string kind;
    string key;
    int fd;
    int got;
    int count;
    logic [31:0] address;
    logic [31:0] value;

    ok = 1'b1;
    case_name = name;
    folder = {case_root, "/", name};
    if (count_lines({folder, "/twiddle.hex"}) != 256) begin fail({folder, "/twiddle.hex missing or not 256 lines"}); ok = 0; end
    if (count_lines({folder, "/window.hex"}) != 256) begin fail({folder, "/window.hex missing or not 256 lines"}); ok = 0; end
    if (count_lines({folder, "/expected/spec_res.hex"}) != 512) begin fail({folder, "/expected/spec_res.hex missing or short"}); ok = 0; end
    if (count_lines({folder, "/expected/spec_ref.hex"}) != 512) begin fail({folder, "/expected/spec_ref.hex missing or short"}); ok = 0; end
    if (count_lines({folder, "/expected/spec_noise.hex"}) != 512) begin fail({folder, "/expected/spec_noise.hex missing or short"}); ok = 0; end
    if (count_lines({folder, "/expected/cap_obs.hex"}) != 512) begin fail({folder, "/expected/cap_obs.hex missing or short"}); ok = 0; end
    if (count_lines({folder, "/expected/cap_ref.hex"}) != 512) begin fail({folder, "/expected/cap_ref.hex missing or short"}); ok = 0; end
    obs_length = count_lines({folder, "/obs_stream.hex"});
    ref_length = count_lines({folder, "/ref_stream.hex"});
    if (obs_length < 1 || obs_length > STREAM_DEPTH) begin fail({folder, "/obs_stream.hex missing or too long"}); ok = 0; end
    if (ref_length < 1 || ref_length > STREAM_DEPTH) begin fail({folder, "/ref_stream.hex missing or too long"}); ok = 0; end
    if (!ok) return;

    $readmemh({folder, "/twiddle.hex"}, case_twiddle);
    $readmemh({folder, "/window.hex"}, case_window);
    $readmemh({folder, "/expected/spec_res.hex"}, expected_spec_res);
    $readmemh({folder, "/expected/spec_ref.hex"}, expected_spec_ref);
    $readmemh({folder, "/expected/spec_noise.hex"}, expected_spec_noise);
    $readmemh({folder, "/expected/cap_obs.hex"}, expected_cap_obs);
    $readmemh({folder, "/expected/cap_ref.hex"}, expected_cap_ref);
    $readmemh({folder, "/obs_stream.hex"}, obs_memory, 0, obs_length - 1);
    $readmemh({folder, "/ref_stream.hex"}, ref_memory, 0, ref_length - 1);

    // configuration writes
    case_config_lines = 0;
    case_obs_delay = 2;
    fd = $fopen({folder, "/config.txt"}, "r");
    if (fd == 0) begin fail({folder, "/config.txt missing"}); ok = 0; return; end
    while (case_config_lines < 256) begin
      got = $fscanf(fd, "%h %h", address, value);
      if (got != 2) break;
      case_config_addr[case_config_lines] = address[13:0];
      case_config_data[case_config_lines] = value;
      if (address[13:0] == ADDR_OBS_DELAY) case_obs_delay = value[11:0] < 2 ? 2 : int'(value[11:0]);
      case_config_lines++;
    end
    if (!$feof(fd)) begin fail({folder, "/config.txt has a line that does not parse"}); ok = 0; end
    $fclose(fd);

    // triggers
    case_triggers = 0;
    fd = $fopen({folder, "/triggers.txt"}, "r");
    if (fd == 0) begin fail({folder, "/triggers.txt missing"}); ok = 0; return; end
    while (case_triggers < 256) begin
      got = $fscanf(fd, "%s %d", kind, count);
      if (got != 2) break;
      if (kind == "pair") case_trigger_idle[case_triggers] = 1'b0;
      else if (kind == "noise") case_trigger_idle[case_triggers] = 1'b1;
      else begin fail({folder, "/triggers.txt: unknown kind ", kind}); ok = 0; end
      case_trigger_count[case_triggers] = count;
      case_triggers++;
    end
    if (!$feof(fd) || case_triggers == 0) begin fail({folder, "/triggers.txt does not parse"}); ok = 0; end
    $fclose(fd);

    // results
    expected_result.delete();
    fd = $fopen({folder, "/expected/results.txt"}, "r");
    if (fd == 0) begin fail({folder, "/expected/results.txt missing"}); ok = 0; return; end
    while (1) begin
      got = $fscanf(fd, "%s %h", key, value);
      if (got != 2) break;
      expected_result[key] = value;
    end
    if (!$feof(fd)) begin fail({folder, "/expected/results.txt does not parse"}); ok = 0; end
    $fclose(fd);
    if (!expected_result.exists("ACLR_LOWER") || !expected_result.exists("ACLR_UPPER") ||
        !expected_result.exists("REDUCE_STATUS") || !expected_result.exists("TRACK_GAIN_I") ||
        !expected_result.exists("TRACK_GAIN_Q") || !expected_result.exists("TRACK_DELAY") ||
        !expected_result.exists("EVENTS_SATURATION") || !expected_result.exists("EVENTS_OVERFLOW") ||
        !expected_result.exists("CAPTURE_COUNT")) begin
      fail({folder, "/expected/results.txt lacks a value"});
      ok = 0;
    end
    use_case_streams = 1'b1;
    $display("case %s: %0d captures, %0d samples", name, case_triggers, obs_length);
  endtask

  task automatic apply_case_config_body();
    for (int k = 0; k < 256; k++) reg_write(BASE_TWIDDLE + 14'(4 * k), case_twiddle[k]);
    for (int k = 0; k < 256; k++) reg_write(BASE_WINDOW + 14'(4 * k), case_window[k]);
    for (int i = 0; i < case_config_lines; i++) reg_write(case_config_addr[i], case_config_data[i]);
  endtask

  // Streams stay silent until START has acted, and the core's counts of the
  // two streams are equal at START, so the bench's indices from zero pair as
  // the core's counts do.
  task automatic start_measurement();
    stop_streams();
    equalize_streams();
    reg_write(ADDR_COMMAND, COMMAND_START);
    wait_status(STATUS_BUSY, STATUS_BUSY, 20, "after START");
    obs_count = 0;
    ref_count = 0;
    obs_pattern = random_range(0, 2);
    ref_pattern = random_range(0, 2);
    streams_on = 1'b1;
  endtask

  // Capture timed by the case's count, as early as the sample allows.
  task automatic capture_at_count(input bit idle, input int count, output longint trigger_at);
    int fired;
    int waited;
    fired = triggers_fired;
    @(negedge core_clk);
    auto_trigger_idle = idle;
    auto_trigger_count = count;
    auto_trigger_pending = 1'b1;
    waited = 0;
    while (auto_trigger_pending && waited < 200000) begin
      @(negedge core_clk);
      waited++;
    end
    if (triggers_fired == fired) fail($sformatf("%s capture at sample %0d was never triggered", idle ? "noise" : "pair", count));
    trigger_at = trigger_edge;
  endtask

  // Capture whose first reference sample after the trigger edge has the
  // core's count `total` (a stream total, not a bench index).
  task automatic capture_at_total(input bit idle, input int total, output longint trigger_at);
    auto_trigger_by_total = 1'b1;
    capture_at_count(idle, total, trigger_at);
    auto_trigger_by_total = 1'b0;
  endtask

  task automatic auto_capture(input int index, output longint trigger_at);
    capture_at_count(case_trigger_idle[index], case_trigger_count[index], trigger_at);
  endtask

  // Streams stop at the capture's first sample, the trigger comes at the
  // chosen parity, and the streams resume after it. The observation stream
  // is held at most one sample ahead, as two aligned streams can be.
  task automatic stalled_capture(input bit idle, input int count, input int obs_lead, input int parity,
                                 output longint trigger_at);
    int waited;
    @(negedge core_clk);
    if (idle) begin
      obs_stall = count;
      ref_stall = count;
    end else begin
      ref_stall = count;
      obs_stall = count + obs_lead;
    end
    waited = 0;
    while (!(idle ? obs_count >= count : (ref_count >= count && obs_count >= count + obs_lead)) &&
           waited < 100000) begin
      @(negedge core_clk);
      waited++;
    end
    if (idle ? obs_count != count : (ref_count != count || obs_count != count + obs_lead))
      fail($sformatf("streams passed sample %0d before the %s capture", count, idle ? "noise" : "pair"));
    wait_trigger_low();
    while (parity >= 0 && (core_cycle + 1) % 2 != parity) @(negedge core_clk);
    trigger_at = fire_trigger(idle, random_range(1, 3));
    core_wait(random_range(1, 2));
    obs_pattern = 0;
    ref_pattern = 0;
    obs_stall = -1;
    ref_stall = -1;
  endtask

  task automatic wait_irq_rise(input int rises_before, input int limit, input string what, output bit seen);
    int waited;
    waited = 0;
    while (irq_rises == rises_before && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    seen = irq_rises != rises_before;
    if (!seen) fail($sformatf("done_irq did not rise (%s)", what));
  endtask

  task automatic clear_capture_done();
    reg_write(ADDR_EVENTS, EVENT_CAPTURE_DONE);
    reg_wait(4);
    if (done_irq) fail("done_irq stayed high after capture_done was cleared");
  endtask

  // With keep_events set, one trigger is dropped during the first capture
  // and the last capture_done is left set, so the measurement ends with
  // every event that the case can raise.
  bit keep_events = 1'b0;

  // mode 0: triggers at the case's counts; 1: stalled at parity 0; 2: parity 1
  task automatic run_case_measurement_body(input int mode, input bit report_cycles);
    longint trigger_at;
    int rises;
    bit seen;
    longint cycles;
    int dropped;

    reg_write(ADDR_IRQ_ENABLE, EVENT_CAPTURE_DONE);
    start_measurement();
    measure_start_cycle = core_cycle;
    wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed after START");
    dropped = 0;
    for (int i = 0; i < case_triggers; i++) begin
      rises = irq_rises;
      if (mode == 0) auto_capture(i, trigger_at);
      else stalled_capture(case_trigger_idle[i], case_trigger_count[i], 1, mode - 1, trigger_at);
      if (keep_events && i == 0) drop_triggers(1, trigger_at + 2000, dropped);
      wait_irq_rise(rises, 40000, $sformatf("capture %0d", i), seen);
      if (!seen) return;
      cycles = irq_rise_cycle - trigger_at;
      if (report_cycles) begin
        if (case_trigger_idle[i]) begin
          if (cycles > noise_cycles_max) noise_cycles_max = cycles;
        end else if (cycles > pair_cycles_max) pair_cycles_max = cycles;
      end
      if (!(keep_events && i == case_triggers - 1)) clear_capture_done();
    end
    wait_status(STATUS_BUSY, 32'h0, 2000, "done");
    measure_end_cycle = core_cycle;
    if (keep_events) begin
      expected_drops = dropped;
      if (dropped != 1) fail("no trigger was dropped during the first capture");
    end
  endtask

  task automatic compare_window(input logic [13:0] base, input string name, input int stride, input int offset,
                                ref logic [31:0] expected [0:511]);
    logic [31:0] data;
    int mismatches;
    mismatches = 0;
    for (int k = offset; k < 512; k += stride) begin
      reg_read(base + 14'(4 * k), data);
      if (data !== expected[k]) begin
        if (mismatches < 4) fail($sformatf("%s %s[%0d] read %h, expected %h", case_name, name, k, data, expected[k]));
        mismatches++;
      end
    end
    if (mismatches > 0) $display("%s %s: %0d mismatching words", case_name, name, mismatches);
  endtask

  // Full compare reads every word; a quick one every eighth.
  task automatic compare_case_body(input bit full);
    logic [31:0] events;
    int stride;
    int offset;
    reg_expect(ADDR_ACLR_LOWER, expected_result["ACLR_LOWER"], {case_name, " ACLR_LOWER"});
    reg_expect(ADDR_ACLR_UPPER, expected_result["ACLR_UPPER"], {case_name, " ACLR_UPPER"});
    reg_expect(ADDR_REDUCE_STATUS, expected_result["REDUCE_STATUS"], {case_name, " REDUCE_STATUS"});
    reg_expect(ADDR_TRACK_GAIN_I, expected_result["TRACK_GAIN_I"], {case_name, " TRACK_GAIN_I"});
    reg_expect(ADDR_TRACK_GAIN_Q, expected_result["TRACK_GAIN_Q"], {case_name, " TRACK_GAIN_Q"});
    reg_expect(ADDR_TRACK_DELAY, expected_result["TRACK_DELAY"], {case_name, " TRACK_DELAY"});
    reg_expect(ADDR_CAPTURE_COUNT, expected_result["CAPTURE_COUNT"], {case_name, " CAPTURE_COUNT"});
    reg_expect(ADDR_DROP_COUNT, 32'(expected_drops), {case_name, " DROP_COUNT"});
    reg_read(ADDR_EVENTS, events);
    if (events[0] !== 1'b1) fail($sformatf("%s: EVENTS %h without done", case_name, events));
    if (events[1] !== (expected_drops != 0)) fail($sformatf("%s: EVENTS %h, overrun expected %0d", case_name, events, expected_drops != 0));
    if (events[2] !== expected_result["EVENTS_SATURATION"][0])
      fail($sformatf("%s: EVENTS %h, saturation expected %0d", case_name, events, expected_result["EVENTS_SATURATION"][0]));
    if (events[3] !== expected_result["EVENTS_OVERFLOW"][0])
      fail($sformatf("%s: EVENTS %h, overflow expected %0d", case_name, events, expected_result["EVENTS_OVERFLOW"][0]));
    stride = full ? 1 : 8;
    offset = full ? 0 : random_range(0, 7);
    compare_window(BASE_SPEC_RES, "SPEC_RES", stride, offset, expected_spec_res);
    compare_window(BASE_SPEC_REF, "SPEC_REF", stride, offset, expected_spec_ref);
    compare_window(BASE_SPEC_NOISE, "SPEC_NOISE", stride, offset, expected_spec_noise);
    compare_window(BASE_CAP_OBS, "CAP_OBS", stride, offset, expected_cap_obs);
    compare_window(BASE_CAP_REF, "CAP_REF", stride, offset, expected_cap_ref);
  endtask


  // Shared steps, each in a process of its own, called through thin tasks.
  bit          status_request = 1'b0;
  logic [31:0] status_mask = '0;
  logic [31:0] status_value = '0;
  int          status_polls = 0;
  string       status_what = "";

  always begin : status_service
    wait (status_request);
    wait_status_body(status_mask, status_value, status_polls, status_what);
    status_request = 1'b0;
  end

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int polls, input string what);
    status_mask = mask;
    status_value = value;
    status_polls = polls;
    status_what = what;
    status_request = 1'b1;
    wait (!status_request);
  endtask

  bit    load_request = 1'b0;
  string load_name = "";
  bit    load_ok = 1'b0;

  always begin : load_service
    bit ok;
    wait (load_request);
    load_case_body(load_name, ok);
    load_ok = ok;
    load_request = 1'b0;
  end

  task automatic load_case(input string name, output bit ok);
    load_name = name;
    load_request = 1'b1;
    wait (!load_request);
    ok = load_ok;
  endtask

  bit apply_request = 1'b0;

  always begin : apply_service
    wait (apply_request);
    apply_case_config_body();
    apply_request = 1'b0;
  end

  task automatic apply_case_config();
    apply_request = 1'b1;
    wait (!apply_request);
  endtask

  bit compare_request = 1'b0;
  bit compare_full = 1'b0;

  always begin : compare_service
    wait (compare_request);
    compare_case_body(compare_full);
    compare_request = 1'b0;
  end

  task automatic compare_case(input bit full);
    compare_full = full;
    compare_request = 1'b1;
    wait (!compare_request);
  endtask

  bit measurement_request = 1'b0;
  int measurement_mode = 0;
  bit measurement_report = 1'b0;

  always begin : measurement_service
    wait (measurement_request);
    run_case_measurement_body(measurement_mode, measurement_report);
    measurement_request = 1'b0;
  end

  task automatic run_case_measurement(input int mode, input bit report_cycles);
    measurement_mode = mode;
    measurement_report = report_cycles;
    measurement_request = 1'b1;
    wait (!measurement_request);
  endtask

  task automatic prepare_case(input string name, output bit ok);
    load_case(name, ok);
    if (!ok) return;
    apply_case_config();
    expected_drops = 0;
  endtask

  task automatic run_case(input string name, input int mode, input bit full, input bit report_cycles);
    bit ok;
    section = {"case ", name};
    prepare_case(name, ok);
    if (!ok) return;
    run_case_measurement(mode, report_cycles);
    compare_case(full);
  endtask

  task automatic report_capture_cycles();
    $display("FIGURE pair_cycles %0d", pair_cycles_max);
    $display("FIGURE noise_cycles %0d", noise_cycles_max);
    if (pair_cycles_max > PAIR_LIMIT) fail($sformatf("pair capture took %0d cycles, limit %0d", pair_cycles_max, PAIR_LIMIT));
    if (noise_cycles_max > NOISE_LIMIT) fail($sformatf("noise capture took %0d cycles, limit %0d", noise_cycles_max, NOISE_LIMIT));
  endtask

  // ---------------------------------------------------------------------------
  // Own configurations for protocol runs

  task automatic own_configuration();
    use_case_streams = 1'b0;
    stream_salt = next_random();
    reg_write(ADDR_CAPTURES, 32'h0);
    reg_write(ADDR_OBS_DELAY, 32'(random_range(2, 20)));
  endtask

  // Access latency of an idle slave, in reg_clk edges from the drive point.
  int write_latency = 1;
  int read_latency = 1;

  task automatic calibrate_latency();
    access_t access;
    longint started;
    align_drive();
    started = reg_edge;
    axi_write(BASE_CAP_OBS + 14'h7FC, 32'h0, 4'hF, access);
    write_latency = int'(access.accept_edge - started);
    align_drive();
    started = reg_edge;
    axi_read(BASE_CAP_OBS + 14'h7FC, access);
    read_latency = int'(access.accept_edge - started);
    if (write_latency < 1 || read_latency < 1) fail("access latency calibration failed");
    $display("idle slave accepts writes after %0d and reads after %0d reg_clk edges", write_latency, read_latency);
  endtask

  // An access and a trigger placed `offset` core cycles after the access's
  // planned acceptance edge; with a resume delay of 0 or more the streams
  // resume that many cycles after the trigger.
  task automatic collide(input bit idle, input bit is_write, input logic [13:0] address, input logic [31:0] data,
                         input int offset, input int resume_delay, output access_t access, output longint trigger_at);
    longint start_cycle;
    longint planned_trigger;
    longint resume_at;
    bit posted;
    bit fired;
    bit resumed;
    align_drive();
    start_cycle = core_cycle + 16;
    planned_trigger = start_cycle + 2 * (is_write ? write_latency : read_latency) + offset;
    posted = 1'b0;
    fired = 1'b0;
    resumed = resume_delay < 0;
    resume_at = 0;
    trigger_at = 0;
    while (!(posted && fired && resumed)) begin
      @(negedge core_clk);
      if (!posted && core_cycle >= start_cycle && reg_clk) begin
        last_drive_time = $realtime;
        if (is_write) axi_write_post(address, data, 4'hF);
        else axi_read_post(address);
        posted = 1'b1;
      end
      if (!fired && core_cycle >= planned_trigger - 1) begin
        trigger_at = fire_trigger(idle, random_range(1, 3));
        resume_at = core_cycle + resume_delay;
        fired = 1'b1;
      end
      if (fired && !resumed && core_cycle >= resume_at) begin
        obs_pattern = 0;
        ref_pattern = 0;
        obs_stall = -1;
        ref_stall = -1;
        resumed = 1'b1;
      end
    end
    if (is_write) axi_write_finish(access);
    else axi_read_finish(access);
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload and tracking

  task automatic test_case_run(input string name);
    run_case(name, 0, 1'b1, 1'b1);
    $display("FIGURE measure_start_ns %0d", longint'(real'(measure_start_cycle) * period_ns));
    $display("FIGURE measure_end_ns %0d", longint'(real'(measure_end_cycle) * period_ns));
    report_capture_cycles();
  endtask

  // The tracking case, then large steps that move the gain and the delay on
  // every sample, with both updates on and each alone.
  task automatic test_tracking();
    string names [3] = '{"steps_both", "steps_gain", "steps_delay"};
    run_case("tracking", 0, 1'b1, 1'b1);
    $display("FIGURE measure_start_ns %0d", longint'(real'(measure_start_cycle) * period_ns));
    $display("FIGURE measure_end_ns %0d", longint'(real'(measure_end_cycle) * period_ns));
    foreach (names[i]) begin
      section = {"reset before ", names[i]};
      both_reset_pulse(RESET_MINIMUM);
      reg_wait(4);
      run_case(names[i], i, 1'b1, 1'b1);
    end
    report_capture_cycles();
  endtask

  // ---------------------------------------------------------------------------
  // Run: limits

  // Registers that a measurement leaves behind, read with the engine idle.
  task automatic expect_idle_registers(input logic [31:0] events, input string what);
    reg_expect(ADDR_EVENTS, events, {what, ": EVENTS"});
    reg_expect(ADDR_REDUCE_STATUS, expected_result["REDUCE_STATUS"], {what, ": REDUCE_STATUS"});
    reg_expect(ADDR_STATUS, 32'h0, {what, ": STATUS"});
    reg_expect(ADDR_ACLR_LOWER, expected_result["ACLR_LOWER"], {what, ": ACLR_LOWER"});
    reg_expect(ADDR_ACLR_UPPER, expected_result["ACLR_UPPER"], {what, ": ACLR_UPPER"});
    reg_expect(ADDR_DROP_COUNT, 32'(expected_drops), {what, ": DROP_COUNT"});
    reg_expect(ADDR_CAPTURE_COUNT, expected_result["CAPTURE_COUNT"], {what, ": CAPTURE_COUNT"});
  endtask

  // Long after reduce has finished, so that no unit clock runs for it, each
  // set event is cleared alone by write-1-to-clear. Writes of 0, writes
  // without the byte strobe and writes to the read-only REDUCE_STATUS must
  // leave every status bit as it was, and only START clears REDUCE_STATUS.
  task automatic check_event_clears(input string name);
    logic [31:0] events;
    logic [31:0] event_bit;
    int set_bits [$];
    int pick;
    access_t access;

    section = {name, ": event clears while idle"};
    reg_wait(random_range(100, 300));
    events = EVENT_DONE | EVENT_OVERRUN | EVENT_CAPTURE_DONE;
    if (expected_result["EVENTS_SATURATION"][0]) events |= EVENT_SATURATION;
    if (expected_result["EVENTS_OVERFLOW"][0]) events |= EVENT_OVERFLOW;
    expect_idle_registers(events, "idle after the measurement");
    reg_write(ADDR_IRQ_ENABLE, 32'h1F);
    check_irq_follows("every event enabled");

    reg_write(ADDR_EVENTS, 32'h0);
    reg_write(ADDR_EVENTS, 32'hFFFF_FFFF, 4'b1110);
    reg_write(ADDR_EVENTS, 32'hFFFF_FFE0);
    for (int b = 0; b <= 4; b++) begin
      axi_write(ADDR_REDUCE_STATUS, b == 4 ? 32'hFFFF_FFFF : 32'(1) << b, 4'hF, access);
      if (access.resp != RESP_OKAY && access.resp != RESP_SLVERR)
        fail($sformatf("write to REDUCE_STATUS answered %b", access.resp));
    end
    expect_idle_registers(events, "after writes that clear nothing");
    check_irq_follows("after writes that clear nothing");

    for (int b = 0; b < 5; b++) if (events[b]) set_bits.push_back(b);
    $display("%s: EVENTS %h cleared bit by bit while idle, REDUCE_STATUS %h kept", name, events,
             expected_result["REDUCE_STATUS"]);
    while (set_bits.size() > 0) begin
      pick = random_range(0, set_bits.size() - 1);
      event_bit = 32'(1) << set_bits[pick];
      reg_write(ADDR_EVENTS, event_bit);
      events &= ~event_bit;
      expect_idle_registers(events, $sformatf("after clearing EVENTS bit %0d", set_bits[pick]));
      check_irq_follows($sformatf("after clearing EVENTS bit %0d", set_bits[pick]));
      set_bits.delete(pick);
    end
    if (done_irq) fail("done_irq high with every event cleared");

    reg_write(ADDR_COMMAND, COMMAND_START);
    wait_status(STATUS_BUSY, STATUS_BUSY, 20, "START after the clears");
    expect_results_cleared("after START");
    reg_write(ADDR_COMMAND, COMMAND_ABORT);
    wait_status(32'h7, 32'h0, 20, "ABORT after the clears");
    expect_results_cleared("after ABORT");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // One reduce point: silent captures, with the spectrum words written while
  // the engine waits for the noise trigger, so reduce sees those words alone.
  task automatic reduce_point(ref logic [13:0] window_addr [$], ref logic [31:0] window_data [$],
                              input logic [31:0] lower, input logic [31:0] upper, input logic [31:0] status);
    longint trigger_at;
    int rises;
    bit seen;

    start_measurement();
    wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
    rises = irq_rises;
    @(negedge core_clk);
    trigger_at = fire_trigger(1'b0, random_range(1, 3));
    wait_irq_rise(rises, 40000, "pair capture", seen);
    if (!seen) return;
    clear_capture_done();
    reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_ARMED, "STATUS before the window writes");
    foreach (window_addr[i]) reg_write(window_addr[i], window_data[i]);

    rises = irq_rises;
    wait_trigger_low();
    core_wait(random_range(1, 4));
    trigger_at = fire_trigger(1'b1, random_range(1, 3));
    wait_irq_rise(rises, 40000, "noise capture", seen);
    if (!seen) return;
    clear_capture_done();
    wait_status(STATUS_BUSY, 32'h0, 2000, "done");
    stop_streams();
    reg_expect(ADDR_EVENTS, EVENT_DONE, "EVENTS");
    reg_expect(ADDR_CAPTURE_COUNT, 32'h0000_0101, "CAPTURE_COUNT");
    reg_expect(ADDR_ACLR_LOWER, lower, "ACLR_LOWER");
    reg_expect(ADDR_ACLR_UPPER, upper, "ACLR_UPPER");
    reg_expect(ADDR_REDUCE_STATUS, status, "REDUCE_STATUS");
  endtask

  task automatic test_reduce_points();
    string path;
    string tag;
    int fd;
    bit ok;
    int point;
    int points;
    logic [31:0] address;
    logic [31:0] value;
    logic [31:0] lower;
    logic [31:0] upper;
    logic [31:0] status;
    logic [13:0] window_addr [$];
    logic [31:0] window_data [$];

    section = "reduce points";
    path = {case_root, "/reduce/points.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({path, " missing"});
      return;
    end
    use_case_streams = 1'b1;
    obs_length = 0;
    ref_length = 0;
    reg_write(ADDR_IRQ_ENABLE, EVENT_CAPTURE_DONE);
    points = 0;
    while ($fscanf(fd, "%s", tag) == 1) begin
      if (tag == "P") ok = $fscanf(fd, "%d", point) == 1;
      else if (tag == "C" || tag == "W") ok = $fscanf(fd, "%h %h", address, value) == 2;
      else if (tag == "R") ok = $fscanf(fd, "%h %h %h", lower, upper, status) == 3;
      else ok = 1'b0;
      if (!ok) begin
        fail({path, ": a line does not parse after ", tag});
        break;
      end
      if (tag == "P") begin
        section = $sformatf("reduce point %0d", point);
        window_addr.delete();
        window_data.delete();
      end else if (tag == "C") reg_write(address[13:0], value);
      else if (tag == "W") begin
        window_addr.push_back(address[13:0]);
        window_data.push_back(value);
      end else begin
        reduce_point(window_addr, window_data, lower, upper, status);
        points++;
      end
    end
    $fclose(fd);
    $display("%0d reduce points", points);
    if (points == 0) fail({path, " holds no point"});
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_limits();
    string names [5] = '{"reset_gain", "fullscale", "clamp", "main_zero", "overflow"};
    keep_events = 1'b1;
    foreach (names[i]) begin
      if (i > 0) begin
        section = {"reset before ", names[i]};
        both_reset_pulse(RESET_MINIMUM);
        reg_wait(4);
      end
      run_case(names[i], 0, 1'b1, 1'b1);
      check_event_clears(names[i]);
    end
    keep_events = 1'b0;
    report_capture_cycles();
    test_reduce_points();
  endtask

  // ---------------------------------------------------------------------------
  // Run: registers

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] value;
    logic [13:0] reserved [$];
    logic [13:0] address;
    logic [13:0] probe_words [$];
    logic [31:0] probe_values [$];
    access_t write_access;
    access_t read_access;
    bit ok;
    int depth;
    logic [13:0] base;

    section = "reset values";
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    check_config_registers("reset");
    check_core_cleared("reset");
    if (done_irq !== 1'b0) fail("done_irq high after reset");

    section = "reserved addresses";
    probe_words = '{BASE_TWIDDLE, BASE_TWIDDLE + 14'h3FC, BASE_WINDOW, BASE_WINDOW + 14'h3FC, BASE_CAP_OBS,
                    BASE_CAP_REF + 14'h7FC, BASE_SPEC_RES, BASE_SPEC_NOISE + 14'h7FC};
    foreach (probe_words[i]) begin
      probe_values.push_back(next_random());
      reg_write(probe_words[i], probe_values[i]);
    end
    reserved = '{14'h01C, 14'h04C, 14'h05C, 14'h06C, 14'h070, 14'h07C, 14'h080, 14'h0FC, 14'h100, 14'h200,
                 14'h3FC, 14'h0C00, 14'h0C04, 14'h0E00, 14'h0FFC, 14'h3800, 14'h3804, 14'h3BFC, 14'h3FFC};
    repeat (6) reserved.push_back(14'(random_range(14'h06C >> 2, 14'h3FC >> 2) << 2));
    repeat (3) reserved.push_back(14'(random_range(14'h0C00 >> 2, 14'h0FFC >> 2) << 2));
    repeat (3) reserved.push_back(14'(random_range(14'h3800 >> 2, 14'h3FFC >> 2) << 2));
    foreach (reserved[i]) begin
      read_expect_response(reserved[i], RESP_DECERR, "reserved read", data);
      if (data !== 32'h0) fail($sformatf("reserved address %h read %h", reserved[i], data));
      write_expect_response(reserved[i], next_random(), 4'hF, RESP_DECERR, "reserved write");
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID after reserved writes");
    check_config_registers("after reserved writes");
    check_core_cleared("after reserved writes");
    foreach (probe_words[i]) reg_expect(probe_words[i], probe_values[i], "window word after reserved writes");

    section = "configuration registers";
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      address = config_address(i);
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, config_mask(i), "all ones");
      reg_write(address, 32'h0);
      reg_expect(address, 32'h0, "all zeros");
      value = next_random();
      reg_write(address, value);
      reg_expect(address, value & config_mask(i), "random value");
      reg_write(address, 32'hFFFF_FFFF);
      expected = config_mask(i);
      for (int lane = 0; lane < 4; lane++) begin
        reg_write(address, 32'h0, 4'(1 << lane));
        expected = expected & ~(32'hFF << (8 * lane));
        reg_expect(address, expected, $sformatf("byte %0d cleared alone", lane));
      end
      reg_write(address, config_default(i));
    end
    check_config_registers("restored");

    section = "read-only registers";
    reserved = '{ADDR_ID, ADDR_STATUS, ADDR_DROP_COUNT, ADDR_CAPTURE_COUNT, ADDR_ACLR_LOWER, ADDR_ACLR_UPPER,
                 ADDR_REDUCE_STATUS, ADDR_TRACK_GAIN_I, ADDR_TRACK_GAIN_Q, ADDR_TRACK_DELAY};
    foreach (reserved[i]) begin
      axi_write(reserved[i], 32'hFFFF_FFFF, 4'hF, write_access);
      if (write_access.resp != RESP_OKAY && write_access.resp != RESP_SLVERR)
        fail($sformatf("write to read-only %h answered %b", reserved[i], write_access.resp));
    end
    reg_write(ADDR_EVENTS, 32'h1F);
    reg_expect(ADDR_ID, ID_VALUE, "ID after writes");
    check_core_cleared("after writes to read-only registers");

    section = "command strobes";
    reg_write(ADDR_GAIN_INIT_I, 32'h0000_C000);
    reg_write(ADDR_GAIN_INIT_Q, 32'h0003_F000);
    reg_write(ADDR_DELAY_INIT, 32'h0FF0_0000);
    reg_expect(ADDR_GAIN_INIT_Q, 32'h0003_F000, "GAIN_INIT_Q reads without sign extension");
    reg_write(ADDR_COMMAND, COMMAND_LOAD_TRACK, 4'b1110);
    reg_write(ADDR_COMMAND, COMMAND_START, 4'b1110);
    reg_write(ADDR_COMMAND, 32'hFFFF_FF00);
    reg_wait(4);
    check_core_cleared("commands with their byte strobe off");
    reg_write(ADDR_COMMAND, COMMAND_LOAD_TRACK, 4'b0001);
    check_tracking(32'h0000_C000, 32'h0003_F000, 32'h0FF0_0000, "LOAD_TRACK");
    reg_write(ADDR_GAIN_INIT_I, 32'h0002_0000);
    reg_write(ADDR_GAIN_INIT_Q, 32'h0001_FFFF);
    reg_write(ADDR_DELAY_INIT, 32'h07FF_FFFF);
    reg_write(ADDR_COMMAND, COMMAND_LOAD_TRACK);
    check_tracking(32'h0002_0000, 32'h0001_FFFF, 32'h07FF_FFFF, "LOAD_TRACK at the range ends");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after LOAD_TRACK");

    section = "windows while idle";
    for (int w = 0; w < 7; w++) begin
      base = w == 0 ? BASE_TWIDDLE : w == 1 ? BASE_WINDOW : w == 2 ? BASE_CAP_OBS : w == 3 ? BASE_CAP_REF :
             w == 4 ? BASE_SPEC_RES : w == 5 ? BASE_SPEC_REF : BASE_SPEC_NOISE;
      depth = w < 2 ? 256 : 512;
      probe_words.delete();
      probe_values.delete();
      probe_words.push_back(base);
      for (int bit_index = 0; (1 << bit_index) < depth; bit_index++) probe_words.push_back(base + 14'(4 << bit_index));
      probe_words.push_back(base + 14'(4 * (depth - 1)));
      repeat (3) probe_words.push_back(base + 14'(4 * random_range(0, depth - 1)));
      foreach (probe_words[i]) begin
        probe_values.push_back(mix(32'(probe_words[i]) ^ stream_salt ^ 32'h5a5a_0000));
        reg_write(probe_words[i], probe_values[i]);
      end
      foreach (probe_words[i]) reg_expect(probe_words[i], probe_values[i], "window word");
      address = base + 14'(4 * random_range(0, depth - 1));
      reg_write(address, 32'h1122_3344);
      reg_write(address, 32'hAABB_CCDD, 4'b0101);
      reg_expect(address, 32'h11BB_33DD, "window byte strobes");
      reg_write(address, 32'h5566_7788, 4'b1010);
      reg_expect(address, 32'h55BB_77DD, "window byte strobes again");
    end

    section = "write and read together";
    probe_words = '{ADDR_OBS_DELAY, ADDR_LOWER_RANGE, BASE_TWIDDLE + 14'h044, BASE_SPEC_REF + 14'h100};
    foreach (probe_words[i]) begin
      value = next_random();
      if (config_index(probe_words[i]) >= 0) value = value & config_mask(config_index(probe_words[i]));
      align_drive();
      axi_write_post(probe_words[i], value, 4'hF);
      axi_read_post(probe_words[i]);
      axi_write_finish(write_access);
      axi_read_finish(read_access);
      if (write_access.resp != RESP_OKAY || read_access.resp != RESP_OKAY) fail("simultaneous write and read failed");
      else shadow_write(probe_words[i], value, 4'hF);
      if (write_access.accept_edge >= read_access.accept_edge) fail("the read was accepted before the simultaneous write");
      if (read_access.rdata !== value)
        fail($sformatf("read beside a write to %h returned %h, written %h", probe_words[i], read_access.rdata, value));
    end
    reg_write(ADDR_OBS_DELAY, 32'h2);
    reg_write(ADDR_LOWER_RANGE, 32'h0);

    section = "one transaction at a time";
    test_transaction_order();

    section = "windows while armed";
    own_configuration();
    reg_write(BASE_SPEC_RES + 14'h10, 32'hDEAD_BEEF);
    reg_write(BASE_SPEC_REF + 14'h7FC, 32'h1234_5678);
    reg_write(BASE_SPEC_NOISE, 32'h0BAD_F00D);
    start_measurement();
    wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
    reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_ARMED, "STATUS while armed");
    reg_expect(BASE_SPEC_RES + 14'h10, 32'h0, "SPEC_RES cleared by START");
    reg_expect(BASE_SPEC_REF + 14'h7FC, 32'h0, "SPEC_REF cleared by START");
    reg_expect(BASE_SPEC_NOISE, 32'h0, "SPEC_NOISE cleared by START");
    for (int k = 0; k < 24; k++) begin
      reg_expect(BASE_SPEC_RES + 14'(4 * random_range(0, 511)), 32'h0, "SPEC_RES cleared");
      reg_expect(BASE_SPEC_REF + 14'(4 * random_range(0, 511)), 32'h0, "SPEC_REF cleared");
      reg_expect(BASE_SPEC_NOISE + 14'(4 * random_range(0, 511)), 32'h0, "SPEC_NOISE cleared");
    end
    for (int w = 0; w < 7; w++) begin
      base = w == 0 ? BASE_TWIDDLE : w == 1 ? BASE_WINDOW : w == 2 ? BASE_CAP_OBS : w == 3 ? BASE_CAP_REF :
             w == 4 ? BASE_SPEC_RES : w == 5 ? BASE_SPEC_REF : BASE_SPEC_NOISE;
      address = base + 14'(4 * random_range(0, w < 2 ? 255 : 511));
      value = next_random();
      reg_write(address, value);
      reg_expect(address, value, "window word written while armed");
    end
    reg_write(ADDR_COMMAND, COMMAND_ABORT);
    wait_status(32'h7, 32'h0, 20, "ABORT while armed");
    stop_streams();

    section = "windows refused while processing";
    refused_while_processing();
  endtask

  // Raw handshakes: a transaction waits for the previous response, and a
  // write needs both AW and W.
  task automatic test_transaction_order();
    bit accepted;
    int edges;

    // read presented while a write response is held back
    align_drive();
    s_axil_awaddr = ADDR_PSHIFT;
    s_axil_wdata = 32'h0000_0305;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b0;
    accepted = 1'b0;
    for (edges = 0; edges < 40 && !accepted; edges++) begin
      to_sample();
      accepted = s_axil_awready && s_axil_wready;
      to_drive();
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (!accepted) fail("write not accepted");
    s_axil_araddr = ADDR_PSHIFT;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    for (int i = 0; i < 8; i++) begin
      to_sample();
      if (s_axil_arready) fail("read accepted while the write response was held");
      to_drive();
    end
    s_axil_bready = 1'b1;
    accepted = 1'b0;
    for (edges = 0; edges < 40 && !accepted; edges++) begin
      to_sample();
      accepted = s_axil_bvalid;
      if (accepted && s_axil_bresp != RESP_OKAY) fail("held write answered an error");
      to_drive();
    end
    s_axil_bready = 1'b0;
    accepted = 1'b0;
    for (edges = 0; edges < 40 && !accepted; edges++) begin
      to_sample();
      accepted = s_axil_arready;
      to_drive();
    end
    s_axil_arvalid = 1'b0;
    if (!accepted) fail("read not accepted after the write response");

    // write presented while the read response is held back
    s_axil_rready = 1'b0;
    reg_wait(3);
    s_axil_awaddr = ADDR_PSHIFT;
    s_axil_wdata = 32'h0000_0000;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    for (int i = 0; i < 8; i++) begin
      to_sample();
      if (s_axil_awready || s_axil_wready) fail("write accepted while the read response was held");
      if (!s_axil_rvalid) fail("read response dropped before it was taken");
      else if (s_axil_rdata !== 32'h0000_0305) fail($sformatf("held read returned %h", s_axil_rdata));
      to_drive();
    end
    s_axil_rready = 1'b1;
    s_axil_bready = 1'b1;
    accepted = 1'b0;
    for (edges = 0; edges < 40 && !accepted; edges++) begin
      to_sample();
      accepted = s_axil_awready && s_axil_wready;
      to_drive();
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_rready = 1'b0;
    if (!accepted) fail("write not accepted after the read response");
    accepted = 1'b0;
    for (edges = 0; edges < 40 && !accepted; edges++) begin
      to_sample();
      accepted = s_axil_bvalid;
      to_drive();
    end
    s_axil_bready = 1'b0;

    // AW alone, then W
    reg_wait(2);
    s_axil_awaddr = ADDR_PSHIFT;
    s_axil_awvalid = 1'b1;
    for (int i = 0; i < 5; i++) begin
      to_sample();
      if (s_axil_awready && s_axil_awvalid) fail("AW accepted without W");
      to_drive();
    end
    s_axil_wdata = 32'h0000_0A00;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    accepted = 1'b0;
    for (edges = 0; edges < 40 && !accepted; edges++) begin
      to_sample();
      accepted = s_axil_awready && s_axil_wready;
      to_drive();
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    accepted = 1'b0;
    for (edges = 0; edges < 40 && !accepted; edges++) begin
      to_sample();
      accepted = s_axil_bvalid;
      to_drive();
    end
    s_axil_bready = 1'b0;
    shadow_write(ADDR_PSHIFT, 32'h0000_0A00, 4'hF);

    // W alone, then AW
    reg_wait(2);
    s_axil_wdata = 32'h0000_0003;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    for (int i = 0; i < 5; i++) begin
      to_sample();
      if (s_axil_wready && s_axil_wvalid) fail("W accepted without AW");
      to_drive();
    end
    s_axil_awaddr = ADDR_PSHIFT;
    s_axil_awvalid = 1'b1;
    s_axil_bready = 1'b1;
    accepted = 1'b0;
    for (edges = 0; edges < 40 && !accepted; edges++) begin
      to_sample();
      accepted = s_axil_awready && s_axil_wready;
      to_drive();
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    accepted = 1'b0;
    for (edges = 0; edges < 40 && !accepted; edges++) begin
      to_sample();
      accepted = s_axil_bvalid;
      to_drive();
    end
    s_axil_bready = 1'b0;
    shadow_write(ADDR_PSHIFT, 32'h0000_0003, 4'hF);
    reg_expect(ADDR_PSHIFT, 32'h0000_0003, "PSHIFT after split AW and W");
    reg_write(ADDR_PSHIFT, 32'h0);
  endtask

  // The small case with a stream of refused accesses during each capture's
  // processing; any access that slipped through shows in the results.
  task automatic refused_while_processing();
    bit ok;
    longint trigger_at;
    int rises;
    bit seen;
    logic [31:0] data;
    logic [31:0] status;
    logic [13:0] base;
    int window_index;
    int depth;
    access_t access;

    prepare_case("small", ok);
    if (!ok) return;
    reg_write(ADDR_IRQ_ENABLE, EVENT_CAPTURE_DONE);
    start_measurement();
    wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
    for (int i = 0; i < case_triggers; i++) begin
      rises = irq_rises;
      auto_capture(i, trigger_at);
      reg_read(ADDR_STATUS, status);
      if (status !== (STATUS_BUSY | STATUS_PROCESSING))
        fail($sformatf("STATUS %h during processing", status));
      while (core_cycle < trigger_at + (case_trigger_idle[i] ? 2500 : 4000)) begin
        window_index = random_range(0, 6);
        base = window_index == 0 ? BASE_TWIDDLE : window_index == 1 ? BASE_WINDOW :
               window_index == 2 ? BASE_CAP_OBS : window_index == 3 ? BASE_CAP_REF :
               window_index == 4 ? BASE_SPEC_RES : window_index == 5 ? BASE_SPEC_REF : BASE_SPEC_NOISE;
        depth = window_index < 2 ? 256 : 512;
        if (next_random() % 2 == 0)
          write_expect_response(base + 14'(4 * random_range(0, depth - 1)), next_random(), 4'(random_range(1, 15)),
                                RESP_SLVERR, "window write while processing");
        else
          read_expect_response(base + 14'(4 * random_range(0, depth - 1)), RESP_SLVERR, "window read while processing", data);
      end
      wait_irq_rise(rises, 40000, $sformatf("capture %0d", i), seen);
      if (!seen) return;
      clear_capture_done();
    end
    wait_status(STATUS_BUSY, 32'h0, 2000, "done");
    compare_case(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Run: collisions of window accesses with a trigger

  int sweep_okay_low [6];
  int sweep_slverr_high [6];

  task automatic collision_step(input int combination, input int offset, input bit last_word);
    bit idle;
    bit is_write;
    bit observation;
    int count;
    int kept;
    int captured;
    logic [13:0] base;
    logic [13:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] before_obs [0:15];
    logic [31:0] before_ref [0:15];
    logic [31:0] before_target;
    access_t access;
    longint trigger_at;
    longint accept_cycle;
    longint response_cycle;
    int actual;
    int waited;

    idle = combination >= 4;
    is_write = combination % 2 == 0;
    observation = combination >= 4 || combination % 4 >= 2;
    base = observation ? BASE_CAP_OBS : BASE_CAP_REF;
    address = base + (last_word ? 14'h7FC : 14'h000);
    kept = 12;

    // known content
    for (int k = 0; k < kept; k++) begin
      before_obs[k] = next_random();
      before_ref[k] = next_random();
      reg_write(BASE_CAP_OBS + 14'(4 * k), before_obs[k]);
      reg_write(BASE_CAP_REF + 14'(4 * k), before_ref[k]);
    end
    before_target = next_random();
    if (last_word) reg_write(address, before_target);
    else before_target = observation ? before_obs[0] : before_ref[0];

    start_measurement();
    wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
    @(negedge core_clk);
    count = (obs_count > ref_count ? obs_count : ref_count) + random_range(8, 30);
    if (idle) begin
      obs_stall = count;
      ref_stall = count;
    end else begin
      ref_stall = count;
      obs_stall = count + 1;
    end
    waited = 0;
    while (!(idle ? obs_count == count : (ref_count == count && obs_count == count + 1)) && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 2000) fail("streams did not stop at the capture's first sample");
    wait_trigger_low();
    value = next_random();
    collide(idle, is_write, address, value, offset, random_range(1, 2), access, trigger_at);

    // let part of the capture land, then stop it
    waited = 0;
    while (waited < 2000 && (idle ? obs_count < count + kept + 8 :
                             (ref_count < count + kept + 8 || obs_count < count + obs_delay_now + kept + 8))) begin
      @(negedge core_clk);
      waited++;
    end
    reg_write(ADDR_COMMAND, COMMAND_ABORT);
    wait_status(32'h7, 32'h0, 20, "ABORT during capture");
    stop_streams();

    // response against the trigger
    accept_cycle = edge_cycle(access.accept_edge);
    response_cycle = edge_cycle(access.response_edge);
    actual = int'(trigger_at - accept_cycle);
    if (access.resp != RESP_OKAY && access.resp != RESP_SLVERR)
      fail($sformatf("combination %0d offset %0d: response %b", combination, actual, access.resp));
    if (trigger_at <= accept_cycle - 4 && access.resp != RESP_SLVERR)
      fail($sformatf("combination %0d: access accepted %0d cycles after the trigger was granted",
                     combination, -actual));
    if (trigger_at > response_cycle && access.resp != RESP_OKAY)
      fail($sformatf("combination %0d: access answered before the trigger was refused", combination));
    if (access.resp == RESP_OKAY && actual < sweep_okay_low[combination]) sweep_okay_low[combination] = actual;
    if (access.resp == RESP_SLVERR && actual > sweep_slverr_high[combination]) sweep_slverr_high[combination] = actual;
    if (!is_write && access.resp == RESP_OKAY && access.rdata !== before_target)
      fail($sformatf("combination %0d offset %0d: granted read returned %h, expected %h",
                     combination, actual, access.rdata, before_target));

    // captured words
    for (int k = 0; k < kept; k++) begin
      reg_read(BASE_CAP_OBS + 14'(4 * k), data);
      value = idle ? obs_word(count + k) : obs_word(count + obs_delay_now + k);
      if (data !== value)
        fail($sformatf("combination %0d offset %0d: CAP_OBS[%0d] read %h, expected %h", combination, actual, k, data, value));
      reg_read(BASE_CAP_REF + 14'(4 * k), data);
      value = idle ? before_ref[k] : ref_sample(count + k);
      if (data !== value)
        fail($sformatf("combination %0d offset %0d: CAP_REF[%0d] read %h, expected %h", combination, actual, k, data, value));
    end
    if (last_word) begin
      reg_read(address, data);
      value = is_write && access.resp == RESP_OKAY ? access.data : before_target;
      if (data !== value)
        fail($sformatf("combination %0d offset %0d: target word read %h, expected %h", combination, actual, data, value));
    end
  endtask

  task automatic test_collisions();
    bit ok;
    longint trigger_at;
    access_t access;
    int rises;
    bit seen;
    string names [6] = '{"pair, CAP_REF write", "pair, CAP_REF read", "pair, CAP_OBS write",
                         "pair, CAP_OBS read", "noise, CAP_OBS write", "noise, CAP_OBS read"};

    section = "collision sweep";
    own_configuration();
    calibrate_latency();
    for (int c = 0; c < 6; c++) begin
      sweep_okay_low[c] = 1000;
      sweep_slverr_high[c] = -1000;
      for (int offset = -6; offset <= 8; offset++) collision_step(c, offset, offset % 2 != 0);
      $display("%s: refused up to offset %0d, granted from offset %0d", names[c], sweep_slverr_high[c], sweep_okay_low[c]);
      if (sweep_slverr_high[c] >= sweep_okay_low[c])
        fail($sformatf("%s: refusals and grants interleave over the trigger offset", names[c]));
      if (sweep_okay_low[c] == 1000 || sweep_slverr_high[c] == -1000)
        fail($sformatf("%s: sweep did not cross from refused to granted", names[c]));
    end

    // the small case with granted accesses right before each trigger
    section = "collision with the small case";
    prepare_case("small", ok);
    if (!ok) return;
    reg_write(ADDR_IRQ_ENABLE, EVENT_CAPTURE_DONE);
    start_measurement();
    wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
    for (int i = 0; i < case_triggers; i++) begin
      rises = irq_rises;
      @(negedge core_clk);
      if (case_trigger_idle[i]) begin
        obs_stall = case_trigger_count[i];
        ref_stall = case_trigger_count[i];
      end else begin
        ref_stall = case_trigger_count[i];
        obs_stall = case_trigger_count[i] + 1;
      end
      while (case_trigger_idle[i] ? obs_count < case_trigger_count[i] :
             (ref_count < case_trigger_count[i] || obs_count < case_trigger_count[i] + 1))
        @(negedge core_clk);
      wait_trigger_low();
      if (case_trigger_idle[i])
        collide(1'b1, 1'b0, BASE_CAP_OBS + 14'h10, 32'h0, sweep_okay_low[5], 1, access, trigger_at);
      else
        collide(1'b0, 1'b1, BASE_CAP_REF + 14'h7FC, next_random(), sweep_okay_low[0], 1, access, trigger_at);
      if (access.resp != RESP_OKAY) fail($sformatf("access beside capture %0d answered %b", i, access.resp));
      wait_irq_rise(rises, 40000, $sformatf("capture %0d", i), seen);
      if (!seen) return;
      clear_capture_done();
    end
    wait_status(STATUS_BUSY, 32'h0, 2000, "done");
    compare_case(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Run: events and commands across the clocks

  task automatic test_events();
    bit ok;
    logic [31:0] data;
    logic [31:0] events;
    logic [31:0] drops;
    longint trigger_at;
    access_t access;
    int rises;
    int overrun_at [int];
    int last_zero;
    int first_one;
    longint accept_cycle;
    longint response_cycle;
    int actual;
    bit seen;

    // captures ending on both parities, interrupts counted
    for (int parity = 0; parity < 2; parity++) begin
      section = $sformatf("small case, triggers on parity %0d", parity);
      prepare_case("small", ok);
      if (!ok) return;
      rises = irq_rises;
      run_case_measurement(1 + parity, 1'b0);
      if (irq_rises - rises != case_triggers)
        fail($sformatf("%0d done_irq rises for %0d captures", irq_rises - rises, case_triggers));
      compare_case(parity == 0);
      rises = irq_rises;
      reg_write(ADDR_IRQ_ENABLE, EVENT_DONE);
      reg_wait(4);
      if (!done_irq || irq_rises != rises + 1) fail("done_irq did not follow the done event once enabled");
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
      reg_wait(4);
      if (done_irq) fail("done_irq stayed high with its enables cleared");
      if (parity == 0) begin
        section = "interrupt enables";
        for (int b = 0; b < 5; b++) begin
          reg_write(ADDR_IRQ_ENABLE, 32'(1 << b));
          check_irq_follows($sformatf("enable bit %0d", b));
        end
        reg_write(ADDR_IRQ_ENABLE, EVENT_DONE);
        reg_write(ADDR_EVENTS, EVENT_DONE, 4'b1110);
        reg_write(ADDR_EVENTS, 32'h0);
        reg_wait(4);
        if (!done_irq) fail("EVENTS done cleared by a write without its strobe or bit");
        reg_write(ADDR_EVENTS, EVENT_DONE);
        reg_expect(ADDR_EVENTS, 32'h0, "EVENTS after clearing done");
        reg_wait(4);
        if (done_irq) fail("done_irq stayed high after done was cleared");
        reg_write(ADDR_IRQ_ENABLE, 32'h0);
      end
    end

    section = "LOAD_TRACK twice";
    load_tracking(32'h0000_E000, 32'h0001_2345, 32'h0123_4567);
    check_tracking(32'h0000_E000, 32'h0001_2345, 32'h0123_4567, "first LOAD_TRACK");
    load_tracking(32'h0003_0000, 32'h0002_8000, 32'h0800_0000);
    check_tracking(32'h0003_0000, 32'h0002_8000, 32'h0800_0000, "second LOAD_TRACK");

    section = "commands while processing";
    own_configuration();
    reg_write(ADDR_STEP, 32'h0000_0C0C);
    reg_write(ADDR_IRQ_ENABLE, EVENT_OVERRUN);
    calibrate_latency();
    start_measurement();
    wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
    @(negedge core_clk);
    trigger_at = fire_trigger(1'b0, 2);
    reg_wait(4);
    reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_PROCESSING, "STATUS after the trigger");
    reg_write(ADDR_GAIN_INIT_I, 32'h0000_4000);
    reg_write(ADDR_GAIN_INIT_Q, 32'h0000_0000);
    reg_write(ADDR_DELAY_INIT, 32'h0000_0000);
    reg_write(ADDR_COMMAND, COMMAND_LOAD_TRACK);
    check_tracking(32'h0003_0000, 32'h0002_8000, 32'h0800_0000, "LOAD_TRACK while processing");

    // clear of overrun against a dropped trigger, stepped over core cycles
    section = "clear against a setting event";
    reg_read(ADDR_DROP_COUNT, drops);
    for (int offset = -8; offset <= 10; offset++) begin
      wait_trigger_low();
      collide(next_random() % 2 == 0, 1'b1, ADDR_EVENTS, EVENT_OVERRUN, offset, -1, access, trigger_at);
      reg_wait(6);
      reg_read(ADDR_EVENTS, events);
      reg_read(ADDR_DROP_COUNT, data);
      if (access.resp != RESP_OKAY) fail("EVENTS clear answered an error");
      if (data != drops + 1) fail($sformatf("DROP_COUNT went from %0d to %0d for one dropped trigger", drops, data));
      drops = data;
      if (done_irq !== events[1]) fail($sformatf("done_irq %b with overrun %b enabled", done_irq, events[1]));
      accept_cycle = edge_cycle(access.accept_edge);
      response_cycle = edge_cycle(access.response_edge);
      actual = int'(trigger_at - accept_cycle);
      overrun_at[actual] = events[1];
      if (trigger_at > response_cycle + 2 && !events[1])
        fail($sformatf("overrun from a trigger %0d cycles after the clear's response was lost",
                       int'(trigger_at - response_cycle)));
    end
    last_zero = -1000;
    first_one = 1000;
    foreach (overrun_at[k]) begin
      if (overrun_at[k] == 0 && k > last_zero) last_zero = k;
      if (overrun_at[k] == 1 && k < first_one) first_one = k;
    end
    $display("overrun cleared for trigger offsets up to %0d, kept from %0d", last_zero, first_one);
    if (last_zero > first_one) fail("the clear and the event do not order consistently over the offset");
    reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_PROCESSING, "STATUS after the sweep (still processing)");

    section = "START while busy";
    reg_read(ADDR_EVENTS, events);
    reg_write(ADDR_COMMAND, COMMAND_START);
    reg_wait(4);
    reg_expect(ADDR_DROP_COUNT, drops, "DROP_COUNT after START while busy");
    reg_read(ADDR_EVENTS, data);
    if ((data & events) != events) fail($sformatf("START while busy cleared events: %h then %h", events, data));
    reg_expect(ADDR_CAPTURE_COUNT, 32'h0, "CAPTURE_COUNT after START while busy");
    wait_event(EVENT_CAPTURE_DONE, 1000, "capture after the sweep");
    reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_ARMED, "STATUS after the capture");
    reg_expect(ADDR_CAPTURE_COUNT, 32'h1, "CAPTURE_COUNT after the capture");
    check_tracking(32'h0003_0000, 32'h0002_8000, 32'h0800_0000, "tracking after LOAD_TRACK during processing");
    reg_write(ADDR_COMMAND, COMMAND_START);
    reg_wait(4);
    reg_expect(ADDR_CAPTURE_COUNT, 32'h1, "CAPTURE_COUNT after START while armed");
    reg_write(ADDR_COMMAND, COMMAND_LOAD_TRACK);
    check_tracking(32'h0000_4000, 32'h0, 32'h0, "LOAD_TRACK while armed");

    section = "ABORT";
    reg_write(ADDR_COMMAND, COMMAND_ABORT | COMMAND_START);
    reg_wait(4);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after ABORT with START");
    reg_read(ADDR_EVENTS, events);
    if (events[0]) fail("ABORT set done");
    reg_write(ADDR_COMMAND, COMMAND_ABORT | COMMAND_START);
    reg_wait(4);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after ABORT with START while idle");
    reg_write(ADDR_COMMAND, COMMAND_ABORT);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after ABORT while idle");
    start_measurement();
    wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
    reg_expect(ADDR_EVENTS, 32'h0, "EVENTS after START");
    reg_expect(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after START");
    @(negedge core_clk);
    trigger_at = fire_trigger(1'b1, 1);
    core_wait(random_range(100, 3000));
    reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_PROCESSING, "STATUS before ABORT");
    reg_write(ADDR_COMMAND, COMMAND_ABORT);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS right after ABORT");
    reg_wait(200);
    reg_read(ADDR_EVENTS, events);
    if (events[0] || events[4]) fail($sformatf("EVENTS %h after ABORT during processing", events));
    stop_streams();
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Run: overrun

  task automatic drop_triggers(input int number, input longint until_cycle, inout int dropped);
    for (int n = 0; n < number && core_cycle < until_cycle; n++) begin
      wait_trigger_low();
      core_wait(random_range(1, 40));
      void'(fire_trigger(next_random() % 2 == 0, random_range(1, 3)));
      dropped++;
    end
  endtask

  task automatic test_overrun();
    bit ok;
    longint trigger_at;
    int dropped;
    int rises;
    bit seen;
    logic [31:0] count;

    section = "trigger while idle";
    @(negedge core_clk);
    void'(fire_trigger(1'b0, 2));
    wait_trigger_low();
    core_wait(3);
    void'(fire_trigger(1'b1, 1));
    reg_wait(10);
    check_core_cleared("trigger while idle");

    section = "overrun with the small case";
    prepare_case("small", ok);
    if (!ok) return;
    reg_write(ADDR_IRQ_ENABLE, EVENT_CAPTURE_DONE);
    start_measurement();
    dropped = 0;
    @(negedge core_clk);
    void'(fire_trigger(1'b0, 1));
    dropped++;
    wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
    reg_expect(ADDR_DROP_COUNT, 32'h1, "DROP_COUNT after a trigger during the clear");
    for (int i = 0; i < case_triggers; i++) begin
      rises = irq_rises;
      auto_capture(i, trigger_at);
      drop_triggers(case_trigger_idle[i] ? 10 : 25, trigger_at + (case_trigger_idle[i] ? 4000 : 9000), dropped);
      wait_irq_rise(rises, 40000, $sformatf("capture %0d", i), seen);
      if (!seen) return;
      clear_capture_done();
      if (i == 0) begin
        // the pair count is complete: another pair trigger is ignored
        reg_read(ADDR_DROP_COUNT, count);
        wait_trigger_low();
        void'(fire_trigger(1'b0, 2));
        reg_wait(20);
        reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_ARMED, "STATUS after a pair trigger beyond the count");
        reg_expect(ADDR_DROP_COUNT, count, "DROP_COUNT after a pair trigger beyond the count");
        reg_expect(ADDR_CAPTURE_COUNT, 32'h1, "CAPTURE_COUNT after a pair trigger beyond the count");
      end
    end
    wait_status(STATUS_BUSY, 32'h0, 2000, "done");
    expected_drops = dropped;
    compare_case(1'b1);

    section = "trigger after done";
    wait_trigger_low();
    void'(fire_trigger(1'b0, 1));
    reg_wait(10);
    reg_expect(ADDR_DROP_COUNT, 32'(dropped), "DROP_COUNT after a trigger while idle");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a trigger while idle");
    start_measurement();
    reg_expect(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after START");
    reg_expect(ADDR_EVENTS, 32'h0, "EVENTS after START");
    reg_write(ADDR_COMMAND, COMMAND_ABORT);
    stop_streams();
  endtask

  // ---------------------------------------------------------------------------
  // Run: end of a measurement

  // The streams start a set number of core cycles after a drive point, so a
  // capture and its processing fall on the same cycles against reg_clk.
  task automatic locked_start(input int phase);
    stop_streams();
    equalize_streams();
    reg_write(ADDR_COMMAND, COMMAND_START);
    wait_status(STATUS_BUSY, STATUS_BUSY, 20, "after START");
    to_drive();
    core_wait(phase);
    obs_count = 0;
    ref_count = 0;
    obs_pattern = 0;
    ref_pattern = 0;
    streams_on = 1'b1;
  endtask

  task automatic expect_results_cleared(input string what);
    reg_expect(ADDR_ACLR_LOWER, 32'h0, {what, ": ACLR_LOWER"});
    reg_expect(ADDR_ACLR_UPPER, 32'h0, {what, ": ACLR_UPPER"});
    reg_expect(ADDR_REDUCE_STATUS, 32'h0, {what, ": REDUCE_STATUS"});
  endtask

  task automatic expect_case_results(input string what);
    reg_expect(ADDR_ACLR_LOWER, expected_result["ACLR_LOWER"], {what, ": ACLR_LOWER"});
    reg_expect(ADDR_ACLR_UPPER, expected_result["ACLR_UPPER"], {what, ": ACLR_UPPER"});
    reg_expect(ADDR_REDUCE_STATUS, expected_result["REDUCE_STATUS"], {what, ": REDUCE_STATUS"});
  endtask

  // One run of the small case, whose tables are already written. With a
  // delay of 0 or more, ABORT is written at the first drive point that many
  // core cycles after the noise trigger. done_after counts from that trigger
  // to the done_irq rise (-1 for none). The outcome is 0 for an abort with
  // the results cleared, 1 for done, and 2 for an abort that came after the
  // results were written but before done.
  task automatic small_case_locked(input int phase, input int abort_delay, output longint done_after,
                                   output int outcome, input bit load_track = 1'b1);
    longint trigger_at;
    int rises;
    logic [31:0] events;
    logic [31:0] status;
    string what;

    what = abort_delay < 0 ? "small case" : $sformatf("ABORT %0d cycles after the noise trigger", abort_delay);
    for (int i = 0; i < case_config_lines; i++)
      if (load_track || case_config_addr[i] != ADDR_COMMAND) reg_write(case_config_addr[i], case_config_data[i]);
    reg_write(ADDR_IRQ_ENABLE, EVENT_DONE);
    locked_start(phase);
    wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
    auto_capture(0, trigger_at);
    expect_results_cleared("results after START");
    rises = irq_rises;
    auto_capture(1, trigger_at);
    if (abort_delay >= 0) begin
      wait_until_cycle(trigger_at + abort_delay);
      align_drive();
      reg_write(ADDR_COMMAND, COMMAND_ABORT);
    end
    wait_status(STATUS_BUSY, 32'h0, 2000, {what, ", idle"});
    stop_streams();
    // done_irq may rise up to three reg_clk cycles after busy falls
    reg_wait(4);
    done_after = irq_rises != rises ? irq_rise_cycle - trigger_at : -1;
    reg_read(ADDR_EVENTS, events);
    reg_read(ADDR_REDUCE_STATUS, status);
    if (done_irq !== events[0]) fail($sformatf("%s: done_irq %b with EVENTS %h", what, done_irq, events));
    outcome = events[0] ? 1 : status != 0 ? 2 : 0;
    if (outcome == 0) expect_results_cleared(what);
    else expect_case_results(what);
    check_tracking(expected_result["TRACK_GAIN_I"], expected_result["TRACK_GAIN_Q"], expected_result["TRACK_DELAY"], what);
  endtask

  // ABORT at the first drive point that many core cycles after the pair
  // trigger of the small case, which lands in one of its transforms. The small
  // case then runs again on the same phase and must match the model.
  task automatic abort_in_transform(input int phase, input int abort_delay);
    longint trigger_at;
    longint unused;
    int outcome;
    logic [31:0] events;
    string what;

    for (int i = 0; i < case_config_lines; i++) reg_write(case_config_addr[i], case_config_data[i]);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    locked_start(phase);
    wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
    auto_capture(0, trigger_at);
    wait_until_cycle(trigger_at + abort_delay);
    align_drive();
    what = $sformatf("ABORT written %0d cycles after the pair trigger, phase %0d", core_cycle - trigger_at, phase);
    reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_PROCESSING, {what, ": STATUS before ABORT"});
    reg_write(ADDR_COMMAND, COMMAND_ABORT);
    reg_expect(ADDR_STATUS, 32'h0, {what, ": STATUS"});
    stop_streams();
    reg_read(ADDR_EVENTS, events);
    if (events[0] || events[4]) fail($sformatf("%s: EVENTS %h", what, events));
    small_case_locked(phase, -1, unused, outcome);
    if (outcome != 1) fail({what, ": the next small case did not complete"});
    compare_case(1'b0);
  endtask

  // ABORT in the align pass of the small case, then the small case again on
  // the same phase without LOAD_TRACK. The cut pass runs with the updates
  // off, so the accumulators keep the case's LOAD_TRACK values. A LOAD_TRACK
  // in between would clear align and hide an in-place write left pending by
  // the ABORT, which the next first ALIGN cycle would put into CAP_OBS or
  // CAP_REF.
  task automatic abort_in_align(input int phase, input int abort_delay);
    longint trigger_at;
    longint unused;
    int outcome;
    logic [31:0] step;
    logic [31:0] gain_i;
    logic [31:0] gain_q;
    logic [31:0] delay;
    logic [31:0] events;
    string what;

    step = 32'h0000_0C0C;
    gain_i = GAIN_ONE;
    gain_q = 32'h0;
    delay = 32'h0;
    for (int i = 0; i < case_config_lines; i++) begin
      reg_write(case_config_addr[i], case_config_data[i]);
      case (case_config_addr[i])
        ADDR_STEP:        step = case_config_data[i];
        ADDR_GAIN_INIT_I: gain_i = case_config_data[i];
        ADDR_GAIN_INIT_Q: gain_q = case_config_data[i];
        ADDR_DELAY_INIT:  delay = case_config_data[i];
        default: ;
      endcase
    end
    reg_write(ADDR_STEP, step & ~32'h0003_0000);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    locked_start(phase);
    wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
    auto_capture(0, trigger_at);
    wait_until_cycle(trigger_at + abort_delay);
    align_drive();
    what = $sformatf("ABORT in the align pass %0d cycles after the pair trigger, phase %0d", core_cycle - trigger_at, phase);
    section = what;
    reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_PROCESSING, "STATUS before ABORT");
    reg_write(ADDR_COMMAND, COMMAND_ABORT);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS");
    stop_streams();
    reg_read(ADDR_EVENTS, events);
    if (events[0] || events[4]) fail($sformatf("EVENTS %h", events));
    check_tracking(gain_i, gain_q, delay, "tracking after the ABORT");

    section = {"next measurement after the ", what};
    small_case_locked(phase, -1, unused, outcome, 1'b0);
    if (outcome != 1) fail("the small case did not complete");
    compare_case(1'b0);
  endtask

  // ABORT and LOAD_TRACK in one write while the engine processes, in the
  // capture, the align pass and the first transform. ABORT acts and the load
  // is ignored. The pass runs without updates, so a complete pass afterwards
  // must leave the tracking registers at the earlier load as well.
  task automatic abort_with_load_track();
    int abort_at [3] = '{300, 1200, 2400};
    logic [31:0] kept [3] = '{32'h0000_D000, 32'h0003_F800, 32'h0030_0000};
    logic [31:0] ignored [3] = '{32'h0001_4000, 32'h0000_0800, 32'h0FD0_0000};
    longint trigger_at;
    logic [31:0] events;
    int rises;
    bit seen;

    section = "ABORT and LOAD_TRACK in one write: setup";
    use_case_streams = 1'b0;
    stream_salt = next_random();
    reg_write(ADDR_CAPTURES, 32'h0);
    reg_write(ADDR_OBS_DELAY, 32'h2);
    reg_write(ADDR_STEP, 32'h0000_0C0C);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    load_tracking(kept[0], kept[1], kept[2]);
    check_tracking(kept[0], kept[1], kept[2], "LOAD_TRACK alone");
    reg_write(ADDR_GAIN_INIT_I, ignored[0]);
    reg_write(ADDR_GAIN_INIT_Q, ignored[1]);
    reg_write(ADDR_DELAY_INIT, ignored[2]);

    foreach (abort_at[a]) begin
      section = $sformatf("ABORT and LOAD_TRACK in one write %0d cycles after the pair trigger", abort_at[a]);
      start_measurement();
      wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
      @(negedge core_clk);
      trigger_at = fire_trigger(1'b0, 2);
      wait_until_cycle(trigger_at + abort_at[a]);
      align_drive();
      reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_PROCESSING, "STATUS before the write");
      reg_write(ADDR_COMMAND, COMMAND_ABORT | COMMAND_LOAD_TRACK);
      reg_expect(ADDR_STATUS, 32'h0, "STATUS after the write");
      check_tracking(kept[0], kept[1], kept[2], "tracking after the write");
      reg_read(ADDR_EVENTS, events);
      if (events[0] || events[4]) fail($sformatf("EVENTS %h", events));
      stop_streams();
    end

    section = "complete pass after ABORT and LOAD_TRACK in one write";
    reg_write(ADDR_IRQ_ENABLE, EVENT_CAPTURE_DONE);
    start_measurement();
    wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
    rises = irq_rises;
    @(negedge core_clk);
    trigger_at = fire_trigger(1'b0, 2);
    wait_irq_rise(rises, 40000, "pair capture", seen);
    reg_write(ADDR_COMMAND, COMMAND_ABORT);
    wait_status(32'h7, 32'h0, 20, "ABORT after the capture");
    reg_write(ADDR_EVENTS, 32'h1F);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    check_tracking(kept[0], kept[1], kept[2], "tracking after a complete pass without updates");
    stop_streams();
  endtask

  // START and LOAD_TRACK in one write while idle. Another state is loaded
  // first and the small case's INIT values are written back without a load,
  // so the tracking registers read the case's values right after the
  // response only if the load acted, and the case's tracking results and
  // spectra match the model only if its align pass started from them.
  task automatic start_with_load_track();
    logic [31:0] init [3] = '{GAIN_ONE, 32'h0, 32'h0};
    logic [31:0] other [3] = '{32'h0001_2000, 32'h0003_E000, 32'h0FE0_0000};
    longint trigger_at;
    int rises;
    bit seen;
    bit ok;

    section = "START and LOAD_TRACK in one write while idle";
    load_case("small", ok);
    if (!ok) return;
    apply_case_config();
    expected_drops = 0;
    for (int i = 0; i < case_config_lines; i++)
      case (case_config_addr[i])
        ADDR_GAIN_INIT_I: init[0] = case_config_data[i];
        ADDR_GAIN_INIT_Q: init[1] = case_config_data[i];
        ADDR_DELAY_INIT:  init[2] = case_config_data[i];
        default: ;
      endcase
    load_tracking(other[0], other[1], other[2]);
    check_tracking(other[0], other[1], other[2], "LOAD_TRACK of another state");
    reg_write(ADDR_GAIN_INIT_I, init[0]);
    reg_write(ADDR_GAIN_INIT_Q, init[1]);
    reg_write(ADDR_DELAY_INIT, init[2]);
    reg_write(ADDR_IRQ_ENABLE, EVENT_CAPTURE_DONE);

    stop_streams();
    equalize_streams();
    reg_write(ADDR_COMMAND, COMMAND_START | COMMAND_LOAD_TRACK);
    check_tracking(init[0], init[1], init[2], "right after the response");
    wait_status(STATUS_BUSY, STATUS_BUSY, 20, "after START");
    obs_count = 0;
    ref_count = 0;
    obs_pattern = random_range(0, 2);
    ref_pattern = random_range(0, 2);
    streams_on = 1'b1;
    wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
    for (int i = 0; i < case_triggers; i++) begin
      rises = irq_rises;
      auto_capture(i, trigger_at);
      wait_irq_rise(rises, 40000, $sformatf("capture %0d", i), seen);
      if (!seen) return;
      clear_capture_done();
    end
    wait_status(STATUS_BUSY, 32'h0, 2000, "done");
    stop_streams();
    compare_case(1'b0);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_completion();
    bit ok;
    int outcome;
    longint done_after [2];
    longint unused;
    longint trigger_at;
    int rises;
    bit seen;
    int outcomes [3];
    logic [31:0] events;

    section = "small case on both phases";
    prepare_case("small", ok);
    if (!ok) return;
    for (int phase = 0; phase < 2; phase++) begin
      small_case_locked(phase, -1, done_after[phase], outcome);
      if (outcome != 1) fail("the small case did not complete");
      if (done_after[phase] < 0) fail("done_irq did not rise for the small case");
      $display("phase %0d: done_irq %0d cycles after the noise trigger", phase, done_after[phase]);
    end

    // ABORT racing the end of reduce, at each drive point of a window before
    // the done_irq rise, on both phases. A measurement ends either with done
    // and the model's results or without done, and the next one is normal.
    section = "ABORT against the done event";
    outcomes = '{0, 0, 0};
    for (int phase = 0; phase < 2; phase++)
      for (int k = ABORT_WINDOW_FIRST; k >= ABORT_WINDOW_LAST; k -= 2) begin
        small_case_locked(phase, int'(done_after[phase]) - k, unused, outcome);
        outcomes[outcome]++;
      end
    $display("ABORT against the done event: %0d aborted, %0d aborted with the results written, %0d completed",
             outcomes[0], outcomes[2], outcomes[1]);
    if (outcomes[0] == 0 || outcomes[1] == 0) fail("the ABORT window did not cross the done event");
    section = "small case after the ABORT window";
    for (int i = 0; i < case_config_lines; i++) reg_write(case_config_addr[i], case_config_data[i]);
    run_case_measurement(0, 1'b0);
    compare_case(1'b0);

    // ABORT in the transforms, in early and late stages of both, on both
    // phases, so that it falls on either cycle of a butterfly
    section = "ABORT during the transforms";
    for (int phase = 0; phase < 2; phase++)
      foreach (ABORT_IN_TRANSFORM[k]) abort_in_transform(phase, ABORT_IN_TRANSFORM[k]);

    // The align pass starts about 780 cycles after the pair trigger and
    // takes 1,051 cycles, so these ABORTs act about 220 and 820 cycles into
    // it. On phase 0 they act with a CAP_OBS write pending, on phase 1 with a
    // CAP_REF write.
    section = "ABORT during the align pass";
    for (int phase = 0; phase < 2; phase++)
      foreach (ABORT_IN_ALIGN[k]) abort_in_align(phase, ABORT_IN_ALIGN[k]);

    // all pair captures first, then two noise captures
    section = "noise captures after the pairs";
    for (int i = 0; i < case_config_lines; i++) reg_write(case_config_addr[i], case_config_data[i]);
    reg_write(ADDR_CAPTURES, 32'h0000_0100);
    reg_write(ADDR_IRQ_ENABLE, EVENT_CAPTURE_DONE);
    start_measurement();
    wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
    for (int i = 0; i < 3; i++) begin
      rises = irq_rises;
      if (i < 2) auto_capture(i, trigger_at);
      else capture_at_count(1'b1, case_trigger_count[1] + 4800, trigger_at);
      wait_irq_rise(rises, 40000, $sformatf("capture %0d", i), seen);
      if (!seen) return;
      clear_capture_done();
      if (i == 1) begin
        reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_ARMED, "STATUS after the first of two noise captures");
        reg_expect(ADDR_CAPTURE_COUNT, 32'h0000_0101, "CAPTURE_COUNT after the first of two noise captures");
        reg_read(ADDR_EVENTS, events);
        if (events[0]) fail("done after the first of two noise captures");
        expect_results_cleared("results before the last capture");
      end
    end
    wait_status(STATUS_BUSY, 32'h0, 2000, "done");
    stop_streams();
    reg_expect(ADDR_CAPTURE_COUNT, 32'h0000_0201, "CAPTURE_COUNT after two noise captures");
    reg_read(ADDR_EVENTS, events);
    if (!events[0]) fail($sformatf("EVENTS %h without done after the last noise capture", events));
    reg_read(ADDR_REDUCE_STATUS, events);
    if (!events[0]) fail($sformatf("REDUCE_STATUS %h without valid after the last noise capture", events));
    reg_write(ADDR_CAPTURES, 32'h0);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    abort_with_load_track();
    start_with_load_track();
  endtask

  // ---------------------------------------------------------------------------
  // Runs: resets

  // Writes a burst of window words while a reset lands in it, then checks
  // each response against the reset table and each word for old or new.
  task automatic window_burst_under_reset(input logic [13:0] base, input int words, input bit core_reset,
                                          input bit register_reset, input int delay, input int length);
    logic [31:0] old_values [0:63];
    logic [31:0] new_values [0:63];
    access_t accesses [0:63];
    bit attempted [0:63];
    logic [31:0] data;
    outcome_t outcome;
    bit landed;
    int tally [5];

    for (int k = 0; k < words; k++) begin
      old_values[k] = next_random();
      new_values[k] = ~old_values[k];
      attempted[k] = 1'b0;
      reg_write(base + 14'(4 * k), old_values[k]);
    end
    align_drive();
    post_reset(core_reset && register_reset ? 2 : core_reset ? 0 : 1, delay, length);
    for (int k = 0; k < words; k++) begin
      axi_write(base + 14'(4 * k), new_values[k], 4'hF, accesses[k]);
      attempted[k] = 1'b1;
      if (accesses[k].aborted) break;
    end
    finish_reset();
    reg_wait(4);
    foreach (tally[i]) tally[i] = 0;
    for (int k = 0; k < words; k++) begin
      reg_read(base + 14'(4 * k), data);
      if (!attempted[k] || accesses[k].aborted) begin
        tally[4]++;
        if (data !== old_values[k] && !(attempted[k] && data === new_values[k]))
          fail($sformatf("word %0d read %h, neither old %h nor new %h", k, data, old_values[k], new_values[k]));
        continue;
      end
      outcome = core_reset ? core_reset_outcome(accesses[k]) : OUTCOME_NORMAL;
      tally[int'(outcome)]++;
      check_reset_response(accesses[k], outcome, $sformatf("burst word %0d", k));
      // An access in the core at the core reset edge may complete or not,
      // but a write answered OKAY must have taken effect.
      landed = 1'b0;
      for (longint e = accesses[k].accept_edge - 1; e <= accesses[k].response_edge + 2; e++)
        if (core_reset && core_reset_at(e)) landed = 1'b1;
      if (outcome == OUTCOME_NORMAL && landed) outcome = OUTCOME_EITHER;
      if (landed && accesses[k].resp == RESP_OKAY && data === old_values[k])
        fail($sformatf("%s: word %0d kept its old value after an OKAY write (accepted at reg edge %0d, answered at %0d, %s)",
                       section, k, accesses[k].accept_edge, accesses[k].response_edge,
                       reset_edges(accesses[k].accept_edge - 4, accesses[k].response_edge + 4)));
      case (outcome)
        OUTCOME_NORMAL:
          if (data !== new_values[k])
            fail($sformatf("word %0d read %h after an OKAY write of %h (accepted at reg edge %0d, answered at %0d, %s)",
                           k, data, new_values[k], accesses[k].accept_edge, accesses[k].response_edge,
                           reset_edges(accesses[k].accept_edge - 4, accesses[k].response_edge + 4)));
        OUTCOME_REFUSED:
          if (data !== old_values[k]) fail($sformatf("word %0d read %h after a refused write, old %h", k, data, old_values[k]));
        default:
          if (data !== old_values[k] && data !== new_values[k])
            fail($sformatf("word %0d read %h, neither old %h nor new %h", k, data, old_values[k], new_values[k]));
      endcase
    end
    $display("%s: %0d normal, %0d refused, %0d in flight, %0d either, %0d cut or not sent",
             section, tally[0], tally[1], tally[2], tally[3], tally[4]);
  endtask

  // Back-to-back reads from the first cycle after a core reset ends.
  task automatic access_after_core_reset(input bit release_at_sample);
    access_t access;
    outcome_t outcome;
    longint released;
    int normal;
    logic [31:0] value;

    if (release_at_sample) to_sample();
    else align_drive();
    core_rst_n = 1'b0;
    core_wait(RESET_MINIMUM);
    value = next_random();
    core_rst_n = 1'b1;
    released = reg_edge;
    axi_write(BASE_WINDOW + 14'h3F0, value, 4'hF, access, 1'b1);
    outcome = core_reset_outcome(access);
    check_reset_response(access, outcome, "window write right after the core reset");
    normal = 0;
    for (int n = 0; n < 8; n++) begin
      axi_read(n % 3 == 2 ? ADDR_CAPTURES : ADDR_STATUS, access);
      outcome = core_reset_outcome(access);
      check_reset_response(access, outcome, "read after the core reset");
      if (access.accept_edge >= released + 3 && access.resp != RESP_OKAY)
        fail("access at the third edge after the core reset was refused");
      if (access.resp == RESP_OKAY) normal++;
    end
    if (normal == 0) fail("no access succeeded after the core reset");
  endtask

  task automatic random_start_state(output int state);
    longint trigger_at;
    state = random_range(0, 3);
    stop_streams();
    if (state == 0) return;
    own_configuration();
    start_measurement();
    if (state == 1) begin
      core_wait(random_range(0, 400));
      return;
    end
    wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
    if (state == 3) begin
      @(negedge core_clk);
      trigger_at = fire_trigger(next_random() % 2 == 0, 1);
      core_wait(random_range(1, 9000));
    end
  endtask

  task automatic test_core_reset();
    bit ok;
    longint started;
    int state;
    logic [31:0] written [0:CONFIG_REGISTERS-1];
    access_t access;
    longint accept_cycle;
    logic [31:0] status;
    outcome_t outcome;

    section = "core reset during a window burst";
    for (int step = 0; step < 8; step++)
      window_burst_under_reset(BASE_TWIDDLE + 14'(64 * step), 16, 1'b1, 1'b0, 40 + step, RESET_MINIMUM);
    window_burst_under_reset(BASE_CAP_REF + 14'h100, 48, 1'b1, 1'b0, random_range(20, 120), random_range(RESET_MINIMUM, 40));

    section = "access right after the core reset";
    access_after_core_reset(1'b0);
    access_after_core_reset(1'b1);

    section = "core reset from random states";
    for (int n = 0; n < 4; n++) begin
      random_start_state(state);
      reg_write(ADDR_IRQ_ENABLE, 32'h1F);
      reg_write(ADDR_SCALE, next_random());
      reg_write(ADDR_STEP, next_random());
      reg_write(ADDR_UPPER_RANGE, next_random());
      reg_write(ADDR_GAIN_INIT_I, 32'h0000_8000);
      align_drive();
      core_wait(random_range(0, 1));
      core_reset_pulse(n == 0 ? RESET_MINIMUM : random_range(RESET_MINIMUM, 48));
      stop_streams();
      reg_wait(3);
      check_core_cleared($sformatf("core reset from state %0d", state));
      check_config_registers("after the core reset");
      if (done_irq) fail("done_irq high after the core reset cleared the events");
    end

    // a command in flight at each core cycle of its transfer
    section = "core reset in each cycle of a command transfer";
    started = 0;
    calibrate_latency();
    for (int k = 0; k < 10; k++) begin
      reg_write(ADDR_GAIN_INIT_I, 32'h0000_6000);
      reg_write(ADDR_DELAY_INIT, 32'h0200_0000);
      align_drive();
      started = core_cycle;
      axi_write_post(ADDR_COMMAND, k % 2 == 0 ? COMMAND_LOAD_TRACK : COMMAND_START, 4'hF);
      wait_until_cycle(started + 2 * write_latency + k - 1);
      core_reset_pulse(RESET_MINIMUM);
      axi_write_finish(access);
      outcome = core_reset_outcome(access);
      check_reset_response(access, outcome, $sformatf("command with the reset at offset %0d", k));
      reg_wait(6);
      check_core_cleared($sformatf("command with the reset at offset %0d", k));
    end

    section = "core reset during a transform";
    own_configuration();
    reg_write(ADDR_STEP, 32'h0003_0404);
    load_tracking(32'h0000_D000, 32'h0000_2000, 32'h0010_0000);
    reg_write(ADDR_IRQ_ENABLE, EVENT_CAPTURE_DONE | EVENT_DONE);
    start_measurement();
    wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
    @(negedge core_clk);
    void'(fire_trigger(1'b0, 1));
    core_wait(random_range(2000, 9000));
    reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_PROCESSING, "STATUS before the reset");
    core_reset_pulse(random_range(RESET_MINIMUM, 30));
    stop_streams();
    reg_wait(3);
    check_core_cleared("core reset during a transform");
    check_config_registers("after the core reset during a transform");

    section = "small case after core resets";
    run_case("small", 1, 1'b0, 1'b0);
  endtask

  task automatic test_reg_reset();
    bit ok;
    longint started;
    longint trigger_at;
    longint released;
    int rises;
    bit seen;
    access_t write_access;
    access_t read_access;
    access_t access;
    logic [31:0] value;
    logic [31:0] events;
    logic [31:0] data;
    logic [31:0] twiddle_probe;

    section = "register reset during a TWIDDLE burst";
    for (int step = 0; step < 8; step++)
      window_burst_under_reset(BASE_TWIDDLE + 14'(64 * step), 12, 1'b0, 1'b1, 30 + step, RESET_MINIMUM);
    check_config_registers("after the register reset");
    section = "register reset during a WINDOW burst";
    window_burst_under_reset(BASE_WINDOW, 48, 1'b0, 1'b1, random_range(20, 120), RESET_MINIMUM);
    check_config_registers("after the register reset");

    section = "access in the first cycle after the register reset";
    calibrate_latency();
    for (int n = 0; n < 4; n++) begin
      if (n % 2 == 0) to_sample();
      else align_drive();
      reg_rst_n = 1'b0;
      clear_master();
      shadow_defaults();
      core_wait(RESET_MINIMUM);
      value = 32'(random_range(0, 255)) & config_mask(2);
      reg_rst_n = 1'b1;
      released = reg_edge + (reg_clk ? 1 : 0);
      if (n < 2) begin
        axi_write_post(ADDR_OBS_DELAY, value, 4'hF, 1'b1);
        axi_read_post(ADDR_OBS_DELAY, 1'b1);
        axi_write_finish(write_access);
        axi_read_finish(read_access);
        if (write_access.resp != RESP_OKAY || read_access.resp != RESP_OKAY) fail("accesses after the register reset failed");
        else shadow_write(ADDR_OBS_DELAY, value, 4'hF);
        if (read_access.rdata !== value) fail($sformatf("read after the register reset returned %h, written %h", read_access.rdata, value));
        if (write_access.accept_edge > released + 2 + write_latency)
          fail($sformatf("write waited %0d edges after the register reset", write_access.accept_edge - released));
      end else begin
        axi_read(ADDR_STATUS, access, 1'b1);
        if (access.resp != RESP_OKAY || access.rdata !== 32'h0) fail("STATUS read right after the register reset failed");
        if (access.accept_edge > released + 2 + read_latency)
          fail($sformatf("read waited %0d edges after the register reset", access.accept_edge - released));
      end
    end
    check_config_registers("after the register resets");

    section = "no command from a register reset";
    load_tracking(32'h0000_A000, 32'h0003_0000, 32'h0F80_0000);
    start_measurement();
    @(negedge core_clk);
    void'(fire_trigger(1'b0, 1));
    wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
    reg_write(ADDR_COMMAND, COMMAND_ABORT);
    stop_streams();
    reg_expect(ADDR_EVENTS, EVENT_OVERRUN, "EVENTS with overrun set");
    reg_read(BASE_TWIDDLE + 14'h3FC, twiddle_probe);
    for (int k = 0; k < 10; k++) begin
      reg_write(ADDR_GAIN_INIT_I, 32'h0000_B000);
      reg_write(ADDR_GAIN_INIT_Q, 32'h0003_0000);
      reg_write(ADDR_DELAY_INIT, 32'h0F80_0000);
      align_drive();
      started = core_cycle;
      axi_write_post(ADDR_COMMAND, COMMAND_LOAD_TRACK, 4'hF);
      wait_until_cycle(started + 2 * write_latency + k - 1);
      reg_reset_pulse(RESET_MINIMUM);
      axi_write_finish(access);
      reg_wait(6);
      reg_read(ADDR_TRACK_GAIN_I, data);
      if (data !== 32'h0000_A000 && data !== 32'h0000_B000)
        fail($sformatf("TRACK_GAIN_I %h after a LOAD_TRACK cut by the register reset at offset %0d", data, k));
      reg_expect(ADDR_TRACK_GAIN_Q, 32'hFFFF_0000, "TRACK_GAIN_Q after the register reset");
      reg_expect(ADDR_STATUS, 32'h0, "STATUS after the register reset");
      reg_expect(ADDR_EVENTS, EVENT_OVERRUN, "EVENTS after the register reset");
      reg_expect(ADDR_DROP_COUNT, 32'h1, "DROP_COUNT after the register reset");
      check_config_registers("after the register reset");
      if (data === 32'h0000_B000) load_tracking(32'h0000_A000, 32'h0003_0000, 32'h0F80_0000);
    end
    reg_expect(BASE_TWIDDLE + 14'h3FC, twiddle_probe, "TWIDDLE word after the register resets");

    section = "register reset during a measurement";
    prepare_case("small", ok);
    if (!ok) return;
    reg_write(ADDR_IRQ_ENABLE, EVENT_CAPTURE_DONE);
    start_measurement();
    wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
    rises = irq_rises;
    auto_capture(0, trigger_at);
    core_wait(random_range(100, 8000));
    align_drive();
    reg_reset_pulse(random_range(RESET_MINIMUM, 40));
    reg_wait(3);
    check_config_registers("after the register reset during the measurement");
    wait_event(EVENT_CAPTURE_DONE, 2000, "pair capture");
    if (done_irq) fail("done_irq high before IRQ_ENABLE was written again");
    reg_write(ADDR_EVENTS, EVENT_CAPTURE_DONE);
    for (int i = 1; i < case_triggers; i++) begin
      auto_capture(i, trigger_at);
      wait_event(EVENT_CAPTURE_DONE, 2000, "next capture");
      reg_write(ADDR_EVENTS, EVENT_CAPTURE_DONE);
    end
    wait_status(STATUS_BUSY, 32'h0, 2000, "done");
    if (done_irq) fail("done_irq high before IRQ_ENABLE was written again");
    compare_case(1'b1);
    rises = irq_rises;
    reg_write(ADDR_IRQ_ENABLE, EVENT_DONE);
    reg_wait(4);
    if (!done_irq) fail("done_irq did not rise once IRQ_ENABLE was written again");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_both_resets();
    int state;
    access_t access;
    outcome_t outcome;
    int stagger;
    bit core_first;

    for (int n = 0; n < 6; n++) begin
      section = $sformatf("both resets, round %0d", n);
      random_start_state(state);
      reg_write(ADDR_IRQ_ENABLE, 32'h1F);
      reg_write(ADDR_PSHIFT, 32'h0000_0505);
      reg_write(ADDR_GAIN_INIT_Q, 32'h0000_1000);
      reg_write(ADDR_COMMAND, COMMAND_LOAD_TRACK);
      stagger = n < 2 ? 0 : random_range(1, 12);
      core_first = next_random() % 2 == 0;
      if (next_random() % 2 == 0) to_sample();
      else align_drive();
      core_wait(random_range(0, 1));
      if (stagger == 0) begin
        both_reset_pulse(n == 0 ? RESET_MINIMUM : random_range(RESET_MINIMUM, 40));
      end else begin
        post_reset(core_first ? 1 : 0, stagger, random_range(RESET_MINIMUM, 30));
        if (core_first) core_reset_pulse(random_range(RESET_MINIMUM, 30));
        else reg_reset_pulse(random_range(RESET_MINIMUM, 30));
        finish_reset();
      end
      stop_streams();
      axi_read(ADDR_STATUS, access, 1'b1);
      outcome = core_reset_outcome(access);
      check_reset_response(access, outcome, "first access after both resets");
      if (access.resp == RESP_OKAY && access.rdata !== 32'h0) fail($sformatf("STATUS %h after both resets", access.rdata));
      reg_wait(3);
      reg_expect(ADDR_ID, ID_VALUE, "ID");
      check_config_registers("after both resets");
      check_core_cleared("after both resets");
      if (done_irq) fail("done_irq high after both resets");
    end

    section = "both resets during a TWIDDLE burst";
    for (int step = 0; step < 8; step++)
      window_burst_under_reset(BASE_TWIDDLE + 14'(64 * step), 12, 1'b1, 1'b1, 30 + step, RESET_MINIMUM);
    check_config_registers("after both resets");

    section = "small case after both resets";
    run_case("small", 2, 1'b0, 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Defects checks, at the end of the both_resets run
  //
  // Pairing by count against the phase of START, an observation sample that
  // arrives beside the first reference sample, and LOAD_TRACK after an ABORT
  // that cut an align pass. The streams are synthetic: the reference is five
  // tones on bins of the 512-point transform, three in the main channel and
  // one in each adjacent channel; the observation is SYNTH_GAIN times the
  // reference `delay` samples earlier plus a small tone in the lower channel.
  // With the right pairing the residual in the lower channel is that tone.

  localparam real         SYNTH_GAIN       = 0.8;
  localparam logic [31:0] SYNTH_GAIN_WORD  = 32'h0000_CCCD;   // 0.8 in Q2.16
  localparam real         SYNTH_OBS_TONE   = 0.01;
  localparam int          SYNTH_R0         = 100;             // first reference count, modulo 512
  localparam int          RAW_WORDS        = 24;
  localparam int          ACLR_TOLERANCE   = 64;              // 0.25 dB in Q8.8
  localparam logic [31:0] ACLR_UPPER_FLOOR = 32'h0000_3000;   // 48 dB

  localparam logic [31:0] RANGE_LOWER = 32'h0096_010F;   // bins 271 to 420
  localparam logic [31:0] RANGE_MAIN  = 32'h0097_01B5;   // bins 437 to 75
  localparam logic [31:0] RANGE_UPPER = 32'h0096_005C;   // bins 92 to 241

  function automatic void synthetic_tone(input int k, output int bin, output real amplitude, output real phase);
    case (k)
      0:       begin bin = 13;   amplitude = 0.25; phase = 0.3; end
      1:       begin bin = -29;  amplitude = 0.20; phase = 1.1; end
      2:       begin bin = 41;   amplitude = 0.15; phase = 2.0; end
      3:       begin bin = -120; amplitude = 0.10; phase = 0.7; end
      default: begin bin = 150;  amplitude = 0.10; phase = 2.6; end
    endcase
  endfunction

  function automatic int clip_round(input real value, input int bits);
    int limit;
    int rounded;
    limit = 1 << (bits - 1);
    rounded = int'(value);
    if (rounded > limit - 1) return limit - 1;
    if (rounded < -limit) return -limit;
    return rounded;
  endfunction

  function automatic void synthetic_tables(input int delay);
    real pi2;
    real re;
    real im;
    real amplitude;
    real phase;
    int bin;
    int ref_re;
    int ref_im;
    int source;
    logic [15:0] i16;
    logic [15:0] q16;
    logic [13:0] i14;
    logic [13:0] q14;
    pi2 = 2.0 * 3.14159265358979323846;
    for (int j = 0; j < 512; j++) begin
      re = 0.0;
      im = 0.0;
      for (int k = 0; k < 5; k++) begin
        synthetic_tone(k, bin, amplitude, phase);
        re += amplitude * $cos(pi2 * real'(bin) * real'(j) / 512.0 + phase);
        im += amplitude * $sin(pi2 * real'(bin) * real'(j) / 512.0 + phase);
      end
      i16 = 16'(clip_round(re * 32768.0, 16));
      q16 = 16'(clip_round(im * 32768.0, 16));
      synthetic_ref_table[j] = {i16, q16};
    end
    for (int j = 0; j < 512; j++) begin
      source = (j - delay % 512 + 512) % 512;
      ref_re = int'($signed(synthetic_ref_table[source][31:16]));
      ref_im = int'($signed(synthetic_ref_table[source][15:0]));
      re = SYNTH_GAIN * real'(ref_re) / 32768.0 + SYNTH_OBS_TONE * $cos(pi2 * -180.0 * real'(j) / 512.0 + 0.4);
      im = SYNTH_GAIN * real'(ref_im) / 32768.0 + SYNTH_OBS_TONE * $sin(pi2 * -180.0 * real'(j) / 512.0 + 0.4);
      i14 = 14'(clip_round(re * 8192.0, 14));
      q14 = 14'(clip_round(im * 8192.0, 14));
      synthetic_obs_table[j] = {i14, q14};
    end
  endfunction

  // ACLR_LOWER that the right pairing gives: the main-channel power of the
  // aligned reference over the power of the observation's own tone. Both
  // spectra see the same window and scaling, so these cancel.
  function automatic int synthetic_lower_expected();
    real main_power;
    real amplitude;
    real phase;
    int bin;
    main_power = 0.0;
    for (int k = 0; k < 5; k++) begin
      synthetic_tone(k, bin, amplitude, phase);
      if (bin >= -75 && bin <= 75) main_power += amplitude * amplitude;
    end
    main_power = main_power * SYNTH_GAIN * SYNTH_GAIN;
    return int'(256.0 * 10.0 * $log10(main_power / (SYNTH_OBS_TONE * SYNTH_OBS_TONE)));
  endfunction

  function automatic logic [31:0] synthetic_ref_word(input int total);
    return synthetic_ref(total);
  endfunction

  function automatic logic [31:0] synthetic_obs_word(input int total);
    logic [27:0] sample;
    sample = synthetic_obs_table[total % 512];
    return {sample[27:14], 2'b00, sample[13:0], 2'b00};
  endfunction

  // Tables, configuration and tracking state for the synthetic streams.
  task automatic synthetic_config(input int obs_delay);
    real angle;
    logic [15:0] c16;
    logic [15:0] s16;
    int w_even;
    int w_odd;
    for (int k = 0; k < 256; k++) begin
      angle = 2.0 * 3.14159265358979323846 * real'(k) / 512.0;
      c16 = 16'(int'(32767.0 * $cos(angle)));
      s16 = 16'(int'(-32767.0 * $sin(angle)));
      reg_write(BASE_TWIDDLE + 14'(4 * k), {c16, s16});
    end
    for (int k = 0; k < 256; k++) begin
      w_even = int'(65536.0 * 0.5 * (1.0 - $cos(2.0 * 3.14159265358979323846 * real'(2 * k) / 512.0)));
      w_odd = int'(65536.0 * 0.5 * (1.0 - $cos(2.0 * 3.14159265358979323846 * real'(2 * k + 1) / 512.0)));
      if (w_even > 65535) w_even = 65535;
      if (w_odd > 65535) w_odd = 65535;
      reg_write(BASE_WINDOW + 14'(4 * k), {16'(w_odd), 16'(w_even)});
    end
    reg_write(ADDR_CAPTURES, 32'h0);
    reg_write(ADDR_OBS_DELAY, 32'(obs_delay));
    reg_write(ADDR_SCALE, 32'h0007_003F);
    reg_write(ADDR_PSHIFT, 32'h0);
    reg_write(ADDR_STEP, 32'h0000_0C0C);
    reg_write(ADDR_LOWER_RANGE, RANGE_LOWER);
    reg_write(ADDR_MAIN_RANGE, RANGE_MAIN);
    reg_write(ADDR_UPPER_RANGE, RANGE_UPPER);
    load_tracking(SYNTH_GAIN_WORD, 32'h0, 32'h0);
    check_tracking(SYNTH_GAIN_WORD, 32'h0, 32'h0, "LOAD_TRACK of the synthetic gain");
    reg_write(ADDR_IRQ_ENABLE, EVENT_CAPTURE_DONE);
    synthetic_tables(obs_delay);
  endtask

  // START written at a drive point on the given residue of core cycles
  // modulo 3. The command reaches the core a fixed number of cycles later,
  // so the residues of the drive point are the residues of the START edge
  // against a three-cycle stream frame that runs on.
  task automatic start_on_residue(input int residue);
    align_drive();
    while (core_cycle % 3 != residue) to_drive();
    reg_write(ADDR_COMMAND, COMMAND_START);
    wait_status(STATUS_BUSY, STATUS_BUSY, 20, "after START");
  endtask

  // The first words of both capture buffers after an ABORT that cut a pair
  // capture, against the pairing by count: reference samples from r0 and
  // observation samples from r0 + delay. A miss names the pairing found.
  task automatic check_raw_pairing(input int r0, input int delay);
    logic [31:0] data;
    logic [31:0] observed [0:RAW_WORDS-1];
    int ref_misses;
    int obs_misses;
    int found;
    bit aligned;
    ref_misses = 0;
    obs_misses = 0;
    for (int k = 0; k < RAW_WORDS; k++) begin
      reg_read(BASE_CAP_REF + 14'(4 * k), data);
      if (data !== synthetic_ref_word(r0 + k)) begin
        if (ref_misses == 0)
          fail($sformatf("CAP_REF[%0d] read %h, expected %h (reference sample %0d)", k, data,
                         synthetic_ref_word(r0 + k), r0 + k));
        ref_misses++;
      end
      reg_read(BASE_CAP_OBS + 14'(4 * k), data);
      observed[k] = data;
      if (data !== synthetic_obs_word(r0 + delay + k)) obs_misses++;
    end
    if (obs_misses == 0) return;
    found = -1000;
    for (int shift = -4; shift <= 4 && found == -1000; shift++) begin
      aligned = 1'b1;
      for (int k = 0; k < RAW_WORDS; k++)
        if (observed[k] !== synthetic_obs_word(r0 + delay + shift + k)) aligned = 1'b0;
      if (aligned) found = shift;
    end
    if (found != -1000)
      fail($sformatf("CAP_OBS[0] read %h, expected %h: observation sample j was paired with reference sample j - %0d, expected j - %0d (%0d of %0d words)",
                     observed[0], synthetic_obs_word(r0 + delay), delay + found, delay, obs_misses, RAW_WORDS));
    else
      fail($sformatf("CAP_OBS[0] read %h, expected %h (observation sample %0d); no observation sample near it (%0d of %0d words)",
                     observed[0], synthetic_obs_word(r0 + delay), r0 + delay, obs_misses, RAW_WORDS));
  endtask

  // Lets a pair capture that started at trigger_at run to its capture_done,
  // then a noise capture of silent observation samples, and reads the
  // results. The capture must end within the pair limit of the trigger;
  // complete is 0 when it did not (the measurement is then aborted).
  task automatic finish_synthetic_measurement(input longint trigger_at, input int rises, input string what,
                                              output logic [31:0] lower, output logic [31:0] upper,
                                              output logic [31:0] status, output bit complete);
    bit seen;
    longint cycles;
    int noise_rises;
    complete = 1'b0;
    lower = '0;
    upper = '0;
    status = '0;
    while (irq_rises == rises && core_cycle < trigger_at + PAIR_LIMIT + 200) @(negedge core_clk);
    seen = irq_rises != rises;
    cycles = irq_rise_cycle - trigger_at;
    if (!seen || cycles > PAIR_LIMIT) begin
      if (!seen) fail($sformatf("the pair capture did not end within %0d cycles of the trigger (no capture_done)", PAIR_LIMIT));
      else fail($sformatf("the pair capture ended %0d cycles after the trigger, limit %0d", cycles, PAIR_LIMIT));
      reg_write(ADDR_COMMAND, COMMAND_ABORT);
      wait_status(32'h7, 32'h0, 20, {what, ": ABORT after the missed limit"});
      reg_write(ADDR_EVENTS, 32'h1F);
      return;
    end
    $display("%s: pair capture ended %0d cycles after the trigger", what, cycles);
    clear_capture_done();
    noise_rises = irq_rises;
    wait_trigger_low();
    synthetic_quiet = 1'b1;
    @(negedge core_clk);
    void'(fire_trigger(1'b1, random_range(1, 3)));
    wait_irq_rise(noise_rises, 40000, {what, ": noise capture"}, seen);
    if (!seen) return;
    clear_capture_done();
    wait_status(STATUS_BUSY, 32'h0, 2000, {what, ": done"});
    synthetic_quiet = 1'b0;
    reg_read(ADDR_ACLR_LOWER, lower);
    reg_read(ADDR_ACLR_UPPER, upper);
    reg_read(ADDR_REDUCE_STATUS, status);
    complete = 1'b1;
  endtask

  function automatic void check_synthetic_results(input logic [31:0] lower, input logic [31:0] upper,
                                                  input logic [31:0] status);
    int expected;
    expected = synthetic_lower_expected();
    if (status !== 32'h1) fail($sformatf("REDUCE_STATUS %h, expected 1", status));
    if (int'($signed(lower)) < expected - ACLR_TOLERANCE || int'($signed(lower)) > expected + ACLR_TOLERANCE)
      fail($sformatf("ACLR_LOWER %h (%0.2f dB), the pairing by count gives %0.2f dB within %0.2f dB",
                     lower, real'(int'($signed(lower))) / 256.0, real'(expected) / 256.0,
                     real'(ACLR_TOLERANCE) / 256.0));
    if (int'($signed(upper)) < int'(ACLR_UPPER_FLOOR))
      fail($sformatf("ACLR_UPPER %h (%0.2f dB), below the %0.2f dB that the cancelled upper tone leaves",
                     upper, real'(int'($signed(upper))) / 256.0, real'(ACLR_UPPER_FLOOR) / 256.0));
  endfunction

  // Both streams carry two samples in every three cycles and run on across
  // every START, the reference one cycle after the observation in rounds 0
  // to 2 and one cycle before it in rounds 3 to 5. Each START acts on
  // another residue of the frame. A capture cut by ABORT shows the
  // pairing word by word, and a full measurement whose first reference count
  // is the same modulo 512 must give the same results on every residue.
  task automatic test_pairing_phase();
    longint trigger_at;
    int target;
    int waited;
    int rises;
    bit complete;
    bit have_first;
    logic [31:0] lower;
    logic [31:0] upper;
    logic [31:0] status;
    logic [31:0] first_lower;
    logic [31:0] first_upper;
    string what;

    section = "pairing against the START phase: setup";
    stop_streams();
    synthetic_config(10);
    equalize_streams();
    synthetic_streams = 1'b1;
    obs_pattern = 0;
    ref_pattern = 0;
    ref_skip = 1;
    streams_on = 1'b1;
    have_first = 1'b0;
    $display("pairing against the START phase: ACLR_LOWER expected %0.2f dB",
             real'(synthetic_lower_expected()) / 256.0);

    for (int n = 0; n < 6; n++) begin
      // the observation moves two cycles later: the reference leads by one
      if (n == 3) begin
        obs_skip = 2;
        core_wait(4);
      end
      // capture cut by ABORT: the captured words themselves
      what = $sformatf("START on residue %0d (round %0d), capture cut by ABORT", n % 3, n);
      section = {"pairing: ", what};
      start_on_residue(n % 3);
      wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
      target = ref_total + 8 + random_range(0, 60);
      capture_at_total(1'b0, target, trigger_at);
      waited = 0;
      while (obs_total < target + 10 + RAW_WORDS + 8 && waited < 2000) begin
        @(negedge core_clk);
        waited++;
      end
      if (trigger_ref_first != target)
        fail($sformatf("first reference sample after the trigger is %0d, planned %0d", trigger_ref_first, target));
      reg_write(ADDR_COMMAND, COMMAND_ABORT);
      wait_status(32'h7, 32'h0, 20, {what, ": ABORT during the capture"});
      check_raw_pairing(target, 10);

      // full measurement with the same first reference count modulo 512
      what = $sformatf("START on residue %0d (round %0d), full measurement", n % 3, n);
      section = {"pairing: ", what};
      start_on_residue(n % 3);
      wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
      target = ref_total + 8;
      target = target + ((SYNTH_R0 - target) % 512 + 512) % 512;
      rises = irq_rises;
      capture_at_total(1'b0, target, trigger_at);
      core_wait(6);
      if (trigger_ref_first != target)
        fail($sformatf("first reference sample after the trigger is %0d, planned %0d", trigger_ref_first, target));
      finish_synthetic_measurement(trigger_at, rises, what, lower, upper, status, complete);
      if (!complete) continue;
      $display("%s: ACLR_LOWER %h, ACLR_UPPER %h", what, lower, upper);
      check_synthetic_results(lower, upper, status);
      if (!have_first) begin
        first_lower = lower;
        first_upper = upper;
        have_first = 1'b1;
      end else if (lower !== first_lower || upper !== first_upper)
        fail($sformatf("ACLR_LOWER %h and ACLR_UPPER %h, the first round gave %h and %h for the same samples",
                       lower, upper, first_lower, first_upper));
    end
    stop_streams();
  endtask

  // OBS_DELAY 2, both streams two samples in three cycles. The reference
  // starts two cycles after the observation and, before the trigger, moves
  // one cycle later again (no sample is lost), so that after the trigger the
  // observation sample with count r0 + 2 arrives in the cycle of reference
  // sample r0. First a full measurement, which must end within the pair
  // limit, then a capture cut by ABORT for the words.
  task automatic test_observation_ahead();
    longint trigger_at;
    int target;
    int waited;
    int rises;
    bit complete;
    logic [31:0] lower;
    logic [31:0] upper;
    logic [31:0] status;
    string what;

    section = "observation two samples ahead: setup";
    stop_streams();
    synthetic_config(2);
    for (int n = 0; n < 2; n++) begin
      what = n == 0 ? "observation r0 + 2 beside reference r0, full measurement" :
                      "observation r0 + 2 beside reference r0, capture cut by ABORT";
      section = what;
      stop_streams();
      equalize_streams();
      reg_write(ADDR_COMMAND, COMMAND_START);
      wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
      synthetic_streams = 1'b1;
      obs_pattern = 0;
      ref_pattern = 0;
      ref_skip = 2;
      streams_on = 1'b1;
      core_wait(60 + random_range(0, 30));
      ref_skip = 1;
      core_wait(20 + random_range(0, 30));
      target = ref_total + 4;
      rises = irq_rises;
      capture_at_total(1'b0, target, trigger_at);
      core_wait(6);
      if (trigger_ref_first != target || trigger_obs_beside != target + 2)
        fail($sformatf("stimulus gave reference %0d beside observation %0d after the trigger, planned %0d and %0d",
                       trigger_ref_first, trigger_obs_beside, target, target + 2));
      if (n == 0) begin
        finish_synthetic_measurement(trigger_at, rises, what, lower, upper, status, complete);
        if (complete) begin
          $display("%s: ACLR_LOWER %h, ACLR_UPPER %h", what, lower, upper);
          check_synthetic_results(lower, upper, status);
        end
      end else begin
        waited = 0;
        while (obs_total < target + 2 + RAW_WORDS + 8 && waited < 2000) begin
          @(negedge core_clk);
          waited++;
        end
        reg_write(ADDR_COMMAND, COMMAND_ABORT);
        wait_status(32'h7, 32'h0, 20, {what, ": ABORT during the capture"});
        check_raw_pairing(target, 2);
      end
    end
    stop_streams();
  endtask

  // LOAD_TRACK after an ABORT that cut an align pass. The capture ends about
  // 770 cycles after the trigger at OBS_DELAY 2 and the pass takes 1,064
  // cycles, so an ABORT written 950 to 1,280 cycles after the trigger (it
  // acts within about 12 cycles) lands in the pass. The aborted pass leaves
  // the tracking state alone, and a LOAD_TRACK accepted while the engine is
  // not processing acts on its command edge, so every later read returns the
  // loaded values. A complete pass without updates afterwards must leave the
  // loaded values too, so nothing of the aborted pass is in the accumulators.
  task automatic test_load_after_abort();
    int abort_at [4] = '{950, 1060, 1170, 1280};
    longint trigger_at;
    longint loaded_at;
    longint slot;
    longint abort_done;
    logic [31:0] gain_i;
    logic [31:0] gain_q;
    logic [31:0] delay;
    logic [31:0] expected_i;
    logic [31:0] expected_q;
    logic [31:0] expected_delay;
    int reads;
    int misses;
    longint first_miss;
    longint last_miss;
    logic [31:0] miss_i;
    logic [31:0] miss_q;
    logic [31:0] miss_delay;
    int rises;
    bit seen;
    string what;

    expected_i = sign_extend_gain(32'h0000_E000);
    expected_q = sign_extend_gain(32'h0003_F000);
    expected_delay = sign_extend_delay(32'h0FF0_0000);
    use_case_streams = 1'b0;
    stream_salt = next_random();
    reg_write(ADDR_OBS_DELAY, 32'h2);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    foreach (abort_at[a]) begin
      what = $sformatf("ABORT written %0d cycles after the pair trigger", abort_at[a]);
      section = {"LOAD_TRACK after an ABORT in the align pass: ", what};
      load_tracking(32'h0000_C000, 32'h0000_1000, 32'h0020_0000);
      check_tracking(32'h0000_C000, 32'h0000_1000, 32'h0020_0000, "first LOAD_TRACK");
      reg_write(ADDR_GAIN_INIT_I, 32'h0000_E000);
      reg_write(ADDR_GAIN_INIT_Q, 32'h0003_F000);
      reg_write(ADDR_DELAY_INIT, 32'h0FF0_0000);
      reg_write(ADDR_STEP, 32'h0003_0808);
      reg_write(ADDR_CAPTURES, 32'h0);
      start_measurement();
      wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
      @(negedge core_clk);
      trigger_at = fire_trigger(1'b0, 2);
      wait_until_cycle(trigger_at + 400);
      reg_expect(ADDR_STATUS, STATUS_BUSY | STATUS_PROCESSING, {what, ": STATUS during the capture"});
      wait_until_cycle(trigger_at + abort_at[a]);
      align_drive();
      reg_write(ADDR_COMMAND, COMMAND_ABORT);
      abort_done = core_cycle - trigger_at;
      reg_expect(ADDR_STATUS, 32'h0, {what, ": STATUS after the ABORT"});
      check_tracking(32'h0000_C000, 32'h0000_1000, 32'h0020_0000, {what, ": tracking after the ABORT"});
      reg_write(ADDR_COMMAND, COMMAND_LOAD_TRACK);
      loaded_at = core_cycle;
      reads = 0;
      misses = 0;
      first_miss = -1;
      last_miss = -1;
      while (core_cycle < loaded_at + 1500) begin
        slot = core_cycle;
        reg_read(ADDR_TRACK_GAIN_I, gain_i);
        reg_read(ADDR_TRACK_GAIN_Q, gain_q);
        reg_read(ADDR_TRACK_DELAY, delay);
        reads++;
        if (gain_i !== expected_i || gain_q !== expected_q || delay !== expected_delay) begin
          if (misses == 0) begin
            first_miss = slot - loaded_at;
            miss_i = gain_i;
            miss_q = gain_q;
            miss_delay = delay;
          end
          last_miss = slot - loaded_at;
          misses++;
        end
        wait_until_cycle(slot + 40);
      end
      $display("%s: ABORT answered %0d cycles after the trigger; %0d of %0d TRACK_* reads after the LOAD_TRACK differ",
               what, abort_done, misses, reads);
      if (misses > 0)
        fail($sformatf("TRACK_GAIN_I, TRACK_GAIN_Q, TRACK_DELAY read %h %h %h %0d cycles after the LOAD_TRACK response, expected the loaded %h %h %h (%0d of %0d reads differ, the last %0d cycles after)",
                       miss_i, miss_q, miss_delay, first_miss, expected_i, expected_q, expected_delay,
                       misses, reads, last_miss));

      // a complete pass without updates
      reg_write(ADDR_STEP, 32'h0000_0C0C);
      reg_write(ADDR_IRQ_ENABLE, EVENT_CAPTURE_DONE);
      start_measurement();
      wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
      rises = irq_rises;
      @(negedge core_clk);
      trigger_at = fire_trigger(1'b0, 2);
      wait_irq_rise(rises, 40000, "pair capture after the LOAD_TRACK", seen);
      reg_write(ADDR_COMMAND, COMMAND_ABORT);
      wait_status(32'h7, 32'h0, 20, "ABORT after the capture");
      reg_write(ADDR_EVENTS, 32'h1F);
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
      check_tracking(32'h0000_E000, 32'h0003_F000, 32'h0FF0_0000, "tracking after a complete pass without updates");
      stop_streams();
    end
  endtask

  // Generators seeded as main seeds a run of this name. Main keeps its own
  // copy of these lines, because the stepping B patches take them as context.
  function automatic void seed_random(input string name, input int seed);
    logic [31:0] name_hash;
    name_hash = 32'h811c_9dc5;
    for (int i = 0; i < name.len(); i++) name_hash = (name_hash ^ 32'(name[i])) * 32'h0100_0193;
    random_state = mix(name_hash ^ 32'(seed)) | 32'h1;
    garbage_state = mix(random_state + 32'h1234_5678) | 32'h1;
    stream_salt = mix(random_state);
  endfunction

  // The checks start from a power-on reset with the random state of a run
  // named defects and the same +seed, so their stimulus does not depend on
  // what the host run did before them.
  task automatic test_defects();
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    section = "defects: power-on reset";
    stop_streams();
    seed_random("defects", seed);
    power_on_reset();

    test_pairing_phase();
    test_observation_ahead();
    test_load_after_abort();
  endtask

  // ---------------------------------------------------------------------------
  // Observation lead and arming edge, at the end of the both_resets run

  // OBS_DELAY 10 with the observation stream held 11 or 13 samples ahead of
  // the reference at the trigger. The target r0 + 10 has then passed, so the
  // capture must take the observation from r0 + 11 or r0 + 13 on. The
  // synthetic observation is built for the pairing with r0 + 13, so the full
  // measurement gives the synthetic results only if all 512 words pair so.
  localparam int LEAD_DELAY = 10;
  localparam int LEAD_FULL  = 13;

  task automatic test_observation_lead();
    int leads [3] = '{LEAD_FULL, LEAD_DELAY + 1, LEAD_FULL};
    longint trigger_at;
    int count;
    int r0;
    int waited;
    int rises;
    bit complete;
    logic [31:0] lower;
    logic [31:0] upper;
    logic [31:0] status;
    string what;

    section = "observation lead beyond OBS_DELAY: setup";
    stop_streams();
    synthetic_config(LEAD_DELAY);
    synthetic_tables(LEAD_FULL);
    foreach (leads[n]) begin
      what = $sformatf("observation %0d samples ahead at OBS_DELAY %0d", leads[n], LEAD_DELAY);
      if (n == 0) what = {what, ", full measurement"};
      else what = {what, ", capture cut by ABORT"};
      section = what;
      start_measurement();
      synthetic_streams = 1'b1;
      wait_status(STATUS_ARMED, STATUS_ARMED, 400, "armed");
      count = ref_count + 20 + random_range(0, 40);
      rises = irq_rises;
      stalled_capture(1'b0, count, leads[n], -1, trigger_at);
      r0 = ref_total;
      core_wait(6);
      if (trigger_ref_first != r0)
        fail($sformatf("first reference sample after the trigger is %0d, planned %0d", trigger_ref_first, r0));

      if (n == 0) begin
        finish_synthetic_measurement(trigger_at, rises, what, lower, upper, status, complete);
        if (complete) begin
          $display("%s: ACLR_LOWER %h, ACLR_UPPER %h", what, lower, upper);
          check_synthetic_results(lower, upper, status);
        end
      end else begin
        waited = 0;
        while (obs_total < r0 + leads[n] + RAW_WORDS + 8 && waited < 2000) begin
          @(negedge core_clk);
          waited++;
        end
        reg_write(ADDR_COMMAND, COMMAND_ABORT);
        wait_status(32'h7, 32'h0, 20, {what, ": ABORT during the capture"});
        check_raw_pairing(r0, leads[n]);
      end
      stop_streams();
    end
  endtask

  // START written at a drive point, with a one-edge pair trigger `planned`
  // core edges after the drive point, or after the edge that accepted the
  // write when by_acceptance is set. The engine is left alone until `settle`
  // cycles after the acceptance, then read and aborted. offset and response
  // count from the acceptance edge to the trigger edge and to the edge that
  // raised BVALID.
  task automatic start_against_trigger(input int planned, input bit by_acceptance, input int settle,
                                       output int offset, output int response, output logic [31:0] drops,
                                       output logic [31:0] status, output logic [31:0] events);
    access_t access;
    longint posted;
    longint accepted;
    longint trigger_at;

    align_drive();
    posted = core_cycle;
    axi_write_post(ADDR_COMMAND, COMMAND_START, 4'hF);
    if (!by_acceptance) begin
      wait_until_cycle(posted + planned - 1);
      trigger_at = fire_trigger(1'b0, 1);
    end
    axi_write_finish(access);
    accepted = edge_cycle(access.accept_edge);
    response = int'(edge_cycle(access.response_edge) - accepted);
    if (access.resp != RESP_OKAY) fail($sformatf("START answered %b", access.resp));
    if (by_acceptance) begin
      if (core_cycle >= accepted + planned) fail("the trigger edge passed before the write was answered");
      wait_until_cycle(accepted + planned - 1);
      trigger_at = fire_trigger(1'b0, 1);
    end
    offset = int'(trigger_at - accepted);

    wait_until_cycle(accepted + settle);
    reg_read(ADDR_DROP_COUNT, drops);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_EVENTS, events);
    reg_write(ADDR_COMMAND, COMMAND_ABORT);
    wait_status(32'h7, 32'h0, 20, "ABORT after the trigger");
  endtask

  // START's command edge is not visible at the ports, so the edges count from
  // the write response R (BVALID rising). A trigger sampled on R or before is
  // ignored, one from R + 1 falls in the clear and is counted, and the first
  // trigger taken is sampled on R + 513. Offsets count from the edge that
  // accepted the write.
  task automatic test_arming_edge();
    bit counted [int];
    bit taken [int];
    int offset;
    int response;
    int first_response;
    int first_counted;
    int last_ignored;
    int lowest;
    int highest;
    int first_taken;
    int last_dropped;
    logic [31:0] drops;
    logic [31:0] status;
    logic [31:0] events;

    section = "arming edge: triggers round START's command edge";
    stop_streams();
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_write(ADDR_CAPTURES, 32'h0);
    first_response = -1;
    for (int planned = 1; planned <= 16; planned++) begin
      start_against_trigger(planned, 1'b0, 60, offset, response, drops, status, events);
      if (first_response < 0) first_response = response;
      if (response != first_response)
        fail($sformatf("START answered %0d edges after its acceptance, earlier %0d", response, first_response));
      if ((status & STATUS_BUSY) == 0) fail($sformatf("STATUS %h after START", status));
      if (drops > 1) fail($sformatf("DROP_COUNT %0d for one trigger", drops));
      counted[offset] = drops == 1;
    end
    lowest = 1000;
    highest = -1000;
    first_counted = 1000;
    last_ignored = -1000;
    foreach (counted[k]) begin
      if (k < lowest) lowest = k;
      if (k > highest) highest = k;
      if (counted[k] && k < first_counted) first_counted = k;
      if (!counted[k] && k > last_ignored) last_ignored = k;
    end
    $display("arming edge: triggers from %0d to %0d edges after START's acceptance, counted from %0d, BVALID after %0d",
             lowest, highest, first_counted, first_response);
    if (first_counted == 1000) begin
      fail("no trigger near START was counted");
      return;
    end
    if (last_ignored >= first_counted) fail("counted and ignored triggers interleave over the offset");
    if (first_counted != first_response + 1)
      fail($sformatf("the first counted trigger is %0d edges after the acceptance, the response %0d",
                     first_counted, first_response));

    section = "arming edge: triggers round the 513th edge after START's response";
    for (int k = 510; k <= 517; k++) begin
      start_against_trigger(first_counted + k, 1'b1, 600, offset, response, drops, status, events);
      if (response != first_response)
        fail($sformatf("START answered %0d edges after its acceptance, earlier %0d", response, first_response));
      taken[k] = drops == 0 && status == (STATUS_BUSY | STATUS_PROCESSING) && !events[1];
      if (!taken[k] && !(drops == 1 && status == (STATUS_BUSY | STATUS_ARMED) && events[1]))
        fail($sformatf("trigger at F + %0d: DROP_COUNT %0d, STATUS %h, EVENTS %h, neither taken nor dropped",
                       k, drops, status, events));
    end
    first_taken = 1000;
    last_dropped = -1000;
    foreach (taken[k]) begin
      if (taken[k] && k < first_taken) first_taken = k;
      if (!taken[k] && k > last_dropped) last_dropped = k;
    end
    $display("arming edge: with F = %0d, triggers dropped up to F + %0d and taken from F + %0d",
             first_counted, last_dropped, first_taken);
    if (last_dropped >= first_taken) fail("taken and dropped triggers interleave over the offset");
    if (taken[511])
      fail($sformatf("F = %0d: a trigger at F + 511 was taken, the first at F + %0d, so the trigger is armed before the 513th edge after the response",
                     first_counted, first_taken));
    if (!taken[512])
      fail($sformatf("F = %0d: a trigger at F + 512 was dropped, the first taken at F + %0d, so the trigger is armed after the 513th edge after the response",
                     first_counted, first_taken));
  endtask

  // Stimulus seeded as for a run of this name, from a power-on reset.
  task automatic test_capture_edges();
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    section = "capture edges: power-on reset";
    stop_streams();
    seed_random("capture_edges", seed);
    power_on_reset();

    test_observation_lead();
    test_arming_edge();
  endtask

  // ---------------------------------------------------------------------------
  // Main

  // One process per run keeps each generated function small.
  int    selected_test = -1;
  bit    test_finished = 1'b0;

  initial begin : workload_run
    wait (selected_test == 0);
    test_case_run("workload");
    test_finished = 1'b1;
  end

  initial begin : tracking_run
    wait (selected_test == 1);
    test_tracking();
    test_finished = 1'b1;
  end

  initial begin : limits_run
    wait (selected_test == 2);
    test_limits();
    test_finished = 1'b1;
  end

  initial begin : registers_run
    wait (selected_test == 3);
    test_registers();
    test_finished = 1'b1;
  end

  initial begin : collisions_run
    wait (selected_test == 4);
    test_collisions();
    test_finished = 1'b1;
  end

  initial begin : events_run
    wait (selected_test == 5);
    test_events();
    test_finished = 1'b1;
  end

  initial begin : overrun_run
    wait (selected_test == 6);
    test_overrun();
    test_finished = 1'b1;
  end

  initial begin : core_reset_run
    wait (selected_test == 7);
    test_core_reset();
    test_finished = 1'b1;
  end

  initial begin : reg_reset_run
    wait (selected_test == 8);
    test_reg_reset();
    test_finished = 1'b1;
  end

  initial begin : both_resets_run
    wait (selected_test == 9);
    test_both_resets();
    test_defects();
    test_capture_edges();
    test_finished = 1'b1;
  end

  initial begin : completion_run
    wait (selected_test == 10);
    test_completion();
    test_finished = 1'b1;
  end

  initial begin : main
    string run_names [11] = '{"workload", "tracking", "limits", "registers", "collisions", "events", "overrun",
                              "core_reset", "reg_reset", "both_resets", "completion"};
    string test_name;
    int seed;
    logic [31:0] name_hash;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("case_root=%s", case_root));
    name_hash = 32'h811c_9dc5;
    for (int i = 0; i < test_name.len(); i++) name_hash = (name_hash ^ 32'(test_name[i])) * 32'h0100_0193;
    random_state = mix(name_hash ^ 32'(seed)) | 32'h1;
    garbage_state = mix(random_state + 32'h1234_5678) | 32'h1;
    stream_salt = mix(random_state);
    shadow_defaults();
    case (test_name)
      "workload": watchdog_limit = 400_000;
      "tracking": watchdog_limit = 700_000;
      "limits", "completion": watchdog_limit = 900_000;
      default: watchdog_limit = 600_000;
    endcase
    $display("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);

    section = "power-on reset";
    power_on_reset();

    for (int i = 0; i < 11; i++) if (test_name == run_names[i]) selected_test = i;
    if (selected_test < 0) fail({"unknown test ", test_name});
    else wait (test_finished);
    reg_wait(4);
    finish_run();
  end

endmodule
