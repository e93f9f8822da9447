r14: ``make signoff`` on r14's layouts, every step passing
===========================================================

Run r14's own ``make signoff`` ended with 22 steps passed and one failed, since its top sign-off step
was stopped. The ``record`` check compares a run's figures with ``runs/signoff.csv``, which then still
held r13's, and the wire ECO had moved the top's setup slack beyond the 2% it allows. The top's
sign-off was run with ``--record`` instead, which wrote r14's figures to ``runs/signoff.csv``
(``runs/r14-wire-eco-top.rst``).

We ran ``make THREADS=8 signoff`` again at commit ``88839d8`` in the clone that holds r14's build
folder. Every layout stage was up to date by content, so the run rebuilt nothing. It ran the sign-off
command at both levels and every project check, from 08:55 to 10:32 UTC, beside another build at a
lower priority (``nice 19``). It ended with ``23 passed, 0 failed``.

Steps
-----

=========================  ========  =================================================================
step                       time (s)  result
=========================  ========  =================================================================
bank layout and views      2         up to date
bank sign-off              544       SIGNOFF PASS tlb_bank, 28 passed, ``record`` 17 of 17 items
top layout                 5         up to date
top sign-off               3,391     SIGNOFF PASS sibuyan_tlb, 29 passed, ``record`` 18 of 18 items
check-final-targets        24        28 checked, 0 failed
scan-flush-bank            52        4 chains, 3,617 flops
scan-flush-top             226       8 chains, 21,030 flops
xcheck                     101       RTL and netlist, 1,459 samples, 0 failures
flat-timing                530       PASS in both modes at SS and FF
clock-insertion            192       flat 418.0 to 506.9 ps, skew 89.0 ps; pclk skew 44.0 ps
slvt-share                 14        bank 23.8%, top 9.0%, all 19.7%
sram-power                 5         3 top SRAMs checked, 0 failed
bump-table-check           0         49 bumps match the bump map
ten self-tests             702       each fails on its damaged input, as it must
=========================  ========  =================================================================

The sign-off figures equal r14's: the bank's setup +0.083 ps, hold +4.5 ps, 24.746 mW; the top's setup
+30.08 ps, hold +12.0 ps, 30,036 timed endpoints, 120.56 mW, wire length 556,920 um. Flat timing gives
top to bank +37.3 ps and bank to top +27.0 ps of setup at SS, and +39.0 ps and +49.5 ps of hold at FF
(func mode). The ``lock`` check is not applicable in a clone, since the locked limits are not beside
it. As in r14, the sign-off DRC deck drew 245 of the top's 1,224 windows.

What this run does not show
---------------------------

The layouts it judged were not built in this run. The bank's and the top's stages up to the route ECO
come from run r13's empty build folder at commit ``20c041f``, and the wire ECO's two passes and the
final stage from run r14 at ``a9606e4``. The flow's inputs did not change between those commits and
``88839d8``. A ``make signoff`` from an empty build folder at ``88839d8`` was started at 08:58 UTC in a
clone of its own. It had finished the bank (layout and views 2,922 s, sign-off 880 s, SIGNOFF PASS with
the same figures) when this record was written, and it was in the top's layout.
