==================
MVPP design review
==================

The plan of MVPP was reviewed before design work by working concrete cases through it: ordinary
operation, limits, errors and mode changes, and the budgets across boundaries and corners,
recomputed from the kit's views. Findings 1 to 10 come from the first review of the plan, and
findings 11 to 15 from a second review of the corrected plan. Each was fixed in the plan before the
RTL was written, and a later change of the architecture is reviewed the same way.

Serious findings gave wrong results or missed a target. Moderate ones failed in a corner case, a
build variant or a budget, and the minor one was a fault of the text alone. Testbench runs are
named by their ``+test`` argument. The result column gives the outcome of the covering test or run.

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
| 8   | The top's scanned registers alone (about     | Moderate | The column is planned for about 0.3 mm²  | Utilization check of each    | failed      |
|     | 2,540 at 63.5 um² each) take 0.16 mm², which |          | of cells (3.5 mm², about 2,200 x 1,600   | region at placement          |             |
|     | left 4 um² for each other cell of a 0.2 mm²  |          | um, growing in width) and the tile at    |                              |             |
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
| 11  | An APB reset alone could give a whole field  | Serious  | Holding registers that presetn does not  | Testbench run apb_reset      | passed      |
|     | a configuration that was never written,      |          | clear carry the complete set by a        |                              |             |
|     | because the static bus was sampled           |          | four-phase handshake, which repeats      |                              |             |
|     | mid-change. SWEEPS changing from 0011 to     |          | continuously and recovers from either    |                              |             |
|     | 1100 could be read as 1111, which runs 15    |          | reset.                                   |                              |             |
|     | sweeps and more than 260,000 cycles a field. |          |                                          |                              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 12  | The link hold budget of 0.4 ns was below the | Moderate | A minimum delay of 0.75 ns at the fast   | Flat timing check (link hold | passed      |
|     | plan's own skew, since 0.3 ns in a tile, 0.2 |          | corner on every tile output toward       | at the fast corner)          |             |
|     | ns between roots, 0.13 ns of derate and 0.05 |          | another tile, exchange links included,   |                              |             |
|     | ns of uncertainty make 0.68 ns plus the hold |          | set at the tile ports and met with delay |                              |             |
|     | time. The exchange links gained nothing from |          | cells inside the tile.                   |                              |             |
|     | the placement rule.                          |          |                                          |                              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 13  | The outcome of a framing error was           | Moderate | Framing rules for discarding until       | Testbench runs framing and   | passed      |
|     | undefined, and a core reset in mid-field     |          | tuser, an early tuser, a missing tuser   | core_reset                   |             |
|     | causes one, because the source goes on with  |          | after a complete field and a tlast       |                              |             |
|     | a field that the core has abandoned.         |          | mismatch, with a status bit held until   |                              |             |
|     |                                              |          | core reset.                              |                              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 14  | SWEEPS = 0 had no defined result.            | Moderate | SWEEPS is a 4-bit register, and 0 runs   | Testbench run extremes       | passed      |
|     |                                              |          | one sweep, in the sequencer, the         |                              |             |
|     |                                              |          | register description and the model.      |                              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+
| 15  | An APB write in the first cycle after        | Moderate | apb_pready stays 0 until the             | Testbench run apb_reset      | passed      |
|     | presetn could be acknowledged while the      |          | synchronized reset is released, and the  |                              |             |
|     | registers were still in reset, and lost.     |          | waiting access then completes.           |                              |             |
+-----+----------------------------------------------+----------+------------------------------------------+------------------------------+-------------+

The testbench results come from commit c6979dd, where all eight runs pass on the RTL with
``FIGURE field_cycles 218241``, the latency assertion holds in every sweep with at most 12 cycles
(tile 3's west link), and ``tests/evaluators1.sh`` passes with at most 13 cycles and 206,899
cycles a field.

The layout findings were judged on the routed top of run top-pins (commit e807a29) with the signed-off
tile. Finding 7 passed, since sign-off's structure check found no undriven net and LVS of the top
matched. Findings 9 and 12 passed in flat timing of both levels with their sign-off parasitics: all
22 link groups hold at the fast corner (top to tile 0 with at least 0.132 ns, tile to tile with at
least 0.874 ns), and the skew across all core registers is 0.649 ns at the slow corner and 0.361 ns
at the fast corner. Finding 10 passed, since every SRAM input meets setup at the slow corner in
sign-off and in flat timing (worst setup of the whole design +0.173 ns). Finding 8 failed the other
way round from the review: the column is 52.8% full in the routed database (50.9% at placement)
against the 52% target, after the clock tree, hold buffers and antenna diodes, while each tile is
49.7% full.
