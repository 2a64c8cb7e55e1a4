# MVPP motion vector field post-processor

MVPP cleans up the motion estimator's vectors for the interpolator of a 1080p frame-rate-conversion
chip. For every 8 x 8 block of a 240 x 135 block field it chooses one of four candidate vectors by
relaxation in bands of four block rows, weighing each candidate's match cost against its distance
to the neighbours' vectors. It is a hard macro in IHP SG13G2 at 118 MHz: a top level `mvpp` with
13 SRAMs in a west column, and a scoring tile `mvpp_tile` placed four times in a row along the
south edge of an L-shaped outline.

![Routed top after its three ECO rounds (run top-52): SRAM column on the west with the clock line repeaters in red, four tiles along the south edge, the estimator's notch above them](runs/top/final-52.png)

The routed tile of run tile-52-final, its cells coloured by unit, is in
[runs/tile/final-tile.png](runs/tile/final-tile.png).

## Status

The design has been resized to the outline that 52% utilization gives: a 695.04 x 801.36 um tile
and a 2,316.48 um column, in a die of 5,166.72 x 1,622.88 um.

- **Tile:** `mvpp_tile` gives SIGNOFF PASS in a whole `signoff` run with 28 checks, and meets the
  die-area goal (run tile-52-final, commit 06beda4). The floorplan check finds it 51.92% full.
- **Top:** `mvpp` is routed through three ECO rounds (run top-52, commit 285901a). Its final
  database (variant `trim`) passes every sign-off check that was run on it. DRC was not run on
  it, so the top is not signed off and the design is not signed off at its targets.
  - A sign-off run of every check except DRC gave 29 passes and no failure on it, both goals
    included (`SIGNOFF PARTIAL mvpp: 29 passed; not run: drc, record`).
  - The previous database of the same run (variant `pins`) passed the other checks as well,
    except two clock pins and one driver over their limits, which the trim round fixed. Its DRC
    run was stopped unfinished when that database was superseded.
  - That `pins` round ran with an earlier clock leaf threshold (0.15 ns, now 0.11 ns), so a
    rebuild from the committed scripts will differ from run top-52 in a few clock leaves.
- **Own checks:** all pass on the final databases of both levels. The column is 51.57% full,
  within the 51.5% to 52.5% band that rounds to 52%.

RTL freeze is declared at commit 0066157. Every later RTL change gives its reason from a report, a
review or a failing test in its commit message.

## Targets and results

Each figure names the run and commit that produced it. Runs are listed in `runs/runs.csv`, and
the runs that decided something have a record in `runs/`. Top figures come from run top-52 at
commit 285901a (database variant `trim`) unless the row says otherwise.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Field time, fields back to back | at most 236,000 cycles (2 ms) | 218,241 cycles | bench workload, e4f4c7e |
| Latency, candidate read to capture in the neighbouring tile | at most 14 cycles | at most 12 (tile 3), asserted in every sweep | bench workload, e4f4c7e |
| Tile cells at synthesis | about 17,000 (limit 34,000) | 14,285 at EVALUATORS = 2 (10,012 at 1) | tile-evaluators-2, 00ed878 |
| Top cells at synthesis | about 12,000 (limit 24,000) | 14,855 (13,577 without buffers and ties) | top-first-synthesis, fd183c3 |
| Die area, tile | at most 557,000 um2 | 556,977 um2 (695.04 x 801.36 um) | tile-52-final, 06beda4 |
| Die area, top | at most 8,385,000 um2 | 8,384,967 um2 (5,166.72 x 1,622.88 um) | top-52, 285901a |
| Utilization | 52% (51.5% up to 52.5%) in each tile and the column, routed | tile 51.92%; column 51.57% | tile-52-final, 06beda4; top-52, 285901a |
| Setup, slow corner, 5% OCV, 250 ps | 0 ns | tile +0.117 ns; top +0.268 ns; flat +0.175 ns | tile-52-final; top-52 |
| Hold, fast corner, 50 ps | 0 ns | tile +0.042 ns; top +0.084 ns; flat +0.060 ns | tile-52-final; top-52 |
| Shift mode, 25 MHz | 0 ns | top +2.892 ns setup, +0.084 ns hold | top-52 |
| Channels between tiles | at most 15 um | 10.08 um, all three | top-52 |
| Straight tile-to-tile crossings | one layer, no jog | 1,656 of 1,656 on Metal3 with no via or jog | top-52 |
| Tile pins on east and west edges only, pairs aligned | all | 1,129 pins, 552 aligned pairs | tile-52-final |
| Clock skew, all core flops | at most 0.7 ns | 0.662 ns slow, 0.356 ns fast, flat | top-52 |
| Link hold, every link group | 0 ns at the fast corner | 22 of 22 pass, flat, least 0.092 ns | top-52 |
| Static IR drop | 1.5% a level, 3% in total | tile 0.09%; top 0.10%; both levels 0.18% | tile-52-final; top-52 |
| Scan shift, every chain | all | 12 of 12 chains shift their full length (954, 954, 952, 954; 849 and 848 a tile) | top-52 |
| LVS and routing | clean | tile clean; top clean (tiles and SRAMs as black boxes) | tile-52-final; top-52 |
| DRC | clean | tile clean; top not run on the final database | tile-52-final; top-52 |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (28 checks); top: not signed off (DRC not run) | tile-52-final; top-52 |

SRAM timing uses the kit's Liberty views at the slow and fast corners. The top is timed in sign-off
with the tile's Liberty views, and in flat timing with the tile's netlist and sign-off parasitics.
Flat timing reads the final top database with its sign-off parasitics and the tile's netlist with
its own.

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

- The top's final database has not been through DRC, so neither the top nor the design is signed
  off. Its previous database passed LVS and every other check but electrical and clock slew.
- The top's hand-off views come from the database before the last ECO round.
- The ten surviving mutants are traced in `runs/tests/mutants.rst`, each with the reason why no
  input at the top's ports shows it. No new test kills one.
- `make signoff` has not yet been run from a clean checkout as one command with these settings.
