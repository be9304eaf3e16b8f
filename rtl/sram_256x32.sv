// Read data leaves the macro after the falling edge, so both read ports are
// captured by plain flops at the macro face. Data requested with the inputs
// sampled at edge N is in read_data after edge N+1.
module sram_256x32 (
  input  logic        clk,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [3:0]  port0_mask,
  input  logic [7:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,
  input  logic        port1_enable,
  input  logic [7:0]  port1_address,
  output logic [31:0] port1_read_data
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(~port0_enable),
    .web0(~port0_write),
    .wmask0(port0_mask),
    .addr0(port0_address),
    .din0(port0_write_data),
    .dout0(macro_dout0),
    .clk1(clk),
    .csb1(~port1_enable),
    .addr1(port1_address),
    .dout1(macro_dout1)
  );

  // face flops
  always_ff @(posedge clk) begin
    port0_read_data <= macro_dout0;
    port1_read_data <= macro_dout1;
  end

endmodule
