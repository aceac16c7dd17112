.. ======================================================================
.. design_review.rst   Failing cases found in the plan and their fixes
.. ======================================================================

==========================
Pipewort-RLB design review
==========================

1 Review of the plan
====================

The architecture plan was reviewed against the requirements before any
design work. Concrete cases were worked through it step by step: area and
track counts against the floorplan, timing and power budgets, and the
design's own hazards. Every fault below was shown with its failing case,
and the plan was fixed. Section numbers in the Fix column refer to
Pipewort-RLB specification.

Severity is high where wrong data reaches memory, a store is lost or the
block hangs, and medium where a rate or a budget is missed or the fault
needs a hardware error first. The faults of the review are listed below.

=====  ============================================  ========  ========================================  ==============================
Id     Failing case                                  Severity  Fix                                       Covered by
=====  ============================================  ========  ========================================  ==============================
DR-1   Two hit stores to one doubleword two cycles   high      Merge buffer of the last four written or  pipeline model, +test=directed
       apart. The second reads the entry before the            merged entries, taken in place of the     (back-to-back byte stores into
       first writes it back and writes back without            bank at the merge step (specification,    one doubleword at the rated
       the first store's byte. The signatures                  section 4.3, rule 5).                     rate)
       agree, so memory gets wrong data.

DR-2   Interval length 8 ending in a merge still in  high      A half drains only when matched and       interval model, pipeline
       flight when the checker, two cycles behind,             sealed, and sealed means that every       model, +test=directed (short
       reaches the end. The drain reads the slot               placed store's log and index writes have  interval ending in a merge at
       before the write-back, which then lands in a            taken effect (section 2.5).               a short slip)
       slot that is never drained.

DR-3   An early end left unplaced stores in          high      No tail. The lead signature takes a       interval model, +test=directed
       staging. A younger store to the same                    store when it is placed, the store that   (early end by a full set, then
       doubleword was logged in the other half, and            cannot be placed opens the next           a store and a lookup to an
       lookups, which rank staging first, returned             interval, and the checker's store n       address of the ended interval)
       the older byte.                                         waits for the lead's store n to be
                                                               placed (sections 2.2 and 2.3).

DR-4   A miss's index write was latched while its    high      The index write is latched on the edge    pipeline model, +test=directed
       log write waited behind merges and a lookup             on which the bank grants the log write    (miss queued behind merges and
       on its bank. A lookup found the new index               (section 4.2).                            lookups on one bank)
       entry and read the slot's old contents.

DR-5   Stores alternating between two doublewords    medium    The merge buffer also removes the read    +test=workload (includes the
       in one bank, with lookups to one of them.               of a recently merged entry.               pattern, store_cycles_x100 at
       Every merge needs a read and a write, so the                                                      most 200)
       bank is asked for three cycles in two and
       stores fall to one in four cycles.

DR-6   Software requests BIST and stops storing to   high      A flush or BIST request ends the open     +test=bist (BIST requested
       poll. The open interval never reaches its               interval at its last placed store and     with an interval open and
       length, is never compared, and BIST never               then waits for comparison, drain and      stores pending)
       starts.                                                 every write response (section 5).

DR-7   rst_n falls after an AW handshake and before  high      rst_n is also the reset of the fabric's   +test=reset_clk (rst_n in mid-
       its W. The fabric, not reset, pairs the next            AXI port. Stores not yet drained are      traffic with the AXI model
       W with the old address, and old responses               lost on rst_n, and software flushes       reset alongside, and an AXI
       invalidate new index entries.                           before a planned reset (section 9.1).     write in the first cycle after
                                                                                                         reset)

DR-8   A merge into an entry with a double-bit       medium    A merge into an uncorrectable entry       +test=ecc (double-bit error
       error re-encoded it with fresh check bits,              writes it back poisoned. An AXI error     injected before a merge, AXI
       so the corrupt bytes drained as good. An AXI            response stops the drain with a fatal     error response)
       error response invalidated the index entry,             status and leaves the index word valid
       so lookups missed a store that memory does              (section 7).
       not hold.

DR-9   With the log columns in the keep-out band     high      Keep-out 640 um by 812 um (same area),    placement and global-route
       and 90 um corridors, a horizontal cut                   corridors of 185 um (1542 tracks for      congestion report of the
       through the band left 829 Metal2 and Metal4             about 670 nets, 43%), bank channels of    floorplan run in runs/
       tracks for about 664 nets, 80% full before              110 um (section 12).
       power, clock and scan.

DR-10  Filling one half while draining the other     high      Port B of each way is addressed and       +test=workload (one half
       needs 0.5 new index words and 1.0                       arbitrated on its own, new entries start  filled at the rated rate while
       invalidations a cycle. On one port B stream             from way (n mod 4), and invalidations     the other drains,
       the backlog reaches 512 entries or the drain            wait in a queue per way, about 0.375      drain_cycles_x100 at most 100)
       falls to one entry in two cycles.                       writes a cycle per way (section 3.2).

DR-11  A virus power of 130 mW was below the         medium    The estimate is 160 mW, the straps are    virus IR report at 1.25 times
       Liberty energies, which give about 118 mW               sized for it, and the Metal5 strap        the power from the
       for the macros, named registers and long                tracks over the macros are reserved in    +test=workload activity, and
       buses alone. A grid sized for 130 mW would              the first floorplan (section 13).         the sign-off IR check
       drop about 2.4% at 1.25 times a 160 mW
       virus.
=====  ============================================  ========  ========================================  ==============================

2 Second reading of the plan
============================

A second reading worked the plan's flush, BIST, rollback and merge paths
cycle by cycle against the pipeline tables. The six faults that it found
are listed below. Their fixes are rules of the design and stand in the
specification.

=====  ============================================  ========  ========================================  ==============================
Id     Failing case                                  Severity  Fix                                       Covered by
=====  ============================================  ========  ========================================  ==============================
SR-1   A hit found its slot in the merge buffer at   high      At the compare step the entry is copied   pipeline model,
       the compare step and skipped the bank read.             into the store's own pipeline registers.  +test=random +seed=1,
       Four newer writes pushed the slot out before            A newer copy or a write-back in flight    +test=random +seed=2
       its merge step, so the merge used register              still wins at the merge step (section
       contents that it had never read.                        4.3, rule 5).

SR-2   A flush or BIST request ended the interval    high      The lead port stops, every accepted       interval model, +test=directed
       at the last placed store while stores                   store is placed, and only then does the   (flush with stores pending),
       already accepted sat in the input register              interval end. The request completes when  +test=bist
       and staging. They were never placed and were            staging and both halves are empty and
       lost.                                                   every response has returned (section
                                                               5.1).

SR-3   core_cut marked an interval end without a     high      core_cut pulses once per interval, in     interval model, +test=directed
       fixed relation to the checker's stores, so a            the cycle after the checker's last store  (cut timing), +test=rollback
       core could not tell which store boundary to             of the interval, with the checker port    (restart after rollback)
       restart from.                                           not ready in that cycle. Both cores
                                                               restart from the state at the previous
                                                               cut (section 2.4).

SR-4   A mismatch found while a flush was waiting    high      The request ends with FLUSH_ROLLED_BACK   interval model, +test=rollback
       for its interval discarded that interval,               set, BIST does not start, and the lead    (mismatch during a flush and a
       and the flush never saw it complete. The                port is released after the sweep and any  BIST request)
       lead port stayed stopped for good.                      older drain (section 5.1).

SR-5   A BIST request stopped both store ports at    high      Only the lead port stops during the       interval model, +test=bist
       once. The checker could not send the rest of            flush part. The checker port keeps
       the interval that the request's own flush               accepting until the last interval has
       waited for, so the request never completed.             been compared (section 5.2).

SR-6   A core that stopped storing left the other    high      A divergence watchdog rolls back the      interval model (deadlock),
       waiting. No interval was compared, no                   checker's current interval when the       +test=rollback (watchdog
       rollback came, and both cores hung.                     checker is owed a store or is refused     expiry)
                                                               for longer than WATCHDOG cycles (section
                                                               6.2).
=====  ============================================  ========  ========================================  ==============================

3 Review of the floorplan revision
==================================

The first layout runs showed that the planned floorplan cannot be routed.
With the index row at y 1090, every bus leaving the corridors beside the
keep-out must run along a strip under 100 um tall to one of three ways
north, and the global router overflowed by about 31,000 tracks. Two
changes followed: the BIST compares read data beside each macro, so 12
mismatch bits replace 640 read-data nets, and the index row is raised
(section 12 of the specification). The revision was reviewed in the same
way as the plan, from the requirements, the plan and the revision alone.
The faults that the review showed are listed below.

=====  ============================================  ========  ========================================  ==============================
Id     Failing case                                  Severity  Fix or reason for none                    Covered by
=====  ============================================  ========  ========================================  ==============================
FR-1   The router still overflowed with the index    high      The overflow left by the raised row is    global-route congestion map of
       row raised by 250 um (about 3,000 tracks),              located on the congestion map and         the layout runs from R8 on in
       and the revision did not say where.                     cleared before detailed routing.          runs/

FR-2   About 1,300 nets cross the line y 986 in the  high      The outline at RTL freeze keeps the       corridor track count and
       two corridors, 76% to 84% of their Metal2               keep-out at a tenth of the die but makes  global-route overflow of runs
       and Metal4 tracks, against the 42% the plan             it taller and narrower, so each corridor  R22 and S7 (runs/, Layout at
       assumed. Raising the index row changes                  is 237.6 um wide instead of 185.5 um.     the frozen outline, section 3,
       nothing below y 1034.                                   The shared read bus per log column was    and Global routes without
                                                               not made: the drain reads both banks of   overflow, section 4), the
                                                               a half in one cycle, so it would halve    global-route stage's gate of
                                                               the drain rate. The corridor tops are     no overflow with its bad case,
                                                               held to 10% of cells in global placement  and the detailed route's
                                                               only, which leaves no overflow. Use at    violation count
                                                               the line is 61% to 65% of Metal4 and 20%
                                                               to 26% of Metal2 (S8).

FR-3   Removing the BIST capture should take 512     medium    Explained. The 1,300 counted every net    net count across the line by
       nets off the cut at y 986, yet the router               with pins on both sides of the strip.     driving unit, S2, R22, S5 to
       still counted about 1,300 after the change.             The routes across the line number 894     S7 (runs/, Layout at the frozen
                                                               in S2, 937 in R22 and 840 in S7, most of  outline, section 3, and Global
                                                               them the banks' read registers and the    routes without overflow,
                                                               write bus of each column.                 section 4)

FR-4   A mismatch compare placed on the macro data   low       None needed. The compare reads the        setup paths of the mbist mode
       outputs before any register would leave                 capture registers of the bank channel     at the slow corner
       about 0.2 ns of slack.                                  one cycle after the read.
=====  ============================================  ========  ========================================  ==============================

4 Review at RTL freeze
======================

The sign-off run at the old outline and the figures of its bench were
reviewed once more before the outline was set. The findings are listed
below.

=====  ============================================  ========  ========================================  ==============================
Id     Failing case                                  Severity  Fix or reason for none                    Covered by
=====  ============================================  ========  ========================================  ==============================
RF-1   Seven units were listed as recoded by         medium    Synthesis names the bits of unpacked      sign-off's rtl check on the
       synthesis, so the register-by-register                  arrays as the RTL reader does. Every one  whole sign-off (runs/, sign-off
       comparison skipped them. Nothing was                    of the 8,094 registers pairs by name,     records), with no register
       recoded: only the names of array bits                   and no unit is listed.                    listed as retimed
       differed.

RF-2   The store figure read 200 only because the    high      Index writes landing on the two edges     +test=workload (store and
       bench rounded 200.2 to the nearest. A drain             after a store's probe are forwarded into  lookup figures rounded up, lost
       invalidation landing between a store's                  its compare, so the store is not probed   cycles by cause printed)
       index read and its compare sent the store               again. Figures against a ceiling are
       back to probe again (36 cycles lost in the              rounded up. The one inherent loss is
       fill window).                                           specified (section 2.1).

RF-3   A mutant that keeps the slot count of a       low       None needed. The count is read only for   proof in this row, survivor 0
       half through a rollback survives every run.             the open half and at the drain's start.   of the mutant check (section 5)
                                                               A rollback frees every open or closed
                                                               half, and a free half becomes open only
                                                               on an edge that writes its count to 0,
                                                               so every read of the count is the same
                                                               and no output can differ.

RF-4   A mutant that drops the waiting, request and  low       None needed. The log's busy flag is read  proof in this row, survivor 94
       write terms of the log's busy flag survives             only by the interval unit, which also     of the mutant check (section 5)
       every run.                                              needs an empty staging buffer there, or
                                                               waits 8 cycles after a rollback's
                                                               discard. While any dropped term is 1 a
                                                               staging entry is still held, so the
                                                               dropped terms are 0 at every read.
=====  ============================================  ========  ========================================  ==============================

5 Surviving mutants
===================

5.1 Survivors
-------------

The mutant check of the sign-off command draws 30 mutants over all modules
and 20 more in control logic, and a mutant survives when every testbench run
still passes. On the current RTL the testbench catches 26 of 30 (86.7%,
against 85%) and 19 of 20 in control logic (95%, against 70%), after one
mutant of each draw was proved equivalent and replaced. The survivors are
listed below with what each changes.

======  =======  ===============================================  ==================================================
Mutant  Draw     Change                                           Effect
======  =======  ===============================================  ==================================================
0       all      ``rollback_now`` stuck at 0 where a rollback     The count of a discarded half is cleared again
                 clears the allocation count of a discarded half  when the half reopens, before a store uses it
7       all      ``drain_issue && drain_half == b[1]`` stuck at   Log banks are enabled for a read in cycles with
                 1 in the log bank enables                        no drain read of that bank
17      all      BIST compare of bank 2, macro 0, never reports   Shows only with a faulty macro, which the unit
                 a mismatch                                       and gate-level BIST checks use
29      all      Bit 1 of the rollback wait's next count          None at any output (section 5.2)
                 inverted
94      control  The log's busy flag leaves out the waiting       The rollback wait and the flush can go on while
                 stores and three pipeline stages                 a store is in those stages
======  =======  ===============================================  ==================================================

5.2 Rollback wait, bit 1 of the count
-------------------------------------

The rollback wait holds the index sweep back after a mismatch or a
watchdog expiry. Its count, ``rollback_wait`` in ``rlb_interval``, has four
bits. It is loaded with 0 on the edge that enters the rollback mode, which
is also the edge that registers ``core_rollback``, and it counts up once a
cycle in that mode. It is read in one place only. The sweep starts after a
cycle in the rollback mode in which bit 3 is set and neither the lookup
pipeline nor the log is busy. No other logic and no output reads the
count, and in every other mode it is held and not read.

Mutant 29 inverts bit 1 of the count's next value in every cycle outside
reset. The count then enters the rollback mode at 2 instead of 0 and steps
from n to (n + 1) XOR 2. Both sequences are given below, with cycle 0 the
first cycle in the rollback mode.

=========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
Cycle      0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15  16
Original   0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15  0
Mutant     2   1   0   3   6   5   4   7   10  9   8   11  14  13  12  15  2
Bit 3      0   0   0   0   0   0   0   0   1   1   1   1   1   1   1   1   0
=========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

The mutant's count is a fixed recoding of the original count. Bits 3, 2 and
0 are equal, and the mutant's bit 1 is the original bit 1 XOR NOT bit 0.
The low two bits are 11 in both counts in the same cycles, so the carry
into bit 2 is the same and the recoding holds in every cycle of the mode,
also after the count wraps while busy lookups or a busy log hold the sweep
back. Bit 3 is therefore equal in every cycle in which it is read, and the
mode register takes the same transitions. By induction from reset, every
other register and every output keep the same values in every cycle.
Outside the rollback mode the mutant's bit 1 toggles each cycle, which
nothing reads.

No testbench run can fail on this mutant. The sign-off command replaces a
mutant only when its own proof ends within about a minute, which it does
not for this one, so mutant 29 stays a survivor and counts against the
85% bar. Note that inverting bit 1 on the increment alone, with the count
entering at 0, is a different fault. That count runs 0, 3, 6, 5, 4, 7, 10,
and the sweep can start two cycles early.

The proof was checked on copies of the RTL kept outside the repository.
The checks and their results are listed below.

===================  ==============================================  ===========================================
Check                Set-up                                          Result
===================  ==============================================  ===========================================
Induction            ``rlb_interval`` with the mutant's count kept   Proved by k-induction at depth 4. A cover
                     beside the original one, every input free,      reaches the end of the wait 12 cycles after
                     from reset. Asserted in the rollback mode: the  reset
                     recoding, and bit 3 equal
Induction, control   As above with bit 1 inverted on the increment   Fails after 10 cycles, as it must
                     alone
Lockstep             Original and mutant block side by side under    0 differences in 458,090 comparisons
                     the 12 runs, every output compared at both      (Verilator) and in 472,574 (the simulator)
                     edges of both clocks
Lockstep, control    As above with the control fault                 The six runs with rollbacks fail. The first
                                                                     difference is core_lead_ready and
                                                                     core_lkup_ready high early
Mutant alone         The 12 runs on the mutant                       All pass, in Verilator and in the simulator
===================  ==============================================  ===========================================

The 12 runs hold 67 rollbacks, and every rollback wait ends at its
shortest, after 9 cycles in the mode. No run holds a wait longer with busy
lookups or a busy log, so those two terms and the count's wrap are covered
by the proof alone. The control fault passes every run in the simulator,
because the specification asks only that the store and lookup ports stay
not ready until the sweep ends and gives the wait no length.

5.3 Allocation count cleared at a rollback
------------------------------------------

Mutant 0 leaves ``alloc`` of a discarded half as it stands at the rollback.
``alloc`` is read in two places. ``alloc_count`` is the open half's count,
and the index uses it only through ``allowed``, which needs ``open_valid``
and no discard: ``place``, ``early_end``, ``place_way`` and ``place_slot``
act only when a store is placed or ends the interval. ``drain_count`` is
loaded by the drain only on ``drain_start``, from a matched half. A half
becomes open only by the eager opening, which clears its count on the
same edge, and the rollback clears only halves that leave it free. Every
count that is read is therefore counted from 0 since its half opened, in
both designs, and no output can differ.

The argument was checked on copies of ``rlb_interval`` kept outside the
repository, original and mutant side by side with every input free from
reset, and with the index's gating assumed (a store is placed, or ends an
interval early, only while the open half is open and no discard is under
way). Every output was asserted equal, ``alloc_count`` while
``open_valid`` is high and ``drain_count`` on ``drain_start``. The
registers without reset start at 0.

====================  ===================================================
Check                 Result
====================  ===================================================
Property directed     Proved (PDR, 323 s)
reachability
Same, without the     Fails at step 31: a placement into a half that is
index's gating        not open counts only in the mutant
The 12 runs           All pass on the mutant
====================  ===================================================

5.4 Busy flag of the log
------------------------

Mutant 94 drops the waiting stores and stages a, b and d from the log's
busy flag. The interval logic reads the flag in four places. Three of
them (the flush's placing step, its interval end and the empty test)
also need the staging buffer empty. The staging buffer releases an entry
only on its log write, so every store in the waiting slots and the read
stages still holds its entry, and an empty buffer means that the dropped
terms are 0. The fourth is the end of the rollback wait, read from the
wait's ninth cycle on. The discard in the wait's first cycle clears the
waiting slots and every stage, and no store is placed again before the
sweep ends, since the open half is freed on the rollback's edge. The flag
is therefore the same wherever it is read. All 12 runs pass on the
mutant.

The argument is checked by ``make mutant-94-proof``
(``scripts/mutant_94_proof.sh``) on the whole block, because it rests on
the staging buffer, the index and the log together. In a copy of the RTL
the mutant's flag is formed beside the original one, and both are carried
to the interval unit. There they must be equal while the staging buffer
and the lead's input register are empty, and in the rollback mode from
the wait's ninth cycle on while no lookup is busy. Outside these states
none of the four reads depends on the flag, so a proof would give both
designs the same registers and outputs in every cycle. The APB side and
the macro wrappers are cut out, so their outputs are free. ``test_mode``
and ``scan_en`` are held at 0, both clocks run free, and the check holds
from the first reset of the ``clk`` side. The model keeps 7,685
registers after clean-up. The results are listed below.

====================  ======================================================
Check                 Result
====================  ======================================================
Property directed     Undecided: neither a proof nor a counterexample after
reachability          3,000 s at frame 10
Busy flag stuck at 1  Refuted in frame 0, as it must
                      (``make mutant-94-proof-cases``)
The 12 runs           All pass on the mutant (run S14)
====================  ======================================================

Mutant 94 therefore stays argued and is not proved.

5.5 Checks on the macro pins
----------------------------

Mutants 7 and 17 change only the macros' pins and the BIST result of a
faulty macro. The bist run marches once with each macro's read bit 5
stuck at 0 and requires ``BIST_FAIL`` to name that macro alone
(specification, section 5.2), and the workload run holds every log macro
to half of the virus window's cycles (specification, section 13). Mutant
17 fails the first (macro 4 is not reported) and mutant 7 the second
(banks 0 and 2 enabled in all 16,368 cycles). Both checks need probes in
the macros, which sign-off's bench may not bind, so they run in
``make bench`` only, and sign-off's mutant check still counts both
mutants as survivors.

6 Coverage
==========

A run named by its plusargs is a run of the self-checking testbench. The
interval model and the pipeline model are the two Murphi models run by
``make model``. The congestion report and the IR report come from the flow
runs recorded in runs/. The congestion rows rest on the layout runs R1 to
R28 and the sign-off runs S1 to S10. At commit 2b2d190 both models pass (4,332,486 states of the interval
model, 864,928 of the pipeline model), and at commit b217596 every listed
testbench run passes on the RTL. The whole sign-off of the release (run S10
in runs/) runs the testbench, coverage and the mutant check again.

7 Review of the metal-only change provision
===========================================

Section 15 of the specification, written before any flow change, was
reviewed from the specification alone. The review worked three metal-only
fixes: a new flop that delays an enable in the north-west logic strip
(case 1), a gate in front of a west port's input register (case 2) and
one more term of the tag compare beside the index row (case 3). On the
section's own rules the lattice gives 52 groups, and no point of the free
area lies farther than 323 um from one. Case 2 works, with a group within
304 um of every place of the west port band and room in the port's input
budget for a gate and 600 um of new wire. Case 3 works on distance (at
most 263 um in the index channel) and layers. Case 1 failed on the flop's
hook-up. The findings, and what was done with each, are listed below.

=====  ============================================  ========  ========================================  ==============================
Id     Failing case                                  Severity  Fix or reason for none                    Covered by
=====  ============================================  ========  ========================================  ==============================
FM-1   Case 1: a new flop in the north-west strip    high      The spare flop's CLK joins the clk        floorplan check
       has no defined clock. The nearest leaf is               port's net before the clock tree is       (spare_groups), clocks and
       most often behind a clock gate or on pclk,              built, so every spare flop is a balanced  slack of S9
       and the new sink loads a leaf driver sized              sink of the free-running tree (section
       without it.                                             15.4).

FM-2   Case 1: the scan hook-up is left to the fix.  medium    Not made. The spare flops stay off the    floorplan check (scan_chains),
       Joining a chain changes its order and its               chains, so the chains and their           gate-level scan shift in S9
       hand-off description, and a flop held in                description are those of the block
       reset cannot shift.                                     without spares. A fix's flop is not
                                                               observed by the scan test, which section
                                                               15.4 states.

FM-3   Case 1: a new short path can miss hold at     medium    A delay cell (dlygate4sd3_1) and an       floorplan check
       the fast corner, and a long new net ends on             antenna diode (antennanp) were added to   (spare_groups), hand-off spare
       a small gate input, but a group had no delay            every group, held like the other inputs.  list
       cell and no diode.                                      A group has 19 cells, 35.04 um wide.

FM-4   The section kept "the fill" as it is while    medium    Section 15.1 now keeps the filler cells,  DRC of S9, integration notes
       Metal1 to Metal5 change, and left the supply            the Metal1 rails and the supply via       section 10
       via stacks off the list of fixed shapes.                stacks, and states that the layout has
                                                               no metal fill.

FM-5   The spares raise the placed area, yet the     medium    Section 15.1 keeps the function, ports,   floorplan check (outline,
       section called every earlier figure                     registers, outline and timing targets     utilization) and size of S9
       unchanged, and its share of cell area did               only. The outline is checked before the
       not follow from section 12.1.                           spares (52.99%), and the placed figures
                                                               with the spares come from the release
                                                               run.

FM-6   The revision pairs had no stage, so           medium    The spare stage places the pairs after    floorplan check
       legalization, a tie-cell repair or a spare              the groups, clear of them, and fixes      (revision_cells) with two bad
       group could split or cover them.                        them and keeps them from repair. The      cases
                                                               flow has no tie-cell repair. A Metal2
                                                               blockage over each pair was not made, as
                                                               it would take the pins' access.

FM-7   No list gave the spares' places, and nothing  medium    The hand-off spare list gives every       rebuilt check of S9,
       said which checks a metal change must pass              spare cell and each revision bit's net    +test=directed
       or read ID in a run.                                    and layers. The integration notes list
                                                               the checks of a change, and the directed
                                                               run checks the value of ID.

FM-8   Case 3: the groups of the bank and index      low       Not changed. The capture paths meet       slack of S9
       channels stand 10 to 13 um from the macros'             timing with the groups in place (setup
       pin edges, where the capture registers                  +0.685 ns at the slow corner in S9).
       belong.

FM-9   The section put two groups in each corridor   low       Section 15.3 lists the groups by region.  floorplan check (spare_places)
       top, where the lattice puts one, and named              Each corridor top holds one group, whose
       few of the regions.                                     cells take 0.2% of its area.

FM-10  A complete group, a logic cell, the distance  low       Section 15.3 defines them, with the       floorplan check
       and the tie-break of the nearest place were             distance along x plus y between centres   (spare_distance) with its bad
       not defined, so a checker could not decide              and across macros, and the step counted   case
       them.                                                   from the core's west edge.

FM-11  The upper row has 19 inputs but two tie-low   low       Section 15.4 gives the assignment, in     floorplan check (spare_groups)
       cells of 8, so the assignment had to cross              row order, 8, 8, 8 and 6 inputs on the
       rows and was not given.                                 four tie-low cells.

FM-12  Case 3: one more compared bit per way takes   low       The section now says the kinds are        hand-off spare list
       every XOR of the index channel's groups, and            chosen from the mix. No second XOR or
       the kinds did not follow the netlist's mix              flop was added, since the group would
       as claimed.                                             need a fifth tie-low cell. The nearest
                                                               groups stand about 300 um apart.
=====  ============================================  ========  ========================================  ==============================

8 Review of the change of release 1.3
=====================================

The change of release 1.3 and its patch plan were reviewed from the
specification, the interface specification and the plan alone (integration
notes, section 11, as first written on the one-group patch of run R29).
The review worked the write on the stop's edge, a write after it, a
request already busy, a reset after the stop, the spare cells and their
distances, and hold on the new paths. It found the patch's logic equal to
the rule, the groups and their places as section 15.3 gives them, the
revision change right and every slack of the plan positive. A first
review, started from the same documents, ended without a report and is not
used. The findings, and what was done with each, are listed below.

=====  ============================================  ========  ========================================  ==============================
Id     Failing case                                  Severity  Fix or reason for none                    Covered by
=====  ============================================  ========  ========================================  ==============================
FC-1   ``FATAL`` = 2 with ``FLUSH_ROLLED_BACK``,     high      None needed. The status fields are        +test=ecc (six refusal cases
       ``BIST_DONE`` and ``BIST_PASS`` set, then a             cleared only by the two request           compare STATUS with those
       ``CTRL`` write: the fields could still be               registers, which the patch gates, and     fields set), equiv, rtl and
       cleared if their clears come from the write             the patched netlist equals the new RTL.   gatesim of the release run
       decode and not from the gated registers.

FC-2   The plan's slacks came from a development     high      The release record gives every mode and   slack, electrical and clocks
       run, and nothing on the existing paths                  corner of the released layout against     of the release run,
       through the touched nets or in the shift and            release 1.2, and the new paths from the   ``runs/r18_metal_change.rst``
       mbist modes.                                            metal stage's report.

FC-3   Nothing checked that 1.3 is a metal-only      high      The base's digests cover its whole DEF    make base, frozen, the mask
       change of the taped-out 1.2.                            and GDS. Sign-off's frozen check keeps    list with its bad case, drc,
                                                               the base layers, pins, pin order and      lvs and antenna of the
                                                               outline, and every wire and via from      release run
                                                               Metal1 to TopMetal1 but those of the 18
                                                               touched nets. A per-layer comparison of
                                                               the two GDS files lists the masks.

FC-4   Each ``FATAL`` net gained about 1.4 mm on a   medium    Confirmed: ``FATAL`` bit 0's register     electrical of the release run
       ``_1`` flop, so slew and load could break               drove 0.33 pF against a limit of 0.30.
       their limits.                                           The NOR2 and a buf_8 now come from g41,
                                                               160 um from the registers, and the
                                                               buffer drives the 1.6 mm net north.

FC-5   The long new nets end on gate inputs with no  medium    The long net is driven by the buf_8.      antenna of the release run
       diode.                                                  The flow's and sign-off's antenna checks
                                                               find nothing.

FC-6   The cycle in which the ``clk`` side performs  medium    Section 5.3 and the ordering table say    tb_apb_regs (exact cycle),
       a write is not seen at the ports, so a                  that a write whose access overlaps the    +test=ecc sweep (either
       testbench can't place a write on the stop's             stop may go either way at the ports. The  outcome, both must appear)
       edge.                                                   exact rule is checked at the registers.

FC-7   The stage could read a next-state net of      medium    The stage stops unless each named net     metal stage log, equiv
       ``FATAL`` and move the boundary a cycle.                comes from a register's Q.

FC-8   An error response on one of a half's last     medium    Section 7.4 now says the halves do not    +test=ecc (error on the last
       writes, the other half empty: the half could            free after a stop even once every         write and on the 12th from
       free and a flush taken before the stop end.             response has returned. The drain never    the end)
                                                               completes while ``FATAL`` is set.

FC-9   A mismatch while a flush is busy after a      medium    The ordering table gains the row: the     +test=ecc (STATUS 0x207 from
       stop: two rows of the ordering table                    flush gains ``FLUSH_ROLLED_BACK`` and     27 to 4,227 cycles after the
       applied.                                                stays busy, and the lead port stays       rollback)
                                                               held, until ``rst_n``.

FC-10  A handler that writes ``CTRL`` after a stop   medium    Section 5.3 gives the software rule       Documents only
       and polls ``FLUSH_BUSY`` leaves at once with            (read ``FATAL`` with each poll), and the
       nothing saved.                                          integration notes say the log is lost.

FC-11  No run named the new rule, and section 14     medium    Section 14 lists the new checks of        +test=ecc, tb_apb_regs,
       still said nothing had been run.                        +test=ecc and the unit bench (the bench   change-mutants, the gate-level
                                                               has its twelve runs). Two sed mutants of  fatal refusal check with its
                                                               the new term must each fail a run. The    bad case. Not done: timed
                                                               final netlist runs the refusal after an   gate-level simulation, a
                                                               AXI error stop at gate level.             1.2-to-1.3 netlist compare

FC-12  Scan patterns of 1.2 no longer fit 1.3.       medium    The block hands off no patterns. The      Not done
                                                               integration notes say they must be
                                                               made on the 1.3 netlist.

FC-13  Without g46 a logic cell lies about 420 um    low       Section 15.3 holds the limit against the  floorplan check
       from a complete group.                                  groups as placed and gives the distance   (spare_distance)
                                                               to a complete group as a figure.

FC-14  "Stay as they are" reads as "STATUS does      low       The row now says the write changes no     +test=ecc
       not change", which a sweep can break.                   status field.

FC-15  A refused ``CTRL`` write pending over         low       Section 9.1 now says when it is served    +test=ecc (``rst_n`` swept
       ``rst_n`` is served again after the clear.              again and that it then takes its          across the access)
                                                               request.

FC-16  The plan counted nets loosely, fixed the      low       The integration notes name the 18 nets,   frozen (except list)
       group though the stage takes it by distance,            say that places are lower-left corners
       and section 15.6 said the cells change                  and that the nets move between the pins.
       places.

FC-17  The write data paths start on ``pclk``.       low       They start at the ``clk`` registers that  slack of the release run
                                                               capture the held data under the
                                                               synchronized request.

FC-18  ``FATAL`` = 3, or two causes on one edge,     low       Section 7.4 says the uncorrectable entry  tb_drain_stop since release
       were not defined.                                       wins, as the RTL has it.                  2.0 (both forced on one edge)
=====  ============================================  ========  ========================================  ==============================

The testbench cases written for these findings found two more differences
between the documents and the RTL, both older than release 1.3. An APB
access whose acknowledge the ``pclk`` side had already taken completed
during ``rst_n``, where the specification said every access waits, and
``READY`` stays 1 through sweeps and BIST, where the interface's prose
said it falls. Both documents now describe the RTL. A third, a ``CTRL``
flush written during an index sweep that was not taken, is fixed in
release 2.0 (section 9).

9 Review of release 2.0
=======================

The functional changes of release 2.0 and the plan of its reset trees
were reviewed from the specification, the interface specification and
the plan of the two alone. The review worked a flush and a BIST request
pulsed on each cycle around a rollback, a flush meeting a mismatch and a
watchdog expiry, a ``CTRL`` write on each cycle around a fatal stop of
either cause and of both, and the reset tree's farthest branch in shift
at the slow corner with its removal at the fast corner. It found the
cycles around a stop consistent across the documents, the held pulses in
the sweep all treated alike, and the tree's depth arithmetic of section
9.4 right. Its findings, and what was done with each, are listed below.

=====  ============================================  ========  ========================================  ==============================
Id     Failing case                                  Severity  Fix or reason for none                    Covered by
=====  ============================================  ========  ========================================  ==============================
RV-1   A flush pulsed in a sweep while an SLVERR     high      Section 5.3 now says that a held request  +test=ecc (flush and BIST held
       is taken in the same sweep: it could start              was decided on ``FATAL`` when written,    over an SLVERR in the sweep:
       after it "as if written then", be refused,              starts after the sweep and stays busy     busy until ``rst_n``, lead port
       and leave the lead port's state undefined.              until ``rst_n``, and the interface's      held), mutant
                                                               ordering row says so. The RTL already     change_mutant_held_fatal_cancel
                                                               did this.

RV-2   The shift recovery figures can't come from    high      The reset ports have no budget: they are  slack of the release run
       a 50 ns clock with a 10 ns input budget.                bound to one ``clk`` period from the      (recovery per mode and corner,
                                                               port in every mode, which the shift       runs/r21_release_2_0.rst)
                                                               recovery measures. Section 11.1 now
                                                               gives this bound.

RV-3   The plan said 22 buffers and +2.17 ns, and    medium    Both are right for their runs. 22 and     Run records r17 and r19
       section 9.4 said 17 and +2.611 ns. The                  +2.17 ns are release 1.2's sign-off
       +2.89 ns target had no source.                          (run S10), 17 and +2.611 ns the full
                                                               flow of the current RTL before the tree
                                                               (run R31 at 4 threads), and +2.89 ns
                                                               run S8. The release record gives the
                                                               figures of the released layout.

RV-4   The figures given do not close the reset      medium    Section 11.1 gives the bound and says     slack of the release run,
       checks: the delay to the root, recovery and             that removal is timed only from the       make reset-report
       removal times, clock latency at the loads               synchronizers in func and mbist. The
       and the removal reference are missing.                  release record names the worst recovery
                                                               and removal paths.

RV-5   A write whose pulse comes in the acted-on     medium    Interface section 2 and its ordering      +test=rollback, +test=bist
       cycle is held by section 5.3 but was a                  row now speak of the request pulse, with  (pulses from two cycles before
       normal request by the interface's wording.              the further-rollback exception.           the acted-on cycle on)

RV-6   The rollback's wait had no length and no      medium    Section 6.1 gives the ports' first        +test=rollback
       first cycle, so pulses in it could not be               not-ready cycle and the wait of at least
       placed.                                                 eight cycles until no lookup or log
                                                               access is in flight.

RV-7   A small ``WATCHDOG`` could expire in the      medium    The RTL holds the counter outside the     Unit bench tb_held_rollback
       rollback's wait, where no rule applied.                 normal mode, and section 6.2 now says     (``WATCHDOG`` 1 to 3 across a
                                                               that it is held through the wait and      rollback, flush and BIST held
                                                               the sweep.                                again by one or two further
                                                                                                         expiries), mutants
                                                                                                         unit_held_rollback_*

RV-8   The lead port's ready in the cycle a held     medium    Section 5.3 says that the lead port can   +test=rollback, +test=bist
       request starts, and the earliest fall of                still accept a store in that cycle, as    (at most one store from the
       ``FLUSH_BUSY``, were not given.                         for any request, and that the flush       reopening, drained before
                                                               places it.                                ``FLUSH_BUSY`` falls)

RV-9   For a request ended by a mismatch, the        medium    Sections 5.1 and 5.2 give the edge of     +test=rollback (BIST request
       cycle of ``FLUSH_ROLLED_BACK`` and the fall             ``FLUSH_ROLLED_BACK`` and the fall of     ended by a mismatch, busy bits
       of ``BIST_BUSY`` were not given.                        ``BIST_BUSY`` with ``FLUSH_BUSY``, and    probed), mutant
                                                               the ordering row adds "and any older      change_mutant_bist_busy_late
                                                               drain".

RV-10  A held request completes without the          low       Section 5.3 says so: the cores send them  +test=rollback
       stores that its rollback discarded.                     again after their restart.

RV-11  Under the new rule 1.2 and 1.3 would read     low       Section 15.5 says that the split of the   Memory BIST gate-level check
       0x00 and 0x01.                                          revision applies from 2.0 and that the    (ID 0x524C_4210)
                                                               earlier releases counted from 0x01.

RV-12  The release table and section 1 named only    low       Both now list the held request, the       Documents only
       the sweep, and left out the stop's cycles               cycles around a stop and the reset
       and the reset trees.                                    trees.

RV-13  Section 15.3 quoted 424.4 um from a           low       The release record gives the floorplan    floorplan check of the release
       complete group, over the 340 um limit, and              check's distances of 2.0, where all 52    run
       nothing for 2.0.                                        groups are complete.

RV-14  Section 1 and section 12.1 give different     low       None needed: section 1 gives the          Documents only
       cell counts at freeze.                                  netlist at freeze, section 12.1 the one
                                                               that sized the outline. The release
                                                               record gives the cells of 2.0.

RV-15  "The other half if it is open" left out a     low       Section 6.1 now says "if it holds a       +test=rollback
       younger interval already ended.                         younger interval".
=====  ============================================  ========  ========================================  ==============================

The unit bench of RV-7 runs the interval unit alone, with a checker that
offers stores the lead has not made. With ``WATCHDOG`` at 1 the expiry
is acted on in the first cycle after the sweep, and the held request is
held again and starts after the next sweep. At 2 and 3 the request
starts first, and the offered store no longer runs the counter because
the flush stops the lead port. The specification does not give the cycle
in which an expiry is acted on relative to the count, so the bench takes
the further rollback from the cycle it observes and fails unless a flush
and a BIST request each meet one. A checker that keeps offering holds
the request again after every sweep while ``WATCHDOG`` is 1, a value
below the range that section 6.2 of the specification asks for.

The review also noted, outside the change, that section 3.2 gave the
index's port B 0.375 writes a cycle where section 13 bounds it at 0.25,
and the virus measures 0.251. The two figures describe different
traffic. 0.375 is the peak while a half drains at one entry a cycle and
the other fills at the rated rate, and 0.25 the long-run average, since
every entry is invalidated once. Both sections now say so. The virus of
run S14 gives 0.249 to 0.251 for the four ways over its window, 0.2503
on average, with a store rate there just above the rated one.

The testbench cases of 2.0 were written from the specification alone,
without the RTL. Their first run on the new RTL failed two
runs, both through the reference model, which took a write set up before
the rollback as started before it. The model now accepts either outcome
where the ports can't tell, and settles it from what follows.

10 Review of release 3.0
========================

The power changes of release 3.0 were reviewed from the specification,
the interface specification and a plan of the changes alone: the clock
gates of section 10.1, a write data register for each log bank (section
3.1 of the plan, later taken out, see RV3-11) and the clock slew bound.
The review worked a lookup against a store merge on one doubleword with
the write-back on each edge around the lookup, a drain, a rollback and a
discard in the cycle that a gated load would have served, the first edge
after each reset alone with an access in it, BIST and scan shift with the
new gates, and writes to two banks on consecutive edges with error
injection. It found no fault in the function for certain. Most findings
asked for a rule that the plan left to the reader, and each was settled
against the RTL as listed below.

======  ============================================  ========  ========================================  ==============================
Id      Failing case                                  Severity  Fix or reason for none                    Covered by
======  ============================================  ========  ========================================  ==============================
RV3-1   If ``bypass_word_q`` loaded on the history's  medium    No fault. The enable is ``history_ce``,   Every run of the testbench,
        own enable, a store probed on the edge of an            the register of ``write_ce_q`` one edge   mutant
        index write would compare against an older              later, so the bypass word loads on the    change_mutant_gate_index_bypass
        word, miss and map its doubleword twice.                same edge as its match flag. Section
                                                                10.1 names the enable.

RV3-2   If one gate on ``copy_valid`` loaded both     medium    No fault. The gate leaves each half its   +test=directed,
        halves' saved signatures, a lead two                    own load condition (the half of the       +test=rollback, mutant
        intervals ahead would compare the wrong                 copy), as section 10.1 says for every     change_mutant_gate_interval_copy
        signature and roll back for ever.                       group behind one gate.

RV3-3   If a queue behind a push-only gate shifted    medium    No fault. The invalidation queues, the    Every run of the testbench,
        on a pop, an entry would be invalidated                 drain's pending queue and ``waiting``     mutants
        twice and another never.                                are written at their tail pointer and     change_mutant_gate_index_queue,
                                                                never shift or clear.                     change_mutant_gate_drain_pending,
                                                                                                          change_mutant_gate_log_waiting

RV3-4   Lookup ``hit`` and ``bank`` now hold a stale  medium    No fault. Every reader of a gated stage   Every run of the testbench,
        1 in cycles without a lookup, which would               is qualified by the valid of its stage    mutants
        claim a bank again if read unqualified.                 (the claim by ``stage_valid[2]``, the     change_mutant_gate_lookup_stage_*
                                                                merge by ``stage_valid[5]``).

RV3-5   If ``INJECT``'s ARM sat behind the            medium    No fault. ARM stays on ``clk`` outside    +test=ecc
        configuration gate, the log write that                  the gate, because the log clears it.
        clears it would be lost and every later
        write corrupted.

RV3-6   With a write data register for each bank,     medium    Moot: the per-bank registers were taken   n/a
        the place of the injection flip and the                 out (RV3-11). The shared register takes
        readers of the shared register were not                 the flipped word on the issue edge as in
        stated.                                                 2.0.

RV3-7   A lookup accepted on the edge that starts     medium    Open. Not a change of 3.0: BIST starts    Not covered. No run of the
        BIST could have its index or log read taken             when the flush part has emptied the log   testbench accepts a lookup on
        by the macros' BIST ports.                              and the drain, and the start condition    the BIST start edge.
                                                                does not wait for lookups in flight.
                                                                Whether the BIST unit's first macro
                                                                access comes after such a lookup's reads
                                                                was not worked out here.

RV3-8   The release is a full-layer revision, so by   medium    Not done. The testbench of release 2.0,   +test=directed (reads 0x524C_4210)
        section 15.5 ``ID`` must read 0x524C_4220.              which this release keeps unchanged,
                                                                checks 0x524C_4210, so 3.0 keeps that
                                                                value (section 15.6).

RV3-9   ``reset_done`` must be cleared by the         low       It is cleared by ``rst_n`` alone and is   +test=reset_clk,
        synchronized ``rst_n`` only, and the gated              on ``clk``. Gated groups other than the   +test=reset_apb
        groups with reset values are not listed.                counts and configuration words have no
                                                                reset values.

RV3-10  The flop counts of the plan do not add up     low       The counts of section 10.1 are those of   Synthesis log of the release
        (the staging result of stages 3 to 5, 46                the netlist. The staging result of        run
        configuration flops).                                   stages 3 to 5 was already gated, and its
                                                                data now has a gate of its own.

RV3-11  The plan did not say where the four bank      medium    The placement put them in the bank        Global routes of runs R42 and
        registers stand; in the bank channels they              channels, and global routing overflowed   R43
        crowd wires already near their limit.                   by 140 and 98 tracks at the channel
                                                                mouths, so the change was taken out.

RV3-12  Section 3.1's "data pins change only when     low       Moot with RV3-11. Section 10.1 says       n/a
        the bank is written" is false in shift,                 "the valid of the stage before".
        and 10.1 said "the valid of its stage".
======  ============================================  ========  ========================================  ==============================

11 Review of release 3.1
========================

The metal-only change of release 3.1 and its patch were reviewed from the
specification, the interface specification and the plan of the change
alone (integration notes, sections 10 and 14). The review worked every
port's request on each edge around the start of a BIST request and around
a rollback by a mismatch and by a watchdog expiry, ``CTRL`` request pulses
in the same cycles, both resets in the middle of these, the spare groups
with their places and distances, hold on the new paths at the fast
corner, and the agreement of the documents. It found the logic of the
three gates equal to the rules of sections 5.2 and 6.1 and every slack of
the plan ample. The lookup port's gate rested on a flag whose set, clear
and reset no document gave, and neither rule had a covering run. Each
finding was settled against the RTL and the layout as listed below.

========  ==============================================  ========  ============================================  ==================================
Id        Failing case                                    Severity  Fix or reason for none                        Covered by
========  ==============================================  ========  ============================================  ==================================
RV31-1    The lookup port's gate reads the BIST request   high      Settled against the RTL and written into      bist_lookup (six BIST starts,
          flag (u_interval.flush_is_bist), but no                   section 5.2. The flag resets to 0, is set on  lookups at every offset), mutant
          document gave the edge that sets it, the edge             the edge that ends the cycle in which a BIST  change_mutant_ready_lookup_bist
          that clears it or its reset value. A flag that            request starts, and is cleared on the edge
          fell one edge before the march's hold, kept               on which BIST starts, when the mode of the
          the kind of the last request, fell on the edge            march already holds every port, or on the
          that acts on a mismatch while the lead port               edge that releases the lead port after a
          still waits, or had no reset would each break             mismatch. A rollback in the cycle in which
          section 5.2 or the ordering table.                        BIST would start leaves no drain, so both
                                                                    ports return together.

RV31-2    No run covered either new rule. A patch that    high      Two tests and an always-on check were added,  rollback_ready, bist_lookup, the
          took the rollback term from the output of                 written from the specification and run on     always-on check in every run,
          core_rollback instead of its data input would             the 3.0 RTL first, where they fail (run       timed gate-level runs of both,
          have left every port ready in the pulse cycle             record r25). The check fails any run in       mutants change_mutant_ready_*
          and passed every listed run.                              which a ready output is high while
                                                                    core_rollback is high, on the RTL and on the
                                                                    netlist.

RV31-3    The RTL adds the rollback term to each port's   medium    No fault. The three enables reach only the    equiv and rtl of the release run
          enable, while the layout gates only the ready             data inputs of core_lead_ready,
          registers' data inputs. If the enable had                 core_chk_ready and core_lkup_ready, and
          another reader, the RTL and the patched                   every acceptance inside the block reads the
          netlist would differ, and a lookup refused at             ready registers' outputs. Sign-off's equiv
          the port could be taken inside.                           check proves the patched netlist equal to
                                                                    the netlist synthesised from the 3.1 RTL.

RV31-4    The rollback term's inverter gains three NOR2   medium    No fault. The driver is an inv_2. Sign-off's  electrical and slack of the
          inputs about 180, 450 and 750 um west, about              electrical check finds no pin over its slew,  release run
          0.19 pF more. Release 1.3 broke a capacitance             capacitance or fanout limit at any corner,
          limit this way, and a slow edge would also                and the setup slack through the term is
          delay core_rollback and discard.                          1.185 ns at the slow corner in the metal
                                                                    stage's extraction.

RV31-5    The plan gave the new paths in the function     medium    The release record gives sign-off's worst     slack of the release run,
          mode only, from the metal stage's extraction,             slack of every check, mode and corner         change_paths.rpt of the metal
          without the other modes, the paths through the            against run S15, and the metal stage's        stage
          touched nets or a comparison with 3.0.                    report of the paths through every new net
                                                                    and the rollback term at both corners.

RV31-6    The largest distance to a complete group,       medium    The floorplan check gives 482.3 um to a       check-floorplan on the released
          which section 15.3 asks as a figure of a                  complete group, and 318.8 um, under the 340   layout
          changed layout, was not given. The groups                 um limit, to a group as placed. The nearest
          taken are the west half of lattice row 4, and             groups were kept, since the longer wires of
          the reviewer's estimate was about 484 um.                 a patch from g35 and g37 alone would leave a
                                                                    later fix in the port logic no closer. The
                                                                    free cells of g34 to g37 are listed in the
                                                                    spare list.

RV31-7    The documents disagreed on when the ports       medium    Sections 5.2, 6.2, 9.3 and 15.6 of the        Documents
          refuse: section 9.3 lacked the pulse cycle and            specification and sections 6.4, 8, 10.2 and
          the BIST request's hold, section 5.2 did not              14.1 of the integration notes now give the
          say when lookups return after a mismatch ends             same rule as the ordering table.
          the request, and the release table, section
          14.1 and section 6.4 of the integration notes
          worded the hold loosely.

RV31-8    The plan placed g34's cells ten sites east of   low       No fault. The places are those of the spare   check-floorplan (spare_places),
          where the reviewer's reading of the lattice               list written from the 3.0 layout, which the   handoff/rlb_spares.txt
          rule puts them.                                           floorplan check's spare_places test passed
                                                                    in run S15. The group stands at the free
                                                                    place nearest its lattice centre, which lies
                                                                    east of the rule's ideal because of the
                                                                    cells around it.

RV31-9    The plan gave no input for spare_g34_inv0, and  low       The table gives the NAND2's output as the     check-floorplan (spare_groups),
          an inverter left on its tie-low net would hold            inverter's input. The floorplan check fails   LVS and equiv of the release run
          the lookup port ready.                                    a taken cell with an open or tied input.

RV31-10   The plan had no list of masks to remake and no  low       Sections 14.4 and 14.5 of the integration     make handoff (mask comparison),
          views section.                                            notes give the masks from the per-layer       make handoff-compare
                                                                    comparison of the 3.0 and 3.1 GDS and what
                                                                    the chip keeps and redoes.

RV31-11   No antenna result was given for the flag's 950  low       The metal stage finds no antenna violation    antenna of the release run
          um net and the term's western branch.                     and cures any with metal alone, so no diode
                                                                    is added. Sign-off's antenna check passes on
                                                                    the released layout.

RV31-12   The plan did not say that the directed run and  low       Both benches read 0x524C_4221 (the            directed, gate-level memory BIST
          the gate-level BIST check now expect                      gate-level check takes it from section        check,
          0x524C_4221, or that VALUE is 0x21 in the RTL.            15.5), VALUE is 0x21, and section 10.2 of     change_mutant_revision_value
                                                                    the integration notes lists 3.0 and 3.1.

RV31-13   Section 6.2 did not say whether the watchdog    low       No fault. The counter is cleared on the edge  rollback_ready (expiry trials),
          counter runs in the pulse cycle, now that the             that acts on the rollback and does not run    watchdog_hold, tb_held_rollback
          checker port refuses in it.                               outside the normal mode, so it is 0 through
                                                                    the pulse cycle. Section 6.2 says so.

RV31-14   The lead core's loads now wait about 47 us      low       Section 8 of the integration notes gives the  Documents
          beyond the flush part of a BIST request, and              stall.
          the software notes did not say so.

RV31-15   Logic of the three gates.                       none      No fault. Each store port's data input        equiv of the release run
                                                                    becomes the former data and not the rollback
                                                                    term, and the lookup port's the former data
                                                                    and neither term.

RV31-16   A store or lookup offered in each cycle from    none      No fault. Each is taken up to the edge that   rollback_ready
          two before the pulse to one after, for a                  acts on the rollback and refused from the
          mismatch and an expiry.                                   pulse cycle on.

RV31-17   A lookup offered in each cycle from three       none      No fault. The last lookup latches its log     bist_lookup
          before a BIST request starts to the march.                read at least two edges before BIST takes
                                                                    the macros.

RV31-18   BIST requests pulsed before, in and after the   none      No fault. The patch touches no request        rollback_race, tb_held_rollback,
          cycle that acts on a rollback, and held                   register.                                     bist_lookup
          requests starting after the sweep.

RV31-19   rst_n or presetn asserted in the flush part,    none      No fault. Every ready register and the flag   reset_clk, reset_apb, timed
          the wait, the sweep and on a lookup's                     reset to 0, and no new net lies in the pclk   gate-level reset runs
          accepting edge.                                           domain.

RV31-20   Nearness of the groups taken and the cell and   none      No fault. Each group is the nearest complete  check-floorplan, frozen
          net counts.                                               one to its register, 48 groups stay
                                                                    complete, and the 24 nets match the cells.

RV31-21   Hold on the new paths at the fast corner.       none      No fault. 0.451 ns against the 50 ps target,  slack of the release run
                                                                    and no former path gets shorter.

RV31-22   The revision bits that change from 0x10 to      none      No fault. Exactly bits 0, 4 and 5 move.       check-floorplan (revision_cells),
          0x21.                                                                                                   directed

RV31-23   The cycle that section 5.2 calls the second     none      No fault. The specification, the ordering     bist_lookup
          after the request starts.                                 table and the plan agree.
========  ==============================================  ========  ============================================  ==================================
