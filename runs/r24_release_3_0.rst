.. ======================================================================
.. r24_release_3_0.rst   Release 3.0 from its RTL (S15)
.. ======================================================================

========================================
S15: release 3.0 from its RTL
========================================

1 Run
=====

Release 3.0 is a full-layer revision for power. It keeps the function,
the testbench and the abstract of release 2.0. Its changes are the clock
gates of specification section 10.1, the staging entries' data inputs by
groups of four, the log macros' BIST read enable low while idle (section
3.3) and a clock slew bound of 0.30 ns in the tree (section 10.1). The
runs that chose them are in ``r23_power_recovery.rst``.

Run S15 is ``make signoff`` in a clean checkout of commit 4de223c at 8
threads on 8 CPUs, with an empty build folder. It rebuilt release 2.0
from commit e3586d8 (digests equal, both digest cases failing as they
must), built the 3.0 RTL through the whole flow to GDS, built the hand-off
views, ran the whole sign-off with ``--record`` and then every project
check. The sign-off command gave **SIGNOFF PASS rlb: 31
passed** (not applicable: levels, faults, record), with DRC in 4,133 s
and LVS in 1,454 s. The whole run took 6,425 s and exited 2, on one bad
case: ``tests/cases/handoff_compare_pin_moved.awk`` still expected the
FAIL line to name release 1.3, while the comparison, now against 2.0,
failed on the damaged abstract naming release 2.0. The case's expected
line was corrected at commit 962f661, and ``make handoff-compare
handoff-compare-cases`` on S15's build then passed, with the case failing
as it must (``FAIL handoff_compare: rlb.lef differs from release 2.0
outside its antenna figures (2 lines)``). Every other check and bad case
of the run passed.

The finished DEF of S15 is byte-equal to that of run R48 (SHA-256
ed0376c7...), so the power breakdown and the seeds of R48 hold for the
released layout.

2 Power
=======

Sign-off's power check on the workload run gives 79.28 mW at the typical
corner, 12.5% below S14's 90.66 mW and 2.3 mW inside the bound of
81.6 mW. Sign-off's table of instances gives the parts below.

==============  ==========  ==========  ========
Part (mW)       S14         S15         Change
==============  ==========  ==========  ========
Macros          43.21       42.85       -0.36
Registers       24.23       16.83       -7.40
Clock tree      12.88        9.17       -3.71
Clock gates      0.22        0.33       +0.11
Other cells     10.12       10.09       -0.03
Total           90.66       79.28       -11.38
==============  ==========  ==========  ========

The repository's own breakdown (``make power-breakdown``, with the kit's
RC rules and its own gate-level dump of the same run) was made on the
released layout and is given beside that of S14 (run R36) below, in mW.

==================================  ======  ======
Kind                                S14     3.0   
==================================  ======  ======
Macros                               43.20   42.83
Clock tree buffers and inverters      6.15    4.14
Clock gates                           0.19    0.30
Register clock pins                  16.22   10.19
Registers, rest of internal           6.60    5.04
Combinational cells                   1.84    1.87
Wires of the clock network            6.82    5.14
Wires of signal nets                  9.82    9.82
Total                                90.84   79.34
==================================  ======  ======

The register clock pins fell by 6.0 mW, because 1,538 more flops sit
behind gates. The tree's cells and wires fell by 3.7 mW, with 2,168 cells
against 1,961: the slew bound lets the tree use smaller cells, and the
gated branches are quiet for most cycles. The rest of the registers'
internal power fell by 1.6 mW, most of it the staging entries' data
inputs. The macro accesses of the workload (``make power-access``) are
those of 2.0 in every kind, and half of the log's lookup reads still give
no byte (7,592 of 15,776 in the sustained window). The idle energy of
the log's BIST ports (0.34 mW) is gone. What is left is the macros'
access energy, about 54% of the total, the registers on no gate (1,058
flops, mostly port, signature and control registers that change in most
cycles), and the signal wires.

3 Timing
========

Each worst slack of sign-off is given below against S14 (ns).

=======================================  ========  ========  =======
Item                                     S14       S15       Change
=======================================  ========  ========  =======
Setup, func and mbist, slow              +0.641    +0.537    -0.104
Setup, shift, slow                       +7.224    +7.116    -0.108
Setup, func and mbist, fast              +2.837    +2.806    -0.032
Hold, every mode, fast                   +0.071    +0.077    +0.006
Hold, every mode, slow                   +0.186    +0.297    +0.110
Recovery, func and mbist, slow           +5.143    +5.255    +0.113
Recovery, shift, slow                    +5.771    +5.769    -0.002
Removal, func and mbist, fast            +0.400    +0.332    -0.069
Removal, func and mbist, slow            +1.073    +0.901    -0.172
Output setup, func and mbist, slow       +2.029    +2.162    +0.133
Output hold, every mode, slow            +0.487    +0.472    -0.014
Output hold, every mode, fast            +0.164    +0.162    -0.003
=======================================  ========  ========  =======

The worst setup path runs from the read data of index way 3 (pin
``A_DOUT[8]``) to its capture register ``u_index.captured[3][8]``. The
macro's clock arrives at 2.182 ns and the capture register's, behind its
gate, at 2.077 ns, so the 0.25 ns lead that the tree builds for the
macro, 0.20 ns at the tree stage, is lost on this path by the finished
layout. The slack stays 0.24 ns above the release's bound of +0.30 ns.
The removal checks, whose worst ends are ``u_apb``'s registers on the
``presetn`` tree, lost 69 ps at the fast corner and 172 ps at the slow
one. Their paths were not traced further, and they keep 0.33 ns at the
fast corner. Clock slew at the registers is 95.6 ps at the
typical corner (limit 150), port skew 0.096 ns (limit 0.5).

4 IR drop
=========

``make ir-report`` on the released layout, at 1.25 times the virus power
of each corner, gives the figures below. The virus traffic table is that
of S14 in every row: each log bank is busy 0.490 to 0.491 of the
sustained window and each index way's port A in every cycle, so no bank
is idler and the virus is still the heaviest traffic that the block
accepts.

======================  ==========  ==========
Figure                  S14         S15
======================  ==========  ==========
Virus power, typical    90.53 mW    79.10 mW
Virus power, fast       114.39 mW   100.24 mW
VDD at 1.25x, fast      0.558%      0.506%
VSS at 1.25x, fast      0.696%      0.605%
VDD current, fast, 1x   86.66 mA    75.94 mA
Largest VDD tap, 1.25x  24.60 mA    21.16 mA
Largest VSS tap, 1.25x  26.34 mA    22.99 mA
======================  ==========  ==========

5 Seeds
=======

Global routes of the 3.0 RTL had no overflow at placement seeds 1 to 5
with one settings file (run R48, ``r23_power_recovery.rst``). Seed 1 is
the released layout.

6 What was run and what was not
===============================

The run list below is that of S15, each passing unless said otherwise.

* ``make release-2.0 digest-cases``: digests equal, 2 cases failing as
  they must.
* The whole flow to GDS, the hand-off views, and ``signoff run --record``:
  SIGNOFF PASS, 31 passed.
* ``make bench``: 12 runs. ``make unit``: 7 benches. ``make unit-cases``:
  4 mutants killed. ``make change-mutants``: 36 mutants killed.
* ``make gate-checks gate-cases``: scan shift through 8 chains, reset
  state of 13 control outputs at 1,099 samples, memory BIST of 12 macros
  in 5,136 cycles with ``ID`` 0x524C_4210, refusal of ``CTRL`` 1 to 3
  after a fatal stop; each case failing as it must.
* ``make check-floorplan check-floorplan-cases FLOORPLAN=release``: 52
  complete spare groups, revision 0x10, 8,097 flops on the chains, 52.95%
  at the outline; each case failing as it must.
* ``make route-gate-cases``, ``make reset-report reset-report-cases``
  (``rst_n`` depth 4, ``presetn`` depth 2).
* ``make ir-report ir-report-cases handoff handoff-compare``: timing
  models within 0.24% (slow) and 0.68% (fast) of the block, the abstract
  at 24 placements under the chip's grid.
* ``make handoff-compare-cases``: failed in S15 on the case's expected
  line, passed on S15's build at commit 962f661.

``signoff run --release`` ran on S15's build afterwards (section 7).

Not run: timed gate-level simulation, scan patterns, seeds 2 to 5 past
global routing, and the proof of mutant 94 (``make mutant-94-proof``,
undecided after 3,000 s outside the run). Glitch power is in no figure.
``ID`` reads 0x524C_4210 as in 2.0, since the testbench of 2.0 checks that
value (design review, RV3-8).

7 Release bars
==============

``signoff run signoff/rlb.toml --release`` ran on S15's build, with an
output folder of its own, once the run's sign-off part had ended. It gave
the verdict below and exited 0. Its figures equal those of S15, and its
record check finds every figure within its band of the one that S15
wrote to ``runs/signoff.csv``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1582 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rlb: 32 passed; not applicable: levels, faults
