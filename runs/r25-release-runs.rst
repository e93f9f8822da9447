r25: release bars on run r25's layouts
=======================================

Both runs below read the layouts of run r25 (``runs/r25-hold-eco-top.rst``) in its build folder: the
bank of run r23 (``runs/r23-empty-build-top.rst``) and the top after r25's hold ECO. They ran in the
working checkout at commit ``a377b3b``, whose design, constraints, flow and sign-off configuration are
those of ``ecc0c14``, the commit that made r25's top; the locked limits were beside it, so ``lock`` was
judged. Each had its own output folder, and both shared the machine with an 8-thread layout run.

``signoff run --release`` judges every check as a sign-off run does, fails on any open item, and
compares the run's main figures with ``runs/signoff.csv``.

- ``tlb_bank``: ``signoff run signoff/tlb_bank.toml --release -j 3 --out
  build/signoff_release_r25/tlb_bank``, 08:07:22 to 08:25:45 UTC (1,103 s): ``SIGNOFF PASS tlb_bank:
  29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``.
- ``sibuyan_tlb``: ``signoff run signoff/sibuyan_tlb.toml --release -j 4 --out
  build/signoff_release_r25/sibuyan_tlb``, 08:07:22 to 09:11:29 UTC (3,847 s): ``SIGNOFF PASS
  sibuyan_tlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults``.

The outputs are ``runs/r25-release-tlb_bank.txt`` and ``runs/r25-release-sibuyan_tlb.txt``.

Both pass ``lock`` (3 of 3 items) and ``record`` (the bank 17 items, the top 18). Sorted and without
run times and the first line, the bank's output equals run r23's sign-off output
(``runs/r23-signoff-tlb_bank.txt``) line for line: setup +4.44 ps at SS, hold +6.04 ps at FF,
24.671 mW. The top's equals run r25's sign-off output (``runs/r25-signoff-sibuyan_tlb.txt``) but for
three lines: ``record`` is judged here (18 of 18 items) where r25's run wrote the figures, so the
verdict counts 30 passed, and ``mutants`` names survivor 35 where r25's run named survivor 20 (the
other survivors, 5, 6, 29 and 92, are the same; both mutants are argued in ``runs/function.rst``).
The top's figures are r25's: setup +9.41 ps at SS, hold +6.56 ps at FF, 120.13 mW at the peak
workload, 571,690 um of wire, 30,040 timed endpoints.

The sign-off DRC deck ran on 245 of the top's 1,224 windows and on 44 of the bank's 216, as its notes
say; the rest of each die was not checked for DRC in these runs. The kit has no antenna rules, so
``antenna`` is not applicable.

What these runs do not show: r25's top was built stage by stage in r23's build folder, not by one
``make signoff`` from an empty build folder, so these layouts are not a sign-off of the current design
by the requirements' definition, and no release is declared on them. Hand-off views were not written
for them.
