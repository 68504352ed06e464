=====================================================================================
Run r25: reset repair at the top, port registers held near the mean clock arrival
=====================================================================================

1 Purpose
=========

Run r25 builds the top again after two RTL faults around a short main reset were mended (commit 6c87bda), with the
port registers of the top balanced after the tree (commit 1afa505). The partition's RTL is unchanged. The run was made
in a clean checkout into an empty build folder, at THREADS=8, in these steps:

============  =====================================================  =========================================
Start (UTC)   Command                                                Checkout
============  =====================================================  =========================================
18:37         make final-bank views-bank signoff-bank                7d7cc6d, then 1afa505 from 19:23
19:24         make route-tile                                        1afa505, then 4793ece from 20:14
21:31         make signoff, SIGNOFF_JOBS=12                          4793ece
21:51         make signoff-tile, then make own-checks                fe44dd5
============  =====================================================  =========================================

The partition was past its tree stage when 1afa505 was pulled; its tree stage was run again by the later makes and
wrote a byte-identical database, so no later partition stage ran again. Commit 4793ece changed only the testbench and
the documents, which no layout stage reads. The first top sign-off run (from 21:44) was stopped after seven minutes:
it had read signoff/pending with the row for run r24's port skew, which would have failed the run as stale once the
port skew passed. Commit fe44dd5 removed the row, and the top's sign-off ran again from the start on the same files.

2 Cause and fix
===============

- row_credit was reset by the second reset stage, so the value loaded at edge L + 1 from the credit queue was on the
  pin at L + 2, which is edge R after a two-edge reset. A row station that counts pulses from R held nine credits. The
  register now also follows the pin register's view of rst_n.
- clk_in_reset fell after N + 7 clk cycles, before the pclk side had seen it after a two-edge reset, so an APB access
  set up in that window was served by the clk side and then ended with pslverr = 1. clk_in_reset now falls only once
  a two-flop copy of apb_sees_clk_reset has come back to clk.
- The bench's resets and apb runs fail on the old RTL and pass on the new (commit d96bf32).
- Port skew: run r24 failed one port register 50.5 ps early at SS. After the tree, flow/port_skew.tcl puts a BUFx4 on
  the clock pin of each port register more than 25 ps early; in this run none was, since the tree put the 537 port
  registers at -6.1 to +14.1 ps from the mean. The ECO stage undoes a clock buffer's Vt swap that takes a port
  register more than 40 ps from the mean. On the extracted wires the port registers lie at -13.6 to +25.3 ps.

3 Results
=========

The partition's sign-off run (in make signoff): **SIGNOFF PASS xbar_bank, 29 passed**, the same figures as run
r24's (setup +2.2 ps at SS, hold +42.5, +17.2 and +0.8 ps, port skew 19.8 ps, drop 0.383% and 0.456%, 30.62 mW).

The top's sign-off run (from 21:51) was stopped at 23:56, before it ended, with 21 groups passed and none failed.
Its ir, clocks, constrained, exceptions, sdc, routing, levels and goals groups were not judged. Its single-threaded
timing audits ran 34 minutes (shift, SS) and over 16 minutes (func, SS) until the stop, and ir had not started. Among the passed groups,
slack reads setup +17.2 ps at SS and hold +27.2, +19.3 and +1.7 ps at SS, TT and FF in both modes, and crossings
passes its five items with the new synchronizer u_sync_apb_reset.

The tools' own lines for the partition's verdict, the top's last group before the stop and the own check that fails:

.. code-block:: text

   SIGNOFF PASS xbar_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  power        4 of 4 items passed, 5917 s
   FAIL  hold at FF in func: hold  WNS     -4.4 ps  TNS       -4.4 ps  failing endpoints      1  (1 s)

The top's stages, from the flow's own reports (SS and FF, placement parasitics up to the global route, extracted
wires from the ECO stage on):

==============================  ==========================  ==========================
Figure                          Run r24                     Run r25
==============================  ==========================  ==========================
Synthesized cells               32,979                      33,041
Port registers at the tree      -                           -6.1 to +14.1 ps, 537
Port delay buffers              -                           0
Detailed route                  1,655 s, 0 markers          2,826 s, 0 markers
Port registers, extracted       -50.5 ps earliest (final)   -13.6 to +25.3 ps (ECO)
Clock buffers swapped for hold  1                           1 (port registers unmoved)
Setup at SS, final              +11.8 ps                    +17.2 ps
Hold at FF, final               +0.1 ps                     +1.7 ps
Cells without fill, final       53,596                      53,673
Cell area, final                6,572.3 um2                 6,593.3 um2
==============================  ==========================  ==========================

4 Own checks
============

Each own check was run by its own make target in the run's checkout and build folder. flat-timing ran beside the
top's sign-off from 22:24 (TARGETS_THREADS=2); scan flush, gate latency, targets and the four-state check from 23:16,
also beside it, once the run's own-checks step had been taken out of the chain so as not to wait for the sign-off's
last group. ir-pins and ir-split read the top's sign-off report.
They were not run, since the report was never written.

==============================  ===============================================================================
Check                           Result on run r25
==============================  ===============================================================================
make flat-timing                Fail. func: setup +2.2 ps at SS, hold +10.2 and +1.7 ps at SS and TT, and -4.4
                                ps at FF on one endpoint, scan_in[14] to u_xbar.u_plane1.out_data[361] (SI).
                                shift: hold +20.5, +12.1 and +0.8 ps. The input delay counts from the register
                                nearest the mean arrival over both levels (u_bank4's u_wr.in1_data[56], 297.1 ps
                                at FF), 80 ps before the capturing top register's clock
make scan-flush-bank-final      Pass, 2 chains
make scan-flush-tile-final      Pass, 16 chains through the partitions
make gate-latency               Pass, 8 cycles in all 8 banks (limit 10)
make targets                    Pass: partition utilization 63.4%, top logic 55.5%, 17 channels with the widest
                                10.80 um, SLVT 1.0% and 0.6%
make fourstate                  Pass on the final netlists
make ir-pins and ir-split       Not run (no top sign-off report)
==============================  ===============================================================================

5 Open
======

- Flat timing: hold at FF in func mode, -4.4 ps on one scan input path. No ECO was run for it; a Vt swap on the
  path's input buffers (input574, place9563, wire11316, all LVT) is the candidate.
- make ir-pins: its own validation against sign-off's centre-node figure (run r24: +0.156 points on VSS against a
  tolerance of 0.15). Sign-off holds each source as a square of the strap's width, stretched along the wire to the
  nearest solver node where it covers none, while the own solver ties the source to a node at the point itself; that
  difference is a likely cause and was not measured.
- A whole sign-off run of the top on this run's databases, and make ir-pins and make ir-split after it.
- The design is therefore not signed off, and release 1.1 is not made: neither `signoff run --release` nor the tag.
  The hand-off views and pin tables were not made again from this run.

6 Excerpts
==========

runs/excerpts/r25_xbar_bank_signoff.txt and r25_xbar_tile_signoff.txt hold the two sign-off runs' status lines and
the clock, ir and levels items; r25_xbar_tile_route_final.txt the top's tree, route, ECO and final reports; and
r25_own_checks.txt the own checks. The routed top picture in doc/img is run r25's.
