Power recovery plan for release 2.0
===================================

Release 2.0 is to draw at most 123.5 mW on the workload at the typical
corner, 10% below release 1.2's 137.24 mW, with the function, the clock and
every other target unchanged. Each measure below names the line of the
breakdown (``runs/power/breakdown.rst``) that gives its reason, and the
saving that was expected before the runs that judge it. The goals were set
from this table before those runs.

1 Measures
----------

The table gives each measure, its cause and its expected saving on the
macro with its four tiles.

====  ==========================================  ===============================  ===============
No.   Measure                                     Breakdown line                   Expected
====  ==========================================  ===============================  ===============
1     Tile clock tree of sg13g2_buf_4 in place    2: clock tree, 673 cells,        -1.56 mW a tile,
      of sg13g2_buf_8, outline derived again      4.479 mW                         -6.2 mW
      from the smaller cell area
2     SRAM wrappers: read data through a clock    3 and 4.1: candidate bank        -2.3 mW registers,
      gate that opens in the cycle after a read   wrappers 6.205 mW, vector        about -1 mW of
                                                  memory wrappers 2.117 mW         the top's tree
3     Feeders pass the loader's write data to     4.1: macro data pins 1.19 mW,    about -1 mW
      their banks only while the loader fills     following the loader bus
      their own stripe
Sum                                                                                about -10.5 mW
====  ==========================================  ===============================  ===============

The first measure was judged at global route on release 1.2's placement
(run power-tree-a, ``scripts/power_estimate.tcl`` with release 1.2's
activity): the tree's power fell from 5.12 to 3.43 mW, setup at the slow
corner from -0.469 to -0.576 ns (global route parasitics), and the 2nd to
98th percentile spread of the registers' clock arrival stayed at 0.39 ns.
Two other trees were tried there and left: sg13g2_buf_4 only at the leaves
of the ungated tree saved 0.08 mW, and sg13g2_buf_8 leaves swapped for
sg13g2_buf_4 after the tree saved 0.55 mW. One useful-skew stage ahead of
the evaluator gates in place of two kept the spread but cost 0.24 ns of
setup.

The second measure was sized from the registers' clock activity: a
scanned register clocked in every cycle draws about 5.4 uW, and the
candidate banks are read in 47.7% of cycles and the vector memories in
24.8%. Clock gates on the falling-edge launch address and data registers
as well were tried first (run power-top-a): each gate sits behind an
inverter, which the tree builder clocks like a register, so the gated
registers came 0.5 to 0.6 ns after the ungated mean, and the leaf balance
then added 3,550 delay buffers. Moving each inverter up the tree (runs
power-top-cts-b and -c) left groups up to 0.57 ns late and 242 to 1,951
delay buffers, so the launch registers stay on the plain falling edge, and
measure 3 keeps their data still instead.

The three measures add up to about 10.5 mW, short of the 13.7 mW that the
goal needs, so the top's goal is not expected to be met by them alone.

2 Goals
-------

The goals below stand in the sign-off configurations.

==============  ==========  ==============================================
Level           power_mw    Reason
==============  ==========  ==============================================
mvpp            <= 123.5    10% below release 1.2's 137.24 mW
mvpp_tile       <= 16.3     17.75 mW less measure 1 (1.56 mW), rounded up
==============  ==========  ==============================================

3 Kept as they are
------------------

- The tile's hold delay cells (1.257 mW) build the 0.75 ns minimum output
  delay of the link budget. A later launch clock on the lane registers
  would move that delay into the skew, whose flat figure at the slow
  corner is 0.650 ns on sign-off's extraction of release 1.2 (run
  eco1-top) and 0.697 ns on the flow's own, against 0.7 ns.
- The SRAM accesses follow the slot table and are each used. Buffering
  the boundary memory's row -1 entries would save at most 0.84 mW and
  change the feeder's schedule.
- The top's clock tree keeps sg13g2_buf_8. Built of sg13g2_buf_4 on
  release 1.2's placement (run power-top-tree-b4, tree stage), its
  registers spread from 2.261 to 3.538 ns at the slow corner before the
  balance, against 1.894 to 2.525 ns with sg13g2_buf_8, and the skew
  figure is the one closest to its limit.

4 Judged
--------

The first implementation with measures 1 to 3 (runs power-tile-d and
power-top-d) draws 127.76 mW, the tile 16.386 mW. Neither goal is met, and
the tile's tree broke the flat skew limit. ``runs/power/attempt-1.rst``
gives the figures by group and unit and the next steps.
