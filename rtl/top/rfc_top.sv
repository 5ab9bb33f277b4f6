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

endmodule
