r29: ``make signoff`` at ``c5f98ef``
====================================

``make THREADS=8 signoff`` in run r27's clone (``/work/r27``) and build folder at commit ``c5f98ef``,
from 01:58:24 UTC on 2026-12-27. Against run r28 only the slew ECO changed (it reads the hold ECO's
extraction instead of extracting again, so its database keeps the router's patches), so the run
rebuilt the slew ECO and the final stage and took every other stage as it stood.

What the layouts are
--------------------

The bank was built from an empty build folder in run r27 (its stages have not changed since). The
top's stages were built in the same folder in runs r27 to r29: synthesis to global route at
``206150c``; the tree stage (gates by name) to the route repair at ``cb6a22d``; the route ECO and both
wire-ECO passes at ``222a2cb``; the clock ECO at ``678fbbf`` (r27); the hold ECO at ``6353660`` (r28);
the slew ECO and the final stage at ``c5f98ef`` (r29). When r29 started, every one of those stages was
up to date by content at ``c5f98ef`` (the stage stamps hash each stage's inputs and settings), so these
are the layouts that ``make signoff`` at ``c5f98ef`` builds, as far as the stages repeat: the bank's
repeated byte for byte in runs r23 and r26, and the top's tree stage now repeats (r27). One ``make
signoff`` at ``c5f98ef`` from an empty build folder, in a single run of about six hours, has not been
run.

Result
------

- ``bank sign-off`` (394 s): ``SIGNOFF PASS tlb_bank: 29 passed`` with ``lock`` and ``record``; setup
  +4.44 ps at SS, hold +6.04 ps at FF, 24.671 mW (``runs/r29-signoff-tlb_bank.txt``).
- ``top layout`` (170 s): the slew ECO found no pin over 305 ps at SS and swapped nothing; the final
  stage reads setup +13.6 ps at SS and hold +6.9 ps at FF.
- ``top sign-off`` (1,432 s): ``SIGNOFF PASS sibuyan_tlb: 30 passed`` with ``lock`` and ``record``
  (``runs/r29-signoff-sibuyan_tlb.txt``): setup +13.64 ps, hold +6.93 ps, 120.11 mW; routing, DRC
  (245 of 1,224 windows, the deck's default draw), LVS, the grid, IR drop, clocks and electrical pass.
- ``flat-timing``: pass. In func at SS setup +4.4 ps (top to bank +72.4 ps, bank to top +7.8 ps); at
  FF hold +6.0 ps (top to bank +24.3 ps, bank to top +40.7 ps); shift passes at both corners.
- ``clock-insertion``: pass. The top's clock reaches the bank pins at 167.6 to 182.2 ps (budget
  250 ps); flat, the ``clk`` sinks lie from 400.9 ps (the ``u_prc_tag`` SRAM) to 485.3 ps
  (``tc_req_entry[62]``) at SS, a skew of 84.4 ps (limit 100 ps) and within the 595 ps insertion limit.
- ``check-final-targets``, both scan flushes, ``xcheck``, ``slvt-share``, ``sram-power``,
  ``bump-table-check`` and ``hold-budget`` (1,009 hold buffers at the top, budget 3,000) pass, and so do
  the self-tests listed in the run's summary below.

The run ended at 02:50:57 with ``25 passed, 0 failed`` (exit 0): the four layout and sign-off steps,
the ten project checks and the eleven self-tests (``check-targets``, ``scan-flush``, ``xcheck``,
``flat-timing``, ``clock-insertion``, ``slvt-share``, ``sram-power``, ``bump-map``, ``bump-table``,
``ir-record`` and ``hold-budget``), each of which saw its check fail on its damaged input.
