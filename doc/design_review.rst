Design review
=============

The plan was reviewed twice against the requirements, each time by reading it with concrete cases and recomputing its budgets.
Every finding below has its failing case, the change that followed and the test or run that covers it.
The runs are those of the top-level testbench (``+test=NAME``), the Murphi models (``make model``) and the layout runs recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A source that sends faster than one cell in eight cycles has its seq 0 delayed in one plane's VOQ. Its seq 9 reaches the check stage first, waits there, and holds every other source until the timeout drops the healthy seq 0 as late. Holding the waiting headers instead would need 512 header entries.
     - critical
     - Parking store of 8 beyond-window headers, checked again when their source advances. Only a full store stops the check stage, and the input credits count the waiting headers.
     - ``test=skew`` (fast source, slow plane, skew within the absorbed limit, no loss); ``test=timeout`` (full parking store); pipeline model
   * - R2
     - Seq 0 is lost, seq 2 arrives before seq 1. A skip to the oldest cell by arrival (seq 2) leaves seq 1's presence bit standing for seq 9, so seq 1's payload leaves as seq 9.
     - critical
     - The age decides when to skip; the skip moves ``expected`` only to the first stored position, never past a stored cell.
     - ``test=timeout`` (lost cell with successors out of order); both models
   * - R3
     - A skip from 0 to 5 and the check of a late seq 0 in the same cycle: the check uses the old ``expected`` and stores seq 0 at position 0, which the new window reads as seq 8.
     - critical
     - The update register U is bypassed to the check of the same source in the cycle in which it applies.
     - pipeline model; ``test=timeout`` (arrival in the skip cycle)
   * - R4
     - Releases from the index and from the check stage had different depths, so two could read the buffer on one edge, and every change of path cost a cycle (0.85 cells a cycle a slice).
     - major
     - Every release takes the pick and slot stages. The latency is 12 cycles.
     - ``test=workload`` (``cells_per_kcycle``); ``test=latency``
   * - R5
     - After an egress pause one bank is full and the release reads the other in most cycles, so a cell delivered on a credit has no bank to be written to.
     - major
     - A waiting write always gets a bank; the buffer read waits a cycle when it would take the only bank with a free slot.
     - ``test=egress_pause`` (long egress pause with a full buffer, no loss)
   * - R6
     - A long egress pause fills the slice and the VOQs. A cell held upstream by back-pressure ages out and its successors are skipped, with no plane failed. Ages past 128 ticks wrapped.
     - major
     - The tick counter stands still while releasable cells wait for egress credit alone. The timeout is at most 63 ticks and the scan visits every source within a tick. Every held tick carries a stale flag, so an age past the timeout stays past it however long the cell is held.
     - ``test=egress_pause`` (no skip, no drop); ``test=timeout`` (cells held past 128 ticks); the reference model's case 5
   * - R7
     - A link drops with 40 cells queued; their credits are sent over the dead link and lost, and after a few drops the plane carries nothing.
     - major
     - A dropped link resets the link's credit state, ``ready`` stays low through the hold-off, and on ``ready`` rising the top returns one credit per free VOQ entry.
     - ``test=plane_fail`` (failure and recovery in traffic, credits counted over several drops); protocol model
   * - R8
     - After ``rst_n`` alone ``expected`` is 0 while the sources continue from their counters, so cells are parked forever or dropped as late.
     - major
     - Every source is unsynchronized after reset and its first cell loads ``expected``. A source at or above ``NUM_SOURCES`` is dropped and counted.
     - ``test=reset_core`` (core reset alone in traffic); ``test=drops`` (out-of-range source)
   * - R9
     - About 770 egress outputs had pins beside the slices and 97 um of M7 to drive, which passes 140 ps and fails 100 ps; about 500 hold-repaired macro paths end within the 5 ps that B0 adds. About 1,270 changes against a cap of about 600.
     - major
     - Edge columns for the port registers and buffers, so no port net runs over a slice. The B0 misses and their fixes are counted on every A0 routed database.
     - B0 violation count in ``runs/`` from the first routed A0 database
   * - R10
     - The macros alone draw 152 mW on 0.103 mm2; a measured case gave 2.7% at the top against a share of 2.0%.
     - major
     - Shares of 0.5% in the slice and 2.5% at the top, bumps at 50 um or less per rail, fed as points under each pad.
     - ``signoff run`` ir at both levels
   * - R11
     - The egress FIFOs alone need over 6,000 flip-flops, so the top's estimate of 14,000 cells and seven scan chains cannot hold.
     - major
     - The top is planned at about 18,000 cells (restated at synthesis) with fifteen ``clk`` chains and one ``reg_clk`` chain. The first synthesis restated it at 32,884 cells of the top's own (11,538 flops, 7,260 of them in the seven-entry egress FIFOs, which with their read multiplexers are the largest part), 1.8 times the plan and over the locked planned size of 28,000, which stands open in the sign-off list.
     - first synthesis count (``make rseq_top-synth`` at d9f261f, record of the top's placement); scan shift simulation of the slice
   * - R12
     - Sign-off holds clock pins to 60 ps at the typical corner, about 0.64 of the slow-corner slew, so a tree built to 100 ps at SS fails.
     - minor
     - The tree is built to about 90 ps at SS and checked at 60 ps typical.
     - ``signoff run --only timing`` at both levels

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A lost seq 0 with 1 to 7 stored and 8 to 15 parked: seq 16 stops the check, the input credit runs out and the tick counter, which ran only with credit, stops. Nothing ever expires and the slice hangs.
     - critical
     - The tick counter also runs when no source has a releasable cell. It stands still only while releasable cells wait for egress credit.
     - ``test=timeout`` (full parking store behind a lost cell); pipeline model
   * - S2
     - A gap of eight or more: all successors are parked and no presence bit is set, so a skip to the first present position goes nowhere and the parked cells block the slice.
     - critical
     - With no stored cell, the skip moves ``expected`` to the parked cell with the smallest offset, and that source's parked cells are checked again.
     - ``test=timeout`` (eight successive cells of one source never sent); both models
   * - S3
     - Cell 8 is accepted at position 0 in the cycle in which cell 0's release frees it; a forward by row and position alone hands cell 8's slot to cell 0's release.
     - critical
     - The index is read at the pick edge and written from the registered check one edge later, so a position is never written before its previous occupant is read. The forward compares the full sequence number, and a presence set wins over a clear.
     - ``test=timeout`` (full window with reuse at the release edge); pipeline model
   * - S4
     - The pick registered at E8 and the state updated at E9: the pick in between sees the old presence bit and picks the same cell again.
     - critical
     - For the source in U, the pick uses the presence bit at U's ``expected``.
     - ``test=latency`` (single active source, back-to-back releases); ``test=timeout``; pipeline model
   * - S5
     - Six egress credits cover six of the seven cycles from pick to credit use, so each port carries 6/7 cell a cycle, 3.43 in all.
     - major
     - Seven FIFO entries and credits a port, with the returned credit usable in its arrival cycle.
     - ``test=workload`` (``cells_per_kcycle``); ``test=egress_pause`` (credit loop after the pause)
   * - S6
     - With traffic idle longer than the watchdog period, an arrival watchdog removes all four healthy planes, and with an empty mask no cell can restore one.
     - major
     - A plane counts as silent only while other planes deliver cells; a removed plane rejoins on trial after the hold-off; the last plane of the mask is never removed.
     - ``test=plane_fail`` (idle period, silent plane under traffic, last plane kept)

Slice restructuring for timing
------------------------------

The timing restructuring of the slice (run record "Slice: RTL restructuring of the check, update and pick to placement at 0.888 ns") changed the pipeline that the reviews worked through.
The state array is now written only from U and the check's result register, one edge after the check, the check starts from a snapshot read a cycle ahead, and a skip takes U in a cycle in which the pick is held off.
No new failing case was found, but three items rest on bypasses and access orders that moved, so we covered them again.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Item
     - What changed
     - Why the fix still holds
     - Covered by
   * - R3
     - The update reaches the check through the snapshot, which applies the writes of the read cycle, and through the bypass of U and the result register in the check cycle. A skip can meet a store of its source at the edge on which it enters U.
     - The check applies both pending writes, and U drops a skip whose source the result register stored or parked on that edge.
     - pipeline model at 4d791d6 (taking out the U bypass to the check, the snapshot's writes or the cancel each fails); unit bench ``skip_race``, ``parked_expected`` and ``skip_cancel``; ``test=timeout``
   * - S3
     - The index write of a checked cell now comes from the result register at E8, the same edge as the index read of a pick at E8.
     - A new-round cell is registered at the earliest one edge after the pick and written one edge later, so the read comes first. The slot stage forwards the write of the pick edge on a full sequence compare.
     - pipeline model at 4d791d6 (taking out the forward fails); unit bench ``position_reuse``; ``test=timeout``
   * - S4
     - U holds a one-hot select, and the released sequence number is read back from the array. The pick also takes ready cells from the result register.
     - For U's source the pick uses the ready bit of the next position, with the result register's store at that position.
     - pipeline model at 4d791d6 (taking out the U bypass to the pick fails); unit bench ``single_pick``; ``test=latency``, ``test=timeout``

The pipeline model is the ``make model`` run given in the models note, whose removed-rule copies were taken from 4d791d6.
The slice unit bench ran under Verilator 5.046 on the RTL of 8661fc6, and all 13 tests passed, including ``skip_cancel``, which sweeps the missing cell over 200 arrival cycles so that one of them lands its store on the edge that takes the skip.
With the state array's cancel taken out of a scratch copy of the RTL, that test stops on the slice's own assertion that the index tag differs from the released sequence number.
The top bench passed all its tests through ``make bench-slice`` on the same RTL (3,995 cells per 1,000 cycles, latency 12 cycles).
Mutants and coverage were not run again on the restructured RTL.

Top clock gates
---------------

The first clock tree of the top (run record "Top: first clock tree") showed a fault that neither review had found, and we checked every clock gate of the top against it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - ``egress<e>_ready`` arrives 355 ps into the cycle and enabled, through the FIFO's write and load terms, the clock gates of all six store entries and of the output register in the same cycle. A gate is clocked ahead of its registers by the gate and its branch, and the port budget counts from those registers, so the first tree missed setup by 314 ps at SS on this path. ``plane<p>_valid`` reached the ingress input register's gate in the same way.
     - major
     - Every cell from the slice is written into the tail entry, and the tail moves only on a store write, so the entry gates are enabled by ``slice_valid`` and the tail alone. The output register loads through a flop enable. The ingress input register's gate is enabled by the ready register, and the register takes the link in every ready cycle, with ``cell_valid`` marking a cell. The port behaviour is unchanged.
     - ``make bench`` at 52e4153 (3,996 cells per 1,000 cycles, latency 12 cycles); egress unit bench under Verilator 5.046; a timing-path walk of the synthesized netlist from every input to every gate enable (32 pairs at d6217f0, none at 52e4153), run record "Top: clock gates fed from registers, own gated branches and a compact VOQ block"
