.. ======================================================================
.. r28_release_3_2.rst   Release 3.2, a metal change of 3.1 (S23)
.. ======================================================================

==========================================
S23: release 3.2 on the base layers of 3.1
==========================================

1 Run
=====

Release 3.2 mends two faults of 3.1 at the ports, on metal alone over the
base layers of release 3.1. An ``INTERVAL`` write takes effect at the next
interval that opens (specification, section 2.2), a new ``WATCHDOG``
value never meets a due flag formed from the old one (section 6.2), and
``ID`` reads 0x524C_4222 (section 15.5).

Run S23 is ``make signoff`` in a clean checkout of commit 2261a7c at 8
threads on 8 CPUs, with an empty build folder. It rebuilt release 3.1
from commit 122d339 by that commit's own ``make release-layout``, which
rebuilt 3.0 from 4de223c inside its folder (digests equal to those of
``flow/release_3_1.txt``, both digest cases failing as they must),
synthesised the 3.2 RTL, made the metal change on 3.1's finished
database, built the hand-off views, ran the whole sign-off with
``--record`` and then every project check, the timed gate-level runs
among them. The sign-off command gave **SIGNOFF PASS rlb: 31 passed** (not
applicable: levels, faults, record), with ``frozen`` at 14 of 14 items,
DRC in 2,684 s and LVS in 965 s. Every project check passed and 61
mutants and unit cases were killed, but one of the 41 bad cases failed
on its wording: the damaged abstract did fail the hand-off comparison,
with "rlb.lef differs from release 3.1 outside its antenna figures",
while the case still expected the words of 3.0. The run took about 80
minutes and exited 2. The case was mended at commit 71d4854, where it
fails as it must on S23's build, and run S24, ``make signoff`` in a
clean checkout of that commit, is the release: **SIGNOFF PASS rlb: 31
passed**, every project check passing and 41 bad cases failing as they
must, exit 0 after 80 minutes. Its DEF is byte-equal to S23's, its
sign-off figures and ``runs/signoff.csv`` equal S23's, and the gate-level
timed runs passed 16 of 16 again (section 10).

``signoff run signoff/rlb.toml --release`` on S23's build, with its own
output folder, gave **SIGNOFF PASS rlb: 32 passed** (not applicable:
levels, faults), the record check at 19 of 19 items.

These lines come from the run's sign-off summary.

.. code-block:: text

   S23 (make signoff, --record)
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  electrical   28 of 28 items passed, 238 s
   PASS  slack        60 of 60 items passed, 241 s
   PASS  frozen       14 of 14 items passed, 292 s
           note: layer/Metal2: frozen.except allows 125 changes
   PASS  gatesim      24 of 24 items passed, 586 s
   PASS  rtl          7 of 7 items passed, 748 s
   PASS  lvs          11 of 11 items passed, 965 s
   PASS  drc          3 of 3 items passed, 2684 s
   SIGNOFF PASS rlb: 31 passed; not applicable: levels, faults, record
   gate-timed: 16 of 16 runs passed in 172 s, report build/gate_timed/gate_timed_report.txt
   FAIL tests/cases/handoff_compare_pin_moved.awk: no FAIL line matches '^FAIL handoff_compare:
     rlb.lef differs from release 3.0 outside its antenna figures'

   S23's build (--release)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rlb: 32 passed; not applicable: levels, faults

2 The faults on release 3.1
===========================

Each fault was first written as a case of the testbench from the
specification and run on the RTL of 3.1, where it fails. The cases were
written from the documents by a testbench author who did not write the
mend. The reference model now keeps every ``INTERVAL`` write with the
window in which the ``clk`` side may have taken it, bounds each store's
placement by the lead's and the checker's acceptance of it, and lets an
interval end at the old or the new value only where the two windows
overlap. An early end must also have a full half or a set whose four
ways may be taken.

The directed case writes ``INTERVAL`` 10, sends five stores, writes 3
and sends 15 more, then lets a store wait unplaced for a free half while
``INTERVAL`` 5 is written, and writes 0 into an open interval of 4. The
rollback case turns the watchdog from 0 to 7777 412 cycles after a store
became owed, with the checker sending the owed store at 3,000 cycles and,
in a second trial, never. A third trial changes ``WATCHDOG`` from 2 to
7777 and a fourth from 0 to 3000 at 2,200 cycles. On the 3.1 RTL both
fail, and so do ``reset_clk`` and ``ecc``, whose ``INTERVAL`` 16 is written
after ``rst_n`` into an interval opened under 256. These lines come from
those runs (``make bench``'s command line with the 3.1 RTL, seed 1).

.. code-block:: text

   interval 78 ended after 6 stores with INTERVAL 10 when its first store was placed,
     with no flush, no full half and 0 of 4 ways taken in the set of store 6
   INTERVAL 3 written after five stores of an interval of 10: core_cut after checker
     stores 6 9 12 15 18 20, expected after stores 10 13 16 19 20
   INTERVAL 0 written after two stores of an interval of 4: core_cut after checker
     stores 3 4 5 6, expected after stores 4 5 6
   watchdog rollback after 427 cycles while WATCHDOG was written from 0 to 7777,
     the count reached neither
   watchdog trial 0: core_rollback 427 cycles after the edge that accepted the owed
     store, before the write completed 439 cycles after it
   ROLLBACKS is 1, expected 0
   trial 1: core_rollback 427 cycles after the owed store, expected 7777 to 7793

On the mended RTL every run of the testbench passes, trial 1 rolls back
7,785 cycles after the owed store, and the workload run's log is byte
equal to that of the 3.1 testbench. Trial 2 (from 2 to 7777) passes on
3.1 as well, because a count that runs under 2 expires within two
cycles, so the write can only come before the store is owed. It stays as
a check of the mended path and kills none of the mutants alone.

Eight sed mutants of the mend are each killed (``make change-mutants``,
49 of 49 with those of the earlier releases).

=============================  =========================================  ====================
Mutant                         Change                                     Killed by
=============================  =========================================  ====================
``interval_live``              The taken length is ``INTERVAL``           directed, reset_clk,
                                                                          ecc
``interval_hold_live``         The hold register loads ``INTERVAL``       directed, reset_clk,
                                                                          ecc
``interval_at_open``           The length is held from the half's         every run but bist
                               opening
``interval_zero_live``         0 acts as 1 on the live ``INTERVAL``       directed
``interval_flag_pulse``        The stored flag lasts one cycle            directed, reset_clk,
                                                                          ecc
``interval_flag_kept``         The stored flag is kept past its interval  nine runs
``watchdog_enable_early``      The enable is loaded from the limit        rollback
``watchdog_enable_dropped``    The expiry takes the undelayed enable      rollback
=============================  =========================================  ====================

3 Mend
======

In the RTL the length compare takes ``INTERVAL`` until the open interval
holds a placed store and then a hold register that loads the value in
force at that placement. A first version selected with the open half's
count (``count != 0``), whose decode sits behind the open-half mux and an
OR4. In the layout that put the select ahead of the 17-bit ripple
compare, and run R59 gave -2.489 ns. The select is therefore a register,
``open_stored``, set by a placement and kept while the half stays open,
which equals ``count != 0`` whenever the half is open. The watchdog's
enable gains a second register stage, so the due flag and its enable
come from one ``WATCHDOG`` value. A new value first decides an expiry in
the third cycle after the ``clk`` edge that takes it.

4 Metal change
==============

The stage ``flow/metal_change.tcl`` (``build/rlb/17_metal_change``)
opens 3.1's finished database. For each bit of ``INTERVAL`` it takes the
mux, flop and tie-high cell of one group. The compare's input pins of
the bit move to the mux, which takes the register's bit, or the output
of the buffer beside the register where one carries the bit to the
compare. The pins are those whose fan-out reaches only registers of the
interval unit, listed with their nets in ``flow/settings.tcl``. The flag
takes a flop, an AND-OR-invert, a NAND2, a tie-high cell and the strong
buffer of one group, and drives a second strong buffer for the muxes of
the eight bits with the most slack. The watchdog's delayed enable takes
one more flop. The flag and the delayed enable join the nearest leaves
of the ``rst_n`` tree that drive fewer than 8 loads, and a new load more
than 900 um from its net's driver gets a strong buffer on the way. 66
cells of 20 groups are taken (18 flops), and 125 nets are routed again.

The router found no access point for some output pins of open spare
cells, which lie under wires of 3.1 that the stage holds fixed. ``make
spare-access`` (``scripts/spare_access.tcl``) joins the pins that a
change can take on every open cell of a group, frees the tie-low nets
as a change does, holds every other net and lets the router list the
pins it cannot reach: 30 pins of 13 groups, mostly the outputs of
flops, AND-OR-inverts and inverters. ``change_shut_spares`` leaves them
out.

The runs of the stage are listed below, each on a copy of R56's
database at 8 threads, with the stage's own timing. S21 is ``make
signoff`` at commit c8289ce on R63's layout, and R64 and R65 come after
it.

=====  =================================================  ==========  =========
Run    Change                                             Setup (ns)  Hold (ns)
=====  =================================================  ==========  =========
R57    Select from the open count's OR4 through one       not routed
       buffer: no access point for two flops' ``Q``
R58    The two flops left out: no access point for a      not routed
       mux's ``X``
R59    The nine cells of a first ``spare-access`` left    -2.489      +0.307
       out. The OR4 drives 0.245 pF (1.373 ns) ahead of
       the compare
R60    Registered flag. Bit 4's register drives 0.291 pF  -0.005      +0.310
       to a group 600 um away and the mux's output
       comes back to the buffer beside it
R61    Buffered bits cut at the buffer's output, bits     +0.081      +0.307
       in the order of their least slack in 3.1. The
       flag took a group in the far west
R62    Flag first, with two buffers west and east. The    -0.269      +0.307
       flag's ``Q`` drives 0.219 pF (1.323 ns)
R63    Flag first with its own buffer to the eight        +0.541      +0.079
       bits of least slack and a second buffer to the
       others
S21    Sign-off on R63: electrical failed (two ``rst_n``  +0.541      +0.079
       leaves and the flag's buffer at 9 loads, an
       ``INTERVAL`` buffer at 320.4 fF)
R64    Reset leaves with room, the flag drives both       +0.522      +0.079
       buffers, repeaters past 1,200 um: a register
       drove 330.2 fF to a group 1,130 um away
R65    Repeaters past 900 um (S23's layout)               +0.548      +0.079
=====  =================================================  ==========  =========

S21 stopped during DRC, after every other check of sign-off had passed
but electrical, LVS among them. On R65, sign-off's frozen, parasitics,
electrical and slack checks (run R66) passed with +0.553 ns of setup and
+0.077 ns of hold. In R65 the paths through the change keep +0.594 ns of
setup at the slow corner (the delayed watchdog enable, whose flop lies
about 1,300 um from its register) and +0.283 ns of hold at the fast
corner. The layout's worst setup path is that of 3.1, the read of index
way 3.

5 Frozen, equivalence and rtl
=============================

Sign-off's frozen check compares the released layout with release 3.1's
finished DEF, which the run rebuilt. It keeps the base layers, the pins,
the pin order and the outline, and the wires and vias of Metal1 to
Metal5 but for the 125 nets that the metal stage lists as rerouted (59
by name in ``signoff/rlb.toml``, and the 66 new nets under
``change_*``).

=================  ============
Figure             S23
=================  ============
Cells added        17 (see below)
Cells removed      0
Cells resized      0
Cells moved        0
Nets rerouted      125
Frozen items       14 of 14
=================  ============

The check counts 17 cells as added. They are the 17 tie-high cells whose
outputs the change connected: in 3.1's netlist, which the check writes
from the start DEF, such a cell has no connection (``sg13g2_tiehi
spare_g46_hi0 ();``). Both DEFs hold 199,916 instances in the same
places and orientations, and ``base_layers`` reports 0 changes.

Equivalence of the patched netlist with the netlist synthesised from
the 3.2 RTL and of the final netlist with the RTL pass with the 18 spare
flops taken as the hold, flag and delayed-enable registers. The rtl
check notes that 492 of 28,100 compare points, the bits of the checker
port's signature, rest on 20,000 random cycles.

6 Slack against S17
===================

Every mode and corner meets setup, hold, recovery and removal with the
specification's uncertainty and OCV. The worst slacks of S23 are given
below against S17 in ns.

=======================================  ========  ========  =======
Item                                     S17       S23       Change
=======================================  ========  ========  =======
Setup, func and mbist, slow              +0.537    +0.553    +0.016
Setup, shift, slow                       +7.116    +7.116    0.000
Setup, func and mbist, fast              +2.806    +2.804    -0.002
Hold, every mode, fast                   +0.077    +0.077    0.000
Hold, every mode, slow                   +0.297    +0.296    -0.001
Recovery, func and mbist, slow           +5.243    +5.189    -0.054
Recovery, shift, slow                    +5.758    +5.735    -0.023
Removal, func and mbist, fast            +0.332    +0.332    0.000
Removal, func and mbist, slow            +0.901    +0.901    0.000
Output setup, func and mbist, slow       +2.162    +2.165    +0.003
Output hold, every mode, slow            +0.472    +0.472    0.000
Output hold, every mode, fast            +0.162    +0.162    0.000
=======================================  ========  ========  =======

The worst setup path is still the read of index way 3, which gained 16
ps. Its cause was not traced. Recovery at the slow corner lost 54 ps in
func and mbist, on the path from ``u_reset_sync.stage2`` to
``u_log.request_we[2]``, the same end as in 3.1. The flag and the
delayed enable joined two leaves of the ``rst_n`` tree, and the
repeaters and new wires load the tree's neighbourhood, but the loss was
not split between these. The reset report gives depth 4 and both spare
flops on their leaves.

7 Power and IR
==============

Sign-off's power check of the ``+test=workload`` run at the typical
corner gives 79.35 mW against S17's 79.29 mW. By sign-off's own split the
macros take 42.86 mW, the registers 16.84, the clock tree 9.54 and the
other logic 10.12. The 0.06 mW is the 18 flops on the free-running
clock, the 13 strong buffers and the new nets, and was not split
further.

``make ir-report`` on the released layout gives the figures below at
1.25 times the virus power of the fast corner, where the drop is
largest.

======================  ==========  ==========
Figure                  S17         S23
======================  ==========  ==========
Virus power, typical    79.12 mW    79.17 mW
Virus power, fast       100.26 mW   100.32 mW
VDD at 1.25x, fast      0.506%      0.506%
VSS at 1.25x, fast      0.605%      0.606%
======================  ==========  ==========

8 Timed gate-level runs
=======================

``make gate-timed`` ran in S23 on the released netlist with an SDF of
each corner written from the released database and sign-off's SPEF. All
16 runs passed in 172 s, and so did the three bad cases. At each corner
the SDF annotated 43,251 of 43,251 cells, 160,691 cell paths, 115,594
wires, 153,237 timing checks and the 12 macros. ``memory_bist`` read
``ID`` 0x524C_4222. Every violation was classed as power-up,
synchronizer or reset. The port trace equals the RTL's over 27,187
cycles of the workload and, at the slow corner, over 4,206 cycles of
``reset_clk``, which S17 cut at 4,129 where a synchronizer took a
request a cycle apart. The timed runs hold none of the two new cases.
Sign-off's gatesim check runs every testbench run, the directed and
rollback runs with the new cases among them, on the synthesised and the
final netlist from three random starts and from all ones, and passed.

9 Earlier releases
==================

Release 3.1 was rebuilt from its commit three times, in R56, S21 and
S23, each time with the digests of ``flow/release_3_1.txt``, which R56
first recorded. The rebuild of 3.0 inside it matched the digests of
``flow/release_3_0.txt`` each time. Releases 1.2, 1.3 and 2.0 were not
rebuilt for this release; their targets are unchanged.

10 Runs
=======

The runs that led to the release are listed below.

=====  ====================================================================
Run    What it decided
=====  ====================================================================
R56    Release 3.1 rebuilt from 122d339, its digests recorded
R57    Select from the count decode: no pin access for two flops
R58    No pin access for a mux's output, so every open spare pin was
       probed at once (``make spare-access``)
R59    The count decode is too slow ahead of the compare (-2.489 ns), so
       the select became a register in the RTL
R63    The group order, the cut points and the select buffers, after
       R60 to R62 (section 4)
S22    Sign-off's lock, bench, coverage and mutant checks at c8289ce:
       PASS 4 of 4, coverage 99.30% and 98.21%, mutants 86.7% and 95%,
       survivors 0, 7, 17, 29 and 94
S21    ``make signoff`` at c8289ce, stopped during DRC after electrical
       failed: two ``rst_n`` leaves and the flag's buffer at 9 loads, an
       ``INTERVAL`` buffer at 320.4 fF. Every other check up to then
       passed
R64    Reset leaves with room and repeaters past 1,200 um: a register
       then drove 330.2 fF
R65    Repeaters past 900 um
R66    Sign-off's frozen, parasitics, electrical and slack on R65: PASS
S23    ``make signoff`` at 2261a7c: SIGNOFF PASS, every project check
       passing but the wording of one bad case; ``--release`` on its
       build PASS
S24    ``make signoff`` at 71d4854, the release: SIGNOFF PASS rlb: 31
       passed, every project check passing, exit 0 after 80 minutes, the
       layout byte-equal to S23's and the figures equal
=====  ====================================================================

11 What was not run
===================

Not run for this release: scan patterns, seeds 2 to 5 past global
routing, glitch power, the rebuilds of releases 1.2, 1.3 and 2.0, the
lead and removal traces on the 3.2 layout, and the proof of mutant 94.
The timed gate-level runs hold no case of the two faults (section 8).

