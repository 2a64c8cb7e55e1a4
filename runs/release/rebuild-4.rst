Release 1.2: make signoff in one piece (run rebuild-4)
======================================================

Commit 4376754 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_ARGS="-j 12 --record"`` ran in it from 17:04 to
21:30 UTC. It ended with exit 0 after 15,916 s (4 hours 25 minutes) and
with an empty ``build/signoff-failed``. Other runs shared the machine for
its first three hours.

1 Stages
--------

The table gives each stage's end, read from the build's files and logs.

=================================================  ==============
Stage                                              Ended (UTC)
=================================================  ==============
Release 1.1 tile, synthesis to GDS and views       17:38
ECO tile: tree, synthesis, netlist patch, layout   17:44
ECO and its timing views
ECO tile, whole run (beside the top's build)       17:50
Release 1.1 top, synthesis to GDS                  18:02
Top ECO rounds eco, pins and trim                  18:34
Top GDS merged again with the ECO tile             18:34
Views, their check and the layout own checks       18:46
Top whole run, extra DRC rules included            21:25
Flat timing and IR sum, with self-tests            21:30
=================================================  ==============

2 Results
---------

- Release 1.1's databases equal run rebuild-3's: tile and top (``trim``)
  DEF byte for byte.
- The ECO tile equals run eco1-tile's: DEF and ECO netlist byte for byte,
  GDS equal by strmcmp (the files differ in their time stamps).
- ``mvpp_tile_eco1``: SIGNOFF PASS, 29 checks. ``mvpp_eco1``: SIGNOFF
  PASS, 31 checks, the kit's extra DRC rules included (10,262 s).
- The figures that ``--record`` wrote to ``runs/signoff.csv`` equal those
  of runs eco1-tile and eco1-top line for line.
- Every own check and self-test passed: four-state reset check, scan shift
  of the tile and the top, floorplan and utilization of both levels,
  crossings, views and their check, flat timing (setup +0.178 ns, hold
  +0.058 ns, skew 0.650 ns slow and 0.336 ns fast, 22 of 22 link groups)
  and the IR sum (0.184%).

The release runs were made on the databases of runs eco1-tile and eco1-top
(``runs/eco1/eco1.rst``, section 6), which equal these.
