================================================================
Run r15: rebuild with packed queue counters, notch-edge attempts
================================================================

1 Purpose
=========

Both levels were rebuilt from synthesis on a new machine, with the queue counters of u_qmgr packed (commit f67345c,
for the four-state miss of run r14's netlists), the reroute and hold stages of the ECO (flow commit 724dec0), and
two attempts at the top's notch-edge markers. Partition and top ran side by side at 7 threads each (the top's later
stages at 8). Excerpts are in runs/excerpts/r15_*.

2 Partition
===========

Synthesis to GDS took about 40 minutes (detailed route 973 s, against 97 minutes in run r14). Global route left setup
at -10.7 ps and FF hold at -21.4 ps on one endpoint; the routed database read setup -29.5 ps at SS, and the ECO's Vt
swaps (36 cells: 2 for slew, 2 for hold) brought it to +1.3 ps. The reroute stage routed the nets of the 2 markers
again, left 2, and passed the routed database on.

The whole `signoff run signoff/xbar_bank.toml -j 6` on this database: SIGNOFF FAIL, 24 groups passed. Port skew
(clocks) is met on this placement; the group failed only on the stale pending row, now removed. Failed: slack (hold
at FF -16.5 ps on one scan path into the far sink of a split clock leaf), ir (0.59% against 0.5, at the east
channel's west end, 5.1 um from the nearest strap that reaches the rails), record (figures differ from run r14's);
open: routing (2 markers at SRAM pin edges). Setup +1.26 ps, power 30.6 mW, 10,479 synthesized cells. Causes and
figures are in signoff/pending.

A faster-Vt swap of a late capture clock's buffer was added to the ECO stage (commit 33aa5ce) for the hold miss; it
has not been run.

3 Top
=====

=================================================  =========================================================
Attempt on the notch's north edge                  Markers after detailed route
=================================================  =========================================================
Run r14: pins 0.192 um                             3
V5 to V8 barred from a 0.13 um strip (724dec0)     9: cut shorts inside the strip and cut spacing beside it;
                                                   the pin access ignored the bar (1,628 s)
Pins 0.384 um, no bar (fa59c41)                    5: the router still took the M6 track at y = 80.016 um
                                                   (1,340 s)
=================================================  =========================================================

In the first attempt the reroute stage stopped on DRT-1231 (an untouched pin without access point); it now passes
the routed database on when that happens. The top's ECO, final stage and sign-off were not reached in the session,
and the own checks (flat timing, scan flush, write latency, targets, four-state and IR split) were not run on run
r15.
