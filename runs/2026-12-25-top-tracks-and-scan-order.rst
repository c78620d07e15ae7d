Top: slices on the routing tracks, scan chains in upright strips, first detailed route
===================================================================================

Runs 3 to 7 of the previous record stopped in the detailed router's first pass on ``egress_cell`` pins of ``u_slice_2`` (DRT-0255).
This record covers the cause, two floorplan and scan fixes, and the first detailed route of the top that passed its first pass.
Runs 1 and 2 were built from the floorplan on the views of the slice's final database of 9162a56, run 3 on those of the slice signed off at 40af173.

Slice pins off the top's tracks
-------------------------------

The slices were placed on the site grid only (54 nm), while their pins lie on the slice's own M5 tracks (x = 12 nm + 48 nm steps) and their M4 pin pieces on its M4 tracks (y = 12 nm + 48 nm steps).
Placed at x = 10.53 um, mirrored or not, every M5 pin of the four slices sat 6 or 18 nm off the top's M5 tracks, and every M4 piece 6 nm off the top's M4 tracks.
For example, ``u_slice_2/egress_cell[62]`` has its M5 pin centred at x = 145.854 um, 18 nm past a top track.
The router's access points were on those off-track centres, and from a dense row of such pins it found no legal way out.
The earlier reading, that guide entries in the half-covered gcell row were the cause, was wrong: the entry points it printed were the pins' own access points.

``flow/scripts/floorplan.py`` now moves each slice, after it is placed, by less than one track pitch towards the die centre in each axis, until the centre of a minimum-width signal pin shape on M5 lies on a top M5 track and one on M4 lies on a top M4 track.
The moves were 30 and -6 nm in x and -43 and 42 nm in y.
The region adjustments and the gcell origin that were added for the same failure in the previous session are still in ``global_route.tcl``; no run was made without them.

Scan chains across the slices
-----------------------------

The stitcher walks the flops of each clock in 10 um strips, alternately one way and back, and cuts the walk into chains.
At the top the strips ran east and west, so every strip in the height of a slice row went from an edge column over a slice to the channel and on over the other slice.
On run 1's placement, 32 hops were over 100 um (25 over 150 um, the longest 427 um).
``repair_design`` could put repeaters only at either end of such a hop, and at global route 11 repeater inputs had 427 to 506 ps of slew against the 140 ps limit, each behind a 200 um wire along the die's north or south edge.
The worst setup path at global route was such a hop, from ``egress3_cell[198]`` to ``g_plane[0].u_ingress.input_cell[164]/SI``, at -249.9 ps with two 270 ps wires (probe of run 1's global route, scratch script).

The top's strips now run north and south (``flow/scripts/scan.py``); the slice keeps its strips.
In the slice rows a strip then holds only spine flops, and the edge columns and the channel are walked along their length.
Stitched on the same placement, 2 hops are over 100 um (114 and 218 um), both along an edge column, and the total length of the hops fell from 42,918 to 42,065 um.

The first run with the new order (run 2) stopped in detailed placement on one repair buffer that stood 52 um inside a slice, on the straight line between a spine register and a north output port::

    [INFO DPL-0035]  wire24225
    [ERROR DPL-0036] Detailed placement failed.

The top's legalization in the placement stage now reaches 120 um across and 60 um along the rows, as it already did at global route.

Timing and routing
------------------

Run 1 is ``make rseq_top-grt THREADS=8`` and ``make rseq_top-route THREADS=9`` at 9f4ff94.
Run 2 is ``make rseq_top-grt THREADS=6`` with the scan order and the legalization reach above (the commits after 9f4ff94 on the scan and placement scripts), in a build folder of its own beside run 1.

=============================  ===========================  ===========================
Stage (SS setup, FF hold)      Run 1, 9f4ff94               Run 2, scan in upright strips
=============================  ===========================  ===========================
placed                         -8.5 ps, hold -16.2 ps       +4.1 ps, hold -11.5 ps
after the tree and repair      +7.0 ps, TNS 0,              +3.7 ps, TNS 0,
                               hold +2.3 ps                 hold -2.1 ps
global route, before repair    -87.5 ps, TNS -26.94 ns,     -107.8 ps, TNS -4.92 ns,
                               hold -43.7 ps                hold -24.3 ps
after the second full route    -234.5 ps, TNS -20.46 ns,    -47.2 ps, TNS -4.72 ns,
                               hold -68.3 ps                hold -42.2 ps
=============================  ===========================  ===========================

Both runs routed globally without overflow.
The figures after the second full route again come with warnings that nets have no route to some pins (EST-0026).

Run 1's detailed route passed its first pass without DRT-0255 for the first time.
It started with many violations and fell in each pass:

=========  ===========  ==========================================================
Pass       Violations   Largest kinds
=========  ===========  ==========================================================
0          365,414      M5 end-of-line keep-out 93,226, M5 shorts 32,921
1          45,154       M6 shorts 6,885, M4 end-of-line keep-out 5,494
=========  ===========  ==========================================================

The first pass took 41 minutes at 9 threads and 22 GB, the second 36 minutes.

Run 2 was not routed, since run 1's router held 22 to 24 GB and a second router beside it would not have fitted in memory.
Run 2's placement was stitched in the new order, and ``make scan-shift SCAN_LEVEL=rseq_top`` on it shifted every chain (SCAN SHIFT PASS) and rejected its three bad cases.

Run 1's router did not finish.
After the seventh pass (3,538 violations, 3,198 at 90% of the eighth) it was killed by the kernel for lack of memory, while a run of the test command (which compiles the simulators) and run 3's placement ran beside it::

    Out of memory: Killed process 20685 (openroad.bin) total-vm:21518716kB, anon-rss:20863980kB

The router writes nothing until its last pass, so nothing of its 2 hours 33 minutes was kept.

=========  ===========
Pass       Violations
=========  ===========
2          17,726
3          6,560
4          5,528
5          5,189
6          4,347
7          3,538
=========  ===========

Run 3 is the top on the views of the slice signed off at 40af173, with the new chain order, built from the floorplan (``make rseq_top-grt THREADS=6`` at 0c5a733).
Placed: +4.3 ps, hold -15.2 ps; after the tree +0.7 ps, TNS 0, hold -12.3 ps; global route before repair -52.9 ps (TNS -2.73 ns), hold -24.1 ps; after the second full route -47.2 ps (TNS -1.30 ns), hold -20.2 ps; 89,117 um2 with the slices (74%), no overflow.
Its detailed route was started at 12 threads with nothing else running beside it, so that it does not meet the same end.
Its passes, at 05:07 on the day of this record (``build/logs/top3_route.log`` of that build): 357,004, 35,004, 16,435, 5,494 and 4,674 violations after passes 0 to 4, the first pass in 34 minutes and the second in 24.

Open
----

* No routed database of the top exists yet; run 3's router was in its sixth pass when this record was written, and a script was set to run the ECO, the GDS and a whole sign-off run (``build/signoff/top_full_3``) after it.
* Hold after global route reads -20 to -68 ps on parasitics with missing routes (EST-0026), and the top's ECO leaves out repairs beyond 30 ps, so hold at the top is unknown until a routed database is extracted.
* The router's first pass leaves hundreds of thousands of violations (M5 end-of-line keep-outs and shorts the most), and eight passes took over two and a half hours at 9 threads. Their places were not read, since the router writes its report only at the end.
