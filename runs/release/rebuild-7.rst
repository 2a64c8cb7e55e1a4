Release 2.2: antenna diodes behind every input (run rebuild-7)
==============================================================

Release 2.2 protects every gate that a wire outside its own level can
charge. The RTL is release 2.1's, and both levels are implemented again.

1 Cause
-------

The level's own antenna check (``check_antennas`` in the flow and in
sign-off) passed release 2.1 at both levels. It sees neither the gates
inside a tile or an SRAM, since the tile's abstract carries no antenna data,
nor the tile's wiring. The kit's antenna deck sees both in the GDS, but
counts a diode or a driver for every layer of its net, even one that the
net reaches only through a higher metal. Read so that a diode or driver
counts for a layer only when the net up to that layer joins it, release
2.1's top GDS has 27 nets over the limit of 200, the worst being

::

  u_tile2/east_scan_in[3] (net link_scan_out[19]): 839 on Metal3, against 200
  u_tile3/west_scan_in[0] (net link_scan_in[16]): 619 on Metal3, against 200

These are figures of release 2.1's GDS; that GDS was not rebuilt on this
machine to repeat them. A scan link crosses each tile west of its own as a
feedthrough on Metal3 and ends on a port buffer's gate inside a later tile.
The top gave a diode only to a tile pin on a net that it drives itself,
because a tile-to-tile net has no row beside its pins, and the tile gave its
inputs none.

2 Fix
-----

``flow/common/diodes.tcl`` names the pins that need a diode at either
level and places one over each, for the legaliser to move to the nearest
free site:

- every gate on the net of an input port, at both levels, since either
  level is a hard block of the level above;
- every SRAM input and every tile input on a net that the top drives;
- every top gate on a net that a tile drives.

A cell output that drives the net from within the reach does a diode's
work, so the SRAM inputs held by the floorplan's grouped tie cells take no
extra cell when the tie lies within 25 um (1,290 of the 2,398 tied inputs). The
diodes are placed with the cells after global placement, so that
legalisation makes room for them, and topped up after the clock tree (clock
nets, which TritonCTS's latency balancer cannot walk with a diode on them),
after the tile's repair at global routing, and in every ECO round of the
top. A do-not-touch clock line takes its diode with the flag held off.

Two further changes came out of the first builds of these files:

- The top's global route left 20 to 25 Metal5 edges over the SRAMs one to
  three tracks over after its 60 rounds, and then dropped clock NDRs. With
  a Metal5 adjustment of 0.05 in place of 0.15, its clock tree database
  routed without overflow in 22 rounds, and the run's own global route in
  about the same.
- The tile missed setup in sign-off, first by 0.104 ns on an input path
  into an edge buffer's clock gate, then, with setup repaired once more to
  a 0.15 ns margin after global routing, by 0.023 ns on an evaluator sum
  path. The tile now has a sizing ECO on sign-off's extraction of its
  routed database (``make tile-eco``): 2 cells resized, 9 nets routed
  again, setup -0.023 to +0.035 ns on that extraction.

Two own checks are new, and ``make signoff`` runs both:

- ``make diode-check``: every such pin of both final databases has a
  diode or driver within 110 um. Its self-test removes five pins' diodes at
  each level and must fail on them.
- ``make antenna-strict``: the kit's deck, edited at run time into the
  reading above, on each level's final GDS; ratios of 200 to 220 pass as
  tolerated. Its self-test: an inverter on a 400 um Metal2 wire fails at
  331, passes with a diode joined on Metal2, and fails with the diode
  joined only over Metal3, which the kit's own deck passes.

3 The run
---------

``make signoff SIGNOFF_ARGS="-j 8 --record"`` was started at 05:47 UTC on
26 December 2026 in the working checkout of commit 21aba88, with ``build/``
empty but for the tile's flow, which the same files had just built. The
tile's first whole run failed setup by 0.023 ns. The tile ECO (commit
64a4aa7) was then written and run by its own targets while the top was
being built, the tile's views were written again from its result before
the top's ECO rounds, and the tile's whole run was repeated with
``--record``. The rest of the run went on as ``make signoff`` orders it.

=================================================  ==============
Stage                                              Ended (UTC)
=================================================  ==============
Tile views before the ECO, top build started       05:50
Tile, first whole run (setup -0.023 ns)            05:57
Tile ECO, views written again                      06:08
Tile, second whole run                             06:16
Top, base route                                    06:17
Top ECO rounds eco, pins and trim                  06:45, 07:01,
                                                   07:13
Views, their check and the layout own checks       07:50
Top whole run, the kit's extra DRC rules included  not finished by 09:30
Flat timing, IR sum and scan enable timing         run by hand, 07:40
=================================================  ==============

The top's base route was built against the tile's views from before the
ECO. They differ from the final views by up to 0.076 ns, on the slow
clock-to-output arc of ``east_lane[181]``, and by less than 0.032 ns at the
fast corner. The top's ECO rounds, its whole run, its views and flat
timing read the final views.

4 Results
---------

The strict antenna reading on the final GDS of each level, SRAMs and tiles
included:

=====  =============  ===============  ===============  ========
Level  Nets over 220  Nets 200 to 220  Highest ratio    Run time
=====  =============  ===============  ===============  ========
Tile   0              1                202.89, Metal3   207 s
Top    0              1, the tile's    202.89, Metal3   1,108 s
=====  =============  ===============  ===============  ========

- ``mvpp_tile``: SIGNOFF PASS on its second whole run, 28 checks, power
  16.284 mW (goal 16.3), setup +0.042 ns, hold +0.033 ns. Its first run,
  before the ECO, gave SIGNOFF FAIL on setup alone (-0.023 ns), and the
  build before the setup margin -0.104 ns.
- ``mvpp``: its whole run fails ``electrical``: ``u_vector2/u_macro/A_DOUT[7]``
  drives 66.72 fF against 64 fF in both modes, on its net to a register
  475 um away. Setup +0.105 ns, hold +0.023 ns, shift +2.856 ns and
  +0.023 ns (the run's timing reports), power 123.49 mW (58.35 mW of the
  top's own cells and SRAMs in the power check's instance table, and four
  tiles at 16.284 mW). 26 checks pass, LVS, routing, antenna and IR among
  them, and the main DRC decks had found nothing. DRC with the kit's extra rules (deck ``extra4``) was
  still running when this record was written, so the run had given no
  verdict and recorded no top figures in ``runs/signoff.csv``.
- Own checks: the views and their check (VIEWS CHECK PASS, least budget
  slack 0.084 ns in the tile and 0.156 ns in the top), the four-state
  reset check, scan shift of both levels (12 of 12 chains, lengths as
  before), the top's floorplan (column 51.96%, channels 10.08 um),
  crossings (1,656 straight), the diode check at both levels and both
  strict antenna runs pass. The tile's floorplan check fails on
  utilization, 53.33% against at most 52.5%. The diode check's self-test
  failed on the top, because one of the five pins that it stripped of
  diodes is beside its tie cell and stayed protected; it now strips pins
  that a diode alone protects, and passes on both databases. Flat timing
  (``make flat-timing`` on the run's extraction) passes setup (+0.042 ns
  slow) and hold (+0.023 ns fast) and 22 of 22 link groups (least
  0.090 ns), and fails skew at the slow corner, 0.714 ns against 0.7 ns
  (0.324 ns fast). The scan enable timing passes (setup 5.037 ns, hold
  2.931 ns). The IR sum could not be run, as it reads the run's report;
  the IR check's logs give 0.080% for the top and 0.086% for the tile.

The table compares the main figures with release 2.1's.

==============================  ===================  ====================
Figure                          Release 2.1          Release 2.2
==============================  ===================  ====================
Tile setup, hold                +0.006, +0.030 ns    +0.042, +0.033 ns
Top setup, hold                 +0.164, +0.077 ns    +0.105, +0.023 ns
Flat skew, slow and fast        0.677, 0.432 ns      0.714, 0.324 ns
Tile utilization                52.07%               53.33%
Column utilization              51.72%               51.96%
Power, tile and total           16.171, 122.997 mW   16.284, 123.49 mW
Top ECO leaf delay buffers      487                  444
Antenna diodes, tile and top    not counted          840 and 2,274
==============================  ===================  ====================

CI (``.ci/run`` with an empty ``HOME``) passed on commit 64a4aa7 in 856 s
on a loaded machine.

5 Not checked
-------------

- Release 2.1's antenna figures were not measured here, since its GDS was
  not rebuilt.
- ``make signoff`` did not run in one piece from a clean checkout at
  release 2.2, and the release runs (``signoff run --release``) were not
  made.
- The fourth electrical ECO round that clears the capacitance miss and the
  flat skew was run on this run's top as variant ``final4`` and checked
  for extraction, electrical limits, slack and flat timing only. It is not
  in the flow.
- A tile wide enough for the utilization band was only tried: 691.20 um
  wide it came to 51.3% (flow figures), so about 687 um should give 52%.
