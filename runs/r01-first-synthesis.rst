r01: first synthesis and placement at a batch depth of 8
=========================================================

Both levels were synthesized, floorplanned and placed at full size with ``BATCH_DEPTH`` 8, the plan's
starting value, to count cells before the depth was fixed.

Cell counts
-----------

=============  ==================  ===============  ==================
level          synthesized cells   placed cells     plan
=============  ==================  ===============  ==================
tlb_bank       34,050              38,179           26,000
sibuyan_tlb    34,695              36,253           17,000
all levels                         189,000          121,000
=============  ==================  ===============  ==================

The bank's first synthesis gave 36,259 cells for an earlier copy of the RTL; the table gives the run that
was placed. The synthesized counts include the SRAMs and, at the top, the four bank instances; the placed
counts are standard cells alone, taps left out.

What the run showed
-------------------

The bank placed at -3.3 ps WNS (TNS -31.6 ps) and the top at +4.1 ps. The bank's worst paths ran from the
batch-set select to the valid bits::

    -13.9     24  s4_batch$_SDFF_PP0_/QN -> tlb_valid[182]$_SDFF_PP0_/D

The select drives about 1,000 loads, then an 8-entry multiplexer, the 64-bit masked compare and the fanout
back to the valid bits; 8 of the 24 stages are buffers. Comparing with r02, each batch entry costs about
3,300 placed cells in each bank, across both register sets and the compare of four TLB ways and two
page-walk cache ways.

The bank's global route overflowed by 4,652 over way 3 and the channel beside the page-walk cache. The top's
overflow was not recorded in this run.

Decision
--------

The design is about 50% over the planned size, and the batch depth is the one sizing parameter that the
requirements leave open (4 to 12). We set ``BATCH_DEPTH`` to 4, the value nearest the plan's 26,000 cells
per bank and 121,000 in all (run r02). A depth of 4 still fills a batch while a sweep runs, so
back-to-back sweeps keep their 512 cycles; it halves the number of process- or partition-scoped
invalidations that one sweep applies.
