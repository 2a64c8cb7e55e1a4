# MVPP motion vector field post-processor

MVPP cleans up the motion estimator's vectors for the interpolator of a 1080p frame-rate-conversion
chip. For every 8 x 8 block of a 240 x 135 block field it chooses one of four candidate vectors by
relaxation in bands of four block rows, weighing each candidate's match cost against its distance
to the neighbours' vectors. It is a hard macro in IHP SG13G2 at 118 MHz: a top level `mvpp` with
13 SRAMs in a west column, and a scoring tile `mvpp_tile` placed four times in a row along the
south edge of an L-shaped outline.

![Routed top of release 2.2 (run rebuild-8): SRAM column on the west, four tiles along the south edge, the estimator's notch above them](runs/release/top-2.2.png)

The routed tile of release 2.2, its cells coloured by unit, is in
[runs/release/tile-2.2.png](runs/release/tile-2.2.png) (run rebuild-8).

## Status: release 2.2 not signed off

Release 2.2 is release 2.1 with antenna protection for every input of both levels
([runs/release/rebuild-7.rst](runs/release/rebuild-7.rst)). The level's own antenna check passed
release 2.1, but it sees neither the gates inside a tile or an SRAM nor the tile's wiring. Read on
the GDS with the tiles and SRAMs inside, with a diode or driver counted for a layer only when the
net up to that layer joins it, release 2.1's tile-to-tile scan links are over the limit of 200,
up to 839 on Metal3 (release 2.1's GDS was not rebuilt to repeat that figure here). Every gate
behind an input port of either level, every SRAM input and every tile input that the top drives
now has a diode or driver beside it (integration notes, section 13), and that reading finds no
net over 220 in either level's GDS. The RTL is release 2.1's. The tile is 687.36 um wide, so that
its routed cells with their diodes fill 52.10% of its core, and the top has a fourth electrical
ECO round, whose antenna repair places a diode beside every gate of a net that the stock repair
leaves over the limit ([runs/release/rebuild-8.rst](runs/release/rebuild-8.rst)).

Release 2.2 is not signed off, and release 2.1 stays the last signed-off release. In run
rebuild-8 the tile gives SIGNOFF PASS, and the top passes every check that finished, timing,
electrical limits, antenna, LVS, routing and IR among them, and so do flat timing (skew 0.580 ns)
and every own check. The top misses its power goal: 125.55 mW against 123.5 mW, since its ECO
rounds put 1,576 delay buffers ahead of its clock leaves (444 in run rebuild-7), 1.99 mW more,
to bring its early registers within 0.35 ns of a later late end. DRC with the kit's extra rules gave no verdict, as one part of the deck had not finished after 180 minutes; the time-out is now 300 minutes. Both misses stand in `signoff/pending`.

### Release 2.1

Release 2.1 was release 2.0 with two faults of shift mode mended
([runs/release/rebuild-6.rst](runs/release/rebuild-6.rst)). The RTL's simulation checks are held
off while `scan_mode` is 1, so that entering shift mode no longer stops a simulation, and the
arrival of `scan_en` at every scan enable pin is timed in shift mode, which gives the tester a
window for changing it (integration notes, section 7). `make signoff` from a clean checkout of
commit 0659224 gave SIGNOFF PASS at both levels with every own check passing (run rebuild-6), with
release 2.0's figures line for line, and the release runs (`signoff run --release`) gave SIGNOFF
PASS on the same databases: the tile with 29 checks and the top with 31.

Release 2.0 recovered workload power with the function, the clock and every other target of
release 1.2 unchanged, as a new implementation of both levels (runs power-tile-e and power-top-e,
design, flow and constraint files of commit 33a32d2), and was signed off from a clean checkout of
commit d851209 (run rebuild-5, [runs/release/rebuild-5.rst](runs/release/rebuild-5.rst)).

Power on the locked workload at the typical corner, before and after:

| Figure | Release 1.2 (runs power-base-tile, power-base-top) | Release 2.0 (runs power-tile-e, power-top-e) | Change |
|---|---|---|---|
| Macro with its four tiles | 137.24 mW | 122.997 mW (goal at most 123.5) | -14.24 mW (-10.4%) |
| One tile | 17.747 mW | 16.171 mW (goal at most 16.3) | -1.576 mW (-8.9%) |
| Top's own cells and SRAMs | 66.25 mW | 58.31 mW | -7.94 mW |
| Top's clock group | 18.409 mW | 14.563 mW | -3.846 mW |

- **Breakdown:** [runs/power/breakdown.rst](runs/power/breakdown.rst) gives release 1.2's power by
  group, unit and role at both levels, and its idle work, from a rebuild of 95581ff.
- **Plan and goals:** [runs/power/plan.rst](runs/power/plan.rst) names the measures and their
  expected savings. The goals stand in the sign-off configurations: `power_mw` at most 123.5 mW at
  the top and 16.3 mW a tile, both set before the runs that judged them.
- **First implementation** ([runs/power/attempt-1.rst](runs/power/attempt-1.rst), commit
  2535533): a tile tree of sg13g2_buf_4, a clock gate on each SRAM wrapper's read-data register
  and still write data outside a feeder's stripe gave 127.76 mW, and broke flat skew (0.931 ns).
- **Second implementation, released** ([runs/power/attempt-2.rst](runs/power/attempt-2.rst)): the
  top's small tree buffers are sg13g2_buf_4 and the tile's smallest sg13g2_buf_2, the feeders'
  vector write data and the loader's settings are clocked through gates, both trees balance their
  gated groups, and the ECO rounds level the tile roots and set the top's root delay for the least
  flat skew on sign-off's extraction. The column follows the smaller cell area (2,285.28 um wide).
  Skew after the tree stage, after routing and after each ECO round is in its section 3.
- **Tried and left:** clock gates on the falling-edge SRAM launch registers, a top tree built
  wholly of sg13g2_buf_4, fixed clock line counts from release 1.2's floorplan (tile 1 came
  0.2 ns early, run power-top-e1).

The review findings that release 2.0 fixes (17 to 20) and release 2.1 fixes (21 and 22) are rows
of `doc/design_review.rst`, and the integration notes (`doc/integration.rst`, section 12) give
release 2.0's power and breakdown.

RTL freeze is declared at commit 0066157. Every later RTL change gives its reason from a report, a
review or a failing test in its commit message.

### Release 1.2

Release 1.2 (commit 95581ff) was the signed-off release before release 2.0. It is ECO 1 on release
1.1's routed databases ([runs/eco1/eco1.rst](runs/eco1/eco1.rst)), and `make signoff` ran in one
piece in 4 hours 25 minutes (run rebuild-4,
[runs/release/rebuild-4.rst](runs/release/rebuild-4.rst)). It stays buildable: clone the repository,
check out commit 95581ff in an empty folder, make `build/` a link to an empty folder outside the
checkout, and run `make signoff SIGNOFF_ARGS="-j 12"`, which builds release 1.1's databases and
applies ECO 1 to them. The sign-off configurations of that commit compare the locked files as they
stand today. A clean checkout of 95581ff rebuilt both levels for the power breakdown: the tile's
whole run gave SIGNOFF PASS with release 1.2's figures (run power-base-tile), and the top's whole
run there (run power-base-top-whole, `signoff run signoff/mvpp_eco1.toml`) gave SIGNOFF PASS with 32
checks, the kit's extra DRC rules included, and figures equal to run eco1-top's. Release 1.1 was
built from the design files of commit 44d544d (run rebuild-3) and recorded at commit 5acd5a3, and
release 1.0 from commit a3c1694 (run rebuild-1.0), recorded at commit fb8e525.

## Targets and results

Each figure names the run and commit that produced it. Runs are listed in `runs/runs.csv`, and
the runs that decided something have a record in `runs/`. The figures are release 2.2's, from run
rebuild-8: `make signoff` from an empty build at commit 53f3343, whose top failed the antenna
check on one net, then the top's fourth ECO round again with the antenna repair of commit 8d127f3
(variant `finalb`, what `make top-final` now writes), with the top's whole run, its views, flat
timing and the own checks on that database. Release 2.1's are in
[runs/release/rebuild-6.rst](runs/release/rebuild-6.rst). A miss is marked and stands in
`signoff/pending`.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Field time, fields back to back | at most 236,000 cycles (2 ms) | 218,241 cycles | rebuild-8, 8d127f3 |
| Latency, candidate read to capture in the neighbouring tile | at most 14 cycles | the bound of 14 asserted in every sweep of all eight bench runs; release 1.2's pipeline, which measured at most 12 (tile 3), is unchanged | rebuild-8, 8d127f3 |
| Tile cells at synthesis | about 17,000 (limit 34,000) | 14,182 | rebuild-8, 8d127f3 |
| Top cells at synthesis | about 12,000 (limit 24,000) | 12,015 | rebuild-8, 8d127f3 |
| Die area | tile at most 557,000 um2, top at most 8,385,000 um2 | tile 550,823 um2 (687.36 x 801.36 um); top 8,284,478 um2 (5,104.80 x 1,622.88 um) | rebuild-8, 8d127f3 |
| Utilization | 52% (51.5% up to 52.5%) in each tile and the column, routed | tile 52.10%; column 52.33% | rebuild-8, 8d127f3 |
| Setup, slow corner, 5% OCV, 250 ps | 0 ns | tile +0.145 ns; top +0.180 ns; flat +0.059 ns | rebuild-8, 8d127f3 |
| Hold, fast corner, 50 ps | 0 ns | tile +0.023 ns; top +0.095 ns; flat +0.073 ns | rebuild-8, 8d127f3 |
| Shift mode, 25 MHz | 0 ns | top +2.886 ns setup, +0.095 ns hold | rebuild-8, 8d127f3 |
| Clock skew, all core flops | at most 0.7 ns | 0.580 ns slow, 0.352 ns fast, flat | rebuild-8, 8d127f3 |
| Link hold, every link group | 0 ns at the fast corner | 22 of 22 pass, flat, least 0.116 ns | rebuild-8, 8d127f3 |
| Channels between tiles | at most 15 um | 10.08 um, all three | rebuild-8, 8d127f3 |
| Straight tile-to-tile crossings | one layer, no jog | 1,656 of 1,656 on Metal3 with no via or jog | rebuild-8, 8d127f3 |
| Tile pins on east and west edges only, pairs aligned | all | 1,129 pins, 552 aligned pairs | rebuild-8, 8d127f3 |
| Slew, capacitance and fanout | within the limits | tile and top within | rebuild-8, 8d127f3 |
| Static IR drop | 1.5% a level, 3% in total | tile 0.077%; top 0.088% (the IR check's logs); both levels 0.165% | rebuild-8, 8d127f3 |
| Scan shift, every chain | all, every clock gate opened by the scan enable | 12 of 12 chains shift their full length (954, 954, 952, 954; 849 and 848 a tile) | rebuild-8, 8d127f3 |
| Power, workload, typical corner | top at most 123.5 mW, tile at most 16.3 mW (goals) | **miss:** top 125.55 mW (60.49 mW in its own cells and SRAMs); tile 16.265 mW | rebuild-8, 8d127f3 |
| Antenna, level's own check | no violation | tile and top pass (`signoff`) | rebuild-8, 8d127f3 |
| Antenna, GDS with tiles and SRAMs, a diode or driver counted from the metal that joins it | ratio at most 200, up to 220 accepted | 0 nets over 220 at either level; 1 net of the tile at 202.22 (Metal3), counted once for its four instances in the top | rebuild-8, 8d127f3 |
| LVS and routing | clean | tile clean; top clean (tiles and SRAMs as black boxes) | rebuild-8, 8d127f3 |
| DRC | clean | tile clean; top: the main rules and five of the six parts of the kit's extra rules clean; **miss:** part extra4 had not finished after 180 minutes, so DRC gave no verdict (time-out now 300 minutes) | rebuild-8, 8d127f3 |
| Coverage and mutants | 90% of lines and branches; 85% and 70% of mutants | tile 100% and 100%, 30 of 30 and 20 of 20 with its own testbench; top passes both, with release 2.1's five survivors (17, 29, 90, 95, 107) | rebuild-8, 8d127f3 |
| Simulation checks in shift mode | no check of functional operation fires in a legal mode | no assertion fires in 8 of 8 shift-mode entries (`make shift-entry`, EVALUATORS = 1 and 2) | 0659224 |
| scan_en change in shift mode | settled at every scan enable pin before the next edge, both corners | 4 to 12 ns after a rising edge of clk at 10,863 pins, least setup 3.208 ns, least hold 3.480 ns, flat | rebuild-8, 8d127f3 |
| Sign-off | SIGNOFF PASS at both levels | **miss:** tile SIGNOFF PASS (whole run, 28 checks); the top's whole run on `final` fails `antenna` (one net, since mended), `goals` (power), `drc` (the time-out) and `electrical` (only its stale pending row); on `finalb` it passed every check through `lvs` (27) and had not ended at the time of this record | rebuild-8, 8d127f3 |

Release 1.2's figures (tile run eco1-tile, commit ebc8839; top run eco1-top, commit 4376754) are
kept below for comparison.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Field time, fields back to back | at most 236,000 cycles (2 ms) | 218,241 cycles | eco1-top, 4376754 |
| Die area | tile at most 557,000 um2, top at most 8,385,000 um2 | tile 556,977 um2 (695.04 x 801.36 um); top 8,384,967 um2 (5,166.72 x 1,622.88 um) | eco1-tile and eco1-top |
| Utilization | 52% (51.5% up to 52.5%) | tile 51.92%; column 51.62% | eco1-tile and eco1-top |
| Setup, slow corner | 0 ns | tile +0.118 ns; top +0.263 ns; flat +0.178 ns | eco1-tile and eco1-top |
| Hold, fast corner | 0 ns | tile +0.042 ns; top +0.095 ns; flat +0.058 ns | eco1-tile and eco1-top |
| Clock skew, all core flops | at most 0.7 ns | 0.650 ns slow, 0.336 ns fast, flat | eco1-top, 4376754 |
| Link hold | 0 ns at the fast corner | 22 of 22 pass, flat, least 0.082 ns | eco1-top, 4376754 |
| Static IR drop | 3% in total | 0.18% | eco1-tile and eco1-top |
| Power, workload | (no limit then) | tile 17.75 mW; top 137.24 mW with its four tiles | eco1-tile and eco1-top |
| DRC | clean | tile clean; top clean, main and extra rules (9,851 s) | eco1-tile and eco1-top |
| Sign-off | SIGNOFF PASS at both levels | tile: whole run, 29 checks; release, 30 checks; top: whole run, 31 checks; release, 32 checks | eco1-tile and eco1-top |

SRAM timing uses the kit's Liberty views at the slow and fast corners. The top is timed in sign-off
with the tile's Liberty views, each written in a session that holds its corner alone. Flat timing
reads the final top database and the tile's netlist, each with its sign-off parasitics.

## Using the repository

The tools are those installed on the build machine: OpenROAD-flow-scripts with OpenROAD and Yosys
(read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | Model unit tests, generated-case check, the EVALUATORS = 1 bench, `signoff run --only lock,design,bench` on both levels, the four-state reset check with its self-test, the shift-mode entry test (`make shift-entry`, with `shift-entry-selftest`), and the mutant and coverage runs (the test command) |
| `make mutants` | Mutant and coverage runs of `signoff` on both levels |
| `make tile-place`, `make top-place` | Implementation of each level up to placement (`tile-final` reaches GDS; `top-cts`, `top-route`, `top-finish` follow) |
| `make tile-eco-parasitics tile-eco` | Sign-off extraction of the routed tile and the sizing ECO on it (variant `eco`, the tile's final database) |
| `make top-eco-parasitics top-eco` | Sign-off extraction of the routed top and the full ECO round on it (variant `eco`) |
| `make top-pins-parasitics top-pins` | Sign-off extraction of the ECO database and the electrical ECO round on it (variant `pins`) |
| `make top-trim-parasitics top-trim` | The electrical round again on the `pins` database (variant `trim`) |
| `make top-final-parasitics top-final` | The electrical round once more on the `trim` database (variant `final`, the top's final database and GDS) |
| `make views`, `make views-check` | Hand-off views of both levels in `build/views`, and the check that holds them to each other (with `views-check-selftest`) |
| `make scan-shift-top`, `make flat-timing`, `make scan-enable-timing`, `make top-crossings`, `make top-check-floorplan`, `make tile-check-floorplan`, `make ir-sum` | The project's own checks, each with a self-test target (`-selftest`, and `tile-util-selftest`, `top-util-selftest` for the utilization band) that shows it failing on a bad input |
| `make diode-check`, `make antenna-strict` | The antenna protection of both levels: every input's gates, SRAM inputs and top-driven tile inputs with a diode or driver within 110 um of the final database, and the kit's antenna deck, read so that a diode or driver counts for a layer only when the net up to that layer joins it, on each level's final GDS with its tiles and SRAMs (each with a `-selftest`) |
| `make signoff` | Builds both levels from a clean checkout and runs the whole `signoff` on both (`SIGNOFF_ARGS="-j 12 --record"` records the figures), the own checks and the views. Release 2.1's took 4 hours 13 minutes (run rebuild-6), most of it in the top's whole run with the extra DRC rules |
| `make release` | `signoff run --release` on both levels, after a recorded run |
| `scripts/power_breakdown.py RUN --level tile\|top` | Power of a sign-off run by unit and role, and its registers by clock activity |

The build folder `build/` is a link to a folder outside the checkout and is never committed.

## Documents

- `doc/specification.rst`: function, architecture, clocks, floorplan and budgets.
- `doc/interface.rst`: ports, stream formats, registers and reset behaviour.
- `doc/integration.rst`: hand-off views and integration notes.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: run table and run records.

## Open items

`signoff/pending` lists the misses of run rebuild-8 with their figures: the top's power (125.55 mW
against the goal of 123.5 mW), the extra DRC rules' time-out, and two items of the run itself (no `make signoff` that
signs off in one piece, no release runs). The items below are weaknesses that no check fails on.

- The strict antenna reading leaves one net of the tile, at 202.22 on Metal3, between 200 and 220,
  where that reading accepts a ratio up to 220 over the limit of 200. No net of either level is
  above 220.
- 18 of the tile's 553 protected pins have their nearest diode 50 to 101 um away, because the rows
  beside the port buffers along the west edge are full, so `make diode-check` allows 110 um. A tie
  cell or a driver within that reach counts as a diode. The strict reading on the final GDS is
  what shows that these protect the gates.
- The figures of release 2.1's antenna fault (27 nets, up to 839 on Metal3) are not repeated on
  this machine, since release 2.1's GDS was not rebuilt.
- Run rebuild-8's `make signoff` ended with the top failing the antenna check on one net, which
  the fourth ECO round's stock repair left at 460 on Metal3. The round was run again with the
  antenna repair of commit 8d127f3 on the same inputs, and the top's whole run, views, flat timing
  and own checks were run on that database by their own targets. A `make signoff` of commit
  8d127f3 in one piece was not run.
- The tile's width comes from two routed builds, 670.08 and 681.60 um wide, by interpolation; its
  utilization of 52.10% lies 0.40 points inside the band's upper edge.
- The release runs (`signoff run --release`) were not made at release 2.2.
- Of the RTL's assertions, only the latency check is seen to fire in shift mode without its
  scan mode term (`make shift-entry-selftest`). The term of every other assertion rests on the
  reasoning that each assumes functional operation; a copy of release 2.0's RTL with only the
  latency check mended passed the same trials.
- `make shift-entry` cannot see from the ports whether an assertion is enabled, so a mend that
  held a check off for good would pass it. It checks instead that two bands after shift mode and a
  reset come out word for word.
- `make scan-enable-timing` times one window, 4 to 12 ns after a rising edge of `clk`, for every
  scan enable pin. A change outside it is not covered, though the slacks would allow 0.5 to 15.2 ns.
- The top's four ECO rounds add 1,576 leaf delay buffers (514, 288, 542 and 232), against 444 in
  run rebuild-7's three, and they draw 3.24 mW, 1.99 mW more. Each round delays every leaf whose
  earliest register comes more than 0.35 ns ahead of the top's late end. In the first round that
  end came at 3.275 ns (3.214 ns in rebuild-7), with the tiles' registers 0.06 to 0.1 ns later
  than in rebuild-7 (tile insertion 1.962 ns mean at the slow corner, against 1.763 ns), while
  the top's earliest register stayed at 2.58 ns. Each round also rounds a leaf's count up from its earliest register, so a leaf a few
  picoseconds under its target takes a buffer
  ([runs/power/attempt-2.rst](runs/power/attempt-2.rst), section 5). This is the power miss.
- Flat skew is 0.580 ns against 0.7 ns. The margin rests on the ECO rounds, and the tile root
  correction of the ECO rounds ({0, 0.105, 0.176, 0.216} ns) was measured in one run of release
  2.0 and is not derived.
- The tile's hold slack is +0.023 ns at the fast corner, and its setup slack +0.145 ns at the slow
  corner; global routing's estimate is up to 0.3 ns pessimistic on the evaluators' sum paths and
  0.1 ns optimistic on the edge inputs into clock gates, so the flow aims at sign-off's figure only
  through its margins and the sizing ECO.
- The top's five surviving mutants at release 2.0 make the same changes as five of release 1.2's
  six, and are traced in [runs/tests/mutants.rst](runs/tests/mutants.rst) (sections 2 and 7), each
  with the reason why no input at the top's ports shows it. The top's testbench is locked, and no
  new test kills one. The tile's four survivors of the top's testbench are caught by the tile's own
  testbench (`tb/mvpp_tile_tb.sv`), which `signoff` runs in the coverage and mutant checks but not
  at a release, where the tile counts 27 of 30.
- Release 1.2's weaknesses of ECO 1 (nets routed again, a resynthesized netlist that is not the
  ECO's) do not apply to release 2.0 and later, which carry ECO 1's change in their RTL and are
  implemented afresh.
