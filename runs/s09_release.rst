S09: Release 2.0, the 125 MHz grade, from a clean checkout
==========================================================

Release 2.0 runs ``clk`` at 8.0 ns (125 MHz) in the same outline, with the
same pins, memories, ports, ring clock, shift mode and latency as the
117.5 MHz grade of Releases 1.0 to 1.4. Run record B20 timed Release 1.4's
layouts at 8.0 ns and put most of what they missed in the clock tree. This
release changes:

- the tile's three radial weight stages, each on a clock gate of its own
  that opens only on a valid cycle whose new weight differs from the held one
  (commit c617326, from run record W01);
- the top's ``clk`` tree: no distance between buffers, the double-spaced rule
  on the root level only, and no new tree buffer in the last 100 um of a
  tile's channel toward the middle;
- the core strap nearest each end's inner edge, which keeps no via stacks
  onto the rails;
- the post-route repair's hold margin, 0.05 ns instead of 0.03.

No pipeline stage was added or moved. The RTL of the top is Release 1.4's.

S09 is ``make signoff SIGNOFF_RECORD=--record`` on a new clone of commit
1a89b62 with an empty build folder, run once, from the tile's synthesis to
the last own check.

Verdicts
--------

========= ============================================================ ==============================
level     sign-off (run S09)                                           open items
========= ============================================================ ==============================
sdm_tile  SIGNOFF OPEN, 25 checks passed                               bench, mutants, gatesim
sdm_top   SIGNOFF OPEN, 26 checks passed                               bench, mutants, gatesim, levels
========= ============================================================ ==============================

Every limit of the specification and every own goal is met at both levels,
and every check of layout, timing and decks passes. What is open at both
levels is the locked testbench's ``test=reset_clk`` run, which stops on its
own precondition at 8.0 ns (run record B20), and the two checks that need every
bench run to pass: ``mutants`` cannot draw a mutant, and ``gatesim`` fails
the same run on the netlists (22 of 24 runs pass). The top's ``levels``
check is open because the tile's run is. ``signoff/pending`` lists each of
them with this cause.

Of the 26 own checks, 24 passed in the run. ``flat-timing`` failed at the
slow corner with -0.075 ns on a path from ``scan_en`` into a tile's clock
gate: the check read the functional constraints as the layout flow reads
them, with ``scan_en`` a timed input at 8.0 ns, where sign-off's functional
mode holds it at 0 and its shift mode times it at 20 ns. The check was
changed to read them as sign-off does (commit 06d8a7d) and, run again
on the same build, reads +0.057 / +0.102 ns at the slow corner and +2.816 /
+0.034 ns at the fast one, sign-off's own figures; its bad cases still fail.
``correlation-top`` fails: at ``u_merge_east.out_min[371]`` the flow's
post-route reading was 31 ps more optimistic than sign-off's, 1 ps beyond the
30 ps that the repair keeps in hand. Sign-off reads +0.118 ns there. The
layout was not changed for it, and it stays a listed miss.

Cause of Release 1.4's later tree
---------------------------------

Release 1.4's tree (S08) reached the top's registers at 4.02 ns on average at
the slow corner, against 3.71 ns in its earlier layout S07. S07 and S08 were
both rebuilt on this machine at four threads (each matches its record) and
varied one change at a time:

=========================================================== =============== ===============
build                                                       registers, mean tile clk pins
=========================================================== =============== ===============
S07                                                         3.711 ns        1.83 to 1.93 ns
S08                                                         4.023 ns        2.22 to 2.30 ns
S07 with S08's spare clusters (commit af96f67)               3.964 ns        2.06 to 2.25 ns
S08 with S07's single spare gates                           3.488 ns        1.65 to 1.88 ns
S08 with S07's global route (reserve 0.25 / 0.15)            4.037 ns        2.22 to 2.36 ns
=========================================================== =============== ===============

The spare clusters are the cause. With them placed, the tree builder gives
``clk`` a weaker trunk: its root is a four-times buffer instead of an
eight-times one, the first split drives three loads over 1,460 um instead of
two over 1,115 um, and the trunk's slews rise from 0.09 to 0.15 ns to 0.12 to
0.17 ns. The arrival at the trunk's third level moves from 0.935 to 1.195 ns,
and every sink follows. The route is not longer (the ``clk`` nets total
233,663 um against 257,320 um), the tiles' timing views are the same, and
the repair after the tree changes no clock buffer. Removing the 112 always-0
registers alone made the tree earlier, and the global route's reserve moved
it by 0.014 ns. Cutting the clusters' tie nets and keeping the cells left the
tree late, so the cells themselves matter. The builder gives no reason for
its choice, and which of its rules shrinks the trunk was not found. Release
2.0 keeps the clusters; its tree is built without the distance between
buffers, which took far more insertion out than the clusters added.

The tree of Release 2.0
-----------------------

The clock report of the own checks (late arrival, sign-off's parasitics):

================================ ==================== ==================== ===================
sinks                            S08, slow / fast     S09, slow            S09, fast
================================ ==================== ==================== ===================
top registers, min / mean / max  3.64 / 4.02 / 4.37,  2.90 / 3.12 / 3.60   1.24 / 1.33 / 1.51
                                 1.42 / 1.58 / 1.71
tile clock pins                  2.22 to 2.30,        1.28 to 1.37         0.55 to 0.58
                                 0.85 to 0.90
SRAM clock pins                  2.68 to 3.37,        2.03 to 2.62         0.87 to 1.17
                                 1.04 to 1.34
top registers, ``ring_clk``      --                   1.58 to 1.71         0.63 to 0.71
================================ ==================== ==================== ===================

The skew among the top's registers is 0.70 ns at the slow corner (late
arrival) and 0.27 ns at the fast one. Sign-off's own mean arrival is 2.97 ns
(3.83 in S08) and its port skew 0.456 ns. The tree has 1,281 buffers on
``clk`` in 6 to 18 levels (1,233 in 8 to 21 in S08). On the worst setup path
(``u_merge_final.out_min[208]`` into ``u_llr_format.low_upper_1[6][16]``) the
launch clock arrives at 3.256 ns and the capture clock at 2.813 ns after the
derates, and the branches meet 1.26 ns below the root (0.126 ns of
pessimism removed), so the variation charged below that point is about
0.18 ns. On Release 1.4's worst path at 8.0 ns it was about 0.35 ns, with
the branches meeting 0.49 ns below the root (run record B20).
Trial layouts
-------------

Every trial was a whole top layout at eight threads from the tile of the
Release 2.0 RTL, judged at the clock tree, at the global route and, for the
three that went on, by sign-off's placement, slack, electrical and clocks
checks. Overflow is the router's final count in tracks with the reserve that
the row names; the window and the share are the router's own (its tightest
area against what detailed routing can fill, and the share of the die above
100 %).

===== ========================================================== ========= ====== ===== =====================
trial change against the row before it, or as named              overflow  window share sign-off setup / hold
===== ========================================================== ========= ====== ===== =====================
K1    Release 1.4's flow at 8.0 ns                               --        --     --    flow -0.058 at the tree
K2    no distance between clock buffers                          6         154 %  3.9 % +0.176 / +0.011
K3    K2, double-spaced rule on the root level only, 0.05 ns     1         173 %  3.1 % +0.137 / +0.049
      of hold margin after routing
K4    K3, the floorplan's reserve on Metal3 and Metal5 (0.25,    4         175 %  3.0 % --
      0.15) in the global route too
K5    K4, the ring's table buses on TopMetal1 and TopMetal2      10        168 %  3.9 % --
K6    K4, no via stacks under the straps at the channel mouths   6         174 %  3.0 % --
K7    K6, the floorplan's reserve lowered to 0.2 and 0.1 for     2         139 %  3.2 % --
      placement and route alike
K8    K6 with K3's reserve in the route                          1         173 %  3.2 % --
K10   K8, the north tiles' minima on TopMetal1 and TopMetal2     2         156 %  4.0 % --
K11   K6, the north tiles' minima on TopMetal1 and TopMetal2     5         158 %  3.8 % --
K12   K8, no double-spaced rule on the tree                      1         173 %  3.1 % --
K13   K6, no double-spaced rule on the tree                      6         200 %  2.9 % --
K14   K8, no new tree buffer in the last 100 um of each tile's   0         148 %  3.7 % +0.057 / +0.034 (S09)
      channel toward the middle
K15   K14 with the floorplan's reserve in the route              3         196 %  3.4 % --
===== ========================================================== ========= ====== ===== =====================

K2 took most of what B20 missed: with no distance between buffers the tree
reached the top's registers at 2.84 ns (sign-off's mean) and sign-off's slack
passed at 8.0 ns, but its hold kept only +0.011 ns where the flow read
+0.032 ns, so K3 keeps 0.05 ns of hold margin after routing. The double-spaced
rule on half the tree's levels held 561 clock nets; on the root level alone
it took the overflow from 6 to 1 track. The one track left in K3 lay beside
the via stacks of the core strap that runs down the west south channel 19 um
from its mouth; without those stacks (K6, K8) the overflow moved to the gcell
at the macro corner of the same mouth, where the gap between the end and the
buffers carries about as many upright wires as it has tracks. The new tree
had put 7 buffers in the last 100 um of that channel, against 3 in Release
1.4. Keeping the tree's buffers out of that stretch of each tile's channel
(K14) ended the route with no overflow. Moving the ring's table buses or the
north tiles' minima onto TopMetal1 and TopMetal2 (K5, K10, K11) made it
worse, since their via stacks land at the same mouths, and more rounds of
the router, or a cut of capacity in the corner gcell, changed nothing on K8.
K14 is S09's flow; S09 reproduced its global route exactly.

Routing
-------

The floorplan keeps 0.3 of the Metal2 tracks, 0.25 of Metal3, 0.15 of Metal4
and Metal5 and none of the TopMetals for placement. Metal2 and Metal3 carry
the cells' pin access, so they keep the most, and the two upper layers have
few tracks, all of them wanted by the long buses. The global route keeps 0.2
of Metal3 and 0.1 of Metal5, as Release 1.4 did (run record A01), and the rest
as the floorplan; with the floorplan's 0.25 and 0.15 the route of K14's
placement and tree ends with 3 tracks of overflow (K15), so that change of
Release 1.4 stays.

=========================================== ============ ============
global route                                S08          S09
=========================================== ============ ============
overflow                                    0            0
tightest window (router's own)              133 %        148 %
share of the die above 100 %                3.7 %        3.7 %
gcells at 100 % of their tracks (guides)    --           8.1 %
=========================================== ============ ============

``doc/images/sdm_top_congestion.png`` is now drawn by ``make
congestion-top`` from the route guides of S09's global route: each gcell's
share of its tracks, less the reserve, in the fuller of its two directions.
The supply straps are not counted, so the picture runs lower than the router
in the channels; over the tiles and macros, where only TopMetal1 and
TopMetal2 are free, a single wire fills a gcell. Detailed routing finished
with no violation, and sign-off's drc check reads 0.

Before and after
----------------

S08 is Release 1.4 at 8.51 ns, B20 is S08's layouts timed at 8.0 ns, and S09
is Release 2.0. Slack is sign-off's, worst by class from ``make
slack-classes`` (B20 lists only the classes with failing ends); power is
sign-off's over the workload run's sustained window at the typical corner,
split by ``make area-power-top``; the clock figures are the own clock
report's late arrival at the top's registers.

=================================== ================ ================ ================
figure                              S08 (8.51 ns)    B20 (8.0 ns)     S09 (8.0 ns)
=================================== ================ ================ ================
top setup, slow, worst              +0.080           -0.430 (200)     +0.057
  inside the top                    --               -0.430           +0.057
  tile to top                       --               -0.121           +0.117
  top to tile                       --               met              +0.356
  ports                             --               met              +1.147
top hold, fast, worst               +0.029           +0.027           +0.034
  inside the top                    --               +0.029           +0.034
  ports                             --               +0.067           +0.075
  tile to top                       --               +0.082           +0.087
  top to tile                       --               met              +0.367
tile setup / hold                   +0.208 / +0.058  -0.302 / +0.058  +0.240 / +0.080
flat timing, slow setup / hold      +0.080 / +0.027  --               +0.057 / +0.102
flat timing, fast setup / hold      +3.456 / +0.029  --               +2.816 / +0.034
top power in the window             251.76 mW        257.85 mW        258.62 mW
  SRAM 1P 512x64 (nine)             73.009           77.628           77.622
  SRAM 2P 512x32 (four)             23.495           24.915           24.909
  tiles                             92.627           92.627 (S08's)   92.224
  clock tree buffers                11.642           12.371           14.304
  clock gates                       0.347            0.369            0.381
  top logic and registers           40.536           40.422           40.597
  repair and port buffers           8.895            8.408            7.533
  hold buffers                      0.139            0.136            0.103
  other                             1.068            0.973            0.942
energy a symbol (top, window)       2.142 nJ         2.063 nJ         2.069 nJ
tile power / energy a symbol        23.157 mW /      23.003 mW /      23.056 mW /
                                    0.197 nJ         0.184 nJ         0.184 nJ
top cell area                       782,827 um2      782,827 um2      790,133 um2
  synthesis cells                   32,743 /         as S08           33,790 /
                                    306,245                           315,330
  scan flops                        5,240 / 333,140  as S08           5,240 / 333,118
  clock tree buffers                1,307 / 20,477   as S08           1,281 / 23,076
  hold buffers, before routing      361 / 4,502      as S08           242 / 2,366
  repair cells, before routing      9,435 / 75,064   as S08           8,668 / 67,897
  post-route repair                 254 / 2,272      as S08           492 / 4,801
  antenna diodes beside the tiles   4,230 / 23,025   as S08           4,590 / 24,984
tile cell area                      286,866 um2      286,866 um2      291,730 um2
global-route overflow               0                0                0
tightest window / die above 100 %   133 % / 3.7 %    as S08           148 % / 3.7 %
top registers' clock, slow          3.64 / 4.02 /    as S08           2.90 / 3.12 /
(min / mean / max)                  4.37 ns                           3.60 ns
top registers' clock, fast          1.42 / 1.58 /    as S08           1.24 / 1.33 /
                                    1.71 ns                           1.51 ns
tiles' clock pins, slow             2.22 to 2.30 ns  as S08           1.28 to 1.37 ns
sign-off's clock skew / port skew   0.700 / 0.368 ns as S08           0.668 / 0.456 ns
latency                             22 cycles        22 cycles        22 cycles
static IR drop, top / tile          0.367 / 0.047 %  --               0.366 / 0.051 %
current density, worst share        top 0.345,       --               top 0.445,
                                    tile 0.059                        tile 0.084
wire length, top / tile             5,666,823 /      as S08           5,857,212 /
                                    890,276 um                        909,894 um
=================================== ================ ================ ================

The tile's three radial weight banks take no clock edge in the window and
draw 0.007 mW together, against 0.254 mW in run record W01 (``make
register-activity`` on the tile of S09, read from the tile's release run,
which repeats the power check of S09). The power at 8.0 ns rises by 6.86 mW
against S08, less than the 6.4 % of the
faster clock, so the energy a symbol falls by 3.4 %. The SRAMs draw 6.0 mW
more for the same accesses in less time; the clock tree draws 2.7 mW more
than S08's, 1.9 mW more than S08's tree at 8.0 ns, for larger buffers on a
shallower trunk. The post-route repair cells doubled (492 against 254), most
of them load and slew buffers (319) and setup buffers (106). The worst
current density share rose to 0.445 on a VSS Metal1 rail of the middle band,
within its limit. The rails under the two thinned straps are fed from
their net's straps 120 um on either side.

Goals
-----

=================== ============================================== ============= ======
goal                bound                                          S09           result
=================== ============================================== ============= ======
top power_mw        at most 267.80 mW (S08's 251.76 x 8.51 / 8.0)  258.62 mW     met
top cell_area_um2   at most 798,480 um2 (S08 + 2 %)                790,133 um2   met
tile power_mw       at most 24.63 mW (S08's 23.157 x 8.51 / 8.0)   23.056 mW     met
tile cell_area_um2  at most 292,600 um2 (S08 + 2 %)                291,730 um2   met
global route        no overflow (floorplan check)                  0 tracks      met
latency             at most 27 cycles (latency probe)              22 cycles     met
throughput          1.0 symbols per cycle (bench)                  1.000         met
=================== ============================================== ============= ======

Function and equivalence
------------------------

Sign-off's bench check passes 15 of its 16 items at the top and 14 of 15 at
the tile at 8.0 ns; ``reset_clk`` is the miss above. Coverage passes at both
levels (top 99.6 % of lines and 99.0 % of branches, tile 99.1 % and
99.0 %). No mutant was drawn at either level, for the reason
above, so this release has no mutant score; Release 1.4's, at 8.51 ns on the
same top RTL and the tile RTL before the weight gates, is in run record S08.
The reviewer's co-simulation of the old and the new tile (design review,
section Review of the 125 MHz grade) stands in for the tile change: it
killed the one mutant it planted (``==`` for ``!=``). Gate-level simulation
passes every other run on both netlists from all four starts. The own
equivalence runs prove both routed netlists equal to the RTL with every point
decided (``make equiv-tile-final``, ``make equiv-top``), and their fault
copies fail. Sign-off's rtl check leaves 160 of 5,797 points of the tile and
589 of 20,432 of the top to random simulation, as before.

Release 1.4 built again
-----------------------

Release 1.4 was built again from its commit 2087c41 on this machine (``make
final-tile views-tile final-top`` at four threads, then sign-off's placement
and slack checks with that commit's limits at 8.51 ns). It gave its recorded
figures: tile +0.208 / +0.058 ns and 286,866 um2, top +0.080 / +0.027 ns and
782,830 um2. The abstracts of Release 2.0 equal Release 1.4's in outline,
pins, pin order, directions, uses, layers and shapes, supply pins included,
at both levels (``scripts/compare_lef.py`` on the hand-off views of S08 and
S09).

Not checked
-----------

- No mutant was run at either level (sign-off draws none while a bench run
  fails), and the locked testbench's last reset of ``test=reset_clk``, with
  credits returning, is not exercised at 8.0 ns.
- Which rule of the tree builder shrinks the trunk when the spare clusters
  are placed was not found, and Release 2.0's tree was not built without the
  clusters.
- The ``ring_clk`` tree's later arrival (1.58 against 1.32 ns) was not looked
  into.
- The trials K1 to K15 were each built once, at eight threads; K4 to K13 and
  K15 went no further than the global route.

Release runs
------------

In the same checkout, after S09, ``make handoff`` built the views of both
levels (exit 0), and ``signoff run --release`` ran for the tile and then the
top, one after the other. Both end with SIGNOFF FAIL, because a release run
allows nothing open: the tile on bench, mutants and gatesim with 26 checks
passed, the top on bench, mutants, gatesim and levels with 27 passed. The
record check passed at both levels, so the release runs repeat S09's figures
within 2 %.
