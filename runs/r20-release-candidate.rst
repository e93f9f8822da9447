r20: release 1.1 candidate in the working build folder
======================================================

This run rebuilt both levels with the flow of commit ``4d80b4f`` (scan order by clock leaf, delay cells
for hold, hold margins of 5 and 8 ps, padded early clock-gate branches at the top, and the SRAM pin-edge
keep-out of the detailed route), in the working build folder that held run r16, at 8 threads: ``make THREADS=8 bank bank-abstract``,
stopped during the bank's tree stage, then ``make -j2 THREADS=8 bank bank-abstract top``. Every stage reran from the content of its inputs; the
global placements came out as r16's, so the placed databases were kept. The RTL, the testbench and the
constraints are release 1.0's.

The folder showed a fault of the flow: the final stage's DEF, netlist and SPEF had a rule without a
recipe, so make kept their old dates and did not stream the rebuilt bank to GDS again. The bank's
``final.gds`` was r16's until commit ``489d92a`` gave that rule an empty recipe and the GDS was streamed
from the new DEF (``make build/tlb_bank/final.gds``). A sign-off run started on the old GDS was stopped within a minute and its results dropped. A run from an
empty build folder is not exposed to this.

Bank
----

================================  =================  ==================
figure                            release 1.0 (r16)  r20
================================  =================  ==================
hold buffers                      3,749 (BUFx2)      94 (HB4xp67)
cells, fill and taps left out     29,025             25,251
setup at SS (sign-off)            +0.08 ps           +2.66 ps
hold at FF (sign-off)             +4.5 ps            +6.59 ps
power at the peak workload        24.746 mW          24.679 mW
hold buffers' power               0.046 mW           0.005 mW
cell area                         3,833 um2          3,565 um2
wire length                       289,756 um         274,524 um
router DRC markers                0                  0
================================  =================  ==================

The tree stage inserted 39 hold buffers and the global-route stage 55. The detailed route left no marker
(r18's b1 left one on the same global routes without the pin-edge keep-out), and the bank's reports up
to global route equal b1's line for line.

``signoff run signoff/tlb_bank.toml`` first passed 28 checks and failed ``record`` alone, on the cell
area and wire length, which moved beyond 2% of release 1.0's. The run with ``--record`` then wrote the
bank's figures to ``runs/signoff.csv`` and ended ``SIGNOFF PASS tlb_bank: 28 passed``, ``lock`` and
``mutants`` included (``runs/r20-signoff-tlb_bank.txt``).

Hold drift on this bank (``make hold-drift-stages-tlb_bank``): of the pins that the tree stage left under
40 ps, 1% lost 9.7 ps or more by the route and the worst 22.4 ps; of those that the global-route stage
left under 40 ps, 1% lost 6.9 ps or more, 0.1% 10.6 ps and the worst 13.5 ps. The design plan derives
the margins from these (Hold margin).

Top
---

The top's tree stage and global route equal run t1's (``runs/r19-top-hold.rst``): 813 hold buffers at
the tree stage, 921 after global route, setup -41.4 ps and hold +6.5 ps in the flow's own figures, 8
overflows. The detailed route (1,782 s) left 3 markers, which the route repair routes again. The route
repair then stopped in its legalization::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire11742
    [ERROR DPL-0036] Detailed placement failed.

The repair holds every cell that it did not add or resize, and a buffer that it put on a long net could
not be placed within 500 sites and 100 rows of where it stood. The scan order had made such nets, in
two ways. It ordered a run's leaf groups by their mean position in the stitched chain, so a run that
follows a bank segment could begin far from the bank's scan-out pin; and it rewired every link, so the
link from a segment to its run lost the buffers that placement had put on it. The longest Q-to-SI links
of the tree stage were 455.8 um (``u_bank3`` to ``tc_req_entry[103]``) and 454.9 um, 43 links were over
60 um against 12 before the reorder, and the top's links added up to 33,975 um against 15,252 um.

A first correction ordered the groups by the stitched chain's first visit, so that a run starts with
the flop that it started with before. Its tree stage still had links of 424.9 um (``u_bank3`` to
``bank_req_set[16]``, 96.7 um from the placement buffer ``place8417`` before) and 30,415 um in all, since
the link was still rewired without its buffers; that run was stopped at global route. The scan order
now also keeps every link whose two ends are the same as in the stitched chain, with its buffers, and
rewires only the others. Run on b0's bank tree, where the chains were still as stitched, it kept the 559
leaf changes, changed 2,781 of the 3,617 links, and gave 20,425 um of links (each measured from the
link's driver to the SI pin), where r20's bank had 22,525 um. Both levels are rebuilt with it in run
r21; the bank's sign-off above is on the first order.
