// ============================================================================
// mvpp_tile.sv
// Scoring tile for one 60-column stripe
// ============================================================================

module mvpp_tile
  import mvpp_pkg::*;
(
  // Clock lines, reset and configuration
  input  logic [3:0]                       west_clock,
  output logic [3:0]                       east_clock,
  input  logic                             west_reset_n,
  output logic                             east_reset_n,
  input  logic [CONFIG_W-1:0]              west_config,
  output logic [CONFIG_W-1:0]              east_config,

  // Lanes and return lanes
  input  logic [4*LANE_W-1:0]              west_lane,
  output logic [4*LANE_W-1:0]              east_lane,
  output logic [4*RETURN_W-1:0]            west_return,
  input  logic [3*RETURN_W-1:0]            east_return,

  // Edge-column exchange
  output logic [EXCHANGE_W-1:0]            west_exchange_out,
  input  logic [EXCHANGE_W-1:0]            west_exchange_in,
  output logic [EXCHANGE_W-1:0]            east_exchange_out,
  input  logic [EXCHANGE_W-1:0]            east_exchange_in,

  // Scan
  input  logic                             west_scan_enable,
  output logic                             east_scan_enable,
  input  logic                             west_scan_mode,
  output logic                             east_scan_mode,
  input  logic [4*SCAN_CHAINS_TILE-1:0]    west_scan_in,
  output logic [4*SCAN_CHAINS_TILE-1:0]    west_scan_out,
  output logic [4*SCAN_CHAINS_TILE-1:0]    east_scan_out,
  input  logic [3*SCAN_CHAINS_TILE-1:0]    east_scan_in
);

  logic                               clock;
  logic                               reset_n;
  config_t                            tile_config;
  return_t                            tile_return;

  // The window takes the word position from the lane input, so lane_input
  // is read only in part and the registered word_slot not at all.
  /* verilator lint_off UNUSEDSIGNAL */
  lane_t                              lane_input;
  lane_t                              lane;
  /* verilator lint_on UNUSEDSIGNAL */

  vector_t [7:0]                      neighbour;
  logic [7:0][WEIGHT_W-1:0]           neighbour_weight;

  logic                               word_first;
  logic                               word_first_q;
  logic                               issue_valid;
  logic [1:0]                         issue_index;
  candidate_t                         issue_candidate [EVALUATORS];

  logic [EVALUATORS-1:0]              score_valid;
  logic [EVALUATORS-1:0][SCORE_W-1:0] score;
  vector_t [EVALUATORS-1:0]           score_vector;

  assign clock = west_clock[0];

  // Simulation starts registers at random values, and a reset that is low
  // from time zero gives no falling edge, so a tile east of another can take
  // a clock edge before its reset arrives. The checks wait for a reset.
  bit                                 reset_seen = 1'b0;

  always @(negedge reset_n) reset_seen <= 1'b1;

  // ---------------------------------------------------------------------------
  // Edge registers and feedthroughs
  // ---------------------------------------------------------------------------

  mvpp_tile_lanes u_lanes (
    .west_clock       (west_clock),
    .east_clock       (east_clock),
    .west_reset_n     (west_reset_n),
    .east_reset_n     (east_reset_n),
    .reset_n          (reset_n),
    .west_config      (west_config),
    .east_config      (east_config),
    .tile_config      (tile_config),
    .west_lane        (west_lane),
    .east_lane        (east_lane),
    .lane             (lane),
    .tile_return      (tile_return),
    .west_return      (west_return),
    .east_return      (east_return),
    .west_scan_enable (west_scan_enable),
    .east_scan_enable (east_scan_enable),
    .west_scan_mode   (west_scan_mode),
    .east_scan_mode   (east_scan_mode),
    .west_scan_in     (west_scan_in),
    .west_scan_out    (west_scan_out),
    .east_scan_out    (east_scan_out),
    .east_scan_in     (east_scan_in)
  );

  // ---------------------------------------------------------------------------
  // Window and neighbours
  // ---------------------------------------------------------------------------

  assign lane_input = west_lane[0 +: LANE_W];

  mvpp_tile_window u_window (
    .clock             (clock),
    .reset_n           (reset_n),
    .test_enable       (west_scan_enable),
    .next_word_valid   (lane_input.word_valid),
    .next_word_row     (lane_input.word_row),
    .next_word_slot    (lane_input.word_slot),
    .next_column_first (lane_input.column_first),
    .next_column_last  (lane_input.column_last),
    .next_sweep_odd    (lane_input.sweep_odd),
    .word_valid        (lane.word_valid),
    .word_second       (lane.word_second),
    .word_weight       (lane.word.weight),
    .vector_valid      (lane.vector_valid),
    .vector_target     (lane.vector_target),
    .vector_slot       (lane.vector_slot),
    .vector_row        (lane.vector_row),
    .vector_present    (lane.vector_present),
    .vector            (lane.vector),
    .west_exchange_in  (west_exchange_in),
    .east_exchange_in  (east_exchange_in),
    .neighbour         (neighbour),
    .neighbour_weight  (neighbour_weight)
  );

  // ---------------------------------------------------------------------------
  // Candidate issue
  // ---------------------------------------------------------------------------

  assign word_first = lane.word_valid & ~lane.word_second;

  if (EVALUATORS == 1) begin : g_issue_serial
    logic       busy_q;
    logic [1:0] phase_q;
    logic       odd_clock;
    candidate_t odd_q;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        busy_q  <= 1'b0;
        phase_q <= 2'd0;
      end else begin
        if (reset_seen && !west_scan_mode)
          assert (!(word_first && busy_q))
            else $error("block word 0 within four cycles of the previous block");
        if (word_first) begin
          busy_q  <= 1'b1;
          phase_q <= 2'd1;
        end else if (busy_q) begin
          busy_q  <= phase_q != 2'd3;
          phase_q <= phase_q + 2'd1;
        end
      end
    end

    mvpp_clock_gate u_odd_gate (
      .clock       (clock),
      .enable      (word_first),
      .test_enable (west_scan_enable),
      .gated_clock (odd_clock)
    );

    always_ff @(posedge odd_clock) begin
      odd_q <= lane.word.odd;
    end

    assign issue_valid = word_first | busy_q;
    assign issue_index = busy_q ? phase_q : 2'd0;

    // Word 1 stays in the lane register after its lane cycle, because the
    // word fields are loaded only with a valid word.
    always_comb begin
      case (issue_index)
        2'd0:    issue_candidate[0] = lane.word.even;
        2'd1:    issue_candidate[0] = odd_q;
        2'd2:    issue_candidate[0] = lane.word.even;
        default: issue_candidate[0] = lane.word.odd;
      endcase
    end
  end else begin : g_issue_paired
    assign issue_valid        = lane.word_valid;
    assign issue_index        = {lane.word_second, 1'b0};
    assign issue_candidate[0] = lane.word.even;
    assign issue_candidate[1] = lane.word.odd;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_first_q <= 1'b0;
    end else begin
      word_first_q <= word_first;
      if (reset_seen && !west_scan_mode)
        assert (word_first_q == (lane.word_valid && lane.word_second))
          else $error("block word 1 not in the cycle after word 0");
    end
  end

  // ---------------------------------------------------------------------------
  // Evaluators
  // ---------------------------------------------------------------------------

  for (genvar j = 0; j < EVALUATORS; j++) begin : g_evaluator
    mvpp_tile_evaluator u_evaluator (
      .clock            (clock),
      .reset_n          (reset_n),
      .test_enable      (west_scan_enable),
      .tile_config      (tile_config),
      .issue_valid      (issue_valid),
      .candidate        (issue_candidate[j]),
      .neighbour        (neighbour),
      .neighbour_weight (neighbour_weight),
      .score_valid      (score_valid[j]),
      .score            (score[j]),
      .score_vector     (score_vector[j])
    );
  end

  // ---------------------------------------------------------------------------
  // Winner
  // ---------------------------------------------------------------------------

  mvpp_tile_select u_select (
    .clock              (clock),
    .reset_n            (reset_n),
    .test_enable        (west_scan_enable),
    .scan_mode          (west_scan_mode),
    .issue_index        (issue_index),
    .issue_row          (lane.word_row),
    .issue_column_first (lane.column_first),
    .issue_column_last  (lane.column_last),
    .issue_sweep_odd    (lane.sweep_odd),
    .score_valid        (score_valid),
    .score              (score),
    .score_vector       (score_vector),
    .tile_return        (tile_return),
    .west_exchange_out  (west_exchange_out),
    .east_exchange_out  (east_exchange_out)
  );

endmodule
