// Lane dispatcher. Blocks and command markers from the cache go into one
// 4-entry queue per lane (a block for two lanes into both at once), and a
// marker is replaced by the lane's command word, built from the request
// record that the sequencer pushed at start. Each side bus serves its inner
// lane in even cycles and its outer lane in odd ones, one block per lane
// every 4 cycles at most, and at most four commands per lane not yet done.
module rfc_lane_dispatcher
  import rfc_pkg::*;
#(
  parameter int RECORDS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // block stream
  input  logic         block_valid,
  output logic         block_ready,
  input  logic         block_command,
  input  logic [11:0]  block_tag,
  input  logic [127:0] block_data,

  // request record from the sequencer
  input  logic         record_push,
  input  logic [15:0]  record_x,
  input  logic [15:0]  record_y,
  input  logic [5:0]   record_step,
  input  logic [1:0]   record_height_code,
  input  logic [11:0]  record_picture_width,
  input  logic [11:0]  record_picture_height,
  input  logic [11:0]  record_row_first,
  input  logic [11:0]  record_column_first [2],
  input  logic [2:0]   record_columns [2],
  input  logic [5:0]   record_slot_base [2][2],
  output logic         dispatch_record_ready,

  // lanes done, registered at the top edge
  input  logic [3:0]   lane_done,

  // west bus, into lane 1
  output logic         west_disp_valid,
  output logic         west_disp_command,
  output logic         west_disp_bank,
  output logic [5:0]   west_disp_slot,
  output logic [1:0]   west_disp_mask,
  output logic [127:0] west_disp_data,

  // east bus, into lane 2
  output logic         east_disp_valid,
  output logic         east_disp_command,
  output logic         east_disp_bank,
  output logic [5:0]   east_disp_slot,
  output logic [1:0]   east_disp_mask,
  output logic [127:0] east_disp_data,

  // intake statistics
  output logic [7:0]   wait_cycles,
  output logic [2:0]   wait_blocks,

  // status
  output logic         dispatcher_idle
);

  localparam int POINTER_BITS = $clog2(RECORDS);
  localparam int QUEUE_DEPTH = 4;
  localparam int COMMANDS_PER_LANE = 4;
  localparam int INTERVAL_LIMIT = 127;

  typedef struct packed {
    logic [15:0]          x;
    logic [15:0]          y;
    logic [5:0]           step;
    logic [1:0]           height_code;
    logic [11:0]          picture_width;
    logic [11:0]          picture_height;
    logic [11:0]          row_first;
    logic [1:0][11:0]     column_first;
    logic [1:0][2:0]      columns;
    logic [1:0][1:0][5:0] slot_base;
  } record_t;

  typedef struct packed {
    logic         command;
    logic         bank;
    logic [5:0]   slot;
    logic [127:0] data;
  } beat_t;

  // block-stream port opens one cycle after reset
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // request records
  record_t                 record_in;
  record_t                 record_entry [RECORDS];
  record_t                 record_head;
  logic [POINTER_BITS-1:0] record_write;
  logic [POINTER_BITS-1:0] record_read;
  logic [POINTER_BITS:0]   record_count;
  logic                    record_pop;

  always_comb begin
    record_in.x = record_x;
    record_in.y = record_y;
    record_in.step = record_step;
    record_in.height_code = record_height_code;
    record_in.picture_width = record_picture_width;
    record_in.picture_height = record_picture_height;
    record_in.row_first = record_row_first;
    for (int s = 0; s < 2; s++) begin
      record_in.column_first[s] = record_column_first[s];
      record_in.columns[s] = record_columns[s];
      for (int b = 0; b < 2; b++) begin
        record_in.slot_base[s][b] = record_slot_base[s][b];
      end
    end
  end

  for (genvar i = 0; i < RECORDS; i++) begin : g_record
    logic    record_clk;
    record_t stored;

    rfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_push && record_write == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      stored <= record_in;
    end

    assign record_entry[i] = stored;
  end

  assign record_head = record_entry[record_read];
  assign dispatch_record_ready = record_count != (POINTER_BITS+1)'(RECORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_write <= '0;
      record_read <= '0;
      record_count <= '0;
    end else begin
      if (record_push) begin
        record_write <= record_write + 1'b1;
      end
      if (record_pop) begin
        record_read <= record_read + 1'b1;
      end
      record_count <= record_count + (POINTER_BITS+1)'(record_push) - (POINTER_BITS+1)'(record_pop);
    end
  end

  // command word of each lane from the head record
  logic [127:0] command_word [4];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      command_word[k] = '0;
      command_word[k][CMD_X_LSB +: 17] = 17'(signed'(record_head.x)) + 17'(10'(record_head.step) * 10'(4 * k));
      command_word[k][CMD_Y_LSB +: 16] = record_head.y;
      command_word[k][CMD_STEP_LSB +: 6] = record_head.step;
      command_word[k][CMD_ROWS_LSB +: 5] = 5'd4 << record_head.height_code;
      command_word[k][CMD_PIC_WIDTH_LSB +: 12] = record_head.picture_width;
      command_word[k][CMD_PIC_HEIGHT_LSB +: 12] = record_head.picture_height;
      command_word[k][CMD_ROW_FIRST_LSB +: 12] = record_head.row_first;
      command_word[k][CMD_COLUMN_FIRST_LSB +: 12] = record_head.column_first[k / 2];
      command_word[k][CMD_COLUMNS_LSB +: 3] = record_head.columns[k / 2];
      command_word[k][CMD_EVEN_SLOT_LSB +: 6] = record_head.slot_base[k / 2][0];
      command_word[k][CMD_ODD_SLOT_LSB +: 6] = record_head.slot_base[k / 2][1];
    end
  end

  // intake
  logic [3:0] targets;
  logic [3:0] queue_room;
  logic       take;
  logic [3:0] queue_write;

  assign targets = block_tag[3:0];
  assign block_ready = running && (queue_room & targets) == targets;
  assign take = block_valid && block_ready;
  assign queue_write = take ? targets : 4'b0000;
  assign record_pop = take && block_command && block_tag[11];

  // lane queues
  beat_t      queue_entry [4][QUEUE_DEPTH];
  logic [1:0] queue_write_pointer [4];
  logic [1:0] queue_read_pointer [4];
  logic [2:0] queue_count [4];
  logic [3:0] queue_holds_block;
  beat_t      queue_head [4];
  logic [3:0] queue_pop;

  for (genvar k = 0; k < LANES; k++) begin : g_queue
    beat_t                  beat_in;
    logic [QUEUE_DEPTH-1:0] entry_block;
    logic [QUEUE_DEPTH-1:0] entry_valid;

    always_comb begin
      beat_in.command = block_command;
      beat_in.bank = block_command ? 1'b0 : block_tag[4];
      beat_in.slot = block_command ? 6'd0 : block_tag[10:5];
      beat_in.data = block_command ? command_word[k] : block_data;
    end

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic  entry_clk;
      logic  entry_write;
      beat_t stored;

      assign entry_write = queue_write[k] && queue_write_pointer[k] == 2'(i);

      rfc_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= beat_in;
      end

      assign queue_entry[k][i] = stored;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_valid[i] <= 1'b0;
          entry_block[i] <= 1'b0;
        end else if (entry_write) begin
          entry_valid[i] <= 1'b1;
          entry_block[i] <= !block_command;
        end else if (queue_pop[k] && queue_read_pointer[k] == 2'(i)) begin
          entry_valid[i] <= 1'b0;
          entry_block[i] <= 1'b0;
        end
      end
    end

    assign queue_room[k] = queue_count[k] != 3'(QUEUE_DEPTH);
    assign queue_holds_block[k] = (entry_valid & entry_block) != '0;
    assign queue_head[k] = queue_entry[k][queue_read_pointer[k]];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_write_pointer[k] <= '0;
        queue_read_pointer[k] <= '0;
        queue_count[k] <= '0;
      end else begin
        if (queue_write[k]) begin
          queue_write_pointer[k] <= queue_write_pointer[k] + 1'b1;
        end
        if (queue_pop[k]) begin
          queue_read_pointer[k] <= queue_read_pointer[k] + 1'b1;
        end
        queue_count[k] <= queue_count[k] + 3'(queue_write[k]) - 3'(queue_pop[k]);
      end
    end
  end

  // bus phase
  // The parity is that of the current cycle, and the beat chosen now is on
  // the bus in the next one, so an odd cycle now serves the inner lanes.
  logic cycle_odd;
  logic serve_inner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_odd <= 1'b0;
    end else begin
      cycle_odd <= !cycle_odd;
    end
  end

  assign serve_inner = cycle_odd;

  // commands in each lane, from beat to done
  logic [2:0] commands_open [4];
  logic [3:0] command_sent;

  for (genvar k = 0; k < LANES; k++) begin : g_commands
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        commands_open[k] <= '0;
      end else begin
        commands_open[k] <= commands_open[k] + 3'(command_sent[k]) - 3'(lane_done[k]);
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) (lane_done[k]) |-> (commands_open[k] != '0));
  end

  // side buses
  logic [3:0] recent_block;
  logic [3:0] block_sent;
  logic [6:0] side_wait_cycles [2];
  logic [1:0] side_wait_block;
  logic       bus_valid [2];
  logic       bus_command [2];
  logic       bus_bank [2];
  logic [5:0] bus_slot [2];
  logic [1:0] bus_mask [2];
  logic [127:0] bus_data [2];

  for (genvar s = 0; s < 2; s++) begin : g_side
    localparam int INNER = s == 0 ? 1 : 2;
    localparam int OUTER = s == 0 ? 0 : 3;

    logic  inner_block_ok;
    logic  inner_command_ok;
    logic  outer_block_ok;
    logic  outer_command_ok;
    logic  send;
    logic  inner_send;
    logic  outer_send;
    beat_t        beat;
    logic         bus_clk;
    logic         beat_bank;
    logic [5:0]   beat_slot;
    logic [127:0] beat_data;

    assign inner_block_ok = queue_count[INNER] != '0 && !queue_head[INNER].command && !recent_block[INNER];
    assign inner_command_ok = queue_count[INNER] != '0 && queue_head[INNER].command
                           && commands_open[INNER] != 3'(COMMANDS_PER_LANE);
    assign outer_block_ok = queue_count[OUTER] != '0 && !queue_head[OUTER].command && !recent_block[OUTER];
    assign outer_command_ok = queue_count[OUTER] != '0 && queue_head[OUTER].command
                           && commands_open[OUTER] != 3'(COMMANDS_PER_LANE);
    assign inner_send = serve_inner && (inner_block_ok || inner_command_ok);
    assign outer_send = !serve_inner && (outer_block_ok || outer_command_ok);
    assign send = inner_send || outer_send;
    assign beat = serve_inner ? queue_head[INNER] : queue_head[OUTER];

    assign queue_pop[INNER] = inner_send;
    assign queue_pop[OUTER] = outer_send;
    assign block_sent[INNER] = inner_send && inner_block_ok;
    assign block_sent[OUTER] = outer_send && outer_block_ok;
    assign command_sent[INNER] = inner_send && inner_command_ok;
    assign command_sent[OUTER] = outer_send && outer_command_ok;

    // After a block beat the lane's next own cycle may carry a command only,
    // so its block beats stay 4 cycles apart.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        recent_block[INNER] <= 1'b0;
        recent_block[OUTER] <= 1'b0;
      end else if (serve_inner) begin
        recent_block[INNER] <= block_sent[INNER];
      end else begin
        recent_block[OUTER] <= block_sent[OUTER];
      end
    end

    rfc_clock_gate u_bus_gate (
      .clk         (clk),
      .enable      (send),
      .test_enable (scan_en),
      .gated_clk   (bus_clk)
    );

    always_ff @(posedge bus_clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_bank <= 1'b0;
        beat_slot <= '0;
        beat_data <= '0;
      end else begin
        beat_bank <= beat.bank;
        beat_slot <= beat.slot;
        beat_data <= beat.data;
      end
    end

    assign bus_bank[s] = beat_bank;
    assign bus_slot[s] = beat_slot;
    assign bus_data[s] = beat_data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bus_valid[s] <= 1'b0;
        bus_command[s] <= 1'b0;
        bus_mask[s] <= '0;
      end else begin
        bus_valid[s] <= send;
        bus_command[s] <= send && beat.command;
        bus_mask[s] <= {outer_send, inner_send};
      end
    end

    // intake intervals with a block waiting throughout
    logic [6:0] interval [2];
    logic [1:0] waited;
    logic [1:0] seen;
    logic [1:0] lane_block_sent;
    logic [1:0] lane_holds_block;

    assign lane_block_sent = {block_sent[OUTER], block_sent[INNER]};
    assign lane_holds_block = {queue_holds_block[OUTER], queue_holds_block[INNER]};

    for (genvar l = 0; l < 2; l++) begin : g_lane
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          interval[l] <= '0;
          waited[l] <= 1'b0;
          seen[l] <= 1'b0;
        end else if (lane_block_sent[l]) begin
          interval[l] <= 7'd1;
          waited[l] <= 1'b1;
          seen[l] <= 1'b1;
        end else begin
          if (interval[l] != 7'(INTERVAL_LIMIT)) begin
            interval[l] <= interval[l] + 1'b1;
          end
          waited[l] <= waited[l] && lane_holds_block[l];
        end
      end
    end

    // one lane of a side sends per cycle at most
    always_comb begin
      side_wait_cycles[s] = '0;
      side_wait_block[s] = 1'b0;
      for (int l = 0; l < 2; l++) begin
        if (lane_block_sent[l] && seen[l] && waited[l]) begin
          side_wait_cycles[s] = interval[l];
          side_wait_block[s] = 1'b1;
        end
      end
    end
  end

  assign west_disp_valid = bus_valid[0];
  assign west_disp_command = bus_command[0];
  assign west_disp_bank = bus_bank[0];
  assign west_disp_slot = bus_slot[0];
  assign west_disp_mask = bus_mask[0];
  assign west_disp_data = bus_data[0];
  assign east_disp_valid = bus_valid[1];
  assign east_disp_command = bus_command[1];
  assign east_disp_bank = bus_bank[1];
  assign east_disp_slot = bus_slot[1];
  assign east_disp_mask = bus_mask[1];
  assign east_disp_data = bus_data[1];

  // statistics outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_cycles <= '0;
      wait_blocks <= '0;
    end else begin
      wait_cycles <= 8'(side_wait_cycles[0]) + 8'(side_wait_cycles[1]);
      wait_blocks <= 3'(side_wait_block[0]) + 3'(side_wait_block[1]);
    end
  end

  // status
  logic queues_empty;

  always_comb begin
    queues_empty = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      if (queue_count[k] != '0) begin
        queues_empty = 1'b0;
      end
    end
  end

  assign dispatcher_idle = record_count == '0 && queues_empty && !bus_valid[0] && !bus_valid[1];

  // every marker has its record and names a lane
  assert property (@(posedge clk) disable iff (!rst_n) (take && block_command) |-> (record_count != '0));
  assert property (@(posedge clk) disable iff (!rst_n) (take) |-> (targets != 4'b0000));

endmodule
