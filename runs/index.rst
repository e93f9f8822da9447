Runs
====

One row for each run that decided something. Slack figures are at the slow corner (SS, 0.63 V, 100 C)
with 5% derates on cells and nets, 10% on the SRAMs, 30 ps setup and 8 ps hold uncertainty, scan flops
and clock gates in, and ideal clocks. Overflow is the global-route overflow of the placed design, summed
over layers. No run has reached routing, so no DRC count exists yet.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - r01
     - tlb_bank
     - placement
     - -3.3
     - -31.6
     - 7.1
     - 4,652
     - not routed
     - 38,179
     - 184.68 x 123.12
   * - r01
     - sibuyan_tlb
     - placement
     - 4.1
     - 0
     - 37.1
     - not recorded
     - not routed
     - 36,253
     - 385.72 x 349.92
   * - r02
     - tlb_bank
     - placement
     - -0.6
     - -1.3
     - 8.1
     - 52
     - not routed
     - 25,026
     - 173.34 x 115.56
   * - r02
     - sibuyan_tlb
     - placement
     - 28.5
     - 0
     - 24.3
     - 48,246
     - not routed
     - 30,178
     - 359.80 x 332.64
