# Bagpiper-MVP visibility predictor

The visibility predictor forms, for each snapshot, the model visibility of all
496 baselines of a 32-station array from up to 256 sky sources. It is one
block of a radio-telescope calibration ASIC, built in ASAP7 for a 1.125 GHz
core clock. The top level `visibility_predictor` holds one `jones_unit`
partition, which interpolates the beams and forms each station's Jones matrix,
and four copies of the `baseline_engine` partition, which multiply and
accumulate the baselines. The design has 25 SRAM macros, full scan and clock
gating. The specification is `doc/specification.rst`, the ports and registers
are in `doc/interface.rst`, and `doc/integration.rst` gives the rules for the
surrounding system.

![Top level after routing (run S5)](runs/pictures/visibility_predictor_routed.png)

The picture shows the release run S5: the Jones unit on the west, four engines
in two rows around the spine, and the top's own cells in the west strip (load
unit), the channel east of the Jones unit (ring node), the south strip and
the spine (broadcast stations and drain).

## Status

Main now holds release 2.1 in progress: the top's enabled registers are
clock gated (32 gates from synthesis, 40 after the cloning by region, on
3,150 registers), with the tree, scan and repair changes that the gates call
for (`runs/t4_top_gating.rst`). Its release run S7, `make signoff` from a
clean checkout of `4a4751e`, passed both partitions but gave the top no
final database: the ECO's detailed route stopped on a pin without an access
point (`runs/s7_release.rst`). The ECO now routes again after such a stop
(`ce07e87`). Run S8, the ECO again on S7's routed top, stopped on the same
error twice more and did not finish. The gated top therefore has no routed
final database, no sign-off and no own check on record, and
`signoff/pending` lists the release. Release 2.0.1 below is the signed-off
release, and it rebuilds from its own commit as described under "Release
2.0.1".

The design is **signed off** at its targets in release 2.0.1, run S5
(`runs/s5_release.rst`): one `make signoff` from a clean checkout of commit
`c9a4815` with `build/` empty gave **SIGNOFF PASS** at every level:

```
SIGNOFF PASS baseline_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS jones_unit: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS visibility_predictor: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
```

The lock check was not applicable in that clone, which had no locked files
beside it; in the project checkout it passed at every level. The project's
own checks (scan shift at every level, the four-state reset check on the
routed netlists, flat timing and its self-test, the cell mix) ran on the
same databases in the same command (results in the record). `make handoff
RUN=S5` followed in the same clone. `signoff/pending` is empty.

Release 2.0 (run S3, `83f85d5`) did not rebuild to SIGNOFF PASS: run S4
(`runs/s4_rebuild.rst`), `make signoff` in a fresh clone of `893fa69`,
failed the Jones unit on slack (setup -0.8 ps, hold -0.2 ps) and the top on
`levels`. The causes (a run-to-run difference in the scan scripts, an ECO
that kept its last round, margins below the spread) are mended in 2.0.1.
What is still weak is listed under "Open".

## Targets and results

Each figure names the run (records in `runs/`) and the commit of the sources
that produced it. Run S5 is the release run at `c9a4815`, for every level's
flow, every `signoff` run and every own check (`runs/s5_release.rst`).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Source cycles (term interval 3) | at most 496, at most 124 x interval | 372 (planned 372) | S5, bench test=workload | c9a4815 |
| Broadcast latency | at most 5 cycles, equal in all engines | 4 in each engine | B1, measure_latency.py | 1b8c23d |
| Drain latency | at most 5 cycles | 3 (beat 0), 4 (beat 1) | B1, measure_latency.py | 1b8c23d |
| Coverage | 90% of lines and branches | top 99.6% lines, 99.0% branches; engine 99.3%, 99.2%; Jones 99.3%, 99.3% | S5 | c9a4815 |
| Mutants caught | 85% overall, 70% control | top 29/30, 19/20; engine 29/30, 18/20; Jones 29/30, 19/20 | S5 | c9a4815 |
| Gate-level bench | every run passes | every run passes at every level from three random starts and from all ones | S5 | c9a4815 |
| Reset state of control outputs | none unknown | none unknown on the routed netlists of every level (414 core_clk, 72 ring_clk cycles) | S5, reset_xcheck.py | c9a4815 |
| Setup at SS, sign-off | 0 ps | engine +13.3, Jones +13.1, top +28.6 ps | S5 | c9a4815 |
| Hold at FF, sign-off | 0 ps | engine +8.5, Jones +3.2, top +9.3 ps | S5 | c9a4815 |
| Port-register skew | 44.4 ps | engine 32.6, Jones 32.6, top 18.3 ps | S5 | c9a4815 |
| Clock-pin slew at TT | 60 ps | engine 27.3, Jones 28.5, top 39.7 ps | S5 | c9a4815 |
| Data slew | 320 ps | no pin over at any level (`signoff` electrical) | S5 | c9a4815 |
| Static IR drop | 1% per partition, 2% top | engine 0.48%, Jones 0.48%, top 1.81% at 264.5 mW | S5 | c9a4815 |
| Hold buffers | under 10% of cell area | engine 7.9%, Jones 7.1%, top 6.6% (S3: 6.4, 5.3, 3.2%: the 15 ps hold margin) | S5, cell_mix.py | c9a4815 |
| SLVT cells | at most 25% | engine 16.5%, Jones 16.0%, top 18.3% | S5, cell_mix.py | c9a4815 |
| Insertion delay, flat | at most 595 ps | 496.9 ps at SS, 306.1 ps at FF | S5, flat_timing.py | c9a4815 |
| Skew across both levels | at most 100 ps | 86.8 ps at SS, 63.9 ps at FF, late against late (83.4 and 59.4 early) | S5, flat_timing.py | c9a4815 |
| Boundary bits, flat | hold and setup met | every partition pin met at SS and FF | S5, flat_timing.py | c9a4815 |
| Scan chains | every chain shifts | all 13 chains at the top (153 to 1,757 flops) and both chains of each partition shift on the routed netlists | S5, scan_shift.py | c9a4815 |
| DRC, LVS | `signoff` | DRC and LVS pass at every level (no marker beyond a stock block's). The kit has no antenna rules and no LVS deck: `signoff`'s LVS traces the GDS's metal and vias to the cells' pins and extracts no device, and at the top it does not look inside the partitions. The flow's `make lvs` fails as installed and is not used | S5 | c9a4815 |
| Outline | frozen, 2:1 | 369.90 x 184.95 um (68,413 um2); engine 112.51 x 76.43, Jones unit 100.42 x 172.35 um | S5 | c9a4815 |
| Engine cells | about 22,000 | 23,962 | S5 synthesis | c9a4815 |
| Jones unit cells | about 20,000 | 33,045 | S5 synthesis | c9a4815 |
| Top cells (own) | about 11,000 | 15,937 | S5 synthesis | c9a4815 |
| All levels | about 119,000 | 144,830 (4 engines) | S5 synthesis | c9a4815 |

The partition latency table is in `doc/latency_table.rst`, generated by
`make latency-table` in run S5, and section 12.3 of the specification
includes it. The port budgets are in `doc/budgets.rst`, generated by
`make budgets`.

## Release 2.0.1

Release 2.0.1 is run S5 (`runs/s5_release.rst`): `make signoff` in a fresh
clone of `c9a4815` with `build/` empty, 5 h 32 min on 15 cores, exit status
0, then `make handoff RUN=S5` in the same clone. It changes the flow of
release 2.0 where its clean rebuild S4 failed (`runs/s4_rebuild.rst`):

- the scan scripts remove unused tie cells by net name, so that two clean
  runs give the same databases (`runs/d1_repeat.rst`);
- the routed-database ECO runs each round in a session of its own, keeps
  the best database by a stated order (misses first, then worst slack),
  and stops at its bars, when a round changes no cell, or after three
  rounds;
- the repairs after the tree and after global routing aim at 10 ps of setup
  and 15 ps of hold, and the ECO's bars (5 ps and 3 ps in the partitions,
  10 ps and 9 ps at the top) lie above the spread between S3 and S4
  (specification, section 15.4).

To rebuild it, clone the repository, check out `12e9a15` (commits from
`c9a4815` to `12e9a15` change records and docs only; later ones change the
top), link `build/` to an empty folder, and run `make signoff`, then `make
handoff` for the views (the S5 views and their sums are in
`runs/s5_handoff_manifest.txt`). Runs S6 and D2 rebuilt it and repeated S5's
results (`runs/s6_repeat.rst`, `runs/d2_repeat.rst`).

Release 2.0 was run S3 (`runs/s3_release.rst`, commit `83f85d5`); it did
not rebuild (S4). Release 1.0 was run S1 (`runs/s1_release.rst`), which was
not signed off.

## Release 2.1 (not signed off)

Release 2.1 gates the top's registers. What it has shown so far, against
release 2.0.1, is in `runs/t4_top_gating.rst` and `runs/s7_release.rst`:
the top's cells fall from 15,942 to 9,543 after synthesis and its enable
multiplexers from 3,260 to 110 (run U1, `doc/top_units.rst`), 40 gates
clock 3,150 registers each within its own region, every region's gated and
free registers lie within 8 ps of each other at SS after the tree (run T4),
and hold repair after the tree takes 1,076 buffers against 2,207. Its RTL
change is proven equal to release 2.0.1 (`make top-equiv`), and the locked
bench, coverage and mutants pass on it. Power, the sign-off margins,
insertion and skew across both levels, port-register skew, IR drop and the
hand-off views of the gated top are not measured yet.

## RTL freeze

The RTL is frozen at commit `ce84c28`, with the die outline of 369.90 x
184.95 um (2:1) that the partitions' 54% starting utilization gave after
synthesis with Booth multipliers. The outline is a locked goal of each
level's sign-off. Four changes were made since, each called for by a failing
test or report:

- the guard of the RTL assertions, which the failing gate-level bench of runs
  R2 and T1 called for (`runs/s1_release.rst`);
- the engine accumulator's range check by the sum's top four bits (`3424d61`),
  which the engine's setup miss in S1 and S2 called for; Yosys proved the
  changed module equal to the old one (`runs/s2_closure.rst`);
- a copy of station 1's valid for each station-2 copy (`4a4751e`), so that
  the top's clock gates stay in their regions (design review G2); proven
  equal to release 2.0.1 (`make top-equiv`);
- the ring node's reset (`6eb4cb0`): the transfers into `core_clk` and the
  STATUS sample are reset by the core reset alone, which the bench test
  `ring_reset_status` called for (STATUS read 0 at R0 + 4 and R0 + 5 after a
  ring reset alone).

## Tools

The project needs the installed sign-off command `signoff`; only its verdict
SIGNOFF PASS counts as signed off. It also uses OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3 with NumPy.

## Use

The test command is `make ci` (called by `.ci/run`). It checks the generated
cases against their generator, lints the RTL, runs the bench, coverage and
mutants at each level, measures the fixed latencies and the reset state, takes
the baseline engine through global placement with its constraint, supply and
floorplan checks (each seen to fail on a planted fault by `ci-selftest`),
builds the engine a second time through global placement and compares every
stage result with the first (`scripts/compare_builds.py`, whose self-test
plants a changed byte), and runs `signoff --early` on every level.

| Command | Result |
|---|---|
| `make cases` | regenerates `tests/cases/` from `model/generate_cases.py` |
| `make bench` | `signoff` lock, design and bench checks at each level |
| `make route` | every level to GDS: the partitions side by side with their views, then the top |
| `make signoff` | `make route`, then the whole `signoff` run at every level and the project's own checks |
| `make scan-shift-LEVEL` | scan shift simulation through every chain of a routed level |
| `make xcheck-netlist` | four-state reset simulation on the routed netlists |
| `make flat-timing` | flat insertion delay, skew and boundary timing at SS and FF |
| `make cell-mix` | hold-buffer area and SLVT share of the routed levels |
| `make latency-table` | regenerates `doc/latency_table.rst` |
| `make budgets` | regenerates `doc/budgets.rst` from the constraints |
| `make handoff` | views of every routed level in `build/handoff/`, the pin check of the top's LEF, both generated tables and `build/handoff/MANIFEST.txt` (run label `RUN`, default `local`); the GDS and SPEF are copied with a fixed date (`scripts/fixed_dates.py`), so that a rebuild of a commit gives every view's sum |
| `make floorplan-top` | the placed top's floorplan against its targets (partition channels 10 to 12 um among them), and the check's self-test |
| `make clock-groups` | the top's clock gates with their regions, and its registers' clock latency by region and by gated or free group at SS and FF |
| `make top-units` | regenerates `doc/top_units.rst`, the top's cells by unit before and after clock gating |
| `make top-equiv` | formal equivalence of the top's RTL with release 2.0.1, and of its gated logic with the ungated, with a self-test |
| `python3 scripts/compare_builds.py --level LEVEL A B` | the first stage result at which two builds of a level differ |
| `make -f flow/Makefile STAGE-LEVEL` | one level up to a stage (synth, floorplan, place, cts, route, final, views) |

`make signoff` took 5 h 32 min on 15 cores in run S5, with other jobs beside
it for part of the time, and two ECO rounds at the top, and 3 h 35 min in run
S6 with the cores to itself. `build/` holds every
result and is never committed. The project's own checks each have a self-test
that must fail on a planted fault (`--selftest`).

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/memories/` holds the macro models for simulation |
| `tb/`, `tests/` | top-level bench, latency and reset benches, generated cases, planted faults |
| `model/` | bit-exact Python reference model and case generator |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and hook scripts by level |
| `scripts/` | project checks and the layout picture |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and pictures |

## Open

Nothing is open in `signoff/pending`. What is still weak, from runs S4 to
S6, D1 and T4 to T6 and the records:

- Run S6, a second clean run of release 2.0.1 on another machine, repeated
  S5's figures at every step, the detailed route, the ECO rounds and the top
  included (`runs/s6_repeat.rst`). Its hand-off GDS and SPEF differed from
  S5's in their sums, with equal sizes, and carry their time of writing; they
  were not compared byte for byte, so that the dates are their only
  difference was not shown. The hand-off now writes both with a fixed date.
- Every ECO round routes the whole design again, because the detailed router
  has no mode that keeps the other nets' wires. Holding them as special nets
  was tried on the kit's `gcd` example: the router crashed writing pin access
  points (`drt::io::Writer::updateDbAccessPoints`), and with `-no_pin_access`
  it left nets unrouted. A round therefore costs a whole detailed route.
- A round that is not better than the kept database now ends the ECO, since
  the next round would start from the same database and repeat it.
- The gated top's routed hold misses by 3.5 ps on the Jones unit's
  `bcast_tag` into station 1, after 8 ps at global routing (run S7). The
  top's 8 ps hold margin after the tree, which the gates' direct register
  paths call for, leaves too little for the routing drop on boundary paths;
  a margin of its own for boundary endpoints was not made. The ECO round that
  then runs reroutes the whole top and stopped on DRT-1231 three times in S7
  and S8, and each retry costs a whole route.
- The top's clock gates have no unit test of their own beyond the formal
  proof of the gated logic (`make top-equiv`), which does not cover the
  library cell, its timing or the SE connection at scan.
- Why the ECO of S4 added no hold buffer at the Jones unit's macro
  write-data pin was not found; S5's routed pins have +11.4 ps or more.
- The Jones unit's worst setup path is the beam interpolator's weight
  multiplier in S4, D1 and S5. S5 closes it at +13.1 ps with the repair
  margins; a copy of `point_weight` for each lane, placed by its lane, would
  remove the cause and was not made.
- The Jones unit's hold is +3.2 ps at FF in S5, just above its 3 ps bar
  (the `table_write_valid` port to its register).
- Flat skew and the top's IR drop stay close to their limits (figures in the
  targets table).
- Mutant survivors stay listed as weaknesses of the bench
  (`runs/b1_function.rst`), with the control survivor of S4 and M2
  (`rtl/load_unit.sv:154`), which no output can see.
- The Jones unit is 65% above its planned 20,000 cells, and all levels 22%
  above 119,000; the engine netlist grew by 819 cells with the range-check
  change, for a cause not looked into.
- `signoff`'s LVS traces metal and vias to the cells' pins (the kit has no
  LVS deck) and does not look inside the partitions at the top. In S5 the
  clone had no locked files beside it, so `signoff`'s lock check was not
  applicable there; it passed at every level in the project checkout.
