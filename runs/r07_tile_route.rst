===============================================
Run r07: top clock trunk, route and final views
===============================================

1 Purpose
=========

The top was taken from its placement (run r04) through the clock tree with the partition trunk, global and detailed
routing on M2 to M7, the ECO stage and the final views, at 6 threads with SS and FF loaded. The tree and route stages
read the early views of the partition from run r06's global route, and the ECO and final stages its routed views.
Excerpts of the reports are in runs/excerpts/.

2 Clock tree and trunk
======================

The register tree has 7,171 sinks (the 16 register file clock pins hang on its leaves) and the partition trunk feeds
the eight partition pins through five buffers each. The offset between the levels is the mean arrival at the
partition pins plus the partition's insertion delay from its pin, less the top's mean register arrival, at SS. The
chain length was found on placement parasitics, as listed below.

=============================  ==============  ==========================================================
Item                           Value           Source
=============================  ==============  ==========================================================
Partition insertion, SS        289.2 ps        early view, registers' mean from the clock pin
Offset with no delay           +72.4 ps        partitions late
Delay buffers (BUFx4)          2               -11.2 ps left after the tree stage
Offset on the routed top       +15.4 ps        extracted, early view (scratch ECO run)
=============================  ==============  ==========================================================

A first version, in which the trunk started at the port and the register tree behind a chain at the port, needed six
delay buffers and reached a mean register arrival of 628 ps at SS on a scratch run. Starting the chain on the trunk's
centre net shares the trunk down to the spine centre and left 72 ps to make up. The trunk's row buffers first drove
two partition pins 70 um apart, with a slew of 140 ps at the pins at SS; a leaf buffer beside each pin removed that.

3 Results
=========

The figures after each stage are listed below (ps at SS unless named).

=============================  ==========  ==============  ==========
Item                           Tree        Global route    Routed
=============================  ==========  ==============  ==========
Clock insertion, SS (mean)     609.6       624.7           530.8
Clock skew at registers, SS    91.7        93.9            81.3
Setup WNS, SS                  +10.0       -32.5           -14.5
Hold WNS, SS                   +23.1       +34.5           +8.8
Hold WNS, FF                   +14.5       -15.9           -6.4
Global route overflow          -           0               -
Detailed-route markers         -           -               0
=============================  ==========  ==============  ==========

The tree used 1,167 clock buffers and 180 dummy loads, and hold repair added 3,690 buffers. Global routing used 6% of
the resources on M2 to M7 (M6 1.7%, M7 0.5%) in 67 s. Detailed routing reached zero markers in its eighth iteration
(17,775, 3,924, 2,998, 144, 13, 2, 2, 0) in 33 minutes at 6 threads and 12.6 GB. The routed column is the ECO stage's
extraction with the early views.

4 ECO and final
===============

The ECO stage read the routed views of the partition (run r06), measured the offset between the levels at +8.0 ps
at SS (partitions late), left the chain at two buffers, and met setup with 17 Vt swaps, applied without touching a
wire. The final database holds 53,437 cells with 14,166 taps, 16 macros and 2,455,328 fill cells. On the flow's own
extraction, setup is +4.0 ps at SS and +233.9 ps at FF, and hold +8.8 ps at SS and -6.4 ps at FF (12 endpoints).

5 Own checks on the final netlists
==================================

The own checks that signoff does not make were run on the final databases and netlists of commit 1f9d4fa. Their
results are listed below.

==========================  ===================================================================================
Check                       Result
==========================  ===================================================================================
make targets                partition 61.9% utilization, top 54.0% logic utilization, SLVT 0.8% and 0.1%;
                            FAIL on the channel under the first row, 12.96 um against 12 um
make gate-latency           8 cycles in every bank, spread 0 (232 s, Verilator at 4 jobs)
make scan-flush-bank-final  2 chains pass (1,196 and 1,195 flops)
make scan-flush-tile-final  16 chains pass, each through its partition chain (181 s)
make flat-timing            SS func: setup -30.6 ps (1 endpoint), hold -81.7 ps (1,469); FF func: setup
                            +243.6 ps, hold -57.5 ps (1,725); SS shift: hold -259.2 ps (2,774)
==========================  ===================================================================================

Flat timing reads the top's final netlist with the partition's in all eight copies and each copy's SPEF by path. The
mean register arrival at SS is 530.8 ps at the top and 537.5 to 550.3 ps in the eight partitions; at the port
registers of both levels it is 530.5 ps with 47.6 ps of skew. The one setup miss is the reset path from
u_rst_dist.core_rst_n to u_bank6's bank_rst_n register (-30.6 ps). The hold misses of the functional mode are the partition's own (run r06). In shift mode the pclk
registers are clocked about 400 ps before the clk registers (183 ps against 583 ps at SS in the worst path), and
the shift constraints time both clocks from one tester source, so pclk to clk paths miss hold by up to 259 ps. The
pclk tree needs a delay chain of its own, as the clk register tree has.

6 Sign-off
==========

`signoff run signoff/xbar_tile.toml -j 8 --record` was started on the final database of commit 1f9d4fa, with the
configuration of commit 13880c1. The groups that reported are listed below with their figures.

============  ==========================================================================================
Group         Result
============  ==========================================================================================
passed        lock, design, size, bench, coverage, mutants, placement, grid, lvs (trace), power,
              parasitics, corners; structure and crossings after the entries added in commit af28676
slack         setup met in every mode and corner; hold in func at FF -6.4 ps on 12 register file
              write-data pins; hold in shift -259.2 ps at SS on 1,305 pclk to clk paths
electrical    12 D pins of u_alloc.from_ptr0 at 5.1 ns of slew, on one TIEHI net shared with a
              register file's 64 mask pins
drc           M6.W.2 on 1,899 and V7.M7.EN.1 on 306 at the M5-to-M8 via stacks of the power grid; the
              partition's own M4 and V3 faults inside u_bank1 (294 of 1,470 windows)
gatesim       every run stops at time 0 on the partition RTL's queue assertion, before reset
rtl           12 registers of u_alloc differ from the RTL, 991 unmatched, not analysed
equiv         the 16 partition scan inputs, threaded after synthesis
============  ==========================================================================================

The run was still in its later groups (macros, routing, clocks, the VSS half of the IR drop and the project groups)
when the session's time ran out, and it was stopped; those groups have no verdict from this run. Its VDD analysis had
finished: the static drop is 1.18% (8.26 mV at 0.7 V, limit 2.5%) with 72.6 mW in the top's own cells and macros,
fed at the bumps' M9 feed points. The own IR split check (make ir-split) needs both reports whole and was not run.

The drop maps below were drawn by scripts/ir_map.py from the voltage tables of the two runs, each square of 2 um taking
the worst drop of its pins, from blue (none) to red (the net's worst). At the top, the partitions are black because
their cells are not in the top's table, and the drop gathers at the foot of the spine and at the input buffers' supply
pins. In the partition (0.88%, run r06) sign-off puts the worst VDD point at (67.4, 25.1) um and the worst VSS point at
the descriptor SRAM u_qmgr.g_desc[0] on the south edge.

.. image:: img/r07_xbar_tile_ir_vdd.png

.. image:: img/r06_xbar_bank_ir_vdd.png
