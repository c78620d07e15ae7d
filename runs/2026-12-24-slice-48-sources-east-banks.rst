Slice at 48 sources, and the payload banks moved east
=====================================================

We set ``NUM_SOURCES`` to 48 after the timing restructuring, because the slice came out at 22,803 cells at 48 sources, 24,633 at 56 and 26,540 at 64, against the estimate of 21,000.
We then took the slice to global route on two floorplans.
Every run below is on the RTL of commit 8661fc6 with ``TRACKED_SOURCES`` at 48, and the figures are the flow's own (SS setup, FF hold, placement or global-route parasitics).

Floorplans
----------

* West banks (the committed floorplan until now): the payload banks along the north edge from the west end, the index macros beside them, the pins clustered in the eastern third of the south edge. The western bank's cell buses reach the pins only through the 13 um band under the macros.
* East banks: the payload banks in the eastern half above the pin cluster, so the cell buses run from the pins straight up the datapath columns, and the index macros at the west edge facing the sequencing logic, which has the whole western half. Both pass the project's floorplan check.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ps)
     - Placed TNS (ps)
     - Global route
     - After repair at global route
   * - West banks, 8 threads (``make rseq_slice-grt``, commit 8cbfc68)
     - -17.4
     - -58.5
     - no overflow, WNS -72.3 ps before repair
     - ``repair_timing`` ended in a segmentation fault
   * - East banks, 4 threads (commit 8cbfc68 with the floorplan of 483dd83)
     - -35.6
     - -250.1
     - no overflow, WNS -92.7 ps before repair
     - setup +5.7 ps after ``repair_timing``, then WNS -91.0 ps and hold -90.3 ps after hold repair and incremental routing

Both floorplans meet the placement target of -44 ps.
The earlier slice at 64 sources overflowed by 1,355 under the western payload bank and stopped in detailed route at the index macros' pins (see the record of the first route).
At 48 sources the west-bank floorplan routes globally too, but its repair crashed, and its index macro pins still face the 4 um gap where the router found no access before.
We keep the east banks, whose cell buses are short and whose index pins face open space.

What the east-bank run showed
-----------------------------

The setup miss after global route is a clock miss, not a logic path:

::

   Clock clk
     542.4 source latency u_buffer.g_bank[0].u_high.write_data[117]$_DFF_P_/CLK ^
    -295.5 target latency park_write_header[17]$_DFFE_PP_/CLK ^
   --------------
     273.9 setup skew

   clkbuf_leaf_7_u_in.input_clk/A        140.00  375.02 -235.02 (VIOLATED)

The input register's clock gate (``ICGx1``) drives eleven leaf buffers of its branch directly, at 375 ps of slew, and the tree builder never sizes a gate.
Gates with four or more loads now get ``ICGx4`` after the tree is built.

Detailed route stopped at once:

::

   [ERROR DRT-0305] Net zero_ of signal type GROUND is not routable by TritonRoute. Move to special nets.

The restructured RTL keeps some wires whole for synthesis, and a few of them are constant at 48 sources.
``insbuf`` ran after ``hilomap`` and drove those wires from a bare constant, which OpenROAD reads as a ground net.
The tie cells are now mapped after ``insbuf``.
Both fixes are in commit 483dd83.

Second east-bank run
--------------------

The slice was built again from synthesis at 483dd83 (8 threads).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - detailed placement
     - -23.8
     - -121.0
     - -11.5 (ideal clock)
   * - clock tree, after repair
     - +11.1
     - 0
     - +6.1
   * - global route, after repair
     - +5.3
     - 0
     - +1.8

Global route again had no overflow, and the clock gate fix took the worst leaf-buffer input of the input register's branch from 375 ps to 152 ps, still 12 ps over the limit.
14 pins stay over 140 ps after global route (up to 208 ps on repeater inputs).
Detailed route then stopped with DRT-0255 on ten pins of the lower index macro (write data, read data and ``rclk``), where the cells stand packed against the pin edge:

::

   Failed to find a path between pin u_index.g_half\[1\].u_memory.u_macro/wdata_in[32] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net result_header\[0\] in worker of routeBox ( 7980 63840 ) ( 11970 67830 ).

A 4 um strip in front of each index macro's pin edge is now kept free of cells by a hard blockage.
Our first strip started at the macro edge, covered the row end cells that the tap step places 2 um from the macro, and failed the row check (``DPL-0033``, 250 cells) at the end of placement.
The strip now starts behind the end cells (commit 4b53a22), and the check passes on the first placement.

Third east-bank run, with the strip
-----------------------------------

At 4b53a22 (12 threads) the slice placed at WNS -15.3 ps, TNS -17.1 ps (hold -14.4 ps with an ideal clock), and read +10.3 ps, hold +5.1 ps after the tree.
Global route again had no overflow, but read WNS -121.2 ps, TNS -2.03 ns and hold -140.7 ps before repair, against -92.7 ps in the first east-bank run.
``repair_design`` took 102 slew violators, then ``repair_timing`` on 78 setup endpoints printed no progress line for 16 minutes, and we stopped the run.
Not run: detailed route, fill, extraction, GDS and sign-off on this database.
The drop from +10.3 ps after the tree to -121.2 ps at global route is not explained yet. The next step is to read the paths of this global route before repair is started again.

