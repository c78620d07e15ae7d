Runs
====

One row for each run that reached a stage worth recording.
Timing is at SS with the flow's estimates (placement parasitics before routing, global-route parasitics after it), unless the row says sign-off.
Hold is the worst hold slack at FF.
A record of each run that decided something is in this folder, named by its date and subject.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - slice first placement, run 4
     - ``rseq_slice``
     - RTL 9cb3235, flow 8d5bbbe
     - detailed placement
     - -326.4
     - -398.9
     - -6.8
     - not routed
     - not routed
     - 10,599 (56%)
   * - slice placement, run 5 (port buffers)
     - ``rseq_slice``
     - RTL 9cb3235, flow working copy after 47b0d88
     - detailed placement
     - -326.4
     - -398.9
     - -6.6
     - not routed
     - not routed
     - 10,658 (57%)
   * - slice clock tree, run 6 (own macro clock buffers, hold repair, no setup repair)
     - ``rseq_slice``
     - RTL 9cb3235, flow a39bdc0
     - clock tree
     - -358.2
     - -442.6
     - 9.5
     - not routed
     - not routed
     - 10,889 (58%)
   * - slice global route, run 7 (congestion allowed, 10 iterations)
     - ``rseq_slice``
     - RTL 9cb3235, flow a39bdc0
     - global route; detailed route stops (DRT-0255)
     - -752.8
     - -1,120.0
     - -97.1
     - 1,355
     - not detail-routed
     - 10,889 (58%)
