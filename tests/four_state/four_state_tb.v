// Four-state check of the synthesized netlist: after both resets, no control
// output may be unknown. Flops start unknown, as in silicon.
`timescale 1ns/1ps
module four_state_tb;

  reg core_clk = 1'b0;
  reg reg_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg obs_valid = 1'b0;
  reg [13:0] obs_i = 14'd0;
  reg [13:0] obs_q = 14'd0;
  reg ref_valid = 1'b0;
  reg [15:0] ref_i = 16'd0;
  reg [15:0] ref_q = 16'd0;
  reg tdd_trigger = 1'b0;
  reg tdd_idle = 1'b0;
  reg s_axil_awvalid = 1'b0;
  reg [13:0] s_axil_awaddr = 14'd0;
  reg s_axil_wvalid = 1'b0;
  reg [31:0] s_axil_wdata = 32'd0;
  reg [3:0] s_axil_wstrb = 4'd0;
  reg s_axil_bready = 1'b1;
  reg s_axil_arvalid = 1'b0;
  reg [13:0] s_axil_araddr = 14'd0;
  reg s_axil_rready = 1'b1;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'd0;

  wire s_axil_awready;
  wire s_axil_wready;
  wire s_axil_bvalid;
  wire [1:0] s_axil_bresp;
  wire s_axil_arready;
  wire s_axil_rvalid;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire done_irq;
  wire [7:0] scan_out;

  integer cycle;
  integer errors = 0;

  tufa_aclr dut (
    .core_clk(core_clk), .reg_clk(reg_clk), .core_rst_n(core_rst_n), .reg_rst_n(reg_rst_n),
    .obs_valid(obs_valid), .obs_i(obs_i), .obs_q(obs_q),
    .ref_valid(ref_valid), .ref_i(ref_i), .ref_q(ref_q),
    .tdd_trigger(tdd_trigger), .tdd_idle(tdd_idle),
    .s_axil_awvalid(s_axil_awvalid), .s_axil_awready(s_axil_awready), .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid), .s_axil_wready(s_axil_wready), .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb), .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp), .s_axil_arvalid(s_axil_arvalid), .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr), .s_axil_rvalid(s_axil_rvalid), .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp),
    .done_irq(done_irq),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // clocks
  always #5.425 core_clk = ~core_clk;

  always @(posedge core_clk) reg_clk <= ~reg_clk;

  // control outputs
  task check_known;
    begin
      if (^{s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
            s_axil_arready, s_axil_rvalid, s_axil_rresp, done_irq, scan_out} === 1'bx) begin
        $display("FAIL cycle %0d: unknown control output awready=%b wready=%b bvalid=%b bresp=%b arready=%b rvalid=%b rresp=%b done_irq=%b scan_out=%b",
                 cycle, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                 s_axil_arready, s_axil_rvalid, s_axil_rresp, done_irq, scan_out);
        errors = errors + 1;
      end
    end
  endtask

  // Resets are held for 8 reg_clk cycles, the specification's minimum, then
  // the outputs are watched for 200 core cycles with an idle bus, and a read
  // of the ID register is made.
  // +skip_reset leaves both resets high from the start, the bad input that
  // this check must fail on.
  initial begin
    if ($test$plusargs("skip_reset")) begin
      core_rst_n = 1'b1;
      reg_rst_n = 1'b1;
    end
    for (cycle = 0; cycle < 16; cycle = cycle + 1) @(posedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(negedge core_clk);
      check_known;
    end
    @(negedge reg_clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = 14'h000;
    for (cycle = 200; cycle < 300; cycle = cycle + 1) begin
      @(negedge core_clk);
      check_known;
      if (s_axil_arready && reg_clk == 1'b0) s_axil_arvalid = 1'b0;
      if (s_axil_rvalid && s_axil_rdata !== 32'h41434C52) begin
        $display("FAIL cycle %0d: ID read %h", cycle, s_axil_rdata);
        errors = errors + 1;
      end
    end
    if (errors == 0) $display("four_state: 1 passed, 0 failed");
    else $display("four_state: 0 passed, 1 failed");
    $finish;
  end

endmodule
