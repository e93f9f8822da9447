Runs
====

One row for each run that decided something. Slack figures are at the slow corner (SS, 0.63 V, 100 C)
with 5% derates on cells and nets, 10% on the SRAMs, 30 ps setup and 8 ps hold uncertainty, scan flops
and clock gates in. Up to r03 the clocks are ideal and the overflow is that of the placed design's
global route. In r04 the clocks are propagated, slack is the flow's own on extracted parasitics, hold is
the worse of SS and FF, overflow is the routing stage's own global route, and DRC is the count that the
detailed router left. In r05 the bank's slack is sign-off's, hold its worst in either mode, and the
top's figures are its global route's before repair, since it was not routed. In r08 the top's figures
are again its global route's before repair, and in r09 they are the flow's own at the end of the
global-route stage of its last repair attempt. In r10 the bank row is its whole sign-off run again on
r09's layout, with the power taken over the workload's three batches, and the top's figures are its
sign-off run's in func (WNS at SS, hold at FF), with the overflow of its global-route stage. In r11
the bank row is its whole sign-off run with the release bars on the same layout, and the top's figures
are read as in r10. In r12 the bank row is its sign-off run after a rebuild from an empty build
folder, and the top row gives the route-ECO attempts' detailed-route markers (``runs/r12-top-closure.rst``).
In r13 the trial row is the wire ECO on a copy of the bank's routed database, with the flow's own
figures after the trial's detailed route; the other two rows are the empty-build run, each level's read
from its sign-off run as in r11. In r14 the first top row is the wire ECO's two passes, with the flow's
final stage on the banks' final views, and the other two rows are the sign-off runs of that layout
(``runs/r14-wire-eco-top.rst``). The hand-off views written from r14's final
databases, with the clock-to-output range of each corner's timing view, are in ``runs/r14-handoff.rst``. A
``make signoff`` at ``88839d8`` on r14's layouts, in which every step passed, is in
``runs/r14-make-signoff.rst``. In r15 the two rows are the sign-off runs of a ``make signoff`` from an
empty build folder at ``88839d8``, the closing run of the closure work, read as in r11
(``runs/r15-empty-build.rst``); its reports and final views equal r14's. The sign-off outputs copied
from a clone (r13, the bank's in r14, r15) give the path of the locked-limits folder in their ``lock``
line as ``<locked limits>``. Release 1.0, the design at ``88839d8`` with r15's figures, is recorded in
``runs/release-1.0.rst``. In r16 the two rows are the sign-off runs of a second ``make signoff`` from an
empty build folder, at ``1c1ec2c`` (the release's design), on a machine with an empty build cache, read as in r11
(``runs/r16-empty-build.rst``); its sign-off figures equal r15's. The sign-off DRC deck's other draws
of windows on r16's layouts are in ``runs/r16-drc-seeds.rst``. Run r17 counted release 1.0's hold
buffers by cause on r16's final databases and built nothing (``runs/r17-hold-census.rst``). The r18
rows are two bank runs in build folders of their own, each from synthesis, with the flow's own final
figures and, for b1, its sign-off run's (``runs/r18-bank-hold.rst``). The r19 row is the top's global
route in a build of its own (``runs/r19-top-hold.rst``), with the flow's own figures at the end of that
stage. Run r20 rebuilt both levels with the flow of release 1.1's candidate in the working build folder
(``runs/r20-release-candidate.rst``); the bank row is its sign-off run. Run r21 rebuilt both levels
with the corrected scan order and the bank's fanout bound (``runs/r21-release-candidate.rst``). Run
r22 rebuilt both levels from RTL with the issue-slot fix at the top (``runs/r22-issue-slot-top.rst``):
the bank row is its sign-off run, and the two top rows are the flow's own figures at the end of the
global-route stage, of a first top that was stopped in its route repair and of the second, whose row
also gives its route repair's figures. Run r23 built the same design and flow from an empty build
folder to the top's final stage (``runs/r23-empty-build-top.rst``); each row is its sign-off run's. Run
r24 added the clock ECO on r23's routed top (``runs/r24-clock-eco-top.rst``), and r25 the hold ECO
after it (``runs/r25-hold-eco-top.rst``); each row is its sign-off run's. Run r26 is ``make signoff``
of the current design from an empty build folder (``runs/r26-empty-build.rst``); its top row is its
sign-off run's, read from its log. Run r27 rebuilt both levels from an empty build folder with the
flow changes that r26's misses called for, and ran ``make signoff`` on them
(``runs/r27-empty-build.rst``); each row is its sign-off run's. Runs r28 and r29 are ``make signoff``
again in r27's clone and build folder after later flow changes, each rebuilding only the stages whose
inputs changed (``runs/r28-make-signoff.rst``, ``runs/r29-make-signoff.rst``); each row is its
sign-off run's. Run r30 is ``make signoff`` from an empty build folder at ``7a23afd``, stopped in the
top's wire ECO (``runs/r30-empty-build.rst``); its bank row is its sign-off run's, and its top row
gives the route repair stage's own figures, with the global route's overflow and the router's markers.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - r01
     - tlb_bank
     - placement
     - -3.3
     - -31.6
     - 7.1
     - 4,652
     - not routed
     - 38,179
     - 184.68 x 123.12
   * - r01
     - sibuyan_tlb
     - placement
     - 4.1
     - 0
     - 37.1
     - not recorded
     - not routed
     - 36,253
     - 385.72 x 349.92
   * - r02
     - tlb_bank
     - placement
     - -0.6
     - -1.3
     - 8.1
     - 52
     - not routed
     - 25,026
     - 173.34 x 115.56
   * - r02
     - sibuyan_tlb
     - placement
     - 28.5
     - 0
     - 24.3
     - 48,246
     - not routed
     - 30,178
     - 359.80 x 332.64
   * - r03
     - tlb_bank
     - placement
     - -1.6
     - -3.1
     - 9.5
     - 36
     - not routed
     - 25,170
     - 173.34 x 115.56
   * - r03
     - sibuyan_tlb
     - placement (probe)
     - not timed
     - not timed
     - not timed
     - 6,953 (from 59,132)
     - not routed
     - 30,600
     - 359.80 x 332.64
   * - r04
     - tlb_bank
     - routed, GDS
     - -528.6
     - -293,544
     - -57.0
     - 29
     - 0
     - 27,161
     - 173.34 x 115.56
   * - r04
     - sibuyan_tlb
     - routed, GDS
     - -306.2
     - -11,748
     - -49.8
     - 1,200
     - 0
     - 38,390
     - 359.80 x 332.64
   * - r05
     - tlb_bank
     - routed, GDS, ECO
     - -10.5 (sign-off)
     - -245.5
     - -5.6 (func), -28.7 (shift)
     - 0
     - 0
     - 26,779
     - 173.34 x 115.56
   * - r05
     - sibuyan_tlb
     - global route (stopped)
     - -354.5 (before repair)
     - -20,469
     - -28.4 (FF, before repair)
     - 933
     - not routed
     - not counted
     - 359.80 x 332.64
   * - r06
     - tlb_bank
     - routed, GDS, ECO, SIGNOFF PASS
     - +0.08 (sign-off)
     - 0
     - +4.5
     - 0
     - 0
     - 29,020
     - 173.34 x 115.56
   * - r07
     - sibuyan_tlb
     - clock tree (probe)
     - -0.5 (estimated)
     - -0.5
     - +19.5 (FF)
     - not routed
     - not routed
     - not counted
     - 359.80 x 332.64
   * - r08
     - sibuyan_tlb
     - global route (hold repair did not finish)
     - -501.6 (before repair)
     - not recorded
     - -64.8 (FF, before repair)
     - 263
     - not routed
     - not counted
     - 359.80 x 332.64
   * - r09
     - tlb_bank
     - rebuilt from RTL, routed, GDS, ECO, SIGNOFF PASS
     - +0.08 (sign-off)
     - 0
     - +4.5
     - 0
     - 0
     - 29,020
     - 173.34 x 115.56
   * - r09
     - sibuyan_tlb
     - global route, fourth repair attempt (not routed)
     - -114.2
     - -269.5
     - -34.9 (FF)
     - 248
     - not routed
     - not counted
     - 359.80 x 332.64
   * - r10
     - tlb_bank
     - whole sign-off again on r09's layout, peak-workload power, SIGNOFF PASS
     - +0.08 (sign-off)
     - 0
     - +4.5
     - 0
     - 0
     - 29,020
     - 173.34 x 115.56
   * - r10
     - sibuyan_tlb
     - routed, route repair, sign-off OPEN
     - +12.5 (sign-off, func)
     - 0 (func)
     - +5.6 (FF)
     - 6
     - 0 (router), sign-off DRC passes
     - 45,869
     - 359.80 x 332.64
   * - r11
     - tlb_bank
     - whole sign-off with the release bars on r09's layout, SIGNOFF PASS
     - +0.08 (sign-off)
     - 0
     - +4.5
     - 0
     - 0
     - 29,020
     - 173.34 x 115.56
   * - r11
     - sibuyan_tlb
     - rebuilt from synthesis, route repair, route ECO, sign-off OPEN (electrical)
     - +8.6 (sign-off, func)
     - 0 (func)
     - +12.8 (FF)
     - 17
     - 0 (router), sign-off DRC passes
     - 45,226
     - 359.80 x 332.64
   * - r12
     - tlb_bank
     - rebuilt from an empty build folder, SIGNOFF PASS
     - +0.08 (sign-off)
     - 0
     - +4.5
     - 0
     - 0
     - 29,020
     - 173.34 x 115.56
   * - r12
     - sibuyan_tlb
     - three route-ECO attempts on the row-crossing nets, none kept
     - not read
     - not read
     - not read
     - not read
     - 5 (M3 out), stalled at 2 (all 551 nets), 189 (192 nets)
     - not read
     - 359.80 x 332.64
   * - r13
     - tlb_bank (trial)
     - wire-ECO trials on the routed bank before its ECO (``runs/r13-wire-eco.rst``); the bank's flow does not use the stage
     - -18.7 (flow, SS)
     - -1,091.8 (flow)
     - +4.2 (FF, flow)
     - not read
     - 0 (router, M3 widened on 4 nets)
     - not read
     - 173.34 x 115.56
   * - r13
     - tlb_bank
     - rebuilt from an empty build folder at ``20c041f``, SIGNOFF PASS (``runs/r13-empty-build.rst``)
     - +0.08 (sign-off)
     - 0
     - +4.5
     - 0
     - 0
     - 29,020
     - 173.34 x 115.56
   * - r13
     - sibuyan_tlb
     - rebuilt from an empty build folder at ``20c041f``; SIGNOFF OPEN, 28 passed, open: electrical (5 slew pins, as r11); every project check passes
     - +8.58 (sign-off)
     - 0
     - +12.8 (FF, sign-off)
     - not read
     - 0 (router), sign-off DRC passes
     - 45,226
     - 359.80 x 332.64
   * - r14
     - sibuyan_tlb
     - wire ECO, two passes: long runs of the nets near the slew limit moved to M6 and M7; flow's final report, no slew pin over the limit
     - +29.2 (flow, final views)
     - 0
     - +12.6 (FF, flow)
     - not read
     - 0 (router, both passes)
     - 45,226
     - 359.80 x 332.64
   * - r14
     - tlb_bank
     - sign-off in ``make signoff`` at ``a9606e4`` (layout of r13), SIGNOFF PASS; with the release bars, SIGNOFF PASS
     - +0.08 (sign-off)
     - 0
     - +4.5
     - 0
     - 0
     - 29,020
     - 173.34 x 115.56
   * - r14
     - sibuyan_tlb
     - sign-off with ``--record`` of the wire ECO's layout, SIGNOFF PASS, 29 passed; with the release bars, SIGNOFF PASS, 30 passed (``runs/r14-release-runs.rst``); every project check passes
     - +30.1 (sign-off)
     - 0
     - +12.0 (FF, sign-off)
     - not read
     - 0 (router), sign-off DRC passes
     - 45,226
     - 359.80 x 332.64
   * - r15
     - tlb_bank
     - rebuilt from an empty build folder at ``88839d8`` in ``make signoff``, SIGNOFF PASS, 28 passed (``runs/r15-empty-build.rst``); with the release bars, SIGNOFF PASS, 29 passed
     - +0.08 (sign-off)
     - 0
     - +4.5
     - 0
     - 0
     - 29,020
     - 173.34 x 115.56
   * - r15
     - sibuyan_tlb
     - rebuilt from an empty build folder at ``88839d8`` in ``make signoff``, wire ECO included, SIGNOFF PASS, 29 passed; every project check passes; 23 of 23 steps passed; with the release bars, SIGNOFF PASS, 30 passed (``runs/r15-release-runs.rst``)
     - +30.1 (sign-off)
     - 0
     - +12.0 (FF, sign-off)
     - not read
     - 0 (router), sign-off DRC passes
     - 45,226
     - 359.80 x 332.64
   * - r16
     - tlb_bank
     - rebuilt from an empty build folder at ``1c1ec2c`` (``make bank bank-abstract``, then ``make signoff``), SIGNOFF PASS, 29 passed with ``lock`` (``runs/r16-empty-build.rst``)
     - +0.08 (sign-off)
     - 0
     - +4.5
     - 0
     - 0
     - 29,020
     - 173.34 x 115.56
   * - r16
     - sibuyan_tlb
     - rebuilt from an empty build folder at ``1c1ec2c`` in ``make signoff``, wire ECO included, SIGNOFF PASS, 30 passed with ``lock``; every project check passes; 23 of 23 steps passed
     - +30.1 (sign-off)
     - 0
     - +12.0 (FF, sign-off)
     - not read
     - 0 (router), sign-off DRC passes
     - 45,226
     - 359.80 x 332.64
   * - r18 b0
     - tlb_bank
     - routed, delay cells for hold and margins of 5 and 8 ps; 976 hold buffers; not signed off (routed hold and slew missed)
     - +0.7 (flow)
     - 0
     - -2.2 (FF, flow)
     - 0
     - 0
     - not counted
     - 173.34 x 115.56
   * - r18 b1
     - tlb_bank
     - routed, b0 and the scan order by clock leaf; 94 hold buffers; sign-off 26 passed, failed routing (one router marker) and record
     - +1.97 (sign-off)
     - 0
     - +6.55
     - 0
     - 1 (router)
     - 25,251
     - 173.34 x 115.56
   * - r19 t1
     - sibuyan_tlb
     - global route, b1's flow with the early clock-gate branches padded; 921 hold buffers
     - -41.4 (flow, a shift path at the func period)
     - -46.9
     - +6.5 (FF, flow)
     - 8
     - not routed
     - not counted
     - 359.80 x 332.64
   * - r20
     - tlb_bank
     - rebuilt with the release 1.1 candidate's flow in the working build folder; 94 hold buffers; SIGNOFF PASS, 28 passed with ``lock``, figures recorded (``runs/r20-release-candidate.rst``)
     - +2.66 (sign-off)
     - 0
     - +6.59
     - 0
     - 0
     - 25,251
     - 173.34 x 115.56
   * - r21
     - tlb_bank
     - rebuilt with the corrected scan order and a fanout bound at global route; 75 hold buffers; SIGNOFF PASS, 28 passed with ``lock``, figures recorded (``runs/r21-release-candidate.rst``)
     - +4.44 (sign-off)
     - 0
     - +6.04
     - 0
     - 0
     - 25,282
     - 173.34 x 115.56
   * - r21
     - sibuyan_tlb
     - rebuilt with the same flow, wire ECO included; 1,030 hold buffers; sign-off fails slack, electrical and clocks (``runs/r21-release-candidate.rst``)
     - -15.6 (sign-off; output setup -24.5)
     - -32.6
     - +2.6 (flat, FF)
     - not read
     - 0 (router)
     - 34,587
     - 359.80 x 332.64
   * - r22
     - tlb_bank
     - rebuilt from RTL with r21's flow; SIGNOFF PASS, 29 passed with ``lock``, r21's figures (``runs/r22-signoff-tlb_bank.txt``)
     - +4.44 (sign-off)
     - 0
     - +6.04
     - 0
     - 0
     - 25,282
     - 173.34 x 115.56
   * - r22 first top
     - sibuyan_tlb
     - global route, chains ending on held band registers; 714 + 410 hold buffers; stopped in its route repair
     - -160.8 (flow, scan_out[0])
     - -160.8
     - +8.1 (FF, flow)
     - 33
     - not routed to its end
     - not counted
     - 359.80 x 332.64
   * - r22 second top
     - sibuyan_tlb
     - global route, chains ending on movable flip-flops; 719 + 219 hold buffers; route repair +10.8 ps at SS, +5.1 ps at FF, 9 slew pins, 39 more hold buffers; route ECO and later stages not finished
     - +28.4 (flow, global route)
     - 0
     - +8.3 (FF, flow)
     - 32
     - 1 (router, after route repair)
     - not counted
     - 359.80 x 332.64
   * - r23
     - tlb_bank
     - rebuilt from an empty build folder at ``7e360f2``; SIGNOFF PASS, 29 passed with ``lock``, the figures of r21 and r22 (``runs/r23-signoff-tlb_bank.txt``)
     - +4.44 (sign-off)
     - 0
     - +6.04
     - 0
     - 0
     - 25,282
     - 173.34 x 115.56
   * - r23
     - sibuyan_tlb
     - the current design to its final stage; 972 hold buffers; sign-off fails (slack: hold at FF; electrical: 7 ``pclk`` leaf-copy inputs), flat hold -30.4 ps at FF and flat skew 144.1 ps miss (``runs/r23-empty-build-top.rst``)
     - +16.4 (sign-off)
     - 0
     - -1.6 (sign-off, FF)
     - 32
     - 0 (router)
     - 34,619
     - 359.80 x 332.64
   * - r24
     - sibuyan_tlb
     - clock ECO on r23's routed top: 3 trunk pads, 1 SRAM pad, ``pclk`` branches, 21 input hold cells; flat skew 95.9 ps; sign-off fails hold at FF on 10 ``pclk`` paths (``runs/r24-clock-eco-top.rst``)
     - +23.1 (sign-off)
     - 0
     - -7.1 (sign-off, FF)
     - 32
     - 0 (router)
     - 34,640
     - 359.80 x 332.64
   * - r25
     - sibuyan_tlb
     - hold ECO after r24's clock ECO: 31 hold cells; SIGNOFF PASS, 29 passed, figures recorded; flat timing and clock insertion pass (skew 95.1 ps) (``runs/r25-hold-eco-top.rst``); with the release bars, SIGNOFF PASS at the top (30 passed) and on r23's bank (29) (``runs/r25-release-runs.rst``)
     - +9.4 (sign-off)
     - 0
     - +6.6 (sign-off, FF)
     - 32
     - 0 (router)
     - 34,671
     - 359.80 x 332.64
   * - r26
     - tlb_bank
     - ``make signoff`` from an empty build folder at ``ecc0c14``; SIGNOFF PASS, 29 passed with ``lock``; netlist, DEF, reports and views byte for byte r23's (``runs/r26-empty-build.rst``)
     - +4.44 (sign-off)
     - 0
     - +6.04
     - 0
     - 0
     - 25,282
     - 173.34 x 115.56
   * - r26
     - sibuyan_tlb
     - ``make signoff`` from an empty build folder at ``ecc0c14``; SIGNOFF FAIL, 26 passed: routing (1 marker), slack, clocks (70.0 ps at TT), electrical (``wire9671/A``); flat timing and clock insertion (258.4 ps at the bank pins) fail (``runs/r26-empty-build.rst``)
     - -5.34 (sign-off)
     - not kept
     - not kept
     - not kept
     - 1 (sign-off)
     - not kept
     - 359.80 x 332.64
   * - r27
     - tlb_bank
     - ``make signoff`` at ``678fbbf``, bank built from an empty build folder; SIGNOFF PASS, 29 passed with ``lock`` (``runs/r27-empty-build.rst``)
     - +4.44 (sign-off)
     - 0
     - +6.04
     - 0
     - 0
     - 22,940 (synthesis)
     - 173.34 x 115.56
   * - r27
     - sibuyan_tlb
     - same run, top rebuilt from its tree stage with the gates by name; SIGNOFF FAIL, 28 passed: clocks (65.23 ps at TT, 2 pins), electrical (320.2 ps at SS, 321.4 at FF); flat timing passes; clock insertion fails on a flat skew of 108.1 ps (``runs/r27-empty-build.rst``)
     - +15.06 (sign-off)
     - 0
     - +3.62 (sign-off)
     - 0
     - 0 (sign-off routing passes)
     - 28,695 (synthesis)
     - 359.80 x 332.64
   * - r28
     - sibuyan_tlb
     - ``make signoff`` at ``6353660``: hold ECO with SRAM pad sizing and leaf copies, new slew ECO; SIGNOFF FAIL, 27 passed: slack, clocks and electrical pass; routing, DRC and LVS fail (the slew ECO's database lost the router's patches) (``runs/r28-make-signoff.rst``)
     - +13.64 (sign-off)
     - 0
     - +6.93 (sign-off)
     - 0
     - 16,423 M2 Min_Area and others (sign-off)
     - 28,695 (synthesis)
     - 359.80 x 332.64
   * - r29
     - tlb_bank
     - ``make signoff`` at ``c5f98ef``; SIGNOFF PASS, 29 passed with ``lock`` (``runs/r29-make-signoff.rst``)
     - +4.44 (sign-off)
     - 0
     - +6.04
     - 0
     - 0
     - 22,940 (synthesis)
     - 173.34 x 115.56
   * - r29
     - sibuyan_tlb
     - same run, slew ECO reading the hold ECO's extraction; SIGNOFF PASS, 30 passed with ``lock`` and ``record``; flat timing and clock insertion pass (flat skew 84.4 ps), every project check passes (``runs/r29-make-signoff.rst``)
     - +13.64 (sign-off)
     - 0
     - +6.93 (sign-off)
     - 0
     - 0 (sign-off routing passes)
     - 28,695 (synthesis)
     - 359.80 x 332.64
   * - r30
     - tlb_bank
     - ``make signoff`` at ``7a23afd`` from an empty build folder; SIGNOFF PASS, 29 passed with ``lock``, output equal to r29's line for line (``runs/r30-empty-build.rst``)
     - +4.44 (sign-off)
     - 0
     - +6.04
     - 0
     - 0
     - 22,940 (synthesis)
     - 173.34 x 115.56
   * - r30
     - sibuyan_tlb
     - same run, route repair (the run was stopped in the wire ECO); setup, hold and buffer counts as in r27's stage
     - -0.7
     - -0.7
     - +5.1
     - 34
     - 2 (router markers)
     - 28,695 (synthesis)
     - 359.80 x 332.64
