S08: Release 1.4 signed off at both levels, from a clean checkout
=================================================================

Release 1.4's layout of record until now was run S07: the tile signed off,
the top open on its own goal for cell area and on 18 tracks of global-route
overflow. Run record A01 gives what was changed after S07: 112 registers
that always hold 0 taken out of the top's RTL, the top's spare gates in
clusters on shared tie cells, and a global route kept to the real tracks of
every layer with less reserve on Metal3 and Metal5. ``signoff/pending`` was
emptied on the strength of A01's trial B.

Two runs of ``make signoff SIGNOFF_RECORD=--record`` were made on this
machine, each on a new clone with an empty build folder, at eight threads,
with the whole sign-off of each level at ``-j 4``:

- On commit 39bf462: both levels gave SIGNOFF PASS, and 25 of 26 own checks
  passed. ``flat-timing`` failed at the fast corner on hold, -0.015 ns at
  the estimate port ``est_phase_var[1]`` into the symbol store's gated entry
  register, where sign-off read the fast corner's hold at +0.029 ns. The
  check had taken the register that the port budgets count from (the one
  nearest the mean clock arrival) in its flat view, among the tiles'
  registers as well and before the parasitics were read: it chose
  ``u_sector_table.macro_read[7]``, where sign-off's constraints of that
  corner name ``u_llr_format.high_product_1[8][10]``. From commit 96a4167 the
  check takes sign-off's register for each clock and corner from sign-off's
  constraints of that corner (``scripts/flat_load.tcl``). On the same build
  it then read what sign-off reads (fast +3.456 / +0.029 ns, slow +0.080 /
  +0.027 ns), and ``make flat-timing-bad`` also fails, as it must, where
  those constraints are missing. The layout was not changed.
- S08, on commit 96a4167: the layout of record of Release 1.4. The layout,
  the sign-off figures and the figures below equal those of the first run.

Sign-off verdicts of S08::

    SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS sdm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Own checks: 26 of 26 passed, ``check-floorplan-top`` among them (no
overflow at global route). ``make signoff`` ended with exit 0. Both levels'
figures are in runs/signoff.csv.

Before and after
----------------

Release 1.3 is run S05, with its power over the sustained window from run
BL1; S07 is the earlier layout of Release 1.4 (run record S07 gives both
columns' sources). Power is sign-off's, over the sustained window at the
typical corner; the split by group and the area by origin are ``make
area-power-top`` on the run's build. Slack is sign-off's; the flat figures
are ``make flat-timing`` (slow setup / slow hold, fast setup / fast hold).

=================================== ================ ================ ================
figure                              Release 1.3      S07              S08 (1.4)
=================================== ================ ================ ================
top power in the window             260.91 mW        254.26 mW        251.76 mW
  SRAM 1P 512x64 (nine)             72.995           73.023           73.009
  SRAM 2P 512x32 (four)             23.491           23.504           23.495
  tiles (4 x 23.157)                92.627           92.627           92.627
  clock tree buffers                13.964           12.937           11.642
  clock gates                       0.336            0.348            0.347
  top logic and registers           40.492           40.712           40.536
  of it the symbol store            5.444            2.441            2.404
  repair and port buffers           11.551           9.921            8.895
  hold buffers                      0.210            0.099            0.139
  other                             5.243            1.093            1.068
top cell area                       843,997 um2      796,393 um2      782,827 um2
  synthesis cells                   33,277           33,551 /         32,743 /
                                                     315,379          306,245
  scan flops                        5,352            5,352 /          5,240 /
                                                     340,303          333,140
  clock gates                       --               78 / 2,406       78 / 2,406
  clock tree buffers                1,260 / 21,305   1,468 / 21,633   1,307 / 20,477
  hold buffers before routing       769 / 6,777      264 / 2,723      361 / 4,502
  repair cells before routing       10,029 / 81,405  8,991 / 71,132   9,435 / 75,064
  post-route repair, hold           (in the next)    4 / 36           57 / 533
  post-route repair, other          1,767 / 16,571   246 / 2,473      197 / 1,738
  tie cells                         --               1,479 / 10,734   1,251 / 9,079
  spare gates                       --               --               276 / 2,807
  antenna diodes beside the tiles   4,711 / 25,643   4,164 / 22,666   4,230 / 23,025
global-route overflow               54 tracks        18 tracks        0
setup, slow (sign-off)              +0.345 ns        +0.148 ns        +0.080 ns
hold, worst corner (sign-off)       +0.073 ns        +0.036 ns        +0.027 ns
flat timing, slow setup / hold      +0.208 / +0.206  +0.148 / +0.037  +0.080 / +0.027
flat timing, fast setup / hold      +3.330 / +0.073  +3.871 / +0.037  +3.456 / +0.029
wire length                         6,395,033 um     5,849,629 um     5,666,823 um
static IR drop, top / tile          0.368 / 0.047 %  0.368 / 0.047 %  0.367 / 0.047 %
current density, worst share        top 0.276,       top 0.365,       top 0.345,
                                    tile 0.059       tile 0.059       tile 0.059
tiles' reset arrival, slow          --               4.79 to 8.63 ns  4.94 to 8.21 ns
top clock, mean arrival at the      --               3.71 / 1.49 ns   4.02 / 1.58 ns
top's registers, slow / fast
tile power / area                   23.157 mW /      23.157 mW /      23.157 mW /
                                    286,866 um2      286,866 um2      286,866 um2
tile setup / hold                   +0.208 / +0.058  +0.208 / +0.058  +0.208 / +0.058
=================================== ================ ================ ================

Cell counts are cells and area in um2. In S08's split the spare gates have a
row of their own; in S07's they counted among the other cells and their 277
tie cells among the tie cells, which S08 counts with its 86 cluster ties. The
port buffers (129 cells, 996 um2) and the scan port buffers (27, 227) are in
neither table row. The flat figures of S07 were read by the check before its
change above; the figures of S08 are at sign-off's port references.

Goals
-----

=================== ===================================== ============= ======
goal                bound                                 S08           result
=================== ===================================== ============= ======
top power_mw        at most 255.69 mW (Release 1.3's      251.76 mW     met
                    260.91 in the window less 2 %)
top cell_area_um2   at most 790,000 um2                   782,827 um2   met
tile power_mw       at most 23.157 mW (Release 1.3's)     23.157 mW     met
tile cell_area_um2  at most 287,586 um2                   286,866 um2   met
global route        no overflow (floorplan check)         0 tracks      met
=================== ===================================== ============= ======

The area fell by 13,566 um2 against S07: the registers taken out (112 scan
flops, about 7,200 um2, and their share of repair and tie cells), the spare
ties shared (about 1,400 um2 of tie cells less) and a clock tree of 161
fewer buffers (1,156 um2 less). The repair before routing spent 3,932 um2
more than in S07, and the clock-tree stage's hold padding 1,779 um2 more.
The new clock tree reaches its sinks later, for a cause not looked into: the mean
arrival at the top's registers is 4.02 ns at the slow corner against 3.71 ns
in S07, and the tiles' clock pins 2.22 to 2.30 ns against 1.83 to 1.93 ns.
The integration notes give the new figures.

Global route
------------

The route of S08 was made with the flow of run record A01 (kept to the real
tracks, reserve 0.2 on Metal3 and 0.1 on Metal5). It ended its rounds with
no overflow on any layer; the router's tightest window is at 133 % of what
detailed routing can fill, and 3.7 % of the die is above 100 %. Detailed
routing finished with no violation, and sign-off's drc check reads 0.

Planned trees
-------------

``make planned-trees`` on S08's build:

====== ======= ======================= ================== =======================
corner tile    kappa setup / hold (ns) reset arrival (ns) recovery / removal (ns)
====== ======= ======================= ================== =======================
slow   u_tile0 +2.673 / +2.409         5.130              +6.241 / +1.378
slow   u_tile1 +2.707 / +2.225         4.938              +6.432 / +1.205
slow   u_tile2 +2.390 / +2.803         8.212              +3.138 / +3.986
slow   u_tile3 +2.357 / +2.888         7.887              +3.409 / +3.760
fast   u_tile0 +6.280 / +0.856         2.040              +7.443 / +0.520
fast   u_tile1 +6.310 / +0.825         1.979              +7.502 / +0.467
fast   u_tile2 +6.233 / +0.910         3.080              +6.414 / +1.374
fast   u_tile3 +6.239 / +0.944         3.059              +6.416 / +1.377
====== ======= ======================= ================== =======================

Equivalence and mutants
-----------------------

Sign-off's ``equiv`` check proved each level's routed netlist equal to its
synthesized netlist in full. Its ``rtl`` check left 160 of 5,797 compare
points of the tile and 492 of 20,432 of the top to 20,000 random cycles (the
multipliers that synthesis restructured; 561 of 20,768 in S07, before the
registers were taken out). The own runs ``make equiv-tile-final`` and ``make
equiv-top`` proved both routed netlists of S08 equal to the RTL with every
compare point decided, and their fault copies failed as they must.

Sign-off's ``mutants`` check passed at both levels (top 96.7 % of all
mutants and 90 % of the control mutants caught, tile 96.7 % and 100 %). The
survivors are those of S07: in the top '~request_done' stuck at 1 in the
status unit's start (killed by the own check ``make status-unit``),
'~status_clear' stuck at 1 in the snapshot gate's enable and
``discard_recorded`` of stream 1 without reset (both listed since run record
F01); in the tile the reset synchronizer's first stage without reset (listed
since F01).

Abstracts
---------

``make handoff`` in S08's checkout wrote the top's LEF abstract. Release
1.2's was rebuilt on this machine at commit 102af79 (``make final-tile
views-tile``, ``make final-top``, then ``flow/scripts/write_abstract.tcl`` of
that commit on its final database, which is Release 1.1's routed top that the
change in metal kept). ``python3 scripts/compare_lef.py`` on the two::

    compare_lef: sdm_top, outline 4732.56 x 1183.14 um, 185 pins with 1160 shapes on Metal1, Metal2, Metal3, TopMetal1, TopMetal2 in the reference; 185 pins in the candidate
    compare_lef: DIFFERENT pin VDD: shapes or layers differ
    compare_lef: DIFFERENT pin VSS: shapes or layers differ

As in run record S07: the outline, the 185 pins, their order, directions and
uses, and every shape of the 183 signal pins are the same; VDD and VSS keep
their 57 and 58 TopMetal2 straps and 196 Metal1 rail ends each, and differ
only on TopMetal1 (78 and 80 shapes in place of 234 and 236, from Release
1.3's thinner TopMetal1 grid).

Release runs
------------

In S08's checkout, after the run, ``make handoff`` wrote every view of both
levels into ``build/handoff/``, and ``signoff run --release -j 4`` ran for the
tile and then for the top, one after the other::

    SIGNOFF PASS sdm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS sdm_top: 31 passed; not applicable: frozen, rebuilt, faults

Both ``record`` checks passed (19 of 19 figures equal to S08's in
runs/signoff.csv), the top's ``levels`` check passed on the tile's release
run, and the top's ``goals`` check passed on all four of its goals under the
release bars. Release 1.4's top is signed off, the first since Release 1.2.

Release 1.2 was built again on this machine at commit 102af79, the tile and
the top to their final databases (above). Release 1.3 was last built again
from its commits on the machine of run S07 (run record S07); it was not
built again on this one.
