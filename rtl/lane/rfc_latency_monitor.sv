// Latency monitor: times each block from its input register to the write of
// its last row and keeps the longest time seen, saturating at 15. Blocks
// arrive at least four cycles apart, so two timers cover the blocks in
// flight.
module rfc_latency_monitor (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       block_start,
  input  logic       block_end,

  output logic [3:0] latency
);

  logic [1:0] busy_q;
  logic [3:0] age_q [2];
  logic       start_pointer_q;
  logic       end_pointer_q;
  logic [3:0] longest_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= '0;
      age_q[0] <= '0;
      age_q[1] <= '0;
      start_pointer_q <= 1'b0;
      end_pointer_q <= 1'b0;
      longest_q <= '0;
    end else begin
      // Timers. A block is seen here one cycle after its beat was
      // registered, so its timer starts at 2 for the cycle that follows.
      for (int k = 0; k < 2; k++) begin
        if (block_start && (start_pointer_q == 1'(k))) begin
          busy_q[k] <= 1'b1;
          age_q[k] <= 4'd2;
        end else if (block_end && (end_pointer_q == 1'(k))) begin
          busy_q[k] <= 1'b0;
        end else if (busy_q[k] && (age_q[k] != 4'd15)) begin
          age_q[k] <= age_q[k] + 4'd1;
        end
      end

      if (block_start) begin
        start_pointer_q <= !start_pointer_q;
      end
      if (block_end) begin
        end_pointer_q <= !end_pointer_q;
      end

      // Longest seen
      if (block_end && (age_q[end_pointer_q] > longest_q)) begin
        longest_q <= age_q[end_pointer_q];
      end
    end
  end

  assign latency = longest_q;

endmodule
