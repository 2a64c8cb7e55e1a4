SRAM grid stripes at the SRAM edges, removed before routing (runs edge-stripes-1 and -2)
=========================================================================================

Cause
-----

The SRAM grid (``flow/top/pdn.tcl``) puts 2.00 um Metal5 stripes at a
15.12 um pitch over each SRAM. The last one reaches 0.66 um past the
SRAM's north edge. On a mirrored SRAM that edge carries the pins, and the
base route of runs top-52 and rebuild-1.0 ended with shorts to those
stripes (six in rebuild-1.0, on vector memory 2, all at y = 127.5 um). The
detailed router spent most of its 83 minutes in rebuild-1.0 on them. The
first ECO round (``flow/top/eco.tcl``, full mode) removes the stripes and
their vias and routes the nets again, and its route ends clean.

Attempts
--------

Both runs moved the removal from the ECO to the end of the PDN step
(``POST_PDN_TCL``), with everything else as at commit fb8e525. Neither
change is committed.

1. **edge-stripes-1:** the ECO's rule as it stands, taking out only
   stripes that cross a mirrored SRAM's north edge. The PDN step removed
   three. Detailed routing met the same kind of short on the stripe that
   crosses unmirrored vector memory 1's north edge (y = 377 to 379 um),
   and had two violations left at its 52nd iteration. The run was stopped
   there.
2. **edge-stripes-2:** every stripe that crosses an SRAM's north or south
   edge, five in all (the three mirrored ones and those above vector
   memories 1 and 3). The databases were alike up to the pin placement,
   but after global placement 15,207 of the 15,321 instances that both
   runs hold stood elsewhere than in rebuild-1.0 (the placer's repair
   names and adds its own buffers, 16,081 instances against 16,089). The
   five stripes were the only difference in the placer's input:

   - Global routing needed extra iterations and turned off the non-default
     rule of one clock net (GRT-0273, ``clknet_1_1_0_clock_gated3``).
     It ended with no overflow after 257 s, against 45 s in rebuild-1.0.
   - ``repair_design`` after global routing then made no progress past
     its 7,000th net for over 10 minutes. The same step takes 17 s in
     rebuild-1.0.
   - A backtrace of the stalled process showed ``repair_design`` buffering
     one long wire repeater by repeater (``repairNetWire`` nested over ten
     levels), each repeater's parasitics asking for an incremental global
     route that ran the maze stage (``updateDirtyRoutes``,
     ``mazeRouteMSMD``).
   - The run was stopped before detailed routing, twice, at the same
     point.

Next step
---------

The stall comes before detailed routing, so the second attempt says
nothing yet about the router's time. The net that ``repair_design``
buffers is still to be named (its slew or length against the run
rebuild-1.0), and the change must then go through a whole top run before
it replaces the ECO's removal.
