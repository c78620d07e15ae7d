The slice rebuilt on a new machine, and the top's global route on its views
===========================================================================

The machine that held the builds of the last record was replaced, so no database was left: not the signed-off slice of 0b7f1ed, not the top's route that had started on its views.
This session built again from the committed files of 0a9c9cd, with ``build/`` linked to an empty folder, at the flow's 8 threads.
The builds are under ``build/`` of the session (not committed).

The slice
---------

``make rseq_slice-gds`` ran from synthesis to GDS in 2 hours 47 minutes (08:21 to 11:08), beside the top's synthesis; most of that was the detailed route (43 minutes), the ECO stage with its whole reroute (62 minutes) and its slew session (21 minutes).

=====================================  ===========================
stage                                  setup / hold (ps), SS / FF
=====================================  ===========================
tree, placement estimates              +9.3 / +6.7
global route, before repair            -83.1 / -22.6
global route, after repair             -11.3 / +5.0
detailed route                         0 violations after its passes
ECO, routed extraction before repair   -26.8 / +3.0
final stage                            +12.8 / +10.2, TNS 0
=====================================  ===========================

The ECO stage trimmed 119 chain buffers from the gated branches, split no clock net, moved 1,200 cells to SLVT and put 6 repeaters and delay cells on slow data nets in its slew session.

``make targets LEVEL_CHECK=rseq_slice THREADS=2`` on the final database reads the same figures as the signed-off slice of 0b7f1ed:

.. code-block:: text

   ok    slvt_share: 4.1% of 41607 cells are SLVT, at most 25%
   ok    hold_buffer_share: 3103 hold buffers, 226.2 um2, 4.0% of 5665.0 um2 of cell area, under 10%
   FAIL  clock_targets: 2 of 6279 pins on 997 clock nets over 100 ps at SS (macro_clkbuf_2/A macro_clkbuf_0/A)

The clock pins are the same two, at the same 100.7 ps, and the final stage's setup is the same +12.8 ps, so at these inputs and 8 threads the rebuild gave the slice of 0b7f1ed again (``clock_targets`` stays open with that figure).
``ir_summed`` failed as well, since the top's whole run does not exist.

The whole run ``signoff run signoff/rseq_slice.toml -j 4 --record --out build/signoff/slice`` was started on this database beside the top's stages.
It took 91 minutes and ended:

.. code-block:: text

   SIGNOFF PASS rseq_slice-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of the run of 0b7f1ed (``rseq_slice-a0d``): setup +12.8 ps at SS, hold +23.0, +17.9 and +10.6 ps at SS, TT and FF, port skew 22.9 ps at SS, register clock pins at most 39.8 ps, a drop of 0.37%, 99.7% of lines and 99.5% of branches, 28 of 30 mutants and 20 of 20 in control.
``--record`` wrote ``runs/signoff.csv`` again, and it is unchanged.

The top
-------

``make rseq_top-grt`` at 8 threads on the rebuilt slice's views: placement ended with a timing-driven worst slack of -144.8 ps, and the tree stage with setup +8.0 ps and hold +1.0 ps on placement estimates (placement and tree 40 minutes, beside the slice's whole run).
The global route ended at 13:14, about 70 minutes after the tree, beside the slice's whole run, and read the same as on these views in the last record:

.. code-block:: text

   global route: 6 gcells left with overflow, 0 away from the slices' pin edges
   worst slack max -1010.8
   worst slack min -44.7
   tns max -6958.0
   global route: repair left to the ECO, since overflow remains at the pin edges

The cause of the -1010.8 ps is not found yet: the nets of the worst paths and their guides are the next thing to read (scratch scripts, not committed), before the detailed route is started on this database.

Not run
-------

* The top's detailed route, ECO rounds, GDS, whole run and own targets; the top is not signed off on the mended RTL, and the last signed-off top is run 17 of b669a52, on the RTL before both mends.
* The B0 of either level on this A0.
* ``make rseq_slice-scan-shift-final`` on the rebuilt slice.
