==============================================================
Run r02: first top placement, scan enable on the worst paths
==============================================================

1 Cause
=======

The first placement of xbar_tile (flow/place.tcl, 8 threads, commit 35f0173 before the constraint change) missed
setup at SS with ideal clocks. The report grouped the failing endpoints by unit, and every worst path started at
scan_en:

::

   setup WNS (ps)             -133.9
   failing endpoints          4639
   unit       endpoints  slack ps levels  cell ps  wire ps  from
   u_bank3            1    -133.9      6    196.9    120.3  scan_en
   g_port          1644    -100.8     11    413.5    143.4  scan_en
   g_spine         1299     -99.9     16    395.0    156.0  scan_en

The flow reads the functional constraints with scan_en and test_mode free, so that shift paths get hold repair in the
same run. Their 40% input delay (385.5 ps) plus the enable tree to 7,237 scan flops and the eight partition pins
cannot fit one functional period. In functional mode the pins are static, and in shift they switch at 10 ns, which
the shift constraints time.

2 Fix
=====

In the flow only, the functional constraints add a setup-only false path from scan_en and test_mode, with its reason
written above it. Hold on those pins stays checked. The sign-off modes hold both pins by case analysis and never read
the exception.

=======================  ==========  ==========
Top, placed, SS          Before      After
=======================  ==========  ==========
Setup WNS (ps)           -133.9      0.0
Worst slack (ps)         -133.9      +1.6
Failing endpoints        4,639       0
=======================  ==========  ==========

The figures after are from the placement at commit 7f05f41, with ideal clocks and placement parasitics.
