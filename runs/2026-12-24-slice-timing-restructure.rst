Slice: RTL restructuring of the check, update and pick to placement at 0.888 ns
==============================================================================

The first placement of ``rseq_slice`` missed setup by 326 ps (see the record of the first placements).
We rebuilt that baseline and then restructured the RTL in five steps, each placed by the flow (``make rseq_slice-place``) with ideal clocks and placement parasitics at SS, scan flops and clock gates in, before any ``repair_timing``.
Each run used its own build folder and an export of the RTL (``BUILD_DIR=build/vN RTL_DIR=build/rtl_vN``).
Figures from these runs name the build folder.

Cause
-----

The baseline paths were long chains of two- to five-input ORs and ANDs, 25 levels or more:

.. code-block:: text

   Startpoint: u_check.update_valid$_SDFF_PN0_
   Endpoint: u_release.update_base[6]$_SDFFE_PN0P_
     18    35    87 v place15463/Y (BUFx6f_ASAP7_75t_L)
      1    91   246 v _25118_/Y (OR5x1_ASAP7_75t_L)
      2    56   342 v _25132_/Y (OR4x1_ASAP7_75t_L)
   ...
                -326   slack (VIOLATED)

They ran through the request OR and the round-robin pick, the 64:1 select of ``expected`` after the arbiter, the check's 64:1 state read and subtraction, and then the late enables (store, pick, skip taken) fanning out to every source's state.
ABC maps the wide ORs and carries as chains because its own estimate of these paths lies far below the period.
Setting its delay target to 650 or 450 ps in a private build changed no cell of the netlist, so the fix had to come from the RTL structure.

Changes
-------

* The state array is written only from registers. The check's presence set, first-cell ``expected`` and wait-tick restart land one edge after the check, from its result register, with bypasses to the next check and to the pick.
* The update register holds a one-hot select, and the released sequence number is read back from the array. The ready bits are computed from each source's own next state.
* The check starts from a snapshot of its source's state read a cycle ahead, and forms its window flags for the three possible ``expected`` values in parallel, with no carry chain.
* The pick is a two-level round robin over eight groups of eight sources.
* A skip waits one cycle in the offer stage and then takes the update register while the pick is held off. A cell of its source stored or parked in that cycle cancels it from the result register.
* The free-slot search starts from registered group flags, the header queue keeps its head in a register, and the parking store offers its candidate from a register.
* A few nets are kept apart in synthesis (request bits, group ORs of the state reads, header decodes, the tick increments), so that ABC maps them as trees.
* A source with a parked cell back inside its window is no longer blocked for the timeout, as the interface note states. The new unit test ``parked_expected`` covers 64 starting phases at TIMEOUT.TICKS = 0. It passes on the old and the new RTL, and with the fix taken out, so we did not reproduce a lost cell; the fix follows the interface rule.

Results
-------

==========  ==========================================  ========  ==========  =========  ===========  ======
Run         RTL                                         WNS (ps)  TNS (ns)    Hold (ps)  Utilization  Cells
==========  ==========================================  ========  ==========  =========  ===========  ======
baseline    1ce4bd9                                     -326.4    -398.9      -6.6       57%          22,591
v1          result register, one-hot update, 2-level    -230.3    -68.6       0.8        56%          24,394
v2          snapshot read, registered group flags       -235.0    -36.2       -8.6       56%          25,508
v3          parallel offsets, one-hot queue read        -248.2    -22.0       -2.1       56%          25,502
v4          window flags, queue head register           -88.7     -2.5        3.3        56%          26,206
v5          kept request and tick nets                  -134.3    -2.6        3.3        56%          26,530
v6          registered parking candidate                -2.5      -0.006      3.6        56%          26,540
==========  ==========================================  ========  ==========  =========  ===========  ======

v4 is commit 037287b (run at 4 threads, ``build/v4``), and v6 is commit a4b21a1 (8 threads, ``build/v6/rseq_slice/place.log``).
Hold is the flow's worst hold slack before any hold repair.
The four endpoints left in v6 are bits of the queue head register, reached from ``u_check.result_match`` through the stall and the pop.

Cells are after synthesis at 64 sources. The slice grew by 17% over the baseline, mostly for the ready-bit logic of every source, the snapshot read port and the parallel flags.

The RTL of v6 synthesized with ``TRACKED_SOURCES`` set to 56 in a private export (``build/ns56``) gives 24,633 cells, against 26,540 at 64 sources.

Floorplan
---------

We tried a second floorplan with the payload banks at the east end above the pin cluster and the index macros at the west edge, facing the sequencing logic between them (``build/fpcopy``).
It shortened the cell buses and the datapath columns filled, but the pick spread out over the wider logic area:

=======  ========================  ===================
RTL      WNS / TNS, floorplan kept  WNS / TNS, banks east
=======  ========================  ===================
v3       -248.2 ps / -22.0 ns      -226.9 ps / -27.4 ns
v4       -88.7 ps / -2.5 ns        -146.1 ps / -4.4 ns
=======  ========================  ===================

We kept the committed floorplan.

Not checked
-----------

* No ``repair_timing``, clock tree or routing was run, so the figures carry no clock skew and no routed parasitics.
* The pipeline model (``model/``) described the previous cycle design when these runs were made. It was brought to the new design afterwards and passes at one source (see Models of the resequencer, Pipeline model); two sources did not finish within five minutes, so the two-level pick and its fairness rest on the benches alone.
* Mutants, coverage and the scan shift simulation were not run on the new RTL.
