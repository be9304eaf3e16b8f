// 41-bit adder cut into four ripple segments (bits 10:0, 21:11, 32:22 and
// 40:33). The caller registers the carries between segments and returns them
// on carry_held, so a sum settles over up to three more cycles.
module aclr_segmented_adder (
  input  logic [40:0] a,
  input  logic [40:0] b,
  input  logic        carry_in,
  input  logic [2:0]  carry_held,
  output logic [40:0] sum,
  output logic [2:0]  carry_out,
  output logic        carry_top
);

  aclr_ripple_adder #(.WIDTH(11)) u_segment_0 (
    .a         (a[10:0]),
    .b         (b[10:0]),
    .carry_in  (carry_in),
    .sum       (sum[10:0]),
    .carry_out (carry_out[0])
  );

  aclr_ripple_adder #(.WIDTH(11)) u_segment_1 (
    .a         (a[21:11]),
    .b         (b[21:11]),
    .carry_in  (carry_held[0]),
    .sum       (sum[21:11]),
    .carry_out (carry_out[1])
  );

  aclr_ripple_adder #(.WIDTH(11)) u_segment_2 (
    .a         (a[32:22]),
    .b         (b[32:22]),
    .carry_in  (carry_held[1]),
    .sum       (sum[32:22]),
    .carry_out (carry_out[2])
  );

  aclr_ripple_adder #(.WIDTH(8)) u_segment_3 (
    .a         (a[40:33]),
    .b         (b[40:33]),
    .carry_in  (carry_held[2]),
    .sum       (sum[40:33]),
    .carry_out (carry_top)
  );

endmodule
