Interface of the cell resequencer
=================================

The resequencer takes 256-bit cells from four fabric planes, queues them by egress port group, and delivers each source's cells in sequence on four egress ports.
This note gives what can be seen at the ports of ``rseq_top`` and ``rseq_slice`` and in the registers, exactly enough to write a checker from it.
Where two events can meet we give the outcome, or say that the order is free.
Cycle counts are in ``clk`` cycles unless a ``reg_clk`` count is named.

Cell format
-----------

A cell is 256 bits.
The header sits in the top bits and the rest is payload, which is passed through unchanged.

============  ========  ============================================================
Field         Bits      Meaning
============  ========  ============================================================
``source``    255:249   sending chip, 0 to 127
``seq``       248:237   sequence number of the source toward this egress port group
``dest``      236:233   destination, where ``dest[3:2]`` selects the egress port group
payload       232:0     not interpreted
============  ========  ============================================================

A source numbers its cells separately for each egress port group, modulo 4096, so each egress port sees a dense sequence from each source.
Egress port ``e`` receives exactly the cells with ``dest[3:2] = e``.
The cell leaves the egress port bit for bit as it entered.

Every cell of a source that is in the block, and the source's next cell, must lie within 2047 of the slice's ``expected`` for that source (the span limit).
A loss of 2048 or more consecutive cells of one source while the slice holds none of its cells breaks this limit, and the source's next 2048 cells are then dropped as late.

Top-level ports
---------------

All ports except the register port are timed to ``clk``.
The register port is timed to ``reg_clk``.

Plane links (west edge), for each plane ``p`` from 0 to 3:

==========================  ===  =====  ===============================================================
Port                        Dir  Width  Meaning
==========================  ===  =====  ===============================================================
``plane<p>_valid``          in   1      a cell is offered in this cycle
``plane<p>_cell``           in   256    the cell
``plane<p>_link_up``        in   1      the physical link is up, and low resets the link
``plane<p>_ready``          out  1      the link accepts cells and returns credits
``plane<p>_credit_valid``   out  1      one credit is returned in this cycle
``plane<p>_credit_voq``     out  2      egress port group of the returned credit
``plane_spray_mask``        out  4      bit ``p`` set: sources may spray new cells onto plane ``p``
==========================  ===  =====  ===============================================================

Egress ports (east edge), for each port ``e`` from 0 to 3:

=====================  ===  =====  ================================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ================================================
``egress<e>_valid``    out  1      a cell is offered
``egress<e>_cell``     out  256    the cell
``egress<e>_ready``    in   1      the receiver takes the cell when valid is high
=====================  ===  =====  ================================================

Register port (south edge), clocks, resets and test:

===============  ===  =====  ==============================================================
Port             Dir  Width  Meaning
===============  ===  =====  ==============================================================
``reg_req``      in   1      four-phase request
``reg_write``    in   1      1 for a write
``reg_addr``     in   10     word address
``reg_wdata``    in   32     write data
``reg_ack``      out  1      four-phase acknowledge
``reg_rdata``    out  32     read data, valid while ``reg_ack`` is high
``clk``          in   1      core clock
``rst_n``        in   1      core reset, active low, asserted asynchronously
``reg_clk``      in   1      register port clock, asynchronous to ``clk``
``reg_rst_n``    in   1      register port reset, active low, asserted asynchronously
``scan_en``      in   1      scan shift enable, which also enables every clock gate
``test_mode``    in   1      bypasses the reset synchronizers
``scan_in``      in   48     chain inputs (bits ``8s`` to ``8s+7`` to slice ``s``, 32 to 46 ``clk``, 47 ``reg_clk``)
``scan_out``     out  48     chain outputs, same numbering
===============  ===  =====  ==============================================================

In functional use ``scan_en`` and ``test_mode`` are 0.

Plane links
-----------

A plane link transfers a cell in every cycle in which ``plane<p>_valid`` and ``plane<p>_ready`` are both high.
A cell offered while ``plane<p>_ready`` is low is ignored.
A cell transferred in a cycle in which ``plane<p>_link_up`` is low is discarded.
It is not queued, owes no credit and is not counted.
A cell transferred while ``plane<p>_link_up`` is high is kept, even if the link drops in the next cycle.

The sender keeps one credit counter for each egress port group (VOQ) of each plane, and sends a cell only when it holds a credit for the cell's group.
Each VOQ holds 16 cells, so a sender never holds more than 16 credits for one VOQ.
Credits are returned one per cycle on ``plane<p>_credit_valid``, with the group on ``plane<p>_credit_voq``.
A credit can be used from the cycle in which ``plane<p>_credit_valid`` returns it.
A credit is owed for each entry that leaves a VOQ toward a slice, and owed credits are returned round-robin over the plane's four VOQs.
``plane<p>_credit_valid`` is never high while ``plane<p>_ready`` is low, so the sender counts credits only while ready is high and holds its counters of plane ``p`` at zero while ready is low.

The link of plane ``p`` is in reset while the core is in reset or ``plane<p>_link_up`` is low.
``plane<p>_ready`` falls within 2 cycles of the cycle in which ``plane<p>_link_up`` is first low.
It rises HOLDOFF cycles after the first cycle in which ``plane<p>_link_up`` is high again, with the core out of reset.
The port register and the ready register take one cycle each, so HOLDOFF values 0, 1 and 2 all give 2 cycles.
After a core reset the hold-off runs from HOLDOFF's reset value when the core leaves reset (see Resets), so with ``plane<p>_link_up`` high ``plane<p>_ready`` is first sampled high at the 68th ``clk`` edge after the first edge that samples ``rst_n`` high.

The first credit after a hold-off comes in the cycle in which ``plane<p>_ready`` rises.
The top then returns one credit for each free entry of each of the plane's VOQs (every entry after a core reset).
Cells that were queued when the link went down are not lost.
They drain to the slices as usual, and each entry that they free is counted as free when ``plane<p>_ready`` rises, or returns its credit as it drains after that.
A sender that follows these rules never overruns a VOQ and never loses a credit across any number of link drops.

Spray mask and plane health
---------------------------

Bit ``p`` of ``plane_spray_mask`` is high when all of the following hold:

* ``plane<p>_ready`` is high,
* bit ``p`` of PLANE_FORCE is 0,
* the activity watchdog has not removed plane ``p``.

The mask is a register computed from the next values of these three, so a mask bit changes in the same cycle as ``plane<p>_ready`` and is never high while ready is low.
Clearing a PLANE_FORCE bit returns the plane to the mask without a hold-off.

The activity watchdog keeps a silent count for each plane.
The count is zero in every cycle in which the plane is out of the mask, and it takes the other planes' writes of the cycle at whose end its mask bit rises.
It is cleared in every cycle in which the plane's cell is written into its VOQ.
Otherwise it adds the cells that the other three planes write in that cycle (0 to 3), and it stops counting once it reaches 65,536.
When the count is greater than WATCHDOG, the plane is removed.
WATCHDOG = 0 turns the watchdog off.
A silent plane is therefore seen only while other planes carry traffic, and an idle fabric keeps every healthy plane in the mask.

A removal is counted in the plane's watchdog counter and shown in PLANE_STATUS.
A plane is removed, and the removal counted, only while it would otherwise stay in the mask, so no removal is counted in a cycle in which PLANE_FORCE or its link takes it out.
The mask bit is low from the cycle after the removal and rises again HOLDOFF cycles after the removal (at least 2), when the plane rejoins on trial with its count at zero.
A removed plane keeps ``plane<p>_ready`` high and still accepts cells and returns credits, because cells sprayed onto it before the removal may still arrive.
A link reset clears the removal and the count, since the link's own hold-off follows.

The watchdog never removes the last plane of the mask.
When every plane that would stay in the mask passes its limit in the same cycle, the lowest-numbered of them is kept.
A kept plane keeps its count and goes on counting, so it is removed as soon as another plane rejoins while it is still silent.

Egress ports
------------

A cell is transferred in every cycle in which ``egress<e>_valid`` and ``egress<e>_ready`` are both high.
``egress<e>_valid`` never falls and ``egress<e>_cell`` never changes while a cell waits for ``egress<e>_ready``.
Each egress port delivers the cells of each source in increasing sequence order (modulo 4096), with no sequence number twice.
A sequence number that the slice skips, or a cell that it drops, never appears.
Cells of different sources interleave freely.

Sequencing in a slice
---------------------

Each slice keeps, for each source from 0 to ``NUM_SOURCES - 1``, the next sequence number to release (``expected``) and whether the source is synchronized.
After a core reset every source is unsynchronized.
The first cell of an unsynchronized source loads ``expected`` with its ``seq`` and synchronizes the source, and that cell is released first.
Every other cell is checked with ``d = (seq - expected) mod 4096`` and handled as follows:

======================  ==================================================================================
Case                    Outcome
======================  ==================================================================================
``source`` out of       dropped and counted as a range drop
range
``d < 8``               stored in the window, or dropped and counted as a duplicate if a cell with the
                        same ``seq`` is stored
``8 <= d < 2048``       parked, and checked again when ``expected`` of its source advances
``d >= 2048``           dropped and counted as a late drop
======================  ==================================================================================

A source is out of range when ``source >= NUM_SOURCES``.

A cell counts as released from the cycle after its pick, when its update is pending.
A second copy of a cell that is checked in the pick cycle or earlier is a duplicate drop, and one checked later is a late drop.
The copy is dropped either way, so near a release a checker at the top ports must accept either counter.
Two parked copies of one sequence number are both kept until they are checked again, and the second is then dropped.

Release is in order and one cell per cycle for the whole slice, and only while the slice holds an egress credit.
The pick is a two-level round robin over the sources whose ``expected`` cell is stored.
The sources form ``ceil(NUM_SOURCES/8)`` groups of eight (0 to 7, 8 to 15, and so on), the groups with a ready source take turns, and each group keeps its own turn among its members.
A source that stays ready is therefore picked within ``8 x ceil(NUM_SOURCES/8)`` picks, but the shares are equal between groups, not between sources.
For example, with source 0 alone in its group and sources 8 to 15 all ready, source 0 gets every second pick and each of the others one in sixteen.
A source with a pending release can be picked again in the next cycle for its next cell.

The parking store holds 8 headers for the whole slice.
When a cell would be parked and the store is full, the slice stops checking new arrivals until an entry frees, and parked cells whose source has advanced are checked first.
Arrivals are never lost because of this, since the slice's input credits count the waiting headers.

A parked cell is flagged for its recheck one edge after the update of its source applies, when its new ``d`` is below 8 or at least 2048.
It enters the check two edges after the flag, so its outcome is registered four edges after the update, unless other flagged cells go first.
The store offers one flagged cell every second cycle, and a new arrival can be checked in the cycle between two rechecks.

Plane skew is absorbed without loss when a cell arrives after at most 7 of its source's successors, or after at most 15 when the parking store is otherwise empty (7 in the window and 8 parked).
A larger skew stalls the check, and the delayed cell is then lost to the timeout.

Timeout and skip
~~~~~~~~~~~~~~~~

A source is blocked when its ``expected`` cell is neither stored nor parked and the slice holds at least one stored or parked cell of it.
A source whose ``expected`` cell is parked, waiting to be checked again, is not blocked.

Time is counted in ticks of ``2^tick_shift`` cycles, where ``tick_shift`` is the larger of TIMEOUT.TICK_SHIFT and ``ceil(log2(NUM_SOURCES))``, so that the slice visits every source at least once a tick.
The tick counter advances only in cycles in which the slice's input credit is available, or in which no source has a releasable cell.
Input credit is available while the top holds an unused credit of this slice (credits returned minus cells arrived is not zero), or while the slice returns a credit in this cycle.
The tick counter therefore stands still while releasable cells wait for egress credit alone, so a long egress pause does not age cells that wait upstream.

Every stored or parked cell keeps the tick of its first check, also when a recheck later stores a parked cell.
A cell's age therefore starts when the check first sees it, not when it reaches the slice.
The age is the current tick minus that tick.
The slice keeps 7-bit ticks and takes ages modulo 128, and it marks a cell's tick stale once the tick counter, having left the half of its range (64 ticks) in which the tick was taken, enters that half again.
A stale tick is at least 65 ticks old, so it is past every TIMEOUT.TICKS and stays past it for as long as the cell is held, however long that is.
Below 65 ticks the remainder is the age.

When a blocked source's oldest stored or parked cell has an age greater than TIMEOUT.TICKS, the slice skips.
``expected`` moves to the nearest cell that the slice holds for the source.
This is the first stored position after ``expected``, or, with none stored, the parked cell with the smallest offset, where only offsets from 8 to 2047 count.
A late parked copy is never a target, and a skip of length 0 never happens.
The number of skipped sequence numbers is added to the slice's skipped counter and the skip to its skip counter.
A skip or a release restarts no age, and the next gap is judged by the ages of the cells held then.
A gap behind a cell that has already passed the timeout is therefore skipped at the first visit that finds the source blocked.

A skip is decided on the source's state as read in its visit cycle, and it is written at the end of the fourth cycle after the visit, which is the latest point that a bound of four cycles allows.
An arrival of the source checked in that fourth cycle is already checked against the skip's new ``expected``.
The skip is abandoned if an update of the source (a release or a skip) is written after the read and before the skip, or a release of the source on the edge that starts the visit cycle, or if the check stores or parks a cell of the source in any cycle from the one before the visit to the one before the skip is written (a cell parked again included).
A dropped cell and a stalled check do not abandon a skip.
A cell of the source stored or parked near the visit either keeps the skip from being decided, so that no pick is held off, or abandons it.
Which of the two happens is free.
A skip that finds the previous one still waiting is dropped.
An abandoned or dropped skip is reconsidered on the source's next visit, so a skip never jumps over a cell that arrived meanwhile.
The slice picks no cell in the third cycle after the visit of a skip that is still waiting then, whether the skip takes effect or is abandoned, so a skip delays the slice's releases by at most one cycle.

Order where events meet
~~~~~~~~~~~~~~~~~~~~~~~

=======================================================  ==================================================================
Events in one cycle                                      Outcome
=======================================================  ==================================================================
arrival and release of one source                        the arrival is checked against ``expected`` after the release
arrival and skip of one source                           a stored or parked arrival abandons the skip
arrival of a cell for the position that a release frees  stored, and the released cell still leaves with its own payload
two copies of one ``seq`` in successive cycles           the first is kept and the second is a duplicate
register write and counter event                         the counter takes the written value plus the event
egress credit and release                                a credit on ``egress_credit`` can pay for the next cycle's pick
cell transferred and ``plane<p>_link_up`` low            the cell is discarded
planes passing the watchdog limit together               the lowest-numbered plane that would stay in the mask is kept
=======================================================  ==================================================================

Resets
------

=============  =====================================================================================================
Reset          Effect
=============  =====================================================================================================
``rst_n``      Resets every ``clk`` register. VOQs, credits and the allocator are cleared, every slice source is
               unsynchronized with its buffer and parking store empty, the egress FIFOs are empty, registers take
               their reset values and counters are 0. Every ``plane<p>_ready`` and ``egress<e>_valid`` is low, and
               ``plane<p>_ready`` stays low until the hold-off after the reset ends. A register transfer that waits
               for the core is carried out after the reset.
``reg_rst_n``  Resets the register port's ``reg_clk`` logic alone. ``reg_ack`` falls at the second ``reg_clk``
               edge after ``reg_rst_n`` falls (the third if it falls at an edge),
               and a transfer in progress is abandoned. Its access is performed if the core had already started
               it and not otherwise, so the host must repeat it. A ``reg_req`` that is high when the reset
               ends starts a new transfer with the fields then on the port. Core traffic is not affected.
=============  =====================================================================================================

Both resets are asserted asynchronously and released inside the block by two-flop synchronizers.
An asserted ``rst_n`` reaches the logic 2 or 3 ``clk`` edges later.
Until then the ports work as usual, so for up to 3 cycles after ``rst_n`` falls a plane cell can still be accepted and an egress cell can still be transferred, and the reset then clears whatever was accepted.
The top's logic leaves reset 4 ``clk`` edges after the first edge that samples ``rst_n`` high, and each slice one cycle after the top, so a slice's credits never arrive before the top's counters run.
After a slice leaves reset it returns its full set of input credits to the top, one a cycle.

Each reset must be held for at least 40 ns (four ``reg_clk`` periods), with both clocks running.
The figure is derived as follows.
A reset of the core must be seen by the register port, which samples the core's ready level through a two-flop synchronizer in ``reg_clk``, which takes two periods plus one for the phase between the clocks (30 ns).
The core itself needs its two synchronizer stages and its distribution stages, under 5 ns.
A reset of the register port must hold its request low long enough for the core's synchronizer (two ``clk`` cycles) to see it, and for its own synchronizer to act, under 30 ns.
The longer figure, rounded up to whole ``reg_clk`` periods, is 40 ns for both.

After a reset ends the block accepts an access in the first cycle.
A register request raised then is carried out once the core is out of reset, and ``plane<p>_ready`` rises when the hold-off ends.

Register port
-------------

A transfer is a four-phase handshake in ``reg_clk``:

#. The host drives ``reg_addr``, ``reg_write`` and ``reg_wdata``, then raises ``reg_req`` and keeps all of them stable until ``reg_ack`` is high.
#. The block performs the access in ``clk`` and raises ``reg_ack`` with ``reg_rdata`` (0 for a write), and holds both until ``reg_req`` falls.
#. The host lowers ``reg_req``.
   ``reg_ack`` falls once ``reg_req`` is low and the core's acknowledge has fallen, within 4 ``reg_clk`` cycles of ``reg_req`` falling while both clocks run at their rated periods and no reset is asserted.
#. The host does not raise ``reg_req`` again until ``reg_ack`` has fallen.

``reg_rdata`` is 0 whenever ``reg_ack`` is low.
The block starts a transfer only while the core is out of reset and the core's acknowledge of the previous transfer has fallen.
A transfer crosses into ``clk`` and back through two-flop synchronizers around a four-cycle core access, so its length varies with the phase of the clocks, and the host must wait for ``reg_ack`` rather than count cycles.

An access that meets a core reset is acknowledged exactly once, and an acknowledged access is never repeated.
If the core's acknowledge is lost in the reset, the access is carried out after the reset, so a read returns the value after the reset and a write takes effect after it.
If the acknowledge is already on its way, the transfer ends with the data read before the reset, and a write performed before the reset is then cleared by it.
Which of the two happens depends on the phase of the reset against the transfer, so a checker must accept both.

Registers
---------

Addresses are word addresses.
Addresses not listed read 0 and ignore writes, as do the spare slot 7 of each slice group and slot 3 of each plane group.
Writes to read-only registers are ignored.
Bits outside the listed fields read 0 and ignore writes.
Counters are 32 bits, wrap, count from reset, and take the written value on a write (plus any event in the same cycle).
A read of a counter returns its exact count.

===============  ==============  ======  =====================================================================
Address          Name            Access  Fields and reset value
===============  ==============  ======  =====================================================================
0x000            ID              RO      0x5253_0001
0x001            PARAMS          RO      [7:0] ``NUM_SOURCES``, [11:8] 4 slices, [15:12] 4 planes
0x002            TIMEOUT         RW      [3:0] TICK_SHIFT (reset 8), [13:8] TICKS (reset 32)
0x003            PLANE_FORCE     RW      [3:0] plane forced out of the spray mask (reset 0)
0x004            WATCHDOG        RW      [15:0] silent count at which a plane is removed (reset 256)
0x005            HOLDOFF         RW      [15:0] hold-off of a link reset or a watchdog removal (reset 64)
0x006            PLANE_STATUS    RO      [3:0] ``plane<p>_link_up``, [7:4] ``plane<p>_ready``,
                                         [11:8] spray mask, [15:12] removed by the watchdog
0x040 + 8s + k   slice counters  RW      counters of slice ``s``, see below
0x080 + 4p + k   plane counters  RW      counters of plane ``p``, see below
===============  ==============  ======  =====================================================================

==  =========================================  =================================================================
k   Slice counter                              Plane counter
==  =========================================  =================================================================
0   released cells                             cells written into the plane's VOQs (discarded cells not counted)
1   duplicate drops                            link drops (falls of ``plane<p>_link_up`` with the core out of reset)
2   late drops                                 watchdog removals
3   range drops
4   skips
5   skipped sequence numbers
6   cycles in which the check waited on a
    full parking store
==  =========================================  =================================================================

A write to PLANE_FORCE or WATCHDOG acts in the cycle after the core performs it.
A write to TIMEOUT reaches the slices within three cycles, and the tick in which TICK_SHIFT changes can be shorter or longer than either setting.
HOLDOFF is loaded when a hold-off starts, so a write does not change a hold-off that is already counting.
Every write has taken effect before ``reg_ack`` rises.

Slice ports
-----------

``rseq_slice`` is hardened once and placed four times.
Every input goes into a register inside the slice (``xbar_valid`` also enables that register's clock gate), every output comes from a register, and all are timed to ``clk``.

========================  ===  =====  ======================================================================
Port                      Dir  Width  Meaning
========================  ===  =====  ======================================================================
``clk``                   in   1      core clock
``rst_n``                 in   1      synchronous reset from the top, active low
``xbar_valid``            in   1      a cell arrives
``xbar_cell``             in   256    the cell
``xbar_credit``           out  1      one input credit returned
``egress_valid``          out  1      a released cell, high for one cycle
``egress_cell``           out  256    the cell
``egress_credit``         in   1      one egress FIFO entry freed
``cfg_tick_shift``        in   4      TIMEOUT.TICK_SHIFT
``cfg_timeout``           in   6      TIMEOUT.TICKS
``stat_release``          out  1      a cell was released, in the cycle of ``egress_valid``
``stat_drop_duplicate``   out  1      a duplicate was dropped
``stat_drop_late``        out  1      a late cell was dropped
``stat_drop_range``       out  1      a cell with an out-of-range source was dropped
``stat_skip``             out  1      a skip took place
``stat_skip_count``       out  12     sequence numbers skipped by it, valid with ``stat_skip``
``stat_park_full``        out  1      the check waited on a full parking store in this cycle
``scan_en``               in   1      scan shift enable
``test_mode``             in   1      test mode
``scan_in``               in   8      chain inputs
``scan_out``              out  8      chain outputs
========================  ===  =====  ======================================================================

The top sends a cell to a slice only with a credit.
A header is accepted when the check registers its outcome (stored, dropped or parked), and its credit can be returned from the following cycle.
A parked header that is checked again returns no credit.
The slice returns a credit only while it has room for another header and a free buffer slot that no credit has claimed, so it never holds more than 16 headers and credits between its input and its check stage, nor more cells than its 512 slots.

The slice sends a cell only with an egress credit.
It starts with 7, which is the depth of the top's egress FIFO, and the top returns one as each cell leaves the FIFO.

While ``rst_n`` is low, ``xbar_credit``, ``egress_valid`` and every ``stat_`` output are low from the second ``clk`` edge that samples it low.
