r28: ``make signoff`` with the slew ECO, the leaf copies and the SRAM pad sizing
================================================================================

``make THREADS=8 signoff`` in run r27's clone (``/work/r27``) and build folder at commit ``6353660``,
started at 00:50:46 UTC on 2026-12-27. Against r27's run at ``678fbbf``, only the hold ECO's script
and settings and the new slew ECO stage changed, so every stage up to the clock ECO is up to date by
content and the run rebuilds the hold ECO, the slew ECO and the final stage on r27's clock-ECO
database, then runs the sign-off command at both levels and every project check. The bank's stages
and views are unchanged.

This record is written while the run goes on; its result is not in it yet.
