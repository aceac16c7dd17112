.. ======================================================================
.. r29_release_3_3.rst   Release 3.3, full scan on the base layers of 3.1 (S25)
.. ======================================================================

=====================================================
S25: release 3.3, full scan on the base layers of 3.1
=====================================================

1 Run
=====

Release 3.3 is the change of release 3.2, made again on metal alone over
the base layers of release 3.1, with the 18 spare flops that it takes on
the scan chains of ``clk``, so that the block is full scan again
(specification, section 10.2). ``ID`` reads 0x524C_4223 (section 15.5).

Run S25 is ``make signoff`` in a clean checkout of commit 4f015d2 at 8
threads on 8 CPUs, with an empty build folder. It rebuilt release 3.1
from commit 122d339 (digests equal to those of ``flow/release_3_1.txt``,
both digest cases failing as they must), synthesised the RTL, made the
metal change on 3.1's finished database, built the hand-off views and
ran the whole sign-off with ``--record``. The sign-off command gave
**SIGNOFF PASS rlb: 31 passed** (not applicable: levels, faults,
record), with ``frozen`` at 14 of 14 items and DRC in 2,054 s. The
project checks that followed passed up to the hand-off read-back
(``make handoff``), with 61 mutants and unit cases killed, the timed
gate-level runs at 16 of 16 and the floorplan check of the released
layout passing with 8,115 flops in chains. The read-back failed with
"scan chains: 8115 flops listed against 8097 scan flops": like the
floorplan check before it, it left every spare flop out of its count of
scan flops. It now leaves out only the open ones (commit 2ae4a06); on
S25's build it passes, and with 3.2's committed chain description in
place of the built one it fails with "spare_g27_dff0 is in no chain and
18 more". The hand-off comparison and its cases, which come after the
read-back, did not run in S25.

Run S26 is ``make signoff`` in a clean checkout of commit 2ae4a06, made
the same way. Its DEF, its hand-off views and its sign-off figures equal
S25's (the figures but for the simulator's run time), and
``runs/signoff.csv`` is the same. The sign-off command gave **SIGNOFF
PASS rlb: 31 passed** (DRC in 2,116 s), every project check passed, 44
bad cases failed as they must (the three new ones among them) and 61
mutants and unit cases were killed. The hand-off read-back passed with 8
chains and 8,115 flops, and the hand-off comparison with 3.1 passed with
its three bad cases failing. The run exited 0 after 70 minutes. It is
the release run of 3.3.

``signoff run signoff/rlb.toml --release`` on S26's build, with its own
output folder, gave **SIGNOFF PASS rlb: 32 passed** (not applicable:
levels, faults), the record check at 19 of 19 items, exit 0.

These lines come from the runs' sign-off summaries.

.. code-block:: text

   S25 (make signoff, --record)
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  frozen       14 of 14 items passed, 220 s
           note: layer/Metal2: frozen.except allows 158 changes
   PASS  electrical   28 of 28 items passed, 290 s
   PASS  slack        60 of 60 items passed, 296 s
   PASS  gatesim      24 of 24 items passed, 485 s
   PASS  lvs          11 of 11 items passed, 741 s
   PASS  rtl          7 of 7 items passed, 758 s
   PASS  drc          3 of 3 items passed, 2054 s
   SIGNOFF PASS rlb: 31 passed; not applicable: levels, faults, record
   gate-timed: 16 of 16 runs passed in 103 s, report build/gate_timed/gate_timed_report.txt
   FAIL scan chains: 8115 flops listed against 8097 scan flops

   S26 (make signoff, --record)
   PASS  frozen       14 of 14 items passed, 202 s
   PASS  slack        60 of 60 items passed, 272 s
   PASS  drc          3 of 3 items passed, 2116 s
   SIGNOFF PASS rlb: 31 passed; not applicable: levels, faults, record
   gate-timed: 16 of 16 runs passed in 159 s, report build/gate_timed/gate_timed_report.txt
   PASS scan chains (8 chains, 8115 flops)
   PASS handoff_compare: abstract and pin order equal those of release 3.1, but for the
     pins' antenna figures, and each scan chain holds the flops of its chain in their order

Sign-off's figures against S24's (3.2):

==========================================  ==========  ==========
Figure                                      S25         S24
==========================================  ==========  ==========
Setup, func and mbist, slow corner (ns)     +0.531      +0.553
Hold, every mode, fast corner (ns)          +0.076      +0.077
Shift recovery, slow corner (ns)            +5.734      +5.735
Recovery, func and mbist, slow (ns)         +5.180      +5.189
Removal, fast corner (ns)                   +0.332      +0.332
Output hold, slow corner (ns)               +0.472      +0.472
Workload power, typical corner (mW)         79.36       79.35
Virus IR at 1.25x, VDD and VSS (%)          0.507,      0.506,
                                            0.606       0.606
Coverage, lines and branches (%)            99.30,      99.30,
                                            98.21       98.21
Mutants, all and control (%)                86.7, 95    86.7, 95
Nets rerouted over 3.1                      158         125
==========================================  ==========  ==========

2 The flops off the chains in 3.2
=================================

Requirement 5 asks for full scan. Release 3.2 took 18 spare flops for
its change: the 16 hold flops of ``INTERVAL``, the stored flag and the
delayed watchdog enable. Each is a scan flop (``sdfrbp_1``), but 3.2
left its scan input and scan enable on the tie-low cells of its group,
and its scan-chain description was 3.0's. The floorplan check's
``scan_chains`` part exempted every spare flop, taken or open, so no
check saw it.

The part now exempts only the open spare flops: a spare flop that
drives a load must stand in exactly one chain. Run R69 is that check
(``make check-floorplan FLOORPLAN=release``) on S24's layout of 3.2,
with 3.2's chain file. It fails as the block did:

.. code-block:: text

   R69 (floorplan check, S24's 3.2 layout)
   FAIL scan_chains: 18 found (8097 flops)

A new bad case (``check_floorplan_spare_flop_off_chain.tcl``) takes an
open spare flop onto its group's strong buffer and leaves it off the
chains, and fails with ``FAIL scan_chains: 1 found``.

3 Metal change
==============

The stage ``flow/metal_change.tcl`` makes the change of 3.2 as before
and then puts each spare flop that it took into a chain of ``clk``. For
every flop at position 1 or later of chains 0 to 6 it measures, along x
plus along y, the hop from the driver of that flop's scan input to the
spare flop and on to the flop, less the hop as it was, and takes the
least. The spare flop's scan input takes the hop's net, the next flop's
scan input takes the spare flop's output, and its scan enable joins the
nearest net of the ``scan_en`` tree that drives fewer than 8 loads. The
tree is walked from the port through its buffers and inverters, and a
net counts only behind an even number of inverters and with a scan
enable among its loads. The stage reads 3.0's chain file, which 3.1
kept, and writes the grown chains to the stage folder in the same
format, in place of the copy that the Makefile made before.

=====  ============================================================  ==========  =========
Run    Stage                                                         Setup (ns)  Hold (ns)
=====  ============================================================  ==========  =========
R67    Two trials at ``ID`` 0x22. The first walked the ``scan_en``   +0.529      +0.079
       tree through buffers alone and stopped, since no net that it
       reached had a scan enable among its loads and room for one
       more (the tree also has inverters, 533 inverter loads
       against 953 buffer loads). The second, with the walk of the
       stage, routed 160 nets with no router DRC and no antenna
       violation
R68    The stage at ``ID`` 0x23: 158 nets, no router DRC, no         +0.529      +0.079
       antenna violation
=====  ============================================================  ==========  =========

Each ran at 8 threads on 3.1's finished database in about four minutes.
The spare flops went into these places (R68, ``metal_change.log``):

===================  =====  ========  ==========================================  =========
Spare flop           Chain  Position  Before                                      Added (um)
===================  =====  ========  ==========================================  =========
``spare_g34_dff0``   0      49        ``u_chk_port.input_addr[2]``                0.0
``spare_g43_dff0``   0      32        ``u_lead_port.out_data[48]``                155.0
``spare_g35_dff0``   1      912       ``u_staging.head[0]``                       0.0
``spare_g44_dff0``   1      1086      ``u_staging.g_entry[8].addr_q[21]``         0.0
``spare_g27_dff0``   2      927       ``u_lookup.g_found[3].data_q[54]``          30.2
``spare_g36_dff0``   2      1058      ``u_interval.chk_length[14]``               7.6
``spare_g28_dff0``   3      291       ``u_log.u_merge_buffer.g_entry[2]``         0.0
                                      ``.data_q[25]``
``spare_g37_dff0``   3      72        ``u_log.copy[188]``                         0.0
``spare_g45_dff0``   3      15        ``u_interval.count[4]``                     442.1
``spare_g46_dff0``   3      13        ``u_interval.count[7]``                     0.0
``spare_g29_dff0``   4      452       ``u_log.g_queue[0].queue_q[75]``            18.6
``spare_g30_dff0``   4      848       ``u_log.g_queue[2].queue_q[120]``           0.0
``spare_g39_dff0``   4      960       ``u_index.captured[1][7]``                  0.0
``spare_g47_dff0``   4      132       ``u_index.g_history[2].bypass_word[19]``    13.9
``spare_g48_dff0``   4      1056      ``u_regs.counts[76]``                       15.1
``spare_g49_dff0``   5      2         ``u_index.captured[3][17]``                 170.4
``spare_g50_dff0``   6      1         ``u_index.g_queue[1].set_q[3][7]``          166.9
``spare_g51_dff0``   6      1147      ``u_drain.m_axi_awaddr[2]``                 234.4
===================  =====  ========  ==========================================  =========

Positions are those at the time of each insertion, in the order of the
list in the log; the scan-chain description gives the final ones. The
chains hold 1,150, 1,150, 1,150, 1,152, 1,153, 1,149, 1,151 and 60
flops, 8,115 in all, against 1,148 to 1,149 and 60 (8,097) before.

Over 3.1's ``ID`` of 0x21 only the net of revision bit 1 moves for
0x23, so the two revision nets of bit 0 that 3.2 rerouted stay as in
3.1, and sign-off's frozen list drops them. It takes the 35 nets that
the scan part rewires (18 hops and 17 ``scan_en`` nets), 92 named nets
and the 66 new ``change_*`` nets in all, 158 rerouted.

4 Timing
========

The stage reports the shift paths into and out of the 18 flops
(``change_scan_paths.rpt``). The least hold slack of a new hop is
0.086 ns at the fast corner, into ``u_staging.g_entry[8].addr_q[21]``
from ``spare_g44_dff0``, so no delay cell stands in a hop. Shift setup
has more than 47 ns to spare.

The function mode's setup at the slow corner is 0.529 ns in the stage
against 0.548 ns for 3.2's (S24's stage), on the same path, the way 3
read into ``u_index.captured[3][8]``. Its clock reaches the macro 34 ps
later and the capture register 12 ps later. The stage's SPEF gives
``clknet_0_clk``, the net from the clock port's buffer to the root,
0.1355 pF against 0.1110 pF in 3.2. Three nets of 3.2's change, which the
router now lays beside it, add the coupling: ``_16343_`` 28.3 fF,
``change_length_taken_8`` 15.3 fF (7.4 fF in 3.2) and ``net15160``
9.6 fF. No net of the scan part couples to it. The target of +0.30 ns
holds, and the loss was not worked on.

R70 is sign-off's ``frozen``, ``equiv``, ``rtl``, ``slack``,
``electrical``, ``parasitics``, ``clocks``, ``routing`` and ``antenna``
checks on R68's layout (``--only``, own output folder): all 9 pass, with
setup +0.531 ns and hold +0.076 ns.

.. code-block:: text

   R70 (signoff run --only ..., R68's layout)
   PASS  frozen       14 of 14 items passed, 120 s
           note: layer/Metal2: frozen.except allows 158 changes
   PASS  slack        60 of 60 items passed, 128 s
   PASS  rtl          7 of 7 items passed, 337 s
   SIGNOFF PARTIAL rlb (not signed off): 9 passed

5 Checks
========

The hand-off comparison with 3.1 asked for equal scan chains. It now
asks that each chain hold the flops of 3.1's chain in their order, with
only spare flops added (``--grown``), and lists the rest. On R68's views
it passes with 18 spare flops inserted. Two bad cases damage the built
description, two flops of chain 0 swapped and a flop of chain 1 put into
chain 0, and both fail as they must. The gate-level scan shift check
shifts through the grown chains (``make gate-checks`` and ``make
gate-timed`` on R68, both passing, the timed runs 16 of 16).

6 Not run or open
=================

- The scan patterns: the block hands off none, and the chains of 3.3
  differ from 3.2's.
- The open spare flops stay off the chains, as specification 10.2 says.
  A later change that takes one must put it on a chain, and the
  floorplan check fails until it does.
- The function mode's 22 ps setup loss against 3.2 (section 4) was
  traced to coupling on the clock root net and left.
