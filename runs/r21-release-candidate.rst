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

Top
---

The top was routed through the route repair, the route ECO and both wire-ECO passes, as release 1.0's
was. Its tree stage inserted 826 hold buffers; the final top holds 1,030 (1,028 HB4xp67, 2 BUFx2) of
34,587 cells, against 11,693 of 45,233 in release 1.0. ``make hold-budget`` passes at both levels.

==============================  ===================  ===================
figure                          release 1.0 (r16)    r21
==============================  ===================  ===================
hold buffers                    11,693               1,030
cells, fill and taps left out   45,233               34,587
hold buffers' power             0.540 mW             0.081 mW
top's own cells' power          21.174 mW            20.801 mW
power at the peak workload      120.56 mW            119.88 mW
cell area                       6,334 um2            5,589 um2
wire length                     556,917 um           559,580 um
sign-off hold at FF             +12.0 ps             +4.5 ps
static drop, worst rail (1x)    1.43%                1.43%
flat clock insertion (SS)       418.0 to 506.9 ps    404.6 to 486.0 ps
flat skew                       89.0 ps              81.4 ps
pclk skew                       44.0 ps              38.5 ps
SLVT share, all                 19.7%                22.7%
sign-off setup at SS            +30.1 ps             -15.6 ps (miss)
sign-off output setup at SS     met                  -24.5 ps (miss)
pins over the slew limit        0                    2 (miss)
flat timing, func at SS         +0.1 ps              -48.8 ps (miss)
flat timing, hold at FF         +4.5 ps              +2.6 ps
==============================  ===================  ===================

``signoff run signoff/sibuyan_tlb.toml`` ended ``SIGNOFF FAIL sibuyan_tlb (not signed off): 26 passed;
failed: slack, clocks, electrical, record`` (``runs/r21-signoff-sibuyan_tlb.txt``). ``record`` fails on
the cell area and setup slack, which moved beyond 2% of release 1.0's; the other three are misses::

    FAIL  electrical   7 of 13 items passed, 472 s
            fail slew/func/SS: 2 pins over; worst place8810/A 0.3484 ns (at most 0.32), place8567/A 0.3288 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed, 475 s
            fail setup/func/SS: -0.015631 ns (at least 0), snp_valid to u_snoop_decoder.message_valid$_SDFF_PN0_/D; 3 of 14834 endpoints miss, by 0.03259 ns in all
            fail output_setup/func/SS: -0.0245 ns (at least 0), tc_rsp_entry[7]$_SDFF_PN0_/QN to scan_out[1]; 2 of 185 endpoints miss, by 0.02616 ns in all
    FAIL  clocks       14 of 16 items passed, 943 s
            fail slew/func/TT: 80.963 ps (at most 60), apb_prdata[13]$_SDFFE_PN0P_/CLK; 1 of 6562 pins over

The input path from ``snp_valid`` carries two HB4xp67 hold cells, which take 103 and 125 ps at SS for
about 45 ps each at FF: a delay cell's slow-corner delay is about two and a half times its fast one,
more than a buffer's, so where an input's setup and hold windows are both narrow the delay cells used
the setup window up. The repair kept 25 ps of setup at global route, and the routes after it took the
rest. The output path to ``scan_out[1]`` runs 390 ps of buffered wire from its last flip-flop to the
pin. The two slew pins are row-crossing nets that the wire ECO moved up to M6 and M7 in both passes
(``net12455`` from 391.0 to 351.1 ps in the first). The clock-slew pin is a ``pclk`` leaf, not yet
traced. Each stands in ``signoff/pending`` as a first miss of release 1.1, with ``flat_timing``, whose
func run at SS misses on the same output paths. The other checks passed, ``lock``, ``mutants``,
``drc``, ``lvs``, ``routing``, ``ir`` and ``power`` among them.

``make hold-census-sibuyan_tlb`` (margin 8 ps) on the final top (``runs/r21-census-sibuyan_tlb.txt``):
434 buffers register to register, 258 from input ports, 223 into SRAM pins, 113 on scan hops and 2 on
links from a bank segment; 120 of the 1,030 are not needed on the routed design.

The project checks on r21's layouts: ``check_targets.tcl`` on both final databases (29 and 28 targets,
none failed), ``make slvt-share``, ``make clock-insertion``, ``make scan-flush-bank``, ``make scan-flush-top`` and
``make hold-budget`` pass; ``make flat-timing`` fails as above. ``make check-final-targets`` was first
started with ``THREADS=4``, and since its prerequisites are the final databases, make began to rebuild
the bank at 4 threads from its floorplan; it was stopped during the bank's detailed route, before any
final database or view was written, and the target script was run directly instead. The bank's stages
up to global route in the working folder are therefore 4-thread ones, and a ``make THREADS=8`` there
rebuilds them.
