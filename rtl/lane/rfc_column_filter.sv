// One filter unit of the resampler, serving one column, or two columns in
// alternate passes. A reference row goes through multiply, sum and round to
// h, which enters the column's history of the last three rows. On a row
// that completes an output row, the history and the new h are multiplied
// and summed vertically, then clipped into the output sample.
module rfc_column_filter #(
  parameter int COLUMNS = 1
) (
  input  logic        clk,
  input  logic        scan_en,

  // coefficient sets, {-tap 0, tap 1, tap 2, -tap 3} per column
  input  logic        load,
  input  logic        load_parity,
  input  logic [19:0] load_coefficients [COLUMNS],

  // coefficient select, with the tap select
  input  logic        select_valid,
  input  logic        select_pass,
  input  logic        select_parity,

  // horizontal products, one cycle later
  input  logic        multiply_valid,
  input  logic [7:0]  taps [4],

  // vertical products, two cycles later
  input  logic        vertical_valid,
  input  logic        vertical_pass,
  input  logic        vertical_emit,
  input  logic [19:0] vertical_coefficients,

  // vertical sum one cycle later, output sample after another
  input  logic        sum_valid,
  output logic [7:0]  sample
);

  logic [19:0]        coefficient_set [2][COLUMNS];
  logic [19:0]        row_coefficients;
  logic [19:0]        row_coefficients_q;
  logic               select_clk;
  logic [10:0]        outer_left_q;
  logic [13:0]        inner_left_q;
  logic [13:0]        inner_right_q;
  logic [10:0]        outer_right_q;
  logic signed [16:0] horizontal_sum;
  logic signed [11:0] filtered;
  logic signed [11:0] filtered_q;
  logic signed [11:0] column_history [COLUMNS][3];
  logic signed [11:0] history [3];
  logic signed [13:0] vertical_outer_left_q;
  logic signed [17:0] vertical_inner_left_q;
  logic signed [17:0] vertical_inner_right_q;
  logic signed [13:0] vertical_outer_right_q;
  logic signed [19:0] vertical_sum;
  logic signed [9:0]  vertical_rounded_q;
  logic               sum_clk;
  logic               multiply_clk;
  logic               vertical_clk;

  // Coefficient sets
  for (genvar set = 0; set < 2; set++) begin : g_set
    logic        set_clk;
    logic [19:0] coefficients_q [COLUMNS];

    rfc_clock_gate u_set_gate (
      .clk         (clk),
      .enable      (load && (load_parity == 1'(set))),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      coefficients_q <= load_coefficients;
    end

    assign coefficient_set[set] = coefficients_q;
  end

  // Coefficients of the row's column
  always_comb begin
    if ((COLUMNS > 1) && select_pass) begin
      row_coefficients = coefficient_set[select_parity][COLUMNS - 1];
    end else begin
      row_coefficients = coefficient_set[select_parity][0];
    end
  end

  rfc_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    row_coefficients_q <= row_coefficients;
  end

  // Horizontal products
  rfc_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_valid),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    outer_left_q <= 11'(row_coefficients_q[19:17]) * 11'(taps[0]);
    inner_left_q <= 14'(row_coefficients_q[16:10]) * 14'(taps[1]);
    inner_right_q <= 14'(row_coefficients_q[9:3]) * 14'(taps[2]);
    outer_right_q <= 11'(row_coefficients_q[2:0]) * 11'(taps[3]);
  end

  // Horizontal sum and rounding
  always_comb begin
    horizontal_sum = 17'(inner_left_q) + 17'(inner_right_q) - 17'(outer_left_q) - 17'(outer_right_q) + 17'sd8;
    filtered = 12'(horizontal_sum >>> 4);
  end

  always_ff @(posedge clk) begin
    filtered_q <= filtered;
  end

  // History of the column in this pass
  always_comb begin
    if ((COLUMNS > 1) && vertical_pass) begin
      history = column_history[COLUMNS - 1];
    end else begin
      history = column_history[0];
    end
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_history
    logic               history_clk;
    logic signed [11:0] history_q [3];

    rfc_clock_gate u_history_gate (
      .clk         (clk),
      .enable      (vertical_valid && (vertical_pass == 1'(column))),
      .test_enable (scan_en),
      .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk) begin
      history_q[2] <= history_q[1];
      history_q[1] <= history_q[0];
      history_q[0] <= filtered_q;
    end

    assign column_history[column] = history_q;
  end

  // Vertical products, taps 0 to 2 from the history and tap 3 from this row
  rfc_clock_gate u_vertical_gate (
    .clk         (clk),
    .enable      (vertical_valid && vertical_emit),
    .test_enable (scan_en),
    .gated_clk   (vertical_clk)
  );

  always_ff @(posedge vertical_clk) begin
    vertical_outer_left_q <= 14'(history[2]) * signed'({11'b0, vertical_coefficients[19:17]});
    vertical_inner_left_q <= 18'(history[1]) * signed'({11'b0, vertical_coefficients[16:10]});
    vertical_inner_right_q <= 18'(history[0]) * signed'({11'b0, vertical_coefficients[9:3]});
    vertical_outer_right_q <= 14'(filtered_q) * signed'({11'b0, vertical_coefficients[2:0]});
  end

  // Vertical sum and rounding
  always_comb begin
    vertical_sum = 20'(vertical_inner_left_q) + 20'(vertical_inner_right_q)
                 - 20'(vertical_outer_left_q) - 20'(vertical_outer_right_q) + 20'sd128;
  end

  rfc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    vertical_rounded_q <= 10'(vertical_sum >>> 8);
  end

  // Clip
  always_comb begin
    if (vertical_rounded_q < 0) begin
      sample = 8'd0;
    end else if (vertical_rounded_q > 10'sd255) begin
      sample = 8'd255;
    end else begin
      sample = vertical_rounded_q[7:0];
    end
  end

endmodule
