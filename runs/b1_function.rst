.. ------------------------------------------------------------------
.. b1_function.rst
.. Bench, coverage, mutants and RTL checks
.. ------------------------------------------------------------------

B1: function of the RTL
=======================

The self-checking top-level bench was run by the sign-off command on the RTL
of ``1b8c23d`` (``signoff run signoff/NAME.toml --only design,bench,coverage,mutants``
for each level), together with the project's latency and four-state reset
checks.

The following table gives the results.

=================================  ===================================  ===========================
Check                              Result                               Bar
=================================  ===================================  ===========================
bench, 9 runs                      all BENCH PASS, about 1.3 s          every run passes
source cycles (test=workload)      372, planned 124 x 3 = 372           at most 496, ratio at most 1
coverage, lines                    99.5% (817 of 821)                   90%
coverage, branches                 99.0% (378 of 382)                   90%
mutants, baseline_engine           29 of 30; control 18 of 20           85%; 70%
mutants, jones_unit                29 of 30; control 19 of 20 (B1b)     85%; 70%
mutants, visibility_predictor      29 of 30; control 20 of 20           85%; 70%
broadcast latency                  4 cycles in each of the 4 engines    at most 5, equal
drain latency                      3 cycles (beat 0), 4 (beat 1)        at most 5
four-state reset check (RTL)       no control output unknown            none unknown
=================================  ===================================  ===========================

The first mutant run of the Jones unit failed with no mutant applied: Yosys
read two computed part-selects in ``jones_broadcast`` differently from
Verilator, and the bench saw all-zero upper words. The selects were written
out explicitly (``75b8762``).

Survivors
---------

Each survivor was traced and simulated side by side with the unchanged design
on all nine runs (hand-mutated copies outside the repository); outputs matched
cycle for cycle.

- ``engine_baseline_sequencer.sv:94`` (``source_last`` stuck at 1): sets the
  drain wait after a source that is not the last; the wait only holds back a
  first source or a marker, which never follows a non-last source.
- ``engine_term_multiplier.sv:231`` (``meta_product`` enable inverted): the
  register loads in the two cycles before its proper load from a source that
  cannot change before it is used, because terms are 3 cycles apart.
- ``baseline_engine.sv:54`` (tag register loaded every cycle): changes only
  the station table's write pins while its write enable is low.
- ``table_credit_tracker.sv:39`` (engine 0's count forced odd): engine 0 is
  never behind another engine, since all engines get the same broadcast and
  engine 0 drains first.
- Jones unit, first draw: the write enables of the gain and class-1 beam
  tables stuck at 1, and ``send_jones`` stuck at 1, survived. The cases now
  write the gain table (run stalls) and the class-1 beams (run edges) last
  before a RUN and use the entry that a stuck enable would return, and the
  sweep run resets the core 80 to 87 cycles into a one-source broadcast and
  then expects an empty snapshot. All three are caught (run B1b).
- ``jones_broadcast.sv:94`` (marker branch taken every cycle): reloads the
  broadcast data and tag only in cycles whose valid is low, and station 1
  takes data only when valid.
- ``jones_beam_interpolator.sv:245`` (``finish`` inverted in the saturation
  term): an interpolation of non-negative weights summing to at most 1.0
  never saturates, so the term is 0 either way.

B1b is the mutant run of the Jones unit after the case changes
(``signoff run signoff/jones_unit.toml --only bench,mutants``): 29 of 30
caught, control 19 of 20.

Weakness found by a probe: a run of the RTL from random initial register
values stops on the assertion in ``drain_unit.sv`` before the reset has
reached the drain registers. The sign-off bench starts from zeros and the
netlists carry no assertions, so no check fails on it, but the assertions are
not qualified by a completed reset.

The checks ``scripts/measure_latency.py --max-cycles 3`` and
``scripts/reset_xcheck.py --no-reset`` fail as they must, and
``tests/faults/expected_beat_flip.patch`` makes the workload run fail.

Not run: gate-level simulation, equivalence and crossings (no final netlist).
