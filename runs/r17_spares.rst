.. ======================================================================
.. r17_spares.rst   Spare groups and revision cells, release 1.2
.. ======================================================================

==================================================
R28 to S10: spare groups and revision cells
==================================================

1 Change
========

Release 1.2 adds the metal-only change provision of section 15 of the
specification. The revision bits of ``ID`` come from eight tie-high and
tie-low pairs in ``rlb_revision``, which synthesis keeps, and the stage
``9_spares`` (``flow/spares.tcl``) places 52 spare groups of 19 cells on
the 9 by 6 lattice and the eight revision pairs, after scan stitching and
before the legal placement. The later stages are renumbered 10 to 15. The
spare flops' clock pins join ``clk`` ahead of the clock tree, so the tree
reaches them. Every spare cell and net is fixed and kept from repair.

R28 is the first layout of the flow with the provision, at 8 threads,
built stage by stage in the working copy. It was judged with sign-off's
logic, timing and layout groups (``--only logic,timing,layout``), the
gate-level checks, the floorplan check and ``make handoff``. DRC, LVS and
the function group were left to S9.

2 Spares in the layout
======================

The spare stage and the floorplan check of R28 report the following.

.. code-block:: text

   spare group footprint: 35.04 x 7.56 um
   lattice cell 4,1: no free place
   lattice cell 4,2: no free place
   spare groups: 52, cells 988, area 13774.92 um2
   PASS spare_groups (52 complete of 52, 988 cells)
   PASS spare_places
   PASS spare_distance (largest 318.4 um, at u_drain.buffer\[112\]$_DFF_P_, limit 340 um)
   PASS revision_cells (revision 0x01)
   PASS scan_chains (8094 flops)

The block holds 45,871 placed cells besides the fillers (S8: 43,912), so
the 988 spare cells are 2.2% of them. Their 13,775 um2 are 1.6% of the
cell area of 886,764 um2 (S8: 869,390 um2). The placed utilization is
54.7% at the legal placement and 50.1% in sign-off's reading of the
routed layout (S8: 49.8%). The outline check, which reads the design
before the spares, gives 52.99%.

The groups of S9 (red) and the revision pairs (blue) are drawn over the
macros, the keep-out and the lattice in ``r17_spares_s9.png`` by ``make
spare-map``.

The eight bad cases of the new items fail as they must:

.. code-block:: text

   check_floorplan_revision_flipped.tcl: FAIL revision_cells: 1 found (revision 0x03)
   check_floorplan_revision_split.tcl: FAIL revision_cells: 1 found (revision 0x01)
   check_floorplan_spare_cell_removed.tcl: FAIL spare_groups: 1 found (51 complete of 52, 969 cells)
   check_floorplan_spare_groups_missing.tcl: FAIL spare_distance: 1960 found (largest 824.4 um, ...)
   check_floorplan_spare_in_halo.tcl: FAIL spare_places: 1 found
   check_floorplan_spare_in_keepout.tcl: FAIL spare_places: 1 found
   check_floorplan_spare_off_core.tcl: FAIL spare_places: 1 found (g51 leaves the core)
   check_floorplan_spare_input_open.tcl: FAIL spare_groups: 1 found (51 complete of 52, 969 cells)

The hand-off read-back of the spare list was run once by hand on a copy
with one coordinate changed and one revision row removed, and failed as
it must (``FAIL spare list: spare_g07_nor1 is listed as sg13g2_nor2_2 at
9.6 215.46 MX and 1 more``).

The first try named each tie-low net as its cell (``spare_g00_lo0``).
Sign-off's extraction then found no parasitics on all 208 such nets, and
a netlist with a net and a cell of one name does not compile. The nets
are now ``spare_g<NN>_tie<n>``.

3 Timing against S8
===================

Global routing of R28 ends with no overflow at the flow's seed. The worst
slack of each mode and corner in sign-off's analysis is listed below
against S8 (ns).

=====  ======  ===========  ===========  ======  ==========  ==========  ======
Mode   Corner  Setup S8     Setup R28    Change  Hold S8     Hold R28    Change
=====  ======  ===========  ===========  ======  ==========  ==========  ======
func   slow    +0.552       +0.685       +0.133  +0.269      +0.175      -0.094
func   typ     +1.951       +2.149       +0.198  +0.151      +0.100      -0.051
func   fast    +2.618       +2.779       +0.161  +0.072      +0.048      -0.024
shift  slow    +2.888       +2.167       -0.721  +0.269      +0.175      -0.094
shift  typ     +4.999       +4.517       -0.482  +0.151      +0.100      -0.051
shift  fast    +6.219       +5.895       -0.323  +0.072      +0.048      -0.024
mbist  slow    +0.552       +0.685       +0.133  +0.269      +0.175      -0.094
mbist  typ     +1.951       +2.149       +0.198  +0.151      +0.100      -0.051
mbist  fast    +2.618       +2.779       +0.161  +0.072      +0.048      -0.024
=====  ======  ===========  ===========  ======  ==========  ==========  ======

The losses over 50 ps have two causes. The worst shift-mode path is the recovery check
of the asynchronous reset, from ``rst_n`` through the test-mode reset
mux and the reset net's buffer tree, which repair builds from buffers of
fanout 8. With the spare groups in place the tree was built anew, and its
farthest branch now reaches a read register of a bank channel
(``u_log.read_latched[3]``) through 22 buffers, arriving at 5.92 ns
against a bound of 8.33 ns less 0.25 ns of recovery time. S8's worst
branch reached ``u_chk_port.signature[10]`` through 17 buffers at
5.15 ns. The loss is that of the reset tree's depth, and 2.17 ns
remain. The same path is the worst in shift at the typical and fast
corners (482 and 323 ps lost).

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_log.read_latched[3]$_DFF_PP0_
        5   42.4669    0.1477    0.2622    5.9155 ^ rebuffer10003/X (sg13g2_buf_2)
                       0.1479    0.0045    5.9200 ^ u_log.read_latched[3]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)
                                 8.3330    8.3330   max_delay
                                -0.2462    8.0868   library recovery time
                                           2.1668   slack (MET)

At the slow and typical corners the worst hold path is now a west input
port into the lead port's registers (``core_lead_data[35]`` into
``u_lead_port.out_data[35]``, +0.175 ns at the slow corner and +0.100 ns
at the typical one), where S8's
was a path between two queue registers of the log (+0.269 ns). The port's
budget is taken from the clock arrival at a reference register, and the
tree built with the 52 spare flops as further sinks moved that arrival
against the port registers' (clock skew 0.196 ns against 0.178, port
skew 0.066 ns against 0.093). The fast corner, where hold binds, lost
24 ps. Setup in func and mbist gained 133 ps at the slow corner.

The spare flops' clock pins add 0.84 mW of clock power (12.86 mW against
12.02), and sign-off's power of the layout is 90.40 mW (S8: 89.31). The
virus IR report gives 0.554% on VDD and 0.693% on VSS at the fast corner
and 1.25 times its 114.03 mW (S8: 0.551% and 0.703% at 1.25 times
112.72 mW). The routed nets that cross the corridors 14 um below the
keep-out's north edge number 926 (S8: 840), 767 of them the log's, and
take 70% and 71% of Metal4 and 24% and 23% of Metal2 in the west and
east corridors (S8: 61% and 65%, 26% and 20%), as counted by
``scripts/corridor_nets.py`` on the finished DEF.

4 Hand-off views
================

The views of R28 were compared with those of release 1.1.

- ``rlb.lef``: with the ``ANTENNA`` lines left out the two files are
  equal, so the outline, every pin shape, the ten taps and the
  obstructions are those of 1.1. The pins' antenna figures follow the
  routes at the pins and differ (542 partial metal areas against 541).
- ``rlb_pin_order.txt``: equal.
- ``rlb_slow.lib``, ``rlb_fast.lib``: the same 549 pins, buses, 1,012
  arcs and their timing types in the same order. The figures come from the
  new layout, and the timing model check finds them within 0.28% (slow)
  and 0.54% (fast) of the block.
- ``rlb_scan_chains.txt``: the chains hold the same 8,094 flops in 8
  chains, in an order that follows the new placement.
- ``rlb_spares.txt``: new.

5 Release run S9
================

``make signoff`` ran in a clean checkout of commit 67cdad1, with every
layout stage at 8 threads on 8 CPUs, and gave SIGNOFF PASS with every
own check passing (exit 0):

.. code-block:: text

   PASS  slack        60 of 60 items passed, 296 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  lvs          11 of 11 items passed, 954 s
   PASS  drc          3 of 3 items passed, 2465 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rlb: 30 passed; not applicable: frozen, levels, faults, record
   PASS spare_groups (52 complete of 52, 988 cells)
   PASS spare_distance (largest 318.4 um, at u_drain.buffer\[112\]$_DFF_P_, limit 340 um)
   PASS revision_cells (revision 0x01)
   PASS spare list (988 cells)
   PASS ir: both rails within 1.60 % at 1x and 2.00 % at 1.25x, fast corner

Its finished DEF, its hand-off views and every figure of sign-off's
report equal those of R28, so R28's figures above are S9's. R28's stages
up to the legal placement ran at 8 threads on 7 CPUs and the later ones
on 8, while S9 ran every stage on 8 CPUs, so the layout follows the
thread count alone. The 24 bad
cases of the project's checks failed as they must, the seven new ones
among them. The whole sign-off took about 42 minutes, DRC most of it, and the
whole ``make signoff`` 56 minutes.

The main figures of S9 are these.

==============================  ====================  ====================
Figure                          S8 (release 1.1)      S9 (release 1.2)
==============================  ====================  ====================
Setup, slow corner              +0.552 ns             +0.685 ns
Hold, fast corner               +0.072 ns             +0.048 ns
Shift setup, slow corner        +2.888 ns             +2.167 ns
Clock skew, port skew           0.178, 0.093 ns       0.196, 0.066 ns
Placed cells (no fillers)       43,912                45,871
Cell area                       869,390 um2           886,764 um2
Spare cells, area               none                  988, 13,775 um2
Sign-off power                  89.31 mW              90.40 mW
Sign-off IR, VDD and VSS        0.35%, 0.45%          0.34%, 0.46%
Virus IR at 1.25x, VDD and VSS  0.551%, 0.703%        0.554%, 0.693%
Timing models against block     0.31%, 0.63%          0.28%, 0.54%
Global-route overflow           0                     0
==============================  ====================  ====================

With the spares the flow's placement seeds 1 to 5 end global routing
with 0, 1, 0, 0 and 0 tracks over. Seed 2's one edge lies at the west
side of the gap between the index columns (1296 to 1303.2, 1713.6 to
1720.8 um), where seed 4 of release 1.1 also left one. Seeds 2 to 5 were
run in a scratch copy of the flow to the end of global routing only.

6 After S9
==========

``signoff run --release`` on S9's build, at commit bc7fb18 (whose files
differ from 67cdad1 only in documents), gave SIGNOFF PASS (31 passed,
the record check comparing 19 of 19 figures with ``runs/signoff.csv``).

The stricter antenna deck of the closing notes, which also counts a
driver that only a higher metal joins, was made from the kit's
``antenna.drc`` at run time and run by hand on S9's GDS. It ran for 17
minutes and reported no item in any of its categories.

7 Release run S10
=================

After S9 the spare list gained the layer on which each revision bit is
set (Metal2 for all eight), and the floorplan check a bad case of a group
shifted over the core's edge. ``make signoff`` in a clean checkout of
commit a3a5fe4, which holds both, gave SIGNOFF PASS with every own check
passing (exit 0):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  drc          3 of 3 items passed, 2516 s
   SIGNOFF PASS rlb: 30 passed; not applicable: frozen, levels, faults, record
   tests/cases/check_floorplan_spare_off_core.tcl: fails as it must: FAIL spare_places: 1 found
   PASS spare list (988 cells)

Its DEF, its GDS (compared shape by shape, the headers' dates aside), its
hand-off views and every figure of sign-off's report but the testbench's
run time equal those of S9, and its recorded figures leave
``runs/signoff.csv`` unchanged. The 25 bad cases of the project's checks
failed as they must. S10 is the release run of version 1.2, and the
figures of S9 above are its figures. ``signoff run --release`` on S10's
build, at commit 9302f0a (whose files differ from a3a5fe4 only in
documents), gave SIGNOFF PASS (31 passed, record 19 of 19).

8 Not run
=========

- No metal-only change was made on the layout. The three cases of the
  review were worked on paper from the specification (design review,
  section 7).
- Seeds 2 to 5 were run to the end of global routing only.
