W01: register banks that are clocked but hardly change
======================================================

Over the sustained window the clock pins of every ungated register toggle on
every edge, whether or not the register takes a new value. We listed the
register banks of both levels of run BL1 (Release 1.3's layout) by the share
of clock edges that reach their flops and by the share of cycles on which
their outputs change (``make register-activity``, which reads sign-off's
activity and power of the window, ``scripts/register_activity.py``). The
table gives every bank of eight flops and more whose clock reaches it on
every edge and whose outputs change on under 1 % of cycles.

=========================================== ===== =========== ======== =====================================
bank (Release 1.3)                          flops changes     mW       Release 1.4
=========================================== ===== =========== ======== =====================================
symbol store, entry variances (2 streams)   512   never       2.517    gated on the estimate write
symbol store, entry ends                    160   never       0.777    gated on the block's push
weight sets, two radial weights             32    never       0.164    gated on each set's commit
weight sets, two LLR scales                 32    never       0.165    gated on each set's commit
``bc_radial_weight``                        16    never       0.082    already behind the e8 bundle gate;
                                                                       left, its gate opens every cycle
symbol store, ``block_start``               20    0.2 %       0.082    left: updated in the write state
                                                                       machine with the write pointer
status, two stray counts                    16    never       0.080    gated on a stray estimate or a clear
symbol store, push and estimate pointers    16    0.1 %       0.070    on the entries' gated clocks
symbol store, pop pointers                  8     0.1 %       0.033    left: moves with the read pointer,
                                                                       which changes on every issue
sector table, macro enables, writes, reads  27    never       0.142    left: they drive the macros' enables
                                                                       and are cleared by ``sram_clear``
                                                                       every cycle it is high
``u_side_e18`` valid bits                   11    never       0.058    left: a valid pipeline, high
                                                                       through the whole window
tile, three radial weight stages            48    never       0.254    left: see below
=========================================== ===== =========== ======== =====================================

The other banks under 1 % are single valid, handshake and synchronizer
flops, about 5 uW each, for which a clock gate would cost as much as it
saves. Every large data bank (captures, minima, products) changes on 14 to
45 % of cycles and stays on its existing gates.

The tile's radial weight stages (``input_radial_weight``,
``lookup_radial_weight``, ``difference_radial_weight``) follow the top's
``bc_radial_weight`` every cycle. Gating them needs an enable that the tile
does not have: a new tile pin would break the frozen pins, and a comparator
on each stage adds about 600 um2 to a tile that is 720 um2 below its area
goal. They save about 1.0 mW over the four tiles and are left for a release
that lays out the tile again.

Release 1.4's own layouts (runs S06 and S07) measure what the gates gained:
the symbol store draws 2.44 mW in the window against 5.44 mW in run BL1, and
the weight sets 0.085 mW (run record S07).
