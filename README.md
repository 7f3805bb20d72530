# TAJUMULCO-SDM

TAJUMULCO-SDM is the soft demapper of a 2x2 line-of-sight MIMO backhaul modem.
It takes one 4096-QAM symbol per cycle (two spatial streams interleaved, I and Q
signed 12-bit) and returns twelve 5-bit max-log LLRs per cycle at 117.5 MHz. It
is hardened on IHP SG13G2 as a top level, `sdm_top`, around four copies of one
hardened tile, `sdm_tile`, with thirteen SRAM macros.

![sdm_top after routing](doc/images/sdm_top.png)

The picture is the routed top of Release 1.4 (run S08): the four tiles at the
corners, each facing two sector-table macros across a channel; the symbol and
LLR buffers rotated in the middle; the shared sector macro on the south edge.

## Status

Release 1.4 measures power at the rated throughput: sign-off takes the
activity of the workload run's sustained window (2,000 cycles at one symbol
per cycle, after reset and table loading). From that window it gates the
register banks that were clocked on every edge but hardly changed (run record
W01), selects the table read-back word beside each macro row (design plan,
section RTL freeze; design review, section Review of the Release 1.4 table
read-back), takes out 112 top registers that always hold 0, and lays the top
out again with a leaner repair and a global route kept to the real tracks
(run records S07 and A01). `make signoff SIGNOFF_RECORD=--record` on a clean
checkout of commit 96a4167 (run S08) rebuilt both levels to GDS, ran the
whole sign-off of each and every own check, and ended with:

- `sdm_tile`: **SIGNOFF PASS** (23.157 mW at the rated throughput; 286,866
  um2). The tile is Release 1.3's layout.
- `sdm_top`: **SIGNOFF PASS** (251.76 mW with its four tiles, against its
  goal of 255.69 mW, Release 1.3's 260.91 in the same window less 2 %;
  782,827 um2 of cells against its goal of 790,000, Release 1.3 843,997).

All 26 own checks passed, the top's floorplan check among them: the global
route ends with no overflow (54 tracks in Release 1.3, 18 in run S07).
`signoff/pending` is empty. In the same checkout, `make handoff` and `signoff
run --release` for each level, one after the other, gave SIGNOFF PASS for
both (run record S08). Release 1.4 is the first signed-off top since Release
1.2.

## Targets and results

Figures are from run S08, `make signoff` on a clean checkout of commit
96a4167, unless the run column names another. Power is over the sustained
window at the typical corner.

| target | specification | measured | run |
|---|---|---|---|
| compute clock, setup | 8.51 ns at slow 1.08 V 125 C, 5% OCV | tile +0.208 ns, top +0.080 ns | S08 |
| hold | met at every corner | tile +0.058 ns, top +0.027 ns | S08 |
| scan shift mode | 20 ns, timed | met at both levels; 17 chains shift intact, the routed tile's 4 chains too | S08 |
| ring clock | 25 MHz, asynchronous | timed, crossings bounded and checked | S08 |
| port budgets | in 3.8 ns, out 3.4 ns, ring 20 ns | sign-off's sdc and constrained checks pass | S08 |
| throughput | one symbol per cycle | 1.000 symbols per cycle | S08 |
| latency | at most 27 cycles | 22 cycles | latency probe, S08 |
| tile size | about 17,000 cells | 18,265 cells (4 candidates) | S08 |
| top's own size | 41,000 cells, a corrected estimate (design plan, section RTL freeze) | 40,904 cells | S08 |
| outline | 4:1, frozen at RTL freeze | tile 1526.655 x 281.36 um, top 4732.56 x 1183.14 um; the top's LEF has Release 1.2's outline, pins, pin order and signal pin shapes | S08 |
| routing layers | tile Metal1-Metal5, top to TopMetal2 | as planned | S08 |
| power at the rated throughput | -- | tile 23.157 mW, top 251.76 mW with its four tiles | S08 |
| static IR drop | 1.5% per level (3% per rail) | tile 0.047%, top 0.367% | S08 |
| DC current density | technology LEF limits | both levels pass (worst share 0.345 in the top, 0.059 in the tile) | S08 |
| DRC and LVS | clean | clean at both levels | S08 |
| slew, capacitance, fanout | Liberty and SDC limits | both levels pass | S08 |
| global route | no overflow before detailed routing | no overflow at either level | S08 |
| flat timing | met at both corners | slow setup +0.080 ns, hold +0.027 ns; fast setup +3.456 ns, hold +0.029 ns | S08 |
| equivalence with the RTL | proved | both routed netlists proved equal, every point decided (own runs); see Equivalence | S08 |
| flow's timing against sign-off | -- | no figure more optimistic than the repair's margins; largest residual slow setup 158 ps (the flow reads worse) | S08 |
| credit depth | 24 words from Release 1.2 on | `LLR_CREDITS` = 24 in the RTL; the locked bench passes | S08 |
| top cell area (own goal) | at most 790,000 um2 | 782,827 um2 (Release 1.3 843,997) | S08 |
| top power (own goal) | at most 255.69 mW in the window (Release 1.3's 260.91 less 2%) | 251.76 mW | S08 |
| tile power (own goal) | at most 23.157 mW in the window (Release 1.3's) | 23.157 mW | S08 |
| tile cell area (own goal) | at most 287,586 um2 | 286,866 um2 | S08 |

The record of the two long buses (track use and slack at both corners) is
[doc/bus_record.rst](doc/bus_record.rst), regenerated on this layout. The
runs and their records are in [runs/README.rst](runs/README.rst).

## Equivalence

Sign-off proves each level's final netlist equal to its synthesized netlist
in full (its `equiv` check). Its comparison of the final netlist with the RTL
(`rtl`) is not a full proof at either level: in the tile 160 of 5,797 compare
points, in the top 492 of 20,432, rest on 20,000 random cycles (run S08). That is where
synthesis restructured the multipliers (the tile's angular products, the
top's kappa and CORDIC products). Our own equivalence runs close the gap: the
routed netlist of each level is proved equal to the RTL with every compare
point decided, with the synthesis stages given as hints (`make
equiv-tile-final`, `make equiv-top`, both in `make own-checks`, each with
a fault copy that must fail). Two limits apply to them. The top's run holds
`scan_en` and `test_mode` at 0 and ties the tiles' `scan_in` pins to 0 as the
RTL does, and, with two clocks, it does not look for glitches or clock
crossings, which sign-off's `crossings` check covers.

## Releases

Each release rebuilds from its commit on a clean checkout with `make signoff`,
whose last lines give the verdicts; `make handoff` then writes its views.

| release | commit | credit depth | layout | run | verdict |
|---|---|---|---|---|---|
| 1.0 | 366ae97 | 32 | first layout | S02 | tile PASS; top not signed off |
| 1.1 | 9c5dce1 | 32 | 1.0's floorplan, closed | S03 | PASS at both levels |
| 1.2 | 102af79 | 24 | 1.1 changed in metal (`sdm_top_eco`) | S04 | PASS at both levels and for the change |
| 1.3 | 63d80d9 | 24, in the RTL | laid out again | S05 | tile PASS; top not signed off (goals and overflow open) |
| 1.4 | 2087c41 | 24, in the RTL | top laid out again, the tile of 1.3 | S08 | PASS at both levels |

Releases before 1.4 measured power over the whole workload run, about half of
which is reset and table loading; from Release 1.4 on, power is measured over
its sustained window, where Release 1.3 draws 23.157 mW (tile) and 260.91 mW
(top) against its recorded 11.448 and 108.88 (run record BL1).

For each: `git clone <repository> r && cd r && git checkout <commit> && make
signoff`. At Release 1.2's commit the same command also builds the change
(`sdm_top_eco`) on Release 1.1's routed top.

## Hand-off

`make handoff` builds, from the final databases of both levels, the GDS and LEF
of `sdm_top` and `sdm_tile`, the tile's Liberty at slow, typical and fast, the
Verilog netlists for timing and for LVS, SPEF at each extraction corner, the
SDC of each mode and a manifest into `build/handoff/`. The integration notes
([doc/integration.rst](doc/integration.rst)) describe pins, clocks, resets,
supply, keep-outs, spare cells, the releases and the open items.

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
self-test, sign-off's `lock`, `design`, `bench`, `coverage` and `mutants`
checks at both levels, the four-state reset check, the latency probe, the
status unit's bench, the scan shift through every chain of the placed tile
(each own check also on a bad input that must fail), the tile through global
placement with the layout checks and the equivalence of its netlist with the
RTL, and early sign-off at both levels. `make signoff` rebuilds both levels
from a clean checkout to GDS and runs the whole sign-off of each and the own
checks (`make signoff SIGNOFF_RECORD=--record` also writes the figures to
`runs/signoff.csv`). Sign-off and every own check run and report before it
fails, and it passes only when both give `SIGNOFF PASS` and every own check
passes, as it did in run S08. The own checks add, after layout, the scan
shift through the routed tile, the current density, flat timing (at the port
references that sign-off's constraints chose), clock report, bus record, the
correlation of the flow's timing with sign-off's (`make correlation-top`) and
the equivalence of both routed netlists with the RTL (`make
equiv-tile-final`, `make equiv-top`), 26 with their bad inputs. `make
planned-trees` reads the kappa bundle's slack and each tile's reset arrival
flat from a finished sign-off, and `scripts/compare_lef.py` compares two LEF
abstracts of the top (run record S08).
