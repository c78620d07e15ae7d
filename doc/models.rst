Models of the resequencer
=========================

The sequencing rules of the slice and the credit rules of the plane links are the part of the block where a wrong order of events loses or corrupts cells, so we check them with two Murphi models before the RTL is written.
A Python reference model of the whole block at cell level gives the expected egress streams and counters for the testbench.
``make model`` builds and runs both Murphi models with Rumur (the Debian package), compiled with ``cc -O2 -mcx16`` and four verifier threads.
It is not part of CI.
``python3 model/rseq_model.py --selftest`` runs the reference model's directed scenarios.

Both Murphi models scale the sequence space down with the same split as the design: a cell is in the window for ``d < WINDOW``, late for ``d >= SEQ_SPACE / 2`` and parked in between.
Sequence numbers enter only through offsets, so each state is rotated to put the source's next sequence number in the first window round.
This removes a factor of about eight from the state count and changes no behaviour.

Protocol model
--------------

``model/rseq_protocol.m`` has one rule for each message or event, fired in any order:

* a source sprays a cell on any ready plane for which it holds a credit, sends a second copy of a cell, or loses a cell in the fabric,
* a plane link fails (the input register is lost and the sender zeroes its credits), and becomes ready again after its hold-off with one credit for each free VOQ entry,
* a VOQ entry is written, a credit is returned, and any plane with a queued cell wins the crossbar, writing the cell into any free slot,
* the slice returns an input credit, checks a queued header or a checkable parked header, releases a ready source, or skips a blocked source,
* the receiver takes a cell, and a core reset clears the block while the sources keep counting.

A write into a full VOQ, a credit above the VOQ size, a grant with no free slot or header space, and a store into an occupied window position are errors.

=================  =====  ======================================
Size               Model  Design
=================  =====  ======================================
planes             2      4
sources            1      64
sequence space     16     4096
window             2      8
parking store      1      8
VOQ entries        2      16
header queue       1      16
buffer slots       3      512
egress credits     1      7
copies of a cell   1      any
=================  =====  ======================================

Properties:

* credits: while a link is ready, sender credits, owed credits, queued cells and the input register add up to the VOQ size, and a link in reset holds none,
* ownership: every used slot belongs to exactly one queued header, parked header or window position, and the slice's credits never exceed its header space or free slots,
* data: a released slot holds the cell sent with the released source and sequence number, and every window position holds the cell of its offset,
* order: ``expected`` only moves forward, by less than half the sequence space, so releases are strictly in sequence, and a skip never passes a parked or stored cell,
* deadlock: whenever the block holds a cell, one of its own rules can fire.

The deadlock check is an invariant, not the liveness property ``traffic can always drain``, which is in the file but switched off (``CHECK_DRAIN``).
At this size the liveness proof ran for more than five minutes without finishing.

Pipeline model
--------------

``model/rseq_pipeline.m`` is the slice, one rule firing per clock cycle, with the registers and tables of the pipeline specification: the input register with its slot from the prefetched free slot of each bank, the free bitmap, the payload buffer in two banks, the header queue, the parking store with its checkable flags, the state array (``expected``, synchronized, presence bits, an expired flag in place of the wait tick), the check register and its index write one edge later, the update register U, the pick register with the index row read on the pick edge, the forwarding register, the two-entry slot stage, egress credits, the output register and the three-stage timeout scan with its abandon rules.
It has exactly the stalls and bypasses that the pipeline specification lists and no others.
The inputs of each cycle are chosen freely: which in-flight cell the planes deliver or lose, whether the source sends a new cell, whether an egress credit returns, and whether a blocked source's age passes the timeout in a cycle in which the tick counter runs.
The planes can reorder a source's cells by up to two positions.

The model has one source, a sequence space of 16, a window of 2, one parking entry, a header queue of 2, two banks of two slots, two egress credits and no copies.
It checks the same classes of property as the protocol model: every slot that holds a cell has an owner, free and prefetched slots hold none, and a read slot holds the cell picked (ownership and data), releases strictly in sequence with ``expected`` moving forward only and no skip past a stored or parked cell (order), no overrun of the header queue or slot stage and no grant without a slot, and no state in which the slice holds a cell while nothing in it can move (deadlock).

To show that the model catches the second-review cases, we removed the corresponding rule from a copy of the model once for each and ran it.
Rumur runs four threads, so a trace is short but not always the shortest.

================================  ==============================================================  ==============================================
Case                              Rule removed                                                    Result
================================  ==============================================================  ==============================================
1, full parking store             ticks also run when no source is releasable                     ``no deadlock`` fails, 10 cycles
3, reuse of a window position     index read on the pick edge and write one edge after the check  wrong payload released, 9 cycles
3, reuse of a window position     presence set wins over U's clear                                ``slot ownership`` fails, 9 cycles
4, pick twice                     U bypass to the pick                                            ``expected moves backward``, 7 cycles
R3, update late to the check      U bypass to the check                                           index entry read before written, 15 cycles
================================  ==============================================================  ==============================================

Case 2 is shown by the protocol model only.
In the pipeline model the deadlock invariant counts an expired blocked source as able to move, so removing the skip to a parked cell there leaves the invariant true, and we stopped that run.
The protocol model finds case 1 in 24 rules, case 2 in 19 rules and the lost plane credits of R7 (credits owed for entries that drain while the link is down) in 10 rules.

Removing only the full-sequence compare of the index forwarding found nothing (2,241,168 states), because the index write of a new-round cell comes two edges after the read of the cell it replaces.
The compare is kept as a second guard.

Results
-------

=====================  ==========  ============  ====================  =========
Model                  States      Rules fired   Time (4 threads)      Result
=====================  ==========  ============  ====================  =========
``rseq_protocol``      5,523,716   39,607,856    107 s                 no error
``rseq_pipeline``      2,241,168   125,505,408   178 s                 no error
=====================  ==========  ============  ====================  =========

The figures are from one ``make model`` run, which took 5 min 10 s in all with both compilations.

The models found no fault in the specification as written, but its rules had to be made exact in five places, which are now settled as follows:

* a source whose ``expected`` cell is parked is not blocked, because the protocol model skipped such a source a second time with a length of 0 (18 rules),
* the skip target is the nearest cell that the slice holds for the source, stored or parked, and a late parked copy is never a target,
* the slice's input credit is available while the top holds an unused credit or the slice could return one, where the design takes the credit as returned one cycle later (interface note, Timeout and skip), a difference that the untimed age flag of the models cannot see,
* a skip is abandoned when U holds the source in any of the three scan cycles, or a store or park of the source is registered at any of the three edges after the read,
* a source's cells in the block and its next cell must lie within 2047 of ``expected``, because a longer run of lost cells with nothing stored turns the next 2048 cells into late drops.

Left out
--------

* the activity watchdog and PLANE_FORCE, because a removed plane still accepts cells and the sources already choose planes freely,
* the register port and ``reg_rst_n``,
* the top's allocator and crossbar timing, replaced by a free choice of plane,
* a cell transferred in the cycle before a link drop, which the design keeps and the protocol model loses with the input register,
* ticks as numbers: the age is a flag that may be set in any cycle in which the tick counter runs, so the 7-bit wrap and TIMEOUT.TICKS are not modelled,
* in the pipeline model, more than one source, copies of a cell and the core reset, all of which the protocol model has,
* range drops, which touch no state.

Reference model
---------------

``model/rseq_model.py`` (Python 3.11, standard library only) follows the interface specification at cell level: plane links with their credits, hold-off and VOQs, the spray mask and watchdog, a round-robin allocator, four slices and the egress FIFOs, and the registers with their counters.
Each slice takes its cells in the order in which they reach it, so any allocator order can be replayed through ``Slice.arrive``.
In one cycle a slice releases first, then checks one header, then counts time and visits one source with the timeout scan.
It is exact in the cells that leave each port and in the counters, but not cycle exact: a release, check or skip can come a few cycles earlier than in the RTL.
The self-test has directed scenarios for the design-review cases R1 to R8 (R4 only as one release a cycle, since the model has no latency) and the second-review cases 1 to 4, and prints one line for each.
