B01: where the top's area and power go
======================================

The top's standard cells cover 831,559 um2 and sign-off gives 96.66 mW for
Release 1.1 (``sdm_top``, on Release 1.1's bench) and 105.63 mW for Release
1.2 (``sdm_top_eco``, on the patched bench). Release 1.2 has exactly Release
1.1's cells, so the area below holds for both. All figures are read from the
build and sign-off of run S04; nothing was rebuilt or signed off again.

The table was made by ``make area-power-top``, which writes the placed, clock
tree and routed databases out as DEF and runs
``scripts/area_power_groups.py`` on them, the final DEF, the synthesized
netlist and sign-off's ``power/instances.tsv`` of each configuration. On S04's
build it was run as::

    make area-power-top AREA_POWER_BUILD=<S04 build folder> AREA_POWER_OUT=<scratch folder> \
        AREA_POWER_CONFIGS="sdm_top sdm_top_eco" \
        AREA_POWER_LABEL_sdm_top="Release 1.1 bench" AREA_POWER_LABEL_sdm_top_eco="Release 1.2 bench"

It was run from a scratch makefile that includes ``mk/area_power.mk`` with
the kit's paths, on S04's build folder, which holds both configurations.

The script fails if an input cannot be read, if the area does not add up to
sign-off's ``cell_area_um2``, or if a configuration's groups do not add up to
its ``power_mw`` within 1 uW. It was also seen to fail on a missing stage DEF,
on Release 1.1's power table paired with Release 1.2's report, and on the
tile's report given as the top's.

Area by origin
--------------

A cell's origin is read from its name and from the first database that has
it: a name in the synthesized netlist is a synthesis cell (a scan flop if the
layout swapped in ``sdfrbpq``), ``clkbuf_*`` is the clock tree, ``hold*`` the
hold repair, and ``rebuffer``, ``remap``, ``fanout``, ``load_slew``,
``max_cap`` and ``wire`` cells are the other repairs. Fill and decap cells are
left out, as sign-off does.

=============================== ======= ============ ======
origin                          cells   area (um2)   share
=============================== ======= ============ ======
synthesis cells (logic)         33,393  315,778.2    38.0%
scan flops                      5,352   340,512.1    40.9%
clock gates                     70      2,159.1      0.3%
clock tree buffers              1,232   17,962.6     2.2%
hold buffers, before routing    579     6,223.4      0.7%
hold buffers, post-route repair 285     2,273.4      0.3%
repair cells, before routing    10,542  86,750.1     10.4%
repair cells, post-route repair 203     2,919.4      0.4%
port buffers                    144     1,154.0      0.1%
scan port buffers               23      210.5        0.0%
tie cells, tielo                2,334   16,939.2     2.0%
tie cells, tiehi                1,646   11,946.0     1.4%
spares                          280     2,857.7      0.3%
antenna diodes beside the tiles 4,215   22,943.1     2.8%
antenna diodes, router          171     930.8        0.1%
taps                            0       0.0          0.0%
total                           60,469  831,559.5    100%
=============================== ======= ============ ======

The total equals sign-off's ``cell_area_um2`` (831,559.4784 um2) to the
fourth decimal, and the 60,469 cells are sign-off's ``placed_cells``. The kit
has no tap or endcap cells. Of the synthesized netlist's 41,412 cells (17 of
them macros and tiles), 2,597 were removed by the flow, mostly synthesis'
own buffers, and all 5,352 flops became scan flops. The flow's additions by
stage:

================= ============ ====== ===========
stage             kind         cells  area (um2)
================= ============ ====== ===========
global placement  port buffers 144    1,154.0
global placement  repair cells 6,100  47,031.1
placement repair  repair cells 665    6,112.7
clock tree        hold buffers 260    3,019.2
clock tree        repair cells 2,496  21,867.1
global route      hold buffers 319    3,204.2
global route      repair cells 1,281  11,739.2
post-route repair hold buffers 285    2,273.4
post-route repair repair cells 203    2,919.4
================= ============ ====== ===========

Tie cells by what they drive (pins counted on the final DEF's nets):

===== ==================== ===== =====
tie   drives               cells pins
===== ==================== ===== =====
tielo SRAM pins            2,038 2,038
tielo spare gate inputs    280   595
tielo datapath constants   16    65
tiehi SRAM pins            849   849
tiehi flop reset pins      796   5,086
tiehi datapath constants   1     7
===== ==================== ===== =====

Every SRAM pin held at a constant has a tie cell of its own. No tie drives a
scan pin.

Power by group
--------------

Logic of the top is given to the RTL unit in the first part of the instance
name. Synthesis' anonymous cells (``_N_``) take the unit of their output net's
name where it has one, otherwise the unit of most of their loads, then of
their drivers. Energy is the power times sign-off's workload span (67,084 ns
and 77,084 ns).

================================= ========= ========= ====== ======= =======
group                             1.1 (mW)  1.2 (mW)  change 1.1 (nJ) 1.2 (nJ)
================================= ========= ========= ====== ======= =======
SRAM 1P 512x64 (9, sector table)  13.35     17.54     +4.18  896     1,352
SRAM 2P 512x32 (4, symbols, LLRs) 4.44      5.79      +1.35  298     446
tiles (4 x 10.661 mW)             42.64     42.64     0.00   2,861   3,287
clock tree buffers                7.94      8.44      +0.49  533     650
clock gates                       0.22      0.23      +0.01  15      18
u_llr_format                      4.12      4.65      +0.53  276     359
u_symbol_store                    4.54      4.57      +0.02  305     352
u_kappa                           2.52      2.85      +0.33  169     220
u_sector_table                    2.48      2.79      +0.31  167     215
u_merge_west                      1.88      2.13      +0.25  126     164
u_merge_east                      1.78      2.01      +0.23  119     155
u_merge_final                     1.50      1.70      +0.20  101     131
u_cordic                          1.04      1.18      +0.15  70      91
u_llr_buffer                      0.67      0.74      +0.07  45      57
15 smaller units and own flops    2.01      2.14      +0.13  135     165
repair and port buffers           5.35      6.04      +0.69  359     466
hold buffers                      0.18      0.19      +0.01  12      15
ties, antenna diodes, spares      0.00      0.00      0.00   0       0
total                             96.66     105.63    +8.98  6,484   8,142
================================= ========= ========= ====== ======= =======

The groups add up to sign-off's ``power_mw`` for each configuration (96.6551
and 105.6318 mW). Note that the tiles' 42.64 mW is not in
``power/instances.tsv``, where the tiles read 0 W: sign-off adds each tile at
the tile's own figure, 10.6606 mW, so the top's table sums to 54.01 and 62.99
mW and the two totals only match with 4 x 10.6606 mW added.

Why Release 1.2's bench reads 9 mW more
---------------------------------------

The patched bench runs longer and keeps the top busy for a larger share of
the run. Both benches run the same workload (2,000 LLR words from cycle
4,605), after about 4,600 cycles of reset and weight loading in which little
switches. The patched bench then adds the run with each credit at the 21st
edge, which is traffic throughout::

    Release 1.1: BENCH INFO [67084 ns, cycle 7883] 3351 LLR words compared, 3355 symbols sent, 0 errors
    Release 1.2: BENCH INFO [66425 ns, cycle 7805] credits at edge 21: 960 LLR words in 1000 cycles
                 BENCH INFO [77084 ns, cycle 9058] 4419 LLR words compared, 4423 symbols sent, 0 errors

=============================================== ============ ============
from the activity files                         Release 1.1  Release 1.2
=============================================== ============ ============
clock cycles                                    7,883        9,058
symbols sent                                    3,355        4,423
``sym_valid`` high (share of the run)           42.6%        48.8%
cycles with every sector macro enabled (``MEN``) 3,353       4,421
LLR buffer read cycles (``B_REN``)              3,351        4,419
=============================================== ============ ============

Power is the energy over the whole run, so 1,068 more busy cycles in 1,175
more cycles raise the average. The top's own cells use about the same energy
per symbol on both benches (1.08 and 1.10 nJ). Of the 8.98 mW, 5.54 mW is the
SRAM macros, 2.22 mW the top's logic, 0.69 mW the repair buffers and 0.50 mW
the clock tree and its gates. The credit schedule itself costs nothing that
shows: ``llr_credit`` toggles 182 times against twice, and ``u_llr_buffer``
gains 0.07 mW.

The SRAMs rise by 31%, twice as much as the busy share (15%), because of how
the power is computed. The macros' read energy is in their Liberty as an
internal power of the clock with the condition ``A_MEN & !A_WEN & A_REN``
(68.9 pJ per read), and sign-off's timer, given only each pin's probability,
takes ``MEN`` and ``REN`` as independent. A read is then counted on 0.425 x
0.425 = 18% of the edges on Release 1.1's bench and 0.488 x 0.488 = 24% on
Release 1.2's, where the bench reads on 42.5% and 48.8%. With that product,
the sector macros' 1.477 and 1.941 mW each are reproduced within 1%. Note
that sign-off's SRAM figures are therefore low by about the enable
probability at both benches: counted per read, the nine sector macros would
take about 31 mW on Release 1.1's bench and 36 mW on Release 1.2's (not a
sign-off figure).

The tiles add nothing to the difference because sign-off's tile figure comes
from Release 1.1's bench in both totals (the tile's activity run ends at
cycle 7,883 with 3,355 symbols). The tiles were not run on the patched bench,
so Release 1.2's 105.63 mW leaves out whatever more the tiles take there.

The tile
--------

Power of ``sdm_tile`` by group from its own sign-off. This is on Release 1.1's
bench, the only one the tile was run on; a figure on Release 1.2's bench
would need the tile's sign-off run with the patched bench, which was not
done.

======================== ======= ======
group                    mW      share
======================== ======= ======
flops (1,804)            5.579   52.3%
clock tree buffers       1.824   17.1%
clock gates              0.075   0.7%
logic, ``u_bit_minima``  0.538   5.0%
logic, ``g_scorer[3]``   0.434   4.1%
logic, ``g_scorer[1]``   0.426   4.0%
logic, ``g_scorer[2]``   0.426   4.0%
logic, ``g_scorer[0]``   0.393   3.7%
repair and port buffers  0.953   8.9%
hold buffers             0.012   0.1%
total                    10.661  100%
======================== ======= ======

The flops' figure is 5.151 mW internal power (mostly clocking) and 0.427 mW
switching.

The tile on the locked bench
----------------------------

The bench of Release 1.2 is the locked bench from Release 1.3 on, so the tile
of Release 1.2 was signed off again with it: its layout unchanged (S04's
build), ``signoff run signoff/sdm_tile.toml`` from a checkout with the new
``tb/``. All checks passed but ``record``, whose figures are the old bench's.

================ ========== ========== ========== ========== ==============
bench            power (mW) internal   switching  clock      sequential
================ ========== ========== ========== ========== ==============
Release 1.1's    10.661     6.978      3.679      1.899      5.579
Release 1.2's    12.092     7.904      4.185      2.137      6.325
================ ========== ========== ========== ========== ==============

The 13% rise is the busier run (48.8% of the cycles with a symbol against
42.6%). The tile's goal for Release 1.3 is 5% below 12.092 mW, at most
11.487 mW, and the top counts each tile at the tile's own figure.

Largest groups and what could reduce them
-----------------------------------------

1. The four tiles, 42.6 mW (44% of Release 1.1's total). Inside each, the
   flops and their clock tree take 7.4 of 10.66 mW, and most of the flops'
   figure is internal power, spent on every clock edge. The bench keeps the
   design busy for under half of the run, so further clock gating of the
   tile's registers is where the tile's power can go down.
2. The SRAM macros, 17.8 mW (23.3 mW on Release 1.2's bench), and low by the
   enable probability as shown above. The nine sector macros are all
   enabled on every busy cycle (3,353 of 7,883). Enabling only the macros
   whose words are used would save in proportion; whether every read word is
   used was not checked.
3. Flops of the top, 17.2 mW of sign-off's sequential figure. In
   ``u_symbol_store`` the 672 ``entry_*`` flops (the stored estimates) take
   3.17 mW on Release 1.1's bench and 3.09 mW on Release 1.2's. They do not
   follow the traffic: their clock pins toggle on every edge in the activity
   file while D and Q never change, and ``est_valid`` is high on 17 of 7,883
   cycles (the unit's ``u_estimate_gate`` passes 0.2% of the edges). Putting
   them behind a clock gate, as the unit's other registers are, would save
   most of that.
4. The clock tree buffers, 7.9 mW, which follow the gating above.
5. Repair cells, 5.35 mW and 10.8% of the area. 6,100 of the 10,745 come
   from the timing-driven repair inside global placement (its log gives
   +51,424 um2), and 1,107 of those counted here are logic gates (``remap*``)
   that the clock-tree stage's timing repair restructured, not buffers.

On area, scan flops (40.9%) and synthesis' logic (38.0%) are most of it.
The 2,887 ties on SRAM pins take 20,950 um2 (2.5%), one cell per pin; sharing
a tie between the constant pins of a macro would save most of it. The 4,215
antenna diodes beside the tiles take 22,943 um2 (2.8%).

Not checked
-----------

The tiles' power on Release 1.2's bench was not measured. The unit of an
anonymous synthesis cell is inferred from its connections, not from the
synthesis, and was not cross-checked against a hierarchical netlist. The unit
labels and tie loads are read from Release 1.1's final DEF, whose cells are
Release 1.2's; the 24 rewired nets were not looked at separately.
