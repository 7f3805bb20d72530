B20: Release 1.4's layouts at 8.0 ns
====================================

The 125 MHz grade times the compute clock at 8.0 ns instead of 8.51 ns. Before
changing anything we timed Release 1.4's routed layouts (run S08, the build of
commit 96a4167) against the new limits, with sign-off's placement, slack, clocks
and power checks (``--only placement,power,slack,clocks``) at both levels. The
failing ends were then sorted by class with ``make slack-classes``, which reads
sign-off's own database, parasitics and effective constraints of each corner
(``scripts/slack_classes.tcl``, summed by ``scripts/slack_summary.py``). Its
counts equal sign-off's: 200 of 12,263 ends at the top and 19 of 3,406 in the
tile. The target stops when a corner lacks sign-off's constraints, script or
parasitics, as it did when pointed at an empty folder.

Setup at the slow corner
------------------------

Hold meets at every corner at both levels (top +0.027 ns, tile +0.058 ns, both
at the fast corner), and no end misses setup at the typical or fast corner.
The skew column is the launch clock's arrival less the capture clock's, with
the 0.26 ns of uncertainty and less the pessimism removed, on the worst path
of the row.

=========== ======================== ======================== ==== ======== ====== ========
class       from                     to                       ends worst    skew   edges
=========== ======================== ======================== ==== ======== ====== ========
inside      ``u_sector_table``       ``u_sector_table``       1    -0.430   0.809  e6 to e7
inside      ``u_side_e18``           ``u_llr_format``         88   -0.391   0.631  e18 to e19
inside      ``u_merge_final``        ``u_llr_format``         14   -0.367   0.403  e18 to e19
inside      ``u_cordic``             ``u_cordic``             22   -0.349   0.427  e3 to e5
inside      ``u_octant_fold``        ``u_cordic``             14   -0.338   0.295  e2 to e3
inside      ``u_llr_format``         ``u_llr_format``         24   -0.318   0.810  e19 to e20
inside      ``u_kappa``              ``u_kappa``              29   -0.307   1.112  e3 to e8
tile to top tile ``min_metric``      ``u_merge_east``         1    -0.121   -1.031 e16 to e17
inside      ``u_symbol_store``       ``u_symbol_store``       6    -0.112   0.340  e-1 to e0
inside      ``u_symbol_store``       ``u_kappa``              1    -0.109   0.296  e1 to e2
top to tile --                       --                       0    --       --     e8 to e9
ports       --                       --                       0    --       --     --
tile        ``lookup_kappa``,        scorers' weight products 19   -0.302   0.378  e11 to e12
            ``lookup_radial_weight``
=========== ======================== ======================== ==== ======== ====== ========

The top also fails the minimum period at the four tiles' clock pins
(-0.442 ns): the tile's timing views carry the period that its own layout met
at 8.51 ns, which only a new tile layout changes.

Cause
-----

The data paths are not much longer than the period allows. Most of what is
missing comes from the clock. The tree of ``clk`` runs up to 21 levels deep,
with a buffer at least every 100 um (the ``CTS_BUF_DISTANCE`` of Release 1.4),
and reaches the top's registers at 3.83 ns on average at the slow corner. The
worst LLR product path shows what that costs:

.. code-block:: text

   u_side_e18.g_stage[10].data[1]  ->  u_llr_format.high_product_1[9][22]
   launch clock at the register      4.197 ns
   capture clock at the register     3.777 ns (+ 8.0)
   clock reconvergence pessimism     0.049 ns
   data path (clock to D)            7.424 ns
   slack                            -0.391 ns

The two registers lie 120 um apart in the middle band, but their clock
branches part at the second level of the tree, 0.5 ns below the root, so the
5% of on-chip variation is charged on about 3.3 ns of each branch. Together
with the skew that the deep tree leaves between neighbours, that is 0.42 ns,
more than the path misses by. The kappa divider's rows have 0.85 ns of skew
on top of the uncertainty. The table's token path into the macro write
register and the LLR format's second stage have the largest skew, 0.55 ns
above the uncertainty.

The tile misses in its weight products (e11 to e12), where kappa and the
radial weight fan out to every scorer; its own tree is shallow (1.45 ns) and
the tile's first layout repaired at 8.0 ns meets them by +0.240 ns.

Power at 125 MHz
----------------

Sign-off's power check on the same layouts, over the workload run's sustained
window at 8.0 ns:

============================== =========== ===========
group                          mW          nJ in window
============================== =========== ===========
sector SRAMs (1P 512x64)       77.628      1,242.0
symbol and LLR buffers (2P)    24.915      398.6
tiles (4 x 23.157 mW, S08)     92.627      1,482.0
clock tree buffers             12.371      197.9
top logic and registers        41.765      668.4
repair, port and hold buffers  8.544       136.7
total, top                     257.850     4,125.6
tile alone at 8.0 ns           23.003      368.1
============================== =========== ===========

The top's figure counts each tile with the power of the tile's own run of
record (S08, at 8.51 ns). With the tiles' 23.003 mW at 8.0 ns it would be
257.24 mW. The window holds 16,000 ns in both grades, so the power at
8.0 ns is measured over 2,000 cycles instead of 1,880.

Function at 8.0 ns
------------------

Sign-off's bench check runs the locked testbench at the design description's
first clock period. At 8.0 ns one run fails, ``+test=reset_clk``, on the
bench's own precondition::

    BENCH INFO [58591 ns, cycle 7324] after rst_n with every credit outstanding: status word 0000000000000000
    BENCH FAIL [60988 ns, cycle 7623] no credit outstanding before rst_n (bench error)

It fails so on Release 1.4's RTL as well, and the same bench, binary and seed
pass at 7.9, 8.1, 8.2 and 8.51 ns and fail at 8.0, 8.3 and 8.4 ns. An
instrumented copy of the testbench (not committed) traced the run. The
generator runs and neither stream is throttled. The reset lands early in a
195-symbol block of stream 0 and half way through a 191-symbol block of
stream 1, and the restart rule drops the rest of both. At cycle 7623, 300
cycles after the stall was lifted, the design has sent all 199 words it owed
(the last at cycle 7602), every credit is back and no stream holds a whole
block, so no word is outstanding. Nothing is lost or stuck. A second copy that
waits for the next word after the 300 cycles sees one 60 cycles later, and
the run then ends with no error. The scenario depends on the period because
one random generator serves the traffic, the credit delays and the ring data,
and has already drawn differently by cycle 2,000 (the committed radial weight
is 42806 at 8.0 ns and 213 at 8.51 ns). Over seeds 1 to 3 from 7.50 to
9.00 ns in steps of 0.05 ns, 20 of 96 runs stop on this or the neighbouring
precondition (no word waits behind the empty counter), every one without a
lost credit or word.

Nothing in the design can make the check pass without breaking the
specification: a block must not be issued before its estimate, the restart
rule and the latency are fixed, and the link must send while a word waits
and a credit is left. The testbench is locked, so the run stays a listed
miss in ``signoff/pending`` at both levels, and sign-off's verdict cannot be
PASS until the testbench is mended.
