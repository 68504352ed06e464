=============================
Pokeweed-XBAR protocol models
=============================

1 Models
========

Two Murphi models check the places in the tile where requests meet on shared state. The first is the transit link
between two tiles of a column, with its NACK loop. The second is the queue pipeline of one output bank, edge by edge,
with its descriptor SRAM schedule, free list, two queues and push-out. Each model is written at the smallest size at
which the requests collide, so that every collision is reached and the state space stays small. A message or memory
word that the receiving state does not expect is an error. Idle fields are undefined, so equal states stay equal, and
a read of an undefined field is an error as well.

``make model`` runs the models outside CI. Rumur (Debian package rumur, version 2025.02.02) generates a C verifier
from each model, which is compiled with ``-O2 -mcx16`` and run with 4 threads under a time-out of 300 s. The transit
link is run at TRANSIT_DEPTH 2 and 3 from one source, with the constant replaced in the build area. A run fails on an
error, a failed invariant or liveness property, a cover property that is never reached, a time-out or a missing tool,
and make then exits non-zero.

The last runs are listed below. No model needed to be cut down for time.

=====================  ===============================  =========  ===========  ==================
Run                    Size                             States     Rules fired  Time, memory
=====================  ===============================  =========  ===========  ==================
transit_link_depth2    2 transit slots                  1,464      4,380        below 1 s
transit_link_depth3    3 transit slots                  4,372      14,740       below 1 s
bank_queue             4 cells, 8 edges per cell time   1,044,998  3,172,035    55 to 60 s, 85 MB
=====================  ===============================  =========  ===========  ==================

2 Transit link
==============

2.1 Structure
-------------

The model holds the tile above as a source of high and low cells that obeys the nack_out it sampled, the link, the
transit buffer of TRANSIT_DEPTH slots with its held count H and nack_out register, and the output arbiter of the
tile below. That arbiter can be blocked by its own nack_in and by local cells, and both are chosen freely in every
cell time. The cell time is reduced to the four events listed below, in tile phases and in this order.

=====  ==================================================================================================
Phase  Event
=====  ==================================================================================================
0      Decision registered from the nack_in sample of phase 7 and the heads. A transit cell that is chosen
       leaves H if it was held, and its slot is released.
3      Last beat of the cell that started at the previous phase 4. The cell is held from phase 4 unless it
       has been chosen already.
4      The tile above starts a cell if it sampled nack_out = 0. The header takes a free slot, and the cell
       is eligible from the next decision.
7      Both tiles sample nack_in. nack_out is (H >= TRANSIT_DEPTH - 1), loaded from H after phase 4.
=====  ==================================================================================================

2.2 Choices made to write it
----------------------------

The decision at phase 0 comes before the last beat, at phase 3, of the cell whose header arrived at the previous
phase 4. A forwarded cell is therefore taken before it could be counted, which is the counting rule of finding R1.

A slot is released at the decision, as the bank specification states (Transit buffer), and a header may take any
free slot. The model checks the number of busy slots at each header. Whether the reads of a released cell stay ahead
of the writes of the next cell in the same slot is a matter of beat timing (four cycles apart), which the model does
not hold. Slots are a scalarset, so the free choice of a slot does not multiply the states.

Each busy slot holds its arrival rank, and the oldest cell of a priority is the busy slot of that priority with the
lowest rank. High goes before low. Stamps and the tie counter are left out, so between a local head and a transit head
of equal priority either may win. Every cell carries a sequence number of its priority, modulo TRANSIT_DEPTH + 1,
which shows a lost, repeated or reordered cell because no more than TRANSIT_DEPTH cells of a priority are in flight.

The throughput case is a second start state. In it the tile above is backlogged with low cells, a local high cell is
offered in every fourth cell time at any of the four offsets, and nack_in stays low.

2.3 Properties
--------------

The properties are listed below.

=========================================================================================  ===================
Property                                                                                   Kind
=========================================================================================  ===================
Header into a full buffer, header while a cell is still arriving, last beat with no cell   Error
H equals the number of held cells                                                          Invariant
No cell lost or repeated in either priority                                                Invariant
Each transit cell sent in arrival order within its priority                                Error at the send
No nack_out and no held cell while every transit cell was chosen at its first decision     Invariant
Throughput case, depth 3: no idle output cell time after the first 8                       Invariant
Throughput case, depth 2: at most three busy output cell times in a row after the first 8  Invariant
From every state the buffer can drain with nack_out low                                    Liveness
Header into the last free slot, cell chosen before its last beat, high cell passing an     Cover
older low one, low cells filling the buffer under NACK
=========================================================================================  ===================

2.4 Results
-----------

Every property holds at depth 2 and at depth 3. The buffer never overflows while the tile above obeys nack_out, a
tile that forwards every cell never raises nack_out and never holds a cell, and no state is stuck.

In the throughput case depth 3 sends a cell in every cell time. Depth 2 settles into a period of four cell times in
which the output sends the local cell, two transit cells and then nothing. The local cell leaves one transit cell
held, nack_out is high at the next two samples while the two transit cells wait their turn, and when the buffer has
emptied the next transit cell is still on the link. The tile above gets two cells through in four cell times. This
is the reason for TRANSIT_DEPTH = 3 in the design specification (Sizing, and review case N3). Bench run test=transit
is to cover it with a backlogged transit link and a local high cell every fourth cell time, measuring one cell per
cell time on cout.

The limitation that the bank specification lists for low transit cells is reachable at both depths, since the cover
"low transit cells fill the buffer under NACK" is hit.

3 Bank queue pipeline
=====================

3.1 Structure
-------------

The model follows the schedule of the bank specification (Phases, Descriptor memory, Free list, Queues, Accept flags)
with one rule per bank phase edge, BP 0 to BP 7. Slot commands are loaded one edge before the SRAM samples them, and
a read's data is taken at the edge after its slot. The queue flops (count, head, head next, head stamp, tail, tail
prev, tail stamp), the two ready registers, the list of freed cells, the free stack with its top and length, the
counter, the free count F, the accept flags, the pick, nack_in and the decision change at the edges that the phase and
slot tables give. Both descriptor SRAMs are modelled as one array, because every slot has one fixed use and at most
one access. A first version at the cell-time level, written before the schedule was fixed, found nothing and was
replaced by this one.

Arrivals A (plane 0) and B (plane 1) of either priority are offered at BP 0 and BP 1. A written cell completes or
breaks at its completion flag (BP 7 for A, BP 0 for B). The pick registered at BP 0 is free among the local high
head, the local low head when the high queue is empty, and another head, which stands for a transit cell or no cell.
nack_in is free.

A reference model keeps each queue and the free stack as plain lists. At every edge each cell must have exactly one
owner among the unused cells, the ready registers, the freed list, the free stack, the two queues and the arrivals in
flight. At BP 7 and BP 0 the flops of each queue and the words of its cells must match the list.

3.2 Choices made to write it
----------------------------

The model has four cells. Cells are a scalarset, and the counter hands out any unused cell, which stands for the
counter because unused cells are interchangeable.

A stamp is one bit, chosen freely for each arrival. A stale stamp or word left from an earlier use of the cell then
differs from the right one in some explored run.

The accept flags run in two modes, chosen at the start. Without the flags, an arrival is offered whenever the bank
can store it at its allocation edge (a ready cell, or for a high cell a low cell to push out), which admits every
arrival that correct flags can let through. With the flags, acc_lo and acc_hi are loaded at BP 0 with M = 4, the
grants of a cell time follow the flags loaded one cell time earlier (one sample for both planes, the older of the two
in the derivation of M), and an arrival that finds no cell is an error.

A queue that the dequeue at BP 2 empties ignores the tail word that slot 1 or slot 3 returns later.

Fields that no later step should read are undefined: the word of a free, ready or arriving cell, the prev field of
a head, the next field of a tail left by a push-out, and the flops of an empty queue.

3.3 Properties
--------------

The properties are listed below.

======================================================================================  ========================
Property                                                                                Kind
======================================================================================  ========================
Every cell has exactly one owner                                                        Invariant
F equals the number of free cells                                                       Invariant
After BP 7 the freed list is empty and the ready registers hold min(2, F) cells          Invariant
Queue flops and words match the reference at BP 7 and BP 0                              Invariant
Free stack top and words match the reference                                            Invariant
A sent cell is the reference head, with the stamp of its own arrival                    Error at BP 2
A push-out takes the last queued low cell                                               Error
Dequeue, push-out and pop reads find the queue bit and priority that they expect        Error
No slot reads a word written earlier in the same cell time                              Error
No push while the stack top is being read, no two accesses in one slot                  Error
No arrival without a ready cell or a low cell to push out (flag mode)                   Error
From every state the bank can drain                                                     Liveness
Pop, push, push-out of the only low cell, push-out by both planes with low cells left,  Cover
dequeue leaving one cell, enqueue behind one cell, enqueue meeting the dequeue of the
only cell, both planes into one queue, three cells freed in one cell time, push-out
under the accept flags
======================================================================================  ========================

3.4 Results
-----------

The specification describes a queue of one cell by its tail flops alone. Modelled that way, the dequeue at BP 2 takes
the departing cell from the tail flop when one cell is left, and the checker found the counterexample listed below
(cells 0 to 3, low queue as a list from head to tail).

==========  ==============================================================================================
Cell time   Events
==========  ==============================================================================================
0           A low takes cell 0 and breaks, B low takes cell 1.
1           A low takes cell 2, B low takes cell 3. Cell 0 is freed, cell 1 is enqueued (low: 1).
2           B low takes cell 0. Cells 2 and 3 are enqueued (low: 1 2 3), F = 0.
3           BP 0: the pick is the low head (cell 1), A high pushes out cell 3 and the tail moves to cell 2.
            BP 1: B high pushes out cell 2 and the low queue holds cell 1 alone, so the decision sends the low
            head. The new tail is known only at BP 2, from the word that slot 1 read.
            BP 2: the dequeue and the beat 0 read of the cell SRAM need the departing cell, but the tail flop
            still names cell 2, whose buffer B is overwriting.
==========  ==============================================================================================

In the RTL this would send B's high cell in place of cell 1, free cell 2 while B's cell is still queued in it, and
lose cell 1. The decision is that the dequeue and the beat 0 read take the departing cell from the head cell flop,
never from the tail flops. The head cell flop is kept for a queue of one cell. An enqueue into an empty queue loads
it, a dequeue that leaves one cell sets it to head next, and a push-out that leaves one cell does not touch it. The
head registered for the pick at BP 7 holds the same cell and can be used instead. The bank specification (Words, and
Enqueue and dequeue) is to state this. Bench run test=pushout is to cover it with three low cells queued, no free
cell, the low head picked, and high cells granted on both planes in that cell time. The oldest low cell must leave on
cout in full, the two younger ones count in BANK_PUSHOUT, and each high cell leaves once.

With that decision every property holds in both accept-flag modes. The model agrees with the specification's own
claims at four cells: the ready registers hold min(2, F) cells after BP 7, pops and pushes of the free stack never
meet, no slot reads a word written in the same cell time, and M = 4 leaves a cell for every arrival. With M = 3 the
flag mode finds an arrival with no cell, so the margin is exact at the sample point that the specification derives.
Bench run test=pushout, which fills a bank with both planes granting, is to cover the margin at 128 cells.

4 Checks seen to fail
=====================

Each model was run with deliberately broken rules, made in the build area from the models above and not kept in the
repository. Every one was reported, as listed below.

============  =========================================================  ===================================
Model         Broken rule                                                Reported
============  =========================================================  ===================================
Transit link  nack_out raised only with no free slot                     Transit buffer overflow
Transit link  Arbiter sends the youngest cell of a priority              Cell sent out of order
Transit link  Cell counted from its header until its last beat has left  R1 invariant failed
Transit link  The same, without the R1 invariant                         Depth 3 throughput invariant failed
Transit link  Depth 3 claim checked at depth 2                           Depth 3 throughput invariant failed
Transit link  Depth 2 claim checked at depth 3                           Depth 2 idle invariant failed
Bank queue    One-cell dequeue from the tail flop                        Read of the undefined tail at BP 2
Bank queue    Enqueue behind one cell without setting head next          Read of the undefined head next
Bank queue    Free-list pop without waiting for the top                  Read of the undefined top at BP 4
Bank queue    Push-out of the low head instead of the tail               Push-out of the wrong cell
Bank queue    ACCEPT_MARGIN = 3                                          Arrival with no cell to store it
============  =========================================================  ===================================

``make model`` was also seen to fail with rumur missing, with a broken transit model in place of the real one, and
with a time-out of 2 s on the bank model.

5 What the models leave out
===========================

Neither model holds resets, configuration changes, the APB side or the event pulses, and neither follows data beat
by beat.

The transit link model holds two tiles of a column and reduces the tile above to a source of cells. It leaves out
header CRC and framing errors with their drops, stamps and the tie counter, nack_out during reset and the first
transit start at R + 12, and the beat timing of slot reuse.

The bank queue model holds 4 of the 128 cells, so the counter and the stack length stay small and the SRAM select bit
(k[6]) plays no part, which the fixed slot uses make safe. It leaves out the cell SRAM beat streams, stamps wider
than one bit and the stamp counter, the transit buffer (its heads appear only as another head), the allocator (grants
are free within the flags), the one-edge-later flag sample of plane 1 (both planes use the older sample), and the
beat at which a broken cell breaks (it completes or breaks as a whole at its completion flag).
