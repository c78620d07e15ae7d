Top with a wider east column: global route without overflow
===========================================================

The first top route on the routed slice's views (``runs/2026-12-24-top-first-route.rst``, e830e89) overflowed at the east end.
Its congestion report puts 248 of the 271 overflow units in gcells at x 390 to 410 um and y 180 to 220 um, just north of the spine and on the east slice's edge, almost all on vertical edges.
Those are the egress FIFOs' outputs on their way from the spine's east end to port registers that stand beside their pins along the whole 272 um of the east edge.
Over the slice only M7 runs vertically, and the 10 um column had the rest, with its outer 7 um taken by the anchored port registers.

We widened the east column to 20 um (``rseq_top_EDGE_COLUMN := 10 20``), which makes the die 430.4 x 280.3 um.
The west column stays at 10 um, since the plane links' side did not overflow.
The bump sources in ``signoff/rseq_top.toml`` come out unchanged, because no new bump column fits in the extra 10 um.

The slice views are those of the routed slice (c79315a), written one corner a session.
Every stage below is ``make rseq_top-grt THREADS=10`` from the floorplan on, at 4352908 and the commits after it named in the table.

=====================================  ==========================================================================
Stage                                  Figure (flow's own, SS setup and FF hold)
=====================================  ==========================================================================
floorplan                              die 430.380 x 280.260 um
placed                                 WNS -32.5 ps (scan_out[27]), TNS -32.5 ps, hold -17.1 ps, 87,877 um2 (73%)
after the tree and its repair          WNS -100.6 ps, TNS -13.77 ns, hold +1.9 ps, 10,178 hold buffers
global route                           no overflow; before repair WNS -139.8 ps, TNS -16.91 ns, hold -23.2 ps
repair at global route                 296 slew buffers, setup left at -46.5 ps (10 endpoints), 2,005 hold buffers
after the second full global route     no overflow; 89,139 um2 (74%)
=====================================  ==========================================================================

Global route now finishes without overflow, where e830e89 had 148 gcells over capacity with congestion allowed.
It runs without ``-allow_congestion``, so any overflow would have stopped it (GRT-0116).

Repair at global route
----------------------

The first pass stopped in legalization after hold repair::

    [INFO DPL-0035]  wire54170
    [ERROR DPL-0036] Detailed placement failed.

The four cells are repeaters that repair_design put on long wires over a slice, where the legalizer's default reach (500 sites, 100 rows) finds no free row.
The top's legalization at this stage may now move a cell up to 120 um in x and 60 um in y.

The second pass stopped where the incremental route ends::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (336, 327) usage=65535 limit=3300

This is the underflow of the gated-tree record (GRT-0229), which taking off the tree's non-default rules had not cured.
The top now repairs on the first route's parasitics and is routed again in full after legalization, and the database before repair is saved as ``grt_unrepaired.odb``.
The third pass finished.
Its report after the second route reads -712.9 ps setup (TNS -6.06 ns) and -21.7 ps hold, while the same database timed on placement parasitics reads -84.8 ps (TNS -1.69 ns) and -6.6 ps.
We have not found the cause of that gap, and the detailed route is the next figure that can settle it.

Worst paths
-----------

* The slices' scan outputs in the functional mode (``scan_out[27]``, ``[23]``, ``[19]``, ``[31]``, ``[20]``, ``[21]``): the wire from a south slice's pin in the spine to the scan ports at the north edge's centre is about 250 um, and its delay is 186 ps at placement. A trial with a BUFx4 repeater every 45 um along the channel made ``scan_out[27]`` worse (-32.5 ps became -125.4 ps at placement), so it was not adopted.
* ``egress<e>_ready`` into the egress output registers: the ready input crosses to the FIFO logic in the spine and back to the registers along the whole edge, with about 470 ps of logic and rebuffering after the 355 ps input budget. The output registers' clock also arrives 76 ps before the registers' mean arrival, which sets the port budget's reference, so the tree should put them at the mean.
* Scan inputs of the ingress and egress port registers (``input_cell[164]/SI``, ``egress0_cell[63]/SI``), at -31 to -37 ps on placement parasitics.

Detailed route
--------------

The router stopped in pin access on the same pin of all four slices::

    [ERROR DRT-0073] No access point for u_slice_0/egress_cell[150] (rseq_slice).

In the abstract written from the slice's ECO'd database, that M5 pin (x 161.232 um on the slice's south edge) has an M4 obstruction over it from 0.144 um up, an M5 obstruction 24 nm beside it and M6 over its corner.
Those shapes are the slice's own wiring, written as obstructions, and they leave the top no legal way into the pin.
The e830e89 run, on views written before the slice's ECO, passed pin access.
The router also warns that 1,001 slice pins are not on the top's routing grid (DRT-0418).

So the top still has no routed database.
Next, the slice's route must leave each pin an entry from outside (a routing blockage at the pin edge or a check of the abstract's pins), and the scan outputs and egress ready paths need the floorplan changes above.
