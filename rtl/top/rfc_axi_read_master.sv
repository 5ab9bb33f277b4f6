// AXI read master of the block cache. Miss addresses wait in a 4-entry
// request queue for the AR register, which holds each until axi_arready.
// Read beats are registered at the pins and written into an 8-entry read
// FIFO whose head the fill path takes. axi_rready is high while three or more
// entries are free, which covers the two beats that can still arrive once
// it has fallen.
module rfc_axi_read_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // miss addresses
  input  logic         request_valid,
  input  logic [27:0]  request_address,
  output logic         request_release,

  // AXI4 read
  output logic [31:0]  axi_araddr,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // read FIFO head
  output logic         fill_valid,
  output logic [127:0] fill_data,
  input  logic         fill_taken,

  // status and events
  output logic         reads_idle,
  output logic         axi_response_error,
  output logic         rlast_error,
  output logic         unexpected_beat
);

  // Request queue
  logic [27:0]  request_entry [4];
  logic [1:0]   request_write_pointer;
  logic [1:0]   request_read_pointer;
  logic [2:0]   request_count;
  logic         request_waiting;
  logic         address_free;
  logic         from_queue;
  logic         direct;
  logic         queue_push;

  // AR register
  logic         arvalid_q;
  logic [27:0]  araddr_q;
  logic         address_sent;
  logic [5:0]   outstanding;

  // Pin registers
  logic         rvalid_q;
  logic         rready_seen;
  logic [1:0]   rresp_q;
  logic         rlast_q;
  logic [127:0] rdata_q;
  logic         rdata_clk;
  logic         beat;
  logic         beat_expected;

  // Read FIFO
  logic [127:0] fifo_entry [8];
  logic [2:0]   fifo_write_pointer;
  logic [2:0]   fifo_read_pointer;
  logic [3:0]   fifo_count;
  logic [3:0]   fifo_count_next;
  logic         rready_q;
  logic         fill_valid_q;

  // Events
  logic         response_error_q;
  logic         rlast_error_q;
  logic         unexpected_q;

  // Request queue, bypassed when empty and the AR register is free
  assign request_waiting = request_count != 3'd0;
  assign address_free = !arvalid_q || axi_arready;
  assign from_queue = address_free && request_waiting;
  assign direct = address_free && !request_waiting && request_valid;
  assign queue_push = request_valid && !direct;
  assign request_release = from_queue || direct;

  for (genvar i = 0; i < 4; i++) begin : g_request
    logic        entry_clk;
    logic [27:0] entry;

    rfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && request_write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= request_address;
    end

    assign request_entry[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write_pointer <= 2'd0;
      request_read_pointer <= 2'd0;
      request_count <= 3'd0;
    end else begin
      if (queue_push) begin
        request_write_pointer <= request_write_pointer + 2'd1;
      end
      if (from_queue) begin
        request_read_pointer <= request_read_pointer + 2'd1;
      end
      request_count <= request_count + {2'd0, queue_push} - {2'd0, from_queue};
    end
  end

  // AR register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
      araddr_q <= 28'd0;
    end else if (address_free) begin
      arvalid_q <= request_waiting || request_valid;
      if (request_waiting) begin
        araddr_q <= request_entry[request_read_pointer];
      end else if (request_valid) begin
        araddr_q <= request_address;
      end
    end
  end

  assign axi_arvalid = arvalid_q;
  assign axi_araddr = {araddr_q, 4'd0};
  assign address_sent = arvalid_q && axi_arready;

  // Read inputs straight into flops; the handshake is judged a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      rready_seen <= 1'b0;
      rresp_q <= 2'd0;
      rlast_q <= 1'b0;
    end else begin
      rvalid_q <= axi_rvalid;
      rready_seen <= rready_q;
      rresp_q <= axi_rresp;
      rlast_q <= axi_rlast;
    end
  end

  rfc_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rready_q),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= axi_rdata;
  end

  // A beat with no read outstanding is dropped
  assign beat = rvalid_q && rready_seen;
  assign beat_expected = beat && outstanding != 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 6'd0;
    end else begin
      outstanding <= outstanding + {5'd0, address_sent} - {5'd0, beat_expected};
    end
  end

  // Read FIFO
  for (genvar i = 0; i < 8; i++) begin : g_fifo
    logic         entry_clk;
    logic [127:0] entry;

    rfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_expected && fifo_write_pointer == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= rdata_q;
    end

    assign fifo_entry[i] = entry;
  end

  assign fifo_count_next = fifo_count + {3'd0, beat_expected} - {3'd0, fill_taken};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= 3'd0;
      fifo_read_pointer <= 3'd0;
      fifo_count <= 4'd0;
      fill_valid_q <= 1'b0;
      rready_q <= 1'b0;
    end else begin
      if (beat_expected) begin
        fifo_write_pointer <= fifo_write_pointer + 3'd1;
      end
      if (fill_taken) begin
        fifo_read_pointer <= fifo_read_pointer + 3'd1;
      end
      fifo_count <= fifo_count_next;
      fill_valid_q <= fifo_count_next != 4'd0;
      rready_q <= fifo_count_next <= 4'd5;
    end
  end

  assign axi_rready = rready_q;
  assign fill_valid = fill_valid_q;
  assign fill_data = fifo_entry[fifo_read_pointer];

  // Beat events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_error_q <= 1'b0;
      rlast_error_q <= 1'b0;
      unexpected_q <= 1'b0;
    end else begin
      response_error_q <= beat && rresp_q != 2'd0;
      rlast_error_q <= beat && !rlast_q;
      unexpected_q <= beat && outstanding == 6'd0;
    end
  end

  assign axi_response_error = response_error_q;
  assign rlast_error = rlast_error_q;
  assign unexpected_beat = unexpected_q;
  assign reads_idle = !request_waiting && !arvalid_q && outstanding == 6'd0 && fifo_count == 4'd0;

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !queue_push || request_count != 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) outstanding <= 6'd32);
  assert property (@(posedge clk) disable iff (!rst_n) !beat_expected || fifo_count != 4'd8);
  assert property (@(posedge clk) disable iff (!rst_n) !fill_taken || fill_valid);

endmodule
