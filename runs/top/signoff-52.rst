Sign-off of the top at the 52% outline
======================================

The final database of run top-52 (variant ``trim``, commit 285901a) was
given every check of ``signoff run signoff/mvpp.toml`` except DRC and the
record::

  SIGNOFF PARTIAL mvpp (not signed off): 29 passed; not applicable: frozen,
  rebuilt, faults; not run: drc, record

Both goals passed: the field time (218,241 cycles) and the die area
(8,384,967 um2 against 8,385,000 um2). LVS, routing, antennas, the grid, IR
drop, crossings, equivalence, gate-level simulation and the mutants (28 of
30) passed with them.

=========================  ==================
Figure                     Value
=========================  ==================
Setup slack, slow          +0.268 ns
Hold slack, fast           +0.084 ns
Shift setup, slow          +2.892 ns
Clock skew (sign-off)      0.659 ns
Cell area                  406,264 um2
Placed cells               21,309
Power, workload            136.8 mW
Static drop                0.10%
=========================  ==================

The project's own checks on the same database all passed: the floorplan
check (column 51.57%), straight crossings (1,656 on Metal3), scan shift
through all 12 chains, and the IR drop of both levels together (0.184%
against 3%). Flat timing with the tiles' netlists and both levels'
sign-off parasitics passed at both corners: setup +0.175 ns, hold +0.060 ns
at the fast corner, 22 of 22 link groups (least 0.092 ns, top to tile 0),
and skew across all core registers of 0.662 ns slow and 0.356 ns fast
against 0.7 ns. On the database of the round before (variant ``pins``) the
same check gave +0.175 ns, +0.054 ns, 0.672 ns and 0.358 ns.

Not run
-------

DRC was not run on this database, so the top is not signed off. A whole
run of the previous database (variant ``pins``) was stopped in DRC after
about 30 minutes, when the trim round replaced it; every other check of
that run had passed except electrical (one driver at 321.7 fF) and clock
slew at the typical corner (two pins at 164.7 ps), which the trim round
fixed.

Release run
-----------

The same database was then given ``signoff run signoff/mvpp.toml --release
-j 5`` (run top-52-release, commit a3c1694, 25 minutes)::

  SIGNOFF FAIL mvpp (not signed off): 30 passed; failed: record;
  not applicable: frozen, rebuilt, faults

DRC passed in 774 s, without the kit's extra rules, which a release of over
10,000 cells leaves out. LVS passed again. The only failure is the record:
``runs/signoff.csv`` still held the figures of the top before the 52%
outline (cell area 421,360 um2, power 143.94 mW, wire length 2,496,600 um),
and this run was not made with ``--record``. The figures of this run were
those of the partial run above: setup +0.268 ns, hold +0.084 ns, cell area
406,264 um2, power 136.84 mW, wire length 2,444,500 um.

This run answers whether the top's final layout is DRC clean; its verdict
is superseded by the rebuild from a clean checkout, whose run records the
figures.

DRC with the kit's extra rules
------------------------------

The same database was given ``signoff run signoff/mvpp.toml --only drc -j 3``
(run top-52-drc-extra, commit a3c1694), which runs the main and the extra
rules::

  PASS  drc          3 of 3 items passed, 11074 s

Every extra deck found no marker. The latch-up deck (LU.c, LU.c1) took
10,719 s on one thread, and the whole check 3 hours 5 minutes. The
database of run rebuild-1.0 has not been given the extra rules.
