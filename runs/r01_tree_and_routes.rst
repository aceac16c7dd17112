.. ======================================================================
.. r01_tree_and_routes.rst   Trees, repair and the global-route overflow
.. ======================================================================

===========================================
R1: clock trees and global routes of rlb
===========================================

1 Clock trees
=============

The tree of ``clk`` is rooted by a ``sg13g2_buf_16`` asked for at
(1300, 1045). Legalization put it at (1154.9, 1005.5), in the strip north
of the keep-out and so north of the die centre. The macros' clock pins get
a latency of -0.15 ns before the tree is built, which the tree builds as
skew. Leaves drive 8 pins at most, and skew is bounded at 0.10 ns. The SDC
is read again with ``clock_tree_built`` set before repair.

The trees came out as follows.

=========  =====  =======  =======  ===============  ==========  ===========
Clock      Sinks  Buffers  Depth    Latency ns       Tree skew   Leaf fanout
=========  =====  =======  =======  ===============  ==========  ===========
clk        8,624  2,089    14-19    2.330 to 2.525   195 ps      8 at most
pclk       60     13       3        0.480 to 0.482   2 ps        7 and 8
=========  =====  =======  =======  ===============  ==========  ===========

Every macro's read clock leads the flops that capture its read data, as
the architecture plan asks (Pipewort-RLB architecture plan, section 6).
The lead at the slow corner, from ``build/rlb/10_cts/macro_lead.rpt``, is
given below.

============================  ============  ====================
Macros                        Lead ns       Capture flops each
============================  ============  ====================
Log, eight ``A_CLK``          0.133-0.159   111 or 128
Index, four ``A_CLK``         0.130-0.163   64
============================  ============  ====================

The clock gates are reached 0.85 ns ahead of the last register, which the
timer counts as 1.23 ns of setup skew on the gate enables; repair met
them. The clock paths of two registers differ in 17 cells.

Repair at both corners, with a setup margin of 0.05 ns and a hold margin
of 0.10 ns, gave the figures below.

==========  =======  ======  ========  =============
Point       WNS ns   TNS ns  Hold ns   Hold buffers
==========  =======  ======  ========  =============
Tree        -0.695   n/a     -0.630    0
Repaired    +0.278   0       +0.100    2,831
==========  =======  ======  ========  =============

2 Global routes
===============

Global routing with the floorplan's layer adjustments (Metal1 0.80,
Metal2 and Metal3 0.25, Metal4 and Metal5 0.15) ended with overflow. The
first pass is shown below; after repair and antenna diodes the report
holds 32,261 tracks.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Metal1           66175         28534           43.12%            15 /  0 / 8402
  Metal2          537028        141978           26.44%             0 /  5 / 4227
  Metal3          656448        264155           40.24%             6 /  0 / 8534
  Metal4          685463        174362           25.44%             0 /  4 / 4337
  Metal5          792103        183797           23.20%             4 /  0 / 5664
  Total          2737217        792826           28.96%            25 /  9 / 31164

The router judged 7% of the die to need more than detailed routing can
fill, up to 215% near (936, 1094).

The map (``congestion.png`` and ``congestion_map.txt`` in
``build/rlb/11_global_route``) puts about 60% of the overflow in the strip
between the tops of the log columns and the keep-out (y 1000 and 1034) and
the index row (y 1090). The rest lies in the vertical channel between the
index ways (x 1265 to 1335) and at the mouth of bank 1's channel.

Setup after global routing was -1.498 ns. Setup repair reached
+0.117 ns, but the hold repair that followed (5,614 buffers, on up to
1,409 ends) and the new routes of the moved cells took it back to
-0.550 ns (TNS -7.865 ns). The worst path runs from
``u_log.g_bank[1].decoded_q[88]`` to ``u_log.g_queue[3].queue_q[72]``,
with 1.53 ns in one ``sg13g2_buf_1`` that drives 0.345 pF of detoured
wire, and 15 hold buffers on its tail. Antenna repair left one net
(``core_lead_data[39]``).

3 Cause
=======

The index macros block Metal1 to Metal3 and most of Metal4 (obstructions
over 69% of their width, and the supply pins), and their row spans x 580
to 2020, so it covers the mouths of both corridors beside the keep-out. A net
that comes up a corridor must turn into the strip below the index row and
run along it to one of three ways north: west of x 580, the 70 um channel
between the index ways, or east of x 2020. The strip is 56 um tall beside
the log columns and 90 um above the keep-out.

1,176 nets join the part of the die below y 986 (the log columns, their
channels and the corridors) to the part above it. The three ways north
offer about 650 tracks (some 210 horizontal tracks in each 56 um
piece of the strip, on Metal3 and Metal5 less the straps, and some 230
vertical tracks in the channel on Metal2 and Metal4). The strip is thus
about twice over its capacity before any local wiring, which matches the
peaks of 200 to 215%.

4 Decision
==========

Detailed routing was not started: the stage stops on any overflow and on
setup worse than -0.2 ns. The probes R2 and R3 show that neither the
layer adjustments nor placement settings can remove this overflow, and R4
shows that raising the index row does most of it. The floorplan targets
are not this flow's to change, so the floorplan must be revised before the
back end can go on.

5 Not checked
=============

No detailed routing, extraction, DRC, fill or GDS of the flow's own
database exists yet, and sign-off's timing was not run, since it reads the
final DEF. The macros' ``A_DOUT`` pins of the log break their Liberty
capacitance limit (512 pins), which is written as 6.4e-14 in a library
whose unit is pF and so cannot be met by any load.
