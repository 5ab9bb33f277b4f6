// Resampler window. Bank read data is registered as it leaves the SRAMs and
// then arranged into a 17-sample window: the two block columns of the first
// read and sample 0 of the third column. Each filter unit then picks its
// four taps from the window by index. Indices come from one of two sets, so
// a command can load its set while the rows of the one before still pass.
module rfc_resample_window
  import rfc_pkg::*;
#(
  parameter int UNITS = 4
) (
  input  logic        clk,
  input  logic        scan_en,

  // SRAM read data
  input  logic [63:0] read_data [2],

  // window load, while the read data is in its flops
  input  logic        load_first,
  input  logic        load_third,
  input  logic        first_bank,

  // index sets
  input  logic        load,
  input  logic        load_parity,
  input  logic [4:0]  load_index [LANE_COLUMNS][4],

  // tap select, one cycle later
  input  logic        select_valid,
  input  logic        select_pass,
  input  logic        select_parity,
  output logic [7:0]  taps [UNITS][4]
);

  localparam int SAMPLES = 2 * BLOCK_WIDTH + 1;

  logic [63:0] read_data_q [2];
  logic [7:0]  window_q [SAMPLES - 1];
  logic [7:0]  third_q;
  logic [7:0]  window [SAMPLES];
  logic [4:0]  index_set [2][LANE_COLUMNS][4];
  logic [7:0]  taps_q [UNITS][4];
  logic        window_clk;
  logic        tap_clk;

  // SRAM outputs go straight into flops
  always_ff @(posedge clk) begin
    read_data_q <= read_data;
  end

  // Window
  rfc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int c = 0; c < BLOCK_WIDTH; c++) begin
      window_q[c] <= read_data_q[first_bank][8 * c +: 8];
      window_q[BLOCK_WIDTH + c] <= read_data_q[!first_bank][8 * c +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (load_third) begin
      third_q <= read_data_q[first_bank][7:0];
    end
  end

  always_comb begin
    for (int m = 0; m < SAMPLES - 1; m++) begin
      window[m] = window_q[m];
    end
    window[SAMPLES - 1] = third_q;
  end

  // Index sets
  for (genvar set = 0; set < 2; set++) begin : g_set
    logic       set_clk;
    logic [4:0] index_q [LANE_COLUMNS][4];

    rfc_clock_gate u_set_gate (
      .clk         (clk),
      .enable      (load && (load_parity == 1'(set))),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      index_q <= load_index;
    end

    assign index_set[set] = index_q;
  end

  // Tap select. The index of tap t of column j never exceeds 7 + 2j + t, so
  // each tap's mux covers only those samples.
  rfc_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    localparam int SECOND = u + UNITS;
    localparam int HIGHEST = (SECOND < LANE_COLUMNS) ? SECOND : u;

    for (genvar t = 0; t < 4; t++) begin : g_tap
      localparam int LIMIT = (7 + 2 * HIGHEST + t < SAMPLES - 1) ? 7 + 2 * HIGHEST + t : SAMPLES - 1;

      logic [4:0] index;
      logic [7:0] picked;

      always_comb begin
        if (select_pass && (SECOND < LANE_COLUMNS)) begin
          index = index_set[select_parity][SECOND % LANE_COLUMNS][t];
        end else begin
          index = index_set[select_parity][u][t];
        end
        picked = '0;
        for (int m = 0; m <= LIMIT; m++) begin
          picked = picked | (window[m] & {8{index == 5'(m)}});
        end
      end

      always_ff @(posedge tap_clk) begin
        taps_q[u][t] <= picked;
      end
    end
  end

  assign taps = taps_q;

endmodule
