// Butterfly datapath of the transform, taking one butterfly every two cycles.
// A arrives on the read data one cycle before B and the twiddle. The halved or
// saturated sum leaves three cycles after B, and the difference times the
// twiddle, rounded and saturated, three cycles after that.
module aclr_transform_butterfly (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        flush,
  input  logic        first_valid,
  input  logic        second_valid,
  input  logic [31:0] read_data,
  input  logic [31:0] twiddle_data,
  input  logic        halve,
  output logic        sum_valid,
  output logic [31:0] sum_word,
  output logic        sum_clipped,
  output logic        product_valid,
  output logic [31:0] product_word,
  output logic        product_clipped
);

  logic [31:0]        first_word;
  logic [31:0]        second_word;
  logic [31:0]        twiddle_word;
  logic               input_valid;

  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic               added_valid;

  logic signed [15:0] scaled_sum_i;
  logic signed [15:0] scaled_sum_q;
  logic signed [15:0] scaled_difference_i;
  logic signed [15:0] scaled_difference_q;
  logic [3:0]         scale_clip;
  logic signed [15:0] multiplier_difference_i;
  logic signed [15:0] multiplier_difference_q;
  logic signed [15:0] multiplier_twiddle_i;
  logic signed [15:0] multiplier_twiddle_q;
  logic               scaled_valid;

  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_iq;
  logic signed [31:0] product_qi;
  logic [1:0]         multiply_valid;

  logic signed [32:0] combined_i;
  logic signed [32:0] combined_q;
  logic               combined_valid;

  logic signed [17:0] rounded_i;
  logic signed [17:0] rounded_q;
  logic               round_clip_i;
  logic               round_clip_q;
  logic signed [15:0] result_i;
  logic signed [15:0] result_q;

  // operand capture
  always_ff @(posedge clk) begin
    if (first_valid) begin
      first_word <= read_data;
    end
    if (second_valid) begin
      second_word <= read_data;
      twiddle_word <= twiddle_data;
    end
  end

  // sum and difference, 17 bits
  always_ff @(posedge clk) begin
    sum_i <= $signed(first_word[31:16]) + $signed(second_word[31:16]);
    sum_q <= $signed(first_word[15:0]) + $signed(second_word[15:0]);
    difference_i <= $signed(first_word[31:16]) - $signed(second_word[31:16]);
    difference_q <= $signed(first_word[15:0]) - $signed(second_word[15:0]);
  end

  // halve or saturate
  always_comb begin
    scaled_sum_i = halve ? sum_i[16:1] : saturate_17(sum_i);
    scaled_sum_q = halve ? sum_q[16:1] : saturate_17(sum_q);
    scaled_difference_i = halve ? difference_i[16:1] : saturate_17(difference_i);
    scaled_difference_q = halve ? difference_q[16:1] : saturate_17(difference_q);
    scale_clip[0] = sum_i[16] != sum_i[15];
    scale_clip[1] = sum_q[16] != sum_q[15];
    scale_clip[2] = difference_i[16] != difference_i[15];
    scale_clip[3] = difference_q[16] != difference_q[15];
  end

  always_ff @(posedge clk) begin
    sum_word <= {scaled_sum_i, scaled_sum_q};
    multiplier_difference_i <= scaled_difference_i;
    multiplier_difference_q <= scaled_difference_q;
    multiplier_twiddle_i <= twiddle_word[31:16];
    multiplier_twiddle_q <= twiddle_word[15:0];
  end

  // difference times twiddle
  pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_multiplier_ii (
    .clk(clk),
    .a(multiplier_difference_i),
    .b(multiplier_twiddle_i),
    .product(product_ii)
  );

  pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_multiplier_qq (
    .clk(clk),
    .a(multiplier_difference_q),
    .b(multiplier_twiddle_q),
    .product(product_qq)
  );

  pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_multiplier_iq (
    .clk(clk),
    .a(multiplier_difference_i),
    .b(multiplier_twiddle_q),
    .product(product_iq)
  );

  pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_multiplier_qi (
    .clk(clk),
    .a(multiplier_difference_q),
    .b(multiplier_twiddle_i),
    .product(product_qi)
  );

  // complex sum with rounding
  always_ff @(posedge clk) begin
    combined_i <= 33'(product_ii) - 33'(product_qq) + 33'sd16384;
    combined_q <= 33'(product_iq) + 33'(product_qi) + 33'sd16384;
  end

  // shift and saturate, registered by the write request
  always_comb begin
    rounded_i = combined_i[32:15];
    rounded_q = combined_q[32:15];
    round_clip_i = (rounded_i > 18'sd32767) || (rounded_i < -18'sd32768);
    round_clip_q = (rounded_q > 18'sd32767) || (rounded_q < -18'sd32768);
    result_i = round_clip_i ? (rounded_i[17] ? 16'sh8000 : 16'sh7fff) : rounded_i[15:0];
    result_q = round_clip_q ? (rounded_q[17] ? 16'sh8000 : 16'sh7fff) : rounded_q[15:0];
  end

  assign product_word = {result_i, result_q};
  assign product_valid = combined_valid;
  assign product_clipped = combined_valid & (round_clip_i | round_clip_q);

  // valid chain
  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      input_valid <= 1'b0;
      added_valid <= 1'b0;
      scaled_valid <= 1'b0;
      sum_clipped <= 1'b0;
      multiply_valid <= 2'b00;
      combined_valid <= 1'b0;
    end else begin
      input_valid <= second_valid;
      added_valid <= input_valid;
      scaled_valid <= added_valid;
      sum_clipped <= added_valid & ~halve & (|scale_clip);
      multiply_valid <= {multiply_valid[0], scaled_valid};
      combined_valid <= multiply_valid[1];
    end
  end

  assign sum_valid = scaled_valid;

  function automatic logic signed [15:0] saturate_17(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'sh8000 : 16'sh7fff;
    end
    return value[15:0];
  endfunction

endmodule
