Runs
====

One row for each run that reached a stage worth recording.
Timing is at SS with the flow's estimates (placement parasitics before routing, global-route parasitics after it), unless the row says sign-off.
Hold is the worst hold slack at FF.
A record of each run that decided something is in this folder, named by its date and subject.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - slice first placement, run 4
     - ``rseq_slice``
     - RTL 9cb3235, flow 8d5bbbe
     - detailed placement
     - -326.4
     - -398.9
     - -6.8
     - not routed
     - not routed
     - 10,599 (56%)
   * - slice placement, run 5 (port buffers)
     - ``rseq_slice``
     - RTL 9cb3235, flow working copy after 47b0d88
     - detailed placement
     - -326.4
     - -398.9
     - -6.6
     - not routed
     - not routed
     - 10,658 (57%)
   * - top placement, run 2 (fanout trees; slice views without a clock tree)
     - ``rseq_top``
     - RTL 1ce4bd9, flow working copy after 1ce4bd9
     - detailed placement
     - -2047.8 (false, slice views)
     - -1734.0
     - -2185.8 (ideal clocks)
     - not routed
     - not routed
     - 88,389 with slices (81%)
   * - top placement, run 5 (views with the slice's tree, port registers in the edge columns)
     - ``rseq_top``
     - RTL d9f261f, flow of the commit that adds this row
     - detailed placement
     - +2.2
     - 0.0
     - -41.2 (ideal clocks)
     - not routed
     - not routed
     - 88,434 with slices (81%); own cells 8,028 (34% of the free area)
   * - slice restructured RTL, v4
     - ``rseq_slice``
     - 037287b
     - detailed placement
     - -88.7
     - -2.5
     - 3.3
     - not routed
     - not routed
     - 10,908 (56%)
   * - slice restructured RTL, v6
     - ``rseq_slice``
     - a4b21a1
     - detailed placement
     - -2.5
     - -0.006
     - 3.6
     - not routed
     - not routed
     - 10,896 (56%)
   * - slice clock tree, run 6 (own macro clock buffers, hold repair, no setup repair)
     - ``rseq_slice``
     - RTL 9cb3235, flow a39bdc0
     - clock tree
     - -358.2
     - -442.6
     - 9.5
     - not routed
     - not routed
     - 10,889 (58%)
   * - slice global route, run 7 (congestion allowed, 10 iterations)
     - ``rseq_slice``
     - RTL 9cb3235, flow a39bdc0
     - global route; detailed route stops (DRT-0255)
     - -752.8
     - -1,120.0
     - -97.1
     - 1,355
     - not detail-routed
     - 10,889 (58%)
   * - top placement, run 6 (chains stitched with the port registers in place)
     - ``rseq_top``
     - RTL d9f261f, flow of the commit that adds this row
     - detailed placement
     - +3.4
     - 0.0
     - -41.8 (ideal clocks)
     - not routed
     - not routed
     - 88,350 with slices (80%); own cells 7,943 (33% of the free area)
   * - top clock tree, run 4 (own trunk, balanced to the slices' view)
     - ``rseq_top``
     - RTL d9f261f, flow of the commit that adds this row
     - clock tree and repair
     - -314.0 (sign-off's functional mode)
     - -11.4
     - -107.6
     - not routed
     - not routed
     - 89,892 with slices (82%)
   * - slice, 48 sources, west banks
     - ``rseq_slice``
     - 8cbfc68
     - global route (no overflow); repair crashed
     - -72.3
     - -0.63
     - -70.0
     - 0
     - not routed
     - 10,242 (55%)
   * - slice, 48 sources, east banks, first run
     - ``rseq_slice``
     - 8cbfc68 with the floorplan of 483dd83
     - global route; detailed route stopped (DRT-0305)
     - -91.0
     - -1.69
     - -90.3
     - 0
     - not routed
     - 10,198 (55%)
   * - slice, 48 sources, east banks, second run
     - ``rseq_slice``
     - 483dd83
     - global route; detailed route stopped (DRT-0255)
     - +5.3
     - 0
     - +1.8
     - 0
     - not routed
     - 10,206 (55%) placed
   * - slice, 48 sources, east banks, third run (index pin strip)
     - ``rseq_slice``
     - 4b53a22
     - global route (no overflow); stopped in setup repair
     - -121.2 (before repair)
     - -2.03
     - -140.7
     - 0
     - not routed
     - placed at 55%
   * - slice, gate copies and header register
     - ``rseq_slice``
     - 31f65af
     - global route stopped on congestion (GRT-0116)
     - +14.5 (after the tree)
     - 0
     - +3.6 (after the tree)
     - 79 gcells
     - not routed
     - placed at 55%
   * - slice, half columns and paired pins
     - ``rseq_slice``
     - 3ece768
     - global route and repair
     - +5.2
     - 0
     - +8.0
     - 0
     - not routed
     - 10,547 (57%)
   * - slice, repeaters on macro clock wires
     - ``rseq_slice``
     - c4504a0
     - global route and repair
     - +5.2
     - 0
     - +8.0
     - 0
     - not routed yet
     - 10,530 (57%)
   * - slice, routed with ECO, whole sign-off run
     - ``rseq_slice``
     - 333518a
     - GDS; sign-off (build/signoff/slice_full_2)
     - -11.8 (sign-off, SS)
     - -0.061 (sign-off)
     - -8.4 (sign-off, SS)
     - 0
     - 0 (router); deck passes
     - 4,276 um2 of cells, 56.7%
   * - slice, clock-gate copies, data-half columns and ECO stage, whole sign-off run
     - ``rseq_slice``
     - c79315a
     - GDS; sign-off (build/signoff/slice_full_4)
     - -13.6 (sign-off, SS)
     - -0.106 (sign-off)
     - +2.4 (sign-off, FF)
     - 0
     - 0 (router); deck passes
     - 4,317 um2 of cells, 57.0%
   * - top clock tree on the 48-source slice (own gated branches, balanced leaves, 84 um spine)
     - ``rseq_top``
     - 173bbc2
     - clock tree and repair; global route without overflow twice, repair stopped (GRT-0229, then DPL-0036 after hold repair at 26e42ea)
     - -157.4 (sign-off's functional mode, after the tree)
     - -3.87
     - -6.6 (11,005 hold buffers)
     - 0
     - not routed
     - 88,824 with slices (76%)
   * - top on the routed slice's views, congestion allowed
     - ``rseq_top``
     - e830e89
     - global route with overflow; detailed route stopped
     - -67.5
     - -8.53
     - -41.3
     - 148 gcells (271)
     - 17,393 after the first pass
     - 89,068 with the slices (76%)
   * - top with a 20 um east column, repair on the first route and a second full route
     - ``rseq_top``
     - 4352908 and the global-route change after it
     - global route without overflow, repair; detailed route stopped in pin access (DRT-0073)
     - -46.5 after repair (-84.8 on placement parasitics after the second route)
     - -1.69 (placement parasitics)
     - -6.6 (placement parasitics; 12,183 hold buffers)
     - 0
     - not routed
     - 89,139 with the slices (74%)
   * - slice, grid at 2.7 um with four M6 straps a period, SLVT after the ECO's reroute, whole sign-off run
     - ``rseq_slice``
     - 9162a56
     - GDS; sign-off (build/signoff/slice_full_5)
     - +11.7 (sign-off, SS)
     - 0 (sign-off)
     - -16.4 (sign-off, SS), -11.4 (sign-off, FF)
     - 0
     - 0 (router); deck passes
     - 4,325 um2 of cells, 57.0%
   * - slice, ECO that keeps the routing, first round (chain stages trimmed, only touched nets rerouted)
     - ``rseq_slice``
     - 747f23f and its working copy
     - ECO's first round; detailed route left 109 violations and the stage stopped
     - +4.2 (own timing, SS)
     - 0 (own timing)
     - +7.2 (own timing, FF), +15.9 at SS
     - 0
     - 109 (router)
     - not measured
   * - slice, ECO with unchanged cells locked, far-load repeaters and a whole reroute, whole sign-off run
     - ``rseq_slice``
     - 40af173
     - GDS; SIGNOFF PASS (build/signoff/slice_full_7; figures of slice_full_6, the same database)
     - +17.8 (sign-off, SS)
     - 0 (sign-off)
     - +3.7 (sign-off, FF), +6.9 at SS
     - 0
     - 0 (router); deck passes
     - 4,324 um2 of cells, 57.0%
   * - top, southern scan ports south, tree and global route on the 9162a56 slice views (run 4)
     - ``rseq_top``
     - cfd6514
     - global route after repair, hold repair left out; detailed route stopped on DRT-0255
     - +2.7 after the tree; -75.7 after the second full route
     - 0 after the tree; -0.16
     - +0.4 after the tree (7,704 hold buffers); -49.0
     - 0
     - not routed
     - 88,816 with the slices (74%)
   * - top, no horizontal global-route capacity along the slices' pin edges (run 5)
     - ``rseq_top``
     - 0aa00e1
     - global route after repair; detailed route stopped on DRT-0255
     - -68.0 (after the second full route)
     - -0.11
     - -46.1
     - 0
     - not routed
     - 88,813 with the slices (74%)
   * - top, slices moved onto the top's M4 and M5 tracks (run 1 of 2026-12-25)
     - ``rseq_top``
     - 9f4ff94
     - detailed route passed its first pass (365,414 violations, 3,538 after the seventh); killed for lack of memory in the eighth
     - +7.0 after the tree; -234.5 after the second full route
     - 0 after the tree; -20.46
     - +2.3 after the tree; -68.3
     - 0
     - router still running
     - 89,030 with the slices (74%)
   * - top, scan chains in upright strips (run 2 of 2026-12-25)
     - ``rseq_top``
     - c7f3372
     - global route after repair
     - +3.7 after the tree; -47.2 after the second full route
     - 0 after the tree; -4.72
     - -2.1 after the tree; -42.2
     - 0
     - not routed
     - 88,722 with the slices (74%)
   * - top on the views of the slice signed off at 40af173, scan chains in upright strips (run 3 of 2026-12-25)
     - ``rseq_top``
     - 0c5a733
     - detailed route stopped by the session's end after five passes (4,674 violations); nothing kept
     - +0.7 after the tree; -47.2 after the second full route
     - 0 after the tree; -1.30
     - -12.3 after the tree; -20.2
     - 0
     - not routed
     - 89,117 with the slices (74%)
   * - top, run 3's global route taken to GDS and a whole sign-off run (run 4 of 2026-12-25)
     - ``rseq_top``
     - 0c5a733, route and ECO stages of 140aaa4
     - detailed route (24 passes), ECO with SLVT swaps only, GDS; sign-off ``top_full_4``
     - sign-off -71.2
     - sign-off -6.33
     - sign-off -38.3 at SS, -33.7 at FF
     - 0
     - 4 router markers; sign-off 91 drc markers in the sampled windows, 64 lvs shorts
     - 89,117 with the slices (74%)
   * - top on the fixed slice abstract (run 5 of 2026-12-25)
     - ``rseq_top``
     - 1ad7a21
     - detailed route (25 passes, 10 threads), ECO with SLVT swaps only, GDS; sign-off ``top_run5``
     - -8.1 after the second full route; sign-off -48.1
     - -0.07; sign-off -1.71
     - -26.8; sign-off -61.8 at SS, -39.3 at FF
     - 0
     - 17 router markers; sign-off 67 drc markers in the sampled windows, no lvs short
     - 89,026 with the slices (74%)
   * - top with a new grid, slice trunk, gated branches of two levels, clock-wire repair and a wider global-route repair (run 6 of 2026-12-25, not kept)
     - ``rseq_top``
     - 1d0144e with changes recorded in 2026-12-25-top-grid-and-tree-trials.rst
     - global route after repair
     - +1.9 after the tree; -37.6 after the second full route
     - 0 after the tree; -0.75
     - +1.3 after the tree; -30.9
     - 0
     - not routed
     - 89,325 with the slices (75%)
   * - run 6 without the second global-route repair (run 6b of 2026-12-25, not kept)
     - ``rseq_top``
     - as run 6
     - global route after repair
     - -31.3 after the second full route
     - -0.20
     - -36.8
     - 0
     - not routed
     - 89,282 with the slices (74%)
   * - run 6b on run 4's grid (run 6c of 2026-12-25, not kept)
     - ``rseq_top``
     - as run 6b
     - global route after repair
     - +1.6 after the tree; -22.5 after the second full route
     - 0 after the tree; -0.85
     - -8.6 after the tree; -57.6
     - 0
     - not routed
     - 89,319 with the slices (75%)
   * - the landed flow: run 5's with the new grid and the slice trunk (run 7 of 2026-12-25)
     - ``rseq_top``
     - bc0d647
     - first global route; the repair after it was stopped after 95 minutes
     - +0.5 after the tree; -41.2 at the first route
     - 0 after the tree; -0.97 at the first route
     - -2.8 after the tree; -25.2 at the first route
     - 0
     - not routed
     - not reached
   * - the landed flow with cut obstructions in the slice abstract, repair followed by a full second global route (run 8 of 2026-12-25, route stopped)
     - ``rseq_top``
     - 2108eda
     - global route after repair; detailed route stopped after 13 minutes
     - +5.3 after the tree; -91.2 at the first route; -60.7 after the second full route
     - 0 after the tree; -0.69 at the first route; -3.48
     - -1.8 after the tree; -21.2
     - 0
     - not routed
     - 89,052 with the slices (74%)
   * - the same with an incremental global route after repair (run 8 of 2026-12-25)
     - ``rseq_top``
     - 14af644
     - detailed route (8 passes, 14 threads, 39 minutes), ECO with SLVT swaps only, GDS; sign-off ``top_run8``
     - +6.2 after the incremental route; sign-off -32.6
     - 0; sign-off -4.11
     - -43.4; sign-off -66.3 at SS, -52.5 at FF
     - 0
     - 0 router markers; sign-off 16 routing markers, no drc marker in the sampled windows, no lvs short
     - 89,052 with the slices (74%)
   * - run 8's route through an ECO that repairs and routes the whole top again (run 9 of 2026-12-25)
     - ``rseq_top``
     - cf4ce5c
     - ECO with repair (4,801 hold buffers) and a whole reroute (6 passes, 14 threads, 37 minutes), SLVT swaps, GDS; sign-off ``top_run9``
     - -24.1 at the ECO's extraction, -10.4 at the final stage; sign-off -34.6
     - -0.35 at the ECO's extraction; sign-off -2.54
     - -1.1 at the final stage; sign-off +0.4 at SS, -1.1 at FF
     - 0
     - 0 router markers; sign-off 16 routing markers, no drc marker in the sampled windows, no lvs short
     - 89,311 with the slices (75%, sign-off)
   * - top run 11: gates at their leaves' centre as ICGx8DC, from the tree stage (2026-12-26)
     - ``rseq_top``
     - 1396c3d to d9aae13
     - detailed route (0 violations, 45 minutes at 12 threads); ECO stopped on GRT-0703, and with a full global route on 379,303 router violations
     - +4.5 at global route
     - 0
     - -31.2 at global route
     - 0 at global route, 46 gcells in the ECO's full route
     - 0 after the route stage
     - not measured
   * - top run 12: the ECO with the routed clock balance on run 8's route (``runs/2026-12-26-top-clock-balance.rst``)
     - ``rseq_top``
     - 14af644 to the route, ECO d9aae13
     - ECO (balance, 1,666 hold buffers, whole reroute, 311 SLVT swaps), GDS; sign-off ``top_run12``
     - -9.4 at the final stage; sign-off -9.5
     - sign-off -0.203
     - sign-off -25.6 at SS
     - 0
     - 0 router violations
     - not measured
   * - B0 ECO on the signed-off A0 slice (``slice_full_7``), two rounds and a last flavour step (2026-12-26)
     - ``rseq_slice``
     - dadd14c
     - B0 final database, GDS and views; sign-off ``slice_b0_2`` (all but record) and ``slice_b0_record`` (SIGNOFF PASS)
     - +18.1 at the final stage (B0 constraints)
     - 0
     - +7.9 at the final stage, with 10 ps uncertainty
     - 0
     - 0 router violations in both rounds
     - 10,622 (57%)
   * - top run 13: the first ECO round on run 12's routed extraction (``runs/2026-12-26-top-eco-rounds.rst``)
     - ``rseq_top``
     - 30842f2
     - ECO round (1,924 hold buffers, 32,505 nets routed again, 148 SLVT swaps), GDS; sign-off ``top_run13`` and ``top_run13_record``
     - sign-off +9.6
     - 0
     - sign-off +7.8
     - 0
     - 0 router violations; sign-off: 2 M4.S.2 markers in a slice pin strip, 16 EOL markers
     - 10,040 (cell area)
   * - top run 14: the second ECO round, clock repeaters, on run 13
     - ``rseq_top``
     - 47e6a65
     - ECO round (13 clock nets split, 168 hold buffers, 10,066 nets routed again, 40 SLVT swaps), GDS
     - +1.2 at the final stage
     - 0
     - -0.8 at the final stage
     - 0
     - 0 router violations
     - not measured
   * - B0 ECO test on run 12's routed top: round 0 (B0 slice abstract, 27 nets) and the first round's repairs (``runs/2026-12-26-top-b0-eco.rst``, 2026-12-26)
     - ``rseq_top``
     - a7d4146
     - first round legalized (2,172 added, 591 resized, 51 moved, over the 3% of 2,059); its detailed route stopped by the out-of-memory killer; no sign-off beyond ``top_b0_test_function`` (PARTIAL)
     - -10.3 at the start (B0 constraints, A0's SPEF); +0.1 after repair, on placement estimates
     - -0.247 at the start; 0 after repair
     - -30.6 at the start; +3.0 after repair (both corners, 10 ps uncertainty)
     - not reached
     - not reached
     - not measured
   * - top run 15: the third ECO round, hold on the clock repeaters, on run 14
     - ``rseq_top``
     - 2e9cb49
     - ECO round repairs (59 hold buffers, 5,892 nets); detailed route stopped twice by DRT-1231 at one SE pin
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not measured
   * - top run 16: the third ECO round on run 14 (register-leaf repeaters, port-register SLVT, route restarted on DRT-1231; ``runs/2026-12-26-top-eco-round3.rst``)
     - ``rseq_top``
     - e05ba4f
     - ECO round (9 clock nets split, 31 clock buffers to SLVT, 68 hold buffers, 9,039 nets routed again in a second route session), GDS; sign-off of slack, electrical, clocks and routing
     - +3.5 (sign-off)
     - 0
     - +2.8 (sign-off)
     - 0
     - 0 router violations; 16 end-of-line markers at sign-off
     - not measured
   * - top run 16b: run 16 with the slice abstract's pad at ``xbar_cell[245]`` taken in, no route changed
     - ``rseq_top``
     - 34fb8ef
     - whole ``signoff run --record`` (``build/signoff/top_run16b``): SIGNOFF OPEN, 28 passed, drc open
     - +3.5 (sign-off)
     - 0
     - +2.8 (sign-off)
     - 0
     - 2 M4.S.2 markers at sign-off
     - 10,083 (sign-off)
   * - top run 17: the fourth ECO round on run 16, with the slice abstract's pads and patches (7 nets routed again)
     - ``rseq_top``
     - b669a52
     - ECO round (1 clock buffer to SLVT, 81 hold buffers, 4,378 nets routed again in one route session), GDS; whole ``signoff run --record`` (``build/signoff/top_run17``): SIGNOFF PASS, 29 passed
     - +0.7 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0 at sign-off
     - 10,090 (sign-off)
   * - top run 17, ``signoff run --release`` (``build/signoff/top_run17_release``)
     - ``rseq_top``
     - configuration of 32ba81a, run 17's database
     - the release bars: SIGNOFF PASS, 30 passed
     - +0.7 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0 at sign-off
     - 10,090 (sign-off)
   * - top B0 on run 17, first (neighbour nets open; ``build/rseq_top/b0_v1``; ``runs/2026-12-26-top-b0-eco.rst``)
     - ``rseq_top`` B0
     - 4a1b346
     - one B0 round (950 added, 522 resized, 41 moved before routing; 31,763 nets routed again), flavours, GDS; disturbance 1,577 of 2,145
     - -13.6 (final stage, 10 ps hold uncertainty)
     - -0.045
     - -0.2
     - 0
     - 0 router violations
     - not measured
   * - top B0 on run 17, second (SDC after SPEF, long nets kept, setup to 15 ps; ``build/rseq_top/b0``)
     - ``rseq_top`` B0
     - 32ba81a
     - one B0 round (597 added, 563 resized, 42 moved before routing; 27,480 nets routed again), flavours, GDS; disturbance 1,274 of 2,145; whole ``signoff run`` (``build/signoff/top_b0_v2``): SIGNOFF FAIL, 28 passed, failed frozen (42 moved cells, since listed), electrical (131 pins over 100 ps at SS) and record
     - +3.9 (sign-off, 10 ps hold uncertainty)
     - 0
     - +2.4 (sign-off)
     - 0
     - 0 at sign-off
     - 10,169 (sign-off)
   * - ``make signoff`` from a clean checkout (build folder emptied), first time
     - both
     - 4a1b346, then 65ca769
     - slice: stopped in its ECO on GRT-0703 at 4a1b346; at 65ca769 GDS and views; top: synthesis to clock tree, then its global route was stopped by the out-of-memory killer
     - slice +13.6 (flow's final stage)
     - slice 0
     - slice +10.5 (flow's final stage)
     - slice 0
     - slice 0 router violations
     - not measured
   * - rebuild on a new machine, slice A0 (``runs/2026-12-26-clean-rebuild.rst``)
     - ``rseq_slice``
     - fa3d9f0 to 820606b (no change to the slice's stages)
     - GDS in 50.5 minutes; whole ``signoff run`` (``build/signoff/slice``): SIGNOFF PASS, 29 passed
     - +12.5 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 0
     - 0 at sign-off
     - 4,319 (sign-off)
   * - rebuild on a new machine, slice B0 (moved A0 cells put back; ``build/rseq_slice/b0_first``)
     - ``rseq_slice`` B0
     - 02f9929
     - two rounds, each routed again whole after its first route kept 2,401 and 493 markers; disturbance 794 of 944; whole ``signoff run`` (``build/signoff/slice_b0``): frozen, slack, equivalence and lvs pass, electrical fails on 5 pins over 100 ps at SS
     - +6.4 (flow's final stage)
     - 0
     - +9.4 (flow's final stage, 10 ps hold uncertainty)
     - 0
     - 0 router violations
     - not measured
   * - rebuild on a new machine, top A0 (delay cells in hold repair, clock split bar 95 ps)
     - ``rseq_top``
     - 820606b and later (no change to the top's A0 stages after it)
     - synthesis to detailed route (82 minutes at 8 threads, 0 violations after 6 passes), then into the ECO when the session ended
     - -0.8 (global route, after repair)
     - -0.0008
     - -22.1 (global route, left to the ECO)
     - 0
     - 0 router violations after the first route
     - not measured
   * - rebuild on a new machine, slice B0 with its route in sessions of its own (``build/rseq_slice/b0``)
     - ``rseq_slice`` B0
     - 5ebf3cf
     - two rounds, each routed to no marker (round 1 at its second attempt, after DRT-1231); flavours, GDS, views; whole ``signoff run`` (``build/signoff/slice_b0_drt``): frozen, slack, equivalence and lvs pass, electrical OPEN with 6 pins over 100 ps at SS (211.5 ps); the run had not ended when the session did
     - +7.2 (flow's final stage)
     - 0
     - +9.5 (flow's final stage, 10 ps hold uncertainty)
     - 0
     - 0 router violations
     - not measured
   * - rebuild, slice B0 in four rounds (``build/rseq_slice/b0``)
     - ``rseq_slice`` B0
     - this row's commit (rounds 1 and 2 at 5ebf3cf, whose scripts are unchanged)
     - four rounds, each routed to no marker at its first attempt after round 1; routed pins over 100 ps 63, 8, 2, 0; disturbance 792 of 944; whole ``signoff run`` (``build/signoff/slice_b0_r4b``): SIGNOFF PASS, 30 passed
     - +6.8 (sign-off)
     - 0
     - +9.7 (sign-off, 10 ps hold uncertainty)
     - 0
     - 0 router violations
     - 4,366.6 (cell area, sign-off)
   * - rebuild, top A0 after two of four ECO rounds (``build/signoff/top``)
     - ``rseq_top``
     - this row's commit, with ``rseq_top_ECO_POST_ROUNDS`` set to ``1 2`` for the run (the flow keeps four)
     - ECO rounds 1 and 2 (round 2 routed at its third attempt, after two DRT-1231 stops), final stage, GDS; whole ``signoff run``: SIGNOFF FAIL on slack alone (hold on 21 scan-input endpoints); hold buffers 9.0% of cell area
     - +9.6 (sign-off)
     - 0
     - -11.2 (sign-off)
     - 0
     - 0 router violations
     - 9,621.4 (cell area, sign-off)
   * - mended slice, first layout (``runs/2026-12-27-three-rtl-mends.rst``)
     - ``rseq_slice``
     - b62a0d7
     - GDS; whole ``signoff run`` FAIL on electrical alone so far (2 pins over 140 ps at SS, 145.2 ps the worst), stopped
     - +11.6 (flow's final stage)
     - 0
     - +1.5 (flow's final stage)
     - 0
     - 0 router violations
     - not measured
   * - mended slice, second layout: the ECO stage again, with the SLVT twin for drivers of loads over 130 ps
     - ``rseq_slice``
     - d6f5fda
     - GDS; whole ``signoff run`` (``build/signoff/slice``) passed every item that ran but rtl (650 registers without a partner by name), stopped before drc, gate-level simulation and mutants
     - +11.6 (sign-off)
     - 0
     - +1.5 (sign-off)
     - 0
     - 0 router violations
     - 4,674.6 (cell area, sign-off)
   * - mended slice, third layout, flops named as their registers
     - ``rseq_slice``
     - 7c0bd7c
     - global route with repair; its incremental reroute ran 40 minutes without ending and was stopped (``runs/2026-12-28-slice-fourth-layout.rst``)
     - -4.6 (after repair; -170.7 before it)
     - -0.011 (endpoints)
     - -97.3 (before repair)
     - 0 (no report), guides 2.09 times the HPWL
     - not routed
     - not measured
   * - mended slice, fourth layout: soft blockage below the middle banks (``runs/2026-12-28-slice-fourth-layout.rst``)
     - ``rseq_slice``
     - f713b93 (global route from a scratch run at 4 threads)
     - GDS; whole ``signoff run`` stopped after clocks failed (33 register clock pins over 60 ps at TT, 70.9 ps the worst), every other item that had run passed
     - +4.8 (after global-route repair), slack item passed
     - 0
     - +6.6 (after global-route repair), slack item passed
     - 0
     - 0 router violations
     - not measured
   * - fourth layout, ECO stage with six clock nets split
     - ``rseq_slice``
     - c6b409f
     - GDS; whole ``signoff run`` (``build/signoff/slice_v4_split6``): SIGNOFF FAIL on clocks alone (port skew, 6 of 578 port registers over 44.4 ps, 48.9 ps the worst)
     - +10.8 (sign-off)
     - 0
     - +8.9 (sign-off; +7.7 at SS)
     - 0
     - 0 router violations
     - 4,711.4 (cell area, sign-off)
   * - fourth layout, ECO stage with the five leaves split
     - ``rseq_slice``
     - 11f1f8e
     - GDS; whole ``signoff run`` (``build/signoff/slice``): clocks failed on the port skew alone (5 of 578 port registers over 44.4 ps, 47.5 ps the worst, below the split leaf of the input gate's copy 10); every other item passed, drc, rtl, gate-level simulation and mutants (27 of 30, 19 of 20) among them
     - +11.2 (sign-off)
     - 0
     - +10.2 (sign-off; +6.9 at SS)
     - 0
     - 0 router violations
     - 4,708.3 (cell area, sign-off)
   * - top on the fourth layout's three sets of views (first ECO, six splits, five splits)
     - ``rseq_top``
     - 3b151d6, c6b409f, 11f1f8e
     - global route with repair, no overflow each time; stopped in detailed route the first two times when the slice's views changed, and in detailed route the third time when this row was written
     - +5.0, +5.9 and 0.0 (after repair; -40.7, -88.2 and -67.3 before it)
     - 0
     - -21.7, -37.2 and -30.0 (left to the ECO)
     - 0
     - not routed
     - not measured
   * - slice with the stale flags, datapath columns of 16 um
     - ``rseq_slice``
     - 2b6e5eb (RTL 81c5147)
     - global route, stopped with GRT-0116 (overflow over the first payload bank)
     - +4.1 (clock tree)
     - 0
     - +6.6 (clock tree)
     - 5,752 tracks in 2,695 gcells
     - not routed
     - 11,381 with macros (61%)
   * - slice with the stale flags, datapath columns of 10 um
     - ``rseq_slice``
     - 9ceb301 (floorplan 7b32e6e)
     - GDS and views; whole ``signoff run`` (``build/signoff/slice``): SIGNOFF FAIL on rtl alone (register correspondence of the state array's flops); every other item passed, mutants 26 of 30 and 18 of 20
     - +10.4 (final stage)
     - 0
     - +10.1 (final stage)
     - 0
     - 0 router violations
     - 11,759 with macros (63%)
   * - top on the views of the slice with the stale flags
     - ``rseq_top``
     - 9ceb301
     - global route with repair, no overflow; stopped in detailed route to give CI and sign-off the cores
     - +2.0 (after repair; -120.3 before it)
     - 0
     - -49.6 (left to the ECO)
     - 0
     - not routed
     - 87,852 with slices (73%, placement)
   * - slice with packed state arrays and the hold session
     - ``rseq_slice``
     - 7b5b0c6 (RTL 4516d6d)
     - GDS and views; whole ``signoff run`` (``build/signoff/rseq_slice-a0``): SIGNOFF FAIL on clocks alone (port skew at SS 54.4 ps against 44.4)
     - +9.9 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0 router violations
     - not recorded (62% after placement)
   * - slice with the ECO's trim rounded to the nearest stage
     - ``rseq_slice``
     - 0b7f1ed
     - GDS and views; whole ``signoff run --record`` (``build/signoff/rseq_slice-a0``, again as ``rseq_slice-a0d`` on the bench of f69219a): SIGNOFF PASS
     - +12.8 (sign-off)
     - 0
     - +10.6 (sign-off)
     - 0
     - 0 router violations
     - 11,922 with macros (64%)
   * - slice B0 on the signed-off A0, four rounds
     - ``rseq_slice``
     - 490ba25 (A0 of 0b7f1ed)
     - GDS and views of the fourth round; no whole run, since the rounds did not converge
     - -386.9 (routed, fourth round)
     - -65.7
     - +9.9 (routed, fourth round)
     - not measured
     - 0 router markers
     - not measured
