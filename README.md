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

![Top level after routing (run S9)](runs/pictures/visibility_predictor_routed.png)

The picture shows the release run S9: the Jones unit on the west, four engines
in two rows around the spine, and the top's own cells in the west strip (load
unit), the channel east of the Jones unit (ring node), the south strip and
the spine (broadcast stations and drain).

## Status

Release 2.2 is **signed off** at its targets by run S10
(`runs/s10_release.rst`): one `make signoff` from a fresh clone of
`0deceef` with `build/` empty, exit 0, with the lock check applied at every
level:

```
SIGNOFF PASS baseline_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS jones_unit: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS visibility_predictor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
```

`signoff run --release` then passed at every level on S10's databases
(`runs/s10_release.rst`). The project's own checks passed in the same
`make signoff` run: scan shift through every
chain at every level, the four-state reset check on the routed netlists,
flat timing and its self-test, the cell mix, the top's clock groups, and
the top's floorplan check and its self-test. `make handoff RUN=S10` wrote
the views (`runs/s10_handoff_manifest.txt`).

Release 2.2 is the gated top of release 2.1 with three repairs, and it is
the release that carries them:

- a ring reset no longer clears the ring node's STATUS sample or its
  transfer, so every STATUS read from R0 + 4 on returns a sample at most 9
  `ring_clk` cycles old (in 2.0.1 and 2.1, reads at R0 + 4 and R0 + 5
  returned 0);
- shift mode holds the scan flops' SE pins instead of the `scan_en` port,
  so the registers behind the clock gates are clocked and their shift paths
  are timed at SS and FF at every level (the sign-off of 2.0.1 timed none
  of them, about 80% of an engine's registers);
- the top's floorplan check bounds the partition channels at 12 um (they
  measure 11.9 um).

Run S9 (`runs/s9_release.rst`) had passed the sign-off command and the own
checks at every level first, but its top's ECO stage, sign-off and
hand-off were run again by hand after three fixes: the ECO no longer keeps
a round whose route leaves violations (`b6c4d2a`), the top's shift SDC
bounds `scan_en`'s crossing into the `ring_clk` gates (`5b57764`), and the
budget reader reads the new SDC lookup (`8cf78a6`). S10 ran the whole of it
unattended and gave the same stage results, the same 29 views byte for
byte and the same figures; the table below names S9's runs for them.

Release 2.0.1 (run S5, `c9a4815`) was the previous signed-off release. It
carries neither repair, and its shift-mode sign-off left the registers
behind the clock gates untimed. Release 2.1 (the gated top, runs S7 and S8)
was never signed off. What is still weak is listed under "Open".

## Targets and results

Each figure names the run (records in `runs/`) and the commit of the sources
that produced it. Run S9 made the figures of 2.2 first: every level's flow
from `d65be73`, the top's ECO stage from `b6c4d2a`, and every `signoff` run
and own check from `5b57764` on those databases (`runs/s9_release.rst`).
Run S10, the clean `make signoff` of `0deceef`, gave every figure below
marked S9 again, unchanged (`runs/s10_release.rst`).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Source cycles (term interval 3) | at most 496, at most 124 x interval | 372 (planned 372) | S9, bench test=workload | 5b57764 |
| Engine alone at COMPLEX_MULTIPLIERS 2, 3, 4 | 124 x interval cycles per source, beats as the model | 496, 372, 248; every beat and saturation flag matched | B2, make engine-rate | cd94870 |
| Broadcast latency | at most 5 cycles, equal in all engines | 4 in each engine | B1, measure_latency.py | 1b8c23d |
| Drain latency | at most 5 cycles | 3 (beat 0), 4 (beat 1) | B1, measure_latency.py | 1b8c23d |
| STATUS after a ring reset | at most 9 ring_clk cycles old from R0 + 4 | every read at R0 + 4 to R0 + 7 and later exact, 36 resets a seed | S9, bench test=ring_reset_status | 5b57764 |
| Coverage | 90% of lines and branches | top 99.6% lines, 99.1% branches; engine 99.3%, 99.2%; Jones 99.3%, 99.3% | S9 | 5b57764 |
| Mutants caught | 85% overall, 70% control | top 29/30, 20/20; engine 29/30, 18/20; Jones 29/30, 19/20 | S9 | 5b57764 |
| Gate-level bench | every run passes | every run passes at every level from three random starts and from all ones, on the synthesized and routed netlists | S9 | 5b57764 |
| Reset state of control outputs | none unknown | none unknown on the routed netlists of every level (414 core_clk, 72 ring_clk cycles) | S9, reset_xcheck.py | 5b57764 |
| Setup at SS, sign-off | 0 ps | engine +13.7, Jones +11.5, top +38.0 ps | S9 | 5b57764 |
| Hold at FF, sign-off, both modes | 0 ps | engine +9.5, Jones +5.3, top +3.7 ps; shift mode covers the gated registers | S9 | 5b57764 |
| Port-register skew | 44.4 ps | engine 33.2, Jones 30.8, top 16.7 ps | S9 | 5b57764 |
| Clock-pin slew at TT | 60 ps | engine 26.2, Jones 27.8, top 25.5 ps | S9 | 5b57764 |
| Data slew | 320 ps | no pin over at any level (`signoff` electrical) | S9 | 5b57764 |
| Static IR drop | 1% per partition, 2% top | engine 0.48%, Jones 0.48%, top 1.81% VDD and 1.53% VSS at 258.2 mW | S9 | 5b57764 |
| Hold buffers | under 10% of cell area | engine 7.9%, Jones 7.1%, top 7.4% | S9, cell_mix.py | 5b57764 |
| SLVT cells | at most 25% | engine 16.5%, Jones 16.0%, top 10.5% | S9, cell_mix.py | 5b57764 |
| Insertion delay, flat | at most 595 ps | 497.4 ps at SS, 307.1 ps at FF | S9, flat_timing.py | 5b57764 |
| Skew across both levels | at most 100 ps | 86.2 ps at SS, 63.4 ps at FF, late against late (82.4 and 58.8 early) | S9, flat_timing.py | 5b57764 |
| Boundary bits, flat | hold and setup met | every partition pin met at SS and FF | S9, flat_timing.py | 5b57764 |
| Gated and free registers of a top region | within the port window | mean latencies within 12.1 ps at SS and 2.1 ps at FF; every gate in its own region | S9, make clock-groups | 5b57764 |
| Scan chains | every chain shifts | all 13 chains at the top (153 to 1,757 flops) and both chains of each partition shift on the routed netlists | S9, scan_shift.py | 5b57764 |
| Partition channels | at most 12 um | 11.9 um; the check fails on a 13 um channel | S9, check_floorplan.py | 5b57764 |
| DRC, LVS | `signoff` | DRC and LVS pass at every level (no marker beyond a stock block's). The kit has no antenna rules and no LVS deck: `signoff`'s LVS traces the GDS's metal and vias to the cells' pins and extracts no device, and at the top it does not look inside the partitions. The flow's `make lvs` fails as installed and is not used | S9 | 5b57764 |
| Outline | frozen, 2:1 | 369.90 x 184.95 um (68,413 um2); engine 112.51 x 76.43, Jones unit 100.42 x 172.35 um | S9 | 5b57764 |
| Engine cells | about 22,000 | 23,962 | S9 synthesis | d65be73 |
| Jones unit cells | about 20,000 | 33,045 | S9 synthesis | d65be73 |
| Top cells (own) | about 11,000 | 9,574 | S9 synthesis | d65be73 |
| All levels | about 119,000 | 127,927 (4 engines) | S9 synthesis | d65be73 |

The partition latency table is in `doc/latency_table.rst`, generated by
`make latency-table` in run S9, and section 12.3 of the specification
includes it. The port budgets are in `doc/budgets.rst`, generated by
`make budgets`.

## Release 2.2

Release 2.2 is run S10 (`runs/s10_release.rst`), which repeated run S9
(`runs/s9_release.rst`) unattended. It holds the gated top of
release 2.1 and the repairs listed under "Status", with these changes to
the flow:

- the top's registers that capture a path from a partition carry 22 ps of
  hold uncertainty in the repairs after the tree and after global routing,
  so that boundary paths keep their hold through routing (S7 missed by 3.5
  ps there; in S9 every partition pin met hold in flat timing by 38.9 ps or
  more);
- the flow repairs hold on `scan_en`'s paths to the clock gates, which
  shift mode now times;
- the ECO counts the violations that a round's detailed route leaves, and
  never keeps such a round over a clean database.

To rebuild it, clone the repository, check out `0deceef` or a later commit
(later ones leave the RTL, constraints and flow as they are and change
records, docs, the model's functions (its cases are unchanged) and the
project's own benches), link `build/` to an empty folder, run `make
signoff`, then `make handoff` for the views. Run S10 did so (3 h 01 min on
15 cores); its views and their sums are in `runs/s10_handoff_manifest.txt`.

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

Release 2.1 gated the top's registers (`runs/t4_top_gating.rst`): the
top's cells fall from 15,942 to 9,543 after synthesis and its enable
multiplexers from 3,260 to 110 (run U1, `doc/top_units.rst`), and 40 gates
clock 3,150 registers, each within its own region. Its release runs S7 and
S8 gave the top no final database (`runs/s7_release.rst`), so it was never
signed off. Release 2.2 carries it to sign-off (runs S9 and S10).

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
mutants at each level, measures the fixed latencies and the reset state, runs
the baseline engine alone at `COMPLEX_MULTIPLIERS` 2, 3 and 4 (`make
engine-rate`, whose self-test plants a wrong term interval), takes
the baseline engine through global placement with its constraint check in
both modes (unmatched names and unconstrained endpoints), supply and
floorplan checks (each seen to fail on a planted fault by `ci-selftest`,
the shift-mode check with `scan_en` held at its port),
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
| `make engine-rate` | the baseline engine alone at `COMPLEX_MULTIPLIERS` 2, 3 and 4: every beat, the saturation flag and the cycles per source, and the self-test |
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
| `tb/`, `tests/` | top-level bench, engine, latency and reset benches, generated cases, planted faults |
| `model/` | bit-exact Python reference model and case generator |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and hook scripts by level |
| `scripts/` | project checks and the layout picture |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and pictures |

## Open

`signoff/pending` is empty. What is still weak, from runs S4 to S10, D1,
T4 to T6 and the records:

- The top's routed hold is +4.9 ps in the flow's view, below the ECO's own
  5 ps bar, and +3.7 ps at sign-off (a `vis_ready` port path at FF). Every
  ECO round on the gated top (S7, S8, S9, S10) stopped on DRT-1231 at a drain or
  load FIFO pin next to its new cells, and the route after clearing that
  net either did not finish or left 348 spacing violations, which S9's ECO
  now rejects. The cause of the lost access points was not found.
- Every ECO round routes the whole design again, because the detailed router
  has no mode that keeps the other nets' wires. Holding them as special nets
  was tried on the kit's `gcd` example: the router crashed writing pin access
  points (`drt::io::Writer::updateDbAccessPoints`), and with `-no_pin_access`
  it left nets unrouted.
- The boundary hold uncertainty raised the top's hold buffers after the tree
  from 1,076 to 1,919; the top's hold buffers are 7.4% of its cell area.
- The bench's background ring checker lets the word sampled at R0 + 4 go
  unanswered, so the `resets` and `sweep` tests would miss a dropped word
  there (`ring_reset_status` checks those answers itself). The ring resets
  of `ring_reset_status` change only at `ring_clk` falling edges, so a reset
  synchronizer that resolves one edge late is not exercised, and only an idle
  core's STATUS is checked exactly.
- A ring reset alone at power-up would leave the ring node's handshake
  unknown, since only the core reset clears it now; the integration notes
  (section 5) require both resets at power-up.
- The top's clock gates have no unit test of their own beyond the formal
  proof of the gated logic (`make top-equiv`), which does not cover the
  library cell, its timing or the SE connection at scan. Shift-mode timing
  of `scan_en` to the gates passed the sign-off command in S9; its value during shift is not
  simulated beyond the scan shift check.
- The Jones unit's worst setup path is the beam interpolator's weight
  multiplier (S4, D1, S5); a copy of `point_weight` for each lane, placed by
  its lane, would remove the cause and was not made. Its hold is +5.3 ps at
  FF in S9 (+3.2 ps in S5).
- Flat skew (86.2 ps against 100) and the top's IR drop (1.81% against 2%)
  stay close to their limits.
- Mutant survivors stay listed as weaknesses of the bench
  (`runs/b1_function.rst`), with the engine's control survivors and the
  control survivor of S4 and M2 (`rtl/load_unit.sv:154`), which no output
  can see.
- `COMPLEX_MULTIPLIERS` 2 and 4 are run only by the engine bench on the
  RTL (run B2): it sends no empty-snapshot marker, no broadcast gaps and no
  overlap of a snapshot with the previous drain, and no gate-level run,
  coverage or mutant check is made at 2 or 4. The sign-off's mutants are
  drawn at the default of 3, where a fault that shows only at 2 or 4 is
  invisible to the top-level bench.
- The Jones unit is 65% above its planned 20,000 cells, and all levels 8%
  above 119,000.
- `signoff`'s LVS traces metal and vias to the cells' pins (the kit has no
  LVS deck) and does not look inside the partitions at the top.
- The S6 record rests on the figures reported with that run, and its count
  of 25 of 29 views does not add up.
