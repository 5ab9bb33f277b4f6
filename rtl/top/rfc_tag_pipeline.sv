// Tag pipeline of the block cache. A lookup is held in the issue register,
// reads its set from the tag SRAM, is compared in the cycle after the
// capture and leaves as a result, one lookup a cycle in order. A miss takes
// its way in the compare stage and writes the set back in the next cycle,
// and the last two such writes are bypassed into the compare. We admit a
// lookup only when the dispatch queue, the read limit and the request queue
// hold a credit for it, so nothing after the SRAM read ever waits.
module rfc_tag_pipeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // lookup stream
  input  logic        lookup_valid,
  output logic        lookup_ready,
  input  logic        lookup_command,
  input  logic [27:0] lookup_address,
  input  logic [11:0] lookup_tag,

  // results in lookup order
  output logic        result_valid,
  output logic        result_command,
  output logic        result_hit,
  output logic        result_way,
  output logic [7:0]  result_set,
  output logic [11:0] result_tag,
  output logic [27:0] result_address,

  // credits handed back
  input  logic        entry_release,
  input  logic        read_release,
  input  logic        request_release,

  // sweep
  input  logic        invalidate_pending,
  input  logic        sequencer_idle,
  input  logic        downstream_idle,
  output logic        pipeline_idle,
  output logic        sweeping,
  output logic        invalidate_done,

  // events
  output logic        hit,
  output logic        miss
);

  // Credits: dispatch queue entries, reads outstanding, request queue entries
  localparam logic [6:0] ENTRY_CREDITS = 7'd64;
  localparam logic [5:0] READ_CREDITS = 6'd32;
  localparam logic [2:0] REQUEST_CREDITS = 3'd4;

  // Issue register and skid
  logic        issue_valid;
  logic        issue_command;
  logic [27:0] issue_address;
  logic [11:0] issue_tag;
  logic        skid_valid;
  logic        skid_command;
  logic [27:0] skid_address;
  logic [11:0] skid_tag;
  logic        accept;
  logic        issue_load;
  logic [7:0]  issue_set;

  // Admission
  logic [6:0]  entry_credits;
  logic [5:0]  read_credits;
  logic [2:0]  request_credits;
  logic        port_free;
  logic        hit_release;
  logic        advance;
  logic        tag_read;

  // SRAM read stage
  logic        read_valid;
  logic        read_command;
  logic [27:0] read_address;
  logic [11:0] read_tag;
  logic [7:0]  read_set;

  // Compare stage
  logic        compare_valid;
  logic        compare_command;
  logic [27:0] compare_address;
  logic [11:0] compare_tag;
  logic [7:0]  compare_set;
  logic        compare_lru;
  logic        compare_lookup;
  logic [47:0] captured_word;
  logic        capture_clk;
  logic [41:0] set_word;
  logic [20:0] way0_entry;
  logic [20:0] way1_entry;
  logic [19:0] address_tag;
  logic        way0_hit;
  logic        way1_hit;
  logic        lookup_hit;
  logic        lru_way;
  logic        victim_way;
  logic        used_way;
  logic [41:0] allocated_word;

  // LRU bits, a set's bit names its least recent way
  logic [255:0] lru;
  logic        last_valid;
  logic [7:0]  last_set;
  logic        last_lru;

  // Allocation write and its bypass
  logic        write_valid;
  logic [7:0]  write_set;
  logic [41:0] write_word;
  logic        older_valid;
  logic [7:0]  older_set;
  logic [41:0] older_word;

  // Result stage
  logic        result_valid_q;

  // Sweep
  logic        sweeping_q;
  logic        sweep_for_invalidate;
  logic [7:0]  sweep_set;
  logic        sweep_start;
  logic        invalidate_done_q;
  logic        hit_q;
  logic        miss_q;

  // Tag SRAM port
  logic        tag_enable;
  logic        tag_write;
  logic [7:0]  tag_address;
  logic [47:0] tag_write_data;
  logic [47:0] tag_read_data;

  // Lookup intake
  assign lookup_ready = !skid_valid && !sweeping_q;
  assign accept = lookup_valid && lookup_ready;
  assign issue_load = !issue_valid || advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (issue_load) begin
        issue_valid <= skid_valid || accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      if (skid_valid) begin
        issue_command <= skid_command;
        issue_address <= skid_address;
        issue_tag <= skid_tag;
      end else begin
        issue_command <= lookup_command;
        issue_address <= lookup_address;
        issue_tag <= lookup_tag;
      end
    end
    if (!issue_load && accept) begin
      skid_command <= lookup_command;
      skid_address <= lookup_address;
      skid_tag <= lookup_tag;
    end
  end

  // Admission; a command marker needs only a queue entry
  assign issue_set = issue_address[7:0] ^ issue_address[15:8];
  assign port_free = !write_valid && !sweeping_q;
  assign advance = issue_valid
                   && (entry_credits != 7'd0)
                   && (issue_command || (port_free && (read_credits != 6'd0) && (request_credits != 3'd0)));
  assign tag_read = advance && !issue_command;

  // Tag SRAM, the sweep and allocation writes win over reads
  assign tag_enable = sweeping_q || write_valid || tag_read;
  assign tag_write = sweeping_q || write_valid;
  assign tag_address = sweeping_q ? sweep_set : (write_valid ? write_set : issue_set);
  assign tag_write_data = {6'd0, write_valid ? write_word : 42'd0};

  rfc_sram_1p_256x48 u_tag_sram (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  // Read and compare stage registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_valid <= advance;
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_command <= issue_command;
    read_address <= issue_address;
    read_tag <= issue_tag;
    read_set <= issue_set;
    compare_command <= read_command;
    compare_address <= read_address;
    compare_tag <= read_tag;
    compare_set <= read_set;
    compare_lru <= lru[read_set];
  end

  // Capture the SRAM word with nothing in front of the flops
  rfc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_valid && !read_command),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_word <= tag_read_data;
  end

  // Set contents with the two allocations not yet seen by the read
  always_comb begin
    if (write_valid && write_set == compare_set) begin
      set_word = write_word;
    end else if (older_valid && older_set == compare_set) begin
      set_word = older_word;
    end else begin
      set_word = captured_word[41:0];
    end
  end

  // Tag compare and way choice
  assign compare_lookup = compare_valid && !compare_command;
  assign way0_entry = set_word[20:0];
  assign way1_entry = set_word[41:21];
  assign address_tag = compare_address[27:8];
  assign way0_hit = way0_entry[20] && way0_entry[19:0] == address_tag;
  assign way1_hit = way1_entry[20] && way1_entry[19:0] == address_tag;
  assign lookup_hit = way0_hit || way1_hit;
  assign lru_way = (last_valid && last_set == compare_set) ? last_lru : compare_lru;
  assign victim_way = !way0_entry[20] ? 1'b0 : (!way1_entry[20] ? 1'b1 : lru_way);
  assign used_way = lookup_hit ? way1_hit : victim_way;
  assign allocated_word = victim_way ? {1'b1, address_tag, way0_entry} : {way1_entry, 1'b1, address_tag};

  // LRU update, forwarded to the next compare because its read came earlier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lru <= '0;
      last_valid <= 1'b0;
    end else begin
      if (compare_lookup) begin
        lru[compare_set] <= !used_way;
      end
      last_valid <= compare_lookup;
    end
  end

  always_ff @(posedge clk) begin
    last_set <= compare_set;
    last_lru <= !used_way;
  end

  // Allocation write, then one more cycle as the older bypass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      write_valid <= compare_lookup && !lookup_hit;
      older_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_set <= compare_set;
    write_word <= allocated_word;
    older_set <= write_set;
    older_word <= write_word;
  end

  // Results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
      hit_q <= 1'b0;
      miss_q <= 1'b0;
    end else begin
      result_valid_q <= compare_valid;
      hit_q <= compare_lookup && lookup_hit;
      miss_q <= compare_lookup && !lookup_hit;
    end
  end

  always_ff @(posedge clk) begin
    result_command <= compare_command;
    result_hit <= compare_lookup && lookup_hit;
    result_way <= used_way;
    result_set <= compare_set;
    result_tag <= compare_tag;
    result_address <= compare_address;
  end

  assign result_valid = result_valid_q;
  assign hit = hit_q;
  assign miss = miss_q;

  // Credits; a hit hands back its read and request credits from the result
  // stage, a cycle after the compare, to keep the compare off this path.
  assign hit_release = result_valid_q && result_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_credits <= ENTRY_CREDITS;
      read_credits <= READ_CREDITS;
      request_credits <= REQUEST_CREDITS;
    end else begin
      entry_credits <= entry_credits - {6'd0, advance} + {6'd0, entry_release};
      read_credits <= read_credits - {5'd0, tag_read} + {5'd0, hit_release} + {5'd0, read_release};
      request_credits <= request_credits - {2'd0, tag_read} + {2'd0, hit_release} + {2'd0, request_release};
    end
  end

  // Sweep after reset and for an invalidate
  assign pipeline_idle = !issue_valid && !skid_valid && !read_valid && !compare_valid && !result_valid_q && !write_valid;

  // The done pulse blocks a restart while the register still reads pending.
  assign sweep_start = invalidate_pending
                       && sequencer_idle
                       && downstream_idle
                       && pipeline_idle
                       && !sweeping_q
                       && !invalidate_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping_q <= 1'b1;
      sweep_for_invalidate <= 1'b0;
      sweep_set <= 8'd0;
      invalidate_done_q <= 1'b0;
    end else begin
      invalidate_done_q <= 1'b0;
      if (sweep_start) begin
        sweeping_q <= 1'b1;
        sweep_for_invalidate <= 1'b1;
        sweep_set <= 8'd0;
      end else if (sweeping_q) begin
        sweep_set <= sweep_set + 8'd1;
        if (sweep_set == 8'd255) begin
          sweeping_q <= 1'b0;
          sweep_for_invalidate <= 1'b0;
          invalidate_done_q <= sweep_for_invalidate;
        end
      end
    end
  end

  assign sweeping = sweeping_q;
  assign invalidate_done = invalidate_done_q;

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) entry_credits <= ENTRY_CREDITS);
  assert property (@(posedge clk) disable iff (!rst_n) read_credits <= READ_CREDITS);
  assert property (@(posedge clk) disable iff (!rst_n) request_credits <= REQUEST_CREDITS);

  // a set never holds one tag twice, which would mean a missed bypass
  assert property (@(posedge clk) disable iff (!rst_n) (compare_lookup) |-> (captured_word[47:42] == 6'd0));
  assert property (@(posedge clk) disable iff (!rst_n) (compare_lookup) |-> (!(way0_entry[20] && way1_entry[20] && way0_entry[19:0] == way1_entry[19:0])));

endmodule
