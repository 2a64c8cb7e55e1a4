=======================
MVPP integration notes
=======================

1. Deliverables
===============

MVPP is integrated as one hard macro, ``mvpp``, which contains its four placed tiles. The tile
``mvpp_tile`` is delivered as well, because the top's netlist and parasitics refer to it for
flat timing and LVS at chip level. ``make views`` writes the views of both levels with the names
below.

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


Each timing model is written in a session with only its own corner loaded, so the fast model
carries fast clock-to-output times. A model holds the timing at the macro's ports, clock insertion
delay included, and none of the paths inside. The netlists contain the inserted scan chains.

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
stream budgets count from the mean clock arrival at MVPP's registers, which the timing models
include, so the chip's clock tree balances the estimator's and the interpolator's registers against
the ``clk`` pin with those models. ``clk`` enters on the notch face at its south end, next to tile
0, and ``pclk`` on the north edge.

4. Resets
=========

``rst_n`` and ``presetn`` are asynchronous, active low and synchronized inside MVPP, so the chip
can drive them from any source. Each must be held low for at least two cycles of its own clock.
The order of their release is free.

MVPP is ready for a field when ``cand_tready`` rises. That happens once tile 3 has left reset, five
``clk`` cycles after the core's synchronized release, and once the first configuration transfer
has reached the core, within 20 pclk cycles of the later of the two releases. The registers can be
written as soon as ``apb_pready`` is 1. To run the first field with other than the reset values,
complete the writes at least 20 pclk cycles before its first word is offered.

Either reset may be asserted alone at any time. ``rst_n`` alone abandons the field in progress and
keeps the registers. ``presetn`` alone restores the registers while the core runs on. Both are
specified in MVPP interface, section 6.

5. Estimator abutment and port budgets
======================================

The motion estimator is placed in the notch and abuts the column's notch face, where the candidate
stream pins are. Its candidate stream wires are therefore short, and most of the 3.4 ns input
budget is the estimator's own clock-to-output and logic. To keep fields back to back the estimator
must deliver a band of 1,920 words within a band's relaxation time, about 6,190 cycles at 12
sweeps.

The port budgets are listed below. Each is the part of the clock period used outside MVPP, counted
from the mean clock arrival at MVPP's registers, with a minimum of 0 ns for hold. Every port is
timed with an ``sg13g2_buf_4`` driver and a load of 10 fF.

+------------------+------------+------------+----------+------------------------+--------------------------+
| Interface        | Ports      | Edge       | Clock    | Input delay            | Output delay             |
+==================+============+============+==========+========================+==========================+
| Candidate stream | ``cand_*`` | Notch face | ``clk``  | 3.4 ns                 | 3.4 ns (``cand_tready``) |
+------------------+------------+------------+----------+------------------------+--------------------------+
| Vector stream    | ``vec_*``  | West       | ``clk``  | 4.2 ns                 | 4.2 ns                   |
|                  |            |            |          | (``vec_tready``)       |                          |
+------------------+------------+------------+----------+------------------------+--------------------------+
| APB              | ``apb_*``  | North      | ``pclk`` | 9 ns                   | 9 ns                     |
+------------------+------------+------------+----------+------------------------+--------------------------+


The resets are asynchronous inputs, and ``scan_mode`` is static. The scan ports are timed in the
shift mode constraints.

6. Power
========

MVPP has one supply, ``VDD`` with ``VSS``, for its cells and its SRAMs, whose ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins are joined to it. The supply pins are the TopMetal2 straps of the
top's grid, with TopMetal1 straps below them. The chip's grid connects to the TopMetal2 straps and
routes no other wiring on TopMetal1 or TopMetal2 over the macro.

The static IR drop limit of 3% a rail is measured from these pins and shared as 1.5% in the top and
1.5% in the tiles. The chip's own drop up to the pins is outside it.

7. Scan
=======

The scan ports are on the west edge. There are 12 chains, each running from ``scan_in[i]`` to
``scan_out[i]``, and assigned as below.

+--------------------+----------------------------------------------+
| Chain              | Registers                                    |
+====================+==============================================+
| 0 to 2             | The top's rising-edge registers, with the    |
|                    | pclk registers at the end of chain 2         |
+--------------------+----------------------------------------------+
| 3                  | The top's falling-edge SRAM input registers, |
|                    | followed by rising-edge registers            |
+--------------------+----------------------------------------------+
| 4 + 2k and 5 + 2k  | The two chains of tile k                     |
+--------------------+----------------------------------------------+


In shift mode ``scan_mode`` and ``scan_en`` are 1 and both clocks run at 25 MHz, in phase. With
``scan_mode`` at 1 every reset is taken straight from its port, so ``rst_n`` and ``presetn`` must be
held high while shifting. In functional operation ``scan_en`` and ``scan_mode`` must be 0. Chains
0 to 3 hold 954, 954, 952 and 954 registers, and the tile chains 849 (chains 4, 6, 8 and 10) and
848 (chains 5, 7, 9 and 11). The order of every chain is written beside the placed database of
each level (``mvpp.chains`` and ``mvpp_tile.chains``).

8. Keep-out over the notch
==========================

The notch north-east of the column belongs to the estimator. MVPP has no cells, wires, fill or pins
there. In the LEF the macro's size is its bounding box, and its obstructions cover the L alone, so
the estimator can be placed and routed in the notch. The chip must not route over the rest of the
macro on TopMetal1 or TopMetal2 (section 6).

9. Pin orders
=============

The pin orders are generated by the scripts that place the pins, so they always match the layout.
The tile's pin script writes ``mvpp_tile.pins`` and the top's floorplan script ``mvpp.pins`` into
the flow's results, and ``make views`` copies both to ``build/views/``. After a comment line naming
its generator, each line gives a pin's edge, its layer and its position along the edge in um. The
edges follow MVPP specification, section 5.4.

10. Sign-off status
===================

Sizes and margins in these notes are planned values until a run has measured them. The sign-off
results of each level, and every target still open with its best figure, are recorded in runs/ and
summarized in the README's table of targets. Until the README reports a passing sign-off of both
levels, the views in ``build/views/`` are preliminary.
