Scan, vector channel and the first clean route of the top
=========================================================

Rounds 2 and 3 of the top took the scanned netlist from placement to GDS
against the routed tile's views (726.24 x 801.36 um). Round 3 routed with
no violation and went through a whole sign-off run. Its figures decided the
changes of round 4, listed at the end.

1 Scan chains
-------------

Flip-flops become scan cells in the floorplan hook, ahead of the grid, and
``flow/top/place_post.tcl`` stitches them after global placement. The first
stitching put the 887 falling-edge SRAM input registers alone on chain 3.
Placement then missed setup on its ends in functional mode::

  0* | ... | -1.302 | ... | scan_out[3]
  0* | ... | -0.731 | ... | u_boundary_memory/launch_enable$_DFF_N_/SCD

The second line came from the 4.2 ns functional budget on ``scan_in[3]``
against a register that samples on the falling edge. Chain 3 now starts
with the falling-edge registers and ends with the 67 rising-edge registers
nearest its last one, so its output launches on a rising edge, and the scan
ports take the tiles' functional budget of 2.5 ns each way. The chains hold
954, 954, 952 and 954 registers.

The scan shift simulation of the placed top found ``scan_out[0]`` tied low
in every written netlist. Stitching had moved the port off a shared tie
net that kept the port's name and eight other loads. ``scan_drive_output``
now renames such a net. All twelve chains then shifted their full length.

2 Vector memory channel
-----------------------

Round 2 closed Metal4 over every SRAM. The macros' Metal4 obstruction is a
set of upright strips with gaps of about 3.3 um, closed by cross bars 39 um
from both edges, so no wire can cross a macro on Metal4, while the global
router counted the gaps as tracks. This is where round 1's detailed route
kept its last Metal4 shorts.

With the gaps closed, the global route of round 2 had no overflow but sent
49 nets of the vector memory channel on detours of 3 to 8 times their
length::

  net                          hpwl (um)   routed (um)
  u_vector3/net4618                  624          4889
  net5482                            941          4882
  u_vector3/net5737                  370          4572

and missed setup by 2.26 ns at ``u_vector3/u_macro/A_DIN[10]``. Traffic
from the channel can leave northward only through the gaps beside the
vector memories. Round 3 widened the channel from 90.72 to 131.04 um and the
gaps from 20.16 and 40.32 um to 40.32 and 80.64 um, taking the room from
the gaps between the macro rows (100 to 80.64 um). Sixteen nets still take
detours, the longest 1.9 mm.

Hold repair at round 2's global route took 30 minutes for 142 endpoints.
The tree's repair now keeps a hold margin of 0.15 ns (698 hold buffers in
round 3), and round 3's global route repaired 16 endpoints in seconds.

3 Clock lines
-------------

With the routed tile's views, the matched lines left tile 3's root 0.21 ns
ahead of tile 0's on placement parasitics, so round 3 trimmed the lines
with 3, 3, 3 and 4 ``sg13g2_buf_8`` at tile 0's pins. Flat timing of the
routed round 3, with both levels' sign-off parasitics, showed the opposite.
A tile crossing is about 0.11 ns slower than a top stage once routed, and
tile 3's registers came last::

  level    registers  earliest      mean    latest    spread
  top           3749     2.404     2.804     3.297     0.893
  u_tile0       1697     2.535     2.736     3.023     0.488
  u_tile3       1533     2.861     3.069     3.349     0.488

The top's own registers spread over 0.89 ns, against 0.55 ns on the tree's
placement parasitics. The latest are the SRAM input registers of the
north-east bank pairs, behind clock wires that detour round the SRAMs.

4 Figures of round 3
--------------------

The table gives the stages of round 3 (slack in ns, slow corner for setup,
fast corner for hold; flow reports up to global route, sign-off after).

====================  ========  =========  ========  ==========  ==========
Stage                 Setup     Hold       Overflow  DRC         Cell area
====================  ========  =========  ========  ==========  ==========
Tree and repair       +0.165    +0.150     n/a       n/a         397,990
Global route          +0.084    +0.050     0         n/a         404,152
Detailed route        n/a       n/a        n/a       0, 3 passes 404,228
Sign-off              -0.281    -0.089     n/a       see below   404,228
====================  ========  =========  ========  ==========  ==========

Sign-off passed LVS, routing, antennas, placement, macros, the power grid
items but one, parasitics, corners, constraints and mutants. It failed on:

* setup in functional mode, -0.281 ns from ``u_streamer/tag[21]`` to
  ``u_streamer/vec_tdata[14]``, 12 endpoints, on detoured channel nets;
* hold at the fast corner, -0.089 ns on three chain links in
  ``u_bank_b3``;
* hold in shift mode on functional paths from pclk to clk (-1.98 ns) and
  on ``scan_out[2]`` (-1.06 ns), which chain 2's pclk registers drive;
* 37 pins over the 300 fF limit (feeder lane outputs, up to 442 fF) and
  19 over the slew limit, and 23 register clock pins over 150 ps at the
  typical corner;
* four scan ports without a port buffer, and 19 do-not-touch cells with
  no supply connection (so the IR drop could not be computed);
* the top's gate simulations from seeds 2 and 3, where a tile assertion
  fired at the first clock edge (section 5).

Flat timing of round 3 (``build/flat-r3s``) gave setup -0.281 ns, hold
+0.009 ns and skew 0.945 ns at the slow corner. The column came to 52.3%
utilization in the final database (50.9% at placement).

5 Changes for round 4
---------------------

* Line trims of 4, 3, 2 and 2 buffers, from the routed figures.
* A global route inside the tree hook, and delay buffers ahead of each leaf
  more than 0.4 ns ahead of the late end; sink clusters of at most 40 um.
* Supply connections for the do-not-touch cells, and port buffers on the
  stitched scan ports.
* Setup and hold margins of 0.15 and 0.10 ns, and cap and slew margins of
  20% for the repairs after the tree.
* ``scan_out[2]`` timed against pclk, and functional paths from pclk to
  clk false in shift mode.
* The tile's assertions wait for a first reset, since in gate simulation a
  tile east of another could take its first clock edge before its reset
  arrived through the forwarding registers.

Not checked
-----------

The stock final report's pictures are not written: the clock tree viewer
stops with signal 11 after every result file is written, so the top's
final-report hook ends the step there.
