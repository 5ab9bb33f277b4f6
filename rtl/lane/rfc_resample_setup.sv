// Resampler command setup. While a command waits at the head of the queue,
// three register stages derive what the walk needs: the clamped window, the
// bank reads of each reference row, the window index of every horizontal
// tap, the horizontal coefficients and the first row's slot bases. The
// result is marked prepared three cycles after the head last changed.
module rfc_resample_setup
  import rfc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              head_valid,
  input  logic signed [16:0] x0,
  input  logic signed [15:0] y,
  input  logic [5:0]        step,
  input  logic [11:0]       picture_width,
  input  logic [11:0]       picture_height,
  input  logic [5:0]        row_first,
  input  logic [6:0]        column_first,
  input  logic [2:0]        columns,
  input  logic [5:0]        slot_base [2],
  input  logic              pop,

  output logic              prepared_valid,
  output logic signed [12:0] first_row,
  output logic [11:0]       last_block_row,
  output logic [1:0]        row_in_block,
  output logic [5:0]        row_slot [2],
  output logic [1:0]        bank_columns [2],
  output logic              first_bank,
  output logic              two_banks,
  output logic              three_columns,
  output logic [5:0]        bank_offset [2],
  output logic [5:0]        third_offset,
  output logic [4:0]        tap_index [LANE_COLUMNS][4],
  output logic [19:0]       coefficients [LANE_COLUMNS]
);

  localparam int WINDOW = 10;

  logic [1:0] age_q;
  logic       stage_clk;

  // Preparation age
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_q <= '0;
    end else if (pop || !head_valid) begin
      age_q <= '0;
    end else if (age_q != 2'd3) begin
      age_q <= age_q + 2'd1;
    end
  end

  assign prepared_valid = head_valid && (age_q == 2'd3);

  rfc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (head_valid && (age_q != 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Stage 1: column phases and offsets, picture bounds, first row
  logic [6:0]         frac_q [1:LANE_COLUMNS-1];
  logic signed [13:0] window_low_q;
  logic [11:0]        last_column_q;
  logic [11:0]        last_block_row_q;
  logic signed [12:0] first_row_q;
  logic [14:0]        width_last;
  logic [13:0]        height_last;
  logic [1:0]         bank_columns_q [2];

  always_ff @(posedge stage_clk) begin
    for (int j = 1; j < LANE_COLUMNS; j++) begin
      frac_q[j] <= 7'(x0[3:0]) + 7'(j) * 7'(step);
    end
    window_low_q <= 14'(x0 >>> 4) - 14'sd1;
    last_column_q <= picture_width - 12'd1;
    last_block_row_q <= picture_height - 12'd1;
    first_row_q <= 13'(y >>> 4) - 13'sd1;
    for (int b = 0; b < 2; b++) begin
      if (column_first[0] == 1'(b)) begin
        bank_columns_q[b] <= 2'((columns + 3'd1) >> 1);
      end else begin
        bank_columns_q[b] <= 2'(columns >> 1);
      end
    end
  end

  // Last sample and last row of the picture
  assign width_last = {last_column_q, 3'b111};
  assign height_last = {last_block_row_q, 2'b11};

  // Stage 2: clamped window, edge counts, coefficients, first row clamp
  logic signed [14:0] window_high;
  logic [11:0]        low_column;
  logic [11:0]        high_column;
  logic signed [16:0] left_distance;
  logic signed [16:0] right_distance;
  logic [7:0]         clamped_row;

  logic [6:0]         first_column_q;
  logic [1:0]         column_span_q;
  logic [3:0]         left_count_q;
  logic [3:0]         right_start_q;
  logic [2:0]         window_offset_q [1:LANE_COLUMNS-1];
  logic [2:0]         window_offset [LANE_COLUMNS];
  logic [19:0]        coefficients_q [LANE_COLUMNS];
  logic [7:0]         clamped_row_q;
  logic [3:0]         column_phase [LANE_COLUMNS];
  logic [19:0]        coefficient_row [LANE_COLUMNS];

  always_comb begin
    column_phase[0] = x0[3:0];
    for (int j = 1; j < LANE_COLUMNS; j++) begin
      column_phase[j] = frac_q[j][3:0];
    end
  end

  for (genvar j = 0; j < LANE_COLUMNS; j++) begin : g_coefficients
    rfc_coefficient_row u_row (
      .phase        (column_phase[j]),
      .coefficients (coefficient_row[j])
    );
  end

  always_comb begin
    window_high = 15'(window_low_q) + 15'(frac_q[LANE_COLUMNS-1][6:4]) + 15'sd3;

    // Block columns of the clamped window ends
    if (window_low_q < 0) begin
      low_column = '0;
    end else if (16'(window_low_q) > signed'({1'b0, width_last})) begin
      low_column = last_column_q;
    end else begin
      low_column = 12'(window_low_q[13:3]);
    end

    if (window_high < 0) begin
      high_column = '0;
    end else if (16'(window_high) > signed'({1'b0, width_last})) begin
      high_column = last_column_q;
    end else begin
      high_column = window_high[14:3];
    end

    // Window positions below left_count lie left of the picture, those from
    // right_start on lie right of it
    left_distance = -17'(window_low_q);
    right_distance = signed'({2'b00, width_last}) - 17'(window_low_q);

    if (first_row_q < 0) begin
      clamped_row = '0;
    end else if (14'(first_row_q) > height_last) begin
      clamped_row = height_last[7:0];
    end else begin
      clamped_row = first_row_q[7:0];
    end
  end

  always_ff @(posedge stage_clk) begin
    first_column_q <= low_column[6:0];
    column_span_q <= 2'(high_column - low_column);

    if (left_distance <= 0) begin
      left_count_q <= 4'd0;
    end else if (left_distance >= 17'(WINDOW)) begin
      left_count_q <= 4'(WINDOW);
    end else begin
      left_count_q <= 4'(left_distance);
    end

    if (right_distance < 0) begin
      right_start_q <= 4'd0;
    end else if (right_distance >= 17'(WINDOW - 1)) begin
      right_start_q <= 4'(WINDOW);
    end else begin
      right_start_q <= 4'(right_distance) + 4'd1;
    end

    coefficients_q[0] <= coefficient_row[0];
    for (int j = 1; j < LANE_COLUMNS; j++) begin
      window_offset_q[j] <= frac_q[j][6:4];
      coefficients_q[j] <= coefficient_row[j];
    end

    clamped_row_q <= clamped_row;
  end

  // Stage 3: tap indices, bank reads, slot bases
  logic [4:0]  low_offset;
  logic [4:0]  right_index;
  logic [4:0]  position_index [LANE_COLUMNS][4];
  logic [6:0]  column_distance;
  logic [5:0]  offset [3];
  logic [5:0]  row_distance;

  always_comb begin
    window_offset[0] = 3'd0;
    for (int j = 1; j < LANE_COLUMNS; j++) begin
      window_offset[j] = window_offset_q[j];
    end

    low_offset = window_low_q[4:0] - {first_column_q[1:0], 3'b000};
    right_index = {last_column_q[1:0] - first_column_q[1:0], 3'b111};
    for (int j = 0; j < LANE_COLUMNS; j++) begin
      for (int t = 0; t < 4; t++) begin
        logic [3:0] position;
        position = 4'(window_offset[j]) + 4'(t);
        if (position < left_count_q) begin
          position_index[j][t] = 5'd0;
        end else if (position >= right_start_q) begin
          position_index[j][t] = right_index;
        end else begin
          position_index[j][t] = low_offset + 5'(position);
        end
      end
    end

    column_distance = first_column_q - column_first;
    for (int k = 0; k < 3; k++) begin
      offset[k] = 6'((column_distance + 7'(k)) >> 1);
    end

    row_distance = clamped_row_q[7:2] - row_first;
  end

  logic [4:0]  tap_index_q [LANE_COLUMNS][4];
  logic [1:0]  row_in_block_q;
  logic [5:0]  row_slot_q [2];
  logic        first_bank_q;
  logic        two_banks_q;
  logic        three_columns_q;
  logic [5:0]  bank_offset_q [2];
  logic [5:0]  third_offset_q;

  always_ff @(posedge stage_clk) begin
    tap_index_q <= position_index;

    row_in_block_q <= clamped_row_q[1:0];
    for (int b = 0; b < 2; b++) begin
      case (bank_columns_q[b])
        2'd1: row_slot_q[b] <= slot_base[b] + row_distance;
        2'd2: row_slot_q[b] <= slot_base[b] + {row_distance[4:0], 1'b0};
        default: row_slot_q[b] <= slot_base[b];
      endcase
    end

    first_bank_q <= first_column_q[0];
    two_banks_q <= column_span_q != 2'd0;
    three_columns_q <= column_span_q == 2'd2;
    bank_offset_q[first_column_q[0]] <= offset[0];
    bank_offset_q[!first_column_q[0]] <= offset[1];
    third_offset_q <= offset[2];
  end

  assign first_row = first_row_q;
  assign last_block_row = last_block_row_q;
  assign row_in_block = row_in_block_q;
  assign row_slot = row_slot_q;
  assign bank_columns = bank_columns_q;
  assign first_bank = first_bank_q;
  assign two_banks = two_banks_q;
  assign three_columns = three_columns_q;
  assign bank_offset = bank_offset_q;
  assign third_offset = third_offset_q;
  assign tap_index = tap_index_q;
  assign coefficients = coefficients_q;

endmodule
