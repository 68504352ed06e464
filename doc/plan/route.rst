===============================
Pokeweed-XBAR partition routing
===============================

1 Design
========

Each level is taken from its placed database to a routed database, a netlist, a DEF and a GDS by five OpenROAD scripts
and one KLayout script, driven by mk/route.mk. Each stage reads the database of the stage before from the level's
folder under build/ and writes a new one beside it. Every OpenROAD run, the detailed router included, uses the THREADS
setting of make, which was 8 for the partition and 6 for the top in runs r06 and r07.

The stages are listed below.

===============  =====================  ==========================================================================
Database         Script                 Step
===============  =====================  ==========================================================================
6_cts.odb        cts.tcl                clock tree, SRAM clocks on the register tree, at the top the partition
                                        clock trunk and the register tree delay, setup and hold repair at SS and
                                        FF, detailed placement
7_grt_clock.odb  route.tcl (global)     global route, slew, setup and hold repair on its parasitics, then clock
                                        leaves split and clock drivers resized, judged again up to three times
7_grt.odb        route.tcl (repair)     in a new session: global route of the final tree, slew, setup and hold
                                        repair once more, last global route, antennas
8_route.odb      route.tcl (detail)     detailed route
9_eco.odb        eco.tcl                extraction, Vt swaps for setup and for drivers over their slew limit,
                                        the offset between the levels measured
final.odb        final.tcl              fill, supply connections, final.def, final.v, extraction and timing
final.gds        gds.py                 KLayout stream with the platform's layer map and cell GDS, and at the top
                                        the partition's GDS
===============  =====================  ==========================================================================

The partition's views for the top come from flow/abstract.tcl in one session a corner: early views from the globally
routed partition (build/xbar_bank/early_views), which the top's tree and route stages read, and routed views from the
final database and its SPEF (build/xbar_bank/views), which the top's ECO and final stages and sign-off read. Each view
session also writes the partition's mean register arrival from its clock pin, against which the top's trunk is
balanced.

flow/stage_timing.tcl holds the report procedures that the stages share: worst slack, TNS and failing endpoints of
setup and hold at each corner, and the register clock arrivals as sign-off counts them (macros left out).

2 Clock tree
============

Both corners are loaded in one session (define_corners ss ff, with the SS and FF lists of flow/libs.tcl), and the
flow SDC is read with scan_free set, as at placement. Clock wires are estimated on M5 (set_wire_rc -clock -layer
M5), and the tree uses RVT buffers only (BUFx4, BUFx8 and BUFx12f, root BUFx12f), the Vt of the scan flops.

The SRAM clock pins are disconnected before the tree is built, because the tree builder would otherwise give the
macros a tree of their own, balanced apart from the registers. After the tree, each SRAM gets a buffer of the leaf
master beside its clock pin, fed from the net that feeds the nearest leaf buffer of the ungated register tree, so the
SRAM is clocked with that leaf's registers. The clock gates stay on the builder's macro tree, which the builder
balances against the register tree by latency.

After the tree, ::clock_tree_built is set and the SDC is read again, so that the port delays count from the
registers' mean arrival. repair_design, repair_timing -setup (10 ps margin) and repair_timing -hold (15 ps margin)
run with both corners loaded, followed by detailed placement. The hold margin covers the partition's hold that
flat timing at the top reads a few ps worse, and the SRAM inputs need about 50 ps of hold at every corner.

The trunk is built without the builder's double-spacing rule (-apply_ndr none), see section 3. The tree is built
and repaired against a clock-path slew of 70 ps at SS, which is about the 60 ps that sign-off allows at TT, with leaf
clusters of at most 16 sinks within 30 um. Data slew is repaired to 280 ps at SS, 40 ps inside the Liberty limit. The
stage no longer mirrors cells (optimize_mirroring), for the reason given in section 3.

At the top the partition clock pins come off the clock net with the SRAM clock pins, and after the tree they hang on
a trunk of their own from the clk port (flow/clock_feed.tcl), as the design specification describes under Clocking.
The register tree's root moves behind a chain of BUFx4 delay buffers on the trunk's centre net, and the chain's
length is set so that the partition pins plus the partition's insertion delay meet the top's mean register arrival
at SS.

Registers on port paths must see the clock within 5% of the period (48.2 ps) of the mean register arrival, and the
builder balances only the tree as a whole. At the top, flow/port_skew.tcl therefore lists the port registers (the
ends of paths from the data inputs other than scan, and the starts of paths to the outputs), and every one that is
more than 25 ps (PORT_SKEW_MARGIN) earlier than the mean at SS gets a BUFx4 on its clock pin, up to three in turn.
One such buffer adds 20 to 38 ps. A late port register cannot be pulled in this way and is only reported. The ECO
stage reports the port registers' offsets on the extracted wires and undoes a clock buffer's Vt swap for hold that
would take one of them more than 40 ps from the mean.

3 Routing
=========

Global routing uses M2 to the level's top layer for signals (M5 in the partition, M7 at the top) and M4 up for
clocks, with a layer adjustment of 0.10, and goes on with any overflow that is left, which is reported. Slew, setup
and hold are repaired on the global-route parasitics, and after each repair the design is legalized, mirrored again
and routed afresh, since the legalizer flips mirrored cells back. The clock leaves are split and their drivers
resized in the first session, and the last repair runs in a second one, because the repair commands stop on cells
changed outside them in the same session (EST-0104); the last hold repair then sees the final tree (run r14). ASAP7's technology LEF
has no antenna rules and the kit no diode cell, so repair_antennas and check_antennas find nothing. Detailed routing
runs 20 iterations on the same layers (section 3.2).

The ECO stage extracts the routed database and repairs setup, and slew at the drivers of pins over the limit, by Vt
swaps alone, which keep every cell's size, place and pins, so the wires and the extraction stay valid. Hold is mended
by Vt swaps too: each data-path cell on a path with less than 10 ps of hold at FF goes to the next slower Vt where
setup at SS keeps 20 ps, and an endpoint still missing hold has the clock buffers above it tried at a faster Vt, kept
only where the worst hold rises and setup and the port registers' offsets stay in bounds. At the top, the clk data
and scan inputs count in that pass from a reference taken early by the larger of 25 ps and the partitions' lead over
the top's mean register arrival at FF, since flat timing counts them from the register nearest the mean over both
levels (run r26: a lead of 26.4 ps). No cell is added, because on a scratch copy, hold buffers inserted into the
routed database, with an incremental global route, made the detailed router take every net with a guide as new and
route it again over its old wires (175,911 violations at 30% of its first pass).

3.1 Global-route overflow
-------------------------

The first global route, with the platform's adjustment of 0.25 and the tree's double-spacing rule, did not
converge: the router spent fifty iterations at a time, giving up the rule on one clock net after another, and was
stopped after 8 minutes. A diagnostic route of 6_cts.odb (rules removed, 20 iterations, congestion allowed) left
2,597 overflow, of which 2,033 lay on global-route cells of zero capacity over the SRAMs.

The cause is in the placement. The SRAM row blocks M1 to M4 over 70% of the core height, so every horizontal route
must run in the band south of it. The global placer sees no such blockage and placed logic for one SRAM pair in the
other pair's channel: 155 nets have pins in both channels above the band, 114 of them on an SRAM pin (for example
u_cell_sram3 addr_in[7], driven from x = 25.7 um, while the pin is at x = 81.0 um). Each must detour through the
band, at least 5.5 mm of wire in all, and the 25% derate left the band too few tracks for it.

The diagnostic route was run on the same database with one setting changed at a time, all without the
double-spacing rule. The results are listed below.

=============================================  ==============  ================  ==========
Settings                                       Overflow        Wire length (um)  Run time
=============================================  ==============  ================  ==========
adjustment 0.25, clock M4-M5, 20 iterations    2,597           142,889           75 s
adjustment 0.25, clock M2-M5, 50 iterations    not converged   not reached       stopped at 4 min
adjustment 0.10, clock M2-M5, 50 iterations    0               123,884           23 s
adjustment 0.10, clock M4-M5, 50 iterations    0               123,773           17 s
=============================================  ==============  ================  ==========

The flow therefore routes with an adjustment of 0.10, clocks on M4 and M5, and no double-spacing rule. The cross-
channel nets are a placement fault and belong to the placement step: keeping each SRAM pair's pin logic in its own
channel (a region or soft blockages) would remove the detours.

3.2 Detailed-route markers
--------------------------

The detailed router converges to about ten markers by its twentieth iteration, all in the mouths of the SRAM
channels, where the cross-channel nets of section 3.1 turn up beside the SRAM pins (for example M3 line ends 13 nm
below the bottom edge of u_cell_sram2, and M2 and M4 shorts at its southeast corner). A first run with the default
64 iterations held 10 markers from iteration 18 to 25 and 6 from iteration 34 to 41, and was stopped in iteration 42,
after 2 hours 13 minutes. Removing the wires of the nets that the ten markers named and routing them again gave 392
markers, then 82 after four more iterations, and was stopped too. The stage therefore ends at 20 iterations and reports what is left.
These markers go with the cross-channel nets, so the placement fix of section 3.1 is also the routing fix.

4 Final views
=============

final.tcl fills every gap with FILLER and FILLERxp5 cells of the three Vts (a filler takes the implant of its
neighbours), runs global_connect and writes final.odb, final.def and final.v before extraction, which drops the
router's patches. final.v has no supply pins and no fill cells. Parasitics are extracted with the platform's
rcx_patterns.rules, written to final.spef and read once for each corner.

gds.py reads final.def with the platform's technology file (layer map included) and gives KLayout the LEF files by
absolute path, since the technology file's paths count from the DEF's folder and a wrong one drops the vias with a
warning only. It replaces the cells' LEF views by the three Vt libraries' GDS. The fakerams have no layout in the kit
and stay empty, as in the platform's own flow. The script stops on any other empty cell, an orphan cell, or a DEF
read that gave no via cell.

5 Make targets
==============

The make targets of this part of the flow are listed below. Each target of the partition has a twin for the top
(cts-tile, route-tile, eco-tile, final-tile).

==============  ===================================================================================
Target          Result
==============  ===================================================================================
cts-bank        build/xbar_bank/6_cts.odb, 6_cts.rpt, 6_cts_skew.rpt, 6_cts_paths.rpt
route-bank      build/xbar_bank/7_grt.odb, 7_grt.rpt, 8_route.odb, 8_route.rpt, 8_route_drc.rpt
eco-bank        build/xbar_bank/9_eco.odb, 9_eco.rpt
final-bank      build/xbar_bank/final.odb, final.def, final.v, final.spef, final.rpt, final.gds
views-bank      build/xbar_bank/views/xbar_bank_{ss,tt,ff}.lib with their insertion figures
clean-route     removes the files above at both levels
==============  ===================================================================================

6 Run record
============

The run recorded here (r05) took an earlier placed database of the final outline (98.280 x 68.040 um die, 11,508
instances) through every stage at 4 threads, with repair on global-route parasitics, which the flow no longer makes.
Runs r06 and r07 in runs/ record the present flow.

6.1 Figures by stage
--------------------

The figures of each stage are listed below (ps; placement parasitics for the tree, global-route parasitics after
global routing, extracted parasitics for the final database). Skew is the spread of the register clock arrivals.

=============================  ==========  ==========  ==========  ==========
Item                           Tree        Repaired    Global      Final
=============================  ==========  ==========  ==========  ==========
Insertion delay, SS (mean)     284.9       283.3       319.4       313.2
Insertion delay, FF (mean)     150.6       149.8       175.6       171.9
Skew at the registers, SS      78.3        76.4        134.9       140.3
Skew at the registers, FF      41.8        40.8        83.9        83.5
Setup worst slack, SS          +22.8       +26.2       +11.4       -23.3
Setup TNS, SS                  0           0           0           -253.5 (25)
Hold worst slack, SS           -45.3       +16.7       +19.5       -5.9
Hold worst slack, FF           -28.6       +13.8       +15.1       +2.5
Setup worst slack, FF          +236.1      +233.4      +209.9      +218.1
=============================  ==========  ==========  ==========  ==========

The other figures and the run times are listed below.

==============  ==============================================================================  ==========
Stage           Figures                                                                         Run time
==============  ==============================================================================  ==========
6_cts           454 clock buffers, 214 dummy loads, 942 hold buffers, 13,118 cells              59 s
7_grt           overflow 0, usage M2 49.3%, M3 45.2%, M4 33.1%, M5 20.4%, 13,418 cells          207 s
8_route         10 markers after 20 iterations, 0 antenna violations, 0 unrouted nets,          4,412 s
                104,088 um of wire
final           46,772 fill cells, cell area 1,892.4 um2                                        32 s
final.gds       221,811 instances, fakerams empty                                               4 s
==============  ==============================================================================  ==========

The detailed router's markers by iteration were 8420, 2498, 1970, 784, 541, 408, 365, 332, 298, 207, 144, 130,
119, 106, 32, 32, 12, 16, 10 and 10.

6.2 Sign-off
------------

`signoff run signoff/xbar_bank.toml -j 4 --only timing,layout` on final.odb and final.gds ended in SIGNOFF FAIL.
Its failing and open items are listed below.

============  ==================================================================================================
Check         Item and cause
============  ==================================================================================================
routing       10 markers and 4 shorts, all at the mouth of the right SRAM channel (section 3.2)
slack         setup func SS -19.5 ps (18 endpoints, from the output arbiter's select flop _18403_ through three
              placement buffers); hold func and shift SS -5.9 ps (2 endpoints in u_transit)
clocks        clock-pin slew at TT 102 ps against 60 (19 of 2,391 pins); port skew passes
electrical    slew at SS 430 ps against 320 on 20 pins, the worst on the cross-channel net _14037_/Y to _14040_/A2
parasitics    scan_tie_lo partly annotated: the net and its tie cell have the same name, which breaks the SPEF
power, ir     not run: Yosys refuses the final netlist because of the same name clash
pending       antenna, placement, grid, macros and corners pass every item but the pending row, which is stale
============  ==================================================================================================

The setup, slew and clock-slew misses all come from wires longer than the estimates at the tree: the clock and the
cross-channel nets detour through the band, so the tree built on M5 estimates was unbalanced by 60 ps once routed,
and repair on global-route parasitics did not see the detours in full. Timing and slew must be repaired again after
the placement fix of section 3.1, not by more margin.
