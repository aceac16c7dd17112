.. ======================================================================
.. models.rst   Murphi models of the interval protocol and pipeline
.. ======================================================================

=====================================
Pipewort-RLB protocol models
=====================================

The ordering and replay rules of the log are model-checked before the RTL
of ``rlb_interval``, ``rlb_staging``, ``rlb_index`` and ``rlb_lookup`` is
written. Two Murphi models are kept in ``model/``. The interval model
(``interval.m``) covers the exchange between the store ports, the interval
unit, the index, the drain, the watchdog and the flush and BIST requests.
The pipeline model (``pipeline.m``) covers the store and lookup pipelines
edge by edge, with the tables of the Pipewort-RLB architecture plan,
section 4. Both are checked with Rumur by ``make model`` (``model/model.mk``),
which runs outside CI.

1 Interval model
================

1.1 Contents
------------

The lead core offers stores at any time the lead port is ready. Each store
waits in staging and is placed in the open half by a merge or a new entry.
A placed store is counted and folded into the lead signature, and its log
write takes effect later, as a separate step. The half is sealed when no
write of a placed store is pending.

The checker core runs the same program and may offer any store up to the
one the lead has not yet issued. Its store n is accepted only after lead
store n is placed. A store can be accepted corrupted, which stands for a
divergence, so the signatures of that interval differ. ``core_cut`` is
given when the checker has accepted the last store of a closed interval.
Both cores save their position there, and a commit retires the oldest saved
position. Positions are counted from the last commit point, so the state
does not grow with the program.

An interval ends by length, by a full set (early end), or by a flush or
BIST request. A closed interval is compared once its cut is given, it is
sealed and every older interval is compared. A match queues the half for
the drain. A mismatch discards the interval and every younger store,
restarts both cores from the oldest saved position and starts the index
sweep, during which the store ports are not ready. The drain writes each
entry over AXI in slot order, one write outstanding, and invalidates the
entry's index word when its response returns. The half is free when every
response has returned.

The watchdog expires at any step in which it runs. It runs while the
checker is owed a store, or while a checker offer is refused, except that
a refused offer does not count while the lead port is stopped by a request
or a sweep. An expiry is taken once every older interval has been compared,
and it rolls back the checker's current interval.

A flush or BIST request stops the lead port, waits until staging is empty,
ends the open interval and completes when both halves are free, no write
is outstanding and no expiry is pending. A BIST request then runs the BIST
and the index clear, with both store ports not ready. A rollback during a
request ends it rolled back once the sweep and any older drain have
finished.

The only message left between clock domains is the APB request. The
request is taken only while no request is busy, and any other event that a
unit does not expect (an expiry during a sweep or a BIST, a response for a
half that is not draining, a drain of a half with nothing to send) stops
the check with an error.

1.2 Size
--------

The model is checked at the size below. Store data is the parity of the
program position, so neighbouring stores differ and a re-executed store
carries its old data.

====================  =====  ===============================================
Item                  Value  Note
====================  =====  ===============================================
Addresses             2      Both on one index set
Ways                  2
Slots per half        2
Interval length       2      A merge counts as a store
Staging depth         1      Cut from 2 to keep the run under five minutes
Outstanding writes    1
Data per address      1 bit
====================  =====  ===============================================

1.3 Properties
--------------

The properties checked in every reachable state are listed below.

==================  =====================================================
Property            Check
==================  =====================================================
Ownership           An index word points at a slot of a taken half that
                    holds its address. A half opens only when no index
                    word, queued drain or outstanding write refers to it.
                    A response, a drain and a commit find their half in
                    the expected phase.
Data                With no matched half left and no write outstanding,
                    memory equals the image of every matched interval
                    applied in commit order.
Order               A committed interval starts exactly at the commit
                    point, and no restart or interval lies before it.
Messages            No unit receives an event that its state does not
                    expect.
Deadlock            No state without a change of state (stuttering). From
                    every state a state can be reached where no request is
                    busy, the lead port can accept and an interval has
                    just committed (liveness).
==================  =====================================================

2 Pipeline model
================

2.1 Contents
------------

One rule is one rising edge of ``clk``. Its inputs are chosen freely on
every edge: a store (address and one strobed byte), a lookup, an AXI write
response and the comparison outcome of the oldest sealed closed interval
(wait, match or mismatch). The store port accepts into a free staging
entry, and the lookup port accepts at most once in two edges.

A store probes index port A in order, behind any older store that has not
passed its compare step. The probe is latched on the next edge and
compared on the edge after, against the index as written up to that edge
(bypass 3). A store with an older allocation whose writes are not granted
by then probes again (stall 2). A miss
allocates the first free way counted from way (slot mod 2) and the next
slot of the open half, forms the entry, loads it into the merge buffer and
waits for its bank. Its log write and index write are latched on the edge
on which the bank grants the write. A hit in the open half is merged. When
its slot is in the merge buffer at the compare step, the entry is copied
into the store's own registers and no bank read is made (bypass 5 with the
copy rule). Otherwise the bank is read. The read is latched, captured and
decoded on three edges, and on the next the merge step takes the newest
copy in the merge buffer, or else the word held. The merged entry loads the
merge buffer and waits for its bank to grant the write-back. Every stage of
the merge path holds one store, so stores merge in order. A staging entry
stays valid and searchable until its writes have taken effect (stall 1).

A lookup registers the staging search and latches its probe on edge 1,
with the word written on that edge taken from the write data (bypass 3).
On edge 2 the hit slots go to the log, on edge 3 the banks latch the reads
and the youngest byte is chosen: staging (newest entry first), then the
younger half, then the older. Edges 4 to 6 only delay the response, so the
model checks it on edge 3. Banks serve lookup reads first, then the drain
read, then store writes and merge reads, oldest store first (rule 4).

The drain reads a matched half in slot order into a one-entry read-ahead
register and issues the AXI write on the next edge. A write response
updates memory and places the index invalidation in the queue of its way.
Port B of each way writes a new entry first and an invalidation otherwise.
A half is free when every response has returned. A mismatch discards the
open and closed halves and every store in staging, marks lookups in flight
as exempt (order free) and sweeps the index on the next edge, with both
ports not ready.

2.2 Size
--------

The model is checked at the size below. Each slot of a half has its own
bank, as in the plan's mapping, so half 0 has banks 0 and 1 and half 1 has
banks 2 and 3.

====================  =====  ===============================================
Item                  Value  Note
====================  =====  ===============================================
Addresses             2      Both on one index set
Ways                  2
Slots per half        2      One bank each
Staging depth         2
Merge buffer          1      Entries
Interval length       4      The least that holds two merges into different
                             slots of one open half
Stores per run        6      Lead stores, re-executed ones included
Bytes per address     2      One bit each. A single byte cannot show a lost
                             merge, since every merge would overwrite it.
Lookup addresses      1      Address 1 is the mirror of address 0
Outstanding writes    1
Invalidation queue    1      Entry per way
====================  =====  ===============================================

2.3 Properties
--------------

The properties below are checked.

==================  =====================================================
Property            Check
==================  =====================================================
Youngest bytes      Every byte that a lookup returns from staging or the
                    log equals the byte of the youngest store accepted on
                    or before the lookup's edge, and every byte it does
                    not return is already held by memory. Lookups in
                    flight during a rollback are exempt.
Data                With no matched half left and no write outstanding,
                    memory equals the bytes of every matched interval in
                    commit order.
Index               Every valid index word points at a slot that holds
                    its address.
Deadlock            From every state, a state can be reached where the
                    store budget is spent, staging is empty, nothing is
                    outstanding and every closed interval has drained
                    (liveness). Stuttering detection is off, because the
                    quiet end of a run repeats its state.
==================  =====================================================

3 Results
=========

Both models pass on 4 threads. The figures below are from the ``model``
target, run as ``make -f model/model.mk model`` in the work tree. It builds each model with ``rumur --threads 4``, compiles its C with
``cc -O2 -mcx16 -pthread`` and runs it with a time-out of 300 s. The run
time includes the liveness pass.

===========  =========  ===========  ========  ==========
Model        States     Rules fired  Run time  State size
===========  =========  ===========  ========  ==========
interval     4,332,486  19,525,592   136 s     190 bits
pipeline       864,928   3,807,674   221 s     355 bits
===========  =========  ===========  ========  ==========

The pipeline row is from the model with the compare taking the index
writes up to its own edge. It was built with ``rumur --threads 1`` and run
on one core shared with another job, so its run time is not comparable
with the interval row.

Every property was seen to fail on a broken variant. ``make
model-variants`` sets one switch constant to false in a copy of the model
and fails if the copy passes. The variants and the property each one broke
are listed below.

========  ================  =============================================  =====  ==================================
Model     Switch            Rule removed                                   Steps  Property that failed
========  ================  =============================================  =====  ==================================
interval  SEALED_COMPARE    Comparison waits for the seal                  9      Data
interval  RESTART_OLDER     Restart from the cut before the failed         28     Order
                            interval
interval  WATCHDOG_HOLD     Refused offers not counted while the lead      10     Messages (expiry during the sweep)
                            port is stopped
interval  WATCHDOG_ORDER    Expiry taken after older comparisons           12     Order
interval  FREE_AFTER_B      Half free only after every response            9      Ownership (index)
interval  FLUSH_ENDS        Flush or BIST request ends the open interval   8      Deadlock
pipeline  MERGE_COPY        Merge buffer entry copied at the compare step  15     Youngest bytes
pipeline  HOLD_STAGING      Staging entry kept until its writes land       12     Youngest bytes
pipeline  SAME_EDGE         Index write on the edge of the log write       4      Index
pipeline  SEAL              Comparison waits for the seal                  21     Data
pipeline  SEAL_TO_OPEN      New interval opens once the last is sealed     26     Youngest bytes
pipeline  EMPTY_WAITS       An interval with no store is never ended       22     Deadlock
========  ================  =============================================  =====  ==================================

4 What the models leave out
===========================

The interval model leaves out the end by a full half, which needs three
addresses and a length of three. That size ran past five minutes, so it
was cut to two addresses, a length of two, a staging depth of one and one
outstanding write. The end by a full half takes the same branch as the end
by a full set, and the pipeline model does not reach it either. The
signature is abstract (a corrupted checker store), and lookups, byte
strobes, ECC, AXI error responses, the fatal stop, both resets and the APB
handshake timing are not modeled.

The pipeline model leaves out flush, BIST, the watchdog and the checker
(the comparison outcome is free once a half is ready), ECC and the address
check as an error source, AXI errors, the index clear, and lookups to the
second address. It runs six stores, so a hazard that needs seven or more
stores in flight or in one run is not covered. Stall 2 is implemented but
never needed at this size. An allocation is never delayed, because each
slot of a half has its own bank, so removing the stall changed no result.
The index property held when a half is freed with the invalidation of its
last entry still queued, but at this size that queue empties within an
edge. At full size the specification should forbid reallocating a slot
whose old index word is still waiting for its invalidation.

5 Rules the specification must state
====================================

Writing the models required the decisions below. Each holds in the checked
models, and the ones marked with a switch were seen to fail without it.

1.  A new interval is opened only after the previous interval is sealed
    (switch SEAL_TO_OPEN). Without it a store of the closing interval can
    still be merging in staging while a younger store to the same
    doubleword is already written in the other half, and staging, which
    the lookup ranks first, holds the older byte. This is a sixth stall,
    not in the plan's list.
2.  A lookup latches which half is the younger with its probe. The ages can
    change before the log read, when the older half is freed and reopened.
3.  Both cores keep every restart point taken at a ``core_cut`` until the
    interval after it commits. A rollback of interval k restarts from the
    point of the cut of interval k-1, which is the oldest kept point
    (switch RESTART_OLDER), because the cut of interval k has already been
    given when its comparison fails.
4.  A watchdog expiry is acted on only once every older interval has been
    compared (switch WATCHDOG_ORDER). Otherwise the cores restart inside an
    interval that later commits, and its stores are committed twice.
5.  A refused checker offer does not run the watchdog while the lead port
    is stopped by a flush, a BIST or a sweep (switch WATCHDOG_HOLD). An
    owed store still runs it, so a diverged checker cannot stall a flush.
6.  While an expiry waits, the checker port is not ready and a flush or
    BIST request does not complete. A rollback cancels a waiting expiry.
7.  An interval with no store is never ended (switch EMPTY_WAITS). A store
    that finds no free way in an empty interval waits for the drain to
    free one. An empty matched half would never be released.
8.  When an interval ends after the checker has accepted its last store
    (an early end or a request), ``core_cut`` is given with the end.

6 Counterexamples and testbench cases
=====================================

The counterexamples found against the rules as first written are listed
below with the testbench case that must cover each. Interval length and
watchdog time are set over APB.

6.1 Merge while the next interval starts
----------------------------------------

Found with SEAL_TO_OPEN false. With an interval length of 4, stores to one
doubleword were accepted on edges 2, 6, 10, 16 and 19, the last three to
byte 0. The fourth store closed the interval and was still waiting for its
write-back when the fifth allocated the doubleword in the other half. A
lookup accepted on edge 23 returned the fourth store's byte from staging.

Testbench case: INTERVAL = 4. Five stores to one doubleword, byte 0 only,
with values 0x11 to 0x55, the fourth and fifth back to back, and a lookup
to that doubleword on every cycle that the lookup port is ready from the
fifth store's acceptance on. Expected: every lookup accepted on or after
the fifth store's edge returns 0x55 with mask bit 0 set, and memory holds
0x55 after a flush.

6.2 Merge buffer entry lost before the merge step
-------------------------------------------------

Found with MERGE_COPY false, and the case of the merge buffer hazard. X is
allocated on edge 5 with byte 1 and enters the merge buffer. The next store
to X (byte 0) finds X in the buffer at its compare step on edge 8 and skips
the bank read. A store to Y, another doubleword of the same set, allocates
on edge 12 and replaces X in the buffer. On edge 13 the merge step finds no
X and merges into the word it never read, so byte 1 is lost. The
plan's own form of the case, where Y enters the buffer by a merge that read
Y from its bank while the store to X skipped its read, is also reached.
With the copy at the compare step the model passes in both.

Testbench case: store X byte 1 (0xA1), X byte 0 (0xB0) on the next
accepted cycle, then stores to four other doublewords at the highest
accepted rate, so that X leaves the merge buffer before the merge step of
the second store, then a lookup of X. Expected: the lookup
returns 0xB0 and 0xA1 with mask 0x03, and after a flush memory holds both
bytes. The testbench repeats the case with the four other stores as merges
into entries already logged.

6.3 Watchdog while the ports are stopped
----------------------------------------

Found with WATCHDOG_HOLD false. After a rollback the checker offered its
next store, which was refused because the ports were not ready during the
sweep, and the watchdog expired a second time in the sweep. The same holds
during a BIST run.

Testbench case: WATCHDOG = 16, a checker that keeps offering stores during
a BIST request with an interval open. Expected: BIST completes with
BIST_DONE and BIST_PASS, ROLLBACKS and TIMEOUTS stay 0. A second run forces
a mismatch and keeps the checker offering through the sweep. Expected:
ROLLBACKS is 1 and TIMEOUTS is 0.

6.4 Watchdog before an older comparison
---------------------------------------

Found with WATCHDOG_ORDER false. With an interval length of 2 the checker
accepted both stores of interval k, then offered its next store before the
lead had issued it. The watchdog expired while interval k was not yet
sealed and the cores restarted at its start. Interval k then matched and
committed, and its stores were executed a second time.

Testbench case: INTERVAL = 2, WATCHDOG = 1, the lead stalled after two
stores while the checker offers its third store at once. Expected: the
interval of the two stores commits once, ``core_rollback`` follows it, and
memory receives each of the two stores exactly once.

6.5 Rollback to the latest cut
------------------------------

Found with RESTART_OLDER false. A mismatch of interval k is found after the
cut of interval k, and a restart from that cut skips interval k.

Testbench case: a corrupted checker store in the second interval of a run.
Expected: after ``core_rollback`` the lead and checker offer the first store
of that interval again, and memory ends with every store once.

6.6 Broken variants of the plan's own rules
-------------------------------------------

The other variants fail on the design review's cases and need no new
testbench case. SEALED_COMPARE and SEAL fail as in DR-2, SAME_EDGE as in
DR-4, HOLD_STAGING on the lookup against a merge in flight, FREE_AFTER_B on
a response that returns after its half was reused, and FLUSH_ENDS as in
DR-6. The testbench case for FREE_AFTER_B holds every AXI write response
for 200 cycles with INTERVAL = 2 and expects INDEX_ERR to stay 0.
