# TAJUMULCO-SDM

TAJUMULCO-SDM is the soft demapper of a 2x2 line-of-sight MIMO backhaul modem.
It takes one 4096-QAM symbol per cycle (two spatial streams interleaved, I and Q
signed 12-bit) and returns twelve 5-bit max-log LLRs per cycle. Releases 2.0
to 2.2 are the 125 MHz grade, 125 Msymbol/s with `clk` at 8.0 ns; Releases 1.0
to 1.4 are the 117.5 MHz grade. It is hardened on IHP SG13G2 as a top level, `sdm_top`,
around four copies of one hardened tile, `sdm_tile`, with thirteen SRAM macros.

![sdm_top after routing](doc/images/sdm_top.png)

The picture is the routed top of run S14, Release 2.2: the four tiles at the
corners, each facing two sector-table macros across a channel; the symbol and
LLR buffers rotated in the middle; the shared sector macro on the south edge.
The global route's track use of the same run, of the layout before its ECO
(see Status), is drawn in
[doc/images/sdm_top_congestion.png](doc/images/sdm_top_congestion.png).

## Status

Release 2.2 is Release 2.1 with antenna diodes at the edges of the hardened
blocks. Release 2.1's GDS, read with the tiles' and SRAMs' own metal and gates
in it, could break the kit's antenna rule on nets that cross a block's edge,
which sign-off's antenna check, reading the blocks' abstracts, does not see.
The top now puts a diode beside each non-constant input of every tile and
SRAM, beside each gate that a block output or an input port drives, and beside
the gates that earlier layouts brought near the limit (integration notes,
section Antennas; run record A02). A new own check, `make antenna-strict`,
runs a strict copy of the kit's KLayout antenna deck, in which a driver or
diode counts only from the metal that joins it, on the top's whole GDS.

The RTL, the netlists and the tile are those of Release 2.1. The top is laid
out by ECO, as in Release 2.1: the layout is made from the base netlist, the
RTL with Release 2.0's ring nodes, and after detailed routing it takes on the
netlist of record, which differs from the base only in the two ring nodes
(design plan, section RTL freeze). The diodes are placed before global
routing, so the top's routes, repair and fill are new; its clock tree is run
S10's, with every clock cell and register held in place while the diodes are
legalized.

`make signoff SIGNOFF_RECORD=--record` on a clean checkout of commit 5e2a04b
(run S14, 42 min) rebuilt both levels to GDS, ran the whole sign-off of each
and every own check, and ended with:

- `sdm_tile`: **SIGNOFF PASS** (28 checks pass; setup +0.240 ns, hold +0.080
  ns; 24.09 mW at 125 Msymbol/s against its goal of 24.63; 291,730 um2
  against 292,600).
- `sdm_top`: **SIGNOFF OPEN** (29 checks pass; setup +0.247 ns, hold +0.057
  ns; 266.80 mW with its four tiles against its goal of 267.80, so 2.134 nJ a
  symbol). The goals check is open on the cell area: 808,771 um2 against the
  own goal of 798,480 (1.3 % over), listed in `signoff/pending`; the diodes
  added about 15,700 um2 to the 793,085 of run S12. The goal is kept.

All 31 own checks pass. The strict antenna check finds no gate at the limit
of 200; 403 gate shapes stand from 150 to 200, and 548 reach 200 by the
bound that also counts lower metal joined to a gate only through higher metal,
which the kit's rule does not count (design review, section Antennas across
the blocks' edges). In the same checkout `make handoff` built the views, and
`signoff run --release` gave **SIGNOFF PASS** for the tile (29 checks) and
SIGNOFF FAIL for the top on the area goal alone (30 checks pass, its record
check among them; run record S14). Release 2.1 (run S12) gave SIGNOFF PASS
at both levels, but its GDS carries the antenna fault that sign-off does not
see; Release 2.2 protects those nets and is open on the area goal alone.

Power is read on the renewed testbench, whose workload draws its stimulus
anew: the same layouts read 2.3 % more in the top's own cells and 4.5 % more
in the tile than on Release 2.0's testbench (run W02 in run record S12). The
goals are those of Release 2.0.

## Targets and results

Figures are from run S14, `make signoff` on a clean checkout of commit
5e2a04b, unless the run column names another. Power is over the sustained
window at the typical corner.

| target | specification | measured | run |
|---|---|---|---|
| compute clock, setup | 8.0 ns at slow 1.08 V 125 C, 5% OCV | tile +0.240 ns, top +0.247 ns | S14 |
| hold | met at every corner | tile +0.080 ns, top +0.057 ns | S14 |
| scan shift mode | 20 ns, timed | met at both levels; 17 chains shift intact on the placed and the routed top, the routed tile's 4 chains too | S14 |
| ring clock | 25 MHz, asynchronous | timed, crossings bounded and checked | S14 |
| port budgets | in 3.8 ns, out 3.4 ns, ring 20 ns | sign-off's sdc and constrained checks pass | S14 |
| throughput | one symbol per cycle | 1.000 symbols per cycle | S14 |
| latency | at most 27 cycles | 22 cycles (176 ns) | latency probe, S14 |
| function | the testbench passes | every run at 8.0 ns on the RTL and both netlists at both levels | S14 |
| ring collect | a collect before done returns the previous result | every reply matches its own status byte; fails without the fix | ring-collect, S14 |
| mutants | sign-off's bars | tile 93.3 % (control 100 %), top 96.7 % (control 85 %) | S14 |
| tile size | about 17,000 cells | 18,454 cells (4 candidates) | S14 |
| top's own size | 41,000 cells, a corrected estimate (design plan, section RTL freeze) | 41,325 cells | S14 |
| outline | 4:1, frozen at RTL freeze | tile 1526.655 x 281.36 um, top 4732.56 x 1183.14 um, pins at their frozen positions (floorplan check) | S14 |
| routing layers | tile Metal1-Metal5, top to TopMetal2 | as planned | S14 |
| power at 125 Msymbol/s | -- | tile 24.09 mW, top 266.80 mW with its four tiles (2.134 nJ a symbol), on the renewed testbench | S14 |
| static IR drop | 1.5% per level (3% per rail) | tile 0.052%, top 0.383% | S14 |
| DC current density | technology LEF limits | both levels pass (worst share 0.443 in the top, 0.089 in the tile) | S14 |
| DRC and LVS | clean | clean at both levels | S14 |
| antennas | the kit's rules | sign-off's antenna check passes at both levels; the strict deck on the top's whole GDS finds no gate at 200 (403 gate shapes from 150 to 200; 548 at 200 or more by the bound, which the rule does not count) | antenna-strict, S14 |
| slew, capacitance, fanout | Liberty and SDC limits | both levels pass | S14 |
| global route | no overflow before detailed routing | no overflow at either level (tightest window 140 %, 3.8 % of the die above 100 %) | S14 |
| flat timing | met at both corners | slow setup +0.265 ns, hold +0.164 ns; fast setup +3.053 ns, hold +0.057 ns | S14 |
| equivalence with the RTL | proved | both routed netlists proved equal, every point decided (own runs); see Equivalence | S14 |
| flow's timing against sign-off | -- | every endpoint within the repair's margins (worst optimistic +127 ps setup, +58 ps hold; margins 140 and 70 ps) | S14 |
| credit depth | 24 words from Release 1.2 on | `LLR_CREDITS` = 24 in the RTL | S14 |
| top power (own goal) | at most 267.80 mW (Release 1.4's energy a symbol) | 266.80 mW | S14 |
| top cell area (own goal) | at most 798,480 um2 (Release 1.4 + 2%) | **missed**: 808,771 um2, 1.3 % over, with the antenna diodes (open in `signoff/pending`) | S14 |
| tile power (own goal) | at most 24.63 mW | 24.09 mW | S14 |
| tile cell area (own goal) | at most 292,600 um2 | 291,730 um2 | S14 |

The record of the two long buses (track use and slack at both corners) is
[doc/bus_record.rst](doc/bus_record.rst), regenerated on this layout. The
runs and their records are in [runs/README.rst](runs/README.rst).

## Equivalence

Sign-off proves each level's final netlist equal to its synthesized netlist
in full (its `equiv` check). At the top that netlist is the netlist of record,
the base netlist changed in the ring nodes. Its comparison of the final
netlist with the RTL (`rtl`) is not a full proof at either level: in the tile
160 of 5,797 compare points, in the top 492 of 20,444, rest on 20,000 random
cycles (run S14). That is where synthesis restructured the multipliers (the
tile's angular products, the top's kappa and CORDIC products). Our own
equivalence runs close the gap: the routed netlist of each level is proved
equal to the RTL with every compare point decided, with the synthesis stages
given as hints, the base synthesis' stages at the top (`make
equiv-tile-final`, `make equiv-top`, both in `make own-checks`, each with a
fault copy that must fail). Two limits apply to them. The top's run holds
`scan_en` and `test_mode` at 0 and ties the tiles' `scan_in` pins to 0 as the
RTL does, and, with two clocks, it does not look for glitches or clock
crossings, which sign-off's `crossings` check covers.

## Releases

Each release rebuilds from its commit on a clean checkout with `make signoff`,
whose last lines give the verdicts; `make handoff` then writes its views.
Releases 1.0 to 1.4 are the 117.5 MHz grade (`clk` at 8.51 ns), each signed
off against the limits in its own commit; Releases 2.0 to 2.2 are the 125 MHz
grade.

| release | commit | grade | layout | run | verdict |
|---|---|---|---|---|---|
| 1.0 | 366ae97 | 117.5 MHz | first layout | S02 | tile PASS; top not signed off |
| 1.1 | 9c5dce1 | 117.5 MHz | 1.0's floorplan, closed | S03 | PASS at both levels |
| 1.2 | 102af79 | 117.5 MHz | 1.1 changed in metal (`sdm_top_eco`), credit depth 24 | S04 | PASS at both levels and for the change |
| 1.3 | 63d80d9 | 117.5 MHz | laid out again, credit depth 24 in the RTL | S05 | tile PASS; top not signed off (goals and overflow open) |
| 1.4 | 2087c41 | 117.5 MHz | top laid out again, the tile of 1.3 | S08 | PASS at both levels |
| 2.0 | e9535d8 | 125 MHz | both levels laid out again | S09 | OPEN at both levels (the locked testbench's `reset_clk` run); the release runs fail on those items alone |
| 2.1 | bfeb2fa | 125 MHz | the tile of 2.0; the top by ECO on S10's layout, ring collect fix | S12 | PASS at both levels; its GDS carries antenna faults that sign-off does not see (run record A02) |
| 2.2 | 5e2a04b | 125 MHz | 2.1 with antenna diodes at the blocks' edges, routed again | S14 | tile PASS; top OPEN on its cell-area goal (1.3 % over) |

Releases before 1.4 measured power over the whole workload run, about half of
which is reset and table loading; from Release 1.4 on, power is measured over
its sustained window, where Release 1.3 draws 23.157 mW (tile) and 260.91 mW
(top) against its recorded 11.448 and 108.88 (run record BL1).

For each: `git clone <repository> r && cd r && git checkout <commit> && make
signoff`. At Release 1.2's commit the same command also builds the change
(`sdm_top_eco`) on Release 1.1's routed top. That change's scripts and
patches are kept in `eco/llr_credits_24` and `tools/eco_route.tcl`, and run
at that commit, 102af79; the build and CI do not read them.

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
KLayout with the kit's antenna deck (the strict antenna check),
Verilator, ImageMagick for the README picture, the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3 and the synthesis, layout, simulation and equivalence
tools listed with their versions in [tools/README.rst](tools/README.rst).

## Tests

The test command is `make ci` (called by `.ci/run`). It runs the model's
self-test, sign-off's `lock`, `design`, `bench`, `coverage` and `mutants`
checks at both levels, the four-state reset check, the latency probe, the
status unit's bench, the ring nodes' collect bench, the scan shift through
every chain of the placed tile (each own check also on a bad input that must
fail), the tile through global placement with the layout checks and the
equivalence of its netlist with the RTL, the integration notes' pin table
against the top's pin file, and early sign-off at both levels. `make signoff`
rebuilds both levels from a clean checkout to GDS and runs the whole sign-off
of each and the own checks (`make signoff SIGNOFF_RECORD=--record` also
writes the figures to `runs/signoff.csv`). Sign-off and every own check run
and report before it fails, and it passes only when both give `SIGNOFF PASS`
and every own check passes, as it did in run S12 (Release 2.1); in run S14
(Release 2.2) every own check passed and the top was open on its area goal,
so the target failed. The own checks add, after layout, the scan shift through the routed tile and the
routed top, the current density, flat timing (at the port references that
sign-off's constraints chose), clock report, bus record, the correlation of
the flow's timing with sign-off's (`make correlation-top`) and the
equivalence of both routed netlists with the RTL (`make equiv-tile-final`,
`make equiv-top`) and the strict antenna check of the top's GDS (`make
antenna-strict`, about 25 minutes, beside the top's sign-off; `make
antenna-list` adds the gates that it finds near the limit to
`flow/sdm_top/antenna_gates.txt`), 31 with their bad inputs. `make planned-trees` reads the
kappa bundle's slack and each tile's reset arrival flat from a finished
sign-off, and `scripts/compare_lef.py` compares two LEF abstracts of the top
(run record S08).
