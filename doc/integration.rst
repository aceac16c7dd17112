.. ======================================================================
.. integration.rst   Notes for placing rlb in the chip
.. ======================================================================

===============================
Pipewort-RLB integration notes
===============================

1 Block
=======

``rlb`` is a flat hard block of 2600 um by 2000 um in IHP SG13G2. It holds
the redo-log store buffer described in Pipewort-RLB specification, with 12
SRAM macros and about 31,000 standard cells (estimate). Its signals use
Metal1 to Metal5 and its supply grid ends in TopMetal1. TopMetal2 is free
over the whole block and belongs to the chip. The ports and registers are
given in Pipewort-RLB ports and registers.

The block is not yet signed off, and RTL freeze has not yet been declared.
The outline is set again from the measured cell area at RTL freeze, so the
sizes in these notes can still change until then.

2 Placing the abstract
======================

The abstract is placed as drawn (R0). Its pins are grouped by edge as
below, so the west edge faces the cores, the east edge faces the memory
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

Exact pin positions and layers are in the LEF and in the pin order file.
The block's core lies 10 um inside its outline.

3 Power taps
============

VDD and VSS each enter at five TopMetal1 pin shapes, at the positions
below, as x in block coordinates.

====  ==================  ==================
Net   North edge (x, um)  South edge (x, um)
====  ==================  ==================
VDD   433, 1300, 2167     867, 1733
VSS   867, 1733           433, 1300, 2167
====  ==================  ==================

The taps are joined from the chip's TopMetal2 grid with TopVia2. A
TopMetal2 strap of one net is joined only to the pin shapes of that net, so
the block is placed with each of its two tap bands under a VDD strap and a
VSS strap of the chip's grid, and the grid itself is not changed. No other
supply connection is needed.

4 Keep-out for the process monitor
==================================

The chip's process monitor sits in a keep-out of 640 um by 812 um at
x 980 to 1620 and y 188 to 1000 in block coordinates. Its north edge lies
on the block's center line, so the monitor sits just south of the block's
center, which is near the die center when the block is. The block places
no cells there and routes nothing on Metal1 to Metal5 there, and the LEF
shows no obstruction on those layers inside it. The block surrounds the
keep-out on every side, so the monitor's wiring leaves it upward to
TopMetal2.

5 Clocks, resets and test
=========================

The clock, reset and test ports are listed below.

=========  ================================================================================
Port       Function
=========  ================================================================================
clk        120 MHz (8.333 ns), the memory fabric's clock. The AXI port runs on it with no
           crossing
pclk       40 MHz (25 ns), asynchronous to clk, for the APB port
rst_n      Active low, asserted asynchronously and released inside the block. Must also
           reset the fabric's AXI port
presetn    Active low, asserted asynchronously and released inside the block, independent
           of rst_n
test_mode  High in both test modes, bypasses the reset synchronizers
scan_en    High in shift, holds every clock gate open
=========  ================================================================================

``rst_n`` and the reset of the fabric's AXI port must be asserted
together, so that a write in flight is dropped on both sides. Every store
not yet drained is lost on ``rst_n``, so software requests a flush and waits
for ``FLUSH_BUSY`` to fall before a planned reset. ``presetn`` alone leaves
the store traffic running. After ``rst_n`` the store and lookup ports stay
not ready for 512 cycles or more while the index is cleared.

In shift both clocks run at 20 MHz. The block has 8 scan chains. Chains 0
to 6 are clocked by ``clk`` and chain 7 by ``pclk``, and the scan-chain
description gives each chain's order. The macros are tested by the block's
own BIST, which software starts over APB.

6 Port timing
=============

Every block input and output is registered at the block's edge. The time
that the chip's logic and wires may take outside the block is given below,
counted from the block's mean clock arrival at its port registers. The
block's clock insertion delay is in its Liberty view.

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
write a cycle and returns each response within 8 cycles of its write,
because at most 8 writes are outstanding. Responses return in order on one
ID.

7 Software settings
===================

``WATCHDOG`` must be set longer than the cores' slip plus the time that
the fabric takes to accept 1024 writes. A nonzero ``FATAL`` field in
``STATUS`` stops the drain until ``rst_n``, and the block must then be
reset.

8 Hand-off views
================

``make handoff`` builds the views below from the last routed database.

===============  ================================================================================
View             Content
===============  ================================================================================
GDS              Layout merged with the cells and macros
LEF              Abstract with the outline, pins, supply taps and obstructions
Liberty          Timing views of the block at the slow and fast corners
Netlist          Routed Verilog netlist with the macros as instances
SPEF             Extracted parasitics of the routed block
SDC              Constraints for the func, shift and mbist modes
Scan chains      The 8 chains with their clocks, scan_in and scan_out bits and register order
Pin order        Every pin by edge in order along that edge
Virus IR report  Drop map of both rails at 1.25 times the virus power, with the hot spots before
                 and after each fix
===============  ================================================================================

9 IR drop budget
================

The specification's limit for the block is 2% of the supply per rail at
1.25 times the virus power, which is 1.6% (19 mV at 1.2 V) at the virus
power. It is measured from the taps, with the taps held at the supply. The
block's drop adds to the chip's drop from the pads to the taps, so the
chip's own budget at the taps must leave room for it. The virus power is
estimated at 160 mW at the typical corner, which is about 133 mA a rail,
or about 27 mA a tap when the five taps share it evenly (estimate). The
virus IR report gives the block's measured figures once the block is
routed.
