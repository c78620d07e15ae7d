Integration of the cell resequencer
===================================

``rseq_top`` is one hard block per chip, with the four fabric plane links on its west edge, the four egress ports on its east edge and the register port on its south edge.
It holds four placed copies of the hard partition ``rseq_slice``, which the chip does not see.
These notes list what the block needs from the chip around it and what we hand over.
The behaviour at the ports is specified in the interface note (Interface of the cell resequencer), and the floorplan and clock structure in the specification (Cell resequencer specification).

The top's A0 is signed off at run 17 (run record "Top: third and fourth ECO rounds, the slice abstract's pins, and sign-off"): its whole sign-off run (``build/signoff/top_run17``) ends in SIGNOFF PASS in both modes, with setup +0.7 ps and hold +7.9 ps.
The top's B0 is built by its scripts on run 17 and is not signed off (``b0_top`` in ``signoff/pending``).
Every open item stands in ``signoff/pending`` with its figure.
The slice is signed off in both revisions.

Outline and pins
----------------

The block is a rectangle of 430.38 x 280.26 um (run 13's abstract; run 17's has the same outline and pins) with its origin at the south-west corner.
It routes signals on M1 to M7 and its supply grid on M1 to M9, and its abstract obstructs every layer over the whole outline, so the chip routes around it and never over it.
Pins are rectangles 0.3 um deep at the edge, 24 nm wide on M4 and M5 and 32 nm on M6 and M7.
The floorplan script places them by query, so every run gives the same map, and the figures below are read from run 13's abstract.

=======  =========  ======  ===============================================================================
Edge     Layers     Pins    Order along the edge (positions in um)
=======  =========  ======  ===============================================================================
west     M4, M6     1,052   south to north: plane 3 (4.0 to 71.3), plane 2 (71.6 to 139.0), ``plane_spray_mask``
                            (139.2 to 140.0), plane 1 (140.2 to 207.6), plane 0 (207.8 to 275.2)
east     M4, M6     1,032   south to north: egress 0 (4.0 to 71.6), egress 1 (71.9 to 139.5), egress 2 (139.7
                            to 207.3), egress 3 (207.6 to 275.2)
south    M5, M7     115     x 204.6 to 215.5: ``clk``, the register port, ``reg_clk``, ``reg_rst_n``, ``rst_n``,
                            ``scan_en``, ``scan_in`` and ``scan_out`` 16 to 31, ``test_mode``
north    M5, M7     64      x 207.1 to 213.1: ``scan_in`` and ``scan_out`` 0 to 15 and 32 to 47
=======  =========  ======  ===============================================================================

Each plane group holds its 256 cell bits first and then ``credit_valid``, ``credit_voq``, ``link_up``, ``ready`` and ``valid``, and each egress group its 256 cell bits, ``ready`` and ``valid``.
The pins alternate between the two layers of their edge, about 0.26 um apart on the west and east edges and about 0.1 um apart on the south and north edges.
The scan ports of the two southern slices leave by the south edge, because that keeps their wires short.

Clocks
------

============  ==========  =====================================================================================
Clock         Period      Relation and use
============  ==========  =====================================================================================
``clk``       0.888 ns    core clock of every plane link and egress port
``reg_clk``   10 ns       register port clock, asynchronous to ``clk``, no phase or frequency relation needed,
                          may stop while ``reg_req`` and ``reg_ack`` are both low
============  ==========  =====================================================================================

In scan shift both clock pins carry the shift clock (see Modes and corners).
All crossings between ``clk`` and ``reg_clk`` are inside the block, behind its own synchronizers, so the chip needs no constraint between the two clocks beyond the block's SDC.
Both clocks enter at the south edge and are propagated inside the block, and the Liberty views give their insertion to the registers as clock tree paths.
On run 13 with the A0 views these are:

=========  ==================  ==================
Corner     ``clk`` (ps)        ``reg_clk`` (ps)
=========  ==================  ==================
SS         243 to 617          70 to 93
TT         184 to 472          54 to 75
FF         150 to 388          46 to 65
=========  ==================  ==================

They are the model's minimum and maximum clock tree paths for a rising edge, timed with the SDC's derates in place.
Sign-off put the mean ``clk`` arrival at the top's port registers at 554.7 ps at SS on run 13 and 554.3 ps on run 17, where every port register lies within 34.4 ps of it at SS, 37.3 ps at TT and 38.9 ps at FF.

Resets
------

``rst_n`` resets the ``clk`` logic and ``reg_rst_n`` the register port's ``reg_clk`` logic.
Both are active low, can be asserted asynchronously and alone, and are released inside the block, so the chip can drive them straight from its reset controller.
Each reset must be held for at least 40 ns, four ``reg_clk`` periods, with both clocks running.
The interface note (Resets) derives that figure and gives what each reset does alone.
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
Each budget counts from the mean arrival of its clock at the block's registers, not from the clock pin.
For the budgets to add up, the chip's registers at these ports must be clocked at that arrival, which is the pin's plus the block's mean insertion.
The Liberty arcs count from the pin and hold the insertion, so a chip timed on them needs no such adjustment.
The SDC finds the reference register with ``at_mean_arrival`` from the sign-off tool's ``sdc.tcl``, so a timing run on the SDC must either source that file or replace each ``{*}$outside`` by the clock and reference pin that it returns.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``.
Its supply pins are its M9 straps, 1.6 um wide and running the whole height of the block, one of each rail every 12.5 um (35 ``VDD`` and 36 ``VSS`` straps in run 13's abstract).
The chip feeds them from a bump array in a checkerboard of 25 um, so that each rail has a bump every 50 um in both directions, with pads of 16 um over the straps.
Sign-off models each bump as three source points on each of the two straps under its pad, and the drops below rest on that model.
A coarser bump pitch, or a feed at fewer points, raises the top's drop and must be analysed again.

The drop limit of 3% per rail is shared out as 0.5% inside the slice and 2.5% at the top, because the two drops add.
The chip's own grid and package come on top of the 3%, which assumes ideal bumps.

===========  ===========  =======================  ==================================================
Rail         Slice        Top (slices as blocks)   Run
===========  ===========  =======================  ==================================================
``VDD``      0.37%        2.22%                    slice ``slice_full_7``, top ``top_run13``
``VSS``      0.40%        1.89%                    same runs
===========  ===========  =======================  ==================================================

Together the two levels drop 2.59% on ``VDD`` and 2.29% on ``VSS`` on these runs.
The SRAM power is the specification's figure per macro (Power), and the slices' and the VOQ macros' Liberty views carry no power of their own, so both drops are estimates.
Sign-off's power report of the top reads 459.3 mW on run 17, 459.1 mW on run 13 and 181.2 mW on run 12; the difference to run 12 has not been traced, so no power figure of the whole block is given here.

Routing over the slices
-----------------------

The top keeps one third of the M6 tracks over each slice for its own crossing routes.
In the slice's own coordinates (R0) these are nine horizontal bands of 3.6 um, from y = 0.54 + 10.8k um to 4.14 + 10.8k um for k from 0 to 8, in which the slice has no wire and no strap.
The copies are placed R0 (north-west), MY (north-east), MX (south-west) and R180 (south-east), so the bands of the two southern copies are mirrored about their own centre line.
On the final databases of both revisions (``slice_full_7`` and the B0 slice of ``slice_b0_record``) the floorplan check reads 33.2% of the height in 9 bands with no strap in a band, and neither abstract has an M6 obstruction inside a band.
Inside the block these bands carry only short crossings, because an unbuffered M6 wire across a whole slice would break the B0 transition limit.
The chip sees none of this, since the top's abstract obstructs every layer.

Scan and test
-------------

The block has full scan.
The chains and their port bits are listed with the ports in the interface note, and their number and length in the specification (Test).
Each scan flip-flop has only an inverted output, so the test program must account for the inversion along each chain.
``scan_en`` high shifts the chains and enables every clock gate.
``test_mode`` high bypasses the synchronizers of ``rst_n`` and ``reg_rst_n``, so that the tester controls the resets.
Each reset still passes the one register of its clock that follows its synchronizer (the spine register in ``clk``, the register port's reset register in ``reg_clk``).
The first stage of every synchronizer and both stages of each reset synchronizer are on no chain.
In functional use the chip ties ``scan_en`` and ``test_mode`` to 0.
The constraints cover shift only, and no at-speed capture mode is constrained.

Revisions A0 and B0
-------------------

A0 tapes out on the base figures and B0 adopts the raised hold uncertainty and the tighter data transition limit.
B0 is an ECO on each level's routed A0 database, with no change of RTL, and is proved equivalent to the unchanged RTL.
The clock tree, the macros, the pins and every untouched cell stay as they are, so the outline, the pin map, the supply pins and the clock insertion above hold for both revisions.

===============================  =================================  ==========================================
                                 A0                                 B0
===============================  =================================  ==========================================
Hold uncertainty                 5 ps                               10 ps
Maximum transition, data nets    140 ps                             100 ps
Maximum transition, clock nets   100 ps                             100 ps
Constraints                      ``flow/sdc/<level>_<mode>.sdc``    ``flow/sdc/<level>_b0_<mode>.sdc``,
                                                                    generated from A0's by ``b0_sdc.py``
How it is built                  the A0 flow                        ``flow/b0.mk``: rounds of repair (two at
                                                                    the slice, one at the top) and routing of
                                                                    the changed nets (at the top with the data
                                                                    nets beside them), then flavour swaps
Change allowed                   the whole flow                     at most 3% of a level's instances added,
                                                                    resized or moved
Slice                            signed off (``slice_full_7``):     signed off (``slice_b0_record``): setup
                                 setup +17.8 ps, hold +3.7 ps       +18.1 ps, hold +3.8 ps against 10 ps,
                                                                    no pin over 100 ps, 670 instances
                                                                    disturbed against 944
Top                              signed off (``top_run17``):        not signed off (``top_b0_v2``): setup
                                 setup +0.7 ps, hold +7.9 ps;       +2.0 ps, hold +2.4 ps against 10 ps in
                                 ``--release`` passes               the flow's final stage, 115 data pins
                                                                    over 100 ps, 1,274 instances disturbed
                                                                    against 2,145
===============================  =================================  ==========================================

The B0 slice's abstract differs from A0's near the pin edge, where wires that the ECO routed again are taken into the pins, so the B0 top must be built on the B0 slice's views and never on A0's.
The slice's B0 ECO is described in its run record (Slice B0: hold and transition ECO on the signed-off A0 slice).

Hand-off views
--------------

``make handoff-collect`` gathers both revisions of both levels under ``build/handoff/<rev>/<level>/``, with ``<rev>`` a0 or b0, each file named by its level.
Nothing in it is committed.

==========  ================================================  ===============================================
View        File                                              Written by
==========  ================================================  ===============================================
GDS         ``<level>.gds``                                   ``flow/scripts/gds.py``, with the slices' GDS
                                                              in the top's
LEF         ``<level>.lef``                                   ``views.tcl`` (slice), ``views_top.tcl`` (top),
                                                              slow corner session
Liberty     ``<level>_slow.lib``, ``_typical.lib``,           the same scripts, one OpenROAD session a corner
            ``_fast.lib``
netlist     ``<level>.v``, and ``<level>_pg.v`` with          finish stage
            supplies
SPEF        ``<level>_slow.spef``, ``_typical.spef``,         finish stage
            ``_fast.spef``
SDC         ``<level>_func.sdc``, ``<level>_shift.sdc``       copied from ``flow/sdc/``, the revision's own
==========  ================================================  ===============================================

The kit has one set of extraction rules, so the three SPEF files are the same extraction.
The slow file is a copy of the level's ``final.spef``, and the typical and fast files are symbolic links to it.
The top's SPEF holds the top's own nets, and the slices are read as blocks with their own SPEF.

Each Liberty view is written in an OpenROAD session that holds only its own corner's libraries, because with several corners loaded every view gets the slow clock-to-output.
The top's views read the slices' Liberty of the same revision and corner as their hard blocks, so the slices' internal clock insertion is counted in the top's arcs.
The views are timed from a copy of the functional SDC without ``set_driving_cell``, because the model would otherwise count each port's driving cell into every arc.
The ports are therefore characterised at zero input transition, and the chip's own driver and its slew are outside the model.
The clocks are propagated, and the SDC's derates and the parasitics of the final database are in place.
The top's views are timed in sign-off's functional mode, with ``scan_en`` and ``test_mode`` held at 0, so those two pins carry no arcs.
A Liberty view holds the port arcs only, so the paths between registers inside the block, and the top's open misses among them, are not in it.

The abstracts differ by level.
The slice's shows its own wires near the pin edge and leaves the M6 bands open, because the top routes to its pins and over its bands.
Two kinds of the slice's metal that ``write_abstract_lef`` leaves out of a pin are put into it by ``flow/scripts/abstract_pins.py``: the via pad at the end of a pin's wire, which it writes as an obstruction (one pad, at ``xbar_cell[245]``), and the router's patches on the pin nets within 2 um of the edge, which are no path of the wire and are read from the slice's DEF (137 in A0, 134 in B0).
Without them the top's routing check found end-of-line markers at that pin and the GDS a spacing marker beside a patch (top runs 13 and 16; run record "Top: third and fourth ECO rounds, the slice abstract's pins, and sign-off").
The top's obstructs each layer over the whole outline (``write_abstract_lef -bloat_occupied_layers``), because the chip routes neither into nor over it.

The SDC sources the sign-off tool's ``sdc.tcl`` (see Port budgets).
Its functional constraints hold the scan controls by case analysis only when ``SIGNOFF_MODE`` is ``func`` in the environment, as in sign-off, and otherwise keep the flow's own exceptions on ``scan_en`` and ``test_mode``.
The chip's timing run must set ``SIGNOFF_MODE=func``.

``make handoff-check`` finds every file of each folder present and not empty, each LEF, Liberty, netlist, SPEF and GDS naming its level, the netlist without supplies and the other with them, and each SDC carrying its revision's hold uncertainty and data transition limit.
It reads each Liberty's corner from its nominal voltage and temperature, and checks that the mean clock-to-output falls from slow to typical to fast.
On run 13 with the A0 slice views that mean was 666.9, 500.1 and 403.7 ps, and on run 17 665.8, 498.1 and 401.1 ps.
``make handoff-check-bad`` builds four broken copies of the A0 slice's folder (a missing SPEF link, an empty netlist, a LEF naming ``rseq_top``, and the slow Liberty relabelled as the fast one), and the check must fail each on its own item.

Rebuilding the views
~~~~~~~~~~~~~~~~~~~~

``make handoff`` builds both revisions of both levels from this checkout and then runs ``make handoff-collect``.
Each view can also be built alone:

=====================================================  ==============================================================
Command                                                Builds
=====================================================  ==============================================================
``make rseq_slice-gds``                                A0 slice database, netlists, SPEF and GDS in
                                                       ``build/rseq_slice/``
``make rseq_slice-views``                              A0 slice abstract and Liberty, from its final database
``make rseq_top-gds``                                  A0 top database, netlists, SPEF and GDS in
                                                       ``build/rseq_top/``
``make rseq_top-views-a0``                             A0 top abstract and Liberty in ``build/top_views/a0/``
``make rseq_slice-b0 rseq_slice-b0-views``             B0 slice and its views in ``build/rseq_slice/b0/``
``make rseq_top-b0``                                   B0 top in ``build/rseq_top/b0/``
``make rseq_top-views-b0``                             B0 top abstract and Liberty in ``build/top_views/b0/``
``make handoff-collect``                               the hand-off folder from the databases above, then the check
=====================================================  ==============================================================

``make handoff-collect`` reads its databases from ``HANDOFF_SLICE_A0``, ``HANDOFF_SLICE_B0``, ``HANDOFF_TOP_A0`` and ``HANDOFF_TOP_B0``, which default to the four build folders above and can name the folders of another build.
It writes only into this build's ``build/handoff/`` and ``build/top_views/``.
``HANDOFF_PARTS`` limits it to some of ``a0/rseq_slice``, ``a0/rseq_top``, ``b0/rseq_slice`` and ``b0/rseq_top``.
The top's views are written again when its database, its SPEF, the slices' Liberty, the SDC or the script changes.

The collection ran with the A0 slice of ``slice_full_7``, the B0 slice of ``slice_b0_record`` and the A0 top of run 13, and again with the A0 top of run 17 and both slices' abstracts corrected by ``abstract_pins.py``.
Each time it wrote three of the four folders, and the check passed on them (36 files).
With the top's second B0 on run 17 (32ba81a) it wrote all four, and the check passed on 48 files.
The B0 top's views come from a database that is not signed off: it leaves 115 data pins over B0's 100 ps, and its figures may still change.

Modes and corners
~~~~~~~~~~~~~~~~~

=========  ==============================================  =========================================
Mode       Clocks                                          Test controls
=========  ==============================================  =========================================
func       ``clk`` and ``reg_clk`` at their own periods     ``scan_en`` and ``test_mode`` held at 0
shift      both at the 10 ns shift period                  ``scan_en`` and ``test_mode`` held at 1
=========  ==============================================  =========================================

Each mode is timed at the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner (FF) for hold, with 5% on-chip variation.
The Liberty views exist for the functional mode only, and the shift mode is timed from its SDC.
The SRAM models have a typical view only, so the same view stands in both corners with 10% derating, and figures that rest on it are estimates.
Paths between ``clk`` and ``reg_clk``, and from the reset pins, are bounded to one ``clk`` period with no hold check, because the synchronizers carry them.
