Top: ECO rounds on the routed extraction (runs 13 to 15)
=========================================================

Run 12 left the top with setup -9.5 ps and hold -25.6 ps at SS, and 91 pins over the slew limit.
Runs 13 to 15 add rounds to the top's ECO (``flow/scripts/eco_post.tcl``, ``rseq_top_ECO_POST_ROUNDS``), each on the database of the round before it.
Run 13 is the first of them on run 12's ECO database, run 14 the second on run 13's, and run 15 the third on run 14's.
Each ran by hand with the command line that ``make`` gives its round (``ECO_POST_ROUND=N``, 12 threads for run 13 and 10 for the others), in a build folder of its own, followed by ``make rseq_top-gds`` from the ECO database.

Clock nets without parasitics in the ECO
----------------------------------------

The ECO's first pass read setup +10.0 ps at ``egress0_cell[0]`` after its SLVT swaps, where the final stage read -9.4 ps on the same database.
Reading the final stage's order of SPEF, SDC and SPEF in a scratch session, with and without placement estimates first, gave -9.4 ps both times, so the order was not the cause.
The ECO's log held over 1,000 lines of this kind, and the final stage's none:

.. code-block:: text

   [WARNING STA-1652] build/rseq_top/eco_post_routed.spef line 288741, pin clk_gate31_leaf4:452 not found.

2,057 of the top's nets are named like an instance, because the tree stage names a clock buffer and its output net alike.
A SPEF reader takes the nodes of such a net for pins of that instance, so the ECO timed those clock nets without their wires.
The final stage renames them before extracting, and the ECO extracts the routed database in a session of its own, where they were not renamed.
The first pass therefore balanced the tree and repaired hold on clock arrivals without those wires.
Run 12's hold misses after its reroute fit that, but they were not traced path by path to it.

The new rounds rename the nets, write the copy that they extract, and check the annotation (``Found 0 unannotated drivers``).
The round then read -9.4 ps and -25.6 ps at the start, sign-off's figures.
The first pass (``eco.tcl``) still extracts without renaming, because runs 13 to 15 stand on its result in run 12, and is left for the next rebuild of the top.

Round 1 (run 13)
----------------

* The slices stand 0.57 um above the die's south edge and 0.63 um below its north edge.
  The router had run three nets 194 um along those strips on M2, under the slices' outline, where no repeater can stand (``wire57755/A`` at 353.8 ps).
  The round closes M1 to M5 there with obstructions and routes the four nets that run along them again, connecting each driver anew so that the incremental global route takes them.
* ``repair_design`` put 53 buffers in 53 nets, ``repair_timing`` mended 209 setup endpoints (58 resized, 5 buffers) and 1,920 hold endpoints (1,924 hold buffers), all on the extraction of run 12's route.
* Cells not changed were locked for legalizing (29.4 um the largest move).
  The wires of 32,505 nets were taken off: those at the 2,323 new, moved or resized cells, and the data nets at cells within a micron of them.
  Clock nets kept their wires.
  The detailed route went from 30,317 violations after its first pass to 0 (about 40 minutes at 12 threads).
* 148 SLVT swaps followed on the new extraction.

The final stage reads setup +8.2 ps and hold +7.8 ps, and every slew pin left is a clock pin (56 at SS, up to 190.2 ps).

Run 13 in sign-off (``build/signoff/top_run13``):

====================================  ==============================  ===============================
Check                                 Run 12                          Run 13
====================================  ==============================  ===============================
slack, both modes, three corners      setup -9.5 ps, hold -25.6 ps    every item passes
slew pins at SS                       91 (353.8 ps)                   55, all clock pins (190.2 ps)
port skew at SS                       48.3 ps, 4 registers            48.5 ps, 4 registers
                                                                      (``g_plane[3].u_ingress.link_up``)
register clock pins over 60 ps, TT    23 (92.1 ps)                    23 (92.2 ps)
====================================  ==============================  ===============================

``slack`` still reads FAIL, but only because the pending row ``rseq_top:slack`` now names nothing that fails, and the row is removed.
``drc`` finds 2 markers of M4.S.2 (40 nm horizontal spacing) at 256.69, 97.69 um, where a 9 nm M4 piece of ``net37535``'s pin access lies in slice 3's pin strip, beside a wire of the slice.
The round had routed that net again, and run 12 had no marker in the same 256 sampled windows.
Sign-off's power reads 459.1 mW, as run 9's did, so run 12's 181.2 mW was not the design's.
The other checks pass, ``levels`` with ``slice_full_7`` linked into the build folder.
The verdict is ``SIGNOFF FAIL ... 24 passed; failed: drc, slack, record; open: routing, clocks, electrical``, and ``record`` failed only because ``runs/signoff.csv`` held run 9's figures.
A second whole run with ``--record`` (``build/signoff/top_run13_record``, 90 minutes at ``-j 4``) wrote run 13's figures to ``runs/signoff.csv`` and gave the same results.
Both runs read the pending rows of run 12, so ``slack`` failed on the stale row and ``drc`` had no row.
With the rows now in ``signoff/pending`` the same results would leave ``drc``, ``routing``, ``clocks`` and ``electrical`` open, which was not run.

The own checks on run 13:

* ``make flat-sta`` with ``slice_full_7`` passes all four sessions: setup +7.0 ps and hold +9.9 ps at SS, hold +7.8 ps at FF in ``func``, and +9.9 and +7.8 ps in ``shift``.
  Flat timing now agrees with sign-off within 2.6 ps.
* ``make rseq_top-scan-shift-final`` passes on every chain (48 chains, 28,247 flops through the slice copies), and each bad case fails as it must.
* ``make targets LEVEL_CHECK=rseq_top`` fails on the hold-buffer share, 16,043 buffers and 11.7% of cell area (run 9: 17,093 and 12.4%), and on 101 of 14,406 clock pins over 100 ps at SS (run 9: 267).
  SLVT is 1.5% of cells, and the drop summed over both levels is 2.59% (VDD) and 2.29% (VSS).
  The port registers' insertion spreads by 54.5 ps on the plane ports and 28.8 ps on egress.
* ``make b0-count B0_LEVEL=rseq_top`` estimates 867 B0 changes against 2,127 (3% of 70,901 instances), with no hold endpoint under B0's 10 ps of uncertainty and 867 nets over 100 ps.

Round 2 (run 14)
----------------

The clock pins over the limit sit on two kinds of net.
Tree nets of 130 to 240 um join the spine to the east column (``clknet_5_28_0`` drives two delay buffers 150 um away, at 190 ps), and the gated nets of port 2's egress entries and of the crossbar's ports 1 and 3 reach 60 to 90 um from their gates.
Their wires are RC-limited, so a stronger driver would not help.
From the second round on, a clock net whose sinks see over 120 ps at SS gets a BUFx12 halfway to its far sinks, and the round then repairs as before.

.. code-block:: text

   ECO: clknet_5_28_0_clk_registers at 190.2 ps, 2 of 10 sinks beyond 93.1 um take a repeater at (335.8, 183.1)
   ECO: g_port\[2\].u_egress.g_entry\[4\].entry_clock at 168.4 ps, 7 of 8 sinks beyond 57.5 um take a repeater at (385.8, 129.2)
   ECO: 13 clock nets split

The round then mended 11 slew nets (14 buffers), 32 setup endpoints (-13.2 ps, 20 resized, 2 buffers) and 225 hold endpoints (-6.4 ps, 168 hold buffers).
It took the wires off 10,066 nets and routed them from 18,050 violations after the first pass to 0, and made 40 SLVT swaps.
The final stage reads setup +1.2 ps and hold -0.8 ps (four scan links in ``g_port[2].u_egress.g_entry[0]``, whose gate the round split), and no pin over the slew limit.

Run 14 took three attempts.
The first was killed for lack of memory in its second router pass, beside the sign-off of run 13 and another top route.
The second also cloned the leaf buffers whose registers saw over 68 ps at SS and moved the far half of their registers to the copy, made by database calls beside the incremental global route.
Its setup repair then stopped with GRT-0703, so the clones were taken out again, and the register pins over 60 ps at TT stay open.
The round's files were named ``FF*`` in the third attempt, because the round's prefix shared its variable with the kit script's corner tag, and were renamed by hand to the names that the fixed script gives.

Round 3 (run 15)
----------------

The third round is the same script on run 14's database, so that hold is repaired on the routed clock repeaters.
It found no clock net to split, repaired 3 setup and 187 hold endpoints (59 hold buffers), and took the wires off 5,892 nets.
Its detailed route stopped twice in the first pass, at the same pin:

.. code-block:: text

   [ERROR DRT-1231] Pin g_port\[3\].u_egress.g_entry\[5\].entry_cell\[251\]$_DFF_P_/SE does not have access point

The second attempt wrapped the route in a retry that reads the pin's name from the session's log, takes its net's wires off and routes again.
The message reaches the log only when the session ends, so the retry found no name and stopped, and it was taken out again.
The top's B0 trial on run 12 stopped on the same error at another SE pin of ``g_port[3]``'s egress entries, so the pin access there is the likely cause rather than this round's cells, which was not checked further.

The flow keeps one round (``rseq_top_ECO_POST_ROUNDS := 1``), which makes run 13.
Rounds 2 and 3 run when the variable names them.

What was not checked
--------------------

* Run 14 has no sign-off run, only its final stage's reports, and run 15 has no database.
* Runs 13 to 15 start from run 12's ECO database, which is run 8's route with the first pass of d9aae13.
  The rebuild that ``make`` would make from the tree stage on, with the rounds in sequence, was not run.
