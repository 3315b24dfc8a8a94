=============================
Selenge-IDX specification
=============================

Selenge-IDX is the token-selection indexer slice of a long-context inference accelerator. For each
query token it scores every cached token of a 1,024-token tile and sends the 16 best tokens east. The
chip carries sixteen slices, one beside each attention core. This document is the plan of record: data
formats, arithmetic, units, pipeline, clocking, floorplan and power. What is seen at the ports and
registers is given in full in the Selenge-IDX interface document.

The slice is built in ASAP7 on the revised memory release at 1.0 GHz. It is a top level,
``selenge_idx``, with its own logic and eight identical hardened ``score_partition`` copies in a 2x4
array, all on one core clock. A 32-bit AHB-Lite register port runs on a 400 MHz fabric clock.

Overview
========

A query is two heads of 64 FP8 (E4M3) values plus one BF16 weight per head. An index key is 64 E4M3
values. The score of a token is

.. math::

   s = \mathrm{bf16}\big(w_0 \cdot \max(q_0 \cdot k, 0) + w_1 \cdot \max(q_1 \cdot k, 0)\big)

where each dot product is exact, and the sum is rounded once to BF16. The score is then mapped to a
16-bit ordered integer so that plain unsigned comparison ranks scores.

Keys of a tile are spread over the partitions: token ``k`` of the tile (0 to 1,023) is key row
``k / 8`` of partition ``k mod 8``. Each partition holds 256 keys in two halves of 128 rows. One half
is scored while the next tile refills the other, and a query with the ``swap`` flag moves scoring to
the refilled half.

A pass scores one query against the 128 rows of a half. Every partition reads one row every four
cycles and meets it with the four 32-value chunks of the query, so the eight partitions score two
tokens per cycle and a pass takes exactly 512 cycles. The top collects the eight scores of each row
into a batch, sorts the batch, merges it into a sorted 16-entry candidate buffer, and after the last
row sends the buffer east as two beats. Passes run back to back: the next query is loaded while the
current one is scored.

Sizes
-----

=============================  ==========================  ==================
Item                           Value                       Note
=============================  ==========================  ==================
Tile                           1,024 tokens                 8 partitions x 128 rows
Keys per partition             256 x 512 bits               two halves, address bit 7
Key memory                     8 x ``fakeram_256x64``       macro m holds key bits 64m+63:64m
Multiply columns (COLUMNS)     32 per partition             see `Column count`_
Scores                         2 tokens per cycle           8 partitions x 1 token / 4 cycles
Candidate list                 16 entries                   best first
=============================  ==========================  ==================

Column count
------------

``COLUMNS`` in the RTL package sets the multiply columns of each partition. It is 32. Only 32 and 16
fit the chunk, the column-to-macro map and the four-cycle slot, and at 16 a row takes eight cycles,
so the slice would score one token per cycle and the last chunk of a row would enter the multipliers
at cycle 9 instead of 5, pushing the list four cycles later. Both miss the specification's
throughput and latency, so the value is not chosen by cell count. If the partition comes out larger
than planned, the logic is reduced or the partition outline is resized before RTL freeze, within the
sign-off ceiling of 44,000 cells. The RTL still builds at 16 so that the cell count can be compared.

Data formats
============

E4M3 values
-----------

An E4M3 byte is sign ``s`` (bit 7), exponent ``e`` (bits 6:3, bias 7) and mantissa ``m`` (bits 2:0).
There is no infinity. The two codes with ``e = 15`` and ``m = 7`` (0x7F, 0xFF) are NaN, and every
other code is a finite number. In units of 2^-9 its magnitude is an integer:

===================  ============================  =====================
Exponent             Magnitude in units of 2^-9    Range
===================  ============================  =====================
``e = 0``            ``m``                          0 to 7 (zero and subnormals)
``e = 1`` to 15      ``(8 + m) << (e - 1)``         8 to 229,376 (448)
===================  ============================  =====================

So each value is a 4-bit significand ``sig`` and a shift ``sh = max(e, 1) - 1`` (0 to 14). Both 0x00
and 0x80 are zero. Negative zero adds nothing to a dot product, and its sign is never seen.

BF16 values
-----------

A BF16 word is sign (bit 15), exponent (bits 14:7, bias 127) and fraction (bits 6:0), as the upper
half of an IEEE binary32. Subnormal weights are used at their exact value. Exponent 255 with a zero
fraction is an infinity, and with a nonzero fraction a NaN.

Exact dot product
-----------------

The product of two E4M3 values is ``(sig_q * sig_k) << (sh_q + sh_k)`` in units of 2^-18, with the
sign ``s_q xor s_k``. The 8-bit significand product shifted by up to 28 spans 36 bits. A head's sum of
64 products is at most 64 x 448^2, under 2^42 units, so a 43-bit two's complement accumulator holds
it exactly. No bit is ever dropped: ``d_h`` is the exact dot product of head ``h``.

Score
-----

For each head, ``r_h = max(d_h, 0)``, a 42-bit unsigned integer in units of 2^-18. The score before
rounding is the exact real number

    ``x = w_0 * r_0 * 2^-18 + w_1 * r_1 * 2^-18``

and it is rounded once to BF16, round to nearest, ties to even, with subnormal results where they
fall. Nothing is rounded before that single step: the two weighted terms and their sum are exact.

Special cases have these outcomes. The model and the RTL agree on every one of them bit for bit.

========================================================  ==========================  ===============
Case                                                      BF16 score                  Ordered value
========================================================  ==========================  ===============
Any E4M3 NaN among the 128 query values or 64 key values  0xFFFF                      0x0000
Either weight a NaN                                       0xFFFF                      0x0000
Infinite weight times ``r_h = 0``                         0xFFFF                      0x0000
``+inf`` plus ``-inf``                                    0xFFFF                      0x0000
Infinite weight times ``r_h > 0``                         infinity of the product's   0xFF80 or 0x007F
                                                          sign
``|x|`` at or above (2 - 2^-8) x 2^127 (overflow)         infinity of the sign of x   0xFF80 or 0x007F
Zero, exact or after rounding, of either sign             +0 (0x0000)                 0x8000
========================================================  ==========================  ===============

Every NaN outcome is the one code 0xFFFF, so that all NaN scores are equal and rank last. A zero is
always +0, so tokens whose heads are both clipped by ReLU tie at 0x8000. Ties of that kind are common
and are settled by the token index (see `Ranking`_).

Ordered mapping
---------------

A BF16 code ``b`` maps to ``b xor 0x8000`` when its sign is 0 and to ``~b`` when its sign is 1. Plain
unsigned comparison of ordered values then ranks every non-NaN score by its real value, infinities
included. Ordered 0x0000 is reached only by the NaN code 0xFFFF.

Ranking
-------

Token ``k`` of a tile (0 to 1,023) is ``8 * row + p``, where ``p`` is the partition and ``row`` the key
row in the partition's half. Its 15-bit token index is ``{tile[4:0], row[6:0], p[2:0]}``, with the
tile number taken from the query. Tokens are ranked by the 26-bit key ``{ordered_score, ~k}``, larger
first, so equal scores go to the lower token and every list has 16 distinct entries in a strict
order.

A list entry is 31 bits, ``{ordered_score[15:0], token_index[14:0]}``. A list is 16 entries, best
first, sent as two east beats of eight.

Units
=====

Partition
---------

=======================  =============================================================================
Unit                     Job
=======================  =============================================================================
``key_store``            eight ``key_ram`` (each a ``fakeram_256x64``), read and write scheduling, the
                         128-bit refill hold register, the 512-bit key register
``partition_control``    row and chunk counters started by ``query_start``, in lockstep with the top
``dot_product``          32 E4M3 multipliers, alignment to fixed point, a carry-save adder tree, and
                         the two-chunk accumulation of each head
``score_unit``           ReLU, weight multiply, exact two-term sum, BF16 rounding, ordered mapping,
                         output register
=======================  =============================================================================

Macro ``m`` holds key bits ``64m+63:64m`` (values ``8m`` to ``8m+7``), and the address is
``{half, row}``. A pass reads all eight macros at one address every four cycles into the key register.
Chunk ``c`` (0 to 3) of the query meets key values ``32(c mod 2)`` to ``32(c mod 2)+31``, so chunks 0
and 1 form head 0 and chunks 2 and 3 head 1. Column ``j`` takes key value ``j`` in even chunks and
``32 + j`` in odd ones, which come from macros ``j/8`` and ``4 + j/8``: column group ``g`` (eight
columns) is fed by macros ``g`` and ``g+4`` only.

The macros are single-port and read one cycle in four during a pass. A refill reaches a partition as
four 128-bit beats, beat ``b`` going to macros ``2b`` and ``2b+1``. A beat that meets a read cycle
waits one cycle in the hold register and is written in the next, so refill never stalls a pass and
the partition has no ready signal. Four beats of one key come on consecutive cycles, and beats of the
next key of the same partition come at least 16 cycles later, so the hold register is never needed
twice at once. Refill only writes the half that no pass is reading.

Top
---

=======================  =============================================================================
Unit                     Job
=======================  =============================================================================
``west_port``            input register, separate framing of query and key messages, ``west_ready``,
                         ``west_query_credit``, protocol checks
``query_buffer``         two 1,056-bit query registers (one scored, one loading), chunk sequencer
``query_broadcast``      one register stage at the west end of the spine that drives the eight
                         partitions' input registers
``refill_router``        splits key beats into a north and a south 128-bit refill bus with a
                         per-partition valid
``pass_control``         pass start, half select and swap, tile number, row tags
``score_collect``        aligns the eight scores of a row into one batch with its token indices
``batch_sorter``         bitonic sort of eight, six compare-exchange levels in three stages
``topk_merger``          sorted 16-entry buffer, restarted by the first batch of each pass
``east_port``            two-beat list output, registered at the pins
``ahb_regs``             AHB-Lite slave and register file on the fabric clock
``register_sync``        crossings between the register file and the core
=======================  =============================================================================

The refill router sends partition ``p``'s beats to the north bus when ``p`` is even (row 0) and to the
south bus when ``p`` is odd. Each bus is 128 bits, so a 256-bit key beat takes two bus cycles. With
key beats arriving at one a cycle, the partitions of each row receive eight of every sixteen beats,
and each bus is exactly full.

The merger takes one sorted batch every four cycles. Its buffer update is a loop that closes in four
cycles, so it is pipelined inside the loop and never across batches. The top eight entries of the
buffer always survive a merge, because only eight new entries can rank above any of them. The loop
therefore takes the upper half of the bitonic split of the buffer's lower eight against the reversed
batch (one compare level), sorts that bitonic sequence (three levels), and merges it with the
buffer's upper eight (four levels): eight compare levels over four cycles. The first batch of a pass
carries a flag that makes the merger treat the buffer as empty, so nothing of an earlier or abandoned
pass survives into a new list.

Pipeline and latency
====================

Cycle 0 is the rising edge of ``core_clk`` at which the macros take the address of a row. The table
gives, for that row, the edge at which each stage's register takes its result.

=============================================================  =======
Stage                                                          Cycle
=============================================================  =======
Key register loaded; chunk 0 in the partition input register   1
Chunk ``c`` in the partition input register                    1 + c
Products of chunk ``c`` registered                             2 + c
Alignment and adder tree of chunk ``c`` (three stages)         5 + c
Last chunk's tree sum (chunk 3)                                8
Head accumulate, ReLU, weight, exact sum, rounding             9 to 13
Partition output register at the outer edge                    14
Top input register in the east region (edge channel)           15
Batch register with token indices (deskew)                     16
Batch sorter, three stages                                     19
Merger loop, four stages                                       23
East beat 0 (entries 0 to 7)                                   24
East beat 1 (entries 8 to 15), ``east_last``                   25
=============================================================  =======

The last east beat of a list is therefore presented 25 cycles after the edge at which the last row of
its pass was read, within the specification's bound of 28. Three cycles remain. A stage added later,
on the broadcast or collection wires included, is taken from them and shown in this table.

On the query side, a pass's first key read is 6 edges after the edge that accepts the query's last
west beat when the slice is idle:

=====  =====================================================================
Edge   Event
=====  =====================================================================
A      last query beat accepted into the west input register
A+1    query register written, pass requested
A+2    pass start registered in ``pass_control``, chunk sequencer starts
A+3    broadcast register holds ``query_start``
A+4    partition input register holds ``query_start``
A+5    macro address register loaded
A+6    first key read (row 0, cycle 0 of that row)
=====  =====================================================================

A pass's first read is at ``max(A + 6, F + 512)``, where ``F`` is the first read of the pass before
it. So with a query always waiting, reads never pause and the slice scores exactly two tokens per
cycle.

Top-level control
=================

West messages
-------------

The west port carries two kinds of message on one valid/ready lane, marked by ``west_kind``: a query
of five beats and a tile refill of 2,048 key beats. Each kind is framed on its own. A query's beats are
counted apart from key beats, and ``west_last`` ends a message of its own beat's kind only, so a whole
query, or single query beats, may come between any two key beats of a refill. This is what lets a
source keep the slice busy: a tile's five queries must load while the next tile's 2,048 key beats are
arriving.

``west_query_credit`` is high while the loading query register is free. A source starts a query only
when it sees credit high, and then sends all its beats. To sustain two tokens per cycle a source sends
a waiting query ahead of key beats whenever credit is high. Key beats are refused (``west_ready`` low)
only during the swap hold and while the core is in reset.

Halves and swap
---------------

The half that non-swap queries score is the active half. The other half is the refill half. After a
core reset both halves are empty and the active half is 0, so the first tile is refilled into half 1
and scored after a swap.

A refill fills the refill half. When its 2,048th key beat arrives with ``west_last``, the refill half
is complete. A query with ``swap`` set is the first query on that completed half. When it is accepted,
key beats are held (``west_ready`` low) until its pass starts, because before then the old half may
still be read, and the next tile would overwrite it. At the first key read of the swap pass the halves
change roles: the refilled half becomes active and holds a tile, and the old active half becomes the
empty refill half. The hold ends then, so it lasts at most one pass and can't deadlock.

Protocol errors
---------------

Each error drops the offending message or beat, sets its sticky bit in the ``ERROR`` register, and
leaves the port running.

===========  ===========================================================================================
Error        Case and outcome
===========  ===========================================================================================
QUERY_FRAME  A query whose ``west_last`` is not on beat 4, or whose beat 4 lacks it. The query is
             dropped. If beat 4 lacks ``west_last``, query beats are discarded up to and including the
             next query beat with ``west_last``.
KEY_FRAME    A refill whose ``west_last`` is not on key beat 2,047, or whose beat 2,047 lacks it. The
             refill is dropped and the refill half stays incomplete. If beat 2,047 lacks ``west_last``,
             key beats are discarded up to and including the next key beat with ``west_last``.
EARLY_SWAP   A query with ``swap`` set while the refill half is not complete. The query is dropped.
EXTRA_KEY    A key beat while the refill half is complete and no swap has started it. The beat is
             dropped and not counted.
EMPTY_HALF   A query without ``swap`` while the active half holds no tile. The query is dropped.
OVERRUN      A query that starts while credit is low. The query is dropped.
===========  ===========================================================================================

Queries are checked when their last beat arrives, and a dropped query frees its register at once.

Registers
---------

The register file on the fabric clock holds identification, status, the sticky errors (write one to
clear), and counts of passes started and lists sent. No register is needed for the core to run.
The map, the response rules and every crossing are given in the interface document.

Clocks, resets and test
=======================

Clocks
------

============  ===========  ===============  =====================================================
Clock         Period       Shift mode       Use
============  ===========  ===============  =====================================================
core_clk      1.0 ns       10 ns            everything but the register file
fabric_clk    2.5 ns       10 ns            AHB-Lite port and register file; asynchronous to core
============  ===========  ===============  =====================================================

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Setup is met at SS (0.63 V, 100 C)
with 5% on-chip variation on cells and nets, and hold at SS and FF.

1.1 GHz grade
-------------

The 1.1 GHz grade is the same slice on a faster core clock. Its function is release 1.2's, cycle for
cycle at every port, with the same outlines, pins, channels, key macros, layers and supply shares.
Only these figures change:

=================================  =======================  =======================
Figure                             1.0 GHz                  1.1 GHz grade
=================================  =======================  =======================
``core_clk`` period                1.0 ns                   0.909 ns
``core_clk`` setup uncertainty     30 ps                    27.27 ps
Latency bound, 28 cycles           28 ns                    25.45 ns
Estimate per accessed macro        4 mW                     4.4 mW
Macro estimate per partition       32 mW                    35.2 mW
=================================  =======================  =======================

The fabric clock stays at 2.5 ns and asynchronous, scan shift at 10 ns, and hold uncertainty at 8 ps.
The setup uncertainty is exactly 3% of the period. Port budgets given in ns (west 450 ps, east 400 ps,
AHB-Lite 1.375 ns) keep their values, so the west inputs leave 459 ps inside the slice instead of
550 ps. The macro estimate scales with the clock because the macros are read at the same rate per
cycle. The cell ceilings, the IR-drop shares of 0.7% and 2.3% and the outline goals are those of the
1.0 GHz grade. The function holds at any phase of the two clocks and at both grades' ratios. The
minimum core reset assumes a fabric cycle of at most three core cycles (interface, Resets).

Resets
------

``core_rst_n`` is asynchronous at the pin. ``reset_sync`` synchronizes both its edges into the core
clock domain with two flip-flops, and a register tree carries the result to the top's units and, one
register later, to every partition. ``ahb_hresetn`` is the fabric domain's reset. It is deasserted
synchronously to ``fabric_clk``, as on any AHB-Lite bus, so the register file uses it directly as a
synchronous reset and a transfer in the first cycle after it ends is taken. Every flip-flop has a
synchronous reset or none, because ASAP7 scan flip-flops have no asynchronous reset.

A core reset alone drops ``west_ready``, ``west_query_credit`` and ``east_valid``, abandons passes,
frees both query registers, restarts both west framers and marks both halves empty, while the register
port keeps answering. A list already begun on the east port is completed first, so the receiver never
sees half a list. A fabric reset alone resets the register file and leaves scoring running. No
port accepts a transfer while the logic behind it is in reset.

Crossings
---------

======================  ======================  ==============================================
From                    To                      Scheme
======================  ======================  ==============================================
core_rst_n pin          core                    ``reset_sync``, two stages
status levels           fabric                  ``sync_bit``, two stages
error events            fabric                  four-phase request and acknowledge per class
counters                fabric                  four-phase handshake on a held snapshot
======================  ======================  ==============================================

An error event sets a pending request in the core. The fabric synchronizes it, sets the sticky bit on
its rising edge, and acknowledges. The core drops the request when it sees the acknowledge, and raises
it again for any event that arrived meanwhile. Events of one class are merged while a request is
pending, so none is lost however close they come. A single toggle per event would lose a pair of
events one core cycle apart, and after a reset of one side it would show a false edge.

Nothing crosses from the fabric to the core but the acknowledges. The sticky bits live only in the
register file, and the core holds only events that it has not reported yet. An ERROR clear therefore
stays in the register file: software clears what it has seen, and an event that it has not seen must
still reach it. A core reset discards the core's state, and its unreported events with it, so it
returns request and pending events to zero, and the acknowledge follows the request down. A fabric
reset clears the sticky bits, and during it each acknowledge can fall with its request but not rise.
A request that was acknowledged before the reset is then not taken for a new event after it, while
one that was not is reported once the reset ends. The interface document gives the cycle bounds.

Clock gating and scan
---------------------

Clock gates (``clock_gate``, the ASAP7 ICG cell, test enable on ``scan_en``) sit on the macros
(enabled on a read or write cycle), the key register, the query registers, the refill hold register,
the merger, and pipeline stages that a valid bit idles. Every gate's enable includes its domain's
reset, so that synchronous resets see a clock edge.

The design is full scan. Flip-flops are mapped to DFFHQN and swapped to scan flip-flops after the
floorplan, and chains are stitched by location after global placement. Each partition has two chains.
The top's own core flip-flops form five chains of about the partitions' length and its fabric
flip-flops one, so core and fabric flops never share a chain, and no chain ends on a synchronizer's
first stage. ``scan_en`` is held 0 in the
functional mode and 1 in the shift mode.

Floorplan
=========

Partition
---------

Starting estimate: 22,000 cells at about 0.12 um2 is 2,650 um2, and eight macros of 16.72 x 42.0 um
are 5,618 um2, so 54% utilization gives about 15,300 um2, or about 108 x 140 um at 1:1.3. The figures
are replaced by the measured ones at the first placement and frozen at RTL freeze.

The frame below is a south-row partition in R0, whose inner edge is north.

* Inner (north) edge: ``query_*``, clock, reset, ``scan_en``.
* Outer (south) edge: ``refill_*``, ``score_*``, ``scan_in``, ``scan_out``.
* The macros fill the outer 86 um as four pairs in two rows. A pair is macro ``g`` (MY, pins east),
  a channel of about 18 um, and macro ``g+4`` (R0, pins west). Pairs sit back to back, about 103 um
  in all. A channel holds only group ``g``'s slice of the key register, its chunk multiplexer (64 bits
  out) and the macros' hold buffers.
* The query input registers, multipliers, alignment, adder tree and score unit fill the inner strip,
  about 108 x 50 um.

Top
---

The two rows of partitions sit either side of a 12 um west-to-east spine, the north row mirrored (MX)
so that both inner edges face it. Channels between columns are 10 um, and a 12 um channel runs along
the outer edge of each row. The west region holds ``west_port``, ``query_buffer``, ``refill_router``,
``pass_control`` and, at its north end, ``ahb_regs``. The east region holds ``score_collect``,
``batch_sorter``, ``topk_merger`` and ``east_port``. That gives about 20 + 462 + 20 um by 316 um.

The top routes M1 to M7 and the partitions own M1 to M6, so horizontal top wires over the array need
the channels on M2, M4 and M6. A 12 um channel has about 250 M4 and 187 M6 tracks. The spine carries
only the query broadcast (256 chunk bits, 16 weight bits, start and half: about 280 wires, 64% of M4
and M6). Each edge channel carries its row's 128-bit refill bus with its controls and four scores
(about 210 wires). The broadcast is registered once where the spine leaves the west region and drives
the eight partitions' input registers directly, about 470 um of buffered M6 in one cycle. A register
in the middle of the spine would need a second bundle running back west to columns 0 and 1, which the
spine can't hold.

Power
=====

Partitions carry M2 rails with M5 and M6 straps, and their supply pins are the M6 straps. The top adds
M7 straps over the array, joined to the partitions' M6, and M8 and M9 straps. The top's supply pins
are its M9 straps, fed at the chip's bump sites.

A partition reads all eight macros once every four cycles during a pass. The specification counts
4 mW for each accessed macro, 32 mW a partition. The macro Liberty adds 1.345 pJ for each clock edge,
which gating to read and write cycles keeps near 2.7 mW (eight macros, 250 million edges a second)
instead of 10.8 mW. With about 15 to 30 mW of logic, a partition draws about 50 to 65 mW on
0.015 mm2, 3.3 to 4.3 W/mm2, and the slice (eight partitions and a top of about 18,000 cells) about
0.45 to 0.55 W on 0.16 mm2, about 2.8 to 3.5 W/mm2.

The static IR limit of 3% per rail is shared between the levels, whose drops add: 0.7% for the
partition and 2.3% for the top. The M8 and M9 straps and the feed points are sized from an early drop
run, not taken from a stock grid.
