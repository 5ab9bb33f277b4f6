// Output assembler. The inner lanes' result ports are registered at the top
// edge and each lane's shares go into an 8-entry queue, whose removals are
// returned as credits. For each valid request in order, a row leaves once
// every lane of its width has a share at its queue head, columns beyond the
// width being zero, through an output register with one skid entry.
module rfc_output_assembler
  import rfc_pkg::*;
#(
  parameter int RECORDS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // lane 1: its own results, and lane 0's through it
  input  logic         lane1_res_valid,
  input  logic [31:0]  lane1_res_data,
  input  logic         lane1_res_done,
  output logic         lane1_res_credit,
  input  logic         lane1_fwd_res_valid,
  input  logic [31:0]  lane1_fwd_res_data,
  input  logic         lane1_fwd_res_done,
  output logic         lane1_fwd_res_credit,

  // lane 2: its own results, and lane 3's through it
  input  logic         lane2_res_valid,
  input  logic [31:0]  lane2_res_data,
  input  logic         lane2_res_done,
  output logic         lane2_res_credit,
  input  logic         lane2_fwd_res_valid,
  input  logic [31:0]  lane2_fwd_res_data,
  input  logic         lane2_fwd_res_done,
  output logic         lane2_fwd_res_credit,

  // request record from the sequencer
  input  logic         record_push,
  input  logic [1:0]   record_width_code,
  input  logic [1:0]   record_height_code,
  output logic         assembly_record_ready,

  // lanes done, registered
  output logic [3:0]   lane_done,

  // predicted rows
  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [127:0] pred_data,

  // status
  output logic         assembler_idle
);

  localparam int POINTER_BITS = $clog2(RECORDS);
  localparam int RESULT_DEPTH = 8;

  // top-edge registers, in lane order
  logic [3:0]  result_valid;
  logic [31:0] result_data [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= '0;
      lane_done <= '0;
    end else begin
      result_valid <= {lane2_fwd_res_valid, lane2_res_valid, lane1_res_valid, lane1_fwd_res_valid};
      lane_done <= {lane2_fwd_res_done, lane2_res_done, lane1_res_done, lane1_fwd_res_done};
    end
  end

  always_ff @(posedge clk) begin
    result_data[0] <= lane1_fwd_res_data;
    result_data[1] <= lane1_res_data;
    result_data[2] <= lane2_res_data;
    result_data[3] <= lane2_fwd_res_data;
  end

  // result queues
  logic [31:0] queue_entry [4][RESULT_DEPTH];
  logic [2:0]  queue_write_pointer [4];
  logic [2:0]  queue_read_pointer [4];
  logic [3:0]  queue_count [4];
  logic [3:0]  queue_ready;
  logic [31:0] queue_head [4];
  logic [3:0]  queue_pop;

  for (genvar k = 0; k < LANES; k++) begin : g_queue
    for (genvar i = 0; i < RESULT_DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [31:0] stored;

      rfc_clock_gate u_gate (
        .clk         (clk),
        .enable      (result_valid[k] && queue_write_pointer[k] == 3'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= result_data[k];
      end

      assign queue_entry[k][i] = stored;
    end

    assign queue_ready[k] = queue_count[k] != '0;
    assign queue_head[k] = queue_entry[k][queue_read_pointer[k]];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_write_pointer[k] <= '0;
        queue_read_pointer[k] <= '0;
        queue_count[k] <= '0;
      end else begin
        if (result_valid[k]) begin
          queue_write_pointer[k] <= queue_write_pointer[k] + 1'b1;
        end
        if (queue_pop[k]) begin
          queue_read_pointer[k] <= queue_read_pointer[k] + 1'b1;
        end
        queue_count[k] <= queue_count[k] + 4'(result_valid[k]) - 4'(queue_pop[k]);
      end
    end

    // a lane sends only against credit
    assert property (@(posedge clk) disable iff (!rst_n) (result_valid[k]) |-> (queue_count[k] != 4'(RESULT_DEPTH) || queue_pop[k]));
  end

  // credits back to the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane1_fwd_res_credit <= 1'b0;
      lane1_res_credit <= 1'b0;
      lane2_res_credit <= 1'b0;
      lane2_fwd_res_credit <= 1'b0;
    end else begin
      lane1_fwd_res_credit <= queue_pop[0];
      lane1_res_credit <= queue_pop[1];
      lane2_res_credit <= queue_pop[2];
      lane2_fwd_res_credit <= queue_pop[3];
    end
  end

  // request records
  logic [1:0]              record_width [RECORDS];
  logic [1:0]              record_height [RECORDS];
  logic [POINTER_BITS-1:0] record_write;
  logic [POINTER_BITS-1:0] record_read;
  logic [POINTER_BITS:0]   record_count;
  logic                    record_pop;

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_width[record_write] <= record_width_code;
      record_height[record_write] <= record_height_code;
    end
  end

  assign assembly_record_ready = record_count != (POINTER_BITS+1)'(RECORDS);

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

  // row join
  logic [3:0]   lanes_needed;
  logic [3:0]   row_index;
  logic         row_last;
  logic         skid_valid;
  logic         join_row;
  logic [127:0] row;

  always_comb begin
    case (record_width[record_read])
      2'd0: lanes_needed = 4'b0001;
      2'd1: lanes_needed = 4'b0011;
      default: lanes_needed = 4'b1111;
    endcase
  end

  always_comb begin
    case (record_height[record_read])
      2'd0: row_last = row_index == 4'd3;
      2'd1: row_last = row_index == 4'd7;
      default: row_last = row_index == 4'd15;
    endcase
  end

  assign join_row = record_count != '0 && (queue_ready & lanes_needed) == lanes_needed && !skid_valid;
  assign record_pop = join_row && row_last;
  assign queue_pop = join_row ? lanes_needed : 4'b0000;

  always_comb begin
    row = '0;
    for (int k = 0; k < LANES; k++) begin
      if (lanes_needed[k]) begin
        row[32 * k +: 32] = queue_head[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_index <= '0;
    end else if (record_pop) begin
      row_index <= '0;
    end else if (join_row) begin
      row_index <= row_index + 1'b1;
    end
  end

  // output register and skid entry
  // pred_ready only enables the output register, so the join sees a flop
  // (skid empty) as its ready and the pin drives no deep logic.
  logic         output_free;
  logic [127:0] skid_data;
  logic         skid_clk;

  assign output_free = !pred_valid || pred_ready;

  rfc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (join_row && !output_free),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
      pred_data <= '0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      if (skid_valid) begin
        pred_valid <= 1'b1;
        pred_data <= skid_data;
        skid_valid <= 1'b0;
      end else if (join_row) begin
        pred_valid <= 1'b1;
        pred_data <= row;
      end else begin
        pred_valid <= 1'b0;
      end
    end else if (join_row) begin
      skid_valid <= 1'b1;
    end
  end

  // status
  logic queues_empty;

  always_comb begin
    queues_empty = result_valid == '0;
    for (int k = 0; k < LANES; k++) begin
      if (queue_count[k] != '0) begin
        queues_empty = 1'b0;
      end
    end
  end

  assign assembler_idle = record_count == '0 && queues_empty && !pred_valid && !skid_valid;

endmodule
