// ============================================================================
// shift_entry_tb.sv
// Shift mode entered while a band relaxes
// ============================================================================

module shift_entry_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mvpp_pkg::*;

  // ---------------------------------------------------------------------------
  // Sizes, periods and limits
  // ---------------------------------------------------------------------------

  localparam int  ROW_WORDS      = 2 * FIELD_COLUMNS;
  localparam int  BAND_WORDS     = BAND_ROWS * ROW_WORDS;
  localparam int  LOAD_BANDS     = 2;
  localparam int  LOAD_WORDS     = LOAD_BANDS * BAND_WORDS;
  localparam int  LOAD_BLOCKS    = LOAD_WORDS / 2;
  localparam real CLK_PERIOD     = 8.474;
  localparam real PCLK_PERIOD    = 20.0;
  localparam real SHIFT_PERIOD   = 40.0;
  localparam int  ENTRY_FIRST    = 1900;
  localparam int  ENTRY_LAST     = 9900;
  localparam int  ENTRY_MARGIN   = 40;
  localparam int  SHIFT_FIRST    = 1000;
  localparam int  SHIFT_LAST     = 3000;
  localparam int  FIRST_SLOT     = 12;
  localparam int  LATER_SLOT     = 8;
  localparam int  SINGLE_SLOT    = 16;
  localparam int  BAND_CHANGE    = 20;
  localparam int  SWEEPS_MAX     = 6;
  localparam int  CROSS_CYCLES   = 20;
  localparam int  QUIET_CYCLES   = 2000;
  localparam int  APB_TIMEOUT    = 64;
  localparam real WATCHDOG_NS    = 1.0e6;

  localparam logic [11:0] SWEEPS_ADDRESS = 12'h008;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b1;
  logic [WORD_W-1:0]       cand_tdata = '0;
  logic                    cand_tvalid = 1'b0;
  logic                    cand_tready;
  logic                    cand_tlast = 1'b0;
  logic                    cand_tuser = 1'b0;
  logic [VEC_STREAM_W-1:0] vec_tdata;
  logic                    vec_tvalid;
  logic                    vec_tready = 1'b1;
  logic                    vec_tlast;
  logic                    vec_tuser;
  logic                    pclk = 1'b0;
  logic                    presetn = 1'b1;
  logic                    apb_psel = 1'b0;
  logic                    apb_penable = 1'b0;
  logic                    apb_pwrite = 1'b0;
  logic [11:0]             apb_paddr = '0;
  logic [31:0]             apb_pwdata = '0;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;
  logic                    scan_en = 1'b0;
  logic                    scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]  scan_in = '0;
  logic [SCAN_CHAINS-1:0]  scan_out;

  mvpp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cand_tdata  (cand_tdata),
    .cand_tvalid (cand_tvalid),
    .cand_tready (cand_tready),
    .cand_tlast  (cand_tlast),
    .cand_tuser  (cand_tuser),
    .vec_tdata   (vec_tdata),
    .vec_tvalid  (vec_tvalid),
    .vec_tready  (vec_tready),
    .vec_tlast   (vec_tlast),
    .vec_tuser   (vec_tuser),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Each clock parks low after a falling edge while park is set. Released
  // together with equal half periods, both rise at the same instant, which
  // gives the in-phase clocks of shift mode.
  real clk_half    = CLK_PERIOD / 2.0;
  real pclk_half   = PCLK_PERIOD / 2.0;
  real pclk_delay  = 0.0;
  bit  park        = 1'b1;
  bit  clk_parked  = 1'b0;
  bit  pclk_parked = 1'b0;

  initial forever begin
    if (park) begin
      clk_parked = 1'b1;
      wait (!park);
      clk_parked = 1'b0;
    end
    #(clk_half) clk = 1'b1;
    #(clk_half) clk = 1'b0;
  end

  initial forever begin
    if (park) begin
      pclk_parked = 1'b1;
      wait (!park);
      #(pclk_delay);
      pclk_parked = 1'b0;
    end
    #(pclk_half) pclk = 1'b1;
    #(pclk_half) pclk = 1'b0;
  end

  task automatic park_clocks();
    park = 1'b1;
    wait (clk_parked && pclk_parked);
  endtask

  task automatic run_clocks(input real clk_period, input real pclk_period, input real pclk_offset);
    clk_half   = clk_period / 2.0;
    pclk_half  = pclk_period / 2.0;
    pclk_delay = pclk_offset;
    park       = 1'b0;
    wait (!clk_parked && !pclk_parked);
  endtask

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Trial state
  // ---------------------------------------------------------------------------

  typedef enum {PHASE_START, PHASE_LOAD, PHASE_SHIFT, PHASE_RESET, PHASE_CHECK} phase_t;

  phase_t      phase = PHASE_START;
  int          seed = 1;
  logic [63:0] field_words [0:LOAD_WORDS-1];
  logic [21:0] expected_words [0:LOAD_BLOCKS-1];
  bit          source_on = 1'b0;
  int          source_index = 0;
  int          early_vectors = 0;
  int          checked_vectors = 0;

  function automatic string phase_text(input phase_t value);
    case (value)
      PHASE_START: return "start";
      PHASE_LOAD:  return "load and relaxation";
      PHASE_SHIFT: return "shift mode";
      PHASE_RESET: return "reset after shift mode";
      default:     return "functional check after shift mode";
    endcase
  endfunction

  task automatic fail(input string reason);
    $display("ERROR at cycle %0d (%0t), %s: %s", cycle, $time, phase_text(phase), reason);
    $display("BENCH FAIL: %s", reason);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: trial still going after %0.0f ns", WATCHDOG_NS));
  end

  // ---------------------------------------------------------------------------
  // Candidate stream source
  // ---------------------------------------------------------------------------

  always @(posedge clk)
    if (rst_n && cand_tvalid && cand_tready)
      source_index++;

  always @(negedge clk)
    if (source_on && source_index < LOAD_WORDS) begin
      cand_tdata  = field_words[source_index];
      cand_tuser  = source_index == 0;
      cand_tlast  = source_index % ROW_WORDS == ROW_WORDS - 1;
      cand_tvalid = 1'b1;
    end else begin
      cand_tvalid = 1'b0;
    end

  // Any 64-bit word is a legal candidate word
  task automatic make_random_field();
    for (int i = 0; i < LOAD_WORDS; i++)
      field_words[i] = {$urandom, $urandom};
  endtask

  // The four candidates of a block share one vector, so every candidate
  // meets the same neighbour distances and the lowest cost wins, the lower
  // index on a tie. Weights stay random. A quarter of the blocks draw costs
  // from 0 to 3 to make ties common.
  task automatic make_known_field();
    logic [DX_W-1:0]     dx;
    logic [DY_W-1:0]     dy;
    logic [COST_W-1:0]   cost [4];
    logic [15:0]         weights;
    logic [1:0]          winner;
    bit                  narrow;
    int                  block;
    for (int row = 0; row < LOAD_BANDS * BAND_ROWS; row++)
      for (int column = 0; column < FIELD_COLUMNS; column++) begin
        block   = row * FIELD_COLUMNS + column;
        dx      = DX_W'($urandom);
        dy      = DY_W'($urandom);
        weights = 16'($urandom);
        narrow  = $urandom_range(3, 0) == 0;
        winner  = 2'd0;
        for (int i = 0; i < 4; i++) begin
          cost[i] = narrow ? COST_W'($urandom_range(3, 0)) : COST_W'($urandom);
          if (cost[i] < cost[winner])
            winner = 2'(i);
        end
        field_words[2 * block]     = {weights[7:0], cost[1], dy, dx, cost[0], dy, dx};
        field_words[2 * block + 1] = {weights[15:8], cost[3], dy, dx, cost[2], dy, dx};
        expected_words[block]      = {block == 0, column == FIELD_COLUMNS - 1, winner, dy, dx};
      end
  endtask

  // ---------------------------------------------------------------------------
  // Vector stream sink
  // ---------------------------------------------------------------------------

  always @(posedge clk)
    if (rst_n && vec_tvalid && vec_tready)
      case (phase)
        PHASE_LOAD:
          early_vectors++;
        PHASE_CHECK:
          check_vector();
        default: ;
      endcase

  task automatic check_vector();
    logic [21:0] got;
    logic [21:0] expected;
    int          row;
    int          column;
    if (checked_vectors == LOAD_BLOCKS)
      fail($sformatf("vector word 0x%08h beyond the %0d of the two bands", vec_tdata, LOAD_BLOCKS));
    got      = {vec_tuser, vec_tlast, vec_tdata[19:0]};
    expected = expected_words[checked_vectors];
    row      = checked_vectors / FIELD_COLUMNS;
    column   = checked_vectors % FIELD_COLUMNS;
    if (got !== expected || vec_tdata[31:20] !== 12'h0)
      fail($sformatf("vector word %0d (row %0d, column %0d): 0x%08h tuser %0d tlast %0d, expected 0x%08h tuser %0d tlast %0d",
                     checked_vectors, row, column, vec_tdata, vec_tuser, vec_tlast, {12'h0, expected[19:0]},
                     expected[21], expected[20]));
    checked_vectors++;
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > APB_TIMEOUT)
        fail($sformatf("APB access to 0x%03h: no pready after %0d pclk cycles", address, APB_TIMEOUT));
    end while (!apb_pready);
    read_data = apb_prdata;
    if (apb_pslverr)
      fail($sformatf("APB access to 0x%03h: pslverr", address));
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic configure(output int sweeps);
    logic [31:0] value;
    sweeps = $urandom_range(SWEEPS_MAX, 0);
    apb_access(1'b1, SWEEPS_ADDRESS, 32'(sweeps), value);
    apb_access(1'b0, SWEEPS_ADDRESS, 32'h0, value);
    if (value !== 32'(sweeps))
      fail($sformatf("SWEEPS reads 0x%08h after a write of %0d", value, sweeps));
    repeat (CROSS_CYCLES)
      @(posedge pclk);
  endtask

  // ---------------------------------------------------------------------------
  // Band timing
  // ---------------------------------------------------------------------------

  // Cycles from a band's start to the end of its last sweep
  function automatic int relax_cycles(input int sweeps);
    int count;
    count = (sweeps == 0) ? 1 : sweeps;
    if (EVALUATORS == 1)
      return count * (SWEEP_GAP + STRIPE_COLUMNS * SINGLE_SLOT);
    return SWEEP_GAP + STRIPE_COLUMNS * FIRST_SLOT + (count - 1) * (SWEEP_GAP + STRIPE_COLUMNS * LATER_SLOT);
  endfunction

  // ---------------------------------------------------------------------------
  // Trial
  // ---------------------------------------------------------------------------

  initial begin
    int sweeps;
    int relax;
    int band_start [LOAD_BANDS];
    int window_first [LOAD_BANDS];
    int window_length [LOAD_BANDS];
    int total;
    int pick;
    int band;
    int entry;
    int shift_cycles;
    int sweeps_after;
    real shift_start;
    real shift_end;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // Seeds 2n and 2n + 1 give the same second draw of $urandom in this
    // simulator, so the seed is spread over the word first
    void'($urandom(seed * 32'h9e3779b1));
    $display("trial seed %0d: EVALUATORS %0d", seed, EVALUATORS);

    // Both resets low before the first edge
    #0.1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    run_clocks(CLK_PERIOD, PCLK_PERIOD, $urandom_range(19999, 0) / 1000.0);
    repeat (4)
      @(negedge pclk);
    presetn = 1'b1;
    repeat (8)
      @(negedge clk);
    rst_n = 1'b1;

    // Configuration and two random bands
    configure(sweeps);
    make_random_field();
    phase = PHASE_LOAD;
    source_on = 1'b1;
    wait (source_index > 0);

    // Entry point inside a relaxing band, counted from the edge that took
    // the first word. A band starts once its last word is in, or once the
    // band before has ended, whichever is later.
    relax = relax_cycles(sweeps);
    band_start[0] = BAND_WORDS;
    band_start[1] = (2 * BAND_WORDS > BAND_WORDS + relax + BAND_CHANGE) ? 2 * BAND_WORDS
                                                                         : BAND_WORDS + relax + BAND_CHANGE;
    total = 0;
    for (int b = 0; b < LOAD_BANDS; b++) begin
      window_first[b]  = (band_start[b] + ENTRY_MARGIN > ENTRY_FIRST) ? band_start[b] + ENTRY_MARGIN : ENTRY_FIRST;
      window_length[b] = ((band_start[b] + relax - ENTRY_MARGIN < ENTRY_LAST) ? band_start[b] + relax - ENTRY_MARGIN
                                                                              : ENTRY_LAST) - window_first[b] + 1;
      if (window_length[b] < 0)
        window_length[b] = 0;
      total += window_length[b];
    end
    if (total == 0)
      fail("no relaxing band between the entry bounds");
    pick = $urandom_range(total - 1, 0);
    band = (pick < window_length[0]) ? 0 : 1;
    entry = window_first[band] + pick - (band == 0 ? 0 : window_length[0]);
    shift_cycles = $urandom_range(SHIFT_LAST, SHIFT_FIRST);

    repeat (entry)
      @(posedge clk);
    source_on = 1'b0;
    park_clocks();

    // Band 0 sends nothing before its last sweep ends, and band 1 starts
    // only after band 0 has ended
    $display("SWEEPS %0d, %0d cycles a band: shift mode entered at %0.1f ns, %0d cycles after the first word, band %0d relaxing, %0d candidate words and %0d vector words passed",
             sweeps, relax, $realtime, entry, band, source_index, early_vectors);
    if (band == 0 && early_vectors != 0)
      fail($sformatf("%0d vector words out before band 0 should have ended", early_vectors));
    if (band == 1 && (early_vectors == 0 || early_vectors > LOAD_BLOCKS / 2))
      fail($sformatf("%0d vector words out while band 1 should be relaxing", early_vectors));

    // Shift mode
    phase      = PHASE_SHIFT;
    scan_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = SCAN_CHAINS'($urandom);
    vec_tready = 1'($urandom);
    run_clocks(SHIFT_PERIOD, SHIFT_PERIOD, 0.0);
    shift_start = $realtime + SHIFT_PERIOD / 2.0;
    for (int k = 0; k < shift_cycles; k++) begin
      @(posedge clk);
      shift_end = $realtime;
      if (k == shift_cycles - 1)
        break;
      @(negedge clk);
      scan_in    = SCAN_CHAINS'($urandom);
      vec_tready = 1'($urandom);
    end
    park_clocks();
    $display("shift mode held for %0d cycles, rising edges from %0.1f ns to %0.1f ns", shift_cycles, shift_start,
             shift_end);

    // The resets fall before the first functional edge, because the state
    // left by shifting is arbitrary and the checks hold only from a reset.
    phase      = PHASE_RESET;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    #1.0;
    rst_n      = 1'b0;
    presetn    = 1'b0;
    vec_tready = 1'b1;
    scan_in    = '0;
    run_clocks(CLK_PERIOD, PCLK_PERIOD, $urandom_range(19999, 0) / 1000.0);
    fork
      begin
        repeat (4)
          @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        repeat (12) begin
          @(posedge clk);
          if (cand_tready || vec_tvalid)
            fail($sformatf("cand_tready %0d, vec_tvalid %0d in the core reset", cand_tready, vec_tvalid));
        end
        @(negedge clk);
        rst_n = 1'b1;
      end
    join

    // Two known bands, sent in full
    phase = PHASE_CHECK;
    configure(sweeps_after);
    make_known_field();
    source_index = 0;
    source_on = 1'b1;
    wait (checked_vectors == LOAD_BLOCKS);
    repeat (QUIET_CYCLES)
      @(posedge clk);
    $display("after shift mode: SWEEPS %0d, %0d candidate words in, %0d vector words checked, cycle %0d",
             sweeps_after, source_index, checked_vectors, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
