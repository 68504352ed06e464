=======================================================================================
Run r20: the top's early-input hold margin, SRAM edge guards in the partition, make signoff
=======================================================================================

1 Purpose
=========

Run r19 left flat timing 2.7 ps short of FF hold on tin_data[58] into u_bank0's transit input register, the
partition OPEN on one router marker at u_cell_sram0's pin edge, and the top's ir at the partitions' centre nodes.
This run raises the top's early-input hold margin (commit 3ad12e3), tries guards at the partition's SRAM edges, runs
the top's ir check again with the installed sign-off command, and makes one whole `make signoff` (section 5).

The sign-off command's help (closing) was read again before the routing work. Its corrected line on timing views,
one corner a session with several corners hiding hold at the top, and its line on write_timing_model and
set_driving_cell were checked against the flow: flow/abstract.tcl and flow/handoff.tcl already write each corner's
view in a session of its own, from the constraints with set_driving_cell left out. Nothing changed there.

The trials below ran in folders not kept (t1 to t6), on copies of run r19's databases or from run r19's synthesis,
at the thread counts given.

2 Top: early-input hold margin 15 -> 25 ps (commit 3ad12e3)
===========================================================

The top's global-route repair and the ECO's data-path Vt pass take the clk data inputs' minimum input delay early by
a margin (flow/stage_timing.tcl, early_input_hold). At 15 ps run r19's flat timing missed FF hold by 2.7 ps on
tin_data[58], and the ECO trial that kept the margin in the Vt pass (run r19 record, section 6.1) left -0.5 ps with
the path's one top cell at its slowest Vt. The margin is now 25 ps, so that the global-route repair buffers such
paths further.

Trial t2 ran the global-route repair (ROUTE_STEP=repair, 6 threads) on run r19's top (7_grt_clock.odb) with the
margin at 25 ps, against run r19's own 7_grt report:

==============================================  ======================  ======================
Figure (7_grt.rpt)                              Run r19 (15 ps)         Trial t2 (25 ps)
==============================================  ======================  ======================
FF hold after the clock changes, with margin    -9.4 ps, 17 failing     -19.4 ps, 74 failing
FF hold after repair, with margin               +7.6 ps                 +3.7 ps
SS setup after repair                           +10.0 ps                +11.1 ps
SS hold after repair                            +29.7 ps                +37.3 ps
Cells                                           53,292                  53,373
Global-route overflow                           0                       0
==============================================  ======================  ======================

The 81 cells more are the hold buffers for the inputs between 15 and 25 ps of margin-adjusted slack. Section 5 gives
the whole run's figures.

3 Partition: guards at the SRAM edges (not kept)
================================================

Run r19's last marker is a V2 that _00662_ drops from the M3 track next to u_cell_sram0's east (pin) edge
(x = 17.280 to 17.298 um, the edge at 17.260): the via's M2 enclosure reaches x = 17.275, 15 nm from the SRAM's M2
obstruction, against the 18 nm rule. ASAP7's VIA23 has one shape (M2 enclosure 5 nm beyond the cut in x), so no V2
can stand on that track. The net comes up from the band on M5 and M4 south of the SRAM, runs 10 um north on that
track and jogs east on M2 at y = 34.83 um; the next three M3 tracks east hold other nets in that stretch (_04698_,
_00686_, _00693_, net1360), and _00686_ runs the same way along the edge.

Four kinds of guard were tried:

===================  ===========================================================  ================================
Trial                Change                                                       Router markers after iterations
===================  ===========================================================  ================================
t1, 8 threads,       run r19 record's soft placement strip beside each cell SRAM  1-10: 8,309 ... 144; 11-20: 98,
from synthesis       pin edge (ten sites past the end caps), and M2 and M3        92, 22, 22, 15, 15, 15, 15, 14,
                     obstructions 54 nm wide round every SRAM during the          14; 40th: 9 (run r19: 10 after
                     detailed route, removed before the write                     the 10th, 1 after the 40th)
t3, 6 threads,       t1's strip and global route; the guards on every edge but    1-11: 8,188, 2,360, 2,339, 797,
from t1's 7_grt      the pin edge, 0.5 um short of the pin edge's corners         392, 201, 143, 136, 120, 110, 94;
                                                                                  stopped
t4, 8 threads,       no strip; M2 guard on every edge, M3 guard off the pin       1-8: 7,430, 1,961, 1,732, 439,
run r19's 7_grt      edge                                                         225, 96, 88, 88; stopped
t5, 7 threads,       no strip; M2 guard on every edge only                        1-9: 7,429, 2,009, 1,683, 352,
run r19's 7_grt                                                                   169, 100, 90, 86, 86; stopped
===================  ===========================================================  ================================

In t1 and t3 the markers gathered at u_cell_sram2's south-east corner, the east channel's mouth (x = 65 to 67 um,
y = 23 to 26 um: 18, 12, 11 and 10 markers in four 1 um squares at t3's 10th iteration), where the strip pushes the
channel's logic back and the pins' wires turn; t1 ended with 9 markers there and at u_cell_sram2's pin edge, four of
them M4 shorts with the SRAM or VDD at that edge, and its reroute stage rose to 15 and was not kept. t4 and t5, on run
r19's global route, had about three times run r19's count at the 7th iteration (88 and 90 against 28), and were
stopped.

The ECO reroute was tried with a keep-out (t6, on a copy of run r19's partition, 6 to 8 threads): while the
marker's nets were routed again, a strip 54 nm wide outside the whole pin edge of the marker's macro was obstructed,
and every net with a wire in the strip was routed again too (21 nets, run r19's reroute had 12). With M2 and M3
obstructed the reroute ended with 5 markers (_00662_ moved to M4 at the edge, _00686_ to the SRAM's south edge); with
M2 only, 3 (an M4 spacing and end-of-line of _00686_ at the edge, and net1341 against the keep-out itself). Neither
was kept, and the reroute stage stays as it was.

None of these is in the flow. The pending row xbar_bank:routing lists them.

4 Top: the ir check run again
=============================

`signoff run signoff/xbar_tile.toml --only ir` with signoff 1.6d on run r19's databases (8 jobs, 1,021 s) gave the
figures of run r19: 3.1007% on VDD (21.7 mV at u_bank6, (54.768, 358.02) um) and 3.8559% on VSS (27 mV at u_bank0,
(54.96, 124.736) um). Its script (ir/VDD.tcl) was the same as run r19's but for the paths: it sets each instance's
power with psm::set_inst_power, the partitions' from their own run, and ir/VDD.voltage.csv holds one terminal for each
partition, on M1 at its centre. In ir/VDD.current.csv that node feeds the two M5 pin straps nearest the centre, at
x = 52.068 and 57.468 um, whose segments beside it carry 1.6 mA each, and from there the M6 to M9 vias at
y = 359.267 um. The row xbar_tile:ir stays a row of the tool's.

5 Whole run: make signoff
=========================

One `make signoff` on a clean checkout of commit 3ad12e3 into an empty build folder, THREADS=8 and SIGNOFF_JOBS=12,
from 13:21 UTC. Trials t4 to t6 ran beside its first hour.

=================================  ==========================  ==========================
Stage                              Partition (xbar_bank)       Top (xbar_tile)
=================================  ==========================  ==========================
Synthesis to GDS                   13:21 to 13:47              13:21 to 14:31
Detailed route                     955 s, 1 marker             0 markers
Reroute stage                      1 -> 1 marker, 5 resized    0 -> 4 markers, not kept
                                                               (1 resize dropped), 1,017 s
Whole sign-off run                 13:47 to 13:53, -j 12       14:31 to 15:50, -j 12
=================================  ==========================  ==========================

The run took 10,006 s in all. The partition's tree, global route, detailed route and reroute reports matched run
r19's line for line (run times aside), as did its marker: the same flow, synthesis and thread count give the same
databases. Its whole sign-off run: **SIGNOFF OPEN xbar_bank, 28 passed; open: routing** (the one marker), with the
figures of run r19: setup +1.2 ps at SS, hold +14.6, +6.9 and +0.1 ps at SS, TT and FF, port skew 41.0 ps, clock pin
slew 38.1 ps, IR 0.45%, 30.63 mW, 6,687 um2.

The top's whole sign-off run: **SIGNOFF FAIL xbar_tile, 27 passed; failed: electrical; open: ir, levels**.

- Setup +11.2 ps at SS (run r19: +6.2); hold +33.7, +13.5 and +1.5 ps at SS, TT and FF (+31.2, +17.5, +4.9); port
  skew 24.6 ps; clock pin slew 29.3 ps; routing with no marker; DRC, LVS, outline goal (134,249 um2), power
  (317.90 mW) and record passed.
- electrical: 6 pins over the slew limit at SS in both modes, worst _40793_/A1 0.324 ns against 0.32, all loads of
  net7915 (46.6 fF) driven by place7915. The ECO's drive resize chose BUFx5_ASAP7_75t_L -> BUFx8_ASAP7_75t_L; routing
  net7915 and its input net again stopped once on a pin without access (DRT-1231, u_xbar.late_data[190]/D, whose net
  was then routed again too) and ended with 4 markers (shorts of net7915 with net8657, net7986 and net7909, and an M3
  spacing to VSS), so the reroute and the swap were not kept, and the Vt pass took place7915 to
  BUFx5_ASAP7_75t_SL, which left the pins over (the ECO report: 1 driver still over slew). Run r19's top had no pin
  over the limit. Trial t7 (run r20's routed top, 6 threads) ran the reroute again with a second round that routed
  the three named nets again too: the same 4 markers at the same places, 2,094 s; not kept in the flow. Listed as
  xbar_tile:electrical.
- ir: 3.1007% on VDD and 3.8561% on VSS at the partitions' centre nodes, as in run r19 (row xbar_tile:ir, the tool's).
- levels: the partition's run says OPEN (row xbar_tile:levels).

6 Own checks
============

make own-checks on the run's final databases (runs/excerpts/r20_own_checks.txt):

- Flat timing: func setup +1.2 ps at SS, hold +14.7 and +6.9 ps at SS and TT, and **-0.5 ps at FF on one endpoint**,
  tin_data[58] into u_bank0's u_transit.in_data[58], as trial b19x of run r19 had foretold; shift hold +14.7, +6.9
  and +0.1 ps. The path has one top cell, input1051, now BUFx2_ASAP7_75t_R (its slowest Vt), then u_bank0's hold
  buffer (HB4xp67, 43.8 ps). The larger margin gave the global-route repair 81 more cells but none on this path, so
  the path's hold slack in the top's own timing, through the partition's view, lies above the margin; what separates
  that view's hold arc on tin_data[58] from flat timing's path to the register's late leaf is not yet compared.
  Listed as flat_timing.
- Scan flush: both chains of the partition and all 16 of the top pass.
- Gate-level write latency: 8 cycles in all 8 banks (limit 10).
- make targets: partition 63.6%, top logic 54.8%, channels at most 10.80 um, SLVT 0.7% and 0.2%: pass.
- IR split: the partition's 0.454% passes; the top's 3.856% and the sum, 4.311%, fail (section 5).
- Four-state reset of the final netlists: pass.

7 Decided and open
==================

- Kept: the early-input margin of 25 ps (commit 3ad12e3); it did not move the flat miss, and it stays because it is
  the flow that run r20 measured.
- Not kept: the SRAM edge guards and strips (t1, t3 to t5), the keep-out in the reroute (t6), the second reroute
  round (t7).
- Open: the partition's one marker (xbar_bank:routing, eleven attempts); the top's slew on net7915
  (xbar_tile:electrical); the top's ir at the partitions' centre nodes (xbar_tile:ir, the tool's) and the IR split;
  levels until the partition passes; flat FF hold on tin_data[58] (flat_timing).
- Next: compare the partition's hold arc on tin_data[58] in its FF view with the flat path; give the top's resize a
  footprint that fits in place or a buffer on net7915 ahead of the reroute; route the partition's west band-to-channel
  nets (_00662_, _00686_) away from u_cell_sram0's pin edge at placement.
