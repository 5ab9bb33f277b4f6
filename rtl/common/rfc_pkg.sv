// Shared sizes, field positions and the resampler's coefficient table
package rfc_pkg;

  // Sizing parameter: resampler output columns per lane, 2 to 4
  localparam int RESAMPLER_COLUMNS = 4;

  // Block geometry
  localparam int LANES = 4;
  localparam int LANE_COLUMNS = 4;
  localparam int BLOCK_WIDTH = 8;
  localparam int BLOCK_HEIGHT = 4;
  localparam int SLOTS = 64;

  // Request word (mc_data)
  localparam int REQ_X_LSB = 0;       // signed, 1/16 sample
  localparam int REQ_Y_LSB = 16;      // signed, 1/16 sample
  localparam int REQ_WIDTH_LSB = 32;  // 0: 4, 1: 8, 2: 16
  localparam int REQ_HEIGHT_LSB = 34; // 0: 4, 1: 8, 2: 16
  localparam int REQ_PICTURE_LSB = 36;
  localparam int REQ_STEP_LSB = 40;   // 16 (scale 1) to 32 (scale 1/2)
  localparam int REQ_RESERVED_LSB = 46;

  // Block word
  localparam int BLK_BASE_LSB = 0;
  localparam int BLK_STEP_LSB = 8;
  localparam int BLK_RESIDUAL_LSB = 20;
  localparam int BLK_REFINE_LSB = 116;
  localparam int BLK_REFINE_COUNT = 12;

  // Command beat word
  localparam int CMD_X_LSB = 0;       // 17 bits signed
  localparam int CMD_Y_LSB = 17;      // 16 bits signed
  localparam int CMD_STEP_LSB = 33;   // 6 bits
  localparam int CMD_ROWS_LSB = 39;   // 5 bits, 4 to 16
  localparam int CMD_PIC_WIDTH_LSB = 44;   // 12 bits, blocks
  localparam int CMD_PIC_HEIGHT_LSB = 56;  // 12 bits, blocks
  localparam int CMD_ROW_FIRST_LSB = 68;   // 12 bits, block row
  localparam int CMD_COLUMN_FIRST_LSB = 80; // 12 bits, block column
  localparam int CMD_COLUMNS_LSB = 92;     // 3 bits, 1 to 4
  localparam int CMD_EVEN_SLOT_LSB = 95;   // 6 bits
  localparam int CMD_ODD_SLOT_LSB = 101;   // 6 bits

  // 4-tap, 16-phase coefficients, each row sums to 64
  function automatic logic signed [7:0] coefficient(input logic [3:0] phase, input logic [1:0] tap);
    logic signed [7:0] row [4];
    case (phase)
      4'd0: row = '{8'sd0, 8'sd64, 8'sd0, 8'sd0};
      4'd1: row = '{-8'sd2, 8'sd64, 8'sd2, 8'sd0};
      4'd2: row = '{-8'sd3, 8'sd61, 8'sd6, 8'sd0};
      4'd3: row = '{-8'sd4, 8'sd59, 8'sd10, -8'sd1};
      4'd4: row = '{-8'sd4, 8'sd56, 8'sd14, -8'sd2};
      4'd5: row = '{-8'sd5, 8'sd51, 8'sd20, -8'sd2};
      4'd6: row = '{-8'sd5, 8'sd47, 8'sd25, -8'sd3};
      4'd7: row = '{-8'sd4, 8'sd41, 8'sd30, -8'sd3};
      4'd8: row = '{-8'sd4, 8'sd36, 8'sd36, -8'sd4};
      4'd9: row = '{-8'sd3, 8'sd30, 8'sd41, -8'sd4};
      4'd10: row = '{-8'sd3, 8'sd25, 8'sd47, -8'sd5};
      4'd11: row = '{-8'sd2, 8'sd20, 8'sd51, -8'sd5};
      4'd12: row = '{-8'sd2, 8'sd14, 8'sd56, -8'sd4};
      4'd13: row = '{-8'sd1, 8'sd10, 8'sd59, -8'sd4};
      4'd14: row = '{8'sd0, 8'sd6, 8'sd61, -8'sd3};
      default: row = '{8'sd0, 8'sd2, 8'sd64, -8'sd2};
    endcase
    return row[tap];
  endfunction

endpackage
