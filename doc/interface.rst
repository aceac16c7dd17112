.. ======================================================================
.. interface.rst   Ports, registers and ordering rules of rlb
.. ======================================================================

=====================================
Pipewort-RLB ports and registers
=====================================

1 Ports
=======

Every input is captured in a register at the block's edge and every output
is driven from a register, except the clocks, the resets and the scan
inputs. Both resets are active low, asserted asynchronously and released
through a two-stage synchronizer in their own domain.

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

=============  =====  =====  ==================================================
Port           Dir    Width  Function
=============  =====  =====  ==================================================
clk            in     1      Store, log, drain and AXI clock, 120 MHz
rst_n          in     1      Reset of the ``clk`` domain and of the AXI port
pclk           in     1      APB clock, 40 MHz, asynchronous to ``clk``. It
                             may stop between APB accesses, and the ``clk``
                             side runs on
presetn        in     1      Reset of the ``pclk`` domain
test_mode      in     1      High in scan shift, low in functional operation
                             and memory BIST. High, it bypasses the reset
                             synchronizers
scan_en        in     1      Shift enable, holds every clock gate open
scan_in        in     8      Chain inputs, chains 0 to 6 on ``clk``, 7 on
                             ``pclk``
scan_out       out    8      Chain outputs, low in the RTL and driven by the
                             last flop of each chain after stitching
=============  =====  =====  ==================================================

1.2 Lead and checker store ports
--------------------------------

The two store ports have the same form, with prefix ``core_lead_`` or
``core_chk_``. A store is accepted on a rising edge of ``clk`` with valid and
ready both high. Ready is driven from a register. A store offered on an edge
with ready high is always accepted, so ready falls before the port runs out
of room. Valid may fall before the transfer, and nothing is taken then.

=========  =====  =====  ============================================
Suffix     Dir    Width  Function
=========  =====  =====  ============================================
valid      in     1      Store offered
ready      out    1      Store can be accepted on this edge
addr       in     32     Byte address, bits 2:0 are ignored
data       in     64     Store data, byte i on bits 8i+7:8i
strb       in     8      Byte strobe, a zero strobe is accepted and
                         has no effect on memory
=========  =====  =====  ============================================

1.3 Lookup port
---------------

A lookup is accepted on an edge with ``core_lkup_valid`` and
``core_lkup_ready`` high. ``core_lkup_ready`` is high only in every other
cycle, so at most one lookup is accepted in two cycles. Outside the
conditions in which the port accepts nothing (specification, section 9.3),
an offered lookup waits at most one cycle to be accepted. Valid may fall
before the transfer, and nothing is taken then. The response has no ready.

===================  =====  =====  ====================================================
Port                 Dir    Width  Function
===================  =====  =====  ====================================================
core_lkup_valid      in     1      Lookup offered
core_lkup_ready      out    1      Lookup can be accepted on this edge
core_lkup_addr       in     29     Doubleword address (byte address bits 31:3)
core_lkup_rsp_valid  out    1      Response, one cycle, in lookup order
core_lkup_rsp_data   out    64     Youngest held byte for each set mask bit,
                                   zero elsewhere
core_lkup_rsp_mask   out    8      Bytes held in the block for this doubleword
core_lkup_rsp_err    out    1      An uncorrectable entry was met, data and mask
                                   carry no meaning
===================  =====  =====  ====================================================

The response is valid at most 7 cycles after the accepting edge: with the
accepting edge as edge 0, ``core_lkup_rsp_valid`` is high when sampled at
edge 7 or earlier.

1.4 Status outputs
------------------

Each status output is a one-cycle pulse. The timing of ``core_cut`` against
the checker's stores is given in Pipewort-RLB specification, section 2.4.

=============  =====  ====================================================
Port           Dir    Function
=============  =====  ====================================================
core_cut       out    The checker's last store of an interval was accepted.
                      Both cores take their restart point here.
core_commit    out    An interval compared equal and its drain started
core_rollback  out    An interval compared unequal or timed out, and it and
                      every younger store are discarded
=============  =====  ====================================================

1.5 AXI4 write master
---------------------

The AXI4 port has single-beat writes, one ID and no read channels.
``awlen``, ``awsize``, ``awburst`` and ``wlast`` are constant.

==============  =====  =====  =========================================
Port            Dir    Width  Function
==============  =====  =====  =========================================
m_axi_awvalid   out    1      Write address valid
m_axi_awready   in     1
m_axi_awaddr    out    32     Doubleword address with bits 2:0 zero
m_axi_awlen     out    8      0, one beat
m_axi_awsize    out    3      3, eight bytes
m_axi_awburst   out    2      1, incrementing
m_axi_wvalid    out    1      Write data valid
m_axi_wready    in     1
m_axi_wdata     out    64
m_axi_wstrb     out    8      Union of the strobes merged into the entry
m_axi_wlast     out    1      1
m_axi_bvalid    in     1      Write response valid
m_axi_bready    out    1
m_axi_bresp     in     2      OKAY (0) or EXOKAY (1) pass, SLVERR (2) and
                              DECERR (3) stop the drain
==============  =====  =====  =========================================

Write responses return in the order of the writes. At most 8 writes are
outstanding. An address may be sent before, with or after its data.

1.6 APB slave
-------------

The APB port is APB4 without ``pprot`` and ``pstrb``, on ``pclk``.

=============  =====  =====  ================================================
Port           Dir    Width  Function
=============  =====  =====  ================================================
apb_psel       in     1
apb_penable    in     1
apb_pwrite     in     1
apb_paddr      in     12     Byte address, bits 1:0 ignored
apb_pwdata     in     32
apb_prdata     out    32
apb_pready     out    1      Low while the access waits for the ``clk`` side
apb_pslverr    out    1      High for an address that is not in the map
=============  =====  =====  ================================================

2 Registers
===========

Every register is 32 bits wide. Reads of unused bits return zero. Every
register access except a read of ``ID`` is carried to the ``clk`` side by a
request and acknowledge handshake and completes when that side answers, so
``apb_pready`` stays low while ``rst_n`` is asserted and during the index
clear that follows it, unless the answer had reached the ``pclk`` side
before ``rst_n`` was asserted (specification, section 9.1). Configuration is held on the ``clk`` side, so reads
always return the values in force. An access to an address not in the
table completes at once with ``apb_pslverr`` high and changes nothing.

====  ============  ======  ============  ==================================================
Addr  Name          Access  Reset         Fields
====  ============  ======  ============  ==================================================
000   ID            R       0x524C_4223   Block identifier: 31:8 block code 0x524C42, 7:0
                                          revision 0x23 (specification, section 15.5)
004   CTRL          W       0             0 FLUSH, 1 BIST_START. Writing 1 requests the
                                          action, ignored while a flush or BIST is busy
                                          or while ``FATAL`` is not 0
008   STATUS        R       see fields    0 READY (initialized), 1 FLUSH_BUSY,
                                          2 FLUSH_ROLLED_BACK, 3 BIST_BUSY, 4 BIST_DONE,
                                          5 BIST_PASS, 9:8 FATAL (0 none, 1 uncorrectable
                                          entry in the drain, 2 AXI error response),
                                          27:16 BIST_FAIL, one bit a macro
00C   INTERVAL      RW      256           15:0 interval length in lead stores, 0 reads
                                          as and acts as 1
010   WATCHDOG      RW      4096          15:0 divergence time in ``clk`` cycles, 0 turns
                                          the watchdog off
014   INJECT        RW      0             6:0 bit A, 7 enable A, 14:8 bit B, 15 enable B,
                                          16 ARM. ARM is cleared by the next log write.
                                          Bits 15:0 are kept
020   CORRECTED     RC      0             15:0 corrected single-bit errors
024   UNCORRECT     RC      0             15:0 uncorrectable entries met
028   INDEX_ERR     RC      0             15:0 log reads whose address did not match
02C   ROLLBACKS     RC      0             15:0 rollbacks, timeouts included
030   EARLY_ENDS    RC      0             15:0 intervals ended by a full half or set
034   AXI_ERR       RC      0             15:0 AXI error responses
038   TIMEOUTS      RC      0             15:0 rollbacks caused by the watchdog
03C   COMMITS       RC      0             15:0 intervals that compared equal
====  ============  ======  ============  ==================================================

A write to ``ID`` or ``STATUS`` and a read of ``CTRL`` complete without
``apb_pslverr``. The write changes nothing and the read returns 0.

Counts saturate at 0xFFFF. RC means that a write of any value clears the
count. Every count and status field is cleared by ``rst_n``. ``INTERVAL``,
``WATCHDOG`` and ``INJECT`` are held on the ``clk`` side, so ``rst_n`` returns
them to their reset values and ``presetn`` leaves them. A new ``INTERVAL``
value takes effect at the next interval that opens.

A write to ``CTRL`` with both bits set is a BIST request. A BIST request
sets ``FLUSH_BUSY`` and ``BIST_BUSY``, and ``FLUSH_BUSY`` falls when its flush
part completes. ``FLUSH_ROLLED_BACK`` is cleared when the next flush or BIST
request is taken. ``BIST_DONE``, ``BIST_PASS`` and ``BIST_FAIL`` are cleared
when a BIST request is taken. A ``CTRL`` write while ``FATAL`` is not 0
takes neither request and changes no status field; a request taken before
the stop stays busy until ``rst_n`` (specification, section 5.3). A
request whose ``clk``-side pulse comes in the cycle in which a rollback is
acted on, or during that rollback's wait and index sweep, is taken at once
and starts when the sweep ends (specification, section 5.3). ``READY`` is 1 once the index clear that follows ``rst_n`` has ended, and
stays 1 through index sweeps and BIST, whose hold on the ports the
ready outputs show. ``FATAL`` keeps the
cause of the first stop until ``rst_n``.

BIST_FAIL bit ``2b + m`` is log bank ``b`` macro ``m`` (``m`` 0 holds entry
bits 63:0, 1 holds bits 127:64), and bit ``8 + w`` is index way ``w``.
INJECT bit numbers count over the 111-bit code word (entry bits 110:0).
Numbers 111 to 127 flip nothing.

3 Log entry
===========

A log entry is 128 bits, split over the two macros of a bank.

=======  ==========================================================
Bits     Field
=======  ==========================================================
63:0     Data
92:64    Doubleword address (byte address bits 31:3)
100:93   Strobe, the union of the strobes merged into the entry
102:101  Index way that maps the entry
110:103  SEC-DED check bits over bits 102:0
127:111  Zero
=======  ==========================================================

A poisoned entry has its check bits inverted in bits 0 and 1 relative to
the correct code, which decodes as an uncorrectable error.

4 Ordering where requests meet
==============================

The outcomes below hold where two requests meet on one doubleword or one
resource. Where the order is free, the testbench accepts either outcome.
A ``CTRL`` write meets ``FATAL`` in the ``clk`` cycle in which the ``clk``
side performs it, which the ports do not show. At the ports, a write
whose APB access overlaps the stop may be taken or refused.

=====================================================  ==========================================================
Case                                                   Outcome
=====================================================  ==========================================================
Store and lookup to one doubleword on the same edge    The lookup sees the store
Lookup on the edge after a store to its doubleword     The lookup sees the store
Lookup accepted before a store to its doubleword       The lookup does not see the store
Two stores to one doubleword, any spacing              Bytes merge in acceptance order, the later store wins
                                                       each byte that both strobe
Store with a zero strobe                               Placed, counted and folded like any store. An entry
                                                       that it allocates drains with ``m_axi_wstrb`` zero
Lookup against a merge in flight                       The lookup returns the merged bytes of every store
                                                       accepted on or before its own edge
Lookup against an allocation in flight                 As above, the store is found in staging until its log
                                                       and index writes have taken effect
Lookup against the drain of its doubleword             The bytes are returned until the index entry is
                                                       invalidated, which follows the write response
Probe meeting an index write on one set                The probe sees the written word
Flush or BIST request with stores pending              Every accepted store is placed, compared and drained
                                                       before the request completes
Flush or BIST request with the open interval empty     Nothing is ended. The flush, or the flush part of BIST,
                                                       completes when the log is empty and every write
                                                       response has returned
Mismatch during a flush or BIST request                The request ends with FLUSH_ROLLED_BACK, BIST does not
                                                       start, the lead port is released after the sweep and
                                                       any older drain
Flush or BIST request whose request register pulses    Taken at once: FLUSH_BUSY (and BIST_BUSY) rise and its
in the cycle in which a mismatch or a watchdog         fields are cleared. It starts in the first cycle after
expiry is acted on, or during that rollback's wait     the sweep ends, or after a further rollback acted on in
and index sweep                                        that cycle. The rollback comes first and does not set
                                                       FLUSH_ROLLED_BACK. A fatal stop meanwhile leaves it
                                                       busy until ``rst_n``
``CTRL`` write performed in the cycle ending on the    Performed before the stop, so the request is taken. It
edge that takes an AXI error response, or in the       stays busy until ``rst_n``
next cycle
``CTRL`` write performed in the cycle at whose end     The request is taken, as before the stop. It stays
``FATAL`` is set                                       busy until ``rst_n``
``CTRL`` write performed once ``FATAL`` is not 0       Neither request is taken, and the write changes no
                                                       status field
Request already busy when ``FATAL`` is set             Stays busy until ``rst_n``. A ``CTRL`` write meanwhile
                                                       takes no request
Mismatch while a flush is busy after a fatal stop      ``FLUSH_ROLLED_BACK`` is set after the sweep, and
                                                       ``FLUSH_BUSY`` and the lead port's hold stay until
                                                       ``rst_n``, since the stopped drain never finishes
First ``CTRL`` write after ``rst_n`` ends following a  Taken as usual once ``READY`` is 1: ``rst_n`` clears
fatal stop                                             ``FATAL``
Rollback with lookups in flight                        Lookups accepted before ``core_rollback`` still
                                                       respond. Bytes of discarded stores may or may not
                                                       appear (order free)
Store or lookup offered in the cycle in which          Not accepted. Every store and lookup port is not
``core_rollback`` pulses, for a mismatch or a          ready from that cycle until the sweep ends
watchdog expiry
Store or lookup accepted on the edge that acts on a    Taken. The store is discarded with the younger stores
mismatch or an expiry (the edge before the pulse)      and the cores send it again. The lookup responds
Lookup offered in the first cycle after a BIST         Accepted if the port is ready, and it responds as
request starts                                         usual: its macro reads end before BIST takes the
                                                       macros
Lookup offered from the second cycle after a BIST      Not accepted until the index clear after BIST ends.
request starts                                         If a mismatch ends the request in its flush part,
                                                       lookups are taken again when the lead port is released
Lookup accepted on the edge on which BIST starts, or   Not possible from release 3.1 on. Through release
one or two edges before                                3.0 a lookup accepted on the edge after the flush part
                                                       completed had its index read taken by the BIST ports
First access after ``rst_n`` ends                      Store and lookup ports stay not ready until the index
                                                       clear ends, 512 cycles or more after the release
First APB access after ``presetn`` ends                Served normally, the ``clk`` side keeps its
                                                       configuration and traffic
First AXI transfer after ``rst_n`` ends                No write is issued before a store has been placed,
                                                       compared and committed
=====================================================  ==========================================================
