# TAJUMULCO-SDM

TAJUMULCO-SDM is the soft demapper of a 2x2 line-of-sight MIMO backhaul modem.
It takes one 4096-QAM symbol per cycle (two spatial streams interleaved, I and Q
signed 12-bit) and returns twelve 5-bit max-log LLRs per cycle at 117.5 MHz. It
is hardened on IHP SG13G2 as a top level, `sdm_top`, around four copies of one
hardened tile, `sdm_tile`, with thirteen SRAM macros.

![sdm_top after routing](doc/images/sdm_top.png)

The picture is the routed top of Release 1.1 (run S03; run S04 rebuilt it
exactly, and Release 1.2 differs from it in 24 nets): the four tiles at the corners, each
facing two sector-table macros across a channel; the symbol and LLR buffers
rotated in the middle; the shared sector macro on the south edge. Its global
route is drawn in [doc/images/sdm_top_congestion.png](doc/images/sdm_top_congestion.png).

## Status

Three configurations are **signed off**. `make signoff` on a clean checkout of
commit b3e4bf5 (run S04) rebuilt both levels of Release 1.1 to GDS, made the
change of Release 1.2 on the routed top, ran the whole sign-off of each
configuration and every own check, and ended with:

- `sdm_tile`: **SIGNOFF PASS**.
- `sdm_top`, Release 1.1 (credit depth 32): **SIGNOFF PASS**.
- `sdm_top_eco`, Release 1.2 (credit depth 24, a metal-only change on
  Release 1.1's routed top): **SIGNOFF PASS**, with sign-off's frozen check
  on Release 1.1's final database: base layers, pins, pin order, outline and
  clock tree unchanged, no cell added, removed, moved or resized, 24 nets
  routed again.

Every own check passed on both tops, each also seen to fail on a bad input
(run records S04 and E01). One item stays open in `signoff/pending` as the
project's own row, outside what sign-off judges: the top's global route leaves
7,017 tracks of overflow in the side gaps and the south channel mouths, and
detailed routing starts with it and closes with no violation (run records R01
and O01).

The top was closed by timing its post-route repair on the parasitics that
sign-off reads (run records C01 and R01). RTL freeze is declared at commit
1d0dc07 with the frozen outlines (design plan, section RTL freeze); the RTL
of Release 1.1 has not changed since, and Release 1.2's RTL is a patch on it
(`eco/llr_credits_24`).

## Targets and results

Figures are from run S04, `make signoff` on a clean checkout of commit
b3e4bf5, unless the run column names another. Rows without a release are
Release 1.1's, which Release 1.2 shares unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| compute clock, setup | 8.51 ns at slow 1.08 V 125 C, 5% OCV | tile +0.624 ns, top +0.109 ns | S04 |
| hold | met at every corner | tile +0.073 ns, top +0.088 ns | S04 |
| scan shift mode | 20 ns, timed | met at both levels; 17 chains shift intact | S04 |
| ring clock | 25 MHz, asynchronous | timed, crossings bounded and checked | S04 |
| port budgets | in 3.8 ns, out 3.4 ns, ring 20 ns | sign-off's sdc and constrained checks pass | S04 |
| throughput | one symbol per cycle | 1.000 symbols per cycle | bench test=workload |
| latency | at most 27 cycles | 22 cycles | latency probe |
| tile size | about 17,000 cells | 18,265 cells (4 candidates) | S04 |
| top's own size | 41,000 cells, a corrected estimate (design plan, section RTL freeze) | 41,412 cells | S04 |
| starting utilization | tile 58%, top 46% | tile 68.5% placed; top 56.3% of the free rows placed | S04 |
| outline | 4:1, frozen at RTL freeze | tile 1526.655 x 281.36 um, top 4732.56 x 1183.14 um (5,599,300 um2, goal at most 5,600,000) | S04 |
| plain channels between tiles | at most 40 um | none: no two tiles abut | S04 |
| routing layers | tile Metal1-Metal5, top to TopMetal2 | as planned | S04 |
| static IR drop | 1.5% per level (3% per rail) | tile 0.032%, top 0.089% | S04 |
| DC current density | technology LEF limits | both levels pass; worst 0.119 of the limit (a top Metal1 rail), every via of the macro grid read | S04 |
| DRC and LVS | clean | clean at both levels | S04 |
| slew, capacitance, fanout | Liberty and SDC limits | both levels pass; the top's worst SRAM input slew 0.283 ns against 0.595 (slow) | S04 |
| global route | no overflow before detailed routing | top 7,017 tracks left (open) | R01, O01 |
| flat timing | met at both corners | met; slow setup +0.109 ns, hold +0.263 ns; fast setup +3.628 ns, hold +0.088 ns | S04 |
| equivalence with the RTL | proved | both routed netlists proved equal, every point decided (own runs); see Equivalence | S04 |
| flow's timing against sign-off | -- | setup 61 to 181 ps pessimistic on the 50 worst endpoints, hold within 17 ps, slews within 13 ps | C01, S04 |
| credit depth | 32 words in Release 1.1, 24 in Release 1.2 | Release 1.2: count 24 after `rst_n`, a 25th credit dropped with the overflow bit set, full rate with each credit sampled by the 20th edge after its `llr_valid` edge | patched bench, E01 |
| Release 1.2 change | metal only, on Release 1.1's routed top | no cell added, removed, moved or resized; 24 nets routed again; 8 of 280 spares used | S04 |
| Release 1.2 timing | as the top | setup +0.108 ns, hold +0.088 ns; credit loop +0.933 ns setup at the slow corner (2.255 ns in Release 1.1) | S04 |
| tile views against flat timing | -- | within 0.003 ns (router's extraction), 0.032 ns (sign-off's) | S02 |

The record of the two long buses (track use and slack at both corners) is
[doc/bus_record.rst](doc/bus_record.rst). The runs and their records are in
[runs/README.rst](runs/README.rst).

## Equivalence

Sign-off proves each level's final netlist equal to its synthesized netlist
in full (its `equiv` check). Its comparison of the final netlist with the RTL
(`rtl`) is not a full proof at either level: in the tile 160 of 5,797 compare points, in the top 591 of 20,768 (588 in Release 1.2's), rest on 20,000 random cycles (run S04). That is where
synthesis restructured the multipliers (the tile's angular products, the
top's kappa and CORDIC products). Our own equivalence runs close the gap: the
routed netlist of each level is proved equal to the RTL with every compare
point decided, with the synthesis stages given as hints (`make
eqcheck-tile-final`, `make eqcheck-top`, both in `make own-checks`, each with
a fault copy that must fail). Two limits apply to them. The top's run holds
`scan_en` and `test_mode` at 0 and ties the tiles' `scan_in` pins to 0 as the
RTL does, and, with two clocks, it does not look for glitches or clock
crossings, which sign-off's `crossings` check covers. On Release 1.2 the
same proof (`make eqcheck-eco`) shows the change's routed netlist equal to the
patched RTL with every compare point decided; the three counter bits whose
stored value is inverted were matched without help, and Release 1.1's netlist
fails it, as it must.

## Release 1.2

Release 1.2 is Release 1.1 with the credit depth `LLR_CREDITS` set to 24,
the decoder's input buffer, made in metal alone on Release 1.1's routed top
(run record E01). The RTL and bench change as patches in
`eco/llr_credits_24/`, which make applies to a copy in the build folder;
Release 1.1's RTL, flow and scripts are unchanged, so `make signoff` rebuilds
Release 1.1 first and then runs the change's script on its final database.
Eight spare gates rewire the counter: the three flops whose reset value
changes are stored inverted behind spare inverters, and the compare with the
limit reads 24. Its sign-off configuration is `signoff/sdm_top_eco.toml`
(the top's limits and a frozen table on Release 1.1). Release 1.2 is the
layout of run S04, built by `make signoff` from commit b3e4bf5 on a clean
checkout, in which `make handoff` wrote the views of all three (42 files in
its manifest) and `signoff run --release` gave SIGNOFF PASS for `sdm_tile`
(29 checks passed), `sdm_top` (31) and `sdm_top_eco` (32), the record of S04's
figures among them. Release 1.1 (commit 9c5dce1, run S03) stays buildable and
signed off from its commit.

## Release 1.1

Release 1.1 is the layout of run S03, built by `make signoff` from commit
9c5dce1 on a clean checkout. In that checkout `make handoff` wrote the views
and `signoff run --release` gave SIGNOFF PASS at both levels (`sdm_tile` 29
checks passed, `sdm_top` 31, the record of S03's figures among them). The bus record was
regenerated by `make bus-record` from the same layout. Release 1.0 (commit
366ae97, run S02) stays buildable from its commit; its top was not signed off.

## Hand-off

`make handoff` builds, from the final databases of both levels, the GDS and LEF
of `sdm_top` and `sdm_tile`, the tile's Liberty at slow, typical and fast, the
Verilog netlists for timing and for LVS, SPEF at each extraction corner, the
SDC of each mode and a manifest into `build/handoff/`, and the GDS, netlists,
SPEF and SDC of Release 1.2's top into `build/handoff/sdm_top_eco/` (its
abstract is Release 1.1's). The integration notes
([doc/integration.rst](doc/integration.rst)) describe pins, clocks, resets,
supply, keep-outs, spare cells and the open items.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog, one module per file; `sdm_params.vh` sets the candidates per tile |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model (`make model`) |
| `tests/` | own check benches and the vector cases (`tests/cases/`) |
| `flow/` | constraints by mode, layout settings and hooks for both levels |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configurations, the specification's limits, open items (`signoff/pending`) |
| `eco/` | Release 1.2's change: patches for a copy of the sources and the script on the routed top |
| `designs/` | design descriptions read by sign-off |
| `scripts/` | own checks and generators |
| `doc/` | the plan, interface, integration notes, design review and bus record |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The build needs the machine's `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD-flow-scripts, OpenROAD, OpenSTA,
Verilator, ImageMagick for the README picture, the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3 and the synthesis, layout, simulation and equivalence
tools listed with their versions in [tools/README.rst](tools/README.rst).

## Tests

The test command is `make ci` (called by `.ci/run`). It runs the model's
self-test, sign-off's `lock`, `design` and `bench` checks at both levels and
on Release 1.2's patched copy (`signoff/sdm_top_eco.toml`, after `make
eco-design`), the
four-state reset check, the latency probe, the scan shift through every chain
of the placed tile (each own check also on a bad input that must fail), the tile
through global placement with the layout checks and the equivalence of its
netlist with the RTL, and early sign-off at both levels. `make signoff` rebuilds
every level from a clean checkout to GDS, makes Release 1.2's change on the
routed top, and runs the whole sign-off of the three configurations and the own
checks of both tops (`make signoff SIGNOFF_RECORD=--record` also writes
the figures to `runs/signoff.csv`). Sign-off and every own check run and report
before it fails, and it passes only when all three give `SIGNOFF PASS` and
every own check passes. The own checks add, after layout, the current density,
flat timing, clock report, bus record, the correlation of the flow's timing with
sign-off's (`make correlation-top`) and the equivalence of both routed netlists
with the RTL (`make eqcheck-tile-final`, `make eqcheck-top`). On Release
1.2's top they run as on the base (`mk/eco_checks.mk`): the four-state reset
check and the latency probe on the patched copy, scan shift through all 17
chains, flat timing, current density, the clock report, and the equivalence of
the routed netlist with the patched RTL.
