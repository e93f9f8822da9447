Sibuyan-TLB integration
=======================

Sibuyan-TLB is the nested radix TLB and invalidation processor of one server core, built in ASAP7 at
1.05 GHz. Each core places it as one hard block, ``sibuyan_tlb``. The block holds four copies of the bank
partition ``tlb_bank``, the top-level logic and three further SRAMs, 23 SRAM macros in all. What is seen
at its ports is specified in the *Sibuyan-TLB interface* document, and the floorplan, clocks and budgets are
derived in the *Sibuyan-TLB design plan*. Figures below name the run in ``runs/`` that produced them.

This note describes release 1.0, the design at commit ``88839d8``. Both levels are signed off. Run
r15, ``make signoff`` from an empty build folder at that commit, rebuilt both levels from RTL and gave
SIGNOFF PASS at the bank (28 checks passed) and at the top (29), with every project check passing, and
the sign-off command passes with the release bars on its layouts at both levels. The top level first
gave SIGNOFF PASS in run r14, after a wire ECO that moved the long runs of its slowest nets to M6 and
M7; up to run r13 it was OPEN on five pins over the slew limit. Run r15's figures equal run r14's, so
the figures below that name r14 hold for the release.

Outline and pins
----------------

=================  ===================================  ===============  =======================  ======
level              outline (um)                         die area (um2)   limit at RTL freeze      run
=================  ===================================  ===============  =======================  ======
``sibuyan_tlb``    359.80 x 332.64 (aspect 1.08)        119,685          120,500 um2              r10
``tlb_bank``       173.34 x 115.56 (3:2)                20,031           20,100 um2               r06
=================  ===================================  ===============  =======================  ======

The four banks form a 2 x 2 array, two rows (0.54 um) inside the die edge, with a 12 um channel between
the rows and 11.988 um between the columns (run r10). The north pair is mirrored MX and the south pair is
placed R0, so that all four bank pin edges and clock pins face the central horizontal channel (y 116.10
to 128.10 um). The top's logic and SRAMs sit in an 88.02 um strip along the north edge, above
y 243.66 um (run r10), with the partition-table and process-table SRAMs at its west end.

The east edge has no pins. The others carry the pins below, in the regions that the top's pin constraints
give. The pin placer orders the pins within a region, so exact positions are read from the hand-off DEF
(see `Rebuilding the block`_).

=======  ==============================================  ====  =======  ============================================
edge     ports                                           pins  layers   region
=======  ==============================================  ====  =======  ============================================
west     ``core_req_*``, ``core_rsp_*``, ``sync_ack``,   379   M4, M6   y 245.66 to 330.64 um, beside the strip
         ``rst_n``
west     ``clk``                                         1     M4, M6   y 121.10 to 123.10 um, the west end of the
                                                                        central channel
north    ``snp_valid``, ``snp_ready``, ``snp_data``      130   M5       x 119.93 to 239.87 um, the middle third
south    ``apb_*``                                       88    M5       x 174.38 to 185.38 um, the mouth of the
                                                                        vertical channel between the south banks
south    ``scan_en``, ``test_mode``, ``scan_in[7:0]``,   18    M5       same
         ``scan_out[7:0]``
south    ``pclk``, ``presetn``                           2     M5       same
=======  ==============================================  ====  =======  ============================================

The 108 south pins share the 11 um mouth at one M5 track each. Pins stay off M7, which carries the top's
wires over the banks, and off M8 and M9. The routed top of run r10 has its 618 signal pins on M4 (154),
M5 (238) and M6 (226). The floorplan and scan target check passed all 28 of its targets on that run's
final databases, pin edges, macro orientations, channels and layers included.

Bumps
~~~~~

The block carries a bump array of 49 pads, each 16 um square, at a 50 um pitch. They stand in 7 rows
by 7 columns centred on the die, and the columns alternate from the west starting with VSS, so VSS has 28
bumps and VDD 21. The *Sibuyan-TLB bump map* lists each bump with its net, pad centre and pad size in the
top's frame, and ``runs/sibuyan_tlb_bumps.png`` draws them over the outline and the four banks. Both are
read back from the supply sources of the top's sign-off configuration, which come from the top's grid as
sized at the floorplan. The top of run r10 carries that grid, and its sign-off fed it at 48 points under
each bump, 1,008 on VDD and 1,344 on VSS. The bump table check matched all 49 bumps in the same run.

.. image:: ../runs/sibuyan_tlb_bumps.png

Port timing
-----------

``clk`` is the nest clock, 952 ps (1.05 GHz), a quarter of the DDR5-8400 I/O clock and delivered undivided.
``pclk`` is 10 ns and asynchronous to it. The constraints (``flow/sdc/sibuyan_tlb.sdc``) give the outside
of each path the delays below, in ps, counted from the mean arrival of the named clock at the block's port
registers, which are all in the top level.

==================  ======================================  =====  ===============  ================
interface           ports                                   clock  input max / min  output max / min
==================  ======================================  =====  ===============  ================
core request        ``core_req_valid``, ``core_req_op``,    clk    340 / 0
                    ``core_req_walk``, ``core_req_ea``,
                    ``core_req_lpid``, ``core_req_pid``,
                    ``core_req_size``, ``core_req_host``,
                    ``core_req_entry``
core response       ``core_req_ready``, ``core_rsp_*``      clk                     340 / 0
sync                ``sync_ack``                            clk                     340 / 0
snoop               ``snp_valid``, ``snp_data`` in,         clk    520 / 0          520 / 0
                    ``snp_ready`` out
APB                 ``apb_*``                               pclk   4,500 / 0        4,500 / 0
scan chains 0 to 6  ``scan_in[6:0]``, ``scan_out[6:0]``     clk    476 / 0          476 / 0
scan chain 7        ``scan_in[7]``, ``scan_out[7]``         pclk   5,000 / 0        5,000 / 0
nest reset          ``rst_n``                               clk    0, bounded
APB reset           ``presetn``                             pclk   0, bounded
==================  ======================================  =====  ===============  ================

- Each input is driven by a BUFx2_ASAP7_75t_R, and each output drives 5 fF.
- Setup uncertainty is 30 ps and hold uncertainty 8 ps. Cells and nets carry 5% early and late derates,
  and the SRAMs 10%.
- Every minimum delay is 0, so hold at a port is checked as if the outside path took no time.
- In functional mode the reset pins are bounded by a maximum delay of 952 ps to their synchronizers and
  have no hold check.
- ``scan_en`` and ``test_mode`` are held constant in each mode and are not timed.
- In shift both clocks run at 10 ns. The functional ports keep the delays above, and the scan ports and
  both reset pins get half their clock's period, 5,000 ps, with a minimum of 0.

In the sign-off of run r14 the mean arrival of ``clk`` at the 586 port registers was 447.5 ps at SS,
357.6 ps at TT and 309.1 ps at FF. Sign-off holds each port register within 47.6 ps of that mean, and
the farthest lies 26.5 ps from it at SS.

The routed top of run r14 meets setup and hold in both modes at every corner in sign-off, and flat
across the hierarchy with the four banks' netlists:

=======================================  ===========  ==========  ==========
check, functional mode (run r14)         setup at SS  hold at SS  hold at FF
=======================================  ===========  ==========  ==========
top, the flow's final stage              +29.2 ps     +39.5 ps    +12.6 ps
top, sign-off                            +30.1 ps     +39.5 ps    +12.0 ps
flat, every path                         +0.1 ps      +20.9 ps    +4.5 ps
flat, top to bank                        +37.3 ps     +76.8 ps    +39.0 ps
flat, bank to top                        +27.0 ps     +103.3 ps   +49.5 ps
=======================================  ===========  ==========  ==========

Sign-off decides. The flow's final stage reads the banks' final views and comes within 1 ps of
sign-off's setup here. The flat timing's worst setup and hold paths lie inside a bank, whose setup
margin is 0.08 ps.

In shift, sign-off and the flat timing pass too (flat setup +352.5 ps at SS, hold +4.5 ps at FF, run
r14). Up to run r10 one shift path failed by 5.1 ns: the test-mode bypass handed ``rst_n``, with the
tester's 5 ns window, through the nest reset network to the APB domain's synchronizer of the nest
reset, under the 952 ps crossing bound. That synchronizer now takes the nest synchronizer's third
stage, not the bypass, so the crossing starts at a register in every mode.

Clock insertion
---------------

The core and L2 balance their clocks to the block's insertion delay. The figure is at most 595 ps at the
slow corner, from the ``clk`` pin to every flip-flop and SRAM clock pin, with skew within 100 ps, measured
flat across the hierarchy. It counts from the pin, so the driver that the constraints put on the port
(about 48 ps at the slow corner) lies outside it. The plan splits it as follows.

==========================================  ==========
segment                                     budget
==========================================  ==========
``clk`` pin to each bank's clock pin        250 ps
bank clock pin to its flip-flops and SRAMs  300 ps
spread inside a bank                        60 ps
margin                                      45 ps
==========================================  ==========

Measured arrivals at the slow corner (``make clock-insertion``, run r14, on the routed and extracted top
and the signed-off bank):

======================================  ==========  ==========  ==========  ======
scope                                   earliest    latest      spread      result
======================================  ==========  ==========  ==========  ======
bank, from its clock pin                249.1 ps    287.7 ps    38.5 ps     pass
top, ``clk`` pin to the bank pins       173.3 ps    179.4 ps    6.1 ps      pass
flat, ``clk`` pin to all 20,998 sinks   418.0 ps    506.9 ps    89.0 ps     pass
flat, ``pclk`` pin to its 55 sinks      194.2 ps    238.2 ps    44.0 ps     pass
======================================  ==========  ==========  ==========  ======

Every sink is within the 595 ps limit and the skew within 100 ps. In run r11 the top's flip-flops had a
mean of 444.6 ps and the banks' 441.3 ps; run r14 routed the top again and moved every arrival by a
few ps. That balance rests partly on one route: the register tree's root
wire, 150 um over ``u_bank0``, came out 40 ps faster in the last full route than in the one before, when
the top's flip-flops were 49 ps later than the banks' and the flat skew was 120.5 ps (run r11,
``runs/r11-top-closure.rst``). The core and L2 can balance to 418.0 to 506.9 ps at SS (run r14).

Resets
------

Each clock domain has an active-low reset, asynchronous at the pin. Each is synchronized to its clock in
assertion and release by three flip-flops, of which only the last drives logic. The remaining flip-flops
have synchronous resets, except the register that carries an APB read's data to the APB side. The bank
takes the synchronized nest reset as an ordinary synchronous input.

The nest reset (``rst_n``) clears every valid bit, the snoop queue, both batches, the walk tracker, the
splinter flags, the pipeline and the nest-domain registers, ``CONTROL`` included. It is shared with the
core's walker and the ring stop, so the chip drives all three from one reset, and walks and syncs in
flight are abandoned on both sides. No acknowledge is given for a sync that arrived before the reset.

The APB reset (``presetn``) resets only the APB slave and its half of the access handshake. The registers
are held in the nest domain and keep their values, and nest traffic is not disturbed.

The order of the two resets at power-on and their shortest pulses are given in the *Sibuyan-TLB
interface* document, section Resets. ``pclk`` must run while ``presetn`` is low.

The ports behave as follows (*Sibuyan-TLB interface*, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - port
     - nest reset (``rst_n``)
     - APB reset (``presetn``)
   * - ``core_req_ready``, ``snp_ready``
     - Low at every edge at which the logic is reset, and high from the first edge after release, which
       accepts normally. A transfer accepted at the edge before the logic's first reset edge is abandoned.
     - not affected
   * - ``core_rsp_*``, ``sync_ack``
     - Requests and syncs in flight are cleared with the pipeline and get no response or acknowledge.
     - not affected
   * - ``apb_pready``
     - Low while the nest domain is in reset. An access that meets a nest reset completes either with the
       value read before it or, after release, on the registers' reset values.
     - Low while in reset. An access that starts in the first ``pclk`` cycle after the pin is released
       waits with ``apb_pready`` low and completes normally.

With ``test_mode`` high the synchronizers are bypassed, and both resets are driven straight from the
pins; the APB side still takes the nest reset through its own synchronizer from the nest synchronizer's
third stage. The testbench covers each reset alone in mid-traffic, with an access in the first cycle after
release (``test=nest_reset``, ``test=apb_reset``).

Scan and test mode
------------------

The block has full scan and uses the functional clock pins for shift. ``scan_en`` enables shift, and
``test_mode`` opens every clock gate and bypasses the reset synchronizers. Both are low in functional
operation and high in shift. Both clocks shift at 100 MHz (10 ns), and the tester drives ``scan_in`` and
samples ``scan_out`` within half the period.

Chains are stitched by location after global placement, so their membership changes with each layout.
No chain mixes clocks, and none ends on a synchronizer's first stage. The lengths below are those of the
stitch reports behind the routed netlists of run r10, whose banks are the signed-off bank of run r09.

========================  =====  ============================================================  ===============
chain                     clock  contents                                                      length (r10)
========================  =====  ============================================================  ===============
top 0 to 6                clk    two or three of the sixteen bank chains, then top             2,996 to 2,997
                                 flip-flops up to the mean
top 7                     pclk   the APB-domain flip-flops                                     55
bank 0 to 3 (each bank)   clk    the bank's flip-flops                                         904, 905, 904,
                                                                                               904
========================  =====  ============================================================  ===============

Every scan flip-flop (SDFH) has only an inverted output, so a chain with an odd number of flip-flops
returns its input inverted. The stitch report of each build (``build/<level>/reports/scan_chains.rpt``)
gives the chain of each flip-flop. It is not copied by ``make handoff``.

The scan flush passed on the bank's four chains on its r09 netlist (``make scan-flush-bank``), and on
the top's eight chains in run r10 (``make scan-flush-top``), with 21,030 flip-flops in all: 6,562 in the
top and 3,617 in each bank. Only shift is simulated, so capture, the clock-gate enables and the reset
bypass are not exercised, and no fault coverage has been measured.

Supply and power grid
---------------------

The block has one supply pair, VDD and VSS, fed only through its bumps. Timing is signed off at SS
(0.63 V, 100 C), with hold also at FF, and power and static drop are computed at the typical corner,
0.7 V.

The requirement allows 3% static drop per rail at 1.25 times the peak workload's power, which is 2.4% at
the workload's power, where sign-off runs. The whole 2.4% is given to the block and shared out as 0.6%
in the bank and 1.8% in the top, because the two levels' drops add. Sign-off feeds the top at points on
the M9 straps under each pad, so the figures run from the pads inward and leave out any drop in the bumps
and package. Both levels count power over the workload run's three process-scoped batches alone, from
590.24 to 2,056.32 ns.

The figures below come from the sign-off of both levels in run r11 (``runs/r11-ir-peak-workload.rst``);
the sign-off of runs r14 and r15 gives the same (``runs/r14-ir-peak-workload.rst``,
``runs/r15-ir-peak-workload.rst``).

==================  =================  ======  ===============  ===============  ===============
level               workload power     share   VDD / VSS        VDD / VSS at     result
                                               at own power     1.25 times
==================  =================  ======  ===============  ===============  ===============
``tlb_bank``        24.75 mW           0.6%    0.263% / 0.239%  0.329% / 0.298%  pass
``sibuyan_tlb``     120.56 mW, the     1.8%    1.012% / 1.429%  1.266% / 1.787%  pass
                    four banks
                    included
both levels                            2.4%    1.275% / 1.668%  1.594% / 2.085%  pass, against 3%
==================  =================  ======  ===============  ===============  ===============

The top's worst drop is 7.09 mV on VDD and 10.0 mV on VSS. At its 120.56 mW the block draws about
172 mA a rail, 6.1 mA per VSS bump and 8.2 mA per VDD bump. The sum of the levels leaves 0.91% of the 3% on VSS,
the tighter rail. These figures rest on the SRAMs' stated power (see `SRAM macros`_) and are estimates.

Layers
~~~~~~

=================  ==================  ==============================================  ===================
level              signals             supply                                          left free
=================  ==================  ==============================================  ===================
``tlb_bank``       M1 to M6, pins on   M1 and M2 rails, M5 and M6 straps at 5.4 um,    M7 to M9, for the
                   M5 (north edge)     supply pins on M6                               top
``sibuyan_tlb``    M1 to M7, pins on   M7 straps at 10.8 um onto the bank M6 pins,     none
                   M4 to M6            M8 mesh of 1.8 um straps at 5.6 um over the
                                       whole block, M9 groups of six straps under
                                       each bump column
=================  ==================  ==============================================  ===================

The bank's abstract obstructs M1 to M6 over its whole outline. Over a bank the top has M7 alone for
signals. M8 and M9 carry supply only, and no layer over the block is planned or checked for chip
signals. The routed top of run r10 has 72,016 um of signal wire on M7 and none on M8.

SRAM macros
-----------

=========================  ==========================================  ==================  =====  ===============
unit                       instance                                    macro               count  size (um)
=========================  ==========================================  ==================  =====  ===============
TLB ways                   ``u_bank<n>/tlb_way[0..3].u_sram.u_macro``  fakeram_256x128     16     16.72 x 84.0
page-walk cache            ``u_bank<n>/u_pwc_sram.u_macro``            fakeram7_64x256     4      33.25 x 46.8
partition-table cache      ``u_table_caches.u_prt_data.u_macro``       fakeram7_64x256     1      33.25 x 46.8
process-table cache data   ``u_table_caches.u_prc_data.u_macro``       fakeram_256x128     1      16.72 x 84.0
process-table cache tags   ``u_table_caches.u_prc_tag.u_macro``        fakeram7_256x32     1      8.36 x 42.0
=========================  ==========================================  ==================  =====  ===============

The macros are the ASAP7 platform's fakeram SRAMs, which come with a Liberty view and a LEF abstract
but no layout. Figures that depend on them are estimates.

- Timing uses the platform's Liberty, which has a typical view only, at the slow and fast corners alike.
  Its clock-to-output of 218 ps therefore carries a 10% derate in place of 5%, and sign-off marks each
  path through an SRAM as an estimate (run r10, both levels).
- Power uses the Liberty's clock-pin energy, 2.69 pJ a cycle (2.83 mW at 952 ps), with 0.2 mW added to
  each 256x128 and 64x256 so that each counts at least 3.0 mW. In run r10 the bank's five count 3.158 to
  3.168 mW. At the top the 256x128 counts 3.156 mW, the 64x256 3.155 mW and the 256x32 2.968 mW with
  nothing added (``make sram-power``). Sign-off marks power and static drop as estimates for this reason.
- DRC and LVS take the macros as their LEF pins (run r10), and the GDS holds them as empty cells.
- The testbench and gate-level simulations use the project's models in ``models/``, with a whole-word
  write and a registered read.

Rebuilding the block
--------------------

The flow needs Yosys (with ``read_slang``), OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, the
ASAP7 platform of OpenROAD-flow-scripts (``FLOW_HOME``, ``/opt/orfs/flow`` by default) and the ``signoff``
command. Every stage reruns only when its inputs or settings change. ``BUILD_DIR`` (``build``) and
``THREADS`` (8) can be set on the command line.

=========================  ========================================================================
target                     builds or runs
=========================  ========================================================================
``make bank``              the bank to its final database and GDS, and its LEF and Liberty views
``make top``               the top to its final database and GDS, on the bank's views, through the
                           repairs after routing (route repair, route ECO and the wire ECO's two
                           passes), each with the full reroute that follows it
``make handoff``           both levels, then writes the hand-off views to ``build/handoff/<level>/``
``make handoff-bank``      the bank's hand-off views alone, without a top
``make signoff``           both levels to GDS, the sign-off command at each, and the project's
                           checks of the targets that sign-off does not measure (7.4 hours at 8
                           threads from an empty build folder in run r15)
``make bump-map``          the supply sources of the top's sign-off, read from its grid
``make bump-table``        the *Sibuyan-TLB bump map* and its picture, from those sources
=========================  ========================================================================

``make handoff`` puts the views here:

=====================================  ======================================  ======================================
file                                   ``build/handoff/tlb_bank/``             ``build/handoff/sibuyan_tlb/``
=====================================  ======================================  ======================================
``final.gds``                          the bank, SRAMs as empty cells          the top with the bank's GDS merged
                                                                               into each bank instance, SRAMs as
                                                                               empty cells
``final.def``, ``final.v``             after the ECO                           after the repair after routing and
                                                                               the full reroute
``final.spef``                         the bank's nets                         the top's nets, up to the bank pins
``<level>.lef``                        supply pins on M6, M1 to M6             supply pins on M9, M1 to M9
                                       obstructed over the outline             obstructed over the outline
``<level>_slow.lib``,                  timing views of the functional mode     the same, timed on the bank's
``<level>_typical.lib``,               from the final database and SPEF, one   final views
``<level>_fast.lib``                   session a corner, no input drivers
``func.sdc``, ``shift.sdc``            the level's constraints for each mode,  the same
                                       resolved on its final database
=====================================  ======================================  ======================================

Each level has one SPEF, not one a corner. The ASAP7 kit has a single extraction model, so the final
stage extracts once, and the one ``final.spef`` serves the slow, typical and fast corners alike.

``make handoff`` was run for both levels on run r15's final databases, after its ``make signoff``
(``runs/r15-release-runs.rst``).

Open items
----------

No sign-off class is open: ``signoff/pending`` is empty, and run r15's sign-off of the top ended with::

    SIGNOFF PASS sibuyan_tlb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

and with the release bars, run in the working checkout so that ``lock`` compared the locked limits::

    SIGNOFF PASS sibuyan_tlb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Run r15 ran at 8 threads only; the flow repeats its layouts exactly at that count, and another count
was not tried. Run r16, a second ``make signoff`` from an empty build folder at ``1c1ec2c`` (the
release's design), gave the same sign-off figures at both levels (``runs/r16-empty-build.rst``). The
bank's setup margin at SS is 0.08 ps.

The top's slew margin rests on layers: the long nets that cross or skirt the rows of banks have no
repeater site along them, and the wire ECO keeps them under the 320 ps limit by routing their long runs
on M6 and M7 (the highest, 279.2 ps after its second pass). Every repair after routing routes the whole
top again, and a new route can leave a net slower than before; the wire ECO's second pass exists for
that (``runs/r14-wire-eco-top.rst``).

Run r11 closed the other items that run r10 had left open: the shift-mode reset path, the port register
clocked 80.7 ps early, the clock slew of seven flip-flops, the flat clock skew and the flat timing in
shift.

Run r10 had closed every other item that the routed top of run r04 had left open. The top's netlist has one
driver on each ``scan_out`` net, LVS finds no short at the bank edges, DRC passes, no signal is routed on
M8, the static drop of each rail is within the top's 1.8%, the check of the levels passes on the
signed-off bank, and the top's scan flush passes. Note that the sign-off DRC deck ran on 245 of the die's
1,224 windows. On run r16's layouts the DRC check alone ran with other seeds, nine more draws of the
bank's 44 of 216 windows and five more of the top's 245, and every draw passed
(``runs/r16-drc-seeds.rst``). The draws may share windows and their union was not computed, so the
windows that no draw took have not been checked for DRC.
