// Reset synchroniser: asserts asynchronously, releases on clk after two
// stages and PIPELINE_STAGES more. test_mode bypasses it after the last stage
// so that scan controls the reset pin directly.
module rfc_reset_sync #(
  parameter int PIPELINE_STAGES = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic [PIPELINE_STAGES+1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[PIPELINE_STAGES:0], 1'b1};
    end
  end

  assign sync_rst_n = test_mode ? rst_n : stages[PIPELINE_STAGES+1];

endmodule
