# Pokeweed-XBAR

Pokeweed-XBAR is one tile of a 4x4 crosspoint fabric: an 8x8 buffered crossbar for 64-byte cells in ASAP7 at
1.0375 GHz (963.8 ps). Eight input ports check and buffer cells from the row retiming station, an allocator moves
head cells over two crossbar planes into eight output banks, and each bank, a hardened partition (xbar_bank), stores
128 cells, forwards cells from the tile above and sends the oldest head cell to the tile below. The top level is
xbar_tile with eight xbar_bank instances and 56 SRAM macros in all.

![Routed top level](doc/img/xbar_tile_routed.png)

## Status

Both levels are routed to GDS at full size: the top with its eight partitions, eight input buffers and the M8 and M9
supply mesh, and the partition with its six SRAMs. The last complete build is run r16 (record in runs/), both levels
from synthesis on an empty build folder, made from committed files (flow commits 2293b9a to e0913fc).
**The design is not signed off.** The RTL is frozen at commit 6e4e408 (design specification, RTL freeze); since then
only commit f67345c changed it (u_qmgr's queue counters packed, for the four-state check of the final netlists).

- Partition, run r16, whole `signoff` run: SIGNOFF OPEN, 25 groups passed; open under pending rows: routing (5 router
  markers at SRAM pin edges), lvs (one short, the same marker) and electrical (one pin at 326.5 ps of slew against
  320). Slack, clocks (port skew 41.0 ps against 48.2) and IR (0.38% on VDD, 0.45% on VSS, against 0.5) pass.
- Top, run r16, whole `signoff` run with --record at -j 12 (98 minutes): SIGNOFF FAIL, 27 groups passed; failed:
  clocks (clock pin slew 78.9 ps at TT against 60 on 2 of 7,214 pins, now listed under xbar_tile:clocks) and levels
  (only on a pending row that the run read at its start, now removed: the check reported that nothing failed under it). Setup +5.9 ps at SS, hold +3.4 ps at FF, routing with no marker, DRC, LVS, IR (1.42% on VDD,
  2.13% on VSS), port skew and the outline goal (134,250 um2) pass.
- Own checks on run r16's final databases: scan flush through every chain of both netlists, gate-level write latency
  of 8 cycles in every bank, make targets, four-state reset of the final netlists and the IR split pass; flat timing
  fails on FF hold (-10.1 ps on 17 top input paths, signoff/pending row flat_timing).

What is closed:

- RTL of xbar_tile and xbar_bank (TRANSIT_DEPTH = 3), the specification documents, the protocol models, the reference
  model, the self-checking bench (eleven runs) and a partition bench at its own pins (two runs), with coverage and
  mutants of both levels in continuous integration. The minimum rst_n width (two clk edges) is in the specification
  and checked by the bench (make reset-width-selftest shows a one-edge pulse failing).
- Synthesis, scan replacement, scan stitching by location, floorplan, power grid (with strap pairs at the partition's
  channel row ends), placement, clock trees with the partition trunk, the pclk delay chain, split wide leaves and
  repeated SRAM clock feeds, repair on the global routes, routing, a reroute stage for router markers, a Vt-swap ECO
  (slew, setup, hold, and the clock path of a late capture), fill and GDS of both levels, and hand-off views (make
  handoff), driven by make from committed files.
- The top's notch-edge router markers (3 to 5 in runs r11 to r15): an M6 routing obstruction along the notch's north
  edge left 0 markers in run r16, and the top's routing group passes.
- The partition's static drop (0.59% in run r15) and its FF hold miss (-16.5 ps in run r15): 0.38% and +0.4 ps in
  run r16.
- Four-state reset simulation of the final netlists (cout_valid read X in run r14): passes on run r16.

What is open (each with its figure and cause in signoff/pending):

- Partition: 5 router markers and one short at the SRAMs' pin edges; slew 326.5 ps at one pin.
- Top: clock pin slew 78.9 ps at TT on 2 pins; the cause is open (a trial on the leaf split changed nothing).
- Flat timing: FF hold -10.1 ps on top input paths, from the input delays' reference pin over both levels' registers.
- The top's IR check gives the partitions no power (a fault of the command, listed under tile_ir_partitions; retried
  on run r16 with signoff 1.6d); make ir-split adds the partition's own drop (2.588% against 3.0%).
- No `make signoff` from a clean checkout has been run end to end, and no release has been made.

## Targets and results

The targets of the statement of work are listed below against the measured results. Each figure names the run
(records in runs/) and the commit of the flow that gave it. Figures resting on the SRAMs' typical-only models are
estimates.

| Target | Limit | Partition (xbar_bank) | Top (xbar_tile) | Run, commit |
|---|---|---|---|---|
| Setup at SS, routed and extracted | WNS >= 0 | +1.1 ps (sign-off) | +5.9 ps in func (sign-off) | r16, e0913fc |
| Hold at SS, TT and FF | >= 0 | +14.7, +6.9 and +0.4 ps, both modes (sign-off) | +28.1, +15.6 and +3.4 ps, both modes (sign-off) | r16, e0913fc |
| Flat timing across both levels | met at SS, TT and FF | - | func: setup +1.1 ps at SS, hold +13.2 ps at SS, +4.1 ps at TT, -10.1 ps at FF on 17 input paths; shift: hold +14.7, +6.9 and +0.4 ps | r16 (make flat-timing), e0913fc |
| Throughput (bench_tile_gbps) | >= 531.0 Gb/s | 531.2 Gb/s (RTL bench) | 531.2 Gb/s | sign-off bench, r16, e0913fc |
| Write latency, plane 0 | <= 10 cycles | 8 cycles (RTL bench) | 8 cycles in every bank on the final netlists | sign-off bench and make gate-latency, r16, e0913fc |
| Write latency spread over banks | 0 | 0 | 0 on the final netlists | as above |
| Utilization | partition 52%, top logic 55% starting | 63.6% final | 54.8% final | r16 (make targets), e0913fc |
| Channels | <= 12 um | - | 9.72 um between rows and over the last row, 10.80 um under the first row | r16 (make targets), e0913fc |
| SLVT share | <= 35% of cells | 0.8% | 0.2% | r16 (make targets), e0913fc |
| Static IR drop | 0.5% partition, 2.5% top | 0.38% on VDD, 0.45% on VSS (sign-off) | 1.42% on VDD, 2.13% on VSS, computed with the partitions at 0 W (signoff/pending); 2.588% with the partition's own drop (make ir-split, limit 3.0%) | r16, e0913fc |
| Clock skew at port registers | 48.2 ps | 41.0 ps at SS (sign-off clocks) | 41.6 ps at SS on 550 port registers (sign-off clocks; the group fails on clock pin slew) | r16, e0913fc |
| DRC and LVS | clean | DRC clean; LVS one short; 5 router markers at SRAM pin edges (open) | DRC and LVS clean; 0 router markers (sign-off routing) | r16 (sign-off), e0913fc |
| Outline (die_area_um2 goal) | 6,820 and 137,000 um2 | 98.280 x 68.040 um, 6,687 um2, goal met (sign-off) | 334.152 x 401.760 um box less a 66.960 x 79.920 um notch, 134,250 um2, goal met (sign-off) | r16, e0913fc |
| Cells | 20,000 partition, 16,000 top planned | 10,479 synthesized, 14,138 final | 53,142 final with 13,729 taps | r16 (sign-off size, final report), e0913fc |
| Coverage of the RTL by the bench | 90% of lines and branches | 100% and 99.6% | passed (sign-off coverage) | r16 (sign-off), e0913fc |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 and 20 | passed (sign-off mutants) | r16 (sign-off), e0913fc |
| Scan flush of the final netlists | every chain | 2 chains pass | 16 chains pass | make scan-flush-bank-final and -tile-final, r16, e0913fc |
| Four-state reset, final netlists | no unknown control output | - | passes | make fourstate with the final netlists, r16, e0913fc |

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

On a clean checkout with an empty HOME, `.ci/run` took 14.0 minutes at commit 09a7d89 with CI_JOBS=6, on a machine
that was running sign-off runs of the top at the same time (12.5 minutes at commit 6e4e408 on an idle one).

A whole `make signoff` from a clean checkout has not been timed. The stages of run r16, with the levels side by side
(partition at 7 threads, top at 8), took about 30 minutes for the partition from synthesis to its timing views
(detailed route 947 s) and about 50 minutes for the top from floorplan to GDS (global placement 546 s, detailed route
1,282 s), the top starting once the partition was placed. The partition's whole sign-off run took 12 minutes at -j 5
and the top's 98 minutes at -j 12 (ir, routing and the constraint audits last), so the whole target needs about
three hours, with the own checks (about 15 minutes).

build/ may be a link to a cache folder; every result is rebuilt from committed files, and a stage is redone when the
content of its inputs changes. `make BUILD=FOLDER ...` builds in another folder, and the sign-off configurations
judge it with `-D build=FOLDER` (make passes it).

## Documents

The specification is in doc/: the design specification with its floorplan and clocking, the ports and registers,
the top level and the output bank in detail, the protocol models, the floorplan note and the plan review. Runs that
decided something are recorded in runs/.
