Round 4 and the ECO stage of the top
====================================

Round 4 of the top took the changes listed at the end of
``scan-and-routing.rst`` from global placement to GDS. The ECO stage
(``flow/top/eco.tcl``, ``make top-eco``) then repaired the routed database
on sign-off's extraction of each corner. Its second version (variant
``eco``, run top-eco2, commit ed04a23) is the top's routed database and GDS.
The picture ``runs/top/final-eco.png`` shows it, with the clock root, the
line repeaters and their wires in red.

1 Round 4
---------

Detailed routing of round 4 took 54 passes to reach no violation, against
three in round 3. The last violations sat at the pin edges of the vector
memories, on Metal4 inside the macros against their supply pins and on
Metal5 against the macro grid's straps::

  srcs: net:VSS net:u_vector2/net4662
  bbox = (1209.7600, 127.5200) - (1209.9600, 129.5200) on Layer Metal5

Antenna repair and a second detailed route left no violation. Sign-off's
extraction of the base database gave setup -1.007 ns on streamer nets with
up to 3.7 ns of slew, 30 pins over 300 fF, 29 clock pins over 150 ps at
the typical corner, and hold +0.021 ns. Every hold miss of round 3 in shift
mode was gone. The global route inside the tree hook moved only 12 leaves,
since global-route parasitics did not show the detours that sign-off's
extraction does.

2 ECO stage
-----------

The ECO reads the base database with sign-off's SPEF for the slow and fast
corners, and only new and resized cells move. The table gives its two
versions.

======================================  ==================  ==================
Step                                    First (eco1)        Second (eco2)
======================================  ==================  ==================
Clock line delays, lines 0 to 3         5, 4, 3, 3          6, 4, 4, 4
Leaf window below the late end          0.40 ns             0.35 ns
Leaf delay buffers                      343 at 311 leaves   577 at 410 leaves
Leaves upsized for clock slew           8                   11
Drivers buffered over slew or cap       none                7
Nets routed again                       698                 1022
Detailed route, antennas                0, 0                0, 0
======================================  ==================  ==================

In the first ECO, repair_design could not buffer some streamer nets that
cross the upper vector memories (``RSZ-0075 makeBufferedNet failed for
driver u_streamer/_1136_/Y``), so setup stayed at -0.258 ns with 4 ns of
slew, and flat skew came to 0.702 ns. The second ECO puts a
``sg13g2_buf_8`` beside every driver still over its limit.

3 Figures
---------

The table gives the worst slack of the second ECO's database in sign-off
(run started 09:11, slack in ns).

==========  ===========  ===========  ===========
Mode        Corner       Setup        Hold
==========  ===========  ===========  ===========
func        slow         +0.049       +0.272
func        typical      +0.958       +0.160
func        fast         +1.128       +0.064
shift       slow         +2.855       +0.272
shift       fast         +3.391       +0.064
==========  ===========  ===========  ===========

Flat timing of both levels with their sign-off parasitics
(``make flat-timing``, ``build/flat-final``) passed at both corners:

==================================  ==========  ==========
Item                                Slow        Fast
==================================  ==========  ==========
Setup                               +0.049      +1.124
Hold                                +0.249      +0.064
Link hold, 22 link groups           n/a         all pass
Skew, all core registers            0.638       0.362
==================================  ==========  ==========

The tile register means lie within 0.063 ns of each other at the slow
corner (2.979 to 3.042 ns), and the top's registers spread from 2.744 ns.
The column is 52.8% full, the tile-to-tile channels are 10.08 um with all
1,656 links straight on Metal3, and all twelve scan chains shift their full
length in the routed netlist.

Sign-off passed structure, bench, equivalence, crossings, placement,
antennas, parasitics, corners, slack, grid, IR drop (0.10% in the top),
power, macros, routing, RTL, gate simulation, constraints, coverage,
mutants and LVS, apart from the items of rows it no longer needed in
``signoff/pending``. It failed on:

* one SRAM input over its slew limit (``u_vector3/u_macro/A_DIN[38]``,
  0.630 ns against 0.595 ns) and eight pins over their capacitance limit,
  two of them SRAM outputs (``u_vector1/u_macro/A_DOUT[6]``, 73.9 fF
  against 64 fF);
* four register clock pins over 150 ps at the typical corner (179 ps).

Not checked
-----------

DRC of the second ECO's database was still running when this record was
written. The first clean route (round 3) passed the front, back and wells
decks and four of the six extra decks with no item; its two remaining
decks were stopped after 90 minutes to free the cores. The utilization of
the column is over 52% once the leaf delays, tree hold buffers and tile
antenna diodes are in.
