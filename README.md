# TAJUMULCO-SDM

TAJUMULCO-SDM is the soft demapper of a 2x2 line-of-sight MIMO backhaul modem.
It takes one 4096-QAM symbol per cycle (two spatial streams interleaved, I and Q
signed 12-bit) and returns twelve 5-bit max-log LLRs per cycle. Release 2.0 is
the 125 MHz grade, 125 Msymbol/s with `clk` at 8.0 ns; Releases 1.0 to 1.4 are
the 117.5 MHz grade. It is hardened on IHP SG13G2 as a top level, `sdm_top`,
around four copies of one hardened tile, `sdm_tile`, with thirteen SRAM macros.

![sdm_top after routing](doc/images/sdm_top.png)

The picture is the routed top of run S10, which the flow builds since commit
fbbe7a1 and which differs from Release 2.0's (run S09) only in its post-route
repair: the four tiles at the corners, each facing two sector-table macros
across a channel; the symbol and LLR buffers rotated in the middle; the
shared sector macro on the south edge.
The global route's track use is drawn in
[doc/images/sdm_top_congestion.png](doc/images/sdm_top_congestion.png).

## Status

Release 2.0 keeps the outline, pins, memories, port budgets, ring clock,
shift mode, latency and testbench of Release 1.4 and closes both levels at
8.0 ns. Release 1.4's layouts timed at 8.0 ns missed setup by 0.430 ns at the
top and 0.302 ns in the tile, mostly through the depth of the top's clock
tree (run record B20). The top's tree is now built without a distance between
buffers, with the double-spaced rule on its root level only and no new buffer
at the channel mouths, and the tile's radial weight stages take a clock edge
only when the weight changes (design plan, sections Power and clock
distribution and RTL freeze; run record S09). `make signoff
SIGNOFF_RECORD=--record` on a clean checkout of commit 1a89b62 (run S09)
rebuilt both levels to GDS, ran the whole sign-off of each and every own
check, and ended with:

- `sdm_tile`: **SIGNOFF OPEN** (25 checks pass; setup +0.240 ns, hold +0.080
  ns; 23.056 mW at 125 Msymbol/s against its goal of 24.63; 291,730 um2
  against 292,600).
- `sdm_top`: **SIGNOFF OPEN** (26 checks pass; setup +0.057 ns, hold +0.034
  ns; 258.62 mW with its four tiles against its goal of 267.80, so 2.069 nJ a
  symbol against Release 1.4's 2.142; 790,133 um2 against 798,480).

Neither level is signed off. In run S09 every limit, goal and layout, timing
and deck check passed, and the global route ended with no overflow; what
stayed open was the locked testbench's `test=reset_clk`, which stopped on its
own precondition at 8.0 ns because the scenario's random draws followed the
clock period (run record B20), and the own check `correlation-top`, which
read the flow 31 ps optimistic at one pin. In the same checkout `make
handoff` built the views, and `signoff run --release` gave SIGNOFF FAIL on
those items alone (run record S09).

Since commit a9cc847 (Release 2.0's records), the following is closed:

- The testbench's scenarios reach their own preconditions at any clock
  period. The mended testbench is `tb/renewal/sdm_top_tb.sv` (commits
  064484e, e5f3afc, 37b6791, c485b9c and c63b5b1; run records M01 and M02). It waits, with
  bounds that are bench errors, for each precondition of `reset_clk` and
  `errors`, draws the clk tick and the ring side from states of their own,
  checks the status word only where the link stands still, and keeps the
  random test's traffic running until its 2,000 words are compared. Its
  shortest reset comes with the sticky credit overflow bit set, which the
  locked copy never tests. `make
  bench-sweep` passes all ten tests over seeds 1 to 3 and 7.50 to 9.00 ns
  except the known `reset_ring` weakness above 8.70 ns, and the random test
  over seeds 1 to 40 (1,240 runs), where the locked copy fails 21. With it,
  sign-off's bench, coverage, mutant and gate-level checks pass every run on
  the RTL and on both netlists of run S10 at 8.0 ns (mutants caught: tile
  93.3 %, top 96.7 %).
- The flow's post-route timing is compared with sign-off's at every endpoint,
  and the repair keeps margins set from those residuals (run record C02).
  Run S10, `make signoff SIGNOFF_RECORD=--record` on a clean checkout of
  commit 6c3d0e5, rebuilt both levels with it: the tile exactly as in S09,
  the top at setup +0.253 ns and hold +0.048 ns, 258.67 mW and 792,434 um2.
  Every limit, goal and layout, timing and deck check passes, and all 26 own
  checks pass, `correlation-top` among them.
- The integration notes' pin table is generated from the pin file that fixes
  the top's pins, and CI checks it; the table it replaced had the west edge
  out of order.

Open: sign-off runs the locked testbench, `tb/sdm_top_tb.sv`, which is
Release 2.0's copy, so the lock check passes. Its `reset_clk` run stops on
its own precondition at 8.0 ns, and with it the mutant and gate-level checks
fail at both levels; `signoff/pending` lists them, and in run S10 both levels
are **SIGNOFF OPEN** on those items alone (tile 25 checks pass, top 26).
The locked copy is to be renewed from `tb/renewal/sdm_top_tb.sv`, and a clean
`make signoff` run on it is the ground for the next release. Until then
neither level is signed off. Release 1.4 (commit 2087c41) stays the
signed-off release of the 117.5 MHz grade.

## Targets and results

Figures are from run S10, `make signoff` on a clean checkout of commit
6c3d0e5, unless the run column names another. Power is over the sustained
window at the typical corner.

| target | specification | measured | run |
|---|---|---|---|
| compute clock, setup | 8.0 ns at slow 1.08 V 125 C, 5% OCV | tile +0.240 ns, top +0.253 ns | S10 |
| hold | met at every corner | tile +0.080 ns, top +0.048 ns | S10 |
| scan shift mode | 20 ns, timed | met at both levels; 17 chains shift intact, the routed tile's 4 chains too | S10 |
| ring clock | 25 MHz, asynchronous | timed, crossings bounded and checked | S10 |
| port budgets | in 3.8 ns, out 3.4 ns, ring 20 ns | sign-off's sdc and constrained checks pass | S10 |
| throughput | one symbol per cycle | 1.000 symbols per cycle | S10 |
| latency | at most 27 cycles | 22 cycles (176 ns) | latency probe, S10 |
| function | the testbench passes | every run at 8.0 ns on the RTL and both netlists with the mended testbench; the locked copy's `test=reset_clk` stops on its own precondition | M02, S10 |
| mutants | sign-off's bars | with the mended testbench: tile 93.3 % (control 100 %), top 96.7 % (control 90 %) | M02 |
| tile size | about 17,000 cells | 18,454 cells (4 candidates) | S10 |
| top's own size | 41,000 cells, a corrected estimate (design plan, section RTL freeze) | 41,307 cells | S10 |
| outline | 4:1, frozen at RTL freeze | tile 1526.655 x 281.36 um, top 4732.56 x 1183.14 um, pins at their frozen positions (floorplan check) | S10 |
| routing layers | tile Metal1-Metal5, top to TopMetal2 | as planned | S10 |
| power at 125 Msymbol/s | -- | tile 23.056 mW, top 258.67 mW with its four tiles (2.069 nJ a symbol) | S10 |
| static IR drop | 1.5% per level (3% per rail) | tile 0.051%, top 0.366% | S10 |
| DC current density | technology LEF limits | both levels pass (worst share 0.446 in the top, 0.084 in the tile) | S10 |
| DRC and LVS | clean | clean at both levels | S10 |
| slew, capacitance, fanout | Liberty and SDC limits | both levels pass | S10 |
| global route | no overflow before detailed routing | no overflow at either level (tightest window 148 % in S09, not read for S10) | S10 |
| flat timing | met at both corners | slow setup +0.253 ns, hold +0.153 ns; fast setup +2.814 ns, hold +0.048 ns | S10 |
| equivalence with the RTL | proved | both routed netlists proved equal, every point decided (own runs); see Equivalence | S10 |
| flow's timing against sign-off | -- | every endpoint within the repair's margins (worst optimistic +92 ps setup, +56 ps hold; margins 100 and 70 ps); S09's layout read one pin beyond its old 30 ps margin | C02, S10 |
| credit depth | 24 words from Release 1.2 on | `LLR_CREDITS` = 24 in the RTL | S10 |
| top power (own goal) | at most 267.80 mW (Release 1.4's energy a symbol) | 258.67 mW | S10 |
| top cell area (own goal) | at most 798,480 um2 (Release 1.4 + 2%) | 792,434 um2 | S10 |
| tile power (own goal) | at most 24.63 mW | 23.056 mW | S10 |
| tile cell area (own goal) | at most 292,600 um2 | 291,730 um2 | S10 |

The record of the two long buses (track use and slack at both corners) is
[doc/bus_record.rst](doc/bus_record.rst), regenerated on this layout. The
runs and their records are in [runs/README.rst](runs/README.rst).

## Equivalence

Sign-off proves each level's final netlist equal to its synthesized netlist
in full (its `equiv` check). Its comparison of the final netlist with the RTL
(`rtl`) is not a full proof at either level: in the tile 160 of 5,797 compare
points, in the top 590 of 20,432, rest on 20,000 random cycles (run S10). That
is where synthesis restructured the multipliers (the tile's angular products,
the top's kappa and CORDIC products). Our own equivalence runs close the gap:
the routed netlist of each level is proved equal to the RTL with every compare
point decided, with the synthesis stages given as hints (`make
equiv-tile-final`, `make equiv-top`, both in `make own-checks`, each with a
fault copy that must fail). Two limits apply to them. The top's run holds
`scan_en` and `test_mode` at 0 and ties the tiles' `scan_in` pins to 0 as the
RTL does, and, with two clocks, it does not look for glitches or clock
crossings, which sign-off's `crossings` check covers.

## Releases

Each release rebuilds from its commit on a clean checkout with `make signoff`,
whose last lines give the verdicts; `make handoff` then writes its views.
Releases 1.0 to 1.4 are the 117.5 MHz grade (`clk` at 8.51 ns), each signed
off against the limits in its own commit; Release 2.0 is the 125 MHz grade.

| release | commit | grade | layout | run | verdict |
|---|---|---|---|---|---|
| 1.0 | 366ae97 | 117.5 MHz | first layout | S02 | tile PASS; top not signed off |
| 1.1 | 9c5dce1 | 117.5 MHz | 1.0's floorplan, closed | S03 | PASS at both levels |
| 1.2 | 102af79 | 117.5 MHz | 1.1 changed in metal (`sdm_top_eco`), credit depth 24 | S04 | PASS at both levels and for the change |
| 1.3 | 63d80d9 | 117.5 MHz | laid out again, credit depth 24 in the RTL | S05 | tile PASS; top not signed off (goals and overflow open) |
| 1.4 | 2087c41 | 117.5 MHz | top laid out again, the tile of 1.3 | S08 | PASS at both levels |
| 2.0 | e9535d8 | 125 MHz | both levels laid out again | S09 | OPEN at both levels (the locked testbench's `reset_clk` run); the release runs fail on those items alone |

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
RTL, the integration notes' pin table against the top's pin file, and early
sign-off at both levels. `make signoff` rebuilds both levels
from a clean checkout to GDS and runs the whole sign-off of each and the own
checks (`make signoff SIGNOFF_RECORD=--record` also writes the figures to
`runs/signoff.csv`). Sign-off and every own check run and report before it
fails, and it passes only when both give `SIGNOFF PASS` and every own check
passes, as it did in run S08 (Release 1.4); in run S10 it fails on the open
rows of `signoff/pending` alone. The own checks add, after layout, the scan
shift through the routed tile, the current density, flat timing (at the port
references that sign-off's constraints chose), clock report, bus record, the
correlation of the flow's timing with sign-off's (`make correlation-top`) and
the equivalence of both routed netlists with the RTL (`make
equiv-tile-final`, `make equiv-top`), 26 with their bad inputs. `make
planned-trees` reads the kappa bundle's slack and each tile's reset arrival
flat from a finished sign-off, and `scripts/compare_lef.py` compares two LEF
abstracts of the top (run record S08).
