The slice's fourth layout on the mended RTL, and the top started on its views
============================================================================

The slice's third layout on the mended RTL (7c0bd7c) had not left its global route when the last record (``runs/2026-12-27-three-rtl-mends.rst``) was written.
This record finds the cause, lays the slice out a fourth time, mends two clock misses in its ECO stage, and starts the top on its views.
Every figure below names its run; the builds are under ``build/`` of the session (not committed).

The third layout's global route
-------------------------------

The third layout read setup +9.0 ps and hold +6.5 ps after the clock tree on placement estimates.
Its global route took 19 minutes, against about two on the other layouts, and read -170.7 ps of setup and -97.3 ps of hold on global-route parasitics.
The same database after that route, timed on placement estimates, read +9.0 and +6.5 ps, so the wires made the difference.
Its guides were 2.09 times the nets' half-perimeter, against 1.99 on the second layout, and nets of 20 to 50 um had guides of 260 to 420 um.

The tree stage's database was routed again in scratch folders, at 4 threads:

* With a layer adjustment of 0.15 in place of the flow's 0.25, the first route took two minutes and read -110.2 ps and -12.9 ps. Repair reached +5.1 ps of setup and +3.5 ps of hold. The incremental reroute after it then gave nets of 20 um guides of up to 390 um across the die, and -291.9 ps.
* Routed again in full from that repaired database, the route ended in congestion (GRT-0116) after 14 minutes. 35 gcells overflowed horizontally, all between x 139.6 and 152.2 um and below y 13.1 um.

That is the strip below the two middle payload banks, which abut at x 143.6 um with no column between them.
The strip carries the east-west routes between the two datapath columns and the western logic.
The third placement had filled it within 9 um of the abutment to 78% (169.7 um2 of cells in 217.5 um2).

The fourth layout
-----------------

The slice's floorplan now puts a soft placement blockage over that part of the strip (x 134.65 to 152.58 um, y 0.54 to 12.67 um), which keeps global placement out (f713b93).
The placed slice has 19.1 um2 of cells there, which the legalizer put in.
Placement ended at a weighted congestion of 1.0748 (third layout: 1.1036), and the clock tree at +10.9 ps and +8.6 ps on placement estimates.

The global route ran as two scratch runs from the tree's database at 4 threads, one with the flow's adjustment of 0.25 and one with 0.15:

==========  ===================  ===================  ==================
Adjustment  before repair        after repair         guides / HPWL
==========  ===================  ===================  ==================
0.25        -51.4 ps, -22.1 ps   +4.8 ps, +6.6 ps     1.98
0.15        -20.3 ps, -15.4 ps   +5.1 ps, +7.4 ps     1.95
==========  ===================  ===================  ==================

Setup comes first in each pair, then hold. Each run took about ten minutes.
The flow keeps 0.25, with which the earlier layouts' detailed routes came out clean.
The run with 0.25 became the build's global-route database, and ``make build/rseq_slice/grt.stamp`` wrote its stamp.
A rebuild routes again at the flow's 8 threads and gives a database of the same kind, not the same one.
The detailed route at 8 threads ended with no violation in 21 minutes.

Clock misses and the ECO stage
------------------------------

The ECO stage first read -4.2 ps after its reroute and moved 189 cells to SLVT.
The whole run on that database failed clocks alone among the items that had run when it was stopped:

.. code-block:: text

   fail slew/func/TT: 70.931 ps (at most 60), u_park.entry[141]$_DFF_P_/CLK; 33 of 4440 pins over

The 33 pins hang on five gated leaves, nine park entries on one of them.
The leaf's BUFx12 output read 16.1 ps at TT, so the wire made the slew.
The top's ECO rounds split such nets from their second round.
That loop is now the procedure ``split_slow_clock_nets`` (c6b409f), which the slice's ECO stage calls ahead of its repair.

On the same routed database the ECO stage then split six nets: the five leaves and one tree net at 109.4 ps on its own extraction.
It ended with 771 cells moved to SLVT (from -20.6 ps after its reroute).
The whole run (``build/signoff/slice_v4_split6``) passed every item but clocks, among them drc, lvs, equivalence, rtl, gate-level simulation, mutants, electrical and slack (setup +10.8 ps, hold +7.7 ps).
Its clocks item failed on the port skew alone:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.048932 ns (at most 0.0444), u_buffer.g_bank[0].u_low.write_data[22]$_DFF_P_/CLK at 0.3682, mean 0.3193; 6 of 578 port registers over

The whole run before the splits had passed every clock and electrical limit but the 60 ps at TT.
The late register was taken to hang below the split tree net, and the slice was made to split only nets over 62 ps at SS on register clock pins, the five leaves (11f1f8e).
That reading was wrong.
The ECO stage on that rule split the five leaves and moved 718 cells to SLVT (from -26.8 ps after its reroute), and the whole run (``build/signoff/slice``) failed the same item on the same register:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.047487 ns (at most 0.0444), u_buffer.g_bank[0].u_low.write_data[22]$_DFF_P_/CLK at 0.3668, mean 0.3193; 5 of 578 port registers over

Traced in the final database, that register's clock comes from the repeater on the leaf of the input gate's copy 10 (``clock_repeater13142``), one of the five leaves, which clocks the payload buffer's write-data registers, port registers all.
The gated-branch trim of the ECO stage runs before the split, so it did not see the repeater's delay on that leaf.
Every other item passed: lock, placement, size, grid, structure, design, crossings, equivalence, lvs, parasitics, electrical (worst data pin 129.8 ps at SS, ``_34003_/B2``), slack and corners (setup +11.2 ps at SS; hold +6.9, +11.7 and +10.2 ps at SS, TT and FF in both modes), exceptions, constrained and sdc.
The rest of the run passed too: routing, power, bench, macros, coverage, ir (0.37% on each rail), drc, rtl, gate-level simulation and mutants.
Its mutant draw caught 27 of 30 and 19 of 20 in control. The survivors are #2 (``rseq_park.sv`` line 131, a park entry's keep term stuck at 0 in ``u_park.busy``), #7 (``rseq_slice_stats.sv`` line 26, the reset of ``stat_drop_late`` stuck inactive), #17 (``rseq_state_array.sv`` line 183, the rebuild of ``oldest_tick`` after a release stuck off) and #107 in control (``rseq_release.sv`` line 343, ``late_valid`` stuck at 0).
#17 and #107 mean that no bench phase sees a wrong oldest tick after a release; none of the four has a better test yet.
The run ended in SIGNOFF FAIL on clocks alone (27 passed), and its record was not kept in ``runs/signoff.csv``.
``make rseq_slice-scan-shift-final`` on that database shifts every chain (8 chains of 555 flops, inverting, 572 bits checked on each) and rejects its bad cases.

A mend that fits the cause is to split the slow leaves before the gated-branch trim, so that the trim takes a delay stage off a leaf that the repeater makes late.
It has not been written or run; each ECO stage of the slice takes about 30 minutes and each whole run 35 to 45 minutes, and the session ended first.

The top on the fourth layout's views
------------------------------------

A top started on the second layout's views (``make -o`` on the slice's files, so that the slice was not rebuilt) ended its global route in congestion (GRT-0116) after 100 iterations.
Three gcells at the northern slices' pin edges overflowed by one: M5 capacities of 1, 0 and 4 against usages of 2, 1 and 5.
With M5 kept at no adjustment, one gcell was left, at capacity 0 and usage 1, at the pin of slice 1's ``xbar_cell[24]``.
The top's first route now allows overflow, and ``check_pin_edge_overflow`` stops the stage if an overflowing gcell lies more than a gcell from a slice's pin-edge row, or if more than eight overflow (3b151d6).
Run by ``tclsh`` on that route's report, the check passes (one gcell, none away from the edges). On a report with one gcell in the spine it fails.

On the fourth layout's first views the top's global route ended with no overflow in about nine minutes.
It read -40.7 ps of setup before repair and +5.0 ps after, and -21.7 ps of hold, which the flow leaves to the ECO.
On the views after the six splits it read -88.2 ps before repair and +5.9 ps after, hold -37.2 ps, again with no overflow.
Each time the slice's views changed, the top was stopped and started again from its floorplan.

On the final views of the fourth layout (the five leaf splits) the top's global route again ended with no overflow: -67.3 ps of setup before repair and 0.0 ps after it, with hold at -30.0 ps left to the ECO.
Its detailed route had started when this record was written; its ECO rounds, final stage and whole run had not.

Not run or open when this record was written
---------------------------------------------

* The slice's port skew: five port registers below the split leaf of the input gate's copy 10, 47.5 ps after the mean at SS against 44.4 ps.
* The top's layout on the slice's final views past its detailed route, its ECO rounds, its whole run and its own checks (targets, flat timing, scan shift, the floorplan check on the placed top). If the slice changes again, its views change and the top starts again from its floorplan.
* The B0 of both levels on the new A0; ``make rseq_slice-b0`` was started twice on the fourth layout at 4 threads and stopped in its first round each time, to keep memory and cores for the A0 runs. ``b0_margins`` needs the B0 slice.
* Better tests for the slice's four surviving mutants (#2, #7, #17, #107).
* ``make rseq_slice-targets`` on the fourth layout.
* ``make bench-sizes``, which fails at 64 sources in one phase of the ``timeout`` run, as before the mends.
