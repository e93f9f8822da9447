r25: the hold ECO after the clock ECO
=====================================

Run r24's clock ECO left one sign-off miss at the top (``runs/r24-clock-eco-top.rst``): hold at FF
-7.1 ps on 10 ``pclk`` paths from ``u_apb_regs.request``, which its ``pclk`` edits had made early. The
stage's own timing after its edits lacked the cut nets' parasitics, so no hold repair could be judged
there. This run adds a stage after it, ``flow/scripts/hold_eco.tcl`` (``make top-hold-eco``): it extracts
the clock ECO's routes, repairs hold to 8 ps at FF with the flow's hold repair (the global-route
stage's margin; delay cells where 50 ps of setup slack stays, then buffers, both modes' test controls
released as in the route repair), legalizes the new cells with every other cell held, and routes every
signal net again in its global route. It is the source of the top's final stage. The design and every
earlier stage are r24's; ``make THREADS=8 top`` in the same build folder ran only the new stage, the
final stage, the GDS and the picture.

Figures
-------

The stage's report (``reports/hold_eco.rpt``, the flow's timing on extracted routes)::

    figure                           before      after
    slow_setup_wns_ps                  23.1        9.4
    slow_hold_wns_ps                   24.3       28.0
    fast_setup_wns_ps                 160.1      159.9
    fast_hold_wns_ps                   -7.1        7.4
    slew_violations                       0          0
    hold_cells_added 31 (40 endpoints under the margin), nets_rerouted 35677

It took 1,988 s at 8 threads, and its detailed route left no router marker. The top now holds
1,003 of the resizer's hold cells (``make hold-budget``, against 3,000) and the clock ECO's 21 HB1xp67
cells, 1,024 in all, of 34,671 cells.

The project checks on this layout:

==========================  ======  ===================================================================
check                       result  figures
==========================  ======  ===================================================================
flat-timing                 pass    func and shift; at SS setup +4.4 ps, hold +24.0 ps; at FF hold
                                    +4.7 ps; top to bank +74.6 / +40.8 ps (setup SS / hold FF), bank to
                                    top +92.7 / +40.8 ps
clock-insertion             pass    flat clk 456.9 (``u_prc_tag``) to 552.0 ps at SS, skew 95.1 ps;
                                    bank entry 227.0 to 232.0 ps; pclk skew 105.8 ps
check-final-targets         pass
scan-flush-top              pass
slvt-share                  pass    bank 26.4%, top 13.0%, all 23.0%
sram-power                  pass
bump-table-check            pass
hold-budget                 pass    bank 75, top 1,003
==========================  ======  ===================================================================

Sign-off
--------

A first ``signoff run signoff/sibuyan_tlb.toml --record``, started with r24's pending rows in place,
ended ``SIGNOFF FAIL sibuyan_tlb (not signed off): 28 passed; failed: slack, record``: both items failed
only because their pending rows had nothing under them, and every other check, ``drc`` and ``ir``
included, passed. With ``signoff/pending`` emptied, a second run
(``signoff run signoff/sibuyan_tlb.toml --record --out build/signoff/sibuyan_tlb_r25b``) ended::

    SIGNOFF PASS sibuyan_tlb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

(``runs/r25-signoff-sibuyan_tlb.txt``): setup +9.4 ps at SS, hold +6.6 ps at FF, power 120.13 mW,
cell area 5,585.0 um2, no pin over the slew limit, no router marker. Its figures are
recorded in ``runs/signoff.csv`` in place of release 1.0's top figures. The bank's sign-off is run
r23's (``runs/r23-signoff-tlb_bank.txt``); its layout did not change.

The self-tests that read the top's final database, of flat timing, clock insertion and the SLVT share,
ran on this layout and fail their damaged inputs, as they must. The bank's checks and the other
self-tests ran in run r23 on the same bank and netlists: ``make scan-flush-bank``, ``make xcheck`` and
the self-tests of the target check, the scan flush, the four-state check, the SRAM power, the bump map
and table, the IR record and the hold budget pass.

Limits of this result
---------------------

- The layout was made in r23's build folder, stage by stage: r23's stages up to the second wire-ECO
  pass, then the clock ECO (r24) and the hold ECO. ``make`` rebuilds it from committed files, but no
  run has yet built it in one ``make signoff`` from an empty build folder.
- The flat clock skew meets the 100 ps limit by 4.9 ps, on the clock ECO's count of pads by their cell
  delays (README, known weaknesses).
- Setup at SS is +9.4 ps at the top and +4.4 ps flat across the hierarchy.
