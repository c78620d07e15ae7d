Slice: first routing and the first whole sign-off run
======================================================

``rseq_slice`` from the clock tree of the clock-tree record (commit a39bdc0 for the flow, RTL 9cb3235), with 4 threads.
The slice did not route, so the first whole sign-off run was made on the database after global route and fill, with no signal wires.

Global route
------------

The first global route, with the flow's old adjustments (0.45 on M2 and M3, 0.25 above) and 100 congestion iterations, ran for 29 minutes without a report line and was stopped.
A probe with ``-verbose`` showed why it never ended: each round of extra iterations dropped the double-spacing rule of a few more clock nets and started again.

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs

A second probe, with 0.25 on every layer, no clock rules and 20 iterations, finished with overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              331065        181539           54.83%             8 /  0 / 339
   M3              441099        263722           59.79%             1 /  6 / 407
   M4              341284        167812           49.17%            10 /  1 / 1286
   M5              391293        150987           38.59%             1 /  5 / 697
   M6              195160         93896           48.11%             3 /  1 / 352
   Total          1699901        857956           50.47%            23 / 13 / 3081

The layers are half used on average, so the overflow is local.
Over 70% of it lies south of y = 30 um and between x = 50 and 100 um, in the band under the payload macros and the datapath column of the east bank.
Every payload net runs through that band, because the macros fill the north of the slice from x = 0 to 100 um and all the logic stands east of them (see the placed picture).
This is the floorplan's doing, and no router setting removes it.

We changed the flow as follows:

* every layer gets the platform's 0.25 adjustment, since 0.45 halved M2 and M3 where the pins need them,
* the tree is built with ``-apply_ndr none``,
* ``ROUTE_ALLOW_CONGESTION=1`` lets a congested global route finish in 10 iterations and writes its database.

With congestion allowed, the incremental repair after global route ran ``repair_design`` for over 20 minutes without a report line, because each move reroutes its nets through the full channels (a stack sample showed ``updateDirtyRoutes`` under ``resizeToTargetSlew``).
Repair at global route is now left out when congestion is allowed.

Detailed route
--------------

Detailed route stopped at 20% of its first pass, on the pins of the payload and index macros:

.. code-block:: text

   Failed to find a path between pin u_buffer.g_bank\[0\].u_high.u_macro/rd_out[11] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net u_buffer.g_bank\[0\].u_high.read_data\[11\] in worker of routeBox ( 15960 15960 ) ( 19950 19950 ).
   [ERROR DRT-0255] Maze Route cannot find path of net net12493 in worker of routeBox ( 111720 79800 ) ( 115710 83790 ).

The failing pins face the overflowed column of the west bank and the index macros' edge, so the router has guides through cells that hold no free track.
The same error came with 20 passes and with none (``ROUTE_END_ITER=0``), each after six minutes.
The fix is a floorplan that puts the datapath logic beside the payload pins and leaves the south band free, which is outside the stages after placement.

Figures
-------

=====================================  ==================  ============================
Figure                                 after the tree      after global route (10 it.)
=====================================  ==================  ============================
setup WNS at SS                        -358.2 ps           -752.8 ps
setup TNS at SS                        -442.6 ns           -1,120.0 ns
hold WNS at FF                         9.5 ps              -97.1 ps
overflow                                                   1,355 in 928 gcells
cell area with macros                  10,889 um2 (58%)    10,889 um2 (58%)
=====================================  ==================  ============================

A global route of 30 iterations, stopped later in its repair, reached 756 of overflow.
The timing after global route rests on detoured wires and no repair, and the slew of 1,800 data pins is just over 140 ps.

The sign-off run
----------------

The routed database was written by a one-off OpenROAD session that read ``grt.odb``, placed the fill (44,846 cells) and wrote ``routed.odb``.
The finish stage then wrote ``final.odb``, ``final.def`` and both netlists, and stopped at ``read_spef``, because extraction found no wire.
``flow/scripts/gds.py`` streamed ``final.gds`` from ``final.def`` with both memories left empty.
The views were written from ``final.odb`` on placement parasitics, one session a corner.

``signoff run signoff/rseq_slice.toml -j 4 --out build/signoff/slice_full`` was then run on that database.
Every timing check stops at extraction, so no sign-off timing figure exists for the slice:

.. code-block:: text

   OPEN  slack        0 of 1 items passed, 4 s
           error run: extraction found no routed net; see .../slice_full/parasitics/SS.log

The run took 30 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL rseq_slice-a0 (not signed off): 4 passed; failed: coverage, size, equiv, rtl, crossings,
   placement, macros, grid, antenna, drc, electrical, sdc, constrained, exceptions; open: gatesim, structure,
   routing, power, ir, lvs, corners, parasitics, slack, clocks, record

Ten of the failures are pending rows under which nothing failed any more (placement, macros, grid, antenna, drc, equiv, rtl, crossings, coverage, size), and those rows are removed.
The four timing checks without a row (electrical, sdc, constrained, exceptions) stopped at extraction and now have rows.
What the run did measure:

====================  ==========================================================================
Check                 Result
====================  ==========================================================================
bench, mutants        pass (3,995 cells per 1,000 cycles, latency 12 cycles)
equiv, rtl            pass, with ``scan_en`` and ``test_mode`` at 0
placement, grid       pass (core 18,780 um2, cell area 4,633 um2)
drc                   pass on 40 of 200 windows (8,419 markers in rules that stock blocks break)
lvs                   34,003 of 34,062 nets open, since the GDS has no signal wire
structure             ``test_mode`` is an unread input
gatesim               every test fails from a random start and from all ones, on the assertion
                      ``one_plane`` in ``rseq_xbar.sv`` line 71, on both netlists
====================  ==========================================================================

The misses of the run stand in ``signoff/pending``, each with its figure.
The run was not recorded in ``runs/signoff.csv``, since its figures rest on an unrouted database.
Not run: detailed routing, extraction, sign-off timing, the routed picture.
