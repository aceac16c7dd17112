.. ======================================================================
.. r05_grid_vias.rst   Detailed route of the raised-row probe
.. ======================================================================

=================================================
R5: detailed route of the R4 probe, supply vias
=================================================

1 Run
=====

The flow's own stages from the clock tree to the finish ran on the R4
probe with the index row raised by 200 um. Its global routes overflowed by
6,827 tracks, so the overflow gate was switched off in the scratch copy.
The run tested the scripts of the later stages and the stream-out, and is
no result of the flow.

2 Results
=========

The detailed router closed the signal routes in 40 seconds, and its
antenna cure then put 319 metal bridges on 286 nets. Its counts of
violations are given below.

===============================  ==========  ==================================
Step                             Violations  Kind
===============================  ==========  ==================================
First iteration                  18,177      Metal2 shorts and spacing mostly
Second iteration                 1           one Metal2 short
Final check                      41,127      40,985 cut shorts, 120 cut
                                             spacing and 22 minimum cut, all
                                             on TopVia1
===============================  ==========  ==================================

The antenna rounds found no violation after the router's own cure. After
extraction, the flow's analysis gave the figures below.

======  ======  ========  =======
Mode    Corner  Setup ns  Hold ns
======  ======  ========  =======
func    slow    +0.537    +0.234
func    fast    +2.705    +0.056
shift   slow    +2.971    +0.234
shift   fast    +6.148    +0.056
mbist   slow    +0.537    +0.234
mbist   fast    +2.705    +0.056
======  ======  ========  =======

Fill, the final DEF and netlist, the GDS merge (383 cells, vias on every
cut layer, pins on datatype 2) and the picture all ran.

3 Supply vias
=============

Every violation left lies on TopVia1 and belongs to the supply nets. The
router's check alone (``detailed_route -check_only``) on the flow's own
database after the tree finds the same on the grid as built:

::

  41,510 Cut Short, 116 Cut Spacing and 22 Minimum Cut on TopVia1
  (21,272 on VDD, 20,376 on VSS), for example
  Cut Short  net:VDD  (15.62, 215.25) - (15.62, 215.67) on Layer TopVia1

The markers are lines of zero width, where TopVia1 arrays of one net meet
edge to edge. In the GDS of this run, two arrays near (15.6, 215.3) are
offset by 0.42 um, so their 0.42 um cuts abut and merge into one shape of
2.10 by 0.42 um, which no via rule allows. The fault comes from the power
grid stage, not from routing, and sign-off's routing check, which reads
fixed wires too, will count it. The grid must be revised before any layout
of rlb can pass.

4 Not checked
=============

The route of this probe was not given to sign-off, since its floorplan is
not the project's. A detailed route of the project's own floorplan was not
tried, because its global routes overflow.
