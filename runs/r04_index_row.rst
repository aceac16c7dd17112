.. ======================================================================
.. r04_index_row.rst   Floorplan probes with the index row raised
.. ======================================================================

=====================================
R4: floorplan probes on the index row
=====================================

1 Question
==========

R1 traced the overflow to the strip between the log columns and the index
row. The probes below moved only the index macros, in a scratch copy of
the flow, and ran every stage from the floorplan to a global route without
a tree. They are evidence for a revision of the floorplan, which this
flow does not make.

2 Results
=========

The overflow for each index row is given below. The index ways keep
their orientations and their 100 um channel in y.

=========================================  ========  ========  ===========
Index ways (lower left y; x of ways 1, 3)  Overflow  In strip  WNS at GR
=========================================  ========  ========  ===========
1090 and 1410; 1335 (floorplan)            31,271    19,622    -0.073
1210 and 1530; 1335                        10,328    3,584     -1.474
1290 and 1610; 1335                        4,481     916       +0.226
1210 and 1530; 1385                        9,882     3,483     -0.296
1290 and 1610; 1385                        5,907     1,511     -0.603
1290 and 1610; 1335, density 0.45          4,361     384       +0.355
1340 and 1660; 1335                        3,061     833       -0.154
=========================================  ========  ========  ===========

Raised by 200 um, the row leaves a strip of 256 um above the log columns
and 290 um above the keep-out, and the overflow falls by six sevenths. What
remains lies above the middle of the keep-out (x 1000 to 1200), in the
west corridor near y 900, and in the 10 um between the die edge and the
log columns. A wider channel between the ways did not help, and raising
the row by a further 50 um, which leaves 110 um north of it, removed only
another 1,400 tracks.

3 Decision
==========

The floorplan as set cannot be routed, and the index row is the lever. A
row raised by about 200 um is the measured case. No probe reached zero
overflow, and R5 shows the detailed router closing the signal routes of
that floorplan from 6,827 tracks of overflow, so the gate of no overflow at
global route is stricter than this router needs. The placement figures of
the floorplan (utilization, pins, keep-out) were unchanged in these
probes, but the floorplan check, which holds the macro places, fails on
them by design.
