Top: third and fourth ECO rounds, the slice abstract's pins, and sign-off (runs 14, 16, 16b and 17)
=================================================================================================

Run 13 passed every slack item at sign-off and left clocks, electrical, routing and drc open.
Run 14 added a second round (clock repeaters) and had no sign-off run; run 15's third round stopped in detailed route on DRT-1231.
This record covers a sign-off of run 14's four open classes, the third round that ran through (run 16), the slice abstract's pin shapes taken into run 16's database (run 16b), and a fourth round that routes the nets beside the corrected pins again (run 17).
Each round ran by hand with the command line that ``make`` gives it (``ECO_POST_ROUND=N``), in a build folder of its own copied from the round before, followed by ``make rseq_top-gds`` from the ECO database.

Run 14 at sign-off
------------------

``signoff run --only slack,electrical,clocks,routing`` on run 14 (``build/signoff/top_run14_q``):

* electrical: no pin over the slew limit at any corner (run 13: 55 clock pins up to 190.2 ps).
* slack: hold -0.8 ps at FF in both modes, 6 endpoints, the scan links into ``g_port[2].u_egress.g_entry[0]``, whose gated leaf the second round had split (``clock_repeater60022``, 35 ps later than before).
* clocks: port skew 48.9 ps at SS (8 registers over 44.4 ps, ``g_plane[3].u_ingress.link_up`` at 602.6 ps against a mean of 553.7 ps) and 45.9 ps at TT (4 registers, ``plane0_credit_valid``); 23 register clock pins over 60 ps at TT, 92.2 ps the worst.
* routing: the same 16 end-of-line keep-outs at the slice pin ``xbar_cell[245]``.

Causes read from run 14's database and SPEF, in sessions of one corner:

* The 23 pins over 60 ps at TT sit on 8 gated leaves of 32 registers (``clk_gate31_leaf4`` of the crossbar's port 3 the worst) and one leaf of the register file.
  On those pins SS read 6 to 11 ps above TT, and the round's criterion of 120 ps at SS had passed them all.
* Each late port register sits on a leaf whose delay chain from the tree's balance is longer than its neighbours': ``g_plane[3].u_ingress.link_up`` is clocked through five ``BUFx4`` delay buffers and a ``BUFx8`` leaf buffer.
  The round's own timing read the deviations about 12% above sign-off's (54.8 ps against 48.9 ps).
* The 16 end-of-line markers stand at the inner end of ``xbar_cell[245]``'s pin, 6.648 um into each slice, where no top wire reaches: the top's wire enters the pin by 64 nm only.
  In the slice, the pin's M5 wire ends in a VIA45 whose M5 pad runs 11 nm past the wire's end.
  The abstract wrote the wire as the pin and the pad as an obstruction, so the check saw the pin's end against an obstruction of another net.
  Of the abstract's 566 pins, only this one has such a pad.

Round 3 (run 16, on run 14)
---------------------------

What the round script gained for it:

* The detailed route runs in sessions of its own (``flow/scripts/eco_drt.tcl``).
  When one stops with DRT-1231, the round reads the cell from that session's log, which is complete once the session has ended, and starts again with the wires of the signal nets at that cell and at cells within a micron taken off; a cell named twice loses its clock nets' wires too.
* From the second round on, a clock net whose register clock pins see more than 62 ps at SS also takes a repeater (before: only sinks over 120 ps).
* From the second round on, the buffers that feed only a leaf of late port registers (its delay chain and its own buffer) take their SLVT twins, same footprint and pins, from the leaf end up, until the leaf's latest port register is within 36 ps of the mean at SS.
  Port registers are those that a port's paths reach directly, leaving out the scan enable, which reaches every register.

On run 14's database the round split 9 clock nets, moved 31 clock buffers of 10 leaves to SLVT, and read the port registers' mean at 584.1 ps:

.. code-block:: text

   ECO: clk_gate31_leaf4_net at 99.7 ps (registers 99.7 ps), 10 of 32 sinks beyond 18.5 um take a repeater at (219.4, 127.2)
   ECO: leaf clknet_leaf_6_clk_registers, port registers latest at +54.8 ps from the mean, now +35.2
   ECO: 31 clock buffers of late port-register leaves moved to SLVT

It then put 7 buffers on slew nets, mended 3 setup endpoints and 242 hold endpoints (68 hold buffers), and took the wires off 9,039 nets.
The first route session stopped at 20% of its first pass on the pin of run 15, ``g_port[3].u_egress.g_entry[5].entry_cell[251]/SE``; the second, with 72 nets at that cell and around it open, routed to 0 violations (32.8 minutes at 12 threads, 26.4 GB at its peak).
No SLVT swap followed.
The final stage reads setup +3.4 ps and hold +2.8 ps.

``signoff run --only slack,electrical,clocks,routing`` on run 16 (``build/signoff/top_run16_q``): slack, electrical and clocks pass (setup +3.5 ps, hold +2.8 ps), and ``routing`` still finds 16 end-of-line markers at ``xbar_cell[245]``, now at the pad's end, 11 nm further in.
The round had added the pad to the pin in the top's database but could not remove the obstruction, so the pad's corners still stood at the pin's new end.

The slice abstract's pins (run 16b)
------------------------------------

``flow/scripts/abstract_pins.py`` now runs on the slice's abstract after the views are written (``make rseq_slice-views`` and the B0 views):

* The via pad at the end of a signal pin's wire leaves the obstructions and joins the pin (one pad, at ``xbar_cell[245]``).
* The router's patches of the pin nets within 2 um of the slice's edge, read from the slice's DEF, join their pins where no pin shape or obstruction of their layer covers them (137 patches; the abstract had none, since they are no path of the wire).

``flow/scripts/refresh_abstract.py`` takes a block's current abstract into a level's database in place of the one that the level was built on: it swaps the instances to the new master where its pins only grow and its obstructions only shrink, and it stops on any other change.
Each ECO round now runs it first.
Run 16b is run 16's ECO database with the abstract of the pad alone taken in this way (no pin shape grew, 1 obstruction dropped, no net touched), then the final stage and the GDS again.
Its routing is run 16's.

Run 16b at sign-off
-------------------

The whole run with ``--record`` on run 16b (``build/signoff/top_run16b``, 84 minutes at ``-j 4``), with the pending rows of clocks, electrical and routing removed:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      5 of 5 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (256.69, 97.69) in rseq_top, (256.68, 97.69) in rseq_top
   SIGNOFF OPEN rseq_top-a0 (not signed off): 28 passed; open: drc

Setup +3.5 ps, hold +2.8 ps, 459.3 mW.

Round 4 (run 17, on run 16)
---------------------------

``drc`` reads 2 markers of M4.S.2 at 256.68 and 256.69, 97.69 um, in runs 13 and 16.
A query of run 16's GDS around them shows the top net ``net37535`` landing a VIA45 at x 256.693 um, 18 nm from an M4 piece of the slice at 256.620 to 256.675 um.
That piece is the router's patch on the slice's ``egress_cell[124]`` wire (``NEW M4 ( 153180 348 ) RECT ( -55 -12 0 12 )`` in the slice's DEF), which the abstract left out, so the top's router could not see it.

With the patches in the abstract, the pins grow over shapes that were no obstruction, so ``refresh_abstract.py --reroute`` names each top net with a wire on that layer within a routing pitch of a new pin shape, takes its wires off, and the round connects its pins again inside the incremental global route.
On run 16's database that is 7 nets, ``net37535`` among them.
The fourth round (run 17) is the same script on run 16's ECO database.
Its first attempt stopped in ``repair_design`` with EST-0104 (inconsistent parasitics state): with no clock net to split, nothing had brought the estimator up to date after the port-register swaps.
The round now estimates again and reads the extraction again after those swaps.

The round found no clock net to split and moved 1 clock buffer of a port-register leaf to SLVT (``clknet_leaf_61``).
It put 3 buffers on slew nets, mended 2 setup endpoints and 93 hold endpoints (81 hold buffers), and took the wires off 4,378 nets.
The route ran in one session, to 0 violations, in 43.5 minutes at 8 threads (24.4 GB at its peak), beside run 16b's sign-off.
The final stage reads setup +1.5 ps and hold +7.9 ps.
A query of run 17's GDS finds no top shape on M4 near the patch at 256.62 to 256.675 um any more.

Run 17 at sign-off
------------------

The whole run with ``--record`` (``build/signoff/top_run17``, 80 minutes at ``-j 4``), with the drc row removed from ``signoff/pending``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 256 of the die's 1276 windows; --seed draws others
   SIGNOFF PASS rseq_top-a0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +0.7 ps and hold +7.9 ps at sign-off, 10,090 um2 of cells, 1,066,700 um of wire, 459.3 mW.
Port skew is 34.4 ps at SS, 37.3 ps at TT and 38.9 ps at FF against 44.4 ps (run 13: 48.5 ps at SS), and the worst register clock pin at TT 54.0 ps against 60 ps (run 13: 92.2 ps).
``record`` wrote run 17's figures to ``runs/signoff.csv``.

The own checks on run 17:

* ``make flat-sta`` with ``top_run17`` and ``slice_full_7`` fails in ``func`` at SS by 0.6 ps on ``egress3_ready`` to ``egress3_cell[37]``, and passes the other three sessions (hold +13.2 ps at SS and +7.9 ps at FF in both modes; setup +160.0 ps at FF, +583.3 and +703.1 ps in ``shift``).
  Sign-off reads the same path at +0.7 ps.
  The input delay counts from the register nearest the mean clock arrival, which the SDC picks when it is read: sign-off, which times the slices by their Liberty views, picks ``g_plane[3].u_ingress.input_cell[153]`` at 592.0 ps, and flat timing, which also sees the slices' registers, picks ``u_slice_0/u_in.write_select[3]`` at 593.3 ps.
  The 1.3 ps between them is the whole difference; the path's cells and wires agree.
  The specification's port budget is sign-off's, and the miss stays listed (``flat_timing`` in ``signoff/pending``).
* ``make rseq_top-scan-shift-final`` passes on every chain (48 chains, 28,247 flops), and each of its three bad cases fails as it must.
* ``make targets LEVEL_CHECK=rseq_top`` fails on two items:

  - hold buffers: 16,618 of them, 1,211.9 um2, 12.0% of cell area against 10% (run 13: 16,043 and 11.7%);
  - clock transition: 14 of 14,428 clock pins over 100 ps at SS (run 13: 101), all on the inputs of leaf buffers (``clk_gate21_leaf1/A`` at 120.1 ps the worst, and ``clk_gate3_leaf1`` to ``3``), with 61.8 ps the worst register pin.

  SLVT is 1.6% of cells, and the drop summed over both levels is 2.59% (VDD) and 2.29% (VSS).
* ``make handoff-collect`` in run 17's build, with both slices' abstracts corrected by ``abstract_pins.py``, passes its check on 36 files in three folders; the top's abstract has the same outline and pins as run 13's.

What was not checked
--------------------

* Runs 16 and 17 start from run 14's database, which the second round's script of 47e6a65 made; runs 13 and 14 stand on run 12's first pass.
  A rebuild with ``rseq_top_ECO_POST_ROUNDS`` as committed runs every round with today's script on a top built from the corrected abstract; that rebuild was not run, so its figures are not these.
* The ECO's first pass (``eco.tcl``) still extracts without the rename; the rounds rename, and the slice shares ``eco.tcl``, whose stamp would change with it.
* The scan shift ran on run 16's final database (``make rseq_top-scan-shift-final``, every chain and each bad case); run 16b's netlist is the same.
* The retry on DRT-1231 ran once in an A0 round, at the pin of run 15.
* The drc deck ran on the 256 windows of the default draw, as in every whole run; the other 1,020 windows of the die were not checked.

Release run of run 17
---------------------

``signoff run signoff/rseq_top.toml -j 4 --release --out build/signoff/top_run17_release`` ran on run 17's database with the configuration of 32ba81a (unchanged for A0 since b669a52), in 79 minutes.
The last lines of its output:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4082 s
   PASS  drc          3 of 3 items passed, 4724 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rseq_top-a0: 30 passed; not applicable: frozen, antenna, rebuilt, faults
