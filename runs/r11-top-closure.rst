r11: the top rebuilt on the reset fix, its clock tree reworked, and an ECO after the route repair
=================================================================================================

Run r11 rebuilt the top from synthesis to its final database on the signed-off bank of r09/r10. It
took each of r10's open sign-off items to its cause:

- shift-mode slack (``rst_n`` into the pclk synchronizer, -5.12 ns): an RTL change (commit ``534c9f5``);
- clocks and the flat clock skew: the top's tree stage (commits ``cd530e0`` and ``bebda42``);
- electrical: the route repair (commit ``e825c36``) and a new stage after it, ``route_eco`` (commits
  ``e790e43`` and ``8e1c1fb``).

The bank was not rebuilt. Its whole sign-off run was repeated with ``--release`` on the same layout
(SIGNOFF PASS, 29 checks passed, power 24.746 mW, setup +0.08 ps, hold +4.5 ps).

The reset path
--------------

In r10's shift mode the test-mode bypass handed the raw ``rst_n`` pin, with the tester's 5 ns input
window, through the whole nest reset network to ``u_nest_reset_sync.first_stage``, a pclk flip-flop
under the 952 ps clk-to-pclk crossing bound. That synchronizer now takes the nest synchronizer's third
stage itself (``reset_sync.synced_n``), so the crossing starts at a register in every mode. In
functional operation nothing changes, since the bypass is off there. Synthesis names that third stage
after its new net, ``nest_synced_n``, and the crossing entry was renamed to match.

The top's bench, coverage and mutant checks were run again on the new RTL (``runs/function.rst``).
Sign-off's slack check now passes in shift at every corner, and the flat timing in shift passes
(+351.9 ps of setup at SS).

Clock tree
----------

Three changes to ``flow/scripts/cts_sibuyan_tlb.tcl``, each from a cause found in r10's layout:

- A register that the tree builder hangs on a branch net, one buffer level above its neighbours,
  moves to the nearest leaf below that net. That was r10's ``u_request_issue.entry[0]``, 80.7 ps
  early. On r11's placement one register moved.
- Leaves are split above 30 um of span (width plus height), not 40. r10's ``clkbuf_leaf_8_clk_regs``
  spanned 37 um, its driver stood 10 um off the centre, and its far flip-flops saw 91.6 ps of clock
  slew at TT. On r11's placement 41 leaves were split.
- A first r11 tree showed the H-tree's level-4 buffer ``clkbuf_4_1_0_clk_regs`` driving its leaves
  over 116 um, so that the north-west leaves were clocked 112 ps after it. Branches of the tree
  builder's buffers whose loads span more than 70 um are now split among copies of their driver. That
  first tree was stopped before global routing; the rebuilt one split 7 branches.
- A leaf more than 40 ps before its target gets BUFx4 delay buffers ahead of its driver. pclk's
  H-tree had hung eleven north-strip registers behind a 130 um wire in r10 (97.1 ps of pclk skew).
  16 were placed on pclk and none on clk.

=====================================  ===============  ===============  ===============
figure (own STA, placement estimate)   r10              r11, first tree  r11
=====================================  ===============  ===============  ===============
setup at SS / hold at FF               +13.8 / +11.8    +11.6 / +19.8    +9.3 / +19.8 ps
hold buffers                           10,779           12,210           11,183
clk leaf means                         not read         487.6-579.3 ps   487.6-559.3 ps
pclk leaf means                        not read         255.0-287.2 ps   246.2-275.4 ps
=====================================  ===============  ===============  ===============

Global and detailed route
-------------------------

The global-route stage ended with 17 overflows, 510 hold buffers added, and its worst func paths at
+26.0 ps. Two scan port paths stood at -270.9 and -76.1 ps, because their nets into ``u_bank0``'s
``scan_in[1]`` pin and out to ``scan_out[0]`` carried 1.5 ns and 0.87 ns of slew. The bank's view
and the output port have no slew limit there, so only the route repair, which holds every pin to
320 ps, mends them. The stage took 14.8 minutes. The detailed route took 24.0 minutes and left one
M4 spacing marker at the west edge of ``u_bank1``.

Route repair
------------

The route repair was given two changes after r10 left 27 slew pins:

- Nets that it changes are estimated with M2's resistance and capacitance per um.
- Slew is repaired to 20% below the limit.

It found 421 slew violations on the extracted wires and added 733 buffers. Then it routed every net
again, leaving one marker; the stage took 24.3 minutes. On that final database the flow's own STA read setup +4.9 ps
at SS and hold +13.0 ps at FF.

A whole sign-off run was started on it and stopped during DRC, to make way for the ECO below. Every
check that had finished passed except three:

- ``electrical``: 11 pins over the slew limit at SS, worst ``_29851_/B2`` at 382.5 ps;
- ``clocks``: ``bank_req_set[17]`` at 52.7 ps after the port registers' mean, and ``apb_prdata[13]``
  with 88.2 ps of clock slew at TT in shift;
- ``routing``: the one M4 marker.

The checks that passed were lock, size, structure, design, equivalence, bench, placement, coverage,
gate-level simulation, crossings, grid, LVS, parasitics, slack in both modes, corners, rtl, power,
exceptions, constrained, sdc, static drop and macros. DRC, mutants, levels, goals and record had not
finished. The project's flat
timing failed (func setup -25.2 ps at SS, hold -14.9 ps at FF). The flat clock skew was 120.5 ps: the
top's registers had a mean of 479.1 ps, against the banks' 429.9 ps.

The slew pins were all single loads 125 to 175 um from small drivers, routed on M2 and M3. The
detailed route had placed them where the repair's estimate did not.

Route ECO
---------

The new stage ``route_eco`` (``flow/scripts/route_eco.tcl``) reads the route-repaired database and
extracts it. On those wires it decides three clock edits:

- a leaf with more than 75 ps of clock slew at SS moves to the centre of its registers, and dummy
  loads far from it leave its net. That was the pclk leaf ``clkbuf_split_pclk_10``, which the leaf
  split had placed halfway between ``apb_prdata[13]`` and a dummy load 142 um away.
- a register on a port path more than 40 ps from the port registers' mean moves to a leaf behind
  the same clock gate within 40 um. The stage found the 586 port registers that sign-off counts, by
  netlist traversal. Two moved: ``tc_rsp_entry[7]`` from 553.6 ps and ``bank_req_set[17]`` from
  560.9 ps, against a mean of 497.4 ps.
- slew is repaired with every net estimated from placement with M2's resistance and capacitance. 305
  nets were over the limit on that estimate, and 495 within 20% of it. 593 buffers were added, and
  one net stayed over.

Then every signal net is routed again. A first version routed only the changed nets and kept the
other wires. The detailed router then routed every net again over the kept wires, and reached 594,271
violations a fifth into its first pass. It was stopped, as r10's first route repair had been. The
stage took 27.5 minutes, and its detailed route ended with 0 violations.

On the final database the flow's own STA reads setup -24.2 ps at SS on one endpoint
(``u_bank0/bank_rsp_valid`` into ``core_rsp_multi``) and hold +13.9 ps at FF. Sign-off's slack check,
which times the banks by their final views with its own extraction, passes at every corner with
+8.6 ps of setup and +12.8 ps of hold. Sign-off decides; the 32.8 ps between the two was not traced.

=======================================  ===================  =======================
figure                                   route repair final   route ECO final
=======================================  ===================  =======================
sign-off slew pins at SS / TT / FF       11 / 7 / 6           5 / 3 / 2
worst slew pin at SS                     382.5 ps             385.9 ps
port register farthest from the mean     52.7 ps at SS        within 47.6 ps
register clock slew at TT                88.2 ps (shift)      within 60 ps
router markers                           1 (M4, u_bank1)      0
sign-off setup / hold                    +8.5 / +9.0 ps       +8.6 / +12.8 ps
flat timing, func SS setup               -25.2 ps             +0.1 ps (bank-internal)
flat timing, top to bank / bank to top   -18.9 / +32.1 ps     +40.3 / +3.0 ps
flat timing, func FF hold                -14.9 ps             +4.5 ps (bank-internal)
flat clock skew (clk)                    120.5 ps             90.3 ps
flat clk: top mean / banks' mean         479.1 / 429.9 ps     444.6 / 441.3 ps
pclk skew                                44.7 ps              46.6 ps
=======================================  ===================  =======================

The top's registers moved 46 ps closer to the banks', though no clock edit aimed at it. The second
full route gave the register tree's root wire (``wire9899`` to ``wire9898``, 150 um over ``u_bank0``)
a faster route: 53.8 ps of wire delay at SS in the flow's own STA, against 93.6 ps. So this balance depends on one
route that the flow does not control. The tree stage balances the register tree to the trunk as it
estimates it: 245 ps to the bank pins, which routed at 162 to 179 ps.

The five slew pins left are two kinds of net. Three are ``bank_batch_value`` nets: a BUFx3 in the
north strip drives an inverter in the central channel, 125 um south. Two are bank response nets: a
BUFx16f in the central channel drives a buffer 155 to 178 um away. All five run on M2 and M3, and
their extracted wires are slower than the M2 estimate that the repair used.

Sign-off
--------

The whole sign-off run on the route-ECO final, with ``--record``, is ``r11-signoff-sibuyan_tlb.txt``::

    SIGNOFF OPEN sibuyan_tlb (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

It passes every check but ``electrical``, which is on the pending list with its cause. The checks that
pass include:

- slack in func and shift at SS, TT and FF: setup +8.6 ps at SS, hold +12.8 ps at FF;
- clocks: the port registers within 27.1 ps of their mean at SS, and clock slew at most 25.5 ps at
  TT;
- routing: no signal above M7, and no router marker;
- DRC, on the 245 of the die's 1,224 windows that the deck drew;
- LVS, the grid, and the static drop: 1.012% on VDD and 1.429% on VSS at 120.6 mW, against 1.8%;
- power, crossings, equivalence, the bench and mutants, levels (on the bank's r11 release run) and
  goals.

The bank's whole run with ``--release`` on the same layout gives SIGNOFF PASS, 29 checks passed
(``r11-signoff-tlb_bank.txt``).

Project checks
--------------

=====================================  ======================================================  ======
check                                  result                                                  status
=====================================  ======================================================  ======
``make flat-timing``                   func: setup +0.1 ps at SS (top to bank +40.3, bank to   pass
                                       top +3.0), hold +4.5 ps at FF; shift: setup +351.9 ps
                                       at SS, hold +4.5 ps at FF
``make clock-insertion``               flat 409.4 to 499.7 ps, skew 90.3 ps; pclk 46.6 ps;     pass
                                       bank pins 173.2 to 179.4 ps
``make scan-flush-top``                8 chains, 21,030 flops                                  pass
``make check-final-targets``           28 checked, 0 failed                                    pass
``make slvt-share``                    bank 23.8%, top 9.0%, all 19.7%                         pass
``make sram-power``                    top 3.156, 3.155 and 2.967 mW; bank 3.158 to 3.168 mW   pass
``make bump-table-check``              the committed table matches the sign-off sources        pass
``make xcheck``                        RTL and synthesized netlists, no unknown output         pass
``make handoff-top``                   the top's LEF and slow, typical and fast Liberty        pass
=====================================  ======================================================  ======

The top carries 11,693 hold buffers (26% of its 45,226 cells): 11,183 from the tree stage and 510
from the global-route stage. r10 had 12,798.

Not run or not closed
---------------------

- ``electrical``: five pins, as above. The ECO's estimate does not bound what the detailed router
  builds for a net 125 to 180 um long. Such a net needs a repeater in the vertical or west channel,
  placed by its route rather than its Steiner tree, or its guides held to M4 and above. A second round
  of the route ECO was probed in a scratch build on the final's route-ECO database; it is not in the
  flow. It found 62 nets over the limit on the M2 estimate and added 218 buffers, routed the whole top
  again to 0 violations, and left 3 pins over the limit in the flow's own extraction, against 5. The
  3 are the ``bank_batch_value`` nets, at 332.9 to 351.6 ps. Their BUFx3 drivers stay under the limit
  on the M2 estimate, so no round of this repair touches them. The probe's own setup read -27.4 ps
  at SS. No sign-off check ran on it.
- The tree stage's trunk estimate is 66 to 83 ps slower than the routed trunk. The top is balanced
  to the banks only because the root wire came out fast in the last route.
- The flow's own final STA and sign-off disagree by 32.8 ps on the worst setup path. This was not
  traced.
- ``make signoff`` was not run from an empty ``build/``. The bank's databases are those of r09, and
  each top stage was rebuilt by ``make`` where its inputs' content changed.
