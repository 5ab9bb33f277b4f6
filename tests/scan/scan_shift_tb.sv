// Scan shift through every chain of a placed netlist (rfc_lane, or rfc_top with SCAN_TOP)
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 3;
`endif
  localparam real HALF_PERIOD_NS = 20.0;

  logic              clk = 1'b0;
  logic              cfg_clk = 1'b0;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DUT in shift mode, every functional input low
`ifdef SCAN_TOP
  rfc_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mc_valid    (1'b0),
    .mc_ready    (),
    .mc_data     (64'd0),
    .pred_valid  (),
    .pred_ready  (1'b0),
    .pred_data   (),
    .axi_araddr  (),
    .axi_arvalid (),
    .axi_arready (1'b0),
    .axi_rdata   (128'd0),
    .axi_rresp   (2'd0),
    .axi_rlast   (1'b0),
    .axi_rvalid  (1'b0),
    .axi_rready  (),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (1'b1),
    .cfg_req     (1'b0),
    .cfg_ack     (),
    .cfg_write   (1'b0),
    .cfg_addr    (8'd0),
    .cfg_wdata   (32'd0),
    .cfg_rdata   ()
  );
`else
  rfc_lane dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .disp_valid         (1'b0),
    .disp_command       (1'b0),
    .disp_bank          (1'b0),
    .disp_mask          (2'd0),
    .disp_slot          (6'd0),
    .disp_data          (128'd0),
    .outer_disp_valid   (),
    .outer_disp_command (),
    .outer_disp_bank    (),
    .outer_disp_mask    (),
    .outer_disp_slot    (),
    .outer_disp_data    (),
    .res_valid          (),
    .res_done           (),
    .res_data           (),
    .res_latency        (),
    .res_credit         (1'b0),
    .outer_res_valid    (1'b0),
    .outer_res_done     (1'b0),
    .outer_res_data     (32'd0),
    .outer_res_latency  (4'd0),
    .outer_res_credit   (),
    .fwd_res_valid      (),
    .fwd_res_done       (),
    .fwd_res_data       (),
    .fwd_res_latency    (),
    .fwd_res_credit     (1'b0)
  );
`endif

  // Test pin timing. The flow's own mode (constraints/*_func.sdc) gives paths from scan_en and
  // test_mode six clk periods, the tester's 40 ns cycle, from the clk edge before a change,
  // with the hold check at that edge. The bench plays the tester and is held to that: after
  // a change, the next rising clk edge comes at least 40 ns after the edge before the change
  // (or after the change itself, before the first edge), and no change falls on an edge.
  localparam real TEST_PIN_CYCLE_NS = 40.0;
`ifdef SCAN_TOP
  localparam int TEST_PIN_CHANGES = 4;  // both pins up, scan_en down and up round the capture
`else
  localparam int TEST_PIN_CHANGES = 3;
`endif
  realtime     last_rise = 0.0;
  bit          rise_seen = 1'b0;
  realtime     launch = 0.0;
  bit          pending = 1'b0;
  int unsigned pin_changes = 0;
  int unsigned pin_faults = 0;

  always @(posedge clk) begin
    if (pending && $realtime - launch < TEST_PIN_CYCLE_NS - 0.001) begin
      pin_faults++;
      $display("scan: test pin change launched at %0.3f ns meets a clk edge at %0.3f ns, %0.3f ns later (at least %0.1f)",
               launch, $realtime, $realtime - launch, TEST_PIN_CYCLE_NS);
    end
    pending = 1'b0;
    last_rise = $realtime;
    rise_seen = 1'b1;
  end

  task automatic note_pin_change(string pin);
    pin_changes++;
    if (rise_seen && $realtime == last_rise) begin
      pin_faults++;
      $display("scan: %s changes at %0.3f ns, on a clk edge", pin, $realtime);
    end
    if (!pending) launch = rise_seen ? last_rise : $realtime;
    pending = 1'b1;
  endtask

  always @(scan_en) note_pin_change("scan_en");
  always @(test_mode) note_pin_change("test_mode");

  int unsigned length [CHAINS];
  int unsigned window = 64;
  int unsigned seed = 1;
  int unsigned longest = 0;
  int unsigned errors [CHAINS];
  int unsigned checked [CHAINS];
  int unsigned failed = 0;
  int unsigned lead_ns = 40;
  bit          sent [CHAINS][$];

  initial begin
    bit bit_value;

    // chain lengths from the runner
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] == 0) begin
        $fatal(1, "scan: no length given for chain %0d (+length%0d=N)", chain, chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    // time from the change into shift mode to the first clk edge (less than 40 breaks the test pins' timing)
    void'($value$plusargs("test_pin_lead=%d", lead_ns));
    if (lead_ns < HALF_PERIOD_NS) $fatal(1, "scan: +test_pin_lead=%0d is under %0.0f", lead_ns, HALF_PERIOD_NS);

    // into shift mode (test_mode bypasses the reset synchronisers)
    #1;
    scan_en = 1'b1;
`ifdef SCAN_TOP
    test_mode = 1'b1;
`endif
    #(lead_ns - HALF_PERIOD_NS);

    // After shift n the last flop of a chain of length L holds the bit that went in
    // before shift n - L + 1, so scan_out must replay the sent bits from shift L on.
    for (int unsigned shift = 1; shift <= longest + window; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_value = 1'($urandom);
        sent[chain].push_back(bit_value);
        scan_in[chain] = bit_value;
      end

      #(HALF_PERIOD_NS);
      clk = 1'b1;
      cfg_clk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      cfg_clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift < length[chain] || shift >= length[chain] + window) continue;
        checked[chain]++;
        if (scan_out[chain] !== sent[chain][shift - length[chain]]) begin
          if (errors[chain] < 4) begin
            $display("scan: chain %0d, shift %0d: scan_out %b, expected %b (bit %0d)", chain, shift,
                     scan_out[chain], sent[chain][shift - length[chain]], shift - length[chain]);
          end
          errors[chain]++;
        end
      end
    end

    // one capture cycle, scan_en low, between shifts on the 40 ns cycle; nothing is compared
    #(HALF_PERIOD_NS / 2);
    scan_en = 1'b0;
    #(HALF_PERIOD_NS / 2);
    clk = 1'b1;
    cfg_clk = 1'b1;
    #(HALF_PERIOD_NS);
    clk = 1'b0;
    cfg_clk = 1'b0;
    #(HALF_PERIOD_NS / 2);
    scan_en = 1'b1;
    #(HALF_PERIOD_NS / 2);
    clk = 1'b1;
    cfg_clk = 1'b1;
    #(HALF_PERIOD_NS);
    clk = 1'b0;
    cfg_clk = 1'b0;

    // per-chain results
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] != window) errors[chain]++;
      $display("scan: chain %2d  length %5d  checked %3d  mismatches %3d  %s", chain, length[chain],
               checked[chain], errors[chain], errors[chain] ? "FAIL" : "ok");
      if (errors[chain]) failed++;
    end
    $display("scan: test pins changed %0d times (%0d expected), faults %0d", pin_changes, TEST_PIN_CHANGES,
             pin_faults);
    $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed || pin_faults || pin_changes != TEST_PIN_CHANGES) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
