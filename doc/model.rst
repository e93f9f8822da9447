Protocol and pipeline models
============================

The invalidation, sync and walk protocol of Sibuyan-TLB and the bank pipeline that carries it out
are checked with two explicit-state Murphi models, ``model/protocol.m`` and ``model/pipeline.m``.
The rules they follow are those of the interface specification (Sibuyan-TLB interface, sections
Snoop messages, Invalidation actions, Batches and sweeps, Issue slot, Pipeline, Walks and fills and
Syncs) and of the design plan (Sibuyan-TLB design plan, section Bank partition ``tlb_bank``).

Every rule that the models question is a constant at the top of its model. A run is one model with
some constants overridden. A counterexample run sets one rule back to the form that was first
written, and it passes only when the checker reports the error named for it, so every check has been
seen to fail.

Running the models
------------------

``make model`` (recipe in ``model/model.mk``) needs the Debian package ``rumur`` and installs
nothing. It fails with a message when ``rumur`` is missing. Rumur turns each run into a C verifier,
which is compiled with ``cc -O2 -mcx16`` and run with four threads. A run fails on an error, a
crash or its five-minute limit. The models are not part of CI. The build is in ``build/model``, with
one log a run, and each counterexample log holds its step sequence.

=====================  ===========================================  ==========  ========
run                    settings                                     states      time
=====================  ===========================================  ==========  ========
protocol               rules as proposed below                      8,241,601   125 s
protocol-stream        continuous invalidations, liveness           536,640     22 s
protocol-liveness      no watched change, liveness                  1,376       0 s
pipeline-tlb           TLB requests, one batch register set         6,762,528   157 s
pipeline-pwc           page-walk cache requests, two register sets  5,357,012   105 s
=====================  ===========================================  ==========  ========

Times are wall-clock with four threads on a 15-core machine, and they vary by about a fifth with
the load. Each counterexample run finds its error in under a minute. A full ``make model`` takes
about 12 minutes, of which about a third is C compilation.

Protocol model
--------------

The protocol model works at the level of messages. Every step is one event. A snoop message
arrives, the queue head moves, a sweep read or an issue-slot invalidation takes the issue slot, the
oldest operation in the pipeline completes, a walk starts, looks up a table cache, reads memory,
fills or retires, or a sync is acknowledged. The pipeline is an in-order list of issued operations
whose effects take place at completion. That keeps a window in which a fill has won the slot but not
yet written, while the edge-level hazards are left to the pipeline model.

The smallest size at which the requests collide is used:

- a snoop queue of 2 entries, a staging batch of 1 entry, two batch register sets of 1 entry each,
  and a sweep over 2 sets
- at most 2 issued operations in flight
- 2 walks, which are symmetric
- LPID 0 with two processes, context 0 (PID 0) and context 1 (PID 1). Context 0 has one large guest
  page over both addresses, backed by small host pages, so its TLB fills splinter into the small
  bank and set the splinter flag. Context 1 has small pages at address 0 and address 1.
- the caches as entries of the walks' paths: the TLB entry of each path, the guest page-walk cache
  entry of each context, the host page-walk cache entry, and the process-table cache entry of each
  context. They sit in sets 0 and 1 so that a sweep passes them in turn.
- sync numbers modulo 3 with at most 2 syncs outstanding

Memory is not held as version numbers. Instead the model watches one change at a time. A change
picks a table object (host leaf, host directory, process-table entry, directory or leaf), and the
operating system then sends one invalidation that is legal for it, with a scope that covers the
object and a RIC that names its cache. At the
arrival the model chooses which cache copies, which live walks and which fills in flight already
hold the old value, before anything else moves. From then on it tracks the old value as it is read,
filled and cleared. At the acknowledge of the sync that follows the watched invalidation, it checks
that

- no cache entry holds the old value
- no live walk has read it
- no fill carrying it is in flight.

It also checks that acknowledges come in order, that a valid splinter is always covered by the
splinter flag, and that no walk carries a mark older than the waiting sync. A message that arrives
in a state that does not expect it is an error, for example a lookup response that no walk waits
for, a sweep compare with a free batch register set, or an acknowledge out of order.

Liveness is checked as "from every state a state with no sync outstanding can be reached". In the
stream run, a partition invalidation that covers every walk refills the queue after every internal
step, and walks restart but never retire, so a sync can only be acknowledged if later invalidations
never hold it back.

The protocol model leaves out the following, to stay under five minutes:

- The partition-table cache and the reserved encodings. The partition-table cache follows the same
  batch path as the process-table cache, and a reserved encoding becomes an all-scope invalidation.
- Stage timing inside the pipeline. Operations complete in issue order.
- Arbitration of the issue slot. Core requests and internal operations are interleaved freely.
- Background traffic is one process invalidation at a time, and none arrives while a change is
  watched. So the rule that a mark keeps the older number is not exercised against a later
  invalidation that covers the same walk.
- Three objects behave as their twins do and are not watched (the directory and process-table entry
  of context 0, the leaf of context 1 at address 0). Partition and all scopes are offered with the
  narrowest RIC only, and an EA invalidation for a table entry names address 0 only.
- A walk restarts or retires only when it has no lookup outstanding.
- Walks fill only a copy of the watched object or a splintering TLB entry, because other fills
  change nothing that is checked.
- With 2 sets the staging batch always closes when a register set is free.
- The EA invalidation with RIC 2 and a set splinter flag makes one batch entry for TLB, page-walk
  cache and table caches, where the RTL may use two.
- Liveness is checked only in the stream run and the run without a watched change, because Rumur's
  liveness pass over the 8 million states of the full run does not finish in time.

Pipeline model
--------------

The pipeline model follows one bank edge by edge, from edge 1 to edge 6 of the pipeline table. Each
step is one clock edge. The issue slot takes a lookup, a fill, an EA invalidation, an all-scope
invalidation, a sweep read, a batch load or nothing. Every action reads the state from before the
edge, and a set and a clear of one valid bit at one edge leave it clear. The model has one set of
two TLB ways (one SRAM each, fill written at edge 3) and two page-walk cache ways (one row, fill read
at edge 3 and written back at edge 4, with the empty slot after it). Valid bits are flip-flops. There
are two tags, which are symmetric.

One invalidation at a time is watched, whether an EA invalidation, an all-scope invalidation or a
batch with its sweep. Every row written by a fill issued before the watched invalidation takes the
issue slot holds old data. sync_ack is given at the first edge that the rule allows. A response
registered at the same edge as sync_ack does not count as before it. The checks are as follows.

- No lookup hits an entry of old data that the watched invalidation covers once sync_ack has been
  given, and no such entry is valid at sync_ack.
- The all-scope invalidation clears every fill issued before it and no fill issued after it.
- The read-merge-write fill of the page-walk cache writes back the other way unchanged, and the
  page-walk cache SRAM is never read and written at one edge.
- A sweep never compares with a free batch register set.

The TLB and the page-walk cache are checked in two runs, each with the requests of one of them. At
most 3 operations are between issue and response at once, which is the fewest that shows the
lookup case below. The pipeline model leaves out the following:

- A second set. The order of a sweep across sets is covered by the protocol model.
- A batch load takes an empty slot here, while the RTL loads the batch bus beside any slot.
- The TLB run has one batch register set. Two sets are checked with the page-walk cache.
- The table caches, which share the edges of the bank.

Findings
--------

Five rules, as written or as the RTL would most naturally read them, gave counterexamples. We
propose a changed rule for each, and the models with the proposed rules pass. The pipeline step
sequences use slot numbers, with edge k of the operation in slot s taken as cycle s + k.

EA invalidation of a directory (``ea-directory-mark``)
  The section Walks and fills says that an EA invalidation with PRS 1 may cover a walk only if the
  walk's EA lies in the page of size AP at the invalidation's EA. With RIC 1 or 2 the invalidation names a
  directory or process-table entry that serves every EA under it. Walk 1 starts for context 1 at
  address 1 and reads the directory of context 1 from memory. The directory changes and an EA
  invalidation with RIC 1 for context 1 at address 0 arrives. The walk is outside the page at address
  0 and is not marked. The batch entry sweeps both sets, a sync arrives and is acknowledged, and walk
  1 is still live with the old directory, free to fill the page-walk cache with it.

Splinter flag set by the fill's write (``splinter-at-write``)
  The specification does not say when a splintering fill sets the flag, and the natural place is
  its write at edge 3. A walk of context 0 issues a splintering TLB fill. The leaf changes, and an EA
  invalidation with RIC 0 and the large page size for context 0 arrives and marks the walk, which is
  too late for the fill already issued. A sync arrives. The invalidation wins the issue slot while
  the fill has not yet written, sees the flag clear and makes no batch entry for the small banks.
  The fill then writes the old translation, the large bank has nothing to clear, and the sync is
  acknowledged with the stale splinter valid.

Walk start at the edge of an arrival (``start-at-arrival``)
  Marking at queue entry covers live walks, and the compare at walk start covers invalidations not
  yet applied. If both register at one edge, each may miss the other. The process-table entry of
  context 1 changes while the process-table cache still holds it. A partition invalidation with RIC 2
  arrives at the edge at which walk 0 starts for context 1, so walk 0 is not marked. Walk 0 looks up
  the process-table cache and hits the old entry before the sweep reaches it. The sweep then clears
  the entry, and the sync is acknowledged with walk 0 live and holding the old entry.

All-scope clear at edge 5 (``clear-all-at-edge-5``)
  The pipeline table clears at edge 5, and the hazard rules say that no fill issued after an
  all-scope invalidation is cleared by it. A lookup is in slot 0, the all-scope invalidation in slot
  1 and a TLB fill in slot 3. The fill sets its valid bit at cycle 6, which is edge 5 of the
  invalidation, so the clear wins. A fill in slot 2 sets at cycle 5 and is cleared at cycle 6. Fills
  issued one or two slots after the invalidation are therefore lost. That only over-invalidates, but
  it contradicts the stated outcome.

Valid bit read before a clear of the same edge (``valid-read-before-clear``)
  A lookup hits only if the way was valid at edge 3 and just before edge 5, and the text concludes
  that a clear up to edge 4 removes the hit. A TLB fill of tag 1 in slot 1 makes way 0 valid. An EA
  invalidation of tag 1 in slot 4 clears way 0 at cycle 9. A lookup of tag 1 in slot 6 reads way 0
  and its valid bit at cycle 9, before that edge's clear. A TLB fill in slot 7 takes way 0, now the
  lowest invalid way, and sets it at cycle 10. At cycle 11 the lookup finds way 0 valid and hits with
  the row read at cycle 9, which is the entry that was invalidated. sync_ack is given at cycle 9 or
  10, and the stale entry is answered at cycle 12.

The other rules that the models question hold as written. Each gives a counterexample when it is
removed:

===========================  ====================================================================
counterexample run           rule removed, and the error found
===========================  ====================================================================
``unstamped-marks``          Marks carry no sync number. Under the stream of invalidations every
                             restarted walk is marked again, and a sync is never acknowledged.
``no-edge-5-check``          A lookup needs only the edge-3 valid bit. A lookup one slot after an
                             EA invalidation hits the cleared entry after sync_ack.
``ack-before-responses``     sync_ack waits only for the clear. With the all-scope clear at edge
                             3, a lookup issued two slots before it hits and is answered after
                             sync_ack.
``no-empty-slot``            No empty slot after a page-walk cache fill. The next lookup reads the
                             SRAM at the edge of the fill's write-back.
``batch-freed-at-issue``     A batch register set is free once its last read is issued. The read's
                             compare at edge 5 finds the set free or reloaded.
===========================  ====================================================================

Decisions
---------

The models had to fix some points that the specification leaves open.

- Sync numbers are compared by their age back from the number of the next sync to arrive. Mark
  ``m`` is "n or older" when its age is at least that of ``n``. With an 8-entry queue at most 9 syncs
  are outstanding, so 16 numbers never wrap onto one in use. No mark is ever older than the waiting
  sync, so the RTL can test a mark for equality with it.
- A walk that starts is compared with a batch entry by LPID and PID alone, because the batch entry no
  longer holds the EA or page size. This marks more walks than needed, which is allowed.
- The splinter flag is cleared by an all-scope invalidation in its issue slot, so that both its set
  and its clear follow slot order. Clearing it at edge 5 passes too (8,292,461 states, 133 s),
  because the all-scope invalidation marks every walk and so every fill issued in between is
  dropped. That depends on the marking, so we prefer the issue slot.
- sync_ack is asserted at the earliest in the cycle after the last response that it waits for.
- The walker issues WALK_START before it reads anything for the walk. In the model it also waits
  for an outstanding lookup response before it restarts or retires the walk.

Specification changes
---------------------

The models check these rules in the ``protocol``, ``pipeline-tlb`` and ``pipeline-pwc`` runs. The
interface specification now carries the first, second, fifth and sixth as written here. For the splinter
flag it states that the fill sets the flag when it wins the issue slot and that the invalidation reads it
when it leaves the queue head, which is earlier than the model's own slot; the specification gives the
reason that this is safe, and the model does not check that variant. For the all-scope invalidation it
keeps the clear at edge 5 and makes the outcome of fills in the two slots after it free, which only
over-invalidates.

- Walks and fills, the list of when an invalidation may cover a walk: "IS EA with PRS 1 and RIC 0:
  LPID and PID are equal and the walk's EA lies in the page of size AP at the invalidation's EA. IS EA
  with PRS 1 and RIC 1 or 2: LPID and PID are equal, whatever the walk's EA."
- Walks and fills, marking: "A walk that starts at the edge at which an invalidation enters the
  queue is compared with that invalidation."
- TLB entries, splinter flag: "A splintering fill sets the splinter flag when it wins the issue slot,
  and an EA invalidation reads the flag when it wins the issue slot. An all-scope invalidation of the
  TLB clears the flags in its issue slot."
- Pipeline table: the all-scope invalidation clears its valid bits at edge 3, not edge 5. Invalidation
  actions, the definition of applied: an all-scope action is applied at edge 3 of its slot and an EA
  action at edge 5. The hazard rule that every fill issued before an all-scope invalidation is
  cleared and none issued after it then holds exactly. If edge 5 is kept instead, that rule must
  say that fills issued in the two slots after the invalidation are cleared too.
- Pipeline, first hazard rule: "A lookup hits a way only if the valid bit, as updated at the lookup's
  edge 3, was set and it is still set just before its edge 5. A clear at the lookup's edge 3 or edge
  4 therefore removes the hit, even if a fill sets the bit again in between."
- Syncs, second condition: "every request issued up to and including the slot of the last clear
  above has been answered in an earlier cycle".

Testbench cases
---------------

Each counterexample above is a testbench case. A waiting internal operation owns the slot after a core
request, or after a fill's empty slot, so a testbench that offers a request in every cycle sees the
slot of an issue-slot invalidation as the cycle in which ``core_req_ready`` is low. The cases below use that to place
requests relative to it.

EA invalidation of a shared directory
  Start a walk for LPID 1, PID 1 at EA X, and let its level-2 PWC_LOOKUP miss so that the walk reads
  the directory from memory. Then send an EA invalidation with PRS 1 and RIC 1 for LPID 1, PID 1 at
  EA Y, another 4 KB page in the same 2 MB region (so both share the level-2 entry), and a sync.
  Once the invalidation is in the queue, send the walk's level-2 PWC_FILL and then WALK_RETIRE. The
  fill must be answered with ``core_rsp_dropped`` high, sync_ack must come after WALK_RETIRE, and a
  level-2 PWC_LOOKUP at X after sync_ack must miss.

Splintering fill against an EA invalidation
  Clear the splinter flags with an all-scope invalidation of the TLB. Start a walk and fill a
  translation whose guest page size is 2 MB at size 4 KB, so that it splinters into bank 0. Send an
  EA invalidation of the 2 MB page (PRS 1, RIC 0, AP 2 MB) so that it arrives in the cycle of the
  fill and takes the slot right after it, then a sync. After sync_ack a lookup of the 4 KB page must
  miss, and ``SPLINTER`` bit 0 must read 1.

Walk start at the edge of an arrival
  Fill the process-table cache for LPID 0, PID 1. Accept WALK_START for that process at the same edge
  as a partition-scoped invalidation with RIC 2 for LPID 0 on the snoop port, then send a sync. Issue
  PRC_LOOKUP and PRC_FILL for the walk in the cycles that follow. The fill must be dropped, and
  sync_ack must wait for WALK_RETIRE.

Invalidation stream with restarting walks
  Keep the snoop queue full of partition invalidations for one LPID, with a sync every 16 messages,
  while two walks of that LPID restart every few cycles and never retire. Every sync must be
  acknowledged, in order, within a bounded number of cycles after the batches before it are applied.

Fills after an all-scope invalidation
  Offer TLB and page-walk cache fills of one set in every free slot around an all-scope invalidation
  with RIC 2. Every fill accepted before the slot in which ``core_req_ready`` is low must miss on a
  later lookup. Every fill accepted after it, including the next two, must hit. The page-walk cache
  fills keep their empty slot.

Lookup at the edge of a clear
  With no other invalidation pending, fill tag A into way 0 of an empty set. Send an EA invalidation
  of A and note its slot s. Issue a lookup of A in slot s + 2, so that its edge 3 is the clear's
  edge 5, and a fill of the same set in slot s + 3, which takes way 0 again. The lookup must miss,
  and no lookup of A may hit after the sync that follows.

Lookup one slot after an EA invalidation
  Fill tag A, send an EA invalidation of A and a sync, and issue a lookup of A in the slot right after
  the invalidation's slot. It must miss.

Lookups just before an all-scope invalidation
  Fill tag A, then issue lookups of A in every slot up to an all-scope invalidation, followed by a
  sync. Lookups issued two or more slots before it may hit, and every response must come in a cycle
  before sync_ack.

Page-walk cache fill and its empty slot
  Offer a PWC_FILL followed by a PWC_LOOKUP of the other way of the same row in the next cycle.
  ``core_req_ready`` must be low in the cycle after the fill, no internal operation may use that slot,
  and both ways must hit afterwards.

Back-to-back batches
  Send process-scoped invalidations for two processes so that the second batch is loaded while the
  first sweep's last read is in flight, with lookups offered every cycle. Entries of both processes
  must miss after the sync that follows the second invalidation, and entries of a third process must
  still hit.
