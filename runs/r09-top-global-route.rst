r09: the bank rebuilt and signed off again; four global-route repairs of the top
================================================================================

The build folder was empty at the start of this run, so both levels were rebuilt from RTL. The bank
reproduced run r06 figure for figure: 3,509 hold buffers at the tree, -29.3 ps before and -0.1 ps
after repair at global route, and +0.1 ps of setup at SS on its final database. The sign-off command
gave it SIGNOFF PASS again (``r09-signoff-tlb_bank.txt``, 29 passed), this time with the record check
comparing its 17 recorded figures. ``make scan-flush-bank`` (four chains of 3,617 flops) and
``make xcheck`` pass on this build.

The top reproduced r08's clock tree (setup -1.7 ps, hold +30.1 / +15.9 ps at SS / FF, 10,518 hold
buffers) and r08's first global route exactly (overflow 263, setup -501.6 ps, hold -64.8 ps at FF
before repair). Four repairs of that global route were tried, each a commit of its own, and each was
judged at the end of the global-route stage. None met the bar for detailed routing, so the top was
not routed in r09 and had no sign-off run.

Hold at global route
--------------------

At the tree the top's hold was +15.9 ps at FF. On the global route, before repair, it was -64.8 ps,
with 344 endpoints below zero and 1,575 within the 20 ps margin. A session that reported both
states and the clock nets' routes gave the cause:

- 336 of the 344 endpoints are clocked from leaves of the register tree's branches above the north
  banks' pin edges (``clknet_leaf_97`` to ``168`` of ``clk_regs``), and those leaves are short (5 to 30 um).
- The loss is on the branch nets above them. ``clkbuf_2_2_0_clk_regs`` drives four buffers within
  35 um of it. Its global route leaves that band north to y = 309 um on M5 and comes back, and its
  load rose from 20.4 fF at the tree to 41.8 fF, so the capture edge of ``bank_req_set[5]`` came
  67 ps later than at the tree while its launch, on the neighbouring branch, did not move::

      clkbuf_2_2_0_clk_regs/Y   4   41.8   12.6   18.5  303.9
      clkbuf_4_8_0_clk_regs/A        167.7   56.0  359.9

- The worst endpoint, a scan hop into ``u_request_issue.bank_form[2].pwc_tag[39]``, is behind a gated
  leaf of 54.7 um that the router, which gives leaf clock nets the signal layers, took on M2 and M3
  (38.1 fF, 95.7 ps of wire).
- ``bank_req_set[6]`` takes its scan data straight from ``u_bank2/scan_out[2]`` over 37.4 fF, and the
  resizer puts no hold delay at a block pin, so r08's repair never moved it from -63.4 ps.

The clock nets above the banks' north edges are routed around the congestion there, which the tree
builder's estimate does not see. That cause is not removed in r09.

Attempts
--------

- Attempt 1 (commit ``047783d``): setup repaired in func with both test controls held, so that the
  shift-only path from ``presetn`` to ``apb_pready`` (-3,665 ps of r08's -3,683 ps) no longer draws the
  repair, and hold repaired on global-route parasitics with two passes at most. Setup repair ended at
  -12.3 ps with 4 endpoints. Hold repair reroutes after each move and made 130 endpoint iterations in
  10 minutes, with 1,574 endpoints to go and ``bank_req_set[6]`` unmoved at -63.4 ps, so it was
  stopped.
- Attempt 2 (commits ``4b19cd9``, ``2c7187f``): each of the 16 bank scan outputs that feed a top flip-flop
  gets a buffer beside its loads, and hold is repaired on the clock nets' global-route parasitics,
  read back from the estimate's own SPEF, with the data nets estimated from placement. That left out
  the detours of the long response nets, which then looked about 75 ps faster than routed, and hold
  repair put ten buffers on ``core_rsp_entry[59]``'s setup path.
- Attempt 3 (commit ``1e0ef0f``): every net keeps its global-route parasitics from that file, and only
  the nets that repair changes are estimated again. Hold repair took 1,650 endpoints to the margin
  with 2,945 buffers in a few minutes. After their legalization and the incremental route, an AOI22x1
  on a response path drove 32.5 fF with 371 ps of slew, and setup was -166.4 ps. Hold at FF was
  -37.7 ps after the stage on ``core_rsp_entry[89]``, whose capture clock is on the detoured branch.
- Attempt 4 (commit ``ba44e38``): as attempt 3, then the hold buffers are legalized and the design is
  repaired again on the new global routes, with setup repair keeping every buffer. The second
  repair fixed 186 slew violations and ended setup at -13.1 ps with 2 endpoints, but the stage's last
  legalization and incremental route put setup back to -114.2 ps, on a request path from
  ``tc_req_entry[54]`` into ``u_bank1`` whose wire after ``wire9310`` (53.5 fF, 220.5 ps, 662 ps of slew at
  the next buffer) and a BUFx2 driving 26.4 fF come out of that reroute. Hold at FF stays on ``core_rsp_entry[89]`` (-34.9 ps), a response bit
  whose setup and hold windows meet because its capture clock is on the detoured branch.

=====================================  ============  =============  =============  =============
figure (own STA, end of the stage)     attempt 1     attempt 2      attempt 3      attempt 4
=====================================  ============  =============  =============  =============
setup WNS at SS                        -12.3 (1)     -439.9         -166.4         -114.2
setup TNS at SS                        -18.2 (1)     -23,690.5      -1,002.5       -269.5
hold WNS at SS / FF                    -63.4 (2)     +23.1 / -25.4  +26.4 / -37.7  +12.7 / -34.9
pins over the slew limit               not read      120            90             14
overflow                               263 (3)       1,620          250            248
stage run time                         stopped       47.6 min       39.0 min       47.7 min
=====================================  ============  =============  =============  =============

The flow's report of attempt 4 and its worst paths are in ``r09-top-global-route.txt``.

(1) after setup repair, before hold repair; (2) the worst endpoint when the repair was stopped;
(3) before repair.

What the attempts show
----------------------

Repair on the top's global routes converges (setup -12.3 and -13.1 ps, hold to its margin), but every
legalization and incremental route after it gives back 100 to 150 ps of setup on the long request and
response nets, and the capture clocks of the bank-facing registers sit on the branch that the router
detours. Both come from the congestion at the north banks' pin edges and in the central channel
(overflow 248 to 263 in every attempt), where the request and response buses, the bank-facing
registers and the register tree's branches meet. The next attempt must take that congestion down at
the floorplan and placement (for example by keeping the register tree's branch buffers and the merge
logic out of the band, or by giving the band more M4 and M5 tracks), and must end the stage with a
repair after its last legalization.

Not run
-------

Detailed routing, the ECO, the final database, the top's sign-off, flat timing, the top and flat scopes
of ``make clock-insertion``, the top's scan flush, ``make slvt-share``, the top half of
``make sram-power`` and ``make check-final-targets``: the top was not routed. The probe sessions that
found the cause above read the stage's own databases and are not part of the flow.
