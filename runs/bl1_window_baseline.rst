BL1: Release 1.3 measured over the sustained window
===================================================

The specification takes the activity for power from the sustained workload,
so sign-off now measures power between the bench's ``workload_start_ns`` and
``workload_end_ns`` (2,000 cycles at one symbol per cycle, 39,193 to 56,213 ns
of the workload run). Until Release 1.3 it averaged over the whole run of
9,058 cycles, about half of which is reset and table loading. We laid out
Release 1.3 again from commit dd8d9da (its RTL, flow and settings with the
new limits) at eight threads, which gave the layout of run S05 exactly
(same cell area, wire length and slacks), and ran the whole sign-off of each
level on it, one after the other, with ``-j 4``.

Sign-off of this run::

    SIGNOFF FAIL sdm_tile (not signed off): 27 passed; failed: goals, record
    SIGNOFF FAIL sdm_top (not signed off): 28 passed; failed: levels, record; open: goals

Every limit check passed at both levels. The goals and the record failed
because both still held Release 1.3's whole-run power (11.448 and 108.88 mW),
and the top's levels check failed because the tile was not signed off.

=============================== ============== ==============
figure                          whole run      window
=============================== ============== ==============
sdm_tile power                  11.448 mW      23.157 mW
sdm_top power                   108.88 mW      260.91 mW
sdm_top static IR drop          0.18 %         0.368 %
sdm_tile static IR drop         0.023 %        0.047 %
current density, worst share    --             top 0.276, tile 0.059
=============================== ============== ==============

The current density figures are ``make check-current`` on this run's
sign-off folders (worst share of the technology LEF's limit, on Metal1 in
both levels). The top's power by group (``make area-power-top``):

=============================== ==========
group                           mW
=============================== ==========
SRAM 1P 512x64 (nine)           72.995
SRAM 2P 512x32 (four)           23.491
tiles (4 x 23.157)              92.627
clock tree buffers              13.964
clock gates                     0.336
top logic and registers         40.492
repair and port buffers         11.551
hold buffers                    0.210
other                           5.243
total                           260.908
=============================== ==========

These figures are the baseline of Release 1.4's goals: the tile may not draw
more than 23.157 mW, and the top must come 2 % below 260.91 mW, at most
255.69 mW.
