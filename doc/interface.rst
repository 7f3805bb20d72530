TAJUMULCO-SDM interface
=======================

This is what ``sdm_top`` and ``sdm_tile`` show at their ports and registers. The
arithmetic behind the LLRs, the pipeline and the reset sequence are in the design
plan. Directions are seen from the module.

Ports of sdm_top
----------------

=================== ==== ===== ====== ==================================================
port                dir  width edge   use
=================== ==== ===== ====== ==================================================
clk                 in   1     north  compute clock, 117.5 MHz
rst_n               in   1     north  reset of ``clk``, active low, asynchronous assert
sym_valid           in   1     north  a symbol this cycle
sym_stream          in   1     north  its stream
sym_last            in   1     north  last symbol of its pilot block
sym_i, sym_q        in   12    north  signed
est_valid           in   1     north  a block estimate this cycle
est_stream          in   1     north  its stream
est_phase_var       in   16    north  pv, 2^-20 rad^2
est_noise_var       in   16    north  nv, LSB^2
llr_valid           out  1     south  a word this cycle, registered, reset to 0
llr_stream          out  1     south  registered, reset to 0
llr_last            out  1     south  word of a block's last symbol, registered,
                                      reset to 0
llr_data            out  60    south  LLR of bit b in [5b+4:5b], registered, not
                                      reset
llr_credit          in   1     south  each cycle high returns one credit
ring_clk            in   1     west   ring clock, 25 MHz, asynchronous to ``clk``
ring_rst_n          in   1     west   reset of ``ring_clk``, active low
ring_in_valid       in   1     west
ring_in_data        in   8     west
ring_out_valid      out  1     west   registered
ring_out_data       out  8     west   registered
scan_en             in   1     west   shift enable, test enable of every clock gate
test_mode           in   1     west   bypasses the reset synchronizers
scan_in             in   17    west   chain inputs, 0 to 15 on ``clk``, 16 on ``ring_clk``
scan_out            out  17    west   chain outputs, tied low in the RTL
=================== ==== ===== ====== ==================================================

``sdm_top`` has one parameter, ``LLR_CREDITS`` = 32, the depth of the decoder's input
buffer in words. It is never overridden, and its range is given in the integration
notes (section Credits).

Ports of sdm_tile
-----------------

Every input and output of the tile is registered inside the tile at the pin. The
edges are those of the tile in R0.

=================== ==== ===== ===== ==============================================
port                dir  width edge  use
=================== ==== ===== ===== ==============================================
clk, rst_n          in   1     west  clock and the top's synchronized reset
scan_en, test_mode  in   1     west  as on ``sdm_top``
scan_in             in   4     west  chain inputs
scan_out            out  4     west  chain outputs, tied low in the RTL
bc_valid            in   1     south a symbol this cycle
bc_radius           in   12    south symbol radius
bc_angle            in   12    south symbol angle, folded frame
bc_kappa            in   16    south concentration
bc_radial_weight    in   16    south radial weight of the symbol's set
cand                in   144   south four candidates, candidate c in [36c+35:36c]
min_valid           out  1     east  minima of a symbol, 7 cycles after bc_valid
min_metric          out  384   east  M[b][v] in [(2b+v)x16 +: 16]
=================== ==== ===== ===== ==============================================

Timing budgets
--------------

The external delays are the specification's. Input drivers are sg13g2_buf_2,
output loads 15 fF and clock drivers sg13g2_buf_8. The share left inside is the
period less the external delay and the 0.26 ns setup uncertainty.

========================================== ===== ======== ============== ========
ports                                      mode  period   external delay inside
========================================== ===== ======== ============== ========
sym_*, est_*                               func  8.51 ns  3.8 ns in      4.45 ns
llr_credit                                 func  8.51 ns  3.4 ns in      4.85 ns
llr_valid, llr_stream, llr_last, llr_data  func  8.51 ns  3.4 ns out     4.85 ns
ring_in_*, ring_out_*                      func  40 ns    20 ns in, out  19.74 ns
scan_en, scan_in, scan_out                 shift 20 ns    8 ns in, out   11.74 ns
========================================== ===== ======== ============== ========

The tile budgets are our own and follow from the registers at its pins. A tile
input goes through at most a buffer to its flop, and a tile output comes from a
flop through at most a buffer, so the tile needs only its clock insertion delay, a
clock-to-output or setup time and a short wire on each side. The top keeps
5.5 ns of each hop for its own flop, the channel and its buffers, and the tile
gets the rest:

================================== ===== ============== ============================
tile ports                         mode  external delay inside the tile
================================== ===== ============== ============================
bc_*, cand                         func  5.5 ns in      2.75 ns, pin to flop
min_valid, min_metric              func  5.5 ns out     2.75 ns, clock pin to pin
scan_en, scan_in, scan_out         shift 5.5 ns in, out 14.24 ns
================================== ===== ============== ============================

The top's 5.5 ns run from its e8 registers to a tile input pin and from a tile
output pin to its e17 side merge registers. Flat timing of the top with the
tiles' timing models is checked as well, so the split only has to hold where the
hops are actually short.

Symbols and estimates
---------------------

Symbols are valid-only, and there is no back-pressure. A symbol can arrive in
every cycle, on either stream in any order. ``sym_last`` marks the last symbol of a
pilot block on its stream, and a block holds 1 to 256 symbols. After ``rst_n`` the
first block seen on each stream, up to and including its first ``sym_last``, is
dropped (the restart rule in the design plan, section Symbol store and read
scheduler).

An estimate (``est_valid``) belongs to the oldest complete block of its stream that
has none yet. It must come no earlier than the cycle of that block's ``sym_last``.
An estimate that finds no such block is dropped and counted in the status word.
Estimates are accepted in every cycle.

LLR words leave in issue order. Within a stream they keep the input order, and
between the streams the order depends on when each block's estimate arrived.

Credit link
-----------

The credit counter starts at ``LLR_CREDITS`` after ``rst_n``. A word is sent at edge
s when the LLR buffer holds it and the counter is above zero before s. Edge s
takes one credit and registers the buffer's read, the macro samples the read at
s + 1, and the output registers capture the word at s + 2, so ``llr_valid`` is high
for the one cycle after s + 2. Each cycle with ``llr_credit`` high returns one
credit. The input register samples it at edge c and the counter counts it at
c + 1, so with the counter at zero a credit sampled at c allows a send at c + 2
and a word at c + 4. A credit that would raise the counter above ``LLR_CREDITS``
is dropped and sets the sticky credit overflow bit.

At full rate the counter never runs dry if the credit for each word is sampled
no later than the 28th edge after the edge that raised its ``llr_valid``. For
example, a decoder that samples the word at the next edge and answers in the
cycle after that leaves 26 cycles for its own latency.

Register ring
-------------

The ring is a byte stream on ``ring_clk`` through node 0 (control and status),
node 1 (weights) and node 2 (sector table). Each node adds one register, so
``ring_out`` follows ``ring_in`` three cycles later. A packet is 12 consecutive
valid bytes, with valid low for at least one cycle between packets. A node counts
bytes from the first valid byte after a low cycle (the ring reset counts as low),
and bytes past the twelfth pass unchanged. A node changes only packets addressed
to it.

==== =============================================================================
byte content
==== =============================================================================
0    header: [7:6] node (0 control, 1 weights, 2 table, 3 none), [5:4] op
     (0 read, 1 write, 2 start, 3 collect), [3:0] register
1    status, sent as 0 and set by the addressed node: bit 0 done, bit 1 busy,
     bit 2 hit
2, 3 address, little endian. For the table [8:0] is the sector and [15:12] the
     macro (0 to 8), other nodes ignore it
4-11 data, little endian (byte 4 holds bits 7:0)
==== =============================================================================

A write or start is accepted or refused when its status byte passes, and it
acts only after byte 11. The ops work as follows.

* Read. The node replaces bytes 4 to 11 with the register, zero extended, and
  returns done = 1.
* Write. If the node's handshake is idle, the write is accepted and returns
  done = 1. The node takes the data bytes as they pass and updates the register
  after byte 11, so a short packet shows done = 1 but writes nothing. A refused
  write returns busy = 1 and done = 0.
* Start. If the node's handshake is idle, the start is accepted. The node loads
  address and data as they pass, clears its done flag after byte 11 and starts
  the posted access. A refused start returns busy = 1 and nothing starts. A
  start always returns done = 0, and a short one starts nothing.
* Collect. The node returns its done flag, which is 1 once its last accepted
  start has completed. A collect of a status snapshot or a table read replaces
  bytes 4 to 11 with the last result the node copied, so a collect before done
  returns the previous result. Other collects return zero data.

hit = 1 for every recognized (register, op) of the addressed node. For an
addressed packet with an unknown register or op, the node returns status 0 and
leaves the other bytes as they came. busy = 1 appears only in the reply to a
refused start or weight write. The handshake stays busy from an accepted start
until it has fully returned to idle, which can be a few ring cycles after done,
so software retries a start that comes back busy.

With ``clk`` at 8.51 ns and ``ring_clk`` at 40 ns, the node sets done 3 ring cycles
after it takes byte 11 of a status snapshot, a clear or a commit, and 5 cycles
after that of a table access, when the ``clk`` side need not wait (simulated with
the RTL, and the phase of the two clocks can add a cycle). A table access also
waits for a free scheduler slot, and a commit for its set.

Register map
~~~~~~~~~~~~

This table is the ring map handed to chip integration.

==== === =============== ======================================================
node reg ops             meaning
==== === =============== ======================================================
0    0   read            ID: data[15:0] = 16'h5D4D, [23:16] = CANDS,
                         [31:24] = 8'h01 (version), rest 0
0    1   start, collect  snapshot of the status word, returned by collect
0    2   start, collect  clear the sticky status bits and stray counts
1    0   read, write     shadow radial_weight in data[15:0]
1    1   read, write     shadow llr_scale in data[15:0]
1    2   start, collect  commit the shadows into a working set
2    0   start, collect  table write of data[63:0] to (macro, sector)
2    1   start, collect  table read of (macro, sector), collect returns
                         data[63:0]
==== === =============== ======================================================

Writes to node 1 registers are refused while a commit is in progress (request or
acknowledge high). The shadows are not reset. Macro numbers 9 to 15 must not be
used. Such an access completes without touching a macro, and a read returns 0.

Status word
~~~~~~~~~~~

========= ==========================================================
bits      content
========= ==========================================================
[7:0]     stray estimates of stream 0, saturating
[15:8]    stray estimates of stream 1, saturating
[16]      credit overflow
[17]      symbol overflow, stream 0
[18]      symbol overflow, stream 1
[19]      block-list overflow, stream 0
[20]      block-list overflow, stream 1
[37:32]   credit counter at the snapshot
others    0
========= ==========================================================

Bits 0 to 20 are cleared by ``rst_n`` and by a clear (node 0 register 2).

Where requests meet
-------------------

=============================================== ====================================================
requests                                        outcome
=============================================== ====================================================
symbol write and block read on a symbol buffer  They never meet on one address. A block is
                                                readable from the cycle after its last write, and
                                                a full buffer refuses the write even when a read
                                                happens that cycle.
LLR buffer write and transmit read              A word is readable from the cycle after it is
                                                written, so a read never meets a write of its
                                                address.
ring table access and pipeline lookups          The ring access takes a cycle in which the
                                                scheduler issues nothing, so lookups are never
                                                delayed. Under issue every cycle the ring access
                                                waits.
ring table write and lookups of that sector     A lookup issued before the write's slot reads the
                                                old macro word, one issued after it reads the new
                                                one. A sector spans nine accesses, so software
                                                rewrites a sector only while no traffic uses it.
estimate in the cycle of ``sym_last``           The block counts as complete in that cycle, so the
                                                estimate pairs with it if no older block waits.
credit return during a send                     Both act and the counter is unchanged. Overflow
                                                is judged after the send.
``rst_n`` during a ring access                  The ``clk`` side returns to idle. Unless the ring side
                                                has already seen the acknowledge, it still
                                                requests, and the access is performed again after
                                                the reset (table write, snapshot, clear and commit
                                                are all safe to repeat).
``ring_rst_n`` during a ring access             The ring side returns to idle and the done flag
                                                clears. The access has been performed once or not
                                                at all, and software repeats it.
``rst_n`` during a table write                  The SRAM controls clear synchronously, so the word
                                                is written whole or not at all, and the repeated
                                                access then writes it.
weight write during a commit                    Refused with busy, the shadow keeps its value.
commit during a commit                          Refused with busy, nothing starts.
commit while set !newest is in use              The commit waits with its request held until the
                                                set is free, and done follows.
start to a busy node                            Refused with busy, the earlier access goes on.
=============================================== ====================================================
