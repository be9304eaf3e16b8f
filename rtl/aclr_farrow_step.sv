// One Horner step in mu, for the polynomial value and its derivative. The
// step takes three cycles: two for the multiplies and one for the add and
// saturation. The coefficient is sampled in the third cycle, so it is expected
// two cycles after value, derivative and mu. The first step of a chain starts
// from a zero derivative and needs no derivative multiply.
module aclr_farrow_step #(
  parameter bit FIRST = 1'b0
) (
  input  logic               clk,
  input  logic signed [17:0] value,
  input  logic signed [17:0] derivative,
  input  logic signed [15:0] mu,
  input  logic signed [17:0] coefficient,
  output logic signed [17:0] value_next,
  output logic signed [15:0] value_next_narrow,
  output logic signed [17:0] derivative_next
);

  logic signed [33:0] value_product;
  logic signed [17:0] value_delayed [2];
  logic signed [19:0] value_sum;
  logic signed [17:0] value_clipped;
  logic signed [15:0] value_clipped_narrow;
  logic signed [17:0] derivative_clipped;

  // value times mu
  pipelined_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(16)
  ) u_value_multiplier (
    .clk(clk),
    .a(value),
    .b(mu),
    .product(value_product)
  );

  // value before its update, for the derivative
  always_ff @(posedge clk) begin
    value_delayed[0] <= value;
    value_delayed[1] <= value_delayed[0];
  end

  // value update
  assign value_sum = 20'(value_product >>> 15) + 20'(coefficient);

  aclr_align_saturate #(
    .IN_WIDTH(20),
    .OUT_WIDTH(18)
  ) u_value_clip (
    .value(value_sum),
    .clipped(value_clipped)
  );

  aclr_align_saturate #(
    .IN_WIDTH(20),
    .OUT_WIDTH(16)
  ) u_value_clip_narrow (
    .value(value_sum),
    .clipped(value_clipped_narrow)
  );

  // derivative update
  if (FIRST) begin : first_step
    assign derivative_clipped = value_delayed[1];
  end else begin : later_step
    logic signed [33:0] derivative_product;
    logic signed [19:0] derivative_sum;

    pipelined_multiplier #(
      .A_WIDTH(18),
      .B_WIDTH(16)
    ) u_derivative_multiplier (
      .clk(clk),
      .a(derivative),
      .b(mu),
      .product(derivative_product)
    );

    assign derivative_sum = 20'(derivative_product >>> 15) + 20'(value_delayed[1]);

    aclr_align_saturate #(
      .IN_WIDTH(20),
      .OUT_WIDTH(18)
    ) u_derivative_clip (
      .value(derivative_sum),
      .clipped(derivative_clipped)
    );
  end

  always_ff @(posedge clk) begin
    value_next <= value_clipped;
    value_next_narrow <= value_clipped_narrow;
    derivative_next <= derivative_clipped;
  end

endmodule
