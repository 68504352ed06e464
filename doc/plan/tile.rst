==========================================
Pokeweed-XBAR tile top level
==========================================

1 Design
========

The top level xbar_tile receives cells on eight row ports, stores each accepted cell in the input buffer of its
port, and moves the head cell of every buffer through two crossbar planes and two spine register stages into the
banks that the cell names. The eight banks (xbar_bank, instances u_bank0 to u_bank7) are hardened partitions and are
specified separately. The column links tin, cout, nack_in and nack_out connect to the banks by wire, with no
register in the top. Configuration and event counters are reached over APB.

Times are counted in rising edges of clk. Edge R, phase(e) and cell time k are defined in the interface
specification, section 1. The top's units are listed below with their instance names.

===========  ================================  ==========================================================
Unit         Instance                          Function
===========  ================================  ==========================================================
rst_dist     u_rst_dist                        Reset registers of clk and pclk, clk reset status for APB
in_port      g_port[i].u_port (i = 0 to 7)     Input register, header check, FIFO of 8 cells, credits
alloc        u_alloc                           Plane 0 and plane 1 grants, round robin per output and plane
xbar         u_xbar                            Two planes of eight 8:1 multiplexers, slot tick
wbus         g_spine[j].u_wbus (j = 0 to 7)    Two spine stages of the write buses of bank j, accept flags
apb_regs     u_apb_regs                        APB slave, CFG, 80 event counters, clk handshake
sram_64x64   g_port[i].u_port.u_buffer         Input buffer, fakeregfile_64x64 with both clocks on clk
===========  ================================  ==========================================================

2 Pipeline
==========

2.1 Stages
----------

A cell whose beat 0 is sampled at a row pin at edge e0 (phase 0) passes the stages below. Beat b passes every stage
b edges after beat 0. The stages of plane 1 apply to a cell that is granted on plane 1.

=======  =====  ===========================================================================  ================
Edge     Phase  Stage                                                                        Unit
=======  =====  ===========================================================================  ================
e0       0      Input register samples row_data, row_valid, row_soc                          in_port
e0 + 1   1      Header checked, request registered, beat 0 written to the input buffer       in_port
e0 + 2   2      Plane 0 grants registered, buffer samples the read address of beat 0         alloc, in_port
e0 + 3   3      Plane 0 crossbar output register, plane 1 grants and read data registered    xbar, alloc
e0 + 4   4      Plane 0 spine stage 1, plane 1 crossbar output register, head update         wbus, xbar
e0 + 5   5      Plane 0 spine stage 2 drives wr0_* and wr_tick, plane 1 spine stage 1        wbus
e0 + 6   6      Bank samples wr0 beat 0 and wr_tick = 1, plane 1 spine stage 2 drives wr1_*  xbar_bank, wbus
e0 + 7   7      Bank writes plane 0 beat 0 into cell SRAM 0 and samples wr1 beat 0           xbar_bank
e0 + 8   0      Bank writes plane 1 beat 0 into cell SRAM 0                                  xbar_bank
=======  =====  ===========================================================================  ================

The write latency is therefore 8 cycles on plane 0 and 9 on plane 1, counting e0 and the writing edge, for every
bank. Every bank gets exactly two spine stages. The plane 1 read data is the plane 0 read data delayed by one
register in xbar, so plane 1 needs no second read of the buffer.

wr_tick is high at the bank pin in the cycle before every edge of phase 6 from edge R + 14 on, whether or not the slot
carries a cell. A slot without a grant carries wr*_valid = 0, wr*_soc = 0 and zero data on all eight beats. In a
granted slot wr*_soc is 1 with beat 0 only and wr*_valid follows the buffer's valid flag of each beat (section 3.3).

2.2 Critical stages
-------------------

The longest register-to-register path of each unit is listed below. Levels and delays are taken from an ASAP7 RVT
netlist mapped by Yosys and ABC at the SS corner, with enables and synchronous resets as gates, before placement,
buffering or wires, so they are estimates. The delays of the allocator and the counters are dominated by unbuffered
fanout (50 and 101 loads on minimum-size gates), which the flow repairs. The crossbar stage also carries the input
buffer's clock-to-output, 218 ps typical or 240 ps with the 10% SRAM derate.

===========  =============================================================  ======  ==========
Unit         Worst path                                                     Levels  Delay (ps)
===========  =============================================================  ======  ==========
in_port      Input register, CRC syndrome, store decision, FIFO state       10      672
alloc        Phase decode, candidate, round robin, grant register           7       1109
xbar         Select, one-hot AND-OR multiplexer, output register            3       186
apb_regs     Index decode, counter write or increment, counter              7       1140
===========  =============================================================  ======  ==========

The CRC is computed as sixteen flat XOR trees over fixed taps, derived at elaboration from xbar_pkg::header_crc.
The serial form of the function maps to a chain of XOR gates that does not fit the cycle.

3 Input port
============

3.1 Framing and header check
----------------------------

The input register samples the row pins at every edge. The check runs in the following cycle, so a beat sampled at
edge e is judged at edge e + 1. A start of cell (row_valid and row_soc both 1) is taken into account only if it is
sampled at edge R + 8 or later. The outcome of a start of cell at phase 0 is decided at the next edge (phase 1) in the
order of the interface specification, section 4.2. The column c used for the local route byte is the CFG value in
the cycle before that edge.

A stored cell stays in progress until beat 7. At beats 1 to 7 a sampled beat with row_valid = 0, or with
row_soc = 1, breaks it. The beat that breaks the cell and every later beat of it are not written, and the cell
counts once in IN_FRAME. A start of cell at any phase other than 0 is a misaligned start, is dropped and counts in
IN_FRAME. When a misaligned start also breaks a stored cell, IN_FRAME increases by two at the same edge.

3.2 Input buffer
----------------

Each port stores its cells in one 64x64 register file with both clocks on clk. Word {slot[2:0], beat[2:0]} holds beat
beat of the cell in slot slot. The eight slots form a FIFO with a write pointer, a read pointer and a count of 0 to
8. Beat 0 of every start of cell at phase 0 is written at phase 1 into the slot at the write pointer if the buffer is
not full, before the check is known. If the cell is dropped, the slot stays free and is never read. Beat b of a
stored cell is written at the edge of phase b + 1.

The head cell is read in every cell time in which the FIFO holds a cell after the phase 1 edge, whether it is granted
or not. The read address of beat b is sampled by the buffer at the edge of phase b + 2 and the data is valid after
that edge. A cell that arrives into an empty buffer is therefore read in the same cell time (cut-through): beat b is
written at phase b + 1 and read at phase b + 2. No word is ever written and read at the same edge.

The local route byte and the priority of every stored cell are kept in flops, together with the number of leading
beats that arrived valid (1 to 8). The head's request register holds the outputs that the head has still to reach.

3.3 Head update
---------------

The FIFO changes at two edges of the cell time, so the two never meet. At phase 1 a stored cell enters, and if the
buffer was empty its route byte and priority load the request register. At phase 4, after both planes have granted,
the outputs won on plane 0 or plane 1 are removed from the request register. If none is left, the head leaves: the
read pointer advances, the count falls by one and the request register loads the route byte and priority of the next
cell, or zero if there is none. A slot freed at phase 4 of cell time k is available to the header checked at phase 1
of cell time k + 1. The overflow condition is a count of 8 at that check.

The valid flag of beat b on the read stream is 1 when b is below the cell's number of valid beats. For a cell read
in cut-through, the number is updated at the edge that writes or refuses beat b, one edge before the read of beat b,
so a broken cell goes out with valid low from its first missing beat on.

3.4 Credits
-----------

Every start of cell sampled at edge R + 8 or later returns exactly one credit. The edges at which credits fall due
are listed below, where the row station samples row_credit high one edge after the register is set.

=========================================================  ==========================  ==========================
Cause                                                      row_credit register set at  Sampled by the row station
=========================================================  ==========================  ==========================
Cell dropped or ignored, start of cell sampled at edge e   e + 2                       e + 3
Stored cell whose head leaves at phase 4 of cell time k    Phase 2 of cell time k + 1  Phase 3 of cell time k + 1
=========================================================  ==========================  ==========================

The stored cell's credit falls due after its beat 7 has been read at phase 1 of cell time k + 1. When two credits fall
due at one edge, or one falls due while others wait, they leave one per cycle in the following cycles. The queue
holds up to 15 credits, more than the eight that a row station can have outstanding. In an idle tile, a cell that
arrives in cell time k and is granted to all its outputs in cell time k returns its credit at edge e0 + 11.

4 Allocator
===========

4.1 Grants
----------

Plane 0 grants are computed from the request registers in the cycle after phase 1 and registered at phase 2. Plane 1
grants are computed in the next cycle and registered at phase 3. Each grant register holds one-hot input selects
for one output and is held for the eight beats of its slot. The rules below apply to each output j and plane.

* The candidates are the inputs whose request register names output j. On plane 1, an input that won output j on
  plane 0 is not a candidate for it.
* A high-priority head is a candidate only while acc_hi[j] is 1, and a low-priority head only while acc_lo[j] is 1.
* If any high-priority candidate remains, only high-priority candidates take part.
* Round robin: each output has one pointer for each plane, reset to input 0. The grant goes to the first candidate
  with an index at or above the pointer of its plane, else to the first candidate from input 0. After a grant that
  pointer moves to the winner plus one (modulo 8), and the pointer of the other plane is not changed.

The pointers are kept apart because a pointer shared by both planes would follow the plane 0 winner. A high head that
wins plane 0 in every cell time would then put the plane 1 pointer just above itself each time, and the first low
input above it would take every plane 1 grant.

An input can win several outputs on one plane, because all planes carry the same head read stream. An output
receives at most one cell per plane and cell time, and at most two in all.

4.2 Accept flags
----------------

acc_hi and acc_lo leave each bank from an output register and pass two return stages in the wbus of that bank before
they reach the allocator. Plane 0 uses the flags that the bank registered at the edge of tile phase 7 of the previous
cell time, and plane 1 those of the edge of phase 0. A flag registered by the bank at edge t therefore decides the
cells whose beat 0 the bank writes at edge t + 8, on either plane. The bank's margin M is derived from this path in
the bank specification.

5 Resets
========

5.1 Distribution
----------------

rst_n is sampled by one pin register and distributed by one further register stage to every unit of the top and to
every bank's rst_n pin. The top-level flops therefore see the reset two edges after the pin, except the row_credit
register of each port, which also takes the pin register's output and loads 0 one edge earlier. presetn is sampled by
one pin register that resets the pclk side of apb_regs directly. The outputs of rst_dist are listed below, where L is
the first edge that samples rst_n low.

===========================  ===================================  ======================================================
Output                       Registers after the pin              Use and timing
===========================  ===================================  ======================================================
port_rst_n[7:0], core_rst_n  Pin register, distribution register  Top-level clk logic. Reset up to edge R + 1, runs from
                                                                  R + 2.
bank_rst_n[7:0]              Pin register, distribution register  xbar_bank rst_n pin. Bank input register first samples
                                                                  1 at R + 2.
pin_rst_n                    Pin register                         row_credit register of each port. Loads 0 from
                                                                  edge L + 1.
clk_in_reset                 Pin register, status register        clk reset status. High from edge L + 1 until the first
                                                                  edge from R + 8 at which u_sync_apb_reset is high.
apb_rst_n                    Pin register of presetn              APB logic (pclk). Reset up to edge Q, runs from Q + 1.
apb_sees_clk_reset           u_sync_clk_reset, on pclk            clk reset status as the pclk side sees it
===========================  ===================================  ======================================================

The phase counters of in_port, alloc and xbar take phase 1 at edge R + 1, so they agree with phase(e) from then on.
From edge L + 2 the top accepts no cell. row_credit at the pins follows from pin_rst_n as given in the interface
specification (Main reset). u_sync_apb_reset brings apb_sees_clk_reset back into clk, so clk_in_reset falls only
after the pclk side has seen it (section 6.2). With pclk running at 200 MHz, the fall is at edge R + 8 after a reset
of fifteen edges or longer, and up to about five edges later after a two-edge reset. If pclk stops before the pclk
side has seen the status, the fall waits until pclk runs again.

5.2 First transfers
-------------------

The first edge at which each port of the top takes part in a transfer after a reset is listed below.

=====================================  =====================================================================
Port                                   First transfer after the reset
=====================================  =====================================================================
row_* (start of cell)                  Sampled at R + 8
row_credit                             Earliest pulse sampled at R + 11 (a cell dropped or ignored at R + 8)
wr0_*, wr_tick at the bank pins        Sampled by the bank at R + 14
tin_*, cout_*, nack_*                  As specified for the bank (transit start of cell sampled at R + 12)
APB, clk-domain register, rst_n        Setup phase sampled at least four pclk edges after edge R + 8. An
                                       earlier access, and an access just after pclk restarts from a stop
                                       during the reset, end as given in the interface specification (APB
                                       accesses during the main reset).
APB, any register, presetn             Setup phase sampled at Q + 1
=====================================  =====================================================================

6 APB interface
===============

6.1 Transfers
-------------

pready, pslverr and prdata are registers. At the setup phase (psel = 1, penable = 0) the address is decoded. ID, an
address outside the map, a write to ID, and an access to a clk-domain register while the synchronized clk reset status
is high, are answered at the next edge with no wait state. Every other access starts the handshake below and waits
with pready low.

6.2 Handshake
-------------

The pclk side holds the access (write flag, register index and the low 16 bits of pwdata) in registers captured at
the setup phase, then raises request once acknowledge is seen low. The clk side takes a request once it has seen
request low after its own reset, performs the read or write at one edge, captures read data in a hold register and
raises acknowledge. The pclk side completes the access once it sees acknowledge, and lowers request. The clk side
lowers acknowledge once it sees request low. An isolated access takes 4 wait states at 1.0375 GHz and 200 MHz: one
pclk cycle to raise request, about three clk cycles for the clk side, and two pclk edges for acknowledge to pass the
synchronizer. The count depends on the phase of the two clocks and is not part of the interface.

If the synchronized clk reset status rises while an access waits, the access completes with pslverr = 1 and
prdata = 0 and request falls. The clk side is held in reset while clk_in_reset is high (section 5.1), so it arms only
after the pclk side has seen the reset status and ended every access that it held. An access set up after edge L
therefore never both completes with pslverr = 1 and takes effect. Because the clk side ignores a request that
it has not first seen low, a request that was raised before a main reset is never served after it. An access that
the clk side serves at edge L or L + 1 raises acknowledge for one or two clk cycles only, since clk_in_reset clears
it at edge L + 2, and the pclk side can miss it and end the access with pslverr = 1. A presetn during an access
clears the pclk side at once. The clk side then sees request fall and lowers acknowledge, and the next access waits
for acknowledge to be seen low before it raises request.

6.3 Crossings
-------------

Every signal that crosses between clk and pclk is listed below with its scheme.

===========================================  ===========  =============================================================
Signal                                       Direction    Scheme
===========================================  ===========  =============================================================
request                                      pclk to clk  sync_2ff u_sync_request
acknowledge                                  clk to pclk  sync_2ff u_sync_ack
clk_in_reset                                 clk to pclk  sync_2ff u_sync_clk_reset. High for at least 9 clk cycles,
                                                          and until the pclk side's synchronized copy has come back
                                                          to clk.
apb_sees_clk_reset                           pclk to clk  sync_2ff u_sync_apb_reset
hold_write, hold_cfg, hold_bank, hold_port,  pclk to clk  Handshake data. Written only at a setup phase, before request
hold_reg, hold_wdata[15:0]                                rises, and stable until the access completes. Used by the
                                                          clk side only at the edge that follows request_seen.
read_hold[31:0]                              clk to pclk  Handshake data. Written at the edge that raises acknowledge,
                                                          sampled by pclk once acknowledge has passed the synchronizer.
===========================================  ===========  =============================================================

The handshake data paths need no timing relation between the clocks. Their timing exception must keep the delay of
each path below one clk period, which the handshake covers with at least two cycles of the receiving clock.

6.4 Counters and configuration
------------------------------

The event pulses of the input ports and the banks are registered once in apb_regs, and the counter adds them at the
following edge. An in_port event decided at check edge c, or a bank event registered by the bank at edge c, changes
its counter at edge c + 2. A write access loads the written value plus the events that the counter adds at the same
edge. A read returns the value before that edge's events. IN_FRAME can add two at one edge (section 3.1).

The held index is decoded once into a group (bank and register name, ten groups) and a port or bank number (eight), and
both decodes serve the write enables, the written value and the read multiplexer. Each counter has its own clock gate,
opened by its event, by a write to it or by the main reset. With the gate open and no write, the counter loads itself
plus one, or plus two for IN_FRAME. Only one counter is written at a time, so the written value plus the events of the
addressed counter is formed once and fans out to every counter. The main reset clears a counter through its data selects
and its clock gate rather than through a gate on each bit. The read multiplexer is an AND-OR tree that selects the port
or bank number within each group and then the group.

A CFG write takes effect at the edge of the clk-side access (edge W). Headers checked at edge W + 1 or later use the
new column. cfg_pos and cfg_gstep reach the bank pins at the same edge and are registered again inside each bank.

7 Configuration change in mid-traffic
=====================================

A change of CFG.column changes only the route byte taken from headers checked after the write. Cells already stored
keep the route byte captured at their check, and a head that has outputs left keeps requesting them, so no stored
cell is lost, duplicated or sent to an output that it did not name at its check. A cell whose header is checked at
edge W + 1 or later is filtered on the new column, and a cell with no local bit in it is ignored and returns its
credit. Position and gstep are applied by the banks from their next cell time. The counters are not affected.

8 Sizes
=======

The flops of the top's own logic are listed below by unit, from the Yosys statistics of each unit.

==============  =====  ================================================================
Unit            Flops  Main contents
==============  =====  ================================================================
in_port (x8)    219    Input register, slot route and priority, valid beats, pointers
alloc           259    Grant registers and round robin pointers of both planes
xbar            1,589  Plane output registers, plane 1 read-data delay
wbus (x8)       270    Two stages of both write buses and wr_tick, accept flags
apb_regs        1,458  80 counters of 16 bits, event registers, handshake, CFG
rst_dist        11     Reset registers and status, of which the copies merge in synthesis
==============  =====  ================================================================

The cell count is reported with each synthesis run.
