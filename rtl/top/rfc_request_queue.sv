// Request queue. The mc_* pins are registered raw, each taken request is
// checked against its fields and the picture table, and valid ones wait here
// for the footprint mapper. A request taken while an invalidate is pending is
// held until the bit clears, so it is served from the swept cache.
module rfc_request_queue
  import rfc_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // control
  input  logic              enable,
  input  logic              invalidate_pending,
  input  logic              sweeping,

  // request port
  input  logic              mc_valid,
  output logic              mc_ready,
  input  logic [63:0]       mc_data,

  // picture table
  input  logic [15:0]       picture_sized,

  // events
  output logic              request_taken,
  output logic              request_error,

  // to the footprint mapper
  output logic              request_valid,
  input  logic              request_ready,
  output logic [15:0]       request_x,
  output logic [15:0]       request_y,
  output logic [1:0]        request_width_code,
  output logic [1:0]        request_height_code,
  output logic [3:0]        request_picture,
  output logic [5:0]        request_step,

  // status
  output logic              queue_pending,
  output logic              queue_idle
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS = REQ_RESERVED_LSB;

  // pin registers
  logic        pin_valid;
  logic        pin_ready;
  logic        pin_late;
  logic [63:0] pin_data;
  logic        pin_clk;

  rfc_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (mc_ready),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= mc_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
      pin_late <= 1'b0;
    end else begin
      pin_valid <= mc_valid;
      pin_ready <= mc_ready;
      pin_late <= invalidate_pending;
    end
  end

  // field check
  logic       taken;
  logic [1:0] width_code;
  logic [1:0] height_code;
  logic [3:0] picture;
  logic [5:0] step;
  logic       fields_valid;
  logic       push;

  assign taken = pin_valid && pin_ready;
  assign width_code = pin_data[REQ_WIDTH_LSB +: 2];
  assign height_code = pin_data[REQ_HEIGHT_LSB +: 2];
  assign picture = pin_data[REQ_PICTURE_LSB +: 4];
  assign step = pin_data[REQ_STEP_LSB +: 6];

  always_comb begin
    fields_valid = 1'b1;
    if (width_code == 2'd3 || height_code == 2'd3) begin
      fields_valid = 1'b0;
    end
    if (step < 6'd16 || step > 6'd32) begin
      fields_valid = 1'b0;
    end
    if (pin_data[63:REQ_RESERVED_LSB] != '0) begin
      fields_valid = 1'b0;
    end
    // one bit a picture, written with its size, so the 24-bit size
    // multiplexer and zero test stay off the path to mc_ready
    if (!picture_sized[picture]) begin
      fields_valid = 1'b0;
    end
  end

  assign push = taken && fields_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_taken <= 1'b0;
      request_error <= 1'b0;
    end else begin
      request_taken <= push;
      request_error <= taken && !fields_valid;
    end
  end

  // queue storage
  logic [ENTRY_BITS-1:0]   entry_data [DEPTH];
  logic [DEPTH-1:0]        entry_late;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_next;
  logic                    head_held;
  logic                    pop;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    rfc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= pin_data[ENTRY_BITS-1:0];
    end

    assign entry_data[i] = stored;

    // late marks clear as soon as the invalidate has finished
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_late[i] <= 1'b0;
      end else if (push && write_pointer == POINTER_BITS'(i)) begin
        entry_late[i] <= pin_late && invalidate_pending;
      end else begin
        entry_late[i] <= entry_late[i] && invalidate_pending;
      end
    end
  end

  assign head_held = entry_late[read_pointer] && invalidate_pending;
  assign request_valid = count != '0 && !head_held;
  assign pop = request_valid && request_ready;
  assign count_next = count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  // head fields
  logic [ENTRY_BITS-1:0] head;

  assign head = entry_data[read_pointer];
  assign request_x = head[REQ_X_LSB +: 16];
  assign request_y = head[REQ_Y_LSB +: 16];
  assign request_width_code = head[REQ_WIDTH_LSB +: 2];
  assign request_height_code = head[REQ_HEIGHT_LSB +: 2];
  assign request_picture = head[REQ_PICTURE_LSB +: 4];
  assign request_step = head[REQ_STEP_LSB +: 6];

  // ready for the next cycle
  // A transfer may be under way in this cycle and another in the next one,
  // and both land in the queue before a pop can be relied on.
  // Push settles last, behind the field check, so the sum is formed both
  // ways and push only selects.
  logic [POINTER_BITS:0] settled;
  logic                  room_without_push;
  logic                  room_with_push;
  logic                  room;

  assign settled = count - (POINTER_BITS+1)'(pop) + (POINTER_BITS+1)'(mc_ready);
  assign room_without_push = settled < (POINTER_BITS+1)'(DEPTH);
  assign room_with_push = settled < (POINTER_BITS+1)'(DEPTH - 1);
  assign room = push ? room_with_push : room_without_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mc_ready <= 1'b0;
    end else begin
      mc_ready <= enable && !invalidate_pending && !sweeping && room;
    end
  end

  // status
  assign queue_pending = request_valid || (taken && !(pin_late && invalidate_pending));
  assign queue_idle = count == '0 && !taken;

  // never written while full
  assert property (@(posedge clk) disable iff (!rst_n) (push) |-> (count != (POINTER_BITS+1)'(DEPTH) || pop));

endmodule
