r15: release bars and hand-off views on the empty-build layouts
================================================================

Both runs below read the layouts that run r15 built from an empty build folder at commit ``88839d8``
(``runs/r15-empty-build.rst``), in the build folder of that run.

Release bars
------------

``signoff run --release`` judges every check as a sign-off run does, fails on any open item, and
compares the run's main figures with ``runs/signoff.csv``. Each level ran in the working checkout, so
that ``lock`` compared the locked limits, with its own output folder. The bank's ran beside ``make
handoff`` and then beside the top's run, so its time is not a measure of the check alone.

===========  ===================================  ========  ====================================
level        command                              time (s)  result
===========  ===================================  ========  ====================================
tlb_bank     ``signoff run --release -j 3 --out   2,297     SIGNOFF PASS, 29 passed; not
             build/signoff_release/tlb_bank``               applicable: frozen, antenna, rebuilt,
                                                            levels, faults
sibuyan_tlb  ``signoff run --release -j 12 --out  3,464     SIGNOFF PASS, 30 passed; not
             build/signoff_release/sibuyan_tlb``            applicable: frozen, antenna, rebuilt,
                                                            faults
===========  ===================================  ========  ====================================

The outputs are ``runs/r15-release-tlb_bank.txt`` and ``runs/r15-release-sibuyan_tlb.txt``.

Both runs pass ``lock`` (2 of 2 items) and ``record`` (the bank 17 items, the top 18), and their
figures equal those of r15's ``make signoff`` and of r14's release runs (``runs/r14-release-runs.rst``):
the top's setup +30.08 ps and hold +12.0 ps over both modes and all three corners, 30,036 timed
endpoints, 120.56 mW at the peak workload, 556,920 um of wire; the bank's setup +0.083 ps, hold +4.5 ps,
24.746 mW. The sign-off DRC deck ran on 245 of the top's 1,224 windows and on 44 of the bank's 216, as
its notes say; the rest of each die was not checked for DRC in these runs. The kit has no antenna
rules, so ``antenna`` is not applicable.

Hand-off views
--------------

``make THREADS=8 handoff`` ran in run r15's clone after its ``make signoff`` and took 391 s. It wrote
the top's LEF and its timing views at the three corners, each corner in an OpenROAD session of its own,
and copied the rest from the final stages. Nothing it writes is committed.

==========================================  =============  ================
file                                        tlb_bank (MB)  sibuyan_tlb (MB)
==========================================  =============  ================
``final.gds``                               54.8           179.7
``final.def``, ``final.v``                  50.2, 11.7     129.5, 41.0
``final.spef``                              56.7           94.6
``<level>.lef``                             0.07           0.10
``<level>_slow``, ``_typical``,             0.32 each      0.43 each
``_fast.lib``
``func.sdc``, ``shift.sdc``                 0.20, 0.18     0.27, 0.27
==========================================  =============  ================

The timing views' clock-to-output arcs and hold arcs, read by ``scripts/liberty_figures.py``::

    python3 scripts/liberty_figures.py build/handoff/*/*.lib

    sibuyan_tlb_fast.lib:    185 clock-to-output arcs 190.6 to 588.3 ps, 370 hold arcs up to 242.0 ps
    sibuyan_tlb_slow.lib:    185 clock-to-output arcs 298.0 to 914.4 ps, 370 hold arcs up to 310.0 ps
    sibuyan_tlb_typical.lib: 185 clock-to-output arcs 229.1 to 701.5 ps, 370 hold arcs up to 264.1 ps
    tlb_bank_fast.lib:       135 clock-to-output arcs 206.8 to 226.7 ps, 283 hold arcs up to 147.0 ps
    tlb_bank_slow.lib:       135 clock-to-output arcs 320.2 to 351.5 ps, 283 hold arcs up to 222.3 ps
    tlb_bank_typical.lib:    135 clock-to-output arcs 247.6 to 271.0 ps, 283 hold arcs up to 173.5 ps

(folder names shortened). Each fast view's clock-to-output lies under the slow view's, so no fast view
carries the slow corner's delays.

Compared with the views that ``make handoff`` wrote from run r14's final databases
(``runs/r14-handoff.rst``), with ``cmp``: the LEF and the three timing views of each level, the
netlists, the DEFs and the top's two SDC files are identical byte for byte. The bank's two SDC files
hold the same lines in another order (four ``set_timing_derate`` lines on the SRAM cells); each SPEF
differs only in its ``*DATE`` line, and each GDS only in its ``BGNLIB`` and ``BGNSTR`` records, which
hold the dates of writing.
