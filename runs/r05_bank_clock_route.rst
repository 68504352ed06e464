==============================================================
Run r05: partition clock tree and global route, first outline
==============================================================

1 Purpose
=========

The first clock tree and global route of the partition were run to learn the insertion delay that the top must
allow for, the hold repair that the SRAM inputs need, and whether the partition routes on M2 to M5. The run used the
first partition outline (116.9 x 58.3 um), before the outline was redrawn for routability (run r03), with
flow/cts.tcl and flow/route.tcl at 4 threads, both corners loaded (SS and FF), and the SRAM clock pins moved onto the
register tree. Excerpts of the reports are in runs/excerpts/.

2 Results
=========

The figures after each step are listed below (ps; placement parasitics for the tree, global-route parasitics after
routing).

=============================  ==========  ==========  ==========
Item                           Tree        Repaired    After GRT
=============================  ==========  ==========  ==========
Insertion delay, SS (mean)     284.9       283.3       319.4
Insertion delay, FF (mean)     150.6       149.8       175.6
Skew at the registers, SS      78.3        76.4        134.9
Setup WNS, SS                  +22.8       +26.2       +11.4
Hold WNS, SS                   -45.3       +16.7       +19.5
Hold WNS, FF                   -28.6       +13.8       +15.1
=============================  ==========  ==========  ==========

The tree added 454 clock buffers and hold repair 942 buffers. Global routing on M2 to M5 with a layer adjustment of
0.10 and the tree built without the double-spacing rule ended with no overflow; the first attempt with the
platform's adjustment of 0.25 and the rule did not.

3 What it decided and what is open
==================================

The partition's insertion delay of about 285 ps at SS and 150 ps at FF is what the top's tree must drive each
partition clock pin early by. Hold at the SRAM inputs needs repair at both corners, which the 15 ps hold margin
covers. The register skew grew to 135 ps after routing repair; signoff's port-skew item passed on the routed
database, but its clock-pin slew at TT (102 ps against 60 on 19 pins) did not. Detailed routing of this database was started and had not converged to zero violations (130
left after 12 iterations) when the run was stopped; the partition has not been routed on its current outline.
