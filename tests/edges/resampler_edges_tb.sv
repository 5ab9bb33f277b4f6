// Lane resampler and line buffer against the specification's formula, at the picture's edges
module resampler_edges_tb;
  import rfc_pkg::*;

  localparam int TIMEOUT_CYCLES = 4000;
  localparam int REPORT_LIMIT = 12;
  localparam int FAILURE_LIMIT = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // Command head
  logic               head_valid = 1'b0;
  logic signed [16:0] head_x0 = '0;
  logic signed [15:0] head_y = '0;
  logic [5:0]         head_step = 6'd16;
  logic [4:0]         head_rows = 5'd4;
  logic [11:0]        head_picture_width = 12'd1;
  logic [11:0]        head_picture_height = 12'd1;
  logic [5:0]         head_row_first = '0;
  logic [6:0]         head_column_first = '0;
  logic [2:0]         head_columns = 3'd1;
  logic [5:0]         head_slot_base [2] = '{6'd0, 6'd0};
  logic               pop;

  // Line buffer
  logic [1:0]  write_enable = '0;
  logic [7:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic [1:0]  read_enable;
  logic [5:0]  read_slot [2];
  logic [1:0]  read_row;
  logic [63:0] read_data [2];

  // Results
  logic        credit_return;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_done;

  rfc_resampler u_resampler (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .head_valid          (head_valid),
    .head_x0             (head_x0),
    .head_y              (head_y),
    .head_step           (head_step),
    .head_rows           (head_rows),
    .head_picture_width  (head_picture_width),
    .head_picture_height (head_picture_height),
    .head_row_first      (head_row_first),
    .head_column_first   (head_column_first),
    .head_columns        (head_columns),
    .head_slot_base      (head_slot_base),
    .pop                 (pop),
    .read_enable         (read_enable),
    .read_slot           (read_slot),
    .read_row            (read_row),
    .read_data           (read_data),
    .credit_return       (credit_return),
    .res_valid           (res_valid),
    .res_data            (res_data),
    .res_done            (res_done)
  );

  rfc_line_buffer u_line_buffer (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_slot     (read_slot),
    .read_row      (read_row),
    .read_data     (read_data)
  );

  // One credit back for every share, a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= res_valid;
    end
  end

  // Shares and done pulses
  logic [31:0] shares [$];
  int          done_count = 0;

  always @(posedge clk) begin
    if (rst_n && res_valid) shares.push_back(res_data);
    if (rst_n && res_done) done_count++;
  end

  // Reference picture
  int picture_width;
  int picture_height;
  int picture_seed;

  function automatic int clip(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic int stored_sample(int u, int v);
    int hash;
    hash = (u * 73856093) ^ (v * 19349663) ^ (picture_seed * 83492791);
    return (hash >>> 9) & 255;
  endfunction

  function automatic int picture_sample(int u, int v);
    return stored_sample(clip(u, 0, 8 * picture_width - 1), clip(v, 0, 4 * picture_height - 1));
  endfunction

  function automatic int expected_sample(int x, int y, int step, int row, int column);
    int px;
    int py;
    int vertical;
    int horizontal;
    int result;
    px = x + column * step;
    py = y + row * step;
    vertical = 0;
    for (int t = 0; t < 4; t++) begin
      horizontal = 0;
      for (int s = 0; s < 4; s++) begin
        horizontal += int'(coefficient(4'(px & 15), 2'(s))) * picture_sample((px >>> 4) - 1 + s, (py >>> 4) - 1 + t);
      end
      vertical += int'(coefficient(4'(py & 15), 2'(t))) * ((horizontal + 8) >>> 4);
    end
    result = (vertical + 128) >>> 8;
    return clip(result, 0, 255);
  endfunction

  // Case bookkeeping
  int cases = 0;
  int failed = 0;
  bit stuck = 1'b0;

  task automatic report(string what, int width, int height, int x, int y, int step, int width_code,
                        int height_code, int lane);
    failed++;
    if (failed <= REPORT_LIMIT) begin
      $display("FAIL %s: width %0d height %0d x %0d y %0d step %0d width code %0d height code %0d lane %0d",
               what, width, height, x, y, step, width_code, height_code, lane);
    end
  endtask

  // One request as one lane sees it: the side's blocks are written at their
  // slots, the lane's command is presented, and its shares are compared.
  task automatic run_case(int width, int height, int x, int y, int step, int width_code, int height_code, int lane);
    int lanes;
    int side;
    int rows;
    int column_first;
    int column_last;
    int row_first;
    int row_last;
    int first [2];
    int count [2];
    int slot_base [2];
    int cycles;
    bit bad;

    // A stuck pipeline leaves every later case meaningless
    if (stuck || failed >= FAILURE_LIMIT) return;
    picture_width = width;
    picture_height = height;
    picture_seed = cases;
    lanes = 1 << width_code;
    rows = 4 << height_code;
    side = lane / 2;

    // Side rectangle
    column_first = 8 * width;
    column_last = -1;
    for (int l = 2 * side; l < 2 * side + 2 && l < lanes; l++) begin
      int low;
      int high;
      low = clip(((x + 4 * l * step) >>> 4) - 1, 0, 8 * width - 1) >> 3;
      high = clip(((x + (4 * l + 3) * step) >>> 4) + 2, 0, 8 * width - 1) >> 3;
      if (low < column_first) column_first = low;
      if (high > column_last) column_last = high;
    end
    row_first = clip((y >>> 4) - 1, 0, 4 * height - 1) >> 2;
    row_last = clip(((y + (rows - 1) * step) >>> 4) + 2, 0, 4 * height - 1) >> 2;
    for (int b = 0; b < 2; b++) begin
      first[b] = column_first + ((column_first & 1) != b);
      count[b] = 0;
      for (int c = column_first; c <= column_last; c++) count[b] += (c & 1) == b;
      slot_base[b] = $urandom_range(63);
    end

    // Blocks into their slots
    for (int r = row_first; r <= row_last; r++) begin
      for (int c = column_first; c <= column_last; c++) begin
        int slot;
        slot = (slot_base[c & 1] + (r - row_first) * count[c & 1] + (c - first[c & 1]) / 2) % 64;
        for (int row = 0; row < 4; row++) begin
          @(negedge clk);
          write_enable = 2'b01 << (c & 1);
          write_address = 8'(4 * slot + row);
          for (int s = 0; s < 8; s++) write_data[8 * s +: 8] = 8'(stored_sample(8 * c + s, 4 * r + row));
        end
      end
    end
    @(negedge clk);
    write_enable = '0;

    // Command
    shares.delete();
    done_count = 0;
    head_x0 = 17'(x + 4 * lane * step);
    head_y = 16'(y);
    head_step = 6'(step);
    head_rows = 5'(rows);
    head_picture_width = 12'(width);
    head_picture_height = 12'(height);
    head_row_first = 6'(row_first);
    head_column_first = 7'(column_first);
    head_columns = 3'(column_last - column_first + 1);
    head_slot_base[0] = 6'(slot_base[0]);
    head_slot_base[1] = 6'(slot_base[1]);
    head_valid = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!pop && cycles < TIMEOUT_CYCLES);
    @(negedge clk);
    head_valid = 1'b0;
    while (done_count == 0 && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    repeat (2) @(posedge clk);

    cases++;
    stuck = cycles >= TIMEOUT_CYCLES;
    if (stuck || done_count != 1 || shares.size() != rows) begin
      report($sformatf("%0d shares and %0d done pulses in %0d cycles", shares.size(), done_count, cycles),
             width, height, x, y, step, width_code, height_code, lane);
      return;
    end
    bad = 1'b0;
    for (int i = 0; i < rows; i++) begin
      for (int j = 0; j < 4; j++) begin
        int expected;
        expected = expected_sample(x, y, step, i, 4 * lane + j);
        if (int'(shares[i][8 * j +: 8]) != expected && !bad) begin
          bad = 1'b1;
          report($sformatf("row %0d column %0d is %0d, not %0d", i, 4 * lane + j, shares[i][8 * j +: 8], expected),
                 width, height, x, y, step, width_code, height_code, lane);
        end
      end
    end
  endtask

  // Sweeps
  int widths [] = '{1, 2, 3, 4, 31, 32, 33, 255, 256, 257, 258, 259, 511, 1024, 1025, 2047, 2048, 2049, 3073, 4094, 4095};
  int heights [] = '{1, 2, 3, 4, 127, 128, 511, 512, 513, 514, 1024, 1025, 2048, 2049, 3073, 4094, 4095};
  int steps [] = '{16, 17, 23, 27, 31, 32};

  // A lane whose window starts near sample `low`, for every lane of a 16-wide request
  task automatic sweep_columns(int width, int height, int low_first, int low_last);
    int index;
    index = 0;
    for (int low = 16 * low_first; low <= 16 * low_last; low += 5) begin
      foreach (steps[s]) begin
        for (int lane = 0; lane < 4; lane++) begin
          int x;
          int width_code;
          x = low - 4 * lane * steps[s];
          if (x < -32768 || x > 32767) continue;
          width_code = lane >= 2 ? 2 : (lane == 1 ? 1 + (index % 2) : index % 3);
          run_case(width, height, x, 16 * (index % 7) - 40, steps[s], width_code, index % 3, lane);
          index++;
        end
      end
    end
  endtask

  // The first row near row `top`
  task automatic sweep_rows(int width, int height, int top_first, int top_last);
    int index;
    index = 0;
    for (int top = 16 * top_first; top <= 16 * top_last; top += 7) begin
      foreach (steps[s]) begin
        if (top < -32768 || top > 32767) continue;
        run_case(width, height, 16 * (index % 5) - 24, top, steps[s], index % 3, index % 3, 0);
        index++;
      end
    end
  endtask

  // Fields at their extremes
  task automatic sweep_extremes(int width, int height);
    int index;
    index = 0;
    for (int offset = 0; offset < 48; offset += 3) begin
      foreach (steps[s]) begin
        for (int lane = 0; lane < 4; lane++) begin
          run_case(width, height, -32768 + offset, 32767 - offset, steps[s], 2, index % 3, lane);
          run_case(width, height, 32767 - offset, -32768 + offset, steps[s], 2, index % 3, lane);
          index++;
        end
      end
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    foreach (widths[w]) begin
      int height;
      height = heights[w % heights.size()];
      sweep_columns(widths[w], height, -14, 3);
      if (128 * widths[w] + 48 <= 33151) sweep_columns(widths[w], height, 8 * widths[w] - 12, 8 * widths[w] + 3);
    end
    foreach (heights[h]) begin
      int width;
      width = widths[h % widths.size()];
      sweep_rows(width, heights[h], -12, 3);
      if (64 * heights[h] <= 32767 + 48) sweep_rows(width, heights[h], 4 * heights[h] - 36, 4 * heights[h] + 3);
    end
    sweep_extremes(4095, 4095);
    sweep_extremes(1, 1);
    sweep_extremes(258, 512);

    $display("resampler edges: %0d passed, %0d failed", cases - failed, failed);
    if (failed != 0) $error("resampler edges: %0d of %0d cases failed", failed, cases);
    $finish;
  end

endmodule
