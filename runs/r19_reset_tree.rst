.. ======================================================================
.. r19_reset_tree.rst   Designed reset trees (R32)
.. ======================================================================

============================================
R31 and R32: the reset trees built by script
============================================

1 Change
========

The reset nets of ``rst_n`` and ``presetn`` were buffered by the flow's
``repair_design`` at the legal placement and rebuilt by every later
repair. R32 builds both trees by script ahead of that repair
(``flow/reset_tree.tcl``, specification section 9.4) and keeps them from
every later repair by dont_touch. R31 is the full flow of the 1.3 RTL
before the change, run again at 4 threads on 4 CPUs (its figures equal
those of R31 at 8 threads), and R32 the same flow with the trees. Both
reached ``15_finish`` with no overflow, no router DRC and no antenna
violation. Sign-off's slack group (``signoff run signoff/rlb.toml --only
slack -D layout=15_finish``) passed 60 of 60 items on both.

2 Trees
=======

``make reset-report`` on each finished stage (ns, late release arrival
less that at the root, shift mode, the flow's extraction):

=======  =======  =====  ======  ====================  ====================
Run      Reset    Loads  Depth   Slow corner           Fast corner
=======  =======  =====  ======  ====================  ====================
R31      rst_n    726    17      0.203 to 4.907        0.080 to 1.942
R31      presetn  36     2       0.392 to 0.594        0.158 to 0.236
R32      rst_n    726    4       1.283 to 1.776        0.627 to 0.888
R32      presetn  36     2       0.376 to 0.387        0.153 to 0.159
=======  =======  =====  ======  ====================  ====================

R31's report fails, as it must for a tree built by repair: no load is
reached through buffers of a designed tree, and ``rst_n`` is 17 buffers
deep. R32's passes. Its ``rst_n`` tree is a ``sg13g2_buf_16`` at the
root, 2 ``sg13g2_buf_16``, 12 ``sg13g2_buf_8`` and 96 ``sg13g2_buf_4``
leaves, with no repeater; ``presetn`` is a ``sg13g2_buf_8`` and 5
``sg13g2_buf_4``. All 117 cells are in the finished layout as built, each
marked dont_touch. The floorplan check of R32's placed design passed
(largest distance to a spare group 320.7 um).

3 Slack
=======

Sign-off's worst slack of each check by mode at the slow (s) and fast (f)
corners (ns). ``mbist`` equals ``func`` in every item.

================  ======  ======  ======
Check             R31     R32     Change
================  ======  ======  ======
recovery func s   +2.137  +5.220  +3.083
recovery func f   +5.719  +6.725  +1.006
recovery shift s  +2.611  +5.577  +2.966
recovery shift f  +6.082  +7.082  +1.000
removal func s    +0.809  +0.937  +0.128
removal func f    +0.286  +0.343  +0.057
setup func s      +0.787  +0.436  -0.351
setup func f      +2.811  +2.830  +0.019
setup shift s     +7.021  +7.201  +0.180
hold s            +0.294  +0.209  -0.085
hold f            +0.089  +0.059  -0.030
================  ======  ======  ======

Shift has no removal check, since the resets have no hold check from
their ports. The worst recovery paths in every mode now end at registers
of the log through four buffers of the tree. The worst removal path is
now in the ``pclk`` domain (``u_apb.read_low[24]``, behind two buffers),
where R31's was a count register of the ``clk`` domain.

The worst setup path of ``func`` at the slow corner moved. R31's ran from
a read of log bank 1 to its capture register (+0.787). R32's runs from
``u_log.g_bank[0].decoded_q[87]`` to ``u_lookup.core_lkup_rsp_data[63]``
(+0.436) and holds no cell of the reset trees. The same path in R31 had
+1.355 in the flow's own analysis of its finished stage against +0.873 in
R32: the logic between is built otherwise by the repairs (a ``_1`` launch
register where R31 has ``_2``, smaller buffers on the path), since the
path met the repair margin of 0.05 ns with room at global routing
(R32's worst there was +0.777), and the detailed routes then cost it more
than the estimate; the ECO stage repairs only below that margin. The
clock tree came out 0.5 ns shorter (1.86 to 2.14 ns against 2.35 to
2.64). The worst hold path is now a port path, ``core_lkup_addr[10]``
into ``u_lookup.search_addr[10]``, where R31's was a write into an index
macro. Both losses are of the kind that any change of the netlist at the
placement brings in this flow; whether they are within its spread was not
measured, since no other draw of either run was made.
