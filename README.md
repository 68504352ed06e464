# Pokeweed-XBAR

Pokeweed-XBAR is one tile of a 4x4 crosspoint fabric: an 8x8 buffered crossbar for 64-byte cells in ASAP7 at
1.0375 GHz (963.8 ps). Eight input ports check and buffer cells from the row retiming station, an allocator moves
head cells over two crossbar planes into eight output banks, and each bank, a hardened partition (xbar_bank), stores
128 cells, forwards cells from the tile above and sends the oldest head cell to the tile below. The top level is
xbar_tile with eight xbar_bank instances and 56 SRAM macros in all.

![Routed top level, run r26 (the same layout as run r25)](doc/img/xbar_tile_routed.png)

## Status

**Release 1.1** (tag v1.1) has the flow of commit 3dbf5a4 and was signed off as run r26 (record in runs/): **SIGNOFF PASS** at
both levels in `signoff run --release`. Its partition is run r25's, built from a clean checkout of flow commit
1afa505 into an empty build folder; its top is run r25's routed top with the ECO and final stages run again at commit
3dbf5a4, at THREADS=8, in the steps that the two runs' records list. The RTL was frozen at commit 6e4e408, and commit
6c87bda mended two faults of the top after a two-edge main reset (design specification, RTL freeze). Release 1.0
(flow commit c99bae9, tag v1.0, run r18) is superseded.

- Partition, run r26 release run on run r25's databases: **SIGNOFF PASS**, 29 groups passed. No router marker, setup
  +2.2 ps at SS, hold +42.5, +17.2 and +0.8 ps at SS, TT and FF, port skew 19.8 ps against 48.2, drop 0.383% on VDD
  and 0.456% on VSS against 0.5.
- Top, run r26 release run: **SIGNOFF PASS**, 30 groups passed (the second release run; the first failed on the record figure below). Setup +17.2 ps at SS, hold +37.6, +20.1
  and +1.7 ps at SS, TT and FF in both modes, port skew 27.5 ps against 48.2, drop 2.048% on VDD and 2.264% on VSS
  against 2.5, no router marker, DRC and LVS clean, crossings 5 of 5, 318 mW at TT.
- Own checks, run r26: flat timing across both levels passes at SS, TT and FF in both modes (hold at FF +0.8 ps, was
  -4.4 ps in run r25). Scan flush (2 chains of the partition, 16 of the top), gate latency (8 cycles in all 8 banks),
  the own targets, the four-state check of the final netlists and make ir-split (2.308% and 2.555% at the partitions'
  pins with the partition's drop, against 3%) pass. make ir-pins fails its own validation on VSS (0.155 points over
  sign-off against a tolerance of 0.15), which signoff/pending lists.

What changed since run r25 (record of run r26):

- The top's ECO takes scan_in, as well as the clk data inputs, early for hold by the larger of 25 ps and the
  partitions' lead over the top's mean register arrival at FF (26.4 ps), since flat timing counts the inputs from the
  register nearest the mean over both levels (commit b4ee226). It swapped 67 cells to a slower Vt for hold (55 in run
  r25), the three LVT buffers on scan_in[14] among them, and no wire changed.
- The top's figures in runs/signoff.csv were recorded again (`signoff run --record --only exceptions`). The reset
  repair's synchronizer is one more endpoint of the pclk to clk crossing, which both its set_max_delay and its hold
  false path cover, so excepted_endpoints reads 2,813 against the 2,811 recorded before the repair; the first release
  run of the top failed on that figure alone.

What is open: make ir-pins' validation on VSS (signoff/pending). Per partition its model agrees with sign-off within
1.6 mV except at u_bank3 on VSS (9.63 against 13.62 mV); the cause is not found (record of run r26).

## Targets and results

The targets of the statement of work are listed below against the measured results of the run that each row names
(run r26: the release run, partition of run r25 at flow commit 1afa505, top's ECO and final at 3dbf5a4; run r24: d9b99af), and of run r21 (flow commit f223c15) where a row names none. Figures resting on the SRAMs' typical-only models are estimates.

| Target | Limit | Partition (xbar_bank) | Top (xbar_tile) | Source |
|---|---|---|---|---|
| Setup at SS, routed and extracted | WNS >= 0 | +2.2 ps (run r26) | +17.2 ps in func (run r26) | sign-off slack |
| Hold at SS, TT and FF | >= 0 | +42.5, +17.2 and +0.8 ps, both modes (run r26) | +37.6, +20.1 and +1.7 ps, both modes (run r26) | sign-off slack |
| Flat timing across both levels | met at SS, TT and FF | - | run r26, func: setup +2.2 ps at SS, hold +37.6, +19.5 and +0.8 ps at SS, TT and FF; shift: hold +35.2, +20.1 and +0.8 ps | make flat-timing |
| Throughput (bench_tile_gbps) | >= 531.0 Gb/s | 531.2 Gb/s (RTL bench) | 531.2 Gb/s | sign-off bench and goals |
| Write latency, plane 0 | <= 10 cycles | 8 cycles (RTL bench) | 8 cycles in every bank on the final netlists | sign-off bench, make gate-latency |
| Write latency spread over banks | 0 | 0 | 0 on the final netlists | as above |
| Utilization | partition 52%, top logic 55% starting | 63.4% final (run r26) | 55.5% final (run r26) | make targets |
| Channels | <= 12 um | - | 9.72 um between rows and over the last row, 10.80 um under the first row (run r26) | make targets |
| SLVT share | <= 35% of cells | 1.0% (run r26) | 0.6% (run r26) | make targets |
| Static IR drop | 0.5% partition, 2.5% top, 3% together | 0.383% on VDD, 0.456% on VSS (run r26) | run r26: 2.048% and 2.264% at the partitions' centre nodes (sign-off); at the partitions' pins 1.925% and 2.098%, 2.308% and 2.555% with the partition's drop, top's own cells 1.480% and 2.205% (make ir-pins, whose VSS validation misses by 0.005 points, and make ir-split) | sign-off ir, make ir-pins, make ir-split |
| Slew at SS (Liberty and SDC limit) | 320 ps | 313.3 ps worst (run r26) | 295.3 ps worst (run r26) | sign-off electrical |
| Clock skew at port registers | 48.2 ps | 19.8 ps at SS (run r26) | 27.5 ps at SS on clk, 17.5 ps on pclk (run r26) | sign-off clocks |
| Clock pin slew | 60 ps at TT | 29.5 ps (run r26) | 31.8 ps (run r26) | sign-off clocks |
| DRC and LVS | clean | DRC and LVS clean, routing clean (run r26) | DRC and LVS clean, routing clean (run r26) | sign-off drc, lvs, routing |
| Outline (die_area_um2 goal) | 6,820 and 137,000 um2 | 98.280 x 68.040 um, 6,687 um2 | 334.152 x 401.760 um box less a 66.960 x 79.920 um notch, 134,249 um2 | sign-off goals |
| Power at TT (workload) | - | 30.62 mW (run r26) | 317.95 mW (run r26), of which 8 x 30.6 mW are the partitions' | sign-off power |
| Cells | 20,000 partition, 16,000 top planned | 10,479 synthesized, 13,108 final without fill, decap and taps (run r25) | 33,041 synthesized (run r25), 53,673 final with 13,729 taps, without fill (run r26) | sign-off size, final report |
| Coverage of the RTL by the bench | 90% of lines and branches | 100% and 99.6% (run r26) | 99.8% and 99.5% (run r26) | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 and 17 (run r26: a release run mutates against the main bench only; 30 and 20 with the other benches in run r25) | 30 and 20 (run r26) | sign-off mutants |
| Scan flush of the final netlists | every chain | 2 chains pass (run r26) | 16 chains pass (run r26) | make scan-flush-bank-final, -tile-final |
| Four-state reset, final netlists | no unknown control output | - | passes (run r26) | make fourstate with the final netlists |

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
