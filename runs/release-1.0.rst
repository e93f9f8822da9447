Release 1.0
===========

Release 1.0 of Sibuyan-TLB is the design at commit ``88839d8``: its RTL, constraints, flow scripts,
sign-off configuration and project checks. Every figure of this record comes from that commit, built in
run r15 from an empty build folder. Commits after it on the main branch add records, documents and
``scripts/liberty_figures.py``, which reads the hand-off views and is not part of the build; ``git diff
88839d8`` outside ``runs/``, ``doc/`` and the README shows that file alone.

What was run
------------

- ``make THREADS=8 signoff`` from an empty build folder in a fresh clone (run r15,
  ``runs/r15-empty-build.rst``): ``23 passed, 0 failed``, with SIGNOFF PASS at ``tlb_bank`` (28 checks
  passed) and ``sibuyan_tlb`` (29), and every project check and self-test passing.
- ``signoff run --release`` at each level on r15's layouts (``runs/r15-release-runs.rst``): SIGNOFF PASS
  at ``tlb_bank`` (29 passed) and ``sibuyan_tlb`` (30 passed), ``lock`` and ``record`` included.
- ``make THREADS=8 handoff`` on r15's final databases (``runs/r15-release-runs.rst``): every view of both
  levels written.
- ``make ir-record`` on r15's sign-off runs (``runs/r15-ir-peak-workload.rst``): VDD 1.594% and VSS
  2.085% of the 3% at 1.25 times the peak workload.

``signoff/pending`` is empty: no sign-off class is open and no check is waived.

Figures
-------

=========================  =========================================  ===========================================
item                       ``tlb_bank``                               ``sibuyan_tlb``
=========================  =========================================  ===========================================
clock                      952 ps (1.05 GHz)                          952 ps (1.05 GHz)
setup at SS                +0.083 ps                                  +30.08 ps (both modes)
hold                       +4.5 ps                                    +12.0 ps (FF)
outline                    173.34 x 115.56 um (20,031 um2)            359.80 x 332.64 um (119,685 um2)
cells                      29,020                                     45,226 (161,306 with four banks)
power, peak workload       24.746 mW                                  120.56 mW (banks included)
static drop, own power     VDD 0.263%, VSS 0.239% (share 0.6%)        VDD 1.012%, VSS 1.429% (share 1.8%)
wire                       289,756 um                                 556,920 um
=========================  =========================================  ===========================================

Across the hierarchy, flat timing passes in both modes at SS and FF (top to bank +37.3 ps and bank to
top +27.0 ps of setup at SS), and the flat clock insertion is 418.0 to 506.9 ps against 595 ps, with
89.0 ps of skew against 100 ps. The scan flush passes at both levels (bank 4 chains of 3,617 flops;
top 8 chains, 21,030 flops with the banks').

Limits of this release
----------------------

- The bank meets setup at SS by 0.08 ps.
- The top's long nets that cross or skirt the rows of banks are held under the 320 ps slew limit by
  their layers (M6 and M7), with no repeater site along them; the highest is 279.2 ps.
- Every repair after routing routes the whole top again (``runs/r14-wire-eco-top.rst``).
- The sign-off DRC deck draws 245 of the top's 1,224 windows and 44 of the bank's 216. On the layouts
  of run r16, which rebuilt the release's design from empty with r15's figures, nine more draws of the
  bank and five more of the top passed (``runs/r16-drc-seeds.rst``); the draws may share windows,
  their union was not computed, and the windows that no draw took have not been checked for DRC. The
  kit has no antenna rules, and its SRAM macros have no layout and typical timing only, so paths
  through them are estimates.
- The layouts are reproduced at 8 threads; another thread count was not tried.
