// Simulation model of the 256-word macro, written to the kit's model and the
// Liberty view: inputs are sampled on the rising edge, the array is written
// and read on the falling edge. Each dout is undefined from just after every
// rising edge of its clock, whether the port is selected or not, and carries
// data only from the falling edge of a read cycle to the next rising edge.
// Undefined is driven as the inverse of the port's last read data, so that a
// two-state simulation cannot see that data again in a later cycle. The
// update at the rising edge is nonblocking, so a flop on the same edge still
// takes the data read at the falling edge before it.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:255];

  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [7:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [7:0]  addr1_reg;

  // last data read on each port
  reg [31:0] read0_data;
  reg [31:0] read1_data;

  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    dout0 <= ~read0_data;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    dout1 <= ~read1_data;
  end

  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0]) mem[addr0_reg][7:0] <= din0_reg[7:0];
      if (wmask0_reg[1]) mem[addr0_reg][15:8] <= din0_reg[15:8];
      if (wmask0_reg[2]) mem[addr0_reg][23:16] <= din0_reg[23:16];
      if (wmask0_reg[3]) mem[addr0_reg][31:24] <= din0_reg[31:24];
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= mem[addr0_reg];
      read0_data <= mem[addr0_reg];
    end
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= mem[addr1_reg];
      read1_data <= mem[addr1_reg];
    end
  end

endmodule
