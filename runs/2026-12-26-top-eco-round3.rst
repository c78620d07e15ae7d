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

RUN16B_SIGNOFF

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

RUN17

What was not checked
--------------------

* Runs 16 and 17 start from run 14's database, which the second round's script of 47e6a65 made; runs 13 and 14 stand on run 12's first pass.
  A rebuild with ``rseq_top_ECO_POST_ROUNDS`` as committed runs every round with today's script on a top built from the corrected abstract; that rebuild was not run, so its figures are not these.
* The ECO's first pass (``eco.tcl``) still extracts without the rename; the rounds rename, and the slice shares ``eco.tcl``, whose stamp would change with it.
* The scan shift ran on run 16's final database (``make rseq_top-scan-shift-final``, every chain and each bad case); run 16b's netlist is the same.
* The retry on DRT-1231 ran once, at the pin of run 15.
  The B0 rounds' route catches the error's text from the session's output instead and routes again in the same session, which was not run on a case that stops.
