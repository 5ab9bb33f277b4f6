diff -ruN a/rtl/top/rfc_register_file.sv b/rtl/top/rfc_register_file.sv
--- a/rtl/top/rfc_register_file.sv
+++ b/rtl/top/rfc_register_file.sv
@@ -1,7 +1,8 @@
 // Register file in clk. It serves an access from the register port once the
 // synchronised request is high, and only after it has seen that request low
 // since its own reset, so an access acknowledged before a core reset is never
-// performed twice. Event counters and error bits follow the units' pulses.
+// performed twice. Event counters and error bits follow the units' pulses,
+// and with CONTROL.stop_on_error set a bad read beat also clears enable.
 module rfc_register_file (
   input  logic               clk,
   input  logic               rst_n,
@@ -61,6 +62,7 @@
   logic [3:0] picture;
   logic [3:0] error;
   logic write_control;
+  logic stop_on_error;
   logic write_error;
   logic [4:0] clear_count;
   logic [15:0] write_base;
@@ -133,15 +135,23 @@
     end
   end
 
-  // Control
+  // Control. A bad beat's pulse wins over a CONTROL write in the same cycle
+  // when stop_on_error was already set, so that a write cannot reopen intake
+  // past the beat.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       enable <= 1'b0;
+      stop_on_error <= 1'b0;
       invalidate_pending <= 1'b0;
     end else begin
-      if (write_control) begin
+      if (stop_on_error && (axi_response_error || rlast_error)) begin
+        enable <= 1'b0;
+      end else if (write_control) begin
         enable <= hold_wdata[0];
       end
+      if (write_control) begin
+        stop_on_error <= hold_wdata[2];
+      end
       if (write_control && hold_wdata[1]) begin
         invalidate_pending <= 1'b1;
       end else if (invalidate_done) begin
@@ -227,7 +237,7 @@
       endcase
     end else begin
       case (hold_addr)
-        ADDR_CONTROL: read_value = {30'd0, invalidate_pending, enable};
+        ADDR_CONTROL: read_value = {29'd0, stop_on_error, invalidate_pending, enable};
         ADDR_STATUS: read_value = {30'd0, !(front_idle && cache_idle), sweeping};
         ADDR_ERROR: read_value = {28'd0, error};
         ADDR_REQUEST_COUNT: read_value = request_count;
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -52,6 +52,23 @@
 Every run ends with the counter check described below. Runs take about
 0.1 to 0.8 s each in Verilator, under 5 s together.
 
+The bench sees the R channel at the pins. Each beat with ``axi_rresp`` not
+OKAY or ``axi_rlast`` low goes through the model's ``CONTROL``, and when it
+clears ``enable`` no request may be taken after the third ``clk`` edge from
+the beat's edge until the bench writes ``CONTROL`` again.
+
+The two writes that meet a bad beat are steered from the pins. The write is
+raised at a ``cfg_clk`` edge, the core side sees its request at the first
+``clk`` edge after two more ``cfg_clk`` edges and strobes the write two
+edges later, so the fabric puts a held read's beat on the pins at that first
+edge and the read master's pulse comes in the strobe's cycle. The bench
+checks that the beat is taken at the second edge after the planned time.
+The first write, 5 over ``CONTROL`` 0, must leave ``enable`` as written,
+and ``mc_ready`` must rise exactly at the fourth edge after the beat, which
+only a strobe in the pulse's cycle gives. The second, 3 over ``CONTROL`` 5
+with the same steering, must end with ``enable`` 0 and ``stop_on_error`` 0
+and start an invalidate.
+
 ================================ ===============================================
 plusargs                         what it does
 ================================ ===============================================
@@ -83,10 +100,22 @@
                                  no read outstanding. Checks each ``ERROR`` bit
                                  after its fault, that writing 1 clears only
                                  that bit, and that the data are used as
-                                 received.
+                                 received. With ``CONTROL.stop_on_error`` clear
+                                 the faults leave ``enable`` at 1; with it set
+                                 the beat with no read outstanding does too.
+                                 Then, with the bit set, one beat with an error
+                                 response and one with ``axi_rlast`` low, each
+                                 among requests whose reads are held: requests
+                                 offered back to back from the edge after the
+                                 beat must be taken at edges 1, 2 and 3 after
+                                 it and no later, every row of every request
+                                 taken is checked, ``CONTROL`` reads 4, and
+                                 intake resumes once ``enable`` is written.
+                                 Last, two ``CONTROL`` writes whose strobe meets
+                                 a bad beat's pulse (below).
 ``+test=invalid +seed=5``        register map first (table read-back with bits
                                  3:0 zero, unlisted addresses read 0 and ignore
-                                 writes), then each kind of invalid request
+                                 writes, ``CONTROL`` bits 31:3 read 0), then each kind of invalid request
                                  among valid ones. Checks that they give no row,
                                  set ``ERROR.request`` and are not counted.
 ``+test=core_reset +seed=6``     four core resets in mid-traffic with reads
@@ -98,9 +127,11 @@
                                  the reset and land. A request is offered from
                                  the first cycle after it and a stray beat
                                  arrives during the sweep
-                                 (``ERROR.unexpected_beat``). A register read
-                                 starts in the first ``cfg_clk`` cycle after the
-                                 second (``STATUS.sweeping`` must be 1). A read
+                                 (``ERROR.unexpected_beat``). The second comes
+                                 with ``CONTROL.stop_on_error`` set, and a
+                                 ``CONTROL`` read that starts in the first
+                                 ``cfg_clk`` cycle after it must return 0, then
+                                 ``STATUS.sweeping`` must read 1. A read
                                  is pending across the third (raised just before
                                  it) and the fourth (performed, not
                                  acknowledged), and both must return 0.
@@ -111,7 +142,8 @@
                                  reset just before its ``cfg_ack`` would rise
                                  must, a held request is served after the reset,
                                  and the access started in the first cycle after
-                                 it returns its own data.
+                                 it returns its own data. ``CONTROL`` reads 5
+                                 (``stop_on_error`` and ``enable``) after each.
 ``+test=invalidate +seed=8``     invalidate with requests in flight, a cached
                                  footprint that hits and then misses after an
                                  invalidate, a picture buffer rewritten and then
diff -ruN a/tb/rfc_axi_fabric.sv b/tb/rfc_axi_fabric.sv
--- a/tb/rfc_axi_fabric.sv
+++ b/tb/rfc_axi_fabric.sv
@@ -35,6 +35,18 @@
     rlast = 0;
   end
 
+  // One beat of a read with the fault given as its ERROR bit: SLVERR, or axi_rlast low
+  task automatic send_fault(read_t read, bit [31:0] fault);
+    beat_is_stray = 0;
+    beat_address = read.address;
+    rdata <= model.dram_read(read.address);
+    rresp <= fault == ERROR_RESPONSE ? 2'd2 : 2'd0;
+    rlast <= fault != ERROR_RLAST;
+    rvalid <= 1;
+    if (fault == ERROR_RESPONSE) fabric.response_errors_sent++;
+    if (fault == ERROR_RLAST) fabric.rlast_errors_sent++;
+  endtask
+
   // The knobs and records live in fabric, an object of the bench package
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -92,6 +104,21 @@
           rresp <= 2'd0;
           rlast <= 1;
           rvalid <= 1;
+        end else if (fabric.steered_fault != 0 && $realtime > fabric.steered_after) begin
+          // The steered beat goes out at the first edge after its time, even with the data held
+          if (pending.size() == 0) begin
+            fail("no read waits for the steered beat");
+          end else begin
+            read_t read;
+            read = pending.pop_front();
+            send_fault(read, fabric.steered_fault);
+          end
+          fabric.steered_fault = 0;
+        end else if (pending.size() > 0 && pending[0].due <= cycle && !fabric.hold_data && fabric.next_fault != 0) begin
+          read_t read;
+          read = pending.pop_front();
+          send_fault(read, fabric.next_fault);
+          fabric.next_fault = 0;
         end else if (pending.size() > 0 && pending[0].due <= cycle && !fabric.hold_data &&
                      fabric.random.chance(fabric.r_valid_percent)) begin
           read_t read;
diff -ruN a/tb/rfc_bench_if.sv b/tb/rfc_bench_if.sv
--- a/tb/rfc_bench_if.sv
+++ b/tb/rfc_bench_if.sv
@@ -14,6 +14,9 @@
 
   logic [31:0]  axi_araddr;
   logic         axi_arvalid;
+  logic         axi_rvalid;
+  logic [1:0]   axi_rresp;
+  logic         axi_rlast;
   logic         axi_rready;
 
   logic         cfg_req;
diff -ruN a/tb/rfc_bench_pkg.sv b/tb/rfc_bench_pkg.sv
--- a/tb/rfc_bench_pkg.sv
+++ b/tb/rfc_bench_pkg.sv
@@ -83,6 +83,9 @@
     int rlast_error_percent = 0;
     bit hold_data = 0;
     bit stray_request = 0;
+    bit [31:0] next_fault = 0;
+    bit [31:0] steered_fault = 0;
+    realtime steered_after = 0;
     random_source random;
 
     int reads = 0;
@@ -201,6 +204,19 @@
     int last_x = 0;
     int last_y = 0;
 
+    // CONTROL.stop_on_error: the bit each enable writes, the bad beat that closed intake, the requests taken
+    // after it and those offered from the edge after it
+    bit stop_on_error_wanted = 0;
+    bit intake_stopped = 0;
+    bit stop_reported = 0;
+    longint stop_beat_cycle = 0;
+    longint bad_beat_cycle = -1;
+    realtime bad_beat_time = 0;
+    longint take_cycles [$];
+    bit [63:0] burst_words [$];
+    bit steered = 0;
+    bit [31:0] steered_data = '0;
+
     // Register host
     int cfg_timeout = 400;
     bit cfg_in_use = 0;
@@ -364,6 +380,34 @@
       end
     endfunction
 
+    // Bad beats at the pins: CONTROL follows the model, and once one has cleared enable no request may be taken
+    // after edge STOP_LAST_INTAKE_EDGE from it
+    function void watch_bad_beats(bit taken);
+      bit enable_before;
+      if (intake_stopped && !stop_reported && cycle > stop_beat_cycle + STOP_LAST_INTAKE_EDGE &&
+          (taken || vif.mc_ready === 1'b1)) begin
+        stop_reported = 1;
+        fail($sformatf("stop_on_error: intake still open %0d edges after the bad beat of edge %0d (mc_ready %b, taken %b)",
+                       cycle - stop_beat_cycle, stop_beat_cycle, vif.mc_ready, taken));
+      end
+      if (taken && intake_stopped) take_cycles.push_back(cycle);
+      if (!vif.rst_n || vif.axi_rvalid !== 1'b1 || vif.axi_rready !== 1'b1) return;
+      if (vif.axi_rresp === 2'd0 && vif.axi_rlast === 1'b1) return;
+      bad_beat_cycle = cycle;
+      bad_beat_time = $realtime;
+      enable_before = model.control_enable;
+      model.control_cycle(steered, steered_data, 1);
+      steered = 0;
+      if (enable_before && !model.control_enable) begin
+        intake_stopped = 1;
+        stop_reported = 0;
+        stop_beat_cycle = cycle;
+        take_cycles.delete();
+        foreach (burst_words[n]) pending_words.push_back(burst_words[n]);
+        burst_words.delete();
+      end
+    endfunction
+
     // A random request over the active pictures: inside, edges, far outside, near the last one
     function int position(int low, int high);
       return clip(request_random.range(low, high), -32768, 32767);
@@ -464,6 +508,7 @@
         taken = vif.rst_n && vif.mc_valid && vif.mc_ready === 1'b1;
         if (taken) take_request(vif.mc_data);
         check_outputs();
+        watch_bad_beats(taken);
         if (vif.rst_n && reset_acted) check_row();
         else pred_hold = 0;
         drive_requests(taken);
@@ -592,9 +637,12 @@
       fail("cfg_ack came before every planned reset");
     endtask
 
+    // A CONTROL write may reopen intake from when it starts, and the model takes it once it is acknowledged
     task write(bit [7:0] address, bit [31:0] data);
       bit [31:0] unused;
+      if (address == CONTROL) intake_stopped = 0;
       access(1, address, data, unused);
+      if (address == CONTROL) model.control_cycle(1, data, 0);
     endtask
 
     task read(bit [7:0] address, output bit [31:0] data);
@@ -620,8 +668,15 @@
     endtask
 
     task enable();
+      bit [31:0] value;
       enable_requested = 1;
-      write(CONTROL, 32'h1);
+      value = 32'h1;
+      value[CONTROL_STOP_ON_ERROR] = stop_on_error_wanted;
+      write(CONTROL, value);
+    endtask
+
+    task expect_control(string what);
+      expect_register(CONTROL, model.control_value(), 32'h7, {"stop_on_error: CONTROL ", what});
     endtask
 
     task clear_counters();
@@ -691,6 +746,10 @@
       abort = 1;
       expected.delete();
       model.clear_table();
+      model.control_reset();
+      intake_stopped = 0;
+      steered = 0;
+      burst_words.delete();
       enable_requested = 0;
       requests_taken = 0;
       invalid_taken = 0;
diff -ruN a/tb/rfc_model_pkg.sv b/tb/rfc_model_pkg.sv
--- a/tb/rfc_model_pkg.sv
+++ b/tb/rfc_model_pkg.sv
@@ -23,6 +23,15 @@
 
   localparam int PICTURES = 16;
 
+  // CONTROL bits
+  localparam int CONTROL_ENABLE = 0;
+  localparam int CONTROL_INVALIDATE = 1;
+  localparam int CONTROL_STOP_ON_ERROR = 2;
+
+  // A bad read beat taken at the AXI pins at clk edge n, with stop_on_error set, leaves mc_ready high until
+  // edge n + STOP_LAST_INTAKE_EDGE, the last edge at which a request is taken
+  localparam int STOP_LAST_INTAKE_EDGE = 3;
+
   // Request fields
   typedef struct {
     bit [63:0] word;
@@ -105,6 +114,31 @@
     bit [127:0] dram [bit [27:0]];
     bit [255:0] decoded [bit [27:0]];
 
+    // CONTROL as the register file holds it
+    bit control_enable = 0;
+    bit control_stop_on_error = 0;
+
+    function void control_reset();
+      control_enable = 0;
+      control_stop_on_error = 0;
+    endfunction
+
+    // One clk cycle of CONTROL with the write strobe and a bad beat's pulse as they meet in it. The pulse wins
+    // when stop_on_error was set before the cycle.
+    function void control_cycle(bit write, bit [31:0] data, bit bad_beat);
+      if (control_stop_on_error && bad_beat) control_enable = 0;
+      else if (write) control_enable = data[CONTROL_ENABLE];
+      if (write) control_stop_on_error = data[CONTROL_STOP_ON_ERROR];
+    endfunction
+
+    function bit [31:0] control_value();
+      bit [31:0] value;
+      value = '0;
+      value[CONTROL_ENABLE] = control_enable;
+      value[CONTROL_STOP_ON_ERROR] = control_stop_on_error;
+      return value;
+    endfunction
+
     // Table
     function void clear_table();
       for (int p = 0; p < PICTURES; p++) begin
diff -ruN a/tb/rfc_tb.sv b/tb/rfc_tb.sv
--- a/tb/rfc_tb.sv
+++ b/tb/rfc_tb.sv
@@ -35,9 +35,6 @@
 
   logic         axi_arready;
   logic [127:0] axi_rdata;
-  logic [1:0]   axi_rresp;
-  logic         axi_rlast;
-  logic         axi_rvalid;
   logic [15:0]  scan_out;
 
   rfc_top dut (
@@ -57,9 +54,9 @@
     .axi_arvalid (bus.axi_arvalid),
     .axi_arready (axi_arready),
     .axi_rdata   (axi_rdata),
-    .axi_rresp   (axi_rresp),
-    .axi_rlast   (axi_rlast),
-    .axi_rvalid  (axi_rvalid),
+    .axi_rresp   (bus.axi_rresp),
+    .axi_rlast   (bus.axi_rlast),
+    .axi_rvalid  (bus.axi_rvalid),
     .axi_rready  (bus.axi_rready),
     .cfg_clk     (bus.cfg_clk),
     .cfg_rst_n   (bus.cfg_rst_n),
@@ -78,9 +75,9 @@
     .arvalid (bus.axi_arvalid),
     .arready (axi_arready),
     .rdata   (axi_rdata),
-    .rresp   (axi_rresp),
-    .rlast   (axi_rlast),
-    .rvalid  (axi_rvalid),
+    .rresp   (bus.axi_rresp),
+    .rlast   (bus.axi_rlast),
+    .rvalid  (bus.axi_rvalid),
     .rready  (bus.axi_rready)
   );
 
diff -ruN a/tb/rfc_tests_pkg.sv b/tb/rfc_tests_pkg.sv
--- a/tb/rfc_tests_pkg.sv
+++ b/tb/rfc_tests_pkg.sv
@@ -202,12 +202,14 @@
       wait_rows(4000);
       expect_register(ERROR, 0, 32'hF, "ERROR before any fault");
 
+      // With stop_on_error clear, faults leave intake open
       fabric.response_error_percent = 25;
       traffic(20, 20);
       wait_rows(5000);
       fabric.response_error_percent = 0;
       if (fabric.response_errors_sent == 0) fail("the fabric sent no error response");
       expect_register(ERROR, ERROR_RESPONSE, 32'hF, "ERROR after error responses");
+      expect_control("after error responses, stop_on_error clear");
       write(ERROR, ERROR_REQUEST | ERROR_RLAST | ERROR_UNEXPECTED);
       expect_register(ERROR, ERROR_RESPONSE, 32'hF, "ERROR after clearing other bits");
       write(ERROR, ERROR_RESPONSE);
@@ -219,6 +221,7 @@
       fabric.rlast_error_percent = 0;
       if (fabric.rlast_errors_sent == 0) fail("the fabric sent no beat with rlast low");
       expect_register(ERROR, ERROR_RLAST, 32'hF, "ERROR after rlast low");
+      expect_control("after rlast low, stop_on_error clear");
       write(ERROR, ERROR_RESPONSE);
       expect_register(ERROR, ERROR_RLAST, 32'hF, "ERROR after clearing axi_response");
       write(ERROR, ERROR_RLAST);
@@ -231,20 +234,170 @@
       fabric.response_error_percent = 0;
       fabric.rlast_error_percent = 0;
       expect_register(ERROR, ERROR_RESPONSE | ERROR_RLAST, 32'hF, "ERROR after both faults");
+      expect_control("after both faults, stop_on_error clear");
       write(ERROR, 32'hF);
       expect_register(ERROR, 0, 32'hF, "ERROR after clearing all");
 
-      // A beat while idle
+      // A beat while idle, which stop_on_error does not count as a fault
+      stop_on_error_wanted = 1;
+      enable();
       fabric.stray_request = 1;
       for (int n = 0; n < 200 && fabric.stray_beats == 0; n++) @(posedge vif.clk);
       if (fabric.stray_beats == 0) fail("the beat with no read outstanding was never taken");
       expect_register(ERROR, ERROR_UNEXPECTED, 32'hF, "ERROR after a beat with no read outstanding");
+      expect_control("after a beat with no read outstanding");
       write(ERROR, ERROR_UNEXPECTED);
       traffic(10, 20);
       wait_rows(4000);
+
+      stop_at_bad_beat(ERROR_RESPONSE);
+      stop_at_bad_beat(ERROR_RLAST);
+      control_write_meets_bad_beat();
+      stop_on_error_wanted = 0;
+      enable();
+      traffic(10, 20);
+      wait_rows(4000);
       check_counters();
     endtask
 
+    // A request over a part of picture 4 that no other request reads, so that it misses
+    function bit [63:0] fresh_request(int width_code);
+      int x;
+      int y;
+      x = 128 * random.range(20, 280);
+      x += random.range(0, 15);
+      y = 64 * random.range(10, 180);
+      y += random.range(0, 15);
+      return make_request(x, y, width_code, 0, 4, 16);
+    endfunction
+
+    task hold_reads(int requests, int reads);
+      fabric.hold_data = 1;
+      for (int n = 0; n < requests; n++) begin
+        pending_words.push_back(fresh_request(1));
+        offers_queued++;
+      end
+      wait_offers(offers_queued, 2000);
+      for (int n = 0; n < 400 && fabric.outstanding < reads; n++) @(posedge vif.clk);
+      if (fabric.outstanding < reads) fail($sformatf("stop_on_error: %0d reads held, %0d wanted", fabric.outstanding, reads));
+      idle_cycles(40);
+    endtask
+
+    // With stop_on_error set, a bad beat among requests in flight. Requests offered back to back from the
+    // edge after it are taken up to edge STOP_LAST_INTAKE_EDGE and then wait for enable to be written.
+    task stop_at_bad_beat(bit [31:0] fault);
+      int ticket;
+      string edges;
+      stop_on_error_wanted = 1;
+      enable();
+      expect_control("with stop_on_error set");
+      gap_percent = 0;
+      hold_reads(2, 2);
+      for (int n = 0; n < STOP_LAST_INTAKE_EDGE + 2; n++) burst_words.push_back(fresh_request(0));
+      offers_queued += STOP_LAST_INTAKE_EDGE + 2;
+      ticket = offers_queued;
+      fabric.next_fault = fault;
+      fabric.hold_data = 0;
+      for (int n = 0; n < 400 && !intake_stopped; n++) @(posedge vif.clk);
+      if (!intake_stopped) begin
+        fail($sformatf("stop_on_error: no beat with fault %0h closed intake", fault));
+        return;
+      end
+      idle_cycles(200);
+      edges = "";
+      foreach (take_cycles[n]) edges = {edges, $sformatf(" %0d", take_cycles[n] - stop_beat_cycle)};
+      $display("stop_on_error: beat with fault %0h at edge %0d, requests taken at edges%s after it", fault,
+               stop_beat_cycle, edges);
+      if (take_cycles.size() != STOP_LAST_INTAKE_EDGE || take_cycles[$] != stop_beat_cycle + STOP_LAST_INTAKE_EDGE) begin
+        fail($sformatf("stop_on_error: requests taken at edges%s after the bad beat, expected one at each edge to %0d",
+                       edges, STOP_LAST_INTAKE_EDGE));
+      end
+      wait_rows(4000);
+      expect_control($sformatf("after a beat with fault %0h", fault));
+      expect_register(ERROR, fault, 32'hF, "ERROR after the beat that closed intake");
+      write(ERROR, fault);
+      enable();
+      wait_offers(ticket, 2000);
+      traffic(6, 20);
+      wait_rows(4000);
+    endtask
+
+    // A CONTROL write whose strobe meets a bad beat's pulse. The write is raised at a cfg_clk edge, the core side
+    // sees its request at the first clk edge after two more cfg_clk edges and strobes it two edges later. So
+    // the fabric puts the beat on the pins at that first edge, and the read master's pulse comes with the strobe.
+    task write_control_at_bad_beat(bit [31:0] data, bit [31:0] fault);
+      bit [31:0] unused;
+      bit done;
+      realtime planned;
+      while (cfg_in_use) @(posedge vif.cfg_clk);
+      cfg_in_use = 1;
+      intake_stopped = 0;
+      steered = 1;
+      steered_data = data;
+      raise(1, CONTROL, data);
+      planned = $realtime + 40ns;
+      fabric.steered_after = planned;
+      fabric.steered_fault = fault;
+      wait_ack(cfg_timeout, unused, done);
+      if (!done) fail($sformatf("no cfg_ack for the CONTROL write of %08h", data));
+      drop();
+      cfg_in_use = 0;
+      if (steered) begin
+        steered = 0;
+        fail("stop_on_error: the steered beat never came");
+      end else if (bad_beat_time - planned <= clk_period * 1ns || bad_beat_time - planned > 2.0 * clk_period * 1ns) begin
+        fail($sformatf("stop_on_error: steered beat taken at %0.3f ns, the second clk edge after %0.3f ns expected",
+                       bad_beat_time / 1ns, planned / 1ns));
+      end
+    endtask
+
+    task control_write_meets_bad_beat();
+      bit [31:0] value;
+      int reads;
+      stop_on_error_wanted = 0;
+      enable();
+      hold_reads(2, 3);
+      write(CONTROL, 0);
+      enable_requested = 0;
+      idle_cycles(20);
+
+      // stop_on_error 0 before a write that sets it: enable as written, so mc_ready rises at the edge after the
+      // one where the beat would have closed intake
+      enable_requested = 1;
+      ready_after_mark = -1;
+      write_control_at_bad_beat(32'h5, ERROR_RESPONSE);
+      idle_cycles(10);
+      if (ready_after_mark < 0) begin
+        fail("stop_on_error: mc_ready stayed low after a write of 5 in the cycle of a bad beat");
+      end else begin
+        $display("stop_on_error: CONTROL write of 5 with the beat of edge %0d, mc_ready high from edge %0d after it",
+                 bad_beat_cycle, ready_after_mark - bad_beat_cycle);
+        if (ready_after_mark != bad_beat_cycle + STOP_LAST_INTAKE_EDGE + 1) begin
+          fail($sformatf("stop_on_error: mc_ready rose %0d edges after the beat, not %0d: the write missed the beat's pulse",
+                         ready_after_mark - bad_beat_cycle, STOP_LAST_INTAKE_EDGE + 1));
+        end
+      end
+      expect_control("after a write setting it in the cycle of a bad beat");
+
+      // stop_on_error 1 before the write: the beat clears enable, the write still sets invalidate and clears
+      // stop_on_error
+      write_control_at_bad_beat(32'h3, ERROR_RLAST);
+      read(CONTROL, value);
+      if (value[2:0] != 3'b010) begin
+        fail($sformatf("stop_on_error: CONTROL %08h after a write of 3 in the cycle of a bad beat, 2 expected", value));
+      end
+      fabric.hold_data = 0;
+      reads = 0;
+      while (value[CONTROL_INVALIDATE] && reads < 200) begin
+        read(CONTROL, value);
+        reads++;
+      end
+      expect_control("after the invalidate written with the bad beat");
+      wait_rows(4000);
+      expect_register(ERROR, ERROR_RESPONSE | ERROR_RLAST, 32'hF, "ERROR after the steered beats");
+      write(ERROR, ERROR_RESPONSE | ERROR_RLAST);
+    endtask
+
     // Register map, then invalid requests among valid ones
     task test_invalid();
       bit [31:0] sizes [16];
@@ -271,7 +424,7 @@
         expect_register(size_register(p), sizes[p], 32'h0FFF_0FFF, "PICTURE_SIZE");
       end
       foreach (unlisted[a]) expect_register(unlisted[a], 0, 32'hFFFF_FFFF, "an unlisted address");
-      expect_register(CONTROL, 0, 32'h3, "CONTROL after reset");
+      expect_register(CONTROL, 0, 32'hFFFF_FFFF, "CONTROL after reset");
       expect_register(LANE_LATENCY, 0, 32'hFFFF, "LANE_LATENCY before any block");
       for (int p = 0; p < 16; p++) configure_picture(p, 0, 0, 0, 0);
 
@@ -281,7 +434,11 @@
       configure_picture(9, 32'h0070_0000, 32'h100, 0, 5);
       configure_picture(10, 32'h0070_0000, 32'h100, 5, 0);
       enable();
-      expect_register(CONTROL, 1, 32'h3, "CONTROL after enable");
+      expect_register(CONTROL, 1, 32'hFFFF_FFFF, "CONTROL after enable");
+      write(CONTROL, 32'hFFFF_FFF5);
+      expect_register(CONTROL, 32'h5, 32'hFFFF_FFFF, "CONTROL with stop_on_error and the unlisted bits written");
+      enable();
+      expect_control("after stop_on_error is written 0");
       traffic(8, 20);
       wait_rows(3000);
       expect_register(ERROR, 0, 32'hF, "ERROR before any invalid request");
@@ -386,7 +543,11 @@
       wait_rows(6000);
       check_counters();
 
-      // Register access in the first cfg_clk cycle after the reset
+      // With stop_on_error set, a CONTROL read in the first cfg_clk cycle after the reset, then STATUS
+      stop_on_error_wanted = 1;
+      enable();
+      expect_control("before a core reset");
+      stop_on_error_wanted = 0;
       void'(traffic_in_background(40, 10));
       wait_reads_outstanding(4);
       #2ns;
@@ -394,6 +555,8 @@
       repeat (12) @(posedge vif.clk);
       @(negedge vif.cfg_clk);
       release_core();
+      read(CONTROL, value);
+      if (value != 0) fail($sformatf("stop_on_error: CONTROL %08h in the first access after a core reset, 0 expected", value));
       read(STATUS, value);
       if (value[0] !== 1'b1) fail($sformatf("STATUS %08h right after a core reset, sweeping expected", value));
       reset_pictures();
@@ -453,6 +616,7 @@
       ready_percent = 90;
       mixed_pictures();
       active_pictures = '{0, 1, 3};
+      stop_on_error_wanted = 1;
       enable();
 
       // -1 stands for just before cfg_ack would rise
@@ -505,6 +669,7 @@
           end
           if (value != old_value && value != new_value) fail($sformatf("register reads %08h after the reset", value));
         end
+        expect_control($sformatf("after register-port reset %0d", k));
       end
       wait_offers(ticket, 20000);
       wait_rows(6000);
