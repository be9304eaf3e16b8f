// Conversion of a log2 power ratio in Q.16 to dB in Q8.8 without multiplier
// cells. We first form the ratio as minuend - subtrahend, then multiply it by
// 49321 one constant bit per step, least significant bit first, shifting the
// partial product right after each add. Six more steps bring the product
// down to bit 22 and add the rounding carry, and value saturates the result.
module aclr_decibel (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               clear,
  input  logic               start,
  input  logic signed [24:0] minuend,
  input  logic signed [24:0] subtrahend,
  output logic               done,
  output logic signed [15:0] value
);

  // round(2^14 * 10 log10 2)
  localparam logic [15:0] DECIBEL_FACTOR = 16'd49321;
  localparam logic [4:0]  LAST_STEP = 5'd21;

  logic               loading;
  logic               busy;
  logic               high_half;
  logic [4:0]         step;
  logic               factor_bit;
  logic signed [24:0] multiplicand;
  logic signed [25:0] partial;
  logic [26:0]        addend_a;
  logic [26:0]        addend_b;
  logic               carry_in;
  logic [12:0]        sum_low;
  logic               carry_low;
  logic               carry_middle;
  logic [13:0]        sum_high;
  logic               above;
  logic               below;

  // Every add takes two cycles, low half then high half, with the carry
  // between them held in carry_middle. Minuend and subtrahend must stay
  // stable for the two cycles after start.
  assign factor_bit = step < 5'd16 && DECIBEL_FACTOR[step[3:0]];
  assign addend_a = loading ? 27'(minuend) : 27'(partial);
  assign addend_b = loading ? ~27'(subtrahend) : (factor_bit ? 27'(multiplicand) : 27'd0);
  assign carry_in = loading || step == LAST_STEP;

  aclr_ripple_adder #(.WIDTH(13)) u_adder_low (
    .a         (addend_a[12:0]),
    .b         (addend_b[12:0]),
    .carry_in  (carry_in),
    .sum       (sum_low),
    .carry_out (carry_low)
  );

  aclr_ripple_adder #(.WIDTH(14)) u_adder_high (
    .a         (addend_a[26:13]),
    .b         (addend_b[26:13]),
    .carry_in  (carry_middle),
    .sum       (sum_high),
    .carry_out ()
  );

  // control
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      loading <= 1'b0;
      busy <= 1'b0;
      high_half <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && high_half && step == LAST_STEP;
      if (start) begin
        loading <= 1'b1;
        busy <= 1'b0;
        high_half <= 1'b0;
      end else if (loading || busy) begin
        high_half <= !high_half;
        if (loading && high_half) begin
          loading <= 1'b0;
          busy <= 1'b1;
        end
        if (busy && high_half && step == LAST_STEP) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // difference, then shift-and-add multiply
  always_ff @(posedge clk) begin
    if (!high_half) begin
      carry_middle <= carry_low;
    end

    if (loading && !high_half) begin
      multiplicand[12:0] <= sum_low;
    end

    if (loading && high_half) begin
      multiplicand[24:13] <= sum_high[11:0];
      partial <= '0;
      step <= 5'd0;
    end

    if (busy && !high_half) begin
      partial[12:0] <= sum_low;
    end

    if (busy && high_half) begin
      partial <= {sum_high, partial[12:1]};
      step <= step + 5'd1;
    end
  end

  // saturation
  assign above = !partial[25] && partial[24:15] != 10'h000;
  assign below = partial[25] && partial[24:15] != 10'h3ff;

  always_comb begin
    if (above) begin
      value = 16'sh7fff;
    end else if (below) begin
      value = 16'sh8000;
    end else begin
      value = 16'(partial);
    end
  end

endmodule
