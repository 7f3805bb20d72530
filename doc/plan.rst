TAJUMULCO-SDM design plan
=========================

TAJUMULCO-SDM is the soft demapper of a 2x2 line-of-sight MIMO backhaul modem. It
takes one 4096-QAM symbol per ``clk`` cycle (two spatial streams interleaved, I and
Q signed 12-bit) and returns twelve 5-bit max-log LLRs per cycle at 125 MHz. It
is hardened on IHP SG13G2 as a top level ``sdm_top`` that holds four copies of one
hardened tile ``sdm_tile`` and thirteen SRAM macros.

A symbol first waits in its stream's symbol buffer until the phase tracker's
estimate for its pilot block has arrived. The read scheduler then issues it into a
fixed pipeline. The top folds the symbol into the first octant, converts it to
radius and angle with a CORDIC, computes the angular concentration (kappa) from
the block's estimates and reads the sector table at the symbol's sector. The
sector word holds 16 candidate constellation points. Each of the four tiles scores
four of them and returns, for each of the 12 label bits, the smallest score among
its candidates with that bit at 0 and at 1. The top merges the four sets of
minima, turns each pair into an LLR, undoes the fold and writes the word into the
LLR buffer, from which a credit link sends it to the LDPC decoder. A byte-wide
register ring on its own clock loads the sector table and the weights and reads
the status.

======== ========= ============= ============= =====================================
level    instances planned cells cells at      own logic
                                 synthesis
======== ========= ============= ============= =====================================
sdm_top  1         41,000        41,438        symbol store, scheduler, feeder,
                                               sector table, merges, LLR format,
                                               LLR buffer, ring, resets,
                                               13 SRAM macros
sdm_tile 4         17,000        18,265 each   candidate scoring, per-bit minima
======== ========= ============= ============= =====================================

The planned cell counts were estimates. The tile came out 7% above its plan
(run T01). The top's first estimate of 15,000 cells left out most of its
registers and the twelve LLR products, and was corrected to 41,000 cells from
trial synthesis (section RTL freeze).

The number of candidates per tile is ``CANDS`` = 4, set once in
``rtl/sdm_params.vh``. The main sizes follow from it and from the rate:

* A sector word carries 4 x ``CANDS`` = 16 candidates of 36 bits, 576 bits in all,
  which is exactly nine 64-bit words. The table is nine single-port 512 x 64
  macros (``u_sectab0`` to ``u_sectab8``), one word per sector.
* 32 radius bins times 16 angle bins give the 512 sectors, the depth of one macro.
* A tile returns 12 bits x 2 values x 16 bits = 384 bits of minima.
* A symbol buffer word is I, Q and the block end bit (25 of 32 bits). A block is at
  most 256 symbols, so 512 words hold a full block waiting for its estimate and
  the next block being written. There is one two-port 512 x 32 macro per stream
  (``u_symbuf0``, ``u_symbuf1``).
* An LLR word is 60 bits plus stream and last, so the LLR buffer is two two-port
  512 x 32 macros side by side (``u_llrbuf0`` low half, ``u_llrbuf1`` high half).

Number formats
--------------

All values are unsigned unless the table says otherwise. sat16(v) is min(v, 65535).

================== ====== ========================================================
value              bits   format
================== ====== ========================================================
I, Q               12     signed, -2048 to 2047
radius             12     LSB of I and Q
angle              12     binary angle, 4096 per turn (first octant 0 to 512)
phase_var (pv)     16     2^-20 rad^2
noise_var (nv)     16     LSB^2 of I and Q
kappa              16     twice the Tikhonov concentration, 1/rad^2, saturating
radial_weight      16     8 fraction bits (256 is a weight of 1)
llr_scale          16     16 fraction bits
metric, score      16     saturating at 65535
LLR                5      two's complement, -15 to +15, positive means bit 0
================== ====== ========================================================

Arithmetic
----------

The reference model (``model/sdm_model.py``) implements each step below bit for
bit, and the RTL must match it exactly.

Octant fold
~~~~~~~~~~~

With a = \|I\| and b = \|Q\| (12-bit unsigned, so \|-2048\| = 2048 fits), the fold
keeps sI = (I < 0), sQ = (Q < 0) and swap = (b > a). Note that the comparison is
strict, so I = Q gives swap = 0. The folded point is x = max(a, b), y = min(a, b),
and the fold code is {swap, sQ, sI} (bit 2 down to bit 0). For example
(I, Q) = (-1500, 600) gives x = 1500, y = 600 and fold code 001.

CORDIC vectoring
~~~~~~~~~~~~~~~~

The CORDIC starts from X = 4x, Y = 4y, Z = 0 and runs 12 iterations, four per
pipeline stage. Iteration i uses the old X and Y:

* if Y >= 0: X += Y >>> i, Y -= X >>> i, Z += A[i]
* otherwise: X -= Y >>> i, Y += X >>> i, Z -= A[i]

Here >>> is an arithmetic shift (rounding toward minus infinity), and
A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5 is atan(2^-i) in
1/65536 of a turn. X stays positive and fits 16 bits signed (at most 19,078).
Y and Z are 16-bit signed. The outputs are

* angle = ((Z + 8) >>> 4) mod 4096
* radius = min(4095, (X * 9949 + 32768) >> 16), where 9949 = round(65536 / (4K))
  removes the CORDIC gain K = 1.64676.

The two guard bits leave a radius error of up to about 1.6 LSB. For example
(1500, 600) gives radius 1616 (exact 1615.55) and angle 248 (exact 248.05), and
(1000, 1000) gives angle 512. A point on the I axis can end slightly below zero
and wrap, as (129, 0) does with Z = -13 and angle 4095. The zero vector adds every
A[i] and gives angle 1136.

Sector address
~~~~~~~~~~~~~~

rbin = min(radius >> 7, 31) and abin = 0 if angle bit 11 is set (a wrapped angle),
otherwise min(angle >> 5, 15). The sector is rbin x 16 + abin (0 to 511). Radius
1616 and angle 248 give rbin 12, abin 7, sector 199. The zero vector lands in
sector 15.

Kappa
~~~~~

Kappa uses the unfolded I and Q and its block's estimates:

* r2 = I^2 + Q^2 (at most 2^23)
* D = ((2 x r2 x pv) >> 20) + nv (at most 2^22)
* N = 4 x r2
* kappa = 0 if r2 = 0, 65535 if D = 0, otherwise min(65535, floor(N / D)).

The quotient comes from an exact pipelined divider. Overflow (N >> 16 >= D) gives
65535. With pv = 26 and nv = 200, the symbol (-1500, 600) has r2 = 2,610,000,
D = 129 + 200 = 329 and kappa = 31,732.

Candidates and the table image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A candidate is 36 bits: radius in [11:0], angle in [23:12] and label in [35:24],
all in the folded frame. Label bit 11 is the I sign bit and bits 11 to 6 the I half
(Gray, most significant bit first). Bit 5 is the Q sign bit and bits 5 to 0 the Q
half. Candidate k = 4t + c of a sector is candidate c of tile t.

Each tile reads two end macros beside it and 16 bits of the shared macro
``u_sectab4`` in the middle. Its 144-bit candidate bus is

  W_t = {M4[16t+15 : 16t], M_b[63:0], M_a[63:0]}

and candidate c is W_t[36c+35 : 36c]. Every bit of the nine macros is used.

====== =========== ============ ===================
tile   M_a         M_b          shared bits of M4
====== =========== ============ ===================
0      u_sectab0   u_sectab1    [15:0]
1      u_sectab2   u_sectab3    [31:16]
2      u_sectab5   u_sectab6    [47:32]
3      u_sectab7   u_sectab8    [63:48]
====== =========== ============ ===================

For example candidate 6 (tile 1, c = 2) is M3[43:8], and candidate 3 of every
tile is split, with 20 bits at the top of M_b and 16 bits in M4.

Candidate scoring and per-bit minima
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a candidate (rc, ac, lc) and the symbol's radius, angle and kappa:

* drc = min(\|radius - rc\|, 255)
* da = (angle - ac) mod 4096 read as signed 12-bit, dac = min(\|da\|, 255)
* radial = sat16((drc^2 x radial_weight) >> 8)
* angular = sat16((kappa x ONECOS[dac]) >> 16)
* score = sat16(radial + angular)

ONECOS[k] = floor((1 - cos(2 pi k / 4096)) x 2^19 + 0.5) for k = 0 to 255 is a
constant ROM in the tile (ONECOS[64] = 2525, ONECOS[255] = 39602). With
radial_weight = 4096 / nv, the radial term is the Gaussian log-likelihood and the
angular term the Tikhonov one, both as 16 times the value in nats.

For each bit b (0 to 11) and value v, the tile keeps M[b][v], the smallest score
among its candidates whose label has bit b equal to v, or 65535 if none has.
M[b][v] goes out at min_metric[(2b + v) x 16 +: 16].

Merges
~~~~~~

The west side merge is the elementwise minimum of tiles 0 and 1, the east one of
tiles 2 and 3, and the final merge the minimum of west and east, over all 24
fields.

LLR format and unfold
~~~~~~~~~~~~~~~~~~~~~

For each bit b of the folded frame, d = M[b][1] - M[b][0] (17-bit signed) and
p = d x llr_scale. p is rounded to the nearest integer with ties away from zero,
rnd(p) = (p + 32768) >> 16 for p >= 0 and -((-p + 32768) >> 16) otherwise, and
L[b] = clamp(rnd(p), -15, 15). With llr_scale = 3072, d = 32 gives p = 1.5 x 2^16
and L = 2, and d = -150 gives L = -7.

The unfold then works in this order. If swap is set, the I and Q halves are
exchanged (L'[b] = L[(b + 6) mod 12]). Then L'[11] is negated if sI is set and
L'[5] if sQ is set. The result goes out as llr_data[5b+4 : 5b] = L'[b]. For
example (1500, 600) lies in the first octant and nothing changes. For (-600, 1500)
the fold code is 101, so the halves are exchanged and only the I sign bit LLR is
negated. Where no candidate carries a bit value, that minimum is 65535 and the LLR
saturates.

Pipeline and latency
--------------------

Latency runs from the edge at which a symbol buffer samples the read address (e0)
to the edge at which the LLR buffer samples the write (e22). It is 22 cycles for
every symbol, against 27 allowed, and the five in reserve are kept for whatever
placement shows. The latency probe measures it on the RTL (``LATENCY cycles 22``).
Each long hop gets exactly one stage.

======= ============================================================ ==============
edge    registered                                                   where
======= ============================================================ ==============
e-1     issue decision: buffer read enable and address, stream, set  middle
        and block-list entry
e0      symbol buffer samples the address, sideband (stream, set,    middle
        pv, nv)
e1      symbol capture beside the macro ({last, q, i})               middle
e2      octant fold (x, y, fold code), kappa r2 from the e1 values   middle
e3-e5   CORDIC iterations 0-3, 4-7, 8-11                             middle
e6      gain correction, sector address, table address and control   middle
e7      table macros sample the address                              ends, middle
e8      table capture beside the macros, bc bundle (radius and angle ends, middle
        staged at e7, radial weight, kappa result)
e9      tile input registers (hop)                                   tile
e10     differences                                                  tile
e11     square and 1 - cos                                           tile
e12     weight products                                              tile
e13     sum and saturate                                             tile
e14-e15 minima, two levels                                           tile
e16     tile output register                                         tile
e17     side merge (west, east)                                      end meets
                                                                     middle
e18     final merge                                                  middle
e19     LLR difference times each byte of the scale                  middle
e20     sum, round, saturate, unfold                                 middle
e21     LLR buffer write registers (address, data, enables)          middle
e22     LLR buffer samples the write                                 middle
======= ============================================================ ==============

The scheduler's decision is registered one edge before e0, in the registers that
drive the buffer's read enable and address. Like every SRAM control they have no
asynchronous reset (section Resets).

Kappa runs beside the CORDIC. r2 is registered at e2 and the two products
r2 x pv[7:0] and r2 x pv[15:8] (with nv added) at e3. The stage ending at e4 adds
them into D and takes the first 2 quotient bits, and the stages ending at e5 to
e8 take 4, 4, 3 and 3 more.

The LLR product is split because a whole 17 x 16 multiply in e19 missed timing by
2.89 ns (run P01). At e19 each bit registers d x llr_scale[7:0] with the rounding
offset added and d x llr_scale[15:8]. At e20 the two are added, and the sum is
rounded, saturated and unfolded. The offset is 32768 for d >= 0 and 32767 for a
negative d, which rounds ties away from zero.

Timing budget at 8.0 ns
~~~~~~~~~~~~~~~~~~~~~~~

The 125 MHz grade keeps the stages, the edges and the latency of the
117.5 MHz grade (Releases 1.0 to 1.4), so every stage loses 0.51 ns. At the
slow corner a stage between two of the top's registers has 8.0 ns less
0.26 ns of uncertainty, up to 0.34 ns of setup and 0.45 ns from the clock to
the output of the scan flop, and about 0.25 ns of skew and variation
between neighbours on the new tree. That leaves 6.7 ns for logic and wire.
A macro stage (e0 to e1, e7 to e8) spends 6.4 to 6.7 ns in the macro and
has only its capture register beside it. A tile stage has the same budget
as a top stage, since the tile's tree is short. The ports keep the shares
of the interface specification (3.94 ns inside for inputs, 4.34 ns for
outputs).

The worst setup slack of each stage at the slow corner, in run S09 (``make
slack-classes`` on sign-off's own timing):

============ ============================================== ================
edges        stage                                          worst slack, ns
============ ============================================== ================
e-1 to e1    issue, symbol buffer read and capture          +0.370
e1 to e2     octant fold, kappa's r2                        +0.290
e2 to e5     CORDIC iterations                              +0.151
e2 to e8     kappa divider                                  +0.165
e5 to e6     gain correction, sector address                +0.467
e6 to e8     table control, macro read and capture          +0.181
e8 to e9     hop into the tiles                             +0.356
e9 to e16    inside the tile (the weight gate's enable)     +0.240
e16 to e17   hop out of the tiles into the side merges      +0.117
e17 to e18   final merge                                    +0.612
e18 to e19   LLR difference times the scale                 +0.057
e19 to e20   sum, round, saturate, unfold                   +0.190
e20 to e22   LLR buffer                                     +0.980
============ ============================================== ================

The top carries stream, last, set tag and fold code beside the data from e1 to
e21. The radial weight of the symbol's set is selected at e7 and joins the bc
bundle at e8, and llr_scale is selected for the e19 products. Every stage's data
registers sit behind an ``sdm_clock_gate`` enabled by that stage's input valid,
with ``scan_en`` as test enable. Valid bits are ungated and reset. The macros'
clock-to-output is 6.4 to 6.7 ns at the slow corner, so every macro output goes
straight into a capture register beside it.

Symbol store and read scheduler
-------------------------------

Each stream has a write pointer wp, a block start pointer bs and a read pointer rp
(10 bits with wrap) over its buffer, and a block list of 8 entries
{end_ptr, pv, nv} with pointers push, est and pop. The buffer is full when
wp - rp = 512, and a read in the same cycle does not make room.

After ``rst_n`` each stream is unaligned. It drops every symbol up to and
including its first ``sym_last`` and is aligned from then on (the restart rule). An
aligned stream writes each symbol at wp and advances wp. At ``sym_last`` it pushes
an entry with end_ptr = wp after the write and sets bs = wp. An estimate for the
stream fills entry est and advances est. If no block is waiting (est = push, a push
in the same cycle counting), the estimate is stray, so it is dropped and counted.

A block is discarded whole when the buffer is full at one of its symbols, or when
it starts while the block list is full (push - pop = 8, and a pop in the same
cycle does not make room). wp rolls back to bs, the
rest of the block up to its ``sym_last`` is dropped and a sticky overflow bit is
set. A buffer-full discard is still pushed at its ``sym_last`` as a zero-length
entry (end_ptr = bs), so its estimate is consumed in order. A block-list discard
cannot be recorded, so its estimate pairs with the next block until ``rst_n``.

A stream is issuable when its head entry has its estimate (pop != est) and
rp != end_ptr. A zero-length head entry is popped without issue, also while the
occupancy limit holds issue, which costs that stream one cycle. When both are
issuable, the stream that did not issue last issues. It issues only when llr_occupancy + in_flight < 512, where in_flight
counts symbols issued and not yet written, so the pipeline never stalls once a
symbol is issued. At issue it reads the buffer at rp and advances rp, and pops the
entry in the same cycle when rp + 1 = end_ptr. With both streams supplied and a
credit returned every cycle it issues one symbol every cycle.

A symbol passes an input register and a write register before its macro, one
register more than the block-list entry, so a block's last word is written at
least one edge before its first read. A buffer is thus never read at an address
in the cycle it is written. The LLR buffer is written at e22 in issue order and
sent over the credit link described in the interface specification (section
Credit link).

Weight sets and commit
----------------------

The weights are radial_weight and llr_scale. Ring writes go to shadow registers
in the ring domain, and a commit copies both shadows as one unit into one of two
working sets in ``clk``. A ``newest`` index says which set is current.

A stream takes set ``newest`` at the first issue of a block, every symbol of that
block carries that set tag, and the stream holds the set until the block's last
symbol has issued. A set is in use while a symbol tagged with it is in flight
(per-set counters, up at issue, down at the LLR write) or a stream's current
block holds it. When neither set is in use, a commit loads set 0, which also
gives ``newest`` a defined value after the first commit. Otherwise it loads set
n = !newest, and waits until that set is unused. Then set[n] takes the shadows,
``newest`` becomes n and the commit is done. While a commit is in progress,
weight writes and further commits are refused as busy.

Neither the working sets nor ``newest`` is reset, so ``rst_n`` keeps the weights.
After power-up the weights are undefined until the first commit. The commit
control and the set selection feeding the copy use the synchronously asserted
reset copy, like the SRAM controls.

Register ring
-------------

The ring runs on ``ring_clk`` from ``ring_in_*`` through node 0 (control and status),
node 1 (weights) and node 2 (sector table) to ``ring_out_*``. Each node delays the
ring by one register, so ``ring_out`` lags ``ring_in`` by three ring cycles. Ring
registers are read and written within a packet. Accesses to ``clk``-side state are
posted: a start packet launches the access, and a later collect packet reads its
done bit and result. Each node has one four-phase request and acknowledge
handshake into ``clk`` over two-stage ``sdm_sync`` synchronizers, with the data held
stable while the request is high. Every path between the two clocks is bounded to
one ``clk`` period (8.0 ns) in both directions rather than left unconstrained.

A table access from the ring takes the table only in a scheduler slot without an
issue and otherwise waits with its request held, so it never costs a symbol
slot. In the free slot the access is launched as a token, which the clk side
copies together with the macro, sector and write flag, and which travels a shift
register beside the pipeline to e6. There it takes the table cycle that the slot
left empty. Read data comes from the macro's e8 capture register into a
``clk``-side result register. The packet format and the register map are in the
interface specification (section Register ring).

Clocks and modes
----------------

======== ========= ============== =============== ============================
clock    port      func           shift           domain
======== ========= ============== =============== ============================
clk      clk       8.0 ns         20 ns           everything but the ring
ring_clk ring_clk  40 ns          20 ns           ring nodes, asynchronous
======== ========= ============== =============== ============================

Uncertainty is 0.26 ns for setup and 0.05 ns for hold on both clocks, with 5% OCV
on cells and nets. Setup is closed at the slow corner (1.08 V, 125 C) and hold at
every corner. In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by case analysis.
In ``shift``, ``test_mode`` is held at 1 and ``scan_en`` stays a timed input, so its
buffer tree and the capture paths are checked too. The tiles have ``clk`` only.

Resets
------

``rst_n`` resets ``clk`` and ``ring_rst_n`` resets ``ring_clk``. Both are active low,
asserted asynchronously and released through a two-stage ``sdm_reset_sync``. In
``test_mode`` the synchronizers are bypassed, so scan controls every reset. The top
drives its synchronized reset to each tile's ``rst_n``, and the tile synchronizes it
again. Only valid bits, pointers, counters and control state are reset, never
data registers.

The registers that drive SRAM enables and addresses (MEN, REN, WEN, the table
address and data select, the ring token and the weight commit control) have no
asynchronous reset. They are cleared synchronously by a reset copy that is
synchronized on assertion too (two flops after the top's synchronizer), so a
reset never lands in a macro's hold window (up to about 1.05 ns at the slow
corner) and never corrupts the table.

A reset of the ``clk`` domain alone clears the pipeline valid bits, the pointers, block lists,
counters, the credit counter (to ``LLR_CREDITS``), the scheduler state, the ``clk``-side
status and the ``clk`` side of each handshake. It keeps the table contents, the
working weight sets, ``newest`` and everything in the ring domain. A reset of
``ring_clk`` domain alone clears the ring position counters, output registers, the ring
side of each handshake and the done flags. It keeps the shadow registers, which
are not reset, and everything in ``clk``.

Let E0 be the first ``clk`` edge that samples ``rst_n`` high, and R0 the first
``ring_clk`` edge that samples ``ring_rst_n`` high.

=============================== ============================ ===================
port or logic                   first edge that acts         ignored at
=============================== ============================ ===================
top registers, ``llr_credit``   E2                           E1
tile registers                  E4                           E3
SRAM controls (reset copy)      E4                           E3
``sym_*``, ``est_*``            E4                           E3
``ring_in_*``                   R2                           R1
=============================== ============================ ===================

``llr_valid`` and ``ring_out_valid`` are low from the assertion of their reset until
their logic runs. ``llr_stream`` and ``llr_last`` are reset with ``llr_valid``, so
the link's control outputs are known after reset, while ``llr_data`` is not
reset. No port accepts a transfer while the logic behind it is in reset.

Error cases
-----------

======================================= ================================= ========================
case                                    response                          status
======================================= ================================= ========================
symbol buffer full                      block discarded, zero-length      symbol overflow, sticky,
                                        entry at its ``sym_last``         per stream
block list full at a block's start      block discarded, not recorded     block-list overflow,
                                                                          sticky, per stream
estimate with no block waiting          dropped                           stray count, 8 bits,
                                                                          saturating
credit beyond ``LLR_CREDITS``           dropped                           credit overflow, sticky
ring access to a busy node              nothing starts                    packet status busy
collect before done                     last copied result                done = 0
packet shorter than 12 bytes            nothing written or started        none
======================================= ================================= ========================

The status bits are in the status word (interface specification, section Status
word), and a clear from the ring resets them.

Floorplan
---------

The outline is 4:1 (width to height) between the equalizer and tracker to the
north and the decoder to the south. Symbols and estimates enter on the north
edge, LLRs and credits leave on the south edge, and the ring and scan ports use
the west edge. The outline below is derived from measured sizes. It was frozen
at RTL freeze and never grows.

========================= ============================================ ==========
item                      size                                         from
========================= ============================================ ==========
``sdm_tile``              1526.655 x 281.36 um, 58% starting           run T04
                          utilization, given by value in its settings
512 x 64 sector macro     784.48 x 191.34 um                           kit LEF
512 x 32 two-port buffer  685.49 x 219.77 um                           kit LEF
die                       4732.56 x 1183.14 um, 46% starting           run P01
                          utilization of the free rows
========================= ============================================ ==========

The top's own logic is about 41,000 cells and 0.57 mm2 at synthesis. Placement
adds a tie cell for each register without a reset, which brings the top's cells
to about 0.65 mm2 (run P01). The outline is sized for this, as follows.

The height is the west end stacked north to south: tile, channel, two macro rows
back to back about 10 um apart, channel, tile. Each end is as wide as two sector
macros and 20 um between them (1588.96 um), which is wider than the tile. The
top's cells are meant to fill 46% of the rows left by the tiles, macros and 10 um
halos, so they need about 1.42 mm2 of free rows. Each micron of height adds about
9,500 um2 of rows (the die width through the channels, and four times the height
through the middle), which sets each channel to 98 um. That gives
2 x (281.36 + 98 + 191.34) + 10 = 1151.4 um, rounded up to 305 rows of 3.78 um,
and about 15 um at each edge for the pins. The die is then 1183.14 um high and
four times as wide, and 1523.68 um are left between the ends for the middle. In
the first floorplan, with 80 um channels, the top's cells filled 58% of the free
rows, and 98 um channels bring this to 46.7% (both in run P01).

====== ======================== =========== ============================================
region instances                orientation place
====== ======================== =========== ============================================
west   ``u_tile0``              R0          north edge, against the middle
west   ``u_sectab0``, ``1``     MX          north macro row, pins north toward ``u_tile0``
west   ``u_sectab2``, ``3``     R0          south macro row, pins south toward ``u_tile1``
west   ``u_tile1``              MX          south edge, against the middle
middle ``u_symbuf0``, ``1``     R90, R270   below a 40 um strip for the input registers,
                                            pins facing a 70 um channel between them
middle ``u_llrbuf0``, ``1``     R90, R270   likewise, 40 um east of the symbol pair
middle ``u_sectab4``            MX          south edge under the logic band, pins north
east   ``u_tile2``              MY          mirror image of ``u_tile0``
east   ``u_sectab6``, ``5``     R180        mirror image of the west north row
east   ``u_sectab8``, ``7``     MY          mirror image of the west south row
east   ``u_tile3``              R180        mirror image of ``u_tile1``
====== ======================== =========== ============================================

The pins were frozen with the outline. From Release 1.3 on, the layout places
every signal pin of the top where the routed top of Release 1.2 has it
(``flow/sdm_top/pin_positions.tcl``, written by
``scripts/top_pin_positions.py``), and the floorplan check holds them there.

Each tile faces its own two end macros across its channel, which holds the table
capture registers, so the sector data hop stays short. The east end is mirrored
east to west, macros included, so each data bit leaves its macro across the
channel from its tile pin. The tiles stand at the middle's side of their end.
The side merges sit in the gaps between the ends and the buffer pairs, so only
one 384-bit minimum enters the middle from each side. The minima run along the
channels and over the macros on Metal5 and TopMetal2. No two tiles abut, so there
is no plain channel between tiles.

From Release 2.2 on, the layout puts an antenna diode beside each
non-constant input of every tile and SRAM, on the first free site beyond its
10 um halo, and beside each gate that a block output or an input port of the
top drives, in that gate's placement region where it has one (integration
notes, section Antennas). The top's 7,523 diodes take 40,950 um2, 5 % of its
cell area (run S14).

RTL freeze
----------

RTL freeze is declared at commit 1d0dc07. From then on, each RTL change needs a
reason from a report, a review or a failing test, which its commit message and
its run record name. The outlines are frozen with it: ``sdm_tile`` at
1526.655 x 281.36 um, given by value in the tile's settings so that a netlist
change cannot move it, and ``sdm_top`` at 4732.56 x 1183.14 um. The last changes
before the freeze gave each row of sector macros its own copy of the table
write word and each tile its own reset register (runs Q1 and Q2).

One change was made after the freeze. The decoder's input buffer holds 24 LLR
words, not 32, so ``LLR_CREDITS`` is 24 in ``sdm_top`` and ``sdm_llr_buffer``
from Release 1.3 on (interface specification, section Credit link). Release 1.2
made the same change in metal on the routed top of Release 1.1 (run record
E01); Release 1.3 carries it in the RTL and is laid out again from it.

Release 1.4 makes three more changes, each from a report. From Release 1.4 on,
sign-off measures power over the sustained window of the workload run, and
there run record W01 found register banks whose clocks toggle on every edge
while their outputs never change. The symbol store's 672 block-list entry
registers (3.3 mW in the window) now take a clock only when written, behind
one gate for the ends (opened by a block's push) and one for the variances
(opened by an estimate's write) in each stream, and the list's push and
estimate pointers share those gated clocks. The weight sets' two sets (64
registers) take a clock only on their own commit, and the status word's two
stray counts only on a stray estimate or a clear. The ring's table read-back
selects each row's capture word beside the row and joins the two rows of
each end there, so that one 64-bit word leaves each end for the result
register instead of up to four. Run records O02 and BL1 put Release 1.3's
remaining overflow at the two south channel mouths that those words crossed.
The behavior at every port is unchanged, and the locked bench passes.

Release 1.4 makes one more change, from a synthesis report. Synthesis keeps
every register of the RTL, so that sign-off's rtl check can pair them; run
without that policy, it drops 207 registers of the top that are constant or
equal to another from reset on (run record A01). 112 of them hold bits that
are always 0, and the RTL no longer has them: the status word's undefined
bits (37 in the status unit's snapshot and 37 in the control node's copy,
which now hold only bits 20 to 0 and 37 to 32), the unused bits 31 to 25 of
each symbol buffer word and 63 and 62 of the LLR buffer word (the macros' data
pins get 0 directly), and the kappa divider's remainder and dividend bits that
its first stages can never set (remainder bits 20 to 12 after the first stage
and 20 to 16 after the second; the dividend's low bits once they are shifted
out). The other 95 stay. 76 are copies by design: the sector table's address
copy for each macro (72), and each tile's reset register with the input
enable's first stage (4). 13 are pipeline valid bits that equal the valid bit
of another pipeline beside them (the side-band delay lines and the kappa
divider's stages), each kept with its own pipeline. Six are CORDIC bits that
the input range and the arctangent constants fix; the CORDIC stage is one
module for all three stages, and six registers did not justify a mask on it.
With the 112 gone, ``make registers-top`` lists these 95 and one more, bit 20
of the kappa divider's remainder after its third stage, which can be set only
by a remainder that the second stage never passes on; it stays, one register. The status word reads as the interface specification gives it (section
Status word); its undefined bits were already 0 after every snapshot.

Release 2.0, the 125 MHz grade, makes one change, from run record W01. The
tile's three radial weight stages (48 flops in each tile) followed the top's
``bc_radial_weight`` on every valid cycle, although the weight changes only
when a new set is committed. Each stage now has its own clock gate, opened on
a valid cycle whose new weight differs from the one that the stage holds. A
stage therefore holds exactly what it held before on every edge, and the tile
keeps its pins. Run record B20 put most of what Release 1.4 missed at 8.0 ns
in the depth of the clock tree, and with a shallower tree every stage meets
(run S09), so no stage was added or moved.

Release 2.1 makes one change, from a failing test. Ring nodes 0 and 2 set
their done flag and copied their result at the same ring edge, while a
collect takes the done bit as its status byte passes and each data byte as
that byte passes. A collect that answered not done could therefore carry the
new result, or low bytes of the previous one and high bytes of the new one,
which the interface specification does not allow (section Register ring). Each
node now holds its copy back from a collect's status byte that answered not
done until that collect's last byte, and copies at the first ring edge after
it. The done flag keeps its timing. The ``clk`` side holds its result from the
completion until the next request, and no start can raise that request before
the collect has passed, so the deferred copy reads the same word. The cost is
two flops in each node. ``make ring-collect`` sends collects one to six ring
cycles behind their start and judges each reply against its own status byte;
``make ring-collect-bad`` shows each node without the hold failing it.

The top of Release 2.1 is not laid out afresh. Synthesis restructures the whole
flat top for any change of its RTL, and a fresh layout of the mended RTL
missed the area and power goals and the shift-mode clock check (run record
S12). The layout is instead made from the base netlist, the RTL with Release 2.0's ring nodes
(``flow/sdm_top/eco/base_ring_nodes.patch``), whose synthesis and layout equal
run S10's. After detailed routing it takes on the netlist of record, which is
the base netlist changed only where the present RTL's netlist differs: 8 cells
of the two ring nodes go and 26 come, 4 of them registers. The change keeps
the base's scan wiring, stitches the four new registers into the ring clock's
chain behind their node's done flag, and moves a new register off a clock
leaf that it would fill beyond the fanout limit. Sign-off compares the routed
top with the netlist of record and with the RTL (run record S12).

The top's first estimate of 15,000 cells assumed about 1,500 registers and
small arithmetic. The RTL has about 5,100 registers, because every stage of
the 22-cycle pipeline carries the symbol's side band, and the LLR format holds
twelve 17 x 16 products. We synthesized each module of the top on its own for
area, with no clock, at the frozen RTL, and the whole top for its clock:

======================================== ======= =========
module                                   cells   registers
======================================== ======= =========
LLR format, twelve 17 x 16 products      14,607  569
three minimum merges                     6,219   1,155
kappa                                    4,367   377
symbol store                             3,921   1,041
CORDIC                                   2,046   124
sector table, captures and write copies  1,623   1,027
three ring nodes                         1,258   342
weight sets, status, scheduler, fold,    1,356   367
sector address, LLR buffer control
pipeline delay lines, broadcast          about   about
registers, resets                        3,200   140
whole top for area                       38,556  5,145
whole top for the 8.51 ns clock          41,438  5,352
======================================== ======= =========

Each product is about 1,150 cells, so the LLR format alone is as large as the
first estimate for the whole top. Timing adds about 7% to the cells, most of
it in the products and the CORDIC. The corrected size of the top's own logic is
41,000 cells, and its ceiling is twice that.

Power and clock distribution
----------------------------

The static IR-drop limit of 3% per rail is shared out, 1.5% inside the tile
(measured from its own pins) and 1.5% in the top. Tiles route on Metal1 to Metal5
with Metal1 rails, Metal4 and Metal5 straps and supply pins on Metal5. The top uses
Metal1 to TopMetal2 with Metal1 rails and a TopMetal1 and TopMetal2 mesh over the
die, whose TopMetal2 straps are its supply pins. Each upright macro (R0, MX, R180,
MY) gets Metal5 straps crossing its vertical Metal4 supply pins, and the
TopMetal1 mesh drops onto the tiles' Metal5 pins. A macro in R90 or R270 has its
Metal4 supply pins running east to west, parallel to Metal5, so it gets its own
upright TopMetal1 straps that reach its pins through stacked vias. Current
densities stay within the technology LEF's DC limits.

TopMetal1 is the only upright layer over the tiles and the end macros, so the
mesh is kept thin there. Its core straps (3.2 um) stand 120 um apart and the
rotated buffers' own straps 60 um apart. Until Release 1.2 they stood 40 and
20 um apart. Each core strap takes a stack of vias down to every Metal1 rail
it crosses, which blocks Metal2 to Metal5 around it, so the thinner mesh has
3,867 such stacks instead of 9,681. It gives the global router about three
times the TopMetal1 capacity and about 12% more on Metal2 and Metal4 (run
record O02), and the static drop stays far below its share. The supply metal
now covers about 6% of TopMetal1, so the chip's fill has to bring that layer
to the kit's density minimum. The kit's LEF gives TopMetal1 a pitch of 2.28 um
for wires that need 1.64 um of width and of spacing, so the top's TopMetal1
tracks are laid at 3.28 um instead.

At 125 Msymbol/s the top draws 258.62 mW with its four tiles over the workload
run's sustained window at the typical corner, 2.07 nJ a symbol, and a tile
23.06 mW (run S09). Release 1.4 drew 251.76 mW at 117.5 Msymbol/s, 2.14 nJ a
symbol. The sector macros take 77.6 mW, the two-port buffers 24.9 mW, the
tiles 92.2 mW and the clock tree 14.3 mW, 1.9 mW more than the deeper tree of
Release 1.4 drew at 8.0 ns. The gated weight stages take no clock edge in
the window and draw 0.007 mW a tile, against 0.254 mW in run record W01
(``make register-activity`` on run S09's tile); the tile as a whole draws
23.056 mW against 23.003 mW for Release 1.4's tile at 8.0 ns (run record
B20), because its repair for 8.0 ns added 4,864 um2 of cells.

The ``clk`` tree is rooted at the ``clk`` pin in the middle of the north edge. The
tree builder makes it from buffers of one family, clustering at most eight sinks
a leaf (the kit's fanout limit), and places each buffer where the slew needs
one. It balances each tile's clock pin against the tile's own insertion delay,
read from the tile's timing view, so a tile pin gets its clock about 1.4 ns
before the top's registers and the tile's registers get it with them. The SRAM
clock pins are leaves of the same tree. ``ring_clk`` has a tree of its own from
its pin on the west edge.

Up to Release 1.4 the builder also had to place a buffer at least every
100 um. From the root to the ends, 2.3 mm away, that gave chains of small
buffers and up to 21 levels, and the top's registers got their clock at
3.83 ns on average at the slow corner (run S08). Every path pays the 5% of
on-chip variation on the launch and the capture branch below the point where
they meet, so at 8.0 ns the deep tree cost up to 0.42 ns on paths between
neighbours in the middle band (run record B20). The 125 MHz grade drops that
distance, and only the tree's root level keeps the double-spaced wire rule,
which frees tracks at the channel mouths. The tree's plan:

==================================== ==================== =====================
sinks                                target, slow         run S09, slow / fast
==================================== ==================== =====================
top registers, ``clk``, sign-off's   3.0 ns at most       2.97 / 1.27 ns
mean arrival
top registers, ``clk``, late         --                   2.90 to 3.60 /
arrival                                                   1.24 to 1.51 ns
tile clock pins                      the registers' less  1.28 to 1.37 /
                                     the tile's own       0.55 to 0.58 ns
                                     1.57 ns
top registers, ``ring_clk``          --                   1.58 to 1.71 /
                                                          0.63 to 0.71 ns
==================================== ==================== =====================

On the worst path of run S09 (``u_merge_final`` into ``u_llr_format``, e18 to
e19) the launch and capture branches meet 1.26 ns below the root, where
Release 1.4's met after 0.49 ns, and the variation that sign-off charges on the
two branches below that point comes to about 0.18 ns, against about 0.35 ns on
Release 1.4's worst path at 8.0 ns (run record B20). Paths between the middle
band and a tile cannot meet lower than the root's first branches, because the
tiles lie at the ends. The top's registers spread over 0.70 ns (late arrival)
at the slow corner. The skew is set by the die's width: the builder delays the
registers near the root to meet the ends. The tree's new buffers are kept out
of the last 100 um of each tile's channel toward the middle, where every net
between an end and the middle band turns into the mouth, and the core strap
nearest each end's inner edge takes no via stacks onto the rails there. The
``ring_clk`` tree reaches its registers 0.26 ns later than in Release 1.4
(sign-off's mean arrival 1.58 against 1.32 ns), which its 40 ns period does
not notice.

The tile places about 0.5% spare
cells after global placement, and the top places 0.5% of its own cells as
spare gates over the middle band and the channels. Fill excludes decap cells, which
break Metal1 rules in this kit.

Test
----

Both levels have full scan. Chains never mix clock domains, so no lockup latch is
needed, and each chain holds at most 1,000 flops. Every clock gate's test enable
is ``scan_en``. The scan ports exist in the RTL with outputs tied low, and the flow
stitches the chains.

The tile has 1,804 flops (run T01) in four chains of 451 (run T02) on
``scan_in[3:0]`` and ``scan_out[3:0]``. The top had 4,931 flops of its own at its first
synthesis, about 335 of them on ``ring_clk``, and has about 5,100 now. The two
levels then held 12,147 flops together, and eight ports, one of them for the
``ring_clk`` flops, would have given ``clk`` chains of about 1,690. The top therefore has 17 chains
(``SDM_TOP_SCAN_CHAINS``). Chain 4t + k (0 to 15) runs on ``clk`` through a segment
of the top's own flops near tile t and then through chain k of that tile. Chain
16 holds every ``ring_clk`` flop. The scan shift check of the placed top gives 748
or 749 flops on each ``clk`` chain and 335 on chain 16.
