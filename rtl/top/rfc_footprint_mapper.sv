// Footprint mapper. It takes one request at a time, reads its picture table
// entry, and works out over nine cycles the lane windows, each side's block
// rectangle and lane masks, the slots each ring must give, and the block
// address of the first row (base + R0 * stride, two bits of R0 a cycle).
// The result is held until the block sequencer starts the request.
module rfc_footprint_mapper
  import rfc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // from the request queue
  input  logic                   request_valid,
  output logic                   request_ready,
  input  logic [15:0]            request_x,
  input  logic [15:0]            request_y,
  input  logic [1:0]             request_width_code,
  input  logic [1:0]             request_height_code,
  input  logic [3:0]             request_picture,
  input  logic [5:0]             request_step,
  input  logic                   queue_pending,

  // picture table
  input  logic [15:0][27:0]      picture_base,
  input  logic [15:0][27:0]      picture_stride,
  input  logic [15:0][11:0]      picture_width,
  input  logic [15:0][11:0]      picture_height,

  // to the block sequencer
  output logic                   map_valid,
  input  logic                   map_ready,
  output logic [1:0]             map_side_used,
  output logic [11:0]            map_column_first [2],
  output logic [2:0]             map_columns [2],
  output logic [1:0]             map_column_lanes [2][4],
  output logic [11:0]            map_row_first,
  output logic [3:0]             map_rows,
  output logic [4:0]             map_slots [2][2],
  output logic [27:0]            map_row_address,
  output logic [27:0]            map_stride,
  output logic [15:0]            map_x,
  output logic [15:0]            map_y,
  output logic [5:0]             map_step,
  output logic [1:0]             map_width_code,
  output logic [1:0]             map_height_code,
  output logic [11:0]            map_picture_width,
  output logic [11:0]            map_picture_height,

  // status
  output logic                   mapper_pending,
  output logic                   mapper_idle
);

  localparam int LAST_STAGE = 9;

  // sequence control
  logic       busy;
  logic [3:0] stage;
  logic       load;

  assign load = request_valid && request_ready;
  assign request_ready = !busy;
  assign map_valid = busy && stage == 4'(LAST_STAGE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      stage <= '0;
    end else if (load) begin
      busy <= 1'b1;
      stage <= 4'd1;
    end else if (map_valid && map_ready) begin
      busy <= 1'b0;
      stage <= '0;
    end else if (busy && stage != 4'(LAST_STAGE)) begin
      stage <= stage + 1'b1;
    end
  end

  // request and table entry, read at load
  logic [27:0] picture_base_entry;

  always_ff @(posedge clk) begin
    if (load) begin
      map_x <= request_x;
      map_y <= request_y;
      map_step <= request_step;
      map_width_code <= request_width_code;
      map_height_code <= request_height_code;
      map_picture_width <= picture_width[request_picture];
      map_picture_height <= picture_height[request_picture];
      picture_base_entry <= picture_base[request_picture];
      map_stride <= picture_stride[request_picture];
    end
  end

  // stage 1: positions of the lane window edges and the first row
  logic signed [16:0] x_wide;
  logic signed [16:0] y_wide;
  logic [9:0]         step_wide;
  logic [9:0]         lane_offset_low [4];
  logic [9:0]         lane_offset_high [4];
  logic [9:0]         row_offset;
  logic signed [16:0] position_low_next [4];
  logic signed [16:0] position_high_next [4];
  logic signed [16:0] position_bottom_next;
  logic signed [12:0] sample_low [4];
  logic signed [11:0] sample_high [4];
  logic signed [11:0] sample_bottom;
  logic signed [13:0] row_top_sample;
  logic [11:0]        row_first_next;

  assign x_wide = 17'(signed'(map_x));
  assign y_wide = 17'(signed'(map_y));
  assign step_wide = 10'(map_step);

  for (genvar k = 0; k < LANES; k++) begin : g_offset
    assign lane_offset_low[k] = step_wide * 10'(4 * k);
    assign lane_offset_high[k] = step_wide * 10'(4 * k + 3);
  end

  always_comb begin
    case (map_height_code)
      2'd0: row_offset = step_wide * 10'd3;
      2'd1: row_offset = step_wide * 10'd7;
      default: row_offset = step_wide * 10'd15;
    endcase
  end

  function automatic logic [11:0] clamp_index(input logic signed [13:0] sample, input logic [11:0] size, input int shift);
    logic [11:0] index;
    index = 12'(sample >>> shift);
    if (sample < 0) begin
      return '0;
    end
    if (index >= size) begin
      return size - 1'b1;
    end
    return index;
  endfunction

  assign row_top_sample = 14'(signed'(map_y[15:4])) - 14'sd1;
  assign row_first_next = clamp_index(row_top_sample, map_picture_height, 2);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      position_low_next[k] = x_wide + signed'(17'(lane_offset_low[k]));
      position_high_next[k] = x_wide + signed'(17'(lane_offset_high[k]));
    end
    position_bottom_next = y_wide + signed'(17'(row_offset));
  end

  // Integer sample positions only. The high and bottom ones are kept halved: their bit 0
  // cannot reach stage 2, since adding 2 leaves it alone and the block index shifts it out.
  always_ff @(posedge clk) begin
    if (stage == 4'd1) begin
      for (int k = 0; k < LANES; k++) begin
        sample_low[k] <= 13'(position_low_next[k] >>> 4);
        sample_high[k] <= 12'(position_high_next[k] >>> 5);
      end
      sample_bottom <= 12'(position_bottom_next >>> 5);
      map_row_first <= row_first_next;
    end
  end

  // stage 2: block columns of each lane and the last block row
  logic [11:0] column_low [4];
  logic [11:0] column_high [4];
  logic [11:0] row_last;

  always_ff @(posedge clk) begin
    if (stage == 4'd2) begin
      for (int k = 0; k < LANES; k++) begin
        column_low[k] <= clamp_index(14'(sample_low[k]) - 14'sd1, map_picture_width, 3);
        column_high[k] <= clamp_index({sample_high[k][11], sample_high[k], 1'b0} + 14'd2, map_picture_width, 3);
      end
      row_last <= clamp_index({sample_bottom[11], sample_bottom, 1'b0} + 14'd2, map_picture_height, 2);
    end
  end

  // stage 3: side rectangles, lane masks and slot counts
  logic [3:0]  lane_used;
  logic [11:0] side_last [2];
  logic [11:0] side_width [2];
  logic [3:0]  rows_next;
  logic [1:0]  bank_columns [2][2];
  logic [1:0]  lanes_next [2][4];
  logic [4:0]  slots_next [2][2];

  always_comb begin
    case (map_width_code)
      2'd0: lane_used = 4'b0001;
      2'd1: lane_used = 4'b0011;
      default: lane_used = 4'b1111;
    endcase
  end

  assign side_last[0] = lane_used[1] ? column_high[1] : column_high[0];
  assign side_last[1] = column_high[3];
  assign rows_next = 4'(row_last - map_row_first + 1'b1);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      side_width[s] = side_last[s] - column_low[2 * s] + 1'b1;
      if (column_low[2 * s][0]) begin
        bank_columns[s][0] = 2'(side_width[s] >> 1);
        bank_columns[s][1] = 2'((side_width[s] + 1'b1) >> 1);
      end else begin
        bank_columns[s][0] = 2'((side_width[s] + 1'b1) >> 1);
        bank_columns[s][1] = 2'(side_width[s] >> 1);
      end
      for (int b = 0; b < 2; b++) begin
        if (!lane_used[2 * s]) begin
          slots_next[s][b] = '0;
        end else if (bank_columns[s][b] == 2'd2) begin
          slots_next[s][b] = {rows_next, 1'b0};
        end else if (bank_columns[s][b] == 2'd1) begin
          slots_next[s][b] = {1'b0, rows_next};
        end else begin
          slots_next[s][b] = '0;
        end
      end
      for (int j = 0; j < 4; j++) begin
        for (int l = 0; l < 2; l++) begin
          lanes_next[s][j][l] = lane_used[2 * s + l]
                             && column_low[2 * s + l] <= column_low[2 * s] + 12'(j)
                             && column_low[2 * s] + 12'(j) <= column_high[2 * s + l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage == 4'd3) begin
      map_side_used <= {lane_used[2], lane_used[0]};
      map_rows <= rows_next;
      for (int s = 0; s < 2; s++) begin
        map_column_first[s] <= column_low[2 * s];
        map_columns[s] <= 3'(side_width[s]);
        for (int j = 0; j < 4; j++) begin
          map_column_lanes[s][j] <= lanes_next[s][j];
        end
        for (int b = 0; b < 2; b++) begin
          map_slots[s][b] <= slots_next[s][b];
        end
      end
    end
  end

  // stages 2 to 8: first row address, two multiplier bits a cycle
  logic [11:0] multiplier;
  logic [27:0] stride_shifted;
  logic [27:0] partial_low;
  logic [27:0] partial_high;

  assign partial_low = multiplier[0] ? stride_shifted : '0;
  assign partial_high = multiplier[1] ? {stride_shifted[26:0], 1'b0} : '0;

  always_ff @(posedge clk) begin
    if (stage == 4'd2) begin
      multiplier <= map_row_first;
      stride_shifted <= map_stride;
      map_row_address <= picture_base_entry;
    end else if (stage >= 4'd3 && stage <= 4'd8) begin
      multiplier <= multiplier >> 2;
      stride_shifted <= {stride_shifted[25:0], 2'b00};
      map_row_address <= map_row_address + partial_low + partial_high;
    end
  end

  // status
  assign mapper_pending = queue_pending || busy;
  assign mapper_idle = !busy;

  // one side is at most four block columns and ten block rows wide
  assert property (@(posedge clk) disable iff (!rst_n) (map_valid) |-> (map_columns[0] >= 3'd1 && map_columns[0] <= 3'd4));
  assert property (@(posedge clk) disable iff (!rst_n) (map_valid && map_side_used[1]) |-> (map_columns[1] >= 3'd1 && map_columns[1] <= 3'd4));
  assert property (@(posedge clk) disable iff (!rst_n) (map_valid) |-> (map_rows >= 4'd1 && map_rows <= 4'd10));

endmodule
