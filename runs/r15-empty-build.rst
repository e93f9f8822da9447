r15: ``make signoff`` from an empty build folder at commit ``88839d8`` (unfinished)
===================================================================================

This run is ``make THREADS=8 signoff`` in a fresh clone of commit ``88839d8`` with no ``build/``
folder, started at 08:58 UTC. It is the first such run at a commit with the wire ECO. This record was
written while the run was in the wire ECO's second pass, so it gives the steps that had finished.

Steps finished
--------------

=========================  ========  ============================================================
step                       time (s)  result
=========================  ========  ============================================================
bank layout and views      2,922     routed, ECO, final views
bank sign-off              880       SIGNOFF PASS tlb_bank, 28 passed, ``record`` 17 of 17 items
top synthesis              66
top floorplan, grid        13, 135
top global placement,      543, 287
placement
top clock tree             367
top global route           1,436
top detailed route         2,917
top route repair           2,818
top route ECO              2,442
top wire ECO, first pass   2,926
=========================  ========  ============================================================

The bank's sign-off figures are those of runs r09 to r14: setup +0.083 ps at SS, hold +4.5 ps,
16,396 timed endpoints, 24.746 mW.

Every report that the finished stages wrote is identical, byte for byte, to the same report in the
build folder of runs r13 and r14 (``cmp`` on each file of ``reports/`` at both levels: 27 of the
bank's, 30 of the top's, the wire ECO's first pass included). The top's detailed route gives the same
556,202 um of wire and 456,212 vias. The first pass's database differs from r14's in its bytes, so the
comparison rests on the reports. The stages ran faster than in r13 (the bank's layout 2,922 s against
3,167 s, the top's detailed route 2,917 s against 3,376 s).

Not yet run
-----------

The wire ECO's second pass, the top's final stage, the top's sign-off and the project checks had not
finished when this record was written. At the times above they end about eight hours after the start,
and the figures of this run are not final until they have.
