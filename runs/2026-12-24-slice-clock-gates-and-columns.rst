Slice clock gates, header register and datapath columns
=======================================================

The east-bank slice of 4b53a22 read +10.3 ps after the tree but -121.2 ps setup and -140.7 ps hold at global route, and setup repair there made no progress in 16 minutes.
We read the paths of that database at global route before changing anything.
Figures are the flow's own (SS setup, FF hold), with the parasitics of the stage named.

What the global-route paths showed
----------------------------------

The violators at global route of the 4b53a22 tree database, grouped by start and end:

.. code-block:: text

   20 max u_buffer.g_bank[*].u_high.write_data[*]$_DFF_P_/QN -> u_check.snapshot[*]$_DFF_P_/D
   17 max u_release.update_select[*]$_SDFF_PN0_/QN -> u_state.expected[*][*]$_DFFE_PP_/D
  128 min xbar_cell[*] -> u_buffer.g_bank[*].u_low.write_data[*]$_DFF_P_/D
  128 min xbar_cell[*] -> u_buffer.g_bank[*].u_high.write_data[*]$_DFF_P_/D
   66 min scan_en -> u_buffer.g_bank[*].u_low.write_data[*]$_DFF_P_/SE

* The register named ``u_buffer.g_bank[*].u_high.write_data`` is the slice's input cell register, renamed by synthesis after a net that it drives. It stands beside the payload macros' write pins, and its header bits also feed the check in the same cycle, from 60 um away.
* The clock gates were all ICGx1, since each drove one buffer of the subtree that the tree builder put below it. The input gate switched at 194 ps of slew, and its registers were clocked at 375 to 420 ps against about 300 ps for ungated ones, which gave the input port's hold misses and took 75 ps off every path launched there.
* The tree builder takes the gates' clock pins as macro sinks: it builds a shallow tree of clusters of four for them, a separate tree for the registers, and then delays one against the other. Its own balancing left the registers behind gates 100 to 200 ps away from the rest in either direction, depending on the depth below each gate.

Changes
-------

* RTL (``rseq_slice_in``): the header's source and sequence fields get a register of their own behind a gate of their own, so synthesis cannot merge it with the cell register. The check reads the copy. The bench passes as before (3,996 cells per 1,000 cycles, 12 cycles of latency, ``signoff run --only lock,design,bench``).
* Clock gates (``flow/scripts/clock_gates.tcl``): before the tree, each gate is split into copies that each drive at most 24 registers from their centroid (27 gates, 54 copies). After the tree, each copy gets a chain of BUFx2 ahead of its clock pin, as long as the gap between its registers and the median of the ungated registers at SS, in two rounds. Copies with more than four loads get ICGx4.
* Macro clocks hang on the nearest tree net three levels above the leaves, through their own buffer, and ``repair_clock_nets`` puts repeaters on those long wires (163 ps of slew at the buffers without them).
* Floorplan: each datapath column now holds one data half of both banks (the low halves face each other across the western column and the high halves across the eastern one), and each cell bit's input and output pins sit side by side under the column of its half. With a column for each bank, every data bit went to both columns, and the first run with the gate copies overflowed at the mouth of the western column (79 gcells at x 120 to 131 um, y 0 to 16 um, overflow 1 to 7).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run (``make rseq_slice-grt THREADS=8``)
     - Placed WNS / hold (ps)
     - After the tree, before / after repair (ps)
     - Hold buffers at the tree
     - Global route
   * - 4b53a22, gates as built
     - -15.3 / not read
     - +10.3 / +5.1 after repair
     - 2,326
     - no overflow, -121.2 / -140.7 before repair, stopped in repair
   * - gate copies and header register (31f65af)
     - +8.7 / -14.2
     - -87.8 / -111.4, then +14.5 / +3.6
     - 2,793
     - 79 gcells over capacity (GRT-0116)
   * - copies with chains, macros three levels up, bank columns (uncommitted step before 3ece768)
     - +8.7 / -14.2
     - -29.5 / -58.6, then +10.7 / +9.0
     - 2,330
     - 79 gcells over capacity (GRT-0116)
   * - copies with chains, half columns, paired pins (3ece768)
     - +8.3 / -11.1
     - -46.8 / -60.7, then +14.8 / +8.5
     - 2,346
     - no overflow, -40.3 / +3.5 before repair, +5.2 / +8.0 after; 20 data and macro clock pins over 140 ps
   * - the same with repeaters on the macro clock wires (c4504a0)
     - +8.3 / -11.1
     - -27.8 / -58.8, then +10.7 / +8.5
     - 2,116
     - no overflow, -37.7 / +0.8 before repair, +5.2 / +8.0 after, TNS 0, no pin over 140 ps

Repair at global route took under a minute in the last two runs, where it had made no progress in 16 minutes on the 4b53a22 database.
At SS the ungated registers sit at 300 to 340 ps after the tree and the gate copies' registers within about 60 ps of their median after the chains.

Not checked
-----------

* The hold buffers come mostly from scan shift paths (634 on SI pins of 2,568 in one run, and 819 more in chains behind them), since the chains are stitched by location across registers clocked up to 60 ps apart. They are about 2% of the cell area against the specification's 10%.
* A tree where the builder balances the gates itself, with its own options, was not tried.
