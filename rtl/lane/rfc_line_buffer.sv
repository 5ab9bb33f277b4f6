// Line buffer: bank 0 for even block columns, bank 1 for odd ones
module rfc_line_buffer (
  input  logic        clk,

  input  logic [1:0]  write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,

  input  logic [1:0]  read_enable,
  input  logic [5:0]  read_slot [2],
  input  logic [1:0]  read_row,
  output logic [63:0] read_data [2]
);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      rfc_sram_2p_256x32 u_sram (
        .clk           (clk),
        .write_enable  (write_enable[bank]),
        .write_address (write_address),
        .write_data    (write_data[32 * half +: 32]),
        .read_enable   (read_enable[bank]),
        .read_address  ({read_slot[bank], read_row}),
        .read_data     (read_data[bank][32 * half +: 32])
      );
    end
  end

endmodule
