=============================================
Run r09: top level on the run r08 partition
=============================================

1 Purpose
=========

The top was rebuilt from synthesis with the changes that run r07's misses called for and taken to GDS on the
partition of run r08, at 6 threads with SS and FF loaded. The synthesized netlist changed because register arrays are
now mapped to flops before the generic passes (the RTL comparison had paired u_alloc's widened pointer arrays by name
with the wrong words). Excerpts of the stage reports are in runs/excerpts/.

2 Changes
=========

The changes to the top's flow are listed below with the miss of run r07 that called for each.

===================================  ==============================================================================
Change                               Miss of run r07
===================================  ==============================================================================
pclk register tree behind a delay    Hold in shift mode -259.2 ps at SS on pclk to clk paths: the shift constraints
chain that matches the clk           time both clocks from one tester source, and the pclk registers were clocked
registers' mean arrival              about 400 ps before the clk registers
repair_tie_fanout after placement    Slew 5.1 ns on one TIEHI net shared by 76 pins
Via stacks from M5 to M8 limited to  M6.W.2 on 1,899 shapes and V7.M7.EN.1 on 306: a stack as tall as the 1.6 um M8
eight cut rows (0.6 um)              strap left M6 pads above the 0.64 um maximum and end cuts on V7 without M7
                                     enclosure; eight rows were clean in three DRC windows of 60 um
First partition row one 2.16 um      Channel under the first row 12.96 um against 12 um
step lower
Repair on the global routes, clock   Hold at FF -6.4 ps on 12 register file pins after routing; 3,690 hold buffers
gates resized, HB delay cells for
hold (shared with the partition)
===================================  ==============================================================================

The pclk chain's length is found by the tree stage. A first version rebuilt the chain beside whichever root of the
pclk port net came first, and the delay then alternated with the chain's parity (9 buffers -30.6 ps, 10 buffers
+29.2 ps on run r07's tree database); the chain now stands beside the root nearest the port, and the lead fell by
32 ps a buffer (349 ps with none, 2.6 ps left with 11).

3 Results
=========

The figures after each stage are listed below (ps at SS unless named; the tree column uses placement parasitics and
the early partition views, the route column the global routes after their repair, the final column the extracted
database with the routed partition views).

=============================  ==========  ==========  ==============  ==========
Item                           Run r07     Tree        Global route    Final
=============================  ==========  ==========  ==============  ==========
Clock insertion, SS (mean)     530.8       571.3       585.1           482.2
Clock skew at registers, SS    81.3        54.5        62.8            60.7
Setup WNS, SS                  +4.0        +7.2        +12.4           +3.5
Hold WNS, SS                   +8.8        +32.3       +35.5           +15.1
Hold WNS, FF                   -6.4        +13.7       +10.1           +2.2
Hold buffers                   3,690       1,571       1,571 + 18      -
Router markers                 0           -           -               0
Cells without fill             53,437      53,105      53,129          53,113
=============================  ==========  ==========  ==============  ==========

The tree stage resized 162 clock gates, put one delay buffer ahead of the register tree (the partitions were 33.1 ps
late with none) and eleven ahead of the pclk tree (361.1 ps ahead with none, 9.5 ps left). Detailed routing took
2,416 s at 6 threads and left no marker. On the routed views the ECO stage measured the offset between the levels at
-0.6 ps at SS and needed no Vt swap. The final database holds 13,734 taps and 2,167,443 fill cells.

4 Own checks
============

The own checks were run on the final databases and netlists of commit bd8d696. Their results are listed below.

==========================  ===================================================================================
Check                       Result
==========================  ===================================================================================
make targets                partition 62.2% utilization, top 54.8% logic utilization, SLVT 0.5% and 0.1%;
                            FAIL on the channels over the last row, 12.15 um against 12 um
make flat-timing            func at SS: setup +2.0 ps, hold +15.1 ps; func at FF: setup +241.0 ps, hold
                            +2.2 ps; shift: hold -86.6 ps at SS and -3.4 ps at FF on one endpoint
                            (scan_in[15] to u_apb_regs.prdata[29]/SI), setup met
make scan-flush (final)     2 partition chains and 16 top chains pass
make gate-latency           8 cycles in every bank, spread 0 (259 s, Verilator at 4 jobs)
==========================  ===================================================================================

Moving the first partition row down one 2.16 um step brought the channel under it to 8.64 um but raised the channel
over the last row from 9.99 to 12.15 um, since the outline's free height (20.79 um) is now split 8.64 and 12.15.
Centring the rows in that height on the 2.16 um grid (10.80 and 9.99 um) meets both. The one shift-mode hold miss is
the top chain that starts at a pclk register: the func constraints that the flow repairs against leave scan_in to
pclk paths false, and the pclk chain now clocks that register 360 ps later than before. Flat timing shows the
registers of both levels balanced: at FF the top's mean arrival is 297.4 ps, the partitions' 280.3 to 291.3 ps and the
pclk registers' 292.3 ps.

