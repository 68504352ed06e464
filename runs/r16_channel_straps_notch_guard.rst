==================================================================
Run r16: channel strap pairs, notch-edge guard, clock-path hold ECO
==================================================================

1 Purpose
=========

Both levels were rebuilt from synthesis on a new machine (build folder empty at the start), with three changes aimed at
run r15's misses: a VSS and VDD strap pair at each channel's outer row end of the partition (IR drop 0.59% against
0.5), an M6 routing obstruction along the top's notch north edge (5 router markers), and a clock-path step in the ECO
for the partition's last hold miss (FF -16.5 ps). Partition and top ran side by side, the partition at 7 threads and
the top at 8. Excerpts are in runs/excerpts/r16_*.

2 Partition
===========

2.1 Strap pairs at the channel row ends
---------------------------------------

The channel rows between facing SRAMs start at x = 18.360 um (west) and 66.906 um (east). The regular grid's pair
next to each of those row ends lies over the SRAM's halo, where no row runs, and the next pair 5 um in, so the cells at
the row end draw their current over 5 um of 18 nm M1 and M2 rail. Run r15's worst node (4.14 mV at
clkbuf_0__09985_, (67.5, 33.21) um) stood there.

=========================================================  ===============================================
Attempt (flow/pdn_bank.tcl)                                Detailed route
=========================================================  ===============================================
Pair 90 nm inside the row end, over the whole channel,     23 markers (17 shorts and spacing on M3 against
via stacks 4.83 and 4.88 um off the regular pair's         the new via stacks at the west channel's mouth,
(off the M3 and M5 track phase), commit 2293b9a            x 17.2 to 18.7 um, y 24.3 to 26.5 um), 1,605 s;
                                                           the reroute stage stopped on DRT-1231
Pair shifted a whole number of 0.144 um steps (the         6 markers, 947 s; 5 after the reroute stage
common M3 and M5 pitch) from the regular pair, 0.31 to
0.37 um inside the row end, from 2.7 um above the band
(no vias in the channel's mouth), commit f5852bc
=========================================================  ===============================================

The kept pairs stand at x = 18.672/18.864 um and 67.272/67.464 um (VSS/VDD), y 27.0 to 67.5 um, 225 to 228 vias each.
The partition's static drop fell from 0.59% to 0.38% of VDD (sign-off ir; 2.67 mV worst).

2.2 Hold at FF: the clock path of a split leaf
----------------------------------------------

The routed database read FF hold -27.9 ps on the same scan path as run r15: u_transit.data[0][495] QN through one
HB4 delay cell to u_transit.data[2][175] SI. Every cell of the data path and the launch clock is already RVT. The
capture clock comes through clkbuf_split_13 (88.7 ps of delay for a 0.6 fF load), a copy of a leaf buffer that the
tree stage's leaf split (flow/clock_split.tcl) placed at its one far sink and fed from the parent net, 50 um away; its
input slew comes from that wire and the parent's 48.9 fF of load. The ECO's clock-buffer step swapped that buffer to a
faster Vt (commit 33aa5ce) and now climbs to the buffers and the clock gate above it (commit f5852bc):

===========================================  ===============  =======================
Swap                                         FF hold (ps)     SS setup (ps)
===========================================  ===============  =======================
clkbuf_split_13 R -> L -> SL                 -27.9 -> -14.7   +1.1
clkbuf_2_3_0__09994_ R -> L -> SL            -14.7 -> -6.8    +1.1
clkbuf_0__09994_ R -> L -> SL                -6.8 -> -2.9     +1.1
_18089_ (ICGx4) R -> L                       -2.9 -> +0.4     +1.1
===========================================  ===============  =======================

The cause stays in the tree stage: a leaf split whose far group is one register puts the copy at that register and
hangs it on the parent's net. Placing the copy beside the original buffer, so that it drives the long wire itself,
would take the load and the slow edge off the parent; that change reaches the partition's tree and so the top's early
views, and was not kept. It was tried on this run's placed partition in a separate build folder, judged at global
route (flow/clock_split.tcl with the copy left at the buffer's old place and the buffer moved to its near group):

=====================================  ==============================  ==============================
Last global-route figures              Kept (copy at the far group)    Trial (copy at the old place)
=====================================  ==============================  ==============================
Clock at SS: max, skew                 416.2 ps, 148.5 ps              445.6 ps, 176.0 ps
Setup at SS                            -32.7 ps on 4                   -85.5 ps on 3
Hold at FF                             -43.4 ps on 1                   -23.3 ps on 4
Worst clock sink slew                  40.5 ps at SS                   229.8 ps at SS (a split leaf)
=====================================  ==============================  ==============================

The trial moved the miss rather than removing it, cost 53 ps of setup and left a split leaf far over the clock
slew limit, so it was stopped before detailed route and
the flow keeps the split as it was; the ECO's clock-path step above closes the hold miss on the routed database.

2.3 Sign-off
------------

`signoff run signoff/xbar_bank.toml -j 5 --record` on the final database: SIGNOFF OPEN, 25 groups passed, open under
pending rows: routing, lvs and electrical. Figures: setup +1.1 ps at SS, hold +0.4 ps at FF, static drop 0.38%, power
30.6 mW, cell area 1,995.7 um2, 10,479 synthesized cells; recorded in runs/signoff.csv. clocks (port skew), slack and
ir pass.

Open:

- routing: 5 router markers at SRAM pin edges: M2 and M4 spacing and an M4 end-of-line between the wires of _00662_
  and net1341 and u_cell_sram0 (its pin edge and its M4 VDD shape) at (17.26, 32.07 to 32.75) um, and an M3 short
  between net870 and net924 at (65.89, 25.42) um beside u_cell_sram2. lvs shows the same short.
- electrical: 326.5 ps of slew at SS against 320 at _15496_/B, driven by _15495_ (NAND2x1, already swapped to SLVT by
  the ECO) over a long two-pin net. The ECO changes Vt only; a larger driver needs the routing stages.

3 Top
=====

3.1 Notch north edge
--------------------

The markers of runs r11 to r15 stood between a VIA56 or VIA67 pad and the region outside the die: the router took the
first M6 track above the edge (y = 80.016 um) for the step up from the M5 pins, and the pads reached 79.989 um, 69 nm
from the edge. M5, M6 and M7 ask 72 nm of spacing to a shape 25 nm wide or more (the wide row of their spacing
tables), and the region outside the die counts as one. A pin-access trial on the floorplan database alone (pin_access
with every instance removed) showed that pin access reaches these pins by planar M5 access at their two ends
(y = 79.952 and 80.272 um); the step up to M6 is the detailed router's choice. So an M6 routing obstruction 70 nm deep
along the edge (x 0 to 66.96 um, y 79.920 to 79.990 um, commit 2293b9a) takes that track away: a wire on it would
stand 10 nm from the obstruction, one on the next track (80.080 um) 74 nm.

Detailed route: 0 markers in 1,282 s at 8 threads (run r15: 5; run r14: 3). This was the fourth attempt.

3.2 Timing
----------

========================  ============  ============  ============  ============
Stage                     SS setup      SS hold       FF setup      FF hold
========================  ============  ============  ============  ============
Global route (last)       +10.0         +25.5         +199.8        +9.8
Routed, before the ECO    +5.8          +21.9         +239.0        +0.3
Final                     +5.9          +28.4         +239.0        +3.4
========================  ============  ============  ============  ============

The clock tree: 7,147 registers, mean arrival 539.1 ps at SS, skew 91.5 ps; the partition clock feed is 2 delay
buffers, offset -24.8 ps from the routed partition's insertion (257.7 ps). The ECO swapped 26 cells for hold. Its
first try stopped on an SRAM's bus pin (g_port[4].u_port.u_buffer.u_macro/raddr_in[0]), whose name the hold step
escaped whole; it now finds a pin by instance and port name (commit e0913fc), and the partition was rebuilt from its
ECO stage with the same result. Final: 53,142 cells with 13,729 taps, cell area 6,519.2 um2.

4 Sign-off of the top
=====================

The top's sign-off first ran as four `signoff run --only` runs side by side, each with its own --out (routing at -j 2,
ir at -j 2, sdc/constrained/exceptions/clocks at -j 3, the rest at -j 6). routing passed in 1,294 s and ir in 1,445
s. Its ir script gave every xbar_bank instance 0 W again (signoff 1.6d; the pending row tile_ir_partitions). The other
two were stopped once routing and ir had passed, and a whole run was started in their place:

`signoff run signoff/xbar_tile.toml -j 12 --record` on the final database, with the partition's views and its whole
run's report: SIGNOFF FAIL after 98 minutes, 27 groups passed.

- clocks failed on clock pin slew: 78.9 ps at TT against 60 on 2 of 7,214 pins (u_apb_regs.event_any[57] the worst),
  in both modes. Port skew passed (41.6 ps at SS on 550 port registers against 48.2). The global-route stage had
  reported its worst clock sink slew on clknet_5_17_0_clk_regs (93.2 ps at SS after its driver went to BUFx24), a
  fifth-level tree net. A trial on this run's placed top, in a separate build folder, let the leaf split take every
  buffer-driven clock net whose sinks are all standard cells: the tree and global-route stages came out the same
  (the same six splits; worst clock sink slew 92.6 ps at SS on clknet_5_21_0_clk_regs), so those nets are not what the
  split misses. The net that clocks u_apb_regs.event_any[57] was not traced in this run, and the cause is open.
  Listed as xbar_tile:clocks.
- levels failed only on the pending row xbar_tile:levels, which the run read at its start and reported as having
  nothing failing under it; the row is removed.
- Passed: slack (setup +5.9 ps at SS; hold +28.1, +15.6 and +3.4 ps at SS, TT and FF in both modes), electrical,
  routing (no marker), drc, lvs, ir (1.42% on VDD, 2.13% on VSS), power (72.75 mW of the top's own cells at TT),
  grid, macros, sdc, constrained, exceptions, goals (die area 134,250 um2 against 137,000), and the function and
  logic groups. The figures were recorded in runs/signoff.csv.

The excerpt is runs/excerpts/r16_xbar_tile_signoff.txt.

5 Flat timing and own checks
============================

All on run r16's final databases, at 2 threads each while the top's sign-off ran.

==============================  ==============================================================================
Check                           Run r16
==============================  ==============================================================================
make flat-timing                func: setup +1.1 ps at SS; hold +13.2 ps at SS, +4.1 ps at TT, -10.1 ps at FF
                                on 17 endpoints (fails); shift: hold +14.7, +6.9 and +0.4 ps. Each corner and
                                mode took about 97 s
make scan-flush-bank-final      2 chains of 1,191 flops pass
make scan-flush-tile-final      16 chains pass (13 of 1,642 flops, 3 of 1,641)
make gate-latency               8 cycles in all 8 banks (limit 10), 229 s
make targets                    partition utilization 63.6% of row area; top logic 54.8% where logic stands;
                                17 channels, widest 10.80 um (limit 12); SLVT 0.8% and 0.2%
make fourstate, final netlists  passes (47 s): the packed queue counters (commit f67345c) cleared run r14's X on
                                cout_valid
make ir-split                   partition 0.454%, top 2.134%, together 2.588% (limit 3.0%), from the
                                top's ir run and again from its whole run (section 4), same figures
==============================  ==============================================================================

The flat FF hold miss is on top input paths: row_data[135] into g_port[2].u_port.in_data[7] (-10.1 ps), 15 more row
inputs into the input registers of ports 2 and 4, and tin_data[58] into u_bank0's transit input register (-2.3 ps).
The top's own ECO left the same paths at +3.4 ps. The input delays are set at the register clock pin nearest the mean
clock arrival; over both levels' 26,203 registers that mean lies about 14 ps earlier at FF (about 311 ps) than over
the top's own 7,147 (325.0 ps), which is what the top's sign-off sees, and each input path loses that much hold. The
top's ECO held these paths under its 10 ps margin with no slower Vt left on their input buffers; a hold margin of
about 25 ps on the top's input paths at the global-route repair is the fix, and needs the top's routing stages again.

6 Stage times
=============

Partition (7 threads, the last build of each stage): floorplan and grid 12 s, placement 40 s, tree 44 s, clock and
signal global routes 182 and 98 s, detailed route 947 s, reroute 219 s, ECO 30 s, final 24 s, views 32 s. Top (8 threads): floorplan 8 s, grid
205 s, global placement 546 s, tree 209 s, clock and signal global routes 260 and 138 s, detailed route 1,282 s, ECO
83 s, final 127 s, GDS 37 s.

7 After the run
===============

Commit 38defac sets the reroute stage's guides aside only when there are nets to route again. Run again on this run's
routed databases (flow/eco_route.tcl alone, 7 threads, in a scratch folder), it gave the same reports and marker files
as in the run: 6 markers to 5 at the partition (259 s), none at the top (1 s, 3 s before).
