// AXI4 read fabric over the model's DRAM image, in order, with latency and back-pressure
module rfc_axi_fabric (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  araddr,
  input  logic         arvalid,
  output logic         arready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);
  import rfc_model_pkg::*;
  import rfc_bench_pkg::*;

  typedef struct {
    bit [27:0] address;
    longint due;
  } read_t;

  read_t pending [$];
  longint cycle = 0;
  bit beat_is_stray = 0;
  bit [27:0] beat_address = '0;
  logic arvalid_last = 0;
  logic arready_last = 0;
  logic [31:0] araddr_last = '0;

  initial begin
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
  end

  // One beat of a read with the fault given as its ERROR bit: SLVERR, or axi_rlast low
  task automatic send_fault(read_t read, bit [31:0] fault);
    beat_is_stray = 0;
    beat_address = read.address;
    rdata <= model.dram_read(read.address);
    rresp <= fault == ERROR_RESPONSE ? 2'd2 : 2'd0;
    rlast <= fault != ERROR_RLAST;
    rvalid <= 1;
    if (fault == ERROR_RESPONSE) fabric.response_errors_sent++;
    if (fault == ERROR_RLAST) fabric.rlast_errors_sent++;
  endtask

  // The knobs and records live in fabric, an object of the bench package
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arready <= 0;
      rvalid <= 0;
      rlast <= 0;
      rresp <= 0;
      pending.delete();
      arvalid_last = 0;
      arready_last = 0;
      beat_is_stray = 0;
      if (fabric != null) begin
        fabric.outstanding = 0;
        fabric.clear_records();
      end
    end else begin
      cycle++;

      // Address channel
      if (arvalid_last && !arready_last && (arvalid !== 1'b1 || araddr !== araddr_last)) begin
        fail($sformatf("axi_arvalid or axi_araddr changed before axi_arready (address %08h, now %08h valid %b)",
                       araddr_last, araddr, arvalid));
      end
      if (arvalid === 1'b1 && arready) begin
        read_t read;
        if (araddr[3:0] != 4'd0) fail($sformatf("axi_araddr %08h is not 16-byte aligned", araddr));
        read.address = araddr[31:4];
        read.due = cycle + longint'(fabric.random.range(fabric.latency_min, fabric.latency_max));
        pending.push_back(read);
        fabric.read_log.push_back(read.address);
        fabric.reads++;
        fabric.outstanding++;
        if (fabric.outstanding > fabric.max_outstanding) fabric.max_outstanding = fabric.outstanding;
        if (fabric.outstanding > 32) fail($sformatf("%0d reads outstanding", fabric.outstanding));
      end
      arvalid_last = arvalid;
      arready_last = arready;
      araddr_last = araddr;
      arready <= fabric.random.chance(fabric.ar_ready_percent);

      // Read channel
      if (rvalid && rready === 1'b1) begin
        fabric.beats++;
        fabric.beat_cycles.push_back(cycle);
        fabric.beat_addresses.push_back(beat_address);
        if (beat_is_stray) fabric.stray_beats++;
        else fabric.outstanding--;
      end
      if (!rvalid || rready === 1'b1) begin
        if (fabric.stray_request) begin
          fabric.stray_request = 0;
          beat_is_stray = 1;
          beat_address = '1;
          rdata <= {fabric.random.next(), fabric.random.next(), fabric.random.next(), fabric.random.next()};
          rresp <= 2'd0;
          rlast <= 1;
          rvalid <= 1;
        end else if (fabric.steered_fault != 0 && $realtime > fabric.steered_after) begin
          // The steered beat goes out at the first edge after its time, even with the data held
          if (pending.size() == 0) begin
            fail("no read waits for the steered beat");
          end else begin
            read_t read;
            read = pending.pop_front();
            send_fault(read, fabric.steered_fault);
          end
          fabric.steered_fault = 0;
        end else if (pending.size() > 0 && pending[0].due <= cycle && !fabric.hold_data && fabric.next_fault != 0) begin
          read_t read;
          read = pending.pop_front();
          send_fault(read, fabric.next_fault);
          fabric.next_fault = 0;
        end else if (pending.size() > 0 && pending[0].due <= cycle && !fabric.hold_data &&
                     fabric.random.chance(fabric.r_valid_percent)) begin
          read_t read;
          read = pending.pop_front();
          beat_is_stray = 0;
          beat_address = read.address;
          rdata <= model.dram_read(read.address);
          if (fabric.random.chance(fabric.response_error_percent)) begin
            rresp <= 2'(fabric.random.range(1, 3));
            fabric.response_errors_sent++;
          end else begin
            rresp <= 2'd0;
          end
          if (fabric.random.chance(fabric.rlast_error_percent)) begin
            rlast <= 0;
            fabric.rlast_errors_sent++;
          end else begin
            rlast <= 1;
          end
          rvalid <= 1;
        end else begin
          rvalid <= 0;
        end
      end
    end
  end

endmodule
