.. ======================================================================
.. r13_outline.rst   Layout at the frozen outline
.. ======================================================================

===================================
R20 to R22: the frozen outline
===================================

1 Outline
=========

The scan-swapped netlist at RTL freeze holds 747,614 um2 of cells beside
1,803,420 um2 of macros. The die is 2664 um by 2044.98 um (5.448 mm2,
1.303:1), which puts them at 52.88% of the core less the keep-out at the
floorplan. Every place follows from the die size and the macros' LEF
sizes in the settings. The keep-out is 590.4 um by 921.69 um (9.99% of
the die), centered east-west, with its north edge on the die's center
line and a strip of 100.8 um to the south edge, which only about 30 nets
and the supply cross. Each corridor beside it is 237.6 um wide, against
185.5 um at the old outline.

The floorplan check gave, on the database after the scan swap:

.. code-block:: text

   PASS outline (2664.00 x 2044.98 um, 1.303:1, keep-out 9.99%, 52.88% with
        cells 747614 um2 and macros 1803420 um2)

2 Global route overflow
=======================

The first route at the new outline (R20) overflowed by 253 tracks, and
the flow's repair left one late end at -1.191 ns. The congestion report
put the overflow in three places:

- the 10 um strips between the die edge and the log macros, where global
  routing took the few tracks for nets between the banks' channels,
- the ends of the upper banks' channels on the corridors, where registers
  of the lookup and the merge buffer that read the banks had been placed
  (16 lookup and 7 staging registers inside the west channel of bank 1),
- the keep-out's north corners, where the corridor nets turn toward the
  die's middle.

The strips beside the macros are now closed to routing, the last 300 um
of each channel on the corridors and the keep-out's north corners carry
the corridors' density cap of 25%, and global routing keeps 15% of
Metal2 and nothing of Metal3 for pin access, where placement assumed 25%
and 10%. Gcells cut by a macro or the keep-out edge had a few tracks less
than their neighbours, so the die was widened to 2664 um, a multiple of
14.4 um, and the corridor edges of the log columns, the keep-out's sides
and the index ways' inner edges were set on the 7.2 um gcell grid. Probes
in a scratch copy of the flow, each one global route, are summarized
below.

======================================================  ================  ===========
Change, each on the one above unless marked probe       Overflow, tracks  WNS ns
======================================================  ================  ===========
R20 first route at 2659.2 um                            253               -1.191
Edge strips closed, setup repair after rerouting        417               +0.647
Bank channels 130 um instead of 110 um                  460               +0.220
Probe: corridor cap over the whole corridor             3,412             -0.345
Probe: no corridor cap                                  2,494             -1.693
Channel ends capped over 150 um                         105               +0.163
Channel ends capped over 300 um                         28                +0.356
Probe: channel ends capped over 450 um                  64                -0.095
Keep-out corners capped, route adjustments apart        4                 +0.075
Probe: placement density 0.55                           107               +0.341
Probe: seeds 2 and 3                                    37 and 8          +0.130, +0.098
Probe: no route adjustment at all                       1,735             +0.038
Probe: rip-up of the nets at the hot edges, cell        1 to 1,735        no gain
spreading, region reserves
R22 die 2664 um, edges on the gcell grid                3                 +0.206
======================================================  ================  ===========

The last tracks sit on one to three gcell edges, a track over each, in
the corridors at the foot of the corridor caps (y 660 to 720) beside a
log column or the keep-out, or between the index ways. Which edges they
are changes with the seed and with any change of the netlist, and none of
the changes above removed them all. The flow's gate therefore allows 40
tracks, and the target of no overflow stays open (signoff/pending).

3 Corridor use
==============

The routed nets that cross a line 14 um below the keep-out's north edge
in the corridors were counted by ``scripts/corridor_nets.py`` on the
finished DEF of S2 (y 986) and of R22 (y 1008.49). The table gives the
wires on the vertical layers against the tracks of the corridor.

========  =======  =================  =================
Corridor  Layer    S2 (185.5 um)      R22 (237.6 um)
========  =======  =================  =================
West      Metal2   201 of 386, 52%    151 of 495, 31%
West      Metal4   295 of 386, 76%    321 of 495, 65%
East      Metal2   113 of 385, 29%    153 of 495, 31%
East      Metal4   285 of 385, 74%    312 of 495, 63%
========  =======  =================  =================

The counts by driving unit (each net traced back through repair buffers
and unnamed gates to the nearest named register) are below. The banks'
read data (``decoded_q``, 103 bits a bank) and the write data bus of each
column make up four fifths. A net that repair has split crosses once for
each of its pieces, so the write bus of 72 bits appears as 111 and 116.

==========================  ======  ======  ======  ======
Driving unit                S2 W    S2 E    R22 W   R22 E
==========================  ======  ======  ======  ======
Banks' read registers       215     220     245     273
Write data bus              95      94      116     111
Row addresses               18      18      18      18
Merge buffer                41      0       0       0
Copy and queue registers    36      20      25      2
Lookup results              15      0       0       0
BIST index addresses        8       13      9       15
Other named registers       25      15      28      19
Unresolved                  43      18      32      26
Total                       496     398     473     464
==========================  ======  ======  ======  ======

The 1,300 nets that review finding FR-3 quoted counted every net with pins
on both sides of the strip, wherever it was routed. The routes across
the line number 894 (S2) and 937 (R22). Removing the BIST capture took
the read data of the BIST off the line, and the merge buffer and lookup
registers that the placer had put in the corridors in S2 now sit north
of them.

The finding's planned fix, one read bus per log column, was not made.
The drain reads both banks of the draining half in one cycle and lookups
read one bank of each half every other cycle, so a shared read bus would
halve the drain to half an entry a cycle, against the specification's
one a cycle.

4 Routed result
===============

R22 was routed, the sign-off parasitics of it taken, and the detailed
route run again with the timing ECO on them. The second pass read
+0.057 ns of setup on sign-off's parasitics before the ECO.

==========================  ===========  ===========
Figure                      First route  ECO route
==========================  ===========  ===========
Setup, func slow (flow)     +0.179 ns    +0.165 ns
Hold, worst corner (flow)   +0.020 ns    +0.063 ns
Router DRC                  0            0
Area, cells and macros um2  n/a          2,702,299
==========================  ===========  ===========

The congestion maps of S2 and R22 are ``r13_congestion_s2.png`` and
``r13_congestion_r22.png``, drawn by ``scripts/congestion_map.py`` from
the global route stage's DEF and report.
