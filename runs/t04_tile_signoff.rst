T04: tile routed and signed off at its level
============================================

The tile was routed (clock tree with the kit's fanout limit of 8, hold margin
0.1 ns, antenna repair after global and detailed routing, fill without decap
cells), merged to GDS, and run through the whole sign-off.

The first whole run used the default number of jobs and 15 bench compilations
started at once; the machine ran out of memory and killed them, so bench,
coverage, mutants, gatesim, power and ir ended in errors. Later runs use
``-j 4``.

In the run with ``-j 4`` every layout, timing, logic and deck check passed::

    setup_slack_func_slow_1p08V_125C_ns   0.811
    hold_slack_func_fast_1p32V_m40C_ns    0.063
    setup_slack_shift_slow_1p08V_125C_ns  1.200
    router_violations 0, drc_violations 0, lvs 9 of 9
    clock_skew_ns 0.120, clock_latency_ns 1.233, clock_slew_ps 54.5
    utilisation_pct 70.75, die 1526.655 x 281.36 um

bench, coverage, mutants and gatesim failed because the top's bench failed on
the RTL itself (the same mismatches at the same cycle as on the netlists), and
power and ir could not be judged without a passing workload. equiv and rtl
proved the final netlist equal to the synthesized netlist and to the RTL. The
scan_out ports had been driven straight from flops; a buffer at each pin was
added before this run for the electrical check.
