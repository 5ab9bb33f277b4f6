// Resampler. The walker issues reference rows from the prepared command at
// the queue head, and each beat then runs down a fixed pipeline, held in
// turn by the read address (1 cycle after issue), the SRAM (2), the read
// data (3), the window (4), the taps (5), the horizontal products (6), h (7),
// the vertical products (8), the vertical sum (9), the result queue (10)
// and res_data (11). Nothing in the pipeline waits, so the beat flags simply
// travel with it.
module rfc_resampler
  import rfc_pkg::*;
#(
  parameter int COLUMNS = RESAMPLER_COLUMNS
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // command queue head
  input  logic              head_valid,
  input  logic signed [16:0] head_x0,
  input  logic signed [15:0] head_y,
  input  logic [5:0]        head_step,
  input  logic [4:0]        head_rows,
  input  logic [11:0]       head_picture_width,
  input  logic [11:0]       head_picture_height,
  input  logic [5:0]        head_row_first,
  input  logic [6:0]        head_column_first,
  input  logic [2:0]        head_columns,
  input  logic [5:0]        head_slot_base [2],
  output logic              pop,

  // line-buffer reads
  output logic [1:0]        read_enable,
  output logic [5:0]        read_slot [2],
  output logic [1:0]        read_row,
  input  logic [63:0]       read_data [2],

  // results
  input  logic              credit_return,
  output logic              res_valid,
  output logic [31:0]       res_data,
  output logic              res_done
);

  localparam int PASSES = (LANE_COLUMNS + COLUMNS - 1) / COLUMNS;
  localparam int RESULT_DEPTH = 8;
  localparam int CREDITS = 8;

  // Setup
  logic              prepared_valid;
  logic signed [12:0] first_row;
  logic [11:0]       last_block_row;
  logic [1:0]        row_in_block;
  logic [5:0]        row_slot [2];
  logic [1:0]        bank_columns [2];
  logic              first_bank;
  logic              two_banks;
  logic              three_columns;
  logic [5:0]        bank_offset [2];
  logic [5:0]        third_offset;
  logic [4:0]        tap_index [LANE_COLUMNS][4];
  logic [19:0]       coefficients [LANE_COLUMNS];
  logic              start;
  logic              start_parity;

  rfc_resample_setup u_setup (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .x0             (head_x0),
    .y              (head_y),
    .step           (head_step),
    .picture_width  (head_picture_width),
    .picture_height (head_picture_height),
    .row_first      (head_row_first),
    .column_first   (head_column_first),
    .columns        (head_columns),
    .slot_base      (head_slot_base),
    .pop            (start),
    .prepared_valid (prepared_valid),
    .first_row      (first_row),
    .last_block_row (last_block_row),
    .row_in_block   (row_in_block),
    .row_slot       (row_slot),
    .bank_columns   (bank_columns),
    .first_bank     (first_bank),
    .two_banks      (two_banks),
    .three_columns  (three_columns),
    .bank_offset  (bank_offset),
    .third_offset   (third_offset),
    .tap_index      (tap_index),
    .coefficients   (coefficients)
  );

  assign pop = start;

  // Walker
  logic       beat_valid;
  logic       beat_pass;
  logic       beat_parity;
  logic       beat_load_first;
  logic       beat_load_third;
  logic       beat_first_bank;
  logic       beat_emit;
  logic       beat_last;
  logic       beat_final;
  logic [3:0] beat_phase;

  rfc_resample_walker #(
    .PASSES (PASSES),
    .ROOM   (RESULT_DEPTH + CREDITS)
  ) u_walker (
    .clk             (clk),
    .rst_n           (rst_n),
    .prepared_valid  (prepared_valid),
    .rows            (head_rows),
    .step            (head_step),
    .first_phase     (head_y[3:0]),
    .first_row       (first_row),
    .last_block_row  (last_block_row),
    .row_in_block    (row_in_block),
    .row_slot        (row_slot),
    .bank_columns    (bank_columns),
    .first_bank      (first_bank),
    .two_banks       (two_banks),
    .three_columns   (three_columns),
    .bank_offset   (bank_offset),
    .third_offset    (third_offset),
    .start           (start),
    .start_parity    (start_parity),
    .credit_return   (credit_return),
    .read_enable     (read_enable),
    .read_slot       (read_slot),
    .read_row        (read_row),
    .beat_valid      (beat_valid),
    .beat_pass       (beat_pass),
    .beat_parity     (beat_parity),
    .beat_load_first (beat_load_first),
    .beat_load_third (beat_load_third),
    .beat_first_bank (beat_first_bank),
    .beat_emit       (beat_emit),
    .beat_last       (beat_last),
    .beat_final      (beat_final),
    .beat_phase      (beat_phase)
  );

  // Beat flags down the pipeline, by stage
  logic       valid_p [2:9];
  logic       pass_p [2:9];
  logic       parity_p [2:4];
  logic       load_first_p [2:3];
  logic       load_third_p [2:3];
  logic       first_bank_p [2:3];
  logic       emit_p [2:9];
  logic       last_p [2:9];
  logic       final_p [2:9];
  logic [3:0] phase_p [2:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_p <= '{default: 1'b0};
      pass_p <= '{default: 1'b0};
      parity_p <= '{default: 1'b0};
      load_first_p <= '{default: 1'b0};
      load_third_p <= '{default: 1'b0};
      first_bank_p <= '{default: 1'b0};
      emit_p <= '{default: 1'b0};
      last_p <= '{default: 1'b0};
      final_p <= '{default: 1'b0};
      phase_p <= '{default: 4'd0};
    end else begin
      valid_p[2] <= beat_valid;
      pass_p[2] <= beat_pass;
      parity_p[2] <= beat_parity;
      load_first_p[2] <= beat_load_first;
      load_third_p[2] <= beat_load_third;
      first_bank_p[2] <= beat_first_bank;
      emit_p[2] <= beat_emit;
      last_p[2] <= beat_last;
      final_p[2] <= beat_final;
      phase_p[2] <= beat_phase;
      for (int k = 3; k <= 9; k++) begin
        valid_p[k] <= valid_p[k - 1];
        pass_p[k] <= pass_p[k - 1];
        emit_p[k] <= emit_p[k - 1];
        last_p[k] <= last_p[k - 1];
        final_p[k] <= final_p[k - 1];
      end
      for (int k = 3; k <= 4; k++) begin
        parity_p[k] <= parity_p[k - 1];
      end
      load_first_p[3] <= load_first_p[2];
      load_third_p[3] <= load_third_p[2];
      first_bank_p[3] <= first_bank_p[2];
      for (int k = 3; k <= 6; k++) begin
        phase_p[k] <= phase_p[k - 1];
      end
    end
  end

  // Window and tap select
  logic [7:0] taps [COLUMNS][4];

  rfc_resample_window #(
    .UNITS (COLUMNS)
  ) u_window (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_data     (read_data),
    .load_first    (load_first_p[3]),
    .load_third    (load_third_p[3]),
    .first_bank    (first_bank_p[3]),
    .load          (start),
    .load_parity   (start_parity),
    .load_index    (tap_index),
    .select_valid  (valid_p[4]),
    .select_pass   (pass_p[4]),
    .select_parity (parity_p[4]),
    .taps          (taps)
  );

  // Vertical coefficients of the row's phase
  logic [19:0] vertical_row;
  logic [19:0] vertical_coefficients_q;

  rfc_coefficient_row u_vertical_row (
    .phase        (phase_p[6]),
    .coefficients (vertical_row)
  );

  always_ff @(posedge clk) begin
    vertical_coefficients_q <= vertical_row;
  end

  // Filter units; unit u serves column u, and column u + COLUMNS in the
  // second pass where there is one
  logic [7:0]         samples [COLUMNS];
  logic [COLUMNS-1:0] sample_valid;

  for (genvar u = 0; u < COLUMNS; u++) begin : g_unit
    localparam int SERVED = (u + COLUMNS < LANE_COLUMNS) ? 2 : 1;

    logic [19:0] unit_coefficients [SERVED];

    always_comb begin
      for (int k = 0; k < SERVED; k++) begin
        unit_coefficients[k] = coefficients[(u + k * COLUMNS) % LANE_COLUMNS];
      end
    end

    rfc_column_filter #(
      .COLUMNS (SERVED)
    ) u_filter (
      .clk                   (clk),
      .scan_en               (scan_en),
      .load                  (start),
      .load_parity           (start_parity),
      .load_coefficients     (unit_coefficients),
      .select_valid          (valid_p[4] && (!pass_p[4] || (SERVED > 1))),
      .select_pass           (pass_p[4]),
      .select_parity         (parity_p[4]),
      .multiply_valid        (valid_p[5] && (!pass_p[5] || (SERVED > 1))),
      .taps                  (taps[u]),
      .vertical_valid        (valid_p[7] && (!pass_p[7] || (SERVED > 1))),
      .vertical_pass         (pass_p[7]),
      .vertical_emit         (emit_p[7]),
      .vertical_coefficients (vertical_coefficients_q),
      .sum_valid             (valid_p[8] && emit_p[8] && (!pass_p[8] || (SERVED > 1))),
      .sample                (samples[u])
    );

    assign sample_valid[u] = valid_p[9] && emit_p[9] && (!pass_p[9] || (SERVED > 1));
  end

  // Results
  rfc_result_output #(
    .UNITS   (COLUMNS),
    .DEPTH   (RESULT_DEPTH),
    .CREDITS (CREDITS)
  ) u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .sample_pass   (pass_p[9]),
    .samples       (samples),
    .row_complete  (valid_p[9] && emit_p[9] && last_p[9]),
    .row_final     (final_p[9]),
    .credit_return (credit_return),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_done      (res_done)
  );

endmodule
