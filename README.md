# MVPP motion vector field post-processor

MVPP cleans up the motion estimator's vectors for the interpolator of a 1080p frame-rate-conversion
chip. For every 8 x 8 block of a 240 x 135 block field it chooses one of four candidate vectors by
relaxation in bands of four block rows, weighing each candidate's match cost against its distance
to the neighbours' vectors. It is a hard macro in IHP SG13G2 at 118 MHz: a top level `mvpp` with
13 SRAMs in a west column, and a scoring tile `mvpp_tile` placed four times in a row along the
south edge of an L-shaped outline.

![Routed top after the electrical ECO round: SRAM column on the west with the clock line repeaters in red, four tiles along the south edge, the estimator's notch above them](runs/top/final-pins.png)

## Status

Both levels give SIGNOFF PASS in a whole `signoff` run. The tile `mvpp_tile` passes 28 checks
on the tile database of run tile-corner-rc. The top `mvpp` passes 30 checks, DRC and LVS
included, on the routed database of run top-pins (commit e807a29), which is the base route
followed by two ECO rounds. The design still misses one target that the project's own checks
hold: the column is 52.8% full against 52%. It is therefore not signed off at its targets, and
the miss stands in `signoff/pending` with its figure.

RTL freeze is declared at commit 0066157. Every later RTL change gives its reason from a report, a
review or a failing test in its commit message.

## Targets and results

Each figure names the run and commit that produced it. Runs are listed in `runs/runs.csv`, and
the runs that decided something have a record in `runs/`.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Field time, fields back to back | at most 236,000 cycles (2 ms) | 218,241 cycles | bench workload, e4f4c7e |
| Latency, candidate read to capture in the neighbouring tile | at most 14 cycles | at most 12 (tile 3), asserted in every sweep | bench workload, e4f4c7e |
| Tile cells at synthesis | about 17,000 (limit 34,000) | 14,285 at EVALUATORS = 2 (10,012 at 1) | tile-evaluators-2, 00ed878 |
| Top cells at synthesis | about 12,000 (limit 24,000) | 14,855 (13,577 without buffers and ties) | top-first-synthesis, fd183c3 |
| Setup, slow corner, 5% OCV, 250 ps | 0 ns | tile +0.115 ns; top +0.173 ns at sign-off; flat +0.173 ns | tile-corner-rc, 09585fc; top-pins, e807a29 |
| Hold, fast corner, 50 ps | 0 ns | tile +0.010 ns; top +0.101 ns at sign-off; flat +0.070 ns | tile-corner-rc, 09585fc; top-pins, e807a29 |
| Shift mode, 25 MHz | 0 ns | passes in the top's sign-off (slack check, both corners) | top-pins, e807a29 |
| Utilization | tiles 52%, top region 52% | tile 49.7%; column 52.8% routed (50.9% placed), not met | tile-corner-rc, 09585fc; top-pins, e807a29 |
| Channels between tiles | at most 15 um | 10.08 um, all three | top-pins, e807a29 |
| Straight tile-to-tile crossings | one layer, no jog | 1,656 of 1,656 on Metal3 with no via or jog | top-pins, e807a29 |
| Tile pins on east and west edges only, pairs aligned | all | 1,129 pins, 552 aligned pairs | floorplan check in CI |
| Clock skew, all core flops | at most 0.7 ns | 0.649 ns slow, 0.361 ns fast, flat | top-pins, e807a29 |
| Link hold, every link group | 0 ns at the fast corner | 22 of 22 pass, flat | top-pins, e807a29 |
| Static IR drop | 1.5% a level (3% total) | tile 0.10%, top 0.09% | tile-corner-rc, 09585fc; top-pins, e807a29 |
| Scan shift, every chain | all | 12 of 12 chains shift their full length (954, 954, 952, 954; 849 and 848 a tile) | top-pins, e807a29 |
| LVS and routing | clean | tile clean; top clean (tiles and SRAMs as black boxes) | tile-corner-rc; top-pins, e807a29 |
| DRC | clean | tile clean; top clean in every deck (tiles and SRAMs as black boxes) | tile-corner-rc; top-pins, e807a29 |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (28 checks); top: SIGNOFF PASS (30 checks) | mvpp_tile at e807a29; top-pins, e807a29 |

SRAM timing uses the kit's Liberty views at the slow and fast corners. The top is timed in sign-off
with the tile's Liberty views, and in flat timing with the tile's netlist and sign-off parasitics.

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
| `make top-pins-parasitics top-pins` | Sign-off extraction of the ECO database and the electrical ECO round on it (variant `pins`, the top's final database and GDS) |
| `make scan-shift-top`, `make flat-timing`, `make top-crossings`, `make top-check-floorplan`, `make tile-check-floorplan` | The project's own checks, each with a `-selftest` target that shows it failing on a bad input |
| `make signoff` | Rebuilds every level from a clean checkout and runs the whole `signoff` on each |

The build folder `build/` is a link to a folder outside the checkout and is never committed.

## Documents

- `doc/specification.rst`: function, architecture, clocks, floorplan and budgets.
- `doc/interface.rst`: ports, stream formats, registers and reset behaviour.
- `doc/integration.rst`: hand-off views and integration notes.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: run table and run records.

## Open items

Open items stand in `signoff/pending`, a row each, with their figures.
