# Pokeweed-XBAR

Pokeweed-XBAR is one tile of a 4x4 crosspoint fabric: an 8x8 buffered crossbar for 64-byte cells in ASAP7 at
1.0375 GHz (963.8 ps). Eight input ports check and buffer cells from the row retiming station, an allocator moves
head cells over two crossbar planes into eight output banks, and each bank, a hardened partition (xbar_bank), stores
128 cells, forwards cells from the tile above and sends the oldest head cell to the tile below. The top level is
xbar_tile with eight xbar_bank instances and 56 SRAM macros in all.

![Routed top level, run r25](doc/img/xbar_tile_routed.png)

## Status

**Release 1.0** is flow commit c99bae9 (tag v1.0), built as run r18. **Run r25** (record in runs/) built flow commit
1afa505 from a clean checkout into an empty build folder at THREADS=8, in the steps that its record lists. The RTL
was frozen at commit 6e4e408. Commit 6c87bda then mended two faults of the top after a two-edge main reset (design
specification, RTL freeze), so the top was laid out again; the partition is unchanged. **The design is not signed
off**: the own flat timing misses hold at FF on one path, make ir-pins still misses its own validation (run r24), and
the top's whole sign-off run of run r25 was stopped before it ended. Release 1.1 is not made.

- Partition, run r25: **SIGNOFF PASS**, 29 groups passed. No router marker, setup +2.2 ps at SS, hold +0.8 ps at FF,
  port skew 19.8 ps against 48.2, drop 0.383% on VDD and 0.456% on VSS against 0.5, the same as run r24.
- Top, run r25: its whole sign-off run was stopped after 2 h 5 min (at 23:56), before it ended, with 21 groups passed and none
  failed: design, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings (with the new synchronizer),
  placement, grid, drc, lvs, parasitics, slack (setup +17.2 ps at SS, hold +27.2, +19.3 and +1.7 ps at SS, TT and
  FF), corners, electrical, macros, power, size and lock. Ir, clocks, constrained, exceptions, sdc, routing, levels
  and goals were not judged. The flow's own reports read 0 router markers and the port registers at -13.6 to +25.3 ps from the mean at
  SS on the extracted wires.
- Own checks, run r25: flat timing passes at SS and TT and in shift mode, and misses hold at FF in func mode by 4.4 ps
  on one endpoint (scan_in[14] into u_xbar.u_plane1.out_data[361] SI), which signoff/pending lists. Scan flush (2
  chains of the partition, 16 of the top), the own targets and the four-state check of the final netlists pass.
  make gate-latency passes (8 cycles in all 8 banks). make ir-pins and make ir-split read the top's sign-off report
  and were not run on run r25.

What changed since run r24 (record of run r25):

- row_credit follows the pin register's view of rst_n, so no credit from before a reset is on the pin at edge R, and
  the clk side's reset status stays until the pclk side's synchronized copy has come back to clk, so no APB access
  both ends with pslverr and takes effect (commit 6c87bda). The bench's resets and apb runs check both and fail on
  the RTL before it (commit d96bf32).
- The top's port registers are held near the mean clock arrival (flow/port_skew.tcl): after the tree every port
  register more than 25 ps early gets a delay buffer, and the ECO undoes a clock buffer swap that takes one more than
  40 ps from the mean. Run r25's tree needed none; the routed port registers lie at -13.6 to +25.3 ps at SS.
- The port document states the row_credit and APB rules around a main reset once, and five places where it was
  silent or wrong (commit 4793ece).

What is open (each with its figure and cause in signoff/pending): flat timing's hold at FF on one scan input path,
and make ir-pins' validation on VSS. A whole sign-off run of the top on run r25's databases, and make ir-pins and
make ir-split after it, are still to be made.

## Targets and results

The targets of the statement of work are listed below against the measured results of the run that each row names
(run r25: flow commit 1afa505; run r24: d9b99af), and of run r21 (flow commit f223c15) where a row names none. Figures resting on the SRAMs' typical-only models are estimates.

| Target | Limit | Partition (xbar_bank) | Top (xbar_tile) | Source |
|---|---|---|---|---|
| Setup at SS, routed and extracted | WNS >= 0 | +2.2 ps (run r25) | +17.2 ps in func (run r25) | sign-off slack |
| Hold at SS, TT and FF | >= 0 | +42.5, +17.2 and +0.8 ps, both modes (run r25) | +27.2, +19.3 and +1.7 ps, both modes (run r25) | sign-off slack |
| Flat timing across both levels | met at SS, TT and FF | - | run r25, func: setup +2.2 ps at SS, hold +10.2 and +1.7 ps at SS and TT, **-4.4 ps at FF** on one scan input path (open); shift: hold +20.5, +12.1 and +0.8 ps | make flat-timing |
| Throughput (bench_tile_gbps) | >= 531.0 Gb/s | 531.2 Gb/s (RTL bench) | 531.2 Gb/s | sign-off bench and goals |
| Write latency, plane 0 | <= 10 cycles | 8 cycles (RTL bench) | 8 cycles in every bank on the final netlists | sign-off bench, make gate-latency |
| Write latency spread over banks | 0 | 0 | 0 on the final netlists | as above |
| Utilization | partition 52%, top logic 55% starting | 63.4% final (run r25) | 55.5% final (run r25) | make targets |
| Channels | <= 12 um | - | 9.72 um between rows and over the last row, 10.80 um under the first row (run r25) | make targets |
| SLVT share | <= 35% of cells | 1.0% (run r25) | 0.6% (run r25) | make targets |
| Static IR drop | 0.5% partition, 2.5% top, 3% together | 0.383% on VDD, 0.456% on VSS (run r24) | run r24: 2.048% and 2.264% at the partitions' centre nodes (sign-off); at the partitions' pins 1.931% and 2.099%, 2.314% and 2.555% with the partition's drop, top's own cells 1.501% and 2.230% (make ir-pins, whose VSS validation misses by 0.006 points, and make ir-split) | sign-off ir, make ir-pins, make ir-split |
| Slew at SS (Liberty and SDC limit) | 320 ps | 313.3 ps worst (run r25) | 264.5 ps worst (run r24) | sign-off electrical |
| Clock skew at port registers | 48.2 ps | 19.8 ps at SS (run r25) | -13.6 to +25.3 ps from the mean at SS on the extracted wires (run r25, the ECO stage's report; sign-off's clocks group did not end) | sign-off clocks |
| Clock pin slew | 60 ps at TT | 38.1 ps | 27.2 ps | sign-off clocks |
| DRC and LVS | clean | DRC and LVS clean; 0 router markers (run r25) | DRC and LVS clean (run r25); 0 router markers in the flow's report (run r25; sign-off's routing group did not end) | sign-off drc, lvs, routing |
| Outline (die_area_um2 goal) | 6,820 and 137,000 um2 | 98.280 x 68.040 um, 6,687 um2 | 334.152 x 401.760 um box less a 66.960 x 79.920 um notch, 134,249 um2 | sign-off goals |
| Power at TT (workload) | - | 30.63 mW | 317.92 mW: 72.9 mW of the top's own cells and SRAMs and 8 x 30.6 mW of partitions | sign-off power |
| Cells | 20,000 partition, 16,000 top planned | 10,479 synthesized, 13,108 final without fill, decap and taps (run r25) | 33,041 synthesized, 53,673 final with 13,729 taps, without fill (run r25) | sign-off size, final report |
| Coverage of the RTL by the bench | 90% of lines and branches | 100% and 99.6% | 99.8% and 99.2% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 and 20 | 30 and 20 | sign-off mutants |
| Scan flush of the final netlists | every chain | 2 chains pass (run r25) | 16 chains pass (run r25) | make scan-flush-bank-final, -tile-final |
| Four-state reset, final netlists | no unknown control output | - | passes (run r25) | make fourstate with the final netlists |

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
