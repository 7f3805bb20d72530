# TAJUMULCO-SDM

TAJUMULCO-SDM is the soft demapper of a 2x2 line-of-sight MIMO backhaul modem.
It takes one 4096-QAM symbol per cycle (two spatial streams interleaved, I and Q
signed 12-bit) and returns twelve 5-bit max-log LLRs per cycle at 117.5 MHz. It
is hardened on IHP SG13G2 as a top level, `sdm_top`, around four copies of one
hardened tile, `sdm_tile`, with thirteen SRAM macros.

![sdm_top after routing](doc/images/sdm_top.png)

The picture is the routed top (run P02): the four tiles at the corners, each
facing two sector-table macros across a channel; the symbol and LLR buffers
rotated in the middle; the shared sector macro on the south edge.

## Status

The design is **not signed off**. The tile passes sign-off at its level
(`SIGNOFF PASS`, run T05). The top is routed to a GDS with clean DRC and LVS and
meets setup and hold at every corner in both modes (run P02), and passes 29 of sign-off's
checks, levels included; its electrical check still finds a few slew and
capacitance limits exceeded on long nets in the west end. The open items
are listed in `signoff/pending`. The RTL is not frozen yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| compute clock, setup | 8.51 ns at slow 1.08 V 125 C, 5% OCV | tile +0.989 ns, top +0.243 ns slack | T05, P02 |
| hold | met at every corner | tile +0.056 ns, top +0.067 ns (fast) | T05, P02 |
| scan shift mode | 20 ns, timed | top +2.75 ns setup; 17 chains shift intact | P02 |
| ring clock | 25 MHz, asynchronous | timed, crossings bounded and checked | P02 |
| port budgets | in 3.8 ns, out 3.4 ns, ring 20 ns | sign-off's sdc and slack checks pass | P02 |
| throughput | one symbol per cycle | 1.000 symbols per cycle | bench test=workload |
| latency | at most 27 cycles | 22 cycles | latency probe |
| tile size | about 17,000 cells | 18,265 cells (4 candidates) | T01 |
| top's own size | about 15,000 cells | about 41,000 cells (missed: twelve LLR products, 5,100 registers) | synthesis |
| starting utilization | tile 58%, top 46% | tile 68.4% placed; top 46.7% at first placement, 54.3% after the congestion work | T03, P01, P02 |
| outline | 4:1, never grows after RTL freeze | 4732.56 x 1183.14 um (not frozen yet) | P01 |
| plain channels between tiles | at most 40 um | none: no two tiles abut | P01 |
| routing layers | tile Metal1-Metal5, top to TopMetal2 | as planned | T05, P02 |
| static IR drop | 1.5% per level (3% per rail) | tile within limit, top 0.09% | T05, P02 |
| DC current density | technology LEF limits | tile passes (Metal1 rails at 0.041 of the limit); the check cannot read the top's macro via stacks yet | T05, P02 |
| DRC and LVS | clean | clean at both levels | T05, P02 |
| slew, capacitance | Liberty and SDC limits | tile passes; top 12 slew and 3 capacitance pins over | T05, P02 |
| flat timing | met at both corners | fast met; slow -0.003 ns on a reset-synchronizer recovery | P02 |

The record of the two long buses (track use and slack at both corners) is
[doc/bus_record.rst](doc/bus_record.rst).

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
