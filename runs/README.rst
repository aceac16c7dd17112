.. ======================================================================
.. README.rst   Layout runs of rlb from the clock tree on
.. ======================================================================

========================
Pipewort-RLB layout runs
========================

1 Runs
======

Every run starts from the placed database of the flow
(``build/rlb/9_detail_place``) at 8 threads. Runs marked *probe* were made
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
that of all cells and macros.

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
===  =========================  ===============  ======  =======  =======  =========  ======  ================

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
==============================  ==================================================
