First routed slice and its whole sign-off run
=============================================

The slice of the clock-gate and column record (c4504a0) went on to detailed route, an ECO on the routed database, the final database and its GDS, and then through one whole ``signoff run`` in both modes.
Every step is ``make rseq_slice-gds THREADS=8``.

Detailed route
--------------

The first detailed route stopped in its first pass on the pins of one payload macro and one index macro:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net macro_clknet_0 in worker of routeBox ( 159600 95760 ) ( 163590 97470 ).
   Failed to find a path between pin u_buffer.g_bank\[0\].u_high.u_macro/addr_in[2] and source aps:

The memories' pins are 24 nm squares on M4 at their pin edges.
The index macro whose pins lay on the M4 tracks routed, and the other one, 16 nm off them, did not. All four payload macros were 18 nm off the tracks, and one of them failed.
The floorplan now moves each macro down onto the M4 track grid (``pin_track_offset`` in ``floorplan.py``), and detailed route then converged in four passes:

.. code-block:: text

   Completing 100% with 75 violations.
   Completing 100% with 4 violations.
   Completing 100% with 2 violations.
   Completing 100% with 2 violations.
   Completing 100% with 0 violations.

Detailed route took 12 minutes on 8 threads (250,380 um of wire, 384,025 vias).
The first whole sign-off run on that database stopped at the netlist: the clock gate copies and their nets shared names, which Yosys rejects (``Cannot add cell ... because a signal with the same name was already created``).
They are named apart now, and the final stage renames any net that still shares an instance's name.

ECO on the routed database
--------------------------

The flow's extraction of the routed slice read setup -8.5 ps and hold -9.0 ps.
The ECO stage (``flow/scripts/eco.tcl``) reads that extraction for both corners, repairs slew, setup and hold (8 buffers for slew, 42 cells resized, 72 hold buffers), and routes again.
Routing only the nets that the repair touched crashed in the first pass, after ``checkConnectivity break, net scan_in[6]``, so the stage now takes every signal wire off and routes the whole block again along the global routes (12 minutes, 0 violations).

Sign-off
--------

``signoff run signoff/rseq_slice.toml -j 7 --record`` on the final database of 333518a (build/signoff/slice_full_2) gave SIGNOFF FAIL.
Placement, grid, routing, DRC, LVS (metal traced to the cells' pins, since the kit has no LVS deck), equivalence, RTL, structure, crossings, macros, clocks, electrical, corners, parasitics, SDC, coverage and gatesim pass.
What fails:

======================  ==========================================================  ==============
Check                   Figure                                                      Limit
======================  ==========================================================  ==============
slack, setup            -11.8 ps at SS, 12 endpoints, ``update_select`` into         0
                        ``u_state.expected``
slack, hold             -8.4 ps at SS, -4.5 ps at FF, ``xbar_cell[238]`` into the    0
                        header register
ir                      0.76% on VDD, 0.87% on VSS                                   0.5%
mutants                 24 of 30 caught (80%), 19 of 20 control                      85% and 70%
======================  ==========================================================  ==============

Other figures of the run: 30,897 placed cells, 56.7% utilization, 69.3 mW on the workload (55.1 mW of it the macros' stated power), coverage 99.7% of lines and 98.4% of branches.
The flow's own figures of the same database were setup -11.8 ps and hold +3.0 ps, so the flow's extraction agrees on setup and reads hold 11 ps better at SS than sign-off.
The ECO stage's margins are now 20 ps for setup and 15 ps for hold.

The own checks on this database: ``make b0-count`` counts about 173 changes (4 hold endpoints, 169 nets over 100 ps) against 927, 3% of 30,903 instances, and passes.
``make targets LEVEL_CHECK=rseq_slice`` gives 0.4% SLVT cells, hold buffers at 3.7% of the cell area (2,166), no clock pin over 100 ps at SS (92.1 ps the worst), and the port registers' insertion at SS within 293.5 to 352.8 ps for the crossbar inputs and 309.4 to 342.0 ps for egress.

Not checked
-----------

* The drop is taken with the supply at the 18 M6 pin shapes as ideal sources. The slice's share of the drop is 0.5% and it misses by about 0.4 points, which needs a denser grid under the M6 pins and a new route. That was not tried in this run.
* The DRC run covered 40 of the die's 200 windows, as the command draws them, and 16,589 markers in 14 rules that stock blocks also break were not judged.

Second ECO
----------

With the margins widened, the ECO stage added 631 hold buffers and resized 56 cells, and routed the block again with no violation.
The whole run on that database (``build/signoff/slice_full_4``, c79315a, with the bench phases of 7599f7b) gave SIGNOFF FAIL with only the mutants' pending row left to remove, and two open items:

======================  =======================================  =======================================
Figure                  First ECO (slice_full_2)                 Second ECO (slice_full_4)
======================  =======================================  =======================================
setup at SS             -11.8 ps, 12 endpoints                   -13.6 ps, 18 endpoints, TNS -106 ps
hold                    -8.4 ps at SS, -4.5 ps at FF             met at every corner
IR drop                 0.76% VDD, 0.87% VSS                     0.76% VDD, 0.87% VSS
mutants                 24 of 30                                 passes (with the new bench phases)
======================  =======================================  =======================================

The widened setup margin did not hold through the second reroute: every worst path runs from ``u_release.update_select`` to ``u_state.expected``, where the update fans out over 48 sources' state, and a whole reroute moves those wires by more than 20 ps of margin covers.
That path needs a change ahead of routing (placement of the state array next to the release, or a duplicated select register), not another ECO.
