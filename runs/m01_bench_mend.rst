M01: the reset scenarios of the testbench at any clk period
===========================================================

At 8.0 ns the testbench's ``test=reset_clk`` stopped on its own precondition,
"no credit outstanding before rst_n (bench error)", after the design had sent
every word it owed and every credit was back (run record B20). The step
"again with credits returning" expected a word outstanding 300 cycles after
the stall was lifted, and random blocks of up to about 195 symbols could have
drained by then. One random generator served the scenario, every clk tick and
the ring side, and the ring side draws per ``ring_clk`` edge, so the scenario's
draws moved with the clk period. The fault was in the testbench, not in the
design.

Mend
----

Commit 064484e changes only the generator and the scenario steps of
``tb/sdm_top_tb.sv`` (kept since commit 1fedae3 in ``tb/renewal/sdm_top_tb.sv``,
see Not run or open). No ``fail()`` is removed, loosened or made conditional.

================================ ==================================================================
task or function                 change
================================ ==================================================================
``random_word``, options block   three generator states (scenario, clk tick, ring side), each
                                 seeded from ``+seed``
``ring_random_word`` (new)       a draw from the ring side's state
``tick``                         draws from the tick state
``ring_send_bytes``,             their ring-side data draws come from ``ring_random_word``
``ring_serve``, ``table_read``,
``commit_weights``,
``status_snapshot``,
``status_clear``,
``posted_accesses_in_reset``
``wait_credits_spent``           after every credit is out, waits (bounded by its limit) for a
                                 word to wait behind the empty counter, then watches 40 cycles;
                                 the no-send count starts before that wait
``wait_words_owed`` (new)        bounded wait for words sent or owed to reach a count; the bound
                                 is a bench error
``test_reset_clk``               waits for 24 words owed before the E1 stall, and up to 3,000
                                 cycles for a credit outstanding before the E2 reset
================================ ==================================================================

With the split, the scenario's own draws no longer follow the period (seed 1
commits the same weights at 7.50, 8.00 and 9.00 ns, where the old copy
committed three different ones). The tick's draws still land at times that
depend on the period, so the bounded waits are what guarantee each
precondition. Over the sweep below the E2 wait ran in 10 of 93 runs (longest
95 cycles) and the E1 wait in 20 (longest 220 cycles), against bounds of 3,000.
The four resets of ``reset_clk`` and the first access after each are as before.

A reader who took no part in the mend compared the diff with these rules (no
check weakened, the four resets and their first accesses kept, a reached bound
a bench error, the reference package and the test data unchanged, only
scenario steps and the generator touched) and re-ran the sweep and the bench
list on an identical copy. Nothing broke a rule. The reader noted that the E1
wait guards a case the sweep never hit, and that the generator split changes
the random content of every test (the workload's ``bench_cycles`` goes from
9,300 to 9,200 at 8.0 ns, still one symbol a cycle).

Sweep
-----

``make bench-sweep`` runs ``reset_clk`` and ``errors`` over seeds 1 to 3 and
31 periods from 7.50 to 9.00 ns, built once with Verilator, as sign-off runs
the bench (the simulator's own modes schedule it otherwise and passed the old
``reset_clk`` at 8.0 ns).

============================== ============== ===========
testbench                      reset_clk      errors
============================== ============== ===========
Release 2.0 (e9535d8)          20 of 93 fail  0 of 93
mended (064484e)               0 of 93        0 of 93
============================== ============== ===========

Every old failure was "no credit outstanding before rst_n (bench error)".
Bad inputs, each seen to fail:

* ``make bench-sweep-bad`` sweeps Release 2.0's testbench and must fail::

      reset_clk  1    8.00   FAIL BENCH FAIL [60988 ns, cycle 7623] no credit outstanding before rst_n (bench error)
      bench-sweep-bad: failed as expected

* ``make bench-bound-bad`` holds the traffic off before each bounded wait::

      BENCH FAIL [75028 ns, cycle 9378] before the stall: 0 words owed after 3000 cycles, 24 needed (bench error)
      BENCH FAIL [87388 ns, cycle 10923] no credit outstanding before rst_n (bench error)
      BENCH FAIL [42996 ns, cycle 5374] a block of 30 on 14 credits: no word waits behind the empty counter (bench error)

All ten tests over the same sweep: ``reset_ring`` fails at 8.70 to 9.00 ns
(10 of 93; 7 of 93 with the old copy) on "table word after an interrupted
write", the known weakness of the design review (a ring clock of 6.7 ns,
faster than ``clk``, against the specified 40 ns). It is outside both grades
and is left as listed. ``random`` seed 1 failed once at 8.60 ns on the old
copy only ("after a random overflow"); its cause was not found.

Planted faults
--------------

``make bench-faults`` plants five faults of the LLR buffer in copies of the RTL
and runs ``reset_clk`` in the simulator. Each fails the mended testbench at
8.0 ns and Release 2.0's at 8.51 ns; the unchanged RTL passes both, and a
neutral edit makes ``make bench-faults-bad`` fail as it must.

=============== ========================================== ===========================================================
fault           planted                                    first failing check (mended, 8.0 ns)
=============== ========================================== ===========================================================
credit-restart  the counter restarts at 23                 after rst_n with E1 credit, E3 and E4 inputs: status word
credit-e1       credit input register out of reset         the same status word (overflow set), then "credit overflow
                (an E1 credit is counted)                  reads 1, expected 0" with every credit outstanding
credit-e2       credit input cleared until E3              after rst_n with an E2 credit: status word (no overflow),
                (the E2 credit is lost)                    then "credit overflow reads 0, expected 1" in traffic
credit-limit    drop test off by one (a word leaves at     after rst_n with an E2 credit: count 25; later "1 words
                zero)                                      sent with the counter at zero"
valid-reset     ``llr_valid`` not cleared by ``rst_n``     unexpected LLR word on stream 0 (a word repeated)
=============== ========================================== ===========================================================

Two further faults were tried. The sticky overflow bit not cleared by
``rst_n`` passes every test at 8.0 and 8.51 ns: ``reset_clk`` clears the status
before each reset, so no reset comes with the bit set. It is listed in the
design review. A send allowed by a credit arriving at zero passes
``reset_clk`` but fails ``errors`` and ``workload``.

Sign-off's function checks
--------------------------

``signoff run --only`` with bench, coverage, mutants and gatesim, each with its
own output folder, on run S09's build (the Release 2.0 RTL and netlists) with
the mended testbench at 8.0 ns. Every bench run passes on the RTL and on
both netlists from every start state (gatesim: 24 items a level pass). The
checks report FAIL only because the pending rows of the old failure were still
listed ("nothing fails under the pending row"); they are removed.

======== ============ =============== ===================== ============================
level    line cover   mutants, all    control mutants       Release 1.4 (run S08)
======== ============ =============== ===================== ============================
sdm_tile pass         93.3 % (28/30)  100 % (20/20)         96.7 %, 100 %
sdm_top  pass         96.7 % (29/30)  90 % (18/20)          96.7 %, 90 %
======== ============ =============== ===================== ============================

The top's survivors are S08's (``~request_done`` in the status unit, killed
by ``make status-unit``; ``~status_clear`` in the snapshot gate's enable;
``discard_recorded`` of stream 1 without reset). The tile keeps S08's
survivor (the reset synchronizer's first stage without reset) and has one new
one: ``input_valid`` stuck at 1 in the enable of the first radial weight
stage's clock gate. That stage then also loads on cycles without a valid
symbol, and the next valid symbol loads its own weight again whenever it
differs, so no output can differ. It costs clock power only and no functional
test can kill it; it is listed in the design review. The design was not
changed for it.

Not run or open
---------------

With the mended testbench in ``tb/sdm_top_tb.sv`` the lock check failed at both
levels, since that file then differed from the locked copy, and sign-off
refuses a pending row for the lock. Commit 1fedae3 therefore puts the locked
copy (Release 2.0's) back in ``tb/sdm_top_tb.sv``, so that the lock check
passes, and keeps the mended testbench unchanged, byte for byte as in commit
064484e, in ``tb/renewal/sdm_top_tb.sv``. Sign-off runs the locked copy:
its ``reset_clk`` run, and the mutant and gate-level checks that follow from
it, are listed in ``signoff/pending`` at both levels again. ``make
bench-sweep``, ``bench-bound-bad`` and ``bench-faults`` run the mended copy;
``bench-bound-bad`` was run again on it after the move and failed on each
of its three holds as before. The figures of this record are all from the
mended copy. Run record M02 changes the mended copy further (the random
test's status check and its word count) and runs sign-off's function checks
again with it. The locked copy is to be renewed from
``tb/renewal/sdm_top_tb.sv``, and the clean sign-off run follows.
