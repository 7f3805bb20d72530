S14: Release 2.2, antenna diodes at the blocks' edges
=====================================================

S14 is ``make signoff SIGNOFF_RECORD=--record`` on a new clone of commit
cb4ffc5 with an empty build folder; before the levels' sign-off read it, the
clone was brought forward to commit 5e2a04b, which adds only the top's
pending row for the cell-area goal. It ran once, in 42 minutes. The flow is
that of trial D7 (run record A02), and the top came out as D7 did: cell area
808,771 um2, setup +0.247 ns, hold +0.057 ns.

Verdicts
--------

::

    SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    OPEN  goals        3 of 4 items passed
            fail cell_area_um2: 8.0877e+05 (at most 7.9848e+05) [open: 1.3 % over the own goal ...]
    SIGNOFF OPEN sdm_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

All 31 own checks passed, ``antenna-strict`` and ``antenna-strict-bad`` among
them. ``make signoff`` exits 1, since the top is not SIGNOFF PASS.

Figures
-------

======================================= ================ ================
figure                                  S12 (2.1)        S14 (2.2)
======================================= ================ ================
top setup, slow, worst                  +0.241           +0.247
top hold, fast, worst                   +0.048           +0.057
flat timing, slow setup / hold          +0.241 / +0.153  +0.265 / +0.164
flat timing, fast setup / hold          +2.813 / +0.048  +3.053 / +0.057
top power with tiles (mW)               266.76           266.80
top cell area (um2)                     793,085          808,771
routed wire (um)                        5,866,080        5,860,405
clk at the top's registers, slow        2.89 / 3.12 /    2.81 / 3.07 /
(min / mean / max, ns)                  3.59             3.52
global route, tightest window           148 %            140 %
worst optimistic flow figure (setup)    +93 ps           +127 ps
static IR drop, top                     0.383 %          0.383 %
======================================= ================ ================

The top's hold ends at the sector table's address registers into
``u_sectab6``'s ``A_ADDR[1]`` (+0.057 ns, fast corner). The worst setup path
runs from ``u_tile0/min_metric[240]`` to ``u_merge_west.out_min[253]``.

Antennas
--------

The layout holds 7,523 diodes (40,950 um2): 1,716 at the blocks'
non-constant inputs, 4,446 at the gates that the blocks drive, 94 at the
gates of input ports, 1,172 at listed gates, and 95 of the router's own
repair. A diode stands 7.5 um from its pin on average and 75 um at most; one
stands beyond 50 um. Sign-off's antenna check passes. ``make
antenna-strict`` found no gate at 200; 403 gate shapes from 150 to 200 are
listed as near, and 548 reach 200 by the bound, up to 1,218 at a write copy
of the shared sector macro.

Mutants
-------

Sign-off's mutant check scores the tile at 93.3 % (control 100 %) and the top
at 96.7 % (control 85 %), with the survivors of run S12: 22 (the status
unit's request guard, caught by ``make status-unit``), 91 (node 0's collect
hold, caught by ``make ring-collect``), 97 and 107 (listed since run record
F01).

Release runs
------------

In the same checkout ``make handoff`` built the views (31 files; the
manifest says "+modified", since the run rewrote the bus record, the
pictures and ``runs/signoff.csv`` in its clone). ``signoff run --release``
then ran on each level:

::

    SIGNOFF PASS sdm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL sdm_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The release bars take no pending row, so the top's open area goal fails
there; its record check passed with the rest.
