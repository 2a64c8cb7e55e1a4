Release 2.2: wider tile, fourth electrical round (run rebuild-8)
================================================================

Release 2.2 is release 2.1's RTL with antenna protection for every input of
both levels (``runs/release/rebuild-7.rst``). Run rebuild-7 left three
misses: one SRAM output over its capacitance limit, flat clock skew over
0.7 ns at the slow corner, and the tile 53.33% full. This run builds both
levels again with the changes below. It clears those three misses and
signs the tile off; the top misses its power goal, and its DRC with the
kit's extra rules gave no verdict.

1 Changes
---------

- **Tile width** (commit 53f3343). The tile's routed cells, antenna diodes
  included, take less area the wider its core: 283,668 um2 in a core
  670.08 um wide (53.33%, run rebuild-7) and 277,777 um2 in one 681.60 um
  wide (51.34%, run tile-wide, a trial build of commit 64a4aa7's tile flow
  with that core, flow setup slack +0.17 ns). Between the two, a core of
  1,412 sites (677.76 um) holds about 279,740 um2, 52.0%. The tile is now
  687.36 x 801.36 um (550,823 um2, limit 557,000 um2). The top takes the
  tile's size from its LEF, so its die is 5,104.80 x 1,622.88 um
  (8,284,478 um2, limit 8,385,000 um2), and the floorplan targets' notch
  follows.
- **Fourth electrical ECO round** (commit 53f3343). Each electrical round
  buffers the pins over their limits in sign-off's extraction of its
  starting database, and its own buffers and routes can push another pin
  over. A fourth round (variant ``final``) now repeats it on the
  extraction of the third (``trim``), and its database is the top's final
  one. The own checks read it.
- **Antenna fallback in the top ECO** (commit 8d127f3). In this run the
  fourth round's antenna repair moved one violation from pin to pin over
  its three rounds (2, 3, 2, then 1 net) and left ``net4533``, a
  ``sg13g2_buf_8`` driving four feeder gates across the column, at 460.09
  on Metal3 at ``g_feeder[0].u_feeder/_1640_/B_N``. Sign-off's antenna
  check failed on it, and the strict reading on both far gates (462.72 and
  461.44). After the stock repair, up to three further rounds now read
  ``check_antennas``' report, place an ``sg13g2_antennanp`` beside each
  gate of a listed net that has none within 5 um, legalise only the new
  diodes and route those nets again. The earlier rounds ended with no
  violation and are unchanged by it.

2 The run
---------

``make signoff SIGNOFF_ARGS="-j 8 --record"`` was started at 09:46 UTC on
26 December 2026 in the working checkout of commit 53f3343, with
``build/`` a link to an empty folder.

=====================================================  ==============
Stage                                                  Ended (UTC)
=====================================================  ==============
Tile base route                                        10:20
Tile ECO (no cell resized: setup met), tile views      10:29
Tile whole run                                         10:36
Top base route                                         10:51
Top ECO rounds eco, pins, trim and final               11:05, 11:20,
                                                       11:29, 11:45
Views, their check and the layout own checks           by 12:32
Top whole run on ``final`` (SIGNOFF FAIL)              14:53
=====================================================  ==============

The top's whole run on ``final`` gave SIGNOFF FAIL: ``antenna`` on
``net4533``, ``electrical`` only on its pending row, which no pin failed
any more (the row was then removed, commit cb917de), ``goals`` on power
(125.55 mW against 123.5 mW), and ``drc``, whose part extra4 of the kit's
extra rules had not finished after 180 minutes (patience 3). The other 26
checks passed, and the other parts of the DRC decks found nothing.

The fourth round was repeated with the antenna fallback, on the same
inputs and thread count, as variant ``finalb`` (12:35 to 12:58). Its log
gives the same messages, slacks and antenna rounds as ``final``'s up to
the fallback, which placed 3 diodes on ``net4533`` and left no violation.
It is the round that ``make top-final`` runs at commit 8d127f3, under
another variant name; it was not rebuilt as ``final``. The rest was run
on ``finalb`` with the run's own targets and variables:

- the top's whole run, ``signoff run signoff/mvpp.toml -j 8 --record -D
  top_results=build/top-flow/results/ihp-sg13g2/mvpp/finalb --out
  build/signoff/mvpp-b``, started at 13:03 (not ended at the time of this
  record);
- ``make views-top`` with ``VIEWS_TOP_RESULTS`` set to it, then ``make
  views-check views-check-selftest``;
- the layout own checks of ``make signoff`` with ``TOP_CHECK_DB``,
  ``ANTENNA_TOP_GDS``, ``TOP_CROSSINGS_DB`` and ``SCAN_TOP_DB`` set to it;
- flat timing, scan enable timing and their self-tests with
  ``FLAT_TOP_RESULTS`` and ``FLAT_TOP_SIGNOFF`` set to it and its run;
- the IR sum (``make ir-sum``) on the report of the top's whole run on
  ``final``, since the run on ``finalb`` had not ended.

3 Results
---------

The tile's whole run gave SIGNOFF PASS with 28 checks: setup +0.145 ns,
hold +0.023 ns, power 16.265 mW (goal 16.3 mW), cell area 280,325 um2,
die 550,823 um2. Its ECO resized no cell, since setup was already met on
sign-off's extraction. Its routed cells fill 52.10% of its core.

The top's whole run on ``finalb`` passed every check that had ended when
this record was written (27, through ``lvs``), among them ``slack`` (func
setup +0.180 ns slow, hold +0.095 ns fast; shift setup +2.886 ns, hold
+0.095 ns), ``electrical``, ``antenna``, ``routing``, ``ir`` and
``power``. Its DRC with the kit's extra rules was still running at the
time of this record, and the checks after it (``levels``, ``goals``) had not
run.

The top's power is 125.55 mW on the workload: 60.49 mW in its own cells
and SRAMs (power check's instance table) and four tiles at 16.265 mW.
That is over the goal of 123.5 mW, which the ``goals`` check holds at the
end of a whole run (the whole run on ``final`` failed it with 125.55).
Against rebuild-7 (58.35 mW), the top's own cells draw 2.14 mW more, 1.99 mW of it in the clock leaf delay buffers of
the ECO rounds:

=====================  ==========================  ==========================
Round                  rebuild-7                   rebuild-8
=====================  ==========================  ==========================
eco (full)             -1 root buffer, 202 leaf    -2 root buffers, 514 leaf
pins                   +0, 22                      +0, 288
trim                   -1, 220                     -1, 542
final                  not in the flow (trial:     +0, 232
                       +0, 151)
Leaf delay buffers     444, 1.25 mW                1,576, 3.24 mW
=====================  ==========================  ==========================

A round first sets the top's root delay against the tiles' arrival range,
judging the top by its latest register, and then delays every leaf whose
earliest register comes more than 0.35 ns ahead of the top's 98th
percentile. When the top's latest register lies well after the tiles'
latest (3.566 against 3.399 ns at the slow corner in the trim round), the
root loses a buffer, every top register comes about 0.11 ns earlier, and
the leaves take hundreds of delay buffers to come back. The rounds that
removed a root buffer added 514 and 542 leaf buffers here, and 202 and
220 in rebuild-7. This is the cause of the power miss; it is not mended
here.

The own checks on ``finalb`` and the tile's final database:

- views and their check: VIEWS CHECK PASS for both levels, least budget
  slack 0.067 ns in the tile (a west output minimum) and 0.160 ns in the
  top (an APB output minimum), and the self-test's eleven faults fail;
- the four-state reset check, scan shift of both levels (12 of 12 chains,
  954, 954, 952, 954, and 849 and 848 a tile) and their self-tests;
- floorplan checks: tile 52.10%, column 52.33%, channels 10.08 um, notch
  free from y = 821.52 um; crossings 1,656 of 1,656 straight on Metal3;
- diode check: 553 tile pins and 4,146 top pins each with a diode or
  driver within 110 um; the tile holds 820 diodes and the top 2,359;
- strict antenna reading: no net over 220 at either level, one tile net at
  202.22 on Metal3 tolerated (tile 176 s, top 1,082 s). On ``final`` the
  top had failed it on ``net4533`` at 462.72 and 461.44;
- flat timing: setup +0.059 ns slow, hold +0.073 ns fast, 22 of 22 link
  groups (least 0.116 ns), skew 0.580 ns slow and 0.352 ns fast;
- scan enable timing: 10,863 of 10,863 pins, least setup 3.208 ns and
  least hold 3.480 ns;
- IR sum: tile 0.077% and top 0.088%, 0.165% against 3.0%, from the whole
  run on ``final``.

The table compares the main figures with rebuild-7's.

==============================  ===================  ====================
Figure                          rebuild-7            rebuild-8
==============================  ===================  ====================
Tile width                      679.68 um            687.36 um
Tile utilization                53.33%               52.10%
Column utilization              51.96%               52.33%
Tile setup, hold                +0.042, +0.033 ns    +0.145, +0.023 ns
Top setup, hold                 +0.105, +0.023 ns    +0.180, +0.095 ns
Top capacitance                 66.72 fF (64 limit)  within
Flat skew, slow and fast        0.714, 0.324 ns      0.580, 0.352 ns
Tile insertion, slow mean       1.763 ns             1.962 ns
Power, tile and total           16.284, 123.49 mW    16.265, 125.55 mW
Top ECO leaf delay buffers      444                  1,576
Antenna diodes, tile and top    840 and 2,274        820 and 2,359
==============================  ===================  ====================

CI (``.ci/run`` with an empty ``HOME``, in a clone) passed on commit
cb917de in 691 s and on commit 06a24d7, the record's first form, in 751 s.


4 Not checked
-------------

- ``make signoff`` of commit 8d127f3 did not run in one piece: the top's
  fourth round was repeated by its own target with the antenna repair, and
  the views, own checks and flat timing were run on it by their targets.
- The top's whole run on ``finalb`` had not ended when this record was
  written, so DRC and the checks after it gave no verdict on that
  database. On ``final``, which differs by 3 diodes and the route of one
  net, the part extra4 of the kit's extra rules had not ended after 180
  minutes, and the other parts found nothing.
- The release runs (``signoff run --release``) were not made.
- The tile's width rests on two builds and interpolation; no build at a
  third width was made.
- The power miss's cause is read from the ECO logs and the power check's
  instance table; no round was run with another root or leaf rule.
- Release 2.1's antenna figures (27 nets, up to 839) were not repeated,
  since its GDS was not rebuilt.

