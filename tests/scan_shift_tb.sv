// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain table from scripts/scan_shift.py, which also wraps the netlist as scan_dut
  `include "scan_chains.svh"

  localparam int  PATTERN = LONGEST + 101;
  localparam int  CYCLES  = PATTERN + LONGEST;
  localparam real PERIOD  = 40.0;

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent     [CYCLES];
  logic [CHAINS-1:0] received [CYCLES];
  logic [30:0]       lfsr [CHAINS];
  int                checked    [CHAINS];
  int                mismatches [CHAINS];
  int                unknown    [CHAINS];
  int                first_bad  [CHAINS];

  int                length;
  int                failed;
  int                shift;
  int                wrong;
  logic              expected;
  logic              feedback;

  scan_dut u_dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    clock   = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]       = 31'h2545F491 ^ (31'(chain + 1) * 31'h0019660D);
      checked[chain]    = 0;
      mismatches[chain] = 0;
      unknown[chain]    = 0;
      first_bad[chain]  = -1;
    end

    // Shift cycles: inputs change 5 ns after the falling edge, so that a
    // falling-edge chain captures the previous bit
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #5.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        feedback       = lfsr[chain][30] ^ lfsr[chain][27];
        lfsr[chain]    = {lfsr[chain][29:0], feedback};
        scan_in[chain] = feedback;
      end
      sent[cycle] = scan_in;

      // Outputs just ahead of the rising edge
      #(PERIOD / 2 - 10.0);
      received[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = chain_length(chain);
        if (cycle >= length) begin
          expected = sent[cycle - length][chain] ^ chain_inverted(chain);
          checked[chain]++;
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle;
          end
        end
      end

      #5.0;
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;
    end

    // Results by chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] > chain_length(chain)) begin
        $display("chain %0s length %0d: %0d bits out as shifted in",
                 chain_name(chain), chain_length(chain), checked[chain]);
      end else begin
        failed++;
        $display("chain %0s length %0d: %0d of %0d bits wrong, %0d unknown, first at cycle %0d",
                 chain_name(chain), chain_length(chain), mismatches[chain], checked[chain],
                 unknown[chain], first_bad[chain]);

        // A chain that loses or repeats a bit still shifts, at another length
        length = chain_length(chain);
        for (shift = (length > 8 ? length - 8 : 1); shift <= length + 8; shift++) begin
          wrong = 0;
          for (int cycle = LONGEST + 8; cycle < CYCLES; cycle++)
            if (received[cycle][chain] !== (sent[cycle - shift][chain] ^ chain_inverted(chain)))
              wrong++;
          if (wrong == 0 && shift != length)
            $display("chain %0s shifts as %0d cells", chain_name(chain), shift);
        end
      end
    end

    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
