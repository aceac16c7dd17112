.. ======================================================================
.. r26_timing_trace.rst   Removal and macro lead trace, releases 2.0 to 3.1
.. ======================================================================

=================================================
rlb removal and macro lead trace, 2.0 to 3.1
=================================================

1 Design and layouts
====================

rlb is one flat block on IHP SG13G2 with ``clk`` at 8.333 ns and ``pclk``
at 25 ns. Release 3.0 (run S15) moved two sign-off figures against
release 2.0 (run S14), the worst removal slack at the fast corner and the
worst setup slack at the slow corner. Both were traced on run S14's
layout, run S15's layout and the 3.1 layout, which is a metal change of
3.0 on its base layers.

Each layout was timed in an OpenROAD session (``scripts/timing_trace.tcl``) from its DEF,
its sign-off SPEF, the corner's Liberty files and the effective SDC that
sign-off wrote for the mode. The session sets propagated clocks, OCV with
the SDC's derates (0.95 early, 1.05 late) and the recovery, removal and
gating checks, as sign-off does. It gives sign-off's own slacks on every
layout, as listed below (ns).

==========  ==============  ==============  ==============
Layout      Removal, fast   Setup of way 3  Worst setup of
            (func, mbist)   read, slow      the release
==========  ==============  ==============  ==============
2.0 (S14)   +0.400          +0.950          +0.641
3.0 (S15)   +0.332          +0.537          +0.537
3.1         +0.332          +0.537          +0.537
==========  ==============  ==============  ==============

In 2.0 the worst setup path was a log read (bank 1, ``A_DOUT[5]`` to
``captured_q[69]``), and the way 3 index read stood at +0.950 ns. The
func and mbist modes give identical numbers for both figures, so only
func is shown below. The layout scripts and settings of the two releases
differ only in the clock slew bound (``set_max_transition -clock_path``
at 0.30 ns on every clock in ``flow/cts.tcl``). The RTL of 3.0 added
clock gates (58 gates in 2.0, 90 in 3.0).

The session script takes its inputs from the environment: ``TECH_LEF``,
``SC_LEF``, ``MACRO_LEFS``, ``LIB_FILES``, ``DEF_FILE``, ``SPEF_FILE``,
``SDC_FILE``, ``REPORT_DIR`` and ``TRACE`` (``removal`` at the fast corner
or ``lead`` at the slow corner).

2 Removal on the presetn tree
=============================

2.1 Cause
---------

The check is the release of ``presetn`` from ``u_apb.u_reset_sync.stage2``
(launched by ``pclk``) through the test bypass cell and the designed tree
to the ``RESET_B`` pins of the 36 ``u_apb`` registers, in func and mbist.
In shift the bypass takes the reset straight from its port, and paths
from the reset ports have no hold or removal check, so shift has no
removal endpoint. The worst endpoint was ``u_apb.req`` in 2.0 and is
``u_apb.read_low[17]`` in 3.0 and 3.1.

The 69 ps come mostly from the data path ahead of the tree. In 2.0 the
repair after the reset trees had put a buffer (``load_slew14785``,
``sg13g2_buf_1``, 48 ps) between the synchronizer's output and the bypass
cell, and the synchronizer drove 13.3 fF, including the wire to its scan
neighbour. In 3.0 the same repair put its buffer (``load_slew14948``) on
the scan branch to ``u_apb.read_low[5]``, so the bypass cell hangs on the
synchronizer's output directly and that output drives 6.3 fF. The stretch
from the synchronizer's clock pin to the tree input became 60 ps faster,
which a removal check loses in full. This net lies outside the designed
tree and is not kept from repair.

The tree itself did not move. It has the same six cells in every layout
(one ``sg13g2_buf_8`` and five ``sg13g2_buf_4``, two levels), and its
insertion delay at the fast corner is 0.132 to 0.139 ns in 2.0 and 0.137
to 0.143 ns in 3.0.

The clock path moved by 11 ps net. The ``pclk`` tree of 3.0 has five
levels (an ``sg13g2_inv_4`` at the port, three levels of ``sg13g2_buf_16``
and ``sg13g2_inv_16`` leaves, 16 cells) where 2.0 had three levels of
``sg13g2_buf_16`` (13 cells). Its latency rose by 38 ps at the worst
capture register and by 27 ps at the synchronizer, which launches the
release, so only the 11 ps difference reaches the slack. ``pclk`` has no
clock gates, and its register slews are 15 ps at the fast corner, far
below the 0.30 ns bound. The bound is the only flow change that reaches
``pclk`` and the tree builder aimed its leaves at 167 ps under it against
84 ps in 2.0, but how that turned into two more levels was not traced.
The 3.1 layout times as 3.0 (+0.3316 against +0.3317 ns), with changes
of under 1 fF in the extracted capacitance of nets of the ``pclk`` and
``presetn`` trees.

2.2 Figures
-----------

The worst path of each layout breaks down as below (ns, fast corner).

======================================  =======  ============  ============
Part of the check                       2.0      3.0           3.1
======================================  =======  ============  ============
Endpoint in ``u_apb``                   req      read_low[17]  read_low[17]
Launch clock at stage2 CLK, early       0.193    0.221         0.221
stage2 CLK to tree input, early         0.252    0.193         0.193
Tree input to RESET_B, early            0.137    0.139         0.139
Release at RESET_B                      0.583    0.552         0.552
Capture clock at CLK, late              0.214    0.252         0.252
Reconvergence pessimism removed         0.010    0.010         0.010
Removal time                            0.071    0.071         0.071
Removal slack                           0.400    0.332         0.332
======================================  =======  ============  ============

The change from 2.0 to 3.0 splits as follows (ns of slack).

=================================================  ========
Part                                               Slack
=================================================  ========
Launch clock 27 ps later                           +0.027
Synchronizer to tree input 60 ps faster            -0.060
Tree 2 ps slower                                   +0.002
Capture clock 38 ps later                          -0.038
Total                                              -0.069
=================================================  ========

Over all 36 loads of the tree the figures are these (ns).

===============================  ==============  ==============  ==============
Quantity                         2.0             3.0             3.1
===============================  ==============  ==============  ==============
Tree insertion, early            0.132 to 0.139  0.137 to 0.143  0.137 to 0.143
Capture clock, late, mean        0.213           0.247           0.247
Removal slack, mean              0.404           0.343           0.343
Removal slack of ``req``         0.400           0.339           0.339
Removal slack of read_low[17]    0.409           0.332           0.332
===============================  ==============  ==============  ==============

2.3 Report lines
----------------

Run S14's layout, ``u_apb.req``::

     2   13.268    0.047    0.137    0.330 ^ u_apb.u_reset_sync.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     1    3.788    0.018    0.048    0.378 ^ load_slew14785/X (sg13g2_buf_1)
     1   10.185    0.035    0.067    0.446 ^ _39829_/X (sg13g2_mux2_1)
     5   45.926    0.024    0.054    0.500 ^ reset_tree_presetn_b1/X (sg13g2_buf_8)
                   0.015    0.001    0.214 ^ u_apb.req$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                     0.400   slack (MET)

Run S15's layout, ``u_apb.read_low[17]``::

     1   13.724    0.025    0.013    0.013 ^ pclk (in)
     1   33.757    0.024    0.023    0.037 v clkbuf_0_pclk/Y (sg13g2_inv_4)
     2    6.320    0.030    0.122    0.343 ^ u_apb.u_reset_sync.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     1   10.076    0.035    0.071    0.414 ^ _39713_/X (sg13g2_mux2_1)
                   0.015    0.001    0.252 ^ u_apb.read_low[17]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                     0.332   slack (MET)

3 Setup of the way 3 index read
===============================

3.1 Cause
---------

The path runs from ``A_DOUT[8]`` of ``u_index.g_way[3].u_sram.u_macro``
to ``u_index.captured[3][8]``, a register under
``u_index.u_capture_gate``. That gate drives all 128 capture registers of
the four ways in every layout, so the gate itself is not new in 3.0. The
path lost 0.413 ns from 2.0 to 3.0. Of this, 0.189 ns is the clock lead and
0.223 ns is the data path.

In the timed path of 3.0 the capture register's early clock (2.068 ns) is
0.114 ns ahead of the macro's late clock (2.182 ns). Only 0.058 ns of
reconvergence pessimism comes back, so the lead as timed is -0.056 ns,
against +0.133 ns in 2.0. On mean arrivals (the measure of the clock tree
stage's lead report) the register still follows the macro, by 0.099 ns
where 2.0 had 0.270 ns and the settings ask for 0.25 ns. The loss has
three sources:

* The macro's clock is late. The tree of 3.0 feeds the clock pins of ways
  1 and 3 (the east column) from one ``sg13g2_buf_16``
  (``clkbuf_7_6__f_clk_root16479``), which stands south of the index row
  and drives 367 fF over a net from y 1024 to 1947 um. At its far ends the
  edge is 0.37 ns at the slow corner, above the 0.30 ns bound, and an
  ``sg13g2_buf_2`` leaf beside each macro then takes 0.29 ns. From that
  buffer's output to ``A_CLK`` the clock takes 0.476 ns. In 2.0 it took
  0.166 ns from an ``sg13g2_buf_8`` in the channel below the macro,
  through an ``sg13g2_buf_4`` leaf, with 47 ps edges. The
  east macros therefore lead the mean register by only 0.09 ns (0.19 ns
  in 2.0), while the west macros keep a lead of 0.28 ns over their
  registers. This is the longer-wire, slower-edge tree that the slew
  bound allows.
* The gate stands far from its registers. The tree builder moves the gate
  when it builds the tree. In 2.0 it set it 22 um from the centre of its
  128 registers. In 3.0 it left it 382 um east of that centre, next to the
  east macros, so the tree under the gate grew from 3 levels and 23 cells
  to 6 levels and 44 cells. Its insertion from ``GCLK`` rose from 0.476 to
  0.811 ns, and the gate is now fed 1.0 ns ahead of the mean register
  (0.62 ns in 2.0). The tree still balances the register to about the mean
  (+0.007 ns), but the branches to the macro and to the register are
  longer. They part at the same level as in 2.0, which the faster top of
  the 3.0 tree reaches at 0.61 ns instead of 1.03 ns (late), so
  reconvergence pessimism fell from 0.098 to 0.058 ns. OCV on the separate
  branches costs 0.155 ns against 0.137 ns.
* The gate's own delay is not a cause. ``CLK`` to ``GCLK`` is 0.191 ns in
  3.0 against 0.221 ns in 2.0.

The ``-0.25`` ns latency on the 32 macro clock pins (``flow/cts.tcl``) is
the same in both releases, and the tree builds it against the clock's own
latency, not against the registers behind a gate. At the clock tree stage,
on placement estimates, it gave way 3 a lead of 0.204 ns in 3.0 (0.230
ns in 2.0). After that stage 3.0 lost another 0.085 ns, on the long macro
branch and the deep gated tree, where 2.0 gained 0.039 ns.

The data path lost 0.223 ns because placement put ``captured[3][8]``
north of the macro, 293 um from its pin, where 2.0 had it in the channel
51 um away. Repair bridged the distance with two inverters
(``rebuffer16638``, ``rebuffer16639``), which take 0.180 ns with the wire,
and the heavier load adds 0.046 ns to the macro's clock-to-output. The
3.1 layout times exactly as 3.0.

3.2 Figures
-----------

The path's clock and data times are listed below (ns, slow corner).

===============================================  =======  =======  =======
Quantity                                         2.0      3.0      3.1
===============================================  =======  =======  =======
Setup slack                                      0.950    0.537    0.537
Macro A_CLK, late                                2.335    2.182    2.182
Register CLK, early                              2.370    2.068    2.068
Reconvergence pessimism removed                  0.098    0.058    0.058
Lead as timed                                    0.133    -0.056   -0.056
Macro A_CLK, mean                                2.224    2.078    2.078
Register CLK, mean                               2.494    2.177    2.177
Lead on mean arrivals                            0.270    0.099    0.099
Mean latency of all ``clk`` registers            2.416    2.170    2.170
Gate CLK, mean                                   1.797    1.175    1.175
Gate CLK to GCLK                                 0.221    0.191    0.191
GCLK to register CLK                             0.476    0.811    0.811
A_CLK to A_DOUT[8], late                         6.942    6.988    6.988
A_DOUT[8] to register D, late                    0.001    0.180    0.180
===============================================  =======  =======  =======

The change from 2.0 to 3.0 splits as follows (ns of slack).

=================================================  ========
Part                                               Slack
=================================================  ========
Macro clock 153 ps earlier                         +0.153
Register clock 302 ps earlier                      -0.302
Reconvergence pessimism 40 ps smaller              -0.040
Macro clock-to-output, heavier load                -0.046
Wire and two inverters to D                        -0.179
Setup time                                         +0.002
Total                                              -0.413
=================================================  ========

The layout around the path is compared in the next table.

===============================  =====================  =====================
Item                             2.0                    3.0 and 3.1
===============================  =====================  =====================
Capture gate (x, y), um          1335, 1661             1694, 1620
Gate to centre of its registers  22 um                  382 um
Tree under the gate              23 cells, 3 levels     44 cells, 6 levels
Leaf at way 3's clock pins       buf_4, 47 ps input     buf_2, 371 ps input
Leaf at way 1's clock pins       buf_4, 47 ps input     buf_2, 372 ps input
captured[3][8] from its pin      51 um, direct          293 um, 2 inverters
Way 3 registers from their pins  20 to 92 um            22 to 293 um
===============================  =====================  =====================

The lead of each way is listed below, on mean arrivals, at the clock tree
stage (placement estimates) and at sign-off (ns).

=====  ===========  ===========  ===========  ===========  ===========
Way    2.0, tree    2.0          3.0, tree    3.0          3.1
=====  ===========  ===========  ===========  ===========  ===========
0      0.280        0.376        0.221        0.287        0.287
1      0.233        0.271        0.207        0.123        0.123
2      0.283        0.378        0.239        0.279        0.278
3      0.230        0.269        0.204        0.119        0.119
=====  ===========  ===========  ===========  ===========  ===========

3.3 Report lines
----------------

Run S14's layout::

     3   35.726    0.047    0.119    2.169 ^ clkbuf_9_20__f_clk_root17181/X (sg13g2_buf_8)
     4   24.112    0.062    0.165    2.334 ^ clkbuf_leaf_36_clk_root17181/X (sg13g2_buf_4)
     1   11.085    0.082    6.942    9.277 ^ u_index.g_way[3].u_sram.u_macro/A_DOUT[8] (RM_IHPSG13_2P_512x32_c2_bm_bist)
                   0.061    0.000    9.278 ^ u_index.captured[3][8]$_DFF_P_/D (sg13g2_sdfrbpq_1)
     1   17.325    0.125    0.221   10.250 ^ u_index.u_capture_gate.u_cell/GCLK (sg13g2_slgcp_1)
                   0.064    0.003   10.703 ^ u_index.captured[3][8]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                     0.950   slack (MET)

Run S15's layout::

     5  367.465    0.120    0.147    1.706 ^ clkbuf_7_6__f_clk_root16479/X (sg13g2_buf_16)
     4   22.871    0.097    0.475    2.181 ^ clkbuf_leaf_55_clk_root16479/X (sg13g2_buf_2)
     1   24.435    0.095    6.988    9.170 ^ u_index.g_way[3].u_sram.u_macro/A_DOUT[8] (RM_IHPSG13_2P_512x32_c2_bm_bist)
     1  101.252    0.086    0.084    9.255 v rebuffer16638/Y (sg13g2_inv_8)
     1   57.286    0.046    0.088    9.343 ^ rebuffer16639/Y (sg13g2_inv_16)
     1   11.369    0.089    0.192    9.631 ^ u_index.u_capture_gate.u_cell/GCLK (sg13g2_slgcp_1)
                   0.049    0.002   10.401 ^ u_index.captured[3][8]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
                                     0.537   slack (MET)

4 Full-layer revision
=====================

A full-layer revision can win the lead back in the clock tree stage. The
capture gate should be set at the centre of its registers and held there
before the tree is built, as ``flow/cts.tcl`` already does for the clock
root, or copied once for each way so that each copy stands in its own
channel. Either keeps the tree under it at the three levels of 2.0 and
lets the macro and register branches share more of the tree. The branches
to the macro clock pins should be built at the libraries' slew aim, as in
2.0, while the 0.30 ns bound can stay for the register leaves. The lead
should then be read from the stage's lead report against
``macro_clock_lead`` and again on the routed layout, since 3.0 was 46 ps
short at the tree stage and lost 85 ps more after it. A latency on the
gate's clock pin, so that its tree is built the lead later than the
macros, is the other way to make the tree honour the lead. It must be
tried at the tree stage first, because the builder documents pin
latencies as skew only for register clock pins. Placement should also keep the
capture registers in the channel that their macro's pins face, which is
worth 0.22 ns on this path.

The removal margin comes back by taking the net from
``u_apb.u_reset_sync.stage2`` to the bypass cell into the designed tree in
``flow/reset_tree.tcl``. There, a fixed buffer on the reset branch (as the
repair of 2.0 placed by chance), a buffer of its own for the scan branch,
and dont_touch on both would give back about 60 ps and make the figure
independent of repair. A ``pclk`` tree of three ``sg13g2_buf_16`` levels,
as in 2.0, would give back the other 11 ps.

5 Notes
=======

The following was not traced or not checked:

* why the tree builder left the capture gate 382 um from its registers in
  3.0 and why it built ``pclk`` with five levels,
* why repair put its buffer on the scan branch of the synchronizer in 3.0
  and on the reset branch in 2.0,
* why placement put ``captured[3][8]`` north of the macro,
* the typical corner,
* every remedy in section 4, none of which was tried on a layout.

The tree stage's leads come from that stage's own lead report, on
placement estimates, and were not timed again. The specification gives
the macro lead as 150 ps (sections 10.1 and 11.2) where
``flow/settings.tcl`` gives 0.25 ns, and this trace measures against 0.25 ns.
