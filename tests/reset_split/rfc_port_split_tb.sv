// Core resets against the register port, with every front-end flop free to take the value
// from before or after the reset at the edge that the reset meets
module rfc_port_split_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 6.060;
  localparam realtime CFG_PERIOD = 20.0;
  localparam realtime WINDOW = 0.4;
  localparam int ACCESSES = 600;
  localparam int HANG_CYCLES = 400;
  localparam int MIN_RESETS = 200;
  localparam int MIN_SPLIT_EDGES = 50;

  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  logic rst_n_late = 0;
  logic cfg_rst_n_late = 0;

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #3.3;
    forever #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;
  end

  // Host
  logic        cfg_req = 0;
  logic        cfg_write = 0;
  logic [7:0]  cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;

  // Front end a sees every input at once, front end b WINDOW later, so at an edge within WINDOW of a
  // change a flop of a takes the new value and the same flop of b the old one
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        request;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        core_ready;
  logic        acknowledge_late = 0;
  logic [31:0] read_data_late = 0;
  logic        core_ready_late = 0;
  logic        unused_ack;
  logic [31:0] unused_rdata;
  logic        unused_request;
  logic        unused_write;
  logic [7:0]  unused_addr;
  logic [31:0] unused_wdata;

  always @(rst_n) rst_n_late <= #(WINDOW) rst_n;
  always @(cfg_rst_n) cfg_rst_n_late <= #(WINDOW) cfg_rst_n;
  always @(acknowledge) acknowledge_late <= #(WINDOW) acknowledge;
  always @(read_data) read_data_late <= #(WINDOW) read_data;
  always @(core_ready) core_ready_late <= #(WINDOW) core_ready;

  rfc_port_split_slice a (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .rst_n       (rst_n),
    .cfg_req     (cfg_req),
    .cfg_ack     (cfg_ack),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .request     (request),
    .hold_write  (hold_write),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .acknowledge (acknowledge),
    .read_data   (read_data),
    .core_ready  (core_ready)
  );

  rfc_port_split_slice b (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n_late),
    .rst_n       (rst_n_late),
    .cfg_req     (cfg_req),
    .cfg_ack     (unused_ack),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (unused_rdata),
    .request     (unused_request),
    .hold_write  (unused_write),
    .hold_addr   (unused_addr),
    .hold_wdata  (unused_wdata),
    .acknowledge (acknowledge_late),
    .read_data   (read_data_late),
    .core_ready  (core_ready_late)
  );

  // Core side, with the core reset's synchroniser and pipeline as in rfc_top
  logic core_sync_rst_n;
  logic top_rst_n;

  rfc_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .sync_rst_n (core_sync_rst_n)
  );

  rfc_reset_pipeline u_top_reset_pipeline (
    .clk             (clk),
    .sync_rst_n      (core_sync_rst_n),
    .test_mode       (1'b0),
    .test_rst_n      (rst_n),
    .pipelined_rst_n (top_rst_n)
  );

  rfc_register_file u_core (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .request            (request),
    .hold_write         (hold_write),
    .hold_addr          (hold_addr),
    .hold_wdata         (hold_wdata),
    .acknowledge        (acknowledge),
    .read_data          (read_data),
    .core_ready         (core_ready),
    .enable             (),
    .invalidate_pending (),
    .invalidate_done    (1'b0),
    .sweeping           (1'b0),
    .front_idle         (1'b1),
    .cache_idle         (1'b1),
    .picture_base       (),
    .picture_stride     (),
    .picture_width      (),
    .picture_height     (),
    .picture_sized      (),
    .request_taken      (1'b0),
    .request_error      (1'b0),
    .hit                (1'b0),
    .miss               (1'b0),
    .axi_response_error (1'b0),
    .rlast_error        (1'b0),
    .unexpected_beat    (1'b0),
    .wait_cycles        (8'd0),
    .wait_blocks        (3'd0),
    .lane_latency       ('0)
  );

  // Split capture: after every cfg_clk edge each bit of each listed flop takes a's or b's value
  // at random, and both front ends go on from the mix. A flop that a holds in reset keeps it.
  int split_edges = 0;
  int differing;
  logic [63:0] mask;
  logic [63:0] mixed;

`define SPLIT(name, reset) \
  if (a.reset) begin \
    mask = {$urandom, $urandom}; \
    if (a.name !== b.name) differing++; \
    mixed = (64'(a.name) & mask) | (64'(b.name) & ~mask); \
    force a.name = type(a.name)'(mixed); \
    force b.name = type(b.name)'(mixed); \
    release a.name; \
    release b.name; \
  end
`define SPLIT_FREE(name) \
  mask = {$urandom, $urandom}; \
  if (a.name !== b.name) differing++; \
  mixed = (64'(a.name) & mask) | (64'(b.name) & ~mask); \
  force a.name = type(a.name)'(mixed); \
  force b.name = type(b.name)'(mixed); \
  release a.name; \
  release b.name;

  always @(posedge cfg_clk) begin
    #0.01;
    differing = 0;
`include "split_flops.svh"
    if (differing != 0) split_edges++;
  end

  // Checks
  int errors = 0;
  int resets = 0;
  bit pending = 0;
  int access_id = 0;
  bit [7:0] pending_addr;
  bit [31:0] pending_data;
  bit pending_write;
  int served_id = -1;
  bit [31:0] served_read;
  realtime served_time = 0;
  realtime reset_time = -1000;
  realtime release_time = 0;

  task automatic error(string text);
    errors++;
    $error("%0.3f ns: %s", $realtime, text);
  endtask

  // An access served by the core side must be the one that the host has pending
  always @(posedge clk) begin
    if (top_rst_n && u_core.serve) begin
      if (!pending) begin
        error($sformatf("core served %02h with no access pending", hold_addr));
      end else if (hold_write !== pending_write || hold_addr !== pending_addr ||
                   (pending_write && hold_wdata !== pending_data)) begin
        error($sformatf("core served %s of %02h (%08h), host has %s of %02h (%08h) pending",
                        hold_write ? "a write" : "a read", hold_addr, hold_wdata,
                        pending_write ? "a write" : "a read", pending_addr, pending_data));
      end
      served_id = access_id;
      served_read = u_core.read_value;
      served_time = $realtime;
    end
  end

  // cfg_ack rises only for an access served since the last core reset (or one that meets the
  // rising edge within WINDOW), with its read data, and falls only after cfg_req
  bit ack_last = 0;
  bit req_last = 0;
  realtime edge_last = 0;

  always @(posedge cfg_clk) begin
    if (cfg_rst_n) begin
      if (cfg_ack === 1'bx) error("cfg_ack is X");
      if (cfg_ack === 1'b1 && !ack_last) begin
        if (!req_last) error("cfg_ack rose without cfg_req");
        if (served_id != access_id) begin
          error($sformatf("cfg_ack rose for access %0d, which the core side never served", access_id));
        end else if (served_time < reset_time && edge_last - reset_time >= WINDOW) begin
          error($sformatf("cfg_ack rose for access %0d, served at %0.3f ns before the core reset of %0.3f ns",
                          access_id, served_time, reset_time));
        end
        if (!pending_write && cfg_rdata !== served_read) begin
          error($sformatf("cfg_rdata %08h, the core side read %08h", cfg_rdata, served_read));
        end
      end
      if (cfg_ack === 1'b0 && ack_last && req_last) error("cfg_ack fell while cfg_req was high");
    end
    ack_last = cfg_ack === 1'b1;
    req_last = cfg_req;
    edge_last = $realtime;
  end

  // Core resets: during every other access, one asserted a random number of cfg_clk cycles after
  // the access is raised, most of them within WINDOW of a cfg_clk edge
  realtime offset;
  event raised;

  initial begin
    forever begin
      @(raised);
      if ($urandom_range(0, 1) == 0) begin
        repeat ($urandom_range(0, 12)) @(posedge cfg_clk);
        if ($urandom_range(0, 3) != 0) begin
          offset = CFG_PERIOD - WINDOW * ($urandom_range(1, 99) / 100.0);
        end else begin
          offset = CFG_PERIOD * ($urandom_range(1, 99) / 100.0);
        end
        #(offset);
        rst_n = 0;
        reset_time = $realtime;
        resets++;
        #(CLK_PERIOD * $urandom_range(1, 40) + $urandom_range(0, 999) / 1000.0 * CLK_PERIOD);
        rst_n = 1;
        release_time = $realtime;
      end
    end
  end

  // Host: accesses one after another, each of which must complete
  int waited;

  initial begin
    #50 cfg_rst_n = 1;
    #40 rst_n = 1;
    repeat (10) @(posedge cfg_clk);
    for (int n = 0; n < ACCESSES; n++) begin
      @(posedge cfg_clk);
      access_id = n;
      pending_write = $urandom_range(0, 1);
      pending_addr = 8'h10 + 8'($urandom_range(0, 47));
      pending_data = $urandom;
      pending = 1;
      cfg_req <= 1;
      cfg_write <= pending_write;
      cfg_addr <= pending_addr;
      cfg_wdata <= pending_data;
      -> raised;
      waited = 0;
      while (cfg_ack !== 1'b1) begin
        @(posedge cfg_clk);
        waited = rst_n ? waited + 1 : 0;
        if (waited > HANG_CYCLES) begin
          error($sformatf("access %0d (%s of %02h) hangs: no cfg_ack %0d cfg_clk cycles after the last reset",
                          n, pending_write ? "write" : "read", pending_addr, HANG_CYCLES));
          $display("SPLIT FAIL (%0d errors, %0d core resets, %0d edges with a split)", errors, resets, split_edges);
          $finish;
        end
      end
      cfg_req <= 0;
      waited = 0;
      while (cfg_ack !== 1'b0) begin
        @(posedge cfg_clk);
        waited++;
        if (waited > HANG_CYCLES) begin
          error($sformatf("cfg_ack stayed high after cfg_req fell (access %0d)", n));
          break;
        end
      end
      pending = 0;
    end
    if (resets < MIN_RESETS) error($sformatf("only %0d core resets", resets));
    if (split_edges < MIN_SPLIT_EDGES) error($sformatf("only %0d edges with a split", split_edges));
    $display("%s (%0d errors, %0d accesses, %0d core resets, %0d edges with a split)",
             errors == 0 ? "SPLIT PASS" : "SPLIT FAIL", errors, ACCESSES, resets, split_edges);
    $finish;
  end

endmodule
