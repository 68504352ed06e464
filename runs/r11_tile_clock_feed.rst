=========================================================
Run r11: top level with centred rows and SRAM clock feed
=========================================================

1 Purpose
=========

The top was rebuilt on a new machine from committed files, with the changes that run r09's misses called for, and
taken to GDS on the partition of run r10, at 7 threads with SS and FF loaded. Synthesis and the outline reproduced
run r09's (334.584 x 401.760 um, 95 bumps). Excerpts of the stage reports are in runs/excerpts/.

2 Changes
=========

=====================================  ===========================================================================
Miss                                   Change
=====================================  ===========================================================================
Channel over the last row 12.15 um     The rows now stand in the middle of the height that the outline leaves
(run r09, make targets)                them, on the 2.16 um step: 10.80 um under the first row and 9.99 um over
                                       the last. The floorplan stops with an error if either exceeds 12 um.
Shift hold -89.2 ps at SS on           In the flow's constraints scan_in also has a hold-only input delay against
scan_in[15] to a pclk register         pclk, so that hold repair sees the path that the shift mode times; its
(run r09, sign-off slack)              setup to pclk stays false, as before.
Clock slew of the input-buffer         First tree of this run: a single BUFx12f beside the nearest register leaf
SRAMs                                  drove each SRAM 108 to 112 um away, and those clock pins read 295 to
                                       303 ps at SS on the global routes. Pins over 50 um from every leaf are now
                                       reached by repeaters at most 40 um apart (two for ports 6 and 7, one for
                                       port 4). The partition's tree database is unchanged by this (compared byte
                                       for byte).
Wide clock leaves, second repair       Shared with the partition (run r10): four top leaves were split at the
                                       tree stage, and slew and load are repaired again on the fresh global routes.
=====================================  ===========================================================================

3 Results
=========

The figures after each stage are listed below (ps at SS unless named; the tree column uses placement parasitics and
the early partition views, the route column the global routes after the last repair, the final column the extracted
database with the routed partition views).

=============================  ==========  ==========  ==============  ==========
Item                           Run r09     Tree        Global route    Final
=============================  ==========  ==========  ==============  ==========
Clock insertion, SS (mean)     482.2       571.0       584.7           484.1
Clock skew at registers, SS    60.7        84.1        94.9            79.8
Setup WNS, SS                  +3.5        +13.6       +0.7            +11.5
Hold WNS, SS                   +15.1       +31.3       +36.5           -3.6
Hold WNS, FF                   +2.2        +12.0       +2.7            -1.7
Hold buffers                   1,571       1,667       1,667 + 72      -
Router markers                 0           -           -               1
Cells without fill             53,113      53,369      53,456          53,440
=============================  ==========  ==========  ==============  ==========

The tree stage split four leaves, put one delay buffer ahead of the register tree (the partitions were 32.7 ps late
with none, -18.5 ps left) and eleven ahead of the pclk tree (358.2 ps ahead with none, 6.5 ps left). The register
skew at the tree stage rose from 54.5 ps in run r09 to 84.1 ps; its cause was not analysed in this run. On the
global routes the worst clock sink slew was 124.9 ps at SS, at the inputs of the leaf buffers on
clknet_5_14_0_clk_regs, the net that also feeds the SRAM clock buffers of port 5 and the repeater chains of ports 6
and 7: the chains' first repeaters stand a third of the way to the SRAM, so that net carries their wires too.

Detailed routing took 4,332 s at 7 threads, beside the partition's, and left one marker: M5 spacing between
row_data[481] and the die's edge at the top of the notch (58.22, 79.92 um), where the row-station pins stand.

On the routed partition views the ECO stage measured the offset between the levels at +0.7 ps at SS and needed no
Vt swap. The final figures use the flow's own constraints (scan_en and test_mode free, so that shift paths are timed
too). At FF the two hold misses are -1.2 ps into a repeater-fed input-buffer SRAM (g_port[7], from in_valid) and
-1.7 ps on the new hold-only check of scan_in[15] against pclk into u_apb_regs.prdata[31]; the repair on the global
routes had met both, and the routed wires took the last few ps. The one miss at SS, -3.6 ps, was not traced, since
the stage's path report covers FF for hold. The ECO stage swaps Vt for setup only. The final database holds
13,734 taps and 2,166,433 fill cells.

4 Sign-off
==========

A timing run, `signoff run signoff/xbar_tile.toml --only slack,clocks,electrical -j 8`, was stopped after its SS
corner. The whole run, `signoff run signoff/xbar_tile.toml -j 8 --record`, was then made on this database (with the
partition's run r10 views and report) and took 3 h 16 min; its excerpt is runs/excerpts/r11_xbar_tile_signoff.txt.
It ended in SIGNOFF FAIL with 21 groups passed, among them bench, equivalence, crossings, gate-level runs, mutants,
LVS, electrical, parasitics, corners, power (72.9 mW), grid and placement. Its figures are listed below.

=============  ==========================================================================================
Group          Figure
=============  ==========================================================================================
slack          func: setup +11.7 ps at SS, hold -1.2 ps at FF on one endpoint (g_port[7] in_valid to its
               input buffer's wen_in); shift: hold -88.6 ps at SS, -30.6 ps at TT on scan_in[15] to
               u_apb_regs.prdata[31]/SI, and -3.8 ps at FF on three pclk to clk D paths
clocks         passed; mean register arrival at SS 484.1 ps for clk and 561.6 ps for pclk
ir             passed, 2.14% (15.0 mV) against 2.5%
routing        one M5 spacing fault between a row_data pin's wire and the notch's edge
drc            two M4.S.1 faults at (36.06, 342.38) um, inside partition u_bank6 at its east channel mouth,
               where run r10 left its faults; the deck ran on 279 of 1,394 windows
constrained    clk to pclk: no bound on the paths into u_apb_regs.prdata[31]/SI (the false path from scan_in
               to pclk in func mode)
exceptions     two set_case_analysis without reason and three false paths that match no path, at line
               numbers of the constraint file as run; the file was changed while the run went on (the
               flow's clk and pclk hold checks), and the exception audit read the changed file, so these
               two items are not a finding on either version alone
levels, ir,    passed, with their pending rows still listed, so each failed on its stale row
clocks,
record
=============  ==========================================================================================

The shift miss is run r09's, on the neighbouring bit. The shift mode times scan_in against clk's mean register
arrival, while the pclk registers' mean arrival was 77.5 ps later at SS, and that register's 160 ps later. The flow's
hold-only check of scan_in against pclk referenced pclk's own arrival, so it saw the path as met (-1.7 ps at FF) and
did not repair it. The pclk delay chain is balanced at the tree stage, where the estimate of the clk tree, with the
kit's M5 capacitance, was 571 ps against 484 ps extracted. Run r13 takes both causes on.
