Release 2.0: make signoff in one piece (run rebuild-5)
======================================================

Commit d851209 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran in it from 09:02 to
13:14 UTC on 24 December 2026. It ended with exit 0 after 15,168 s (4 hours
13 minutes) and with an empty ``build/signoff-failed``. Two other sign-off
runs shared the machine for most of that time (runs power-top-e-release and
power-base-top-whole). The design, flow and constraint files of d851209 are
those of commit 33a32d2.

1 Stages
--------

The table gives each stage's end, read from the build's files and logs.

=================================================  ==============
Stage                                              Ended (UTC)
=================================================  ==============
Tile, synthesis to GDS and timing views            09:27
Tile, whole run (beside the top's build)           09:34
Top, synthesis to the routed base database         09:53
Top ECO rounds eco, pins and trim                  10:11, 10:23,
                                                   10:32
Views, their check and the layout own checks       10:47
Top whole run, the kit's extra DRC rules included  13:13
Flat timing and IR sum, with self-tests            13:14
=================================================  ==============

2 Results
---------

- The tile's and the top's databases equal those of runs power-tile-e and
  power-top-e: the tile's DEF, synthesized netlist and final netlist, and
  the top's DEF and netlist of each variant (base, eco, pins, trim), byte
  for byte.
- ``mvpp_tile``: SIGNOFF PASS, 28 checks, power 16.171 mW, setup
  +0.006277 ns, hold +0.0298 ns. ``mvpp``: SIGNOFF PASS, 30 checks, both
  power goals and the levels check included, DRC with the kit's extra rules
  (9,524 s), power 122.997 mW.
- ``--record`` left ``runs/signoff.csv`` unchanged: the figures it wrote
  equal those of runs power-tile-e and power-top-e line for line.
- Every own check and self-test passed: views and their check (VIEWS CHECK
  PASS at both levels), the four-state reset check, scan shift of the tile
  (849 and 848) and of the top (12 of 12 chains), floorplan and utilization
  of both levels (tile 52.07%, 552 pin pairs; column 51.72%, channels
  10.08 um), crossings, flat timing (setup +0.032 ns, hold +0.077 ns, skew
  0.677 ns slow and 0.432 ns fast, 22 of 22 link groups) and the IR sum
  (0.198%).

The release runs were made on the databases of runs power-tile-e and
power-top-e (``runs/power/attempt-2.rst``, section 4), which equal these:
SIGNOFF PASS with 29 checks for the tile and 31 for the top.

3 Release 1.2 with today's files
--------------------------------

In the clean checkout of commit 95581ff that rebuilt release 1.2 for the
power breakdown (``runs/power/breakdown.rst``), ``signoff run
signoff/mvpp_eco1.toml -j 4`` ran the top's whole sign-off on the rebuilt
databases beside run rebuild-5 (run power-base-top-whole). It gave SIGNOFF
PASS with 32 checks in 10,628 s, the kit's extra DRC rules included
(10,621 s), and its record check passed: setup +0.263 ns, hold +0.095 ns,
137.24 mW, as in run eco1-top. The tile's whole run there had passed
before (run power-base-tile, 30 checks). Release 1.2 therefore still signs
off from a clean checkout of 95581ff with the locked files as they stand.
