==================
MVPP design review
==================

The plan of MVPP was reviewed before design work by working concrete cases through it: ordinary
operation, limits, errors and mode changes, and the budgets across boundaries and corners,
recomputed from the kit's views. That review gave findings 1 to 10, and each was fixed in the
specification, whose first issue (commit e5a984e) preceded the RTL of the units (commit 34a596e
onward). Findings 11 to 15 do not come from that review, and no record of a second review exists.
They stand in the table from its first issue, with fixes that the same issue of the specification
and the interface already state, and section 2 gives the evidence for each. Finding 16 is an
erratum of release 1.1, fixed by ECO 1 in release 1.2, and section 3 gives its evidence. ECO 1
adds two gates to the tile and changes no unit, link or budget of the plan. Findings 17 and 18
come from the workload power of release 1.2 (``runs/power/breakdown.rst``), and findings 19 and 20
from release 2.0's first implementation. All four are fixed in release 2.0, and section 4 gives
what has been run for them. Findings 21 and 22 are faults of release 2.0 in shift mode, fixed in
release 2.1 (section 5). A later change of the architecture is
reviewed as the plan was.

1. Findings
===========

Serious findings gave wrong results or missed a target. Moderate ones failed in a corner case, a
build variant or a budget. Minor ones were a fault of the text alone (finding 10), cost power
while every target was met (findings 17 to 19), or concerned shift mode alone (findings 21 and
22). Testbench runs are named by their ``+test``
argument. The result column gives the outcome of the covering test or run.

The findings are listed below.

+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| No. | Failing case                                 | Severity | Fix                                      | Covered by                   | Result      |
+=====+==============================================+==========+==========================================+==============================+=============+
| 1   | Band 1, sweep 1, tile 0, block (0, 59). The  | Serious  | Before sweep 1, feeder k + 1 reads word  | Testbench runs workload      | passed      |
|     | east buffer still held tile 1's column 0     |          | 0 of its column 0 and hands the          | (every block against the     |             |
|     | from band 0's last sweep, four rows higher,  |          | candidate 0 vectors to feeder k, which   | model) and stripe_edge       |             |
|     | so column 59 of stripes 0 to 2 was scored    |          | sends them on lane k as column 60.       | (stripe-edge candidate 0     |             |
|     | wrongly in every band after the first.       |          |                                          | vectors that differ from the |             |
|     |                                              |          |                                          | previous band's final row)   |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 2   | Band 33 of field f starts and frees a bank.  | Serious  | The set sampled at a field's first word  | Testbench run config_change  | passed      |
|     | The loader accepts field f + 1's first word, |          | is stored with that band's bank and      | (LAMBDA, T and SWEEPS        |             |
|     | and its lambda, T and SWEEPS were applied at |          | becomes active when the field's band 0   | changed between back-to-back |             |
|     | once to band 33 of field f. With SWEEPS      |          | starts. A band keeps its set.            | fields, SWEEPS below the     |             |
|     | below the sweep in progress, the last-sweep  |          |                                          | sweep in progress)           |             |
|     | test never fired and the band never ended.   |          |                                          |                              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 3   | With one read of word 0 a block, sweep 1     | Serious  | Sweep 1 uses 12-cycle slots. The feeder  | Latency assertion in the top | passed      |
|     | read word 0 of column c in slot c - 1 and    |          | reads word 0 of column c + 1 for its     | RTL, and the field_cycles    |             |
|     | held it for 8 cycles or more. Read to        |          | candidate 0 vectors, then both words of  | figure of testbench run      |             |
|     | capture then took 17 cycles in tile 0 and 20 |          | column c. A field back to back still     | workload                     |             |
|     | in tile 3, against 14.                       |          | takes about 217,600 cycles.              |                              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 4   | Word 0 holds four of the eight weights, so a | Moderate | Each word's weights are applied at the   | Latency assertion, and the   | passed      |
|     | pair waited a cycle for word 1 and tile 3    |          | weighted-sum stage. With one evaluator   | EVALUATORS = 1 bench build   |             |
|     | captured at edge 13. With EVALUATORS = 1     |          | the running compare is folded into the   | (tests/evaluators1.sh)       |             |
|     | tile 3 reached edge 15.                      |          | score stage, and tile 3 captures at edge |                              |             |
|     |                                              |          | 13.                                      |                              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 5   | In sweep 1, block (0, c) needed candidate 0  | Moderate | Superseded by finding 3. Word 0 is read  | As finding 3                 | passed      |
|     | of rows 0 and 1 of column c + 1 while all    |          | twice, and only the candidate 0 vectors  |                              |             |
|     | four word 0s of column c were held, so the   |          | (72 bits) are held.                      |                              |             |
|     | look-ahead buffer needed six words, not      |          |                                          |                              |             |
|     | four.                                        |          |                                          |                              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 6   | The vector stream is held off for 6,000      | Moderate | The half toggles at every band start,    | Testbench runs backpressure  | passed      |
|     | cycles during band 33 of field f. With       |          | counting bands across fields, and a band | (long vector back-pressure   |             |
|     | halves counted within a field, band 0 of     |          | starts only when at most one finished    | across a field boundary) and |             |
|     | field f + 1 overwrote band 32's unsent rows. |          | band is unsent.                          | framing (early tuser)        |             |
|     | An early tuser after band 20 failed even     |          |                                          |                              |             |
|     | with a global count, since band 20 and the   |          |                                          |                              |             |
|     | new band 0 are both even.                    |          |                                          |                              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 7   | Tiles 1 to 3 take four lanes and four clock  | Moderate | Each tile ties its east lane 3 and east  | Structure check of the flow  | passed      |
|     | lines on their west edge, but each west      |          | clock line 3 to 0, and top-level cells   | (no undriven net), and LVS   |             |
|     | neighbour drove three of each. Tile 3's east |          | in a strip east of tile 3 tie its east   | at sign-off                  |             |
|     | inputs faced the open end of the row.        |          | inputs.                                  |                              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 8   | The top's scanned registers alone (about     | Moderate | The column is planned for about 0.3 mm²  | Utilization check of each    | passed      |
|     | 2,540 at 63.5 um² each) take 0.16 mm², which |          | of cells (3.5 mm², about 2,200 x 1,600   | region, routed (runs         |             |
|     | left 4 um² for each other cell of a 0.2 mm²  |          | um, growing in width) and the tile at    | tile-52-final and top-52)    |             |
|     | estimate. The column came to 54% and a 600 x |          | 615 x 800 um. Both are reset from the    |                              |             |
|     | 800 um tile to 53%.                          |          | first synthesis.                         |                              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 9   | A register-to-register crossing of a 10 um   | Moderate | 0.3 ns of skew inside each level and 0.2 | Flat timing check (link hold | passed      |
|     | channel gives about 0.17 ns of delay. With   |          | ns between levels and tile roots, with   | at the fast corner, skew     |             |
|     | 1.25 ns of unshared clock path and 5%        |          | each link register at the edge its data  | across all registers)        |             |
|     | derates, each of about 550 link bits missed  |          | crosses. The top's line delays use the   |                              |             |
|     | hold at the fast corner by about 0.2 ns. The |          | same buffers and wire length as a tile   |                              |             |
|     | 0.15 ns of skew allowed inside a level was   |          | crossing. The link hold margin itself is |                              |             |
|     | half what the tree builder gives with gated  |          | set by finding 12.                       |                              |             |
|     | branches.                                    |          |                                          |                              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 10  | A_MEN and A_WEN were described as having     | Minor    | The text was corrected. The half-cycle   | Flat timing check (SRAM      | passed      |
|     | negative setup times. They are positive, up  |          | launch meets the setup times.            | input setup at the slow      |             |
|     | to 0.97 ns at the slow corner.               |          |                                          | corner)                      |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 11  | An APB reset alone could give a whole field  | Serious  | Holding registers without a reset carry  | Testbench run apb_reset, and | passed      |
|     | a configuration that was never written,      |          | the complete set under a four-phase      | sign-off's crossing check of |             |
|     | because the static bus was sampled           |          | handshake that repeats continuously, and | the holding registers (run   |             |
|     | mid-change. SWEEPS changing from 0011 to     |          | a core reset clears only the valid flag  | top-pins). The mixed set     |             |
|     | 1100 could be read as 1111, which runs 15    |          | (mvpp_regs, commit 34a596e).             | itself is not simulated.     |             |
|     | sweeps and more than 260,000 cycles a field. |          |                                          |                              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 12  | The link hold budget of 0.4 ns was below the | Moderate | A minimum delay of 0.75 ns at the fast   | Tile sign-off of the port    | passed      |
|     | plan's own skew, since 0.3 ns in a tile, 0.2 |          | corner on every tile output toward       | budgets (run                 |             |
|     | ns between roots, 0.13 ns of derate and 0.05 |          | another tile, exchange links included,   | tile-corner-rc), and flat    |             |
|     | ns of uncertainty make 0.68 ns plus the hold |          | set in the tile's port constraints and   | timing check of link hold at |             |
|     | time. The exchange links gained nothing from |          | sign-off budgets (commit 00ed878) and    | the fast corner (run         |             |
|     | the placement rule.                          |          | met with delay cells inside the tile.    | top-pins)                    |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 13  | The outcome of a framing error was           | Moderate | Framing rules for discarding until       | Testbench runs framing and   | passed      |
|     | undefined, and a core reset in mid-field     |          | tuser, an early tuser, a missing tuser   | core_reset                   |             |
|     | causes one, because the source goes on with  |          | after a complete field and a tlast       |                              |             |
|     | a field that the core has abandoned.         |          | mismatch, with a status bit held until   |                              |             |
|     |                                              |          | core reset (mvpp_loader, commit          |                              |             |
|     |                                              |          | 34a596e).                                |                              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 14  | SWEEPS = 0 had no defined result.            | Moderate | SWEEPS is a 4-bit register, and 0 runs   | Testbench run extremes (a    | passed      |
|     |                                              |          | one sweep, in the sequencer (commit      | whole field at SWEEPS = 0)   |             |
|     |                                              |          | 91c3c12), the register description and   |                              |             |
|     |                                              |          | the model (commit 2b46cc3).              |                              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 15  | An APB write in the first cycle after        | Moderate | apb_pready stays 0 until one pclk cycle  | Testbench run apb_reset (a   | passed      |
|     | presetn could be acknowledged while the      |          | after the synchronized reset is          | write that starts as presetn |             |
|     | registers were still in reset, and lost.     |          | released, a write needs it, and the      | is released)                 |             |
|     |                                              |          | waiting access then completes            |                              |             |
|     |                                              |          | (mvpp_regs, commit 34a596e).             |                              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 16  | A tile in reset wrote an exchange vector     | Moderate | ECO 1, release 1.2. mvpp_tile_window     | Tile testbench run           | passed on   |
|     | into its edge buffer, against the rule that  |          | gates both exchange valid bits with the  | reset_exchange (all 12       | release     |
|     | no port accepts a transfer while the logic   |          | tile's reset, through two sg13g2_and2_1  | entries that the exchange    | 1.2's RTL   |
|     | behind it is in reset. On release 1.1's RTL, |          | cells placed in filler sites of release  | inputs write, in reset, at   |             |
|     | run reset_exchange stops with "ERROR at edge |          | 1.1's routed tile.                       | the release and one edge     |             |
|     | 44 (373000): west buffer row 0 is not        |          |                                          | after it, in both modes)     |             |
|     | missing: west return lane 0: valid 1 row 1   |          |                                          |                              |             |
|     | index 2 dx -213 dy 122, expected valid 1 row |          |                                          |                              |             |
|     | 1 index 1 dx -213 dy 123". The case does not |          |                                          |                              |             |
|     | occur in operation, since a core reset       |          |                                          |                              |             |
|     | reaches every tile and clears the exchange   |          |                                          |                              |             |
|     | registers.                                   |          |                                          |                              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 17  | Workload run of release 1.2 (run             | Minor    | Release 2.0. The read-data register of   | Testbench, all eight runs    | passed on   |
|     | power-base-top). The 1,128 registers of the  |          | each SRAM wrapper is clocked through     | (unchanged, passing on the   | release 2.0 |
|     | candidate bank wrappers drew 6.2 mW, clocked |          | mvpp_clock_gate, enabled by              | new RTL with field_cycles    |             |
|     | in every cycle although a bank is read in    |          | read_pending, with scan_en as its test   | 218,241 as before), the      |             |
|     | 47.7% of cycles. The launch data registers   |          | enable. Each feeder passes the loader's  | four-state reset check (make |             |
|     | took the loader's write data on every        |          | write data to its banks only while the   | xcheck, passing), the        |             |
|     | falling edge, and the macros' data pins drew |          | loader fills its stripe.                 | coverage and mutant checks,  |             |
|     | 1.19 mW following them.                      |          |                                          | and the scan shift check     |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 18  | Workload run of release 1.2 (run             | Minor    | Release 2.0. The tile's tree is built of | Flat timing check (skew      | passed on   |
|     | power-base-tile). The tile's clock tree of   |          | sg13g2_buf_4, and the tile's outline is  | across all core registers    | release 2.0 |
|     | sg13g2_buf_8 drew 4.48 mW of the tile's      |          | derived again from the smaller cell      | and link hold, make          |             |
|     | 17.75 mW, the largest item that the          |          | area.                                    | flat-timing), and the tile's |             |
|     | implementation sets in the tile.             |          |                                          | sign-off timing              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 19  | Workload run of release 2.0's first          | Minor    | Release 2.0. The write data register is  | Testbench, all eight runs;   | passed on   |
|     | implementation (run power-top-d). Each       |          | clocked through mvpp_clock_gate, enabled | the four-state reset check   | release 2.0 |
|     | feeder's 40 vector write data registers and  |          | by do_write, and the loader's field and  | (make xcheck); the coverage  |             |
|     | the loader's 78 field and bank settings      |          | bank copies through gates enabled by     | and mutant checks; the scan  |             |
|     | registers were clocked in every cycle,       |          | field_started and by band_written for    | shift check                  |             |
|     | although a vector memory is written in 23%   |          | their bank, each with scan_en as its     |                              |             |
|     | of cycles and the settings load once a band. |          | test enable.                             |                              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 20  | Flat timing of release 2.0's first           | Serious  | Release 2.0. Both trees balance the      | Flat timing check (skew      | passed on   |
|     | implementation (run power-top-d). The skew   |          | registers behind each gate to a target   | across all core registers,   | release 2.0 |
|     | across all core registers was 0.931 ns at    |          | (flow/common/group_balance.tcl), on      | make flat-timing), and both  |             |
|     | the slow corner against 0.7 ns: the tile's   |          | placement and again on a global route of | levels' sign-off timing      |             |
|     | gated groups spread over 0.636 ns, and gates |          | the tree. The tile's useful-skew groups  |                              |             |
|     | on the top's macro tree came up to 0.7 ns    |          | end with its latest plain group. The     |                              |             |
|     | apart once routed.                           |          | top's root delay is set for the least    |                              |             |
|     |                                              |          | flat skew against the tile view's range, |                              |             |
|     |                                              |          | again in each ECO round, which also      |                              |             |
|     |                                              |          | levels the tile clock lines on           |                              |             |
|     |                                              |          | sign-off's extraction.                   |                              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 21  | Shift mode entered while a band relaxes, on  | Minor    | Release 2.1. u_latency_check is held in  | make shift-entry (EVALUATORS | passed on   |
|     | the EVALUATORS = 1 build of release 2.0. The |          | reset while scan_mode is 1, and every    | = 1 and 2, four trials each) | release 2.1 |
|     | latency check stayed armed in test mode,     |          | other assertion of the RTL holds in scan | and its self-test            |             |
|     | where scan_en opens every clock gate and the |          | mode. Synthesis removes the checks, and  |                              |             |
|     | feeders' lane registers load in every cycle, |          | both levels' synthesized netlists are    |                              |             |
|     | and it stopped the simulation with 'read to  |          | unchanged.                               |                              |             |
|     | capture above 14 cycles' a few hundred shift |          |                                          |                              |             |
|     | cycles in.                                   |          |                                          |                              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 22  | Integration notes of release 2.0. scan_en    | Minor    | Release 2.1. Flat timing of both levels  | make scan-enable-timing and  | passed on   |
|     | was timed in no mode: the func SDC sets it   |          | in shift mode with scan_en released and  | its self-test                | release 2.1 |
|     | to 0, the shift SDC to 1, and the flow       |          | changing 4 to 12 ns after a rising edge  |                              |             |
|     | leaves it free behind a false path, so no    |          | of clk, at both corners. The integration |                              |             |
|     | signed-off path bounded a change between     |          | notes give that window to the tester.    |                              |             |
|     | shift and capture at the scan enable pins.   |          |                                          |                              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+

The testbench results come from commit c6979dd, where all eight runs pass on the RTL with
``FIGURE field_cycles 218241``, the latency assertion holds in every sweep with at most 12 cycles
(tile 3's west link), and ``tests/evaluators1.sh`` passes with at most 13 cycles and 206,899
cycles a field. The bench check of the whole sign-off of run top-pins (commit e807a29, RTL of the
freeze at commit 0066157) passes all eight runs again, with the same field time.

The layout findings were judged on the routed top of run top-pins with the signed-off tile.
Finding 7 passed, since sign-off's structure check found no undriven net and LVS of the top
matched. Finding 9 passed in flat timing of both levels with their sign-off parasitics: all 22 link
groups hold at the fast corner (top to tile 0 with at least 0.132 ns, tile to tile with at least
0.874 ns), and the skew across all core registers is 0.649 ns at the slow corner and 0.361 ns at
the fast corner. Finding 10 passed, since every SRAM input meets setup at the slow corner in
sign-off and in flat timing (worst setup of the whole design +0.173 ns). Finding 8 first failed the
other way round from the review: the column was 52.8% full in the routed database (50.9% at
placement), after the clock tree, hold buffers and antenna diodes, while each tile was 49.7% full
(run tile-corner-rc). The tile and the column were then rebuilt at sizes derived from those routed
cell areas (MVPP specification, section 5.2), and the routed figures round to 52%: the tile is
51.92% full (run tile-52-final) and the column 51.57% (run top-52).

The figures of findings 9 and 10 above come from run top-pins. On the final database of run top-52
flat timing gives at least 0.092 ns for top to tile 0 and 0.840 ns tile to tile, skew of 0.662 ns
slow and 0.356 ns fast, and setup of +0.175 ns.

2. Findings 11 to 15
====================

The fixes of findings 11 to 15 are in the first issue of the specification (section 4.7, the
SWEEPS rule of section 2.5 and the link hold budget of section 4.4) and of the interface (framing
rules, ``apb_pready`` and the register map). The RTL that carries them came after, in commits
34a596e (``mvpp_regs``, ``mvpp_loader``) and 91c3c12 (``mvpp_sequencer``), and the covering runs
with the testbench in commit 2b46cc3. What each covering run shows, and what it leaves out, is
given below.

Finding 11. ``mvpp_regs`` gives the holding registers no reset and loads them only while the
request and the synchronized acknowledge are both low. Run apb_reset holds ``presetn`` low for three
pclk cycles while field 0 relaxes with SWEEPS = 3, which the reset returns to 12, the finding's
change from 0011 to 1100. Field 0 keeps its set, and the next field runs with the reset values and
a SWEEPS of 2 written after the reset, both compared block by block with the model. No run offers a
field's first word while a reset set is crossing, so a mixed set is excluded by the structure of
the crossing and not by simulation. Sign-off's crossing check confirmed that structure in run
top-pins: the holding registers are qualified by the synchronized request.

Finding 12. The tile's port constraints and sign-off budgets give every link output a minimum
output delay of -0.75 ns from commit 00ed878, and the tile flow meets it with hold delay cells
(1,327 of them in run tile-planned-size). The tile's whole sign-off, which times every link output
against that budget, passed in run tile-corner-rc, and flat timing of both levels held all 22 link
groups at the fast corner in run top-pins.

Finding 13. Run framing offers two words before any tuser, which are discarded without an error,
then cuts a field with an early tuser after five bands and 700 words, whose five complete bands are
relaxed and sent. It inverts ``cand_tlast`` on four words of the next field, sends a word without
tuser after that complete field, and follows it with two bands without tuser, which are discarded.
STATUS reads 0 before the early tuser and FRAMING_ERROR from then to the end of the run. Run
core_reset resets the core 500 words into band 10 of a field with a tlast error. It reads
FRAMING_ERROR and BUSY set before the reset, FRAMING_ERROR clear and the other registers unchanged
after it, and compares the field that follows with the model. A word that carries both
``cand_tuser`` and ``cand_tlast`` is not exercised.

Finding 14. The sequencer turns a SWEEPS of 0 into one sweep when a band starts, and the model does
the same. Run extremes relaxes a whole field at SWEEPS = 0 and three bands at SWEEPS = 15 against
the model, and reads back 255, 1023 and 15 after writing all ones to the three registers.

Finding 15. ``apb_pready`` is a register that the synchronized APB reset clears and that rises one
pclk cycle after the reset is released, and a write needs it. Run apb_reset releases ``presetn`` at
a falling edge of pclk and starts a write of SWEEPS in the same cycle. The write waits for
``apb_pready`` and lands after the reset: SWEEPS reads back 2, LAMBDA and THRESHOLD read their reset
values, and the next field runs with that set.

3. Finding 16
=============

In release 1.1 the write enables of the edge buffers did not include the tile's reset, and the
interface listed the exchange in reset as a tile input taken in reset. ECO 1 gives
``mvpp_tile_window`` the tile's reset, which is asserted at once with ``west_reset_n``, released
through the tile's reset register and equal to ``west_reset_n`` in scan mode, and gates
``west_exchange_valid`` and ``east_exchange_valid`` with it. On release 1.1's routed tile the ECO
places two sg13g2_and2_1 cells (``eco1_west_exchange_valid`` and ``eco1_east_exchange_valid``) in
sites that filler cells held, and moves or resizes no existing cell. The top's own database is
unchanged. The outcome is specified in MVPP interface, section 7.3, and the erratum in MVPP
specification, section 8.

Run reset_exchange first marks the 12 entries that the exchange inputs write (west rows 0 to 3, and
east rows 0 to 3 of both banks) as missing through lane vectors. It then holds the tile in reset,
offers exchange vectors to every one of them from both inputs at once, and offers one more pair at
the edge that sets the reset register. Blocks whose winners follow a single entry then show that
each entry is still missing. A second reset checks that an exchange one edge after the release is
written, and a third repeats the test in scan mode, where the exchanges at the release edge are
written. ECO 1's testbench patch adds the run and its script,
``tests/cases/tile/reset_exchange.hex``.

On release 1.1's RTL (commit 44d544d) the run fails at the first entry that it checks. West buffer
row 0 holds the vector sent in reset, and the block that follows it returns candidate 2 instead of
candidate 1. At release 1.2 (commit 95581ff) ``make eco1-case-selftest`` repeats that run and
requires it to fail on an edge buffer entry. On the RTL of release 1.2, which is release 1.1's with
ECO 1's RTL patch, the run passes. Release 2.0 carries the change in its RTL and the run in its tile
testbench.

4. Findings 17 to 20
====================

The fixes of findings 17 and 18 change the three SRAM wrappers, their connections in the top, the
feeder's write data, and the tile's tree buffer, its ungated leaves and its outline. Release 2.0's
first implementation (runs power-tile-d and power-top-d, ``runs/power/attempt-1.rst``) drew
127.76 mW against release 1.2's 137.24 mW, and gave findings 19 and 20: registers still clocked in
every cycle for a load once a band, and a flat skew of 0.931 ns at the slow corner, because the
tile's tree of sg13g2_buf_4 spread its gated groups over 0.64 ns and gates on the top's macro tree
came up to 0.7 ns apart once routed. Their fixes add three clock gates in the feeders and the
loader, and the balance of gated groups in both trees and the ECO rounds
(``runs/power/attempt-2.rst``, sections 1 and 3).

The top's testbench and the model are unchanged. On the RTL of release 2.0 all eight testbench
runs pass with ``FIGURE field_cycles 218241``, as on release 1.2, in the bench check of every
whole run of the top. The four-state reset check (``make xcheck``) finds no unknown control output
after reset. On the second implementation (runs power-tile-e and power-top-e, commit ba18ba6 with
the ECO script of commit 33a32d2):

- the workload power is 122.997 mW, 10.4% below release 1.2, and each tile's 16.171 mW;
- flat timing of both levels gives a skew of 0.677 ns at the slow corner and 0.432 ns at the fast
  corner across all core registers, setup +0.032 ns, hold +0.077 ns, and all 22 link groups
  holding at the fast corner with at least 0.093 ns;
- the coverage and mutant checks pass at both levels, and the scan shift check passes for all 12
  chains, the new gates opened by ``scan_en``;
- both levels give SIGNOFF PASS in their whole runs (tile 28 checks, top 30 with DRC and the kit's
  extra rules) and their release runs (runs power-tile-e-release and power-top-e-release).

``make signoff`` from a clean checkout of commit d851209 rebuilt both databases byte for byte and
repeated every figure above, with SIGNOFF PASS at both levels and every own check passing (run
rebuild-5, ``runs/release/rebuild-5.rst``). Findings 17 to 20 are therefore closed on release 2.0.

5. Findings 21 and 22
=====================

Both findings concern shift mode alone, and their fixes change no cell of either level. The
assertions are simulation checks, which synthesis removes, and both levels' synthesized databases
equal release 2.0's (``runs/release/rebuild-6.rst``, section 1).

Finding 21 is covered by ``make shift-entry``, which enters shift mode while a band relaxes on the
EVALUATORS = 1 and 2 builds, shifts for 1,000 to 3,000 cycles, and then resets the design and
checks two bands word by word with every assertion on. All eight trials pass. Its self-test undoes
the latency check's hold in scan mode and stops on "read to capture above 14 cycles" in every
trial, as the RTL of release 2.0 does. No trial shows a need for the scan mode term of the other
assertions, which is there because each of them assumes functional operation.

Finding 22 is covered by ``make scan-enable-timing``. Flat timing of both levels in shift mode with
sign-off's parasitics, with ``scan_en`` changing 4 to 12 ns after a rising edge of ``clk``, meets
setup and hold at all 10,863 scan enable pins at both corners, with at least 4.052 ns of setup
and 3.434 ns of hold slack. Its self-test fails setup with a change 45 ns after the edge. The
integration notes (section 7) give the window and the arrivals.

``make signoff`` from a clean checkout of commit 0659224 gave SIGNOFF PASS at both levels (the
tile with 28 checks, the top with 30) with every own check passing, the scan enable timing
included (run rebuild-6). Findings 21 and 22 are therefore closed on release 2.1.
