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

Mutants (``signoff run --only lock,design,bench,mutants`` on the final RTL): at the top 26 of 30 drawn over
all modules are caught (86.7%, bar 85%) and 19 of 20 in control logic (95%, bar 70%); in the bank 29 of 30
(96.7%) and 19 of 20 (95%). Bench, design and lock pass at both levels. The survivors change nothing that
the ports can show:

=====================  ============================================================================
survivor               why no test reaches it
=====================  ============================================================================
top 5                  bank 1's set bit 0 inverted at every access, sweeps included, so reads,
                       fills and clears stay consistent
top 6                  the APB slave's held fields are reloaded at every launch before the nest side
                       reads them
top 20                 the reset value of ``tc_batch_pid`` is never loaded
top 29                 the process-table spare path needs a fill in the slot right after an all-scope
                       invalidation, and every such fill belongs to a walk that the invalidation marked
top 92 (control)       the synchronizer's reset value is overwritten before any access completes
bank 7                 a batch register set is always reloaded before it is swept
bank 102 (control)     extra clock-gate openings load rows that nothing reads
=====================  ============================================================================

Weaknesses: ``test=apb_reset`` makes no hits after its all-scope clear, because fills are disabled then; set
SPLINTER bits are not checked while an all-scope TLB invalidation is unacknowledged; and the bench's own
build script does not use the sign-off tool's random initialization.
