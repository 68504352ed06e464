=====================================================================================
Run r26: scan input hold at the top's ECO, release sign-off of both levels
=====================================================================================

1 Purpose
=========

Run r25 left one miss of the own flat timing: hold at FF in func mode, -4.4 ps from scan_in[14] into the SI pin of
u_xbar.u_plane1.out_data[361]. Run r26 mends it in the top's ECO stage (commit b4ee226) and runs the release
sign-off of both levels. It reuses run r25's build folder and checkout, so the partition's databases and the top's
databases up to its routed stage are run r25's; the stages from the ECO on were run again because flow/eco.tcl
changed. All steps ran at THREADS=8 in that checkout:

============  ================================================================  ===============================
Start (UTC)   Command                                                           Checkout
============  ================================================================  ===============================
00:24         make final-tile                                                   b4ee226
00:30         signoff run signoff/xbar_bank.toml --release -j 6                 b4ee226
00:44         make final-tile                                                   3dbf5a4
00:54         signoff run signoff/xbar_tile.toml --release -j 12 (first)        3dbf5a4
00:56         make flat-timing, the scan flushes, gate-latency, targets and     3dbf5a4
              fourstate on the final netlists (TARGETS_THREADS=2)
00:56         make handoff pin-tables BANK_RUN=r25 TILE_RUN=r26 THREADS=4       3dbf5a4
03:40         signoff run signoff/xbar_tile.toml --record --only exceptions     f9b42f4
              -j 4, into a folder of its own
03:40         signoff run signoff/xbar_tile.toml --release -j 12 (second)       f9b42f4
03:41         make ir-pins, then make ir-split, on a copy of the first top      f9b42f4
              release run's folder (IR_TILE_SIGNOFF)
============  ================================================================  ===============================

In both makes the partition's ECO stage ran again, since it shares flow/eco.tcl, and wrote a database that is
byte-identical to run r25's (sha256 ea73c60b...), so the partition's final stage, views and sign-off inputs are run
r25's. Commit 3dbf5a4 changed only a comment of flow/eco.tcl: the second make ran both ECO stages again, and the top's
ECO wrote the same database as the first, so its final stage did not run again; the top's final database, netlist,
SPEF and GDS are those of 00:24 (their sha256 sums were compared). Commit f9b42f4 changed only the pin tables' header
lines, which no stage or check reads. After the release, commit 38b8423 made the top's ECO stop when the partition's FF
insertion is not given, where it had fallen back to the 25 ps margin; run again on this run's build folder at 06:19,
both ECO stages wrote byte-identical databases. The stop was seen to fail once on a bad input: flow/eco.tcl, run on
this run's routed top (9_eco_route.odb, copied to a scratch folder) with BANK_INSERTION_FF left out and every other
setting of the top's ECO stage, exited with status 1 after its SS offset line, with "eco: BANK_INSERTION_FF is not
set, so the partitions' lead at FF cannot be measured".

The first release run of the top failed on one item of its record group alone: excepted_endpoints read 2,813
against the 2,811 in runs/signoff.csv. The reset repair's synchronizer u_sync_apb_reset is one more endpoint of the
pclk to clk crossing, and both the crossing's set_max_delay and its hold false path cover it (the audit counts 1,387
endpoints under each). A release run may not write the record, so a run of its own with --record wrote the figures
of the exceptions check again, and the top's release run was made a second time on the same files.

2 Cause and fix
===============

The top's SDC times its clk inputs from the register clock pin nearest the mean register arrival. The top alone sees
only its own 7,149 registers; flat timing sees the partitions' 19,056 too, whose mean arrives earlier, so in flat
timing every clk input starts earlier and has less hold slack than in the top's own timing. The top's repair stages
already take the clk data inputs (row, transit and NACK) 25 ps early for hold, but not the scan inputs, so scan_in[14]
met hold at the top by a margin that flat timing did not leave.

flow/eco.tcl now measures the partitions' lead at FF: the partitions' clock pin arrival plus the routed view's
insertion at FF (149.7 ps), against the top's mean register arrival. Its hold pass takes both the clk data inputs and
scan_in early by the larger of 25 ps and that lead. On run r25's routed top the lead was 26.4 ps (ECO report; flat
timing reads the levels' means 26.1 ps apart at FF). The pass swapped 67 data-path cells to a slower Vt for hold (55
in run r25), among them the three LVT buffers on scan_in[14] (input574, place9563, wire11316 to RVT). A Vt swap keeps
each cell's size and pins, so no wire changed.

3 Results
=========

The partition's release run: **SIGNOFF PASS xbar_bank, 29 passed**, with run r25's figures (setup +2.2 ps at SS,
hold +42.5, +17.2 and +0.8 ps, port skew 19.8 ps, drop 0.383% and 0.456%, 30.62 mW). Its mutants group, which a
release run draws against the main bench only, caught 30 of 30 and 17 of 20 in control (limit 14).

The top's first release run: **SIGNOFF FAIL xbar_tile, 29 passed; failed: record**, on excepted_endpoints alone
(section 1). The top's second release run, after the record was written again: **SIGNOFF PASS xbar_tile, 30 passed**, the record group among them.

The tools' own lines:

.. code-block:: text

   SIGNOFF PASS xbar_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
           fail excepted_endpoints: 2813, recorded as 2811 (within 0.02)
   SIGNOFF FAIL xbar_tile (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   N/A   record       3 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xbar_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's figures from its second release run (the first read the same): setup +17.2 ps at SS; hold +37.6, +20.1 and +1.7 ps at SS, TT and FF in
both modes; port skew 27.5 ps on clk and 17.5 ps on pclk at SS (limits 48.2 and 250); clock pin slew 31.8 ps at TT;
worst slew 295.3 ps at SS (limit 320); drop 2.048% on VDD and 2.264% on VSS (limit 2.5%); 0 of 42,030 signal nets
open and no rule violation; crossings 5 of 5; 317.95 mW at TT; coverage 99.8% of lines and 99.5% of branches;
mutants 30 of 30 and 20 of 20.

The top's stages, from the flow's own reports (extracted wires):

==============================  ==========================  ==========================
Figure                          Run r25                     Run r26
==============================  ==========================  ==========================
Partitions' lead at FF          -                           26.4 ps
Input hold margin of the ECO    25 ps, clk data inputs      26.4 ps, clk data and scan
Cells swapped for hold          55                          67
Setup at SS, final              +17.2 ps                    +17.2 ps
Hold at SS, final               +27.2 ps                    +38.7 ps
Hold at FF, final               +1.7 ps                     +1.7 ps
Cells without fill, final       53,673                      53,673
Cell area, final                6,593.3 um2                 6,593.3 um2
==============================  ==========================  ==========================

The routed top picture, drawn again from run r26's final database, is byte-identical to run r25's.

4 Own checks
============

==============================  ===============================================================================
Check                           Result on run r26
==============================  ===============================================================================
make flat-timing                Pass. func: setup +2.2 ps at SS, hold +37.6, +19.5 and +0.8 ps at SS, TT and FF
                                (was -4.4 ps at FF); shift: hold +35.2, +20.1 and +0.8 ps. The worst hold at FF
                                is inside the partitions in both modes
make scan-flush-bank-final      Pass, 2 chains
make scan-flush-tile-final      Pass, 16 chains through the partitions
make gate-latency               Pass, 8 cycles in all 8 banks (limit 10)
make targets                    Pass: partition utilization 63.4%, top logic 55.5%, widest channel 10.80 um,
                                SLVT 1.0% and 0.6%
make fourstate                  Pass on the final netlists
make ir-pins                    Fail on its own validation: VDD 2.093% with each partition at its centre node
                                against sign-off's 2.048% (+0.045), VSS 2.420% against 2.264% (+0.155, tolerance
                                0.15). At the partitions' pins 1.925% and 2.098%, the top's own cells 1.480% and
                                2.205%. Run on a copy of the first top release run's folder, whose ir group the
                                second repeats on the same files
make ir-split                   Pass: 2.308% on VDD and 2.555% on VSS at the partitions' pins with the
                                partition's drop (limit 3%)
==============================  ===============================================================================

5 Trials on the own drop analysis
=================================

make ir-pins validates its model of the top's grid against sign-off: with each partition's current drawn at its
centre node, as sign-off draws it, its worst drop on each rail must lie within 0.15 points of sign-off's. On VSS it
read 0.156 points over in run r24. Two trials were run on a sign-off ir run of the top made for them (signoff run
--only ir, its own out folder, run r26's databases), and neither was committed:

- Sources held as sign-off holds them (the square of the strap's width at each feed point, and every solver node in
  it: 883 nodes on VSS in place of 123). VSS and VDD read 2.4195% and 2.0933%, the same to the fourth decimal as
  with one node a feed point. The source model is therefore not the cause that run r25's record named as likely.
- Each partition's star node linked to every via on its pin shapes, in place of one point a shape: every partition
  read 2 to 4 mV, against sign-off's 8 to 16 mV, so sign-off does not spread a partition's current over its pins.

Per partition, the committed model reads within +0.9 mV of sign-off on VDD (-0.03 to +0.87 mV) and within -0.7 to
+1.6 mV on VSS, except u_bank3 on VSS, which reads 9.63 mV against sign-off's 13.62 mV. The top's cells within 15 um
of u_bank3 read a median of -0.01 mV from sign-off, and the wires and vias over u_bank3 are those over u_bank1 and
u_bank5 in number; what sets u_bank3 apart is six VSS feed points 2 um from its centre node (y 200.53 um against
202.50), which the own model lets lower its drop and sign-off does not. How sign-off ties a partition's centre node to
its pin shapes is therefore the likely difference; it was not measured.

6 Open
======

- make ir-pins: its own validation on VSS misses by 0.005 points (signoff/pending), with the cause narrowed in
  section 5 and not found.

7 Excerpts
==========

runs/excerpts/r26_xbar_bank_signoff.txt and r26_xbar_tile_signoff.txt hold the two release sign-off runs' status
lines and their clock, ir, slack and levels items; r26_xbar_tile_eco_final.txt the top's ECO and final reports; and
r26_own_checks.txt the own checks.
