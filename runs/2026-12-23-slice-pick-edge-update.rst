Slice: a first restructuring of the pick and check paths
========================================================

The first placement of the slice missed setup by 326 ps, with the worst paths in the pick and the ``expected`` update (see the record of the first placements).
We tried one restructuring of the RTL and did not keep it.
Each figure below comes from a quick placement of the slice on the flow's floorplan and grid: global placement without timing, ``estimate_parasitics -placement``, ``repair_design``, no ``repair_timing``, ideal clock, 4 threads.
This is pessimistic against the flow's timing-driven placement, which read -326 ps on the same RTL.

Change tried
------------

* A release writes ``expected + 1`` and clears its presence bit on the pick edge itself, and a skip writes its target on the edge that takes it, so that no 64:1 select of ``expected`` follows the arbiter.
* Each source requests from the presence bit at its own ``expected``, taken straight from its flops, in place of registered ready bits.
* The check reads the state one cycle early, from the next header's source, and corrects it from registers for a release, skip or check of the same source in between.

The slice's unit bench passed, and a cycle trace of every egress cell, credit and stat pulse matched the original RTL bit for bit.

Result
------

======================================  ========  =========  ==================================================================
RTL                                     WNS (ps)  TNS (us)   Worst groups
======================================  ========  =========  ==================================================================
commit 9cb3235                          -978.0    -0.96      pick path (``update_base``, ``update_select``, ``pick_seq``, ``round_mask``), then ``wait_column``
restructured                            -960.5    -1.36      ``u_state.expected``, ``round_mask``, ``update_select``, skip registers, ``presence``
restructured, two-level 8x8 arbiter     -1179.3   -1.65      ``u_state.expected``, ``skip_hold``, ``update_source``, ``stat_skip``
======================================  ========  =========  ==================================================================

The gain was 18 ps of WNS for a worse TNS, so the change was not kept, and the RTL stays as committed.
The paths show what does limit the slice:

* ``pick_fire`` and ``skip_taken`` are late enables that reach the write enables of all 64 sources' state, through 400 to 1000 ps of buffers. They need one-hot enables registered per source, with a single late qualifier gate, or the qualifier copied per group of eight sources.
* The request OR and the round-robin pick map to chains of about six gates of 80 ps each. They need registered "any ready" bits per group of sources, or a pick over two cycles, which would have to take its cycle back from the slot stage to keep the latency at 12.
* The skip's abandon decision depends on the check's class in the same cycle.
* The check stage's writes (presence set, wait tick restart, first-cell ``expected``) read -650 to -720 ps, the index macro's address -596 ps, and the free-slot search -365 to -387 ps.

Each quick placement took about 22 minutes, 20 of them in ``repair_design``.
