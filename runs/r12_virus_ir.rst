.. ======================================================================
.. r12_virus_ir.rst   Virus power, virus traffic and IR hot spots
.. ======================================================================

=======================================================
R23 to R25: virus power, virus traffic and IR hot spots
=======================================================

1 Runs
======

R22 is the flow's first layout at the frozen outline of 2664 um by
2044.98 um, routed twice with the timing ECO as ``make signoff`` does it,
and it is the layout before the fix. R23 is the same flow with the
macro grid change of section 5, the fix, routed the same way. R24 adds
the two strap changes of section 5 to R23's grid. R25 is a set of probes
made earlier at the outline of 2659.2 um, in a scratch copy of the flow
whose global route gates were lifted, routed once without the ECO: the
grid as committed, the fix, variants of it and spread clock buffers.
S2's layout, at the old outline of 2600 um by 2000 um, served for the
power figures of section 2. Every IR figure comes from the IR report's
scripts as ``make ir-report`` and ``make ir-regrid`` run them on the
named layout, and the pictures are drawn by ``scripts/ir_map.py`` from
the report's maps.

2 Virus power
=============

Sign-off's power check read 79.9 mW for S2 and the IR report 60.2 mW,
both at the typical corner (1.20 V, 25 C). The two runs differed as
below.

===============  ============================================  ============================================
Item             Sign-off's power check                        IR report of S2
===============  ============================================  ============================================
Corner           Typical, cell and macro Liberty at 1.20 V     The same
Netlist          Final netlist, written from S2's DEF          S2's finished netlist, the same instances
Activity         Its own run of the workload, every pin        The simulator's dump of the same run on the
                 annotated, whole run, no clock defined        netlist, read by name, whole run
                 while the power is computed
Parasitics       Its own extraction                            None reached the timer (see below)
Power engine     OpenROAD                                      The layout tool
Result           79.9 mW                                       60.2 mW
===============  ============================================  ============================================

The gap was split by running each side with the other's inputs on S2's
layout at the typical corner, as listed below.

==================================================================  ========
Run                                                                 Power mW
==================================================================  ========
Layout tool, no wires, the dump (the IR report as it was)           60.2
Layout tool, its own extraction handed to the timer, the dump       71.1
Layout tool, sign-off's parasitics and activity                     70.9
OpenROAD, sign-off's parasitics and activity                        79.9
OpenROAD, sign-off's parasitics, the dump, clocks defined           88.3
OpenROAD, its own extraction, the dump, clocks deleted after it     79.85
==================================================================  ========

Two causes account for the gap. The report extracted the routed wires
but never handed them to the timer, so switching power saw pin
capacitance only (10.9 mW). On the same activity and wires the layout
tool's power engine gives 8.8 mW less internal power than OpenROAD's,
most of it in the scan flops (0.86 uW against 1.33 uW for one
``sg13g2_sdfrbpq_1``). Which engine weighs the flops' conditional
internal power right was not settled. The dump agrees with sign-off's
activity to 0.3% once no clock is defined during the power calculation.
A defined clock lends its full rate to the clock pins of gated
registers, which gave 88.3 mW.

The report now takes every instance's power from OpenROAD, as sign-off
does, and the layout tool solves the grid with it. Power is computed at
each signed-off corner, and the corner with the largest drop in percent
of its own supply is judged. The three corners compare as below for S2.

=============  ========  ========  ==========  ==========  ==========
Corner         Supply V  Power mW  Current mA  VSS drop %  VDD drop %
=============  ========  ========  ==========  ==========  ==========
Slow, 125 C    1.08      65.19     60.4        1.250       0.607
Typical, 25 C  1.20      79.85     66.5        1.267       0.598
Fast, -40 C    1.32      101.13    76.6        1.326       0.626
=============  ========  ========  ==========  ==========  ==========

The fast corner draws the largest current for its supply, so it gives
the larger drop of those signed off and is the one judged. S2 now reads
VSS 17.5 mV (1.33% at 1x, 1.66% at 1.25 times), where the report read
1.05% at 1.25 times before. Sign-off's own IR check of S2 read 6.81 mV
(0.57%) at the typical corner, from its own solver.

3 Virus traffic
===============

The report prints the traffic of the virus run, counted at each rising
clock edge from the block's ports and the macros' enable pins in the
dump. A macro is busy in a cycle when its enable is high at a rising
edge of its own clock pin. The sustained window is the longest stretch
of accepted stores with no gap over 16 cycles. R23's run gave the
figures below. R22 and R24 gave the same, and the runs at 2659.2 um,
on the RTL before the last index change, within 0.1%.

==============================  =========  =========  ====================  =======
Figure                          Whole run  Sustained  Requirement           Verdict
==============================  =========  =========  ====================  =======
clk cycles                      24158      16366      under 50000           met
of them in reset                20
sustained window, cycles                   589-16954  store gaps up to 16
stores accepted                 11195      8192
cycles per accepted store       2.16       2.00       at most 2.00          met
data bits that toggle           64/64                 every bit             met
toggles a bit a store, mean     0.963
toggles a bit a store, least    0.634
index way 0 port A, busy share  0.950      1.000      in every 1000 cycles  met
index way 0 port B, busy share  0.191      0.234      in every 1000 cycles  met
index way 1 port A, busy share  0.950      1.000      in every 1000 cycles  met
index way 1 port B, busy share  0.191      0.234      in every 1000 cycles  met
index way 2 port A, busy share  0.950      1.000      in every 1000 cycles  met
index way 2 port B, busy share  0.191      0.234      in every 1000 cycles  met
index way 3 port A, busy share  0.950      1.000      in every 1000 cycles  met
index way 3 port B, busy share  0.191      0.234      in every 1000 cycles  met
log bank 0 high, busy share     0.297      0.283      in every 1000 cycles  NOT MET
log bank 0 low, busy share      0.297      0.283      in every 1000 cycles  NOT MET
log bank 1 high, busy share     0.243      0.270      in every 1000 cycles  NOT MET
log bank 1 low, busy share      0.243      0.270      in every 1000 cycles  NOT MET
log bank 2 high, busy share     0.205      0.237      in every 1000 cycles  NOT MET
log bank 2 low, busy share      0.205      0.237      in every 1000 cycles  NOT MET
log bank 3 high, busy share     0.260      0.237      in every 1000 cycles  NOT MET
log bank 3 low, busy share      0.260      0.237      in every 1000 cycles  NOT MET
lookups accepted                11740      8183
cycles per accepted lookup      2.06       2.00       at most 2.00          met
drain beats                     8199       7168
drain beats a cycle             0.339      0.438
longest train of drain beats    1024                  at least 1024         met
==============================  =========  =========  ====================  =======

The virus stores at the highest accepted rate with every data bit
toggling, keeps every index port busy, sends a lookup every second cycle
and streams the drain at one beat a cycle through a whole half of the
log. It does **not** keep every log bank busy. The banks pair into the
two halves of the log, and a half fills in 2,048 cycles but drains in
1,024, so each pair sits idle for about a quarter of the window (bank 0
has no access from cycle 4,001 to 4,500, for one). In the last 7,000
cycles, the DR-5 case, the stores go to two doublewords of one bank. The drop below is
therefore that of a weaker virus than the requirement asks for, and the
report says so in a WARN line. The testbench was not changed here.

4 Hot spots before
==================

R22's report passes on the drop, at 0.64% (VDD) and 0.72% (VSS) of the
fast corner's supply at 1.25 times the virus power, but fails by its
rule that no Metal1 rail may reach more than 100 um from a via stack to
TopMetal1. Two VSS rails have no stack for 806 um and 373 um, each the
first rail north of the lower macro of bank 0 or 2, so the cells on them
are fed from the rail's far end.

.. code-block:: text

     Metal1 rails with a point more than 100 um from a stack to TopMetal1: 2

             y  reach um  piece from x to x
        211.68       806  1627 to 2654, no stack from 1848 to 2654
        211.68       373  10 to 1037, no stack from 10 to 383

   FAIL ir: VSS rail: 2 Metal1 pieces reach more than 100 um from a stack, the farthest at y 211.68 (806 um)

These rails draw little under the virus at R22's placement, so the worst
spots lie elsewhere, in the west port registers far from the VSS taps,
at the foot of the corridors and beside the index macros. At the 2659.2
um outline (R25a) the same fault left two VDD rails beside the upper
macro of banks 1 and 3 starved, and VDD reached 126 mV at 1.25 times
(9.6%). What the fault costs depends on what the placement puts on the
starved rails.

The hot spots of each rail of R22 are listed below, at 1.25 times the
fast corner's virus power. Each spot is at least 50 um from a worse one.
The draw is the power of the cells within 50 um of the spot, by register
group or kind, and a macro beside it is named with its total power.
Logic at the top level is the flow's buffers and gates outside the
units.

VDD, drop in mV at 1.25 times:

==  ====  ====  ====  ================  ================  ==================================================================================================
#   x um  y um  mV    Nearest tap, um   Rail fed from     What draws the current
==  ====  ====  ====  ================  ================  ==================================================================================================
1   1036  706   8.43  (882, 45) 679     y 706.86, 21 um   logic top 0.17 mW, clock buffers 0.14 mW
2   1469  1993  8.04  (1104, 1995) 365  y 1992.06, 9 um   clock buffers 0.30 mW, registers u_regs 0.26 mW
3   1584  1660  7.64  (1992, 1995) 528  y 1659.42, 9 um   registers u_index 0.35 mW, clock buffers 0.16 mW, beside u_index.g_way[3].u_sram.u_macro (5.21 mW)
4   1553  1372  7.58  (1992, 1995) 763  y 1372.14, 5 um   clock buffers 0.13 mW, registers u_log 0.11 mW, beside u_index.g_way[1].u_sram.u_macro (5.21 mW)
5   1808  715   7.52  (2214, 45) 784    y 714.42, 7 um    clock buffers 0.33 mW, logic top 0.30 mW
6   1439  1629  7.50  (1104, 1995) 496  y 1629.18, 1 um   clock buffers 0.24 mW, registers u_index 0.18 mW, beside u_index.g_way[1].u_sram.u_macro (5.21 mW)
7   1497  1651  7.49  (1104, 1995) 521  y 1651.86, 7 um   registers u_index 0.19 mW, clock buffers 0.16 mW, beside u_index.g_way[1].u_sram.u_macro (5.21 mW)
8   1361  1032  7.48  (1104, 1995) 997  y 1031.94, 10 um  registers u_log 0.25 mW, logic top 0.21 mW
9   1555  1288  7.47  (1992, 1995) 831  y 1288.98, 7 um   clock buffers 0.19 mW, registers u_log 0.18 mW
10  1648  1660  7.39  (1992, 1995) 480  y 1659.42, 11 um  registers u_index 0.29 mW, clock buffers 0.16 mW, beside u_index.g_way[3].u_sram.u_macro (5.21 mW)
==  ====  ====  ====  ================  ================  ==================================================================================================

VSS, drop in mV at 1.25 times:

==  ====  ====  ====  =================  ================  =====================================================================================================
#   x um  y um  mV    Nearest tap, um    Rail fed from     What draws the current
==  ====  ====  ====  =================  ================  =====================================================================================================
1   1193  1028  9.48  (1560, 2020) 1058  y 1028.16, 11 um  registers u_log 0.43 mW, logic top 0.24 mW
2   10    1762  9.41  (672, 2020) 710    y 1761.48, 17 um  registers u_lead_port 0.31 mW, clock buffers 0.09 mW
3   37    1633  9.26  (672, 2020) 743    y 1632.96, 9 um   registers u_chk_port 0.26 mW, logic top 0.10 mW
4   1056  1655  9.25  (672, 2020) 530    y 1655.64, 7 um   clock buffers 0.18 mW, registers u_interval 0.13 mW, beside u_index.g_way[2].u_sram.u_macro (5.21 mW)
5   12    1519  9.25  (672, 2020) 828    y 1519.56, 16 um  registers u_chk_port 0.30 mW, logic top 0.17 mW
6   37    1467  9.24  (672, 2020) 842    y 1466.64, 9 um   registers u_chk_port 0.31 mW, logic top 0.16 mW
7   10    1898  9.23  (672, 2020) 672    y 1897.56, 17 um  registers u_lead_port 0.26 mW, clock buffers 0.09 mW
8   64    1754  9.21  (672, 2020) 663    y 1753.92, 8 um   registers u_lead_port 0.30 mW, clock buffers 0.15 mW
9   966   1096  9.16  (672, 2020) 970    y 1096.20, 6 um   logic top 0.18 mW, clock buffers 0.09 mW
10  10    1587  9.16  (672, 2020) 790    y 1587.60, 17 um  registers u_chk_port 0.28 mW, logic top 0.12 mW
==  ====  ====  ====  =================  ================  =====================================================================================================

The maps of R22 are shown below, VDD first. Magenta marks a drop over
the limit, and the white squares are the taps.

.. image:: r12_ir_vdd_before.png

.. image:: r12_ir_vss_before.png

5 Cause and fix
===============

The macro grid took the whole placement halo as its region. The first
rail outside the halo lies 0.1 um to 0.4 um beyond it, and the TopVia1
array of a stack is 1.26 um tall, so every stack of that rail reached
into the grid's region and the grid builder left it out (PDN-0257 at
the grid stage). The macro grid now ends 2 um inside the halo north and
south of each macro, and keeps its full width east and west. With 1 um
inside, one stack beside bank 3 kept a Metal5 pad below the minimum
area, which the router flagged (R25c to R25g). The grid stage gives no
PDN-0257 since, and every rail beside a macro gets a stack at each
TopMetal1 strap of its net.

Two changes that add straps were tried on top of it (R24). The index
macros' Metal5 straps stood at half the core pitch (11.34 um), so that
each of their Metal4 supply pins was crossed and joined by Via4 twice as
often. West of the index row, over the staging buffer and the port
registers, each net got a second Metal5 strap in every strap pitch, on a
rail of its own net two rows above its first strap (43 VDD and 44 VSS
straps). TopMetal1 was not widened, since it already covers 63% of the
block against the 70% allowed and runs north to south, while the drop
that remains comes from spreading east to west. Clock buffers were
spread as well: two free sites were kept beside every ``_16`` clock
buffer (183 of them) when the tree was legalized, in two pairs of probes
that differed in that alone (R25c against R25d, R25e against R25f). The
spreading cost 0.17 ns and 0.37 ns of setup slack, lowered the worst VDD
drop by 1.0 mV and left VSS as it was. Neither the straps nor the
spreading are in the flow, for the reasons in sections 6 and 7.

6 After
=======

R23's report passes on both rails and on the rail rule, with no Metal1
rail farther than 100 um from a stack. Its worst drops are those of
R22 within half a millivolt, since R22's starved rails carried little,
and the worst VSS spot moved with the placement (9.94 mV against 9.48
mV). Its hot spots are listed below, at 1.25 times the fast corner's
virus power.

VDD, drop in mV at 1.25 times:

==  ====  ====  ====  =================  ================  ==================================================================================================
#   x um  y um  mV    Nearest tap, um    Rail fed from     What draws the current
==  ====  ====  ====  =================  ================  ==================================================================================================
1   1491  1054  8.42  (1104, 1995) 1017  y 1054.62, 9 um   logic top 0.15 mW, registers u_log 0.13 mW
2   1623  1093  8.04  (1992, 1995) 975   y 1092.42, 8 um   clock buffers 0.15 mW, logic top 0.08 mW
3   1453  1372  7.89  (1104, 1995) 714   y 1372.14, 7 um   clock buffers 0.13 mW, registers u_log 0.06 mW, beside u_index.g_way[1].u_sram.u_macro (5.21 mW)
4   1036  707   7.88  (882, 45) 680      y 706.86, 21 um   logic top 0.29 mW, registers u_log 0.06 mW
5   630   1297  7.57  (216, 1995) 811    y 1296.54, 9 um   logic top 0.28 mW, clock buffers 0.23 mW
6   1536  1214  7.50  (1104, 1995) 893   y 1213.38, 10 um  registers u_log 0.22 mW, clock buffers 0.19 mW
7   1559  1992  7.48  (1992, 1995) 433   y 1992.06, 11 um  registers u_regs 0.28 mW, clock buffers 0.14 mW
8   1450  1191  7.37  (1104, 1995) 875   y 1190.70, 10 um  registers u_log 0.17 mW, clock buffers 0.10 mW
9   1406  1674  7.30  (1104, 1995) 440   y 1674.54, 9 um   registers u_index 0.22 mW, clock buffers 0.09 mW, beside u_index.g_way[3].u_sram.u_macro (5.21 mW)
10  1574  1659  7.29  (1992, 1995) 537   y 1659.42, 4 um   registers u_index 0.27 mW, clock buffers 0.15 mW, beside u_index.g_way[3].u_sram.u_macro (5.21 mW)
==  ====  ====  ====  =================  ================  ==================================================================================================

VSS, drop in mV at 1.25 times:

==  ====  ====  ====  =================  ================  ===================================================================================================
#   x um  y um  mV    Nearest tap, um    Rail fed from     What draws the current
==  ====  ====  ====  =================  ================  ===================================================================================================
1   1144  1044  9.94  (1560, 2020) 1061  y 1043.28, 7 um   logic top 0.23 mW, registers u_log 0.19 mW
2   811   710   9.62  (450, 20) 780      y 710.64, 16 um   clock buffers 0.06 mW, logic top 0.02 mW, beside u_log.g_bank[1].u_high.u_macro (2.64 mW)
3   12    1762  9.49  (672, 2020) 709    y 1761.48, 16 um  registers u_lead_port 0.32 mW, logic top 0.12 mW
4   12    1602  9.34  (672, 2020) 781    y 1602.72, 16 um  registers u_chk_port 0.26 mW, logic top 0.14 mW
5   12    1504  9.33  (672, 2020) 837    y 1504.44, 16 um  registers u_chk_port 0.32 mW, logic top 0.22 mW
6   12    1898  9.33  (672, 2020) 671    y 1897.56, 16 um  registers u_lead_port 0.24 mW, logic top 0.10 mW
7   1211  1369  9.24  (1560, 2020) 739   y 1368.36, 6 um   clock buffers 0.06 mW, registers u_lookup 0.03 mW, beside u_index.g_way[0].u_sram.u_macro (5.21 mW)
8   1148  1369  9.23  (1560, 2020) 770   y 1368.36, 10 um  clock buffers 0.06 mW, registers u_lookup 0.02 mW, beside u_index.g_way[0].u_sram.u_macro (5.21 mW)
9   10    1822  9.18  (672, 2020) 690    y 1821.96, 17 um  registers u_lead_port 0.32 mW, logic top 0.13 mW
10  12    1444  9.16  (672, 2020) 876    y 1443.96, 16 um  registers u_chk_port 0.24 mW, logic top 0.15 mW
==  ====  ====  ====  =================  ================  ===================================================================================================

The maps of R23 are shown below, VDD first, on the same scale as R22's.

.. image:: r12_ir_vdd_after.png

.. image:: r12_ir_vss_after.png

The worst drop of each rail at the fast corner is compared below.

====  ================  ========  =======  ======  ========  =======  ============
Rail  Run               Power mW  Drop mV  Drop %  1.25x mV  1.25x %  Verdict
====  ================  ========  =======  ======  ========  =======  ============
VDD   R22, before       104.16    6.74     0.511   8.43      0.639    PASS
      R23, the fix      103.75    6.74     0.511   8.42      0.638    PASS
      R24, with straps  100.47    5.67     0.429   7.08      0.537    PASS
VSS   R22, before       104.16    7.58     0.575   9.48      0.718    PASS
      R23, the fix      103.75    7.96     0.603   9.94      0.753    PASS
      R24, with straps  100.47    7.90     0.599   9.88      0.748    PASS
====  ================  ========  =======  ======  ========  =======  ============

The share of each change was measured with ``make ir-regrid``, which
builds only the supply wiring again on a copy of a finished layout, so
that its placement and instance powers stay. The drops at 1.25 times
the fast corner's virus power are listed below, on R22 and on R25a.

==========================================  ===========  ===========  ===========  ===========
Grid                                        R22 VDD mV   R22 VSS mV   R25a VDD mV  R25a VSS mV
==========================================  ===========  ===========  ===========  ===========
As committed                                8.43         9.48         126.17       18.22
Macro grid 2 um inside the halo, the fix    8.46         9.48         9.82         9.71
And the index straps at half the pitch      8.33         9.31         9.69         9.45
And the west straps                         8.07         8.75         9.44         9.24
==========================================  ===========  ===========  ===========  ===========

The fix clears the starved rails, whose cost depends on what the
placement puts on them: nothing at R22, 116 mV of VDD at R25a. The
straps take a further 0.4 mV to 0.7 mV off a drop that is about a third
of the limit, at the cost of the Metal5 tracks counted in section 7, and
a change of placement moves the drop as much (R23 and R24 read 9.94 mV
and 9.88 mV of VSS on their own layouts).

7 Timing, routing and Metal5
============================

The flow's own figures of the runs at the frozen outline are listed
below, from the finish stage after the timing ECO. Setup is the worst of
the slow corner and hold the worst of the fast corner, in ns, and mbist
equals func in every run.

===  =======================  ==========  =========  ===========  ==========  ========  ===
Run  Grid                     Setup func  Hold func  Setup shift  Hold shift  Overflow  DRC
===  =======================  ==========  =========  ===========  ==========  ========  ===
R22  As committed             +0.165      +0.063     +2.356       +0.063      3         0
R23  The fix                  +0.168      +0.053     +3.289       +0.053      3         0
R24  The fix and both straps  -0.188      +0.079     +2.748       +0.079      27        0
===  =======================  ==========  =========  ===========  ==========  ========  ===

Overflow is the global route's, in tracks, and DRC the router's own
count after the detailed route.

R23 keeps R22's setup in every mode (func and mbist +0.168 ns against
+0.165 ns, shift +3.289 ns against +2.356 ns) and R22's global route
overflow of 3 tracks, but its hold at the fast corner is 10 ps lower in
every mode (+0.053 ns against +0.063 ns). By the rule that no timing may
be given back, those 10 ps are given back, and they were not recovered
here. R24 lost 0.35 ns of setup and ended below zero after the ECO,
which is why the straps are left out.

The worst setup paths of every run start at the reset synchronizer or
at ``rst_n`` and fan out to registers all over the block. Their slack moves by tenths of
a nanosecond with any change made before placement: R25d and R25g
differ only in the west straps, yet their func setup differs by 0.25
ns. The earlier probes at 2659.2 um, routed once without the ECO and
with the global route's gates lifted, gave the figures below.

====  ========================================  ==========  =========  ===========  ==========  ========  ===
Run   Grid                                      Setup func  Hold func  Setup shift  Hold shift  Overflow  DRC
====  ========================================  ==========  =========  ===========  ==========  ========  ===
R25a  As committed                              +0.510      +0.054     +3.237       +0.054      253       0
R25b  2 um inside north and south, both straps  +0.554      +0.046     +2.165       +0.046      250       0
R25c  1 um inside all round, both straps        +0.543      +0.099     +2.980       +0.099      43        1
R25d  R25c, clock buffers spread                +0.377      +0.097     +2.903       +0.097      34        1
R25e  1 um inside north and south, both straps  +0.652      +0.065     +2.650       +0.065      199       1
R25f  R25e, clock buffers spread                +0.286      +0.056     +2.730       +0.056      78        1
R25g  R25d without the west straps              +0.631      +0.082     +2.542       +0.082      188       1
====  ========================================  ==========  =========  ===========  ==========  ========  ===

The single router marker of R25c to R25g is the Metal5 pad under the
minimum area beside bank 3 (section 5). R25a and R25b drop 126.17 mV and
9.23 mV of VDD and 18.22 mV and 9.25 mV of VSS at 1.25 times.

The supply's Metal5 tracks in the areas beside the keep-out are listed
below, as the report counts them. A track counts as taken where a supply
shape lies within half a pitch of it across half the area's width or
more.

=====================  ====================  ======  ==========  ==========  ==========
Area                   x and y, um           Tracks  Taken, R22  Taken, R23  Taken, R24
=====================  ====================  ======  ==========  ==========  ==========
West corridor          799-1037, 101-1022    2195    737         737         737
East corridor          1627-1865, 101-1022   2195    737         737         737
North strip            1037-1627, 1022-1385  863     279         279         279
West of the index row  0-611, 1075-2045      2309    756         756         1503
=====================  ====================  ======  ==========  ==========  ==========

The fix takes no Metal5 track. R24's west straps took 747 more of the
2,309 tracks west of the index row, where the west ports' buses enter,
and its index straps twice the tracks that the supply takes over the
index macros.

8 Not done and weak points
==========================

- R23 gave back 10 ps of hold at the fast corner in every mode against
  R22 (+0.053 ns against +0.063 ns) on the flow's own figures. The layout
  that carries the fix into the release (R26) is compared with R22 on
  sign-off's figures in section 9.
- The virus of sections 2 to 7 did not keep every log bank busy
  (section 3). Section 9 repeats the report with the busy virus.
- The layout tool's and OpenROAD's power engines disagree by 8.8 mW of
  internal power on the same inputs, and the report follows OpenROAD.
- Sign-off's IR check read 6.81 mV at the typical corner for S2, where
  the report's own solver reads 15.2 mV on VSS. The two solvers were
  not compared.
- 126 crossings of a TopMetal1 strap with a rail in the gap between the
  index columns get no stack (PDN-0110), since the strap overlaps the
  rail by under 1 um there. Those rails are fed by the other straps in
  the gap.
- Sign-off was not run on R23, so its DRC deck, LVS, routing and slack
  checks are open for the fix.

9 The busy virus on R22 and R26
===============================

The virus was then changed so that every interval stores the same 1,024
doublewords, the checker trails the lead by 1,000 cycles and each lookup
reads the doubleword stored 32 stores earlier from both halves. Its
sustained window (cycles 2,644 to 19,010 of 27,191) keeps each log bank
busy in 49.0% to 49.1% of the cycles, against a bound of 50% at the rated
rates, with no bank idle for more than 59 cycles, and each index port B
busy in 24.9% to 25.1%. Every figure of the traffic table is met.

R26 is the flow with the grid fix of section 5, the wire RC fitted to
sign-off's extraction and the macros' clock lead of 0.25 ns, routed with
the ECO stage at 8 threads. It is the layout of the release. The report
was run with this virus on R22 (the layout of run S3, before the fix) and
on R26. The fast corner gives the largest drop in both.

=====  ==========  ==============  =================  =================  =======
Rail   Layout      Virus power     Drop at 1x         Drop at 1.25x      Verdict
=====  ==========  ==============  =================  =================  =======
VDD    R22         115.18 mW       6.95 mV, 0.527%    8.69 mV, 0.658%    FAIL
VDD    R26         113.83 mW       5.84 mV, 0.442%    7.30 mV, 0.553%    PASS
VSS    R22         115.18 mW       8.18 mV, 0.620%    10.22 mV, 0.774%   FAIL
VSS    R26         113.83 mW       7.47 mV, 0.566%    9.33 mV, 0.707%    PASS
=====  ==========  ==============  =================  =================  =======

R22 fails on the rule of section 5, not on the drop:

.. code-block:: text

   FAIL ir: VSS rail: 2 Metal1 pieces reach more than 100 um from a stack,
        the farthest at y 211.68 (806 um)

The virus power at the typical corner is 91.15 mW on R22 and 89.99 mW on
R26. The three worst hot spots of each rail of R26 at 1.25 times are
listed below.

====  ======  ======  =======  ==========================  ===========================================
Rail  x       y       Drop mV  Nearest tap                 Draw
====  ======  ======  =======  ==========================  ===========================================
VDD   1543.4  1682.6  7.30     (1104, 1995), 539 um        clock buffers and u_index registers beside
                                                           index way 3
VDD   1461.8  1682.6  7.28     (1104, 1995), 475 um        as above
VDD   422.9   819.8   7.07     (882, 45), 901 um           clock buffers and u_log registers
VSS   1168.8  1027.9  9.33     (1560, 2020), 1066 um       logic and u_log registers just above the
                                                           keep-out
VSS   10.5    1557.6  9.33     (672, 2020), 807 um         u_chk_port registers at the west edge
VSS   31.6    1511.8  9.19     (672, 2020), 817 um         as above
====  ======  ======  =======  ==========================  ===========================================

The current of each tap at the fast corner under the busy virus is given
in the integration notes. The maps of R22 and R26, VDD first, are
``r12_virus_vdd_r22.png``, ``r12_virus_vss_r22.png``,
``r12_virus_vdd_r26.png`` and ``r12_virus_vss_r26.png``, drawn by
``scripts/ir_map.py``.
