// Command queue: command words enter the queue as soon as they are
// registered, but an entry becomes visible to the resampler only after a
// delay line as long as the block path, so every block sent before the
// command has its last row written by then. The queue shifts on a pop, so
// the head is always entry 0. The resampler pops a command when it starts
// it, and the top counts that command until its res_done, so of the four
// commands the top lets a lane hold, at most three wait here. All four could
// wait only in an idle lane, which starts a command 10 cycles after it is
// registered, whereas four commands with a block beat between each take at
// least 12 cycles to arrive.
module rfc_command_queue #(
  parameter int WIDTH = 107,
  parameter int DEPTH = 3,
  parameter int DELAY = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             command_valid,
  input  logic [WIDTH-1:0] command_word,

  output logic             head_valid,
  output logic [WIDTH-1:0] head,
  input  logic             pop
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]      entry_q [DEPTH];
  logic [COUNT_BITS-1:0] stored_q;
  logic [COUNT_BITS-1:0] visible_q;
  logic [DELAY-1:0]      delay_q;
  logic [COUNT_BITS-1:0] write_index;
  logic                  entry_clk;

  // Delay line and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_q <= '0;
      stored_q <= '0;
      visible_q <= '0;
    end else begin
      delay_q <= {delay_q[DELAY-2:0], command_valid};
      stored_q <= stored_q + COUNT_BITS'(command_valid) - COUNT_BITS'(pop);
      visible_q <= visible_q + COUNT_BITS'(delay_q[DELAY-1]) - COUNT_BITS'(pop);
    end
  end

  // Never more than DEPTH commands waiting
  overflow : assert property (@(posedge clk) disable iff (!rst_n) !(command_valid && !pop && (stored_q == COUNT_BITS'(DEPTH))));

  // Entries
  assign write_index = stored_q - COUNT_BITS'(pop);

  rfc_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (command_valid || pop),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (command_valid && (write_index == COUNT_BITS'(e))) begin
        entry_q[e] <= command_word;
      end else if (pop && (e < DEPTH - 1)) begin
        entry_q[e] <= entry_q[(e + 1) % DEPTH];
      end
    end
  end

  assign head_valid = visible_q != '0;
  assign head = entry_q[0];

endmodule
