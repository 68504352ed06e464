# Pokeweed-XBAR

Pokeweed-XBAR is one tile of a 4x4 crosspoint fabric: an 8x8 buffered crossbar for 64-byte cells in ASAP7 at
1.0375 GHz (963.8 ps). Eight input ports check and buffer cells from the row retiming station, an allocator moves
head cells over two crossbar planes into eight output banks, and each bank, a hardened partition (xbar_bank), stores
128 cells, forwards cells from the tile above and sends the oldest head cell to the tile below. The top level is
xbar_tile with eight xbar_bank instances and 56 SRAM macros in all.

![Routed top level, run r20](doc/img/xbar_tile_routed.png)

## Status

**Release 1.0** is flow commit c99bae9 (tag v1.0), built as run r18. **Run r20** (record in runs/) built the flow of
commit 3ad12e3: one `make signoff` on a clean checkout into an empty build folder, both levels from synthesis to GDS,
both whole `signoff` runs and the own checks, in 10,006 s (2 h 47 min) at THREADS=8 and SIGNOFF_JOBS=12. Main adds
only records and pending rows after it. **Neither level is signed off.** The RTL is frozen at commit 6e4e408 (design
specification, RTL freeze); since then only commit f67345c changed it (u_qmgr's queue counters packed, for the
four-state check of the final netlists).

- Partition, run r20, whole `signoff` run: **SIGNOFF OPEN**, 28 groups passed; open under its pending row: routing,
  one router marker, an M2 spacing of 15 nm between u_cell_sram0's pin edge and the M2 enclosure of a V2 that
  _00662_ drops from the M3 track next to it. Its databases and figures are run r19's, report for report. lvs and
  electrical pass (worst slew 318.2 ps against 320). Setup +1.2 ps at SS, hold +0.1 ps at FF, port skew 41.0 ps
  against 48.2, IR 0.38% on VDD and 0.45% on VSS against 0.5.
- Top, run r20, whole `signoff` run: **SIGNOFF FAIL**, 27 groups passed; failed: electrical; open: ir, levels.
  Setup +11.2 ps at SS, hold +1.5 ps at FF, port skew 24.6 ps, clock pin slew 29.3 ps, routing with no marker, DRC,
  LVS, power (317.90 mW) and the outline goal (134,249 um2) pass.
  - electrical: 6 pins at 0.3206 to 0.324 ns against 0.32 at SS, the loads of one buffer (place7915). The ECO's
    resize of that buffer was dropped with its reroute, which left 4 markers. Listed as xbar_tile:electrical.
  - ir: 3.10% on VDD and 3.86% on VSS against 2.5%, each at a partition's centre, where the check draws each
    partition's whole current (30.6 mW, from the partition's own run) at one M1 node; the partition takes its supply
    through 18 M5 pin shapes. The top's own cells and SRAMs read at most 1.43% on VDD and 2.17% on VSS (run r19's
    analysis). The drop at the partitions' pin shapes is not measured by any check. Listed as xbar_tile:ir, a row of
    the tool's: the check run again with signoff 1.6d gave the same figures. make ir-split reads the same centre
    nodes and fails (4.311% against 3.0%).
  - levels: the partition's run says OPEN, so the top cannot pass (pending row xbar_tile:levels).
- Own checks on run r20's final databases: scan flush of every chain, gate-level write latency of 8 cycles in every
  bank, make targets and the four-state reset of the final netlists pass. Two fail. Flat timing misses FF hold in
  func by 0.5 ps on one endpoint, tin_data[58] into u_bank0's transit input register (run r19: -2.7 ps), which the
  top's own sign-off meets; every other corner and mode is met. The IR split fails as above.

What changed since run r19 (run r20 record):

- The top's clk data inputs are repaired for hold with a 25 ps early-input margin, not 15 (commit 3ad12e3), and the
  ECO's Vt pass keeps the margin (commit 6557a14). Flat FF hold on tin_data[58] went from -2.7 to -0.5 ps: the Vt
  pass took the path's one top cell to its slowest Vt; the larger margin added 81 cells elsewhere and none on this
  path.

What is open (each with its figure and cause in signoff/pending):

- Partition: one router marker at u_cell_sram0's pin edge. Eleven attempts have not cleared it (runs r16 to r20
  records): guards round the SRAMs, placement strips and keep-outs in the reroute raised the count or moved the
  marker.
- Top: slew on the loads of place7915 (electrical).
- Top: ir at the partitions' centre nodes, and the IR split (above).
- Top: levels, until the partition passes.
- Flat timing: FF hold -0.5 ps on tin_data[58] (row flat_timing); the partition's hold arc on that input and the flat
  path are not yet compared.

## Targets and results

The targets of the statement of work are listed below against the measured results of run r20 (flow commit
3ad12e3) unless another run is named. Figures resting on the SRAMs' typical-only models are estimates.

| Target | Limit | Partition (xbar_bank) | Top (xbar_tile) | Source |
|---|---|---|---|---|
| Setup at SS, routed and extracted | WNS >= 0 | +1.2 ps | +11.2 ps in func | sign-off slack |
| Hold at SS, TT and FF | >= 0 | +14.6, +6.9 and +0.1 ps, both modes | +33.7, +13.5 and +1.5 ps in func (shift: +31.3, +13.5 and +1.5 ps) | sign-off slack |
| Flat timing across both levels | met at SS, TT and FF | - | func: setup +1.2 ps at SS, hold +14.7, +6.9 and **-0.5 ps** (one endpoint, open); shift: hold +14.7, +6.9 and +0.1 ps | make flat-timing |
| Throughput (bench_tile_gbps) | >= 531.0 Gb/s | 531.2 Gb/s (RTL bench) | 531.2 Gb/s | sign-off bench and goals |
| Write latency, plane 0 | <= 10 cycles | 8 cycles (RTL bench) | 8 cycles in every bank on the final netlists | sign-off bench, make gate-latency |
| Write latency spread over banks | 0 | 0 | 0 on the final netlists | as above |
| Utilization | partition 52%, top logic 55% starting | 63.6% final | 54.8% final | make targets |
| Channels | <= 12 um | - | 9.72 um between rows and over the last row, 10.80 um under the first row | make targets |
| SLVT share | <= 35% of cells | 0.7% | 0.2% | make targets |
| Static IR drop | 0.5% partition, 2.5% top | 0.38% on VDD, 0.45% on VSS | **3.10% on VDD, 3.86% on VSS** at the partitions' centre nodes, where the check draws each partition's whole current (open, signoff/pending); the top's own cells and SRAMs 1.43% and 2.17% (run r19); 4.311% with the partition's own drop (make ir-split, limit 3.0%) | sign-off ir |
| Slew at SS (Liberty and SDC limit) | 320 ps | 318.2 ps worst (pass) | **324.0 ps** on 6 loads of place7915 (open, signoff/pending) | sign-off electrical |
| Clock skew at port registers | 48.2 ps | 41.0 ps at SS | 24.6 ps at SS on 550 port registers | sign-off clocks |
| Clock pin slew | 60 ps at TT | 38.1 ps | 29.3 ps | sign-off clocks |
| DRC and LVS | clean | DRC and LVS clean; 1 router marker at an SRAM pin edge (open) | DRC and LVS clean; 0 router markers | sign-off drc, lvs, routing |
| Outline (die_area_um2 goal) | 6,820 and 137,000 um2 | 98.280 x 68.040 um, 6,687 um2 | 334.152 x 401.760 um box less a 66.960 x 79.920 um notch, 134,249 um2 | sign-off goals |
| Power at TT (workload) | - | 30.63 mW | 317.90 mW: 72.9 mW of the top's own cells and SRAMs and 8 x 30.6 mW of partitions | sign-off power |
| Cells | 20,000 partition, 16,000 top planned | 10,479 synthesized, 14,138 final | 32,979 synthesized, 53,358 final | sign-off size, final report |
| Coverage of the RTL by the bench | 90% of lines and branches | 100% and 99.6% | 99.8% and 99.2% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 and 20 | 30 and 20 | sign-off mutants |
| Scan flush of the final netlists | every chain | 2 chains pass | 16 chains pass | make scan-flush-bank-final, -tile-final |
| Four-state reset, final netlists | no unknown control output | - | passes | make fourstate with the final netlists |

## Tools

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS is
signed off. It also uses Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, rumur
(Debian package, for `make model`) and the ASAP7 platform of the OpenROAD flow scripts ($FLOW_HOME).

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
| `make targets`, `make flat-timing`, `make ir-split` | Utilization, channels and SLVT; flat timing across both levels; IR split of the two levels |
| `make gate-latency` | Each bank's write latency on the final netlists of both levels |
| `make scan-flush-bank-final`, `make scan-flush-tile-final` | Shift a pattern through every chain of the final netlists |
| `make routed-pictures` | The routed layout pictures in doc/img |
| `make doc-pictures` | The layout pictures in doc/img from the placed databases |

On a clean checkout with an empty HOME, `.ci/run` took 10.8 minutes at commit 38d0257 with CI_JOBS=6, beside a top
ECO trial at 8 threads and six flat timing runs at 2, and 14.9 minutes at commit 5e4f015 beside a whole `make signoff` (run r19).

A whole `make signoff` from a clean checkout took 10,006 s (2 h 47 min) in run r20 at THREADS=8 and SIGNOFF_JOBS=12,
the partition's stages and sign-off beside the top's early stages: the partition reached GDS in 26 minutes (detailed
route 955 s) and its sign-off ended 6 minutes later; the top reached GDS in 70 minutes (its reroute stage took
1,017 s), its whole sign-off run took 79 minutes, and the own checks 18. Trials at 6 to 8 threads ran beside its first
hour and its top sign-off. Run r19 took 10,187 s.

build/ may be a link to a cache folder; every result is rebuilt from committed files, and a stage is redone when the
content of its inputs changes. `make BUILD=FOLDER ...` builds in another folder, and the sign-off configurations
judge it with `-D build=FOLDER` (make passes it).

## Documents

The specification is in doc/: the design specification with its floorplan and clocking, the ports and registers,
the top level and the output bank in detail, the protocol models, the floorplan note and the plan review. Runs that
decided something are recorded in runs/.
