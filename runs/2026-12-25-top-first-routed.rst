Top: first routed database, GDS and whole sign-off run
======================================================

Run 4 is the top of run 3 (the floorplan, placement, tree and global route of 0c5a733, on the views of the slice signed off at 40af173), taken on from its global-route database.
Run 3's router had been stopped by the end of a session after five passes, and nothing of it was kept.
Run 4 differs only in the route stage's report after each pass (``-drc_report_iter_step 1``, 140aaa4) and in its thread count (``make rseq_top-route THREADS=14``, alone on the machine).
The ECO stage then ran with ``ECO_REPAIR`` 0 at the top (140aaa4), which swaps cells to SLVT on setup paths and adds no cell, since a repair at the top is followed by a whole reroute.
The whole run is ``signoff run signoff/rseq_top.toml -j 8 --out build/signoff/top_full_4`` at 6d778b3, with the slice's run ``slice_full_7`` beside it.

Detailed route
--------------

The route took 2 hours 14 minutes at 14 threads and up to 27.9 GB, and stopped after 24 passes with 4 violations:

=========  ===========  =========  ===========
Pass       Violations   Pass       Violations
=========  ===========  =========  ===========
0          357,004      8          2,347
1          35,004       9          1,440
2          16,435       10         869
3          5,494        11         565
4          4,674        12         406
5          4,384        13         113
6          3,610        14 and 15  6
7          3,059        16 to 23   4
=========  ===========  =========  ===========

The first pass gave the same count as run 3's at 12 threads.
Wire length is 1,160,223 um with 896,446 vias, most of it on M3 (337,682 um) and M4 (284,190 um).

The reports of each pass (``route_drc.rpt-N.rpt``) show where the router worked longest.
After pass 1, 23,390 of 30,403 markers lay in the spine between the slice rows, 8,196 of them over the lower row of VOQ macros between y = 106 and 111 um (the macros start at 107.18 um) and 2,392 at the bottom of the upper row.
They were M6 shorts and end-of-line keep-outs between the macros' ``read_data`` nets.
Each ``fakeregfile_64x64`` has its 64 read-data pins at the bottom of its pin edge, so the eight macros of a row bring 512 read-data nets out within the same 6 um of height. As the markers show, those nets run over the neighbouring macros on M6, the only free horizontal layer over a macro, toward the crossbar.
After pass 5, 3,389 of the 4,384 markers were still there, and the router cleared them by pass 14.
A floorplan that staggers the macros or moves the read-data pins apart in height should shorten the route, but no run has tried one.

The last four markers are end-of-line keep-outs on M5 at the pin ``egress_cell[78]`` of ``u_slice_2`` and ``u_slice_3``, 1 um inside each slice's edge::

    violation type: Lef58EolKeepOut
        srcs: inst:u_slice_2 net:g_port\[2\].u_egress.slice_cell\[78\]
        bbox = (150.5040, 97.0400) - (150.5040, 97.0400) on Layer M5

The abstract cut that pin's own M5 wire at 1 um from the edge, pin below and obstruction above, so the top's wire along the pin ended against the obstruction of the same net.
Sign-off's ``routing`` check reports the same four.

Short circuits through the abstract
-----------------------------------

Sign-off's ``lvs`` finds 64 shorts between top nets of the slice ports, for example ``u_xbar.g_port[1].output_cell[176]`` to ``u_xbar.g_port[1].output_cell[236]``, while the router's checker and ``routing`` find no short.
A probe of the merged GDS (KLayout, top-cell metal against the slice's metal, scratch script not committed) found the top's own metal on slice metal away from any LEF pin in 96 places on M2, M3 and M6, all within 1 um of the slices' pin edges, and none of them under an obstruction of the abstract.
The abstract had dropped every piece of a pin net's wire on layers other than M4 and M5 that lay wholly inside the 1 um strip (vias and short M2, M3 and M6 jogs behind the pins), so the top routed over them.

``flow/scripts/views.tcl`` now takes each M4 and M5 piece that starts inside the strip whole into its pin, and every other piece whole into the obstructions (9c010e6).
Written from the same slice database, the new abstract covers all 96 places by an obstruction.
The pin ``egress_cell[78]`` now runs to y = 1.176 um, and the obstruction of its own via (1.141 to 1.187 um) overlaps its end rather than abutting it. Whether the top's router still marks that place is not known until a top is routed on the new abstract.
The probe also finds 13 places on M4 and one on M5 where the top's metal meets slice metal outside a pin in both abstracts. Those were not traced to nets.
No top has been built on the new abstract yet.

Timing
------

Flow figures are from the ECO stage's extraction (before the Vt swap) and the final stage (after it). Sign-off's are from ``top_full_4``.

==================================  ==================================  ======================================
Stage                               Setup at SS                         Hold
==================================  ==================================  ======================================
global route, after repair (run 3)  -47.2 ps, TNS -1.30 ns              -20.2 ps
routed, extracted                   -81.5 ps, TNS -5.96 ns              -64.0 ps
after 1,368 cells to SLVT           -53.3 ps, TNS -3.20 ns              -38.3 ps
sign-off, func                      -71.2 ps, TNS -6.33 ns (351 ends)   -38.3 / -31.9 / -33.7 ps at SS / TT / FF
==================================  ==================================  ======================================

The worst setup path runs from the input port ``egress1_ready`` to ``egress1_cell[39]`` under the specification's port budget.
The worst hold paths are scan hops from one crossbar port's output register to another's (``u_xbar.g_port[1].output_cell[28]/QN`` to ``u_xbar.g_port[0].output_cell[17]/SI``).
Sign-off finds 568 pins over the 140 ps slew limit at SS, 274 of them inputs of synthesized gates and 135 of placement repeaters, up to 266.9 ps.
It also finds the slice clock buffers' inputs at 240 to 251 ps (``clk_u_slice_0/A``, ``clk_u_slice_2/A``), since one net drives the four slice clock buffers across the die.
At global route no pin was over the limit, so the routed wires are longer than the estimates, and the ECO's ``repair_design`` was left out with the repair.
Port skew is 47.7 ps against 44.4 ps (45 of 2,169 port registers over), and 129 register clock pins are over 60 ps of transition at TT (93.9 ps the worst).

Flat timing (``make flat-sta`` with both levels' netlists and SPEF from their sign-off runs) reads setup +17.8 ps at SS, its worst paths inside ``u_slice_3``, and hold -81.7 ps at FF on the data pins of the VOQ macros (``g_plane[3].u_voq.g_part[3].u_ram.u_macro/wdata_in[53]``).
In shift mode it reads hold -50.0 ps.
Flat timing applies the SDC's port delays, not the specification's port budgets, so its setup leaves out the port paths above.
Its first run printed slacks scaled by 10^12, since the tool answers in ps here, and fb34de3 fixed the print.

The B0 count (``make b0-count B0_LEVEL=rseq_top``) is about 3,126 changes against 1,935 allowed (3% of 64,519 instances).

Power and drop
--------------

Sign-off's drop is 3.41% on VDD and 3.31% on VSS against 2.5%, worst at the VOQ macros (``g_plane[0].u_voq.g_part[1].u_ram.u_macro``, 23.9 mV).
Binned by 20 um, the drop outside the slices is over 2% only over the two macro rows in the west half of the spine, and at most 1.5% elsewhere. Inside the slices, which the top models by their supply pins and their own run's power, single points read up to 2.9% (``u_slice_0`` at 107.4, 232.1 um).
Each macro counts with 2.0 mW, fed from the M5 straps by the macro grid's M4 to M5 connection.

Sign-off
--------

The whole run ``top_full_4`` ends in SIGNOFF FAIL::

    SIGNOFF FAIL rseq_top-a0 (not signed off): 9 passed; failed: gatesim, size, equiv, rtl, structure,
    placement, macros, grid, antenna, power, corners, parasitics, levels; open: crossings, routing, ir,
    drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults

The thirteen failed checks failed only on their pending rows, each of which said that no final netlist or GDS existed: their checks found nothing else (for example ``fail pending/*: nothing fails under the pending row rseq_top:gatesim: remove the row``).
Those rows are removed, among them ``levels``, which now finds the slice's run ``slice_full_7`` passed on the same GDS and RTL.
The power estimate is 459.4 mW, each slice counting with the 69.42 mW of its own run.

=============  ======================================================================================
Check          Open items
=============  ======================================================================================
crossings      82 crossings between ``clk`` and ``reg_clk`` with no ``[[crossing]]`` entry
routing        the four end-of-line markers above
drc            91 markers on six rules (M3.S.6, M4.S.2, M6.AUX.3, M6.S.1, V2.S.2, V4.S.1-2-3), all
               within 1 um of the slices' pin edges, in the windows that the command samples
lvs            64 shorts at the slice ports
slack          setup and hold, above
clocks         port skew and clock transition at TT, above
electrical     slew, above
ir             3.41% and 3.31%, above
record         no row in ``runs/signoff.csv`` (written by the second run below)
=============  ======================================================================================

The top's configuration had no ``[[crossing]]`` entry, since no earlier run had reached the final netlist.
5d9d1ac lists the register port's handshake levels (``register_request``, ``core_ack``, ``core_ready``) as synchronisers, its held fields and read data as qualified by them, and the two reset synchronizers.
``signoff run signoff/rseq_top.toml --only crossings --out build/signoff/crossings4`` then passed 7 of 7 items on run 4's netlist.
The drc and lvs markers lie where the probe above found the abstract's holes.

A second whole run on the same database, with the crossing entries and the pending rows above and ``--record`` (``build/signoff/top_full_5``, e59df00), gave::

    SIGNOFF FAIL rseq_top-a0 (not signed off): 22 passed; failed: record; open: routing, ir, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

It wrote the top's figures to ``runs/signoff.csv``, and ``record`` failed only on its pending row, which is now removed.
Crossings, levels, gatesim, equivalence, mutants (29 of 30 and 19 of 20) and coverage passed, and the open items and figures were those of ``top_full_4``.

The project's targets on run 4 (``make targets LEVEL_CHECK=rseq_top``): SLVT 3.0% of cells (1,914 of 64,499), hold buffers 7.5% of cell area (9,811), both passing; 285 of 14,015 clock pins over 100 ps at SS (258.1 ps the worst, at a tree buffer), and the drop summed over both levels 3.78% on VDD and 3.70% on VSS against 3%, both failing.

Run 5: the top on the fixed abstract, to global route
-----------------------------------------------------

Run 5 is ``make rseq_top-grt THREADS=12`` at 1ad7a21 in a build folder of its own.
It wrote the slice's three views again from the signed-off slice database with the fixed ``views.tcl`` (the slice's layout is unchanged) and built the top from the floorplan on, from run 3's synthesized netlist.
It took 24 minutes and routed globally without overflow:

==================================  ==========================  ==========================
Stage                               Run 3 (old abstract)        Run 5 (fixed abstract)
==================================  ==========================  ==========================
placed                              +4.3 ps, hold -15.2 ps      +6.7 ps, hold -11.6 ps
after the tree                      +0.7 ps, hold -12.3 ps      +5.3 ps, hold -3.4 ps
global route, before repair         -52.9 ps, TNS -2.73 ns      -27.3 ps, TNS -0.45 ns
after the second full route         -47.2 ps, TNS -1.30 ns,     -8.1 ps, TNS -0.07 ns,
                                    hold -20.2 ps               hold -26.8 ps
area with the slices                89,117 um2 (74%)            89,026 um2 (74%)
==================================  ==========================  ==========================

The figures after global route again come with missing routes (EST-0026), so they are the flow's estimates only.
Run 5 has not been routed in detail. Its global-route database is the starting point for the next detailed route.

Open
----

* The top misses setup, hold, slew, port skew, clock transition and drop, all listed above.
* Its ECO has not run with the repair, which at the top reroutes the whole level (2 hours 14 minutes for this route at 14 threads).
* The abstract's fix (9c010e6) is in run 5, which reached global route; whether it clears the shorts, the drc markers and the router's four markers is known only after its detailed route and sign-off.
