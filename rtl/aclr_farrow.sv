// Farrow interpolator of the reference, for both components. Reference words
// pass down a tap line, and each polynomial coefficient is formed from the
// line just in time for the Horner step that adds it, so no coefficient needs
// a delay line of its own. A sample enters the Horner chain ORDER cycles after
// its newest tap arrives on reference_word, and its value and derivative leave
// 3 * ORDER cycles after entry.
module aclr_farrow #(
  parameter int ORDER = 3
) (
  input  logic               clk,
  input  logic [31:0]        reference_word,
  input  logic               reference_valid,
  input  logic signed [15:0] mu,
  output logic               taps_valid,
  output logic signed [15:0] interpolated_i,
  output logic signed [15:0] interpolated_q,
  output logic signed [17:0] derivative_i,
  output logic signed [17:0] derivative_q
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

  // Line position of tap k when the row's first stage reads it
  function automatic int tap_position(input int row, input int k);
    return coefficient_time(row) - row_latency(row) + ORDER - 1 + NEWEST + k;
  endfunction

  localparam int LINE_LENGTH = tap_position(0, 0) + 1;
  localparam int MU_DELAY = 3 * (ORDER - 1);

  logic signed [15:0] line [2][LINE_LENGTH];
  logic               line_valid [LINE_LENGTH];
  logic signed [17:0] coefficient [2][ORDER + 1];
  logic signed [15:0] mu_line [MU_DELAY + 1];
  logic signed [17:0] step_value [2][ORDER];
  logic signed [15:0] step_value_narrow [2][ORDER];
  logic signed [17:0] step_derivative [2][ORDER];
  logic               entry_taps_valid;

  // tap line, zero outside the buffer
  always_ff @(posedge clk) begin
    line[0][0] <= reference_valid ? reference_word[31:16] : 16'sd0;
    line[1][0] <= reference_valid ? reference_word[15:0] : 16'sd0;
    line_valid[0] <= reference_valid;
    for (int position = 1; position < LINE_LENGTH; position++) begin
      line[0][position] <= line[0][position - 1];
      line[1][position] <= line[1][position - 1];
      line_valid[position] <= line_valid[position - 1];
    end
  end

  // update enable of the entering sample
  always_comb begin
    entry_taps_valid = 1'b1;
    for (int k = -NEWEST; k <= ORDER - NEWEST; k++) begin
      entry_taps_valid &= line_valid[ORDER - 2 + NEWEST + k];
    end
  end

  always_ff @(posedge clk) begin
    taps_valid <= entry_taps_valid;
  end

  // mu of each Horner step
  assign mu_line[0] = mu;

  always_ff @(posedge clk) begin
    for (int delay = 1; delay <= MU_DELAY; delay++) begin
      mu_line[delay] <= mu_line[delay - 1];
    end
  end

  for (genvar c = 0; c < 2; c++) begin : component

    // c0 is the middle tap itself
    assign coefficient[c][0] = line[c][tap_position(0, 0)];

    // Each row forms the sum of H times the taps exactly, with the constants
    // split into shifts and adds (1365 = 21 * 65, 10923 = 8 * 1365 + 3, 2731 =
    // 2 * 1365 + 1, and 683 from 1366 / 2, so those rows are formed doubled
    // and shifted down by 15 instead of 14). No saturation is needed because
    // every row of H sums to less than 2^16 in magnitude, so a coefficient
    // stays below 2^17.
    if (ORDER == 2) begin : order_2
      logic signed [17:0] row_1;
      logic signed [17:0] row_2;

      always_ff @(posedge clk) begin
        row_1 <= (line[c][tap_position(1, 1)] - line[c][tap_position(1, -1)]) >>> 1;
        row_2 <= (line[c][tap_position(2, -1)] + line[c][tap_position(2, 1)] - 2 * line[c][tap_position(2, 0)]) >>> 1;
      end

      assign coefficient[c][1] = row_1;
      assign coefficient[c][2] = row_2;
    end else if (ORDER == 3) begin : order_3
      logic signed [19:0] row_1_multiple;
      logic signed [31:0] row_1_rest;
      logic signed [31:0] row_1_sum;
      logic signed [17:0] row_1;
      logic signed [17:0] row_2;
      logic signed [19:0] row_3_multiple;
      logic signed [30:0] row_3_rest;
      logic signed [31:0] row_3_sum;
      logic signed [17:0] row_3;

      // row 1: -2731 * (2 tm1 + t2) + tm1 + 8192 * (2 t1 - t0)
      always_ff @(posedge clk) begin
        row_1_multiple <= 10 * line[c][tap_position(1, -1)] + 5 * line[c][tap_position(1, 2)];
        row_1_rest <= 16384 * line[c][tap_position(1, 1)] - 8192 * line[c][tap_position(1, 0)] - line[c][tap_position(1, -1)] - line[c][tap_position(1, 2)];
        row_1_sum <= row_1_rest - 512 * row_1_multiple - 32 * row_1_multiple - 2 * row_1_multiple;
      end

      assign row_1 = row_1_sum[31:14];

      // row 2: (tm1 - 2 t0 + t1) / 2
      always_ff @(posedge clk) begin
        row_2 <= (line[c][tap_position(2, -1)] + line[c][tap_position(2, 1)] - 2 * line[c][tap_position(2, 0)]) >>> 1;
      end

      // row 3: 2731 * (t2 - tm1) + 8192 * (t0 - t1)
      always_ff @(posedge clk) begin
        row_3_multiple <= 5 * line[c][tap_position(3, 2)] - 5 * line[c][tap_position(3, -1)];
        row_3_rest <= 8192 * line[c][tap_position(3, 0)] - 8192 * line[c][tap_position(3, 1)] + line[c][tap_position(3, 2)] - line[c][tap_position(3, -1)];
        row_3_sum <= row_3_rest + 512 * row_3_multiple + 32 * row_3_multiple + 2 * row_3_multiple;
      end

      assign row_3 = row_3_sum[31:14];

      assign coefficient[c][1] = row_1;
      assign coefficient[c][2] = row_2;
      assign coefficient[c][3] = row_3;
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
        row_1_base <= 8 * line[c][tap_position(1, 1)] - 8 * line[c][tap_position(1, -1)] - line[c][tap_position(1, 2)] + line[c][tap_position(1, -2)];
        row_1_rest <= 3 * line[c][tap_position(1, 1)] - 3 * line[c][tap_position(1, -1)];
        row_1_multiple <= 16 * row_1_base + 4 * row_1_base + row_1_base;
        row_1_rest_delayed <= row_1_rest;
        row_1_sum <= 64 * row_1_multiple + row_1_multiple + row_1_rest_delayed;
      end

      // row 2, doubled: 1366 * (16 b1 - b2) - 10 b1 - 40960 t0, b1 = t1 + tm1, b2 = t2 + tm2
      always_ff @(posedge clk) begin
        row_2_base <= 16 * line[c][tap_position(2, 1)] + 16 * line[c][tap_position(2, -1)] - line[c][tap_position(2, 2)] - line[c][tap_position(2, -2)];
        row_2_side <= 5 * line[c][tap_position(2, 1)] + 5 * line[c][tap_position(2, -1)];
        row_2_middle <= line[c][tap_position(2, 0)];
        row_2_multiple <= 16 * row_2_base + 4 * row_2_base + row_2_base;
        row_2_rest <= row_2_base - 2 * row_2_side - 32768 * row_2_middle - 8192 * row_2_middle;
        row_2_sum <= 64 * row_2_multiple + row_2_multiple + row_2_rest;
      end

      // row 3: 1365 * (a2 - 2 a1) - a1
      always_ff @(posedge clk) begin
        row_3_base <= line[c][tap_position(3, 2)] - line[c][tap_position(3, -2)] - 2 * line[c][tap_position(3, 1)] + 2 * line[c][tap_position(3, -1)];
        row_3_rest <= line[c][tap_position(3, -1)] - line[c][tap_position(3, 1)];
        row_3_multiple <= 16 * row_3_base + 4 * row_3_base + row_3_base;
        row_3_rest_delayed <= row_3_rest;
        row_3_sum <= 64 * row_3_multiple + row_3_multiple + row_3_rest_delayed;
      end

      // row 4, doubled: 1366 * (b2 - 4 b1) + 2 b1 + 8192 t0
      always_ff @(posedge clk) begin
        row_4_base <= line[c][tap_position(4, 2)] + line[c][tap_position(4, -2)] - 4 * line[c][tap_position(4, 1)] - 4 * line[c][tap_position(4, -1)];
        row_4_side <= 2 * line[c][tap_position(4, 1)] + 2 * line[c][tap_position(4, -1)] + 8192 * line[c][tap_position(4, 0)];
        row_4_multiple <= 16 * row_4_base + 4 * row_4_base + row_4_base;
        row_4_rest <= row_4_base + row_4_side;
        row_4_sum <= 64 * row_4_multiple + row_4_multiple + row_4_rest;
      end

      assign coefficient[c][1] = row_1_sum[31:14];
      assign coefficient[c][2] = row_2_sum[32:15];
      assign coefficient[c][3] = row_3_sum[31:14];
      assign coefficient[c][4] = row_4_sum[32:15];
    end

    // Horner chain, highest coefficient first
    for (genvar i = 0; i < ORDER; i++) begin : step
      logic signed [17:0] value_in;
      logic signed [17:0] derivative_in;

      if (i == 0) begin : chain_start
        assign value_in = coefficient[c][ORDER];
        assign derivative_in = 18'sd0;
      end else begin : chain_link
        assign value_in = step_value[c][i - 1];
        assign derivative_in = step_derivative[c][i - 1];
      end

      aclr_farrow_step #(
        .FIRST(i == 0)
      ) u_step (
        .clk(clk),
        .value(value_in),
        .derivative(derivative_in),
        .mu(mu_line[3 * i]),
        .coefficient(coefficient[c][ORDER - 1 - i]),
        .value_next(step_value[c][i]),
        .value_next_narrow(step_value_narrow[c][i]),
        .derivative_next(step_derivative[c][i])
      );
    end
  end

  assign interpolated_i = step_value_narrow[0][ORDER - 1];
  assign interpolated_q = step_value_narrow[1][ORDER - 1];
  assign derivative_i = step_derivative[0][ORDER - 1];
  assign derivative_q = step_derivative[1][ORDER - 1];

endmodule
