S06 and S07: Release 1.4, from a clean checkout
================================================

Release 1.4 took the RTL changes of the plan's RTL freeze section (entry and
weight registers on clock gates, the table read-back joined at each end), the
top flow's changes (no repair at global route, post-route setup margin
0.03 ns, shared SRAM tie cells held after the clock-tree stage) and sign-off's
power window. Two runs of ``make signoff SIGNOFF_RECORD=--record`` were made,
each on a new clone with an empty build folder, at eight threads, with the
whole sign-off of each level at ``-j 4``:

- S06, on commit 26bc4f8: the first layout of Release 1.4 (33 minutes). It was
  made a second time on commit 5c91dba on a new machine and gave the same
  figures.
- S07, on commit db62a9f: the same RTL and floorplan with the post-route
  repair changed as described under Area below. It is the layout of record of
  Release 1.4.

Sign-off verdicts of S07::

    SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF OPEN sdm_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

and the same for S06. The top's only open item is its own goal for cell area
(``fail cell_area_um2: 7.9639e+05 (at most 7.9e+05)``), listed in
``signoff/pending``; its power goal passed. Own checks: 23 of 24 passed in each
run; ``check-floorplan-top`` failed on its overflow item (``FAIL
routing/overflow: 18 tracks of overflow at global route``), also listed in
``signoff/pending``. ``make signoff`` therefore ended with exit 2 in both
runs. Both levels' figures are in runs/signoff.csv (S07's).

Before and after
----------------

Release 1.3 is run S05, with its power over the sustained window from run BL1.
S06 and S07 are Release 1.4. Power is sign-off's, over the sustained window at
the typical corner; the split by group and the area by origin are ``make
area-power-top`` on each run's build. Slack is sign-off's, the flat figures
are ``make flat-timing`` (slow setup / slow hold, fast setup / fast hold).

=================================== ================ ================ ================
figure                              Release 1.3      S06              S07 (1.4)
=================================== ================ ================ ================
top power in the window             260.91 mW        255.00 mW        254.26 mW
  SRAM 1P 512x64 (nine)             72.995           73.023           73.023
  SRAM 2P 512x32 (four)             23.491           23.504           23.504
  tiles (4 x 23.157)                92.627           92.627           92.627
  clock tree buffers                13.964           12.926           12.937
  clock gates                       0.336            0.348            0.348
  top logic and registers           40.492           40.679           40.712
  of it the symbol store            5.444            2.442            2.441
  repair and port buffers           11.551           10.006           9.921
  hold buffers                      0.210            0.796            0.099
  other                             5.243            1.093            1.093
top cell area                       843,997 um2      813,836 um2      796,393 um2
  synthesis cells                   33,277           33,551 /         33,551 /
                                                     315,394          315,379
  scan flops                        5,352            5,352 /          5,352 /
                                                     340,302          340,303
  clock gates                       --               78 / 2,406       78 / 2,406
  clock tree buffers                1,260 / 21,305   1,458 / 21,561   1,468 / 21,633
  hold buffers before routing       769 / 6,777      264 / 2,943      264 / 2,723
  repair cells before routing       10,029 / 81,405  8,991 / 71,183   8,991 / 71,132
  post-route repair, hold           (in the next)    1,537 / 16,852   4 / 36
  post-route repair, other          1,767 / 16,571   282 / 2,845      246 / 2,473
  tie cells                         --               1,479 / 10,734   1,479 / 10,734
  antenna diodes beside the tiles   4,711 / 25,643   4,164 / 22,666   4,164 / 22,666
global-route overflow               54 tracks        18 tracks        18 tracks
setup, slow (sign-off)              +0.345 ns        +0.159 ns        +0.148 ns
hold, worst corner (sign-off)       +0.073 ns        +0.052 ns        +0.036 ns
flat timing, slow setup / hold      +0.208 / +0.206  +0.159 / +0.180  +0.148 / +0.037
flat timing, fast setup / hold      +3.330 / +0.073  +3.790 / +0.052  +3.871 / +0.037
wire length                         6,395,033 um     5,875,544 um     5,849,629 um
static IR drop, top / tile          0.368 / 0.047 %  0.368 / 0.047 %  0.368 / 0.047 %
current density, worst share        top 0.276,       top 0.365,       top 0.365,
                                    tile 0.059       tile 0.059       tile 0.059
tiles' reset arrival, slow          --               4.77 to 8.56 ns  4.79 to 8.63 ns
tile power / area                   23.157 mW /      23.157 mW /      23.157 mW /
                                    286,866 um2      286,866 um2      286,866 um2
tile setup / hold                   +0.208 / +0.058  +0.208 / +0.058  +0.208 / +0.058
=================================== ================ ================ ================

Cell counts are cells and area in um2. Release 1.3's power by group is run
record BL1's and its area split run record S05's, both made by the script of
that time. The script has since put some cells in other groups (BL1's other
held 5.2 mW, S06's 1.1), so the rows of the top's own logic compare only in
their sum; the symbol store's figure for Release 1.3 was read from BL1's
split by unit, which its record does not list. S05's split
counted the post-route repair's hold buffers among its repair cells. Release
1.3's layout was built again at commit dd8d9da on this machine and gave the
same cell area, wire length, slack and power of the top's own cells (168.28 mW
before the tiles), but the split was not made on it again: ``make
area-power-top`` stops when the groups do not add up to sign-off's figure,
and sign-off gave that figure without the tiles, whose sign-off there was
partial. The current density of Release 1.3 is BL1's. The reset arrival was
not measured on Release 1.3's layout of record.

Power
-----

The top's power goal (255.69 mW, 2 % below Release 1.3's 260.91 mW in the
window) is met. The symbol store, whose entry registers are gated in Release
1.4 (run record W01), fell from 5.44 mW to 2.44 mW, the clock tree from 13.96
to 12.94 mW and the repair and port buffers from 11.55 to 9.92 mW. The tile is
Release 1.3's layout; its power in the window is the same, 23.157 mW, which is
its goal.

Area
----

The goal of 790,000 um2 is missed. Three attempts were made on the first
layout of Release 1.4 (S06, 813,836 um2, from 843,997): ties shared after the
clock-tree stage and held, no repair at global route, and power recovery in the
post-route repair (all three kept); a clock tree without the sixteen-times
buffer (undone: 0.67 ns of setup lost); half-density strips at the buffer
channels (undone: 832,097 um2 and 260 tracks of overflow).

Reading the post-route repair's record of S06 gave a fourth cause. The repair
added 1,537 hold buffers (16,852 um2) although sign-off's hold at the fast
corner was met by +0.052 ns. Read again on S06's routed database before the
repair, the fast corner's hold had 8 ends under the repair's margin of 0.03 ns
on the fast corner's parasitics (worst -0.002 ns); the repair's slow round read
the fast corner's hold on the slow corner's parasitics (worst -0.055 ns against
-0.003 ns), and its hold repair pads, by default, ends that meet the margin
narrowly as well. With hold repaired only in the fast round and only at ends
that miss (tools/README.rst, ``route_repair.tcl``), the same routed database
took 4 hold buffers. Six rounds of setup repair then left the slow reading
0.020 ns short (the sixth round was undone), so the slow round got ten.

Trials, each a whole top layout from the same tile and netlist unless noted,
at eight threads (cell area of the final database; overflow at global route;
setup and hold at the flow's own readings after the post-route repair):

===== ======================================================== ========== ======== =================
trial change                                                   area (um2) overflow setup / hold (ns)
===== ======================================================== ========== ======== =================
S06   the first layout of Release 1.4                          813,836    18       +0.015 / +0.061
H1    S06's routed database: no hold repair in the slow round  810,266    18       -0.020 / +0.047
H2    H1, and only missing ends repaired in the fast round     796,309    18       -0.020 / +0.034
H3    H2 with ten rounds of setup repair (S07)                 796,393    18       +0.035 / +0.034
I     H1, and placement and repair give slack back for area    808,780    16       +0.054 / +0.032
J     H3 without timing-driven global placement                806,417    37       +0.067 / +0.031
K     H3, and a lower price of speed against area in placement 801,061    81       +0.087 / +0.032
L     H3, and no hold padding at the clock-tree stage          795,903    29       +0.033 / +0.032
M     L, and a load reserve of 12 % in place of 20 %           803,745    42       +0.038 / +0.031
===== ======================================================== ========== ======== =================

I, J and K test whether the 51,000 um2 that timing-driven global placement
spends on buffers and sizes (8.8 % of the cells' area) can be saved: it
cannot; without it (J) the placement repair and the clock-tree stage's repair
spend more, and lower prices of speed (I, K) change it by under 1,000 um2.
L saves 490 um2 against H3 but leaves 29 tracks of overflow. H3 became the
layout of S07. A quick sign-off of H3's layout (``--only
slack,electrical,corners``) read setup +0.148 ns and hold +0.036 ns before S07
was started.

What is left to the 790,000 um2 goal is 6,393 um2 (0.8 %). The repair cells
before routing (about 71,000 um2) are the buffers and sizes for the limits of slew,
load and fanout across a 4.7 mm die, the clock tree carries 78 gated branches,
and the diodes beside the tiles stay as the kit's gap at a hardened block's
edge asks. The goal stays in ``signoff/pending``.

Overflow
--------

S06 and S07 share their global route (the post-route repair is the only stage
that differs), which ends with 18 tracks of overflow on 17 gcell edges, against
54 in Release 1.3. The two south mouths that held Release 1.3's overflow are
clear: the table read-back now leaves each end as one word. What is left are
single tracks over the capacity that the router keeps after its reserve, on
edges that still have free tracks, scattered over the west south channel beside the
second sector macro, the east end's north row edge, the mouths of the two-port
buffers' channels and the die's south edge (``make congestion-top``; 6 in the
west third, 12 in the middle, none in the east). The figure moves with every
change of netlist or flow: the eleven global routes of this release ended
between 16 and 223 tracks, and none at 0. The floorplan check therefore fails
on this item, which stays in ``signoff/pending``; detailed routing closes with
no violation in S06 and S07.

Planned trees
-------------

``make planned-trees`` (new in Release 1.4) reads the kappa bundle's slack
into each tile and each tile's reset arrival flat from sign-off's parasitics.

====== ======= ======================= ================== =======================
corner tile    kappa setup / hold (ns) reset arrival (ns) recovery / removal (ns)
====== ======= ======================= ================== =======================
slow   u_tile0 +1.846 / +3.399         4.792              +6.301 / +1.377
slow   u_tile1 +1.862 / +3.252         5.022              +6.101 / +1.598
slow   u_tile2 +3.453 / +2.515         6.839              +4.142 / +3.281
slow   u_tile3 +3.459 / +2.432         8.629              +2.305 / +4.823
fast   u_tile0 +6.044 / +1.161         1.904              +7.491 / +0.499
fast   u_tile1 +6.055 / +1.142         1.984              +7.433 / +0.567
fast   u_tile2 +6.567 / +0.892         2.582              +6.780 / +1.121
fast   u_tile3 +6.569 / +0.834         3.239              +6.103 / +1.684
====== ======= ======================= ================== =======================

These are run S07's layout; on S06's the figures were within 0.07 ns of them
(reset arrival of u_tile3 8.564 ns at the slow corner). The arrival is at the
second stage of each tile's reset synchronizer (the latest reset path), and
the kappa slack is that of the worst path through the tile's ``bc_kappa``
pins.

The reset arrivals of Release 1.3 were measured only in trial c6 of run record
O02 (tiles 0 and 1 at 2.30 ns at the slow corner after the planned trees), not
on its layout of record. The target failed, as it should, on a tile name that
the netlist lacks (``planned_trees: no instance u_nothing in the top
netlist``).

Equivalence and mutants
-----------------------

Sign-off's ``equiv`` check proved each level's routed netlist equal to its
synthesized netlist in full. Its ``rtl`` check left 160 of 5,797 compare
points of the tile and 561 of 20,768 of the top to 20,000 random cycles (the
multipliers that synthesis restructured). The own runs ``make
equiv-tile-final`` and ``make equiv-top`` proved both routed netlists of S07
equal to the RTL with every compare point decided (the top with its 17 blocks
compared at their pins, ``scan_en`` and ``test_mode`` held at 0), and their
fault copies failed as they must.

Sign-off's ``mutants`` check passed at both levels on the RTL of Release 1.4
(top 96.7 % of all mutants and 90 % of the control mutants killed). Its draw
left these survivors in the top: '~request_done' stuck at 1 in the status
unit's start (S06 and S07), '~status_clear' stuck at 1 in the snapshot gate's
enable (listed since run record F01) and ``discard_recorded`` of stream 1
without reset (S06 only, listed since F01); in the tile the reset
synchronizer's first stage without reset (listed since F01). The first is
new in this draw: no test of the locked bench tells it apart from the RTL.
The bench is locked, so the better test is an own check, ``make
status-unit`` (tests/status): it holds each request as the control node does
and requires one completion per request and no stray estimate lost while a
clear request is held. It passes on the RTL, and ``make status-unit-bad``
runs it on the unit with that guard taken out, where it fails on both
counts. The survivor stays in sign-off's report, since sign-off runs only the
locked bench.

Abstracts
---------

``make handoff`` in S07's checkout wrote the top's LEF abstract. Release 1.2's
was rebuilt at commit 102af79 (its ``sdm_top.lef`` is the abstract of Release
1.1's routed top, which the change in metal kept). ``python3
scripts/compare_lef.py`` on the two::

    compare_lef: sdm_top, outline 4732.56 x 1183.14 um, 185 pins with 1160 shapes on Metal1, Metal2, Metal3, TopMetal1, TopMetal2 in the reference; 185 pins in the candidate
    compare_lef: DIFFERENT pin VDD: shapes or layers differ
    compare_lef: DIFFERENT pin VSS: shapes or layers differ

The outline, the 185 pins, their order, directions and uses, and every shape
of the 183 signal pins (Metal2 and Metal3) are the same. VDD and VSS keep their
57 and 58 TopMetal2 straps and their Metal1 rail ends; they differ only on
TopMetal1, where Release 1.3's thinner grid (120 um in place of 40 um) left 78
and 80 shapes in place of 234 and 236. The script failed, as it must, on a
copy of the new LEF with two pins swapped (``pin order differs from position
3``).

Release runs
------------

In S07's checkout, after the run, ``make handoff`` wrote every view of both
levels into ``build/handoff/``, and ``signoff run --release`` ran for the tile
and then for the top, one after the other::

    SIGNOFF PASS sdm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL sdm_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

Both ``record`` checks passed (19 of 19 figures equal to S07's in
runs/signoff.csv), and the top's ``levels`` check passed on the tile's
release run. Under the release bars an open item fails, so the top's area
goal fails there; every other check passed.

Releases 1.2 and 1.3 were built again from their commits on this machine:
at 102af79 the tile and the top to their final databases and the top's LEF
(above), and at dd8d9da (Release 1.3's layout with the power window) both
levels to GDS and sign-off of the top, whose cell area (843,997 um2), wire
length, slack and power of the top's own cells in the window (168.28 mW; sign-off
left the tiles out because their sign-off there was partial) equal run BL1's.
