# TAJUMULCO-SDM

TAJUMULCO-SDM is the soft demapper of a 2x2 line-of-sight MIMO backhaul modem.
It takes one 4096-QAM symbol per cycle (two spatial streams interleaved, I and Q
signed 12-bit) and returns twelve 5-bit max-log LLRs per cycle at 117.5 MHz. It
is hardened on IHP SG13G2 as a top level, `sdm_top`, around four copies of one
hardened tile, `sdm_tile`, with thirteen SRAM macros.

![sdm_top after global placement](doc/images/sdm_top.png)

The picture is the top after global placement (run P01): the four tiles (red)
at the corners, each facing two sector-table macros; the symbol and LLR buffers
rotated in the middle; the shared sector macro on the south edge.

## Status

The design is **not signed off**. The tile has reached GDS and passes every
layout, timing, logic and deck check of sign-off at its level (run T04); the
top has reached global placement (run P01) and its clock tree, routing and
sign-off are the open work. What is open is listed in `signoff/pending` and in
the table below.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| compute clock, setup | 8.51 ns at slow 1.08 V 125 C, 5% OCV | tile +0.811 ns slack; top not routed | T04 |
| hold | met at fast | tile +0.063 ns; top not routed | T04 |
| scan shift mode | 20 ns, timed | tile +1.200 ns setup | T04 |
| ring clock | 25 MHz, asynchronous | constrained; top not routed | early sign-off |
| port budgets | in 3.8 ns, out 3.4 ns, ring 20 ns | in the constraints, early sign-off passes at both levels | CI |
| throughput | one symbol per cycle | 1.000 symbols per cycle | bench test=workload |
| latency | at most 27 cycles | 22 cycles | latency probe |
| tile size | about 17,000 cells | 18,265 cells (4 candidates) | T01 |
| top's own size | about 15,000 cells | about 41,000 cells (missed: twelve LLR products, 5,100 registers) | synthesis |
| starting utilization | tile 58%, top 46% | tile 68.4% placed, 70.75% final; top 46.7% | T03, T04, P01 |
| outline | 4:1, never grows after RTL freeze | 4732.56 x 1183.14 um (not frozen yet) | P01 |
| routing layers | tile Metal1-Metal5, top to TopMetal2 | tile routed on Metal2-Metal5 | T04 |
| static IR drop | 3% per rail, 1.5% per level | not measured by sign-off yet | open |
| DC current density | technology LEF limits | tile Metal1 rails at 1.06 of the limit, grid changed, to be measured again | own check |
| DRC and LVS | clean | tile clean | T04 |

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
| `doc/` | the plan, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The build needs the machine's `signoff` command (the project's sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD-flow-scripts, OpenROAD, Verilator, the
IHP SG13G2 kit in `$PDK_ROOT`, Python 3 and the synthesis, layout, simulation
and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst).

## Tests

The test command is `make ci` (called by `.ci/run`). It runs the model's
self-test, sign-off's `lock`, `design` and `bench` checks at both levels, the
four-state reset check, the latency probe, the scan shift through every chain
of the placed tile (each own check also on a bad input that must fail), the tile
through global placement with the layout checks and the equivalence of its
netlist with the RTL, and early sign-off at both levels. `make signoff` rebuilds
every level from a clean checkout and runs the whole sign-off and the own checks.
