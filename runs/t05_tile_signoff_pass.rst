T05: tile signed off
====================

After the tile's Metal4 straps went from 40 um to 20 um (half as wide), the
tile was rebuilt to GDS (``make final-tile views-tile``, about one minute) and
run through the whole sign-off twice.

The first run failed only gatesim: from a start of all ones, the top's RTL
assertions (the tile's bench runs the top as RTL around the tile's netlist)
fired at the first clock edge, because the bench held both resets low from time
zero, which is no edge, so the asynchronous resets had not acted yet::

    fail synth/test=workload: fails from seed2, ones: %Error: sdm_llr_buffer.v:205:
        Assertion failed in sdm_top_tb.dut.u_llr_buffer

The bench now lets both resets fall at 1 ps. The second run::

    SIGNOFF PASS sdm_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    setup_slack_ns=0.98904 hold_slack_ns=0.055714 power_mw=10.706
    cell_area_um2=2.8787e+05 die_area_um2=4.2954e+05 synth_cells=18265

The current-density check on its supply currents (``scripts/check_current_density.py``
on the run's ``ir`` folder) passes, with the Metal1 rails at 0.041 of their DC
limit and every via at 0.02 or less. The earlier figure of 1.06 came from the
grid solver's default activity, not from the workload.

====================== ============ ============
figure                 T04          T05
====================== ============ ============
setup slack (slow)     +0.811 ns    +0.989 ns
hold slack (fast)      +0.063 ns    +0.056 ns
power (workload)       not judged   10.706 mW
verdict                FAIL         PASS
====================== ============ ============
