r08: the top's clock tree rebuilt; global route with repair did not finish
==========================================================================

The top was laid out again from its floorplan on the signed-off bank of run r06, with the flow of commit
298cbe9 (shift-mode reset constraints, and four changes to the top's clock tree), through its clock
tree and into global route. The global-route stage's hold repair did not converge and the run ended
there: the top was not routed and not signed off in r08. Figures are the flow's own timing.

Reset pins in shift
-------------------

Run r04's flat timing failed the 952 ps bound on the reset pins in shift by 19.6 ps (``rst_n`` to the
bank reset pins) and by 3.9 ns (``presetn`` to ``apb_pready``). With ``test_mode`` high the reset bypass
hands both pins to the flip-flops, so in shift they are test data: the constraints now give them the scan
inputs' window (half the period, zero minimum) and time their setup and hold, in place of the bound and
the shift-only false path to ``apb_pready``. The first version kept the hold cut; the early sign-off run
failed it (``set_input_delay lacks -min`` and ``2 ports are timed against a clock for setup, with hold
cut``), and the hold cut now stays with the asynchronous pins in func. The top's early sign-off passes
lock, constrained, exceptions and sdc.

Clock tree
----------

Each change was found on the top's own databases, with the flow's own timing:

- ``pclk``'s 55 flip-flops span 22 x 157 um, and the tree builder's regions stop at 15 sinks, not at a
  size, so its leaves ran 79 um: 107 ps of clock-pin slew at TT on the placed top of r07 (sign-off
  limit 60 ps). Leaves now take at most 12 sinks within 30 um, each leaf buffer moves to the centre of
  its sinks, and a leaf spanning more than 40 um is split (17 split). Worst clock-pin slew at TT on the
  tree, estimated with the wire figures below: 25.9 ps.
- Each SRAM clock pin gets a copy of the nearest leaf buffer, driven from that leaf's input net, in place
  of loading a leaf net.
- On the first global route of this run, before repair, hold fell from +20 ps at the tree to -103.6 ps,
  on scan hops into the table caches' flip-flops: the ``u_entry_gate`` ICGx1 drove 18 fF to its subtree's
  root, with 283 ps of slew and 138 ps of delay. As in the bank, each subtree's buffers now go to the
  centre of their loads and each gate beside its first buffer; the longest gate output net is 4.1 um.
- The tree is sized with the bank's extracted clock wire figures (32 ohm and 0.21 fF per um) in place of
  M5's: the run from the clock pin to the register root reached it with 206 ps of slew on that global
  route.
- The register tree was padded to the trunk's arrival plus the maximum of the bank's insertion, read
  before the first pad, which takes the long run off the port's net and made the trunk 33 ps faster: the
  top's flip-flops stood about 65 ps later than the banks' mean. The target is now the middle of the
  bank view's range (232.6 to 289.3 ps) and is read again after each pad.

==================================  ==========================  ==========================
figure (own STA, SS unless noted)   r07 tree                    r08 tree
==================================  ==========================  ==========================
setup WNS after the tree            -0.5 ps                     -1.7 ps
hold WNS after the tree, SS / FF    +24.4 / +19.5 ps            +30.1 / +15.9 ps
hold buffers added at the tree      9,654                       10,518
worst clock-pin slew, TT, estimate  107.1 ps                    25.9 ps
trunk arrival at the bank pins      171.4 ps                    234.9 ps
top flip-flops' mean arrival        481.4 ps (target 482.0)     502.7 ps (target 495.9)
==================================  ==========================  ==========================

The trunk's arrival rose with the clock wire figures; the r07 value was estimated with M5's.

Global route
------------

Two global routes were run. The first, on the tree before the clock-gate and wire-figure changes
above, was stopped in its repair; the second, on the final r08 tree, ran to its hold repair.

=====================================  ==========================  ==========================
figure (own STA, before repair)        first global route          second global route
=====================================  ==========================  ==========================
overflow                               239                         263
setup WNS, SS / FF                     -859.8 ps / not read        -501.6 / -226.2 ps
hold WNS, SS / FF                      -103.6 ps (worse corner)    -54.9 / -64.8 ps
pins over the slew limit               894                         939
pins over the capacitance limit        not read                    4
=====================================  ==========================  ==========================

- The worst setup path of the first route was a request net from a driver that placement had pushed to
  the die's north edge (y = 331 um) down to ``bank_req_tag[26]`` pins in the central channel, routed
  on M2 and M3 through the 12 um vertical channel: 119 fF and 1,216 ps.
- On the second route, ``repair_design`` inserted 712 buffers in 581 nets (about 25 minutes), and setup
  repair left 6 endpoints after 500 iterations. Its total negative slack of -3,683 ps is mostly
  ``apb_pready`` (-3,665 ps): the repair lifts the case analysis on ``test_mode``, so the shift-only
  path from ``presetn`` through the reset bypass is timed at the func period there.
- Hold repair started with 1,575 endpoints. It did not stop at its ``-max_iterations 300``: at
  iteration 450 the worst endpoint was still ``bank_req_set[6]$_SDFF_PN0_/SI`` at -63.4 ps and the total
  stood at -599.5 ps while its buffer count kept rising (1,218). The run was ended there with no
  database written.

The hold figures before repair are 80 ps worse than at the tree (+15.9 ps at FF), so the clock or the
scan hops are estimated differently on the global routes than at the tree; that cause was not found
in this run.

Routing and sign-off
--------------------

Not run in r08.
