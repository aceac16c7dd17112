.. ======================================================================
.. spec.rst   Pipewort-RLB specification
.. ======================================================================

==========================
Pipewort-RLB specification
==========================

1 Design
========

Pipewort-RLB is the redo-log store buffer of a dual-redundant
flight-control processor. Two RV32IMFD cores run the same code, and the
checker core runs a fixed number of cycles (the slip) behind the lead core.
The block holds the lead core's cacheable stores until the checker core has
confirmed them, answers the lead core's loads from the held stores, and
writes every confirmed interval to memory over a 64-bit AXI4 write port.
Only the lead core's stores are kept. The checker's stores are folded into a
signature and then dropped.

The log follows the redo-log scheme of A Lightweight Hardware Architecture
for Intermittent Computing, sections 3.1 and 3.4. Stores go to a log instead
of memory, and the log is copied back to memory at a checkpoint. Here a
checkpoint is the end of an interval whose signatures agree. The log is
double-buffered in two halves, so one interval is copied back while the next
one fills.

The block is one flat level, ``rlb``, in IHP SG13G2. Its store, log and
AXI logic runs on ``clk`` at 120 MHz (8.333 ns), the clock of the memory
fabric, so the drain needs no clock crossing. The APB registers run on
``pclk`` at 40 MHz, asynchronous to ``clk``. The block holds about 31,000
standard cells (estimate) and 12 SRAM macros. Its ports, registers, log entry
format and ordering rules are given in Pipewort-RLB ports and registers,
which this document calls the interface specification.

The units of the RTL are listed below with their places in the floorplan.
Every unit is one module in one file.

=================  ==========================================================  ==================
Unit               Function                                                    Place
=================  ==========================================================  ==================
rlb_store_port     Input register and CRC-32 fold for one core (two            North-west
                   instances)
rlb_staging        STAGING_DEPTH-entry FIFO with an address search for         North-west
                   lookups
rlb_interval       Store counts, interval ends, seal, checker gating,          North-west
                   comparison, commit, rollback, flush and watchdog
rlb_index          Set hash, probes, tag compare, way allocation,              Index channel
                   invalidation queues, clear and sweep
rlb_log            Bank arbitration, SEC-DED encode, merge read-modify-write   Bank channels
                   and merge buffer
rlb_ecc_enc        SEC-DED encoder over 103 bits                               With each user
rlb_ecc_dec        SEC-DED decoder over 103 bits                               With each user
rlb_lookup         Lookup pipeline and youngest-byte merge                     North-west
rlb_drain          Read-ahead buffer, decode, AXI4 write master and            Bank channels and
                   outstanding FIFO                                            north-east
rlb_apb            APB slave on pclk and the pclk half of the handshake        North strip
rlb_regs           Registers and counts on the clk side                        North strip
rlb_bist           March C- over the twelve macros through their BIST ports    North strip
rlb_sram_1p512x64  Wrapper of one log macro                                    Log columns
rlb_sram_2p512x32  Wrapper of one index macro                                  Index rows
rlb_clock_gate     Wrapper of the kit's clock gate cell                        With its registers
rlb_sync           Two-flop synchronizer                                       With its receiver
rlb_revision       Revision cells of ``ID`` bits 7:0 (section 15.5)            North strip
rlb_reset_sync     Reset synchronizer with the test bypass                     North strip
=================  ==========================================================  ==================

The staging depth is set by the parameter ``STAGING_DEPTH``. Its pointers
wrap at a power of two, so the depth can be 8, 16 or 32 within the allowed
range of 8 to 32. The first synthesis at the planned depth of 16 gave
31,624 cells without buffers. At freeze, synthesis without timing
constraints gives 27,830 cells at a depth of 8 and 37,269 at 32, and the
flow's synthesis gives 31,177 at 16 (29,666 without buffers), so the depth
stays 16. The RTL is frozen from commit b80a90d on, and a later change of it
needs a reason from a report, a review or a failing test. One change was
made since, at commit 2b2d190, for the failing store figure. It forwards
the index writes that land after a store's probe into its compare
(section 2.1, and finding RF-2 of Pipewort-RLB design review). A second
change, with the reason "metal-only change provision", takes the revision
bits of ``ID`` from tie cells (section 15.5). A third change, for release
1.3 and made on metal alone (section 15.6), has the reason that a fault
handler which writes ``CTRL`` after a fatal drain stop, to save the log,
and then waits for ``FLUSH_BUSY`` to fall, waits until a reset: a
``CTRL`` write while ``FATAL`` is not 0 now takes neither request
(section 5.3). Release 2.0 changes the RTL, and is built on every
layer, for these reasons. A ``CTRL`` request whose pulse met a rollback,
its wait or its index sweep was lost, where section 5.3 lets a write be
ignored only while a request is busy or ``FATAL`` is set (Pipewort-RLB
design review, section 8). The cycles of a ``CTRL`` write around an AXI
error response were not defined (section 7.4). ``ID`` gives the revision
of 2.0 (section 15.5). The layout of 2.0 also has designed reset trees
(section 9.4). Release 3.0 changes the RTL for power, with the reason
from the power breakdown of release 2.0's workload run (run record R36 of
Pipewort-RLB layout runs): 2,597 of its 8,148 flops ran on the
free-running clock, and their clock pins alone took about 10 mW. The
clock gates of section 10.1 take most of them off it. Release 3.1 is a
change on metal alone over the base layers of 3.0 (section 15.6), for two
faults of 3.0 (Pipewort-RLB design review, finding RV3-7 and section
11). A lookup accepted around the start of BIST
could have its macro reads taken by the BIST ports, and the store and
lookup ports could be ready in the cycle in which ``core_rollback``
pulses, against section 6.1. ``ID`` also counts 3.0 from 3.1 on
(section 15.5). Release 3.2 is a change on metal alone over the base
layers of 3.1, for two faults of 3.1, each shown by a case of the testbench.
An ``INTERVAL`` write ended the interval already open, against section
2.2, and turning the watchdog on while a store was owed rolled the
interval back at once, against section 6.2. Release 3.3 is the change of
3.2 on the same base with its 18 spare flops on the scan chains, since
3.2 left them off and the block was no longer full scan (section 10.2).
At freeze the
scan-inserted netlist holds 745,312 um2 of standard cells in 31,165
instances beside 1,803,420 um2 of macros. The outline is set from these
figures in section 12.1.

2 Operation
===========

2.1 Stores
----------

Each core offers stores on its own valid and ready port. A store accepted
on the lead port enters the port's input register and then the staging
buffer, which it leaves in order. A store is placed when it is written into
the open half of the log, either as a new entry (a miss) or merged into the
entry that already holds its doubleword in that half (a hit). Stores can
arrive at one a cycle in bursts up to the staging depth. The sustained rate
is one store and one lookup every two cycles.

Lookups take index port A in every other cycle and store probes take the
cycles between them, so at the rated lookup rate a store is placed every
two cycles, and a store that has to probe again loses four cycles. The
index write of an allocation takes effect no earlier than eight cycles
after its compare step at that rate (seven without lookups), so by stall 2
of section 4.3 a store to the same index set among the next three stores
probes again. Stores that alternate between two or three doublewords
therefore lose four cycles at the start of every interval, where each of
them is allocated again in the new half. An interval end costs no cycle
when the next half is free, because that half opens on the cycle after the
end, before the next store's compare step.

The staging buffer only holds stores younger than every logged store. A
store that cannot be placed waits at the head of the staging buffer, and the
lead port stalls once the buffer is full. The input register and the
staging buffer together hold at most ``STAGING_DEPTH`` stores that are not
placed.

The checker port accepts its store n only after the lead's store n has been
placed. A checker store is folded into the checker signature when it is
accepted and is not kept.

A store with a zero strobe is accepted, counted, folded and placed like any
other. When it allocates an entry, that entry drains as a write with
``m_axi_wstrb`` zero.

2.2 Intervals
-------------

An interval is a run of lead stores in placement order. It opens with its
first placed store, and both signatures are preset at that point. An
interval ends at the first of these events:

* ``INTERVAL`` lead stores have been placed. A merge counts as a store. The
  value is taken when the interval opens, and 0 acts as 1.
* A store cannot be placed because the open half is full (1024 entries) or
  because all four ways of its index set are taken. The interval ends early
  at the store placed before it, the store that could not be placed opens
  the next interval, and ``EARLY_ENDS`` counts.
* A flush or BIST request ends the interval at its last placed store
  (section 5).

An empty interval is never ended. A store that opens an interval and still
finds every way of its set taken waits in the staging buffer until the drain
frees a way of that set.

The checker's interval ends after the same number of checker stores as the
lead's interval holds, whichever event ended the lead's.

The log holds at most two intervals, one in each half. While both halves
are taken, the next interval's stores wait unplaced in the staging buffer.
A half becomes free when every entry of its drained interval has had its
write response, or when its interval is discarded.

2.3 Signatures
--------------

Both signatures are CRC-32 with the IEEE 802.3 polynomial in reflected form
(0xEDB88320). Each is preset to all ones at the start of every interval and
is never inverted at the end. One store folds 104 bits into it, least
significant bit first, in this order:

* address bits 31:0 with bits 2:0 forced to zero,
* data bits 63:0 with every byte whose strobe bit is low taken as zero,
* strobe bits 7:0.

The fold is the same as the standard byte-wise CRC-32 over the 13 bytes
(address, data and strobe, each least significant byte first) without the
final inversion. For example, the single store with address 0x8000_1234,
data 0x0123_4567_89AB_CDEF and strobe 0x0F gives the signature 0x1954_EDF9.
A second store with address 0x8000_1238, data 0xFFFF_FFFF_FFFF_FFFF and
strobe 0xFF then gives 0x0E98_1DE7.

The lead signature takes a store when the store is placed, using the
store's own address, data and strobe. A merge folds the store, not the
merged entry. The checker signature takes a store when it is accepted.

2.4 Interval ends at the checker
--------------------------------

``core_cut`` pulses exactly once per interval. It is high in the cycle after
the edge that accepts the checker's last store of the interval, and the
checker port is not ready in that cycle, so the checker's next store cannot
be accepted before the pulse. With the accepting edge as edge 0,
``core_cut`` is high and ``core_chk_ready`` is low when sampled at edge 1,
and the checker's next store is accepted at edge 2 at the earliest.

An early end or a flush can be decided only after the checker's last store
of the interval has been accepted, when the checker has caught up with the
lead's placed stores. ``core_cut`` then pulses in the cycle after the end is
decided. It still comes before the checker's next store, because that store
waits for the lead's next store to be placed.

Both cores take their restart point at the ``core_cut`` pulse, that is at
the boundary between the checker's last store of the interval and its next
store. After a rollback of interval k, both cores restart from the state
saved at the ``core_cut`` of interval k-1, or from reset when interval k is
the first since reset. The cut of interval k has already been given when
its comparison fails, so the cores keep every restart point until the
interval after it commits, and a rollback restarts from the oldest point
kept. An interval with no store is never ended, and a store that finds no
free way in an empty interval waits for the drain to free one.

2.5 Seal and comparison
-----------------------

A half is sealed once the log and index writes of every store placed in it
have taken effect. Merges still in flight keep a half from being sealed.
When the checker has sent the last store of the interval and the half is
sealed, the two signatures are compared once.

The comparison also waits for a cycle that follows no placement by the
lead, because every placement copies the lead signature. With the edge at
which ``core_cut`` is sampled high as edge 0, ``core_commit`` or
``core_rollback`` is sampled high at edge 3 at the earliest when
``core_cut`` comes with the checker's last store, and at edge 2 at the
earliest when the end is decided after that store, by a flush for example.
A lead that places a store in every cycle holds the comparison until the
last store of its next interval is placed, so the delay has no fixed bound
and can reach the ``INTERVAL`` of that interval in cycles.

On a match ``core_commit`` pulses, ``COMMITS`` counts and the half drains.
On a mismatch the interval is rolled back (section 6).

2.6 Drain
---------

A matched half drains in slot order, one single-beat AXI4 write for each
entry. The write address is the entry's doubleword address shifted left by
three, the data is the entry's corrected data and the byte strobe is the
entry's strobe. At most 8 writes are outstanding. Address and data of one
write may be sent in either order. The drain reads entries ahead into a
four-entry buffer, using bank cycles that lookups leave free, and decodes
them on the way out.

The index entry of a drained slot is invalidated only after the write's
response has returned with OKAY or EXOKAY. Until then a lookup still finds
the entry. The set and way of every outstanding write wait in the drain's
outstanding FIFO and then in a short queue per way, where the invalidation
waits behind every new entry that the way's port B takes meanwhile. The
time from the response to the invalidation therefore has no fixed bound. A
half is free for reuse only when all its entries have had their responses.

The drain runs at one entry a cycle when the fabric accepts one write a
cycle and returns each response within 5 cycles of its write, counted from
the edge that takes the write to the edge that takes its response. A write
holds one of the 8 outstanding places from the cycle that decides it to the
edge after its registered response, so a response time of T cycles above 5
gives 8 writes per T + 3 cycles.

2.7 Lookups
-----------

A lookup carries a doubleword address. It searches the store input register
and the staging buffer (newest entry first), then the open half, then the
closed half while its entries are still in the index. For every byte the
youngest value found is returned, and the mask marks the bytes found. The
response is valid at most 7 cycles after the accepting edge. The error flag
is set when an uncorrectable entry was met, and data and mask then carry no
meaning. Lookups are answered in order and are accepted at most once every
two cycles, so a lookup never waits for a log bank.

The outcome of a lookup that meets a store, a merge, an allocation or a
drain of its own doubleword is given in the interface specification,
section 4.

3 Memories
==========

3.1 Log
-------

The log is eight single-port 512x64 macros
(``RM_IHPSG13_1P_512x64_c2_bm_bist``), paired into four banks with a
128-bit entry each. Macro 0 of a bank holds entry bits 63:0 and macro 1
holds bits 127:64. The entry format is given in the interface specification,
section 3. It holds the data, the doubleword address, the union of the
merged strobes, the index way that maps the entry and 8 SEC-DED check bits
over those 103 bits.

Banks 0 and 1 form half 0, and banks 2 and 3 form half 1. Slot n of a half
(0 to 1023) is row n/2 of the half's bank n mod 2, so consecutive slots
alternate banks and the drain reads both banks in turn. A half holds 1024
entries.

3.2 Index
---------

The index is four two-port 512x32 macros
(``RM_IHPSG13_2P_512x32_c2_bm_bist``), one for each way. An index word
holds a valid bit (bit 31), a 20-bit tag (bits 30:11) and an 11-bit slot
(bits 10:0, half, bank and row). The tag is the upper 20 bits of the
doubleword address (byte address bits 31:12). The set is the lower 9 bits
of the doubleword address folded with the tag::

    set = dw[8:0] ^ dw[17:9] ^ dw[26:18] ^ {7'b0, dw[28:27]}

Here ``dw`` is the doubleword address (byte address bits 31:3). Set and tag
give back the whole address. Two addresses fall on one set when their
folds are equal, which lets a test fill a set on purpose.

Port A of every way serves reads, lookup probes first and store probes in
the remaining cycles. Port B of each way is addressed and arbitrated on its
own and serves writes, new entries first and invalidations in the remaining
cycles. A new entry takes the first free way counted upward from way
(n mod 4), where n is its slot within the half. This spreads the writes over
the four macros.

Two rates of port B follow from the rated rates. While one half drains at
one entry a cycle (section 2.6) and the other fills at one store every two
cycles, the four ways take 0.5 new entries and 1.0 invalidations a cycle,
so each way's port B carries about 0.375 writes a cycle. This peak lasts
only while a half drains, at most 1024 cycles. Every entry is invalidated
once, after its write response, so over a long run the invalidations come
no faster than the new entries, and each way's port B averages at most
0.25 writes a cycle. Section 13 bounds the power virus by this average.

After reset and after BIST the index is cleared. The clear takes 512 cycles
and writes all four ways of one set in each cycle.

3.3 Macro wrappers
------------------

Every macro sits behind a wrapper module. ``A_DLY`` and ``B_DLY`` are tied
to 1. The BIST clock pins take ``clk``. The BIST ports of the macros are
used only by the BIST unit, and the wrappers select them with the macro's
BIST enable pin. The log wrapper drives the BIST read enable (``A_BIST_REN``) only in
a BIST read, because an idle port whose read enable is high takes 0.35 pJ
on each clock edge. The functional port's ``A_REN`` stays the inverse of
the write enable. The same change there would save about 0.2 mW of idle
energy on the workload run, but sign-off's power estimate multiplies the
duty cycles of ``A_MEN``, ``A_WEN`` and ``A_REN`` as if they were
independent, and would credit it with about 12 mW that the macros do not
save.

4 Pipelines
===========

4.1 Lookup pipeline
-------------------

The lookup pipeline takes seven edges, numbered from the accepting edge as
edge 0, as below.

====  ================================================================================
Edge  Lookup step
====  ================================================================================
0     Request registered at the west edge. Set hash formed and probe address sent to
      index port A. Staging and input register searched.
1     Index macros latch the probe. Staging search result registered.
2     Index words captured beside the macros, tags compared, hit slots sent to the log
      banks.
3     Log macros latch the reads (at most one entry from each half).
4     Log data captured in the bank channels.
5     SEC-DED decode and address check registered at the merge.
6     Youngest byte of each lane selected and the response registered at the output.
====  ================================================================================

The response is registered at edge 6, so the core samples it at edge 7,
which is the bound that the interface specification gives. A lookup reads at
most one entry from each half, because a doubleword has at most one entry
in each half.

4.2 Store path
--------------

A store leaves the staging buffer by an index probe. Its steps are given
below, with p the edge that registers the probe.

=======  =====  ============================================================================
Step     Edge   Store path
=======  =====  ============================================================================
Probe    p      The oldest staging entry is hashed and its set sent to index port A, in a
                cycle that no lookup probe takes.
Latch    p+1    Index macros latch the probe.
Compare  p+2    Index words are captured and the tags compared. A miss is given a way and
                the next slot of the open half. A hit in the open half is looked up in the
                merge buffer, and when its slot is there the entry is copied into the
                store's own pipeline registers.
Write    grant  For a miss, the log write and the index write are latched on the edge on
                which the bank grants the log write.
Read     grant  For a hit whose slot was not in the merge buffer, the entry is read from its
                bank and captured on the next edge.
Merge    after  The entry is decoded, the store's strobed bytes are laid over it, its strobe
                is joined with the store's, and the result is encoded and written back at
                the bank's next write grant. The written entry enters the merge buffer.
=======  =====  ============================================================================

A hit in the closed half is not merged. It is placed as a miss in the open
half, and lookups then find the two entries and take each byte from the
younger one. The merge buffer holds the last four entries of the open half
that were written or merged, decoded, with their slots.

4.3 Stall and bypass rules
--------------------------

The pipelines have exactly these stalls and bypasses.

1. A staging entry stays valid and searchable until its log write (for a
   merge, its write-back) and its index write have taken effect.
2. A store probes again when an older store to the same index set has an
   index write that takes effect after the store's compare step.
3. When a probe and an index write meet on one set in the same cycle, the
   content of the written way is taken from the write data, because the
   macro's read of a word being written is undefined. A store also takes
   the index writes that take effect on the two edges after its probe is
   latched, so its compare step sees the index as it stands at the end of
   that step. A lookup takes only the write on the edge that latches its
   probe, so an entry invalidated after a write response is still found by
   a lookup accepted on the response edge.
4. Log banks serve lookup reads first, then drain reads, then store writes
   and merge reads.
5. At the compare step, when the hit slot is found in the merge buffer, its
   entry is copied into the store's own pipeline registers and is treated
   as the word read, and the bank is not read. At the merge step a newer
   copy of the slot in the merge buffer, or a write-back to the slot still
   in flight, takes precedence over the word read. A merge therefore never
   uses stale or unrelated register contents.

A sixth rule was found by the pipeline model (section 4.4).

6. A new interval is opened only after the previous one is sealed.
   Otherwise the last store of the closing interval can still be merging
   in staging while a younger store to the same doubleword is already
   written in the other half, and a lookup, which ranks staging first,
   would return the older byte.

A lookup also records, with its probe, which half is the younger, since
the older half can be freed and opened again before the log read.

The ordering outcomes that follow from these rules are listed in the
interface specification, section 4.

4.4 Models
----------

Two Murphi models check these rules and the interval protocol before the
RTL of ``rlb_interval``, ``rlb_staging``, ``rlb_index`` and ``rlb_lookup``
is written. They are run by ``make model`` and are not part of CI. The
interval model covers stores, interval ends, checker gating, comparison,
drain, discard, rollback, flush and the watchdog, with the signatures
reduced to a match or a mismatch. The pipeline model follows the store and
lookup pipelines cycle by cycle, with the tables above and only the stalls
and bypasses of section 4.3. Both run at the smallest size at which requests
collide: two addresses on one set, two ways, two slots per half, a staging
depth of two and a merge buffer of one. They check data, order and
deadlock. They leave out CRC, ECC, AXI and APB timing and BIST. Their
contents, results and the cases cut from them are given in Pipewort-RLB
protocol models. Each counterexample that they found is a case of the
testbench.

5 Flush and BIST requests
=========================

5.1 Flush
---------

Writing 1 to ``CTRL`` bit 0 requests a flush and sets ``FLUSH_BUSY``. The
lead store port then stops accepting (ready low). Every store already
accepted, in the input register and in the staging buffer, is placed. The
open interval then ends at its last placed store, if it holds at least one
store. If the open interval is empty, nothing is ended. The checker port and
the lookup port keep working, so the checker can send the rest of the
interval.

The request completes, and ``FLUSH_BUSY`` falls, only when the staging
buffer and both halves are empty and every AXI write response has returned.
The lead port is then released.

When a comparison during the flush finds a mismatch, the request ends with
``FLUSH_ROLLED_BACK`` set, on the edge that acts on the mismatch. The lead port is released once the index sweep
and any older drain have finished, and ``FLUSH_BUSY`` falls at the same
time. Software repeats the request.

5.2 BIST
--------

Writing 1 to ``CTRL`` bit 1 requests BIST and sets ``BIST_BUSY`` and
``FLUSH_BUSY``. The request first acts as a flush, during which the lead port
stops. The checker port keeps accepting until the last interval has been
compared. Both store ports are then held not ready through BIST and the
index clear that follows it.

The lookup port takes no lookup from the second cycle after the request
starts until the index clear after BIST ends. A request starts in the
cycle in which its request register pulses, or, if it was held by a
rollback, in the first cycle after the sweep (section 5.3). A lookup
accepted before then responds as usual. Its last macro read is latched
on its edge 3 (section 4.1), and BIST takes the macros' BIST ports no
sooner than seven edges after the request starts, because the flush part
settles for four cycles, then places and waits for at least one cycle
each. No accepted lookup therefore meets the march. The port is held
from the start, not from the end of the flush part, because the end is
known only in the cycle in which BIST starts. A lookup accepted on the
next edge would latch its index read one edge later, when the BIST
enables are already high. Through
release 3.0 the port stayed ready until the flush part completed, and
such a lookup had its index read taken by the BIST ports (Pipewort-RLB
design review, RV3-7).

The hold comes from the BIST request flag (``u_interval.flush_is_bist``),
which is 0 after ``rst_n``. It is set on the edge that ends the cycle in
which a BIST request starts. It is cleared on the edge on which BIST
starts, when the mode of the march already holds every port, or, if a
mismatch or an expiry ends the request in its flush part, on the edge on
which the lead port is released after the sweep and any older drain.
Lookups are then taken again with the lead's stores. If a rollback is
acted on in the cycle in which BIST would start, BIST does not start and
the flag is cleared on that edge. Both halves are then empty and no drain
is left, so the lead port and the lookup port are released together after
the sweep. A mismatch during the flush part ends the request as in
section 5.1, and BIST does not start. ``BIST_BUSY`` then falls with
``FLUSH_BUSY``, and ``BIST_DONE`` stays 0.

BIST runs March C- at 120 MHz on all twelve macros through their BIST
ports:

* any(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), any(r0).

The march writes solid words, so the all-zero and the all-one background
are both applied within one pass. The two-port index macros are written
through their port B BIST pins and read through their port A BIST pins.
The twelve macros are marched together, so a macro sees 5,120 operations
(2,560 writes and 2,560 reads) and the march takes about 5,120 cycles.

At the end ``BIST_DONE`` is set, ``BIST_PASS`` is set when no macro failed,
and ``BIST_FAIL`` has one bit for each failing macro. The index is then
cleared again, both halves are empty, and ``BIST_BUSY`` falls after the
clear. The log's contents after BIST are undefined and unreachable, since
no index entry maps them.

5.3 Request rules
-----------------

How ``CTRL`` writes are taken while a request is busy, and when the status
fields of a request are cleared, is given in the interface specification,
section 2. A write that finds no request busy and ``FATAL`` at 0 is always
taken, also while the store ports are held for a rollback.

The request registers of the ``clk`` side (``u_regs.flush_request`` and
``u_regs.bist_request``) pulse in the cycle after the ``clk`` side performs
the write. A pulse that comes in the cycle in which a mismatch or a
watchdog expiry is acted on (the cycle before ``core_rollback`` pulses),
or later while the rollback waits and its index sweep runs (section 6.1),
is held. The request is then taken as usual: ``FLUSH_BUSY``, and
``BIST_BUSY`` for a BIST request, rise at once and the fields that a
taken request clears are cleared at once. It starts in the first cycle in
which the ports are no longer held for the sweep, as if it were written
then, unless a further rollback is acted on in that cycle, which holds it
again in the same way. As for a request written in a normal cycle, the
lead port can still accept a store in the cycle in which the request
starts, and the flush places it. The rollback is ordered ahead of the
request, so its discard does not end the request with
``FLUSH_ROLLED_BACK``, and the discarded stores, which the cores send
again after their restart, are not part of the flush. A mismatch or a
watchdog expiry after the request has started ends it as in section 5.1.
A held request was decided on ``FATAL`` when its write was performed, so a
fatal stop during the sweep does not cancel it: it starts after the sweep
and stays busy until ``rst_n``, like any request taken before a stop. The
index clear after ``rst_n`` holds no request, because the access waits at
the APB side until the clear ends (section 9.1). Before release 2.0, a
pulse that met a rollback or its sweep was lost.

After a fatal drain stop (section 7.4) the halves never empty,
so a flush or BIST request could not complete before ``rst_n``. A write to
``CTRL`` while ``FATAL`` is not 0 therefore takes neither request:
``FLUSH_BUSY``, ``BIST_BUSY`` and every other status field stay as they
are, and software reads ``FATAL`` to learn why. A request taken before the
stop stays busy until ``rst_n``, as in release 1.2. The ``clk`` side decides
on a write in the cycle in which it performs it, from ``FATAL`` as it
stands in that cycle: a write performed in the cycle at whose end the stop
sets ``FATAL`` is taken, and one performed in any later cycle is not. The
interface specification, section 4, lists both cases. Before release 1.3,
such a write was taken and stayed busy until ``rst_n``.

The cycle in which the ``clk`` side performs a write is not seen at the
ports, since the access crosses to ``clk`` through a two-stage
synchronizer. At the ports, a ``CTRL`` write whose APB access overlaps
the stop may therefore be taken or refused, and the exact rule is checked
at the request registers. Software that waits for a request reads
``FATAL`` with each ``STATUS`` poll and stops waiting once it is not 0.
After a stop only ``rst_n`` ends the busy state of a request taken before
it, and every store not yet drained is then lost (section 9.1).

6 Rollback and watchdog
=======================

6.1 Rollback
------------

When the signatures of an interval differ, the interval and every younger
store are discarded. These are the other half if it holds a younger interval, the staging
buffer and the input registers. ``core_rollback`` pulses and ``ROLLBACKS``
counts. The store and lookup ports are not ready from the cycle in which
``core_rollback`` pulses until the index sweep ends, for a mismatch and
for a watchdog expiry alike. The ready outputs are registers, so their
data inputs take the rollback term of the cycle before the pulse. A
store or lookup accepted on the edge that acts on the rollback, which
ends that cycle, is taken: the store is discarded with the younger
stores, and the lookup responds. Through release 3.0 a port could be
ready in the cycle of the pulse (Pipewort-RLB design review, section
11). The rollback first
waits at least eight cycles, and until no lookup or log access is in
flight, so that the lookups already accepted finish. The sweep then reads and rewrites one set a cycle, 512 cycles in all, and
invalidates every entry whose slot is in a discarded half. An interval that
matched earlier and is draining keeps draining.

Lookups accepted before ``core_rollback`` still respond. Bytes of
discarded stores may or may not appear in their responses. Both signatures
are preset, and the cores restart as section 2.4 gives.

6.2 Divergence watchdog
-----------------------

A core that stops storing would otherwise hold both cores for good. The
watchdog counter runs in either of these conditions:

* the checker is owed a store, which means the lead has placed stores that
  the checker has not sent, and no checker store is accepted,
* ``core_chk_valid`` is high and the store is refused while the lead holds
  no accepted store that is still to be placed, that is, while the lead
  port's input register and the staging buffer are empty.

The counter restarts on every accepted checker store. It is cleared by a
rollback and is held while the store ports are held not ready by an index
clear, a rollback's wait and sweep, or BIST, and it is held in the cycle in which
``core_rollback`` pulses. A refused checker store does not run it
while the lead port is stopped by a flush, a BIST request or a sweep, but a
store owed to the checker still does, so a diverged checker cannot stall a
flush. An expiry is acted on only once every older interval has been
compared, because the cores would otherwise restart inside an interval
that later commits. While an expiry waits, the checker port is not ready
and a flush or BIST request does not complete. A rollback cancels a waiting
expiry. When it reaches ``WATCHDOG`` (in ``clk``
cycles, 0 turns the watchdog off) the checker's current interval is
treated as mismatched. That interval and every younger store are discarded,
``core_rollback`` pulses, and ``ROLLBACKS`` and ``TIMEOUTS`` count.

The cycle of the ``core_rollback`` pulse of an expiry at a steady
``WATCHDOG`` value, when no checker store is accepted from edge 0 on, is
given below.

=========================  ==============================================  ===================
Cause                      Edge 0                                          ``core_rollback``
                                                                           high at edge
=========================  ==============================================  ===================
Store owed to the checker  The edge that accepts the lead store, with      ``WATCHDOG`` + 8
                           the checker caught up before it and the store
                           placed without a wait
Refused checker store      The first edge on which the store is offered,   ``WATCHDOG`` + 2
                           with the lead's input register and staging
                           buffer already empty
=========================  ==============================================  ===================

Each cycle that the owed store waits to be placed, for a lookup's probe for
example, delays the pulse by one cycle. A refused store offered on the edge
after the checker's previous store was accepted counts from the edge that
accepted that store.

A new ``WATCHDOG`` value, compared with the running count, first decides
an expiry in the third cycle after the ``clk`` edge on which the register
takes it, the cycle that ends on edge 3 with that edge as edge 0. The two
cycles before are decided by the old value. The count also runs while
``WATCHDOG`` is 0.

``WATCHDOG`` must be set longer than the cores' slip and longer than the
delay of a comparison after ``core_cut`` (section 2.5), because the
checker is owed the lead's stores and not ready while a comparison waits.
A checker store refused while the lead's next store waits for a free half
does not run the counter, so the fabric's speed does not enter. The reset
value of 4096 cycles covers a slip of up to 4,000 cycles at the reset
``INTERVAL`` of 256.

7 Errors
========

7.1 SEC-DED
-----------

Every log entry carries 8 check bits over its 103 data, address, strobe and
way bits, and every log read is decoded. A single-bit error is corrected on
the way out and ``CORRECTED`` counts. The entry in the macro is not
rewritten. An uncorrectable entry is never returned as good data and never
written to memory, and ``UNCORRECT`` counts. The counts count reads, so an
entry read twice counts twice. A read that the merge buffer serves is not a
log read.

A lookup that meets an uncorrectable entry returns with its error flag set.
A merge into an uncorrectable entry lays the store's bytes over it and
writes it back poisoned, with check bits 0 and 1 inverted relative to the
correct code, so every later read decodes it as uncorrectable. The merge
buffer keeps the poison with the entry. The drain stops on an uncorrectable
entry (section 7.4).

7.2 Error injection
-------------------

``INJECT`` flips one or two chosen bits of the next log write, an
allocation or a write-back, and its ARM bit is then cleared. When bit A
and bit B are equal and both enabled, that bit is flipped once. The flips
are applied to the word sent to the macro only. The merge buffer keeps the
entry as merged, so a merge into the slot while it is still among the
last four entries written uses that clean copy and writes back good check
bits. A merge that comes after four other writes have pushed the slot out
of the merge buffer reads the bank and meets the error.

7.3 Index errors
----------------

Every log read checks the entry's decoded address against the address that
the index gave. A mismatch counts ``INDEX_ERR``. A lookup treats the entry
as a miss in that half. A store treats it as a miss, is placed in the next
slot of the open half, and its index write replaces the word that pointed
at the wrong entry. No injection reaches this path, because ``INJECT`` acts
on log writes only and a flipped address bit is corrected or found
uncorrectable first.

7.4 AXI errors and fatal stop
-----------------------------

An SLVERR or DECERR response counts ``AXI_ERR`` and stops the drain with
``FATAL`` = 2. An uncorrectable entry read by the drain stops it with
``FATAL`` = 1 and is not written. ``FATAL`` keeps the cause of the first
stop. Where both causes meet on one edge, the uncorrectable entry wins and
``FATAL`` = 1, so ``FATAL`` never reads 3. After a stop no further write is issued until ``rst_n``.

The drain registers each write response on the edge that takes it
(``m_axi_bvalid`` and ``m_axi_bready`` high), and an error response sets
``FATAL`` on the next edge. An uncorrectable entry sets it on the edge
that ends the cycle in which the drain reads it at the head of its
buffer. The stop is the edge that sets ``FATAL``. A ``CTRL`` write that
the ``clk`` side performs in the cycle ending on the edge that takes an
error response, or in the cycle after it, is performed before the stop
and takes its request (section 5.3). A write performed in any later cycle
is performed after the stop and takes none. The drain decides to issue a
write in the cycle before ``m_axi_awvalid`` rises, so a write whose
``m_axi_awvalid`` rises on the stop edge itself was issued before the
stop. It completes, and its response is taken, as usual.
``m_axi_bready`` stays high, and the responses of writes already issued are
taken as usual. The index word of the failing entry stays valid, so
lookups still find it.

After a fatal stop the block must be reset with ``rst_n``. Until then the
halves do not free, even once every write issued has had its response, and
the lead port stalls once both are taken. The watchdog, if on, rolls back
only while placed stores are owed to the checker. A checker that has caught
up is refused while the lead's next store waits in staging, and it waits
until ``rst_n``. A ``CTRL`` write after the stop takes no request (section
5.3), so a flush or BIST request is neither started nor left busy by it.

8 Registers and counts
======================

The register map is given in the interface specification, section 2. Every
register access except a read of ``ID`` is carried to the ``clk`` side by a
four-phase level handshake with held address and data, and completes when
that side answers. A read of ``ID`` and an access to an address outside the
map are answered by the ``pclk`` side alone. Configuration (``INTERVAL``,
``WATCHDOG``, ``INJECT``) is held on the ``clk`` side, so a read returns the
value in force.

Every count is 16 bits, saturates at 0xFFFF and is cleared by a write of
any value. They count these events:

* ``CORRECTED``, a log read that corrected a single-bit error,
* ``UNCORRECT``, a log read that met an uncorrectable or poisoned entry,
* ``INDEX_ERR``, a log read whose address did not match the index,
* ``ROLLBACKS``, a rollback, timeouts included,
* ``EARLY_ENDS``, an interval ended by a full half or a full set,
* ``AXI_ERR``, an SLVERR or DECERR write response,
* ``TIMEOUTS``, a rollback caused by the watchdog,
* ``COMMITS``, an interval whose signatures matched.

9 Resets
========

9.1 Reset of the clk domain
---------------------------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``clk``. It is also the reset of the memory fabric's AXI
port, so an outstanding write is dropped on both sides together.

``rst_n`` alone clears the log state, the staging buffer, the counts, the
interval state, the signatures and the AXI port state, and returns
``INTERVAL``, ``WATCHDOG`` and ``INJECT`` to their reset values. Every store
not yet drained is lost, so software flushes before a planned reset. After
the release the index clear runs for 512 cycles, with all four ways written
at once, and the store and lookup ports stay not ready until it ends. No
write is issued on AXI before a store has been placed, compared and
committed.

The APB side keeps running. An access that needs the ``clk`` side and has
not been answered waits with ``apb_pready`` low while ``rst_n`` is
asserted and through the index clear. An access whose answer the ``pclk``
side has already taken through its synchronizer when ``rst_n`` is
asserted completes as usual, during ``rst_n``, and is not served again.
A request still high when the ``clk`` side leaves reset is served then,
even if that side had served it before the reset cut off its answer.
Serving a write twice leaves the same value, and the reset has already
cleared the counts and any request that the first write started, with
one exception. A ``CTRL`` write refused after a fatal stop and served
again after the clear meets ``FATAL`` cleared, so it takes its request
then, and a BIST request holds the ports through BIST.

9.2 Reset of the pclk domain
----------------------------

``presetn`` is asserted asynchronously and released through a two-stage
synchronizer on ``pclk``. ``presetn`` alone resets only the APB side. The
``clk`` side keeps its configuration and its traffic, and stores, lookups,
comparisons and the drain go on.

An access in flight is abandoned safely. After its reset the ``pclk`` side
raises no new request until it sees the acknowledge low, so a stale
acknowledge never completes a new access. A write abandoned this way may or
may not have taken effect. The first access after ``presetn`` ends is served
normally. It can wait a few cycles for the acknowledge of an abandoned
access to fall.

9.3 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset or
initializing. The conditions in which each port accepts nothing are given
below.

============  ==============================================================================
Port          Accepts nothing while
============  ==============================================================================
core_lead_*   rst_n is asserted, the index clear or an index sweep runs, a flush or BIST
              request holds it, BIST runs, ``core_rollback`` pulses
core_chk_*    rst_n is asserted, the index clear or an index sweep runs, BIST runs after the
              last compare of its flush part, ``core_rollback`` pulses
core_lkup_*   rst_n is asserted, the index clear or an index sweep runs, a BIST request
              holds it from the second cycle after its start (section 5.2), BIST runs,
              ``core_rollback`` pulses
m_axi_*       rst_n is asserted (no AW or W is valid and m_axi_bready is low)
apb_*         presetn is asserted (apb_pready is low). An access that needs the clk side
              and has not been answered also waits while rst_n is asserted and through
              the index clear that follows it (section 9.1)
============  ==============================================================================

In scan shift ``test_mode`` bypasses both reset synchronizers, so the
resets are driven straight from their ports.

9.4 Reset distribution
----------------------

Each reset reaches its registers through a buffer tree that the flow
builds by script (``flow/reset_tree.tcl``, sourced by the legal placement
stage ahead of design repair). The root of a tree is the output of its
synchronizer's test bypass (``u_reset_sync`` for ``rst_n``,
``u_apb.u_reset_sync`` for ``presetn``): the one cell that reads both the
reset port and a register of the synchronizer. Its loads are every input
that the root reaches through buffers; on this design they are all
asynchronous reset pins of registers. The buffers that synthesis left on
these nets are removed, and the loads are split by place, level by level,
into at most 8 clusters (the library's fanout limit), as evenly as the
tree's height allows, each cut across the longer side of its cluster. A
buffer stands at the centroid of each cluster's loads, moved out of any
macro halo or the keep-out, and the top buffer stands at the root. Leaves
are ``sg13g2_buf_4``, the level above ``sg13g2_buf_8`` and every higher
level ``sg13g2_buf_16``. A branch longer than 800 um (Manhattan) gets
``sg13g2_buf_16`` repeaters along it. The tree's cells and nets, and the
root net, are marked dont_touch, so that no later repair resizes,
rebuffers or removes them. The sizes are the "Reset tree" settings of
``flow/settings.tcl``.

The depth follows from the fanout and the die's span. A tree of fanout 8
over N loads needs ceil(log8 N) levels. On top of these, a path from the
root gets at most one repeater for each full 800 um of its length. A
buffer of 16 drives 800 um of wire (0.2 pF at the slow corner) in about
0.3 ns; delay per length is nearly flat from 600 to 1,000 um, so the span
sits in the middle. The farthest load of ``rst_n``, a read register in the
channel of bank 2, lies about 2,190 um from the root at the north edge,
and the farthest of ``presetn`` about 280 um. The depth is therefore at
most 6 and 2 buffers, against a limit of 12. In the finished layout no
branch exceeds 800 um, so neither tree has a repeater.

=========  =====  ================  ================  ===========  ===========  =======================================
Reset      Loads  Levels, ceil      Farthest load     Repeaters    Depth        Buffers (finished layout)
                  (log8 N)          from the root     at most      at most,
                                                                   as built
=========  =====  ================  ================  ===========  ===========  =======================================
rst_n      728    4                 about 2,190 um    2            6, 4         111: 1 + 2 buf_16, 12 buf_8, 96 buf_4
presetn    36     2                 about 280 um      0            2, 2         6: 1 buf_8, 5 buf_4
=========  =====  ================  ================  ===========  ===========  =======================================

``make reset-report`` reads the finished stage with the flow's extraction
at the slow and fast corners, in shift mode, where each reset comes from
its port at time zero. It prints each tree's loads, depth and insertion
delay (late arrival of the release at the loads, less that at the root),
and fails when a tree is deeper than 12 buffers, when a load is reached
through a cell that is not the tree's own, or when the load count differs
from that of the tree's build; ``make reset-report-cases`` runs its bad
cases. On the released layout of 2.0 it gives the figures below (ns).

=========  ======  ===============  ======  ===============  ======
Reset      Depth   Slow corner      Spread  Fast corner      Spread
=========  ======  ===============  ======  ===============  ======
rst_n      4       1.113 to 1.750   0.637   0.518 to 0.821   0.303
presetn    2       0.360 to 0.374   0.014   0.148 to 0.156   0.008
=========  ======  ===============  ======  ===============  ======

The chain that repair built before the trees ran ``rst_n`` through up
to 22 buffers in release 1.2 (run S10) and 17 in the full flow of the
same RTL without the trees (run R31), with insertion delays of 0.203 to
4.907 ns at the slow corner. On the released layout of 2.0 sign-off's
worst recovery slack at the slow corner is +5.771 ns in shift, against
+2.167 ns in release 1.3 and the +2.89 ns of run S8, and +5.143 ns in
func and mbist. The worst removal slack is +0.400 ns, at the fast corner
on the ``presetn`` tree.

10 Clocks and test
==================

10.1 Clocks
-----------

``clk`` enters at the middle of the north edge and is rooted north of the
die center. The registers are in the northern half (north-west and
north-east regions, north strip, index channel) and in the bank channels,
which the tree reaches through the corridors. The tree is built to clock
the macros' pins 0.25 ns ahead of the capture registers in the channel
that their pins face. Section 11.3 gives the lead that the tree of
release 3.1 gives each macro.

The tree of ``clk`` is built with a clock slew bound of 0.30 ns, where
the libraries would aim at 84 ps. The clock-pin energy of the flops is
flat up to 0.33 ns, so the slower edge costs the flops nothing, and the
tree needs fewer and smaller buffers. The slew at the register clock pins
is then about 0.10 ns at the typical corner, against the 150 ps allowed.

``pclk`` enters beside ``clk`` and drives the APB side in the north strip
only. The two clocks are asynchronous. The only signals between them are
the request and acknowledge of the handshake, which pass through two-flop
synchronizers, and the held address and data, which are stable for at
least two cycles of the receiving clock before they are sampled.

Clock gates are ``sg13g2_slgcp_1`` behind ``rlb_clock_gate``. ``scan_en``
holds every gate open in shift. Each staging entry and each pipeline
register group of the index, log, drain and lookup merge has a gate. The
register groups below are gated as well. A group whose enable is its load
condition holds exactly what it held without the gate. A pipeline group
gated on the valid of its stage differs only in cycles in which no reader
uses it.

==========  =============================================  ======  ==============================================
Unit        Register group                                 Flops   Enable
==========  =============================================  ======  ==============================================
index       ``queue_set`` of each way                      4 x 36  push into that way's invalidation queue
index       ``write_set_q``, ``write_word_q`` of each way  4 x 41  port B write of the way on the next edge
index       ``history_set``, ``history_word`` of each way  4 x 41  port B write of the way latched (``write_ce_q``)
index       ``bypass_word_q`` of each way                  4 x 32  ``history_ce`` of the way
index       ``probe_set``, ``probe_tag``, slot index       34      ``probe_load``
lookup      ``addr_in``                                    29      ``core_lkup_ready``
lookup      ``addr``, ``young``, ``hit``, ``bank`` of      145+16  valid of the stage before, one gate per stage
            stages 1 to 5                                          shared with the staging result of stages 3 to 5
staging     ``select_q``, ``input_select_q``,              200     valid of lookup stage 0 (the lookup probe)
            ``input_data_q``
staging     ``search_data``, ``search_mask``               72      valid of lookup stage 1
regs        ``counts``                                     128     register write, any count increment or reset
regs        ``read_held``                                  28      ``access``
regs        ``interval_length``, ``watchdog_limit``,       46      register write or reset
            inject bits and enables
interval    ``lead_saved`` of both halves                  64      ``copy_valid``
interval    ``chk_saved``                                  32      ``cut_snapshot``
drain       ``pending_set``, ``pending_way``               88      ``send``
log         ``waiting``                                    56      ``place``
==========  =============================================  ======  ==============================================

Two enables of the earlier gates are narrowed as well. The log's copy
stages 1 to 3 load only for a hit, because the merge step of a new entry
never reads its copy. The staging result's data in lookup stages 3 to 5
(3 x 64 flops) has a gate of its own that opens only when the mask beside
it holds a byte, because the data is read only under that mask.

The store data reaches the sixteen staging entries in four groups of
four. The data inputs of a group are held at 0 unless one of its entries
is written in that cycle, so a store moves the data inputs of four
entries instead of sixteen. A gated flop still takes about 20 fJ for
each change of its data input.

A gate whose enable covers several registers (``counts`` and the
configuration words) leaves each register its own load condition. These
two gates are also open in reset and on the first edge after it, through a
register of their own (``reset_done``) rather than through ``rst_n``, which
must have no data reader besides the bypass of its synchronizer. Their
registers have reset values, and a simulator that applies an asynchronous
reset only at a clock edge would otherwise leave them at zero.

The request fields captured from the ``pclk`` side (``access_write``,
``access_index``, ``access_wdata``) keep their load multiplexer on ``clk``,
because it is the synchronizing element of the held fields. The ``pclk``
side, the synchronizers and the reset synchronizers are not gated.

The modes are listed below with their clocks:

* ``func``, ``clk`` at 8.333 ns and ``pclk`` at 25 ns,
* ``shift``, both clocks at 50 ns (20 MHz),
* ``mbist``, as ``func`` with the BIST driving the macros.

10.2 Scan
---------

Full scan uses 8 chains. Chains 0 to 6 are on ``clk`` and chain 7 is on
``pclk``. Scan inputs and outputs are on the north edge. The chains are
stitched by location after the first global placement, and their order is
handed over as the scan-chain description. A spare flop that a metal
change takes joins a chain of ``clk`` in the same change (section 15.6),
and the open spare flops are on no chain. The macros are not in the
chains and are tested by BIST.

11 Timing
=========

11.1 Port budgets
-----------------

The port budgets are the specification's. They count from the mean clock
arrival at the port registers. Every input and output is registered at the
block's edge, so the time left inside is one register's clock-to-output or
setup and the wire between the register and its pin. The time left is the
period less the budget and the 250 ps setup uncertainty, before OCV, in ns.

==========  =====  ======  =====  ======  ======================
Ports       Clock  Period  Input  Output  Left inside (in, out)
==========  =====  ======  =====  ======  ======================
core_*      clk    8.333   3.3    3.7     4.78, 4.38
m_axi_*     clk    8.333   4.2    4.2     3.88, 3.88
apb_*       pclk   25.0    10.0   10.0    14.75, 14.75
all, shift  both   50.0    10.0   10.0    39.75, 39.75
==========  =====  ======  =====  ======  ======================

Setup is judged at the slow corner (1.08 V, 125 C) with 5% OCV and 250 ps
uncertainty. Hold is judged at the slow and fast corners with 50 ps.

The reset ports ``rst_n`` and ``presetn`` have no budget. They arrive at
time zero of no clock, and every path from them to a reset pin is bound
to one ``clk`` period (8.333 ns), counted without clock latency, in every
mode. In scan shift, where ``test_mode`` bypasses the synchronizers, this
bound is what the recovery slack of the shift mode measures. Removal
is not timed from the ports, since they are asserted and released
asynchronously. In the func and mbist modes, recovery and removal are
timed from the synchronizers' second stages through the trees of section
9.4.

11.2 Macro paths
----------------

The binding paths are the macro reads. The clock-to-output times at the
slow corner are from the Liberty at a moderate load and are estimates. The
time left is 8.333 ns less 250 ps uncertainty, plus a macro clock lead of
150 ps, less the derated clock-to-output, in ns. The 150 ps is the lead
that the plan counted on. The flow asks the tree for 0.25 ns, and the
leads that the tree gives are listed in section 11.3.

================  ===============  ==============  =======================
Macro             Clock to output  With 5% derate  Left for wire and setup
================  ===============  ==============  =======================
Log, 1P 512x64    6.48             6.80            1.43
Index, 2P 512x32  6.62             6.95            1.28
================  ===============  ==============  =======================

The capture registers therefore sit in the channel that the macro's pins
face. The lead is taken from the paths into the macros, whose setup
times at the slow corner are negative, and it eases their hold
requirement, which the Liberty sets at up to 0.85 ns on the address pins.

Every other stage (tag compare to log address, decode with the wire from
the east column to the north-west merge, the CRC fold over 104 bits, the
16-entry staging search) is estimated to need under 4.5 ns.

11.3 Macro clock lead
---------------------

The lead of a macro is the mean clock arrival at the registers that its
read data reaches, less the mean clock arrival at its read clock pin
(``A_CLK``), both as the mean of the early and late rising edge at the
slow corner. The clock tree stage asks for a lead of 0.25 ns
(``macro_clock_lead`` in ``flow/settings.tcl``) by setting a latency of
-0.25 ns on the 32 clock pins of the macros. It then reports the lead
of each read port on placement estimates (``macro_lead.rpt`` of the
stage).

The tree of release 3.1 is that of release 3.0, since the metal change
of 3.1 leaves the clock nets alone. The leads below are those of the 3.0
tree stage, built again from its commit in run S18, and those of the
3.1 layout at sign-off, measured by ``make lead-trace`` on S18's layout
with sign-off's parasitics and constraints (run R55), in ns.

================  ====  ==========  ========  ==========  ====================
Macro             Side  Tree stage  Sign-off  Read flops  Worst slack of flops
================  ====  ==========  ========  ==========  ====================
Index way 0       west  0.221       0.287     32          0.844
Index way 1       east  0.207       0.123     32          0.582
Index way 2       west  0.239       0.278     32          0.814
Index way 3       east  0.204       0.119     32          0.537
Log bank 0 low    west  0.218       0.180     64          0.856
Log bank 0 high   west  0.225       0.191     64          0.838
Log bank 1 low    west  0.225       0.215     64          0.804
Log bank 1 high   west  0.235       0.234     64          0.879
Log bank 2 low    east  0.227       0.224     64          0.965
Log bank 2 high   east  0.233       0.224     64          1.009
Log bank 3 low    east  0.271       0.263     64          1.027
Log bank 3 high   east  0.263       0.258     64          1.013
================  ====  ==========  ========  ==========  ====================

Only log bank 3 and the west index ways reach the 0.25 ns that the flow
asks. The log banks keep at least 0.80 ns of setup slack on their reads,
so their shortfall binds no path. The east index ways fall short for two
reasons, both in the tree that the stage built:

* Their clock pins are fed late. One ``sg13g2_buf_16`` south of the
  index row drives the branch to ways 1 and 3 over a net from y 1024 to
  1947 um with 367 fF. Its edge reaches the far ends at 0.37 ns, and the
  ``sg13g2_buf_2`` beside each east macro then takes 0.29 to 0.30 ns to
  drive ``A_CLK``. The east macros are clocked at 2.08 ns, against
  1.91 ns for the west ways, whose last buffer takes 0.13 to 0.23 ns.
* The capture registers of all four ways hang under one clock gate
  (``u_index.u_capture_gate``), which the tree builder left 382 um east of
  its registers' centre, with a tree of 44 cells in 6 levels below it.
  That tree is balanced to the registers' mean latency, so the capture
  registers of every way are clocked at about 2.20 ns. The latency on the
  macro pins is built against the clock's own latency, not against the
  registers behind the gate.

At the tree stage the east ways were 43 to 46 ps short of 0.25 ns, and
they lost 84 to 85 ps more on the long macro branch in routing and
repair, while the west ways gained 39 to 66 ps. On the timed path of way 3
(``A_DOUT[8]`` to ``u_index.captured[3][8]``), with OCV, the register's
early clock (2.068 ns) is 0.114 ns ahead of the macro's late clock
(2.182 ns), and 0.058 ns of reconvergence pessimism comes back. The lead
as timed is therefore -0.056 ns, and this read is the worst setup path of
the block at +0.537 ns.

A full-layer revision is to design this lead in its clock tree stage. The
capture gate can be held at the centre of its registers before the tree
is built, or copied once for each way, so that the macro and register
branches share more of the tree. The branches to the macro clock pins
can be built at the libraries' slew aim while the 0.30 ns bound stays for
the register leaves. The lead is then read from the stage's report and
again on the routed layout, against 0.25 ns.

12 Floorplan
============

12.1 Outline
------------

The outline is 2664 um by 2044.98 um (5.448 mm2, 1.303:1, wide east-west),
set at RTL freeze from the measured cells. The core lies 9.6 um inside the
east and west edges and 7.56 um inside the north and south edges, on the
cells' own grid. The areas to place are listed below. The macro areas are
from the macros' LEF sizes, and the cell area is that of the netlist after
the scan flops are swapped in, before any buffer.

===================================  ======  ================  ==========
Item                                 Count   Size (um)         Area (mm2)
===================================  ======  ================  ==========
RM_IHPSG13_1P_512x64_c2_bm_bist      8       784.48 x 191.34   1.2008
RM_IHPSG13_2P_512x32_c2_bm_bist      4       685.49 x 219.77   0.6026
Standard cells with scan             31,423                    0.7476
Total to place                                                 2.5510
===================================  ======  ================  ==========

The core of 2644.8 um by 2029.86 um (5.369 mm2), less the keep-out of
0.544 mm2, leaves 4.824 mm2, which the cells and macros fill to 52.88%
against the target of 53%. The die's height is a whole number of rows
(541 of 3.78 um). Its width is a multiple of 14.4 um, so that it lies on
the site width, a 120th of it (the TopMetal1 pitch of 22.2 um) lies on the
manufacturing grid, and its centre lies on the global router's gcell grid
of 7.2 um. Every place below follows from the die size and the macros'
sizes in the flow's settings.

12.2 Keep-out
-------------

The chip's process monitor sits near the die center for wafer
characterization. It takes a keep-out of 590.4 um by 921.69 um (0.544 mm2,
9.99% of the die) at x 1036.8 to 1627.2 and y 100.8 to 1022.49. The
keep-out is centered east-west, and its north edge is on the die's center
line, so the monitor sits just south of center. It holds no cells and
blocks Metal1 to Metal5. It is taller and narrower than the plan's 640 um
by 812 um, which leaves a strip of 100.8 um to the south edge, which only
about 30 nets and the supply cross, and makes each corridor beside it
237.6 um wide instead of 185.5 um (finding FR-2 of the review). Its east,
west and south edges lie on the gcell grid.

12.3 Macro placement
--------------------

The macros are placed from the data flow. Every bank is a pair of macros
whose pin edges face a channel that holds the bank's capture and write
registers and its decoders. The placements are listed below. Coordinates
are lower left corners and extents in um. Halos are 10 um.

==================  ============================  =====================================  ========================================
Macros              Lower left (um)               Extent (um)                            Orientation
==================  ============================  =====================================  ========================================
Bank 0 (half 0)     x 14.72, y 10 and 331         x 14.72 to 799.2, y 10 to 522.34       Lower MX (pins up), upper R0 (pins down)
Bank 1 (half 0)     x 14.72, y 563 and 884        x 14.72 to 799.2, y 563 to 1075.34     Lower MX, upper R0
Bank 2 (half 1)     x 1864.8, y 10 and 331        x 1864.8 to 2649.28, y 10 to 522.34    Lower MX, upper R0
Bank 3 (half 1)     x 1864.8, y 563 and 884       x 1864.8 to 2649.28, y 563 to 1075.34  Lower MX, upper R0
Index ways 0 and 1  y 1385, x 596.11 and 1382.4   y 1385 to 1604.77                      MX (pins up)
Index ways 2 and 3  y 1705, x 596.11 and 1382.4   y 1705 to 1924.77                      R0 (pins down)
==================  ============================  =====================================  ========================================

The log columns' edges on the corridors lie on the gcell grid, so that no
gcell beside them is cut by a macro. The strips between the die edge and
the log macros are closed to routing on Metal2 to Metal5. The index ways 0
and 2 span x 596.11 to 1281.6, and ways 1 and 3 span x 1382.4 to 2067.89,
with a gap of 100.8 um (14 gcells) between them, whose width is derived in
section 12.4. Ways 0 and 1 face ways 2 and 3 across the index channel,
which holds the tag compare. The index row stands 120 um below the
north edge, which leaves a strip of 310 um between the log columns and the
index row for the main logic. The macros block Metal1 to Metal4, and only
Metal5 crosses a macro. Section 3 of Pipewort-RLB design review gives the
review of the raised index row.

12.4 Channels and corridors
---------------------------

The routing channels and their track counts are listed below. Metal2 and
Metal4 run north-south at a 0.48 um pitch, and Metal3 and Metal5 run
east-west at 0.42 um. The track counts are before power straps.

===========================  ==========  ==============  ======
Channel                      Width (um)  Layers          Tracks
===========================  ==========  ==============  ======
Bank channel (each of four)  129.66      Metal3, Metal5  616
West corridor                237.6       Metal2, Metal4  990
East corridor                237.6       Metal2, Metal4  990
Index channel                100.23      Metal3, Metal5  476
Gap between the index ways   100.8       Metal2, Metal4  420
Strip south of the keep-out  100.8       Metal3, Metal5  480
===========================  ==========  ==============  ======

In the released layout, 926 nets cross a line 14 um below the keep-out's
north edge in the two corridors, nearly all of them the banks' read
registers and the write bus of each column. They take 70% to 71% of the
Metal4 tracks and 23% to 24% of the Metal2 tracks there (Pipewort-RLB
layout runs, run S9). Global placement holds the corridor tops and the
keep-out's north corners to a cell density of 10%, the ends of the bank
channels on the corridors (300 um) to 25% and the gap between the index
columns to 35%, so that logic of other units that reads the banks stays
north of the log columns. The caps are removed before the cells are
legalized, because legalization would treat them as full blockages.

The gap between the index ways is the only north-south path across the
middle of the index row, since the macros block Metal1 to Metal4. Its
busiest gcell row is where it opens into the index channel at the upper
ways' pin edge (y 1706.4), where the wires that come down the gap turn
toward the channel's logic and the ways' pins. With a gap of 72 um
(10 gcells, about 24 tracks a gcell on Metal2 and Metal4 after the
router's Metal2 reserve and the supply stacks), up to 240 wires crossed
that row at placement seeds 1 to 5, and one seed left a track over. At
14 gcells the same row carries 233 to 267 wires, about three quarters of
its tracks, and no seed from 1 to 5 overflows (Pipewort-RLB layout runs,
run R33).

12.5 Regions and pins
---------------------

The store ports, staging buffer, interval unit, lookup merge, drain and
AXI master fill the strip between the log columns and the index row,
y 1085 to 1375, and the regions west and east of the index row. APB, BIST,
the clock entry and the scan ports sit in the strip north of the index,
y 1935 to 2037. The clock root is held at (1332, 1204), in the middle of
the logic strip below the clock pin. Core ports are on the west edge beside
the north-west region, AXI ports on the east edge beside the north-east
region, and APB, clocks, resets and test ports on the north edge, with the
clocks near its middle. Signals use Metal1 to Metal5.

13 Power grid and IR drop
=========================

The grid is Metal1 rails, Metal5 straps and TopMetal1 straps. The Metal5
straps also cross the macros' Metal4 supply pins. TopMetal2 is left to the
chip, whose straps run east-west over the block, VDD and VSS of 10 um
alternating, 50 um from one VDD strap to the next. Each net enters at five
TopMetal1 pin shapes, each a piece of a TopMetal1 strap of its net as tall
as the chip's strap above it, at the places below (centres in um). The
north taps stand at the odd twelfths of the die width and the south taps at
its sixths, clear of the keep-out.

====  ==================================  ========================
Net   North band                          South band
====  ==================================  ========================
VDD   x 222, 1110, 1998 at y 1995         x 888, 2220 at y 45
VSS   x 666, 1554, 2442 at y 2020         x 444, 1776 at y 20
====  ==================================  ========================

The specification's limit is 2% of the supply per rail at 1.25 times the
virus power. Static drop is linear in current, so this is 1.6% at the
virus power, 19 mV at 1.2 V. The virus power is estimated at 160 mW at the
typical corner from the Liberty energies, split as below.

==================================================  ====================
Part                                                Power (mW, estimate)
==================================================  ====================
Macros, every bank busy                             90
Named registers (staging, pipeline, merge buffer)   13
Long buses                                          17
Clock tree and other logic                          40
Total virus power, typical corner                   160
==================================================  ====================

At 160 mW each rail carries about 133 mA, which is about 27 mA a tap when
the taps share it evenly (estimate). The budget is split along the current
path as below, and the straps are sized for it.

====================================  ==========
Part of the path                      Share (mV)
====================================  ==========
TopMetal1 straps from the taps        6
Metal5 straps                         5
Vias and Metal1 rails                 6
Into the macros' Metal4 supply pins   2
Total, 1.6% of 1.2 V                  19
====================================  ==========

The Metal5 strap tracks over the macros are reserved in the first
floorplan, because the buses need the rest of Metal5. The IR report takes each instance's power at
the slow, typical and fast corners, judges the corner whose drop is the
largest share of its supply, gives the drop map at 1.25 times the virus
power with its hot spots and the current of each tap, and prints the virus
run's traffic against the requirement. Hot spots are cleared with added
straps and vias and by spreading clock buffers, with no timing given back.
The measured figures and the fix are recorded in Pipewort-RLB layout runs
(virus power, virus traffic and IR hot spots).

The virus is the ``+test=workload`` run of under 50,000 cycles, which
stores at the highest accepted rate with every data bit toggling, keeps
every bank busy, sends lookups in the free cycles and streams the drain.
It first fills one half with 1024 doublewords and pauses, and then stores
the same doublewords again in eight intervals of 1024 stores, one store
and one lookup every two cycles. The two doublewords of each index set
are eight stores apart, so every interval spreads its new entries evenly
over the four ways. The checker trails the lead by 1000 cycles. Each half
is therefore compared about halfway through the next interval, drains at
one entry a cycle in the rest of it and is free about 20 cycles before it
opens again. Every lookup asks for the doubleword stored 32 stores
earlier, which both halves hold until the drain passes it, so it reads
one bank of each half.

A new entry takes one bank cycle to be written and one to be drained, a
merge takes at most one to read and one to write back, and a lookup reads
at most one bank of each half. At the rated rates this is at most four
bank cycles in every two cycles, spread over four banks, so over a long
run no bank can be busy in more than half of the cycles. In the same way,
every new index word is invalidated once, so one new word and one
invalidation every two cycles, spread over four ways, keep each index
port B busy in at most a quarter of the cycles over a long run. This is
the average of section 3.2. The peak of about 0.375 writes a cycle while
a half drains at full rate falls inside the window and is not bounded
here. Run S14 ran the virus on the finished netlist of release 2.0
(``make ir-report``). In its sustained window (cycles 2,644 to 19,010)
no log bank is idle for more than 59 cycles. The bounds and the
virus's busy shares over that window are listed below.

=========================  =====  ==============
Macro port                 Bound  Virus, S14
=========================  =====  ==============
Log bank, busy share       0.50   0.490 to 0.491
Index port A, busy share   1.00   1.000
Index port B, busy share   0.25   0.249 to 0.251
=========================  =====  ==============

The window holds 8,192 stores, each a new entry, and 8,192 drained
entries in 16,367 cycles. That is 16,384 port B writes, 0.2503 a cycle
for each way on average. The store rate over the window is just above
the rated one every two cycles, because the window is measured from the
first store to the last. Way 3's share of 0.251 exceeds the bound by
0.001, and ways 0 to 2 give 0.250, 0.249 and 0.250. The new entries
spread over the ways by their slots, not exactly evenly, so one way can
sit a little above the mean.

14 Verification
===============

The self-checking testbench is written from this specification and the
interface specification and checks the block against a SystemVerilog
reference model. Its runs are selected by plusargs, as listed below.

====================  ======================================================================
Run                   What it exercises
====================  ======================================================================
+test=directed        Hand-written cases, among them the failing cases of the design review
+test=random +seed=1  Random stores and lookups on a small address set, checked against the
                      reference model
+test=random +seed=2  As above with a second seed
+test=random +seed=3  As above with a third seed
+test=rollback        Mismatches, rollbacks with lookups in flight, mismatches during a
                      flush, the watchdog, an early end by a full half after a rollback,
                      a flush request pulsed from two cycles before a mismatch or a
                      watchdog expiry is acted on to two cycles after its sweep, with
                      the older drain held and the lead store taken as a held request
                      starts drained before ``FLUSH_BUSY`` falls, and a mismatch in the
                      flush part of a BIST request, whose busy bits fall together
+test=rollback_race,  Mismatches found in the cycle after the drain frees the other half.
rollback_ready        Then, after ``rst_n``, ten rollbacks by mismatch and by both kinds of
                      watchdog expiry with a store at each store port and a lookup offered
                      in the cycle of the ``core_rollback`` pulse, and stores taken on the
                      edge that acts on the rollback
+test=reset_clk       rst_n alone in mid-traffic, and an access on every port in the first
                      cycle after it
+test=reset_apb       presetn alone in mid-traffic, and an APB access in the first cycle
                      after it
+test=bist            BIST requests with an interval open and stores pending, the BIST
                      result fields, a BIST request pulsed around a rollback and its
                      sweep with the held start checked as in +test=rollback, and a
                      flush or BIST request written during the index clear
+test=watchdog_hold,  A checker that runs ahead of the halted lead during a BIST request.
bist_lookup           Then, after ``rst_n``, lookups of a staged store, a logged store and
                      an unstored address offered in every cycle around six BIST starts,
                      around BIST requests held over a sweep and through a mismatch in the
                      flush part of a BIST request
+test=ecc             Injected single-bit and double-bit errors, poison, AXI error
                      responses, and CTRL writes after a fatal stop: refused after
                      SLVERR, DECERR and an uncorrectable entry for each request kind,
                      swept across the stop, with a flush busy at the stop, a flush or
                      BIST request held over a sweep in which SLVERR stops the drain,
                      and rst_n after the stop with an access on the first cycle after it
+test=workload        Sustained traffic at the rated rates, which prints the figures and is
                      the power virus
====================  ======================================================================

The workload run prints four figures, which the specification's limits
hold as below.

==================  =====  ============================================================
Figure              Limit  Meaning
==================  =====  ============================================================
store_cycles_x100   200    Cycles per placed store, times 100, over the sustained part
                           of the run
lookup_cycles_x100  200    Cycles per answered lookup, times 100, over the same part
drain_cycles_x100   100    Cycles per drained entry, times 100, while a half drains
lookup_latency_max  7      Largest number of cycles from the accepting edge to the edge
                           that samples the response
==================  =====  ============================================================

The failing cases of the design review and the run that covers each are
kept in Pipewort-RLB design review. The register unit bench checks the
cycle at which a ``CTRL`` write meets ``FATAL`` at the request registers,
which the testbench sees only through the synchronizer. The drain stop
unit bench (``tb_drain_stop``) drives ``FATAL`` from the drain itself and
checks the cycles of section 7.4 around an error response, and both
causes of a stop on one edge. The held-rollback unit bench
(``tb_held_rollback``) sets ``WATCHDOG`` from 1 to 3 and checks a held
flush or BIST request that a further rollback meets in the cycle in
which it would start (section 5.3). In the RTL runs the testbench reads the
request registers, the busy bits of ``STATUS`` and the index sweep
through a bound probe, places each
request pulse on its cycle and checks the outcome that section 5.3 gives
for it. Without the probe, as at gate level, it accepts either outcome of
a request whose pulse may come before or after the acted-on cycle, and
still fails a request that is lost. The final netlist
runs four gate-level checks: scan shift through every chain, the control
outputs after reset, memory BIST with the revision of section 15.5, and
``CTRL`` writes of each request kind after a fatal stop by an AXI error
response, which must leave ``STATUS`` as it was. From release 3.1 on it
also runs with the delays of its layout at the slow and the fast corner,
with the flops' timing checks on: scan shift at 20 MHz through every
chain, the reset state, memory BIST, each reset alone in mid-traffic,
``+test=rollback_ready``, ``+test=bist_lookup`` and the workload, whose
port trace must equal that of the RTL over at least 20,000 cycles. Every
timing-check violation and unknown output of these runs is traced to
its cause. In every run of the testbench, on the RTL and on the netlist,
a ready output that is high while ``core_rollback`` is high fails the
run. The sign-off runs of each release, their figures and what was not
run are kept in the run records of the repository.

15 Metal-only change provision
==============================

15.1 Purpose
------------

A fault found after tape-out is mended by changing metal masks alone, with
the base layers (wells, diffusion, poly, contacts) as they are. The block
therefore carries spare cells in groups over the whole standard-cell area,
and the revision field of ``ID`` comes from cells whose outputs are chosen
by metal. The function, the ports, the registers, the outline and the
timing targets of the preceding sections are unchanged by the provision.
The spares add cells to the placed area, and the figures of the released
layout give their share.

A metal-only change may touch the signal wiring on Metal1 to Metal5 and
the vias Via1 to Via4 between them. It leaves every cell in its place,
the filler cells included, and keeps the Metal1 rails, the supply via
stacks, the Metal5 supply straps, TopVia1, the TopMetal1 straps and the
supply taps as they are, so that the grid of section 13 and the taps of
the integration notes stay valid. The layout has no metal fill.

15.2 Spare groups
-----------------

The kinds of a group are chosen from the cells that synthesis uses in
this netlist, where 26% of the cells are flops, 17% AND-OR-invert gates
(``sg13g2_a22oi``), 14% XOR and XNOR gates, 12% inverters, 6% NAND2 and
3% NOR2 gates. A logic fix most often needs a state bit, a gate or two
and an inversion, a long new net needs a strong driver and a diode, and a
new short path may need a delay for hold. Each group holds the cells
below.

=================  =====  ================  ==========================================
Kind               Count  Cell              Use in a fix
=================  =====  ================  ==========================================
Scan flop, reset   1      sdfrbp_1          A state bit, of the cell of every other
                                            flop
AND-OR-invert      2      a22oi_1           The most used gate, or an AOI21 or a NAND2
                                            with inputs tied
NAND2              2      nand2_2           Gating and decode terms
NOR2               2      nor2_2            Gating and decode terms
Inverter           2      inv_2             Polarity, and XNOR with the XOR
2:1 mux            1      mux2_2            A select or a hold path of a register
XOR                1      xor2_1            Parity, compare and count terms
Strong buffer      1      buf_8             A new net across a region, or a new fanout
Delay              1      dlygate4sd3_1     Hold repair of a new short path
Antenna diode      1      antennanp         A diode for a long new net
Tie-low            4      tielo             Hold the inputs of the group (section 15.4)
Tie-high           1      tiehi             A spare constant 1 for a fix
=================  =====  ================  ==========================================

All cells are the kit's ``sg13g2_`` cells. A group has 19 cells in two
abutting rows, each 35.04 um wide, so its footprint is 35.04 um by
7.56 um and its cell area 264.90 um2. The lower row holds, from west to
east, the flop, the mux, the XOR, the delay, the diode and one tie-low
cell, the upper row the buffer, the AND-OR-invert, NAND2, NOR2 and
inverter pairs, three tie-low cells and the tie-high cell. The block
holds 52 groups, 988 cells and 13,775 um2 of cell area.

Spare cells are named ``spare_g<NN>_<kind><n>``, with the group ``NN``
counted from 00 over the lattice from south to north and in each lattice
row from west to east, ``kind`` one of ``dff``, ``aoi``, ``nand``,
``nor``, ``inv``, ``mux``, ``xor``, ``buf``, ``dly``, ``ant``, ``lo`` and
``hi``, and ``n`` counted from 0 within the group. The nets that hold
their inputs are ``spare_g<NN>_tie<n>``, named apart from the cells as a
netlist needs. A query for ``spare_*`` finds all of them, and the
hand-off spare list gives each cell's place.

15.3 Grid
---------

The groups stand on a lattice of 9 columns by 6 rows over the die, each
lattice cell a ninth of the die's width (296 um) by a sixth of its height
(340.83 um). A place is free if the group's footprint lies inside the
core and inside the lattice cell, stands on the rows with its west edge
a whole multiple of 10 sites from the core's west edge, and overlaps
neither the keep-out nor any macro with its 10 um halo. In each lattice
cell the group takes the free place whose centre lies nearest the
lattice cell's centre in a straight line, the first found from the south
and then from the west on a tie. A lattice cell with no free place gets
no group. The two lattice cells over the middle of the keep-out have
none, so 52 of the 54 get a group. The places follow from the die size,
the core, the keep-out and the macro places in the flow's settings
alone. The groups fall in the regions below.

=========================================  ======
Region                                     Groups
=========================================  ======
Bank channels, three in each of four       12
Strips between the banks of a column       6
Corridors below their tops                 4
Corridor tops                              2
Strip south of the keep-out                1
Logic strip                                9
Beside the index row, west and east        8
Index channel                              4
Gap between the index columns              2
North strip                                4
=========================================  ======

Each corridor top holds one group under its density cap of 10%
(section 12.4), whose cells take 0.2% of the cap's area. In the bank and
index channels the nearest free place lies at the halo of the macros
whose pins face the lattice cell's centre, 10 um from their pin edge.

A group is complete while it holds all 19 cells of its kind and place,
each input held as section 15.4 gives and each output open. Every
standard cell of the block other than a spare or a filler is a logic
cell. No logic cell's centre lies farther than 340 um from the centre of
a complete group, measured along x plus along y and across any macro.
The lattice gives at most 323 um over the free area, sampled every 6 um,
just south of index way 0. A group whose cells a fix takes is no longer
complete. After a change the limit is therefore held against the groups
as placed, and the largest distance to a complete group is given as a
figure of the changed layout (424.4 um after the change of release 1.3,
482.3 um after that of 3.1 and 1443.1 um after that of 3.2).
A taken cell's inputs must all be driven, and the group's other cells
stay as this section and section 15.4 give.

The groups are placed after global placement, before the other cells are
legalized, and are fixed there, so that legalization and every later
repair leave them in their places. Every spare cell and net is kept from
repair, so no repair resizes, buffers or removes them.

15.4 Held pins
--------------

Every input of a spare cell but the flop's clock is held low by a
tie-low cell of its own group. The inputs are taken in the order of the
rows, eight to a tie-low cell (the kit's fanout limit of the tie cells),
as listed below. Outputs are left unconnected. So every gate output
stands still, nothing in a group switches, and no spare input floats.

==========  ==========================================================  ======
Tie-low     Inputs held                                                 Inputs
==========  ==========================================================  ======
lo0         Flop ``D``, ``SCD``, ``SCE`` and ``RESET_B``, mux ``A0``,   8
            ``A1`` and ``S``, XOR ``B``
lo1         XOR ``A``, delay, diode, buffer, first AND-OR-invert        8
lo2         Second AND-OR-invert, both NAND2                            8
lo3         Both NOR2, both inverters                                   6
==========  ==========================================================  ======

The spare flop's ``CLK`` is joined to the ``clk`` port's net before the
clock tree is built, so that each spare flop is a sink of the
free-running ``clk`` tree, balanced with the others. Its ``RESET_B`` is
held low, so the flop stays in reset with ``Q`` at 0 and nothing behind
its clock pin switches. Its ``D``, ``SCD`` and ``SCE`` are held low, and
it is on no scan chain, so the chains and their hand-off description are
those of the block without spares. A fix that uses the flop joins
``RESET_B`` to the reset of the ``clk`` domain or to the group's
tie-high cell and ``D`` to its data. Its capture is then not observed by
the scan test. A fix in the ``pclk`` domain moves ``CLK`` to a ``pclk``
leaf net.

15.5 Revision cells
-------------------

``ID`` reads 0x524C_4223: bits 31:8 are the block code 0x524C42 and bits
7:0 the revision. From release 2.0 on, bits 7:4 count full-layer
revisions and bits 3:0 the metal-only changes made on the current
full-layer revision. A metal-only change raises bits 3:0 by one. A
full-layer revision raises bits 7:4 by one and sets bits 3:0 to 0.
Releases 1.2 and 1.3 were numbered by the earlier count, which raised
the revision by one for each release from 0x01, so they read 0x01 and
0x02 (section 15.6). Release 2.0, the first full-layer revision after
them, reads 0x10. Release 3.0 is the second full-layer revision, but it
also reads 0x10, because it kept the testbench of release 2.0 unchanged
and that testbench checks 0x524C_4210. Software that reads 0x10 therefore
has release 2.0 or 3.0, which differ only in power. Release 3.1, the
first metal-only change on 3.0, reads 0x21, counting 3.0 as the second
full-layer revision, release 3.2, the second, reads 0x22, and release
3.3, the third, reads 0x23.
Each revision bit comes from its own pair of a
tie-high and a tie-low cell, instantiated in the RTL by the wrapper
``rlb_revision`` inside ``rlb_apb`` (instance ``u_apb.u_revision``,
parameter ``VALUE``), and kept by synthesis and by the flow. The bit's
net is joined to the tie-high cell for a 1 and to the tie-low cell for a
0, and the other cell's output is unconnected. The pairs are named
``rev_hi`` and ``rev_lo`` inside the wrapper's block ``bit_[k]`` for bit
``k``, and a query for ``*u_revision*`` finds all sixteen.

The spare stage places each pair after the groups, side by side in one
row with the tie-high cell to the west, at the free place nearest the
register that the bit reaches first, and fixes it there. The flow has no
tie-cell repair, so the pairs stay as placed. The two output pins then
lie 1.92 um apart on Metal1, and a bit is changed by moving the end of
its net from one pin to the other on Metal1 or Metal2. A route that
passes over the unused pin on Metal2 is moved with it. A change of the
revision also sets ``VALUE`` in the RTL, so that the RTL and the changed
layout stay equal.

15.6 Changes after tape-out
---------------------------

Each metal-only change after tape-out is made on the base layers of the
release before it, with the spare cells and the revision cells of this
section, and raises bits 3:0 of the revision by one. A full-layer
revision is built from its RTL through the whole flow and keeps the
abstract of the release before it (pins, pin order, outline and supply
taps), so that the chip's floorplan and grid stay as they are.

=======  ========  ======================================================  ==========
Release  Revision  Change                                                  Base
=======  ========  ======================================================  ==========
1.2      0x01      None: the release taped out with the provision          (own)
1.3      0x02      A ``CTRL`` write while ``FATAL`` is not 0 takes          1.2
                   neither request (section 5.3)
2.0      0x10      A full-layer revision. A request whose pulse meets a     Abstract
                   rollback, its wait or its sweep is taken (section        of 1.3
                   5.3). The cycles around an AXI error response and
                   both causes of a stop on one edge are defined in
                   section 7.4. The reset trees are designed (section
                   9.4)
3.0      0x10      A full-layer revision for power, at the same function.   Abstract
                   Free-running register groups get clock gates and two     of 2.0
                   enables are narrowed (section 10.1). The clock tree
                   is built with a slew bound of 0.30 ns. ``ID`` keeps
                   0x10 (section 15.5)
3.1      0x21      No store or lookup port is ready in the cycle in         3.0
                   which ``core_rollback`` pulses (section 6.1). The
                   lookup port takes no lookup from the second cycle
                   after a BIST request starts (section 5.2). ``ID``
                   counts 3.0 (section 15.5)
3.2      0x22      An ``INTERVAL`` write takes effect at the next          3.1
                   interval that opens (section 2.2), and a new
                   ``WATCHDOG`` value never meets a due flag formed from
                   the old one (section 6.2)
3.3      0x23      The change of 3.2, with its spare flops on the scan      3.1
                   chains (section 10.2)
=======  ========  ======================================================  ==========

The change of release 1.3 gates the two request registers of the
``clk`` side (the flush and the BIST request, which a ``CTRL`` write sets
for one cycle) with ``FATAL`` equal to 0. In the RTL this is one more term
in the condition of each register. In the layout it takes six spare
cells. A NOR2 of the two ``FATAL`` bits and the strong buffer that drives
its output to the north strip come from the complete group nearest the
``FATAL`` registers, so that those registers keep short loads. For each
request register, a NAND2 of its former data input and the buffered NOR2,
and an inverter whose output becomes the register's data input, come from
the complete group nearest the request registers. The nets of revision
bits 0 and 1 move from one pin of their pair to the other, from 0x01 to
0x02. No cell is added, removed, moved or resized, and only the signal
wiring on Metal1 to Metal5 and the vias Via1 to Via4 change (section
15.1). The integration notes give the cells used, their places and the
masks to remake.

The change of release 3.1 gates the data inputs of the three ready
registers (``core_lead_ready``, ``core_chk_ready`` and
``core_lkup_ready``). In the RTL the rollback term joins the enable of
each port, and the BIST request flag (``u_interval.flush_is_bist``) that
of the lookup port. In the layout the rollback term is the net at the
data input of the ``core_rollback`` register. Each store port's register
takes an inverter of its former data input and a NOR2 of that and the
rollback term from the complete group nearest it. The BIST request flag
stands beside the interval unit, about 900 um east of the lookup port,
so the strong buffer of the group nearest its register drives the long
net. The lookup port's register takes a NOR2 of the rollback term and
the buffered flag, a NAND2 of that and its former data input and an
inverter from the group nearest it. The nets of revision bits 0, 4 and 5
move to the other cell of their pair, from 0x10 to 0x21. Eight cells of
four groups are taken, and the other groups stay complete. No cell is
added, removed, moved or resized, and only the signal wiring on Metal1 to
Metal5 and the vias Via1 to Via4 change.

The change of release 3.2 puts a hold register behind ``INTERVAL`` and
delays the watchdog's enable. In the RTL the length compare takes
``INTERVAL`` until the open interval holds a placed store and then the
hold register, which loads the value in force at that placement. A flag
register, set by a placement and kept while the half stays open, selects
between them. The enable register of the watchdog gains a second stage,
so that the expiry's due flag and its enable come from the same
``WATCHDOG`` value. In the layout each bit takes the mux, flop and
tie-high cell of one group, the flag a flop, an AND-OR-invert, a NAND2,
a tie-high cell and a strong buffer of another, and the delayed enable a
flop. Strong buffers of other groups drive the far half of the muxes and
repeat the new loads that lie more than 900 um from their drivers. The
nets of revision bits 0 and 1 move to the other cell of their pair, from
0x21 to 0x22. The change takes 66 cells, and 32 of the 52 groups stay
complete. No cell is
added, removed, moved or resized, and only the signal wiring on Metal1 to
Metal5 and the vias Via1 to Via4 change.

The change of release 3.3 is that of 3.2, made again on the base layers
of 3.1, with its 18 spare flops put on the scan chains. Each joins a
chain of ``clk`` before the flop whose scan hop it lengthens least: its
scan input takes the net of that hop, the next flop's scan input takes
its output, and its scan enable joins the nearest net of the
``scan_en`` tree that drives fewer than 8 loads. Chains 0 to 6 hold
1,150, 1,150, 1,150, 1,152, 1,153, 1,149 and 1,151 flops, and chain 7
holds 60. The net of revision bit 1 moves to the other cell of its pair,
from 0x21 to 0x23. The change takes the same 66 cells as 3.2's, with no
cell added, removed, moved or resized, and only the signal wiring on
Metal1 to Metal5 and the vias Via1 to Via4 change.

