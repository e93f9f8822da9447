r27: ``make signoff`` of the current design with the corrected late ECO stages
==============================================================================

Run r26's ``make signoff`` from an empty build folder failed at the top on four sign-off classes and two
project checks (``runs/r26-empty-build.rst``). This run finds their causes on a rebuilt layout, changes
the flow, and builds both levels again from RTL at 8 threads in a fresh clone (``/work/r27``, beside the
working checkout, so that ``lock`` is judged) and an empty build folder, on 2026-12-26.

Causes
------

Each was read on this run's own databases, with the flow's timer and the extraction rules that the flow
uses.

- **The top's layout did not repeat.** The tree stage's last step took the clock gates for branch
  padding in the order of ``lsort -unique`` on their OpenDB handles, that is, by their addresses in
  memory. Run twice on this run's placed top, once with one more environment variable of one character
  and once of 67, the tree stage of commit ``206150c`` wrote two different databases (legalized HPWL
  498,128.6 and 498,127.5 um). Commit ``cb6a22d`` takes the gates by name; its tree stage, run in the
  build folder and again in a folder with a longer path and a 45-character variable more, wrote
  byte-identical databases (MD5 ``722cb2028eb8...``).
- **Electrical (``wire9671/A`` over 320 ps).** ``wire9671`` is not a signal buffer: the placement's
  repair buffered the clock pin's long run to the register tree's root, and ``wire9671`` is the third of
  those buffers. Its input net ``net9663`` runs from the central channel (33.2, 125.8 um) to the north
  strip (63.1, 245.7 um). Its global route goes west along the channel to the core's edge, up the west
  edge of ``u_bank0`` on M5, east above the bank on M4, and up to 290 um and back on M5 to M7: about
  300 um, with 482.5 ps of slew at SS on the detailed route and 382.4 ps after the route repair. The
  wire ECO leaves clock nets alone, and no stage repaired it.
- **Clocks (70.3 ps of clock slew at TT on ``u_request_issue.entry[20]``).** No stage after the route
  ECO checks the clock pins' slew, and the clock ECO and the hold ECO each route every net again.
- **Slack (-5.1 ps at SS, ``u_bank0/bank_rsp_valid`` to ``core_rsp_entry[58]``).** The stages after the
  tree stage timed the top against the bank's tree views, whose ``clk`` to ``bank_rsp_valid`` arc is
  367.1 ps at SS at the smallest load, against 320.0 ps in the final views that sign-off reads; their
  clock tree paths are 232.6 to 289.3 ps against 226.3 to 278.8 ps. So the hold ECO read -54.2 ps where
  sign-off read -5.1 ps, and repaired hold on the bank's outputs against arrivals 47 ps later than the
  routed bank's. The path carried an HB4xp67 hold cell (111.6 ps) from an earlier repair, which the
  clock ECO's trunk pads had made needless, and no stage takes such a cell back.
- **Clock insertion (258.4 ps at the bank pins, over 250 ps).** The clock ECO sized its trunk pads by
  the skew alone. The banks' registers lay 94 ps early against the top's latest flip-flop because the
  register tree's root wire above was slow.

Flow changes
------------

- ``cb6a22d``: the tree stage takes the clock gates by name.
- ``8f9e579`` and ``222a2cb``:

  - The route ECO gives each ``clk`` net above the leaves with more than 250 ps of slew at SS a BUFx12f
    where its global route runs midway, off the macros (``flow/scripts/route_midpoint.tcl``).
  - The clock ECO and the hold ECO read the bank's final views.
  - The clock ECO keeps the bank pins 5 ps inside the 250 ps budget from the clock pin (a pad that would
    pass it is shrunk or taken out), and pads the register tree's root where the top's flip-flops lie
    too early for the banks' latest registers.
  - The hold ECO moves and sizes up each clock leaf driver whose registers have more than 70 ps of
    clock slew at SS; buffers each pin with more than 290 ps of slew at SS where its route runs midway;
    repairs hold to 8 ps at FF; and swaps cells on setup paths under 10 ps at SS for faster ones where
    hold stays at 8 ps (``flow/scripts/setup_recovery.tcl``).

- ``678fbbf``: each SRAM clock pad takes the size (BUFx4 to BUFx16f) whose delay lies nearest to what
  is still needed, since the SRAM's clock pin makes a BUFx4 slow (51.9 ps where 24.8 ps were needed).

Trials before the stages ran
----------------------------

The new code was run, outside the build folder and without its detailed route, on this run's databases:

- setup recovery on the bank's tree-stage database, with a target 15 ps above its worst slack: 40
  swaps, none taking hold under its floor;
- the clock ECO on the top's tree-stage database with the skew limit set to 40 ps, so that both kinds
  of pad were needed: one register root pad of 28.2 ps, and a trunk pad that the 8 ps of room left was
  shrunk twice and taken out;
- the route ECO on the top's detailed route: ``net9663`` split at (24.2, 244.2 um), above ``u_bank0`` in
  the north strip, legalized 1.5 um away;
- the clock ECO on the route ECO's database: the top's flip-flops at 427.3 to 507.0 ps and the banks'
  registers at 416.1 to 484.6 ps at SS, so no trunk or root pad, and the bank pins at 190.1 ps from the
  clock pin; one SRAM pad, a BUFx16f of 25.5 ps;
- the hold ECO on the route ECO's database (without the clock ECO before it): one clock leaf over
  70 ps (77.6 ps) moved and sized up, 9 slew buffers, 44 hold buffers, and 14 swaps that took setup at
  SS from -34.3 to +10.5 ps with hold at +8.2 ps at FF.

Run
---

Commands (UTC):

- 19:23:45 at ``206150c``: ``make THREADS=8 bank bank-abstract``, 19:23:45 to 19:46:58, then the top
  to its global route. That top was stopped at 20:05 to take the gate order by name, and started again
  from its tree stage at ``cb6a22d`` (``make THREADS=8 top-wire-eco-2``).
- 21:17:52, after its route repair: the same make stopped and started again at ``222a2cb``, whose
  route ECO has new settings.
- 23:01:24, after the wire ECO's second pass: ``make THREADS=8 signoff`` in the same clone at
  ``678fbbf``, every stage before the clock ECO up to date by content. It ended at 00:48:42 with
  ``23 passed, 2 failed``.

Bank: 23 minutes to its final views; the flow's final report reads setup +4.2 ps at SS and hold
+6.0 ps at FF.

Top stages (time from each stage's time file; the flow's own figures at the stage's end, slow corner
setup and fast corner hold, on the bank's tree views up to the wire ECO and on its final views from
the clock ECO on):

======================  ========  ==============  ===========  ======================================
stage                   time (s)  setup (SS)      hold (FF)    other
======================  ========  ==============  ===========  ======================================
synthesis               33
global placement        303
placement               216
tree stage              98        +17.6           +4.5
global route            963       +11.4           +6.6         163 hold buffers; 12 slew pins
detailed route          1,423
route repair            1,871     -0.7            +5.1         790 buffers in 482 nets, 76 hold
                                                               buffers; 9 slew pins; 2 router marker
                                                               nets
route ECO               1,459                                  ``net9663`` (382.4 ps) split; 551
                                                               cells added
wire ECO, first pass    2,274     -59.1           +0.7         50 nets selected, 47 moved up; 7 slew
                                                               pins
wire ECO, second pass   2,469     -57.2           -0.5         18 nets selected, 5 moved up; 7 slew
                                                               pins, the ``pclk`` leaf copies'
                                                               inputs (439.6 ps), which the clock
                                                               ECO merges
clock ECO               1,837     -38.1           +0.3         no trunk or register root pad (banks'
                                                               registers 418.0 to 486.4 ps, top's
                                                               flip-flops 427.8 to 507.0 ps at SS;
                                                               bank pins at 192.0 ps); one BUFx16f
                                                               SRAM pad; 6 ``pclk`` copies merged, 2
                                                               branch buffers; 0 slew pins
hold ECO                1,764     +15.1           +7.0         1 clock leaf, 2 slew buffers, 42 hold
                                                               buffers, 17 swaps; 10 slew pins after
                                                               its reroute
======================  ========  ==============  ===========  ======================================

On the first wire-ECO pass's extraction, timed against the bank's final views, setup at SS was
-29.0 ps (TNS -697.8 ps), and each of the 30 worst endpoints was a ``u_table_caches.prc_valid``
register: a top path from ``u_table_caches.s4_batch`` through a high-fanout net, whose launching leaf
is clocked 55 ps after the capturing one.

The hold ECO's edits, from its log: the clock leaf ``clkbuf_split_clk_6`` (78.2 ps of clock slew at SS,
6 sinks) moved to its sinks' centre and sized up to BUFx12; two slew buffers (``net12271`` at 312.3 ps,
``net8890`` at 294.5 ps); 42 hold buffers for 50 endpoints; and 17 swaps on 10 setup endpoints: five
cells on the input path to ``core_rsp_walk[2]`` and five on the path to ``prc_valid[4]`` (to the faster
flavour), which took those endpoints from -17.2 and -23.5 ps to +27.9 and +23.5 ps, and seven HB4xp67
hold cells on bank-to-top paths into ``core_rsp_entry`` made HB3xp67 with hold kept at 130 ps or more.

``make signoff`` result
-----------------------

- ``bank sign-off`` (310 s): ``SIGNOFF PASS tlb_bank: 29 passed`` with ``lock`` and ``record``; setup
  +4.44 ps at SS, hold +6.04 ps at FF, 24.671 mW, as in runs r23 and r26
  (``runs/r27-signoff-tlb_bank.txt``).
- ``top layout`` (3,698 s, the clock ECO, the hold ECO and the final stage): pass.
- ``top sign-off`` (1,316 s): ``SIGNOFF FAIL``, 28 passed; failed ``clocks`` and ``electrical``
  (``runs/r27-signoff-sibuyan_tlb.txt``). Routing, DRC, LVS, slack, the grid and IR drop pass: setup
  +15.06 ps and hold +3.62 ps, 120.12 mW.

  - ``electrical``: 4 pins over 320 ps at SS (worst ``_28384_/C``, 320.2 ps) and 10 at FF (321.4 ps), in
    func and shift: the AND3x1 loads of ``place7321``'s net, which the hold ECO's reroute took over the
    limit after its own slew repair had looked.
  - ``clocks``: 65.23 ps of clock slew at TT against 60 ps on ``u_request_issue.entry[20]`` and
    ``[21]``: the hold ECO had moved their leaf buffer towards a centre that lies in the ``u_prc_data``
    SRAM, so legalization left it west of the SRAM with the two flip-flops east of it (70.2 ps at SS on
    the flow's extraction).

- ``flat-timing``: pass. In func at SS setup +4.4 ps (top to bank +75.3 ps, bank to top +10.3 ps); at
  FF hold +6.0 ps (top to bank +23.8 ps, bank to top +40.7 ps).
- ``clock-insertion``: fails on the flat skew, 108.1 ps from the ``u_prc_tag`` SRAM's clock pin
  (375.5 ps) to ``tc_req_entry[62]`` (483.6 ps), over 100 ps. The top's clock reaches the bank pins at
  168.9 to 183.5 ps (budget 250 ps); the bank's own insertion is 246.2 to 292.7 ps. The clock ECO's
  BUFx16f pad on that SRAM gave 25.5 ps of cell delay, but taking the SRAM's pin off its leaf net made
  the leaf driver 16 ps faster, so the SRAM moved by 11.6 ps.
- Every other project check and self-test passes (``check-final-targets``, both scan flushes,
  ``xcheck``, ``slvt-share``, ``sram-power``, ``bump-table-check``, ``hold-budget`` and the eleven
  self-tests).

So r26's slack failure, its routing marker, its electrical pin ``wire9671/A``, its flat-timing failure
and its insertion over the 250 ps budget are gone on this layout, and three misses are left, each with
a flow change after this run:

- ``12348f5``: a slew ECO after the hold ECO gives the driver of each pin over 305 ps at SS the fastest
  flavour of its own cell that keeps hold, with no new placement or route. On this run's hold-ECO
  database it made ``place7321`` SLVT: no pin over 320 ps, the worst at 307.0 ps, setup and hold
  unchanged.
- ``43d3124``: the hold ECO gives a clock leaf's sinks over 55 ps at SS (a leaf's wire makes its slew
  about the same at SS as at TT) a copy of the leaf buffer at their own centre, moves a leaf buffer only
  where its sinks are all slow and not into a macro, and only sizes up a branch. On the clock ECO's
  database: one copy at (72.8, 261.6 um) for ``entry[20]`` and ``[21]``.
- ``6353660``: the hold ECO sizes each SRAM clock pad on the extracted routes so that its SRAM lies at
  or just after the latest register less 95 ps. On the clock ECO's database: a BUFx4, the SRAM at
  424.9 ps against a floor of 412.0 ps.

A second ``make signoff`` in the same clone at ``6353660`` (run r28, ``runs/r28-make-signoff.rst``)
reran the hold ECO, the new slew ECO and the final stage on this run's clock-ECO database.
