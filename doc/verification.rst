Verification
============

The top-level testbench (module ``rseq_tb`` in ``tb/rseq_tb.sv``) drives ``rseq_top``, instance ``dut``.
It reads ``NUM_SOURCES`` from PARAMS at the start of every run and sizes the run from it, so the same runs serve every ``NUM_SOURCES`` from 48 to 96.
It was written from the specification alone and knows nothing of the RTL's internals.
It runs under Verilator with ``--binary --timing``, one run per ``+test=NAME``, with ``clk`` at the period given by ``+period_ns`` (0.888 ns) and ``reg_clk`` at 10 ns.
A run ends with ``BENCH PASS`` only if no check failed.
Every failed check prints a ``BENCH FAIL`` line with the run, the phase and the cycle, and a cycle limit ends a hung run in the same way.

How the bench works
-------------------

The bench models the far ends of every port.

* Plane senders keep one credit counter for each plane and VOQ.
  They count credits only while ``plane<p>_ready`` is high, hold them at zero otherwise, and send a cell only with a credit for its group.
  Most runs also hold them at zero while ``plane<p>_link_up`` is low.
  The one-cycle link drops keep them, as the link rules allow, so the sender can spend a credit in the first cycle after the drop, while ready is still high.
  Background traffic sprays random sources over the planes in ``plane_spray_mask``, with uniform destinations among the groups that hold a credit.
  A source sends its second cell only after its first has left, and never has more than seven cells in flight to one group.
  This keeps the skew within what the slice absorbs, so background traffic must arrive complete.
  Where a slice is made to stall, each background source stays on one plane so that its cells arrive in order.
  Directed cells go on a chosen plane in a chosen cycle.
  While a link is in reset or in hold-off, the senders offer junk cells, which must be ignored.
* Egress receivers are always ready, never ready, or ready at random, per port.
* Most directed cells use the top 24 sources (``NUM_SOURCES - 24`` and up), and background traffic then stays below them.
  Out-of-range cells use ``NUM_SOURCES``, ``NUM_SOURCES + 1``, two sources between and 127.
  The timeout run's tick is ``2^ceil(log2(NUM_SOURCES))`` cycles.
* PARAMS is read while the links finish their hold-off.
  Bits 15:8 must read 0x44 and ``NUM_SOURCES`` must lie from 48 to 96, or the run fails.
  The value is then held to the design by the runs themselves, since source ``NUM_SOURCES`` must be counted as a range drop and source ``NUM_SOURCES - 1`` must arrive.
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
  It rises exactly max(HOLDOFF, 2) cycles after ``link_up`` returns and HOLDOFF + 4 cycles after ``rst_n`` is released.
  A credit must come in the cycle of the rise after a core reset, and after a link drop in which the sender still held a credit when it zeroed its counters, because that entry stayed free.
  After a link drop the plane's VOQs can be full when ready rises (at 96 sources the background traffic fills the slices and then every VOQ), and the first credit then comes with the first entry that drains.
* No credit is returned while ``plane<p>_ready`` is low, and no sender ever holds more than 16 credits for one VOQ.
* After a core reset the credits come round-robin over the four VOQs.
* ``plane_spray_mask`` bit ``p`` equals ``plane<p>_ready`` and not PLANE_FORCE bit ``p``, except in the phases where the watchdog may act.
  There, a mask bit is never high while ready is low or the plane is forced.
* ``egress<e>_valid`` and ``egress<e>_cell`` hold until the cell is taken.
  ``egress<e>_valid`` is low from 3 cycles after ``rst_n`` falls.
* ``reg_ack`` rises only on a request and falls only after it.
  ``reg_rdata`` is stable while ``reg_ack`` is high, 0 for a write and 0 while ``reg_ack`` is low.
  ``reg_ack`` is low from the third ``reg_clk`` edge of ``reg_rst_n``, and never rises more than 22.664 ns into a core reset.
  The monitor reads ``reg_ack`` at each rising ``reg_clk`` edge as the edge before left it, so it takes the core reset's length at that earlier edge, where the design raised ``reg_ack``.

The bound on ``reg_ack`` in a core reset follows from the specification (Interface, Resets and Register port).
Only an acknowledge that is already on its way when ``rst_n`` falls may still end a transfer.
An asserted ``rst_n`` reaches the logic at the third ``clk`` edge at the latest, and the core's acknowledge is low from that edge on.
The register port samples that acknowledge through a two-flop synchronizer in ``reg_clk``, so ``reg_ack`` rises two ``reg_clk`` periods after the last edge that found it high, and that edge comes before the third ``clk`` edge.
With the bench's clocks the bound is therefore 3 × 0.888 ns + 2 × 10 ns = 22.664 ns, and a rise always comes strictly earlier.
The bench computes the bound from ``+period_ns`` and its own ``reg_clk`` period.
Both clocks have their edges on the 1 ps grid and the age is taken at the very edge that raised ``reg_ack``, so edge quantization needs no margin, and the comparison allows only 0.5 ps for the rounding of real-valued times.
A run in which ``reg_ack`` rises during a core reset prints the latest such rise against the bound.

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
     - Every source sprayed over four planes, each plane offering a cell in every cycle that it holds a credit, egress always ready. After 1,500 cycles of warm-up the cells delivered in 4,000 cycles give ``FIGURE cells_per_kcycle``, which must be at least 3,800. Every cell arrives and every counter is exact. This run gives the activity for power.
     - R4, case 5
   * - ``latency``
     - One in-order cell with empty queues gives ``FIGURE latency_cycles``: the clock edges from the edge that samples ``plane<p>_valid`` to the edge at which the receiver takes ``egress<e>_valid``. It must be 12 (the limit is 13). We then check every plane to every port, eight cells of one source released on successive cycles, four planes to four ports in one cycle, one source's cells from four planes leaving on successive cycles, and a cell held on a stopped port.
     - R4, case 4
   * - ``plane_fail``
     - Link drops in traffic (1 to 100 cycles, HOLDOFF 17, 40 and 90). We check ready timing, junk ignored, credits equal to free entries and none lost over seven drops. A cell in the last cycle before a drop is kept, and one transferred in the first cycle of the drop is discarded and not counted. A drop with VOQ 0 full returns 0, 16, 16, 16 credits. PLANE_FORCE and PLANE_STATUS are checked. An idle fabric keeps its planes. Silent planes are removed on exactly the cell that takes their count past WATCHDOG, keep ready high, still take cells and rejoin HOLDOFF cycles after removal with the count at zero. The last plane of the mask is kept and is removed when another plane rejoins. WATCHDOG 0 turns the watchdog off. The silent count stops at 65,536: with the watchdog off, plane 3 stays silent while the others carry 140,000 cells (past the wrap of a 17-bit count), and WATCHDOG 65535 must then remove it at once. Before all of this come one-cycle drops of ``link_up`` at HOLDOFF 2, each with a cell sent in the first cycle after the drop while ready is still high. With slice 1 stalled, the cell for group 1 stays in VOQ 1 of plane 0, which must then return 15 credits for that VOQ at the rise of ready and the sixteenth once the cell leaves. An idle block must end with 16 credits for VOQ 0. Last, one-cycle drops at random, one in about 50 cycles on each plane over 3,000 cycles of full traffic, with every egress port slow in every other round so that the VOQs fill, and senders that spend every credit: no sender ever holds more than 16 credits, no cell is lost and every plane ends with 16 credits for each VOQ.
     - R7, case 6
   * - ``timeout``
     - TIMEOUT of 3 ticks of 64 cycles. Straight after reset, every port loses one cell of each of four sources (4, 13, 30 and 63) with only stored successors behind it, and each skip must come more than 3 and at most 5 ticks after the first successor. Every source of every slice then loses one cell and must skip after its own timeout, half of the sources at a time while the other half carries traffic. With TIMEOUT at 6 ticks, every port then parks eight cells 8 ahead of their sources, and 5 ticks later two of the sources get a cell 5 ahead. Their first skip must come more than 6 and at most 8 ticks after the parked cell, since the stored cell does not restart the wait, and the second, with the parked cell now the oldest behind the gap, at the source's next visit. Since only the source visited in the cycle before can leave a skip waiting, each skip of that source can put the test source off by one visit. At 64 sources the two test sources are 63 and 0, so source 0 may need three visits (200 cycles with 8 of slack), and it takes 191. Over eight rounds these two sources (``NUM_SOURCES - 1`` and one holding the bits that it lacks) take every parking entry. Every slice then stalls on a full parking store behind a lost cell, with its park-full counter written just below the carry into the upper half, and the count must lie within the stall. A lost cell with its successors out of order, then a second gap, which goes at the source's next visit since both successors have passed the timeout (a tick later when a tick boundary falls between their checks). Arrival against skip: one source's skip is measured and then repeated in 32 rounds that start in the same phase of the tick and of the slice's visit of its sources, with the lost cell sent one cycle later in each round, from 24 cycles before the measured release to 7 after. Each lost cell either arrives in order or is counted as late with a skip, never anything else, and ten in-order cells follow. A full parking store behind a lost cell. A gap of eight cells with only parked cells behind it. Reuse of a window position as the window slides, with the next round sent from 3 cycles before to 10 cycles after the missing cell, with and without egress back-pressure. A single source released one cell at a time. With TIMEOUT of 8 ticks at TICK_SHIFT 7 (128 cycles), four slices at once: a gap opened by a release behind a cell that has waited seven ticks, four gaps behind cells that arrive in four successive cycles, a young cell behind a gap after an old cell's release, and a parked cell older than the release that opens its gap. Each first skip must come more than 8 and at most 10 ticks (plus 40 cycles) after the oldest held cell arrived, and each later gap of the four at the source's next visit, one of them a tick later when a tick boundary falls between the arrivals. With TIMEOUT of 3 ticks at TICK_SHIFT 8 (256 cycles), four sources on every port store a cell at window position 7 behind a gap, and exactly two ticks later cells at positions 4 and 5, which leave at once. The cell at position 7 is then the oldest held cell, and its tick is read back from the index row that those writes changed. The sources start about a tick apart, so that in at least one of them bit 1 of the first tick is set and that of the later one is clear. Each skip must come more than 3 and at most 5 ticks (plus 40 cycles) after the cell at position 7 arrived. With TIMEOUT of 2 ticks, in ``NUM_SOURCES`` rounds on every port, a stopped port holds a source's ``expected`` cell for three ticks, a younger cell of the source is stored behind a gap 20 cycles before the port starts, and the gap's cell follows 25 cycles after the start. The release of the old cell leaves the young one as the oldest, so the gap must never be skipped. Each round starts one cycle later in the slice's visit of its sources, so in one round the source's visit reads the state array in the cycle after the release is written, before the oldest tick is loaded again. Last, one lost cell on every port with TIMEOUT of 1 tick at TICK_SHIFT 15 (32,768 cycles), which must skip more than 1 and at most 2 ticks after its successor. Skip times are checked against the timeout. Then, with TIMEOUT of 8 ticks at the slice's shortest tick, three ports are stopped with a full egress FIFO and one source holds cells behind a gap for 130 ticks, longer than a 7-bit age counts: on port 0 a stored cell, on port 1 a stored cell and, behind a second gap, a cell 5 ticks old, and on port 2 a parked cell 9 ahead. Once the ports start, each gap behind the old cell must go within two visits (plus 4 cycles for the parked cell's recheck), and the second gap of port 1 more than 8 and at most 10 ticks after its young cell arrived. On the RTL before the stale flags these skips came 487, 297 and 493 cycles after the release ahead of the gap (104 allowed at 48 sources).
     - R2, R3, R6, cases 1, 2, 3, 4
   * - ``skew``
     - A fast source whose first cell comes 300 cycles late on a slow plane, behind 15 successors (7 stored, 8 parked), while other sources keep flowing. A full parking store with a second source 7 cells ahead. Random skew of 1 to 15 cells on every slice. Four sources on every port store window position 7 first and then positions 4 to 6, over three rounds, and every cell must leave with its own payload. No loss, no skip, no park-full cycle.
     - R1
   * - ``egress_pause``
     - Each port alone, with every plane sending to it, must carry at least 990 cells per 1,000 cycles over a 400-cycle window. With 64 sources or more, each port in turn is stopped while every source sends ten cells in order to it, and exactly 583 cells must then be held: the slice's 512 slots, the 7 entries of the egress FIFO and the port's VOQ on each plane (64). On every port in turn, held cells of 38 sources, each followed by an out-of-range cell, then fill one payload bank, since writes alternate between the banks while nothing is read. An in-order cell sent next must be released within 400 cycles while 16 more cells of another source arrive behind it, all written to the bank that their releases read. Then a 5,000-cycle pause of egress 0 with the slice full and the VOQs full, while one source's cell waits upstream behind seven stored successors. There is no skip during or after the pause and no loss, and the input runs at full rate into the full buffer after the pause. Finally random back-pressure on every port.
     - R5, R6, case 5
   * - ``drops``
     - Out-of-range sources (``NUM_SOURCES`` to 127), a duplicate of a stored cell, late cells (already released, 100 behind, offset 2048), two parked copies, offset 2047 parked and reached by a skip of 2047, offset 7 stored and offset 8 parked, two copies in successive cycles, the first cell of a source synchronizing with lower ones late. Every counter starts the run one below a carry into its upper half. Counters wrap and take written values plus later events, and every counter is exact.
     - R8
   * - ``registers``
     - Reset value of every register, read-only registers ignoring writes, distinct values and their complements in every read-write register and counter, field widths, unlisted addresses and spare counter slots reading 0, PLANE_STATUS with a link down. A counter written while cells are counted must hold the written value plus the cells counted after the write, within the transfer's window.
     - all registers
   * - ``reset_core``
     - ``rst_n`` alone for 40 ns in traffic, with a read waiting on it. Registers and counters return to their reset values, and sources resynchronize at a sequence number far from their old state. A request is raised in the first cycle after ``rst_n``. ``rst_n`` of 40 ns is asserted in each cycle of a register transfer (16 phases, reads and writes). Sixteen reads follow with ``rst_n`` from 11.5 to 14.5 ns after the request in 0.2 ns steps, which moves the reset across the first ``reg_clk`` edge after the core's access for any phase of ``clk``. Each read returns the value before the reset, if its acknowledge was already on its way, or the reset value. A 1 us reset then has a request waiting. Last, a 40 ns ``rst_n`` with ``test_mode`` high, which bypasses the two synchronizer stages, so the links must come up at HOLDOFF + 2 cycles instead of HOLDOFF + 4.
     - R8, resets
   * - ``reset_reg``
     - ``reg_rst_n`` alone for 40 ns in each cycle of a transfer, with a request in the first cycle after it. The reset comes 2.5 or 7.5 ns after a ``reg_clk`` edge in each of the transfer's eight cycles (16 phases), moved in four steps of a quarter ``clk`` period from a start that the seed draws for each phase, so the resets meet every quarter of the ``clk`` period in every phase. Each of these 64 points cuts one read and one write. A cut write is either performed or not, and core registers and core traffic are untouched. A 500 ns register reset.
     - resets
   * - ``reset_both``
     - Three rounds of random registers, traffic, back-pressure and link drops, then both resets at 40 ns: together, and each starting 20 ns into the other. After each round every register and counter has its reset value, credits are full and traffic is lossless. Both resets are asserted in each cycle of a register write at 64 phases of both clocks chosen as in ``reset_reg``, and the write never survives.
     - resets
   * - ``boundaries``
     - Two set-ups that must be exact on every slice. First, 255 held cells, each followed by an out-of-range cell, leave exactly one free slot in one payload bank, and the in-order cell sent next takes it. Twelve out-of-range cells from each plane arrive right behind it, and since their writes go to the other bank, the in-order cell must still leave after 12 cycles. A core reset then repeats this with one more out-of-range cell first, so that the held cells fill the other bank. Second, with TIMEOUT of 1 tick, every source of every slice loses one cell in each round. The sources form four sets whose members are visited four cycles apart and whose successors come four ticks apart, so no two skips meet. A first round measures each source's release after its skip, and a bisection over offsets from 24 cycles before that release to 8 after finds the last offset at which the lost cell is still kept. At every offset tried, every source must have the same outcome. Nine in-order cells of every source follow, and every counter is exact. Then four phases on the stale flags of held ticks, at the slice's shortest tick. Every source of every slice holds one cell behind a gap for 130 ticks behind a stopped port, at window position ``s + g + 4 * round`` (mod 8) on port ``g`` over two rounds, so that every source has its cell at every position. Once the port starts, the release ahead of the gap leaves that cell as the only one held, and the gap must go within 12 ticks, since the cell is stale while the remainder of its age is 2 ticks and TIMEOUT is 24. Then every source holds six young cells behind a gap while its expected cell waits behind a stopped port. Above 70 sources it holds fewer (four at 96), so that every cell fits in the 512 slots with the 16 input credits free, because a full slice stops the tick and leaves cells upstream unchecked. The ports get their young cells 32 ticks apart and each port starts 44 ticks after its cells, inside a TIMEOUT of 52, so that one port holds its cells across the start of each half of the tick range, whatever the tick count. No young cell may count as stale there, so each gap must wait out its timeout, and two rounds put young cells at every window position. Next, every source of every slice loses one cell and holds its successor, so that it is blocked, in three rounds 48 ticks apart with TIMEOUT of 40 ticks. Some round then puts the start of a half at least 8 ticks before each source's timeout, and no gap may go early. Last, after a core reset, eight sources of every slice each hold a parked cell 8 ahead of ``expected`` and a younger cell behind a gap, and the arrival of ``expected`` brings the parked cell back for its recheck. The parked cell is then the oldest held cell, and the gap must wait for its timeout of 48 ticks. The rechecks are swept around the start of a half, which is predicted from the reset, in four rounds that alternate between the upper and the lower half. The first two take the first tick after the reset as cut short, the last two as whole. Slices 1 and 3 are one cycle away from slices 0 and 2, so that each predicted start of either half meets recheck stores in 16 successive cycles.
     - R3, R5

The one-cycle link drops and the timeout phases of the oldest held cell can also be run alone with ``+test=link_blip`` (the directed drops), ``+test=link_blip_traffic``, ``+test=timeout_oldest`` (the four slices at TICK_SHIFT 7), ``+test=timeout_position`` (window position 7), ``+test=timeout_release`` (the release ahead of the visit), ``+test=timeout_wrap`` (cells held over 128 ticks), ``+test=timeout_stale`` (the stale flag at every window position), ``+test=timeout_half`` (young cells across a half of the tick range), ``+test=timeout_blocked`` (blocked sources across the start of a half) and ``+test=timeout_sweep`` (parked cells stored at the start of a half, after a core reset).
``design.json`` does not list them, since a bench has twelve runs at most.

The unit bench of the top (``tb/unit/rseq_top_unit_tb.sv``) reaches inside the design, which the top-level bench must not.
It checks that the reset input of the register port (``dut.u_reg_port.reg_rst_n``) changes only on an edge of ``reg_clk``, as the output of a ``reg_clk`` register does, since the port's flip-flops take their reset through their D logic, and that ``reg_rdata`` is 0 at both edges of ``reg_clk`` whenever ``reg_ack`` is low.
Its run ``+test=register_reset_edge`` cuts 18 writes of HOLDOFF with ``reg_rst_n`` of 40 ns, asserted 1 ps before and 1 ps after the rising edge at which the port starts the transfer, and 2.5 and 7.5 ns after that edge and each of the seven after it.
WATCHDOG, TIMEOUT and PLANE_FORCE must keep their values, and HOLDOFF takes the written value or keeps its own.
``make bench-unit`` builds each unit bench (slice, top and egress FIFO) with Verilator over the files of ``design.json``, the macro models and ``tb/icg_model.v``, runs all of its tests, and is part of the test command.
Its bad case feeds the register port the synchronizer's output directly (``tests/cases/unit_port_reset_direct``), and ``register_reset_edge`` must reject it.

Other source counts
-------------------

``tb/bench_at_size.py --sources N`` copies the RTL into ``build/``, sets the default of ``TRACKED_SOURCES`` in the slice package to ``N`` and runs every run of ``design.json`` on that copy.
The copy is never committed.
``make bench-sizes`` runs it at 48, 56 and 96.
The script compiles at ``-O0``, because the bench's own code lands in one 16 MB function that takes nine minutes to compile at ``-O1``, so its runs are about five times slower than under ``signoff``.
It can also apply RTL patches and leave out the assertions, which is how the mutants below were reproduced.

.. list-table::
   :header-rows: 1

   * - ``NUM_SOURCES``
     - Runs passed
     - Command
     - Commit
   * - 48
     - 12 of 12
     - ``signoff run signoff/rseq_top.toml --only lock,design,bench,mutants,coverage``
     - 3ae4f39
   * - 48
     - 12 of 12
     - ``tb/bench_at_size.py --sources 48``
     - 3ae4f39
   * - 56
     - 12 of 12
     - ``tb/bench_at_size.py --sources 56``
     - 3ae4f39
   * - 64
     - 12 of 12
     - ``tb/bench_at_size.py --sources 64``
     - 3ae4f39
   * - 96
     - 12 of 12
     - ``tb/bench_at_size.py --sources 96``
     - 3ae4f39
   * - 48
     - 12 of 12
     - ``signoff run signoff/rseq_top.toml --only lock,design,bench,mutants,coverage -j 1``
     - 3a0ebcc
   * - 48
     - 12 of 12
     - ``tb/bench_at_size.py --sources 48 --jobs 1``
     - 3a0ebcc
   * - 64
     - 2 of 2 (``reset_reg``, ``reset_both``)
     - ``tb/bench_at_size.py --sources 64 --jobs 1 --test reset_reg --test reset_both``
     - 3a0ebcc
   * - 96
     - 12 of 12
     - ``tb/bench_at_size.py --sources 96 --jobs 1``
     - 3a0ebcc

At 3ae4f39 the logs are ``build/bench_sources_N/run.*.log``, and the ``signoff`` run's folder is ``build/signoff/ver_reset_core_top``.
At every size 9 of the 16 reads of the ``rst_n`` sweep return the value before the reset.
At 3a0ebcc the logs are ``build/ver7_full_48``, ``build/ver7_b3_64`` and ``build/ver7_full_96``, and the ``signoff`` run's folder is ``build/signoff/ver7``.
56 sources and the other runs at 64 were not repeated at 3a0ebcc.
Its changes touch only ``reset_reg``, ``reset_both`` and the bound of the monitor, which acts only in runs with a core reset after start-up (``reset_core``, ``reset_both`` and ``boundaries``, run at 64 sources at 8fbad6c).
The latest rise of ``reg_ack`` into a core reset is 22.100 ns at 48 and 96 sources and 22.500 ns at 64 (at 8fbad6c), against the bound of 22.664 ns, and 60 of the 64 writes cut by ``reg_rst_n`` are performed at every size.

A core reset against the register port's acknowledge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to 9f4ff94, ``reset_core`` failed at 64 sources with ``reg_ack rose while the core was in reset`` at cycle 6,843, in the read with ``rst_n`` 12.5 ns into the transfer.
The design was right there and the monitor was not.
We traced that read on a scratch copy of the bench at 9f4ff94 that printed the register port and the register file at every edge of both clocks (not kept):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Time (ns)
     - Event
   * - 6,031.7
     - The host raises ``reg_req`` on a falling ``reg_clk`` edge.
   * - 6,036.7
     - The register port starts the transfer.
   * - 6,041.5
     - The core's access ends and its acknowledge rises with 0x77.
   * - 6,044.2
     - ``rst_n`` falls.
   * - 6,046.7
     - The register port's synchronizer samples the core's acknowledge, still high.
   * - 6,046.8
     - The third ``clk`` edge after ``rst_n`` resets the register file, and its acknowledge falls.
   * - 6,066.7
     - ``reg_ack`` rises with 0x77, 22.5 ns into the reset.
   * - 6,076.7
     - ``reg_ack`` falls after ``reg_req``. The monitor reads the rise at this edge and took the reset's age here, 32.5 ns.

The specification (Interface, Register port) allows exactly this, since an acknowledge already on its way ends the transfer with the data read before the reset.
Its rise 22.5 ns into the reset lies within the bound derived above (22.664 ns), and it also met the monitor's bound of that time, 30 ns, once the age was taken at the edge that raised ``reg_ack``.
The case needs the reset to reach the register file just after a ``reg_clk`` edge that finds its acknowledge high.
Among the 16 phases only the run at 64 sources had that phase of ``clk``.
At 48 sources, which we traced as well, the same read's reset cleared the acknowledge first, and the read was carried out after the reset.
The old monitor also judged ``!rst_n`` at the later edge, so it could miss a rise in the last ``reg_clk`` period before ``rst_n`` is released.

3ae4f39 takes the age at the earlier edge and adds the ``rst_n`` sweep of ``reset_core``, which meets this case at every size.
In the scratch trace at 48 sources the sweep's acknowledges rise 20.5 to 22.1 ns into the reset, and the 16 phases' at most 17.5 ns.
Two patched copies of the register port show that the check still fails a port that acknowledges too late, each run with ``tb/bench_at_size.py --sources 48 --test reset_core --patch``:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Result
   * - ``tests/cases/reg_ack_in_core_reset`` (a transfer is acknowledged once the core's ready level falls, without the core's acknowledge)
     - fails, ``reg_ack rose while the core had been in reset for 31.8 ns`` at cycle 1,167 and for 123.4 ns in the 1 us reset, and three reads return stale data
   * - ``tests/cases/reg_ack_stage_late`` (a third stage on the core's acknowledge)
     - fails in the sweep alone, in 9 of its 16 reads, with rises 30.5 to 32.1 ns into the reset from cycle 15,030

8fbad6c replaces the monitor's 30 ns by the bound derived above, 22.664 ns.
At 64 sources the bench at that commit passes ``reset_core``, ``reset_reg``, ``reset_both`` and ``boundaries`` under ``tb/bench_at_size.py --sources 64 --jobs 1``, and the latest rise of ``reg_ack`` into a core reset is 22.500 ns, in the sweep of ``reset_core`` (log ``build/ver7_b1_64/run.test=reset_core.log``).
Two cases were added.
One delays every acknowledge by one ``reg_clk`` period, and the other lets the core's acknowledge outlive ``rst_n`` by one ``clk`` edge more than the specification allows.
Each case was run with ``tb/bench_at_size.py --sources 64 --jobs 1 --test reset_core --patch`` on an export of 8fbad6c, with the log in ``build/ver7_bad_CASE/run.test=reset_core.log``:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Result with the bound of 22.664 ns
   * - ``tests/cases/reg_ack_in_core_reset``
     - fails with rises 31.828 ns into the reset at cycle 1,167, 27.500 ns at cycle 6,517 among the 16 phases, 22.7 to 23.5 ns in five reads of the sweep from cycle 11,303 and 123.365 ns in the 1 us reset, and stale reads (11 errors)
   * - ``tests/cases/reg_ack_stage_late``
     - fails with a rise 27.500 ns into the reset at cycle 8,375 among the 16 phases, and in 9 reads of the sweep, 30.5 to 32.1 ns from cycle 15,030
   * - ``tests/cases/reg_ack_output_late`` (``reg_ack`` and ``reg_rdata`` pass one more register in ``reg_clk``)
     - fails with a rise 27.500 ns into the reset at cycle 7,699 among the 16 phases, and in 8 reads of the sweep, 30.5 to 31.9 ns from cycle 14,399
   * - ``tests/cases/reg_ack_core_reset_late`` (the register file takes its reset from one more stage, so the reset reaches it at the fourth ``clk`` edge)
     - fails in two reads of the sweep alone, with rises 22.900 ns into the reset at cycle 12,226 and 22.700 ns at cycle 12,508 (2 errors)

The rises at 27.5 ns and those of the last case lie under the former 30 ns.
The last case's run has no failure but these two, and the bench of e0769e1, with the former bound, passes it (``reset_core`` at 64 sources, 21,826 cycles, log ``build/ver7_old_core_reset_late/run.test=reset_core.log``).

``make bench-bad`` runs ``reset_core`` at 64 sources on each of the four cases and passes only if every run fails with ``reg_ack rose while the core had been in reset for``.
Each case needs a Verilator build of its own patched RTL, about four minutes on one job, so the target took 889 s at ``JOBS=1`` on the bench of 3a0ebcc and is not part of the test command.
Its logs are ``build/bench_bad/CASE.log`` and ``build/bench_bad/CASE/run.test=reset_core.log``, and each case fails on the bound at the same cycles as in the table above.
Run on a case with no patch (``make bench-bad-none BENCH_BAD_CASES=none``), the target fails with ``the bench passed the none case``.

Register transfers cut at every ``clk`` phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to 86385d0, ``reset_reg`` and ``reset_both`` asserted their resets at fixed offsets from the request, so each of the 16 phases of a transfer met one phase of ``clk``, set by wherever the run happened to stand.
3a0ebcc moves each of them in four steps of a quarter ``clk`` period from a start drawn from the seed for every phase, as the table of runs above describes.
The old ``reset_reg`` also cut writes only in the odd phases, 7.5 ns into a ``reg_clk`` cycle, where the port has already passed the request to the core, so it never met a write that the reset stops before the core starts it.
It now cuts a read and a write at every point.
At 64 sources (``tb/bench_at_size.py --sources 64 --jobs 1 --test reset_reg --test reset_both``, logs in ``build/ver7_b3_64``) both runs pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - Outcome
   * - ``reset_reg``
     - 8,617
     - 33,009
     - 60 of 64 cut writes performed. The other four were cut 2.5 ns into the first cycle, before the port takes the request.
   * - ``reset_both``
     - 25,126
     - 36,162
     - no write survives

The cycle counts before are those of ``build/bench_sources_64`` at 3ae4f39.

At 64 sources the eleven runs took 8.5 s together under ``signoff`` at a456547 (``plane_fail`` 2.5 s, the rest under 1 s each), against the 40 s allowed.
At 48 sources they take 16.5 s at 7599f7b, measured beside the mutant and coverage checks at ``-j 3`` (``timeout`` 6.1 s with its long tick and 32 arrival rounds, ``plane_fail`` 3.4 s, ``egress_pause`` and ``registers`` 1.4 s each, the rest under 1.2 s).
The twelve runs took 13.9 s at 3ae4f39 in ``build/signoff/ver_reset_core_top`` (``timeout`` 4.2 s, ``plane_fail`` 3.6 s, the rest under 1 s each, ``reset_core`` 0.8 s with its sweep).
At 3a0ebcc they took 15.4 s in ``build/signoff/ver7`` (``timeout`` 4.5 s, ``plane_fail`` 2.5 s, ``reset_reg`` 1.8 s and ``reset_both`` 1.2 s with their ``clk`` phases, the rest about 1 s or less).

Known gaps
^^^^^^^^^^

* At 64 sources the timeout run fails in its parked-cell phase, where source 0's second skip comes 191 cycles after the first and at most 136 are allowed (``tb/bench_at_size.py --sources 64 --test timeout``, on fe95cd6 as well).
  The phase's two test sources are then 63 and 0, which the visit pointer reads in successive cycles.
  A scratch trace of slice 0 shows source 0's second skip offered at two visits in a row while the offer stage held a skip, and taken at the third, where the run allows one such visit.
  This failure is open.
* ``reset_reg`` accepts either outcome for a write cut by the reset, at every phase. The specification does not say at which edge the core has started an access, so a port that performed every cut write would also pass.
* ``reset_core`` still cuts each of its 16 transfer phases at one fixed offset, so it meets one ``clk`` phase in each. Only its 0.2 ns sweep moves the acknowledge's return across ``clk``.
* Single late rises of ``reg_ack`` of 27.5 ns among the 16 phases passed the former 30 ns bound, which caught those cases only in the sweep.
* No run parks an entry again, because no input within the span limit does (see the slice's survivor #2 under Mutants). By reading the RTL, not by simulation, a second parked copy that goes late after the first copy's release, and waits behind lower flagged entries while its source skips 2,047 cells, is parked again at offset 2,047 and later delivered a second time. That input breaks the span limit once ``expected`` is more than 2,047 past the copy, so the interface does not settle it, and no run tries it.
* At 96 sources ``tb/bench_at_size.py`` stops the timeout run at its limit of 120 s (about 169 s at 96 sources before the phases of the slice's survivors below, 174 s after), so ``make bench-sizes`` cannot pass there. The run itself passes at 96 sources when its binary is run directly (190,610 cycles).

Mutants
-------

``signoff run signoff/LEVEL.toml --only mutants`` draws 30 mutants over all modules and 20 more in control logic, at each level through the top-level bench.
The draw depends only on the RTL's text, so a bench change is judged on the same mutants.
The bars are 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - All modules
     - Control logic
     - Survivors
     - Time
     - Output folder
   * - ``rseq_top``, bench of fe95cd6
     - c76aba0 (unchanged at fe95cd6)
     - 28 of 30
     - 19 of 20
     - #10, #22, #100
     - 1,150 s
     - ``build/signoff/ci/top_bench``
   * - ``rseq_top``, bench of f28ddf0
     - c76aba0
     - 30 of 30
     - 19 of 20
     - #100
     - 943 s at ``-j 4``
     - ``build/signoff/mutants_top``
   * - ``rseq_top``, bench of 59afd53
     - 4516d6d
     - 29 of 30
     - 19 of 20
     - #13, #91
     - 802 s at ``-j 4``
     - ``/var/cache/mut-top/before``
   * - ``rseq_top``, bench with the phases of the top's draw below
     - 4516d6d
     - 30 of 30
     - 20 of 20
     - none
     - 815 s at ``-j 4``
     - ``/var/cache/mut-top/after``

The first run was made with ``--only lock,design,bench,coverage,mutants``, so its time includes the coverage check running beside the mutants, and the second with ``--only lock,design,bench,mutants``, in which the twelve runs pass.
The two runs on 4516d6d were made with ``--only mutants`` on scratch clones of the repository, and the draw moved with the packed arrays (see the top's draw below).
The slice level has not been drawn on this RTL.

Every killed mutant stops at its first failing run.
With the bench of f28ddf0 the kills came from ``latency`` (22), ``skew`` (9), ``timeout`` (6), ``boundaries`` (5), ``workload`` and ``drops`` (3 each) and ``reset_both`` (1).
The host gives up on a register transfer after 400 ``reg_clk`` cycles, four times the longest wait that a correct design needs (the 1 us core reset of ``reset_core``), so a mutant that hangs the register port costs about 4,500 cycles.

Each survivor that got a better test is reproduced by a patch on a scratch copy of the RTL (``tests/cases/mutant_*``).
The patch applies to every slice, the copy is run with ``tb/bench_at_size.py --sources 48 --no-assert --patch``, and it must fail the new phase while the unpatched copy passes it.

Survivors of this draw
~~~~~~~~~~~~~~~~~~~~~~

* #10 drops the second term of ``read_abandon`` in slice 3's timeout, so a visit whose read falls in the cycle in which the oldest-tick register of its source is loaded goes ahead.
  That is the cycle after a release is written, where the state array already holds the presence and ``expected`` after the release but still the oldest tick from before it.
  A gap behind a young cell is then judged by the age of the cell just released.
  The hazard needs a source whose oldest held cell has passed the timeout while the source is not blocked, such as a releasable cell that waits for egress credit while ticks run, and the source's visit in the one cycle after that cell's release.
  No run had both.
  The new release-ahead-of-the-visit phase of the timeout run (alone ``+test=timeout_release``) does both, with a stopped port and a sweep of ``NUM_SOURCES`` rounds.
  The patched copy (``tests/cases/mutant_rebase_abandon_10``) fails the timeout run in round 18 of 48 on every port, for example ``egress3 source 44 round 18: seq 4091 skipped, and seq 4092 behind it left 35 cycles after it arrived, timeout 2 ticks of 64 cycles`` at cycle 48,253, and ``+test=timeout_release`` alone in round 33.
  Its patch was refreshed for the stale flags, which changed the line after the mutated one, and the copy of 4516d6d fails the timeout run in the same round at the same cycle.
  ``signoff`` kills the mutant itself in the same round, on egress 3 alone.
* #22 holds bit 58 of the write mask of ``u_slice_0.u_index.g_half[1]`` at 1.
  ``signoff`` names the mutant ``write_mask[48]``, because all 16 mask bits of an entry are one net, while its mutated netlist changes the sixth bit from the top of ``wmask_in``, which is bit 58.
  Bit 58 is bit 10 of window position 7's entry, which is bit 1 of that cell's first check tick, so every write to positions 4 to 6 of a source's row also writes the new entry's own tick bit 1 there.
  The slot, in bits 48 to 56, is untouched, and the tick is read only when a release finds the source's oldest tick again.
  A wrong bit 1 therefore moves a skip by two ticks, but only where the cell at position 7 becomes the oldest held cell after a release that read its row after such a write, with bit 1 of the two ticks different.
  The new window-position-7 phase of the timeout run (alone ``+test=timeout_position``) builds exactly that in both directions.
  The patched copy (``tests/cases/mutant_index_mask_22``) fails the timeout run there at cycle 41,334 with 15 errors.
  On every port two sources skip early, after 550 to 578 cycles where more than 768 are required (for example ``egress0 source 41: skip 553 cycles after its cell at window position 7 arrived, two ticks before those at positions 4 and 5, timeout 3 ticks of 256 cycles``), and two late, after 1,320 to 1,344 cycles where at most 1,320 are allowed, so one of those eight passes.
  Alone, the phase fails with 16 errors, early after 537 to 565 cycles and late after 1,428 to 1,454.
  A late skip can fall anywhere in its tick, so only the early direction is certain to fail, and the four starting ticks make sure that at least one source goes early.
  ``signoff`` kills the mutant itself there on egress 0, with sources 41 and 42 early and 40 and 43 late.
* #100 holds the reset term at 1 in the load of ``expected`` of source 14 in slice 0 by a release or a skip, so on a reset edge with such an update in U, ``expected`` takes the update's value instead of 0.
  This changes nothing at the ports.
  U is reset on that same edge, and the slice's reset lasts at least two edges, since the top's synchronizer asserts at once, releases two edges after ``rst_n`` rises and feeds plain registers down to the slice.
  The second reset edge therefore clears ``expected`` as usual.
  A single reset edge is possible only with ``test_mode``, and even then ``synchronized`` is cleared, so the value is never used.
  The check stores the first cell of an unsynchronized source as a first cell and loads ``expected`` from it, the timeout finds such a source never blocked, and U is never loaded for it.
  The patched copy (``tests/cases/mutant_expected_reset_100``) passes all twelve runs.

Under ``tb/bench_at_size.py`` the unpatched RTL passes all twelve runs at 48 sources, and the new phases alone (``timeout_position`` 5,768 cycles, ``timeout_release`` 22,468).
The timeout run still ends at cycle 102,040, because its last phase waits for a tick of 32,768 cycles that counts from reset.
At 96 sources the timeout run passes in 167,558 cycles instead of 102,085, against the limit of 200,000, and the patched copy of #10 fails ``timeout_release`` in round 81 of 96.
At 64 sources the timeout run stops before them (see Known gaps), and the new phases pass there when run alone (5,813 and 28,628 cycles).

Survivors of the slice's draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's whole run on its fourth layout (RTL before the stale flags) killed 27 of 30 and 19 of 20 and left four survivors.
The patches below reproduce them on the RTL with the stale flags, and each new phase passes on the unpatched RTL at 48 sources.
The draw on the RTL with the stale flags (the slice's whole run at 9ceb301) kills 26 of 30 and 18 of 20; its survivors are #2 and #8 (the two below that stay), and four in the stale flags that the timeout's one 130-tick phase does not reach (``signoff/pending``, ``slice_mutants``), which had no better test then (see the draw on packed state arrays below).

* #17 turns off the rebuild of the oldest tick after a release (``tests/cases/mutant_oldest_rebuild_17``, source 3 only, since a signoff mutant in the per-source loop breaks one source).
  The earlier release phases each tried one source.
  The timeout run's new phase holds every source's ``expected`` cell behind a stopped port past the timeout with a young cell behind a gap, and the gap's cell arrives two visits after the start, inside the young cell's timeout, so no gap may be skipped.
  The patched copy fails with ``egress0 source 3: seq 957 skipped after seq 956 left, with seq 958 held 246 cycles before the gap's cell arrived, timeout 6 ticks of 64 cycles`` on every port.
* #107 holds ``late_valid`` at 0, so the cell stored on the edge that writes the rebuilt oldest tick is not a candidate (``tests/cases/mutant_late_candidate_107``).
  A new phase holds 3 to 6 cells of a source behind a stopped port, a young cell behind a gap and a cell parked 8 ahead that is past the timeout, so that with 5 held cells the parked cell's recheck stores it on that edge; the gap must go within two visits.
  The patched copy fails with ``egress0 source 35: gap at seq 1898 skipped 272 cycles after seq 1897 left, behind seq 1901 parked 373 cycles before, timeout 4 ticks of 64 cycles, expected within two visits (104 cycles)`` on every port.
* #7 leaves the reset of ``stat_drop_late`` inactive, so the register follows the late-drop result during reset.
  That differs from the RTL only in the cycle after the slice's first reset edge, which the top's register file samples while still in reset, so the top's ports cannot show it; only the slice's ``stat_`` outputs do, which the top-level bench does not read.
  The reset_core run now drops a late cell in every slice in every cycle while ``rst_n`` arrives and then reads each late counter as 0. That kills a register that keeps its value across the reset (``tests/cases/mutant_late_count_held``), not #7 itself, which stays a survivor.
* #2 holds the ``keep`` term of a parking entry's busy flag at 0. No input within the span limit parks an entry again (see the draw on packed state arrays below), so #2 stays a survivor.

The slice's draw on packed state arrays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 4516d6d the state array and the timeout keep their per-source values in packed arrays, which moved the draw.
With the bench before the two stale-flag phases, ``signoff run signoff/rseq_slice.toml --only mutants -j 4`` on that RTL kills 25 of 30 (one more proved equivalent and one set aside) and 17 of 20, below the bar of 26 over all modules.
Six of its eight survivors are in the stale flags.
The 130-tick phase of the timeout run holds one source a slice, with its old cells at whatever window positions the random start gives, so it reaches one flag in each slice, and no phase held a young cell across the start of a half of the tick range with a release after it.

.. list-table::
   :header-rows: 1
   :widths: 8 54 38

   * - Mutant
     - Change
     - Answer
   * - #7
     - bit 2 of ``update_stale_read`` held at 0, so a release that reads its source's row loses the stale flag of window position 2
     - stale flag at every window position (``tests/cases/mutant_stale_read_7``)
   * - #100
     - the load condition of ``cell_half`` of source 47, position 1, held at 1
     - stale flag at every window position (``tests/cases/mutant_cell_half_load_100``)
   * - #103
     - the load condition of ``cell_half`` of source 21, position 6, inverted
     - stale flag at every window position (``tests/cases/mutant_cell_half_hold_103``)
   * - #25
     - ``cell_half`` of source 10, position 0, held at 0
     - young cells across a half of the tick range (``tests/cases/mutant_cell_half_zero_25``)
   * - #31
     - the half compare of ``cell_stale`` of source 25, position 7, held at 1, so the flag is set at the start of every half
     - young cells across a half of the tick range (``tests/cases/mutant_cell_stale_half_31``)
   * - #94
     - bit 6 of the tick held at 1 in the half compare of ``result_oldest_stale``
     - parked cells stored at the start of the lower half (``tests/cases/mutant_result_oldest_lower_94``)
   * - #8
     - the reset of ``stat_drop_late`` lost (#7 of the earlier draw above)
     - none, see below
   * - #2
     - ``keep`` of a parking entry's busy flag held at 0
     - none, see below

Four of these name one source and one position, so both phases give every source of every slice a test cell at every window position.
They use all four slices, because a mutant of ``rseq_slice`` acts on every copy of it.

* With #100 or #103 the half bit of one position follows the tick of the previous cycle, so it never equals the half that the tick enters and the cell there never goes stale.
  With #7 no cell at position 2 reads as stale when its row is read for a release.
  In each case a cell held 130 ticks is then judged by the remainder of its age, 2 ticks, and its gap waits out about 22 more ticks.
* With #25 a cell of source 10 at position 0 counts as stale once the tick enters the lower half, however young it is, and with #31 a cell of source 25 at position 7 at the start of either half.
  The release ahead of the gap then finds a stale cell in the row, and the gap goes at once instead of after the timeout.
  #25 shows only where the tick enters the lower half while the young cells wait, once in 128 ticks, which is why the ports start 32 ticks apart.

Each patched copy was run with ``tb/bench_at_size.py --sources 48 --no-assert --test boundaries --patch``.
``make bench-stale`` does the same for all five cases, one Verilator build each, and passes only if every copy fails one of the two phases, so like ``make bench-bad`` it stays outside the test command.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Result
   * - RTL of 4516d6d, no patch
     - passes, 66,815 cycles (23,211 before the two phases); the last gap of each round of the first phase went 167 and 170 cycles after the ports started
   * - ``tests/cases/mutant_stale_read_7``
     - fails in the first round on every port for each source whose cell is at position 2, for example ``egress0 source 2: gap at seq 257 skipped 1418 cycles after the port started, behind seq 258 at window position 2 held 130 ticks, timeout 24 ticks of 64 cycles, expected within 12 ticks``
   * - ``tests/cases/mutant_cell_half_load_100``
     - fails in the first round, ``egress2 source 47: gap at seq 3496 skipped 1511 cycles after the port started``, with its cell at position 1
   * - ``tests/cases/mutant_cell_half_hold_103``
     - fails in the first round, ``egress1 source 21: gap at seq 1301 skipped 1437 cycles after the port started``, with its cell at position 6
   * - ``tests/cases/mutant_cell_half_zero_25``
     - fails in the second round on the one port that held its young cells across the start of the lower half, ``egress2 source 10, young cells from window position 0 held across a half of the tick range: skip after 2880 cycles, timeout 52 ticks of 64 cycles``
   * - ``tests/cases/mutant_cell_stale_half_31``
     - fails in the first round on every port, with source 25 skipping 2,786 to 2,789 cycles after its first young cell, where more than 3,328 are required

With the new phases, ``signoff run signoff/rseq_slice.toml --only mutants -j 4`` on a copy of 4516d6d draws the same mutants and kills 28 of 30 and 19 of 20 in 469 s.
It kills all five in ``boundaries``, and the unmutated runs pass, ``boundaries`` in 66,736 cycles and 2.6 s.
The survivors are #2, #8 and #94.

* #94 changes ``result_oldest_stale`` only in the one cycle in which the tick enters the lower half of its range, once in 128 ticks, and only for the cell that the state array stores in that cycle.
  It shows at the ports when that cell is a parked cell stored on its recheck into a source that holds a younger cell, and the source is then blocked, because the older parked cell is not taken as the oldest and the gap goes later.
  The bench cannot time a recheck to that cycle by observation, since no port shows the tick count.
  The stale flags change no outcome at the ports of a correct slice, because an age of 128 ticks or more is always stale and a younger one equals its remainder, so the bench cannot find the start of a half by observation either.
  The sweep of the top's draw below predicts the cycle from a core reset instead, and with slices 1 and 3 one cycle apart from the others it kills #94 (see the lower half in the sweep below).
* #8 makes ``stat_drop_late`` follow the late-drop result during reset.
  The result register is reset itself, so only the value taken at the slice's first reset edge can be wrong, and the top's late counter samples it one edge later.
  The top enters reset one edge before the slice, so the counter is still in reset at that edge whenever the slice sees three or more reset edges.
  A reset of the specified 40 ns gives about 45 of them, with or without ``test_mode``.
  Only a pulse on ``rst_n`` shorter than three ``clk`` cycles, far below that minimum, can let the counter take the drop, and the interface does not define what such a pulse does.
  The slice's own ports allow #8 as well, since the interface wants every ``stat_`` output low only from the second ``clk`` edge that samples ``rst_n`` low, and #8 clears ``stat_drop_late`` on that edge.
  No input that the interface allows shows #8, so we add no run for it.
* #2 holds the ``keep`` term of a parking entry's busy flag at 0, so an entry that its recheck parks again stays busy and is never offered again.
  An entry is flagged only when its new ``d`` is below 8 or at least 2048, where its cell lies in the window or behind ``expected``.
  Since ``expected`` only moves forward, the cell lies no further ahead when its recheck comes.
  A ``d`` from 8 to 2047 at the recheck therefore means that the cell lies more than 2048 behind ``expected`` (``d`` of 2047 is 2049 behind), while it is still in the block.
  The span limit of the interface (Cell format) rules that out, so no input that the interface allows parks an entry again, and we add no run for #2.

The top's draw on packed state arrays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The packed arrays of 4516d6d moved the top's draw as well.
With the bench of 59afd53, ``signoff run signoff/rseq_top.toml --only mutants -j 4`` kills 29 of 30 and 19 of 20 in 802 s.
Both survivors are on the half compare of the stale flags in slice 2's state array.

.. list-table::
   :header-rows: 1
   :widths: 8 54 38

   * - Mutant
     - Change
     - Answer
   * - #13
     - the half compare of ``oldest_stale`` of source 27 held at 1, so the flag is set at every start of a half
     - blocked sources across the start of a half (``tests/cases/mutant_oldest_stale_half_13``)
   * - #91
     - the half compare of ``result_oldest_stale`` inverted
     - parked cells stored at the start of a half (``tests/cases/mutant_result_oldest_half_91``)

* With #13 the oldest tick of source 27 turns stale at the next start of a half, however young it is.
  This shows only while the source is blocked and no store or release loads its oldest tick again, and its gap then goes at the next visit instead of after the timeout.
  In the earlier stale-flag phases the young cells waited behind a stored ``expected`` cell, and the release ahead of the gap loaded the oldest tick again, so no source was blocked across the start of a half.
  The new phase blocks every source with one young cell, and its three rounds reach every phase of the tick count.
* #91 acts only in the cycle after the tick enters a new half.
  There a young oldest tick from the half just left counts as stale, so a parked cell that its recheck stores in that cycle does not replace it, although the parked cell is older, and the gap behind waits for the young cell's timeout.
  Only a recheck store can be older than the cells already held, so the phase has to time one to that cycle.
  No port shows it, so the phase predicts it from a core reset, after which the tick counts from zero.
  The first tick after the reset can be shorter than the setting, since the interface leaves open the length of the tick in which TICK_SHIFT changes, so the sweep covers the start of the half both one tick early and on time.
  On this RTL the early prediction is the right one, and the recheck 4 cycles after it, in the first round, falls in the cycle.
  Should the slice's first tick after a reset change, the sweep could miss the cycle while a correct slice still passes.

Each patch was run with ``tb/bench_at_size.py --sources 48 --jobs 4 --no-assert --test boundaries --patch`` on a scratch clone of 4516d6d with the new bench.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Result
   * - RTL of 4516d6d, no patch
     - passes, 97,333 cycles (66,815 before the new phases), 46.7 s at ``-O0``
   * - ``tests/cases/mutant_oldest_stale_half_13``
     - fails in rounds 1 and 2 of the blocked phase on every port, for source 27 alone, for example ``egress0 source 27, blocked across the start of a half of the tick range: skip after 733 cycles, timeout 40 ticks of 64 cycles``
   * - ``tests/cases/mutant_result_oldest_half_91``
     - fails in round 0 of the sweep on every port, for source 28 alone, ``egress0 source 28, recheck 4 cycles from the predicted start of a half, parked cell stored behind a young one: skip after 3927 cycles, timeout 48 ticks of 64 cycles``

``make bench-stale`` now holds these two cases as well, so it takes seven Verilator builds.
The target itself was not run, only each case as above.
Alone, ``+test=timeout_blocked`` and ``+test=timeout_sweep`` pass on the unpatched RTL in 13,065 and 21,669 cycles.
The new phases were run at 48 sources only.
At 96 sources ``boundaries`` fails before them, in round 0 of the young-cell phase, with 1,052 cells not delivered and skips about 12,100 cycles after the young cells, where the check allows at most 7,240 cycles.
The bench of 59afd53 fails there in the same way (``tb/bench_at_size.py --sources 96 --test boundaries`` on a clone of that commit), so the failure is older than these phases and is open.

With the new phases the same command draws the same mutants and kills 30 of 30 and 20 of 20 in 815 s.
Both former survivors fail in ``boundaries`` on egress 2 alone, #13 in rounds 1 and 2 of the blocked phase (``egress2 source 27, blocked across the start of a half of the tick range: skip after 787 cycles, timeout 40 ticks of 64 cycles``) and #91 in round 0 of the sweep (``egress2 source 28, recheck 4 cycles from the predicted start of a half, parked cell stored behind a young one: skip after 3927 cycles, timeout 48 ticks of 64 cycles``).
The unmutated ``boundaries`` run takes 97,288 cycles there.
On the shared machine of both checks the twelve unmutated runs took 35.5 s of CPU together before the new phases and 41.9 s after (``boundaries`` 5.5 s and 9.3 s), which is over the 40 s that the bench aims at.

The lower half in the sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~

#94 of the slice's draw passed the sweep because of the order of its rounds.
Round 0 meets the start of the upper half (tick 64) and round 1 the start of the lower half (tick 128), both one tick early, and round 1 moved every release one cycle later.
On this RTL the recheck store that falls in the cycle after the tick enters a half is the one 4 cycles after the early prediction.
Round 0 has it, but round 1, with its stores at odd offsets, has none, and #94 acts only at the start of the lower half.
Each start of a half met eight of the 16 cycles around it.
Slices 1 and 3 now take the other eight, one cycle away from slices 0 and 2 in every round, while slices 0 and 2 keep the cycles they had.
A mutant of ``rseq_slice`` acts on every copy, so it now meets recheck stores in all 16 cycles around each predicted start of either half.
A mutant in one copy alone, as the top's draw makes them, still meets eight.
The change costs no cycle, while a phase of its own at a later start of the lower half would cost 128 more ticks after the reset (8,192 cycles at 48 sources).
Each round now names its half in the phase.

The patch was run with ``tb/bench_at_size.py --sources 48 --jobs 3 --no-assert --test boundaries --patch`` on a scratch clone of e5183ad with the new bench, and the unpatched copy with all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Result
   * - RTL of e5183ad, no patch
     - passes all twelve runs, ``boundaries`` in 97,333 cycles as before
   * - ``tests/cases/mutant_result_oldest_lower_94``
     - fails in round 1 of the sweep on egress 1 and 3, for source 28 alone, ``egress1 source 28, recheck 4 cycles from the predicted start of a half, parked cell stored behind a young one: skip after 3959 cycles, timeout 48 ticks of 64 cycles`` at cycle 85,758
   * - ``tests/cases/mutant_result_oldest_lower_94`` with the bench before this change
     - passes, 97,333 cycles, so the sweep as it stood did not kill #94
   * - ``tests/cases/mutant_result_oldest_half_91``
     - fails as before in round 0 on egress 0 and 2, and now in round 1 on egress 1 and 3 as well, each for source 28 alone

``make bench-stale`` holds the case as well, so it takes eight Verilator builds, and ``make bench-stale-mutant_result_oldest_lower_94 JOBS=3`` rejects it with the same line.
Under ``tb/bench_at_size.py --sources 48`` the twelve unmutated runs took 197.0 s of CPU together before the change and 195.1 s after (``boundaries`` 42.0 s and 40.7 s), at ``-O0``, with every cycle count unchanged.

Earlier mutants kept as patches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``boundaries`` run answers three mutants of earlier draws, which are kept as patches and still fail it on this RTL:

* ``tests/cases/mutant_slot_114`` inverts the allocation of slot 114 in bank 0, and ``tests/cases/mutant_slot_152`` takes slot 152 of bank 1 out of the free map whenever member 8 is the lowest free member of group 9.
  A bank with one slot less is full one cell earlier, so the write then takes the other bank, and a read of that bank must wait while cells keep arriving.
  The run leaves exactly one free slot in each bank in turn and sends an in-order cell into it with 48 dropped cells behind it.
  Both patched copies fail with ``the cell in the last free slot of a bank took 57 cycles with cells arriving behind it, planned 12`` on every port, in the round of the bank that they change.
* ``tests/cases/mutant_skip_release_19`` makes a skip of source 19 count as a release in the state array as well.
  A skip that U cancels, because a stored cell of the source is in the result register, then still moves ``expected`` to its target, so the stored cell stays behind ``expected``.
  The run finds that cycle for one source and then checks it on every source of every slice, and the patched copy fails with ``source 19 seq 1993 after seq 1994`` on every port at cycle 17,765.

Coverage
--------

``signoff run signoff/rseq_top.toml --only lock,design,bench,coverage -j 3`` measures line and branch coverage of the RTL over all eleven runs, and ``signoff/rseq_slice.toml`` does the same for the slice's files through ``dut.u_slice_0``.
The figures at 7599f7b come from the same runs as that commit's mutants, made with ``--only lock,design,bench,mutants,coverage -j 3``.
No exclusion is configured, and the bar is 90% of lines and of branches at each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Commit
     - Output folder
   * - ``rseq_top``
     - 99.8% (1,010 of 1,012)
     - 99.0% (289 of 292)
     - d6217f0
     - ``build/signoff/cov_top``
   * - ``rseq_top``
     - 99.8% (1,010 of 1,012)
     - 99.7% (291 of 292)
     - 7599f7b
     - ``build/signoff/ci_top_bench_cov3``
   * - ``rseq_top``
     - 99.8% (1,014 of 1,016)
     - 99.7% (293 of 294)
     - 3ae4f39
     - ``build/signoff/ver_reset_core_top``
   * - ``rseq_top``
     - 99.8% (1,014 of 1,016)
     - 99.7% (293 of 294)
     - 3a0ebcc
     - ``build/signoff/ver7``
   * - ``rseq_slice``
     - 99.7% (689 of 691)
     - 99.5% (185 of 186)
     - 7599f7b
     - ``build/signoff/ci_slice_bench_cov3``

The slice's restructuring at 48 sources left two branches unreached at d6217f0, and the bench gained a phase for each:

* The write to the bank that the release reads, in ``rseq_slice_in``, needs the other bank full.
  At 64 sources or more the egress pause run fills all 512 slots.
  At 48 a slice holds at most eight window positions a source, its parking store and its header queue, so that phase is left out, and the run now fills one bank with held cells instead (see ``egress_pause`` above).
* The ``test_mode`` arm of ``rseq_reset_sync`` is taken by the core reset with ``test_mode`` high at the end of ``reset_core``.

Patched copies of the RTL fail the new phases of d573bfe under ``tb/bench_at_size.py --sources 48``.
With the bypass removed, ``reset_core`` fails with ``plane0_ready rose 68 cycles after the core reset ended, expected 66``.
With every write sent to the bank that is not read, ``egress_pause`` (run without assertions, as a mutant is) fails with repeated cells on egress 0.

One place is still not reached:

* ``rseq_park.sv`` lines 126 and 127, where a rechecked entry is parked again.
  An entry is flagged for a recheck only when an update brings it into the window or past it.
  ``expected`` only moves forward, a skip never goes past the nearest held cell, and the recheck follows within a few cycles, so ``expected`` moves on by far less than the 2048 that would carry the entry beyond the window again.
  The recheck therefore stores or drops the entry, and we found no input sequence that reaches these lines.

Note that ``designs/rseq_slice.json`` lists the common files that only the top uses, so the slice's figures count the top's reset synchronizer too.

Coverage joined the test command's two ``signoff run`` lines at RTL freeze (86fba5a).
The addition was timed at 7599f7b on ``-j 3``:

.. list-table::
   :header-rows: 1

   * - Level
     - Without coverage
     - With coverage
     - Output folders
   * - ``rseq_slice`` (``lock,design,bench``)
     - 79 s
     - 156 s
     - ``build/signoff/ci_slice_bench_final``, ``ci_slice_cov_final``
   * - ``rseq_top`` (``lock,design,bench,mutants``)
     - 644 s
     - 770 s
     - ``build/signoff/ci_top_bench_final``, ``ci_top_bench_cov3``

At the top the coverage check runs beside the mutants, which set the time, and adds about two minutes.

Four-state check
----------------

``make xcheck`` runs ``tb/xcheck.py``, a short simulation of ``rseq_top`` under Icarus Verilog from an unknown start.
Icarus does not read enough of the RTL's SystemVerilog (indexed arrays of packed vectors in ``always_comb``), so Yosys elaborates the RTL with ``read_slang`` and ``proc``, removes the assertions and writes plain Verilog with no cell mapping.
The macros and the clock gate keep their behavioural models (``rtl/macros``, ``tb/icg_model.v``), so memories start unknown.
The bench (``tb/xcheck_tb.sv``) holds both resets for 40 ns, idles 200 cycles, reads ID and sends one cell from plane 0 to egress 0.
From the fourth ``clk`` edge of the reset on, every ``plane<p>_ready``, ``plane<p>_credit_valid``, ``plane<p>_credit_voq``, ``plane_spray_mask``, ``egress<e>_valid`` and ``scan_out`` must be known at every falling ``clk`` edge, and ``egress<e>_cell`` while its valid is high.
From the third ``reg_clk`` edge of the reset on, ``reg_ack`` and ``reg_rdata`` must be known at every falling ``reg_clk`` edge.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - RTL as committed (b75cbab)
     - passes, ID reads 0x52530001, the cell leaves after 11 cycles
   * - ``tests/cases/xcheck_no_reset`` (reset of ``plane_credit_valid`` removed)
     - fails from the first checked cycle (``plane0_credit_valid is X`` at 3.552 ns)

The target takes 3.6 minutes, most of it Icarus compiling the flattened netlist.
Icarus 13 reads ``$isunknown`` of a variable index into a packed array as unknown even for known bits, so the bench copies each value before testing it.

Floorplan check
---------------

``flow/scripts/check_floorplan.py`` holds a level's placed database and the flow's settings to the floorplan of the specification.
``make rseq_slice-check-floorplan`` and ``make rseq_top-check-floorplan`` run it on ``placed.odb``, and the test command runs it on the slice's global placement.
At both levels it checks the top routing layer of the flow and of the pins and wires, that every instance is placed and every macro lies inside the core, and the scan chains by count, length and end.
The slice is held to its utilization and aspect, its pins on the south edge toward the inner end on M5, its macro orientations, the free gaps behind the macros and the M6 bands.

At the top we check:

* the channel setting against the plan's 12 um, and the edge columns against 10 and 20 um;
* the slice orientations R0, MY, MX and R180;
* the core against two slice outlines plus the channel and edge columns across, and two outlines plus the spine setting up, rounded up to whole sites and rows, with an even margin to the die;
* both channels (at most 12 um), both spine gaps and the four edge columns against their settings, within two sites or rows and two track pitches, because the floorplan snaps each slice and moves it onto the top's tracks;
* plane pins on the west edge, egress pins on the east edge, and ``clk``, the resets and the register port on the south edge;
* the 16 VOQ macros in two rows inside the spine, west of the die centre, with their pins on their east edge.

Each level has a bad case, and its target fails unless the check rejects it.
The slice's is a small DEF (``tests/cases/floorplan_bad``).
The top's is an edit that the script applies to the placed database in memory (``FLOORPLAN_PATCH``, ``tests/cases/floorplan_top_bad/edit.py``).
It moves the eastern slices 4 um east and the northern slices 4 um south, turns ``u_slice_2`` and one VOQ macro to R0 and moves ``plane0_valid`` to the south edge, and the target needs a failure of each kind.
Both top targets need the placed top, which CI does not build, so they run in ``make signoff`` only.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - Top placed at 54e63ee, on the views of the slice's ``final.odb``, at 4 threads
     - passes: core 429.30 x 279.18 um as planned, die 430.38 x 280.26 um, channels 11.95 um, spine 84.17 um, edge columns 10.02 and 20.04 um, 1,052 plane, 1,032 egress and 81 south pins on their edges, 16 chains of at most 764 flops
   * - ``tests/cases/floorplan_top_bad`` on that database
     - fails 9 items: orientations, channels of 15.95 um, spine of 80.17 um, east columns of 16.04 um, ``plane0_valid``, the turned VOQ macro

Scan shift
----------

``make scan-shift`` runs ``tb/scan_shift.py`` on the slice placed to global placement, where the flow stitches its chains, and ``make scan-shift SCAN_LEVEL=rseq_top`` does the same for the top.
The target does not build the top, because the top's floorplan would then take the slice views from the slice's full placement.
The top is built first, with the slice views taken from the slice's global placement as in the test target:

.. code-block:: sh

   make rseq_slice-place-global THREADS=3
   make rseq_slice-views SLICE_VIEW_SOURCE=build/rseq_slice/place_global.odb
   make rseq_top-place-global THREADS=3 SLICE_VIEW_SOURCE=build/rseq_slice/place_global.odb

Without ``SLICE_VIEW_SOURCE`` on the last command, the views are rebuilt from ``placed.odb``, which starts the slice's full placement.

Chain rules
~~~~~~~~~~~

The script reads the placed database in OpenROAD, applies a bad case's edit if one is given, and traces every chain from its ``scan_in`` port with ``tb/scan_trace.tcl``.
The trace follows each link through the buffers and inverters that repair may add, and through a hard block from its ``scan_in`` pin to the ``scan_out`` pin of the same bit.
Each flop's clock is traced back through buffers and clock gates to a port.
The chains must then meet these rules, and a broken one is still simulated:

* The chains by clock are those that the flow plans (``clk:8`` for the slice, ``clk:15 reg_clk:1`` for the top), and every ``scan_in`` port starts a chain (8 at the slice, 48 at the top).
* Each chain ends on the ``scan_out`` of its own bit, with no open or forked link, and holds at most 1,000 flops.
* No chain holds a synchronizer's first stage or ends on one.
* Where a chain passes from one clock to another, a lockup latch stands between them.
* A chain of the level has the length that ``scan_chains.txt`` lists, and each top port from 0 to 31 passes exactly one slice and no flop of the top.
* Every scan flop of the netlist lies on a traced chain.

The simulation cannot replace the lockup rule, because both clocks shift on the same edge with no delay.

Simulation
~~~~~~~~~~

The netlist is written without physical-only cells, and Yosys builds every cell's model from the typical Liberty.
Yosys leaves the clock gates out, so the script writes a model for each clock-gate master of the Liberty into the run folder, and a netlist cell with no model stops the run.
A clock gate that passes a shift edge while its enable is unknown fails the run, because a rising edge from 0 to an unknown value still clocks the flops in Icarus.
Icarus shifts with ``scan_en`` and ``test_mode`` at 1 and the shift clock at 100 MHz, on ``clk`` and ``reg_clk`` alike.
Each chain gets its own random stream for twice the longest chain plus 16 edges.
After edge ``k`` its ``scan_out`` must equal the bit applied before edge ``k - L + 1``, where ``L`` is the chain's length, inverted once for each flop and each inverter on the way, because every chain flop is an SDFH whose only output is ``QN``.

At the top each of the four slices is simulated from the slice's own netlist, read from the slice database beside the top's (``--slice-database``), so the top's ports 0 to 31 shift through every copy's flops.
The trace follows up to 64 buffers on one link, since repair put up to nine in series on a routed link.

``SCAN_STAGE=final`` (targets ``rseq_slice-scan-shift-final`` and ``rseq_top-scan-shift-final``) runs the check and its bad cases on the routed ``final.odb`` of the level, which sign-off judges.
A missing routed database fails the run and is never rebuilt.
The simulation has no delays, so hold on the scan links is left to static timing in shift mode.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - Slice at 93f38fe, 8 ``clk`` chains of 520 flops
     - passes, every rule met, 537 bits checked on each chain, 45 s of simulation
   * - ``tests/cases/scan_link_cut`` (scan input of the 200th flop of the chain from ``scan_in[3]`` left open)
     - fails, ``scan_in[3] ends on open`` with 199 flops traced and 321 scan flops off the chains, then ``scan_out[3]`` unknown from edge 519 (537 mismatches)
   * - ``tests/cases/scan_link_skipped`` (the 200th flop of that chain bypassed)
     - fails, ``scan_in[3] ends on fork``, then 255 mismatches with the chain one flop short
   * - Top at 93f38fe, 15 ``clk`` chains (14 of 764 flops, one of 756) and one ``reg_clk`` chain of 79, with 32 slice chains of 520 through the stub
     - passes, every rule met, 781 to 1,466 bits checked on each chain, 93 s of simulation. No chain changes clock, so no lockup latch is needed
   * - ``tests/cases/top_scan_link_cut`` (scan input of the 300th flop of the chain from ``scan_in[40]`` left open)
     - fails, ``scan_in[40] ends on open`` with 465 scan flops off the chains, then 781 mismatches
   * - ``tests/cases/top_scan_clock_mix`` (the 5th flops of the chains from ``scan_in[46]`` and ``scan_in[47]`` exchanged)
     - fails on the rules alone, with four clock changes without a lockup latch, while the simulation passes
   * - ``tests/cases/top_slice_ports_crossed`` (the top's nets to ``scan_in[2]`` and ``scan_in[3]`` of ``u_slice_1`` exchanged)
     - fails, ``scan_in[10] ends on scan_out[11]`` and the reverse, then 1,038 mismatches on ``scan_out[10]`` and ``scan_out[11]``

On run 9's routed databases (``final.odb`` of both levels):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - Slice, 8 ``clk`` chains (7 of 523 flops, one of 518)
     - passes, 81 clock gates simulated (ICGx1 and ICGx4), 54 s
   * - Top with the slice's netlist in each copy, 48 chains (32 through slices, 14 of 764, one of 756, one ``reg_clk`` chain of 79), 28,247 flops
     - passes, 356 clock gates simulated, 8.7 minutes
   * - ``scan_link_cut``, ``scan_link_skipped``, ``scan_gate_test_open`` (slice) and ``top_scan_link_cut``, ``top_scan_clock_mix``, ``top_slice_ports_crossed`` (top), each on the routed database
     - each fails, with the same first failure as on the placed database, and ``scan_gate_test_open`` on ``passes a shift edge with an unknown enable``

``make scan-shift`` takes 2.2 minutes for the slice and its two cases, and ``make scan-shift SCAN_LEVEL=rseq_top`` 6.8 minutes for the top and its three cases, each run on one thread.

The swap step keeps seven flops of the top out of scan: the first stages of its three data synchronizers (``u_reg_file.u_request_sync`` and the two bits of ``u_reg_port.u_core_sync``), and the two stages of each reset synchronizer, which have an asynchronous reset and so no scan twin.
The slice has no such flop.
