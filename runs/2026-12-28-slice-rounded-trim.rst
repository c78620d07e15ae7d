The slice signed off with the rounded trim of late gated branches
==================================================================

The packed-array layout had failed its whole run on port skew at SS alone, 54.4 ps against 44.4, on 16 port registers under three gate copies that kept one stage of their delay chains (``runs/2026-12-28-slice-packed-arrays.rst``).
The ECO's trim now takes one stage off per 30 ps late, rounded to the nearest rather than down (0b7f1ed).
Only the ECO stage and the stages after it were run again, from the routed database of 7b5b0c6, at 8 threads.
The ECO script had written its database when the machine's session ended, and the slew session after it was then started by hand with make's own command line for it.

The ECO stage
-------------

The ECO read the same routed extraction as before (-26.8 ps of setup, +3.0 ps of hold).
The gate copies that had kept their last stage now lose both:

.. code-block:: text

   ECO: u_out.u_output_gate.u_icg_copy8 registers 51.3 ps after the ungated median, 2 chain stages off
   ECO: u_out.u_output_gate.u_icg_copy9 registers 58.7 ps after the ungated median, 2 chain stages off
   ECO: ungated median 303.6 ps, 119 chain buffers removed
   ECO: 594 port registers of clk, mean arrival 311.7 ps at SS

After the whole reroute the stage read -63.4 ps of setup and +11.7 ps of hold, and its SLVT swaps moved 1,200 cells (870 before).
The session after it put repeaters on six data nets over 130 ps and found no register data pin under 5 ps of hold.
The final stage read +12.8 ps of setup and +10.2 ps of hold, at 11,922 um2 and 64% utilization.

Sign-off
--------

The whole run on that database (``signoff run signoff/rseq_slice.toml -j 6 --record``, ``build/signoff/rseq_slice-a0``) passed:

.. code-block:: text

   pass port_skew/func/SS/clk: 0.022937 ns (at most 0.0444), egress_cell[5]$_DFF_P_/CLK at 0.312, mean 0.2891; 0 of 577 port registers over
   SIGNOFF PASS rseq_slice-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ==========================  ===========================
item                       7b5b0c6 (trim rounded down)  0b7f1ed (trim rounded)
=========================  ==========================  ===========================
port skew, SS / TT / FF    54.4 / 41.2 / 32.9 ps       22.9 / 16.5 / 13.2 ps
setup, SS                  +9.9 ps                     +12.8 ps
hold, SS / TT / FF         +22.7 / +11.7 / +5.2 ps     +23.0 / +17.9 / +10.6 ps
data pins, SS              at most 130.8 ps            at most 129.6 ps
register clock pins, TT    at most 39.9 ps             at most 39.8 ps
IR drop                    0.37%                       0.37%
mutants                    28 of 30, 19 of 20          28 of 30, 19 of 20
result                     SIGNOFF FAIL (clocks)       SIGNOFF PASS
=========================  ==========================  ===========================

The bench then changed three times, and the whole run was repeated on each bench at ``-j 4``:

=========================================================  ==================================  ================================
bench                                                      run                                 result
=========================================================  ==================================  ================================
two phases that bind only above 48 sources (b69bbb9)       ``build/signoff/rseq_slice-a0b``    SIGNOFF PASS, same figures
the credit at the rise of ready after a drop (e5183ad)     ``build/signoff/rseq_slice-a0c``    SIGNOFF FAIL on mutants
the recheck sweep in all 16 cycles (f69219a)               ``build/signoff/rseq_slice-a0d``    SIGNOFF PASS, mutants 20 of 20
=========================================================  ==================================  ================================

The mutants item of ``rseq_slice-a0c`` could not run, since the compiler was killed for memory (``c++: fatal error: Killed signal terminated program cc1plus``) while the slice's B0, ``make bench-sizes`` and two other Verilator builds ran beside it, and a check that cannot run fails.
``rseq_slice-a0d`` ran with only the top's global route beside it, and its figures are those of the first run but for the control draw, where #94 is now killed:

.. code-block:: text

   pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   SIGNOFF PASS rseq_slice-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` keeps its figures, which equal those of ``rseq_slice-a0b``.

Own checks on the routed slice
------------------------------

``make rseq_slice-scan-shift-final`` shifted all eight chains (660 flops at most, 5,275 in all) and rejected its cut-link case.
``make targets LEVEL_CHECK=rseq_slice`` gave:

.. code-block:: text

   ok    slvt_share: 4.1% of 41607 cells are SLVT, at most 25%
   ok    hold_buffer_share: 3103 hold buffers, 226.2 um2, 4.0% of 5665.0 um2 of cell area, under 10%
   FAIL  clock_targets: 2 of 6279 pins on 997 clock nets over 100 ps at SS (macro_clkbuf_2/A macro_clkbuf_0/A)

The two pins are the inputs of the payload banks' clock buffers at the north edge, 100.7 ps at the worst.
One BUFx12 at (92.9, 40.0) drives all four of them and two tree buffers, and the eastern pair is about 130 um of wire away.
The ECO stage puts repeaters only on leaves over 62 ps, not on tree nets, so the miss stays open until the slice is laid out again.
The check's items on the summed IR drop failed too, since the top has no whole run on this RTL.
