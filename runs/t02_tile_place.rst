T02, T03: tile placement and timing-driven placement
====================================================

T02 placed the tile with timing-driven global placement off, because the scan
data pins are unconnected until the chains are stitched. The slow corner then
missed by 0.63 ns::

    Endpoint g_scorer[2].u_scorer.product_angular[15]   slack -0.63
    Startpoint lookup_kappa (tile level, shared by the four scorers)

The shared kappa and radial-weight registers feed all four scorers, which the
placer spread over 1.5 mm of the tile, so their nets crossed the tile in the
product stage. T03 turned timing-driven placement on; the scan stitching after
global placement was unaffected.

==== ============ ============ =========== ======= =================
run  setup WNS    worst slack  hold (fast) util.   chains
==== ============ ============ =========== ======= =================
T02  -0.63 ns     -0.63 ns     n/a         68.4%   4 x 451
T03  0.00 ns      +0.91 ns     +0.06 ns    68.4%   4 x 451
==== ============ ============ =========== ======= =================

No RTL change was needed. The shared kappa and radial-weight registers stay the
paths to watch if the tile's aspect ratio changes.
