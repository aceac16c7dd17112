.. ======================================================================
.. r18_metal_change.rst   Metal-only change of release 1.3
.. ======================================================================

==================================================
R29 to S11: the metal change of release 1.3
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
