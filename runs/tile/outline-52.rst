Tile at the 52% outline
=======================

The tile's width was derived from the routed cells of run tile-corner-rc
(282,881 um2) at 52% of the 793.80 um core height, rounded to the site
grid: a core of 685.44 um (1,428 sites) and a die of 695.04 x 801.36 um
(556,977 um2, within the 557,000 um2 goal). The height still carries the
577 west pins at 1.26 um.

First run at the new width
--------------------------

Run tile-52 kept the old tree settings (a buffer every 50 um). Global
placement and global routing were read before detailed routing. The
placement picture shows the same arrangement as at the old width, with the
lane registers in the west band and the window in the south half. Global
routing closed with no overflow, at 62.6% of Metal2 and 62.9% of Metal3, so
the narrower core did not bring back the west-edge congestion. Setup at
global route was -1.016 ns before repair and -0.434 ns after it, and the
repair and hold buffers took the routed cells to 287,009 um2, or 52.75%::

  FAIL  util core      52.75% of 544102 um2
        52.75% is not under 52.5%

Cause and fix
-------------

The tree held 702 sg13g2_buf_8 (16,558 um2) for 1,697 flip-flops, most of
them repeaters of the 50 um spacing. That spacing had been chosen because
at 100 um the tree builder drove the 16 leaf buffers of a lane's gated tree
from one buffer. At 100 um with the fanout split that the top already used
(now shared in ``flow/common/clock_fanout.tcl``, three splits here), the
tree fell to 552 buffers. Hold repair stayed at about 1,080 delay cells,
nearly all on the link outputs that carry the minimum output delay of the
tile's ports (east_lane 300, west_return 92 and their port buffers).

The comparison was made on a copy of the placed database taken to global
route (run tile-52-d100), and the tile was then rebuilt from the tree stage
(run tile-52-final, the same figures).

================================  ============  ============
Figure                            tile-52       tile-52-final
================================  ============  ============
Tree buffers (sg13g2_buf_8)       702           552
Tree buffer area                  16,558 um2    13,020 um2
Hold delay cells                  1,099         1,081
Setup at global route, repaired   -0.434 ns     -0.390 ns
Cell area, routed                 287,009 um2   282,502 um2
Utilization, routed               52.75%        51.92%
Setup slack, sign-off             +0.089 ns     +0.117 ns
Hold slack, sign-off              +0.040 ns     +0.042 ns
Power, workload                   18.6 mW       17.7 mW
Static drop                       0.10%         0.09%
================================  ============  ============

Result
------

``signoff run signoff/mvpp_tile.toml --record`` on run tile-52-final gave
``SIGNOFF PASS mvpp_tile: 28 passed``, with the die-area goal met. The floorplan
check on the routed database passed every item::

  PASS  util core      51.92% of 544102 um2

Line coverage is 100% and branch coverage 97.7% in that run, and 27 of 30
mutants are caught. The routed tile's cells by unit are shown in
``final-tile.png``.
