Slice: first clock trees
========================

The first clock trees of ``rseq_slice``, built by ``flow/scripts/cts.tcl`` on the placed database of run 5 (WNS -326.4 ps, the same figure as before), with 4 threads.
Timing is the flow's own, on placement parasitics, with the slow and fast Liberty loaded as two corners.

Dummy loads
-----------

The first tree stopped before any sink was connected:

.. code-block:: text

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx5p33_ASAP7_75t_L.

The tree builder picks its dummy loads from the Liberty, and with two corners loaded the cell that it picks has no OpenDB master behind it.
The tree is now built with ``-dont_use_dummy_load``.

Macro clock pins
----------------

The script takes the eight macro clock pins off the clock before the tree is built, so that the builder does not put them on a separate, early macro tree.
In the second tree they were hung on the leaf of the nearest ungated flop.
Most flops of the slice sit behind clock gates, and every ungated flop is east of x = 75 um, so all five macros of the north row went onto one leaf (``clknet_leaf_26_clk_regs``), with wires of 25 to 120 um:

.. code-block:: text

   15  176.8  37.0  30.1  194.4 ^ clkbuf_leaf_26_clk_regs/Y (BUFx8_ASAP7_75t_L)
             670.7 299.9  494.3 ^ u_buffer.g_bank[0].u_high.u_macro/clk (fakeram_256x128)
   -287.4   slack (VIOLATED)

That is 670 ps of slew at the macro and a hold miss of 287 ps at the fast corner on the payload write data.
A gated leaf would have been nearer, but a macro there would stop with the gate, so only nets reached from ``clk`` through buffers alone are taken.

Each macro now gets a buffer of its own (``macro_clkbuf_*``, BUFx8) beside its pins.
Fed from the nearest leaf, the macros came 80 ps behind the flops (hold -79.6 ps).
Fed from the nearest net two levels above the register leaves, the buffer and its long input wire take the place of those two levels, and the worst hold slack before repair became -37.0 ps, all of it at the macro inputs, which need 50 ps of hold.

Setup repair
------------

``repair_timing -setup`` on 2,385 failing endpoints (WNS -358.2 ps) ran for 17 minutes without finishing its first report line, and a second try on the worst endpoint alone ran 12 minutes with no progress.
A stack sample showed it in ``repairSetup_Legacy`` retiming the design after each move.
The miss is the one-cycle ``expected`` update and the pick, which no repair recovers, so setup repair after the tree and at global route can now be turned off (``REPAIR_SETUP=0`` on make's command line).
It stays on by default, for the restructured RTL.
The first try ended when its process was terminated from outside, after 15 minutes.

Result
------

Run with ``make rseq_slice-cts THREADS=4 REPAIR_SETUP=0`` (1.5 minutes):

=====================================  ===================  ===================
Figure                                 after the tree       after hold repair
=====================================  ===================  ===================
setup WNS / TNS at SS                  -358.2 ps / -442 ns  -358.2 ps / -443 ns
hold WNS (fast)                        -37.0 ps             9.5 ps
hold endpoints failing                 1,150                0
hold buffers                                                1,608 (118 um2, 2.5% of cell area)
clock buffers                          595 (112 um2)
register clock latency, SS             264 to 318 ps
register clock latency, FF             150 to 190 ps
macro clock latency, SS / FF           up to 361 / 222 ps
cell area with macros                  10,889 um2 (58%)
=====================================  ===================  ===================

Three data nets are over 140 ps of slew (``u_out.u_output_gate.u_icg/ENA`` at 187 ps), which the repair at global route takes up.
The tree is about 300 ps deep at SS, three times the 90 ps aimed at: each branch is three levels to the clock gate and three behind it, and the ungated registers sit under two delay buffers that the builder added to balance them with the gated ones.
Not run: setup repair, and any timing on extracted parasitics (see the route record).
