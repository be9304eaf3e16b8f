// Clip a signed value to a narrower signed width
module aclr_align_saturate #(
  parameter int IN_WIDTH = 20,
  parameter int OUT_WIDTH = 18
) (
  input  logic signed [IN_WIDTH-1:0]  value,
  output logic signed [OUT_WIDTH-1:0] clipped
);

  localparam int TOP_BITS = IN_WIDTH - OUT_WIDTH + 1;

  logic sign;
  logic overflow;

  assign sign = value[IN_WIDTH-1];
  assign overflow = value[IN_WIDTH-1:OUT_WIDTH-1] != {TOP_BITS{sign}};
  assign clipped = overflow ? {sign, {(OUT_WIDTH - 1){~sign}}} : value[OUT_WIDTH-1:0];

endmodule
