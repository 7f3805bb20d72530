S05: Release 1.3, the top laid out again, from a clean checkout
================================================================

``make signoff SIGNOFF_RECORD=--record`` ran uninterrupted on a new clone of
commit 5cec2d5 with an empty build folder, at eight threads: synthesis and
layout of the tile and of the top, the whole sign-off of ``sdm_tile`` and
``sdm_top`` with ``-j 4``, and every own check. It took 33 minutes, because the
layout tool's own result cache still held every stage of the same inputs
from the trial runs of run record O02 (the stages' databases are the same
files as those trials'). It ended with exit 2. Its figures are in
runs/signoff.csv.

Sign-off verdicts::

    SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF FAIL sdm_top (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, faults, record

The top fails only its own goals (cell area and power, below); every limit
of the specification passed. With the two goals listed in
``signoff/pending`` the same run reads SIGNOFF OPEN for the top, which is not
signed off. Own checks: 23 of 24 pass; ``check-floorplan-top`` fails on its
overflow item (``FAIL routing/overflow: 54 tracks of overflow at global
route``), also listed in ``signoff/pending``.

Before and after
----------------

Release 1.2 is ``sdm_top_eco`` of run S04 (run record B01 for the split by
origin and by group). Release 1.3 is this run; its split was made by ``make
area-power-top`` on this run's build.

=============================== ================ ================
figure                          Release 1.2      Release 1.3
=============================== ================ ================
top cell area                   831,559 um2      843,997 um2
top placed cells                60,469           61,931
synthesized cells               41,082           41,228
synthesis cells / scan flops    33,393 / 5,352   33,277 / 5,352
clock tree buffers              1,232, 17,963    1,260, 21,305
repair cells before routing     10,542, 86,750   10,029, 81,405
repair cells post-route repair  203, 2,919       1,767, 16,571
hold buffers                    864, 8,497       769, 6,777
antenna diodes                  4,386, 23,874    4,711, 25,643
top power (own bench)           105.63 mW        108.88 mW
tiles in the top's power        4 x 10.661 mW    4 x 11.448 mW
SRAM macros                     23.33 mW         23.30 mW
clock tree buffers and gates    8.67 mW          9.32 mW
repair and port buffers         6.04 mW         5.57 mW
global-route overflow           7,017 tracks     54 tracks
setup slack, slow               +0.108 ns        +0.345 ns
hold slack, fast                +0.088 ns        +0.073 ns
flat timing, slow setup / hold  +0.108 / +0.263  +0.208 / +0.206 ns
flat timing, fast setup / hold  +3.628 / +0.088  +3.330 / +0.073 ns
wire length                     6,532,100 um     6,395,033 um
static IR drop                  0.089%           0.18%
tile power (locked bench)       12.092 mW        11.448 mW
tile cell area                  287,586 um2      286,866 um2
tile setup / hold               +0.624 / +0.073  +0.208 / +0.058 ns
=============================== ================ ================

Cell counts are cells and area in um2. Release 1.2's top power counts each
tile at its figure on Release 1.1's bench (10.661 mW): on the locked bench
the same tile draws 12.092 mW (B01), which puts Release 1.2 at about 111.4 mW
on the footing of this run, 2.5 mW above Release 1.3. The top's own logic and
clock tree did not go down.

Where the area went: the post-route repair added 1,767 cells (16,571 um2)
against 203 in Release 1.2, and the clock tree 3,342 um2 more, while the
repair before routing spent 5,345 um2 less. The margins taken from the flow's
correlation (setup -0.05 ns before routing) moved repair work from before
routing to after it rather than removing it; the setup slack left at the end
(+0.345 ns) shows that the post-route repair bought more than sign-off asks
for. That is the first lead for a next spin, not tried here.

The reset arrival and the kappa bundle's slack of the planned buffer trees
were measured in trial c6 of run record O02 (kappa bundle at the slow corner
from +1.95 to +3.79 ns before the planned trees, +5.09 to +5.68 ns after; the
reset of tiles 0 and 1 from 6.83 ns to 2.30 ns; 525 buffers on 62 nets, to
which the repair added none on the bundle). They were not measured again on
this run's layout, nor at the fast corner.

Abstracts
---------

The outline and every signal pin are held by the floorplan check of this run
(``PASS pins/frozen: every signal pin at its frozen position``, ``PASS
outline: die 4732.56 x 1183.14 um, frozen``), whose frozen positions are
Release 1.2's final DEF (``flow/sdm_top/pin_positions.tcl``). The tile's
abstract of this run differs from Release 1.2's only in its antenna values;
its pins, their order and its outline are the same. The LEF files of the two
releases were not compared line by line for the top.

Not run
-------

In the same checkout ``make handoff`` wrote every view of both levels into
``build/handoff/``, and ``signoff run --release`` gave for the tile::

    SIGNOFF PASS sdm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

with the record of this run's figures passing. The top's release run was
started at the same time as the tile's and is not valid: its ``lvs`` check
read the tile's sign-off folder while the tile's release run had emptied it
(``ERROR lvs ... error inside/sdm_tile: nothing shows that this macro is
clean``), and with its goals open the top cannot pass the release bars in any
case. It was not run again. Mutation runs on the RTL with 24 credits are not
part of this run.
