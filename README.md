# Pokeweed-XBAR

Pokeweed-XBAR is one tile of a 4x4 crosspoint fabric: an 8x8 buffered crossbar for 64-byte cells in ASAP7 at
1.0375 GHz (963.8 ps). Eight input ports check and buffer cells from the row retiming station, an allocator moves
head cells over two crossbar planes into eight output banks, and each bank, a hardened partition (xbar_bank), stores
128 cells, forwards cells from the tile above and sends the oldest head cell to the tile below. The top level is
xbar_tile with eight xbar_bank instances and 56 SRAM macros in all.

![Routed top level](doc/img/xbar_tile_routed.png)

## Status

Both levels are routed to GDS at full size: the top with its eight partitions, eight input buffers and the M8 and M9
supply mesh, and the partition with its six SRAMs. The last complete builds are runs r12 (partition, flow commit
0e22249) and r13 (top, flow commit c05c6c0), made from committed files. `signoff` has run every group on the
partition of run r12 (SIGNOFF OPEN, 22 groups passed) and on the top of run r11 (SIGNOFF FAIL, 21 groups passed, on
run r10's partition); the top of run r13 has had a run of the layout and timing groups, listed below. **The design is
not signed off.** The misses of both levels stand in signoff/pending with their figures and causes. The RTL is frozen
at commit 6e4e408 (design specification, RTL freeze); the two changes since then reach only simulation and are
recorded in run r08.

What is closed:

- RTL of xbar_tile and xbar_bank (TRANSIT_DEPTH = 3), the specification documents, the protocol models, the reference
  model, the self-checking bench (eleven runs) and a partition bench at its own pins (two runs), with coverage and
  mutants of both levels in continuous integration.
- Synthesis, scan replacement, scan stitching by location, floorplan, power grid, placement, clock trees with the
  partition trunk, the pclk delay chain, split wide leaves and repeated SRAM clock feeds, two rounds of repair on the
  global routes, routing, ECO, fill and GDS of both levels, driven by make from committed files.
- At the partition (run r12): setup at every corner and in both modes, the static drop (0.45% against 0.5%), clock
  slew and port skew, logic equivalence, the RTL comparison, crossings, parasitics, corners, macros, the grid,
  gate-level runs and power.
- At the top (run r11, whole run): the static drop (2.14% against 2.5%), clocks, electrical, LVS, power, crossings,
  gate-level runs, and the partition's level. At the top of run r13: hold in shift mode at SS and TT, where scan_in[15]
  into a pclk register missed by 88.6 ps in run r11 (the pclk registers now arrive 20 ps ahead of clk's mean, 77.5 ps
  behind in run r11).
- Own target scripts (run r13, make targets): utilization, channels within 12 um (widest 10.80 um), SLVT share.
- Gate-level write latency of 8 cycles in every bank on the final netlists of both levels (run r09).
- Scan flush through every chain of both final netlists (run r09), four-state reset simulation, Murphi models.

What is open:

- Partition routing: 73 router markers (211 in run r10) with their 13 LVS shorts and 8 DRC faults, all within 10 um
  of (55, 18) um, where the read data of the west SRAMs crosses the strap via stacks of x = 55.9 um (run r12).
- Partition hold at FF, -11.4 ps on 9 scan paths of the transit buffer, new in run r12: the global-route stage splits
  clock leaves after its last hold repair. Data slew at SS on 2 pins, 337.3 ps against 320 (run r12).
- At the top: hold at FF -3.6 ps on four input-buffer SRAM inputs in both modes, three router faults at the notch's
  north edge (run r13). The constraint groups (sdc, constrained, exceptions) passed in an early run on run r13's placed
  database with the present constraints; they have not run on a routed top since run r11, whose audit read a file
  changed during that run (section 4 of its record).
- Every row of signoff/pending.

## Targets and results

The targets of the statement of work are listed below against the measured results. Each figure names the run
(records in runs/) and the commit of the flow that gave it. Figures resting on the SRAMs' typical-only models are
estimates.

| Target | Limit | Partition (xbar_bank) | Top (xbar_tile) | Run, commit |
|---|---|---|---|---|
| Setup at SS, routed and extracted | WNS >= 0 | +1.5 ps (sign-off) | r13: +11.3 ps in func (sign-off); r11: +11.7 ps | r12, 0e22249; r11, d01abab; r13, c05c6c0 |
| Hold at SS, TT and FF | >= 0 | -11.4 ps at FF on 9 endpoints, -2.7 ps at TT (sign-off) | r13: shift +20.5 ps at SS, +11.5 ps at TT; -3.6 ps at FF on four input-buffer SRAM inputs in both modes (sign-off) | r12, 0e22249; r13, c05c6c0 |
| Flat timing across both levels | met at SS and FF | - | func: setup +2.0 ps at SS, hold +15.1 ps at SS and +2.2 ps at FF; shift: hold -86.6 ps at SS on one endpoint | r09 (make flat-timing), bd8d696 |
| Throughput (bench_tile_gbps) | >= 531.0 Gb/s | 531.2 Gb/s (RTL bench) | 531.2 Gb/s | sign-off bench, r12 (0e22249), r11 (d01abab) |
| Write latency, plane 0 | <= 10 cycles | 8 cycles (RTL bench) | 8 cycles in every bank on the final netlists | sign-off bench, r12, 0e22249; make gate-latency, r09, bd8d696 |
| Write latency spread over banks | 0 | 0 | 0 on the final netlists | as above |
| Utilization | partition 52%, top logic 55% starting | 51.9% at the floorplan, 63.1% final | 54.1% final | r12, r13 (make targets), 0e22249, c05c6c0 |
| Channels | <= 12 um | - | 9.72 um between rows and over the last row, 10.80 um under the first row | r13 (make targets), c05c6c0 |
| SLVT share | <= 35% of cells | 0.4% | 0.2% | r12, r13 (make targets), 0e22249, c05c6c0 |
| Static IR drop | 0.5% partition, 2.5% top | 0.42% VDD, 0.45% VSS | 2.14% (r11, on run r10's partition) | r12 (sign-off ir), 0e22249; r11, d01abab |
| DRC and LVS | clean | 73 router markers, 13 shorts, 8 DRC faults at them | r13: 3 router markers at the notch edge; r11: LVS clean, 2 DRC faults inside a partition at run r10's fault site | r12 (sign-off), 0e22249; r13 (route report), c05c6c0; r11 (sign-off), d01abab |
| Cells | 20,000 partition, 16,000 top planned | 10,443 synthesized, 13,950 final | 53,129 final with taps | r12, r13 (sign-off size, final report), 0e22249, c05c6c0 |
| Coverage of the RTL by the bench | 90% of lines and branches | 100% and 99.6% | 99.8% and 99.2% | sign-off coverage, r12, 0e22249; CI at be9bd28 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 and 20 | 30 and 20 | partition: signoff --only mutants with the partition bench, and CI at 378302e; top: CI at 378302e |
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

On a clean checkout with an empty HOME, `.ci/run` took 19.8 minutes at commit 378302e, on a machine that was running
a sign-off of the top at the same time (12.5 minutes at commit 6e4e408 on an idle one).

build/ may be a link to a cache folder; every result is rebuilt from committed files, and a stage is redone when the
content of its inputs changes. `make BUILD=FOLDER ...` builds in another folder, and the sign-off configurations
judge it with `-D build=FOLDER` (make passes it).

## Documents

The specification is in doc/: the design specification with its floorplan and clocking, the ports and registers,
the top level and the output bank in detail, the protocol models, the floorplan note and the plan review. Runs that
decided something are recorded in runs/.
