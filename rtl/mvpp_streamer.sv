// ============================================================================
// mvpp_streamer.sv
// Raster-order readout of finished bands to the vector stream
// ============================================================================

module mvpp_streamer
  import mvpp_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic                          scan_enable,
  input  logic                          scan_mode,     // test mode: functional checks held off

  // Finished bands
  input  logic                          band_done,
  input  logic                          band_half,
  input  logic                          band_top,
  input  logic                          band_short,
  output logic [1:0]                    unsent_bands,
  output logic                          busy,

  // Vector memory reads
  input  logic [1:0]                    table_cycle,
  input  logic                          memory_idle,
  input  logic                          window_next,
  output logic [TILES-1:0]              stream_request,
  output logic [7:0]                    stream_address,
  input  logic [TILES-1:0][2*ENTRY_W-1:0] vector_read_data,

  // Vector stream
  output logic [VEC_STREAM_W-1:0]       vec_tdata,
  output logic                          vec_tvalid,
  input  logic                          vec_tready,
  output logic                          vec_tlast,
  output logic                          vec_tuser
);

  localparam int RESULT_W    = VECTOR_W + 2;
  localparam int FIFO_DEPTH  = 4;
  localparam int LAST_COLUMN = STRIPE_COLUMNS - 1;

  typedef struct packed {
    logic                user;
    logic                last;
    logic [RESULT_W-1:0] result;
  } stream_word_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] stripe;
    logic       high;
    logic       user;
    logic       last;
  } read_tag_t;

  // ---------------------------------------------------------------------------
  // Queue of finished bands, at most two
  // ---------------------------------------------------------------------------

  logic [1:0]           queue_valid;
  logic [1:0]           queue_half;
  logic [1:0]           queue_top;
  logic [1:0]           queue_short;

  logic [1:0]           row;
  logic [1:0]           stripe;
  logic [5:0]           column;
  logic                 last_read;
  logic                 issue;
  logic [2:0]           reserved;
  logic                 pop;
  logic                 next_free;

  assign last_read = row == (queue_short[0] ? 2'd2 : 2'd3) && stripe == 2'(TILES - 1) && column == 6'(LAST_COLUMN);

  // A request registered now is served in the next table cycle. Cycle 3 is
  // the streamer's own, an even cycle is taken when it carries no window
  // read, and between bands every cycle is free.
  assign next_free = table_cycle == 2'd2 || (table_cycle[0] && !window_next) || memory_idle;
  assign issue     = queue_valid[0] && next_free && reserved < 3'(FIFO_DEPTH);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_valid <= '0;
      queue_half  <= '0;
      queue_top   <= '0;
      queue_short <= '0;
    end else begin
      if (issue && last_read) begin
        queue_valid[0] <= queue_valid[1] || band_done;
        queue_valid[1] <= queue_valid[1] && band_done;
        queue_half[0]  <= queue_valid[1] ? queue_half[1] : band_half;
        queue_top[0]   <= queue_valid[1] ? queue_top[1] : band_top;
        queue_short[0] <= queue_valid[1] ? queue_short[1] : band_short;
        queue_half[1]  <= band_half;
        queue_top[1]   <= band_top;
        queue_short[1] <= band_short;
      end else if (band_done && !queue_valid[0]) begin
        queue_valid[0] <= 1'b1;
        queue_half[0]  <= band_half;
        queue_top[0]   <= band_top;
        queue_short[0] <= band_short;
      end else if (band_done) begin
        queue_valid[1] <= 1'b1;
        queue_half[1]  <= band_half;
        queue_top[1]   <= band_top;
        queue_short[1] <= band_short;
      end
    end
  end

  // A band leaves the queue with its last read, after which its half of the
  // vector memories may be written again.
  assign unsent_bands = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]};

  always_ff @(posedge clock) begin
    if (reset_n && band_done) begin
      assert (scan_mode || !queue_valid[1] || (issue && last_read)) else $error("third finished band while two are unsent");
    end
  end

  // ---------------------------------------------------------------------------
  // Read position, raster order
  // ---------------------------------------------------------------------------

  read_tag_t [3:0]      tag;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      row            <= '0;
      stripe         <= '0;
      column         <= '0;
      tag            <= '0;
      stream_address <= '0;
    end else begin
      tag[3:1] <= tag[2:0];
      tag[0]   <= '0;
      if (issue) begin
        tag[0].valid   <= 1'b1;
        tag[0].stripe  <= stripe;
        tag[0].high    <= row[0];
        tag[0].user    <= queue_top[0] && row == 2'd0 && stripe == 2'd0 && column == 6'd0;
        tag[0].last    <= stripe == 2'(TILES - 1) && column == 6'(LAST_COLUMN);
        stream_address <= {queue_half[0], column, row[1]};
        if (column != 6'(LAST_COLUMN)) begin
          column <= column + 6'd1;
        end else begin
          column <= '0;
          stripe <= stripe + 2'd1;
          if (stripe == 2'(TILES - 1)) begin
            row <= last_read ? 2'd0 : row + 2'd1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      stream_request[k] = tag[0].valid && tag[0].stripe == 2'(k);
    end
  end

  // ---------------------------------------------------------------------------
  // Output FIFO, head in entry 0
  // ---------------------------------------------------------------------------

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*ENTRY_W-1:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  stream_word_t         pushed;
  logic                 push;
  logic [FIFO_DEPTH-1:0] fifo_valid;
  logic [FIFO_DEPTH-1:0] shifted_valid;
  logic [FIFO_DEPTH-1:0] next_valid;
  stream_word_t [FIFO_DEPTH-1:0] fifo_entry;
  stream_word_t [FIFO_DEPTH-1:0] next_entry;
  logic                 fifo_clock;

  assign read_word     = vector_read_data[tag[3].stripe];
  assign push          = tag[3].valid;
  assign pushed.user   = tag[3].user;
  assign pushed.last   = tag[3].last;
  assign pushed.result = tag[3].high ? read_word[ENTRY_W +: RESULT_W] : read_word[RESULT_W-1:0];
  assign pop           = fifo_valid[0] && vec_tready;

  always_comb begin
    shifted_valid = pop ? {1'b0, fifo_valid[FIFO_DEPTH-1:1]} : fifo_valid;
    next_valid    = shifted_valid;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      next_entry[i] = (pop && i < FIFO_DEPTH - 1) ? fifo_entry[(i + 1) % FIFO_DEPTH] : fifo_entry[i];
      if (push && !shifted_valid[i] && (i == 0 || shifted_valid[(i + FIFO_DEPTH - 1) % FIFO_DEPTH])) begin
        next_entry[i] = pushed;
        next_valid[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fifo_valid <= '0;
      reserved   <= '0;
    end else begin
      fifo_valid <= next_valid;
      reserved   <= reserved + 3'(issue) - 3'(pop);
    end
  end

  mvpp_clock_gate u_fifo_gate (
    .clock       (clock),
    .enable      (push || pop),
    .test_enable (scan_enable),
    .gated_clock (fifo_clock)
  );

  always_ff @(posedge fifo_clock) begin
    fifo_entry <= next_entry;
  end

  assign vec_tvalid = fifo_valid[0];
  assign vec_tdata  = {{VEC_STREAM_W-RESULT_W{1'b0}}, fifo_entry[0].result};
  assign vec_tuser  = fifo_valid[0] && fifo_entry[0].user;
  assign vec_tlast  = fifo_valid[0] && fifo_entry[0].last;
  assign busy       = queue_valid[0] || tag[0].valid || tag[1].valid || tag[2].valid || tag[3].valid || fifo_valid[0];

  always_ff @(posedge clock) begin
    if (reset_n && push) begin
      assert (scan_mode || !shifted_valid[FIFO_DEPTH-1]) else $error("vector stream FIFO overrun");
    end
  end

endmodule
