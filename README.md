# TAJUMULCO-SDM

TAJUMULCO-SDM is the soft demapper of a 2x2 line-of-sight MIMO backhaul modem.
It takes one 4096-QAM symbol per cycle (two spatial streams interleaved, I and Q
signed 12-bit) and returns twelve 5-bit max-log LLRs per cycle at 117.5 MHz. It
is hardened on IHP SG13G2 as a top level, `sdm_top`, around four copies of one
hardened tile, `sdm_tile`, with thirteen SRAM macros.

![sdm_top after routing](doc/images/sdm_top.png)

The picture is the routed top (run S02): the four tiles at the corners, each
facing two sector-table macros across a channel; the symbol and LLR buffers
rotated in the middle; the shared sector macro on the south edge. Its global
route is drawn in [doc/images/sdm_top_congestion.png](doc/images/sdm_top_congestion.png).

## Status

The design is **not signed off**. `make signoff` on a clean checkout (run S02)
rebuilt both levels to GDS and ran the whole sign-off of each:

- `sdm_tile`: **SIGNOFF PASS**.
- `sdm_top`: not signed off. It is routed with clean DRC and LVS, and every
  check passes but two, both listed in `signoff/pending`: one setup path misses
  by 0.114 ns at the slow corner (the kappa bundle from its last divider
  register into the east tiles, 2 of 12,432 endpoints), and two pins exceed the
  slew limit (one at each of the slow and fast corners). Detailed routing was
  started with 7,238 tracks of global-route overflow left in the side gaps and
  the south channel mouths, and closed with no violation.

Each open item was taken on three times without closing; the run records
(`runs/`) give the attempts. RTL freeze is declared at commit 1d0dc07 with the
frozen outlines (design plan, section RTL freeze). Release 1.0 goes out from
this layout, and the views that `make handoff` builds are those of a routed
top that is not signed off.

## Targets and results

Figures are from run S02, `make signoff` on a clean checkout of commit 033d24a,
unless the run column names another.

| target | specification | measured | run |
|---|---|---|---|
| compute clock, setup | 8.51 ns at slow 1.08 V 125 C, 5% OCV | tile +0.624 ns; top -0.114 ns (2 endpoints, open) | S02 |
| hold | met at every corner | tile +0.073 ns, top +0.094 ns | S02 |
| scan shift mode | 20 ns, timed | met at both levels; 17 chains shift intact | S02 |
| ring clock | 25 MHz, asynchronous | timed, crossings bounded and checked | S02 |
| port budgets | in 3.8 ns, out 3.4 ns, ring 20 ns | sign-off's sdc and constrained checks pass | S02 |
| throughput | one symbol per cycle | 1.000 symbols per cycle | bench test=workload |
| latency | at most 27 cycles | 22 cycles | latency probe |
| tile size | about 17,000 cells | 18,265 cells (4 candidates) | S02 |
| top's own size | 41,000 cells, a corrected estimate (design plan, section RTL freeze) | 41,412 cells | S02 |
| starting utilization | tile 58%, top 46% | tile 68.5% placed; top 56.3% of the free rows placed | S02 |
| outline | 4:1, frozen at RTL freeze | tile 1526.655 x 281.36 um, top 4732.56 x 1183.14 um (5,599,300 um2, goal at most 5,600,000) | S02 |
| plain channels between tiles | at most 40 um | none: no two tiles abut | S02 |
| routing layers | tile Metal1-Metal5, top to TopMetal2 | as planned | S02 |
| static IR drop | 1.5% per level (3% per rail) | tile 0.032%, top 0.089% | S02 |
| DC current density | technology LEF limits | both levels pass; worst 0.119 of the limit (a top Metal1 rail), every via of the macro grid read | S02 |
| DRC and LVS | clean | clean at both levels | S02 |
| slew, capacitance, fanout | Liberty and SDC limits | tile passes; top 1 slew pin over at slow and 1 at fast (open) | S02 |
| global route | no overflow before detailed routing | top 7,238 tracks left (open) | Q01 |
| flat timing | met at both corners | fast met; slow -0.107 ns, the same kappa path as the open setup item (the reset recovery miss of P02 is met) | S02 |
| tile views against flat timing | -- | within 0.003 ns (router's extraction), 0.032 ns (sign-off's) | S02 |

The record of the two long buses (track use and slack at both corners) is
[doc/bus_record.rst](doc/bus_record.rst). The runs and their records are in
[runs/README.rst](runs/README.rst).

## Release 1.0

Release 1.0 is the layout of run S02, built by `make signoff` from commit
033d24a on a clean checkout. `sdm_tile` is signed off, and its release run
(`signoff run --release`) passes. `sdm_top` is not signed off: its release run
fails on the open setup path and the two slew pins above, which the release
bars do not accept as pending. Its DRC, LVS and every other check pass. The
views are rebuilt from a clean checkout with `make signoff` and then
`make handoff`.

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
the figures to `runs/signoff.csv`).
