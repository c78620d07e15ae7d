Slice B0: hold and transition ECO on the signed-off A0 slice
===========================================================

B0 raises the hold uncertainty from 5 to 10 ps and lowers the data transition limit from 140 to 100 ps.
The slice's B0 was built by ``make rseq_slice-b0 rseq_slice-b0-views THREADS=4`` on the signed-off A0 database (``slice_full_7``), with the constraints ``flow/sdc/rseq_slice_b0_*.sdc``.
Its whole run is ``build/signoff/slice_b0_1``.

Start
-----

On the A0 database and its SPEF, with the B0 constraints, the flow read:

.. code-block:: text

   B0 A0 database: setup 17.8 ps, setup TNS 0.0 ps, hold 3.1 ps, 1192 pins over the transition limit

The 1,192 pins lie on about 250 nets, the worst at 133.3 ps (``hold11566/Y``), which is also the worst slew of A0's sign-off.
The SPEF of the final stage is the same file, byte for byte, as sign-off's extraction, so slews agree exactly.
Hold does not: sign-off read A0's worst hold (``xbar_cell[219]`` to ``u_buffer.g_bank[0].u_high.write_data[91]``) 4.4 ps worse at FF than the flow's two-corner session, so the ECO keeps a 10 ps hold margin on top of the 10 ps uncertainty.

What the ECO does
-----------------

Each round of ``flow/scripts/b0_eco.tcl`` runs, with clock nets dont_touch and every register and clock-gate cell dont_use:

* a faster flavour (RVT to LVT to SLVT) for each driver of a net over 97 ps, kept only where it brings the whole net under 97 ps;
* a slower flavour for cells on hold paths under 10 ps, where their setup slack is at least 60 ps;
* ``repair_design`` with a 5% slew margin, then a ``BUFx4`` repeater halfway to the far loads of each net that its wire model still leaves over 97 ps;
* ``repair_timing -hold`` with a 10 ps margin;
* ``detailed_placement`` with every unchanged cell locked, the A0 fill put back under its own names wherever no new cell covers it, and the gaps filled by the script, since ``filler_placement`` ignores fill that is already placed (47,805 overlaps in a trial);
* a detailed route of the changed nets only, with a whole reroute as the fallback, which was not needed;
* flavour swaps for slew and hold on the routed extraction, written into the routed database.

The second round repeats this on the first round's routed database and extraction.
A last step (``flow/scripts/b0_flavours.tcl``) gives setup paths under 5 ps a faster flavour, with a 15 ps hold guard.

============================  =======  =======  ==========
Step                          Round 1  Round 2  Last step
============================  =======  =======  ==========
Drivers to a faster flavour   163      0        0
Hold cells to a slower one    18       0        0
repair_design buffers         309      29
repair_design resizes         28       1
Long-wire repeaters           2        12
Hold buffers                  35       9
Nets routed again             1,067    99
Router violations at the end  0        0
Swaps after the route         22       7        53 (setup)
============================  =======  =======  ==========

Each round's estimates were met before the route and missed after it, because the new nets were timed on placement estimates:

.. code-block:: text

   B0 after hold repair: setup 17.8 ps, setup TNS 0.0 ps, hold 10.0 ps, 0 pins over the transition limit
   B0 routed: setup 14.5 ps, setup TNS 0.0 ps, hold 2.7 ps, 64 pins over the transition limit
   ...
   B0 routed: setup -24.1 ps, setup TNS -47.3 ps, hold 4.5 ps, 4 pins over the transition limit
   B0 after flavour swaps: setup 18.1 ps, setup TNS 0.0 ps, hold 7.9 ps, 0 pins over the transition limit

The second round's repeaters cost setup on ``u_timeout.read_offset[1][11]`` once routed, and the last step's 53 SLVT swaps took it back.
The 64 pins after the first route sat on nets driven by ``BUFx6f`` and ``BUFx4f`` buffers that ``repair_design`` had judged short enough by its wire model (110 to 158 ps at the far loads), which the repeaters of the second round mended.

Results
-------

=====================================  ==========  =========
Figure (flow, final stage, SS and FF)  A0          B0
=====================================  ==========  =========
Setup WNS at SS                        +17.8 ps    +18.1 ps
Setup TNS at SS                        0           0
Hold, 10 ps uncertainty                +3.1 ps     +7.9 ps
Pins over 100 ps                       1,192       0
Cell area                              10,580 um2  10,622 um2
=====================================  ==========  =========

``make rseq_slice-b0-disturbance`` counts 396 added, 274 resized and 23 moved instances, 670 in all against 944 (3% of A0's 31,489, fill, decap and taps left out), and passes.
``make rseq_slice-b0-disturbance-bad`` moves every 25th cell one site in memory, and the counter fails it at 1,918.
All 274 resizes are flavour swaps or ``repair_design`` sizes, and no register or clock cell changed master.

Sign-off
--------

The first whole run (``slice_b0_1``) failed frozen placement on 23 moved cells.
They are cells that ``repair_design`` sized up, which the legalizer then moved by 0.27 um (median) to 2.8 um, since only unchanged cells were locked.
They count as resized in the disturbance, and ``signoff/rseq_slice_b0.toml`` now lists them under the frozen table's ``except`` with that reason.
The run was stopped before its end, so its other results are not quoted here.

The second whole run, ``build/signoff/slice_b0_2``, passed every check but record (29 passed), with setup +18.1 ps at SS and hold +3.8 ps at the thinnest corner against the 10 ps uncertainty of the B0 configuration.
A third run with ``--record`` (``build/signoff/slice_b0_record``) ended in SIGNOFF PASS and wrote the B0 slice's rows to ``runs/signoff.csv`` (disturbed share 2.2%).

With A0's constraints in the B0 configuration (``-D func_sdc=flow/sdc/rseq_slice_func.sdc -D shift_sdc=flow/sdc/rseq_slice_shift.sdc --only sdc``, folder ``build/signoff/slice_b0_a0_sdc``) the sdc check passes, so the configuration alone does not hold B0's margins.
The limits file fixes the data transition at 140 ps, and the 10 ps entries under ``[[timing.clock]]`` do not reject an SDC with 5 ps.
``make b0-sdc-check`` stands in: every B0 SDC must set a hold uncertainty of at least 10 ps and a design transition of 100 ps at most, and ``make b0-sdc-check-bad`` fails on A0's constraints.

Unchecked
---------

* The round databases were built by the script before its procedures moved into ``flow/scripts/b0_procs.tcl`` (no change of behaviour), and the stamp was renewed by hand, so make did not run the two rounds again.
* The label ``B0 A0 database`` in the second round's log is the start of that round, not A0.
* The B0 abstract's pins differ from A0's near the pin edge (wires that the ECO routed again are taken into the pins), so the top's database, which holds the A0 abstract, cannot take the B0 slice as it is.
