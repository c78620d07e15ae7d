The slice with packed state arrays, a hold session and a deeper trim of late gated branches
==========================================================================================

The whole run of the layout with the stale flags failed only the rtl item, because synthesis had made memories of the state array's unpacked arrays and named their flops by memory word (``runs/2026-12-28-slice-stale-flags.rst``).
The per-source state of the state array (``expected``, ``presence``, ``oldest_tick``, ``cell_half``, ``cell_stale``) and the timeout's ``read_offset`` are now packed arrays (4516d6d), which synthesis keeps as registers named by source and bit (``u_state.expected[575]`` and so on).
The bench at 48 sources passes on that RTL, every run, with 3,996 cells per 1,000 cycles and a latency of 12 cycles.

The rtl item was tried on the new global placement before the rest of the layout, from a copy of the slice's configuration that points at ``place_global.odb`` (kept out of the tree):

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 106 s

Synthesis and placement
-----------------------

=====================  ==========================  =======================
``make rseq_slice-*``  stale flags, unpacked       packed (4516d6d)
=====================  ==========================  =======================
cells after synthesis  29,596                      30,763
flops                  5,275                       5,275
area with macros       10,120.7 um2                10,232.7 um2
placement              61%, setup -2.8 ps          62%, setup +8.6 ps
nets across bank 0     269                         286
global route           no overflow                 no overflow
detailed route         0 violations                0 violations
=====================  ==========================  =======================

The nets across bank 0 are those with pins on both sides of the first payload bank after placement, the count that had told the 16 um columns from the 10 um ones.

The ECO stage
-------------

The ECO stage read -26.8 ps of setup and +3.0 ps of hold on the routed extraction, trimmed the gated branches, split no clock net, and after its whole reroute read -56.0 ps and -4.5 ps.
Its SLVT swaps then moved 870 cells, and the slew session after it added 10 repeaters.
The final stage read +10.0 ps of setup and -4.5 ps of hold.

The first whole run (``signoff run signoff/rseq_slice.toml -j 4``) failed slack alone among the checks that had finished when it was stopped:

.. code-block:: text

   fail hold/func/FF: -0.004548 ns (at least 0), egress_cell[198]$_DFF_P_/QN to u_buffer.g_bank[0].u_high.write_data[65]$_DFF_P_/SI

The ECO's hold repair runs before its reroute, and the reroute's wires took this scan link under zero.
The session after the ECO now also puts a delay cell (HB4xp67) in front of each register data pin under 5 ps of hold, unless the pin has less than 80 ps of setup (7b5b0c6).
The rerun of the ECO stage gave the same routed result at 8 threads, and the session placed six delay cells:

.. code-block:: text

   ECO hold: 6 register data pins under 5 ps of hold
   ECO hold: u_buffer.g_bank[0].u_high.write_data[65]$_DFF_P_/SI at -4.5 ps, delay cell at (173.0, 2.0)
   ECO slew: 16 repeaters and delay cells routed, build/rseq_slice/eco.odb written

The final stage then read +9.9 ps of setup and +5.2 ps of hold.

Port skew
---------

The whole run on that database (``signoff run signoff/rseq_slice.toml -j 10 --record``) passed 27 checks and failed clocks:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.054365 ns (at most 0.0444), u_buffer.g_bank[0].u_high.write_data[45]$_DFF_P_/CLK at 0.3451, mean 0.2908; 16 of 577 port registers over
   SIGNOFF FAIL rseq_slice-a0 (not signed off): 27 passed; failed: clocks

TT (41.2 ps) and FF (32.9 ps) passed.
The 16 registers sit on four leaves below the input gate's copy 9 and the output gate's copies 8 and 9.
Each of those gates still had one BUFx2 of its delay chain in front of it.
The ECO's trim had found them 52.1 to 58.6 ps after the ungated median and, rounding down at 30 ps a stage, took one stage off each, as it did at the input gate's copy 8 (63.5 ps, two stages).
The port-register leaf check in the same stage looked for leaves more than 36 ps after the port registers' own mean (322.6 ps at SS over 594 registers) and found none, while sign-off measures from the mean over every register (290.8 ps), so that check is blind to a shift of all port registers together.
That weakness stays in ``flow/scripts/clock_split.tcl`` for now.
The trim now rounds to the nearest stage (0b7f1ed), which takes the last stage off gates 45 ps late or more.

Other figures of that run:

=========================  =============================================
item                       figure
=========================  =============================================
setup, SS                  +9.9 ps, TNS 0
hold, SS / TT / FF         +22.7 / +11.7 / +5.2 ps
data pins, SS              at most 130.8 ps (140 allowed)
register clock pins, TT    at most 39.9 ps (60 allowed)
IR drop                    0.37% on VSS, 0.37% on VDD
coverage                   99.7% of lines, 99.5% of branches
mutants                    28 of 30, 19 of 20 in control
rtl, equiv, gatesim        pass
=========================  =============================================

The mutant survivors are #2, #8 and #94, which the verification note explains.
Since the run failed, its figures were not kept in ``runs/signoff.csv``.

The layout with the rounded trim had not finished its ECO stage when this record was committed, so its port skew is not known.
The slice's B0 and the top were not run on this RTL.
