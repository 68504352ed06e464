========================================================================================
Runs r22 and r23: macro pin edges out of the M3 window, the supply drop at the pins
========================================================================================

1 Purpose
=========

Runs r19 to r21 left the partition with one router marker, an M2 spacing of 15 nm between u_cell_sram0's pin edge
at x = 17.260 um and the M2 enclosure of a V2 that _00662_ drops from the M3 track 0.029 um east of it. Fourteen
attempts on the route (guards, keep-outs, iterations, rerouting) moved the marker or raised the count. These two runs
move the macros in the floorplan instead, at the cause. Run r22's top also served the first analysis of the supply
drop at the partitions' pins, which led to the partitions' own M8 straps, and the correction of the views'
clock-to-output arcs was measured on both runs' partitions.

Both ran `make signoff` at THREADS=8 on clean checkouts into empty build folders: run r22 at commit 366b9f3, run r23
at commit f93c9b3. Run r22 stopped after the top's ECO stage, since its make was stopped together with run r23's first
start; run r23 went through both sign-off runs.

2 Cause
=======

On an M3 track at a distance d outside a macro's vertical edge, an M3 wire is legal from d = 0.027 um (half its
0.018 um width and 0.018 um of spacing), but a V2 only from d = 0.032 um (the cut's half width of 0.009 um, the M2
enclosure along M2 of 0.005 um in VIA23, and 0.018 um of M2 spacing). The M3 tracks lie at 0.009 um plus a multiple
of 0.036 um. u_cell_sram0's pin edge had its first open track at d = 0.029 um, inside that window, so the router was
offered a track on which every V2 breaks M2 spacing, and the crowded pin edge made it use one. The descriptor SRAMs'
pin edges were in the window too (0.027 and 0.031 um), without a marker.

3 Fifteenth attempt: the floorplan
==================================

3.1 Half a pitch (run r22)
--------------------------

Commit 4769422 put every macro's pin edge half a pitch (0.018 um) from the M3 tracks, so that the nearest track is
closed to M3 and the next one, 0.054 um out, takes a V2. The back-to-back pair moved as one (commit 366b9f3), which left
u_cell_sram2's pin edge with its first open track 0.058 um out. The router's lines:

.. code-block:: text

   run r21  violations by iteration  ... 3 by the 22nd, 1 from the 30th to the 40th
   run r22  violations by iteration  7834 2152 1677 408 176 102 97 111 63 58 37 37 13 13 12 12 9 10 ... 5 4 4 4 4 4 4
   run r22  8_route.rpt              run time (s) 2750, DRC markers 4
            Metal Spacing  u_cell_sram1 / net981                 (32.339, 32.208) - (32.391, 32.232) M4
            Metal Spacing  u_cell_sram2 / clknet_leaf_4_clk      (65.831, 26.160) - (65.893, 26.184) M4
            Short          net899 / net1124                      (65.767, 25.371) - (65.939, 25.389) M2
            Short          net899 / u_cell_sram2.rdata[0]        (65.916, 25.366) - (65.934, 25.511) M3
   run r22  9_eco_route.rpt          markers before 4, after reroute 7, reroute kept no

Three of the four lie at u_cell_sram2's pin edge, whose pin access lost a track, and none at u_cell_sram0, whose edge
now routed clean. Half a pitch was not kept.

3.2 Only the macros in the window (run r23)
-------------------------------------------

Commits 5ed0f77 and f93c9b3 move only a macro that has a vertical edge in the window, by the least shift in x that
clears both its edges and puts its pin edge's first open track 0.034 to 0.038 um out, within the core
(flow/m3_window.tcl, which reads the figures from the technology and the track grid and stops the floorplan if an edge
is left in the window). y stays, and with it the M4 pin tracks. u_cell_sram0 moves 0.027 um east (first open track
0.038 um out), the descriptor SRAMs 0.007 um east and 0.003 um west (0.034 um). The other macros keep the places in
which runs r19 to r21 routed them clean. The first try shifted the pin edge alone, and stopped the top's floorplan on
g_port[0]'s other edge, which is why the shift clears both edges.

.. code-block:: text

   run r23  violations by iteration  7655 2313 1729 390 178 104 68 68 9 9 9 6 6 4 4 4 2 2 0
   run r23  8_route.rpt              run time (s) 2105, DRC markers 0
   run r23  9_eco_route.rpt          markers before 0, nets routed again 6, markers after reroute 0

The router stopped at the 19th iteration with no marker, against 1 from the 30th to the 40th in run r21. The
partition's whole sign-off run then passed every group but routing, which failed only on the pending row
xbar_bank:routing ("nothing fails under the pending row: remove the row"): 28 passed. The row is removed, and with it
xbar_tile:levels (commit b52ce07).

3.3 The top
-----------

The top's input buffers move the same way. The partitions' west edges (4.320 and 231.552 um) have their first open
track 0.027 um out, in the window, but the partitions stand on a 0.432 um step, a whole number of M3 pitches, which
keeps their sites and M5 straps on the top's grid, so they cannot move by less. The top's route had no marker in run
r23 (1,558 s), as in runs r19 to r21.

Run r23's top sign-off, with the earlier grid and views: **SIGNOFF FAIL xbar_tile, 27 passed; failed: clocks; open:
ir, levels**. ir read 3.0999% and 3.8537% at the centre nodes, as before, and levels still read the pending row of
the partition, whose run said FAIL on its stale row. The clocks failure is new:

.. code-block:: text

   fail slew/func/TT: 60.621 ps (at most 60), u_apb_regs.hold_wdata[3]$_DFFE_PP_/CLK; 7 of 7214 pins over

The net clknet_1_1_0__28079_ (16 sinks of u_apb_regs's hold registers, at y = 215 to 222 um) is driven by
clkbuf_1_1_0__28079_, a BUFx24 that the tree builder placed at y = 273 um, about 55 um from its sinks. The global-route
clock repair (flow/clock_slew.tcl) splits only leaf nets and resizes drivers only up to BUFx24, so it left the net as
it was. The partition's changed views gave the release run another tree, in which the same registers hang on a
BUFx12f among them. The repair does not move or buffer a driver that stands far from its sinks, which is listed as a
weakness of the flow.

4 Supply drop at the partitions' pins
=====================================

Sign-off's ir check puts each partition's whole current on one node at its centre. make ir-pins (scripts/ir_pins.*)
solves the top's grid with each partition's current drawn at its M5 pin straps, in the shares of its own run, and once
more with each on its centre node, where it must agree with sign-off's figures. On run r22's top, finished to a final
database from its ECO stage outside the run, with sign-off's ir check run alone on it (about 22 minutes):

=====================================  ==========  ==========
Top, run r22 grid (% of 0.7 V)         VDD         VSS
=====================================  ==========  ==========
Sign-off, centre nodes                 3.099       3.855
Own analysis, centre nodes             3.202       3.800
Own analysis, at the pins              6.363       3.128
Top's own cells, own analysis          1.514       2.224
=====================================  ==========  ==========

The partition's pin straps are 0.12 um wide (3.9 ohm a um) and end 0.52 um inside its outline. The mesh's M8 crosses
them every 6 um a rail, and over the descriptor SRAMs the first VDD stack stood about 5 um above the strap end. At the
worst VDD node, 26.6 mV of 44.5 mV lay along that strap end, 10.7 mV in the M5 to M8 stack and 7.3 mV in the mesh.
Grids were then tried on run r22's floorplan with the same cells and currents (own analysis at the pins, in %):

==========================================================================  ==========  ==========
Partition grid in the top (M8, each rail)                                   VDD         VSS
==========================================================================  ==========  ==========
Mesh only (run r22)                                                         6.363       3.128
Mesh M8 moved to start 0.70 to 1.42 um above each row's partitions          3.555       4.732
Own M8, 0.96 um wide, every 3 um from 1.2 um                                3.005       2.342
Own M8, 0.8 um wide, every 2.4 um from 0.8 um                               2.382       2.310
Own M8, 0.48 um wide, every 1.2 um from 0.7 um                              1.879       2.331
Own M8, 0.48 um wide, every 1.2 um from 0.85 um (kept)                      1.929       2.105
==========================================================================  ==========  ==========

Straps 0.5 um wide or more need 0.5 um of M8 spacing on long runs (1.0 um from 1.0 um wide), so only the straps
under 0.5 um wide fit every 1.2 um. From 0.7 um up, pdngen removed the VSS stacks at the strap ends (PDN-0195), which
start 0.517 um up; from 0.85 um it removed none. With the kept grid the own analysis read 2.093% on VDD and 2.421% on
VSS with each partition on its centre node. M6 and M7, which the stacks cross, carried 1.9% and 0.6% of their
capacity in run r22's global route. The grid is in commit b52ce07, and the bump sources were made again from its bump
table, whose pads over the partitions now sit on the partition straps' centres.

Run r23's routed top was then given the kept grid outside the run (its grid ripped up and made again by
flow/pdn_tile.tcl of commit b52ce07, 4 threads), and sign-off's ir check was run alone on it (--only ir, -j 4,
1,464 s) with make ir-pins and make ir-split after it:

=====================================  ==========  ==========
Top, run r23 with the kept grid (%)    VDD         VSS
=====================================  ==========  ==========
Sign-off, centre nodes (limit 2.5)     1.982       2.327
Own analysis, centre nodes             2.093       2.421
Own analysis, at the pins              1.931       2.098
With the partition's own drop (3.0)    2.314       2.555
Top's own cells (limit 2.5)            1.483       2.201
=====================================  ==========  ==========

Sign-off's check passed and printed "nothing fails under the pending row xbar_tile:ir in signoff 1.6d: remove the
row if its fault is mended", so the row is removed and signoff/pending is empty. The check's fault, one node for a
partition's whole current, stands; with the new grid it no longer hides a miss, and make ir-pins measures the pins.

5 Not checked
=============

The grids of section 4 were judged on run r22's and run r23's cells, power and partition currents, and none of them
was routed before the release run. Run r22's top has no sign-off run of its own, and run r23's top sign-off ran with
the earlier grid and views.
