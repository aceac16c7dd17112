.. ======================================================================
.. r09_root_and_eco.rst   Clock root, port buffers and the timing ECO
.. ======================================================================

================================================
R11 to R15: clock root, port buffers and the ECO
================================================

1 Runs
======

The RTL changed while R10 ran ("Hold the watchdog on refused stores
during a request and clear the BIST result"). R11 is the flow of R10 on
that RTL, and every later run is on it too. Each run goes from the
placed design to the finished layout, and R12 to R15 were given to
sign-off's timing and routing checks.

2 Clock root
============

The root of ``clk`` was placed for the strip of the old floorplan. With
the raised row, half of the 8,108 clock sinks lie north of y 1253 (the
tenth and ninetieth percentiles are at y 758 and 1692), so the root now
stands at (1300, 1165), in the middle of the strip between the keep-out
and the index row and below the clk pin. The lower banks' channels and
the north edge are then about 900 and 800 um from it. R12 moved only the
root, and the tree and the global routes changed as below.

=============================  =================  =================
Figure                         Root at y 1045     Root at y 1165
=============================  =================  =================
Latency of clk ns              1.88 to 2.11       1.84 to 2.09
Overflow at global routing     359                97
Setup at global routing, ns    +0.698             -0.069
Setup after the route, ns      +0.538             -0.049
=============================  =================  =================

Setup moves by half a nanosecond from run to run, as in R6, and the last
miss is left to the ECO (section 4).

3 Port buffers
==============

Sign-off's electrical check of R12 failed on 141 ports that met logic
with no buffer between. Placement now buffers every signal port before
its repair (278 input and 227 output buffers), in R13 and later. The
check passed from R13 on.

4 Timing ECO
============

Sign-off timed R12 0.64 ns worse than the flow on its worst path, and R13
0.97 ns worse, since its extraction reads long nets up to a tenth
heavier. The failing paths ran through weak cells on long wires, such as
R13's worst one.

::

  fail setup/func/slow_1p08V_125C: -0.79727 ns (at least 0),
  u_log.g_bank[1].decoded_q[88]$_DFF_P_/Q to
  u_lookup.core_lkup_rsp_data[39]$_DFF_P_/D; 20 of 17827 endpoints miss

The detailed routing stage now ends with an ECO. It times the routed
design on the flow's extraction, or at the slow corner on sign-off's
parasitics of the same routes where ``ECO_SPEF`` names them, repairs
setup with the flow's margin, then slew and load (the macros' read-data
nets left out), then hold with no margin, and routes the touched nets
again. Since the routes before the ECO repeat exactly, the SPEF of a
sign-off run of the layout without the ECO fits them. On R13's parasitics
the flow read -0.799 ns, as sign-off did, and the repair reached
+0.062 ns with 190 buffers and 65 cells resized. R15 added the repair of
slew and load, which resized 37 cells and buffered 6 nets.

5 Results
=========

The flow's own figures after extraction and sign-off's verdicts are given
below.

=====  ==============  =======  ======  =========  ===========  ===========
Run    Change          Flow     Flow    Sign-off   Sign-off     Sign-off
                       setup    hold    slack      electrical   routing,
                       ns       ns                              antenna
=====  ==============  =======  ======  =========  ===========  ===========
R12    Root at 1165,   +0.010   +0.074  -0.355     141 ports,   pass
       ECO on own                                  3 loads
       extraction
R13    Port buffers    +0.169   +0.076  -0.797     2 slews,     not run
                                                   7 loads
R14    ECO on          +0.686   +0.074  +0.101     2 slews,     not run
       sign-off's                                  5 loads
       parasitics
R15    Slew and load   +0.666   +0.074  +0.079     pass         pass
       in the ECO
=====  ==============  =======  ======  =========  ===========  ===========

Sign-off's clock checks passed on R12 to R15, and its hold slack was
+0.050 to +0.073 ns. On R15 its three timing checks read as follows.

::

  PASS  electrical   28 of 28 items passed, 172 s
  PASS  slack        60 of 60 items passed, 172 s
  PASS  clocks       24 of 24 items passed, 410 s
  figures: period_ns=8.333 setup_slack_ns=0.079358 hold_slack_ns=0.06785

6 Not checked
=============

R15 is made with ``make route ECO_SPEF=FILE``, where FILE is sign-off's
slow-corner SPEF of R13. A plain ``make route`` gives R13, and a clean
sign-off run from scratch must take both passes. The ECO's parasitics are
sign-off's only at the slow corner; the fast corner and the new nets keep
the flow's own. A second run of R15 from the floorplan gave the same DEF
and netlist; its GDS has the same size, and was not compared further.
