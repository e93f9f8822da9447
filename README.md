# Sibuyan-TLB

Sibuyan-TLB is the nested radix TLB and invalidation processor of one server core, built in ASAP7 at
1.05 GHz. It answers the core walker's lookups of the TLB, the page-walk cache and the partition- and
process-table caches, takes their fills, and applies the invalidations and syncs that the fabric
broadcasts, holding each sync acknowledge until no walk can still fill a stale translation. The block is
one hardened bank partition, `tlb_bank`, placed four times under the top level `sibuyan_tlb`, with 23 SRAM
macros in all.

![routed top with its four banks, run r25](runs/sibuyan_tlb_final.png)

The specification is in `doc/`: `interface.rst` (ports, operations, encodings, ordering, registers and
resets), `plan.rst` (units, partition boundary, clocks, floorplan and budgets), `design_review.rst` and
`model.rst`, with the integration note `integration.rst` and the bump table `bumps.rst`. Runs and their
records are in `runs/`.

## Status

Since release 1.0 one more RTL change has been made, in the top level alone: the issue slot gives a
waiting internal operation the slot after a fill's empty slot, so that no sequence of core requests
keeps sweep reads, issue-slot invalidations and sync acknowledges waiting (commit `1cb52a3`;
*Sibuyan-TLB interface*, section Issue slot). The testbench's issue-slot check follows this rule, and
`test=throughput` has a last phase that fails on the RTL before the fix.

The current design is at commit `c5f98ef`; the commits after it change records and documents only. Its
`make signoff`, run r29 (`runs/r29-make-signoff.rst`), ended with `25 passed, 0 failed`: SIGNOFF PASS
for `tlb_bank` with 29 passed (`runs/r29-signoff-tlb_bank.txt`) and for `sibuyan_tlb` with 30 passed
(`runs/r29-signoff-sibuyan_tlb.txt`), and every project check and self-test passed. Its figures are
under *Targets and results*. `signoff/pending` is empty.

The current design is not yet signed off by this project's own rule, which asks for that result from
one `make signoff` started in an empty build folder. r29's layouts were built in one build folder over
runs r27 to r29, each stage when its inputs changed (`runs/r29-make-signoff.rst` lists which commit
built which stage); r29 rebuilt the top's slew ECO and final stage and found every other stage up to
date by content. One `make signoff` of this design from an empty build folder in a single run has not
been completed. Run r30 (`runs/r30-empty-build.rst`), such a run at `7a23afd`, took 1.8 to 2.8 times
r27's stage times and was stopped in the top's wire ECO: its bank sign-off output equals r29's line
for line, and the top's stages up to the route ECO's edits gave the figures of the stages in r29's
layouts. `runs/signoff.csv` holds run r25's top figures, since r29's sign-off runs
were not made with `--record`.

Release 1.0 is the design at commit `88839d8` (`runs/release-1.0.rst`), and both its levels are signed
off; its figures are under *Targets and results*. Run r15, `make THREADS=8 signoff` from an empty build
folder in a fresh clone of that commit, rebuilt both levels from RTL and ended with `23 passed, 0
failed` (`runs/r15-empty-build.rst`, with the sign-off outputs `runs/r15-signoff-tlb_bank.txt` and
`runs/r15-signoff-sibuyan_tlb.txt`). On its layouts the sign-off command passes with the release bars
at both levels, 29 checks for the bank and 30 for the top (`runs/r15-release-runs.rst`). r15's reports,
final netlists and DEFs are byte for byte those of runs r13 and r14, and run r16 built both levels
again from an empty build folder at commit `1c1ec2c`, the release's design, with the same sign-off
figures (`runs/r16-empty-build.rst`). `git checkout 88839d8 && make THREADS=8 signoff` from an empty
build folder rebuilds the release; such a run takes 4 to 7.4 hours at 8 threads, so CI does not run it.

The release 1.1 work, hold repair at its causes, waits until the current design is signed off. The
census of release 1.0's hold buffers (`runs/r17-hold-census.rst`) found 93% of a bank's 3,749 and 69%
of the top's 11,693 on scan hops, and most of the rest bought by the flow's flat 20 ps hold margin. The
flow now reorders each scan chain along the clock tree's leaves (`flow/scripts/scan_order.tcl`),
keeping each run's first flop and every unchanged link with its buffers and ending each top chain at
the flip-flop nearest the test pins; lets hold repair use the library's delay cells
(`flow/scripts/hold_repair.tcl`), at the top only where 50 ps of setup slack stays; repairs hold to
5 ps at the tree stage and 8 ps at global route, as derived in `doc/plan.rst` (Hold margin); and pads
the top's early clock-gate branches. `make hold-budget` holds each level to 1,000 and 3,000 hold
buffers; it counts the resizer's `hold<N>` cells, so the cells that the clock and hold ECOs insert
under names of their own (`clk_eco_hold_*`, `slew_eco_*`) are not in its count.

The bank's clock-tree stage keeps its own copy of the gate-subtree placement that the top's stage takes from `flow/scripts/clock_leaves.tcl`,
so that the bank's finished tree stage is not rebuilt for a change of text alone. For the same reason the
top's route repair (`flow/scripts/route_repair.tcl`) repeats the figure report of the bank's ECO
(`flow/scripts/eco.tcl`) rather than sharing it; the top's route ECO takes it from
`flow/scripts/eco_figures.tcl`. The leaf split in `clock_leaves.tcl` counts the tree builder's dummy
loads among a leaf's sinks, which in run r11 paired a pclk register with a dummy load 142 um away; the
top's route ECO mends that leaf, and the procedure is left as it is for the same reason.

Known weaknesses, each recorded in `runs/r11-top-closure.rst`, `runs/r12-top-closure.rst`,
`runs/r13-wire-eco.rst` or `runs/r14-wire-eco-top.rst`:
- The top's clock balance with the banks rests partly on one route, the register tree's root wire from
  the central channel to the north strip, since the tree stage estimates the trunk to the bank pins 66
  to 83 ps slower than it routes. That wire routes over `u_bank0` on M7 or round it on M4 and M5; round,
  it is about 300 um long, and the route ECO splits it with a buffer (run r27).
- The row-crossing nets between the north strip and the central channel have no repeater site along
  their 114 um or more. The wire ECO keeps them under the slew limit only by their layers (M6 and M7):
  the highest of the nets that it selected is 279.2 ps after its second pass, 41 ps under the limit.
- The repair after routing, the route ECO and both wire-ECO passes each route every net again, because
  the detailed router cannot route only the changed nets (the wire ECO's trials with the other wires
  kept stood at over 500,000 violations), and each new route can leave a net slower than before: in
  r14's first pass a net that was not selected rose from 206 to 324 ps with the same route and layers,
  on more wire capacitance, whose cause was not traced. The second pass exists for such nets; a third
  would be needed if the second left one.
- The wire ECO's second pass runs the same script in a folder of its own, where the first pass's
  database stands under the route ECO's name, rather than the script taking its input and output by
  name; the script's stamp would otherwise have changed and rerun the first pass.
- Repeated code that `duplicates` lists: the route ECO repeats the route repair's legalization and
  reroute block, and its own register search has two loops of one shape; the top's branch split repeats
  the grouping of the leaf split in `clock_leaves.tcl` (and of the bank's copy in `cts.tcl`); and
  `eco_figures.tcl` repeats the figure procedure of `eco.tcl` and `route_repair.tcl`; the wire ECO
  repeats the route repair's and the route ECO's loop that takes up every signal wire; the clock ECO
  repeats the route ECO's legalization and reroute block, and the bank-view reading of the top's tree
  stage; the hold ECO repeats the same block and the route repair's hold call. Sharing them would change the stamped inputs of the bank's finished stages or of the top's
  finished ones, so they stay until those stages are rebuilt for another reason.
- The clock ECO counts its trunk, register root and SRAM pads by their cell delays on a timer that has
  lost the cut nets' parasitics, and takes the banks' registers from the bank view's clock tree paths,
  which in r23 lay 17 ps before the flat arrivals. It sizes the pads by clock arrivals alone; the setup
  that a pad takes from the paths out of the banks is won back by the hold ECO's setup recovery, which
  swaps cells only and so cannot mend a path without a delay cell or a slower flavour on it.
- The hold ECO repairs hold on the flow's timing of the top with the banks' final views; flat timing,
  with the banks' netlists and parasitics, is the check across the boundary.
- The route ECO's clock net split and the hold ECO's slew buffers go at a point of the net's global
  route chosen by the Manhattan distances to the driver and the far pins, not by the length along the
  route; on a route that detours, the two halves are unequal.
- `duplicates` lists, among the ECO stages' scripts: the reading of the timer's slew report in the
  wire ECO, the hold ECO and the slew ECO; the stages' common opening (database, constraints,
  extraction) in the slew ECO and the clock and hold ECOs; and the hold ECO's `centre_of`, which repeats
  `pins_point` of `flow/scripts/route_midpoint.tcl`. Sharing them would change the stamped inputs of
  stages that runs r27 and r28 built, so they stay until those stages are rebuilt for another reason.
- Whether the top's stages from the route ECO's reroute on repeat from run to run has not been tested.
  The bank's stages have repeated byte for byte (runs r23 and r26) and its sign-off output line for line
  (r30); the tree stage, which takes the clock gates by name, gave byte-identical databases in two
  environments of different sizes (`runs/r27-empty-build.rst`), and in r30 one whose MD5 begins with
  the 12 digits that r27 recorded; and r30's global route, route repair and route ECO edits gave r27's
  figures (`runs/r30-empty-build.rst`).

Known weaknesses of the release 1.1 work, recorded in `runs/r17-hold-census.rst` to
`runs/r20-release-candidate.rst`:
- The census's slack without the hold buffers is an estimate read off the routed path: without the
  buffers the driver's load and the wire would differ.
- The global-route stage's 8 ps margin covers the drift to the route of 99% of the pins near it (r20's
  bank); a pin beyond it shows only as a sign-off hold miss, since the bank's flow repairs no hold after
  routing.
- No lock-up latch was added where a top chain passes from a bank's segment to the top's flip-flops: the
  census found 4 hold buffers on such hops in release 1.0, and the scan order keeps those hops as they
  were.
- The clock-gate balance at the top pads early branches only. Late ones (the table caches' `prt_set` tag gates, up to
  38 ps after the register tree at SS on the estimate) stay late: the two ways tried of making them
  earlier made the tree worse (`runs/r19-top-hold.rst`).
- `duplicates` lists: `scripts/unit_cells.tcl` repeats the mapping steps of `flow/scripts/synth.tcl`, so
  that the counting synthesis stays off the flow's netlist and stamps; the two clock-tree scripts repeat
  the six lines that run the scan order; `scripts/hold_census.tcl` repeats the input check of the
  flat-timing and clock-insertion scripts.

RTL freeze: the RTL and the SRAM models are frozen at commit `42d25cc`, with `BATCH_DEPTH` 4. From here
on an RTL change needs a reason from a report, a review or a failing test, written in its commit
message. Two have been made since: commit `534c9f5` takes the nest reset into the APB domain from its
synchronizer's third stage, for the shift-mode slack miss of run r10's sign-off, and commit `1cb52a3`
gives the slot after a fill's empty slot to a waiting internal operation, for a sync that back-to-back
page-walk and partition-table cache fills kept from being acknowledged (a failing test).

## Targets and results

Figures name the run in `runs/` that produced them; `runs/index.rst` has the table of runs. The release
column is run r15's: commit `88839d8`, the release commit, built from an empty build folder. The
current design's column is run r29's, at commit `c5f98ef`, on the layouts that the Status describes;
where r29 ran a check without recording its figures, the column says so. The outline rows name the
runs that fixed the outlines, which both designs keep.

| target | requirement | release 1.0 (r15) | current design (r29) |
|---|---|---|---|
| clock | 952 ps (1.05 GHz) at SS, 0.63 V, 100 C | bank sign-off +0.08 ps; top sign-off +30.1 ps at SS, both modes; flat across the hierarchy +0.1 ps at SS (top to bank +37.3, bank to top +27.0) | bank sign-off +4.44 ps; top sign-off +13.64 ps at SS; flat +4.4 ps at SS (top to bank +72.4, bank to top +7.8), shift mode passing |
| hold at FF | met | bank +4.5 ps; top sign-off +12.0 ps; flat +4.5 ps (top to bank +39.0, bank to top +49.5) | bank +6.04 ps; top sign-off +6.93 ps; flat +6.0 ps (top to bank +24.3, bank to top +40.7), shift mode passing |
| lookup hit latency | at most 6 cycles | 6 (bench `test=latency`) | 6 (bench `test=latency`, sign-off figures) |
| sweep of a process-scoped batch | 512 cycles, lookups at full rate | 512 (bench `test=workload`) | 512 (bench `test=workload`, sign-off figures) |
| issue rate | one lookup or EA invalidation per cycle | 100 per 100 cycles (bench `test=throughput`) | 100 per 100 cycles (bench `test=throughput`, sign-off figures) |
| cells | about 26,000 per bank, 121,000 in all | bank 29,020 (3,749 hold buffers); top 45,226 (11,693 hold buffers); 161,306 in all (`make slvt-share`; the wire ECO adds no cell) | synthesis: bank 22,940, top 28,695 (sign-off figures); top 1,009 hold buffers (`make hold-budget`); the final cell counts were not recorded |
| SLVT share | at most 35% of cells | bank 23.8%, top 9.0%, all 19.7% (`make slvt-share`) | `make slvt-share` passes; the shares were not recorded |
| bank outline | 3:2 at 53% starting utilization | 173.34 x 115.56 um, 52.7% at floorplan, 56.0% routed (r06, r09) | the same outline |
| top outline | near-square, channels at most 12 um | 359.80 x 332.64 um (aspect 1.08), 12 um channels (r10) | the same outline |
| clock insertion | at most 595 ps, skew within 100 ps | bank 249.1 to 287.7 ps from its pin; flat 418.0 to 506.9 ps, skew 89.0 ps; pclk 44.0 ps (`make clock-insertion`) | top clock at the bank pins 167.6 to 182.2 ps (plan budget 250 ps); flat 400.9 to 485.3 ps, skew 84.4 ps (`make clock-insertion`) |
| layers | bank M1-M6, top M1-M7, M8 and M9 supply | bank within M6; top within M7, no signal on M8 (sign-off routing check) | sign-off routing check passes at both levels |
| static IR drop | 3% per rail at 1.25 x peak power (0.6% bank, 1.8% top at 1x) | bank 0.26% VDD, 0.24% VSS at 24.75 mW; top 1.01% / 1.43% at 120.6 mW; both levels at 1.25 x 1.594% / 2.085% (`runs/r15-ir-peak-workload.rst`) | sign-off `ir` passes at both levels, at 24.671 mW a bank and 120.11 mW in all; the drop figures were not recorded (`make ir-record` was not run) |
| SRAM power | 3.0 mW per 256x128 and 64x256, 1.0 mW per 256x32 | bank 3.158 to 3.168 mW each (0.2 mW added); top 3.156, 3.155 and 2.967 mW (256x32) (`make sram-power`) | `make sram-power` passes; the figures were not recorded |
| DRC, LVS | clean | bank: router 0, DRC and LVS pass; top: router 0, DRC passes on the 245 of 1,224 windows that the deck drew, LVS passes; other draws on r16's layouts: bank 9, top 5, all pass (`runs/r16-drc-seeds.rst`) | routing, DRC and LVS pass at both levels; DRC on the deck's default draw, 44 of the bank's 216 windows and 245 of the top's 1,224 |
| scan | full scan, chains balanced | bank 4 chains, 3,617 flops; top 7 chains of 2,996 to 2,997 and one of 55, 21,030 flops with the banks'; both flushes pass (`make scan-flush-*`) | both flushes and `make check-final-targets` pass; the chain lengths were not recorded |
| four-state reset | no control output unknown | passes on the RTL and the synthesized netlists (`make xcheck`) | passes (`make xcheck`) |
| bench, coverage and mutants | sign-off function checks | pass at both levels; every surviving mutant is argued equivalent in `runs/function.rst` | pass at both levels, with the same survivors (bank 7 and 102; top 5, 6, 29, 35 and 92) |

## Building and testing

The project needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and
the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), all as installed on the build machine, and
the `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs a level off. Murphi
models need the Debian package `rumur`, and the small pictures the package `imagemagick`.

The test command, which CI runs, is:

    make ci

It runs the sign-off function checks (lock, design, bench, mutants, coverage) at both levels, the bank
flow through global placement, the top synthesis, `signoff run --early` at both levels, and the
floorplan and scan target check on the placed bank, together with its self-test on a damaged bank, the
bump table check with its self-test, and the self-test of the IR record generator.

Other targets:

| target | builds or runs |
|---|---|
| `make bank`, `make top` | each level to its final database and GDS, restarting from the stage whose inputs changed |
| `make bank-abstract`, `make top-abstract` | each level's LEF and Liberty (slow, typical, fast) from its final database, one session per corner |
| `make handoff` | the hand-off views of both levels (below), or of one with `make handoff-bank` or `make handoff-top` |
| `make signoff` | both levels, the sign-off command at each, and every check below (hours) |
| `make check-final-targets` | the floorplan and scan target check on both final databases |
| `make scan-flush-bank`, `make scan-flush-top` | the scan shift simulation of each routed netlist (`sim/README.md`) |
| `make xcheck` | the four-state reset check in Icarus, on the RTL and the synthesized netlists |
| `make flat-timing`, `make clock-insertion` | flat timing across the hierarchy, and clock insertion and skew |
| `make slvt-share`, `make sram-power`, `make bump-map` | the SLVT share, the SRAM power in the sign-off power table, and the bump map |
| `make bump-table`, `make bump-table-check` | the bump table (`doc/bumps.rst`) and picture (`runs/sibuyan_tlb_bumps.png`) from the sign-off supply sources, and the check that the committed ones match them |
| `make ir-early` | the static drop of each placed grid against its level's share, fed at the bump pads |
| `make ir-record IR_RUNS="tlb_bank:r11 sibuyan_tlb:r11"` | the power, drop per rail at own power and at 1.25 times, and drop map of each named level's sign-off run, for the IR record in `runs/` |
| `make hold-census HOLD_CENSUS_MARGIN=20` | every hold buffer of both final databases by path class, mode and cause, at the margin that the layout was repaired with (`runs/r17-hold-census.rst`) |
| `make hold-drift-LEVEL`, `make hold-drift-stages-LEVEL` | the drift of hold slack from the tree stage's (and the global-route stage's) estimate to the routed level |
| `make hold-budget` | the hold buffers of each final netlist against 1,000 a bank and 3,000 at the top |
| `make unit-cells` | each level synthesized again with its hierarchy kept, and its cells by unit (`doc/plan.rst`, Size) |
| `make model` | the Murphi models of the protocol and the bank pipeline (outside CI) |
| `make pictures` | the small layout pictures in `runs/` |

Each project check has a `-selftest` target that runs it on a damaged input and passes only when the
check fails there. Build results go to `build/`, which is not committed.

## Hand-off views

`make handoff` writes the views that chip integration receives, each from the level's final database,
to `build/handoff/tlb_bank/` and `build/handoff/sibuyan_tlb/`. The bank's part builds without a top.

| file | contents |
|---|---|
| `final.gds` | the layout that sign-off's DRC and LVS judge. The top's holds the four banks' layout, which is merged in from the bank's `final.gds` when the top is streamed out. The SRAMs are empty cells in both, since the kit has no layout for them. |
| `final.def`, `final.v` | the placed and routed design and its netlist, each after its ECO (the bank's swaps threshold flavours, the top's repairs with new cells and routes again) |
| `final.spef` | the parasitics of the level's own nets, which at the top end at the bank pins |
| `tlb_bank.lef`, `sibuyan_tlb.lef` | outline, signal pins, supply straps as pins (bank M6, top M9), and obstructions over the whole outline on every routing layer (bank M1 to M6, top M1 to M9) |
| `<level>_slow.lib`, `_typical.lib`, `_fast.lib` | timing model of the functional mode at each corner, written in an OpenROAD session of its own from the final SPEF, with no driving cell on the inputs. The top's is timed on the bank's final views. |
| `func.sdc`, `shift.sdc` | the level's constraints for each mode, resolved on its final database |

There is one SPEF for each level, not one for each corner. The ASAP7 kit has a single extraction
model (`rcx_patterns.rules`), so the final stage extracts once, and that one `final.spef` serves the
slow, typical and fast timing corners alike. `make handoff` was last run on run r15's final
databases of both levels (`runs/r15-release-runs.rst`), where each fast view's clock-to-output lies
under the slow view's (bank 206.8 against 320.2 ps at the lightest load).
