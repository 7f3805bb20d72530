P03: layout Q4 routed and signed off
====================================

Layout Q4 of the congestion trials (commit 0671609, frozen RTL, eight threads)
was routed in detail with its 7,238 tracks of global-route overflow, repaired
on extracted wires and run through the whole sign-off of the top. Detailed
routing closed without violations.

Sign-off passes every check but two::

    FAIL  slack        setup/func/slow_1p08V_125C: -0.11412 ns, u_kappa.u_divide4.out_quotient[11]
                       to u_tile2/bc_kappa[11]; 2 of 12432 endpoints miss, by 0.2241 ns in all
    OPEN  electrical   slew/func/slow_1p08V_125C: 1 pin over; u_sector_table.macro_address[1][2]/D
                       2.696 ns (at most 2.507)
                       slew/func/fast_1p32V_m40C: 1 pin over; u_sector_table.u_sectab6.u_macro/A_ADDR[3]
                       0.3811 ns (at most 0.38)

Against P02, the table write-data pins, the ring's output byte and the long
capacitance items are gone: the per-row write copies drive each macro's data
pins from its own channel, and the ring nodes, left in the middle, reach the
west pins through buffers.

The setup miss is a broadcast. The kappa divider's last register (a
single-strength scan flop) drives 789 um of wire and a chain of small
inverters to the bundle pins of all four tiles, with slews near 1 ns, and it
is clocked 2.83 ns after the root while the east tiles' clock pins get theirs
at 1.50 ns. The flow's own report read this path 0.41 ns better than sign-off
(+0.30 ns against -0.11 ns), so the repairs, which aimed at zero, stopped
short of it.

Both slew misses are placement and routing. The address copy of macro 1 gets
its data from a net that the router took 4,461 um around the congested
south-west channel mouth, 906 x 537 um across. Macro 6's address register
stood away from its macro, so its output wire reached the pin at the fast
corner's 0.38 ns limit.

Fixes in the next layout: the address, enable and write registers of each end
macro join its row's write copy beside its capture strips, and the repairs
before routing keep 0.4 ns of setup in hand (SETUP_SLACK_MARGIN), the
difference read on the worst path here.

Other sign-off figures of P03 (slow corner unless named): clocks, crossings,
exceptions, constraints, power, grid, IR, routing, macros, antenna, placement,
equivalence with the synthesized netlist and the RTL, gate-level simulation
and coverage all pass.

The endpoints that each timing exception covers, from ``make exceptions-top``
on this layout (the timer, slow corner)::

    mode  exception                                       endpoints
    func  rst_n bound and hold false path                 7
    func  ring_rst_n bound and hold false path            3
    func  clk into ring_clk, bound and hold false path    131, all register crossings
    func  ring_clk into clk, bound and hold false path    428, all register crossings
    shift rst_n bound and hold false path                 239
    shift ring_rst_n bound and hold false path            32
    shift clk into ring_clk, bound and hold false path    483, of which 336 only from the scan ports
    shift ring_clk into clk, bound and hold false path    5,536, of which 5,107 only from the scan ports

In shift mode the two crossing bounds also take the launch of ``scan_en`` and
``scan_in`` from the other clock, because those ports are timed against both
clocks. Their comment named only the register crossings, so it now says this
too. Narrowing them was tried: bounds from each clock's registers alone left
the scan ports' launch from the other clock unbounded, which sign-off's
constrained check fails, and a separate bound with ``-through`` the ports
matched no path, since a port starts its path. Each register still checks the
scan ports against its own clock's launch, with setup and hold. In functional
mode sign-off holds ``scan_en`` at 0, so the bounds cover register crossings
only. Sign-off's own figures for this layout are 13,726 excepted of 30,998
timed endpoints.
