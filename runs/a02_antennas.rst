A02: antenna diodes at the blocks, and the strict antenna check
================================================================

Sign-off's antenna check runs the router's ``check_antennas``, which sees a
macro only through its LEF. The tile's abstract carries no antenna areas,
and the check counts a net's driver for every layer once the net has one, so
a gate whose lower metal reaches its driver only through higher metal passes
it. This record covers the runs that measured the top's GDS with the tiles
and SRAMs drawn inside it and decided the diodes of Release 2.2.

The measure
-----------

``make antenna-strict`` (``scripts/antenna_strict.py``) makes, at run time, a
copy of the kit's KLayout antenna deck with three substitutions: no net is
taken as protected as a whole, and at each metal step a net's diffusion (a
diode or a driver's drain) counts only where the metal up to that step joins
it, and then zeroes that step's ratio. The cumulative ratio of each gate is
the sum of the steps' ratios, as in the kit's deck; a gate over 220 fails,
from 200 to 220 it stands and is listed, and from 150 it is listed as near.
Beside it runs a bound of our own (``scripts/antenna_component.drc``): at
each step, all the metal of that step and the steps below that the metal up
to that step joins to the gate, over the gate area, and nothing where it
joins a diffusion. The bound also counts lower metal that reaches the gate
only through a higher metal, which no step of the kit's rule counts, so it
lies above the rule; its gates at 200 and over are listed, not failed.

``make antenna-strict-bad`` runs the same deck and judgement on five stand-in
gates: 400 on Metal1 alone (fails), the same with a diode (passes), 400 on
Metal2 whose driver only Metal3 joins (fails; the kit's own deck passes it),
210 (stands) and 190 (passes). The verdicts came out so.

X01: Release 2.1's layout rebuilt
---------------------------------

Commit 435c0e5 was built again (top area 793,085 um2, as in run S12), and
its GDS checked by the strict deck in 22 minutes: no gate at 200. The gate
``_40520_/B`` of net ``u_sector_table.row_read3[60]``, an ``or2_2`` 500 um
from its driver, an ``inv_1``, whose route climbs to TopMetal1 and meets its
driver's side only on TopMetal2, reads 182.4 at TopMetal1 (170.0 of it on
TopMetal1) in a run of the deck on a window around that net with its
reporting threshold lowered. The bound reads 354.5 on that gate: its
TopMetal1 component holds 30.7 um2 of TopMetal1, 22.0 of Metal5 and 10.6 of
Metal4 over 0.1807 um2 of gate. A measure of 256 on TopMetal1 for that gate
lies between the two; this project has no measure that gives it.

D1 to D4: trial layouts
-----------------------

Each trial ran the top's layout from global routing on, from the clock-tree
database of the rebuilt Release 2.1 flow, and was judged by sign-off's
placement, antenna, electrical and slack checks (power in D3 and D4) and by
the strict check.

===== ================================================ ============== =========== ========== ================
trial diodes                                           diode to pin   setup/hold  cell area  strict deck
===== ================================================ ============== =========== ========== ================
D1    6,162 at every block's non-constant inputs and   19.5 um mean,  +0.199 /    801,680    --
      the gates that blocks drive, legalized freely    407 um max     +0.054
D2    block inputs fixed on the nearest free site      12.0 / 355     --          --         --
      beyond the halo
D3    and gate diodes in their gate's placement group  7.7 / 41       +0.266 /    801,560    none at 200;
                                                                      +0.057                 647 near, bound
                                                                                             952
D4    and 94 at the gates of input ports, 668 at the   7.4 / 33       +0.211 /    806,340    none at 200;
      gates listed from D3                                            +0.063                 603 near, bound
                                                                                             576
===== ================================================ ============== =========== ========== ================

Near and bound count gate shapes (most gates have two). In D1, 785 diodes
stood more than 50 um from their pins: the capture registers of the sector
macros and the write copies stand in placement regions that take only their
own groups' cells, so legalization moved a diode that was no member out of
the region, up to 400 um away, and in the crowded rows at the SRAM pins the
diodes of SRAM inputs went 10 to 100 um out, 63 of them further. D2 fixed each block input's
diode on the free site nearest its pin in the first rows beyond the 10 um
halo and let legalization move the cells there aside; D3 put each gate's
diode into its gate's group. The 2,903 constant SRAM inputs get no diode of
their own: each shared tie cell stands within its run of at most eight
neighbouring pins, and its own diffusion joins the net on the lowest metal.

The bound's largest figures in D3 were the input ports' buffers (up to
1,665): a port's driver lies outside the block, so nothing joins the net
within it. D4 gave each gate of an input port a diode, and each pin of the
gates that D3 listed at 150 by the deck or 200 by the bound; 66 of those
were cells that the post-route repair makes later, which the stage before
global routing cannot reach. D4's tail was made of other gates: 460
instances, 8 of them listed, 239 gate shapes in the repair's own buffers. A
list does not converge on a layout whose routes move with every change, so
the flow takes the union of D3's and D4's lists (1,073 instances) and stops
there.

S13, D5 to D7: the clock tree, the global route and the repair's margin
-----------------------------------------------------------------------

S13 is ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit
b163b8b, the flow of D4 with the union of D3's and D4's lists (1,172 diodes
at listed gates, 127 listed instances or pins not in the layout at global
routing), in 41 minutes. The tile gave SIGNOFF PASS (28 checks). The top
gave SIGNOFF FAIL on two checks, with 28 passing:

::

    fail port_skew/func/slow_1p08V_125C/clk: 0.50945 ns (at most 0.5),
         u_sector_table.g_write_copy[4].word[56]$_DFF_P_/CLK at 3.484, mean 2.975; 1 of 141 port registers over
    fail cell_area_um2: 8.0966e+05 (at most 7.9848e+05)

Its power was 267.03 mW with the tiles (goal 267.80). The strict check found
no gate at 200, 377 gate shapes from 150 (647 in D3), and 504 over the bound
(952 in D3). Three own checks failed: ``check-floorplan-top``, since the
global route ended with one track of overflow on a Metal3 gcell edge that had
free tracks; ``correlation-top``, since the flow read eight figures more
optimistic than sign-off beyond the repair's margin, the worst at
``u_merge_west.out_min[377]`` by 105 ps against 100; and
``correlation-top-bad``, whose hold case expects one failing figure and found
nine. Every other own check passed.

The diodes are legalized after the clock tree is built, and legalization had
moved the write copies beside the sector macros, up to 33 um, away from their
leaves. D5 kept 0.15 of Metal3's tracks back in the global route instead of
0.2 (the reserve on Metal5 stays 0.1): no overflow, and detailed routing with
no violation. D6 also locked every register and every cell of the clock tree
while the diodes are legalized, and took their sites for the diodes at block
inputs: clocks, slack, electrical, parasitics, routing, antenna and power
passed (setup +0.175 ns, hold +0.062 ns, 807,320 um2); one diode stood 75 um
from its gate, whose region is full, and the strict check found no gate at
200 (401 gate shapes near, 552 over the bound). ``correlation-top`` still failed, at
``u_merge_east.out_min[367]``, 126 ps against 100: the diodes' load on the
tile-to-top paths widens the flow's known optimism there. D7 gave the
post-route repair 0.14 ns of setup in hand: the same checks passed (setup
+0.247 ns, hold +0.057 ns, 808,770 um2, the top's own power 170.43 mW), and
``correlation-top`` passed with its worst figure at 127 ps. D7's flow is the
flow of Release 2.2 (run S14).

Power
-----

The top's own power read 170.51 mW in D3, 170.53 mW in D4, 170.37 mW in D6
and 170.43 mW in D7, against 170.39 mW for Release 2.1's layout on the same
testbench (run E02). A diode adds
about 1 fF to its net.
