==================================================
Run r12: partition channel mouth and supply grid
==================================================

1 Purpose
=========

Run r10 left the partition with 211 router markers at the mouth of the east SRAM channel, a static drop of 0.81% of
the supply against 0.5% at a descriptor SRAM, data slew of 351.5 ps at SS on 5 pins and clock-pin slew of 62.3 ps at
TT on 2 pins. This run changed the floorplan, the placement and the repair on the global routes for those four misses
and took the partition to GDS from the floorplan on, at 7 threads with SS and FF loaded, in a build folder of its own
(the run r10 and r11 databases stayed in place for the top's whole sign-off run). It started from run r10's
synthesized netlist, whose inputs are unchanged.
Excerpts of the stage reports are in runs/excerpts/.

2 Causes and changes
====================

=====================================  ===========================================================================
Miss of run r10                        Cause found and change
=====================================  ===========================================================================
Drop 0.81% at u_qmgr.g_desc[0]         Sign-off puts a descriptor SRAM's current on the centre of each of its eight
                                       M4 supply pins, which span the SRAM. The drop is then the M4 from the
                                       nearest strap to the centre plus that strap's via: the current file showed
                                       0.35 mA on each pin over 2.0 um of M4 (about 10 ohms) and a 5.9 ohm via.
                                       A denser macro grid of M5 over the SRAMs was tried in an own drop analysis
                                       (OpenROAD, with sign-off's powers and layer resistances, which reproduced
                                       run r10's 5.64 and 5.72 mV): it cuts the core straps over the SRAMs and its
                                       own straps reach no source, so the SRAMs were left unconnected. Instead the
                                       two SRAMs now stand three strap pitches (16.2 um) apart, each centre in the
                                       middle of a strap pair, with a 1.57 um gap between them that their halos
                                       cover (flow/floorplan_bank.tcl); the grid stage checks the strap positions
                                       that this assumes. The own analysis then gave 2.58 and 3.18 mV there.
Rows west of the SRAMs, 3.52 mV        The rails ended 4.4 um past the last strap, since the next strap fell in the
                                       SRAM's halo. At the new position they end 2.2 um past a strap pair.
211 markers at the east channel        The band was 75 to 85% full in a 10 um square at the mouth against about 65%
mouth                                  elsewhere, and nine in ten markers stood beside the strap via stacks there.
                                       A partial placement blockage (at most 50% full) over that square steers
                                       global placement; it is removed before detailed placement, which takes
                                       every blockage as a hard one (DPL-0004 on the taps inside it).
Data slew, 5 pins                      The second slew repair on the global routes now keeps a quarter of the
                                       limit in hand, not a tenth.
Clock-pin slew, 2 pins at TT           The clock slew target on the global routes fell from 55 to 45 ps.
=====================================  ===========================================================================

With the two SRAMs apart, the row area fell and the outline came out one row taller, 98.280 x 68.040 um (run r10:
98.280 x 67.770 um), at a utilization of 0.519. On the first global routes of this run the repair left setup at
-16.3 ps (a BUFx2 driving 33 fF of wire to u_cell_sram2's write data) and hold at -15.5 ps at FF, since no timing
repair followed the second slew repair. Setup and hold are now repaired once more after it, and the stage was run
again.

Tried and dropped: putting the clock changes of the global-route stage ahead of that last timing repair, so that the
hold repair sees the final tree. In a trial of the stage at 4 threads, repair_design stopped with EST-0104
(inconsistent parasitics state) after the leaves had been split outside the resizer, even after a fresh global route.

3 Results
=========

The figures after each stage are listed below (ps at SS unless named; the tree column uses placement parasitics, the
route column the global routes after the last repair, the routed column the extracted routed database before the
ECO).

=============================  ==========  ==========  ==========  ==========  ==========
Item                           Run r10     Tree        Route       Routed      Final
=============================  ==========  ==========  ==========  ==========  ==========
Clock insertion, SS (mean)     281.4       269.5       296.4       289.2       289.2
Clock skew at registers, SS    67.2        45.7        71.3        70.5        70.5
Worst clock sink slew, SS      54.9        -           48.7        -           -
Setup WNS, SS                  +4.5        +87.4       -1.8        -8.2        +1.5
Hold WNS, SS                   +34.3       +36.4       +10.7       +10.7       +10.7
Hold WNS, FF                   +34.3       +13.2       -12.3       -11.4       -11.4
Global route overflow          0           -           0           -           -
Router markers                 211         -           -           73          73
Cells without fill             13,878      13,628      13,956      -           13,950
=============================  ==========  ==========  ==========  ==========  ==========

The first two global routes left 5 and 10 edges of overflow, the second's at x = 55 to 56 um, y = 8 to 22 um, just
west of the blockage, where the strap pair at x = 55.9 um drops its via stacks; the last route had none. Detailed routing took
5,438 s at 7 threads, beside the top's tree and global route (7,559 markers after the first pass, then 2,243, 2,094,
723, 572, 444, 416, 382, 249, 248, 178, 178, 145, 139, 122, 108, 83, 184, 120, 79 and 73). All 73 stand between
x = 50 and 60 um and y = 10 and 25 um: the blockage cleared the east mouth and moved the crowding to its west edge,
where the read data of the west SRAMs crosses the band. The ECO stage met setup with 3 Vt swaps.

The hold miss at FF is new. The clock changes of the global-route stage come after its last hold repair, and with the
lower slew target they split four leaves and resized four SRAM clock drivers; u_transit.data[2][59], the worst
endpoint, hangs on one of the split leaves (clknet_split_5_leaf). The global route's estimate already read -12.3 ps at
FF on 14 endpoints.

4 Sign-off
==========

`signoff run signoff/xbar_bank.toml -D build=b12 -j 6 --record` on the run's final database ended in SIGNOFF FAIL, with
the pending rows of run r10 still listed, since the clocks and ir groups passed and their rows had to go, and the
hold miss had no row. The same run was made again with the pending rows brought to this run; its excerpt is
runs/excerpts/r12_xbar_bank_signoff.txt. Its figures, against run r10's, are listed below.

==========  ==========================================================  ==========================================
Group       Run r12                                                     Run r10
==========  ==========================================================  ==========================================
ir          passed, 0.42% on VDD and 0.45% on VSS (3.18 mV at the       0.806% and 0.818%
            descriptor SRAMs' centres)
clocks      passed, worst clock-pin slew within 60 ps at TT             62.3 ps on 2 pins
routing     73 router markers, 14 rule items of sign-off's check        211 markers
drc         8 faults (M4.S.1, M4.AUX.3, M4.S.2) at the markers          37 faults
lvs         13 shorts at the markers                                    22 shorts
electrical  slew 337.3 ps at SS on 2 pins                               351.5 ps on 5 pins
slack       setup +1.5 ps; hold -11.4 ps at FF on 9 endpoints,          setup +4.5 ps, hold +6.9 ps
            -2.7 ps at TT on 1
==========  ==========================================================  ==========================================

5 Next
======

The routing faults now stand where the west SRAMs' read data crosses the strap via stacks in the middle of the band.
The next partition run should keep the stacks out of that crossing (straps that reach the rails only outside it)
rather than move placement again. The hold and slew misses need a repair on the routed database with incremental
routing, which the ECO stage, Vt swaps only, does not do.
