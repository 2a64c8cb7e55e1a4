make signoff in one piece from a clean checkout (run rebuild-2)
==============================================================

Commit 3f092f4 was cloned into an empty folder with an empty build folder
and rebuilt as one command::

  make signoff SIGNOFF_ARGS="-j 12 --record"

Its design files are those of release 1.0 (commit a3c1694). The command
differs from run rebuild-1.0 in its order only: the tile's whole run goes on
beside the top's build, and the views and the layout own checks beside the
top's whole run. It ran from 07:09 to 11:59 UTC, 4 hours 49.5 minutes
(905.7 CPU minutes), and ended with exit 0: every whole run, own check and
view step passed.

1 Stages
--------

The table gives the stages as they ended.

=============================================  ==============  =========
Stage                                          Ended (UTC)     Minutes
=============================================  ==============  =========
Tile, synthesis to GDS and timing views        07:49           39.9
Tile, whole run (beside the top)               07:55           5.7
Top, synthesis to global route                 07:59           9.5
Top, detailed route (two passes)               09:16           76.8
Top, GDS                                       09:17           1.8
ECO rounds eco, pins and trim                  09:47           29.5
Views, their check and the layout own checks   10:00           about 13
Top, whole run (beside the views)              11:56           129.2
Flat timing and IR sum, with self-tests        11:59           2.9
=============================================  ==============  =========

The top's whole run spent most of its time in the kit's extra DRC rules
(``drc``, 7,753 s), of which the latch-up deck runs on one thread.

2 Verdicts
----------

- Tile, whole recorded run: SIGNOFF PASS, 28 checks.
- Top, whole recorded run: SIGNOFF PASS, 30 checks (``record`` not
  applicable, since the run wrote it). DRC passed with the main and the
  extra rules, LVS with the tiles and SRAMs as black boxes.
- Own checks: all passed with their self-tests. Flat timing read this
  run's sign-off extraction (skew 0.676 ns slow, 0.356 ns fast, 22 of 22
  link groups), and the IR sum this run's reports (0.184%).
- Views: both levels written, held to each other, and the nine faults of
  the self-test failed.

The databases equal those of run rebuild-1.0 byte for byte: the DEF files
of the tile, of the top's base and of its trim variant, and the top's
netlist, have the same MD5 in both builds. Every figure of the two whole
runs equals that of rebuild-1.0, so the kit's extra DRC rules have now
passed on the database of release 1.0.

3 Release
---------

``make release`` ran after the command in the same checkout, from 11:59 to
12:14 UTC (15.5 minutes). As committed at 3f092f4 it ran both levels side
by side, which makes the top's release read an emptied tile report (see run
rebuild-3), so this checkout was given the Makefile of commit 58c2e3a,
which runs the tile first. Both levels passed::

  SIGNOFF PASS mvpp_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS mvpp: 31 passed; not applicable: frozen, rebuilt, faults
