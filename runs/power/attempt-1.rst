Release 2.0, first implementation: power and what it broke
===========================================================

The first implementation of release 2.0 carries the three measures of
``runs/power/plan.rst``: a tile tree of sg13g2_buf_4, a clock gate on each
SRAM wrapper's read-data register, and loader write data held still outside
its stripe. It draws 127.76 mW on the workload, 9.48 mW (6.9%) below
release 1.2's 137.24 mW, against the goal of 123.5 mW. The tile and the top
were built from commit 2535533 with one further flow setting (below) and
signed off without the DRC checks: the tile's whole run (run power-tile-d)
and the top's run of every check but drc, frozen, rebuilt, faults and
record (run power-top-d). The top's DRC was not run.

1 Power against release 1.2
---------------------------

The table gives sign-off's groups. The top's macro group holds the SRAMs
and the four tiles at their own run's power.

=====================  ==========  ==========  ==========  ==========
Figure (mW)            Tile 1.2    Tile 2.0    Top 1.2     Top 2.0
=====================  ==========  ==========  ==========  ==========
Clock                       4.946       3.526      18.409      17.172
Sequential                  7.189       7.167      18.259      16.642
Combinational               5.611       5.693       6.199       5.923
Macro                       0.000       0.000      94.370      88.019
Total                      17.747      16.386     137.238     127.756
Goal                           --     <= 16.3          --    <= 123.5
=====================  ==========  ==========  ==========  ==========

By unit, from ``scripts/power_breakdown.py`` on both pairs of runs:

==============================================  ========  ========  ========
Line (mW)                                       1.2       2.0       Change
==============================================  ========  ========  ========
Tile: clock tree buffers and dummy loads          4.479     3.207    -1.272
Tile: hold delay cells                            1.257     1.250    -0.007
Tile: evaluators, logic and repair buffers        2.990     3.011    +0.021
Tile total                                       17.747    16.386    -1.361
Top: candidate banks (8 SRAMs)                   18.109    17.198    -0.911
Top: candidate bank wrapper registers             6.205     5.034    -1.171
Top: vector memory wrapper registers              2.117     1.611    -0.506
Top: tree buffers                                15.433    13.495    -1.938
Top: tree delay buffers                           1.828     2.485    +0.657
Top own total                                    66.248    62.213    -4.035
Macro with four tiles                           137.238   127.756    -9.482
==============================================  ========  ========  ========

The tile's tree gave 1.27 of the 1.56 mW that the plan expected. The
first build (run power-tile-a, a core 677.28 um wide, every tree buffer
sg13g2_buf_4) drew 16.173 mW; the final tile draws 0.213 mW more, with its
31 leaves on the ungated clock back at sg13g2_buf_8 for the clock slew
limit and its narrower core (below). At the top the read-data gates and the still write data saved
2.6 mW in registers and macro pins, and the tree 1.9 mW, while the leaf
balance added 0.66 mW of delay buffers (313 at the tree stage, 269 in the
first ECO round, against 52 and 338 in release 1.2).

2 Results of the other checks
-----------------------------

The table lists every check that was run on these databases.

==============================  ==================================  ==========
Check                           Result                              Verdict
==============================  ==================================  ==========
Tile sign-off, whole run        27 checks pass; goals fails         FAIL
                                (16.386 mW against 16.3)
Tile setup and hold             +0.0065 ns slow, +0.028 ns fast     pass
Top sign-off, without DRC       27 checks pass; goals fails         FAIL
                                (127.76 mW), levels fails because
                                the tile's run failed
Top setup and hold              +0.186 ns slow, +0.102 ns fast      pass
Flat skew, slow corner          0.931 ns (limit 0.7), from tile     FAIL
                                window registers to the feeders'
                                lane registers
Flat skew, fast corner          0.439 ns                            pass
Flat setup, slow corner         -0.080 ns at ``scan_out[11]``       FAIL
Flat hold and link hold         +0.058 ns, 22 of 22 link groups     pass
IR drop, both levels            0.147%                              pass
Tile floorplan, utilization     52.27%                              pass
Column utilization              51.34% (band 51.5% to 52.5%)        FAIL
Crossings, channels             1,656 straight on Metal3, 10.08 um  pass
Scan shift                      12 of 12 chains, both levels        pass
Four-state reset check          no unknown control output           pass
==============================  ==================================  ==========

3 Causes
--------

Skew. The tile's own clock arrivals spread over 0.636 ns at the slow corner
(sign-off's clock_skew_ns, 0.432 ns in release 1.2). With sg13g2_buf_4 the
gated subtrees differ more in depth: at global route the ungated registers
and three window groups came about 0.2 ns ahead of the tile's mean, and the
evaluators' useful-skew groups 0.2 to 0.4 ns behind it. The top's
registers then came 0.11 ns after the tiles' mean at the tree stage. The
tile needs a balance step for its gated groups, as the top has.

Flat setup. The scan output path through three tile feedthroughs lost the
margin that the tile's 0.38 ns longer insertion delay took.

Column utilization. The top's cells fell to 397,460 um2, because the
read-data registers lost their enable multiplexers. The column's width
follows from that area as the specification derives it:
(1,533,707 + 397,460) / 52% / 1,622.88 um gives 2,288.4 um, against
2,316.48 um now.

Clock slew. The first build of the tile (run power-tile-a, 677.28 um core)
left 5 clock pins at up to 205 ps at the typical corner (limit 150 ps),
all behind leaves of the ungated tree, which ``flow/tile/cts_post.tcl`` now
keeps at sg13g2_buf_8. Its routed cells (276,727 um2) took 51.47% of that
core, below the band, so the core was narrowed to 670.08 um.

Global route. The top's repair after global routing stopped on an SRAM
output net with GRT-0183 (heap underflow). ``SKIP_INCREMENTAL_REPAIR = 1``
leaves that repair out; the ECO rounds on sign-off parasitics repair the
same items.

4 Tried and left
----------------

- Clock gates on the falling-edge launch registers (run power-top-a, and
  runs power-top-cts-b and -c at the tree stage): see the plan, section 1.
- The top's tree of sg13g2_buf_4 (run power-top-tree-b4): see the plan,
  section 3.
- ``RECOVER_POWER = 50`` on the tile at global route (run power-tile-rp):
  the flow's power recovery stops with STA-0103, because its report_power
  has no -scene in a session with two corners. Not run further.

5 Next
------

The goal needs 4.26 mW more, and the skew, the scan output path and the
column outline must be mended first. The tile's balance of its gated groups
and the column width of 2,288 um come first; the candidates for more power
are the top's tree and its leaf delays (16 mW), the feeders' 266 registers
clocked in every cycle with an output that seldom changes (1.2 mW), and
the cell sizing that the flow's recovery would give with a script of the
project's own.

A first balance step for the tile was tried at global route on run
power-tile-d's placement (run power-tile-bal, not in the flow): sg13g2_buf_4
stages ahead of each gate, and ahead of the ungated registers' subtree,
that came more than 0.06 ns ahead of the tile's mean on placement
parasitics. It added 14 buffers and narrowed the tile's spread at global
route from 1.838 to 2.507 ns to 1.934 to 2.508 ns at the slow corner (0.67
to 0.57 ns), with setup at -0.492 ns there. Three window groups stayed
0.15 to 0.17 ns early, because global route moved them from the placement
estimate, and the evaluators' useful-skew group reaches 0.38 ns behind the
mean. That alone does not bring flat skew under 0.7 ns; the balance must
work on global-route parasitics, the useful skew must be set to a target
rather than a count of stages, and the top must meet the tiles' mean.

Layout pictures: ``runs/power/tile-2.0.png`` (routed tile, cells by unit)
and ``runs/power/top-2.0.png`` (routed top).
