Design review
=============

The plan was reviewed before design work started by reviewers who had only the
requirements and the plan, and every finding below came with a failing case
worked through the plan. Rows R1 to R13 are those findings. Rows P1 to P5 are
further cases that came up while the specification was written from the plan.
Each fix is in the design plan or the interface specification, and the last
column names the testbench run (``test=...``), check or record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``rst_n`` alone while the decoder's buffer is full. A credit counter cleared to
       0 would never send, and the idle decoder would never return a credit.
       Credits returned before the port accepts would be lost, and a decoder reset
       alone could push the count past the buffer depth.
     - high
     - Counter resets to ``LLR_CREDITS`` and saturates there, with a sticky bit for
       the excess. ``rst_n`` is shared with the decoder's credit-link state. The
       credit input leaves reset with the top's own synchronizer.
     - ``test=reset_clk`` with the decoder model reset too and the count read
       back, ``test=errors``
   * - R2
     - The decoder frees a word every cycle and keeps ``llr_credit`` high. Counting
       pulses would see one credit and the link would starve at full rate.
     - medium
     - Every cycle with ``llr_credit`` high is one credit.
     - ``test=workload`` (credits held high, rate measured)
   * - R3
     - A table reload from the ring under continuous input. If every access took
       a symbol slot, 512 to 4,608 lost slots would overflow the symbol buffers.
     - high
     - A ring table access uses only a slot with no issue and waits otherwise.
     - ``test=table_ring``
   * - R4
     - New weights while both streams interleave. A block that straddles the
       change takes its radial weight from one set and llr_scale from the other.
     - high
     - Two working sets, a set tag on every symbol, one set per block, and a set
       is reloaded only when unused.
     - ``test=weights``, seed runs
   * - R5
     - ``rst_n`` after a block's ``sym_last`` but before its estimate. The late
       estimate pairs with the next block, and every later block uses the
       variances of the one before.
     - medium
     - Estimates pair only with complete blocks of the stream (a same-cycle
       ``sym_last`` counts). Others are dropped and counted. ``rst_n`` is shared with
       the tracker's sideband.
     - ``test=restart``, ``test=errors`` (stray count)
   * - R6
     - ``rst_n`` asserted 0.3 ns after an edge that launched a table write. An
       asynchronously cleared WEN or MEN falls inside the macro's hold window and
       corrupts a word that a ``clk`` reset must keep.
     - medium
     - Registers driving MEN, REN and WEN have no asynchronous reset and clear
       from a reset copy that is synchronized on assertion.
     - ``test=reset_clk`` (reset during table writes, table read back),
       structural netlist check
   * - R7
     - A ring read of a table word or of the status. The value is ready 3 to 8
       ring cycles after the packet has passed, and a second access meanwhile is
       lost because the ring cannot stall.
     - medium
     - Posted accesses (start, then collect with a done bit), and a node still
       busy marks the packet busy.
     - ``test=table_ring`` (back-to-back accesses)
   * - R8
     - (+1500, +600) lies in the first octant, yet the first rule negated both
       sign-bit LLRs. With swap set, negating before swapping back negates the
       wrong one.
     - medium
     - Swap back first, then negate the I sign-bit LLR only if sI and the Q one
       only if sQ.
     - ``test=octants``, ``test=vectors`` (every fold code, I = Q, I = 0, Q = 0,
       -2048)
   * - R9
     - I = Q = 0, or both variances 0. Kappa divides by zero, and the RTL and the
       model can disagree on all twelve LLRs.
     - medium
     - Kappa is 0 when r2 = 0 and 65535 when the divisor is 0.
     - model self-test, ``test=vectors``
   * - R10
     - With columns of macros between the tiles and the middle, a 4:1 die is
       about 4.5 x 1.12 mm and leaves 0.93 mm2 for 0.24 mm2 of top cells, which is
       26% instead of 46%.
     - high
     - Each end is tile, four macros, tile, with each tile facing its own two
       macros, and the buffers and shared macro sit in the middle (about 4.3 x
       1.075 mm). The outline comes from measured areas at RTL freeze.
     - floorplan script output, CI floorplan check (utilization per level)
   * - R11
     - A two-port buffer in R90 has its Metal4 supply pins running east to west,
       parallel to Metal5, so no Metal5 strap crosses them and the grid and IR
       checks fail.
     - medium
     - R90 macros get their own grid, TopMetal1 straps joined to the pins through
       stacked vias.
     - sign-off grid and IR at the top, CI floorplan check of macro supply pins
   * - R12
     - ``CANDS`` = 5 needs 12 macros, which the floorplan had no room for, and
       ``CANDS`` = 3 needs 7.
     - medium
     - ``CANDS`` is the value nearest 17,000 tile cells whose table can be placed,
       and each arrangement is checked by the outline arithmetic first.
     - trial synthesis record in runs/
   * - R13
     - SRAM input hold was taken as 0.9 ns, but data inputs need up to about
       1.05 ns at the slow corner.
     - medium
     - Figure corrected, and hold is repaired at every corner.
     - sign-off hold slack at every corner
   * - P1
     - The symbol buffer fills. The plan left this undefined, and a partial or
       overwritten block would pair its estimate with the wrong symbols.
     - medium
     - The whole block is discarded with a sticky bit and recorded as a
       zero-length block, so its estimate is still consumed in order.
     - ``test=errors``
   * - P2
     - The SRAM enables are cleared synchronously, but the table address select,
       ring token and commit control ahead of them keep an asynchronous reset and
       can still change inside the hold window.
     - medium
     - All table and weight-load control state uses the synchronously asserted
       reset copy.
     - ``test=reset_clk``, structural netlist check
   * - P3
     - ``rst_n`` in the middle of a block. The equalizer goes on, the tail arrives
       as a block of its own, and every estimate is one block out of step from
       then on.
     - medium
     - Restart rule: after ``rst_n`` each stream drops everything up to and
       including its first ``sym_last``, and the tracker sends estimates only for
       later blocks.
     - ``test=restart``, ``test=reset_clk``
   * - P4
     - A released block waits behind the other stream while a commit lands. Its
       first symbols would carry the old set and the rest the new one.
     - medium
     - The set is chosen at the block's first issue and held until its last
       symbol has issued.
     - ``test=weights``, seed runs
   * - P5
     - Radial weight and scale are written by two packets. A weight switch
       between them takes a half-updated pair.
     - medium
     - Writes go to shadows, and an explicit commit copies both as one unit.
       Writes are refused while a commit is in progress.
     - ``test=weights``
