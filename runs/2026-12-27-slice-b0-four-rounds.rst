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

The rebuilt top's ECO rounds
----------------------------

The top's rebuild (flow of 820606b and later, ``runs/2026-12-26-clean-rebuild.rst``) had stopped in its first ECO round: the kernel's out-of-memory killer ended that round's detailed route (23.5 GB of 47 GB), beside the slice B0's whole run. A watcher script of that session (not in the repository) raised the OOM score of every process but the top's, and it took the ``make`` that ran the top for one of them, since that command line names the slice's database; the route inherited the score.
The rounds were started again here on the ECO's database (``eco_post0.odb``) by the commands of ``flow/flow.mk``'s ECO recipe, one round after the other at 8 threads (a shell loop, not ``make``, so that the ECO itself was not run again).

Round 1, on the ECO's routed extraction: setup -8.8 ps, hold -14.9 ps; 49 slew violations repaired with 56 buffers and 7 resized cells, 133 setup endpoints repaired, 781 hold buffers for 779 endpoints; 934 cells added, moved or resized, 16,544 beside them, 21,305 nets routed again.
The route took 62 minutes and ended with no marker at its first attempt; on its extraction the round read setup +4.2 ps and hold +7.5 ps at SS, with two hold buffers' outputs over 140 ps (``hold51309/Y`` 154.7 ps, ``hold50817/Y`` 148.0 ps), and moved 8 cells to SLVT.

Round 2, on round 1's routed extraction (setup +9.3 ps, hold +7.5 ps): 20 clock nets split with a BUFx12 (the slowest ``clknet_5_10_0_clk_registers`` at 194.6 ps, ``clknet_5_20_0_clk_registers`` at 146.1 ps and the crossbar's port clocks at 105.9 to 140.2 ps), 7 clock buffers of late port-register leaves moved to SLVT (the latest leaf from +49.9 to +34.9 ps of the mean arrival of 2,172 port registers), 9 slew violations repaired with 10 buffers, 41 setup endpoints repaired; 245 cells added, moved or resized, 5,631 beside them, 8,801 nets routed again.
Its detailed route stopped twice on DRT-1231, each time after about an hour, on the scan-enable pins of two egress entry flops of port 3 (``g_port[3].u_egress.g_entry[1].entry_cell[197]`` and ``[22]``), which the round had not touched; the third attempt opened the nets at both.
The third attempt routed to no marker. On its extraction the round read setup +10.2 ps and hold -11.2 ps at FF, on scan-input pins of the crossbar's output cells and of egress entry flops, and moved no cell to SLVT.

Two rounds into sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

The session had no time left for rounds 3 and 4 and a whole run after them, so round 3 was stopped at its start and round 2's database went through the final stage and GDS (``make rseq_top-gds``, 2 minutes) and a whole run, to see what the rebuilt top misses after two rounds.
For that, ``rseq_top_ECO_POST_ROUNDS`` was set to ``1 2`` in the working tree while the final stage, GDS and own checks ran; the committed flow keeps four rounds.
The flow's final stage read setup +9.5 ps and hold -11.2 ps.

``signoff run signoff/rseq_top.toml -j 12 --record --out build/signoff/top`` (42 minutes):

.. code-block:: text

   FAIL  slack        36 of 42 items passed, 151 s
           fail hold/func/FF: -0.011194 ns (at least 0), u_xbar.g_port[2].output_cell[127]$_DFF_P_/QN to
                u_xbar.g_port[2].output_cell[123]$_DFF_P_/SI; 21 of 25452 endpoints miss, by 0.08903 ns in all
           (hold/func/SS -4.2 ps on 5 endpoints, hold/func/TT -8.1 ps on 12; the same in shift)
   SIGNOFF FAIL rseq_top-a0 (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=33747 die_area_um2=1.2062e+05 cell_area_um2=9621.4 wire_length_um=1.0435e+06 power_mw=455.8
            setup_slack_ns=0.009594 hold_slack_ns=-0.011194 timed_endpoints=53178

Everything else passes: setup +9.6 ps at SS (``egress1_ready`` to ``egress1_cell[195]``), no data pin over 140 ps (``wire50668/A`` at 133.3 ps the worst), port skew 35.8 ps at SS against 44.4 ps, register clock pins at TT 53.4 ps at worst against 60 ps, drc, lvs, equivalence, routing, the drop and the mutants.
The flow's final stage and sign-off agree on hold to 0.1 ps (-11.2 ps at FF on the same path).
``--record`` wrote the run's figures to ``runs/signoff.csv``; the file was put back to run 17's figures, since this run is not signed off.

The own checks on this database:

* ``make rseq_top-targets``: SLVT 1.9% of 62,450 cells; **8,478 hold buffers (8,356 ``HB4xp67``, 120 ``BUFx2``), 861.8 um2, 9.0% of the cell area, under 10%** (run 17: 16,618 ``BUFx2`` and 12.0%); 1 of 14,120 clock pins over 100 ps at SS, ``clknet_leaf_62_clk_registers_delay2_0/A`` at 108.7 ps, a delay-chain buffer (run 17: 14, up to 120.1 ps), 61.7 ps the worst register pin; insertion spread 50.6 ps over the plane port registers and 32.5 ps over the egress ones; drop 2.14% (VDD) and 1.90% (VSS) at the top.
  It fails on ``clock_targets`` alone.
* ``make rseq_slice-targets``: passes, ``ir_summed`` now too: 2.50% on VDD and 2.27% on VSS over both levels, under 3%.
* ``make targets-bad``: each of the four bad cases is rejected.
* ``make rseq_top-scan-shift-final``: SCAN SHIFT PASS, 48 chains and 28,247 flops through the top and its slice copies; the three bad cases are rejected. ``make rseq_slice-scan-shift-final``: SCAN SHIFT PASS, 8 chains and 4,179 flops; its three bad cases are rejected.

The one clock pin over 100 ps, ``clknet_leaf_62_clk_registers_delay2_0/A``, is the only sink of a net in a leaf's delay chain. The rounds' clock split takes only nets of two sinks or more, so it does not mend this pin; round 3 did not take it either. This is listed under ``clock_targets``.

Flat timing (``make flat-sta`` on ``build/signoff/top`` and ``build/signoff/slice``, one session a mode and corner):

.. code-block:: text

   FLAT func slow: setup WNS -1.5 ps, TNS -3.3 ps; hold WNS -4.2 ps, TNS -10.4 ps
   FLAT func fast: setup WNS 179.0 ps, TNS 0.0 ps; hold WNS -11.2 ps, TNS -89.0 ps
   FLAT shift slow: setup WNS 562.9 ps, TNS 0.0 ps; hold WNS -4.2 ps, TNS -10.4 ps
   FLAT shift fast: setup WNS 691.2 ps, TNS 0.0 ps; hold WNS -11.2 ps, TNS -89.0 ps

Hold agrees with sign-off in every session. Setup at SS misses by 1.5 ps on ``egress1_ready`` to ``egress1_cell[195]``, which sign-off passes at +9.6 ps, because flat timing takes the input delay's reference register inside a slice (``u_slice_3/u_state.expected[2][172]``, clock at 590.1 ps); this is the difference already listed under ``flat_timing``.

``make flat-sta-bad`` stopped at first with ``No rule to make target '/slice/parasitics/FF.spef'``: the bad case's prerequisite named ``$(SIGNOFF_OUT)``, which the Makefile defined further down, so ``make signoff`` could not have run it; the run on run 17 named the slice's sign-off folder (``slice_full_7``) on the command line, which gave the prerequisite a path.
``SIGNOFF_OUT`` is now defined ahead of the own checks, and the bad case then fails as it must (``FAIL flat func fast: drivers without parasitics``).

Round 3 went on beside the whole run, on round 2's routed extraction: 2 clock nets split, 2 slew violations repaired with 2 buffers, 1 setup endpoint, 69 hold buffers for 80 hold endpoints; 74 cells added, moved or resized, 1,906 beside them, 3,177 nets routed again.
Its route ended with no marker at the first attempt (about 45 minutes), and on its extraction the round read **setup +6.1 ps and hold +5.3 ps**, then moved 15 cells to SLVT. Round 4 had started when the session ended; no whole run has judged round 3's or round 4's database.
