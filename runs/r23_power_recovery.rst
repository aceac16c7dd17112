.. ======================================================================
.. r23_power_recovery.rst   Power recovery of release 3.0 (R37 to R48)
.. ======================================================================

==========================================================
R37 to R48: power recovery of release 3.0 and the rebuilds
==========================================================

1 Rebuilds of the earlier releases
==================================

Before any change, each earlier release was built again from its commit
at 8 threads pinned to 8 CPUs, and its DEF and GDS compared with their
committed digests.

====  ====================  =========================================  ========  =======
Run   Target                What                                       Time      Result
====  ====================  =========================================  ========  =======
R37   ``make release-2.0``  e3586d8's own ``make release-layout`` in   6 min     equal
                            ``build/release_2_0/src``
R38   ``make base``         a3a5fe4 to GDS in ``build/base/src``       400 s     equal
R39   ``make release-1.3``  27dec4e's own ``make release-layout``,     452 s     equal
                            which rebuilds 1.2 first
====  ====================  =========================================  ========  =======

The digests of ``flow/release_2_0.txt`` are those of run S14's finished
layout, so R37 also shows that ``make signoff`` in a clean checkout of
e3586d8 and that commit's own ``make release-layout`` give one layout.
The digest's two bad cases fail as they must on R37's layout (``make
digest-cases``).

2 Order of the work
===================

Run R36 (``r22_power_breakdown.rst``) ranked the causes of release 2.0's
90.66 mW: registers on no clock gate (6.6 to 8.3 mW), log reads of the
older half that give no byte (up to 6.45 mW), the clock tree's leaves,
the macros' inputs toggling while idle (at most 1.5 mW), gates that run
far more often than their registers change (0.8 mW), the log macros'
read enables high while idle (0.55 mW) and oversized cells (0.1 mW).

The older-half reads were left as they are. Which half holds the younger
bytes is known only once both entries are read, and a read of the older
entry after the younger one would take the response past the lookup bound
of 7 cycles. The index word has no spare bit to mark an entry whose strobe
is full. The leaves of the clock tree stay at 8 sinks, since Liberty's
fanout limit of 8 binds the clock nets too and sign-off's electrical
check holds them to it.

3 Clock tree
============

Probes on S14's placed database (R40, at 2 threads, tree power by the
router's own engine with S14's activity, so only the differences count)
tried one change of the tree at a time. Placement and netlist are those
of S14 in every probe.

==============================================  =====  ========  ========
Tree                                            Cells  Tree mW   Setup ns
                                                                 (slow)
==============================================  =====  ========  ========
As in 2.0                                       1961   13.05     +0.521
Buffers of drive 2 to 8 only                    3451   17.11     +0.440
No inverters                                    1884   15.27     +0.530
Leaf clusters at most 60 um across              3844   14.47     +0.490
Skew bound 0.20 ns                              1839   11.53     +0.502
Clock slew bound 0.30 ns, by                    1685    9.87     +0.543
``set_max_transition -clock_path``
Clock slew bound 0.30 ns, gates moved to the    2182   13.44     +0.436
middle of their registers
==============================================  =====  ========  ========

The slew bound was taken. The flops' clock-pin energy in Liberty is flat
up to 0.33 ns of input slew, so the slower edge costs the flops nothing,
and each buffer can drive a longer wire. With it the registers see about
0.16 ns at the slow corner and 0.10 ns at the typical one (sign-off's
clocks check, R44: 103 ps against its 150 ps). Moving each clock gate to
the middle of its registers made the tree larger, because the registers
of most gates spread over 0.5 to 1.4 mm, so the gates stay where
placement puts them. The skew bound of 0.20 ns was tried again in the
full flow (R46) and left one track over at global routing, so it was
not taken.

A power recovery by ``repair_timing -recover_power 100`` on S14's routed
ECO database, down to 0.45 ns of setup slack, resized 1,071 cells, took
3,128 um2 and 148 ps of setup slack, and saved 0.2 mW. It was not taken.

4 Runs of the flow
==================

Each run below is the full flow at 8 threads at placement seed 1, and
its power is sign-off's ``power`` check alone (``--only power``) on the
finished layout. Setup and hold are the flow's own figures.

====  ==================================================  =========  ========  =======  ========
Run   RTL and flow                                        Overflow   Power mW  Setup    Hold ns
                                                                               ns       (fast)
====  ==================================================  =========  ========  =======  ========
S14   Release 2.0                                         0          90.66     +0.639   +0.067
R41   2.0 RTL, clock slew bound 0.30 ns                   0          87.49     +0.727   +0.080
R42   R41 and a write data register per log bank          140        n/a       n/a      n/a
R43   R42 and the clock gates of section 10.1             98         n/a       n/a      n/a
R44   R41 and the clock gates (32 new, 1,538 flops)       0          81.65     +0.613   +0.065
R45   R44, copy stages only for hits, staging result      0          81.93     +0.658   +0.033
      data only under its mask
R46   R45 with a skew bound of 0.20 ns                    1          n/a       n/a      n/a
R47   R45 with the log data pins held at 0 outside        287        n/a       n/a      n/a
      their bank's writes
R48   R45, staging data inputs by groups of four, log     0          79.28     +0.534   +0.079
      BIST read enable low while idle
====  ==================================================  =========  ========  =======  ========

The power of each part, from sign-off's table of instances, is given
below in mW.

==============  =====  =====  =====  =====  =====
Part            S14    R41    R44    R45    R48
==============  =====  =====  =====  =====  =====
Macros          43.21  43.21  43.19  43.19  42.85
Registers       24.23  24.10  19.17  18.36  16.83
Clock tree      12.88   9.72   8.90   9.08   9.17
Clock gates      0.22   0.21   0.33   0.34   0.33
Other cells     10.12  10.25  10.06  10.97  10.09
Total           90.66  87.49  81.65  81.93  79.28
==============  =====  =====  =====  =====  =====

The write data register of each log bank (R42) would have saved about
1.6 mW of the macros' data pins, but placement put the four registers in
the bank channels, and global routing overflowed at the channel mouths
(y 400 to 600 um in both columns). Holding the data pins at 0 outside a
bank's writes by gates in the wrapper (R47) crowded the same place. Both
were taken out. R45's narrowed enables saved 0.81 mW of registers, but
its layout took 2,190 hold buffers against 889 in R44, most of them on
the scan inputs of the log's queue and copy stages, whose gated branches
came apart in that tree, so its total rose. R48's groups of staging
entries saved 1.5 mW of the registers' data-input energy: the store data
moves the inputs of four entries instead of sixteen. The BIST read
enable of the log macros saved 0.34 mW of idle clock-edge energy.

The log macros' functional read enable (``A_REN``, the inverse of the
write enable) was not changed, although it takes about 0.2 mW of idle
energy, because sign-off's estimate multiplies the duty cycles of the
macro's enables as if they were independent. With ``A_REN`` high only in
a read, the estimate would fall by about 12 mW that the macros do not
save (specification, section 3.3). For the same reason the estimate
reads the index macros, whose chip and read enables are one signal, about
7 mW low (R36), in 2.0 and in 3.0 alike.

5 Seeds
=======

The flow of R48's RTL and settings ran to global routing at placement
seeds 1 to 5.

No seed left a track over.

====  ========  ===============  ==============  ======================
Seed  Overflow  Setup ns (func,  Hold ns         Area um2 at global
                slow)                            routing
====  ========  ===============  ==============  ======================
1     0         +0.384           +0.069          2,697,534
2     0         +0.725           +0.067          2,703,457
3     0         +0.678           +0.080          2,698,864
4     0         +0.733           +0.075          2,683,759
5     0         +0.226           +0.062          2,682,772
====  ========  ===============  ==============  ======================

Seed 1 is the layout of R48 and of the release run.

6 Not done
==========

Seeds 2 to 5 were not taken past global routing. The skew bound, the
power recovery and the relocated clock gates were tried only as listed.
Glitch power is not in any figure: sign-off's activity comes from a run
without cell delays.
