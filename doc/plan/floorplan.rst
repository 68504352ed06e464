===============================
Pokeweed-XBAR floorplan
===============================

1 Design
========

The tile is a rectangle 1.2 times as tall as wide, notched at its southwest corner for the chip's row retiming
station. Eight copies of the hardened bank partition (xbar_bank) stand above the notch in four rows of mirrored pairs
about a north-south spine. The right column holds the partition as drawn (R0) and the left column holds it flipped
about the north-south axis (MY), so every inner edge faces the spine and every outer edge faces the die edge. The strip
east of the notch holds the eight input ports with their 64x64 input buffers, and the allocator and crossbar at the
foot of the spine. The spine holds the two write-bus stages of every bank, the accept-flag stages and the clock trunk.

Every size below is derived from the cell areas measured on the synthesized netlists after scan replacement, and the
scripts compute them again on every run: flow/floorplan_bank.tcl for the partition and flow/floorplan_tile.tcl for the
top. Each table names the run that gave its figures. Lengths are in um.

2 Partition
===========

2.1 Outline
-----------

The four cell SRAMs and the two channels between them span the core from west to east along the north edge, so the
partition is exactly as wide as that row. No wire crosses the row on M2 or M4, so every west to east connection (write
data to the far pair, read data to the output arbiter, the queue logic) runs in the band south of it, and the height is
what gives that band its tracks. The height is sized from the measured cell area at a starting utilization of 52%, and
corrected once by the row area that the macros, halos and taps actually leave. Utilization is the standard-cell area,
taps included, over the core area less the macro and halo area, which is the area of the rows left after the halos cut
them. A first layout, 117 um wide and 58 um tall, left a band of 14 um under the SRAM row, and the descriptor SRAMs narrowed
its middle to 7 um. Its global route overflowed by 8,997 (section 6). The present layout leaves a band of 23.9 um.

The steps of the derivation in run r12 are listed below (um and um2). The cell SRAM is 16.72 x 42.00 and the
descriptor SRAM 14.63 x 6.00, each with a halo of 1.08.

=======================  ======================================================================  ==============
Step                     Rule                                                                    Result
=======================  ======================================================================  ==============
SRAM row                 4 x 16.72 + 2 x 15.12 (channels)                                        97.12
Die width                row + 2 x 0.54 = 98.20, up to the next 0.216 + n x 0.432                98.280
Blocked area             SRAMs with halos, 4 x 17.80 x 43.08 + 2 x 15.71 x 7.08                  3,289.7
First core height        (1,622.9 / 0.52 + 3,289.7) / 97.20 = 65.95, to the nearest row          65.88
Row area of that layout  rows left by the macros, halos and 979 taps                             3,079.0
Corrected core height    65.88 + (1,651.5 / 0.52 - 3,079.0) / 97.20 = 66.88, to the nearest row  66.96
Die height               66.96 + 2 x 0.54                                                        68.040
=======================  ======================================================================  ==============

The first step takes the cell area after scan replacement and before taps (1,622.9 um2, the final 1,651.9 less its
993 taps), and the correction the same area with the first layout's 979 taps (1,651.5 um2), which is the area that
the rows must hold at 52%. The measured areas and the outline of the final layout are listed below.

==========================================  ================
Item                                        Value
==========================================  ================
Standard-cell area after scan, taps incl.   1,651.9 um2
Macros: 4 x 702.2 + 2 x 87.8                2,984.5 um2
Row area                                    3,184.0 um2
Starting utilization                        0.519
Die                                         98.280 x 68.040
Core (0.54 margin on every side)            97.200 x 66.960
Band south of the cell SRAMs                23.9
==========================================  ================

The width steps by 0.432 um from an offset of 0.216 um. The width is then a multiple of the site width (0.054 um),
and is 0.024 um more than a multiple of the M5 pitch (0.048 um), so the M5 tracks and sites of a copy flipped MY land
on the same grid as those of a copy in R0. The height steps by the row height.

2.2 Macros
----------

As drawn, data enters on the west edge (write buses) and leaves on the east edge (cell out). All SRAM pins lie on the
west edge of the macro (M4), and the supply pins are horizontal M4 stripes, so only R0 and MY keep the supply pins
crossing the vertical M5 straps. The placement script finds the SRAMs by master name and sorts them by instance name.

The macro positions are listed below (as drawn).

====================  ================  ======  ==========  ======================================================
Macro                 Master            Orient  Pins face   Position
====================  ================  ======  ==========  ======================================================
u_cell_sram0          fakeram_256x64    MY      east        flush with the north and west core edges
u_cell_sram1          fakeram_256x64    R0      west        north edge, across a 15.12 um channel from u_cell_sram0
u_cell_sram2          fakeram_256x64    MY      east        north edge, back to back with u_cell_sram1
u_cell_sram3          fakeram_256x64    R0      west        north edge, across a 15.12 um channel, flush east
u_desc_sram (two)     fakeram7_64x28    R0, MY  west, east  south edge, centres 16.2 um apart, near the middle
====================  ================  ======  ==========  ======================================================

The cell SRAMs face each other in pairs across a 15.12 um channel, which holds their address and data registers and
leaves room for the hold buffers that the SRAM inputs need after the clock tree. The channel rows are 12.96 um long,
and each ends in a tap cell, since the end cap is the tap cell. Every macro sits at a y position on the M4 pitch,
which puts its pins on M4 tracks, and has a halo of 1.08 um, which cuts the rows and is the keep-out.

The macros obstruct M2 and M3 up to their edges. On an M3 track 0.027 to 0.032 um outside an edge an M3 wire is
legal, since half its width and its spacing make 0.027 um, but no V2 is, since the cut's half width (0.009 um), the
M2 enclosure along M2 (0.005 um) and the M2 spacing (0.018 um) make 0.032 um. The M3 tracks lie at 0.009 um plus a
multiple of 0.036 um, so u_cell_sram0's pin edge at 17.260 um had its first open track 0.029 um east of it, and the
one router marker of runs r19 to r21 was a V2 on that track. A macro whose pin edge leaves its first open track in
that window, or whose other edge does, therefore moves in x by the least shift that clears both edges and takes the
pin edge's first open track 0.034 to 0.038 um out, and stays within the core. The others keep their places, which
routed clean in those runs. Pin edges half a pitch from the tracks were tried first (run r22), and left four markers
at u_cell_sram2's pin edge, whose first open track was then 0.058 um out. The
floorplan script reads the figures from the technology and the track grid (flow/m3_window.tcl) and stops if any
macro edge is left in the window. The pin edges are listed below.

==============  ==================  ===================  ==================================
Macro           Pin edge as drawn   Pin edge placed      First open M3 track, pin side
==============  ==================  ===================  ==================================
u_cell_sram0    17.260 (east)       17.287               0.038 um out, was 0.029
u_cell_sram1    32.380 (west)       32.380               0.043 um out
u_cell_sram2    65.820 (east)       65.820               0.033 um out
u_cell_sram3    80.940 (west)       80.940               0.039 um out
u_desc_sram 0   32.508 (west)       32.515               0.034 um out, was 0.027
u_desc_sram 1   63.338 (east)       63.335               0.034 um out, was 0.031
==============  ==================  ===================  ==================================

Sign-off's drop analysis puts a descriptor SRAM's current on the centre of each of its M4 supply pins, so the drop
there is the M4 from the nearest M5 strap to the centre plus that strap's via. Each descriptor SRAM's centre therefore
stands in the middle of a VDD and VSS strap pair (section 2.4), and the two stand three strap pitches apart, with a
1.57 um gap between them that their halos cover. Back to back, their centres lay 2.1 and 0.5 um from a strap, and the
drop was 0.81% of the supply against the partition's 0.5% (run r10); apart, it is 0.45% (run r12). The rows beside
them end about 2.2 um past a strap pair.

2.3 Pins
--------

The partition has one pin order, which serves both orientations: all pins sit on M4 tracks of the west and east
edges, and MY leaves their y positions unchanged. They stand within the band south of the cell SRAMs, where their
wires can run east. The groups are listed below, from south to north within each edge.

=======  ====  ================================================================================  =====  ========
Edge     Side  Pins in order                                                                     Count  Pitch
=======  ====  ================================================================================  =====  ========
West     in    scan_in, scan_out, scan_en, test_mode, cfg_pos, cfg_gstep, ev_*, acc_hi, acc_lo,  153    3 tracks
               rst_n, clk, wr_tick, wr0/wr1 valid and soc, then wr0_data[b] and wr1_data[b]
               interleaved bit by bit
East     out   nack_out, nack_in, tin_valid, tin_soc, cout_valid, cout_soc, then tin_data[b]     134    3 tracks
               and cout_data[b] interleaved bit by bit
=======  ====  ================================================================================  =====  ========

Pins are 0.192 um long and 0.024 um wide. The M4 pitch is 0.048 um.

2.4 Power grid and layers
-------------------------

The partition routes on M1 to M5 (global route and abstract alike) and has no shape above M5. M1 and M2 carry the
rails, and M5 straps (0.12 um wide, VDD and VSS 0.072 um apart, 5.4 um pitch) run over the whole core, the SRAMs
included, where they drop vias onto the SRAMs' M4 supply stripes. The first VDD strap starts at 1.872 um, and the
floorplan places the descriptor SRAMs by that position, which the grid stage checks. The M5 straps are the
partition's supply pins. The LEF abstract obstructs M1 to M5 over the whole outline, so the top crosses the partition
on M6 and M7 only.

2.5 Placement blockage
----------------------

The channels' registers and the east pins pull logic to the mouth of the east channel, where the band was 75 to 85%
full against about 65% elsewhere and where nine in ten of run r10's router markers stood. A partial placement
blockage, at most 50% full, covers the band from 8 um west to 2.5 um east of the channel's west edge and from 11 um
below the band's top to 1 um above it. Global placement honours it; it is removed before detailed placement, which
would take it as a hard blockage. In run r12 the mouth routed clean, and 73 markers stood instead at the blockage's
west edge, round the strap pair at x = 55.9 um.

Those markers stood where the tree stage had filled the band most: its hold buffers on the transit buffer's scan
inputs and the upper levels of the gated branches' trees took a 10 um square there from 57% full after placement to
85%, and repair past 100%. A second partial blockage therefore covers the rest of the band between the channels and
the strip under the mouth blockage, at 80%, which the placer, scaling it by its own target density, turns into a band
about 47% full (38% after global placement in run r14, 45% in run r12). In run r14 the band's fullest square after
the tree stage was 87% full (run r12: 104%), the router left 1 marker, at the east channel's mouth, and the transit
buffer spread into the tops of both channels, where one gated branch now reaches both channels (its far register is
the port-skew miss of run r14).

3 Top level
===========

3.1 Outline
-----------

Above the notch stand four partition rows and the channels around them: one under the first row, three between rows
and one over the last. The row pitch is the partition height plus the widest channel allowed (12 um) less one 2.16 um
step, rounded down to that step, which is the step of the partition origins. The step left out keeps the channels
under the first row and over the last, which share the height that the snapped outline leaves, within the limit
too. The rows and channels fill four fifths of the tile height, which fixes the
tile height and, at 1.2, its width. The spine gets the width that the two columns and the edge gaps leave. The outline
would grow if that fell under 40 um, which is what the sixteen 66-bit write buses need in vertical tracks on M3, M5
and M7 at half use, but with partitions 68 um tall it comes out at 129 um. The notch is a fifth of the width and of the
height, rounded to the partition grid.

The steps of the derivation in run r13 are listed below (um). Heights step by 2.16 and widths by 0.432 from an
offset of 0.216, the grid of the partition origins.

==========================  ==============================================================  ==================
Step                        Rule                                                            Result
==========================  ==============================================================  ==================
Row pitch                   68.04 + 12.00 - 2.16 = 77.88, down to the 2.16 step             77.76
Channel between rows        77.76 - 68.04                                                   9.72
Height above the notch      4 x 77.76 + 9.72                                                320.76
Tile height                 320.76 / 0.8 = 400.95, up to the 2.16 step                      401.760
Tile width                  400.95 / 1.2 = 334.125, up to the width grid                    334.152
Spine                       334.152 - 2 x (4.32 + 98.28), at least 40                       128.952
Notch                       334.152 / 5 and 401.760 / 5, to the nearest step                66.960 x 79.920
Height left for the rows'   401.76 - 79.92 - 3 x 77.76 - 68.04                              20.52
outer channels
First row                   79.92 + 20.52 / 2 with the half to the nearest step (10.80)     90.72
Channel over the last row   401.76 - 90.72 - 3 x 77.76 - 68.04                              9.72
==========================  ==============================================================  ==================

The height is then 1.202 times the width. The resulting figures of run r13 are listed below.

=======================================  ==========================================
Item                                     Value
=======================================  ==========================================
Tile                                     334.152 x 401.760 (height 1.202 x width)
Notch (southwest)                        66.960 x 79.920
Die area                                 128,897 um2
Partition rows (lower edge)              90.72, 168.48, 246.24, 324.00
Row pitch and channel between rows       77.76, channel 9.72
Notch top to first row                   10.80
North margin over the last row           9.72
Edge gap (die edge to outer edge)        4.32
Left column (MY)                         x 4.320 to 102.600
Right column (R0)                        x 231.552 to 329.832
Spine                                    128.952 wide, x 102.600 to 231.552
Strip east of the notch                  x 66.960 to 334.152, y 0 to 90.72
=======================================  ==========================================

OpenROAD builds the die as the six-sided polygon itself: rows, taps and the power grid follow it, and no row stands in
the notch.

3.2 Partitions
--------------

Row r, counted from the bottom, holds bank 2r in the left column and bank 2r+1 in the right column. The crossbar's
outputs then leave the spine foot in bank order, and each spine row serves one even and one odd bank. The partition origins step by 0.432 um in x
and 2.16 um in y, which keeps their rows, sites, M4 pins and M5 straps on the top's grid in both orientations.

The placement of the banks is listed below.

======  ======  =====  ==============  ====================================
Bank    Row     Side   Orientation     Column links on
======  ======  =====  ==============  ====================================
0, 1    0       L, R   MY, R0          west, east die edge beside the bank
2, 3    1       L, R   MY, R0          west, east die edge beside the bank
4, 5    2       L, R   MY, R0          west, east die edge beside the bank
6, 7    3       L, R   MY, R0          west, east die edge beside the bank
======  ======  =====  ==============  ====================================

The partitions' vertical edges cannot be moved off the M3 window of section 2.2. The 0.432 um step is a whole number
of M3 pitches, so every partition edge lies in the same phase of the M3 tracks: each west edge (4.320 and 231.552 um)
has its first open M3 track 0.027 um out, on which no V2 is legal, and each east edge has it 0.045 um out. A shift by
less than a step would take the partitions' sites and M5 straps off the top's grid. The floorplan script lists the
edges, and the top's route is judged by its router markers beside them.

3.3 Strip and input buffers
---------------------------

The eight 64x64 input buffers are spread along the strip, one per bump cell, because together they draw about 54 mW
and a group at the notch would be a hot spot with bumps on one side only. The strip is cut into eight slots of equal
width (34 um), port i in slot i, with even ports in a low row and odd ports in a high row, so that neighbours in the
same row stand 68 um apart and neighbours across the rows about 50 um. Each buffer turns its pins towards the foot of the
spine, where the crossbar reads it: buffers west of the spine's centre line are MY, those east of it R0. A buffer
whose pin edge falls in the M3 window of section 2.2 moves in x as a partition SRAM does.

3.4 Pins
--------

Each top-level pin group lands on the edge given below.

================================  =======================  =====  ==================================================
Pins                              Edge                     Layer  Position
================================  =======================  =====  ==================================================
row_* of ports 0 to 3             notch, east edge         M4     port 0 lowest, 67 pins a port, spread evenly
row_* of ports 4 to 7             notch, north edge        M5     port 4 westmost, 67 pins a port, spread evenly
tin_*[i], cout_*[i], nack_*[i]    die edge beside bank i   M4     at the height of the bank pin that it feeds
clk, pclk, rst_n, presetn, APB,   north edge               M5     over the spine, clocks and resets in the middle
scan_en, test_mode, scan_in,
scan_out
================================  =======================  =====  ==================================================

The column links therefore reach their partition pins by a straight M4 wire across the 4.32 um edge gap. The two
notch rows end 3 um short of the notch's inner corner, since with 1 um the router left an M5 spacing fault between the
last north pin's wire and the die's edge there (run r11).

3.5 Layers
----------

The layer use of both levels is listed below.

=======  =====================================  ========================================
Layer    Partition                              Top
=======  =====================================  ========================================
M1, M2   rails, signals                         rails, signals
M3, M4   signals, pins on M4                    signals, pins on M4
M5       signals, supply straps and pins        signals, light supply straps, pins on M5
M6, M7   none                                   signals, crossing the partitions
M8, M9   none                                   supply mesh only
=======  =====================================  ========================================

3.6 Power mesh and bumps
------------------------

The top grid has M1 and M2 rails, M5 straps every 5.4 um, and a mesh of M8 (horizontal) and M9 (vertical) straps,
1.6 um wide, with each rail's straps every 6 um and the two rails 3 um apart. M6 and M7 carry only the via stacks from
M5 to M8, which leaves them to the signals that cross the partitions. Each input buffer has M5 straps of its own every
2.16 um across its M4 supply pins.

Each partition has M8 straps of its own, 0.48 um wide, with each rail's straps every 1.2 um from 0.85 um above its
lower edge, and the mesh's M9 crosses them. They drop a stack onto every M5 pin strap of their net, so that no point of
a pin strap lies more than 1.2 um from a stack. The pin straps are 0.12 um wide (3.9 ohm a um) and end 0.52 um inside
the partition. With the mesh's M8 alone, a stack every 6 um of each rail, the drop at the pins over the descriptor
SRAMs, most of it along the strap ends, was 6.36% of the supply on VDD (runs r22 and r23). The straps stay under
0.5 um wide, where M8 needs 0.04 um of spacing. From 0.5 um it needs 0.5 um, and from 1.0 um 1.0 um, on long parallel
runs. The vias
between M5 and M8 take a cut pitch of 0.078 um and those between M8 and M9 0.114 um, since pdngen's default arrays
break the cut spacing rules there. M8 and M9 get a resistance of 8.4e-3 and 8.9e-3 ohm a square before any drop
analysis.

The VDD and VSS bumps stand on 50 um square grids, the VSS grid offset by 25 um in x and y from the VDD grid, and each
bump is moved onto the nearest M9 and M8 straps of its own net, which over a partition are the partition's own M8
straps. A bump is kept where its 16 um pad lies inside the die
and clear of the notch, which gives 54 VDD and 41 VSS bumps on the outline of run r13. flow/bumps.tcl writes them,
after the grid is built, to build/xbar_tile/bumps.csv with one feed point a line, in the columns below.

======  ================================================
Column  Content
======  ================================================
bump    Bump name (VDD_0, VSS_0 and so on)
net     VDD or VSS
layer   M9
x_um    x of the feed point, on an M9 strap of the net
y_um    y of the feed point, on an M8 strap of the net
======  ================================================

3.7 Area without logic
----------------------

The strip and spine hold more area than the top's logic needs, since the outline is set by the four partition rows.
The top's logic is placed at a global placement density of 0.85, and its own connections then gather it at the foot
and along the middle of the spine, and beside the partitions' inner edges. Its utilization is measured on bins of
5.4 um (20 rows): the utilization of each bin, averaged with the logic area of the bin as weight, which is the
utilization that the average cell sees. Bins whose logic fills under 15% of their rows count as area without logic.

The areas at placement are listed below.

=======================================  ==============
Item                                     Value
=======================================  ==============
Row area of the top                      77,767 um2
Rows holding logic                       9,970 um2
Rows without logic                       67,798 um2
Top cell area after placement            5,704 um2
Utilization where logic is placed        0.515
=======================================  ==============

The regions are not fenced: the placer settles the logic at this density by itself. Averaged plainly over 10.8 um bins,
the same logic gave 0.35, 0.39 and 0.45 at placement densities of 0.60, 0.70 and 0.85.

4 Flow
======

The flow is one OpenROAD script a stage, driven by mk/pnr.mk, and each stage leaves a database in build/xbar_bank or
build/xbar_tile. The stages are listed below.

===============  ===================================  ================================================================
Database         Script                               Step
===============  ===================================  ================================================================
2_floorplan.odb  floorplan_bank.tcl, floorplan_tile   outline, scan replacement, macros, pins, taps
3_pdn.odb        pdn_bank.tcl, pdn_tile.tcl           power grid; at the top also build/xbar_tile/bumps.csv
4_gpl.odb        place.tcl (PLACE_STEP=global)        port buffers, timing-driven global placement, checks
5_place.odb      place.tcl (PLACE_STEP=detail)        repair_design, repair_timing at SS, detailed placement
===============  ===================================  ================================================================

The global placement step stops on a constraint that matches nothing, an unconstrained endpoint other than a scan
output (chains are stitched later), an unclocked register, a combinational loop or an unconnected supply pin. From
5_place.odb of the partition, flow/abstract.tcl writes the LEF abstract and one Liberty view a corner (SS, FF, TT), each
in its own session and from the constraints without set_driving_cell. The top reads the abstract and the SS view.
Clock and signal wires are estimated with the kit's layer values, clock nets on M5.

scripts/check_floorplan.tcl holds a database and the flow settings to these targets: the routing-layer limits of the
locked limits file, utilization, macro legality, orientation, pin side and keep-out, the partition grid and pin sides,
the notch, the channels and the share of scan flops. `make ci-flow` takes the partition through global placement,
runs that check, and then requires two bad inputs to be refused: tests/cases/xbar_bank_unmatched.sdc (a constraint on
a port that does not exist) and a top layer of M6 given to the check.

5 Make targets
==============

The make targets of this part of the flow are listed below.

==================  ================================================================================
Target              Result
==================  ================================================================================
place-bank          build/xbar_bank/5_place.odb, 5_place.rpt, 5_place_paths.rpt, placed.png
abstract-bank       build/xbar_bank/xbar_bank.lef, xbar_bank_ss.lib, xbar_bank_ff.lib, xbar_bank_tt.lib
place-tile          build/xbar_tile/5_place.odb, 5_place.rpt, 5_place_paths.rpt, placed.png
check-bank          floorplan check on the placed partition
check-tile          floorplan check on the placed top
ci-flow             partition through global placement, with the checks of section 4
==================  ================================================================================

6 Results at placement
======================

Timing is at the SS corner with ideal clocks and placement parasitics, with the derates and uncertainty of each
level's constraints. The flow's constraints leave scan_en and test_mode free, so that shift paths are repaired for hold
too, and so they also time scan_en at the functional period. The functional mode holds both at 0, as sign-off does.
The top reads the partition's SS timing view. Both levels were rebuilt from their netlists (`make clean-pnr`, then
`make place-bank abstract-bank check-bank ci-flow place-tile check-tile`, 30 minutes on 8 threads), and the top again
from its power grid on after the mesh change of section 3.6. The results are listed below.

=========================================  ==================  ==================
Figure                                     xbar_bank           xbar_tile
=========================================  ==================  ==================
Standard cells (taps included)             11,465              47,788
Scan flops (all flops)                     2,391               7,237
SLVT share                                 0.0%                0.0%
Utilization                                0.519 (rows)        0.515 (logic)
Worst slack, functional mode               +117.3 ps           +16.3 ps
Worst slack, flow constraints              +117.2 ps           +16.2 ps
Failing endpoints                          0                   0
Global route overflow (estimate)           59                  0
=========================================  ==================  ==================

The partition's overflow lies at the mouth of the channel between u_cell_sram0 and u_cell_sram1 (x 10 to 40 um,
y 20 to 30 um), where the channel's wires turn into the band.

In earlier runs on a larger top netlist (38,600 cells against 32,900 now), every failing endpoint of the top started
at the scan_en port (worst -110 to -134 ps with the flow constraints, 0 failing in functional mode). The flow's
constraints give scan_en an input delay of 40% of the period, and its buffer tree to about 7,500 loads took 300 to
420 ps of cell delay over 6 to 10 levels. On the present netlist the same paths meet, with as little as 1.6 ps to
spare in one run, so the top's scan enable stays the path to watch at the clock tree.

The first partition layout placed the cell SRAM row over 97 um of a 117 um wide partition, left a band of 14 um south
of it, and stood the descriptor SRAMs in the middle of that band. Its timing met (+106 ps), but global routing
overflowed by 8,997, almost all on M2 and M3 in the middle of the band, where every west to east wire had to pass.
The present layout (section 2.1) widens the band to 23.9 um and brought the overflow to between 14 and 59.

The run times on 8 threads are listed below.

====================  ==========  ==========
Stage                 xbar_bank   xbar_tile
====================  ==========  ==========
2_floorplan           10 s        12 s
3_pdn                 7 s         293 s
4_gpl                 55 s        770 s
5_place               19 s        44 s
Report and picture    151 s       123 s
Abstract (4 views)    29 s        -
====================  ==========  ==========

An early drop analysis of the top's VDD grid was run once by hand on the placed top, outside the flow: TT corner,
OpenROAD's default activity, bumps of 16 um on a 50 um grid as analyze_power_grid places them (-source_type BUMPS),
M8 and M9 at the resistances of section 3.6. The partitions' timing views carry no power, so their own current is
missing, and the SRAM estimates of the statement of work are not added. The results are listed below.

=================================================  ===========  =====================================
Grid                                               Worst drop   Worst place
=================================================  ===========  =====================================
M5 every 10.8 um, mesh every 10 um, bumps 50 um    3.43%        input buffers of ports 3 and 1
M5 every 5.4 um, mesh every 10 um, bumps 50 um     3.36%        input buffers of ports 3 and 1
M5 every 10.8 um, mesh every 10 um, bumps 40 um    3.43%        input buffers of ports 3 and 1
M5 every 5.4 um, mesh every 6 um, bumps 50 um      2.07%        input buffers of ports 3 and 1
=================================================  ===========  =====================================

The last grid was measured again on the flow's own placement with the same result (2.07%). The drop is local to the input buffers and falls with the number of mesh straps, and so of via stacks, over them,
not with the bump pitch. The last grid is the flow's. The partitions' current will raise the drop, so it must be run
again against the 2.5% share once the partitions' power is known.

The figures rest on placement parasitics, ideal clocks and the SRAMs' typical-only views, so they are estimates. Not
run at this stage: clock tree, routing, hold, the FF and TT corners, and sign-off's drop analysis.

7 Results after routing
=======================

Both levels were routed on this floorplan in runs r06 (partition) and r07 (top), and again in runs r08 and r09 on
commit bd8d696. In runs r08 and r09 the synthesized cell area of the partition fell by 0.27 um of core height, so the
scripts derived a partition one row lower and a smaller tile from the same rules. That outline is listed below.

=======================================  ==========================================
Item                                     Value (runs r08 and r09)
=======================================  ==========================================
Partition cell area after scan           1,651.8 um2
Partition row area and utilization       3,169.2 um2, 0.521
Partition die                            98.280 x 67.770
Tile                                     334.584 x 401.760 (height 1.201 x width)
Notch (southwest)                        66.960 x 79.920
Partition rows (lower edge)              88.56, 166.32, 244.08, 321.84
Row pitch and channel between rows       77.76, channel 9.99
Notch top to first row                   8.64
North margin over the last row           12.15
Spine                                    129.384 wide, x 102.600 to 231.984
=======================================  ==========================================

The final netlists of both levels were simulated together at gate level for the plane-0 write latency of every bank
(`make gate-latency`, Verilator). The latency is the same in every bank, because each bank's write bus has the same
two spine stages whatever the bank's row, so the floorplan adds no cycle to the far rows. The results of runs r08 and
r09 are listed below.

=====================================  ==================  ==================
Figure                                 xbar_bank           xbar_tile
=====================================  ==================  ==================
Utilization at the final database      62.2% (rows)        54.8% (logic)
SLVT share                             0.5%                0.1%
Widest channel                         -                   12.15 um (over the last row)
Write latency, plane 0, every bank     -                   8 cycles (limit 10)
Write latency spread over the banks    -                   0 (limit 0)
=====================================  ==================  ==================

In run r07 the channel under the first row was 12.96 um, and in run r09, with the first row's origin rounded down
from the notch height plus the channel, 8.64 um under the first row and 12.15 um over the last, since the free height
of 20.79 um was split unevenly. The rows now stand in the middle of that height on the 2.16 um step, and the
floorplan script stops if either side exceeds 12 um. In run r11 (commit d01abab) the rows' lower edges are 90.72,
168.48, 246.24 and 324.00 um, the channel under the first row is 10.80 um and every other channel 9.99 um; the
partition's utilization at its final database is 62.7% (rows), the top's 54.5% (logic), and the SLVT shares 0.7% and
0.2% (`make targets`).

In runs r12 and r13 (commits 0e22249 and c05c6c0) the partition came out one row taller (98.280 x 68.040 um), since
the descriptor SRAMs now stand apart (section 2.2), and the top's rows stand at 90.72, 168.48, 246.24 and 324.00 um
with 9.72 um between them and over the last row and 10.80 um under the first. The partition's utilization at its final
database is 63.1% (rows), the top's 54.1% (logic), and the SLVT shares 0.4% and 0.2% (`make targets`).

Each bank's plane-0 write latency on the final netlists is listed below, in cycles from the edge that samples beat 0
at the row pin to the edge that writes it into cell SRAM 0, both counted. `make gate-latency` simulates the top's
final netlist with the partition's final netlist in every bank; it ran on runs r08 and r09, on run r14 and on run r18,
the release run of release 1.0. Sign-off's gate-level runs of run r13 simulate the top's final netlist with the
partitions compiled from their RTL, and their latency run printed the figure of each bank.

====  ===========  ==========================  ===============================  =======================  ======================
Bank  Row, column  Runs r08 and r09            Run r13, sign-off gate level     Run r14                  Run r18, release 1.0
                   (make gate-latency)         (top netlist, partition RTL)     (make gate-latency)      (make gate-latency)
====  ===========  ==========================  ===============================  =======================  ======================
0     0, left      8                           8                                8                        8
1     0, right     8                           8                                8                        8
2     1, left      8                           8                                8                        8
3     1, right     8                           8                                8                        8
4     2, left      8                           8                                8                        8
5     2, right     8                           8                                8                        8
6     3, left      8                           8                                8                        8
7     3, right     8                           8                                8                        8
====  ===========  ==========================  ===============================  =======================  ======================

Every bank is within the limit of 10 cycles, and the spread over the banks is 0 in every run.
