// Two resets in one clock and one crossing, from source_q into target_q
module rdc_pair (
  input  logic clk,
  input  logic rst_a_n,
  input  logic rst_b_n,
  input  logic test_mode,
  input  logic data,
  output logic result
);

  logic functional_rst_b_n;
  logic source_q;
  logic follower_q;
  logic neighbour_q;
  logic target_q;
  logic plain_q;

  // scan takes rst_a_n for both resets
  assign functional_rst_b_n = test_mode ? rst_a_n : rst_b_n;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      source_q <= 1'b0;
      follower_q <= 1'b0;
    end else begin
      source_q <= data;
      follower_q <= source_q;
    end
  end

  always_ff @(posedge clk or negedge functional_rst_b_n) begin
    if (!functional_rst_b_n) begin
      neighbour_q <= 1'b0;
      target_q <= 1'b0;
    end else begin
      neighbour_q <= data;
      target_q <= source_q & neighbour_q;
    end
  end

  always_ff @(posedge clk) begin
    plain_q <= data;
  end

  assign result = follower_q ^ target_q ^ plain_q;

endmodule
