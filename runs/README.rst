.. ======================================================================
.. README.rst   Layout runs of rlb from the clock tree on
.. ======================================================================

========================
Pipewort-RLB layout runs
========================

1 Runs
======

Every run starts from the placed database of the flow
(``build/rlb/9_detail_place``, ``build/rlb/10_detail_place`` from R28 on,
where the spare stage came in) at 8 threads. Runs marked *probe* were made
in a scratch copy of the flow to test one idea at global route, and are
no results of the flow. The RTL changed between R1 and R6 (8,624 and
8,065 clock sinks), so R6 compares its two roots on one netlist. R7 is
the flow as it stands on the latest RTL, with no change of its own. On
that RTL the BIST no longer brings the read data north, yet 1,307 nets
cross y 986 (1,176 in R1), the largest named group being the banks'
read data (``decoded_q``, 211 nets) and most of the rest buffered nets,
and the overflow stayed. Its figures
move by several tenths of a nanosecond from one RTL change to the
next, as long as global routes detour round the congested strip. Each run
that decided something has a record of its own in this folder.

The figures of each run are listed below. Slack is that of ``func`` at the
slow corner for setup and the worse of both corners for hold, from the
flow's own analysis. Overflow is the global router's, in tracks. Area is
that of all cells and macros. From R8 on the index row stands 250 um
higher, and from R11 on the runs take the RTL that holds the watchdog on
refused stores. The area of R13 is that at global routing.

===  =========================  ===============  ======  =======  =======  =========  ======  ================
Run  What                       Stage reached    WNS ns  TNS ns   Hold ns  Overflow   DRC     Area um2
===  =========================  ===============  ======  =======  =======  =========  ======  ================
R1   Flow, floorplan as set     10_cts           +0.278  0        +0.100   n/a        n/a     2,723,916 (53%)
R1   Flow, floorplan as set     11_global_route  -0.550  -7.865   +0.003   32,261     n/a     2,771,921 (54%)
R2   Probe: layer adjustments   global route     n/a     n/a      n/a      8,821 to   n/a     n/a
                                                                           62,660
R3   Probe: placement density,  global route     n/a     n/a      n/a      27,430     n/a     2.66 to 2.67 mm2
     padding, soft blockages                                               to 34,047
R4   Probe: index row raised    global route     +0.226  n/a      n/a      4,481      n/a     2,658,713 (52%)
     by 200 um
R5   Probe: detailed route on   12_detail_route  +0.537  0        +0.056   6,827      41,127  2,722,658 (53%)
     the R4 floorplan
R6   Flow, root legalized       10_cts           +0.773  0        +0.100   n/a        n/a     2,664,325 (52%)
     (probe, new netlist)
R6   Flow, root legalized       11_global_route  -0.050  -0.059   -0.407   28,465     n/a     2,685,991 (52%)
     (probe, new netlist)
R6   Flow, root held            10_cts           +0.764  0        +0.100   n/a        n/a     2,663,137 (52%)
R6   Flow, root held            11_global_route  -0.140  -0.209   -0.109   28,869     n/a     2,694,007 (53%)
R7   Flow as it stands, RTL of  10_cts           +0.710  0        +0.100   n/a        n/a     2,661,555 (52%)
     31,096 cells
R7   Flow as it stands          11_global_route  -0.860  -38.569  -0.016   31,981     n/a     2,699,539 (53%)
R8   Index row raised 250 um,   11_global_route  -1.141  -136.5   +0.099   5,075      n/a     2,705,273 (52%)
     supply vias mended
R9   Probe: corridor caps,      global route     -1.842   n/a     n/a      1,000 to   n/a     n/a
     routing layers and room                     to                        24,957
                                                 +0.645
R9   Flow: hold margins split,  11_global_route  +0.006   n/a     +0.074   1,105      n/a     2,674,629 (52%)
     setup, hold, setup
R10  Flow: routing room,        11_global_route  +0.438   0       -0.076   991        n/a     2,706,579 (53%)
     corridor cap, delay cells
R10  Flow, routed over the      12_detail_route  +0.475   0       +0.006   991        0       2,706,579 (53%)
     overflow gate
R11  Flow on the next RTL       13_finish        +0.538   0       +0.022   359        0       2,659,633 (52%)
R12  Root at (1300, 1165), ECO  13_finish        +0.010   0       +0.074   97         0       2,662,166 (52%)
     on own extraction
R13  Port buffers at placement  13_finish        +0.169   0       +0.076   94         0       2,661,214 (52%)
R14  ECO on sign-off's          13_finish        +0.686   0       +0.074   94         0       2,664,465 (52%)
     parasitics
R15  Slew and load in the ECO   13_finish        +0.666   0       +0.074   94         0       2,664,650 (52%)
S1   make signoff at b12e931,   sign-off         +0.091   0       +0.073   94         34      2,664,726 (52%)
     whole sign-off: FAIL
S2   Lone fillers removed at    sign-off         +0.091   0       +0.073   94         0       2,664,726 (52%)
     93471f1, whole: PASS
R16  S2 on the flow's new       13_finish (S2)   +0.013   0       +0.069   n/a        n/a     2,664,726 (52%)
     extraction corners
R17  ECO stage on S2's routes   14_finish        +0.013   0       +0.069   n/a        0       2,664,944 (52%)
R18  Flow with the new wire     14_finish        +0.581   0       +0.085   462        0       2,678,714 (52%)
     RC, overflow passed by
     hand
R19  Probe: R18 with the        14_finish        +0.062   0       +0.084   106        0       2,674,335 (52%)
     platform's placement RC
R20  First route at the frozen  11_global_route  -1.191  -1.191   n/a      253        n/a     n/a
     outline, 2659.2 um
R21  Probes: edge strips,       global route     -1.693   n/a     n/a      1 to       n/a     n/a
     channel and corner caps,                    to                        17,498
     route adjustments, seeds                    +0.647
R22  2664 um, edges on the      13_finish        +0.165  0        +0.063   3          0       2,702,299 (50%)
     gcell grid, ECO
R23  Grid fix for the virus     13_finish        +0.168  0        +0.053   3          0       2,690,469 (50%)
     IR on R22's flow, ECO
R24  Probe: R23 with index and  13_finish        -0.188  -0.188   +0.079   27         0       2,662,738 (50%)
     west straps, ECO
R25  Probe: grid variants and   13_finish        +0.286  0        +0.046   34 to      0 to 1  2,661,230 to
     spread clock buffers at                     to               to       253                2,676,966 (50%)
     2659.2 um, one route                        +0.652           +0.099
R26  Grid fix, fitted wire RC,  14_finish        +0.239  0        +0.079   1          0       2,682,382 (50%)
     clock lead 0.25 ns, ECO
     stage, 8 threads
S3   Whole sign-off of R22      sign-off         +0.056  0        +0.062   3          0       2,702,300 (50%)
S4   Whole sign-off of R26      sign-off         +0.301  0        +0.074   1          0       2,682,380 (50%)
S5   make signoff at 74bd219,   sign-off         +0.301  0        +0.074   1          0       2,682,382 (50%)
     clean checkout: PASS
R27  Probes: caps lifted        global route     -1.415  n/a      n/a      0 to 92    n/a     n/a
     before legalization,                        to
     index gap and corridor                      +0.792
     caps, seeds
S6   make signoff at 055be4c,   sign-off         +0.795  0        +0.079   0          0       2,676,825 (50%)
     corridor caps 25%: PASS
S7   make signoff at e36383a,   sign-off         +0.552  0        +0.072   0          0       2,672,810 (50%)
     corridor caps 10%: PASS
S8   make signoff at 8f004ce,   sign-off         +0.552  0        +0.072   0          0       2,672,810 (50%)
     rebuilt S7: PASS, release
R28  Spare groups and revision  15_finish        +0.685  0        +0.048   0          n/a     2,690,184 (50%)
     cells, sign-off's logic,
     timing and layout groups
S9   make signoff at 67cdad1,   sign-off         +0.685  0        +0.048   0          0       2,690,184 (50%)
     spares: PASS
S10  make signoff at a3a5fe4,   sign-off         +0.685  0        +0.048   0          0       2,690,184 (50%)
     rebuilt S9: PASS, release
     1.2
R29  Metal change of 1.3 on     16_eco_metal     +0.678  0        +0.045   n/a        0       2,690,184 (50%)
     group g46 alone
R30  Metal change of 1.3 on     16_eco_metal     +0.685  0        +0.048   n/a        0       2,690,184 (50%)
     groups g41 and g46
R31  Full flow of the 1.3 RTL,  15_finish        +0.786  0        +0.091   0          0       2,701,626 (50%)
     gap cap 35%
S11  make signoff at a07178f,   sign-off         +0.685  0        +0.048   n/a        0       2,690,184 (50%)
     metal change: PASS
S13  make signoff at 27dec4e,   sign-off         +0.685  0        +0.048   n/a        0       2,690,184 (50%)
     PASS, release 1.3
R32  Full flow of the 1.3 RTL,  15_finish        +0.416  0        +0.062   0          0       2,685,224 (50%)
     reset trees by script
R33  Full flow of the 1.3 RTL,  12_global_route  +0.275  0        +0.050   0 to 1     n/a     2,688,978 to
     seeds 1 to 5, gap 72 um                     to               to                          2,739,407 (50%)
                                                 +0.811           +0.094
R34  Index gap 100.8 um, seeds  12_global_route  +0.474  0        +0.060   0          n/a     2,691,182 to
     1 to 5                                      to               to                          2,728,822 (50%)
                                                 +0.757           +0.085
R34  Seed 1 of R34 to GDS       15_finish        +0.738  0        +0.080   0          0       2,695,054 (50%)
R35  Full flow of the 2.0 RTL,  12_global_route  +0.246  0        +0.047   0          n/a     2,685,891 to
     seeds 1 to 5                                to               to                          2,711,300 (50%
                                                 +0.850           +0.084                      to 51%)
R35  Seed 1 of R35 to GDS,      15_finish        +0.639  0        +0.067   0          0       2,687,735 (50%)
     ECO margin 0.70 ns
S14  make signoff at e3586d8,   sign-off         +0.641  0        +0.071   0          0       2,687,735 (50%)
     PASS, release 2.0
R37  make release-2.0 from      15_finish        n/a     n/a      n/a      n/a        n/a     digests equal
     e3586d8
R38  make base from a3a5fe4     15_finish        n/a     n/a      n/a      n/a        n/a     digests equal
R39  make release-1.3 from      16_eco_metal     n/a     n/a      n/a      n/a        n/a     digests equal
     27dec4e
R40  Probes: clock trees on     11_cts           +0.436  0        +0.030   n/a        n/a     n/a
     S14's placement                             to               to
                                                 +0.557           +0.066
R41  2.0 RTL, clock slew bound  15_finish        +0.727  0        +0.080   0          0       n/a
     0.30 ns
R42  R41 and a write data       12_global_route  n/a     n/a      n/a      140        n/a     n/a
     register per log bank
R43  R42 and the clock gates    12_global_route  n/a     n/a      n/a      98         n/a     n/a
R44  R41 and the clock gates    15_finish        +0.613  0        +0.065   0          0       n/a
R45  R44, two enables narrowed  15_finish        +0.658  0        +0.033   0          0       n/a
R46  R45, skew bound 0.20 ns    12_global_route  n/a     n/a      n/a      1          n/a     n/a
R47  R45, log data pins held    12_global_route  n/a     n/a      n/a      287        n/a     n/a
     at 0 while idle
R48  R45, staging data by       15_finish        +0.534  0        +0.079   0          0       2,697,549 (50%)
     groups, BIST read enable
R48  Seeds 1 to 5 of R48        12_global_route  +0.226  0        +0.062   0          n/a     2,682,772 to
                                                 to               to                          2,703,457 (50%)
                                                 +0.733           +0.080
S15  make signoff at 4de223c,   sign-off         +0.537  0        +0.077   0          0       2,697,549 (50%)
     PASS, release 3.0
R49  Metal change of 3.1 on a   16_eco_metal     n/a     n/a      n/a      n/a        0       2,697,549 (50%)
     copy of S15's database,
     frozen failed on one via
R53  make signoff at 868a98d,   sign-off         +0.537  0        +0.077   n/a        0       2,697,549 (50%)
     FAIL (rebuilt)
S16  make signoff at 9bf0032,   sign-off         +0.537  0        +0.077   n/a        0       2,697,549 (50%)
     PASS, timed gate-level
     runs failed
S17  make signoff at 122d339,   sign-off         +0.537  0        +0.077   n/a        0       2,697,549 (50%)
     PASS, release 3.1
S18  make signoff at c38f95d,   sign-off         +0.537  0        +0.077   n/a        0       2,697,549 (50%)
     PASS, testbench ID from
     one place
R56  Release 3.1 rebuilt from   16_eco_metal     +0.534  0        +0.079   n/a        0       2,697,549 (50%)
     122d339, digests recorded
R57  Metal change of 3.2, the   17_metal_change  n/a     n/a      n/a      n/a        n/a     2,697,549 (50%)
     select from the count
     decode: no pin access
R58  R57, two flops left out:   17_metal_change  n/a     n/a      n/a      n/a        n/a     2,697,549 (50%)
     no pin access
R59  R57, nine shut cells left  17_metal_change  -2.489  n/a      +0.307   n/a        0       2,697,549 (50%)
     out
R60  Registered flag            17_metal_change  -0.005  n/a      +0.310   n/a        0       2,697,549 (50%)
R61  R60, buffered bits cut at  17_metal_change  +0.081  n/a      +0.307   n/a        0       2,697,549 (50%)
     the buffer, slack order
R62  R61, flag first, two       17_metal_change  -0.269  n/a      +0.307   n/a        0       2,697,549 (50%)
     select buffers
R63  R62, flag's own buffer to  17_metal_change  +0.541  0        +0.079   n/a        0       2,697,549 (50%)
     the eight bits of least
     slack
S22  Sign-off's lock, bench,    sign-off         n/a     n/a      n/a      n/a        n/a     n/a
     coverage and mutants at
     c8289ce, PASS
S21  make signoff at c8289ce,   sign-off         +0.541  0        +0.079   n/a        n/a     2,697,549 (50%)
     electrical failed,
     stopped in DRC
R64  R63, reset leaves with     17_metal_change  +0.522  0        +0.079   n/a        0       2,697,549 (50%)
     room, repeaters past
     1,200 um
R65  R64, repeaters past        17_metal_change  +0.548  0        +0.079   n/a        0       2,697,549 (50%)
     900 um
R66  Sign-off's frozen,         sign-off         +0.553  0        +0.077   n/a        n/a     2,697,549 (50%)
     parasitics, electrical
     and slack on R65, PASS
S23  make signoff at 2261a7c,   sign-off         +0.553  0        +0.077   n/a        0       2,697,549 (50%)
     PASS, one bad case's
     wording failed
S24  make signoff at 71d4854,   sign-off         +0.553  0        +0.077   n/a        0       2,697,549 (50%)
     PASS, release 3.2
R67  Metal change of 3.3, the   17_metal_change  +0.529  0        +0.079   n/a        0       2,697,549 (50%)
     spare flops on the
     chains, ID 0x22: trials
R68  R67 at ID 0x23             17_metal_change  +0.529  0        +0.079   n/a        0       2,697,549 (50%)
R69  Floorplan check of S24's   check            n/a     n/a      n/a      n/a        n/a     n/a
     3.2 layout: 18 flops off
     the chains
R70  Sign-off's frozen, equiv,  sign-off         +0.531  0        +0.076   n/a        n/a     2,697,549 (50%)
     rtl, timing and routing
     checks on R68, PASS
S25  make signoff at 4f015d2,   sign-off         +0.531  0        +0.076   n/a        0       2,697,549 (50%)
     PASS, hand-off read-back
     failed
S26  make signoff at 2ae4a06,   sign-off         +0.531  0        +0.076   n/a        0       2,697,549 (50%)
     PASS, release 3.3
===  =========================  ===============  ======  =======  =======  =========  ======  ================

S1 and S2 give sign-off's own figures (slow and fast corners, its
extraction) rather than the flow's, and their DRC column is the kit's
deck, not the router's check. R16 and R17 start from S2's databases and
R18 and R19 from S2's synthesized netlist, at 2 threads, and their
figures come from the flow's extraction with sign-off's via resistances
and corner scaling, which the earlier runs lacked. R23 and R24 take the flow of R22 at the
frozen outline of 2664 um and are routed twice with the timing ECO, as
``make signoff`` does. R25 was made at 2659.2 um from the synthesized
netlist, routed once with the global route's gates lifted. S3 to S5 give
sign-off's own figures, as S1 and S2 do, and their area column is the
cells' area that sign-off reads plus the macros'. R27's probes run from
global placement to the end of the global route stage, at seeds 1 to 5.
S6 to S8 give sign-off's figures as S3 to S5 do, and so do R28, from a
run of sign-off's logic, timing and layout groups without DRC, and S9
and S10. R29 to S13 start from the finished database of release 1.2,
built again from its commit, and route only the nets of the change, so
their overflow is not judged. R29 gives the flow's figures and R30
those of sign-off's timing groups, both with the router's check in the
DRC column, and S11 and S13 those of the whole sign-off. R31 is the flow from the RTL of release 1.3, whose
figures are the flow's own, and is not a release. R32 is that flow with
the reset trees built by script, at 4 threads, whose figures are the
flow's own too. R33 and R34 are the flow of R31 at placement seeds 1 to
5, before and after the index gap was widened, with each range spanning
the five seeds and the area taken at global routing. R35 is the flow of
the 2.0 RTL with the reset trees, the wider gap and the ECO's setup
margin of 0.70 ns, at 8 threads, the same way, and its seed 1 is the
layout that run S14 rebuilt and signed off (``r21_release_2_0.rst``).
R37 to R39 rebuild releases 2.0, 1.2 and 1.3 from their commits and give
no slack of their own. R40's probes start from S14's placed database at
2 threads, and their hold is that before repair. R41 to R48 are the full
flow at 8 threads and seed 1 with the flow's own figures, each judged by
sign-off's power check alone (``r23_power_recovery.rst``), and S15 gives
sign-off's own figures of the release run (``r24_release_3_0.rst``). R49 to S18 start
from the finished database of release 3.0, built again from its commit,
and route only the 24 nets of the metal change, so their overflow is not
judged. R53, S16 and S17 give sign-off's own figures
(``r25_release_3_1.rst``), and so does S18, made after the testbench
took its expected ``ID`` from one file, with the layout of S17
(``r27_testbench_id.rst``). R55 is the macro lead trace on S18's layout.
R56 rebuilds release 3.1 from its commit and records its digests. R57 to
S23 start from that finished database and route only the nets of the
metal change of 3.2, so their overflow is not judged and their area is
that of 3.1, whose cells they keep. R57 to R65 give the metal stage's own
figures, and R66, S23 and S24 sign-off's. S21 was stopped before sign-off
printed its figures, so its row gives the stage's (``r28_release_3_2.rst``).
R67 to S25 start from the same database and make the change of release
3.3, that of 3.2 with its spare flops on the scan chains. R67 and R68
give the stage's own figures, R70 and S25 sign-off's, and R69 is the
floorplan check of 3.2's layout (``r29_release_3_3.rst``).

2 Records
=========

The records of the runs are the following.

==============================  ==================================================
Record                          Subject
==============================  ==================================================
``r01_tree_and_routes.rst``     Clock trees, repair, and the overflow that stops
                                the flow at global route
``r02_layer_adjustments.rst``   Global-route layer adjustments
``r03_placement.rst``           Placement density, padding and soft blockages
``r04_index_row.rst``           Floorplan probes with the index row raised
``r05_grid_vias.rst``           Detailed route of the R4 probe, and the supply
                                vias on TopVia1
``r06_clock_root.rst``          Clock root held north of the die centre, and the
                                order of repair at global route
``r07_raised_row.rst``          Raised index row, supply vias and routing room
                                (R8 to R10)
``r08_hold.rst``                Causes of the hold cells and their fixes
``r09_root_and_eco.rst``        Clock root, port buffers, the timing ECO and
                                sign-off's checks (R11 to R15)
``r10_signoff.rst``             Whole sign-off runs of the frozen RTL (S1, S2)
``r11_parasitics.rst``          Parasitic correlation with sign-off and the
                                timing ECO stage (R16 to R19)
``r12_virus_ir.rst``            Virus power, virus traffic and the IR hot spots
                                at the frozen outline (R23 to R25)
``r13_outline.rst``             The outline at RTL freeze, its global routes and the
                                corridors (R20 to R22)
``r14_signoff.rst``             Whole sign-off runs at the frozen outline, timing in
                                every mode and the worst paths (S3 to S5)
``r15_release.rst``             Release 1.0 (S5)
``r16_no_overflow.rst``         Global routes without overflow, and release 1.1
                                (R27, S6 to S8)
``r17_spares.rst``              Spare groups and revision cells, and release 1.2
                                (R28, S9, S10)
``r18_metal_change.rst``        The metal change of release 1.3 on the base of
                                release 1.2, and the current RTL's full flow
                                (R29 to R31, S11, S13)
``r19_reset_tree.rst``          The reset trees built by script (R32)
``r20_index_gap.rst``           The gap between the index columns widened for
                                routes without overflow at seeds 1 to 5 (R33,
                                R34)
``r21_release_2_0.rst``         Release 2.0: the full flow of its RTL at seeds 1
                                to 5 (R35) and its release run (S14)
``r22_power_breakdown.rst``     Power of release 2.0's workload run by unit,
                                kind and clock gate, its macro accesses and
                                the causes ranked by saving (R36)
``r23_power_recovery.rst``      The rebuilds of releases 1.2, 1.3 and 2.0, and the
                                clock tree, clock gates and isolation of release
                                3.0 with their power (R37 to R48)
``r24_release_3_0.rst``         Release 3.0: its power, timing and IR against 2.0
                                and its release run (S15)
``r25_release_3_1.rst``         Release 3.1: the faults of 3.0, the metal change on
                                its base layers, the timed gate-level runs and the
                                release run (R49 to S17)
``r26_timing_trace.rst``        Trace of 3.0's removal and way 3 setup losses on
                                the 2.0, 3.0 and 3.1 layouts
``r27_testbench_id.rst``        The expected ``ID`` from one file, the unit
                                benches' cycle limits and the macro lead of
                                every read macro (S18 to S20, R55)
``r28_release_3_2.rst``         Release 3.2: the two faults of 3.1, their cases,
                                the metal change on 3.1 and its release run
                                (R56 to S24)
``r29_release_3_3.rst``         Release 3.3: the spare flops of 3.2 on the scan
                                chains, the checks of full scan and the release
                                run (R67 to S25)
==============================  ==================================================
