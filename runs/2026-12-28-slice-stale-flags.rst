The slice with the timeout's stale flags, and its datapath columns narrowed to 10 um
===================================================================================

A cell can be held for any number of ticks before its source is blocked, and the slice took every age modulo 128, so a cell held 130 ticks read as 2 ticks old.
The mend (81c5147) keeps a stale flag beside every held tick: each window position has the flag and its tick's top bit in the state array, each parking entry, each source's oldest tick and each register of the check and the rebuild carry one.
The flag is set once the tick counter, having left the 64-tick half in which the tick was taken, enters it again, so a stale tick is at least 65 ticks old and past the largest timeout, and an unflagged age is exact.
The bench's new timeout phase failed on the RTL before the mend with skips 487, 297 and 493 cycles after the release ahead of the gap (104 allowed), and passes on the mended RTL with 55, 9 and 13 (``tb/bench_at_size.py --sources 48 --test timeout``).
The whole bench at 48 sources passes on the mended RTL, with 3,996 cells per 1,000 cycles and a latency of 12 cycles (``FIGURE`` lines of the workload and latency runs).

Synthesis
---------

==============================  =========  =========
``make rseq_slice-synth``       before     after
==============================  =========  =========
cells                           25,170     29,596
flops                           4,440      5,275
area with macros (um2)          9,504.1    10,120.7
==============================  =========  =========

The 835 new flops are 768 in the window positions (two for each of 8 positions of 48 sources), 48 for the sources' oldest ticks, 8 in the parking store and 11 in the pipeline.
A leaner variant that left the half bits out of the update's read port, where the rebuild takes them from the index row instead, synthesized to 10,105.2 um2 and was not kept.

The first layout at 16 um columns
---------------------------------

Placement ended at 61% utilization, with +3.5 ps of setup and -9.4 ps of hold, and the clock tree at +4.1 ps and +6.6 ps.
The global route then stopped:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its report held 2,695 gcells and 5,752 tracks of horizontal overflow, all between x 90 and 111 um, over the first payload bank (94.2 to 110.9 um) and at its western edge.
The bank blocks M1 to M4, so only M6 crosses it, and a third of M6 is kept free for the top.

The placer had spread part of the state array into the western datapath column.
Counting the nets with pins on both sides of that bank:

======================================  ==================  =====================  =========
database                                state-array cells   crossing nets          column
                                        in the columns
======================================  ==================  =====================  =========
RTL before the flags, global placement  33                  211                    16 um
stale flags, global placement           322                 561                    16 um
stale flags, placement                  259                 705                    16 um
======================================  ==================  =====================  =========

The one-hot selects of the update and of the visit ran to the state cells in the column, 95 of the crossing nets at global placement.
Four ideas were tried on that RTL before the floorplan changed:

* Placement density 0.66 and 0.72 left 283 and 231 state cells in the columns, 699 and 612 crossing nets, and the global route at 0.72 stopped with GRT-0116 again.
* A fence region that held the western logic west of the bank, with the other cells classed by their neighbours, made the global placement diverge (``GPL-0305``, and once a revert to an overflow of 0.249). A soft blockage in the middle of the column did the same.
* A first global placement with the columns blocked, continued without the blockage, left 404 crossing nets.
* An M6 layer adjustment of 0 in place of 0.25 left 1,062 tracks of overflow on the 705-net placement.

The western half holds the sequencing logic between the index macros and the first bank.
Narrowing both datapath columns moves the payload banks east and widens it:

======  ================  ==================  ===================
column  western half      crossing nets,      crossing nets,
        wider by          global placement    placement
======  ================  ==================  ===================
16 um   0                 561                 705
14 um   4 um              517                 not placed
12 um   8 um              367                 502
10 um   12 um             219                 269
======  ================  ==================  ===================

The floorplan now has 10 um columns (7b32e6e).
At 10 um the placement ended at 61% utilization with -2.8 ps of setup, the clock tree at +5.9 ps and +7.2 ps, and the global route ended without overflow, at -38.8 ps and -8.5 ps before repair and +1.0 ps and +6.3 ps after it.
The detailed route ended with no violation after 27 minutes at 8 threads.

Utilization
-----------

The slice's floorplan check reads 57.7% at global placement and 61.1% after placement, against the plan's 52% and the check's band of 5 points.
Synthesis alone gives 54.5% of the core, and the die is held to the specification's 18,900 um2 (18,874 um2), so the core cannot grow.
The miss stands in ``signoff/pending`` as ``slice_utilization``, and the check prints it as open (a18d770).

The ECO stage and the slew after it
-----------------------------------

The ECO stage read -29.2 ps of setup and +1.2 ps of hold on the routed extraction, trimmed 114 chain buffers from the gated branches, split no clock net (no register clock pin over 62 ps at SS) and found no late port-register leaf (594 port registers, mean arrival 340.9 ps at SS).
After its whole reroute it read -42.6 ps, moved 533 cells to SLVT, and the final stage read +10.4 ps of setup and +10.1 ps of hold with TNS 0.

The first whole run on that database failed electrical alone among the items that had run when it was stopped:

.. code-block:: text

   fail slew/func/SS: 26 pins over; worst _43118_/C2 0.2472 ns (at most 0.14), _43122_/C2 0.2471 ns (at most 0.14)

Those loads hang on ``wire14844``, a BUFx12f that the ECO's own repair had added and the swaps had moved to SLVT, which drove ten OA222 inputs 19 to 37 um away.
The ECO's extraction before its reroute showed at most 147.9 ps on any pin, and after it 255.6 ps on this net, which its SLVT step could not mend.
A session after the ECO now gives each data net with a load still over 130 ps a BUFx4 halfway to those loads and routes only the nets at the new cells (``flow/scripts/eco_slew.tcl``, 9ceb301):

.. code-block:: text

   ECO slew: 7 data nets with loads over 130 ps
   ECO slew: net14829, 10 loads up to 247.8 ps, repeater at (67.5, 42.6)
   ECO slew: 7 repeaters routed, build/rseq_slice/eco.odb written

Its detailed route ended with no violation, and the final stage read the same +10.4 ps and +10.1 ps.

Sign-off
--------

The whole run on that database (``signoff run signoff/rseq_slice.toml -j 4``, ``build/signoff/slice``) passed 27 checks and failed one:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 2623 s
           fail registers: 989 of 4409 registers' next states differ from the RTL: advance_expected[0], ...
   SIGNOFF FAIL rseq_slice-a0 (not signed off): 27 passed; failed: rtl

The same item proves all 276 outputs equal to the RTL, and its notes name 804 registers of the RTL (``u_state.expected[47][10]`` among them) and 908 of the netlist (``u_state.cell_half[0][10]`` among them) that have no partner.
Synthesis made memories of the state array's arrays and named their flops by memory words: ``expected`` as 12 words of 48 bits, ``cell_half`` as 12 of 32 and ``cell_stale`` as 6 of 64, where the RTL has 48 sources of 12 and 8 bits.
The registers whose next states read such flops could not be paired, and fail.
The run of the fourth layout, before the flags, had passed this item with ``expected`` named as 3 words of 192 bits.
The mend (arrays that synthesis keeps as registers, or flop names that follow the RTL) changes the netlist, so it needs a new layout, and is open (``slice_signoff``).

=========================  =============================================
item                       figure
=========================  =============================================
setup, SS                  +10.4 ps, TNS 0
hold, SS / TT / FF         +25.1 / +18.5 / +10.1 ps, both modes
port skew, SS              26.6 ps (44.4 allowed), 577 port registers
register clock pins, TT    at most 32.3 ps
data pins, SS              at most 129.0 ps
IR drop                    0.37%
mutants                    26 of 30, 18 of 20 in control
coverage                   99.7% of lines, 99.5% of branches
=========================  =============================================

The six survivors are in ``signoff/pending`` (``slice_mutants``).
``make rseq_slice-scan-shift-final`` passes on the same database (8 chains of 655 to 660 flops, and its bad cases rejected).
The run was made with ``--record``; since it failed, its figures were not kept in ``runs/signoff.csv``.

The top on these views
----------------------

``make rseq_top-gds`` on the final views passed ``make rseq_top-check-floorplan`` on its placement, and its global route ended with no overflow, at -120.3 ps before repair and +2.0 ps after it (hold -49.6 ps, left to the ECO).
It was stopped in its detailed route, to give the whole run above and CI the cores.

Not run
-------

* ``make targets`` (SLVT share, hold buffers, clock transition) on this layout.
* The slice's B0 on this A0: its rounds were still running when this record was written.
* The top's detailed route, ECO rounds and sign-off.
