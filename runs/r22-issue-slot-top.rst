r22: the issue-slot fix, both levels rebuilt
============================================

The issue slot gave a waiting internal operation no slot while the core offered ``PWC_FILL`` and
``PRT_FILL`` back to back: ``previous_core`` was loaded with ``core_take`` alone, so after a fill's
empty slot ``core_req_ready`` was high again, and no sweep read, issue-slot invalidation or sync
acknowledge followed. Commit ``1cb52a3`` loads it with ``core_take | bubble``. The change is in
``request_issue``, a top-level unit, so the bank's RTL and netlist are unchanged. The testbench's
issue-slot check follows the corrected rule, and a new last phase of ``test=throughput`` offers the two
fills in every cycle of a live walk across a process-scoped invalidation, an EA invalidation and a
sync. With the fix the acknowledge comes 779 cycles after the sync, within the phase's bound of 807;
on the old RTL the phase fails::

    BENCH FAIL cycle 3999: sync at edge 3190 not acknowledged within 807 cycles of back-to-back fills (0 internal slots)

The earlier build folder was no longer on the machine, so both levels were rebuilt from RTL at 8 threads.
Besides the fix, the layout takes three flow changes aimed at run r21's top misses
(``runs/r21-release-candidate.rst``):

- Each top chain ends at the flip-flop of its stripe nearest the test pins at the south mouth, among
  those that placement may still move (``flow/scripts/scan_stitch.tcl``).
- At the top the delay cells go only where 50 ps of setup slack stays, and a second hold pass with
  buffers alone mends the rest (``flow/scripts/hold_repair.tcl``; design plan, Hold margin).
- Both wire-ECO passes also move up to M6 and M7 the long runs of the nets on setup paths into output
  ports with less than 40 ps of slack (``flow/scripts/wire_eco.tcl``).

Bank
----

``make -j2 THREADS=8 bank ...`` rebuilt the bank with the flow of r21, and its sign-off figures are
r21's:
``signoff run signoff/tlb_bank.toml`` ended ``SIGNOFF PASS tlb_bank: 29 passed`` with ``lock``
(setup +4.44 ps at SS, hold +6.04 ps at FF, 24.671 mW; ``runs/r22-signoff-tlb_bank.txt``). The bank
was built twice, once in each build folder below; the two final netlists, DEFs and timing views are
byte for byte the same.

First top, stopped
------------------

The first top ended each chain at its flip-flop nearest the test pins, held registers included. Six of
the seven ``clk`` chains then ended on the band registers that the top's global placement holds over the
north banks' pins, which the timing-driven second placement cannot pull toward the pins. The path to
``scan_out[0]`` went from ``bank_batch_value[35]`` over the west end of the central channel, its last
net a 57.7 fF run from ``place4858`` to the pin with 683 ps of slew::

    tree stage      slow setup_wns_ps -98.7    (scan_out[0], the only violating endpoint)
    global route    slow setup_wns_ps -160.8   (scan_out[0])

The port has no slew limit, so ``repair_design`` leaves that net alone (on a copy it found the miss
under a port limit of 256 ps and inserted nothing). The tree stage inserted 714 hold buffers (all
with the delay cells' 50 ps setup margin; the buffer pass found nothing left) and global route 410.
The run was stopped in its route repair once the second top, below, showed the cause.

Second top
----------

The same flow with held registers left out of the chain ends, in a second build folder from the
top's global placement on (``make -j2 THREADS=8 top``; the bank rebuilt there too, since its stamps
cover the changed script):

=====================  ============  ==============
stage                  first top     second top
=====================  ============  ==============
tree stage, SS setup   -98.7 ps      +17.6 ps
tree hold buffers      714           719
global route, setup    -160.8 ps     +28.4 ps
global route, hold     +8.1 ps (FF)  +8.3 ps (FF)
GR hold buffers        410           219
=====================  ============  ==============

The second top's detailed route took 56 minutes at 8 threads on a machine shared with the first top
and the bank's sign-off, and left one router marker (M2 spacing at ``u_bank1``'s edge). The route
repair took 87 minutes (23 in r21): it inserted 807 buffers in 473 nets for slew and 39 hold buffers
(the delay-cell pass at the 50 ps setup margin, then buffers), routed all 35,082 nets again and left
one marker, an M4 spacing at the same corner of ``u_bank1``. Its figures on the extracted routes
(``reports/route_repair.rpt``)::

    figure                           before      after
    slow_setup_wns_ps                 -28.1       10.8
    slow_setup_tns_ps                -149.0        0.0
    fast_hold_wns_ps                  -20.8        5.1
    slew_violations                     539          9

The route ECO, both wire-ECO passes, the final stage and the top's sign-off had not ended when this
record was written, so the current design has no sign-off figure at the top, and flat timing and the
top's project checks were not run on it. The misses of run r21 stand in ``signoff/pending`` until
they are.

Checks run on this run's bank and netlists: ``make scan-flush-bank`` and ``make xcheck`` pass, and so do
the self-tests of the target check, the scan flush, the four-state check, the SRAM power, the bump map
and table, the IR record and the hold budget. The self-tests of flat timing, clock insertion and the
SLVT share need the top's final database and were not run.

CI dry run
----------

A clone of main with an empty ``HOME`` ran ``.ci/run`` while three layout runs shared the machine and
ended ``11 passed, 1 failed``: the top's mutants caught 25 of 30 against the 85% bar. Mutant 24
(``walk_tracker.sv:131``, ``oldest_offset`` bit 3 stuck at 1), which the bench's own mutant run proved
equivalent, stayed undecided past the proof's minute on the loaded machine and counted as a survivor.
The top's sign-off configuration now sets ``patience = 2``, which doubles its time-outs.

A second dry run at ``4d4ccad``, with the layout run alone beside it, ended ``12 passed, 0 failed``;
the top's mutants passed with survivors 5, 6, 20 and 29, all argued equivalent in
``runs/function.rst``.
