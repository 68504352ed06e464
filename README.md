# Pokeweed-XBAR

Pokeweed-XBAR is one tile of a 4x4 crosspoint fabric: an 8x8 buffered crossbar for 64-byte cells in ASAP7 at
1.0375 GHz (963.8 ps). Eight input ports check and buffer cells from the row retiming station, an allocator moves
head cells over two crossbar planes into eight output banks, and each bank, a hardened partition (xbar_bank), stores
128 cells, forwards cells from the tile above and sends the oldest head cell to the tile below. The top level is
xbar_tile with eight xbar_bank instances and 56 SRAM macros in all.

![Routed top level](doc/img/xbar_tile_routed.png)

## Status

Both levels are routed to GDS at full size: the top with its eight partitions, 16 input buffers and the M8 and M9
supply mesh, and the partition with its six SRAMs. The last complete builds are runs r10 (partition) and r11 (top),
made from committed files on commit d01abab. `signoff` has run every group at the partition (run r10); at the top the
last whole run, run r09's, reached every group but routing, clocks, the VSS drop, levels and record, and run r11's
database has had a timing run that was stopped after its SS corner. **The design is not signed off.** The misses of both
levels stand in signoff/pending with their figures and causes. The RTL is frozen at commit 6e4e408 (design
specification, RTL freeze); the two changes since then reach only simulation and are recorded in run r08.

What is closed:

- RTL of xbar_tile and xbar_bank (TRANSIT_DEPTH = 3), the specification documents, the protocol models, the reference
  model and the self-checking bench (eleven runs), with coverage and mutants of both levels in continuous integration.
- Synthesis, scan replacement, scan stitching by location, floorplan, power grid, placement, clock trees with the
  partition trunk, the pclk delay chain, split wide leaves and repeated SRAM clock feeds, two rounds of repair on the
  global routes, routing, ECO, fill and GDS of both levels, driven by make from committed files.
- At the partition: setup and hold at every corner and in both modes, logic equivalence, the RTL comparison,
  crossings, parasitics, corners, macros and the grid (run r10). At both levels in run r09: gate-level runs from
  three random starts and all ones, power. At the top: channels within 12 um on every side, widest 10.80 um (run r11, make targets).
- Gate-level write latency of 8 cycles in every bank on the final netlists of both levels (run r09).
- Scan flush through every chain of both final netlists (run r09), four-state reset simulation, Murphi models.

What is open:

- Partition routing: 211 router markers (81 in run r08) and their shorts and DRC faults, nearly all within 10 um of
  (65, 22) um, where the mouth of the east SRAM channel meets the M5 strap via stacks above the east descriptor SRAM
  (run r10).
- Partition IR drop 0.81% on VDD and 0.82% on VSS against 0.5%, at the centre of a descriptor SRAM that lies
  midway between two strap pairs; data slew on 5 pins at SS, 351.5 ps worst against 320; clock-pin slew on 2 pins at
  TT, 62.3 ps against 60 (run r10).
- At the top: one router marker at the notch edge; hold in shift mode -88.6 ps at SS from scan_in[15] into a pclk
  register, since the pclk delay chain, balanced on placement parasitics only, leaves that register's clock 160 ps after
  clk's mean arrival on the extracted database (run r11); and a whole sign-off run of run r11's database, which has
  not been made.
- Every row of signoff/pending.

## Targets and results

The targets of the statement of work are listed below against the measured results. Each figure names the run
(records in runs/) and the commit of the flow that gave it. Figures resting on the SRAMs' typical-only models are
estimates.

| Target | Limit | Partition (xbar_bank) | Top (xbar_tile) | Run, commit |
|---|---|---|---|---|
| Setup at SS, routed and extracted | WNS >= 0 | +4.5 ps (sign-off) | r09: met in every mode and corner (sign-off); r11: +11.7 ps in func at SS (sign-off timing run, SS only) | r10, r09, r11; d01abab, bd8d696 |
| Hold at SS, TT and FF | >= 0 | met at every corner, +6.9 ps worst (sign-off) | r11 at SS: func +16.8 ps; shift -88.6 ps on one endpoint, scan_in[15] into a pclk register (sign-off timing run, SS only) | r10, r11; d01abab |
| Flat timing across both levels | met at SS and FF | - | func: setup +2.0 ps at SS, hold +15.1 ps at SS and +2.2 ps at FF; shift: hold -86.6 ps at SS on one endpoint | r09 (make flat-timing), bd8d696 |
| Throughput (bench_tile_gbps) | >= 531.0 Gb/s | 531.2 Gb/s (RTL bench) | 531.2 Gb/s | sign-off bench, r10; CI at d01abab |
| Write latency, plane 0 | <= 10 cycles | 8 cycles (RTL bench) | 8 cycles in every bank on the final netlists | sign-off bench, r10; make gate-latency, r09, bd8d696 |
| Write latency spread over banks | 0 | 0 | 0 on the final netlists | as above |
| Utilization | partition 52%, top logic 55% starting | 52.0% at global placement, 62.7% final | 54.5% final | CI at d01abab; r10, r11 (make targets), d01abab |
| Channels | <= 12 um | - | 9.99 um between rows and over the last row, 10.80 um under the first row | r11 (make targets), d01abab |
| SLVT share | <= 35% of cells | 0.7% | 0.2% | r10, r11 (make targets), d01abab |
| Static IR drop | 0.5% partition, 2.5% top | 0.81% VDD, 0.82% VSS | 1.43% on VDD; VSS not reached | r10 (sign-off ir), d01abab; r09, bd8d696 |
| DRC and LVS | clean | 211 router markers, 22 shorts, 37 DRC faults at them | r11: 1 router marker at the notch edge; r09: DRC and LVS clean | r10, r11 (route report), d01abab; r09 (sign-off), bd8d696 |
| Cells | 20,000 partition, 16,000 top planned | 10,443 synthesized, 13,878 final | 53,440 final with taps | r10, r11 (sign-off size, final report), d01abab |
| Coverage of the RTL by the bench | 90% of lines and branches | 100% and 99.6% | 99.8% and 99.2% | sign-off coverage, r10; CI at d01abab |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 and 17 | 29 and 20 | sign-off mutants, r10; CI at d01abab |
| Scan flush of the final netlists | every chain | 2 chains pass | 16 chains pass | make scan-flush-bank-final and -tile-final, r09, bd8d696 |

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
| `make signoff` | Whole `signoff` runs of the partition, then the top (outside CI; run with `make -k`) |
| `make targets`, `make flat-timing`, `make ir-split` | Utilization, channels and SLVT; flat timing across both levels; IR split of the two levels |
| `make gate-latency` | Each bank's write latency on the final netlists of both levels |
| `make scan-flush-bank-final`, `make scan-flush-tile-final` | Shift a pattern through every chain of the final netlists |
| `make routed-pictures` | The routed layout pictures in doc/img |
| `make doc-pictures` | The layout pictures in doc/img from the placed databases |

On a clean checkout with an empty HOME, `.ci/run` took 15.8 minutes at commit af28676, on a machine that was running
a sign-off of the top at the same time (12.5 minutes at commit 6e4e408 on an idle one).

build/ may be a link to a cache folder; every result is rebuilt from committed files, and a stage is redone when the
content of its inputs changes.

## Documents

The specification is in doc/: the design specification with its floorplan and clocking, the ports and registers,
the top level and the output bank in detail, the protocol models, the floorplan note and the plan review. Runs that
decided something are recorded in runs/.
