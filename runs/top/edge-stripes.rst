SRAM grid stripes at the SRAM edges, removed before routing (runs edge-stripes-1 to -4)
========================================================================================

Cause
-----

The SRAM grid (``flow/top/pdn.tcl``) puts 2.00 um Metal5 stripes at a
15.12 um pitch over each SRAM. The last one reaches 0.66 um past the
SRAM's north edge. On a mirrored SRAM that edge carries the pins, and the
base route of runs top-52 and rebuild-1.0 ended with shorts to those
stripes (six in rebuild-1.0, on vector memory 2, all at y = 127.5 um). The
detailed router spent most of its 83 minutes in rebuild-1.0 on them. The
first ECO round (``flow/top/eco.tcl``, full mode) removes the stripes and
their vias and routes the nets again, and its route ends clean.

Attempts
--------

The first two runs moved the removal from the ECO to the end of the PDN
step (``POST_PDN_TCL``), with everything else as at commit fb8e525.
Neither of those changes is in the flow. Attempts 3 and 4 below are.

1. **edge-stripes-1:** the ECO's rule as it stands, taking out only
   stripes that cross a mirrored SRAM's north edge. The PDN step removed
   three. Detailed routing met the same kind of short on the stripe that
   crosses unmirrored vector memory 1's north edge (y = 377 to 379 um),
   and had two violations left at its 52nd iteration. The run was stopped
   there.
2. **edge-stripes-2:** every stripe that crosses an SRAM's north or south
   edge, five in all (the three mirrored ones and those above vector
   memories 1 and 3). The databases were alike up to the pin placement,
   but after global placement 15,207 of the 15,321 instances that both
   runs hold stood elsewhere than in rebuild-1.0 (the placer's repair
   names and adds its own buffers, 16,081 instances against 16,089). The
   five stripes were the only difference in the placer's input:

   - Global routing needed extra iterations and turned off the non-default
     rule of one clock net (GRT-0273, ``clknet_1_1_0_clock_gated3``).
     It ended with no overflow after 257 s, against 45 s in rebuild-1.0.
   - ``repair_design`` after global routing then made no progress past
     its 7,000th net for over 10 minutes. The same step takes 17 s in
     rebuild-1.0.
   - A backtrace of the stalled process showed ``repair_design`` buffering
     one long wire repeater by repeater (``repairNetWire`` nested over ten
     levels), each repeater's parasitics asking for an incremental global
     route that ran the maze stage (``updateDirtyRoutes``,
     ``mazeRouteMSMD``).
   - The run was stopped before detailed routing, twice, at the same
     point.

Attempt 3 (run edge-stripes-3)
------------------------------

The stripes now stay in the grid up to global routing and are taken out by
the detailed route's hook (``PRE_DETAIL_ROUTE_TCL``,
``flow/top/route_layers.tcl``), with the rule of attempt 2 in
``flow/top/edge_stripes.tcl``. ``flow/top/notch.tcl`` is as at commit
fb8e525 again, so floorplan, placement, tree, global route and repair are
those of run rebuild-1.0. The first ECO round still calls the same
removal, which finds nothing on such a base and still serves an older one.

The run started from rebuild-1.0's databases up to ``5_1_grt.odb`` (the
same file, SHA-1 95de601a), with its tile views, and ran the base variant
from detailed routing to GDS with ORFS's stage targets at six threads. The
hook removed the five VSS stripes, those over the north edges of the
boundary memory and vector memories 0 and 2 (mirrored, y = 127.52 to
129.52 um) and of vector memories 1 and 3 (y = 377.00 to 379.00 um)::

  [INFO FLW-0084] 5 SRAM grid stripes over SRAM edges removed

Both routes ran two passes of the detailed router, with the same antenna
repair between them (12 violations, 21 diodes). The times are the router's
own, at six threads. The base route of rebuild-1.0 compares with this run
as follows.

=========================================  ==============  ==============
Base detailed route                        rebuild-1.0     edge-stripes-3
=========================================  ==============  ==============
First pass, violations after iteration 0   9,910           9,501
First pass, violations after iteration 3   181             68
First pass, iterations run                 60 of 64        9
First pass, violations at its end          3               0
First pass, time                           41:49           7:32
Second pass, iterations run                47 of 64        4
Second pass, violations at its end         6 (shorts)      0
Second pass, time                          38:22           1:44
Detailed route step                        4,959 s         724 s
Wire length                                2,438,766 um    2,438,258 um
Vias                                       156,203         156,079
=========================================  ==============  ==============

The route of this run was clean after its first pass, and the base variant
took 14.4 minutes from detailed routing to GDS, against 84.7 minutes in
rebuild-1.0.

ECO rounds
----------

The three rounds ran as in ``make signoff`` (``top-eco-parasitics top-eco``,
``top-pins-parasitics top-pins``, ``top-trim-parasitics top-trim``), each
with its extraction, at six threads. The first round removed no stripe and
its route came clean at its fifth iteration, against its 25th in
rebuild-1.0. Every round's route ended with no violation.

===================================  =================  =================
ECO round                            rebuild-1.0        edge-stripes-3
===================================  =================  =================
eco, time                            16.7 min           12.1 min
eco, clock leaf delay buffers        173 on 143 leaves  151 on 127 leaves
eco, nets routed again               475                439
pins, time                           10.7 min           5.9 min
pins, setup at its start (flow)      -0.166 ns          -0.342 ns
pins, clock leaf splits              15                 16
pins, nets routed again              122                90
trim, time                           6.5 min            6.3 min
trim, nets routed again              14                 24
===================================  =================  =================

Sign-off
--------

``signoff run signoff/mvpp.toml --only timing,power,ir,layout -j 4`` on the
trim variant gave SIGNOFF PARTIAL with 15 checks passed and none failed.
The project, function, logic and decks groups were not run. The table
compares its figures with the release run of rebuild-1.0.

==============================  ==============  ==============
Figure                          rebuild-1.0     edge-stripes-3
==============================  ==============  ==============
Setup, slow, func               +0.264 ns       +0.155 ns
Hold, fast                      +0.100 ns       +0.102 ns
Setup, slow, shift              +2.892 ns       +2.893 ns
Clock skew (sign-off)           0.676 ns        0.704 ns
Port skew, slow, clk            0.145 ns        0.179 ns
Clock slew                      78.7 ps         77.8 ps
Power, workload                 136.85 mW       136.78 mW
Static IR drop                  0.097%          0.097%
Cell area                       406,574 um2     406,157 um2
Placed cells                    21,328          21,293
Wire length                     2,445,309 um    2,444,372 um
Vias                            157,773         157,612
==============================  ==============  ==============

The project's flat timing (``make flat-timing``, on this run's extraction
and the tile's of rebuild-1.0) fails on skew at the slow corner, where
rebuild-1.0 passed with 0.676 ns::

  FAIL  skew slow     0.704 ns (limit 0.7) from u_bank_a2/read_data[56]$_DFFE_PP_/CLK to g_feeder[0].u_feeder/lane[78]$_DFF_P_/CLK

Setup and hold at both corners, the fast corner's skew (0.352 ns) and all
22 link groups pass. The latest registers are those of rebuild-1.0
(3.257 ns against 3.249 ns). The earliest moved. The first ECO round rounds
each leaf's shortfall against its target to whole 0.11 ns delay buffers,
on an extraction of the new base route. Leaf
``clkbuf_leaf_106_clock_top_root_net_regs``, which clocks
``u_bank_a2/read_data[56]`` and ``[57]``, got one buffer in rebuild-1.0 and
none here, so those registers arrive at 2.553 ns instead of 2.718 ns. The
stripe removal itself does not touch the tree.

The worst setup path is a half-cycle path from ``u_loader/write_data[13]``
to ``u_bank_b0/launch_data[13]`` (negative edge), through ``sg13g2_buf_1``
fanout buffers with slews of 1.0 to 1.1 ns, which the ECO's repair left
just above its 0.15 ns margin.

Clock leaf rule (run edge-stripes-4)
------------------------------------

The first ECO round gives a leaf buffer of the top's tree delay buffers
(``sg13g2_buf_2``, 0.11 ns a step) when its registers come more than
0.35 ns ahead of the late end, the 98th percentile of the top's registers
at the slow corner. Run edge-stripes-3 counted them from the mean of the
leaf's registers, rounded to the nearest step. The skew is set by single
registers, though, and a leaf whose mean lay less than half a step short of
the target got no buffer while its first registers stayed well below it.
The count now comes from the leaf's earliest register and is rounded up, so
that the earliest register of every leaf reaches the target. A leaf gets no
more steps than fit between its own latest register and the top's latest
register. Only the leaf step in ``flow/top/eco.tcl`` changed. The target,
the step, the cap of eight and the electrical rounds are as before.

The arrivals were measured on the base database with sign-off's extraction
of it, as the ECO measures them (the active edge of every top register,
midway between early and late, and its leaf found through inverters). The
top's registers lay from 2.456 to 3.189 ns, with the late end at 3.041 ns
and the target at 2.691 ns. The following leaves decided the rule.

============================  =========  =====  =====  ======  ====  ====  ==========  ==========
Leaf (``clkbuf_leaf_N_...``)  Registers  First  Mean   Last    Mean  New   First, -3   First, -4
============================  =========  =====  =====  ======  ====  ====  ==========  ==========
40 (earliest in the base)     5          2.456  2.502  2.534   2     3     2.647       2.748
35                            5          2.472  2.531  2.547   1     2     2.567       2.665
106 (set the skew in -3)      6          2.598  2.645  2.674   0     1     2.553       2.668
70 (sets the skew in -4)      7          2.890  2.938  2.964   0     0     2.888       2.614
============================  =========  =====  =====  ======  ====  ====  ==========  ==========

Arrivals are in ns at the slow corner. The columns Mean and New give the
steps by the old and the new rule, and the last two the leaf's first
register after the trim round of each run.

Three rules were compared on these arrivals, at 0.106 ns a buffer, which is
what one buffer added on average in run edge-stripes-3 (102 leaves). The
leaves that got no buffer there and kept their master still moved by up to
48 ps earlier (41 ps standard deviation), because clock nets upstream were
routed again.

=============================  ==============  ======  =====================
Count of delay buffers         Delay buffers   Leaves  Earliest, predicted
=============================  ==============  ======  =====================
From the mean, rounded (-3)    151             127     2.577 ns (2.553 found)
From the earliest, rounded     179             137     2.633 ns
From the earliest, rounded up  338             268     2.683 ns
=============================  ==============  ======  =====================

Rounded from the earliest register, the predicted 2.633 ns less those 48 ps
leaves about 0.67 ns to the late end of 3.257 ns found in run
edge-stripes-3, which is no more margin than the release had. Rounded up,
the same estimate gives about 0.62 ns. The bound to the top's latest
register held back no leaf, because no leaf's registers spread over more
than 0.087 ns::

  [INFO FLW-0091] top registers 2.456 to 3.189 ns, late end 3.041 ns, target 2.691 ns
  [INFO FLW-0092] 338 delay buffers ahead of 268 of 728 leaves, 0 held back by the latest register

Results
~~~~~~~

The run started from the base variant of run edge-stripes-3, which was not
routed again. The eco, pins and trim variants of that run, and its
extractions of the eco and pins variants, were moved out of the build
before the rounds ran, so each round built its variant from the one before
it. The rounds ran as in ``make signoff`` at six threads, and every route
ended with no violation.

===================================  =================  =================  =================
ECO round                            rebuild-1.0        edge-stripes-3     edge-stripes-4
===================================  =================  =================  =================
eco, time with its extraction        16.7 min           12.1 min           16.9 min
eco, clock leaf delay buffers        173 on 143 leaves  151 on 127 leaves  338 on 268 leaves
eco, hold buffers                    40                 36                 49
eco, nets routed again               475                439                696
pins, time                           10.7 min           5.9 min            8.5 min
pins, setup at its start (flow)      -0.166 ns          -0.342 ns          -0.084 ns
pins, clock leaf splits              15                 16                 16
pins, nets routed again              122                90                 91
trim, time                           6.5 min            6.3 min            5.7 min
trim, nets routed again              14                 24                 10
===================================  =================  =================  =================

``signoff run signoff/mvpp.toml --only timing,power,ir,layout -j 4`` on the
trim variant gave SIGNOFF PARTIAL with 15 checks passed and none failed,
with the tile's sign-off report of rebuild-1.0 in the build. The project,
function, logic and decks groups were not run.

==============================  ==============  ==============  ==============
Figure                          rebuild-1.0     edge-stripes-3  edge-stripes-4
==============================  ==============  ==============  ==============
Setup, slow, func               +0.264 ns       +0.155 ns       +0.263 ns
Hold, slow, func                +0.270 ns       +0.269 ns       +0.270 ns
Hold, fast                      +0.100 ns       +0.102 ns       +0.094 ns
Setup, slow, shift              +2.892 ns       +2.893 ns       +2.862 ns
Clock skew (sign-off, top)      0.676 ns        0.704 ns        0.650 ns
Port skew, slow, clk            0.145 ns        0.179 ns        0.202 ns
Clock slew (limit 150 ps)       78.7 ps         77.8 ps         80.9 ps
Worst data slew, slow           0.581 ns        0.580 ns        0.580 ns
Power, workload                 136.85 mW       136.78 mW       137.24 mW
Clock power                     17.99 mW        17.96 mW        18.41 mW
Static IR drop                  0.097%          0.097%          0.097%
Cell area                       406,574 um2     406,157 um2     408,013 um2
Placed cells                    21,328          21,293          21,498
Wire length                     2,445,309 um    2,444,372 um    2,443,909 um
Vias                            157,773         157,612         158,415
==============================  ==============  ==============  ==============

The worst setup path is still a half-cycle path from ``u_loader`` into
``u_bank_b0/launch_data`` (now bit 20), 0.108 ns better than in run
edge-stripes-3. The worst hold at the fast corner moved to ``g_feeder[3].u_feeder/lane[72]``
into ``u_tile0/west_lane[372]``. The worst slew is an SRAM address pin
(``u_vector3/u_macro/A_ADDR[4]``, limit 0.595 ns), as in run edge-stripes-3.

The project's flat timing (``make flat-timing``, on this run's extraction
and the tile's of rebuild-1.0) passes at both corners::

  PASS  skew slow      0.650 ns (limit 0.7) from u_bank_a2/read_data[0]$_DFFE_PP_/CLK to g_feeder[0].u_feeder/lane[78]$_DFF_P_/CLK
  FLAT TIMING PASS slow
  FLAT TIMING PASS fast

==================================  ==============  ==============  ==============
Flat timing                         rebuild-1.0     edge-stripes-3  edge-stripes-4
==================================  ==============  ==============  ==============
Skew, slow (limit 0.7 ns)           0.676 ns        0.704 ns        0.650 ns
Skew, fast                          0.356 ns        0.352 ns        0.336 ns
Top registers, slow, first          2.573 ns        2.553 ns        2.614 ns
Top registers, slow, last           3.249 ns        3.257 ns        3.264 ns
Setup, slow                         +0.175 ns       +0.155 ns       +0.175 ns
Hold, slow                          +0.224 ns       +0.235 ns       +0.238 ns
Setup, fast                         +1.107 ns       +1.108 ns       +1.105 ns
Hold, fast                          +0.060 ns       +0.060 ns       +0.060 ns
Link groups passed                  22 of 22        22 of 22        22 of 22
Least link hold (top to u_tile0)    0.086 ns        0.091 ns        0.081 ns
==================================  ==============  ==============  ==============

The tiles' registers are as in run edge-stripes-3 (earliest 2.676 ns in
``u_tile1``, latest 3.235 ns in ``u_tile3``), since the clock lines kept
their delay buffers. The worst setup at the slow corner is inside
``u_tile1`` again, as in rebuild-1.0.

What sets the skew now
~~~~~~~~~~~~~~~~~~~~~~

The margin is 50 ps, twice the release's, but less than the base arrivals
foretold. The earliest registers (``u_bank_a2/read_data[0]`` and ``[4]``,
2.614 ns) belong to leaf 70, which got no buffer and arrives 0.276 ns
earlier than in the base. That leaf stands 490 um north of its parent
``clkbuf_7_41__f_clock_top_root_net_regs``, whose other three leaves (12,
13 and 14) each got one delay buffer. The parent's net lost its wires with
those pins and was routed again, and the shorter route changed the clock
path as follows (hold report to ``u_bank_a2/read_data[0]``, slow corner).

======================================  ========  ========
Parent net at leaf 70's input           Base      Trim
======================================  ========  ========
Load                                    0.406 pF  0.185 pF
Slew at leaf 70's input                 0.299 ns  0.163 ns
Delay of leaf 70                        0.536 ns  0.284 ns
======================================  ========  ========

Leaves 12 to 14 came out about where they were, since the faster net took
back what their buffer added. Leaves 95 and 96 share a parent with two
buffered leaves in the same way and came 68 ps earlier (2.635 ns). A rule
that decides before the round's route cannot see this. Without leaf 70 the
skew would be 0.629 ns.

The late end is set by the pins round. Its clock slew split moves the four
registers ``g_feeder[0].u_feeder/lane[73]`` to ``[79]`` from leaf
``clkbuf_4_9_0_clock_gated5`` (3.092 ns in the base) to
``eco_clock_split8`` (3.264 ns). In run edge-stripes-3 the same split
(``eco_clock_split9``) gave 3.257 ns.

Not run or open
---------------

- The skew across all core registers is 0.650 ns against the
  specification's 0.7 ns (run edge-stripes-4), a margin of 50 ps. It rests
  on clock nets that the first round routes again and on the pins round's
  clock slew splits, neither of which the leaf rule foresees. A leaf step
  that measures again after the first round's route has not been tried.
- The hold margins are lower than in run edge-stripes-3: sign-off hold
  +0.094 ns at the fast corner (from +0.102 ns) and the least link hold
  0.081 ns (from 0.091 ns, release 0.086 ns). The port skew at the slow
  corner rose to 0.202 ns against 0.5 ns.
- The whole sign-off run of the trim database of edge-stripes-4 gave
  SIGNOFF PASS with 31 checks, DRC with the kit's extra rules included
  (run edge-stripes-4-whole). A clean checkout of the change rebuilt the
  same database byte for byte and passed the release bars (run rebuild-3,
  release 1.1, ``runs/release/rebuild-3.rst``).
- A first sign-off run of edge-stripes-3 had no tile sign-off report in its
  build folder and counted no power for the tiles (65.79 mW). The runs
  above had the tile's report of rebuild-1.0 beside them.
