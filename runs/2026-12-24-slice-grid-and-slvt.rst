Slice: denser supply grid and SLVT on the last setup paths
===========================================================

The whole sign-off run of the routed slice (``build/signoff/slice_full_4``, c79315a) failed on two items only: setup at SS by -13.6 ps and the static drop at 0.76% (VDD) and 0.87% (VSS) against the slice's share of 0.5%.
We read both from that run's reports, changed the grid and the ECO stage, and rebuilt the slice from the grid stage to GDS with ``make rseq_slice-gds THREADS=4``.

Setup at SS
-----------

All 18 failing endpoints are ``u_state.expected[*]``, and every worst path starts at ``u_release.update_select[12]``.
The path reads the selected source's expected sequence out of the state array (a 48-way AND-OR of ``OA222`` cells), increments it, and broadcasts the result back to every source's next-state mux.
It has 24 cells and crosses the slice three times: the select register sits at x = 117 um in the datapath column, the read tree runs west to x = 52 um, the increment sits at x = 70 um, and the broadcast buffer (``BUFx12f``, 26 loads) drives the state registers at x = 44 um.

.. code-block:: text

   0.3988 v u_release.update_select[12]$_SDFF_PN0_/QN (SDFHx2_ASAP7_75t_L)
   0.4721 v wire11358/Y (BUFx4f_ASAP7_75t_L)           x 113 um
   0.5312 v _24000_/Y (OA222x2_ASAP7_75t_L)            x  78 um
   0.6492 v _24009_/Y (AND2x2_ASAP7_75t_L)             x  52 um
   0.8930 v _24026_/Y (OR3x1_ASAP7_75t_L)              x  70 um
   1.0557 ^ wire11353/Y (BUFx12f_ASAP7_75t_R)          x  65 um
   1.1533 v u_state.expected[1][191]$_DFFE_PP_/D       x  44 um
                                        -0.0136   slack (VIOLATED)

The ECO stage had repaired that database to its own margin (``final | ... | 20.057`` in ``eco.log``) before it took every signal wire off and routed the block again.
The new routes of this one cone came out 34 ps slower, so no margin set ahead of the reroute is a fix.
Every cell of the path but two was LVT or RVT, and the slice had 0.4% SLVT cells against the 25% that the specification allows.

The ECO stage now extracts the block once more after its reroute, moves each LVT or RVT cell on a path under 10 ps of slack to its SLVT twin, and writes the swap into a copy of the routed database.
The twins share the footprint and pins, so no wire moves.
A cell whose output has less than 20 ps of hold slack keeps its flavour.
Flip-flops and clock gates are never swapped.
The swap goes into a copy read from disk because extraction rewrites the session's wires and drops the router's patches.

Tried on the ``slice_full_4`` database in a scratch session (``eco_main.odb``), the swap moved 51 cells and took setup at SS from -13.6 ps to +12.1 ps, with hold unchanged at +2.4 ps.
In that session the timer's incremental worst slack read -1,126 ps after the swaps, while ``report_checks`` and a fresh session read +12.1 ps, so the stage reports paths after the swap instead.

Static drop
-----------

The sign-off drop takes the 18 M6 pin shapes of each net as ideal sources, so all of it builds up below M6.
The currents of ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` show two places:

* The index macros (``fakeregfile_128x64``, 8.4 um wide) drop 5.3 mV.
  Their M4 supply pins met one M5 strap of each net, which carried up to 0.68 mA, and the M5 to M6 junction above it carried 1.21 mA through two V5 cuts.
* Rows that end at a payload macro's halo (x = 124.8 um) were fed from one side only, over up to 5 um of M1 and M2 rail, because the next strap stood inside the halo and met no rail.
  The tree's buffers at those row ends (``clkbuf_1_1_0_clk``, ``delaybuf_4_clk``) read 6.1 mV on VSS.

The M5 straps now stand at 2.7 um in place of 5.4 um, and each band period holds four M6 straps of each net in place of two, VDD and VSS alternating 0.9 um apart in the 7.2 um between the bands.
Each index macro then meets three M5 straps of each net, and no rail runs more than 2.7 um to a strap.
The M6 straps stay out of the bands (``check_floorplan.py`` counts straps in a band), and the top's M7 reaches the doubled M6 pins through its macro grid unchanged.
The grid stage now warns (``PDN-0110``) at 219 places where an M5 strap ends on the edge of a payload macro's M4 pin and gets no via, at x = 160.272 and 176.384 um.

Before the rebuild, the flow's own ``analyze_power_grid`` on the global-route databases, with the workload's macro power (6 and 3 mW) and a uniform activity of 0.15 for the cells, compared the two grids:

==========================  ==================  ==================
Worst drop (own estimate)   Old grid            New grid
==========================  ==================  ==================
index macros, VDD / VSS     5.35 / 5.29 mV      2.57 / 2.60 mV
cells, VDD / VSS            1.18 / 1.22 mV      0.40 / 0.38 mV
==========================  ==================  ==================

A clock gate
------------

After global route one gate copy (``u_in.u_input_gate.u_icg_copy10``, ICGx1) drove its long branch wire at 151 ps of slew, over the clock paths' 100 ps.
The tree stage gives the four-times gate only to gates with more than four loads.
The ECO stage now swaps any ICGx1 whose output slew is over 80 ps on the routed parasitics to ICGx4 ahead of its repair (155.2 ps on this run).

Runs
----

Every figure is the flow's own at SS (setup) and FF (hold), from the logs under ``build/rseq_slice`` at 9162a56, with 4 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before (c79315a)
     - After (9162a56)
   * - placement, WNS / hold
     - +9.9 / -11.7 ps
     - +9.6 / -12.2 ps
   * - tree, after repair
     - +9.8 / +8.4 ps
     - +5.2 / +8.2 ps
   * - global route, before repair
     - -37.2 ps, TNS -1.50 ns
     - -75.9 ps, TNS -6.67 ns
   * - global route, after repair
     - +6.3 / +8.0 ps, no overflow
     - +6.8 / +8.0 ps, no overflow
   * - detailed route (flow's extraction)
     - -8.5 / -9.0 ps
     - -13.3 / -3.8 ps
   * - ECO, after its reroute, before the SLVT swap
     - not measured
     - -8.9 / -16.4 ps, TNS -52 ps
   * - ECO, after the SLVT swap (48 cells)
     - not run
     - +11.7 ps setup
   * - final (flow's extraction)
     - -13.6 / +2.4 ps
     - +11.7 / -16.4 ps, 35 pins over the 140 ps slew limit

The grid costs routing room: the placer's own estimate of routing overflow doubled (``GPL-0041`` 105 against 48), setup before repair at global route was twice as bad, and the first detailed route needed six passes (16,630, 4,533, 4,084, 172, 17, 0 violations, 27 minutes).
Repair at global route still closed it, with 75 slew buffers, 95 resized cells and 19 hold buffers.

Sign-off
--------

``signoff run signoff/rseq_slice.toml -j 4 --record --out build/signoff/slice_full_5`` on the final database of 9162a56 took 38 minutes and gave SIGNOFF FAIL (failed: coverage, ir, clocks, electrical; open: slack).
Placement, grid, routing, DRC (0 violations), LVS, equivalence, RTL, structure, crossings, macros, power, parasitics, corners, SDC, constraints, exceptions, gatesim, bench and mutants pass.

======================  =======================================  =======================================
Figure                  Before (slice_full_4, c79315a)           After (slice_full_5, 9162a56)
======================  =======================================  =======================================
setup at SS             -13.6 ps, 18 endpoints, TNS -106 ps      +11.7 ps
hold                    +9.4 ps at SS, +2.4 ps at FF             -16.4 ps at SS, -11.4 ps at FF, 14 and
                                                                 15 endpoints, all ``u_in.g_queue[7]``
drop, VDD / VSS         0.76% / 0.87%                            0.37% / 0.39% (2.57 / 2.74 mV)
slew (electrical)       passes                                   35 pins over 140 ps at SS, worst 322 ps
port skew at SS         32.4 ps                                  57.8 ps against 44.4 ps, 16 of 578
                                                                 port registers, worst
                                                                 ``u_buffer.g_bank[0].u_low.write_data[30]``
======================  =======================================  =======================================

Both items that this record set out to close now pass: setup at every corner and the drop on both rails.
The ``ir`` check fails only on its pending row, which is now removed.
The run brought three new misses, two of them shown below to come from the ECO stage's whole reroute after its repair, and one check that could not run:

* Hold at the registers of ``u_in.g_queue[7]``.
  Their gate's balancing chain ends in a ``BUFx2`` that drives 11.5 fF to the gate at 78 ps of slew, so the registers are clocked at 439 ps at SS against about 277 ps for their launch registers.
  The ECO's hold repair left them at +15 ps, and the rerouted clock wires took 31 ps off.
  Moving that chain and its gate to SLVT in a scratch session (``/tmp``, not in the flow) took hold to -0.5 ps at FF (``u_in.g_queue[4].entry[0]``) with setup unchanged at +11.7 ps.
* Slew on 35 pins, on long nets that the global-route repair left to ``BUFx2`` drivers (``place6217`` drives ``_22793_`` 54 um away, ``wire11422`` and ``wire11427`` reach 60 um).
  The routed database already had 20 such pins, the ECO buffered them on the old wires, and the reroute with the denser grid broke 35.
* Port skew at SS: 16 of 578 port registers are clocked more than 44.4 ps (5% of the period) from the mean of 312.9 ps, the worst at 370.7 ps.
  Their branches were not read in this run.
* Coverage did not run: the compiler was killed while building the coverage model (``Killed signal terminated program cc1plus`` in ``coverage/line0/compile.log``), on a machine shared with other jobs. The cause was not looked into further.

Wire grew from 251,380 to 264,868 um and vias from 388,599 to 410,679, which fits detours around the denser grid.
The reroute moves clock and long signal wires by more than the stage's margins, so the fix is to repair after it without another whole route: keep the wires of every net that the repair did not touch (clock nets included), route only the new and changed nets, and repeat the repair on that extraction.
That was not run.

Not checked
-----------

* The drop estimate above is the flow's, with a uniform activity, and only ranks the two grids.
  The figure that counts is sign-off's, in the table above.
* ``make targets`` and ``make b0-count`` were not run on the new database, so the pending rows of the project's own checks (SLVT share, hold buffers, clock targets, B0 count) still give the figures of c79315a.
* A placement that keeps the update cone next to the state array, or a copy of the select register beside it, was not tried.
  The swap mends the paths after the last route, which is where the misses arose.
