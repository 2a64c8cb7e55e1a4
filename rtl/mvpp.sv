// ============================================================================
// mvpp.sv
// Motion vector field post-processor, top level
// ============================================================================

module mvpp
  import mvpp_pkg::*;
(
  // Core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // Candidate stream
  input  logic [WORD_W-1:0]      cand_tdata,
  input  logic                   cand_tvalid,
  output logic                   cand_tready,
  input  logic                   cand_tlast,
  input  logic                   cand_tuser,

  // Vector stream
  output logic [VEC_STREAM_W-1:0] vec_tdata,
  output logic                   vec_tvalid,
  input  logic                   vec_tready,
  output logic                   vec_tlast,
  output logic                   vec_tuser,

  // APB
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // Scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  logic                                 reset_synchronized;
  logic                                 core_reset_n;

  mvpp_sync #(
    .RESET_VALUE (1'b0)
  ) u_reset_sync (
    .clock    (clk),
    .reset_n  (rst_n),
    .data_in  (1'b1),
    .data_out (reset_synchronized)
  );

  assign core_reset_n = scan_mode ? rst_n : reset_synchronized;

  // ---------------------------------------------------------------------------
  // Tile clock lines: line k is delayed by 3 - k repeater stages
  // ---------------------------------------------------------------------------

  logic [2:0]                           line0_stage;
  logic [1:0]                           line1_stage;
  logic                                 line2_stage;
  logic [3:0]                           tile_clock;

  mvpp_clock_repeater u_line0_repeater0 (.clock_in (clk),            .clock_out (line0_stage[0]));
  mvpp_clock_repeater u_line0_repeater1 (.clock_in (line0_stage[0]), .clock_out (line0_stage[1]));
  mvpp_clock_repeater u_line0_repeater2 (.clock_in (line0_stage[1]), .clock_out (line0_stage[2]));
  mvpp_clock_repeater u_line1_repeater0 (.clock_in (clk),            .clock_out (line1_stage[0]));
  mvpp_clock_repeater u_line1_repeater1 (.clock_in (line1_stage[0]), .clock_out (line1_stage[1]));
  mvpp_clock_repeater u_line2_repeater0 (.clock_in (clk),            .clock_out (line2_stage));

  assign tile_clock = {clk, line2_stage, line1_stage[1], line0_stage[2]};

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic                                 config_valid;
  logic [LAMBDA_W-1:0]                  config_lambda;
  logic [THRESHOLD_W-1:0]               config_threshold;
  logic [SWEEPS_W-1:0]                  config_sweeps;
  logic                                 framing_error;
  logic                                 busy;

  mvpp_regs u_regs (
    .pclk                 (pclk),
    .presetn              (presetn),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .scan_mode            (scan_mode),
    .clock                (clk),
    .core_reset_n         (core_reset_n),
    .config_valid         (config_valid),
    .config_lambda        (config_lambda),
    .config_threshold     (config_threshold),
    .config_sweeps        (config_sweeps),
    .status_framing_error (framing_error),
    .status_busy          (busy)
  );

  // ---------------------------------------------------------------------------
  // Loader
  // ---------------------------------------------------------------------------

  logic                                 tiles_ready;
  logic                                 load_valid;
  logic                                 load_bank;
  logic [1:0]                           load_stripe;
  logic [8:0]                           load_address;
  logic [WORD_W-1:0]                    load_data;
  logic [1:0]                           bank_full;
  logic [1:0]                           bank_release;
  logic [1:0][5:0]                      bank_band;
  logic [1:0]                           bank_field_start;
  logic [1:0][LAMBDA_W-1:0]             bank_lambda;
  logic [1:0][THRESHOLD_W-1:0]          bank_threshold;
  logic [1:0][SWEEPS_W-1:0]             bank_sweeps;
  logic                                 loading;

  mvpp_loader u_loader (
    .clock            (clk),
    .reset_n          (core_reset_n),
    .scan_enable      (scan_en),
    .scan_mode        (scan_mode),
    .cand_tdata       (cand_tdata),
    .cand_tvalid      (cand_tvalid),
    .cand_tready      (cand_tready),
    .cand_tlast       (cand_tlast),
    .cand_tuser       (cand_tuser),
    .tiles_ready      (tiles_ready),
    .config_valid     (config_valid),
    .config_lambda    (config_lambda),
    .config_threshold (config_threshold),
    .config_sweeps    (config_sweeps),
    .write_valid      (load_valid),
    .write_bank       (load_bank),
    .write_stripe     (load_stripe),
    .write_address    (load_address),
    .write_data       (load_data),
    .bank_full        (bank_full),
    .bank_release     (bank_release),
    .bank_band        (bank_band),
    .bank_field_start (bank_field_start),
    .bank_lambda      (bank_lambda),
    .bank_threshold   (bank_threshold),
    .bank_sweeps      (bank_sweeps),
    .framing_error    (framing_error),
    .loading          (loading)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  logic [CONFIG_W-1:0]                  tile_config;
  logic                                 band_start;
  logic                                 band_bank;
  logic                                 band_half;
  logic                                 band_top;
  logic                                 band_short;
  logic [SWEEPS_W-1:0]                  band_sweeps;
  logic [2:0]                           table_cycle;
  logic                                 read_bank;
  logic [8:0]                           read_bank_address;
  logic                                 read_mark_first;
  logic                                 read_mark_last;
  logic                                 read_window;
  logic [7:0]                           read_window_address;
  logic                                 lane_word_valid;
  logic                                 lane_word_second;
  logic [1:0]                           lane_word_row;
  logic [1:0]                           lane_word_slot;
  logic                                 lane_column_first;
  logic                                 lane_column_last;
  logic                                 lane_sweep_odd;
  logic                                 lane_from_bank;
  logic                                 lane_from_neighbour;
  logic                                 lane_from_entry;
  logic                                 lane_from_hold;
  logic                                 lane_from_boundary;
  logic [1:0]                           lane_vector_target;
  logic [1:0]                           lane_vector_slot;
  logic [2:0]                           lane_vector_row;
  logic                                 lane_vector_present;
  logic [TILES-1:0]                     boundary_ready;
  logic [TILES-1:0]                     writes_done;
  logic                                 band_done;
  logic [1:0]                           unsent_bands;
  logic                                 streamer_busy;
  logic                                 memory_idle;
  logic                                 window_next;

  mvpp_sequencer u_sequencer (
    .clock               (clk),
    .reset_n             (core_reset_n),
    .scan_mode           (scan_mode),
    .bank_full           (bank_full),
    .bank_release        (bank_release),
    .bank_band           (bank_band),
    .bank_field_start    (bank_field_start),
    .bank_lambda         (bank_lambda),
    .bank_threshold      (bank_threshold),
    .bank_sweeps         (bank_sweeps),
    .loading             (loading),
    .tiles_ready         (tiles_ready),
    .tile_config         (tile_config),
    .band_start          (band_start),
    .band_bank           (band_bank),
    .band_half           (band_half),
    .band_top            (band_top),
    .band_short          (band_short),
    .band_sweeps         (band_sweeps),
    .table_cycle         (table_cycle),
    .read_bank           (read_bank),
    .read_bank_address   (read_bank_address),
    .read_mark_first     (read_mark_first),
    .read_mark_last      (read_mark_last),
    .read_window         (read_window),
    .read_window_address (read_window_address),
    .lane_word_valid     (lane_word_valid),
    .lane_word_second    (lane_word_second),
    .lane_word_row       (lane_word_row),
    .lane_word_slot      (lane_word_slot),
    .lane_column_first   (lane_column_first),
    .lane_column_last    (lane_column_last),
    .lane_sweep_odd      (lane_sweep_odd),
    .lane_from_bank      (lane_from_bank),
    .lane_from_neighbour (lane_from_neighbour),
    .lane_from_entry     (lane_from_entry),
    .lane_from_hold      (lane_from_hold),
    .lane_from_boundary  (lane_from_boundary),
    .lane_vector_target  (lane_vector_target),
    .lane_vector_slot    (lane_vector_slot),
    .lane_vector_row     (lane_vector_row),
    .lane_vector_present (lane_vector_present),
    .boundary_ready      (boundary_ready),
    .writes_done         (writes_done),
    .band_done           (band_done),
    .unsent_bands        (unsent_bands),
    .streamer_busy       (streamer_busy),
    .memory_idle         (memory_idle),
    .window_next         (window_next),
    .busy                (busy)
  );

  // ---------------------------------------------------------------------------
  // Feeders
  // ---------------------------------------------------------------------------

  // Candidate 0 vectors of every stripe, with a zero stripe at each end
  logic [TILES+1:0][VECTOR_W-1:0]       candidate_vector;

  logic [TILES-1:0][LANE_W-1:0]         feeder_lane;
  logic [TILES-1:0][RETURN_W-1:0]       return_lane;
  logic [TILES-1:0][1:0]                bank_request;
  logic [TILES-1:0][1:0]                bank_write;
  logic [TILES-1:0][1:0][8:0]           bank_address;
  logic [TILES-1:0][WORD_W-1:0]         bank_write_data;
  logic [TILES-1:0][1:0][WORD_W-1:0]    bank_read_data;
  logic [TILES-1:0]                     vector_request;
  logic [TILES-1:0]                     vector_write;
  logic [TILES-1:0][7:0]                vector_address;
  logic [TILES-1:0][2*ENTRY_W-1:0]      vector_write_data;
  logic [TILES-1:0][2*ENTRY_W-1:0]      vector_read_data;
  logic [TILES-1:0]                     stream_request;
  logic [7:0]                           stream_address;
  logic [TILES-1:0]                     boundary_read_pending;
  logic [TILES-1:0][7:0]                boundary_read_address;
  logic [TILES-1:0]                     boundary_read_grant;
  logic [TILES-1:0]                     boundary_read_valid;
  logic [VECTOR_W-1:0]                  boundary_read_data;
  logic [TILES-1:0]                     boundary_write_pending;
  logic [TILES-1:0][7:0]                boundary_write_address;
  logic [TILES-1:0][VECTOR_W+1:0]       boundary_write_data;
  logic [TILES-1:0]                     boundary_write_grant;
  logic [TILES-1:0]                     mark_first;
  logic [TILES-1:0]                     mark_last;

  assign candidate_vector[0]       = '0;
  assign candidate_vector[TILES+1] = '0;

  for (genvar k = 0; k < TILES; k++) begin : g_feeder
    mvpp_feeder #(
      .STRIPE (k)
    ) u_feeder (
      .clock                  (clk),
      .reset_n                (core_reset_n),
      .scan_enable            (scan_en),
      .scan_mode              (scan_mode),
      .band_start             (band_start),
      .band_bank              (band_bank),
      .band_half              (band_half),
      .band_short             (band_short),
      .band_sweeps            (band_sweeps),
      .table_cycle            (table_cycle[1:0]),
      .read_bank              (read_bank),
      .read_bank_address      (read_bank_address),
      .read_mark_first        (read_mark_first),
      .read_mark_last         (read_mark_last),
      .read_window            (read_window),
      .read_window_address    (read_window_address),
      .lane_word_valid        (lane_word_valid),
      .lane_word_second       (lane_word_second),
      .lane_word_row          (lane_word_row),
      .lane_word_slot         (lane_word_slot),
      .lane_column_first      (lane_column_first),
      .lane_column_last       (lane_column_last),
      .lane_sweep_odd         (lane_sweep_odd),
      .lane_from_bank         (lane_from_bank),
      .lane_from_neighbour    (lane_from_neighbour),
      .lane_from_entry        (lane_from_entry),
      .lane_from_hold         (lane_from_hold),
      .lane_from_boundary     (lane_from_boundary),
      .lane_vector_target     (lane_vector_target),
      .lane_vector_slot       (lane_vector_slot),
      .lane_vector_row        (lane_vector_row),
      .lane_vector_present    (lane_vector_present),
      .lane                   (feeder_lane[k]),
      .return_lane            (return_lane[k]),
      .candidate_vector       (candidate_vector[k+1]),
      .west_candidate_vector  (candidate_vector[k]),
      .east_candidate_vector  (candidate_vector[k+2]),
      .load_valid             (load_valid),
      .load_bank              (load_bank),
      .load_stripe            (load_stripe),
      .load_address           (load_address),
      .load_data              (load_data),
      .bank_request           (bank_request[k]),
      .bank_write             (bank_write[k]),
      .bank_address           (bank_address[k]),
      .bank_write_data        (bank_write_data[k]),
      .bank_read_data         (bank_read_data[k]),
      .vector_request         (vector_request[k]),
      .vector_write           (vector_write[k]),
      .vector_address         (vector_address[k]),
      .vector_write_data      (vector_write_data[k]),
      .vector_read_data       (vector_read_data[k]),
      .stream_request         (stream_request[k]),
      .stream_address         (stream_address),
      .boundary_read_pending  (boundary_read_pending[k]),
      .boundary_read_address  (boundary_read_address[k]),
      .boundary_read_grant    (boundary_read_grant[k]),
      .boundary_read_valid    (boundary_read_valid[k]),
      .boundary_read_data     (boundary_read_data),
      .boundary_write_pending (boundary_write_pending[k]),
      .boundary_write_address (boundary_write_address[k]),
      .boundary_write_data    (boundary_write_data[k]),
      .boundary_write_grant   (boundary_write_grant[k]),
      .boundary_ready         (boundary_ready[k]),
      .writes_done            (writes_done[k]),
      .mark_first             (mark_first[k]),
      .mark_last              (mark_last[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Candidate banks A and B, vector memories
  // ---------------------------------------------------------------------------

  mvpp_sram_512x64 u_bank_a0 (
    .clock       (clk),
    .test_enable (scan_en),
    .request     (bank_request[0][0]),
    .write       (bank_write[0][0]),
    .address     (bank_address[0][0]),
    .write_data  (bank_write_data[0]),
    .read_data   (bank_read_data[0][0])
  );

  mvpp_sram_512x64 u_bank_b0 (
    .clock       (clk),
    .test_enable (scan_en),
    .request     (bank_request[0][1]),
    .write       (bank_write[0][1]),
    .address     (bank_address[0][1]),
    .write_data  (bank_write_data[0]),
    .read_data   (bank_read_data[0][1])
  );

  mvpp_sram_512x64 u_bank_a1 (
    .clock       (clk),
    .test_enable (scan_en),
    .request     (bank_request[1][0]),
    .write       (bank_write[1][0]),
    .address     (bank_address[1][0]),
    .write_data  (bank_write_data[1]),
    .read_data   (bank_read_data[1][0])
  );

  mvpp_sram_512x64 u_bank_b1 (
    .clock       (clk),
    .test_enable (scan_en),
    .request     (bank_request[1][1]),
    .write       (bank_write[1][1]),
    .address     (bank_address[1][1]),
    .write_data  (bank_write_data[1]),
    .read_data   (bank_read_data[1][1])
  );

  mvpp_sram_512x64 u_bank_a2 (
    .clock       (clk),
    .test_enable (scan_en),
    .request     (bank_request[2][0]),
    .write       (bank_write[2][0]),
    .address     (bank_address[2][0]),
    .write_data  (bank_write_data[2]),
    .read_data   (bank_read_data[2][0])
  );

  mvpp_sram_512x64 u_bank_b2 (
    .clock       (clk),
    .test_enable (scan_en),
    .request     (bank_request[2][1]),
    .write       (bank_write[2][1]),
    .address     (bank_address[2][1]),
    .write_data  (bank_write_data[2]),
    .read_data   (bank_read_data[2][1])
  );

  mvpp_sram_512x64 u_bank_a3 (
    .clock       (clk),
    .test_enable (scan_en),
    .request     (bank_request[3][0]),
    .write       (bank_write[3][0]),
    .address     (bank_address[3][0]),
    .write_data  (bank_write_data[3]),
    .read_data   (bank_read_data[3][0])
  );

  mvpp_sram_512x64 u_bank_b3 (
    .clock       (clk),
    .test_enable (scan_en),
    .request     (bank_request[3][1]),
    .write       (bank_write[3][1]),
    .address     (bank_address[3][1]),
    .write_data  (bank_write_data[3]),
    .read_data   (bank_read_data[3][1])
  );

  mvpp_sram_256x48 u_vector0 (
    .clock       (clk),
    .test_enable (scan_en),
    .request     (vector_request[0]),
    .write       (vector_write[0]),
    .address     (vector_address[0]),
    .write_data  (vector_write_data[0]),
    .read_data   (vector_read_data[0])
  );

  mvpp_sram_256x48 u_vector1 (
    .clock       (clk),
    .test_enable (scan_en),
    .request     (vector_request[1]),
    .write       (vector_write[1]),
    .address     (vector_address[1]),
    .write_data  (vector_write_data[1]),
    .read_data   (vector_read_data[1])
  );

  mvpp_sram_256x48 u_vector2 (
    .clock       (clk),
    .test_enable (scan_en),
    .request     (vector_request[2]),
    .write       (vector_write[2]),
    .address     (vector_address[2]),
    .write_data  (vector_write_data[2]),
    .read_data   (vector_read_data[2])
  );

  mvpp_sram_256x48 u_vector3 (
    .clock       (clk),
    .test_enable (scan_en),
    .request     (vector_request[3]),
    .write       (vector_write[3]),
    .address     (vector_address[3]),
    .write_data  (vector_write_data[3]),
    .read_data   (vector_read_data[3])
  );

  // ---------------------------------------------------------------------------
  // Boundary memory
  // ---------------------------------------------------------------------------

  logic                                 boundary_request;
  logic                                 boundary_write;
  logic [7:0]                           boundary_address;
  logic [31:0]                          boundary_write_word;
  logic [31:0]                          boundary_read_word;

  mvpp_boundary u_boundary (
    .clock             (clk),
    .reset_n           (core_reset_n),
    .table_cycle       (table_cycle),
    .read_pending      (boundary_read_pending),
    .read_address      (boundary_read_address),
    .read_grant        (boundary_read_grant),
    .read_valid        (boundary_read_valid),
    .read_data         (boundary_read_data),
    .write_pending     (boundary_write_pending),
    .write_address     (boundary_write_address),
    .write_data        (boundary_write_data),
    .write_grant       (boundary_write_grant),
    .memory_request    (boundary_request),
    .memory_write      (boundary_write),
    .memory_address    (boundary_address),
    .memory_write_data (boundary_write_word),
    .memory_read_data  (boundary_read_word)
  );

  mvpp_sram_256x32 u_boundary_memory (
    .clock       (clk),
    .test_enable (scan_en),
    .request     (boundary_request),
    .write       (boundary_write),
    .address     (boundary_address),
    .write_data  (boundary_write_word),
    .read_data   (boundary_read_word)
  );

  // ---------------------------------------------------------------------------
  // Vector stream
  // ---------------------------------------------------------------------------

  mvpp_streamer u_streamer (
    .clock            (clk),
    .reset_n          (core_reset_n),
    .scan_enable      (scan_en),
    .scan_mode        (scan_mode),
    .band_done        (band_done),
    .band_half        (band_half),
    .band_top         (band_top),
    .band_short       (band_short),
    .unsent_bands     (unsent_bands),
    .busy             (streamer_busy),
    .table_cycle      (table_cycle[1:0]),
    .memory_idle      (memory_idle),
    .window_next      (window_next),
    .stream_request   (stream_request),
    .stream_address   (stream_address),
    .vector_read_data (vector_read_data),
    .vec_tdata        (vec_tdata),
    .vec_tvalid       (vec_tvalid),
    .vec_tready       (vec_tready),
    .vec_tlast        (vec_tlast),
    .vec_tuser        (vec_tuser)
  );

  // ---------------------------------------------------------------------------
  // Tiles, chained west to east
  // ---------------------------------------------------------------------------

  // Link k joins the east edge of tile k to the west edge of tile k + 1.
  // The return and scan-out lanes of tile k + 1 carry one lane more than
  // tile k takes; the last one belongs to no tile and stays open.
  logic [TILES-2:0][3:0]                    link_clock;
  logic [TILES-2:0]                         link_reset_n;
  logic [TILES-2:0][CONFIG_W-1:0]           link_config;
  logic [TILES-2:0][4*LANE_W-1:0]           link_lane;
  logic [TILES-2:0][4*RETURN_W-1:0]         link_return;
  logic [TILES-2:0][EXCHANGE_W-1:0]         link_eastward;
  logic [TILES-2:0][EXCHANGE_W-1:0]         link_westward;
  logic [TILES-2:0]                         link_scan_enable;
  logic [TILES-2:0]                         link_scan_mode;
  logic [TILES-2:0][4*SCAN_CHAINS_TILE-1:0] link_scan_in;
  logic [TILES-2:0][4*SCAN_CHAINS_TILE-1:0] link_scan_out;

  /* verilator lint_off PINCONNECTEMPTY */
  mvpp_tile u_tile0 (
    .west_clock        (tile_clock),
    .east_clock        (link_clock[0]),
    .west_reset_n      (core_reset_n),
    .east_reset_n      (link_reset_n[0]),
    .west_config       (tile_config),
    .east_config       (link_config[0]),
    .west_lane         (feeder_lane),
    .east_lane         (link_lane[0]),
    .west_return       (return_lane),
    .east_return       (link_return[0][3*RETURN_W-1:0]),
    .west_exchange_out (),
    .west_exchange_in  ({EXCHANGE_W{1'b0}}),
    .east_exchange_out (link_eastward[0]),
    .east_exchange_in  (link_westward[0]),
    .west_scan_enable  (scan_en),
    .east_scan_enable  (link_scan_enable[0]),
    .west_scan_mode    (scan_mode),
    .east_scan_mode    (link_scan_mode[0]),
    .west_scan_in      (scan_in[SCAN_CHAINS-1:SCAN_CHAINS_TOP]),
    .west_scan_out     (scan_out[SCAN_CHAINS-1:SCAN_CHAINS_TOP]),
    .east_scan_out     (link_scan_in[0]),
    .east_scan_in      (link_scan_out[0][3*SCAN_CHAINS_TILE-1:0])
  );

  mvpp_tile u_tile1 (
    .west_clock        (link_clock[0]),
    .east_clock        (link_clock[1]),
    .west_reset_n      (link_reset_n[0]),
    .east_reset_n      (link_reset_n[1]),
    .west_config       (link_config[0]),
    .east_config       (link_config[1]),
    .west_lane         (link_lane[0]),
    .east_lane         (link_lane[1]),
    .west_return       (link_return[0]),
    .east_return       (link_return[1][3*RETURN_W-1:0]),
    .west_exchange_out (link_westward[0]),
    .west_exchange_in  (link_eastward[0]),
    .east_exchange_out (link_eastward[1]),
    .east_exchange_in  (link_westward[1]),
    .west_scan_enable  (link_scan_enable[0]),
    .east_scan_enable  (link_scan_enable[1]),
    .west_scan_mode    (link_scan_mode[0]),
    .east_scan_mode    (link_scan_mode[1]),
    .west_scan_in      (link_scan_in[0]),
    .west_scan_out     (link_scan_out[0]),
    .east_scan_out     (link_scan_in[1]),
    .east_scan_in      (link_scan_out[1][3*SCAN_CHAINS_TILE-1:0])
  );

  mvpp_tile u_tile2 (
    .west_clock        (link_clock[1]),
    .east_clock        (link_clock[2]),
    .west_reset_n      (link_reset_n[1]),
    .east_reset_n      (link_reset_n[2]),
    .west_config       (link_config[1]),
    .east_config       (link_config[2]),
    .west_lane         (link_lane[1]),
    .east_lane         (link_lane[2]),
    .west_return       (link_return[1]),
    .east_return       (link_return[2][3*RETURN_W-1:0]),
    .west_exchange_out (link_westward[1]),
    .west_exchange_in  (link_eastward[1]),
    .east_exchange_out (link_eastward[2]),
    .east_exchange_in  (link_westward[2]),
    .west_scan_enable  (link_scan_enable[1]),
    .east_scan_enable  (link_scan_enable[2]),
    .west_scan_mode    (link_scan_mode[1]),
    .east_scan_mode    (link_scan_mode[2]),
    .west_scan_in      (link_scan_in[1]),
    .west_scan_out     (link_scan_out[1]),
    .east_scan_out     (link_scan_in[2]),
    .east_scan_in      (link_scan_out[2][3*SCAN_CHAINS_TILE-1:0])
  );

  // East inputs of the last tile face the open end of the row.
  mvpp_tile u_tile3 (
    .west_clock        (link_clock[2]),
    .east_clock        (),
    .west_reset_n      (link_reset_n[2]),
    .east_reset_n      (),
    .west_config       (link_config[2]),
    .east_config       (),
    .west_lane         (link_lane[2]),
    .east_lane         (),
    .west_return       (link_return[2]),
    .east_return       ({3*RETURN_W{1'b0}}),
    .west_exchange_out (link_westward[2]),
    .west_exchange_in  (link_eastward[2]),
    .east_exchange_out (),
    .east_exchange_in  ({EXCHANGE_W{1'b0}}),
    .west_scan_enable  (link_scan_enable[2]),
    .east_scan_enable  (),
    .west_scan_mode    (link_scan_mode[2]),
    .east_scan_mode    (),
    .west_scan_in      (link_scan_in[2]),
    .west_scan_out     (link_scan_out[2]),
    .east_scan_out     (),
    .east_scan_in      ({3*SCAN_CHAINS_TILE{1'b0}})
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------------------
  // Read-to-capture bound on the exchange links
  // ---------------------------------------------------------------------------

  logic [TILES-2:0]                         east_link_valid;
  logic [TILES-2:0]                         west_link_valid;

  for (genvar k = 0; k < TILES - 1; k++) begin : g_link_valid
    assign east_link_valid[k] = link_eastward[k][EXCHANGE_W-1];
    assign west_link_valid[k] = link_westward[k][EXCHANGE_W-1];
  end

  // The bound holds in functional operation; in test mode the check is held
  // in reset.
  mvpp_latency_check u_latency_check (
    .clock           (clk),
    .reset_n         (core_reset_n & ~scan_mode),
    .mark_first      (mark_first),
    .mark_last       (mark_last),
    .east_link_valid (east_link_valid),
    .west_link_valid (west_link_valid)
  );

  // ---------------------------------------------------------------------------
  // Scan chains of the top's own registers, joined at scan insertion
  // ---------------------------------------------------------------------------

  assign scan_out[SCAN_CHAINS_TOP-1:0] = '0;

endmodule
