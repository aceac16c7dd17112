.. ======================================================================
.. r06_clock_root.rst   Clock root held north of the die centre
.. ======================================================================

==========================================
R6: clock root held north of the die centre
==========================================

1 Cause
=======

The root buffer of ``clk`` is asked for at (1300, 1045), north of the die
centre (Pipewort-RLB architecture plan, section 8). In R1 legalization
moved it to (1154.9, 1005.5). On the netlist after the next RTL change
(8,065 clock sinks in place of 8,624) it went to (967.7, 963.9), beside
the keep-out and south of the centre, and the tree then fed both log
columns and the north from a corner of the keep-out.

2 Fix
=====

The buffer is now set on the row site at the place asked for, in the
row's orientation, and marked firm before the tree is built, so that it
stays at (1299.84, 1043.28).

Both runs below are on the same netlist and placement, and differ only
in the root.

====================================  ===============  ===============
Figure                                Root legalized   Root held
====================================  ===============  ===============
Root place                            (967.7, 963.9)   (1299.8, 1043.3)
Tree buffers of clk                   1,899            1,811
Tree depth                            12-17            11-15
Latency of clk ns                     1.829-2.071      1.856-2.074
Hold buffers after the tree           2,632            2,093
Setup after the tree, ns              +0.773           +0.764
Global route overflow                 28,465           28,869
Setup at global route, ns             -0.050           -0.140
Hold at global route, ns (TNS)        -0.407 (-35.9)   -0.109 (-0.297)
Area at global route um2              2,685,991        2,694,007
====================================  ===============  ===============

The held root saves 88 tree buffers and 539 hold buffers, and leaves far
less hold to mend after global routing. Overflow and setup are within the
spread that the congested strip gives from run to run. Every macro still
leads its capture flops, by 0.123 to 0.199 ns.

3 Order of repair at global route
=================================

In the same run the antenna diodes were moved ahead of timing repair, so
that hold is repaired on the routes that stay. With the root held, the
order of timing repair first gave -0.104 ns of hold, +0.246 ns of setup
and 28,421 tracks; diodes first gave -0.109 ns, -0.140 ns and 28,869
tracks. The difference is within the same spread, so the order was kept
for its reason alone.

4 Not checked
=============

The one hold miss left (``u_lookup.g_found[5].data_q[32]/SCD``, -0.109 ns
at fast) is on a scan input whose flop is clocked 0.42 ns after its
source. Neither run reaches detailed routing, for the overflow of R1.
