// Base-2 logarithm of a 41-bit power in Q6.16, built from shifts and adds.
// We shift the value left until its leading one reaches bit 40, which gives
// the position k and the 24-bit mantissa in bits 40:17. The 16 steps then
// multiply the mantissa toward 2 by (1 + 2^-i), two cycles per step, and add
// up the matching table constants. A zero value ends with zero asserted and
// a result that has no meaning.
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

  phase_t      phase;
  logic [40:0] work;
  logic [5:0]  leading;
  logic [4:0]  step;
  logic [23:0] shifted;
  logic [16:0] fraction;
  logic [24:0] trial;
  logic [6:0]  integer_part;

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

  assign trial = {1'b0, work[40:17]} + {1'b0, shifted};
  assign integer_part = {1'b0, leading} + 7'd1;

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
        fraction <= '0;
      end

      NORMALIZE: begin
        if (!work[40] && leading != 6'd0) begin
          if (work[40:33] == 8'd0) begin
            work <= work << 8;
            leading <= leading - 6'd8;
          end else begin
            work <= work << 1;
            leading <= leading - 6'd1;
          end
        end
      end

      SHIFT: begin
        shifted <= work[40:17] >> step;
      end

      STEP: begin
        if (!trial[24]) begin
          work[40:17] <= trial[23:0];
          fraction <= fraction + {1'b0, step_constant(step)};
        end
        step <= step + 5'd1;
      end

      FINISH: begin
        result <= signed'({1'b0, integer_part, 16'd0}) - signed'({7'd0, fraction});
        zero <= !work[40];
      end

      default: begin
      end
    endcase
  end

endmodule
