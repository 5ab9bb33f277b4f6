// Register port front end in cfg_clk. It copies each four-phase access into
// holding registers and hands it to the register file over a request and
// acknowledge pair. When core_ready falls before the acknowledge, the
// request is dropped and raised again once the core side is back, so an
// access the host is still waiting for always completes.
module rfc_register_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        crossing_rst_n,

  // host side
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  // core side, crossing
  output logic        request,
  output logic        hold_write,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RESEND,
    DONE
  } state_t;

  state_t state;
  logic idle;
  logic cfg_req_q;
  logic cfg_write_q;
  logic [7:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic acknowledge_sync;
  logic core_ready_sync;
  logic acknowledge_low;
  logic core_ready_port;
  logic take;
  logic taken;
  logic start;

  // Pin registers
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_req_q <= 1'b0;
    end else begin
      cfg_req_q <= cfg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // Acknowledge synchronisers, also cleared by a core reset, so that an
  // acknowledge still in flight when the core reset hits is never taken.
  // Only cfg_ack takes their outputs, so a clear close to an edge cannot
  // split the state machine.
  rfc_sync u_acknowledge_sync (
    .clk   (cfg_clk),
    .rst_n (crossing_rst_n),
    .in    (acknowledge),
    .out   (acknowledge_sync)
  );

  rfc_sync u_core_ready_sync (
    .clk   (cfg_clk),
    .rst_n (crossing_rst_n),
    .in    (core_ready),
    .out   (core_ready_sync)
  );

  // Port synchronisers, cleared by the port reset alone. The acknowledge
  // is synchronised inverted, so that every term of start falls as the
  // port reset asserts and start cannot open the holding registers then.
  rfc_sync u_acknowledge_low_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .in    (!acknowledge),
    .out   (acknowledge_low)
  );

  rfc_sync u_core_ready_port_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .in    (core_ready),
    .out   (core_ready_port)
  );

  // The access is taken once both acknowledge synchronisers have it. Read
  // data follows the port synchroniser alone, which a core reset does not
  // clear, so cfg_rdata is whole whenever cfg_ack rises.
  assign take = state == REQUEST && acknowledge_sync && core_ready_sync && !acknowledge_low;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_rdata <= '0;
    end else if (state == REQUEST && !acknowledge_low && !cfg_ack) begin
      cfg_rdata <= read_data;
    end
  end

  // Acknowledge to the host, held until cfg_req falls. The state machine
  // sees it a cycle later, through taken.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_ack <= 1'b0;
      taken <= 1'b0;
    end else begin
      cfg_ack <= cfg_ack ? cfg_req_q : take;
      taken <= cfg_ack;
    end
  end

  assign start = idle && cfg_req_q && core_ready_port && acknowledge_low;

  // Holding registers, never reset so that a crossing access stays intact
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      hold_write <= cfg_write_q;
      hold_addr <= cfg_addr_q;
      hold_wdata <= cfg_wdata_q;
    end
  end

  // Handshake. idle marks IDLE but resets to 0, for the same reason.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      state <= IDLE;
      idle <= 1'b0;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          idle <= !start;
          if (start) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end

        // taken is checked first: once cfg_ack has risen the access is
        // done, even if a core reset follows at once
        REQUEST: begin
          if (taken) begin
            request <= 1'b0;
            state <= DONE;
          end else if (!core_ready_port) begin
            request <= 1'b0;
            state <= RESEND;
          end
        end

        RESEND: begin
          if (core_ready_port && acknowledge_low) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end

        default: begin
          if (!cfg_req_q) begin
            idle <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
