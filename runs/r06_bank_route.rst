=====================================================
Run r06: partition clock tree and route, final outline
=====================================================

1 Purpose
=========

The partition was taken from its placement on the final outline (98.28 x 68.04 um, run r04) through the clock tree,
global and detailed routing, the ECO stage and the final views, at 8 threads with SS and FF loaded. The run settled how
the routing stages repair timing.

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
