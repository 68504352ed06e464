# Pokeweed-XBAR

Pokeweed-XBAR is one tile of a 4x4 crosspoint fabric: an 8x8 buffered crossbar for 64-byte cells in ASAP7 at
1.0375 GHz (963.8 ps). Eight input ports check and buffer cells from the row retiming station, an allocator moves
head cells over two crossbar planes into eight output banks, and each bank, a hardened partition (xbar_bank), stores
128 cells, forwards cells from the tile above and sends the oldest head cell to the tile below. The top level is
xbar_tile with eight xbar_bank instances and 56 SRAM macros in all.

![Routed top level, run r24](doc/img/xbar_tile_routed.png)

## Status

**Release 1.0** is flow commit c99bae9 (tag v1.0), built as run r18. **Run r24** (record in runs/) built the flow of
commit d9b99af: one `make signoff` on a clean checkout into an empty build folder, at THREADS=8 and SIGNOFF_JOBS=12.
**The partition is signed off; the top is not**, on one clock item, so release 1.1 is not made. The RTL is frozen at
commit 6e4e408 (design specification, RTL freeze); since then only commit f67345c changed it.

- Partition, run r24: **SIGNOFF PASS**, 29 groups passed. No router marker (the nineteenth iteration), setup +2.2 ps
  at SS, hold +0.8 ps at FF, port skew 19.8 ps against 48.2, drop 0.383% on VDD and 0.456% on VSS against 0.5.
- Top, run r24: **SIGNOFF FAIL**, 29 groups passed; failed: clocks, on one item. The port skew at SS is 50.46 ps
  against 48.19 ps at one of 551 port registers (g_port[3].u_port.in_data[1], clocked 50 ps before the mean). No ECO
  was run for it. ir (2.048% on VDD and 2.264% on VSS), levels, routing (no marker), DRC, LVS, electrical (worst
  slew 264.5 ps) and timing (setup +11.8 ps at SS, hold +0.1 ps at FF) pass.
- Own checks on run r24's files (its record, section 3): flat timing passes at SS, TT and FF in both modes (func
  setup +2.2 ps, hold +0.1 ps at FF). make ir-pins, the own analysis with each partition's current at its pin straps,
  reads 1.931% on VDD and 2.099% on VSS there, 2.314% and 2.555% with the partition's drop against 3% (make ir-split
  passes), but it fails its own validation against sign-off's centre-node figure on VSS by 0.006 points over its
  0.15 tolerance. Scan flush, gate latency, targets and the four-state check were not run on run r24: its own-checks
  step was stopped after another make rebuilt stages in the same build folder.

What changed since run r21 (records of runs r22 to r24):

- Macro pin edges leave the M3 window (flow/m3_window.tcl): a track 0.027 to 0.032 um outside a macro edge takes an
  M3 wire but no V2, and u_cell_sram0's edge had one at 0.029 um. Moving only the macros in the window cleared the
  partition's last router marker, which fourteen attempts on the route had not.
- The views' clock-to-output arcs carry the partition's derates (flow/view_derate.tcl), as their input constraints
  did: the SS view for setup, the TT and FF views for hold, with the other check's remaining optimism in the
  integration guide.
- Each partition takes its own M8 straps in the top's grid, every 1.2 um of each rail. The drop at the partitions'
  pins, measured for the first time by make ir-pins, fell from 6.36% to 1.93% on VDD, and sign-off's ir check passes.

What is open (each with its figure and cause in signoff/pending): the top's port skew at one register, and make
ir-pins' validation on VSS. The own checks not run on run r24 are listed in its record.

## Targets and results

The targets of the statement of work are listed below against the measured results of run r24 (flow commit
d9b99af) where a row names run r24, and of run r21 (flow commit f223c15) elsewhere. Figures resting on the SRAMs' typical-only models are estimates.

| Target | Limit | Partition (xbar_bank) | Top (xbar_tile) | Source |
|---|---|---|---|---|
| Setup at SS, routed and extracted | WNS >= 0 | +2.2 ps (run r24) | +11.8 ps in func (run r24) | sign-off slack |
| Hold at SS, TT and FF | >= 0 | +42.5, +17.2 and +0.8 ps, both modes (run r24) | +25.2, +9.7 and +0.1 ps in func (run r24) | sign-off slack |
| Flat timing across both levels | met at SS, TT and FF | - | run r24, func: setup +2.2 ps at SS, hold +25.2, +9.7 and +0.1 ps; shift: met, hold +3.9 ps at SS | make flat-timing |
| Throughput (bench_tile_gbps) | >= 531.0 Gb/s | 531.2 Gb/s (RTL bench) | 531.2 Gb/s | sign-off bench and goals |
| Write latency, plane 0 | <= 10 cycles | 8 cycles (RTL bench) | 8 cycles in every bank on the final netlists | sign-off bench, make gate-latency |
| Write latency spread over banks | 0 | 0 | 0 on the final netlists | as above |
| Utilization | partition 52%, top logic 55% starting | 63.6% final | 54.1% final | make targets |
| Channels | <= 12 um | - | 9.72 um between rows and over the last row, 10.80 um under the first row | make targets |
| SLVT share | <= 35% of cells | 0.7% | 0.4% | make targets |
| Static IR drop | 0.5% partition, 2.5% top, 3% together | 0.383% on VDD, 0.456% on VSS (run r24) | run r24: 2.048% and 2.264% at the partitions' centre nodes (sign-off); at the partitions' pins 1.931% and 2.099%, 2.314% and 2.555% with the partition's drop, top's own cells 1.501% and 2.230% (make ir-pins, whose VSS validation misses by 0.006 points, and make ir-split) | sign-off ir, make ir-pins, make ir-split |
| Slew at SS (Liberty and SDC limit) | 320 ps | 313.3 ps worst (run r24) | 264.5 ps worst (run r24) | sign-off electrical |
| Clock skew at port registers | 48.2 ps | 19.8 ps at SS (run r24) | **50.46 ps at SS** at one register (run r24, open) | sign-off clocks |
| Clock pin slew | 60 ps at TT | 38.1 ps | 27.2 ps | sign-off clocks |
| DRC and LVS | clean | DRC and LVS clean; 0 router markers (run r24) | DRC and LVS clean; 0 router markers (run r24) | sign-off drc, lvs, routing |
| Outline (die_area_um2 goal) | 6,820 and 137,000 um2 | 98.280 x 68.040 um, 6,687 um2 | 334.152 x 401.760 um box less a 66.960 x 79.920 um notch, 134,249 um2 | sign-off goals |
| Power at TT (workload) | - | 30.63 mW | 317.92 mW: 72.9 mW of the top's own cells and SRAMs and 8 x 30.6 mW of partitions | sign-off power |
| Cells | 20,000 partition, 16,000 top planned | 10,479 synthesized, 14,138 final | 32,979 synthesized, 53,325 final | sign-off size, final report |
| Coverage of the RTL by the bench | 90% of lines and branches | 100% and 99.6% | 99.8% and 99.2% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 and 20 | 30 and 20 | sign-off mutants |
| Scan flush of the final netlists | every chain | 2 chains pass | 16 chains pass | make scan-flush-bank-final, -tile-final |
| Four-state reset, final netlists | no unknown control output | - | passes | make fourstate with the final netlists |

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS is
signed off. It also uses Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, rumur
(Debian package, for `make model`), g++ with the Eigen headers (Debian package libeigen3-dev, for `make ir-pins`) and the ASAP7 platform of the OpenROAD flow scripts ($FLOW_HOME).

## Use

The test command, run by continuous integration, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, takes the partition through global placement
(failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply pin), runs
`signoff run --early` at both levels, and checks the placed partition against the floorplan and scan targets.

Other targets:

| Target | Result |
|---|---|
| `make synth` | Synthesized netlists of both levels |
| `make place-bank`, `make place-tile` | Placed databases, reports and pictures |
| `make model` | Murphi models of the transit link and the bank queue pipeline (outside CI) |
| `make fourstate` | Four-state reset simulation in Icarus |
| `make scan-flush-bank`, `make scan-flush-tile` | Shift a pattern through every scan chain of the placed netlists |
| `make cts-bank route-bank eco-bank final-bank` | Clock tree, routing, ECO, final database and GDS of the partition (and `-tile` for the top) |
| `make views-bank` | Timing views of the routed partition, one corner a session |
| `make signoff` | Both levels to GDS, the partition's `signoff` run beside the top's routing, the top's run, then the own checks (outside CI) |
| `make own-checks` | Flat timing, scan flush, write latency, own targets, IR split and four-state reset on the final databases |
| `make handoff`, `make pin-tables` | Hand-off views of both levels with a manifest; the pin tables in doc/ |
| `make reset-width-selftest` | The tile bench with a one-edge rst_n pulse, which must fail on the reset width (outside CI) |
| `make targets`, `make flat-timing`, `make ir-pins`, `make ir-split` | Utilization, channels and SLVT; flat timing across both levels; the top's drop with each partition's current at its pins; IR split of the two levels |
| `make gate-latency` | Each bank's write latency on the final netlists of both levels |
| `make scan-flush-bank-final`, `make scan-flush-tile-final` | Shift a pattern through every chain of the final netlists |
| `make routed-pictures` | The routed layout pictures in doc/img |
| `make doc-pictures` | The layout pictures in doc/img from the placed databases |

On a clean checkout with an empty HOME, `.ci/run` took 10.8 minutes at commit 38d0257 with CI_JOBS=6, beside a top
ECO trial at 8 threads and six flat timing runs at 2, and 14.9 minutes at commit 5e4f015 beside a whole `make signoff` (run r19).

A whole `make signoff` from a clean checkout took 11,546 s (3 h 12 min) in run r21 at THREADS=8 and SIGNOFF_JOBS=12,
the partition's stages and sign-off beside the top's early stages: the partition reached GDS in 36 minutes (detailed
route 1,349 s) and its sign-off ended 8 minutes later; the top reached GDS in 73 minutes (detailed route 1,490 s,
nothing to route again in its reroute stage), its whole sign-off run took 100 minutes, and the own checks 20. Trials
at 2 to 8 threads ran beside its first hour. Runs r19 and r20 took 10,187 and 10,006 s.

build/ may be a link to a cache folder; every result is rebuilt from committed files, and a stage is redone when the
content of its inputs changes. `make BUILD=FOLDER ...` builds in another folder, and the sign-off configurations
judge it with `-D build=FOLDER` (make passes it).

## Documents

The specification is in doc/: the design specification with its floorplan and clocking, the ports and registers,
the top level and the output bank in detail, the protocol models, the floorplan note and the plan review. Runs that
decided something are recorded in runs/.
