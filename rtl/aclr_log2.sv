// Base-2 logarithm of a 41-bit power in Q6.16, from shifts and adds only.
// We shift the value left until its leading one reaches bit 40, which gives
// the position k and the 24-bit mantissa Z in bits 40:17 (a zero value sets
// zero instead). Each of the 16 steps then tries Z + (Z >> i) over two
// cycles, low half first, keeps it while it stays below 2^24 and takes the
// step's constant off the fraction.
module aclr_log2 (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               clear,
  input  logic               start,
  input  logic [40:0]        value,
  output logic               done,
  output logic signed [23:0] result,
  output logic               zero
);

  typedef enum logic [2:0] {
    IDLE,
    NORMALIZE,
    SHIFT,
    STEP,
    FINISH
  } phase_t;

  phase_t             phase;
  logic [40:0]        work;
  logic [5:0]         leading;
  logic [4:0]         step;
  logic [23:0]        shifted;
  logic [11:0]        sum_low;
  logic               carry_low;
  logic [11:0]        trial_low;
  logic               trial_carry_low;
  logic [11:0]        shifted_high;
  logic [11:0]        trial_high;
  logic               overflow;
  logic signed [17:0] remainder;
  logic [17:0]        remainder_next;
  logic [7:0]         integer_part;

  // round(2^16 log2(1 + 2^-i))
  function automatic logic [15:0] step_constant(input logic [4:0] index);
    case (index)
      5'd1:    step_constant = 16'd38336;
      5'd2:    step_constant = 16'd21098;
      5'd3:    step_constant = 16'd11136;
      5'd4:    step_constant = 16'd5732;
      5'd5:    step_constant = 16'd2909;
      5'd6:    step_constant = 16'd1466;
      5'd7:    step_constant = 16'd736;
      5'd8:    step_constant = 16'd369;
      5'd9:    step_constant = 16'd184;
      5'd10:   step_constant = 16'd92;
      5'd11:   step_constant = 16'd46;
      5'd12:   step_constant = 16'd23;
      5'd13:   step_constant = 16'd12;
      5'd14:   step_constant = 16'd6;
      5'd15:   step_constant = 16'd3;
      5'd16:   step_constant = 16'd1;
      default: step_constant = 16'd0;
    endcase
  endfunction

  // step adders
  assign shifted = work[40:17] >> step;

  aclr_ripple_adder #(.WIDTH(12)) u_trial_low (
    .a         (work[28:17]),
    .b         (shifted[11:0]),
    .carry_in  (1'b0),
    .sum       (sum_low),
    .carry_out (carry_low)
  );

  aclr_ripple_adder #(.WIDTH(12)) u_trial_high (
    .a         (work[40:29]),
    .b         (shifted_high),
    .carry_in  (trial_carry_low),
    .sum       (trial_high),
    .carry_out (overflow)
  );

  aclr_ripple_adder #(.WIDTH(18)) u_remainder (
    .a         (remainder),
    .b         (~{2'd0, step_constant(step)}),
    .carry_in  (1'b1),
    .sum       (remainder_next),
    .carry_out ()
  );

  // L = (k << 16) + remainder, where the remainder is 1.0 - F
  assign integer_part = {2'd0, leading} + {{6{remainder[17]}}, remainder[17:16]};

  // control
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      phase <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          if (work[40] || leading == 6'd0) begin
            phase <= SHIFT;
          end
        end
        SHIFT: begin
          phase <= STEP;
        end
        STEP: begin
          if (step == 5'd16) begin
            phase <= FINISH;
          end else begin
            phase <= SHIFT;
          end
        end
        FINISH: begin
          phase <= IDLE;
          done <= 1'b1;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        work <= value;
        leading <= 6'd40;
        step <= 5'd1;
        remainder <= 18'sd65536;
      end

      NORMALIZE: begin
        if (!work[40] && leading != 6'd0) begin
          work <= work << 1;
          leading <= leading - 6'd1;
        end
      end

      SHIFT: begin
        trial_low <= sum_low;
        trial_carry_low <= carry_low;
        shifted_high <= shifted[23:12];
      end

      STEP: begin
        if (!overflow) begin
          work[40:17] <= {trial_high, trial_low};
          remainder <= remainder_next;
        end
        step <= step + 5'd1;
      end

      FINISH: begin
        result <= {integer_part, remainder[15:0]};
        zero <= !work[40];
      end

      default: begin
      end
    endcase
  end

endmodule
