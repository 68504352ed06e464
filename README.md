# Pokeweed-XBAR

Pokeweed-XBAR is one tile of a 4x4 crosspoint fabric: an 8x8 buffered crossbar for 64-byte cells in ASAP7 at
1.0375 GHz (963.8 ps). Eight input ports check and buffer cells from the row retiming station, an allocator moves
head cells over two crossbar planes into eight output banks, and each bank, a hardened partition (xbar_bank), stores
128 cells, forwards cells from the tile above and sends the oldest head cell to the tile below. The top level is
xbar_tile with eight xbar_bank instances and 56 SRAM macros in all.

![Placed top level](doc/img/xbar_tile_placed.png)

## Status

The RTL of both levels, the specification, the protocol models, the reference model and the self-checking bench
are complete at full size, and both levels are placed on the designed floorplan with timing met at SS with ideal
clocks. Clock trees, routing and GDS of the top, and every sign-off check beyond the function group and the early
constraint run, are open. **The design is not signed off.** Open items with their figures stand in signoff/pending
and tb/pending, and the run records in runs/ give the causes.

What is closed:

- RTL of xbar_tile and xbar_bank (TRANSIT_DEPTH = 3), with the interface, top-level, partition, model and floorplan
  documents.
- All eleven bench runs pass on the RTL; coverage is above 99% of lines and branches at both levels; the top's
  mutants pass.
- Synthesis, scan replacement, scan stitching by location, floorplan, power grid and placement of both levels.
- Four-state reset simulation, scan flush through every chain, Murphi models of the transit link and queue pipeline.

What is open:

- Partition mutants: 25 of 30 caught, 26 needed (listed in signoff/pending).
- Clock tree, routing, fill and GDS: the partition has been routed once on an earlier floorplan, the top not at all.
- signoff timing, layout, decks and logic groups at both levels; flat timing across the levels; static IR drop
  with the partitions' power; hold at FF; the top's spine, which the outline leaves 140 um wide.
- RTL freeze is not declared.

## Targets and results

The targets of the statement of work are listed below against the measured results. Each figure names the run
(records in runs/) and the commit that gave it. Figures resting on the SRAMs' typical-only models are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, partition | WNS >= 0 at sign-off; -48 ps placed | +109.8 ps placed, ideal clocks | r04, 5a27084 |
| Setup at SS, top | WNS >= 0 at sign-off; -48 ps placed | +17.8 ps placed, ideal clocks | r04, 5a27084 |
| Hold at SS and FF | >= 0 | not measured on the current floorplan | open |
| Throughput (bench_tile_gbps) | >= 531.0 Gb/s | 531.2 Gb/s | signoff bench, 6e4e408 |
| Write latency, plane 0 | <= 10 cycles | 8 cycles | signoff bench, 6e4e408 |
| Write latency spread over banks | 0 | 0 | signoff bench, 6e4e408 |
| Partition utilization | 52% starting | 51.9% | r04, 5a27084 |
| Top logic utilization | 55% starting | 50.2% where logic stands | r04, 5a27084 |
| Channels between partitions | <= 12 um | 11.88 um | r03, 4e2c98a |
| SLVT share | <= 35% of cells | 0.0% (both levels) | r04, 5a27084 |
| Static IR drop | 0.5% partition, 2.5% top | not measured by signoff | open |
| Partition cells | 20,000 planned | 10,642 synthesized, 11,465 placed | r01 b52bde2, r04 5a27084 |
| Top cells (own logic) | 16,000 planned | 32,926 synthesized, 47,786 placed with taps | r01 8b91ca2, r04 5a27084 |
| Coverage of the RTL by the bench | 90% of lines and branches | top 99.8% and 99.2%, partition 100% and 99.6% | signoff coverage, 6e4e408 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 and 20, partition 25 and 17 | signoff mutants, 6e4e408 |
| Flat timing across both levels | met at SS and FF | not run | open |
| DRC, LVS, antennas | clean | not run | open |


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
| `make scan-flush-bank`, `make scan-flush-tile` | Shift a pattern through every scan chain of the stitched netlists |
| `make doc-pictures` | The layout pictures in doc/img from the placed databases |

On a clean checkout with an empty HOME, `.ci/run` took 12.5 minutes at commit 6e4e408 (function group about 10
minutes, partition flow and both early runs about 3 minutes).

build/ may be a link to a cache folder; every result is rebuilt from committed files, and a stage is redone when the
content of its inputs changes.

## Documents

The specification is in doc/: the design specification with its floorplan and clocking, the ports and registers,
the top level and the output bank in detail, the protocol models, the floorplan note and the plan review. Runs that
decided something are recorded in runs/.
