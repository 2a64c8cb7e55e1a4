// ============================================================================
// mvpp_tile_tb.sv
// Self-checking testbench of the scoring tile alone
// ============================================================================

module mvpp_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mvpp_pkg::*;

  // ---------------------------------------------------------------------------
  // Sizes and timing
  // ---------------------------------------------------------------------------

  localparam int SCRIPT_ENTRIES = 16384;
  localparam int PENDING        = 16;

  // Word 0 enters the lane register at edge E, and the block's winner is
  // registered at E + 5 with two evaluators and at E + 6 with one.
  localparam int RESULT_EDGES = (EVALUATORS == 2) ? 5 : 6;

  // ---------------------------------------------------------------------------
  // Script operations
  // ---------------------------------------------------------------------------

  // A run executes tests/cases/tile/NAME.hex (+test=NAME), written by
  // tests/make_tile_cases.py. Each line is one operation of four hex entries:
  //
  //   op  name       a                  b                     c
  //   0   END        results expected   -                     -
  //   1   LANE       west_lane lane 0   west_exchange_in      east_exchange_in     (one cycle)
  //   2   IDLE       cycles             (valid bits 0, other fields random)
  //   3   EXPECT     west_return lane 0 west_exchange_out     east_exchange_out
  //                  (of the block whose word 0 was sent last; an exchange of 0 is none)
  //   4   CONFIG     west_config
  //   5   RESET      west_reset_n
  //   6   SCAN_MODE  west_scan_mode
  //   7   WATCHDOG   clock cycles
  //   8   ENTRY      store entry        present and vector
  //                  (the store entry that the blocks from here on follow alone, named when a
  //                  result is wrong; an entry of 0 is none)

  localparam logic [7:0] OP_END       = 8'h0;
  localparam logic [7:0] OP_LANE      = 8'h1;
  localparam logic [7:0] OP_IDLE      = 8'h2;
  localparam logic [7:0] OP_EXPECT    = 8'h3;
  localparam logic [7:0] OP_CONFIG    = 8'h4;
  localparam logic [7:0] OP_RESET     = 8'h5;
  localparam logic [7:0] OP_SCAN_MODE = 8'h6;
  localparam logic [7:0] OP_WATCHDOG  = 8'h7;
  localparam logic [7:0] OP_ENTRY     = 8'h8;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic                          clock = 1'b0;
  logic [2:0]                    line = '0;
  logic [3:0]                    west_clock;
  logic [3:0]                    east_clock;
  logic                          west_reset_n = 1'b1;
  logic                          east_reset_n;
  logic [CONFIG_W-1:0]           west_config = '0;
  logic [CONFIG_W-1:0]           east_config;
  logic [4*LANE_W-1:0]           west_lane = '0;
  logic [4*LANE_W-1:0]           east_lane;
  logic [4*RETURN_W-1:0]         west_return;
  logic [3*RETURN_W-1:0]         east_return = '0;
  logic [EXCHANGE_W-1:0]         west_exchange_out;
  logic [EXCHANGE_W-1:0]         west_exchange_in = '0;
  logic [EXCHANGE_W-1:0]         east_exchange_out;
  logic [EXCHANGE_W-1:0]         east_exchange_in = '0;
  logic                          west_scan_enable = 1'b0;
  logic                          east_scan_enable;
  logic                          west_scan_mode = 1'b0;
  logic                          east_scan_mode;
  logic [4*SCAN_CHAINS_TILE-1:0] west_scan_in = '0;
  logic [4*SCAN_CHAINS_TILE-1:0] west_scan_out;
  logic [4*SCAN_CHAINS_TILE-1:0] east_scan_out;
  logic [3*SCAN_CHAINS_TILE-1:0] east_scan_in = '0;

  assign west_clock = {line, clock};

  mvpp_tile dut (
    .west_clock        (west_clock),
    .east_clock        (east_clock),
    .west_reset_n      (west_reset_n),
    .east_reset_n      (east_reset_n),
    .west_config       (west_config),
    .east_config       (east_config),
    .west_lane         (west_lane),
    .east_lane         (east_lane),
    .west_return       (west_return),
    .east_return       (east_return),
    .west_exchange_out (west_exchange_out),
    .west_exchange_in  (west_exchange_in),
    .east_exchange_out (east_exchange_out),
    .east_exchange_in  (east_exchange_in),
    .west_scan_enable  (west_scan_enable),
    .east_scan_enable  (east_scan_enable),
    .west_scan_mode    (west_scan_mode),
    .east_scan_mode    (east_scan_mode),
    .west_scan_in      (west_scan_in),
    .west_scan_out     (west_scan_out),
    .east_scan_out     (east_scan_out),
    .east_scan_in      (east_scan_in)
  );

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  real                   clock_period = 8.474;
  longint                edges = 0;
  longint                watchdog_limit = 100000;
  string                 test_name;
  logic [127:0]          script [0:SCRIPT_ENTRIES-1];
  int                    position = 0;
  int                    idle_left = 0;
  bit                    checking = 1'b0;
  bit                    finished = 1'b0;
  int                    errors = 0;
  int                    results = 0;
  int                    line_checks = 0;
  logic [31:0]           random_state = 32'h1d2c_3b4a;

  longint                word0_edge = -1;
  longint                pending_edge [PENDING];
  logic [RETURN_W-1:0]   pending_return [PENDING];
  logic [EXCHANGE_W-1:0] pending_west [PENDING];
  logic [EXCHANGE_W-1:0] pending_east [PENDING];
  logic [11:0]           pending_entry [PENDING];
  logic [18:0]           pending_value [PENDING];
  int                    pending_head = 0;
  int                    pending_count = 0;
  logic [11:0]           named_entry = '0;
  logic [18:0]           named_value = '0;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [127:0] random_bits();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // The rest of the time step still runs after $finish, so later calls
  // print nothing.
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("run %s: %0d clock cycles of %0.3f ns, %0d results and %0d clock line samples checked",
               test_name, edges, clock_period, results, line_checks);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors at edge %0d", test_name, errors, edges);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished)
      return;
    $display("ERROR at edge %0d (%0t): %s", edges, $time, message);
    errors++;
    finish_run();
  endtask

  function automatic string return_text(input logic [RETURN_W-1:0] value);
    return $sformatf("valid %0d row %0d index %0d dx %0d dy %0d", value[22], value[21:20], value[19:18],
                     $signed(value[9:0]), $signed(value[17:10]));
  endfunction

  function automatic string exchange_text(input logic [EXCHANGE_W-1:0] value);
    return $sformatf("valid %0d sweep_odd %0d row %0d dx %0d dy %0d", value[21], value[20], value[19:18],
                     $signed(value[9:0]), $signed(value[17:10]));
  endfunction

  // Store in bits 11:8, slot or bank in 7:4, entry in 3:0 (0 for row -1)
  function automatic string entry_text(input logic [11:0] entry, input logic [18:0] value);
    string name;
    int    row;

    row = int'(entry[3:0]) - 1;
    case (entry[11:8])
      4'd1:    name = $sformatf("window slot %0d row %0d", entry[7:4], row);
      4'd2:    name = $sformatf("west buffer row %0d", row);
      4'd3:    name = "east buffer row -1";
      default: name = $sformatf("east buffer bank %0d row %0d", entry[7:4], row);
    endcase
    if (!value[18])
      return {name, " is not missing: "};
    return $sformatf("%s does not hold dx %0d dy %0d: ", name, $signed(value[9:0]), $signed(value[17:10]));
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", clock_period))
      clock_period = 8.474;
    forever #(clock_period / 2.0) clock = ~clock;
  end

  always @(posedge clock)
    edges <= edges + 1;

  // Lines 1 to 3 toggle a quarter period after the clock's edges: line 1 at
  // both, line 2 at rising and line 3 at falling edges, so that a swapped or
  // inverted line shows.
  always @(clock) begin
    #(clock_period / 4.0);
    line[0] = ~line[0];
    if (clock)
      line[1] = ~line[1];
    else
      line[2] = ~line[2];
  end

  // East lines 0 to 2 repeat west lines 1 to 3, and east line 3 is tied low
  always @(clock) begin
    #(clock_period / 8.0);
    check_lines();
    #(clock_period / 4.0);
    check_lines();
  end

  task automatic check_lines();
    if (east_clock !== {1'b0, line})
      fail($sformatf("east_clock %b, expected %b from west_clock %b", east_clock, {1'b0, line}, west_clock));
    line_checks++;
  endtask

  // ---------------------------------------------------------------------------
  // Edge registers as the interface specifies them
  // ---------------------------------------------------------------------------

  // Reset register: cleared at once by west_reset_n, set at the first edge
  // after its release. Scan mode takes the reset from west_reset_n.
  logic                  reset_register;
  logic                  tile_running;
  logic [CONFIG_W-1:0]   config_model;
  bit                    config_known = 1'b0;
  lane_t                 lane_model [1:3];
  bit                    lane_word_known [1:3];
  bit                    lane_vector_known [1:3];
  return_t               return_model [1:3];
  bit                    return_known [1:3];

  always @(posedge clock or negedge west_reset_n)
    if (!west_reset_n)
      reset_register <= 1'b0;
    else
      reset_register <= 1'b1;

  assign tile_running = west_scan_mode ? west_reset_n : reset_register;

  // A field that loads while the tile is in reset is not checked afterwards,
  // because no transfer is taken then.
  always @(posedge clock) begin
    lane_t   lane_in;
    return_t return_in;

    config_model <= west_config;
    config_known <= 1'b1;

    for (int i = 1; i < 4; i++) begin
      lane_in = west_lane[i*LANE_W +: LANE_W];
      lane_model[i].word_valid   <= tile_running && lane_in.word_valid;
      lane_model[i].vector_valid <= tile_running && lane_in.vector_valid;
      if (lane_in.word_valid) begin
        lane_model[i].word_second  <= lane_in.word_second;
        lane_model[i].word_row     <= lane_in.word_row;
        lane_model[i].word_slot    <= lane_in.word_slot;
        lane_model[i].column_first <= lane_in.column_first;
        lane_model[i].column_last  <= lane_in.column_last;
        lane_model[i].sweep_odd    <= lane_in.sweep_odd;
        lane_model[i].word         <= lane_in.word;
        lane_word_known[i]         <= tile_running;
      end
      if (lane_in.vector_valid) begin
        lane_model[i].vector_target  <= lane_in.vector_target;
        lane_model[i].vector_slot    <= lane_in.vector_slot;
        lane_model[i].vector_row     <= lane_in.vector_row;
        lane_model[i].vector_present <= lane_in.vector_present;
        lane_model[i].vector         <= lane_in.vector;
        lane_vector_known[i]         <= tile_running;
      end

      return_in = east_return[(i-1)*RETURN_W +: RETURN_W];
      return_model[i].valid <= tile_running && return_in.valid;
      if (return_in.valid) begin
        return_model[i].row    <= return_in.row;
        return_model[i].index  <= return_in.index;
        return_model[i].vector <= return_in.vector;
        return_known[i]        <= tile_running;
      end
    end
  end

  initial
    for (int i = 1; i < 4; i++) begin
      lane_word_known[i]   = 1'b0;
      lane_vector_known[i] = 1'b0;
      return_known[i]      = 1'b0;
    end

  task automatic check_edges();
    lane_t   lane_out;
    return_t return_out;

    if (east_reset_n !== tile_running)
      fail($sformatf("east_reset_n %b, expected %b (west_reset_n %b, scan mode %b)", east_reset_n, tile_running,
                     west_reset_n, west_scan_mode));
    if (config_known && east_config !== config_model)
      fail($sformatf("east_config 0x%05x, expected 0x%05x", east_config, config_model));

    for (int i = 1; i < 4; i++) begin
      lane_out = east_lane[(i-1)*LANE_W +: LANE_W];
      if (lane_out.word_valid !== lane_model[i].word_valid || lane_out.vector_valid !== lane_model[i].vector_valid)
        fail($sformatf("east lane %0d valid bits %b%b, expected %b%b", i - 1, lane_out.word_valid,
                       lane_out.vector_valid, lane_model[i].word_valid, lane_model[i].vector_valid));
      if (lane_word_known[i] && lane_out[98:27] !== lane_model[i][98:27])
        fail($sformatf("east lane %0d word fields 0x%018x, expected 0x%018x", i - 1, lane_out[98:27],
                       lane_model[i][98:27]));
      if (lane_vector_known[i] && lane_out[25:0] !== lane_model[i][25:0])
        fail($sformatf("east lane %0d vector fields 0x%07x, expected 0x%07x", i - 1, lane_out[25:0],
                       lane_model[i][25:0]));

      return_out = west_return[i*RETURN_W +: RETURN_W];
      if (return_out.valid !== return_model[i].valid)
        fail($sformatf("west return lane %0d valid %b, expected %b", i, return_out.valid, return_model[i].valid));
      if (return_known[i] && return_out[21:0] !== return_model[i][21:0])
        fail($sformatf("west return lane %0d: %s, expected %s", i, return_text(return_out),
                       return_text(return_model[i])));
    end
    if (east_lane[3*LANE_W +: LANE_W] !== '0)
      fail("east lane 3 is not tied to 0");

    if (east_scan_enable !== west_scan_enable || east_scan_mode !== west_scan_mode)
      fail("scan enable or scan mode not passed east");
    if (east_scan_out !== {{SCAN_CHAINS_TILE{1'b0}}, west_scan_in[4*SCAN_CHAINS_TILE-1:SCAN_CHAINS_TILE]})
      fail($sformatf("east_scan_out %b from west_scan_in %b", east_scan_out, west_scan_in));
    if (west_scan_out !== {east_scan_in, {SCAN_CHAINS_TILE{1'b0}}})
      fail($sformatf("west_scan_out %b from east_scan_in %b", west_scan_out, east_scan_in));
  endtask

  // ---------------------------------------------------------------------------
  // Results of this tile
  // ---------------------------------------------------------------------------

  // The return register and both exchange registers load together, and a
  // valid bit is 1 only in the cycle of an expected result.
  task automatic check_results();
    int            slot;
    return_t       own_return;
    exchange_t     west_out;
    exchange_t     east_out;
    string         entry;

    own_return = west_return[0 +: RETURN_W];
    west_out   = west_exchange_out;
    east_out   = east_exchange_out;
    slot       = pending_head;
    entry      = "";
    if (pending_count > 0 && pending_entry[slot] != 0)
      entry = entry_text(pending_entry[slot], pending_value[slot]);

    if (pending_count > 0 && pending_edge[slot] < edges)
      fail($sformatf("%sno result for the block due at edge %0d: expected %s", entry, pending_edge[slot],
                     return_text(pending_return[slot])));

    if (pending_count > 0 && pending_edge[slot] == edges) begin
      if (own_return !== pending_return[slot])
        fail($sformatf("%swest return lane 0: %s, expected %s", entry, return_text(own_return),
                       return_text(pending_return[slot])));
      if (pending_west[slot][21] ? west_out !== pending_west[slot] : west_out.valid !== 1'b0)
        fail($sformatf("%swest_exchange_out: %s, expected %s", entry, exchange_text(west_out),
                       exchange_text(pending_west[slot])));
      if (pending_east[slot][21] ? east_out !== pending_east[slot] : east_out.valid !== 1'b0)
        fail($sformatf("%seast_exchange_out: %s, expected %s", entry, exchange_text(east_out),
                       exchange_text(pending_east[slot])));
      pending_head  = (pending_head + 1) % PENDING;
      pending_count--;
      results++;
    end else if (own_return.valid !== 1'b0 || west_out.valid !== 1'b0 || east_out.valid !== 1'b0) begin
      fail($sformatf("unexpected result: return %s, west exchange %s, east exchange %s",
                     return_text(own_return), exchange_text(west_out), exchange_text(east_out)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Script
  // ---------------------------------------------------------------------------

  // Scripts are read from the tree that holds this file, so that a patched
  // copy of the tree runs its own cases from the project's root.
  function automatic string case_folder();
    string source;
    int    slashes;

    source  = `__FILE__;
    slashes = 0;
    for (int i = source.len() - 1; i >= 0; i--)
      if (source[i] == "/") begin
        slashes++;
        if (slashes == 2)
          return {source.substr(0, i), "tests/cases/tile/"};
      end
    return "tests/cases/tile/";
  endfunction

  task automatic load_script();
    string path;
    int    descriptor;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    path = {case_folder(), test_name, ".hex"};
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      fail({"missing run script ", path});
    $fclose(descriptor);
    foreach (script[i])
      script[i] = '1;
    $readmemh(path, script);
    $display("run %s: script %s, EVALUATORS %0d, result %0d edges after word 0", test_name, path, EVALUATORS,
             RESULT_EDGES);
  endtask

  // Lane 0 of an idle cycle carries random fields with its valid bits at 0
  task automatic drive_idle();
    lane_t idle_lane;

    idle_lane              = LANE_W'(random_bits());
    idle_lane.word_valid   = 1'b0;
    idle_lane.vector_valid = 1'b0;
    west_lane[0 +: LANE_W] = idle_lane;
    west_exchange_in       = EXCHANGE_W'(next_random());
    east_exchange_in       = EXCHANGE_W'(next_random());
    west_exchange_in[21]   = 1'b0;
    east_exchange_in[21]   = 1'b0;
  endtask

  // Operations up to the next cycle of lane 0
  task automatic step();
    logic [7:0]   op;
    logic [127:0] a;
    logic [127:0] b;
    logic [127:0] c;
    int           slot;

    if (idle_left > 0) begin
      idle_left--;
      drive_idle();
      return;
    end

    while (!finished) begin
      if (position + 4 > SCRIPT_ENTRIES)
        fail("the script runs past its table");
      op = script[position][7:0];
      a  = script[position+1];
      b  = script[position+2];
      c  = script[position+3];
      if (script[position] === '1)
        fail($sformatf("the script ends at entry %0d without END", position));
      position += 4;

      case (op)
        OP_END: begin
          if (pending_count != 0)
            fail($sformatf("%0d results still due at the end", pending_count));
          if (results != int'(a) || results == 0)
            fail($sformatf("%0d results checked, but the script expects %0d", results, a));
          finish_run();
        end
        OP_LANE: begin
          west_lane[0 +: LANE_W] = a[LANE_W-1:0];
          west_exchange_in       = b[EXCHANGE_W-1:0];
          east_exchange_in       = c[EXCHANGE_W-1:0];
          if (a[LANE_W-1] && !a[LANE_W-2])
            word0_edge = edges + 1;
          return;
        end
        OP_IDLE: begin
          if (a == 0)
            fail("IDLE of 0 cycles");
          idle_left = int'(a) - 1;
          drive_idle();
          return;
        end
        OP_EXPECT: begin
          if (pending_count == PENDING)
            fail("too many results pending");
          slot                 = (pending_head + pending_count) % PENDING;
          pending_edge[slot]   = word0_edge + RESULT_EDGES;
          pending_return[slot] = a[RETURN_W-1:0];
          pending_west[slot]   = b[EXCHANGE_W-1:0];
          pending_east[slot]   = c[EXCHANGE_W-1:0];
          pending_entry[slot]  = named_entry;
          pending_value[slot]  = named_value;
          pending_count++;
        end
        OP_CONFIG:
          west_config = a[CONFIG_W-1:0];
        OP_RESET: begin
          west_reset_n = a[0];
          checking     = 1'b1;
        end
        OP_SCAN_MODE:
          west_scan_mode = a[0];
        OP_WATCHDOG:
          watchdog_limit = longint'(a);
        OP_ENTRY: begin
          named_entry = a[11:0];
          named_value = b[18:0];
        end
        default:
          fail($sformatf("unknown operation %0h at entry %0d", op, position - 4));
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main loop
  // ---------------------------------------------------------------------------

  // Outputs are checked and inputs changed at the falling edge, half a cycle
  // from the rising edge on which the tile samples them.
  initial begin
    load_script();
    forever begin
      @(negedge clock);
      if (edges > watchdog_limit)
        fail($sformatf("watchdog: run still going after %0d clock cycles", watchdog_limit));
      if (checking) begin
        check_results();
        check_edges();
      end

      // Traffic on the lanes and links that pass through
      for (int i = 1; i < 4; i++)
        west_lane[i*LANE_W +: LANE_W] = LANE_W'(random_bits());
      east_return  = (3*RETURN_W)'(random_bits());
      west_scan_in = (4*SCAN_CHAINS_TILE)'(next_random());
      east_scan_in = (3*SCAN_CHAINS_TILE)'(next_random());
      step();
    end
  end

endmodule
