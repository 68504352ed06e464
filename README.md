# Pokeweed-XBAR

Pokeweed-XBAR is one tile of a 4x4 crosspoint fabric: an 8x8 buffered crossbar for 64-byte cells in ASAP7 at
1.0375 GHz (963.8 ps). Eight input ports check and buffer cells from the row retiming station, an allocator moves
head cells over two crossbar planes into eight output banks, and each bank, a hardened partition (xbar_bank), stores
128 cells, forwards cells from the tile above and sends the oldest head cell to the tile below. The top level is
xbar_tile with eight xbar_bank instances and 56 SRAM macros in all.

![Routed top level](doc/img/xbar_tile_routed.png)

## Status

**Release 1.0** is flow commit c99bae9 (tag v1.0), built as run r18 (record in runs/): one `make signoff` on a clean
checkout into an empty build folder, both levels from synthesis to GDS, both whole `signoff` runs and the own checks,
in 11,380 s (3 h 10 min) at THREADS=8 and SIGNOFF_JOBS=12. **Release 1.0 is not signed off**: the partition's
verdict is SIGNOFF OPEN with three open items; the top's release-run verdict was SIGNOFF FAIL on a stale pending row
only, and its second run on the same databases gave SIGNOFF PASS (below). The RTL
is frozen at commit 6e4e408 (design specification, RTL freeze); since then only commit f67345c changed it (u_qmgr's
queue counters packed, for the four-state check of the final netlists).

- Partition, run r18, whole `signoff` run: SIGNOFF OPEN, 26 groups passed; open under pending rows: routing (5 router
  markers at SRAM pin edges), lvs (one short, one of those markers) and electrical (one pin at 326.5 ps of slew
  against 320). Setup +1.1 ps at SS, hold +0.4 ps at FF, port skew 41.0 ps against 48.2, IR 0.38% on VDD and 0.45%
  on VSS against 0.5 pass. Run r18 reproduced run r16's partition figure for figure.
- Top, run r18, whole `signoff` run: SIGNOFF FAIL, 28 groups passed; the one failed item is the check's own "nothing
  fails under the pending row xbar_tile:clocks: remove the row". The clock pin slew that the row listed (78.9 ps in
  run r16) measured 29.2 ps against 60 in this run, and the row was removed after it. Setup +7.9 ps at SS, hold +2.8 ps
  at FF, port skew 25.8 ps, routing with no marker, DRC, LVS, IR (1.42% on VDD, 2.14% on VSS) and the outline goal
  (134,250 um2) pass. A second whole run of the top on the same databases with the corrected pending list gave
  **SIGNOFF PASS** for xbar_tile (28 groups passed; run r18 record, section 7).
- Own checks on run r18's final databases, all pass: flat timing across both levels at SS, TT and FF in both modes
  (worst hold +0.4 ps at FF, inside the partitions; the top's input paths, -10.1 ps in run r16, now +0.6 ps), scan
  flush of every chain, gate-level write latency of 8 cycles in every bank, make targets, four-state reset of the
  final netlists and the IR split (2.593% against 3.0%).

What changed for release 1.0 (runs r17 and r18):

- The clock tree stage moves registers that the tree builder hung on its upper-level nets, more than 25 um from the
  driver, onto leaf buffers of their own (four at the top). The top's clock pin slew went from 78.9 to 29.2 ps and
  its port-register skew from 41.6 to 25.8 ps.
- The top's global-route repair keeps 15 ps more hold on its clk data inputs, which flat timing reads about 14 ps
  worse than the top's own sign-off (the input delays' reference pin over both levels' registers).

What is open (each with its figure and cause in signoff/pending):

- Partition: 5 router markers and one short at the SRAMs' pin edges. Three attempts have not cleared them: the
  reroute of the named nets (6 to 5), the same with every net within 1 um (13, not kept) and a routing guard outside
  the pin edges (1,290 router violations, stopped); run r17 records them.
- Partition: slew 326.5 ps at one pin. The ECO's drive resize for slew (commit 21bc882, after the release commit)
  cleared it on run r16's routed partition in trial r17, where sign-off's electrical group passed; no whole run with
  it has been made, so release 1.0 keeps the miss.
- The top's IR check gives the partitions no power (a fault of the command, listed under tile_ir_partitions and
  retried in run r18 with signoff 1.6d); make ir-split adds the partition's own drop (2.593% against 3.0%).

## Targets and results

The targets of the statement of work are listed below against the measured results of release 1.0, run r18 (flow
commit c99bae9) unless another run is named. Figures resting on the SRAMs' typical-only models are estimates.

| Target | Limit | Partition (xbar_bank) | Top (xbar_tile) | Source |
|---|---|---|---|---|
| Setup at SS, routed and extracted | WNS >= 0 | +1.1 ps | +7.9 ps in func | sign-off slack |
| Hold at SS, TT and FF | >= 0 | +14.7, +6.9 and +0.4 ps, both modes | +31.7, +16.1 and +2.8 ps, both modes | sign-off slack |
| Flat timing across both levels | met at SS, TT and FF | - | func: setup +1.1 ps at SS, hold +14.7, +6.9 and +0.4 ps; shift: hold +14.7, +6.9 and +0.4 ps | make flat-timing |
| Throughput (bench_tile_gbps) | >= 531.0 Gb/s | 531.2 Gb/s (RTL bench) | 531.2 Gb/s | sign-off bench and goals |
| Write latency, plane 0 | <= 10 cycles | 8 cycles (RTL bench) | 8 cycles in every bank on the final netlists | sign-off bench, make gate-latency |
| Write latency spread over banks | 0 | 0 | 0 on the final netlists | as above |
| Utilization | partition 52%, top logic 55% starting | 63.6% final | 54.8% final | make targets |
| Channels | <= 12 um | - | 9.72 um between rows and over the last row, 10.80 um under the first row | make targets |
| SLVT share | <= 35% of cells | 0.8% | 0.1% | make targets |
| Static IR drop | 0.5% partition, 2.5% top | 0.38% on VDD, 0.45% on VSS | 1.42% on VDD, 2.14% on VSS, computed with the partitions at 0 W (signoff/pending); 2.593% with the partition's own drop (make ir-split, limit 3.0%) | sign-off ir |
| Clock skew at port registers | 48.2 ps | 41.0 ps at SS | 25.8 ps at SS on 550 port registers | sign-off clocks |
| Clock pin slew | 60 ps at TT | 38.1 ps | 29.2 ps | sign-off clocks |
| DRC and LVS | clean | DRC clean; LVS one short; 5 router markers at SRAM pin edges (open) | DRC and LVS clean; 0 router markers | sign-off drc, lvs, routing |
| Outline (die_area_um2 goal) | 6,820 and 137,000 um2 | 98.280 x 68.040 um, 6,687 um2 | 334.152 x 401.760 um box less a 66.960 x 79.920 um notch, 134,250 um2 | sign-off goals |
| Power at TT (workload) | - | 30.63 mW | 72.83 mW of the top's own cells and SRAMs | sign-off power |
| Cells | 20,000 partition, 16,000 top planned | 10,479 synthesized, 14,138 final | 32,979 synthesized, 53,278 final with 13,729 taps | sign-off size, final report |
| Coverage of the RTL by the bench | 90% of lines and branches | 100% and 99.6% | passed | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 and 20 | passed | sign-off mutants |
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

On a clean checkout with an empty HOME, `.ci/run` took 15.6 minutes at commit b2c5d11 with CI_JOBS=6, on a machine
that was running a whole sign-off run of the top at -j 10 at the same time (10.3 minutes at commit 5882b42 on an idle
one).

A whole `make signoff` from a clean checkout took 11,380 s (3 h 10 min) in run r18 at THREADS=8 and SIGNOFF_JOBS=12,
the partition's stages and sign-off beside the top's early stages: the partition reached GDS in 34 minutes and its
sign-off ended 9 minutes later; the top reached GDS in 77 minutes (detailed route 1,824 s), its whole sign-off run took
98 minutes, and the own checks 15. Trials at 4 threads ran beside it for about 90 minutes and slowed the routing
stages (the top's detailed route took 1,282 s in run r16).

build/ may be a link to a cache folder; every result is rebuilt from committed files, and a stage is redone when the
content of its inputs changes. `make BUILD=FOLDER ...` builds in another folder, and the sign-off configurations
judge it with `-D build=FOLDER` (make passes it).

## Documents

The specification is in doc/: the design specification with its floorplan and clocking, the ports and registers,
the top level and the output bank in detail, the protocol models, the floorplan note and the plan review. Runs that
decided something are recorded in runs/.
