Top: cut obstructions, an incremental global route and a repairing ECO (runs 8 and 9)
=====================================================================================

Run 8 is the first top built on the flow as it stands after run 5: the grid of ec782a5, the slice clock trunk of bc0d647, the abstract of bb6be8b, and two changes made for this run.
It was built from the slice's views onward on the signed-off slice database (``slice_full_7``), with ``make rseq_top-grt THREADS=14`` and ``make rseq_top-route THREADS=14``, then the ECO stage (SLVT swaps only), the final stage and the GDS.

Cuts at the slices' pin edges
-----------------------------

All 67 drc markers of run 5 lie between a shape of the top and a shape of a slice.
A scratch KLayout query of run 5's GDS read, for each marker, which cell each nearby shape belongs to:

====================  =======  =========================================
Rule                  Markers  Shapes at the marker
====================  =======  =========================================
V4.S.1-2-3 (33 nm)    61       one V4 cut of the top, one of the slice
M4.S.2 (40 nm)        6        one M4 end of the top, one of the slice
====================  =======  =========================================

``write_abstract_lef`` writes obstructions on routing layers only, so the top's router never saw the slice's cuts.
``flow/scripts/views.tcl`` now adds every cut within 2 um of the pin edge to the abstract's obstructions after ``write_abstract_lef`` has written it.
On the signed-off slice that is 9,009 cuts (V1 2,371, V2 4,188, V3 1,680, V4 732, V5 38).
The timing views are unchanged (the same Liberty files, byte for byte in size).
The M4.S.2 markers are not addressed.

Global route: incremental after repair
--------------------------------------

Since run 4 the top's global-route stage repaired on the first route's parasitics and then routed the whole top again, because its incremental route had stopped with an underflow (GRT-0229).
In run 8 the second full route undid the repair:

=====================================  ==========  =========  ==========
Global route of run 8                  Setup (SS)  TNS        Hold
=====================================  ==========  =========  ==========
after the tree (placement parasitics)  +5.3 ps     0          -1.8 ps
first route                            -91.2 ps    -0.69 ns   -43.4 ps
repair, then a second full route       -60.7 ps    -3.48 ns   -21.2 ps
repair, then an incremental route      +6.2 ps     0          -43.4 ps
=====================================  ==========  =========  ==========

A scratch copy of the stage with the incremental route (2 threads, on the same tree database) completed without GRT-0229, and the stage now routes incrementally at both levels.
The first route of the run with the full second route was stopped after 13 minutes of detailed routing, and the route was started again on the incremental global route.
The global route holds no hold repair at the top, as before.

The first route's worst path ran from ``u_plane_monitor.holdoff_count[27]`` to ``plane_spray_mask[1]``. After the tree it met with +52.6 ps; at the first route its data path was 86 ps longer (724 to 810 ps), mostly on two nets (``place28505``, whose load grew from 17.6 to 31.0 fF, and the last repeater of three ahead of ``plane_spray_mask[1]``).
The placement estimates therefore read the top's long nets short. That is not changed here.

Detailed route, ECO and sign-off of run 8
-----------------------------------------

The detailed route (``make rseq_top-route THREADS=14`` at 14af644) took 39 minutes and up to 26.2 GB, and ended clean:

=========  ===========
Pass       Violations
=========  ===========
0          23,390
1          4,932
2          4,208
3          175
4          14
5 and 6    1
7          0
=========  ===========

Run 5 started from 354,920 violations and took 3 hours 2 minutes at 10 threads to end on 17.
Wire length is 1,054,569 um with 753,950 vias (run 5: 1,136,481 um and 879,197).
The two runs differ in the abstract's cuts, the grid, the trunk and the global route at once, so the share of each is not known.

The ECO stage (SLVT swaps only, as at 14af644) read setup -30.5 ps and hold -81.3 ps on the extracted wires, moved 612 cells to SLVT, and the final stage read setup +3.2 ps and hold -66.3 ps.

``signoff run signoff/rseq_top.toml -j 8 --out build/signoff/top_run8`` ends::

    SIGNOFF FAIL rseq_top-a0 (not signed off): 23 passed; failed: ir, drc, record; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

``ir`` and ``drc`` failed only on their pending rows: both now pass, and the rows are removed.
``record`` failed only on the wire length against run 5's row.

=============  ============================================  ==============================================================
Check          Run 5 (``top_run5``)                          Run 8 (``top_run8``)
=============  ============================================  ==============================================================
drc            67 markers (61 V4.S.1-2-3, 6 M4.S.2)          none in the 256 sampled windows
ir             3.41% VDD, 3.31% VSS                          2.23% VDD (15.6 mV at ``clk_macro7``, among the VOQ macros),
                                                             1.89% VSS (13.2 mV in ``u_slice_0``)
routing        24 end-of-line entries, 3 shorts, 2 spacing   16 end-of-line keep-outs on M5, four at each slice's pin
                                                             ``xbar_cell[245]`` (see below)
setup, SS      -48.1 ps, 134 endpoints, TNS -1.71 ns         -32.6 ps, 352 endpoints, TNS -4.11 ns, worst from
                                                             ``egress1_ready`` to ``egress1_cell[40]``
hold           -61.8 / -46.8 / -39.3 ps at SS / TT / FF      -66.3 / -55.2 / -52.5 ps, scan hops from crossbar port 1's
                                                             registers into port 0's (``output_cell[14]`` to ``[69]``)
clocks         port skew 57.3 ps (249 of 2,169), 104         port skew 46.5 ps at SS (6 of 2,169), 51.1 ps at FF; 33 clock
               clock pins over 60 ps at TT                   pins over 60 ps at TT (93.4 ps the worst)
electrical     787 pins over 140 ps at SS                    303 pins over at SS, up to 350.8 ps (``wire53123/A``)
power          459.2 mW                                      457.8 mW
=============  ============================================  ==============================================================

The end-of-line markers lie 6.3 um inside each slice, at the far end of the pin ``xbar_cell[245]``.
Its M5 wire starts inside the pin strip and runs 6.6 um into the slice, so the abstract takes it whole into the pin, and the top's router reached the pin at that far end, where it ends against an obstruction.
The top's detailed route itself reported no violation there.

Hold stays where run 5 had it.
On run 8's routed database, a scratch query of every gate's median register arrival at SS against the median of the 3,339 ungated registers (581.3 ps) gave:

===============================================  ==========  ===========
Gate                                             Late by     Chain
===============================================  ==========  ===========
``u_xbar.g_port[0].u_cell_gate.u_icg``           +58.7 ps    2 buffers
``u_xbar.g_port[2].u_cell_gate.u_icg``           +48.9 ps    2 buffers
``g_plane[1].u_ingress.u_cell_gate.u_icg``       +43.9 ps    3 buffers
``u_xbar.g_port[1].u_cell_gate.u_icg``           -18.3 ps    1 buffer
``u_xbar.g_port[3].u_cell_gate.u_icg``           -10.9 ps    1 buffer
===============================================  ==========  ===========

The ungated registers themselves spread from 560.6 to 645.1 ps (tenth to ninetieth percentile).
The crossbar's scan chain hops between ports, so a hop from port 1 into port 0 sees about 77 ps of skew, which no cell on the direct Q-to-SI wire covers.

Own checks on run 8, beside the slice's run ``slice_full_7``:

- ``make flat-sta``: func setup +17.8 ps at SS (inside a slice, as before), hold -68.7 ps at FF on ``g_plane[3].u_voq.g_part[0].u_ram.u_macro/waddr_in[4]``; shift hold -45.4 ps. Both modes fail.
- ``make b0-count B0_LEVEL=rseq_top``: 2,256 hold endpoints and 1,271 nets over 100 ps, about 4,857 changes against 1,923. Fails.
- ``make targets LEVEL_CHECK=rseq_top``: SLVT 1.7% of cells, hold buffers 7.6% of cell area (9,840) and the drop summed over both levels (2.59% VDD, 2.29% VSS) pass; 268 of 14,154 clock pins over 100 ps at SS fail (102.8 ps the worst register pin). The port registers' insertion spreads by 52.2 ps (plane ports), 39.9 ps (egress) and 3.3 ps (register port).

Run 9: the ECO repairs the top and routes it again
--------------------------------------------------

With the top routed in 39 minutes, its ECO stage now repairs and routes the whole top again, as the slice's does (``ECO_REPAIR`` 1 at both levels, cf4ce5c).
Two limits of the stage were written for the slice and are changed:

- The stage left out the repair when setup or hold missed by more than 30 ps. Hold is now repaired at any size, since the top's hold misses come from skew that the routed clock wires add between its branches. Setup still sends a level to the final stage as routed, beyond 50 ps: run 8 read -30.5 ps there, and its SLVT swaps alone closed it.
- The trim of gated delay chains now runs at the top too. On run 8's extraction it took one stage from ``u_xbar.g_port[0].u_cell_gate.u_icg`` (48.7 ps after the ungated median of 556.7 ps).

Run 9 is run 8's routed database taken through the new ECO stage, the final stage and the GDS (``make rseq_top-gds THREADS=14`` at cf4ce5c, with ``routed.odb`` kept).
The repair inserted 266 buffers for slew, changed 48 cells for setup and inserted 4,801 hold buffers at 5,058 endpoints; 7,591 cells were added, moved or resized.
The whole reroute took 37 minutes at 14 threads and up to 29.5 GB (24,947 → 5,221 → 3,868 → 160 → 24 → 0 violations), for 1,070,876 um of wire and 798,408 vias.
The extraction after it read setup -24.1 ps and hold +3.6 ps; 431 cells went to SLVT, and the final stage read setup -10.4 ps (TNS -0.02 ns) and hold -1.1 ps.
The stage took 47 minutes in all.
``make targets`` counts 17,093 instances named as ``repair_timing -hold`` names its buffers after the stage, 7,253 more than in run 8, while the repair's own message reported 4,801; the difference is not traced.

``signoff run signoff/rseq_top.toml -j 8 --out build/signoff/top_run9`` ends::

    SIGNOFF FAIL rseq_top-a0 (not signed off): 23 passed; failed: ir, drc, record; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

``ir`` and ``drc`` fail only on their stale pending rows, as in run 8, and ``record`` on the figures of run 5's row. A second whole run with ``--record`` (``build/signoff/top_run9_record``) wrote run 9's row to ``runs/signoff.csv``.

=============  ======================================================  ======================================================
Check          Run 8 (``top_run8``)                                    Run 9 (``top_run9``)
=============  ======================================================  ======================================================
setup, SS      -32.6 ps, 352 endpoints, TNS -4.11 ns                   -34.6 ps, 283 endpoints, TNS -2.54 ns, worst from
                                                                       ``egress0_ready`` to ``egress0_cell[31]``
hold           -66.3 / -55.2 / -52.5 ps at SS / TT / FF                +0.4 / +3.4 / -1.1 ps; at FF 3 endpoints miss by 1.6 ps
                                                                       in all (``u_plane_monitor.holdoff_count[31]`` to
                                                                       ``u_xbar.g_port[2].output_cell[215]/SI``)
clocks         port skew 46.5 ps at SS, 51.1 ps at FF; 33 clock pins   port skew 45.4 ps at SS (6 of 2,169), 49.8 ps at FF;
               over 60 ps at TT                                        31 clock pins over 60 ps at TT (96.0 ps the worst)
electrical     303 pins over 140 ps at SS                              143 pins over at SS, up to 355.7 ps (``wire53330/A``)
routing        16 end-of-line keep-outs (``xbar_cell[245]``)           the same 16
ir             2.23% VDD, 1.89% VSS                                    2.22% VDD, 1.89% VSS
drc, lvs       none, no short                                          none, no short
power          457.8 mW                                                459.2 mW
cells          64,097, 9,496 um2                                       71,618, 10,067 um2
=============  ======================================================  ======================================================

Bench, coverage, mutants, gate-level simulation, equivalence, crossings and the rest pass, as in run 8.

Own checks on run 9, beside ``slice_full_7``:

- ``make flat-sta``: func setup +17.8 ps (inside a slice), hold -66.4 ps at FF on ``g_plane[3].u_voq.g_part[3].u_ram.u_macro/wdata_in[15]``; shift hold -45.3 ps at ``u_plane_monitor.silent_count[65]/SI``. Both fail. Sign-off times the same top paths at FF at -1.1 ps at worst, and neither the flow nor sign-off shows a hold miss at the VOQ macros' pins, so the flat run and sign-off disagree on the top's own paths. The cause is not traced.
- ``make b0-count B0_LEVEL=rseq_top``: 54 hold endpoints and 1,031 nets over 100 ps, about 1,085 changes against 2,149 (3% of 71,638 instances). Passes, for the first time at the top.
- ``make targets LEVEL_CHECK=rseq_top``: SLVT 1.4% of cells and the drop summed over both levels (2.59% VDD, 2.29% VSS) pass. Hold buffers are 12.4% of cell area (17,093 buffers, 1,246 um2) against 10%, and 267 of 14,153 clock pins are over 100 ps at SS (105.5 ps the worst register pin); both fail. The port registers' insertion spreads by 53.3 ps (plane ports), 40.7 ps (egress) and 3.5 ps (register port).

What runs 8 and 9 settle and what they leave:

- The cut obstructions take every drc marker away, and the new grid meets the drop limit at the top and summed over both levels.
- With the incremental global route the top routes clean in 39 minutes, which makes a repairing ECO with a whole reroute affordable at the top. It closes hold at SS and TT and nearly at FF, halves the slew misses and brings the B0 count under its limit.
- Hold is now bought with buffers (12.4% of cell area, over the 10% target). The skew between gated crossbar branches that causes it must come out of the tree stage, which balances on placement estimates; only one chain stage was trimmed after routing.
- Setup at sign-off is set by the egress ready inputs, which the final stage timed at -10.4 ps at worst; that gap is not traced.
  In sign-off's worst path the input delay (355 ps) starts from the clock pin of ``g_port[3].u_egress.g_entry[5].entry_cell[155]``, a register on a gated egress branch clocked at 593 ps, while the capturing port register ``egress0_cell[31]`` is clocked at 486 ps. The 107 ps between them is most of the miss.
- The 143 slew misses are led by ``wire`` repeaters of the global-route repair, and the ECO's long-wire pass found no net over 130 ps on its extraction, which is not traced.
  The worst, ``wire53330/A`` (355.7 ps), ends a net that ``wire53331`` (BUFx12f at x = 6.9 um) drives 196 um along the die's south edge, routed on M2 at y = 0.5 um (``final.def`` of run 9). The net is a scan hop that leaves ``g_plane[3].u_ingress.input_cell[64]`` in the west edge column and runs east along the edge through repeaters about 200 um apart. The repeaters were spaced for the estimate's average layer, and the wire went to the thinnest one.
- The end-of-line keep-outs at ``xbar_cell[245]`` need the abstract to cut a long pin wire, or the top to reach the pin at its edge.
