.. ======================================================================
.. r21_release_2_0.rst   Release 2.0 from its RTL (R35, S14)
.. ======================================================================

=========================================
R35 and S14: release 2.0 from its RTL
=========================================

1 Change
========

Release 2.0 is a full-layer revision. Its RTL holds a ``CTRL`` request
whose pulse meets a rollback, its wait or its index sweep, and starts it
when the sweep ends (specification, section 5.3), and sets ``VALUE`` of
``rlb_revision`` to 0x10. The layout is built from that RTL through the
whole flow with three changes against the full flow of release 1.3 (run
R31): both reset trees are built by script (``flow/reset_tree.tcl``,
section 9.4, run R32), the gap between the index columns is 100.8 um
wide (section 12.3, runs R33 and R34), and the timing ECO repairs setup
up to 0.70 ns on sign-off's parasitics. The abstract is that of release
1.3, which sign-off's frozen check compares against 1.3's finished
layout, rebuilt from commit 27dec4e by ``make release-1.3``.

Synthesis of the 2.0 RTL gives 32,232 cells by sign-off's count, 8,096
of them registers, against 31,566 for 1.3. The two new registers hold the request, and
each change alone moved the count by under 20 cells; together they gave
a different mapping (a22oi +640, inv_1 +863, o21ai -464, nand2 -252).

2 Seeds
=======

R35 ran the flow at 8 threads to global routing at placement seeds 1 to
5 with one settings file (``make global_route PLACE_SEED=N``), and seed
1 on to GDS. No seed left a track over.

====  ========  ===============  ==============  ======================
Seed  Overflow  Setup ns (func,  Hold ns         Area um2 at global
                slow)                            routing
====  ========  ===============  ==============  ======================
1     0         +0.622           +0.076          2,687,430
2     0         +0.850           +0.084          2,693,318
3     0         +0.534           +0.068          2,685,891
4     0         +0.343           +0.062          2,694,410
5     0         +0.246           +0.047          2,711,300
====  ========  ===============  ==============  ======================

Seeds 2 to 5 were not taken past global routing.

3 Reset trees
=============

``make reset-report`` on the released layout, with the flow's extraction,
gives the trees below (ns, late arrival of the release less that at the
root).

=======  =====  =======  =====  ===============  ======  ===============  ======
Reset    Loads  Buffers  Depth  Slow corner      Spread  Fast corner      Spread
=======  =====  =======  =====  ===============  ======  ===============  ======
rst_n    728    111      4      1.113 to 1.750   0.637   0.518 to 0.821   0.303
presetn  36     6        2      0.360 to 0.374   0.014   0.148 to 0.156   0.008
=======  =====  =======  =====  ===============  ======  ===============  ======

Both bad cases fail as they must: nine buffers put in front of one leaf
make a branch 13 deep, and one load taken off ``presetn``'s tree is found
outside it.

4 Timing against release 1.3
============================

The worst slack of each check in every mode and corner is given below,
S13 against S14. Both are sign-off's own figures. Shift has no removal
check, since the reset ports are not timed for hold.

=====  ======  ======================  ======================  ======================  ======================
Mode   Corner  Setup, S13 / S14 (ns)   Hold, S13 / S14 (ns)    Recovery, S13 / S14     Removal, S13 / S14
=====  ======  ======================  ======================  ======================  ======================
func   slow    +0.6850 / +0.6408       +0.1757 / +0.1863       +1.5752 / +5.1426       +0.7040 / +1.0735
func   typ     +2.1496 / +2.2694       +0.1007 / +0.1141       +4.0577 / +6.1753       +0.4042 / +0.6369
func   fast    +2.7789 / +2.8372       +0.0483 / +0.0711       +5.5147 / +6.7613       +0.2469 / +0.4002
shift  slow    +7.1460 / +7.2239       +0.1757 / +0.1863       +2.1668 / +5.7712       n/a
shift  typ     +7.6126 / +7.6553       +0.1007 / +0.1141       +4.5170 / +6.6737       n/a
shift  fast    +7.8728 / +7.8924       +0.0483 / +0.0711       +5.8954 / +7.1961       n/a
mbist  slow    +0.6850 / +0.6408       +0.1757 / +0.1863       +1.5752 / +5.1426       +0.7040 / +1.0735
mbist  typ     +2.1496 / +2.2694       +0.1007 / +0.1141       +4.0577 / +6.1753       +0.4042 / +0.6369
mbist  fast    +2.7789 / +2.8372       +0.0483 / +0.0711       +5.5147 / +6.7613       +0.2469 / +0.4002
=====  ======  ======================  ======================  ======================  ======================

Of the 60 slack items, setup of func and mbist at the slow corner lost
44 ps. The worst path is now a lookup address register feeding a log
macro's address pin in the west column through the tag compare
(``u_lookup.addr[0][74]`` to ``u_log.g_bank[0].u_high.u_macro/A_ADDR[1]``),
where S13's was a lookup response path. The port paths lost more, each
within a large margin. Output hold at the slow corner fell by 93 ps, to
+0.487 ns, because ``apb_pslverr``'s register now stands beside its pin
and reaches it 0.54 ns after its clock, where S13's worst,
``apb_prdata[30]``, took 0.63 ns. Output setup fell by 65 ps at the slow
corner and 75 ps at the typical one, to +2.029 and +2.945 ns, on the
response and AXI address registers (``core_lkup_rsp_data[6]``,
``m_axi_awaddr[8]``), which the new placement put farther from their
pins. Every other item gained, hold at the fast corner by 23 ps to
+0.071 ns and shift recovery at the slow corner by 3.60 ns to +5.771 ns,
the reset trees' gain.

5 Cells and power
=================

The table below gives sign-off's figures of S14 against those of S13.

=====================================  ============  ============
Figure                                 S13           S14
=====================================  ============  ============
Cells after synthesis                  31,566        32,232
Logic cells, placed                    30,088        30,601
Placed cells, fill and taps included   45,871        45,346
Cell area, um2                         886,764       884,315
Utilisation, %                         50.11         50.06
Wire length, um                        5,065,223     5,102,741
Power, mW (workload)                   90.40         90.66
Clock power, mW                        12.87         13.09
Macro power, mW                        43.21         43.21
Leakage, mW                            0.0158        0.0158
IR drop, %                             0.456         0.456
=====================================  ============  ============

The synthesized netlist has 666 cells more than 1.3's, from a different
mapping of the same logic (section 1). The placed design has 525 fewer
cells in all, fill and taps included. Power at the workload is 90.66 mW
against 90.40 mW, and the clock's share rose by 0.2 mW. These figures
were not analysed further.

6 Abstract
==========

Sign-off's frozen check compares S14's layout with the finished layout
of release 1.3, which the run rebuilt from commit 27dec4e and checked
against ``flow/release_1_3.txt``, and keeps its ports, pin shapes, pin
order and outline (4 of 4 items). ``make handoff-compare`` compares each
built view with the one that 1.3 committed:

.. code-block:: text

   view                         result     lines differing
   rlb.lef                      antennas   0 outside antenna figures, 3679 antenna figures
   rlb_pin_order.txt            same       0
   lib/rlb_slow.lib             changed    54459
   lib/rlb_fast.lib             changed    57173
   rlb_scan_chains.txt          changed    15980
   rlb_spares.txt               changed    43
   PASS handoff_compare: abstract and pin order equal those of release 1.3, but for the pins' antenna figures

The LEF differs only in the pins' antenna figures (``ANTENNA*`` lines),
which follow the gates and wires behind each pin. The ten taps stay where
they are, and the abstract placement check finds each under a strap of
its own net at all 24 placements.

7 Release run
=============

S14 is ``make signoff`` in a clean checkout of commit e3586d8, at 8
threads pinned to 8 CPUs. Two earlier starts were stopped before their
end. The one at commit 80cdf70 carried a floorplan bad case that wired
the revision cells as release 1.2 had them and no longer matched its
expected line (CI found it). The one at d2149b6 failed sign-off's
gate-level check: the request probe's undriven ``probe_bound`` read 1 in
the runs that start nets at 1 or at random, so the bench checked probe
data that did not exist. The probe is now asked for by ``+request_probe``,
and the gate-level check passed on the development build before S14 was
started again.

The run rebuilt release 1.2 and release 1.3 from their commits with
digests equal to the committed ones, built the 2.0 layout with a DEF
equal to that of R35's seed 1, and gave SIGNOFF PASS. Every project
check and bad case that ``make signoff`` runs after it passed, and the
run ended with exit 0.

.. code-block:: text

   PASS layout_digest: DEF and GDS equal those of flow/base_layers.txt
   PASS layout_digest: DEF and GDS equal those of flow/release_1_3.txt
   PASS  frozen       4 of 4 items passed, 607 s
   PASS  gatesim      24 of 24 items passed, 916 s
   PASS  slack        60 of 60 items passed, 548 s
   PASS  lvs          11 of 11 items passed, 1823 s
   PASS  drc          3 of 3 items passed, 4826 s
   SIGNOFF PASS rlb: 31 passed; not applicable: levels, faults, record
   PASS reset trees: rst_n depth 4, presetn depth 2, every load through its tree
   PASS fatal refusal: CTRL 1, 2 and 3 refused with FATAL 2, flush taken after rst_n
   PASS revision_cells (revision 0x10)
   PASS spare_distance (largest 318.7 um, at rebuffer16374, limit 340 um)
   PASS ir: both rails within 1.60 % at 1x and 2.00 % at 1.25x, fast corner
   PASS handoff_compare: abstract and pin order equal those of release 1.3, but for the pins' antenna figures

The floorplan check of the released layout finds 52 complete groups of
988 cells, and a logic cell at most 318.7 um from one (design review,
RV-13). Coverage is 99.3% of lines and 98.2% of branches. The mutant
scores are 86.7% and 95%, with the same five survivors as release 1.2
(design review, section 5), and the 15 own mutants of the request
changes are each killed. The virus IR drop at 1.25 times the fast
corner's power (114.4 mW) is 0.558% on VDD and 0.696% on VSS. DRC took
4,826 s, most of it in the kit's extra rules, and the whole run took 131 minutes. The 36 bad cases of the project's checks failed as
they must.


8 Not run
=========

- Timed gate-level simulation. Every gate-level check runs with zero
  delay, and timing rests on sign-off's slack.
- Scan patterns for 2.0. The block hands off none.
- Seeds 2 to 5 past global routing.
- A case with ``WATCHDOG`` below 4 across a rollback, so a further
  rollback in the cycle that would start a held request is not exercised
  (design review, RV-7).
- ``signoff run --release`` on S14's build.

