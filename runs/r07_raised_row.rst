.. ======================================================================
.. r07_raised_row.rst   Raised index row, supply vias and routing room
.. ======================================================================

==================================================
R8 to R10: raised index row, vias and routing room
==================================================

1 Floorplan
===========

The index row was raised by 250 um, the case measured in R4. Ways 0 and 1
stand at y 1340 (MX, pins up) and ways 2 and 3 at y 1660 (R0, pins down),
at x 580 and 1335 as before, with their 100 um channel. The row's top is
at 1879.77, which leaves 112 um of core for the north pins and their
logic. The strip between the keep-out and the row (y 1000 to 1330) now
holds the main logic, and its overflow fell from about 19,600 tracks to
a few hundred. The floorplan check reads its macro targets from the
settings, so it moved with them, and it passes. Each bad case still
fails for its own reason.

The first run on the raised row (R8) kept every other setting. Its
global routes overflowed by 5,075 tracks, and its layers read as below
in the first pass.

::

  Metal1           69283         21719           31.35%             6 /  0 / 688
  Metal2          538878        122976           22.82%             0 /  5 / 1960
  Metal3          656834        252564           38.45%             5 /  0 / 354
  Metal4          688299        155355           22.57%             0 /  3 / 2007
  Metal5          800270        147188           18.39%             2 /  0 / 188
  [INFO GRT-9010] 3504 gcell edges exceed the adjusted capacity by 5193
  tracks; all have free tracks.

What was left lay in the west corridor beside bank 1's upper macro (about
2,400 tracks, vertical), in the 10 um between the die edge and the log
columns, and at the mouths of the banks' channels. Setup after repair was
-1.141 ns, with 6,756 hold cells in all.

2 Supply vias
=============

Each Metal5 strap of the core grid lies on a rail of its net. Where such
a rail crosses a TopMetal1 strap of the same net, the rail's stack put a
TopVia1 array of 1 by 2 cuts and the strap's own array put 3 by 7 cuts on
the same crossing. Both are centred alike, but an even and an odd column
count put their cuts half a pitch (0.42 um) apart, edge to edge, which
is the cut short of R5. The grid script now removes the stack's TopVia1
at such crossings (5,318 on VDD and 5,127 on VSS). The stack's Via4
still lands on the strap, whose array carries it up. The power grid
check finds both nets connected, and the router's check of the routed
design finds no violation, against 41,648 on TopVia1 before.

3 Routing room
==============

The probes below were run in scratch copies of the flow, each from the
power grid to global routing. They are no results of the flow.

===========================================================  ========  =======
Change                                                       Overflow  WNS ns
===========================================================  ========  =======
R8 as run                                                    5,075     -1.141
Cells at most 25% in the corridor tops (y 700 to 1045)       6,162     +0.645
The same, signals on Metal2 to Metal5, room kept only on     1,228     +0.462
Metal2 (0.25) and Metal3 (0.10)
The same, routing blocked in the 10 um at the die edge       1,205     -1.842
Caps also over the mouths of banks 1 and 3                   1,624     +0.199
Caps of 25% over every bank channel                          24,957    -1.220
Corridor cap of 35% in place of 25%                          1,000     +0.495
===========================================================  ========  =======

The corridor cap moves the queue and copy logic out of the corridor
tops, where every net between the log columns and the north passes. It
also kept the clock nets from detouring (section 4 of the record of R11
to R14). Metal1 is left to the rails and pins. Metal4 and Metal5 hold no
signal pin of a cell or macro, and their supply shapes are blockages
already, so global routing takes all their tracks. With these settings
and the hold changes of the next record, R10 overflowed by 991 tracks.
With no room kept on any layer, 154 tracks were left, all in bank 1's
channel, where cells of the lookup and staging logic had settled. Caps
over the channels only pushed those cells further, and blocking the die
edge sent the write-data trees between banks 0 and 1 round the corridor.

4 Detailed route of R10
=======================

The route started from 991 tracks of overflow, above the gate of no
overflow, to test whether the router clears this kind of overflow. It
did, in 623 s.

====================  ==========  ==================================
Iteration             Violations  Where
====================  ==========  ==================================
0                     7,423
5                     1,872       1,659 at bank 1's channel mouth
9                     254
End                   0           antenna 0, router DRC 0
====================  ==========  ==================================

After extraction setup was +0.475 ns and hold +0.006 ns. The runs that
followed (R11 to R14) started from 94 to 359 tracks of overflow and
routed clean in under a minute.

5 Not checked
=============

The overflow gate was not met at zero in any run. The residual was not
shown to be pin access alone: at R10 154 tracks exceeded the physical
tracks in bank 1's channel. Sign-off was not run on R10.
