========================================================================================
Run r19: partition router iterations, the top's hardened-block declaration, make signoff
========================================================================================

1 Purpose
=========

Run r18 left the partition OPEN on five router markers at the SRAM pin edges (one of them a short, which lvs also
failed on) and one pin over the slew limit, and the top PASS. This run takes the partition's detailed route further,
carries the ECO drive resize of commit 21bc882 into a whole run, and corrects the top's declaration of the partition.
The trials below ran in folders not kept: b19t, b19u and b19v on copies of run r18's partition databases, b19w
from run r19's synthesis. The whole run is one `make signoff` on a clean checkout of commit 5e4f015 (section 5).

2 Partition: detailed route to more iterations
===============================================

Run r18's router stopped at its 20th iteration with 6 markers, still falling (10, 9, 9 and 6 in its last four
iterations). The trial took the detailed route of run r18's global route (7_grt.odb, rebuilt from synthesis in trial
b19t and identical to run r18's: the tree database matched byte for byte and the global-route report line for line)
to 64 iterations at 8 threads:

==========================  ============================================================================
Iterations                  Markers after each
==========================  ============================================================================
1 to 10                     7,426, 2,104, 1,769, 399, 108, 30, 28, 13, 13, 10
11 to 20                    9, 9, 9, 9, 9, 10, 9, 9, 6, 4
21 to 30                    4, 3, 3, 4, 3, 3, 3, 3, 3, 1
31 to 60                    1 (the router ended after its 60th, a stubborn-tiles iteration)
==========================  ============================================================================

Iterations 21 to 50 took about five minutes; the 58th alone took 25 minutes on one thread, and the stage 2,759 s in
all (run r18: 1,247 s). The short between net870 and net924 on M3 at the east channel's mouth was gone from the 30th
iteration, as were the M4 markers of net1341. The one left was an M2 spacing of 15 nm between a wire of _00662_ and
u_cellbuf.u_cell_sram0's east edge, its pin edge, at y = 34.0 um (34.9 um at iteration 50).

_00662_ runs from the scan flop u_wr.in1_data[53] at (1.1, 21.3) um, south-west of u_cell_sram0, to
u_wr.in1_data[52]/SI beside it and to _10776_/B at (20.4, 54.5) um in the west channel, so its wire climbs about 33 um
along the SRAM's pin edge, in the 1.08 um halo that the vertical wires to the SRAM pins fill. net1341 (place1341 at
(17.0, 17.0) um to three gates at y = 63 um) takes the same way, and net870 and net924 (write data from buffers at
x = 28 um in the west channel to u_cell_sram2's east pins) come round the SRAM's south-east corner.

The route stage now stops at 40 iterations (commit a6ba024). Trial b19u routed the same global route so: markers as
above to the 40th iteration, 1 left, 1,491 s.

3 Partition: ECO stages and the last marker
===========================================

3.1 Reroute iterations
----------------------

On trial b19t's 60-iteration route, the ECO resized the same five drivers as in trial r17 (_15495_, _15849_ and
_16136_ to NAND2x2, _15909_ and _16406_ to NAND2x1p5, for pins at 434.4 to 343.3 ps against 320 at SS) and rerouted
their nets with _00662_. With the reroute's iterations raised to 64 the count went 351, 20, 13, 9, 6, 6, 1, 1, 1, 1
in the first ten, then rose: 2, 8, 18, 131 and 760 by the 40th, where the stage was stopped. The reroute keeps its
ten iterations (commit a6ba024).

On trial b19u (40-iteration route, the flow of commit a6ba024, 8 threads), the reroute of 12 nets went 356, 20, 13, 9,
6, 6, 1, 1, 1, 1 and was kept, with the five drivers resized: one marker, the M2 spacing of _00662_ at
u_cell_sram0's pin edge, now at y = 34.8 um.

3.2 M2 guard along the pin edge in the reroute (fifth attempt, not kept)
------------------------------------------------------------------------

The trial (b19v, on trial b19u's route, 4 threads) put a 40 nm M2 obstruction along u_cell_sram0's whole pin edge
for the reroute only, so that _00662_'s M2 could not come within the spacing of the edge. The reroute ended with 15
markers: 13 M2 spacings between other nets' held wires and the obstruction, and _00662_ moved to M4, with a spacing
and an end-of-line marker at the same edge. Not kept; the stage passed the routed database on and its report read
"slew drivers resized 0 (5 swaps dropped with the reroute)".

3.3 Placement strip beyond the halo on the pin edges (sixth attempt, not kept)
------------------------------------------------------------------------------

The trial (b19w, from run r19's synthesis at 6 threads, floorplan changed only) put a soft placement blockage
0.54 um wide along each cell SRAM's pin edge, beyond its halo and the row-end tap cells, so that the placer kept
logic a further 0.54 um from the pins. A hard blockage there stopped the detailed placer (DPL-0033: all 640 row-end
tap cells failed the placed-in-rows check, with the strip on the site grid too), so the trial used a soft one; the
strips then held 7 and 13 cells at the two east-facing pin edges besides the tap cells.

================================  ===========================  ===========================
Figure                            Run r19                      Trial b19w
================================  ===========================  ===========================
Last global route, SS setup       -32.7 ps                     +45.5 ps
Router markers, iterations 10/20  10 / 4                       79 / 3
Router markers after 40           1 (from the 30th)            1 (from the 22nd)
Detailed route                    1,418 s at 8 threads         2,277 s at 6 threads
Marker after the ECO reroute      _00662_, M2, u_cell_sram0's  net901, M3, u_cell_sram2's
                                  pin edge                     south edge (58.97, 25.48) um
Final setup at SS / hold at FF    +1.2 / +0.1 ps               +3.5 / +1.3 ps
================================  ===========================  ===========================

The pin-edge markers were gone, and one marker stood at another SRAM edge. Not kept: it trades one marker for another
and needs a whole run of both levels; it is the next change to judge, with the south edges of the cell SRAMs.

4 Top: the partition as a hardened block
========================================

The top's configuration named the partition's Verilog netlist (final.v) under its [[macro]] netlist key. The help
of the sign-off command (decks, Macros and pads) gives that key as a macro's SPICE netlist for lvs, and (levels) takes
a hardened block to be a macro with a GDS and no netlist. So in every run up to r18 the levels check read "no macro
is a hardened block with a gds and no netlist" (N/A), the top's lvs noted the partition as "traced to their pins, and
not checked inside", and each partition copy had 0 W in the top's power and ir checks. Run r18's top PASS rested on
that declaration. Commit 5e4f015 takes the key off.

Checks of the change on run r18's databases and trial b19u's partition:

- levels on run r18's top with run r18's partition and its run (OPEN, lvs failed): fail, "no run of its own has
  judged this GDS".
- The same with trial b19u's partition and its whole run (SIGNOFF OPEN xbar_bank, 28 passed, open: routing, with
  the pending rows of commit 5e4f015), in a build folder that links both: the same failure.
- power and ir on run r18's top without the key (-j 6, 31 minutes): both passed with the same figures as run r18
  (72.83 mW, 1.42% and 2.14%), each partition still at 0 W, and a note naming xbar_bank among the macros whose power
  is only what Liberty and power.macro_mw state.
- lvs on a build folder with run r18's top, its GDS streamed again with trial b19u's partition GDS, and trial
  b19u's partition and run: pass, 7 of 7, the partition "traced to their pins, and not checked inside" (on run r18's
  own top GDS, whose partition cell is run r18's, it failed: "xbar_bank is not drawn as in its library").
- In run r19 itself, with both levels in one build folder, levels read "build/signoff/xbar_bank/report.json says
  OPEN" (section 5); the message of the linked trial folders above was not looked into further.

5 Whole run: make signoff
=========================

One `make signoff` on a clean checkout of commit 5e4f015 into an empty build folder, THREADS=8 and SIGNOFF_JOBS=12,
from 07:29 UTC. At 08:17, before the top's sign-off run began, the checkout was brought to commit c46b6c5, which
changes signoff/pending only (the row xbar_tile:levels); no stage reads that file. The trials of sections 3.2 and
3.3, the checks of section 4 and one CI run ran beside it. Excerpts are in runs/excerpts/r19_*.

=================================  ==========================  ==========================
Stage                              Partition (xbar_bank)       Top (xbar_tile)
=================================  ==========================  ==========================
Synthesis to GDS                   07:29 to 08:08              07:29 to 08:40
Detailed route                     1,418 s, 1 marker           1,389 s, 0 markers
Reroute stage                      1 -> 1 marker, 5 resized    no marker
Whole sign-off run                 08:08 to 08:15, -j 12       08:40 to 10:05, -j 12
=================================  ==========================  ==========================

The partition's databases matched trial b19u's: the same reports line for line (run times aside) and the same
marker. Its whole sign-off run: **SIGNOFF OPEN xbar_bank, 28 passed; open: routing** (the one marker). lvs and
electrical passed: worst slew 318.2 ps against 320 (_15966_/B), worst capacitance 21.0 fF against 23.04 (_15909_/Y,
resized to NAND2x1p5). Setup +1.2 ps at SS, hold +14.6, +6.9 and +0.1 ps at SS, TT and FF, port skew 41.0 ps
against 48.2, clock pin slew 38.1 ps, IR 0.38% on VDD and 0.45% on VSS, 30.63 mW, 6,687 um2.

The top's whole sign-off run: **SIGNOFF FAIL xbar_tile, 27 passed; failed: ir, record; open: levels**.

- Setup +6.2 ps at SS; hold +31.2, +17.5 and +4.9 ps at SS, TT and FF; port skew 24.2 ps at SS; clock pin slew
  29.3 ps; routing with no marker; DRC, LVS (the partition traced to its pins), outline goal (134,249 um2) and every
  other group passed.
- power: 317.9 mW, where run r18 read 72.8 mW: each partition now counts with its own run's 30.6 mW
  (72.8 + 8 x 30.6 = 317.9). The record group failed on that figure against runs/signoff.csv (72.829); the figure
  was recorded afterwards with `signoff run --only power --record` on this run's databases.
- ir: 3.1007% on VDD (21.7 mV at u_bank6, (54.768, 358.02) um) and 3.8559% on VSS (27 mV at u_bank0,
  (54.96, 124.736) um) against 2.5%. Both are partition centres: u_bank6 spans (4.32, 324.0) to (102.6, 392.04) um.
  ir/VDD.voltage.csv lists one terminal for each partition, on M1 at its centre, so the check draws each partition's
  whole current at that one node, where the top has no metal of its own (the partition's abstract obstructs M1 to
  M5) and the partition takes its supply through its 18 M5 pin shapes. In the same analysis the worst terminal of the
  top's own cells and SRAMs is 0.690014 V on VDD (1.43%, g_port[5].u_port.u_buffer.u_macro) and 15.19 mV on VSS
  (2.17%, g_port[0].u_port.u_buffer.u_macro). The drop at the partitions' pin shapes is not measured by any check.
  Listed as xbar_tile:ir, a row of the tool's.
- levels: "build/signoff/xbar_bank/report.json says OPEN", under the pending row xbar_tile:levels.

6 Own checks
============

make own-checks on the run's final databases (runs/excerpts/r19_own_checks.txt):

- Flat timing across both levels, all eight partitions with their extracted parasitics: func setup +1.2 ps at SS,
  hold +14.7 and +6.7 ps at SS and TT, and **-2.7 ps at FF on one endpoint**: tin_data[58] into u_bank0's transit
  input register u_transit.in_data[58] (run r18: +0.6 ps on the same path). The launch counts from
  u_bank3/u_transit.data[0][269]$_DFFE_PP_/CLK at 288.3 ps, the input delays' reference pin over both levels'
  registers, and the data passes one hold buffer in u_bank0 (HB4xp67, 43.7 ps). The top's own sign-off met FF hold
  by +4.9 ps. Shift: hold +14.7, +6.9 and +0.1 ps. Listed as flat_timing.
- Scan flush: both chains of the partition and all 16 of the top pass.
- Gate-level write latency: 8 cycles in all 8 banks (limit 10).
- make targets: partition utilization 63.6%, top logic 54.8%, channels at most 10.80 um, SLVT 0.7% and 0.1%: pass.
- IR split: the partition's 0.454% passes; the top's 3.856% and the sum, 4.310% against 3.0%, fail (section 5).
- Four-state reset of the final netlists: pass.

6.1 Top ECO with the early input margin (trial b19x)
----------------------------------------------------

The top's ECO repaired hold against the sign-off constraints only, so the 15 ps of extra hold that the global-route
repair gives the clk data inputs was not kept by it. The trial (b19x: run r19's routed top, 8_route.odb, through
the ECO and final stages at 8 threads, with run r19's partition views) took those inputs' minimum delay 15 ps early
for the ECO's data-path Vt pass only. The pass made 18 swaps where run r19's made 9, among them input1051
(BUFx2_ASAP7_75t_L to R) on tin_data[58]; final setup +6.2 ps at SS, hold +32.4 ps at SS and +4.9 ps at FF. Flat
timing on the trial's top with run r19's partition: func FF hold -0.5 ps on the same endpoint (-2.7 ps in run r19),
every other corner and mode as in run r19 (func setup +1.2 ps, hold +14.7 and +6.9 ps; shift hold +14.7, +6.9 and
+0.1 ps). input1051 is the only top cell on that path and has no slower Vt left, so the pass can go no further there;
the rest of the path lies inside u_bank0. The change is in flow/eco.tcl after this run (commit 6557a14); no
whole run has been made with it, and the miss stays listed.

7 Decided and open
==================

- Kept: the detailed route to 40 iterations (markers 6 to 1, the short gone), the ECO's drive resize in a whole run
  (slew and capacitance pass), the hardened-block declaration, and the shared slew-violator reader of the ECO.
- Not kept: the reroute at 64 iterations (section 3.1), the M2 guard in the reroute (3.2), the placement strip
  (3.3).
- Open: the partition's one marker (xbar_bank:routing); the top's ir at the partitions' centre nodes (xbar_tile:ir,
  a row of the tool's) and the IR split; levels until the partition passes (xbar_tile:levels); flat FF hold on
  tin_data[58] (flat_timing); the record group's power figure was recorded after the run.
- Next: judge the placement strip in a whole run together with a guard for the cell SRAMs' south edges; raise the
  hold margin of the top's tin inputs, or repair that path in the top's ECO against flat timing; measure the drop at
  the partitions' pin shapes with the partitions' current there.
