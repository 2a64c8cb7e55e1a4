ECO 1: no exchange write while a tile is in reset (release 1.2)
================================================================

Release 1.1 wrote an exchange vector into a tile's edge buffers while the
tile was in reset, because the buffers' write enables did not include the
tile's reset (MVPP interface notes, section 7.5). ECO 1 gates both exchange
valid bits with the tile's reset. It is made on release 1.1's routed
databases (design files of 44d544d), which make rebuilds byte for byte
before the ECO is applied. The ECO's files are ``eco/eco1/rtl.patch``,
``eco/eco1/tb.patch``, ``eco/eco1.mk``, ``flow/eco1/tile_eco.tcl`` and
``flow/eco1/synth_patch.tcl``, and its sign-off configurations
``signoff/mvpp_tile_eco1.toml`` and ``signoff/mvpp_eco1.toml``.

The runs below were made at commit ebc8839 (tile) and 4376754 (top) from
release 1.1's databases of run rebuild-3, whose tile and top DEF files equal
those of a clean rebuild.

1 Test on release 1.1
---------------------

The testbench case ``+test=reset_exchange`` of the tile testbench drives
exchange vectors to all 12 entries that the exchange inputs write, while the
tile is held in reset, in functional and in scan mode, and reads each entry
through block results after the release. ``make eco1-case-selftest`` runs
it on release 1.1's RTL with the patched testbench, and the run fails as
follows:

.. code-block:: text

   ERROR at edge 44 (373000): west buffer row 0 is not missing: west return lane 0:
         valid 1 row 1 index 2 dx -213 dy 122, expected valid 1 row 1 index 1 dx -213 dy 123
   run reset_exchange: 1 errors at edge 44
   BENCH FAIL

The winner sits on dx -213, dy 122, the vector sent to west row 0 in reset.
On the ECO's RTL the case passes (438 cycles, 90 results checked).

2 Netlist change
----------------

The patched RTL was synthesized with release 1.1's script (``make
eco1-tile-synth``). ABC maps the flattened tile afresh from it: 14,182
cells against 14,438, with the cell mix changed in every unit (nand3_1
-108, nor2_2 -113, nand2_1 +80). Sign-off's equivalence of the routed
netlist against that synthesis left 26 weighted-sum registers of the
evaluators undecided, so the ECO takes the change at netlist level. The
ECO's netlist is release 1.1's synthesized netlist with the two gates of
the change (``flow/eco1/synth_patch.tcl``), and the layout gets the same
two gates. equiv proves the routed netlist against it in 32 s, and rtl
holds the routed netlist to the patched RTL (28 of 5,668 points on
20,000 random cycles, as in release 1.1).

The table lists the netlist change.

=============================  ==========================================================
Change                         Cells and nets
=============================  ==========================================================
Cells added                    ``eco1_west_exchange_valid``, ``eco1_east_exchange_valid``
                               (sg13g2_and2_1)
Nets added                     ``eco1_west_exchange_valid_net`` (3 loads),
                               ``eco1_east_exchange_valid_net`` (2 loads)
Nets changed                   ``net122`` and ``net14`` (the port buffers of
                               ``west_exchange_in[21]`` and ``east_exchange_in[21]``)
                               now drive only the new gates; ``net6166`` and ``net873``
                               (the tile reset) each gain one load
Cells changed or removed       none
=============================  ==========================================================

Each gate takes its reset from the reset net with a load nearest to it and
room under the fanout limit of 8. The tile reset has five nets. West took
``net6166``, east took ``net873``, the reset's root, whose loads lie in
``u_lanes`` some 270 um north of the east gate.

3 Placement and routing
-----------------------

The ECO script reads release 1.1's ``6_final.odb``, places each gate in the
nearest run of fill cells that is wide enough, and fills the sites left
over. It moves and resizes no existing cell. The router was then given the
six changed nets.

=============================  ==============  ==============
Figure                         Release 1.1     ECO 1
=============================  ==============  ==============
Placed cells                   19,612          19,614
Fill cells removed, added      --              4, 2
Cells moved, resized           --              0, 0
Cell area (um2)                282,502.08      282,520.22
Utilization (%)                51.921          51.924
Nets rerouted (frozen)         --              260
Signal wire (um)               1,135,286       1,135,455
Vias                           125,665         125,797
Router violations              0               0
=============================  ==============  ==============

The router routed 254 nets besides the six, clock nets among them. It opens
its tiles across the whole block and routes again what it meets there
(1,027 violations in its first pass, none after seven). Holding every other
net was tried three times in the ECO session, each net made special with
its shapes as special wiring and its wire detached:

- All held (run eco1-hold-all): the router met the held Metal2 wires
  over the new gates' pins and stopped with 7 violations (shorts on
  Metal2), then with DRT-0300 (preferred access point not found).
- Nets within 2 um of any pin of the six released (run
  eco1-hold-near-pins, 173 nets routed): 19 violations that did not clear.
- Nets within 2 um of the new gates and of the moved pins released (run
  eco1-hold-near-gates, 48 nets routed): 2 Metal2 spacing violations
  between a released net and held ones, then a crash in
  ``drt::io::Writer::updateDbAccessPoints`` at the end of the route.

The ECO therefore routes with the router's own rip-up (run eco1-tile). The
goal on nets_rerouted is 300, which stops a reroute of the whole block but
not this one. The clock tree's cells, places and sinks are unchanged
(frozen ``clock_tree``), while 82 of the nets that took new wires are clock
nets (``clknet_*``). Their new wires move the tile's insertion delay by up
to 2 ps (slow corner: earliest 1.232 ns, latest 1.664 ns, mean 1.424 ns,
against 1.230, 1.663 and 1.422 ns). Metal5 and the top metals are
unchanged.

The pictures show the new gates (black frames) in the routed tile, west
(at 54.72, 64.26 um) and east (at 674.88, 83.16 um).

.. image:: west-gate.png

.. image:: east-gate.png

4 Timing and sign-off of the tile
---------------------------------

``mvpp_tile_eco1``: SIGNOFF PASS, 29 checks (5.6 minutes at 8 threads). The
table compares sign-off's figures with release 1.1's (run rebuild-3).

=====================================  ==============  ==============
Figure                                 Release 1.1     ECO 1
=====================================  ==============  ==============
Setup slack, slow (ns)                 +0.1168         +0.1177
Hold slack, slow (ns)                  +0.2176         +0.2177
Setup slack, fast (ns)                 +0.4131         +0.4134
Hold slack, fast (ns)                  +0.0419         +0.0419
Clock latency, slow (ns)               1.5758          1.5778
Clock skew (ns)                        0.4330          0.4324
Power (mW)                             17.747          17.747
IR drop (%)                            0.087           0.087
Lines, branches, mutants (all benches) 100%, 97.7%,    100%, 100%,
                                       90%             100%
=====================================  ==============  ==============

The coverage and mutant figures of release 1.1 are those of the top's
testbench alone, as a release counts them. Frozen: ports, pins, pin order,
outline, clock tree, placement and Metal5 to TopMetal2 show 0 changes.

5 Top and flat timing
---------------------

The top keeps release 1.1's routed database. ``make eco1-top-gds`` copies
it and merges its GDS again with the ECO tile's GDS; the database is
checked equal to release 1.1's byte for byte. The top's hand-off views
equal release 1.1's (same insertion delays: ``clk`` mean 2.756 ns slow,
1.199 ns fast).

``mvpp_eco1``: SIGNOFF PASS, 31 checks, in its whole run (run eco1-top,
commit 4376754), the kit's extra DRC rules included (9,851 s beside other
runs). Its [frozen] check, against release 1.1's routed DEF, shows 0
changes in ports, netlist, clock tree, placement, base layers, pins and
outline, and on every layer from Metal1 to TopMetal2. levels passes on the
ECO tile's whole run. The table compares sign-off's figures with release
1.1's.

=====================================  ==============  ==============
Figure                                 Release 1.1     ECO 1
=====================================  ==============  ==============
Setup slack, slow (ns)                 +0.263          +0.263
Hold slack, fast (ns)                  +0.094          +0.095
Shift mode setup, hold (ns)            +2.862, +0.094  +2.862, +0.095
Power with four tiles (mW)             137.240         137.238
IR drop (%)                            0.097           0.097
Field time (cycles)                    218,241         218,241
Cells of both levels                   67,386          67,394
=====================================  ==============  ==============

The IR drop of both levels together is 0.184% (``make ir-sum``).

Flat timing of both levels (``make flat-timing`` with the ECO databases
and both levels' sign-off parasitics) gives the figures below, against
release 1.1's (run rebuild-3).

=====================================  ==============  ==============
Figure                                 Release 1.1     ECO 1
=====================================  ==============  ==============
Setup, slow (ns)                       +0.175          +0.178
Hold, slow (ns)                        +0.238          +0.240
Hold, fast (ns)                        +0.060          +0.058
Skew, all core registers, slow (ns)    0.650           0.650
Skew, all core registers, fast (ns)    0.336           0.336
Least link hold, fast (ns)             0.081           0.082
Exchange link hold, fast (ns)          0.993 to 1.096  0.992 to 1.100
=====================================  ==============  ==============

All 22 link groups pass, and the self-test fails on a tile clock made
2 ns late as it should.

6 Release runs
--------------

``make release`` ran ``signoff run --release`` on both ECO configurations
after the recorded whole runs: ``mvpp_tile_eco1`` SIGNOFF PASS with 30
checks and ``mvpp_eco1`` SIGNOFF PASS with 32, in 21 minutes. At a release
the tile counts the top's testbench alone: lines 100%, branches 97.7%,
27 of 30 mutants and 19 of 20 in control logic, as in release 1.1.

7 Run time
----------

=========================================  ==========
Step                                       Minutes
=========================================  ==========
Patched tree and its synthesis             0.5
Netlist patch                              0.2
Layout ECO, route, fill, final report      4.6
GDS                                        0.1
Tile timing views (three corners)          0.5
Tile whole run                             5.6
Top GDS merged again                       0.2
Top whole run, extra DRC rules included    164
=========================================  ==========

A rebuild of the tile takes 36 minutes to its views, and of the top 63
minutes from synthesis through its three ECO rounds (run rebuild-3). The
top's whole run took 164 minutes beside the rebuild of run rebuild-4,
most of it in the kit's extra DRC rules. Run rebuild-4 ran the whole ECO, release 1.1 rebuild included, as one make signoff in 4 hours 25 minutes (runs/release/rebuild-4.rst).

8 Not checked
-------------

- The resynthesized netlist of the patched RTL is not proved equivalent to
  the ECO's netlist. The ECO's netlist is held to the patched RTL by rtl,
  and the bench, gate-level bench and mutants run on the patched RTL and
  the routed netlist.
- The testbench case checks entries that were missing before the reset. A
  present entry overwritten in reset by another vector is not checked,
  since the specification leaves the stores' contents through a reset
  open.
