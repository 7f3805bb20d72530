A01: the top's area and global route at their causes
=====================================================

Release 1.4's first layout of record (run S07) missed the top's own goal for
cell area by 6,393 um2 (796,393 against 790,000) and left 18 tracks of
global-route overflow. This record gives the two causes found after S07, the
changes made for them and the trial layouts that judged them. All layouts
here were made from commit 073558f's RTL and later on this machine at eight
threads, from the tile of S07 (unchanged) and the top's floorplan.

Registers that always hold 0
----------------------------

Synthesis keeps every register of the RTL (tools/README.rst, ``synth.tcl``),
so that sign-off's rtl check and the equivalence check can pair them. Run once
without that policy on S07's RTL, it dropped 207 of the top's 5,352 registers
as constant or equal to another from reset on (``make registers-top`` now
makes that list). Their flops are scan flops with a reset pin, about 64 um2
each, and each without a reset also takes a share of a tie cell, a clock-tree
leaf and the scan-enable tree.

========================================= ===== ===========================================
registers                                 bits  what was done
========================================= ===== ===========================================
status word's snapshot, bits 31 to 21      37   taken out: the status unit holds only bits
and 63 to 38 (status unit)                      20 to 0 and 37 to 32, the others read 0
the control node's copy of the same bits   37   taken out in the same way
symbol buffer words, bits 31 to 25         14   taken out: the macros' data pins get 0
LLR buffer word, bits 63 and 62             2   taken out in the same way
kappa divider, remainder bits 20 to 12     14   taken out by two parameters of the divide
after stage 0 and 20 to 16 after stage 1,       stage (remainder width, low dividend bits
dividend bits shifted out of stages 0-3     8   that are always 0)
sector table's address copy per macro      72   kept: one copy beside each macro by design
each tile's reset register and the          4   kept: by design (plan, RTL freeze)
input enable's first stage
pipeline valid bits equal to another's     13   kept: each with its own pipeline
CORDIC bits fixed by the input range and    6   kept: one module serves all three stages
the arctangent constants
========================================= ===== ===========================================

With the change, synthesis of the top gives 40,921 cells and 5,240 registers
(from 41,358 and 5,352), and ``make registers-top`` lists the 95 kept ones and
one more, bit 20 of the divider's remainder after stage 2 (listed in the plan's
RTL freeze section). Sign-off's function checks (lock, design, bench,
coverage, mutants) passed on the new RTL with the locked bench unchanged; the
mutant survivors are those listed since run record F01 and S07 (the status
unit's request guard, which the own status-unit check kills, the snapshot
gate's clear term and ``discard_recorded`` of stream 1). ``make status-unit``,
``xcheck`` and ``latency`` and their bad variants behaved as before.

The top's 277 spare gates each had a tie-low cell of their own (2,010 um2).
They now stand in clusters whose inputs share one tie cell up to the kit's
fanout limit of 8: 276 gates on 86 ties (``flow/sdm_top/spare_cells.tcl``).

The first layout with both changes (trial A, from ``make final-top``) had a
cell area of 782,710 um2 at sign-off's placement check, 13,683 um2 below
S07, with setup +0.148 ns and hold +0.003 ns at sign-off's slack check. Its
global route ended with 34 tracks of overflow.

Global route
------------

S07's route and trial A's ended with single tracks over the capacity that the
router keeps after its reserve, on edges that had free tracks, scattered over
the channel mouths; the figure moved with every netlist or setting (16 to 223
tracks over the eleven routes of S06 and S07). Reading the router's log of
trial A: after its first rounds it started the whole route again on upper
layers whose tracks it takes closer than their pitch as a last resort (the
TopMetal1 and TopMetal2 tracks stand 3.28 and 4.0 um apart), and it counted
the remaining overflow against that capacity. Nine global routes were made on
trial A's placement and clock tree (its ``4_cts.odb``), each alone at four
threads:

===== ================================================================= ========= ==========
route change against the flow of trial A                                 overflow  capacity
                                                                         (tracks)  (tracks)
===== ================================================================= ========= ==========
G0    none (trial A's route)                                             34        2,413,396
G1    reserve of Metal2 to Metal5 at 0.2, 0.15, 0.1, 0.1                 17        2,632,189
G2    reserve of Metal3 and Metal5 at 0.2 and 0.1                        11        2,500,075
G3    G0 without timing weights on nets                                  10        2,413,396
G4    G0 kept to the real tracks of every layer                          2         2,339,188
G5    G2 without timing weights                                          11        2,500,075
G6    G4 without timing weights                                          2         2,339,188
G7    G4 with G2's reserve                                               0         2,425,867
G8    G7 without timing weights                                          0         2,425,867
===== ================================================================= ========= ==========

Capacity is the router's total after its reserve. G7 gave the same route at
eight threads. Kept to the real tracks (G4), the route has less capacity than
the last resort gave it but ends nearly clean; the two tracks left are on
east-west edges, and G2's lower reserve on the two horizontal layers above
the pin layers clears them. Timing weights made no difference once the route
kept to the tracks, so they stay on. The flow now keeps the route to the
tracks (the hook in tools/, ``global_route.tcl``) and sets G2's reserve in the
project's hook before global routing (``flow/sdm_top/global_route.tcl``);
placement keeps the floorplan's reserve, so the placement is unchanged.

The layout with G7's route (trial B, the flow of commit f99f9d8) ended its
global route with no overflow (the router's tightest window at 133 % of what
detailed routing can fill, 3.7 % of the die above 100 %). Detailed routing
finished with no violation, and the post-route repair added 91 load, 104 slew,
57 hold and 2 setup buffers. Sign-off's placement, slack, electrical and
corners checks on it read a cell area of 782,830 um2, setup +0.080 ns and hold
+0.027 ns, all passing. Its clean sign-off is run S08.
