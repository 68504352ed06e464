========================================================
Run r18: release 1.0, make signoff from a clean checkout
========================================================

1 Purpose
=========

Release 1.0 of Pokeweed-XBAR. One `make signoff` on a clean checkout of flow commit c99bae9 (the release commit,
tag v1.0) into an empty build folder, with THREADS=8 and SIGNOFF_JOBS=12: both levels from synthesis to GDS, the
partition's whole `signoff` run beside the top's stages, the top's whole `signoff` run, then the own checks
(make own-checks). Compared with run r16 it carries the far-sink leaves of the clock tree and the input hold margin
of the top's global-route repair (run r17). Excerpts are in runs/excerpts/r18_*.

The run began at 00:35 and ended at 03:45 UTC: 11,380 s of wall time. The trials of run r17 (partition ECO stages at 4
threads) ran beside it for about 90 minutes, during the partition's route and the top's tree, global route and
detailed route, and slowed those stages: the top's detailed route took 1,824 s (run r16: 1,282 s).

2 Stages
========

=================================  ==========================  ==========================
Stage                              Partition (xbar_bank)       Top (xbar_tile)
=================================  ==========================  ==========================
Synthesis to GDS                   00:35 to 01:09              00:35 to 01:52
Global route (both sessions)       301 s                       781 s
Detailed route                     1,247 s, 6 markers          1,824 s, 0 markers
Reroute stage                      6 -> 5 markers, 312 s       no marker
Whole sign-off run                 01:09 to 01:18, -j 12       01:52 to 03:30, -j 12
Own checks                         -                           03:30 to 03:45
=================================  ==========================  ==========================

The partition reproduced run r16 stage by stage (same cells, slack, markers and sign-off figures): its inputs were
the same, and the stages repeat at a fixed thread count.

3 Partition: SIGNOFF OPEN
=========================

Whole `signoff` run: SIGNOFF OPEN, 26 groups passed; open: routing, lvs and electrical, each under its pending row.

- Setup +1.1 ps at SS; hold +14.7, +6.9 and +0.4 ps at SS, TT and FF, both modes.
- Port skew 41.0 ps at SS against 48.2; clock pin slew 38.1 ps at TT against 60.
- IR drop 0.38% on VDD and 0.45% on VSS against 0.5%.
- Die 98.280 x 68.040 um, 6,687 um2 against the goal of 6,820; 30.63 mW at TT.
- Routing: 5 router markers at the SRAM pin edges; lvs: the one short among them (net870 to net924 on M3).
- Electrical: one pin at 326.5 ps of slew against 320 (_15496_/B).

4 Top: every check passed; verdict FAIL on a stale pending row
==============================================================

Whole `signoff` run: SIGNOFF FAIL, 28 groups passed; failed: clocks, with one item: "nothing fails under the pending row
xbar_tile:clocks: remove the row". The row was run r16's clock pin slew, which this run cleared; the release checkout
still carried it. Every other item of clocks passed, and so did every other group, routing, DRC and LVS included.

===============================================  ==================  ==================
Figure (sign-off)                                Run r16             Run r18
===============================================  ==================  ==================
Setup at SS                                      +5.9 ps             +7.9 ps
Hold at SS, TT, FF                               +28.1, +15.6, +3.4  +31.7, +16.1, +2.8
Clock pin slew at TT (limit 60 ps)               78.9 ps (2 over)    29.2 ps (0 over)
Port skew at SS, clk (limit 48.2 ps)             41.6 ps             25.8 ps
IR drop VDD / VSS (limit 2.5%)                   1.42% / 2.13%       1.42% / 2.14%
Power at TT, top's cells                         72.75 mW            72.83 mW
Die area (goal 137,000 um2)                      134,250 um2         134,250 um2
Final cells (with 13,729 taps)                   53,142              53,278
===============================================  ==================  ==================

The partitions still get 0 W in the top's IR analysis (ir/VDD.tcl of this run), which stays listed under the tool
row tile_ir_partitions.

The tree stage moved four registers off upper-level tree nets (flow report 6_cts.rpt): clknet_5_2_0, 5_17_0, 5_21_0
and 5_22_0 of clk_regs, 27.8 to 61.6 um from their drivers, the same four as in run r17's trial. The last global
route read 67.9 ps of register skew at SS and a worst clock sink slew of 44.9 ps (run r16: 91.5 and 93.2 ps).

5 Own checks: all pass
======================

- Flat timing across both levels, all eight partitions with their extracted parasitics: func setup +1.1 ps at SS,
  hold +14.7, +6.9 and +0.4 ps at SS, TT and FF; shift hold +14.7, +6.9 and +0.4 ps. The worst hold path at FF is
  inside the partitions (u_transit.data[0][495] to data[2][175] in each bank), the partition's own worst path; the top's
  input paths, -10.1 ps in run r16, now read +0.6 ps at worst (tin_data[58] into u_bank0), and no row_data path is
  among the ten worst.
- Scan flush of the final netlists: 2 chains of the partition, 16 chains of the top through the partitions.
- Gate-level write latency: 8 cycles in all 8 banks (limit 10), on the final netlists of both levels.
- Targets: partition utilization 63.6%, top 17 channels with the widest 10.80 um (limit 12), SLVT 0.8% and 0.1%.
- IR split: 0.454% + 2.138% = 2.593% against 3.0%.
- Four-state reset of the final netlists passes.

6 After the run
===============

- The pending rows xbar_tile:clocks and flat_timing had nothing left under them and were removed; the partition's
  rows were rewritten with this run's figures and run r17's attempts.
- A second whole sign-off run of the top on this run's databases, with the corrected pending list and --record, is
  in section 7.
- make handoff built every view of both levels from this run's databases in the release checkout (manifests name
  run r18 and commit c99bae9); the routed pictures and the pin tables were drawn from this run.

7 Second sign-off run of the top
================================

A second whole `signoff run` of the top on run r18's databases, with the corrected pending list (xbar_tile:clocks and
flat_timing removed) and --record, ran from 03:33 to 05:23 UTC at -j 10, beside the hand-off views and two CI runs.
Its verdict: **SIGNOFF PASS xbar_tile: 28 passed**; not applicable: frozen, antenna, rebuilt, levels, faults and
record (record is not judged in a recording run). Its figures equal the release run's (setup +7.9 ps, hold +2.8 ps,
72.829 mW, 134,250 um2). The partition stays SIGNOFF OPEN, so release 1.0 as a whole is not signed off.
