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

## Status: release 1.2 (ECO 1)

Release 1.2 is ECO 1 on release 1.1's routed databases. A tile no longer takes an exchange
vector while it is in reset: both exchange valid bits are gated with the tile's reset, which
release 1.1 left out of the edge buffers' write enables (MVPP interface notes, section 7.5). The
change is made as a late change on a signed-off block is made. make rebuilds release 1.1's
databases from its unchanged design files, the RTL and testbench changes are patches in
`eco/eco1/` applied to a copy of the tree, and `flow/eco1/tile_eco.tcl` adds two
sg13g2_and2_1 cells in sites that fill cells held on the routed tile, moving or resizing no
existing cell. The top's database is release 1.1's, unchanged, and is signed off again with the
ECO tile's views and GDS. The ECO and its figures are recorded in
[runs/eco1/eco1.rst](runs/eco1/eco1.rst).

- **Tile:** `mvpp_tile_eco1` gives SIGNOFF PASS in its whole run (29 checks, run eco1-tile) and
  in its release run (30 checks, with the die-area goal met). Its [frozen] check passes: ports, pins, outline, clock tree, placement and
  Metal5 and above unchanged from release 1.1. The ECO added 2 cells, moved and resized none,
  and the router routed 260 nets again (254 besides the six that the ECO touches).
- **Top:** `mvpp_eco1` gives SIGNOFF PASS in its whole run (31 checks, the kit's extra DRC
  rules included, run eco1-top) and in its release run (32 checks), with both goals met: the die area and the
  field time. Its [frozen] check passes with no change to release 1.1's
  database (0 cells added or removed, 0 nets routed again).
- **Test of the change:** the tile testbench case `reset_exchange` fails on release 1.1's RTL
  (`make eco1-case-selftest`, west buffer row 0 taken in reset) and passes on the ECO's.
- **Own checks:** all pass on the ECO databases and the patched RTL, each with a self-test
  that fails on a bad input: floorplan and utilization (tile 51.92%, column 51.62%), straight
  crossings, scan shift through all 12 chains with the chains of release 1.1, flat timing of both
  levels (skew 0.650 ns slow, 0.336 ns fast; 22 of 22 link groups), the IR drop of both levels
  together (0.184%), the four-state reset check, and the hand-off views held to each other.
- **`make signoff` in one piece:** run rebuild-4 ran `make signoff SIGNOFF_ARGS="-j 12 --record"`
  in a clean clone of commit 4376754 to its end with exit 0 in 4 hours 25 minutes, every step
  passing ([runs/release/rebuild-4.rst](runs/release/rebuild-4.rst)). Its release 1.1 databases
  equal rebuild-3's byte for byte, its ECO tile equals eco1-tile's, both levels gave SIGNOFF PASS
  (29 and 31 checks, extra DRC rules included), and its recorded figures equal eco1-tile's and
  eco1-top's.

The releases are named by their commits. Release 1.2 is the commit that carries this README.
Its design files equal those of commit 4376754 apart from comments in the ECO configurations. Release 1.1 was built from the design files of commit 44d544d (run rebuild-3,
[runs/release/rebuild-3.rst](runs/release/rebuild-3.rst)) and recorded at commit 5acd5a3;
`make signoff-1.1` and `make release-1.1` still run its sign-off. Release 1.0 was built from
commit a3c1694 (run rebuild-1.0, [runs/release/rebuild-1.0.rst](runs/release/rebuild-1.0.rst))
and recorded at commit fb8e525.

The design is signed off at its targets by the release bars of `signoff`. What the release does
not cover is listed under open items below.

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

SRAM timing uses the kit's Liberty views at the slow and fast corners. The top is timed in sign-off
with the tile's Liberty views, each written in a session that holds its corner alone. Flat timing
reads the final top database and the tile's netlist, each with its sign-off parasitics.

## Using the repository

The tools are those installed on the build machine: OpenROAD-flow-scripts with OpenROAD and Yosys
(read_slang), Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command,
which is the project's sign-off.

| Command | What it does |
|---|---|
| `make test` | Model unit tests, generated-case check, the EVALUATORS = 1 bench, `signoff run --only lock,design,bench` on both levels, the four-state reset check with its self-test, and the mutant and coverage runs, each for release 1.1's RTL and for ECO 1's patched copy, and the ECO's test case on release 1.1's RTL (the test command) |
| `make mutants` | Mutant and coverage runs of `signoff` on both levels |
| `make tile-place`, `make top-place` | Implementation of each level up to placement (`tile-final` reaches GDS; `top-cts`, `top-route`, `top-finish` follow) |
| `make top-eco-parasitics top-eco` | Sign-off extraction of the routed top and the full ECO round on it (variant `eco`) |
| `make top-pins-parasitics top-pins` | Sign-off extraction of the ECO database and the electrical ECO round on it (variant `pins`) |
| `make top-trim-parasitics top-trim` | The electrical round again on the `pins` database (variant `trim`, the top's final database and GDS) |
| `make eco1-tile-build`, `make eco1-top-gds` | ECO 1: the patched tree, its synthesis, the netlist patch, the layout ECO on release 1.1's routed tile and its timing views; the top's GDS merged again with the ECO tile |
| `make views`, `make views-check` | Hand-off views of release 1.2's levels in `build/views`, and the check that holds them to each other (with `views-check-selftest`); `make views-1.1 views-check-1.1` gives release 1.1's in `build/views-1.1` |
| `make scan-shift-top`, `make flat-timing`, `make top-crossings`, `make top-check-floorplan`, `make tile-check-floorplan`, `make ir-sum` | The project's own checks, each with a self-test target (`-selftest`, and `tile-util-selftest`, `top-util-selftest` for the utilization band) that shows it failing on a bad input |
| `make signoff` | Rebuilds release 1.1's databases from a clean checkout, applies ECO 1, and runs the whole `signoff` on both ECO configurations (`SIGNOFF_ARGS="-j 12 --record"` records the figures), the own checks and the views; 4 hours 25 minutes in run rebuild-4, nearly three of them in the top's whole run with the extra DRC rules |
| `make release` | `signoff run --release` on both levels of release 1.2, after a recorded run (`make release-1.1` for release 1.1) |

The build folder `build/` is a link to a folder outside the checkout and is never committed.

## Documents

- `doc/specification.rst`: function, architecture, clocks, floorplan and budgets.
- `doc/interface.rst`: ports, stream formats, registers and reset behaviour.
- `doc/integration.rst`: hand-off views and integration notes.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: run table and run records.

## Open items

`signoff/pending` is empty. The items below are weaknesses that no check fails on.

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
