Slice ECO with locked legalization and a whole reroute
======================================================

The slice's whole run of 9162a56 (``build/signoff/slice_full_5``) failed on hold in ``u_in.g_queue[7]``, on 35 pins over the 140 ps slew limit and on port skew at SS.
The trial stage that kept the routing met hold in its first round, but its detailed route always ended on 109 violations beside the new hold buffers.
We kept that stage's edits and legalization and went back to the old stage's route: every signal wire is taken off and the whole block is routed again along the kept global routes.
Only the ECO stage and the stages after it were run again, from the same ``routed.odb``, with 6 threads.

Cause
-----

The misses of slice_full_5 came from the old stage's edits and legalization, not from its reroute:

* Its legalization moved unchanged cells by up to 17.8 um, and after the reroute the last buffer of the ``g_queue[7]`` gate's delay chain drove 11.5 fF in place of 2.8 fF.
* Port skew was already on the routed database. The tree stage sizes each gate's delay chain to the gate's first tree buffer, so the gated registers came 13 to 85 ps after the ungated ones (record "Slice ECO that keeps the routing", section Gated branches).
* The repair ran on the SPEF alone, so every net that it created was timed with no wire:

  .. code-block:: text

     [WARNING EST-0027] no estimated parasitics. Using wire load models.

  One new ``BUFx2`` of the trial reached 254 ps of slew once routed.
* ``repair_design`` left loads at 130 to 146 ps on some extracted nets whose wire model it took for short enough, among them a scan-enable branch on a ``BUFx12f`` (``net1869``, 146.2 ps at ``u_state.expected[0][120]/SE``).

Fix
---

The stage (``flow/scripts/eco.tcl``) now runs:

* extraction of ``routed.odb`` in its own session, as in the trial;
* placement estimates ahead of the SPEF, so that every net that the repair creates gets an estimate while the routed nets keep their extracted parasitics;
* the chain trim (68 buffers off 66 gates) and the ICGx4 swap of ``u_in.u_input_gate.u_icg_copy10`` (155.2 ps);
* a second estimate and SPEF read after the trim, since the estimator had lost the deleted nets:

  .. code-block:: text

     [ERROR EST-0104] inconsistent parasitics state
     Error: eco.tcl, 225 EST-0104

* ``repair_design`` with 10 ps margins, then a ``BUFx4`` halfway between the driver and the far loads of each data net that still has a load over 130 ps, then setup repair with a 10 ps margin and hold repair with 15 ps;
* ``detailed_placement`` with every unchanged cell LOCKED, so only new and resized cells move;
* every signal wire taken off, ``global_route -end_incremental``, fill and a whole ``detailed_route``;
* extraction and the SLVT swap (10 ps setup margin, 20 ps hold guard, both in picoseconds) on a fresh copy of the routed database.

The trim applies to the slice only, since the top balances its gated branches in its own tree stage.
The estimate check was made in scratch sessions on ``routed.odb``: read after the estimates, the SPEF gave the same -13.3 ps setup and -3.8 ps hold as it gives alone.

What the stage did
------------------

* ``repair_design``: 42 slew violations, 29 buffers, 7 cells resized. 7 repeaters on far loads followed.
* Setup: 49 endpoints, 9 cells resized (3 up, 6 to another Vt), +10.5 ps on its own estimate.
* Hold: 626 endpoints under the 15 ps margin, 352 hold buffers.
* Legalization moved 653 new and resized cells, the farthest by 17.8 um. No unchanged cell moved.
* 31,406 nets were routed again. The router's passes ended clean:

  .. code-block:: text

     [INFO DRT-0199]   Number of violations = 17116.
     [INFO DRT-0199]   Number of violations = 4727.
     [INFO DRT-0199]   Number of violations = 4149.
     [INFO DRT-0199]   Number of violations = 150.
     [INFO DRT-0199]   Number of violations = 4.
     [INFO DRT-0199]   Number of violations = 0.

* The SLVT swap moved 125 cells for 11 endpoints under 10 ps.

The stage's own timing (one session with both corners, worst of the two) was:

==================================  ==========  ==========  ==========
Point                               Setup (ps)  Hold (ps)   TNS (ps)
==================================  ==========  ==========  ==========
``routed.odb``, before the ECO      -13.3       -3.8        -47.7
after the whole reroute             +4.1        +8.6        0
final stage, after the SLVT swap    +17.8       +8.1        0
==================================  ==========  ==========  ==========

Results
-------

``signoff run signoff/rseq_slice.toml -j 4 --record --out build/signoff/slice_full_6`` on the final database of 40af173 gave SIGNOFF FAIL only because the pending rows of slack, clocks and electrical had nothing left under them.
Every other check passed, coverage included.
The rows were removed in 8495e8b, and the same command with ``--out build/signoff/slice_full_7`` on the same database then gave SIGNOFF PASS (27 checks passed, 7 not applicable) in 42 minutes.

============================================  ==========================  ==========================
Item                                          Old ECO (slice_full_5,      This stage (slice_full_6,
                                              9162a56)                    40af173)
============================================  ==========================  ==========================
worst setup at SS                             +11.7 ps                    +17.8 ps
worst hold at SS / TT / FF                    -16.4 / -13.7 / -11.4 ps    +6.9 / +7.9 / +3.7 ps
pins over 140 ps at SS                        35 (worst 322 ps)           0 (worst 133.3 ps, ``hold11566/Y``)
port skew at SS                               57.8 ps, 16 of 578 over     30.9 ps, none over
port skew at FF                               28.9 ps                     18.8 ps
clock slew at TT                              23.9 ps                     23.2 ps
router violations                             0                           0
deck DRC                                      pass                        pass (27,304 stock markers)
routing opens and shorts                      0                           0
static drop VDD / VSS                         0.37% / 0.39%               0.37% / 0.40%
cells added, moved or resized by the ECO      1,825                       653, 68 chain buffers off
cell area                                     4,324.6 um2                 4,324.4 um2 (57.0%)
============================================  ==========================  ==========================

The worst hold path is now ``xbar_cell[219]`` into ``u_buffer.g_bank[0].u_high.write_data[91]``, a port input.
Port skew at SS is set by an early register (``u_timeout.read_offset[0][39]`` at 276.5 ps against a mean of 307.4 ps) rather than by the late gate copy.

``make targets LEVEL_CHECK=rseq_slice TARGETS_SLICE_REPORT=build/signoff/slice_full_6/report.json`` gave 0.9% SLVT (272 of 31,483 cells), 2,645 hold buffers (4.5% of cell area) and no clock pin over 100 ps at SS (72.8 ps the worst).
Its summed drop failed because the top has no whole run yet.
``make b0-count`` passed with about 251 changes against the 944 allowed.

Commands and times
------------------

* ``make rseq_slice-eco THREADS=6`` at 40af173, log ``build/rseq_slice/eco.log`` (a copy is kept as ``eco_whole_reroute.log``). It took 32 minutes, 18.6 of them in detailed route. The run before it stopped on EST-0104 after 4 minutes.
* ``make rseq_slice-gds THREADS=6`` and ``make rseq_slice-views THREADS=6``, logs ``finish.log``, ``gds.log`` and ``views_*.log``, 6 minutes in all.
* The first whole sign-off run took 37 minutes.

Not checked
-----------

* Hold at FF is +3.7 ps at sign-off against +8.1 ps in the stage, and flat timing across the hierarchy has read hold inside a block 4 to 6 ps worse than the block alone. Flat timing was not run, since the top is not routed.
* The slice's views were rebuilt from the new final database. The top's runs so far used the views of 9162a56, and the new views were not timed at the top.
* The top's path through the stage was not run. For the top the chain trim does nothing, and the SLVT swap of a top that is left out now uses margins in picoseconds.
* The 130 ps threshold of the repeaters is judged on the extracted wires of ``routed.odb``. The repeaters' own nets were estimated, not extracted, until the reroute.
* The tree stage still sizes the gate chains to the first tree buffer. A new tree would need the same trim until that is changed.
