// Top-level testbench of rfc_top
module rfc_tb;
  import rfc_model_pkg::*;
  import rfc_bench_pkg::*;
  import rfc_tests_pkg::*;

  rfc_bench_if bus ();

  // Clocks
  real clk_period = 6.666;

  initial begin
    bus.clk = 0;
    if (!$value$plusargs("period_ns=%f", clk_period) || clk_period <= 0.0) clk_period = 6.666;
    forever #(clk_period / 2.0 * 1ns) bus.clk = ~bus.clk;
  end

  initial begin
    bus.cfg_clk = 0;
    forever #10ns bus.cfg_clk = ~bus.cfg_clk;
  end

  // Inputs idle until the bench drives them
  initial begin
    bus.rst_n = 1;
    bus.cfg_rst_n = 1;
    bus.mc_valid = 0;
    bus.mc_data = '0;
    bus.pred_ready = 0;
    bus.cfg_req = 0;
    bus.cfg_write = 0;
    bus.cfg_addr = '0;
    bus.cfg_wdata = '0;
  end

  logic         axi_arready;
  logic [127:0] axi_rdata;
  logic [15:0]  scan_out;

  rfc_top dut (
    .clk         (bus.clk),
    .rst_n       (bus.rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out),
    .mc_valid    (bus.mc_valid),
    .mc_ready    (bus.mc_ready),
    .mc_data     (bus.mc_data),
    .pred_valid  (bus.pred_valid),
    .pred_ready  (bus.pred_ready),
    .pred_data   (bus.pred_data),
    .axi_araddr  (bus.axi_araddr),
    .axi_arvalid (bus.axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (bus.axi_rresp),
    .axi_rlast   (bus.axi_rlast),
    .axi_rvalid  (bus.axi_rvalid),
    .axi_rready  (bus.axi_rready),
    .cfg_clk     (bus.cfg_clk),
    .cfg_rst_n   (bus.cfg_rst_n),
    .cfg_req     (bus.cfg_req),
    .cfg_ack     (bus.cfg_ack),
    .cfg_write   (bus.cfg_write),
    .cfg_addr    (bus.cfg_addr),
    .cfg_wdata   (bus.cfg_wdata),
    .cfg_rdata   (bus.cfg_rdata)
  );

  rfc_axi_fabric u_fabric (
    .clk     (bus.clk),
    .rst_n   (bus.rst_n),
    .araddr  (bus.axi_araddr),
    .arvalid (bus.axi_arvalid),
    .arready (axi_arready),
    .rdata   (axi_rdata),
    .rresp   (bus.axi_rresp),
    .rlast   (bus.axi_rlast),
    .rvalid  (bus.axi_rvalid),
    .rready  (bus.axi_rready)
  );

  rfc_tests bench;

  initial begin
    fabric = new();
    bench = new(bus);
    bench.run();
  end

endmodule
