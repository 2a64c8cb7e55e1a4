Top clock tree at its cause
===========================

The routed top of run top-pins balanced its registers only after routing:
its ECO added 577 leaf delay buffers ahead of 410 leaves (run top-eco2),
and its tree held 1,219 ``sg13g2_buf_8``, 0.8 points of the column. The
causes were read from the tree stage's own reports and from a study on
one placed database (run top-tree-study, placement views of the tile at
the 52% outline), in which only the tree settings changed.

1 Findings
----------

Depth of the tree
  With a buffer every 100 um across a column 2.3 mm wide, the longest
  branches from the port at the column's east edge had more than 20 stages,
  so the top's registers came 2.75 ns after the port at the slow corner and
  the tree took 1,174 buffers. The variation of each register's arrival
  between the placement estimate and global route grows with that depth.
  A buffer of the tree (``sg13g2_buf_8``) drives 250 um of Metal4 with
  little slew, so the spacing was raised to 250 um.

Estimate against route
  Against placement parasitics, global routing moved single registers by
  -0.14 to +0.12 ns (2nd to 98th percentile) at 100 um and by -0.22 to
  +0.10 ns at 250 um, mostly where clock wires detour round the SRAMs. The
  tree stage already balanced leaves on a global route, but only those
  more than 0.4 ns ahead of the late end (24 registers), and the ECO then
  did the rest at 0.35 ns on sign-off parasitics. The tree stage now
  delays every leaf more than 0.3 ns ahead (610 registers in the study).

Gated subtrees
  Each gated net is built as a tree of its own, so its registers come
  -0.2 to +0.65 ns off the ungated mean. The tree stage delays each gate
  to the mean, as before (18 buffers in run top-52).

Order of the balance steps
  The delay ahead of ``clock_top_root`` was set before the tile clock lines
  got their delays, so the top's registers ended 0.42 ns after the tiles'
  (2.754 against 2.335 ns in the study at 100 um). It is now set after
  them, and with the shorter tree it adds five ``sg13g2_buf_2`` at the root,
  common to every register of the top.

A leaf buffer of ``sg13g2_buf_4`` in place of ``sg13g2_buf_8`` (study
variant d250b4) spread the registers over 1.95 to 2.71 ns against 1.96 to
2.58 ns, and needed 96 leaf delays against 26, so the leaves stay
``sg13g2_buf_8``.

2 Study figures
---------------

The table gives the tree stage of one placed database at the slow corner.

==========================================  ==============  ==============
Figure                                      100 um          250 um
==========================================  ==============  ==============
Tree buffers from the builder               1,174           954
Top registers, mean, placement              2.758 ns        2.168 ns
Top registers, 2nd to 98th, placement       2.671-2.902 ns  2.057-2.342 ns
Top registers, 2nd to 98th, global route    2.541-2.936 ns  1.953-2.322 ns
Top registers, full range, global route     2.509-3.185 ns  1.867-2.472 ns
Hold buffers at the tree stage              599             514
==========================================  ==============  ==============

3 Before and after
------------------

Run top-52 is the top at the 52% outline with the changes above. The ECO
figures come from its first ECO round on sign-off parasitics, the skew from
flat timing of each run's final database.

===========================================  ===============  ===============
Figure                                       top-pins         top-52
===========================================  ===============  ===============
Tree buffers (``sg13g2_buf_8``), routed      1,219            974
Tree buffer area                             28,753 um2       22,974 um2
Leaf delays at the tree stage                3 (0.4 ns)       52 at 52 leaves
Delays at the root                           0                5
ECO leaf delays                              577 at 410       173 at 143
ECO leaves upsized for clock slew            11               15
Skew, all core registers, flat, slow         0.649 ns         0.662 ns
Skew, all core registers, flat, fast         0.361 ns         0.356 ns
===========================================  ===============  ===============

The spread that the ECO starts from is still 2.456 to 3.188 ns at the slow
corner on sign-off parasitics (late end 3.050 ns), because the detours
round the SRAMs are only seen once the tree is routed. The tree stage
cannot remove that part, and the ECO keeps it.

4 ECO rounds of run top-52
--------------------------

The table gives the three rounds on the routed base database. Each round
reads sign-off's extraction of the database before it, and each result
line is sign-off's slack, electrical and clock checks on the round's
database.

=============================  ===================  ===================  ===================
Step                           eco (full)           pins (electrical)    trim (electrical)
=============================  ===================  ===================  ===================
Leaf delays                    173 at 143 leaves    none                 none
Leaves upsized, threshold      15, 0.15 ns          0, 0.15 ns           8, 0.11 ns
Clock leaf splits              0                    12                   3
Drivers buffered               6                    2                    1
SRAM grid stripes removed      3                    none                 none
Nets routed again              465                  70                   44
Setup, slow                    -0.200 ns            passed               +0.268 ns
Hold, fast                     +0.089 ns            passed               +0.084 ns
Electrical                     2 pins over          1 pin over           pass
Clock slew, typical            2 pins over          2 pins over          pass
=============================  ===================  ===================  ===================

The pins round ran with a leaf threshold of 0.15 ns, before the threshold
became 0.11 ns and the split also reached sinks north and south of a leaf
(commit 285901a). A rebuild from the committed scripts applies 0.11 ns in
both electrical rounds, so its database will differ in a few clock leaves
from the one recorded here. Its figures for the pins round were read from
the summary lines of a whole sign-off run that was stopped in DRC once the
trim round had replaced that database.
