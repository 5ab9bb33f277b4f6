// Row reconstruction: each cycle one row of eight samples is the row above
// (the base for row 0) plus its residuals, clipped to 0 to 255. The row
// register also drives the line buffer's write port in the next cycle.
module rfc_row_reconstruct
  import rfc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              row_valid,
  input  logic [1:0]        row_index,
  input  logic signed [9:0] row_residual [BLOCK_WIDTH],
  input  logic [7:0]        row_base,
  input  logic              row_bank,
  input  logic [5:0]        row_slot,

  output logic [1:0]        write_enable,
  output logic [7:0]        write_address,
  output logic [63:0]       write_data,
  output logic              last_write
);

  logic [7:0]  sample_q [BLOCK_WIDTH];
  logic [7:0]  sample_next [BLOCK_WIDTH];
  logic [7:0]  address_q;
  logic [1:0]  enable_q;
  logic        last_q;
  logic        row_clk;

  // Add and clip
  always_comb begin
    for (int c = 0; c < BLOCK_WIDTH; c++) begin
      logic [7:0] prediction;
      logic signed [10:0] sum;
      prediction = (row_index == 2'd0) ? row_base : sample_q[c];
      sum = signed'({3'b000, prediction}) + 11'(row_residual[c]);
      if (sum < 0) begin
        sample_next[c] = 8'd0;
      end else if (sum > 11'sd255) begin
        sample_next[c] = 8'd255;
      end else begin
        sample_next[c] = sum[7:0];
      end
    end
  end

  rfc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    sample_q <= sample_next;
    address_q <= {row_slot, row_index};
  end

  // Write strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
      last_q <= 1'b0;
    end else begin
      enable_q[0] <= row_valid && !row_bank;
      enable_q[1] <= row_valid && row_bank;
      last_q <= row_valid && (row_index == 2'd3);
    end
  end

  assign write_enable = enable_q;
  assign write_address = address_q;
  assign last_write = last_q;

  always_comb begin
    for (int c = 0; c < BLOCK_WIDTH; c++) begin
      write_data[8 * c +: 8] = sample_q[c];
    end
  end

endmodule
