// Reference model of the decompressor and resampler
package rfc_model_pkg;

  // Filter taps per phase
  localparam int FILTER [16][4] = '{
    '{ 0, 64,  0,  0},
    '{-2, 64,  2,  0},
    '{-3, 61,  6,  0},
    '{-4, 59, 10, -1},
    '{-4, 56, 14, -2},
    '{-5, 51, 20, -2},
    '{-5, 47, 25, -3},
    '{-4, 41, 30, -3},
    '{-4, 36, 36, -4},
    '{-3, 30, 41, -4},
    '{-3, 25, 47, -5},
    '{-2, 20, 51, -5},
    '{-2, 14, 56, -4},
    '{-1, 10, 59, -4},
    '{ 0,  6, 61, -3},
    '{ 0,  2, 64, -2}
  };

  localparam int PICTURES = 16;

  // CONTROL bits
  localparam int CONTROL_ENABLE = 0;
  localparam int CONTROL_INVALIDATE = 1;
  localparam int CONTROL_STOP_ON_ERROR = 2;

  // A bad read beat taken at the AXI pins at clk edge n, with stop_on_error set, leaves mc_ready high until
  // edge n + STOP_LAST_INTAKE_EDGE, the last edge at which a request is taken
  localparam int STOP_LAST_INTAKE_EDGE = 3;

  // Request fields
  typedef struct {
    bit [63:0] word;
    int x;
    int y;
    int width_code;
    int height_code;
    int width;
    int height;
    int picture;
    int step;
    bit reserved;
  } request_t;

  // Block rectangle of one side
  typedef struct {
    bit used;
    int column_first;
    int columns;
    int row_first;
    int rows;
  } side_t;

  function automatic int clip(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic bit [63:0] mix64(bit [63:0] value);
    value = value + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic bit [7:0] block_set(bit [27:0] address);
    return address[7:0] ^ address[15:8];
  endfunction

  // Request word
  function automatic bit [63:0] make_request(int x, int y, int width_code, int height_code,
                                             int picture, int step);
    bit [63:0] word;
    word = '0;
    word[15:0] = x[15:0];
    word[31:16] = y[15:0];
    word[33:32] = width_code[1:0];
    word[35:34] = height_code[1:0];
    word[39:36] = picture[3:0];
    word[45:40] = step[5:0];
    return word;
  endfunction

  function automatic request_t unpack_request(bit [63:0] word);
    request_t request;
    request.word = word;
    request.x = int'($signed(word[15:0]));
    request.y = int'($signed(word[31:16]));
    request.width_code = int'(word[33:32]);
    request.height_code = int'(word[35:34]);
    request.width = 4 << request.width_code;
    request.height = 4 << request.height_code;
    request.picture = int'(word[39:36]);
    request.step = int'(word[45:40]);
    request.reserved = |word[63:46];
    return request;
  endfunction

  // Model state and functions; a class so that the functions stay out of line
  class rfc_model;

    // Picture table as the registers hold it
    bit [31:0] table_base [PICTURES];
    bit [31:0] table_stride [PICTURES];
    int table_width [PICTURES];
    int table_height [PICTURES];

    // DRAM image by block address, and decoded blocks
    bit [127:0] dram [bit [27:0]];
    bit [255:0] decoded [bit [27:0]];

    // CONTROL as the register file holds it
    bit control_enable = 0;
    bit control_stop_on_error = 0;

    function void control_reset();
      control_enable = 0;
      control_stop_on_error = 0;
    endfunction

    // One clk cycle of CONTROL with the write strobe and a bad beat's pulse as they meet in it. The pulse wins
    // when stop_on_error was set before the cycle.
    function void control_cycle(bit write, bit [31:0] data, bit bad_beat);
      if (control_stop_on_error && bad_beat) control_enable = 0;
      else if (write) control_enable = data[CONTROL_ENABLE];
      if (write) control_stop_on_error = data[CONTROL_STOP_ON_ERROR];
    endfunction

    function bit [31:0] control_value();
      bit [31:0] value;
      value = '0;
      value[CONTROL_ENABLE] = control_enable;
      value[CONTROL_STOP_ON_ERROR] = control_stop_on_error;
      return value;
    endfunction

    // Table
    function void clear_table();
      for (int p = 0; p < PICTURES; p++) begin
        table_base[p] = 0;
        table_stride[p] = 0;
        table_width[p] = 0;
        table_height[p] = 0;
      end
    endfunction

    function bit [27:0] block_address(int picture, int row, int column);
      longint sum;
      sum = longint'(table_base[picture][31:4]) + longint'(row) * longint'(table_stride[picture][31:4])
          + longint'(column);
      return sum[27:0];
    endfunction

    // DRAM
    function bit [127:0] random_block(bit [27:0] address);
      bit [63:0] low;
      bit [63:0] high;
      low = mix64({36'h5A5_0000_0, address});
      high = mix64(low ^ 64'h0123_4567_89AB_CDEF);
      return {high, low};
    endfunction

    function bit [127:0] dram_read(bit [27:0] address);
      if (dram.exists(address)) return dram[address];
      return random_block(address);
    endfunction

    function void dram_write(bit [27:0] address, bit [127:0] word);
      dram[address] = word;
      if (decoded.exists(address)) decoded.delete(address);
    endfunction

    // Block decoder
    function int dequantize(int code, int shift, int refine);
      int value;
      value = code * (1 << shift);
      if (shift > 0) value += refine * (1 << (shift - 1));
      return value;
    endfunction

    function bit [255:0] decode_block(bit [127:0] word);
      bit [255:0] samples;
      int previous [8];
      int shift;
      int code;
      int refine;
      int n;
      int value;
      for (int c = 0; c < 8; c++) previous[c] = int'(word[7:0]);
      for (int r = 0; r < 4; r++) begin
        shift = int'(word[8 + 3 * r +: 3]);
        for (int c = 0; c < 8; c++) begin
          n = 8 * r + c;
          code = int'(word[20 + 3 * n +: 3]);
          if (code > 3) code -= 8;
          refine = (n < 12) ? int'(word[116 + n]) : 0;
          value = clip(previous[c] + dequantize(code, shift, refine), 0, 255);
          samples[8 * n +: 8] = value[7:0];
          previous[c] = value;
        end
      end
      return samples;
    endfunction

    // Writer's rate control, as the picture writer does it
    function bit [127:0] encode_block(int rows [4][8]);
      bit [127:0] word;
      int prediction [8];
      int code [8];
      int refine [8];
      int error [8];
      int shift;
      int best;
      int trial;
      int worst;
      int n;
      word = '0;
      word[7:0] = rows[0][0][7:0];
      for (int c = 0; c < 8; c++) prediction[c] = rows[0][0];
      for (int r = 0; r < 4; r++) begin
        for (shift = 0; shift < 8; shift++) begin
          worst = 0;
          for (int c = 0; c < 8; c++) begin
            n = 8 * r + c;
            best = -1;
            for (int q = -4; q < 4; q++) begin
              for (int b = 0; b < 2; b++) begin
                if (b == 1 && !(n < 12 && shift > 0)) continue;
                trial = rows[r][c] - prediction[c] - dequantize(q, shift, b);
                if (trial < 0) trial = -trial;
                if (best < 0 || trial < best) begin
                  best = trial;
                  code[c] = q;
                  refine[c] = b;
                end
              end
            end
            error[c] = best;
            if (best > worst) worst = best;
          end
          if (worst <= (1 << shift) / 2 || shift == 7) break;
        end
        word[8 + 3 * r +: 3] = shift[2:0];
        for (int c = 0; c < 8; c++) begin
          n = 8 * r + c;
          word[20 + 3 * n +: 3] = code[c][2:0];
          if (n < 12) word[116 + n] = refine[c][0];
          prediction[c] = clip(prediction[c] + dequantize(code[c], shift, refine[c]), 0, 255);
        end
      end
      return word;
    endfunction

    // Synthetic pictures: 0 smooth, 1 texture, 2 hard edges, 3 noise
    function int synthetic_sample(int kind, int seed, int u, int v);
      bit [63:0] hash;
      int value;
      case (kind)
        0: value = 128 + ((u * 3 + v * 5 + seed) % 97) - ((u * v / 7 + seed) % 41);
        1: value = ((u ^ v) * 13 + (u * u + v * 3) % 29 + seed) & 255;
        2: value = ((((u + seed) / 5) + (v / 3)) % 2 == 0) ? 255 : 0;
        default: begin
          hash = mix64({32'(u), 32'(v)} ^ 64'(seed));
          value = int'(hash[7:0]);
        end
      endcase
      return clip(value, 0, 255);
    endfunction

    // Encode a picture into DRAM from the current table entry
    function void store_picture(int picture, int kind, int seed);
      int rows [4][8];
      for (int r = 0; r < table_height[picture]; r++) begin
        for (int c = 0; c < table_width[picture]; c++) begin
          for (int y = 0; y < 4; y++) begin
            for (int x = 0; x < 8; x++) rows[y][x] = synthetic_sample(kind, seed, 8 * c + x, 4 * r + y);
          end
          dram_write(block_address(picture, r, c), encode_block(rows));
        end
      end
    endfunction

    // Edge-clamped reference sample
    function int picture_sample(int picture, int u, int v);
      bit [27:0] address;
      int uc;
      int vc;
      uc = clip(u, 0, 8 * table_width[picture] - 1);
      vc = clip(v, 0, 4 * table_height[picture] - 1);
      address = block_address(picture, vc >> 2, uc >> 3);
      if (!decoded.exists(address)) decoded[address] = decode_block(dram_read(address));
      return int'(decoded[address][8 * (8 * (vc & 3) + (uc & 7)) +: 8]);
    endfunction

    // Validity against the current table
    function bit request_valid(request_t request);
      if (request.width_code == 3 || request.height_code == 3) return 0;
      if (request.step < 16 || request.step > 32) return 0;
      if (request.reserved) return 0;
      if (table_width[request.picture] == 0 || table_height[request.picture] == 0) return 0;
      return 1;
    endfunction

    // Expected rows, column c in bits 8c+7:8c, zero beyond the width
    function void predict(request_t request, output bit [127:0] rows [$]);
      int px;
      int py;
      int ix;
      int iy;
      int fx;
      int fy;
      int horizontal;
      int filtered;
      int vertical;
      int sample;
      bit [127:0] row;
      rows.delete();
      for (int i = 0; i < request.height; i++) begin
        py = request.y + i * request.step;
        iy = py >>> 4;
        fy = py & 15;
        row = '0;
        for (int j = 0; j < request.width; j++) begin
          px = request.x + j * request.step;
          ix = px >>> 4;
          fx = px & 15;
          vertical = 0;
          for (int t = 0; t < 4; t++) begin
            horizontal = 0;
            for (int s = 0; s < 4; s++) begin
              horizontal += FILTER[fx][s] * picture_sample(request.picture, ix - 1 + s, iy - 1 + t);
            end
            filtered = (horizontal + 8) >>> 4;
            vertical += FILTER[fy][t] * filtered;
          end
          sample = clip((vertical + 128) >>> 8, 0, 255);
          row[8 * j +: 8] = sample[7:0];
        end
        rows.push_back(row);
      end
    endfunction

    // Block rectangles of the two sides
    function void footprint(request_t request, output side_t sides [2]);
      int lanes;
      int u_low;
      int u_high;
      int v_low;
      int v_high;
      int first;
      int last;
      int side;
      int side_last [2];
      int picture_width;
      int picture_height;
      picture_width = 8 * table_width[request.picture];
      picture_height = 4 * table_height[request.picture];
      lanes = request.width / 4;
      v_low = clip((request.y >>> 4) - 1, 0, picture_height - 1) >> 2;
      v_high = clip(((request.y + (request.height - 1) * request.step) >>> 4) + 2, 0,
                    picture_height - 1) >> 2;
      for (int s = 0; s < 2; s++) begin
        sides[s].used = 0;
        sides[s].column_first = 0;
        sides[s].columns = 0;
        sides[s].row_first = v_low;
        sides[s].rows = v_high - v_low + 1;
        side_last[s] = 0;
      end
      for (int k = 0; k < lanes; k++) begin
        side = k / 2;
        u_low = ((request.x + 4 * k * request.step) >>> 4) - 1;
        u_high = ((request.x + (4 * k + 3) * request.step) >>> 4) + 2;
        first = clip(u_low, 0, picture_width - 1) >> 3;
        last = clip(u_high, 0, picture_width - 1) >> 3;
        if (!sides[side].used) begin
          sides[side].used = 1;
          sides[side].column_first = first;
          side_last[side] = last;
        end else begin
          if (first < sides[side].column_first) sides[side].column_first = first;
          if (last > side_last[side]) side_last[side] = last;
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (sides[s].used) sides[s].columns = side_last[s] - sides[s].column_first + 1;
      end
    endfunction

    // Blocks that lane k needs: its own columns over the common rows
    function int lane_blocks(request_t request, int lane);
      side_t sides [2];
      int picture_width;
      int first;
      int last;
      footprint(request, sides);
      picture_width = 8 * table_width[request.picture];
      first = clip(((request.x + 4 * lane * request.step) >>> 4) - 1, 0, picture_width - 1) >> 3;
      last = clip(((request.x + (4 * lane + 3) * request.step) >>> 4) + 2, 0, picture_width - 1) >> 3;
      return (last - first + 1) * sides[lane / 2].rows;
    endfunction

    // Lookups of a request and its distinct block addresses
    function int request_blocks(request_t request, output bit [27:0] blocks [$]);
      side_t sides [2];
      int lookups;
      bit seen [bit [27:0]];
      bit [27:0] address;
      blocks.delete();
      lookups = 0;
      footprint(request, sides);
      for (int s = 0; s < 2; s++) begin
        if (!sides[s].used) continue;
        lookups += sides[s].columns * sides[s].rows;
        for (int r = sides[s].row_first; r < sides[s].row_first + sides[s].rows; r++) begin
          for (int c = sides[s].column_first; c < sides[s].column_first + sides[s].columns; c++) begin
            address = block_address(request.picture, r, c);
            if (!seen.exists(address)) begin
              seen[address] = 1;
              blocks.push_back(address);
            end
          end
        end
      end
      return lookups;
    endfunction

    // Catmull-Rom weights, rounded, remainder on the larger middle tap
    function void catmull_rom(int phase, output int weights [4]);
      real t;
      real w [4];
      real scaled;
      real rounded;
      int sum;
      t = phase / 16.0;
      w[0] = (-t * t * t + 2.0 * t * t - t) / 2.0;
      w[1] = (3.0 * t * t * t - 5.0 * t * t + 2.0) / 2.0;
      w[2] = (-3.0 * t * t * t + 4.0 * t * t + t) / 2.0;
      w[3] = (t * t * t - t * t) / 2.0;
      sum = 0;
      // Ties go to the even integer
      for (int k = 0; k < 4; k++) begin
        scaled = 64.0 * w[k];
        rounded = $floor(scaled + 0.5);
        if (rounded - scaled == 0.5 && int'(rounded) % 2 != 0) rounded -= 1.0;
        weights[k] = int'(rounded);
        sum += weights[k];
      end
      if (w[1] >= w[2]) weights[1] += 64 - sum;
      else weights[2] += 64 - sum;
    endfunction

    // Self-test against the specification's example and the filter's defining properties
    function int self_test();
      bit [127:0] example_word;
      bit [255:0] samples;
      bit [127:0] word;
      bit [127:0] rows [$];
      int example_rows [4][8];
      int example_decoded [4][8];
      int weights [4];
      int failures;
      int sum;
      int checks;
      request_t request;
      failures = 0;
      checks = 0;

      // Example block
      example_word = 128'h0aadbf04a96edf82492496d224088264;
      example_rows = '{'{100, 102, 104, 106, 108, 110, 112, 114},
                       '{101, 103, 105, 107, 109, 111, 113, 115},
                       '{100, 100, 100, 100, 100, 100, 100, 100},
                       '{130, 120, 110, 100,  90,  80,  70,  60}};
      example_decoded = '{'{100, 102, 104, 106, 108, 110, 112, 114},
                          '{101, 103, 105, 107, 109, 111, 113, 115},
                          '{101,  99, 101,  99, 101,  99, 101,  99},
                          '{133, 115, 117,  99,  85,  83,  69,  67}};
      samples = decode_block(example_word);
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 8; c++) begin
          checks++;
          if (int'(samples[8 * (8 * r + c) +: 8]) != example_decoded[r][c]) begin
            $display("MODEL: example block row %0d column %0d decodes to %0d, expected %0d", r, c,
                     samples[8 * (8 * r + c) +: 8], example_decoded[r][c]);
            failures++;
          end
        end
      end
      word = encode_block(example_rows);
      checks++;
      if (word != example_word) begin
        $display("MODEL: example rows encode to %032h, expected %032h", word, example_word);
        failures++;
      end

      // Encoder round trip on synthetic blocks
      for (int kind = 0; kind < 4; kind++) begin
        for (int b = 0; b < 16; b++) begin
          int block_rows [4][8];
          int error;
          for (int y = 0; y < 4; y++) begin
            for (int x = 0; x < 8; x++) block_rows[y][x] = synthetic_sample(kind, 11 * b, 8 * b + x, 4 * b + y);
          end
          word = encode_block(block_rows);
          samples = decode_block(word);
          checks++;
          for (int r = 0; r < 4; r++) begin
            for (int c = 0; c < 8; c++) begin
              error = int'(samples[8 * (8 * r + c) +: 8]) - block_rows[r][c];
              if (error < 0) error = -error;
              if (error > (1 << int'(word[8 + 3 * r +: 3])) / 2 && word[8 + 3 * r +: 3] != 3'd7) begin
                $display("MODEL: kind %0d block %0d row %0d column %0d error %0d over the row's bound",
                         kind, b, r, c, error);
                failures++;
              end
            end
          end
        end
      end

      // Filter rows sum to 64 and follow the Catmull-Rom cubic
      for (int f = 0; f < 16; f++) begin
        sum = 0;
        catmull_rom(f, weights);
        for (int k = 0; k < 4; k++) begin
          sum += FILTER[f][k];
          checks++;
          if (weights[k] != FILTER[f][k]) begin
            $display("MODEL: phase %0d tap %0d is %0d, the cubic gives %0d", f, k, FILTER[f][k], weights[k]);
            failures++;
          end
        end
        checks++;
        if (sum != 64) begin
          $display("MODEL: phase %0d sums to %0d", f, sum);
          failures++;
        end
      end

      // Phase-0 identity and edge clamping on a scratch picture in slot 15
      table_base[15] = 32'hF000_0000;
      table_stride[15] = 32'h0000_0040;
      table_width[15] = 3;
      table_height[15] = 2;
      store_picture(15, 1, 5);
      foreach (example_rows[y, x]) begin
        checks++;
        if (picture_sample(15, -3 - x, -7 - y) != picture_sample(15, 0, 0) ||
            picture_sample(15, 24 + x, 8 + y) != picture_sample(15, 23, 7) ||
            picture_sample(15, 5, 100 + y) != picture_sample(15, 5, 7) ||
            picture_sample(15, -1 - x, 3) != picture_sample(15, 0, 3)) begin
          $display("MODEL: edge clamping differs at offset %0d, %0d", x, y);
          failures++;
        end
      end
      for (int t = 0; t < 6; t++) begin
        int x0;
        int y0;
        x0 = -6 + 5 * t;
        y0 = -5 + 3 * t;
        request = unpack_request(make_request(16 * x0, 16 * y0, 2, 2, 15, 16));
        predict(request, rows);
        for (int i = 0; i < 16; i++) begin
          for (int j = 0; j < 16; j++) begin
            checks++;
            if (int'(rows[i][8 * j +: 8]) != picture_sample(15, x0 + j, y0 + i)) begin
              $display("MODEL: phase 0 at %0d, %0d gives %0d, the sample is %0d", x0 + j, y0 + i,
                       rows[i][8 * j +: 8], picture_sample(15, x0 + j, y0 + i));
              failures++;
            end
          end
        end
      end

      // Half-sample interpolation of a constant stays constant, columns past the width are zero
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < 3; c++) dram_write(block_address(15, r, c), 128'd77);
      end
      request = unpack_request(make_request(8 + 16 * 4, 8 - 16 * 2, 1, 0, 15, 24));
      predict(request, rows);
      for (int i = 0; i < 4; i++) begin
        checks++;
        if (rows[i] != {64'd0, {8{8'd77}}}) begin
          $display("MODEL: constant picture row %0d gives %032h", i, rows[i]);
          failures++;
        end
      end

      // Footprint of a 16x16 request at scale 1 inside a picture
      table_width[15] = 40;
      table_height[15] = 20;
      begin
        side_t sides [2];
        request = unpack_request(make_request(16 * 17 + 5, 16 * 9 + 2, 2, 2, 15, 16));
        footprint(request, sides);
        checks++;
        if (sides[0].column_first != 2 || sides[0].columns != 2 || sides[1].column_first != 3 ||
            sides[1].columns != 2 || sides[0].row_first != 2 || sides[0].rows != 5) begin
          $display("MODEL: footprint west %0d+%0d east %0d+%0d rows %0d+%0d", sides[0].column_first,
                   sides[0].columns, sides[1].column_first, sides[1].columns, sides[0].row_first,
                   sides[0].rows);
          failures++;
        end
      end

      for (int r = 0; r < 20; r++) begin
        for (int c = 0; c < 40; c++) begin
          if (dram.exists(block_address(15, r, c))) dram.delete(block_address(15, r, c));
        end
      end
      decoded.delete();
      table_base[15] = 0;
      table_stride[15] = 0;
      table_width[15] = 0;
      table_height[15] = 0;
      $display("MODEL: self-test %0d checks, %0d failures", checks, failures);
      return failures;
    endfunction

  endclass

  rfc_model model = new();

endpackage
