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

endmodule
