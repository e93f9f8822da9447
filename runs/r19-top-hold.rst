r19: top hold repair at its causes
==================================

At the top the census of release 1.0 (``runs/r17-hold-census.rst``) found 8,070 of the 11,693 hold
buffers on scan hops, and most of the rest on paths that the clock tree left skewed: register to
register 31.6 ps and into the SRAM write-data pins 29.9 ps of skew on average. The tree builder balances
the 168 clock gates' branches against the register tree by delay buffers ahead of the gates, and on r16's
placement left the gates' registers at 490 to 551 ps against the register tree's 513 ps (SS, estimate).
The bank's fixes (``runs/r18-bank-hold.rst``: scan order by leaf, delay cells for hold, margins of 5 and 8
ps) apply here as they are. Three treatments of the gate branches were tried at the tree stage.

Attempts
--------

The first two ran on r16's placed top with r16's bank tree views at 4 threads, the third in a build of its
own at 8 threads from synthesis (run t1), where it gave the same tree-stage figures.

=========================================  ============  =====================  ==========  =====
gate branches                              hold buffers  clk leaves (SS, est.)  setup (SS)  kept
=========================================  ============  =====================  ==========  =====
release 1.0 (r16)                          11,183        487.6 to 559.3 ps      +9.3 ps     
late gates' clock pins moved up a level    862           477.9 to 604.0 ps      +12.7 ps    no
tree builder's delay buffers removed       1,102         458.9 to 630.6 ps      -90.6 ps    no
early gates padded (9 BUFx4)               813           491.0 to 559.3 ps      +10.6 ps    yes
=========================================  ============  =====================  ==========  =====

Hold buffers are the tree stage's, with its margin (20 ps in r16, 5 ps after). Moving a late gate's clock
pin onto the net that feeds its driver saved that buffer's delay, but 578 such moves over six rounds
loaded the upper nets, and the gates ended later than before: median 565.6 ps, latest 603.9 ps. Taking out
the tree builder's delay buffers, as the bank does, left the gates with the deepest subtrees far behind:
the request port's gate (220 registers) at 601.6 ps and the two invalidation batches' (346 registers each)
at 560 ps, with setup at -90.6 ps. The third keeps the tree builder's balance and adds a BUFx4 ahead of
each gate whose registers come more than 11 ps before the register tree's mean; 9 gates took one each.

Global route of t1
------------------

============================  =================  =================
figure                        release 1.0 (r16)  t1
============================  =================  =================
hold buffers                  11,693             921
setup at SS (flow's own)      -270.9 ps          -41.4 ps
hold at FF (flow's own)       +19.9 ps           +6.5 ps
overflow                      17                 8
slew misses                   3                  2
============================  =================  =================

The worst setup path at this stage is a shift path timed at the func period in the flow's own
constraints (``bank_req_set[17]`` to ``scan_out[0]``), which sign-off times in shift at 10 ns. t1's hold
buffers are 918 HB4xp67 and 3 BUFx2. The top's layout from this flow is run r20.
