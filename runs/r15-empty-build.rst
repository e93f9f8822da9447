r15: ``make signoff`` from an empty build folder at commit ``88839d8``
=======================================================================

This run is ``make THREADS=8 signoff`` in a fresh clone of commit ``88839d8`` with no ``build/``
folder. It is the first such run at a commit with the wire ECO, and it is the closing run of the
closure work: every layout stage of both levels, every sign-off run and every project check ran in it,
from the RTL and the committed scripts. It started at 08:55:40 UTC and ended at 16:19:44 UTC
(26,644 s, 7 h 24 min) with ``23 passed, 0 failed`` and exit status 0. The machine ran nothing else
at 8 threads beside it.

Steps
-----

=========================  ========  =================================================================
step                       time (s)  result
=========================  ========  =================================================================
bank layout and views      2,922     routed, ECO, final views
bank sign-off              880       SIGNOFF PASS tlb_bank, 28 passed, ``record`` 17 of 17 items
top layout                 17,537    routed, route repair, route ECO, wire ECO (two passes), final
top sign-off               3,077     SIGNOFF PASS sibuyan_tlb, 29 passed, ``record`` 18 of 18 items
check-final-targets        39        28 checked, 0 failed
scan-flush-bank            59        4 chains, 3,617 flops
scan-flush-top             263       8 chains, 21,030 flops
xcheck                     88        RTL and netlist, 1,459 samples, 0 failures
flat-timing                727       PASS in both modes at SS and FF
clock-insertion            265       flat 418.0 to 506.9 ps, skew 89.0 ps; pclk skew 44.0 ps
slvt-share                 20        bank 23.8%, top 9.0%, all 19.7%
sram-power                 7         3 top SRAMs checked, 0 failed
bump-table-check           1         49 bumps match the bump map
ten self-tests             758       each fails on its damaged input, as it must
=========================  ========  =================================================================

The layout steps, from each stage's own time file (s):

=====================  ======  ======
stage                  bank    top
=====================  ======  ======
synthesis              40      66
floorplan              13      13
grid                   46      135
global placement       192     543
placement              127     287
clock tree             470     367
global route           445     1,436
detailed route         1,249   2,917
route repair           --      2,818
ECO                    97      --
ECO apply              20      --
route ECO              --      2,442
wire ECO, first pass   --      2,926
wire ECO, second pass  --      3,298
final                  102     139
=====================  ======  ======

The bank's step also wrote its abstract and its timing views at each corner, and the top's wrote its
GDS and the layout picture; those account for the rest of each step's time.

Figures
-------

The sign-off outputs are ``runs/r15-signoff-tlb_bank.txt`` and ``runs/r15-signoff-sibuyan_tlb.txt``,
copied from ``build/logs/`` of the run; in the ``lock`` line of each, the path of the locked-limits
folder is written as ``<locked limits>``. The ``lock`` check is not applicable in a clone, since the
locked limits are not beside it; the release runs on this run's layouts compared them
(``runs/r15-release-runs.rst``).

- ``tlb_bank``: setup +0.083 ps at SS, hold +4.5 ps, 16,396 timed endpoints, 24.746 mW at the peak
  workload, 289,756 um of wire, 22,940 cells after synthesis.
- ``sibuyan_tlb``: setup +30.08 ps at SS and hold +12.0 ps at FF over both modes and all three
  corners, 30,036 timed endpoints, 120.56 mW at the peak workload, 556,920 um of wire, 8 exceptions
  on 424 endpoints.
- Flat timing: top to bank +37.3 ps and bank to top +27.0 ps of setup at SS, +39.0 ps and +49.5 ps of
  hold at FF (func mode).
- Clock insertion: the bank's tree 249.1 to 287.7 ps from its pin (skew 38.5 ps); the top's trunk
  173.2 to 179.3 ps to the four bank pins; flat 418.0 to 506.9 ps against 595 ps, skew 89.0 ps against
  100 ps.

Every figure equals run r14's. The sign-off DRC deck drew 245 of the top's 1,224 windows and 44 of the
bank's 216, as its notes say; the rest of each die was not checked for DRC.

Repeatability
-------------

We compared this run's build folder with the one that runs r13 and r14 built, with ``cmp`` on each
file unless said otherwise:

- every report of the flow, 27 of the bank's and 38 of the top's (those of both wire-ECO passes and
  the final stage included), and every report and summary of flat timing and clock insertion
  (``build/flat/``), is identical byte for byte;
- the final netlist and DEF of each level are identical;
- the final SPEF of each level differs only in its ``*DATE`` line;
- the final GDS of each level has the same length, and every byte that differs (1,144 in the bank's,
  1,176 in the top's) lies in a ``BGNLIB`` or ``BGNSTR`` record, which hold the dates of writing; we
  read the records with a short reader of the GDSII record format that is not part of the repository;
- each level's sign-off report (``build/signoff/<level>/report.json``, 1,258 values at the bank and
  1,389 at the top, compared value by value) equals the one of r14's ``make signoff``
  (``runs/r14-make-signoff.rst``) in every value but the checks' run times and, among the recorded
  inputs, the digests of the final GDS and of the top's final database; the power, static drop, slack
  and electrical figures of every check are the same.

So the flow repeats its layouts from RTL at 8 threads, the wire ECO's two passes included, and the
layouts that run r14 signed off are the layouts of this run. The intermediate databases (``.odb``)
differ in their bytes, so the comparison rests on the reports and the final views.

What this run does not show
---------------------------

- It was run at 8 threads only. Other thread counts were not tried; the routers may give other
  layouts at another count, and those have not been signed off.
- It takes longer than a CI job may run, so CI does not run it. CI runs ``make ci``, which the README
  describes: the function checks at both levels, the bank flow through global placement and the early
  sign-off runs.
