S03: sign-off from a clean checkout, and release 1.1
====================================================

``make signoff SIGNOFF_RECORD=--record`` ran uninterrupted on a new clone of
commit 9c5dce1 with an empty build folder: synthesis and layout of the tile
and the top (eight threads), the whole sign-off of each level with ``-j 4``,
and every own check, each reporting its result. It took about 1 hour 55
minutes and rebuilt the layout of record of run R01 exactly (7,017 tracks of
global-route overflow in the router's count, +0.109 ns of setup). Its
figures are in runs/signoff.csv.

Sign-off verdicts::

    SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS sdm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=============================== ============= ==============
figure                          sdm_tile      sdm_top
=============================== ============= ==============
setup slack, slow               +0.624 ns     +0.109 ns
hold slack, fast                +0.073 ns     +0.088 ns
cells (synthesis)               18,265        41,412
cell area                       287,586 um2   831,559 um2
die area                        429,540 um2   5,599,280 um2
power                           10.66 mW      96.66 mW
static IR drop, worst rail      0.032%        0.089%
clock slew, worst               62 ps         79 ps
timed / excepted endpoints      9,895 / 46    30,998 / 13,726
=============================== ============= ==============

The top's worst setup path is a logic path in ``u_llr_format``
(``high_product_1[3][24]``), and the kappa bundle into the east tiles meets
with +0.382 ns. Electrical: no pin over its slew, capacitance or fanout limit;
the worst slew at an SRAM input is ``u_symbuf1`` ``A_DIN[12]`` at 0.283 ns
against 0.595 (slow).

Sign-off's ``rtl`` check notes that its comparison with the RTL is not a full
proof: in the tile 160 of 5,797 compare points (the angular products), in the
top 591 of 20,768 (the CORDIC and kappa products) rest on 20,000 random
cycles. Its ``equiv`` check proves each final netlist equal to its
synthesized netlist in full. The own equivalence runs below prove each routed
netlist equal to the RTL with every point decided.

Own checks (``make own-checks``, inside ``make signoff``)::

    PASS  xcheck, latency (22 cycles), each with its bad input failing as it must
    PASS  scan shift: tile 4 chains of 451, top 17 chains (16 of 764 or 765
          through their tiles, 335 on ring_clk), scan-shift-bad
    PASS  floorplan check of tile and top (utilization 68.5% and 56.3%)
    PASS  current density of both levels, worst 0.119 of the limit (a top
          Metal1 rail), 37,480 VDD and 40,663 VSS vias of the top read
    PASS  flat timing, slow: setup +0.109 ns, hold +0.263 ns
    PASS  flat timing, fast: setup +3.628 ns, hold +0.088 ns
    PASS  clock report of both levels
    PASS  bus record: sector word setup +3.230 / hold +0.806 ns slow, minima
          setup +0.207 / hold +0.730 ns slow, hold +0.256 ns fast
    PASS  correlation: no figure read more optimistic than the repair's margins
          cover; flow minus sign-off, setup -181 to -61 ps (50 worst, slow),
          hold within 17 ps, slews within 13 ps
    PASS  equivalence of the tile's routed netlist with the RTL, every point
          proved (7 s); of the top's (270 s)
    PASS  every bad-input variant failed as it must (current density with a
          narrowed strap and a missing via, flat timing, clock report, bus
          record, correlation, and a fault copy of each routed netlist)

Release. In the same checkout, ``make handoff`` wrote every view and the
manifest in 48 seconds, and ``make bus-record BUS_COMMIT=9c5dce1`` wrote the
bus record again from this layout, naming the commit it was built from (the
sign-off's ``--record`` had left runs/signoff.csv modified in the checkout).
``signoff run --release`` then gave::

    SIGNOFF PASS sdm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS sdm_top: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.1 is this layout, built from commit 9c5dce1. The commits after it
change documents and run records only.
