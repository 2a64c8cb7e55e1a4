// ============================================================================
// mvpp_feeder.sv
// Stripe lane driver, memory ports and return writes
// ============================================================================

module mvpp_feeder
  import mvpp_pkg::*;
#(
  parameter int STRIPE = 0
) (
  input  logic                        clock,
  input  logic                        reset_n,
  input  logic                        scan_enable,
  input  logic                        scan_mode,     // test mode: functional checks held off

  // Band in progress
  input  logic                        band_start,
  input  logic                        band_bank,
  input  logic                        band_half,
  input  logic                        band_short,
  input  logic [SWEEPS_W-1:0]         band_sweeps,
  input  logic [1:0]                  table_cycle,

  // Read commands
  input  logic                        read_bank,
  input  logic [8:0]                  read_bank_address,
  input  logic                        read_mark_first,
  input  logic                        read_mark_last,
  input  logic                        read_window,
  input  logic [7:0]                  read_window_address,

  // Lane commands
  input  logic                        lane_word_valid,
  input  logic                        lane_word_second,
  input  logic [1:0]                  lane_word_row,
  input  logic [1:0]                  lane_word_slot,
  input  logic                        lane_column_first,
  input  logic                        lane_column_last,
  input  logic                        lane_sweep_odd,
  input  logic                        lane_from_bank,
  input  logic                        lane_from_neighbour,
  input  logic                        lane_from_entry,
  input  logic                        lane_from_hold,
  input  logic                        lane_from_boundary,
  input  logic [1:0]                  lane_vector_target,
  input  logic [1:0]                  lane_vector_slot,
  input  logic [2:0]                  lane_vector_row,
  input  logic                        lane_vector_present,

  // Lane and return lane
  output logic [LANE_W-1:0]           lane,
  input  logic [RETURN_W-1:0]         return_lane,

  // Candidate 0 vectors shared with the neighbouring feeders
  output logic [VECTOR_W-1:0]         candidate_vector,
  input  logic [VECTOR_W-1:0]         west_candidate_vector,
  input  logic [VECTOR_W-1:0]         east_candidate_vector,

  // Loader writes
  input  logic                        load_valid,
  input  logic                        load_bank,
  input  logic [1:0]                  load_stripe,
  input  logic [8:0]                  load_address,
  input  logic [WORD_W-1:0]           load_data,

  // Candidate banks A and B
  output logic [1:0]                  bank_request,
  output logic [1:0]                  bank_write,
  output logic [1:0][8:0]             bank_address,
  output logic [WORD_W-1:0]           bank_write_data,
  input  logic [1:0][WORD_W-1:0]      bank_read_data,

  // Vector memory
  output logic                        vector_request,
  output logic                        vector_write,
  output logic [7:0]                  vector_address,
  output logic [2*ENTRY_W-1:0]        vector_write_data,
  // Index and zero bits of the entries are read by the streamer alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2*ENTRY_W-1:0]        vector_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Streamer reads
  input  logic                        stream_request,
  input  logic [7:0]                  stream_address,

  // Boundary memory
  output logic                        boundary_read_pending,
  output logic [7:0]                  boundary_read_address,
  input  logic                        boundary_read_grant,
  input  logic                        boundary_read_valid,
  input  logic [VECTOR_W-1:0]         boundary_read_data,
  output logic                        boundary_write_pending,
  output logic [7:0]                  boundary_write_address,
  output logic [VECTOR_W+1:0]         boundary_write_data,
  input  logic                        boundary_write_grant,

  // Status and latency marks
  output logic                        boundary_ready,
  output logic                        writes_done,
  output logic                        mark_first,
  output logic                        mark_last
);

  localparam int RESULT_W      = VECTOR_W + 2;
  localparam int FIFO_DEPTH    = 4;
  localparam int LAST_COLUMN   = STRIPE_COLUMNS - 1;
  localparam logic [7:0] BOUNDARY_BASE = 8'(STRIPE * STRIPE_COLUMNS);
  localparam logic [7:0] BOUNDARY_WEST = 8'((STRIPE * STRIPE_COLUMNS + 255) % 256);
  localparam logic [7:0] BOUNDARY_EAST = 8'(STRIPE * STRIPE_COLUMNS + STRIPE_COLUMNS);

  // ---------------------------------------------------------------------------
  // Candidate bank reads and loader writes
  // ---------------------------------------------------------------------------

  logic [1:0]           bank_read_request;
  logic [8:0]           bank_read_line;
  logic [1:0]           load_hit;

  // The read request is decoded per bank ahead of its register, which keeps
  // the bank select off the half-cycle path into the memory launch.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_read_request <= 2'b00;
      mark_first        <= 1'b0;
      mark_last         <= 1'b0;
    end else begin
      bank_read_request <= {read_bank && band_bank, read_bank && !band_bank};
      mark_first        <= read_mark_first;
      mark_last         <= read_mark_last;
    end
  end

  always_ff @(posedge clock) begin
    bank_read_line <= read_bank_address;
  end

  // The loader only writes the bank that is not being relaxed, so the two
  // requesters never meet on one bank.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      load_hit[b]     = load_valid && load_stripe == 2'(STRIPE) && load_bank == 1'(b);
      bank_request[b] = load_hit[b] || bank_read_request[b];
      bank_write[b]   = load_hit[b];
      bank_address[b] = load_hit[b] ? load_address : bank_read_line;
    end
  end

  // Only this stripe's words reach the banks' launch registers, so that
  // their data pins stay still while the loader fills the other stripes.
  assign bank_write_data = load_stripe == 2'(STRIPE) ? load_data : '0;

  always_ff @(posedge clock) begin
    for (int b = 0; b < 2; b++) begin
      if (reset_n)
        assert (scan_mode || !(load_hit[b] && bank_read_request[b]))
          else $error("stripe %0d: loader write meets a read of bank %0d", STRIPE, b);
    end
  end

  // ---------------------------------------------------------------------------
  // Returned vectors
  // ---------------------------------------------------------------------------

  return_t              result;
  logic [1:0]           last_row;
  logic                 row_done;
  logic                 last_sweep;
  logic [5:0]           return_column;
  logic [SWEEPS_W-1:0]  return_sweep;
  logic                 store_boundary;

  assign result         = return_lane;
  assign last_row       = band_short ? 2'd2 : 2'd3;
  assign row_done       = result.valid && result.row == last_row;
  assign last_sweep     = return_sweep == band_sweeps - SWEEPS_W'(1);
  assign store_boundary = result.valid && result.row == 2'd3 && last_sweep;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      return_column <= '0;
      return_sweep  <= '0;
    end else if (band_start) begin
      return_column <= '0;
      return_sweep  <= '0;
    end else if (row_done) begin
      if (return_column == 6'(LAST_COLUMN)) begin
        return_column <= '0;
        return_sweep  <= return_sweep + SWEEPS_W'(1);
      end else begin
        return_column <= return_column + 6'd1;
      end
    end
  end

  // Pending writes: an even row waits for its odd partner, a full pair
  // waits for a write cycle. Band 33 writes row 2 alone, ahead of a pair.
  logic                 pair_valid;
  logic                 entry_alone;
  logic [RESULT_W-1:0]  entry;
  logic [5:0]           entry_column;
  logic [RESULT_W-1:0]  pair_even;
  logic [RESULT_W-1:0]  pair_odd;
  logic [6:0]           pair_line;
  logic                 write_cycle;
  logic                 do_write;
  logic                 return_clock;

  assign write_cycle = table_cycle == 2'd1;
  assign do_write    = write_cycle && (entry_alone || pair_valid);

  mvpp_clock_gate u_return_gate (
    .clock       (clock),
    .enable      (result.valid),
    .test_enable (scan_enable),
    .gated_clock (return_clock)
  );

  always_ff @(posedge return_clock) begin
    if (!result.row[0]) begin
      entry        <= {result.index, result.vector};
      entry_column <= return_column;
    end else begin
      pair_even <= entry;
      pair_odd  <= {result.index, result.vector};
      pair_line <= {return_column, result.row[1]};
    end
    if (store_boundary) begin
      boundary_write_address <= BOUNDARY_BASE + {2'b00, return_column};
      boundary_write_data    <= {result.index, result.vector};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pair_valid             <= 1'b0;
      entry_alone            <= 1'b0;
      boundary_write_pending <= 1'b0;
    end else begin
      if (result.valid && result.row[0]) begin
        pair_valid <= 1'b1;
      end else if (do_write && !entry_alone) begin
        pair_valid <= 1'b0;
      end

      if (result.valid && !result.row[0]) begin
        entry_alone <= band_short && result.row == 2'd2;
      end else if (do_write) begin
        entry_alone <= 1'b0;
      end

      if (store_boundary) begin
        boundary_write_pending <= 1'b1;
      end else if (boundary_write_grant) begin
        boundary_write_pending <= 1'b0;
      end
    end
  end

  assign writes_done = return_sweep == band_sweeps && !pair_valid && !entry_alone && !boundary_write_pending;

  always_ff @(posedge clock) begin
    if (reset_n && result.valid && result.row[0]) begin
      assert (scan_mode || !pair_valid || (do_write && !entry_alone))
        else $error("stripe %0d: vector pair overwritten before its write", STRIPE);
    end
    if (reset_n && result.valid && !result.row[0]) begin
      assert (scan_mode || !entry_alone || do_write)
        else $error("stripe %0d: single row overwritten before its write", STRIPE);
    end
    if (reset_n && store_boundary) begin
      assert (scan_mode || !boundary_write_pending || boundary_write_grant)
        else $error("stripe %0d: boundary write overrun", STRIPE);
    end
  end

  // ---------------------------------------------------------------------------
  // Vector memory port: window reads, pair writes, streamer reads
  // ---------------------------------------------------------------------------

  logic                 do_stream;

  assign do_stream = stream_request && !read_window && !do_write;

  always_ff @(posedge clock) begin
    if (reset_n && stream_request) begin
      assert (scan_mode || (!read_window && !do_write)) else $error("stripe %0d: streamer read meets a window read or write", STRIPE);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      vector_request <= 1'b0;
      vector_write   <= 1'b0;
    end else begin
      vector_request <= read_window || do_write || do_stream;
      vector_write   <= do_write;
    end
  end

  always_ff @(posedge clock) begin
    if (read_window) begin
      vector_address <= read_window_address;
    end else if (do_write && entry_alone) begin
      vector_address <= {band_half, entry_column, 1'b1};
    end else if (do_write) begin
      vector_address <= {band_half, pair_line};
    end else begin
      vector_address <= stream_address;
    end
  end

  // Write data, clocked only for a write
  logic                 write_clock;

  mvpp_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (do_write),
    .test_enable (scan_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (entry_alone) begin
      vector_write_data <= {{2*ENTRY_W-RESULT_W{1'b0}}, entry};
    end else begin
      vector_write_data <= {{ENTRY_W-RESULT_W{1'b0}}, pair_odd, {ENTRY_W-RESULT_W{1'b0}}, pair_even};
    end
  end

  // ---------------------------------------------------------------------------
  // Boundary reads: row -1 entries in the order the lane uses them
  // ---------------------------------------------------------------------------

  logic [2:0]           sequence_step;
  logic [5:0]           sequence_column;
  logic [SWEEPS_W-1:0]  sequence_sweep;
  logic                 sequence_finished;
  logic [2:0]           reserved;
  logic                 issue;
  logic [7:0]           issue_address;
  logic                 fifo_pop;
  logic [1:0]           fifo_head;
  logic [1:0]           fifo_tail;
  logic [2:0]           fifo_count;
  logic [FIFO_DEPTH-1:0][VECTOR_W-1:0] fifo_entry;
  logic                 fifo_clock;

  assign issue    = !boundary_read_pending && !sequence_finished && reserved < 3'(FIFO_DEPTH);
  assign fifo_pop = lane_from_boundary;

  always_comb begin
    case (sequence_step)
      3'd0:    issue_address = BOUNDARY_WEST;
      3'd1:    issue_address = BOUNDARY_EAST;
      3'd2:    issue_address = BOUNDARY_BASE;
      3'd3:    issue_address = BOUNDARY_BASE + 8'd1;
      default: issue_address = BOUNDARY_BASE + {2'b00, sequence_column};
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sequence_step         <= '0;
      sequence_column       <= '0;
      sequence_sweep        <= '0;
      sequence_finished     <= 1'b1;
      reserved              <= '0;
      boundary_read_pending <= 1'b0;
      boundary_read_address <= '0;
      fifo_head             <= '0;
      fifo_tail             <= '0;
      fifo_count            <= '0;
    end else if (band_start) begin
      sequence_step         <= '0;
      sequence_column       <= '0;
      sequence_sweep        <= '0;
      sequence_finished     <= 1'b0;
      reserved              <= '0;
      boundary_read_pending <= 1'b0;
      fifo_head             <= '0;
      fifo_tail             <= '0;
      fifo_count            <= '0;
    end else begin
      if (issue) begin
        boundary_read_pending <= 1'b1;
        boundary_read_address <= issue_address;
        if (sequence_step != 3'd4) begin
          sequence_step <= sequence_step + 3'd1;
          if (sequence_step == 3'd3) begin
            sequence_column <= 6'd2;
            sequence_sweep  <= SWEEPS_W'(1);
          end
        end else if (sequence_column == 6'(LAST_COLUMN)) begin
          sequence_column <= '0;
          sequence_sweep  <= sequence_sweep + SWEEPS_W'(1);
          if (sequence_sweep == band_sweeps) begin
            sequence_finished <= 1'b1;
          end
        end else begin
          sequence_column <= sequence_column + 6'd1;
        end
      end else if (boundary_read_grant) begin
        boundary_read_pending <= 1'b0;
      end

      reserved <= reserved + 3'(issue) - 3'(fifo_pop);

      if (boundary_read_valid) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + 3'(boundary_read_valid) - 3'(fifo_pop);
    end
  end

  mvpp_clock_gate u_fifo_gate (
    .clock       (clock),
    .enable      (boundary_read_valid),
    .test_enable (scan_enable),
    .gated_clock (fifo_clock)
  );

  always_ff @(posedge fifo_clock) begin
    fifo_entry[fifo_tail] <= boundary_read_data;
  end

  assign boundary_ready = fifo_count == 3'(FIFO_DEPTH);

  always_ff @(posedge clock) begin
    if (reset_n && fifo_pop) begin
      assert (scan_mode || fifo_count != 3'd0) else $error("stripe %0d: row -1 entry missing at its lane cycle", STRIPE);
    end
    if (reset_n && boundary_read_valid) begin
      assert (scan_mode || fifo_count != 3'(FIFO_DEPTH)) else $error("stripe %0d: row -1 queue overrun", STRIPE);
    end
    if (reset_n && band_start) begin
      assert (scan_mode || (fifo_count == 3'd0 && !boundary_read_pending)) else $error("stripe %0d: row -1 queue not empty at band start", STRIPE);
    end
  end

  // ---------------------------------------------------------------------------
  // Lane register
  // ---------------------------------------------------------------------------

  word_t                bank_word;
  vector_t              vector_next;
  logic                 outside_field;
  logic                 word_valid_q;
  logic                 vector_valid_q;
  logic                 lane_vector_valid;
  logic                 word_clock;
  logic                 vector_clock;

  logic                 word_second_q;
  logic [1:0]           word_row_q;
  logic [1:0]           word_slot_q;
  logic                 column_first_q;
  logic                 column_last_q;
  logic                 sweep_odd_q;
  word_t                word_q;
  logic [1:0]           vector_target_q;
  logic [1:0]           vector_slot_q;
  logic [2:0]           vector_row_q;
  logic                 vector_present_q;
  vector_t              vector_q;
  vector_t              entry_hold;

  assign bank_word         = bank_read_data[band_bank];
  assign candidate_vector  = bank_word.even[VECTOR_W-1:0];
  assign lane_vector_valid = lane_from_bank || lane_from_neighbour || lane_from_entry || lane_from_hold || lane_from_boundary;
  assign outside_field     = (lane_vector_target == TARGET_WEST && STRIPE == 0)
                          || (lane_vector_target == TARGET_EAST && STRIPE == TILES - 1);

  always_comb begin
    if (lane_from_bank) begin
      vector_next = candidate_vector;
    end else if (lane_from_neighbour && lane_vector_target == TARGET_WEST) begin
      vector_next = west_candidate_vector;
    end else if (lane_from_neighbour) begin
      vector_next = east_candidate_vector;
    end else if (lane_from_entry) begin
      vector_next = vector_read_data[VECTOR_W-1:0];
    end else if (lane_from_hold) begin
      vector_next = entry_hold;
    end else begin
      vector_next = fifo_entry[fifo_head];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_valid_q   <= 1'b0;
      vector_valid_q <= 1'b0;
    end else begin
      word_valid_q   <= lane_word_valid;
      vector_valid_q <= lane_vector_valid;
    end
  end

  mvpp_clock_gate u_word_gate (
    .clock       (clock),
    .enable      (lane_word_valid),
    .test_enable (scan_enable),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word_second_q  <= lane_word_second;
    word_row_q     <= lane_word_row;
    word_slot_q    <= lane_word_slot;
    column_first_q <= lane_column_first;
    column_last_q  <= lane_column_last;
    sweep_odd_q    <= lane_sweep_odd;
    word_q         <= bank_word;
  end

  mvpp_clock_gate u_vector_gate (
    .clock       (clock),
    .enable      (lane_vector_valid),
    .test_enable (scan_enable),
    .gated_clock (vector_clock)
  );

  always_ff @(posedge vector_clock) begin
    vector_target_q  <= lane_vector_target;
    vector_slot_q    <= lane_vector_slot;
    vector_row_q     <= lane_vector_row;
    vector_present_q <= lane_vector_present && !outside_field;
    vector_q         <= vector_next;
    if (lane_from_entry) begin
      entry_hold <= vector_read_data[ENTRY_W +: VECTOR_W];
    end
  end

  lane_t                lane_q;

  always_comb begin
    lane_q.word_valid     = word_valid_q;
    lane_q.word_second    = word_second_q;
    lane_q.word_row       = word_row_q;
    lane_q.word_slot      = word_slot_q;
    lane_q.column_first   = column_first_q;
    lane_q.column_last    = column_last_q;
    lane_q.sweep_odd      = sweep_odd_q;
    lane_q.word           = word_q;
    lane_q.vector_valid   = vector_valid_q;
    lane_q.vector_target  = vector_target_q;
    lane_q.vector_slot    = vector_slot_q;
    lane_q.vector_row     = vector_row_q;
    lane_q.vector_present = vector_present_q;
    lane_q.vector         = vector_q;
  end

  assign lane = lane_q;

endmodule
