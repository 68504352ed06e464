==================================
Pokeweed-XBAR design specification
==================================

1 Design
========

Pokeweed-XBAR is one tile of a 4x4 crosspoint fabric: an 8x8 buffered crossbar for 64-byte cells in ASAP7, clocked at
1.0375 GHz (963.8 ps). Eight input ports take cells from the chip's row retiming station, check them and store them
in their own input buffers. In every cell time of eight cycles an allocator moves head cells over two crossbar planes
into eight output banks. Each bank is a hardened partition (xbar_bank) that serves one output column. It stores up to
128 cells, takes cells from the tile above over the transit link, and sends the oldest head cell to the tile below.
The top level (xbar_tile) holds the input ports, the allocator, the crossbar, the spine write buses, the APB
registers and the reset distribution.

Arbitration follows the scalable distributed arbitration of Oki et al., "A 10-Gb/s (1.25 Gb/s x 8) 4 x 2
0.25-um CMOS/SIMOX ATM Switch Based on Scalable Distributed Arbitration" (IEEE Journal of Solid-State Circuits, vol.
34, no. 12, December 1999), Section III; the two planes follow the
tandem-crosspoint scheme of the same paper, Section IV; the linked-list buffer control follows Siegel et al., "Design
of a Single-Chip ATM Switching Element", Section 4.3. The ports, cell timing and registers are specified in
"Pokeweed-XBAR ports and registers". This document gives the internal structure and the numbers derived from it.

The tile carries 8 x 512 bits x 1.0375 GHz / 8 = 531.2 Gb/s when every output sends one cell per cell time.

2 Units
=======

The top level holds the units below.

==========  =====  ========================================================================================
Unit        Count  Function
==========  =====  ========================================================================================
in_port     8      Input register, framing and CRC check, local filter, FIFO of 8 cells in its 64x64 buffer,
                   route byte and priority of all buffered cells in flops, credit return
alloc       1      Plane 0 then plane 1 grants per cell time, high priority first, then round robin
xbar        1      Two planes of eight registered 8:1 multiplexers
wbus        8      Two spine stages of both write buses of one bank, and two return stages of its accept flags
apb_regs    1      APB slave, configuration, event counters, clock-domain handshake
rst_dist    1      Registered reset distribution for clk and pclk, reset status across the domains
==========  =====  ========================================================================================

Each partition holds the units below.

==========  ========================================================================================
Unit        Function
==========  ========================================================================================
bank_wr     Plane input registers, stamp and CRC rewrite, free-cell allocation, beat writes
qmgr        Free list and high and low queues as linked lists in the two 64x28 SRAMs, push-out
cellbuf     Four 256x64 cell SRAMs, striped by beat
transit     Flop buffer of TRANSIT_DEPTH = 3 cells for the transit link, NACK generation
out_arb     Choice among the four heads, cell output
==========  ========================================================================================

3 Memories
==========

Every memory is an ASAP7 platform macro behind a wrapper, one wrapper module per macro type. Each wrapper has its
own behavioural model with the pins of the macro's LEF, in which a write replaces the word.

===================  =====  ============  ==============================================================
Macro                Count  Use           Organization
===================  =====  ============  ==============================================================
fakeregfile_64x64    8      Input buffer  8 cells of 8 beats, word {slot, beat}; both clocks on clk
fakeram_256x64       32     Cell buffer   128 cells, beat b in SRAM b mod 4 at word {cell, b[2]}
fakeram7_64x28       16     Descriptors   Cell k in SRAM k[6] at word k[5:0]: next, prev, stamp, prio, queued
===================  =====  ============  ==============================================================

The SRAMs have a typical timing view only. Timing derates on them are 10%, against 5% on cells and nets, and every
figure that rests on their model is an estimate.

4 Clocks, resets and modes
==========================

The clocks are listed below.

=====  ======  ==========  =======  ===============================
Clock  Port    func        shift    Notes
=====  ======  ==========  =======  ===============================
clk    clk     963.8 ps    10 ns    Main clock
pclk   pclk    5 ns        10 ns    APB, asynchronous to clk
=====  ======  ==========  =======  ===============================

Setup uncertainty is 30 ps and hold uncertainty 8 ps. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and
FF. rst_n and presetn are synchronous inputs timed like data, because every tile of the fabric must leave reset in the
same cycle. Each is registered at its pin and distributed through a timed register tree. Every flop has a synchronous
reset, since the ASAP7 scan flops have no reset pin, and every clock-gate enable is open during reset.

In func, scan_en and test_mode are 0. In shift both are 1 and both clocks run at 10 ns. Scan is full scan; the clock
gates are ICGx1 cells whose SE pin is driven by scan_en.

5 Sizing
========

TRANSIT_DEPTH is 3. A depth of 2 loses an output slot whenever a local cell delays a backlogged transit stream (a
local cell, then two held transit cells, then an empty buffer while the next transit cell is still arriving), so the
depth is not used to adjust the cell count.

The plan sized a partition at 20,000 cells and the top's own logic at 16,000, about 176,000 placed cells for the tile.
With the depth fixed at 3 the partition synthesizes to about half its plan and the top to about twice its plan,
because the registers of the write path and the event counters stand at the top. The crossbar planes and both spine
stages of every write bus are top registers, while the partition keeps its 128 cells in SRAM and holds only the
transit buffer, its pin registers and the queue state in flops. No logic was added or removed to move either count
towards its plan. The measured sizes are listed below.

=========================================  ================  ================  ==================
Figure                                     Partition         Top's own logic   Tile
=========================================  ================  ================  ==================
Planned cells                              20,000            16,000            176,000
Standard cells after synthesis             10,443            32,979            116,523
Flops                                      2,382             7,213             26,269
Cells of the final database, with taps     13,950            53,129            164,729
Taps among them                            993               13,729            21,673
SRAM macros                                6                 8                 56
=========================================  ================  ================  ==================

The partition's synthesis is that of run r10, which run r12 built on, and the top's that of run r13. The final
counts are those of runs r12 and r13, without fill, and the tile column adds eight partitions to the top. The flops
of each level are listed below by unit, from the scan chain reports of the same runs.

==========================================  ======  ======================================================
Unit                                        Flops   Content
==========================================  ======  ======================================================
wbus (8 at the top)                         2,146   Two spine stages of both write buses, accept flags
in_port (8 at the top)                      1,752   Input registers, slot route bytes and priorities
xbar (top)                                  1,589   Output registers of both planes, plane 1 read delay
apb_regs (top)                              1,458   80 event counters, handshake, CFG
alloc (top)                                 259     Grant registers and round-robin pointers
rst_dist (top)                              9       Reset registers and status
transit (partition)                         1,651   Three cells of eight 64-bit beats, slot state
bank_wr (partition)                         250     Write bus input registers, stamp, header rewrite
qmgr (partition)                            242     Queue head and tail flops, free list, accept flags
out_arb (partition)                         228     Heads, picks, cout registers
xbar_bank own (partition)                   11      Reset, tick, phase and configuration registers
==========================================  ======  ======================================================

6 Limits of the design
======================

A low transit cell that waits in the transit buffer while local high cells fill the output holds its slot, and once
low transit cells fill the buffer, NACK also stops high cells in the tile above. A single NACK wire cannot tell the
priorities apart, so this case remains.

A cell that waits 2048 or more stamp steps compares as younger than a new cell. With g = 0 that is 2048 cell times
(about 15.8 us); with g = 4 it is 32,768 cell times.

7 Floorplan
===========

The tile is a rectangle 1.2 times as tall as wide, notched at its southwest corner for the chip's row retiming
station. The eight partitions stand above the notch in four rows of mirrored pairs about a north-south spine: the
right column holds the partition as drawn and the left column holds it flipped about the north-south axis (MY), so
every inner edge faces the spine and every outer edge the die edge. The strip east of the notch holds the eight input
ports with their buffers spread along it, and the allocator and crossbar at the foot of the spine. Input ports land on
the notch's north and east edges, each partition's column links on the die edge beside it, and APB, clocks, resets
and scan on the north edge. Partitions route on M1 to M5, the top on M1 to M7 with M6 and M7 over the partitions,
and M8 and M9 carry the power mesh from VDD and VSS bumps 50 um apart on each rail.

The outline and every size follow from the measured cell areas; the derivation, macro placement, pin order and grid
are given in the floorplan note ("Pokeweed-XBAR floorplan"). The main figures of runs r12 (partition) and r13 (tile)
are listed below.

==============================  ==========================  ==========================
Item                            Partition                   Tile
==============================  ==========================  ==========================
Outline (um)                    98.280 x 68.040             334.152 x 401.760
Notch (um)                      none                        66.960 x 79.920
Utilization at the floorplan    0.519 over the rows         -
Utilization, final database     63.1% over the rows         54.1% where logic stands
Channels                        none                        9.72 um, 10.80 um under the first row
==============================  ==========================  ==========================

The partition's height of 68.04 um sets a row pitch of 77.76 um. Four rows and the channel over the last fill four
fifths of the tile height, which fixes a tile of 401.76 um and at 1.2 a width of 334.15 um. The spine is then 129 um
wide, far more than the top logic needs at 55%, and 58,119 um2 of the top's rows hold no logic (run r13). A partition
that is wider and lower would shrink the tile; the first outline of that kind (117 x 58 um) overflowed global routing
in the band under its cell SRAMs.

8 Clocking
==========

clk enters on the north edge at the spine. The partition clock pins hang on a trunk of their own: a root buffer under
the port, a centre buffer in the spine between the second and third partition rows, a branch buffer for each pair of
rows, a row buffer for each pair of partitions and a leaf buffer beside each partition pin, so every pin sees the same
wire and buffer count. The top's register tree starts on the centre buffer's net behind a chain of delay buffers. The
chain's length is chosen so that the partition pins plus the partition's own insertion delay, measured on its registers,
equal the mean arrival at the top's registers at SS. Partition and top registers then share one mean arrival and the
partition port budgets need no clock offset (design review R10). The tree stage balances against the partition's
globally routed database, and the ECO stage balances again against the routed partition (flow/clock_feed.tcl). Inside
the partition and at the top the SRAM and register file clock pins hang on the register tree, not on a macro tree of
their own. pclk serves only the APB side of apb_regs and its synchronizers.

The crossings between clk and pclk are listed below. Each carries a bound of one clk period
(set_max_delay -ignore_clock_latency with set_false_path -hold).

=====================================  ==========  ==================================================
Crossing                               Direction   Scheme
=====================================  ==========  ==================================================
APB request toggle                     pclk->clk   two-flop synchronizer (sync_2ff)
APB acknowledge toggle                 clk->pclk   two-flop synchronizer (sync_2ff)
Address, write data, write flag        pclk->clk   held stable from request to acknowledge (qualified)
Read data and error                    clk->pclk   held stable from acknowledge to the next request
clk domain reset state (clk_in_reset)  clk->pclk   two-flop synchronizer, high for at least 9 clk
                                                   cycles and until the APB copy has come back to clk
APB copy (apb_sees_clk_reset)          pclk->clk   two-flop synchronizer (sync_2ff u_sync_apb_reset)
=====================================  ==========  ==================================================

9 Partition port budgets
========================

The partition is timed against budgets at its own pins, counted like the top's from the mean clock arrival at its own
registers. Each budget is the top's share of the cycle on that path. On the outer edge it is the top's budget at the
die edge plus an allowance for the wire across the 4.32 um edge gap. The inner edge has no tile pin, and there the
budget is the time that the top takes from its register through the spine to the partition pin, or from the pin to
its register. The rest of the 963.8 ps cycle, less 30 ps of setup uncertainty, is left to the partition, which
registers every port next to its pin. The budgets in functional mode are listed below (ps).

=====================================  =====  ==========  =========  =========  ============
Ports                                  Dir    Top budget  Allowance  Partition  Left inside
=====================================  =====  ==========  =========  =========  ============
wr0_*, wr1_*, wr_tick, cfg_*, rst_n    in     none        550        550        383.8
acc_hi, acc_lo, ev_*                   out    none        550        550        383.8
tin_*                                  in     480         50         530        403.8
cout_*                                 out    480         50         530        403.8
nack_in                                in     530         50         580        353.8
nack_out                               out    530         50         580        353.8
=====================================  =====  ==========  =========  =========  ============

The scan ports take 40% of the period at both levels, in both modes.

Because the top's trunk drives each partition's clock pin early by the partition's insertion delay (section 8), the
clock offset enters only as the part that remains at each placement. Let the offset be the partition's mean register
arrival less the top's. An input that reaches the partition pin after the top's budget and the wire, counted from the
top's mean arrival, reaches it after the budget and the wire less the offset, counted from the partition's. An input
allowance must therefore cover the wire less the offset of the earliest partition, and an output allowance the wire
plus the offset of the latest. The offsets on record are listed below (ps at SS).

=====  ======================================================  ===========================
Run    Measured by                                             Offset
=====  ======================================================  ===========================
r09    ECO stage, mean of the partition's timing view          -0.6
r09    Flat timing, mean of each placement (top 482.2 ps)      -6.3 (u_bank7) to +14.1
                                                               (u_bank2)
r11    ECO stage, mean of the partition's timing view          +0.7
r13    ECO stage, mean of the partition's timing view          +2.8
=====  ======================================================  ===========================

The placements that bind are those of run r09, the last with flat timing: u_bank7 for inputs and u_bank2 for
outputs. There the 50 ps allowance leaves 43.7 ps for the edge-gap wire into u_bank7 and 35.9 ps for the wire out of
u_bank2. On the inner edge the 550 ps leave the top 543.7 ps from its register to u_bank7's input pins and 535.9 ps
from u_bank2's output pins to its register. The delays of these wires and paths are not on record. The top's
sign-off timing checks them against the partition's timing view and met setup at SS with +11.3 ps in run r13, and
flat timing across both levels met with these budgets in functional mode in run r09 (setup +2.0 ps at SS, hold
+2.2 ps at FF). Flat timing of run r07 missed setup by 30.6 ps on the reset path from u_rst_dist to the pin register
of u_bank6, and that path met from run r09 on. The offsets of each placement in runs r12 and r13 are not measured
yet.

Every minimum budget is 0 at both levels, so each level is hold-clean against data that changes at its own mean
clock arrival, and the offset that remains at each placement is checked for hold in flat timing at FF.

10 Verification
===============

The top-level testbench is self-checking and follows a cell-level reference model written from this specification
and the port and register document. It has eleven runs (workload, latency, multicast, pushout, transit, backlog,
transit_prio, errors, resets, apb, stamps), which take about 2.5 s together. The partition is tested where it stands,
by the top's bench, and at its own pins by a short bench of its own (runs broken and reset) for what the top never
drives: a write-bus cell whose valid returns after a missing beat must be dropped with one broken event and never
reach cout, and acc_lo and acc_hi must be low in reset. That bench checks neither the freeing of a dropped cell, which
no pin shows, nor a break by a second start of cell. Two Murphi models cover the transit link with NACK and the partition's queue pipeline; their scope
and findings are given in "Pokeweed-XBAR protocol models".

The static drop of each rail must stay within 3% of the supply from the bumps to any cell, 0.5% of it inside a
partition from its supply pins and 2.5% in the top's grid.

The project's own checks are listed below. Each has been seen to fail on a bad input.

==========================  ====================================================================================
Check                       Scope
==========================  ====================================================================================
make targets                Partition utilization, top logic utilization, channel widths and SLVT share of the
                            final databases
make flat-timing            Both levels flat in OpenSTA with every partition copy's SPEF, func and shift at SS and
                            FF, with the clock arrival at the port registers of each level
make ir-split               Static drop of the partition and the top from their sign-off reports, 0.5% and 2.5%
make gate-latency           Plane-0 write latency of every bank in a gate-level run of both final netlists
make scan-flush-bank-final  A marked pattern through both chains of the partition's final netlist
make scan-flush-tile-final  The same through all sixteen chains of the top's final netlist, partitions included
make fourstate              Whole tile in Icarus from power-up X: every control output known from eight edges
                            after reset through a traffic window
make scan-flush-bank        A marked pattern shifted through both partition chains of the stitched netlist
make scan-flush-tile        The same through all sixteen top chains, each passing through its partition chain
make ci-flow                Partition through global placement; fails on an unconstrained endpoint, a constraint
                            that matches nothing, an illegal macro or an unconnected supply pin, and holds the
                            placed design to the floorplan and scan targets
make model                  Both Murphi models (outside continuous integration)
==========================  ====================================================================================

11 RTL freeze
=============

The RTL of both levels was frozen at commit 6e4e408. From that commit on, an RTL change needs a reason from a report,
a review finding or a failing test, and the run record that shows the reason names the change. The changes since the
freeze are listed below.

=========  ==========================================  ==============================================================
Commit     Files                                       Reason
=========  ==========================================  ==============================================================
6c87bda    rst_dist, in_port, xbar_tile (top only)     A stale row_credit pulse at edge R, and an APB write that ended
                                                       with pslverr = 1 and took effect, after a two-edge rst_n (the
                                                       bench's reset tests, run r25)
=========  ==========================================  ==============================================================

Since the freeze, the partition's checks and the SRAM model's write-latency probe were changed for the gate-level runs
of sign-off (run r08, commits 837f549 and 9a8b1ee). Neither change reaches the synthesized netlists.

12 Related documents
====================

The specification continues in "Pokeweed-XBAR ports and registers" (ports, timing at the pins, registers, resets),
"Pokeweed-XBAR tile top level", "Pokeweed-XBAR output bank (xbar_bank)", "Pokeweed-XBAR protocol models",
"Pokeweed-XBAR floorplan", "Pokeweed-XBAR partition routing" and "Pokeweed-XBAR plan review". What chip integration
needs is collected in "Pokeweed-XBAR integration guide".
