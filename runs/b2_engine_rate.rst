.. ------------------------------------------------------------------
.. b2_engine_rate.rst
.. The baseline engine alone at each legal COMPLEX_MULTIPLIERS
.. ------------------------------------------------------------------

B2: engine at COMPLEX_MULTIPLIERS 2, 3 and 4
============================================

``make engine-rate`` was run in a fresh clone of ``cd94870`` with ``build/``
empty (32 s on 15 cores). It runs ``scripts/engine_rate.py``, which builds
``tests/engine_rate_tb.sv`` in Verilator once for each legal setting with
``-GCOMPLEX_MULTIPLIERS``, and then the script's self-test. Exit 0.

The bench drives ``baseline_engine`` alone at its ports: table credits (2
after reset, one taken per source, one returned per ``table_release``), the
64 words of a source in consecutive cycles, and 124 drain reads two cycles
apart after each ``result_ready``. Four snapshots of 1, 3, 6 and 2 sources
use random 12-bit station words from seed 29 plus the setting; the last
snapshot has exponent 0 and saturates, the others do not. Every beat and the
saturation flag at ``result_ready`` are compared with the model
(``source_terms`` and ``accumulate`` in ``model/visibility_model.py``). The
cycles per source are the difference of the cycles from first word to
``result_ready`` of the 3- and 6-source snapshots, divided by 3, and must equal
124 x ceil(8 / ``COMPLEX_MULTIPLIERS``).

The output of the check:

::

   COMPLEX_MULTIPLIERS engine per source planned  snapshot cycles (1, 3, 6, 2 sources) result
                     2      0        496     496  573 1565 3053 1069                 PASS
                     3      2        372     372  449 1193 2309 821                  PASS
                     4      3        248     248  325 821 1565 573                   PASS
   PASS

The self-test, on a copy of the RTL in which ``baseline_engine.sv`` computes
the term interval as (8 + ``COMPLEX_MULTIPLIERS``) / ``COMPLEX_MULTIPLIERS``
(equal to the right value at 3 only), and then on the right RTL with wrong
expectations:

::

   COMPLEX_MULTIPLIERS engine per source planned  snapshot cycles (1, 3, 6, 2 sources) result
                     2      0          -     496  -                                  FAIL
                     4      3        372     248  448 1192 2308 820                  FAIL
   FAIL: COMPLEX_MULTIPLIERS 2: BENCH FAIL: watchdog after 100000 cycles (0 of 4 snapshots ready, 0 beats)
   FAIL: COMPLEX_MULTIPLIERS 4: 372 cycles per source, specified 248
   self-test: expected beat 101 of snapshot 2 and the saturation flag of snapshot 0 inverted
                     3      2        372     372  449 1193 2309 821                  FAIL
   FAIL: COMPLEX_MULTIPLIERS 3: BENCH FAIL cycle 462: snapshot 0: saturation 0 at result_ready, expected 1
   FAIL: COMPLEX_MULTIPLIERS 3: BENCH FAIL cycle 4583: snapshot 2 beat 101: fab9a0fcf59b00bf71fb3a96, expected fab9a0fcf59f00bf71fb3a96
   PASS: self-test: the planted fault and both wrong expectations fail the check

With that fault the engine's sequencer and term multiplier disagree on the
interval: at 2 the engine drains nothing, at 4 its results are right but a
source takes 372 cycles. At 3 both values are 3, so no output at the
default can show it.

What the bench does not do: it sends no empty-snapshot marker, broadcasts
without gaps and drains at the fastest allowed rate, and does not start a
snapshot before the previous one has drained; those cases are run at the
default setting only, by the top-level bench. No gate-level run, coverage or
mutant check is made at 2 or 4, and no engine at 2 or 4 has been synthesized
or laid out.
