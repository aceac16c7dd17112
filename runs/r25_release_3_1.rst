.. ======================================================================
.. r25_release_3_1.rst   Release 3.1, a metal change of 3.0 (S17)
.. ======================================================================

==========================================
S17: release 3.1 on the base layers of 3.0
==========================================

1 Run
=====

Release 3.1 changes the function at the ports in two places and the
revision, on metal alone over the base layers of release 3.0. No store
or lookup port is ready in the cycle in which ``core_rollback`` pulses
(specification, section 6.1), the lookup port takes no lookup from the
second cycle after a BIST request starts (section 5.2), and ``ID`` reads
0x524C_4221 (section 15.5). The integration notes, section 14, give the
patch.

Run S17 is ``make signoff`` in a clean checkout of commit 122d339 at 8
threads on 8 CPUs, with an empty build folder. It rebuilt release 3.0
from commit 4de223c by that commit's own ``make release-layout`` (digests
equal to S15's, both digest cases failing as they must), synthesised the
3.1 RTL, made the metal change on 3.0's finished database, built the
hand-off views, ran the whole sign-off with ``--record`` and then every
project check, the timed gate-level runs among them. The sign-off
command gave **SIGNOFF PASS rlb: 31 passed** (not applicable: levels,
faults, record), with ``frozen`` at 14 of 14 items, DRC in 1,925 s and
LVS in 663 s. Every project check passed, each of the 40 bad cases
failed as it must, and all 41 change mutants were killed. The whole run
took 3,284 s and exited 0.

``signoff run signoff/rlb.toml --release`` on S17's build, with its own
output folder, then gave **SIGNOFF PASS rlb: 32 passed** (not
applicable: levels, faults), the record check at 19 of 19 items, DRC in
863 s and LVS in 825 s, in 884 s, exit 0.

These lines come from the two runs' sign-off summaries.

.. code-block:: text

   S17 (make signoff, --record)
   PASS  frozen       14 of 14 items passed, 213 s
           note: layer/Metal2: frozen.except allows 24 changes
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  slack        60 of 60 items passed, 406 s
   PASS  gatesim      24 of 24 items passed, 434 s
   PASS  rtl          7 of 7 items passed, 530 s
   PASS  lvs          11 of 11 items passed, 663 s
   PASS  drc          3 of 3 items passed, 1925 s
   SIGNOFF PASS rlb: 31 passed; not applicable: levels, faults, record
   gate-timed: 16 of 16 runs passed in 89 s, report build/gate_timed/gate_timed_report.txt

   S17's build (--release)
   PASS  lvs          11 of 11 items passed, 825 s
   PASS  drc          3 of 3 items passed, 863 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rlb: 32 passed; not applicable: levels, faults

2 The faults on release 3.0
===========================

Each fault was first written as a test from the specification and run on
the RTL of commit 4de223c, where it fails. The always-on check fails any
run in which a ready output is high while ``core_rollback`` is high.
``rollback_ready`` offers a store at both store ports and a lookup in the
pulse cycle of rollbacks by mismatch and by both kinds of watchdog
expiry. ``bist_lookup`` offers lookups of a staged store, a logged store
and an unstored address around six BIST starts, with the macro probe
binding each lookup's macro reads to the BIST enables. On the 3.0 RTL
the lead port was ready in all ten pulse cycles of ``rollback_ready``, the
lookup port in seven and the checker port in the four trials with stores
owed to the checker. These lines come from that run (``make bench``'s
command line with 3.0's RTL files, seed 1).

.. code-block:: text

   CHECK FAIL  cycle 762  core_lead_ready is 1 in a clk cycle in which core_rollback
     is high, the cycle ending at 6346.341 ns, and the lead store offered in it was accepted
   CHECK FAIL  cycle 762  core_lkup_ready is 1 in a clk cycle in which core_rollback
     is high, the cycle ending at 6346.341 ns, and the lookup offered in it was accepted
   CHECK FAIL  cycle 7898  core_chk_ready is 1 in a clk cycle in which core_rollback
     is high, the cycle ending at 65817.765 ns, and the checker store offered in it was accepted
   CHECK FAIL  cycle 6592  lookup of 02600000 (logged store) accepted at the edge on which
     the BIST enables rise: its index read (edge 1) went to the BIST ports of index way 0
     (port A enable 1, BIST port A enable 0) ... way 3 (port A enable 1, BIST port A
     enable 0); its log read (edge 3) went to the BIST ports of the log: no log macro
     enabled for it (no hit); the response carried data 0000000000000000 mask 00 err 0
   CHECK FAIL  cycle 6592  lookup of 02600040 (staged store) accepted at 2 edges before
     the BIST enables rise: its log read (edge 3) went to the BIST ports of the log: no
     log macro enabled for it (no hit); the response carried data 0000000000000000 mask 00
   CHECK FAIL  cycle 6592  trial 0: lookup port ready 2 cycles after the BIST request
     started (request pulse at 658), it takes no lookup from the second cycle after the
     start until the clear after BIST

In every BIST trial of 3.0 lookups were accepted on the edge on which the
BIST enables rise and one and two edges before it, with all three kinds
of address. The BIST ports took the index read of the lookup accepted on
that edge, and the log read slots of those accepted one and two edges
before. BIST's first operation is a write, so nothing was read for the
lookups, and the flushed index held no valid entry, so no log read was
due. Every response was mask 00, which is also the right answer after
the flush. The fault is therefore real in the macro accesses but gave no
wrong response in these trials, and an index holding a stale valid word
at the BIST ports' output could have given one. At the ports the fault
shows as the lookup port being ready after the request had stopped the
lead port. On the 3.0 netlist the timed gate-level runs of both tests
fail the same way ("core_lead_ready is 1 in a clk cycle in which
core_rollback is high", "a store or lookup accepted 1 cycles after BIST
began").

Further cases added later (a BIST request held over a sweep, and a
mismatch in the flush part of a BIST request, where lookups must be
refused until the lead port is released and taken again at once) fail
on the 3.0 RTL too, for example "flush part mismatch trial 0: lookup
port ready at edge 63451, 685 cycles before the lead port was released at
64136".

3 Testbench changes
===================

The testbench of 4de223c changed only by added checks and the new
``ID``. The lines of ``tb/`` that changed and are not additions are
listed below with their reasons. The stimulus of ``+test=workload`` is
unchanged, and its log is byte-equal to that of the 3.0 testbench on the
3.1 RTL.

==============================  ==========================================================
Line                            Reason
==============================  ==========================================================
``ID_VALUE`` in ``rlb_tb.sv``   0x524C_4210 becomes 0x524C_4221, the new ``ID``
and ``rlb_ref.sv``
Test selection                  The case statement on the test name becomes a loop over a
(``case (test_name)``)          comma-separated list, with ``rst_n`` between tests, so
                                that the two new tests run after ``rollback_race`` and
                                ``watchdog_hold`` within sign-off's limit of twelve runs.
                                Every test keeps its name and body
``watchdog_hold`` case 6.3,     The flush part was told by the lookup port being open,
``refused_open_max``            which 3.1 closes through a BIST request. It is now told
                                by refusals while an AXI write is in flight. On the 3.0
                                RTL the figure is 297 against 300 with the old rule, and
                                the bound is unchanged, so the check is no looser
``bist`` case 5.5, upper bound  The bound of 5,632 plus 64 held cycles counted from the
of ``ports_held_max``           first cycle with every port held, which 3.1 moves to the
                                flush part. It now counts from the last write response
                                within the held run. On the 3.0 RTL both give 5,642
``rlb_macro_probe.sv``          The probe's clock and enable ports became the macro's
clock and enable                enables for each edge, so that a lookup's reads can be
                                matched to ``A_MEN``, ``A_BIST_EN`` and ``A_BIST_MEN``
The model's watchdog expiry     The expiry is decided on the count before a checker store
bound in ``rlb_ref.sv``         taken on the edge that acts on it, as the ordering table
                                gives. Every run of the 3.0 RTL gives a byte-equal log
                                with the old and the new model
==============================  ==========================================================

The unit benches changed in two lines of their own. ``tb_apb_regs`` reads
the new ``ID``, and ``tb_held_rollback`` reads the interval unit's normal
mode inside the unit, where it had taken the lookup enable for it. Run
R53 found both: the first failed three reads, and the second failed
every rollback cycle and never ended, because its waits for the ports
read the same enable.

4 Frozen and equivalence
========================

Sign-off's frozen check compares the released layout with release 3.0's
finished DEF, which the run rebuilt. It keeps the base layers, the pins,
the pin order and the outline, and the wires and vias of Metal1 to
Metal5 but for the 24 nets that the metal stage lists as rerouted.

=================  ============
Figure             S17
=================  ============
Cells added        0
Cells removed      0
Cells resized      0
Cells moved        0
Nets rerouted      24
Frozen items       14 of 14
=================  ============

The first metal stage (run R49) let the router move a via of
``u_interval.copy_valid``, a net that the change did not touch, and the
frozen check failed on it in Metal4, Via4 and Metal5. The stage now holds
every untouched net fixed and under dont_touch while it routes, and only
the 24 rewired nets differ from 3.0's DEF. Equivalence of the patched
netlist with the netlist synthesised from the 3.1 RTL (``equiv``) and of
the final netlist with the 3.1 RTL (``rtl``) passed.

5 Slack against S15
===================

Every mode and corner meets setup, hold, recovery and removal with the
specification's uncertainty and OCV. The worst slacks of S17 are given
below against S15 in ns. No slack moved by more than 20 ps. The largest
change is recovery at the slow corner, 12 ps lower in every mode, whose
worst path runs from ``u_reset_sync.stage2`` to the reset pin of
``u_log.request_we[2]``. Its cause was not traced, since the loss is
below 20 ps.

=======================================  ========  ========  =======
Item                                     S15       S17       Change
=======================================  ========  ========  =======
Setup, func and mbist, slow              +0.537    +0.537    0.000
Setup, shift, slow                       +7.116    +7.116    0.000
Setup, func and mbist, fast              +2.806    +2.806    0.000
Hold, every mode, fast                   +0.077    +0.077    0.000
Hold, every mode, slow                   +0.297    +0.297    0.000
Recovery, func and mbist, slow           +5.255    +5.243    -0.012
Recovery, shift, slow                    +5.769    +5.758    -0.012
Removal, func and mbist, fast            +0.332    +0.332    0.000
Removal, func and mbist, slow            +0.901    +0.901    0.000
Output setup, func and mbist, slow       +2.162    +2.162    0.000
Output hold, every mode, slow            +0.472    +0.472    0.000
Output hold, every mode, fast            +0.162    +0.162    0.000
=======================================  ========  ========  =======

The paths through the patch, from the metal stage's own extraction, keep
at least 1.895 ns of setup at the slow corner and 0.451 ns of hold at the
fast corner, and the paths through the rerouted rollback term 1.185 ns of
setup. The BIST flag's 950 um net through g37's ``buf_8`` keeps 0.466 ns
of hold at the fast corner.

6 Power and IR
==============

Sign-off's power check of the ``+test=workload`` run at the typical
corner gives 79.29 mW against S15's 79.28 mW. By sign-off's own split
the macros take 42.85 mW, the registers 16.83, the clock tree 9.51 and
the other logic 10.10. The difference of 0.01 mW was not split between
its possible causes, the 8 spare cells wired in, the 24 rerouted nets
and the ready cycles that 3.1 changes.

``make ir-report`` on the released layout gives the figures below at
1.25 times the virus power of the fast corner, where the drop is
largest. The virus traffic table is that of S15 in every row.

======================  ==========  ==========
Figure                  S15         S17
======================  ==========  ==========
Virus power, typical    79.10 mW    79.12 mW
Virus power, fast       100.24 mW   100.26 mW
VDD at 1.25x, fast      0.506%      0.506%
VSS at 1.25x, fast      0.605%      0.605%
======================  ==========  ==========

7 Timed gate-level runs
=======================

``make gate-timed`` ran in S17 on the released netlist with an SDF of
each corner written from the released database and sign-off's SPEF, the
macros timed at their pins and the flops' timing checks on.

All 16 runs passed, in 89 s on 8 CPUs, and so did the three bad cases.
At each corner the SDF annotated 43,251 of 43,251 cells, 160,691 cell
paths, 115,594 wires, 153,237 timing checks and the 12 macros, with no
parse error. ``memory_bist`` read ``ID`` 0x524C_4221 at both corners,
and ``rollback_ready`` and ``bist_lookup`` gave BENCH PASS at both.

The figures of each run are given below. Cycles are ``clk`` cycles.

======  ==============  =======  ==========  ====================================  ========  =============  ======
Corner  Run             Cycles   Violations  Explained as                          Unknown   Trace equal    Result
======  ==============  =======  ==========  ====================================  ========  =============  ======
slow    scan_shift      1349     0                                                 20        none           PASS
slow    reset_state     833      9           power-up 9                            21        828            PASS
slow    memory_bist     6239     188         synchronizer 19 power-up 169          10        6236           PASS
slow    reset_clk       4209     176         reset 3 synchronizer 4 power-up 169   10        4129 (cut)     PASS
slow    reset_apb       2781     169         power-up 169                          10        2778           PASS
slow    rollback_ready  13127    169         power-up 169                          10        13124          PASS
slow    bist_lookup     65617    180         synchronizer 11 power-up 169          10        65614          PASS
slow    workload        27190    171         synchronizer 2 power-up 169           10        27187          PASS
fast    scan_shift      1349     0                                                 20        none           PASS
fast    reset_state     833      88          power-up 88                           20        828            PASS
fast    memory_bist     6239     6           synchronizer 6                        9         6236           PASS
fast    reset_clk       4209     1           synchronizer 1                        9         4206           PASS
fast    reset_apb       2781     0                                                 9         2778           PASS
fast    rollback_ready  13127    0                                                 9         13124          PASS
fast    bist_lookup     65617    3           synchronizer 3                        9         65614          PASS
fast    workload        27190    0                                                 9         27187          PASS
======  ==============  =======  ==========  ====================================  ========  =============  ======

Each timing-check violation is classed by the run against a path report
of its end, and none is left without a class:

* Power-up (169 at the slow corner, 88 in the fast ``reset_state``):
  setup and hold checks in the first cycles, while registers, tie nets
  and inputs still leave unknown values and the resets first act.
* Synchronizer: the first stage of a crossing between ``clk`` and
  ``pclk`` (``u_regs.u_req_sync.stage1``, ``u_apb.u_ack_sync.stage1``),
  whose data comes from the other clock and changes at any time. The path
  reports give them 7.526 ns of slack and more in the timing of the
  crossing.
* Reset (3, slow ``reset_clk``): ``rst_n`` asserted in mid-traffic
  reaches the data pins of ``u_log.waiting[0][17]``,
  ``u_lead_port.core_ready`` and ``u_log.waiting_tail`` through logic at
  an arbitrary time, as the test asserts it asynchronously.

No violation falls on a register-to-register path inside one clock after
power-up. The unknown outputs are of three kinds: the first one or two
cycles after power-up, the data outputs while their valid is low, and in
scan shift every output until its registers are loaded from their chain
(1,149 cycles at most). The port trace equals the RTL's in every run but
scan shift, which has no RTL reference. The workload's trace is equal
over 27,187 cycles. In the slow ``reset_clk`` run the comparison stops at
cycle 4133, where ``core_lead_ready`` is 1 against the RTL's 0, four
cycles after ``u_regs.u_req_sync.stage1`` changed at its edge. That
synchronizer took the ``CTRL`` request a cycle apart from the RTL, so the
two runs are compared up to it, over 4,129 cycles.

The bad cases are an SDF with one cell's entry dropped (annotation not
whole), one with the wire into the lead port's ready register at 9 ns,
past the 8.333 ns period (port trace differs at cycle 550), and one with
that register's setup limit at 8 ns (a violation without a class).

8 Traces
========

The two figures of S15 that were not traced are traced in
``r26_timing_trace.rst`` on the 2.0, 3.0 and 3.1 layouts, which time the
same on both paths in 3.0 and 3.1. The removal slack at the fast corner
lost 69 ps, 60 ps of it because the repair after the reset trees moved
its buffer from the synchronizer's reset branch to the scan branch and
11 ps to the ``pclk`` tree's two extra levels. The way 3 read lost its
clock lead because the capture gate stood 382 um from its registers with
a six-level subtree (insertion 0.811 ns against 0.476 ns) and the
macro's branch ran a long wire at the 0.30 ns slew bound. A full-layer
revision would fix the capture gates at their registers' centre before
the tree is built, build the macros' branches at the libraries' slew
aim, keep the capture registers in the channel their macro faces, and
take the reset synchronizer's branch into the designed tree.

9 Earlier releases
==================

Each earlier release was rebuilt once for this release from its commit
and checked against its digests. ``make base``, ``make release-1.3`` and
``make release-2.0`` ran in a clean clone of commit 8b93ee6 at 8 threads,
whose targets for these three are those of 3.1, and ``make
release-3.0`` ran inside S17.

=======  ============================  =========  =================
Release  Command                       Time (s)   Digests
=======  ============================  =========  =================
1.2      ``make base`` (R50)           392        equal
1.3      ``make release-1.3`` (R51)    445        equal
2.0      ``make release-2.0`` (R52)    421        equal
3.0      ``make release-3.0`` (S17)    165        equal
=======  ============================  =========  =================

10 Runs
=======

The runs that led to the release are listed below.

=====  ====================================================================
Run    What it decided
=====  ====================================================================
R49    The metal stage on a copy of S15's finished database: eight cells
       of g34 to g37 taken, 24 nets rerouted, no router DRC or antenna
       fault, equivalence and ``rtl`` passed, but frozen failed on a via
       of ``u_interval.copy_valid`` that the router had moved
R50    ``make base``, digests equal
R51    ``make release-1.3``, digests equal
R52    ``make release-2.0``, digests equal
R53    ``make signoff`` at commit 868a98d: SIGNOFF FAIL with 30 passed and
       ``rebuilt`` failed, since the committed views were still 3.0's, and
       the two unit benches above failed. The views were committed from
       its build, and the benches mended. A make call at 4 threads in its
       folder, made after its sign-off had read the layout, rebuilt its
       metal stage, since the stage's stamp holds the thread count, so its
       project checks after sign-off ran on that 4-thread layout
S16a   ``make signoff`` at commit c3b2e40, stopped during DRC: ``gatesim``
       failed ``watchdog_hold,bist_lookup`` from the random and all-ones
       starts, because the new flush-part case read the unbound request
       probe, whose nets then read 1, as sweep cycles. The reads were put
       behind the probe's own flag at 7ab4fc6, where the run passes from a
       random start in the simulator and the older testbench fails the
       same way as in S16a
S16b   ``make signoff`` at commit 7ab4fc6, ended by the stop of its machine
       during DRC, with every sign-off check up to then passed. It is not
       counted
S16    ``make signoff`` at commit 9bf0032 on a new machine: SIGNOFF PASS
       with 31 passed and every other project check passed, but all 16
       timed gate-level runs failed and the run exited 2. The run script
       named the RTL top and the netlist by paths relative to the
       repository and then started each simulator in its run folder, and
       the chain file was searched for when make signoff began, before
       the stage existed, so the name passed on was empty. The runs had
       passed before only with the build already in place. Fixed at
       122d339
R54    ``make gate-timed gate-timed-cases`` with 122d339's scripts on S16's
       build: 16 of 16 runs and the three bad cases passed
S17    ``make signoff`` at commit 122d339, the release
=====  ====================================================================

11 What was not run
===================

Run besides S17: ``make model`` at 122d339 (interval model 4,332,486
states in 104 s, pipeline model 864,928 states in 41 s, both without
error). The models leave out BIST, and the interval model takes a
rollback as one step with no port cycle inside it, so neither change of
3.1 adds a stall that they hold, and they are unchanged. CI (``.ci/run``,
empty HOME, 4 CPUs) passed in a fresh clone of 9bf0032 in 394 s and in
one of fb40bda, the commit that recorded this release, in 504 s.

Not run, or run in part:

* Scan patterns. The block hands off none, and patterns made on 3.0's
  netlist must be made again for 3.1 (integration notes, section 14.5).
* Placement seeds 2 to 5 past global routing. 3.1 keeps 3.0's placement,
  whose seeds 1 to 5 had no overflow (R48).
* Glitch power. Sign-off's activity comes from a run without cell delays.
* Mutant 94's proof on the whole block was not run again. It stays
  argued, not proved, as in 3.0.
* The checks of ``bist_lookup`` that bind a lookup's reads to the macros'
  BIST enables read a probe inside the design. They run in ``make bench``
  only, not in sign-off's bench or at gate level, where the test's port
  checks still run.
* The timed gate-level runs drive inputs at the mean arrival of their
  clock's pins, report the macros' own timing checks without failing on
  them, and compare the trace only up to a cycle near a synchronizer's
  change where the two runs may resolve a crossing a cycle apart (slow
  ``reset_clk``, 4,129 of 4,206 cycles).
* The cause of the 12 ps recovery loss at the slow corner was not traced.
* ``make unit`` has no time limit of its own. Run R53 showed that a unit
  bench that never ends stops the run.
* The specification gives the clock tree's lead for the macros as about
  150 ps, while the flow's settings ask 0.25 ns. This stands as in 3.0.
