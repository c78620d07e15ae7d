Top: a routed clock balance and sign-off's port reference in the flow (runs 11 and 12)
=======================================================================================

Run 11 rebuilt the top from the tree stage on the signed-off slice (``slice_full_7``) with the gates placed at their leaves, and its ECO could not be completed.
Run 12 is the current ECO on run 8's routed top (14af644), with ``make rseq_top-gds THREADS=12`` from the routed database.
The flow at the end of this record is run 8's up to the route and run 12's from the ECO on.

Where the figures disagreed
---------------------------

Run 9's flow read setup -10.4 ps at its final stage, where sign-off read -34.6 ps, and its flat timing read hold -66.4 ps at FF, where sign-off read -1.1 ps.
We traced both on run 9's databases before changing anything.

* The top's SPEF in sign-off is the flow's ``final.spef`` byte for byte, and the SDC is the same file, so neither the extraction nor the constraints caused a gap.
* The port budgets count from the register nearest the mean clock arrival, which ``at_mean_arrival`` picks when the SDC is read.
  The ECO and the final stage read the SDC before the SPEF, and picked ``egress0_cell[217]`` (568.8 ps) where sign-off picks ``g_port[3].u_egress.g_entry[5].entry_cell[155]`` (593.0 ps).
  That is the whole 24.2 ps.
  Both stages now read the SPEF, then the SDC, then the SPEF again, and the final stage then reads -34.4 ps on run 9, sign-off's path within 0.2 ps.
* ``read_spef -corner`` in the installed OpenSTA drops the file read before it, so flat timing kept the parasitics of ``u_slice_3`` alone (170,226 drivers without parasitics).
  ``flow/scripts/flat_sta.tcl`` now reads every SPEF into one set, runs one corner a session, fails on any unannotated driver, and times the gated registers in shift mode.
  On run 9 it reads setup -34.4 ps at SS and hold -1.1 ps at FF in ``func``, and +0.4 and -1.1 ps in ``shift``, the same endpoints as sign-off.
  ``make flat-sta-bad`` cuts one slice SPEF to a single net and is seen to fail.
* ``make targets`` counts 17,093 hold buffers on run 9, and that count is right.
  The ECO's own message gave 4,801 because the resizer restarts its count whenever it backs a buffer out.
  The tree stage had added 9,840 and the ECO 7,253 (the gaps in the ``hold`` numbering agree).
* The worst slew pin of run 9 (``wire53330/A``, 355.7 ps) is read the same by the ECO's last report and by sign-off.
  Its two repeaters came from the ECO's ``repair_design``, which had split a 198 um wire along the south edge, and the legalizer then moved them 50.5 and 78.2 um to the ends of their own wire.
  The ECO now repairs slew once more after legalizing, with every cell placed so far locked.

The clock tree
--------------

Run 9's routed registers spread from 494 to 618 ps at SS (the middle of early and late), and 82 of its 143 slew pins were clock pins.
Sixty of them were the inputs of gated leaf buffers, at 190 to 229 ps, on the longest gated clock nets (140 to 195 um, ``clk_gate20``, ``21``, ``29`` and ``31``).
A query of run 9's database put every gate 10 to 90 um from the centre of its leaf buffers, because the placer had placed it by its enable logic.

In run 11 the tree stage placed each gate at the centre of its leaf buffers and made it ``ICGx8DC``, which has twice the drive of ``ICGx4``.
The placement-estimate balance then needed 1,395 delay buffers (run 8: 1,743), its latest tenth came to 543.9 ps (564.1 ps), and global route read -65.2 ps and -31.2 ps of hold before repair (run 8: -91.2 and -43.4 ps).
Its route ended clean in 45 minutes at 12 threads, but its ECO failed (below), so the tree stage is back to run 8's form.
The ECO now makes every gate ``ICGx8DC`` on the routed tree instead.

The ECO then balances the routed tree on the extracted wires (``flow/scripts/clock_balance.tcl``).
The target is the mean arrival of all registers, from which sign-off counts the port budgets.
A gate whose registers are late loses delay-chain stages, and a leaf buffer that drives only registers and is early gets BUFx4 stages ahead of it, at 27 ps a stage.
The egress port registers are set 30 ps after the mean, because their ready inputs are the top's longest port paths, while their outputs kept over 300 ps of slack in run 9.

The ECO of run 12 on run 8's route:

.. code-block:: text

   clock balance: 32 gates to ICGx8DC
   clock balance, routed: 11455 registers, mean 534.4 ps, 669 leaves from 456.6 to 629.3 ps
   clock balance: g_plane\[1\].u_ingress.u_cell_gate.u_icg registers 34.8 ps after the mean, 1 chain stages off
   clock balance: u_xbar.g_port\[0\].u_cell_gate.u_icg registers 47.9 ps after the mean, 1 chain stages off
   clock balance: 229 leaves delayed by 254 buffers
   clock balance, balanced: 11455 registers, mean 539.9 ps, 669 leaves from 475.5 to 629.3 ps

The latest leaves (up to 629 ps, around the register file) cannot be made earlier this way, and the scan links from early gated crossbar registers into them are the worst hold paths before repair (-130 ps at SS in a scratch session after the balance).

Failures on the way
-------------------

* The first ECO of run 11 stopped in its first setup move with GRT-0703 (no segment connects to the pin position).
  Placing the balance's buffers before connecting them, then inserting them with ``insert_buffer``, did not help, and a scratch session with the balance left out stopped the same way.
  The incremental global route takes each net of a loaded database from its guides, and one of them missed its pin.
  The top's ECO now repairs without the incremental route and routes the top globally in full once its wires are taken off (``flow/scripts/grt_top.tcl`` holds the top's route settings for both stages).
  That route took 16 minutes in maze routing and ended with 46 gcells of overflow at the slices' pins, where the abstract's pin wires reach into the slices.
* A trial of the balance on run 8's routed database (run 10) stopped on a clock-name lookup, and the lookup of 11,000 pins by name took over ten minutes before it was replaced.

Results
-------

Run 12's ECO read setup -35.4 ps, hold -81.3 ps and TNS -2.9 ns on run 8's route with the SDC after the SPEF (run 9's ECO had read -30.5 ps with the SDC first).
After the balance, ``repair_design`` (287 buffers) and the repair of 206 setup and 2,388 hold endpoints (1,666 hold buffers by the resizer's message), the whole top was routed again at 12 threads in about 50 minutes to 0 violations, from 24,503 after the first pass.
Its extraction read setup -12.0 ps and hold -23.1 ps, and 311 SLVT swaps closed setup at that stage.
The final stage reads setup -9.4 ps (TNS -0.198 ns) and hold -25.6 ps.

Whole run ``build/signoff/top_run12``:

====================================  ==========================  ====================================
Check                                 Run 9                       Run 12
====================================  ==========================  ====================================
setup at SS                           -34.6 ps, 283 endpoints     -9.5 ps, 52 endpoints, TNS -0.203 ns
worst setup path                      ``egress0_ready``           ``egress0_ready`` to ``egress0_cell[0]``
hold at SS                            +0.4 ps                     -25.6 ps, 115 endpoints, scan links
                                                                  inside the gated egress entries of
                                                                  port 2
slew pins at SS                       143 (355.7 ps)              91 (353.8 ps at ``wire57755/A``)
port skew at SS                       45.4 ps, 6 registers        48.3 ps, 4 registers
                                                                  (``g_plane[3].u_ingress.cell_valid``)
clock pins over 60 ps at TT           31 (96.0 ps)                23 (92.1 ps)
routing                               16 EOL markers on M5        the same 16
drc (256 sampled windows)             pass                        pass
equiv, rtl, lvs, crossings, ir,       pass                        pass
gatesim, bench, mutants
====================================  ==========================  ====================================

The verdict is ``SIGNOFF FAIL ... 24 passed; failed: levels, record; open: routing, slack, clocks, electrical``.
``levels`` failed because run 12's build folder held no run of the slice.
With ``slice_full_7`` linked into it, ``--only levels`` passes (``build/signoff/top_run12_levels``).
``record`` fails because ``runs/signoff.csv`` holds run 9's figures, and no ``--record`` run of run 12 was made.
Sign-off's power reads 181.2 mW where run 9's read 459.2 mW, which is not traced.

Flat timing (``make flat-sta`` with ``slice_full_7``) reads setup -14.1 ps and hold -25.6 ps at SS, and hold -24.6 ps at FF, in both modes.
``make b0-count B0_LEVEL=rseq_top`` counts about 1,801 changes against 2,059 (3% of 68,641 instances) and passes.

The setup miss is the egress ready path of run 9, 25 ps shorter.
The hold misses are new: they are scan links between entries of port 2's egress FIFO, whose gate became ``ICGx8DC`` and whose branches the whole reroute moved after the hold repair had run on the old clock wires.
The worst slew pins are again the repeaters of a long M2 wire along the south edge, so the second ``repair_design`` after legalizing did not reach them.

What was not checked
--------------------

* ``make targets`` (hold-buffer share, clock transition, SLVT share, port-register insertion, IR summed) was not run on run 12.
* Run 12's routed database is run 8's route (14af644 up to the route, at 14 threads) with the ECO of d9aae13, and the clean rebuild that ``make`` would make from the tree stage on was not run.
* The scan shift on run 12's routed database was not run (it passes on run 9's).
