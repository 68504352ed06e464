=====================================================================================
Run r24: pin edges out of the M3 window, derated output arcs, partition M8 straps
=====================================================================================

1 Purpose
=========

Run r24 is one `make signoff` from a clean checkout of commit d9b99af into an empty build folder, at THREADS=8 and
SIGNOFF_JOBS=12, from 05:30. It carries the floorplan's M3 window (runs r22 and r23 record), the views' derated
clock-to-output arcs, the partitions' own M8 straps and the own analysis of the drop at the partitions' pins. Commit
34f0bd7, which empties signoff/pending and adds the record of runs r22 and r23, was pulled into the run's checkout at
06:12, while the partition was routing and before either sign-off run read the file. No other stage reads it.

2 Results
=========

The partition's sign-off run: **SIGNOFF PASS xbar_bank, 29 passed**. The top's: **SIGNOFF FAIL xbar_tile, 29
passed; failed: clocks**, on one item:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.05046 ns (at most 0.04819), g_port[3].u_port.in_data[1]$_DFF_P_/CLK at 0.4704,
        mean 0.5209; 1 of 551 port registers over

The figures before (run r21) and after are listed below.

=====================================  ========================  ========================
Item                                   Run r21                   Run r24
=====================================  ========================  ========================
Partition router markers               1                         0 (19th iteration)
Partition setup at SS                  +1.2 ps                   +2.2 ps
Partition hold at SS, TT, FF           +14.6, +6.9, +0.1 ps      +42.5, +17.2, +0.8 ps
Partition port skew at SS              41.0 ps                   19.8 ps
Partition drop VDD, VSS                0.38%, 0.45%              0.383%, 0.456%
Partition verdict                      OPEN (routing)            PASS
Top router markers                     0                         0
Top setup at SS                        +12.6 ps                  +11.8 ps
Top hold at SS, TT, FF                 +30.7, +14.8, +2.1 ps     +25.2, +9.7, +0.1 ps
Top port skew at SS (limit 48.19)      27.6 ps                   50.46 ps
Top worst slew at SS (limit 320)       294.8 ps                  264.5 ps
Top sign-off drop VDD, VSS (2.5%)      3.10%, 3.86%              2.048%, 2.264%
Top power at TT                        317.92 mW                 317.98 mW
Top verdict                            OPEN (ir, levels)         FAIL (clocks, one item)
=====================================  ========================  ========================

3 Own checks
============

The own checks of the run did not complete. While the top's sign-off ran, `make pin-tables` was started from
another checkout on the same build folder with other settings, so the settings stamps of both levels differed and
that make rebuilt the partition from its floorplan (its final database, netlist and SPEF were written again at
08:15, the same as run r23's byte for byte in the netlist) and began the top's floorplan again. The run's own
make-own-checks then saw the same stamps and began rebuilding as well. Both were stopped at 08:23. The partition's
sign-off report, GDS and views, and the top's final database, netlist, SPEF and GDS are the run's own (written before
07:00). The own checks were run from those files as follows:

=============================  ===============================================================================
Check                          Result on run r24's files
=============================  ===============================================================================
Flat timing (make flat-timing  Pass at SS, TT and FF in both modes: func setup +2.2 ps at SS, hold +25.2, +9.7
in another build folder, 2     and +0.1 ps; shift hold +3.9 ps at SS. Run at 07:15 on the run's own netlists
threads)                       and SPEF of both levels
make ir-pins                   Fail: with each partition on its centre node it reads VDD 2.093% against
                               sign-off's 2.048% (+0.045) and VSS 2.421% against 2.264% (+0.156), over its
                               tolerance of 0.15. At the pins: VDD 1.931%, VSS 2.099%. Top's own cells: 1.501%
                               and 2.230%
make ir-split (on that         Pass: 2.314% on VDD and 2.555% on VSS with the partition's drop (limit 3%), the
report)                        top's own cells under 2.5%
Scan flush, gate latency,      Not run on run r24
targets, four-state
=============================  ===============================================================================

4 Open
======

- The top's port skew at SS: one port register 2.3 ps over the limit. No ECO was run for it.
- make ir-pins: its own validation misses by 0.006 points on VSS.
- The own checks not run on run r24 (section 3), and the hand-off views and pin tables, which were not made again.
- Release 1.1 is therefore not made: neither `signoff run --release` nor the tag.

5 Excerpts
==========

runs/excerpts/r24_xbar_bank_signoff.txt and r24_xbar_tile_signoff.txt hold the two sign-off runs' status lines and
the clock, ir and levels items; r24_xbar_tile_route_final.txt the top's route, ECO and final reports; and
r24_own_checks.txt the own checks of section 3. The partition's route reports were written again by the rebuild of
section 3, so its route figures are taken from the run's log (the same iteration counts as run r23's). The routed top
picture in doc/img is run r24's.
