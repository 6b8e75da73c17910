B0 bench run
============

The B0 RTL is the RTL patch of ``eco/`` applied to a copy of ``rtl/``
(``make b0-sources``, into ``build/b0``). The testbench needs no change for
B0: it reads whatever case ``+test=`` names from ``tests/cases``, so the B0
runs differ from A0's only in their case files, which ``model/make_cases.py``
writes with the model's B0 expectation. The testbench copy in
``build/b0/tb`` is therefore identical to ``tb/``, and there is no
testbench patch.

The bench was run through the sign-off command's design and bench checks,
with a configuration outside the repository that includes each level's
limits and names ``designs/pea_cluster_b0.json`` or
``designs/pea_top_b0.json``, together with the memory models of the A0
configuration. The command took the configuration from ``/tmp`` without
complaint.

First run: the A0 list on the B0 RTL
------------------------------------

With ``+test=predicate_b0`` in place of ``+test=predicate`` and the other
eleven runs as in A0, the cluster's bench failed on ``load_run_offload``::

    FAIL  bench        14 of 15 items passed, 37 s
            fail run/test=load_run_offload: BENCH FAIL, after: ERROR at 26188.851 ns, core cycle 23551 (step 1722, operation 9): egress beat 42 is f3770000615180009ebf00008bf67bf7 last 1, expected f3770000615180009aff00008bf67bf7 last 1

Its random context words set ``pred`` in about half of the words, and its
case files hold A0's outcome. The A0 ``predicate`` case fails on the B0 RTL
for the same reason. Run on their own against the B0 build::

    load_run_offload: 63 errors in 4441 checks
    BENCH FAIL
    predicate: 53 errors in 886 checks
    BENCH FAIL

Both failures are the B0 change itself, not faults. The fix is a B0
expectation for each: ``load_run_offload_b0`` is the same program with the
B0 model's outcome, and ``predicate_b0`` holds the program of
``predicate`` (from the same seed) with B0's outcome, after the distance
trials below.

Run list
--------

The sign-off command allows twelve runs, and A0 has twelve. B0 exchanges
two of them and adds none, so every A0 program also runs on B0.

.. list-table::
   :header-rows: 1

   * - A0 run
     - B0 run
     - Reason
   * - ``load_run_offload``
     - ``load_run_offload_b0``
     - same program; half its random context words are predicated, so B0
       needs its own expectation
   * - ``predicate``
     - ``predicate_b0``
     - ``predicate`` expects the predicate to be ignored, which B0 must not
       do; ``predicate_b0`` runs the same program with B0's expectation and
       adds the distance trials
   * - the other ten
     - the same
     - the model gives both steppings the same outcome for them, and they
       pass on the B0 RTL unchanged

Distance trials of predicate_b0
-------------------------------

Every PE runs twelve trials in one run of 76 slots. A trial opens with a
compare (CEQ, MIN and MAX in turn) whose operand from the data memory sets
or clears the flag, and ADDs follow, so that a predicated write at distance
``d`` from the compare sees the previous trial's flag for ``d`` of 1 to 3
and the new one from 4 on. The first trial only sets the flag. The others
last 6 slots, and the last one 12, which takes writes up to 11 slots past
the compare. Every slot writes its result to a sample of its own, preloaded
with a distinct value, except one slot a trial that has ``dm_we`` clear,
and one write a trial is unpredicated. The four PEs follow different flag
sequences: alternating in both phases, in pairs, and an irregular one, so
that a compare sometimes leaves the flag unchanged. Every third slot takes
an ingress beat while the source leaves gaps, which put 97 hold items into
the trials. The 76 samples of all four PEs of cluster 0 and of one PE in
clusters 3, 6 and 7 are offloaded and checked, 532 words.

Result
------

Both levels pass on the B0 RTL with the B0 designs (commit 29b982a)::

    signoff run /tmp/b0try.toml --only design,bench -j 2
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        15 of 15 items passed, 42 s
    SIGNOFF PARTIAL b0try (not signed off): 2 passed

    signoff run /tmp/b0top.toml --only design,bench -j 2
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        16 of 16 items passed, 46 s
    SIGNOFF PARTIAL b0top (not signed off): 2 passed

The two B0 runs print::

    load_run_offload_b0: 4441 checks passed in 35299 core cycles
    BENCH PASS

    register 0048 reads 97 (at least 1 expected)
    predicate_b0: 3614 checks passed in 32429 core cycles
    BENCH PASS

``predicate_b0`` takes 0.7 s in Verilator, and the twelve runs together
4.0 s at the cluster and 4.5 s at the top. The A0 bench of both levels is
unchanged and passes (``signoff run signoff/pea_cluster.toml --only
bench``: 15 of 15 items, 46 s, and the top's 16 of 16, 38 s).

.. list-table::
   :header-rows: 1

   * - Run on the B0 RTL
     - A0 case
     - B0 case
   * - ``load_run_offload``
     - 63 errors in 4441 checks
     - 4441 checks pass
   * - ``predicate``
     - 53 errors in 886 checks
     - 3614 checks pass (``predicate_b0``)

On the A0 RTL ``predicate_b0`` fails as the model predicts, with the 228
words (226 offloaded samples and 2 egress beats) in which the A0 and B0
expectations differ. The first is the predicated write four slots after
PE 0's first compare that clears the flag, which A0 makes::

    make b0-expectation CHECK_THREADS=2
    pass b0_expectation: predicate_b0 fails as predicted, 228 errors from 'offload word 8 is 800007e0, expected 4008'

Mutants and coverage
--------------------

The cluster's coverage and mutant checks on B0 (``--only
bench,coverage,mutants -j 2``, 4.5 minutes) pass::

    PASS  coverage     3 of 3 items passed, 108 s
    PASS  mutants      2 of 2 items passed, 271 s
            note: survivor 4 (all): ../../var/cache/pea-build-bench/b0/rtl/pea_slot_memory.v:11: u_slot_memory.enable stuck at 1 at pin ce_in of u_slot_memory.u_ram
            note: survivor 17 (all): ../../var/cache/pea-build-bench/b0/rtl/pea_cluster.v:96: reset_n stuck at 1 in 'load_valid <= 1'b0;', in the logic of load_valid

Lines and branches are at 100% (213 and 85), the mutants at 28 of 30 and
20 of 20. Two of the drawn mutants sit in the B0 gate, and both are
caught: the gated enable ``dm_we_s2 & write_allowed_s2`` inverted (by
``core_reset``) and the flag stuck at 1 in ``~pred | flag`` (first by
``load_run_offload_b0``). Neither survivor touches the B0 change, and
the A0 cluster's mutant check on the same commit leaves the same two.

The top's checks on B0 (12 minutes) pass as well, with 715 lines and 297
branches at 100% and the mutants at 30 of 30 (one proved equivalent, one
set aside) and 20 of 20. Its draw has one mutant in the B0 gate, the gated
enable inverted in cluster 7's PE 3, caught by ``core_reset``::

    PASS  coverage     3 of 3 items passed, 128 s
    PASS  mutants      2 of 2 items passed, 716 s
            note: all: set aside by rule, without proof, and redrawn: 13. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

Because the draws reach the new logic so rarely, eight edits of the B0
gate were also made by hand in copies of the B0 RTL and run with
``predicate_b0`` alone in the simulator. Every one fails the run:

.. list-table::
   :header-rows: 1

   * - Edit
     - Errors
     - First error
   * - ``pred`` inverted
     - 274
     - offload word 8
   * - flag inverted
     - 419
     - offload word 4
   * - flag stuck at 0
     - 206
     - offload word 4
   * - gate always open (A0)
     - 228
     - offload word 8
   * - AND instead of OR in the gate
     - 250
     - offload word 4
   * - OR instead of AND at ``dm_we_s3``
     - 270
     - offload word 1
   * - flag taken one slot early (distance 3)
     - 58
     - offload word 7
   * - flag taken one slot late (distance 5)
     - 62
     - offload word 4

The RTL patch
-------------

The specification places the gate at the decoder, ahead of
``dm_we_s2``. The patch instead loads a new register,
``write_allowed_s2``, from ``~pred | flag`` at the same edge as
``dm_we_s2``, and closes the enable between ``dm_we_s2`` and
``dm_we_s3``. The outcome at the data memory is the same, which the runs
above show, but ``dm_we_s2`` still holds the ungated enable and the gate
sits at ``dm_we_s3``'s input. ``write_allowed_s2`` has no reset, which is
harmless because ``dm_we_s2`` is reset. The ID register reads the same in
both steppings.

Not run
-------

Gate simulation on B0 netlists, which do not exist yet, and every other
check of the B0 sign-off at either level.
