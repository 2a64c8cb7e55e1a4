Mutant survivors, one-evaluator runs and coverage
=================================================

The mutant and coverage checks of both levels were run on the testbench as
it stood (``signoff run ... --only coverage,mutants -j 4``, runs
``mut_tile`` and ``mut_top``). The tile caught
27 of 30 mutants over all modules and 19 of 20 in control logic, and the top
28 of 30 and 16 of 20. Every survivor was read in the mutated netlist and
traced through the RTL. None of them can be told apart at the top's ports,
so no new test of the top kills one. The tile's survivors were then caught by
a testbench of the tile alone (section 1). The testbench and the case
generator were also changed so that every bench run also runs on the
EVALUATORS = 1 build. All run folders named below are under
``build/h-tests``, except those of the tile's own testbench, which are under
``build/h-tilebench``.

1 Survivors of the tile
-----------------------

The tile is tested where it stands, as the four tiles of the top's
testbench, and by a testbench of its own, which sign-off runs as an extra
bench in the tile's coverage and mutant checks. With the top's testbench
alone four mutants survive. Sign-off's own proofs at the tile's ports find
each of them different there (``proofs/spread5.log`` to ``spread104.log``,
counterexamples in frames 0 to 17). Mutant 5 changes a port of the tile
itself, and the others need lane sequences that the feeders never send,
which the proof may take because the tile's inputs are free in it.

The table gives each of these mutants, the change and the reason why no
input at the top's ports shows it.

======  ===========================================  ==================================================
Mutant  Change                                       Reason
======  ===========================================  ==================================================
5       Input of ``g_clock_line[0]``'s repeater      Tiles 1 to 3 then clock on the falling edge, so a
        inverted, so ``east_clock[0]`` is the        word between tiles 0 and 1 is captured half a
        inverse of ``west_clock[1]``                 cycle after its launch, and the results of tiles
                                                     1 to 3 reach the feeders one cycle early. The
                                                     feeders take results by their valid bits and
                                                     write them in fixed slots, and the sweep gap and
                                                     band tail leave more than a cycle, so no port
                                                     changes. The half-cycle links are a timing fault,
                                                     for the link budgets and flat timing to find.
18      Bit 7 (``dx[7]``) of the lane's entry into   The lane fills both east banks in the hand-off,
        east bank 1, row 3, stuck at 0               and the east neighbour's sweep 1 exchange
                                                     overwrites bank 1 before sweep 2 first reads it.
                                                     Where no exchange comes (row 3 of band 33, and
                                                     tile 3), the lane entry has present = 0 and
                                                     weight 0, so its vector adds nothing.
30      ``vector_valid`` stuck at 1 in               The lane register's vector fields load only with a
        ``lane_window``, so a window entry is        valid vector and hold otherwise, so the extra
        written in every cycle in which the held     writes store the value that the entry already
        vector targets the window                    holds.
104     ``lane_window`` stuck at 1 for slot 1, row   Only window loads carry slot 1 (west and east
        3, so that entry is written whenever the     targets use slot 0), so this is mutant 30 for one
        held vector names slot 1 and row 3           entry.
======  ===========================================  ==================================================

Mutant 104 is in control logic.

The tile's testbench (``tb/mvpp_tile_tb.sv``) drives every port of ``mvpp_tile`` and runs one
script, ``tests/cases/tile/tile.hex``, which ``tests/make_tile_cases.py``
writes. The generator keeps the window, the west buffer and the two east
banks as the specification describes them, with its neighbour table, and
takes each block's winner from the reference model's sweep over a patch of
three by three blocks, in which a missing neighbour gets weight 0. A reset
may keep or clear the stores, so after one the generator counts only
missing entries as known. The testbench checks the return lane and both
exchange outputs in the cycle that the specification's pipeline table gives
(five edges after word 0 with two evaluators, six with one), and checks that
no valid bit rises in any other cycle. It also checks the registers of the
interface's register table: the reset register, the configuration, lanes 1
to 3 and return lanes 1 to 3 with their held fields. The scan feedthroughs
and the clock lines are checked as well, with west clock lines 1 to 3
toggling in three different patterns.

The script runs the parts below, in 1,486 clock cycles (0.04 s), and checks
266 results.

- Every store entry is written by the lane and seen alone by two blocks, in
  which only that neighbour has a weight. Their candidates lie on the
  entry's vector and one quarter pel from it in each direction, at lambda
  255 and T 1023, so that any other value of the entry moves a winner.
- The same blocks follow exchanges into the west buffer and into one east
  bank, and the lane writing over them. A buffer vector on the lane carries
  a window slot, which the window must ignore.
- Random writes, exchanges and blocks run under four random configurations.
  Further blocks have candidates that all reach the largest score
  (392,320), ties at each index, and lambda or T at 0.
- A reset comes in mid-traffic, with a block in flight. A block and four
  lane vectors are sent during it, and another at the first edge after the
  release, to entries that were missing before it. The entries are then
  read from the first cycle after the reset.
- The same reset is repeated in scan mode, where the reset comes straight
  from ``west_reset_n``.

The generator fails unless every one-bit change of an isolated entry, and
every other value sent to the tile, moves the winner of one of its two
blocks. With a cost step of 48 in place of 40 it failed on the first entry,
as it should. The run passes on the EVALUATORS = 1 build as well, in a copy
of the RTL.

With the tile's testbench the mutant check catches all four (run
``final``), as the table shows.

======  ============================================  ============================================
Mutant  Sequence that shows it                        First failure in ``mutants/runs``
======  ============================================  ============================================
5       West clock lines 1 to 3 in three different    Edge 1: ``east_clock`` 0001, expected 0000
        patterns
18      East bank 1 filled by the lane and read by    Edge 319: index 2 (dx 480) on the return
        column 59 in an even sweep, with no exchange  lane, expected index 3 (dx 481)
        since
30      A window vector sent during a reset to an     Edge 1,310: index 1 (dy 85), expected
        entry that was missing before it, read in     index 2 (dy 86)
        the first cycle after the reset
104     A west and an east buffer vector naming       Edge 115: index 1 (dx -340), expected
        window slot 1 and entry 3 (row 2), after      index 2 (dx -341)
        that window entry was written
======  ============================================  ============================================

An extra bench does not count at a release, where the tile's figures stay at
27 of 30 and 19 of 20, above the bars of 26 and 14.

2 Survivors of the top
----------------------

The table gives the top's survivors in the same way. Mutants 90 to 109 are
control survivors.

======  ===========================================  ==================================================
Mutant  Change                                       Reason
======  ===========================================  ==================================================
17      Tile 2's ``row_select_q[1]`` cleared         With two evaluators a word is scored in the one
        instead of held while no word enters         cycle after its selects load, and ``present_q``
                                                     of that cycle meets it in the next stage, so the
                                                     hold is never used. With one evaluator the last
                                                     two candidates are scored in the two cycles after
                                                     word 1's lane cycle and need it, but sign-off
                                                     draws mutants on the two-evaluator build only.
30      ``start_field`` stuck at 1, so every band    Each band's bank set is its own field's set
        loads the active set from its bank           (``field_*`` loads only at the field's first word),
                                                     so the same values load at every band start.
90      Tile 3's evaluator 0 loses its reset in      Its three valid stages follow ``issue_valid``,
        functional mode                              which the lane register's reset holds at 0. Tile
                                                     3 leaves any core reset at the sixth clk edge
                                                     after ``rst_n`` rises, so the stages are empty by
                                                     then.
95      ``queue_short[1]`` also loads when a band    Bit 1 is read only while ``queue_valid[1]`` is
        enters the empty queue                       set, and every path that sets ``queue_valid[1]``
                                                     loads it.
107     Feeder 3's ``word_valid_q`` loses its reset  It follows the sequencer's command pipeline, which
                                                     the reset clears, so it is 0 from the first edge
                                                     of a reset. Tile 0's lane register, which it
                                                     feeds, leaves reset two edges later at the least.
109     ``u_vector1``'s ``read_data`` loads in       The macro's output changes only at a read, and
        every cycle, not only after a read           the register takes it in the next cycle in both
                                                     designs, so it holds the same value. This rests on
                                                     the kit's SRAM model, whose ``A_DOUT`` holds
                                                     between reads.
======  ===========================================  ==================================================

The reasons were checked in simulation as well. A private copy of the
testbench printed every port value at each change, on the mutated netlist of
each level's first run, for all eight runs (folder ``probe``). For
each of the ten survivors the sequence equalled that of the unmutated design
in every run (99,807 changes in the workload, 131,023 in ``stripe_edge``).
This supports the reasons, but it is not a proof.

3 Varying caught count of the top
---------------------------------

Six runs of the top gave 28 of 30, with the same draw and the same verdict
for every mutant (runs ``mut_top``, ``mut_top_after``,
``mt/signoff/mutants_top``, ``mut_top_j1`` at ``-j 1``,
``probe/mut_top_patience4`` with patience 4 in a scratch copy of the
configuration, and ``mut_top_463669d`` on the tree of commit 463669d,
before the last RTL change). A count of 29 was not seen. The
reports rule out these causes:

- The draw is fixed. Every run drew the same 33 mutants over all modules
  and 20 in control logic, in the same order. Mutants 20 and 29 were proved
  equivalent within 0.1 s and replaced by 31 and 32 in every run, and
  mutant 12 was set aside.
- The bench runs are deterministic (``+verilator+seed+1
  +verilator+rand+reset+1``, fixed script seeds), and the port sequences of
  the survivors repeat exactly.
- No verdict came from a run's CPU limit. The limit follows the run's own
  time without a mutant and came to 49 to 58 s for the workload
  (``ulimit -S -t`` in ``bench0/test=workload.sh``). Every caught mutant of
  every run ended in BENCH FAIL or a failed assertion, and the survivors'
  workload runs took 9.2 to 12.8 s of CPU time.

What does depend on run time is the equivalence proof of each survivor.
For mutants 17 and 30 the proof ran out of its CPU limit in every run, with
no result in its log::

  prlimit --cpu=18 --core=0 yosys-abc -c '... &put; pdr'
  152 : ... 5 5 23 18 19 55 39 368     17   467     10.26 sec

and sign-off then counts the mutant as a survivor ("one still undecided
after about a minute is a survivor"). Both are equivalent on the top
(section 2). A run in which one of these proofs finishes within its limit,
on a less loaded or faster machine, replaces the mutant by a new draw, and
the bench catches most draws, which gives 29 of 30. How far the proof
gets in its 18 s varies from run to run: the last frame that mutant 30's
proof printed ranged from 110 (at 7.02 s) to 172 (at 11.92 s) over the six
runs. This is the most likely cause, but no run here gave 29.

4 EVALUATORS = 1 build
----------------------

``tests/evaluators1.sh`` copies the RTL with EVALUATORS = 1 and now runs
every bench run of ``design.json`` on it, four at a time, judged as
sign-off judges a run. Before the change, with the same script, seven of
the eight runs passed and ``extremes`` failed on the reset value
(``ev1_before``)::

  ERROR at cycle 38 (320000): APB read of 0x008: 0x00000006, expected 0x0000000c under mask 0xffffffff

The generator no longer assumes a SWEEPS reset value. The model keeps the
specification's value for each build (12 for two evaluators, 6 for one,
``SWEEPS_RESETS``), and a run script carries them in RESET_VALUE entries.
The testbench takes ``SWEEPS_DEFAULT`` from the build's package and fails
at once where it differs from the value given for the build's EVALUATORS.
A read of SWEEPS at its reset value expects ``SWEEPS_DEFAULT``, and a field
relaxed with the reset value has one expected table for each value, of
which the run keeps the one that matches. ``workload_e1.hex`` is gone, and
the workload script holds both tables (``expect_0`` and ``expect_25``).

The waits of ``stripe_edge`` were retargeted as well. Its core resets
are placed by waits worked out for two evaluators (770 to 786 cycles). On
the one-evaluator build they fell into sweep 1 of band 1, around column 42,
instead of column 0 of sweep 2, where tile 1's west exchange is in flight.
WAIT now takes a second count for EVALUATORS = 1. Waits of 1,077 to 1,093
put all four rows of tile 1's west exchange register in flight at one of
the nine resets, with row 0's valid bit, as a simulation that printed tile
1's state at each reset showed. The two-evaluator build runs as before.

The table gives the one-evaluator results (``ev1_after``).

=================  ===========  ===================  ==================
Run                Result       Cycles               Vector words
=================  ===========  ===================  ==================
workload           pass         405,978              64,800
backpressure       pass         156,968              56,400
framing            pass         94,004               40,080
core_reset         pass         71,818               19,503
apb_reset          pass         123,296              40,080
config_change      pass         189,404              40,080
extremes           pass         195,256              60,240
stripe_edge        pass         278,034              87,771
=================  ===========  ===================  ==================

The workload's field takes 206,899 cycles on this build, within the
236,000-cycle limit. Each new check was seen to fail on a copy of the RTL
with a wrong value. With ``SWEEPS_DEFAULT`` at 11 for two evaluators every
run stopped at its start with "SWEEPS_DEFAULT is 11, but the specification
gives 12 for EVALUATORS = 2" (``probe/bad_sweeps_default``). With the
SWEEPS register resetting to one less than ``SWEEPS_DEFAULT``, ``extremes``
failed on the read of 0x0000000b and the workload on its first vectors
(``probe/bad_register_reset``). With every run passing on this build, the
row ``evaluators1-runs`` of ``signoff/pending`` no longer holds.

5 Coverage
----------

The table gives line and branch coverage of both levels with the changed
testbench, and of the tile with its own testbench added. All stand above the
90% bar.

=========================  ===================  ===================  ===========================
Level                      Lines                Branches             Run
=========================  ===================  ===================  ===========================
Tile                       100% (179 of 179)    97.7% (42 of 43)     ``mt/signoff/mutants_tile``
Tile, with its testbench   100% (179 of 179)    100% (43 of 43)      ``final``
Top                        99.4% (901 of 906)   98.5% (329 of 334)   ``mt/signoff/mutants_top``
=========================  ===================  ===================  ===========================

The points that the top's testbench does not reach are the scan-mode arms of
the three reset multiplexers (``mvpp.sv:64``, ``mvpp_regs.sv:76``,
``mvpp_tile_lanes.sv:107``), the hand-off's column 1 loads, which only the
one-evaluator schedule uses (``mvpp_sequencer.sv:256``), and the saturated
band tail counter (``mvpp_sequencer.sv:472``). The tile's testbench reaches
the one in ``mvpp_tile_lanes.sv`` with its reset in scan mode.

6 Results
---------

The table compares the runs before and after the changes.

==============================  ===============  ===============  ==================
Figure                          Before           After            With tile testbench
==============================  ===============  ===============  ==================
Tile mutants, all               27 of 30         27 of 30         30 of 30
Tile mutants, control           19 of 20         19 of 20         20 of 20
Top mutants, all                28 of 30         28 of 30         28 of 30
Top mutants, control            16 of 20         16 of 20         16 of 20
Tile lines, branches            100%, 97.7%      100%, 97.7%      100%, 100%
Top lines, branches             99.4%, 98.5%     99.4%, 98.5%     99.4%, 98.5%
EVALUATORS = 1 runs passing     7 of 8           8 of 8           8 of 8
==============================  ===============  ===============  ==================

The before runs are ``mut_tile`` and ``mut_top``, and the after runs are
in ``mt``. The steps of ``make test`` were run there one by
one with four cores and took 538 s in all: 128 s for the tile's mutants and
coverage, 350 s for the top's, 17 s for the eight one-evaluator runs and
the rest for the model, the generated-case check, the benches and the
four-state check with its self-test. CI gives the mutant runs eight cores.
The last column gives the tile's run ``final``, with the tile's own
testbench, and the top's figures from ``mt``, since nothing of the top
changed.

The tile's testbench adds one Verilator build to each of the two checks and
runs of 0.04 s, and it was timed against the same checks without it, in
runs of ``signoff run ... --only design,bench,coverage,mutants -j 4`` with
another long run loading the machine. The runs without it used the tile's
configuration as it stood and a copy without the extra bench. The table
gives the times that sign-off printed.

=================  ===============  ========  =======  =========
Run                Tile testbench   Coverage  Mutants  Whole run
=================  ===============  ========  =======  =========
``before``         no               41 s      161 s    162 s
``before2``        no               48 s      170 s    170 s
``after1``         yes              55 s      172 s    173 s
``after``          yes              39 s      184 s    185 s
``final``          yes              30 s      150 s    151 s
=================  ===============  ========  =======  =========

The times with and without the testbench overlap (mutants 150 to 184 s
against 161 to 170 s, coverage 30 to 55 s against 41 to 48 s), and the load
of the other run sets the spread. The testbench itself costs one Verilator
build in each check, beside the top's (about 12 s to verilate and 11 s to
compile for the mutated design), and runs of 0.04 s. The four former
survivors fail in it within 0.07 s each, and the equivalence proofs that
sign-off ran on each survivor before are no longer needed. Runs ``after1``
and ``after`` had the same testbench with a script of 264 results, two
fewer than in ``final``.

7 Release 2.0
-------------

Release 2.0 changes the RTL (clock gates in the SRAM wrappers, the feeders
and the loader), so sign-off draws other mutants from it with the same seed.
The table gives the survivors of runs power-tile-e and power-top-e (whole
runs) and of their release runs, against those of sections 1 and 2.

======================  ===========================  ========================================
Level and run           Survivors at release 2.0     Same change at release 1.2
======================  ===========================  ========================================
Tile, whole run         none (30 of 30, 20 of 20)    --
Tile, release run       5, 17, 30, 105 (27 of 30,    5, 18, 30, 104 (section 1)
(top's testbench only)  19 of 20)
Top, whole and release  17, 29, 90, 95, 107          17, 30, 90, 95, 107 (section 2)
runs                    (28 of 30, 17 of 20)
======================  ===========================  ========================================

Each survivor at release 2.0 makes the same change as the release 1.2
mutant beside it, so the reasons of sections 1 and 2 stand. Release 1.2's
mutant 109 (``u_vector1``'s ``read_data`` loading in every cycle) is not
drawn at release 2.0, where that register is clocked through a gate; mutant
109 of release 2.0 changes ``lane_window`` in tile 3's window and is
caught by run ``core_reset``. The top's testbench is locked, so no new
top-level test was written for these survivors.

8 Not checked
-------------

- The equivalence of the top's survivors (six at release 1.2, five at
  release 2.0) rests on the reasons above and on the port sequences of the
  eight runs, not on a completed proof.
- The tile's testbench counts in the coverage and mutant checks but not at a
  release, nor in ``tests/evaluators1.sh``, which runs only the runs of
  ``design.json``. It passed on an EVALUATORS = 1 copy of the RTL by hand.
- A valid exchange input is written into the edge buffers while the tile is
  in reset, because the buffers' write enables do not include the tile's
  reset. This was found by reading the RTL and is not tested. The top never
  sends one then, since assertion reaches all tiles at once and clears the
  exchange registers, and a tile's first result comes five edges after it
  leaves reset, by which time both its neighbours have left reset too. The
  tile's testbench sends no exchange during a reset. The MVPP interface
  description, section 7.3, gives this outcome.
- The cause of a count of 29 at the top is inferred from the proof logs.
  No run here gave 29.
- On the one-evaluator build only the resets of ``stripe_edge`` were placed
  again. The stall points of ``backpressure`` and the timing of the writes
  in ``config_change`` were worked out for two evaluators and were not
  checked on one, although every output word of both runs is checked.
