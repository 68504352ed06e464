# Pokeweed-XBAR

Pokeweed-XBAR is one tile of a 4x4 crosspoint fabric: an 8x8 buffered crossbar for 64-byte cells in ASAP7 at
1.0375 GHz (963.8 ps). Eight input ports check and buffer cells from the row retiming station, an allocator moves
head cells over two crossbar planes into eight output banks, and each bank, a hardened partition (xbar_bank), stores
128 cells, forwards cells from the tile above and sends the oldest head cell to the tile below. The top level is
xbar_tile with eight xbar_bank instances and 56 SRAM macros in all.

![Routed top level, run r21](doc/img/xbar_tile_routed.png)

## Status

**Release 1.0** is flow commit c99bae9 (tag v1.0), built as run r18. **Run r21** (record in runs/) built the flow of
commit f223c15: one `make signoff` on a clean checkout into an empty build folder, both levels from synthesis to GDS,
both whole `signoff` runs and the own checks, in 11,546 s (3 h 12 min) at THREADS=8 and SIGNOFF_JOBS=12. Main adds
the top's hand-off views with derates (make handoff, outside make signoff), records and pending rows after it.
**Neither level is signed off.** The RTL is frozen at commit 6e4e408 (design specification, RTL freeze); since then
only commit f67345c changed it (u_qmgr's queue counters packed, for the four-state check of the final netlists).

- Partition, run r21, whole `signoff` run: **SIGNOFF OPEN**, 28 groups passed; open under its pending row: routing,
  one router marker, an M2 spacing of 15 nm between u_cell_sram0's pin edge and the M2 enclosure of a V2 that
  _00662_ drops from the M3 track next to it. Its databases and figures are runs r19's and r20's, report for report.
  lvs and electrical pass (worst slew 318.2 ps against 320). Setup +1.2 ps at SS, hold +0.1 ps at FF, port skew
  41.0 ps against 48.2, IR 0.38% on VDD and 0.45% on VSS against 0.5.
- Top, run r21, whole `signoff` run: **SIGNOFF FAIL**, 27 groups passed; failed: electrical; open: ir, levels. The
  failed electrical item is only the pending row xbar_tile:electrical, under which nothing failed any more: every slew
  and capacitance item passes (worst slew 294.8 ps against 320). The row is removed. The top's whole `signoff` run
  made again on run r21's databases with the row removed (6,544 s): **SIGNOFF OPEN**, 28 groups passed; open: ir,
  levels.
  Setup +12.6 ps at SS, hold +2.1 ps at FF, port skew 27.6 ps, clock pin slew 27.2 ps, routing with no marker, DRC,
  LVS, power (317.92 mW) and the outline goal (134,249 um2) pass.
  - ir: 3.10% on VDD and 3.86% on VSS against 2.5%, each at a partition's centre, where the check draws each
    partition's whole current (30.6 mW, from the partition's own run) at one M1 node; the partition takes its supply
    through 18 M5 pin shapes. The top's own cells and SRAMs read at most 1.43% on VDD and 2.17% on VSS (run r19's
    analysis). The drop at the partitions' pin shapes is not measured by any check. Listed as xbar_tile:ir, a row of
    the tool's: the check run again with signoff 1.6d on runs r19 and r20, and in run r21, gave the same figures.
    make ir-split reads the same centre nodes and fails (4.311% against 3.0%).
  - levels: the partition's run says OPEN, so the top cannot pass (pending row xbar_tile:levels).
- Own checks on run r21's final databases: flat timing across both levels (met at SS, TT and FF in both modes), scan
  flush of every chain, gate-level write latency of 8 cycles in every bank, make targets and the four-state reset of
  the final netlists pass. The IR split fails as above.

What changed since run r20 (run r21 record):

- The partition's timing views carry its derates in every input's setup and hold constraint (commit f223c15):
  write_timing_model leaves set_timing_derate out, so the top read tin_data[58] into u_bank0 at +23.2 ps of FF hold
  where flat timing read -0.5 ps, 10.7 ps of it the partition's derates. Flat timing is now met.
- The top's last global-route repair keeps 30% of the slew limit in hand, not 25% (commit f223c15): net7915 had read
  245.4 ps there and 324.0 ps after routing. No pin of the top is over the limit.
- The top's hand-off views take the same correction at each input's own clock (commit 6eaf8a6, make handoff).

What is open (each with its figure and cause in signoff/pending):

- Partition: one router marker at u_cell_sram0's pin edge. Fourteen attempts have not cleared it (runs r16 to r21
  records): guards round the SRAMs, placement strips and keep-outs in the reroute raised the count or moved the
  marker.
- Top: ir at the partitions' centre nodes, and the IR split (above).
- Top: levels, until the partition passes.
- The timing views' clock-to-output arcs keep the model's one table, without derates (integration guide, open items).

## Targets and results

The targets of the statement of work are listed below against the measured results of run r21 (flow commit
f223c15) unless another run is named. Figures resting on the SRAMs' typical-only models are estimates.

| Target | Limit | Partition (xbar_bank) | Top (xbar_tile) | Source |
|---|---|---|---|---|
| Setup at SS, routed and extracted | WNS >= 0 | +1.2 ps | +12.6 ps in func | sign-off slack |
| Hold at SS, TT and FF | >= 0 | +14.6, +6.9 and +0.1 ps, both modes | +30.7, +14.8 and +2.1 ps, both modes | sign-off slack |
| Flat timing across both levels | met at SS, TT and FF | - | func: setup +1.2 ps at SS, hold +14.7, +6.9 and +0.1 ps; shift: hold +14.7, +6.9 and +0.1 ps | make flat-timing |
| Throughput (bench_tile_gbps) | >= 531.0 Gb/s | 531.2 Gb/s (RTL bench) | 531.2 Gb/s | sign-off bench and goals |
| Write latency, plane 0 | <= 10 cycles | 8 cycles (RTL bench) | 8 cycles in every bank on the final netlists | sign-off bench, make gate-latency |
| Write latency spread over banks | 0 | 0 | 0 on the final netlists | as above |
| Utilization | partition 52%, top logic 55% starting | 63.6% final | 54.1% final | make targets |
| Channels | <= 12 um | - | 9.72 um between rows and over the last row, 10.80 um under the first row | make targets |
| SLVT share | <= 35% of cells | 0.7% | 0.4% | make targets |
| Static IR drop | 0.5% partition, 2.5% top | 0.38% on VDD, 0.45% on VSS | **3.10% on VDD, 3.86% on VSS** at the partitions' centre nodes, where the check draws each partition's whole current (open, signoff/pending); the top's own cells and SRAMs 1.43% and 2.17% (run r19); 4.311% with the partition's own drop (make ir-split, limit 3.0%) | sign-off ir |
| Slew at SS (Liberty and SDC limit) | 320 ps | 318.2 ps worst (pass) | 294.8 ps worst (pass) | sign-off electrical |
| Clock skew at port registers | 48.2 ps | 41.0 ps at SS | 27.6 ps at SS | sign-off clocks |
| Clock pin slew | 60 ps at TT | 38.1 ps | 27.2 ps | sign-off clocks |
| DRC and LVS | clean | DRC and LVS clean; 1 router marker at an SRAM pin edge (open) | DRC and LVS clean; 0 router markers | sign-off drc, lvs, routing |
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
