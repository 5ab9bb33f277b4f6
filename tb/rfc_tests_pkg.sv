// Runs of the top-level bench, chosen by +test=NAME
package rfc_tests_pkg;
  import rfc_model_pkg::*;
  import rfc_bench_pkg::*;

  class rfc_tests extends rfc_bench;
    bit reader_stop = 0;
    bit reader_running = 0;
    random_source reader_random;

    function new(virtual rfc_bench_if vif);
      super.new(vif);
    endfunction

    // Pictures shared by several runs
    task mixed_pictures();
      configure_picture(0, 32'h0010_0000, 32'h0000_0280, 40, 12);
      model.store_picture(0, 0, seed);
      configure_picture(1, 32'h0020_0000, 32'h0000_0400, 16, 16);
      model.store_picture(1, 2, seed + 1);
      configure_picture(2, 32'h0030_0000, 32'h0000_0010, 1, 1);
      model.store_picture(2, 3, seed + 2);
      configure_picture(3, 32'h0030_1000, 32'h0000_0030, 3, 2);
      model.store_picture(3, 1, seed + 3);
      configure_picture(4, 32'hFFFF_0000, 32'h0000_12C0, 300, 200);
      configure_picture(5, 32'h0040_0000, 32'h0000_0020, 2, 40);
      model.store_picture(5, 0, seed + 7);
      active_pictures = '{0, 1, 2, 3, 4, 5};
    endtask

    // Register reads alongside traffic
    task background_reader();
      bit [31:0] hits;
      bit [31:0] last_hits;
      bit [31:0] status;
      last_hits = 0;
      reader_running = 1;
      while (!reader_stop) begin
        read(HIT_COUNT, hits);
        if (hits < last_hits) fail($sformatf("HIT_COUNT went from %0d down to %0d", last_hits, hits));
        last_hits = hits;
        read(STATUS, status);
        repeat (reader_random.range(0, 20)) @(posedge vif.cfg_clk);
      end
      reader_running = 0;
    endtask

    task start_reader();
      reader_stop = 0;
      fork
        background_reader();
      join_none
    endtask

    task stop_reader();
      reader_stop = 1;
      while (reader_running) @(posedge vif.cfg_clk);
    endtask

    // Sustained 16x16 scale-1 requests over fresh blocks
    task test_workload();
      bit [31:0] wait_cycles;
      bit [31:0] wait_blocks;
      bit [31:0] latency;
      bit [31:0] misses;
      int latency_max;
      int x;
      int y;
      real ratio;
      real row_cycles;
      watchdog_cycles = 20000;
      fabric.latency_min = 12;
      fabric.latency_max = 24;
      ready_percent = 100;
      configure_picture(0, 32'h0100_0000, 32'h0000_0400, 32, 24);
      model.store_picture(0, 0, seed);
      active_pictures = '{0};
      enable();

      window_open = 1;
      for (int b = 0; b < 4; b++) begin
        for (int a = 0; a < 8; a++) begin
          x = 16 * (32 * a + random.range(1, 14));
          x += random.range(0, 15);
          y = 16 * (24 * b + random.range(1, 6));
          y += random.range(0, 15);
          pending_words.push_back(make_request(x, y, 2, 2, 0, 16));
          offers_queued++;
        end
      end
      wait_offers(offers_queued, 10000);
      wait_rows(4000);
      window_open = 0;
      check_counters();

      // Every block of the window missed once
      read(MISS_COUNT, misses);
      if (window_revisits != 0) fail($sformatf("workload revisits %0d blocks", window_revisits));
      if (window_exact ? misses != window_blocks : misses < window_blocks) begin
        fail($sformatf("MISS_COUNT %0d over the window, %0d distinct blocks", misses, window_blocks));
      end
      $display("window: %0d requests, %0d lookups, %0d distinct blocks, %0d misses", requests_taken,
               window_lookups, window_blocks, misses);

      read(LANE_WAIT_CYCLES, wait_cycles);
      read(LANE_WAIT_BLOCKS, wait_blocks);
      read(LANE_LATENCY, latency);
      latency_max = 0;
      for (int k = 0; k < 4; k++) begin
        if (latency[4 * k +: 4] == 0) fail($sformatf("lane %0d reports no latency after taking blocks", k));
        if (int'(latency[4 * k +: 4]) > latency_max) latency_max = int'(latency[4 * k +: 4]);
      end
      if (wait_blocks == 0) begin
        fail("LANE_WAIT_BLOCKS is 0 after the workload");
        ratio = 0.0;
      end else begin
        ratio = real'(wait_cycles) / real'(wait_blocks);
        if (ratio > 4.0) fail($sformatf("lane intake interval %0.3f cycles, over 4.0", ratio));
      end
      if (row_interval_sum == 0) begin
        fail("no scale-1 prediction was taken with pred_ready held high");
        row_cycles = 0.0;
      end else begin
        row_cycles = real'(row_cycle_sum) / real'(row_interval_sum);
        if (row_cycles > 1.0) fail($sformatf("scale-1 rows come every %0.3f cycles, not every cycle", row_cycles));
      end
      $display("FIGURE lane_block_cycles %0.3f", ratio);
      $display("FIGURE scale1_row_cycles %0.3f", row_cycles);
      $display("FIGURE lane_latency_cycles %0d", latency_max);
      $display("FIGURE request_cycles %0.1f", (last_row_time - power_start) / 1ns / clk_period / 32.0);
      $display("FIGURE power_start_ns %0.1f", power_start / 1ns);
      $display("FIGURE power_end_ns %0.1f", last_row_time / 1ns);
    endtask

    // Random requests over several pictures
    task test_mixed();
      watchdog_cycles = 60000;
      fabric.latency_min = 2;
      fabric.latency_max = 40;
      fabric.ar_ready_percent = 70;
      fabric.r_valid_percent = 80;
      ready_percent = 85;
      mixed_pictures();
      enable();
      start_reader();
      traffic(110, 30);
      stop_reader();
      wait_rows(8000);
      check_counters();
    endtask

    // Long pred_ready stalls, back-pressure everywhere, then reads at the outstanding limit
    task test_stalls();
      int x;
      int y;
      watchdog_cycles = 90000;
      fabric.latency_min = 1;
      fabric.latency_max = 60;
      fabric.ar_ready_percent = 30;
      fabric.r_valid_percent = 40;
      ready_percent = 60;
      stretch_low_min = 300;
      stretch_low_max = 1500;
      mixed_pictures();
      active_pictures = '{0, 1, 3, 5};
      enable();
      start_reader();
      traffic(50, 50);
      stop_reader();
      wait_rows(20000);

      fabric.latency_min = 150;
      fabric.latency_max = 200;
      fabric.ar_ready_percent = 100;
      fabric.r_valid_percent = 100;
      stretch_low_max = 0;
      ready_percent = 100;
      for (int n = 0; n < 6; n++) begin
        x = 16 * random.range(0, 2000);
        x += random.range(0, 15);
        y = 16 * random.range(0, 780);
        y += random.range(0, 15);
        pending_words.push_back(make_request(x, y, 2, 2, 4, 32));
        offers_queued++;
      end
      wait_offers(offers_queued, 10000);
      wait_rows(6000);
      $display("most reads outstanding at the fabric: %0d", fabric.max_outstanding);
      check_counters();
    endtask

    // Error responses, rlast low and a beat with no read outstanding
    task test_axi_errors();
      watchdog_cycles = 50000;
      fabric.latency_min = 2;
      fabric.latency_max = 20;
      ready_percent = 90;
      mixed_pictures();
      active_pictures = '{0, 1, 3, 4};
      enable();
      traffic(10, 20);
      wait_rows(4000);
      expect_register(ERROR, 0, 32'hF, "ERROR before any fault");

      // With stop_on_error clear, faults leave intake open
      fabric.response_error_percent = 25;
      traffic(20, 20);
      wait_rows(5000);
      fabric.response_error_percent = 0;
      if (fabric.response_errors_sent == 0) fail("the fabric sent no error response");
      expect_register(ERROR, ERROR_RESPONSE, 32'hF, "ERROR after error responses");
      expect_control("after error responses, stop_on_error clear");
      write(ERROR, ERROR_REQUEST | ERROR_RLAST | ERROR_UNEXPECTED);
      expect_register(ERROR, ERROR_RESPONSE, 32'hF, "ERROR after clearing other bits");
      write(ERROR, ERROR_RESPONSE);
      expect_register(ERROR, 0, 32'hF, "ERROR after clearing axi_response");

      fabric.rlast_error_percent = 25;
      traffic(20, 20);
      wait_rows(5000);
      fabric.rlast_error_percent = 0;
      if (fabric.rlast_errors_sent == 0) fail("the fabric sent no beat with rlast low");
      expect_register(ERROR, ERROR_RLAST, 32'hF, "ERROR after rlast low");
      expect_control("after rlast low, stop_on_error clear");
      write(ERROR, ERROR_RESPONSE);
      expect_register(ERROR, ERROR_RLAST, 32'hF, "ERROR after clearing axi_response");
      write(ERROR, ERROR_RLAST);
      expect_register(ERROR, 0, 32'hF, "ERROR after clearing rlast");

      fabric.response_error_percent = 15;
      fabric.rlast_error_percent = 15;
      traffic(15, 20);
      wait_rows(5000);
      fabric.response_error_percent = 0;
      fabric.rlast_error_percent = 0;
      expect_register(ERROR, ERROR_RESPONSE | ERROR_RLAST, 32'hF, "ERROR after both faults");
      expect_control("after both faults, stop_on_error clear");
      write(ERROR, 32'hF);
      expect_register(ERROR, 0, 32'hF, "ERROR after clearing all");

      // A beat while idle, which stop_on_error does not count as a fault
      stop_on_error_wanted = 1;
      enable();
      fabric.stray_request = 1;
      for (int n = 0; n < 200 && fabric.stray_beats == 0; n++) @(posedge vif.clk);
      if (fabric.stray_beats == 0) fail("the beat with no read outstanding was never taken");
      expect_register(ERROR, ERROR_UNEXPECTED, 32'hF, "ERROR after a beat with no read outstanding");
      expect_control("after a beat with no read outstanding");
      write(ERROR, ERROR_UNEXPECTED);
      traffic(10, 20);
      wait_rows(4000);

      stop_at_bad_beat(ERROR_RESPONSE);
      stop_at_bad_beat(ERROR_RLAST);
      control_write_meets_bad_beat();
      stop_on_error_wanted = 0;
      enable();
      traffic(10, 20);
      wait_rows(4000);
      check_counters();
    endtask

    // A request over a part of picture 4 that no other request reads, so that it misses
    function bit [63:0] fresh_request(int width_code);
      int x;
      int y;
      x = 128 * random.range(20, 280);
      x += random.range(0, 15);
      y = 64 * random.range(10, 180);
      y += random.range(0, 15);
      return make_request(x, y, width_code, 0, 4, 16);
    endfunction

    task hold_reads(int requests, int reads);
      fabric.hold_data = 1;
      for (int n = 0; n < requests; n++) begin
        pending_words.push_back(fresh_request(1));
        offers_queued++;
      end
      wait_offers(offers_queued, 2000);
      for (int n = 0; n < 400 && fabric.outstanding < reads; n++) @(posedge vif.clk);
      if (fabric.outstanding < reads) fail($sformatf("stop_on_error: %0d reads held, %0d wanted", fabric.outstanding, reads));
      idle_cycles(40);
    endtask

    // With stop_on_error set, a bad beat among requests in flight. Requests offered back to back from the
    // edge after it are taken up to edge STOP_LAST_INTAKE_EDGE and then wait for enable to be written.
    task stop_at_bad_beat(bit [31:0] fault);
      int ticket;
      string edges;
      stop_on_error_wanted = 1;
      enable();
      expect_control("with stop_on_error set");
      gap_percent = 0;
      hold_reads(2, 2);
      for (int n = 0; n < STOP_LAST_INTAKE_EDGE + 2; n++) burst_words.push_back(fresh_request(0));
      offers_queued += STOP_LAST_INTAKE_EDGE + 2;
      ticket = offers_queued;
      fabric.next_fault = fault;
      fabric.hold_data = 0;
      for (int n = 0; n < 400 && !intake_stopped; n++) @(posedge vif.clk);
      if (!intake_stopped) begin
        fail($sformatf("stop_on_error: no beat with fault %0h closed intake", fault));
        return;
      end
      idle_cycles(200);
      edges = "";
      foreach (take_cycles[n]) edges = {edges, $sformatf(" %0d", take_cycles[n] - stop_beat_cycle)};
      $display("stop_on_error: beat with fault %0h at edge %0d, requests taken at edges%s after it", fault,
               stop_beat_cycle, edges);
      if (take_cycles.size() != STOP_LAST_INTAKE_EDGE || take_cycles[$] != stop_beat_cycle + STOP_LAST_INTAKE_EDGE) begin
        fail($sformatf("stop_on_error: requests taken at edges%s after the bad beat, expected one at each edge to %0d",
                       edges, STOP_LAST_INTAKE_EDGE));
      end
      wait_rows(4000);
      expect_control($sformatf("after a beat with fault %0h", fault));
      expect_register(ERROR, fault, 32'hF, "ERROR after the beat that closed intake");
      write(ERROR, fault);
      enable();
      wait_offers(ticket, 2000);
      traffic(6, 20);
      wait_rows(4000);
    endtask

    // A CONTROL write whose strobe meets a bad beat's pulse. The write is raised at a cfg_clk edge, the core side
    // sees its request at the first clk edge after two more cfg_clk edges and strobes it two edges later. So
    // the fabric puts the beat on the pins at that first edge, and the read master's pulse comes with the strobe.
    task write_control_at_bad_beat(bit [31:0] data, bit [31:0] fault);
      bit [31:0] unused;
      bit done;
      realtime planned;
      while (cfg_in_use) @(posedge vif.cfg_clk);
      cfg_in_use = 1;
      intake_stopped = 0;
      steered = 1;
      steered_data = data;
      raise(1, CONTROL, data);
      planned = $realtime + 40ns;
      fabric.steered_after = planned;
      fabric.steered_fault = fault;
      wait_ack(cfg_timeout, unused, done);
      if (!done) fail($sformatf("no cfg_ack for the CONTROL write of %08h", data));
      drop();
      cfg_in_use = 0;
      if (steered) begin
        steered = 0;
        fail("stop_on_error: the steered beat never came");
      end else if (bad_beat_time - planned <= clk_period * 1ns || bad_beat_time - planned > 2.0 * clk_period * 1ns) begin
        fail($sformatf("stop_on_error: steered beat taken at %0.3f ns, the second clk edge after %0.3f ns expected",
                       bad_beat_time / 1ns, planned / 1ns));
      end
    endtask

    task control_write_meets_bad_beat();
      bit [31:0] value;
      int reads;
      stop_on_error_wanted = 0;
      enable();
      hold_reads(2, 3);
      write(CONTROL, 0);
      enable_requested = 0;
      idle_cycles(20);

      // stop_on_error 0 before a write that sets it: enable as written, so mc_ready rises at the edge after the
      // one where the beat would have closed intake
      enable_requested = 1;
      ready_after_mark = -1;
      write_control_at_bad_beat(32'h5, ERROR_RESPONSE);
      idle_cycles(10);
      if (ready_after_mark < 0) begin
        fail("stop_on_error: mc_ready stayed low after a write of 5 in the cycle of a bad beat");
      end else begin
        $display("stop_on_error: CONTROL write of 5 with the beat of edge %0d, mc_ready high from edge %0d after it",
                 bad_beat_cycle, ready_after_mark - bad_beat_cycle);
        if (ready_after_mark != bad_beat_cycle + STOP_LAST_INTAKE_EDGE + 1) begin
          fail($sformatf("stop_on_error: mc_ready rose %0d edges after the beat, not %0d: the write missed the beat's pulse",
                         ready_after_mark - bad_beat_cycle, STOP_LAST_INTAKE_EDGE + 1));
        end
      end
      expect_control("after a write setting it in the cycle of a bad beat");

      // stop_on_error 1 before the write: the beat clears enable, the write still sets invalidate and clears
      // stop_on_error
      write_control_at_bad_beat(32'h3, ERROR_RLAST);
      read(CONTROL, value);
      if (value[2:0] != 3'b010) begin
        fail($sformatf("stop_on_error: CONTROL %08h after a write of 3 in the cycle of a bad beat, 2 expected", value));
      end
      fabric.hold_data = 0;
      reads = 0;
      while (value[CONTROL_INVALIDATE] && reads < 200) begin
        read(CONTROL, value);
        reads++;
      end
      expect_control("after the invalidate written with the bad beat");
      wait_rows(4000);
      expect_register(ERROR, ERROR_RESPONSE | ERROR_RLAST, 32'hF, "ERROR after the steered beats");
      write(ERROR, ERROR_RESPONSE | ERROR_RLAST);
    endtask

    // Register map, then invalid requests among valid ones
    task test_invalid();
      bit [31:0] sizes [16];
      bit [7:0] unlisted [9];
      bit [63:0] pattern;
      bit [63:0] word;
      watchdog_cycles = 60000;
      ready_percent = 90;
      unlisted = '{8'h09, 8'h0A, 8'h0F, 8'h13, 8'h27, 8'h4F, 8'h50, 8'h80, 8'hFF};

      // Table entries read back with bits 3:0 of the addresses zero
      for (int p = 0; p < 16; p++) begin
        sizes[p] = random.next();
        write(base_register(p), 32'h1234_567F + 32'(p) * 32'h1111_1111);
        write(stride_register(p), 32'h0000_3A0F + 32'(p) * 32'h0101_0101);
        write(size_register(p), sizes[p]);
      end
      foreach (unlisted[a]) write(unlisted[a], 32'hFFFF_FFFF);
      for (int p = 0; p < 16; p++) begin
        expect_register(base_register(p), 32'h1234_567F + 32'(p) * 32'h1111_1111, ~32'hF, "PICTURE_BASE");
        expect_register(base_register(p), 0, 32'hF, "PICTURE_BASE bits 3:0");
        expect_register(stride_register(p), 32'h0000_3A0F + 32'(p) * 32'h0101_0101, ~32'hF, "PICTURE_STRIDE");
        expect_register(stride_register(p), 0, 32'hF, "PICTURE_STRIDE bits 3:0");
        expect_register(size_register(p), sizes[p], 32'h0FFF_0FFF, "PICTURE_SIZE");
      end
      foreach (unlisted[a]) expect_register(unlisted[a], 0, 32'hFFFF_FFFF, "an unlisted address");
      expect_register(CONTROL, 0, 32'hFFFF_FFFF, "CONTROL after reset");
      expect_register(LANE_LATENCY, 0, 32'hFFFF, "LANE_LATENCY before any block");
      for (int p = 0; p < 16; p++) configure_picture(p, 0, 0, 0, 0);

      // Each kind of invalid request
      mixed_pictures();
      active_pictures = '{0, 1, 3};
      configure_picture(9, 32'h0070_0000, 32'h100, 0, 5);
      configure_picture(10, 32'h0070_0000, 32'h100, 5, 0);
      enable();
      expect_register(CONTROL, 1, 32'hFFFF_FFFF, "CONTROL after enable");
      write(CONTROL, 32'hFFFF_FFF5);
      expect_register(CONTROL, 32'h5, 32'hFFFF_FFFF, "CONTROL with stop_on_error and the unlisted bits written");
      enable();
      expect_control("after stop_on_error is written 0");
      traffic(8, 20);
      wait_rows(3000);
      expect_register(ERROR, 0, 32'hF, "ERROR before any invalid request");
      pattern = make_request(16 * 20 + 5, 16 * 9 + 3, 1, 1, 0, 20);
      for (int n = 0; n < 12; n++) begin
        word = pattern;
        case (n)
          0: word[33:32] = 2'd3;
          1: word[35:34] = 2'd3;
          2: word[45:40] = 6'd15;
          3: word[45:40] = 6'd33;
          4: word[45:40] = 6'd0;
          5: word[45:40] = 6'd63;
          6: word[46] = 1'b1;
          7: word[55] = 1'b1;
          8: word[63] = 1'b1;
          9: word[39:36] = 4'd9;
          10: word[39:36] = 4'd10;
          default: word[39:36] = 4'd14;
        endcase
        send(word);
        if (n % 3 == 2) send(pattern ^ 64'(n));
        traffic(2, 30);
      end
      wait_rows(6000);
      if (invalid_taken != 12) fail($sformatf("%0d invalid requests taken, 12 sent", invalid_taken));
      check_counters();
      write(ERROR, ERROR_REQUEST);
      error_expected = 0;
      expect_register(ERROR, 0, 32'hF, "ERROR after clearing request");

      // Counters clear on a write of any value
      clear_counters();
      for (int a = int'(REQUEST_COUNT); a <= int'(LANE_WAIT_BLOCKS); a++) begin
        expect_register(8'(a), 0, 32'hFFFF_FFFF, "a counter after a write");
      end
      traffic(6, 0);
      wait_rows(3000);
      check_counters();
    endtask

    // Core reset in mid-traffic, with accesses pending across it and in the first cycle after it
    task reset_pictures();
      configure_picture(0, 32'h0400_0000, 32'h0000_0200, 24, 12);
      configure_picture(1, 32'h0500_0000, 32'h0000_0100, 16, 10);
    endtask

    task wait_reads_outstanding(int count);
      for (int n = 0; n < 4000 && (fabric.outstanding < count || rows_checked == 0); n++) @(posedge vif.clk);
      if (fabric.outstanding < count) fail($sformatf("never %0d reads outstanding before the reset", count));
    endtask

    task stray_beat_after(int cycles);
      fork
        begin
          repeat (cycles) @(posedge vif.clk);
          fabric.stray_request = 1;
        end
      join_none
    endtask

    task test_core_reset();
      bit [31:0] value;
      bit done;
      int ticket;
      watchdog_cycles = 60000;
      fabric.latency_min = 30;
      fabric.latency_max = 80;
      ready_percent = 70;
      reset_pictures();
      model.store_picture(0, 0, seed);
      model.store_picture(1, 2, seed + 1);
      enable();

      // Write performed just before the reset and not yet acknowledged; a request offered from the first
      // cycle after the reset
      active_pictures = '{0};
      void'(traffic_in_background(40, 10));
      wait_reads_outstanding(6);
      raise_before_ack(1, base_register(9), 32'h7654_3210);
      core_reset_assert();
      repeat (15) @(posedge vif.clk);
      core_reset_release();
      offer_now(make_request(16 * 30 + 7, 16 * 11 + 9, 2, 1, 1, 16));
      ticket = offers_queued;
      stray_beat_after(24);
      wait_ack(600, value, done);
      if (!done) fail("the write pending across the core reset never completed");
      drop();
      reset_pictures();
      expect_register(base_register(9), 32'h7654_3210, 32'hFFFF_FFFF, "write pending across the core reset");
      enable();
      wait_offers(ticket, 2000);
      for (int n = 0; n < 2000 && fabric.stray_beats == 0; n++) @(posedge vif.clk);
      if (fabric.stray_beats == 0) fail("the late beat was never taken");
      error_expected |= ERROR_UNEXPECTED;
      expect_register(ERROR, ERROR_UNEXPECTED, 32'hF, "ERROR after a late beat in the sweep");
      write(ERROR, ERROR_UNEXPECTED);
      error_expected = 0;
      active_pictures = '{0, 1};
      traffic(12, 10);
      wait_rows(6000);
      check_counters();

      // With stop_on_error set, a CONTROL read in the first cfg_clk cycle after the reset, then STATUS
      stop_on_error_wanted = 1;
      enable();
      expect_control("before a core reset");
      stop_on_error_wanted = 0;
      void'(traffic_in_background(40, 10));
      wait_reads_outstanding(4);
      #2ns;
      core_reset_assert();
      repeat (12) @(posedge vif.clk);
      @(negedge vif.cfg_clk);
      release_core();
      read(CONTROL, value);
      if (value != 0) fail($sformatf("stop_on_error: CONTROL %08h in the first access after a core reset, 0 expected", value));
      read(STATUS, value);
      if (value[0] !== 1'b1) fail($sformatf("STATUS %08h right after a core reset, sweeping expected", value));
      reset_pictures();
      enable();
      active_pictures = '{1, 0};
      traffic(10, 10);
      wait_rows(6000);
      check_counters();

      // Reads pending across a reset return the value after it, whether raised just before the reset or
      // performed and not yet acknowledged
      for (int pass = 0; pass < 2; pass++) begin
        void'(traffic_in_background(40, 10));
        wait_reads_outstanding(4);
        if (pass == 0) begin
          raise(0, base_register(0), 0);
          #10ns;
        end else begin
          raise_before_ack(0, base_register(0), 0);
        end
        core_reset_assert();
        repeat (10) @(posedge vif.clk);
        core_reset_release();
        stray_beat_after(20);
        wait_ack(600, value, done);
        if (!done) begin
          fail("the read pending across the core reset never completed");
        end else if (value != 0) begin
          fail($sformatf("read %s across the core reset returned %08h, not 0", pass == 0 ? "raised" : "performed",
                         value));
        end
        drop();
        reset_pictures();
        enable();
        for (int n = 0; n < 2000 && fabric.stray_beats == 0; n++) @(posedge vif.clk);
        if (fabric.stray_beats == 0) fail("the late beat was never taken");
        error_expected |= ERROR_UNEXPECTED;
        active_pictures = '{1};
        traffic(10, 10);
        wait_rows(6000);
        check_counters();
      end
    endtask

    // Register-port reset in the middle of accesses, with the core busy
    task test_cfg_reset();
      bit [31:0] value;
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] other_value;
      bit done;
      int ticket;
      int delays [8];
      bit writes [8];
      bit holds [8];
      watchdog_cycles = 60000;
      ready_percent = 90;
      mixed_pictures();
      active_pictures = '{0, 1, 3};
      stop_on_error_wanted = 1;
      enable();

      // -1 stands for just before cfg_ack would rise
      delays = '{0, 0, 0, 0, 2, -1, 2, -1};
      writes = '{1, 1, 0, 0, 1, 1, 0, 0};
      holds = '{0, 1, 0, 1, 0, 0, 1, 0};
      ticket = traffic_in_background(60, 40);
      for (int k = 0; k < 8; k++) begin
        old_value = 32'h1000_0000 + 32'(k << 8);
        new_value = 32'h2000_0000 + 32'(k << 8);
        other_value = 32'h3000_0000 + 32'(k << 8);
        write(base_register(12), old_value);
        write(base_register(13), other_value);
        if (delays[k] < 0) begin
          raise_before_ack(writes[k], base_register(12), new_value);
        end else begin
          raise(writes[k], base_register(12), new_value);
          repeat (delays[k]) @(posedge vif.cfg_clk);
          #3ns;
        end
        vif.cfg_rst_n = 0;
        if (!holds[k]) vif.cfg_req = 0;
        repeat (3) begin
          @(posedge vif.cfg_clk);
          if (vif.cfg_ack !== 1'b0) fail("cfg_ack high in register-port reset");
        end
        @(negedge vif.cfg_clk);
        vif.cfg_rst_n = 1;
        if (holds[k]) begin
          wait_ack(200, value, done);
          if (!done) fail($sformatf("access %0d held over the register-port reset never completed", k));
          drop();
          if (!writes[k] && value != old_value) begin
            fail($sformatf("read held over the register-port reset returned %08h, not %08h", value, old_value));
          end
          if (writes[k]) expect_register(base_register(12), new_value, '1, "write held over the register-port reset");
        end else begin
          read(base_register(13), value);
          if (value != other_value) begin
            fail($sformatf("first read after register-port reset %0d returned %08h, not %08h", k, value,
                           other_value));
          end
          read(base_register(12), value);
          if (!writes[k] && value != old_value) fail($sformatf("register changed by a read (%08h)", value));
          if (writes[k] && delays[k] == 0 && value != old_value) begin
            fail($sformatf("write aborted by the register-port reset landed (%08h)", value));
          end
          if (writes[k] && delays[k] < 0 && value != new_value) begin
            fail($sformatf("write seen by the core side before the register-port reset was lost (%08h)", value));
          end
          if (value != old_value && value != new_value) fail($sformatf("register reads %08h after the reset", value));
        end
        expect_control($sformatf("after register-port reset %0d", k));
      end
      wait_offers(ticket, 20000);
      wait_rows(6000);
      check_counters();
    endtask

    // Invalidate: in flight, after rewriting a buffer, after moving a table entry
    task poll_invalidate(output longint last_one_cycle);
      bit [31:0] value;
      longint start;
      int reads;
      last_one_cycle = 0;
      reads = 0;
      value = 32'h2;
      while (value[1] && reads < 200) begin
        start = cycle;
        read(CONTROL, value);
        reads++;
        if (value[1]) last_one_cycle = start;
      end
      if (reads == 1) fail($sformatf("CONTROL read %08h straight after 3 was written", value));
      if (value[1]) fail("the invalidate never ended");
      if (value[0] !== 1'b1) fail($sformatf("CONTROL read %08h after an invalidate, enable lost", value));
    endtask

    task invalidate();
      longint last_one_cycle;
      write(CONTROL, 32'h3);
      poll_invalidate(last_one_cycle);
    endtask

    function bit no_set_overflow(bit [63:0] word);
      bit [27:0] blocks [$];
      int per_set [bit [7:0]];
      void'(model.request_blocks(unpack_request(word), blocks));
      foreach (blocks[b]) begin
        if (per_set.exists(block_set(blocks[b]))) per_set[block_set(blocks[b])]++;
        else per_set[block_set(blocks[b])] = 1;
      end
      foreach (per_set[s]) if (per_set[s] > 2) return 0;
      return 1;
    endfunction

    task test_invalidate();
      bit [63:0] word;
      bit [27:0] blocks [$];
      longint ack_cycle;
      longint last_one_cycle;
      int reads_before;
      int ticket;
      watchdog_cycles = 60000;
      ready_percent = 90;
      configure_picture(0, 32'h0200_0000, 32'h0000_0200, 12, 8);
      model.store_picture(0, 0, seed);
      active_pictures = '{0};
      enable();
      traffic(20, 20);
      wait_rows(4000);

      // Requests in flight keep the old contents
      ticket = traffic_in_background(10, 0);
      idle_cycles(60);
      invalidate();
      wait_offers(ticket, 6000);
      wait_rows(6000);

      // A cached footprint hits, and misses again after an invalidate
      word = make_request(16 * 40 + 3, 16 * 10 + 9, 1, 1, 0, 16);
      send(word);
      wait_rows(2000);
      reads_before = fabric.reads;
      send(word);
      wait_rows(2000);
      if (no_set_overflow(word) && fabric.reads != reads_before) begin
        fail($sformatf("a cached footprint read %0d blocks again", fabric.reads - reads_before));
      end
      invalidate();
      reads_before = fabric.reads;
      send(word);
      wait_rows(2000);
      void'(model.request_blocks(unpack_request(word), blocks));
      if (no_set_overflow(word) && fabric.reads - reads_before != blocks.size()) begin
        fail($sformatf("after an invalidate a footprint of %0d blocks read %0d", blocks.size(),
                       fabric.reads - reads_before));
      end

      // Rewritten buffer, with a request offered through the invalidate
      model.store_picture(0, 2, seed + 3);
      write(CONTROL, 32'h3);
      ack_cycle = cycle;
      ready_after_mark = -1;
      pending_words.push_back(word);
      offers_queued++;
      ticket = offers_queued;
      poll_invalidate(last_one_cycle);
      wait_offers(ticket, 2000);
      if (ready_after_mark >= 0 && ready_after_mark <= last_one_cycle) begin
        fail($sformatf("mc_ready rose in cycle %0d, CONTROL.invalidate still read 1 in cycle %0d", ready_after_mark,
                       last_one_cycle));
      end
      if (ready_after_mark >= 0 && ready_after_mark - ack_cycle < 240) begin
        fail($sformatf("mc_ready rose %0d cycles after the invalidate, within the sweep",
                       ready_after_mark - ack_cycle));
      end
      traffic(15, 20);
      wait_rows(6000);

      // Table entry moved to another buffer
      configure_picture(0, 32'h0300_0000, 32'h0000_0200, 12, 8);
      model.store_picture(0, 1, seed + 5);
      invalidate();
      traffic(15, 20);
      wait_rows(6000);
      check_counters();
    endtask

    // Hits queued between misses of one set; a fill must wait for the hit before it
    function bit [63:0] one_block_request(int picture);
      int x;
      int y;
      x = random.range(-60, 200);
      y = random.range(-60, 120);
      return make_request(x, y, 0, 0, picture, 16);
    endfunction

    task expect_reads(int start, bit [27:0] addresses [$], string what);
      if (fabric.read_log.size() - start != addresses.size()) begin
        fail($sformatf("%s: %0d reads on AR, expected %0d", what, fabric.read_log.size() - start, addresses.size()));
        return;
      end
      foreach (addresses[n]) begin
        if (fabric.read_log[start + n] != addresses[n]) begin
          fail($sformatf("%s: read %0d is block %07h, expected %07h", what, n, fabric.read_log[start + n],
                         addresses[n]));
        end
      end
    endtask

    function bit [27:0] block_of(int picture);
      return 28'(model.table_base[picture] >> 4);
    endfunction

    task test_ordering();
      bit [27:0] block [4];
      bit [27:0] addresses [$];
      int start;
      int beats;
      int first_hit;
      int second_hit;
      int victim;
      int survivor;
      watchdog_cycles = 30000;
      ready_percent = 100;
      fabric.latency_min = 4;
      fabric.latency_max = 8;

      // Per pass, pictures of one block each: A in another set, B, C and D in one set
      for (int pass = 0; pass < 2; pass++) begin
        block[1] = pass == 0 ? 28'h000_1234 : 28'h000_4567;
        block[0] = block[1] + 28'h000_0001;
        block[2] = block[1] + 28'h002_0000;
        block[3] = block[1] + 28'h001_0000;
        for (int n = 0; n < 4; n++) begin
          configure_picture(4 * pass + n, {block[n], 4'd0}, 32'h10, 1, 1);
          model.store_picture(4 * pass + n, 3, seed + 10 * pass + n);
        end
        if (block_set(block[1]) != block_set(block[2]) || block_set(block[1]) != block_set(block[3]) ||
            block_set(block[0]) == block_set(block[1])) begin
          fail("ordering blocks are not in the sets intended");
        end
      end
      enable();

      for (int pass = 0; pass < 2; pass++) begin
        // B into way 0, D into way 1
        start = fabric.read_log.size();
        send(one_block_request(4 * pass + 1));
        wait_rows(1000);
        send(one_block_request(4 * pass + 3));
        wait_rows(1000);
        addresses = '{block_of(4 * pass + 1), block_of(4 * pass + 3)};
        expect_reads(start, addresses, "filling the set");

        // Miss A, hits on both ways, then miss C evicting the least recent of them
        first_hit = pass == 0 ? 4 * pass + 1 : 4 * pass + 3;
        second_hit = pass == 0 ? 4 * pass + 3 : 4 * pass + 1;
        victim = first_hit;
        survivor = second_hit;
        ready_force_low = 1;
        fabric.hold_data = 1;
        start = fabric.read_log.size();
        beats = fabric.beats;
        send(one_block_request(4 * pass));
        send(one_block_request(first_hit));
        send(one_block_request(second_hit));
        send(one_block_request(4 * pass + 2));
        for (int n = 0; n < 500 && fabric.read_log.size() - start < 2; n++) @(posedge vif.clk);
        addresses = '{block_of(4 * pass), block_of(4 * pass + 2)};
        expect_reads(start, addresses, "misses of the pattern");
        idle_cycles(30);
        expect_register(STATUS, 32'h2, 32'h3, "STATUS with rows held");
        fabric.hold_data = 0;
        for (int n = 0; n < 200 && fabric.beats - beats < 2; n++) @(posedge vif.clk);
        if (fabric.beats - beats != 2) begin
          fail($sformatf("%0d beats returned, 2 expected", fabric.beats - beats));
        end else if (fabric.beat_addresses[beats] != addresses[0] ||
                     fabric.beat_addresses[beats + 1] != addresses[1]) begin
          fail("beats of A and C returned out of order");
        end else if (fabric.beat_cycles[beats + 1] != fabric.beat_cycles[beats] + 1) begin
          fail($sformatf("beats of A and C taken in cycles %0d and %0d, not back to back",
                         fabric.beat_cycles[beats], fabric.beat_cycles[beats + 1]));
        end
        idle_cycles(100);
        ready_force_low = 0;
        wait_rows(2000);
        expect_reads(start, addresses, "after the pattern");

        // The survivor hits, the victim misses
        start = fabric.read_log.size();
        send(one_block_request(survivor));
        wait_rows(1000);
        send(one_block_request(victim));
        wait_rows(1000);
        addresses = '{block_of(victim)};
        expect_reads(start, addresses, "survivor then victim");
      end
      check_counters();
    endtask

    // Lane 0's even bank alone, alternating with both west lanes
    task test_slot_sharing();
      bit [63:0] word;
      side_t sides [2];
      int ix;
      int x;
      int y;
      int height_code;
      watchdog_cycles = 40000;
      ready_percent = 95;
      configure_picture(0, 32'h0600_0000, 32'h0000_0100, 16, 12);
      model.store_picture(0, 1, seed);
      enable();
      for (int n = 0; n < 40; n++) begin
        if (n % 2 == 0) begin
          ix = 16 * random.range(0, 7);
          ix += random.range(1, 2);
          x = 16 * ix + random.range(0, 15);
          y = 16 * random.range(-2, 30);
          y += random.range(0, 15);
          word = make_request(x, y, 0, 2, 0, 16);
          model.footprint(unpack_request(word), sides);
          if (sides[1].used || sides[0].columns != 1 || sides[0].column_first % 2 != 0) begin
            fail($sformatf("request %016h is not confined to an even block column", word));
          end
        end else begin
          x = 16 * random.range(-4, 130);
          x += random.range(0, 15);
          y = 16 * random.range(-4, 44);
          y += random.range(0, 15);
          height_code = random.range(0, 2);
          word = make_request(x, y, 1, height_code, 0, random.range(16, 32));
        end
        pending_words.push_back(word);
        offers_queued++;
      end
      wait_offers(offers_queued, 20000);
      wait_rows(8000);
      check_counters();
    endtask

    // Requests piled up behind a stalled output, slot rings under pressure, sustained rates
    task wait_intake_stall(int quiet, int limit);
      int last_done;
      int still;
      last_done = offers_done;
      still = 0;
      for (int n = 0; n < limit && offers_done < offers_queued && still < quiet; n++) begin
        @(posedge vif.clk);
        if (offers_done != last_done) begin
          last_done = offers_done;
          still = 0;
        end else begin
          still++;
        end
      end
    endtask

    function bit [63:0] inside_request(int width_code, int height_code, int step);
      int x;
      int y;
      x = 16 * random.range(8, 400);
      x += random.range(0, 15);
      y = 16 * random.range(4, 80);
      y += random.range(0, 15);
      return make_request(x, y, width_code, height_code, 0, step);
    endfunction

    // Identical requests back to back over cached blocks: one request per 4 cycles of each block of the
    // busiest lane
    task check_rate(bit [63:0] word, string name);
      request_t request;
      int busiest;
      int first;
      real period;
      request = unpack_request(word);
      busiest = 0;
      for (int k = 0; k < request.width / 4; k++) begin
        if (model.lane_blocks(request, k) > busiest) busiest = model.lane_blocks(request, k);
      end
      send(word);
      wait_rows(3000);
      first = first_row_cycles.size();
      for (int n = 0; n < 10; n++) begin
        pending_words.push_back(word);
        offers_queued++;
      end
      wait_offers(offers_queued, 6000);
      wait_rows(6000);
      if (first_row_cycles.size() - first != 10) begin
        fail($sformatf("%s: %0d first rows seen, 10 expected", name, first_row_cycles.size() - first));
        return;
      end
      period = real'(first_row_cycles[first + 9] - first_row_cycles[first + 3]) / 6.0;
      $display("FIGURE %s_request_cycles %0.2f", name, period);
      $display("FIGURE %s_busiest_lane_blocks %0d", name, busiest);
      if (period > 4.0 * real'(busiest)) begin
        fail($sformatf("%s %s: one request every %0.2f cycles, the busiest lane's %0d blocks allow %0d", name,
                       describe(request), period, busiest, 4 * busiest));
      end
    endtask

    task test_backlog();
      bit [63:0] word;
      int ix;
      watchdog_cycles = 80000;
      fabric.latency_min = 4;
      fabric.latency_max = 16;
      ready_percent = 100;
      configure_picture(0, 32'h0700_0000, 32'h0000_0400, 64, 32);
      model.store_picture(0, 1, seed);
      active_pictures = '{0};
      enable();

      // Commands queue up in the lanes while pred_ready is low: 4-wide, 8-wide, then 16-wide requests
      for (int width_code = 0; width_code < 3; width_code++) begin
        ready_force_low = 1;
        for (int n = 0; n < 14; n++) begin
          pending_words.push_back(inside_request(width_code, random.range(0, 1), random.chance(70) ? 16 : 24));
          offers_queued++;
        end
        wait_intake_stall(400, 6000);
        $display("%0d requests of width code %0d taken with pred_ready low", offers_done - (offers_queued - 14),
                 width_code);
        idle_cycles(200);
        ready_force_low = 0;
        wait_offers(offers_queued, 6000);
        wait_rows(6000);
      end

      // Large requests below scale 1 fill the slot rings while pred_ready stalls for long stretches
      stretch_low_min = 100;
      stretch_low_max = 700;
      for (int n = 0; n < 30; n++) begin
        ix = 8 * random.range(2, 40) + random.range(0, 7);
        word = make_request(16 * ix + random.range(0, 15), 16 * random.range(4, 60) + random.range(0, 15),
                            random.chance(80) ? 2 : 1, 2, 0, random.chance(60) ? 32 : random.range(20, 31));
        pending_words.push_back(word);
        offers_queued++;
      end
      wait_offers(offers_queued, 30000);
      stretch_low_max = 0;
      wait_rows(6000);

      // Intake intervals of one lane, counted exactly: a cached 4-wide request, repeated with idle gaps while
      // pred_ready is low, so that its command waits in the lane's queue with no block behind it
      word = make_request(16 * 70 + 6, 16 * 41 + 2, 0, 0, 0, 16);
      send(word);
      wait_rows(2000);
      write(LANE_WAIT_CYCLES, 0);
      write(LANE_WAIT_BLOCKS, 0);
      ready_force_low = 1;
      for (int n = 0; n < 8; n++) begin
        send(word);
        idle_cycles(60);
      end
      ready_force_low = 0;
      wait_rows(3000);
      expect_register(LANE_WAIT_BLOCKS, 8 * (model.lane_blocks(unpack_request(word), 0) - 1), '1,
                      "LANE_WAIT_BLOCKS after requests apart");
      expect_register(LANE_WAIT_CYCLES, 32 * (model.lane_blocks(unpack_request(word), 0) - 1), '1,
                      "LANE_WAIT_CYCLES after requests apart");

      // Sustained rates over cached blocks, with pred_ready high
      check_rate(make_request(16 * 67, 16 * 20 + 5, 2, 2, 0, 16), "scale1_16x16");
      check_rate(make_request(16 * 88 + 9, 16 * 30 + 3, 1, 2, 0, 32), "half_8x16");
      check_rate(make_request(16 * 136 + 2, 16 * 40 + 11, 2, 2, 0, 32), "half_16x16");
      check_rate(make_request(16 * 43 + 7, 16 * 50 + 1, 0, 0, 0, 16), "scale1_4x4");
      check_counters();
    endtask

    // Intake counters from an idle block. From the same idle state and bus phase the block behaves the same, so
    // a repeated request must add the same amounts to LANE_WAIT_CYCLES and LANE_WAIT_BLOCKS, and a stall that
    // ends two cycles later must lengthen each interval that spans it by exactly two cycles.
    task offer_on_even_cycle(bit [63:0] word, int copies);
      do @(negedge vif.clk); while (cycle % 2 != 0);
      for (int n = 0; n < copies; n++) begin
        pending_words.push_back(word);
        offers_queued++;
      end
    endtask

    task read_wait_counters(output int cycles_added, output int blocks_added);
      bit [31:0] value;
      read(LANE_WAIT_CYCLES, value);
      cycles_added = int'(value);
      read(LANE_WAIT_BLOCKS, value);
      blocks_added = int'(value);
      write(LANE_WAIT_CYCLES, 0);
      write(LANE_WAIT_BLOCKS, 0);
    endtask

    task test_lane_wait();
      bit [63:0] word;
      bit [63:0] alone;
      request_t request;
      int lane2_blocks;
      bit found;
      int cycles_added [$];
      int blocks_added [$];
      int wait_cycles;
      int wait_blocks;
      int target;
      int quiet;
      int first;
      int last;
      longint gap;
      watchdog_cycles = 40000;
      fabric.latency_min = 4;
      fabric.latency_max = 8;
      ready_percent = 100;
      configure_picture(0, 32'h0900_0000, 32'h0000_0400, 64, 32);
      model.store_picture(0, 3, seed);
      active_pictures = '{0};
      enable();

      // 16x16 at scale 1 for the stall, placed so that the stretched intervals come to about 50 cycles, well
      // inside the counters' range, and 16x16 below scale 1 for the request alone. In the second, lane 2 has
      // more blocks than any other lane, so that its queue fills, and an even number of them, so that each
      // request moves the lane's queue pointers by an odd amount and eight requests see every alignment.
      word = make_request(16 * 193 + 4, 16 * 31 + 3, 2, 2, 0, 16);
      found = 0;
      for (int tries = 0; tries < 1000 && !found; tries++) begin
        alone = make_request(16 * random.range(8, 400) + random.range(0, 15),
                             16 * random.range(4, 80) + random.range(0, 15), 2, 2, 0, random.range(26, 31));
        request = unpack_request(alone);
        lane2_blocks = model.lane_blocks(request, 2);
        found = lane2_blocks % 2 == 0 && lane2_blocks > model.lane_blocks(request, 0)
                && lane2_blocks > model.lane_blocks(request, 1) && lane2_blocks > model.lane_blocks(request, 3);
      end
      if (!found) fail("no request found with lane 2 busiest on an even number of blocks");
      send(alone);
      wait_rows(3000);
      read_wait_counters(wait_cycles, wait_blocks);

      // The same request from idle, eight times
      for (int n = 0; n < 8; n++) begin
        offer_on_even_cycle(alone, 1);
        wait_offers(offers_queued, 3000);
        wait_rows(3000);
        read_wait_counters(wait_cycles, wait_blocks);
        cycles_added.push_back(wait_cycles);
        blocks_added.push_back(wait_blocks);
      end
      $display("request alone: LANE_WAIT_CYCLES %p, LANE_WAIT_BLOCKS %p", cycles_added, blocks_added);
      if (blocks_added[0] == 0) fail("a request alone added nothing to LANE_WAIT_BLOCKS");
      foreach (cycles_added[n]) begin
        if (cycles_added[n] != cycles_added[0] || blocks_added[n] != blocks_added[0]) begin
          fail($sformatf("request %0d alone added %0d to LANE_WAIT_CYCLES and %0d to LANE_WAIT_BLOCKS, not %0d and %0d",
                         n, cycles_added[n], blocks_added[n], cycles_added[0], blocks_added[0]));
        end
      end

      // Eight copies with pred_ready low reach the four commands a lane may hold, so that a command waits at the
      // head of a lane queue with blocks of the next copy behind it. pred_ready rises 220 cycles after the last
      // copy is taken, then 2 and 4 cycles later. By then the lanes hold the first four copies' commands and
      // blocks, and a lane walks a command's three start-up rows without waiting for room, so each of the second
      // to fourth copies must start at most 4 cycles after the last row of the copy before.
      cycles_added.delete();
      blocks_added.delete();
      send(word);
      wait_rows(3000);
      read_wait_counters(wait_cycles, wait_blocks);
      for (int delay = 0; delay <= 4; delay += 2) begin
        ready_force_low = 1;
        first = first_row_cycles.size();
        last = last_row_cycles.size();
        offer_on_even_cycle(word, 8);
        target = offers_done;
        quiet = 0;
        while (quiet < 220 + delay) begin
          @(negedge vif.clk);
          quiet = offers_done == target ? quiet + 1 : 0;
          target = offers_done;
        end
        ready_force_low = 0;
        wait_rows(6000);
        if (first_row_cycles.size() - first != 8 || last_row_cycles.size() - last != 8) begin
          fail($sformatf("stall ended %0d cycles later: %0d first and %0d last rows seen, 8 expected", delay,
                         first_row_cycles.size() - first, last_row_cycles.size() - last));
        end else begin
          for (int n = 1; n < 4; n++) begin
            gap = first_row_cycles[first + n] - last_row_cycles[last + n - 1];
            if (gap > 4) begin
              fail($sformatf("stall ended %0d cycles later: copy %0d starts %0d cycles after the copy before ends",
                             delay, n + 1, gap));
            end
          end
        end
        read_wait_counters(wait_cycles, wait_blocks);
        cycles_added.push_back(wait_cycles);
        blocks_added.push_back(wait_blocks);
      end
      $display("stall ended 0, 2, 4 cycles later: LANE_WAIT_CYCLES %p, LANE_WAIT_BLOCKS %p", cycles_added,
               blocks_added);
      if (blocks_added[1] != blocks_added[0] || blocks_added[2] != blocks_added[0]) begin
        fail("LANE_WAIT_BLOCKS depends on when the stall ended");
      end
      if (cycles_added[1] <= cycles_added[0]
          || cycles_added[2] - cycles_added[1] != cycles_added[1] - cycles_added[0]) begin
        fail($sformatf("LANE_WAIT_CYCLES %0d, %0d, %0d with the stall ended 0, 2 and 4 cycles later, unequal steps",
                       cycles_added[0], cycles_added[1], cycles_added[2]));
      end
      check_counters();
    endtask

    // A picture 4095 blocks wide, the widest the table holds, whose lane windows run from sample -9 to 0:
    // every tap of a lane's last column clamps to sample 0 of the row. The entry may have been in use, so
    // it is invalidated before the first request.
    task test_wide_picture();
      int x;
      watchdog_cycles = 20000;
      ready_percent = 100;
      configure_picture(0, 32'h0A00_0000, 32'h0001_0000, 4095, 8);
      active_pictures = '{0};
      enable();
      invalidate();
      for (int k = 0; k < 4; k++) begin
        for (int phase = 0; phase < 16; phase++) begin
          // at step 32, lane k's window starts at sample -9 for x + 128k from -128 to -113
          x = -128 - 128 * k + phase;
          send(make_request(x, 16 * 8 + 3 * phase, 2, 1, 0, 32));
        end
      end
      wait_rows(8000);
      check_counters();
    endtask

    task run();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", clk_period));
      random = new(seed, 1);
      ready_random = new(seed, 2);
      request_random = new(seed, 3);
      reader_random = new(seed, 4);
      fabric.random = new(seed, 101);
      $display("TEST %s seed %0d", test_name, seed);
      if (model.self_test() != 0) fail("reference model self-test");
      if (test_name == "model") finish_run();
      start_processes();
      power_on();
      case (test_name)
        "workload": test_workload();
        "mixed": test_mixed();
        "stalls": test_stalls();
        "axi_errors": test_axi_errors();
        "invalid": test_invalid();
        "core_reset": test_core_reset();
        "cfg_reset": test_cfg_reset();
        "invalidate": test_invalidate();
        "ordering": begin
          test_ordering();
          test_wide_picture();
        end
        "wide_picture": test_wide_picture();
        "slot_sharing": test_slot_sharing();
        "backlog": begin
          test_backlog();
          test_lane_wait();
        end
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask
  endclass

endpackage
