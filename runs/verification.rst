==========================================
Bench, coverage and mutants of the slice
==========================================

The slice bench (``tb/selenge_idx_tb.sv``) drives ``selenge_idx`` at its pins and checks every east
list, the west handshakes and the register file against its own model. The same nine runs test the
partition where it stands, as ``u_partition_0`` to ``u_partition_7`` of the top. Sign-off's mutant
check draws 30 mutants over all modules and 20 more in control logic at each level and counts those
that some run catches. Its coverage check asks for 90% of the RTL's lines and branches over all runs.

Runs
====

=============  ========  =========================================================================
Run            Commit    What ran
=============  ========  =========================================================================
mutants-1      fe2d1f2   mutants at both levels, the bench as it stood
coverage-1     fe2d1f2   coverage at both levels, the bench as it stood
mutants-2      dbd752b   ``make ci-bench``: lock, design, bench, coverage and mutants at both levels
=============  ========  =========================================================================

The pending list of fe2d1f2 could not be read by sign-off, so the top's mutants-1 and both
coverage-1 runs were made on a copy of the working tree with the pending list left out.

Survivors answered
==================

Low bits of the dot product
---------------------------

Two top survivors of mutants-1 move a head's exact sum by one or two units of 2^-18: bit 1 of the
running carry-save sum stuck at 0 (``dot_product.sv:282``, partition 4) and one column's sign count
stuck at 0 (``dot_product.sv:110``, partition 5). The random tiles use exponents up to 9, so the
tokens that reach a list have sums of thousands of units or more, and the rounding to BF16 drops
their low bits. A missing sign correction on a zero key makes the sum -1, which ReLU clips to the
same 0.

Both random runs now refill a tile of subnormal keys and score four queries on it. The query values
are 0 or one unit of 2^-9 with either sign, and one head has a power-of-two weight while the other
weight is zero. The listed sums of the eight queries in both runs are 44 to 84 units, within the 8
bits that BF16 keeps, so the score carries the head's dot product exactly and every unit shows in
the list. In mutants-2 both mutants fail ``test=random,seed=1``:

::

    MISMATCH at 10888.000 ns, core cycle 10889: list of query 13 beat 1 entry 9:
      seen score b8f4 token 660d, expected score b8f8 token 67d4

High bits of the weight product
-------------------------------

Bit 41 of the sum row of the weight multiply stuck at 0 (``score_unit.sv:266``) survived at the
partition level. The bit is only set when the ReLU output exceeds about 2^34 units, which needs
query and key values with exponents above 10. Both random runs now also refill a tile in which a
quarter of the keys are positive with exponents 8 to 15, and score three queries with exponents 11
to 15 on it. The mutant fails ``test=random,seed=2`` in mutants-2.

Key beats dropped after a missing west_last
-------------------------------------------

With ``key_discard`` never set (``west_port.sv:173``), the beats after a refill whose beat 2,047
lacks ``west_last`` are counted as a new refill instead of being dropped. The errors run sent five
such beats with ``west_last`` on the fifth, which then sets KEY_FRAME a second time, and the sticky
bit looked the same. The run now clears ERROR after the first KEY_FRAME and requires it to stay
clear after the five dropped beats. The mutant fails ``test=errors,seed=6``:

::

    MISMATCH at 3474.610 ns, core cycle 3475: ERROR bit 1 set at 3473.360 ns with no event behind it

Counts
======

=========  =======  =========  =========
Level      Draw     mutants-1  mutants-2
=========  =======  =========  =========
top        all      26 of 30   28 of 30
top        control  18 of 20   19 of 20
partition  all      26 of 30   27 of 30
partition  control  16 of 20   15 of 20
=========  =======  =========  =========

Every count passes sign-off's bars of 85% and 70%. The partition's control count fell by one
although no mutant caught in mutants-1 escaped. Sign-off sets a mutant aside, without a proof, when
its analysis shows that only a RAM's idle pins change, and that analysis does not always finish in
time. ``key_ram.sv:17`` ``'~reset_n'`` stuck at 0 in ``u_key_ram_5`` was set aside in mutants-1 and
survived in mutants-2. Its twin in the other draw, stuck at 1 in ``u_key_ram_0``, was set aside in
both runs but survived in a third run of the same bench, so the partition's counts can move by one
from run to run.

The nine runs took 3.6 s of simulation at the top and 2.8 s at the partition in mutants-2. The
random runs now take 14,199 core cycles (seed 1), under their watchdog of 20,000. The workload run
is unchanged and still prints ``FIGURE tokens_per_cycle 2.000`` and ``FIGURE latency_cycles 25``.

Coverage
========

Coverage passes at both levels in coverage-1 and in mutants-2, with 6 points in constant
functions or in code that constants switch off left uncounted:

=========  =================  ==================
Level      Lines              Branches
=========  =================  ==================
top        887 of 887 (100%)  263 of 263 (100%)
partition  325 of 325 (100%)  106 of 106 (100%)
=========  =================  ==================

``BENCH_CHECKS`` in ``make/verification.mk`` now holds ``coverage``, so ``make ci-bench`` runs it at
both levels with the bench and mutant checks.

Left alive
==========

Clock gate and macro enables
----------------------------

These survivors of mutants-2 change only when a clock gate or a key macro is enabled:

=========================  =========  ===================================================================
Place                      Level      Change
=========================  =========  ===================================================================
``key_store.sv:89``        top        macro enable always on in partition 0, so a macro reads every cycle
``key_ram.sv:17``          top        gate of ``u_key_ram_7`` in partition 4 always on
``score_partition.sv:73``  partition  gate of the chunk and weight registers always on
``clock_gate.sv:9``        partition  gate of the dot product's product registers always on
``key_store.sv:201``       partition  gate of key register group 1 closed during reset
``dot_product.sv:129``     partition  gate of the product registers closed during reset
``key_ram.sv:17``          partition  gate of ``u_key_ram_0`` on outside reset and closed in it
``key_ram.sv:17``          partition  gate of ``u_key_ram_5`` closed during reset
=========================  =========  ===================================================================

None of them reaches a port. The registers behind these gates have no reset, and an extra load, or a
load skipped in reset, is overwritten before anything uses the register. The key register takes a
macro's read data only in the cycle after a row read, so an extra macro read is never seen. These
mutants waste power or skip the reset edge that the specification asks every gate to give. A check
of the enables against the pass timing would catch them: the chunk registers must clock from R+1 to
R+512 of a pass that reads its first row at edge R, the product registers from R+2 to R+513, the key
register at R+1+4r, a macro only on row reads and refill writes, and every partition gate must be
open while the partition is in reset. Such a check was tried with probes bound to the clock gate and
macro cells. It caught the seven it was run against (all but ``u_key_ram_5``'s, which was set aside
at the time), but sign-off's design check then failed with ``bench/inside: 2 places where the bench
reaches inside the design``, and a plain hierarchical reference fails the same item. The bench
therefore holds no such check, and these stay survivors.

Count snapshot
--------------

With ``'~count_request'`` inverted (``register_sync.sv:135``, top control), the count snapshot
loads in every cycle while its request is high instead of once before the request rises, so it can
change while the fabric takes it. In a zero-delay simulation the fabric still takes a whole and
recent snapshot, and the interface gives the counts only an upper bound on their lag, so the
register reads stay within bounds. Only the crossing's hold is broken. A probe that required one
snapshot load between two fabric captures caught it, and was refused for the same reason as above.

Equivalent or out of reach
--------------------------

``partition_control.sv:49``, bit 1 of ``phase`` inverted, is equivalent. The phase only feeds
``last_phase`` (phase 3). With bit 1 read inverted, the counter steps 2, 1, 0, 3 after a start
instead of 0, 1, 2, 3, so ``last_phase`` is high in exactly the same cycles. The phase is reloaded
at every start and not used outside a pass, and no other signal differs.

``partition_control.sv:50``, ``start`` stuck at 1 as the load condition of ``pass_half``, can't be
reached from the slice. The partition's ``pass_half`` then follows its ``query_half`` input
register in every cycle instead of only at a start. The top changes ``query_half`` only together
with ``query_start``, because ``pass_control`` loads its half only when a pass starts. After a core
reset the reset value of ``query_half`` reaches ``pass_half`` one edge after the partition's own
reset has ended the pass. Only a source that moved ``query_half`` in mid-pass at the partition's
pins would show the difference, and the interface gives that input a meaning only with
``query_start``.

Not checked
===========

Gate-level simulation was not run for these bench changes.
