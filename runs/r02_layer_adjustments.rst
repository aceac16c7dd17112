.. ======================================================================
.. r02_layer_adjustments.rst   Global-route layer adjustments
.. ======================================================================

=====================================
R2: global-route layer adjustments
=====================================

1 Question
==========

Adjustments of 0.65 on Metal2, 0.50 on Metal3 and 0.15 above have halved
detailed routing time on other IHP blocks of this size. They were tried on
a trial tree of rlb, against the floorplan's adjustments (Metal1 0.80,
Metal2 and Metal3 0.25, Metal4 and Metal5 0.15), which placement used too.
A third probe took every adjustment on Metal2 to Metal5 away, to see
whether any setting could route the design.

2 Results
=========

The total overflow of the three probes, from one trial tree, is given
below.

==============================  ==========================  =================
Adjustments                     Total overflow (tracks)     Worst area
==============================  ==========================  =================
0.80, 0.65, 0.50, 0.15, 0.15    62,660                      216% at (921, 1094)
0.80, 0.25, 0.25, 0.15, 0.15    28,442                      210% at (965, 1094)
0.80, 0, 0, 0, 0                8,821                       202% at (605, 1094)
==============================  ==========================  =================

The larger adjustments doubled the overflow, all of it in the strip below
the index row. Even with every track of Metal2 to Metal5 given to the
global router, 6.7% of the die stayed over capacity.

3 Decision
==========

The flow keeps the floorplan's adjustments at global route. No layer
setting routes this floorplan, so none was tuned further.
