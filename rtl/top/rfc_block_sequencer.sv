// Block sequencer. A mapped request starts once every slot ring it needs has
// room and the dispatcher, assembler and release records can take it; it then
// issues one lookup a cycle, row by row with side 0's blocks before side 1's,
// and finally one command marker per used lane. Slots come from four rings
// (side x bank) and go back, per side and in request order, when every used
// lane of the side has reported done.
module rfc_block_sequencer
  import rfc_pkg::*;
#(
  parameter int RECORDS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // from the footprint mapper
  input  logic        map_valid,
  output logic        map_ready,
  input  logic [1:0]  map_side_used,
  input  logic [11:0] map_column_first [2],
  input  logic [2:0]  map_columns [2],
  input  logic [1:0]  map_column_lanes [2][4],
  input  logic [11:0] map_row_first,
  input  logic [3:0]  map_rows,
  input  logic [4:0]  map_slots [2][2],
  input  logic [27:0] map_row_address,
  input  logic [27:0] map_stride,
  input  logic [15:0] map_x,
  input  logic [15:0] map_y,
  input  logic [5:0]  map_step,
  input  logic [1:0]  map_width_code,
  input  logic [1:0]  map_height_code,
  input  logic [11:0] map_picture_width,
  input  logic [11:0] map_picture_height,
  input  logic        mapper_pending,

  // lookup stream
  output logic        lookup_valid,
  input  logic        lookup_ready,
  output logic        lookup_command,
  output logic [27:0] lookup_address,
  output logic [11:0] lookup_tag,

  // request record, to the dispatcher and the assembler
  output logic        record_push,
  output logic [15:0] record_x,
  output logic [15:0] record_y,
  output logic [5:0]  record_step,
  output logic [1:0]  record_width_code,
  output logic [1:0]  record_height_code,
  output logic [11:0] record_picture_width,
  output logic [11:0] record_picture_height,
  output logic [11:0] record_row_first,
  output logic [11:0] record_column_first [2],
  output logic [2:0]  record_columns [2],
  output logic [5:0]  record_slot_base [2][2],
  input  logic        dispatch_record_ready,
  input  logic        assembly_record_ready,

  // lanes done, registered at the top edge
  input  logic [3:0]  lane_done,

  // status
  output logic        sequencer_idle,
  output logic        sequencer_empty
);

  localparam int POINTER_BITS = $clog2(RECORDS);

  // rings: free counts and allocation pointers
  logic [6:0] ring_free [2][2];
  logic [5:0] ring_next [2][2];

  // release records, one queue per side
  logic [1:0]              release_lanes [2][RECORDS];
  logic [4:0]              release_slots [2][RECORDS][2];
  logic [POINTER_BITS-1:0] release_write [2];
  logic [POINTER_BITS-1:0] release_read [2];
  logic [POINTER_BITS:0]   release_count [2];
  logic [1:0]              release_room;
  logic [1:0]              side_release;

  // start condition
  logic rings_ready;
  logic start;
  logic active;
  logic markers;
  logic emit;
  logic finishing;

  always_comb begin
    rings_ready = 1'b1;
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 2; b++) begin
        if (ring_free[s][b] < 7'(map_slots[s][b])) begin
          rings_ready = 1'b0;
        end
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_room
    assign release_room[s] = !map_side_used[s] || release_count[s] != (POINTER_BITS+1)'(RECORDS);
  end

  // the next request may start in the cycle that the last marker goes out
  assign emit = active && (!lookup_valid || lookup_ready);
  assign start = map_valid && (!active || finishing) && rings_ready && &release_room
              && dispatch_record_ready && assembly_record_ready;
  assign map_ready = start;

  // request being issued
  logic        side1_used;
  logic [11:0] column_first [2];
  logic [2:0]  columns [2];
  logic [1:0]  column_lanes [2][4];
  logic [3:0]  rows_left;
  logic [27:0] stride;
  logic [27:0] row_address;
  logic [11:0] column;
  logic        side;
  logic [1:0]  offset;
  logic [1:0]  marker_lane;
  logic [1:0]  last_lane;
  logic        side_end;
  logic        row_end;
  logic        last_marker;
  logic        bank;
  logic [3:0]  block_lanes;

  assign bank = column[0];
  assign side_end = 3'(offset) == columns[side] - 1'b1;
  assign row_end = side_end && (side || !side1_used);
  assign last_marker = marker_lane == last_lane;
  assign finishing = emit && markers && last_marker;
  assign block_lanes = side ? {column_lanes[1][offset], 2'b00} : {2'b00, column_lanes[0][offset]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      markers <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      markers <= 1'b0;
    end else if (finishing) begin
      active <= 1'b0;
      markers <= 1'b0;
    end else if (emit && !markers && row_end && rows_left == 4'd1) begin
      markers <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      side1_used <= map_side_used[1];
      column_first <= map_column_first;
      columns <= map_columns;
      column_lanes <= map_column_lanes;
      rows_left <= map_rows;
      stride <= map_stride;
      row_address <= map_row_address;
      column <= map_column_first[0];
      side <= 1'b0;
      offset <= '0;
      marker_lane <= '0;
      case (map_width_code)
        2'd0: last_lane <= 2'd0;
        2'd1: last_lane <= 2'd1;
        default: last_lane <= 2'd3;
      endcase
    end else if (emit && markers) begin
      marker_lane <= marker_lane + 1'b1;
    end else if (emit) begin
      if (!side_end) begin
        offset <= offset + 1'b1;
        column <= column + 1'b1;
      end else if (!row_end) begin
        side <= 1'b1;
        offset <= '0;
        column <= column_first[1];
      end else begin
        side <= 1'b0;
        offset <= '0;
        column <= column_first[0];
        rows_left <= rows_left - 1'b1;
        row_address <= row_address + stride;
      end
    end
  end

  // lookup output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_command <= 1'b0;
      lookup_address <= '0;
      lookup_tag <= '0;
    end else if (emit) begin
      lookup_valid <= 1'b1;
      lookup_command <= markers;
      if (markers) begin
        lookup_address <= '0;
        lookup_tag <= {last_marker, 6'd0, 1'b0, 4'b0001 << marker_lane};
      end else begin
        lookup_address <= row_address + 28'(column);
        lookup_tag <= {1'b0, ring_next[side][bank], bank, block_lanes};
      end
    end else if (lookup_ready) begin
      lookup_valid <= 1'b0;
    end
  end

  // records, pushed at start
  assign record_push = start;
  assign record_x = map_x;
  assign record_y = map_y;
  assign record_step = map_step;
  assign record_width_code = map_width_code;
  assign record_height_code = map_height_code;
  assign record_picture_width = map_picture_width;
  assign record_picture_height = map_picture_height;
  assign record_row_first = map_row_first;
  assign record_column_first = map_column_first;
  assign record_columns = map_columns;
  assign record_slot_base = ring_next;

  // release queues
  logic [3:0] done_count [4];
  logic [3:0] done_taken;

  for (genvar s = 0; s < 2; s++) begin : g_release
    logic [1:0] head_lanes;

    assign head_lanes = release_lanes[s][release_read[s]];
    assign side_release[s] = release_count[s] != '0
                     && (!head_lanes[0] || done_count[2 * s] != '0)
                     && (!head_lanes[1] || done_count[2 * s + 1] != '0);
    assign done_taken[2 * s] = side_release[s] && head_lanes[0];
    assign done_taken[2 * s + 1] = side_release[s] && head_lanes[1];

    always_ff @(posedge clk) begin
      if (start && map_side_used[s]) begin
        release_lanes[s][release_write[s]] <= {s == 1 || map_width_code != 2'd0, 1'b1};
        release_slots[s][release_write[s]] <= map_slots[s];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        release_write[s] <= '0;
        release_read[s] <= '0;
        release_count[s] <= '0;
      end else begin
        if (start && map_side_used[s]) begin
          release_write[s] <= release_write[s] + 1'b1;
        end
        if (side_release[s]) begin
          release_read[s] <= release_read[s] + 1'b1;
        end
        release_count[s] <= release_count[s] + (POINTER_BITS+1)'(start && map_side_used[s])
                          - (POINTER_BITS+1)'(side_release[s]);
      end
    end

    // rings of this side
    for (genvar b = 0; b < 2; b++) begin : g_ring
      logic [4:0] returned;
      logic [4:0] taken;

      assign returned = side_release[s] ? release_slots[s][release_read[s]][b] : '0;
      assign taken = start ? map_slots[s][b] : '0;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          ring_free[s][b] <= 7'(SLOTS);
          ring_next[s][b] <= '0;
        end else begin
          ring_free[s][b] <= ring_free[s][b] - 7'(taken) + 7'(returned);
          if (emit && !markers && side == 1'(s) && bank == 1'(b)) begin
            ring_next[s][b] <= ring_next[s][b] + 1'b1;
          end
        end
      end

      // a ring never hands out more than it holds
      assert property (@(posedge clk) disable iff (!rst_n) ring_free[s][b] <= 7'(SLOTS));
    end
  end

  // done pulses waiting for their release
  for (genvar k = 0; k < LANES; k++) begin : g_done
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        done_count[k] <= '0;
      end else begin
        done_count[k] <= done_count[k] + 4'(lane_done[k]) - 4'(done_taken[k]);
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) (lane_done[k]) |-> (done_count[k] != 4'hf));
  end

  // status
  assign sequencer_idle = !mapper_pending && !active && !lookup_valid;
  assign sequencer_empty = !active && !lookup_valid && release_count[0] == '0 && release_count[1] == '0;

endmodule
