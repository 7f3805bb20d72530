S02: sign-off from a clean checkout, and release 1.0
====================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a new clone of commit 033d24a
with an empty build folder: synthesis and layout of the tile and the top (eight
threads, about 16 minutes), the whole sign-off of each level with ``-j 4``, and
the own checks. It rebuilt layout P03 exactly (7,017 tracks of global-route
overflow in the router's count, the same final slack), and its figures are in
runs/signoff.csv.

A first such run, S01 on commit d6196ff, signed the tile off and reached the
top's sign-off, whose constrained check then failed in shift mode: the shift
constraints had just been narrowed to bound only register crossings between
the clocks, which left the scan ports' launch from the other clock unbounded.
That change was taken back (commit 050a4be, run record P03), and S01 was
stopped. The shift constraints are no input of the layout, so S02 repeats
S01's layouts.

Sign-off verdicts::

    SIGNOFF PASS sdm_tile: 27 passed
    SIGNOFF OPEN sdm_top (not signed off): 27 passed; open: slack, electrical

The top's open items, each listed in signoff/pending with its cause::

    OPEN  slack        setup/func/slow_1p08V_125C: -0.11412 ns, u_kappa.u_divide4.out_quotient[11]
                       to u_tile2/bc_kappa[11]; 2 of 12432 endpoints miss, by 0.2241 ns in all
    OPEN  electrical   slew/func/slow_1p08V_125C: u_sector_table.macro_address[1][2]/D 2.696 ns
                       (at most 2.507); slew/func/fast_1p32V_m40C: u_sectab6 A_ADDR[3] 0.3811 ns
                       (at most 0.38); the same pins in shift mode

=============================== ============= ==============
figure                          sdm_tile      sdm_top
=============================== ============= ==============
setup slack, slow               +0.624 ns     -0.114 ns
hold slack, fast                +0.073 ns     +0.094 ns
cells (synthesis)               18,265        41,412
cell area                       287,586 um2   829,800 um2
die area                        429,540 um2   5,599,300 um2
power                           10.66 mW      96.58 mW
static IR drop, worst rail      0.032%        0.089%
timed / excepted endpoints      9,895 / 46    30,998 / 13,726
=============================== ============= ==============

Own checks after sign-off (``make own-checks``)::

    PASS  xcheck, xcheck-bad (the bad input fails as it must)
    PASS  latency 22 cycles, latency-bad
    PASS  scan shift: tile 4 chains of 451, top 17 chains (16 of 764 or 765
          through their tiles, 335 on ring_clk), scan-shift-bad
    PASS  floorplan check of tile and top (outline, utilization 68.5% and
          56.3%, blocks, pins, layers, supply, scan), injected fault caught
    PASS  current density of both levels, worst 0.119 of the limit (a top
          Metal1 rail), 37,480 VDD and 40,663 VSS vias of the top read
    FAIL  flat timing, slow: setup -0.107 ns, u_kappa.u_divide4.out_quotient[11]
          into u_tile2's kappa register (the open slack item, seen flat);
          recovery into the tiles' reset synchronizers +2.338 ns
    PASS  flat timing, fast: setup +3.641 ns, hold +0.094 ns
    PASS  clock report of both levels
    PASS  bus record (doc/bus_record.rst, regenerated from this layout):
          sector word setup +3.215 / hold +0.797 ns slow, minima setup
          +0.161 / hold +0.603 ns slow, hold +0.202 ns fast
    PASS  every bad-input variant failed as it must (current density with a
          narrowed strap and a missing via, flat timing, clock report, bus
          record)

Release. ``make handoff`` on the same clean build (S01's, identical layouts)
wrote all 31 views and the manifest in about a minute. ``signoff run
--release`` in that checkout, updated to commit 033d24a, then gave::

    SIGNOFF PASS sdm_tile: 28 passed
    SIGNOFF FAIL sdm_top (not signed off): 27 passed; failed: slack, electrical, record

The top's release run fails on its two open items, which the release bars do
not accept as pending, and on record, because it ran before this run's figures
were written to runs/signoff.csv. DRC, LVS and levels pass in it.

``make own-checks`` stops at the first failing step, so after the flat timing
miss the clock report, the bus record and the remaining bad-input variants
were run with ``make -k`` in the same build, updated to commit 2013ed5 (which
changes only the make target). The placed netlists that the scan
shift check reads were exported by hand in this run; ``make signoff`` now does
it (commit 2013ed5).
