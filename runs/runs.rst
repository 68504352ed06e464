==================
Pokeweed-XBAR runs
==================

Every run that decided something is listed below, with the stage it reached and its main figures. Slack is in ps at
SS unless a corner is named; placement figures use ideal clocks and placement parasitics, final figures extracted
parasitics. DRC counts the router's markers left at sign-off. A dash marks a figure that the run did not measure.
Each run has a record of its own in this folder.

=====  =======  =========  ==========  ==========  ==========  ==========  ========  =====  ==================
Run    Commit   Level      Stage       WNS         TNS         Hold WNS    Overflow  DRC    Area (um2)
=====  =======  =========  ==========  ==========  ==========  ==========  ========  =====  ==================
r01    b52bde2  bank       synthesis   0 (ideal)   0           -           -         -      4,365 with SRAMs
r01    b52bde2  tile       synthesis   0 (ideal)   0           -           -         -      6,966 own logic
r01    8b91ca2  tile       synthesis   -           -           -           -         -      6,481 own logic
r02    35f0173  tile       placement   -133.9      -234,694.5  -           -         -      5,786 cells
r03    4e2c98a  bank       placement   +117.2      0           -           59        -      1,660 cells
r03    4e2c98a  tile       placement   +16.2       0           -           0         -      5,696 cells
r04    5a27084  bank       placement   +109.8      0           -           -         -      1,660 cells
r04    5a27084  tile       placement   +17.8       0           -           -         -      5,710 cells
r05    759bdaf  bank       route       -19.5       -253.5      -5.9        0         10     earlier outline
r06    1f9d4fa  bank       final       +0.6        0           -85.2       25        288    1,948 cells
r07    1f9d4fa  tile       final       +4.0        0           -6.4 (FF)   0         0      6,380 cells
r08    bd8d696  bank       final       +2.0        0           +4.5 (FF)   0         81     1,973 cells
r09    bd8d696  tile       final       +3.5        0           +2.2 (FF)   0         0      6,527 cells
r10    d01abab  bank       final       +4.5        0           +6.9 (FF)   0         211    1,986 cells
r11    d01abab  tile       final       +11.5       0           -3.6 (SS)   0         1      6,557 cells
r12    0e22249  bank       final       +1.5        0           -11.4 (FF)  0         73     2,008 cells
r13    c05c6c0  tile       final       +12.4       0           -3.6 (FF)   0         3      6,519 cells
r14    e4a527c  bank       final       +1.2        0           +5.9 (FF)   0         1      1,989 cells
r14    e4a527c  tile       final       +7.2        0           +3.7 (FF)   0         3      6,521 cells
r15    724dec0  bank       final       +1.3        0           -16.5 (FF)  0         2      2,003 cells
r15    fa59c41  tile       route       -           -           -           0         5      -
r16    f5852bc  bank       final       +1.1        0           +0.4 (FF)   0         5      1,996 cells
r16    e0913fc  tile       final       +5.9        0           +3.4 (FF)   0         0      6,519 cells
r17    a50211e  tile       global rt.  +9.7        0           +6.1 (FF)   0         -      trial
r17    21bc882  bank       final       +1.1        0           +0.3 (FF)   0         5      trial, ECO only
r18    c99bae9  bank       final       +1.1        0           +0.4 (FF)   0         5      1,996 cells
r18    c99bae9  tile       final       +7.9        0           +2.8 (FF)   0         0      6,533 cells
r19    c46b6c5  bank       final       +3.5        0           +1.3 (FF)   0         1      trial b19w, strip
r19    5e4f015  bank       final       +1.2        0           +0.1 (FF)   0         1      1,996 cells
r19    5e4f015  tile       final       +6.2        0           +4.9 (FF)   0         0      6,533 cells
r20    3ad12e3  bank       final       +1.2        0           +0.1 (FF)   0         1      1,996 cells
r20    3ad12e3  tile       final       +11.2       0           +1.5 (FF)   0         0      6,541 cells
r21    f223c15  bank       final       +1.2        0           +0.1 (FF)   0         1      1,996 cells
r21    f223c15  tile       final       +12.6       0           +2.1 (FF)   0         0      6,540 cells
r22    366b9f3  bank       final       +5.1        0           -18.7 (FF)  0         4      2,025 cells, trial
r23    f93c9b3  bank       final       +2.2        0           +0.8 (FF)   0         0      2,019 cells
r23    f93c9b3  tile       final       +13.4       0           +1.5 (FF)   0         0      6,560 cells
r24    d9b99af  bank       final       +2.2        0           +0.8 (FF)   0         0      2,019 cells
r24    d9b99af  tile       final       +11.8       0           +0.1 (FF)   0         0      6,572 cells
r25    1afa505  bank       final       +2.2        0           +0.8 (FF)   0         0      2,019 cells
r25    1afa505  tile       final       +17.2       0           +1.7 (FF)   0         0      6,593 cells
r26    3dbf5a4  tile       final       +17.2       0           +1.7 (FF)   0         0      6,593 cells
=====  =======  =========  ==========  ==========  ==========  ==========  ========  =====  ==================

Each record is named after its run.
