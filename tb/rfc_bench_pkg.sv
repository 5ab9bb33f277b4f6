// Bench infrastructure: register host, request driver, monitors and scoreboard
package rfc_bench_pkg;
  import rfc_model_pkg::*;

  // Register addresses and ERROR bits
  localparam bit [7:0] CONTROL = 8'h00;
  localparam bit [7:0] STATUS = 8'h01;
  localparam bit [7:0] ERROR = 8'h02;
  localparam bit [7:0] REQUEST_COUNT = 8'h03;
  localparam bit [7:0] HIT_COUNT = 8'h04;
  localparam bit [7:0] MISS_COUNT = 8'h05;
  localparam bit [7:0] LANE_WAIT_CYCLES = 8'h06;
  localparam bit [7:0] LANE_WAIT_BLOCKS = 8'h07;
  localparam bit [7:0] LANE_LATENCY = 8'h08;

  localparam bit [31:0] ERROR_REQUEST = 32'h1;
  localparam bit [31:0] ERROR_RESPONSE = 32'h2;
  localparam bit [31:0] ERROR_RLAST = 32'h4;
  localparam bit [31:0] ERROR_UNEXPECTED = 32'h8;

  // Lane latency of every block, from its input register to the write of its last row
  localparam int LANE_LATENCY_CYCLES = 7;

  function automatic bit [7:0] base_register(int picture);
    return 8'h10 + 8'(4 * picture);
  endfunction

  function automatic bit [7:0] stride_register(int picture);
    return 8'h11 + 8'(4 * picture);
  endfunction

  function automatic bit [7:0] size_register(int picture);
    return 8'h12 + 8'(4 * picture);
  endfunction

  // Failures
  int failures = 0;
  int failures_shown = 0;

  function automatic void fail(string message);
    failures++;
    if (failures_shown < 40) begin
      $display("CHECK FAILED at %0.3f ns: %s", $realtime / 1ns, message);
      failures_shown++;
    end
  endfunction

  // xorshift64*, one per process so that runs repeat across simulators
  class random_source;
    bit [63:0] state;

    function new(int unsigned seed, int unsigned stream);
      state = {seed, stream} ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // Fabric knobs and what it saw since its last reset
  class fabric_state;
    int ar_ready_percent = 100;
    int r_valid_percent = 100;
    int latency_min = 4;
    int latency_max = 12;
    int response_error_percent = 0;
    int rlast_error_percent = 0;
    bit hold_data = 0;
    bit stray_request = 0;
    bit [31:0] next_fault = 0;
    bit [31:0] steered_fault = 0;
    realtime steered_after = 0;
    random_source random;

    int reads = 0;
    int beats = 0;
    int stray_beats = 0;
    int outstanding = 0;
    int max_outstanding = 0;
    int response_errors_sent = 0;
    int rlast_errors_sent = 0;
    bit [27:0] read_log [$];
    longint beat_cycles [$];
    bit [27:0] beat_addresses [$];

    function new();
      random = new(1, 101);
    endfunction

    function void clear_records();
      reads = 0;
      beats = 0;
      stray_beats = 0;
      max_outstanding = outstanding;
      response_errors_sent = 0;
      rlast_errors_sent = 0;
      read_log.delete();
      beat_cycles.delete();
      beat_addresses.delete();
    endfunction
  endclass

  fabric_state fabric;

  typedef struct {
    bit [127:0] data;
    int request;
    int row;
    int rows;
    int step;
    bit [63:0] word;
  } expected_t;

  class rfc_bench;
    virtual rfc_bench_if vif;
    string test_name = "mixed";
    int unsigned seed = 1;
    real clk_period = 6.666;
    longint watchdog_cycles = 60000;
    random_source random;
    random_source ready_random;
    random_source request_random;
    longint cycle = 0;

    // What the core should hold, cleared with it
    expected_t expected [$];
    int requests_taken = 0;
    int invalid_taken = 0;
    int lanes_used = 0;
    int lookups_expected = 0;
    int fabric_reads_base = 0;
    int rows_checked = 0;
    int request_number = 0;
    bit [31:0] error_expected = '0;
    bit enable_requested = 0;
    int active_pictures [$];

    // All-miss window
    bit window_open = 0;
    bit window_first = 0;
    realtime power_start = 0;
    realtime last_row_time = 0;
    bit window_seen [bit [27:0]];
    int window_blocks = 0;
    int window_lookups = 0;
    int window_revisits = 0;
    bit window_exact = 1;

    // Row timing of scale-1 predictions
    longint row_first_cycle = 0;
    bit row_ready_held = 0;
    longint row_cycle_sum = 0;
    longint row_interval_sum = 0;
    longint first_row_cycles [$];
    longint last_row_cycles [$];

    // Reset observation
    int reset_edges = 0;
    bit reset_acted = 0;
    longint release_cycle = 0;
    bit release_seen = 0;
    realtime release_time = 0;
    bit release_clean = 0;
    bit rready_seen = 0;
    bit first_ready_seen = 0;
    bit pred_hold = 0;
    logic [127:0] pred_data_last = '0;
    longint ready_after_mark = -1;

    // pred_ready pattern
    int ready_percent = 100;
    bit ready_force_low = 0;
    int stretch_low_min = 0;
    int stretch_low_max = 0;
    int stretch_left = 0;
    bit stretch_low = 0;

    // Request driver
    bit [63:0] pending_words [$];
    int random_left = 0;
    int gap_percent = 0;
    int gap_left = 0;
    bit offering = 0;
    bit [63:0] offer_word = '0;
    int offers_queued = 0;
    int offers_done = 0;
    bit abort = 0;
    int last_x = 0;
    int last_y = 0;

    // CONTROL.stop_on_error: the bit each enable writes, the bad beat that closed intake, the requests taken
    // after it and those offered from the edge after it
    bit stop_on_error_wanted = 0;
    bit intake_stopped = 0;
    bit stop_reported = 0;
    longint stop_beat_cycle = 0;
    longint bad_beat_cycle = -1;
    realtime bad_beat_time = 0;
    longint take_cycles [$];
    bit [63:0] burst_words [$];
    bit steered = 0;
    bit [31:0] steered_data = '0;

    // Register host
    int cfg_timeout = 400;
    bit cfg_in_use = 0;
    bit ack_last = 0;
    bit req_last = 0;
    bit core_reset_last = 0;

    function new(virtual rfc_bench_if vif);
      this.vif = vif;
      random = new(1, 1);
      ready_random = new(1, 2);
      request_random = new(1, 3);
    endfunction

    // Requests taken
    function string describe(request_t request);
      return $sformatf("%016h (x %0d y %0d %0dx%0d picture %0d step %0d)", request.word, request.x,
                       request.y, request.width, request.height, request.picture, request.step);
    endfunction

    function void take_request(bit [63:0] word);
      request_t request;
      bit [127:0] rows [$];
      bit [27:0] blocks [$];
      int per_set [bit [7:0]];
      int lookups;
      expected_t entry;
      request = unpack_request(word);
      request_number++;
      if (!model.request_valid(request)) begin
        invalid_taken++;
        error_expected |= ERROR_REQUEST;
        return;
      end
      model.predict(request, rows);
      if (request.width / 4 > lanes_used) lanes_used = request.width / 4;
      lookups = model.request_blocks(request, blocks);
      lookups_expected += lookups;
      requests_taken++;
      foreach (rows[i]) begin
        entry.data = rows[i];
        entry.request = request_number;
        entry.row = i;
        entry.rows = request.height;
        entry.step = request.step;
        entry.word = word;
        expected.push_back(entry);
      end
      if (window_open) begin
        if (!window_first) begin
          window_first = 1;
          power_start = $realtime;
        end
        window_lookups += lookups;
        foreach (blocks[b]) begin
          if (window_seen.exists(blocks[b])) begin
            window_revisits++;
          end else begin
            window_seen[blocks[b]] = 1;
            window_blocks++;
          end
          if (per_set.exists(block_set(blocks[b]))) per_set[block_set(blocks[b])]++;
          else per_set[block_set(blocks[b])] = 1;
        end
        foreach (per_set[s]) if (per_set[s] > 2) window_exact = 0;
      end
    endfunction

    // Rows against the model, and the pred_* hold rule
    function void check_row();
      expected_t entry;
      request_t request;
      string columns;
      if (pred_hold && (vif.pred_valid !== 1'b1 || vif.pred_data !== pred_data_last)) begin
        fail("pred_valid or pred_data changed before pred_ready");
      end
      if (vif.pred_valid === 1'b1 && vif.pred_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("row %032h with no request outstanding", vif.pred_data));
        end else begin
          entry = expected.pop_front();
          rows_checked++;
          if (vif.pred_data !== entry.data) begin
            request = unpack_request(entry.word);
            columns = "";
            for (int j = 0; j < 16; j++) begin
              if (vif.pred_data[8 * j +: 8] !== entry.data[8 * j +: 8]) columns = {columns, $sformatf(" %0d", j)};
            end
            fail($sformatf("request %0d %s row %0d: expected %032h seen %032h, columns%s", entry.request,
                           describe(request), entry.row, entry.data, vif.pred_data, columns));
          end
          if (entry.row == 0) begin
            first_row_cycles.push_back(cycle);
            row_first_cycle = cycle;
            row_ready_held = 1;
          end
          if (entry.row == entry.rows - 1) last_row_cycles.push_back(cycle);
          if (entry.row == entry.rows - 1 && entry.rows > 1 && entry.step == 16 && row_ready_held) begin
            row_cycle_sum += cycle - row_first_cycle;
            row_interval_sum += longint'(entry.rows) - 1;
          end
          last_row_time = $realtime;
        end
      end
      if (!vif.pred_ready) row_ready_held = 0;
      pred_hold = vif.pred_valid === 1'b1 && !vif.pred_ready;
      pred_data_last = vif.pred_data;
    endfunction

    // Outputs in reset, X after it, mc_ready through the sweep
    function void check_outputs();
      // From a random start the reset may act only at the first edge, so judge from the second
      if (!vif.rst_n) begin
        reset_edges++;
        release_seen = 0;
        if (reset_edges < 2) return;
        reset_acted = 1;
        if (vif.mc_ready !== 1'b0 || vif.pred_valid !== 1'b0 || vif.axi_arvalid !== 1'b0 ||
            vif.axi_rready !== 1'b0) begin
          fail($sformatf("in reset: mc_ready %b pred_valid %b axi_arvalid %b axi_rready %b", vif.mc_ready,
                         vif.pred_valid, vif.axi_arvalid, vif.axi_rready));
        end
        return;
      end
      reset_edges = 0;
      if (!release_seen) begin
        release_seen = 1;
        release_cycle = cycle;
        first_ready_seen = 0;
        rready_seen = 0;
        release_clean = $realtime - release_time >= 1ns && $realtime - release_time < clk_period * 1ns;
      end
      if (!reset_acted) return;

      // The core acts first at the fifth edge after the release, seen here one edge later
      if (!rready_seen && vif.axi_rready === 1'b1) begin
        rready_seen = 1;
        if (release_clean && cycle - release_cycle != 5) begin
          fail($sformatf("axi_rready rose at clk edge %0d after rst_n rose, not at edge 5", cycle - release_cycle));
        end
      end
      if (!rready_seen && release_clean && cycle - release_cycle >= 5) begin
        rready_seen = 1;
        fail("axi_rready still low 5 clk edges after rst_n rose");
      end
      if ($isunknown({vif.mc_ready, vif.pred_valid, vif.axi_arvalid, vif.axi_rready})) begin
        fail($sformatf("X on a control output: mc_ready %b pred_valid %b axi_arvalid %b axi_rready %b",
                       vif.mc_ready, vif.pred_valid, vif.axi_arvalid, vif.axi_rready));
      end
      if (vif.pred_valid === 1'b1 && $isunknown(vif.pred_data)) begin
        fail($sformatf("X in pred_data %032h", vif.pred_data));
      end
      if (vif.axi_arvalid === 1'b1 && $isunknown(vif.axi_araddr)) fail("X in axi_araddr");
      if (vif.mc_ready === 1'b1) begin
        if (!first_ready_seen && cycle - release_cycle < 256) begin
          fail($sformatf("mc_ready rose %0d cycles after reset, within the sweep", cycle - release_cycle));
        end
        first_ready_seen = 1;
        if (!enable_requested) fail("mc_ready high with CONTROL.enable 0");
        if (ready_after_mark < 0) ready_after_mark = cycle;
      end
    endfunction

    // Bad beats at the pins: CONTROL follows the model, and once one has cleared enable no request may be taken
    // after edge STOP_LAST_INTAKE_EDGE from it
    function void watch_bad_beats(bit taken);
      bit enable_before;
      if (intake_stopped && !stop_reported && cycle > stop_beat_cycle + STOP_LAST_INTAKE_EDGE &&
          (taken || vif.mc_ready === 1'b1)) begin
        stop_reported = 1;
        fail($sformatf("stop_on_error: intake still open %0d edges after the bad beat of edge %0d (mc_ready %b, taken %b)",
                       cycle - stop_beat_cycle, stop_beat_cycle, vif.mc_ready, taken));
      end
      if (taken && intake_stopped) take_cycles.push_back(cycle);
      if (!vif.rst_n || vif.axi_rvalid !== 1'b1 || vif.axi_rready !== 1'b1) return;
      if (vif.axi_rresp === 2'd0 && vif.axi_rlast === 1'b1) return;
      bad_beat_cycle = cycle;
      bad_beat_time = $realtime;
      enable_before = model.control_enable;
      model.control_cycle(steered, steered_data, 1);
      steered = 0;
      if (enable_before && !model.control_enable) begin
        intake_stopped = 1;
        stop_reported = 0;
        stop_beat_cycle = cycle;
        take_cycles.delete();
        foreach (burst_words[n]) pending_words.push_back(burst_words[n]);
        burst_words.delete();
      end
    endfunction

    // A random request over the active pictures: inside, edges, far outside, near the last one
    function int position(int low, int high);
      return clip(request_random.range(low, high), -32768, 32767);
    endfunction

    function bit [63:0] random_request();
      int picture;
      int width;
      int height;
      int width_code;
      int height_code;
      int step;
      int x;
      int y;
      int pick;
      picture = active_pictures[request_random.range(0, active_pictures.size() - 1)];
      width = 8 * model.table_width[picture];
      height = 4 * model.table_height[picture];
      pick = request_random.range(0, 99);
      if (pick < 40) step = 16;
      else if (pick < 60) step = 32;
      else step = request_random.range(17, 31);
      pick = request_random.range(0, 99);
      if (pick < 45) begin
        x = position(0, 16 * width - 1);
        y = position(0, 16 * height - 1);
      end else if (pick < 70) begin
        if (request_random.chance(50)) x = position(-16 * 24, 16 * 8);
        else x = position(16 * (width - 12), 16 * (width + 16));
        if (request_random.chance(50)) y = position(-16 * 20, 16 * 6);
        else y = position(16 * (height - 10), 16 * (height + 12));
      end else if (pick < 80) begin
        x = position(-32768, 32767);
        y = position(-32768, 32767);
      end else begin
        x = position(last_x - 40, last_x + 40);
        y = position(last_y - 40, last_y + 40);
      end
      last_x = x;
      last_y = y;
      width_code = request_random.range(0, 2);
      height_code = request_random.range(0, 2);
      return make_request(x, y, width_code, height_code, picture, step);
    endfunction

    // Request driver, one offer at a time
    function void drive_requests(bit taken);
      if (offering && taken) begin
        offering = 0;
        offers_done++;
        gap_left = request_random.chance(gap_percent) ? request_random.range(1, 12) : 0;
      end
      if (abort) begin
        offering = 0;
        pending_words.delete();
        random_left = 0;
        gap_left = 0;
        offers_done = offers_queued;
      end
      if (!offering && vif.rst_n) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (pending_words.size() > 0) begin
          offer_word = pending_words.pop_front();
          offering = 1;
        end else if (random_left > 0) begin
          offer_word = random_request();
          random_left--;
          offering = 1;
        end
      end
      vif.mc_valid <= offering;
      vif.mc_data <= offer_word;
    endfunction

    function void drive_ready();
      if (ready_force_low) begin
        vif.pred_ready <= 0;
      end else if (stretch_low_max > 0) begin
        if (stretch_left == 0) begin
          stretch_low = !stretch_low;
          stretch_left = stretch_low ? ready_random.range(stretch_low_min, stretch_low_max)
                                     : ready_random.range(100, 400);
        end
        stretch_left--;
        vif.pred_ready <= stretch_low ? 1'b0 : ready_random.chance(ready_percent);
      end else begin
        vif.pred_ready <= ready_random.chance(ready_percent);
      end
    endfunction

    // Every clk edge: sample, check, then drive
    task clock_process();
      bit taken;
      forever begin
        @(posedge vif.clk);
        cycle++;
        taken = vif.rst_n && vif.mc_valid && vif.mc_ready === 1'b1;
        if (taken) take_request(vif.mc_data);
        check_outputs();
        watch_bad_beats(taken);
        if (vif.rst_n && reset_acted) check_row();
        else pred_hold = 0;
        drive_requests(taken);
        drive_ready();
      end
    endtask

    // Every cfg_clk edge: handshake order, no X, no access done while the core is in reset
    task cfg_process();
      forever begin
        @(posedge vif.cfg_clk);
        if (vif.cfg_rst_n) begin
          if ($isunknown(vif.cfg_ack)) fail("cfg_ack is X");
          if (vif.cfg_ack === 1'b1 && !ack_last && !req_last) fail("cfg_ack rose without cfg_req");
          if (vif.cfg_ack === 1'b0 && ack_last && req_last) fail("cfg_ack fell while cfg_req was high");
          if (vif.cfg_ack === 1'b1 && !vif.cfg_write && $isunknown(vif.cfg_rdata)) fail("cfg_rdata is X");
          // cfg_ack seen here was set at the edge before, so judge the reset as it was then
          if (core_reset_last && vif.cfg_ack === 1'b1 && !ack_last) fail("cfg_ack rose while the core was in reset");
        end
        ack_last = vif.cfg_ack === 1'b1;
        req_last = vif.cfg_req;
        core_reset_last = !vif.rst_n;
      end
    endtask

    task watchdog();
      while (cycle < watchdog_cycles) @(posedge vif.clk);
      fail($sformatf("watchdog: %0d cycles", watchdog_cycles));
      finish_run();
    endtask

    task start_processes();
      fork
        clock_process();
        cfg_process();
        watchdog();
      join_none
    endtask

    // Register port, four-phase
    task raise(bit write, bit [7:0] address, bit [31:0] data);
      @(posedge vif.cfg_clk);
      vif.cfg_req <= 1;
      vif.cfg_write <= write;
      vif.cfg_addr <= address;
      vif.cfg_wdata <= data;
    endtask

    task wait_ack(int limit, output bit [31:0] data, output bit done);
      int waited;
      waited = 0;
      done = 0;
      data = '0;
      while (waited < limit) begin
        @(posedge vif.cfg_clk);
        waited++;
        if (vif.cfg_ack === 1'b1) begin
          data = vif.cfg_rdata;
          done = 1;
          break;
        end
      end
    endtask

    task drop();
      int waited;
      vif.cfg_req <= 0;
      waited = 0;
      while (waited < cfg_timeout) begin
        @(posedge vif.cfg_clk);
        waited++;
        if (vif.cfg_ack === 1'b0) return;
      end
      fail($sformatf("cfg_ack stayed high after cfg_req fell (address %02h)", vif.cfg_addr));
    endtask

    task access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] read_data);
      bit done;
      // Bench processes share the port, one access at a time
      while (cfg_in_use) @(posedge vif.cfg_clk);
      cfg_in_use = 1;
      raise(write, address, data);
      wait_ack(cfg_timeout, read_data, done);
      if (!done) fail($sformatf("no cfg_ack for %s of register %02h", write ? "a write" : "a read", address));
      drop();
      cfg_in_use = 0;
    endtask

    // cfg_clk cycles from raising cfg_req to seeing cfg_ack, by a write to the last table entry
    task measure_ack_cycles(output int cycles);
      raise(1, base_register(15), 0);
      cycles = 0;
      while (vif.cfg_ack !== 1'b1 && cycles < cfg_timeout) begin
        @(posedge vif.cfg_clk);
        cycles++;
      end
      drop();
      $display("cfg_ack comes %0d cfg_clk cycles after cfg_req", cycles);
    endtask

    // Raises an access and returns 3 ns after the edge before the one where cfg_ack rises, so that the core
    // side has performed it and cfg_ack is still low. The latency moves with the phase of the two clocks, so an
    // attempt that finds cfg_ack already high completes and the next one stops an edge earlier.
    task raise_before_ack(bit write, bit [7:0] address, bit [31:0] data);
      int cycles;
      int attempt;
      realtime raised;
      bit [31:0] unused;
      bit done;
      measure_ack_cycles(cycles);
      attempt = 0;
      while (attempt < 3) begin
        raise(write, address, data);
        raised = $realtime;
        repeat (cycles - 2 - attempt) @(posedge vif.cfg_clk);
        #3ns;
        if (vif.cfg_ack !== 1'b1) begin
          $display("access to register %02h (write %b) raised at %0.1f ns, reset due at %0.1f ns before cfg_ack",
                   address, write, raised / 1ns, $realtime / 1ns);
          return;
        end
        wait_ack(cfg_timeout, unused, done);
        drop();
        attempt++;
      end
      fail("cfg_ack came before every planned reset");
    endtask

    // A CONTROL write may reopen intake from when it starts, and the model takes it once it is acknowledged
    task write(bit [7:0] address, bit [31:0] data);
      bit [31:0] unused;
      if (address == CONTROL) intake_stopped = 0;
      access(1, address, data, unused);
      if (address == CONTROL) model.control_cycle(1, data, 0);
    endtask

    task read(bit [7:0] address, output bit [31:0] data);
      access(0, address, '0, data);
    endtask

    task expect_register(bit [7:0] address, bit [31:0] value, bit [31:0] mask, string name);
      bit [31:0] data;
      read(address, data);
      if ((data & mask) !== (value & mask)) begin
        fail($sformatf("%s (%02h) reads %08h, expected %08h under mask %08h", name, address, data, value, mask));
      end
    endtask

    task configure_picture(int picture, bit [31:0] base, bit [31:0] stride, int width, int height);
      model.table_base[picture] = base & 32'hFFFF_FFF0;
      model.table_stride[picture] = stride & 32'hFFFF_FFF0;
      model.table_width[picture] = width;
      model.table_height[picture] = height;
      write(base_register(picture), base);
      write(stride_register(picture), stride);
      write(size_register(picture), {4'd0, 12'(height), 4'd0, 12'(width)});
    endtask

    task enable();
      bit [31:0] value;
      enable_requested = 1;
      value = 32'h1;
      value[CONTROL_STOP_ON_ERROR] = stop_on_error_wanted;
      write(CONTROL, value);
    endtask

    task expect_control(string what);
      expect_register(CONTROL, model.control_value(), 32'h7, {"stop_on_error: CONTROL ", what});
    endtask

    task clear_counters();
      for (int a = int'(REQUEST_COUNT); a <= int'(LANE_WAIT_BLOCKS); a++) write(8'(a), 32'hFFFF_FFFF);
      requests_taken = 0;
      lookups_expected = 0;
      fabric_reads_base = fabric.reads;
    endtask

    // Requests
    task idle_cycles(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    task wait_offers(int ticket, int limit);
      int waited;
      waited = 0;
      while (offers_done < ticket && waited < limit) begin
        @(posedge vif.clk);
        waited++;
      end
      if (offers_done < ticket) fail($sformatf("requests not taken within %0d cycles", limit));
    endtask

    task send(bit [63:0] word);
      pending_words.push_back(word);
      offers_queued++;
      wait_offers(offers_queued, 20000);
    endtask

    function int traffic_in_background(int count, int gaps);
      gap_percent = gaps;
      random_left += count;
      offers_queued += count;
      return offers_queued;
    endfunction

    task traffic(int count, int gaps);
      wait_offers(traffic_in_background(count, gaps), 40000);
    endtask

    // Rows drained, then STATUS idle
    task wait_rows(int limit);
      bit [31:0] status;
      int waited;
      waited = 0;
      while (expected.size() > 0 && waited < limit) begin
        @(posedge vif.clk);
        waited++;
      end
      if (expected.size() > 0) begin
        fail($sformatf("%0d rows still expected after %0d cycles, next of request %0d %016h", expected.size(),
                       limit, expected[0].request, expected[0].word));
        expected.delete();
      end
      for (int n = 0; n < 50; n++) begin
        read(STATUS, status);
        if (status[1:0] == 2'b00) break;
        if (n == 49) fail($sformatf("STATUS stays %08h after the last row", status));
      end
    endtask

    // Core reset, with the fabric as the system does it
    task core_reset_assert();
      $display("core reset at %0.1f ns with %0d reads outstanding", $realtime / 1ns, fabric.outstanding);
      vif.rst_n = 0;
      abort = 1;
      expected.delete();
      model.clear_table();
      model.control_reset();
      intake_stopped = 0;
      steered = 0;
      burst_words.delete();
      enable_requested = 0;
      requests_taken = 0;
      invalid_taken = 0;
      lanes_used = 0;
      lookups_expected = 0;
      fabric_reads_base = 0;
      error_expected = '0;
    endtask

    task core_reset_release();
      @(negedge vif.clk);
      release_core();
    endtask

    function void release_core();
      release_time = $realtime;
      vif.rst_n = 1;
      abort = 0;
    endfunction

    // Offer a request from the very next edge
    function void offer_now(bit [63:0] word);
      offers_queued++;
      offer_word = word;
      offering = 1;
      vif.mc_valid = 1;
      vif.mc_data = word;
    endfunction

    // Counters, errors and status after traffic has drained
    task check_counters();
      bit [31:0] value;
      bit [31:0] hits;
      bit [31:0] misses;
      read(REQUEST_COUNT, value);
      if (value != requests_taken) begin
        fail($sformatf("REQUEST_COUNT %0d, %0d valid requests taken", value, requests_taken));
      end
      read(HIT_COUNT, hits);
      read(MISS_COUNT, misses);
      if (hits + misses != lookups_expected) begin
        fail($sformatf("HIT_COUNT %0d + MISS_COUNT %0d, the footprints need %0d lookups", hits, misses,
                       lookups_expected));
      end
      if (misses != fabric.reads - fabric_reads_base) begin
        fail($sformatf("MISS_COUNT %0d, %0d reads on AR", misses, fabric.reads - fabric_reads_base));
      end
      expect_register(ERROR, error_expected, 32'hF, "ERROR");
      // Every block takes the same time, so a lane that has taken blocks since the core reset keeps exactly
      // that, and one that has not reads 0
      read(LANE_LATENCY, value);
      for (int k = 0; k < 4; k++) begin
        if (k < lanes_used && value[4 * k +: 4] != 4'(LANE_LATENCY_CYCLES)) begin
          fail($sformatf("lane %0d latency %0d, every block takes %0d cycles", k, value[4 * k +: 4],
                         LANE_LATENCY_CYCLES));
        end
        if (k >= lanes_used && value[4 * k +: 4] != 0) begin
          fail($sformatf("lane %0d latency %0d with no block taken since reset", k, value[4 * k +: 4]));
        end
      end
      if (fabric.outstanding != 0) fail($sformatf("%0d reads never returned", fabric.outstanding));
      $display("checked: %0d requests, %0d invalid, %0d rows, hits %0d misses %0d, lane latency %08h",
               requests_taken, invalid_taken, rows_checked, hits, misses, value);
    endtask

    task finish_run();
      $display("FIGURE cycles %0d", cycle);
      if (failures == 0) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d checks failed)", failures);
      $finish;
    endtask

    task power_on();
      vif.rst_n = 1;
      vif.cfg_rst_n = 1;
      #1ns;
      vif.rst_n = 0;
      vif.cfg_rst_n = 0;
      repeat (10) @(posedge vif.clk);
      @(negedge vif.cfg_clk);
      vif.cfg_rst_n = 1;
      core_reset_release();
      repeat (4) @(posedge vif.cfg_clk);
    endtask
  endclass

endpackage
