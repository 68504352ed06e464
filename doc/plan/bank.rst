=====================================
Pokeweed-XBAR output bank (xbar_bank)
=====================================

1 Design
========

The output bank is the hardened partition that serves one output column. It stores up to 128 local cells in four
256x64 cell SRAMs, keeps their descriptors and links in two 64x28 descriptor SRAMs, holds up to TRANSIT_DEPTH cells
from the tile above in flops, and sends one cell per cell time to the tile below. The ports and their timing at the
tile pins are given in the port and register contract. This document gives the bank's internal schedule, which the
contract leaves to the implementation, in enough detail to model it cycle by cycle.

The bank contains the units listed below.

=========  ===========  ==========================================================================================
Unit       File         Function
=========  ===========  ==========================================================================================
bank_wr    bank_wr.sv   Write bus input registers, cell-time counter and stamp, header rewrite, beat writes
qmgr       qmgr.sv      Free list, high and low queues, push-out, descriptor SRAM schedule, accept flags
cellbuf    cellbuf.sv   Four cell SRAMs (u_cell_sram0 to u_cell_sram3) and their port multiplexers
transit    transit.sv   Transit input registers, flop buffer, header check, oldest transit heads, nack_out
out_arb    out_arb.sv   Choice among the four heads, tie counter, nack_in register, cout output registers
=========  ===========  ==========================================================================================

2 Phases
========

2.1 Bank phase
--------------

The bank numbers its edges by bank phase (BP), which is the tile phase plus one, modulo 8. BP 0 is the edge of tile
phase 7, at which beat 0 of a plane 0 cell is written into cell SRAM 0. Bank cell time K is BP 0 to BP 7 that
follow the bank's sampling of wr_tick in tile cell time K, so it starts at edge R + 8K + 15. The bank's phase counter
is reset to tile phase 2 (the bank's input register first samples rst_n high at edge R + 2) and is loaded again
from wr_tick in every cell time.

2.2 Phase table
---------------

The events of one bank cell time K are listed below by the edge at which the register that holds the result is
clocked. A and B are the cells that plane 0 and plane 1 write in cell time K, and A' and B' are those of cell time
K - 1.

=====  =====  ==============================================================================================
BP     Tile   Event at this edge
=====  =====  ==============================================================================================
0      7      A allocated (ready free cell, or push-out of the low tail) and beat 0 of A written. nack_in
              sampled for the decision of this cell time. Pick registered. B' completion flag registered.
1      0      B allocated and beat 0 of B written. Decision registered (one of four heads or none).
              Cell-time counter steps.
2      1      Dequeue of the chosen local cell. Free count adds the departed cell and broken A', B'.
              Read of beat 0 of the chosen local cell. Stamp register loaded for cell time K + 1.
3      2      Head word from the dequeue read. Free-list step 1.
4      3      Tail word from the second push-out read. Free-list step 2. cout register takes beat 0.
5      4      Enqueue of A'. Transit cell end evaluated, transit header sampled at the tin register.
6      5      Enqueue of B'. Transit beat 0 stored with its CRC result.
7      6      Transit slot busy if the CRC was good. The four heads registered for the pick as they
              stand after BP 6, with the new transit cell. A completion flag registered. Free-list
              step 3.
=====  =====  ==============================================================================================

3 Descriptor memory
===================

3.1 Words
---------

The descriptor of cell k is word k[5:0] of descriptor SRAM k[6]. Its fields are listed below.

=======  =====  =====================================================================================
Bits     Field  Use
=======  =====  =====================================================================================
27:21    next   Next cell of the same queue, or the next cell of the free stack
20:14    prev   Previous cell of the same queue
13:2     stamp  Stamp written into the cell's header
1        prio   Queue of the cell (1 for high)
0        queue  1 while the cell is linked in a queue, 0 while it is on the free stack
=======  =====  =====================================================================================

Each queue keeps its head and tail in flops: head cell, head next and head stamp, and tail cell, tail prev and
tail stamp, with a cell count. The head cell flop is valid whenever the queue is not empty, including a queue of one
cell, in which it names the same cell as the tail cell flop. Head next and head stamp are valid only while the queue
holds two cells or more, and the head stamp of a queue of one cell is taken from the tail stamp flop.

The cell that a dequeue frees and whose beats are read for cout is always the one named by the head cell flop, never
one taken from the tail flops. A push-out never changes the head cell flop, whereas the tail flops are refilled from
a descriptor read as late as BP 4 (section 5.3). If a low queue of three cells has its head chosen while high cells
on both planes push out the other two, the tail cell flop at BP 2 still names the cell that plane 1 is writing, and
a dequeue taken from it would send and free the wrong cell and lose the head. A bank of 128 cells cannot reach this
case through its pins, because with F = 0 and the high queue empty it holds at least 126 low cells, but a bank with
fewer cells (as in the queue model) can, and the rule costs nothing.

The descriptor of a queued cell is written when the cell stops being the tail, so the word in SRAM is complete for
every queued cell except the tail, whose word is in flops. An enqueue therefore costs one write (the old tail's word,
now with its next field), a dequeue one read (the word of the new head), and a push-out one read (the word of the new
tail).

3.2 Access schedule
-------------------

The two descriptor SRAMs share one schedule of eight slots per bank cell time. Slot s is the access that the SRAM
samples at BP s, and slot 8 is BP 0 of the next cell time. Every slot has one fixed use, and its cell index bit 6
selects the SRAM that it goes to, so the schedule holds even when every access of a cell time falls on one SRAM. A
read's data is taken from rd_out at the edge after its slot. The slots are listed below.

====  ======  ====================  ============================================  ==========================
Slot  Issued  Access                Address                                       Data used at
====  ======  ====================  ============================================  ==========================
1     BP 0    Push-out read 1       prev of the low tail pushed out by A          BP 2 (tail word or index)
2     BP 1    Dequeue read          next of the departing head                    BP 3 (head word)
3     BP 2    Push-out read 2       new low tail after the push-out by B          BP 4 (tail word)
4     BP 3    Free-list step 1      stack top (pop read) or freed cell (write)    BP 5 (stack top)
5     BP 4    Free-list step 2      stack top (pop read) or freed cell (write)    BP 6 (stack top)
6     BP 5    Enqueue write 1       old tail of A's queue                         none
7     BP 6    Enqueue write 2       old tail of B's queue                         none
8     BP 7    Free-list step 3      stack top (pop read) or freed cell (write)    BP 1 (stack top)
====  ======  ====================  ============================================  ==========================

"Issued" is the edge at which the registers that determine the access are loaded, and the SRAM samples the access
one edge later. With two arrivals, one departure and two push-outs the five queue slots are all in use, and with
three cells freed in one cell time (one departure and two broken arrivals) and both ready registers full, the three
free-list slots are all writes. Every slot has a case that needs it, so the schedule has no spare slot.

The schedule orders each access after the write that it depends on. A queued cell that is not a tail had its word
written when its successor was enqueued, which happens in slot 6 or 7 of an earlier cell time, since enqueues of
cell time K are written after the reads of cell time K. A cell on the free stack was written in a free-list slot of
an earlier step, because pops and writes never occur in the same cell time. No slot reads a word that is written in
the same cell time.

3.3 Order of operations
-----------------------

Within bank cell time K the queue operations take effect in the following order, and the bench's reference model
must apply them in the same order:

1. Allocation of A, then of B (BP 0 and BP 1), with push-out where needed (section 5).
2. Decision of cell time K (BP 1) among the heads as they stand after step 1.
3. Dequeue of the chosen local cell (BP 2). The cell is free for allocation in cell time K + 1.
4. Freeing of A' and B' if they are broken (BP 2), and the free-list steps (BP 3, BP 4, BP 7).
5. Enqueue of A', then of B', if complete (BP 5 and BP 6).

A local cell written in cell time K is therefore first visible to the decision of cell time K + 2. A cell granted in
tile cell time k leaves on cout at the earliest with beat 0 sampled by the tile below at phase 4 of tile cell time
k + 3.

4 Free list
===========

After reset the descriptor SRAMs hold no list. Cells that were never used are handed out by a counter that runs from
0 to 127, and cells that are freed go onto a stack linked through the next field, with its top cell and its length in
flops. Two ready registers hold the cells that the next two allocations take, so that an allocation never waits for
a read.

A cell is freed when it is dequeued for sending (BP 2 of the cell time of its decision) or when it arrived broken
(BP 2 of the cell time after its arrival). The cells freed in one cell time wait in a list of at most three. The
free-list steps at BP 3, BP 4 and BP 7 each do one of the following, in this order of preference:

==================================================  ===================================================
Condition                                           Step
==================================================  ===================================================
A ready register is empty and a freed cell waits    Freed cell moved to the ready register, no access
A ready register is empty and the counter runs      Counter's cell moved to the ready register, no access
A ready register is empty, the stack is not empty   Pop: top moved to the ready register, its word read,
and its top is known                                top replaced by the word's next field
Both ready registers are full and a freed cell      Push: freed cell written with next = top, queue = 0,
waits                                               and made the top
==================================================  ===================================================

The top is unknown from a pop until the edge after its read, so a pop at BP 3 is followed by no pop at BP 4, and the
second pop of a cell time is made at BP 7. Three steps always suffice: at most three cells are freed in a cell time,
and each freed cell takes one step, while the ready registers need at most two steps to refill. After BP 7 the
ready registers therefore hold min(2, F) cells, where F is the free count.

The free count F is kept as its own register. It falls by one at each allocation from a ready register (BP 0, BP 1)
and rises by the number of cells freed at BP 2. A push-out changes only the low queue's count.

5 Queues
========

5.1 Enqueue and dequeue
-----------------------

Each of the high and low queues is a linked list in arrival order. A cell is enqueued at BP 5 (plane 0's cell of the
previous cell time) or BP 6 (plane 1's cell) only if all eight of its beats arrived valid. An enqueue of cell X into
queue q does the following:

* If q is empty, the head cell and tail cell flops are both loaded with X, and the tail stamp with X's stamp.
  Nothing is written.
* Otherwise the tail's word is written with next = X (slot 6 or 7), X becomes the tail with prev set to the old
  tail, and if q held one cell its head next is set to X and its head stamp to the old tail's stamp.

The decision at BP 1 registers the index of the chosen local cell from the head cell flop of its queue. A dequeue at
BP 2 frees that cell, and the cell SRAM reads of section 7.3 use the same index. The head cell flop cannot change
between the head registers of BP 7 and the dequeue, because enqueues come at BP 5 and BP 6 and a push-out leaves it
alone. The dequeue then acts on the count as it stands after any push-out of the cell time:

* Three cells or more: head next becomes the head cell, and its word is read in slot 2 (issued at BP 1) and loaded
  into head next and head stamp at BP 3.
* Two cells: head next becomes the head cell. It is now also the tail, so its stamp is already in flops.
* One cell: the queue becomes empty, and its flops are ignored until the next enqueue loads them.

5.2 Bypasses
------------

The head and tail flops carry every case in which an SRAM word would be stale:

======================================================  ==================================================
Case                                                    Handling
======================================================  ==================================================
Enqueue into an empty queue                             Head and tail flops loaded from the arrival
Dequeue of the only cell, enqueue in the same cell      The dequeue at BP 2 empties the queue, and the
time                                                    enqueue at BP 5 or BP 6 then loads head and tail
Enqueue behind a queue of one cell                      Head next and head stamp set by the enqueue
Dequeue that leaves one cell                            Head cell loaded from head next, stamp taken from
                                                        the tail stamp flop
Push-out that leaves one cell                           Head cell flop unchanged, so a dequeue in the same
                                                        cell time takes the right cell before the tail
                                                        flops are refilled
Dequeue or push-out of the only cell                    Count reaches 0, and head and tail flops are ignored
======================================================  ==================================================

5.3 Push-out
------------

A high cell that finds both ready registers empty (F = 0) at its allocation takes the low tail instead. The pushed
cell's buffer is overwritten by the high cell, and ev_pushout is loaded at the same edge. The low count falls at
once, the tail cell becomes the old tail's prev, and that cell's word is read to refill the tail flops:

* Push-out by A at BP 0: slot 1 reads the new tail's word, loaded at BP 2.
* Push-out by B at BP 1 after one by A: slot 1 returns the prev of the cell that B removes, which becomes the tail
  at BP 2, and slot 3 reads its word, loaded at BP 4.
* Push-out by B alone: the tail moves to the tail's prev at BP 1, and slot 3 reads its word, loaded at BP 4.

Until these loads the tail flops may name a removed cell or carry its prev and stamp. A push-out never changes the
head cell flop, which is why the dequeue takes its cell from there (section 3.1).

A cell chosen for sending is dequeued at BP 2 of its cell time, so it is never in the low queue when a later cell
arrives. A push-out in the cell time of a decision acts before that decision. If a push-out leaves the low queue
empty, the decision is made as if the local low head did not exist (section 7). So the pushed-out cell is the last
queued low cell that is not being sent, and a push-out finds a cell whenever the low queue is not empty.

6 Accept flags
==============

6.1 Rule
--------

acc_lo and acc_hi are output registers that are loaded at every edge from the counts after the previous edge. F is
the free count of section 4, which no longer includes a cell once it has been allocated at BP 0 or BP 1, and Lq is
the number of cells in the low queue.

========  =======================
Flag      Asserted while
========  =======================
acc_lo    F >= M
acc_hi    F + Lq >= M
========  =======================

M is 4. Both flags are low while the bank is in reset.

6.2 Derivation of M
-------------------

The flag path is the bank's output register, two spine register stages in the top, and the allocator's logic into
its grant register. A plane 0 grant that is registered at tile phase 2 of tile cell time k (edge R + 8k + 10)
therefore sees the flag loaded at edge R + 8k + 7, which is BP 0 of bank cell time k - 1 and reflects the state
after BP 7 of bank cell time k - 2. The plane 1 grant one edge later sees one edge later state, and an allocator
that uses one sample for both planes sees the older one. Four allocations can follow that state before the cell of
the grant has its own: A and B of bank cell time k - 1, and A and B of bank cell time k. The last of them still finds
a cell when three others have come first, so M = 4.

Frees between the sample and the allocation only add cells. For acc_hi, every arrival lowers F + Lq by at most one:
a high cell takes a free cell or pushes out a low one, a low cell takes a free cell and joins Lq only at its enqueue,
and a dequeue of a low cell moves it from Lq to F at the same edge (BP 2). The same M therefore covers high cells.
The bank asserts (assert ... else $error) that it never receives a cell without a ready cell or a low cell to push
out.

7 Output choice
===============

7.1 Eligibility
---------------

A local cell is eligible from the decision of bank cell time K + 2 if it was written in cell time K (section 3.3).
A transit cell is eligible from the decision that follows its header, and stays eligible until it is chosen or
dropped. A cell whose framing breaks at beat 1, 2 or 3 is withdrawn before that decision (section 8.4). The four
heads are the local high and low queue heads and the oldest high and oldest low transit cell, where "oldest" is the
order in which the transit headers were stored.

7.2 Pick and decision
---------------------

The choice runs in three stages. At BP 7 (tile phase 6) the arbiter registers the four heads as they stand after
BP 6, with the cfg_pos value that sets the tie counter's range. At BP 0 (tile phase 7) it registers five picks
from them, listed below. Within a class the older stamp wins (stamp a is older than b when (b - a) mod 4096 lies in
1 to 2047), and equal stamps of a local and a transit head are a tie, which the tie counter settles: at 0 the local
cell wins, otherwise the transit cell.

==============  ==========================================================
Pick            Heads compared
==============  ==========================================================
high_q          Local high and transit high
high_local_q    Local high alone
low_q           Local low and transit low
low_alone_q     Transit low alone
low_local_q     Local low alone
==============  ==========================================================

At BP 1 (tile phase 0) the decision is registered. It is empty while nack_in, as sampled at BP 0 (tile phase 7), is
1, and before the first cell time after reset. Otherwise the high pick is taken if it is valid, else the low pick.
The low pick is low_q, or low_alone_q when a push-out at BP 0 or BP 1 of the same cell time has emptied the low
queue. If the pick of a class names a transit cell that the transit buffer no longer offers as a head in the cycle
before BP 1, the cell broke at beat 1 to 3 and the class falls back to its local pick (high_local_q, low_local_q, or
none when a push-out has emptied the low queue). The tie counter advances when the cell sent is the pick of a tie,
and a local pick taken as fallback is never a tie. It runs from 0 to n - 1 (n = cfg_pos + 1) and returns to 0 after
n - 1, or after any value above n - 1 that a change of cfg_pos has left.

7.3 Cell out
------------

The chosen cell's beat b is read at BP b + 2 (cell SRAM b mod 4, or the transit slot), registered at BP b + 3, and
loaded into the cout register at BP b + 4, so that the tile below samples beat 0 at tile phase 4. A local cell is
read at the index that the decision took from the head cell flop (section 5.1). cout_soc is 1 with
beat 0. cout_valid is 1 on all eight beats of a local cell and on every beat of a transit cell up to its first
missing beat (section 8.4). cout_data holds its last value outside a cell.

8 Transit link
==============

8.1 Transit buffer
------------------

The transit buffer has TRANSIT_DEPTH slots (2 or 3, default 3) of eight 64-bit beats, each with a beat valid bit.
The tin register samples beat 0 at tile phase 4 (BP 5). Beat 0 is stored in a free slot at BP 6 together with the
result of its CRC check, and the slot becomes busy at BP 7 if the CRC was good. The arbiter's head registers, loaded
at the same edge, already include the new cell. Beats 1 to 7 are stored at BP 7 to BP 4 (tile phases 6 to 3, one
edge after their sampling). The header is never changed.

A slot is busy from its header until the arbiter chooses it (the slot is released at BP 2 of the decision's cell
time) or until the cell is dropped. A slot is reused only at a later header, so a chosen cell's beat b is always
read (at tile phase 1 + b) before a new cell's beat b is written (at tile phase 5 + b or later).

8.2 Occupancy counting and NACK
-------------------------------

A transit cell is held from the edge that follows the sampling of its last beat (tile phase 4) until BP 2 (tile
phase 1) of the cell time in which the arbiter chooses it. H is the number of held cells. nack_out is a register,
loaded at every edge with

   nack_out = (H >= TRANSIT_DEPTH - 1),

so it is high while at most one slot is free of held cells. It is 1 while the bank is in reset and up to and
including edge R + 8.

A cell that is chosen at the decision after its header (a forwarded cell) is released before its last beat and is
never held. A tile that forwards every cell therefore never raises nack_out, and the link carries one cell per cell
time at depth 2 and 3.

The buffer never overflows when the tile above obeys nack_out. The tile above starts the cell whose header is
sampled here at tile phase 4 of cell time j only if it sampled nack_out = 0 at tile phase 7 of cell time j - 1, so
H was at most TRANSIT_DEPTH - 2 after tile phase 5 of cell time j - 1. Up to the header of cell j at most one more
cell (the one in progress) becomes held, and every earlier cell has ended by then, so the busy slots number
H <= TRANSIT_DEPTH - 1 and a slot is free. A cell that arrives with no free slot from a tile that ignores nack_out
is dropped and counted as an error.

When the tile is blocked, the tile above can start at most one more cell after the sample that stops it, which the
last free slot takes. After a stall, depth 3 resumes without a gap, and depth 2 loses one cell time on the link,
because the tile above sees nack_out fall only after the second held cell is chosen.

8.3 Loop timing
---------------

The NACK loop and the transit header path are listed below in tile phases. Both fit one cell time.

======================================  ===========  =======================================================
Step                                    Tile phase   Note
======================================  ===========  =======================================================
Last beat sampled at tin register       3
Cell counted as held                    4
nack_out register                       5            One spare cycle before the sample above
nack_in register of the tile above      7
Decision of the tile above              0            Starts no cell while nack_in was 1
Beat 0 in the cout register above       3
Beat 0 sampled at tin register          4            Next cell of the link
======================================  ===========  =======================================================

The header path of a transit cell is listed below.

======================================  ===========  =======================================================
Step                                    Tile phase   Note
======================================  ===========  =======================================================
Header sampled at tin register          4            Cell time j
Header stored, CRC result registered    5
Slot busy, heads registered             6
Pick registered, nack_in sampled        7
Decision registered                     0            Cell time j + 1
Beat 0 read from the slot               2
Beat 0 in the cout register             3
Beat 0 sampled by the tile below        4            Cell time j + 1
======================================  ===========  =======================================================

8.4 Errors
----------

The cases in which a transit cell does not pass are listed below. Every error pulses ev_tin_err once. Errors that
fall in one cycle (a misaligned start that breaks a cell on its last beat) are queued and pulsed in later cycles.

===========================================  ============================================================
Case                                         Outcome
===========================================  ============================================================
Bad header CRC at an aligned start           Dropped. Its slot does not become busy.
Start of cell at a tile phase other than 4   Dropped. A cell in progress is broken at that beat.
No free slot                                 Dropped
Broken framing at beat 1, 2 or 3             Never chosen. Dropped at tile phase 4 after its last beat.
Broken framing at beat 4 to 7, cell not      Dropped at tile phase 4 after its last beat
chosen
Broken framing at beat 4 to 7, cell chosen   Sent with cout_valid low from the first missing beat, so
at the decision after its header             the tile below drops it. ev_tx and ev_tin_err both pulse.
===========================================  ============================================================

Broken framing is tin_valid low or tin_soc high at beat 1 to 7, and no later beat of the cell is valid. The decision
after the header is registered at BP 1 (tile phase 0), when beats 1 to 3 have been sampled and beat 4 has not. A
break at beat 1 or 2 is already in the cell's broken flag by then, and a break at beat 3 sits in the tin register
in the cycle before BP 1. From the cycle in which the broken beat is in the tin register, the buffer stops offering
the cell as a head, so the decision never takes it. The cell in progress is always the newest in the buffer, so
withdrawing it moves no other cell up to the head of its class.

A cell is judged at its last beat time (tile phase 3), and a broken cell that was not chosen is dropped at tile
phase 4. It pulses ev_tin_err once and never ev_tin. Every good transit cell, forwarded or held, pulses ev_tin at
tile phase 4 after its last beat.

8.5 Known limitation
--------------------

Low-priority transit cells that fill the buffer stop the upstream tile's high-priority cells through nack_out while
this tile's own high-priority load fills the output. A single NACK wire cannot avoid this.

9 Stamps
========

The 16-bit cell-time counter is reset to 0 and steps at BP 1 of every bank cell time, one edge after the bank's
wr_tick register, so it is 0 while the cells of tile cell time 0 are written and k while those of tile cell time k
are written. At BP 2 the stamp register is loaded with counter bits g + 11 to g, where g is the bank's cfg_gstep
register (values above 4 are used as 4). Both planes of the following cell time use it. A local cell granted in tile
cell time k thus carries stamp (k >> g) mod 4096, with g as sampled at the bank pin at tile phase 0 of cell time k.

At the beat 0 write the header is rewritten: bits 44:33 take the stamp, bits 47:45 are cleared, and bits 63:48 take
header_crc of the new bits 47:0. The rest of the header and the payload are stored as received. A local cell that
waits more than 2047 stamp steps compares as younger than a newer one.

10 Event pulses
===============

Every event output is a one-cycle pulse from a register. The edges at which they are loaded are listed below.

===========  ===============================================================
Output       Loaded at
===========  ===============================================================
ev_tx        BP 2 of every cell time with a decision
ev_tin       BP 5 (tile phase 4) after the last beat of a good transit cell
ev_tin_err   One edge after the error is found, or later when errors meet (8.4)
ev_pushout   BP 0 for a push-out by plane 0, BP 1 by plane 1
ev_broken    BP 7 for a broken plane 0 cell, BP 0 for plane 1
===========  ===============================================================

11 Reset
========

The bank registers rst_n at its pin and resets every control register with the registered value, so the bank's
internal reset is one edge behind its pin. Data registers (write and transit input registers, transit beats) have
no reset. The phase counter starts at BP 3 (tile phase 2) at edge R + 2, the write bus accepts a start of cell only
with wr_tick, and the transit input accepts a start of cell from edge R + 12. acc_lo and acc_hi rise at edge R + 3,
before the first grant that can use them. nack_out is 1 from the second edge after the bank's rst_n falls until edge
R + 8.

12 Assertions
=============

The RTL carries the following immediate assertions. Synthesis reads the RTL with assertions ignored, so the netlist
holds no $check cells.

=====================================================  =========
Check                                                  Unit
=====================================================  =========
A cell arrives with neither a ready cell nor a low     bank_wr
cell to push out
Ready registers disagree with the free count at an     qmgr
allocation
A queue read returns a word whose queue bit is 0, or   qmgr
a free-stack read one whose queue bit is 1
F + high count + low count exceeds 128                 qmgr
Two streams address one cell SRAM in one cycle         cellbuf
wr_tick sampled at a phase other than tile phase 6     xbar_bank
=====================================================  =========
