C02: the flow's timing of tile-to-top paths, and the ring clock's tree
======================================================================

On run S09's layout the own check ``correlation-top`` read
``u_merge_east.out_min[371]`` 31 ps more optimistic than sign-off, against the
30 ps that the post-route repair kept in hand. We took that path stage by
stage through both tools at the slow corner. The router's timer on sign-off's
SPEF reads +0.1181 ns against sign-off's +0.1175, and both apply the same 5 %
derates to cells, nets, clocks and the tile's model arc, so the difference is
in the extraction.

================================================ ========== ========== =========================
stage                                            flow       sign-off   effect on slack
================================================ ========== ========== =========================
common clock to ``clkbuf_3_1_0``, net of CRPR    --         --         about 0
launch branch to ``u_tile3/clk``                 1.340 ns   1.310 ns   8 ps pessimistic
tile arc to ``min_metric[371]`` (0.236 / 0.241   3.058 ns   3.080 ns   21 ps optimistic
pF load)
tile output net (C, R, wire delay)               --         --         4 ps optimistic
top data cells and nets                          --         --         24 ps pessimistic
capture branch through the clock gate to CLK     2.091 ns   2.053 ns   38 ps optimistic
slack                                            +0.1485    +0.1175    31 ps optimistic
================================================ ========== ========== =========================

The router's extraction reads TopMetal1 about 15 % and TopMetal2 about 5 %
heavier than sign-off's, with the same rules and cut resistances, so the top's
clock trunks read 7 to 12 % heavier. On a path inside the top that falls on
launch and capture alike. On a tile-to-top path the launch clock lies mostly
inside the tile's timing model, so only the capture reads late and the path
reads optimistic. The tile's output arcs are steep (4.4 ns a pF), so the
router's 1 to 3 % lighter reading of their long nets adds to it. No option of
the extraction changed this, and scaling the rules by layer moved the
optimism to the sector table's paths. The router's older extraction engine
halves the residual (trials T6 and T7) but leaves about 50 ps.

The check compared only the 50 worst ends. It now compares every endpoint at
both corners. On S09's layout the flow read setup from -382 to +96 ps against
sign-off at the slow corner and fast-corner hold from -126 to +52 ps, the
optimistic ends all on paths into or out of a tile. The repair's margins are
set from those residuals: 0.10 ns of setup and 0.07 ns of hold.

A wider margin alone cost slack (trial T1, +0.010 ns). The repair's setup
rounds had timed ``scan_en`` at the functional period, and its tree into the
tiles' clock gates reads about -0.14 ns there, so the router counted its
margin as missed and ended the rounds early. The rounds now hold ``scan_en``
at 0, as sign-off's functional mode does, and free it for the hold round.

Trials repeat the top from the post-route repair on S09's routed database
(the tile unchanged), judged by sign-off's placement, slack, electrical,
clocks and power checks (all pass in each) and the own correlation and flat
timing checks.

===== ======================= ========= ========= ========= ======== ========== ================ ===========
run   repair                  setup     hold      slow hold  power    cell area  worst optimistic correlation
                              slow (ns) fast (ns) (ns)       (mW)     (um2)      setup / hold     
===== ======================= ========= ========= ========= ======== ========== ================ ===========
S09   0.03 / 0.05             +0.057    +0.034    +0.102    258.62   790,133    +96 / +52 ps     fail
T1    0.10 / 0.06             +0.010    +0.045    +0.127    258.58   790,748    +97 / +55 ps     pass
T3    0.03 / 0.05, scan_en 0  +0.228    +0.032    +0.122    258.67   791,623    +96 / +59 ps     fail
T4    0.11 / 0.07, scan_en 0  +0.313    +0.051    +0.154    258.79   794,669    +95 / +57 ps     pass
T5    0.10 / 0.07, scan_en 0  +0.253    +0.048    +0.153    258.67   792,434    +92 / +56 ps     pass
T7    older engine, 0.06 /    +0.241    +0.040    +0.114    258.63   791,640    +50 / +30 ps     pass
      0.05, scan_en 0
===== ======================= ========= ========= ========= ======== ========== ================ ===========

T5 is what main's flow builds (commits 0f60723 and fbbe7a1). It keeps every
goal (258.67 of 267.80 mW, 792,434 of 798,480 um2), the global route and
detailed route unchanged (no overflow, no violation), the latency and the
clock latency (2.967 against 2.969 ns). Flat timing on T5: slow +0.253 /
+0.153 ns, fast +2.814 / +0.048 ns. A rebuild of T5 gave the same DEF. T7
would need the engine set in the check too; its margin would sit closer to
its residual. The margin of 0.10 ns covers the worst measured setup residual
by only 3 to 8 ps, so a later layout can trip the check.

Not run on T5: sign-off's routing, deck, antenna, drop and equivalence checks,
and the full own checks. They run with the clean sign-off of the next release.

The ring clock's tree
---------------------

Run S09 reported that ``ring_clk`` reaches its registers at 1.58 ns (sign-off's
mean at the slow corner) against 1.32 ns in Release 1.4. The tree builder was
run again, alone, on each release's placed database:

==================== ===================== ===================
placement            tree settings         mean arrival (est.)
==================== ===================== ===================
Release 1.4          Release 1.4's         1.269 ns
Release 2.0          Release 1.4's         1.341 ns
Release 2.0          2.0's, no blockages   1.345 ns
Release 2.0          2.0's (as built)      1.439 ns
Release 1.4          2.0's                 0.982 ns
==================== ===================== ===================

Three causes add up. Global placement moved ``u_ring_control`` from the west
edge to x 1,400 to 1,700 um, leaving only the two head registers of scan
chain 16 at the west edge, 1,300 um from the rest (+0.07 ns). The new
blockages at the channel mouths keep the buffers from the best spots for the
registers either side of them, so the builder drives a 1,574 um net from a
buffer in the channel and shrinks the root and first level to buf_4 (+0.09
ns). Only the root nets now get the double-spaced rule, so the routed trunk
carries about 16 % more capacitance a micron (the rest, inferred from the
larger growth from estimate to sign-off, 0.22 against 0.11 ns). Why placement
moved the ring's control node was not found.

It costs no timing. Inside the ring setup keeps +14.97 ns and hold +0.100 ns;
the crossings are bounded without clock latency (ring to ``clk`` +3.17 ns,
``clk`` to ring +6.74 ns); the ring ports' budgets follow the tree. Rebuilding
the ring's tree alone with a buf_16 root, before the blockages are removed,
gave 1.203 ns at placement without touching the ``clk`` tree, but it was not
carried to a routed layout, so it is not adopted.
