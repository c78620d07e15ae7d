The slice's B0 in four rounds, and the rebuilt top's ECO rounds
================================================================

This record covers the session of 2026-12-27 on the build of 2026-12-26 (``build/`` linked to a folder under ``/var/cache``, every stage at 8 threads).

Slice B0: the 6 pins over 100 ps
--------------------------------

The slice's B0 of 5ebf3cf (two rounds, ``build/signoff/slice_b0_drt``) left 6 pins over 100 ps at SS, the worst ``place8276/A`` at 211.5 ps.
A scratch script (``/tmp``, not committed) read the four worst on the B0 final database and its SPEF, and the routes in its DEF:

* ``place8276/A`` and ``place8283/A`` are the two loads of ``net12142``, driven by ``wire12158`` (BUFx4), which round 2's ``repair_design`` put at x 72.5 um, y 12.2 um on the reset fan-out tree (``rst_n_q`` through ``place8284``).
  The loads stand at x 41.3 um and 36.2 um in the same row, 31 to 36 um west.
  The net's route is 156 um long: up M5 to y 62 um, west on M4, and back down through M3 to M5, around the crowded south-west of the slice.
  The driver's pin sees 28.3 fF and 74.6 ps; the loads see 198.6 and 199.6 ps at SS in the flow's own timing on the flow's extraction (211.5 ps in sign-off).
  A0's net at the same place (``net8277``, from ``place8284``) also ran a detour, along the die's south edge, so the area is crowded in A0 already.
* ``_24179_/C2`` is the one load of ``net12235``, driven by ``wire12251`` (BUFx4) 24.5 um away (Manhattan), with 26.6 fF on the net: the same kind of detour.

The buffers are where ``repair_design`` put them, beside their drivers, and its wire model saw a straight 31 to 36 um; the detailed route then made each net several times longer.
No setting of the round was changed for them. The next round repairs on the routed extraction of the one before it, so each round's repair sees the real wire. The make rules now chain any number of rounds (``b0_round`` in ``flow/b0.mk``), each starting from the database and SPEF of the round before it.

Round 3 (on round 2's routed extraction, 6 pins over, setup -60.5 ps):
``repair_design`` found 22 slew violations and inserted 18 buffers, 4 repeaters went halfway along the nets still over 97 ps, 2 hold buffers, and setup repair brought setup to +7.2 ps; 24 cells added and 21 resized, 106 nets and 2,293 neighbouring data nets routed again, with no marker at the first attempt.
Routed, it read setup -7.4 ps and 2 pins over 100 ps: ``_36281_/A1`` at 157.6 ps and ``_25768_/C2`` at 126.7 ps, both loads of ``wire12471``, a BUFx6f of round 3's own at x 113.9 um whose loads stand at x 85.6 and 49.1 um.
That net's route is 117.5 um (M2 33.1, M3 43.3, M4 29.4, M5 8.8, M6 2.9 um) for a span of about 68 um.

The rounds left 63, 8 and 2 pins over once routed, so the slice now runs four (``rseq_slice_B0_ROUNDS := 4``).
Round 3's finished database was kept in ``build/rseq_slice/b0_round3`` (flow's final stage: setup +7.5 ps, hold +9.9 ps, the 2 pins over).

Round 4 (2 pins over, setup -7.4 ps): ``repair_design`` found 10 slew violations and inserted 11 buffers, 3 hold buffers, setup repair to +7.5 ps; 14 cells added, 1 resized, 27 nets and 932 neighbouring data nets routed again, no marker at the first attempt.
Routed, it read setup +2.4 ps, hold +10.1 ps and no pin over 100 ps. The flavour step moved 25 cells to a faster flavour and left setup at +6.8 ps; the flow's final stage reads setup +6.8 ps, hold +10.1 ps and no pin over the limit.

``make rseq_slice-b0-disturbance``: 472 added, 320 resized, 0 moved, **792 against 944** (3% of 31,492), PASS; ``make rseq_slice-b0-disturbance-bad`` fails at 2,042, as it must.

The whole run with ``--record`` (``signoff run signoff/rseq_slice_b0.toml -j 3 --record --out build/signoff/slice_b0_r4``, 41 minutes) passed every check but two, each only because a pending row had nothing left under it:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 320 s
           fail pending/slew/*: nothing fails under the pending row rseq_slice_b0:electrical:slew/*: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row rseq_slice_b0:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rseq_slice-b0 (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=4366.6 wire_length_um=2.5679e+05 power_mw=69.458 period_ns=0.888
            setup_slack_ns=0.006778 hold_slack_ns=0.009692 ... b0_disturbed_share=0.025154

Both rows were removed, and the whole run was started again without ``--record`` (``build/signoff/slice_b0_r4b``); its verdict is below.

The second whole run (``signoff run signoff/rseq_slice_b0.toml -j 4 --out build/signoff/slice_b0_r4b``, 43 minutes) ends:

.. code-block:: text

   SIGNOFF PASS rseq_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

With 10 ps of hold uncertainty and 100 ps of data transition (the B0 constraints), sign-off reads setup +6.8 ps at SS (``u_timeout.read_offset[0][3]`` to ``skip_valid``), hold +12.8 ps at SS, +14.1 ps at TT and +9.7 ps at FF (``cfg_timeout[4]`` to ``u_timeout.timeout[4]``), no pin over 100 ps at any corner (96.8 ps the worst, ``place8241/A`` at SS), port skew 21.6 ps at SS, and no change to ports, clock tree, logic, placement, pins, pin order or outline against the A0 final database.
The B0 scripts took the slice from A0 to this database in four rounds of about 12 to 25 minutes each.

Do the round's global routes show the detours?
-----------------------------------------------

A scratch script read round 3's globally routed database (``eco_3_grt.odb``, before its detailed route) with ``estimate_parasitics -global_routing``: ``_36281_/A1`` reads 149.6 ps and ``_25768_/C2`` 123.9 ps, against 157.6 and 126.7 ps once routed and extracted.
The global routes therefore already carry the detours that the round's placement estimates miss, and a slew check on the round's own nets after its incremental global route could repair them before the detailed route, which would save a round (at the top about an hour each).
The same estimate also puts 80 other pins over 100 ps (up to 125.4 ps) that the routed extraction does not (write data and scan inputs of the payload banks, for example), so such a check must judge only the nets that the round changed or opened.
It is not in the scripts; the slice's four rounds stand as run.
