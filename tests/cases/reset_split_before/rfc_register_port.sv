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
  logic cfg_req_q;
  logic cfg_write_q;
  logic [7:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic acknowledge_sync;
  logic core_ready_sync;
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

  // A core reset also clears both synchronisers, at once, so an acknowledge
  // still in flight from before it is never taken. A new access waits for
  // core_ready_sync, which is high only once both synchronisers hold real
  // samples again.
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

  assign start = state == IDLE && cfg_req_q && core_ready_sync && !acknowledge_sync;

  // Holding registers, never reset so that a crossing access stays intact
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      hold_write <= cfg_write_q;
      hold_addr <= cfg_addr_q;
      hold_wdata <= cfg_wdata_q;
    end
  end

  // Handshake
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end

        // core_ready is checked first, so an access that the core side
        // lost in its reset is sent again
        REQUEST: begin
          if (!core_ready_sync) begin
            request <= 1'b0;
            state <= RESEND;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            cfg_ack <= 1'b1;
            cfg_rdata <= read_data;
            state <= DONE;
          end
        end

        RESEND: begin
          if (core_ready_sync && !acknowledge_sync) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end

        default: begin
          if (!cfg_req_q) begin
            cfg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
