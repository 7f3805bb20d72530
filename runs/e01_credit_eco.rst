E01: credit depth 24 as a metal-only change on Release 1.1
==========================================================

Release 1.2 sets the credit depth ``LLR_CREDITS`` to 24, the decoder's input
buffer, with everything else as in Release 1.1. The base layers of Release
1.1 are frozen, so the change was made on its routed top with the spare gates
(``eco/llr_credits_24``). This record covers the development runs on the
build of run S03 (the layout of Release 1.1); run S04 then rebuilt all of it
from a clean checkout (run record S04).

The netlist of record
---------------------

Read from S03's routed netlist (``6_final.v``) before the script was written.
The counter ``u_llr_buffer.credits[5:0]`` is six ``sg13g2_sdfrbpq_1`` flops
with an asynchronous reset to 0. Synthesis stores bit 5 inverted (its flop is
``credits[5]$_DFFE_PP1P_``, Q on ``_00001_`` = ~credits[5]) and bits 0 to 4 as
they are. The logic that reads the count:

========================== ==================================================== ========================
gate                       function                                             reads
========================== ==================================================== ========================
``_39473_`` nor2           credits[1:0] == 0                                    credits[0], [1]
``_39474_`` nor2b          credits[2:0] == 0 (net ``_03501_``)                  credits[2], ``_03500_``
``_39476_``, ``_39477_``   credits[4:0] == 0 (net ``_03504_``)                  credits[3], [4]
``_39478_`` a22oi          send = buffer not empty and credits != 0             ``_00001_``, ``_03504_``
``_43008_`` nor2b          credits == 32 (net ``_07035_``), the saturation term ``_00001_``, ``_03504_``
``_43009_`` to ``_43038_`` increment and decrement, next state of each bit      all bits
status_word[37:32]         the count at the snapshot                            credits[0] to [4], ~[5]
========================== ==================================================== ========================

Resynthesized, the patched RTL (reset to 24 = 011000) stores bits 3 and 4
inverted and bit 5 as it is (``credits[3]$_DFFE_PP1P_``,
``credits[4]$_DFFE_PP1P_``, ``credits[5]$_DFFE_PP0P_``). The change gives the
routed netlist the same storage: a spare inverter on D and one on Q of each of
the three flops, so every reader above still sees the true count, and the
compare with 32 becomes one with 24
(``~credits[5] & credits[4] & credits[3] & credits[2:0] == 0``): a spare nor of
the stored bits 3 and 4, a spare nand of that with ``_03501_``, and
``_43008_`` rewired to re  ad the nand on A and ``_00001_`` on B_N. The scan
data inputs that the three flops fed (``status_word[35]``, ``credits[3]``,
``ring_e6``) stay on the flops' own outputs, so the chains are unchanged.

What the script did
-------------------

From the stage's record (``reports/.../eco/6_eco.rpt``)::

    role d5 (inv): spare_89 (sg13g2_nand2_1) at (2137.44, 364.77) um, 19.2 um from its cells
    role d4 (inv): spare_88 (sg13g2_inv_2) at (2074.08, 368.55) um, 66.2 um from its cells
    role d3 (inv): spare_52 (sg13g2_o21ai_1) at (2079.60, 304.29) um, 88.1 um from its cells
    role q5 (inv): spare_90 (sg13g2_nor2_1) at (2202.72, 364.77) um, 84.5 um from its cells
    role q4 (inv): spare_34 (sg13g2_nor2_1) at (2134.56, 251.37) um, 111.4 um from its cells
    role q3 (inv): spare_33 (sg13g2_nand2_1) at (2068.32, 251.37) um, 152.3 um from its cells
    role nor (nor): spare_51 (sg13g2_a21oi_1) at (2011.92, 300.51) um, 166.2 um from its cells
    role nand (nand): spare_124 (sg13g2_o21ai_1) at (2013.84, 429.03) um, 178.1 um from its cells
    nets touched: 24: _00001_, _03501_, _03504_, _07056_, _07061_, _07065_, spare_low_124, spare_low_33,
      spare_low_34, spare_low_51, spare_low_52, spare_low_88, spare_low_89, spare_low_90,
      u_llr_buffer.credits\[3\], u_llr_buffer.credits\[4\], u_llr_buffer.credits_3_4_set,
      u_llr_buffer.credits_next_stored_3, u_llr_buffer.credits_next_stored_4,
      u_llr_buffer.credits_next_stored_5, u_llr_buffer.credits_not_limit_low,
      u_llr_buffer.credits_stored_3, u_llr_buffer.credits_stored_4, u_llr_buffer.credits_stored_5
    detailed route: 0 violations, 0 antenna faults, 0 wiring faults
    cells: 113990, none added, removed, moved or resized

Eight of the 175 free spares that can serve were used; the tie nets of the
eight lost their loads. The detailed route of the 24 nets took 3 seconds, and
the whole stage about 4 minutes, most of it in the four extractions of its
readings. The flow's own readings (its extraction with the slow corner's 1.12
capacitance scale, constraints read after it; pessimistic by 60 to 180 ps on
setup against sign-off, run record C01), worst slack over the design and
through the counter's flops::

    before: worst setup 0.0011, worst hold 0.0922; setup from the counter 2.2053 ns, to it 5.2035 ns
    after:  worst setup 0.0011, worst hold 0.0922; setup from the counter 0.8392 ns, to it 5.2052 ns

Sign-off of the change
----------------------

``signoff run signoff/sdm_top_eco.toml`` on this layout (40.5 minutes, -j 4)::

    PASS  frozen       5 of 5 items passed
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=24
    PASS  equiv        6 of 6 items passed
    PASS  slack        45 of 45 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for sdm_top_eco: run once with --record, and commit it
    SIGNOFF FAIL sdm_top_eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

The one failure was the record, which had no row for the new configuration
before a run with ``--record``; run S04 wrote it. Setup +0.108 ns and hold
+0.088 ns, as on Release 1.1 (the worst paths are elsewhere), power 105.63 mW
on the patched bench's workload (96.66 mW on Release 1.1's, which returns
credits on another schedule).

The credit loop at both corners (``make credit-loop-timing``, flat with the
tiles on sign-off's parasitics; worst path from the counter's flops and to
them, resets included)::

    Release 1.1 slow:  setup from 2.255 ns, to 5.241 ns; hold from 0.464 ns, to 1.884 ns
    Release 1.1 fast:  setup from 6.077 ns, to 7.060 ns; hold from 0.149 ns, to 0.714 ns
    change slow:       setup from 0.933 ns, to 5.243 ns; hold from 0.490 ns, to 1.881 ns
    change fast:       setup from 5.642 ns, to 7.061 ns; hold from 0.167 ns, to 0.713 ns

The worst setup path from the counter runs through the send decision at
``_39478_`` (about 560 um   away, beside the read clock gate) and back into the
counter; it now ends at ``credits[3]`` behind its D-side inverter and has
0.933 ns left at the slow corner.

The bench of the new depth
--------------------------

``bench.patch`` folds the new checks into the existing runs (the bench has
its twelve): the count after ``rst_n`` (24), a credit at 24 dropped with the
sticky bit set (exactly 24 words then leave a stalled decoder), sending stopped
at zero and resumed one word per returned credit at c + 4, the count field
against the true count, ``rst_n`` in traffic with every credit outstanding and
with a credit at the first edge that acts, and the workload with each credit
sampled at the 20th edge after its ``llr_valid`` edge (2,000 words in 2,000
cycles), then 1,000 cycles at the 21st edge, which must give 960 words. Sign-off
on the patched copy: design, bench (12 runs, 1.000 symbols per cycle),
coverage (lines 99.90%, branches 99.67%) and mutants pass; the mutants caught
30 of 30 and 18 of 20 in control logic, the two survivors (94 and 105) being
the two of Release 1.1 (run record F01), with no output that either can
change. Run against the unpatched RTL (32 credits), the patched bench fails all
twelve runs (for example ``after rst_n: credit count reads 32, expected 24``
and ``credits at edge 21: 1000 LLR words in 1000 cycles, 960 expected``), and
scratch RTL copies with the credit acting one edge early or late, an unreset
credit register or an ignored credit at the first edge each failed it.

Own checks on the change
------------------------

All pass on this layout: the four-state reset check and the latency probe on
the patched copy (22 cycles), scan shift through all 17 chains of the change's
netlist, flat timing (slow setup +0.108 ns, hold +0.263 ns; fast setup +3.628
ns, hold +0.088 ns), current density, the clock report, and the equivalence of
the change's routed netlist with the patched RTL (every one of 4,922 compare
points decided, 61 s; the checker matched the three registers of changed
polarity unaided) with its fault copy ending in a difference. The same proof
against Release 1.1's netlist fails (``Found difference for PO:
u_llr_buffer.u_llrbuf0.u_macro.B_ADDR[3]``), which is its bad input.

What failed on the way
----------------------

1. The first run found no counter flops: the database keeps the brackets of
   ``credits\[3\]`` escaped. The query now takes either form.
2. The router's check returned no count, which the first version read as an
   empty figure and failed on; the stage now counts the violations in the
   report that the check writes, and fails if the report is missing.
3. With the spares taken by distance alone, the D-side inverter of bit 4 was
   an a21oi 170 um away (0.70 ns on its own), and the credit loop kept 0.661
   ns in the flow's reading. Giving gates slower than an inverter a handicap
   and taking the D-side inverters first brought it to 0.839 ns.
4. A control run of the own equivalence proof (unpatched copy against Release
   1.1's netlist, with the patched synthesis' stages as hints) ran out of its
   budget (150 points undecided) and was not used; the real proof takes the
   hints of its own synthesis and closes.
