r24: the clock ECO on r23's routed top
======================================

Run r23's top missed on its clocks (``runs/r23-empty-build-top.rst``): flat skew 144.1 ps, since the
routed trunk reached the bank pins 78 to 83 ps earlier than the tree stage had estimated; the
``u_prc_tag`` SRAM clocked 41 ps before the earliest top flip-flop; seven ``pclk`` leaf copies hung on
one 294 um net with 404 to 424 ps of slew at their inputs; and the core request inputs missing hold.
This run adds a stage after the second wire-ECO pass, ``flow/scripts/clock_eco.tcl``
(``make top-clock-eco``), which works on the routed and extracted database with the measured
arrivals, and makes it the source of the top's final stage. The design and every earlier stage are
r23's; ``make THREADS=8 top`` in r23's build folder ran only the new stage, the final stage, the GDS
and the picture.

The stage:

- delays the four banks together by BUFx4 pads at the input of the trunk's root driver, by what the
  banks' registers, taken as their pins' arrival plus the bank view's clock tree paths, lie earlier
  than the latest top flip-flop less the plan's 100 ps skew plus a 5 ps margin;
- pads each top SRAM clock pin that arrives earlier than that;
- merges the pclk leaf buffers that stand within 10 um of each other on a net that feeds leaf copies,
  and gives each group more than 60 um from the net's driver a BUFx16f at the meeting of the
  vertical and central channels;
- puts an HB1xp67 before each register or bank input that an input port reaches with less than 25 ps
  of hold slack at FF;
- legalizes the new cells with every other cell held, gives the changed nets global routes, and
  routes every signal net again in its global route, as the route ECO does.

Trials
------

The first trial put the pads at the input of the trunk's centre driver, at the end of the root's
177 um wire. The timer loses a net's extracted parasitics when a buffer is inserted on it, so the
arrivals that stopped the pads at 7 (+85.5 ps) routed at +154 ps: the banks came out later than the
top, and the flow's figures after its routing were -41.7 ps of setup at SS and -12.7 ps of hold at FF.
It was stopped before its sign-off run ended. The second trial, this run's layout, puts the pads
beside the clock port, where the cut net is short, takes the delay needed before any insertion and
counts the pads by their own cell delays.

Figures
-------

The stage's own report (``reports/clock_eco.rpt``; the arrivals at SS with the port's driver; the bank
registers' from the bank view)::

    figure                           before      after
    slow_setup_wns_ps                  16.4       23.1
    slow_hold_wns_ps                   23.3       24.3
    fast_hold_wns_ps                    3.2       -7.1
    slew_violations                       7          0
    top flip-flops (ps)            486.9 to 575.6   477.0 to 567.1
    bank registers (ps)            413.6 to 475.3   473.8 to 535.4
    trunk pads 3 (74.5 ps by their cell delays), SRAM pads 1 (u_prc_tag, 51.9 ps),
    pclk copies merged 6, pclk branch buffers 2, hold cells 21, cells added 27

Its detailed route took 1,612 s of the stage at 8 threads and left no router marker.

``signoff run signoff/sibuyan_tlb.toml --record`` ended ``SIGNOFF FAIL sibuyan_tlb (not signed off):
27 passed; failed: electrical, record; open: slack`` (``runs/r24-signoff-sibuyan_tlb.txt``). The
electrical and record items fail only because their pending rows had nothing under them (no pin is
over the slew limit; the run was given ``--record``, and the figures that it wrote were not kept).
Setup is met at +23.1 ps at SS. The one miss::

    OPEN  slack   hold/func/FF and hold/shift/FF: -7.1 ps, u_apb_regs.request to
                  u_apb_regs.held_data[1]; 10 of 14,832 endpoints, -33.1 ps in all

The project checks on this layout:

==========================  ======  ===================================================================
check                       result  figures
==========================  ======  ===================================================================
clock-insertion             pass    flat clk 457.0 (``u_prc_tag``) to 552.9 ps at SS, skew 95.9 ps; bank
                                    entry 227.0 to 232.0 ps; pclk 226.8 to 342.6 ps, skew 115.8 ps
flat-timing                 FAIL    at SS setup +4.4 ps, hold +24.0 ps; at FF hold -7.1 ps, TNS -33.1 ps,
                                    on the same pclk paths; top to bank and bank to top pass both ways
check-final-targets         pass
scan-flush-top              pass
slvt-share                  pass    top 13.0%, all 23.0%
sram-power                  pass
bump-table-check            pass
hold-budget                 pass    top 972; it counts the resizer's ``hold<N>`` cells, so the clock
                                    ECO's 21 HB1xp67 cells (``clk_eco_hold_*``) are left out: 993 in all
==========================  ======  ===================================================================

The core request inputs now meet hold, flat and at the top, and the flat clock skew is within the
plan's 100 ps, by 4.1 ps. The remaining misses come from the pclk edits: the merged northern copy and
the southern leaf now reach ``u_apb_regs.request`` before the held registers that it feeds, which
were clocked after it in r23. No hold repair ran after the edits, and the stage's own timing after
them lacked the cut nets' parasitics. A hold repair on the routed clock ECO, as a stage of its own,
is the next step.
