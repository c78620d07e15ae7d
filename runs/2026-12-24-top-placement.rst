Top: first placements at 0.888 ns
=================================

Six placements of ``rseq_top`` on the four slice views, with 4 threads.
Timing is at SS with ideal clocks and placement parasitics, with scan flops, clock gates, 5% derates and 27 ps of setup uncertainty in, in the flow's mode (scan enable free, its paths given ten periods).
Runs 1 to 3 read the RTL of commit 1ce4bd9, runs 4 to 6 that of d9f261f.
Each run was ``make rseq_top-place THREADS=4``, from run 3 on with ``SLICE_VIEW_SOURCE=build/rseq_slice/slice_tree.odb``, and its log is ``build/rseq_top/place.log``.

Why placement was slow
----------------------

Run 1, the flow of commit 1ce4bd9, was stopped after ten minutes in the first timing pass of global placement, at iteration 150 of about 400.
A stack of the running process showed where the time went:

.. code-block:: text

   pdr::primDijkstra
   stt::SteinerTreeBuilder::makeSteinerTree
   est::EstimateParasitics::updateParasitics
   rsz::RepairDesign::repairNet
   rsz::Resizer::findResizeSlacks
   gpl::TimingBase::executeTimingDriven

In timing mode the placer buffers every net again at each of its timing passes and then removes the buffers.
After each buffer it rebuilds the Steiner tree of what is left of the net, which on a net of thousands of pins costs seconds.
The top had a few such nets before placement:

==========================================  =======  ============================================
Net                                         Pins     Source
==========================================  =======  ============================================
``scan_en``                                 11,568   every scan flop and clock gate
``clk``                                     2,308    clock, not repaired
west reset copy (``reset_west_n``)          1,321    synchronous resets of the ingress and VOQs
tie-high                                    1,031    ``wmask_in`` of the 16 VOQ macros
egress read selects                         260      24 nets, one per store entry and port
==========================================  =======  ============================================

``place.tcl`` now gives the top's nets of over 1,000 pins a fixed tree by location before placement (BUFx4, at most 24 loads a buffer), and splits the tie cells first.
``scan_en`` got 512, 32 and 2 buffers in three levels, and the reset 64 and 4.
The placer's timing passes then took seconds each, and run 2 finished the whole stage, timing repair included, in 643 s.

The slice views
---------------

Run 2 ended at a WNS of -2047.8 ps on the slices' inputs:

.. code-block:: text

        861.0 ^ u_slice_3/clk (rseq_slice)
   -2243.0 -1382.0   macro clock tree delay
    -118.9 -1500.9   library setup time
          -2047.8   slack (VIOLATED)

The views had been written from the slice's placed database, which has no clock tree, in a session with an ideal clock.
The timer subtracts the model's clock tree delay from every arc of the block while the top's clock is ideal, so each slice input was required 2.2 ns early and each output arrived 3.9 ns early.
These false paths also took the weight in the timing-driven placer, so the top's real paths got none.
``views.tcl`` now writes the model with the clock propagated, and the views of runs 3 and 4 were written from a slice with a clock tree (see below).
Their clock pin loads 19 fF, and the tree delay in the model is 278 to 513 ps.
With them the slice inputs of the top have 142 ps of slack and its outputs 155 ps.

Port registers
--------------

In run 2 the egress output registers of port 0 sat in the spine, 200 um from their pins in the south-east corner, and ``egress0_cell`` missed its output budget by 272 ps through repeaters over slice 3.
Before global placement the top now puts every register that drives a plane or egress pin, or takes one, in its edge column at the pin's height, fixed while the placer runs (2,072 registers).
In run 3 the last misses were ``plane3_ready`` (-81.2 ps), whose register also fed the credit logic in the spine, and the egress port 0 output registers (-27.9 ps), reached from the FIFO's store count across the spine through three BUFx3 on about 130 um.
Run 4 has a register of its own for each ready port (RTL commit d9f261f) and a second setup repair on the legal placement.

Placed picture
--------------

.. image:: rseq_top_placed.png

Run 5 after detailed placement (``make rseq_top-picture``): slices dark red, VOQ macros dark blue, port registers in the two edge columns, the crossbar at the centre and the egress FIFOs at the east end of the spine.

Results
-------

=================================  ============  ============  ============  ============  ============
Figure                             Run 1         Run 2         Run 3         Run 4         Run 5
=================================  ============  ============  ============  ============  ============
``place.tcl`` time                 stopped at    643 s         about 11 min  about 11 min  431 s
                                   10 min
setup WNS (ps)                     none          -2047.8       -81.2         -70.9         +2.2
setup TNS (ns)                     none          -1734.0       -0.179        -0.151        0.0
worst endpoint                                   slice input   ``plane3_``   spray mask    egress 0
                                                               ``ready``     register      register
hold WNS, ideal clocks (ps)        none          -2185.8       -45.5         -44.5         -41.2
=================================  ============  ============  ============  ============  ============

Run 4 moved the miss to ``plane_spray_mask``, whose register also feeds the monitor's removal logic.
Anchored at its pins, which then stood in the north-west corner, it ran a loop from the corner to the spine and back (-70.9 ps).
Run 5 puts the spray mask pins at the spine's height in the middle of the west edge, with planes 0 and 1 north of them beside their row of VOQ macros and planes 2 and 3 south.
That closed setup at placement:

.. code-block:: text

   Design area 88434 um^2 81% utilization.
   worst slack max 2.2
   worst slack min -41.2
   tns max 0.0

The 81% counts the slices and the VOQ macros.
The top's own placed cells are 49,586 (taps excluded, 8,028 um2), 34% of the 23,812 um2 that the slices and macros leave free.
From 32,884 cells after synthesis (11,538 flops), placement added 614 buffers in the two fanout trees, 1,030 tie cells, 2,163 port buffers and about 12,900 buffers from timing-driven placement and repair.
Of the placed cells 97.0% are LVT, 3.0% RVT and 28 cells SLVT.
The functional mode of sign-off (scan enable and test mode held at 0) gives the same WNS of +2.2 ps.

Run 5 still has 374 pins over the 140 ps transition limit, up to 377 ps.
Each is on a two-pin net that runs straight across a slice from an edge column, where no repeater can stand:
126 are scan links from the anchored port registers, stitched before the registers were moved, about 120 are the VOQ write data from the west column, and the rest register inputs (mostly the egress output registers of ports 0 and 3).

Run 6 places the port registers before the first placement as well (``place_global.tcl``, with the procedures now in ``port_registers.tcl``), so the chains are stitched with the registers in their columns.
Setup is unchanged in kind and the transition violators fell from 374 to 88, the worst at 327 ps:

.. code-block:: text

   Design area 88350 um^2 80% utilization.
   worst slack max 3.4
   worst slack min -41.8
   tns max 0.0

=================================  ============  ============
Figure                             Run 5         Run 6
=================================  ============  ============
setup WNS / TNS                    +2.2 / 0      +3.4 / 0
pins over 140 ps                   374           88
scan links among them              126           16
placed cells of the top's own      49,586        47,983
SLVT cells                         28            77
``place.tcl`` time                 431 s         431 s
=================================  ============  ============

``signoff run signoff/rseq_top.toml --early build/rseq_top/placed.odb`` on run 6 gave SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc passed (53,186 timed endpoints, 488 under the 16 exceptions).

Not checked
-----------

* Hold: the clocks are ideal, so the hold figure means nothing before the tree.
* Transition: the 88 violators of run 6 are open. They are register inputs and VOQ write data whose nets run straight across a slice from an edge column; repeaters placed along the columns are the next fix.
* Routing: the placer's own congestion estimate stayed at 1.13 to 1.15 (weighted), with 3.3% of its tiles over capacity, and routing has not been run.
* The slice views of runs 3 to 6 come from a slice whose tree was built by the repository's ``cts.tcl`` with ``-dont_use_dummy_load`` added and its timing repair left out, run by hand on the slice's placed database.
  The repository's ``cts.tcl`` stops at the slice with CTS-0118, as the platform's dummy load cell has no physical view.
  The top's figures at the slice boundary therefore rest on a slice that misses its own timing.
* The SRAM models are typical-only views derated by 10%, so every figure here is an estimate.
