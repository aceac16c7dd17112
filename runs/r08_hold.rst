.. ======================================================================
.. r08_hold.rst   Causes of the hold cells and their fixes
.. ======================================================================

========================================
R8 to R10: why rlb took 6,000 hold cells
========================================

1 Causes
========

R8 put 2,591 hold cells in at the tree and 4,165 at global routing. The
hold paths at the fast corner, read before the repair at global routing,
showed three causes.

The first was the clock nets. After global routing the latency of ``clk``
spread from 1.04 to 4.37 ns, against 1.40 to 2.57 ns on the placement
estimate. Net ``clknet_2_0_0__00851_`` of bank 0's decode gate grew from
0.209 to 0.543 pF of wire as it detoured round the congested west
corridor, and its flops were then clocked 1.2 ns late, which gave the
worst hold miss of -1.230 ns (``u_log.g_bank[0].decoded_q[92]/SCD``) and
the worst setup path as well. The routing room of the record of R8 to R10
removed these detours.

The second was the margin. Hold was repaired with 0.10 ns everywhere,
which the SRAMs' inputs need. Of the paths below 0.10 ns at global
routing, the counts below lie under each slack. Most are flop to flop, and
two thirds of them scan hops, whose capture clocks run 0.05 to 0.41 ns
(median 0.22 ns) behind their launch clocks, between gated and free
branches of the tree.

=============  =========
Hold slack     Endpoints
=============  =========
Under 0        150
Under 0.03     287
Under 0.10     1,013
=============  =========

The third was the cells. The placement settings keep latches out of every
repair with the pattern ``sg13g2_dl*``, which also took the delay cells
``sg13g2_dlygate4sd1_1`` to ``sg13g2_dlygate4sd3_1``. Hold repair then
built every delay from buffers: 3,463 of ``sg13g2_buf_1``, 657 of
``sg13g2_buf_2`` and 87 of ``sg13g2_buf_4`` in R8's netlist.

2 Fixes
=======

The latch patterns are now ``sg13g2_dlh*`` and ``sg13g2_dll*``, so that
hold repair can use the delay cells.

Hold is repaired with 0.10 ns at the macros' inputs and 0.03 ns at the
flops. The difference is added to the hold uncertainty of the macros'
clock pins for the repair only, and taken off before the reports. A pin's
uncertainty replaces that of its clock, so the clock's own (0.05 ns) is
read from a path into a macro first.

At global routing setup is repaired first, then hold, then setup again,
so that the last setup repair sees the hold cells and sizes around them
where they fall on late paths. Hold first left the setup repair of R9
judging its target out of reach, at -0.529 ns.

The macros keep their clock lead of 0.15 ns. It helps hold at their
inputs, and every macro still leads its capture flops (0.13 to 0.19 ns at
R14).

3 Results
=========

The counts of hold cells and the figures at global routing are given
below.

=====  =================================  =====  ======  ======  ======
Run    Change                             Tree   Global  Setup   Hold
                                                 route   ns      ns
=====  =================================  =====  ======  ======  ======
R8     None                               2,591  4,165   -1.141  +0.099
R9     Margins split, hold first          1,918  2,250   -0.529  +0.074
R9     Setup, hold, setup                 1,918  2,274   +0.006  +0.074
R10    Delay cells allowed                1,008  1,762   +0.438  -0.076
R14    Final, after the timing ECO        469    786     +0.686  +0.074
=====  =================================  =====  ======  ======  ======

R14 holds 1,255 hold cells: 875 ``sg13g2_buf_1``, 3 ``sg13g2_buf_2`` and
377 delay cells. Its setup figure is that of the flow after extraction.

4 Not checked
=============

The hold miss of R10 at global routing (-0.076 ns on a scan input) came
from the last incremental route and closed after extraction. The split
margin leaves flop-to-flop paths 0.03 ns over the constraints'
uncertainty; sign-off's hold slack was +0.073 ns at R13.
