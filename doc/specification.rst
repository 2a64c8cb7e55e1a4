=================================
MVPP motion vector post-processor
=================================

1. Design
=========

MVPP is the motion vector field post-processor of a 1080p frame-rate-conversion chip. The motion
estimator offers four candidate vectors for every 8 x 8 block of a field, each with a match cost,
and a weight toward each neighbouring block. MVPP chooses one candidate a block, so that each block
balances its own cost against agreement with its neighbours, and sends the chosen vectors to the
interpolator. The choice is made by relaxation, band by band, with a set number of sweeps a band.

MVPP is a hard macro in IHP SG13G2. Four identical scoring tiles, one for each quarter of the
field's width, sit in a row along its south edge. The top holds the memories, the streams, the
registers and the sequencing in a column west of the tiles. The motion estimator is placed in the
notch above the tiles.

The main figures are listed below. Ports, stream formats and registers are specified in MVPP
interface, and the hand-off in MVPP integration notes.

+------------------+------------------------------------------------------------+-----------+
| Item             | Value                                                      | Section   |
+==================+============================================================+===========+
| Field            | 240 x 135 blocks of 8 x 8 pixels                           | 2.1       |
+------------------+------------------------------------------------------------+-----------+
| Relaxation       | 34 bands of four block rows, 12 sweeps a band at reset     | 2.5       |
+------------------+------------------------------------------------------------+-----------+
| Core clock       | 118 MHz (8.474 ns) at the slow corner                      | 4.1       |
+------------------+------------------------------------------------------------+-----------+
| Field time       | 218,241 cycles (1.85 ms) with fields back to back, limit   | 3.6       |
|                  | 236,000 cycles (2 ms)                                      |           |
+------------------+------------------------------------------------------------+-----------+
| Candidate stream | AXI4-Stream input, 64 bits, two words a block              | Interface |
+------------------+------------------------------------------------------------+-----------+
| Vector stream    | AXI4-Stream output, 32 bits, one word a block              | Interface |
+------------------+------------------------------------------------------------+-----------+
| Registers        | APB at 50 MHz, asynchronous to the core clock              | Interface |
+------------------+------------------------------------------------------------+-----------+
| Memories         | 13 single-port SRAMs, all in the top                       | 3.2       |
+------------------+------------------------------------------------------------+-----------+
| Cells            | 14,285 a tile and 14,855 in the top at first synthesis     | 5.2       |
|                  | (runs tile-evaluators-2 and top-first-synthesis), against  |           |
|                  | 17,000 and 12,000 planned                                  |           |
+------------------+------------------------------------------------------------+-----------+
| Outline          | An L in a box of 5,104.80 x 1,622.88 um, with a column     | 5.2       |
|                  | 2,285.28 um wide and tiles of 687.36 x 801.36 um           |           |
+------------------+------------------------------------------------------------+-----------+


2. Function
===========

2.1 Field, bands and stripes
----------------------------

A field holds 240 x 135 blocks. It is relaxed in 34 bands of four block rows. Band b holds field
rows 4b to 4b + 3, except that band 33 holds only the three rows 132 to 134. Inside a band the
block rows are numbered r = 0 to 3. Each band is split into four stripes of 60 columns. Stripe k
holds field columns 60k to 60k + 59 and is scored by tile k, and its local columns are numbered
c = 0 to 59.

2.2 Score
---------

Every block has four candidates (i = 0 to 3). Candidate i holds a vector (dx_i, dy_i) in quarter
pels, with dx a 10-bit and dy an 8-bit two's complement number, and a 10-bit unsigned match cost
cost_i. The block also holds a 2-bit weight w_n toward each neighbour n, numbered as below.

+-----+------------------+--------------+
| n   | Position         | Neighbour    |
+=====+==================+==============+
| 0   | (r - 1, c - 1)   | North-west   |
+-----+------------------+--------------+
| 1   | (r - 1, c)       | North        |
+-----+------------------+--------------+
| 2   | (r - 1, c + 1)   | North-east   |
+-----+------------------+--------------+
| 3   | (r, c - 1)       | West         |
+-----+------------------+--------------+
| 4   | (r, c + 1)       | East         |
+-----+------------------+--------------+
| 5   | (r + 1, c - 1)   | South-west   |
+-----+------------------+--------------+
| 6   | (r + 1, c)       | South        |
+-----+------------------+--------------+
| 7   | (r + 1, c + 1)   | South-east   |
+-----+------------------+--------------+


In a sweep, each candidate is scored against the vectors (dx_n, dy_n) that the neighbours held
after the previous sweep, as follows.

::

    D_i,n   = min(abs(dx_i - dx_n) + abs(dy_i - dy_n), T)
    S_i     = w_0 * D_i,0 + w_1 * D_i,1 + ... + w_7 * D_i,7
    score_i = cost_i + ((lambda * S_i) >> 4)

Here lambda is the LAMBDA register (8 bits) and T the THRESHOLD register (10 bits). The block
takes the candidate with the lowest score, and a tie goes to the lower index. The result of a block
is the winner's dx, dy and index.

2.3 Arithmetic
--------------

The arithmetic is exact. Every quantity is unsigned after the absolute values, and the only
rounding is the shift, which drops the four low bits of the product. The widths follow from the
largest operands, as the table shows.

+----------------------------+----------------------------+------+
| Quantity                   | Largest value              | Bits |
+============================+============================+======+
| abs(dx_i - dx_n)           | 511 + 512 = 1,023          | 10   |
+----------------------------+----------------------------+------+
| abs(dy_i - dy_n)           | 127 + 128 = 255            | 8    |
+----------------------------+----------------------------+------+
| Distance, the sum of both  | 1,278                      | 11   |
+----------------------------+----------------------------+------+
| Clamped distance D_i,n     | 1,023 (the largest T)      | 10   |
+----------------------------+----------------------------+------+
| Weighted sum S_i           | 8 x 3 x 1,023 = 24,552     | 15   |
+----------------------------+----------------------------+------+
| Product lambda x S_i       | 255 x 24,552 = 6,260,760   | 23   |
+----------------------------+----------------------------+------+
| Product after the shift    | 391,297                    | 19   |
+----------------------------+----------------------------+------+
| Score                      | 391,297 + 1,023 = 392,320  | 19   |
+----------------------------+----------------------------+------+


The score path is 20 bits wide (``SCORE_W`` in ``mvpp_pkg``), one bit more than the largest score
needs.

2.4 Missing neighbours
----------------------

A missing neighbour adds nothing to S_i, as if its weight were 0. A neighbour is missing in two
cases:

- It lies outside the field (column -1, column 240, and row -1 of band 0).
- It lies in the row below the band (row 4 of every band, and row 3 of band 33), because that row
  is not relaxed yet.

Row -1 of any other band is the final row 3 of the band before it, as sent on the vector stream.
It stays the same in every sweep of the band.

2.5 Sweeps
----------

A band is relaxed by the number of sweeps in the SWEEPS register (12 at reset, 6 in the build with
``EVALUATORS`` = 1). A value of 0 runs one sweep. Each sweep is a Jacobi step, in which every block
is scored against its neighbours' vectors from the previous sweep and never against the sweep in
progress. Sweep 1 takes every block's candidate 0 vector as its previous vector. The vectors chosen
in the last sweep are the band's result.

The reference model (``model/mvpp_model.py``) implements these rules, and the testbench compares
every block of every field with it.

3. Architecture
===============

3.1 Partitions and units
------------------------

MVPP has two levels. The top (``mvpp``) holds the memories and all logic outside the scoring. The
tile (``mvpp_tile``) scores one stripe. It is hardened once and placed four times, ``u_tile0`` to
``u_tile3`` from west to east, without a parameter override, so all four are the same macro. The
units are listed below.

+------------------------------+-------+----------------------------------------------------------+
| Unit                         | Level | Function                                                 |
+==============================+=======+==========================================================+
| ``mvpp_regs``                | Top   | APB registers, STATUS synchronizers and the              |
|                              |       | configuration crossing                                   |
+------------------------------+-------+----------------------------------------------------------+
| ``mvpp_loader``              | Top   | Accepts the candidate stream, checks its framing and     |
|                              |       | writes the idle candidate banks                          |
+------------------------------+-------+----------------------------------------------------------+
| ``mvpp_sequencer``           | Top   | Starts bands and sweeps, swaps banks and memory halves,  |
|                              |       | and holds the active configuration                       |
+------------------------------+-------+----------------------------------------------------------+
| ``mvpp_feeder`` (x4)         | Top   | Reads its stripe's candidate bank, vector memory and     |
|                              |       | boundary entries, drives lane k and writes returned      |
|                              |       | vectors back                                             |
+------------------------------+-------+----------------------------------------------------------+
| ``mvpp_boundary``            | Top   | Shares the boundary memory's port among the four feeders |
+------------------------------+-------+----------------------------------------------------------+
| ``mvpp_streamer``            | Top   | Reads finished bands in raster order and drives the      |
|                              |       | vector stream                                            |
+------------------------------+-------+----------------------------------------------------------+
| ``mvpp_latency_check``       | Top   | Checks the 14-cycle latency bound by immediate           |
|                              |       | assertion, removed by synthesis                          |
+------------------------------+-------+----------------------------------------------------------+
| ``mvpp_tile_lanes``          | Tile  | Edge registers of the lanes, return lanes, configuration |
|                              |       | and reset, the clock lines and the scan feedthroughs     |
+------------------------------+-------+----------------------------------------------------------+
| ``mvpp_tile_window``         | Tile  | Window and neighbour buffers of previous-sweep vectors   |
+------------------------------+-------+----------------------------------------------------------+
| ``mvpp_tile_evaluator`` (x   | Tile  | Scores one candidate a cycle against eight neighbours    |
| ``EVALUATORS``)              |       |                                                          |
+------------------------------+-------+----------------------------------------------------------+
| ``mvpp_tile_select``         | Tile  | Keeps the best candidate of a block and issues the new   |
|                              |       | vector                                                   |
+------------------------------+-------+----------------------------------------------------------+


SRAMs, clock gates, synchronizers and clock repeaters are used only through the wrappers
``mvpp_sram_512x64``, ``mvpp_sram_256x48``, ``mvpp_sram_256x32``, ``mvpp_clock_gate``,
``mvpp_sync`` and ``mvpp_clock_repeater``.

``EVALUATORS`` in ``mvpp_pkg`` sets how many candidates a tile scores per cycle, and its value is 2.
The value 1 is a build variant, run through the same testbench, with half the evaluators, longer
sweeps and a SWEEPS reset value of 6. The value was to be fixed at the one whose tile came nearest
the 17,000 cells planned. The first synthesis round gave 14,285 tile cells at 2 (run
tile-evaluators-2) and 10,012 at 1 (run tile-evaluators-1), so the value stayed at 2.

3.2 Memories
------------

All 13 SRAMs are single-port IHP macros in the top, and the tiles hold none. They are listed below.

+----------------------+--------------------------------------+------------------------+--------------------------------+
| Memory               | Macro                                | Address                | Contents                       |
+======================+======================================+========================+================================+
| Candidate banks A    | ``RM_IHPSG13_1P_512x64_c2_bm_bist``  | c x 8 + r x 2 + w      | Word w of block (r, c) of one  |
| and B of stripe k    |                                      |                        | band, 480 of 512 words         |
| (8)                  |                                      |                        |                                |
+----------------------+--------------------------------------+------------------------+--------------------------------+
| Vector memory of     | ``RM_IHPSG13_1P_256x48_c2_bm_bist``  | half x 128 + c x 2 + j | Entries of rows 2j (bits 23:0) |
| stripe k (4)         |                                      |                        | and 2j + 1 (bits 47:24) of     |
|                      |                                      |                        | column c                       |
+----------------------+--------------------------------------+------------------------+--------------------------------+
| Boundary memory (1)  | ``RM_IHPSG13_1P_256x32_c2_bm_bist``  | Field column           | Entry of the final row 3 of    |
|                      |                                      |                        | the previous band (bits 19:0)  |
+----------------------+--------------------------------------+------------------------+--------------------------------+


An entry holds dx in bits 9:0, dy in 17:10, the winning index in 19:18 and zero in 23:20.

Each memory sits behind its wrapper, which holds the falling-edge input registers, the macro and a
rising-edge read-data register. A unit drives request, write, address and write data from
rising-edge registers after edge t. The wrapper captures them on the falling edge, the macro
samples them at edge t + 1, and the read data are in the read-data register after edge t + 2,
where they stay until the next read. ``A_MEN`` is the request, ``A_WEN`` the request of a write and
``A_REN`` the request of a read. ``A_DLY`` is tied to 1, ``A_BM`` to all ones and the BIST inputs to
their inactive values.

The wrapper's registers are clocked as below. The read-data register is loaded only when a read
was sampled, through a clock gate, and the other registers in every cycle.

+-----------------------+---------+-----------------------------------+-----------------------------+
| Register              | Edge    | Clock                             | Loaded                      |
+=======================+=========+===================================+=============================+
| ``launch_enable``,    | Falling | ``clock``                         | In every cycle              |
| ``launch_write``,     |         |                                   |                             |
| ``launch_read``,      |         |                                   |                             |
| ``launch_address``,   |         |                                   |                             |
| ``launch_data``       |         |                                   |                             |
+-----------------------+---------+-----------------------------------+-----------------------------+
| ``read_pending``      | Rising  | ``clock``                         | In every cycle              |
+-----------------------+---------+-----------------------------------+-----------------------------+
| ``read_data``         | Rising  | ``mvpp_clock_gate``, enabled by   | In the cycle after a read   |
|                       |         | ``read_pending``                  | was sampled                 |
+-----------------------+---------+-----------------------------------+-----------------------------+

The gate takes its test enable from the wrapper's ``test_enable`` input, which the top ties to
``scan_en`` (section 4.8). Each feeder passes the loader's write data to its two banks only while
the loader fills its own stripe (``load_stripe``), and zero otherwise, so the launch data registers
and the data pins of the other stripes' banks stay still. Release 2.0 added both because the
candidate bank wrappers' registers, clocked in every cycle, drew 6.2 mW on the workload of release
1.2 while a bank is read in 47.7% of cycles, and the macros' data pins drew 1.19 mW following the
loader's write data (runs/power/breakdown.rst, section 4).

Each feeder's vector memory write data register is clocked through an ``mvpp_clock_gate`` enabled
by the write itself (``do_write``), since a vector memory is written in 23% of cycles. Its address
register is loaded in every cycle.

Each memory has one port. The loader writes a candidate bank only while its feeder does not read
it, and the users of a vector memory or the boundary memory share its port by a fixed table that
repeats every eight cycles.

The loader writes the idle bank of the four stripes (A and B alternately) at up to one word a
cycle. The feeder reads the relaxing bank of its stripe only, 8 words in an 8-cycle slot and 12 in
a 12-cycle slot of sweep 1. A bank is released to the loader once the band's last sweep has read
it.

A vector memory holds two blocks a word, so a column of four rows takes two words. One half holds
the band being relaxed and the other the previous band's final vectors until the streamer has sent
them. The half toggles at every band start, counting bands across fields. The accesses of each
8-cycle slot in sweeps 2 and later are shown below.

+--------+----------------------------------------------------------------------+
| Cycles | Access                                                               |
+========+======================================================================+
| 2      | Window reads of column c + 2 (words j = 0 and 1)                     |
+--------+----------------------------------------------------------------------+
| 2      | Paired writes of returned vectors (rows 0 and 1, then rows 2 and 3)  |
+--------+----------------------------------------------------------------------+
| 2      | Streamer reads of the band being sent                                |
+--------+----------------------------------------------------------------------+
| 2      | Free                                                                 |
+--------+----------------------------------------------------------------------+


In sweep 1 the previous vectors are the candidate 0 vectors, which come from the candidate bank, so
the window reads are not used. All writes are in place. The window holds each previous-sweep vector
from its read until its last use, so a write never overtakes a read that still needs the old value.
In band 33 row 2 is written with a zero entry for row 3.

The boundary memory holds one entry a field column. Feeder k reads it for row -1 of its window and
buffers in every sweep, and writes the row 3 vectors of its band in the last sweep, except in band
33. The four feeders share the port by the fixed table below, which repeats every eight cycles of
the sequencer's free-running table counter (``table_cycle``). A band starts only on an even count.

+-------------+----------------------------------------------------------------+
| Table cycle | Access                                                         |
+=============+================================================================+
| 0 to 3      | Read by feeder 0 to 3                                          |
+-------------+----------------------------------------------------------------+
| 4 to 7      | Write by feeder 0 to 3 when it holds one (last sweep only),    |
|             | otherwise a read by the same feeder                            |
+-------------+----------------------------------------------------------------+


Every boundary entry is written in place, the entry of each stripe's first column included. That
entry is read by the west neighbour's east buffer once a band, in the hand-off phase before sweep 1
and so before any write of the band. A delayed write of that entry is therefore not needed.

3.3 Lanes and links
-------------------

The top reaches the tiles only through tile 0's west edge, because no top-level net may cross a
tile. Each tile carries the traffic of the tiles east of it through its own edge registers. The
links are listed below, and their bit formats are given in MVPP interface, section 8.

+----------------+-------------+--------------------+------------------------------------------------------+
| Link           | Width       | Direction          | Content                                              |
+================+=============+====================+======================================================+
| Lane           | 4 x 100     | West to east       | One candidate word and one previous-sweep vector a   |
|                |             |                    | cycle, with position flags                           |
+----------------+-------------+--------------------+------------------------------------------------------+
| Return lane    | 4 x 23      | East to west       | One new vector a cycle with its row and index, for   |
|                |             |                    | the feeders                                          |
+----------------+-------------+--------------------+------------------------------------------------------+
| Exchange link  | 22 each way | Between neighbours | New vectors of local column 0 (westward) and column  |
|                |             |                    | 59 (eastward)                                        |
+----------------+-------------+--------------------+------------------------------------------------------+
| Configuration  | 18          | West to east       | lambda and T of the active set                       |
+----------------+-------------+--------------------+------------------------------------------------------+
| Reset          | 1           | West to east       | Synchronized core reset                              |
+----------------+-------------+--------------------+------------------------------------------------------+
| Clock lines    | 4           | West to east       | Clock of each tile (section 4.2)                     |
+----------------+-------------+--------------------+------------------------------------------------------+


Feeder k drives lane k. Each tile registers its four west lanes at its west edge, uses lane 0 and
drives the registered lanes 1 to 3 out of its east edge as lanes 0 to 2, so lane k reaches tile k
through k + 1 lane registers. East lane 3 is tied to 0. The return lanes run the other way,
registered at each tile's east edge, and feeder k takes its returns from lane k of tile 0's west
return port. Top-level cells tie tile 0's west exchange input and, in a strip east of tile 3, the
east inputs of tile 3.

A lane cycle can carry a word, a vector, both or neither. Word 1 of a block always follows word 0
in the next lane cycle.

3.4 Tile
--------

A tile keeps the previous-sweep vectors that its scoring needs in the three stores below. Each
entry holds a vector and a present bit, which is 0 for a missing neighbour.

+--------------------------+--------------------------------+----------------------------------------------+
| Store                    | Size                           | Written by                                   |
+==========================+================================+==============================================+
| Window                   | 4 column slots (column mod 4)  | Lane vectors with target window, in every    |
|                          | of 5 rows (row -1 to 3)        | sweep                                        |
+--------------------------+--------------------------------+----------------------------------------------+
| West buffer (column -1)  | 5 rows (row -1 to 3)           | Lane vectors before sweep 1, then            |
|                          |                                | ``west_exchange_in`` (rows 0 to 3)           |
+--------------------------+--------------------------------+----------------------------------------------+
| East buffer (column 60)  | A row -1 entry and 2 banks of  | Lane vectors before sweep 1 (both banks),    |
|                          | rows 0 to 3                    | then ``east_exchange_in`` into the bank      |
|                          |                                | given by the link's ``sweep_odd``            |
+--------------------------+--------------------------------+----------------------------------------------+


Row 4 is never stored, because it is always missing. The east buffer has two banks because the east
neighbour sends its new column 0 early in a sweep, while this tile still needs the previous
sweep's column 0 for its own column 59. The west buffer needs one, because the west neighbour's new
column 59 arrives after this tile has scored its column 0 in the same sweep.

A word of block row r in window slot s (c mod 4) is scored against rows r - 1, r and r + 1 of the
three columns below. Row r + 1 = 4 is missing.

+--------+----------------------------------------------------------------------------+
| Column | Source                                                                     |
+========+============================================================================+
| c - 1  | West buffer if c = 0 (``column_first``), else window slot (s - 1) mod 4    |
+--------+----------------------------------------------------------------------------+
| c      | Window slot s                                                              |
+--------+----------------------------------------------------------------------------+
| c + 1  | East buffer if c = 59 (``column_last``), else window slot (s + 1) mod 4.   |
|        | The east buffer's rows 0 to 3 come from bank 0 in odd sweeps and from bank |
|        | 1 in even sweeps.                                                          |
+--------+----------------------------------------------------------------------------+


Word 0 gives candidates 0 and 1, and word 1 candidates 2 and 3. The weights of word 1 (neighbours 4
to 7) are needed by candidates 0 and 1 as well. The evaluator applies them at the weighted-sum
stage, one cycle after the distance stage, when word 1 has arrived.

The feeders keep the window valid by one timing rule. A vector for column X (window slot X mod 4)
may be sent only after the last word of column X - 3, and must be sent before the first word of
column X - 1. With ``EVALUATORS`` = 1 it must follow the last word of column X - 3 by at least two
lane cycles. The lane writes the buffers only before sweep 1 of a band, and the exchange inputs
write them only while the tile is out of reset (section 4.6).

For every scored block the tile issues the new vector on its return lane for one cycle. A block of
column 0 is also sent on ``west_exchange_out``, and one of column 59 on ``east_exchange_out``.
Blocks are returned in the order their words arrived, and an invalid word produces nothing. The
return register and the two exchange registers are parallel copies loaded in the same cycle, so
each can sit at its own edge.

Registers that idle between bands are clock-gated through ``mvpp_clock_gate``, with the test
enable on the scan enable. The evaluators and the select stage are gated on a pipeline valid, the
window and the buffers on their write enables.

3.5 Tile pipeline and latency
-----------------------------

The latency from a block's candidate read to the capture of its new vector in the neighbouring tile
must not exceed 14 cycles in any tile, because the gap between sweeps (section 3.6) rests on it.
Edges are counted from edge 0, at which the candidate bank samples the address of the block's word
0. Word 1 follows one cycle later. Tile k receives word 0 in its lane input register at edge
E = 3 + k, after the lane registers of tiles 0 to k - 1. The pipeline for both values of
``EVALUATORS`` is given below.

+----------------------------------------------+------------------------------+----------------------+
| Event                                        | EVALUATORS = 2               | EVALUATORS = 1       |
+==============================================+==============================+======================+
| Candidate bank samples the address of word 0 | 0                            | 0                    |
+----------------------------------------------+------------------------------+----------------------+
| Read data in the wrapper's register          | 1                            | 1                    |
+----------------------------------------------+------------------------------+----------------------+
| Feeder's lane register beside tile 0         | 2                            | 2                    |
+----------------------------------------------+------------------------------+----------------------+
| Word 0 in tile k's lane input register (E)   | 3 + k                        | 3 + k                |
+----------------------------------------------+------------------------------+----------------------+
| Last candidate enters the evaluator          | 4 + k (candidates 2 and 3)   | 6 + k (candidate 3)  |
+----------------------------------------------+------------------------------+----------------------+
| Distance of the last candidate               | 5 + k                        | 7 + k                |
+----------------------------------------------+------------------------------+----------------------+
| Clamp and weighted sum of the last candidate | 6 + k                        | 8 + k                |
+----------------------------------------------+------------------------------+----------------------+
| Score of the last candidate                  | 7 + k, with candidates 0 and | 9 + k, with the      |
|                                              | 1 compared                   | running compare      |
+----------------------------------------------+------------------------------+----------------------+
| Block winner registered                      | 8 + k                        | 9 + k                |
+----------------------------------------------+------------------------------+----------------------+
| Captured in the neighbouring tile            | 9 + k                        | 10 + k               |
+----------------------------------------------+------------------------------+----------------------+
| Tile 3, the worst case                       | 12                           | 13                   |
+----------------------------------------------+------------------------------+----------------------+


With two evaluators, candidates 0 and 1 start at E and candidates 2 and 3 at E + 1. With one
evaluator the four candidates start on four cycles, E to E + 3, from the two words held in the lane
register, and the running compare is folded into the score stage. The latency check
(``mvpp_latency_check``) measures this count for columns 0 and 59 of every tile in every sweep, up
to the capture at the far end of each exchange link, and fails the simulation above 14.

3.6 Band schedule
-----------------

The four feeders run in lock step on one slot timer from the sequencer. A band is relaxed in the
phases below (``EVALUATORS`` = 2).

+------------------+----------------+--------------------------------------------------------------+
| Phase            | Cycles         | Lane traffic                                                 |
+==================+================+==============================================================+
| Hand-off         | 14, and 12 of  | Row -1 entries of both buffers from the boundary memory, and |
|                  | wait           | the candidate 0 vectors of columns 0 and 59 to window slot 0 |
|                  |                | and to the neighbours' buffers                               |
+------------------+----------------+--------------------------------------------------------------+
| Sweep 1          | 60 slots of 12 | In slot c, the candidate 0 vectors and boundary entry of     |
|                  |                | column c + 1 to window slot (c + 1) mod 4, then the 8 words  |
|                  |                | of column c                                                  |
+------------------+----------------+--------------------------------------------------------------+
| Gap before each  | 14             | Window loads of columns 0 and 1 from the vector and boundary |
| later sweep      |                | memories                                                     |
+------------------+----------------+--------------------------------------------------------------+
| Later sweep      | 60 slots of 8  | In slot c, the 8 words of column c and the window load of    |
|                  |                | column c + 2                                                 |
+------------------+----------------+--------------------------------------------------------------+
| Band change      | 34 to 38       | None. The tail after the last sweep (21 to 24 cycles), the   |
|                  |                | next band's start (1 or 2) and its hand-off wait (12). The   |
|                  |                | next band's first lane vector follows the last word by at    |
|                  |                | least 20 cycles.                                             |
+------------------+----------------+--------------------------------------------------------------+


In the hand-off phase feeder k reads boundary entries 60k - 1 and 60k + 60 for row -1 of the west
and east buffers, and word 0 of rows 0 to 3 of its columns 0 and 59. It sends the candidate 0
vectors of column 0 to window slot 0 of its own lane and to lane k - 1 as east buffer rows 0 to 3,
and those of column 59 to lane k + 1 as west buffer rows 0 to 3. The west buffer of lane 0 and the
east buffer of lane 3 get present = 0, as do all row -1 entries in band 0. In band 33 the row 3
words are not sent, and every row 3 vector is sent with present = 0. The phase takes 14 cycles
plus a wait for the boundary memory, which was 12 cycles at every band start of the workload run.

In sweep 1 word 0 of each column is read twice, once a slot ahead for its candidate 0 vectors and
once for scoring. This keeps every block's own words within the latency bound and needs only 72
bits of buffer in the feeder. The 14-cycle gap before each later sweep keeps the read of a tile's
first column behind the capture of its west neighbour's last column from the sweep just ended,
which the latency bound places at most 14 cycles after that column's read.

With ``EVALUATORS`` = 1 every sweep uses 16-cycle slots, with the two words of block row r at
cycles 4r and 4r + 1 of the slot. In sweep 1 word 0 of column c + 1 is then read in the free cycles
of slot c - 1.

The cycle counts follow from the phases, as the table shows. The band, band latency and field
figures are those of the testbench's workload run with fields back to back, at the reset value of
SWEEPS. The band latency runs from the edge that accepts a band's last candidate word to its first
vector word, with the band before it sent and the output open. Its parts are the band's start
slot, its sweeps, the hand-off wait, the tail, the streamer's read of the vector memory and the
output FIFO, and the pipeline bounds it to the band's sweeps plus 46 cycles.

+------------------------------------+----------------------------------+-------------------+
| Quantity                           | Derivation                       | Cycles            |
+====================================+==================================+===================+
| Sweep 1                            | 14 + 60 x 12                     | 734               |
+------------------------------------+----------------------------------+-------------------+
| Later sweep                        | 14 + 60 x 8                      | 494               |
+------------------------------------+----------------------------------+-------------------+
| Band of 12 sweeps, start to start  | 734 + 11 x 494 + 34 to 38        | 6,202 to 6,206    |
+------------------------------------+----------------------------------+-------------------+
| Band latency                       | 3 or 4 + 734 + 11 x 494 + 12     | 6,210 to 6,214    |
|                                    | + 21 to 24 + 5 + 1               |                   |
+------------------------------------+----------------------------------+-------------------+
| Field, back to back                | About 35 x 6,204 + 1,100         | 218,241           |
+------------------------------------+----------------------------------+-------------------+
| Limit, 2 ms at 118 MHz             | 0.002 x 118,000,000              | 236,000           |
+------------------------------------+----------------------------------+-------------------+
| Sweep, EVALUATORS = 1              | 14 + 60 x 16                     | 974               |
+------------------------------------+----------------------------------+-------------------+
| Band of 6 sweeps, EVALUATORS = 1   | 6 x 974 + 34 to 38               | 5,878 to 5,882    |
+------------------------------------+----------------------------------+-------------------+
| Band latency, EVALUATORS = 1       | 3 or 4 + 6 x 974 + 12            | 5,886 to 5,890    |
|                                    | + 21 to 24 + 5 + 1               |                   |
+------------------------------------+----------------------------------+-------------------+
| Field, EVALUATORS = 1              | About 35 x 5,880 + 1,100         | 206,899           |
+------------------------------------+----------------------------------+-------------------+


With fields back to back, a field's first word is accepted while the previous field's band 33 is
relaxing, so it waits about one band before its own band 0 starts. Its 34 bands follow, and the
last band's 960 vector words drain in about 1,000 cycles. The workload run of the testbench
measures this time for a field that follows another, from its first accepted word to its last
vector word, and prints it as ``FIGURE field_cycles``.

Each further sweep adds 35 x 494 = 17,290 cycles to the field. The 2 ms field time therefore holds
for SWEEPS up to 12 at ``EVALUATORS`` = 2 and up to 6 at ``EVALUATORS`` = 1. SWEEPS = 13 would come
to about 235,500 cycles, within 0.2% of the limit, which is closer than this derivation can
promise.
With SWEEPS of 3 or less a band relaxes faster than the loader can fill a bank with its
1,920 words, and the candidate stream sets the field time.

3.7 Band sequence and configuration
-----------------------------------

The sequencer starts a band when all three of these conditions hold:

1. its bank is full,
2. the previous band's last sweep has ended and all its vector memory and boundary writes are done,
3. the band two before it has been sent completely.

No condition waits on a later band, so the sequence cannot deadlock. The third condition keeps the
streamer's half of the vector memory from being overwritten, also when the vector stream is held
off across a field boundary or a field is cut short.

The configuration set (lambda, T and SWEEPS) is sampled when a field's first word is accepted and
is stored with that band's bank. It becomes active when the field's band 0 starts, and bands 1 to
33 of the field use it as well. A band keeps the set it started with. The sequencer drives lambda
and T of the active set to tile 0's west configuration port. Each tile registers it once and
forwards the registered copy, so the tiles see a new set only between bands, before the band's
first lane vector.

The loader's field copy of the set is clocked through a gate opened by ``field_started``, and each
bank's copy through a gate opened by ``band_written`` for that bank, because they load once a field
and once a band.

The loader writes word w of field row 4b + r and field column C into bank address c x 8 + r x 2 + w
of stripe C / 60 (rounded down), with c = C mod 60. The streamer reads a finished band from the half
that is not being relaxed, in raster order (rows 0 to 3, field columns 0 to 239), and drives the
vector stream through a small FIFO that absorbs back-pressure.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

MVPP has the two clocks listed below.

+----------+----------------------------+------------+------------------------------------------+
| Clock    | func mode                  | shift mode | Domain                                   |
+==========+============================+============+==========================================+
| ``clk``  | 118 MHz, period 8.474 ns   | 25 MHz     | The top's core logic, the SRAMs and all  |
|          |                            |            | four tiles                               |
+----------+----------------------------+------------+------------------------------------------+
| ``pclk`` | 50 MHz, asynchronous to    | 25 MHz     | The APB registers and the pclk side of   |
|          | ``clk``                    |            | the configuration crossing               |
+----------+----------------------------+------------+------------------------------------------+


Setup is met at the slow corner (1.08 V, 125 C) with 5% on-chip variation and 250 ps of
uncertainty, and hold at both the slow and the fast corner with 50 ps of uncertainty.

The two clocks meet only in ``mvpp_regs``. The request and acknowledge of the configuration
handshake and the two STATUS bits cross through two-stage ``mvpp_sync`` synchronizers, and the
configuration set crosses as a bus under the handshake (section 4.7). Each crossing path is bounded
by a maximum delay of one core clock period (8.474 ns) and has no hold check.

4.2 Clock lines to the tiles
----------------------------

No top-level net may cross a tile, so the tiles receive ``clk`` through four clock lines that enter
tile 0's west edge. Each tile takes line 0 as its own clock and roots its tree there. It passes
lines 1 to 3 through one ``mvpp_clock_repeater`` (an ``sg13g2_buf_8``) each to its east lines 0
to 2, and ties east line 3 to 0. Line k therefore reaches tile k after k repeater stages. A stage
is one repeater followed by a tile pitch of wire, the tile width and one channel, which is
687.36 + 10.08 = 697.44 um as built. The plan estimated a stage at about 0.36 ns at the slow corner and 0.19 ns at
the fast corner, for a 615 um tile.

The top delays line k by 3 - k stages built from the same buffer and the same pitch of wire, and
line 3 runs straight from the clock root to tile 0. The flow places these repeaters at the pitch it
measures between tile 0 and tile 1 (``flow/top/cts_pre.tcl``). Every line then passes three matched
stages, so all four tile roots see nearly the same edge at both corners. A plain chain would put
three stages, about 1.1 ns, between tile 0 and tile 3, beyond the skew limit. The top balances its
own registers to the tiles' insertion delay.

Once routed, the stages do not match exactly. On the previous floorplan, with a 736.32 um pitch,
flat timing of both levels with their sign-off parasitics found a tile crossing about 0.11 ns slower
than a top stage, so tile 3's registers came last (run top-channel-r3). Each line is therefore
trimmed by ``sg13g2_buf_8`` delay buffers at its tile 0 pin to a common root time. The clock tree
step adds 4, 3, 2 and 2 buffers to lines 0 to 3 (``flow/top/cts_post.tcl``). In release 1.2 the
ECO brought them to 6, 4, 4 and 4 (runs top-eco2 and top-pins). From release 2.0 every ECO round
levels the roots on sign-off's extraction of its starting database, adding buffers to each line
whose root is early (``flow/top/eco.tcl``). The window for the root time follows from the skew
limit: the tiles' latest register may follow the top's earliest by at most 0.7 ns, and the top's
latest may follow the tiles' earliest by at most as much.

The tile's tree is built of ``sg13g2_buf_4``, because in release 1.2 its tree of ``sg13g2_buf_8``
drew 4.48 mW of the tile's 17.75 mW on the workload (runs/power/breakdown.rst, section 4.4). Tree
buffers that drive at most four pins within 60 um are ``sg13g2_buf_2``. In the top, tree buffers
whose nets span less than 100 um are ``sg13g2_buf_4`` and the trunk keeps ``sg13g2_buf_8``.

The tree builder clocks a gate like a register and does not count the gated subtree below it. At
both levels the registers behind each gate, and the ungated ones, are therefore brought to a
common arrival by buffers ahead of the gate or of the ungated subtree's root, first on placement
parasitics and again on a global route of the tree (``flow/common/group_balance.tcl``). In the tile,
the evaluators' distance and sum stages are clocked 0.15 and 0.30 ns after the other groups (useful
skew), placed so that the sum stage ends with the latest other group. In the top, the delay ahead
of the tree's root is set for the least skew against the tiles' range of arrivals, which the tile
view's clock tree paths give, and set again in the first ECO round on sign-off's extraction.

4.3 Skew
--------

The skew limit is 0.7 ns across all core registers, tiles included. It is shared out as below.

+----------------------------------------------------------------------+--------+
| Share                                                                | Skew   |
+======================================================================+========+
| Inside the top, and inside each tile                                 | 0.3 ns |
+----------------------------------------------------------------------+--------+
| Between the mean arrivals of the two levels, and between tile roots  | 0.2 ns |
+----------------------------------------------------------------------+--------+
| Margin                                                               | 0.2 ns |
+----------------------------------------------------------------------+--------+
| Total                                                                | 0.7 ns |
+----------------------------------------------------------------------+--------+


4.4 Hold on tile links
----------------------

The tile lines part at the top's clock root, so the launch and capture clocks of a link between two
tiles share no path below it. At the fast corner each has about 1.25 ns of unshared path, and the
5% early and late derates on it cost about 0.13 ns of hold. The hold requirement of a link is the
sum below, plus the capture register's own hold time.

+------------------------------------------+---------+
| Term                                     | Hold    |
+==========================================+=========+
| Skew inside a tile                       | 0.30 ns |
+------------------------------------------+---------+
| Skew between tile roots                  | 0.20 ns |
+------------------------------------------+---------+
| Derate on the unshared clock path        | 0.13 ns |
+------------------------------------------+---------+
| Hold uncertainty                         | 0.05 ns |
+------------------------------------------+---------+
| Total, before the register's hold time   | 0.68 ns |
+------------------------------------------+---------+


Every tile output that a register drives toward another tile changes no earlier than 0.75 ns after
the mean clock arrival at the tile's registers, at the fast corner. These outputs are
``east_lane``, ``east_config``, ``east_reset_n``, ``west_return``, ``west_exchange_out`` and
``east_exchange_out``. The tile's constraints set the requirement at its ports, and the tile meets
it with delay cells of its own. Register placement alone gives the lanes only about 0.4 ns and the
exchange links nothing, and the 10 um channels hold no cells that could repair hold. Nets between
the top and tile 0 are repaired by the top's own flow, which has cells on them.

The tile's port budgets count from the tile's own mean clock arrival. A link between two tiles
fits one cycle when the sending tile's output budget and the receiving tile's input budget add up
to at least 8.444 ns: the period less the setup uncertainty (8.224 ns), 0.02 ns for the 10 um
channel and 0.2 ns of skew between tile roots. The sending register may cross the whole tile, so
outputs get a maximum of 3.3 ns outside (4.92 ns inside) and inputs a maximum of 5.2 ns outside
(3.02 ns inside). Every link output keeps 0.75 ns of minimum delay (output minimum -0.75 ns), and
inputs count on 0.55 ns of it, the rest going to skew between tile roots. Scan ports get 2.5 ns
each way in functional mode at both levels, which bounds each crossing to 3.2 ns and leaves chain
3's falling-edge first register its half cycle. In shift mode a chain input
reaches tile 3 after at most 4 ns in the top and three crossings (13.7 ns), so scan ports get 16 ns.

4.5 SRAM timing
---------------

The SRAM inputs are launched from falling-edge registers beside each macro, inside its wrapper. The
macros' input hold times reach 1.38 ns and their setup times 0.97 ns at the slow corner. The half
cycle of 4.24 ns between launch and sampling edge meets both without delay cells.

Read data are captured on the rising edge beside the macro. The access time is about 6.45 ns at the
slow corner at the capture register's load. With the 5% derate and the setup uncertainty it leaves
8.474 - 0.25 - 6.45 x 1.05 = 1.45 ns for the wire and the register's setup, about 1.1 ns after
clock skew. Clocking the SRAMs slightly ahead of the registers helps the read path and the input
hold together.

The read-data register's gate is an ``mvpp_clock_gate`` enabled by ``read_pending``, a
rising-edge register, so its enable has a whole cycle.

4.6 Resets
----------

The core reset ``rst_n`` and the APB reset ``presetn`` are asserted asynchronously and released
through a two-stage ``mvpp_sync`` in their own domain. The synchronized core reset goes to the top's
core logic and to ``west_reset_n`` of tile 0. Each tile registers it once, in a register cleared by
``west_reset_n`` with its input tied to 1, and forwards the register east as ``east_reset_n``.
Assertion therefore reaches all tiles at once, and tile k leaves reset k + 1 cycles after the top.
The loader holds ``cand_tready`` low until tile 3 has left reset, five cycles after the top, and
until the core holds a valid configuration. With the synchronizer's two stages and the loader's two
registers, ``cand_tready`` is 0 for at least nine rising edges of ``clk`` after ``rst_n`` rises.

No port accepts a transfer while the logic behind it is in reset. The tile's exchange inputs follow
the rule as well. The reset of a tile is asserted at once with ``west_reset_n`` and released through
the tile's reset register, and in scan mode it is ``west_reset_n`` itself. ``mvpp_tile_window``
gates the valid bits of ``west_exchange_in`` and ``east_exchange_in`` with that reset, so no edge
buffer entry is written while it is asserted. The outcome at the edges around the release is given
in MVPP interface, section 7.3.

A core reset alone abandons everything in the core (banks, sequencer, streamer and tiles) and keeps
the APB registers. An APB reset alone restores the registers to their reset values, and the core
keeps its configuration until the next transfer. What each reset does at the ports is specified in
MVPP interface, section 6.

4.7 Configuration crossing
--------------------------

LAMBDA, THRESHOLD and SWEEPS cross from ``pclk`` to ``clk`` as one complete set, carried by a
four-phase request and acknowledge handshake that repeats continuously.

1. In its idle state (request 0 and synchronized acknowledge 0) the pclk side loads holding
   registers from the three registers and raises the request.
2. The core side captures the holding registers into its configuration register when its
   synchronized request rises, and returns the request as the acknowledge.
3. The pclk side drops the request when the synchronized acknowledge is 1, and is idle again when
   it is 0.

The holding registers have no reset and change only in the idle state, so they are stable whenever
the core can capture them. An APB reset alone returns the pclk side to idle with the request at 0
and leaves the holding registers as they are. The core therefore captures either the complete old
set or, with the next transfer, the complete reset set, and never a mix. A core reset alone clears
the core side and its configuration-valid flag, and the next transfer restores the current
registers a few pclk cycles later. A round of the handshake takes about 14 pclk cycles at the
specified clock rates, so a register write reaches the core's configuration register within 20
pclk cycles of the access that made it.

The set crosses under a handshake, and not as a static bus, because a static bus sampled during an
APB reset alone can give a whole field a set that was never written. For example, SWEEPS changing
from 0011 to 1100 can be read as 1111, which runs 15 sweeps and more than 260,000 cycles a field.

4.8 Modes
---------

MVPP is timed in two modes, func and shift. In shift both clocks run at 25 MHz on their own ports,
in phase, with ``scan_en`` and ``scan_mode`` at 1. With ``scan_mode`` = 1 every reset comes straight
from its port, past the synchronizers in the top and the reset register in each tile. Every
flip-flop is scanned, and every clock gate is the IHP scan clock gate (``sg13g2_slgcp_1``), with its
test enable on ``scan_en``. The scan enable therefore opens every gate in shift, those of the tiles,
the read-data gate of each SRAM wrapper, the feeders' write data gates and the loader's settings
gates included, and every register is clocked in every shift cycle.

5. Floorplan
============

5.1 Outline
-----------

The outline is an L. The four tiles abut in a row along the south edge, tile 0 in the west, with
channels of 10.08 um (21 placement sites) between them, against a limit of 15 um. Channels of the
same width separate tile 0 from the column and tile 3 from a strip of top-level cells that ties its
east inputs, and a margin of 10.08 um runs under the row. The top occupies a column west of the
row, twice the row's height, and the motion estimator owns the notch north-east of the column,
above the tiles. No top-level signal crosses a tile.

The notch is kept free by placement, routing and fill blockages in the layout, and by the outline
in the hand-off LEF.

5.2 Sizes
---------

Utilization is the area of standard cells and macros over the area of a region, with fill and
decap cells left out and each cell counted in the region that holds its centre. The region is the
core of a tile and, in the top, the column, from x = 0 to the column width over the full die
height. A utilization given in whole percent is met when the routed figure rounds to it. The
target of 52% is therefore met from 51.5% up to, but not including, 52.5%, in each tile and in the
column, measured on the routed database. Before routing only the upper bound applies, because the
clock tree, hold repair and antenna diodes still add cells. The floorplan check
(``scripts/check_floorplan.tcl``) applies this rule at both levels.

The sizes are derived from the routed cells of earlier runs at 52%, as the table below shows. Each
is rounded to the 0.48 um site grid. The tile keeps the height of 801.36 um (212 rows of 3.78 um),
which carries its 577 west pins at 1.26 um (section 5.4), and the column is twice the tile row in
height.

+--------------+------------------------------------+--------------------------------------+--------------------------+
| Region       | Content                            | Derivation                           | Size as built            |
+==============+====================================+======================================+==========================+
| Tile core    | 279,740 um² of routed cells,       | 279,740 / 0.52 / 793.80 = 677.7 um,  | 677.76 x 793.80 um       |
|              | interpolated from 283,668 um² in   | rounded to 1,412 sites               |                          |
|              | a 670.08 um core (run rebuild-7)   |                                      |                          |
|              | and 277,777 um² in a 681.60 um     |                                      |                          |
|              | one (run tile-wide)                |                                      |                          |
+--------------+------------------------------------+--------------------------------------+--------------------------+
| Tile die     | The core and pin margins of 4.80   | 677.76 + 2 x 4.80, 793.80 + 2 x 3.78 | 687.36 x 801.36 um,      |
|              | um a side in x and 3.78 um in y    |                                      | 550,823 um²              |
+--------------+------------------------------------+--------------------------------------+--------------------------+
| Tile row     | A channel to tile 0, four tiles    | 10.08 + 4 x (687.36 + 10.08) + 19.68 | 2,819.52 x 811.44 um     |
|              | each followed by a channel, the    |                                      |                          |
|              | tie strip and the south margin     |                                      |                          |
+--------------+------------------------------------+--------------------------------------+--------------------------+
| Die height   | Twice the tile and its margin      | 2 x (801.36 + 10.08)                 | 1,622.88 um              |
+--------------+------------------------------------+--------------------------------------+--------------------------+
| Column       | 1,533,707 um² of SRAM and 395,000  | 1,928,707 / 0.52 / 1,622.88 =        | 2,285.28 x 1,622.88 um   |
|              | um² of cells (below)               | 2,285.5 um, rounded down to 4,761    |                          |
|              |                                    | sites                                |                          |
+--------------+------------------------------------+--------------------------------------+--------------------------+
| Die          | The column and the tile row        | 2,285.28 + 2,819.52                  | 5,104.80 x 1,622.88 um,  |
|              |                                    |                                      | 8,284,478 um²            |
+--------------+------------------------------------+--------------------------------------+--------------------------+
| Notch        | Above the tile row, owned by the   | Die width less the column, die       | 2,819.52 x 811.44 um     |
|              | motion estimator                   | height less the tile row             |                          |
+--------------+------------------------------------+--------------------------------------+--------------------------+

The top's cells took 397,460 um² in release 2.0's first implementation (run power-top-d), where
the column of 2,316.48 um was 51.34% full. The tree of ``sg13g2_buf_4`` and the gated write data
and settings take about 2,500 um² off that, which gives the 395,000 um² above.

The die areas stay under the sign-off goals of 557,000 um² for the tile and 8,385,000 um² for the
top. The SRAM area of 1,533,707 um² is that of eight candidate banks of 784.48 x 191.34 um, four
vector memories of 596.48 x 118.78 um and the boundary memory of 416.64 x 118.78 um. The column
grows in width rather than height, because the SRAM rows with their halos already take most of its
1,622.88 um.

In release 1.2 the tile was 695.04 um wide and the column 2,316.48 um, derived from the cell areas
of an earlier floorplan, whose tile was 726.24 um wide and column
2,280.96 um, and which the routed cells filled to 49.7% (run tile-corner-rc) and 52.8% (run
top-pins), outside the rule above. With the same cell areas the new sizes give 51.99% in the tile
and 52.01% in the column. Routed, the tile came to 51.92% (282,502 um² of cells, run
tile-52-final) once its clock tree spaced its buffers at 100 um, and the column to 51.57% (run
top-52, database after both ECO rounds), since the top's shorter clock tree took 5,800 um² less
than the one that the width was derived from.

The first sizes were planned from cell estimates: 17,000 cells a tile at about 15 um² each, and
about 0.30 mm² of cells in the top, which gave a 615 x 800 um tile and an outline in a box of
4,700 x 1,600 um. The first synthesis round gave 14,285 cells a tile at ``EVALUATORS`` = 2
(201,082 um², run tile-evaluators-2, where the tile's first RTL had given 14,417) and 14,855 in the
top (0.285 mm², 13,577 cells without buffers and ties, run top-first-synthesis).

5.3 Macros
----------

In the column the SRAMs stand in facing pairs. One macro is placed in orientation R0 above a
horizontal channel of standard cells and the other mirrored (MX) below it, so the pins of both,
which lie along one edge, meet in that channel. A stripe's two candidate banks form one pair, so
the bank multiplexer stays local. The vector memories and the boundary memory sit at the south end
of the column beside tile 0's west edge, with the feeders. The loader sits at the north end of the
notch face, beside the candidate stream pins. Lane data leave the column at its south-east corner
into tile 0.

That corner is the most congested area of the top, because every lane bit funnels through it from
the SRAM channels. Every tile registers four lanes of 100 bits at its west edge, three of them for
the tiles east of it, so the west half of a tile must leave room for 400 lane registers beside the
adder trees.

5.4 Pins
--------

Pins are placed by edge as below. Horizontal routing tracks are 0.42 um apart and vertical ones
0.48 um.

+----------------------------+---------------------------------------------+--------+-------------------------+
| Edge                       | Pins                                        | Layer  | Pitch                   |
+============================+=============================================+========+=========================+
| West edge of the column    | ``vec_*`` (36), then ``scan_en``,           | Metal3 | 1.68 um (four tracks)   |
|                            | ``scan_mode``, ``scan_in`` and ``scan_out`` |        |                         |
|                            | (26)                                        |        |                         |
+----------------------------+---------------------------------------------+--------+-------------------------+
| North edge of the column   | ``pclk``, ``presetn`` and ``apb_*`` (83)    | Metal2 | 1.92 um (four tracks)   |
+----------------------------+---------------------------------------------+--------+-------------------------+
| Notch face of the column   | ``cand_*`` (68) at its north end, beside    | Metal3 | 1.68 um, with ``clk``   |
|                            | the loader, and ``clk`` and ``rst_n`` at    |        | and ``rst_n`` 10.08 um  |
|                            | its south end next to tile 0                |        | apart                   |
+----------------------------+---------------------------------------------+--------+-------------------------+
| Tile west edge             | 577 tile pins                               | Metal3 | 1.26 um (three tracks)  |
+----------------------------+---------------------------------------------+--------+-------------------------+
| Tile east edge             | 552 tile pins, each at the height of its    | Metal3 | 1.26 um or a multiple   |
|                            | partner on the west edge                    |        |                         |
+----------------------------+---------------------------------------------+--------+-------------------------+


The tile's west pins are centred on the edge. They span 576 x 1.26 = 725.76 um of the 801.36 um
edge, from y = 37.80 um to 763.56 um, with the lanes kept together and the clock lines, reset and
configuration between lanes 1 and 2. A tile's east pin takes the height of the west pin that it
meets in the east neighbour, so every tile-to-tile net crosses its channel straight on Metal3. The
floorplan check holds the tile's pins at least 1.26 um apart and the top's at least 0.84 um, and it
accepts Metal2 as well as Metal3, although the flow places every tile pin on Metal3. The flow
writes the pin order of each level with the hand-off views (MVPP integration notes, section 9).

5.5 Layers and power grid
-------------------------

The layers are assigned as below.

+--------+-------------------+------------------------------------------------+-------------------+
| Level  | Signal routing    | Power grid                                     | Supply pins       |
+========+===================+================================================+===================+
| Tile   | Metal1 to Metal4  | Metal1 rails, Metal4 and Metal5 straps         | Metal5 straps     |
+--------+-------------------+------------------------------------------------+-------------------+
| Top    | Metal1 to Metal5  | Metal5 over the SRAMs, TopMetal1 and TopMetal2 | TopMetal2 straps  |
+--------+-------------------+------------------------------------------------+-------------------+


The top's Metal5 straps cross the SRAMs' upright Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and
``VSS!``), and its TopMetal1 straps reach down to each tile's Metal5 pins. The static IR drop limit
of 3% a rail covers both levels, whose drops add. It is shared as 1.5% inside the tile, from its
Metal5 pins to its cells, and 1.5% in the top, from its TopMetal2 pins to the tile pins and the
top's own cells.

6. Scan
=======

Every flip-flop is on one of 12 scan chains, inserted by the flow. Chain i runs from ``scan_in[i]``
to ``scan_out[i]``, and the chains are assigned as below.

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


The falling-edge registers start chain 3, so the edge changes once in that chain and every chain
output is launched on a rising edge. The pclk registers end chain 2, which crosses from clk to pclk
once, so both clocks run in phase in shift mode. No chain ends on a synchronizer's first stage. The
top's chains hold 954, 954, 952 and 954 registers, and each tile's 849 and 848. Each tile's
chains start and end on its west edge. A tile takes its own chains on ``west_scan_in[1:0]`` and
``west_scan_out[1:0]``, passes ``west_scan_in[7:2]`` to ``east_scan_out[5:0]`` and returns
``east_scan_in[5:0]`` on ``west_scan_out[7:2]``, so tile 0's west edge carries all eight tile
chains. The scan enable and scan mode cross each tile as buffered feedthroughs. In the RTL,
``scan_out[3:0]`` and each tile's own chain outputs are driven to 0 until the flow stitches the
chains after global placement.

7. Budgets
==========

The budgets that decide the design are collected below, with the section that derives each. The
port budgets are given in MVPP integration notes, section 5.

+----------------------------+------------------------------------------------------+---------+
| Budget                     | Value                                                | Section |
+============================+======================================================+=========+
| Clock period               | 8.474 ns at the slow corner                          | 4.1     |
+----------------------------+------------------------------------------------------+---------+
| SRAM read to capture       | 1.45 ns, about 1.1 ns after skew                     | 4.5     |
+----------------------------+------------------------------------------------------+---------+
| SRAM input setup and hold  | Half a cycle (4.24 ns) against 0.97 ns and 1.38 ns   | 4.5     |
+----------------------------+------------------------------------------------------+---------+
| Skew                       | 0.3 ns in a level and 0.2 ns between them, 0.2 ns    | 4.3     |
|                            | margin, limit 0.7 ns                                 |         |
+----------------------------+------------------------------------------------------+---------+
| Tile link hold             | 0.75 ns after the mean clock arrival, against 0.68   | 4.4     |
|                            | ns plus the hold time                                |         |
+----------------------------+------------------------------------------------------+---------+
| Read-to-capture latency    | 12 cycles (13 with EVALUATORS = 1), limit 14         | 3.5     |
+----------------------------+------------------------------------------------------+---------+
| Field time                 | About 217,600 cycles, limit 236,000                  | 3.6     |
+----------------------------+------------------------------------------------------+---------+
| Tile cells                 | 17,000 planned, 14,285 at first synthesis (run       | 5.2     |
|                            | tile-evaluators-2), limit 34,000                     |         |
+----------------------------+------------------------------------------------------+---------+
| Top cells                  | 12,000 planned, 14,855 at first synthesis (run       | 5.2     |
|                            | top-first-synthesis), limit 24,000                   |         |
+----------------------------+------------------------------------------------------+---------+
| Utilization                | 52% in each tile and in the column, met from 51.5%   | 5.2     |
|                            | up to, but not including, 52.5% when routed          |         |
+----------------------------+------------------------------------------------------+---------+
| Die areas                  | Tile 556,977 um² (goal 557,000), top 8,384,967 um²   | 5.2     |
|                            | (goal 8,385,000)                                     |         |
+----------------------------+------------------------------------------------------+---------+
| Channels                   | 10.08 um, limit 15 um                                | 5.1     |
+----------------------------+------------------------------------------------------+---------+
| Tile west edge             | 577 pins at 1.26 um in 725.76 um of 801.36 um        | 5.4     |
+----------------------------+------------------------------------------------------+---------+
| Static IR drop             | 1.5% in the tile and 1.5% in the top, limit 3%       | 5.5     |
+----------------------------+------------------------------------------------------+---------+


8. Errata
=========

The errata of earlier releases are listed below with the release that fixes each.

+-----+---------+----------------------------------------------------+----------------------------+
| No. | Release | Erratum                                            | Fixed in                   |
+=====+=========+====================================================+============================+
| 1   | 1.1     | A tile in reset wrote an exchange vector from      | Release 1.2, by ECO 1      |
|     |         | ``west_exchange_in`` or ``east_exchange_in`` into  | (MVPP design review,       |
|     |         | its west or east buffer, because the buffers'      | finding 16)                |
|     |         | write enables did not include the tile's reset.    |                            |
|     |         | This broke the rule of section 4.6, but did not    |                            |
|     |         | occur in operation, since a core reset reaches     |                            |
|     |         | every tile and clears the exchange registers.      |                            |
+-----+---------+----------------------------------------------------+----------------------------+


ECO 1 is made on release 1.1's routed databases. It adds two sg13g2_and2_1 cells to the tile, in
sites that filler cells held, and moves or resizes no existing cell. The top's own database is
unchanged.
