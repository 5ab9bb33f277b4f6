// Register port front end with its reset synchronisers, wired as in rfc_top
module rfc_port_split_slice (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        rst_n,
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        request,
  output logic        hold_write,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        core_ready
);

  logic port_rst_n;
  logic core_cfg_rst_n;
  logic crossing_rst_n;

  rfc_reset_sync u_port_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (1'b0),
    .sync_rst_n (port_rst_n)
  );

  rfc_reset_sync u_core_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .sync_rst_n (core_cfg_rst_n)
  );

  assign crossing_rst_n = port_rst_n & core_cfg_rst_n;

  rfc_register_port u_port (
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

endmodule
