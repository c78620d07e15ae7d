Slice ECO that keeps the routing
================================

The whole run of 9162a56 (``build/signoff/slice_full_5``) failed on hold in ``u_in.g_queue[7]``, on 35 pins over the 140 ps slew limit and on port skew at SS.
The ECO stage of that run repaired the routed database, took every signal wire off, clock nets included, and routed the whole block again.
We first timed the routed database from before the ECO, then rewrote the stage so that it keeps the wires of every net that it does not touch.
Only the ECO stage and the stages after it were run again, from the same ``routed.odb``, with 6 threads.

Before the ECO
--------------

``routed.odb`` was extracted and timed in one session a corner, with the functional SDC, the way sign-off loads a corner (scratch script, not in the flow):

=======================================  =======================  =======================
Item                                     Routed, before the ECO   After the old ECO
                                                                  (slice_full_5)
=======================================  =======================  =======================
worst setup at SS                        -13.3 ps                 +11.7 ps
worst hold at SS                         -2.6 ps                  -16.4 ps
``g_queue[7].entry[3]/SI`` hold at SS    +41.8 ps                 -16.4 ps
``g_queue[7]`` register clock at SS      380.1 ps                 439.1 ps
last chain buffer's load                 2.8 fF                   11.5 fF
pins over 140 ps at SS                   25 (two on a gate's      35 (worst 322 ps)
                                         clock, 155.7 ps; data
                                         at most 146.2 ps)
``u_low.write_data[30]`` clock at SS     374.6 ps                 370.7 ps
=======================================  =======================  =======================

* Hold in ``g_queue[7]`` and the long slew pins came with the old ECO.
  It added, moved or resized 1,825 cells, its legalization moved cells by up to 17.8 um, and after its whole reroute the last buffer of the gate's delay chain drove 11.5 fF in place of 2.8 fF.
* Port skew was already there before the ECO.
  The 16 registers over the limit are all among ``u_buffer.g_bank[0].u_low.write_data[29]`` to ``[58]`` and arrive within 1 ps of each other.
  ``write_data[30]`` is clocked by the gate copy ``u_in.u_input_gate.u_icg_copy1``, through its two-buffer delay chain and two tree levels below the gate.

Gated branches
--------------

Every one of the 81 gates and gate copies clocks its registers late.
On ``routed.odb`` the median register below each gate came 13 to 85 ps after the median of the 2,976 registers that no gate drives (324.0 ps, with the late derate).
The tree stage sizes each gate's delay chain from the arrival at the loads of the gate's output net, and once the tree is built those loads are the gate's first tree buffer, two levels above the registers.
The chains are therefore one or two stages too long.

The ECO stage now measures each gate at its registers and takes one chain stage off, nearest the gate, for every 30 ps that the gate's median register is late.
On ``routed.odb`` that removed 68 chain buffers from 66 gates (two stages from ``u_in.g_queue[10].u_gate.u_icg`` and ``u_in.u_input_gate.u_icg_copy10``).
The tree stage itself was left as it is, since a new tree needs a new detailed route (27 minutes), and its measurement is still to be fixed.

ECO stage
---------

The stage now runs:

* extraction of ``routed.odb`` in an OpenROAD session of its own (``flow/scripts/extract.tcl``), read for both corners;
* the chain trim above, the ICGx4 swap of gate copies over 80 ps, and repair of slew, setup and hold with 10 ps margins;
* ``detailed_placement`` with every unchanged cell set LOCKED, and PLACED again after it, so only new and resized cells move;
* ``odb::dbWire_destroy`` only on nets whose pins changed or whose cells were added, moved or resized, then ``global_route -end_incremental`` and ``detailed_route``;
* a second round of the same on the first round's extraction, then the SLVT swap after the last route.

Three router traps came up on the way:

* Extraction in the ECO's own session rewrites the wires and drops the router's patches.
  The router then found the kept nets broken and crashed (``Error: checkConnectivity break, net xbar_cell[247]``, then a segmentation fault).
  This was also the cause of the crash after ``checkConnectivity break, net scan_in[6]`` that had made the stage route the whole block again.
  Extraction now runs in a separate session on the database as written.
* In its second pass the router stopped on a pin of a net that the ECO did not touch:

  .. code-block:: text

     [ERROR DRT-1231] Pin u_buffer.g_bank\[0\].u_high.write_data\[60\]$_DFF_P_/SE does not have access point

  The stage takes the wires of that pin's net off (``net2108``, a scan-enable branch) and routes again.
  The error reaches Tcl as ``DRT-1231`` alone, so the stage reads the pin from the router's messages (``utl::teeStringBegin``).
* The route then settled at 109 violations (44 shorts, 30 end-of-line keep-outs, 18 spacing, 12 cut spacing) between kept wires and the new hold buffers' nets on M2 and M3, and no later pass took them up.
  The stage takes off the wires of every net in the router's report and routes once more.

The first round's repair added 29 slew buffers, 291 hold buffers and resized 41 cells.
Its new nets had no parasitics during the repair, and one new buffer (``wire11440``, ``BUFx2``, five loads) drove 254 ps of slew once routed, hence the second round.

The first round then routed with the same 109 violations after every cleanup: taking off the wires of all 110 nets in the report and routing again left 109, twice.
In the router's report of the run at 19:12, 19 of them are spacing to the VDD and VSS straps on M3 and M4 beside new hold buffers (``net11408`` at x = 49.68 um, ``net11526`` at x = 157.49 um), and the rest lie between a new net and an old one beside new hold buffers. Since rerouting both nets changed nothing, kept signal wires are not the cause.
In that run the stage would have stopped after its fourth attempt, and the second round was never reached.
We stopped the run at 20:37, in the router's fourth attempt, since it could not end clean and the rebuild had to be done by 21:00.
The stage now ends the attempts once the count does not fall and goes on, so that sign-off's routing check judges what is left, and its SLVT swap takes its 10 ps margin and 20 ps hold guard in picoseconds (given in seconds, they had swapped only failing paths, with no hold guard).
Neither change has been run yet.

Not adopted
-----------

The stage is not in the flow yet.
With it, ``make rseq_slice-gds`` stops at the ECO, and the top is being built on the views of the slice's final database of 9162a56.
The flow therefore keeps the ECO stage of 9162a56, with its whole reroute, and the stage described here stands as written in 48e63c2, together with ``flow/scripts/extract.tcl``.
Its edits and legalization were later kept, with a whole reroute in place of the incremental one (record "Slice ECO with locked legalization and a whole reroute").

Results
-------

The figures below are from the first round's database (``build/rseq_slice/eco.odb`` of the run at 19:12, which wrote it with the 109 violations), extracted and timed one corner a session in the same way as ``routed.odb`` above.
They show what keeping the routing does to timing, and are no sign-off figures.

===========================================  =======================  =======================  =======================
Item                                         Routed, before the ECO   Old ECO (slice_full_5,   Kept routing, first
                                                                      sign-off)                round (own timing)
===========================================  =======================  =======================  =======================
worst setup at SS                            -13.3 ps                 +11.7 ps                 +4.2 ps, TNS 0
worst hold at SS                             -2.6 ps                  -16.4 ps                 +15.9 ps
worst hold at FF                             -3.1 ps                  -11.4 ps                 +7.2 ps
pins over 140 ps at SS                       25                       35                       22 (worst 253.7 ps)
pins over 140 ps at FF                       4                        9                        8
``g_queue[7].entry[3]`` clock at SS          380.1 ps                 439.1 ps                 354.0 ps
``u_low.write_data[30]`` clock at SS         374.6 ps                 370.7 ps                 350.8 ps
router violations                            0                        0                        109
cells added, moved or resized                none                     1,825                    358 (511 nets rerouted)
===========================================  =======================  =======================  =======================

The own timing is not sign-off's. On ``routed.odb`` it read hold -2.6 ps at SS where the flow's two-corner session read -3.8 ps.
The clock figures include the 5% late derate.
Hold and setup are met in the first round, and the two gated registers above come 24 and 26 ps earlier.
Slew is not: 22 pins over the limit at SS, 5 of them on the net of ``wire11440``, which the second round was written to mend.

Commands
--------

* ``make rseq_slice-eco THREADS=6`` at 747f23f and its working copy, logs ``build/rseq_slice/eco.log`` (runs at 18:44, 18:55, 19:12, 19:43 and 20:07; the one at 19:43 was ended from outside with SIGTERM in the router's third attempt).
* Each router attempt took 5 to 6 minutes, with 2 of them in pin access; the repair before it took 4.

Router violations, second look
------------------------------

After the stage was rebuilt with a whole reroute, we ran this stage's first round once more in a scratch folder, from the same ``routed.odb`` and with the script of 11da235 stopped after its second route attempt.
It gave the same 109 violations, and the count stayed at 109 from the router's third pass to its sixty-fourth:

.. code-block:: text

   [ERROR DRT-1231] Pin u_buffer.g_bank\[0\].u_high.write_data\[60\]$_DFF_P_/SE does not have access point
   ...
   [INFO DRT-0199]   Number of violations = 109.

The report's markers were read against the database with a scratch OpenDB script:

* 19 markers are against VDD or VSS, 15 on M3 and 4 on M4.
  The slice has no M3 or M4 straps, so these are the landing pads of the V2 to V4 stacks under each M5 strap.
  Every one lies within 0.05 um of a strap column's centre, beside the net of a new hold or repair buffer.
* The new and resized cells are not placed under the strap columns more often than the others: 123 of the 358 have a signal pin within 0.15 um of a column's centre, against 9,761 of all 31,167 cells.
  Buffers whose pins cannot be reached under a strap are therefore not the cause by themselves.
* The other 90 markers (shorts, end-of-line keep-outs and cut spacing, mostly on M2) are between a new net and a kept one.
  The router did rework kept nets: of the 75 kept nets in the report, 53 have other wires than on ``routed.odb``, and most of them are nets that the hold buffers split.
* The whole reroute of the new stage, with edits of the same kind and the same locked legalization, ended clean in its sixth pass.
  The placement of the new cells can be routed, so the cause lies in routing from the kept wires, and we have not found which shapes the router could not move.

The scratch run took 27 minutes, and its database and report stay in ``build/scratch_keep``.

Not checked
-----------

* No whole sign-off run was made on the new stage, and ``signoff/pending`` keeps the figures of slice_full_5.
  ``make targets`` and ``make b0-count`` were not run.
* The final stage, the GDS and the views were not rebuilt, so ``build/rseq_slice/final.odb`` and the views are still those of 9162a56.
* Port skew was not judged by sign-off after the trim.
  The registers of the worst gate copy moved 24 ps earlier, to within the 44.4 ps of a mean near 313 ps, but the mean moves with them.
* The cause of the 109 router violations was not found (section Router violations, second look).
* The tree stage still sizes the gate chains to the first tree buffer, and a new tree would need the same trim until that measurement is moved to the registers.
