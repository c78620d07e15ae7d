Three RTL mends, the slice laid out again, and the top's floorplan check
========================================================================

Three defects were mended in the RTL, each with a test that failed before its mend, and the slice was laid out again on the mended RTL.
The top's layout was started again on the new slice's views and had not finished when this record was written.
Every figure below names its run; the builds are under ``build/`` of the session (not committed).

The defects
-----------

* A one-cycle drop of ``plane<p>_link_up`` returned one credit too many: the cell taken in the first cycle with the pin high again was written after the link reset, whose owed counts had already counted its entry as free.
  ``rseq_ingress`` now takes that write off its VOQ's owed count, and off the same cycle's credit pick, in the first cycle after the ``link_up`` register rises.
  The bench's ``link_blip`` and ``link_blip_traffic`` phases (run ``plane_fail``) failed on the old RTL with ``plane 0 holds credits 16 16 16 16 after a one-cycle link drop with its cell in VOQ 1, expected 16 15 16 16`` and, under random drops, on the RTL's own ``owed_limit`` assertion.
* A slice skipped a gap a full timeout after the source's last release or skip, since each source kept one wait tick.
  A skip now follows the age of the source's oldest stored or parked cell (see below).
  The bench's ``timeout_oldest`` phase failed on the old RTL with skips 2,028 and 2,035 cycles after the oldest held cell arrived (at most 1,320 allowed), and later gaps 1,152 cycles after the previous skip.
* ``rseq_reg_port`` took the reset synchronizer's asynchronously cleared output straight into its synchronous-reset logic.
  One ``reg_clk`` register now stands between them, so all of the port's flops enter reset on one edge, and ``reg_ack`` falls one ``reg_clk`` edge later than before in a register reset.
  The top unit bench's ``register_reset_edge`` failed on the old RTL with ``register port reset input went to 0 0.001 ns after a reg_clk edge`` and 17 more; ``make bench-unit`` now runs the unit benches in the test command, with a bad case that restores the direct connection.

The checks that encoded the old rules were changed with them: two phases of the bench's ``timeout`` run (a second gap must now go at the source's next visit, or a tick later, and the second skip behind an old parked cell within two visits), and the bench's and the four-state check's bound on ``reg_ack`` in a register reset (two edges instead of one).

Ticks of the timeout
--------------------

The first mend kept a 7-bit check tick for every window position of every source in flops.
Synthesis then gave 32,635 cells and 6,656 flops, against 22,844 cells and 4,179 flops before, which the slice's outline of 18,874 um2 could not hold.

The window index entry had held a 7-bit tag of the sequence number beside the 9-bit slot, read only by a simulation assertion.
The entry now holds the cell's first check tick instead, and the state array keeps one oldest tick a source:

* a store sets it when the source held no stored cell, or when the stored cell's tick is older (a parked cell stored on its recheck keeps its first tick);
* a release reads the source's index row anyway, and one edge after the release the oldest tick of the cells still held is loaded from that row, the index write of the pick edge and the cells stored on the next two edges;
* a visit whose read falls in the cycle before that load is abandoned and comes back one visit later;
* each parking entry keeps its own tick, and the visit compares the oldest tick and every matching parking entry with TIMEOUT.TICKS.

The first flow run of this form read -408 ps at placement and -470 ps after the clock tree on the oldest-tick registers, whose path ran from the tick counter through the age subtract and four levels of compare and select.
The ages are now taken in the read cycle and registered, and the next cycle compares every pair of the ten candidates at once.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells after synthesis
     - Flops
     - Area (um2)
   * - before the mend (d156a81)
     - 22,844
     - 4,179
     - 9,207
   * - tick per window position
     - 32,635
     - 6,656
     - 10,696
   * - tick in the index entry (this commit)
     - 24,952
     - 4,440
     - 9,486

The bench (``make bench`` on the merged RTL) passes 16 of 16 with 3,996 cells per 1,000 cycles and a latency of 12 cycles, as before.
The unit benches pass, and so does ``make xcheck``.

The slice's outline
-------------------

The slice's die came from its synthesized area at 52%.
With the ticks it would have grown to 194.7 x 98.0 um (19,085 um2) at 53%, over the specification's 18,900 um2, and at 54% to 192.9 x 97.2 um, which would have moved the top's outline, its bumps and the integration notes.
The slice now keeps its core of 192.564 x 96.39 um (die 193.644 x 97.47 um, 18,874 um2), which its cells and macros fill to 53.5% after synthesis; the floorplan check reads 56.9% on the placed slice.

The slice's layout
------------------

``make rseq_slice-gds`` at 8 threads took 46 minutes; the flow's final stage read setup +11.6 ps and hold +1.5 ps, and detailed route ended with no marker.
Its first whole run failed electrical alone, on one net:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst _32759_/A3 0.1452 ns (at most 0.14), _32758_/Y 0.1405 ns (at most 0.14)

The ECO's repeater pass, which runs before its whole reroute, had found no load over 130 ps, and the reroute's wires took that NOR3x2's far load to 145 ps.
After the reroute the ECO stage now moves the driver of any data load over 130 ps to its SLVT twin, which has the same footprint, so the routing stands; here it took 2 drivers.
The ECO stage ran again from the same routed database at 8 threads and reached the same reroute (19,401 markers after its first pass, as before).
The slice's views changed in a few obstruction shapes and by hundredths of a picosecond in their arcs, so the top's layout, which had reached its global route on the first views, was started again.

The whole run on that layout (``build/signoff/slice``, stopped before its drc, gate-level and mutant items) passed electrical, slack at every corner, equivalence, lvs, ir, routing, bench and coverage, and failed rtl:

.. code-block:: text

   fail registers: 650 of 3478 registers' next states differ from the RTL: u_state.expected[1][0], ...

The flops of ``oldest_tick`` had taken the name of its transposed read column (``oldest_column``), and those of the rebase's held candidates the names of the ``candidate_*`` copies, so 336 and 135 registers had no partner by name, and the registers that they feed could not be matched either.
The reads now take ``oldest_tick`` directly, and the late candidate is compared beside the held ones instead of joining a copied array; the logic is the same.
On synthesized netlists (``openroad`` ``read_verilog`` and ``write_db``, then ``signoff run --only rtl`` on a scratch copy of the configuration) the previous RTL fails with the same 650 registers and the new one passes 6 of 6.
The slice was then laid out a third time, from synthesis, and the top started again on its views.

The third layout
----------------

The third layout, on the RTL of 7c0bd7c, read setup +9.0 ps and hold +6.5 ps after the clock tree on placement estimates; the second had read +6.2 ps and +7.4 ps there.
Its global route read -170.7 ps before repair (the second layout: -64.4 ps), and repair took it to -4.6 ps (TNS -11.2 ps at endpoints) with 470 cells resized and 46 buffers added.
The incremental reroute after that repair was still running 40 minutes later, in FastRoute's maze routing (read from a stack trace of the process), when this record was written; the earlier layouts had passed that stage in a few minutes. Its detailed route, ECO, sign-off and views are not known.
It was stopped there; its cause, and the fourth layout that replaced it, are in ``runs/2026-12-28-slice-fourth-layout.rst``.

The slice's B0
--------------

``make rseq_slice-b0`` on the second layout stopped in its second round on the placement check after the fill (DPL-0033, one overlap, no cell named), after 12 A0 cells that the legalizer had moved went back to their A0 places.
The same round, run again by hand from the same round-1 database at 4 threads, passed that check with the same counts (151 cells added, 50 resized, 284 fill cells in the gaps) and was stopped in its route, since that A0 was to be replaced.
The cause is not known; the check now names the cells of any overlap.

Not run or open when this record was written
---------------------------------------------

* The slice's third layout past its global route, its whole run with ``--record``, its views, and the own checks on it.
* The top's layout on it, its ECO rounds, its whole run, and the top's own checks (targets, flat timing, scan shift, floorplan check on the placed top).
* The B0 of both levels on the new A0, and ``b0_margins`` on the new B0 slice.
* The slice's mutant draw on the current RTL. The top's draw on the current RTL and bench catches 30 of 30 and 19 of 20 (``build/signoff/mutants_top``).
* ``make bench-sizes``, which fails at 64 sources in one phase of the ``timeout`` run as it did before the mends.
* A whole ``.ci/run`` on a clean checkout of this commit; its parts ran one by one (the benches with coverage and mutants, the unit benches, the slice's early checks on its global placement and the top's on its synthesis, the floorplan checks).
