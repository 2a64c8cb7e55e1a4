// ============================================================================
// mvpp_loader.sv
// Candidate stream framing and bank writes
// ============================================================================

module mvpp_loader
  import mvpp_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   scan_enable,
  input  logic                   scan_mode,     // test mode: functional checks held off

  // Candidate stream
  input  logic [WORD_W-1:0]      cand_tdata,
  input  logic                   cand_tvalid,
  output logic                   cand_tready,
  input  logic                   cand_tlast,
  input  logic                   cand_tuser,

  // Readiness and current configuration
  input  logic                   tiles_ready,
  input  logic                   config_valid,
  input  logic [LAMBDA_W-1:0]    config_lambda,
  input  logic [THRESHOLD_W-1:0] config_threshold,
  input  logic [SWEEPS_W-1:0]    config_sweeps,

  // Bank writes, one word a cycle into the idle bank of one stripe
  output logic                   write_valid,
  output logic                   write_bank,
  output logic [1:0]             write_stripe,
  output logic [8:0]             write_address,
  output logic [WORD_W-1:0]      write_data,

  // Bank hand-over to the sequencer, indexed by bank (0 = A, 1 = B)
  output logic [1:0]             bank_full,
  input  logic [1:0]             bank_release,
  output logic [1:0][5:0]        bank_band,
  output logic [1:0]             bank_field_start,
  output logic [1:0][LAMBDA_W-1:0]    bank_lambda,
  output logic [1:0][THRESHOLD_W-1:0] bank_threshold,
  output logic [1:0][SWEEPS_W-1:0]    bank_sweeps,

  // Status
  output logic                   framing_error,
  output logic                   loading
);

  localparam int FINAL_BAND_ROWS = FIELD_ROWS - (BANDS - 1) * BAND_ROWS;

  typedef enum logic [1:0] {
    SEARCH     = 2'd0,
    LOAD       = 2'd1,
    FIELD_DONE = 2'd2
  } frame_state_t;

  frame_state_t           state;
  frame_state_t           state_next;
  logic                   word_second;
  logic [5:0]             column;
  logic [1:0]             stripe;
  logic [1:0]             row;
  logic [5:0]             band;
  logic                   word_second_next;
  logic [5:0]             column_next;
  logic [1:0]             stripe_next;
  logic [1:0]             row_next;
  logic [5:0]             band_next;
  logic                   column_end;
  logic                   row_end;
  logic                   band_final;
  logic                   row_final;
  logic                   band_end;
  logic                   field_end;
  logic                   in_field;
  logic                   accept;
  logic                   write_now;
  logic                   band_done;
  logic                   framing_fault;
  logic                   fill_bank;
  logic                   fill_bank_next;
  logic [1:0]             bank_taken;
  logic [1:0]             bank_taken_next;
  logic                   band_open;
  logic                   band_written;
  logic [5:0]             written_band;
  logic                   field_started;
  logic [LAMBDA_W-1:0]    field_lambda;
  logic [THRESHOLD_W-1:0] field_threshold;
  logic [SWEEPS_W-1:0]    field_sweeps;

  // ---------------------------------------------------------------------------
  // Position of the next word
  // ---------------------------------------------------------------------------

  // Every flag below comes from registers only, so it settles while the
  // stream inputs are still on their way in.
  assign column_end = word_second & (column == 6'(STRIPE_COLUMNS - 1));
  assign row_end    = column_end & (stripe == 2'(TILES - 1));
  assign band_final = band == 6'(BANDS - 1);
  assign row_final  = band_final ? (row == 2'(FINAL_BAND_ROWS - 1)) : (row == 2'(BAND_ROWS - 1));
  assign band_end   = row_end & row_final;
  assign field_end  = band_end & band_final;
  assign in_field   = state == LOAD;

  always_comb begin
    word_second_next = ~word_second;
    column_next      = column;
    stripe_next      = stripe;
    row_next         = row;
    band_next        = band;
    if (word_second) begin
      column_next = column + 6'd1;
    end
    if (column_end) begin
      column_next = '0;
      stripe_next = stripe + 2'd1;
    end
    if (row_end) begin
      row_next = row + 2'd1;
    end
    if (band_end) begin
      row_next  = '0;
      band_next = band + 6'd1;
    end
    if (field_end) begin
      band_next = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Word decisions
  // ---------------------------------------------------------------------------

  // A tuser word always starts band 0 of a new field in the fill bank. Other
  // words are written only inside a field and are dropped while searching.
  assign accept    = cand_tvalid & cand_tready;
  assign write_now = accept & (in_field | cand_tuser);
  assign band_done = accept & ~cand_tuser & in_field & band_end;

  // Early tuser, missing tuser and tlast mismatch. The counters rest at zero
  // outside a field, so row_end is also the expected tlast of a first word.
  assign framing_fault = accept & ((cand_tuser & in_field)
                                   | (~cand_tuser & (state == FIELD_DONE))
                                   | ((in_field | cand_tuser) & (cand_tlast ^ row_end)));

  always_comb begin
    state_next = state;
    if (accept) begin
      if (cand_tuser) begin
        state_next = LOAD;
      end else if (!in_field) begin
        state_next = SEARCH;
      end else if (field_end) begin
        state_next = FIELD_DONE;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state       <= SEARCH;
      word_second <= 1'b0;
      column      <= '0;
      stripe      <= '0;
      row         <= '0;
      band        <= '0;
    end else begin
      state <= state_next;
      if (accept & cand_tuser) begin
        word_second <= 1'b1;
        column      <= '0;
        stripe      <= '0;
        row         <= '0;
        band        <= '0;
      end else if (accept & in_field) begin
        word_second <= word_second_next;
        column      <= column_next;
        stripe      <= stripe_next;
        row         <= row_next;
        band        <= band_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank writes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_now;
    end
  end

  // Address c*8 + r*2 + w is a plain concatenation of the position counters
  always_ff @(posedge clock) begin
    write_data    <= cand_tdata;
    write_bank    <= fill_bank;
    write_stripe  <= cand_tuser ? 2'd0 : stripe;
    write_address <= cand_tuser ? 9'd0 : {column, row, word_second};
  end

  // ---------------------------------------------------------------------------
  // Bank hand-over
  // ---------------------------------------------------------------------------

  // A bank is taken at the edge that accepts its last word, which closes
  // tready in time. bank_full follows one cycle later, once that word's
  // write has left the loader.
  always_comb begin
    bank_taken_next = bank_taken & ~bank_release;
    if (band_done) begin
      bank_taken_next[fill_bank] = 1'b1;
    end
  end

  assign fill_bank_next = fill_bank ^ band_done;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fill_bank    <= 1'b0;
      bank_taken   <= '0;
      band_written <= 1'b0;
      bank_full    <= '0;
      cand_tready  <= 1'b0;
    end else begin
      assert (scan_mode || (bank_release & ~bank_full) == '0)
        else $error("mvpp_loader: release of a bank that is not full");
      assert (scan_mode || !(write_valid && bank_full[write_bank]))
        else $error("mvpp_loader: write into a full bank");

      fill_bank    <= fill_bank_next;
      bank_taken   <= bank_taken_next;
      band_written <= band_done;
      bank_full    <= bank_full & ~bank_release;
      if (band_written) begin
        bank_full[write_bank] <= 1'b1;
      end
      cand_tready <= tiles_ready & config_valid & ~bank_taken_next[fill_bank_next];
    end
  end

  // Descriptors and the field's configuration load one cycle after the word
  // that triggers them, to keep their enables off the stream inputs.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      field_started <= 1'b0;
    end else begin
      field_started <= accept & cand_tuser;
    end
  end

  always_ff @(posedge clock) begin
    written_band <= band;
  end

  // Field and bank settings, clocked only when they load
  logic                   field_clock;
  logic [1:0]             bank_clock;

  mvpp_clock_gate u_field_gate (
    .clock       (clock),
    .enable      (field_started),
    .test_enable (scan_enable),
    .gated_clock (field_clock)
  );

  always_ff @(posedge field_clock) begin
    field_lambda    <= config_lambda;
    field_threshold <= config_threshold;
    field_sweeps    <= config_sweeps;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    mvpp_clock_gate u_gate (
      .clock       (clock),
      .enable      (band_written && write_bank == 1'(b)),
      .test_enable (scan_enable),
      .gated_clock (bank_clock[b])
    );

    always_ff @(posedge bank_clock[b]) begin
      bank_band[b]      <= written_band;
      bank_lambda[b]    <= field_lambda;
      bank_threshold[b] <= field_threshold;
      bank_sweeps[b]    <= field_sweeps;
    end
  end

  assign bank_field_start[0] = bank_band[0] == '0;
  assign bank_field_start[1] = bank_band[1] == '0;

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      band_open     <= 1'b0;
      loading       <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      if (write_now) begin
        band_open <= ~band_done;
      end
      loading       <= band_open | write_now;
      framing_error <= framing_error | framing_fault;
    end
  end

endmodule
