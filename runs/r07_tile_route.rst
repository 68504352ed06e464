===============================================
Run r07: top clock trunk, route and final views
===============================================

1 Purpose
=========

The top was taken from its placement (run r04) through the clock tree with the partition trunk, global and detailed
routing on M2 to M7, the ECO stage and the final views, at 6 threads with SS and FF loaded. The tree and route stages
read the early views of the partition from run r06's global route, and the ECO and final stages its routed views.
Excerpts of the reports are in runs/excerpts/.

2 Clock tree and trunk
======================

The register tree has 7,171 sinks (the 16 register file clock pins hang on its leaves) and the partition trunk feeds
the eight partition pins through five buffers each. The offset between the levels is the mean arrival at the
partition pins plus the partition's insertion delay from its pin, less the top's mean register arrival, at SS. The
chain length was found on placement parasitics, as listed below.

=============================  ==============  ==========================================================
Item                           Value           Source
=============================  ==============  ==========================================================
Partition insertion, SS        289.2 ps        early view, registers' mean from the clock pin
Offset with no delay           +72.4 ps        partitions late
Delay buffers (BUFx4)          2               -11.2 ps left after the tree stage
Offset on the routed top       +15.4 ps        extracted, early view (scratch ECO run)
=============================  ==============  ==========================================================

A first version, in which the trunk started at the port and the register tree behind a chain at the port, needed six
delay buffers and reached a mean register arrival of 628 ps at SS on a scratch run. Starting the chain on the trunk's
centre net shares the trunk down to the spine centre and left 72 ps to make up. The trunk's row buffers first drove
two partition pins 70 um apart, with a slew of 140 ps at the pins at SS; a leaf buffer beside each pin removed that.

3 Results
=========

The figures after each stage are listed below (ps at SS unless named).

=============================  ==========  ==============  ==========
Item                           Tree        Global route    Routed
=============================  ==========  ==============  ==========
Clock insertion, SS (mean)     609.6       624.7           530.8
Clock skew at registers, SS    91.7        93.9            81.3
Setup WNS, SS                  +10.0       -32.5           -14.5
Hold WNS, SS                   +23.1       +34.5           +8.8
Hold WNS, FF                   +14.5       -15.9           -6.4
Global route overflow          -           0               -
Detailed-route markers         -           -               0
=============================  ==========  ==============  ==========

The tree used 1,167 clock buffers and 180 dummy loads, and hold repair added 3,690 buffers. Global routing used 6% of
the resources on M2 to M7 (M6 1.7%, M7 0.5%) in 67 s. Detailed routing reached zero markers in its eighth iteration
(17,775, 3,924, 2,998, 144, 13, 2, 2, 0) in 33 minutes at 6 threads and 12.6 GB. The routed column is the ECO stage's
extraction with the early views.
