.. ======================================================================
.. r18_metal_change.rst   Metal-only change of release 1.3
.. ======================================================================

==================================================
R29 to S13: the metal change of release 1.3
==================================================

1 Change
========

Release 1.3 refuses a ``CTRL`` write while ``FATAL`` is not 0
(specification, section 5.3) and reads ``ID`` as 0x524C_4202. The RTL
gains one term in each request register of ``rlb_regs`` and sets
``VALUE`` of ``rlb_revision`` to 0x02. The layout is not built from the
new RTL. It is the finished layout of release 1.2 with its signal wiring
changed on Metal1 to Metal5 by the stage ``16_eco_metal``
(``flow/eco_metal.tcl``).

2 Base
======

``make base`` extracts commit a3a5fe4 with ``git archive`` into
``build/base/src``, runs that commit's own ``make gds`` there at 8
threads on 8 CPUs and compares the digests of the finished DEF and GDS
with ``flow/base_layers.txt``. The GDS digest zeroes the dates of the
library and structure headers, which the stream writer sets to the time
of writing. The digests are those of S10, and S9's and the development
build's files give the same.

.. code-block:: text

   def b6ed8d8305563be21129c40d66c5b59bc6cb79f1ddf4128a745e20a4026d62ce
   gds 5a85e75fa7211002810e3395c589f71b75bfaa526888faed2673dbec55047bdb
   PASS layout_digest: DEF and GDS equal those of flow/base_layers.txt

The rebuild took 4 min 46 s. Two bad cases, a DEF with one cell a site
east and a GDS with one coordinate changed, fail as they must
(``make base-cases``).

3 Patch
=======

R29 took the five cells from the complete group nearest the two request
registers (g46, 42.5 um from them in all): a NOR2 of the ``FATAL`` bits,
and a NAND2 and an inverter for each register. Equivalence with the new
RTL, the RTL check, LVS and the antenna check passed. The review of the
change (design review, section 8, FC-4) asked about the ``FATAL`` nets,
which the NOR2 lengthened from 634 and 54 um to 1,534 and 1,529 um. The
flow's analysis of R29 confirmed it:

.. code-block:: text

   Pin                                    Limit     Cap   Slack
   u_drain.fatal[0]$_DFFE_PP0P_/Q          0.30    0.33   -0.03 (VIOLATED)

R30 takes the NOR2 and the group's buf_8 from g41, the complete group
nearest the ``FATAL`` registers (318.8 um from them in all), and the
buffer drives the gated net 1,600 um north to the NAND2 gates of g46.
The ``FATAL`` nets grow by 103 and 108 um only, and no pin breaks a
limit. The stage routes the 18 nets that it touched and no other:

.. code-block:: text

   spare group g41, 318.8 um from u_drain.fatal\[0\]$_DFFE_PP0P_, u_drain.fatal\[1\]$_DFFE_PP0P_ in all
   spare group g46, 42.5 um from u_regs.flush_request$_DFF_PP0_, u_regs.bist_request$_DFF_PP0_ in all
   revision bit 0 set to 0 on u_apb.u_revision.bit_\[0\].rev_lo
   revision bit 1 set to 1 on u_apb.u_revision.bit_\[1\].rev_hi
   nets rerouted: 18
   antenna violations: 0
   router DRC violations: 0

A comparison of the two DEF files finds the components, special nets and
pins sections equal, and 18 nets changed, exactly those of the stage.
Sign-off's frozen check of R30 first failed on them, as it must, and the
``except`` list of ``signoff/rlb.toml`` names them:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 128 s
           note: layer/Metal2: frozen.except allows 18 changes
           note: layer/Metal5: frozen.except allows 3 changes

The spare list marks the six taken cells, and the floorplan check names
them:

.. code-block:: text

   PASS spare_groups (50 complete of 52, 950 cells; taken by a change: spare_g41_buf0 spare_g41_nor0
        spare_g46_inv0 spare_g46_inv1 spare_g46_nand0 spare_g46_nand1)
   PASS spare_distance (largest 318.4 um, at u_drain.buffer\[112\]$_DFF_P_, limit 340 um; ...)
   PASS revision_cells (revision 0x02)

The metal stage takes 21 s at 8 threads, of which detailed routing of
the 18 nets takes about 2 s.

4 Checks of the released layout
===============================

Besides sign-off, the project's own checks ran on the released layout of
R30 and pass, each with its bad cases:

=========================  ==============================================================
Check                      Result on R30
=========================  ==============================================================
Floorplan check            11 items pass; 18 bad cases fail as they must, two new ones
                           among them (a taken spare with an input open, the revision
                           left at 0x01)
Gate-level checks          Scan shift through 8 chains, reset state of 13 outputs, memory
                           BIST of 12 macros in 5,136 cycles with ``ID`` read as the
                           specification's 0x524C_4202; 4 bad cases fail, one new
                           (revision bit 1's tie cells swapped: ID reads 524c4200)
Mutants of the change      Both sed mutants of the new term (flush and BIST request
                           ungated) fail +test=ecc
Mask list                  8 layers differ, all within Metal1 to Metal5 and Via1 to
                           Via4; a cell moved a site lists Activ, GatPoly, Cont and pSD
Virus IR report            VDD 0.443%, VSS 0.554% at the fast corner (114.03 mW), 0.692%
                           at 1.25 times
Hand-off read-back         Every view, the spare list with its use column and taken
                           cells among them; by hand on a copy with one use flipped and
                           one taken net renamed it fails (``FAIL spare list:
                           spare_g46_nand0/A is not on _00000_ and 1 more``)
Abstract and models        10 taps at 24 placements; models within 0.27% and 0.52%
Global-route gate          Its bad case on the base's clock-tree stage stops on
                           overflow
=========================  ==============================================================

The gate-level memory BIST check first failed on R30, since its bench
compared ``ID`` with a typed 0x524C_4201. It now takes the value from
the specification.

The hand-off views compare with release 1.2's as below.

=========================  ==================================================
View                       Against release 1.2
=========================  ==================================================
``rlb.lef``                Equal, byte for byte
``rlb_pin_order.txt``      Equal
``rlb_scan_chains.txt``    Equal
``rlb_slow.lib``           Table values move by under 1 ps
``rlb_fast.lib``           Table values move by under 1 ps
``rlb_spares.txt``         Use column added, six cells taken, revision bits
                           0 and 1 on their other cells
``rlb_mask_changes.txt``   New
=========================  ==================================================

5 The current RTL's full flow
=============================

``make route`` builds a full layout from the RTL of release 1.3, which is
not the release. At 8 threads on 8 CPUs it first stopped at the
global-route gate with one track over at one gcell edge in the gap
between the index columns (x 1354 to 1361 um, y 1706 to 1714 um, vertical,
capacity 24), where seed 2 of release 1.2 had left one as well. A run at
7 threads stopped on the same edge, and one at 4 threads also with one
track over. With the gap's density cap at
35% instead of 40% (run R31), the flow reaches GDS:

.. code-block:: text

   global route overflow: 0 tracks
   router DRC violations: 0
   antenna violations: 0
   mode   corner     setup      hold
   func   slow      0.786     0.300
   func   fast      2.804     0.091

Its floorplan check passes with 52 complete groups and revision 0x02.
Seeds other than 1 were not run on it.

6 Run S11
=========

``make signoff`` in a clean checkout of commit a07178f rebuilt the base,
found its digests equal to ``flow/base_layers.txt``, applied the metal
change and gave SIGNOFF PASS with ``frozen`` among the passed checks:

.. code-block:: text

   PASS  frozen       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 1806 s
   SIGNOFF PASS rlb: 31 passed; not applicable: levels, faults, record

Its frozen figures were 0 cells added, moved, removed or resized and 18
nets rerouted, the synthesized netlist of the 1.3 RTL had 31,566 cells
(30,088 of logic), coverage was 99.3% of lines and 98.2% of branches, and
the mutant scores were 86.7% (all) and 95% (control). Its setup and hold
slacks were +0.685 and +0.048 ns and its power 90.40 mW. The recorded
figures are those of ``runs/signoff.csv``.

The machine that ran S11 was shut down while the project's own checks
that follow sign-off were running. The floorplan check of the released
layout had passed by then, and the end of the run and the exit status
were not seen, so S11 is not a release run.

7 Gate-level check of the change
================================

Until S11 the change was checked at gate level only through ``ID``. The
check ``fatal_refusal`` (``tests/gate/fatal_refusal_tb.sv``) runs on the
released netlist. It stores one interval of 16 entries on both core
ports, answers the first of the eight AXI writes with SLVERR and the
rest with OKAY, and then checks ``FATAL`` = 2, ``STATUS`` = 0x0000_0201
and that no further write is issued. ``CTRL`` writes of 1, 2 and 3 must
each leave ``STATUS`` as it was over eight polls, keep the lead port
ready and leave every BIST pin of the twelve macros still. ``ID`` is read
before and after the stop, and after ``rst_n`` a flush request must be
taken and complete. The three runs on the netlists below took about 3 s
each.

=========================================  ============================================
Netlist                                    Result
=========================================  ============================================
Release 1.3 (``16_eco_metal``)             PASS
Release 1.2 (``15_finish`` of the base)    Fails with 13 faults, among them ID read as
                                           524c4201 and FLUSH_BUSY read as 1 at the
                                           first poll after CTRL 1
1.3 with the flush request's ``FATAL``     Fails: FLUSH_BUSY reads 1 at the first poll
gate tied open (bad case)                  after CTRL 1
=========================================  ============================================

The check sees no cycle at which a write meets the stop, since its
writes come hundreds of cycles after it. The register unit bench checks
that cycle on the RTL. The check waits until every write is outstanding
before it answers, so a write issued on the edge of the error response
is not exercised, and section 7.4 does not say whether such a write
counts as one after the stop. A time-out in the memory BIST bench prints
no line that begins with FAIL, so a bad case of that check which ended in
a time-out would stop ``make gate-cases`` as a check that did not reach
its verdict rather than as a match.

8 Release run S13
=================

Run S12, the same at commit 8d058ad, was stopped during its hand-off
views to take in the gate-level refusal check. ``make signoff`` then ran
in a clean checkout of commit 27dec4e, which holds
the gate-level refusal check, with every layout stage at 8 threads
pinned to 8 CPUs. It rebuilt the base of release 1.2, whose digests
equalled those of ``flow/base_layers.txt`` (section 2), applied the
metal change and gave SIGNOFF PASS with every own check passing (exit
0):

.. code-block:: text

   PASS layout_digest: DEF and GDS equal those of flow/base_layers.txt
   PASS mask_diff: 8 layers differ, all within the allowed masks
   PASS  frozen       16 of 16 items passed, 561 s
   PASS  slack        60 of 60 items passed, 432 s
   PASS  lvs          11 of 11 items passed, 1639 s
   PASS  drc          3 of 3 items passed, 4458 s
   SIGNOFF PASS rlb: 31 passed; not applicable: levels, faults, record
   PASS fatal refusal: CTRL 1, 2 and 3 refused with FATAL 2, flush taken after rst_n
   PASS memory BIST: 12 macros passed in 5136 clk cycles
   PASS revision_cells (revision 0x02)
   PASS ir: both rails within 1.60 % at 1x and 2.00 % at 1.25x, fast corner

The frozen figures are 0 cells added, removed, moved or resized and 18
nets rerouted. Its recorded figures equal those of S11, so
``runs/signoff.csv`` is unchanged. The 32 bad cases of the project's checks
failed as they must, the gate-level refusal check's among them. DRC took
4,458 s here against 1,806 s in S11, on a machine with 15 CPUs where S11's
had 8, while the project's CI run shared it for its first ten minutes.

The worst slack of each mode and corner is given below against release
1.2. The figures of S10 come from sign-off's slack group run again at
commit a3a5fe4 on the base that S13 rebuilt, whose files equal S10's.
S13's slack group alone gives the same figures as its whole run.

=====  ======  ==============================  ==============================
Mode   Corner  Setup, S10 / S13 (ns)           Hold, S10 / S13 (ns)
=====  ======  ==============================  ==============================
func   slow    +0.6850 / +0.6850               +0.1751 / +0.1758
func   typ     +2.1490 / +2.1496               +0.1003 / +0.1007
func   fast    +2.7786 / +2.7789               +0.0481 / +0.0483
shift  slow    +7.1417 / +7.1460               +0.1751 / +0.1758
shift  typ     +7.6103 / +7.6126               +0.1003 / +0.1007
shift  fast    +7.8728 / +7.8728               +0.0481 / +0.0483
mbist  slow    +0.6850 / +0.6850               +0.1751 / +0.1758
mbist  typ     +2.1490 / +2.1496               +0.1003 / +0.1007
mbist  fast    +2.7786 / +2.7789               +0.0481 / +0.0483
=====  ======  ==============================  ==============================

Of the 60 slack items (recovery, removal, output and pulse width among
them) none lost more than 1.1 ps (output setup at the typical corner) and
the largest gain is 4.3 ps (shift setup at the slow corner, through
``u_regs.access_wdata``). No loss comes near the 20 ps that asks for a
cause. The whole ``make signoff`` took 113 minutes and 8.5 GB at most.

9 After S13
===========

``signoff run --release`` on S13's build, at commit 8002364 (whose files
differ from 27dec4e only in documents), gave SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 608 s
   PASS  drc          3 of 3 items passed, 1715 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rlb: 32 passed; not applicable: levels, faults

Its DRC leaves out the kit's extra rules, as sign-off does for a release
of over 10,000 cells, which S13's own run included.

The stricter antenna deck of the closing notes, made from the kit's
``antenna.drc`` at run time, ran on S13's GDS for about 28 minutes and
reported no item in any of its 31 categories.

10 Not run
==========

- Timed gate-level simulation of the patched netlist. The gate-level
  checks run with zero delay, and timing rests on sign-off's slack.
- A comparison of the 1.2 and 1.3 netlists beyond sign-off's frozen,
  equivalence and RTL checks.
- A case that forces both causes of a fatal stop on one edge, at RTL or
  at gate level.
- Scan patterns for 1.3. The block hands off none, and those made on the
  1.2 netlist no longer fit it.
- Seeds other than 1 of the current RTL's full flow (R31).
