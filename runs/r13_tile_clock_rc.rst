==============================================
Run r13: top level with measured clock wire RC
==============================================

1 Purpose
=========

Run r11's whole sign-off run left the top with hold misses in shift mode (scan_in[15] into a pclk register, -88.6 ps
at SS) and a router fault at the notch. This run rebuilt the top from synthesis on the partition of run r12, with the
changes below, at 7 threads with SS and FF loaded, in the build folder of run r12. Excerpts of the stage reports are
in runs/excerpts/.

2 Causes and changes
====================

=====================================  ===========================================================================
Miss of run r11                        Cause found and change
=====================================  ===========================================================================
pclk registers 77.5 ps behind clk's    The pclk delay chain is balanced against clk at the tree stage. There the
mean arrival at SS (sign-off clocks),  estimate of the clk tree, with the kit's M5 capacitance of 0.172 fF/um, was
shift hold -88.6 ps                    571 ps against 484 ps extracted: the extraction of the routed trunk nets
                                       (70 to 180 um of M5) gave 0.08 to 0.12 fF/um and 20 to 22 ohm/um. The
                                       top's estimates now use 20.5 ohm/um and 0.095 fF/um for clock wires
                                       (TILE_CLOCK_WIRE_RC); the partition keeps M5's figures, which its routed
                                       arrival matched within 15 ps.
The flow's hold check of scan_in       The flow's constraints now time the clk and pclk crossings for hold, as
referenced pclk, not clk               shift mode does (both clocks from one source), instead of a second input
                                       delay of scan_in against pclk; sign-off's functional mode keeps them false
                                       for hold.
No bound on scan_in into pclk SI       scan_in into a pclk register's SI was false in functional mode. It now
(sign-off constrained)                 takes one clk period with both clock latencies counted.
M5 fault at the notch corner           The notch's pin rows end 3 um short of the inner corner.
Row pitch with a 68.04 um partition    The partition of run r12 is one row taller. At a pitch of 79.92 um the
                                       channel under the first row came out at 12.96 um and the floorplan
                                       stopped; the pitch now leaves one 2.16 um step under the channel limit.
=====================================  ===========================================================================

The constraint file changed during this run. Placement read the file as it stood before this run's changes; setup on
the placed database was the same at all 18,854 endpoints under that file and the next one (compared by an own STA
run), since the change touches hold only. The tree, route and detailed route stages read the file with the clk and pclk hold checks and the
false path into pclk SI; the ECO and final stages read it without that false path and without a bound; the sign-off
run read commit c05c6c0's file, with the bound. The final report's one setup miss, -74.1 ps on scan_in[15] into
u_apb_regs.prdata[31]/SI, is that missing bound: the clock-level bound of one period ignores latency but not the
input delay's reference arrival.

3 Results
=========

The figures after each stage are listed below (ps at SS unless named; the tree column uses placement parasitics and
the early partition views, the route column the global routes after the last repair, the final column the extracted
database with the routed partition views).

=============================  ==========  ==========  ==============  ==========
Item                           Run r11     Tree        Global route    Final
=============================  ==========  ==========  ==============  ==========
Clock insertion, SS (mean)     484.1       479.5       598.1           503.2
Clock skew at registers, SS    79.8        74.7        93.4            81.6
pclk mean against clk, SS      +77.5       -9.6        -               -20.3
Setup WNS, SS                  +11.5       +11.2       +10.4           +12.4 (1)
Hold WNS, SS                   -3.6        +27.5       +26.3           +7.6
Hold WNS, FF                   -1.7        +13.4       +6.7            -3.6
Hold buffers                   1,667       1,400       -               -
Router markers                 1           -           -               3
Cells without fill             53,440      53,018      53,145          53,129
=============================  ==========  ==========  ==============  ==========

(1) Without the scan_in[15] path of section 2, which the final report reads at -74.1 ps.

The tree stage put one delay buffer ahead of the register tree (the partitions were 54.2 ps late with none, 12.5 ps
left) and nine ahead of the pclk tree (294.6 ps ahead with none, 9.6 ps left). On the global routes the clock
estimate rose to 598 ps, since the global route's estimate takes the kit's layer figures. Detailed routing took
3,835 s at 7 threads, beside the partition's, and left three M5 and M7 spacing faults between row_data pins of ports
6 and 7 and the die's edge along the notch's north edge (x = 44.3, 54.9 and 57.5 um): moving the rows off the corner
did not clear that edge. On the routed partition views the ECO stage measured the offset between the levels at
+2.8 ps at SS and swapped 2 cells to another Vt.

The own target scripts (`make targets`, runs/excerpts/r13_targets.txt) passed: the partition's utilization at its
final database is 63.1% (rows), the top's 54.1% (logic), the widest channel 10.80 um, and the SLVT shares 0.4% and
0.2%.

4 Sign-off
==========

`signoff run signoff/xbar_tile.toml -D build=b12 -j 8 --only placement,grid,macros,routing,power,ir,drc,lvs,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions,equiv,gatesim,structure,size` was made on the final
database, with the partition's run r12 views and report, and `--only levels` apart. Its excerpt is
runs/excerpts/r13_xbar_tile_signoff.txt. The groups that had reported when this record was written are listed below.

==========  =====================================================================================================
Group       Figure
==========  =====================================================================================================
slack       OPEN: func setup +11.3 ps at SS; shift hold +20.5 ps at SS and +11.5 ps at TT; hold -3.6 ps at FF on 4
            endpoints into the input-buffer SRAMs of ports 7, 6 and 3, in both modes
electrical  passed
drc         passed, on 279 of the die's 1,394 windows (run r11: two faults inside a partition)
lvs, power  passed
levels      passed on the partition's run r12 report, with its stale pending row listed
others      size, structure, equivalence, placement, gate-level runs, grid, parasitics, corners and macros passed
==========  =====================================================================================================

The pclk change did what it was meant to: the hold of scan_in into the pclk registers, which missed by 88.6 ps at SS
in run r11, now meets with 20.5 ps, and the pclk registers arrive 20 ps ahead of clk's mean on the routed database.
The four FF hold misses are on the input-buffer SRAMs' write inputs, which the global routes' estimate had left at
+6.7 ps or more at FF and the routed wires took below zero; the ECO stage does not repair hold.

The constraint groups were then judged apart, with `signoff run signoff/xbar_tile.toml -D build=b12 -D bank_views=
b12/xbar_bank/views --early b12/xbar_tile/5_place.odb`, on the placed database with the scan chains and commit
c05c6c0's constraints: sdc, constrained and exceptions passed (34,910 timed endpoints, 9 exceptions). They did not run
on the routed database.
