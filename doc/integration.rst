===============================
Pokeweed-XBAR integration guide
===============================

1 Design
========

Pokeweed-XBAR is one tile of the fabric chip's 4x4 crosspoint matrix. The chip broadcasts each input row to the four
tiles of that row through its row retiming station, and chains the four tiles of each output column over
neighbour-only links: cell out and transit in carry cells down the column, and NACK runs both ways. The tile is
xbar_tile, which holds eight copies of the hardened partition xbar_bank (u_bank0 to u_bank7, bank i serving output
column link i) and 56 SRAM macros in all. It runs at 1.0375 GHz (clk, 963.8 ps) with APB on pclk at 200 MHz.

The figures below come from release 1.0, run r18 (flow commit c99bae9, one make signoff from a clean checkout), unless
another run is named. Figures that rest on the SRAMs' typical-only timing views or on the statement of work's SRAM
power estimates are estimates. Release 1.0 is not signed off, and its open items are listed in section 10, with
the figures of run r19 (flow commit 5e4f015, the flow after the release), which judges the tile with the partition
declared as a hardened block. Run r24 (flow commit d9b99af) signed off the partition, with figures named in
sections 8.3 and 10. Run r25 (flow commit 1afa505) lays out the top again after the reset repair of commit 6c87bda.
Run r26 is release 1.1 (flow commit 3dbf5a4): run r25's partition and routed top, with the top's ECO and final stages
run again, signed off at both levels by `signoff run --release` (SIGNOFF PASS). Its routed top is the picture below,
and its one open item of the own analysis is in section 10.1.

.. image:: img/xbar_tile_routed.png

The build leaves the views listed below for each level in its folder under build/.

=============  =======================================================  ====================
File           Content                                                  Level
=============  =======================================================  ====================
final.gds      Layout, with the partition's GDS in the top's            xbar_bank, xbar_tile
final.def      Placed and routed design with fill                       xbar_bank, xbar_tile
final.v        Netlist without supply pins and fill                     xbar_bank, xbar_tile
final.spef     Parasitics extracted with the kit's rules                xbar_bank, xbar_tile
xbar_bank.lef  Abstract, M1 to M5 obstructed over the outline           xbar_bank
views/         Timing views at SS, TT and FF of the routed partition    xbar_bank
=============  =======================================================  ====================

The constraints of both levels are in constraints/ (functional and shift mode). The SRAM macros have no layout in the
kit and stay empty in the GDS, which holds filler cells but no metal fill. make handoff collects, for each level, the
GDS, a LEF abstract, Liberty views at SS, TT and FF (one session a corner), the final netlist, the SPEF (one RC model
serves every corner in the kit's extraction rules) and the SDC of each mode, with a manifest of their checksums, in
build/handoff/. The tile's abstract has the bounding box as its size, its obstructions follow the notched outline, and
its supply pins are the M8 and M9 straps. make pin-tables writes the pin order of both levels from the routed
databases into the two pin tables under doc/.

2 Outline
=========

The outline is a rectangle 1.2 times as tall as wide, less a notch at its southwest corner that holds the chip's row
retiming station. The die polygon of runs r13 to r18 is listed below (um, counterclockwise from the south end of the
notch's east edge).

======  =========  =========
Vertex  x          y
======  =========  =========
1       66.960     0.000
2       334.152    0.000
3       334.152    401.760
4       0.000      401.760
5       0.000      79.920
6       66.960     79.920
======  =========  =========

The bounding box is 334.152 x 401.760 um and the notch 66.960 x 79.920 um, which leaves a die area of 128,897 um2. The
derivation of both levels' outlines is given in "Pokeweed-XBAR floorplan" (Partition, Outline and Top level,
Outline). The notch holds no shape of the tile on any layer. Inside the die, an M6 routing obstruction 70 nm deep runs
along the notch's north edge (y 79.920 to 79.990 um), so that the tile's own via pads keep the 72 nm of M5 to M7
spacing that the edge asks; a row station's wires reach the north pins on M5 from below the edge.

3 Pins
======

3.1 Sides and layers
--------------------

Every signal pin lies on the die edge. Pins on a vertical edge are on M4 and pins on a horizontal edge on M5. The pin
groups of run r13 are listed below with the span of their centres.

=====================================  ======================  =====  ======================================
Pins                                   Edge                    Layer  Span (um)
=====================================  ======================  =====  ======================================
row_*[0]                               notch east, x 66.960    M4     y 7.212 to 23.052
row_*[1]                               notch east              M4     y 23.292 to 39.132
row_*[2]                               notch east              M4     y 39.372 to 55.212
row_*[3]                               notch east              M4     y 55.452 to 71.292
row_*[4]                               notch north, y 79.920   M5     x 7.164 to 19.836
row_*[5]                               notch north             M5     x 20.028 to 32.700
row_*[6]                               notch north             M5     x 32.892 to 45.564
row_*[7]                               notch north             M5     x 45.756 to 58.428
tin, cout, nack of links 0, 2, 4, 6    west, x 0               M4     y 93.660 to 112.812 for links 0 and 1,
                                                                      77.760 higher for each row above
tin, cout, nack of links 1, 3, 5, 7    east, x 334.152         M4     as links 0, 2, 4, 6 at the same heights
scan_in, scan_en, test_mode, APB in,   north, y 401.760        M5     x 104.796 to 173.436
presetn
pclk, clk, rst_n                       north                   M5     x 174.492, 175.548, 176.604
prdata, pready, pslverr, scan_out      north                   M5     x 177.660 to 229.404
=====================================  ======================  =====  ======================================

Each row port has 67 pins (row_data of that port, row_valid, row_soc and row_credit), and each column link 134
(tin_data, tin_valid, tin_soc, cout_data, cout_valid, cout_soc, nack_in and nack_out). The column link pins stand at
the height of the partition pins that they feed, so each reaches its partition by a straight M4 wire across the
4.32 um edge gap. The north edge pins lie over the spine (x 102.600 to 231.552).

3.2 Neighbours in the matrix
----------------------------

The pins of column link i stand at the same place in every tile. With the tiles of a column stacked at the tile's
height, the chip's wire from cout of link i in one tile to tin of link i in the tile below, and from nack_out below to
nack_in above, therefore runs about one tile height (401.76 um) along the die edge. Row ports 0 to 3 face the notch's
east edge and ports 4 to 7 its north edge, so the row station drives all eight from inside the notch.

4 Timing at the pins
====================

4.1 Budgets
-----------

Every budget is an external delay at the pin, counted from the mean clock arrival at the tile's own registers of that
clock (not from the clock pin). Inputs are driven by BUFx4_ASAP7_75t_R and outputs load 8 fF. Every minimum external
delay is 0. Setup uncertainty is 30 ps, and a tile's own share of a path is the period less the budget and the
uncertainty. The budgets in functional mode are listed below.

======================================  =======  ===========  ==========  ============================
Ports                                   Clock    Budget (ps)  Tile (ps)   Chip between two tiles (ps)
======================================  =======  ===========  ==========  ============================
row_data, row_valid, row_soc, rst_n     clk      340          593.8       -
row_credit                              clk      340          593.8       -
tin_*, cout_*                           clk      480          453.8       26.2
nack_in, nack_out                       clk      530          403.8       126.2
presetn, psel, penable, pwrite, paddr,  pclk     2,250        2,720       -
pwdata, prdata, pready, pslverr
======================================  =======  ===========  ==========  ============================

The row station's side of a row input is the budget itself, 340 ps from the clock arrival at the tile's registers to
the pin, and for row_credit the station has the same 340 ps from the pin to its register. A column link runs from one
tile's output to the next tile's input, and each tile may use its whole share. The chip then keeps twice the budget
less the period, plus the one uncertainty that the two shares count twice, for the wire between the tiles and for
any clock skew between them. For cell out and transit in
that is 26.2 ps for a wire of about one tile height (section 3.2). The pin-to-register delays that the tiles of run
r18 actually use on these ports are not measured, so the chip cannot yet count on more. NACK leaves 126.2 ps.

In shift mode both clocks run at 10 ns and every port takes 40% of the period (4,000 ps), counted from clk's mean
register arrival for the clk ports and from pclk's for the APB ports.

4.2 Timing met
--------------

The top's release sign-off run of run r26, with the budgets above and the partition's routed timing views, met setup
at SS with +17.2 ps and hold with +37.6, +20.1 and +1.7 ps at SS, TT and FF, in both modes; the partition's own run
met setup with +2.2 ps and hold with +0.8 ps at FF. Flat timing across both levels (make flat-timing), with the
partition's netlist and SPEF in all eight copies and the top's SPEF, met every corner and mode of run r26: setup
+2.2 ps at SS, hold +37.6, +19.5 and +0.8 ps at SS, TT and FF in func mode and +35.2, +20.1 and +0.8 ps in shift
mode. The worst hold path at FF is the partition's own worst scan path, in each bank; the top's worst input path is
row_data[137] into g_port[2].u_port.in_data[9] at +2.3 ps. The top's ECO repairs the hold of its clk data and scan
inputs with the inputs taken early by the partitions' lead over the top's mean register arrival at FF (26.4 ps in run
r26, section 5), since flat timing counts them from a register nearer the partitions' arrival than the top's own
timing does.

5 Clocks
========

clk and pclk enter on the north edge and are asynchronous to each other. The chip must deliver clk to every tile so
that the tiles' register arrivals line up with the row station's registers and with each other, since the budgets of
section 4 count from those arrivals. The insertion delays of run r26, from the clock pin driven by BUFx4_ASAP7_75t_R
to the arrival at the top's registers, are listed below (ps, extracted parasitics, flat timing of make flat-timing).

=====  ======  ======  ======  ======  ==================================
Clock  Corner  Mean    Min     Max     Note
=====  ======  ======  ======  ======  ==================================
clk    SS      558.9   518.0   589.9   7,149 registers, skew 71.9
clk    TT      419.8   387.3   444.1   skew 56.8
clk    FF      339.1   311.0   362.4   skew 51.5
pclk   SS      510.5   493.0   580.1   67 registers, 48.4 ps ahead of clk's mean
pclk   TT      355.0   346.2   387.0
pclk   FF      266.6   262.9   282.9
=====  ======  ======  ======  ======  ==================================

At SS, sign-off's clocks group read the port registers within 27.5 ps of clk's mean and 17.5 ps of pclk's, and at TT
a clock pin slew of 31.8 ps at worst (run r26).

Inside the tile the partitions' clock pins hang on a trunk of their own, and the top's register tree starts behind a
chain of delay buffers, so that the partition pins plus the partition's own insertion delay meet the top's mean
arrival. The partition's insertion delay from its clock pin is 261.8 ps at SS and 149.7 ps at FF in its routed
timing views (run r25). On the routed top the ECO stage measured the partitions' mean register arrival 29.9 ps ahead
of the top's at SS and 26.4 ps ahead at FF. Flat timing of run r26 read the banks' mean register arrival from
529.8 ps (u_bank7) to 538.7 ps (u_bank2) against 558.9 ps at the top, at SS; the 1,639 port registers of both levels
spread over 57.0 ps at SS and 53.2 ps at FF. A chip that times a tile's clk ports from the register nearest the
mean over both levels, as flat timing does, therefore counts from an arrival about 26 ps earlier than the top's own
mean, which the tile's input hold allows for (section 4.2).

6 Resets
========

rst_n resets the clk domain and presetn the APB interface. Both are synchronous, active low and timed like data:
rst_n with the row station's budget of 340 ps, presetn with the APB budget. The chip's reset controller must
synchronize both and release rst_n to all sixteen tiles at the same clk edge, because the cell-time phase and the age
stamps restart at the release and compare across tiles only then. presetn alone leaves cells, configuration and
counters as they are.

Edge R is the first clk edge that samples rst_n high, and Q the first pclk edge that samples presetn high. The first
transfer that each port takes after a reset is listed below, from "Pokeweed-XBAR ports and registers" (Resets) and
"Pokeweed-XBAR tile top level" (First transfers).

===================================  =================================================================================
Port                                 First transfer after the reset
===================================  =================================================================================
row_* (start of cell)                Sampled at edge R + 8
row_credit                           Earliest pulse sampled by the station at edge R + 11
tin_* (start of cell)                Accepted from edge R + 12. nack_out falls after R + 8, so an upstream tile that
                                     obeys it starts its first transit cell at R + 20 at the earliest.
APB to a clk-domain register         Setup phase sampled at least four pclk edges after edge R + 8. If pclk stops
                                     during the reset, "Pokeweed-XBAR ports and registers" (APB accesses during the
                                     main reset) gives the first transfer.
APB after presetn                    Setup phase sampled at edge Q + 1
===================================  =================================================================================

Let L be the first clk edge that samples rst_n low. row_credit is 0 at every edge from L + 2 until its first pulse
above, and a pulse that the station samples at edge L or L + 1 returns a credit of a cell from before the reset. From
edge L + 8 until edge R + 8, the tile holds cout_valid and cout_soc at 0 and nack_out at 1, and accepts no cell on any
row or transit port. Cells in the tile when rst_n falls are lost. The tile's bench holds rst_n low for two edges or
more. A one-cycle pulse is not covered and may leave an event counter at 1 (section 10), so the chip should hold
rst_n low for at least two edges.

An APB access to a clk-domain register whose setup phase is sampled at least four pclk edges after edge L, and
before edge R, completes with pslverr = 1 and has no effect. An access set up later, but before its first transfer
in the table, completes either so or normally with its effect, never both. An access in progress when rst_n falls
never hangs. It can end with pslverr = 1 although it was served, and a write so served is undone by the reset. ID
answers normally.

7 Scan
======

The tile has sixteen scan chains, stitched by location after global placement, each passing through the top's
flops and then through one chain of a partition. Chain 2i + k enters at scan_in[2i + k], runs through top flops,
continues through chain k of u_bank<i> and leaves at scan_out[2i + k]. The chains of release 1.1 (stitched in run
r25, unchanged in run r26) are listed below.

=======  =========  ===============  =====  ==============================================================
Chains   Top flops  Partition flops  Total  Note
=======  =========  ===============  =====  ==============================================================
0 to 14  451        1,191            1,642
15       450        1,191            1,641  One lockup latch where the chain passes from pclk to clk flops
=======  =========  ===============  =====  ==============================================================

In shift mode scan_en and test_mode are 1, and clk and pclk both run at 10 ns (100 MHz), in phase from one tester
source. A load of the longest chain takes 1,642 shift cycles. The clock gates are ICGx1 cells whose SE pin is driven
by scan_en. In functional mode scan_en and test_mode must be held at 0.

A marked pattern was shifted through every chain of the final netlists of run r26 (make scan-flush-bank-final and
make scan-flush-tile-final): 2 chains of the partition and all 16 of the tile pass.

8 Supply
========

8.1 Bumps and mesh
------------------

The tile is fed from VDD and VSS bumps on the M9 straps of its supply mesh. Each rail has bumps on a 50 um square
grid, the VSS grid offset by 25 um in x and y from the VDD grid, and a bump is kept where its 16 um pad lies inside the
die and clear of the notch. Runs r13 to r26 have 54 VDD and 41 VSS bumps, fed at 285 points on the M9 straps under their pads
(signoff/xbar_tile.bumps.toml, generated from build/xbar_tile/bumps.csv). M8 (horizontal) and M9 (vertical) straps
are 1.6 um wide, each rail's straps are 6 um apart, and the two rails 3 um apart. The mesh reaches each partition's M5
straps and each input buffer's own M5 straps by via stacks.

8.2 Power and current
---------------------

The power figures on record are listed below, from sign-off's power analysis at TT (0.7 V) with the activity of the
bench's sustained workload.

=========================  ============  ==========  ====================================================
Part                       Power (mW)    Run         Note
=========================  ============  ==========  ====================================================
Top's own cells and SRAMs  72.8          r18         Partitions draw nothing in the top's analysis
One partition              30.6          r18
Tile                       about 318     r18         72.8 + 8 x 30.6, an estimate
Tile                       317.9         r19         Each partition counted with its own run's power
One partition              30.62         r26         Release 1.1, the partition's release run
Tile                       317.95        r26         Release 1.1, each partition counted with its own run's power
=========================  ============  ==========  ====================================================

At 0.7 V the tile draws about 454 mA on each rail, on average about 8.4 mA a VDD bump and 11.1 mA a VSS bump. SRAM power includes the statement of work's estimates (2.0 mW per
256x64, 0.4 mW per 64x28 and 1.0 mW per 64x64), so the figures are estimates.

8.3 Static drop
---------------

The static drop limit of 3% per rail is shared between the levels, since their drops add: 0.5% inside a partition and
2.5% at the top. The measured drops are listed below.

=========  ============================  ==========  =====================================================
Level      Drop                          Limit       Run
=========  ============================  ==========  =====================================================
xbar_bank  0.38% VDD, 0.45% VSS          0.5%        r18 (sign-off ir)
xbar_tile  1.42% VDD, 2.14% VSS (15 mV)  2.5%        r18 (sign-off ir), partitions at 0 W
xbar_tile  3.10% VDD, 3.86% VSS (27 mV)  2.5%        r19 (sign-off ir), at the partitions' centre nodes
xbar_bank  0.383% VDD, 0.456% VSS        0.5%        r24 (sign-off ir)
xbar_tile  2.05% VDD, 2.26% VSS          2.5%        r24 (sign-off ir), partitions' M8 straps, centre nodes
xbar_tile  1.93% VDD, 2.10% VSS          2.5%        r24 (make ir-pins), at the partitions' pin straps
xbar_bank  0.383% VDD, 0.456% VSS        0.5%        r26 (sign-off ir), release 1.1
xbar_tile  2.048% VDD, 2.264% VSS        2.5%        r26 (sign-off ir), release 1.1, centre nodes
xbar_tile  1.925% VDD, 2.098% VSS        2.5%        r26 (make ir-pins), at the partitions' pin straps
=========  ============================  ==========  =====================================================

From run r24 each partition has M8 straps of its own in the top's grid, every 1.2 um of each rail, and make ir-pins
draws each partition's current at its pin straps in the shares of its own run. The drops through the pins add to
2.314% on VDD and 2.555% on VSS with the partition's own in run r24, and to 2.308% and 2.555% in run r26 (make
ir-split, limit 3%); make ir-pins' own validation misses on VSS (section 10.1).

The worst drops add to 2.593% against 3% (make ir-split on run r18's two reports). The analysis holds every bump at the nominal supply, so any drop ahead of the bumps belongs to the chip.
Run r18's top analysis drew no current for the partitions; run r19's draws each partition's whole current at one
node at its centre (section 10).

9 Layers
========

The layer use over the tile's outline is listed below.

=======  ======================================================================================
Layer    Use
=======  ======================================================================================
M1, M2   Rails and signals at both levels
M3       Signals at both levels
M4       Signals at both levels, partition pins, pins on the vertical die edges
M5       Signals at both levels, supply straps, partition supply pins, pins on horizontal edges
M6, M7   Top signals, which cross the partitions here
M8, M9   Supply mesh only, fed from the bumps on M9
=======  ======================================================================================

The tile therefore leaves no routing layer free over its outline. Chip wiring must go around the tile or through the
notch, which holds no shape of the tile on any layer. The gaps between the M8 and M9 straps (1.4 um) are not kept free
for chip signals.

10 Known limits
===============

10.1 Open misses
----------------

Both levels are signed off (SIGNOFF PASS in `signoff run --release`, run r26). The one miss that stands in
signoff/pending after run r26 is in the project's own drop analysis, not in sign-off:

=======================  ===============================================================================
Item                     Miss
=======================  ===============================================================================
Own drop analysis        make ir-pins reads VSS 0.155 points above sign-off with each partition on its
                         centre node (2.420% against 2.264%), over its tolerance of 0.15. Per partition it
                         agrees within 1.6 mV except at u_bank3 on VSS (9.63 against 13.62 mV). Its figures
                         at the partitions' pins (1.925% and 2.098%) therefore carry that uncertainty;
                         sign-off's own figures (2.048% and 2.264% against 2.5%) pass
=======================  ===============================================================================

Flat timing across both levels, which missed hold at FF by 4.4 ps in run r25, passes in run r26 at SS, TT and FF in
both modes (hold at FF +0.8 ps, inside the partitions).

10.2 Gaps in the analysis
-------------------------

The following are not covered by the figures above.

* Up to run r18 the top's sign-off configuration named the partition's Verilog netlist under its [[macro]] netlist
  key, which names a SPICE netlist for lvs, so sign-off took the partition for no hardened block: its levels check
  had nothing to judge and every partition drew 0 W in the top's power and drop analysis. Release 1.0's top verdict,
  SIGNOFF PASS in its second run, rests on that declaration.
* Run r19 declares the partition as a hardened block. The drop analysis then draws each partition's 30.6 mW at one
  node at its centre, where the partition takes its supply through 18 M5 pin shapes across its outline, and reads
  3.10% and 3.86% there. The top's own cells and SRAMs read at most 1.43% on VDD and 2.17% on VSS in the same
  analysis. The drop at the partitions' pin shapes is not measured.
* The tile's pin-to-register delays on the column links, and so the slack left to the chip's link wire beyond the
  26.2 ps of section 4.1, are not measured.
* The reset-width rule (two clk edges, section 6) is the specification's; a one-edge pulse is refused by the bench,
  not by the design.
* The SRAMs have typical-only timing views, which take a 10% derate at every corner.
* The timing views come from write_timing_model, which leaves set_timing_derate out. The partition's views
  (flow/abstract.tcl) and the top's hand-off views (make handoff) are corrected for it by one procedure
  (flow/view_derate.tcl). From run r21 each input's setup and hold constraints carry its derate, taken as the
  difference of its worst slacks with and without the derates. The constraints are still taken at zero clock slew
  at the clock pin. On run r22's routed partition a clock slew of 27 ps at SS cost up to 10.0 ps of input hold slack
  (wr0_data[57]), and 15 ps at FF cost 3.7 ps. The top's own timing of those inputs reads that much better than flat
  timing.
* The top derates each clock-to-output arc of a partition view as one cell arc, with its own 0.95 and 1.05. A trial
  in sta and openroad on run r22's placed view read acc_hi at 1.05 and 0.95 times its table, and a -clock derate
  left it alone. Flat timing derates each cell and wire inside the partition instead, and takes the early path
  with the library's smaller pin capacitances, so the early arrival lies further below the late one than the top's
  two derates allow. One table cannot serve both, and no Liberty form that OpenSTA reads by default gives an arc a
  second table (a second timing group on the same pins was ignored, and ocv_derate and LVF tables left the delay
  unchanged). Each arc is therefore a table of clock slew (0 to 80 ps) by load, read at the view's output pin
  capacitance plus the load, whose values follow the check that binds at the view's corner. The SS view takes the
  late arrival with the partition's derates divided by 1.05, so the top reads setup as flat timing does. The TT and
  FF views take the early arrival divided by 0.95, so the top reads hold as flat timing does. The other check then
  reads on the optimistic side by the figures below, and only flat timing reads it with both levels' derates.

The table below compares the top's reading of every partition output (76 outputs, rise and fall) with the flat
reading, at 8 fF and at the clock slew that the top's tree gave the partition pins (27, 19 and 15 ps at SS, TT and
FF). The earlier views are those of release 1.0's flow on run r22's routed partition, the corrected views those of
flow/view_derate.tcl on run r23's. The flat reading takes the same partition's netlist with its derates and SPEF. A
positive figure is a later reading in the top.

======  ==================  ==================  ==================  ==================
Corner  Late, earlier view  Early, earlier      Late, corrected     Early, corrected
======  ==================  ==================  ==================  ==================
SS      +7.9 to +19.8 ps    +28.1 to +39.4 ps   -0.4 to +0.5 ps     +19.5 to +31.3 ps
TT      +6.6 to +12.8 ps    +19.8 to +26.4 ps   -23.0 to -14.4 ps   -0.1 to +0.5 ps
FF      +5.7 to +9.4 ps     +15.4 to +19.5 ps   -17.3 to -11.2 ps   -0.2 to +0.2 ps
======  ==================  ==================  ==================  ==================

With the earlier views the top read hold on the partition outputs up to 39.4 ps better than flat timing at SS
(scan_out[1]) and 19.5 ps at FF, and setup up to 19.8 ps worse. With the corrected views the top reads setup as flat
timing does at SS and hold as flat timing does at TT and FF, hold up to 31.3 ps better at SS (cout_data[59]), and
setup up to 23.0 ps better at TT and 17.3 ps at FF (cout_data[59]). The readings within 0.5 ps of zero come from
interpolation between the table's loads. The earlier statement of this limit, from run r20 at FF, left out the top's
own derate on the arcs.

10.3 Limits of the design
-------------------------

A low transit cell that waits while local high cells fill the output holds its slot. Once low transit cells fill the
transit buffer, nack_out also stops the high cells of the tile above, since one NACK wire cannot tell the priorities
apart. A cell that waits 2048 or more stamp steps compares as younger than a new cell, which is 2048 cell times
(about 15.8 us) with gstep 0 and 32,768 cell times with gstep 4.
