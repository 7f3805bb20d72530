Design review
=============

The plan was reviewed before design work started by reviewers who had only the
requirements and the plan, and every finding below came with a failing case
worked through the plan. Rows R1 to R13 are those findings. Rows P1 to P5 are
further cases found by a second reading of the plan and the requirements.
Each fix is in the design plan or the interface specification. The last column
names the testbench runs (``test=...``), checks or run records that cover it,
with what they do for that row. Sign-off's bench check runs ``test=workload``,
``vectors``, ``reset_clk``, ``reset_ring``, ``table_ring``, ``weights``, ``errors``,
``octants``, ``restart`` and ``random`` with seeds 1 to 3, and each of them checks
every LLR word against the bench's bit-exact reference. A row says so where its
check has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 32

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
     - ``test=reset_clk`` (``rst_n`` with the decoder model reset too, a credit at E1
       ignored and one at E2 counted into the full counter, the count read back
       in the status word), ``test=errors`` (one credit beyond ``LLR_CREDITS``)
   * - R2
     - The decoder frees a word every cycle and keeps ``llr_credit`` high. Counting
       pulses would see one credit and the link would starve at full rate.
     - medium
     - Every cycle with ``llr_credit`` high is one credit.
     - ``test=workload`` (each credit returned in the cycle after its word, so
       ``llr_credit`` stays high, and 2,000 cycles measured at one word a cycle,
       which is also a sign-off goal)
   * - R3
     - A table reload from the ring under continuous input. If every access took
       a symbol slot, 512 to 4,608 lost slots would overflow the symbol buffers.
     - high
     - A ring table access uses only a slot with no issue and waits otherwise.
     - ``test=table_ring`` (table writes and reads from the ring at a 90% feed),
       ``test=errors`` (a table write under a full feed stays not done until the
       feed stops)
   * - R4
     - New weights while both streams interleave. A block that straddles the
       change takes its radial weight from one set and llr_scale from the other.
     - high
     - Two working sets, a set tag on every symbol, one set per block, and a set
       is reloaded only when unused.
     - ``test=weights`` (commits during traffic with a backlog and credit stalls,
       and every word of a block must match one committed set),
       ``test=vectors`` (a commit in mid-stream, and no stream goes back to the
       older set), ``test=random``
   * - R5
     - ``rst_n`` after a block's ``sym_last`` but before its estimate. The late
       estimate pairs with the next block, and every later block uses the
       variances of the one before.
     - medium
     - Estimates pair only with complete blocks of the stream (a same-cycle
       ``sym_last`` counts). Others are dropped and counted. ``rst_n`` is shared with
       the tracker's sideband.
     - ``test=restart`` (``rst_n`` at random points of the traffic, with the tracker
       model dropping its pending estimates), ``test=errors`` (stray estimates up
       to a saturated count)
   * - R6
     - ``rst_n`` asserted 0.3 ns after an edge that launched a table write. An
       asynchronously cleared WEN or MEN falls inside the macro's hold window and
       corrupts a word that a ``clk`` reset must keep.
     - medium
     - Registers driving MEN, REN and WEN have no asynchronous reset and clear
       from a reset copy that is synchronized on assertion.
     - ``test=reset_clk`` (``rst_n`` during a table write from the ring, the word
       read back afterwards). No netlist check looks for an asynchronous reset on
       these registers yet. Sign-off's equivalence checks only keep each
       register's reset as the RTL has it.
   * - R7
     - A ring read of a table word or of the status. The value is ready 3 to 8
       ring cycles after the packet has passed, and a second access meanwhile is
       lost because the ring cannot stall.
     - medium
     - Posted accesses (start, then collect with a done bit), and a node still
       busy marks the packet busy.
     - ``test=table_ring`` (posted reads and writes, each collected until done),
       ``test=errors`` (a collect before done gives done = 0, and a second start
       to the busy node is refused)
   * - R8
     - (+1500, +600) lies in the first octant, yet the first rule negated both
       sign-bit LLRs. With swap set, negating before swapping back negates the
       wrong one.
     - medium
     - Swap back first, then negate the I sign-bit LLR only if sI and the Q one
       only if sQ.
     - ``test=octants`` (a point with each fold code, I = Q, points on the axes
       and -2048, in four rounds with three weight sets), ``test=vectors`` (the
       reference model's cases)
   * - R9
     - I = Q = 0, or both variances 0. Kappa divides by zero, and the RTL and the
       model can disagree on all twelve LLRs.
     - medium
     - Kappa is 0 when r2 = 0 and 65535 when the divisor is 0.
     - the reference model's self-test, ``test=octants`` (I = Q = 0, pv = nv = 0
       and saturated estimates), ``test=vectors``
   * - R10
     - With columns of macros between the tiles and the middle, a 4:1 die is
       about 4.5 x 1.12 mm and leaves 0.93 mm2 for 0.24 mm2 of top cells, which is
       26% instead of 46%.
     - high
     - Each end is tile, four macros, tile, with each tile facing its own two
       macros, and the buffers and shared macro sit in the middle. The outline
       is derived from measured sizes (design plan, section Floorplan) and is to
       be frozen at RTL freeze.
     - run T01 (tile sizing trial), run P01 (top floorplan and first global
       placement, 46.7% with 98 um channels), the floorplan check of the placed
       top (utilization, block places and orientations). That check is run by
       hand and is not yet part of CI.
   * - R11
     - A two-port buffer in R90 has its Metal4 supply pins running east to west,
       parallel to Metal5, so no Metal5 strap crosses them and the grid and IR
       checks fail.
     - medium
     - R90 macros get their own grid, TopMetal1 straps joined to the pins through
       stacked vias.
     - the top's power grid script with its ``check_power_grid`` of both nets,
       and the floorplan check's supply item (every supply pin of the 17 blocks
       reached by a via). Sign-off's grid and ir checks have not run at the top
       yet.
   * - R12
     - ``CANDS`` = 5 needs 12 macros, which the floorplan had no room for, and
       ``CANDS`` = 3 needs 7.
     - medium
     - ``CANDS`` is the value nearest 17,000 tile cells whose table can be placed,
       and each arrangement is checked by the outline arithmetic first.
     - run T01 (tile sizing trial, 3, 4 and 5 candidates)
   * - R13
     - SRAM input hold was taken as 0.9 ns, but data inputs need up to about
       1.05 ns at the slow corner.
     - medium
     - Figure corrected, and hold is repaired at every corner.
     - sign-off's hold slack at every corner, +0.063 ns at the fast corner for
       the tile (run T04), +0.067 ns for the routed top (run P02).
   * - P1
     - The symbol buffer fills. The plan left this undefined, and a partial or
       overwritten block would pair its estimate with the wrong symbols.
     - medium
     - The whole block is discarded with a sticky bit and recorded as a
       zero-length block, so its estimate is still consumed in order.
     - ``test=errors`` (overflow in mid-block and at ``sym_last``, status read
       back), ``test=random`` (an overflow episode)
   * - P2
     - The SRAM enables are cleared synchronously, but the table address select,
       ring token and commit control ahead of them keep an asynchronous reset and
       can still change inside the hold window.
     - medium
     - All table and weight-load control state uses the synchronously asserted
       reset copy.
     - ``test=reset_clk`` (as R6, with the same lack of a netlist check)
   * - P3
     - ``rst_n`` in the middle of a block. The equalizer goes on, the tail arrives
       as a block of its own, and every estimate is one block out of step from
       then on.
     - medium
     - Restart rule: after ``rst_n`` each stream drops everything up to and
       including its first ``sym_last``, and the tracker sends estimates only for
       later blocks.
     - ``test=restart`` (``rst_n`` in mid-block with ``sym_last`` on E3 and on E4, and
       once with ``test_mode`` bypassing the synchronizers), ``test=reset_clk``,
       ``test=random``
   * - P4
     - A released block waits behind the other stream while a commit lands. Its
       first symbols would carry the old set and the rest the new one.
     - medium
     - The set is chosen at the block's first issue and held until its last
       symbol has issued.
     - ``test=weights`` (a commit lands while blocks wait behind a credit stall),
       ``test=errors`` (a commit waits while an unfinished block holds its set,
       and its collect gives done = 0)
   * - P5
     - Radial weight and scale are written by two packets. A weight switch
       between them takes a half-updated pair.
     - medium
     - Writes go to shadows, and an explicit commit copies both as one unit.
       Writes are refused while a commit is in progress.
     - ``test=weights`` (shadows written but not committed must not be used),
       ``test=errors`` (weight writes during a commit refused as busy, shadows
       read back), ``test=reset_ring`` (commits cut by a ring reset)

Review of the Release 1.3 floorplan and power grid
--------------------------------------------------

Release 1.3 lays the top out again with a thinner TopMetal1 mesh (core straps
120 um apart, the rotated buffers' own straps 60 um apart), TopMetal1 tracks at
3.28 um, the SRAM tie cells merged in runs of up to eight pins, and every
signal pin frozen where Release 1.2 has it (commit d7f35d8). This review worked
cases on that commit's build up to global routing, and rebuilt the Release 1.2
grid on the same floorplan for comparison. The static drop and the supply
currents come from the router's grid analysis of ``5_1_grt.odb``, with sources
on the TopMetal2 straps alone, 10.66 mW in each tile, 2 mW in each SRAM and
40 mW of top logic spread over the cells by area. A second run gave the 1,254
clock buffers their own power from the timer (6.3 mW) and the other cells
34 mW. Sign-off's ir check, which uses the workload's activity, has not run on
this grid. Rows F1 and F2 are the faults found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 32

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The shared SRAM ties do not reach the layout. ``share_ties.tcl`` merges
       2,512 ties into 375 after global placement, and the placement repair
       then adds 2,512 back ("Tie cells held too many pins or too much wire:
       added 2512" in ``3_4_place_resized.log``). ``3_place.odb`` and
       ``5_1_grt.odb`` have a tie of its own on each of the 2,887 constant SRAM
       pins and 3,969 ties in all, against 3,980 in Release 1.2.
     - low
     - Dropped. Run after the placement repair, the merge was undone by the
       clock-tree stage's repair (the same 2,512 ties added back in
       ``4_1_cts.log``), so the router keeps one tie for each constant SRAM
       pin and the merge was taken out of the flow. The SRAM ties stay as in
       Release 1.2 (run record O02).
     - the tie cells of the final DEF counted by load (run record O02)
   * - F2
     - The top's floorplan check fails on this commit's build. Every item
       passes except ``routing/overflow``, which reads 230 tracks at global
       route (Metal2 47, Metal3 74, Metal4 52, Metal5 57). Of these, 75 lie in
       the west south channel, 26 on the strip between ``u_tile1`` and the south
       edge, 62 under and between the two-port buffers, 31 in the east south
       channel and 36 elsewhere.
     - medium
     - Open.
     - ``make check-floorplan-top``

These cases met their limits.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - case
     - worst figure
     - limit
   * - static drop in the top's cells
     - VDD 0.30% and VSS 0.42% with the power spread by area. With the clock
       buffers at their own power, VDD 0.87% (9.4 mV) at ``clkbuf_leaf_17_clk``
       (1825, 660 um) in the west gap, on a rail that runs 71 um past its last
       VDD via stack, and VSS 0.66%. Metal1 rails run up to 120 um between
       stacks and up to 92.2 um past the last one (VSS rails of the east gap).
       The core straps still take a stack down to every rail they cross (3,867
       stacks, against 9,681 in Release 1.2).
     - 1.5% (16.2 mV)
   * - static drop at the block pins
     - Tiles 0.16 mV, sector macros 0.25 mV, two-port buffers 0.02 mV. Each
       tile's nine Metal5 pins of a net are crossed by 13 straps, which gives
       117 arrays of three TopVia1 cuts (28 uA a cut at 9.87 mA). Each sector
       macro's Metal5 straps take 54 to 63 VDD and 60 to 70 VSS TopVia1 arrays
       (171 to 200 before), and each rotated buffer 160 stacks for each net (440 before),
       with one strap on every short VDD! pin.
     - 1.5%
   * - DC current, share of the technology LEF's limit per cut, as
       ``scripts/check_current_density.py`` reads it
     - Via1 0.111 mA on an array of 8 cuts, 0.035 (0.96 if the limit is read
       per um2 of cut). It lies at (2100, 431 um), at the foot of a VSS strap
       that the grid generator added in the symbol buffers' channel, next to
       the clock buffer ``clkbuf_0__02431_``. TopVia1 0.097 mA on 3 cuts,
       0.023. TopVia2 0.474 mA on 3 cuts, 0.016. TopMetal1 0.33 mA, 0.007.
       Metal1 0.013 mA, 0.029.
     - 1
   * - tracks free of supply shapes, Release 1.2 grid and this one
     - In each side gap (242 um wide), 411 and 473 of 505 tracks are free on
       Metal2 and on Metal4, and 64 of 74 on TopMetal1. In each channel mouth
       (98 um, over 60 um across the end's edge), 165 and 204 of 234 are free
       on Metal3, and 119 and 184 of 234 on Metal5. The buffer channels keep
       109 of 125 on Metal2 and Metal4.
     - no fewer than before
   * - TopMetal1 wires beside straps
     - The strap centres (25.36 + 60k um in the core) do not line up with the
       tracks (1.64 + 3.28k um), so a strap takes 2 tracks (58 straps) or 3
       (64 straps). At 8 straps the next track clears the strap by 1.54 or
       1.62 um and cannot carry a wire. The global router's TopMetal1
       capacity (197,786) is below a count that leaves such tracks out
       (199,295), so it does not count on them.
     - TM1.b, 1.64 um
   * - shared ties, as merged in ``3_3_place_gp.odb``
     - 375 ties drive 2,887 SRAM pins, 8 pins in 349 runs. The longest run
       spans 377 um in half-perimeter (``u_symbuf1``, A_BM, A_DLY, B_BM and
       B_DLY), about 96 fF with its pins. A_DLY and B_DLY are always in a
       tiehi run, as the datasheet asks, and no other SRAM pin forbids a
       shared tie. Tie cells have no timing arc, so no slew is computed on
       these nets.
     - fanout 8, 300 fF
   * - frozen pins
     - All 183 lie on their layer's tracks (Metal2 0.48 um, Metal3 0.42 um).
       The nearest supply shape on a pin's layer is 14.2 um away.
     - none

Review of the Release 1.4 table read-back
-----------------------------------------

Release 1.4 selects the ring's table read-back at each row of sector macros
(kept nets ``row_read0`` to ``row_read4``) instead of in one flat OR of nine
capture words. A reviewer with no part in the change was given the
requirements, the plan's ring and floorplan sections, the interface
specification and the change (commit fc016ce), and worked the cases below on
the RTL and on the layout of run BL1. Only a fault with a failing case was to
be reported. The reviewer proved the changed module equal to the old one with
Yosys's equivalence commands (the macro wrappers and clock gates as black
boxes, 3,850 of 3,850 points proved; a copy that selects ``row_read3`` with
the wrong select bit left 64 unproved) and ran both modules side by side in
the simulator with the kit's SRAM models (seven seeds of about 59,000 cycles,
1,277 ring accesses a seed, no mismatch on ``table_complete``,
``table_read_data`` or the four candidate buses).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - case
     - verdict
     - finding
     - covered by
   * - B1
     - a read-back in the first ring cycle after ``rst_n``, after
       ``ring_rst_n`` and after ``sram_clear``
     - no fault
     - Old and new launch in the first cycle with ``sram_clear`` low, raise
       ``table_complete`` at the same edge and return the same word; a
       request withdrawn by a ring reset behaves the same.
     - the reviewer's co-simulation; the locked bench (``test=reset_ring``,
       ``test=reset_clk``) passes on the new RTL
   * - B2
     - a read-back that meets a table write to the same macro
     - no fault
     - A write and a read are never in flight together, because
       ``access_busy`` holds the next launch; both versions return the new
       word.
     - the reviewer's co-simulation, 18 reads a seed against a table mirror
   * - B3
     - a read-back during traffic
     - no fault
     - Launches wait for ``slot_free`` in both; at full issue rate no access
       launches in either, as the interface specification gives it.
       ``cand0`` to ``cand3`` match on every cycle.
     - the reviewer's co-simulation at issue rates of 50 to 100 %; sign-off's
       bench check (``test=workload``)
   * - B4
     - tracks through the west south mouth
     - gain
     - Before, two words (128 bits) of the west south row crossed the mouth
       to the result register in the west side gap; after, one (64 bits).
     - run S06: the west south mouth has no overflow (26 tracks in run BL1)
   * - B5
     - tracks through the east south mouth
     - fault, medium
     - The row selection alone cannot clear the east corner: Release 1.3's
       synthesis already joined macros 7 and 8 there, so 64 bits crossed
       before and after.
     - Fixed in the same release: each end's two row words are joined at the
       end (kept nets ``end_read_west`` and ``end_read_east``), so one word
       leaves the east end; the joined version was proved equal to the old
       module the same way (3,850 of 3,850 points). Run S06: the east south
       mouth has no overflow (21 tracks in run BL1).

The shared SRAM ties of row F1 return in Release 1.4: they are merged after
the clock-tree stage, the last one that splits them, and held do-not-touch,
so that the post-route repair leaves them (375 ties for 2,887 pins in run
S06). Sign-off's electrical check passes on their nets.

Review of the 125 MHz grade
---------------------------

Release 2.0 times ``clk`` at 8.0 ns. It gives the tile's three radial weight
stages clock gates of their own (commit c617326), builds the top's ``clk``
tree without a distance between buffers and with the double-spaced rule on
its root level only, and keeps 0.05 ns of hold margin after routing. No
pipeline stage was added or moved. A reviewer with no part in the change was
given the requirements, the plan's pipeline, latency, clock and floorplan
sections and the change, and worked the cases below on the RTL and on trial
layouts K2 to K4 of run record S09. Only a fault with a failing case was to
be reported. The reviewer ran the old and the new tile side by side in the
simulator from X (seeds 1 to 3, 40,000 cycles each, 243 to 281 asynchronous
resets, about 1,200 weight changes, 125 to 167 of them in the first cycles
after a reset, and ``scan_en`` raised every 300 cycles or so): ``min_valid``,
``min_metric`` and the weight registers agreed on every cycle, and a copy
with ``==`` in place of ``!=`` in the input gate's enable failed from cycle
47.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - case
     - verdict
     - finding
     - covered by
   * - D1
     - the latency bound with every added stage
     - no fault
     - No stage was added. The weight registers keep their edges (e9, e10,
       e11) and change only their clock gate, so the latency stays 22 of 27
       cycles.
     - ``make latency`` (``LATENCY cycles 22``), in the own checks of run S09
   * - D2
     - the credit loop at a depth of 24 words, with any stage between the
       LLR buffers and the ports
     - no fault
     - The top's RTL is unchanged, so no stage stands there. With 24 credits
       the link keeps full rate when each credit comes back within 18
       cycles (144 ns at 8.0 ns), and a credit beyond 24 is dropped.
     - sign-off's bench check at 8.0 ns: ``test=workload`` (1.0 symbol a
       cycle) and ``test=errors`` pass
   * - D3
     - a reset of each domain in mid-traffic, and an access in the first
       cycle after it
     - no fault
     - The gates choose only when a register takes an edge, and one that
       takes none holds what it would have loaded, so every stage holds the
       same value as before in every state. After ``rst_n`` the valid bits
       are 0 and the gates stay shut; the first valid symbol loads a weight
       committed during or after the reset. ``ring_rst_n`` does not reach
       the tile. ``scan_en`` opens the new gates as it opens the others. The
       locked bench's ``test=reset_clk`` stops on its own precondition at
       8.0 ns (run record B20), so its last reset, with credits returning,
       is not exercised.
     - the reviewer's co-simulation; ``test=reset_ring``, ``restart``,
       ``weights`` and ``random`` pass at 8.0 ns; ``make xcheck``
   * - D4
     - the long hops of the sector word (e8 to e9) and the minima (e16 to
       e17) at 8.0 ns
     - no fault
     - On trial K3 the sector word meets with +1.827 ns (slow setup) and
       +0.338 ns (fast hold), the minima with +0.262 and +0.135 ns, flat
       timing within 0.04 ns of them. Release 1.4's layout missed the
       minima by -0.121 ns at 8.0 ns.
     - the bus record (``doc/bus_record.rst``) and flat timing of run S09
   * - D5
     - tracks through the centre and each channel mouth with the new tree's
       buffers
     - fault, medium
     - The new tree put 7 buffers into the last 100 um of the west south
       channel (3 in Release 1.4), and its global route kept 1 track of
       overflow there (trial K3), 4 with the floorplan's reserve in the
       route (K4); the floorplan check allows none. The centre peaks at
       35.9 % of Metal3 (30.2 % before).
     - Fixed in the same release: the tree's buffers stay out of the last
       100 um of each tile's channel, and the strap nearest each mouth keeps
       no via stacks onto the rails (commit b8a97be). Run S09: the global
       route ends with no overflow, and ``make check-floorplan-top`` passes
   * - D6
     - the new input gate's enable, from the tile pins through a 16-bit
       compare, at 8.0 ns
     - no fault
     - It is the tile's worst path, +0.240 ns at the slow corner in the
       tile's own budget; flat at the top the worst such path into
       ``u_tile3`` meets with +1.055 ns, and hold with +1.007 ns at the
       fast corner.
     - sign-off's slack check of both levels in run S09
   * - D7
     - scan through the new gates
     - no fault
     - The four chains of 451 flops shift intact on the routed tile, and
       ``scan_en`` reaches the gates with +9.63 ns in shift.
     - ``make scan-shift-tile-final`` in run S09

Testbench scenario faults
-------------------------

The three faults are fixed in the testbench, ``tb/sdm_top_tb.sv``, which the
lock holds from Release 2.1 on (commit c63b5b1's scenarios).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - case
     - verdict
     - finding
     - covered by
   * - M1
     - ``test=reset_clk`` at 8.0 ns, the reset with credits returning
     - fault in the testbench, fixed
     - The run stopped on its own precondition ("no credit outstanding
       before rst_n (bench error)") with every word and credit accounted for,
       because random traffic had drained and one generator made the
       scenario's draws follow the period (run record B20). The bench now
       waits, with a bound that is a bench error, for each precondition, and
       the clk tick and the ring side draw from states of their own (commit
       064484e, run record M01).
     - ``make bench-sweep`` (reset_clk and errors, seeds 1 to 3, 7.50 to
       9.00 ns: 186 of 186 pass, 20 failed before), ``make bench-sweep-bad``,
       ``make bench-bound-bad`` and ``make bench-faults``
   * - M2
     - ``test=random`` seed 1 at 8.60 ns, the status check after an overflow
     - fault in the testbench, fixed
     - The credit count read 24 against 16 expected. The overflow episode
       switched a stream back on before its status check, and a block that
       stream had cut short went on during the snapshot, so the design
       sampled its count before the words and the model counted them after
       (run record M02). The check now comes while the link is quiet, and a
       status check whose link moves during the snapshot is a bench error
       (commit e5f3afc).
     - ``make bench-sweep`` on random, seeds 1 to 40 (1,240 runs: 0 fail,
       12 failed on the locked copy), and ``make bench-bound-bad``
   * - M3
     - ``test=random`` seed 78 at 8.00 ns and 4 more runs over seeds 1 to 150
     - fault in the testbench, fixed
     - The run stopped on "only 1781 LLR words compared, 2000 needed". The
       eleven episodes need not carry 2,000 words. The traffic now runs on
       until they are compared, with a bound that is a bench error (commit
       37b6791, run record M02).
     - ``make bench-sweep`` on random, seeds 1 to 150 at 7.50, 8.00 and
       8.60 ns (450 runs: 0 fail, 5 short before), and ``make
       bench-bound-bad``

Ring collect before done
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - case
     - verdict
     - finding
     - covered by
   * - N1
     - a table read start, then its collect two ring cycles behind it, with
       ``clk`` at 8.0 ns and ``ring_clk`` at 40 ns
     - fault in the RTL, fixed in Release 2.1
     - The collect answered not done and carried the new word, or low bytes of
       the previous result and high bytes of the new one, because node 0 and
       node 2 copied their result on the edge that set done. Each node now
       holds the copy back while a collect that answered not done passes
       (commit bae851e, run record N01).
     - ``make ring-collect``, which fails on each node without the hold and on
       node 0's hold ending early (``make ring-collect-bad``)

Antennas across the blocks' edges
---------------------------------

Release 2.1's GDS was measured with the tiles' and SRAMs' own metal and gates
in it, which sign-off's antenna check does not see. Release 2.2 answers with
diodes (integration notes, section Antennas; run record A02). What remains:

* The strict copy of the kit's deck (``make antenna-strict``) is the
  project's measure: a driver or diode counts on a metal step only where the
  metal up to that step joins it. On Release 2.1's rebuilt layout (run X01,
  run record A02) it finds no gate at 200, and the gate ``_40520_/B`` of net
  ``u_sector_table.row_read3[60]``, whose route meets its driver only on
  TopMetal2, reads 182.4 at TopMetal1. A figure of 256 for that gate is not
  reproduced by this measure, nor by the bound below (354.5); the cause of
  the difference is not known.
* The bound (``scripts/antenna_component.drc``) also counts lower metal
  that reaches a gate only through a higher metal, which no step of the
  kit's rule counts. Hundreds of gates stand over 200 by it in every layout
  (548 gate shapes in run S14, up to 1,218), most of them where the router climbs to
  Metal5 or TopMetal1 and comes down again away from the driver. A measure
  that counts that metal would find them.
* The listed gates (``flow/sdm_top/antenna_gates.txt``) are those that the
  trial layouts D3 and D4 brought near the limit. Each new layout routes
  differently and brings other gates near it, about as many, and the
  post-route repair's own buffers are made after the diodes are placed, so
  the list protects the gates it names and no tail of a later layout. A
  layout after a change should be checked again and listed again (``make
  antenna-strict antenna-list``).
* The 2,903 constant SRAM inputs have no diode of their own; each shared tie
  cell stands within its run of at most eight pins and its own diffusion joins
  the net on the lowest metal.
* The diodes cost cell area: the top's cell area goal of 798,480 um2
  (Release 1.4 plus 2 %) is missed by 1.3 % (808,771 um2 in run S14), and
  listed in ``signoff/pending`` with its figure. The top's 7,523 diodes take
  40,950 um2 (run S14).

Known weaknesses
----------------

These cases were found by reading the RTL against the interface specification.
Each is safe within the specified clocks and has no fix in the RTL.

* A ring reset withdraws a pending table write at once, but the ``clk`` side
  copies the write word only when the access reaches e6, about seven ``clk``
  cycles after its launch. A new write packet whose data bytes arrived within
  those cycles would replace the word first. At the specified ring clock
  (40 ns a byte) a packet's data bytes arrive at least 160 ns after its
  header, so this cannot happen, but a ring clock several times faster could
  write a mixed word. ``test=reset_ring`` runs the ring clock at 6.7 ns and
  shows it when ``clk`` is slower than about 8.7 ns (10 of 93 runs from 8.70
  to 9.00 ns fail on "table word after an interrupted write", run record
  M01), outside both grades.
* Sign-off's mutant run of Release 2.0 leaves ``input_valid`` stuck at 1 in
  the enable of the tile's first radial weight stage alive. The stage then
  also loads on cycles without a symbol, and the next valid symbol loads its
  own weight whenever it differs, so no output changes; it costs clock power
  only (run record M01).
* A ring reset withdraws the request of a table access, but an access that
  has already launched still runs to ``table_complete``, and the handshake
  acknowledges whatever request it sees then. If the next start's request
  reaches the ``clk`` side first, its table write is reported done and never
  performed, or the acknowledge is missed and node 2 answers busy until the
  next ring reset. With ``ring_clk`` at 40 ns this needs ``clk`` stopped
  across the ring reset and restarted after the next start, and with ``clk``
  running it needs ``ring_clk`` near 5 ns. The integration notes' clock rule
  (section Clocks) excludes both.
* Release 2.0's testbench, ``test=random`` seed 36 with ``clk`` at 7.80 ns
  and ``ring_clk`` at 7.3 ns, saw a table read never report done (run record
  M02). A probe of that run (run record N01) shows the read's request held on
  the ``clk`` side, and the scheduler issuing in every sampled cycle, from its
  start to the end of the run, about 37,000 cycles, with no ring reset near
  it. A table access takes only a slot without an issue (design plan, section
  Register ring), so this is the specified wait under uninterrupted traffic,
  not the handshake fault above, and the testbench's bound on it was shorter.
* Release 2.0's testbench never reset ``clk`` while the sticky credit
  overflow bit was set, so a status unit whose overflow bit survived
  ``rst_n`` passed it. The testbench of Release 2.1 gives its shortest reset
  of ``reset_clk`` with the bit set and fails that fault (commits c485b9c and
  c63b5b1, run record M02).

* Sign-off's mutant run of Releases 2.1 and 2.2 leaves four of the top's
  mutants alive (runs S12 and S14; 96.7 %, control 85 %). ``~request_done``
  stuck at 1 in the status unit's start is caught by the own check ``make
  status-unit``; node 0's collect hold ending at the next valid byte (91) by
  ``make ring-collect``; ``~status_clear`` stuck at 1 in the snapshot gate's
  enable and stream 1's ``discard_recorded`` never reset are listed since run
  record F01. The locked testbench does not catch any of the four.

Implementation weaknesses
-------------------------

These were found in the layout and its checks, not in the RTL.

* The flow's post-route timing uses the router's own extraction, scaled as
  sign-off scales its corners. It reads setup 61 to 181 ps worse than sign-off
  on the 50 worst endpoints (run record C01), so the repair spends area that
  sign-off does not ask for. Its hold and slew readings are within 17 ps.
* Sign-off's comparison of the final netlists with the RTL leaves the
  restructured multipliers to random simulation. Our own proofs of both
  routed netlists are complete, but the top's proof ties the tiles' scan
  inputs to 0 and does not look at glitches or clock crossings.
* The top's global route ends with no overflow in Release 2.0 (run S09), as
  in Release 1.4, kept to the real tracks of every layer with less reserve on
  Metal3 and Metal5 than the floorplan keeps (run record A01); with the
  floorplan's own reserve it ends with 3 tracks (trial K15 of run record
  S09). Its tightest window is at 148 % of what detailed routing can fill
  (133 % in Release 1.4), and 3.7 % of the die is above 100 %. The side gaps
  carry about as many upright wires as they have tracks, and the last track
  moved with every change of the tree or the grid (run record S09), so a
  change to the top that adds wires at the channel mouths may bring some
  back.
* The tiles' synchronized reset reaches their synchronizers 3.7 to 4.3 ns
  after the clock at the slow corner (Release 2.0, run S09, ``make
  planned-trees``), which meets recovery with 5.7 ns or more to spare.
  The tile's own bound on ``rst_n`` stays at 4.25 ns, half the 117.5 MHz
  grade's period, where half of 8.0 ns would be 4.0 ns; its recovery slack of
  over 2 ns covers both.
* The post-route repair mends hold only where the fast corner misses its
  margin. Release 2.0 keeps 0.05 ns there (0.03 ns in Release 1.4), and the
  top's hold ends at +0.034 ns at the fast corner (run S09), on the write
  word copies into the shared sector macro; at the ports it is +0.075 ns
  (the estimate ports, +0.029 ns in Release 1.4). The flow reads hold about
  0.02 ns better than sign-off at the weight sets' registers into the bc
  bundle (a trial of run record S09). Release 2.2 keeps 0.07 ns, and its
  top's hold ends at +0.057 ns at the fast corner (run S14), from the sector
  table's address registers into ``u_sectab6``'s ``A_ADDR[1]``.
* The flow's post-route reading of setup was 31 ps more optimistic than
  sign-off's at one pin (``u_merge_east.out_min[371]``, from a tile's
  minima), beyond the 30 ps that the repair keeps in hand, so the own check
  ``correlation-top`` fails on run S09; sign-off reads +0.118 ns there. The
  top's worst setup slack is +0.057 ns, in the LLR products (e18 to e19).
* The top's clock tree of Release 1.4 reached its registers later than
  Release 1.4's earlier layout did (mean 4.02 ns at the slow corner in run
  S08, 3.71 ns in run S07). The spare gates' clusters were the cause: with
  them placed, the tree builder gave the trunk smaller buffers (run record
  S09). Release 2.0 keeps the clusters, and its tree, built without a
  distance between buffers, reaches the registers at 3.12 ns. The chip's
  clock tree must balance the block's clock pin against the figures of the
  integration notes, which are the release's own.
* The ``ring_clk`` tree of Release 2.0 reaches its registers 0.26 ns later
  than Release 1.4's (sign-off's mean arrival 1.58 against 1.32 ns); the
  causes were placement, which moved the ring's control node off the west
  edge, the channel mouths' tree blockages and the double-spaced rule kept on
  the root nets only (run record C02). It costs no timing.
* Release 2.0's testbench stopped its ``test=reset_clk`` on its own
  precondition at 8.0 ns (run record B20), so Release 2.0 was not signed off
  on it. Release 2.1 signs off on the renewed testbench, with which the tile
  scores 93.3 % of its mutants and the top 96.7 % (run S12).
* Release 2.1's top is Release 2.0's flow of run S10 changed by ECO
  (design plan, section RTL freeze). The change is found by the router's
  netlist comparison, so it serves any change of the RTL, but the scan
  stitching of new registers knows only the ring nodes and stops on a new
  register elsewhere, and a change that moves much of the netlist would
  leave little of the base to keep. The base RTL is kept as a patch against
  the present ring nodes, which a later change of those files must keep
  applicable.
* Release 1.2's change in metal (run record E01) puts a spare inverter on D
  and on Q of ``credits[3]``, ``[4]`` and ``[5]``, up to 180 um from the
  counter. The worst setup path through the counter, which runs to the send
  decision and back, keeps 0.933 ns at the slow corner, against 2.255 ns in
  Release 1.1.
* Those three flops store the opposite value in Release 1.2, so a scan
  pattern set written for Release 1.1 reads them inverted; the chains
  themselves shift as before.
* The change's script finds the counter, its zero test and its compare by
  their structure in Release 1.1's netlist and stops if that is not found.
  It serves that netlist alone: a change of the base layout needs a new look
  at the netlist of record before the script is run again.
* The eight tie cells of the spares that Release 1.2 used drive nets with no
  load left.
