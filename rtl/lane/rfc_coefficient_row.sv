// Filter coefficients of one phase, as {-tap 0, tap 1, tap 2, -tap 3}
module rfc_coefficient_row
  import rfc_pkg::*;
(
  input  logic [3:0]  phase,
  output logic [19:0] coefficients
);

  // The outer taps are never positive, so only their size is kept
  always_comb begin
    coefficients[19:17] = 3'(-coefficient(phase, 2'd0));
    coefficients[16:10] = 7'(coefficient(phase, 2'd1));
    coefficients[9:3] = 7'(coefficient(phase, 2'd2));
    coefficients[2:0] = 3'(-coefficient(phase, 2'd3));
  end

endmodule
