// Unit bench of aclr_core_interface for the stepping-B clamp_seen bit.
`timescale 1ns/1ps

module clamp_seen_tb;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        register_toggle = 1'b0;
  logic        command_start = 1'b0;
  logic        reduce_status_clear = 1'b0;
  logic        results_load = 1'b0;
  logic        clamp_strobe = 1'b0;
  logic [31:0] reduce_status_level;
  logic        start_command_pulse;

  int now = 0;
  int errors = 0;

  always #5 clk = !clk;

  // Only the ports on the clamp_seen paths are driven. The rest stay open.
  aclr_core_interface dut (
    .clk                       (clk),
    .reset_n                   (reset_n),
    .register_reset_n          (1'b1),
    .register_toggle           (register_toggle),
    .command_start             (command_start),
    .command_abort             (1'b0),
    .command_load_track        (1'b0),
    .events_clear              (5'd0),
    .reduce_status_clear       (reduce_status_clear),
    .window_request            (1'b0),
    .reduce_status_level       (reduce_status_level),
    .start_command_pulse       (start_command_pulse),
    .busy                      (1'b0),
    .processing                (1'b0),
    .results_load              (results_load),
    .done_event                (1'b0),
    .overrun_event             (1'b0),
    .saturation_event          (1'b0),
    .overflow_event            (1'b0),
    .capture_done_event        (1'b0),
    .reduce_result_valid       (1'b1),
    .reduce_main_zero          (1'b0),
    .reduce_lower_zero         (1'b1),
    .reduce_upper_zero         (1'b0),
    .reduce_clamp_strobe_lower (clamp_strobe),
    .reduce_clamp_strobe_upper (1'b0)
  );

  // One core cycle: inputs change at the falling edge, and the rising edge
  // that ends the cycle acts on them. register_toggle flips every second
  // cycle, as the register block's flop does. Returns whether the cycle
  // ends on a command edge.
  task automatic tick(input bit clear, input bit load, input bit strobe, input bit start, output bit command);
    @(negedge clk);
    reduce_status_clear = clear;
    results_load = load;
    clamp_strobe = strobe;
    command_start = start;
    register_toggle = now[1];
    #1;
    command = dut.command_edge;
    @(posedge clk);
    now++;
  endtask

  task automatic idle(input int cycles);
    bit unused;
    repeat (cycles) tick(1'b0, 1'b0, 1'b0, 1'b0, unused);
  endtask

  task automatic restart();
    reset_n = 1'b0;
    idle(4);
    reset_n = 1'b1;
    idle(6);
  endtask

  // Cycles until the next one that ends on a command edge, run idle.
  task automatic to_command_edge(output int cycles);
    bit command;
    cycles = 0;
    do begin
      tick(1'b0, 1'b0, 1'b0, 1'b0, command);
      cycles++;
    end while (!command && cycles < 8);
  endtask

  task automatic expect_bit(input logic expected, input string what);
    idle(6);
    if (reduce_status_level[4] !== expected) begin
      $display("ERROR %s: clamp_seen %b, expected %b", what, reduce_status_level[4], expected);
      errors++;
    end
  endtask

  // A clamp strobe, then the results edge `offset` cycles after the command
  // edge on which a write-1-to-clear acts. The clear is held for the two
  // cycles of one reg_clk period, as the register block holds it.
  task automatic set_against_clear(input int offset);
    bit command;
    bit command_at_clear;
    int cycles;
    int clear_at;
    restart();
    tick(1'b0, 1'b0, 1'b1, 1'b0, command);
    to_command_edge(cycles);
    clear_at = 6;
    command_at_clear = 1'b0;
    for (int k = 1; k <= clear_at + 6; k++) begin
      tick(k == clear_at - 1 || k == clear_at, k == clear_at + offset, 1'b0, 1'b0, command);
      if (k == clear_at) command_at_clear = command;
    end
    if (!command_at_clear) begin
      $display("ERROR offset %0d: the clear cycle does not end on a command edge", offset);
      errors++;
    end
    expect_bit(offset >= 0, $sformatf("results edge %0d cycles after the clear", offset));
  endtask

  initial begin
    bit command;
    int cycles;

    for (int offset = -4; offset <= 4; offset++) set_against_clear(offset);

    // no clamp strobe since reset
    restart();
    tick(1'b0, 1'b1, 1'b0, 1'b0, command);
    expect_bit(1'b0, "results edge without a clamp");

    // START clears the pending clamp, and later leaves the bit
    restart();
    tick(1'b0, 1'b0, 1'b1, 1'b0, command);
    to_command_edge(cycles);
    tick(1'b0, 1'b0, 1'b0, 1'b1, command);
    tick(1'b0, 1'b0, 1'b0, 1'b1, command);
    idle(4);
    tick(1'b0, 1'b1, 1'b0, 1'b0, command);
    expect_bit(1'b0, "results edge after START");
    tick(1'b0, 1'b0, 1'b1, 1'b0, command);
    tick(1'b0, 1'b1, 1'b0, 1'b0, command);
    expect_bit(1'b1, "results edge after a clamp");
    to_command_edge(cycles);
    tick(1'b0, 1'b0, 1'b0, 1'b1, command);
    tick(1'b0, 1'b0, 1'b0, 1'b1, command);
    expect_bit(1'b1, "START with clamp_seen set");
    reset_n = 1'b0;
    idle(2);
    reset_n = 1'b1;
    expect_bit(1'b0, "core reset");

    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
