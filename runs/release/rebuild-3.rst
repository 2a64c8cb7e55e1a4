Release 1.1: rebuild of the changed route from a clean checkout (run rebuild-3)
===============================================================================

Release 1.1 differs from release 1.0 in the top's route only. The SRAM grid
stripes that cross an SRAM's north or south edge are removed just before
detailed routing, and the first ECO round counts each clock leaf's delay
buffers up from the leaf's earliest register (``flow/top/route_layers.tcl``,
``flow/top/edge_stripes.tcl``, ``flow/top/eco.tcl``; runs edge-stripes-3 and
-4 in ``runs/top/edge-stripes.rst``). The RTL, the constraints and the tile
are unchanged. The tile's own testbench (``tb/mvpp_tile_tb.sv``) is new and
counts in the tile's coverage and mutant checks.

Commit 44d544d was cloned into an empty folder with an empty build folder
and rebuilt with the steps of ``make signoff``. The top's whole run, which
includes the kit's extra DRC rules (about two hours on one thread), was
made on the same database in run edge-stripes-4-whole, as described below.

1 Stages
--------

The table gives the stages and their durations at six flow threads.

=============================================  ==============  =========
Stage                                          Ended (UTC)     Minutes
=============================================  ==============  =========
Tile, synthesis to GDS and timing views        10:38           36.2
Top, synthesis to GDS (base route)             10:55           16.1
ECO round eco, with its extraction             11:07           11.9
ECO round pins, with its extraction            11:13           6.9
ECO round trim, with its extraction            11:18           4.7
Tile, whole run (``--record``, beside the top) 11:18           --
Top, recorded run without DRC                  11:27           8.9
Views, their check and the layout own checks   11:28           9.8
Flat timing and IR sum, with self-tests        11:31           2.7
Release, both levels side by side (see 2)      11:43           12.8
Release, top, again                            11:59           12.7
=============================================  ==============  =========

The top took 40 minutes from synthesis to its final GDS, against 156 in run
rebuild-1.0. Its base detailed route ended clean in 7.9 minutes, against 83
minutes and six shorts::

  [INFO FLW-0084] 5 SRAM grid stripes over SRAM edges removed
  [INFO FLW-0092] 338 delay buffers ahead of 268 of 728 leaves, 0 held back by the latest register

2 Sign-off
----------

- Tile, whole recorded run: SIGNOFF PASS, 28 checks. Lines and branches
  100% and 100%, and 30 of 30 and 20 of 20 mutants with the tile's own
  testbench (97.7%, 27 of 30 and 19 of 20 by the top's testbench alone,
  which is what a release counts).
- Tile, release: SIGNOFF PASS, 29 checks.
- Top, recorded run with every check but DRC: SIGNOFF PARTIAL, 29 passed,
  none failed.
- Top, release: SIGNOFF PASS, 31 checks (main DRC rules and LVS clean).
- Top, whole run: SIGNOFF PASS, 31 checks, DRC with the kit's extra rules
  in 7,656 s (run edge-stripes-4-whole, 2 h 8 min at ``-j 4``).

The whole run ended as follows::

  PASS  drc          3 of 3 items passed, 7656 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS mvpp: 31 passed; not applicable: frozen, rebuilt, faults

The first release of the top ran beside the tile's and failed ``levels``
and ``record``: the tile's run had emptied the tile's report, so the top
found no judged tile GDS and counted no tile power (66.25 mW against
137.24 mW). The top's release was run again after the tile's and passed.
``make release`` now runs the tile first.

Run edge-stripes-4-whole judged the trim database of run edge-stripes-4,
which began from the global route of run rebuild-1.0. The DEF files of the
two builds are the same byte for byte, at the base and the trim variant,
as are both with rebuild-1.0 up to global routing (MD5 of ``6_final.def``
of the trim variant 0e0b6d9feb in both). That run had the tile's report of
rebuild-1.0 beside it, whose tile DEF is also the same.

3 Figures
---------

The table compares the release figures with those of release 1.0.

=============================  ==================  ==================
Figure, mvpp                   rebuild-1.0         rebuild-3
=============================  ==================  ==================
Setup, slow, func              +0.264 ns           +0.263 ns
Hold, fast, func               +0.100 ns           +0.094 ns
Cell area, routed              406,574 um2         408,013 um2
Power, workload                136.85 mW           137.24 mW
Static IR drop                 0.097%              0.097%
Wire length                    2,445,309 um        2,443,909 um
Column utilization (own)       51.58%              51.62%
Flat skew, slow and fast       0.676, 0.356 ns     0.650, 0.336 ns
Flat setup, slow               +0.175 ns           +0.175 ns
Flat hold, fast                +0.060 ns           +0.060 ns
Least link hold (22 of 22)     0.086 ns            0.081 ns
IR drop, both levels           0.184%              0.184%
Top's base route, time         83 min, 6 shorts    7.9 min, clean
=============================  ==================  ==================

The tile's figures are those of release 1.0 to the last digit (setup
+0.117 ns, hold +0.042 ns, 51.92%, 17.75 mW, IR 0.087%). Every own check
passed with its self-test: the floorplan checks, 1,656 of 1,656 straight
crossings on Metal3, all 12 chains shifting (954, 954, 952, 954; 849 and
848 a tile), the four-state reset check, flat timing, the IR sum, and the
views of both levels held to each other with nine faults failing.

4 Not covered
-------------

- The whole top run was made on run edge-stripes-4's database rather than
  in this checkout, and the two were compared by their DEF files.
- The skew margin of 50 ps rests on clock nets that the first ECO round
  routes again, which its leaf rule does not foresee
  (``runs/top/edge-stripes.rst``).
