r23: the issue-slot design from an empty build folder, to the top's sign-off
============================================================================

Run r22's build folder was no longer on the machine, so this run rebuilt both levels from RTL at 8
threads in an empty build folder, at commit ``7e360f2``: the design with the issue-slot fix
(commit ``1cb52a3``) and run r22's flow, unchanged. It is the first layout of the current design to
reach the top's final stage, its sign-off run and the project's checks.

Commands and times (UTC, 2026-12-25):

- ``make -j2 THREADS=8 bank top``, 00:10 to 03:08: the bank to its final database and views, and the
  top to its final database and GDS. The bank's chain ended at 00:33; the top's floorplan to tree
  stage ran beside it on its early views.
- ``signoff run signoff/tlb_bank.toml`` (00:34 to 00:41), then the bank's checks and the self-tests
  that need no top.
- ``signoff run signoff/sibuyan_tlb.toml --record`` (03:09 to 03:33) beside the top's project checks.
  Since it did not pass, the figures that it wrote to ``runs/signoff.csv`` were not kept.

Bank
----

``SIGNOFF PASS tlb_bank: 29 passed`` with ``lock`` (``runs/r23-signoff-tlb_bank.txt``). Sorted and
without run times, the output equals run r22's (``runs/r22-signoff-tlb_bank.txt``): setup +4.44 ps at
SS, hold +6.04 ps at FF, 24.671 mW, 75 hold buffers. ``make scan-flush-bank`` and ``make xcheck`` pass,
and so do the self-tests of the target check, the scan flush, the four-state check, the SRAM power, the
bump map and table, the IR record and the hold budget.

Top layout
----------

Each stage's time from its own time file, and the flow's own figures at its end (slow corner setup,
fast corner hold, on the stage's parasitics):

======================  ========  =============  ===========  =======================================
stage                   time (s)  setup (SS)     hold (FF)    other
======================  ========  =============  ===========  =======================================
synthesis               33
global placement        335
placement               219
tree stage              146       +17.6 ps       +4.5 ps      719 hold buffers
global route            940       +28.4 ps       +8.3 ps      219 hold buffers
detailed route          1,509                                 0 router markers
route repair            1,910     +11.8 ps       +5.1 ps      802 buffers in 472 nets for slew, 34 hold buffers; 9 slew pins
route ECO               2,105     +7.4 ps        +3.1 ps      553 buffers in 469 nets for slew; 0 markers
wire ECO, first pass    1,510     +16.9 ps       +3.7 ps      49 nets moved up, 7 slew pins
wire ECO, second pass   1,597     +16.4 ps       +3.2 ps      10 nets moved up, 7 slew pins
final                   71        +16.4 ps       +3.2 ps
======================  ========  =============  ===========  =======================================

The route ECO's row gives its figures on the routed wires before its edits; its report has no column
after them, and the first wire-ECO pass's figures before its own edits are +10.3 ps and +3.5 ps. Up to global route the figures equal those of r22's second top; its route repair
inserted 807 buffers and 39 hold buffers and left one router marker, against 802, 34 and none here,
so the two layouts part at detailed routing. The final top holds 972 hold buffers of 34,619 cells
(``make hold-budget``).

The flow's final slew report lists the 7 pins that sign-off lists below, and no others.

Sign-off of the top
-------------------

``SIGNOFF FAIL sibuyan_tlb (not signed off): 26 passed; failed: clocks, record; open: slack,
electrical`` (``runs/r23-signoff-sibuyan_tlb.txt``). ``drc``, ``lvs``, ``routing``, ``ir``, ``power``,
``mutants``, ``lock`` and the other function checks pass. Setup is met: +16.4 ps at SS. The items::

    OPEN  slack        hold/func/FF and hold/shift/FF: -1.6 ps, core_req_entry[73] to
                       u_request_issue.entry[73]; 3 of 14,832 endpoints, -3.1 ps in all
    OPEN  electrical   slew at SS, TT and FF in both modes: 7 pins over 320 ps, the inputs of
                       clkbuf_split_pclk_2 to _8 (404.2 ps at SS, 424.4 ps at FF)
    FAIL  clocks       every clock item passes; the pending row sibuyan_tlb:clocks has nothing under it
    FAIL  record       the run was given --record, so nothing failed under the pending row

r21's misses are gone: setup from ``snp_valid`` and to ``scan_out[1]`` is met, the two row-crossing
slew pins are under the limit, and no clock pin is over 60 ps of slew at TT. The row
``sibuyan_tlb:clocks`` is therefore removed from ``signoff/pending``; the slack and electrical rows now
name this run's items.

Project checks on the top
-------------------------

==========================  ======  ===================================================================
check                       result  figures
==========================  ======  ===================================================================
check-final-targets         pass    both final databases
scan-flush-top              pass    8 chains
flat-timing                 FAIL    setup met in all four runs (func at SS +2.8 ps, top to bank); hold
                                    at FF -30.4 ps, TNS -971.4 ps; hold at SS -14.3 ps, TNS -42.9 ps
clock-insertion             FAIL    flat clk 407.9 to 552.0 ps at SS, skew 144.1 ps (limit 100); bank
                                    entry 158.2 to 163.3 ps; pclk 226.7 to 331.4 ps, skew 104.7 ps
slvt-share                  pass    bank 26.4%, top 13.1%, all 23.0%
sram-power                  pass
bump-table-check            pass
hold-budget                 pass    bank 75, top 972
flat-timing-selftest        pass
clock-insertion-selftest    pass
slvt-share-selftest         pass
==========================  ======  ===================================================================

Every flat hold miss is an input path from the core request port (``core_req_entry``, ``core_req_pid``,
``core_req_lpid``) into ``u_request_issue``'s registers behind the port clock gate. The constraints
time those inputs from the mean clock arrival of all sinks, which flat is mostly the banks' (283.9 ps
at FF on the worst path), while the capturing register is clocked at 351.3 ps. So the flat hold misses
follow from the clock skew below, and the top's own -1.6 ps from the same paths with the top's mean.

Where the skew comes from
-------------------------

The sinks of ``build/flat/clock_flat.rpt`` (SS, no port drivers), by where their clock comes from:

=============================================  ======  ===============
sinks                                          count   arrival (ps)
=============================================  ======  ===============
the four banks                                 14,488  407.9 to 459.7
top, register tree, ``clkbuf_2_0_0_clk_regs``  409     466.9 to 552.0
top, register tree, its other three branches   1,706   463.3 to 496.7
top, behind the 168 clock gates                4,395   464.2 to 518.1
top, the ``u_prc_tag`` SRAM clock pin          1       421.9
=============================================  ======  ===============

236 top sinks arrive more than 100 ps after the earliest bank sink. The tree stage balanced the top's
trees to a target of 502.5 ps with the bank pins estimated at 241.6 ps (``reports/cts_clock.rpt``); the
routed bank pins are at 158.2 to 163.3 ps, 78 to 83 ps earlier, the gap that the README lists as a
known weakness. In run r21 the top's trees came out close enough to the banks (flat 404.6 to
486.0 ps); here the top's own sinks spread over 130 ps after routing, against 45 ps between the
leaves' means at the tree stage, and the west branch behind ``clkbuf_2_0_0_clk_regs`` and
``clkbuf_branch_clk_4`` is the latest. r21's database is no longer on the machine, so the difference
between the two runs was not traced further.

``pclk``: 48 of its 55 flip-flops sit at the south mouth (x 177 um, y 8.6 to 25.9 um), and 7 sit in the
north at x 164 to 167 um, y 252 um: the APB reset synchronizer's three stages, ``nest_out_of_reset``,
``u_apb_regs.request``, ``u_apb_regs.acknowledge_n_sync`` and ``u_apb_regs.held_select[3]``. The tree
builder put both groups in one leaf, which the leaf split cut into copies, one for each northern
flip-flop, all hung on the leaf's input net. That net, driven by ``wire9676`` at (134.8, 125.8) um,
reaches the northern copies about 160 um away and the southern one about 140 um away with 60.9 fF,
which gives the 404 to 424 ps slew at the copies' inputs and clocks the northern seven 105 ps after
the earliest ``pclk`` flip-flop.

The tree stage's own estimate (``cts.odb`` timed as the stage times it, with the port's driver) set
against the routed arrivals above (without it), sink by sink:

=============================================  =================  =================  ===============
sinks                                          estimate (ps)      routed (ps)        routed - estimate
=============================================  =================  =================  ===============
bank clock pins                                241.0 to 242.2     158.2 to 163.3     -83 to -78
top, ``clkbuf_2_1_0_clk_regs``                 483.0 to 498.7     463.3 to 476.7     -23.7 to -16.4
top, ``clkbuf_2_2_0_clk_regs``                 484.5 to 502.7     475.6 to 496.7     -15.0 to 0.0
top, ``clkbuf_2_3_0_clk_regs``                 496.2 to 520.4     473.1 to 495.4     -30.5 to -18.2
top, ``clkbuf_2_0_0_clk_regs``                 485.0 to 534.1     466.9 to 552.0     -24.2 to +32.5
top, behind clock gates                        484.3 to 527.9     464.2 to 518.1     -35.1 to +11.7
top, ``u_prc_tag`` SRAM clock pin              445.6              421.9              -23.7
=============================================  =================  =================  ===============

Most top sinks route about 20 ps earlier than estimated, about what the port's driver adds to the
estimate, while the bank pins route about 60 ps earlier still, and some sinks of the west branch up to
52 ps later than the rest. So three things set the skew: the trunk to the bank pins, estimated with the
same wire figures as the top's tree, routes much faster than the tree (the weakness noted in the
README); the west branch routes later than estimated; and the estimate itself already spread the top's
sinks over 88 ps with the ``u_prc_tag`` SRAM pin, and over 50 ps without it. The padding at the tree
stage only delays the top's trees when they are early, so no stage delays the banks when the top is
late.

The long clock nets show where the estimate parts from the routes. Along the clock path of
``tc_req_entry[62]``, the latest sink, the estimate and the flat routed timing (both without the port's
driver) agree within 8 ps on every stage but three: ``wire9671`` (85.3 against 111.3 ps), which drives
the register tree's root wire ``net9663``, ``clkbuf_branch_clk_4`` (56.6 against 83.5 ps), at the end
of ``clknet_2_0_0_clk_regs``, and the leaf's wire to the flip-flop (2.3 against 13.6 ps). Routed lengths from the final database (``report_wire_length
-detailed_route``) against the spans of their pins:

=============================  ============  ============  ===============================
net                            pins' span    routed        layers (um)
=============================  ============  ============  ===============================
``net9663`` (register root)    149.1 um      215.9 um      M4 36.4, M5 119.8, M6 58.7
``clknet_2_0_0_clk_regs``      124.7 um      194.8 um      M4 37.0, M5 122.1, M6 34.9
``clk_trunk_root_out``         177.0 um      186.1 um      M4 136.0, M5 9.4, M6 40.7
``clk_trunk_centre_out``       185.3 um      193.7 um      M4 70.7, M5 8.0, M6 114.3
``net9667`` (``pclk`` copies)  --            294.1 um      M4 49.8, M5 223.2, M6 8.0, M7 10.4
=============================  ============  ============  ===============================

The tree stage times every clock wire at 32 ohm and 0.21 fF per um, the figures of the bank's short
clock nets, while these nets route on M4 to M6 at 12 to 20 ohm per um. The trunk runs straight along
the central channel and comes out much faster than its estimate; the tree's two long nets detour by
45% and 56% around the banks and come out slower.

A probe in OpenSTA on the flat netlist, which took out three of the four ``delaybuf`` cells at the
register tree's root and kept the old parasitics of the merged net, moved the register tree only
about 34 ps earlier and left a flat skew of 125.0 ps with the gated sinks up to 541.7 ps (with port
drivers); it also worsened setup and hold on its unannotated wire. Since the gated trees also reach
past the limit and the top's own sinks spread over 130 ps, no ECO on the routed database was tried:
the balance has to be mended at the tree stage and the top rebuilt from there.

What stays open
---------------

The current design is not signed off at the top: sign-off's slack and electrical items, flat timing and
the flat clock skew miss, each in ``signoff/pending``. The bank is signed off. Release 1.0 (commit
``88839d8``) is unaffected.

What the next layout of the top has to change, from the figures above:

- The tree stage has to time the bank trunk on the figures that it routes with, and delay the banks
  (a pad in the trunk) when the top's trees are late against them, not only the top's trees when they
  are early.
- The west branch behind ``clkbuf_2_0_0_clk_regs`` and ``clkbuf_branch_clk_4`` routes up to 52 ps later
  than the rest against its estimate; its long branch nets have to be shortened or split.
- The ``u_prc_tag`` SRAM clock pin is estimated 40 ps before the top's flip-flops.
- The ``pclk`` leaf split has to drive a distant group of flip-flops through its own buffered net, or
  the tree builder has to see the northern group as a leaf of its own.

Hold at FF on the core request inputs follows the balance, and is checked again on that layout.
