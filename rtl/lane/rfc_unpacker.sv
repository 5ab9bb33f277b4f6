// Block unpacker. The first stage splits a block into base, decoded row
// shifts and 4-bit codes {q, b}; the second dequantizes all 32 residuals
// into a row queue that hands one row of eight d[n] to the reconstruction
// each cycle for the next four cycles.
module rfc_unpacker
  import rfc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              block_valid,
  input  logic [127:0]      block_data,
  input  logic              block_bank,
  input  logic [5:0]        block_slot,

  output logic              row_valid,
  output logic [1:0]        row_index,
  output logic signed [9:0] row_residual [BLOCK_WIDTH],
  output logic [7:0]        row_base,
  output logic              row_bank,
  output logic [5:0]        row_slot
);

  localparam int SAMPLES = BLOCK_WIDTH * BLOCK_HEIGHT;

  // d = (q << s) + (b << (s - 1)) is ({q, b} << s) >> 1, and with s = 0
  // the shift drops b as the format asks
  function automatic logic signed [9:0] dequantize(input logic [3:0] code, input logic [7:0] shift);
    logic signed [10:0] scaled;
    scaled = '0;
    for (int k = 0; k < 8; k++) begin
      if (shift[k]) begin
        scaled = scaled | (11'(signed'(code)) <<< k);
      end
    end
    return scaled[10:1];
  endfunction

  logic                        fields_valid_q;
  logic [7:0]                  fields_base_q;
  logic [7:0]                  fields_shift_q [BLOCK_HEIGHT];
  logic [2:0]                  fields_code_q [SAMPLES];
  logic [BLK_REFINE_COUNT-1:0] fields_refine_q;
  logic                        fields_bank_q;
  logic [5:0]                  fields_slot_q;
  logic                        fields_clk;
  logic [SAMPLES-1:0]          refine;

  logic                        queue_valid_q;
  logic [1:0]                  queue_index_q;
  logic signed [9:0]           queue_residual_q [BLOCK_HEIGHT][BLOCK_WIDTH];
  logic [7:0]                  queue_base_q;
  logic                        queue_bank_q;
  logic [5:0]                  queue_slot_q;
  logic                        queue_clk;

  // Stage 1: fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fields_valid_q <= 1'b0;
    end else begin
      fields_valid_q <= block_valid;
    end
  end

  rfc_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (block_valid),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    fields_base_q <= block_data[BLK_BASE_LSB +: 8];
    for (int r = 0; r < BLOCK_HEIGHT; r++) begin
      fields_shift_q[r] <= 8'b1 << block_data[BLK_STEP_LSB + 3 * r +: 3];
    end
    for (int n = 0; n < SAMPLES; n++) begin
      fields_code_q[n] <= block_data[BLK_RESIDUAL_LSB + 3 * n +: 3];
    end
    fields_refine_q <= block_data[BLK_REFINE_LSB +: BLK_REFINE_COUNT];
    fields_bank_q <= block_bank;
    fields_slot_q <= block_slot;
  end

  // Stage 2: dequantized rows, shifted out one row a cycle
  assign refine = {{(SAMPLES - BLK_REFINE_COUNT){1'b0}}, fields_refine_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid_q <= 1'b0;
      queue_index_q <= '0;
    end else if (fields_valid_q) begin
      queue_valid_q <= 1'b1;
      queue_index_q <= '0;
    end else if (queue_valid_q) begin
      queue_valid_q <= queue_index_q != 2'd3;
      queue_index_q <= queue_index_q + 2'd1;
    end
  end

  rfc_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (fields_valid_q || queue_valid_q),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (fields_valid_q) begin
      for (int r = 0; r < BLOCK_HEIGHT; r++) begin
        for (int c = 0; c < BLOCK_WIDTH; c++) begin
          queue_residual_q[r][c] <= dequantize({fields_code_q[BLOCK_WIDTH * r + c], refine[BLOCK_WIDTH * r + c]}, fields_shift_q[r]);
        end
      end
      queue_base_q <= fields_base_q;
      queue_bank_q <= fields_bank_q;
      queue_slot_q <= fields_slot_q;
    end else begin
      for (int r = 0; r < BLOCK_HEIGHT - 1; r++) begin
        queue_residual_q[r] <= queue_residual_q[r + 1];
      end
    end
  end

  assign row_valid = queue_valid_q;
  assign row_index = queue_index_q;
  assign row_residual = queue_residual_q[0];
  assign row_base = queue_base_q;
  assign row_bank = queue_bank_q;
  assign row_slot = queue_slot_q;

endmodule
