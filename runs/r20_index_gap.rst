.. ======================================================================
.. r20_index_gap.rst   Index gap widened, routes without overflow
.. ======================================================================

=====================================
R33 and R34: the gap of the index row
=====================================

1 Cause
=======

The full flow of the 1.3 RTL first stopped at the global-route gate with
one track over in the gap between the index columns (run R31), and it
routed at seed 1 only after the gap's density cap was lowered from 40% to
35%. R33 is that flow, unchanged, at placement seeds 1 to 5
(``make global_route PLACE_SEED=N``). Seed 5 stopped at the gate, on the
gap's west edge, beside the corner of the upper west way:

.. code-block:: text

   violation type: Vertical congestion
   comment: capacity:24 usage:25 congestion:1
   bbox = (1310.4000, 1699.2000) - (1317.6000, 1706.4000) on Layer -

The router's congestion table put the overflow on Metal2. The edges that
overflowed in R31, in seed 2 of release 1.2 and here all lie in the
gcell rows at y 1692 to 1714, where the gap opens into the index channel
at the upper ways' pin edge.

The macros block Metal1 to Metal4, so the gap is the only north-south
path across the middle of the index row, which is about 1.45 mm wide. The guides of
R33 were counted in every gcell row of the gap on Metal2 and Metal4.
Through the upper gap run the nets between the channel's tag compare and
the index, register file and BIST logic north of the row (all 233 named
register file cells stand there). Through the lower gap run the nets
between the channel and the log. About two fifths of the nets across the
upper gap also have a pin on a cell inside the gap. The busiest row is in
every seed the edge at y 1706.4, where the wires that come down the gap
turn toward the channel's logic and the upper ways' pins, which are all
on Metal2 at their south edge. There the gap of 72 um (10 gcells) holds
some 24 tracks a gcell column, about 240 in all, and seeds 4 and 5 used
229 and 240 of them. Any seed that puts a little more demand there
overflows at one of the gap's edge columns, which fill first.

The cells beside the cap were not packed against its edges. The caps are
lifted before legalization (``runs/r16_no_overflow.rst``), and in seed 5
the channel stood at 53% and 52% of its area in the 25 um west and east
of the cap, against 56% elsewhere, while the cells inside the gap stood
at 22% to 28%. Lowering the cap moves the gap's own cells out, but the
through wires stay, which is why 35% routed seed 1 and left seed 5 over.

2 Fix
=====

The gap between the index columns is now 14 gcells (100.8 um) instead of
10 (``index_gap_gcells`` in ``flow/settings.tcl``). The index ways 0 and
2 stand at x 596.11 and ways 1 and 3 at x 1382.4, each 14.4 um further
out. The gap's edges stay on the gcell grid, and its density cap stays at
35%. The die, the core, the keep-out, the pins, the supply grid and the
spare lattice are unchanged. Specification section 12 gives the new
places and the gap's tracks.

Since the released layout is still the metal change on the base of
release 1.2, whose gap is 72 um, the floorplan check of the released
layout (``FLOORPLAN=release``) now takes the macro places from the base's
own settings. A new bad case (``check_floorplan_plan_shifted.tcl``)
shifts the planned index row by one gcell and fails the macro item:

.. code-block:: text

   tests/cases/check_floorplan_plan_shifted.tcl: fails as it must: FAIL macros: 4 found

The base's settings, read the same way on the placed design of R34, fail
it on exactly the four index macros (``at 596.11 1385.0, not 610.51
1385``).

3 Probes
========

Each probe was run from the floorplan through the global route stage at
8 threads, at the seeds given. The overflow is that left after the
stage's repairs, and the slacks are setup at the slow corner and hold,
both after repair.

==============================================  ================  =======================  ======================
Settings                                        Overflow, seeds   Setup ns, seeds 1 to 5   Hold ns, seeds 1 to 5
                                                1 to 5
==============================================  ================  =======================  ======================
Gap 72 um, cap 35% (R33)                        0, 0, 0, 0, 1     +0.811, +0.403, +0.631,  +0.063, +0.082, +0.050,
                                                                  +0.665, +0.275           +0.063, +0.094
Probe: gap 100.8 um, cap 40%                    0, 0, 2, 0, 0     +0.647, +0.715, +0.191,  +0.066, +0.055, +0.086,
                                                                  +0.704, +0.439           +0.067, +0.070
Probe: gap 115.2 um, cap 40%                    0, 0, 0, 0, 0     +0.382, +0.732, +0.403,  +0.080, +0.080, +0.077,
                                                                  +0.607, +0.242           +0.088, +0.085
Probe: gap 72 um, no cells in it                stopped at the    n/a                      n/a
                                                legalizer
Gap 100.8 um, cap 35% (R34)                     0, 0, 0, 0, 0     +0.648, +0.757, +0.474,  +0.060, +0.075, +0.067,
                                                                  +0.516, +0.544           +0.074, +0.085
==============================================  ================  =======================  ======================

At 40% in the gap of 14 gcells, seed 3 left two Metal2 tracks over at
x 1303.2 um, y 1692 to 1706, again where the gap opens into the channel,
since the cap then let more of the channel's cells into the gap. The gap
of 16 gcells routed every seed at 40% but lost setup at seeds 1 and 5.
A hard placement blockage over the whole gap stopped detailed placement,
because spare group g38 of the lattice stands in the lower gap.

4 Results
=========

The overflow per seed before and after the fix is listed below, with the
wires on Metal2 and Metal4 across the gap's busiest gcell row
(y 1706.4 um) from the guides.

====  =============  =============  ==================  =====================
Seed  Overflow, R33  Overflow, R34  Wires, R33 (72 um)  Wires, R34 (100.8 um)
====  =============  =============  ==================  =====================
1     0              0              205                 233
2     0              0              167                 267
3     0              0              197                 255
4     0              0              229                 254
5     1              0              240                 250
====  =============  =============  ==================  =====================

The row holds about 336 tracks at 14 gcells, so the busiest seed uses
about four fifths of them. The worst setup slack at global route over
the five seeds rose from +0.275 ns to +0.474 ns and the worst hold slack
from +0.050 ns to +0.060 ns. At seed 1 alone setup fell from +0.811 ns to
+0.648 ns and hold from +0.063 ns to +0.060 ns. The worst setup ends of
seed 1 lie in the log banks on both floorplans (bank 1's captured data
and address), and their slack moves by up to 0.5 ns from seed to seed.

Seeds 6 to 8 of R34, run once beyond the five, also routed without
overflow, with setup slacks of +0.694, +0.640 and +0.675 ns and hold
slacks of +0.060, +0.043 and +0.049 ns. They were not run on the gap of
72 um.

The congestion maps of seed 5 before and after are
``r20_congestion_72um_s5.png``, with the overflowing edge as a yellow
square at the gap's upper west corner, and
``r20_congestion_100um_s5.png``. The gcells at 85% or more of their
tracks numbered 31 and 20.

5 Seed 1 to GDS
===============

``make route`` took seed 1 of R34 through detailed routing, the timing
ECO on sign-off's parasitics and the finish stage in 6 minutes. The
router's check and the antenna check were clean after the first route and
after the ECO, and the finish stage's timing was as below, against R31's
+0.786 ns and +0.091 ns of setup and hold:

.. code-block:: text

   router DRC violations: 0
   antenna violations: 0
   mode   corner     setup      hold
   func   slow      0.738     0.267
   func   fast      2.696     0.080

The floorplan check of the placed design passed every item with its 18
bad cases failing (52 complete spare groups, largest distance to a group
317.9 um, revision 0x02).

6 Not run or not checked
========================

- The released layout and ``make signoff`` were not run. The floorplan
  check with ``FLOORPLAN=release`` was shown with the base's settings on
  the placed design of R34 only, since the base was not rebuilt.
- The ECO stage's incremental route of seed 1 left one gcell edge a track
  over its adjusted capacity, with free tracks, and the stage does not
  gate on it. Its detailed route was clean.
- At seeds 1 and 4 of R34 the corridors beside the log columns held 96
  and 77 gcells at 85% or more of their tracks, against 3 to 5 at the
  other seeds and in R33, without overflow. The probes showed the same
  spread at other caps and gap widths.
- Seeds 2 to 5 were not taken past global route.
