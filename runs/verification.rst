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

Enable survivors in the unit benches
====================================

The unit benches belong to the project and may look inside the design, so the survivors that
sign-off's bench could not answer are checked there. They run with ``make unit-benches``, and
``make test-enable-mutants`` shows that each survivor fails them. Both targets are part of
``make test`` and took about 11 s and 12 s at commit b8ba35a.

Checks
------

The partition bench (``tests/unit/partition_tb.sv``) watches all 28 clock gates of the partition at
their gated clocks, and the enable and write pins of the eight key macros. Let R be the edge of a
pass's first row read, as in the interface document. The rules it applies are:

=====================================  ========================================================
Gate or pin                            Must clock or be high
=====================================  ========================================================
Every gate                             at every edge where the partition's reset acts
Query (chunk and weight registers)     exactly at R+1 to R+512
Dot product's product registers        exactly at R+2 to R+513
Key register, each of four groups      exactly at R+1+4r
Refill hold register                   exactly at an edge where a refill beat meets a row read
Each key macro, gate and ``ce_in``     exactly at row reads R+4r and at that macro's refill
                                       writes (``we_in`` only at the writes)
Other dot product and score stages     never at an edge where no pass is in flight
=====================================  ========================================================

A reset in mid-pass abandons the pass, so its later edges and any write still due are dropped from
the expected ones. Every second pass now drives random ``query_half`` values between its start and
the next, and the others drive x, which the interface allows because the input has a meaning only
with ``query_start``.

The crossing bench (``tests/unit/crossing_tb.sv``) requires that the count snapshot does not change
at a core edge taken while its request is high, outside a core reset. It held at 7,814 edges in
``crossing_1``. The pass, list and snapshot gates must clock at every edge of a core reset, and the
count gate at every fabric edge of a fabric reset.

The partition, score unit and top control benches were not run by any script before. The top
control bench also needed the cell models and a key macro model that writes instead of ORing, so
``tests/unit/top_control.f`` now lists them. ``partition_1`` checked 988 scores and the gates at
12,723 edges.

Survivors and the checks that catch them
----------------------------------------

``tests/unit/enable_mutants.sh`` makes each mutant with sed on a scratch copy of the RTL and runs the
named bench group there. A mutant that sign-off placed in one instance is made in one instance too,
by a renamed copy of the module that only that instance uses. The real RTL is run first and must
pass. A mutant counts as caught only when a run fails, and a sed that changes nothing is itself
reported as missed.

============================  =========  ======================================  =====================
Place                         Level      Mutant as made                          Failing check
============================  =========  ======================================  =====================
``key_store.sv:89``           top        macro 0 enable stuck at 1               macro 0 gate and
                                                                                 ``ce_in`` at edge 6
``key_ram.sv:17``             top        ``~reset_n`` stuck at 1, macro 7        macro 7 gate at edge 6
``register_sync.sv:135``      top        ``~count_request`` inverted             snapshot hold
``score_partition.sv:73``     partition  query gate enable always on             query gate at edge 6
``clock_gate.sv:9``           partition  ENA stuck at 1, product gate only       product gate at edge 6
``key_store.sv:201``          partition  ``reset_n`` stuck at 1, key group 1     key group 1 in reset
``dot_product.sv:129``        partition  ``~reset_n`` stuck at 0                 product gate in reset
``key_ram.sv:17``             partition  ``~reset_n`` inverted, macro 0          macro 0 gate in reset
``key_ram.sv:17``             partition  ``~reset_n`` stuck at 0, macro 5        macro 5 gate in reset
``partition_control.sv:50``   partition  ``pass_half`` loaded at every edge      scores of the passes
                                                                                 with random halves
============================  =========  ======================================  =====================

The run at commit b8ba35a (``make test-enable-mutants``):

::

    pass real RTL: partition crossing
    caught top_key_store_89_macro_enable: partition_1 partition_2
    caught top_key_ram_17_gate_on: partition_1 partition_2
    caught top_register_sync_135_snapshot: crossing_1 crossing_2 crossing_3 crossing_random crossing_exact_period
    caught partition_score_partition_73_query_gate: partition_1 partition_2
    caught partition_clock_gate_9_product_gate: partition_1 partition_2
    caught partition_key_store_201_key_gate: partition_1 partition_2
    caught partition_dot_product_129_product_gate: partition_1 partition_2
    caught partition_key_ram_17_inverted: partition_1 partition_2
    caught partition_key_ram_17_closed_in_reset: partition_1 partition_2
    caught partition_partition_control_50_pass_half: partition_1 partition_2
    10 caught, 0 missed

Some first failures from the logs:

::

    edge 3: gates 0000000000000000000010000000 did not clock in reset
    edge 6: macro enables 00000001 writes 00000000, expected 00000000 and 00000000
    count snapshot changed while its request was high at 4478.510 ns
    score 2c57 at edge 2886, expected 2dbe at edge 2886

In the ``pass_half`` mutant, the x passes also fail on the macro model's check of an unknown
address. The passes with random halves fail on known values as well (193 wrong scores in
``partition_1``), so the mutant is not caught through x alone. A script with an added comment-only
mutant and an expression that matched nothing reported both as missed and exited 1.

Open
----

* Sign-off's counts are unchanged. Its mutant check runs only the slice bench, which may not reach
  inside the design, so these ten stay survivors there. The unit benches are the project's answer.
* The top-level survivors sit in partition 0 or 4 of the slice. The script makes them in the
  partition bench, where every partition is the same module, and does not place them in one
  partition of the slice. The record of mutants-2 does not say which macro the ``key_store.sv:89``
  mutant hit, so macro 0 was taken.
* The specification places gates on the macros, key register, query registers, hold register,
  merger and pipeline stages, says that each enable includes its domain's reset, and enables the
  macros on read and write cycles. It does not say in words that the key, query, product and hold
  gates are off at every other edge. The checks take that from the load edges in the pipeline table
  and the partition timing. A change that clocks one of these registers at an extra edge would
  fail the bench without breaking a stated rule.
* The exact in-pass windows of the other dot product and score stages are not in the
  specification, so they are checked only against idle edges. The counter, snapshot and count gates
  of the crossings are not named among the gated registers, and only their reset rule is checked.
* No unit bench checks the top's own gates (query buffer, merger and the other top stages).
* The tools README still shows no make target for the unit benches.
* Gate-level simulation was not run for these bench changes.
