.. ======================================================================
.. r22_power_breakdown.rst   Power breakdown of the 2.0 workload run (R36)
.. ======================================================================

===================================================
R36: power breakdown of release 2.0's workload run
===================================================

1 Run
=====

Sign-off measured 90.66 mW for release 2.0 on the testbench's workload run
at the typical corner. The next release must save at least 10% of it
(9.07 mW). R36 splits the power of S14's finished layout by unit, by kind
of cell, by clock gate and by net, and counts the macro accesses that the
function needs against those the RTL makes.

Two runs give the figures. ``make power-breakdown
HANDOFF_STAGE=<S14's 15_finish>`` takes the repository's own gate-level
dump of ``+test=workload`` (27,190 clk cycles, 226.6 us), extracts the
layout with the kit's RC rules as the virus IR report does, and reports at
the typical corner. It also counts, in the same dump, every edge of every
macro pin and charges it with the Liberty energy of its ``when``
condition. ``make power-access`` runs ``+test=workload`` on the RTL with a
probe bound beside the bench's own and counts the accesses of each macro
port by kind, over the whole run and over the testbench's sustained
window (``virus``, 16,368 cycles, 136.4 us).

The breakdown gives 90.84 mW, and its classes add up to the timer's total:

.. code-block:: text

   pins        158878 annotated, 110790 toggling
   total         90.837 mW (timer's design total   90.837 mW)
   PASS power_breakdown: 200570 instances in one class each,   90.837 mW

The table below gives it by kind. Every switching power is booked to the
nets, and the register clock pins are the internal power of the registers
with every other pin held still.

=================================  ========
Kind                               mW
=================================  ========
Macros, internal                   43.20
Clock tree buffers and inverters    6.15
Clock gates                         0.19
Register clock pins                16.22
Registers, rest of internal         6.60
Combinational cells                 1.84
Wires of the clock network          6.82
Wires of signal nets                9.82
Total                              90.84
=================================  ========

The clock network (tree, gates, register clock pins and clock wires) thus
takes 29.4 mW, a third of the total, and the register clock pins alone
take more than the tree.

2 Units
=======

The netlist is flat. The 11,127 cells that keep a module in their name
(registers, macros, gates, ties) take that unit. The 31,861 unnamed cells
take the unit of the nearest register or macro that they feed, 357 more
that of the unit that drives them, and the 1,961 cells of the clock tree
form a unit of their own. The table below gives the units above 1 mW.

============  ======  ======  ==========  =====
Unit          Total   Macros  Registers   Logic
============  ======  ======  ==========  =====
u_log          39.26   27.17        6.28   5.70
u_index        21.79   16.03        5.02   0.74
clock tree     12.95       0           0      0
u_staging       4.95       0        4.25   0.67
u_lookup        2.87       0        2.12   0.72
u_drain         2.14       0        1.58   0.55
u_interval      1.69       0        1.40   0.29
u_lead_port     1.66       0        0.97   0.69
u_chk_port      1.60       0        0.90   0.71
u_regs          1.22       0        1.21   0.01
============  ======  ======  ==========  =====

Register and logic columns hold each cell's internal power and that of its
output nets. The cone rule puts a shared cell in one unit only, so the
logic column of a unit is an estimate.

3 Macros
========

The log macros are charged 68.90 pJ for a read and 80.02 pJ for a write,
and the index macros 36.01 pJ and 42.32 pJ, both at each rising clock edge
with the enable high. The table below gives the power of each macro from
the counted edges against the timer's figure.

=================  ======  ======  =========  ===========  ======  ======
Macro              Read    Write   Idle edge  Input pins   Sum     Timer
=================  ======  ======  =========  ===========  ======  ======
Index way, each     4.049   0.957      0          0.020     5.03    4.01
Log bank 0, low     2.440   1.085      0.068      0.556     4.15    3.79
Log bank 0, high    2.440   1.085      0.068      0.075     3.67    3.31
Log banks, all 8   18.27    8.63       0.55       2.51     29.95   27.16
All 12                                                     50.06   43.19
=================  ======  ======  =========  ===========  ======  ======

The timer gives 6.87 mW less than the counted edges. It weighs each
``when`` condition by the product of its pins' duties, as if they were
independent. On an index way ``A_REN`` is ``A_MEN``, so a read that takes
93.7% of the cycles is weighed at 0.937 squared. The sign-off figure of
43.21 mW for the macros is therefore low by about 7 mW, and a release
measured the same way keeps that error.

The idle edges cost energy on the log macros only. Their wrapper drives
``A_REN`` with ``~we`` and ``A_BIST_REN`` with ``~bist_we``, so both are
high while the macro is not enabled, and the Liberty charges 0.354 pJ at
each such edge of ``A_CLK`` and of ``A_BIST_CLK``. The input pins of the
low macros take 0.30 to 0.35 mW each while the macro is idle, mostly the
shared write data of all eight macros.

4 Macro accesses
================

The RTL run counted every access by kind. The accesses of the whole run and
of the sustained window are given below, an access of index port A being
one cycle of all four ways and one of a log bank being both its macros.

====================================================  ======  ======
Access                                                Whole   Window
====================================================  ======  ======
Index A, lookup probes                                13,256   8,184
Index A, store probes                                 12,225   8,182
Index A, store probes repeated by stall 2                  3       0
Index A, other store probes repeated or discarded          0       0
Index B, new entries                                   9,223   8,180
Index B, invalidations                                 9,223   8,192
Index B, clear                                         2,136       0
Log, lookup reads                                     20,816  15,776
Log, lookup reads whose entry gives a byte            10,208   8,184
Log, drain reads                                       9,223   8,192
Log, drain beats sent                                  9,223   8,192
Log, merge reads                                           0       0
Log, store writes of new entries                       9,223   8,180
Log, merge write-backs                                 2,996       0
====================================================  ======  ======

Port A of the index is busy in every window cycle and repeats no store
probe there. Over the whole run 12,225 store probes reached 12,222
compare steps. The other 3 were dropped at their read because the probe
before them was repeated in that cycle, so 6 store probes in all were
wasted, none in the window. Each drain read is sent once, and every merge takes its old
entry from the merge buffer, so no merge read is made. The gate-level dump
agrees with these counts: 25,481 enabled edges on each index way's port A
and 30,039 reads and 12,219 writes over the four log banks.

The waste is in the lookup reads. A lookup reads both halves when its
doubleword is in both, and in the window 7,592 of the 15,776 bank reads
(48%) gave no byte to the response, since the younger entry held every
byte. That is 7.67 mW in the window and 6.45 mW over the whole run at
137.8 pJ a bank read. The workload stores the same doublewords in every
interval, so it reads both halves more often than most code will.

5 Clock gates and registers
===========================

The 58 clock gates hold 5,491 registers. Their own power is 0.19 mW. Most
gates run about as often as their registers load. Three groups do not, as
the table below shows (share of cycles for the gate, mean and largest Q
changes a cycle for the registers).

==================================  =====  =====  ======  ======  ========
Gate                                Regs   Runs   Q mean  Q max   Pins mW
==================================  =====  =====  ======  ======  ========
``u_lookup.g_found[3..5]``, each       72  0.487   0.002   0.055     0.165
``u_log.g_copy[1..3]``, each           73  0.449   0.087   0.110     0.154
``u_index.u_capture_gate``            128  0.937   0.145   0.472     0.583
==================================  =====  =====  ======  ======  ========

2,657 registers are on no gate, and their clock pins take 12.18 mW. The
largest groups by name are listed below with the clock pin power that
falls in cycles beyond their busiest bit's share of Q changes.

========================================  =====  ======  =======  ========
Register                                  Bits   Q max   Pins mW  Idle mW
========================================  =====  ======  =======  ========
``u_regs.counts``                           128   0.000    0.666     0.666
``u_staging.select_q``                      128   0.014    0.662     0.653
``u_index.queue_set``                       144   0.021    0.606     0.594
``u_index.bypass_word_q``                   128   0.170    0.657     0.545
``u_index.history_word``                    128   0.170    0.657     0.545
``u_index.write_word_q``                    128   0.170    0.657     0.545
``u_lookup.addr``                           145   0.337    0.690     0.457
``u_drain.pending_set``                      72   0.021    0.317     0.310
``u_staging.search_data``                    64   0.055    0.303     0.287
``u_interval.lead_saved``                    64   0.115    0.256     0.227
========================================  =====  ======  =======  ========

The clock tree has 1,961 buffers and inverters. The 1,265 leaf drivers
feed 6.0 sinks each on average (the cluster bound is 8) and take 2.40 mW,
with 3.19 mW in their nets. The 696 cells above them take 3.75 mW, with
3.61 mW in their nets. The 20 nets with the most switching power are all
clock nets driven by ``sg13g2_buf_16`` or ``sg13g2_inv_16``, at 27 to 47 uW
each (158 to 291 fF).

6 Oversized cells
=================

Of the cells of drive 4 or more outside the clock tree, 623 have a worst
slack above 3.0 ns at the typical corner: 241 ``buf_4``, 226 ``inv_4``,
89 ``buf_8``, 53 ``inv_8``, 11 ``inv_16`` and 3 ``buf_16``. They take
1.09 mW with their output nets, of which 0.12 mW is their own internal
power.

7 Causes and savings
====================

The causes are ranked below by estimated saving on the 90.84 mW of this
run. The estimates are not measured. Each rests on the figures named with
it.

1. Registers on no clock gate, 6.6 to 8.3 mW. The 62 ungated groups of 8
   bits or more (2,269 registers) take 10.4 mW at their clock pins. Gated
   at their busiest bit's share of Q changes they would save 8.5 mW, and
   at twice that share 6.8 mW, less 0.2 mW for 62 gates. A register can
   load an equal value, so its enable may run more often than its Q
   changes. The leaf buffers below a new gate would stop too, which is
   not counted.
2. Lookup reads of the older half, up to 6.45 mW (7.67 mW in the sustained
   window). The count is exact, but no change that keeps the 7-cycle
   lookup bound has been found. The index word has no spare bit to mark
   an entry whose strobe is full, and a read of the older half one cycle
   later would pass the bound. This is a ceiling for the workload, which
   repeats its doublewords in every interval.
3. Clock tree leaf clustering, about 1.5 mW. A cluster bound of 16 in
   place of 8 (``clock_leaf_fanout``) would halve the 1,265 leaf drivers
   (1.2 mW of their 2.40 mW) and remove their input pins from the upper
   nets (about a tenth of 3.61 mW). Longer leaf wires take part of it back.
   Skew and hold were not checked.
4. Macro inputs toggling while idle, at most 1.5 mW. The idle input pins
   of the log macros take 1.49 mW and those of the index 0.05 mW. A write
   data register per bank would stop most of it but adds 333 registers,
   so the net saving is far lower.
5. Clock gates that run far more often than their registers change,
   about 0.8 mW. The found stages of the lookup (three gates, 0.50 mW at
   the pins) run on every lookup, while their largest Q share is 0.055.
   The copy stages 1 to 3 of the log (0.46 mW) run four times as often
   as their busiest bit changes. Enables that follow the data would save
   most of the 0.96 mW, which was not checked against the RTL.
6. ``A_REN`` and ``A_BIST_REN`` high while a log macro is idle, 0.55 mW.
   Driving them with ``ce & ~we`` and ``bist_ce & ~bist_we`` in the wrapper
   removes the idle edge energy of all eight log macros.
7. Oversized cells, about 0.1 mW. Sizing the 623 cells to drive 2 would
   halve their 0.12 mW of internal power and shrink the input pins that
   their drivers switch.

Causes 1, 3, 5 and 6 together give 9.4 to 11.1 mW, about the 9.07 mW that
the next release needs, and all but cause 3 change the frozen RTL, which
this record gives the reason for.

8 Against sign-off, and what was not measured
=============================================

This run gives 90.84 mW, 0.18 mW above sign-off's 90.66 mW. Sign-off
extracts its own parasitics and makes its own activity run of the same
test, and neither was compared here. This run extracts with the kit's RC
rules and reads the repository's gate-level dump. The virus IR report's
typical corner, on the same extraction and dump machinery, gave 90.53 mW
in S14. That run reads only the clocks of the constraints, and this one
reads them all for the slack of section 6. The 0.31 mW between the two
was not traced.

The following were not measured or not checked:

* The savings of section 7, which no run has tried.
* Macro power of section 1 is the timer's. The counted edges give 50.06 mW,
  so the total would be about 97.7 mW on those energies.
* The whole run, reset and the DR-5 case included, is averaged in the
  breakdown. Only the access counts of section 4 have a sustained-window
  column.
* The slack of section 6 is that of the typical corner, where sign-off
  times at the slow corner.
* The breakdown's sum check has no bad case that shows it failing. The
  two breakdown cases cover a dump with no value changes and a missing
  macro library, and the access count has one with its probe unbound:

.. code-block:: text

   tests/cases/power_breakdown_dump_cut.sh: fails as it must: FAIL the dump has no time
   tests/cases/power_breakdown_library_missing.sh: fails as it must: FAIL 4 instances
     fall in no class, their cells have no library: {u_index.g_way\[0\].u_sram.u_macro
     (RM_IHPSG13_2P_512x32_c2_bm_bist)} ...
   tests/cases/power_access_unbound.sed: fails as it must: FAIL power-access: the probe
     counted nothing
