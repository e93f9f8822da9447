r26: ``make signoff`` of the current design from an empty build folder
=======================================================================

This run rebuilds both levels from RTL in one ``make THREADS=8 signoff``, from an empty build folder,
in a fresh clone of commit ``ecc0c14`` (the clone lies beside the working checkout, so ``lock`` is
judged). Later commits up to this record's change only the README, the design plan and run records,
none of which is an input of a layout stage or of a check. It started at 07:50:54 UTC on 2026-12-25.
From 10:02 to 10:59 a second 8-thread layout run of the top shared the machine: the same flow with
the gates of the tree stage's last step taken in the order of their names (below), on this run's bank,
in a folder of its own. It was stopped in its detailed route so as not to slow this run, and is not
recorded further. Before 09:12 the release-bar runs on r25's layouts (``runs/r25-release-runs.rst``)
shared it too. The stage times here are therefore not a measure of the flow alone.

Bank
----

``bank layout and views`` took 1,178 s and ``bank sign-off`` 361 s: ``SIGNOFF PASS tlb_bank: 29
passed`` with ``lock`` and ``record``. Sorted, without run times and the first line, its output equals
run r23's (``runs/r23-signoff-tlb_bank.txt``) line for line: setup +4.44 ps at SS, hold +6.04 ps at FF,
24.671 mW. The bank's final netlist and DEF, its 30 reports and its three timing views are byte for byte
those of r23's build; its SPEF differs in the ``*DATE`` line alone, and its GDS in the dates of the
library and structure records alone (compared record by record).

Top: where the layout leaves r23's
----------------------------------

The top's synthesis, floorplan, grid, placement and the tree builder's output are r23's (netlists,
stage stamps and reports equal). The tree stage's last step then pads early clock-gate branches one
BUFx4 at a time, each gate judged on arrivals that the pads before it have changed. The gates are
taken in the order of ``lsort -unique`` on their OpenDB handles (``flow/scripts/cts_sibuyan_tlb.tcl``,
procedure ``gate_branches``), which is the order of their addresses in memory, and that differs from
run to run. In this run the same 35 gates were padded as in r23, in another order and with other
instance names, and the tree stage's figures are the same (setup +17.6 ps at SS, hold +4.5 ps at FF,
719 hold buffers), but the pads' legalized positions differ (legalized HPWL 480,919.0 um against
480,917.9 um) and a few hold slacks at the tree stage differ by up to 0.17 ps. From there on the two
layouts part: before the repair at global route this run had -200.2 ps of setup at SS where r23 had
-57.2 ps.

So the top's layout does not repeat from RTL, and r25's layout, which was built on r23's, is not what a
rebuild gives. No other place in the flow's scripts was found to order design changes by handles: a
read of every script for handle sorts, dictionaries keyed by handles, arrays, random numbers and
clocks found one other sort by handle (the core response cones in
``flow/scripts/global_place_sibuyan_tlb.tcl``), whose order does not change the result.

Top layout stages
-----------------

Each stage's time from its own time file, and the flow's own figures at its end (slow corner setup,
fast corner hold, on the stage's parasitics), beside r23's:

======================  ========  ==================  ==================  ============================
stage                   time (s)  setup (SS), r26     hold (FF), r26      r26 against r23
                                  (r23)               (r23)
======================  ========  ==================  ==================  ============================
synthesis               27
placement (global,      439
detailed)
tree stage              117       +17.6 (+17.6)       +4.5 (+4.5)         same figures, pads reordered
global route            917       +11.4 (+28.4)       +6.6 (+8.3)         163 hold buffers (219); 12
                                                                          slew pins (10)
detailed route          1,908
route repair            2,479     -0.2 (+11.8)        +5.0 (+5.1)         779 buffers in 471 nets
                                                                          (802, 472), 73 hold buffers
                                                                          (34); 9 slew pins (9); 2
                                                                          router markers (0)
route ECO               3,400     +2.1 (+7.4)         +2.1 (+3.1)         549 cells (553); figures
                                                                          before its edits; 0 markers
wire ECO, first pass    3,667     +28.0 (+16.9)       +3.7 (+3.7)         57 nets selected, 54 moved
                                                                          up (54, 49); 9 slew pins (7);
                                                                          2 router markers (0)
wire ECO, second pass   2,029     +7.4 (+16.4)        +3.5 (+3.2)         24 nets selected, 11 moved
                                                                          up (23, 10); 8 slew pins (7);
                                                                          1 router marker (0)
clock ECO               1,999     -50.2 (+23.1)       +0.3 (-7.1)         4 trunk pads (3), 1 SRAM pad
                                                                          (1), 5 hold cells (21); 2
                                                                          slew pins (0); 1 router
                                                                          marker (0)
======================  ========  ==================  ==================  ============================

In the clock ECO's row the figures in brackets are run r24's, the same stage on r23's routed top
(``runs/r24-clock-eco-top.rst``).

Where the run stands
--------------------

The clock ECO found the banks' registers 94.1 ps early against the top's flip-flops and put four trunk
pads of 98.6 ps ahead of the bank pins (r24 put three on r23's top). On the flow's figures the banks'
registers moved from 410.4 to 478.9 ps to 493.8 to 562.2 ps at SS, against the top's 513.8 to
592.9 ps, and setup at SS fell from +7.4 to -50.2 ps (TNS -313.7 ps). A timing probe in OpenROAD on
the clock ECO's database, with the hold ECO's extraction of it (``hold_eco_before.spef``) at SS alone,
gives the same worst slack. The six worst paths all run from the banks to the top's
``core_rsp_entry`` registers. The worst starts at ``u_bank0/bank_rsp_valid``, whose clock now arrives
at 272.8 ps, against the capturing register's 470.7 ps. Its data crosses a 38-load buffer (147.8 ps) and
an HB4xp67 hold cell (111.6 ps) that an earlier hold repair had put there. The clock ECO sizes the
trunk pads by the clock arrivals alone and does not weigh the setup of the bank-to-top paths, which
lose what the pads add. Its report leaves two nets over the slew limit (``wire9671/A`` 375.1 ps, ``wire10673/A``
328.3 ps against 320 ps) and one router marker (Metal Spacing on M4 at ``u_bank1``'s edge).

At 13:05 UTC the hold ECO was running; the final stage, the top's sign-off and the project checks were
still to come. The hold ECO repairs hold only, so the top is not expected to meet setup, and this run is
not expected to give SIGNOFF PASS at the top. Its result is not recorded here.

Result
------

The run ended at 14:29:06 UTC with ``22 passed, 3 failed`` (exit 2). The figures below were read from
its log and step logs before its clone and build folder were given up; its sign-off outputs were not
copied into ``runs/``, and those folders no longer exist.

- Top layout: 19,647 s. The hold ECO added 44 hold cells and ended with the flow's setup at -54.2 ps at
  SS (on the bank's tree views), hold at +7.2 ps at FF and one pin over the slew limit.
- Top sign-off: 1,499 s, ``SIGNOFF FAIL``, 26 passed; failed ``routing`` (one Metal Spacing marker on M4
  at ``u_bank1``), ``slack`` (setup -5.34 ps at SS, ``u_bank0/bank_rsp_valid`` to ``core_rsp_entry[58]``,
  4 endpoints), ``clocks`` (70.0 ps of clock slew at TT against 60 ps on 2 pins,
  ``u_request_issue.entry[20]``) and ``electrical`` (``wire9671/A`` over the 320 ps slew limit).
- ``flat-timing`` failed: bank-to-top setup -11.3 ps at SS, hold -11.3 ps at FF in func and shift.
- ``clock-insertion`` failed: the top's clock reached the bank pins at 258.4 ps, over the 250 ps budget,
  behind the clock ECO's four trunk pads; the flat skew was 84.7 ps.
- Every other project check and self-test passed.

A ``make signoff`` of commit ``206150c``, whose layout stages equal ``ecc0c14``'s, failed the same
electrical, slack and clocks items, on the same pins and path, on two other machines. Their causes and
the flow's answers are in ``runs/r27-empty-build.rst``.
