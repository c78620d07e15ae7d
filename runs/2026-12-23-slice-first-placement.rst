Slice: first placements at 0.888 ns
===================================

Four placements of ``rseq_slice`` at 64 sources, on the RTL of commit 9cb3235 (unchanged at da289fa), with the flow of commit 8d5bbbe or its working copy.
Timing is at SS with ideal clocks and placement parasitics, before any timing repair (``place.tcl`` runs ``repair_design`` only).

Floorplan
---------

The first floorplan put both payload macros of a bank toward one central datapath column, with 10 um channels between the macros of a bank.
Detailed placement failed twice:

.. code-block:: text

   [ERROR DPL-0036] Detailed placement failed.

49 and then 175 cells were piled in the channel in front of the outer macro's pins, with and without a partial placement blockage there.
We gave each bank its own 16 um column, with its two macros facing each other (MY, R0, MY, R0), and detailed placement then passed.

Constraints
-----------

The second run timed no port at all, because the SDC's port filters read ``direction == in``, which matches no port in OpenSTA.
They now read ``direction == input``.
The third run showed a path from ``scan_en`` through about 50 buffers in series, which ``repair_design`` had built to drive the 4,500 scan-enable pins, with WNS -1276 ps.
Scan shift runs at 10 ns, so the flow's SDC now gives paths from ``scan_en`` a multicycle of 10 in the flow only, and sign-off's functional mode holds ``scan_en`` at 0 by case analysis.

Result of the fourth run
------------------------

.. code-block:: text

   Design area 10599 um^2 56% utilization.
   worst slack max -326.4
   worst slack min -6.8
   tns max -398898.4

=========================  ==================
Figure                     Run 4
=========================  ==================
cells after synthesis      22,591 (4,524 flops, 26 clock gates)
placed cells               30,354 (taps excluded)
threshold voltage          96.6% LVT, 3.4% RVT, no SLVT
utilization                56%
setup WNS / TNS            -326.4 ps / -398.9 ns
hold WNS                   -6.8 ps
scan chains                7 of 566 flops and 1 of 562
floorplan check            0 failures
=========================  ==================

The worst endpoints are ``u_release.update_base`` and ``u_check.update_clear_position``, reached from ``u_check.update_valid`` through about 25 levels of OR gates.
This is the one-cycle ``expected`` update with its bypass, the plan's known risk, and no timing repair will recover 300 ps of it, so the fix is in the RTL.
19 output ports (``egress_cell``, ``scan_out[7]``) exceed 140 ps of slew, because no buffer is yet forced at each port.
Not run: timing repair, clock tree, routing.

Placed picture
--------------

.. image:: rseq_slice_placed.png

A fifth run, with a buffer at every port, gave the same WNS (-326.4 ps) with no slew violator left.
Its picture (``flow/scripts/picture.py`` on ``placed.def``) shows where the time goes.
The standard cells are packed into the eastern 40% of the slice, beside the index macros and the pin cluster, and in the south band.
The two datapath columns between the payload macros are nearly empty.
So the 256-bit write and read buses of the western bank run 100 to 170 um from the pin cluster, and the state array and the pick are packed densely with their long selects.
The next floorplan should bring the payload pins and the datapath logic together, for example with the pin cluster moved toward the middle of the south edge or the banks turned so that their pin edges face the logic, before more RTL restructuring is judged.
