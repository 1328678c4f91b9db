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

![Top level after placement (run P3)](runs/pictures/visibility_predictor_placed.png)

The picture shows run P3: the Jones unit on the west, four engines in two rows
around the spine, and the top's own cells in the west strip (load unit), the
south strip and the spine (broadcast stations and drain).

## Status

The design is **not signed off**. Every level is synthesized and placed at
full size on its floorplan, and the RTL passes its bench, coverage and mutant
checks. Clock trees, hold repair, routing, GDS and the whole `signoff` run are
open; `signoff/pending` lists every check that a whole run would fail, and why.

## Targets and results

Each figure names the run (records in `runs/`) and the commit of the sources
that produced it.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Source cycles (term interval 3) | at most 496, at most 124 x interval | 372 (planned 372) | bench test=workload | 1b8c23d |
| Broadcast latency | at most 5 cycles, equal in all engines | 4 in each engine | B1, measure_latency.py | 1b8c23d |
| Drain latency | at most 5 cycles | 3 (beat 0), 4 (beat 1) | B1, measure_latency.py | 1b8c23d |
| Coverage | 90% of lines and branches | 99.5% lines, 99.0% branches | B1 | 1b8c23d |
| Mutants caught | 85% overall, 70% control | engine 29/30, 18/20; Jones 29/30, 19/20; top 29/30, 20/20 | B1, B1b | 1b8c23d |
| Reset state of control outputs | none unknown | none unknown (RTL) | B1, reset_xcheck.py | 1b8c23d |
| Placed setup WNS at SS | no worse than -45 ps | engine -17.7, Jones +14.9, top +141.0 ps | P3 | cd4b39e |
| SLVT cells | at most 25% | engine 13.3%, Jones 11.9%, top 15.1% (placed) | P3 | cd4b39e |
| Starting utilization | 54% per partition | 54% (placed 58.4% and 56.5%) | P3 | cd4b39e |
| Outline | 2:1, wide east-west | 366.66 x 183.33 um | P3 | cd4b39e |
| Engine cells | about 22,000 | 22,987 | P3 synthesis | cd4b39e |
| Jones unit cells | about 20,000 | 30,989 | P3 synthesis | cd4b39e |
| Top cells (own) | about 11,000 | 9,541 | P3 synthesis | cd4b39e |
| All levels | about 119,000 | 132,478 (4 engines) | P3 synthesis | cd4b39e |
| `signoff --early` | constraints and taps | PARTIAL with no failure at every level | CI | 5f87e0a |
| Insertion delay, skew, hold, hold buffers | 595 ps, 100 ps, 0 ps, under 10% | not measured (no clock tree) | | |
| Setup and hold at sign-off, IR drop, DRC, LVS | `signoff` | not run (not routed) | | |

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
floorplan checks (each seen to fail on a planted fault by `ci-selftest`), and
runs `signoff --early` on every level.

| Command | Result |
|---|---|
| `make cases` | regenerates `tests/cases/` from `model/generate_cases.py` |
| `make bench` | `signoff` lock, design and bench checks at each level |
| `make place` | every level through detailed placement, partition views included |
| `make -f flow/Makefile place-LEVEL` | one level through placement with its timing report and floorplan check |

`build/` holds every result and is never committed.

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

- Clock tree per level with the latency table, hold repair at FF, routing, GDS
  and views (LEF, Liberty per corner, netlist, SPEF, SDC).
- Scan chain stitching and the shift simulation; the four-state check on the
  netlists; the flat timing, hold-buffer and insertion-delay scripts.
- The whole `signoff` run at every level.
- The Jones unit is 55% above its planned 20,000 cells.
- Mutant survivors are listed in `runs/b1_function.rst` with the reason each
  one changes no output.
