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
depth is not used to adjust the cell count. The cell counts measured at synthesis are recorded in the runs table
against the planned 20,000 cells per partition and 16,000 for the top's own logic.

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
are given in the floorplan note ("Pokeweed-XBAR floorplan"). The main figures of the placed run are listed below.

==============================  ==========================  ==========================
Item                            Partition                   Tile
==============================  ==========================  ==========================
Outline (um)                    98.280 x 68.040             345.384 x 414.720
Notch (um)                      none                        69.120 x 82.080
Utilization (logic)             0.519 over the rows         0.515 where logic stands
Channels between partitions     none                        11.88 um
==============================  ==========================  ==========================

The partition's height of 68 um sets four rows and their channels at 320 um, which fixes a tile height of 415 um and
at 1.2 a width of 345 um. The spine is then 140 um wide, far more than the top logic needs at 55%, and 67,800 um2 of
the top's rows hold no logic. A partition that is wider and lower would shrink the tile; the first outline of that
kind (117 x 58 um) overflowed global routing in the band under its cell SRAMs.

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
clk domain reset state                 clk->pclk   two-flop synchronizer
=====================================  ==========  ==================================================

9 Verification
==============

The top-level testbench is self-checking and follows a cell-level reference model written from this specification
and the port and register document. It has eleven runs (workload, latency, multicast, pushout, transit, backlog,
transit_prio, errors, resets, apb, stamps), which take about 2.5 s together. The partition is tested where it stands,
by the top's bench, and at its own pins by a short bench of its own (runs broken and reset) for what the top never
drives: a write-bus cell whose valid returns after a missing beat must be dropped with one broken event and never
reach cout, and acc_lo and acc_hi must be low in reset. That bench checks neither the freeing of a dropped cell, which
no pin shows, nor a break by a second start of cell. Two Murphi models cover the transit link with NACK and the partition's queue pipeline; their scope
and findings are given in "Pokeweed-XBAR protocol models".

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

10 RTL freeze
=============

The RTL of both levels is frozen at commit 6e4e408, the last change to rtl/ and model/. From that commit on, an RTL
change needs a reason from a report, a review finding or a failing test, and the run record that shows the reason
names the change.

Since the freeze, the partition's checks and the SRAM model's write-latency probe were changed for the gate-level runs
of sign-off (run r08, commits 837f549 and 9a8b1ee). Neither change reaches the synthesized netlists.

11 Related documents
====================

The specification continues in "Pokeweed-XBAR ports and registers" (ports, timing at the pins, registers, resets),
"Pokeweed-XBAR tile top level", "Pokeweed-XBAR output bank (xbar_bank)", "Pokeweed-XBAR protocol models",
"Pokeweed-XBAR floorplan", "Pokeweed-XBAR partition routing" and "Pokeweed-XBAR plan review".
