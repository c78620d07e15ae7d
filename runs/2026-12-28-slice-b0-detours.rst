The slice's B0 on the signed-off A0: detours of the incremental global route
=============================================================================

``make rseq_slice-b0 rseq_slice-b0-views THREADS=4`` was run on the signed-off A0 slice of 0b7f1ed.

An overlap in the first round
-----------------------------

The first round stopped at its placement check:

.. code-block:: text

   B0: 15 A0 cells that the legalizer moved went back to their A0 master and place: ... _44576_ ...
    _44683_ (NAND2x2_ASAP7_75t_R) overlaps _44576_ (NAND2x1_ASAP7_75t_SL)
   [ERROR DPL-0033] detailed placement checks failed.

``_44683_`` is an A0 cell that the round had upsized in place, and the legalizer had moved its neighbour ``_44576_`` out of the way.
The round then put ``_44576_`` back at its A0 place, and locked both.
An upsized A0 cell that covers a neighbour put back this way now takes its A0 size in the next faster flavour as well (490ba25), and the round's legalization then passed with 16 cells put back.
This is also the likely cause of the unnamed DPL-0033 that the B0 of 9ceb301 met once.

Four rounds that do not converge
--------------------------------

=====  ===============  ======================  ==========================  =================================
round  cells changed    data nets routed again  before route (setup, pins)  routed (setup, pins over 100 ps)
=====  ===============  ======================  ==========================  =================================
1      587 added, 234   20,485                  +12.8 ps, 2                 -718.2 ps, 540
2      183 added, 47    10,297                  +5.1 ps, 2                  -399.7 ps, 193
3      75 added, 35     6,099                   +6.1 ps, 2                  -406.3 ps, 125
4      31 added, 21     3,242                   +5.3 ps, 2                  -386.9 ps, 85
=====  ===============  ======================  ==========================  =================================

Every round reached no router marker at its first attempt, and every round repaired to positive setup before its route.
The route took it back to about -400 ps each time, with the same worst pins in rounds 2 to 4:

.. code-block:: text

   _46755_/C                             100.00  933.66 -833.66 (VIOLATED)
   _46760_/C                             100.00  933.61 -833.61 (VIOLATED)
   _31588_/A2                            100.00  921.82 -821.82 (VIOLATED)
   park_candidate[2]$_DFF_P_/SI          100.00  864.13 -764.13 (VIOLATED)

A scratch script (not committed) read the first of them on round 2's databases.
``net16373`` joins ``wire16388`` (BUFx3, at x 84.9 um, y 19.7 um) to ``_46755_`` and ``_46760_`` at x 72.3 um in the next rows, so its pins lie within 12.7 um by 0.6 um.
The round's incremental global route gave it 147 guides over 66 um by 94 um, from M1 to M6, and the detailed route followed them with 350 um of wire.
The net is in the neighbourhood that each round opens, so each round routes it again along the same kind of guide, and the repair before the route, which sees the placement estimate of a short net, does not see it.

``make rseq_slice-b0-disturbance`` on the fourth round counts 2,101 instances added, resized or moved, against 1,248 (3% of 41,613), so the B0 fails that target as well.
No whole run was made on the B0 database, since its routed setup and slew are far outside the B0 limits.

Open
----

On the A0 slice of 2026-12-26 the rounds left 63, 8 and 2 pins over 100 ps once routed, and the fourth none (``runs/2026-12-27-slice-b0-four-rounds.rst``).
On this A0, which holds 64% of its core, the global router's detours, not the repair, are what the rounds leave.
A next attempt should take the guides of nets that the incremental route makes much longer than their pins' box, and route them again before the detailed route, or route the B0 database globally from scratch, as A0's own route was.
Neither was tried in this session.
