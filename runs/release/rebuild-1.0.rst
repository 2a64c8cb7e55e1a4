Rebuild from a clean checkout and release runs (run rebuild-1.0)
================================================================

Commit a3c1694 was cloned into an empty folder with an empty build
folder, and rebuilt as one command::

  make signoff SIGNOFF_ARGS="-j 12 --release --record"

The command ran from 02:22 to 05:18 UTC, 175.8 minutes (562.9 CPU minutes),
and rebuilt every level to GDS: the tile, its views for the top, the top's
base route, its three ECO rounds (eco, pins, trim), the project's own checks
and the hand-off views. It ended with ``signoff: no pass on mvpp_tile mvpp
own-checks`` and exit 1, for the causes below. The sign-off runs of both
levels were then made in the same checkout, and the own checks that had
failed for want of them were run again. Every file that makes the design
(``rtl/``, ``constraints/``, ``flow/``, ``scripts/``, ``signoff/*.toml``)
is the same at the release commit as at a3c1694.

Stages
------

=========================================  ==============  =========
Stage                                      Ended (UTC)     Minutes
=========================================  ==============  =========
Tile, synthesis to GDS                     02:54           32.4
Tile, timing views (one session a corner)  02:56           1.2
Top, synthesis to global route             03:02           6.4
Top, detailed route (two passes)           04:25           82.8
Top, GDS                                   04:27           1.9
ECO round eco, with its extraction         04:43           16.7
ECO round pins, with its extraction        04:54           10.7
ECO round trim, with its extraction        05:01           6.5
Own checks                                 05:08           7.5
Views, their check and its self-test       05:18           9.5
=========================================  ==============  =========

The base route ended with six shorts on Metal5, where a stripe of an SRAM's
grid passes a mirrored SRAM's pin edge, as in run top-52. The router spent
most of its 83 minutes on them. The first ECO round removes those stripes
and its route ended with no violation. Removing them at their cause in the
grid script would save most of that time; it is not done yet.

What failed in the command, and why
-----------------------------------

- Both levels' sign-off runs: ``signoff`` refuses ``--release`` together
  with ``--record`` (``SIGNOFF ERROR: CI and releases compare figures with
  the record; write it in a run of your own``), so neither run started. The
  Makefile now runs the whole runs in ``make signoff`` and the release bars
  in ``make release``, after the record is written.
- ``top-check-floorplan-selftest``: it looked for the chain file beside the
  trim database, where the ECO rounds write none. It now takes
  ``CHECK_CHAINS``, as the check itself does.
- ``flat-timing``: with no sign-off extraction of the top in the build, it
  read the flow's SPEF of the trim variant, and found a skew of 0.722 ns
  against 0.7 ns at the slow corner. The fast corner passed.
- ``ir-sum``: the top's sign-off report was the refused run's, without the
  ir check; its self-test failed on the same report.

Every other own check passed in the command, with its self-test.

Sign-off runs
-------------

- ``signoff run signoff/mvpp_tile.toml -j 6 --record``, 7.3 minutes:
  SIGNOFF PASS, 28 passed.
- ``signoff run signoff/mvpp_tile.toml -j 6 --release``, 6.0 minutes:
  SIGNOFF PASS, 29 passed.
- ``signoff run signoff/mvpp.toml -j 8 --record --only`` every check but
  DRC, 11.7 minutes: SIGNOFF PARTIAL, 29 passed, none failed.
- ``signoff run signoff/mvpp.toml -j 8 --release``, 17.6 minutes:
  SIGNOFF PASS, 31 passed.

The release runs allow no open item and compare their figures with
``runs/signoff.csv``, which the two recorded runs wrote. For a design of
over 10,000 cells the release leaves out the kit's extra DRC rules; the
top's release ran the main rules in 1,049 s and found no marker. The tile's
figures are those of run tile-52-final to the last digit.

=============================  ==================  ==================
Figure                         mvpp_tile           mvpp
=============================  ==================  ==================
Die area                       556,977 um2         8,384,967 um2
Goals                          die area            die area, field time
Utilization (own check)        51.92%              column 51.58%
Cells at synthesis             14,438              14,862
Cell area, routed              282,502 um2         406,574 um2
Setup, slow, func              +0.117 ns           +0.264 ns
Hold, fast, func               +0.042 ns           +0.100 ns
Setup and hold, shift          passed              +2.892 ns, +0.100 ns
Clock skew (sign-off)          0.433 ns            0.676 ns
Power, workload                17.75 mW            136.85 mW
Static IR drop                 0.087%              0.097%
Wire length                    1,135,286 um        2,445,309 um
Line and branch coverage       100%, 97.7%         99.4%, 98.5%
Mutants caught                 27 of 30            28 of 30
=============================  ==================  ==================

Own checks
----------

On the final databases of the rebuild (tile ``6_final``, top variant
``trim``), each with its self-test, which failed on its bad input:

- Four-state reset check: no unknown output after reset.
- Floorplan: tile 51.92%, column 51.58%, channels 10.08 um, pins on their
  edges and layers, 552 aligned pin pairs.
- Crossings: 1,656 of 1,656 tile-to-tile nets straight on Metal3.
- Scan shift: both tile chains (849 and 848) and all 12 top chains shift
  their full length.
- Flat timing with sign-off's parasitics of both levels: setup +0.175 ns,
  hold +0.060 ns at the fast corner, 22 of 22 link groups (least 0.086 ns,
  top to tile 0), skew across all core registers 0.676 ns slow and
  0.356 ns fast.
- IR drop of both levels together: 0.184% against 3%.
- Views: ``make views``, ``make views-check`` (both levels, every item) and
  ``make views-check-selftest`` (nine faults, each failed).

Weaknesses
----------

- Skew across all core registers is 0.676 ns against 0.7 ns, 24 ps of
  margin, and the flow's own extraction of the same database reads
  0.722 ns. The margin rests on sign-off's extraction.
- The top's database has not been through the kit's extra DRC rules; the
  release leaves them out, and a run of them is listed in
  ``signoff/pending``. The final database of run top-52, which differs in
  a few clock leaves, passed them (runs/top/signoff-52.rst).
- ``make signoff`` as now written has not been run through to its end in
  one piece: in this run its sign-off steps were made by hand after it.
