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
clk                 in   1     north  compute clock, 125 MHz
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

``sdm_top`` has one parameter, ``LLR_CREDITS``, the depth of the decoder's input
buffer in words: 32 in Releases 1.0 and 1.1, and 24 in Release 1.2, which sets it
in the RTL and in metal on the routed top of Release 1.1 (section Credit link,
and the integration notes, section Releases). It is never overridden, and its
range is given in the integration notes (section Credits).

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
sym_*, est_*                               func  8.0 ns   3.8 ns in      3.94 ns
llr_credit                                 func  8.0 ns   3.4 ns in      4.34 ns
llr_valid, llr_stream, llr_last, llr_data  func  8.0 ns   3.4 ns out     4.34 ns
ring_in_*, ring_out_*                      func  40 ns    20 ns in, out  19.74 ns
scan_en, scan_in, scan_out                 shift 20 ns    8 ns in, out   11.74 ns
========================================== ===== ======== ============== ========

The tile budgets are our own and follow from the registers at its pins. A tile
input goes through at most a buffer to its flop, and a tile output comes from a
flop through at most a buffer, so the tile needs only its clock insertion delay, a
clock-to-output or setup time and a short wire on each side. From Release 2.0 on,
``bc_valid`` and ``bc_radial_weight`` also reach the clock gate of the first radial
weight stage through a 16-bit compare, which is the tile's longest path from a pin.
The top keeps 5.5 ns of each hop for its own flop, the channel and its buffers,
and the tile gets the rest:

================================== ===== ============== ============================
tile ports                         mode  external delay inside the tile
================================== ===== ============== ============================
bc_*, cand                         func  5.5 ns in      2.24 ns, pin to flop
min_valid, min_metric              func  5.5 ns out     2.24 ns, clock pin to pin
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
A symbol's LLR word is written into the LLR buffer 22 ``clk`` cycles after the
symbol is read from its buffer (176 ns at 8.0 ns, 187.2 ns in the 117.5 MHz
grade), against the 27 cycles allowed.

Credit link
-----------

The credit counter starts at ``LLR_CREDITS`` after ``rst_n``. A word is sent at edge
s when the LLR buffer holds it and the counter is above zero before s. Edge s
takes one credit and registers the buffer's read, the macro samples the read at
s + 1, and the output registers capture the word at s + 2, so ``llr_valid`` is high
for the one cycle after s + 2. The earliest send is at e22, the edge that writes
the word (design plan, section Pipeline and latency), so its ``llr_valid`` is high
at the earliest in the cycle after e24. Each cycle with ``llr_credit`` high returns one
credit. The input register samples it at edge c and the counter counts it at
c + 1, so with the counter at zero a credit sampled at c allows a send at c + 2
and a word at c + 4. A credit that would raise the counter above ``LLR_CREDITS``
is dropped and sets the sticky credit overflow bit.

At full rate the counter never runs dry if the credit for each word is sampled
no later than edge ``LLR_CREDITS`` - 4 after the edge that raised its
``llr_valid``: the word took its credit at s, two edges before, and a credit
sampled at c is counted at c + 1 for a send at c + 2. For example, a decoder that
samples the word at the next edge and answers in the cycle after that leaves
``LLR_CREDITS`` - 6 cycles for its own latency. By release:

========= =============== ========================================= ==================
release   ``LLR_CREDITS`` latest credit sample for full rate        decoder's latency
========= =============== ========================================= ==================
1.0, 1.1  32              28th edge after the edge that raised       26 cycles
                          ``llr_valid``
1.2-2.0   24              20th edge after the edge that raised       18 cycles
                          ``llr_valid``
========= =============== ========================================= ==================

The counter after ``rst_n``, the limit above which a credit is dropped and the
count in the status word (bits 37 to 32) are ``LLR_CREDITS`` of the release.

Register ring
-------------

The ring is a byte stream on ``ring_clk`` through node 0 (control and status),
node 1 (weights) and node 2 (sector table), in that order. Each node adds one
register, so ``ring_out`` follows ``ring_in`` three cycles later. A packet is 12
consecutive valid bytes, with valid low for at least one cycle between packets.
A node counts bytes from the first valid byte after a low cycle (the ring reset
counts as low), and bytes past the twelfth pass unchanged. A node changes only
packets addressed to it, so a packet for node 3 comes back as it was sent.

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
acts only after byte 11. Header and address bytes always come back as they were
sent, and so do the data bytes of a write or start. The ops work as follows.

* Read. The node replaces bytes 4 to 11 with the register, zero extended, and
  returns done = 1.
* Write. If the node's handshake is idle, the write is accepted and returns
  done = 1. The node takes the data bytes as they pass and updates the register
  at byte 11, so a short packet shows done = 1 but writes nothing. A refused
  write returns busy = 1 and done = 0.
* Start. If the node's handshake is idle, the start is accepted. The table node
  loads address and data as they pass. At byte 11 the node clears its done flag
  and posts the access to the ``clk`` side. A refused start returns busy = 1 and
  nothing starts. A start always returns done = 0, and a short one starts
  nothing and leaves the done flag as it was.
* Collect. The node returns its done flag, which is 1 once its last start that
  reached byte 11 has completed. Each node has one done flag, so a collect of either of
  its posted registers returns the same flag. A collect of a status snapshot or
  a table read replaces bytes 4 to 11 with the last result the node copied, so a
  collect before done returns the previous result. Other collects return zero
  data.

hit = 1 for every recognized (register, op) of the addressed node. For an
addressed packet with an unknown register or op, the node returns status 0 and
leaves the other bytes as they came. busy = 1 appears only in the reply to a
refused start or weight write. The handshake stays busy from an accepted start
until it has fully returned to idle, which can be a few ring cycles after done,
so software sends a start again when it comes back busy. At the rated clocks the
handshake is idle 2 ring cycles after done is set, so a start whose status byte
reaches the node 3 ring cycles after done or later is accepted. The status bytes that
occur are these:

====== ===========================================================================
status meaning
====== ===========================================================================
0x05   read or write done, or collect after the last accepted start completed
0x04   start accepted, or collect before the last accepted start completed
0x06   start or weight write refused as busy, nothing changed
0x00   unknown register or op for the addressed node
====== ===========================================================================

With ``clk`` at 8.51 ns (the 117.5 MHz grade) and ``ring_clk`` at 40 ns, the node
sets done 3 ring cycles after it takes byte 11 of a status snapshot, a clear or
a commit, and 5 cycles after that of a table access, when the ``clk`` side need
not wait (simulated with the RTL, and the phase of the two clocks can add a
cycle). The handshake's ``clk`` side takes a fixed number of ``clk`` cycles, so
at 8.0 ns it takes no more ring cycles. A table access also waits for a free
scheduler slot, and a commit for its set.

Register map
~~~~~~~~~~~~

This table is the ring map handed to chip integration. A register of width w
travels in data bits [w-1:0]. "None" in the reset column means that neither
reset touches the register and that it is undefined after power-up.

==== === ============= ============== ===== ======== ==============================================
node reg name          ops            width reset    effect
==== === ============= ============== ===== ======== ==============================================
0    0   ID            read           32    constant reads 64'h0000_0000_0104_5D4D: [15:0] = 16'h5D4D,
                                                     [23:16] = CANDS (4), [31:24] = 8'h01 (version)
0    1   snapshot      start, collect 64    none     start takes a snapshot of the status word in
                                                     ``clk``, collect returns it
0    2   clear         start, collect --    --       start clears status bits 0 to 20, collect
                                                     returns zero data
1    0   radial_weight read, write    16    none     shadow radial_weight, data bytes 4 and 5
1    1   llr_scale     read, write    16    none     shadow llr_scale, data bytes 4 and 5
1    2   commit        start, collect --    --       start commits both shadows into a working set,
                                                     collect returns zero data
2    0   table write   start, collect 64    --       start writes data[63:0] to (macro, sector),
                                                     collect returns zero data
2    1   table read    start, collect 64    none     start reads (macro, sector), collect returns
                                                     the word
==== === ============= ============== ===== ======== ==============================================

A commit loads set 0 while neither working set is in use, and otherwise the set
that is not ``newest``. It waits until no symbol in flight and no open block uses
that set, copies both shadows into it and makes it ``newest``, and then done
follows. Each stream moves to the new set at its next block. Writes to node 1
are refused while a commit is in progress (request or synchronized acknowledge
high), so the shadows cannot change under a commit.

Macro numbers 0 to 8 select ``u_sectab0`` to ``u_sectab8`` (design plan, section
Candidates and the table image), and address bits 11 to 9 are ignored. Macro
numbers 9 to 15 must not be used. Such an access completes without touching a
macro, and a read returns 0. The ``clk`` side copies macro, sector and write flag
when it launches the access, and a write's word when the access reaches the
table at e6.

Reset values
~~~~~~~~~~~~

Neither reset touches the table or the weights. The state behind the ring map
ends up as follows.

=============================== ===== ========== ========== ==============
state                           width power-up   ``rst_n``  ``ring_rst_n``
=============================== ===== ========== ========== ==============
done flag, one per node         1     undefined  kept       0
posted access in progress       --    --         held       withdrawn
shadows                         16    undefined  kept       kept
snapshot copy in node 0         64    undefined  kept       kept
read word copy in node 2        64    undefined  kept       kept
status bits 0 to 20             21    undefined  0          kept
working weight sets             2x32  undefined  kept       kept
``newest``                      1     undefined  kept       kept
sector table, 9 x 512 words     64    undefined  kept       kept
=============================== ===== ========== ========== ==============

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

Loading the table
~~~~~~~~~~~~~~~~~

A sector takes nine table writes, one for each macro. Each is a start followed
by collects until done. In the example we load sector 291 (0x123), so byte 2 is
0x23, and byte 3 holds the macro in its high nibble and sector bit 8 in bit 0.
Byte k of the word for macro m is 0xmk (macro 2 gets 0x2726252423222120), which
makes the byte order easy to follow. Bytes are in hex and in the order they
enter ``ring_in_data``::

  A0 00 23 01 00 01 02 03 04 05 06 07    table write, macro 0
  B0 00 00 00 00 00 00 00 00 00 00 00    collect, repeated until done
  A0 00 23 11 10 11 12 13 14 15 16 17    macro 1
  B0 00 00 00 00 00 00 00 00 00 00 00
  A0 00 23 21 20 21 22 23 24 25 26 27    macro 2
  B0 00 00 00 00 00 00 00 00 00 00 00
  A0 00 23 31 30 31 32 33 34 35 36 37    macro 3
  B0 00 00 00 00 00 00 00 00 00 00 00
  A0 00 23 41 40 41 42 43 44 45 46 47    macro 4
  B0 00 00 00 00 00 00 00 00 00 00 00
  A0 00 23 51 50 51 52 53 54 55 56 57    macro 5
  B0 00 00 00 00 00 00 00 00 00 00 00
  A0 00 23 61 60 61 62 63 64 65 66 67    macro 6
  B0 00 00 00 00 00 00 00 00 00 00 00
  A0 00 23 71 70 71 72 73 74 75 76 77    macro 7
  B0 00 00 00 00 00 00 00 00 00 00 00
  A0 00 23 81 80 81 82 83 84 85 86 87    macro 8
  B0 00 00 00 00 00 00 00 00 00 00 00

The replies that ``ring_out_data`` can carry for the first two packets are::

  A0 04 23 01 00 01 02 03 04 05 06 07    accepted
  A0 06 23 01 00 01 02 03 04 05 06 07    refused as busy, send the start again
  B0 04 00 00 00 00 00 00 00 00 00 00    not done yet, collect again
  B0 05 00 00 00 00 00 00 00 00 00 00    done

A start that the node accepts shows that its previous access has completed
(unless a ring reset withdrew it), because the handshake is idle only after the
acknowledge. A loader can therefore also send the nine starts back to back,
each again while it comes back busy, and collect only after the last.

Reading macro 4 back takes a read start and collects, and the collect that
shows done carries the word in bytes 4 to 11::

  A1 00 23 41 00 00 00 00 00 00 00 00    table read, macro 4, reply A1 04 23 41 00 ...
  B1 00 00 00 00 00 00 00 00 00 00 00    collect, repeated until done
  B1 05 00 00 40 41 42 43 44 45 46 47    reply when done

Committing the weights
~~~~~~~~~~~~~~~~~~~~~~

Software writes both shadows and then commits them. The example sets
radial_weight to 256 (0x0100, a weight of 1) and llr_scale to 3072 (0x0C00).
Bytes 6 to 11 of a weight write are ignored and sent as 0::

  50 00 00 00 00 01 00 00 00 00 00 00    write radial_weight
  51 00 00 00 00 0C 00 00 00 00 00 00    write llr_scale
  62 00 00 00 00 00 00 00 00 00 00 00    commit
  72 00 00 00 00 00 00 00 00 00 00 00    collect, repeated until done

and the replies are::

  50 05 00 00 00 01 00 00 00 00 00 00    written
  51 05 00 00 00 0C 00 00 00 00 00 00    written
  62 04 00 00 00 00 00 00 00 00 00 00    commit accepted
  72 04 00 00 00 00 00 00 00 00 00 00    not done yet, collect again
  72 05 00 00 00 00 00 00 00 00 00 00    done, the new set is newest

A write answered with status 06 came while an earlier commit was still in
progress and is sent again, and so is a commit answered with 06.

A read of a shadow (header 40 or 41) returns it in bytes 4 and 5, for example
``40 05 00 00 00 01 00 00 00 00 00 00`` after the write above.

Ring packets and resets
~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` leaves the ring running. Packets keep their three-cycle delay, and
reads, writes and collects answer as usual. A start that reaches an idle node
while ``clk`` is in reset is accepted, but its access waits. Collects return
done = 0 and further starts busy until ``rst_n`` has been released and the
access has been carried out. An access that is under way when ``rst_n`` asserts
either completes first, with done = 1 as usual, or its request stays up and the
access is carried out again after the release. This is safe for every posted
access. A table write writes the same word again, and because the SRAM controls
clear synchronously, a write cut by the reset has written its word whole or not
at all. A snapshot then shows the status word after the reset, a clear clears
again, and a commit copies the same shadows, which node 1 has kept by refusing
writes.

``ring_rst_n`` acts at once, without a clock edge. It clears the byte counters,
the output valid registers, the accepted flags, the ring side of each handshake
and the done flags. A packet inside the nodes is cut. ``ring_out_valid`` falls
at once, so the bytes that had already left form a short packet and the rest
are lost, and bytes on ``ring_in`` are ignored. A write or start cut before its
node took byte 11 changes nothing. A write whose byte 11 had been taken has
updated its shadow. A start whose byte 11 had been taken has raised its
request, which the reset withdraws. Its access has then been carried out once
or not at all, and done stays 0 until a new start completes.

The ring restarts as follows. Let R0 be the first ``ring_clk`` edge that samples
``ring_rst_n`` high. ``ring_in_valid`` must be low at R0 and R1, so that the
first byte of the first packet is taken at R2 or later. A byte offered at R1 is
lost, and the nodes then take the packet's second byte as its header. A packet
cut by the reset is never continued after the release, because its remaining
bytes would count as a new packet. Software then writes again every shadow
whose write it did not see return done = 1, and repeats every start whose done
it had not collected.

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
``rst_n`` during a ring access                  Unless the ring side has already seen the
                                                acknowledge, the access is carried out after the
                                                release, a second time if it had completed
                                                (section Ring packets and resets).
``ring_rst_n`` during a ring access             The access has been carried out once or not at
                                                all, and done reads 0 until a new start completes.
``rst_n`` during a table write                  The SRAM controls clear synchronously, so the word
                                                is written whole or not at all, and the repeated
                                                access then writes it.
weight write during a commit                    Refused with busy, the shadow keeps its value.
commit during a commit                          Refused with busy, nothing starts.
commit while set !newest is in use              The commit waits with its request held until the
                                                set is free, and done follows.
start to a busy node                            Refused with busy, the earlier access goes on.
=============================================== ====================================================
