==================================
Mutant survivors of the partition
==================================

The partition's mutant check passes, but narrowly. The release run caught 26 of the 30 mutants
drawn over all modules and a later run 27, so one more survivor in a draw would fail the bar of 26.
We ran the check on the default draw and on three more (``--seed 1`` to ``3``), went through every
survivor, and asked of each one whether it can change what a port of the partition shows. Three
survivors that a port shows are now caught by new cases in the slice bench's vectors run.

Runs
====

All runs are ``signoff run signoff/score_partition.toml --only mutants -j 4``, each into its own
folder under ``build/signoff``. The RTL, the slice bench and the design description are the same at
both commits.

==============  ========  =========  ============  =================  ==========
Run             Commit    Draw       All modules   Control logic      Wall time
==============  ========  =========  ============  =================  ==========
mutants-d       985e036   default    26 of 30      15 of 20           4 min 12 s
mutants-s1      985e036   seed 1     28 of 30      17 of 20           3 min 22 s
mutants-s2      985e036   seed 2     26 of 30      19 of 20           3 min 32 s
mutants-s3      985e036   seed 3     27 of 30      18 of 20           3 min 44 s
mutants-after   dbc20b2   default    26 of 30      15 of 20           3 min 56 s
cases-d         fc80178   default    27 of 30      16 of 20           2 min 52 s
cases-s1        fc80178   seed 1     29 of 30      17 of 20           2 min 27 s
cases-s2        fc80178   seed 2     28 of 30      19 of 20           2 min 29 s
cases-s3        fc80178   seed 3     27 of 30      18 of 20           2 min 44 s
oldcases-d      fc80178   default    27 of 30      16 of 20           2 min 48 s
==============  ========  =========  ============  =================  ==========

The cases-* runs have the new cases, and oldcases-d has the tiles of d3cf925 checked out in their
place for that run.

Every draw passes the bars of 26 and 14. Before the new cases the default draw and seed 2 sat
exactly at the bar. The check runs only the slice bench, and ``rtl/`` and ``tb/*.sv`` are frozen with
release 1.0, so the other answers are in the unit benches and in two proofs, which ``make test``
runs.

Survivors
=========

The 24 survivors of the four draws are 19 distinct changes. "Port" says whether the change can be
seen at a port of ``score_partition``.

===========================  ======  ===================================  ====  ================================  ===========
Place                        Draws   Change                               Port  Answer                            Unit mutant
===========================  ======  ===================================  ====  ================================  ===========
``score_partition.sv:73``    d, s3   query gate always on                 no    gate check                        before
``score_partition.sv:73``    s2      query gate shut in reset             no    gate check                        added
``clock_gate.sv:9``          d       product gate always on               no    gate check                        before
``dot_product.sv:129``       d, s1   product gate shut in reset           no    gate check                        before
``key_store.sv:201``         d       key group 1 gate shut in reset       no    gate check                        before
``key_ram.sv:17``            d, s2   macro 5 gate shut in reset           no    gate check                        before
``key_ram.sv:17``            d       macro 0 gate shut in reset           no    gate check                        added
``key_ram.sv:17``            d       macro 0 gate, ``~reset_n`` inverted  no    gate check                        before
``key_ram.sv:17``            s3      macro 3 gate always on               no    gate check                        added
``key_store.sv:89``          s2      macro 2 enable stuck at 1            no    macro enable check                added
``key_store.sv:45``          s1, s3  ``read_done`` without its reset      no    key gate check                    added
``score_unit.sv:286``        s1      stage 9 gate enable inverted         no    idle gate check                   added
``score_unit.sv:528``        s1, s3  output gate shut in reset            yes   outputs in reset (new)            added
``partition_control.sv:50``  d       ``pass_half`` loaded every cycle     yes   partition scores                  before
``score_unit.sv:47``         s1      leading zeros, bits 31:28            yes   vectors run (new), score bench    added
``score_unit.sv:51``         s2      leading zeros, bits 23:22            yes   vectors run (new), score bench    added
``score_unit.sv:372``        s3      sign of infinity from weight 1       yes   vectors run (new), score bench    added
``partition_control.sv:49``  d       bit 1 of ``phase`` inverted          no    proof (new)                       none
``partition_control.sv:44``  s2      ``active`` cleared 3 cycles early    no    proof (new)                       none
===========================  ======  ===================================  ====  ================================  ===========

The checks are those of the partition bench (``tests/unit/partition_tb.sv``) unless the score bench
(``tests/unit/score_tb.sv``) is named, and "(new)" marks a check added here. Every mutant but the
two proved ones is made by sed in ``tests/unit/enable_mutants.sh`` and must fail its unit bench, in
the one instance that sign-off named where it named one. "Unit mutant" says whether the script made
it before this work or it was added here.

Seen at a port
--------------

With the output gate closed in reset, ``score_value`` keeps the last score through a reset. The
interface gives both outputs a reset value of 0, but the partition bench compared ``score_value``
only with ``score_valid``. It now requires both outputs to be 0 after every reset edge (16 edges in
``partition_1``)::

    ERROR: tests/unit/partition_tb.sv:286: outputs 0 3e1e after reset edge 7901, expected 0 and 0000

The two leading zero count nodes matter only when the sum's leading one sits at window bit 12 or 13,
or at bit 4 or below. The score bench's random rows already reach the first, but never the second:
no random row cancels that deeply in the middle case. The bench now sends 45 rows with weight
exponents one apart and opposite signs whose terms cancel to 1 to 32,767 units, three for each
leading bit from 1 to 15, and a coverage bin requires a sum at bit 4 or below (12 rows)::

    ERROR: tests/unit/score_tb.sv:426: case 20952: score 8010, expected a800 (weights b500 3481)

The sign mutant makes the score minus infinity whenever weight 1 alone is infinite, and the random
rows with infinite weights catch it (``score 007f, expected ff80 (weights 7c98 7f80)``).

Cases in the vectors run
------------------------

The three survivors above are now caught by the slice bench as well. Its vectors run replays the
three tiles of ``tests/cases`` (up to 25 queries each, read to the first missing list), so the cases
were added by ``model/make_cases.py`` alone and ``tb/`` is unchanged. The special tile has two more
queries, weights 1.0 and ``+inf`` and 1.0 and ``-inf`` on its usual heads, whose lists are 16
infinite scores. The ties tile has a sixth query with 2^-9 and 3 x 2^-9 in lane 20 only, and weights
-1.5078125 x 2^74 and 1.0078125 x 2^73. A key value of ``k`` units in that lane leaves
``129 x 3k - 193 x 2k = k`` units of the sum. Six tokens (96, 129, 258, 387, 516 and 645) had zero
keys and now hold 1, 3, 7, 8, 15 and 4,096 units in lane 20 and the negation in lane 21, so the first
five queries still score them 0, and every earlier list is unchanged. In the new query the sums of
these tokens lead at window bits 1 to 4 and 13, and those of the tile's 4.0 keys at bit 12. All 15
positive scores are in the list.

The vectors run now reads 19 queries and ends at core cycle 11,911 of its 16,000 (10,376 before),
in 0.4 s. ``make test-enable-mutants`` builds each mutant on a scratch tree and runs the vectors run
on it, which fails on all three::

    list of query 19 beat 0 entry 0: seen score dc80 token 0005, expected score dd80 token 0285
    list of query 19 beat 1 entry 11: seen score 8070 token 0102, expected score d900 token 0183
    list of query 12 beat 0 entry 0: seen score 007f token 5402, expected score ff80 token 5402

With the tiles of d3cf925 the same three scratch trees pass the vectors run. In sign-off the
mutants ``score_unit.sv:47`` (cases-s1, number 25), ``:51`` (cases-s2, 12) and ``:372`` (cases-s3, 8)
are now caught by ``test=vectors``.

The ``pass_half`` mutant shows only when ``query_half`` moves between starts. The top changes it only
with ``query_start``, so only the partition bench can catch it, as before.

Not seen at a port
------------------

The gate and enable mutants change only when the registers behind a gate load, or when a macro is
enabled. Every register behind a partition gate but the output register has no reset, and each stage
loads only when the stage before it holds a valid row (outside reset). State carried from one chunk
or head to the next is masked or restarted at the first chunk of each head (``accumulate``,
``row_nan``), and the weights, window plan and head 0 product are loaded for each row. So a value
loaded at an edge where the gate's enable is low, or missed in reset, is overwritten before any
valid row reads it. ``score_valid`` comes from the valid chain, which reads no gated register, and
``score_value`` is reset and afterwards loads only with a valid row. A macro whose gate opens at an
extra edge, or stays shut at one, does so only while its ``ce_in`` is low, so it writes nothing, and its
read data is taken by the key register only at the edge after a read. The same holds for a macro
enabled in every cycle, whose write enable is unchanged. This is an argument and not a proof.
Sign-off's own proof of these mutants did not finish within its minute on the whole partition.

``read_done`` without its reset gives one extra key register load after a one-cycle reset that cuts
a read, at an edge where no chunk is valid. The stage 9 gate inverted loads ``product0`` at every
edge but the one it should, and the edge before it holds head 0's product too, so stage 10 takes
the same value.

``make prove-mutants`` (``tests/formal/equivalent_mutants.sh``) proves the two control mutants with
a miter of the real and the mutated ``partition_control`` and a model checker (abc pdr), each in
about a second. With bit 1 of ``phase`` read inverted, the counter steps 2, 1, 0, 3 after a start,
so ``last_phase`` is high in the same cycles. Every output is equal in every cycle from a zero
start and from any phase, in both forms of the register's hold path. With ``active`` cleared three
cycles early, every output is equal but ``read_address``, which differs only while no read is
requested. The key store takes ``read_address`` only with ``read_request``, and nothing else reads
it. Bit 0 of ``phase`` inverted, and the early clear compared in every cycle, must both fail the
proof, and do.

Before and after
================

=============================================  ===============  ===============
Measure                                        Before           After
=============================================  ===============  ===============
Sign-off, default draw (all, control)          26/30, 15/20     27/30, 16/20
Sign-off, seed 1                               28/30, 17/20     29/30, 17/20
Sign-off, seed 2                               26/30, 19/20     28/30, 19/20
Sign-off, seed 3                               27/30, 18/20     28/30, 18/20
Survivors of four draws answered               7 of 19          19 of 19
Unit mutants caught (``test-enable-mutants``)  10 of 10         23 of 23
Survivors proved to change no output           0                2
=============================================  ===============  ===============

"Before" is mutants-d to mutants-s3 for sign-off and commit 985e036 for the rest, and "After" is
cases-d to cases-s3. The new cases account for one mutant in each of seeds 1 to 3. In the default
draw and in seed 2 sign-off also set aside RAM gate mutants that had survived (numbers 5 and 109,
and 1), and the mutants drawn in their place were caught. It did the same in oldcases-d on the
old tiles, so that change does not come from the cases (see the next section for its cause).
Without it the default draw would stay at 26 and 15, because none of the three survivors is in that
draw.
``make test-enable-mutants`` took 24 s and ``make prove-mutants`` 4 s.

Set-aside mutants 5 and 109
===========================

Mutants 5 (``key_ram.sv:17``, ``reset_n`` stuck at 1 in the gate of ``u_key_ram_0``) and 109
(``'~reset_n'`` stuck at 0 in the gate of ``u_key_ram_5``) are set aside in some runs of the default
draw and kept in others. With 5 set aside the draw gives 27 of 30, and with 109 set aside the
control count gives 16 of 20. Sign-off sets a survivor aside, without a proof of equivalence, when
its analysis shows that the mutant changes only a RAM's idle pins, unused reads or the order of
words. A survivor whose analysis does not finish stays a survivor.

We read the mutant reports of the four stored runs of the partition and made runs of our own on
14f3137, all with the same sources and bench (the inputs that their ``report.json`` files list
agree). Run aside-a ran at ``-j 4`` with one four-thread layout job as the only other work. Runs
aside-b1 and aside-b2 ran side by side at ``-j 2``, each loading the other.

The analysis calls the model checker (ABC's ``pdr``) several times for a mutant, each call under a
CPU limit of 12 s (``prlimit --cpu=12`` in ``mutants/proofs/spreadN.log.cmd``), and keeps only the
last call's log. For 5 and 109 the first call fails at once. We copied their first models during
aside-b1 and replayed them (the models of aside-b1 and aside-b2 are equal byte for byte)::

    Output 1 of miter "spread" was asserted in frame 1.  Time =     0.01 sec

The second call is the one that can set the mutant aside. Where it did, the last call started 0.4
to 0.5 s after the mutant's last bench run and proved the model, and a strict check then found a
change in frame 0, so the mutant was set aside and not counted as equivalent::

    aside-b1, mutant 5     Property proved.  Time =     9.39 sec
    aside-b2, mutant 109   Property proved.  Time =     9.99 sec

Where the mutant was kept, the last call started 14 to 17 s after the bench run. That fits a second
call that used its whole 12 s without a verdict, but its log is overwritten, so this is read from
the times alone. The call after it found a change in frame 8 for 5, and ended undecided for 109.
The gap is the time from ``mutants/runs/N.log`` to ``spreadN.log.cmd``:

=====================================  =========  =========  ==========  ===========  =========  ============
Run                                    Mutants    Gap, 5     Gap, 109    104 proved   Score      Control
=====================================  =========  =========  ==========  ===========  =========  ============
First release attempt (a38894b)        650 s      16.3 s     16.7 s      8.42 s       26 of 30   15 of 20
Latest whole run in the build folder   1,067 s    14.9 s     16.9 s      10.01 s      26 of 30   15 of 20
Release 1.1 (f9cc610)                  620 s      14.7 s     16.4 s      6.34 s       26 of 30   15 of 20
CI bench run (f9cc610)                 269 s      14.9 s     16.4 s      7.35 s       26 of 30   15 of 20
aside-a                                210 s      13.9 s     15.7 s      5.41 s       26 of 30   15 of 20
aside-b1                               335 s      0.5 s      16.2 s      5.84 s       27 of 30   15 of 20
aside-b2                               324 s      14.1 s     0.4 s       5.60 s       26 of 30   16 of 20
=====================================  =========  =========  ==========  ===========  =========  ============

"Mutants" is the check's own time, which in a whole run shares the machine with the other checks.
"104 proved" is the CPU time of mutant 104's set-aside proof, which takes the same steps in every
run, and so shows how fast the solver ran. The latest whole run was the slowest. Its last call on
109 reached frame 4 at 7.21 s of CPU, where the other stored runs were at 4.4 to 4.9 s.

So the cause is that the proof which sets 5 and 109 aside needs about 9.4 to 10 s of its 12 s CPU
limit, and in most runs it does not finish. Load does not decide it in our runs. aside-a, with the
machine nearly idle and the fastest solver of all (5.41 s on 104), kept both, as did both release
runs. aside-b1 and aside-b2 analysed mutant 5 within the same 16 s and 109 within the same 28 s,
under the same load, and each set aside one mutant that the other kept. We did not find what makes
the same call finish in one run and not in the other. Free cores do not make a release run set them
aside, so the draw must be read as 26 of 30 and 15 of 20, with 5 and 109 as survivors.

Mutant 104 (``partition_control.sv:99``) is set aside the same way in every run, by a proof of 5.4
to 10.0 s against the same limit. If it ran out, the control count would fall to 14 of 20, which
still meets the bar of 14 exactly.

Not run or open
===============

* The default draw's survivors are the gate, ``pass_half`` and ``phase`` mutants, which by the
  argument and proofs above no case of the slice bench can catch. Its margin over the bar of 26
  comes only from the mutants that sign-off set aside in cases-d, and if a later run keeps mutant 5
  again, the draw is back at 26. The whole runs of release 1.1 did keep mutants 5 and 109 and gave
  26 of 30 and 15 of 20, which passes exactly at the bar (run record of release 1.1).
* The slice bench's other plusargs still reach none of the three survivors. Only the vectors run
  catches them.
* The new cases passed the bench check at both levels on the release RTL
  (``signoff run signoff/score_partition.toml --only bench``, 1 min 11 s, and the same for
  ``signoff/selenge_idx.toml``, 1 min 9 s). Sign-off's gate-level runs of the bench, which replay
  the same tiles, were not run for them.
* The output gate and ``pass_half`` mutants cannot be seen from the slice at all, and the gate and
  enable mutants at no port.
* The argument for the gate and enable mutants is not a proof.
* Mutants set aside by sign-off's RAM rule were not examined beyond the timing of its analysis.
  What makes the same set-aside proof finish in one run and not in another was not found.
* Gate-level simulation was not run for the unit bench changes.
