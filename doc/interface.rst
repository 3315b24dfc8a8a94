=========================
Selenge-IDX interface
=========================

This document gives everything seen at the ports and registers of ``selenge_idx`` and of the
``score_partition`` block, fully enough to verify the slice from its pins. Data formats and the
arithmetic are in the Selenge-IDX specification. All times are rising edges of the named clock. A
signal "in cycle n" is the value that the edge ending cycle n samples.

Top-level ports
===============

=====================  ====  =====  ==========  ==========  ===========================================
Port                   Dir   Width  Clock       In reset    Use
=====================  ====  =====  ==========  ==========  ===========================================
core_clk               in    1      (clock)                 core clock, 1.0 ns, or 0.909 ns in the 1.1
                                                            GHz grade
core_rst_n             in    1      (async)                 core reset, active low, asynchronous at the
                                                            pin
fabric_clk             in    1      (clock)                 register port clock, 2.5 ns
ahb_hresetn            in    1      fabric_clk              fabric reset, active low, synchronous
west_valid             in    1      core_clk    ignored     a west beat is presented
west_kind              in    1      core_clk    ignored     0 key beat, 1 query beat
west_last              in    1      core_clk    ignored     last beat of a message of this kind
west_data              in    256    core_clk    ignored     beat data
west_ready             out   1      core_clk    0           the beat presented is accepted
west_query_credit      out   1      core_clk    0           a query may be started
east_valid             out   1      core_clk    0           a list beat is presented
east_last              out   1      core_clk    0           second beat of a list
east_data              out   248    core_clk    not reset   eight list entries, valid with
                                                            ``east_valid`` only
ahb_hsel               in    1      fabric_clk  ignored     AHB-Lite slave select
ahb_haddr              in    12     fabric_clk  ignored     byte address
ahb_htrans             in    2      fabric_clk  ignored     transfer type
ahb_hwrite             in    1      fabric_clk  ignored     write
ahb_hsize              in    3      fabric_clk  ignored     transfer size (not used)
ahb_hready             in    1      fabric_clk  ignored     previous transfer complete
ahb_hwdata             in    32     fabric_clk  ignored     write data
ahb_hrdata             out   32     fabric_clk  0           read data
ahb_hreadyout          out   1      fabric_clk  1           transfer done
ahb_hresp              out   1      fabric_clk  0           0 OKAY, 1 ERROR
scan_en                in    1      (static)                scan shift enable, 0 in functional mode
scan_in                in    22     (shift)                 chain inputs
scan_out               out   22     (shift)                 chain outputs
=====================  ====  =====  ==========  ==========  ===========================================

Every output but ``scan_out`` comes straight from a register. The "In reset" column holds for the
reset of the output's own clock domain, at the edges given in `Resets`_. Before the first reset the
outputs are unknown, so both resets must be applied with the clocks running.

Scan chains 0 to 15 are the partitions' (partition ``p`` has chains ``2p`` and ``2p+1``), chains 16
and 18 to 21 are the top's core-clock chains and chain 17 its fabric-clock chain. ``scan_en`` must
be 0 in the functional mode, because it holds every clock gate open. In the RTL every scan output is
tied low, the partitions' included. Chains are stitched in layout, and their lengths and
polarities are given in the integration notes.

Resets
======

``core_rst_n`` enters a two-stage synchronizer. Let ``P`` be the first ``core_clk`` edge at which the
synchronizer takes the pin low, and ``Q`` the first at which it takes it high again (a first stage
that resolves late moves either one edge later). The core then behaves as follows.

=================================  ============================================================
Signal                             Low (or set) in cycles
=================================  ============================================================
``west_ready``                     ``P + 3`` to ``Q + 2``
``west_query_credit``              ``P + 3`` to ``Q + 2``
core in reset (STATUS bit 4)       ``P + 3`` to ``Q + 2``, in the core, before it crosses
``east_valid``, ``east_last``      from ``P + 4`` until the next list after the reset
=================================  ============================================================

The last beat accepted before a reset is at edge ``P + 2`` and the first after it at ``Q + 3``.
Beats accepted at ``P + 1`` and ``P + 2`` are taken while the reset is already under way, and are
lost with the rest of the core's state. The
partitions enter reset two edges after the top's units and leave it two edges after them, which is
before any query or key beat accepted at ``Q + 3`` can reach them. Held low as required below, the
reset always shows in STATUS bit 4 and clears PASS_COUNT and LIST_COUNT.

``ahb_hresetn`` is sampled at ``fabric_clk`` edges like any input of the register port and is used
as a synchronous reset. From the first edge that samples it low, the register file is at its reset
values and the port takes no transfer. A transfer whose address phase ends at the first edge that
samples it high is taken. A transfer whose data phase is in progress when the reset acts is
abandoned, and a write to ERROR in it is lost.

Neither reset acts on the other domain, and the register port keeps answering through a core reset.

``core_rst_n`` must be held low for at least eight ``core_clk`` cycles. A reset of fewer than four
can leave a partition's last score in the collector, which then counts it as the first row of the
next pass and shifts every later list by one row. From release 1.4 on, eight cycles also cover a
count capture that the reset cuts short (see `Counts at a core reset`_). Release 1.3 and earlier
asked for four. Eight cycles, and the rules of a core reset that count core cycles from ``P``, hold
while a fabric cycle lasts at most three core cycles, as at the rated clocks. At power-up,
``ahb_hresetn`` must be held low until at least 4 fabric cycles after the core reset's edge
``P + 3``, so that no request of the core's unknown start state reaches the register file.

West port
=========

A beat is transferred at an edge where ``west_valid`` and ``west_ready`` are both high.
``west_ready`` does not depend on ``west_valid``, ``west_kind`` or the data. It is low

* during a core reset (see `Resets`_), and
* during a swap hold, which lasts from the cycle after the edge that accepts the last beat of an
  accepted swap query through the cycle ending at that query's first key read.

Beats of both kinds are refused during a swap hold. At every other time ``west_ready`` is high, so
a source that waits for ready never stalls on anything else.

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

``west_query_credit`` is a register output, high while the loading query register is free. A source
starts a query (presents its beat 0) only in a cycle where credit is high, and may then send the
rest of the query whatever credit does. Credit is judged at the edge that accepts beat 0, and a
query whose beat 0 is accepted with credit low is an OVERRUN error.

Beat 0 of a query, accepted with credit high and without ``west_last``, claims the register, and
credit is low from the next cycle. It is high again

* from the cycle after the edge that accepts the beat at which the query is dropped, or
* from the cycle after the query's first key read, if it is accepted.

So with the slice idle, a query whose beat 0 is accepted at edge ``B`` and its last beat at ``A``
holds credit low in cycles ``B + 1`` to ``A + 6``. A query that waits for the running pass holds it
low until its own first read, up to 512 cycles later. A beat 0 with credit low, or a one-beat query,
claims nothing and leaves credit as it is.

Query outcome
-------------

A query's outcome is decided at the edge that accepts the beat that ends or breaks it, from the
state of the halves before that edge, in this order:

1. QUERY_FRAME if ``west_last`` comes on beat 0, 1, 2 or 3 (decided at that beat), or if beat 4
   lacks it (decided at beat 4, after which query beats are discarded up to and including the next
   one with ``west_last``). Dropped. This takes precedence over OVERRUN.
2. OVERRUN if beat 0 was accepted with credit low, decided at beat 4. Dropped, and the loading
   register and any waiting query are left as they are.
3. With ``swap`` set, EARLY_SWAP if the refill half is not complete. Dropped.
4. Without ``swap``, EMPTY_HALF if the active half holds no tile. Dropped.
5. Otherwise it is accepted, and its pass's first key read is at ``max(A + 6, F + 512)``, where ``A``
   is the edge that accepted its last beat and ``F`` the first read of the previous pass. A query
   with ``swap`` set starts a swap hold.

Only one error bit is set for one query, the first that applies. The slice holds at most one scored
and one waiting query, so with the credit rule every accepted query is scored, in the order accepted.

Refill outcome
--------------

A key beat arriving while the refill half is complete (refilled and not yet swapped) is dropped and
sets EXTRA_KEY. It is neither counted nor written. Every other key beat is counted from 0 and written
to the refill half at its key's row and partition. The beat counted 2,047 with ``west_last``
completes the refill half at the edge that accepts it. A ``west_last`` on any other count, or count
2,047 without ``west_last``, sets KEY_FRAME and drops the refill: the half stays incomplete and the
next key beat starts a new refill at count 0, except that after a missing ``west_last`` the port
first discards key beats up to and including the next one with ``west_last``. Discarded beats are
not counted, not written and set no error bit.

Key beats of a refill are written to the macros of the refill half only, so a pass never sees them.
A refill that is dropped leaves its half incomplete, whatever it wrote, the beat with the misplaced
``west_last`` included. Keys that the dropped refill had begun on the partitions' buses are cut
short at once.

East port
=========

A list is two consecutive beats with ``east_valid`` high, the second with ``east_last`` high. There is
no ready: the receiver takes every beat. Beat 0 holds entries 0 to 7 and beat 1 entries 8 to 15,
entry ``i`` in bits ``31i+30:31i`` as ``{ordered_score[15:0], token_index[14:0]}``, best first. The
last beat of a pass's list is presented in the cycle after the edge 25 cycles after the pass's last
key read, so lists come once every 512 cycles at full rate, in the order of their queries.
``east_data`` is not reset and has a meaning only while ``east_valid`` is high.

A list is sent whole or not at all, so a cycle with ``east_valid`` high and ``east_last`` low is
always followed by the list's second beat. Around a core reset, a list whose beat 0 is presented in
cycle ``P + 2`` or earlier is completed as usual, with beat 1 in the next cycle. A list whose beat 0
would come in cycle ``P + 3`` or later belongs to a pass that the reset abandons and is not sent,
and lists of other abandoned passes are never sent either. A list that is not sent is not counted.

Latency from the query: with the slice idle, the first key read is 6 edges after the edge accepting
the query's last beat, the last read 508 edges after that, and the last east beat 25 edges later. So
the last east beat is presented after edge ``A + 539``.

AHB-Lite register port
======================

The port is an AHB-Lite slave on ``fabric_clk``. A transfer starts at an edge where ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). The port has no HBURST, HPROT or
HMASTLOCK input, and takes SEQ like NONSEQ, so a burst is served as single transfers. Every access
is treated as a 32-bit word access at ``haddr[11:2]``, whatever ``ahb_hsize`` and ``haddr[1:0]``
say, and a write to ERROR takes ``ahb_hwdata[5:0]`` whatever lanes the size selects.

Read data is taken into ``ahb_hrdata`` at the edge that ends the address phase and is driven through
the data phase. ``ahb_hrdata`` keeps it until the next read, so it does not change for writes, IDLE
or BUSY. Write data is taken at the edge that ends the data phase.

=============================================  ==================  ===========================================
Transfer                                       Response            Effect
=============================================  ==================  ===========================================
IDLE or BUSY, or ``ahb_hsel`` low              OKAY, no wait       none
Read of 0x000 to 0x013                         OKAY, no wait       ``ahb_hrdata`` holds the word
Write to ERROR (0x008 to 0x00B)                OKAY, no wait       the bits written 1 are cleared
Write to another word of 0x000 to 0x013        OKAY, no wait       none
Read or write of 0x014 to 0xFFF                ERROR, two cycles   none, and a read loads 0
=============================================  ==================  ===========================================

The ERROR response has one wait state. In the first data-phase cycle ``ahb_hreadyout`` is low and
``ahb_hresp`` high, and in the second both are high. A transfer whose address phase ends at the edge
that ends the second cycle is taken as usual.

Register map
------------

========  ============  ======  ============  ======================================================
Offset    Name          Access  Reset         Content
========  ============  ======  ============  ======================================================
0x000     ID            RO      0x5E1D_0001   constant
0x004     STATUS        RO      (core state)  core state (table below), bits 31:6 read 0
0x008     ERROR         W1C     0             sticky error bits (table below), bits 31:6 read 0
0x00C     PASS_COUNT    RO      0             passes started since the last core reset, 32 bits,
                                              wrapping
0x010     LIST_COUNT    RO      0             lists sent since the last core reset, 32 bits, wrapping
========  ============  ======  ============  ======================================================

STATUS is not reset by ``ahb_hresetn``. It shows the core's state as soon as that has crossed. ``F``
below is the first key read of a pass.

=====  ========================  ===================================================================
Bit    Field                     Set and cleared in the core
=====  ========================  ===================================================================
0      active half               0 after a core reset, inverted at ``F`` of a swap pass
1      active half holds a tile  0 after a core reset, set at ``F`` of a swap pass
2      refill half complete      set at the edge that accepts the refill's last beat, cleared at
                                 ``F`` of the swap pass and by a core reset
3      pass running              high in cycles ``F - 3`` to ``F + 508`` of every pass, so always
                                 high while passes run back to back
4      core in reset             high in cycles ``P + 3`` to ``Q + 2`` of a core reset
5      swap hold                 high in exactly the cycles in which the swap hold keeps
                                 ``west_ready`` low
=====  ========================  ===================================================================

A core reset clears bits 0 to 3 and 5 at edge ``P + 3``, so in the core they are 0 from cycle
``P + 4``.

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

A read returns the register as it stands at the edge that ends the address phase. Core state
reaches the register file through two-stage synchronizers, so it appears late. The bounds below
allow one extra cycle at each crossing for a first stage that resolves late.

* A read whose address phase ends more than 3 fabric cycles after the core edge that changes a
  STATUS bit shows the new value. The bits cross one by one, so a read near a change can show some
  bits old and some new (a swap pass changes bits 0, 1, 2 and 5 at one core edge).
* An error event sets its ERROR bit within 1 core cycle plus 4 fabric cycles of the edge that
  accepts the beat that causes it, when no earlier event of its class is still being reported.
* An event of a class whose report is still in progress is kept pending. Any number of such events
  give one further report, which sets the bit again within 12 fabric cycles plus 8 core cycles of
  the edge that accepts the beat. So while the core is out of reset no event goes unreported, and a
  bit cleared in the meantime is set again.
* No report of a class is in progress once the class has had no event, and neither domain a reset,
  for 16 fabric cycles plus 16 core cycles.
* No event is reported twice. An ERROR bit is set only by a report of an event that had not been
  reported before, whatever resets and clears come between.
* A write to ERROR clears bits in the register file only, and nothing of it reaches the core. The
  core holds no sticky state, only events that it has not reported yet, and a clear must not drop
  those, since software has not seen them. Such an event sets its bit after the clear.
* PASS_COUNT and LIST_COUNT are loaded together, at one fabric edge, from one snapshot of the core's
  counts. A read returns a count that the core held no more than 10 fabric cycles plus 8 core cycles
  earlier. The core counts a pass at edge ``F - 3`` and a list at the edge that ends the cycle of its
  last beat.

Counts at a core reset
----------------------

The core takes its snapshot at the edge that raises the count request, and the fabric loads it at
its first edge after the synchronized request rises. The snapshot is held from that request until
the core has seen the acknowledge fall, so it never moves between the request and the capture.
A core reset clears the request at edge ``P + 3`` but never loads the snapshot. After the reset the
snapshot is loaded again only with the next request, and only once the acknowledge of any request
that the reset cut short has come and gone. A reset held low for eight cycles outlasts every
capture of a cut request (at most two fabric cycles after the request falls) and the round trip of
its acknowledge, so that capture always sees a snapshot that holds still.

A reset can meet the handshake before the fabric sees the request, between the fabric's
synchronizer and its capture, or after the capture and before the acknowledge returns to the core.
At every one of these points a read of PASS_COUNT or LIST_COUNT returns

* before STATUS bit 4 reads 1: the counts of the last snapshot loaded, which may be the snapshot of
  the request that the reset cut short, each value whole (never some bits of one snapshot and some
  of another);
* from the fabric cycle after STATUS bit 4 first reads 1, through the first fabric cycle after the
  reset ends (STATUS bit 4 still reads 1 then), until the first snapshot after the reset arrives: 0;
* after that: the passes started and lists sent since the reset, as at any other time.

Release 1.3 and earlier opened the snapshot's clock gate for the whole reset, so it reloaded every
core cycle while a capture of the cut request could still sample it. In zero-delay simulation the
values stay whole, but in silicon a read before STATUS bit 4 clears the counts could mix old and new
bits. ECO 2 of release 1.4 closes the gate during the reset.

Where requests meet
-------------------

=============================================  ====================================================
Case                                           Outcome
=============================================  ====================================================
ERROR write of 1 and a new report of that      the bit stays set
class at the edge that ends the write's data
phase
ERROR write of 1 while a further report of     the bit is cleared, then set again by that report
that class is pending
ERROR write of 1 before an event               the bit is cleared, then set by the event's report
Read of ERROR whose address phase ends at the  the read returns the value before the clear
edge that ends an ERROR write's data phase
Read at the edge a bit is set or a count       the read shows the old value, the next the new one
register loads
PASS_COUNT read, then LIST_COUNT read          the two can come from different snapshots
Fabric reset alone                             ERROR, PASS_COUNT, LIST_COUNT and the response go to
                                               their reset values, and STATUS goes on showing the
                                               core. Scoring, passes and lists go on. An event
                                               whose bit had not been set when the reset acted, or
                                               that comes during the reset, is reported once,
                                               within 8 fabric cycles plus 4 core cycles of the
                                               reset's end. An event that is pending behind a
                                               report of its class takes the pending bound above,
                                               counted from the later of its beat and the reset's
                                               end. An event whose bit had been set before
                                               the reset acted is not reported again, so with no
                                               new events ERROR reads 0 after the reset. The
                                               counts read 0 until the first snapshot after the
                                               reset arrives, at most 3 fabric cycles plus 4 core
                                               cycles after its end, and then follow the core as
                                               above.
Core reset alone                               ERROR bits keep their values and no bit is set
                                               falsely. The reset discards the events that the
                                               core still holds, with the rest of its state. An
                                               event from a beat accepted at ``P - 6`` or earlier,
                                               with no report of its class in progress, is always
                                               reported. An event from a beat accepted at ``P + 2``
                                               or later, and an event still pending behind a report
                                               of its class at edge ``P + 3``, when the reset clears
                                               the core's requests, is never reported. Events from
                                               beats accepted at ``P - 5`` to ``P + 1``, and pending
                                               events raised at ``P + 1`` or ``P + 2``, may or may
                                               not be. STATUS shows the core in
                                               reset. PASS_COUNT and LIST_COUNT read 0 from the
                                               fabric cycle after STATUS bit 4 first reads 1 until
                                               the first snapshot after the reset arrives.
Fabric reset and core reset overlapping        Each domain resets as it does alone. An event whose
                                               bit is not yet set when the core reset clears the
                                               requests at edge ``P + 3`` may be lost. No event is
                                               reported twice, and no bit is set falsely.
AHB access during a core reset                 answered as usual, and an ERROR write clears its
                                               bits
ERROR write whose data phase is in progress    lost, as any transfer that the reset abandons
when a fabric reset acts
ERROR write or read in the first cycle after   taken: after a core reset the port was answering
either reset ends                              all along, and after a fabric reset a transfer whose
                                               address phase ends at the first edge that samples
                                               ``ahb_hresetn`` high is taken
=============================================  ====================================================

Other meeting points
====================

=============================================  ====================================================
Case                                           Outcome
=============================================  ====================================================
Query beat and key beat on the west port       they can't come in one cycle. The lane carries one
                                               beat a cycle, and ``west_kind`` sends it to its own
                                               framer. Neither ``west_ready`` nor
                                               ``west_query_credit`` depends on the kind, so a
                                               query may come between any two key beats and a key
                                               beat between any two query beats.
Query started with credit low, not inside a    the query is dropped with OVERRUN (QUERY_FRAME if it
query in progress                              is also misframed), and the port keeps accepting
Swap query while a pass is running             accepted if the refill half is complete. Its pass
                                               starts 512 cycles after the running one, and the
                                               swap hold refuses beats of both kinds until then.
Swap query while the refill half is            dropped with EARLY_SWAP and no hold, even if the
incomplete                                     refill completes later. The refill goes on.
Key beat after the refill completes and        dropped with EXTRA_KEY. From the swap query's last
before the swap query                          beat on, key beats are refused instead.
Key beat in flight when the halves swap        can't happen, because beats are refused from the
                                               swap query's last beat to the swap's first read,
                                               and the last key has taken its half before then
Refill write and row read on one macro         the read goes first, and the write waits one cycle in
                                               the hold register. Refill and pass use different
                                               halves, so the read never sees the write.
East list and the next pass's first batch      lists are at least 512 cycles apart. Beat 1 is taken
                                               from the merger before the next pass's first batch
                                               reaches it, 4 cycles after the last merge, so two
                                               lists never mix.
Tied scores                                    the lower token index ranks higher
Core reset in mid-message                      both framers restart. The source's remaining beats
                                               of that message are refused while in reset and, if
                                               sent after, are judged as a new message.
Core reset in mid-pass                         the pass is abandoned and its list never sent. A
                                               list already begun is completed (see `East
                                               port`_). Both halves are empty after it.
Core reset during a swap hold                  the hold ends with the reset, the swap query's pass
                                               is abandoned and both halves are empty
=============================================  ====================================================

Release 1.0
===========

The top of release 1.0 (design commit 3e662e7) differs from this document in two places, which
ECO 1 changed in release 1.1:

* A list whose beat 0 is presented in cycle ``P + 3`` of a core reset loses its beat 1. The receiver
  sees one beat with ``east_valid`` high and ``east_last`` low, then a cycle with ``east_valid`` low,
  and must drop that beat.
* A fabric reset returns each class's acknowledge to 0 while the core's request can still be high.
  An event whose bit was set less than 3 fabric cycles plus 4 core cycles before the reset ended can
  then be reported a second time after it.

The rules for events near a core reset and for the ERROR clear hold for both releases. In release
1.0 the specification described them wrongly, and its text was corrected for 1.1.

Partition ports
===============

Every input of ``score_partition`` is taken into a register at its pin, and every output but
``scan_out`` comes from a register. All ports are on ``core_clk``.

================  ====  =====  =========  ======================================================
Port              Dir   Width  In reset   Use
================  ====  =====  =========  ======================================================
core_clk          in    1                 core clock
core_rst_n        in    1                 synchronous reset, active low, from a top register
query_start       in    1      ignored    one cycle per pass, three cycles before chunk 0 of row 0
query_half        in    1                 half to score, taken with ``query_start``
query_chunk       in    256               chunk of this cycle, 32 values
query_weight      in    16                weight of the chunk's head
refill_valid      in    1      ignored    a refill beat
refill_address    in    8                 ``{half, row}``
refill_beat       in    2                 beat ``b``, key bits ``128b+127:128b``
refill_data       in    128               beat data, to macros ``2b`` (low 64 bits) and ``2b+1``
score_valid       out   1      0          one cycle per row
score_value       out   16     0          ordered score of the row's token
scan_en           in    1                 scan shift enable
scan_in           in    2                 chain inputs
scan_out          out   2      0 (RTL)    chain outputs, tied low until stitched
================  ====  =====  =========  ======================================================

``core_rst_n`` is registered at the pin like the other inputs, so it acts one edge late. Every edge
that follows one sampling it low resets the partition's state and takes ``query_start`` and
``refill_valid`` as 0, and the outputs become 0 at the first such edge. Inputs are taken again from
the edge after the first one that samples the pin high. The key macros keep their contents through
a reset.

Let ``S`` be the edge at which the input register takes ``query_start``. The macros read row 0 at
``R = S + 2``, and row ``r`` at ``R + 4r``. Chunk ``c`` of row ``r`` is taken at ``R + 1 + 4r + c``.
``query_weight`` is taken with chunk 1 as weight 0 and with chunk 3 as weight 1, and ignored with
chunks 0 and 2. The top sends weight 0 with chunks 0 and 1 and weight 1 with chunks 2 and 3. The
score of row ``r`` is taken into the output register at ``R + 4r + 14``. The next ``query_start``
comes 512 or more cycles after the last.

A refill beat taken into the input register at edge ``k`` is written to its two macros at ``k + 1``.
If ``k + 1`` is a read edge ``R + 4r``, the beat waits in the hold register and is written at
``k + 2`` together with any beat taken at ``k + 1``, both at the held beat's address. A read
therefore sees every write of an earlier edge, and never a beat taken at the edge just before it.
The partition needs only that a beat for another address is never taken at the edge right after
the last beat of a key, and the top leaves far more room. The four refill beats of one key come on
consecutive cycles, and the next key of the same partition at least 16 cycles later. The one
exception is a refill that the top drops: keys it has begun may stop short, and the next refill's
first beat may come sooner, though never within three cycles of the last beat of the dropped one.
Those writes go to the refill half, which no pass reads, and the next complete refill overwrites
them.
