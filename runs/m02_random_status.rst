M02: the random test's status check after an overflow
=====================================================

Run record M01 left one failure of the locked testbench unexplained:
``random`` seed 1 at 8.60 ns stopped on "after a random overflow: status word
0000001800020000, expected 0000001000020000". The two words differ only in the
credit count (bits 37 to 32), 24 read against 16 expected. We traced it with a
copy of the locked testbench that printed the model's outstanding count and the
design's counter on every ``clk`` edge.

Cause
-----

The random test's overflow episode (episode 8) switches the other stream off,
overflows the symbol buffer on one stream, waits until the link is quiet and
then switches the other stream on again before it checks the status word. An
earlier episode (6) may have switched that stream off in the middle of a block,
and ``stop_generator`` does not wait for a stream that is switched off. The cut
block therefore goes on as soon as the stream is on again, while the status
snapshot travels the ring. In the failing run the design sampled its counter at
24 (cycle 13686, before the first word), and the model's count, read when the
ring transaction returned at cycle 13711, had 8 words outstanding:

::

    DBG 13686 out=0 design=24 valid=0 credit=0 occ=1
    DBG 13689 out=1 design=21 valid=1 credit=0 occ=1
    DBG 13705 out=8 design=12 valid=1 credit=1 occ=1
    BENCH FAIL [117911 ns, cycle 13711] after a random overflow: status word 0000001800020000, expected 0000001000020000

No word or credit was lost, and the design's count was right at the edge where
it sampled. This is a fault of the testbench, of the same kind as the reset
scenario of run record M01. The failing case depends on the period only
through where the cut block resumes against the ring transaction.

Fix
---

Commits e5f3afc and 37b6791 change the mended testbench in ``tb/renewal`` in
three places:

- ``test_random``, episode 8: the status is checked before the other stream is
  switched on again, where the link is quiet.
- ``check_status`` and ``check_credit_count`` take their snapshot through a new
  task, ``still_snapshot``. It fails the run with a bench error when a word or
  a credit crosses the link during the snapshot, because the model's count is
  then not the one that the design sampled.
- ``test_random`` keeps its traffic running after the last episode until
  2,000 words are compared (new task ``wait_words_checked``). Eleven episodes
  with 150 to 400 cycles of traffic between them need not carry that many,
  and the run then stopped on its own sufficiency bound ("only N LLR words
  compared, 2000 needed"). The wait is bounded at 20,000 cycles, a bench
  error that comes well before the run's watchdog of 60,000 cycles (commit
  37b6791 had 40,000).

Commit c485b9c closes a gap that run record M01 left listed: no test reset
``clk`` while the sticky credit overflow bit was set, because ``reset_clk``
cleared the status before each reset. The clear after the fourth reset's check
(which reads the bit set) now comes after the shortest reset, and a status
check at a quiet point after that reset must read the bit clear. The clear
and its own check still run, and each reset keeps what it exercised. That
clear had been the only one issued with every credit out and a word waiting,
so commit c63b5b1 adds a clear at that point of the third reset, while the
stall still holds.

No check on the design is removed or loosened. The locked copy in
``tb/sdm_top_tb.sv`` keeps the race, the short runs and the gap until it is
renewed.

Sweeps
------

``make bench-sweep`` with ``BENCH_SWEEP_TESTS=random``, seeds 1 to 40 and
7.50 to 9.00 ns in steps of 0.05 ns (1,240 runs for each copy). The copies
marked "only" carry one change of e5f3afc and were built for this record.

==================================== ====== ============ ========== ============ =========
copy                                 failed overflow     link moved words short  ring hang
                                            status word  (new)      of 2,000
==================================== ====== ============ ========== ============ =========
locked                               21     12           --         8            1
locked, still_snapshot only          27     0            18         8            1
locked, episode 8 only               9      0            --         8            1
mended (064484e)                     0      0            --         0            0
mended, still_snapshot only          0      0            0          0            0
mended (e5f3afc)                     0      0            0          0            0
mended (37b6791)                     0      0            0          0            0
mended (c485b9c)                     0      0            0          0            0
mended (c63b5b1)                     0      0            0          0            0
==================================== ====== ============ ========== ============ =========

With ``still_snapshot`` the race shows in 18 runs of the locked copy, 6 of
them runs whose word happened to match. With the episode moved, none is left.
The mended copy of M01 met neither fault over seeds 1 to 40, since its scenario
draws differ, but it carried both. Over seeds 1 to 150 at 7.50, 8.00 and
8.60 ns (450 runs) it fails 7: seed 63 at 7.50 and 8.60 ns on the overflow
episode's status word, and seeds 68, 78 and 92 on "only N LLR words
compared" (5 runs, 1,781 to 1,985 words). Commit e5f3afc's copy fails the 5
short runs, and the copies of commits 37b6791, c485b9c and c63b5b1 pass
all 450.

The copies of commits 37b6791, c485b9c and c63b5b1 over all ten tests, seeds
1 to 3 and 7.50 to 9.00 ns (930 runs each): 920 pass. The 10 that fail are ``reset_ring`` from 8.70 to 9.00 ns
on "table word after an interrupted write", the design review's known
weakness, as in M01, the same 10 points for each copy. No bench error is
among them. ``make bench-sweep`` (``reset_clk`` and ``errors``, 186 runs)
passes with c63b5b1's copy.

``make bench-bound-bad`` now has two more holds. Random's quiet point with
the generator started again and its first word out stops on "random quiet
point: the link moved during the status snapshot, 70 words sent and 1 to 0
outstanding (bench error)". Random's wait for its words with the generator
off and one more word asked for stops on "3694 LLR words compared after 20000
more cycles of traffic, 3695 needed (bench error)" at cycle 34,837. The three holds of M01
fail as before. ``make bench-faults`` with commit c63b5b1's copy: each of the
five planted faults of M01 fails it at 8.0 ns and the locked copy at 8.51 ns,
and the unchanged RTL passes both. The sixth fault, the sticky credit
overflow bit kept through ``rst_n`` (``rtl/top/sdm_status.v``), fails the
mended copy and passes the locked one:

::

    overflow-reset  present  8.0    FAIL  BENCH FAIL [84202 ns, cycle 10525] after the shortest rst_n, the overflow
                                          bit set before it: status word 0000001800010000, expected 0000001800000000
    overflow-reset  locked   8.51   PASS

Sign-off's function checks
--------------------------

Sign-off's bench, coverage, mutant and gate-level checks were run with
``--only``, each level with its own ``--out``, on run S10's build, in a clone
of commit f9075a4 whose ``tb/sdm_top_tb.sv`` was replaced by the mended copy
of commit c63b5b1 and whose ``signoff/pending`` was emptied. Every bench run
passes on the RTL and on both netlists at 8.0 ns (gatesim 24 of 24 items at
each level). The same runs with the copies of commits 37b6791 and c485b9c
gave the same results.

======== ============ =============== ===================== ============================
level    coverage     mutants, all    control mutants       M01 (064484e's copy)
======== ============ =============== ===================== ============================
sdm_tile pass         93.3 % (28/30)  100 % (20/20)         93.3 %, 100 %
sdm_top  pass         96.7 % (29/30)  90 % (18/20)          96.7 %, 90 %
======== ============ =============== ===================== ============================

The survivors are those of M01, at both levels, with the same reasons, and
the top's line and branch cover are 99.9 % and 99.5 %.

An independent read of commit e5f3afc's diff against the rules of run record
M01 found no rule broken. It found the comment of ``still_snapshot`` to read
as if the comparison were conditional (reworded in 37b6791), the short runs
over seeds 1 to 150 (fixed in 37b6791), and the two weaknesses listed below.
A second independent read, of commits 37b6791 and c485b9c, found no rule
broken and every check kept. It found that the word wait's bound of 40,000
cycles could pass the run's watchdog, that the moved clear had been the only
clear with a backlog, and that the new check's label read ambiguously; commit
c63b5b1 deals with all three.

Left open
---------

- Seed 36 at 7.80 ns of the locked copy, with ``ring_clk`` at 7.3 ns (the
  random test's even seeds), stops on "ring: node 2 register 1 never reported
  done", and the table read that follows returns another word. Both clocks
  are then outside both grades (``ring_clk`` is specified at 40 ns). The
  cause was not looked into, and the mended copy does not draw that case.
- The status words that ``still_snapshot`` guards are the credit count and
  what follows from the words. An extra credit, a stray estimate or an
  overflow that arrives during a snapshot is not watched; no caller is
  exposed to one today.
- A design fault that sends a word during a snapshot now also prints this
  bench error, after the design checks that catch it.
