Cell resequencer specification
==============================

The resequencer sits between the four fabric planes of a router fabric interface chip and its four egress port groups.
Each source chip sprays its cells over the healthy planes, so the cells of one flow arrive out of order.
We queue them by egress port group at the top, switch them through a 4x4 crossbar to four identical resequencing slices, and each slice releases every source's cells in sequence, one per cycle, onto its egress port.
The block is built in ASAP7 for 1.125 GHz at the slow corner (SS, 0.63 V, 100 C).

What is seen at the ports and registers is specified in the interface note (Interface of the cell resequencer), the cycle-level design in the pipeline note (Pipeline of the resequencer), and what the block needs from the chip around it in the integration notes (Integration of the cell resequencer).
This document gives the structure, the sizes and margins, the floorplan, the clocks, power and test.

Levels and units
----------------

``rseq_top`` is the hardened top.
It holds four copies of the hardened partition ``rseq_slice``, placed as ``u_slice_0`` (north-west), ``u_slice_1`` (north-east), ``u_slice_2`` (south-west) and ``u_slice_3`` (south-east).

Top units:

==========================  ==================================================================================
Unit                        Job
==========================  ==================================================================================
``rseq_ingress`` (4)        plane link input register, header decode, VOQ write, owed credits and their return
``rseq_voq`` (4)            four VOQs of one plane in four two-port 64x64 macros, head and tail pointers
``rseq_alloc``              4x4 separable round-robin allocator with the iSLIP pointer update, slice credits
``rseq_xbar``               four 256-bit 4:1 multiplexers and their output registers toward the slices
``rseq_plane_monitor``      link state, hold-off, activity watchdog, forced mask, spray mask
``rseq_egress`` (4)         egress FIFO with its output register, valid/ready port, credit to the slice
``rseq_reg_port``           register port front end in ``reg_clk``, handshake into ``clk``
``rseq_reg_file``           registers and counters in ``clk``
``rseq_event_counter``      32-bit event counter kept as two 16-bit halves, 40 in all
==========================  ==================================================================================

Slice units:

==========================  ==================================================================================
Unit                        Job
==========================  ==================================================================================
``rseq_slice_in``           input register, slot allocation, payload write, header queue, input credits
``rseq_park``               parking store of 8 beyond-window headers with their check ticks
``rseq_free_slots``         free bitmap of 256 slots per bank with a prefetched free slot per bank
``rseq_payload_buffer``     two banks of two single-port 256x128 macros, 256 bits by 256 cells per bank
``rseq_window_index``       two two-port 128x64 macros, a row per source, 8 entries of {first check tick 7, slot 9}
``rseq_state_array``        per source ``expected``, synchronized, 8 presence bits, the oldest tick and the stale flags of its cells, in flops
``rseq_check``              offset, class, presence set, parking, drops
``rseq_release``            round-robin pick, index read, update register, slot stage, buffer read
``rseq_timeout``            tick counter and the scan of sources for expired gaps
``rseq_slice_out``          output register, egress credits
``rseq_slice_stats``        event pulses toward the top's counters
==========================  ==================================================================================

Wrappers keep every library cell and macro out of the units: ``rseq_reset_sync``, ``rseq_sync``, ``rseq_clock_gate`` and one wrapper per memory.

Sizes and margins
-----------------

* The buffer holds 512 cells, 8 for each of 64 sources, so a source's window is 8 cells. At 96 sources the window stays 8 and the buffer is shared, which a source cannot exceed.
* ``NUM_SOURCES`` is 48, the value from 48 to 96 whose slice comes nearest the estimate of 21,000 cells. At the first synthesis of the restructured slice (commit 8661fc6) it gave 22,803 cells at 48, 24,633 at 56 and 26,540 at 64. At 48 sources the window leaves 128 slots free, so the buffer is never full.
* The index has 128 rows, which covers ``NUM_SOURCES`` up to 96. An entry is 16 bits, so a row of 8 entries takes both 64-bit macros side by side.
* Sequence numbers are 12 bits and a cell is late when ``d >= 2048``, which sets the span limit of the interface note. The window and the parking store hold 16 cells, far below it.
* The input side holds at most 16 headers and credits, which covers the slice's credit loop (credit register, top's credit counter, grant, VOQ read, crossbar register, slice input register, header queue: 7 cycles) with 9 to spare for check stalls.
* The egress FIFO has 7 entries, counting its output register, which is exactly the egress credit loop (pipeline note, Egress FIFO).
* The top's own logic is planned at its synthesis size of 33,747 cells (33,767 with the 16 VOQ macros and the four slices, commit 52e4153), of which 11,538 are flops. The plan's 18,000 counted about 6,200 FIFO flops. At 7 entries the egress FIFOs hold 7,260 flops (4 ports x 7 entries x 256 bits is 7,168, and the rest are pointers, counts and valid bits), and with their read multiplexers they are the largest part of the top. The other 4,278 flops are mostly the ingress registers (1,024), the crossbar's output registers (1,024) and the register file's event counters. The size comes from the depth that the credit loop needs, so no logic is added or removed to meet an estimate.
* The timeout is at most 63 ticks and the tick is at least ``2^ceil(log2(NUM_SOURCES))`` cycles, so the scan sees every source at least once a tick.
* A cell can be held for any number of ticks before its source is blocked, so a 7-bit tick alone would let its age wrap. Each held tick therefore carries a stale flag, set when the tick counter, having left the 64-tick half in which the tick was taken, enters that half again. A flagged tick is at least 65 ticks old, past the largest timeout, and an unflagged one is under 128 ticks old, so its age modulo 128 is exact. The flags cost two flops a window position (the flag and the tick's top bit, since the tick itself is in the index macro), one a source for the oldest tick and one a parking entry, which with the pipeline's registers come to 835 flops at 48 sources.
* Latency for an in-order cell with empty queues is 12 cycles (E1 to E13 in the pipeline note), one under the limit of 13.
* Sustained throughput is at most one cell per cycle per slice, four in all. Under uniform traffic the one-iteration iSLIP allocator with credit flow runs the crossbar close to full, and the requirement is 3.8 cells per cycle.

Floorplan
---------

Slice.
The area at 52% utilization is the macros (four 16.72 x 84.0 um and two 8.36 x 33.6 um, 6,180 um2) plus the placed cells, over 0.52.
The slice is a rectangle of about 2:1 with every pin on its south edge, clustered toward its inner end, so that the mirrored copies bring all four pin clusters to the die centre.
The payload macros stand upright in two pairs, each pair with its pin edges facing a datapath column between them, and the index macros sit beside the release logic.
Each column holds one data half of both banks (the low halves in the western column, the high halves in the eastern one), because every cell bit is written to, and read from, the same half of both banks.
Each cell bit's input and output pins sit side by side under the column of its half, so only addresses and controls cross between the columns.
The memories' pins are 24 nm squares on M4, and each macro is placed so that its pins lie on the M4 tracks.
One third of the M6 tracks, in evenly spaced horizontal bands, carry no slice wire or strap, and the slice's abstract shows the bands open.
Signals route on M1 to M6 and the supply straps end on M6.

Top.
Two slices stand above and two below a horizontal spine, in the orientations R0 (north-west), MY (north-east), MX (south-west) and R180 (south-east), with a channel of at most 12 um between the left and right slices.
A column along the west (10 um) and east (20 um) edges holds the port registers and buffers, so no port net runs over a slice.
The east column is the wider one because the egress FIFOs' outputs fan out from the spine's east end to port registers along the whole edge, and at 10 um that corner overflowed at global route.
From west to east the spine holds the ingress registers, the 16 VOQ macros in two rows with their pins facing the crossbar, the allocator and the crossbar at the centre beside the slice pin clusters, and the egress FIFOs at the east end.
Plane link pins are spread over the west edge, egress pins over the east edge, and the register port, clocks and resets are on the south edge.
Signals route on M1 to M7.
An unbuffered M6 wire across a whole slice would reach about 120 ps of slew, which passes 140 ps but not the B0 limit of 100 ps, so no top net crosses a slice's full width.

Clocks
------

``clk`` enters at the south centre, runs up the channel between the lower slices to a root at the die centre, and feeds the four slice clock pins through a balanced trunk.
The top's own registers hang on a tree whose insertion delay matches the slices' own, so that top-to-slice paths see little skew.
Macro clock pins are taken off the tree builder's macro tree and joined to the register tree after clock tree synthesis.
In the slice they hang three levels above the leaves, through a buffer of their own with repeaters on its long wire, which clocks the payload macros at 301 to 311 ps at SS against 280 to 380 ps for the registers.
Clock gates are split into copies that each drive at most 24 registers from beside them.
The tree builder takes the copies with the memories on a shallow tree of its own, so each copy gets a chain of buffers ahead of its clock pin that brings its registers to the median insertion of the ungated registers.
Every clock net is built to about 90 ps of transition at SS, so that clock pins meet 60 ps at the typical corner (about 0.64 of the SS figure).
``reg_clk`` has its own small tree in the south.
Every path between the slices and the top is registered at both ends, and each side gets half of the period.

Timing exceptions
~~~~~~~~~~~~~~~~~

The constraints hold six kinds of exception, and no other.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Exception
     - Where
     - Why it is safe
   * - ``set_max_delay 888 -ignore_clock_latency`` and no hold check between ``clk`` and ``reg_clk``
     - top, both modes
     - The clocks are asynchronous. Every crossing goes through the register port's request and acknowledge levels and their two-stage ``rseq_sync`` synchronizers, and the held fields are stable for at least two cycles of the receiving clock before they are captured. The bound of one core period keeps the data ahead of the synchronized level.
   * - ``set_max_delay 888`` and no hold check from ``rst_n`` and ``reg_rst_n``
     - top, both modes
     - Each reset port reaches the asynchronous clears of both stages of its ``rseq_reset_sync`` and, through the synchronizer's output, a single register of that clock (the spine register in ``clk``, the register port's reset register in ``reg_clk``). Every other flop of the clock takes its reset from that register, directly or through the region copies, so every flop of the top enters and leaves reset on the same edge, and every flop of a slice one edge later. A late arrival or a hold miss at that register, or a removal miss at the first stage, moves that edge by one cycle for all of them alike and cannot split it. The bound of one core period keeps the lag to that cycle.
   * - ``set_multicycle_path -setup 10 -hold 9`` from ``scan_en``
     - flow only, both levels
     - ``scan_en`` is tied to 0 in functional use and changes only between shift and capture, at the 10 ns shift period. The exception only keeps the flow from buffering a static net for the core period. Sign-off never sees it, because case analysis holds ``scan_en`` at 0 in the ``func`` mode and at 1 in the ``shift`` mode.
   * - ``set_false_path -setup`` from ``test_mode``
     - flow only, top
     - ``test_mode`` is held at 0 in the ``func`` mode and at 1 in ``shift``, so sign-off times no setup path from it. Left in, its path into the register port took the effort of setup repair.
   * - ``set_false_path -setup`` from ``scan_en`` to ``reg_clk``
     - flow only, top
     - Without it the crossing bound of one core period would apply to the paths from ``scan_en`` into the register port's scan flops, which shift on ``reg_clk`` alone.
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - sign-off modes
     - These pins are constant in each mode (see Test).

Power
-----

The drop limit of 3% per rail is shared out as 0.5% inside the slice and 2.5% at the top, because the two drops add.
The macros draw 6 mW per 256x128, 3 mW per 128x64 and 2 mW per 64x64, 152 mW in all.
The slice grid is M1 and M2 rails with M5 and M6 straps outside the reserved bands, with its supply pins on M6.
The top adds M7 to M9, fed at a bump array of at most 50 um pitch for each rail, modelled as source points on the straps under each pad.
The top's M7 straps (0.288 um every 5.4 um) reach the slices' M6 supply pins, and its M8 straps (every 6.4 um) spread the bump current; the VOQ macros get M5 straps every 2.7 um of their own over their M4 supply bars.
Each slice draws about 69 mW and each VOQ macro about 8 mW, and with half as many straps on M7 and M8 the top's drop was over 3% at both (see the run records).

Test
----

The design has full scan with clock gating.
An OpenDB script swaps the flip-flops for SDFH scan flops after the floorplan and stitches the chains by placement after global placement.
SDFH has only an inverted output and no reset, so the RTL uses synchronous resets behind ``rseq_reset_sync`` and the chains invert.
Each slice has eight chains, passed straight to top ports, and the top has fifteen ``clk`` chains and one ``reg_clk`` chain, 48 in all.
No chain is over 1,000 flops, and none ends on a synchronizer's first stage.
``test_mode`` bypasses the reset synchronizers and ``scan_en`` enables every clock gate.
