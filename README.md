# MVPP motion vector field post-processor

MVPP cleans up the motion estimator's vectors for the interpolator of a 1080p frame-rate-conversion
chip. For every 8 x 8 block of a 240 x 135 block field it chooses one of four candidate vectors by
relaxation in bands of four block rows, weighing each candidate's match cost against its distance
to the neighbours' vectors. It is a hard macro in IHP SG13G2 at 118 MHz: a top level `mvpp` with
13 SRAMs in a west column, and a scoring tile `mvpp_tile` placed four times in a row along the
south edge of an L-shaped outline.

![Routed top of release 1.0 (run rebuild-1.0): SRAM column on the west with the clock line repeaters in red, four tiles along the south edge, the estimator's notch above them](runs/release/top-1.0.png)

The routed tile, its cells coloured by unit, is in [runs/tile/final-tile.png](runs/tile/final-tile.png)
(run tile-52-final, whose database the release rebuild repeated).

## Status: release 1.0

Release 1.0 is the rebuild of both levels from a clean checkout of commit a3c1694 (run
rebuild-1.0, recorded in [runs/release/rebuild-1.0.rst](runs/release/rebuild-1.0.rst)). Every
file that makes the design is the same at the release commit, which carries the tag `v1.0`.

- **Tile:** `mvpp_tile` gives SIGNOFF PASS in its release run (`signoff run --release`, 29 checks)
  and in a whole recorded run (28 checks), with the die-area goal met.
- **Top:** `mvpp` gives SIGNOFF PASS in its release run (31 checks), with both goals met: the die
  area and the field time. DRC and LVS pass, with the tiles and the SRAMs as black boxes.
- **Own checks:** all pass on the release databases, each with a self-test that fails on a bad
  input: floorplan and utilization (tile 51.92%, column 51.58%), straight crossings, scan shift
  through all 12 chains, flat timing of both levels, the IR drop of both levels together, the
  four-state reset check, and the hand-off views held to each other. Flat timing, the IR sum and
  the top's floorplan self-test failed inside the rebuild command, the first two for want of the
  top's sign-off run, which the command could not start, and passed when run after it (see the
  record).

The design is signed off at its targets by the release bars of `signoff`. What the release does
not cover is listed under open items below.

RTL freeze is declared at commit 0066157. Every later RTL change gives its reason from a report, a
review or a failing test in its commit message.

## Targets and results

Each figure names the run and commit that produced it. Runs are listed in `runs/runs.csv`, and
the runs that decided something have a record in `runs/`. Layout figures come from run
rebuild-1.0, built from commit a3c1694 (the top's database variant `trim`).

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Field time, fields back to back | at most 236,000 cycles (2 ms) | 218,241 cycles | rebuild-1.0, a3c1694 |
| Latency, candidate read to capture in the neighbouring tile | at most 14 cycles | at most 12 (tile 3), asserted in every sweep | rebuild-1.0, a3c1694 |
| Tile cells at synthesis | about 17,000 (limit 34,000) | 14,438 | rebuild-1.0, a3c1694 |
| Top cells at synthesis | about 12,000 (limit 24,000) | 14,862 | rebuild-1.0, a3c1694 |
| Die area, tile | at most 557,000 um2 | 556,977 um2 (695.04 x 801.36 um) | rebuild-1.0, a3c1694 |
| Die area, top | at most 8,385,000 um2 | 8,384,967 um2 (5,166.72 x 1,622.88 um) | rebuild-1.0, a3c1694 |
| Utilization | 52% (51.5% up to 52.5%) in each tile and the column, routed | tile 51.92%; column 51.58% | rebuild-1.0, a3c1694 |
| Setup, slow corner, 5% OCV, 250 ps | 0 ns | tile +0.117 ns; top +0.264 ns; flat +0.175 ns | rebuild-1.0, a3c1694 |
| Hold, fast corner, 50 ps | 0 ns | tile +0.042 ns; top +0.100 ns; flat +0.060 ns | rebuild-1.0, a3c1694 |
| Shift mode, 25 MHz | 0 ns | top +2.892 ns setup, +0.100 ns hold | rebuild-1.0, a3c1694 |
| Channels between tiles | at most 15 um | 10.08 um, all three | rebuild-1.0, a3c1694 |
| Straight tile-to-tile crossings | one layer, no jog | 1,656 of 1,656 on Metal3 with no via or jog | rebuild-1.0, a3c1694 |
| Tile pins on east and west edges only, pairs aligned | all | 1,129 pins, 552 aligned pairs | rebuild-1.0, a3c1694 |
| Clock skew, all core flops | at most 0.7 ns | 0.676 ns slow, 0.356 ns fast, flat | rebuild-1.0, a3c1694 |
| Link hold, every link group | 0 ns at the fast corner | 22 of 22 pass, flat, least 0.086 ns | rebuild-1.0, a3c1694 |
| Static IR drop | 1.5% a level, 3% in total | tile 0.09%; top 0.10%; both levels 0.18% | rebuild-1.0, a3c1694 |
| Scan shift, every chain | all | 12 of 12 chains shift their full length (954, 954, 952, 954; 849 and 848 a tile) | rebuild-1.0, a3c1694 |
| Power, workload | (no limit) | tile 17.75 mW; top 136.85 mW with its four tiles | rebuild-1.0, a3c1694 |
| LVS and routing | clean | tile clean; top clean (tiles and SRAMs as black boxes) | rebuild-1.0, a3c1694 |
| DRC | clean | tile clean (main and extra rules); top clean (main rules, as a release runs them) | rebuild-1.0, a3c1694 |
| Coverage and mutants | 90% of lines and branches | tile 100% and 97.7%, 27 of 30 mutants; top 99.4% and 98.5%, 28 of 30 | rebuild-1.0, a3c1694 |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (release, 29 checks); top: SIGNOFF PASS (release, 31 checks) | rebuild-1.0, a3c1694 |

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
| `make signoff` | Rebuilds every level from a clean checkout, runs the whole `signoff` on each (`SIGNOFF_ARGS="-j 12 --record"` records the figures), then the own checks and the views |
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

- The kit's extra DRC rules have not been run on the top's release database. A release of over
  10,000 cells leaves them out, as `signoff` defines it. The final database of run top-52, which
  differs from it in a few clock leaves, passed them (run top-52-drc-extra, 3 hours 5 minutes,
  the latch-up deck on one thread).
- `make signoff` has not run to its end in one piece with every step passing. In run rebuild-1.0
  it rebuilt both levels, the ECO rounds, the own checks and the views in 176 minutes, but its
  sign-off runs were refused (`--release` with `--record`) and were made after it. The target
  now runs the whole runs, and `make release` the release bars.
- The top's base route spends most of its 83 minutes on six Metal5 shorts where an SRAM's grid
  stripe passes a mirrored SRAM's pin edge; the first ECO round removes those stripes. Two
  attempts to remove them at the PDN step ([runs/top/edge-stripes.rst](runs/top/edge-stripes.rst))
  moved the shorts to another SRAM's edge, or changed the placement so that repair after global
  routing stalled; neither is committed.
- Flat skew across all core registers is 0.676 ns against 0.7 ns. The flow's own extraction of
  the same database reads 0.722 ns, so the margin rests on sign-off's extraction.
- The top's six surviving mutants are traced in `runs/tests/mutants.rst`, each with the reason why
  no input at the top's ports shows it. No new test kills one. The tile's four survivors of the
  top's testbench are caught by the tile's own testbench (`tb/mvpp_tile_tb.sv`), which `signoff`
  runs in the coverage and mutant checks but not at a release.
