// Reference-frame decompressor and resampler, top level
module rfc_top
  import rfc_pkg::*;
(
  // clock, reset and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // motion-compensation requests
  input  logic         mc_valid,
  output logic         mc_ready,
  input  logic [63:0]  mc_data,

  // predicted rows
  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [127:0] pred_data,

  // AXI4 read
  output logic [31:0]  axi_araddr,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // register port
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata
);

  // Resets

  logic core_sync_rst_n;
  logic top_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic port_rst_n;
  logic crossing_rst_n;

  rfc_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_sync_rst_n)
  );

  rfc_reset_pipeline u_top_reset_pipeline (
    .clk             (clk),
    .sync_rst_n      (core_sync_rst_n),
    .test_mode       (test_mode),
    .test_rst_n      (rst_n),
    .pipelined_rst_n (top_rst_n)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane_reset
    rfc_reset_pipeline u_pipeline (
      .clk             (clk),
      .sync_rst_n      (core_sync_rst_n),
      .test_mode       (test_mode),
      .test_rst_n      (rst_n),
      .pipelined_rst_n (lane_rst_n[k])
    );
  end

  rfc_reset_sync u_port_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (port_rst_n)
  );

  // The front end's fast synchronisers from clk are also cleared by a core
  // reset, so that an acknowledge in flight when it hits is discarded at
  // once. The core reset gets its own synchroniser in cfg_clk, and the two
  // synchronised resets are joined after it. Inside the front end only
  // cfg_ack and cfg_rdata take those synchronisers' outputs directly.
  logic core_cfg_rst_n;

  rfc_reset_sync u_core_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_cfg_rst_n)
  );

  assign crossing_rst_n = port_rst_n & core_cfg_rst_n;

  // Register port and file

  logic request;
  logic hold_write;
  logic [7:0] hold_addr;
  logic [31:0] hold_wdata;
  logic acknowledge;
  logic [31:0] read_data;
  logic core_ready;

  rfc_register_port u_register_port (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (port_rst_n),
    .crossing_rst_n (crossing_rst_n),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .request        (request),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .acknowledge    (acknowledge),
    .read_data      (read_data),
    .core_ready     (core_ready)
  );

  logic enable;
  logic invalidate_pending;
  logic invalidate_done;
  logic sweeping;
  logic sequencer_idle;
  logic cache_idle;
  logic front_idle;
  logic [15:0][27:0] picture_base;
  logic [15:0][27:0] picture_stride;
  logic [15:0][11:0] picture_width;
  logic [15:0][11:0] picture_height;
  logic [15:0] picture_sized;
  logic request_taken;
  logic request_error;
  logic hit;
  logic miss;
  logic axi_response_error;
  logic rlast_error;
  logic unexpected_beat;
  logic [7:0] wait_cycles;
  logic [2:0] wait_blocks;
  logic [LANES-1:0][3:0] lane_latency;

  rfc_register_file u_register_file (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .request            (request),
    .hold_write         (hold_write),
    .hold_addr          (hold_addr),
    .hold_wdata         (hold_wdata),
    .acknowledge        (acknowledge),
    .read_data          (read_data),
    .core_ready         (core_ready),
    .enable             (enable),
    .invalidate_pending (invalidate_pending),
    .invalidate_done    (invalidate_done),
    .sweeping           (sweeping),
    .front_idle         (front_idle),
    .cache_idle         (cache_idle),
    .picture_base       (picture_base),
    .picture_stride     (picture_stride),
    .picture_width      (picture_width),
    .picture_height     (picture_height),
    .picture_sized      (picture_sized),
    .request_taken      (request_taken),
    .request_error      (request_error),
    .hit                (hit),
    .miss               (miss),
    .axi_response_error (axi_response_error),
    .rlast_error        (rlast_error),
    .unexpected_beat    (unexpected_beat),
    .wait_cycles        (wait_cycles),
    .wait_blocks        (wait_blocks),
    .lane_latency       (lane_latency)
  );

  // Request side and cache

  logic lookup_valid;
  logic lookup_ready;
  logic lookup_command;
  logic [27:0] lookup_address;
  logic [11:0] lookup_tag;
  logic block_valid;
  logic block_ready;
  logic block_command;
  logic [11:0] block_tag;
  logic [127:0] block_data;

  // west bus into lane 1, east bus into lane 2
  logic west_disp_valid;
  logic west_disp_command;
  logic west_disp_bank;
  logic [5:0] west_disp_slot;
  logic [1:0] west_disp_mask;
  logic [127:0] west_disp_data;
  logic east_disp_valid;
  logic east_disp_command;
  logic east_disp_bank;
  logic [5:0] east_disp_slot;
  logic [1:0] east_disp_mask;
  logic [127:0] east_disp_data;

  // results at the inner lanes' edges
  logic lane1_res_valid;
  logic [31:0] lane1_res_data;
  logic lane1_res_done;
  logic lane1_res_credit;
  logic lane1_fwd_res_valid;
  logic [31:0] lane1_fwd_res_data;
  logic lane1_fwd_res_done;
  logic lane1_fwd_res_credit;
  logic lane2_res_valid;
  logic [31:0] lane2_res_data;
  logic lane2_res_done;
  logic lane2_res_credit;
  logic lane2_fwd_res_valid;
  logic [31:0] lane2_fwd_res_data;
  logic lane2_fwd_res_done;
  logic lane2_fwd_res_credit;

  rfc_request_side u_request_side (
    .clk                  (clk),
    .rst_n                (top_rst_n),
    .scan_en              (scan_en),
    .enable               (enable),
    .invalidate_pending   (invalidate_pending),
    .sweeping             (sweeping),
    .mc_valid             (mc_valid),
    .mc_ready             (mc_ready),
    .mc_data              (mc_data),
    .pred_valid           (pred_valid),
    .pred_ready           (pred_ready),
    .pred_data            (pred_data),
    .picture_base         (picture_base),
    .picture_stride       (picture_stride),
    .picture_width        (picture_width),
    .picture_height       (picture_height),
    .picture_sized        (picture_sized),
    .lookup_valid         (lookup_valid),
    .lookup_ready         (lookup_ready),
    .lookup_command       (lookup_command),
    .lookup_address       (lookup_address),
    .lookup_tag           (lookup_tag),
    .block_valid          (block_valid),
    .block_ready          (block_ready),
    .block_command        (block_command),
    .block_tag            (block_tag),
    .block_data           (block_data),
    .west_disp_valid      (west_disp_valid),
    .west_disp_command    (west_disp_command),
    .west_disp_bank       (west_disp_bank),
    .west_disp_slot       (west_disp_slot),
    .west_disp_mask       (west_disp_mask),
    .west_disp_data       (west_disp_data),
    .east_disp_valid      (east_disp_valid),
    .east_disp_command    (east_disp_command),
    .east_disp_bank       (east_disp_bank),
    .east_disp_slot       (east_disp_slot),
    .east_disp_mask       (east_disp_mask),
    .east_disp_data       (east_disp_data),
    .lane1_res_valid      (lane1_res_valid),
    .lane1_res_data       (lane1_res_data),
    .lane1_res_done       (lane1_res_done),
    .lane1_res_credit     (lane1_res_credit),
    .lane1_fwd_res_valid  (lane1_fwd_res_valid),
    .lane1_fwd_res_data   (lane1_fwd_res_data),
    .lane1_fwd_res_done   (lane1_fwd_res_done),
    .lane1_fwd_res_credit (lane1_fwd_res_credit),
    .lane2_res_valid      (lane2_res_valid),
    .lane2_res_data       (lane2_res_data),
    .lane2_res_done       (lane2_res_done),
    .lane2_res_credit     (lane2_res_credit),
    .lane2_fwd_res_valid  (lane2_fwd_res_valid),
    .lane2_fwd_res_data   (lane2_fwd_res_data),
    .lane2_fwd_res_done   (lane2_fwd_res_done),
    .lane2_fwd_res_credit (lane2_fwd_res_credit),
    .request_taken        (request_taken),
    .request_error        (request_error),
    .wait_cycles          (wait_cycles),
    .wait_blocks          (wait_blocks),
    .sequencer_idle       (sequencer_idle),
    .front_idle           (front_idle)
  );

  rfc_block_cache u_block_cache (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .scan_en            (scan_en),
    .lookup_valid       (lookup_valid),
    .lookup_ready       (lookup_ready),
    .lookup_command     (lookup_command),
    .lookup_address     (lookup_address),
    .lookup_tag         (lookup_tag),
    .block_valid        (block_valid),
    .block_ready        (block_ready),
    .block_command      (block_command),
    .block_tag          (block_tag),
    .block_data         (block_data),
    .axi_araddr         (axi_araddr),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .invalidate_pending (invalidate_pending),
    .sequencer_idle     (sequencer_idle),
    .invalidate_done    (invalidate_done),
    .sweeping           (sweeping),
    .cache_idle         (cache_idle),
    .hit                (hit),
    .miss               (miss),
    .axi_response_error (axi_response_error),
    .rlast_error        (rlast_error),
    .unexpected_beat    (unexpected_beat)
  );

  // Lanes, west to east

  // outer edges of lanes 1 and 2 to the inner edges of lanes 0 and 3
  logic lane0_disp_valid;
  logic lane0_disp_command;
  logic lane0_disp_bank;
  logic [5:0] lane0_disp_slot;
  logic [1:0] lane0_disp_mask;
  logic [127:0] lane0_disp_data;
  logic lane0_res_valid;
  logic [31:0] lane0_res_data;
  logic lane0_res_done;
  logic lane0_res_credit;
  logic lane3_disp_valid;
  logic lane3_disp_command;
  logic lane3_disp_bank;
  logic [5:0] lane3_disp_slot;
  logic [1:0] lane3_disp_mask;
  logic [127:0] lane3_disp_data;
  logic lane3_res_valid;
  logic [31:0] lane3_res_data;
  logic lane3_res_done;
  logic lane3_res_credit;
  logic [3:0] lane0_latency;
  logic [3:0] lane3_latency;

  // edges of lanes 0 and 3 that face no other lane, index 0 west, 1 east
  logic [1:0] unused_fwd_res_valid;
  logic [1:0][31:0] unused_fwd_res_data;
  logic [1:0] unused_fwd_res_done;
  logic [1:0][3:0] unused_fwd_res_latency;
  logic [1:0] unused_outer_disp_valid;
  logic [1:0] unused_outer_disp_command;
  logic [1:0] unused_outer_disp_bank;
  logic [1:0][5:0] unused_outer_disp_slot;
  logic [1:0][1:0] unused_outer_disp_mask;
  logic [1:0][127:0] unused_outer_disp_data;
  logic [1:0] unused_outer_res_credit;

  rfc_lane u_lane0 (
    .clk                (clk),
    .rst_n              (lane_rst_n[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[4 +: 3]),
    .scan_out           (scan_out[4 +: 3]),
    .disp_valid         (lane0_disp_valid),
    .disp_command       (lane0_disp_command),
    .disp_bank          (lane0_disp_bank),
    .disp_slot          (lane0_disp_slot),
    .disp_mask          (lane0_disp_mask),
    .disp_data          (lane0_disp_data),
    .res_valid          (lane0_res_valid),
    .res_data           (lane0_res_data),
    .res_done           (lane0_res_done),
    .res_credit         (lane0_res_credit),
    .res_latency        (lane0_latency),
    .fwd_res_valid      (unused_fwd_res_valid[0]),
    .fwd_res_data       (unused_fwd_res_data[0]),
    .fwd_res_done       (unused_fwd_res_done[0]),
    .fwd_res_credit     (1'b0),
    .fwd_res_latency    (unused_fwd_res_latency[0]),
    .outer_disp_valid   (unused_outer_disp_valid[0]),
    .outer_disp_command (unused_outer_disp_command[0]),
    .outer_disp_bank    (unused_outer_disp_bank[0]),
    .outer_disp_slot    (unused_outer_disp_slot[0]),
    .outer_disp_mask    (unused_outer_disp_mask[0]),
    .outer_disp_data    (unused_outer_disp_data[0]),
    .outer_res_credit   (unused_outer_res_credit[0]),
    .outer_res_valid    (1'b0),
    .outer_res_data     (32'd0),
    .outer_res_done     (1'b0),
    .outer_res_latency  (4'd0)
  );

  rfc_lane u_lane1 (
    .clk                (clk),
    .rst_n              (lane_rst_n[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7 +: 3]),
    .scan_out           (scan_out[7 +: 3]),
    .disp_valid         (west_disp_valid),
    .disp_command       (west_disp_command),
    .disp_bank          (west_disp_bank),
    .disp_slot          (west_disp_slot),
    .disp_mask          (west_disp_mask),
    .disp_data          (west_disp_data),
    .res_valid          (lane1_res_valid),
    .res_data           (lane1_res_data),
    .res_done           (lane1_res_done),
    .res_credit         (lane1_res_credit),
    .res_latency        (lane_latency[1]),
    .fwd_res_valid      (lane1_fwd_res_valid),
    .fwd_res_data       (lane1_fwd_res_data),
    .fwd_res_done       (lane1_fwd_res_done),
    .fwd_res_credit     (lane1_fwd_res_credit),
    .fwd_res_latency    (lane_latency[0]),
    .outer_disp_valid   (lane0_disp_valid),
    .outer_disp_command (lane0_disp_command),
    .outer_disp_bank    (lane0_disp_bank),
    .outer_disp_slot    (lane0_disp_slot),
    .outer_disp_mask    (lane0_disp_mask),
    .outer_disp_data    (lane0_disp_data),
    .outer_res_credit   (lane0_res_credit),
    .outer_res_valid    (lane0_res_valid),
    .outer_res_data     (lane0_res_data),
    .outer_res_done     (lane0_res_done),
    .outer_res_latency  (lane0_latency)
  );

  rfc_lane u_lane2 (
    .clk                (clk),
    .rst_n              (lane_rst_n[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[10 +: 3]),
    .scan_out           (scan_out[10 +: 3]),
    .disp_valid         (east_disp_valid),
    .disp_command       (east_disp_command),
    .disp_bank          (east_disp_bank),
    .disp_slot          (east_disp_slot),
    .disp_mask          (east_disp_mask),
    .disp_data          (east_disp_data),
    .res_valid          (lane2_res_valid),
    .res_data           (lane2_res_data),
    .res_done           (lane2_res_done),
    .res_credit         (lane2_res_credit),
    .res_latency        (lane_latency[2]),
    .fwd_res_valid      (lane2_fwd_res_valid),
    .fwd_res_data       (lane2_fwd_res_data),
    .fwd_res_done       (lane2_fwd_res_done),
    .fwd_res_credit     (lane2_fwd_res_credit),
    .fwd_res_latency    (lane_latency[3]),
    .outer_disp_valid   (lane3_disp_valid),
    .outer_disp_command (lane3_disp_command),
    .outer_disp_bank    (lane3_disp_bank),
    .outer_disp_slot    (lane3_disp_slot),
    .outer_disp_mask    (lane3_disp_mask),
    .outer_disp_data    (lane3_disp_data),
    .outer_res_credit   (lane3_res_credit),
    .outer_res_valid    (lane3_res_valid),
    .outer_res_data     (lane3_res_data),
    .outer_res_done     (lane3_res_done),
    .outer_res_latency  (lane3_latency)
  );

  rfc_lane u_lane3 (
    .clk                (clk),
    .rst_n              (lane_rst_n[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[13 +: 3]),
    .scan_out           (scan_out[13 +: 3]),
    .disp_valid         (lane3_disp_valid),
    .disp_command       (lane3_disp_command),
    .disp_bank          (lane3_disp_bank),
    .disp_slot          (lane3_disp_slot),
    .disp_mask          (lane3_disp_mask),
    .disp_data          (lane3_disp_data),
    .res_valid          (lane3_res_valid),
    .res_data           (lane3_res_data),
    .res_done           (lane3_res_done),
    .res_credit         (lane3_res_credit),
    .res_latency        (lane3_latency),
    .fwd_res_valid      (unused_fwd_res_valid[1]),
    .fwd_res_data       (unused_fwd_res_data[1]),
    .fwd_res_done       (unused_fwd_res_done[1]),
    .fwd_res_credit     (1'b0),
    .fwd_res_latency    (unused_fwd_res_latency[1]),
    .outer_disp_valid   (unused_outer_disp_valid[1]),
    .outer_disp_command (unused_outer_disp_command[1]),
    .outer_disp_bank    (unused_outer_disp_bank[1]),
    .outer_disp_slot    (unused_outer_disp_slot[1]),
    .outer_disp_mask    (unused_outer_disp_mask[1]),
    .outer_disp_data    (unused_outer_disp_data[1]),
    .outer_res_credit   (unused_outer_res_credit[1]),
    .outer_res_valid    (1'b0),
    .outer_res_data     (32'd0),
    .outer_res_done     (1'b0),
    .outer_res_latency  (4'd0)
  );

  // Top scan chains are stitched after placement
  logic [3:0] unused_scan_in;

  assign unused_scan_in = scan_in[3:0];
  assign scan_out[3:0] = 4'd0;

endmodule
