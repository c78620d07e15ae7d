Integration of the cell resequencer
===================================

``rseq_top`` is one hard block per chip, with the four fabric plane links on its west edge, the four egress ports on its east edge and the register port on its south edge.
It holds four placed copies of the hard partition ``rseq_slice``, which the chip does not see.
These notes list what the block needs from the chip around it.
The behaviour at the ports is specified in the interface note (Interface of the cell resequencer), and the floorplan and clock structure in the specification (Cell resequencer specification).

Clocks
------

============  ==========  =====================================================================================
Clock         Period      Relation and use
============  ==========  =====================================================================================
``clk``       0.888 ns    core clock of every plane link and egress port
``reg_clk``   10 ns       register port clock, asynchronous to ``clk``, no phase or frequency relation needed
============  ==========  =====================================================================================

In scan shift both clock pins carry the shift clock (see Modes and corners).
All crossings between ``clk`` and ``reg_clk`` are inside the block, behind its own synchronizers, so the chip needs no constraint between the two clocks beyond the block's SDC.

Resets
------

``rst_n`` resets the ``clk`` logic and ``reg_rst_n`` the register port's ``reg_clk`` logic.
Both are active low, can be asserted asynchronously and alone, and are released inside the block, so the chip can drive them straight from its reset controller.
The minimum length, the clocks that must run during it, and what each reset does alone are given in the interface note (Resets).
Note that an asserted ``rst_n`` takes a few cycles to reach the logic, so the chip should not rely on ``plane<p>_ready`` or ``egress<e>_valid`` falling in the cycle in which it asserts the reset.

Plane link senders
------------------

The ingress side of each plane must:

* keep a credit counter per VOQ and follow the credit and hold-off rules of the interface note (Plane links),
* spray new cells only onto planes whose bit of ``plane_spray_mask`` is high,
* number each source's cells as the interface note's cell format requires, within its span limit.

Cells lost on a failing link are skipped by the slices' timeout, so the senders need no replay.
``plane<p>_valid`` enables the input register's clock gate through one gate, so it must meet the same input budget as the cell.

Egress receivers
----------------

A receiver takes a cell in every cycle in which ``egress<e>_valid`` and ``egress<e>_ready`` are both high, and can hold ``egress<e>_ready`` low for as long as it needs.
A long pause fills the block and then holds the planes off through their credits, but it does not age the cells that wait, so it causes no skip.
``egress<e>_ready`` drives the egress FIFO's control and clock-gate enable without a register, so it must arrive within its input budget (table below), which leaves 533 ps inside the block.

Register host
-------------

The host follows the four-phase handshake of the interface note (Register port) in ``reg_clk``, including its rules for a transfer that meets a reset.

Port budgets
------------

===========================================  ========================================  ========================
Ports                                        Outside the block (input and output)      Drive and load
===========================================  ========================================  ========================
plane links                                  445 ps of ``clk``                         BUFx4, 4 fF
egress ports                                 355 ps of ``clk``                         BUFx4, 4 fF
register port                                45% of ``reg_clk``                        BUFx2, 4 fF
``scan_in``, ``scan_out`` 0 to 46, controls  444 ps of ``clk`` (40% in shift)          BUFx2, 4 fF
``scan_in``, ``scan_out`` 47                 40% of ``reg_clk``                        BUFx2, 4 fF
===========================================  ========================================  ========================

The plane link budget is large because the PCS sits across the die.
Clocks and resets are driven by BUFx4.

Scan and test
-------------

The block has full scan.
The chains and their port bits are listed with the ports in the interface note, and their number and length in the specification (Test).
Each scan flip-flop has only an inverted output, so the test program must account for the inversion along each chain.
``scan_en`` high shifts the chains and enables every clock gate.
``test_mode`` high hands ``rst_n`` and ``reg_rst_n`` straight to the logic, bypassing the synchronizers, so that the tester controls the resets.
The first stage of every synchronizer and both stages of each reset synchronizer are on no chain.
In functional use the chip ties ``scan_en`` and ``test_mode`` to 0.
The constraints cover shift only, and no at-speed capture mode is constrained.

Hand-off views
--------------

``make handoff`` builds both levels to GDS and collects their views under ``build/handoff/``, one folder a level, each file named by its level.
Nothing in it is committed.

=========  ==========================================================  ======================================
View       File in ``build/handoff/rseq_slice/``                       Written by
=========  ==========================================================  ======================================
GDS        ``rseq_slice.gds``                                          ``flow/scripts/gds.py``
LEF        ``rseq_slice.lef``                                          views stage, slow corner session
Liberty    ``rseq_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``    views stage, one session a corner
netlist    ``rseq_slice.v``, and ``rseq_slice_pg.v`` with supplies     finish stage
SPEF       ``rseq_slice.spef``                                         finish stage
SDC        ``rseq_slice_func.sdc``, ``rseq_slice_shift.sdc``           copied from ``flow/sdc/``
=========  ==========================================================  ======================================

The top's folder holds the same GDS, netlists, SPEF and SDC under its own name.
Its LEF and Liberty are not written yet.
The slice's views come from its final database and are timed on the extracted SPEF.
The SDC that they are timed with is the functional one without ``set_driving_cell``, because the timing model would otherwise count the driving cell into every arc.
The platform has one set of extraction rules, so one SPEF serves every corner.

Modes and corners
~~~~~~~~~~~~~~~~~

=========  ==============================================  =========================================
Mode       Clocks                                          Test controls
=========  ==============================================  =========================================
func       ``clk`` and ``reg_clk`` at their own periods     ``scan_en`` and ``test_mode`` held at 0
shift      both at the 10 ns shift period                  ``scan_en`` and ``test_mode`` held at 1
=========  ==============================================  =========================================

Each mode is timed at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for hold, with 5% on-chip variation.
The SRAM models have a typical view only, so the same view stands in both corners with 10% derating, and figures that rest on it are estimates.
The SDC carries the A0 figures (5 ps hold uncertainty and 140 ps maximum transition on data nets).
The B0 constraints, with the raised hold uncertainty and the tighter transition limit, are not written yet.
Paths between ``clk`` and ``reg_clk``, and from the reset pins, are bounded to one ``clk`` period with no hold check, because the synchronizers carry them.

Power
-----

No power figure has been measured yet.
The specification (Power) gives the SRAM figures that the drop analysis assumes and the share of the drop limit that the top and the slice each take.
The top's supply pins are its M9 straps, which the chip feeds from the bump array given there.
