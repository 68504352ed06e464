===============================
Pokeweed-XBAR partition routing
===============================

1 Design
========

The bank partition (xbar_bank) is taken from its placed database to a routed database, a netlist, a DEF and a GDS
by four OpenROAD scripts and one KLayout script, driven by mk/route.mk. Each stage reads the database of the stage
before from build/xbar_bank and writes a new one beside it. Every OpenROAD run uses 4 threads (THREADS=4), and the
detailed router runs with the same count.

The stages are listed below.

===============  =====================  ==========================================================================
Database         Script                 Step
===============  =====================  ==========================================================================
6_cts.odb        cts.tcl                clock tree, SRAM clocks on the register tree, setup and hold repair at SS
                                        and FF, detailed placement
7_grt.odb        route.tcl (global)     global route on M2 to M5, repair on global-route parasitics, antennas
8_route.odb      route.tcl (detail)     detailed route on M2 to M5
final.odb        final.tcl              fill, supply connections, final.def, final.v, extraction and timing
final.gds        gds.py                 KLayout stream with the platform's layer map and cell GDS
===============  =====================  ==========================================================================

flow/stage_timing.tcl holds the two report procedures that the stages share: worst slack, TNS and failing endpoints of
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

The trunk is built without the builder's double-spacing rule (-apply_ndr none), see section 3.

3 Routing
=========

Global routing uses M2 to M5 for signals and M4 to M5 for clocks, as the platform does, with a layer adjustment of
0.10. Repair on global-route parasitics (repair_design, setup and hold) follows, each with an incremental global
route. ASAP7's technology LEF has no antenna rules and the kit no diode cell, so repair_antennas and check_antennas
find nothing. Detailed routing runs up to 64 iterations on the same layers.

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

The make targets of this part of the flow are listed below.

==============  ===================================================================================
Target          Result
==============  ===================================================================================
cts-bank        build/xbar_bank/6_cts.odb, 6_cts.rpt, 6_cts_skew.rpt, 6_cts_paths.rpt
route-bank      build/xbar_bank/7_grt.odb, 7_grt.rpt, 8_route.odb, 8_route.rpt, 8_route_drc.rpt
final-bank      build/xbar_bank/final.odb, final.def, final.v, final.spef, final.rpt, final.gds
clean-route     removes the files above
==============  ===================================================================================

6 Run record
============

RESULTS
