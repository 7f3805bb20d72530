Integration notes
=================

``sdm_top`` sits between the equalizer and phase tracker to the north and the LDPC
decoder to the south. Symbols and block estimates come in on the north edge, LLR
words and credits cross the south edge, and the register ring and the scan ports
use the west edge. The outline derived in the design plan (section Floorplan) is
the one to be frozen at RTL freeze, which has not been declared yet, and it does
not grow after that. The rules below are what the surrounding design and its
software must keep. Port timing and the ring map are in the interface
specification, the reset sequence in the design plan (section Resets).

Resets
------

``rst_n`` is shared with the decoder's credit-link state and with the tracker's
estimate sideband. The credit counter restarts at ``LLR_CREDITS``, which is right
only if the decoder's buffer restarts empty at the same time, and the block
pairing restarts from zero, which is right only if the tracker forgets its pending
estimates too.

The equalizer does not restart with ``rst_n``. After a reset each stream therefore
drops everything up to and including its first ``sym_last``, and the tracker sends
estimates only for blocks that start after that point. An estimate sent for the
dropped block is counted as stray if it comes before the next block ends, but
pairs with that next block otherwise, so the tracker must not send it.

``rst_n`` must stay low for at least four ``clk`` cycles with ``clk`` running, because
the SRAM controls are cleared synchronously from a reset copy that needs three
edges to act. ``ring_rst_n`` acts asynchronously and needs no clock. Each reset can
be applied alone, and neither touches the table or the weights.

Symbols and estimates
---------------------

* A block holds 1 to 256 symbols.
* The estimate for a block comes no earlier than the cycle of its ``sym_last``.
* At most 8 blocks of a stream may lie between a block's ``sym_last`` and the issue
  of its last symbol, and a stream's buffer holds 512 symbols. A block that finds
  either full is discarded and flagged in the status word. A discard on a full
  block list also shifts the estimate pairing by one block until the next
  ``rst_n``, so this limit must never be reached in operation.

Credits
-------

The decoder's input buffer holds at least ``LLR_CREDITS`` (32) words. A project
that changes ``LLR_CREDITS`` keeps it at 63 or less, because the credit counter
and its field in the status word are 6 bits wide. The decoder drives
``llr_credit`` high for one cycle per word it frees and can hold it high in
consecutive cycles. A credit beyond the words actually sent is dropped and sets
the credit overflow bit. For full rate, credits must come back within the bound
given in the interface specification (section Credit link).

Table and weights
-----------------

After power-up the table and the weights are undefined. Software loads the table
and then writes both weight shadows and commits them, all before the first
symbol. The largest radius is 2896, so only radius bins 0 to 22 (sectors 0 to 367)
can be addressed, and those sectors must be loaded. ``rst_n`` and ``ring_rst_n`` both
keep the table and the committed weights.

Weights can change during traffic. Software writes both shadows, commits, and
collects until done. Each stream moves to the new set at its next block, and a
block never mixes sets. A commit waits while the older set is still in use, so
done can take as long as the longest block in flight.

A table sector must only be rewritten while no traffic uses it, because its nine
macro words are written one ring access at a time.

A ring table access, read or write, waits for a cycle in which the scheduler
issues nothing. Under an uninterrupted full feed a symbol issues in every cycle,
so the access does not complete before the feed pauses. This is the rule that
protects the symbol rate, and software places table loads and checks in gaps of
the traffic.

Ring
----

Every start is followed by collects until done = 1, and a start answered with
busy = 1 is sent again. After ``ring_rst_n`` the done flags are cleared, and software
repeats any access whose done it had not yet collected. Repeating a table write,
a snapshot, a clear or a commit is harmless.

Scan
----

In functional operation ``scan_en`` and ``test_mode`` are held at 0. For scan,
``test_mode`` is 1, which bypasses the reset synchronizers, and both clocks shift at
20 ns. ``scan_en`` is also the test enable of every clock gate. The 17 chains run
from ``scan_in`` to ``scan_out`` on the west edge and never mix the two clock
domains. Chains 0 to 15 shift on ``clk`` and pass through the tiles, and chain 16
shifts on ``ring_clk``. Their lengths are in the design plan (section Test).

Hand-off views
--------------

The Makefile builds these views for chip integration:

=========================== ================================================
view                        content
=========================== ================================================
GDS                         ``sdm_top`` with the tiles merged, and ``sdm_tile``
LEF                         abstracts of ``sdm_top`` and ``sdm_tile``
Liberty                     timing models of ``sdm_tile`` at each corner
netlist                     both levels, after routing
SPEF                        parasitics of both levels at each corner
SDC                         constraints by mode (``func``, ``shift``)
ring map                    interface specification, section Register map
centre bus record           track use per layer through the centre, and worst
                            setup and hold slack of the sector-data and minima
                            buses at both corners
=========================== ================================================
