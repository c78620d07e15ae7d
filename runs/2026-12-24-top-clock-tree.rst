Top: first clock tree
=====================

The clock tree of ``rseq_top`` built by ``flow/scripts/cts_top.tcl`` on the placement of run 6 (``runs/2026-12-24-top-placement.rst``), with ``make rseq_top-cts SLICE_VIEW_SOURCE=build/rseq_slice/slice_tree.odb THREADS=4``.
The log is ``build/rseq_top/cts.log``.
Timing is at SS for setup and FF for hold, with propagated clocks and placement parasitics.

Structure
---------

``clk`` enters at the south centre.
A buffer in the channel between the lower slices feeds the root at the die centre, and the root drives two branches:

* the slice branch, one buffer for the four slice clock pins, which the mirrored slices bring to within 2 um of the same distance from the root,
* the register branch, on which the tree builder builds the tree of the top's registers and one tree below each of the 36 clock gates.

The 32 clock pins of the VOQ macros are taken off the net before the tree is built and joined to the register tree afterwards.
The script then compares the mean clock arrival of the top's registers with the slice pin's arrival plus the slice's own tree delay from its view (278 ps, the view's early value), and delays the earlier branch by one BUFx4 at a time until the two differ by less than one buffer.

Runs
----

Four runs were made on the same placement.

* Run 1 stopped at once with CTS-0056: the list of tree nets reached the tree builder as a Tcl list, with braces round the names that hold brackets. The names are now passed joined by spaces.
* Run 2 built the tree, but the balance loop read the slice pin's falling edge, half a period late, and put 21 buffers (about 500 ps) on the register branch. Each VOQ macro, joined to the leaf of its nearest flop, came 200 ps or more after that flop through the slowed leaf. The run was stopped in timing repair.
* Run 3 reads the rising edge, as the registers' mean does, and gives each macro a buffer of its own fed from the net above that leaf. The loop stopped after two buffers on the register branch (-51.4, -26.3, then -2.2 ps). The single slice buffer left the slice clock pins at up to 318 ps of transition.
* Run 4 gives each slice pin a BUFx8 of its own beside it, fed from the slice branch. The loop then stopped after one buffer:

.. code-block:: text

   clock: top registers minus slice registers -25.0 ps
   clock: top registers minus slice registers 0.1 ps

Results
-------

Figures in the functional mode of sign-off (scan enable and test mode at 0), from the databases of runs 3 and 4:

=====================================  ==============  ==============
Figure                                 Run 3           Run 4
=====================================  ==============  ==============
setup WNS / TNS at SS                  -316.8 / -11.9  -314.0 / -11.4
hold WNS / TNS at FF                   -107.6 / -13.6  -107.6 / -13.9
hold buffers inserted by the flow      10,964          9,240
clock pins over 140 ps                 not counted     45, up to 496
all pins over 140 ps                   167             161
design area with slices (um2)          89,976          89,892
=====================================  ==============  ==============

The flow's own mode also times ``test_mode`` into the register port (-430.9 ps in run 3), which the functional mode holds at 0.
In run 4 the slice pins see the clock at 192 ps and the registers from about 250 to 630 ps, so the registers' mean matches the slices' 278 ps of internal delay on top of the pin, but the spread is far from the plan's.
The area after the tree stage grew by about 1,540 um2 over the placed 88,350 um2, mostly in hold buffers, against 7,943 um2 of the top's own cells, so the specification's 10% for hold buffers is missed.
Every clock pin over the limit is a clock gate's clock pin or a register in the edge columns, far from the leaves that the tree builder clusters in the spine.

Why setup and hold fail
-----------------------

The worst setup endpoints, in the functional mode of sign-off too, are the enables of the egress FIFOs' clock gates:

.. code-block:: text

   355.0  979.6 v input external delay
   1.6    981.2 v egress0_ready (in)
   ...
   21.8  1389.4 ^ g_port[0].u_egress.g_entry[0].u_entry_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
   0.6   1186.3 ^ g_port[0].u_egress.g_entry[0].u_entry_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
        -316.8   slack (VIOLATED)

The port budgets count from the mean arrival at the registers, and 9,216 of the top's 11,455 registers sit behind clock gates, so the reference register is a gated egress flop at 625 ps.
The clock gate itself is clocked from the ungated tree at 298 ps, about 240 ps earlier (the gate and the three or four levels below it).
``egress<e>_ready`` reaches the gate's enable without a register, so that difference comes off the 533 ps that the integration notes leave inside the block, and the path needs about 410 ps of logic and wire from the south-east and north-east corners to the FIFO control at the spine.
The same skew between gated and ungated registers, and between gates, gave 7,188 hold violators, which took 10,964 hold buffers (the flow's repair) and still left -107.6 ps on scan inputs of the egress output registers.

Balancing the gated against the ungated registers does not remove this, since every gated register comes after its own gate by the gate and the tree below it.
The next steps are, in order:

* make the store entries' clock-gate enables independent of ``egress<e>_ready``: on a bypass the store is empty, so the cell can be written into the tail entry anyway without moving the tail, and the enable becomes ``slice_valid`` and the tail select (an RTL change in ``rseq_egress``, to be checked by ``make bench`` and the egress unit bench). The output register's gate still needs ``egress<e>_ready``, since it loads only when the port takes the cell, so this alone leaves the four output gates at the same miss,
* clock the FIFO's ungated control registers that take ``egress<e>_ready`` late enough to match the gated registers (a delay on their leaves), or register ``egress<e>_ready`` after a review of the interface,
* shallower trees below the gates (larger sink clusters), since each gate drives 256 flops, which also shortens the gap.

Not checked
-----------

* The slice views rest on a slice whose own tree was built by hand without its timing repair (see the placement record), and its clock pin's view is not that of a routed slice.
* Clock slew at the typical corner, and sign-off's port skew and latency checks: no ``signoff run`` was made on this database.
* Routing: ``make rseq_top-route`` was started on the database of run 4 and stopped after 23 minutes, still in the global router's maze routing (``grt::FastRouteCore::mazeRouteMSMD`` in a stack of the process), with no overflow figure written yet. The placer had estimated 3.3% of its tiles over capacity, so the top's congestion, not only its clock, stands between this database and a routed one.
