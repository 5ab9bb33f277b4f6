// Register file in clk. It serves an access from the register port once the
// synchronised request is high, and only after it has seen that request low
// since its own reset, so an access acknowledged before a core reset is never
// performed twice. Event counters and error bits follow the units' pulses,
// and with CONTROL.stop_on_error set a bad read beat also clears enable.
module rfc_register_file (
  input  logic               clk,
  input  logic               rst_n,

  // register port, crossing
  input  logic               request,
  input  logic               hold_write,
  input  logic [7:0]         hold_addr,
  input  logic [31:0]        hold_wdata,
  output logic               acknowledge,
  output logic [31:0]        read_data,
  output logic               core_ready,

  // control
  output logic               enable,
  output logic               invalidate_pending,
  input  logic               invalidate_done,
  input  logic               sweeping,
  input  logic               front_idle,
  input  logic               cache_idle,

  // picture table
  output logic [15:0][27:0]  picture_base,
  output logic [15:0][27:0]  picture_stride,
  output logic [15:0][11:0]  picture_width,
  output logic [15:0][11:0]  picture_height,
  output logic [15:0]        picture_sized,

  // events
  input  logic               request_taken,
  input  logic               request_error,
  input  logic               hit,
  input  logic               miss,
  input  logic               axi_response_error,
  input  logic               rlast_error,
  input  logic               unexpected_beat,
  input  logic [7:0]         wait_cycles,
  input  logic [2:0]         wait_blocks,
  input  logic [rfc_pkg::LANES-1:0][3:0] lane_latency
);

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_ERROR = 8'h02;
  localparam logic [7:0] ADDR_REQUEST_COUNT = 8'h03;
  localparam logic [7:0] ADDR_HIT_COUNT = 8'h04;
  localparam logic [7:0] ADDR_MISS_COUNT = 8'h05;
  localparam logic [7:0] ADDR_LANE_WAIT_CYCLES = 8'h06;
  localparam logic [7:0] ADDR_LANE_WAIT_BLOCKS = 8'h07;
  localparam logic [7:0] ADDR_LANE_LATENCY = 8'h08;
  localparam logic [7:0] ADDR_PICTURE = 8'h10;

  logic request_high;
  logic [1:0] settle;
  logic armed;
  logic serve;
  logic write;
  logic [7:0] picture_offset;
  logic picture_select;
  logic [3:0] picture;
  logic [3:0] error;
  logic write_control;
  logic stop_on_error;
  logic write_error;
  logic [4:0] clear_count;
  logic [15:0] write_base;
  logic [15:0] write_stride;
  logic [15:0] write_size;
  logic [31:0] request_count;
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] lane_wait_cycles;
  logic [31:0] lane_wait_blocks;
  logic [31:0] read_value;

  // The request synchroniser's reset value reads as low, so serve waits for
  // a high request really sampled after the reset. core_ready waits for a
  // low one, once the synchroniser holds samples (settle).
  rfc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .in    (request),
    .out   (request_high)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // Handshake. Every term of serve falls as the core reset asserts, so the
  // reset cannot open read_data, which has no reset. armed is core_ready
  // with no acknowledge outstanding, as a flop for the same reason.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      acknowledge <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (settle[1] && !request_high) begin
        core_ready <= 1'b1;
      end
      if (serve) begin
        acknowledge <= 1'b1;
        armed <= 1'b0;
      end else if (settle[1] && !request_high) begin
        acknowledge <= 1'b0;
        armed <= 1'b1;
      end
    end
  end

  assign serve = request_high && armed;
  assign write = serve && hold_write;
  assign picture_offset = hold_addr - ADDR_PICTURE;
  assign picture_select = picture_offset < 8'h40;
  assign picture = picture_offset[5:2];

  // Write strobes, a cycle after the access is served, so that the served
  // request fans out to a few flops rather than the whole table. The
  // holding registers keep the write data until the next access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_control <= 1'b0;
      write_error <= 1'b0;
      clear_count <= '0;
      write_base <= '0;
      write_stride <= '0;
      write_size <= '0;
    end else begin
      write_control <= write && hold_addr == ADDR_CONTROL;
      write_error <= write && hold_addr == ADDR_ERROR;
      clear_count[0] <= write && hold_addr == ADDR_REQUEST_COUNT;
      clear_count[1] <= write && hold_addr == ADDR_HIT_COUNT;
      clear_count[2] <= write && hold_addr == ADDR_MISS_COUNT;
      clear_count[3] <= write && hold_addr == ADDR_LANE_WAIT_CYCLES;
      clear_count[4] <= write && hold_addr == ADDR_LANE_WAIT_BLOCKS;
      for (int p = 0; p < 16; p++) begin
        write_base[p] <= write && picture_select && picture == 4'(p) && picture_offset[1:0] == 2'd0;
        write_stride[p] <= write && picture_select && picture == 4'(p) && picture_offset[1:0] == 2'd1;
        write_size[p] <= write && picture_select && picture == 4'(p) && picture_offset[1:0] == 2'd2;
      end
    end
  end

  // Control. A bad beat's pulse wins over a CONTROL write in the same cycle
  // when stop_on_error was already set, so that a write cannot reopen intake
  // past the beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      stop_on_error <= 1'b0;
      invalidate_pending <= 1'b0;
    end else begin
      if (stop_on_error && (axi_response_error || rlast_error)) begin
        enable <= 1'b0;
      end else if (write_control) begin
        enable <= hold_wdata[0];
      end
      if (write_control) begin
        stop_on_error <= hold_wdata[2];
      end
      if (write_control && hold_wdata[1]) begin
        invalidate_pending <= 1'b1;
      end else if (invalidate_done) begin
        invalidate_pending <= 1'b0;
      end
    end
  end

  // Error bits, an event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (write_error && hold_wdata[i]) begin
          error[i] <= 1'b0;
        end
      end
      if (request_error) begin
        error[0] <= 1'b1;
      end
      if (axi_response_error) begin
        error[1] <= 1'b1;
      end
      if (rlast_error) begin
        error[2] <= 1'b1;
      end
      if (unexpected_beat) begin
        error[3] <= 1'b1;
      end
    end
  end

  // Counters, a write clears and the same cycle's events still count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_count <= '0;
      hit_count <= '0;
      miss_count <= '0;
      lane_wait_cycles <= '0;
      lane_wait_blocks <= '0;
    end else begin
      request_count <= clear_count[0] ? 32'(request_taken) : request_count + 32'(request_taken);
      hit_count <= clear_count[1] ? 32'(hit) : hit_count + 32'(hit);
      miss_count <= clear_count[2] ? 32'(miss) : miss_count + 32'(miss);
      lane_wait_cycles <= clear_count[3] ? 32'(wait_cycles) : lane_wait_cycles + 32'(wait_cycles);
      lane_wait_blocks <= clear_count[4] ? 32'(wait_blocks) : lane_wait_blocks + 32'(wait_blocks);
    end
  end

  // Picture table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_base <= '0;
      picture_stride <= '0;
      picture_width <= '0;
      picture_height <= '0;
      picture_sized <= '0;
    end else begin
      for (int p = 0; p < 16; p++) begin
        if (write_base[p]) begin
          picture_base[p] <= hold_wdata[31:4];
        end
        if (write_stride[p]) begin
          picture_stride[p] <= hold_wdata[31:4];
        end
        if (write_size[p]) begin
          picture_width[p] <= hold_wdata[11:0];
          picture_height[p] <= hold_wdata[27:16];
          picture_sized[p] <= hold_wdata[11:0] != '0 && hold_wdata[27:16] != '0;
        end
      end
    end
  end

  // Read multiplexer
  always_comb begin
    read_value = '0;
    if (picture_select) begin
      case (picture_offset[1:0])
        2'd0: read_value = {picture_base[picture], 4'd0};
        2'd1: read_value = {picture_stride[picture], 4'd0};
        2'd2: read_value = {4'd0, picture_height[picture], 4'd0, picture_width[picture]};
        default: read_value = '0;
      endcase
    end else begin
      case (hold_addr)
        ADDR_CONTROL: read_value = {29'd0, stop_on_error, invalidate_pending, enable};
        ADDR_STATUS: read_value = {30'd0, !(front_idle && cache_idle), sweeping};
        ADDR_ERROR: read_value = {28'd0, error};
        ADDR_REQUEST_COUNT: read_value = request_count;
        ADDR_HIT_COUNT: read_value = hit_count;
        ADDR_MISS_COUNT: read_value = miss_count;
        ADDR_LANE_WAIT_CYCLES: read_value = lane_wait_cycles;
        ADDR_LANE_WAIT_BLOCKS: read_value = lane_wait_blocks;
        ADDR_LANE_LATENCY: read_value = {16'd0, lane_latency};
        default: read_value = '0;
      endcase
    end
  end

  // Read data holding register, no reset for the same reason as the port's
  always_ff @(posedge clk) begin
    if (serve) begin
      read_data <= read_value;
    end
  end

endmodule
