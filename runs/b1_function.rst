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

Formal check of the survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/mutant_equiv.py`` (``make mutant-equiv``) applies each survivor
to a copy of its module outside the repository and compares the copy with
the unchanged module under the same inputs. Both start from zeros, as in the
sign-off's own proof. A counterexample is searched to the stated depth in sby
(yices). The induction step is run by Yosys (``equiv_simple``,
``equiv_induct``) over every signal that the two copies still share. The
signals of the mutated cone are removed from that set first. No input
assumption is used, so the proofs hold for any input sequence. The
survivors are the six with the verdict ``survived`` in the latest
``mutants.csv`` of each level.

The following table gives the results.

=========================  ===================================  ===================================================
Survivor                   Result                               Reason
=========================  ===================================  ===================================================
engine 10, sequencer:94    not proven (induction open)          A difference needs a full source of 124 baselines,
                                                                far beyond the depth of 12. The argument depends on
                                                                the broadcast order, which is not modelled.
engine 96, multiplier:231  proven, depth 8                      Only ``meta_product`` differs, and it holds the
                                                                same value whenever ``product_done`` reads it.
engine 111, engine:54      not proven (timed out)               The lemma search on the whole engine, with the
                                                                register-file models mapped to flip-flops, did not
                                                                finish in 180 s. No difference appeared in 6 cycles.
Jones 31, broadcast:94     not equivalent at the module         ``bcast_tag`` and ``bcast_data`` change while
                                                                ``bcast_valid`` is low. The Jones unit drives them to
                                                                its ports, so the mutant is visible at that level.
Jones 101, interpolator:   not proven (induction open)          The proof needs a range bound on the accumulators,
245                                                             from weights that sum to at most 1.0
                                                                (specification, section 2.2).
predictor 25, credit:39    not equivalent at the module         ``table_credit`` rises after engine 1's count is
                                                                forced odd, with free ``table_release`` inputs.
=========================  ===================================  ===================================================

The mutant that survived on ``table_credit_tracker.sv:39`` changes engine 1's
count (``released[1]`` in the report's netlist), not engine 0's as the list
above says. Its equivalence in the predictor therefore depends on engine 1
never lagging the other engines. That was not shown.

Mutant 31 could be caught by a bench that checks ``bcast_tag`` and
``bcast_data`` of the Jones unit in cycles with ``bcast_valid`` low, because
an output counts in every cycle. The other open survivors need sequences that
the broadcast order, the credit scheme or the weight range may forbid, so no
directed test for them is known. Every survivor without a proof stays listed
as a weakness of the bench.

The self-test plants mutant 105 of the baseline engine (``product_valid``
stuck at 1 in ``product_done``, caught by the workload run). The script
reports it not proven, with ``term_valid`` different in the counterexample.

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

Control survivor of runs S4 and M2
----------------------------------

Run S4 (``s4_rebuild.rst``) left a control survivor at the top that run S3
did not show, ``rtl/load_unit.sv:154``: the core reset stuck at 0 as the
condition of the block that clears ``table_write_valid`` and ``run_valid``,
in the logic of ``u_load.run_valid``. Run M2 is ``signoff run
signoff/visibility_predictor.toml --only mutants`` at ``8d8ddcd`` (the RTL of
S3 and S4) on this project's build machine, with two partition flows running
beside it. It left the same two survivors as S4 (29 of 30 caught, control
19 of 20; 467 s):

.. code-block:: text

   survivor 25 (all): rtl/table_credit_tracker.sv:39: bit 0 of 'released[e] + ...' stuck at 1
   survivor 110 (control): rtl/load_unit.sv:154: ... core_reset stuck at 0 as the condition
       of 'if (core_reset) begin', in the logic of u_load.run_valid

Why two runs of one commit drew differently: ``signoff`` draws its mutants
from each expression's own text, so S3, S4 and M2 drew the same mutants. A
drawn mutant that a proof shows to change no output is replaced by another,
and a proof still undecided after about a minute leaves the mutant a
survivor. Mutant 110's proof was decided within that time in S3 and not in
S4 or M2, which ran on a slower machine and beside other jobs respectively.
The verdict therefore depends on the machine's speed and load. This is
inferred from the command's documented rule; the proof's time in each run
was not recorded.

Why no test catches mutant 110, by reasoning on the RTL (not proven by a
tool): with the mutant, ``run_valid`` at the first edge of a reset takes
``issue_run`` instead of 0, which is 1 only where a RUN beat is popped in
that cycle. From the next edge on, the FIFO count is cleared and
``issue_run`` is 0, so the mutant and the design agree. The Jones unit,
whose own ``core_reset`` comes from the same synchronizer, registers the
reset, clears ``run_start`` while its registered reset is high, and
takes no run from that pulse. The pulse loads only ``run_count`` and
``class_map``, which every accepted run loads again in the cycle that
starts it. No output of the block can see the mutant, so no bench can
catch it. ``scripts/mutant_equiv.py`` was not extended to it: at the
load unit alone the mutant is visible at the ``run_valid`` port, and a
proof would need the Jones unit as well, which is beyond the script's
reach at 33,000 cells. The survivor stays listed.
