// Request side of the top level: request queue, footprint mapper, block
// sequencer, lane dispatcher and output assembler, wired together.
module rfc_request_side
  import rfc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // control
  input  logic              enable,
  input  logic              invalidate_pending,
  input  logic              sweeping,

  // request port
  input  logic              mc_valid,
  output logic              mc_ready,
  input  logic [63:0]       mc_data,

  // predicted rows
  output logic              pred_valid,
  input  logic              pred_ready,
  output logic [127:0]      pred_data,

  // picture table
  input  logic [15:0][27:0] picture_base,
  input  logic [15:0][27:0] picture_stride,
  input  logic [15:0][11:0] picture_width,
  input  logic [15:0][11:0] picture_height,
  input  logic [15:0]       picture_sized,

  // lookup stream to the cache
  output logic              lookup_valid,
  input  logic              lookup_ready,
  output logic              lookup_command,
  output logic [27:0]       lookup_address,
  output logic [11:0]       lookup_tag,

  // block stream from the cache
  input  logic              block_valid,
  output logic              block_ready,
  input  logic              block_command,
  input  logic [11:0]       block_tag,
  input  logic [127:0]      block_data,

  // west bus, into lane 1
  output logic              west_disp_valid,
  output logic              west_disp_command,
  output logic              west_disp_bank,
  output logic [5:0]        west_disp_slot,
  output logic [1:0]        west_disp_mask,
  output logic [127:0]      west_disp_data,

  // east bus, into lane 2
  output logic              east_disp_valid,
  output logic              east_disp_command,
  output logic              east_disp_bank,
  output logic [5:0]        east_disp_slot,
  output logic [1:0]        east_disp_mask,
  output logic [127:0]      east_disp_data,

  // results from lane 1 (and lane 0)
  input  logic              lane1_res_valid,
  input  logic [31:0]       lane1_res_data,
  input  logic              lane1_res_done,
  output logic              lane1_res_credit,
  input  logic              lane1_fwd_res_valid,
  input  logic [31:0]       lane1_fwd_res_data,
  input  logic              lane1_fwd_res_done,
  output logic              lane1_fwd_res_credit,

  // results from lane 2 (and lane 3)
  input  logic              lane2_res_valid,
  input  logic [31:0]       lane2_res_data,
  input  logic              lane2_res_done,
  output logic              lane2_res_credit,
  input  logic              lane2_fwd_res_valid,
  input  logic [31:0]       lane2_fwd_res_data,
  input  logic              lane2_fwd_res_done,
  output logic              lane2_fwd_res_credit,

  // events and status
  output logic              request_taken,
  output logic              request_error,
  output logic [7:0]        wait_cycles,
  output logic [2:0]        wait_blocks,
  output logic              sequencer_idle,
  output logic              front_idle
);

  localparam int RECORDS = 8;

  // Four requests between the sequencer and the lanes keep every lane queue
  // fed; each command record is 130 bits of flops.
  localparam int DISPATCH_RECORDS = 4;

  // request queue to mapper
  logic        request_valid;
  logic        request_ready;
  logic [15:0] request_x;
  logic [15:0] request_y;
  logic [1:0]  request_width_code;
  logic [1:0]  request_height_code;
  logic [3:0]  request_picture;
  logic [5:0]  request_step;
  logic        queue_pending;
  logic        queue_idle;

  rfc_request_queue u_request_queue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .enable              (enable),
    .invalidate_pending  (invalidate_pending),
    .sweeping            (sweeping),
    .mc_valid            (mc_valid),
    .mc_ready            (mc_ready),
    .mc_data             (mc_data),
    .picture_sized       (picture_sized),
    .request_taken       (request_taken),
    .request_error       (request_error),
    .request_valid       (request_valid),
    .request_ready       (request_ready),
    .request_x           (request_x),
    .request_y           (request_y),
    .request_width_code  (request_width_code),
    .request_height_code (request_height_code),
    .request_picture     (request_picture),
    .request_step        (request_step),
    .queue_pending       (queue_pending),
    .queue_idle          (queue_idle)
  );

  // mapper to sequencer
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
    .queue_pending       (queue_pending),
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

  // sequencer records and lane done pulses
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
  logic        assembly_record_ready;
  logic [3:0]  lane_done;
  logic        sequencer_empty;

  rfc_block_sequencer #(
    .RECORDS (RECORDS)
  ) u_block_sequencer (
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
    .assembly_record_ready (assembly_record_ready),
    .lane_done             (lane_done),
    .sequencer_idle        (sequencer_idle),
    .sequencer_empty       (sequencer_empty)
  );

  logic dispatcher_idle;

  rfc_lane_dispatcher #(
    .RECORDS (DISPATCH_RECORDS)
  ) u_lane_dispatcher (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .block_valid           (block_valid),
    .block_ready           (block_ready),
    .block_command         (block_command),
    .block_tag             (block_tag),
    .block_data            (block_data),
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
    .west_disp_valid       (west_disp_valid),
    .west_disp_command     (west_disp_command),
    .west_disp_bank        (west_disp_bank),
    .west_disp_slot        (west_disp_slot),
    .west_disp_mask        (west_disp_mask),
    .west_disp_data        (west_disp_data),
    .east_disp_valid       (east_disp_valid),
    .east_disp_command     (east_disp_command),
    .east_disp_bank        (east_disp_bank),
    .east_disp_slot        (east_disp_slot),
    .east_disp_mask        (east_disp_mask),
    .east_disp_data        (east_disp_data),
    .wait_cycles           (wait_cycles),
    .wait_blocks           (wait_blocks),
    .dispatcher_idle       (dispatcher_idle)
  );

  logic assembler_idle;

  rfc_output_assembler #(
    .RECORDS (RECORDS)
  ) u_output_assembler (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .lane1_res_valid       (lane1_res_valid),
    .lane1_res_data        (lane1_res_data),
    .lane1_res_done        (lane1_res_done),
    .lane1_res_credit      (lane1_res_credit),
    .lane1_fwd_res_valid   (lane1_fwd_res_valid),
    .lane1_fwd_res_data    (lane1_fwd_res_data),
    .lane1_fwd_res_done    (lane1_fwd_res_done),
    .lane1_fwd_res_credit  (lane1_fwd_res_credit),
    .lane2_res_valid       (lane2_res_valid),
    .lane2_res_data        (lane2_res_data),
    .lane2_res_done        (lane2_res_done),
    .lane2_res_credit      (lane2_res_credit),
    .lane2_fwd_res_valid   (lane2_fwd_res_valid),
    .lane2_fwd_res_data    (lane2_fwd_res_data),
    .lane2_fwd_res_done    (lane2_fwd_res_done),
    .lane2_fwd_res_credit  (lane2_fwd_res_credit),
    .record_push           (record_push),
    .record_width_code     (record_width_code),
    .record_height_code    (record_height_code),
    .assembly_record_ready (assembly_record_ready),
    .lane_done             (lane_done),
    .pred_valid            (pred_valid),
    .pred_ready            (pred_ready),
    .pred_data             (pred_data),
    .assembler_idle        (assembler_idle)
  );

  // nothing queued, mapped, issued, dispatched or assembled
  assign front_idle = queue_idle && mapper_idle && sequencer_empty && dispatcher_idle && assembler_idle;

endmodule
