Sibuyan-TLB interface
=====================

Sibuyan-TLB caches the translations and table entries that the core's radix walker produces, answers its
lookups, and applies the invalidations that the fabric broadcasts. This document specifies what is seen at
the ports and registers, fully enough to verify the block from. Sizes and encodings are repeated in the RTL
package ``sibuyan_pkg``.

Conventions
-----------

- Every port of the ``clk`` domain is sampled at the rising edge of ``clk``. A transfer on a valid/ready
  channel happens at an edge where both are high.
- Pipeline edges are numbered from the edge at which a request is transferred at the core port, edge 0.
  The port register captures it there, and the top input register at edge 1 (see `Pipeline`_).
- Bits are numbered from the least significant, bit 0. The Power ISA numbering of the reference
  (Microwatt MMU radix walk source) is not used here.
- EA means effective address (52 bits implemented), RA real address (56 bits), LPID the 12-bit logical
  partition identifier and PID the 20-bit process identifier.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

========================  =====  =====  ===============================================================
port                      dir    width  function
========================  =====  =====  ===============================================================
``clk``                   in     1      nest clock, 952 ps
``rst_n``                 in     1      nest reset, active low, asynchronous at the pin
``pclk``                  in     1      APB clock, 10 ns, asynchronous to ``clk``
``presetn``               in     1      APB reset, active low, asynchronous at the pin
``scan_en``               in     1      scan shift enable
``test_mode``             in     1      test mode: clock gates open, reset synchronizers bypassed
``scan_in``               in     8      scan chain inputs
``scan_out``              out    8      scan chain outputs
========================  =====  =====  ===============================================================

In functional operation ``scan_en`` and ``test_mode`` are low.

Core port
~~~~~~~~~

========================  =====  =====  ===============================================================
port                      dir    width  function
========================  =====  =====  ===============================================================
``core_req_valid``        in     1      request valid
``core_req_ready``        out    1      request ready; does not depend on ``core_req_valid``
``core_req_op``           in     4      operation, see `Core operations`_
``core_req_walk``         in     4      walk identifier, 0 to 11
``core_req_ea``           in     64     effective address, or guest real address for host-level entries
``core_req_lpid``         in     12     LPID
``core_req_pid``          in     20     PID
``core_req_size``         in     2      fill page size (TLB fill) or tree level (page-walk cache)
``core_req_host``         in     1      page-walk cache entry is host level (partition scoped)
``core_req_entry``        in     128    fill entry
``core_rsp_valid``        out    1      response valid; the core always sinks it
``core_rsp_op``           out    4      operation of the request answered
``core_rsp_walk``         out    4      walk identifier of the request answered
``core_rsp_hit``          out    1      lookup hit
``core_rsp_entry``        out    128    entry of the hit, zero on a miss
``core_rsp_dropped``      out    1      fill dropped (see `Walks and fills`_)
``core_rsp_multi``        out    1      more than one entry matched the lookup
``sync_ack``              out    1      one-cycle pulse, once for each sync message, in order
========================  =====  =====  ===============================================================

Snoop port
~~~~~~~~~~

========================  =====  =====  ===============================================================
port                      dir    width  function
========================  =====  =====  ===============================================================
``snp_valid``             in     1      snoop message valid
``snp_ready``             out    1      ready; does not depend on ``snp_valid``
``snp_data``              in     128    invalidation operands or sync message
========================  =====  =====  ===============================================================

APB port
~~~~~~~~

APB4 slave, 32 bits, on ``pclk`` (AMBA APB Protocol Specification, issue C, chapter 2 and 3).

========================  =====  =====  ===============================================================
port                      dir    width  function
========================  =====  =====  ===============================================================
``apb_psel``              in     1      select
``apb_penable``           in     1      enable (access phase)
``apb_pwrite``            in     1      write
``apb_paddr``             in     12     byte address; bits 1:0 are ignored
``apb_pwdata``            in     32     write data
``apb_pstrb``             in     4      write strobes
``apb_pprot``             in     3      protection; ignored
``apb_prdata``            out    32     read data
``apb_pready``            out    1      ready
``apb_pslverr``           out    1      error
========================  =====  =====  ===============================================================

Unused input bits
~~~~~~~~~~~~~~~~~

The input bits below are accepted and never read, so nothing in the netlist loads them.

========================  ======================================================================
bits                      reason
========================  ======================================================================
``core_req_ea[11:0]``     offset within a 4 KB page, the smallest page size, below every set
                          index, tag and walk page
``core_req_ea[63:56]``    above the 56-bit real address, the widest address that any entry keeps
``apb_paddr[1:0]``        byte-lane bits of a 32-bit register interface whose registers are all
                          whole words
``apb_pwdata[31:3]``      every writable register bit is in bits 2:0 (``CONTROL`` bits 1:0 and
                          ``ERROR_STATUS`` bits 2:0)
``apb_pstrb[3:1]``        strobes of bytes 1 to 3, which hold no writable register bit
``apb_pprot``             the registers have no protection levels, so the protection type is
                          accepted and ignored
========================  ======================================================================

Core operations
---------------

Every accepted request gets exactly one response, and responses come in request order. Without
contention a request transferred at edge 0 is answered by ``core_rsp_valid`` high after edge 6, so the
hit latency is 6 cycles, port to port.

=====  ===================  =======================================================================
op     name                 action
=====  ===================  =======================================================================
0      ``LOOKUP``           probe all four TLB banks with ``ea``, ``lpid``, ``pid``
1      ``FILL``             write a TLB entry for walk ``walk`` at page size ``size``
2      ``PWC_LOOKUP``       probe the page-walk cache of level ``size`` (guest, or host if ``host``)
3      ``PWC_FILL``         write a page-walk cache entry for walk ``walk``
4      ``PRT_LOOKUP``       probe the partition-table cache with ``lpid``
5      ``PRT_FILL``         write a partition-table cache entry for walk ``walk``
6      ``PRC_LOOKUP``       probe the process-table cache with ``lpid``, ``pid``
7      ``PRC_FILL``         write a process-table cache entry for walk ``walk``
8      ``WALK_START``       start walk ``walk`` for ``ea``, ``lpid``, ``pid``
9      ``WALK_RETIRE``      retire walk ``walk``
10-15  reserved             logged in ``ERROR_STATUS``, answered with a miss and ``dropped`` high
=====  ===================  =======================================================================

Fields that an operation does not name are ignored. ``core_rsp_hit``, ``core_rsp_entry`` and
``core_rsp_multi`` are zero for every operation that is not a lookup, and ``core_rsp_dropped`` is zero for
every operation that is not a fill or reserved. A ``WALK_START``, ``WALK_RETIRE`` or fill with a walk
identifier above 11 is treated as a reserved operation.

TLB entries
~~~~~~~~~~~

The TLB has four banks, one for each page size. A lookup probes all of them in the same cycle, each
indexed by the eight EA bits just above its page offset.

====  ===========  ============  ===================  ====================
bank  page size    offset bits   set index            virtual page tag
====  ===========  ============  ===================  ====================
0     4 KB         11:0          ``ea[19:12]``        ``ea[51:20]``
1     64 KB        15:0          ``ea[23:16]``        ``ea[51:24]``
2     2 MB         20:0          ``ea[28:21]``        ``ea[51:29]``
3     1 GB         29:0          ``ea[37:30]``        ``ea[51:38]``
====  ===========  ============  ===================  ====================

Each of the four ways of a set is one 128-bit SRAM row, and its valid bit is a flip-flop.

===========  ============================================================================
row bits     contents
===========  ============================================================================
19:0         PID
31:20        LPID
63:32        virtual page tag of the bank, zero-extended
125:64       translation, ``core_req_entry[61:0]`` of the fill (real page and attributes)
127:126      guest page size, ``core_req_entry[63:62]`` of the fill
===========  ============================================================================

A lookup hits a way whose valid bit is set and whose bits 63:0 equal those formed from the request. The
response entry is the whole row. Bits 63:52 of ``core_req_ea`` are ignored, except in host-level page-walk
cache operations, which use bits 55:0 of the guest real address; bits 63:56 are always ignored. A nested translation
is filled at the smaller of its guest and host page sizes, which the core gives in ``core_req_size``; the
guest page size travels in the entry. A fill whose ``size`` is smaller than its guest page size sets the
sticky splinter flag of bank ``size`` (register ``SPLINTER``). The flags are cleared only by nest reset and
by an all-scope invalidation of the TLB.

The fill way is the lowest-numbered invalid way of the set, judged just before edge 3, or else the way named
by the bank's replacement counter. The counter is two bits for the whole bank, reset to 0, and advances by one
after each fill that finds no invalid way. A dropped fill never reaches the bank and moves nothing. The
splinter flag is set at the edge at which the fill wins the issue slot. A fill never checks for an existing equal
entry: the core fills only after a miss, and a duplicate that results from a race is reported as a multiple
hit (see `Multiple hits`_).

Page-walk cache entries
~~~~~~~~~~~~~~~~~~~~~~~

Each bank also holds the page-walk cache entries of one tree level, ``level = bank``: two ways of 64 sets,
both ways of a set in one 256-bit SRAM row (way 0 in bits 127:0). Level L selects the directory entry
that covers address bits above ``s = 39 - 9L`` (39, 30, 21 and 12). Guest entries are tagged with the EA,
LPID and PID; host entries with the guest real address and LPID. A guest entry of level 3 is a leaf and
belongs to the TLB, so a ``PWC_LOOKUP`` or ``PWC_FILL`` with ``size = 3`` and ``host = 0`` is a reserved
operation.

===========  ======================================  ======================================
way bits     guest entry (``host = 0``)              host entry (``host = 1``)
===========  ======================================  ======================================
19:0         PID                                     ``ea[55:s+37]``, zero-extended (zero at
                                                     levels 1 and 2)
31:20        LPID                                    LPID
62:32        ``ea[51:s+6]``, zero-extended           ``ea[s+36:s+6]``, bits above 55 zero
63           0                                       1
127:64       ``core_req_entry[63:0]`` of the fill    the same
===========  ======================================  ======================================

The set index is ``ea[s+5:s]``. A lookup hits a valid way whose bits 63:0 equal the request's; the response
entry is the whole 128-bit way. The SRAM has no write mask, so a fill reads the row, replaces its own way
and writes the row back (see `Pipeline`_). The fill way is the lowest invalid way of the row, judged at edge
3 after that edge's clears, or else the way of the bank's page-walk cache replacement bit, which is reset to 0
and toggles after each fill that finds no invalid way.

Table caches
~~~~~~~~~~~~

The partition-table cache holds 128-bit partition-table entries, two ways by 64 sets indexed by
``lpid[5:0]``, with ``lpid[11:6]`` and a valid bit for each way kept in flip-flops. Both ways of a set
share one 256-bit SRAM row, so a fill is a read, a merge and a write, as in the page-walk cache. The fill
way is a way that already holds the LPID, else the lowest invalid way, else the way named by the cache's one
replacement bit, reset to 0, which toggles after each fill that finds neither.

The process-table cache holds 128-bit process-table entries, direct mapped by ``pid[7:0]``. The data sits in
a 256x128 SRAM and the tag ``{lpid, pid}`` in a 256x32 SRAM; the valid bits are flip-flops. A lookup hits
when the entry is valid and its tag equals the request's.

Snoop messages
--------------

``snp_data`` carries either an invalidation, whose operands follow the Power ISA ``tlbie`` instruction as
the reference decodes them (Microwatt MMU radix walk source, the ``tlbie`` request in the idle state), or a
sync marker that stands for the ``tlbsync``/``ptesync`` sequence.

=============  ==========  ===============================================================
bits           field       values
=============  ==========  ===============================================================
1:0            kind        0 invalidation, 1 sync, 2 and 3 reserved
3:2            IS          0 EA, 1 process (LPID and PID), 2 partition (LPID), 3 all
5:4            RIC         0 TLB, 1 page-walk cache only, 2 all including table caches, 3 reserved
6              PRS         1 process scoped (guest), 0 partition scoped (host)
8:7            AP          page size: 0 4 KB, 1 64 KB, 2 2 MB, 3 1 GB
15:9           zero        reserved, must be zero
27:16          LPID
47:28          PID
63:48          zero        reserved, must be zero
115:64         EA          ``ea[51:0]``; bits below the page size are ignored
127:116        zero        reserved, must be zero
=============  ==========  ===============================================================

A sync message has kind 1 and every other bit zero. Any other value of a reserved field, RIC 3, or IS 1 with
PRS 0 is a reserved encoding. A reserved encoding is logged in ``ERROR_STATUS`` and ``ERROR_SNOOP`` and still
acted on: a message of kind 1 is a sync, and any other becomes an all-scope invalidation of all caches,
which is always safe.

Invalidation actions
~~~~~~~~~~~~~~~~~~~~

Over-invalidation is always allowed, and the actions below are chosen so that each is a superset of what
the operands name.

=================================  ==========================================================================
scope                              action
=================================  ==========================================================================
EA, PRS 1, RIC 0                   TLB bank AP: clear the matching way of one set, in one issue slot. If the
                                   splinter flag of any smaller bank is set, also a batch entry for every
                                   smaller bank that matches LPID, PID and the virtual page tag bits at or
                                   above page size AP.
EA, PRS 1, RIC 1                   batch entry matching LPID and PID in the page-walk cache.
EA, PRS 1, RIC 2                   as RIC 0, plus a batch entry matching LPID and PID in the page-walk cache
                                   and the process-table cache, and the LPID in the partition-table cache.
EA, PRS 0                          batch entry matching the LPID in the caches that RIC names. The EA is a
                                   guest real address, which indexes no TLB entry.
process                            batch entry matching LPID and PID in the caches that RIC names.
partition                          batch entry matching the LPID in the caches that RIC names.
all                                one issue slot that clears every valid bit of the caches that RIC names.
=================================  ==========================================================================

An EA invalidation with PRS 1 and RIC 2 whose masked TLB entry is needed takes two batch entries, one for the
masked TLB match and one for the page-walk and table caches, because a bank compares its TLB and page-walk
cache ways with one value and mask. The splinter flags are read when the invalidation leaves the queue
head. A splintering fill that wins its slot after the invalidation arrived belongs to a walk that the
invalidation marks, so it is dropped, and reading the flags no later than that is enough. A masked entry compares only the virtual page tag bits at or above page size AP, not the set index, and
a process-scoped entry compares bits 31:0, which in a host-level page-walk cache entry hold address bits:
both only over-invalidate.

RIC 2 names the TLB, the page-walk cache and both table caches; a batch entry for the table caches clears
process-table cache entries by LPID and PID (or LPID alone) and partition-table cache entries by LPID. An
invalidation is *applied* when its last valid-bit clear has taken effect: for an issue-slot action at edge 5
of that slot, and for a batch entry at edge 5 of the last read of the sweep that carried it.

Batches and sweeps
~~~~~~~~~~~~~~~~~~

Snoop messages enter an 8-entry queue in arrival order. Batch entries leave the queue head for a staging
batch of ``BATCH_DEPTH`` entries. Issue-slot actions leave the head when they win the issue slot. A sync
leaves the head when no earlier sync is waiting for its acknowledge. An entry that can't leave (the staging
batch is full, or an earlier sync is waiting) holds back the queue behind it.

The staging batch closes when it holds an entry, one of the two batch register sets is free, and either no
sweep runs, the running sweep has at most ``BATCH_DEPTH + 8`` reads left, or the staging batch is full. A
loaded register set whose sweep has not started counts as a running sweep with 256 reads left. It is
then copied to the free register set and loaded into the banks, one entry a cycle over ``BATCH_DEPTH``
cycles; a register set is free again once the sweep that used it has passed edge 5 of its last read. A sweep reads every set of all four banks, in order from set 0, one
read per issue slot, and compares each read way with every entry of its batch. Page-walk cache row ``s`` and
partition-table cache set ``s`` are read with set ``s`` for ``s < 64``; process-table cache tag ``s`` with
every set ``s``. When a batch is loaded and waiting, its first read follows the last read of the running
sweep in the next free slot.

Issue slot
~~~~~~~~~~

One operation enters the pipeline each cycle: a core request, an issue-slot invalidation or a sweep read.
When an internal operation is waiting and the previous slot went to a core request or was the empty slot
after a fill, the internal operation owns the slot and ``core_req_ready`` is low. Otherwise ``core_req_ready`` is high, and a slot that the core
leaves empty goes to an internal operation. Sweep reads and issue-slot invalidations take turns among the
internal slots. So with a lookup offered in every cycle, a sweep of 256 sets takes 512 cycles, and the block
accepts one lookup or EA invalidation in every cycle when no sweep runs.

``PWC_FILL`` and ``PRT_FILL`` are followed by one empty slot, in which ``core_req_ready`` is low and no
internal operation is issued, because their write-back uses the SRAM at edge 4. With these fills offered in
every cycle, each internal slot follows a fill and its empty slot, and a sweep of 256 sets takes 768 cycles.

Pipeline
--------

The pipeline does not stall once an operation is issued.

====  ===============================================  =========================================
edge  lookup, fill or issue-slot invalidation          sweep read
====  ===============================================  =========================================
0     transfer at the core port                        sweep counter issues the set
1     top input register                               top input register
2     bank input register                              bank input register
3     SRAM latches address (fill: data), valid bits    same
      read (fill: valid bit set)
4     SRAM data register (read-merge fills: row
      written back, valid bit set)                     SRAM data register
5     tag compare, way select, bank output register;   batched compare clears valid bits
      EA match or all-scope clears valid bits
6     top merge into output register, ``core_rsp_*``
====  ===============================================  =========================================

Where one operation's edge-5 clear meets another's read, the outcome is fixed as follows.

- A lookup hits only if the way was valid when its set was read (edge 3) and no clear of that way took
  effect at its edge 3 or 4. A clear at any edge up to and including the lookup's edge 4 therefore removes
  the hit, even if a later fill sets the bit again, and a clear at the lookup's own edge 5 does not. Such a
  lookup may still return the old entry, but its response comes before the ``sync_ack`` that covers the
  clear.
- A fill that sets a valid bit at the same edge as a clear of that bit loses: the bit is clear afterwards.
  A clear also removes a fill written at an earlier edge whose way matches. A sweep whose read came before
  a fill's write compares the old row, and so may clear the new entry. Both outcomes only over-invalidate.
- A fill after a lookup in slot order does not change the lookup's outcome.
- A sweep read and a lookup of the same set in any order: the lookup follows the first rule.
- An all-scope invalidation takes the issue slot, so every fill issued before it is cleared. A fill issued in
  one of the two slots after it may be cleared or kept (the order is free), and a later fill is kept.

Walks and fills
---------------

The walk tracker follows up to 12 walks. ``WALK_START`` makes walk ``walk`` live with its EA page, LPID and
PID, and clears its mark; ``WALK_RETIRE`` makes it not live. A start of a live walk restarts it.

An invalidation *may cover* a walk when:

- IS all, or a reserved encoding: always;
- IS partition, or EA with PRS 0: the LPIDs are equal, whatever the walk's PID and EA;
- IS process: LPID and PID are equal;
- IS EA with PRS 1 and RIC 0: LPID and PID are equal and the walk's EA lies in the page of size AP at the
  invalidation's EA;
- IS EA with PRS 1 and RIC 1 or 2: LPID and PID are equal. A changed directory entry covers far more than
  one page, so any walk of the process may have read it.

This holds whatever caches the walk used, because a walk may have read the old entry from memory.

Each invalidation carries the number of the next sync message to arrive after it. When an invalidation
enters the queue, every live walk that it may cover is marked with that number, keeping the older number if
the walk is already marked. When a walk starts, it is compared in the same way with every invalidation not
yet applied (queued, staged, in either batch register set, or issued and not past edge 5), and marked with
the oldest number among those that may cover it. A walk that starts at the edge at which an invalidation
arrives is compared with that invalidation too. A fill that wins its slot at the edge at which a covering
invalidation arrives is not dropped.

A fill is dropped, and answered with ``core_rsp_dropped`` high, when at the cycle it wins the issue slot its
walk is marked, or not live, or fills are disabled (``CONTROL``). A dropped fill writes nothing. The mark is
tested when the fill wins the slot, not when the port accepts it.

Syncs
-----

Sync messages are numbered from 0 in arrival order, modulo 16. Sync ``n`` is acknowledged by a one-cycle
pulse of ``sync_ack`` once all of the following hold:

- every invalidation that arrived before it has been applied;
- every request issued up to and including the slot of the last clear above has been answered, in an
  earlier cycle than the acknowledge;
- no live walk carries a mark of ``n`` or older.

Acknowledges are given in order, and at most one per cycle. An invalidation that arrives after sync ``n``
never holds it back, so a steady stream of invalidations cannot starve an earlier sync.

Multiple hits
-------------

``core_rsp_multi`` is high when more than one way or bank matched a TLB lookup, or both ways of a page-walk
cache or partition-table cache set. The entry returned is then that of the lowest-numbered bank and way.
Each multiple hit sets ``ERROR_STATUS`` bit 1.

Registers
---------

The registers are reached over APB. They live in the nest domain, and each access crosses to it by a
request and acknowledge handshake through two-flop synchronizers, so an access takes about four ``pclk``
cycles. ``apb_pslverr`` is high for an address that is not listed and for a write to a read-only register;
such a write changes nothing, and such a read returns zero.

=======  ===================  ======  ======================================================  ============
offset   name                 access  contents                                                 reset
=======  ===================  ======  ======================================================  ============
0x000    ``ID``               RO      0x5354_4c42                                               0x5354_4c42
0x004    ``CONTROL``          RW      bit 0 lookup enable, bit 1 fill enable                     0x0000_0003
0x008    ``ERROR_STATUS``     W1C     bit 0 reserved snoop encoding, bit 1 multiple hit,        0
                                      bit 2 reserved core operation
0x00C    ``ERROR_SNOOP``      RO      bits 31:0 of the reserved snoop message that last set     0
                                      ``ERROR_STATUS`` bit 0 (0 if none since nest reset)
0x010    ``SPLINTER``         RO      bits 3:0 the splinter flags of banks 0 to 3               0
0x014    ``SYNC_COUNT``       RO      sync acknowledges since nest reset, 32 bits, wrapping      0
=======  ===================  ======  ======================================================  ============

``apb_pstrb`` selects the bytes written; ``apb_pprot`` is ignored. With lookup enable clear, every lookup of
the four kinds misses and no multiple hit is reported. With fill enable clear, every fill is dropped. Other bits read as zero and ignore writes.

Resets
------

Each reset is synchronized to its own clock in assertion and release by three flip-flops, of which only the
last drives logic. Every flip-flop of the block has a synchronous reset, except the register that carries an
APB read's data across to the APB side.

At power-on, ``pclk`` must run and ``presetn`` be low for at least four ``pclk`` cycles before ``rst_n`` is
released. The nest domain serves the APB side's request, and only the APB reset clears it, at the fourth
``pclk`` edge at which the pin is sampled low. ``rst_n`` must be low for at least four ``pclk`` periods
(40 ns), and ``presetn`` for at least two ``pclk`` cycles, since a shorter pulse can fall between the
sampling edges of its synchronizer.

Nest reset (``rst_n``)
  Clears every valid bit, the queue, both batches, the walk tracker, the splinter flags, the pipeline and
  the nest-domain registers, including ``CONTROL``. ``snp_ready`` and ``core_req_ready`` follow the third
  synchronizer stage, which also resets the logic: they are low at every edge at which the logic is reset
  and high from the first edge after release, which accepts normally. A transfer accepted at the edge
  before the logic's first reset edge is abandoned by the reset. The nest reset is shared with the core's walker and the ring stop: walks and syncs in flight are
  abandoned on both sides, and no acknowledge is given for a sync that arrived before it. APB accesses wait
  with ``apb_pready`` low while the nest domain is in reset. An APB access that meets a nest reset completes
  either with the value read before it or, after release, on the registers' reset values. A write that meets
  a nest reset takes effect either before it, and is then cleared by it, or after release.

APB reset (``presetn``)
  Resets only the APB slave and its half of the handshake. ``apb_pready`` is low while it is in reset.
  Register contents, which are held in the nest domain, keep their values, and nest traffic is not
  disturbed. An access that starts in the first ``pclk`` cycle after the pin is released waits with
  ``apb_pready`` low and completes normally.

In ``test_mode`` the reset synchronizers are bypassed so that the resets are controlled from the pins.
The APB side still learns of the nest reset through its own two-flop synchronizer, which takes the nest
synchronizer's third stage in every mode, not the bypass.
