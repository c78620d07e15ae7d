Top on the routed slice's views: first detailed route
=====================================================

The top of e830e89 (the gated tree and 84 um spine of the gated-tree record) was built on views written from the routed slice's final database, one corner a session.
Every stage is ``make rseq_top-gds`` with ``rseq_top_ROUTE_ALLOW_CONGESTION=1``, so global route keeps its overflow and leaves out its repair.
Figures are the flow's own (SS setup, FF hold).

=====================================  ==================================
Stage                                  Figure
=====================================  ==================================
placed                                 WNS -11.5 ps, TNS -19.0 ps, hold -10.7 ps
after the tree and its repair          WNS -66.9 ps, TNS -8.48 ns, hold 0.0 ps, 10,250 hold buffers
global route, 10 congestion passes     148 gcells over capacity, total overflow 271, WNS -67.5 ps, hold -41.3 ps before repair
design area with the slices            89,068 um2, 76% of the core
=====================================  ==================================

The gcells over capacity lie almost all at the east end, x 350 to 420 um and y 150 to 250 um, where the egress FIFOs, their 1,024 new output enables and the egress port registers in the east column meet.
The setup misses after the tree are at scan outputs driven straight from the slices to the north edge, as in the gated-tree record.

Detailed route
--------------

With 20 passes on 4 threads, the first pass was at 40% after 20 minutes, and we stopped it.
With 8 passes on 10 threads the first pass ended with 17,393 violations after 23 minutes, and the second was at 70% when we stopped it, since the session could not hold eight such passes.
A third start with one pass on 12 threads, beside the test command, had not finished its first pass when the work of the session was landed.
So the top has no routed database, GDS or whole sign-off run yet, and flat timing has not run.

Next steps
----------

* Relieve the east end before detailed route: the overflow sits where the egress FIFOs and the east column meet, so the FIFOs' placement (density or a region beside the column) is the first thing to change, judged at global route.
* Close setup and hold at the tree: about 10,000 hold buffers on a tree over 500 ps deep take 8% of the top's own area, and the flow's repair after global route is left out while congestion is allowed.
* Route with the slices' scan outputs buffered before they cross a slice.
