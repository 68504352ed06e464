======================================================
Run r03: both levels placed on the designed floorplan
======================================================

1 Partition outline
===================

The first partition outline (116.9 x 58.3 um) put the two descriptor SRAMs in a 14 um band under the row of cell
SRAMs. It met timing at placement, but its global route overflowed by 8,997 in that band, where the write buses from
the west edge, the SRAM address and data wires and the transit buffer all meet. The outline was redrawn: the four
cell SRAMs span the width along the north edge in facing pairs across 15.12 um channels, the descriptor SRAMs stand
back to back on the south edge, and the band south of the cell SRAMs (23.9 um) holds the logic and the pins. The
outline is now 98.280 x 68.040 um at 51.9% utilization, and the global-route estimate at placement shows an overflow
of 59 at the mouth of the first SRAM channel.

2 Results
=========

Both levels were rebuilt from their netlists with `make clean-pnr` and the place targets (8 threads, about 30 minutes
in all), with the flow constraints of commit 7f05f41 and the scripts of commit 4e2c98a. The figures are at SS with
ideal clocks, placement parasitics, 5% derates, 10% on the SRAMs and 30 ps of setup uncertainty. Excerpts of both
reports are in runs/excerpts/.

================================  ================  =====================
Item                              xbar_bank         xbar_tile
================================  ================  =====================
Outline (um)                      98.280 x 68.040   345.384 x 414.720
Standard cells (taps included)    11,465            47,788
Scan flops                        2,391 of 2,391    7,237 of 7,237
SLVT share                        0.0%              0.0%
Utilization                       0.519 (rows)      0.515 (where logic)
Worst setup slack (ps)            +117.2            +16.2
Failing endpoints                 0                 0
Global-route overflow (estimate)  59                0
================================  ================  =====================

Both levels are within the placement target of -48 ps with margin. The top's worst paths run into the spine stages
and the crossbar from the input buffers; the margin of 16 ps is the one to watch once the clock tree and routing
add their delay.

3 Not checked
=============

Hold, the FF corner, clock trees and routing are not part of this run. The top's placement regions are not fenced;
its utilization is measured over 5.4 um bins where logic stands, and on 10.8 um bins the same logic reads 0.35 to
0.45. An early IR estimate of the top mesh, run by hand outside the flow, gave 2.07% with the M8/M9 mesh every 6 um,
with the input buffers of ports 3 and 1 as the worst spots; it leaves out the partitions' power and the SRAM power
estimates, so it is no sign-off figure.
