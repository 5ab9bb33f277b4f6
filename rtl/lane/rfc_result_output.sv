// Result output. Samples of an output row, from one or two passes, are
// collected in the tail entry of a result queue, and a row leaves the queue
// on res_valid whenever a credit is in hand. The queue lets the walker issue
// rows against credits plus queue room, so the credit loop need not cover
// the resampler pipeline. res_done follows the last row of a command.
module rfc_result_output
  import rfc_pkg::*;
#(
  parameter int UNITS = 4,
  parameter int DEPTH = 8,
  parameter int CREDITS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [UNITS-1:0] sample_valid,
  input  logic             sample_pass,
  input  logic [7:0]       samples [UNITS],
  input  logic             row_complete,
  input  logic             row_final,

  input  logic             credit_return,
  output logic             res_valid,
  output logic [31:0]      res_data,
  output logic             res_done
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [31:0]             row_q [DEPTH];
  logic [DEPTH-1:0]        final_q;
  logic [POINTER_BITS-1:0] tail_q;
  logic [POINTER_BITS-1:0] head_q;
  logic [POINTER_BITS:0]   count_q;
  logic [CREDIT_BITS-1:0]  credits_q;
  logic                    send;
  logic                    done_pending_q;
  logic                    row_clk;

  // Queue entries
  rfc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (|sample_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int j = 0; j < LANE_COLUMNS; j++) begin
      if (sample_valid[j % UNITS] && (sample_pass == 1'(j / UNITS))) begin
        row_q[tail_q][8 * j +: 8] <= samples[j % UNITS];
      end
    end
  end

  // Queue control and credits
  assign send = (count_q != '0) && (credits_q != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_q <= '0;
      tail_q <= '0;
      head_q <= '0;
      count_q <= '0;
      credits_q <= CREDIT_BITS'(CREDITS);
    end else begin
      if (row_complete) begin
        final_q[tail_q] <= row_final;
        tail_q <= tail_q + 1'b1;
      end
      if (send) begin
        head_q <= head_q + 1'b1;
      end
      count_q <= count_q + (POINTER_BITS + 1)'(row_complete) - (POINTER_BITS + 1)'(send);
      credits_q <= credits_q - CREDIT_BITS'(send) + CREDIT_BITS'(credit_return);
    end
  end

  // Outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
      done_pending_q <= 1'b0;
      res_done <= 1'b0;
    end else begin
      res_valid <= send;
      if (send) begin
        res_data <= row_q[head_q];
      end
      done_pending_q <= send && final_q[head_q];
      res_done <= done_pending_q;
    end
  end

endmodule
