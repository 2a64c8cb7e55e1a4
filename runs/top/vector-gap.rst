Column at the 52% outline
=========================

The column was widened from 2,280.96 to 2,316.48 um, which its SRAMs
(1,533,707 um2) and the cells of run top-pins (421,360 um2) need at 52% of
the 1,622.88 um die height, rounded down to the site grid. With tiles of
695.04 um the die is 5,166.72 x 1,622.88 um, or 8,384,967 um2 against the
8,385,000 um2 goal. The SRAMs keep their places from the west edge, so the
35.5 um go to the strip east of them.

First route (run top-52-r1)
---------------------------

Global routing of the placed database alone (30 passes) already left 15
edges over capacity, and after the tree 60 passes left 19 to 25, all on
Metal4 and Metal5 at x = 1,160 to 1,750 um, along the top of vector memory
3 and the bottom of the candidate bank a1::

  Metal4          456033         64540           14.15%             0 /  1 / 18
  Metal5          755708        125037           16.55%             2 /  0 /  7

The nets over capacity join the vector channel to the gap under the banks,
for instance ``u_boundary/_025_`` from a NAND gate at (1,561, 413) to a
register at (1,516, 209). Vector memory 3 closes Metal1 to Metal4 between
them, so the only upright ways are the 80.64 um gap between the vector
pairs and the strip east of the SRAMs. Taking clock non-default rules off
every net did not help (37 edges over). With congestion allowed, the
incremental route after repair kept iterating for more than 20 minutes, and
the run was stopped.

Fix (run top-52)
----------------

The vector pairs stand 120.96 um apart instead of 80.64 um, which widens
the one upright passage in the middle of the channel by half and moves
vector memories 2 and 3 40.32 um east, still inside the candidate banks'
span. Global routing then closed in 39 seconds with no edge over capacity::

  Total          1763127        338351           19.19%             0 /  0 /  0

====================================  =============  =============
Figure                                top-52-r1      top-52
====================================  =============  =============
Gap between the vector pairs          80.64 um       120.96 um
Overflow after 60 passes              25 edges       0
Global route run time                 417 s          39 s
Hold buffers at the tree stage        462            524
====================================  =============  =============

Detailed routing of run top-52 ended with three shorts to VSS on Metal5 at
the pin edge of vector memory 2 (y = 127.5 to 129.5 um), where the last
stripe of the SRAM grid reaches 0.66 um past the macro's edge::

  violation type: Short  srcs: net:vector_read_data\[102\] net:VSS
  bbox = (1695.4000, 127.5200) - (1695.6000, 129.5200) on Layer Metal5

The first ECO run routed the three nets again from a new global route
twice, and the detailed router stayed at 15 to 18 violations for more than
50 passes each time, so it was stopped. The ECO now takes out, on every
mirrored SRAM, the grid stripe that crosses the pin edge and the vias
inside it (three stripes, each SRAM keeps the rest of its grid), and its
detailed route then ended with no violation after 20 passes.
