// Reference-row walker. It takes a prepared command from the queue head and
// walks its reference rows one after the other, issuing for each row one
// read of each bank it needs (a second read of the first bank when the row
// spans three block columns) and then one beat per filter pass. A row that
// completes an output row needs room before it starts, counted as result
// credits plus free result-queue entries. That is the only place where the
// walk waits.
module rfc_resample_walker #(
  parameter int PASSES = 1,
  parameter int ROOM = 16
) (
  input  logic              clk,
  input  logic              rst_n,

  // prepared command
  input  logic              prepared_valid,
  input  logic [4:0]        rows,
  input  logic [5:0]        step,
  input  logic [3:0]        first_phase,
  input  logic signed [12:0] first_row,
  input  logic [11:0]       last_block_row,
  input  logic [1:0]        row_in_block,
  input  logic [5:0]        row_slot [2],
  input  logic [1:0]        bank_columns [2],
  input  logic              first_bank,
  input  logic              two_banks,
  input  logic              three_columns,
  input  logic [5:0]        bank_offset [2],
  input  logic [5:0]        third_offset,
  output logic              start,
  output logic              start_parity,

  // result credits
  input  logic              credit_return,

  // line-buffer reads
  output logic [1:0]        read_enable,
  output logic [5:0]        read_slot [2],
  output logic [1:0]        read_row,

  // beat issued in the previous cycle
  output logic              beat_valid,
  output logic              beat_pass,
  output logic              beat_parity,
  output logic              beat_load_first,
  output logic              beat_load_third,
  output logic              beat_first_bank,
  output logic              beat_emit,
  output logic              beat_last,
  output logic              beat_final,
  output logic [3:0]        beat_phase
);

  localparam logic [1:0] LAST_PASS = 2'(PASSES - 1);
  localparam int ROOM_BITS = $clog2(ROOM + 1);

  // Walk state
  logic              busy_q;
  logic              parity_q;
  logic [1:0]        beat_q;
  logic signed [12:0] row_q;
  logic [1:0]        row_in_block_q;
  logic [5:0]        row_slot_q [2];
  logic [1:0]        distance_q;
  logic [3:0]        phase_q;
  logic [4:0]        emitted_q;
  logic [ROOM_BITS-1:0] room_q;

  // Command constants
  logic [4:0]        rows_q;
  logic [5:0]        step_q;
  logic [11:0]       last_block_row_q;
  logic [1:0]        bank_columns_q [2];
  logic              first_bank_q;
  logic              two_banks_q;
  logic              three_columns_q;
  logic [5:0]        bank_offset_q [2];
  logic [5:0]        third_offset_q;

  // Beat decode
  logic       read_first;
  logic       read_third;
  logic       pass_active;
  logic       pass;
  logic       last_beat;
  logic       emit;
  logic       stall;
  logic       issue;
  logic       row_done;
  logic       final_row;
  logic       advance;
  logic [6:0] phase_sum;

  always_comb begin
    read_first = beat_q == 2'd0;
    read_third = three_columns_q && (beat_q == 2'd1);
    pass_active = !three_columns_q || (beat_q != 2'd0);
    pass = 1'(beat_q - 2'(three_columns_q));
    last_beat = beat_q == (LAST_PASS + 2'(three_columns_q));
    emit = distance_q == 2'd0;
    stall = read_first && emit && (room_q == '0);
    issue = busy_q && !stall;
    row_done = issue && last_beat;
    final_row = row_done && emit && (emitted_q == rows_q - 5'd1);
    start = prepared_valid && (!busy_q || final_row);
    advance = !row_q[12] && ({2'b00, row_q[11:0]} <= {last_block_row_q, 2'b10});
    phase_sum = 7'(phase_q) + 7'(step_q);
  end

  assign start_parity = !parity_q;

  // Walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      parity_q <= 1'b0;
      beat_q <= '0;
      row_q <= '0;
      row_in_block_q <= '0;
      row_slot_q[0] <= '0;
      row_slot_q[1] <= '0;
      distance_q <= '0;
      phase_q <= '0;
      emitted_q <= '0;
    end else if (start) begin
      busy_q <= 1'b1;
      parity_q <= !parity_q;
      beat_q <= '0;
      row_q <= first_row;
      row_in_block_q <= row_in_block;
      row_slot_q <= row_slot;
      distance_q <= 2'd3;
      phase_q <= first_phase;
      emitted_q <= '0;
    end else if (final_row) begin
      busy_q <= 1'b0;
    end else if (issue) begin
      beat_q <= last_beat ? 2'd0 : beat_q + 2'd1;
      if (row_done) begin
        row_q <= row_q + 13'sd1;

        // Rows above and below the picture repeat the edge row
        if (advance) begin
          row_in_block_q <= row_in_block_q + 2'd1;
          if (row_in_block_q == 2'd3) begin
            row_slot_q[0] <= row_slot_q[0] + 6'(bank_columns_q[0]);
            row_slot_q[1] <= row_slot_q[1] + 6'(bank_columns_q[1]);
          end
        end

        // Distance to the next output row
        if (emit) begin
          distance_q <= 2'(phase_sum[6:4] - 3'd1);
          phase_q <= phase_sum[3:0];
          emitted_q <= emitted_q + 5'd1;
        end else begin
          distance_q <= distance_q - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_q <= '0;
      step_q <= '0;
      last_block_row_q <= '0;
      bank_columns_q[0] <= '0;
      bank_columns_q[1] <= '0;
      first_bank_q <= 1'b0;
      two_banks_q <= 1'b0;
      three_columns_q <= 1'b0;
      bank_offset_q[0] <= '0;
      bank_offset_q[1] <= '0;
      third_offset_q <= '0;
    end else if (start) begin
      rows_q <= rows;
      step_q <= step;
      last_block_row_q <= last_block_row;
      bank_columns_q <= bank_columns;
      first_bank_q <= first_bank;
      two_banks_q <= two_banks;
      three_columns_q <= three_columns;
      bank_offset_q <= bank_offset;
      third_offset_q <= third_offset;
    end
  end

  // Output room, taken when an emitting row starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_q <= ROOM_BITS'(ROOM);
    end else begin
      room_q <= room_q - ROOM_BITS'(issue && read_first && emit) + ROOM_BITS'(credit_return);
    end
  end

  // Read port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
      read_slot[0] <= '0;
      read_slot[1] <= '0;
      read_row <= '0;
    end else begin
      read_row <= row_in_block_q;
      for (int b = 0; b < 2; b++) begin
        read_enable[b] <= issue && ((read_first && ((first_bank_q == 1'(b)) || two_banks_q)) ||
                                    (read_third && (first_bank_q == 1'(b))));
        if (read_third) begin
          read_slot[b] <= row_slot_q[b] + third_offset_q;
        end else begin
          read_slot[b] <= row_slot_q[b] + bank_offset_q[b];
        end
      end
    end
  end

  // Beat flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_pass <= 1'b0;
      beat_parity <= 1'b0;
      beat_load_first <= 1'b0;
      beat_load_third <= 1'b0;
      beat_first_bank <= 1'b0;
      beat_emit <= 1'b0;
      beat_last <= 1'b0;
      beat_final <= 1'b0;
      beat_phase <= '0;
    end else begin
      beat_valid <= issue && pass_active;
      beat_pass <= pass;
      beat_parity <= parity_q;
      beat_load_first <= issue && read_first;
      beat_load_third <= issue && read_third;
      beat_first_bank <= first_bank_q;
      beat_emit <= emit;
      beat_last <= last_beat;
      beat_final <= final_row;
      beat_phase <= phase_q;
    end
  end

endmodule
