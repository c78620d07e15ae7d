Interface of the cell resequencer
=================================

The resequencer takes 256-bit cells from four fabric planes, queues them by egress port group, and delivers each source's cells in sequence on four egress ports.
This note gives what can be seen at the ports of ``rseq_top`` and ``rseq_slice`` and in the registers, exactly enough to write a checker from it.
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
``dest``      236:233   destination; ``dest[3:2]`` selects the egress port group
payload       232:0     not interpreted
============  ========  ============================================================

A source numbers its cells separately for each egress port group, modulo 4096, so each egress port sees a dense sequence from each source.
Egress port ``e`` receives exactly the cells with ``dest[3:2] = e``.
The cell leaves the egress port bit for bit as it entered.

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
``plane<p>_link_up``        in   1      the physical link is up; low resets the link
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
``reg_req``      in   1      four-phase request, ``reg_clk``
``reg_write``    in   1      1 for a write
``reg_addr``     in   10     word address
``reg_wdata``    in   32     write data
``reg_ack``      out  1      four-phase acknowledge
``reg_rdata``    out  32     read data, valid while ``reg_ack`` is high
``clk``          in   1      core clock, 0.888 ns
``rst_n``        in   1      core reset, active low, asserted asynchronously
``reg_clk``      in   1      register port clock, 10 ns, asynchronous to ``clk``
``reg_rst_n``    in   1      register port reset, active low, asserted asynchronously
``scan_en``      in   1      scan shift enable; also enables every clock gate
``test_mode``    in   1      bypasses the reset synchronizers; 0 in functional use
``scan_in``      in   48     chain inputs (0 to 31 pass to the slices, 32 to 46 ``clk``, 47 ``reg_clk``)
``scan_out``     out  48     chain outputs, same numbering
===============  ===  =====  ==============================================================

In functional use ``scan_en`` and ``test_mode`` are 0.

Plane links
-----------

A plane link transfers a cell in every cycle in which ``plane<p>_valid`` is high and ``plane<p>_ready`` is high.
A cell offered while ``plane<p>_ready`` is low is ignored and not counted.
The sender keeps one credit counter for each egress port group (VOQ) of each plane, and sends a cell only when it holds a credit for the cell's group.
Each VOQ holds 16 cells, so a sender never holds more than 16 credits for one VOQ.

Credits are returned one per cycle on ``plane<p>_credit_valid`` with the group on ``plane<p>_credit_voq``.
A credit is owed for each entry that leaves a VOQ toward a slice.
The order in which owed credits of different VOQs are returned is free.

The link of plane ``p`` is in reset while ``rst_n`` is asserted or ``plane<p>_link_up`` is low.
While the link is in reset and through the hold-off that follows (register HOLDOFF, counted from the cycle in which both have ended), ``plane<p>_ready`` is low and no credit is returned.
The sender must then set its credit counters of plane ``p`` to zero.
In the cycle after the hold-off ends ``plane<p>_ready`` rises, and the top returns one credit for each free entry of each of the plane's four VOQs (16 per VOQ after ``rst_n``).
Cells that were queued when the link went down are not lost.
They drain to the slices as usual, and the entries that they free are counted as free entries when ``plane<p>_ready`` rises, or return their credits as they drain after it rose.
A sender that follows these rules never overruns a VOQ and never loses a credit across any number of link drops.

Spray mask and plane health
---------------------------

Bit ``p`` of ``plane_spray_mask`` is high when all of the following hold:

* ``plane<p>_ready`` is high,
* bit ``p`` of PLANE_FORCE is 0,
* the activity watchdog has not removed plane ``p``.

The activity watchdog counts, for each plane in the mask, the cells that the other planes deliver since that plane last delivered a cell.
When the count passes WATCHDOG (0 turns the watchdog off), the plane is removed from the mask, counted in its watchdog counter, and its hold-off starts.
When the hold-off ends the plane rejoins the mask on trial with its count at zero.
A silent plane is therefore seen only while other planes carry traffic, so an idle fabric keeps every healthy plane in the mask.
The watchdog never removes the last plane of the mask; such a plane keeps its count and stays.
A removed plane keeps ``plane<p>_ready`` high and still accepts cells and returns credits, since cells that were sprayed before its removal may still arrive.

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
After ``rst_n`` every source is unsynchronized.
The first cell of an unsynchronized source loads ``expected`` with its ``seq`` and synchronizes the source, and that cell is released first.
For every other cell the slice computes ``d = (seq - expected) mod 4096`` and handles it as follows:

==================  ==================================================================================
Case                Outcome
==================  ==================================================================================
``source`` out of   dropped, counted as a range drop (``source >= NUM_SOURCES``)
range
``d < 8``           stored in the window; if a cell with the same ``seq`` is already stored, the new
                    one is dropped and counted as a duplicate
``d >= 2048``       dropped and counted as a late drop (already released or skipped)
``8 <= d < 2048``   parked; checked again whenever ``expected`` of its source advances
==================  ==================================================================================

Two copies of one sequence number: the first checked is kept, and the second is a duplicate drop while the first is stored, or a late drop once the first has been released.
Two parked copies are both kept until they are checked again, and the second is then dropped as a duplicate.

Release is in order and one cell per cycle for the whole slice, round-robin over the sources whose ``expected`` cell is stored, and only while the slice holds an egress credit.

The parking store holds 8 headers for the whole slice.
When a cell would be parked and the store is full, the slice stops checking new arrivals until an entry frees; parked cells whose source has advanced are checked first.
Arrivals are never lost because of this: the slice's input credits count the waiting headers.

Timeout and skip
~~~~~~~~~~~~~~~~

A source is blocked while it has stored or parked cells and its ``expected`` cell is missing.
Time is counted in ticks of ``2^tick_shift`` cycles, where ``tick_shift`` is the larger of TIMEOUT.TICK_SHIFT and ``ceil(log2(NUM_SOURCES))``, so that the slice visits every source at least once a tick.
Each source keeps the tick in which it last advanced or in which its first waiting cell arrived.
The tick counter advances only in cycles in which the slice's input credit is available, or in which no source has a releasable cell.
It stands still while releasable cells wait for egress credit alone, so a long egress pause does not age cells that wait upstream.

When a blocked source's age passes TIMEOUT.TICKS (at most 63), the slice skips:

* If a cell of the source is stored in the window, ``expected`` moves to the first stored position after it, never past a stored cell.
* If only parked cells remain, ``expected`` moves to the parked cell with the smallest offset.

The number of skipped sequence numbers is added to the slice's skipped counter and the skip event to its skip counter.
The age is counted from the skip, so a second gap is waited for in full.
A skip is decided on state read a few cycles earlier.
If a cell of the same source is stored or parked, or the source advances, in those cycles, the skip is abandoned and reconsidered on the next visit, so a skip never jumps over a cell that arrived meanwhile.

Plane skew that is absorbed without loss: a cell may arrive after up to 15 of its source's successors when the parking store is otherwise empty (7 in the window and 8 parked), and after 7 successors in any case.
A larger skew stalls the check stage, and the delayed cell is then lost to the timeout.

Order where events meet
~~~~~~~~~~~~~~~~~~~~~~~

=========================================================  =====================================================================================
Events in one cycle                                        Outcome
=========================================================  =====================================================================================
arrival and release of one source                          the arrival is checked against ``expected`` after the release
arrival and skip of one source                             the arrival wins; the skip is abandoned (see above)
arrival of a cell for the position that a release frees    stored; the released cell still leaves with its own payload
two copies of one ``seq`` in successive cycles             the first is kept, the second is a duplicate
register write and counter event                           the counter takes the written value plus the event
release and egress credit return                           the returned credit can be used by the release of the next cycle
link drop while a cell is in the input register           the cell is discarded; its VOQ entry was never written, so no credit is owed
=========================================================  =====================================================================================

Resets
------

=============  =====================================================================================================
Reset          Effect
=============  =====================================================================================================
``rst_n``      Resets every ``clk`` register: VOQ pointers, credits, allocator, slices (every source unsynchronized,
               buffer empty, parking empty), egress FIFOs, registers to their reset values and counters to 0. While it
               is asserted and until the hold-off after it ends, every ``plane<p>_ready`` is low and no credit is
               returned. ``egress<e>_valid`` is low. A register transfer is not acknowledged until the core is out of
               reset; one that was waiting is then carried out.
``reg_rst_n``  Resets the register port's ``reg_clk`` logic alone. ``reg_ack`` goes low. A transfer in progress is
               abandoned; a write that the core had already performed stays performed. Core traffic is not affected.
=============  =====================================================================================================

Both resets are asserted asynchronously and released synchronously inside the block by two-flop synchronizers.
Each must be held for at least 40 ns (four ``reg_clk`` periods).
The figure is derived as follows.
A reset of the core must be seen by the register port, which samples the core's ready level through a two-flop synchronizer in ``reg_clk``: two periods plus one for the phase between the clocks, 30 ns.
The core itself needs the two synchronizer stages and two distribution stages (top, then slice), under 4 ns.
A reset of the register port must hold its request low long enough for the core's synchronizer (two ``clk`` cycles) to see it, and for its own synchronizer to act, under 30 ns.
The longer figure, rounded up to whole ``reg_clk`` periods, is 40 ns for both.
After a reset ends the block accepts an access in the first cycle: a register request raised then is carried out once the synchronizers have released the logic, and ``plane<p>_ready`` rises when the hold-off ends.

Register port
-------------

A transfer is a four-phase handshake in ``reg_clk``.
The host drives ``reg_addr``, ``reg_write`` and ``reg_wdata``, then raises ``reg_req`` and keeps all of them stable until ``reg_ack`` is high.
The block performs the access in ``clk`` and raises ``reg_ack``, with ``reg_rdata`` valid for a read, and holds both until ``reg_req`` falls.
The host lowers ``reg_req`` and may not raise it again until ``reg_ack`` has fallen.
``reg_rdata`` is 0 for a write.
A transfer takes about five ``reg_clk`` cycles.
The host's inputs and outputs each get 45% of the ``reg_clk`` period.

Registers
---------

Word addresses.
Addresses not listed read 0 and ignore writes.
Counters are 32 bits, wrap, count from reset, and take the written value on a write (plus any event in the same cycle).

=========================  ======  ======  ==============================================================================
Address                    Name    Access  Fields and reset value
=========================  ======  ======  ==============================================================================
0x000                      ID      RO      0x5253_0001
0x001                      PARAMS  RO      [7:0] ``NUM_SOURCES``, [11:8] 4 slices, [15:12] 4 planes
0x002                      TIMEOUT RW      [3:0] TICK_SHIFT (reset 8), [13:8] TICKS (reset 32)
0x003                      PLANE_FORCE RW  [3:0] plane forced out of the spray mask (reset 0)
0x004                      WATCHDOG RW     [15:0] cells delivered by other planes before a silent plane is removed (reset 256)
0x005                      HOLDOFF RW      [15:0] cycles from the end of a link reset to ``plane<p>_ready`` (reset 64)
0x006                      PLANE_STATUS RO [3:0] ``plane<p>_link_up``, [7:4] ``plane<p>_ready``, [11:8] spray mask,
                                           [15:12] removed by the watchdog
0x040 + 8s + k             slice   RW      counters of slice ``s``; k = 0 released cells, 1 duplicate drops, 2 late
                           counters        drops, 3 range drops, 4 skips, 5 skipped sequence numbers, 6 cycles in which
                                           the check waited on a full parking store
0x080 + 4p + k             plane   RW      counters of plane ``p``; k = 0 cells accepted, 1 link drops (falls of
                           counters        ``plane<p>_link_up`` outside ``rst_n``), 2 watchdog removals
=========================  ======  ======  ==============================================================================

TIMEOUT may be written at any time and takes effect within a few cycles.

Slice ports
-----------

``rseq_slice`` is hardened once and placed four times.
Every port is registered inside the slice and timed to ``clk``.

=====================  ===  =====  ======================================================================
Port                   Dir  Width  Meaning
=====================  ===  =====  ======================================================================
``clk``                in   1      core clock
``rst_n``              in   1      synchronous reset from the top, active low
``xbar_valid``         in   1      a cell arrives
``xbar_cell``          in   256    the cell
``xbar_credit``        out  1      one input credit returned
``egress_valid``       out  1      a released cell
``egress_cell``        out  256    the cell
``egress_credit``      in   1      one egress FIFO entry freed
``cfg_tick_shift``     in   4      TIMEOUT.TICK_SHIFT
``cfg_timeout``        in   6      TIMEOUT.TICKS
``stat_release``       out  1      a cell was released
``stat_drop_duplicate`` out 1      a duplicate was dropped
``stat_drop_late``     out  1      a late cell was dropped
``stat_drop_range``    out  1      a cell with an out-of-range source was dropped
``stat_skip``          out  1      a skip took place
``stat_skip_count``    out  12     sequence numbers skipped by it, valid with ``stat_skip``
``stat_park_full``     out  1      the check waited on a full parking store in this cycle
``scan_en``            in   1      scan shift enable
``test_mode``          in   1      test mode
``scan_in``            in   8      chain inputs
``scan_out``           out  8      chain outputs
=====================  ===  =====  ======================================================================

The top sends a cell to a slice only with a credit.
After reset the slice returns 16 credits, one a cycle, and afterwards one for each cell that leaves its header queue, while its free buffer slots allow.
It never holds more than 16 headers and credits between its input and its check stage, nor more cells than its 512 slots.
The slice sends a cell only with an egress credit.
It starts with 7, which is the depth of the top's egress FIFO, and the top returns one as each cell leaves the FIFO.
