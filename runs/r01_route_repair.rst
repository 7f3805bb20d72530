R01: the top's post-route repair on sign-off's parasitics
==========================================================

Release 1.0 (run S02) left the top with one setup path at -0.114 ns, the
kappa bundle from ``u_kappa.u_divide4.out_quotient[11]`` into
``u_tile2/bc_kappa[11]``, and two slew pins, one on a net that the router took
round the south-west channel mouth. The post-route repair had read all three
as met, because it extracted with nominal capacitance and a tenth of the
LEF's via resistance (run record C01). Each layout below was judged with
``signoff run --only slack,electrical`` on its final DEF, and with ``make
correlation-top``.

Layouts
-------

A. S02's layout up to detailed routing, with the post-route repair on the
   slow corner's scaled parasitics (selectively extracted, three rounds,
   0.05 ns setup and hold margins).

B. As A, and a transition target of 1.0 ns for the flow's own repairs on every
   net (a ``set_max_transition`` for the flow only), so that long wires are
   buffered before global routing.

C. As A, with every net extracted exactly, six rounds and the margins of C01
   (0.01 ns setup, 0.02 ns hold).

S03. As C, with the constraints read again once the routed clock wires are
   extracted, and a hold margin of 0.03 ns (both from C01). This is the
   layout of record, rebuilt by ``make signoff`` from a clean checkout as run
   S03.

E. As S03, and the 1,536 nets of the tiles' minima buses held to Metal5 up
   to TopMetal2 before global routing (see below).

========================================= ============= ============= ============= ============= =============
figure                                    A             B             C             S03           E
========================================= ============= ============= ============= ============= =============
global-route overflow, router             7,017         7,910         7,017         7,017         5,339
flow's setup at global route (ns)         +0.203        +0.450        +0.203        +0.203        +0.535
detailed-route violations                 0             0             0             0             50,797
flow's setup after repair (ns)            -0.150        -0.39         -0.076        +0.001        --
slew and load pins over, flow             6             24            0             0             --
sign-off setup, slow (ns)                 -0.035        -0.158        +0.041        +0.109        --
sign-off hold, fast (ns)                  +0.065        +0.088        +0.097        +0.088        --
slew pins over, slow / fast               0 / 0         14 / 5        0 / 0         0 / 0         --
kappa into u_tile2, sign-off setup (ns)   +0.223        --            +0.407        +0.382        --
========================================= ============= ============= ============= ============= =============

The flow's figures after repair are its own, on the scaled extraction, which
reads setup about 0.1 ns worse than sign-off (C01).

Kappa broadcast and slew pins
-----------------------------

Timed on sign-off's parasitics, the repair saw the kappa bundle as the worst
path and rebuilt its drivers in the first round. In A the bundle meets with
+0.223 ns into u_tile2 and +0.271 ns into u_tile3, and both slew pins of S02
are gone, since the repair now sees the detoured address net at its real
load. The worst paths of A were then logic paths in ``u_llr_format`` (down to
-0.035 ns), where the repair had stopped after its three rounds while still
gaining (-0.671, -0.356, -0.153 ns in its own reading). With exact extraction
and six rounds (C) it went on to -0.076 ns in its own reading, which sign-off
reads as +0.041 ns.

Transition target (B, dropped)
------------------------------

A 1.0 ns target on every net was meant to give long wires a planned
buffering before global routing. It added about 1,200 buffers before routing,
raised the overflow by 900 tracks, and the detours that followed put 14 SRAM
address and control pins over their limits (``u_sectab1`` ``A_ADDR[5]`` at
0.563 ns against 0.38 at the fast corner). Setup got worse (-0.158 ns, kappa's
divider). B was dropped.

Minima buses on the upper layers (E)
------------------------------------

The nets through the overflowing gcells of the global route were counted by
group (``make overflow-groups-top``, run record O01). In the side gaps, most
of them are the tiles' minima outputs on their way to the side merges, and
the west bus crosses its gap from north to south. The router's per-net layer
range holds these 1,536 nets to Metal5 and above, where the gaps have free
tracks, so the overflow at global route fell from 7,017 to 5,339 tracks, and
the flow's setup estimate rose from +0.203 to +0.535 ns.

Detailed routing could not realize it: it stalled after two starts at 50,797
violations, nearly all shorts and spacing faults on Metal5 and TopMetal1,
which carry the macro grid's straps, and the router stopped repairing. E was
dropped, and the overflow stays listed (run record O01).

Post-route repair of S03
------------------------

The repair took six rounds and wrote this record (``5_3_route_repair.rpt``),
each reading on sign-off's slow-corner parasitics unless it says fast:

.. code-block:: text

   before repair, slow: worst slack max -0.8598, tns max -21.6086, worst slack min 0.0070,
     40 slew and load misses, 59977 instances
   constraints read again, slow: worst slack max -0.8598, tns max -21.6783, ...
   after the slow round, slow: worst slack max 0.0011, tns max 0.0000, worst slack min 0.0922,
     0 slew and load misses, 60486 instances
   after the slow round, fast: worst slack max 0.3739, tns max 0.0000, worst slack min 0.0881,
     0 slew and load misses, 60486 instances
   fast round: not needed

Its rounds read -0.221, -0.119 (third), -0.078, -0.049 and +0.001 ns, and it
added 509 cells (buffers, with resized drivers besides) on incrementally
rerouted nets. Sign-off reads the result at +0.109 ns setup and +0.088 ns
hold, with no slew, load or fanout pin over its limit.

Not done: a planned buffer tree for the broadcast bundles and for the tiles'
reset fan-out. Once timed on sign-off's parasitics, the repair closed the
kappa bundle with +0.38 ns, and the reset reaches the tiles' reset registers
through a chain of about 25 buffers in 5.9 ns, which meets recovery with
+1.87 ns (layout A), so neither was rebuilt.
