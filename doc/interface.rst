==============
MVPP interface
==============

1. Ports
========

MVPP takes candidate vectors on one AXI4-Stream port, sends the chosen vectors on another and is
configured through APB. Its top-level ports, as built in ``rtl/mvpp.sv``, are listed below. Their
edges are given in MVPP specification, section 5.4, and their budgets and resets in MVPP
integration notes, sections 4 and 5. The column headed "In reset" gives an output's value while
the reset of its clock domain is asserted (``rst_n`` for ``clk``, ``presetn`` for ``pclk``). An
output marked "Held" comes from a register without reset and keeps its last value.

+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| Port            | Dir | Width | Clock    | In reset    | Function                                   |
+=================+=====+=======+==========+=============+============================================+
| ``clk``         | In  | 1     |          |             | Core clock, 118 MHz (25 MHz in shift mode) |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``rst_n``       | In  | 1     | Async    |             | Core reset, active low                     |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``cand_tdata``  | In  | 64    | ``clk``  |             | Candidate word (section 2.1)               |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``cand_tvalid`` | In  | 1     | ``clk``  |             | Candidate word valid                       |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``cand_tready`` | Out | 1     | ``clk``  | 0           | MVPP accepts the candidate word (section   |
|                 |     |       |          |             | 2.2)                                       |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``cand_tlast``  | In  | 1     | ``clk``  |             | Last word of a block row                   |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``cand_tuser``  | In  | 1     | ``clk``  |             | First word of a field                      |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``vec_tdata``   | Out | 32    | ``clk``  | Held        | Vector word (section 3.1)                  |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``vec_tvalid``  | Out | 1     | ``clk``  | 0           | Vector word valid                          |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``vec_tready``  | In  | 1     | ``clk``  |             | The receiver accepts the vector word       |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``vec_tlast``   | Out | 1     | ``clk``  | 0           | Last word of a block row                   |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``vec_tuser``   | Out | 1     | ``clk``  | 0           | First word of a field                      |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``pclk``        | In  | 1     |          |             | APB clock, 50 MHz, asynchronous to ``clk`` |
|                 |     |       |          |             | (25 MHz in shift mode)                     |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``presetn``     | In  | 1     | Async    |             | APB reset, active low                      |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``apb_psel``    | In  | 1     | ``pclk`` |             | Select                                     |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``apb_penable`` | In  | 1     | ``pclk`` |             | Access phase                               |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``apb_pwrite``  | In  | 1     | ``pclk`` |             | Write when 1, read when 0                  |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``apb_paddr``   | In  | 12    | ``pclk`` |             | Byte address, decoded in full              |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``apb_pwdata``  | In  | 32    | ``pclk`` |             | Write data                                 |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``apb_prdata``  | Out | 32    | ``pclk`` | Section 4.2 | Read data, registered                      |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``apb_pready``  | Out | 1     | ``pclk`` | 0           | Access complete                            |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``apb_pslverr`` | Out | 1     | ``pclk`` | 0           | Access to an offset outside the register   |
|                 |     |       |          |             | map                                        |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``scan_en``     | In  | 1     | Shift    |             | Scan shift enable, and test enable of      |
|                 |     |       |          |             | every clock gate. 0 in functional          |
|                 |     |       |          |             | operation.                                 |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``scan_mode``   | In  | 1     | Static   |             | Test mode, in which every reset acts       |
|                 |     |       |          |             | straight from its port. 0 in functional    |
|                 |     |       |          |             | operation.                                 |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``scan_in``     | In  | 12    | Shift    |             | Scan chain inputs, chain i on bit i        |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+
| ``scan_out``    | Out | 12    | Shift    |             | Scan chain outputs. Bits 3:0 and the       |
|                 |     |       |          |             | tiles' own chain outputs are 0 in the RTL  |
|                 |     |       |          |             | until the flow stitches the chains.        |
+-----------------+-----+-------+----------+-------------+--------------------------------------------+


Both resets are asserted asynchronously and released through a two-stage ``mvpp_sync`` in their
own domain. With ``scan_mode`` at 1 they act straight from their ports.

2. Candidate stream
===================

2.1 Word format
---------------

Every block is sent as two 64-bit words, word 0 then word 1, with the fields below.

+-------+--------------------------------------+--------------------------------------+
| Bits  | Word 0                               | Word 1                               |
+=======+======================================+======================================+
| 9:0   | dx of candidate 0                    | dx of candidate 2                    |
+-------+--------------------------------------+--------------------------------------+
| 17:10 | dy of candidate 0                    | dy of candidate 2                    |
+-------+--------------------------------------+--------------------------------------+
| 27:18 | Cost of candidate 0                  | Cost of candidate 2                  |
+-------+--------------------------------------+--------------------------------------+
| 37:28 | dx of candidate 1                    | dx of candidate 3                    |
+-------+--------------------------------------+--------------------------------------+
| 45:38 | dy of candidate 1                    | dy of candidate 3                    |
+-------+--------------------------------------+--------------------------------------+
| 55:46 | Cost of candidate 1                  | Cost of candidate 3                  |
+-------+--------------------------------------+--------------------------------------+
| 57:56 | Weight of neighbour 0 (north-west)   | Weight of neighbour 4 (east)         |
+-------+--------------------------------------+--------------------------------------+
| 59:58 | Weight of neighbour 1 (north)        | Weight of neighbour 5 (south-west)   |
+-------+--------------------------------------+--------------------------------------+
| 61:60 | Weight of neighbour 2 (north-east)   | Weight of neighbour 6 (south)        |
+-------+--------------------------------------+--------------------------------------+
| 63:62 | Weight of neighbour 3 (west)         | Weight of neighbour 7 (south-east)   |
+-------+--------------------------------------+--------------------------------------+


dx and dy are two's complement components in quarter pels, and the cost and the weights are
unsigned. The neighbours are numbered as in MVPP specification, section 2.2.

2.2 Order and flow control
--------------------------

A field is sent in raster order of blocks, row 0 first and columns 0 to 239 within a row, with
word 0 and then word 1 of each block. A row takes 480 words and a field 64,800. ``cand_tuser`` is 1
on the first word of a field and ``cand_tlast`` on the last word of every block row (word 479 of
the row). MVPP accepts at most one word a cycle.

``cand_tready`` is a register in ``mvpp_loader``. It is 0 in these cases:

- while the core is in reset,
- after the core reset is released, until tile 3 has left reset (``tiles_ready``) and the core
  holds a valid configuration (``config_valid``, section 5),
- while the candidate bank that the next word would go into is taken. The loader fills banks A and
  B in turn. A bank is taken at the edge that accepts the last word of its band, and it is freed
  a few cycles into the tail of the band that relaxes it, after that band's last read
  (``bank_release`` from ``mvpp_sequencer``). This rule also holds while words are being
  discarded.

After ``rst_n`` rises, ``cand_tready`` is 0 at the first nine rising edges of ``clk`` at least:
two while the reset synchronizer releases the core, five until tile 3 has left reset, and two in
the loader's registers.

2.3 Framing
-----------

The loader counts the words of a field and checks them against the framing by these rules:

1. After a core reset, and after the error of rule 3, the loader accepts and discards words until a
   word with ``cand_tuser`` = 1, which starts a field. Discarded words do not set FRAMING_ERROR, and
   their ``cand_tlast`` is not checked.
2. A word with ``cand_tuser`` = 1 while a field is being loaded, other than at its first word, is an
   early tuser. The field in progress is cut short. The band being loaded is dropped, bands already
   fully loaded are relaxed and sent as usual, and nothing more of that field is sent. The tuser
   word is not discarded but starts the new field as the first word of its band 0. The
   FRAMING_ERROR bit of STATUS is set.
3. After the last word of a field (word 64,799) the next word must carry ``cand_tuser``. A word
   without it is a framing error. It is discarded, FRAMING_ERROR is set, and the loader discards
   words until a tuser word.
4. ``cand_tlast`` is checked against the loader's count on every word of a field, and on every tuser
   word. A mismatch (``cand_tlast`` on any word but word 479 of a row, or missing on word 479) sets
   FRAMING_ERROR. The word is still accepted and the count is not changed.

FRAMING_ERROR stays set until the next core reset. The vector stream carries exactly the bands that
were relaxed. The output of a cut field ends with the last row of its last complete band, and a
field cut short within its band 0 sends nothing.

3. Vector stream
================

3.1 Word format
---------------

Every block is sent as one 32-bit word with the fields below.

+-------+--------------------------------------------------------------+
| Bits  | Field                                                        |
+=======+==============================================================+
| 9:0   | dx of the winning candidate, two's complement, quarter pels  |
+-------+--------------------------------------------------------------+
| 17:10 | dy of the winning candidate, two's complement, quarter pels  |
+-------+--------------------------------------------------------------+
| 19:18 | Index of the winning candidate                               |
+-------+--------------------------------------------------------------+
| 31:20 | Zero                                                         |
+-------+--------------------------------------------------------------+


3.2 Order and flow control
--------------------------

A field is sent in raster order of blocks, one word a block, 32,400 words in all or fewer for a cut
field. Each band is sent after its last sweep, row by row. ``vec_tuser`` is 1 on the first word of
every field (band 0, row 0, column 0), and ``vec_tlast`` on column 239 of every row.

The words leave ``mvpp_streamer`` through a FIFO of four words, whose head drives the port.
``vec_tvalid`` is 0 while the core is in reset. While ``vec_tvalid`` is 1 and ``vec_tready`` is 0,
MVPP holds the word, ``vec_tlast`` and ``vec_tuser`` steady. No word is lost or repeated under any
pattern of ``vec_tready``, and the words and their order do not depend on the timing of either
stream. MVPP sends at most one word a cycle.

4. Registers
============

4.1 Register map
----------------

The registers are in the pclk domain, in ``mvpp_regs``, at the byte offsets below. ``apb_paddr`` is
decoded in full, so any other offset, a misaligned one included, is outside the map. Each register
is 32 bits wide, and its unused bits read 0 and ignore writes. The tile has no addressable
registers.

+--------+-----------+------+---------------+--------+-----------------+-----------+------------------------------+
| Offset | Register  | Bits | Field         | Access | Reset           | Range     | Function                     |
+========+===========+======+===============+========+=================+===========+==============================+
| 0x000  | LAMBDA    | 7:0  | LAMBDA        | RW     | 16              | 0 to 255  | lambda of the score          |
+--------+-----------+------+---------------+--------+-----------------+-----------+------------------------------+
| 0x004  | THRESHOLD | 9:0  | THRESHOLD     | RW     | 128             | 0 to 1023 | T, the distance clamp        |
+--------+-----------+------+---------------+--------+-----------------+-----------+------------------------------+
| 0x008  | SWEEPS    | 3:0  | SWEEPS        | RW     | 12 (6 with      | 0 to 15   | Sweeps a band, 0 runs one    |
|        |           |      |               |        | EVALUATORS = 1) |           | sweep                        |
+--------+-----------+------+---------------+--------+-----------------+-----------+------------------------------+
| 0x00C  | STATUS    | 0    | FRAMING_ERROR | RO     | 0               |           | A framing error was seen     |
|        |           |      |               |        |                 |           | since the last core reset    |
+--------+-----------+------+---------------+--------+-----------------+-----------+------------------------------+
|        |           | 1    | BUSY          | RO     | 0               |           | A band is being loaded,      |
|        |           |      |               |        |                 |           | waits in a bank, is relaxing |
|        |           |      |               |        |                 |           | or has vectors not yet sent  |
+--------+-----------+------+---------------+--------+-----------------+-----------+------------------------------+


Every value in a field's range is legal. A lambda or T of 0 makes every score equal to the
candidate's cost. SWEEPS up to 12 keeps the field time within 2 ms at ``EVALUATORS`` = 2, and up to
6 at ``EVALUATORS`` = 1. Larger values are legal and lengthen the field beyond it.

LAMBDA, THRESHOLD and SWEEPS are written by APB alone, and the core works on copies of them
(section 5). STATUS is written by the core alone. Its bits are core-domain registers, the loader's
``framing_error`` and the sequencer's ``busy``, which reach the register through two-stage
synchronizers reset by the APB reset. The core register of BUSY is 1 from the cycle after any of
these holds: a candidate bank is full, a band is partly loaded, the sequencer is not idle, a
finished band is unsent, or the streamer has reads or words in flight. The core's reset clears both
core registers, so STATUS reads 0 once that has crossed. After an APB reset alone the bits show the
core's levels again two pclk cycles after the synchronized APB reset is released.

4.2 APB access
--------------

The port takes APB accesses without ``pstrb`` and ``pprot``, one at a time. Once the pclk domain is
out of reset, ``apb_pready`` is 1 in every cycle, so an access takes two pclk cycles and never
waits. A write takes effect at the rising edge that completes it, with ``apb_psel``,
``apb_penable``, ``apb_pwrite`` and ``apb_pready`` at 1.

``apb_prdata`` is a register without reset. At every rising edge of pclk at which ``apb_psel`` is
1 it takes the addressed register (0 outside the map), and at other edges it takes 0. A read
therefore returns the register as it stood at the edge before the completing one, which in an
access without waits is the end of its setup phase.

``apb_pslverr`` is a register that takes ``apb_psel`` and the decode at every edge. It is 1 in the
access phase of an access to an offset outside the map and 0 in that of a mapped one, and it can
stay 1 for the cycle after such an access. Such an access reads 0 and writes nothing. A write to
STATUS is ignored without an error. ``apb_pready`` and ``apb_pslverr`` have no meaning outside the
access phase.

``apb_pready`` is cleared while the pclk domain's synchronized reset (``apb_reset_n``) is asserted.
That reset follows ``presetn`` down at once and is released at the second rising edge of pclk
after ``presetn`` rises, and ``apb_pready`` rises at the third, or one edge later if ``presetn``
rises too close to an edge for the synchronizer. An access that begins during or right after the
APB reset waits in its access phase and completes at the next edge, on registers out of reset. A
write made then lands after the reset, and a read returns the value after the reset.

5. Configuration capture
========================

The core uses LAMBDA, THRESHOLD and SWEEPS as one set. The rules below decide which set a band
uses:

1. The pclk side copies the three registers to the core continuously, all three as they stand at
   one pclk edge, under a four-phase handshake (MVPP specification, section 4.7). A register write
   reaches the core's configuration register within 20 pclk cycles of the access that made it.
2. A field takes the set that the core's configuration register holds after the clk edge that
   accepts its first word (``cand_tuser`` = 1). A capture at that same edge is included.
3. The field's set becomes active when its band 0 starts to relax, and bands 1 to 33 of the field
   use it as well.
4. A band keeps the set it started with, and the tiles see a new lambda and T only between bands.

The set passes through the registers below. Only the APB registers are written from outside.

+----------------------------+--------+------------------------+------------------------------------------+
| Registers                  | Clock  | Reset                  | Loaded                                   |
+============================+========+========================+==========================================+
| LAMBDA, THRESHOLD, SWEEPS  | pclk   | 16, 128, 12 (6) by the | By an APB write                          |
| (``mvpp_regs``)            |        | APB reset              |                                          |
+----------------------------+--------+------------------------+------------------------------------------+
| Holding registers          | pclk   | None                   | At every pclk edge at which the request  |
| ``holding_*``              |        |                        | and the synchronized acknowledge are     |
| (``mvpp_regs``)            |        |                        | both 0, from the three registers, as the |
|                            |        |                        | request rises                            |
+----------------------------+--------+------------------------+------------------------------------------+
| Configuration register     | clk    | None. ``config_valid`` | When the synchronized request rises,     |
| ``config_*``               |        | is cleared by the core | which also sets ``config_valid``         |
| (``mvpp_regs``)            |        | reset.                 |                                          |
+----------------------------+--------+------------------------+------------------------------------------+
| Field set ``field_*``      | clk    | None                   | In the cycle after a tuser word is       |
| (``mvpp_loader``)          |        |                        | accepted, from the configuration         |
|                            |        |                        | register                                 |
+----------------------------+--------+------------------------+------------------------------------------+
| Bank set ``bank_lambda``,  | clk    | None                   | In the cycle after the last word of a    |
| ``bank_threshold``,        |        |                        | band is accepted, for that band's bank,  |
| ``bank_sweeps``            |        |                        | from the field set                       |
| (``mvpp_loader``)          |        |                        |                                          |
+----------------------------+--------+------------------------+------------------------------------------+
| Active set ``active_*``    | clk    | 16, 128, 12 (6) by the | When a band numbered 0 starts, from its  |
| (``mvpp_sequencer``)       |        | core reset             | bank                                     |
+----------------------------+--------+------------------------+------------------------------------------+
| ``band_sweeps``            | clk    | 1                      | At every band start, from the bank of a  |
| (``mvpp_sequencer``)       |        |                        | band 0 and from the active set           |
|                            |        |                        | otherwise. A value of 0 becomes 1.       |
+----------------------------+--------+------------------------+------------------------------------------+
| Configuration register     | Line 0 | None                   | At every edge from ``west_config``, so   |
| ``config_q`` in each tile  |        |                        | that tile k follows the sequencer by k + |
| (``mvpp_tile_lanes``)      |        |                        | 1 cycles                                 |
+----------------------------+--------+------------------------+------------------------------------------+


A write therefore changes nothing in a field that has already taken its set, and it applies from
the first field whose first word is accepted at least 20 pclk cycles after the write. To give one
field several new values, complete all the writes at least 20 pclk cycles before its first word is
offered. The core holds no valid set after a core reset until the first capture, and
``cand_tready`` stays 0 until then.

6. Resets
=========

Each reset acts on its own domain. What is seen at the ports is given below.

+----------------------+--------------------------------------------+----------------------------+----------------------------+
| Event                | Streams and core                           | Registers and APB          | Configuration              |
+======================+============================================+============================+============================+
| ``rst_n`` asserted   | ``cand_tready`` and ``vec_tvalid`` fall to | Unaffected. Accesses       | ``config_valid`` is        |
|                      | 0. Banks, sequencer, streamer and tiles    | complete as usual.         | cleared, and the active    |
|                      | are cleared, and the field in progress is  |                            | set returns to its reset   |
|                      | abandoned without further output. STATUS   |                            | values.                    |
|                      | reads 0 after the crossing.                |                            |                            |
+----------------------+--------------------------------------------+----------------------------+----------------------------+
| ``rst_n`` released   | ``cand_tready`` rises when tile 3 has left | Unaffected.                | The next capture sets      |
|                      | reset and the core holds a set. The loader |                            | ``config_valid`` with the  |
|                      | then discards words until a word with      |                            | current register values,   |
|                      | ``cand_tuser``.                            |                            | within 20 pclk cycles.     |
+----------------------+--------------------------------------------+----------------------------+----------------------------+
| ``presetn`` asserted | Unaffected. Fields keep their sets, and    | ``apb_pready`` is 0, and   | The core keeps its set.    |
|                      | loading and output go on.                  | the registers and the      | The handshake stops with   |
|                      |                                            | STATUS path return to      | the request at 0.          |
|                      |                                            | their reset values.        |                            |
+----------------------+--------------------------------------------+----------------------------+----------------------------+
| ``presetn`` released | Unaffected.                                | ``apb_pready`` rises at    | The next transfer carries  |
|                      |                                            | the third pclk edge.       | the reset values, or any   |
|                      |                                            |                            | written since, to fields   |
|                      |                                            |                            | that start after it.       |
+----------------------+--------------------------------------------+----------------------------+----------------------------+


No port accepts a transfer while the logic behind it is in reset. A candidate word offered in the
first cycle after ``rst_n`` is released waits for ``cand_tready``, and is then taken by the framing
rules of section 2.3. An APB access in the first cycle after ``presetn`` is released waits for
``apb_pready`` and then completes. When both resets are asserted, the order of their release is
free, and ``cand_tready`` rises only after both domains are out of reset, because the core needs a
capture from the pclk side.

7. Concurrent requests
======================

The outcome wherever two requests meet on one register, port or resource is given below, as the
RTL builds it. Where the order is free, the table says so.

7.1 Registers and configuration
-------------------------------

Register accesses never meet each other, because the APB port serves one access at a time. The
cases where they meet the core are listed below.

+----------------------------------+--------------------------------------------------------------------+
| Case                             | Outcome                                                            |
+==================================+====================================================================+
| An APB write to LAMBDA,          | Cannot occur. Only APB writes these registers, and only the core   |
| THRESHOLD or SWEEPS and a        | writes STATUS. The sequencer updates its own copies (section 5).   |
| hardware update of the same      |                                                                    |
| register                         |                                                                    |
+----------------------------------+--------------------------------------------------------------------+
| An APB write at the pclk edge at | The holding registers take the value from before the write, and    |
| which the holding registers load | the write goes with the next round of the handshake. A write in    |
|                                  | any other phase of a round also waits for the next round           |
|                                  | (``transfer_idle`` in ``mvpp_regs``).                              |
+----------------------------------+--------------------------------------------------------------------+
| An APB write completes as a      | The field takes the set in the configuration register after the    |
| field's first word is accepted   | accepting clk edge, which is the complete old set or the complete  |
|                                  | new one, never a mix. Which of the two is free.                    |
+----------------------------------+--------------------------------------------------------------------+
| Writes to two registers around a | Each round carries all three registers as they stood at one pclk   |
| field's first word               | edge, so a field whose first word comes between the writes can     |
|                                  | take the first and not the second. Whether a field that starts     |
|                                  | within 20 pclk cycles of a write takes it is free.                 |
+----------------------------------+--------------------------------------------------------------------+
| A register write while a field   | The field and all its bands keep their set (``bank_*``,            |
| is being loaded or relaxed       | ``active_*`` and ``band_sweeps`` in section 5). The write applies  |
|                                  | from the first field whose first word is accepted after it has     |
|                                  | crossed.                                                           |
+----------------------------------+--------------------------------------------------------------------+
| A STATUS read while a bit        | The read returns each bit as its synchronizer held it at the edge  |
| changes                          | before the completing one. A change shows two to three pclk cycles |
|                                  | after the core's register changes, so the read gives the old or    |
|                                  | the new value, and which one is free. The two bits cross           |
|                                  | independently, so a read can show one change before the other.     |
+----------------------------------+--------------------------------------------------------------------+
| A capture in the core at the     | The band takes its set from its bank, not from the configuration   |
| edge that starts a band          | register, so the capture changes nothing in it.                    |
+----------------------------------+--------------------------------------------------------------------+


7.2 Streams and memories
------------------------

Each SRAM has one port. Its users and the outcome when their requests meet are given below with
the cases of the two streams.

+----------------------------------+--------------------------------------------------------------------+
| Case                             | Outcome                                                            |
+==================================+====================================================================+
| Loader write and feeder read of  | Cannot occur. The loader writes only a bank that is not taken, and |
| one candidate bank               | the sequencer reads only a full bank, before it releases the bank  |
|                                  | in its band's tail. Should both meet, the write takes the port     |
|                                  | (``load_hit`` in ``mvpp_feeder``) and an assertion fails.          |
+----------------------------------+--------------------------------------------------------------------+
| Window read, paired write and    | Each has its own cycles of the sequencer's free-running            |
| streamer read of a vector memory | ``table_cycle``: window reads on even cycles (asserted in          |
|                                  | ``mvpp_sequencer``), writes on cycle 1 of every four, and streamer |
|                                  | reads on cycle 3, on an even cycle without a window read, and on   |
|                                  | any cycle while the sequencer is idle or in the hand-off. In       |
|                                  | ``mvpp_feeder`` a window read goes before a write and a write      |
|                                  | before a streamer read, and a streamer read that meets either      |
|                                  | fails an assertion. A pair of returned vectors waits in the feeder |
|                                  | for its write cycle.                                               |
+----------------------------------+--------------------------------------------------------------------+
| Reads and writes of the boundary | ``mvpp_boundary`` serves feeder k's read on table cycle k and its  |
| memory by the four feeders       | write on table cycle 4 + k. On a write cycle with no write pending |
|                                  | it serves a read of the same feeder instead. Read data return      |
|                                  | three cycles after the grant. Requests are served in grant order,  |
|                                  | so a read and a write of one entry never pass each other.          |
+----------------------------------+--------------------------------------------------------------------+
| The last word of a band is       | Both take effect at the same edge: the filled bank is taken and    |
| accepted as the other bank is    | the released one freed, and ``cand_tready`` follows from the       |
| released                         | result (``bank_taken_next`` in ``mvpp_loader``).                   |
+----------------------------------+--------------------------------------------------------------------+
| A band finishes as the streamer  | The streamer's queue drops the sent band and takes the finished    |
| issues the last read of an       | one at the same edge. The sequencer counts a band as unsent until  |
| earlier band                     | its last read has issued, so the next band start waits at least    |
|                                  | one cycle more.                                                    |
+----------------------------------+--------------------------------------------------------------------+
| A word enters and a word leaves  | Both take effect. The streamer issues a read only while fewer than |
| the output FIFO in the same      | four words are in flight or held, so the FIFO never overruns.      |
| cycle                            |                                                                    |
+----------------------------------+--------------------------------------------------------------------+
| ``cand_tuser`` and               | The word starts a field like any tuser word, or is an early tuser  |
| ``cand_tlast`` on the same word  | if a field is loading. Its ``cand_tlast`` is a mismatch unless the |
|                                  | count stands at the last word of a row, so FRAMING_ERROR is set.   |
+----------------------------------+--------------------------------------------------------------------+
| Back-pressure on both streams at | Each stream waits on its own. A held-off vector stream fills the   |
| once                             | streamer's FIFO, relaxation stops once two finished bands are      |
|                                  | unsent, and ``cand_tready`` falls when both banks are taken. When  |
|                                  | the streams resume, the output is the same as without the stalls.  |
|                                  | The order between words of the two streams is free.                |
+----------------------------------+--------------------------------------------------------------------+
| Vector stream held off across a  | Band 0 of the next field waits until the band two before it is     |
| field boundary                   | sent, so no unsent row is overwritten.                             |
+----------------------------------+--------------------------------------------------------------------+


7.3 Tile
--------

Inside a tile, requests meet on the edge buffers and the window, as below.

+----------------------------------+--------------------------------------------------------------------+
| Case                             | Outcome                                                            |
+==================================+====================================================================+
| A lane vector and an exchange    | The exchange vector is written (``mvpp_tile_window``). The feeders |
| vector for one edge buffer entry | send buffer vectors on the lane only before sweep 1, and exchanges |
| in the same cycle                | arrive only during sweeps, so the two do not meet in operation.    |
+----------------------------------+--------------------------------------------------------------------+
| An exchange vector for the east  | The exchange writes the bank of its own ``sweep_odd``, and column  |
| buffer while the tile reads it   | 59 reads the other bank (bank 0 in odd sweeps), so a sweep never   |
|                                  | reads a vector of the same sweep.                                  |
+----------------------------------+--------------------------------------------------------------------+
| A lane vector and a lane word in | Candidates issued in that cycle are scored against the entry as it |
| the same lane cycle              | was, and those issued later against the new one. With two          |
|                                  | evaluators the whole block sees the old entry. The feeders' timing |
|                                  | rule (MVPP specification, section 3.4) keeps every use on the      |
|                                  | intended value.                                                    |
+----------------------------------+--------------------------------------------------------------------+
| An exchange vector while the     | It is not written, because ``mvpp_tile_window`` gates the valid    |
| tile is in reset                 | bits of both exchange inputs with the tile's reset (section 8). In |
|                                  | functional mode an exchange at the first edge after                |
|                                  | ``west_reset_n`` rises, the edge that sets the reset register, is  |
|                                  | not written, since the register is still 0 at that edge. In scan   |
|                                  | mode the reset is ``west_reset_n`` itself, and an exchange at that |
|                                  | edge is written. An exchange one edge later is written in both     |
|                                  | modes. The case does not occur in operation, because a core reset  |
|                                  | reaches every tile and clears the exchange registers, and a tile   |
|                                  | sends its first exchange after both neighbours have left reset.    |
|                                  | Release 1.1 differs (section 7.5).                                 |
+----------------------------------+--------------------------------------------------------------------+


7.4 Resets and accesses
-----------------------

The cases where a reset meets an access or a transfer are given below.

+----------------------------------+--------------------------------------------------------------------+
| Case                             | Outcome                                                            |
+==================================+====================================================================+
| ``rst_n`` during an APB access   | The access completes as usual, and a write reaches the core by the |
|                                  | rule of section 5, so a field that starts within 20 pclk cycles of |
|                                  | it may take the set from before it. A STATUS read returns the      |
|                                  | value from before or after the reset, and which one is free.       |
+----------------------------------+--------------------------------------------------------------------+
| ``rst_n`` during a configuration | The handshake has no core reset, so the round goes on. A capture   |
| transfer                         | during the reset may load the configuration register but leaves    |
|                                  | ``config_valid`` at 0, and the first capture after the release     |
|                                  | sets it with the current register values.                          |
+----------------------------------+--------------------------------------------------------------------+
| ``presetn`` during a             | The request falls to 0 and the holding registers keep their        |
| configuration transfer           | values, so a capture in progress takes the complete old set. The   |
|                                  | next round carries the complete reset set, never a mix.            |
+----------------------------------+--------------------------------------------------------------------+
| ``presetn`` during an APB access | ``apb_pready`` stays 0 until the registers have left reset, and    |
|                                  | the access then completes on the reset registers. A write lands    |
|                                  | after the reset, and a read returns the value after the reset.     |
+----------------------------------+--------------------------------------------------------------------+
| ``rst_n`` while a vector word    | ``vec_tvalid`` falls and the word is never sent.                   |
| waits (``vec_tvalid`` = 1,       |                                                                    |
| ``vec_tready`` = 0)              |                                                                    |
+----------------------------------+--------------------------------------------------------------------+
| ``rst_n`` and ``presetn``        | Free. ``cand_tready`` rises only after a capture has reached the   |
| released in either order         | core.                                                              |
+----------------------------------+--------------------------------------------------------------------+


7.5 Erratum of release 1.1
--------------------------

In release 1.1 the write enables of the edge buffers did not include the tile's reset. An exchange
vector offered on ``west_exchange_in`` or ``east_exchange_in`` while the tile was in reset was
written into the entry it addressed, against the rule of section 6. Release 1.2 (ECO 1) gates both
exchange valid bits with the tile's reset, with the outcome given in section 7.3, and leaves the
rest of the tile's behaviour unchanged.

The change is covered by run reset_exchange of the tile testbench, which offers exchange vectors to
all 12 entries that the exchange inputs write while the tile is held in reset, in functional and in
scan mode, and checks them through block results after the release. The run's script is
``tests/cases/tile/reset_exchange.hex``. On release 1.1's RTL the run fails at west buffer row 0,
which ``make eco1-case-selftest`` repeats at release 1.2 (commit 95581ff). From release 2.0 the
change is part of the RTL and the run part of the tile testbench.


8. Tile ports
=============

The tile ``mvpp_tile`` is delivered as a hard macro as well. Its ports, as built in
``rtl/mvpp_tile.sv``, are all on its west and east edges, and are listed below. Ports marked line 0
are launched or captured on clock line 0 (``west_clock[0]``) by a register at the port's own edge.
A packed port holds link i in bits i x W to i x W + W - 1, where W is the link's width.

+-----------------------+------+----------+---------+----------------------------------------------------------+
| Port                  | Dir  | Width    | Clock   | Function                                                 |
+=======================+======+==========+=========+==========================================================+
| ``west_clock``        | In   | 4        |         | Clock lines. Line 0 clocks this tile.                    |
+-----------------------+------+----------+---------+----------------------------------------------------------+
| ``east_clock``        | Out  | 4        |         | Lines 0 to 2 are west lines 1 to 3 through one repeater  |
|                       |      |          |         | each. Line 3 is tied to 0.                               |
+-----------------------+------+----------+---------+----------------------------------------------------------+
| ``west_reset_n``      | In   | 1        | Async   | Synchronized core reset, clears the tile's reset         |
|                       |      |          |         | register                                                 |
+-----------------------+------+----------+---------+----------------------------------------------------------+
| ``east_reset_n``      | Out  | 1        | Line 0  | The tile's reset register, forwarded east. Equal to      |
|                       |      |          |         | ``west_reset_n`` when the scan mode is 1.                |
+-----------------------+------+----------+---------+----------------------------------------------------------+
| ``west_config``       | In   | 18       | Line 0  | Configuration, registered once at the west edge          |
+-----------------------+------+----------+---------+----------------------------------------------------------+
| ``east_config``       | Out  | 18       | Line 0  | The registered configuration                             |
+-----------------------+------+----------+---------+----------------------------------------------------------+
| ``west_lane``         | In   | 4 x 100  | Line 0  | Lane 0 for this tile, lanes 1 to 3 for the tiles east,   |
|                       |      |          |         | all registered at the west edge                          |
+-----------------------+------+----------+---------+----------------------------------------------------------+
| ``east_lane``         | Out  | 4 x 100  | Line 0  | Lanes 0 to 2 are the registered west lanes 1 to 3. Lane  |
|                       |      |          |         | 3 is tied to 0.                                          |
+-----------------------+------+----------+---------+----------------------------------------------------------+
| ``west_return``       | Out  | 4 x 23   | Line 0  | Lane 0 carries this tile's new vectors, lanes 1 to 3 the |
|                       |      |          |         | registered east return lanes 0 to 2                      |
+-----------------------+------+----------+---------+----------------------------------------------------------+
| ``east_return``       | In   | 3 x 23   | Line 0  | Return lanes of the tiles east, registered at the east   |
|                       |      |          |         | edge                                                     |
+-----------------------+------+----------+---------+----------------------------------------------------------+
| ``west_exchange_out`` | Out  | 22       | Line 0  | New vectors of local column 0, for the west neighbour    |
+-----------------------+------+----------+---------+----------------------------------------------------------+
| ``west_exchange_in``  | In   | 22       | Line 0  | The west neighbour's column 59, captured in the west     |
|                       |      |          |         | buffer                                                   |
+-----------------------+------+----------+---------+----------------------------------------------------------+
| ``east_exchange_out`` | Out  | 22       | Line 0  | New vectors of local column 59, for the east neighbour   |
+-----------------------+------+----------+---------+----------------------------------------------------------+
| ``east_exchange_in``  | In   | 22       | Line 0  | The east neighbour's column 0, captured in the east      |
|                       |      |          |         | buffer                                                   |
+-----------------------+------+----------+---------+----------------------------------------------------------+
| ``west_scan_enable``  | In   | 1        | Shift   | Scan enable, buffered through to ``east_scan_enable``    |
+-----------------------+------+----------+---------+----------------------------------------------------------+
| ``east_scan_enable``  | Out  | 1        | Shift   | Scan enable for the tile east                            |
+-----------------------+------+----------+---------+----------------------------------------------------------+
| ``west_scan_mode``    | In   | 1        | Static  | Scan mode, buffered through to ``east_scan_mode``        |
+-----------------------+------+----------+---------+----------------------------------------------------------+
| ``east_scan_mode``    | Out  | 1        | Static  | Scan mode for the tile east                              |
+-----------------------+------+----------+---------+----------------------------------------------------------+
| ``west_scan_in``      | In   | 8        | Shift   | Bits 1:0 feed this tile's chains, bits 7:2 pass to       |
|                       |      |          |         | ``east_scan_out[5:0]``                                   |
+-----------------------+------+----------+---------+----------------------------------------------------------+
| ``west_scan_out``     | Out  | 8        | Shift   | Bits 1:0 end this tile's chains (0 in the RTL until      |
|                       |      |          |         | stitched), bits 7:2 come from ``east_scan_in[5:0]``      |
+-----------------------+------+----------+---------+----------------------------------------------------------+
| ``east_scan_out``     | Out  | 8        | Shift   | Bits 5:0 come from ``west_scan_in[7:2]``, bits 7:6 are   |
|                       |      |          |         | tied to 0                                                |
+-----------------------+------+----------+---------+----------------------------------------------------------+
| ``east_scan_in``      | In   | 6        | Shift   | Chains of the tiles east                                 |
+-----------------------+------+----------+---------+----------------------------------------------------------+


The west edge carries 577 pins and the east edge 552. The outputs marked line 0 change no earlier
than 0.75 ns after the mean clock arrival at the tile's registers, at the fast corner (MVPP
specification, section 4.4). In tile 0 the top ties ``west_exchange_in`` to 0 and leaves
``west_exchange_out`` open, and in tile 3 it ties ``east_return``, ``east_exchange_in`` and
``east_scan_in`` to 0 and leaves the east outputs open.

The tile has no addressable registers. The registers behind its ports, in ``mvpp_tile_lanes`` and
``mvpp_tile_select``, are listed below with their values in reset. A reset of the tile is its reset
register at 0, or ``west_reset_n`` at 0 in scan mode.

+------------------------------------+----------------------------+------------------------------------+
| Register                           | Ports                      | Reset                              |
+====================================+============================+====================================+
| Reset register ``reset_q``         | ``east_reset_n`` and the   | Cleared at once by                 |
|                                    | tile's own reset           | ``west_reset_n``, and set at the   |
|                                    |                            | first edge after its release       |
+------------------------------------+----------------------------+------------------------------------+
| Configuration register             | ``west_config`` to         | None. It loads at every edge, also |
| ``config_q``                       | ``east_config``            | in reset, because it carries the   |
|                                    |                            | configuration as a level and not   |
|                                    |                            | as a transfer.                     |
+------------------------------------+----------------------------+------------------------------------+
| Lane valid bits ``word_valid_q``   | ``west_lane``, and lanes 0 | 0                                  |
| and ``vector_valid_q``, four lanes | to 2 of ``east_lane``      |                                    |
+------------------------------------+----------------------------+------------------------------------+
| Lane word and vector fields, four  | ``west_lane``, and lanes 0 | None. Each loads only with its     |
| lanes                              | to 2 of ``east_lane``      | valid bit and holds otherwise.     |
+------------------------------------+----------------------------+------------------------------------+
| Return valid bits                  | ``east_return`` to         | 0                                  |
| ``return_valid_q``, three lanes    | ``west_return`` lanes 1 to |                                    |
|                                    | 3                          |                                    |
+------------------------------------+----------------------------+------------------------------------+
| Return fields, three lanes         | ``east_return`` to         | None. They load only with a valid  |
|                                    | ``west_return`` lanes 1 to | return.                            |
|                                    | 3                          |                                    |
+------------------------------------+----------------------------+------------------------------------+
| Return register of the tile        | ``west_return`` lane 0     | Valid bit 0, fields none           |
+------------------------------------+----------------------------+------------------------------------+
| Exchange registers, west and east  | ``west_exchange_out``,     | Valid bits 0, fields none          |
|                                    | ``east_exchange_out``      |                                    |
+------------------------------------+----------------------------+------------------------------------+


The configuration holds lambda in bits 7:0 and T in bits 17:8. The lane format, as seen by tile k
in its lane 0 input register, is given below.

+-------+----------------------+----------------------------------------------------------+
| Bits  | Field                | Meaning                                                  |
+=======+======================+==========================================================+
| 99    | ``word_valid``       | The cycle carries a word                                 |
+-------+----------------------+----------------------------------------------------------+
| 98    | ``word_second``      | 0 for word 0, 1 for word 1 of the block                  |
+-------+----------------------+----------------------------------------------------------+
| 97:96 | ``word_row``         | Block row r, 0 to 3                                      |
+-------+----------------------+----------------------------------------------------------+
| 95:94 | ``word_slot``        | Local column mod 4                                       |
+-------+----------------------+----------------------------------------------------------+
| 93    | ``column_first``     | Local column 0                                           |
+-------+----------------------+----------------------------------------------------------+
| 92    | ``column_last``      | Local column 59                                          |
+-------+----------------------+----------------------------------------------------------+
| 91    | ``sweep_odd``        | The sweep number is odd                                  |
+-------+----------------------+----------------------------------------------------------+
| 90:27 | ``word``             | Candidate word, as in section 2.1                        |
+-------+----------------------+----------------------------------------------------------+
| 26    | ``vector_valid``     | The cycle carries a vector                               |
+-------+----------------------+----------------------------------------------------------+
| 25:24 | ``vector_target``    | 0 window, 1 west buffer, 2 east buffer                   |
+-------+----------------------+----------------------------------------------------------+
| 23:22 | ``vector_slot``      | Window column slot (column mod 4), for the window only   |
+-------+----------------------+----------------------------------------------------------+
| 21:19 | ``vector_row``       | 0 for row -1, 1 to 4 for rows 0 to 3                     |
+-------+----------------------+----------------------------------------------------------+
| 18    | ``vector_present``   | 0 marks a missing neighbour                              |
+-------+----------------------+----------------------------------------------------------+
| 17:0  | ``vector``           | dy in bits 17:10, dx in bits 9:0                         |
+-------+----------------------+----------------------------------------------------------+


A return lane and an exchange link each carry one new vector a cycle, in the formats below.

+----------------------------------------------+-----------------------+-------------------------+
| Field                                        | Return lane (23 bits) | Exchange link (22 bits) |
+==============================================+=======================+=========================+
| ``valid``                                    | 22                    | 21                      |
+----------------------------------------------+-----------------------+-------------------------+
| ``sweep_odd``, of the sweep that chose the   |                       | 20                      |
| vector                                       |                       |                         |
+----------------------------------------------+-----------------------+-------------------------+
| ``row``, block row 0 to 3                    | 21:20                 | 19:18                   |
+----------------------------------------------+-----------------------+-------------------------+
| ``index`` of the winning candidate           | 19:18                 |                         |
+----------------------------------------------+-----------------------+-------------------------+
| ``vector``, dy in bits 17:10 and dx in 9:0   | 17:0                  | 17:0                    |
+----------------------------------------------+-----------------------+-------------------------+

