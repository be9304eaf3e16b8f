// Both edges of the reset pass the two flops, so every flop of the domain
// sees assertion and release on the same clock edge. In test mode the raw
// port drives the reset so the tester controls it.
module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk) begin
    stage_first <= reset_n_in;
    stage_second <= stage_first;
  end

  assign reset_n_out = test_mode ? reset_n_in : stage_second;

endmodule
