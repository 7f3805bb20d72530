F01: function checks and surviving mutants
==========================================

Sign-off's function checks (lock, design, bench, coverage, mutants) ran at both
levels on the committed RTL and bench. All passed the bars; coverage was 99.9%
of lines and 99.7% of branches. The bench's first version left these survivors::

    tile  u_reset_sync.stage1 is never reset
    tile  u_bit_minima...g_pair[0].g_full.high_match stuck at 1
    tile  g_scorer[0].u_scorer.{product,difference,out}_valid, u_bit_minima.out_valid never reset
    top   u_ring_control.u_handshake.ring_done stuck at 1
    top   u_ring_weight.u_handshake.request inverted in ring_done
    top   '~status_clear' stuck at 1 in u_status.u_snapshot_gate.enable
    top   u_merge_west.out_valid, u_ring_weight.out_valid, discard_recorded never reset

A pipeline valid bit that loses its reset is invisible while the clock runs
through a synchronized reset, since the bit reloads from a cleared upstream
stage. The bench now pulses rst_n and ring_rst_n between two edges with the
synchronizers bypassed (test_mode), in mid-traffic, and requires that nothing
in flight comes out. Random candidate labels reach the masked-minimum case that
the realistic tables never did. Collects while clk is held in reset require
done = 0, and a ring reset right after a commit start must not set it.

========== ================= =================
level      survivors before  survivors after
========== ================= =================
sdm_tile   6                 1
sdm_top    6                 2
========== ================= =================

Three survivors remain, none reachable at a port under a specified use:

* ``u_reset_sync.stage1`` (tile): the tile would leave reset one edge early,
  but its inputs stay idle until a symbol accepted at E4 reaches the tile.
* ``~status_clear`` in the snapshot gate: the status word is copied to the ring
  only when a snapshot completes, and every snapshot reloads it first.
* ``discard_recorded`` without reset: it is read only with ``discarding``,
  which is reset, and both are loaded on the same edge.

The weight-handshake mutant is caught only with the ring clock faster than
``clk`` (6.7 ns in test=reset_ring); at the specified 25 MHz the acknowledge
always falls before the ring side can sample it twice. The short test_mode
reset pulses go beyond the integration rule of four cycles, which the bench
also exercises exactly.
