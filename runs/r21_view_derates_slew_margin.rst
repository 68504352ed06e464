=========================================================================================
Run r21: derates in the partition's timing views, the top's slew margin, make signoff
=========================================================================================

1 Purpose
=========

Run r20 left flat timing 0.5 ps short of FF hold on tin_data[58] into u_bank0's transit input register, six pins of
the top over the slew limit at the loads of net7915, and the partition OPEN on one router marker at u_cell_sram0's
pin edge. This run finds the gap between the top's own timing and flat timing on that path, fixes the views that
caused part of it and the top's slew repair (commit f223c15), tries three more keep-outs for the partition's marker,
runs the top's ir check again, and makes one whole `make signoff` (section 6).

The analyses and trials of sections 2 to 5 ran on copies of run r20's databases, at the
thread counts given, in folders not kept.

2 The top's timing against flat timing on tin_data[58]
======================================================

2.1 The two readings
--------------------

OpenSTA (sta) read the path at FF in func on run r20's final top, with the top's extracted parasitics and u_bank0 as
its FF view, and flat timing's hold_paths.rpt gave the same path with both netlists:

===============================================  ====================  ====================
At FF, func (ps)                                 Top with the view     Flat timing
===============================================  ====================  ====================
Reference pin's clock arrival (input delay 0)    301.1                 288.4
Data at u_bank0's pin (after input1051)          315.2                 302.0
u_bank0's clk pin                                180.2                 176.2
Hold arc from the view, or the flat equivalent   103.9 (fall)          118.3 (latency 169.4 + hold 5.3
                                                                       - data 56.4 inside)
Slack                                            +23.2                 -0.5
===============================================  ====================  ====================

Of the 23.7 ps between them, 12.7 ps is the reference pin: the constraint files count port delays from the register
nearest the mean clock arrival, which over both levels' registers (flat timing) lies earlier than over the top's own
(the top's sign-off). The early-input margin of the top's hold repair (25 ps, flow/stage_timing.tcl) is there for it.
The other 11 ps lies in the view's arc.

2.2 The views had no derates
----------------------------

flow/abstract.tcl wrote the FF view of run r20's routed partition twice, once from the constraint file and once with
every set_timing_derate at 1.0 before write_timing_model: the two files were the same, byte for byte. The
partition alone, in sta with a zero input delay on tin_data[58], read a worst hold slack of -122.57 ps with the
derates and -111.86 ps without; the view's fall constraint, 103.86 ps, is the arc without derates to the hundredth
(161.65 ps of clock and hold less 57.79 ps of data). So each input's setup and hold constraint was short by the
derate on its own paths inside the partition: 10.7 ps of hold on tin_data[58].

2.3 Fix (commit f223c15)
------------------------

flow/abstract.tcl now adds, after write_timing_model, the difference between each input's worst setup and hold slack
with the derates and without (zero input delay at the clock port) to that pin's constraints, rise and fall alike. On
run r20's routed partition (trial views, 2 threads): 834 tables of 210 inputs, up to 13.4 ps of setup and 13.0 ps of
hold at FF, 25.6 and 24.5 ps at SS. With that FF view, the top's own timing of run r20 read tin_data[58] at +12.4 ps
(was +23.2), 27 paths into the partitions under 40 ps of hold slack (was 14); at SS the worst setup into a partition
input went from +80.0 to +55.2 ps. The clock-to-output arcs keep the model's one table (the integration guide,
open items). The top's hand-off views take the same correction at each input's own clock (flow/view_derate.tcl,
commit 6eaf8a6, make handoff only): on run r20's top at FF, 4,448 tables of 1,112 inputs (clk 1,082, pclk 30), up to
25.8 ps of setup and 25.7 ps of hold.

3 The top's slew at net7915
===========================

Global routing run r20's top again from its 7_grt database (4 threads, the route stage's layers and adjustment) read
_40793_/A1, one of net7915's 46 AO22 loads (46.6 fF, place7915 BUFx5), at 245.4 ps at SS; after routing it read
324.0 ps, about a third more. The last global-route repair kept a quarter of the limit in hand (240 ps); the top's now
keeps 30% (224 ps), the partition's stays at 25% (commit f223c15, flow/route.tcl).

4 The partition's marker: three keep-outs in the reroute (not kept)
===================================================================

Each trial ran the reroute stage (flow/eco_route.tcl, with a keep-out made before the route and removed after it)
on a copy of run r20's routed partition, with its 12 nets routed again:

=====================  ======================================================  =====================================
Trial                  Keep-out                                                Result
=====================  ======================================================  =====================================
t8, 8 threads          V2, x = 17.24 to 17.33 um, y = 34.55 to 35.10 um, round  1 marker, the same V2 spacing at
                       the marker                                              y = 32.98 um, 1.8 um south
t9, 8 threads          V2, x = 17.26 to 17.29 um along the whole pin edge      1 marker at y = 35.71 um, on a V2
                       (y = 25.45 to 67.53 um)                                 inside the keep-out: the router does
                                                                               not honour a cut-layer obstruction
t10, 6 threads         M3, the track beside the pin edge (x = 17.280 to         3 markers: _00662_ on M4 at the edge
                       17.298 um) over the SRAM's height; only _00662_ used     (two M4 spacings, one end-of-line);
                       that track along the SRAM (DEF of t9)                   not kept
=====================  ======================================================  =====================================

In t9 _00662_ comes up on M5 and M4 south of the SRAM, runs north on M3 on the track beside the edge from y = 24.83
to 35.72 um, and jogs east on M2 to x = 17.505 um. None of the three is in the flow; the pending row
xbar_bank:routing lists fourteen attempts.

5 The top's ir check again
==========================

`signoff run signoff/xbar_tile.toml --only ir -j 4` with signoff 1.6d on run r20's databases (1,585 s) gave the
figures of runs r19 and r20: 3.1007% on VDD (21.7 mV at u_bank6) and 3.8561% on VSS (27 mV at u_bank0), each at the
partition's one M1 node at its centre. The row xbar_tile:ir stays a row of the tool's.

6 Whole run: make signoff
=========================

One `make signoff` on a clean checkout of commit f223c15 into an empty build folder, THREADS=8 and SIGNOFF_JOBS=12,
from 18:52 UTC. The trials of section 4 and the checks of sections 2 and 5 ran beside its first hour.

=================================  ==========================  ==========================
Stage                              Partition (xbar_bank)       Top (xbar_tile)
=================================  ==========================  ==========================
Synthesis to GDS                   18:52 to 19:28              18:52 to 20:05
Detailed route                     1,349 s, 1 marker           1,490 s, 0 markers
Reroute stage                      1 -> 1 marker, 5 resized    nothing to route again
Whole sign-off run                 19:28 to 19:36, -j 12       20:05 to 21:44, -j 12
=================================  ==========================  ==========================

The run took 11,546 s (3 h 12 min) in all and ended with exit status 2, since the top's run failed and the IR split
failed. The partition's detailed route and the top's global placement took longer than in run r20 (955 and 601 s) with
the two levels' stages side by side; the partition's route, marker, netlist and final report are run r20's, report for
report, as its flow is.

The partition's whole sign-off run: **SIGNOFF OPEN xbar_bank, 28 passed; open: routing** (the one marker), with
run r20's figures (runs/excerpts/r21_xbar_bank_signoff.txt).

The top's placement differs from run r20's from global placement on, since its placement reads the partition's
placed view, which now carries the derates. Its reports (runs/excerpts/r21_xbar_tile_route_final.txt): the global-route
repair took the 25 ps early-input margin on 1,065 clk inputs, 53,341 cells after it (run r20: 53,374);
no marker after the detailed route; the ECO swapped 77 cells to another Vt (76 for hold) and one clock leaf driver
(clkbuf_leaf_43_clk_regs, R -> L, FF hold -0.2 -> +2.1 ps with the margin), and had no driver over slew to resize,
so the reroute stage had nothing to route; 53,325 cells final.

The top's whole sign-off run (runs/excerpts/r21_xbar_tile_signoff.txt): **SIGNOFF FAIL xbar_tile, 27 passed; failed:
electrical; open: ir, levels**.

- electrical: every slew and capacitance item passes, worst slew _38989_/B1 0.2948 ns at SS against 0.32 (run r20:
  0.324 ns on net7915's loads); the one failed item is the pending row xbar_tile:electrical of commit f223c15, under
  which nothing failed ("remove the row"). The row is removed.
- Setup +12.6 ps at SS in func (run r20: +11.2); hold +30.7, +14.8 and +2.1 ps at SS, TT and FF in both modes (run
  r20: +33.7, +13.5, +1.5); port skew 27.6 ps; clock pin slew 27.2 ps; routing with no marker; DRC, LVS, outline goal
  (134,249 um2), power (317.92 mW) and record passed.
- ir: 3.1007% on VDD and 3.8564% on VSS at the partitions' centre nodes (row xbar_tile:ir, the tool's).
- levels: the partition's run says OPEN (row xbar_tile:levels).

6.1 The top's sign-off again, on run r21's databases
----------------------------------------------------

`signoff run signoff/xbar_tile.toml -j 10 -D build=FOLDER` from main at commit 1c0a1ac (pending rows without
xbar_tile:electrical and flat_timing) on run r21's databases, 6,544 s, beside the continuous-integration run of that
commit (runs/excerpts/r21_xbar_tile_signoff_again.txt): **SIGNOFF OPEN xbar_tile, 28 passed; open: ir, levels**.
electrical passes 13 of 13 items; every other figure is section 6's (setup +12.6 ps, hold +2.1 ps at FF, ir 3.1007%
and 3.8564%).

7 Own checks
============

make own-checks on the run's final databases (runs/excerpts/r21_own_checks.txt):

- Flat timing passes in both modes at every corner: func setup +1.2 ps at SS, hold +14.7, +6.9 and +0.1 ps at SS, TT
  and FF; shift hold the same. The worst hold paths are the partitions' scan paths (u_transit.data[0][495] to
  data[2][175]), as inside the partition's own run.
  tin_data[58] into u_bank0's transit input register reads +14.4 ps at FF in func (run r20: -0.5 ps; sta on the
  run's final databases with flat timing's inputs, after the run).
- Scan flush: both chains of the partition and all 16 of the top pass.
- Gate-level write latency: 8 cycles in all 8 banks (limit 10).
- make targets: partition 63.6%, top logic 54.1%, channels at most 10.80 um, SLVT 0.7% and 0.4%: pass.
- IR split: the partition's 0.454% passes; the top's 3.856% and the sum, 4.311%, fail (the tool's centre nodes).
- Four-state reset of the final netlists: pass.

8 Decided and open
==================

- Kept: the partition's views with its derates (flat timing now met), the top's slew margin of 30% at the last
  global-route repair (no pin of the top over the slew limit), both in commit f223c15; the top's hand-off views with
  its derates (commit 6eaf8a6).
- Removed from signoff/pending: xbar_tile:electrical and flat_timing; the top's sign-off made again with them removed
  is SIGNOFF OPEN (section 6.1).
- Not kept: the V2 and M3 keep-outs of trials t8 to t10.
- Open: the partition's one marker (xbar_bank:routing, fourteen attempts); the top's ir at the partitions' centre
  nodes (xbar_tile:ir, the tool's) and the IR split; levels until the partition passes; the views' clock-to-output
  arcs without derates (integration guide, open items).
