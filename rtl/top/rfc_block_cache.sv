// Block cache: tag pipeline, AXI read master, dispatch queue and the data
// path over the eight data SRAMs. Every result of the tag pipeline enters the
// 64-entry dispatch queue and leaves it in order through the access stage,
// where a hit reads its way and a miss, once its beat is at the read FIFO
// head, writes its way and forwards the beat. Each access reserves a slot of
// a 4-entry output buffer, which hands blocks out in lookup order; a hit's
// slot is filled two cycles later from the capture registers.
module rfc_block_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // lookup stream from the sequencer
  input  logic         lookup_valid,
  output logic         lookup_ready,
  input  logic         lookup_command,
  input  logic [27:0]  lookup_address,
  input  logic [11:0]  lookup_tag,

  // block stream to the dispatcher
  output logic         block_valid,
  input  logic         block_ready,
  output logic         block_command,
  output logic [11:0]  block_tag,
  output logic [127:0] block_data,

  // AXI4 read
  output logic [31:0]  axi_araddr,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // control and events
  input  logic         invalidate_pending,
  input  logic         sequencer_idle,
  output logic         invalidate_done,
  output logic         sweeping,
  output logic         cache_idle,
  output logic         hit,
  output logic         miss,
  output logic         axi_response_error,
  output logic         rlast_error,
  output logic         unexpected_beat
);

  // Tag pipeline results
  logic         result_valid;
  logic         result_command;
  logic         result_hit;
  logic         result_way;
  logic [7:0]   result_set;
  logic [11:0]  result_tag;
  logic [27:0]  result_address;
  logic         pipeline_idle;
  logic         downstream_idle;
  logic         request_release;

  // Read FIFO head
  logic         fill_valid;
  logic [127:0] fill_data;
  logic         reads_idle;

  // Dispatch queue, {command, hit, way, set, tag}
  logic [22:0]  queue_entry [64];
  logic [5:0]   queue_write_pointer;
  logic [5:0]   queue_read_pointer;
  logic [6:0]   queue_count;
  logic         queue_pop;

  // Access stage
  logic         access_valid;
  logic         access_fill;
  logic         access_read;
  logic         access_marker;
  logic         access_way;
  logic [7:0]   access_set;
  logic [11:0]  access_tag;
  logic         access_go;
  logic [22:0]  head_entry;
  logic         head_command;
  logic         head_hit;
  logic         fill;
  logic         hit_read;
  logic [127:0] forward_data;

  // Data SRAM read and capture stages
  logic [31:0]  sram_read_data [8];
  logic         read_valid;
  logic         read_way;
  logic [1:0]   read_slot;
  logic [127:0] way_data [2];
  logic         capture_valid;
  logic         capture_way;
  logic [1:0]   capture_slot;

  // Output buffer
  logic [3:0]   slot_ready;
  logic [3:0]   slot_command;
  logic [11:0]  slot_tag [4];
  logic [127:0] slot_data [4];
  logic [1:0]   slot_write_pointer;
  logic [1:0]   slot_read_pointer;
  logic [2:0]   slot_count;
  logic [2:0]   slot_count_next;
  logic         slot_free;
  logic         block_taken;

  rfc_tag_pipeline u_tag_pipeline (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .lookup_valid       (lookup_valid),
    .lookup_ready       (lookup_ready),
    .lookup_command     (lookup_command),
    .lookup_address     (lookup_address),
    .lookup_tag         (lookup_tag),
    .result_valid       (result_valid),
    .result_command     (result_command),
    .result_hit         (result_hit),
    .result_way         (result_way),
    .result_set         (result_set),
    .result_tag         (result_tag),
    .result_address     (result_address),
    .entry_release      (queue_pop),
    .read_release       (fill),
    .request_release    (request_release),
    .invalidate_pending (invalidate_pending),
    .sequencer_idle     (sequencer_idle),
    .downstream_idle    (downstream_idle),
    .pipeline_idle      (pipeline_idle),
    .sweeping           (sweeping),
    .invalidate_done    (invalidate_done),
    .hit                (hit),
    .miss               (miss)
  );

  rfc_axi_read_master u_read_master (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .request_valid      (result_valid && !result_command && !result_hit),
    .request_address    (result_address),
    .request_release    (request_release),
    .axi_araddr         (axi_araddr),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .fill_valid         (fill_valid),
    .fill_data          (fill_data),
    .fill_taken         (fill),
    .reads_idle         (reads_idle),
    .axi_response_error (axi_response_error),
    .rlast_error        (rlast_error),
    .unexpected_beat    (unexpected_beat)
  );

  // Dispatch queue; the tag pipeline's credits keep it from overflowing
  for (genvar i = 0; i < 64; i++) begin : g_queue
    logic        entry_clk;
    logic [22:0] entry;

    rfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_valid && queue_write_pointer == 6'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {result_command, result_hit, result_way, result_set, result_tag};
    end

    assign queue_entry[i] = entry;
  end

  assign queue_pop = (queue_count != 7'd0) && (!access_valid || access_go);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= 6'd0;
      queue_read_pointer <= 6'd0;
      queue_count <= 7'd0;
    end else begin
      if (result_valid) begin
        queue_write_pointer <= queue_write_pointer + 6'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 6'd1;
      end
      queue_count <= queue_count + {6'd0, result_valid} - {6'd0, queue_pop};
    end
  end

  // Access stage, one queue entry a cycle. The kind of access is decoded
  // on entry, so the SRAM enables are a gate or two behind flops.
  assign head_entry = queue_entry[queue_read_pointer];
  assign head_command = head_entry[22];
  assign head_hit = head_entry[21];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_fill <= 1'b0;
      access_read <= 1'b0;
      access_marker <= 1'b0;
    end else if (!access_valid || access_go) begin
      access_fill <= queue_pop && !head_command && !head_hit;
      access_read <= queue_pop && !head_command && head_hit;
      access_marker <= queue_pop && head_command;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      access_way <= head_entry[20];
      access_set <= head_entry[19:12];
      access_tag <= head_entry[11:0];
    end
  end

  // A miss waits for its beat at the read FIFO head
  assign access_valid = access_fill || access_read || access_marker;
  assign fill = access_fill && slot_free && fill_valid;
  assign hit_read = access_read && slot_free;
  assign access_go = fill || hit_read || (access_marker && slot_free);
  assign forward_data = access_marker ? 128'd0 : fill_data;

  // Data SRAMs, way w in SRAMs 4w to 4w+3
  for (genvar i = 0; i < 8; i++) begin : g_data
    localparam logic WAY = (i >= 4);

    rfc_sram_1p_256x32 u_data_sram (
      .clk        (clk),
      .enable     ((fill || hit_read) && access_way == WAY),
      .write      (fill),
      .address    (access_set),
      .write_data (fill_data[32 * (i % 4) +: 32]),
      .read_data  (sram_read_data[i])
    );
  end

  // Hit read in flight, then the capture registers of the read way
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_valid <= hit_read;
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_way <= access_way;
    read_slot <= slot_write_pointer;
    capture_way <= read_way;
    capture_slot <= read_slot;
  end

  for (genvar w = 0; w < 2; w++) begin : g_capture
    logic         capture_clk;
    logic [127:0] captured;

    rfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_valid && read_way == 1'(w)),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= {sram_read_data[4 * w + 3], sram_read_data[4 * w + 2], sram_read_data[4 * w + 1], sram_read_data[4 * w]};
    end

    assign way_data[w] = captured;
  end

  // Output buffer slots, reserved in order at the access stage
  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic         reserve;
    logic         complete;
    logic         slot_clk;
    logic [127:0] data;

    assign reserve = access_go && slot_write_pointer == 2'(i);
    assign complete = capture_valid && capture_slot == 2'(i);

    rfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (complete || (reserve && !hit_read)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= complete ? way_data[capture_way] : forward_data;
    end

    assign slot_data[i] = data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_ready[i] <= 1'b0;
        slot_command[i] <= 1'b0;
        slot_tag[i] <= 12'd0;
      end else begin
        if (reserve) begin
          slot_command[i] <= access_marker;
          slot_tag[i] <= access_tag;
        end
        if (complete || (reserve && !hit_read)) begin
          slot_ready[i] <= 1'b1;
        end else if (block_taken && slot_read_pointer == 2'(i)) begin
          slot_ready[i] <= 1'b0;
        end
      end
    end
  end

  assign slot_count_next = slot_count + {2'd0, access_go} - {2'd0, block_taken};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_write_pointer <= 2'd0;
      slot_read_pointer <= 2'd0;
      slot_count <= 3'd0;
      slot_free <= 1'b1;
    end else begin
      if (access_go) begin
        slot_write_pointer <= slot_write_pointer + 2'd1;
      end
      if (block_taken) begin
        slot_read_pointer <= slot_read_pointer + 2'd1;
      end
      slot_count <= slot_count_next;
      slot_free <= slot_count_next != 3'd4;
    end
  end

  // Block stream from the oldest slot
  assign block_valid = slot_ready[slot_read_pointer];
  assign block_command = slot_command[slot_read_pointer];
  assign block_tag = slot_tag[slot_read_pointer];
  assign block_taken = block_valid && block_ready;

  // The ready bit gates the data, so block_data is zero, never x, between blocks.
  always_comb begin
    block_data = 128'd0;
    for (int i = 0; i < 4; i++) begin
      if (slot_read_pointer == 2'(i) && slot_ready[i]) begin
        block_data = slot_data[i];
      end
    end
  end

  // Idle
  assign downstream_idle = (queue_count == 7'd0)
                           && !access_valid
                           && !read_valid
                           && !capture_valid
                           && (slot_count == 3'd0)
                           && reads_idle;
  assign cache_idle = downstream_idle && pipeline_idle;

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !result_valid || queue_count != 7'd64);
  assert property (@(posedge clk) disable iff (!rst_n) !access_go || !slot_ready[slot_write_pointer]);

endmodule
