=====================================================
Run r10: partition clock leaves and repair on routes
=====================================================

1 Purpose
=========

Run r08 left the partition with clock-pin slew of 128.2 ps at TT against 60 on 24 pins, data slew of 447 ps at SS on
17 pins, 81 router markers and a static drop of 0.81%. This run changed the tree and global-route stages for the two
slew misses and took the partition to GDS again from the unchanged placement, at 8 threads with SS and FF loaded. The
machine was new, so every stage was rebuilt from committed files; synthesis, floorplan, placement and the tree stage
before the change reproduced run r08's figures exactly. Excerpts of the stage reports are in runs/excerpts/.

2 Causes and changes
====================

=====================================  ===========================================================================
Miss of run r08                        Cause found and change
=====================================  ===========================================================================
Clock-pin slew at TT, 24 pins          Four leaves below clock gates of the transit buffer drove seven registers
                                       each, spread over 30 by 41 um from the band up into the east channel; on
                                       the global routes they read 124 to 138 ps at SS. A larger driver did not
                                       help (BUFx12f to BUFx24 left 129.7 ps), since the wire is the load. The tree
                                       stage now splits every leaf whose sinks span more than 50 um (half-perimeter)
                                       in two, each half behind a copy of its buffer (flow/clock_split.tcl); the
                                       route stage splits, or resizes, every clock net still over 55 ps at SS on
                                       the global routes (flow/clock_slew.tcl). A leaf's slew comes from its wire,
                                       which is the same at every corner, so the SS figure stands for TT.
Data slew at SS, 17 pins               The repair on the global routes was followed by a fresh global route that
                                       took some nets on new ways round the SRAM row. Slew and load are now
                                       repaired once more on the fresh routes, and the design is routed afresh for
                                       the last time: the second repair found 17 nets (34 buffers).
=====================================  ===========================================================================

Tried and dropped: global-route derates of 0.35 on M2, 0.25 on M3, 0.15 on M4 and 0.10 on M5, in place of 0.10 on
every layer, to move wiring out of M2 to M4 where the markers stood. The global route then left 2,417 edges of
overflow (7 horizontal, 3 vertical at the worst edge), and setup before repair fell to -164.0 ps.

3 Results
=========

The figures after each stage are listed below (ps at SS unless named; the tree column uses placement parasitics, the
route column the global routes after the last repair, the routed column the extracted routed database before the
ECO).

=============================  ==========  ==========  ==========  ==========  ==========
Item                           Run r08     Tree        Route       Routed      Final
=============================  ==========  ==========  ==========  ==========  ==========
Clock insertion, SS (mean)     279.1       266.7       287.8       281.4       281.4
Clock skew at registers, SS    71.4        32.8        53.9        67.2      67.2
Worst clock sink slew, SS      -           -           54.9        -           -
Setup WNS, SS                  +2.0        +56.8       +21.1       -68.0     +4.5
Hold WNS, SS                   +37.1       +44.0       +40.8       +34.3      +34.3
Hold WNS, FF                   +4.5        +13.7       +6.9        +34.3FF    +34.3FF
Global route overflow          0           -           0           -           -
Router markers                 81          -           -           211         211
Cells without fill             13,779      13,656      13,884      -           13,878
=============================  ==========  ==========  ==========  ==========  ==========

Detailed routing took 15,650 s at 8 threads, of which about 75 minutes ran beside the top's detailed route at 7
threads (8,259 markers after the first pass, then 2,935, 2,465, 1,156, 704, 556, 473, 449, 455, 390, 379, 272, 197,
195, 179, 178, 178, 836, 335, 213 and 211). From the 16th iteration the router worked for up to 30 minutes on one
thread. The 211 left are end-of-line keep-out (86), shorts (55), metal spacing (38), end-of-line spacing (19), cut
spacing (12) and one cut short, 130 more than run r08 left. The ECO stage met setup with 32 Vt swaps (-68.0 ps on the
extracted routes before it).

4 Sign-off
==========

`signoff run signoff/xbar_bank.toml -j 6 --record` on the run's final database (flow commit d01abab) ended in SIGNOFF
OPEN with 21 groups passed, among them slack (setup +4.5 ps, hold +6.9 ps, the worst over the corners), rtl,
equivalence, crossings, gate-level runs from four starts, power (30.6 mW), coverage and mutants. The open groups are
listed below with their figures; the excerpt is runs/excerpts/r10_xbar_bank_signoff.txt.

==========  ==========================================================================================
Group       Figure (run r08 in brackets)
==========  ==========================================================================================
routing     211 router markers, 178 of them within one 10 um square at (60 to 70, 20 to 30) um (81)
drc         37 faults on M3, M4 and V3 at those markers (15)
lvs         22 shorts, at those markers (16)
clocks      clock-pin slew at TT 62.3 ps against 60 on 2 of 2,382 pins (128.2 ps on 24)
electrical  slew 351.5 ps against 320 at SS on 5 pins (447 ps on 17)
ir          0.806% on VDD and 0.818% on VSS against 0.5% (0.81% and 0.82%)
==========  ==========================================================================================

The two slew fixes did what they were meant to, and both misses are now within a few percent of their limits. The
markers rose: the split leaves and the second repair put about 40 more cells into the band, and the router again
failed where the east channel's mouth meets the strap via stacks. The next partition run should keep placement out
of that square (a partial placement blockage at the channel mouth) rather than change the repair.

5 Static drop
=============

Sign-off puts each SRAM's current on the node at its centre. The worst drop, 5.64 mV on VDD and 5.72 mV on VSS, is at
the centre of the west descriptor SRAM u_qmgr.g_desc[0] (41.767, 3.696 um), which lies midway between two strap pairs
(2.7 um from each), while the east one's centre lies 1.2 um from a strap. An OpenROAD drop analysis of the placed
database (own run, not sign-off) put the same two SRAMs first, at 5.6 and 3.5 mV, and showed the rails of the channel
rows next to the west cell SRAM next: their west ends stop 5.1 um short of the nearest strap, since the strap at
18.1 um falls in the SRAM's keep-out. Straps over the descriptor SRAMs' centres, and one at each channel edge, are the
next grid change; neither touches the band where the markers stand.
