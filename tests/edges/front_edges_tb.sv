// Footprint mapper, block sequencer and lane dispatcher against the specification's
// footprint, slot and address rules, at the picture's edges and the fields' extremes
module front_edges_tb;
  import rfc_pkg::*;

  localparam int TIMEOUT_CYCLES = 3000;
  localparam int REPORT_LIMIT = 12;
  localparam int FAILURE_LIMIT = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // Request and picture table
  logic              request_valid = 1'b0;
  logic              request_ready;
  logic [15:0]       request_x = '0;
  logic [15:0]       request_y = '0;
  logic [1:0]        request_width_code = '0;
  logic [1:0]        request_height_code = '0;
  logic [3:0]        request_picture = '0;
  logic [5:0]        request_step = 6'd16;
  logic [15:0][27:0] picture_base = '0;
  logic [15:0][27:0] picture_stride = '0;
  logic [15:0][11:0] picture_width = '0;
  logic [15:0][11:0] picture_height = '0;

  // Mapper to sequencer
  logic        map_valid;
  logic        map_ready;
  logic [1:0]  map_side_used;
  logic [11:0] map_column_first [2];
  logic [2:0]  map_columns [2];
  logic [1:0]  map_column_lanes [2][4];
  logic [11:0] map_row_first;
  logic [3:0]  map_rows;
  logic [4:0]  map_slots [2][2];
  logic [27:0] map_row_address;
  logic [27:0] map_stride;
  logic [15:0] map_x;
  logic [15:0] map_y;
  logic [5:0]  map_step;
  logic [1:0]  map_width_code;
  logic [1:0]  map_height_code;
  logic [11:0] map_picture_width;
  logic [11:0] map_picture_height;
  logic        mapper_pending;
  logic        mapper_idle;

  rfc_footprint_mapper u_footprint_mapper (
    .clk                 (clk),
    .rst_n               (rst_n),
    .request_valid       (request_valid),
    .request_ready       (request_ready),
    .request_x           (request_x),
    .request_y           (request_y),
    .request_width_code  (request_width_code),
    .request_height_code (request_height_code),
    .request_picture     (request_picture),
    .request_step        (request_step),
    .queue_pending       (1'b0),
    .picture_base        (picture_base),
    .picture_stride      (picture_stride),
    .picture_width       (picture_width),
    .picture_height      (picture_height),
    .map_valid           (map_valid),
    .map_ready           (map_ready),
    .map_side_used       (map_side_used),
    .map_column_first    (map_column_first),
    .map_columns         (map_columns),
    .map_column_lanes    (map_column_lanes),
    .map_row_first       (map_row_first),
    .map_rows            (map_rows),
    .map_slots           (map_slots),
    .map_row_address     (map_row_address),
    .map_stride          (map_stride),
    .map_x               (map_x),
    .map_y               (map_y),
    .map_step            (map_step),
    .map_width_code      (map_width_code),
    .map_height_code     (map_height_code),
    .map_picture_width   (map_picture_width),
    .map_picture_height  (map_picture_height),
    .mapper_pending      (mapper_pending),
    .mapper_idle         (mapper_idle)
  );

  // Sequencer to dispatcher; the lookup stream comes straight back as the
  // block stream, with the block address as its data
  logic        lookup_valid;
  logic        lookup_ready;
  logic        lookup_command;
  logic [27:0] lookup_address;
  logic [11:0] lookup_tag;
  logic        record_push;
  logic [15:0] record_x;
  logic [15:0] record_y;
  logic [5:0]  record_step;
  logic [1:0]  record_width_code;
  logic [1:0]  record_height_code;
  logic [11:0] record_picture_width;
  logic [11:0] record_picture_height;
  logic [11:0] record_row_first;
  logic [11:0] record_column_first [2];
  logic [2:0]  record_columns [2];
  logic [5:0]  record_slot_base [2][2];
  logic        dispatch_record_ready;
  logic [3:0]  lane_done = '0;
  logic        sequencer_idle;
  logic        sequencer_empty;

  rfc_block_sequencer u_block_sequencer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .map_valid             (map_valid),
    .map_ready             (map_ready),
    .map_side_used         (map_side_used),
    .map_column_first      (map_column_first),
    .map_columns           (map_columns),
    .map_column_lanes      (map_column_lanes),
    .map_row_first         (map_row_first),
    .map_rows              (map_rows),
    .map_slots             (map_slots),
    .map_row_address       (map_row_address),
    .map_stride            (map_stride),
    .map_x                 (map_x),
    .map_y                 (map_y),
    .map_step              (map_step),
    .map_width_code        (map_width_code),
    .map_height_code       (map_height_code),
    .map_picture_width     (map_picture_width),
    .map_picture_height    (map_picture_height),
    .mapper_pending        (mapper_pending),
    .lookup_valid          (lookup_valid),
    .lookup_ready          (lookup_ready),
    .lookup_command        (lookup_command),
    .lookup_address        (lookup_address),
    .lookup_tag            (lookup_tag),
    .record_push           (record_push),
    .record_x              (record_x),
    .record_y              (record_y),
    .record_step           (record_step),
    .record_width_code     (record_width_code),
    .record_height_code    (record_height_code),
    .record_picture_width  (record_picture_width),
    .record_picture_height (record_picture_height),
    .record_row_first      (record_row_first),
    .record_column_first   (record_column_first),
    .record_columns        (record_columns),
    .record_slot_base      (record_slot_base),
    .dispatch_record_ready (dispatch_record_ready),
    .assembly_record_ready (1'b1),
    .lane_done             (lane_done),
    .sequencer_idle        (sequencer_idle),
    .sequencer_empty       (sequencer_empty)
  );

  logic         bus_valid [2];
  logic         bus_command [2];
  logic         bus_bank [2];
  logic [5:0]   bus_slot [2];
  logic [1:0]   bus_mask [2];
  logic [127:0] bus_data [2];
  logic [7:0]   wait_cycles;
  logic [2:0]   wait_blocks;
  logic         dispatcher_idle;

  rfc_lane_dispatcher #(
    .RECORDS (4)
  ) u_lane_dispatcher (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .block_valid           (lookup_valid),
    .block_ready           (lookup_ready),
    .block_command         (lookup_command),
    .block_tag             (lookup_tag),
    .block_data            ({100'd0, lookup_address}),
    .record_push           (record_push),
    .record_x              (record_x),
    .record_y              (record_y),
    .record_step           (record_step),
    .record_height_code    (record_height_code),
    .record_picture_width  (record_picture_width),
    .record_picture_height (record_picture_height),
    .record_row_first      (record_row_first),
    .record_column_first   (record_column_first),
    .record_columns        (record_columns),
    .record_slot_base      (record_slot_base),
    .dispatch_record_ready (dispatch_record_ready),
    .lane_done             (lane_done),
    .west_disp_valid       (bus_valid[0]),
    .west_disp_command     (bus_command[0]),
    .west_disp_bank        (bus_bank[0]),
    .west_disp_slot        (bus_slot[0]),
    .west_disp_mask        (bus_mask[0]),
    .west_disp_data        (bus_data[0]),
    .east_disp_valid       (bus_valid[1]),
    .east_disp_command     (bus_command[1]),
    .east_disp_bank        (bus_bank[1]),
    .east_disp_slot        (bus_slot[1]),
    .east_disp_mask        (bus_mask[1]),
    .east_disp_data        (bus_data[1]),
    .wait_cycles           (wait_cycles),
    .wait_blocks           (wait_blocks),
    .dispatcher_idle       (dispatcher_idle)
  );

  function automatic int clip(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  // Expected request, as the specification's footprint and slot rules give it
  int        x;
  int        y;
  int        step;
  int        width_code;
  int        height_code;
  int        width;
  int        height;
  bit [27:0] base;
  bit [27:0] stride;
  int        lanes;
  int        side_used [2];
  int        column_first [2];
  int        column_last [2];
  int        lane_low [4];
  int        lane_high [4];
  int        row_first;
  int        row_last;
  int        ring_next [2][2];
  int        slot_base [2][2];

  function automatic int bank_count(int side, int bank);
    int count;
    count = 0;
    for (int c = column_first[side]; c <= column_last[side]; c++) count += (c & 1) == bank;
    return count;
  endfunction

  function automatic int slot_of(int side, int r, int c);
    int first;
    first = column_first[side] + ((column_first[side] & 1) != (c & 1));
    return (slot_base[side][c & 1] + (r - row_first) * bank_count(side, c & 1) + (c - first) / 2) % 64;
  endfunction

  function automatic bit [27:0] block_address(int r, int c);
    return base + 28'(r) * stride + 28'(c);
  endfunction

  function automatic bit [127:0] command_word(int lane);
    bit [127:0] word;
    int side;
    side = lane / 2;
    word = '0;
    word[CMD_X_LSB +: 17] = 17'(x + 4 * lane * step);
    word[CMD_Y_LSB +: 16] = 16'(y);
    word[CMD_STEP_LSB +: 6] = 6'(step);
    word[CMD_ROWS_LSB +: 5] = 5'(4 << height_code);
    word[CMD_PIC_WIDTH_LSB +: 12] = 12'(width);
    word[CMD_PIC_HEIGHT_LSB +: 12] = 12'(height);
    word[CMD_ROW_FIRST_LSB +: 12] = 12'(row_first);
    word[CMD_COLUMN_FIRST_LSB +: 12] = 12'(column_first[side]);
    word[CMD_COLUMNS_LSB +: 3] = 3'(column_last[side] - column_first[side] + 1);
    word[CMD_EVEN_SLOT_LSB +: 6] = 6'(slot_base[side][0]);
    word[CMD_ODD_SLOT_LSB +: 6] = 6'(slot_base[side][1]);
    return word;
  endfunction

  // Case bookkeeping
  int    cases = 0;
  int    failed = 0;
  bit    stuck = 1'b0;
  bit    case_bad;
  string case_text;

  task automatic fault(string what);
    if (case_bad) return;
    case_bad = 1'b1;
    failed++;
    if (failed <= REPORT_LIMIT) $display("FAIL %s: %s", what, case_text);
  endtask

  // Lanes: block beats land in a slot store, a command beat is checked
  // against the store and answered by a done pulse two cycles later
  bit [27:0] store [4][2][64];
  bit        stored [4][2][64];
  int        received [4];
  int        commands [4];
  logic [3:0] done_soon = '0;

  task automatic check_lane(int lane, bit [127:0] data);
    int side;
    int needed;
    side = lane / 2;
    if (data != command_word(lane)) begin
      fault($sformatf("lane %0d command %h, not %h", lane, data, command_word(lane)));
    end
    needed = 0;
    for (int r = row_first; r <= row_last; r++) begin
      for (int c = lane_low[lane]; c <= lane_high[lane]; c++) begin
        int slot;
        slot = slot_of(side, r, c);
        needed++;
        if (!stored[lane][c & 1][slot] || store[lane][c & 1][slot] != block_address(r, c)) begin
          fault($sformatf("lane %0d block (%0d, %0d) at bank %0d slot %0d holds %h, not %h", lane, r, c, c & 1,
                          slot, store[lane][c & 1][slot], block_address(r, c)));
        end
      end
    end
    if (received[lane] != needed) fault($sformatf("lane %0d took %0d blocks, not %0d", lane, received[lane], needed));
    received[lane] = 0;
    for (int b = 0; b < 2; b++) for (int s = 0; s < 64; s++) stored[lane][b][s] = 1'b0;
  endtask

  always @(posedge clk) begin
    lane_done <= done_soon;
    done_soon <= '0;
    if (rst_n) begin
      for (int s = 0; s < 2; s++) begin
        for (int l = 0; l < 2; l++) begin
          int lane;
          lane = s == 0 ? 1 - l : 2 + l;
          if (bus_valid[s] && bus_mask[s][l]) begin
            if (bus_command[s]) begin
              check_lane(lane, bus_data[s]);
              commands[lane]++;
              done_soon[lane] <= 1'b1;
            end else begin
              store[lane][bus_bank[s]][bus_slot[s]] = bus_data[s][27:0];
              stored[lane][bus_bank[s]][bus_slot[s]] = 1'b1;
              received[lane]++;
            end
          end
        end
      end
    end
  end

  // One request through the mapper, the sequencer and the dispatcher
  task automatic run_case(int picture, int request_x_value, int request_y_value, int step_value,
                          int width_code_value, int height_code_value);
    int rows;
    int cycles;
    int expected_commands;

    // A stuck pipeline leaves every later case meaningless
    if (stuck || failed >= FAILURE_LIMIT) return;
    if (request_x_value < -32768 || request_x_value > 32767 || request_y_value < -32768 || request_y_value > 32767) return;
    x = request_x_value;
    y = request_y_value;
    step = step_value;
    width_code = width_code_value;
    height_code = height_code_value;
    width = int'(picture_width[picture]);
    height = int'(picture_height[picture]);
    base = picture_base[picture];
    stride = picture_stride[picture];
    lanes = 1 << width_code;
    rows = 4 << height_code;
    case_bad = 1'b0;
    case_text = $sformatf("picture %0d (%0d x %0d, base %h, stride %h) x %0d y %0d step %0d width code %0d height code %0d",
                          picture, width, height, base, stride, x, y, step, width_code, height_code);

    // Footprint
    for (int k = 0; k < 4; k++) begin
      lane_low[k] = clip(((x + 4 * k * step) >>> 4) - 1, 0, 8 * width - 1) >> 3;
      lane_high[k] = clip(((x + (4 * k + 3) * step) >>> 4) + 2, 0, 8 * width - 1) >> 3;
    end
    for (int s = 0; s < 2; s++) begin
      side_used[s] = 2 * s < lanes;
      column_first[s] = lane_low[2 * s];
      column_last[s] = (2 * s + 1 < lanes) ? lane_high[2 * s + 1] : lane_high[2 * s];
    end
    row_first = clip((y >>> 4) - 1, 0, 4 * height - 1) >> 2;
    row_last = clip(((y + (rows - 1) * step) >>> 4) + 2, 0, 4 * height - 1) >> 2;

    // Each used side's rings hand out their next slots
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 2; b++) begin
        slot_base[s][b] = ring_next[s][b];
        if (side_used[s]) ring_next[s][b] = (ring_next[s][b] + (row_last - row_first + 1) * bank_count(s, b)) % 64;
      end
    end

    // Request
    @(negedge clk);
    request_x = 16'(x);
    request_y = 16'(y);
    request_step = 6'(step);
    request_width_code = 2'(width_code);
    request_height_code = 2'(height_code);
    request_picture = 4'(picture);
    request_valid = 1'b1;
    do @(posedge clk); while (!request_ready);
    @(negedge clk);
    request_valid = 1'b0;

    // Every used lane's command and done pulse
    expected_commands = lanes;
    commands = '{0, 0, 0, 0};
    cycles = 0;
    while ((commands[0] + commands[1] + commands[2] + commands[3]) < expected_commands && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    repeat (4) @(posedge clk);
    while (!sequencer_empty && cycles < TIMEOUT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    stuck = cycles >= TIMEOUT_CYCLES;
    if (stuck) fault($sformatf("%0d of %0d commands in %0d cycles",
                                                 commands[0] + commands[1] + commands[2] + commands[3],
                                                 expected_commands, cycles));
    for (int k = 0; k < 4; k++) begin
      if (commands[k] != (k < lanes)) fault($sformatf("lane %0d took %0d commands", k, commands[k]));
    end
    cases++;
  endtask

  // Picture table: sizes at the edges, bases and strides at the ends of the address space
  int sizes [16][2] = '{'{1, 1}, '{4095, 4095}, '{1, 4095}, '{4095, 1}, '{2, 3}, '{255, 256}, '{256, 127},
                       '{257, 513}, '{258, 512}, '{259, 511}, '{1024, 2048}, '{2048, 1024}, '{4094, 4094},
                       '{1025, 3073}, '{3073, 1025}, '{2049, 514}};
  bit [27:0] bases [4] = '{28'h0000000, 28'hFFFFFFF, 28'h8000000, 28'hA5C3E17};
  bit [27:0] strides [4] = '{28'hFFFFFFF, 28'h0000FFF, 28'h0000001, 28'h7FFFFFF};

  task automatic sweep(int picture);
    int w;
    int h;
    int index;
    w = sizes[picture][0];
    h = sizes[picture][1];
    index = 0;
    // columns at the left and right edges and at the extremes of x
    for (int position = -16 * 16 - 12 * 32; position <= 16 * 4; position += 7) begin
      for (int s = 16; s <= 32; s += 4) begin
        run_case(picture, position, 16 * (index % 9) - 40, s, index % 3, index % 3);
        if (128 * w - 16 * 16 <= 32767) run_case(picture, 128 * w + position, 16 * (index % 9) - 40, s, index % 3, index % 3);
        index++;
      end
    end
    // rows at the top and bottom edges
    for (int position = -16 * 16; position <= 16 * 4; position += 5) begin
      for (int s = 16; s <= 32; s += 4) begin
        run_case(picture, 16 * (index % 11) - 56, position, s, index % 3, index % 3);
        if (64 * h - 16 * 16 - 15 * 32 <= 32767) run_case(picture, 16 * (index % 11) - 56, 64 * h - 15 * s + position, s,
                                                         index % 3, index % 3);
        index++;
      end
    end
    // fields at their extremes
    for (int offset = 0; offset < 40; offset += 3) begin
      for (int s = 16; s <= 32; s++) begin
        run_case(picture, -32768 + offset, 32767 - offset, s, index % 3, index % 3);
        run_case(picture, 32767 - offset, -32768 + offset, s, index % 3, index % 3);
        run_case(picture, 32767 - offset, 32767 - offset, s, index % 3, index % 3);
        run_case(picture, -32768 + offset, -32768 + offset, s, index % 3, index % 3);
        index++;
      end
    end
  endtask

  initial begin
    for (int p = 0; p < 16; p++) begin
      picture_width[p] = 12'(sizes[p][0]);
      picture_height[p] = 12'(sizes[p][1]);
      picture_base[p] = bases[p % 4];
      picture_stride[p] = strides[(p / 4 + p) % 4];
    end
    ring_next = '{'{0, 0}, '{0, 0}};
    foreach (stored[l, b, s]) stored[l][b][s] = 1'b0;
    received = '{0, 0, 0, 0};
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int p = 0; p < 16; p++) sweep(p);

    $display("front edges: %0d passed, %0d failed", cases - failed, failed);
    if (failed != 0) $error("front edges: %0d of %0d cases failed", failed, cases);
    $finish;
  end

endmodule
