=========================
Selenge-IDX interface
=========================

This document gives everything seen at the ports and registers of ``selenge_idx`` and of the
``score_partition`` block, fully enough to verify the slice from its pins. Data formats and the
arithmetic are in the Selenge-IDX specification. All times are rising edges of the named clock. A
signal "in cycle n" is the value that the edge ending cycle n samples.

Top-level ports
===============

=====================  ====  =====  ==========  ===============================================
Port                   Dir   Width  Clock       Use
=====================  ====  =====  ==========  ===============================================
core_clk               in    1      (clock)     core clock, 1.0 ns
core_rst_n             in    1      (async)     core reset, active low, asynchronous at the pin
fabric_clk             in    1      (clock)     register port clock, 2.5 ns
ahb_hresetn            in    1      fabric_clk  fabric reset, active low, deasserted synchronously
west_valid             in    1      core_clk    a west beat is presented
west_kind              in    1      core_clk    0 key beat, 1 query beat
west_last              in    1      core_clk    last beat of a message of this kind
west_data              in    256    core_clk    beat data
west_ready             out   1      core_clk    the beat presented is accepted
west_query_credit      out   1      core_clk    a query may be started
east_valid             out   1      core_clk    a list beat is presented
east_last              out   1      core_clk    second beat of a list
east_data              out   248    core_clk    eight list entries
ahb_hsel               in    1      fabric_clk  AHB-Lite slave select
ahb_haddr              in    12     fabric_clk  byte address
ahb_htrans             in    2      fabric_clk  transfer type
ahb_hwrite             in    1      fabric_clk  write
ahb_hsize              in    3      fabric_clk  transfer size
ahb_hready             in    1      fabric_clk  previous transfer complete
ahb_hwdata             in    32     fabric_clk  write data
ahb_hrdata             out   32     fabric_clk  read data
ahb_hreadyout          out   1      fabric_clk  transfer done
ahb_hresp              out   1      fabric_clk  0 OKAY, 1 ERROR
scan_en                in    1      (static)    scan shift enable, 0 in functional mode
scan_in                in    22     (shift)     chain inputs
scan_out               out   22     (shift)     chain outputs
=====================  ====  =====  ==========  ===============================================

Scan chains 0 to 15 are the partitions' (partition ``p`` has chains ``2p`` and ``2p+1``), chains 16
and 18 to 21 are the top's core-clock chains and chain 17 its fabric-clock chain. In the RTL the
top's own scan outputs (16 to 21) are tied low. Chains are stitched in layout, and their lengths and
polarities are given in the integration notes.

West port
=========

A beat is transferred at an edge where ``west_valid`` and ``west_ready`` are both high. ``west_ready``
does not depend on ``west_valid``, ``west_kind`` or the data, and is a register output. It is low

* while the core is in reset, and
* during a swap hold: from the edge after the one that accepts the last beat of an accepted swap query
  up to and including the edge of that query's first key read.

At every other time it is high, so a source that waits for ready never stalls on anything else.

Messages
--------

==========  =====  ===========  ==========================================================================
Message     Kind   Beats        Content
==========  =====  ===========  ==========================================================================
query       1      5            beat 0: weight 0 in bits 15:0, weight 1 in 31:16, tile in 36:32, ``swap``
                                in 37, bits 255:38 ignored. Beats 1 to 4: head 0 values 0 to 31, head 0
                                values 32 to 63, head 1 values 0 to 31, head 1 values 32 to 63, value
                                ``j`` in bits ``8j+7:8j``. ``west_last`` on beat 4.
refill      0      2,048        beat ``2k`` holds values 0 to 31 of key ``k``, beat ``2k+1`` values 32 to
                                63 (value ``j`` in bits ``8j+7:8j``). Key ``k`` is row ``k/8`` of partition
                                ``k mod 8``. ``west_last`` on beat 2,047.
==========  =====  ===========  ==========================================================================

Query beats and key beats are counted separately, and ``west_last`` ends a message of its own kind
only. Any interleaving of the two kinds is legal, beat by beat. Within a kind, beats come in order.

Query credit
------------

``west_query_credit`` is a register output, high while the loading query register is free. It falls
after the edge that accepts beat 0 of a query and stays low until that query has been dropped or has
become the scored query and the previous scored query has sent its last chunk. It rises at most four
cycles after the first key read of the pass that frees a register, and in the cycle after a dropped
query's last beat. A source starts a query (presents its beat 0) only in a cycle where credit is high,
and may then send the rest of the query whatever credit does. A query started with credit low is an
OVERRUN error.

Query outcome
-------------

A query is judged at the edge that accepts its last beat, in this order:

1. QUERY_FRAME if it is not exactly five beats, or OVERRUN if it started with credit low. Dropped.
2. With ``swap`` set: EARLY_SWAP if the refill half is not complete. Dropped.
3. Without ``swap``: EMPTY_HALF if the active half holds no tile. Dropped.
4. Otherwise it is accepted, and its pass's first key read is at ``max(A + 6, F + 512)``, where ``A``
   is the edge that accepted its last beat and ``F`` the first read of the previous pass still
   running or queued. A query with ``swap`` set starts a swap hold.

Only one error bit is set for one query, the first that applies. The slice holds at most one scored
and one waiting query, so with the credit rule every accepted query is scored, in the order accepted.

Refill outcome
--------------

A key beat arriving while the refill half is complete (refilled and not yet swapped) is dropped and
sets EXTRA_KEY. It is not counted. Every other key beat is counted from 0 and written to the refill
half at its key's row and partition. The beat counted 2,047 with ``west_last`` completes the refill
half. A ``west_last`` on any other count, or count 2,047 without ``west_last``, sets KEY_FRAME and
drops the refill: the half stays incomplete and the next key beat starts a new refill at count 0,
except that after a missing ``west_last`` the port first discards key beats up to and including the
next one with ``west_last``.

Key beats of a refill are written to the macros of the refill half only, so a pass never sees them.
A refill that is dropped leaves its half incomplete, whatever it wrote.

East port
=========

A list is two consecutive beats with ``east_valid`` high, the second with ``east_last`` high. There is
no ready: the receiver takes every beat. Beat 0 holds entries 0 to 7 and beat 1 entries 8 to 15,
entry ``i`` in bits ``31i+30:31i`` as ``{ordered_score[15:0], token_index[14:0]}``, best first. The
last beat of a pass's list is presented in the cycle after the edge 25 cycles after the pass's last
key read, so lists come once every 512 cycles at full rate, in the order of their queries. Lists of
passes abandoned by a core reset are never sent.

Latency from the query: with the slice idle, the first key read is 6 edges after the edge accepting
the query's last beat, the last read 508 edges after that, and the last east beat 25 edges later. So
the last east beat is presented after edge ``A + 539``.

AHB-Lite register port
======================

The port is an AHB-Lite slave on ``fabric_clk``. A transfer starts at an edge where ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY give an OKAY response
and do nothing. Reads and writes of mapped registers complete with zero wait states
(``ahb_hreadyout`` stays high) and an OKAY response. Write data is taken in the data phase. Every
access is treated as a 32-bit word access at ``haddr[11:2]``, whatever ``ahb_hsize`` and
``haddr[1:0]`` say; ``ahb_hrdata`` always carries the whole word.

An access to an unmapped address gets the two-cycle ERROR response: in the first data-phase cycle
``ahb_hreadyout`` is low and ``ahb_hresp`` high, in the second both are high. An unmapped write
changes nothing.

While ``ahb_hresetn`` is low the port takes no transfer, drives ``ahb_hreadyout`` high and
``ahb_hresp`` low, and every register of the file is at its reset value. A transfer whose address
phase ends at the first edge with ``ahb_hresetn`` high is taken. The port keeps answering through a
core reset.

Register map
------------

========  ============  ======  ==================================================================
Offset    Name          Access  Content
========  ============  ======  ==================================================================
0x000     ID            RO      0x5E1D_0001
0x004     STATUS        RO      bit 0 active half, bit 1 active half holds a tile, bit 2 refill
                                half complete, bit 3 pass running, bit 4 core in reset, bit 5 swap
                                hold; other bits 0
0x008     ERROR         W1C     sticky error bits (table below); a write of 1 clears a bit
0x00C     PASS_COUNT    RO      passes started since the last core reset, 32 bits, wrapping
0x010     LIST_COUNT    RO      lists sent since the last core reset, 32 bits, wrapping
========  ============  ======  ==================================================================

Writes to read-only registers are ignored and answered OKAY. Reset values are 0, but ID, and STATUS
shows the core's state as soon as it has crossed.

=====  ===========
Bit    Error
=====  ===========
0      QUERY_FRAME
1      KEY_FRAME
2      EARLY_SWAP
3      EXTRA_KEY
4      EMPTY_HALF
5      OVERRUN
=====  ===========

Timing of register content
--------------------------

A read returns the register as it stands at the edge that ends the address phase. Core state reaches
the register file through synchronizers, so it appears late:

* STATUS bits follow the core within 3 fabric cycles plus 1 core cycle.
* An error event sets its ERROR bit within 4 fabric cycles plus 3 core cycles. Events of one class
  that come while an earlier one is still being reported are merged into it, and an event never goes
  unreported.
* PASS_COUNT and LIST_COUNT follow the core's counts within 8 fabric cycles plus 8 core cycles.

Where requests meet
-------------------

=============================================  ====================================================
Case                                           Outcome
=============================================  ====================================================
ERROR write of 1 and a new event of that       the bit stays set
class at the same edge
ERROR read at the edge a bit is set            the read shows the old value, the next the new one
Fabric reset alone                             register file to reset values; scoring, passes and
                                               lists go on; an event still pending in the core is
                                               reported after the reset ends
Core reset alone                               ERROR bits keep their values; STATUS shows core in
                                               reset; counts return to 0 once the reset has crossed;
                                               no false error bit is set
AHB access during a core reset                 answered normally
=============================================  ====================================================

Other meeting points
====================

=============================================  ====================================================
Case                                           Outcome
=============================================  ====================================================
Query beat and key beat on the west port       one beat per cycle; each goes to its own framer
Query beat while credit is low, not inside an  the query is dropped with OVERRUN, the port keeps
accepted query                                 accepting
Swap query while a pass is running             accepted (if the refill half is complete); its pass
                                               starts after the running one; key beats held
                                               meanwhile
Refill write and row read on one macro         the read goes first, the write waits one cycle in the
                                               hold register; both halves are apart, so the read
                                               never sees the write
Tied scores                                    the lower token index ranks higher
Core reset in mid-message                      both framers restart; the source's remaining beats
                                               of that message are refused while in reset and, if
                                               sent after, are judged as a new message
Core reset in mid-pass                         the pass is abandoned and its list never sent; both
                                               halves are empty after it
=============================================  ====================================================

Partition ports
===============

Every input of ``score_partition`` is taken into a register at its pin, and every output comes from a
register.

================  ====  =====  ==============================================================
Port              Dir   Width  Use
================  ====  =====  ==============================================================
core_clk          in    1      core clock
core_rst_n        in    1      synchronous reset, active low, from a top register
query_start       in    1      one cycle per pass, three cycles before chunk 0 of row 0
query_half        in    1      half to score, with ``query_start``
query_chunk       in    256    chunk of this cycle, 32 values
query_weight      in    16     weight of the chunk's head
refill_valid      in    1      a refill beat
refill_address    in    8      ``{half, row}``
refill_beat       in    2      beat ``b``, key bits ``128b+127:128b``
refill_data       in    128    beat data, to macros ``2b`` (low 64 bits) and ``2b+1``
score_valid       out   1      one cycle per row
score_value       out   16     ordered score of the row's token
scan_en           in    1      scan shift enable
scan_in           in    2      chain inputs
scan_out          out   2      chain outputs
================  ====  =====  ==============================================================

Let ``S`` be the edge at which the input register takes ``query_start``. The macros read row 0 at
``R = S + 2``, and row ``r`` at ``R + 4r``. Chunk ``c`` of row ``r`` is taken at ``R + 1 + 4r + c``.
``query_weight`` carries weight 0 with chunks 0 and 1 and weight 1 with chunks 2 and 3. The score of
row ``r`` is taken into the output register at ``R + 4r + 14``. The next ``query_start`` comes 512 or
more cycles after the last. The four refill beats of one key come on consecutive cycles, and the next
key of the same partition at least 16 cycles later. The one exception is a refill that the top drops:
keys it has begun may stop short, and the next refill's first beat may come sooner, though never
within three cycles of the last beat of the dropped one. Those writes go to the refill half, which no
pass reads, and the next complete refill overwrites them.
