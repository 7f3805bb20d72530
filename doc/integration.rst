Integration notes
=================

``sdm_top`` sits between the equalizer and phase tracker to the north and the LDPC
decoder to the south. Symbols and block estimates come in on the north edge, LLR
words and credits cross the south edge, and the register ring and the scan ports
use the west edge. The outline derived in the design plan (section Floorplan)
was frozen at RTL freeze (design plan, section RTL freeze) and every signal pin
stays where Release 1.2 put it. The rules below are what the surrounding design and its
software must keep. Port timing and the ring map are in the interface
specification, the reset sequence in the design plan (section Resets).

Pins
----

The die is 4732.56 um wide and 1183.14 um high. Every signal pin is fixed by
the layout flow's ``flow/sdm_top/pin_positions.tcl``, which holds each pin where
Release 1.2's routed top put it, and sign-off's floorplan check holds the
positions from release to release. Coordinates are pin centres in um from the
lower left corner of the die, x along the north and south edges and y along the
west edge. A north or south pin is a Metal2 rectangle 0.20 um wide that reaches
0.72 um in from the edge, centred on the grid x = 0.48 + 0.96k um. A west pin is
a Metal3 rectangle of the same size, centred on the grid y = 0.42 + 0.84k um.
The table gives each port's first and last bit along its edge. The bits of a
bus are neither in index order nor evenly spaced, and ``sym_i`` and ``sym_q``
interleave, as do ``llr_data``, ``llr_stream`` and ``llr_last``, so each bit's
place is taken from the LEF. The table is generated from the pin file by
``make pin-table``, and ``make pin-table-check`` (run in CI) fails when the two
differ.

.. include:: pins_top.rst

The supply pins are described under Supply.

Clocks
------

======== ===================== ======= ======= ================================================
clock    pin                   func    shift   drives
======== ===================== ======= ======= ================================================
clk      north, x 2356.32      8.0 ns  20 ns   every top register and SRAM, and the ``clk`` pins
                                               of the four tiles
ring_clk west, y 844.62        40 ns   20 ns   the ring nodes, including the ring side of their
                                               handshakes, and the ring reset synchronizer
======== ===================== ======= ======= ================================================

The two clocks are asynchronous, and each tree is rooted at its own pin. The
``clk`` tree starts at the middle of the north edge and balances each tile's
clock pin against the tile's own insertion delay. The ring nodes sit in the
middle's logic band, so the ``ring_clk`` tree runs from the west edge along the
north channel to them.

``ring_clk`` runs at 25 MHz or slower. It may stop between packets and while
``ring_rst_n`` is low. ``clk`` runs at its rated period from a start's byte 11
until its done is collected, and for 16 ``clk`` cycles after ``ring_rst_n``
asserts, because a table access that a ring reset withdraws still completes on
the ``clk`` side.

The port budgets of the interface specification count from the mean arrival of
each clock at the block's registers. The chip's clock tree must therefore treat
each clock pin as a sink with the block's insertion delay behind it. That
delay is given per corner below, from the clock report of run S14, Release
2.2 (late arrival at each sink, in ns; a tile's figure is at its ``clk`` pin,
and its own tree adds 1.47 to 1.70 ns at the slow corner and 0.57 to 0.67 ns
at the fast one). Release 2.2's top keeps the clock tree of run S10, built
before the antenna diodes and held in place while they are placed; its
routing is new, so its figures are its own (Release 2.1 read 3.12 ns mean at
the top's registers at the slow corner, run S12). The tree is new in each
release that is laid out again from placement. Release 1.4's tree reached the top's
registers at 4.02 ns (mean, slow corner) and its tiles' pins at 2.22 to 2.30
ns (run S08).

======== ===================== ================== ================== ==============
clock    corner                top registers      SRAM clock pins    tile clk pins
                               min / mean / max   min to max         min to max
======== ===================== ================== ================== ==============
clk      slow, 1.08 V, 125 C   2.81 / 3.07 / 3.52 1.96 to 2.56       1.25 to 1.37
clk      fast, 1.32 V, -40 C   1.17 / 1.29 / 1.49 0.81 to 1.13       0.52 to 0.59
ring_clk slow, 1.08 V, 125 C   1.56 / 1.67 / 1.71 --                 --
ring_clk fast, 1.32 V, -40 C   0.62 / 0.69 / 0.72 --                 --
======== ===================== ================== ================== ==============

Supply
------

The block has one supply pair, VDD and VSS. The SRAMs' ``VDD!`` and ``VDDARRAY!``
pins are joined to VDD and their ``VSS!`` pins to VSS inside the block, so the
array supply cannot be fed apart. The supply pins are the TopMetal2 straps of
the top's grid. They run east to west over the whole die width, 6.0 um wide,
and alternate between the nets every 30 um, so each net repeats at a 60 um
pitch:

==== ========= ====== ================================ =====
net  layer     width  centres (um)                     count
==== ========= ====== ================================ =====
VSS  TopMetal2 6.0 um y = 30.12 + 60k, k = 0 to 18     19
VDD  TopMetal2 6.0 um y = 60.12 + 60k, k = 0 to 18     19
==== ========= ====== ================================ =====

A shorter VSS strap on TopMetal2, 6.0 um wide at y 1155.00 to 1161.00 um and x
1823.76 to 2906.96 um, above the middle buffers, belongs to the VSS pin as well.
The straps end on the west and east die edges, where the chip's TopMetal2
supply lines join them. TopMetal2 is the kit's top metal, so nothing of the
chip passes over the block. The placed DEF also lists the ends of the TopMetal1
straps at the north and south edges and the ends of the Metal1 rails at the
west and east edges among the supply pin shapes. The grid declares only the
TopMetal2 straps as pins, and the hookup is planned on them alone.

Inside, the TopMetal2 straps feed TopMetal1 straps (3.2 um wide, north to south,
120 um apart for each net from Release 1.3 on, 40 um before), which feed the
Metal1 rails (0.44 um) of the rows. From Release 2.0 on, the strap nearest each
end's inner edge takes no via stacks onto the rails, which keeps the channel
mouths open for signals; the rails there are fed from the same net's straps
120 um away.
The upright SRAMs take their supply through Metal5 straps (2.0 um, 20 um pitch)
across their Metal4 pins, and the rotated buffers through their own TopMetal1
straps (3.2 um, 60 um apart from Release 1.3 on, 20 um before). The core's TopMetal1 straps drop onto the tiles'
Metal5 supply pins.

The static IR-drop limit of each rail is shared between the two levels as
follows.

===== ===== =============================================== ==================
level share measured between                                 worst static drop
===== ===== =============================================== ==================
tile  1.5%  the tile's Metal5 supply pins and its cells     0.052% (run S14)
top   1.5%  the TopMetal2 straps and the top's cells, SRAM  0.383% (run S14)
            supply pins and tile supply pins
===== ===== =============================================== ==================

The drops are sign-off's static analysis with ideal supplies on the pins of
each level, at the power of the sustained window below, so a chip adds the
drop of its own grid up to the block's TopMetal2 straps on top of them. The
DC current of every supply shape and via stays within the technology LEF's
limits (worst share 0.443 in the top and 0.089 in the tile; ``make
check-current`` on run S14).

Power
-----

Power is given at the rated throughput, one symbol per cycle at 125 MHz,
from the activity of the workload run's sustained window (the bench's
``test=workload`` run from 38,676 to 54,676 ns, 2,000 cycles at one symbol
a cycle on both streams, after the tables and weights are loaded) at the
typical corner (1.20 V, 25 C), as sign-off measures it, on the testbench of
Releases 2.1 and 2.2.

=========== ========== ==============================================
level       power      run
=========== ========== ==============================================
sdm_tile    24.09 mW   S14 (Release 2.2)
sdm_top     266.80 mW  S14, the four tiles included (96.37 mW)
=========== ========== ==============================================

That is 2.134 nJ a symbol for the top with its tiles. Release 2.1's testbench
draws the workload's stimulus anew, and the same layouts read more on it than
on Release 2.0's: the tile 24.09 against 23.056 mW, the top's own cells of
run S10 170.34 against 166.45 mW (run record S12). On Release 2.0's
testbench, Release 2.0 read 258.62 mW (2.069 nJ a symbol), and of the top's
own 166.39 mW the nine sector macros took 77.6 mW, the four two-port buffers
24.9 mW, the clock tree 14.3 mW and the logic and repair buffers the rest
(run record S09). Release 1.4 read 2.142 nJ (251.76 mW at 117.5 MHz, run S08).
Releases before 1.4 were measured over the
whole workload run, about half of which is reset and table loading, and read
about half as much (Release 1.3: 11.448 and 108.88 mW on the whole run,
23.157 and 260.91 mW in the window, run record BL1).

Antennas
--------

From Release 2.2 on, the top protects every net that crosses the edge of a
hardened block, since the router's antenna check sees neither the gates and
wires inside the tiles and SRAMs nor where a driver inside a block joins its
net. Before global routing the layout puts an ``sg13g2_antennanp`` diode
(the counts are those of run S14, Release 2.2)

* beside each non-constant input of each tile and SRAM (1,716), on the free
  site nearest the pin beyond the block's 10 um halo;
* beside each gate that a tile or SRAM output drives (4,446);
* beside each gate that an input port of the top drives (94), since the
  chip's driver of such a net joins it only through the chip's own metal;
* beside the gates of the top's own cells that earlier layouts brought near
  the limit (``flow/sdm_top/antenna_gates.txt``, 1,172 diodes).

The 2,903 constant SRAM inputs (test and delay pins) are held by tie cells
shared in runs of at most eight neighbouring pins, each tie standing within
its run, and have no diode of their own. A diode stands 7.5 um from its pin
on average and 75 um at most (run S14). The tile's own layout is unchanged:
the metal between a tile pin and the gates behind it is judged by the tile's
own antenna check, and the top's diode beside the pin joins it from the pin's
layer up.

Sign-off's antenna check passes, and the own check ``make antenna-strict``
runs a strict copy of the kit's KLayout antenna deck on the top's whole GDS,
tiles and SRAMs drawn in it, in which a driver or diode counts only from the
metal that joins it. Its result for Release 2.2 is in the README (section
Targets and results) and in run record S14. A chip that routes its own metal
over the block adds nothing to these nets; the chip's nets into the top's
input ports meet a diode at their first gate.

Blockages and keep-outs
-----------------------

Signals are routed on Metal2 to TopMetal2 and the rails on Metal1 over the whole
outline, so the chip routes nothing across the block.

The kit's rule TM2.bR asks for 5 um between a TopMetal2 line and a line wider
than 2.5 um that runs beside it for more than 50 um. The router's LEF lacks the
rule, so the layout places a 3 um routing obstruction along each side of every
TopMetal2 supply strap wider than 2.5 um, and the router keeps its usual 2 um
from it. Chip wiring on TopMetal2 that runs beside the block's straps where they
leave the west and east edges keeps the same 5 um.

The layout sets no halo around the block itself. The rows stop 15.36 um inside
the west edge, 15.60 um inside the east edge and 15.12 um inside the north and
south edges, and that margin holds only pins, wires and the ends of the grid.
The Metal1 rails reach the west and east edges, so chip cells placed against
those edges must share the block's rail positions or keep clear of them. Inside
the block every tile and SRAM keeps a 10 um halo free of cells and a 2 um halo
in the grid, which matters only to the block's own layout.

Resets
------

``rst_n`` is shared with the decoder's credit-link state and with the tracker's
estimate sideband. The credit counter restarts at ``LLR_CREDITS``, which is right
only if the decoder's buffer restarts empty at the same time, and the block
pairing restarts from zero, which is right only if the tracker forgets its pending
estimates too.

The equalizer does not restart with ``rst_n``. After a reset each stream therefore
drops everything up to and including its first ``sym_last``, and the tracker sends
estimates only for blocks that start after that point. An estimate sent for the
dropped block is counted as stray if it comes before the next block ends, but
pairs with that next block otherwise, so the tracker must not send it.

Both resets are asserted at power-up and can be released in either order. Each
goes only to its own two-stage synchronizer, so it can be driven asynchronously.
``rst_n`` must stay low for at least four ``clk`` cycles with ``clk`` running,
because the SRAM controls are cleared synchronously from a reset copy that
needs three edges to act. ``ring_rst_n`` asserts asynchronously and needs no
clock, but its release takes two ``ring_clk`` edges. ``ring_in_valid`` must
therefore be low at the first two ``ring_clk`` edges that sample ``ring_rst_n``
high, and the first packet starts at the third (interface specification,
section Ring packets and resets). Each reset can be applied alone, and neither
touches the table or the weights.

Symbols and estimates
---------------------

* A block holds 1 to 256 symbols.
* The estimate for a block comes no earlier than the cycle of its ``sym_last``.
* At most 8 blocks of a stream may lie between a block's ``sym_last`` and the issue
  of its last symbol, and a stream's buffer holds 512 symbols. A block that finds
  either full is discarded and flagged in the status word. A discard on a full
  block list also shifts the estimate pairing by one block until the next
  ``rst_n``, so this limit must never be reached in operation.

Credits
-------

The decoder's input buffer holds at least ``LLR_CREDITS`` words: 32 in Releases
1.0 and 1.1, 24 in Releases 1.2 and 1.3 (section Releases). A project
that changes ``LLR_CREDITS`` keeps it at 63 or less, because the credit counter
and its field in the status word are 6 bits wide. The decoder drives
``llr_credit`` high for one cycle per word it frees and can hold it high in
consecutive cycles. A credit beyond the words actually sent is dropped and sets
the credit overflow bit. For full rate, credits must come back within the bound
given in the interface specification (section Credit link): the credit for each
word sampled no later than the 28th edge after the edge that raised its
``llr_valid`` at 32 credits, and the 20th at 24.

Table and weights
-----------------

After power-up the table and the weights are undefined. Software loads the table
and then writes both weight shadows and commits them, all before the first
symbol. The largest radius is 2896, so only radius bins 0 to 22 (sectors 0 to 367)
can be addressed, and those sectors must be loaded. ``rst_n`` and ``ring_rst_n`` both
keep the table and the committed weights. Both sequences are worked out byte by
byte in the interface specification (sections Loading the table and Committing
the weights).

Weights can change during traffic. Software writes both shadows, commits, and
collects until done. Each stream moves to the new set at its next block, and a
block never mixes sets. A commit waits while the older set is still in use, so
done can take as long as the longest block in flight.

A table sector must only be rewritten while no traffic uses it, because its nine
macro words are written one ring access at a time.

A ring table access, read or write, waits for a cycle in which the scheduler
issues nothing. Under an uninterrupted full feed a symbol issues in every cycle,
so the access does not complete before the feed pauses. This is the rule that
protects the symbol rate, and software places table loads and checks in gaps of
the traffic.

Ring
----

Every start is followed by collects until done = 1, and a start answered with
busy = 1 is sent again. After ``ring_rst_n`` the done flags are cleared, and software
repeats any access whose done it had not yet collected. Repeating a table write,
a snapshot, a clear or a commit is harmless.

Scan
----

In functional operation ``scan_en`` and ``test_mode`` are held at 0. For scan,
``test_mode`` is 1, which bypasses the reset synchronizers, and both clocks shift at
20 ns. ``scan_en`` is also the test enable of every clock gate. The 17 chains run
from ``scan_in`` to ``scan_out`` on the west edge and never mix the two clock
domains. Chains 0 to 15 shift on ``clk`` and pass through the tiles, and chain 16
shifts on ``ring_clk``. Their lengths are in the design plan (section Test).

Hand-off views
--------------

``make handoff`` builds these views into ``build/handoff/``, together with a
manifest of the files. The corners are slow (1.08 V, 125 C), typical (1.20 V,
25 C) and fast (1.32 V, -40 C), and the SRAMs' fast model is characterized at
-55 C. A view whose figures rest on the SRAMs' typical-only or abstract models
is an estimate.

=========================== ================================================
view                        content
=========================== ================================================
GDS                         ``sdm_top`` with the tiles merged, and ``sdm_tile``
LEF                         abstracts of ``sdm_top`` and ``sdm_tile``
Liberty                     timing models of ``sdm_tile`` at slow, typical and
                            fast
Verilog for timing          netlists of both levels after routing, signal
                            connections only
Verilog for LVS             netlists of both levels after routing, with the
                            supply connections and the physical cells
SPEF                        parasitics of both levels at each extraction
                            corner
SDC                         constraints of both levels by mode (``func``,
                            ``shift``)
=========================== ================================================

The ring map is in the interface specification (section Register map) and the
bus record in its own document; neither is built by ``make handoff``. The
manifest marks as estimates the slow and fast SPEF and Liberty of the tile,
whose capacitance is the kit's nominal extraction scaled by 1.12 and 0.88, and
every SPEF of the top, where the tiles and SRAMs enter as abstracts.

The tile's Liberty views are held to the tile's own flat timing on every port
path by ``make tile-view-check``, which times each port's setup, hold and
clock-to-output once through the view and once through the routed netlist with
its parasitics. On run S01 they agree within 0.003 ns at all three corners with
the router's extraction, from which the views are written. With sign-off's
extraction the worst difference is 0.032 ns, at ``cand[131]`` at the slow
corner, where the view's setup is that much optimistic and its hold as much
pessimistic.

Spare cells and ECOs
--------------------

Both levels carry spare gates for metal-only changes, about 0.5% of their own
cells, placed after global placement: 107 in each tile and 280 in the top
(run P03). The kinds are taken in turn from
``sg13g2_inv_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_2`` and ``sg13g2_xor2_1``.
There are no spare flops, because a spare flop would be an unclocked register.
In the tile the spares sit on an even grid over the core. In the top they sit
on a grid over the core that leaves out every point within 12 um of a tile or
SRAM, so they spread over the middle band and the channels.

Spare n is the instance ``spare_<n>``, and its output is left open. In the
tile, its signal inputs are tied low through its own tie cell
``spare_tie_<n>`` on the net ``spare_low_<n>``. In the top from Release 1.4
on, the spares stand in clusters, one cluster a grid point, and the inputs of
a cluster's gates share one tie cell ``spare_tie_<c>`` on the net
``spare_low_<c>``, at most eight inputs a tie (the kit's fanout limit); the
top of Release 1.4 has 276 spares in 86 clusters. The gates, their tie cells
and the nets are kept from optimisation, so no repair step removes, resizes or
reconnects them.

An ECO reaches a spare in metal alone. The change takes the spares nearest the
logic it alters, moves the inputs it needs off their tie net onto the new
drivers, connects the outputs, and routes the new connections, so the base
layers of the GDS stay as they are. A change inside the tile changes the one
tile master and therefore all four tiles, and the tile's views are rebuilt
before the top takes them.

Release 1.2 used eight of the top's 280 spares for its change (run record
E01). Releases 1.3 and 1.4 are new layouts with their own spares (276 in the
top of Release 1.4, 107 in each tile), all of them free.

Releases
--------

Releases 1.0 to 1.2 share one layout of ``sdm_top``: Release 1.2 differs from
Release 1.1 in metal only (sign-off's frozen check on Release 1.1's final
database: no cell added, removed, moved or resized, 24 nets routed again).
Release 1.3 is laid out again from RTL that carries the credit depth of 24: its
cells, placement, clock tree, scan chains and routing are new, while its
outline, its pins, their order and their positions, its supply pins and the
tile's outline and pins equal Release 1.2's (run record S05 compares the
abstracts).

========= =============== ==================================== =============================
release   ``LLR_CREDITS`` latest credit sample for full rate   hand-off views
========= =============== ==================================== =============================
1.0, 1.1  32              28th edge after the ``llr_valid``    ``make handoff`` at the
                          edge                                 release's commit (README,
                                                               section Releases)
1.2       24              20th edge after the ``llr_valid``    ``make handoff`` at commit
                          edge                                 102af79, ``sdm_top_eco``
1.3       24              20th edge after the ``llr_valid``    ``make handoff`` at commit
                          edge                                 63d80d9
1.4       24              20th edge after the ``llr_valid``    ``make handoff`` at commit
                          edge                                 2087c41
2.0       24              20th edge after the ``llr_valid``    ``make handoff`` at commit
          (125 MHz)       edge                                 e9535d8
2.1       24              20th edge after the ``llr_valid``    ``make handoff`` at commit
          (125 MHz)       edge                                 bfeb2fa
2.2       24              20th edge after the ``llr_valid``    ``make handoff`` at the
          (125 MHz)       edge                                 commit of run S14
========= =============== ==================================== =============================

The decoder of Releases 1.2 to 1.4 must hold 24 words and may count on no more
than 24 credits: the counter starts at 24 after ``rst_n``, and a 25th credit is
dropped and sets the credit overflow bit. The status word's count field reads
the true count in every release.

Scan patterns are not shared between releases. The credit counter
``u_llr_buffer.credits[5:0]`` is stored in its flops differently: Releases 1.0
and 1.1 hold bit 5 inverted and bits 0 to 4 as they are; Release 1.2's change
put an inverter on each side of the flops of bits 3 to 5, so that only Release
1.2 holds ``credits[3]`` to ``[5]`` inverted against Release 1.1; Release 1.3's
synthesis of the new reset value gives the same storage as Release 1.2 (bits 3
and 4 inverted, bit 5 as it is), read from its routed netlist. Shifted-out
values of those three flops therefore differ between Release 1.1 and Releases
1.2 and 1.3. Release 1.4's routed netlist stores them as Release 1.3's does.
Beyond that, the chains of Releases 1.3 and 1.4 are stitched again on each
release's own placement, so their order, and with it every pattern, is the
release's own: patterns are generated from each release's routed netlist.

Release 1.4 keeps Release 1.3's outline, pins and supply pins. Its LEF
abstract has Release 1.2's outline, pins, pin order, directions and signal
pin shapes; only the TopMetal1 shapes of VDD and VSS differ, from Release
1.3's thinner TopMetal1 grid (``scripts/compare_lef.py``, run records S07 and S08).
Release 2.0's abstracts of both levels equal Release 1.4's in outline, pins,
pin order, directions, uses, layers and shapes, supply pins included
(``scripts/compare_lef.py`` on the hand-off views of runs S08 and S09), so a
chip can take either grade in the same place. Its clock latency, power and
timing views are its own.

Open items
----------

Release 2.2 (run S14) is Release 2.1 with antenna diodes at the blocks'
edges (section Antennas). Its tile is signed off; its top is open on one
item, its own cell-area goal of 798,480 um2, which the diodes take it over by
1.3 % (808,771 um2, ``signoff/pending``); every other check and every own
check passes. Its outline and every signal pin stand where Release 2.0 has
them (the floorplan check of run S14); its routing, timing, clock latency,
power and timing views are its own. Its netlist is Release 2.1's with the
diodes added, so the scan chains and their patterns are Release 2.1's.

Release 2.1 (run S12) is signed off at both levels, but its GDS carries nets
across the blocks' edges that break the kit's antenna rule when the blocks'
own metal and gates are counted, which sign-off does not see (run record
A02). Its outline and pins are those of Release 2.0, and its top's LEF
abstract equals that of S10's flow rebuilt (run W02); the four new ring
registers lengthen scan chain 16 to 302 flops, so scan patterns are
generated from Release 2.1's routed netlist.

Release 1.4 (commit 2087c41, run S08) is the signed-off release of the
117.5 MHz grade. The weaknesses that remain are listed in the design review,
sections Known weaknesses and Implementation weaknesses.
