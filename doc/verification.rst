Verification
============

The top-level testbench (module ``rseq_tb`` in ``tb/rseq_tb.sv``) drives ``rseq_top``, instance ``dut``, at the default ``NUM_SOURCES`` of 64.
It was written from the specification alone and knows nothing of the RTL's internals.
It runs under Verilator with ``--binary --timing``, one run per ``+test=NAME``, with ``clk`` at the period given by ``+period_ns`` (0.888 ns) and ``reg_clk`` at 10 ns.
A run ends with ``BENCH PASS`` only if no check failed.
Every failed check prints a ``BENCH FAIL`` line with the run, the phase and the cycle, and a cycle limit ends a hung run in the same way.

How the bench works
-------------------

The bench models the far ends of every port.

* Plane senders keep one credit counter for each plane and VOQ.
  They count credits only while ``plane<p>_ready`` is high, hold them at zero otherwise, and send a cell only with a credit for its group.
  Background traffic sprays random sources over the planes in ``plane_spray_mask``, with uniform destinations among the groups that hold a credit.
  A source sends its second cell only after its first has left, and never has more than seven cells in flight to one group.
  This keeps the skew within what the slice absorbs, so background traffic must arrive complete.
  Where a slice is made to stall, each background source stays on one plane so that its cells arrive in order.
  Directed cells go on a chosen plane in a chosen cycle.
  While a link is in reset or in hold-off, the senders offer junk cells, which must be ignored.
* Egress receivers are always ready, never ready, or ready at random, per port.
* The register host performs four-phase transfers on the falling edge of ``reg_clk``.
  It drops its request when ``reg_rst_n`` is asserted, as a host in the same reset domain would.

The scoreboard keeps every cell accepted by a plane, by group and source, with its expected outcome: it must arrive, it must not arrive, or either.
For each delivered cell it checks the following:

* The cell is on the port of its ``dest[3:2]`` and matches a cell that was sent, bit for bit.
* It is not a repeat, and its sequence number is the next one or later for its source (offset from ``expected`` below 2048).
* No earlier cell that must arrive has been passed over.

At the end of each phase every cell that must arrive has arrived.
Each plane then holds exactly 16 credits for each VOQ, and every counter read over the register port matches the bench's own count.
Counter checks are exact, except for two cases.
The park-full count is known only to be non-zero, except in the timeout run, where it is bounded by the length of the stall, and a copy of a cell checked near its release may count as a duplicate or as late, so only their sum is exact.

These port rules are checked in every cycle of every run:

* ``plane<p>_ready`` is low from 2 cycles after ``plane<p>_link_up`` falls and from 3 cycles after ``rst_n`` falls.
  It rises exactly max(HOLDOFF, 2) cycles after ``link_up`` returns and HOLDOFF + 4 cycles after ``rst_n`` is released, with a credit in that cycle.
* No credit is returned while ``plane<p>_ready`` is low, and no sender ever holds more than 16 credits for one VOQ.
* After a core reset the credits come round-robin over the four VOQs.
* ``plane_spray_mask`` bit ``p`` equals ``plane<p>_ready`` and not PLANE_FORCE bit ``p``, except in the phases where the watchdog may act.
  There, a mask bit is never high while ready is low or the plane is forced.
* ``egress<e>_valid`` and ``egress<e>_cell`` hold until the cell is taken.
  ``egress<e>_valid`` is low from 3 cycles after ``rst_n`` falls.
* ``reg_ack`` rises only on a request and falls only after it.
  ``reg_rdata`` is stable while ``reg_ack`` is high, 0 for a write and 0 while ``reg_ack`` is low.
  ``reg_ack`` is low from the second ``reg_clk`` edge of ``reg_rst_n``, and never rises while the core has been in reset for 30 ns or more.

Runs
----

The runs are listed in the order of the design review's items.
R1 to R12 are the first review's findings and cases 1 to 6 those of the second review.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - What it covers
     - Review items
   * - ``workload``
     - 64 sources sprayed over four planes, each plane offering a cell in every cycle that it holds a credit, egress always ready. After 1,500 cycles of warm-up the cells delivered in 4,000 cycles give ``FIGURE cells_per_kcycle``, which must be at least 3,800. Every cell arrives and every counter is exact. This run gives the activity for power.
     - R4, case 5
   * - ``latency``
     - One in-order cell with empty queues gives ``FIGURE latency_cycles``: the clock edges from the edge that samples ``plane<p>_valid`` to the edge at which the receiver takes ``egress<e>_valid``. It must be 12 (the limit is 13). We then check every plane to every port, eight cells of one source released on successive cycles, four planes to four ports in one cycle, one source's cells from four planes leaving on successive cycles, and a cell held on a stopped port.
     - R4, case 4
   * - ``plane_fail``
     - Link drops in traffic (1 to 100 cycles, HOLDOFF 17, 40 and 90). We check ready timing, junk ignored, credits equal to free entries and none lost over seven drops. A cell in the last cycle before a drop is kept, and one transferred in the first cycle of the drop is discarded and not counted. A drop with VOQ 0 full returns 0, 16, 16, 16 credits. PLANE_FORCE and PLANE_STATUS are checked. An idle fabric keeps its planes. Silent planes are removed on exactly the cell that takes their count past WATCHDOG, keep ready high, still take cells and rejoin HOLDOFF cycles after removal with the count at zero. The last plane of the mask is kept and is removed when another plane rejoins. WATCHDOG 0 turns the watchdog off.
     - R7, case 6
   * - ``timeout``
     - TIMEOUT of 3 ticks of 64 cycles. Straight after reset, every port loses one cell of each of four sources (4, 13, 30 and 63) with only stored successors behind it, and each skip must come more than 3 and at most 5 ticks after the first successor. Every slice then stalls on a full parking store behind a lost cell, with its park-full counter written just below the carry into the upper half, and the count must lie within the stall. A lost cell with its successors out of order, then a second gap waited for in full. Arrival against skip: 24 sources, each with a lost cell sent at a different cycle around its measured skip. Each lost cell either arrives in order or is counted as late with a skip, never anything else. A full parking store behind a lost cell. A gap of eight cells with only parked cells behind it. Reuse of a window position as the window slides, with the next round sent from 3 cycles before to 10 cycles after the missing cell, with and without egress back-pressure. A single source released one cell at a time. Skip times are checked against the timeout.
     - R2, R3, cases 1, 2, 3, 4
   * - ``skew``
     - A fast source whose first cell comes 300 cycles late on a slow plane, behind 15 successors (7 stored, 8 parked), while other sources keep flowing. A full parking store with a second source 7 cells ahead. Random skew of 1 to 15 cells on every slice. Four sources on every port store window position 7 first and then positions 4 to 6, over three rounds, and every cell must leave with its own payload. No loss, no skip, no park-full cycle.
     - R1
   * - ``egress_pause``
     - Each port alone, with every plane sending to it, must carry at least 990 cells per 1,000 cycles over a 400-cycle window. Then a 5,000-cycle pause of egress 0 with the slice full and the VOQs full, while one source's cell waits upstream behind seven stored successors. There is no skip during or after the pause and no loss, and the input runs at full rate into the full buffer after the pause. Finally random back-pressure on every port.
     - R5, R6, case 5
   * - ``drops``
     - Out-of-range sources (64 to 127), a duplicate of a stored cell, late cells (already released, 100 behind, offset 2048), two parked copies, offset 2047 parked and reached by a skip of 2047, offset 7 stored and offset 8 parked, two copies in successive cycles, the first cell of a source synchronizing with lower ones late. Every counter starts the run one below a carry into its upper half. Counters wrap and take written values plus later events, and every counter is exact.
     - R8
   * - ``registers``
     - Reset value of every register, read-only registers ignoring writes, distinct values and their complements in every read-write register and counter, field widths, unlisted addresses and spare counter slots reading 0, PLANE_STATUS with a link down. A counter written while cells are counted must hold the written value plus the cells counted after the write, within the transfer's window.
     - all registers
   * - ``reset_core``
     - ``rst_n`` alone for 40 ns in traffic, with a read waiting on it. Registers and counters return to their reset values, and sources resynchronize at a sequence number far from their old state. A request is raised in the first cycle after ``rst_n``. ``rst_n`` of 40 ns is asserted in each cycle of a register transfer (16 phases, reads and writes), and a 1 us reset has a request waiting.
     - R8, resets
   * - ``reset_reg``
     - ``reg_rst_n`` alone for 40 ns in each cycle of a transfer (16 phases), with a request in the first cycle after it. A cut write is either performed or not, and core registers and core traffic are untouched. A 500 ns register reset.
     - resets
   * - ``reset_both``
     - Three rounds of random registers, traffic, back-pressure and link drops, then both resets at 40 ns: together, and each starting 20 ns into the other. After each round every register and counter has its reset value, credits are full and traffic is lossless. Both resets are asserted in each cycle of a register write (16 phases), and the write never survives.
     - resets
