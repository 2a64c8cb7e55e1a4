// ============================================================================
// mvpp_tile_select.sv
// Block winner and its return and exchange registers
// ============================================================================

module mvpp_tile_select
  import mvpp_pkg::*;
(
  input  logic                               clock,
  input  logic                               reset_n,
  input  logic                               test_enable,
  input  logic                               scan_mode,     // test mode: functional checks held off

  // Candidate issue
  input  logic [1:0]                         issue_index,
  input  logic [1:0]                         issue_row,
  input  logic                               issue_column_first,
  input  logic                               issue_column_last,
  input  logic                               issue_sweep_odd,

  // Scores
  input  logic [EVALUATORS-1:0]              score_valid,
  input  logic [EVALUATORS-1:0][SCORE_W-1:0] score,
  input  vector_t [EVALUATORS-1:0]           score_vector,

  // Winner
  output return_t                            tile_return,
  output exchange_t                          west_exchange_out,
  output exchange_t                          east_exchange_out
);

  // Position of each candidate, delayed to meet its score
  localparam int TAG_STAGES = (EVALUATORS == 1) ? 2 : 3;

  typedef struct packed {
    logic [1:0] index;
    logic [1:0] row;
    logic       column_first;
    logic       column_last;
    logic       sweep_odd;
  } tag_t;

  tag_t          issue_tag;
  tag_t          tag_q [TAG_STAGES];
  tag_t          tag;

  logic          winner_valid;
  logic [1:0]    winner_index;
  vector_t       winner_vector;
  logic          west_winner_valid;
  logic          east_winner_valid;

  logic          return_valid_q;
  logic          return_clock;
  logic [1:0]    return_row_q;
  logic [1:0]    return_index_q;
  vector_t       return_vector_q;
  logic          west_valid_q;
  logic          west_clock;
  logic          west_sweep_odd_q;
  logic [1:0]    west_row_q;
  vector_t       west_vector_q;
  logic          east_valid_q;
  logic          east_clock;
  logic          east_sweep_odd_q;
  logic [1:0]    east_row_q;
  vector_t       east_vector_q;

  // ---------------------------------------------------------------------------
  // Candidate position
  // ---------------------------------------------------------------------------

  assign issue_tag.index        = issue_index;
  assign issue_tag.row          = issue_row;
  assign issue_tag.column_first = issue_column_first;
  assign issue_tag.column_last  = issue_column_last;
  assign issue_tag.sweep_odd    = issue_sweep_odd;

  always_ff @(posedge clock) begin
    tag_q[0] <= issue_tag;
    for (int i = 1; i < TAG_STAGES; i++) begin
      tag_q[i] <= tag_q[i-1];
    end
  end

  assign tag = tag_q[TAG_STAGES-1];

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  if (EVALUATORS == 1) begin : g_running
    logic               take;
    logic [SCORE_W-1:0] best_score_q;
    logic [1:0]         best_index_q;
    vector_t            best_vector_q;
    logic               best_clock;
    logic [SCORE_W-1:0] running_score;

    // Candidates arrive in index order, so replacing only on a strictly
    // lower score keeps the lower index on a tie.
    assign take = (tag.index == 2'd0) | (score[0] < best_score_q);

    assign running_score = take ? score[0] : best_score_q;
    assign winner_index  = take ? tag.index : best_index_q;
    assign winner_vector = take ? score_vector[0] : best_vector_q;
    assign winner_valid  = score_valid[0] & (tag.index == 2'd3);

    mvpp_clock_gate u_best_gate (
      .clock       (clock),
      .enable      (score_valid[0]),
      .test_enable (test_enable),
      .gated_clock (best_clock)
    );

    always_ff @(posedge best_clock) begin
      best_score_q  <= running_score;
      best_index_q  <= winner_index;
      best_vector_q <= winner_vector;
    end
  end else begin : g_paired
    logic               odd_lower;
    logic               third_lower;
    logic               fourth_lower;
    logic               pair_clock;
    logic [SCORE_W-1:0] pair_score_q;
    logic               pair_odd_q;
    vector_t            pair_vector_q;

    // Candidates 0 and 1, then 2 and 3, share the comparator.
    assign odd_lower = score[1] < score[0];

    mvpp_clock_gate u_pair_gate (
      .clock       (clock),
      .enable      (score_valid[0] & ~tag.index[1]),
      .test_enable (test_enable),
      .gated_clock (pair_clock)
    );

    always_ff @(posedge pair_clock) begin
      pair_score_q  <= odd_lower ? score[1] : score[0];
      pair_odd_q    <= odd_lower;
      pair_vector_q <= odd_lower ? score_vector[1] : score_vector[0];
    end

    assign third_lower  = score[0] < pair_score_q;
    assign fourth_lower = score[1] < pair_score_q;
    assign winner_valid = score_valid[0] & tag.index[1];

    always_comb begin
      if (fourth_lower && odd_lower) begin
        winner_index  = 2'd3;
        winner_vector = score_vector[1];
      end else if (third_lower) begin
        winner_index  = 2'd2;
        winner_vector = score_vector[0];
      end else begin
        winner_index  = {1'b0, pair_odd_q};
        winner_vector = pair_vector_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Winner registers
  // ---------------------------------------------------------------------------

  // Three copies loaded together, one for each edge that drives them.
  assign west_winner_valid = winner_valid & tag.column_first;
  assign east_winner_valid = winner_valid & tag.column_last;

  // The check below waits for a reset, as in mvpp_tile
  bit reset_seen = 1'b0;

  always @(negedge reset_n) reset_seen <= 1'b1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      return_valid_q <= 1'b0;
      west_valid_q   <= 1'b0;
      east_valid_q   <= 1'b0;
    end else begin
      return_valid_q <= winner_valid;
      west_valid_q   <= west_winner_valid;
      east_valid_q   <= east_winner_valid;
      if (reset_seen && !scan_mode)
        assert (score_valid == {EVALUATORS{score_valid[0]}})
          else $error("evaluators out of step");
    end
  end

  mvpp_clock_gate u_return_gate (
    .clock       (clock),
    .enable      (winner_valid),
    .test_enable (test_enable),
    .gated_clock (return_clock)
  );

  always_ff @(posedge return_clock) begin
    return_row_q    <= tag.row;
    return_index_q  <= winner_index;
    return_vector_q <= winner_vector;
  end

  mvpp_clock_gate u_west_gate (
    .clock       (clock),
    .enable      (west_winner_valid),
    .test_enable (test_enable),
    .gated_clock (west_clock)
  );

  always_ff @(posedge west_clock) begin
    west_sweep_odd_q <= tag.sweep_odd;
    west_row_q       <= tag.row;
    west_vector_q    <= winner_vector;
  end

  mvpp_clock_gate u_east_gate (
    .clock       (clock),
    .enable      (east_winner_valid),
    .test_enable (test_enable),
    .gated_clock (east_clock)
  );

  always_ff @(posedge east_clock) begin
    east_sweep_odd_q <= tag.sweep_odd;
    east_row_q       <= tag.row;
    east_vector_q    <= winner_vector;
  end

  assign tile_return.valid  = return_valid_q;
  assign tile_return.row    = return_row_q;
  assign tile_return.index  = return_index_q;
  assign tile_return.vector = return_vector_q;

  assign west_exchange_out.valid     = west_valid_q;
  assign west_exchange_out.sweep_odd = west_sweep_odd_q;
  assign west_exchange_out.row       = west_row_q;
  assign west_exchange_out.vector    = west_vector_q;

  assign east_exchange_out.valid     = east_valid_q;
  assign east_exchange_out.sweep_odd = east_sweep_odd_q;
  assign east_exchange_out.row       = east_row_q;
  assign east_exchange_out.vector    = east_vector_q;

endmodule
