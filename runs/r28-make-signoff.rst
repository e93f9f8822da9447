r28: ``make signoff`` with the slew ECO, the leaf copies and the SRAM pad sizing
================================================================================

``make THREADS=8 signoff`` in run r27's clone (``/work/r27``) and build folder at commit ``6353660``,
from 00:50:46 UTC on 2026-12-27. Against r27's run at ``678fbbf``, only the hold ECO's script and
settings and the new slew ECO stage changed, so every stage up to the clock ECO was up to date by
content, and the run rebuilt the hold ECO, the slew ECO and the final stage on r27's clock-ECO
database, then ran the sign-off command at both levels and the project checks. It was stopped at
01:58, in ``xcheck``, once the top's sign-off had failed on a cause of the new stage's own (below).

Stages
------

- ``bank sign-off`` (337 s): ``SIGNOFF PASS tlb_bank: 29 passed``, the figures of r27
  (``runs/r28-signoff-tlb_bank.txt``).
- ``top layout`` (2,169 s):

  - hold ECO: the ``u_prc_tag`` SRAM's clock pad made a BUFx4, which puts the SRAM at 424.9 ps against
    a floor of 412.0 ps (latest register 507.0 ps) at SS; one leaf copy for ``u_request_issue.entry[20]``
    and ``[21]``; 2 slew buffers; 17 swaps; 54 cells added. After its reroute: setup +13.6 ps at SS,
    hold +6.9 ps at FF, no pin over the slew limit.
  - slew ECO: no pin over 305 ps, no swap.
  - final stage: setup +13.6 ps, hold +6.9 ps, no electrical violation. On its extraction the only
    clock pin over 50 ps at SS is the ``u_prc_tag`` SRAM's (55.9 ps), and the SRAM's clock lies 84.4 ps
    before the latest register's.

- ``top sign-off`` (about 1,300 s): ``SIGNOFF FAIL``, 27 passed; failed ``routing``, ``drc`` and
  ``lvs`` (``runs/r28-signoff-sibuyan_tlb.txt``). ``slack`` (setup +13.64 ps, hold +6.93 ps),
  ``clocks`` and ``electrical`` pass, and so do the grid, IR drop and power (120.11 mW).

  - ``routing``: thousands of markers in the north strip (16,423 M2 ``Min_Area``, corner spacing on M2
    to M7, end-of-line rules) and ``drc`` the matching deck rules; ``lvs``: two M2 wires of the
    database missing from the GDS.
  - Cause: the slew ECO extracted the hold ECO's routes in its own session and then wrote its
    database. Extraction drops the detailed router's patches (the final stage writes its database
    before extracting for that reason), so the final database lost them.

- ``check-final-targets``, ``scan-flush-bank`` and ``scan-flush-top`` passed before the stop; the
  other checks did not run.

Commit ``c5f98ef`` makes the slew ECO read the hold ECO's own extraction (``hold_eco_after.spef``,
written after the hold ECO's database) and never extract. Run r29 is ``make signoff`` in the same
clone at that commit; it rebuilds the slew ECO and the final stage.
