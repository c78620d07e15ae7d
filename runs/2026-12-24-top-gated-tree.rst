Top: clock gates fed from registers, own gated branches and a compact VOQ block
================================================================================

The second round of ``rseq_top`` runs, on the slice at 48 sources (east banks).
It follows the first clock tree (run record "Top: first clock tree"), which missed setup by 314 ps at the egress clock gates' enables, took up to 10,964 hold buffers and did not finish global route.
Every run used 4 threads, and its log is ``build/rseq_top/<stage>.log``.
Timing is the flow's own (SS setup, SS and FF hold, placement parasitics before routing) unless a line says otherwise.

Slice views
-----------

The views were first written from the slice's global placement, as the test command does (``make rseq_slice-views SLICE_VIEW_SOURCE=build/rseq_slice/place_global.odb``).
The top's timing-driven placement then stopped in its first repair pass, at the same net in two runs:

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin wire16996/Y: wire step options empty

The slice has no port buffers before its own placement, so the view gives ``scan_en`` 5,134 fF of pin load and ``clk`` 2,235 fF, which no buffer can drive within the slew limit.
We therefore placed the slice and built its tree (``make rseq_slice-place THREADS=4``, 7 min, and ``make rseq_slice-cts THREADS=4 REPAIR_SETUP=0``, 1.5 min) and wrote the views from its ``cts.odb``.
Their largest input load is 16.6 fF (``clk``), and the slice's internal clock tree delay is 227.5 to 330.3 ps at SS.
All top runs below pass ``SLICE_VIEW_SOURCE=build/rseq_slice/cts.odb`` to make, since without it make rebuilds the views from the slice's placed database.

RTL
---

``egress<e>_ready`` reached the enables of the six store-entry gates and of the output register's gate of its FIFO, and ``plane<p>_valid`` the ingress input register's gate, all in the same cycle.
A timing-path walk from every input port to every clock-gate enable of the synthesized netlist (OpenSTA ``find_timing_paths``, unconstrained paths included) found 32 such pairs on the RTL of d6217f0:

============================  ==================================================  =====
Input                         Gate enables reached                                Pairs
============================  ==================================================  =====
``egress<e>_ready``           the six store entries of FIFO ``e``                 24
``egress<e>_ready``           the output register of FIFO ``e``                   4
``plane<p>_valid``            the input register of ingress ``p``                 4
============================  ==================================================  =====

No other input, including the register port, scan and test inputs, reaches a gate enable.
Commit 52e4153 writes every slice cell into the FIFO's tail entry and moves the tail only on a store write, loads the output register through a flop enable, and enables the ingress input register's gate from the ready register.
The walk then finds no pair, and the top has 32 clock gates instead of 36.
``make bench`` passed (3,996 cells per 1,000 cycles, 12 cycles of latency), and so did the egress unit bench under Verilator 5.046.

=====================================  ============  ============
Synthesized top (``synth_stat.txt``)   d6217f0       52e4153
=====================================  ============  ============
cells (VOQ macros and slices in)       32,985        33,767
area of the top's own cells (um2)      9,209.2       9,322.7
flops                                  11,538        11,538
clock gates                            36            32
=====================================  ============  ============

The 782 added cells are mostly the output registers' 1,024 enable multiplexers, less the gates' enable logic.

Clock tree
----------

``cts_top.tcl`` keeps the trunk of the first tree and changes what hangs below it.
Each clock gate is sized to ICGx4 and drives its 256 registers through one level of BUFx12 leaf buffers, one for each group of at most 32 registers by location, so no gated branch is deeper than the gate and one buffer.
We ran the tree five times on two placements and read the sinks' arrivals after each run:

* With the gates left as sinks of the tree builder and moved up the tree one level a pass, the tree builder had put gates from both ends of the die on one leaf, and each move loaded an upper net with a long wire, so the gates oscillated between 60 ps late and 47 ps early.
* With the gates taken off the net before the tree and hung two levels above the leaf of their nearest ungated register, the gates came within -47 to +5 ps of the ungated mean after six passes, but hold repair stopped at 11,791 buffers (``RSZ-0060``, the buffer limit) with -32.9 ps left.
* The ungated leaves themselves spread over 439 to 576 ps at SS, the latest along the east edge column, farthest from the root. Delay buffers on every leaf earlier than the latest tenth, and on every early gate, brought the leaves to 528 to 592 ps, but hold still found 6,907 violators and stopped at 12,111 buffers.

The hold paths showed the reason.
Most violators were scan links and port inputs at the slow corner, and one gate hung on a shared upper net drove its branch 135 ps after its clock pin, because that net also carried the wires of the other gates:

.. code-block:: text

   42.9  407.6 ^ clkbuf_4_12_0_clk_registers/Y (BUFx12_ASAP7_75t_L)
  134.7  542.3 ^ g_port[2].u_egress.g_entry[0].u_entry_gate.u_icg/GCLK (ICGx4_ASAP7_75t_L)
   77.1  619.4 ^ clk_gate16_leaf7/Y (BUFx12_ASAP7_75t_L)
  -49.7   slack (VIOLATED)

The tree of the last run gives each gate a BUFx12 feed of its own, placed beside the driver of the net three levels above its nearest leaf, so that the feed, the gate and its leaf stand in for the three buffers that the ungated registers see below that net.

Congestion
----------

Global route on the tree's database with congestion allowed and three iterations (a scratch run of the stage's own commands) showed where the top overflows:

==========================================  ==============  ==============
Global route, 3 iterations                  gcells over     overflow
==========================================  ==============  ==============
adjustment 0.25 on M2 to M7                 1,469           2,519
0.4 on M2, 0.25 on M3, 0.05 on M4 to M7     796             1,739
==========================================  ==============  ==============

Nearly all of it (1,379 of 1,469 gcells) was horizontal, between x = 60 and 200 um, on the M6 bands of the west slices up to 20 um from the spine's edges.
The nets there were VOQ read data, the west slices' egress cells (``slice_cell``) and the crossbar's outputs.
The VOQ rows reached x = 196 um, under the west slices' pin rows at x = 120 to 202 um, and a macro blocks M1 to M4, so the slices' buses had only the 2 um strips between the rows and the slice edges, and their horizontal traffic went out over the slices.
We first packed the VOQ rows at the west end of the spine (x = 17.5 to 111.0 um, gaps of 3.8 um under the macros' halos; a try with 5 um gaps left row pieces without a strap and failed the grid check with ``PSM-0069``).
The same scratch route then overflowed by 4,083 in 1,651 gcells, now over the west slices from x = 0 to 120 um.
The rows themselves are the bottleneck: a macro blocks M1 to M4, so every horizontal bus that passes them (up to 1,024 read-data bits going east and 1,024 write-data bits from the west column) has only M6 over the macros and M2 and M4 in 7.8 um of strips, about 1,100 tracks at the adjustments above.

The spine is now 84 um instead of 64 (``rseq_top_SPINE``), and the floorplan splits the free height evenly into a strip along each slice edge and one between the rows (9.2 to 9.5 um each, against 2.2, 3.8 and 2.2 um before).
The rows are back in their first place, ending 14 um west of the centre.
The 28 um of strips give about 1,000 more horizontal tracks.
The die grows from 420.3 x 260.3 um to 420.3 x 280.3 um, and the bump sources in ``signoff/rseq_top.toml`` were generated again by ``bumps.py`` from the new grid.
With this floorplan the stage's own global route (``make rseq_top-grt THREADS=4 SLICE_VIEW_SOURCE=build/rseq_slice/cts.odb``, 100 congestion iterations, congestion not allowed) finished without overflow and wrote no congestion report.

Results
-------

The last run (commit 173bbc2, logs ``build/rseq_top/place.log``, ``cts.log`` and ``global_route.log``), figures in the flow's own mode unless a line says sign-off's functional mode (scan enable and test mode held at 0, read in a scratch session with ``SIGNOFF_MODE=func`` on ``cts.odb``):

.. code-block:: text

   Design area 87708 um^2 75% utilization.      (placed)
   worst slack max -72.5
   clock: balance pass 2, 439 branches from 524.0 to 586.6 ps, target 548.4 ps, 231 delay buffers
   [INFO RSZ-0032] Inserted 11005 hold buffers.
   worst slack max -157.4                        (after the tree, functional mode)
   worst slack min -6.6

=========================================  ==================  ==================
Figure                                     First tree (run 4)  This run
=========================================  ==================  ==================
setup WNS at SS after the tree (ps)        -314.0              -157.4
worst endpoint                             egress gate enable  ``scan_out[19]``
setup TNS after the tree (ns)              -11.4               -3.87
hold WNS after repair (ps)                 -107.6              -6.6
hold buffers                               9,240               11,005
clock pins over 140 ps at SS               45                  1 register or gate pin (143.5 ps); 59 tree buffer inputs, up to 182.5 ps
global route                               stopped after 23 min  no overflow
design area with slices (um2)              89,892              88,824
=========================================  ==================  ==================

Stage times at 4 threads, from the databases' times: synthesis 21 s, floorplan and grid 2 min, first placement 43 s, placement 7.1 min, clock tree and repair 5.3 min, global route up to the stop in repair 5.5 min.

Setup after the tree misses only at the scan outputs that the slices drive straight to the north edge (``u_slice_2/scan_out[3]`` to ``scan_out[19]`` and three more), whose nets cross a slice with no place for a repeater.
The egress gate enables, the worst endpoints of the first tree, now have positive slack.

What is open
------------

* Hold: the tree is balanced at SS to within 524 to 587 ps, but 5,838 endpoints still needed 11,005 buffers, mostly scan links at FF and port inputs and VOQ macro inputs at SS. The clock insertion is over 500 ps at SS through about eleven levels, so the 5% derates on the unshared part of two branches come to about 40 ps, more than a direct scan link's delay. A shallower trunk, or scan chains ordered by clock branch, is the next step. The repair log gives them +0.9% of the design area, about 800 um2 or 8% of the top's own 9,600 um2, against the specification's 10%, and the share is not measured on a routed database.
* The first global-route repair pass stopped in ``repair_timing`` with ``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (666, 253) usage=65535 limit=3400`` during incremental routing, after the clean first route. The stage now takes the tree's non-default rules off at the top before routing.
  Its next run (``make rseq_top-grt THREADS=4 REPAIR_SETUP=0 SLICE_VIEW_SOURCE=build/rseq_slice/cts.odb`` at 26e42ea, log ``build/logs/top_grt8.out``) rebuilt the slice's tree and the whole top first, because the slice's tree stamp holds ``REPAIR_SETUP``, and came to the same tree (524.0 to 586.6 ps).
  Its first route again had no overflow, with WNS -90.5 ps and hold -17.5 ps in the flow's mode on global-route parasitics, and ``repair_design`` took 241 slew violators with 343 buffers.
  Hold repair then took 1,551 endpoints (worst at a VOQ macro's ``wdata_in``) to +8.0 ps with 1,636 more buffers in about 15 minutes, and the legalization after it failed, so no ``grt.odb`` was written:

  .. code-block:: text

     [INFO DPL-0034] Detailed placement failed on the following 4 instances:
     [INFO DPL-0035]  wire53327
     [ERROR DPL-0036] Detailed placement failed.

  The four are long-wire buffers from ``repair_design``, which it placed where no legal site is near (not yet read). The stage's WNS and TNS after repair are therefore not known, and detailed route and GDS were not started.
* The slice views come from the slice's tree without its timing repair, whose internal delay (227.5 to 330.3 ps) is not that of a routed slice.
* The SRAM models are typical-only views derated by 10%, so every figure here is an estimate. No ``signoff run`` was made on these databases, and detailed route was not started.
