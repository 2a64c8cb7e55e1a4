=======================
MVPP integration notes
=======================

1. Deliverables
===============

MVPP is integrated as one hard macro, ``mvpp``, which contains its four placed tiles. The tile
``mvpp_tile`` is delivered as well, because the top's netlist and parasitics refer to it for
flat timing and LVS at chip level. ``make views`` writes the views of both levels into
``build/views/`` with the names below, the tile first, since the top's timing models are written
with the tile's.

+-------------------------+----------------------------------------+-----------------------------------+
| View                    | Tile                                   | Top                               |
+=========================+========================================+===================================+
| Layout (GDS)            | ``build/views/mvpp_tile.gds``          | ``build/views/mvpp.gds``          |
+-------------------------+----------------------------------------+-----------------------------------+
| Abstract (LEF)          | ``build/views/mvpp_tile.lef``          | ``build/views/mvpp.lef``          |
+-------------------------+----------------------------------------+-----------------------------------+
| Timing model, slow      | ``build/views/mvpp_tile_slow.lib``     | ``build/views/mvpp_slow.lib``     |
+-------------------------+----------------------------------------+-----------------------------------+
| Timing model, fast      | ``build/views/mvpp_tile_fast.lib``     | ``build/views/mvpp_fast.lib``     |
+-------------------------+----------------------------------------+-----------------------------------+
| Netlist                 | ``build/views/mvpp_tile.v``            | ``build/views/mvpp.v``            |
+-------------------------+----------------------------------------+-----------------------------------+
| Parasitics, slow        | ``build/views/mvpp_tile_slow.spef``    | ``build/views/mvpp_slow.spef``    |
+-------------------------+----------------------------------------+-----------------------------------+
| Parasitics, fast        | ``build/views/mvpp_tile_fast.spef``    | ``build/views/mvpp_fast.spef``    |
+-------------------------+----------------------------------------+-----------------------------------+
| Constraints, func mode  | ``build/views/mvpp_tile_func.sdc``     | ``build/views/mvpp_func.sdc``     |
+-------------------------+----------------------------------------+-----------------------------------+
| Constraints, shift mode | ``build/views/mvpp_tile_shift.sdc``    | ``build/views/mvpp_shift.sdc``    |
+-------------------------+----------------------------------------+-----------------------------------+
| Pin order               | ``build/views/mvpp_tile.pins``         | ``build/views/mvpp.pins``         |
+-------------------------+----------------------------------------+-----------------------------------+


The views are made from the final database of each level: the tile's ``6_final.odb``, and the
top's in the variant that ``signoff/mvpp.toml`` names as ``top_results`` (now ``final``, the base
route followed by its four ECO rounds). Sign-off's extraction
(``signoff run --only parasitics``) is run first, and every view but the GDS is written from the
copy of the database that sign-off extracted, whose names match its SPEF. The views are written
as follows.

+------------------+--------------------------------------------------------------------------------+
| View             | Source                                                                         |
+==================+================================================================================+
| GDS              | The flow's final GDS. The top's contains the tile's GDS, merged by the flow.   |
+------------------+--------------------------------------------------------------------------------+
| LEF              | ``write_abstract_lef -bloat_occupied_layers``, with the top's obstructions     |
|                  | cut back to the L (section 8).                                                 |
+------------------+--------------------------------------------------------------------------------+
| Timing models    | ``write_timing_model`` on the routed database with sign-off's parasitics of    |
|                  | the one corner loaded in the session, clocks propagated.                       |
+------------------+--------------------------------------------------------------------------------+
| Netlist          | ``write_verilog`` without the fill cells. Antenna diodes are kept, because the |
|                  | extracted nets end on them. The top instantiates ``mvpp_tile`` four times as a |
|                  | module that it does not define.                                                |
+------------------+--------------------------------------------------------------------------------+
| Parasitics       | Sign-off's extraction, copied. The slow file gives its capacitance in units of |
|                  | 1.12 pF and the fast file in units of 0.88 pF, sign-off's spread of the kit's  |
|                  | nominal extraction. Names hold ``/`` as a character, with ``|`` as divider.    |
+------------------+--------------------------------------------------------------------------------+
| Constraints      | The mode's SDC as sign-off reads it, written by ``write_sdc`` on the routed    |
|                  | database and grouped by bus.                                                   |
+------------------+--------------------------------------------------------------------------------+
| Pin order        | The tile's, written by its pin script. The top's, written from its database.   |
+------------------+--------------------------------------------------------------------------------+


Each timing model is written in a session with only its own corner loaded, so the fast model
carries fast clock-to-output times. A model holds the timing at the macro's ports, clock insertion
delay included, and none of the paths inside. It is written from the flow's constraints, in which
the scan enable is free, so that the scan ports have arcs as well, and without driving cells,
which ``write_timing_model`` would count into every arc. The arcs are nominal: the 5% derates of
the SDC are not in them. The model also gives the supply pins as inputs without arcs. Its library
``comment`` states the mean clock arrival at the registers for each clock port, the point from
which the port budgets count (section 5).

The constraint views need no other file. Port delays are given with ``-reference_pin`` at the
clock pin of one register, the one nearest the mean clock arrival at both corners, as sign-off
sets them. The netlists contain the inserted scan chains.

2. Corners
==========

The views are given at the two corners below. A typical corner is used inside sign-off only.

+--------+----------------------+----------------------+------+-----------------+
| Corner | Cells                | SRAMs                | RC   | Checks          |
+========+======================+======================+======+=================+
| Slow   | ``slow_1p08V_125C``  | ``slow_1p08V_125C``  | Max  | Setup and hold  |
+--------+----------------------+----------------------+------+-----------------+
| Fast   | ``fast_1p32V_m40C``  | ``fast_1p32V_m55C``  | Min  | Hold            |
+--------+----------------------+----------------------+------+-----------------+


The kit characterizes its SRAMs' fast corner at -55 C only, and the fast views use those models
beside the cells' -40 C models.

3. Clocks
=========

The chip provides the two clocks below.

+----------+------------+-------------+--------------------------------------------------------------+
| Port     | func mode  | shift mode  | Requirement                                                  |
+==========+============+=============+==============================================================+
| ``clk``  | 118 MHz    | 25 MHz      | 50% duty cycle. The same clock as the interface registers of |
|          |            |             | the motion estimator and the interpolator.                   |
+----------+------------+-------------+--------------------------------------------------------------+
| ``pclk`` | 50 MHz     | 25 MHz      | Any phase relation to ``clk`` in func mode. In shift mode,   |
|          |            |             | in phase with ``clk`` from the same tester clock.            |
+----------+------------+-------------+--------------------------------------------------------------+


The clock is timed at a 50% duty cycle. The SRAM inputs are launched on its falling edge, so the
duty-cycle error of ``clk`` at the macro pin must fit within the 250 ps of setup uncertainty. The
stream budgets count from the mean clock arrival at MVPP's registers, so the chip's clock tree
must clock the estimator's and the interpolator's interface registers at the ``clk`` pin's edge
plus that mean arrival. ``clk`` enters on the notch face at its south end, next to tile 0, and
``pclk`` on the north edge.

The insertion delays are stated in each timing model: ``min_clock_tree_path`` and
``max_clock_tree_path`` give the earliest and latest register, and the comment gives the mean.
The tile's views of release 2.2 (run rebuild-8) give the figures below, for the rising edge.

+--------------------------+-----------+-----------+-----------+
| Tile, ``west_clock[0]``  | Earliest  | Latest    | Mean      |
+==========================+===========+===========+===========+
| Slow corner              | 1.785 ns  | 2.147 ns  | 1.962 ns  |
+--------------------------+-----------+-----------+-----------+
| Fast corner              | 0.725 ns  | 0.865 ns  | 0.788 ns  |
+--------------------------+-----------+-----------+-----------+


The top's views of the same run (its final database, variant ``finalb`` there) give the figures below, for the registers
clocked on the rising edge of each pin. The mean counts the top's own registers, as sign-off
does, and the earliest and latest arrivals are the model's.

+-------------------+---------+-----------+-----------+-----------+
| Top               | Corner  | Earliest  | Latest    | Mean      |
+===================+=========+===========+===========+===========+
| ``clk``           | Slow    | 2.186 ns  | 3.505 ns  | 3.032 ns  |
+-------------------+---------+-----------+-----------+-----------+
| ``clk``           | Fast    | 0.881 ns  | 1.530 ns  | 1.304 ns  |
+-------------------+---------+-----------+-----------+-----------+
| ``pclk``          | Slow    | 0.262 ns  | 0.283 ns  | 0.272 ns  |
+-------------------+---------+-----------+-----------+-----------+
| ``pclk``          | Fast    | 0.117 ns  | 0.128 ns  | 0.122 ns  |
+-------------------+---------+-----------+-----------+-----------+


The skew across all core registers, tiles included, is 0.580 ns at the slow corner and 0.352 ns
at the fast corner, against the limit of 0.7 ns, in flat timing of both levels with sign-off's
parasitics (run rebuild-8).

4. Resets
=========

``rst_n`` and ``presetn`` are asynchronous, active low and synchronized inside MVPP. Each must be
held low for at least two cycles of its own clock. The order of their release is free. Their paths
are bounded to one period of their own clock (8.474 ns for ``rst_n``, 20 ns for ``presetn``) and
have no hold requirement.

MVPP is ready for a field when ``cand_tready`` rises, within 20 pclk cycles of the later of the
two releases. The registers can be written as soon as ``apb_pready`` is 1. To run the first field
with other than the reset values, complete the writes at least 20 pclk cycles before its first
word is offered.

Each reset clears the handshake outputs of its domain as soon as it is asserted (MVPP interface,
section 1). Either reset may be asserted without the other, but only together with the reset of
the other end of each of its interfaces: the estimator's and the interpolator's stream registers
for ``rst_n``, and the APB master for ``presetn``. ``rst_n`` alone abandons the field in progress
and keeps the registers. ``presetn`` alone restores the registers while the core runs on. Both are
specified in MVPP interface, section 6. In shift mode both resets must be held high (section 7).

5. Estimator abutment and port budgets
======================================

The motion estimator is placed in the notch and abuts the column's notch face, where the candidate
stream pins are. Its candidate stream wires are therefore short, and most of the 3.4 ns input
budget is the estimator's own clock-to-output and logic. To keep fields back to back the estimator
must deliver a band of 1,920 words within a band's relaxation time, 6,202 cycles at 12 sweeps
(MVPP specification, section 3.6).

The port budgets are listed below. Each is the part of the clock period used outside MVPP, counted
from the mean clock arrival at MVPP's registers. The minimum delay is the least delay that the
outside may have, counted from the same point, for hold. Every port is timed with an
``sg13g2_buf_4`` driver and a load of 10 fF.

+------------------+------------------+------------+----------+-----------+-----------+-----------+-----------+
| Interface        | Ports            | Edge       | Clock    | Input     | Input     | Output    | Output    |
|                  |                  |            |          | maximum   | minimum   | maximum   | minimum   |
+==================+==================+============+==========+===========+===========+===========+===========+
| Candidate stream | ``cand_*``       | Notch face | ``clk``  | 3.4 ns    | 0 ns      | 3.4 ns    | 0 ns      |
+------------------+------------------+------------+----------+-----------+-----------+-----------+-----------+
| Vector stream    | ``vec_*``        | West       | ``clk``  | 4.2 ns    | 0 ns      | 4.2 ns    | 0 ns      |
+------------------+------------------+------------+----------+-----------+-----------+-----------+-----------+
| APB              | ``apb_*``        | North      | ``pclk`` | 9.0 ns    | 0 ns      | 9.0 ns    | 0 ns      |
+------------------+------------------+------------+----------+-----------+-----------+-----------+-----------+
| Scan, func mode  | ``scan_*``       | West       | ``clk``  | 2.5 ns    | 0 ns      | 2.5 ns    | 0 ns      |
+------------------+------------------+------------+----------+-----------+-----------+-----------+-----------+
| Scan, shift mode | ``scan_in*``,    | West       | ``clk``  | 16.0 ns   | 0 ns      | 16.0 ns   | 0 ns      |
|                  | ``scan_out*``    |            |          |           |           |           |           |
+------------------+------------------+------------+----------+-----------+-----------+-----------+-----------+


``cand_tready`` is the candidate stream's only output and ``vec_tready`` the vector stream's only
input. ``scan_out[2]`` ends on the pclk registers and is timed against ``pclk``. The stream and
APB budgets hold in shift mode as well. ``scan_mode`` is static in both modes. ``scan_en`` is 0 in
func mode, and in shift mode it changes between shift and capture within the window of section 7.

6. Power
========

MVPP has one supply, ``VDD`` with ``VSS``, for its cells and its SRAMs, whose ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins are joined to it. The supply pins are the top's horizontal
TopMetal2 straps, 4.00 um wide at a pitch of 60.48 um, which run across the L and are cut back at
the notch. Below them, TopMetal1 straps 4.00 um wide run upright at a twelfth of the tile pitch
(58.12 um) and land on the tiles' Metal5 supply pins and on the Metal5 straps over the SRAMs.

The chip's grid must connect to every TopMetal2 strap along its length, since sign-off feeds the
top over all its supply pin shapes. The chip routes no other wiring on TopMetal1 or TopMetal2 over
the macro.

The static IR drop limit of 3% a rail is measured from these pins and shared as below, since the
drops of the two levels add. The chip's own drop up to the pins is outside it.

+-------+-------------------------------------------+--------+-----------+--------------------+
| Level | Measured between                          | Limit  | Measured  | Run                |
+=======+===========================================+========+===========+====================+
| Top   | TopMetal2 pins and the tile pins and cells| 1.5%   | 0.088%    | rebuild-8          |
+-------+-------------------------------------------+--------+-----------+--------------------+
| Tile  | Metal5 pins and the tile's cells          | 1.5%   | 0.077%    | rebuild-8          |
+-------+-------------------------------------------+--------+-----------+--------------------+


7. Scan
=======

The scan ports are on the west edge. There are 12 chains, each running from ``scan_in[i]`` to
``scan_out[i]``, and assigned as below.

+--------------------+----------------------------------------------+-----------+
| Chain              | Registers                                    | Length    |
+====================+==============================================+===========+
| 0 and 1            | The top's rising-edge registers              | 954 each  |
+--------------------+----------------------------------------------+-----------+
| 2                  | The top's rising-edge registers, with the    | 952       |
|                    | pclk registers at its end                    |           |
+--------------------+----------------------------------------------+-----------+
| 3                  | The top's falling-edge SRAM input registers, | 954       |
|                    | followed by rising-edge registers            |           |
+--------------------+----------------------------------------------+-----------+
| 4 + 2k             | The first chain of tile k                    | 849       |
+--------------------+----------------------------------------------+-----------+
| 5 + 2k             | The second chain of tile k                   | 848       |
+--------------------+----------------------------------------------+-----------+


The chain files of run rebuild-8 give these lengths, and every chain shifted its full length in the
scan shift simulation of that run (``make scan-shift-top``). Chains 4 to 11 pass through the tiles west of their own tile as feedthroughs,
so chains 10 and 11 cross tiles 0 to 2 before they reach tile 3.

In shift mode ``scan_mode`` and ``scan_en`` are 1 and both clocks run at 25 MHz, in phase. With
``scan_mode`` at 1 every reset is taken straight from its port, so ``rst_n`` and ``presetn`` must be
held high while shifting. In functional operation ``scan_en`` and ``scan_mode`` must be 0. The
order of every chain is written beside the placed database of each level (``mvpp.chains`` and
``mvpp_tile.chains``).

``scan_mode`` is set before the clocks start and stays static. ``scan_en`` changes between shift
and capture while the clocks run, and reaches the scan enable (``SCE``) pin of every scan
flip-flop and clock gate of both levels through the column and up to three tile feedthroughs. The
tester must change ``scan_en`` between 4 and 12 ns after a rising edge of ``clk`` at its port, so
a change comes at least 28 ns before the next rising edge and 8 ns before the next falling edge,
which clocks the SRAM launch registers of chain 3. Flat timing of both levels in shift mode, with
sign-off's parasitics and ``scan_en`` changing in that window, meets setup at the next edge and
hold at this one on all 10,863 pins at both corners (``make scan-enable-timing``, run
rebuild-8). The least setup slack is 3.208 ns at the slow corner, at a falling-edge SRAM launch
register, and the least hold slack 3.480 ns, so the window could stretch from 0.5 to 15.2 ns. The
arrivals below count from the change at the port.

+--------+-------+----------------+--------------+----------------+--------------+
| Level  | Pins  | Slow, earliest | Slow, latest | Fast, earliest | Fast, latest |
+========+=======+================+==============+================+==============+
| Top    | 3,851 | 2.385 ns       | 12.478 ns    | 0.807 ns       | 4.114 ns     |
+--------+-------+----------------+--------------+----------------+--------------+
| Tile 0 | 1,753 | 7.702 ns       | 13.128 ns    | 2.513 ns       | 4.368 ns     |
+--------+-------+----------------+--------------+----------------+--------------+
| Tile 1 | 1,753 | 9.427 ns       | 15.276 ns    | 3.106 ns       | 5.104 ns     |
+--------+-------+----------------+--------------+----------------+--------------+
| Tile 2 | 1,753 | 11.153 ns      | 17.424 ns    | 3.698 ns       | 5.839 ns     |
+--------+-------+----------------+--------------+----------------+--------------+
| Tile 3 | 1,753 | 12.878 ns      | 19.572 ns    | 4.291 ns       | 6.575 ns     |
+--------+-------+----------------+--------------+----------------+--------------+

8. Keep-out over the notch
==========================

The notch north-east of the column belongs to the estimator. Its corners lie at (2,285.28, 821.52)
and (5,104.80, 1,622.88) um in the macro's coordinates, and MVPP has no cells, wires, fill or pins
there. Placement is blocked from the top of the tile row, 811.44 um, and the 10.08 um strip
between the tile row and the notch carries the ends of the top's grid.

In the LEF the macro's size is its bounding box, 5,104.80 x 1,622.88 um.
``write_abstract_lef -bloat_occupied_layers`` obstructs every occupied layer over the whole
bounding box, notch included, because the layout's own routing obstruction lies in the notch.
``make views`` therefore cuts each obstruction back to two rectangles, the column west of the
notch and the band south of it, on every layer from Metal1 to TopMetal2, so the estimator can be
placed and routed in the notch. The chip must not route over the rest of the macro on TopMetal1
or TopMetal2 (section 6).

9. Pin orders
=============

The tile's pin script writes ``mvpp_tile.pins`` into the flow's results, and ``make views`` copies
it. ``make views`` writes ``mvpp.pins`` from the top's final database. After a comment line naming
its generator, each line gives a pin's edge, its layer and its position along the edge in um (y
on the west and east edges and on the notch face, x on the north edge). The top's edges are
``west``, ``north`` and ``notch``, and follow MVPP specification, section 5.4.

10. Check of the views
======================

``make views-check`` reads the views of both levels again and holds them to each other. The items
are below.

+----------------+----------------------------------------------------------------------------------+
| Item           | Requirement                                                                      |
+================+==================================================================================+
| files          | Every view can be read: the LEF, both models, the netlist (Yosys, with every     |
|                | cell as a black box from its Liberty), both SPEF files, both SDC files, the pin  |
|                | order, and the GDS, which must hold a structure named after the level.           |
+----------------+----------------------------------------------------------------------------------+
| pin names,     | The LEF's signal pins, both models, the netlist, both SPEF files and the pin     |
| directions,    | order have the same pins, directions and bus widths.                             |
| bus widths     |                                                                                  |
+----------------+----------------------------------------------------------------------------------+
| pin edges,     | Each LEF pin has one shape, on the edge and layer of ``flow/tile/targets.tcl``   |
| pin order      | or ``flow/top/targets.tcl``, and the pin order gives the same edge, layer and    |
|                | position.                                                                        |
+----------------+----------------------------------------------------------------------------------+
| supply pins    | A power and a ground pin, on the level's supply layer only.                      |
+----------------+----------------------------------------------------------------------------------+
| notch          | No pin or obstruction reaches into the notch's keep-out more than the 15 um of a |
|                | channel, and the obstructions still reach the east and north edges.              |
+----------------+----------------------------------------------------------------------------------+
| netlist        | The macros of the targets as instances of modules that the netlist does not      |
|                | define, and every flip-flop a scan flip-flop.                                    |
+----------------+----------------------------------------------------------------------------------+
| sdc, read back | Every port and pin that the SDC files name exists, and OpenSTA reads the         |
|                | netlist, both SPEF files and each SDC without a warning.                         |
+----------------+----------------------------------------------------------------------------------+
| port budgets   | Each model's arcs leave the outside at least its budget at both corners (top:    |
|                | ``cand_*``, ``vec_*`` and ``apb_*`` from ``signoff/mvpp.limits.toml``; tile: the |
|                | links from ``signoff/mvpp_tile.toml``).                                          |
+----------------+----------------------------------------------------------------------------------+


The budget slack of an input is the period, less the setup uncertainty, the setup arc, the mean
arrival and the input budget. For an output it is the period plus the mean arrival, less the
uncertainty, the budget and the clock-to-output arc at the budget's 10 fF load plus the model's
own output capacitance. Hold and the minimum budgets are judged alike with the shortest arcs. The
tile's scan ports are left out, because its model holds scan mode at 0 and its chains only pass
through. Ports that the sign-off configuration lists as constant or unread may have no arc.

The budget check reads nominal arcs, while sign-off times the layout with 5% derates and from the
clock arrival at the reference register. For the tile's ``west_lane[5]`` at the slow corner its
setup and hold slacks both came out 0.15 ns above those of a timing session on the layout with the
same SDC and parasitics, so it does not stand in for sign-off's timing. The tile's views of
release 2.2 pass every item, with the least budget slack 0.067 ns (a west output minimum), and so do the top's
views, with the least budget slack 0.160 ns (an APB output minimum).

``make views-check-selftest`` first checks the views as built, which must pass, and then copies of
them with one fault each, on which the check must fail with the expected line: a LEF pin renamed,
a LEF pin moved to the south edge, a slow setup arc 10 ns longer, a missing view, and for the top
a TopMetal2 obstruction over the notch.

11. Sign-off status
===================

The views in ``build/views/`` are those of release 2.2, written in run rebuild-8 by ``make
views``, and for the top by ``make views-top`` from its final database (commits 53f3343 and
8d127f3, ``runs/release/rebuild-8.rst``). Release 2.2 is not signed off. The tile gave SIGNOFF
PASS in its whole run (28 checks). The top's whole run on that database passed every check that
had ended, 27 of them through LVS, and on the database before its antenna repair it failed the
power goal (125.55 mW against 123.5 mW), and its DRC with the kit's extra rules gave no verdict,
since one part of the deck had not finished after 180 minutes. These misses stand in
``signoff/pending``. The views check, the scan shift simulation, the scan enable timing, flat
timing, the floorplan, crossing, diode and strict antenna checks are the project's own and passed
on these databases. Release 2.1's views (run rebuild-6, commit 0659224) are the last signed off.

12. Workload power
==================

Release 1.2 draws 137.24 mW on the testbench's workload run at the typical corner, as sign-off's
power check gives it (runs power-base-tile and power-base-top, ``runs/power/breakdown.rst``). The
main items are listed below.

+--------------------------------------------------+-----------+
| Item                                             | Power     |
+==================================================+===========+
| Top, its own cells and SRAMs                     | 66.25 mW  |
+--------------------------------------------------+-----------+
| Top, of which the 13 SRAMs                       | 23.38 mW  |
+--------------------------------------------------+-----------+
| Top, of which the clock tree                     | 17.3 mW   |
+--------------------------------------------------+-----------+
| Tile, each of four                               | 17.75 mW  |
+--------------------------------------------------+-----------+
| Tile, of which the clock tree                    | 4.48 mW   |
+--------------------------------------------------+-----------+
| Total                                            | 137.24 mW |
+--------------------------------------------------+-----------+


Release 2.0 reduces this power by the measures below, with the function, the ports and the
clock frequency unchanged.

+------------------+-------------------------------------------+-----------------------------------+
| Measure          | Change                                    | Reason in release 1.2             |
+==================+===========================================+===================================+
| SRAM wrappers    | The read-data register is clocked through | The candidate bank wrappers'      |
|                  | a clock gate that opens in the cycle      | 1,128 registers drew 6.205 mW,    |
|                  | after a read. Each feeder passes the      | clocked in every cycle while a    |
|                  | loader's write data only while the loader | bank is read in 47.7% of cycles.  |
|                  | fills its own stripe.                     | The macros' data pins drew 1.19   |
|                  |                                           | mW following the loader's write   |
|                  |                                           | data.                             |
+------------------+-------------------------------------------+-----------------------------------+
| Tile clock tree  | Built of ``sg13g2_buf_4`` in place of     | The tree buffers drew 4.48 mW of  |
|                  | ``sg13g2_buf_8``, and of ``sg13g2_buf_2`` | the tile's 17.75 mW.              |
|                  | where a buffer drives at most four pins   |                                   |
|                  | within 60 um. The tile's outline is       |                                   |
|                  | derived again from the smaller cell area. |                                   |
+------------------+-------------------------------------------+-----------------------------------+
| Top clock tree   | Tree buffers whose nets span less than    | The tree buffers drew 13.5 mW of  |
|                  | 100 um are ``sg13g2_buf_4``.              | the top's 62.2 mW in the first    |
|                  |                                           | release 2.0 implementation.       |
+------------------+-------------------------------------------+-----------------------------------+
| Feeders, loader  | The feeders' vector write data and the    | 238 registers clocked in every    |
|                  | loader's field and bank settings are      | cycle drew 1.19 mW, while a       |
|                  | clocked through gates that open only when | vector memory is written in 23%   |
|                  | they load.                                | of cycles and the settings load   |
|                  |                                           | once a band.                      |
+------------------+-------------------------------------------+-----------------------------------+


Every new clock gate is opened by ``scan_en`` in shift mode, as the other gates are.

Release 2.0's second implementation draws 122.997 mW on the same workload (runs power-tile-e and
power-top-e, ``runs/power/attempt-2.rst``), 10.4% below release 1.2. Its main items are listed
below.

+--------------------------------------------------+-----------+-----------+
| Item                                             | 1.2       | 2.0       |
+==================================================+===========+===========+
| Top, its own cells and SRAMs                     | 66.25 mW  | 58.31 mW  |
+--------------------------------------------------+-----------+-----------+
| Top, of which the 13 SRAMs                       | 23.38 mW  | 22.47 mW  |
+--------------------------------------------------+-----------+-----------+
| Top, of which the clock tree and its delays      | 17.3 mW   | 13.3 mW   |
+--------------------------------------------------+-----------+-----------+
| Tile, each of four                               | 17.75 mW  | 16.17 mW  |
+--------------------------------------------------+-----------+-----------+
| Tile, of which the clock tree                    | 4.48 mW   | 3.06 mW   |
+--------------------------------------------------+-----------+-----------+
| Total                                            | 137.24 mW | 123.00 mW |
+--------------------------------------------------+-----------+-----------+

Release 2.2 draws 125.55 mW on the same workload (run rebuild-8), 60.49 mW in the top's own cells
and SRAMs and 16.265 mW in each tile, over the goal of 123.5 mW. Against run rebuild-7 (123.49 mW),
1.99 mW of the rise is in the delay buffers that the top's four ECO rounds put ahead of its clock
leaves (1,576, against 444).

Release 2.0's die is 5,074.08 x 1,622.88 um, with a column of 2,285.28 um and tiles of
679.68 x 801.36 um. Release 2.2's is 5,104.80 x 1,622.88 um, with the same column and tiles of
687.36 x 801.36 um.

13. Antenna protection
======================

Every input of both levels is protected inside its level, so that a wire of the chip, or of the
top, that ends on an input pin needs no diode for the gates behind it. The flow places an
``sg13g2_antennanp`` diode over each pin of the table below, and legalisation moves it to the
nearest free site. A cell that drives the net from within the same reach, such as the tie cells
grouped along the SRAM edges, does the diode's work. Clock nets take their diodes after the
clock tree is built. The table gives the pins of release 2.2 (run rebuild-8).

+------------------------------------------------------+-------+-------+
| Pin                                                  | Level | Pins  |
+======================================================+=======+=======+
| Gate on the net of an input port                     | Tile  | 552   |
+------------------------------------------------------+-------+-------+
| Input port that no gate uses, beside the pin         | Tile  | 1     |
+------------------------------------------------------+-------+-------+
| SRAM input                                           | Top   | 3,298 |
+------------------------------------------------------+-------+-------+
| Tile input on a net that the top drives              | Top   | 552   |
+------------------------------------------------------+-------+-------+
| Gate on the net of an input port or of a tile output | Top   | 274   |
+------------------------------------------------------+-------+-------+
| Input port that no gate uses, beside the pin         | Top   | 22    |
+------------------------------------------------------+-------+-------+

A tile-to-tile net has no row beside its pins, because the channels are blocked, and is protected
by the diodes inside the receiving tile. Each output port of both levels is driven by a buffer
whose diffusion joins the pin only through the pin's layer (Metal3 on the tile's edges, Metal2 or
Metal3 on the top's), so the chip must give a diode to a gate of its own that such a wire reaches
below that layer. The tile holds 820
diodes and the top 2,359 of its own, those that the router's antenna repair and the top's ECO
rounds add included. Where an ECO round's antenna repair leaves a net over the limit, the round
places a diode beside every gate of that net and routes it again (3 diodes in run rebuild-8).

``make diode-check`` holds both final databases to the table with a reach of 110 um. Among the
port buffers along the tile's west edge the rows are full, and 18 of the tile's 553 pins have their
nearest diode 50 to 101 um away. ``make antenna-strict`` measures the final GDS of each level, the
tiles' and SRAMs' layouts included, with the kit's antenna deck edited so that a diode or driver
counts for a layer only when the net up to that layer joins it. The limit is a cumulative ratio of
metal to gate area of 200, and ratios up to 220 are accepted. The results of run rebuild-8 are
below.

+-------------------------------+---------------+---------------------------------------------+----------------+----------+
| Level                         | Nets over 220 | Nets 200 to 220                             | Highest ratio  | Run time |
+===============================+===============+=============================================+================+==========+
| Tile                          | 0             | 1                                           | 202.22, Metal3 | 176 s    |
+-------------------------------+---------------+---------------------------------------------+----------------+----------+
| Top, tiles and SRAMs included | 0             | 1 (the tile's, once for its four instances) | 202.22, Metal3 | 1,082 s  |
+-------------------------------+---------------+---------------------------------------------+----------------+----------+
