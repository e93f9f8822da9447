Function checks
===============

The bench runs and the sign-off tool's function checks at both levels, at ``BATCH_DEPTH`` 4.

Bench
-----

All twelve runs pass on the RTL and take about 12 s together. The workload run prints
``FIGURE sweep_cycles 512``, the latency run ``FIGURE hit_latency_cycles 6`` and the throughput run
``FIGURE issue_pct 100`` (2,400 operations accepted in 2,400 cycles). A single batch took 523 cycles from its
first queue entry to its last valid-bit clear.

Two faults were found and fixed on the way:

- The bench first drove the APB pins from a class method, and Verilator did not re-evaluate the logic that
  read them, so every access decoded as offset 0. The pins are now driven from a module process.
- An ID read whose acknowledge was crossing to the APB side when a nest reset began completed with zero,
  because the reset cleared the response register behind the acknowledge (``test=nest_reset``, reset pin
  falling 15 to 30 ns into the access)::

      BENCH FAIL cycle 2080: ID read 00000000 pslverr 0 with the nest reset falling 15.0 ns into the access

  The response register now has no reset.

Coverage and mutants
--------------------

Coverage was measured with ``signoff run --only coverage`` before the last RTL change and is not yet part of
CI: 99.8% of lines and 98.4% of branches at the top, 100% of both in the bank. The lines not reached are an
unused state encoding of the APB slave, constant conditions in the sequencer, the arm of an all-scope
invalidation that names neither the TLB nor the page-walk cache, and the test-mode bypass of the reset
synchronizer.

Mutants
~~~~~~~

The sign-off command draws 30 mutants over all modules and 20 more in control logic, numbered per level,
from the text of each expression, so an RTL edit moves only the draws of the expressions that it touches.
We ran it on the current RTL at both levels::

    signoff run signoff/sibuyan_tlb.toml --only lock,design,bench,mutants -j 4 --out /var/cache/sibuyan/mutants/base_top
    signoff run signoff/tlb_bank.toml --only lock,design,bench,mutants -j 4 --out /var/cache/sibuyan/mutants/base_bank

Lock, design and bench pass at both levels.

=====  ===============  ==============  ============  ===========================================
level  draw             caught          bar           not caught
=====  ===============  ==============  ============  ===========================================
top    all modules      26 of 30 (87%)  26 (85%)      5, 6, 29, 35 survive
top    control logic    19 of 20 (95%)  14 (70%)      92 survives
bank   all modules      29 of 30 (97%)  26 (85%)      7 survives
bank   control logic    19 of 20 (95%)  14 (70%)      102 survives
=====  ===============  ==============  ============  ===========================================

At the top the tool also set two mutants aside by rule (13 and 14) and proved others equivalent, drawing
others in their place. Top 20 does not end the same way in every run. In the top's sign-off outputs of
runs r13, r14 and r15, and of their release runs, top 20 is a survivor and top 35 is not listed. In those
of r10, r11 and r16, top 20 is not listed and top 35 survives; in r16's ``mutants.csv`` the verdict of
top 20 is ``equivalent``. So the tool's proof of top 20 ends in some runs and not in others, with the
same RTL, and top 35, a draw on the same line as top 29, takes its place when it ends. Both are argued
below.

The nest reset now enters the ``pclk`` domain from its synchronizer's third stage, not from the test-mode
bypass (commit 534c9f5). On that RTL the top's checks ran again, with ``--only lock,design,bench,coverage``
and ``--only mutants``: the bench passes (sweep 512 cycles, hit latency 6, issue 100%), coverage is 99.8%
of lines and 98.7% of branches, and both mutant items pass with the same survivors, 5, 6, 29, 35 and 92.
Top 92's argument below holds unchanged, since in functional operation the bypass is off and the first
stage samples the same third stage as before.

The bench cannot answer a survivor with an assertion on internal state, because the design check fails on
any reference from the bench into ``dut`` (item ``bench/inside``). A survivor can therefore be caught only
at a port, and none of those below changes a port. Each is argued equivalent under the specified clocks.
As a check on the arguments, we ran the mutant benches that the two runs above built with six more seeds of
the random run (``+test=random +seed=5`` to ``10``) and each of the seven survivors switched on. All 42 runs
pass.

Top 5
^^^^^

``rtl/request_issue.sv:330: u_request_issue.bank_req_set[8] inverted``, that is bit 0 of bank 1's set in
the top input register.

- This register is the only path by which a set index reaches bank 1. The table caches take bank 0's
  copy. Every operation of bank 1 (lookup, fill, EA invalidation, sweep read, page-walk cache lookup and
  fill) therefore uses set ``s xor 1`` in place of ``s``, for the SRAM address, the valid-bit row, the
  page-walk cache row and the set number carried to edges 3, 4 and 5.
- Inside the bank no set differs from another. The fill way is judged from the set's own valid bits, the
  replacement counter is one for the whole bank, the bypass compares two set numbers that are both
  inverted, and the page-walk cache sweep test ``set < 64`` does not depend on bit 0.
- By induction over the cycles, the mutant bank's set ``s xor 1`` holds exactly what the reference bank's
  set ``s`` holds, and every response carries the same hit, multiple hit and entry.
- The sweep read in the slot of set ``s`` reads the row that holds the entries of set ``s``, so the edge
  at which each entry is cleared, which the workload and races runs check, is unchanged.

The tool sets aside by rule an address bit that is inverted at a RAM's pins. This one is inverted a
register earlier and also renames the valid bits, and the tool kept it as a survivor. Its proofs at the top
ended without a verdict for every survivor.

Top 6
^^^^^

``rtl/apb_regs.sv:133: u_apb_regs.u_acknowledge_sync.rst_n stuck at 1 as the condition of 'if (!request)
begin', in the logic of u_apb_regs.held_select``. An APB reset with the request low leaves the held
register select as it was, where it should clear it. The other held fields still clear.

- The nest side reads ``held_select`` only in a cycle in which ``access`` is high, that is with the
  synchronized request high, for the register write and for the read value that the response register
  takes.
- The reference clears it at a ``pclk`` edge at which the APB reset is asserted and the request was
  already low, so at least one ``pclk`` period (10 ns) after the request fell. The synchronized request
  falls within three ``clk`` edges of the request, one of them for a metastable first stage (2.9 ns at
  952 ps), and the access ends with it, so no nest access uses ``held_select`` at or after the clear.
- After the clear, the nest side reads ``held_select`` again only once the request rises. The request rises
  only at a launch, which loads ``held_select`` at the same edge in both designs.

The argument needs the nest clock to be more than three times as fast as ``pclk``, which the specified
clocks give with a wide margin. With the two clocks' edges in any order the mutant would not be
equivalent, so no proof that ignores the clock ratio can take it.

Top 20
^^^^^^

``rtl/inval_sequencer.sv:358: bit 9 of a constant inverted in 'if (!rst_n) begin', in the logic of
u_inval_sequencer.tc_batch_pid``, the reset value of the PID on the table caches' batch load bus.

- ``tc_batch_pid`` is read only by the table caches' batch registers, which load at an edge at which
  ``tc_batch_valid`` is high. That flip-flop is cleared by the same nest reset.
- ``tc_batch_pid`` holds its reset value only in the cycles that follow an edge with the nest reset
  asserted. At those edges the batch registers are reset themselves, and at the first edge after release
  ``tc_batch_valid`` is still low from the reset, while ``tc_batch_pid`` takes the load bus's value.
- The reset value is therefore never loaded in functional operation. With ``test_mode`` high the batch
  registers' clock gates are forced open and do take it, together with a clear enable bit, and sign-off
  holds ``test_mode`` at 0. In the runs in which the tool's proof of it ends, it is marked equivalent
  (above).

Top 29 and 35
^^^^^^^^^^^^^

``rtl/table_caches.sv:548``, in the logic of ``u_table_caches.prc_spare_mask``: top 29 compares the
process-table index in stage 3 with each entry's number with bit 0 inverted, and top 35 does not compare
the index at all.

- ``prc_spare_mask`` is used only in the edge-5 update of an all-scope clear of the table caches, and it is
  nonzero only when stage 3 holds a process-table fill that writes. That is a fill that won the slot right
  after the all-scope invalidation's slot (slot S + 1 for an invalidation in slot S) and was not dropped.
- Every fill in slot S + 1 is dropped. Its walk started in slot S - 1 or earlier, since slot S went to the
  invalidation. If the walk was live when the invalidation entered the queue, the arrival marked it
  (an all-scope invalidation may cover every walk). If the walk started later, its start was compared
  with the invalidation while it was queued and marked by it. A walk that starts at the arrival edge is
  marked by the arrival as well. In every case the mark is in place by the cycle after the fill wins its
  slot, where the fill is tested (Sibuyan-TLB interface, Walks and fills). A restart is compared again
  and marked again, and a walk that is not live, a walk number above 11 or a clear fill enable drops the
  fill as well.
- A dropped fill sends no operation to the table caches, so stage 3 never holds a writing process-table
  fill at an all-scope clear's edge 5, and ``prc_spare_mask`` is zero in both designs.

The specification leaves a fill in either of the two slots after an all-scope invalidation free to be
cleared or kept (Sibuyan-TLB interface, Pipeline). The spare path implements one of those outcomes, but
the walk tracker drops every such fill first. The premise is checked by ``test=races`` ("fills around an
all-scope invalidation in adjacent slots"), where a fill is offered in every cycle and every fill accepted
after the invalidation arrived, those in slots S + 1 and S + 2 included, must answer dropped. The drop does
not depend on the kind of fill.

Top 92 (control)
^^^^^^^^^^^^^^^^

``rtl/sync_cell.sv:12: the value after 'if (!rst_n) begin' stuck at 1, in the logic of
u_nest_reset_sync.first_stage``, the first stage of the synchronizer that brings the nest reset into the
``pclk`` domain.

- The synchronizer's output gates only ``apb_pready``, which is high when the access state is done, the
  nest domain is out of reset and the APB slave is out of reset.
- During an APB reset the output is cleared in both designs. At the first edge after release the mutant's
  output takes the first stage's reset value, so it reads "nest out of reset" for exactly that one
  ``pclk`` cycle, whatever the nest reset does. From the second edge on, the first stage holds the sampled
  nest reset in both designs and the outputs agree.
- In that cycle the access state machine is idle. The APB reset put it there, and it can leave idle only
  on a synchronized acknowledge that is high, which its own synchronizer holds low for the first two edges
  after release. ``apb_pready`` is low in both designs.

Bank 7
^^^^^^

``rtl/tlb_bank.sv:442: bit 0 of a constant inverted in 'if (reset) begin', in the logic of
batch_set[1].batch_entry[0].caches``. After reset, entry 0 of register set 1 names the TLB with a zero value
and mask, so it would match every TLB way if it were swept.

- The batch registers are read only by the sweep compare at edge 5, which uses the register set of the
  sweep read in stage 4.
- The top loads a register set whole before its sweep. A close copies the staging batch into the free
  set, the load bus writes entries 0 to ``BATCH_DEPTH - 1`` of that set over ``BATCH_DEPTH`` cycles (an
  entry that was not staged is loaded with no caches), and the set becomes ready for its sweep only at the
  last load.
- After every nest reset the sequencer's close and sweep pointers start at register set 0, so set 1 is
  first used by the second batch, after its entry 0 has been loaded. A sweep read that was in flight when
  the reset arrived compares before the bank's own reset, one cycle after the top's, takes effect, and the
  reset then clears every valid bit.

So entry 0 of set 1 never takes part in a compare with its reset value.

Bank 102 (control)
^^^^^^^^^^^^^^^^^^

``rtl/tlb_bank.sv:227: 's3_op == BANK_SWEEP' stuck at 1, in the logic of s3_tlb_read``. The clock gates of
the four TLB row registers open in every cycle.

- ``s3_tlb_read`` drives only the enable of those clock gates.
- A row register is read at edge 5 by the operation in stage 4, and only a lookup, an EA invalidation and
  a sweep read use it: the tag compare, the sweep compare and the hit entry, which is selected by hit ways
  that are zero for every other operation.
- Each of these operations was in stage 3 one cycle earlier, where ``s3_tlb_read`` is high in both
  designs, so it loaded its own rows. The extra loads only replace rows that nothing reads before they are
  loaded again.

The tool's proof cuts the clock-gate cells out and compares their enable pins, so it finds a difference in
the first cycle (``Networks are not equivalent`` in its log for this mutant).

Weaknesses: ``test=apb_reset`` makes no hits after its all-scope clear, because fills are disabled then; set
SPLINTER bits are not checked while an all-scope TLB invalidation is unacknowledged; and the bench's own
build script does not use the sign-off tool's random initialization.
