# MVPP motion vector field post-processor

MVPP cleans up the motion estimator's vectors for the interpolator of a 1080p frame-rate-conversion
chip. For every 8 x 8 block of a 240 x 135 block field it chooses one of four candidate vectors by
relaxation in bands of four block rows, weighing each candidate's match cost against its distance
to the neighbours' vectors. It is a hard macro in IHP SG13G2 at 118 MHz: a top level `mvpp` with
13 SRAMs in a west column, and a scoring tile `mvpp_tile` placed four times in a row along the
south edge of an L-shaped outline.

![Routed top of release 1.1 (run rebuild-3): SRAM column on the west with the clock line repeaters in red, four tiles along the south edge, the estimator's notch above them](runs/release/top-1.1.png)

The routed tile, its cells coloured by unit, is in [runs/tile/final-tile.png](runs/tile/final-tile.png)
(run tile-52-final, whose database the release rebuild repeated).

## Status: release 1.2 signed off, release 2.0 (power recovery) in progress

Release 1.2 (commit 95581ff) is the signed-off release. Release 2.0 recovers workload power with
the function, the clock and every other target unchanged, as a new implementation of both levels.
Its second implementation draws **122.997 mW**, 10.4% below release 1.2's 137.24 mW, and meets the
goal of 123.5 mW; each tile draws 16.171 mW against its goal of 16.3 mW. Flat skew is back under
its limit (0.677 ns against 0.7 ns). The tile gives SIGNOFF PASS in its whole run (28 checks)
and its release run (29 checks), and the top SIGNOFF PASS in its whole run (30 checks, DRC
included) and its release run (31 checks, run power-top-e-release). `make signoff` in one piece
at release 2.0 has not been run, so release 1.2 stays the signed-off release until it is.

- **Breakdown:** [runs/power/breakdown.rst](runs/power/breakdown.rst) gives release 1.2's power by
  group, unit and role at both levels, and its idle work, from a rebuild of 95581ff (runs
  power-base-tile and power-base-top, 17.747 mW a tile and 137.24 mW in all).
- **Plan and goals:** [runs/power/plan.rst](runs/power/plan.rst) names the first measures and
  their expected savings. The goals stand in the sign-off configurations: `power_mw` at most
  123.5 mW at the top and 16.3 mW a tile.
- **First implementation** ([runs/power/attempt-1.rst](runs/power/attempt-1.rst), commit
  2535533): a tile tree of sg13g2_buf_4, a clock gate on each SRAM wrapper's read-data register
  and still write data outside a feeder's stripe gave 127.76 mW, and broke flat skew (0.931 ns).
- **Second implementation** ([runs/power/attempt-2.rst](runs/power/attempt-2.rst), flow and RTL
  of commit ba18ba6, ECO script of the commit that records it): the top's small tree buffers are
  sg13g2_buf_4 and the tile's smallest sg13g2_buf_2, the feeders' vector write data and the
  loader's settings are clocked through gates, both trees balance their gated groups, and the
  ECO rounds level the tile roots and set the top's root delay for the least flat skew on
  sign-off's extraction. The column follows the smaller cell area (2,285.28 um wide).
- **Tried and left:** clock gates on the falling-edge SRAM launch registers, a top tree built
  wholly of sg13g2_buf_4, fixed clock line counts from release 1.2's floorplan (tile 1 came
  0.2 ns early, run power-top-e1).

Release 1.2 is ECO 1 on release 1.1's routed databases ([runs/eco1/eco1.rst](runs/eco1/eco1.rst)):
both levels give SIGNOFF PASS in their whole and release runs, and `make signoff` ran in one piece
in 4 hours 25 minutes (run rebuild-4, [runs/release/rebuild-4.rst](runs/release/rebuild-4.rst)).
It is rebuilt from a clean checkout of commit 95581ff with `make signoff`, which applies its ECO to
release 1.1's databases. A clean checkout of it rebuilt both levels for the power breakdown, and
the tile's whole run gave SIGNOFF PASS with release 1.2's figures (run power-base-tile). Release 1.1 was built from
the design files of commit 44d544d (run rebuild-3) and recorded at commit 5acd5a3, and release 1.0
from commit a3c1694 (run rebuild-1.0), recorded at commit fb8e525.

Release 1.2 is signed off at its targets by the release bars of `signoff`. What it does not cover is
listed under open items below.

RTL freeze is declared at commit 0066157. Every later RTL change gives its reason from a report, a
review or a failing test in its commit message.

## Targets and results

Each figure names the run and commit that produced it. Runs are listed in `runs/runs.csv`, and
the runs that decided something have a record in `runs/`. The figures are release 1.2's: the
tile from run eco1-tile (commit ebc8839), the top and the checks of both levels from run
eco1-top (commit 4376754), both on release 1.1's databases of run rebuild-3 with ECO 1 applied.
The top's database is release 1.1's (variant `trim`).

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Field time, fields back to back | at most 236,000 cycles (2 ms) | 218,241 cycles | eco1-top, 4376754 |
| Latency, candidate read to capture in the neighbouring tile | at most 14 cycles | at most 12 (tile 3), asserted in every sweep | eco1-top, 4376754 |
| Tile cells at synthesis | about 17,000 (limit 34,000) | 14,440 (release 1.1's 14,438 and the ECO's 2) | eco1-tile, ebc8839 |
| Top cells at synthesis | about 12,000 (limit 24,000) | 14,862 | eco1-top, 4376754 |
| Die area, tile | at most 557,000 um2 | 556,977 um2 (695.04 x 801.36 um) | eco1-tile, ebc8839 |
| Die area, top | at most 8,385,000 um2 | 8,384,967 um2 (5,166.72 x 1,622.88 um) | eco1-top, 4376754 |
| Utilization | 52% (51.5% up to 52.5%) in each tile and the column, routed | tile 51.92%; column 51.62% | eco1-tile and eco1-top |
| Setup, slow corner, 5% OCV, 250 ps | 0 ns | tile +0.118 ns; top +0.263 ns; flat +0.178 ns | eco1-tile and eco1-top |
| Hold, fast corner, 50 ps | 0 ns | tile +0.042 ns; top +0.095 ns; flat +0.058 ns | eco1-tile and eco1-top |
| Shift mode, 25 MHz | 0 ns | top +2.862 ns setup, +0.095 ns hold | eco1-top, 4376754 |
| Channels between tiles | at most 15 um | 10.08 um, all three | eco1-top, 4376754 |
| Straight tile-to-tile crossings | one layer, no jog | 1,656 of 1,656 on Metal3 with no via or jog | eco1-top, 4376754 |
| Tile pins on east and west edges only, pairs aligned | all | 1,129 pins, 552 aligned pairs | eco1-tile, ebc8839 |
| Clock skew, all core flops | at most 0.7 ns | 0.650 ns slow, 0.336 ns fast, flat | eco1-top, 4376754 |
| Link hold, every link group | 0 ns at the fast corner | 22 of 22 pass, flat, least 0.082 ns | eco1-top, 4376754 |
| Static IR drop | 1.5% a level, 3% in total | tile 0.09%; top 0.10%; both levels 0.18% | eco1-tile and eco1-top |
| Scan shift, every chain | all, chains unchanged by the ECO | 12 of 12 chains shift their full length (954, 954, 952, 954; 849 and 848 a tile) | eco1-top, 4376754 |
| Power, workload | (no limit) | tile 17.75 mW; top 137.24 mW with its four tiles | eco1-tile and eco1-top |
| LVS and routing | clean | tile clean; top clean (tiles and SRAMs as black boxes) | eco1-tile and eco1-top |
| DRC | clean | tile clean; top clean, main and extra rules (9,851 s) | eco1-tile and eco1-top |
| Coverage and mutants | 90% of lines and branches | tile 100% and 100%, 30 of 30 mutants with its own testbench; top 99.4% and 98.5%, 28 of 30 | eco1-tile and eco1-top |
| ECO 1: cells added, moved, resized; nets routed again | tile at most 2, 0, 0 and 300; top 0 and 0 | tile 2, 0, 0 and 260; top 0 and 0, [frozen] passing at both levels | eco1-tile and eco1-top |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (whole run, 29 checks; release, 30 checks); top: SIGNOFF PASS (whole run, 31 checks; release, 32 checks) | eco1-tile and eco1-top |

Release 2.0's second implementation gives the figures below (tile run power-tile-e, commit
ba18ba6; top run power-top-e, flow and RTL of ba18ba6 with the ECO script of the commit that
records it; own checks on their databases). The first implementation's figures are in
[runs/power/attempt-1.rst](runs/power/attempt-1.rst).

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Power, workload, typical corner | top at most 123.5 mW, tile at most 16.3 mW (goals) | top 122.997 mW (10.4% below release 1.2); tile 16.171 mW | power-top-e and power-tile-e |
| Field time, fields back to back | at most 236,000 cycles | 218,241 cycles | power-tile-e and power-top-e |
| Setup, slow corner | 0 ns | tile +0.0063 ns; top +0.164 ns; flat +0.032 ns | power-tile-e and power-top-e |
| Hold, fast corner | 0 ns | tile +0.0298 ns; top +0.077 ns; flat +0.077 ns | power-tile-e and power-top-e |
| Clock skew, all core flops | at most 0.7 ns | 0.677 ns slow, 0.432 ns fast, flat | power-top-e |
| Link hold | 0 ns | 22 of 22 pass, least 0.093 ns | power-top-e |
| Utilization | 51.5% to 52.5% | tile 52.07%; column 51.72% | power-tile-e and power-top-e |
| Die area | tile at most 557,000 um2, top at most 8,385,000 um2 | tile 544,668 um2 (679.68 x 801.36 um); top 8,234,623 um2 (5,074.08 x 1,622.88 um) | power-tile-e and power-top-e |
| Channels and crossings | at most 15 um, straight | 10.08 um; 1,656 of 1,656 straight on Metal3 | power-top-e |
| Static IR drop | 3% in total | 0.198% (tile 0.074%, top 0.124%) | power-tile-e and power-top-e |
| Scan shift, every chain | all | 12 of 12 chains | power-top-e |
| Coverage and mutants | 90%, 26 of 30 and 14 of 20 | pass at both levels | power-tile-e and power-top-e |
| DRC and LVS | clean | tile clean; top clean, main and extra rules (9,299 s), LVS clean | power-tile-e and power-top-e |
| Sign-off | SIGNOFF PASS | tile SIGNOFF PASS (whole run, 28 checks; release run, 29 checks); top SIGNOFF PASS (whole run, 30 checks, both goals met; release run, 31 checks) | power-tile-e, power-top-e and power-top-e-release (d851209) |

SRAM timing uses the kit's Liberty views at the slow and fast corners. The top is timed in sign-off
with the tile's Liberty views, each written in a session that holds its corner alone. Flat timing
reads the final top database and the tile's netlist, each with its sign-off parasitics.

## Using the repository

The tools are those installed on the build machine: OpenROAD-flow-scripts with OpenROAD and Yosys
(read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | Model unit tests, generated-case check, the EVALUATORS = 1 bench, `signoff run --only lock,design,bench` on both levels, the four-state reset check with its self-test, and the mutant and coverage runs (the test command) |
| `make mutants` | Mutant and coverage runs of `signoff` on both levels |
| `make tile-place`, `make top-place` | Implementation of each level up to placement (`tile-final` reaches GDS; `top-cts`, `top-route`, `top-finish` follow) |
| `make top-eco-parasitics top-eco` | Sign-off extraction of the routed top and the full ECO round on it (variant `eco`) |
| `make top-pins-parasitics top-pins` | Sign-off extraction of the ECO database and the electrical ECO round on it (variant `pins`) |
| `make top-trim-parasitics top-trim` | The electrical round again on the `pins` database (variant `trim`, the top's final database and GDS) |
| `make views`, `make views-check` | Hand-off views of both levels in `build/views`, and the check that holds them to each other (with `views-check-selftest`) |
| `make scan-shift-top`, `make flat-timing`, `make top-crossings`, `make top-check-floorplan`, `make tile-check-floorplan`, `make ir-sum` | The project's own checks, each with a self-test target (`-selftest`, and `tile-util-selftest`, `top-util-selftest` for the utilization band) that shows it failing on a bad input |
| `make signoff` | Builds both levels from a clean checkout and runs the whole `signoff` on both (`SIGNOFF_ARGS="-j 12 --record"` records the figures), the own checks and the views. Release 1.2's took 4 hours 25 minutes (run rebuild-4), nearly three of them in the top's whole run with the extra DRC rules |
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

`signoff/pending` lists what release 2.0 still lacks: `make signoff` in one piece. The release
runs of release 2.0 are named in the status above with their state. Weaknesses of release 2.0's
second implementation that no check fails on are listed in
[runs/power/attempt-2.rst](runs/power/attempt-2.rst), section 5: the ECO rounds' 487 leaf delay
buffers (1.38 mW), a leaf split that puts its registers one stage late and now sets the top's
latest register, and a tile root correction measured in one run. The items below are weaknesses
of release 1.2.

- ECO 1 did not route only what it changed. Besides its six nets the router routed 254 others
  again, 82 of them clock nets, and three ways of holding the other nets failed or crashed the
  router ([runs/eco1/eco1.rst](runs/eco1/eco1.rst), section 3). The clock tree's cells and
  sinks are unchanged, the tile's insertion delay moved by up to 2 ps, and the ECO's goal of 300
  nets routed again is met.
- The resynthesized netlist of the patched RTL is not the ECO's netlist: it came out of ABC
  mapped afresh, and equivalence against it left 26 weighted-sum registers undecided. The ECO's
  netlist is release 1.1's with the two gates, held to the patched RTL by `signoff`'s rtl check.
- Flat skew across all core registers is 0.650 ns against 0.7 ns. The margin rests on clock nets
  that the top's first ECO round routes again and on the second round's clock slew splits, which
  its leaf rule does not foresee ([runs/top/edge-stripes.rst](runs/top/edge-stripes.rst)).
- The top's six surviving mutants are traced in `runs/tests/mutants.rst`, each with the reason why
  no input at the top's ports shows it. No new test kills one. The tile's four survivors of the
  top's testbench are caught by the tile's own testbench (`tb/mvpp_tile_tb.sv`), which `signoff`
  runs in the coverage and mutant checks but not at a release, where the tile counts 27 of 30.
