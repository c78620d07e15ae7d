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

``model/rseq_pipeline.m`` is the slice as restructured for timing, one rule firing per clock cycle, with the registers and tables of the slice pipeline note:

* the input register, whose slot comes from the prefetched slot of the bank that the buffer read does not use, the preferred bank that alternates between cells, the free bitmap (refills search it as it stood before the edge's frees) and the payload buffer in two banks,
* the header queue with its head register, which takes a header straight from the input register when the queue is empty, and the holding register of a header displaced by a parked one,
* the check register with the snapshot of its source's state read a cycle ahead, brought forward by the writes of every stall cycle,
* the result register, which writes the presence set and the first-cell load into the state array one edge after the check, and the window index on the same edge,
* the state array (``expected``, synchronized, presence bits, and an expired flag in place of the check ticks of the source's stored and parked cells),
* U, holding only its source for a release, with the released sequence number read back from the array,
* the advance register, which flags parked entries one edge after their source's update applies, and the parking store with its busy and checkable flags and its registered candidate,
* the pick with the bypasses of U and the result register, the index row read on the pick edge, the forward of the index write of that edge, the two-entry slot stage, the read-done register that frees the slot, egress credits and the output register,
* the timeout scan with its read, target and offer stages, the skip's wait cycle, its hold-off of the pick and its cancel by the result register.

It has the stalls and bypasses of the pipeline note and no others.
The inputs of each cycle are chosen freely: which in-flight cell the planes deliver or lose, whether the source sends a new cell, whether an egress credit returns, whether the source's oldest stored or parked cell passes the timeout in a cycle in which the tick counter runs, and which requesting source the pick takes.
The expired flag then stays set until the source holds no stored or parked cell, so the model has every skip time of the RTL, and also earlier ones after the oldest cell has left.
The planes can reorder a source's cells by up to two positions.

=====================  =====  ======
Size                   Model  Design
=====================  =====  ======
sources                1      64
sequence space         16     4096
window                 2      8
parking store          1      8
input credits          3      16
buffer slots           4      512
egress credits         2      7
copies of a cell       0      any
=====================  =====  ======

Three input credits are the fewest with which a header is in the input register, another in the check register and a third in the result register, so that the check meets both of its pending writes.
With four slots, a release and a store of the next window round of one position can meet.

The model differs from the RTL in three places, none of which hides a behaviour of the RTL:

* The ready bits are computed from the state array instead of being registered from its next state. The RTL asserts that they are equal.
* Credits to the top reach the top on the edge that issues them, one cycle before the design's ``xbar_credit`` register lets them. Arrivals are a free choice, so this only adds arrival times.
* A window index entry is undefined once its cell is released, to avoid counting stale entries as states. The row of a release is read on the pick edge, one edge earlier, and a read of an undefined entry is an error, which the RTL does not check.

It checks:

* ownership: every slot that holds a cell has an owner (a queued, held, checked or parked header, the result register, a present window position with its index entry, the slot stage or the read-done register), free and prefetched slots hold none, and no presence bit is set twice,
* data: the buffer read returns the cell sent with the released source and sequence number, and every present window position holds the cell of its offset,
* order: releases strictly in sequence, ``expected`` moving forward only, no skip past a stored or parked cell, and no update of an unsynchronized source,
* the restructuring: the check's snapshot equals the state array in the check cycle, the registered parking candidate is still checkable, and the pick register always has a release in U,
* no overrun of the header queue or slot stage and no cell granted without a slot,
* deadlock: the slice never holds a cell while nothing in it can move.

To show that the model catches the review cases and the hazards of the restructuring, we took one rule at a time out of a copy of the model at 4d791d6 and ran it.
Rumur runs four threads, so a trace is short but not always the shortest.

================================  ==================================================  =================================================  ======
Case                              Rule removed                                        Result                                             Cycles
================================  ==================================================  =================================================  ======
S1, full parking store            ticks also run when no source requests              ``no deadlock`` fails                              11
S3, reuse of a window position    forward of the index write of the pick edge         read of an undefined index row entry               9
S4, pick twice                    U bypass to the pick                                read of an undefined index row entry               9
R3, update late to the check      U bypass to the check (result bypass kept)          wrong payload released                             20
skip meets a store                cancel of a skip by the result register             wrong payload released                             17
snapshot                          writes of the read cycle applied to the snapshot    ``check snapshot equals the state array`` fails    6
parking candidate                 idle cycle after a take                             ``parking candidate is checkable`` fails           11
================================  ==================================================  =================================================  ======

S2 is shown by the protocol model only.
We did not repeat the removal of the skip to a parked cell in this version of the pipeline model, because its deadlock invariant counts an expired blocked source as able to move, and the earlier version found nothing in that copy before we stopped it.

Results
-------

Both models were run with ``make model`` at commit f7f2c19, with the protocol model unchanged.

=====================  ==========  ============  ====================  =========
Model                  States      Rules fired   Time (4 threads)      Result
=====================  ==========  ============  ====================  =========
``rseq_protocol``      5,523,716   39,607,856    71 s                  no error
``rseq_pipeline``      2,261,184   126,626,304   168 s                 no error
=====================  ==========  ============  ====================  =========

The logs are ``build/model/rseq_protocol.log`` and ``build/model/rseq_pipeline.log``.
The run took 4 min 13 s in all with both compilations.
At fbc0c39, when the pipeline model still restarted the age at each release and skip, it gave 1,583,077 states and 88,652,312 rules in 109 s, and the first run of this model, at 4d791d6, gave the same counts.
That model gave 1,550,114 states in 98 s with two input credits, so the third credit adds few states.

The restructured pipeline showed no counterexample.
The slice unit bench still gained ``skip_cancel``, because the model needs the cancel of a skip that meets a store on its take edge, and no earlier test was known to reach that edge.
The models found no fault in the specification as written, but its rules had to be made exact in six places, which are now settled as follows:

* a source whose ``expected`` cell is parked is not blocked, because the protocol model skipped such a source a second time with a length of 0 (18 rules),
* the skip target is the nearest cell that the slice holds for the source, stored or parked, and a late parked copy is never a target,
* the slice's input credit is available while the top holds an unused credit or the slice could return one, where the design takes the credit as returned one cycle later (interface note, Timeout and skip), a difference that the untimed age flag of the models cannot see,
* a skip is abandoned when U, or the result register with a store or park, holds the source in the read, target, wait or last offer cycle, and it is cancelled when the result register holds a store or park of its source in the cycle in which U holds the skip,
* the pick is held off in the last offer cycle even when the skip is abandoned there, which the interface note now states as the one cycle that a skip can cost,
* a source's cells in the block and its next cell must lie within 2047 of ``expected``, because a longer run of lost cells with nothing stored turns the next 2048 cells into late drops.

With two sources and otherwise the sizes above, a copy of the model at fbc0c39 explored 4.8 million states breadth first in 290 s with no error and about 830,000 states still queued, so it did not finish.
With two input credits and one egress credit as well, it reached 3.6 million states in the same time, again with no error and without finishing.
We therefore keep one source in ``make model``, and the interactions between sources stay with the unit bench and the top bench.

Left out
--------

* the activity watchdog and PLANE_FORCE, because a removed plane still accepts cells and the sources already choose planes freely,
* the register port and ``reg_rst_n``,
* the top's allocator and crossbar timing, replaced by a free choice of plane,
* a cell transferred in the cycle before a link drop, which the design keeps and the protocol model loses with the input register,
* ticks as numbers: the age is a flag that may be set in any cycle in which the tick counter runs, so the 7-bit ticks, their stale flags and TIMEOUT.TICKS are not modelled,
* in the pipeline model, more than one source, copies of a cell and the core reset, all of which the protocol model has, so the two-level pick, the source compares of the bypasses and the round-robin fairness are not checked by a model,
* range drops, which touch no state.

Reference model
---------------

``model/rseq_model.py`` (Python 3.11, standard library only) follows the interface specification at cell level: plane links with their credits, hold-off and VOQs, the spray mask and watchdog, a round-robin allocator, four slices and the egress FIFOs, and the registers with their counters.
Each slice takes its cells in the order in which they reach it, so any allocator order can be replayed through ``Slice.arrive``.
In one cycle a slice releases first, then checks one header, then counts time and visits one source with the timeout scan.
It is exact in the cells that leave each port and in the counters, but not cycle exact: a release, check or skip can come a few cycles earlier than in the RTL.
The self-test has directed scenarios for the design-review cases R1 to R8 (R4 only as one release a cycle, since the model has no latency) the second-review cases 1 to 4, and case 5 (a cell held 130 ticks before its source is blocked, whose gap goes at the next visit), and prints one line for each.
Ticks are whole numbers in the model, so an age never wraps.
