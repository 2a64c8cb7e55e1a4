// ============================================================================
// mvpp_tb.sv
// Self-checking top-level testbench of MVPP
// ============================================================================

module mvpp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mvpp_pkg::*;

  // ---------------------------------------------------------------------------
  // Sizes and limits
  // ---------------------------------------------------------------------------

  localparam int  ROW_WORDS        = 2 * FIELD_COLUMNS;
  localparam int  FIELD_SLOT       = 65536;
  localparam int  FIELD_SLOTS      = 8;
  localparam int  EXPECT_SLOT      = 32768;
  localparam int  EXPECT_SLOTS     = 32;
  localparam int  SCRIPT_ENTRIES   = 8192;
  localparam int  SEGMENTS         = 64;
  localparam int  STALLS           = 16;
  localparam real PCLK_PERIOD      = 20.0;
  localparam int  APB_TIMEOUT      = 64;
  localparam int  PROGRESS_LIMIT   = 100000;
  localparam int  QUIET_CYCLES     = 3000;
  localparam int  POLL_LIMIT       = 2000;
  localparam int  MISMATCH_LIMIT   = 8;
  localparam int  RELEASE_EDGES    = 9;
  localparam longint FIELD_CYCLES_LIMIT = 236000;

  // ---------------------------------------------------------------------------
  // Script operations
  // ---------------------------------------------------------------------------

  // A run executes the script tests/cases/NAME.hex (+test=NAME), written by
  // model/make_cases.py. Each line is one operation of four hex entries:
  //
  //   op  name         a                b                   c
  //   00  END          -                -                   -
  //   01  SEND         field table      first word          word count
  //   02  SEND_BARE    field table      first word          word count (never tuser)
  //   03  WORD         tdata            bit 0 tuser, bit 1 tlast
  //   04  FLIP         field word       (tlast inverted on it in the next send)
  //   05  WRITE        address          data                pslverr expected
  //   06  READ         address          data expected       mask, pslverr expected in bit 32,
  //                                                          bit 33 expects SWEEPS_DEFAULT instead
  //   07  WAIT         clk cycles       clk cycles with EVALUATORS = 1 where not 0
  //   08  EXPECT       expected table   field number        word count, measured in bit 32,
  //                                                          bit 33 skips it unless bits 47:40
  //                                                          equal SWEEPS_DEFAULT
  //   09  MEASURE      (field_cycles starts at the next accepted candidate word)
  //   0a  CORE_RESET   clk cycles       word offered        address read in the first pclk cycle after,
  //                                                          its value in bits 63:32
  //   0b  APB_RESET    pclk cycles      (the next WRITE starts at the release edge)
  //   0c  SOURCE_GAPS  percent          seed
  //   0d  SINK_READY   percent          seed
  //   0e  SINK_STALL   output word      clk cycles
  //   0f  DRAIN
  //   10  POLL         address          value               mask
  //   11  WATCHDOG     clk cycles
  //   12  RESET_SWEEP  releases         clk cycles low      tuser word offered
  //   13  RESET_VALUE  EVALUATORS       SWEEPS reset value
  //
  // Field table N is tests/cases/field_N.hex and expected table N is
  // tests/cases/expect_N.hex ({tuser, tlast, tdata[19:0]} a line).
  //
  // The SWEEPS reset value depends on the build, so a field relaxed with it
  // has one EXPECT for each value that the specification allows, and the
  // run keeps the one for SWEEPS_DEFAULT. RESET_VALUE gives the
  // specification's value for each EVALUATORS, which the build must match.

  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_SEND        = 8'h01;
  localparam logic [7:0] OP_SEND_BARE   = 8'h02;
  localparam logic [7:0] OP_WORD        = 8'h03;
  localparam logic [7:0] OP_FLIP        = 8'h04;
  localparam logic [7:0] OP_WRITE       = 8'h05;
  localparam logic [7:0] OP_READ        = 8'h06;
  localparam logic [7:0] OP_WAIT        = 8'h07;
  localparam logic [7:0] OP_EXPECT      = 8'h08;
  localparam logic [7:0] OP_MEASURE     = 8'h09;
  localparam logic [7:0] OP_CORE_RESET  = 8'h0a;
  localparam logic [7:0] OP_APB_RESET   = 8'h0b;
  localparam logic [7:0] OP_SOURCE_GAPS = 8'h0c;
  localparam logic [7:0] OP_SINK_READY  = 8'h0d;
  localparam logic [7:0] OP_SINK_STALL  = 8'h0e;
  localparam logic [7:0] OP_DRAIN       = 8'h0f;
  localparam logic [7:0] OP_POLL        = 8'h10;
  localparam logic [7:0] OP_WATCHDOG    = 8'h11;
  localparam logic [7:0] OP_RESET_SWEEP = 8'h12;
  localparam logic [7:0] OP_RESET_VALUE = 8'h13;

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
  logic                    vec_tready = 1'b0;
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
  // Clocks and cycle count
  // ---------------------------------------------------------------------------

  real     clk_period = 8.474;
  longint  cycle = 0;
  realtime clk_rise = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.474;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_rise = $realtime;
  end

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  string       test_name;
  logic [63:0] script [0:SCRIPT_ENTRIES-1];
  logic [63:0] field_words [0:FIELD_SLOTS*FIELD_SLOT-1];
  logic [21:0] expect_words [0:EXPECT_SLOTS*EXPECT_SLOT-1];

  int          errors = 0;
  longint      watchdog_limit = 1000000;
  longint      last_progress = 0;
  longint      accepted_words = 0;
  longint      output_words = 0;

  // Expected segments, a ring of {table, field, count, measured}
  int          segment_table [0:SEGMENTS-1];
  int          segment_field [0:SEGMENTS-1];
  int          segment_count [0:SEGMENTS-1];
  bit          segment_measured [0:SEGMENTS-1];
  int          segment_head = 0;
  int          segment_tail = 0;
  int          segment_position = 0;

  // Field cycle measurement
  bit          measure_armed = 1'b0;
  longint      measure_start = -1;
  longint      measure_start_ns = 0;

  // Source and sink flow control
  int          gap_percent = 0;
  logic [31:0] gap_state = 32'h1;
  int          ready_percent = 100;
  logic [31:0] ready_state = 32'h1;
  longint      stall_at [0:STALLS-1];
  int          stall_cycles [0:STALLS-1];
  int          stall_count = 0;
  int          stall_next = 0;
  int          stall_remaining = 0;
  bit          held_valid = 1'b0;
  logic        ready_next = 1'b0;
  logic [33:0] held_word = '0;

  // tlast inversions for the next send
  int          flip_index [0:15];
  int          flip_count = 0;

  bit          apb_busy = 1'b0;
  bit          apb_aligned = 1'b0;
  bit          clk_aligned = 1'b0;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic string vector_text(input logic [21:0] word);
    return $sformatf("dx %0d dy %0d index %0d tuser %0d tlast %0d",
                     $signed(word[9:0]), $signed(word[17:10]), word[19:18], word[21], word[20]);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("run %s: %0d cycles of %0.3f ns, %0d candidate words accepted, %0d vector words checked",
               test_name, cycle, clk_period, accepted_words, output_words);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors at cycle %0d", test_name, errors, cycle);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    $display("ERROR at cycle %0d (%0t): %s", cycle, $time, message);
    errors++;
    finish_run();
  endtask

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Loading
  // ---------------------------------------------------------------------------

  function automatic bit expect_kept(input logic [63:0] c);
    return !c[33] || c[47:40] == SWEEPS_DEFAULT;
  endfunction

  task automatic load_case();
    string path;
    bit    field_used [0:FIELD_SLOTS-1];
    bit    table_used [0:EXPECT_SLOTS-1];
    int    field_expects [int];
    bit    reset_given;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    path = {"tests/cases/", test_name, ".hex"};
    if (!file_exists(path))
      fail({"missing run script ", path});
    foreach (script[i])
      script[i] = '0;
    $readmemh(path, script);
    $display("run %s: script %s, EVALUATORS %0d, SWEEPS reset value %0d", test_name, path, EVALUATORS,
             SWEEPS_DEFAULT);

    // The build's SWEEPS reset value against the specification's
    reset_given = 1'b0;
    for (int i = 0; i < SCRIPT_ENTRIES; i += 4)
      if (script[i][7:0] == OP_RESET_VALUE && script[i+1] == EVALUATORS) begin
        reset_given = 1'b1;
        if (script[i+2] != SWEEPS_DEFAULT)
          fail($sformatf("SWEEPS_DEFAULT is %0d, but the specification gives %0d for EVALUATORS = %0d",
                         SWEEPS_DEFAULT, script[i+2], EVALUATORS));
      end
    if (!reset_given)
      fail($sformatf("the script gives no SWEEPS reset value for EVALUATORS = %0d", EVALUATORS));

    // Exactly one expectation of each field is kept
    for (int i = 0; i < SCRIPT_ENTRIES; i += 4)
      if (script[i][7:0] == OP_EXPECT) begin
        if (!field_expects.exists(int'(script[i+2])))
          field_expects[int'(script[i+2])] = 0;
        if (expect_kept(script[i+3]))
          field_expects[int'(script[i+2])]++;
      end
    foreach (field_expects[f])
      if (field_expects[f] != 1)
        fail($sformatf("field %0d has %0d expectations for a SWEEPS reset value of %0d", f, field_expects[f],
                       SWEEPS_DEFAULT));

    foreach (field_used[i])
      field_used[i] = 1'b0;
    foreach (table_used[i])
      table_used[i] = 1'b0;
    for (int i = 0; i < SCRIPT_ENTRIES; i += 4) begin
      if (script[i][7:0] == OP_SEND || script[i][7:0] == OP_SEND_BARE) begin
        if (script[i+1] >= FIELD_SLOTS)
          fail($sformatf("script entry %0d names field table %0d", i / 4, script[i+1]));
        field_used[script[i+1]] = 1'b1;
      end
      if (script[i][7:0] == OP_EXPECT && expect_kept(script[i+3])) begin
        if (script[i+1] >= EXPECT_SLOTS || script[i+3][31:0] > EXPECT_SLOT)
          fail($sformatf("script entry %0d names expected table %0d", i / 4, script[i+1]));
        table_used[script[i+1]] = 1'b1;
      end
    end

    foreach (field_words[i])
      field_words[i] = '0;
    foreach (expect_words[i])
      expect_words[i] = '1;
    for (int f = 0; f < FIELD_SLOTS; f++)
      if (field_used[f]) begin
        path = $sformatf("tests/cases/field_%0d.hex", f);
        if (!file_exists(path))
          fail({"missing field table ", path});
        $readmemh(path, field_words, f * FIELD_SLOT);
      end
    for (int t = 0; t < EXPECT_SLOTS; t++)
      if (table_used[t]) begin
        path = $sformatf("tests/cases/expect_%0d.hex", t);
        if (!file_exists(path))
          fail({"missing expected table ", path});
        $readmemh(path, expect_words, t * EXPECT_SLOT);
      end
  endtask

  // ---------------------------------------------------------------------------
  // Candidate stream source
  // ---------------------------------------------------------------------------

  // Stimulus changes on falling edges and responses are sampled on rising
  // edges, so no input changes in the time step of a rising edge.
  task automatic align_clk();
    if (!clk_aligned)
      @(negedge clk);
    clk_aligned = 1'b1;
  endtask

  task automatic offer(input logic [63:0] data, input logic user, input logic last);
    align_clk();
    while (gap_percent != 0) begin
      gap_state = next_random(gap_state);
      if (gap_state % 100 >= gap_percent)
        break;
      cand_tvalid = 1'b0;
      @(negedge clk);
    end
    cand_tdata  = data;
    cand_tuser  = user;
    cand_tlast  = last;
    cand_tvalid = 1'b1;
    do
      @(posedge clk);
    while (!cand_tready);
    if (measure_armed) begin
      measure_start = cycle;
      measure_start_ns = longint'($realtime);
      measure_armed = 1'b0;
    end
    accepted_words++;
    last_progress = cycle;
    @(negedge clk);
    cand_tvalid = 1'b0;
  endtask

  task automatic send(input int table_number, input int first, input int count, input bit with_tuser);
    int  index;
    bit  last;
    for (int k = 0; k < count; k++) begin
      index = first + k;
      last = (index % ROW_WORDS) == ROW_WORDS - 1;
      for (int f = 0; f < flip_count; f++)
        if (flip_index[f] == index)
          last = !last;
      offer(field_words[table_number * FIELD_SLOT + index], with_tuser && index == 0, last);
    end
    flip_count = 0;
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  // The setup phase starts at once when aligned (at a reset release), else
  // at the next falling edge of pclk, and lasts until a rising edge has seen it.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit aligned, output logic [31:0] read_data, output logic error);
    int waited;
    if (!aligned)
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
        fail($sformatf("APB %s of 0x%03h: no pready after %0d pclk cycles",
                       write ? "write" : "read", address, APB_TIMEOUT));
    end while (!apb_pready);
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    last_progress = cycle;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit error_expected);
    logic [31:0] unused;
    logic        error;
    bit          aligned;
    wait (!apb_busy);
    aligned = apb_aligned;
    apb_aligned = 1'b0;
    apb_busy = 1'b1;
    apb_access(1'b1, address, data, aligned, unused, error);
    apb_busy = 1'b0;
    if (error !== error_expected)
      fail($sformatf("APB write of 0x%08h to 0x%03h: pslverr %0d, expected %0d", data, address, error, error_expected));
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                          input bit error_expected, input bit aligned);
    logic [31:0] data;
    logic        error;
    apb_access(1'b0, address, 32'h0, aligned, data, error);
    if (error !== error_expected)
      fail($sformatf("APB read of 0x%03h: pslverr %0d, expected %0d", address, error, error_expected));
    if ((data & mask) !== (expected & mask))
      fail($sformatf("APB read of 0x%03h: 0x%08h, expected 0x%08h under mask 0x%08h", address, data, expected, mask));
  endtask

  task automatic apb_poll(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    logic        error;
    wait (!apb_busy);
    apb_busy = 1'b1;
    for (int k = 0; k < POLL_LIMIT; k++) begin
      apb_access(1'b0, address, 32'h0, 1'b0, data, error);
      if ((data & mask) == (expected & mask)) begin
        apb_busy = 1'b0;
        return;
      end
    end
    fail($sformatf("APB poll of 0x%03h: 0x%08h after %0d reads, expected 0x%08h under mask 0x%08h",
                   address, data, POLL_LIMIT, expected, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Resets in mid-traffic
  // ---------------------------------------------------------------------------

  task automatic core_reset(input int cycles, input logic [63:0] word, input logic [11:0] address,
                            input logic [31:0] value);
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;

    // Everything in flight is abandoned
    segment_head = segment_tail;
    segment_position = 0;
    held_valid = 1'b0;
    cand_tdata  = word;
    cand_tuser  = 1'b0;
    cand_tlast  = 1'b0;
    cand_tvalid = 1'b1;
    repeat (cycles) begin
      @(posedge clk);
      if (cand_tready)
        fail("cand_tready high during the core reset");
      if (vec_tvalid)
        fail("vec_tvalid high during the core reset");
    end

    // The word stays offered into the first clk cycle after the release, and
    // an APB read starts its setup phase in the first pclk cycle after it
    @(negedge clk);
    wait (!apb_busy);
    rst_n = 1'b1;
    apb_busy = 1'b1;
    fork
      begin
        apb_read(address, value, 32'hffffffff, 1'b0, 1'b1);
        apb_busy = 1'b0;
      end
    join_none
    do
      @(posedge clk);
    while (!cand_tready);
    accepted_words++;
    last_progress = cycle;
    @(negedge clk);
    cand_tvalid = 1'b0;
    clk_aligned = 1'b1;
  endtask

  // Release k of N comes k/N of a pclk period after a rising edge of pclk, and
  // cand_tready must stay low at the first RELEASE_EDGES rising edges of clk.
  // Each reset is held one cycle longer than the one before, so that the
  // releases also fall at different points of the configuration handshake,
  // which sets how soon the core may take words.
  task automatic reset_sweep(input int releases, input int cycles, input logic [63:0] word);
    realtime offset;
    realtime since_rise;
    int      edges;
    for (int k = 0; k < releases; k++) begin
      @(posedge clk);
      #(clk_period / 4.0);
      rst_n = 1'b0;
      segment_head = segment_tail;
      segment_position = 0;
      held_valid = 1'b0;
      cand_tdata  = word;
      cand_tuser  = 1'b1;
      cand_tlast  = 1'b0;
      cand_tvalid = 1'b1;
      repeat (cycles + k) begin
        @(posedge clk);
        if (cand_tready)
          fail("cand_tready high during the core reset");
        if (vec_tvalid)
          fail("vec_tvalid high during the core reset");
      end

      // A release in the time step of a rising edge of clk would race the
      // reset synchronizer, so it is moved 100 ps later
      @(posedge pclk);
      offset = PCLK_PERIOD * k / releases;
      #(offset);
      since_rise = $realtime - clk_rise;
      if (since_rise < 0.05 || since_rise > clk_period - 0.05) begin
        #0.1;
        offset += 0.1;
      end
      rst_n = 1'b1;

      // The tuser word stays offered until taken
      edges = 0;
      do begin
        @(posedge clk);
        edges++;
        if (cand_tready && edges <= RELEASE_EDGES)
          fail($sformatf("cand_tready high at rising edge %0d of clk after rst_n rose (release %0d of %0d, %0.3f ns after pclk rose); it must be low at the first %0d",
                         edges, k + 1, releases, offset, RELEASE_EDGES));
      end while (!cand_tready);
      $display("core reset release %0d of %0d, %0.3f ns after pclk rose: tuser word taken at rising edge %0d of clk",
               k + 1, releases, offset, edges);
      accepted_words++;
      last_progress = cycle;
      @(negedge clk);
      cand_tvalid = 1'b0;
    end
    clk_aligned = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    wait (!apb_busy);
    @(posedge pclk);
    #(PCLK_PERIOD / 4.0);
    presetn = 1'b0;
    repeat (cycles)
      @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_aligned = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Vector stream sink
  // ---------------------------------------------------------------------------

  task automatic check_vector();
    logic [21:0] got;
    logic [21:0] expected;
    int          table_number;
    int          block;

    if (segment_head == segment_tail) begin
      errors++;
      $display("ERROR at cycle %0d: unexpected vector word 0x%08h (tuser %0d, tlast %0d)",
               cycle, vec_tdata, vec_tuser, vec_tlast);
      if (errors >= MISMATCH_LIMIT)
        finish_run();
      return;
    end

    table_number = segment_table[segment_head];
    block = segment_position;
    expected = expect_words[table_number * EXPECT_SLOT + block];
    got = {vec_tuser, vec_tlast, vec_tdata[19:0]};
    if (got !== expected || vec_tdata[31:20] !== 12'h0) begin
      errors++;
      $display("ERROR at cycle %0d: field %0d, block row %0d, column %0d (band %0d, stripe %0d, expect_%0d entry %0d)",
               cycle, segment_field[segment_head], block / FIELD_COLUMNS, block % FIELD_COLUMNS,
               block / (BAND_ROWS * FIELD_COLUMNS), (block % FIELD_COLUMNS) / STRIPE_COLUMNS,
               table_number, block);
      $display("    got      0x%08h: %s", vec_tdata, vector_text(got));
      $display("    expected 0x%08h: %s", {12'h0, expected[19:0]}, vector_text(expected));
      if (errors >= MISMATCH_LIMIT)
        finish_run();
    end

    segment_position++;
    if (segment_position == segment_count[segment_head]) begin
      if (segment_measured[segment_head]) begin
        $display("FIGURE field_cycles %0d", cycle - measure_start);
        $display("FIGURE field_start_ns %0d", measure_start_ns);
        $display("FIGURE field_end_ns %0d", longint'($realtime));
        if (measure_start < 0 || cycle - measure_start > FIELD_CYCLES_LIMIT) begin
          errors++;
          $display("ERROR: field of %0d cycles, above the specification's %0d", cycle - measure_start,
                   FIELD_CYCLES_LIMIT);
        end
      end
      segment_head = (segment_head + 1) % SEGMENTS;
      segment_position = 0;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      // AXI4-Stream: a word offered stays, unchanged, until taken
      if (held_valid && (!vec_tvalid || {vec_tuser, vec_tlast, vec_tdata} !== held_word))
        fail($sformatf("vector word 0x%08h withdrawn or changed before vec_tready", held_word[31:0]));
      held_valid = vec_tvalid && !vec_tready;
      held_word = {vec_tuser, vec_tlast, vec_tdata};

      if (vec_tvalid && vec_tready) begin
        output_words++;
        last_progress = cycle;
        check_vector();
      end
    end

    if (stall_remaining > 0) begin
      stall_remaining--;
      ready_next = 1'b0;
    end else if (stall_next < stall_count && output_words >= stall_at[stall_next]) begin
      stall_remaining = stall_cycles[stall_next] - 1;
      stall_next++;
      ready_next = 1'b0;
    end else if (ready_percent >= 100) begin
      ready_next = 1'b1;
    end else begin
      ready_state = next_random(ready_state);
      ready_next = (ready_state % 100) < ready_percent;
    end
  end

  always @(negedge clk)
    vec_tready = ready_next;

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  function automatic longint outstanding();
    longint total;
    total = 0;
    for (int s = segment_head; s != segment_tail; s = (s + 1) % SEGMENTS)
      total += segment_count[s];
    return total - segment_position;
  endfunction

  always @(posedge clk) begin
    if (cycle > watchdog_limit)
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_limit));
    if (cycle - last_progress > PROGRESS_LIMIT)
      fail($sformatf("watchdog: no word on either stream and no APB access for %0d cycles (%0d vector words outstanding)",
                     PROGRESS_LIMIT, outstanding()));
  end


  // ---------------------------------------------------------------------------
  // Script
  // ---------------------------------------------------------------------------

  initial begin
    logic [7:0]  op;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;

    load_case();

    // Both resets fall before the first clock edge, so that the
    // asynchronous resets act on every register from a random start
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;

    // Released in their own domains
    repeat (4)
      @(negedge pclk);
    presetn = 1'b1;
    repeat (8)
      @(negedge clk);
    rst_n = 1'b1;
    last_progress = cycle;

    for (int i = 0; i < SCRIPT_ENTRIES; i += 4) begin
      op = script[i][7:0];
      a = script[i+1];
      b = script[i+2];
      c = script[i+3];
      if (op == OP_WRITE || op == OP_READ || op == OP_APB_RESET || op == OP_DRAIN || op == OP_POLL)
        clk_aligned = 1'b0;
      case (op)
        OP_END: begin
          while (segment_head != segment_tail)
            @(posedge clk);
          repeat (QUIET_CYCLES)
            @(posedge clk);
          finish_run();
        end
        OP_SEND:
          send(int'(a), int'(b), int'(c), 1'b1);
        OP_SEND_BARE:
          send(int'(a), int'(b), int'(c), 1'b0);
        OP_WORD:
          offer(a, b[0], b[1]);
        OP_FLIP: begin
          if (flip_count == 16)
            fail("more than 16 tlast inversions in one send");
          flip_index[flip_count] = int'(a);
          flip_count++;
        end
        OP_WRITE:
          apb_write(a[11:0], b[31:0], c[0]);
        OP_READ: begin
          wait (!apb_busy);
          apb_busy = 1'b1;
          apb_read(a[11:0], c[33] ? 32'(SWEEPS_DEFAULT) : b[31:0], c[31:0], c[32], 1'b0);
          apb_busy = 1'b0;
        end
        OP_WAIT: begin
          align_clk();
          repeat ((EVALUATORS == 1 && b != 0) ? int'(b) : int'(a))
            @(negedge clk);
          last_progress = cycle;
        end
        OP_EXPECT: if (expect_kept(c)) begin
          if ((segment_tail + 1) % SEGMENTS == segment_head)
            fail("too many expected segments queued");
          segment_table[segment_tail] = int'(a);
          segment_field[segment_tail] = int'(b);
          segment_count[segment_tail] = int'(c[31:0]);
          segment_measured[segment_tail] = c[32];
          if (c[31:0] != 0)
            segment_tail = (segment_tail + 1) % SEGMENTS;
        end
        OP_MEASURE:
          measure_armed = 1'b1;
        OP_CORE_RESET:
          core_reset(int'(a), b, c[11:0], c[63:32]);
        OP_APB_RESET:
          apb_reset(int'(a));
        OP_SOURCE_GAPS: begin
          gap_percent = int'(a);
          gap_state = b[31:0] | 32'h1;
        end
        OP_SINK_READY: begin
          ready_percent = int'(a);
          ready_state = b[31:0] | 32'h1;
        end
        OP_SINK_STALL: begin
          if (stall_count == STALLS)
            fail($sformatf("more than %0d vec_tready stalls", STALLS));
          stall_at[stall_count] = longint'(a);
          stall_cycles[stall_count] = int'(b);
          stall_count++;
        end
        OP_DRAIN:
          while (segment_head != segment_tail)
            @(posedge clk);
        OP_POLL:
          apb_poll(a[11:0], b[31:0], c[31:0]);
        OP_WATCHDOG:
          watchdog_limit = longint'(a);
        OP_RESET_SWEEP:
          reset_sweep(int'(a), int'(b), c);
        OP_RESET_VALUE: ;
        default:
          fail($sformatf("script entry %0d: unknown operation 0x%02h", i / 4, op));
      endcase
    end
    fail("script ran past its last entry");
  end

endmodule
