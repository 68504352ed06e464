=====================================================
Run r04: scan chains stitched in the placement flow
=====================================================

1 Change
========

The chains are now stitched by location inside the placement stage, right after global placement and before
repair and legalization, at both levels (flow/scan_stitch.tcl, called from flow/place.tcl). The partition's timing
view is written from the stitched partition, so the top sees its scan arcs. Both levels were rebuilt from global
placement (8 threads); the floorplan databases were unchanged in content and were not redone.

2 Results
=========

The chains and the placed timing are listed below. Excerpts of the reports are in runs/excerpts/.

================================  ===================  ==========================================
Item                              xbar_bank            xbar_tile
================================  ===================  ==========================================
Chains                            2                    16, each into one partition chain
Flops per chain                   1,196 and 1,195      452 or 453 own flops, then 1,195 or 1,196
Lockup latches                    0                    1 (DLLx1, after the pclk flops of chain 15)
Worst setup slack at SS (ps)      +109.8 (was +117.2)  +17.8 (was +16.2)
Failing endpoints                 0                    0
Standard cells (taps included)    11,465               47,786
================================  ===================  ==========================================

The chain wires cost the partition 7 ps of its margin. The flush through every chain was run on copies of the
previous placement (make scan-flush-bank, make scan-flush-tile: 2 of 2 and 16 of 16 chains pass), not yet on these
databases.
