// Signals between the bench and rfc_top
interface rfc_bench_if;
  logic         clk;
  logic         cfg_clk;
  logic         rst_n;
  logic         cfg_rst_n;

  logic         mc_valid;
  logic         mc_ready;
  logic [63:0]  mc_data;
  logic         pred_valid;
  logic         pred_ready;
  logic [127:0] pred_data;

  logic [31:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_rvalid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rready;

  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [31:0]  cfg_rdata;
endinterface
