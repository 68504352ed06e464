======================================================
Run r06: partition clock tree and route, final outline
======================================================

1 Purpose
=========

The partition was taken from its placement on the final outline (98.28 x 68.04 um, run r04) through the clock tree,
global and detailed routing, the ECO stage and the final views, at 8 threads with SS and FF loaded. The run settled how
the routing stages repair timing. Excerpts of the stage reports and of the sign-off run are in runs/excerpts/.

2 What failed on the way
========================

Three attempts of the global route stage stopped before the one recorded here. Each is listed with its cause.

=======================================  ==================================================================
Attempt                                  Cause and change
=======================================  ==================================================================
Repair after the global route, with      repair_design legalizes on its own. The legalizer flipped back the
incremental routing                      4,938 cells that optimize_mirroring had mirrored in the tree stage,
                                         so nearly every net was dirty and the incremental router stopped on
                                         congestion (GRT-0232). A script that counted the flips on the tree
                                         stage's database showed 0 moved and 4,938 flipped cells.
Same, without optimize_mirroring         The global route kept 25 edges of overflow on M4 and M5 after 50
                                         iterations (GRT-0116), and repair_design then made no progress in ten
                                         minutes on one thread. The run was stopped.
Same, with the overflow allowed          As above. The route stage now makes no repair: the tree stage repairs
                                         on placement parasitics, the ECO stage swaps Vt on the extracted
                                         database, and hold left after routing stays a listed miss.
=======================================  ==================================================================

An ECO that inserted hold buffers on a routed database was also tried on a scratch copy: after the incremental
global route the detailed router took every net with a guide as new and started over the old wires (175,911
violations at 30% of its first pass), so the ECO stage keeps placement and wires and swaps Vt only.

3 Results
=========

The figures after each stage are listed below (ps at SS unless named).

=============================  ==========  ==========
Item                           Tree        Global route
=============================  ==========  ==========
Clock insertion, SS (mean)     289.6       327.3
Clock skew at registers, SS    71.9        187.6
Setup WNS, SS                  +11.1       -59.1
Hold WNS, SS                   +36.8       -78.6
Hold WNS, FF                   +14.7       -45.2
Hold buffers                   2,744       2,744
Global route overflow          -           25
=============================  ==========  ==========

The clock tree used 413 buffers and 127 dummy loads, and hold repair added 2,744 buffers. Which paths took them was
not broken down. The skew grew from 72 to 188 ps between the tree and the global route. On placement parasitics the
latest registers were those of the third transit buffer entry (u_transit.data[2]); where the routed clock wires add
the most was not traced.

4 Detailed route, ECO and final
===============================

Detailed routing took 7,452 s at 8 threads and left 315 markers after its 20 iterations (10,987 after the first,
3,255, 1,384, 820, 777, 669, 417, 320, 268, 217, then 199 to 197 for six iterations, 1,522 in the 17th, 539 and 326
in the last two). The ECO stage found setup at -84.4 ps at SS on the extracted database (55 endpoints) and met it
with 91 Vt swaps.

The first final database lost the wires of 220 nets: in the ECO session, with the router's incremental mode open,
every master swap made the router drop the wires of the swapped cell's nets, and sign-off found 220 open nets and
1,492 corner-spacing faults on M3. The swaps are now applied in a session of their own without the router
(flow/eco_apply.tcl), which checks that every net keeps its wire, and the run was repeated from the ECO stage.

The final figures are listed below (ps, extracted parasitics).

=============================  ==========  ==========  ==========
Item                           SS          TT          FF
=============================  ==========  ==========  ==========
Setup WNS (sign-off)           +0.6        -           +228.2
Hold WNS (sign-off)            -85.2       -68.9       -58.4
Hold endpoints missing         188         177         223
Clock insertion (mean)         319.0       -           174.1
Clock skew at registers        198.9       -           107.0
=============================  ==========  ==========  ==========

5 Sign-off
==========

`signoff run signoff/xbar_bank.toml -j 6 --record` on commit 1f9d4fa ended in SIGNOFF FAIL with 19 groups passed,
among them equivalence, crossings, the bench at gate level on the final netlist, power (30.7 mW), coverage and
mutants. The open groups are listed below with their figures.

==========  ==========================================================================================
Group       Figure
==========  ==========================================================================================
routing     288 router markers, 75 shorts, between x = 50 and 67 um in the band under the SRAM row
drc         M4.AUX.3 36, M4.S.1 28, M4.S.2 14, V3 spacing 7, V4 spacing 1
lvs         39 shorts
slack       hold -85.2 ps at SS (188 endpoints)
clocks      clock-pin slew at TT 140 ps against 60 on 40 pins
electrical  slew 615 ps against 320 at SS on 173 pins
ir          0.88% on VDD and 0.82% on VSS against 0.5%
==========  ==========================================================================================

The worst hold paths run from a register's QN to the SI pin of a register in the third transit entry. That entry is
behind a clock gate, an ICGx1 whose output drives its branch with 117 ps of slew at FF, and its registers are clocked
up to 90 ps after the launching ones. DONT_USE bars every ICG from repair, so the gate was never upsized. The next run
should allow the larger ICG cells in the tree and repair stages, restore optimize_mirroring now that no stage after
the tree legalizes with the router's incremental mode open, and keep each SRAM pair's logic in its own channel.
