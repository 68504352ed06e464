=====================================
Pokeweed-XBAR ports and registers
=====================================

1 Overview
==========

The xbar_tile block is one tile of a 4x4 crosspoint fabric. It takes 64-byte cells on eight row ports, sends them to
eight output columns through its own banks, and forwards cells that arrive from the tile above in each column. This
document gives everything that is visible at the tile's pins and registers, cycle by cycle, so that the block can be
verified from it. Internal structure is given in the design specification.

All times in the clk domain are counted in rising edges of clk. Edge R is the first rising edge of clk at which rst_n
is sampled high after a reset. The cell time has eight cycles, and the phase of an edge e is

   phase(e) = (e - R) mod 8.

A cell time starts at phase 0. Cell time k is the cell time that starts at edge R + 8 + 8k (k = 0, 1, 2, ...).

2 Cell format
=============

A cell is eight 64-bit beats. Beat 0 is the header and beats 1 to 7 are payload. The header fields are listed below.

=========  ========  ================================================================================
Bits       Field     Use
=========  ========  ================================================================================
31:0       route     Fabric output bitmap. Bits 8c+7:8c are local to this tile, where c is CFG.column.
32         prio      1 for high priority
44:33      stamp     Age stamp, written by the bank that stores the cell
47:45      reserved  Written as zero by the storing bank, passed through otherwise
63:48      crc       CRC-16 over bits 47:0, polynomial 0x1021, initial value 0xFFFF, bit 47 first,
                     no reflection and no final inversion
=========  ========  ================================================================================

Local bit j (route bit 8c+j) names local output j. A cell with no local bit set is ignored by this tile. A multicast
cell is delivered once to every local output that it names. Payload beats are never changed by the tile.

3 Ports
=======

3.1 Tile ports
--------------

The ports of xbar_tile are listed below. Vectors of the eight ports are packed with port i in slice i
(row_data[64i+63:64i], row_valid[i] and so on). Budgets are given as the external delay at each pin.

=====================  ====  ===========================================================  ==========
Port                   Dir   Function                                                     Budget
=====================  ====  ===========================================================  ==========
clk                    in    Main clock, 963.8 ps                                         clock
rst_n                  in    Synchronous reset of the clk domain, active low              340 ps
row_data[511:0]        in    Row input data, one 64-bit beat per cycle and port           340 ps
row_valid[7:0]         in    Beat valid                                                   340 ps
row_soc[7:0]           in    Start of cell, with beat 0                                   340 ps
row_credit[7:0]        out   One-cycle pulse per returned credit                          340 ps
tin_data[511:0]        in    Transit input from the tile above, column i in slice i       480 ps
tin_valid[7:0]         in    Transit beat valid                                           480 ps
tin_soc[7:0]           in    Transit start of cell                                        480 ps
cout_data[511:0]       out   Cell output to the tile below                                480 ps
cout_valid[7:0]        out   Cell output beat valid                                       480 ps
cout_soc[7:0]          out   Cell output start of cell                                    480 ps
nack_in[7:0]           in    Stop request from the tile below                             530 ps
nack_out[7:0]          out   Stop request to the tile above                               530 ps
pclk                   in    APB clock, 200 MHz, asynchronous to clk                      clock
presetn                in    Synchronous reset of the APB interface, active low           45% of 5 ns
psel, penable, pwrite  in    APB control                                                  45% of 5 ns
paddr[11:0]            in    APB byte address                                             45% of 5 ns
pwdata[31:0]           in    APB write data                                               45% of 5 ns
prdata[31:0]           out   APB read data                                                45% of 5 ns
pready                 out   APB ready                                                    45% of 5 ns
pslverr                out   APB error                                                    45% of 5 ns
scan_en                in    Scan shift enable, 0 in functional mode                      shift only
test_mode              in    Test mode, 0 in functional mode                              shift only
scan_in[15:0]          in    Scan chain inputs                                            shift only
scan_out[15:0]         out   Scan chain outputs                                           shift only
=====================  ====  ===========================================================  ==========

3.2 Partition ports
-------------------

Each xbar_bank instance u_bank<i> serves output i. Its ports are listed below. Every partition port is registered
next to its pin, on both sides of the boundary.

=====================  ====  ================================================================
Port                   Dir   Function
=====================  ====  ================================================================
clk                    in    Main clock
rst_n                  in    Registered reset from the top's reset tree
wr0_data[63:0]         in    Plane 0 write bus beat
wr0_valid, wr0_soc     in    Plane 0 beat valid and start of cell
wr1_data[63:0]         in    Plane 1 write bus beat, one cycle behind plane 0
wr1_valid, wr1_soc     in    Plane 1 beat valid and start of cell
wr_tick                in    High in the cycle in which beat 0 of a plane 0 slot arrives
acc_hi, acc_lo         out   Accept flags for high and low priority grants
tin_data[63:0]         in    Transit input
tin_valid, tin_soc     in    Transit beat valid and start of cell
nack_out               out   Stop request to the tile above
cout_data[63:0]        out   Cell output
cout_valid, cout_soc   out   Cell output beat valid and start of cell
nack_in                in    Stop request from the tile below
cfg_pos[1:0]           in    Tile position in its column minus one (n - 1)
cfg_gstep[2:0]         in    Stamp step exponent g
ev_tx                  out   Pulse per cell sent on cout
ev_tin                 out   Pulse per transit cell received and stored
ev_tin_err             out   Pulse per transit cell dropped (header CRC or framing)
ev_pushout             out   Pulse per low-priority cell pushed out
ev_broken              out   Pulse per incomplete cell freed without being queued
scan_en, test_mode     in    Scan shift enable and test mode
scan_in[1:0]           in    Scan chain inputs
scan_out[1:0]          out   Scan chain outputs
=====================  ====  ================================================================

In the RTL the scan outputs of both levels are tied low. Scan chains are stitched by the flow; each top-level chain
2i+k passes through the top's own flops and then through chain k of u_bank<i>.

4 Row ports
===========

4.1 Cell transfer
-----------------

A cell on row port i occupies one cell time. Beat b is sampled at an edge of phase b. Beat 0 carries row_soc[i] = 1
and row_valid[i] = 1, and beats 1 to 7 carry row_valid[i] = 1 and row_soc[i] = 0. The first beat 0 that the tile
accepts after a reset is sampled at edge R + 8. Cells may follow each other in every cell time.

A start of cell is any edge at which row_soc[i] and row_valid[i] are both 1. Each start of cell is one cell for the
credit count, whatever happens to it afterwards. A start of cell at a phase other than 0 is a misaligned start. A beat
outside a cell that is not a start of cell is ignored.

4.2 Outcome of a cell
---------------------

The outcome of each start of cell is listed below, in the order in which the conditions are checked.

========================================  ==================================================  ===============
Condition                                 Outcome                                             Counter
========================================  ==================================================  ===============
Misaligned start                          Dropped. It also breaks a cell in progress.         IN_FRAME
Header CRC fails                          Dropped                                             IN_CRC
No local route bit                        Ignored                                             IN_IGNORED
All eight buffer slots are in use         Dropped                                             IN_OVERFLOW
Otherwise                                 Stored and sent to every local output it names      IN_CELLS
========================================  ==================================================  ===============

A stored cell whose framing breaks after the header (row_valid[i] low at beat 1 to 7, or row_soc[i] high at beat 1
to 7) is a broken cell. It has counted in IN_CELLS when it was stored, and increments IN_FRAME once. It is still sent to every output that it names, with valid low
on the write bus from the first missing beat, and every bank that receives it frees it without queueing it and
increments BANK_BROKEN. It never appears on cout. A beat with row_valid[i] low at beats 1 to 7 of a broken cell is
not stored, and the cell's later beats are ignored.

4.3 Credits
-----------

After reset the row station holds eight credits for each port and spends one for every start of cell that it sends.
The tile returns exactly one credit for every start of cell sampled at edge R + 8 or later: for a stored cell when
its buffer slot is freed, after its last beat has been read for the last output it names; for a dropped or ignored
cell at once. A credit is a one-cycle pulse of row_credit[i]. Credits that fall due in the same cycle are queued and
returned in later cycles, one per cycle. row_credit[i] around a main reset is given in section 7.1.

4.4 Order
---------

Cells of one input port and one priority that are stored are delivered to each output in the order in which they
arrived. A high cell may overtake an earlier low cell of the same input. Cells from
different inputs to one output are ordered by the allocator (high priority first, then round robin).

5 Column ports
==============

5.1 Cell output
---------------

A cell on cout_*[i] occupies one cell time. Beat b is valid at the edge of phase 4 + b at which the tile below samples
it (the first beat at phase 4, the last at phase 3 of the next cell time). Beat 0 carries cout_soc[i] = 1. All
eight beats carry cout_valid[i] = 1, except in the case of a broken transit cell below. Outside a cell cout_valid[i]
and cout_soc[i] are 0.

The header of a local cell leaves with its stamp field set by the bank that stored it, its reserved bits zero and a
new CRC. The header of a transit cell leaves as it arrived.

5.2 Transit input
-----------------

tin_*[i] follows the same timing: beat 0 with tin_soc[i] = 1 is sampled at phase 4, beats 1 to 7 at phases 5 to 3.
Beats outside a cell are treated as on the row ports (section 4.1). The first transit start of cell that the tile
accepts after reset is sampled at edge R + 12. A start of cell sampled before edge R + 8 is ignored and not counted.
A misaligned start sampled from edge R + 8 on, and a transit cell with a bad header CRC, are dropped and count once
in BANK_TIN_ERR. A misaligned start also breaks a transit cell in progress.

A transit cell whose framing breaks (tin_valid[i] low at beat 1 to 7, or tin_soc[i] high at beat 1 to 7) counts once
in BANK_TIN_ERR and never in BANK_TIN. The output choice for a cell time is made at the edge of phase 0 before its
first cout beat. A transit cell whose break is sampled before that edge (beats 1 to 3) is never chosen and is
dropped. A cell already chosen when its break is sampled (beats 4 to 7), because a transit cell can be chosen as
soon as its header is in, is sent on with cout_valid[i] low from the first missing beat, so that the tile below drops
it in turn. For a start of cell inside the cell, the first missing beat is that beat itself. From the first missing
beat on, cout_valid[i] and cout_soc[i] are 0 and cout_data[i] is undefined. Such a cell also counts in BANK_TX.

5.3 NACK
--------

nack_out[i] is a registered level. The tile above samples it at phase 7 and starts no cell at the following phase 4
while it was high. The tile obeys nack_in[i] in the same way: a cell whose beat 0 is on cout at an edge e of phase 4
was started only if nack_in[i] was 0 at edge e - 5. A cell that has started is always sent in full, whatever
nack_in does during it.

A transit cell counts as held from the edge that follows the sampling of its last beat (phase 4) until the edge of
phase 1 in the cell time in which the output arbiter chooses it. A dropped or broken transit cell is never held.
nack_out is loaded at every edge from the held count. The transit buffer holds TRANSIT_DEPTH = 3 cells, and
nack_out[i] is high while at most one of them is free. An upstream tile that obeys nack_out therefore never overflows
the buffer, and a tile that forwards every cell at once never raises nack_out. A cell that starts while nack_out is
high is still stored in any free slot, whichever slot that is. Only a cell that finds every slot held is dropped, and
it counts once in BANK_TIN_ERR.

5.4 Output choice
-----------------

In every cell time in which nack_in allows, the output arbiter sends one cell, chosen among four heads: the oldest
cell of the local high queue, the oldest of the local low queue, the oldest high transit cell and the oldest low
transit cell. A transit cell can be chosen once its header has been sampled, so a cell whose header arrived at phase 4
can leave at phase 4 of the next cell time.

High priority goes first. Among the heads of equal priority the local queue and the transit buffer each offer their
oldest cell, with local stamp l and transit stamp t. The local cell is chosen when it is older, that is when
(t - l) mod 4096 lies between 1 and 2047. At equal stamps a tie counter selects. In every other case, including
stamps exactly 2048 apart, the transit cell is chosen. A difference of 2048 or more therefore counts as a wrap, and a
cell that waited longer than 2047 stamp steps compares as younger.

The tie counter runs from 0 to n - 1 (n = CFG.position + 1) and then back to 0. At 0 the local cell is chosen and
otherwise the transit cell. It advances each time a cell is sent on a tie between a local and a transit head, and is
reset to 0 by rst_n. If the position is lowered below the count, the next tie takes the transit cell and returns the
counter to 0. When the transit head of a tie breaks at beat 1 to 3, the local cell is sent, and whether the tie
counter advances is not specified.

Within one priority the local queue and the transit buffer each keep arrival order. A low transit cell never holds
back a high transit cell.

5.5 Stamps
----------

Every bank keeps a 16-bit cell-time counter that is 0 in cell time 0 and steps once at the start of every cell time,
whatever the configuration. A local cell's stamp is bits g+11:g of the counter in the cell time in which the cell was
granted to the bank, where g is CFG.gstep. Because the counter always runs, the time at which g is written does not
move the stamps of one tile against another.

5.6 Push-out
------------

A bank holds 128 cells. The allocator grants a low-priority cell only while the bank signals room for it, so a low
cell is never lost for lack of space. When a high-priority cell arrives and no cell is free, the low-priority cell
that was queued last is removed and counted in BANK_PUSHOUT. Push-out acts before the output choice of the same cell
time, so a cell that has been chosen for sending is never pushed out. A pushed-out cell never appears on cout.

6 APB interface
===============

6.1 Protocol
------------

The APB interface follows APB3 (psel, penable, pwrite, paddr, pwdata, prdata, pready, pslverr) on pclk. Registers of
the clk domain are reached through a request and acknowledge handshake, so an access to them takes several pclk cycles
with pready low. ID is held in the pclk domain and answers with no wait state. An access to an address that is not in
the map completes with pslverr = 1 and prdata = 0. A write to a read-only register completes with pslverr = 1 and has
no effect. Byte addresses are word aligned; paddr[1:0] are ignored.

6.2 Register map
----------------

The registers are listed below. Counters are 16 bits wide, wrap at 65535, read as zero in bits 31:16, and may be
written to set their value. Events in the clk cycle in which the write takes effect are added to the written value, so
no event is lost.

=================  ====================  ====  =============================================================
Address            Name                  Type  Fields
=================  ====================  ====  =============================================================
0x000              ID                    RO    32'h5842_0001
0x004              CFG                   RW    [1:0] column c, [5:4] position n - 1, [10:8] gstep g (0 to 4)
0x100 + 0x20i      IN_CELLS[i]           RW    Cells stored by input port i
0x104 + 0x20i      IN_CRC[i]             RW    Cells dropped for a header CRC error
0x108 + 0x20i      IN_FRAME[i]           RW    Misaligned starts and broken cells
0x10C + 0x20i      IN_OVERFLOW[i]        RW    Cells dropped because the buffer was full
0x110 + 0x20i      IN_IGNORED[i]         RW    Cells with no local route bit
0x200 + 0x20i      BANK_TX[i]            RW    Cells sent on cout[i]
0x204 + 0x20i      BANK_TIN[i]           RW    Transit cells received on column i and stored
0x208 + 0x20i      BANK_TIN_ERR[i]       RW    Transit cells dropped
0x20C + 0x20i      BANK_PUSHOUT[i]       RW    Low-priority cells pushed out
0x210 + 0x20i      BANK_BROKEN[i]        RW    Incomplete cells freed by bank i
=================  ====================  ====  =============================================================

CFG reads back the written fields with the other bits zero. A gstep value above 4 is stored as 4.

6.3 Configuration changes
-------------------------

A CFG write takes effect in the clk domain in one cycle. A new column applies to every cell whose header is checked
after the write; cells already stored keep the route byte that they were stored with. A new position or gstep applies
from the next cell time. Changing the column in mid-traffic is allowed and loses no stored cell.

7 Resets
========

7.1 Main reset
--------------

rst_n resets the whole clk domain: input buffers, banks, allocator, configuration and counters. It is sampled at every
clk edge and must be held low for at least two rising edges of clk. A shorter pulse is outside this specification, and
its result is not defined.

Let L be the first edge that samples rst_n low. The ports, the allocator and the counters are reset at edges L + 2 to
R + 1, and the banks, which register the reset once more at their pins, at edges L + 3 to R + 2. An event that a bank
raises at edge L + 2 is registered by the counters at edge L + 3, which is a reset edge of the counters only when rst_n
was low for two edges or more. After a one-edge pulse a counter can therefore read 1.

row_credit is 0 at every edge from L + 2 until the first credit for a start of cell sampled at edge R + 8 or later,
which the row station samples at edge R + 11 at the earliest. At edges L and L + 1 row_credit can still carry credits
of cells from before the reset. From edge L + 8 until edge R + 8, the tile holds cout_valid and cout_soc at 0 and
nack_out at 1, and accepts no cell on any row or transit port. nack_out falls after edge R + 8, so a tile above that
obeys it starts its first transit cell at edge R + 20 at the earliest; a start at edge R + 12 is accepted all the
same. Cells in the tile when rst_n falls are lost, and a cell on cout may be cut short. After rst_n rises, CFG reads
0 and every counter reads 0.

7.2 APB reset
-------------

presetn resets only the APB interface and its side of the clk handshake. Configuration and counters keep their
values. Let Q be the first rising edge of pclk that samples presetn high. The first access whose setup phase (psel = 1,
penable = 0) is sampled at edge Q + 1 or later is served. An access in progress when presetn falls is abandoned.

7.3 APB accesses during the main reset
--------------------------------------

The APB side sees the clk domain's reset state through a two-flop synchronizer. An access to a clk-domain register
whose setup phase is sampled at least four pclk edges after rst_n is first sampled low, and before edge R, completes
with pslverr = 1 and prdata = 0 and has no effect. An access whose setup phase is sampled at least four pclk edges
after edge R + 8 is served normally. If pclk is stopped at any time between edge L and the fourth pclk edge after
edge R + 8, an access whose setup phase is sampled at one of the first four pclk edges after pclk restarts can also
complete with pslverr = 1 and no effect. An access set up after edge R and before the fourth pclk edge after
edge R + 8 completes either with pslverr = 1 and no effect, or normally with its effect, never both.

An access to a clk-domain register that is waiting for the clk domain when rst_n falls, or whose setup phase is
sampled less than four pclk edges after edge L, never hangs. It completes normally, with data from before the reset,
if the clk domain served it at edge L + 1 or earlier and the APB side saw the acknowledge before the reset state.
Otherwise it completes with pslverr = 1 and prdata = 0. The reset clears the acknowledge at edge L + 2, so for an
access served at edge L or L + 1 it lasts one or two clk cycles, and the access can end with pslverr = 1 although it
was served. A write served so is undone by the reset. ID answers normally during the main reset.

8 Requests that meet
====================

The outcome wherever two requests meet on one resource is listed below.

=====================================================  =================================================================
Case                                                   Outcome
=====================================================  =================================================================
Both planes grant cells to one bank in a cell time     Both cells are stored. The plane 0 cell is queued first.
High cell arrives with no free cell                    Push-out acts before the output choice of the same cell
                                                       time, so the cell that is sent is never pushed out. A
                                                       push-out that empties the low queue leaves the choice
                                                       to the other heads.
Enqueue and dequeue of the only cell of a queue        The dequeued cell is sent and the new cell becomes the head
A local and a transit head tie in priority and stamp   Tie counter, section 5.4
APB write to a counter in a cycle with its events      Written value plus the events of that cycle
CFG column written while a cell is being checked       The cell uses the column in force at its header check
rst_n alone                                            Section 7.1. APB interface state is kept.
presetn alone                                          Section 7.2. Cells, configuration and counters are kept.
First cycle after rst_n                                Row start of cell at R + 8, transit start at R + 12, APB
                                                       access as in section 7.3
First cycle after presetn                              Setup phase at Q + 1
=====================================================  =================================================================

9 Latency
=========

The write latency of a cell is counted from the edge that samples its beat 0 at a row pin to the edge at which beat 0
is written into the cell SRAM of a bank. In an idle tile, for a cell that starts at phase 0 and is granted on plane 0,
it is 8 cycles for every one of the eight banks, counting both the sampling edge e0 and the writing edge e0 + 7. A cell
granted on plane 1 is written one cycle later. A local cell granted in cell time k is queued after its last beat is
written, and takes part in the output choice from cell time k + 3 on (its beat 0 can be on cout at the phase 4 edge
of that cell time).
