r16: the sign-off DRC deck on other draws of windows
====================================================

The sign-off command's DRC check runs the kit's deck on a sample of each die's windows: 44 of the
bank's 216 and 245 of the top's 1,224, as its notes say, and ``--seed`` draws others. A sign-off run
uses its own draw, so the rest of each die is not checked for DRC in it. To check more of each die, the
DRC check alone ran again on run r16's final layouts (``runs/r16-empty-build.rst``), which give the same
sign-off figures as release 1.0's run r15, with other seeds, each with an output folder of its own::

    signoff run signoff/tlb_bank.toml --only drc --seed N -j 2 --out build/drc_seed/tlb_bank_sN
    signoff run signoff/sibuyan_tlb.toml --only drc --seed N -j 3 --out build/drc_seed/sibuyan_tlb_sN

The top's seeds 5 and 6 ran at ``-j 6``, after the top's sign-off and project checks had ended.

Each such run is no sign-off (its verdict is ``SIGNOFF PARTIAL``, one check passed); what counts here is
its ``drc`` line. The runs shared the machine with the top's layout, sign-off and project checks, and
with each other, so their times are not a measure of the check alone.

Results
-------

The first row of each level is the draw of the level's sign-off run in r16, for comparison. "Markers
not judged" is the count that the check's note gives for the rules that stock blocks break too.

===========  ==========  ================================  ========  ====================
level        seed        ``drc`` line                      time (s)  markers not judged
===========  ==========  ================================  ========  ====================
tlb_bank     sign-off    PASS, 3 of 3 items, 44 windows    281       17,446
tlb_bank     2           PASS, 3 of 3 items, 44 windows    761       17,931
tlb_bank     3           PASS, 3 of 3 items, 44 windows    765       17,704
tlb_bank     4           PASS, 3 of 3 items, 44 windows    726       16,797
tlb_bank     5           PASS, 3 of 3 items, 44 windows    862       17,940
tlb_bank     6           PASS, 3 of 3 items, 44 windows    813       16,699
tlb_bank     7           PASS, 3 of 3 items, 44 windows    848       18,065
tlb_bank     8           PASS, 3 of 3 items, 44 windows    824       17,163
tlb_bank     9           PASS, 3 of 3 items, 44 windows    821       17,415
tlb_bank     10          PASS, 3 of 3 items, 44 windows    841       17,722
sibuyan_tlb  sign-off    PASS, 3 of 3 items, 245 windows   1,912     227,112
sibuyan_tlb  2           PASS, 3 of 3 items, 245 windows   4,185     222,824
sibuyan_tlb  3           PASS, 3 of 3 items, 245 windows   4,342     226,875
sibuyan_tlb  4           PASS, 3 of 3 items, 245 windows   4,278     223,644
sibuyan_tlb  5           PASS, 3 of 3 items, 245 windows   2,008     224,773
sibuyan_tlb  6           PASS, 3 of 3 items, 245 windows   1,983     221,553
===========  ==========  ================================  ========  ====================

Each run's own lines, for example the bank's seed 2 and the top's seed 2::

    PASS  drc          3 of 3 items passed, 761 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeram_256x128
            note: the deck ran on 44 of the die's 216 windows; --seed draws others
            note: 17931 markers lie in 12 rules that stock blocks break too, and are not judged

    PASS  drc          3 of 3 items passed, 4185 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram7_64x256, fakeram_256x128
            note: the deck ran on 245 of the die's 1224 windows; --seed draws others
            note: 222824 markers lie in 17 rules that stock blocks break too, and are not judged

What this shows and does not show
---------------------------------

- Every draw passes: ten of the bank (the sign-off draw and nine others) and six of the top (the
  sign-off draw and five others).
- The draws are not disjoint, as far as the notes say: windows of one draw may be windows of another.
  The union of the windows checked was not computed, so no share of each die is claimed; the windows
  that no draw took have not been checked for DRC.
- The SRAM macros have no layout and are taken as their LEF pins, as in sign-off.
