# TAJUMULCO-SDM

TAJUMULCO-SDM is the soft demapper of a 2x2 line-of-sight MIMO backhaul modem.
It takes one 4096-QAM symbol per cycle (two spatial streams interleaved, I and Q
signed 12-bit) and returns twelve 5-bit max-log LLRs per cycle at 117.5 MHz. It
is hardened on IHP SG13G2 as a top level, `sdm_top`, around four copies of one
hardened tile, `sdm_tile`, with thirteen SRAM macros.

![sdm_top after routing](doc/images/sdm_top.png)

The picture is the routed top (run S03): the four tiles at the corners, each
facing two sector-table macros across a channel; the symbol and LLR buffers
rotated in the middle; the shared sector macro on the south edge. Its global
route is drawn in [doc/images/sdm_top_congestion.png](doc/images/sdm_top_congestion.png).

## Status

Both levels are **signed off**. `make signoff` on a clean checkout of commit
9c5dce1 (run S03) rebuilt both levels to GDS, ran the whole sign-off of each
and every own check, and ended with:

- `sdm_tile`: **SIGNOFF PASS**.
- `sdm_top`: **SIGNOFF PASS**.

Every own check passed, each also seen to fail on a bad input (run record
S03). One item stays open in `signoff/pending` as the project's own row,
outside what sign-off judges: the top's global route leaves 7,017 tracks of
overflow in the side gaps and the south channel mouths, and detailed routing
starts with it and closes with no violation (run records R01 and O01).

The top was closed by timing its post-route repair on the parasitics that
sign-off reads (run records C01 and R01). RTL freeze is declared at commit
1d0dc07 with the frozen outlines (design plan, section RTL freeze), and no RTL
changed since.

## Targets and results

Figures are from run S03, `make signoff` on a clean checkout of commit
9c5dce1, unless the run column names another.

| target | specification | measured | run |
|---|---|---|---|
| compute clock, setup | 8.51 ns at slow 1.08 V 125 C, 5% OCV | tile +0.624 ns, top +0.109 ns | S03 |
| hold | met at every corner | tile +0.073 ns, top +0.088 ns | S03 |
| scan shift mode | 20 ns, timed | met at both levels; 17 chains shift intact | S03 |
| ring clock | 25 MHz, asynchronous | timed, crossings bounded and checked | S03 |
| port budgets | in 3.8 ns, out 3.4 ns, ring 20 ns | sign-off's sdc and constrained checks pass | S03 |
| throughput | one symbol per cycle | 1.000 symbols per cycle | bench test=workload |
| latency | at most 27 cycles | 22 cycles | latency probe |
| tile size | about 17,000 cells | 18,265 cells (4 candidates) | S03 |
| top's own size | 41,000 cells, a corrected estimate (design plan, section RTL freeze) | 41,412 cells | S03 |
| starting utilization | tile 58%, top 46% | tile 68.5% placed; top 56.3% of the free rows placed | S03 |
| outline | 4:1, frozen at RTL freeze | tile 1526.655 x 281.36 um, top 4732.56 x 1183.14 um (5,599,300 um2, goal at most 5,600,000) | S03 |
| plain channels between tiles | at most 40 um | none: no two tiles abut | S03 |
| routing layers | tile Metal1-Metal5, top to TopMetal2 | as planned | S03 |
| static IR drop | 1.5% per level (3% per rail) | tile 0.032%, top 0.089% | S03 |
| DC current density | technology LEF limits | both levels pass; worst 0.119 of the limit (a top Metal1 rail), every via of the macro grid read | S03 |
| DRC and LVS | clean | clean at both levels | S03 |
| slew, capacitance, fanout | Liberty and SDC limits | both levels pass; the top's worst SRAM input slew 0.283 ns against 0.595 (slow) | S03 |
| global route | no overflow before detailed routing | top 7,017 tracks left (open) | R01, O01 |
| flat timing | met at both corners | met; slow setup +0.109 ns, hold +0.263 ns; fast setup +3.628 ns, hold +0.088 ns | S03 |
| equivalence with the RTL | proved | both routed netlists proved equal, every point decided (own runs); see Equivalence | S03 |
| flow's timing against sign-off | -- | setup 61 to 181 ps pessimistic on the 50 worst endpoints, hold within 17 ps, slews within 13 ps | C01, S03 |
| tile views against flat timing | -- | within 0.003 ns (router's extraction), 0.032 ns (sign-off's) | S02 |

The record of the two long buses (track use and slack at both corners) is
[doc/bus_record.rst](doc/bus_record.rst). The runs and their records are in
[runs/README.rst](runs/README.rst).

## Equivalence

Sign-off proves each level's final netlist equal to its synthesized netlist
in full (its `equiv` check). Its comparison of the final netlist with the RTL
(`rtl`) is not a full proof at either level: in the tile 160 of 5,797 compare points, in the top 591 of 20,768, rest on 20,000 random cycles (run S03). That is where
synthesis restructured the multipliers (the tile's angular products, the
top's kappa and CORDIC products). Our own equivalence runs close the gap: the
routed netlist of each level is proved equal to the RTL with every compare
point decided, with the synthesis stages given as hints (`make
eqcheck-tile-final`, `make eqcheck-top`, both in `make own-checks`, each with
a fault copy that must fail). Two limits apply to them. The top's run holds
`scan_en` and `test_mode` at 0 and ties the tiles' `scan_in` pins to 0 as the
RTL does, and, with two clocks, it does not look for glitches or clock
crossings, which sign-off's `crossings` check covers.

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
SDC of each mode and a manifest into `build/handoff/`. The integration notes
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
self-test, sign-off's `lock`, `design` and `bench` checks at both levels, the
four-state reset check, the latency probe, the scan shift through every chain
of the placed tile (each own check also on a bad input that must fail), the tile
through global placement with the layout checks and the equivalence of its
netlist with the RTL, and early sign-off at both levels. `make signoff` rebuilds
every level from a clean checkout to GDS and runs the whole sign-off of both
levels and the own checks (`make signoff SIGNOFF_RECORD=--record` also writes
the figures to `runs/signoff.csv`). Sign-off and every own check run and report
before it fails, and it passes only when both levels give `SIGNOFF PASS` and
every own check passes. The own checks add, after layout, the current density,
flat timing, clock report, bus record, the correlation of the flow's timing with
sign-off's (`make correlation-top`) and the equivalence of both routed netlists
with the RTL (`make eqcheck-tile-final`, `make eqcheck-top`).
