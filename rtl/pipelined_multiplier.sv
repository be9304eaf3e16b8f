// Signed multiply over two register stages. The first stage forms the
// products of a with the low and high halves of b, the second adds them.
module pipelined_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                                clk,
  input  logic signed [A_WIDTH-1:0]           a,
  input  logic signed [B_WIDTH-1:0]           b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]   product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [A_WIDTH+LOW_WIDTH:0]      partial_low;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0]   partial_high;
  logic signed [PRODUCT_WIDTH-1:0]        high_extended;
  logic signed [PRODUCT_WIDTH-1:0]        low_extended;

  // partial products
  always_ff @(posedge clk) begin
    partial_low <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
    partial_high <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
  end

  // sum
  assign high_extended = partial_high;
  assign low_extended = partial_low;

  always_ff @(posedge clk) begin
    product <= (high_extended <<< LOW_WIDTH) + low_extended;
  end

endmodule
