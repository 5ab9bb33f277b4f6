// Lane edge registers: dispatch input and outward bus, result feedthrough
module rfc_lane_edge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // inner edge, dispatch in
  input  logic         disp_valid,
  input  logic         disp_command,
  input  logic         disp_bank,
  input  logic [5:0]   disp_slot,
  input  logic [1:0]   disp_mask,
  input  logic [127:0] disp_data,

  // registered beat for this lane
  output logic         block_valid,
  output logic         command_valid,
  output logic         beat_bank,
  output logic [5:0]   beat_slot,
  output logic [127:0] beat_data,

  // outer edge, dispatch out
  output logic         outer_disp_valid,
  output logic         outer_disp_command,
  output logic         outer_disp_bank,
  output logic [5:0]   outer_disp_slot,
  output logic [1:0]   outer_disp_mask,
  output logic [127:0] outer_disp_data,

  // credits
  input  logic         res_credit,
  output logic         credit_return,
  input  logic         fwd_res_credit,
  output logic         outer_res_credit,

  // outer lane's results, inward
  input  logic         outer_res_valid,
  input  logic [31:0]  outer_res_data,
  input  logic         outer_res_done,
  input  logic [3:0]   outer_res_latency,
  output logic         fwd_res_valid,
  output logic [31:0]  fwd_res_data,
  output logic         fwd_res_done,
  output logic [3:0]   fwd_res_latency
);

  logic         own_valid_q;
  logic         outer_valid_q;
  logic         command_q;
  logic         bank_q;
  logic [5:0]   slot_q;
  logic [127:0] data_q;
  logic         beat_clk;

  // Beat valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_valid_q <= 1'b0;
      outer_valid_q <= 1'b0;
    end else begin
      own_valid_q <= disp_valid && disp_mask[0];
      outer_valid_q <= disp_valid && disp_mask[1];
    end
  end

  // Beat contents, shared by this lane and the outward bus
  rfc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (disp_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_q <= 1'b0;
      bank_q <= 1'b0;
      slot_q <= '0;
      data_q <= '0;
    end else begin
      command_q <= disp_command;
      bank_q <= disp_bank;
      slot_q <= disp_slot;
      data_q <= disp_data;
    end
  end

  assign block_valid = own_valid_q && !command_q;
  assign command_valid = own_valid_q && command_q;
  assign beat_bank = bank_q;
  assign beat_slot = slot_q;
  assign beat_data = data_q;

  // The forwarded mask is the shifted one, so its low bit is the valid
  assign outer_disp_valid = outer_valid_q;
  assign outer_disp_command = command_q;
  assign outer_disp_bank = bank_q;
  assign outer_disp_slot = slot_q;
  assign outer_disp_mask = {1'b0, outer_valid_q};
  assign outer_disp_data = data_q;

  // Credit and result feedthrough
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      outer_res_credit <= 1'b0;
      fwd_res_valid <= 1'b0;
      fwd_res_data <= '0;
      fwd_res_done <= 1'b0;
      fwd_res_latency <= '0;
    end else begin
      credit_return <= res_credit;
      outer_res_credit <= fwd_res_credit;
      fwd_res_valid <= outer_res_valid;
      fwd_res_data <= outer_res_data;
      fwd_res_done <= outer_res_done;
      fwd_res_latency <= outer_res_latency;
    end
  end

endmodule
