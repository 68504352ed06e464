===================================================
Run r08: partition clock, repair and routing fixes
===================================================

1 Purpose
=========

Run r06 left the partition with 288 router markers in the band under the SRAM row, hold at -85.2 ps at SS, clock-pin
slew of 140 ps at TT and a static drop of 0.88%. This run changed the tree, repair and grid stages for those misses
and took the partition to GDS again, at 8 threads with SS and FF loaded. Each change was judged at the global route
before detailed routing was started. Excerpts of the stage reports are in runs/excerpts/.

2 RTL changes after the freeze
==============================

Two RTL edits were made after the freeze, both for sign-off gatesim of run r07, in which every gate-level run stopped
at time 0. Neither changes the synthesized netlist of either level (compared byte for byte).

==========================================  ===========================================================================
Change                                      Reason
==========================================  ===========================================================================
Partition checks wait for a reset           The queue count check fired on random start values before the top's
(qmgr, bank_wr, cellbuf, xbar_bank)         reset pipeline reached the partition. A flag that simulation starts at
                                            zero now holds the checks until a reset is seen, and each check starts
                                            four edges after it, since a random start can hold the partition's reset
                                            low for up to three edges before the top's own reset arrives.
Write-latency probe path (SRAM model)       The probe looked for ".u_bank<i>." in its instance path, which a
                                            flattened gate-level netlist writes as "u_u_bank<i>", so the latency runs
                                            saw no write. It now looks for "bank<i>.".
==========================================  ===========================================================================

With both, `signoff run --only gatesim` on the run r07 netlists passed 22 of 23 items (the 23rd asked for the pending
row to be removed).

3 Changes and their effect at global route
==========================================

The attempts are listed below in order, each with what it showed at the global route (ps at SS unless named).

=====  ================================================  ==========================================================
Step   Change                                            Result at global route
=====  ================================================  ==========================================================
1      Clock gates with more than eight registers        Tree skew 37.4 ps against 71.9 in run r06; no overflow
       resized to ICGx4; optimize_mirroring after the    (25 edges in r06); route skew 79.2 ps against 187.6; setup
       last legalization                                 -51.0, hold +23.0, hold at FF -18.4 ps (15 endpoints)
2      Step 1 with -balance_levels in the tree builder   Every figure identical to step 1, so it was left out
3      HB delay cells for hold repair, margins 25 ps     2,431 delay cells; setup -83.2 ps, where an HB4 cell stood
                                                         at the start of a path to an SRAM data pin
4      Hold repair keeps the setup margin; wires split   Setup -92.1 ps: the driver of an east SRAM's data pin
       at 80 um                                          stood in the west channel, and its net ran 250 um round
                                                         the SRAM row (40.6 fF, 175 ps of wire)
5      Macro input cones in region groups                The placer diverged (GPL-0305) without timing-driven
                                                         mode and stopped on RSZ-2008 with it
6      Macro input cones moved across by half the die,   1,288 edges of overflow and setup -333.5 ps: the moved
       then incremental placement                        cells' own inputs now crossed under the row. Dropped
7      Repair on the global routes, then a fresh global  Setup +20.8, hold at FF -14.9 ps (3 endpoints), no
       route                                             overflow. Detailed routing was started
8      Step 7 with leaf clusters of 20 um and an         Route skew 90.2 ps against 103.1, hold at FF +3.9 ps,
       obstruction-aware tree                            setup -49.5 ps. Not taken
9      Register arrays mapped in synthesis, placement    Setup +6.6, hold +24.6 and at FF +1.0 ps, no overflow,
       density 0.56, hold margin 15 ps in the tree       1,817 delay cells
       stage
=====  ================================================  ==========================================================

In step 7, the router's markers fell only to 1,433 after eight iterations (4,937 after the first), nine in ten
between x = 45 and 70 um and y = 11 and 21 um, in the band under the SRAM row. Their x positions gathered within
0.5 um of the M5 straps, which this run had moved from 5.4 to 2.7 um apart for the IR limit: each strap drops a via
stack onto every M2 rail, and at half the pitch those stacks doubled the blockage on M2 to M4 where the band is
fullest. Step 9 followed the same course (10,852, 5,326, 4,322, 2,614 and 2,041 after five iterations) and was
stopped. The straps went back to 5.4 um, which leaves the drop as in run r06.

4 Results
=========

The figures after each stage of the run that was kept are listed below (ps at SS unless named; the tree column uses
placement parasitics, the route column the global routes after their repair, the routed column the extracted routed
database before the ECO).

=============================  ==========  ==============  ==========  ==========  ==========
Item                           Run r06     Tree            Route       Routed      Final
=============================  ==========  ==============  ==========  ==========  ==========
Clock insertion, SS (mean)     319.0       266.7           285.8       279.1       279.1
Clock skew at registers, SS    198.9       32.7            63.0        71.4        71.4
Setup WNS, SS                  +0.6        +56.8           +17.7       -52.6       +2.0
Hold WNS, SS                   -85.2       +44.0           +27.1       +37.1       +37.1
Hold WNS, FF                   -58.4       +13.7           +0.3        +4.5        +4.5
Hold delay cells               2,744       1,817           1,817 + 3   -           -
Global route overflow          25          -               0           -           -
Router markers                 288         -               -           81          81
Cells without fill             14,749      13,641          13,785      -           13,779
=============================  ==========  ==============  ==========  ==========  ==========

Detailed routing took 5,868 s at 8 threads (8,930 markers after the first pass, then 2,925, 2,571, 1,320, 772, 587,
483, 424, 369, 346, 297, 260, 227, 167, 145, 126, 105, 105, 98, 81 and 81). The 81 left are shorts (31), end-of-line
keep-out (21), metal spacing (20) and others on M2 to M4, all between x = 50 and 70 um and y = 0 and 30 um, in the
band above the east descriptor SRAM and under the third cell SRAM, where the M5 straps at x = 55.7, 61.1 and 66.5 um
drop their via stacks into the fullest part of the band. The ECO stage met setup with 25 Vt swaps.

5 Sign-off
==========

`signoff run signoff/xbar_bank.toml -j 6 --record` on commit bd8d696 ended with 20 groups passed, among them slack
(setup +2.0 ps and hold +4.5 ps, the worst over the corners), rtl, equivalence, crossings, gate-level runs from four
starts, power (30.5 mW), coverage and mutants. Its verdict was SIGNOFF FAIL only because the pending row for slack
asked to be removed, which this run did. The open groups are listed below with their figures.

==========  ==========================================================================================
Group       Figure
==========  ==========================================================================================
routing     81 router markers in the band above the east descriptor SRAM
drc         M4.AUX.3 6, M4.S.1 4, M4.S.2 4, V4 spacing 1, at those markers
lvs         16 shorts, at those markers
clocks      clock-pin slew at TT 128.2 ps against 60 on 24 of 2,382 pins
electrical  slew 447 ps against 320 at SS on 17 pins
ir          0.81% on VDD and 0.82% on VSS against 0.5%
==========  ==========================================================================================

The remaining markers and the drop pull the strap pitch in opposite directions, and the band above the east
descriptor SRAM is where both meet. The next step is to thin the strap via stacks there (one cut row, or no stack on
the rails that a strap crosses inside the band) rather than move the straps, and to keep the gated transit branches'
leaf buffers out of the west channel.
