// Farrow interpolator of the reference on one rail that carries I and Q in
// turn, I first. Each reference word enters the tap line as two components on
// consecutive cycles, so the taps of one component sit two line positions
// apart and every subfilter row and Horner step serves I in one cycle and Q in
// the next. A sample's I component enters the Horner chain ORDER cycles
// after its newest word arrives on reference_word, and its value and
// derivative leave 3 * ORDER cycles after entry, Q one cycle behind.
module aclr_farrow #(
  parameter int ORDER = 2
) (
  input  logic               clk,
  input  logic [31:0]        reference_word,
  input  logic               reference_valid_i,
  input  logic               reference_valid_q,
  input  logic signed [15:0] step_mu [ORDER],
  output logic               taps_valid,
  output logic signed [15:0] interpolated,
  output logic signed [17:0] derivative
);

  // Taps run from k = -NEWEST (newest word) to ORDER - NEWEST.
  localparam int NEWEST = ORDER / 2;

  // Offset from entry at which a coefficient is held for its Horner step
  function automatic int coefficient_time(input int row);
    if (row == ORDER) begin
      return 0;
    end
    return 3 * (ORDER - 1 - row) + 2;
  endfunction

  // Register stages of each subfilter row, as built below
  function automatic int row_latency(input int row);
    if (row == 0) begin
      return 0;
    end
    if (ORDER == 2) begin
      return 1;
    end
    if (ORDER == 3) begin
      return (row == 2) ? 1 : 2;
    end
    return 3;
  endfunction

  // Line position of the I component of tap k when the row's first stage
  // reads it
  function automatic int tap_position(input int row, input int k);
    return coefficient_time(row) - row_latency(row) + ORDER - 1 + 2 * (NEWEST + k);
  endfunction

  localparam int LINE_LENGTH = tap_position(0, 0) + 1;

  logic signed [15:0] reference_q_held;
  logic signed [15:0] line [LINE_LENGTH];
  logic [LINE_LENGTH-1:0] line_valid;
  logic signed [17:0] coefficient [ORDER + 1];
  logic signed [17:0] step_value [ORDER];
  logic signed [15:0] step_value_narrow [ORDER];
  logic signed [17:0] step_derivative [ORDER];

  // tap line, zero outside the buffer
  // The face flop holds a word for one cycle only, since the macro's output
  // is undefined from the next rising edge. The Q half is therefore kept
  // here while the I half enters, and enters a cycle later.
  always_ff @(posedge clk) begin
    if (reference_valid_i) begin
      reference_q_held <= reference_word[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reference_valid_i) begin
      line[0] <= reference_word[31:16];
    end else if (reference_valid_q) begin
      line[0] <= reference_q_held;
    end else begin
      line[0] <= 16'sd0;
    end
    line_valid[0] <= reference_valid_i || reference_valid_q;
    for (int position = 1; position < LINE_LENGTH; position++) begin
      line[position] <= line[position - 1];
      line_valid[position] <= line_valid[position - 1];
    end
  end

  // taps of the sample that enters at the next edge
  always_comb begin
    taps_valid = 1'b1;
    for (int k = -NEWEST; k <= ORDER - NEWEST; k++) begin
      taps_valid &= line_valid[ORDER - 2 + 2 * (NEWEST + k)];
    end
  end

  // c0 is the middle tap itself
  assign coefficient[0] = line[tap_position(0, 0)];

  // Each row forms the sum of H times the taps exactly, with the constants
  // split into shifts and adds (1365 = 21 * 65, 10923 = 8 * 1365 + 3, 2731 =
  // 2 * 1365 + 1, and 683 from 1366 / 2, so those rows are formed doubled and
  // shifted down by 15 instead of 14). No saturation is needed because every
  // row of H sums to less than 2^16 in magnitude, so a coefficient stays
  // below 2^17.
  if (ORDER == 2) begin : order_2
    logic signed [17:0] row_1_difference;
    logic signed [17:0] row_2_sum;
    logic signed [15:0] row_1;
    logic signed [16:0] row_2;

    // Row 1 fits in 16 bits and row 2 in 17, so we store only those and
    // extend the sign behind the registers. Stored at 18 bits, the top bits
    // would be copies of the sign, which synthesis removes.
    assign row_1_difference = line[tap_position(1, 1)] - line[tap_position(1, -1)];
    assign row_2_sum = line[tap_position(2, -1)] + line[tap_position(2, 1)] - 2 * line[tap_position(2, 0)];

    always_ff @(posedge clk) begin
      row_1 <= row_1_difference[16:1];
      row_2 <= row_2_sum[17:1];
    end

    assign coefficient[1] = {{2{row_1[15]}}, row_1};
    assign coefficient[2] = {row_2[16], row_2};
  end else if (ORDER == 3) begin : order_3
    logic signed [19:0] row_1_multiple;
    logic signed [31:0] row_1_rest;
    logic signed [31:0] row_1_sum;
    logic signed [17:0] row_2;
    logic signed [19:0] row_3_multiple;
    logic signed [30:0] row_3_rest;
    logic signed [31:0] row_3_sum;

    // row 1: -2731 * (2 tm1 + t2) + tm1 + 8192 * (2 t1 - t0)
    always_ff @(posedge clk) begin
      row_1_multiple <= 10 * line[tap_position(1, -1)] + 5 * line[tap_position(1, 2)];
      row_1_rest <= 16384 * line[tap_position(1, 1)] - 8192 * line[tap_position(1, 0)] - line[tap_position(1, -1)] - line[tap_position(1, 2)];
      row_1_sum <= row_1_rest - 512 * row_1_multiple - 32 * row_1_multiple - 2 * row_1_multiple;
    end

    // row 2: (tm1 - 2 t0 + t1) / 2
    always_ff @(posedge clk) begin
      row_2 <= (line[tap_position(2, -1)] + line[tap_position(2, 1)] - 2 * line[tap_position(2, 0)]) >>> 1;
    end

    // row 3: 2731 * (t2 - tm1) + 8192 * (t0 - t1)
    always_ff @(posedge clk) begin
      row_3_multiple <= 5 * line[tap_position(3, 2)] - 5 * line[tap_position(3, -1)];
      row_3_rest <= 8192 * line[tap_position(3, 0)] - 8192 * line[tap_position(3, 1)] + line[tap_position(3, 2)] - line[tap_position(3, -1)];
      row_3_sum <= row_3_rest + 512 * row_3_multiple + 32 * row_3_multiple + 2 * row_3_multiple;
    end

    assign coefficient[1] = row_1_sum[31:14];
    assign coefficient[2] = row_2;
    assign coefficient[3] = row_3_sum[31:14];
  end else begin : order_4
    logic signed [20:0] row_1_base;
    logic signed [18:0] row_1_rest;
    logic signed [25:0] row_1_multiple;
    logic signed [18:0] row_1_rest_delayed;
    logic signed [31:0] row_1_sum;
    logic signed [21:0] row_2_base;
    logic signed [19:0] row_2_side;
    logic signed [15:0] row_2_middle;
    logic signed [25:0] row_2_multiple;
    logic signed [31:0] row_2_rest;
    logic signed [32:0] row_2_sum;
    logic signed [18:0] row_3_base;
    logic signed [16:0] row_3_rest;
    logic signed [23:0] row_3_multiple;
    logic signed [16:0] row_3_rest_delayed;
    logic signed [31:0] row_3_sum;
    logic signed [19:0] row_4_base;
    logic signed [29:0] row_4_side;
    logic signed [24:0] row_4_multiple;
    logic signed [30:0] row_4_rest;
    logic signed [32:0] row_4_sum;

    // row 1: 1365 * (8 a1 - a2) + 3 a1, a1 = t1 - tm1, a2 = t2 - tm2
    always_ff @(posedge clk) begin
      row_1_base <= 8 * line[tap_position(1, 1)] - 8 * line[tap_position(1, -1)] - line[tap_position(1, 2)] + line[tap_position(1, -2)];
      row_1_rest <= 3 * line[tap_position(1, 1)] - 3 * line[tap_position(1, -1)];
      row_1_multiple <= 16 * row_1_base + 4 * row_1_base + row_1_base;
      row_1_rest_delayed <= row_1_rest;
      row_1_sum <= 64 * row_1_multiple + row_1_multiple + row_1_rest_delayed;
    end

    // row 2, doubled: 1366 * (16 b1 - b2) - 10 b1 - 40960 t0, b1 = t1 + tm1, b2 = t2 + tm2
    always_ff @(posedge clk) begin
      row_2_base <= 16 * line[tap_position(2, 1)] + 16 * line[tap_position(2, -1)] - line[tap_position(2, 2)] - line[tap_position(2, -2)];
      row_2_side <= 5 * line[tap_position(2, 1)] + 5 * line[tap_position(2, -1)];
      row_2_middle <= line[tap_position(2, 0)];
      row_2_multiple <= 16 * row_2_base + 4 * row_2_base + row_2_base;
      row_2_rest <= row_2_base - 2 * row_2_side - 32768 * row_2_middle - 8192 * row_2_middle;
      row_2_sum <= 64 * row_2_multiple + row_2_multiple + row_2_rest;
    end

    // row 3: 1365 * (a2 - 2 a1) - a1
    always_ff @(posedge clk) begin
      row_3_base <= line[tap_position(3, 2)] - line[tap_position(3, -2)] - 2 * line[tap_position(3, 1)] + 2 * line[tap_position(3, -1)];
      row_3_rest <= line[tap_position(3, -1)] - line[tap_position(3, 1)];
      row_3_multiple <= 16 * row_3_base + 4 * row_3_base + row_3_base;
      row_3_rest_delayed <= row_3_rest;
      row_3_sum <= 64 * row_3_multiple + row_3_multiple + row_3_rest_delayed;
    end

    // row 4, doubled: 1366 * (b2 - 4 b1) + 2 b1 + 8192 t0
    always_ff @(posedge clk) begin
      row_4_base <= line[tap_position(4, 2)] + line[tap_position(4, -2)] - 4 * line[tap_position(4, 1)] - 4 * line[tap_position(4, -1)];
      row_4_side <= 2 * line[tap_position(4, 1)] + 2 * line[tap_position(4, -1)] + 8192 * line[tap_position(4, 0)];
      row_4_multiple <= 16 * row_4_base + 4 * row_4_base + row_4_base;
      row_4_rest <= row_4_base + row_4_side;
      row_4_sum <= 64 * row_4_multiple + row_4_multiple + row_4_rest;
    end

    assign coefficient[1] = row_1_sum[31:14];
    assign coefficient[2] = row_2_sum[32:15];
    assign coefficient[3] = row_3_sum[31:14];
    assign coefficient[4] = row_4_sum[32:15];
  end

  // Horner chain, highest coefficient first
  for (genvar i = 0; i < ORDER; i++) begin : step
    logic signed [17:0] value_in;
    logic signed [17:0] derivative_in;

    if (i == 0) begin : chain_start
      assign value_in = coefficient[ORDER];
      assign derivative_in = 18'sd0;
    end else begin : chain_link
      assign value_in = step_value[i - 1];
      assign derivative_in = step_derivative[i - 1];
    end

    aclr_farrow_step #(
      .FIRST(i == 0)
    ) u_step (
      .clk(clk),
      .value(value_in),
      .derivative(derivative_in),
      .mu(step_mu[i]),
      .coefficient(coefficient[ORDER - 1 - i]),
      .value_next(step_value[i]),
      .value_next_narrow(step_value_narrow[i]),
      .derivative_next(step_derivative[i])
    );
  end

  assign interpolated = step_value_narrow[ORDER - 1];
  assign derivative = step_derivative[ORDER - 1];

endmodule
