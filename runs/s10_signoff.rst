S10: the 125 MHz grade with the correlated repair, from a clean checkout
=========================================================================

S10 is ``make signoff SIGNOFF_RECORD=--record`` on a new clone of commit
6c3d0e5 with an empty build folder, run once, from the tile's synthesis to
the last own check (61 min). It is the first whole sign-off of the layout
that the flow builds since commit fbbe7a1: Release 2.0's RTL, floorplan and
clock tree, with the post-route repair of run record C02 (0.10 ns of setup
and 0.07 ns of hold margin, ``scan_en`` held at 0 in the setup rounds). The
run rebuilt trial T5 of C02 exactly, with the same slack, power and area.
Sign-off runs the locked testbench (``tb/sdm_top_tb.sv``, Release 2.0's
copy), and the mended one in ``tb/renewal`` waits for the lock's renewal.

S10 is not a release. Release 2.0 (run S09) stays the hand-off of the
125 MHz grade, and ``make handoff`` and the release runs were not run on S10.

Verdicts
--------

========= ============================================================ ==============================
level     sign-off (run S10)                                           open items
========= ============================================================ ==============================
sdm_tile  SIGNOFF OPEN, 25 checks passed                               bench, mutants, gatesim
sdm_top   SIGNOFF OPEN, 26 checks passed                               bench, mutants, gatesim, levels
========= ============================================================ ==============================

The open items are those of S09: the locked testbench's ``test=reset_clk``
stops on its own precondition at 8.0 ns (run record B20), so ``mutants``
draws no mutant and ``gatesim`` fails the same run on both netlists (22 of 24
runs pass at each level). The top's ``levels`` check is open because the
tile's run is. ``signoff/pending`` lists each of them. The lock check passes
at both levels. All 26 own checks pass, ``correlation-top`` among them:

::

    correlation PASS: no figure read more optimistic than the repair's margins cover; most optimistic
      slow setup +92 ps, fast setup +47 ps, fast hold +56 ps, slow hold +145 ps

Before and after
----------------

The tile is rebuilt exactly as in S09. At the top only the post-route repair
differs.

=================================== ================ ================
figure                              S09 (8.0 ns)     S10 (8.0 ns)
=================================== ================ ================
top setup, slow, worst              +0.057           +0.253
top hold, fast, worst               +0.034           +0.048
flat timing, slow setup / hold      +0.057 / +0.102  +0.253 / +0.153
flat timing, fast setup / hold      +2.816 / +0.034  +2.814 / +0.048
correlation-top                     fail (31 ps)     pass
top power in the window             258.62 mW        258.67 mW
  clock power (sign-off's split)    --               14.62 mW
energy a symbol (top, window)       2.069 nJ         2.069 nJ
top cell area                       790,133 um2      792,434 um2
top wire length                     5,857,212 um     5,860,925 um
global-route overflow               0                0
top registers' clock, slow          2.90 / 3.12 /    2.89 / 3.12 /
(min / mean / max)                  3.60 ns          3.58 ns
top registers' clock, fast          1.24 / 1.33 /    1.24 / 1.33 /
                                    1.51 ns          1.50 ns
``ring_clk`` registers, slow        1.58 to 1.71 ns  1.58 to 1.71 ns
sign-off's clock skew / port skew   0.668 / 0.456 ns 0.653 / 0.440 ns
static IR drop, top / tile          0.366 / 0.051 %  0.366 / 0.051 %
current density, worst share        top 0.445        top 0.446
tile setup / hold                   +0.240 / +0.080  +0.240 / +0.080
tile power / cell area              23.056 mW /      23.056 mW /
                                    291,730 um2      291,730 um2
latency                             22 cycles        22 cycles
=================================== ================ ================

The repair now spends 2,301 um2 more than S09's to keep its larger setup
margin, and the setup slack that sign-off reads rises by 0.196 ns. Every goal
of the 125 MHz grade still holds (top at most 267.80 mW and 798,480 um2, tile
at most 24.63 mW and 292,600 um2, no overflow, latency at most 27 cycles).
The clock insertion delays stay within 0.02 ns of the integration notes'
table for Release 2.0.

The bus record and both pictures of the README are redrawn from this layout,
and ``runs/signoff.csv`` holds its figures.

Not run
-------

- ``make handoff`` and ``signoff run --release``. S10 is no release, and both
  levels are open on the locked testbench.
- The power split by group (``make area-power-top``) and the slack classes
  were not made for S10.
- Sign-off's function checks with the mended testbench on S10's netlists are
  in run record M02.
