# Pokeweed-XBAR

Pokeweed-XBAR is one tile of a 4x4 crosspoint fabric: an 8x8 buffered crossbar for 64-byte cells in ASAP7 at
1.0375 GHz (963.8 ps). Eight input ports check and buffer cells from the row retiming station, an allocator moves
head cells over two crossbar planes into eight output banks, and each bank, a hardened partition (xbar_bank), stores
128 cells, forwards cells from the tile above and sends the oldest head cell to the tile below. The top level is
xbar_tile with eight xbar_bank instances and 56 SRAM macros in all.

![Routed top level](doc/img/xbar_tile_routed.png)

## Status

Both levels are routed to GDS at full size: the top with its eight partitions, 16 input buffers and the M8 and M9
supply mesh, and the partition with its six SRAMs. `signoff` has run every group at the partition, and at the top
every group but macros, routing, clocks and the VSS half of the IR drop, which the stopped run did not reach; **the
design is not signed off.** The partition misses routing, DRC and hold after routing, and the misses of both levels stand in
signoff/pending with their figures and causes. The RTL is frozen at commit 6e4e408 (design specification, RTL
freeze).

What is closed:

- RTL of xbar_tile and xbar_bank (TRANSIT_DEPTH = 3), the specification documents, the protocol models, the reference
  model and the self-checking bench (eleven runs), with coverage and mutants of both levels in continuous integration.
- Synthesis, scan replacement, scan stitching by location, floorplan, power grid, placement, clock trees, routing,
  ECO, fill and GDS of both levels, driven by make from committed files.
- At the partition: setup at every corner after routing, logic equivalence, crossings, power and the bench at gate
  level. At the top: detailed routing with no marker, the LVS trace, setup in every mode and corner, crossings and
  power.
- Gate-level write latency of 8 cycles in every bank on the final netlists of both levels.
- Scan flush through every chain of both final netlists, four-state reset simulation, Murphi models.

What is open:

- Partition routing: 288 router markers and 39 shorts are left, and hold after routing misses by 85 ps at SS, worst
  on scan shift paths into a gated branch whose ICGx1 clock gate arrives late (run r06).
- Partition IR drop 0.88% against 0.5%, and clock-pin and data slew (run r06).
- Hold in shift mode at the top: the pclk tree reaches its registers about 400 ps before the clk tree, which matters
  when the tester drives both clocks from one source (flat timing, run r07).
- At the top: DRC at the M5-to-M8 via stacks of the power grid, gate-level runs stopped by a partition assertion before
  reset, 12 allocator registers that the RTL comparison finds different (not analysed), slew on one shared tie net,
  and the sign-off groups that the first whole run did not reach (macros, routing, IR drop, clocks) (run r07).
- The channel under the first partition row is 12.96 um against 12 um.
- Every row of signoff/pending.

## Targets and results

The targets of the statement of work are listed below against the measured results. Each figure names the run
(records in runs/) and the commit of the flow that gave it. Figures resting on the SRAMs' typical-only models are
estimates.

| Target | Limit | Partition (xbar_bank) | Top (xbar_tile) | Run, commit |
|---|---|---|---|---|
| Setup at SS, routed and extracted | WNS >= 0 | +0.6 ps (sign-off) | met in every mode and corner (sign-off) | r06, r07; 1f9d4fa |
| Hold at SS, TT and FF | >= 0 | -85.2 ps SS, -58.4 ps FF (sign-off) | func: met at SS and TT, -6.4 ps at FF (12 endpoints); shift: -259.2 ps at SS (sign-off) | r06, r07; 1f9d4fa |
| Flat timing across both levels | met at SS and FF | - | setup -30.6 ps at SS (1 endpoint); hold -81.7 ps at SS, -57.5 ps at FF (partition paths), -259.2 ps in shift at SS | r07 (make flat-timing), 1f9d4fa |
| Throughput (bench_tile_gbps) | >= 531.0 Gb/s | 531.2 Gb/s (RTL bench) | 531.2 Gb/s | sign-off bench, r06 and r07, 1f9d4fa |
| Write latency, plane 0 | <= 10 cycles | 8 cycles (RTL bench) | 8 cycles in every bank on the final netlists | sign-off bench, r06 and r07; make gate-latency; 1f9d4fa |
| Write latency spread over banks | 0 | 0 | 0 on the final netlists | as above |
| Utilization | partition 52%, top logic 55% starting | 51.9% placed, 61.9% final | 50.2% placed, 54.0% final | r04 5a27084; r07 (make targets) 1f9d4fa |
| Channels | <= 12 um | - | 11.88 um between rows; 12.96 um under the first row | r07 (make targets), 1f9d4fa |
| SLVT share | <= 35% of cells | 0.8% | 0.1% | r07 (make targets), 1f9d4fa |
| Static IR drop | 0.5% partition, 2.5% top | 0.88% VDD, 0.82% VSS | 1.18% on VDD; VSS not reached, the run was stopped | r06, r07 (sign-off ir), 1f9d4fa |
| DRC and LVS | clean | 288 router markers, 39 shorts, no open | 0 router markers; LVS trace clean; DRC 1,899 M6.W.2 and 306 V7.M7.EN.1 at the grid's via stacks | r06, r07 (sign-off routing, drc, lvs), 1f9d4fa |
| Cells | 20,000 partition, 16,000 top planned | 10,636 synthesized, 14,749 final | 32,926 synthesized, 53,437 final with taps | r01 b52bde2 and 8b91ca2; r06, r07 1f9d4fa |
| Coverage of the RTL by the bench | 90% of lines and branches | 100% and 99.6% | 99.8% and 99.2% | sign-off coverage, r06 and r07, 1f9d4fa |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 and 17 | 29 and 20 | sign-off mutants, r06 and r07, 1f9d4fa |
| Scan flush of the final netlists | every chain | 2 chains pass | 16 chains pass | make scan-flush-*-final, 1f9d4fa |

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
