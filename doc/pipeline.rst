Pipeline of the resequencer
===========================

We give here the cycle-level design of the top and of the slice.
Edges are numbered for one in-order cell with empty queues and egress ready, E1 being the edge that captures it at the plane input.

Top
---

=====  ==========================  ==============================================================================
Edge   Unit                        Action
=====  ==========================  ==============================================================================
E1     ``rseq_ingress``            input register (west edge column), header decode
E2     ``rseq_voq``                VOQ macro write at the tail of the cell's VOQ, while the allocator sees the
                                   request from the input register and registers its grant
E3     ``rseq_voq``                VOQ macro read at the head of the granted VOQ
E4     ``rseq_xbar``               crossbar output register toward the slice
E5     ``rseq_slice_in``           slice input register
...    slice                       see below
E11    ``rseq_slice_out``          slice output register
E12    ``rseq_egress``             egress output register (east edge column), drives ``egress<e>_valid``
=====  ==========================  ==============================================================================

The receiver takes the cell at E13.

The input register's clock gate is enabled by ``plane<p>_valid`` and the ready register, one gate from the port.
``plane<p>_link_up`` is captured in a port register beside the cell, and a cell whose captured ``link_up`` is low is not written at E2.

The allocator is a 4x4 separable round-robin allocator with one iteration and the iSLIP pointer update.
A plane requests slice ``e`` while its VOQ ``e`` holds a cell (counting the one in the input register) and the top holds a credit of slice ``e``.
The credit test is a registered flag, with both outcomes of the counter update computed ahead.
Each plane reads one VOQ a cycle and each slice takes one cell a cycle.
A VOQ entry read at E3 adds to a counter of owed credits for its VOQ, and the ingress returns one owed credit a cycle on ``plane<p>_credit_valid``.
While the link is in reset, each owed count follows its VOQ's free entries.
These still count the entry of a cell captured at E1 in the last cycle of the reset, when ``plane<p>_link_up`` is high again and ``plane<p>_ready`` has not yet fallen.
That cell is written at E2 after the reset.
In that cycle its write is taken off its VOQ's owed count, and a count that holds only that entry returns no credit.

Egress FIFO
~~~~~~~~~~~

The egress FIFO has seven entries: six storage registers and the output register that drives the port.
A cell goes straight into the output register when the FIFO is empty, so it still leaves at E12.
The credit pulse toward the slice is registered in the cycle in which a cell leaves (E13).
``egress<e>_ready`` is used without a register in front of it, because a transfer completes in the cycle in which ready is high.
It drives the output register's clock-gate enable and the FIFO's pop, bypass, store write and credit logic, while the data multiplexer in front of the output register depends on registered state only.

The credit loop runs from a pick in the slice (E8) through the FIFO (E12), its output (E13), the credit register (E13) and the slice's credit input register (E14), so the pick at E15 can use it, 7 cycles after E8.
Seven credits keep one cell a cycle flowing.
The slice's credit test is ``count != 0 or credit_in``, so a credit that reaches the credit input register pays for the pick of the same cycle.

Register file
~~~~~~~~~~~~~

The ``reg_clk`` side captures address, write and data when it starts a transfer, and raises a request level, which is synchronized into ``clk``.
The core captures the held fields on the synchronized request, decodes the address in the next cycle, reads or writes in the cycle after that, adds a counter's owed carry to the read data in the next one, and raises its acknowledge level.
The ``reg_clk`` side synchronizes the acknowledge, drops its request level at once, and raises ``reg_ack`` with the held read data.
The core's read-data register has no reset.

Each 32-bit counter is kept as two 16-bit halves.
The upper half takes the lower half's carry one cycle later, so no add is longer than 16 bits, and a read adds the carry still owed.
The address decode of a counter write is registered one cycle ahead.
TIMEOUT reaches each slice through one register copy per slice.

Resets
~~~~~~

``rst_n`` passes through ``rseq_reset_sync``, then a spine register, then one register copy for each region and each slice.
The regions are west (ingress, VOQs, plane monitor), centre (allocator, crossbar), east (egress) and south (register file).
Every top register leaves reset on the same edge.
Each slice registers its ``rst_n`` once more, so it leaves reset one cycle after the top.
``reg_rst_n`` passes through its own ``rseq_reset_sync`` in ``reg_clk`` and then one ``reg_clk`` register, which resets the register port.
The synchronizer's output falls at any point of a cycle, and the register makes every flop of the port enter reset on the same edge.

Slice
-----

=====  ==========================  =============================================================================================
Edge   Unit                        Action
=====  ==========================  =============================================================================================
E5     ``rseq_slice_in``           input register, with the slot taken from the prefetched free slot of the bank that the
                                   release does not read at E6
E6     ``rseq_payload_buffer``     payload written, header {source, seq, slot} registered into the check stage with a
                                   snapshot of its source's state
E7     ``rseq_check``              check registered into the result register (offset, class, park), and the source is ready
E8     ``rseq_release``            pick registered into the update register U, index row read from the pick's source, the
                                   state array takes the check's writes, and the index write of the cell checked at E7
E9     ``rseq_release``            slot stage: entry ``seq mod 8`` of the row, or the slot forwarded from the index write of E8
E10    ``rseq_payload_buffer``     buffer read of the slot
E11    ``rseq_slice_out``          output register
=====  ==========================  =============================================================================================

Header flow
~~~~~~~~~~~

Every arriving header is written into the 16-entry header queue.
When the queue is empty and the check stage takes a new header, it takes the header from the input register at once and the read pointer passes it, so an in-order cell still enters the check stage at E6.
The check stage takes, in this order, a checkable parked header, the held header, and the head of the queue.

A new header whose class is park stalls the check while the parking store is full.
When a parked header becomes checkable, the stalled header moves to a one-entry holding register so that the parked header can go first.
The check takes no new header while one is held, so one holding register is enough.

The queue keeps a copy of its head entry in a register, and the parking store offers its lowest checkable entry from a register.
A parked entry is therefore offered one cycle after it becomes checkable, and no entry is offered in the cycle after a take, so an offered entry is always still checkable.

Slots and banks
~~~~~~~~~~~~~~~

The free bitmap keeps one prefetched free slot for each bank.
The search for the lowest free slot starts from a registered flag for each group of 16 slots, while every group finds its own lowest free slot in parallel.
When both banks have a free slot and no read competes, the write bank alternates from one cell to the next.
When a read competes, the write takes the other bank.
The buffer read waits one cycle when its bank is the only bank with a free slot and a cell waits in the input register, so that a waiting write always gets a bank.

A slot freed by a drop is free two cycles after the check of the dropped cell, and a slot freed by a release one cycle after its buffer read.
The bitmap and the slice's credit count take it on the same edge.

State array
~~~~~~~~~~~

``rseq_state_array`` holds, for each source, ``expected`` (12 bits), ``synchronized``, 8 presence bits, the oldest tick (7 bits) with its stale flag, two ready bits, and for each window position the stored cell's stale flag and the top bit of its tick, in flip-flops.
The oldest tick is the first check tick of the oldest stored cell of the source, and it counts only while a presence bit is set.
The first check tick of each stored cell is kept in its window index entry.

Stale flags
~~~~~~~~~~~

Every register that holds a check tick, and every parking entry and window position, holds a stale flag beside it (interface note, Timeout and skip).
The timeout raises ``tick_half_start`` for the cycle after the tick counter enters a new 64-tick half of its range.
In that cycle every held tick whose top bit equals the counter's new top bit, and so was taken at least two half turns before, reads as stale, and its flag is set on the next edge.
A register that takes a tick from another register takes that register's flag as it reads in the same cycle, and a tick taken from the counter itself starts clear.
An unflagged age is therefore exact modulo 128, and a stale tick is older than every unflagged one, which keeps the comparisons of ages in order.
It has a read port for the check stage, a read port for the timeout scan, a read port for the update register and the ready bits of all sources for the pick.
It is written only from two registers, on the same edge:

* The update register U, loaded at the pick edge (release) or by the timeout (skip), applies at the next edge. A release moves ``expected`` one past the released cell and clears that cell's position, and a skip moves it to the skip target.
* The check's result register, loaded at the edge that registers the check (E7), applies at the next edge (E8). It sets the stored cell's presence bit, and it loads ``expected`` and ``synchronized`` for a first cell. The stored cell's first check tick is the tick of the check cycle for an arrival and the parking entry's tick for a rechecked cell. It becomes the source's oldest tick when no presence bit of the source is set, or when it is older than the oldest tick, where a stale tick is older than any that is not.
* The oldest-tick register, loaded one edge after a release is written, applies at the next edge. It holds the oldest first check tick of the cells that the source holds after the release: the entries of the index row read at the pick edge at the positions still present, with their stale flags from the array, the index write of the pick edge forwarded, and the cells stored on the two edges after the pick. A stale entry is older than any that is not, and of several stale entries the lowest is taken. It takes precedence over a store of the source on the same edge, which it already counts.

U holds the one-hot select of its source rather than a sequence number.
A pending release always holds its source's current ``expected``, so the released sequence number is read back from the array through U's select, for the slot stage and for the new ``expected``.
The ready bits of each source are the presence bits at its new ``expected`` position and at the position after it, computed from the source's own next state.

A presence set and a clear of the same bit in one edge leave it set.
With both writes taken from registers this no longer happens in operation, because a cell is checked against the ``expected`` that already includes the pending release.

Check stage
~~~~~~~~~~~

The state of the next header's source is read in the cycle before its check, with the writes of U and the result register that land on the same edge applied, and it is registered beside the header.
A stalled header keeps its snapshot, brought forward by the writes of each stall cycle.
In the check cycle, the stage applies the U and result register writes that land on the next edge, and classifies from the result.
Its outcome goes to the result register, the parking store (written on the edge that registers the check) and the timeout.

Pick
~~~~

The pick is a two-level round robin: groups of eight sources take turns, and each group keeps its own turn among its members.
Every source with a ready cell is served within ``8 x ceil(NUM_SOURCES/8)`` picks.

Bypasses
~~~~~~~~

These are all the bypasses, and they all come from registers:

* U and the result register to the check. The check of the same source uses U's new ``expected`` (a pending release through the subtractor's carry), U's presence clear, and the result register's presence set or first cell.
* U to the pick. For U's source the pick uses the ready bit at U's ``expected``, so a source is never picked twice for one cell.
* Result register to the pick. A cell that the check stored at ``expected``, or at the position after it for U's source, is ready from the result register, so an in-order cell is still picked at E8.
* Check register to index read. The index write of E8 and the pick's index read of E8 meet on one edge, where the macro returns old data, and the slot stage forwards the written slot when the source and the full sequence number match.

Ordering of index accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~

A release reads its index row at the pick edge P.
A cell of the next window round can be accepted at the freed position at the earliest in the cycle after P (by U's bypass), is registered at P+1, and its index write takes place at P+2.
An entry is therefore never written before the index read of its previous occupant, and release stalls cannot change this, since they act after the index read.

Stalls
~~~~~~

* The check stage stalls as described under Header flow.
* The pick waits for an egress credit.
* The slot stage has two entries, and the pick waits while it is full.
* The buffer read waits as described under Slots and banks.
* The pick is held off for the cycle in which a skip takes U (see Timeout scan).

Parking store
~~~~~~~~~~~~~

Each of the 8 entries holds {source, seq, slot}, the tick of the cycle in which the check parked it, and a flag "checkable".
The check stage writes a new entry on the edge that registers the check, so an update of that source in the next cycle already sees the entry.
Every update that applies is registered once more with its new ``expected``, and one edge after it applies, every entry of its source whose offset from that ``expected`` is below 8 or at least 2048 is flagged.
The check stage handles a flagged entry like an arrival, and the entry stays in place while it is under check.
If it is parked again it keeps the same entry and tick, so a recheck never stalls.
Otherwise the entry is freed on the edge that registers the outcome.

Timeout scan
~~~~~~~~~~~~

A visit pointer steps to the next source every cycle and never stops.
The scan has three stages:

#. Read the source's state, with whether the age of its oldest tick is greater than TIMEOUT.TICKS while a presence bit is set, and the parking entries, each with whether its age is greater than TIMEOUT.TICKS.
#. Compute whether the source is blocked and expired, the skip target and its length. The source is expired when the oldest tick is stale or its age (the tick minus the oldest tick, modulo 128) is greater than TIMEOUT.TICKS, or when a matching parking entry is stale or its age is greater than TIMEOUT.TICKS. A source with a parked entry back inside its window waits for that entry's recheck and is not blocked, so no skip passes a cell that the slice holds. No skip of length 0 is offered.
#. Offer the skip to U from a one-entry offer stage. A candidate that finds the offer stage occupied is dropped and comes back at its next visit.

An offer waits one cycle, and in the next it takes U while the pick is held off, so a skip never competes with a release.
A skip is abandoned when, between the read and the edge on which it enters U, U or the result register holds an update or a stored or parked cell of its source, or when the oldest-tick register of its source is loaded in the read cycle, since the read then saw the oldest tick from before the release.
A cell of the source stored or parked by the check on the edge on which the skip enters U is seen in the result register in the next cycle, and U then cancels the skip, which writes nothing and is not counted.
