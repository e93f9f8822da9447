r16: ``make signoff`` from an empty build folder at commit ``1c1ec2c``
=======================================================================

This run rebuilt both levels from RTL a second time, on a machine whose build cache was empty, in the
working checkout at commit ``1c1ec2c``. Outside ``runs/``, ``doc/`` and the README, that commit
differs from the release commit ``88839d8`` only by ``scripts/liberty_figures.py``, which reads the
hand-off views and is not part of the build, so the design, the constraints, the flow and the sign-off
configuration are those of release 1.0. The locked limits were beside the checkout, so ``lock`` was
judged at both levels.

It ran in two commands, at 8 threads:

- ``make THREADS=8 bank bank-abstract`` from the empty build folder, 19:17:55 to 19:43:54 UTC
  (1,559 s): the bank to its final database, GDS, abstract and timing views at the three corners. A CI
  dry run (``.ci/run`` in a fresh clone with an empty HOME, 12 passed, 0 failed) shared the machine for
  its first seven minutes.
- ``make THREADS=8 signoff``, 19:53:32 to 23:31:19 UTC (13,067 s), which found the bank's stages up to
  date by content and built everything else: ``23 passed, 0 failed``. From 20:07 the bank's DRC runs with
  other draws (``runs/r16-drc-seeds.rst``) shared the machine with the top's layout at 2 cores each, and
  from 22:40 the top's shared it with the top's sign-off and project checks at 3 cores each.

Steps
-----

=========================  ========  ===================================================================
step                       time (s)  result
=========================  ========  ===================================================================
bank layout and views      1,559     routed, ECO, final views (the first command above)
bank sign-off              321       SIGNOFF PASS tlb_bank, 29 passed, ``lock`` and ``record`` included
top layout                 9,581     routed, route repair, route ECO, wire ECO (two passes), final
top sign-off               1,919     SIGNOFF PASS sibuyan_tlb, 30 passed, ``lock`` and ``record`` included
check-final-targets        17        28 checked, 0 failed
scan-flush-bank            39        4 chains, 3,617 flops
scan-flush-top             159       8 chains, 21,030 flops
xcheck                     44        RTL and netlist, 1,459 samples, 0 failures
flat-timing                377       PASS in both modes at SS and FF
clock-insertion            154       flat 418.0 to 506.9 ps, skew 89.0 ps; pclk skew 44.0 ps
slvt-share                 11        bank 23.8%, top 9.0%, all 19.7%
sram-power                 4         3 top SRAMs checked, 0 failed
bump-table-check           0         49 bumps match the bump map
ten self-tests             440       each fails on its damaged input, as it must
=========================  ========  ===================================================================

The layout stages, from each stage's own time file (s), beside run r15's (``runs/r15-empty-build.rst``):

=====================  ==========  ==========  ==========  ==========
stage                  bank, r16   bank, r15   top, r16    top, r15
=====================  ==========  ==========  ==========  ==========
synthesis              26          40          29          66
floorplan              7           13          7           13
grid                   24          46          88          135
global placement       73          192         307         543
placement              71          127         210         287
clock tree             263         470         234         367
global route           243         445         864         1,436
detailed route         641         1,249       1,508       2,917
route repair           --          --          1,610       2,818
ECO                    59          97          --          --
ECO apply              11          20          --          --
route ECO              --          --          1,509       2,442
wire ECO, first pass   --          --          1,568       2,926
wire ECO, second pass  --          --          1,477       3,298
final                  52          102         80          139
=====================  ==========  ==========  ==========  ==========

Each stage took about half its time in r15; the whole chain, bank and top, took 4 h 4 min (14,626 s) of layout
and checks against r15's 7 h 24 min.

Figures
-------

The sign-off outputs are ``runs/r16-signoff-tlb_bank.txt`` and ``runs/r16-signoff-sibuyan_tlb.txt``,
copied from ``build/logs/``. Sorted and without the checks' run times, each equals r15's output line for
line, but for three differences:

- ``lock`` passes (2 of 2 items) here, where r15, run in a clone, had no locked limits beside it; so
  the verdict lines count 29 and 30 checks passed, against 28 and 29.
- The first line names the folder of the logs by its full path.
- At the top, ``mutants`` lists survivor 35 where r15 listed survivor 20; the other survivors (5, 6, 29
  and 92) and the two mutants set aside by rule (13 and 14) are the same. In this run's
  ``mutants.csv`` the verdict of top 20 is ``equivalent``, so the tool's proof of it ended here and
  top 35 was drawn in its place; in r13 to r15 it did not end. Both mutants are argued in
  ``runs/function.rst``, whose paragraph on them now says so.

So every figure is r15's: the bank's setup +0.083 ps at SS, hold +4.5 ps, 24.746 mW, 289,756 um of wire;
the top's setup +30.08 ps and hold +12.0 ps, 120.56 mW, 556,920 um of wire, 30,036 timed endpoints. The
project checks print the same figures as in r15: flat timing top to bank +37.3 ps and bank to top
+27.0 ps of setup at SS, +39.0 and +49.5 ps of hold at FF (func mode); the top's trunk 173.2 to 179.3 ps
to the four bank pins, flat skew 89.0 ps, the bank's tree skew 38.5 ps, pclk skew 44.0 ps. The wire
ECO's second pass reports the same nets and slews as in r14 (``runs/r14-wire-eco-top.rst``), the highest
of the selected nets 279.2 ps.

The layout picture of the top that ``make final-pictures`` draws from this run is the committed
``runs/sibuyan_tlb_final.png`` pixel for pixel (ImageMagick ``compare -metric AE`` counts 0 differing
pixels). The bank's routed picture and both placed pictures (``runs/tlb_bank_final.png``,
``runs/tlb_bank_place.png``, ``runs/sibuyan_tlb_place.png``), which until now showed run r04's layouts,
are redrawn from this run.

Hand-off views
--------------

``make THREADS=8 handoff`` then ran on this run's final databases and took 197 s, each corner's timing
view in an OpenROAD session of its own. ``scripts/liberty_figures.py`` prints the same lines as for
r15's views (``runs/r15-release-runs.rst``)::

    python3 scripts/liberty_figures.py build/handoff/*/*.lib

    sibuyan_tlb_fast.lib:    185 clock-to-output arcs 190.6 to 588.3 ps, 370 hold arcs up to 242.0 ps
    sibuyan_tlb_slow.lib:    185 clock-to-output arcs 298.0 to 914.4 ps, 370 hold arcs up to 310.0 ps
    sibuyan_tlb_typical.lib: 185 clock-to-output arcs 229.1 to 701.5 ps, 370 hold arcs up to 264.1 ps
    tlb_bank_fast.lib:       135 clock-to-output arcs 206.8 to 226.7 ps, 283 hold arcs up to 147.0 ps
    tlb_bank_slow.lib:       135 clock-to-output arcs 320.2 to 351.5 ps, 283 hold arcs up to 222.3 ps
    tlb_bank_typical.lib:    135 clock-to-output arcs 247.6 to 271.0 ps, 283 hold arcs up to 173.5 ps

(folder names shortened).

What this run shows and does not show
-------------------------------------

- The layouts repeat in a second build from empty, whose stages ran in about half of r15's time, at
  the same 8 threads, with sign-off figures equal in every value that both runs print. The intermediate and final databases of r15 were not kept, so no file
  was compared byte for byte with r15's; the comparison rests on the sign-off outputs, the project
  checks' figures and the top's picture.
- It was run at 8 threads only, as r15 was.
- Its first command and a CI dry run shared the machine, and so did the DRC runs with the layout and
  the sign-off later; the times above are therefore not a measure of an idle machine.
