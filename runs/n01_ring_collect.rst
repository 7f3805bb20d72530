N01: a ring collect before done
===============================

A collect of a status snapshot (node 0) or a table read (node 2) that answers
done = 0 must carry the previous result, because the node returns the last
result it copied (interface specification, section Register ring). With
``clk`` at 8.0 ns and ``ring_clk`` at 40 ns, a table read start followed two
ring cycles later by its collect broke that rule: node 2 takes the start's byte
11 at edge 13 and sets done at edge 18, the collect's status byte passes at
edge 17 (done = 0), and its data bytes pass at edges 20 to 27, after the copy.
The reply was ``B1 04 00 00`` followed by the new word. Where the copy changed
while the data bytes passed, the reply carried low bytes of the previous
result and high bytes of the new one, a word that was never a result.

Cause and fix
-------------

Both nodes loaded the done flag and the result copy on the same ring edge,
while the reply takes its done bit as the status byte passes and each data
byte as that byte passes. Nothing held the copy for a collect that had
already answered not done. Commit bae851e gives each node a hold that starts
at a collect's status byte when it answers not done and ends after that
collect's last byte (or when the packet ends short), and a pending flag. A
completion during the hold sets done as before and is copied at the first
ring edge after the collect. The ``clk`` side keeps its result from the
completion until its next request, and no start can raise that request while
the collect is still passing, so the deferred copy reads the completion's
word. The weight node returns only its shadows, which change only after a
write packet's last byte, so no reply of it mixes two moments.

Test
----

``tests/ring/sdm_ring_collect_tb.sv`` (``make ring-collect``) chains node 0
and node 2 with models of their ``clk`` sides, which complete 1 to 20 ``clk``
cycles after the request and show a fresh word from the completion until the
next request. Starts are followed by collects one to six ring cycles behind
them, with ``ring_clk`` at 20, 33, 40 and 47 ns and several phases against
``clk`` at 8.0 ns, and clears and table writes are mixed in. Every reply is
judged against its own status byte. ``make ring-collect-bad`` runs the same
bench on copies of each node with the hold taken out, and on node 0 with its
hold ending at the next valid byte (the one survivor in the ring nodes of
sign-off's mutant draw, mutant 91 below).

============================== ====== ======= =============== =============== ======
RTL                            node   trials  not done at the completed in a   errors
                                              first collect   collect
============================== ====== ======= =============== =============== ======
mended                         0      194     91              25              0
mended                         2      206     77              17              0
node 0 without the hold        0      194     91              25              88
node 2 without the hold        2      206     77              17              77
node 0, hold ends at next byte 0      194     91              25              88
============================== ====== ======= =============== =============== ======

The first error of the unmended node 2 reads::

    RING ERROR node 2 trial 2 table read gap 3 delay 14 ring 40.0 ns: collect 1 status 04, expected fa55232715d050f8 (previous), seen 788f1e633503f34c

Sign-off's function checks
--------------------------

Sign-off's lock, design, bench, coverage and mutant checks ran on the mended
RTL with the renewed testbench (``--only``, own output folder) and passed at
both levels. Mutants caught: tile 93.3 % (control 100 %), top 96.7 %
(control 90 %). The top's control draw left mutant 91 alive, node 0's
``!in_valid`` inverted in the hold's end, which shortens the hold to the
status byte and the one after it. The top testbench does not collect inside
the window, and ``ring-collect`` fails on that mutant (88 errors), so it is
among ``ring-collect-bad``'s inputs. The other survivors are those of run
record F01 and of the status unit check.

The random test's table read at 7.3 ns
--------------------------------------

Run record M02 left one failure of Release 2.0's testbench unexplained:
``test=random`` seed 36 with ``clk`` at 7.80 ns and ``ring_clk`` at 7.3 ns,
where a table read never reported done. A copy of that testbench printed node
2's handshake and the sector table's launch conditions on every ``clk`` edge
from 57.0 to 60.0 us and on about one edge in 2,500 after that, to the end of
the run at 353 us. The read belongs to the episode that starts at 58.0 us; the
last ring reset before it was the ring reset episode at 30.7 us, and
``ring_rst_n`` stayed high in every sample. From the read's start on, its
request stood on the ``clk`` side (``clk_request`` = 1) and the scheduler
issued in every sampled cycle, so the access never found a free slot::

    137 samples  req=0 ackS=0 clkreq=0 ack=0 busy=0 launch=0 slot=0
      2 samples  req=1 ackS=0 clkreq=0 ack=0 busy=0 launch=0 slot=0
    260 samples  req=1 ackS=0 clkreq=1 ack=0 busy=0 launch=0 slot=0

The random test draws its feed rate up to 100 %, and a table access waits for
a slot without an issue (design plan, section Register ring), so this is the
specified wait under uninterrupted traffic, which Release 2.0's testbench
bounded more tightly than its traffic allowed. The withdrawn-completion
hazard that the integration notes' clock rule excludes (section Clocks) is a
separate finding from reading the RTL, not the cause of this run. Whether the
traffic had no idle cycle at all between the samples was not read.
