.. ======================================================================
.. integration.rst   Notes for placing rlb in the chip
.. ======================================================================

===============================
Pipewort-RLB integration notes
===============================

1 Block
=======

``rlb`` is a flat hard block of 2664 um by 2044.98 um in IHP SG13G2. It
holds the redo-log store buffer described in Pipewort-RLB specification,
with 12 SRAM macros and about 31,000 standard cells. Its signals use Metal2
to Metal5, and its supply grid is Metal1 rails with Metal5 and TopMetal1
straps. TopMetal2 is free over the whole block and belongs to the chip. The
ports and registers are given in Pipewort-RLB ports and registers.

The outline follows from the cell area at RTL freeze. Every place inside
it (macros, keep-out, supply taps) follows from the die size. Figures that
depend on the routed layout are those of the released layout, which
``make signoff`` rebuilds.

2 Outline and keep-out
======================

The outline and the areas inside it are listed below, in block
coordinates with the origin at the lower left corner.

=====================  ==========================================  ==========================
Item                   Extent (um)                                 Layers
=====================  ==========================================  ==========================
Outline                x 0 to 2664, y 0 to 2044.98
Core                   x 9.6 to 2654.4, y 7.56 to 2037.42
Keep-out               x 1036.8 to 1627.2, y 100.8 to 1022.49      Metal1 to TopMetal1 free
=====================  ==========================================  ==========================

The keep-out holds the chip's process monitor. It is a tenth of the die,
centered east-west, with its north edge on the die's center line and a
strip of 100.8 um between it and the south edge. The block places no cell
there and draws no metal on Metal1 to TopMetal1 there, and the abstract has
no obstruction inside it. The block surrounds the keep-out on every side,
so the monitor's wiring leaves it upward through TopMetal2.

3 Pins
======

The abstract is placed as drawn (R0). Its signal pins are grouped by edge
as below, so the west edge faces the cores, the east edge faces the memory
fabric and the north edge faces the chip's control and test logic.

======  ======================================================================  ====
Edge    Ports                                                                   Pins
======  ======================================================================  ====
West    core_lead_*, core_chk_*, core_lkup_*, core_cut, core_commit,            320
        core_rollback
East    m_axi_*                                                                 126
North   apb_* (81), clk, rst_n, pclk, presetn near the middle (4), test_mode,   103
        scan_en, scan_in, scan_out (18)
South   None, supply taps only                                                  0
======  ======================================================================  ====

Signal pins are on Metal3 along the west and east edges and on Metal2
along the north edge. Exact positions are in the LEF and in the pin order
file.

4 Supply taps
=============

4.1 Taps
--------

VDD and VSS each enter at five TopMetal1 pins, three along the north edge
and two along the south edge. The tap places are at the odd twelfths of
the die width on the north band and at the sixths on the south band. Each
pin is the piece of the block's own TopMetal1 strap of its net nearest the
place, 7 um wide and 10 um tall, as tall as the chip's strap above it. The
pins are listed below, from the abstract of the released layout.

====  =====  ============  ==================  ============
Net   Edge   Place x (um)  Pin x (um)          Pin y (um)
====  =====  ============  ==================  ============
VDD   North  222           212.95 to 219.95    1990 to 2000
VSS   North  666           668.05 to 675.05    2015 to 2025
VDD   North  1110          1100.95 to 1107.95  1990 to 2000
VSS   North  1554          1556.05 to 1563.05  2015 to 2025
VDD   North  1998          1988.95 to 1995.95  1990 to 2000
VSS   North  2442          2444.05 to 2451.05  2015 to 2025
VSS   South  444           446.05 to 453.05    15 to 25
VDD   South  888           878.95 to 885.95    40 to 50
VSS   South  1776          1778.05 to 1785.05  15 to 25
VDD   South  2220          2210.95 to 2217.95  40 to 50
====  =====  ============  ==================  ============

The block needs no other supply connection.

4.2 Chip grid that the taps assume
----------------------------------

The taps are placed for the chip TopMetal2 grid below. It runs east-west
over the whole block, and the taps are joined to it by TopVia2.

=======================  =====================================================
Item                     Value
=======================  =====================================================
Direction                East-west
Strap width              10 um
Pitch                    50 um from one VDD strap to the next
Order of nets            VSS and VDD alternating, each VDD strap 25 um north of
                         a VSS strap
Offset                   A VSS strap centre 20 um above the block's south edge
=======================  =====================================================

With the block placed this way, the first VSS and VDD straps (centres at
y 20 and 45) lie over the south taps, and the straps at y 1995 (VDD) and
2020 (VSS) lie over the north taps. Each tap lies wholly under a strap of
its own net, and the nearest strap of the other net is 15 um away. The
kit's TopVia2 is 0.9 um square with 1.06 um spacing and needs 0.5 um of
enclosure in TopMetal1 and TopMetal2, so every tap has room for an array of
3 by 5 cuts.

4.3 Placement step
------------------

The block is placed in orientation R0 with its south edge 20 um below the
centre of a VSS strap of the chip's grid. It may therefore move north or
south by any multiple of 50 um. Along x the straps are uniform, so any x on
the 0.005 um manufacturing grid serves. The chip's grid is not changed to
fit the block.

``make handoff`` checks this on the abstract itself. It reads the taps from
the LEF and the TopVia2 rules from the kit's technology LEF, places the
abstract under the grid above at six x positions across the width and four
consecutive strap pitches, and fails unless every tap lies under a strap of
its own net with room for a TopVia2 and clear of every strap of the other
net.

5 IR drop budget
================

The specification's limit for the block is 2% of the supply per rail at
1.25 times the virus power, which is 1.6% at the virus power. It is
measured from the taps, with every tap held at the supply, so it adds to
the chip's own drop from the pads to the taps. The virus IR report takes
each instance's power at the slow, typical and fast corners and judges the
fast corner (1.32 V), whose drop is the largest share of its supply. The
report of the released layout is handed off with the other views (section
9). It gives the block's virus power at each corner, the worst drop of
each rail at 1 and 1.25 times the virus power and the current of each tap.

The chip's budget at the taps must leave the block the drop of that
report, and each tap's TopVia2 array and the chip's strap above it must
carry the tap's current at 1.25 times.

6 Clocks, resets and test
=========================

6.1 Clocks
----------

The clock ports are listed below.

=====  ============================  ==============================================
Port   Frequency                     Root
=====  ============================  ==============================================
clk    120 MHz (8.333 ns)            sg13g2_buf_16 at x 1332, y 1202, on the die's
                                     axis between the keep-out and the index row
pclk   40 MHz (25 ns), asynchronous  The pclk pin, whose tree drives the APB side
       to clk                        in the north strip
=====  ============================  ==============================================

The AXI port runs on ``clk`` with no crossing. Both clocks run at 20 MHz
in shift. The insertion delay from each clock port to its registers is
given by the Liberty views of the released layout (``rlb_slow.lib`` and
``rlb_fast.lib``), as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the ``clk`` and ``pclk`` pins. The chip's
clock tree allows for it.

6.2 Resets
----------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer on their own clock. Each is listed below with what
it resets alone.

=========  =====  ===================================================================
Port       Clock  Resets alone
=========  =====  ===================================================================
rst_n      clk    The log state, the staging buffer, the counts, the interval state,
                  the signatures, the AXI port state, and ``INTERVAL``, ``WATCHDOG``
                  and ``INJECT``. Every store not yet drained is lost
presetn    pclk   The APB side only. The clk side keeps its configuration and traffic
=========  =====  ===================================================================

``rst_n`` and the reset of the fabric's AXI port must be asserted together,
so that a write in flight is dropped on both sides. Software requests a
flush and waits for ``FLUSH_BUSY`` to fall before a planned ``rst_n``.
After ``rst_n`` the store and lookup ports stay not ready for 512 cycles or
more while the index is cleared. In scan shift ``test_mode`` bypasses both
synchronizers, so the resets act straight from their ports.

6.3 Scan
--------

Full scan uses 8 chains, stitched by location. The spare flops that a
metal change takes are on the chains of ``clk`` (section 16), and the
open spare flops are on none. Shift runs with
``test_mode`` and ``scan_en`` high and both clocks at 20 MHz. Every flop
shifts on the rising edge of its chain's clock, and no chain inverts. The
chains are listed below. The length and flop order of each chain, as
traced in the finished netlist of the released layout, are given by the
scan-chain description (``rlb_scan_chains.txt``).

============  =====  ===========  ============
Chain         Clock  Scan in      Scan out
============  =====  ===========  ============
0 to 6        clk    scan_in[n]   scan_out[n]
7             pclk   scan_in[7]   scan_out[7]
============  =====  ===========  ============

The macros are not in the chains. They are tested by the block's own
memory BIST.

6.4 Memory BIST
---------------

BIST is started from APB by writing 1 to ``CTRL`` bit 1 (``BIST_START``),
and ``test_mode`` stays low. The request first acts as a flush, so every accepted store is placed,
compared and drained, and then runs March C- on all twelve macros at
120 MHz. The store ports are held not ready meanwhile, and the lookup
port from the second cycle after the request starts, from release 3.1
on. The lead core's loads therefore wait through the flush part, the
march and the index clear, about 47 us after the flush part.
``STATUS`` gives the result: ``BIST_BUSY`` (bit 3) falls when BIST and the
index clear after it end, ``BIST_DONE`` (bit 4) is set, ``BIST_PASS``
(bit 5) is set when no macro failed, and ``BIST_FAIL`` (bits 27:16) has one
bit for each failing macro. A mismatch during the flush part ends the
request with ``FLUSH_ROLLED_BACK`` and BIST does not start.

7 Port timing
=============

7.1 Budgets
-----------

Every block input and output is registered at the block's edge. The time
that the chip's logic and wires may take outside the block is given below,
counted from the block's mean clock arrival at its port registers.

==============  =============  ========================
Ports           Clock          Chip side may take (ns)
==============  =============  ========================
core_* inputs   clk            3.3
core_* outputs  clk            3.7
m_axi_*         clk            4.2 each way
apb_*           pclk           10 each way
all, shift      both at 50 ns  10 each way
==============  =============  ========================

The drain reaches one write a cycle only when the fabric accepts one
write a cycle and returns each response within 5 cycles of its write,
counted from the edge that takes the write to the edge that takes its
response. A longer response time T gives 8 writes per T + 3 cycles, since
at most 8 writes are outstanding and each holds its place for T + 3
cycles. Responses return in order on one ID.

7.2 Timing views
----------------

The Liberty views hold the functional mode at the slow corner (1.08 V,
125 C) and the fast corner (1.32 V, -40 C), each written in a session of
its own from the routed block with the sign-off parasitics of that corner
and without the SDC's driving cells. Their setup and hold arcs already
include the block's 5% OCV derates. Their clock-to-output arcs do not, so
the chip's timer must apply its own 5% cell derate to the block's
instance as to any cell.

The block bounds ``rst_n`` and ``presetn`` from time zero of no clock to
its clear pins, which a timing view cannot express. The views' constraints
therefore time each reset as an input of the clock that its synchronizer
runs on (``clk`` for ``rst_n``, ``pclk`` for ``presetn``), arriving at that
clock's edge at the port, and the views give them recovery arcs against
that clock. The chip must deliver the release of each reset within the
arc, relative to the clock at the block's pin.

``make handoff`` compares every port's setup, hold and clock-to-output of
each view with a timing run of the routed block at the same corner, with
the same constraints and parasitics, and fails beyond 2%. On the released
layout all 2,014 figures of its 549 ports agree within 0.35% at the slow
corner and 0.68% at the fast corner.

8 Software settings
===================

``WATCHDOG`` must be set longer than the cores' slip and longer than the
delay of a comparison after ``core_cut``, which can reach ``INTERVAL``
cycles while the lead places a store in every cycle (specification,
sections 2.5 and 6.2). The fabric's speed does not enter. A nonzero
``FATAL`` field in ``STATUS`` stops the drain until ``rst_n``, and the
block must then be reset. From release 3.1 on, a BIST request holds the lead core's loads
from its start until the index clear after the march ends, about 47 us
plus the flush part, so the code that requests BIST must not depend on a
cacheable load in that time. From release 3.2 on, ``INTERVAL`` and
``WATCHDOG`` may be written while stores are in flight: a new
``INTERVAL`` applies from the next interval that opens, and a new
``WATCHDOG`` from the third cycle after the ``clk`` side takes it.
``ID`` bits 7:0 tell the release: 0x10 is release 2.0 or 3.0, 0x21 is
release 3.1, 0x22 is release 3.2 and 0x23 is release 3.3.

9 Hand-off views
================

``make handoff`` builds the views below from the finished layout, and
checks them. The LEF, the two Liberty views, the scan-chain description,
the pin order file and the spare list are also committed under
``handoff/``.

===============  ================================================================================
View             Content
===============  ================================================================================
GDS              Layout merged with the cells and macros
LEF              Outline, signal pins, the ten TopMetal1 tap pins, obstructions on Metal1 to
                 Metal5 over the block less the keep-out, TopMetal1 obstructed over the block's
                 straps, TopMetal2 free
Liberty          Timing views of the functional mode at the slow and fast corners
Netlist          Routed Verilog netlist with the macros as instances
SPEF             Sign-off's extracted parasitics at the slow (maximum RC) and fast (minimum RC)
                 corners
SDC              Constraints for the func, shift and mbist modes
Scan chains      Each chain's clock, scan_in and scan_out ports, length and flop order
Pin order        Every pin by edge in order along that edge, supply taps included
Spare list       Every spare cell with its group, place and orientation, and each revision bit's
                 tie cells, net, value, the layer on which it is set and the layers that land
                 on its pin
Virus IR report  Drop map of both rails at 1.25 times the virus power, with the hot spots
===============  ================================================================================

Release 1.2 keeps the abstract of release 1.1. With the pins' antenna
figures left out, its LEF equals that of 1.1, so the outline, every pin
shape, the ten taps and the obstructions are unchanged. The pin order is
unchanged, and the timing views have the same pins and arcs, with the
figures of the new layout (Pipewort-RLB layout runs, run S9).

10 Changes after tape-out
=========================

10.1 Spares
-----------

The block carries 52 groups of spare cells on a lattice over its
standard-cell area, so that a logic fix can be made on metal alone
(specification, section 15). Every logic cell lies within 340 um, along x
plus along y, of a complete group. The spares of the block are listed
below.

================  =============  =====  =================================================
Kind              Cell           Count  Pins held
================  =============  =====  =================================================
Scan flop, reset  sdfrbp_1       52     ``CLK`` on the ``clk`` tree, ``RESET_B``, ``D``,
                                        ``SCD`` and ``SCE`` low
AND-OR-invert     a22oi_1        104    Inputs low
NAND2             nand2_2        104    Inputs low
NOR2              nor2_2         104    Inputs low
Inverter          inv_2          104    Input low
2:1 mux           mux2_2         52     Inputs low
XOR               xor2_1         52     Inputs low
Strong buffer     buf_8          52     Input low
Delay             dlygate4sd3_1  52     Input low
Antenna diode     antennanp      52     Pin on the tie-low net
Tie-low           tielo          208    Hold the inputs of their group, eight at most
Tie-high          tiehi          52     Output open, a constant 1 for a fix
================  =============  =====  =================================================

Outputs of the spares are unconnected, and the spare flops are held in
reset and are on no scan chain, so the spares take no part in the
function, in the scan test or in the timing. Their clock pins add to the
clock power (0.84 mW in sign-off's power of run S9, 12.86 mW against
12.02 mW without spares). The spare list in ``handoff/`` gives each cell's place.

10.2 Revision bits
------------------

``ID`` bits 7:0 give the revision, 0x01 in release 1.2, 0x02 in
release 1.3 (section 11), 0x10 in releases 2.0 and 3.0 (sections 12 and
13), 0x21 in release 3.1 (section 14), 0x22 in release 3.2 (section
15) and 0x23 in release 3.3 (section 16). Each bit's net
is joined to one cell of a tie-high and tie-low pair that abuts in one
row near the APB registers, and the other cell's output is open. A bit is
set by moving the end of its net from one cell's output pin to the
other's, 1.92 um away, on Metal1 or Metal2. The spare list gives each
bit's pair, its net, its value, the layer on which it is set (Metal2 for
every bit of release 1.2, where a Via1 lands on the pin) and the layers
of the wire that lands on the pin. The RTL's ``VALUE`` of ``rlb_revision`` is set to match, so that
the RTL and the changed layout stay equal.

10.3 Metal-only changes
-----------------------

A metal-only change may touch the signal wiring on Metal1 to Metal5 and
the vias Via1 to Via4. It keeps every cell and filler in its place, the
Metal1 rails and their via stacks, the Metal5 supply straps, TopVia1, the
TopMetal1 straps and the ten taps, so the LEF, the tap places and the
chip's grid stay valid. A changed block passes again the equivalence and
RTL checks against the changed RTL, the testbench on the netlist, timing
in every mode at both corners, DRC, LVS and antenna checks, and the
gate-level scan shift, reset-state and memory BIST checks and a
gate-level check of the changed rule, and its
timing views and spare list are written again.


11 Release 1.3
==============

11.1 Change
-----------

Release 1.3 changes one rule of the registers. A ``CTRL`` write while
``FATAL`` is not 0 takes neither request and changes no status field
(specification, section 5.3). A fault handler that writes ``CTRL`` after
a fatal stop and polls ``FLUSH_BUSY`` therefore sees it low at once, where
release 1.2 left it high until a reset. The log is not saved by such a
write: after a stop only ``rst_n`` ends the stop, and stores not yet
drained are lost. A request taken before the stop stays busy until
``rst_n``, as in release 1.2. ``ID`` reads 0x524C_4202, so software can
tell the releases apart by bits 7:0.

The change is made on the metal layers of release 1.2, whose base layers
are kept. The chip owner keeps the 1.2 masks of the base layers, and the
block's LEF, pin order, supply taps, scan chains and place in the chip.

11.2 Patch
----------

Each of the two request registers of the ``clk`` side takes its data
input through a NAND2 and an inverter, gated by a NOR2 of the two
``FATAL`` bits. The NOR2 and a strong buffer come from spare group g41,
the complete group nearest the ``FATAL`` registers in the drain's region,
and the buffer drives the gate's output about 1.6 mm north. The NAND2
and inverter pairs come from group g46, the complete group nearest the
request registers, in the north strip beside the APB registers. The
cells taken are listed below, with the lower-left corners of their
places.

================  =============  ==================  =================================================
Cell              Kind           Place (um)          Connection
================  =============  ==================  =================================================
spare_g41_nor0    nor2_2         2220.96, 1534.68    ``A``, ``B`` from ``FATAL`` bits 0 and 1
spare_g41_buf0    buf_8          2203.20, 1534.68    ``A`` from the NOR2, ``X`` to both NAND2 gates
spare_g46_nand0   nand2_2        1029.60, 1939.14    ``A`` from the former data of the flush request
spare_g46_inv0    inv_2          1041.12, 1939.14    ``Y`` to the flush request register's ``D``
spare_g46_nand1   nand2_2        1032.48, 1939.14    ``A`` from the former data of the BIST request
spare_g46_inv1    inv_2          1043.04, 1939.14    ``Y`` to the BIST request register's ``D``
================  =============  ==================  =================================================

The ``FATAL`` registers stand about 160 um from g41, and each ``FATAL``
net gains about 105 um of wire. The request registers stand 1.2 to 21 um
from g46. The nets of revision bits 0 and 1 move from the tie-high to
the tie-low cell and from the tie-low to the tie-high cell of their
pairs. The other cells of g41 and g46 stay held and open, and the 50
other groups stay complete. Every logic cell still lies within 340 um of
a group as placed, and within 424.4 um of a complete one.

The stage ``flow/eco_metal.tcl`` of commit 27dec4e makes the change on
the finished database of release 1.2, which ``make base`` builds again
from its commit and checks against the digests of its DEF and GDS in
``flow/base_layers.txt``. It finds the registers by their output nets,
each of which must come from a register's ``Q``, and the revision cells
by their instance names, takes the groups by distance, rewires the cells
and routes only the 18 nets that it touched. No cell is added, removed,
moved or resized, fillers included.

11.3 Timing
-----------

The new paths run from the ``clk`` registers that hold the captured write
access, and from the two ``FATAL`` registers, through the patch into the
request registers. Their worst slacks in the function mode, from the
metal stage's own extraction, are given below.

================================  ===========  ===========
Path                              Slow (ns)    Fast (ns)
================================  ===========  ===========
Setup, from ``access``            3.368        6.317
Setup, from ``FATAL``             5.346        7.012
Hold, from the held write data    over 1.099   0.391
Hold, from ``FATAL``              1.099        0.468
================================  ===========  ===========

The shortest new path, from the held write data through a NAND2 and an
inverter beside the register, keeps 0.39 ns of hold at the fast corner,
since the former logic of the data input stays in front of the patch.
Sign-off's worst slacks of the released layout in every mode and corner
are within 5 ps of release 1.2's (run record ``r18_metal_change.rst``).

11.4 Masks
----------

Only the masks below differ from release 1.2, as the per-layer comparison
of the two GDS files in ``handoff/rlb_mask_changes.txt`` of commit
27dec4e gives. Every
other mask of release 1.2 is used as it is, Metal1 included.

=====================  ==========================================
Masks to remake        Layers
=====================  ==========================================
Metal                  Metal2, Metal3, Metal4, Metal5
Via                    Via1, Via2, Via3, Via4
=====================  ==========================================

11.5 Views
----------

The LEF, the pin order and the scan chains of release 1.3 equal those of
release 1.2, byte for byte, so the block's place, its supply taps, the
chip's routing to its pins and the chain description stay valid. The GDS,
the netlist, the SPEF files, the timing models and the spare list are
those of the patched layout. The spare list marks the six taken cells
and gives their connections. The block hands off no scan patterns, and
patterns made on the 1.2 netlist no longer fit the ``CTRL`` capture paths
and bits 1:0 of ``ID``, so they must be made again on the 1.3 netlist.

12 Release 2.0
==============

12.1 Changes
------------

Release 2.0 is a full-layer revision, built from its RTL through the
whole flow. It changes two rules of the registers and the layout's reset
distribution:

* A ``CTRL`` flush or BIST request whose ``clk``-side pulse meets a
  rollback, its wait or its index sweep is taken at once and starts when
  the sweep ends, where release 1.3 lost it without a trace
  (specification, section 5.3). Software that writes ``CTRL`` right after
  a mismatch or a watchdog expiry now sees ``FLUSH_BUSY`` high and the
  flush completed, and need not repeat the write.
* The cycles of a ``CTRL`` write around an AXI error response are defined
  (specification, section 7.4), and the uncorrectable entry wins when
  both causes of a stop meet on one edge. Release 1.3 behaved the same.
* ``ID`` reads 0x524C_4210. Bits 7:4 count full-layer revisions and bits
  3:0 metal-only changes (specification, section 15.5).
* Both resets reach their registers through buffer trees built by
  script, at most 4 buffers deep (specification, section 9.4), where the
  general repair of release 1.3 built chains of up to 22 buffers.
* The gap between the index columns is 100.8 um wide instead of 72 um,
  so that global routing has room at every placement seed
  (specification, section 12.3). The macros are inside the block, so the
  chip sees no change.

12.2 What the chip keeps
------------------------

The abstract of release 2.0 is that of release 1.3. The outline, every
pin shape and its layer, the pin order, the ten supply taps and the
obstructions are unchanged, which sign-off's frozen check confirms against
the finished layout of 1.3, rebuilt from its commit by ``make
release-1.3``. ``make handoff-compare`` compares each committed view with
that of 1.3. The LEF differs only in the pins' antenna figures, which
follow the gates and wires behind each pin in the new netlist. The chip's
floorplan, its TopMetal2 grid and its routing to the block's pins stay
as they are.

12.3 What the chip redoes
-------------------------

Every mask is new. The chip takes the new GDS, and redoes the following
with the views of release 2.0:

==================  ==========================================================
View                Why
==================  ==========================================================
Timing models       New netlist and routes: the port arcs and their figures
                    change (``rlb_slow.lib``, ``rlb_fast.lib``)
Netlist and SPEF    New synthesis, reset trees and layout
Scan chains         Stitched again by location: the order and lengths differ
Scan patterns       The block hands off none. Those of 1.2 and 1.3 fit neither
                    the new netlist nor bits 7:0 of ``ID``
Spare list          Placed again: the 52 groups are complete, at new places
Antenna figures     In the LEF, for the chip's own antenna check
==================  ==========================================================

Software that reads ``ID`` to tell releases apart must accept 0x10.

13 Release 3.0
==============

13.1 Changes
------------

Release 3.0 is a full-layer revision for power, built from its RTL
through the whole flow. Its function at the ports and registers is that
of release 2.0, and its testbench is that of 2.0. On the workload run of
the testbench the block takes 79.28 mW at the typical corner, against
90.66 mW for 2.0, by sign-off's power check. The changes are these:

* 32 more clock gates take 1,538 registers off the free-running clock,
  two gates of 2.0 open less often, and the store data reaches the
  staging entries in groups of four (specification, section 10.1).
* The log macros' BIST read enable is low outside a BIST read
  (specification, section 3.3).
* The clock tree is built with a slew bound of 0.30 ns, which takes
  about 3 mW off the tree (specification, section 10.1).
* ``ID`` still reads 0x524C_4210 (specification, section 15.5), because
  release 3.0 kept the testbench of 2.0 unchanged and that testbench
  checks 0x10. Software that reads 0x10 therefore has release 2.0 or 3.0,
  which differ only in power. Release 3.1 reads 0x21.

13.2 Power and supply
---------------------

The chip's power budget and grid take the figures below, from the virus
IR report of the released layout (``make ir-report`` in run S15, and in
run S14 for 2.0) and from sign-off's power check in the same runs. The macros draw about 55% of the virus power, the registers
20% and the clock tree 12%.

============================================  ===========  ===========
Figure                                        Release 2.0  Release 3.0
============================================  ===========  ===========
Workload power, typical corner (sign-off)     90.66 mW     79.28 mW
Virus power, typical corner                   90.53 mW     79.10 mW
Virus power, fast corner                      114.39 mW    100.24 mW
VDD current at the fast corner, all 5 taps    86.66 mA     75.94 mA
Largest VDD tap current, fast corner, 1.25x   24.60 mA     21.16 mA
Largest VSS tap current, fast corner, 1.25x   26.34 mA     22.99 mA
Worst static drop at 1.25x, VDD and VSS       0.558% and   0.506% and
                                              0.696%       0.605%
============================================  ===========  ===========

13.3 What the chip keeps
------------------------

The abstract of release 3.0 is that of release 2.0, and thus of 1.3. The
outline, every pin shape and its layer, the pin order, the ten supply
taps and the obstructions are unchanged, which sign-off's frozen check
confirms against the finished layout of 2.0, rebuilt from its commit by
``make release-2.0``. ``make handoff-compare`` compares each committed
view with that of 2.0. The LEF differs only in the pins' antenna
figures. The chip's floorplan, its TopMetal2 grid, its routing to the
block's pins and its tap positions stay as they are, and the tap currents
are lower.

13.4 What the chip redoes
-------------------------

Every mask is new. The chip takes the new GDS, and redoes the following
with the views of release 3.0:

==================  ==========================================================
View                Why
==================  ==========================================================
Timing models       New netlist, clock tree and routes (``rlb_slow.lib``,
                    ``rlb_fast.lib``)
Netlist and SPEF    New synthesis and layout
Scan chains         Stitched again by location: the order and lengths differ
Scan patterns       The block hands off none, as in 2.0
Spare list          Placed again: the 52 groups are complete, at new places
Antenna figures     In the LEF, for the chip's own antenna check
Power budget        The figures of section 13.2
==================  ==========================================================

14 Release 3.1
==============

14.1 Changes
------------

Release 3.1 is a change on metal alone over the base layers of release
3.0. It mends two faults at the ports and sets the revision:

* No store or lookup port is ready in the cycle in which
  ``core_rollback`` pulses, for a mismatch and for a watchdog expiry
  (specification, section 6.1). In 3.0 a port could be ready then, and a
  store that the lead port took in that cycle was dropped with the
  rollback and sent again by the cores.
* The lookup port takes no lookup from the second cycle after a BIST
  request starts until the index clear after BIST ends, or, if a
  mismatch ends the request in its flush part, until the lead port is
  released (specification, section 5.2). In 3.0 a lookup could be taken on the edge after the
  flush part completed, and its index read then went to the BIST ports.
* ``ID`` reads 0x524C_4221: bits 7:4 count 3.0 as the second full-layer
  revision and bits 3:0 give the first metal-only change on it.

The lead core's loads wait while a BIST request is busy. Its stores
already wait then, since the lead port stops at the request.

14.2 Patch
----------

Each ready output is a register whose data input gains a gate. The
rollback term is the net at the data input of the ``core_rollback``
register, driven by an inverter beside the interval unit that already
reaches the ``core_rollback`` and ``discard`` registers. The BIST request
flag is the output of ``u_interval.flush_is_bist``. Each gate takes its
cells from the complete spare group nearest its register, and the flag's
buffer from the group nearest the flag's register. The cells taken are
listed below with the lower-left corners of their places.

================  =============  ==================  =================================================
Cell              Kind           Place (um)          Connection
================  =============  ==================  =================================================
spare_g35_inv0    inv_2          450.72, 1534.68     ``A`` from the former data of ``core_lead_ready``
spare_g35_nor0    nor2_2         444.96, 1534.68     ``A`` from the inverter, ``B`` from the rollback
                                                     term, ``Y`` to the register's ``D``
spare_g36_inv0    inv_2          748.32, 1621.62     ``A`` from the former data of ``core_chk_ready``
spare_g36_nor0    nor2_2         742.56, 1621.62     ``A`` from the inverter, ``B`` from the rollback
                                                     term, ``Y`` to the register's ``D``
spare_g37_buf0    buf_8          1017.60, 1621.62    ``A`` from the BIST request flag, ``X`` west to
                                                     the lookup port's NOR2
spare_g34_nor0    nor2_2         152.16, 1534.68     ``A`` from the rollback term, ``B`` from the
                                                     buffered flag
spare_g34_nand0   nand2_2        146.40, 1534.68     ``A`` from the former data of ``core_lkup_ready``,
                                                     ``B`` from the NOR2
spare_g34_inv0    inv_2          157.92, 1534.68     ``A`` from the NAND2, ``Y`` to the register's
                                                     ``D``
================  =============  ==================  =================================================

The metal stage measures each group's distance from the centre of its
cells to the register, along x plus along y: 76.4 um for g35, 129.3 um
for g36, 108.6 um for g34 and 49.5 um from g37 to the flag's register.
The buffered flag runs about 950 um west, and the rollback term gains
loads about 180, 450 and 750 um from its inverter's far end. The nets of
revision bits 0, 4 and 5 move to the other cell of their pair. The other
cells of the four groups stay held and open, and the 48 other groups
stay complete.

The stage ``flow/eco_metal.tcl`` of commit 122d339 makes the change on
the finished database of release 3.0, which ``make release-3.0`` builds
again from
commit 4de223c and checks against the digests of its DEF and GDS in
``flow/release_3_0.txt``. It finds the registers by their names, the
rollback term at the data input of ``core_rollback`` and the flag at the
output of its register, takes the groups by distance, rewires the cells
and routes only the 24 nets that it touched, on Metal1 to Metal5. No
cell is added, removed, moved or resized, fillers included.

14.3 Timing
-----------

The new paths run from the interval unit's registers through the
rollback term, and from the BIST request flag, into the three ready
registers. Their worst slacks in the function mode, from the metal
stage's own extraction of the released layout (run S17), are given
below.

======================================  ===========  ===========
Path                                    Slow (ns)    Fast (ns)
======================================  ===========  ===========
Setup, through the patch                1.895        5.667
Setup, through the rollback term        1.185        5.524
Hold, through the patch                 1.214        0.451
Hold, through the rollback term         over 1.214   0.798
======================================  ===========  ===========

The shortest new path, from ``cut_snapshot`` through the former logic
of ``core_chk_ready`` and the patch's inverter and NOR2, keeps 0.451 ns
of hold at the fast corner, and the flag's path through the buffer and
its 950 um wire keeps 0.466 ns. Sign-off's worst slacks of every mode and
corner are within 13 ps of release 3.0's (run record
``r25_release_3_1.rst``).

14.4 Masks
----------

Only the masks below differ from release 3.0, as the per-layer
comparison of the two GDS files in ``handoff/rlb_mask_changes.txt`` gives.
The revision bits move on Metal2, so Metal1 and every base layer of
release 3.0 are used as they are.

=====================  ==========================================
Masks to remake        Layers
=====================  ==========================================
Metal                  Metal2, Metal3, Metal4, Metal5
Via                    Via1, Via2, Via3, Via4
=====================  ==========================================

14.5 What the chip keeps and redoes
-----------------------------------

The LEF, the pin order and the scan chains of release 3.1 equal those of
release 3.0 byte for byte (``make handoff-compare``), so the block's
place, its supply taps, the chip's routing to its pins and the chain
description stay valid. The chip takes the new GDS and the new views
below.

==================  ==========================================================
View                Why
==================  ==========================================================
Timing models       The touched nets and their neighbours' coupling
                    (``rlb_slow.lib``, ``rlb_fast.lib``)
Netlist and SPEF    Eight spare cells wired in, three revision nets moved
Spare list          Eight cells of g34 to g37 marked taken, with their nets
Scan patterns       The block hands off none. Patterns made on the 3.0
                    netlist no longer fit ``ID`` bits 7:0 and the ready
                    registers' data paths, so they must be made again
Software            ``ID`` reads 0x21, and loads wait through a BIST request
                    (section 8)
==================  ==========================================================

The ports change only in the cycles given in section 14.1, and the power
and tap currents stay those of release 3.0 within the figures of the
release record.

15 Release 3.2
==============

15.1 Changes
------------

Release 3.2 is a change on metal alone over the base layers of release
3.1. It mends two faults at the ports and sets the revision:

* An ``INTERVAL`` write takes effect at the next interval that opens
  (specification, section 2.2). In 3.1 the interval already open ended
  at whatever value stood when each of its stores was placed, so a write
  could end it at once.
* A new ``WATCHDOG`` value decides an expiry only from the third cycle
  after the ``clk`` side takes it, and always against a due flag formed
  from that value (specification, section 6.2). In 3.1 turning the
  watchdog on while a store was owed rolled the interval back at once.
* ``ID`` reads 0x524C_4222, the second metal-only change on 3.0.

Neither fault lost or corrupted data, since the comparison and the
replay after a rollback held. Software that writes ``INTERVAL`` or
``WATCHDOG`` while stores are in flight sees the intervals and expiries
that the specification gives.

15.2 Patch
----------

Each of the 16 bits of ``INTERVAL`` reaches the interval unit's length
compare through a spare mux. The mux passes the register's bit until the
open interval holds a placed store, and then the bit of a spare flop
that holds the mux's own output. Where a buffer beside the register
carries the bit to the compare, the buffer's output enters the mux. The
mux select is a spare flag flop, set by a placement and kept while the
open half stays open, so that the compare still starts from registers.
A spare flop behind the watchdog's enable register delays the enable by
a cycle, as the due flag is. The hold flops have their reset pins tied
high, since they are read only after a placement has loaded them, and
the flag and the delayed enable join the nearest leaves of the ``rst_n``
tree that drive fewer than 8 loads. A new load more than 900 um from its
net's driver is reached through a strong buffer of a group on the way.
The cells taken are listed below by use, with the groups that they come
from. The spare list in ``handoff/`` gives every place.

====================  ==========================================  =====================================
Use                   Cells                                       Groups
====================  ==========================================  =====================================
Held ``INTERVAL``     ``mux2_2``, ``sdfrbp_1`` and ``tiehi`` of   Bits 0 to 15 in g46, g45, g48, g37,
bits                  each group                                  g49, g36, g28, g39, g29, g44, g35,
                                                                  g27, g30, g50, g34 and g43
Stored flag           ``sdfrbp_1``, ``a22oi_1``, ``nand2_2``,     g47
                      ``tiehi`` and the ``buf_8`` that drives
                      the muxes of bits 0 to 7
Select of bits 8      ``buf_8``                                   g48
to 15
Repeaters             ``buf_8`` on nine ``INTERVAL`` nets and     g28, g35, g36, g38, g39, g44, g45,
                      the two nets of the delayed enable          g46 and g49, and g40 and g50
Delayed watchdog      ``sdfrbp_1``                                g51
enable
====================  ==========================================  =====================================

The nets of revision bits 0 and 1 move to the other cell of their pair.
The change takes 66 cells, and 32 of the 52 groups stay complete. The
farthest logic cell now lies 1443.1 um from a complete group, against
482.3 um after 3.1, because the change took most groups of the logic
strip, the north strip and the index row (specification, section 15.3).

The stage ``flow/metal_change.tcl`` makes the change on the finished
database of release 3.1, which ``make release-3.1`` builds again from
commit 122d339 and checks against the digests of its DEF and GDS in
``flow/release_3_1.txt``. It finds the compare's input pins, the
placement and the open-half nets by the names of 3.1's netlist that the
flow settings give, takes the groups by distance, rewires the cells and
routes only the 125 nets that it touched, on Metal1 to Metal5. No cell
is added, removed, moved or resized, fillers included.

15.3 Timing
-----------

The new paths run from the ``INTERVAL`` register, the hold flops and
the flag through the muxes into the length compare, and from the
delayed enable into the rollback term. Their worst slacks in the
function mode, from the metal stage's own extraction of the released
layout (run R65, rebuilt by S23), are given below.

======================================  ===========  ===========
Path                                    Slow (ns)    Fast (ns)
======================================  ===========  ===========
Setup, through the patch                0.594        above 5.0
Hold, through the patch                 above 0.3    0.283
======================================  ===========  ===========

The slowest new path starts at the delayed watchdog enable, whose flop
lies about 1,300 um east of its register. Sign-off's worst slacks of
every mode and corner are given in the run record
``r28_release_3_2.rst``.

15.4 Masks
----------

Only the masks below differ from release 3.1, as the per-layer
comparison of the two GDS files in ``handoff/rlb_mask_changes.txt``
gives. Metal1 and every base layer of release 3.1 are used as they are.

=====================  ==========================================
Masks to remake        Layers
=====================  ==========================================
Metal                  Metal2, Metal3, Metal4, Metal5
Via                    Via1, Via2, Via3, Via4
=====================  ==========================================

15.5 What the chip keeps and redoes
-----------------------------------

The LEF, the pin order and the scan chains of release 3.2 equal those of
release 3.1 (``make handoff-compare``), so the block's place, its supply
taps, the chip's routing to its pins and the chain description stay
valid. The chip takes the new GDS and the new views below.

==================  ==========================================================
View                Why
==================  ==========================================================
Timing models       The touched nets and their neighbours' coupling
                    (``rlb_slow.lib``, ``rlb_fast.lib``)
Netlist and SPEF    66 spare cells wired in, two revision nets moved
Spare list          The cells of section 15.2 marked taken, with their nets
Scan patterns       The block hands off none. The 18 new flops are on no
                    chain, and patterns must be made again for ``ID``
Software            ``ID`` reads 0x22. ``INTERVAL`` and ``WATCHDOG`` may be
                    written at any time (section 8)
==================  ==========================================================

16 Release 3.3
==============

16.1 Changes
------------

Release 3.3 is the change of release 3.2, made again on metal alone over
the base layers of release 3.1, with its 18 spare flops on the scan
chains:

* The 16 hold flops of ``INTERVAL``, the stored flag and the delayed
  watchdog enable are on the chains of ``clk``, so the block is full
  scan (specification, section 10.2). In 3.2 they were on no chain.
* ``ID`` reads 0x524C_4223, the third metal-only change on 3.0.

The function is that of 3.2 (section 15.1).

16.2 Patch
----------

The cells, nets and groups of section 15.2 are taken as in 3.2. Each of
the 18 flops then joins a chain of ``clk`` before the flop whose scan hop
it lengthens least, measured from the driver of that flop's scan input
to the spare flop and on to the flop. The spare flop's scan input takes
the hop's net, the next flop's scan input takes the spare flop's output,
and its scan enable joins the nearest net of the ``scan_en`` tree that
drives fewer than 8 loads. No cell is taken for this, and the largest
hop grows by 442 um.

================  ======  =========================================================
Chain             Length  Spare flops (``dff0`` of the groups)
================  ======  =========================================================
0                 1,150   g34, g43
1                 1,150   g35, g44
2                 1,150   g27, g36
3                 1,152   g28, g37, g45, g46
4                 1,153   g29, g30, g39, g47, g48
5                 1,149   g49
6                 1,151   g50, g51
7 (``pclk``)      60      None
================  ======  =========================================================

The scan-chain description gives each flop's position. The net of
revision bit 1 moves to the other cell of its pair, from
3.1's 0x21 to 0x23. The stage ``flow/metal_change.tcl`` makes the whole
change on the finished database of release 3.1 and routes only the 158
nets that it touched, on Metal1 to Metal5. It writes the grown chains,
which the hand-off description traces again in the finished netlist.

16.3 Timing
-----------

The new scan hops are timed in the shift mode. Their worst hold slack at
the fast corner is 0.086 ns, from the metal stage's own extraction (run
R68), so no delay cell stands in a hop. The paths of 3.2's change are
timed as in section 15.3. Sign-off's worst slacks of every mode and
corner are given in the run record ``r29_release_3_3.rst``.

16.4 Masks
----------

As for release 3.2 (section 15.4), only Metal2 to Metal5 and Via1 to
Via4 differ from release 3.1 (``handoff/rlb_mask_changes.txt``).

16.5 What the chip keeps and redoes
-----------------------------------

The LEF and the pin order of release 3.3 equal those of release 3.1, and
each scan chain holds the flops of 3.1's chain in their order, with the
spare flops added (``make handoff-compare``). The chip takes the new GDS
and the new views below.

==================  ==========================================================
View                Why
==================  ==========================================================
Timing models       The touched nets and their neighbours' coupling
                    (``rlb_slow.lib``, ``rlb_fast.lib``)
Netlist and SPEF    66 spare cells wired in, one revision net moved
Scan chains         Chains 0 to 6 grow by 18 flops in all (section 16.2)
Spare list          The cells of section 15.2 marked taken, with their nets
Scan patterns       The block hands off none. Patterns must be made again
                    for the new chains and for ``ID``
Software            ``ID`` reads 0x23, and the rest as for 3.2 (section 15.5)
==================  ==========================================================
