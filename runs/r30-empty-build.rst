r30: ``make signoff`` from an empty build folder at ``7a23afd``, stopped in the top's wire ECO
==============================================================================================

``make THREADS=8 signoff`` in a fresh clone of commit ``7a23afd`` (``/work/r30``, beside the working
checkout, so that ``lock`` is judged) with an empty build folder, from 10:09:24 UTC on 2026-12-27.
The design and the flow are those of ``c5f98ef``, run r29's commit: the commits after it change the
README and run records only, none of which is an input of a layout stage or of a check. Until 10:26 a
CI dry run at 4 threads (``.ci/run`` in a fresh clone, empty HOME: 12 passed, 0 failed) shared the
machine.

Each stage took 1.8 to 2.8 times as long as in runs r27 and r29 (below), so the whole run would have
taken about 11 to 12 hours. It was stopped at 15:22:54, 5 minutes into the first pass of the top's wire
ECO, before the top's sign-off and the project checks. It is therefore no sign-off of the current
design, and the current design is still not signed off by the project's rule of one ``make signoff``
from an empty build folder. What it does give is a test of whether the stages repeat: each stage that
it finished is compared below with the stage that run r29's layouts hold.

Bank
----

``bank layout and views`` took 3,038 s (r27: 23 minutes); the flow's final report reads setup +4.2 ps
at SS and hold +6.0 ps at FF, as in r27. ``bank sign-off`` took 741 s (r29: 394 s): ``SIGNOFF PASS
tlb_bank: 29 passed`` with ``lock`` and ``record``. Sorted, without run times and the first line, its
output equals r29's (``runs/r29-signoff-tlb_bank.txt``) line for line: setup +4.44 ps at SS, hold
+6.04 ps at FF, 24.671 mW, the same survivors and the same DRC draw.

Top stages
----------

The figures are the flow's own at each stage's end (slow-corner setup, fast-corner hold), from the
stage's report in the build folder; r27's are those of ``runs/r27-empty-build.rst``, whose stages from
the tree stage to the wire ECO's second pass are the ones in r29's layouts. r29's build folder is no
longer on the machine, so the databases after the tree stage were compared by their figures only, not
byte for byte.

======================  ========  ========  ================================  =========
stage                   r30 (s)   r27 (s)   r30 figures                       as r27's
======================  ========  ========  ================================  =========
synthesis               77        33
global placement        764       303
placement               424       216
tree stage              271       98        +17.6 ps, +4.5 ps; database MD5   yes
                                            ``722cb2028eb87087628178cebe6c
                                            84f8``
global route            1,780     963       +11.4 ps, +6.6 ps; 163 hold       yes
                                            buffers; 12 slew pins
detailed route          3,433     1,423     1 router marker
route repair            4,202     1,871     -0.7 ps, +5.1 ps; 790 buffers in  yes
                                            482 nets, 76 hold buffers; 9
                                            slew pins; 2 router markers
route ECO               3,011     1,459     ``net9663`` (382.4 ps) split at    yes
                                            (24.2, 244.2 um); 551 cells
                                            added; reroute: 0 router
                                            markers
======================  ========  ========  ================================  =========

r27 recorded the tree stage's MD5 by its first 12 digits, ``722cb2028eb8``, which r30's database
shares. r27 recorded no figure for the detailed route stage alone, and for the route ECO only its split
and its count of added cells, so the route ECO's database after its reroute was not compared.

Result
------

- The bank, rebuilt from an empty build folder, signs off with r29's output line for line.
- The top's stages from synthesis to the route ECO's edits, rebuilt from an empty build folder, give
  the figures of the stages in r29's layouts, and its tree stage the same database MD5 as far as r27
  recorded it.
- Not run: the two wire-ECO passes, the clock, hold and slew ECOs and the final stage, the top's
  sign-off and every project check. Whether the route ECO's reroute and those stages repeat from run to
  run is still untested.

Outputs
-------

``runs/r30-signoff-tlb_bank.txt`` is the bank's sign-off output. ``runs/r30-top-cts.rpt``,
``runs/r30-top-global_route.rpt``, ``runs/r30-top-route_repair.rpt`` and ``runs/r30-top-route_eco.rpt``
are the top's stage reports, copied from the build folder as the flow's stages wrote them
(``flow/scripts``); the route ECO's report gives the timing on the routed wires before its edits, and
its counts.
