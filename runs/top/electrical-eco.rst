Electrical ECO round and sign-off of the top
============================================

The tile and the top were rebuilt from a clean build folder on 6 threads
each. Both reproduced their earlier runs exactly: the tile's whole sign-off
run gave SIGNOFF PASS with 282,881 um2 in 19,304 cells, and the top's
routed base database and its ECO gave the figures of run top-eco2 (577
clock leaf delays ahead of 410 leaves, 11 leaves upsized). The tile flow
took 22 minutes to GDS and the top 39 minutes.

1 Report pins with a bus index
------------------------------

The ECO's driver buffering never touched the SRAM pins that sign-off
reported, although they stood in its own report::

  u_vector1/u_macro/A_DOUT[6]             0.06    0.07   -0.01 (VIOLATED)

Its pattern escaped the brackets twice (``A_DOUT\\[6\\]``), which matches
no pin. The ECO now tries the name as reported and then singly escaped.
The full round (run top-eco3) then buffered 17 drivers instead of 7, and
every SRAM pin met its limits. Its new routes gave the scan mode net 27
antenna diodes, so that net missed its slew limit at 34 pins (2.641 ns
against 2.507 ns at ``fanout8324/X``), one repair buffer drove 322.5 fF
against 300 fF, and the four register clock pins stayed at 178.9 ps
against 150 ps at the typical corner.

2 Clock leaves
--------------

The four clock pins hang on leaves that are already ``sg13g2_buf_16``.
Each drives four to six feeder lane registers spread along the bottom
rows of the column, so the wire sets the edge.

==================================  ======  ==================
Leaf                                Sinks   Register x (um)
==================================  ======  ==================
clkbuf_3_1_0_clock_gated4           6       1,125 to 2,091
clkbuf_4_8_0_clock_gated5           5       731 to 2,117
clkbuf_3_3_0_clock_gated8           6       1,240 to 2,160
clkbuf_4_13__f_clock_gated13        5       894 to 1,845
==================================  ======  ==================

The electrical round moves the registers more than 150 um west or east of
such a leaf onto a ``sg13g2_buf_8`` placed at their centre. It made seven
such splits.

3 Electrical round
------------------

The electrical round (``ECO_MODE=electrical``, variant ``pins``) reads
the ECO database with sign-off's extraction of it. Its first version also
ran repair_design, which counts the antenna diodes as fanout and put
``sg13g2_buf_1`` fanout buffers on routed nets that it saw without wires.
Sign-off then found one path 0.259 ns short (run top-pins-repair)::

  8  191.1182  1.2075  1.1396  9.8726 ^ fanout8393/X (sg13g2_buf_1)
                                      -0.2588   slack (VIOLATED)

with ``u_vector2/u_macro/A_DIN[31]`` at 0.599 ns against 0.595 ns. The
second version leaves repair_design out and buffers only the drivers that
the extraction shows over their limits. It buffered 2 drivers, made 7 leaf
splits, added 8 hold buffers and routed 33 nets again, with no router or
antenna violation.

The table compares sign-off's slow-corner results.

==========================  ============  ============  ============
Item                        top-eco3      top-pins-     top-pins
                                          repair
==========================  ============  ============  ============
Setup (ns)                  +0.046        -0.259        +0.173
Hold, fast corner (ns)      +0.071        +0.101        +0.101
Pins over slew              34            1             0
Pins over capacitance       1             0             0
Clock pins over 150 ps      4             0             0
==========================  ============  ============  ============

4 Sign-off
----------

The whole ``signoff run signoff/mvpp.toml --record`` of run top-pins
(commit e807a29) gave SIGNOFF PASS with 30 checks passed in 151 minutes,
the DRC decks taking 9,042 s of it. The tiles and SRAMs were black boxes
in DRC and LVS, the tile having passed its own whole run on the same GDS.
The run wrote the top's figures to ``runs/signoff.csv``.

==================================  ==================
Figure                              Value
==================================  ==================
Setup, slow corner                  +0.173 ns
Hold, fast corner                   +0.101 ns
Static IR drop                      0.09% (1.12 mV)
Power, workload                     143.9 mW
Placed cells                        22,441
Router violations, DRC, LVS         0, clean, clean
==================================  ==================

The project's own checks on the same database all passed except the
column's utilization. Flat timing of both levels gave setup +0.173 ns and
hold +0.249 ns at the slow corner, setup +1.120 ns and hold +0.070 ns at
the fast corner, all 22 link groups held, and the skew across all core
registers was 0.649 ns slow and 0.361 ns fast. All 1,656 tile-to-tile
nets cross their channels straight on Metal3, and all twelve scan chains
shift their full length.

Not met
-------

The column is 52.8% full against the 52% ceiling (50.9% at placement).
The clock tree's 1,219 ``sg13g2_buf_8`` take 0.8 points of it. The
self-tests of the own checks were not run again on this database.
