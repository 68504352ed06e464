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

3 Undriven read bits in the partition's log
===========================================

A synthesis of the partition alone at commit 366b9f3 (make synth-bank, 4 threads, 16 s) gave run r22's netlist, byte
for byte, and 3,130 warnings that a wire is used but has no driver. They are 1,565 bits, each reported by both checks
of synth's coarse step, and all lie in read multiplexers that memory_map built for three arrays of three words.

=====================  ==========  =============================  ==========
Array                  Read ports  Address                        Bits
=====================  ==========  =============================  ==========
u_qmgr.freed_cell      3           freed_sel                      3 x 7
u_transit.bv           1           read_slot                      8
u_transit.data         3           th_slot, tl_slot, read_slot    3 x 512
=====================  ==========  =============================  ==========

flow/synth.tcl runs memory_collect and memory_map before synth, so no memory_share or read-port merge takes part. The
ports are asynchronous reads, with no clock, enable or transparency. memory_map builds each one as a tree of 2:1
multiplexers over the four words of its two-bit address and connects only the three words that exist, which leaves the
B input of the last multiplexer ($rdmux[port][1][1]$b, word 3) without a driver. In the RTL a read of word 3 is
undefined as well. The other arrays of three words, freed_v and u_transit.older, and the reads of data at constant
addresses have the same open input, but their multiplexers fold away before the first check.

The bits stay undriven through the coarse step. The first pass of the fine step, opt -fast -full, ties them to x
(opt_expr -undriven) and then removes the seven word-3 multiplexers (opt_expr -mux_undef), so that address 3 reads
word 2. Nothing undriven is left after it. Synth's last check and check -assert -mapped (1_synth.check) report 0
problems, and the netlist holds no undefined value.

Address 3 is never presented after reset, as read from the RTL (no formal proof was run). freed_sel and the transit heads' th_slot and tl_slot are 0 to 2 by their
priority logic, and read_slot is out_arb's s2_slot, which resets to 0 and loads only from th_slot and tl_slot through
registers that also reset to 0. A state with 3 in those registers, after a scan load or at power-up, reads word 2.
Neither rtl/ nor flow/synth.tcl changed between commits f223c15 and 366b9f3, and the partition's sign-off run in run
r21 passed rtl (the final netlist proved equal to the RTL), equiv and gatesim on a synthesis from the same sources.

Tying the bits to x right after memory_map (setundef -undriven -undef) removes every warning. The tile's netlist stays
the same, byte for byte, and the partition's netlist before clock gating differs only in the numbering of Yosys's
automatic names (equiv_simple proves all 6,267 points equal). ABC maps that renumbered netlist differently, though, to
10,382 cells and 4,345.6 um2 with the SRAMs instead of 10,485 and 4,353.4, and to 8.0% LVT instead of 10.4%. That is a
new partition netlist to place, route and close again with no change of function, so flow/synth.tcl keeps its order.

4 Open
======

The top remains about twice its planned 16,000 cells; the crossbar (about 9,400 cells for 1,056 registered 8:1
multiplexer bits) and the eight input ports (about 1,100 each) make up most of the rest. The size check's bar is 1.5
times the locked 32,000. ABC is told that every flop input carries 3.9 fF, which buffers weak gates ahead of flops;
a lower figure saved 742 cells on apb_regs alone and has not been tried on the whole tile.
