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
E2     ``rseq_voq``                VOQ macro write at the tail of the cell's VOQ; the allocator sees the request
                                   from the input register and registers its grant
E3     ``rseq_voq``                VOQ macro read at the head of the granted VOQ
E4     ``rseq_xbar``               crossbar output register toward the slice
E5     ``rseq_slice_in``           slice input register
...    slice                       see below
E11    ``rseq_slice_out``          slice output register
E12    ``rseq_egress``             egress FIFO register (east edge column), drives ``egress<e>_valid``
=====  ==========================  ==============================================================================

The receiver takes the cell at E13, so the latency is 12 cycles against the limit of 13.

The allocator is a 4x4 separable round-robin allocator with one iteration and the iSLIP pointer update.
A plane requests slice ``e`` while its VOQ ``e`` holds a cell (counting the one in the input register) and the top holds a credit of slice ``e``.
Each plane reads one VOQ a cycle and each slice takes one cell a cycle.
A VOQ entry read at E3 returns its plane credit, which leaves on ``plane<p>_credit_valid`` through a counter of owed credits per VOQ, one a cycle, round-robin over the four VOQs.

Each egress FIFO has 7 entries.
The credit loop from a pick in the slice (E8) through the FIFO (E12), its output (E13), the credit register (E13) and the slice's credit input register (E14) lets the pick at E15 use it, 7 cycles after E8.
Seven credits keep one cell a cycle flowing.
The slice uses a credit that arrives in the same cycle as it picks, since its counter test is ``count != 0 or credit_in``.

Slice
-----

=====  ==========================  =============================================================================================
Edge   Unit                        Action
=====  ==========================  =============================================================================================
E5     ``rseq_slice_in``           input register; the slot is taken from the prefetched free slot of the bank that the release
                                   does not read at E6
E6     ``rseq_payload_buffer``     payload written; header {source, seq, slot} enters the check stage (through the header queue
                                   when the check stage is busy)
E7     ``rseq_check``              check registered: state read, offset, class, presence set, park; the source is ready
E8     ``rseq_release``            pick registered; index row read from the pick's source; update register U (expected + 1,
                                   presence clear) registered; the index write of the cell checked at E7 also takes place at E8
E9     ``rseq_release``            slot stage: entry ``seq mod 8`` of the row, or the slot forwarded from the index write of E8
E10    ``rseq_payload_buffer``     buffer read of the slot
E11    ``rseq_slice_out``          output register
=====  ==========================  =============================================================================================

State array
~~~~~~~~~~~

``rseq_state_array`` holds, for each source, ``expected`` (12 bits), ``synchronized``, the wait tick (7 bits) and 8 presence bits, in flip-flops.
It has a read port for the check stage, a read port for the timeout scan and the presence bits of all sources for the pick.
It is written from three places in one cycle, to different fields or with a fixed priority:

* U, the update register, written at the pick edge (release) or by the timeout (skip), applies at the next edge: ``expected`` takes U's value, U's positions are cleared, the wait tick is restarted.
* The check stage applies its presence set and, for a first cell, ``expected`` and ``synchronized``, at the edge that registers the check (E7), so the next check of the same source needs no bypass.
* A presence set and a clear of the same bit in one edge leave it set. This happens when a cell of the next window round is accepted at the position that a release frees.

Bypasses
~~~~~~~~

These are all the bypasses, and they all come from registers:

* U to the check: the check of U's source uses U's ``expected`` and U's presence clear.
* U to the pick: for U's source the pick uses the presence bit at U's ``expected``, so a source is never picked twice for one cell.
* Check register to index read: the index write of E8 and the pick's index read of E8 meet on one edge, where the macro returns old data; the slot stage forwards the written slot when the source and the full sequence number match.

Ordering of index accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~

A release reads its index row at the pick edge P.
A cell of the next window round can be accepted at the freed position at the earliest in the cycle after P (by U's bypass), is registered at P+1, and its index write takes place at P+2.
An entry is therefore never written before the index read of its previous occupant, and release stalls cannot change this, since they act after the index read.

Stalls
~~~~~~

* The check stage does not take a new header while its class is "park" and the parking store is full. Parked entries that have become checkable are taken first.
* The pick waits for an egress credit.
* The slot stage has two entries. The buffer read waits one cycle when the bank that it would read is the only bank with a free slot and a cell waits in the input register, so that a waiting write always gets a bank. The pick waits while the slot stage is full.

Parking store
~~~~~~~~~~~~~

Each of the 8 entries holds {source, seq, slot} and a flag "checkable".
When U advances a source, every entry of that source whose offset from U's ``expected`` is below 8 or at least 2048 is flagged.
The check stage takes a flagged entry ahead of the header queue and handles it like an arrival: stored, dropped as duplicate or late, or parked again.

Timeout scan
~~~~~~~~~~~~

A scan pointer visits one source each cycle.
The scan reads the source's state and the parking entries in one cycle, computes in the next the skip target (the first present position after ``expected``, else the parked cell with the smallest offset) and its length, and offers the skip to U in the third.
U takes a release ahead of a skip.
A skip is abandoned if, since the read, U has updated the same source or the check stage has stored or parked a cell of it.
