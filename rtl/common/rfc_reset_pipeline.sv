// Reset distribution stages behind a reset synchroniser. They are part of
// the synchroniser, so they are kept out of the scan chains.
module rfc_reset_pipeline #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic sync_rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic pipelined_rst_n
);

  logic [STAGES-1:0] stages;

  // Asserts with the synchroniser's output, without a clock
  always_ff @(posedge clk or negedge sync_rst_n) begin
    if (!sync_rst_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], 1'b1};
    end
  end

  // Scan drives the reset pin directly
  assign pipelined_rst_n = test_mode ? test_rst_n : stages[STAGES-1];

endmodule
