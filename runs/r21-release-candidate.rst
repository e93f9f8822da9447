r21: release 1.1 candidate, second build
========================================

This run rebuilt both levels in the working build folder with the flow of commit ``1111a88`` (the scan
order that keeps a run's first flop and every unchanged link), at 8 threads:
``make -j2 THREADS=8 bank bank-abstract top``. Its first bank routed 93 pins over the 320 ps slew limit
at SS (up to 361 ps), all on the four select nets of 104 to 119 loads that placement leaves behind its
BUFx10 cells; with no miss at global route and 3 ps taken off by swapping their drivers to SLVT on a
copy, the routed wire was the cause. Commit ``bd77076`` gives the bank's global-route repair a fanout
bound of 96 (``flow/scripts/global_route_tlb_bank.tcl``), and ``make THREADS=8 bank bank-abstract``
rebuilt the bank from its global route while the top was being routed. The top reads the bank only
through its tree views up to its final stage, and those did not change.

Bank
----

=============================  =================  ==================
figure                         release 1.0 (r16)  r21
=============================  =================  ==================
hold buffers                   3,749 (BUFx2)      75 (HB4xp67)
cells, fill and taps left out  29,025             25,282
setup at SS (sign-off)         +0.08 ps           +4.44 ps
hold at FF (sign-off)          +4.5 ps            +6.04 ps
power at the peak workload     24.746 mW          24.671 mW
hold buffers' power            0.046 mW           0.002 mW
cell area                      3,833 um2          3,572 um2
wire length                    289,756 um         272,495 um
static drop (sign-off)         0.26%              0.27%
router DRC markers             0                  0
slew misses (flow's final)     0                  0
=============================  =================  ==================

The global-route repair found 4 fanout misses and 19 slew misses and inserted 59 buffers in 24 nets,
and added 32 hold buffers to the tree stage's 43. ``signoff run signoff/tlb_bank.toml --record`` ended
``SIGNOFF PASS tlb_bank: 28 passed``, ``lock``, ``mutants`` and ``drc`` included, and wrote the bank's
figures to ``runs/signoff.csv`` (``runs/r21-signoff-tlb_bank.txt``).

``make hold-census-tlb_bank`` (margin 8 ps) on the final bank (``runs/r21-census-tlb_bank.txt``): 54
buffers on scan hops and 21 into SRAM pins. The hops that still need one change leaf, with 9.8 ps of
skew and 8.3 ps of clock derate on average; 7 of the 75 are not needed on the routed design.
