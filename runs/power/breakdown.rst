Workload power of release 1.2 by group, unit and cause
======================================================

Release 1.2 draws 137.24 mW on the workload at the typical corner: the top
level's own cells and SRAMs 66.25 mW and four tiles of 17.75 mW each. The
figures below come from two sign-off runs on databases rebuilt from commit
95581ff: the tile's whole run (run power-base-tile, SIGNOFF PASS, 30 checks,
power 17.747 mW as in run eco1-tile) and the top's power and IR checks (run
power-base-top, ``signoff run signoff/mvpp_eco1.toml --only power,ir``,
137.24 mW as in run eco1-top). The tables are printed by
``scripts/power_breakdown.py`` from each run's ``report.json``,
``power/instances.tsv`` and ``activity/activity.tcl``. A cell is given a
role by its kind, its name and the activity at its input, and a unit by its
instance path.

1 Groups
--------

The table gives sign-off's own groups. At the top, the macro group holds
the 13 SRAMs (23.38 mW) and the four tiles (70.99 mW).

==============  =========  =========
Group           Tile (mW)  Top (mW)
==============  =========  =========
Clock               4.946     18.409
Sequential          7.189     18.259
Combinational       5.611      6.199
Macro               0.000     94.370
Internal           11.276     51.197
Switching           6.466     15.045
Leakage             0.004      0.009
Total              17.747    137.238
==============  =========  =========

2 Tile by unit
--------------

The tile's power by unit and role, with the flow's own cells (tree, hold
and port buffers) in a line of their own.

=========================  =========================  =====  ======
Unit                       Role                       Cells  mW
=========================  =========================  =====  ======
Clock tree                 Buffers and dummy loads      673   4.479
Link outputs               Hold delay cells            1049   1.257
Ports                      Port buffers                 988   0.346
Evaluators                 Registers                    397   2.710
Evaluators                 Logic                       7390   2.160
Evaluators                 Repair buffers              1785   0.830
Lanes and feedthroughs     Registers                    486   3.372
Window and edge buffers    Registers                    690   0.704
Window and edge buffers    Logic and repair buffers    4689   0.561
Select                     Registers                    124   0.404
Select                     Logic and repair buffers     519   0.201
Clock gates                Clock gates                   56   0.187
Other                      Other cells                        0.536
Total                                                        17.747
=========================  =========================  =====  ======

3 Top by unit
-------------

The top's own power, without the tiles. The tree's delay buffers are
listed by the stage that added them.

=================================  ==========================  =====  ======
Unit                               Role                        Cells  mW
=================================  ==========================  =====  ======
Candidate banks (8 SRAMs)          Macros                          8  18.109
Vector memories (4 SRAMs)          Macros                          4   4.438
Boundary memory                    Macro                           1   0.837
Clock tree                         Tree buffers                 1499  15.433
Clock tree                         ECO leaf delay buffers        338   1.271
Clock tree                         Tree-stage leaf delays         52   0.141
Clock tree                         SRAM clock delays              38   0.115
Clock tree                         Line, root and gate delays     23   0.301
Clock line repeaters               Repeaters                       6   0.162
Candidate bank wrappers            Registers                    1128   6.205
Candidate bank wrappers            Tree buffers and logic       2872   0.805
Vector memory wrappers             Registers                     400   2.117
Vector memory wrappers             Tree buffers and logic       1001   0.464
Boundary memory wrapper            Registers                      62   0.434
Boundary memory wrapper            Tree buffers and logic        162   0.171
Feeders                            Registers                    1586   6.370
Feeders                            Logic, buffers, 16 gates     6765   3.127
Loader                             Registers                     191   1.101
Sequencer                          Registers                     170   1.024
Streamer                           Registers                     145   0.426
Boundary                           Registers                      39   0.294
Registers (APB) and reset          Registers                      93   0.287
Loader to registers (APB)          Logic and buffers            2477   0.648
Flow cells                         Repair, hold, port buffers   1293   1.968
Total                                                                 66.248
=================================  ==========================  =====  ======

4 Idle work
-----------

4.1 Registers
~~~~~~~~~~~~~

A scanned register (sg13g2_sdfrbpq_1) that is clocked in every cycle draws
about 5.4 uW on its clock pin alone, whether or not its value changes
(the 18 configuration registers of a tile: 0.098 mW, no output change).
The table gives the registers whose clock runs in every cycle.

=========================  =========  ====================  ======  ====================================
Unit                       Registers  Output changes/cycle  mW      What they hold
=========================  =========  ====================  ======  ====================================
Candidate bank wrappers         1128  0.02 to 0.10           6.205  512 launch data and 72 address
                                                                    registers on the falling edge, 512
                                                                    read-data registers with a load
                                                                    enable, 32 enables
Vector memory wrappers           400  0.01 to 0.10           2.117  Launch data and address, read data
Boundary memory wrapper           62  0.01 to 0.17           0.434  Launch data and address, read data
Feeders                          434  0.01 to 0.12           2.290  Read lines, pointers, status
Loader                           191  0.00 to 0.08           1.101  Word assembly and framing
Sequencer                        170  0.01 to 0.17           1.024  Band and sweep state
Tile (free-running)               83  0.00 to 0.28           0.496  Configuration, selects, tags
=========================  =========  ====================  ======  ====================================

The SRAM wrappers are the largest item. Each launch data register takes
the shared loader bus on every falling edge, although a candidate bank is
written in 3.8% of cycles (A_WEN duty of each bank), so 512 registers and
the macros' data pins follow the loader bus. Each read-data register is
clocked in every cycle and reloads its own value through its enable
multiplexer, although a candidate bank is read in 48% of cycles and a
vector memory in 25%. The macros' data pins alone draw 1.19 mW in the
candidate banks (7.2 x 10^9 transitions a second at 0.165 pJ).

In the tile every register that holds data is behind one of its 56 clock
gates. The lane registers are enabled in 77% of cycles and carry a valid
word each time, and the evaluators' in 91%, so neither clocks idle data.

4.2 SRAM accesses
~~~~~~~~~~~~~~~~~

An access costs 68.9 pJ (read) or 80.0 pJ (write) in a 512x64 macro and
37.8 pJ or 48.4 pJ in a 256x48 macro, while a clock edge with A_MEN low
costs nothing (the kit's typical Liberty). The macros' 23.38 mW is
therefore access energy. The duties read from the workload match the slot
table of the plan: each candidate bank reads in 47.7% of cycles (it is the
relaxing bank half of the time) and is written in 3.8%, each vector memory
reads in 24.8% and writes in 22.9%, and the boundary memory reads in 45.9%.
The boundary memory's reads repeat the same 62 entries in every sweep,
because each feeder fetches its row -1 entries column by column. They cost
0.84 mW in all. No read was found whose data the lane or the streamer does
not use, but the feeder's slot table was not traced access by access.

4.3 Datapath and lanes
~~~~~~~~~~~~~~~~~~~~~~

The lane registers, the evaluators' stage registers and the window's
write enables are all qualified by a valid bit, so the datapath does not
toggle on invalid words. The tile's 1,049 hold delay cells (1.257 mW) sit on
link outputs (600 on ``east_lane``, 274 on ``west_return``, 132 on the
exchange outputs, 34 on ``east_config``), where the 0.75 ns minimum output
delay of the link budget is built. They toggle with the data they delay.

4.4 Clock network and busiest nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock network is the largest item that the implementation sets: 4.48
mW in the tile (538 sg13g2_buf_8 and 135 sg13g2_inv_1 dummy loads for
1,697 registers and 56 gates, one buffer to 3.2 registers) and 17.4 mW in the top (1,499 tree buffers and
451 delay buffers for about 3,400 registers). Each gated net is built as a
tree of its own from sg13g2_buf_8. The ten nets with the most switching
power at either level are all tree nets. Signal nets switch 4.33 mW in the
tile and 6.21 mW in the top.

5 Runs
------

========================  =======================================================
Run                       Command and database
========================  =======================================================
power-base-tile           ``make tile-final``, the ECO 1 tile and
                          ``signoff run signoff/mvpp_tile_eco1.toml -j 12`` on a
                          clean clone of 95581ff
power-base-top            ``make signoff-top-build eco1-top-gds``, then
                          ``signoff run signoff/mvpp_eco1.toml --only power,ir``
========================  =======================================================
