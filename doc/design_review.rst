Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it.
Each row below is a failing case of the plan as first written, the fix that the specification now carries,
and the test or run that covers it. Bench runs are named by their plusargs (``test=races``), Murphi models by
file. A second set of cases, found later by reading the plan, follows the first.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix
     - covered by
   * - A guest 2 MB page over host 64 KB or 4 KB pages is filled as many small entries. The guest's 2 MB
       EA invalidation cleared one set of the 2 MB bank and the small entries survived the sync.
     - high
     - Fill at the smaller size, keep the guest size in the entry, sticky splinter flag per bank, and a
       masked-address batch entry for the smaller banks while a flag is set.
     - ``test=races`` (splintered fills, then a 2 MB invalidation and sync); ``model/protocol.m``
   * - A partition-scoped EA invalidation carries a guest real address, which indexes no TLB entry, so
       the combined entry survived.
     - high
     - Applied as a batch entry matching the LPID, in every cache that RIC names.
     - ``test=races``; ``model/protocol.m``
   * - The 64-bit tag can't hold the 4 KB bank's page tag, LPID, PID and page size at a 52-bit EA.
     - high
     - EA 52 bits and RA 56 bits. Tag half: page tag (32 bits in bank 0), LPID and PID; the guest page size
       sits in the data half, where only the splinter logic and the response need it.
     - entry format table in the interface document; ``test=races`` (EA bits 51:50 set)
   * - An all-scope flash clear bypassed the issue slot, so a fill accepted in the same cycle kept its
       valid bit after the clear.
     - high
     - All-scope invalidations take the issue slot and clear at edge 5, behind every earlier fill.
     - ``model/pipeline.m``; ``test=races`` (fill against all-scope in adjacent slots)
   * - A lookup that read a valid bit just before a matching clear returned its hit after ``sync_ack``.
     - medium
     - A hit needs the valid bit at edge 3 and just before edge 5, and ``sync_ack`` waits until every
       request issued up to the last clear's slot is answered.
     - ``model/pipeline.m``; the bench's check that no hit on an invalidated entry follows its ``sync_ack``
   * - Walks were marked only by the caches they used. A walk that read the old PTE from memory was not
       marked by a TLB-only EA invalidation and filled after ``sync_ack``.
     - high
     - Marks by scope, IDs and EA page whatever caches the walk used; the mark is tested when the fill
       wins the issue slot; a fill of a walk that is not live is dropped.
     - ``model/protocol.m``; ``test=walks``
   * - Marks carried no sync order, so a stream of invalidations for one LPID held an earlier sync forever.
     - medium
     - Each mark carries the number of the next sync and keeps the oldest; sync n waits only for marks of n
       or older.
     - ``model/protocol.m`` (deadlock); ``test=races`` (continuous invalidations with periodic syncs)
   * - A reserved snoop encoding was dropped, so a malformed sync was never acknowledged.
     - high
     - Logged in ``ERROR_STATUS`` and acted on: an invalidation becomes all-scope for all caches, a sync is
       acknowledged.
     - ``test=errors``
   * - A nest-only reset left the registered readies high at the reset edge, transfers were lost, and a
       sync in flight was never acknowledged.
     - high
     - Synchronized assertion and release, readies forced low from the synchronizer, nest reset shared
       with the walker and ring stop, fills of walks that are not live dropped.
     - ``test=nest_reset``; ``test=apb_reset``
   * - A batch depth above 8 could never fill from the 8-entry queue.
     - medium
     - A staging batch of ``BATCH_DEPTH`` entries is filled from the queue while a sweep runs, and two batch
       register sets in each bank take turns.
     - ``test=races`` (full staging batch); cell count per depth in the synthesis record
   * - Top-to-bank budgets of half a period on each side add to more than the flat path has after
       uncertainty, derates and skew.
     - medium
     - The bank side gets 122 ps at each port and a 30 ps input hold from the top, the top side the rest
       (800 ps); the flat timing script checks the sum.
     - the constraints of both levels; ``make flat-timing`` over both routed netlists and SPEFs, which in
       run r04 missed by 327.7 ps bank to top and 205.2 ps top to bank; in runs r14 and r15 (the release
       build from an empty build folder) func passes at SS
       (top to bank +37.3 ps, bank to top +27.0 ps) and at FF (hold +39.0 ps and +49.5 ps), and shift
       passes at SS and FF
   * - SRAM power counted twice, which would size the grid for about twice the macro current.
     - medium
     - Only 0.2 mW is added to each 256x128 and 64x256 instance.
     - sign-off power and IR at both levels; ``make sram-power`` on each level's power table, where in run
       r04 every 256x128 and 64x256 counts 2.96 mW from the table and 3.16 mW with the 0.2 mW added, and
       the 256x32 counts 2.96 mW; in run r10, at the peak workload's own power, the bank's five SRAMs
       count 3.158 to 3.168 mW and the top's 3.155 mW, 3.156 mW and 2.968 mW (256x32), and the static
       drop is 0.26% / 0.24% in the bank and 1.03% / 1.43% at the top (1.01% / 1.43% in runs r11, r14
       and r15, where ``make sram-power`` gives the same SRAM figures on each run's power tables;
       ``runs/r15-ir-peak-workload.rst``)
   * - The partition-table cache had no place for its tags.
     - medium
     - Tags ``lpid[11:6]`` and valid bits in flip-flops.
     - ``test=races`` (aliasing LPIDs)
   * - The sweep figure hid the batch load and the last clear.
     - low
     - The figure counts back-to-back batches from first read to first read; one batch's full latency is
       printed as well.
     - ``test=workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix
     - covered by
   * - A walk that starts while a process-scoped invalidation is being swept gets no mark, fills an
       already-swept set from the old tables, and the sync is acknowledged.
     - high
     - A walk start is compared with every invalidation not yet applied (queued, staged, both batch
       register sets, issued and not past edge 5) and takes the oldest stamp among those that cover it.
     - ``test=walks``; ``model/protocol.m``
   * - The 64x256 SRAM has no write mask, so a fill of one way overwrote the other way of the row while its
       tag and valid bit still said it was there.
     - high
     - Page-walk cache and partition-table cache fills read the row, merge and write it back at edge 4,
       with an empty issue slot after them.
     - ``test=walks``; ``model/pipeline.m``
   * - The port readies were driven from the first, possibly metastable, stage of the reset synchronizer,
       which also released one cycle before the logic left reset.
     - high
     - Three stages, each feeding only the next; the logic and both readies follow stage 3, so the
       readies are low at every edge at which the logic is reset and high from the first edge after.
     - ``test=nest_reset`` (access in the first cycle after release)
   * - An EA-scoped invalidation never cleared guest-level page-walk-cache entries, and one of the
       page-walk cache alone had no action.
     - high
     - An EA-scoped invalidation whose RIC names the page-walk cache also enters the batch as an entry
       matching LPID and PID.
     - ``test=walks``
   * - Walks were matched by EA against a partition-scoped invalidation that carries a guest real address.
     - high
     - A partition-scoped EA invalidation marks every live walk of its LPID, whatever its PID and EA.
     - ``test=walks``; ``model/protocol.m``
