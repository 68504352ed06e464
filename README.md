# Pokeweed-XBAR

Pokeweed-XBAR is one tile of a 4x4 crosspoint fabric: an 8x8 buffered crossbar for 64-byte cells in ASAP7 at
1.0375 GHz (963.8 ps). Eight input ports check and buffer cells from the row retiming station, an allocator moves
head cells over two crossbar planes into eight output banks, and each bank, a hardened partition (xbar_bank), stores
128 cells, forwards cells from the tile above and sends the oldest head cell to the tile below. The top level is
xbar_tile with eight xbar_bank instances and 56 SRAM macros in all.

![Routed top level](doc/img/xbar_tile_routed.png)

## Status

Both levels are routed to GDS at full size: the top with its eight partitions, eight input buffers and the M8 and M9
supply mesh, and the partition with its six SRAMs. The last complete build is run r14, both levels from synthesis
(flow commits 4d9fe53 for placement to routing and e4a527c for the ECO and final stages), made from committed files.
**The design is not signed off.** The partition's whole `signoff` run on run r14 ended in SIGNOFF OPEN with 26 groups
passed. The top's whole run on run r14 was stopped after three and a half hours, before its ir and routing groups
reported; every other group passed, the slack group failing only on a pending row that the run had read before it was
removed (section 4 of the run record). The misses stand in signoff/pending with their figures and causes. The RTL is frozen at
commit 6e4e408 (design specification, RTL freeze); the changes since then reach only simulation.

Run r15 (record in runs/) rebuilt both levels with packed queue counters (commit f67345c): the partition reached GDS and a whole sign-off run (SIGNOFF FAIL: FF hold -16.5 ps on one scan path, IR drop 0.59%, 2 router markers; port skew met), and the top reached detailed routing only, with 5 notch-edge markers. The targets table below still gives run r14's figures.

What is closed:

- RTL of xbar_tile and xbar_bank (TRANSIT_DEPTH = 3), the specification documents, the protocol models, the reference
  model, the self-checking bench (eleven runs) and a partition bench at its own pins (two runs), with coverage and
  mutants of both levels in continuous integration. The minimum rst_n width (two clk edges) is in the specification
  and checked by the bench (make reset-width-selftest shows a one-edge pulse failing).
- Synthesis, scan replacement, scan stitching by location, floorplan, power grid, placement, clock trees with the
  partition trunk, the pclk delay chain, split wide leaves and repeated SRAM clock feeds, repair on the global routes
  in two sessions (the last hold repair on the final tree), routing, a Vt-swap ECO, fill and GDS of both levels, and
  hand-off views (make handoff), driven by make from committed files.
- At the partition (run r14): setup and hold at every corner in both modes, slew, DRC, LVS, the static drop (0.45%
  against 0.5%), clock-pin slew, equivalence, the RTL comparison, crossings, parasitics, corners, macros, the grid,
  gate-level runs and power.
- At the top (run r14): setup (+27.5 ps at SS) and hold at every corner in both modes (+3.7 ps at FF), electrical,
  DRC, LVS, power, the grid, clocks, the constraint audits (sdc, constrained, exceptions), macros, crossings,
  gate-level runs, equivalence and the RTL comparison.
- Own checks on run r14's final databases: scan flush through every chain of both netlists, gate-level write latency
  of 8 cycles in every bank, utilization, channels and SLVT share (make targets).

What is open:

- Partition (run r15, rebuilt): FF hold -16.5 ps on one scan path, static drop 0.59% against 0.5%, 2 router markers; port skew met. In run r14: 1 router marker at the east channel's mouth (73 in run r12), and port skew of 90.6 ps against
  48.2 on one port register, the far sink of a split clock leaf.
- Top (run r15): 5 router markers at the notch's north edge after detailed route, with longer pins (9 with a cut bar); its ECO, final stage and sign-off were not reached. In run r14: 3 router markers where row-port wires run along the notch's north edge on M6. Its whole sign-off run
  was stopped before ir, routing, levels and goals reported, so it has no verdict, and make ir-split was not run.
- Flat timing: hold at FF -1.9 ps on 2 input paths (func); every other corner and mode met.
- Four-state reset simulation of the final netlists: cout_valid reads X after reset (the RTL run passes).
- The top's IR check gives the partitions no power (a fault of the command, listed under tile_ir_partitions).
- A hold repair with new cells on the routed database: tried, not landed (run r14's record, section 5).
- Every row of signoff/pending.

## Targets and results

The targets of the statement of work are listed below against the measured results. Each figure names the run
(records in runs/) and the commit of the flow that gave it. Figures resting on the SRAMs' typical-only models are
estimates.

| Target | Limit | Partition (xbar_bank) | Top (xbar_tile) | Run, commit |
|---|---|---|---|---|
| Setup at SS, routed and extracted | WNS >= 0 | +1.2 ps (sign-off) | +27.5 ps in func (sign-off) | r14, e4a527c |
| Hold at SS, TT and FF | >= 0 | +33.6, +17.8 and +5.9 ps (sign-off) | +29.4, +14.5 and +3.7 ps, both modes (sign-off) | r14, e4a527c |
| Flat timing across both levels | met at SS, TT and FF | - | func: setup +1.2 ps at SS, hold +17.9 ps at SS, +6.5 ps at TT, -1.9 ps at FF on 2 input paths; shift: hold +12.0, +9.6 and +2.4 ps | r14 (make flat-timing), e4a527c |
| Throughput (bench_tile_gbps) | >= 531.0 Gb/s | 531.2 Gb/s (RTL bench) | 531.2 Gb/s | sign-off bench, r14, e4a527c |
| Write latency, plane 0 | <= 10 cycles | 8 cycles (RTL bench) | 8 cycles in every bank on the final netlists | sign-off bench and make gate-latency, r14, e4a527c |
| Write latency spread over banks | 0 | 0 | 0 on the final netlists | as above |
| Utilization | partition 52%, top logic 55% starting | 51.9% at the floorplan, 62.5% final | 54.1% final | r14 (make targets), e4a527c |
| Channels | <= 12 um | - | 9.72 um between rows and over the last row, 10.80 um under the first row | r14 (make targets), e4a527c |
| SLVT share | <= 35% of cells | 0.9% | 0.2% | r14 (make targets), e4a527c |
| Static IR drop | 0.5% partition, 2.5% top | 0.45% (sign-off) | 2.14% (r11), computed with the partitions at 0 W (signoff/pending) | r14, e4a527c; r11, d01abab |
| Clock skew at port registers | 48.2 ps | 90.6 ps at SS on 1 of 283 port registers, the far sink of a split leaf (sign-off, open) | met (sign-off clocks) | r14, e4a527c |
| DRC and LVS | clean | DRC and LVS clean; 1 router marker | DRC and LVS clean; 3 router markers at the notch edge | r14 (sign-off), e4a527c |
| Outline (die_area_um2 goal) | 6,820 and 137,000 um2 | 98.280 x 68.040 um, 6,687 um2, goal met (sign-off) | 334.152 x 401.760 um box (134,250 um2) less a 66.960 x 79.920 um notch; goal not judged, the top's sign-off run was stopped before goals | r14, e4a527c |
| Cells | 20,000 partition, 16,000 top planned | 10,443 synthesized, 13,883 final | 53,128 final with taps | r14 (sign-off size, final report), e4a527c |
| Coverage of the RTL by the bench | 90% of lines and branches | 100% and 99.6% | 99.8% and 99.2% (passed again in r14's sign-off) | partition: sign-off coverage, r14, e4a527c; top: CI at be9bd28 |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 and 20 | 30 and 20 (passed again in r14's sign-off) | partition: sign-off mutants, r14, e4a527c; top: CI at 378302e |
| Scan flush of the final netlists | every chain | 2 chains pass | 16 chains pass | make scan-flush-bank-final and -tile-final, r14, e4a527c |
| Four-state reset, final netlists | no unknown control output | - | fails: cout_valid X after reset in every bank | make fourstate with the final netlists, r14, e4a527c |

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

On a clean checkout with an empty HOME, `.ci/run` took 22.6 minutes at commit a7acd32 with CI_JOBS=6, on a machine
that was running a sign-off of the top at the same time (12.5 minutes at commit 6e4e408 on an idle one).

A whole `make signoff` from a clean checkout has not been timed. The stages of run r14, at 6 threads a level with
the levels side by side, took 1 h 51 min for the partition from floorplan to GDS (detailed route 97 min) and
2 h 35 min for the top (global placement 35 min, detailed route 80 min); the partition's sign-off took 20 minutes
at -j 6 and the top's more than three hours at -j 10, so the whole target needs about six hours.

build/ may be a link to a cache folder; every result is rebuilt from committed files, and a stage is redone when the
content of its inputs changes. `make BUILD=FOLDER ...` builds in another folder, and the sign-off configurations
judge it with `-D build=FOLDER` (make passes it).

## Documents

The specification is in doc/: the design specification with its floorplan and clocking, the ports and registers,
the top level and the output bank in detail, the protocol models, the floorplan note and the plan review. Runs that
decided something are recorded in runs/.
