===========================================================================
Run r17: far clock sinks, top input hold margin, partition trials
===========================================================================

1 Purpose
=========

Trials on run r16's databases, each judged at the stage that it changes, for run r16's open items: the top's clock pin
slew (78.9 ps at TT against 60 on 2 pins), flat timing's FF hold on the top's input paths (-10.1 ps), the partition's
router markers at the SRAM pin edges (5) and its one slew pin (326.5 ps against 320). The top trial ran from run r16's
placed top (build folder b18) with run r16's early partition views; the partition trials ran from run r16's
synthesized netlist (b17) or from its routed database (b17e). The kept changes went into run r18.

2 Top: registers on the tree's upper-level nets
===============================================

2.1 Cause
---------

The net of u_apb_regs.event_any[57], the worst clock pin of run r16's sign-off, is clknet_5_17_0_clk_regs: a
fifth-level net of the register tree, driven by clkbuf_5_17_0_clk_regs (BUFx24 after the global-route stage's
resizing) at (104.9, 171.5) um, with 16 clock buffers and this one register as sinks; the register stands at
(166.3, 172.8) um, 61.6 um away. Read on run r16's globally routed top (flow: a script of this run over
7_grt.odb), four registers hung on such upper-level nets more than 25 um from the driver:

==============================  ==================================  ===================
Net                             Driver                              Register's distance
==============================  ==================================  ===================
clknet_5_2_0_clk_regs           clkbuf_5_2_0_clk_regs               27.8 um
clknet_5_17_0_clk_regs          clkbuf_5_17_0_clk_regs              61.6 um
clknet_5_21_0_clk_regs          clkbuf_5_21_0_clk_regs              57.9 um
clknet_5_22_0_clk_regs          clkbuf_5_22_0_clk_regs              38.1 um
==============================  ==================================  ===================

Run r16's global-route stage measured 100.4 and 98.6 ps of sink slew at SS on clknet_5_17_0 and clknet_5_21_0 and
resized their drivers to BUFx24, the largest, which left 93 ps. The wide-leaf split passes these nets by, since they
are not leaves, which is why the trial of run r16 (split on every register-only clock net) changed nothing.

2.2 Fix and result
------------------

The tree stage now moves each register or clock gate that an upper-level net (one that also drives clock buffers)
reaches more than 25 um from its driver to a new BUFx8 leaf at those sinks, fed from the same net
(clock_split::shed_far_sinks, commit a50211e). The trial took the four registers above. Tree stage and global route
of the trial against run r16 (flow reports 6_cts.rpt and 7_grt.rpt):

===================================================  ==================  ==================
Figure                                               Run r16             Trial
===================================================  ==================  ==================
Register clock skew at SS, tree stage                73.0 ps             44.6 ps
Register clock skew at FF, tree stage                52.2 ps             30.6 ps
Setup at SS / hold at FF, tree stage                 +17.7 / +12.0 ps    +16.8 / +12.1 ps
Register clock skew at SS, last global route         91.5 ps             67.0 ps
Worst clock sink slew at SS, last global route       93.2 ps             44.9 ps
Setup at SS / hold at FF, last global route          +10.0 / +9.8 ps     +9.7 / +6.1 ps
Clock nets resized at global route                   9                   5
===================================================  ==================  ==================

The trial's hold figure includes the input margin of section 3.

3 Top: hold margin on the clk inputs
====================================

Flat timing of run r16 read FF hold -10.1 ps on 17 paths from row_data and tin_data inputs that the top's sign-off met
by 3.4 ps. The inputs' delays count from the register clock pin nearest the mean arrival; over both levels' 26,203
registers, as flat timing sees the tile, that pin lies about 14 ps earlier at FF than over the top's own 7,147. The
global-route stage now sets a minimum input delay of -15 ps on the 1,065 row, tin and nack inputs and rst_n before its
repairs (commit c99bae9); the sign-off constraints are unchanged. The trial's last global route read +6.1 ps of FF
hold over all paths with those inputs 15 ps early, and setup +9.7 ps. Flat timing was not run on the trial.

4 Partition trials not kept
===========================

4.1 Routing guard outside the SRAM pin edges
--------------------------------------------

The five markers stand where wires of nets that do not use the SRAM pins come up to the pin edge between the pins
(_00662_ on M4 72 nm from rd_out[23], net1341 on M2 level with rd_out[25]) and at a pin edge's corner (net870 and
net924 on M3). The trial put routing obstructions in a 0.30 um strip outside each pin edge of the six SRAMs, 0.3 um
past the edge's ends: M2 and M3 whole, M4 between the pins with a 60 nm gap round each pin (140 M4 pieces on each
cell SRAM's edge, 5 on each descriptor SRAM's). The floorplan change reached detailed route from synthesis:

=============================  ==========================  ==========================
Figure                         Run r16                     Trial
=============================  ==========================  ==========================
Last global route, SS setup    -32.7 ps                    -94.3 ps
Router violations, pass 8      13                          1,301
Router violations, pass 10     9                           1,290 (stopped)
=============================  ==========================  ==========================

At pass 9, 1,177 of the violations were M4 spacing. The M4 pieces stand 60 nm from each pin's stub, and an
obstruction is spaced as wide metal (72 nm on M4, the spacing that the top's notch guard allows for), so the stubs
themselves broke the rule; this reading of the table was not checked further. The last global route's setup miss came
from a 45.4 fF route of place984 to u_cell_sram2's addr_in[4] (about 340 um of guides against 178 um in run r16). The
guard was taken out; the markers stay listed.

4.2 Slew repair on the last global routes
-----------------------------------------

On run r16's partition, the pin that sign-off reads at 326.5 ps (_15496_/B) read 366.1 ps at SS on a fresh global
route of 7_grt.odb: the last route after the last repair takes that net round the band, where the repair saw a
shorter way. The trial repaired slew alone on the last routes and routed again, twice at most:

===========================================  ==================  ==================
Figure, last global route                    Run r16             Trial
===========================================  ==================  ==================
Slew violators, by round                     -                   1, 2, 3
Register clock arrival at SS, max / skew     416.2 / 148.5 ps    463.2 / 194.8 ps
Setup at SS / hold at FF                     -32.7 / -43.4 ps    -7.5 / -14.9 ps
===========================================  ==================  ==================

Each route afresh took other nets round the band, so the count did not fall, and the clock tree's worst arrival rose
by 47 ps. Not kept.

5 Partition: drivers over the slew limit resized in the ECO
===========================================================

5.1 Attempts
------------

The ECO stage changed Vt only, so the driver of run r16's slew pin (_15495_, NAND2x1, 38 to 45 um of wire to the east
channel) stayed a NAND2x1 in SLVT. The trials ran the ECO stages on a copy of run r16's routed partition (8_route.odb,
b17e) at 4 threads:

======================================================  ===================================================
Attempt                                                 Result
======================================================  ===================================================
Resize in the reroute session, incremental global       The detailed router started from 650,163
route for the resized cells' nets                       violations; stopped
Resize in the reroute session, old guides kept          1,878 nets broken ("pin not visited") and 245,550
(extraction in the same session)                        violations half-way: the extraction had rewritten
                                                        the routed wires' order; stopped
Resize chosen in a session of its own                   Kept: 5 markers after the reroute, as in run r16
(9_eco_resize), applied in the reroute session          (17 nets routed again), 407 s
As above, and every signal net with a pin within        13 markers after 10 passes (162 nets routed
1 um of a marker or resized cell routed again           again); not kept, so the stage passed the routed
                                                        database on
======================================================  ===================================================

The first kept version took each driver to the next drive, NAND2x1p5, whose output allows 23.04 fF where NAND2x1
allows 46.08; sign-off then passed the slew but failed capacitance on _15495_/Y (25.42 fF against 23.04). The
resize now takes the smallest larger drive that leaves no pin of the net over a slew or capacitance limit, with the
load within nine tenths of the new cell's limit (commit 21bc882).

5.2 Result
----------

=============  ==================  ============  ==========================================
Driver         Pin                 Slew at SS    New cell (load, limit)
=============  ==================  ============  ==========================================
_15495_        _15496_/B           434.3 ps      NAND2x2_ASAP7_75t_R (25.4 fF, 92.2 fF)
_15849_        _15850_/B           365.4 ps      NAND2x2_ASAP7_75t_R (21.1 fF, 92.2 fF)
_16136_        _16137_/B           362.0 ps      NAND2x2_ASAP7_75t_R (20.9 fF, 92.2 fF)
_15909_        _15910_/B           343.9 ps      NAND2x1p5_ASAP7_75t_R (19.8 fF, 23.0 fF)
_16406_        _16407_/B           343.3 ps      NAND2x1p5_ASAP7_75t_R (19.7 fF, 23.0 fF)
=============  ==================  ============  ==========================================

The slews are the ECO's own extraction of the routed database before any swap. The ECO then found no driver over
slew (run r16: 5 swapped to SLVT, one left). `signoff run --only electrical,routing,lvs,slack,clocks` on the trial's
final database: electrical passed every item (it failed only on its pending row, with nothing left under it), slack
passed (setup +1.1 ps at SS, hold +0.3 ps at FF), clocks passed; routing and lvs kept the 5 markers, the short now
between net870 and net972 at (66.03, 25.47) um. The change came after run r18 had started and is not in it.

6 Kept
======

- a50211e: far sinks of the tree's upper-level nets go to leaves of their own (section 2).
- c99bae9: the top's clk inputs repaired for hold with 15 ps more (section 3).
- 21bc882: the ECO's drive resize for slew (section 5), after run r18.
