.. ======================================================================
.. r16_no_overflow.rst   Global routes without overflow, release 1.1
.. ======================================================================

==============================================
R27 and S6 to S8: routes without overflow
==============================================

1 Cause
=======

Up to S5, global routing left one to four gcell edges a track over, at
the foot of the corridor caps beside the keep-out (y 655 to 727) and
between the index columns. The cell density of the placed design (``make
density-map``, 18 um bins) showed the cause. Global placement put cells
into the capped corridor tops at about 20%, as the caps asked, but the
detailed placement of stage 9 emptied the capped areas completely and
packed their cells against the caps' lower edge. The east corridor of S5
after stage 7 and after stage 9 reads as follows (percent of each bin, x
from 1627.2 um):

.. code-block:: text

   stage 7                                      stage 9
   738.0  4 20 20 20  4 14 19  4 22 13 12 14    738.0   0   0   0   0   0   0 ...
   720.0  9 20 22  0  9 15 40  2 18 13 11 20    720.0   0   0   0   0   0   0 ...
   702.0 81 59 78 41 50 71 36 80 54 58 58 45    702.0 122 101 128  72 125  90 ...
   684.0 61 63 63 45 30 63 50 56 76 72 58 62    684.0 137  85 134  82  95 105 ...

Legalization takes every placement blockage as a full one, whatever its
density limit. The box from x 1627 to 1700 um and y 640 to 740 um held
76 read registers of the east banks (``decoded_q``) in 83% of its area,
with 700 signal pins. The router's tightest area in S5 lay there
(1670.4, 676.8 to 1699.2, 705.6 um, 119% of what detailed routing can
fill), and so did its last overflowing edge:

.. code-block:: text

   violation type: Vertical congestion
   comment: capacity:24 usage:25 congestion:1
   bbox = (1634.4000, 691.2000) - (1641.6000, 698.4000) on Layer -

The gap of 72 um between the index columns carries every net between the
index channel and the logic south of the row, and its own index logic
stood there at 10% to 139% of each 18 um bin in S5. Its overflowing
edges moved with the seed.

A second fault showed once the overflow was gone. The router writes its
congestion report only for a route that ends with overflow, and the flow
read the report left in the stage folder by an earlier run, so a rerun
without overflow still reported the earlier run's figure. The recorded
runs up to S5 all ended with overflow and read their own report.

2 Fix
=====

- The density caps steer global placement only and are removed before
  the design is legalized (``flow/global_place.tcl``). The stage fails
  unless every cap that it made is removed.
- The gap between the index columns gets a cap of 40%.
- The corridor tops are held to a tenth of their area instead of a
  quarter. With the caps lifted before legalization, a quarter left the
  corridor tops full enough to raise the west corridor's track use (see
  section 4).
- The congestion report is deleted before each route, so the report
  read at the end is that of the last route, and the gate of the global
  route stage is no overflow at all. A bad case
  (``tests/cases/route_gate_corridor_reserved.tcl``, run by ``make
  route-gate-cases`` and ``make signoff``) takes nine tenths of Metal2 and
  Metal4 over 200 um of the east corridor and must stop the stage. In
  S8 it did:

  .. code-block:: text

     tests/cases/route_gate_corridor_reserved.tcl: fails as it must: Error:
       global_route.tcl, 156 global routes overflow by 8788 tracks; see
       build/rlb/route_cases/route_gate_corridor_reserved/congestion_map.txt

After the fix the same part of the east corridor reads, after stage 9:

.. code-block:: text

   738.0  2  5  4  4  5  2  4 16  4  4  4  9  4
   720.0 28  0  7  3 24  6  9 18  4  9  4  5  5
   702.0  4  0 24 83 41 64 57 83 54 49 45 57 30
   684.0  0  0 60 82 66 33 68 67 61 58 56 40 30

3 Probes
========

Each probe below is one run of the flow from global placement to the end
of the global route stage, in a scratch copy of the flow, at the seed
given. Overflow is that after the stage's repairs and incremental routes,
in tracks, and the slack is setup at the slow corner after repair. Where
a setting was run at both 4 and 8 threads (seed 1), the figures were the
same.

=====================================================  =============  ==============  ====================
Change, each on the one above unless marked probe      Seeds          Overflow        WNS ns
=====================================================  =============  ==============  ====================
Flow of S5                                             1, 2, 3        1, 4, 4         +0.271, +0.268,
                                                                                      -1.415
Probe: placer's routability target 0.9 (0.8)           1              9 (92)          +0.268 (+0.133)
Caps lifted before legalization                        1, 2, 3        0, 1, 1         +0.629, +0.571,
                                                                                      +0.792
Index gap capped at 40% (S6)                           1 to 5         0, 0, 0, 0, 1   +0.692, +0.792,
                                                                                      +0.750, +0.745,
                                                                                      +0.649
Corridor tops capped at 10% (S7)                       1 to 5         0, 0, 0, 1, 0   +0.550, +0.544,
                                                                                      +0.744, +0.396,
                                                                                      +0.263
=====================================================  =============  ==============  ====================

The placer's own routability target made the overflow worse and was not
pursued. The flow keeps seed 1. At one seed in five a single
gcell edge is still a track over, in both cases the same one, where the
index gap opens into the index channel (1360.8, 1699.2 um). The gate then
stops the flow.

4 Corridor use
==============

The routed nets that cross the line 14 um below the keep-out's north
edge (y 1008.49) were counted on the finished DEF by
``scripts/corridor_nets.py``, as in the record of the frozen outline. The
wires on the vertical layers are given against the corridor's 495 tracks.

========  =======  ==============  ==============  ==============
Corridor  Layer    S5              S6 (cap 25%)    S7 (cap 10%)
========  =======  ==============  ==============  ==============
West      Metal2   136, 27.5%      217, 43.8%      127, 25.7%
West      Metal4   350, 70.7%      377, 76.2%      300, 60.6%
East      Metal2   137, 27.7%      138, 27.9%      97, 19.6%
East      Metal4   357, 72.1%      337, 68.1%      320, 64.6%
Nets      all      980             1,068           840
========  =======  ==============  ==============  ==============

In S6 the staging, lookup and port logic that the caps now left in the
corridor tops added its own nets across the line. At a tenth, the
banks' read data and write buses (``u_log``, 737 of the 840 nets) and
the BIST addresses are nearly all that crosses it.

The congestion maps of S5 (``r16_congestion_s5.png``) and S7
(``r16_congestion_s7.png``) are drawn by ``make congestion-map``. Each
gcell is shaded by the guides' wires across its edges, as a share of the
tracks of its two layers of that direction, without the supply shapes
and the router's reserves taken off. The one overflowing edge of S5 is
the yellow square at the east corridor's cap foot.

=====================================  ========  ========
Gcells by share of their tracks        S5        S7
=====================================  ========  ========
50% to 70%                             7,705     6,177
70% to 85%                             2,868     1,915
85% or more                            104       15
Busiest gcell edge                     93%       90%
Overflowing gcell edges                1         0
=====================================  ========  ========

5 Sign-off
==========

``make signoff`` was run in clean checkouts, one after the other, with
empty build folders and the fixed 8 threads. S6 took commit 055be4c
(corridor caps of a quarter) and S7 commit e36383a (a tenth). S8 took
commit 8f004ce, which holds the flow of S7 with the floorplan check's fix
below, and is the release run. It rebuilt the layout of S7 exactly (the
same finished DEF and the same recorded figures) and ended with exit
status 0. All three whole sign-off runs gave SIGNOFF PASS.

===  =======  ==========================================================
Run  Commit   Verdict
===  =======  ==========================================================
S6   055be4c  SIGNOFF PASS, 30 passed; frozen, levels, faults N/A;
              record written in that checkout, not committed
S7   e36383a  SIGNOFF PASS, 30 passed; frozen, levels, faults N/A;
              record written, one own check failed (below)
S8   8f004ce  SIGNOFF PASS, 30 passed; frozen, levels, faults N/A;
              record written and committed (``runs/signoff.csv``), every
              own check passed
===  =======  ==========================================================

The main figures are given below, from sign-off's report. Those of S8
equal those of S7.

============================================  ===============  ===============  ===============
Figure                                        S5               S6               S7
============================================  ===============  ===============  ===============
Setup, func and mbist, slow corner            +0.301 ns        +0.795 ns        +0.552 ns
Setup, shift, slow corner                     +2.211 ns        +3.146 ns        +2.888 ns
Hold, worst corner and mode                   +0.074 ns        +0.079 ns        +0.072 ns
Clock skew, port skew                         0.268, 0.091 ns  0.333, 0.137 ns  0.178, 0.093 ns
Cells placed, cell area                       44,955,          44,441,          43,912,
                                              878,962 um2      873,405 um2      869,390 um2
Wire length                                   5,387,190 um     5,202,014 um     4,917,240 um
Sign-off's IR at its workload power           0.45% (90.1 mW)  0.46% (91.0 mW)  0.45% (89.3 mW)
Global route overflow                         1 track          0                0
DRC, LVS, antenna, routing                    pass             pass             pass
============================================  ===============  ===============  ===============

The project's own checks that ``make signoff`` ran after the whole
sign-off of S7 passed, with every bad case failing as it must, except
one item of the floorplan check:

.. code-block:: text

   FAIL scan_chains: 1 found (8094 flops)
        chain 2 is broken before u_staging.search_mask\[3\]$_DFF_P_

The setup repair of the detailed-placement stage had put a hold delay
cell (``sg13g2_dlygate4sd3_1``) between ``u_bist.op_value`` and
``u_staging.search_mask[3]``, and the check's trace of a scan link went
through buffers and inverters only. The chain itself is whole, as the
gate-level scan shift of the same run showed (``PASS scan shift: 8
chains, every bit out after exactly its chain length``). The check now
passes through delay cells (commit 6b70f58). Since ``make`` stopped at
that failure, the floorplan check's bad cases and the global-route gate's
bad case had not run. All three were run again on the layout of S7 with
the fixed check and passed:

.. code-block:: text

   PASS scan_chains (8094 flops)
   tests/cases/check_floorplan_chain_cut.tcl: fails as it must: FAIL
     scan_chains: 1 found (8094 flops)
   tests/cases/route_gate_corridor_reserved.tcl: fails as it must: Error:
     global_route.tcl, 156 global routes overflow by 8788 tracks; ...

S8 ran every own check of ``make signoff`` on the same layout, with the
fixed check, and all passed with their bad cases. The other own checks of
S7 gave the same lines as those of S8:

.. code-block:: text

   PASS scan shift: 8 chains, every bit out after exactly its chain length
   PASS reset state: 13 control outputs 0 or 1 at all 1099 samples
   PASS memory BIST: 12 macros passed in 5136 clk cycles
   PASS outline (2664.00 x 2044.98 um, 1.303:1, keep-out 9.99%, 52.88% ...)
   PASS ir: both rails within 1.60 % at 1x and 2.00 % at 1.25x, fast corner
   PASS abstract placement: 10 taps each under a strap of its own net ...
   PASS liberty slow: 2014 figures of 549 ports within 2% (largest 0.31%, ...)
   PASS liberty fast: 2014 figures of 549 ports within 2% (largest 0.63%, ...)

The virus IR report of S7 and S8 at the fast corner (112.72 mW) gave a worst
drop of 0.551% on VDD and 0.703% on VSS at 1.25 times the virus power,
against 2%. The VSS figure is 0.004 points below that of S5 (0.707%).

6 Not run or not checked
========================

- After S8, ``signoff run signoff/rlb.toml --release`` was run once on the
  build folder of S8, in that checkout moved to commit 4ac0023, whose
  files differ from 8f004ce only in documents. It ended with exit status
  0 after 15 minutes:

  .. code-block:: text

     PASS  record       19 of 19 items passed, 0 s
     SIGNOFF PASS rlb: 31 passed; not applicable: frozen, levels, faults
- The stricter antenna deck of the closing notes (the kit's
  ``antenna.drc`` changed at run time so that a diode joined only by a
  higher metal gives no credit, run by KLayout on one core for 17
  minutes) was run by hand on the GDS of S5 and of S7, and its report
  held no item either time. It is no check of the flow, and it was not
  shown failing on a bad case.
- The protocol models (``make model``) run outside ``make signoff`` and
  were not run again, since the RTL is unchanged since commit 2b2d190.
