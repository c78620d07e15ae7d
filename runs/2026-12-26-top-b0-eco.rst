Top B0: first test of the ECO on run 12's routed top
====================================================

B0 raises the hold uncertainty from 5 to 10 ps and lowers the data transition limit from 140 to 100 ps.
At the top the ECO must also take the B0 slice's abstract in place of A0's, with the same cell name.
We tested the scripts on run 12's routed top (``build/signoff/top_run12``), which already misses setup, hold and slew under A0's own figures.
A later A0 top will be the real start.
The test did not reach a routed B0 database (see Failures), so no B0 figure of the top is signed off and none is final.

The B0 slice's abstract
-----------------------

The B0 slice routed 1,067 of its nets again, and ``flow/scripts/views.tcl`` takes the wires that reach the pin edge into the pins.
Six of the 566 pins of ``rseq_slice`` differ between the A0 and the B0 abstract, all within 2 um of the pin edge:

==================  ========================================================================================================
Pin                 Change in slice coordinates (um)
==================  ========================================================================================================
``xbar_cell[65]``   the M5 stub up to y 1.752 is gone, and the M4 strip moves from y 0.528 to 0.576 and reaches x 137.397, not 136.2
``xbar_cell[71]``   the M4 strip reaches x 137.973, not 137.865, and a new M4 piece runs from 137.949 to 138.225 at y 0.528
``xbar_cell[72]``   the M4 strip ends at x 138.117, not 138.261
``xbar_cell[90]``   the M4 strip ends at x 143.337, not 143.481
``xbar_cell[207]``  the M4 strip ends at x 177.753, not 177.825
``xbar_cell[219]``  the M4 strip ends at x 181.101, not 181.173
==================  ========================================================================================================

The obstructions differ as well (about 2,900 rectangles of A0's and 4,100 of B0's on M2 to M6 and the implant layers), where the slice itself was routed again.
On the four slices the six pins are on 24 top nets.
Three more nets have a wire within a routing pitch of a B0 shape where the A0 abstract left them room, all on M4: ``net29223`` beside the new strip of ``u_slice_0/xbar_cell[65]``, and ``net31822`` and ``g_port[1].u_egress.slice_cell[18]`` beside obstructions of ``u_slice_1``.
No top wire on another layer comes that near a new shape.

What the ECO does at the top
----------------------------

``make rseq_top-b0`` runs ``flow/b0.mk`` from the A0 top's ``final.odb`` and ``final.spef``:

* Round 0 (``flow/scripts/b0_abstract.py``) reads the B0 LEF into the database under a library of its own, compares every pin's shapes with the A0 master's, and tests every top wire against both abstracts.
  It takes the wires off the 27 nets above, swaps the four instances to the B0 master and removes the A0 master and library.
  ``flow/scripts/b0_abstract.tcl`` then connects each pin of those nets again inside an incremental global route, so that their guides end at the B0 pins.
* The first round (``flow/scripts/b0_eco.tcl``) is the slice's, with the top's own settings from ``flow/b0.mk`` (below).
  Its detailed route routes the 27 nets with its own changes.
* The flavour step, finish, GDS (with the B0 slice's GDS) and the disturbance count are the slice's.

Three changes to the shared scripts came out of the trials.
Each leaves the slice's recorded run as it was, so its stamps were renewed by hand and the signed-off slice stands (``build/rseq_slice/b0`` is unchanged).

* The setup repair removes no buffers (``-skip_buffer_removal``).
  A removed buffer merges the routes of two nets, and on the top's guides the global router found no segment at the buffer's pin:

  .. code-block:: text

     [INFO RSZ-0099] Repairing 117 out of 117 (100.00%) violating endpoints...
     [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

  A trial on the A0 database itself, without the abstract swap, stopped the same way, as run 11's ECO had.
  The slice's rounds never ran the setup repair.
* A detailed route that stops with DRT-1231 takes the named pin's net off as well and runs again, three times at most.
  A trial of round 0 with a detailed route of its own stopped so at 40% of its first pass:

  .. code-block:: text

     Completing 40% with 27 violations.
     [ERROR DRT-1231] Pin g_port\[3\].u_egress.g_entry\[1\].entry_cell\[89\]$_DFF_P_/SE does not have access point

* Router markers left after the route of the changed nets are first mended by routing the nets at them again, twice at most, before the whole level is routed again.
  The whole top took 50 minutes at 12 threads in run 12.

Round 0 now routes globally only, since a detailed route of the top took about 20 minutes and 21 GB however few nets it had.

The top's settings
------------------

The 3% of the top is 2,059 of its 68,641 instances (fill, decap and taps left out).
On the B0 constraints and A0's SPEF, the flow reads run 12 as:

.. code-block:: text

   B0 A0 database: setup -10.3 ps, setup TNS -246.5 ps, hold -30.6 ps, 3810 pins over the transition limit

A first round with the slice's settings took these steps before its setup repair stopped on GRT-0703, and the top's settings took the others:

=========================================  ==============================  =====================================
Step                                       Slice's settings                Top's settings
=========================================  ==============================  =====================================
Drivers to a faster flavour                579                             500 (target 99 ps)
Hold cells to a slower flavour             1,039 (3,926 endpoints)         none
``repair_design``                          1,165 buffers, 101 resizes      650 buffers, 73 resizes
Long-wire repeaters                        3                               3
Hold endpoints, hold buffers               3,552, 1,096 (10 ps margin)     1,342, 1,240 (3 ps margin)
Setup repair                               stopped (GRT-0703)              3 buffers, 21 resizes, 8 pin swaps
After the repairs (placement estimates)    not reached                     setup +0.1 ps, hold +3.0 ps
=========================================  ==============================  =====================================

The slower flavours left the worst hold at -30.6 ps and took the endpoints under 10 ps only from 3,926 to 3,516.
The top's hold misses come from the frozen tree's skew between gated branches, so the top leaves hold to buffers (``B0_HOLD_FLAVOURS=0``).
The top also repairs slew to 99 ps with a 1% margin and hold with a 3 ps margin, where the slice used 97 ps, 5% and 10 ps.
``repair_design`` cost 20 ps of setup on placement estimates, which the setup repair took back.

With the top's settings the first round's legalization reported:

.. code-block:: text

   B0: 2172 cells added, 591 resized, 51 moved, 5397 nets to route
   B0: 132037 of 135100 A0 fill cells put back
   B0: 3769 fill cells in the gaps

That is at least 2,763 disturbed instances against 2,059 before any routed repair, so this start cannot pass the 3% goal.
Most of it is hold (1,240 buffers for run 12's hold misses, which A0 itself does not meet) and slew on long crossbar wires (650 buffers on 506 nets).
The top runs a single round (``rseq_top_B0_ROUNDS``), because each of its detailed routes takes about 25 minutes and a second round's repairs would add to a count that is already over.
Whether one round and the flavour step leave the routed top within the slew and hold targets is not yet known.

Disturbance count
-----------------

``flow/scripts/b0_disturbance.py`` was run directly on round 0's database, since no B0 final database exists:

.. code-block:: text

   b0_disturbance: 0 added, resized or moved against 2059 (3% of 68641)
   PASS b0_disturbance

With the bad case (every 25th standard cell moved one site in memory) it fails, as it must:

.. code-block:: text

   b0_disturbance: 2745 moved (first _29427_, _29452_, _29477_)
   FAIL b0_disturbance: 2745 instances disturbed, over 2059

The swapped slices keep their cell name, so the counter does not count them.

Sign-off
--------

Only the groups that do not read the layout were run (``build/signoff/top_b0_test_function``): lock, design, bench, coverage, mutants and size passed, SIGNOFF PARTIAL.

Failures
--------

* The kernel's out-of-memory killer stopped three of our detailed routes, at 19 to 23 GB, while other routes of the whole top ran beside them: a trial of round 0 with its own detailed route, and the first round twice.
  The first of those two had reached 20% of its first pass with 2,469 violations.
  No round finished, so there is no routed B0 database, no flavour step, final database, GDS or whole sign-off run, and ``make rseq_top-b0-disturbance`` could not run.
* Round 0's global route of the 27 nets has not been checked by a detailed route, and the new DRT-1231 retry and marker repair have not run.
* The 100 pins still over the transition limit after the first round's repairs were not examined.
* The disturbance of the test exceeds 3% before routing (above).

On run 17, the signed-off A0 top
--------------------------------

``make rseq_top-b0 THREADS=6`` ran in run 17's build, with the B0 slice's abstract corrected by ``abstract_pins.py`` as the A0 one was (pads and patches of the pin nets in the pins).

* Round 0 took the B0 abstract into the database; 43 nets were named to route again (the 6 changed pins on each slice, and nets beside new shapes), and routed globally.
* The first round read the B0 constraints on A0's SPEF: setup +15.4 ps, hold -1.5 ps at 10 ps of uncertainty, 3,207 pins over 100 ps.
  472 faster flavours, ``repair_design``, 1 repeater and the hold repair left setup +3.2 ps, hold +3.0 ps and 14 pins over the transition target, with 950 cells added, 522 resized and 41 moved (1,513 against 3% of about 71,500 instances, 2,145) and 2,905 nets to route.
  On run 12 the same round had changed 2,763 before routing.
* The route of the changed nets stopped after its second pass on DRT-1231 at ``g_port[0].u_egress.g_entry[0].entry_cell[28]/SI``.
  The retry caught the error's text from the session's output, took the wires off 75 nets at that cell and within a micron, and ran the route again in the same session, which worked.
  That route ended after 57 minutes at 6 threads with 836 violations that its last passes no longer reduced: 250 shorts, 284 end-of-line keep-outs and 117 spacing markers, mostly on M2 and M3 in the spine between x 100 and 220 um, between new nets and kept ones.
* The round had then started to route the nets at the markers again when it was stopped by hand at 15:30, so that the landing's test command could run alone; a marker pass or the whole-level route that follows it takes about an hour more at 6 threads.

So the top's B0 still has no routed database, no flavour step, final database, GDS, disturbance count or sign-off run.
The 836 markers are of the kind that the slice's A0 ECO trial met (109 markers between new and kept wires that no later pass took up, run record "Slice ECO that keeps the routing"), for which the slice's A0 ECO routes the whole level again; this script does so after two marker passes, which were not reached.

Rebuild
-------

The A0 top's ``final.odb``, ``final.spef`` and ``synth.v`` go in ``build/rseq_top``, where the B0 configuration's [frozen] table also looks for its start, with the B0 slice's views, GDS and whole run in ``build/rseq_slice/b0`` and ``build/signoff/slice_b0``.
Then ``make rseq_top-b0 rseq_top-b0-disturbance rseq_top-b0-disturbance-bad THREADS=8`` and ``signoff run signoff/rseq_top_b0.toml -j 4``.
The top's detailed route needs about 21 GB, so it must not run beside another route of the whole top.

In a build folder whose slice B0 was made before these script changes, the slice's B0 stamps change, and make would run the slice's ECO again.
Renewing them keeps the signed-off slice: ``make build/rseq_slice/b0/eco.stamp``, touch ``eco_1.odb``, ``eco_1.spef``, ``eco_2.odb`` and ``eco_2.spef`` in ``build/rseq_slice/b0``, ``make build/rseq_slice/b0/flavours.stamp -o build/rseq_slice/b0/eco_2.odb``, and touch ``build/rseq_slice/b0/eco.odb``.

First B0 on run 17 with the neighbourhood open
----------------------------------------------

The 836 markers of the trial above stood between new and kept wires, the case that A0's ECO rounds meet by opening the data nets of cells within a micron of each changed cell (run 9).
``flow/scripts/b0_eco.tcl`` now does the same where a level sets ``B0_OPEN_REACH`` (the top: 1.0 um; the slice: 0, as before).
``make rseq_top-b0 rseq_top-b0-disturbance rseq_top-b0-disturbance-bad THREADS=8`` ran on run 17 at 4a1b346 (folder kept as ``build/rseq_top/b0_v1``).

* The round before routing was the same as the trial's: 950 cells added, 522 resized, 41 moved; setup +3.2 ps and hold +3.0 ps in the round's own timing.
* 2,905 changed nets and 28,858 data nets beside them lost their wires.
  The route took 61 minutes at 8 threads, 27.6 GB at its peak, and ended with no violation (38,206 after its first pass, 3,846 after the second, 0 after the eighth).
* Routed, the round read setup -14.3 ps, hold -6.7 ps and 227 pins over 100 ps; 80 drivers then took faster flavours, which left 105.
* The flavour step swapped 39 more cells; the final stage read setup -13.6 ps (``egress3_ready`` to ``egress3_cell[48]``), hold -0.2 ps (a VOQ macro's ``wdata_in[24]``) and 105 pins over 100 ps.
* ``make rseq_top-b0-disturbance``: 950 added, 627 resized, 41 moved, 1,577 against 2,145 (PASS); the bad case fails at 4,409, as it must.

Three causes were read from that database:

* **The port reference.** The round and the flavour step read the SDC before any parasitics, so the port budgets counted from another register than sign-off's.
  The round's own figures (setup +3.2 ps before routing, +0.7 ps in the flavour step's report on ``egress3_cell[48]``) did not match the final stage's -13.6 ps, which reads the SDC after the SPEF as A0's ECO has done since run 9.
* **Setup lost in the route.** Every data net beside a changed cell is routed again, so the routed paths differ from A0's: the egress ready paths lost about 17 ps between the round's estimate and its extraction.
* **Four long nets.** ``wire60745/A`` and ``wire60747/A`` were at 207 ps.
  A0 has four data nets whose driver and load stand about 200 um apart (``net53031``, ``net53101``, ``net57736``, ``net57738``), along the die's north and south edges past a slice, with no site for a repeater between their ends.
  repair_design put two BUFx12f on each of the two southern ones, and the legalizer placed them beside the ends, so a BUFx12f drove the 196 um M6 wire where A0's BUFx16f had (130.8 ps at the far pin in A0's sign-off).

B0 on run 17 with the SDC after the SPEF
----------------------------------------

``flow/scripts/b0_eco.tcl`` and ``flow/scripts/b0_flavours.tcl`` now read the SDC after the SPEF, as A0's ECO and final stage do.
Data nets with a driver and a load more than ``B0_HOP_SPAN`` um apart (the top: 150) are set dont_touch before the repair, so they keep A0's form, and the top repairs setup to 15 ps before its route (``B0_SETUP_MARGIN``) to leave room for what the route takes.
The same make targets ran again at 32ba81a in a fresh ``build/rseq_top/b0``.

* With the SDC after the SPEF, the A0 database read setup +1.5 ps, near sign-off's +0.7 ps on run 17 (the first B0 had read +15.4 ps).
* repair_design took setup to -10.8 ps, and the setup repair brought it to +15.7 ps; the hold repair left +3.0 ps and 16 pins over 100 ps.
* Before routing: 597 added, 563 resized, 42 moved; 2,297 changed nets and 25,183 data nets beside them routed again.
* The route took 58 minutes at 8 threads (28.5 GB at its peak) and ended with no violation (42,718 after its first pass, 3,855 after the second, 0 after the ninth).
* Routed, the round read setup -3.3 ps, hold -5.8 ps and 211 pins over 100 ps; 75 drivers took faster flavours, which left 131.
* The flavour step swapped 23 cells on setup paths and 29 on hold paths.
* The final stage reads setup +2.0 ps (``egress3_ready`` to ``egress3_cell[92]``), hold +2.4 ps at 10 ps of uncertainty (``wdata_in[24]`` of a VOQ macro), TNS 0, and 131 pins over 100 ps at SS:
  16 in the frozen clock tree (``clk_gate21_leaf1/A`` at 120.9 ps the worst; A0 had 14 over 100 ps there) and 115 data pins, of which the two far pins of the southern long nets are at 134.9 and 132.2 ps, 21 are scan-enable pins of ``g_port[3]``'s egress entries near 109 ps, and the rest lie between 100 and 128 ps.
* ``make rseq_top-b0-disturbance``: 597 added, 677 resized, 42 moved, 0 removed, **1,274 against 2,145** (PASS); the bad case fails at 4,106, as it must.
* The flavour step's own report after its swaps reads setup -674.3 ps, where the final stage, reading the same database with a fresh extraction, reads +2.0 ps; the same happened in the first B0 (-1,237.6 ps against -13.6 ps).
  The cause was not traced; the step decides its swaps before that report, and the figures above are the final stage's.

What the top's B0 still lacks, and why:

* **Transition.** One round leaves 115 data pins over 100 ps, because the route changes the slew that the round repaired on estimates; the slice runs a second round on its routed extraction for this reason.
  A second round at the top costs another route of about an hour. It was not run.
* **The four long nets.** A0 drives each across about 200 um with one strong buffer and no site between, at 131 ps; B0's 100 ps needs a repeater there, which only a path round the slice (through the edge column, the spine and the channel) could hold. Not tried.
* **The frozen tree.** The 16 clock pins over 100 ps belong to A0's tree, which B0 may not touch (``clock_targets`` in A0).

The whole sign-off run of the second B0 (``signoff run signoff/rseq_top_b0.toml -j 4 --out build/signoff/top_b0_v2``, 79 minutes) ends in SIGNOFF FAIL with 28 checks passed:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 185 s
   PASS  equiv        6 of 6 items passed, 439 s
   FAIL  electrical   7 of 13 items passed, 1328 s
   PASS  slack        42 of 42 items passed, 1330 s
   PASS  drc          3 of 3 items passed, 4752 s
   SIGNOFF FAIL rseq_top-b0 (not signed off): 28 passed; failed: frozen, electrical, record; not applicable: antenna, rebuilt, faults

* Slack: setup +3.9 ps at SS, hold +2.4 ps at FF with 10 ps of hold uncertainty, both modes; port skew 34.9 ps; drop 2.22%; 459.7 mW; cell area 10,169 um2.
* Electrical: 131 pins over 100 ps at SS, 11 at TT and FF, the worst ``wire57755/A`` at 134.9 ps and ``wire57757/A`` at 132.2 ps (the southern long nets).
* Frozen: its placement item counted the 42 cells that the round upsized and the legalizer moved (by 2.54 um at most), which the slice's B0 configuration already lists under ``except``.
  They are now listed in ``signoff/rseq_top_b0.toml`` with that reason, and ``--only frozen`` on the same database passes, 8 of 8 items (``build/signoff/top_b0_v2_frozen``).
  The list names this database's cells; a rebuild that moves other cells fails the item until the list follows it.
* Record: the top's B0 has no row in ``runs/signoff.csv``, since no run of it was made with ``--record``.

``signoff/pending`` lists the electrical items and the record of this configuration, so a later whole run of this database ends in SIGNOFF OPEN, not PASS.

A second round on this B0's routed extraction was started by hand at 4 threads (``build/rseq_top/b0/eco_2.*``): before routing it changed 89 + 7 + 2 instances and left 18 pins over 100 ps (the 16 of the frozen tree and the 2 southern long-net ends), with setup +15.5 ps and hold +3.1 ps in its own timing.
Its detailed route had reached 3,489 violations in its second pass when the kernel's out-of-memory killer stopped it (27 GB), as the test command started beside it; the committed flow still runs one round at the top.
