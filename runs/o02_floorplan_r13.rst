O02: the top's floorplan for Release 1.3
========================================

Release 1.2's top left 7,017 tracks of overflow at global route (run records
R01 and O01). For Release 1.3 the top is laid out again from the RTL with the
credit depth of 24, and the floorplan was changed at the causes that O01
found. Every trial below was judged at global route, from the same netlist
and settings except the change named, and at 8 threads (the count of every
layout of record) unless the row says 4. The overflow is the router's own
total in its final congestion report.

Trials
------

===== ================================================================ ========= ============================
trial change                                                           overflow  notes
===== ================================================================ ========= ============================
S04   Release 1.2's layout                                             7,238     the router's report of S04
base  RTL with 24 credits, Release 1.2's floorplan, 4 threads          14,128    same placement rules, new
                                                                                 netlist and thread count
A     base, side gaps beside the macro rows held to 20 % of cells,     --        stopped: detailed placement
      kappa's named registers fenced above the shared macro (4 thr.)             of the tiles' diodes short
                                                                                 of 4,159 sites
B     base, TopMetal1 core straps 120 um apart (were 40), TopMetal1    217       the straps' via stacks to
      tracks at 3.28 um and no capacity cut on it (4 threads)                    every Metal1 rail were the
                                                                                 largest cause
c1    B, SRAM ties merged after global placement                       469       8 threads; the placement
                                                                                 repair split the ties again
c2    c1, rotated buffers' straps 60 um apart, pins frozen             230       routed with no violation;
                                                                                 sign-off below
c3    c2, ties merged after the placement repair                       187       the clock-tree stage split
                                                                                 them again; merge dropped
c4    c2, channel mouths held to 40 % over 250 um (were 30 % over      89
      150 um)
c5    c2 without the mouth blockages                                   40
c6    c5 with the planned buffer trees (run record S05)                42
c7    c6, repair margins (slew 10 %, setup -0.05 ns, hold 0.06 ns),    57        area 822,340 um2 at global
      power recovery after the clock tree                                        route (c6: 829,977)
c8    c6, the clock buffers named in full                              55        register insertion spread
                                                                                 max - mean 0.16 ns (c6: 0.90)
c9    c7 and c8, placement density 0.55                                31        area 814,214 um2
T10   c9, 70 um between each buffer pair (was 60)                      17
f1    T10 on the tile of Release 1.3 (new timing views, so a new       202       kappa's pipeline spread along
      netlist)                                                                   the west south channel
f2    f1, kappa's logic cones fenced above the shared macro            54        layout of record
f3    f2, side merges fenced beside the south tiles                    1,282
f4    f2, side merges fenced over the whole side gaps                  --        stopped: the fences left
                                                                                 too few rows (111 %)
f5    f2, side merges fenced beside the macro rows                     1,285
f6    f2 with 60 um between each buffer pair                           244       worse; 70 um kept
===== ================================================================ ========= ============================

What gained
-----------

The grid was the largest cause. Each TopMetal1 core strap dropped a via stack
onto every Metal1 rail it crossed, so a strap every 40 um blocked Metal2 to
Metal5 in a column every 20 um (VDD and VSS), and TopMetal1 itself, the only
upright layer over the tiles and the end macros, was a third straps. With the
core straps 120 um apart and the rotated buffers' own straps 60 um apart, the
router's capacity rose on TopMetal1 from 60,402 to 197,786, on Metal2 from
287,722 to 323,652 and on Metal4 from 412,463 to 460,038, and the overflow
fell from 14,128 to 217 tracks at the same thread count. The static drop of
the new grid stays far below its share (sign-off's ir check passed on layout
c2, and the design review of the Release 1.3 floorplan worked the drop and
the currents by hand).

The mouth blockages of Release 1.1 had become a cause of their own: the
placer piled the cells they pushed out just beyond them, across the channel
(c4, c5). Without them, with the planned trees, the margins and a placement
density of 0.55, and with 10 um more between the buffers of each pair, the
residue fell to 17 tracks (T10).

The tile of Release 1.3 changes its timing views, so synthesis gives the top
a slightly different netlist, and its placement spread kappa's pipeline along
the west end's south channel again (f1, 202 tracks). Fencing kappa's logic
cones (6,018 cells, the registers named ``u_kappa.*`` and the unnamed gates
that feed them) in the logic band above the shared macro took it back to 54
(f2). Fencing the side merges made it far worse (f3 to f5): their registers
then crowd the side gaps that carry the minima buses.

What is left
------------

In f2 the overflow sits at the two corners where the south channels open into
the side gaps, horizontally on Metal3 and Metal5: the capture words of the
south macro rows on their way to the ring's read-back, the west merge's
output, and the ring's table write words. The mouth is 98 um high, and these
buses together need about its whole horizontal capacity. The item stays in
``signoff/pending`` with this figure; detailed routing of f2 closes with no
violation (run record S05, the layout of f2 built again from a clean checkout).

The tie merge (c1, c3) was dropped: the router gives every constant SRAM pin
its own tie cell in its placement repair and again in its clock-tree stage.

Not tried: a narrower read-back path from the end macros, which is an RTL
change, and moving the macro rows, which the frozen outline leaves no room
for.
