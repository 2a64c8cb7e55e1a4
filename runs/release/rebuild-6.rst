Release 2.1: checks held off in shift mode, scan_en timed (run rebuild-6)
==========================================================================

Release 2.1 mends two faults of release 2.0 in shift mode. Both levels'
synthesized netlists are release 2.0's, so the layout is unchanged, and
``make signoff`` from a clean checkout signed both levels off again.

1 Latency check armed in shift mode
-----------------------------------

Shift mode (``scan_mode`` and ``scan_en`` at 1, both clocks at 25 MHz) was
entered while a band relaxed, on the EVALUATORS = 1 build of release 2.0
(commit 8ec983c). Every trial stopped a few hundred shift cycles in:

::

  %Error: mvpp_latency_check.sv:58: Assertion failed in
    shift_entry_tb.dut.u_latency_check...: link 0: read to capture above 14 cycles

``mvpp.sv`` reset ``u_latency_check`` with ``core_reset_n`` alone, so the
check stayed armed in test mode. There ``scan_en`` opens every clock gate,
the feeders' lane registers load in every cycle, and at EVALUATORS = 1 the
marked column reads are no longer followed by their exchange within 14
cycles. EVALUATORS = 2 ran the same trials without a report.

The check is now held in reset while ``scan_mode`` is 1, and every other
assertion of the RTL holds in scan mode (``scan_mode ||`` in the assertion,
or ``!west_scan_mode`` in the tile's enabling condition). The feeder,
loader, sequencer, streamer and tile select take ``scan_mode`` for this
alone.

The first form of the mend (commit fa83fb3) put ``!scan_mode`` into the
conditions that enable the top's assertions. The tile's ``1_synth.odb``
stayed equal to 8ec983c's, but the top's did not: ABC mapped the feeders,
the sequencer and the streamer differently, 12,101 cells against 12,032 in
the synthesis statistics. That run (rebuild-6-condition) was stopped during
the top's clock tree stage. With the scan mode term inside the assertion
(commit 0659224) the top's ``1_synth.odb`` equals 8ec983c's, built against
the same tile views, and so does the tile's.

``make shift-entry`` repeats the case on the EVALUATORS = 1 and 2 builds,
four trials each, and then resets the design and checks two bands word by
word with every assertion on. All eight trials pass. Its self-test undoes
the latency check's hold and stops on the report above in every trial, as
8ec983c's RTL does. A copy of 8ec983c's RTL with only the latency check
mended passed eight trials on each build, so no trial shows a need for the
other assertions' scan mode term, which rests on reasoning alone.

2 scan_en timed in no mode
--------------------------

The func SDC sets ``scan_en`` to 0 and the shift SDC sets it to 1, and the
flow's SDC leaves it free behind a false path. No signed-off path bounded
a change of ``scan_en`` between shift and capture at the scan enable pins,
while the func SDC said that the scan ports "stay timed".

``make scan-enable-timing`` now reads both levels flat, as the flat timing
check does, with the shift SDC and ``scan_en`` released. The tester changes
``scan_en`` 4 to 12 ns after a rising edge of ``clk`` at its port (input
delay 4 ns minimum, 12 ns maximum), and every ``SCE`` pin of a scan
flip-flop or clock gate must meet setup to the next edge and hold to this
one, at both corners. OpenSTA leaves a clock gate's test enable out of the
gate's state, so the nine gates whose enable is tied low (the word and
vector gates of lane 3 in tiles 1 to 3, and tile 3's three return gates)
clocked nothing in this analysis, and the 360 registers behind them had no check.
Their enables are set to 1 there, as ``scan_en`` opens them in shift. Its
self-test changes ``scan_en`` 45 ns after the edge, past the next one, and
must fail setup. The func SDC's comment now says that ``scan_en`` and
``scan_mode`` are constants in that mode.

On the databases of this run, with sign-off's parasitics of both levels,
every one of the 10,863 pins meets both checks at both corners:

::

  PASS  scan_en setup slow    4.052 ns at u_vector0/launch_address[4]$_DFF_N_/SCE
  PASS  scan_en hold slow     3.434 ns at g_feeder[2].u_feeder/bank_read_line[7]$_DFF_P_/SCE
  PASS  scan_en setup fast    6.612 ns at u_bank_b3/launch_data[4]$_DFF_N_/SCE
  PASS  scan_en hold fast     3.463 ns at g_feeder[0].u_feeder/lane[62]$_DFF_P_/SCE
  PASS  scan_en reaches every scan enable pin   10863 of 10863 pins

The latest arrival, 22.086 ns after the change at the slow corner, is at
tile 3 behind three feedthroughs, and the least setup slack is at the
top's falling-edge SRAM launch registers, whose edge comes 20 ns after the
rising one. The self-test's late change gives -28.948 ns of setup there.
Its change at the edge itself also misses hold by 0.566 ns, which is why
the window starts at 4 ns and not at the edge. Integration notes, section
7, give the window and the arrivals by level.

3 The run
---------

Commit 0659224 was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran in it from 00:34 to
04:47 UTC on 25 December 2026. It ended with exit 0 after 15,181 s (4 hours
13 minutes) and with no ``build/signoff-failed``. The release runs of both
levels shared the machine for part of that time.

The table gives each stage's end, read from the build's files and logs.

=================================================  ==============
Stage                                              Ended (UTC)
=================================================  ==============
Tile, synthesis to GDS and timing views            00:59
Tile, whole run (beside the top's build)           01:05
Top, synthesis to the routed base database         01:19
Top ECO rounds eco, pins and trim                  01:37, 01:49,
                                                   01:58
Views, their check and the layout own checks       02:11
Top whole run, the kit's extra DRC rules included  04:40
Flat timing, IR sum and scan enable timing         04:47
=================================================  ==============

4 Results
---------

- The tile's ``1_synth.odb``, ``6_final.odb``, ``6_final.def`` and
  ``6_final.v`` equal those that the same flow builds from 8ec983c's
  files, byte for byte (its GDS and SPEF differ only in their time
  stamps). The top's ``1_synth.odb`` equals 8ec983c's against the same
  tile views.
- ``mvpp_tile``: SIGNOFF PASS, 28 checks, power 16.171 mW, setup
  +0.006277 ns, hold +0.0298 ns. ``mvpp``: SIGNOFF PASS, 30 checks,
  both power goals and the levels check included, DRC with the kit's extra
  rules (9,640 s), power 122.997 mW, setup +0.164 ns, hold +0.077 ns.
- ``--record`` left ``runs/signoff.csv`` unchanged: the figures of both
  levels equal release 2.0's line for line.
- The release runs (``signoff run --release``, each with its own output
  folder, beside the top's whole run) gave SIGNOFF PASS with 29 checks for
  the tile and 31 for the top.
- Every own check and self-test passed: views and their check (VIEWS CHECK
  PASS at both levels, least budget slack 0.073 ns in the tile and
  0.148 ns in the top), the four-state reset check, scan shift of the tile
  and of the top (12 of 12 chains), floorplan and utilization of both
  levels (column 51.72%, channels 10.08 um), crossings (1,656 straight),
  flat timing (setup +0.032 ns, hold +0.077 ns, skew 0.677 ns slow and
  0.432 ns fast, link hold at least 0.093 ns), the IR sum and the scan
  enable timing (section 2).
- The top's mutant survivors are release 2.0's five (17, 29, 90, 95 and
  107), and the tile's mutant and coverage checks pass as before.

CI (``.ci/run`` with an empty ``HOME``) passed on commit 0659224 in 576 s,
the shift-entry test included.

5 Not checked
-------------

- The top's final databases were not compared byte for byte with release
  2.0's, which were not rebuilt on this machine. The top's synthesized
  database and the tile's synthesized and final databases were, and the
  sign-off figures are compared above.
- The scan mode term of the assertions other than the latency check is not
  seen to matter in any trial.
- ``make scan-enable-timing`` takes one window for every pin. A tester
  that changes ``scan_en`` outside 4 to 12 ns after the edge is not
  covered.
