Release 2.0, second implementation: power goal met, flat skew restored
=====================================================================

The second implementation of release 2.0 draws 122.997 mW on the workload at
the typical corner, 14.24 mW (10.4%) below release 1.2's 137.24 mW, against
the goal of 123.5 mW. Each tile draws 16.171 mW against its goal of 16.3 mW.
Both trees now balance their gated groups, which brought the flat skew from
0.931 to 0.677 ns, and the column follows the top's smaller cell area. The
tile and the top were built from commit ba18ba6 with the ECO script of this
record's commit: the tile's whole sign-off (run power-tile-e) and the top's
power run (run power-top-e, ``signoff run signoff/mvpp.toml --only
power,ir``) give the figures below.

1 Measures
----------

Each measure names the line of the first implementation's breakdown
(``runs/power/attempt-1.rst``) that gave its reason.

====  ============================================  ==================================  ==========
No.   Measure                                       Reason (run power-top-d or -tile-d)  Expected
====  ============================================  ==================================  ==========
4     Top tree buffers whose nets span under        Tree buffers 13.495 mW, 970         -2.4 mW
      100 um are sg13g2_buf_4 (590 of 970 at the    sg13g2_buf_8
      tree stage)
5     Feeders' vector write data and the loader's   238 registers clocked in every      -1.0 mW
      field and bank settings behind clock gates    cycle, 1.19 mW
      opened by their load enables
6     Tile tree buffers with at most four loads     Tile tree 3.207 mW                  -0.15 mW a
      within 60 um are sg13g2_buf_2 (81 of 702)                                         tile
7     Balance of the gated groups in both trees,    Flat skew 0.931 ns against 0.7      (skew)
      and the top's root delay and tile clock
      lines set for the least flat skew
====  ============================================  ==================================  ==========

Measures 4 and 6 were judged at the tree stage and at global route on the
first implementation's placements with ``scripts/power_estimate.tcl`` and
its activity: the top's clock group fell from 15.4 to 13.0 mW at the tree
stage (run power-top-t1), and the tile's estimate at global route from
16.83 to 16.59 mW (runs power-tile-c2 and -c3).

2 Power
-------

The table gives sign-off's groups against release 1.2 and the first
implementation. The top's macro group holds the SRAMs and the four tiles.

=====================  =========  =========  =========  =========  =========  =========
Figure (mW)            Tile 1.2   Tile 2.0a  Tile 2.0b  Top 1.2    Top 2.0a   Top 2.0b
=====================  =========  =========  =========  =========  =========  =========
Clock                      4.946      3.526      3.337     18.409     17.172     14.563
Sequential                 7.189      7.167      7.170     18.259     16.642     15.625
Combinational              5.611      5.693      5.664      6.199      5.923      5.656
Macro                      0.000      0.000      0.000     94.370     88.019     87.153
Total                     17.747     16.386     16.171    137.238    127.756    122.997
Goal                          --    <= 16.3    <= 16.3         --   <= 123.5   <= 123.5
=====================  =========  =========  =========  =========  =========  =========

Columns 2.0a and 2.0b are the first (runs power-tile-d, power-top-d) and
the second implementation (runs power-tile-e, power-top-e). By unit, from
``scripts/power_breakdown.py``:

==============================================  ========  ========  ========
Line (mW)                                       2.0a      2.0b      Change
==============================================  ========  ========  ========
Tile: clock tree buffers and balance buffers       3.249     3.061    -0.188
Tile: hold delay cells                             1.304     1.280    -0.024
Tile total                                        16.386    16.171    -0.215
Top: tree buffers                                 13.495    11.478    -2.017
Top: tree delay buffers                            2.485     1.852    -0.633
Top: feeder registers                              6.518     5.912    -0.606
Top: feeder repair buffers                         1.653     1.115    -0.538
Top: loader registers                              1.043     0.665    -0.378
Top: repair buffers and hold cells                 1.878     2.113    +0.235
Top own total                                     62.213    58.314    -3.899
Macro with four tiles                            127.756   122.997    -4.759
==============================================  ========  ========  ========

The top's tree delay buffers are 85 ahead of gates (0.267 mW), 56 ahead of
SRAM clock pins (0.168 mW), 28 leaf delays of the tree stage and 487 of the
three ECO rounds (1.467 mW), and the root and line delays.

3 Clock arrivals
----------------

The tile balances its 57 groups on placement parasitics and again on a
global route of its tree (``flow/tile/cts_post.tcl``). Its registers spread
over 0.455 ns at the slow corner in sign-off (clock_skew_ns, 0.636 ns in
run power-tile-d). The evaluators' distance and sum groups are targeted
0.15 and 0.30 ns after the others, so the sum group ends with the latest
plain group; the worst setup path (distance to weighted sum in evaluator 0)
keeps the skew it had, and the tile's setup slack is +0.0063 ns.

The top's tree stage brings its 38 groups to the latest on placement and to
their median on a global route, where the gates that the macro tree reaches
over long wires round the SRAMs moved by up to 0.7 ns (run power-top-t1).
Each ECO round then levels the tile roots and sets the root delay on
sign-off's extraction of its starting database. The view times the clock
repeaters of the tiles from an ideal edge, and levelled on the view the
roots of tiles 1 to 3 came 0.105, 0.176 and 0.216 ns after tile 0's in flat
timing (run power-top-e2, first round); the ECO adds those amounts. With
fixed line counts from the release 1.2 floorplan, tile 1 came 0.2 ns early
(run power-top-e1, flat skew 0.869 ns after the first round).

==========================  ===========  ===========  ===========  ===========
Flat timing, slow (ns)      Top          Tile 0       Tile 1       Tile 3
==========================  ===========  ===========  ===========  ===========
Earliest register           2.746        2.951        2.960        2.951
Mean                        2.880        3.182        3.194        3.186
Latest register             3.423        3.413        3.421        3.413
==========================  ===========  ===========  ===========  ===========

The skew is 0.677 ns, from a feeder 3 lane register to a feeder 0 lane
register, so the top's own spread sets it now. Tile 2's registers lie from
2.923 to 3.384 ns.

The skew across all core registers after each stage of run power-top-e is
given below. The tree stage is read on placement parasitics after its
repair, with the tiles taken from the view; every later figure is flat
timing of both levels on sign-off's extraction of that database.

==============================  ==============  ==============  ===========
Stage                           Top registers   Tile registers  Skew, slow
                                (slow, ns)      (slow, ns)      (fast)
==============================  ==============  ==============  ===========
Tree stage, after repair        2.836 to 3.392  mean 3.018      --
Routed (variant base)           2.806 to 3.587  2.857 to 3.417  0.781
                                                                (0.366)
First ECO round (eco)           2.748 to 3.350  2.922 to 3.421  0.672
                                                                (0.314)
Second ECO round (pins)         2.879 to 3.615  2.922 to 3.421  0.736
                                                                (0.441)
Third ECO round (trim, final)   2.746 to 3.423  2.923 to 3.421  0.677
                                                                (0.432)
==============================  ==============  ==============  ===========

The second round's leaf split put a feeder 0 lane group 0.27 ns late, and
the third round's root delay (two buffers fewer) and leaf delays brought
the skew back under the limit.

4 Results of the other checks
-----------------------------

==============================  ==================================  ==========
Check                           Result                              Verdict
==============================  ==================================  ==========
Tile sign-off, whole run        SIGNOFF PASS, 28 checks             pass
                                (run power-tile-e)
Tile setup and hold             +0.0063 ns slow, +0.0298 ns fast    pass
Tile utilization                52.07%                              pass
Top sign-off, whole run         SIGNOFF PASS, 30 checks,            pass
                                122.997 mW (run power-top-e)
Flat skew                       0.677 ns slow, 0.432 ns fast        pass
Flat setup and hold             +0.032 ns slow, +0.077 ns fast      pass
Link hold                       22 of 22, least 0.093 ns            pass
Top bench, coverage, mutants    pass on the new RTL (signoff        pass
                                --only coverage,mutants)
Four-state reset check          no unknown output after reset       pass
Tile floorplan and scan shift   pass                                pass
Tile release run                SIGNOFF PASS, 29 checks (run        pass
                                power-tile-e-release)
Top release run                 SIGNOFF PASS, 31 checks (run        pass
                                power-top-e-release)
Column utilization              51.72%                              pass
Crossings, channels             1,656 straight on Metal3, 10.08 um  pass
Top scan shift                  12 of 12 chains                     pass
IR sum                          0.198% (0.074% + 0.124%)            pass
Views of both levels            VIEWS CHECK PASS, self-tests fail   pass
                                as they should
==============================  ==================================  ==========

The top's whole sign-off run (``make signoff-top-run`` with ``--record``)
gives SIGNOFF PASS with 30 checks, both goals and the levels check
included: setup +0.164 ns slow, hold +0.077 ns fast, DRC clean with the
kit's extra rules (9,299 s), LVS clean. The top's release run (run power-top-e-release, ``signoff run
signoff/mvpp.toml --release`` on run power-top-e's database) gives SIGNOFF
PASS with 31 checks in 1,012 s: its figures equal those that the whole run
recorded in ``runs/signoff.csv``, the levels check reads the tile's release
run, and its DRC runs the kit's main rules only, since sign-off leaves the
extra rules out of a release of over 10,000 cells. ``make signoff`` in one
piece had not been run when this record was written; it ran later with
exit 0 and rebuilt both databases byte for byte (run rebuild-5,
``runs/release/rebuild-5.rst``).

5 Left open
-----------

- The three ECO rounds add 487 leaf delay buffers (1.38 mW): each round
  rounds a leaf's count up from its earliest register, so a leaf a few
  picoseconds under the target takes a buffer, and the last round alone
  added 228. A window that follows the flat skew's own margin would need
  fewer.
- An electrical round's leaf split drives far registers from a buffer
  behind the leaf, one stage later. In run power-top-e the split of a
  feeder 0 lane leaf put its registers 0.27 ns late, and they are the
  top's latest. A copy of the leaf driven from its input would keep the
  stage count.
- The tile's crossing correction comes from one run and is not derived.

6 Runs
------

=================  ==========================================================
Run                Command and database
=================  ==========================================================
power-tile-c1      tile tree stage and global route on run power-tile-d's
                   placement, groups brought to the latest (106 buffers)
power-tile-c2      as c1, useful-skew groups ending with the latest plain
                   group (2 buffers)
power-tile-c3      as c2, with the sg13g2_buf_2 step (commit ba18ba6)
power-top-t1       top tree stage on run power-top-d's placement, buf_4 step
                   and groups brought to the latest at global route too
power-top-t2       as t1, median at global route, root delay to the tiles'
                   mean
power-top-t3       as t2, root delay for the least flat skew (commit ba18ba6)
power-tile-e       ``make tile-final``, ``make signoff-tile-run``, commit
                   ba18ba6
power-tile-e-      ``signoff run signoff/mvpp_tile.toml --release`` on run
release            power-tile-e's database
power-top-e-       ``signoff run signoff/mvpp.toml --release`` on run
release            power-top-e's database (commit d851209)
power-top-e1       ``make signoff-top-build`` at ba18ba6, ECO line counts
                   6, 4, 4 and 4; stopped after the first round
power-top-e2       as e1, lines levelled on the view; stopped after the
                   second round
power-top-e        as e2, lines levelled with the crossing correction and
                   leaves in every round (this record's commit)
=================  ==========================================================

Layout pictures: ``runs/power/tile-2.0b.png`` (routed tile, cells by unit)
and ``runs/power/top-2.0b.png`` (routed top).
