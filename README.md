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

## Status: release 1.1

Release 1.1 is the rebuild of both levels from a clean checkout of commit 44d544d (run rebuild-3,
recorded in [runs/release/rebuild-3.rst](runs/release/rebuild-3.rst)). It differs from release
1.0 in the top's route only: the SRAM grid stripes at the SRAMs' edges are removed ahead of
detailed routing, which cut the top's base route from 83 minutes to 8, and the first ECO round
counts clock-leaf delay buffers from each leaf's earliest register, which lowered the flat skew
from 0.676 ns to 0.650 ns. The release commit carries the tag `v1.1`; every file that makes the design is the same there as
at 44d544d.

- **Tile:** `mvpp_tile` gives SIGNOFF PASS in its release run (29 checks) and in its whole
  recorded run (28 checks), with the die-area goal met. Its database is that of release 1.0.
- **Top:** `mvpp` gives SIGNOFF PASS in its release run (31 checks), with both goals met: the die
  area and the field time. Its whole run, with the kit's extra DRC rules, gives SIGNOFF PASS
  (31 checks) on the same database, built in run edge-stripes-4 and equal to rebuild-3's DEF
  byte for byte.
- **Own checks:** all pass on the release databases, each with a self-test that fails on a bad
  input: floorplan and utilization (tile 51.92%, column 51.62%), straight crossings, scan shift
  through all 12 chains, flat timing of both levels, the IR drop of both levels together, the
  four-state reset check, and the hand-off views held to each other.
- **`make signoff` in one piece:** run rebuild-2 ran `make signoff SIGNOFF_ARGS="-j 12
  --record"` from a clean checkout of release 1.0's design (commit 3f092f4) to its end with
  every step passing, in 4 hours 50 minutes, whole runs included
  ([runs/release/rebuild-2.rst](runs/release/rebuild-2.rst)). Its databases equal release 1.0's
  byte for byte, and its release runs passed at both levels. At release 1.1 the same steps were
  run one by one (see the open items).

Release 1.0 (run rebuild-1.0, tag `v1.0`) is recorded in
[runs/release/rebuild-1.0.rst](runs/release/rebuild-1.0.rst).

The design is signed off at its targets by the release bars of `signoff`. What the release does
not cover is listed under open items below.

RTL freeze is declared at commit 0066157. Every later RTL change gives its reason from a report, a
review or a failing test in its commit message.

## Targets and results

Each figure names the run and commit that produced it. Runs are listed in `runs/runs.csv`, and
the runs that decided something have a record in `runs/`. Layout figures come from run
rebuild-3, built from commit 44d544d (the top's database variant `trim`).

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Field time, fields back to back | at most 236,000 cycles (2 ms) | 218,241 cycles | rebuild-3, 44d544d |
| Latency, candidate read to capture in the neighbouring tile | at most 14 cycles | at most 12 (tile 3), asserted in every sweep | rebuild-3, 44d544d |
| Tile cells at synthesis | about 17,000 (limit 34,000) | 14,438 | rebuild-3, 44d544d |
| Top cells at synthesis | about 12,000 (limit 24,000) | 14,862 | rebuild-3, 44d544d |
| Die area, tile | at most 557,000 um2 | 556,977 um2 (695.04 x 801.36 um) | rebuild-3, 44d544d |
| Die area, top | at most 8,385,000 um2 | 8,384,967 um2 (5,166.72 x 1,622.88 um) | rebuild-3, 44d544d |
| Utilization | 52% (51.5% up to 52.5%) in each tile and the column, routed | tile 51.92%; column 51.62% | rebuild-3, 44d544d |
| Setup, slow corner, 5% OCV, 250 ps | 0 ns | tile +0.117 ns; top +0.263 ns; flat +0.175 ns | rebuild-3, 44d544d |
| Hold, fast corner, 50 ps | 0 ns | tile +0.042 ns; top +0.094 ns; flat +0.060 ns | rebuild-3, 44d544d |
| Shift mode, 25 MHz | 0 ns | top +2.862 ns setup, +0.094 ns hold | edge-stripes-4-whole, same database |
| Channels between tiles | at most 15 um | 10.08 um, all three | rebuild-3, 44d544d |
| Straight tile-to-tile crossings | one layer, no jog | 1,656 of 1,656 on Metal3 with no via or jog | rebuild-3, 44d544d |
| Tile pins on east and west edges only, pairs aligned | all | 1,129 pins, 552 aligned pairs | rebuild-3, 44d544d |
| Clock skew, all core flops | at most 0.7 ns | 0.650 ns slow, 0.336 ns fast, flat | rebuild-3, 44d544d |
| Link hold, every link group | 0 ns at the fast corner | 22 of 22 pass, flat, least 0.081 ns | rebuild-3, 44d544d |
| Static IR drop | 1.5% a level, 3% in total | tile 0.09%; top 0.10%; both levels 0.18% | rebuild-3, 44d544d |
| Scan shift, every chain | all | 12 of 12 chains shift their full length (954, 954, 952, 954; 849 and 848 a tile) | rebuild-3, 44d544d |
| Power, workload | (no limit) | tile 17.75 mW; top 137.24 mW with its four tiles | rebuild-3, 44d544d |
| LVS and routing | clean | tile clean; top clean (tiles and SRAMs as black boxes) | rebuild-3, 44d544d |
| DRC | clean | tile clean (main and extra rules); top clean (main rules in the release run; main and extra rules in the whole run, 7,656 s) | rebuild-3 and edge-stripes-4-whole, 44d544d |
| Coverage and mutants | 90% of lines and branches | tile 100% and 100%, 30 of 30 mutants with its own testbench (97.7%, 27 of 30 by the top's testbench alone, as a release counts); top 99.4% and 98.5%, 28 of 30 | rebuild-3, 44d544d |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (release, 29 checks); top: SIGNOFF PASS (release, 31 checks; whole run, 31 checks) | rebuild-3 and edge-stripes-4-whole, 44d544d |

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
| `make signoff` | Rebuilds every level from a clean checkout, runs the whole `signoff` on each (`SIGNOFF_ARGS="-j 12 --record"` records the figures), the own checks and the views; about 5 hours at release 1.0's route, two of them in the top's extra DRC rules |
| `make release` | `signoff run --release` on both levels, after a recorded run |

The build folder `build/` is a link to a folder outside the checkout and is never committed.

## Documents

- `doc/specification.rst`: function, architecture, clocks, floorplan and budgets.
- `doc/interface.rst`: ports, stream formats, registers and reset behaviour.
- `doc/integration.rst`: hand-off views and integration notes.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: run table and run records.

## Open items

Open items stand in `signoff/pending`, a row each, with their figures.

- `make signoff` has not run in one piece at release 1.1. Run rebuild-3 ran its steps one by one
  and the release bars, and the top's whole run was made on the database of run edge-stripes-4,
  whose DEF equals rebuild-3's byte for byte. Run rebuild-2 ran the command in one piece at
  release 1.0's design.
- Flat skew across all core registers is 0.650 ns against 0.7 ns. The margin rests on clock nets
  that the first ECO round routes again and on the second round's clock slew splits, which its
  leaf rule does not foresee ([runs/top/edge-stripes.rst](runs/top/edge-stripes.rst)).
- Hold margins fell a little with the leaf rule: top +0.094 ns (from +0.100 ns), least link hold
  0.081 ns (from 0.086 ns).
- The top's six surviving mutants are traced in `runs/tests/mutants.rst`, each with the reason why
  no input at the top's ports shows it. No new test kills one. The tile's four survivors of the
  top's testbench are caught by the tile's own testbench (`tb/mvpp_tile_tb.sv`), which `signoff`
  runs in the coverage and mutant checks but not at a release.
