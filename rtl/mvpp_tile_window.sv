// ============================================================================
// mvpp_tile_window.sv
// Previous-sweep vectors, edge buffers and neighbour selection
// ============================================================================

module mvpp_tile_window
  import mvpp_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic                     test_enable,

  // Word position at the lane input
  input  logic                     next_word_valid,
  input  logic [1:0]               next_word_row,
  input  logic [1:0]               next_word_slot,
  input  logic                     next_column_first,
  input  logic                     next_column_last,
  input  logic                     next_sweep_odd,

  // Word in the lane register
  input  logic                     word_valid,
  input  logic                     word_second,
  input  logic [3:0][WEIGHT_W-1:0] word_weight,

  // Lane vector
  input  logic                     vector_valid,
  input  logic [1:0]               vector_target,
  input  logic [1:0]               vector_slot,
  input  logic [2:0]               vector_row,
  input  logic                     vector_present,
  input  vector_t                  vector,

  // Exchange captures
  // The west buffer has a single bank, so the sweep parity of its link is unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  exchange_t                west_exchange_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  exchange_t                east_exchange_in,

  // Neighbours, distance stage
  output vector_t [7:0]            neighbour,

  // Neighbour weights, weighted-sum stage
  output logic [7:0][WEIGHT_W-1:0] neighbour_weight
);

  typedef struct packed {
    logic    present;
    vector_t vector;
  } entry_t;

  localparam entry_t MISSING = '0;

  function automatic entry_t pick(entry_t entry, logic select);
    return select ? entry : MISSING;
  endfunction

  entry_t                   lane_entry;
  logic                     lane_window;
  logic                     lane_west;
  logic                     lane_east;
  logic                     west_exchange_valid;
  logic                     east_exchange_valid;
  entry_t                   west_exchange_entry;
  entry_t                   east_exchange_entry;

  entry_t                   window [4][5];
  logic                     window_write [4][5];

  entry_t                   west_buffer [5];
  logic [4:0]               west_lane_write;
  logic [4:0]               west_exchange_write;

  entry_t                   east_top;
  logic                     east_top_write;
  logic                     east_top_clock;
  entry_t                   east_bank [2][4];
  logic                     east_lane_write [2][4];
  logic                     east_exchange_write [2][4];

  logic [4:0]               west_select;
  logic [3:0]               centre_select;
  logic [5:0]               east_select;
  logic [3:0]               row_select;
  logic [4:0]               west_select_q;
  logic [3:0]               centre_select_q;
  logic [5:0]               east_select_q;
  logic [3:0]               row_select_q;
  entry_t                   column_west [6];
  entry_t                   column_centre [6];
  entry_t                   column_east [6];
  entry_t [7:0]             neighbour_entry;
  logic [7:0]               neighbour_present;

  logic [7:0]               present_q;
  logic                     weight_clock;
  logic [3:0][WEIGHT_W-1:0] weight_latest_q;
  logic [3:0][WEIGHT_W-1:0] weight_earlier_q;
  logic                     latest_second_q;
  logic [7:0][WEIGHT_W-1:0] block_weight;

  // ---------------------------------------------------------------------------
  // Write sources
  // ---------------------------------------------------------------------------

  assign lane_entry.present = vector_present;
  assign lane_entry.vector  = vector;

  assign lane_window = vector_valid & (vector_target == TARGET_WINDOW);
  assign lane_west   = vector_valid & (vector_target == TARGET_WEST);
  assign lane_east   = vector_valid & (vector_target == TARGET_EAST);

  // A tile in reset takes no exchange vector.
  assign west_exchange_valid = west_exchange_in.valid & reset_n;
  assign east_exchange_valid = east_exchange_in.valid & reset_n;

  assign west_exchange_entry.present = 1'b1;
  assign west_exchange_entry.vector  = west_exchange_in.vector;
  assign east_exchange_entry.present = 1'b1;
  assign east_exchange_entry.vector  = east_exchange_in.vector;

  // ---------------------------------------------------------------------------
  // Window, four column slots of rows -1 to 3
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < 4; s++) begin : g_window_slot
    for (genvar r = 0; r < 5; r++) begin : g_window_row
      logic   entry_clock;
      entry_t entry_q;

      assign window_write[s][r] = lane_window & (vector_slot == 2'(s)) & (vector_row == 3'(r));

      mvpp_clock_gate u_gate (
        .clock       (clock),
        .enable      (window_write[s][r]),
        .test_enable (test_enable),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_q <= lane_entry;
      end

      assign window[s][r] = entry_q;
    end
  end

  // ---------------------------------------------------------------------------
  // West buffer, column -1 of rows -1 to 3
  // ---------------------------------------------------------------------------

  for (genvar r = 0; r < 5; r++) begin : g_west
    logic   entry_clock;
    entry_t entry_q;

    assign west_lane_write[r] = lane_west & (vector_row == 3'(r));

    if (r == 0) begin : g_top
      assign west_exchange_write[r] = 1'b0;
    end else begin : g_row
      assign west_exchange_write[r] = west_exchange_valid & (west_exchange_in.row == 2'(r - 1));
    end

    mvpp_clock_gate u_gate (
      .clock       (clock),
      .enable      (west_lane_write[r] | west_exchange_write[r]),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= west_exchange_write[r] ? west_exchange_entry : lane_entry;
    end

    assign west_buffer[r] = entry_q;
  end

  // ---------------------------------------------------------------------------
  // East buffer, column 60: row -1 and two banks of rows 0 to 3
  // ---------------------------------------------------------------------------

  assign east_top_write = lane_east & (vector_row == 3'd0);

  mvpp_clock_gate u_east_top_gate (
    .clock       (clock),
    .enable      (east_top_write),
    .test_enable (test_enable),
    .gated_clock (east_top_clock)
  );

  always_ff @(posedge east_top_clock) begin
    east_top <= lane_entry;
  end

  // The lane fills both banks before sweep 1. The east neighbour then writes
  // the bank of its own sweep parity, while this tile reads the other one.
  for (genvar b = 0; b < 2; b++) begin : g_east_bank
    for (genvar r = 0; r < 4; r++) begin : g_east_row
      logic   entry_clock;
      entry_t entry_q;

      assign east_lane_write[b][r]     = lane_east & (vector_row == 3'(r + 1));
      assign east_exchange_write[b][r] = east_exchange_valid
                                       & (east_exchange_in.sweep_odd == 1'(b))
                                       & (east_exchange_in.row == 2'(r));

      mvpp_clock_gate u_gate (
        .clock       (clock),
        .enable      (east_lane_write[b][r] | east_exchange_write[b][r]),
        .test_enable (test_enable),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_q <= east_exchange_write[b][r] ? east_exchange_entry : lane_entry;
      end

      assign east_bank[b][r] = entry_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Neighbour selects
  // ---------------------------------------------------------------------------

  // The position is decoded from the lane input and registered with the lane
  // word, so the multiplexer starts from one-hot selects in ungated registers
  // instead of the gated lane register and a decoder. The selects hold while
  // no word arrives, as the lane register does.
  for (genvar s = 0; s < 4; s++) begin : g_select
    assign west_select[s]   = ~next_column_first & (next_word_slot == 2'(s + 1));
    assign centre_select[s] = next_word_slot == 2'(s);
    assign east_select[s]   = ~next_column_last & (next_word_slot == 2'(s - 1));
    assign row_select[s]    = next_word_row == 2'(s);
  end

  // Edge buffers, east bank 0 in odd sweeps
  assign west_select[4] = next_column_first;
  assign east_select[4] = next_column_last & next_sweep_odd;
  assign east_select[5] = next_column_last & ~next_sweep_odd;

  always_ff @(posedge clock) begin
    if (next_word_valid) begin
      west_select_q   <= west_select;
      centre_select_q <= centre_select;
      east_select_q   <= east_select;
      row_select_q    <= row_select;
    end
  end

  // ---------------------------------------------------------------------------
  // Neighbour selection
  // ---------------------------------------------------------------------------

  // Columns are one-hot AND-OR multiplexers. Entry 5 of each column is row 4,
  // below the band, which is never stored.
  always_comb begin
    for (int r = 0; r < 5; r++) begin
      column_west[r]   = pick(west_buffer[r], west_select_q[4]);
      column_centre[r] = MISSING;
      if (r == 0) begin
        column_east[r] = pick(east_top, east_select_q[4] | east_select_q[5]);
      end else begin
        column_east[r] = pick(east_bank[0][r-1], east_select_q[4]) | pick(east_bank[1][r-1], east_select_q[5]);
      end
      for (int s = 0; s < 4; s++) begin
        column_west[r]   = column_west[r] | pick(window[s][r], west_select_q[s]);
        column_centre[r] = column_centre[r] | pick(window[s][r], centre_select_q[s]);
        column_east[r]   = column_east[r] | pick(window[s][r], east_select_q[s]);
      end
    end
    column_west[5]   = MISSING;
    column_centre[5] = MISSING;
    column_east[5]   = MISSING;
  end

  // Rows r-1 to r+1 from entries r to r+2
  always_comb begin
    neighbour_entry = '0;
    for (int r = 0; r < 4; r++) begin
      neighbour_entry[0] = neighbour_entry[0] | pick(column_west[r], row_select_q[r]);
      neighbour_entry[1] = neighbour_entry[1] | pick(column_centre[r], row_select_q[r]);
      neighbour_entry[2] = neighbour_entry[2] | pick(column_east[r], row_select_q[r]);
      neighbour_entry[3] = neighbour_entry[3] | pick(column_west[r+1], row_select_q[r]);
      neighbour_entry[4] = neighbour_entry[4] | pick(column_east[r+1], row_select_q[r]);
      neighbour_entry[5] = neighbour_entry[5] | pick(column_west[r+2], row_select_q[r]);
      neighbour_entry[6] = neighbour_entry[6] | pick(column_centre[r+2], row_select_q[r]);
      neighbour_entry[7] = neighbour_entry[7] | pick(column_east[r+2], row_select_q[r]);
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_neighbour
    assign neighbour[n]         = neighbour_entry[n].vector;
    assign neighbour_present[n] = neighbour_entry[n].present;
  end

  // ---------------------------------------------------------------------------
  // Neighbour weights
  // ---------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    present_q <= neighbour_present;
  end

  mvpp_clock_gate u_weight_gate (
    .clock       (clock),
    .enable      (word_valid),
    .test_enable (test_enable),
    .gated_clock (weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    weight_latest_q  <= word_weight;
    weight_earlier_q <= weight_latest_q;
    latest_second_q  <= word_second;
  end

  // Candidates of word 0 reach this stage while word 1 is still in the lane
  // register, so its weights are taken from the lane until they are held.
  always_comb begin
    if (latest_second_q) begin
      block_weight[3:0] = weight_earlier_q;
      block_weight[7:4] = weight_latest_q;
    end else begin
      block_weight[3:0] = weight_latest_q;
      block_weight[7:4] = word_weight;
    end
  end

  // A missing neighbour gets weight 0, so it adds nothing to the sum.
  for (genvar n = 0; n < 8; n++) begin : g_weight
    assign neighbour_weight[n] = present_q[n] ? block_weight[n] : '0;
  end

endmodule
