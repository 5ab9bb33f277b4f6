// Lane partition: unpacks and reconstructs blocks into its line buffer,
// resamples each prediction and returns its 32-bit share of every row.
// It also forwards the dispatch bus outward and the outer lane's results
// inward, one register stage each way.
module rfc_lane
  import rfc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out,

  // inner edge, dispatch in
  input  logic         disp_valid,
  input  logic         disp_command,
  input  logic         disp_bank,
  input  logic [5:0]   disp_slot,
  input  logic [1:0]   disp_mask,
  input  logic [127:0] disp_data,

  // inner edge, results and status out
  output logic         res_valid,
  output logic [31:0]  res_data,
  output logic         res_done,
  input  logic         res_credit,
  output logic [3:0]   res_latency,
  output logic         fwd_res_valid,
  output logic [31:0]  fwd_res_data,
  output logic         fwd_res_done,
  input  logic         fwd_res_credit,
  output logic [3:0]   fwd_res_latency,

  // outer edge
  output logic         outer_disp_valid,
  output logic         outer_disp_command,
  output logic         outer_disp_bank,
  output logic [5:0]   outer_disp_slot,
  output logic [1:0]   outer_disp_mask,
  output logic [127:0] outer_disp_data,
  output logic         outer_res_credit,
  input  logic         outer_res_valid,
  input  logic [31:0]  outer_res_data,
  input  logic         outer_res_done,
  input  logic [3:0]   outer_res_latency
);

  // Input register and feedthrough
  logic         block_valid;
  logic         command_valid;
  logic         beat_bank;
  logic [5:0]   beat_slot;
  logic [127:0] beat_data;
  logic         credit_return;

  rfc_lane_edge u_edge (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .disp_valid         (disp_valid),
    .disp_command       (disp_command),
    .disp_bank          (disp_bank),
    .disp_slot          (disp_slot),
    .disp_mask          (disp_mask),
    .disp_data          (disp_data),
    .block_valid        (block_valid),
    .command_valid      (command_valid),
    .beat_bank          (beat_bank),
    .beat_slot          (beat_slot),
    .beat_data          (beat_data),
    .outer_disp_valid   (outer_disp_valid),
    .outer_disp_command (outer_disp_command),
    .outer_disp_bank    (outer_disp_bank),
    .outer_disp_slot    (outer_disp_slot),
    .outer_disp_mask    (outer_disp_mask),
    .outer_disp_data    (outer_disp_data),
    .res_credit         (res_credit),
    .credit_return      (credit_return),
    .fwd_res_credit     (fwd_res_credit),
    .outer_res_credit   (outer_res_credit),
    .outer_res_valid    (outer_res_valid),
    .outer_res_data     (outer_res_data),
    .outer_res_done     (outer_res_done),
    .outer_res_latency  (outer_res_latency),
    .fwd_res_valid      (fwd_res_valid),
    .fwd_res_data       (fwd_res_data),
    .fwd_res_done       (fwd_res_done),
    .fwd_res_latency    (fwd_res_latency)
  );

  // Unpacker
  logic              row_valid;
  logic [1:0]        row_index;
  logic signed [9:0] row_residual [BLOCK_WIDTH];
  logic [7:0]        row_base;
  logic              row_bank;
  logic [5:0]        row_slot;

  rfc_unpacker u_unpacker (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .block_valid  (block_valid),
    .block_data   (beat_data),
    .block_bank   (beat_bank),
    .block_slot   (beat_slot),
    .row_valid    (row_valid),
    .row_index    (row_index),
    .row_residual (row_residual),
    .row_base     (row_base),
    .row_bank     (row_bank),
    .row_slot     (row_slot)
  );

  // Row reconstruction
  logic [1:0]  write_enable;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        last_write;

  rfc_row_reconstruct u_reconstruct (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .row_valid     (row_valid),
    .row_index     (row_index),
    .row_residual  (row_residual),
    .row_base      (row_base),
    .row_bank      (row_bank),
    .row_slot      (row_slot),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .last_write    (last_write)
  );

  rfc_latency_monitor u_latency (
    .clk         (clk),
    .rst_n       (rst_n),
    .block_start (block_valid),
    .block_end   (last_write),
    .latency     (res_latency)
  );

  // Line buffer
  logic [1:0]  read_enable;
  logic [5:0]  read_slot [2];
  logic [1:0]  read_row;
  logic [63:0] read_data [2];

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

  // Command queue. It keeps only the command bits that the resampler reads,
  // and since slot arithmetic is modulo 64, six bits of the first row and
  // seven of the first column are enough.
  localparam int COMMAND_BITS = 96;

  logic [COMMAND_BITS-1:0] command_word;
  logic [COMMAND_BITS-1:0] head;
  logic                    head_valid;
  logic                    pop;
  logic signed [16:0]      head_x0;
  logic signed [15:0]      head_y;
  logic [5:0]              head_step;
  logic [4:0]              head_rows;
  logic [11:0]             head_picture_width;
  logic [11:0]             head_picture_height;
  logic [5:0]              head_row_first;
  logic [6:0]              head_column_first;
  logic [2:0]              head_columns;
  logic [5:0]              head_slot_base [2];

  assign command_word = {
    beat_data[CMD_ODD_SLOT_LSB +: 6],
    beat_data[CMD_EVEN_SLOT_LSB +: 6],
    beat_data[CMD_COLUMNS_LSB +: 3],
    beat_data[CMD_COLUMN_FIRST_LSB +: 7],
    beat_data[CMD_ROW_FIRST_LSB +: 6],
    beat_data[CMD_PIC_HEIGHT_LSB +: 12],
    beat_data[CMD_PIC_WIDTH_LSB +: 12],
    beat_data[CMD_ROWS_LSB +: 5],
    beat_data[CMD_STEP_LSB +: 6],
    beat_data[CMD_Y_LSB +: 16],
    beat_data[CMD_X_LSB +: 17]
  };

  rfc_command_queue #(
    .WIDTH (COMMAND_BITS),
    .DEPTH (3)
  ) u_command_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .command_valid (command_valid),
    .command_word  (command_word),
    .head_valid    (head_valid),
    .head          (head),
    .pop           (pop)
  );

  assign {head_slot_base[1], head_slot_base[0], head_columns, head_column_first, head_row_first,
          head_picture_height, head_picture_width, head_rows, head_step, head_y, head_x0} = head;

  // Resampler
  rfc_resampler u_resampler (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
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

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
