S12: Release 2.1, the top laid out by ECO
=========================================

Release 2.1 carries the ring nodes' collect fix (run record N01) and runs
sign-off on the renewed locked testbench. This record covers the runs that
decided how its top is laid out (S11, W02, E02) and the release run itself
(S12).

S11: a fresh layout of the mended RTL
-------------------------------------

S11 is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit
b991e74, the mended RTL and the flow of run S10 unchanged. The tile came out
exactly as in S10 and gave SIGNOFF PASS. The top gave SIGNOFF FAIL on two
checks, with every other check and all 28 own checks passing:

::

    fail port_skew/shift/slow_1p08V_125C/clk: 0.91186 ns (at most 0.6),
         u_kappa.u_divide4.out_quotient[6]$_DFF_P_/CLK at 3.981, mean 3.069; 16 of 4942 port registers over
    fail cell_area_um2: 8.1794e+05 (at most 7.9848e+05)
    fail power_mw: 271.51 (at most 267.8)

The change of the RTL is 26 cells in two ring nodes, but synthesis maps the
flat top anew for any change, and the layout of that netlist differed
throughout. Global placement ended at 5.38 against 5.05 million um of
half-perimeter wire, the timing-driven placement's worst slack at -0.91
against -0.35 ns, and the routed wire at 6.40 against 5.86 million um. Before
the post-route repair the area was that of S10 (4,454,052 against 4,455,503
um2 of design area), and the repair then added 35,573 against 8,612 um2: its
second round bought the last 0.06 ns of setup margin with 2,215 buffers and
2,575 larger cells. The clock tree put the 16 registers of the kappa
divider's last stage 0.91 ns behind the mean, through three ``buf_1`` stages
ahead of that stage's clock gate, and in shift mode every register is on a
port path (``scan_en``), so the spread counts against the 0.6 ns of the
port-skew rule.

W02: S10's layout on the renewed testbench
------------------------------------------

Commit 873aca6 (S10's flow, the earlier ring nodes) was built again on this
machine: the top's routed wire length is 5,860,924 um against S10's
5,860,925, and its synthesized netlist equals the base netlist that the ECO
flow now synthesizes. Sign-off's power check with the renewed testbench (the
locked copy since commit 3acdb4d) reads the top's own power at 170.34 mW,
against 166.45 mW on the earlier testbench (S10: 258.67 mW with four tiles of
23.056 mW). The tile, whose layout is the same in S10, S11 and S12, reads
24.092 mW on the renewed testbench against 23.056 mW. The renewed testbench's
workload draws its stimulus from generators of their own (run record M01), so
the same layout reads about 2.3 % more in the top's own cells and 4.5 % more in
the tile.
S10's layout on that footing would read about 266.7 mW with its four tiles,
under the goal of 267.80 mW, and S11's fresh layout 271.51 mW.

E02: the ECO on S10's layout
----------------------------

E02 took the detailed-routed database of the W02 build, gave laypnr's
``update_layout`` the netlist of record with the base's scan wiring, and ran
the flow's post-route repair and fill. 55,876 of 55,915 cells kept their
places and 53,135 of 53,279 nets their wires. The first try failed
sign-off's electrical check, because the tool hung two new registers of node
2 on a ``ring_clk`` leaf that then drove 10 loads against the limit of 8; the
flow now moves such a register to the nearest leaf with room
(``flow/scripts/eco_clock_leaves.tcl``, 61 and 40 um away). The second try
passed sign-off's design, structure, equiv, crossings, electrical, slack,
power, constrained, clocks, sdc and rtl checks (setup +0.241 ns, hold +0.048
ns, the top's own power 170.39 mW), the routed netlist's own equivalence
proof against the RTL (37 s, every point decided, with the base synthesis'
stages as hints) and the scan shift through all 17 chains of the routed
netlist (chain 16 with 302 flops, four more than before).

S12: the release run
--------------------

S12 is ``make signoff SIGNOFF_RECORD=--record`` on a new clone of commit
eea8358 with an empty build folder, run once (35 min). The base synthesis
came out equal to run W02's netlist, and the ECO made the same change as in
E02 (8 cells out, 26 in, the two new registers of node 2 moved to leaves with
room).

========= ============================================================ ==========
level     sign-off (run S12)                                           open items
========= ============================================================ ==========
sdm_tile  SIGNOFF PASS, 28 checks passed                               none
sdm_top   SIGNOFF PASS, 30 checks passed                               none
========= ============================================================ ==========

``signoff/pending`` is empty. The lock check passes at both levels. All 29
own checks pass, among them ``ring-collect`` with its three bad inputs,
``scan-shift-top-final`` (17 chains of the routed top intact, chain 16 with
302 flops) and ``correlation-top``:

::

    correlation PASS: no figure read more optimistic than the repair's margins cover; most optimistic
      slow setup +93 ps, fast setup +47 ps, fast hold +57 ps, slow hold +144 ps

Sign-off's mutant check scores the tile at 93.3 % (control 100 %) and the top
at 96.7 % (control 85 %). The top's survivors are mutant 22 (the status
unit's request guard, which ``status-unit-bad`` shows its own bench failing),
91 (node 0's hold ending at the next valid byte, which ``ring-collect-bad``
shows failing), and 97 and 107, survivors since run record F01.

=================================== ================ ================ ================
figure                              S10 (8.0 ns)     S11 (8.0 ns)     S12 (8.0 ns)
=================================== ================ ================ ================
top setup, slow, worst              +0.253           +0.416           +0.241
top hold, fast, worst               +0.048           +0.058           +0.048
flat timing, slow setup / hold      +0.253 / +0.153  +0.348 / +0.095  +0.241 / +0.153
flat timing, fast setup / hold      +2.814 / +0.048  +2.783 / +0.058  +2.813 / +0.048
port skew, shift, slow              0.440 ns         0.912 ns (fail)  0.456 ns
top power in the window             258.67 mW (1)    271.51 mW (fail) 266.76 mW
top cell area                       792,434 um2      817,944 um2      793,085 um2
                                                     (fail)
top wire length                     5,860,925 um     6,402,100 um     5,866,080 um
global-route overflow               0                0                0
top registers' clock, slow          2.89 / 3.12 /    2.86 / 3.22 /    2.89 / 3.12 /
(min / mean / max)                  3.58 ns          4.18 ns          3.59 ns
static IR drop, top                 0.366 %          --               0.383 %
tile setup / hold                   +0.240 / +0.080  +0.240 / +0.080  +0.240 / +0.080
tile power                          23.056 mW (1)    24.092 mW        24.092 mW
latency                             22 cycles        22 cycles        22 cycles
=================================== ================ ================ ================

(1) on Release 2.0's testbench; S11 and S12 run the renewed one.

Every goal of the 125 MHz grade holds (top at most 267.80 mW and 798,480
um2, tile at most 24.63 mW and 292,600 um2, no overflow, latency at most 27
cycles). The top's power keeps 1.04 mW of its goal on the renewed testbench.
The bus record, both pictures of the README and ``runs/signoff.csv`` are
from S12; the congestion picture shows the base's global route, since the
ECO routes its few nets incrementally.

Release runs
------------

In the same checkout, after S12, ``make handoff`` built the views of both
levels (exit 0; its manifest names commit eea8358 with the bus record and
``runs/signoff.csv`` that S12 had rewritten), and ``signoff run --release``
ran for the tile and then the top, one after the other:

::

    SIGNOFF PASS sdm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS sdm_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed at both levels, so the release runs repeat S12's
figures within 2 %.

Not run
-------

- The top's LEF abstract was not compared with Release 2.0's views, which
  this machine does not hold. It was compared with the abstract that the
  hand-off's rule writes from W02's final database (S10's flow, Release
  2.0's floorplan), after the release runs: ``compare_lef: SAME outline,
  pins, pin order, directions, uses, layers and shapes`` (185 pins).
- The power split by group and the slack classes were not made for S12.
