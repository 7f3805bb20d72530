S04: sign-off of three configurations from a clean checkout, and release 1.2
============================================================================

``make signoff SIGNOFF_RECORD=--record`` ran uninterrupted on a new clone of
commit b3e4bf5 with an empty build folder: synthesis and layout of the tile
and the top (eight threads), the change of Release 1.2 on the routed top
(run record E01), the whole sign-off of ``sdm_tile``, ``sdm_top`` and
``sdm_top_eco`` with ``-j 4`` (the tile's beside the top's layout, the others
one after the other), and every own check of both tops (the base's beside the
change's sign-off). It took 1 hour 59 minutes and ended with exit 0. It
rebuilt Release 1.1 exactly: the routed netlist of the top is the same file
as run S03's, and so are the change's netlist and its figures as in E01. Its
figures are in runs/signoff.csv.

An earlier attempt on commit 674cef4 stopped after 34 minutes, once the top
was routed: the change's layout rule wrote its log into a folder that a clean
build does not have yet. Commit b3e4bf5 makes that folder first, and S04 was
started again from a new clone.

Sign-off verdicts::

    SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS sdm_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS sdm_top_eco: 31 passed; not applicable: rebuilt, faults, record

``record`` is not applicable in a run that writes the record. The change's
frozen check, against Release 1.1's final database of the same run::

    PASS  frozen       5 of 5 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=24

========================== =========== =============== ===============
figure                     sdm_tile    sdm_top (1.1)   sdm_top_eco
========================== =========== =============== ===============
setup slack, slow          +0.624 ns   +0.109 ns       +0.108 ns
hold slack, fast           +0.073 ns   +0.088 ns       +0.088 ns
cells (synthesis)          18,265      41,412          41,082
cell area                  287,586 um2 831,559 um2     831,559 um2
power (own workload)       10.66 mW    96.66 mW        105.63 mW
timed / excepted endpoints 9,895 / 46  30,998 / 13,726 30,998 / 13,726
credit loop setup, slow    --          +2.255 ns       +0.933 ns
credit loop hold, fast     --          +0.149 ns       +0.167 ns
========================== =========== =============== ===============

The change's synthesis count is that of the patched RTL (``files.synth``);
its layout has Release 1.1's cells. Its power is higher because the patched
bench's workload returns credits on another schedule. The credit loop
figures are ``make credit-loop-timing`` on each run's parasitics (run record
E01 has all four paths at both corners).

Own checks of the base (``build/check_results.txt``): all 23 pass, as in
S03 (xcheck, latency 22 cycles, scan shift of the tile and the top, floorplan
checks, current density, flat timing slow +0.109 / +0.263 ns and fast +3.628 /
+0.088 ns, clock report, bus record, correlation, both routed-netlist
equivalence proofs, and each bad variant failing as it must).

Own checks of the change (``build/check_results_eco.txt``)::

    PASS xcheck-eco           XCHECK samples 187 failures 0 (patched copy)
    PASS latency-eco          LATENCY cycles 22 (bound 27)
    PASS scan-shift-eco       SCAN 17 chains, longest 765, 1594 shifts at 20 ns
    PASS flat-timing-eco      slow setup +0.108, hold +0.263 ns; fast setup +3.628, hold +0.088 ns
    PASS check-current-eco    worst 0.121 of the limit (a Metal1 rail)
    PASS clock-report-eco
    PASS equivalence          routed netlist equal to the patched RTL, 267 s, every point decided
    PASS equivalence, fault   the fault copy ends in a difference

In the same checkout, ``make handoff`` then wrote the views of all three
configurations (42 files in ``build/handoff/MANIFEST.csv``), and ``signoff run
--release`` on each configuration gave::

    SIGNOFF PASS sdm_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS sdm_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS sdm_top_eco: 32 passed; not applicable: rebuilt, faults

with the record of this run's figures passing in each (12, 33 and 35 minutes
at -j 4, -j 6 and -j 6).
