r14: hand-off views from the final databases
=============================================

``make handoff`` ran in the clean clone that holds run r14's build folder, at commit ``a9606e4``, after
that clone's ``make signoff`` (``runs/r14-wire-eco-top.rst``). It read the bank's final database
(rebuilt from RTL in run r13's empty build folder) and the top's final database from the wire ECO's
second pass. Nothing it writes is committed.

Views written
-------------

==========================================  =============  ================  ==========================
file                                        tlb_bank (MB)  sibuyan_tlb (MB)  written by
==========================================  =============  ================  ==========================
``final.gds``                               54.8           179.7             the final stage (the top's
                                                                             with the banks merged in)
``final.def``, ``final.v``                  50.2, 11.7     129.5, 41.0       the final stage
``final.spef``                              56.7           94.6              the final stage's extraction
``<level>.lef``                             0.07           0.10              ``final_lef.tcl``
``<level>_slow``, ``_typical``,             0.32 each      0.43 each         ``abstract.tcl``, one
``_fast.lib``                                                                OpenROAD session a corner
``func.sdc``, ``shift.sdc``                 0.20, 0.18     0.27, 0.27        ``write_sdc.tcl``
==========================================  =============  ================  ==========================

The top's three timing views took 78, 63 and 77 s, each in a session that loads only its own corner's
libraries (``flow/scripts/abstract.tcl`` sets the session's corner list to that one corner before it
loads the design), from the final SPEF and from constraints without a driving cell.

One corner to a session
-----------------------

A timing view written with several corners loaded can carry the slow corner's clock-to-output in its
fast view, which hides hold misses in the level that reads it. ``scripts/liberty_figures.py`` reads
each view's rising-edge clock-to-output arcs and hold arcs (the first table entry, at the lightest
load) and prints their range::

    python3 scripts/liberty_figures.py build/handoff/*/*.lib

    sibuyan_tlb_fast.lib:    185 clock-to-output arcs 190.6 to 588.3 ps, 370 hold arcs up to 242.0 ps
    sibuyan_tlb_slow.lib:    185 clock-to-output arcs 298.0 to 914.4 ps, 370 hold arcs up to 310.0 ps
    sibuyan_tlb_typical.lib: 185 clock-to-output arcs 229.1 to 701.5 ps, 370 hold arcs up to 264.1 ps
    tlb_bank_fast.lib:       135 clock-to-output arcs 206.8 to 226.7 ps, 283 hold arcs up to 147.0 ps
    tlb_bank_slow.lib:       135 clock-to-output arcs 320.2 to 351.5 ps, 283 hold arcs up to 222.3 ps
    tlb_bank_typical.lib:    135 clock-to-output arcs 247.6 to 271.0 ps, 283 hold arcs up to 173.5 ps

(folder names shortened). Each fast view's clock-to-output lies well under the slow view's (the bank's
shortest 206.8 against 320.2 ps, the top's 190.6 against 298.0 ps), so no fast view carries the slow
corner's delays. The bank's views that the top
flow and the top's sign-off read (``build/tlb_bank/views/``) print the same figures, since
``make handoff`` copies them. On a file with no such arcs the script stops with an error and prints no
figure.
