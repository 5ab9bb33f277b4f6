// Resample setup alone against the specification's window formula, over every lane
// position, every picture width and height, and the picture edges at every step
module setup_exhaustive_tb;
  import rfc_pkg::*;

  localparam int REPORT_LIMIT = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  logic               pop = 1'b0;
  logic signed [16:0] x0 = '0;
  logic signed [15:0] y = '0;
  logic [5:0]         step = 6'd16;
  logic [11:0]        picture_width = 12'd1;
  logic [11:0]        picture_height = 12'd1;
  logic [5:0]         row_first = '0;
  logic [6:0]         column_first = '0;
  logic [2:0]         columns = 3'd1;
  logic [5:0]         slot_base [2] = '{6'd0, 6'd0};

  logic               prepared_valid;
  logic signed [12:0] first_row;
  logic [11:0]        last_block_row;
  logic [1:0]         row_in_block;
  logic [5:0]         row_slot [2];
  logic [1:0]         bank_columns [2];
  logic               first_bank;
  logic               two_banks;
  logic               three_columns;
  logic [5:0]         bank_offset [2];
  logic [5:0]         third_offset;
  logic [4:0]         tap_index [LANE_COLUMNS][4];
  logic [19:0]        coefficients [LANE_COLUMNS];

  rfc_resample_setup u_setup (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .head_valid     (1'b1),
    .x0             (x0),
    .y              (y),
    .step           (step),
    .picture_width  (picture_width),
    .picture_height (picture_height),
    .row_first      (row_first),
    .column_first   (column_first),
    .columns        (columns),
    .slot_base      (slot_base),
    .pop            (pop),
    .prepared_valid (prepared_valid),
    .first_row      (first_row),
    .last_block_row (last_block_row),
    .row_in_block   (row_in_block),
    .row_slot       (row_slot),
    .bank_columns   (bank_columns),
    .first_bank     (first_bank),
    .two_banks      (two_banks),
    .three_columns  (three_columns),
    .bank_offset    (bank_offset),
    .third_offset   (third_offset),
    .tap_index      (tap_index),
    .coefficients   (coefficients)
  );

  function automatic int clip(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  int cases = 0;
  int failed = 0;

  // One lane position: the inputs are presented with a pop, so the three stages run
  // again, and the outputs are read once prepared_valid is back.
  task automatic run_case(int lane_x0, int top, int step_value, int width, int height, int side_offset);
    int samples;
    int rows;
    int low;
    int high;
    int side_first;
    int side_columns;
    int clamped_row;
    int bank_first [2];
    int bank_count [2];
    int base [2];
    string error;

    @(negedge clk);
    samples = 8 * width;
    rows = 4 * height;
    low = clip((lane_x0 >>> 4) - 1, 0, samples - 1) >> 3;
    high = clip(((lane_x0 + 3 * step_value) >>> 4) + 2, 0, samples - 1) >> 3;
    side_first = low - (side_offset < low ? side_offset : low);
    side_columns = high - side_first + 1;
    clamped_row = clip((top >>> 4) - 1, 0, rows - 1);
    for (int b = 0; b < 2; b++) begin
      bank_first[b] = side_first + ((side_first & 1) != b);
      bank_count[b] = 0;
      for (int c = side_first; c < side_first + side_columns; c++) bank_count[b] += (c & 1) == b;
      base[b] = (cases * (5 + 2 * b)) % 64;
    end

    x0 = 17'(lane_x0);
    y = 16'(top);
    step = 6'(step_value);
    picture_width = 12'(width);
    picture_height = 12'(height);
    row_first = 6'(clamped_row >> 2);
    column_first = 7'(side_first);
    columns = 3'(side_columns);
    slot_base[0] = 6'(base[0]);
    slot_base[1] = 6'(base[1]);
    pop = 1'b1;
    @(negedge clk);
    pop = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);

    // Expected outputs
    error = "";
    if (!prepared_valid) error = "not prepared";
    if (first_row != 13'((top >>> 4) - 1)) error = $sformatf("first row %0d", first_row);
    if (int'(last_block_row) != height - 1) error = $sformatf("last block row %0d", last_block_row);
    if (int'(row_in_block) != (clamped_row & 3)) error = $sformatf("row in block %0d", row_in_block);
    if (first_bank != 1'(low & 1)) error = "first bank";
    if (two_banks != (high != low)) error = "two banks";
    if (three_columns != (high - low == 2)) error = "three columns";
    for (int b = 0; b < 2; b++) begin
      if (int'(bank_columns[b]) != bank_count[b]) error = $sformatf("bank %0d columns %0d", b, bank_columns[b]);
      if (bank_count[b] != 0 && int'(row_slot[b]) != base[b]) error = $sformatf("bank %0d row slot %0d", b, row_slot[b]);
    end
    if (int'(bank_offset[low & 1]) != (low - bank_first[low & 1]) / 2) error = "first bank offset";
    if (high > low && int'(bank_offset[(low + 1) & 1]) != (low + 1 - bank_first[(low + 1) & 1]) / 2) error = "second bank offset";
    if (high == low + 2 && int'(third_offset) != (low + 2 - bank_first[low & 1]) / 2) error = "third offset";
    for (int j = 0; j < LANE_COLUMNS; j++) begin
      for (int t = 0; t < 4; t++) begin
        int expected;
        expected = clip(((lane_x0 + j * step_value) >>> 4) - 1 + t, 0, samples - 1) - 8 * low;
        if (int'(tap_index[j][t]) != expected) error = $sformatf("tap %0d of column %0d at %0d, not %0d", t, j,
                                                                 tap_index[j][t], expected);
      end
    end

    cases++;
    if (error != "") begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("FAIL %s: x0 %0d y %0d step %0d width %0d height %0d side offset %0d", error, lane_x0, top,
                 step_value, width, height, side_offset);
      end
    end
  endtask

  int widths [] = '{1, 2, 258, 259, 4095};
  int heights [] = '{1, 2, 511, 512, 4095};

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Every lane position x + 4k*step, at every step, for a few widths
    foreach (widths[w]) begin
      for (int s = 16; s <= 32; s++) begin
        for (int lane_x0 = -32768; lane_x0 <= 32767 + 12 * 32; lane_x0++) begin
          run_case(lane_x0, lane_x0 % 4096 - 2048, s, widths[w], heights[w], lane_x0 & 1);
        end
      end
    end

    // Every width and height, with the window and the first row across each edge
    for (int size = 1; size <= 4095; size++) begin
      for (int position = -12; position <= 2; position++) begin
        for (int p = 0; p < 3; p++) begin
          int phase;
          phase = p == 0 ? 0 : (p == 1 ? 7 : 15);
          run_case(16 * position + phase, 16 * position + phase, p == 1 ? 23 : 16 + 16 * (p / 2), size, size, position & 1);
          if (128 * size + 16 * position <= 32767 + 12 * 32) begin
            run_case(128 * size + 16 * position + phase, 16 * (position % 3) + phase, 32 - 8 * p, size, 4096 - size, p & 1);
          end
          if (64 * size + 16 * position <= 32767) begin
            run_case(16 * (position % 5) + phase, 64 * size + 16 * position + phase, 16 + 8 * p, 4096 - size, size, 0);
          end
        end
      end
    end

    $display("setup exhaustive: %0d passed, %0d failed", cases - failed, failed);
    if (failed != 0) $error("setup exhaustive: %0d of %0d cases failed", failed, cases);
    $finish;
  end

endmodule
