// ============================================================================
// mvpp_sequencer.sv
// Band start, sweep timer and feeder commands
// ============================================================================

module mvpp_sequencer
  import mvpp_pkg::*;
(
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        scan_mode,     // test mode: functional checks held off

  // Candidate banks
  input  logic [1:0]                  bank_full,
  output logic [1:0]                  bank_release,
  input  logic [1:0][5:0]             bank_band,
  input  logic [1:0]                  bank_field_start,
  input  logic [1:0][LAMBDA_W-1:0]    bank_lambda,
  input  logic [1:0][THRESHOLD_W-1:0] bank_threshold,
  input  logic [1:0][SWEEPS_W-1:0]    bank_sweeps,
  input  logic                        loading,

  // Tiles
  output logic                        tiles_ready,
  output logic [CONFIG_W-1:0]         tile_config,

  // Band in progress
  output logic                        band_start,
  output logic                        band_bank,
  output logic                        band_half,
  output logic                        band_top,
  output logic                        band_short,
  output logic [SWEEPS_W-1:0]         band_sweeps,
  output logic [2:0]                  table_cycle,

  // Read commands
  output logic                        read_bank,
  output logic [8:0]                  read_bank_address,
  output logic                        read_mark_first,
  output logic                        read_mark_last,
  output logic                        read_window,
  output logic [7:0]                  read_window_address,

  // Lane commands, three cycles behind their reads
  output logic                        lane_word_valid,
  output logic                        lane_word_second,
  output logic [1:0]                  lane_word_row,
  output logic [1:0]                  lane_word_slot,
  output logic                        lane_column_first,
  output logic                        lane_column_last,
  output logic                        lane_sweep_odd,
  output logic                        lane_from_bank,
  output logic                        lane_from_neighbour,
  output logic                        lane_from_entry,
  output logic                        lane_from_hold,
  output logic                        lane_from_boundary,
  output logic [1:0]                  lane_vector_target,
  output logic [1:0]                  lane_vector_slot,
  output logic [2:0]                  lane_vector_row,
  output logic                        lane_vector_present,

  // Feeders and streamer
  input  logic [TILES-1:0]            boundary_ready,
  input  logic [TILES-1:0]            writes_done,
  output logic                        band_done,
  input  logic [1:0]                  unsent_bands,
  input  logic                        streamer_busy,
  output logic                        memory_idle,
  output logic                        window_next,

  output logic                        busy
);

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------

  // The hand-off pauses before its row -1 entries until every feeder holds
  // them. Row -1 of the column two ahead goes out in the last cycle of a
  // slot, which gives the boundary reads the most time after the hand-off
  // has drained the row -1 queues. A band ends no sooner than 20 cycles
  // after its last word, so the next band's first lane vector trails it.
  localparam int SLOT_FIRST     = (EVALUATORS == 2) ? 12 : 16;
  localparam int SLOT_LATER     = (EVALUATORS == 2) ? 8 : 16;
  localparam int HANDOFF_PAUSE  = (EVALUATORS == 2) ? 12 : 16;
  localparam int HANDOFF_LAST   = HANDOFF_PAUSE + 3;
  localparam int GAP_LAST       = SWEEP_GAP - 1;
  localparam int WINDOW_FIRST   = (EVALUATORS == 2) ? 0 : 2;
  localparam int WINDOW_SECOND  = (EVALUATORS == 2) ? 2 : 6;
  localparam int BOUNDARY_FIRST = SLOT_FIRST - 1;
  localparam int BOUNDARY_LATER = SLOT_LATER - 1;
  localparam int RELEASE_CYCLE  = 3;
  localparam int TAIL_MINIMUM   = 20;
  localparam int READY_DELAY    = TILES + 1;
  localparam int LAST_COLUMN    = STRIPE_COLUMNS - 1;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_HANDOFF,
    PHASE_SWEEP,
    PHASE_GAP,
    PHASE_TAIL
  } phase_t;

  typedef struct packed {
    logic       word_valid;
    logic       word_second;
    logic [1:0] word_row;
    logic [1:0] word_slot;
    logic       column_first;
    logic       column_last;
    logic       sweep_odd;
    logic       from_bank;
    logic       from_neighbour;
    logic       from_entry;
    logic       from_hold;
    logic       from_boundary;
    logic [1:0] target;
    logic [1:0] slot;
    logic [2:0] row;
    logic       present;
  } lane_command_t;

  phase_t               phase;
  logic [4:0]           cycle;
  logic [5:0]           column;
  logic [SWEEPS_W-1:0]  sweep;
  logic [4:0]           tail_count;
  logic                 next_bank;
  logic [LAMBDA_W-1:0]  active_lambda;
  logic [THRESHOLD_W-1:0] active_threshold;
  logic [SWEEPS_W-1:0]  active_sweeps;
  logic [2:0]           ready_count;

  // ---------------------------------------------------------------------------
  // Timer conditions
  // ---------------------------------------------------------------------------

  logic                 sweep_first;
  logic                 sweep_last;
  logic [4:0]           slot_last_cycle;
  logic [5:0]           column_next;
  logic [5:0]           column_after;
  logic                 column_ahead;
  logic [1:0]           pause_index;
  logic                 pause_release;
  logic                 advance;
  logic [2:0]           pending_bands;
  logic                 start;
  logic                 start_field;
  logic [SWEEPS_W-1:0]  start_sweeps;

  assign sweep_first     = sweep == SWEEPS_W'(1);
  assign sweep_last      = sweep == band_sweeps;
  assign slot_last_cycle = sweep_first ? 5'(SLOT_FIRST - 1) : 5'(SLOT_LATER - 1);
  assign column_next     = column + 6'd1;
  assign column_after    = column + 6'd2;
  assign column_ahead    = column < 6'(LAST_COLUMN - 1);
  assign pause_index     = cycle[1:0];

  // A command decoded now runs in the next cycle, where a window read must
  // meet an even table cycle. Every phase lasts an even number of cycles,
  // so a band that starts on an odd table cycle keeps its even timer cycles
  // on odd table cycles, and the pause ends only on one.
  assign pause_release   = (&boundary_ready) && table_cycle[0];
  assign advance         = phase != PHASE_HANDOFF || cycle != 5'(HANDOFF_PAUSE) || pause_release;

  assign pending_bands   = {1'b0, unsent_bands} + {2'b00, band_done};
  assign start           = phase == PHASE_IDLE && bank_full[next_bank] && pending_bands <= 3'd1 && !table_cycle[0];
  assign start_field     = bank_field_start[next_bank];

  always_comb begin
    start_sweeps = start_field ? bank_sweeps[next_bank] : active_sweeps;
    if (start_sweeps == '0) begin
      start_sweeps = SWEEPS_W'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Word of the current slot cycle
  // ---------------------------------------------------------------------------

  logic                 word_cycle;
  logic [1:0]           word_row;
  logic                 word_second;
  logic                 word_valid;
  logic [1:0]           word_pair;

  assign word_pair = cycle[2:1] - 2'd2;

  always_comb begin
    if (EVALUATORS == 2 && sweep_first) begin
      word_cycle = cycle >= 5'd4;
      word_row   = word_pair;
    end else if (EVALUATORS == 2) begin
      word_cycle = 1'b1;
      word_row   = cycle[2:1];
    end else begin
      word_cycle = !cycle[1];
      word_row   = cycle[3:2];
    end
    word_second = cycle[0];
    word_valid  = !(band_short && word_row == 2'd3);
  end

  // ---------------------------------------------------------------------------
  // Command decode
  // ---------------------------------------------------------------------------

  logic                 decode_read_bank;
  logic [8:0]           decode_bank_address;
  logic                 decode_mark_first;
  logic                 decode_mark_last;
  logic                 decode_read_window;
  logic [7:0]           decode_window_address;
  lane_command_t        decode_lane;

  always_comb begin
    decode_read_bank      = 1'b0;
    decode_bank_address   = '0;
    decode_mark_first     = 1'b0;
    decode_mark_last      = 1'b0;
    decode_read_window    = 1'b0;
    decode_window_address = '0;
    decode_lane           = '0;

    case (phase)

      // Hand-off: candidate 0 vectors of the edge columns, then row -1
      PHASE_HANDOFF: begin
        if (cycle < 5'(HANDOFF_PAUSE)) begin
          decode_read_bank    = 1'b1;
          decode_lane.row     = {1'b0, cycle[1:0]} + 3'd1;
          decode_lane.present = !(band_short && cycle[1:0] == 2'd3);
          case (cycle[4:2])

            // Column 0 into window slot 0
            3'd0: begin
              decode_bank_address  = {6'd0, cycle[1:0], 1'b0};
              decode_lane.from_bank = 1'b1;
              decode_lane.target   = TARGET_WINDOW;
              decode_lane.slot     = 2'd0;
            end
            // West buffer from the west neighbour's column 59
            3'd1: begin
              decode_bank_address  = {6'(LAST_COLUMN), cycle[1:0], 1'b0};
              decode_lane.from_neighbour = 1'b1;
              decode_lane.target   = TARGET_WEST;
            end
            // East buffer from the east neighbour's column 0
            3'd2: begin
              decode_bank_address  = {6'd0, cycle[1:0], 1'b0};
              decode_lane.from_neighbour = 1'b1;
              decode_lane.target   = TARGET_EAST;
            end
            // Column 1 into window slot 1, one evaluator only
            default: begin
              decode_bank_address  = {6'd1, cycle[1:0], 1'b0};
              decode_lane.from_bank = 1'b1;
              decode_lane.target   = TARGET_WINDOW;
              decode_lane.slot     = 2'd1;
            end
          endcase
        end else begin
          decode_lane.from_boundary = 1'b1;
          decode_lane.row           = 3'd0;
          decode_lane.present       = !band_top;
          case (pause_index)
            2'd0: decode_lane.target = TARGET_WEST;
            2'd1: decode_lane.target = TARGET_EAST;
            2'd2: begin
              decode_lane.target = TARGET_WINDOW;
              decode_lane.slot   = 2'd0;
            end
            default: begin
              decode_lane.target = TARGET_WINDOW;
              decode_lane.slot   = 2'd1;
            end
          endcase
        end
      end

      // Column slot: words of this column, window loads ahead of it
      PHASE_SWEEP: begin
        if (word_cycle) begin
          decode_read_bank         = word_valid;
          decode_bank_address      = {column, word_row, word_second};
          decode_mark_first        = word_valid && !word_second && column == 6'd0;
          decode_mark_last         = word_valid && !word_second && column == 6'(LAST_COLUMN);
          decode_lane.word_valid   = word_valid;
          decode_lane.word_second  = word_second;
          decode_lane.word_row     = word_row;
          decode_lane.word_slot    = column[1:0];
          decode_lane.column_first = column == 6'd0;
          decode_lane.column_last  = column == 6'(LAST_COLUMN);
          decode_lane.sweep_odd    = sweep[0];
        end

        decode_lane.target = TARGET_WINDOW;
        decode_lane.slot   = column_after[1:0];

        // Sweep 1 with two evaluators: candidate 0 vectors of the next column
        if (EVALUATORS == 2 && sweep_first) begin
          if (cycle < 5'd4 && column != 6'(LAST_COLUMN)) begin
            decode_read_bank      = 1'b1;
            decode_bank_address   = {column_next, cycle[1:0], 1'b0};
            decode_lane.from_bank = 1'b1;
            decode_lane.slot      = column_next[1:0];
            decode_lane.row       = {1'b0, cycle[1:0]} + 3'd1;
            decode_lane.present   = !(band_short && cycle[1:0] == 2'd3);
          end
          if (cycle == 5'(BOUNDARY_FIRST) && column_ahead) begin
            decode_lane.from_boundary = 1'b1;
            decode_lane.row           = 3'd0;
            decode_lane.present       = !band_top;
          end
        // Sweep 1 with one evaluator: candidate 0 vectors two columns ahead
        end else if (sweep_first) begin
          if (cycle[1:0] == 2'd2 && column_ahead) begin
            decode_read_bank      = 1'b1;
            decode_bank_address   = {column_after, cycle[3:2], 1'b0};
            decode_lane.from_bank = 1'b1;
            decode_lane.row       = {1'b0, cycle[3:2]} + 3'd1;
            decode_lane.present   = !(band_short && cycle[3:2] == 2'd3);
          end
          if (cycle == 5'(BOUNDARY_FIRST) && column_ahead) begin
            decode_lane.from_boundary = 1'b1;
            decode_lane.row           = 3'd0;
            decode_lane.present       = !band_top;
          end
        // Later sweeps: previous vectors two columns ahead
        end else if (column_ahead) begin
          if (cycle == 5'(WINDOW_FIRST) || cycle == 5'(WINDOW_SECOND)) begin
            decode_read_window    = 1'b1;
            decode_window_address = {band_half, column_after, cycle == 5'(WINDOW_SECOND)};
            decode_lane.from_entry = 1'b1;
            decode_lane.row       = (cycle == 5'(WINDOW_SECOND)) ? 3'd3 : 3'd1;
            decode_lane.present   = 1'b1;
          end
          if (cycle == 5'(WINDOW_FIRST + 1) || cycle == 5'(WINDOW_SECOND + 1)) begin
            decode_lane.from_hold = 1'b1;
            decode_lane.row       = (cycle == 5'(WINDOW_SECOND + 1)) ? 3'd4 : 3'd2;
            decode_lane.present   = !(band_short && cycle == 5'(WINDOW_SECOND + 1));
          end
          if (cycle == 5'(BOUNDARY_LATER)) begin
            decode_lane.from_boundary = 1'b1;
            decode_lane.row           = 3'd0;
            decode_lane.present       = !band_top;
          end
        end
      end

      // Gap: window columns 0 and 1 from the vector memory
      PHASE_GAP: begin
        decode_lane.target = TARGET_WINDOW;
        if (cycle < 5'd8) begin
          decode_lane.slot = {1'b0, cycle[2]};
          if (!cycle[0]) begin
            decode_read_window    = 1'b1;
            decode_window_address = {band_half, 5'd0, cycle[2], cycle[1]};
            decode_lane.from_entry = 1'b1;
            decode_lane.row       = {1'b0, cycle[1], 1'b1};
            decode_lane.present   = 1'b1;
          end else begin
            decode_lane.from_hold = 1'b1;
            decode_lane.row       = cycle[1] ? 3'd4 : 3'd2;
            decode_lane.present   = !(band_short && cycle[1]);
          end
        end else if (cycle < 5'd10) begin
          decode_lane.from_boundary = 1'b1;
          decode_lane.slot          = {1'b0, cycle[0]};
          decode_lane.row           = 3'd0;
          decode_lane.present       = !band_top;
        end
      end

      default: ;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Band and sweep timer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase            <= PHASE_IDLE;
      cycle            <= '0;
      column           <= '0;
      sweep            <= SWEEPS_W'(1);
      tail_count       <= '0;
      next_bank        <= 1'b0;
      band_bank        <= 1'b0;
      band_half        <= 1'b0;
      band_top         <= 1'b0;
      band_short       <= 1'b0;
      band_sweeps      <= SWEEPS_W'(1);
      band_start       <= 1'b0;
      band_done        <= 1'b0;
      bank_release     <= 2'b00;
      active_lambda    <= LAMBDA_W'(LAMBDA_DEFAULT);
      active_threshold <= THRESHOLD_W'(THRESHOLD_DEFAULT);
      active_sweeps    <= SWEEPS_W'(SWEEPS_DEFAULT);
    end else begin
      band_start   <= 1'b0;
      band_done    <= 1'b0;
      bank_release <= 2'b00;

      unique case (phase)

        PHASE_IDLE: begin
          if (start) begin
            phase       <= PHASE_HANDOFF;
            cycle       <= '0;
            column      <= '0;
            sweep       <= SWEEPS_W'(1);
            band_start  <= 1'b1;
            band_bank   <= next_bank;
            next_bank   <= !next_bank;
            band_half   <= !band_half;
            band_top    <= bank_band[next_bank] == 6'd0;
            band_short  <= bank_band[next_bank] == 6'(BANDS - 1);
            band_sweeps <= start_sweeps;
            if (start_field) begin
              active_lambda    <= bank_lambda[next_bank];
              active_threshold <= bank_threshold[next_bank];
              active_sweeps    <= bank_sweeps[next_bank];
            end
          end
        end

        PHASE_HANDOFF: begin
          if (advance) begin
            if (cycle == 5'(HANDOFF_LAST)) begin
              phase <= PHASE_SWEEP;
              cycle <= '0;
            end else begin
              cycle <= cycle + 5'd1;
            end
          end
        end

        PHASE_SWEEP: begin
          if (cycle == slot_last_cycle) begin
            cycle <= '0;
            if (column == 6'(LAST_COLUMN)) begin
              column <= '0;
              if (sweep_last) begin
                phase      <= PHASE_TAIL;
                tail_count <= '0;
              end else begin
                phase <= PHASE_GAP;
                sweep <= sweep + SWEEPS_W'(1);
              end
            end else begin
              column <= column_next;
            end
          end else begin
            cycle <= cycle + 5'd1;
          end
        end

        PHASE_GAP: begin
          if (cycle == 5'(GAP_LAST)) begin
            phase <= PHASE_SWEEP;
            cycle <= '0;
          end else begin
            cycle <= cycle + 5'd1;
          end
        end

        PHASE_TAIL: begin
          if (tail_count != '1) begin
            tail_count <= tail_count + 5'd1;
          end
          if (tail_count == 5'(RELEASE_CYCLE)) begin
            bank_release[band_bank] <= 1'b1;
          end
          if (tail_count >= 5'(TAIL_MINIMUM) && &writes_done) begin
            phase     <= PHASE_IDLE;
            band_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Command registers
  // ---------------------------------------------------------------------------

  lane_command_t [3:0]  lane_stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_bank           <= 1'b0;
      read_bank_address   <= '0;
      read_mark_first     <= 1'b0;
      read_mark_last      <= 1'b0;
      read_window         <= 1'b0;
      read_window_address <= '0;
      lane_stage          <= '0;
    end else begin
      read_bank           <= advance && decode_read_bank;
      read_bank_address   <= decode_bank_address;
      read_mark_first     <= advance && decode_mark_first;
      read_mark_last      <= advance && decode_mark_last;
      read_window         <= advance && decode_read_window;
      read_window_address <= decode_window_address;
      lane_stage[0]       <= advance ? decode_lane : '0;
      lane_stage[3:1]     <= lane_stage[2:0];
    end
  end

  assign lane_word_valid     = lane_stage[3].word_valid;
  assign lane_word_second    = lane_stage[3].word_second;
  assign lane_word_row       = lane_stage[3].word_row;
  assign lane_word_slot      = lane_stage[3].word_slot;
  assign lane_column_first   = lane_stage[3].column_first;
  assign lane_column_last    = lane_stage[3].column_last;
  assign lane_sweep_odd      = lane_stage[3].sweep_odd;
  assign lane_from_bank      = lane_stage[3].from_bank;
  assign lane_from_neighbour = lane_stage[3].from_neighbour;
  assign lane_from_entry     = lane_stage[3].from_entry;
  assign lane_from_hold      = lane_stage[3].from_hold;
  assign lane_from_boundary  = lane_stage[3].from_boundary;
  assign lane_vector_target  = lane_stage[3].target;
  assign lane_vector_slot    = lane_stage[3].slot;
  assign lane_vector_row     = lane_stage[3].row;
  assign lane_vector_present = lane_stage[3].present;

  // ---------------------------------------------------------------------------
  // Memory table, tile readiness and status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      table_cycle <= '0;
      ready_count <= '0;
      tiles_ready <= 1'b0;
      busy        <= 1'b0;
    end else begin
      table_cycle <= table_cycle + 3'd1;
      if (ready_count != 3'(READY_DELAY)) begin
        ready_count <= ready_count + 3'd1;
      end
      tiles_ready <= ready_count == 3'(READY_DELAY);
      busy        <= (|bank_full) || loading || phase != PHASE_IDLE || unsent_bands != 2'd0 || streamer_busy || band_done;
    end
  end

  assign tile_config = {active_threshold, active_lambda};

  // No window read or vector write can fall in the cycle after one spent
  // idle or in the hand-off, so the streamer may then use any cycle.
  assign memory_idle = phase == PHASE_IDLE || phase == PHASE_HANDOFF;
  assign window_next = advance && decode_read_window;

  always_ff @(posedge clock) begin
    if (reset_n && read_window) begin
      assert (scan_mode || !table_cycle[0]) else $error("window read on an odd table cycle");
    end
  end

endmodule
