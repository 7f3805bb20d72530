P04: address registers at their macros and a setup margin before routing
========================================================================

Layout P03 with two changes, each from its sign-off report: the address,
enable and write registers of each end macro held with its row's write copy
beside the capture strips, and the repairs before routing aiming at +0.4 ns
of setup (SETUP_SLACK_MARGIN), the difference between the flow's report and
sign-off on P03's worst path. Both were judged with ``signoff run --only
slack,electrical`` on the routed layout.

=================================== ================== ==================
figure                              P03                P04
=================================== ================== ==================
global-route overflow, router       7,017 tracks       5,798 tracks
global-route overflow, map          7,238 tracks       7,645 tracks
flow's final setup / hold           +0.30 / +0.10 ns   +0.63 / +0.05 ns
sign-off setup, slow                -0.114 ns, 2 ends  -0.170 ns, 1 end
slew pins over, slow                1                  5
slew pins over, fast                1                  0
=================================== ================== ==================

The fast-corner address pin passed once its register stood beside the macro.
The kappa bundle into u_tile2 missed by more, although the flow read +0.63 ns,
and five pins at the slow corner went over the slew limit, the worst
``_41841_/B`` and ``u_kappa.u_divide1.u_clock_gate.u_cell/SCE`` at 3.057 ns
against 2.507, on the scan-enable and kappa nets that the larger repair had
crowded. P04 was dropped, and the layout of record stays P03.
