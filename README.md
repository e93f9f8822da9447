# Sibuyan-TLB

Sibuyan-TLB is the nested radix TLB and invalidation processor of one server core, built in ASAP7 at
1.05 GHz. It answers the core walker's lookups of the TLB, the page-walk cache and the partition- and
process-table caches, takes their fills, and applies the invalidations and syncs that the fabric
broadcasts, holding each sync acknowledge until no walk can still fill a stale translation. The block is
one hardened bank partition, `tlb_bank`, placed four times under the top level `sibuyan_tlb`, with 23 SRAM
macros in all.

![placed top level](runs/sibuyan_tlb_place.png)

The specification is in `doc/`: `interface.rst` (ports, operations, encodings, ordering, registers and
resets), `plan.rst` (units, partition boundary, clocks, floorplan and budgets), `design_review.rst` and
`model.rst`. Runs and their records are in `runs/`.

## Targets and results

The design is **not signed off**. It has been taken through placement at both levels; clock trees,
routing, GDS and the whole sign-off run have not been made yet, and `signoff/pending` lists every open
item. Figures name the run in `runs/` that produced them.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 952 ps (1.05 GHz) at SS, 0.63 V, 100 C | placed WNS: bank -0.6 ps, top +28.5 ps (ideal clocks, 5% derates, 30 ps uncertainty); routed timing not yet run | r02 |
| hold at FF | met | not measured (no clock tree yet) | |
| lookup hit latency | at most 6 cycles | 6 | bench `test=latency` |
| sweep of a process-scoped batch | 512 cycles, lookups at full rate | 512 | bench `test=workload` |
| issue rate | one lookup or EA invalidation per cycle | 100 per 100 cycles | bench `test=throughput` |
| cells | about 26,000 per bank, 121,000 in all | bank 25,026, top 30,178 (own cells), 130,282 in all, as placed | r02 |
| SLVT share | at most 35% of cells | bank 22.7%, top 9.6% | r02 |
| bank outline | 3:2 at 53% starting utilization | 173.34 x 115.56 um, 52.7% at floorplan | r02 |
| top outline | near-square, channels at most 12 um | 359.80 x 332.64 um (aspect 1.08), 12 um channels | r02 |
| clock insertion | at most 595 ps, skew within 100 ps | not measured (no clock tree yet) | |
| static IR drop | 3% per rail at 1.25 x peak power | not measured | |
| DRC, LVS | clean | not run (no routing yet) | |
| bench and mutants | sign-off function checks | bench passes at both levels; mutants 26/30 and 19/20 at the top, 29/30 and 19/20 in the bank | `runs/function.rst` |

## Building and testing

The project needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, KLayout and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`), all as installed on the build machine, and the
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs a level off. Murphi
models need the Debian package `rumur`.

The test command, which CI runs, is:

    make ci

It runs the sign-off function checks (lock, design, bench, mutants) at both levels, the bank flow
through global placement, the top synthesis, `signoff run --early` at both levels, and the floorplan
and scan target check on the placed bank, together with its self-test on a damaged bank.

Other targets:

| target | builds |
|---|---|
| `make bank-place`, `make top-place` | each level through placement, restarting from the stage whose inputs changed |
| `make bank-abstract` | the bank's LEF and Liberty views from its placed database, one session per corner |
| `make check-targets` | the floorplan and scan target check on both placed levels |
| `make model` | the Murphi models of the protocol and the bank pipeline (outside CI) |
| `make pictures` | the small layout pictures in `runs/` (needs the Debian package `imagemagick`) |

Build results go to `build/`, which is not committed.
