// Conversion of a log2 power ratio in Q.16 to dB in Q8.8 without multiplier
// cells. We multiply by 49321 one constant bit per cycle, least significant
// bit first, and shift the partial product right after each add, so only the
// product above bit 15 is kept. The last cycle rounds at bit 22 and
// saturates to 16 bits.
module aclr_decibel (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               clear,
  input  logic               start,
  input  logic signed [24:0] difference,
  output logic               done,
  output logic signed [15:0] value
);

  // round(2^14 * 10 log10 2)
  localparam logic [15:0] DECIBEL_FACTOR = 16'd49321;

  logic               busy;
  logic               rounding;
  logic [3:0]         step;
  logic signed [24:0] multiplicand;
  logic signed [25:0] partial;
  logic signed [26:0] partial_sum;
  logic signed [20:0] rounded;

  assign partial_sum = DECIBEL_FACTOR[step] ? 27'(partial) + 27'(multiplicand) : 27'(partial);
  assign rounded = 21'(partial >>> 6) + 21'(partial[5]);

  // control
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      busy <= 1'b0;
      rounding <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= rounding;
      rounding <= busy && step == 4'd15;
      if (start) begin
        busy <= 1'b1;
      end else if (step == 4'd15) begin
        busy <= 1'b0;
      end
    end
  end

  // shift-and-add multiply
  always_ff @(posedge clk) begin
    if (start) begin
      multiplicand <= difference;
      partial <= '0;
      step <= 4'd0;
    end else if (busy) begin
      partial <= 26'(partial_sum >>> 1);
      step <= step + 4'd1;
    end
  end

  // round and saturate
  always_ff @(posedge clk) begin
    if (rounding) begin
      if (rounded > 21'sd32767) begin
        value <= 16'sh7fff;
      end else if (rounded < -21'sd32768) begin
        value <= 16'sh8000;
      end else begin
        value <= 16'(rounded);
      end
    end
  end

endmodule
