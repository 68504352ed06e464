==========================================
Run r01: first synthesis of both levels
==========================================

1 Purpose
=========

The first synthesis of the full-size RTL counts the cells of each level against the planned sizes and decides
TRANSIT_DEPTH. Both levels were synthesized at SS with flow/synth.tcl (make synth-bank, make synth-tile, 8 threads)
at commit b52bde2.

2 Results
=========

The counts are listed below, taken from build/<level>/1_synth.stat.

==========================  ============  ================  ===============================
Item                        xbar_bank     xbar_tile (own)   Planned
==========================  ============  ================  ===============================
Cells                       10,642        38,576            20,000 and 16,000
Flops                       2,391         7,237
Clock gates (ICGx1)         39            226
Macros                      6 SRAMs       8 register files
Standard-cell area (um2)    about 1,460   about 5,130
LVT share                   11.9%         14.5%
Synthesis time              16 s          63 s
==========================  ============  ================  ===============================

The partition is about half of its planned size at the larger of the two depths, so TRANSIT_DEPTH stays at 3, which
is also the only depth that keeps the output busy when local cells delay a backlogged transit stream (design review
N3). Nothing was added to reach a size.

The top was 2.4 times its plan. Synthesizing the units alone put apb_regs at 13,552 cells, about 101 per 16-bit
counter. The reset sat behind the data multiplexer on every counter bit, and every counter formed its own written
value plus zero, one or two events. One written value for the addressed counter, the reset folded into the select
and enable, and an indexed two-level read multiplexer brought apb_regs to 8,451 cells (commit 8b91ca2). The
replacement was proved equal to the old block by induction in Yosys (1,517 points), and the bench and the four-state
check gave identical results.

==========================  ==========  ==========
Top's own logic             Before      After
==========================  ==========  ==========
Cells                       38,576      32,926
Standard-cell area (um2)    6,966       6,481
==========================  ==========  ==========

3 Open
======

The top remains about twice its planned 16,000 cells; the crossbar (about 9,400 cells for 1,056 registered 8:1
multiplexer bits) and the eight input ports (about 1,100 each) make up most of the rest. The size check's bar is 1.5
times the locked 32,000. ABC is told that every flop input carries 3.9 fF, which buffers weak gates ahead of flops;
a lower figure saved 742 cells on apb_regs alone and has not been tried on the whole tile.
