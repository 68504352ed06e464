==========================================================
Run r14: partition band, last hold repair and split leaves
==========================================================

1 Purpose
=========

Run r12 left the partition with 73 router markers round the strap pair of x = 55.9 um, hold at FF of -11.4 ps on 9
scan paths and data slew of 337.3 ps at SS on 2 pins; run r13 left the top with -3.6 ps of hold at FF on four
input-buffer SRAM inputs and 3 router markers at the notch's north edge. This run rebuilt both levels from synthesis
in a build folder of its own, at 6 threads per level with the two levels side by side (the top's ECO and final stages
at 8), on flow commits 4d9fe53 (placement to routing) and e4a527c (ECO and final stages), with the RTL unchanged.
Excerpts of the stage reports are in runs/excerpts/.

2 Causes and changes
====================

The partition's markers stood where placement was fullest after the tree stage, not where the strap via stacks
took the most capacity. In run r12 the 10 um square west of the mouth blockage (x = 47.5 to 57.5 um, y = 12.5 to
22.5 um) was 57% full after placement and 85% after the tree stage, which added 27 um2 there: 98 HB4 hold buffers
on the transit buffer's scan inputs (1,452 of the stage's 1,782 hold buffers drive an SI pin) and 30 BUFx12f
of the gated branches' upper tree levels. Repair then took it past 100%. Taking every strap via stack out of the band
in a trial on run r12's global routes added 261 of 460,771 routing resources, so the stacks were left as they are.

=====================================  ===========================================================================
Miss of run r12 or r13                 Change
=====================================  ===========================================================================
73 router markers at x = 55.9 um       A partial placement blockage over the band between the channels and the
                                       strip under the mouth blockage (flow/floorplan_bank.tcl). The placer
                                       scales a blockage's density by about its own target density: at 45% the
                                       band came out 26% full after global placement (trial, stopped), at 80% it
                                       came out 38%.
Hold at FF after the clock changes     The global-route stage runs in two sessions. The first repairs and then
                                       splits and resizes clock leaves; the second routes that tree and repairs
                                       slew, setup and hold once more. In one session the repair commands stop
                                       after the clock changes with EST-0104.
Split leaves still over the target     With the band held down, leaves of the transit buffer's gated branches
                                       reached both channels, and a median cut left a far register with near
                                       ones (146.2 ps of clock-pin slew at SS on the last global routes, in a
                                       trial stopped before detailed routing). Leaves are now split into two
                                       groups round their two farthest sinks, the tree stage splits leaves of two
                                       sinks or more past 40 um, and the global-route stage judges the split
                                       leaves again, up to three times.
Data slew on 2 pins                    The ECO stage swaps the drivers of pins over their slew limit to SLVT,
                                       which keeps their footprint and wires.
=====================================  ===========================================================================

The cell density of the band after the tree stage is listed below for the squares of 2.5 um where run r12 was
fullest (percent of the area, standard cells without fill).

=====================  ==========  ==========
Square (x, y in um)    Run r12     Run r14
=====================  ==========  ==========
(47.5, 12.5)           104         73
(52.5, 15.0)           103         87
(52.5, 12.5)           96          79
(50.0, 20.0)           94          70
Band mean after        45%         38%
global placement
=====================  ==========  ==========

The global router's congestion map of the band (mean of its 0.57 um cells, percent, each run's final global-route
database routed again in one session with the stage's settings) is listed below for the 5 um squares at x = 45 to 60 um.

=====  ==========  ==========  ==========  ==========
y      x = 45      x = 50      x = 55      x = 60
=====  ==========  ==========  ==========  ==========
20     93 / 93     97 / 94     93 / 92     91 / 93
15     91 / 89     94 / 92     91 / 88     90 / 90
10     91 / 89     95 / 92     92 / 90     87 / 87
=====  ==========  ==========  ==========  ==========

(each cell: run r12 / run r14)

3 Results
=========

The partition's figures are listed below (ps at SS unless named; route is the last global route, routed the
extracted database before the ECO, final the database after it).

==============================  ==========================  ==========================
Item                            Run r12                     Run r14
==============================  ==========================  ==========================
Hold buffers, tree stage        1,782                       1,829
Setup WNS, route / routed       -1.8 / -8.2                 -33.7 / -35.6
Setup WNS, final                +1.5                        +1.2 (58 Vt swaps)
Hold WNS at FF, route / final   -12.3 / -11.4               +8.2 / +5.9
Worst clock-pin slew, route     48.7                        41.8
Clock skew at SS, final         70.5                        114.0
Router markers                  73                          1
Detailed route                  5,438 s at 7 threads        5,824 s at 6 threads
Sign-off                        OPEN, 22 passed             OPEN, 26 passed
==============================  ==========================  ==========================

The router's markers after each of its 20 iterations were 6953, 2022, 1428, 194, 139, 95, 78, 67, 63, 63, 45, 44,
44, 12, 10, 10, 1, 1, 1, 1 and 1 (run r12: 7559 after the first, 73 after the last). After ten iterations 35 of 45
stood at the east channel's mouth, at the foot of the SRAM row; the one left is an M4 spacing between net3376 and the
edge of u_cell_sram2 at (65.83, 26.51) um. The detailed route did not get quicker: its time went into the late
iterations at the mouth, on a machine that also ran the top's tree and routing.

The last global route came out 33.7 ps short of setup on u_wr.stamp_q[10] into u_cell_sram3's write data: an HB4
hold buffer (117 ps) from the second session's hold repair and a BUFx2 driving 35 fF to the SRAM pin (293 ps of
slew) share the path. The ECO stage met setup with 58 Vt swaps, 2 of them the slew drivers.

The top, on these partition views, routed with 3 markers, again M5 and M7 spacing between row-port wires
(row_soc[5], row_data[499]) and the notch obstruction along its north edge at y = 79.92 um. Both nets run along
that edge on the first M6 track (y = 80.000 um), and their VIA56 and VIA67 reach down to y = 79.989 um. Its extracted timing
before the ECO was setup +7.2 ps at SS and hold +3.7 ps at FF, so the ECO stage swapped no cell; the partition
offset came out at -8.3 ps and pclk's mean 13.5 ps ahead of clk's.

4 Sign-off
==========

`signoff run signoff/xbar_bank.toml -j 6 --record` on the partition's final database ended in SIGNOFF OPEN with 26
groups passed; its excerpt is runs/excerpts/r14_xbar_bank_signoff.txt. Setup, hold at every corner, electrical, LVS,
DRC, IR (0.45%) and clock-pin slew passed; setup +1.2 ps at SS, hold +5.9 ps at FF and +17.8 ps at TT. Two items are open:

- routing: the one marker above;
- clocks: port skew of 90.6 ps at SS against 48.2 on u_transit.data[2][248], one of 283 port registers. It is the far
  sink of a leaf that the tree stage split (clknet_split_4_leaf). It stands at the top of the west channel, while the
  rest of its gated branch is in the east, and its new buffer is fed from the leaf's own feed net, whose wire then
  crosses the band. Its arrival was 303 ps at the tree stage and 370 ps on the extracted routes.

The first sign-off run of this database, before the slew swaps, failed on the two slew pins (339.9 and 323.4 ps) and
on pending rows that no longer failed (drc, lvs, slack).

`signoff run signoff/xbar_tile.toml -j 10 --record` on the top's final database, with this partition's views and
report, was started at once, at 01:25. The groups that had reported at 03:54, when this record was last written, are
listed below. The run's audit groups ran one after another (about 40 minutes each for func and shift), and ir,
routing, levels and goals had not reported then. The run was stopped there, before the work was landed, so it
wrote no report.json and recorded no figures.

==========  ===========================================================================================
Group       Run r14
==========  ===========================================================================================
slack       every timing item met: setup +27.5 ps at SS in func; hold +29.4 ps at SS, +14.5 ps at TT and
            +3.7 ps at FF in both modes (run r13: -3.6 ps at FF on four SRAM inputs). The group failed only
            on the row xbar_tile:slack, which the run read from the pending list as it stood when it started;
            the row was removed while it ran.
electrical  passed
drc, lvs    passed (run r11: 2 DRC faults inside a partition)
power, grid passed
clocks      passed, with sdc, constrained and exceptions, on the routed top (the last routed top to pass
            them was run r13, in a run of those groups alone)
others      lock, design, bench, coverage, mutants, gatesim, crossings, placement, macros, rtl, equiv,
            size, structure, parasitics, corners passed
routing     not reported; the router's own check left the 3 notch-edge markers of section 3
==========  ===========================================================================================

Beside this run's start, `signoff run signoff/xbar_tile.toml --only routing,ir,clocks,sdc,constrained,exceptions -j 4`
ran on run r13's routed top (3 hours). clocks, sdc, constrained, exceptions and ir passed; routing stayed open on run
r13's 3 notch-edge markers (2 Metal_Spacing items on M5, 1 on M7). Its ir script, like run r11's, gave every xbar_bank
instance 0 W, which the pending row tile_ir_partitions describes.

The own checks ran on both final databases (make flat-timing, scan-flush-bank-final, scan-flush-tile-final,
gate-latency, targets and fourstate with the final netlists).

==============================  ==============================================================================
Check                           Run r14
==============================  ==============================================================================
Flat timing, func               setup +1.2 ps at SS; hold +17.9 ps at SS, +6.5 ps at TT, -1.9 ps at FF on 2
                                endpoints (row_data[272] into g_port[4].u_port.in_data[16], -1.9 ps, and
                                tin_valid[2] into u_bank2's transit input register, -0.1 ps)
Flat timing, shift              hold +12.0 ps at SS, +9.6 ps at TT, +2.4 ps at FF
Scan flush, final netlists      2 partition chains and 16 top chains pass
Write latency, final netlists   8 cycles in every bank, spread 0
Own targets                     partition 62.5% utilization, top logic 54.1%, widest channel 10.80 um, SLVT
                                0.9% and 0.2%
Four-state, final netlists      fails: cout_valid reads X in every bank at edge R + 19; the D input of
                                u_arb.cout_valid turns X at edge R + 18, after rst_n rises. Not traced further.
                                It is the first run of this check on netlists; the tap cells needed an empty
                                model, which make fourstate now writes
==============================  ==============================================================================

In the flat FF hold miss the input delay counts from the clock of u_apb_regs.count[46] at 264.7 ps, the register that
flat timing takes for the mean arrival over both levels' registers, while the top's own register mean at FF is
295.1 ps (final report) and the top's sign-off met hold at FF by +3.7 ps. It was not repaired in this run.

5 Not landed
============

A hold and slew repair with new cells on the routed database was tried on copies of run r12's partition and run
r13's top, with every other net held as a special net for the detailed route (this router otherwise routes every net
that has guides again over its old wires: 615,324 markers after one iteration on the partition). On the partition 6
shorts between new nets and held neighbours were left after 16 iterations. On the top, 21 hold buffers and 42
rerouted nets ended with no new marker, and the router then stopped in its write of access points (signal 11 in
dbITerm::setAccessPoint); with -no_pin_access it stopped at once. The ECO stage therefore still swaps Vt only.
